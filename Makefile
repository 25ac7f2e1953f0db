DESIGN := cooktown_lfs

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

# LEVELS
# The one-lane block is one level (block). The two-lane derivative at
# 1.485 GHz has two: the hardened lane (lane), built first, and the top that
# places it twice (top2l).
# Every level setting is assigned here, not taken from the environment,
# since a make run exports them to the runs that it starts.
LEVEL ?= block
LANE_BUILD := build/$(DESIGN)_lane
ifeq ($(LEVEL),block)
CFG_PKG := rtl/cfg/lfs_cfg_one_lane.sv
LEVEL_SDC := constraints/func.sdc constraints/shift.sdc
FLOORPLAN_FILES := flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl
SYNTH_TOP := $(DESIGN)
SYNTH_BOX :=
LANE_VIEWS :=
POWER_SCOPE := cooktown_lfs_tb/dut
else ifeq ($(LEVEL),lane)
SYNTH_BOX :=
LANE_VIEWS :=
CONFIG := $(DESIGN)_lane
CFG_PKG := rtl/cfg/lfs_cfg_two_lanes.sv
SYNTH_TOP := lfs_lane
LEVEL_SDC := constraints/lane_func.sdc constraints/lane_shift.sdc constraints/lane_budget.tcl
FLOORPLAN_FILES := flow/floorplan_lane.tcl flow/derivative.tcl flow/power_lane.tcl
POWER_SCOPE := cooktown_lfs_tb/dut/g_lane[0]/u_lane
else ifeq ($(LEVEL),top2l)
CONFIG := $(DESIGN)_2l
CFG_PKG := rtl/cfg/lfs_cfg_two_lanes.sv
SYNTH_TOP := $(DESIGN)
LANE_VIEWS := $(LANE_BUILD)/views
SYNTH_BOX := lfs_lane $(LANE_VIEWS)/lfs_lane_slow.lib
LEVEL_SDC := constraints/derivative_func.sdc constraints/derivative_shift.sdc constraints/func.sdc constraints/shift.sdc
FLOORPLAN_FILES := flow/floorplan_top.tcl flow/derivative.tcl flow/power_top.tcl
POWER_SCOPE := cooktown_lfs_tb/dut
else
$(error LEVEL is block, lane or top2l, not $(LEVEL))
endif
ifneq ($(LEVEL),block)
ifneq ($(GRADE),1485)
$(error the two-lane derivative is built at 1.485 GHz only)
endif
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
# Each configuration names its sizing package (rtl/cfg); the one-lane
# block and its grade share one.
RTL_FILES := rtl/lfs_pkg.sv $(CFG_PKG) $(filter-out rtl/lfs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SLVT counts as this much larger in leakage during synthesis, which holds
# its share of the cells under 28%.
SLVT_PRICE ?= 0.04

export PLATFORM_DIR THREADS SYNTH_TOP SYNTH_BOX RTL_FILES SLVT_PRICE CLK_PERIOD_PS LEVEL LANE_VIEWS POWER_SCOPE
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export SDC_FILE := $(firstword $(LEVEL_SDC))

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
VIEWS_TOP := $(if $(filter lane,$(LEVEL)),lfs_lane,$(DESIGN))
views: $(BUILD)/views/$(VIEWS_TOP).lef

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a stamp that holds the hashes of its inputs and settings,
# and the stamp is rewritten only when they differ.
synth_inputs := $(RTL_FILES) $(LEVEL_SDC) tools/synth.tcl $(if $(LANE_VIEWS),$(LANE_VIEWS)/lfs_lane_slow.lib)
synth_settings = SYNTH_TOP=$(SYNTH_TOP) SYNTH_BOX=$(SYNTH_BOX) SLVT_PRICE=$(SLVT_PRICE) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(SYNTHESIS_VERSION)

lane_view_files := $(if $(LANE_VIEWS),$(addprefix $(LANE_VIEWS)/,lfs_lane.lef lfs_lane_slow.lib lfs_lane_fast.lib lfs_lane_typ.lib))
floorplan_inputs := $(BUILD)/synth.v $(LEVEL_SDC) flow/setup.tcl flow/level.tcl flow/design.tcl \
	$(FLOORPLAN_FILES) flow/scan_swap.tcl $(lane_view_files)
floorplan_settings = $(LAYOUT_VERSION) CLK_PERIOD_PS=$(CLK_PERIOD_PS) LEVEL=$(LEVEL)

place_inputs := $(BUILD)/floorplan.odb $(LEVEL_SDC) flow/setup.tcl flow/level.tcl flow/design.tcl \
	flow/place.tcl flow/scan_stitch.tcl $(if $(filter top2l,$(LEVEL)),flow/scan_stitch_top.tcl) $(lane_view_files)
place_settings = $(LAYOUT_VERSION) CLK_PERIOD_PS=$(CLK_PERIOD_PS) LEVEL=$(LEVEL)

picture_inputs := $(BUILD)/place.def scripts/picture.py scripts/layout.py $(if $(LANE_VIEWS),$(LANE_VIEWS)/lfs_lane.lef)

layout_common := flow/corners.tcl flow/level.tcl flow/design.tcl $(LAYOUT_SETTINGS) $(lane_view_files)
layout_settings = $(LAYOUT_VERSION) LAYOUT_THREADS=$(LAYOUT_THREADS) CLK_PERIOD_PS=$(CLK_PERIOD_PS) LEVEL=$(LEVEL) POWER_SCOPE=$(POWER_SCOPE)

# From the clock tree on, repairs price power on the workload's port dump.
clock_inputs := $(BUILD)/place.odb $(LEVEL_SDC) $(layout_common) $(POWER_VCD) flow/clock.tcl
clock_settings = $(layout_settings)

route_inputs := $(BUILD)/clock.odb $(LEVEL_SDC) $(layout_common) $(POWER_VCD) flow/route.tcl
route_settings = $(layout_settings)

eco_inputs := $(BUILD)/route.odb $(LEVEL_SDC) $(layout_common) $(POWER_VCD) flow/eco.tcl
eco_settings = $(layout_settings)

# The lane takes a second ECO pass on the first one's database for its
# last few paths (run derivative-1).
FINAL_FROM := $(if $(filter lane,$(LEVEL)),eco2,eco)
eco2_inputs := $(BUILD)/eco.odb $(LEVEL_SDC) $(layout_common) $(POWER_VCD) flow/eco.tcl
eco2_settings = $(layout_settings)

final_inputs := $(BUILD)/$(FINAL_FROM).odb $(LEVEL_SDC) $(layout_common) flow/final.tcl
final_settings = $(layout_settings)

final_picture_inputs := $(BUILD)/final.def scripts/picture.py scripts/layout.py $(if $(LANE_VIEWS),$(LANE_VIEWS)/lfs_lane.lef)
gds_inputs := $(BUILD)/final.def flow/gds.py $(if $(LANE_VIEWS),$(LANE_VIEWS)/lfs_lane.lef $(LANE_BUILD)/final.gds)
gds_settings = $(STREAM_VERSION) LEVEL=$(LEVEL)

views_inputs := $(BUILD)/final.odb $(LEVEL_SDC) $(layout_common) flow/views.tcl flow/views_sdc.tcl
views_settings = $(layout_settings)

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v
$(BUILD)/place.inputs: $(BUILD)/floorplan.odb
$(BUILD)/picture.inputs: $(BUILD)/place.odb
$(BUILD)/clock.inputs: $(BUILD)/place.odb $(POWER_VCD)
$(BUILD)/route.inputs: $(BUILD)/clock.odb $(POWER_VCD)
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(POWER_VCD)
$(BUILD)/eco2.inputs: $(BUILD)/eco.odb $(POWER_VCD)
$(BUILD)/final.inputs: $(BUILD)/$(FINAL_FROM).odb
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
	$(call run_stage,floorplan,$(LAYOUT) $(firstword $(FLOORPLAN_FILES)))

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)

