COMMON_BUILD ?= build/common
COMMON_SEED ?= 1
COMMON_TESTS := lfs_ingest lfs_band_store lfs_packer lfs_regs lfs_segments
COMMON_TWO_LANE_TESTS := lfs_band_store lfs_packer lfs_regs lfs_segments
COMMON_FOUR_PIXEL_TESTS := lfs_packer
COMMON_SPLIT_STALL_TESTS := lfs_band_store lfs_packer

COMMON_UNIT_RTL := rtl/lfs_pkg.sv rtl/lfs_clock_gate.sv rtl/lfs_sram_256x128.sv \
  rtl/lfs_sram_128x64.sv rtl/lfs_stream_skid.sv rtl/lfs_ingest.sv rtl/lfs_band_store.sv rtl/lfs_scheduler.sv \
  rtl/lfs_param_bcast.sv rtl/lfs_packer.sv rtl/lfs_regs.sv
COMMON_MODELS := tb/models/asap7_cells.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv

COMMON_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --assert -Irtl

.PHONY: test-common common-split-stall-selftest
.PRECIOUS: $(COMMON_BUILD)/%/Vtb $(COMMON_BUILD)/two_lanes/%/Vtb $(COMMON_BUILD)/four_pixels/%/Vtb \
  $(COMMON_BUILD)/split_stall/%/Vtb $(COMMON_BUILD)/split_stall_bad/%/Vtb

# Each test runs at the default of one lane, and those with lanes again at two.
# The packer runs once more with four samples a lane cycle. The packer and
# the band store run again as in the two-lane derivative, whose lanes send
# their valids and read requests without the stall term.
test-common: $(addprefix common-test-,$(COMMON_TESTS)) $(addprefix common-test-two-lanes-,$(COMMON_TWO_LANE_TESTS)) \
  $(addprefix common-test-four-pixels-,$(COMMON_FOUR_PIXEL_TESTS)) \
  $(addprefix common-test-split-stall-,$(COMMON_SPLIT_STALL_TESTS))

