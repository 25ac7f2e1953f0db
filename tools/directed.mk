# DIRECTED RUNS
# Each scenario runs in Poppy at one lane and at two, on stimulus and expected
# blocks that the generator makes from the reference model at run time.
DIRECTED_BUILD ?= build/directed
DIRECTED_CASES ?= $(DIRECTED_BUILD)/cases
DIRECTED_SCENARIOS ?= w1c number whole starve
DIRECTED_CONFIGS ?= one_lane two_lanes
DIRECTED_ONE_CFG ?= rtl/cfg/lfs_cfg_one_lane.sv
DIRECTED_TWO_CFG ?= rtl/cfg/lfs_cfg_two_lanes.sv
DIRECTED_BENCH := tests/directed/cooktown_lfs_directed_tb.sv
DIRECTED_GENERATOR := tests/directed/gen_directed.py
DIRECTED_SELFTEST_SCENARIO ?= starve

directed_sim = poppy sim -f $(DIRECTED_BUILD)/rtl_$(1).f $(DIRECTED_BENCH) --top cooktown_lfs_directed_tb \
  --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
  +scenario=$(2) +cases=$(3) +period_ns=$(SIM_PERIOD_NS)

.PHONY: directed directed-cases directed-lists directed-selftest

directed-cases:
	mkdir -p $(DIRECTED_BUILD)
	rm -rf $(DIRECTED_CASES)
	python3 $(DIRECTED_GENERATOR) --out $(DIRECTED_CASES) $(DIRECTED_SCENARIOS)

# The bench's file list is made by the simulation settings, which are read
# after this file. It must name the one-lane package as its only sizing
# package, so that the swap leaves exactly one.
directed-lists:
	@$(MAKE) --no-print-directory $(SIM_RTL_LIST)
	@mkdir -p $(DIRECTED_BUILD)
	@test "$$(grep -c '^rtl/cfg/' $(SIM_RTL_LIST))" = 1 && grep -qxF $(DIRECTED_ONE_CFG) $(SIM_RTL_LIST) \
	  || { echo "$(SIM_RTL_LIST) does not name $(DIRECTED_ONE_CFG) as its only sizing package"; exit 1; }
	@test -f $(DIRECTED_TWO_CFG) || { echo "$(DIRECTED_TWO_CFG) is missing"; exit 1; }
	@cp $(SIM_RTL_LIST) $(DIRECTED_BUILD)/rtl_one_lane.f
	@sed 's|^$(DIRECTED_ONE_CFG)$$|$(DIRECTED_TWO_CFG)|' $(SIM_RTL_LIST) > $(DIRECTED_BUILD)/rtl_two_lanes.f

# A run passes only with the lane count read back from CONFIG and the bench's
# own pass line last, so a crash, a time-out or a wrong build fails.
directed: directed-cases directed-lists
	@for config in $(DIRECTED_CONFIGS); do \
	  case $$config in one_lane) lanes=1;; two_lanes) lanes=2;; *) lanes=0;; esac; \
	  for scenario in $(DIRECTED_SCENARIOS); do \
	    log=$(DIRECTED_BUILD)/poppy.$$scenario.$$config.log; \
	    begin=$$(date +%s%N); \
	    $(call directed_sim,$$config,$$scenario,$(DIRECTED_CASES)) > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	    if [ $$code -eq 0 ] && grep -qx "CONFIG: NUM_LANES $$lanes" $$log && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; \
	    then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$scenario, $$config: $$verdict, exit $$code, $$(grep -m1 '^CONFIG' $$log), $$(grep -m1 ' cases pass$$' $$log), last line '$$(tail -1 $$log)' ($$milliseconds ms)"; \
	  done; \
	done | tee $(DIRECTED_BUILD)/summary.txt; \
	test $$(grep -c ': PASS,' $(DIRECTED_BUILD)/summary.txt) -eq $$(( $(words $(DIRECTED_SCENARIOS)) * $(words $(DIRECTED_CONFIGS)) ))

# SELF-TEST
# One sample of the last expected block of every stimulus is changed, and
# every case must then fail on that sample.
directed-selftest: directed-lists
	rm -rf $(DIRECTED_BUILD)/bad_cases
	python3 $(DIRECTED_GENERATOR) --out $(DIRECTED_BUILD)/bad_cases --corrupt $(DIRECTED_SELFTEST_SCENARIO)
	$(call directed_sim,one_lane,$(DIRECTED_SELFTEST_SCENARIO),$(DIRECTED_BUILD)/bad_cases) \
	  > $(DIRECTED_BUILD)/poppy.bad_sample.log 2>&1; \
	  code=$$?; ! { [ $$code -eq 0 ] && [ "$$(tail -1 $(DIRECTED_BUILD)/poppy.bad_sample.log)" = "BENCH PASS" ]; }
	grep -qx 'CONFIG: NUM_LANES 1' $(DIRECTED_BUILD)/poppy.bad_sample.log
	tail -1 $(DIRECTED_BUILD)/poppy.bad_sample.log | grep -q '^BENCH FAIL'
	test "$$(grep -c '^case [0-9]*: FAIL block .* differs at sample 0:' $(DIRECTED_BUILD)/poppy.bad_sample.log)" \
	  = "$$(wc -l < $(DIRECTED_BUILD)/bad_cases/$(DIRECTED_SELFTEST_SCENARIO)/cases.txt)"
	@echo "changed sample refused in every case: $$(grep -m1 '^case [0-9]*: FAIL' $(DIRECTED_BUILD)/poppy.bad_sample.log)"
	@echo "directed self-test passed"