$(BUILD)/images/place.png: $(BUILD)/picture.inputs
	$(call run_stage,place_picture,$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/place.def $(if $(LANE_VIEWS),--lef $(LANE_VIEWS)/lfs_lane.lef) --out $@)

$(BUILD)/clock.odb: $(BUILD)/clock.inputs
	$(call run_stage,cts,THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/clock.tcl)

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run_stage,route,THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/route.tcl)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_stage,eco,THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/eco.tcl)

$(BUILD)/eco2.odb: $(BUILD)/eco2.inputs
	$(call run_stage,eco2,ECO_FROM=eco ECO_TO=eco2 THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/eco.tcl)

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_stage,final,FINAL_FROM=$(FINAL_FROM) THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/final.tcl)

$(BUILD)/images/final.png: $(BUILD)/final_picture.inputs
	$(call run_stage,final_picture,$(PYTHON_EXE) scripts/picture.py --def $(BUILD)/final.def $(if $(LANE_VIEWS),--lef $(LANE_VIEWS)/lfs_lane.lef) --out $@)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call run_stage,gds,DESIGN_TOP=$(VIEWS_TOP) LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(if $(LANE_VIEWS),$(LANE_BUILD)/final.gds) $(STREAM) flow/gds.py)

# Each corner's views come from a session of their own, so that no corner's
# delays leak into another's model, and each mode's constraints at each
# corner from one more, on the written netlist and extraction.
$(BUILD)/views/$(VIEWS_TOP).lef: $(BUILD)/views.inputs
	$(call run_stage,views_slow,CORNER=slow THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_fast,CORNER=fast THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/views.tcl)
	$(if $(filter lane,$(LEVEL)),$(call run_stage,views_typ,CORNER=typ THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/views.tcl))
	$(call run_stage,views_sdc_func_slow,CORNER=slow MODE=func $(LAYOUT) flow/views_sdc.tcl)
	$(call run_stage,views_sdc_func_fast,CORNER=fast MODE=func $(LAYOUT) flow/views_sdc.tcl)
	$(call run_stage,views_sdc_shift_slow,CORNER=slow MODE=shift $(LAYOUT) flow/views_sdc.tcl)
	$(call run_stage,views_sdc_shift_fast,CORNER=fast MODE=shift $(LAYOUT) flow/views_sdc.tcl)

