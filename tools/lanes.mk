# TWO-LANE BLOCK RUNS
# The locked testbench and vectors run unchanged on the two-lane block. Its
# file list is the bench's own with the two-lane sizing package in place of
# the one-lane package.
LANES_BUILD ?= build/two_lanes
LANES_ONE_CFG ?= rtl/cfg/lfs_cfg_one_lane.sv
LANES_TWO_CFG ?= rtl/cfg/lfs_cfg_two_lanes.sv
LANES_RTL_LIST := $(LANES_BUILD)/rtl.f
LANES_RUNS ?= "+test=workload" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=latency" \
  "+test=resets +seed=1" "+test=resets +seed=2 --two-state=random:2 --two-state-module cooktown_lfs" \
  "+test=errors +seed=1" "+test=errors +seed=2" "+test=registers +seed=1" "+test=registers +seed=2" \
  "+test=geometry" "+test=texture" "+test=xreset"
LANES_BAD_LINE ?= 401

lanes_sim = poppy sim -f $(1) -f tb/bench.f $(2) --top $(SIM_TOP) --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 +period_ns=$(SIM_PERIOD_NS)

# A run passes only with two lanes read back from CONFIG and the bench's own
# pass line last, so a crash, a time-out or a one-lane build fails.
lanes_pass = [ $$code -eq 0 ] && grep -qx 'CONFIG: NUM_LANES 2' $(1) && [ "$$(tail -1 $(1))" = "BENCH PASS" ]

.PHONY: two-lanes two-lanes-selftest lanes-list

# The bench's file list is made by the simulation settings, which are read
# after this file. It must name the one-lane package as its only sizing
# package, so that the swap leaves exactly one.
lanes-list:
	@$(MAKE) --no-print-directory $(SIM_RTL_LIST)
	@mkdir -p $(LANES_BUILD)
	@test "$$(grep -c '^rtl/cfg/' $(SIM_RTL_LIST))" = 1 && grep -qxF $(LANES_ONE_CFG) $(SIM_RTL_LIST) \
	  || { echo "$(SIM_RTL_LIST) does not name $(LANES_ONE_CFG) as its only sizing package"; exit 1; }
	@test -f $(LANES_TWO_CFG) || { echo "$(LANES_TWO_CFG) is missing"; exit 1; }
	@sed 's|^$(LANES_ONE_CFG)$$|$(LANES_TWO_CFG)|' $(SIM_RTL_LIST) > $(LANES_RTL_LIST)

two-lanes: lanes-list
	@for run in $(LANES_RUNS); do \
	  name=$$(printf '%s\n' $$run | grep '^+' | tr -d '+' | tr '/' '-' | paste -sd,); \
	  log=$(LANES_BUILD)/poppy.$$name.log; \
	  begin=$$(date +%s%N); \
	  $(call lanes_sim,$(LANES_RTL_LIST)) $$run > $$log 2>&1; \
	  code=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  if $(call lanes_pass,$$log); then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$name: $$verdict, exit $$code, $$(grep -m1 '^CONFIG' $$log), last line '$$(tail -1 $$log)' ($$milliseconds ms) $$figures"; \
	done | tee $(LANES_BUILD)/summary.txt; \
	test $$(grep -c ': PASS,' $(LANES_BUILD)/summary.txt) -eq $$(set -- $(LANES_RUNS); echo $$#)

# SELF-TEST
# Each bad input must fail the same judgement as the runs, for its own reason.
two-lanes-selftest: lanes-list
	rm -rf $(LANES_BUILD)/bad_cases
	mkdir -p $(LANES_BUILD)/bad_cases
	cp -r tests/cases/workload $(LANES_BUILD)/bad_cases/
	perl -i -pe 's/([0-9a-f])$$/sprintf("%x", hex($$1) ^ 1)/e if $$. == $(LANES_BAD_LINE)' $(LANES_BUILD)/bad_cases/workload/out.hex
	diff tests/cases/workload/out.hex $(LANES_BUILD)/bad_cases/workload/out.hex | grep -c '^[<>]' | grep -qx 2

	$(call lanes_sim,$(LANES_RTL_LIST)) +test=workload +cases=$(LANES_BUILD)/bad_cases > $(LANES_BUILD)/poppy.bad_sample.log 2>&1; \
	  code=$$?; ! { $(call lanes_pass,$(LANES_BUILD)/poppy.bad_sample.log); }
	grep -qx 'CONFIG: NUM_LANES 2' $(LANES_BUILD)/poppy.bad_sample.log
	grep -q 'BENCH FAIL output mismatch' $(LANES_BUILD)/poppy.bad_sample.log
	@echo "bad sample refused: $$(grep -m1 'first differing' $(LANES_BUILD)/poppy.bad_sample.log)"

	$(call lanes_sim,$(SIM_RTL_LIST)) +test=workload > $(LANES_BUILD)/poppy.one_lane.log 2>&1; \
	  code=$$?; ! { $(call lanes_pass,$(LANES_BUILD)/poppy.one_lane.log); }
	grep -qx 'CONFIG: NUM_LANES 1' $(LANES_BUILD)/poppy.one_lane.log
	tail -1 $(LANES_BUILD)/poppy.one_lane.log | grep -qx 'BENCH PASS'
	@echo "one-lane build refused although its bench passed"

	$(call lanes_sim,$(LANES_RTL_LIST),tests/two_lanes/lfs_two_part_skid.sv --top lfs_two_part_skid) +test=workload \
	  > $(LANES_BUILD)/poppy.two_part_skid.log 2>&1; \
	  code=$$?; ! { $(call lanes_pass,$(LANES_BUILD)/poppy.two_part_skid.log); }
	grep -qx 'CONFIG: NUM_LANES 2' $(LANES_BUILD)/poppy.two_part_skid.log
	grep -q 'BENCH FAIL output mismatch' $(LANES_BUILD)/poppy.two_part_skid.log
	@echo "two-part skid refused: $$(grep -m1 'BENCH FAIL' $(LANES_BUILD)/poppy.two_part_skid.log | sed 's/^.*BENCH FAIL/BENCH FAIL/')"
	@echo "two-lane self-test passed"
