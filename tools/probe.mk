# LANE CYCLE PROBE
# The RTL and the testbench come from PROBE_ROOT, the probe from this tree.
PROBE_BUILD ?= build/probe
PROBE_ROOT ?= .
PROBE_TEST ?= workload
PROBE_SOURCE := tests/probe/lfs_lane_probe.sv

probe_root := $(abspath $(PROBE_ROOT))
probe_list := $(PROBE_BUILD)/files.f
probe_poppy = poppy sim -f $(probe_list) $(PROBE_SOURCE) --top cooktown_lfs_tb --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --seed 1 +test=$(PROBE_TEST) +cases=$(probe_root)/tests/cases +period_ns=$(SIM_PERIOD_NS)

.PHONY: probe-idle probe-idle-fault probe-list

# The kit SRAMs are swapped for tb/models as in the bench runs.
probe-list:
	mkdir -p $(PROBE_BUILD)
	test -f $(probe_root)/tb/rtl.f && test -f $(probe_root)/tb/bench.f
	cat $(probe_root)/tb/rtl.f $(probe_root)/tb/bench.f \
	  | sed -e 's|^\$$FLOW_HOME/platforms/asap7/verilog/\(fakeram_256x[0-9]*\)\.v$$|tb/models/\1.sv|' \
	        -e 's#^\(rtl\|tb\)/#$(probe_root)/\1/#' > $(probe_list)
	for file in $$(cat $(probe_list)); do test -f $$file || { echo "missing $$file"; exit 1; }; done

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