# FLAT TIMING OF THE DERIVATIVE
# Both levels' routed netlists linked, each lane with its own extraction,
# one session a corner and mode: setup at SS and hold at FF inside the top,
# inside a lane and across a lane edge, and the stall loop with its six
# copies (run derivative-1).
FLAT_BUILD ?= build/flat
FLAT_TOP_VIEWS ?= build/$(DESIGN)_2l/views
FLAT_LANE_VIEWS ?= $(LANE_BUILD)/views
.PHONY: check-flat
check-flat:
	@mkdir -p $(FLAT_BUILD)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  FLAT_TOP_VIEWS=$(FLAT_TOP_VIEWS) FLAT_LANE_VIEWS=$(FLAT_LANE_VIEWS) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_OUT=$(FLAT_BUILD)/flat.$$mode.$$corner.txt LEVEL=block PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_BUILD)/flat.$$mode.$$corner.log 2>&1 || status=1; \
	  cat $(FLAT_BUILD)/flat.$$mode.$$corner.txt 2>/dev/null || { tail -3 $(FLAT_BUILD)/flat.$$mode.$$corner.log; status=1; }; \
	done; done; \
	exit $$status

# FLOORPLAN OF THE DERIVATIVE
# Both frozen outlines, the lanes' places, each level's start within 70%,
# the flat start and each level's M7 bands, on the floorplans of both
# levels. The lane's abstract comes from LANE_VIEWS where that is given, so
# that the early views of the placed lane serve before it is routed. The
# self-test gives it a lane 0.27 um wider, a lane without one of its M7
# bands and a top whose M7 bands are four tracks narrower.
DERIVATIVE_LANE_LEF = $(or $(LANE_VIEWS),$(LANE_BUILD)/views)/lfs_lane.lef
DERIVATIVE_TOP_DEF = build/$(DESIGN)_2l/floorplan_start.def
DERIVATIVE_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/derivative_floorplan.py \
  --lane-lef $(DERIVATIVE_LANE_LEF) --top-def $(DERIVATIVE_TOP_DEF)
