DESIGN := cooktown_lfs
NUM_LANES ?= 1
PIXEL_UNITS ?= 4

# SPEED GRADES
# One RTL, two clocks: 1.485 GHz is the block's grade, and 1.6335 GHz a
# faster grade with a configuration and build of its own.
GRADES := 1485 1633
GRADE ?= 1485
ifeq ($(GRADE),1485)
CLK_PERIOD_PS := 673.4
GRADE_PERIOD_NS := 0.6734
CONFIG := $(DESIGN)
else ifeq ($(GRADE),1633)
CLK_PERIOD_PS := 612.18
GRADE_PERIOD_NS := 0.61218
CONFIG := $(DESIGN)_1633
else
$(error GRADE is 1485 or 1633, not $(GRADE))
endif
BUILD ?= build/$(CONFIG)
CHECK_BUILD ?= $(BUILD)/checks
HANDOFF_BUILD ?= $(BUILD)/handoff
EQUIV_BUILD ?= $(BUILD)/equiv
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
# The layout stages from the clock tree on run at a fixed eight threads,
# because the router and the repairs give the same result only at the same
# count.
LAYOUT_THREADS ?= 8
RTL_FILES ?= rtl/lfs_pkg.sv $(filter-out rtl/lfs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SLVT counts as this much larger in leakage during synthesis, which holds
# its share of the cells under 28%.
SLVT_PRICE ?= 0.04

export PLATFORM_DIR THREADS NUM_LANES PIXEL_UNITS RTL_FILES SLVT_PRICE CLK_PERIOD_PS
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export SDC_FILE := constraints/func.sdc

include tools/*.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts route eco final gds views signoff doc-images FORCE
all: final gds views
synth: $(BUILD)/synth.v $(BUILD)/synth_units.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb $(BUILD)/images/place.png
cts: $(BUILD)/clock.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb $(BUILD)/images/final.png
gds: $(BUILD)/final.gds
views: $(BUILD)/views/$(DESIGN).lef

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a stamp that holds the hashes of its inputs and settings,
# and the stamp is rewritten only when they differ.
synth_inputs := $(RTL_FILES) constraints/func.sdc tools/synth.tcl
synth_settings = NUM_LANES=$(NUM_LANES) PIXEL_UNITS=$(PIXEL_UNITS) SLVT_PRICE=$(SLVT_PRICE) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(SYNTHESIS_VERSION)

floorplan_inputs := $(BUILD)/synth.v constraints/func.sdc flow/setup.tcl flow/design.tcl flow/outline.tcl \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl
floorplan_settings = $(LAYOUT_VERSION) CLK_PERIOD_PS=$(CLK_PERIOD_PS)

place_inputs := $(BUILD)/floorplan.odb constraints/func.sdc flow/setup.tcl flow/design.tcl \
	flow/place.tcl flow/scan_stitch.tcl
place_settings = $(LAYOUT_VERSION) CLK_PERIOD_PS=$(CLK_PERIOD_PS)

picture_inputs := $(BUILD)/place.def scripts/picture.py scripts/layout.py

layout_common := flow/corners.tcl flow/design.tcl $(LAYOUT_SETTINGS)
layout_settings = $(LAYOUT_VERSION) LAYOUT_THREADS=$(LAYOUT_THREADS) CLK_PERIOD_PS=$(CLK_PERIOD_PS)

# From the clock tree on, repairs price power on the workload's port dump.
clock_inputs := $(BUILD)/place.odb constraints/func.sdc $(layout_common) $(POWER_VCD) flow/clock.tcl
clock_settings = $(layout_settings)

route_inputs := $(BUILD)/clock.odb constraints/func.sdc $(layout_common) $(POWER_VCD) flow/route.tcl
route_settings = $(layout_settings)

eco_inputs := $(BUILD)/route.odb constraints/func.sdc $(layout_common) $(POWER_VCD) flow/eco.tcl
eco_settings = $(layout_settings)

final_inputs := $(BUILD)/eco.odb constraints/func.sdc $(layout_common) flow/final.tcl
final_settings = $(layout_settings)

final_picture_inputs := $(BUILD)/final.def scripts/picture.py scripts/layout.py
gds_inputs := $(BUILD)/final.def flow/gds.py
gds_settings = $(STREAM_VERSION)

views_inputs := $(BUILD)/final.odb constraints/func.sdc constraints/shift.sdc $(layout_common) flow/views.tcl flow/views_sdc.tcl
views_settings = $(layout_settings)

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v
$(BUILD)/place.inputs: $(BUILD)/floorplan.odb
$(BUILD)/picture.inputs: $(BUILD)/place.odb
$(BUILD)/clock.inputs: $(BUILD)/place.odb $(POWER_VCD)
$(BUILD)/route.inputs: $(BUILD)/clock.odb $(POWER_VCD)
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(POWER_VCD)
$(BUILD)/final.inputs: $(BUILD)/eco.odb
$(BUILD)/final_picture.inputs: $(BUILD)/final.odb
$(BUILD)/gds.inputs: $(BUILD)/final.odb
$(BUILD)/views.inputs: $(BUILD)/final.odb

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
	$(call run_stage,place_picture,$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/place.def --out $@)

$(BUILD)/clock.odb: $(BUILD)/clock.inputs
	$(call run_stage,cts,THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/clock.tcl)

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run_stage,route,THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/route.tcl)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_stage,eco,THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/eco.tcl)

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_stage,final,THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/final.tcl)

$(BUILD)/images/final.png: $(BUILD)/final_picture.inputs
	$(call run_stage,final_picture,$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/final.def --out $@)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call run_stage,gds,$(STREAM) flow/gds.py)

# Each corner's views come from a session of their own, so that no corner's
# delays leak into another's model, and each mode's constraints at each
# corner from one more, on the written netlist and extraction.
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views.inputs
	$(call run_stage,views_slow,CORNER=slow THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_fast,CORNER=fast THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_sdc_func_slow,CORNER=slow MODE=func $(LAYOUT) flow/views_sdc.tcl)
	$(call run_stage,views_sdc_func_fast,CORNER=fast MODE=func $(LAYOUT) flow/views_sdc.tcl)
	$(call run_stage,views_sdc_shift_slow,CORNER=slow MODE=shift $(LAYOUT) flow/views_sdc.tcl)
	$(call run_stage,views_sdc_shift_fast,CORNER=fast MODE=shift $(LAYOUT) flow/views_sdc.tcl)

# SIGN-OFF
# Each grade from an empty build to the hand-off views, then its whole
# sign-off and the project's own checks. A sign-off needs about 36 GB at
# four cores, so the grades run one after the other.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff-grade
signoff:
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1; \
	done; \
	exit $$status

signoff-grade: all
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/so/full_$(GRADE)
	$(MAKE) --no-print-directory checks

# HAND-OFF MODEL PROBE
# How far the hand-off model's arc to one output port lies from the
# netlist's own arrival, in one session at one corner, with an optional
# edit first (scripts/model_probe.tcl). For example:
#   make model-probe GRADE=1633 PROBE_PORT=s_axil_wready
PROBE_PORT ?= s_axil_wready
PROBE_CORNER ?= slow
PROBE_EDIT ?=
.PHONY: model-probe
model-probe:
	@mkdir -p $(BUILD)/probe
	@PROBE_DB=$(BUILD)/final.odb PROBE_VIEWS=$(BUILD)/views PROBE_CORNER=$(PROBE_CORNER) PROBE_PORT=$(PROBE_PORT) \
	  PROBE_OUT=$(BUILD)/probe/model.lib PROBE_EDIT='$(PROBE_EDIT)' PLATFORM_DIR=$(PLATFORM_DIR) THREADS=4 \
	  $(LAYOUT) scripts/model_probe.tcl > $(BUILD)/probe/probe.log 2>&1 || { grep PROBE $(BUILD)/probe/probe.log; tail -3 $(BUILD)/probe/probe.log; exit 1; }
	@grep '^PROBE\|^edit' $(BUILD)/probe/probe.log

# POWER BY CLASS
# Cell power of the final layout by class and by unit, and the cells that
# each stage added, on the activity and extraction of the grade's sign-off
# run (make signoff), whose own per-instance figures it must match.
POWER_RUN ?= build/so/full_$(GRADE)
POWER_BUILD ?= $(BUILD)/power
.PHONY: power-classes power-selftest
power-classes:
	@mkdir -p $(POWER_BUILD)
	@test -f $(POWER_RUN)/activity/activity.tcl || { echo "no sign-off run in $(POWER_RUN): make signoff first"; exit 1; }
	POWER_VCD= POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef \
	  POWER_DEF=$(BUILD)/final.def POWER_OUT=$(POWER_BUILD)/final.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLK_PERIOD_PS=$(CLK_PERIOD_PS) openroad -no_splash -threads $(THREADS) -exit scripts/power_classes.tcl \
	  > $(POWER_BUILD)/final.log 2>&1 || { tail -5 $(POWER_BUILD)/final.log; exit 1; }
	python3 scripts/power_table.py --classes $(POWER_BUILD)/final.tsv --label "$(CONFIG), sign-off run $(POWER_RUN)" \
	  --instances $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	  | tee $(POWER_BUILD)/final.txt
	python3 scripts/cell_origins.py --synth $(BUILD)/synth.v \
	  $(foreach stage,place clock route final,$(if $(wildcard $(BUILD)/$(stage).def),--stage $(stage)=$(BUILD)/$(stage).def)) \
	  | tee $(POWER_BUILD)/origins.txt

# The table refuses a sign-off figure that its own analysis does not
# reproduce: one clock buffer's figure is raised a hundredfold.
power-selftest: power-classes
	awk -F'\t' 'BEGIN{OFS="\t"} NR>1 && !done && $$1 ~ /^clkbuf_0_clk$$/ {$$6 = $$6 * 100; done = 1} {print}' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_BUILD)/instances_bad.tsv
	@if python3 scripts/power_table.py --classes $(POWER_BUILD)/final.tsv \
	  --instances $(POWER_BUILD)/instances_bad.tsv > $(POWER_BUILD)/selftest.log 2>&1; then \
	  echo "POWER SELFTEST FAIL: a changed sign-off table passed"; exit 1; \
	else grep FAIL $(POWER_BUILD)/selftest.log; echo "POWER SELFTEST PASS"; fi

# PICTURE FOR THE README
# Generated from the routed layout's picture; commit it with the figures.
doc-images: $(BUILD)/images/final.png
	convert $< -resize 540x -colors 128 doc/images/layout.png

# CI
# The steps run in order from an empty build, and the first failure stops
# the run. Each step prints its label and its time.
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

define ci_step
	@echo "CI $(1): $(2)"
	@start=$$(date +%s); \
	$(2) || { echo "CI $(1): FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "CI $(1): done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: ci
ci:
	$(call ci_step,1/7 function,signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) --out build/so/ci-function)
	$(call ci_step,2/7 layout,$(MAKE) --no-print-directory final gds views)
	$(call ci_step,3/7 early sign-off,signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def --out build/so/ci-early)
	$(call ci_step,4/7 own checks,$(MAKE) --no-print-directory check-floorplan check-route check-scan-shift check-handoff sim-x two-lanes)
	$(call ci_step,5/7 equivalence and mutants,$(MAKE) --no-print-directory equiv && $(MAKE) --no-print-directory -f tests/lane/lane.mk lane-mutants)
	$(call ci_step,6/7 self-tests,$(MAKE) --no-print-directory checks-selftest equiv-selftest two-lanes-selftest && $(MAKE) --no-print-directory -f tests/lane/lane.mk lane-mutants-control)
	$(call ci_step,7/7 grade 1633 placement,$(MAKE) --no-print-directory ci-grade GRADE=1633)

# The faster grade stops at placement in CI: its floorplan check and its
# early sign-off. Its routed closure is judged by make signoff.
.PHONY: ci-grade
ci-grade: place
	$(MAKE) --no-print-directory check-floorplan
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place.def --out build/so/ci-early-$(GRADE)
