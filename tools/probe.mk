# LANE CYCLE PROBE
# The RTL and the testbench come from PROBE_ROOT, the probe from this tree.
PROBE_BUILD ?= build/probe
PROBE_ROOT ?= .
PROBE_TEST ?= workload
PROBE_SOURCE := tests/probe/lfs_lane_probe.sv

probe_root := $(abspath $(PROBE_ROOT))
probe_list := $(PROBE_BUILD)/files.f
probe_two_list := $(PROBE_BUILD)/files_two_lanes.f
probe_one_cfg := $(probe_root)/rtl/cfg/lfs_cfg_one_lane.sv
probe_two_cfg := $(probe_root)/rtl/cfg/lfs_cfg_two_lanes.sv
probe_poppy = poppy sim -f $(probe_list) $(PROBE_SOURCE) --top cooktown_lfs_tb --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --seed 1 +test=$(PROBE_TEST) +cases=$(probe_root)/tests/cases +period_ns=$(SIM_PERIOD_NS)

.PHONY: probe-idle probe-idle-fault probe-list

# The kit SRAMs are swapped for tb/models as in the bench runs. The two-lane
# list names the two-lane sizing package in place of the one-lane package.
probe-list:
	mkdir -p $(PROBE_BUILD)
	test -f $(probe_root)/tb/rtl.f && test -f $(probe_root)/tb/bench.f
	cat $(probe_root)/tb/rtl.f $(probe_root)/tb/bench.f \
	  | sed -e 's|^\$$FLOW_HOME/platforms/asap7/verilog/\(fakeram_256x[0-9]*\)\.v$$|tb/models/\1.sv|' \
	        -e 's#^\(rtl\|tb\)/#$(probe_root)/\1/#' > $(probe_list)
	for file in $$(cat $(probe_list)); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	sed 's|^$(probe_one_cfg)$$|$(probe_two_cfg)|' $(probe_list) > $(probe_two_list)

probe-idle: probe-list
	$(probe_poppy) > $(PROBE_BUILD)/poppy.$(PROBE_TEST).log 2>&1 \
	  || { grep '^PROBE' $(PROBE_BUILD)/poppy.$(PROBE_TEST).log; tail -5 $(PROBE_BUILD)/poppy.$(PROBE_TEST).log; false; }
	grep -qx 'BENCH PASS' $(PROBE_BUILD)/poppy.$(PROBE_TEST).log
	grep '^PROBE' $(PROBE_BUILD)/poppy.$(PROBE_TEST).log | tail -1 | grep -qx 'PROBE PASS'
	@grep '^PROBE' $(PROBE_BUILD)/poppy.$(PROBE_TEST).log | cut -c7-

# Drops the vertical feed count, which the sum check must refuse.
probe-idle-fault: probe-list
	! $(probe_poppy) +probe_drop=0 > $(PROBE_BUILD)/poppy.fault.log 2>&1
	grep -q '^PROBE FAIL: categories sum to' $(PROBE_BUILD)/poppy.fault.log
	! grep -qx 'PROBE PASS' $(PROBE_BUILD)/poppy.fault.log
	@grep '^PROBE FAIL' $(PROBE_BUILD)/poppy.fault.log
	@echo "probe self-check refused a dropped category"

# LANES PROBE
# Every lane and the band-store port in the workload run, at one lane, at two,
# and at two with two store pairs a lane. The last is a simulation what-if
# with eight deblock stores, not a configuration that can be built.
PROBE_LANES_SOURCE := tests/probe/lfs_lanes_probe.sv
PROBE_LANES_DROP ?= TURN_STORE_PAIR

probe_two_pairs := tests/probe/lfs_two_lanes_two_pairs.sv --top lfs_two_lanes_two_pairs
probe_lanes_poppy = poppy sim -f $(1) $(PROBE_LANES_SOURCE) $(2) --top cooktown_lfs_tb --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
  +test=$(PROBE_TEST) +cases=$(probe_root)/tests/cases +period_ns=$(SIM_PERIOD_NS)

# A run counts only with its lanes read back from CONFIG, the bench's pass
# and the probe's pass. The two-lane runs need a tree with both sizing
# packages.
probe_lanes_run = $(call probe_lanes_poppy,$(2),$(3)) > $(PROBE_BUILD)/poppy.lanes.$(1).log 2>&1 \
    || { grep '^PROBE' $(PROBE_BUILD)/poppy.lanes.$(1).log; tail -5 $(PROBE_BUILD)/poppy.lanes.$(1).log; false; }; \
  grep -qx 'CONFIG: NUM_LANES $(4)' $(PROBE_BUILD)/poppy.lanes.$(1).log; \
  grep -qx 'BENCH PASS' $(PROBE_BUILD)/poppy.lanes.$(1).log; \
  grep '^PROBE' $(PROBE_BUILD)/poppy.lanes.$(1).log | tail -1 | grep -qx 'PROBE PASS'; \
  echo "== $(1): $$(grep '^FIGURE block_cycles_per_job' $(PROBE_BUILD)/poppy.lanes.$(1).log | cut -d' ' -f2-)"; \
  grep '^PROBE' $(PROBE_BUILD)/poppy.lanes.$(1).log | grep -v ' 0 *0.00 *0.00$$' | cut -c7-

.PHONY: probe-lanes probe-lanes-fault

probe-lanes: probe-list
	@grep -qxF $(probe_two_cfg) $(probe_two_list) || { echo "no two-lane sizing package in $(probe_two_list)"; exit 1; }
	@$(call probe_lanes_run,one_lane,$(probe_list),,1) | tee $(PROBE_BUILD)/lanes.summary.txt
	@$(call probe_lanes_run,two_lanes,$(probe_two_list),,2) | tee -a $(PROBE_BUILD)/lanes.summary.txt
	@$(call probe_lanes_run,two_pairs,$(probe_two_list),$(probe_two_pairs),2) | tee -a $(PROBE_BUILD)/lanes.summary.txt

# Drops the store-pair wait at two lanes, which the sum check of each lane
# must refuse although the bench passes.
probe-lanes-fault: probe-list
	grep -qxF $(probe_two_cfg) $(probe_two_list)
	! $(call probe_lanes_poppy,$(probe_two_list)) +probe_drop=$(PROBE_LANES_DROP) > $(PROBE_BUILD)/poppy.lanes.fault.log 2>&1
	grep -qx 'CONFIG: NUM_LANES 2' $(PROBE_BUILD)/poppy.lanes.fault.log
	grep -qx 'BENCH PASS' $(PROBE_BUILD)/poppy.lanes.fault.log
	grep -q '^PROBE FAIL: lane 0 categories sum to' $(PROBE_BUILD)/poppy.lanes.fault.log
	grep -q '^PROBE FAIL: lane 1 categories sum to' $(PROBE_BUILD)/poppy.lanes.fault.log
	! grep -qx 'PROBE PASS' $(PROBE_BUILD)/poppy.lanes.fault.log
	@grep '^PROBE FAIL' $(PROBE_BUILD)/poppy.lanes.fault.log
	@echo "lanes probe refused a dropped category"