.PHONY: check-floorplan-derivative derivative-floorplan-selftest
check-floorplan-derivative:
	$(DERIVATIVE_FLOORPLAN) --lane-def $(LANE_BUILD)/floorplan_start.def

derivative_must_fail = if $(DERIVATIVE_FLOORPLAN) $(2) > $(FLAT_BUILD)/$(1).log 2>&1; then \
  echo "DERIVATIVE FLOORPLAN SELFTEST FAIL: $(1) passed"; exit 1; fi; \
  grep '^CHECK $(3) .* FAIL$$' $(FLAT_BUILD)/$(1).log \
  || { echo "DERIVATIVE FLOORPLAN SELFTEST FAIL: $(1) failed, but not on $(3)"; exit 1; }

derivative-floorplan-selftest:
	@mkdir -p $(FLAT_BUILD)
	awk '/^DIEAREA/ { $$7 = $$7 + 270 } { print }' $(LANE_BUILD)/floorplan_start.def > $(FLAT_BUILD)/bad_lane.def
	awk '/- LAYER M7 RECT/ && !dropped { dropped = 1; next } { print }' $(LANE_BUILD)/floorplan_start.def \
	  > $(FLAT_BUILD)/bad_lane_m7.def
	awk '/^TRACKS X .* LAYER M7 ;/ { step = $$7 } /- LAYER M7 RECT/ { $$10 = $$10 - 4 * step } { print }' \
	  $(DERIVATIVE_TOP_DEF) > $(FLAT_BUILD)/bad_top_m7.def
	! cmp -s $(LANE_BUILD)/floorplan_start.def $(FLAT_BUILD)/bad_lane.def
	! cmp -s $(LANE_BUILD)/floorplan_start.def $(FLAT_BUILD)/bad_lane_m7.def
	! cmp -s $(DERIVATIVE_TOP_DEF) $(FLAT_BUILD)/bad_top_m7.def
	@$(call derivative_must_fail,bad_lane,--lane-def $(FLAT_BUILD)/bad_lane.def,lane_outline_um)
	@$(call derivative_must_fail,bad_lane_m7,--lane-def $(FLAT_BUILD)/bad_lane_m7.def,lane_m7_reserved_tracks)
	@$(call derivative_must_fail,bad_top_m7,--lane-def $(LANE_BUILD)/floorplan_start.def --top-def $(FLAT_BUILD)/bad_top_m7.def,derivative_m7_reserved_tracks)
	@echo "derivative floorplan self-test passed"

# PARTITION TRIAL
# Both levels of the two-lane derivative synthesized apart, the top with
# the lane as a black box without a timing model, then linked in one
# session: the worst path of each group of lane pins, and where it
# crosses the lane edge (run partition-1).
PARTITION_BUILD ?= build/partition
.PHONY: partition-trial
partition-trial:
	$(MAKE) --no-print-directory synth LEVEL=lane BUILD=$(PARTITION_BUILD)/lane
	$(MAKE) --no-print-directory synth LEVEL=top2l SYNTH_BOX=lfs_lane LANE_VIEWS= BUILD=$(PARTITION_BUILD)/top
	PART_TOP=$(PARTITION_BUILD)/top/synth.v PART_LANE=$(PARTITION_BUILD)/lane/synth.v PART_SDC=constraints/func.sdc \
	  PART_OUT=$(PARTITION_BUILD)/partition.txt PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(LAYOUT) scripts/partition_paths.tcl > $(PARTITION_BUILD)/partition.log 2>&1 \
	  || { tail -3 $(PARTITION_BUILD)/partition.log; exit 1; }
	cat $(PARTITION_BUILD)/partition.txt

