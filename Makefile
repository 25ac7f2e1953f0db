DESIGN := cooktown_lfs
NUM_LANES ?= 1
BUILD ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
RTL_FILES ?= rtl/lfs_pkg.sv $(filter-out rtl/lfs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SLVT counts as this much larger in leakage during synthesis, which holds
# its share of the cells under 28%.
SLVT_PRICE ?= 0.04

export PLATFORM_DIR THREADS NUM_LANES RTL_FILES SLVT_PRICE
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export SDC_FILE := constraints/func.sdc

include tools/*.mk

.DEFAULT_GOAL := place
.PHONY: synth floorplan place FORCE
synth: $(BUILD)/synth.v $(BUILD)/synth_units.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb $(BUILD)/images/place.png

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a stamp that holds the hashes of its inputs and settings,
# and the stamp is rewritten only when they differ.
synth_inputs := $(RTL_FILES) constraints/func.sdc tools/synth.tcl
synth_settings = NUM_LANES=$(NUM_LANES) SLVT_PRICE=$(SLVT_PRICE) $(SYNTHESIS_VERSION)

floorplan_inputs := $(BUILD)/synth.v constraints/func.sdc flow/setup.tcl flow/design.tcl \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl
floorplan_settings = $(LAYOUT_VERSION)

place_inputs := $(BUILD)/floorplan.odb constraints/func.sdc flow/setup.tcl flow/design.tcl \
	flow/place.tcl flow/scan_stitch.tcl
place_settings = $(LAYOUT_VERSION)

picture_inputs := $(BUILD)/place.def flow/picture.tcl

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v
$(BUILD)/place.inputs: $(BUILD)/floorplan.odb
$(BUILD)/picture.inputs: $(BUILD)/place.odb

$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs) && echo "$($*_settings)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# Each stage logs to logs/STAGE.log and prints its run time.
define run_stage
	@mkdir -p $(BUILD)/logs $(REPORTS_DIR)
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time
endef

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_stage,synth,$(SYNTHESIS) tools/synth.tcl)

$(BUILD)/synth_units.v: $(BUILD)/synth.inputs
	$(call run_stage,synth_units,$(SYNTHESIS) tools/synth.tcl units)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)

$(BUILD)/images/place.png: $(BUILD)/picture.inputs
	$(call run_stage,place_picture,$(PICTURE) flow/picture.tcl)
