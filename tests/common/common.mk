COMMON_BUILD ?= build/common
COMMON_SEED ?= 1
COMMON_TESTS := lfs_ingest lfs_band_store lfs_packer lfs_regs lfs_segments
COMMON_TWO_LANE_TESTS := lfs_band_store lfs_packer lfs_regs lfs_segments
COMMON_FOUR_PIXEL_TESTS := lfs_packer

COMMON_UNIT_RTL := rtl/lfs_pkg.sv rtl/lfs_clock_gate.sv rtl/lfs_sram_256x128.sv \
  rtl/lfs_sram_128x64.sv rtl/lfs_stream_skid.sv rtl/lfs_ingest.sv rtl/lfs_band_store.sv rtl/lfs_scheduler.sv \
  rtl/lfs_param_bcast.sv rtl/lfs_packer.sv rtl/lfs_regs.sv
COMMON_MODELS := tb/models/asap7_cells.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv

COMMON_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --assert -Irtl

.PHONY: test-common
.PRECIOUS: $(COMMON_BUILD)/%/Vtb $(COMMON_BUILD)/two_lanes/%/Vtb $(COMMON_BUILD)/four_pixels/%/Vtb

# Each test runs at the default of one lane, and those with lanes again at two.
# The packer runs once more with four samples a lane cycle.
test-common: $(addprefix common-test-,$(COMMON_TESTS)) $(addprefix common-test-two-lanes-,$(COMMON_TWO_LANE_TESTS)) \
  $(addprefix common-test-four-pixels-,$(COMMON_FOUR_PIXEL_TESTS))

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

# A run passes only on its closing line, so a crash or a time-out fails.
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