$(COMMON_BUILD)/%/Vtb: tests/common/tb_%.sv $(COMMON_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(COMMON_VERILATOR_FLAGS) --top-module tb_$* -Mdir $(@D) -o Vtb \
	  $(COMMON_UNIT_RTL) $(COMMON_MODELS) $< > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

$(COMMON_BUILD)/two_lanes/%/Vtb: tests/common/tb_%.sv $(COMMON_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(COMMON_VERILATOR_FLAGS) --top-module tb_$* -GNUM_LANES=2 -Mdir $(@D) -o Vtb \
	  $(COMMON_UNIT_RTL) $(COMMON_MODELS) $< > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

$(COMMON_BUILD)/four_pixels/%/Vtb: tests/common/tb_%.sv $(COMMON_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(COMMON_VERILATOR_FLAGS) --top-module tb_$* -GPIXEL_UNITS=4 -Mdir $(@D) -o Vtb \
	  $(COMMON_UNIT_RTL) $(COMMON_MODELS) $< > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

common_split_flags_lfs_packer := -GPIXEL_UNITS=4
common_split_flags = -GNUM_LANES=2 -GSPLIT_STALL=1 $(common_split_flags_$(1))

$(COMMON_BUILD)/split_stall/%/Vtb: tests/common/tb_%.sv $(COMMON_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(COMMON_VERILATOR_FLAGS) --top-module tb_$* $(call common_split_flags,$*) -Mdir $(@D) -o Vtb \
	  $(COMMON_UNIT_RTL) $(COMMON_MODELS) $< > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

# The unit itself built without the split stall, behind the same lanes.
$(COMMON_BUILD)/split_stall_bad/%/Vtb: tests/common/tb_%.sv $(COMMON_UNIT_RTL)
	mkdir -p $(@D)
	verilator $(COMMON_VERILATOR_FLAGS) --top-module tb_$* $(call common_split_flags,$*) -GDUT_SPLIT_STALL=0 -Mdir $(@D) -o Vtb \
	  $(COMMON_UNIT_RTL) $(COMMON_MODELS) $< > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

# A run passes only on its closing line, so a crash or a time-out fails.
common-test-split-stall-%: $(COMMON_BUILD)/split_stall/%/Vtb
	$< +verilator+seed+$(COMMON_SEED) $(COMMON_ARGS) > $(COMMON_BUILD)/split_stall/$*/run.log 2>&1 || true
	tail -5 $(COMMON_BUILD)/split_stall/$*/run.log
	grep -q "^tb_$*: 1 passed, 0 failed" $(COMMON_BUILD)/split_stall/$*/run.log

common-test-four-pixels-%: $(COMMON_BUILD)/four_pixels/%/Vtb
	$< +verilator+seed+$(COMMON_SEED) $(COMMON_ARGS) > $(COMMON_BUILD)/four_pixels/$*/run.log 2>&1 || true
	tail -5 $(COMMON_BUILD)/four_pixels/$*/run.log
	grep -q "^tb_$*: 1 passed, 0 failed" $(COMMON_BUILD)/four_pixels/$*/run.log

common-test-two-lanes-%: $(COMMON_BUILD)/two_lanes/%/Vtb
	$< +verilator+seed+$(COMMON_SEED) $(COMMON_ARGS) > $(COMMON_BUILD)/two_lanes/$*/run.log 2>&1 || true
	tail -5 $(COMMON_BUILD)/two_lanes/$*/run.log
	grep -q "^tb_$*: 1 passed, 0 failed" $(COMMON_BUILD)/two_lanes/$*/run.log

common-test-%: $(COMMON_BUILD)/%/Vtb
	$< +verilator+seed+$(COMMON_SEED) $(COMMON_ARGS) > $(COMMON_BUILD)/$*/run.log 2>&1 || true
	tail -5 $(COMMON_BUILD)/$*/run.log
	grep -q "^tb_$*: 1 passed, 0 failed" $(COMMON_BUILD)/$*/run.log

# SELF-TEST
# Each new check of the split stall must fail once on a bad input, with the
# bench's own closing line, so neither a pass nor a crash counts. The units'
# own assertions are off, so that the bench's checks must find the fault.
#   the store and the packer built without the split stall behind lanes that
#   send raw requests and valids,
#   a store whose banks start an access on a raw request while its arbiter
#   holds the stall (a copy of the RTL edited once),
#   and runs in which no stall comes, which the benches must not pass as
#   split-stall runs.
COMMON_SELFTEST := $(COMMON_BUILD)/split_stall_selftest
COMMON_SELFTEST_TIMEOUT ?= 300
common_access_rtl := $(COMMON_SELFTEST)/rtl/lfs_band_store.sv

$(common_access_rtl): rtl/lfs_band_store.sv
	mkdir -p $(@D)
	cp $< $@.new
	perl -0777 -i -pe '$$n = s/(assign access = wr_req \|\| )request( != )/$${1}rd_req$$2/g; END { exit($$n != 1) }' $@.new \
	  || { echo "the bank access of rtl/lfs_band_store.sv is not written as expected"; exit 1; }
	mv $@.new $@

$(COMMON_SELFTEST)/access/Vtb: tests/common/tb_lfs_band_store.sv $(COMMON_UNIT_RTL) $(common_access_rtl)
	mkdir -p $(@D)
	verilator $(COMMON_VERILATOR_FLAGS) --top-module tb_lfs_band_store $(call common_split_flags,lfs_band_store) -Mdir $(@D) -o Vtb \
	  $(patsubst rtl/lfs_band_store.sv,$(common_access_rtl),$(COMMON_UNIT_RTL)) $(COMMON_MODELS) $< \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

# case, bench, binary, run options, the bench's message
common_expect_fail = log=$(COMMON_SELFTEST)/$(1).log; \
  timeout $(COMMON_SELFTEST_TIMEOUT) $(3) +verilator+seed+$(COMMON_SEED) +verilator+noassert $(4) > $$log 2>&1; \
  if grep -q '^tb_$(2): 1 passed' $$log; then echo "$(1): passed, but must fail"; status=1; \
  elif grep -q '^tb_$(2): 0 passed, 1 failed' $$log && grep -q '^ERROR .*$(5)' $$log; then \
    echo "$(1): fails as it must: $$(grep -m1 '^ERROR .*$(5)' $$log | cut -d' ' -f3-)"; \
  else echo "$(1): failed, but not on '$(5)'"; tail -5 $$log; status=1; fi

common-split-stall-selftest: $(addprefix $(COMMON_BUILD)/split_stall/,$(addsuffix /Vtb,$(COMMON_SPLIT_STALL_TESTS))) \
  $(addprefix $(COMMON_BUILD)/split_stall_bad/,$(addsuffix /Vtb,$(COMMON_SPLIT_STALL_TESTS))) $(COMMON_SELFTEST)/access/Vtb
	@mkdir -p $(COMMON_SELFTEST)
	@status=0; \
	$(call common_expect_fail,store_grant,lfs_band_store,$(COMMON_BUILD)/split_stall_bad/lfs_band_store/Vtb,,read granted while the stall copy is set); \
	$(call common_expect_fail,store_access,lfs_band_store,$(COMMON_BUILD)/split_stall_bad/lfs_band_store/Vtb,,access without a write while the stall copy is set); \
	$(call common_expect_fail,store_access_only,lfs_band_store,$(COMMON_SELFTEST)/access/Vtb,,access without a write while the stall copy is set); \
	$(call common_expect_fail,store_no_stall,lfs_band_store,$(COMMON_BUILD)/split_stall/lfs_band_store/Vtb,+stall_percent=0,no request was held through a stall); \
	$(call common_expect_fail,packer_taken,lfs_packer,$(COMMON_BUILD)/split_stall_bad/lfs_packer/Vtb,,beat [0-9]* data); \
	$(call common_expect_fail,packer_no_stall,lfs_packer,$(COMMON_BUILD)/split_stall/lfs_packer/Vtb,+no_backpressure,no lane valid was held through a stall); \
	exit $$status