# EARLY VIEWS
# A placed level's abstract and timing models, on estimated wires and ideal
# clocks, for placing and timing the level above before routing. Each
# corner is written in a session of its own.
.PHONY: early-views
early-views: $(BUILD)/views_place/$(VIEWS_TOP).lef
$(BUILD)/views_place/$(VIEWS_TOP).lef: $(BUILD)/place.odb flow/views.tcl $(LEVEL_SDC)
	$(call run_stage,views_place_slow,VIEWS_STAGE=place CORNER=slow THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/views.tcl)
	$(call run_stage,views_place_fast,VIEWS_STAGE=place CORNER=fast THREADS=$(LAYOUT_THREADS) $(LAYOUT) flow/views.tcl)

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

# The two-lane derivative: the lane to its views and its whole sign-off,
# then the top on them. It is not part of make signoff while the top does
# not route (run derivative-1).
.PHONY: signoff-derivative
signoff-derivative:
	$(MAKE) --no-print-directory all LEVEL=lane
	signoff run signoff/$(DESIGN)_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/so/full_lane
	$(MAKE) --no-print-directory all LEVEL=top2l
	signoff run signoff/$(DESIGN)_2l.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/so/full_2l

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

# The derivative's pictures: the routed lane, and the top as far as it
# goes (its placement).
.PHONY: doc-images-derivative
doc-images-derivative:
	$(MAKE) --no-print-directory $(LANE_BUILD)/images/final.png LEVEL=lane
	$(MAKE) --no-print-directory build/$(DESIGN)_2l/images/place.png LEVEL=top2l
	convert $(LANE_BUILD)/images/final.png -resize 540x -colors 128 doc/images/lane_layout.png
	convert build/$(DESIGN)_2l/images/place.png -resize 540x -colors 128 doc/images/derivative_placement.png

comma := ,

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
	$(call ci_step,1/9 function,signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) --out build/so/ci-function)
	$(call ci_step,2/9 layout,$(MAKE) --no-print-directory final gds views)
	$(call ci_step,3/9 early sign-off,signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def --out build/so/ci-early)
	$(call ci_step,4/9 own checks,$(MAKE) --no-print-directory check-floorplan check-route check-scan-shift check-handoff sim-x two-lanes directed)
	$(call ci_step,5/9 equivalence and mutants,$(MAKE) --no-print-directory equiv && $(MAKE) --no-print-directory -f tests/lane/lane.mk lane-mutants && $(MAKE) --no-print-directory -f tests/common/common.mk test-common)
	$(call ci_step,6/9 self-tests,$(MAKE) --no-print-directory checks-selftest equiv-selftest two-lanes-selftest directed-selftest && $(MAKE) --no-print-directory -f tests/lane/lane.mk lane-mutants-control && $(MAKE) --no-print-directory -f tests/common/common.mk common-split-stall-selftest)
	$(call ci_step,7/9 grade 1633 placement,$(MAKE) --no-print-directory ci-grade GRADE=1633)
	$(call ci_step,8/9 two-lane function and partition trial,signoff run signoff/$(DESIGN)_2l.toml --only lock$(comma)design$(comma)bench --out build/so/ci-function-2l && $(MAKE) --no-print-directory partition-trial)
	$(call ci_step,9/9 two-lane layout,$(MAKE) --no-print-directory ci-derivative)

# The derivative's lane goes to its views and the top through placement,
# each with its early sign-off, then the floorplan check of both levels.
.PHONY: ci-derivative
ci-derivative:
	$(MAKE) --no-print-directory final gds views LEVEL=lane
	signoff run signoff/$(DESIGN)_lane.toml --early $(LANE_BUILD)/place.def --out build/so/ci-early-lane
	$(MAKE) --no-print-directory place LEVEL=top2l
	signoff run signoff/$(DESIGN)_2l.toml --early build/$(DESIGN)_2l/place.def --out build/so/ci-early-2l
	$(MAKE) --no-print-directory check-floorplan-derivative derivative-floorplan-selftest

# The faster grade stops at placement in CI: its floorplan check and its
# early sign-off. Its routed closure is judged by make signoff.
.PHONY: ci-grade
ci-grade: place
	$(MAKE) --no-print-directory check-floorplan
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place.def --out build/so/ci-early-$(GRADE)
