# PROJECT CHECKS
# Each check prints CHECK lines and fails on a miss or a missing input.
CHECK_BUILD ?= build/checks
CHECK_PYTHON = PLATFORM_DIR=$(PLATFORM_DIR) python3

# The latest layout of the flow, and the latest one with a clock tree.
latest = $(firstword $(wildcard $(addprefix $(BUILD)/,$(1))) $(BUILD)/$(lastword $(1)))
CHECK_DEF ?= $(call latest,final.def route.def clock.def cts.def place.def)
CHECK_DB ?= $(call latest,final.odb route.odb clock.odb cts.odb place.odb)
TREE_DB ?= $(call latest,final.odb route.odb clock.odb cts.odb)
FLOORPLAN_DEF ?= $(BUILD)/floorplan_start.def
OUTLINE_FILE ?= $(wildcard flow/outline.tcl)
CHECK_SDC ?= constraints/func.sdc

# The scan netlist and the DEF its chains are read from.
SCAN_NETLIST ?= $(call latest,final.v place.v)
SCAN_DEF ?= $(patsubst %.v,%.def,$(SCAN_NETLIST))

LAYOUT_CHECK = CHECK_SDC=$(CHECK_SDC) $(LAYOUT)
propagated = $(if $(filter %/place.odb,$(1)),0,1)

# The routed layout is timed with the ECO's extraction, the others with the
# placement estimate.
routed_spef = $(if $(filter %/final.odb,$(1)),$(BUILD)/eco.spef)

.PHONY: checks check-floorplan check-slvt check-skew check-stall-broadcast check-scan-shift check-route check-figures check-handoff checks-selftest

checks:
	@status=0; \
	for check in floorplan slvt skew stall-broadcast scan-shift route handoff figures; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	$(MAKE) --no-print-directory sim-x || status=1; \
	$(MAKE) --no-print-directory directed || status=1; \
	exit $$status

check-floorplan:
	$(CHECK_PYTHON) scripts/floorplan.py --floorplan-def $(FLOORPLAN_DEF) --def $(CHECK_DEF) \
	  $(if $(OUTLINE_FILE),--outline $(OUTLINE_FILE))

# The final layout is required, and the stages between are shown where built.
check-slvt:
	$(CHECK_PYTHON) scripts/slvt.py place=$(BUILD)/place.def \
	  $(foreach stage,clock route,$(if $(wildcard $(BUILD)/$(stage).def),$(stage)=$(BUILD)/$(stage).def)) \
	  final=$(BUILD)/final.def

check-skew:
	@echo "clock tree: $(TREE_DB)"
	@status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(TREE_DB) CHECK_SPEF=$(call routed_spef,$(TREE_DB)) CHECK_PROPAGATED=1 \
	    $(LAYOUT_CHECK) scripts/skew.tcl \
	    > $(CHECK_BUILD)/skew.$$corner.log 2>&1 || status=1; \
	  grep -A3 '^CHECK' $(CHECK_BUILD)/skew.$$corner.log | grep -v '^--' \
	    || { tail -5 $(CHECK_BUILD)/skew.$$corner.log; status=1; }; \
	done; \
	exit $$status

check-stall-broadcast:
	@echo "layout: $(CHECK_DB), constraints: $(CHECK_SDC)"
	@status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(call routed_spef,$(CHECK_DB)) \
	    CHECK_PROPAGATED=$(call propagated,$(CHECK_DB)) $(LAYOUT_CHECK) scripts/stall_broadcast.tcl > $(CHECK_BUILD)/stall_broadcast.$$corner.log 2>&1 || status=1; \
	  grep -A2 '^CHECK' $(CHECK_BUILD)/stall_broadcast.$$corner.log | grep -v '^--' \
	    || { tail -5 $(CHECK_BUILD)/stall_broadcast.$$corner.log; status=1; }; \
	done; \
	exit $$status

$(CHECK_BUILD):
	mkdir -p $@

check-skew check-stall-broadcast check-scan-shift check-route: | $(CHECK_BUILD)

# ROUTED LAYOUT
# A router DRC count or a negative slack passes while signoff/pending has a
# row for it, keyed route_drc, route_setup_slack or route_hold_slack. The
# script leaves these out of its exit status, and the filter below fails on
# any that stays unlisted.
ROUTE_DB ?= $(BUILD)/final.odb
ROUTE_SPEF ?= $(BUILD)/eco.spef
ROUTE_SHIFT_SDC ?= constraints/shift.sdc
ROUTE_LOG ?= $(CHECK_BUILD)/route.log
PENDING_FILE ?= signoff/pending

route_pending = awk -v pending=$(PENDING_FILE) ' \
  BEGIN { while ((getline row < pending) > 0) { split(row, field); if (field[1] ~ /^route_(drc|setup_slack|hold_slack)$$/) listed[field[1]] = row } } \
  /^CHECK / { key = $$2; sub(/_(func|shift)_ps$$/, "", key); shown = 1 } \
  /^CHECK / && $$NF == "FAIL" && $$3 ~ /^-?[0-9.]+$$/ && key in listed { $$NF = "PASS"; print; print "  pending: " listed[key]; next } \
  /^CHECK / && $$NF == "FAIL" { failed = 1 } \
  /^CHECK / || (shown && /^  /) { print; next } \
  { shown = 0 } \
  END { exit failed }'

check-route:
	@echo "layout: $(ROUTE_DB), constraints: $(CHECK_SDC) $(ROUTE_SHIFT_SDC)"
	@status=0; \
	CHECK_DB=$(ROUTE_DB) CHECK_SPEF=$(ROUTE_SPEF) CHECK_SHIFT_SDC=$(ROUTE_SHIFT_SDC) CHECK_REPORTS=$(REPORTS_DIR) \
	  $(LAYOUT_CHECK) scripts/route_checks.tcl > $(ROUTE_LOG) 2>&1 \
	  || { status=1; grep -q '^CHECK .* FAIL$$' $(ROUTE_LOG) || tail -5 $(ROUTE_LOG); }; \
	$(route_pending) $(ROUTE_LOG) || status=1; \
	exit $$status

# SCAN SHIFT
# The kit models its cells in RVT only, so the LVT and SLVT cells are
# simulated with copies under their own names. The SRAMs take the models of
# tb/models, whose contents do not matter while shifting.
SCAN_CELL_MODELS := $(CHECK_BUILD)/cells_rvt.v $(CHECK_BUILD)/cells_lvt.v $(CHECK_BUILD)/cells_slvt.v
KIT_CELL_MODELS = $(filter-out %/dff.v %/empty.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

$(SCAN_CELL_MODELS): | $(CHECK_BUILD)
	cat $(KIT_CELL_MODELS) > $(CHECK_BUILD)/cells_rvt.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $(CHECK_BUILD)/cells_rvt.v > $(CHECK_BUILD)/cells_lvt.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' $(CHECK_BUILD)/cells_rvt.v > $(CHECK_BUILD)/cells_slvt.v

SCAN_LONGEST ?= 2048

# Taps and fillers hold no logic and get empty modules.
check-scan-shift: $(SCAN_CELL_MODELS)
	@echo "netlist: $(SCAN_NETLIST), chains from $(SCAN_DEF)"
	@test -f $(SCAN_NETLIST) || { echo "CHECK scan_shift_input missing - FAIL"; exit 1; }
	grep -o '^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' $(SCAN_NETLIST) | sort -u \
	  | awk '{ print "module " $$1 ";\nendmodule" }' > $(CHECK_BUILD)/cells_physical.v
	poppy sim $(SCAN_CELL_MODELS) $(CHECK_BUILD)/cells_physical.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
	  $(SCAN_NETLIST) tb/cooktown_lfs_scan_tb.sv --top cooktown_lfs_scan_tb --timescale 1ns/1ps -nospecify \
	  --seed 1 +longest=$(SCAN_LONGEST) +period_ns=5 > $(CHECK_BUILD)/scan_shift.log 2>&1; \
	  echo "simulator exit $$?" >> $(CHECK_BUILD)/scan_shift.log
	$(CHECK_PYTHON) scripts/scan_shift.py --def $(SCAN_DEF) --log $(CHECK_BUILD)/scan_shift.log

# FIGURES OF THE LAST BENCH RUNS
# Judged by the sign-off goals: shown here only.
check-figures:
	@found=$$(grep -h '^FIGURE' $(SIM_BUILD)/poppy.*.log $(SIM_BUILD)/verilator.*.log 2>/dev/null | sort -u); \
	if [ -n "$$found" ]; then echo "$$found"; else echo "no bench figures in $(SIM_BUILD)"; fi

# SELF-TEST
# Every check runs on a bad input of its own and must fail there, on the
# figure that the input spoils.
SELFTEST := $(CHECK_BUILD)/selftest
SELFTEST_DB ?= $(TREE_DB)

expect_fail = if $(1) > $(SELFTEST)/$(2).log 2>&1; then echo "$(2): passed, but must fail"; status=1; \
  elif grep -q '^CHECK $(3) .* FAIL$$' $(SELFTEST)/$(2).log; then echo "$(2): fails on $(3) as it must"; \
  else echo "$(2): failed, but not on $(3)"; tail -3 $(SELFTEST)/$(2).log; status=1; fi

# The bench prints no CHECK lines, so its failure is known by its message.
expect_bench_fail = if $(1) > $(SELFTEST)/$(2).log 2>&1; then echo "$(2): passed, but must fail"; status=1; \
  elif grep -qF '$(3)' $(SELFTEST)/$(2).log; then echo "$(2): fails on '$(3)' as it must"; \
  else echo "$(2): failed, but not on '$(3)'"; tail -3 $(SELFTEST)/$(2).log; status=1; fi

FLOORPLAN_CHECK = $(CHECK_PYTHON) scripts/floorplan.py --floorplan-def $(FLOORPLAN_DEF)

checks-selftest: $(SCAN_CELL_MODELS)
	mkdir -p $(SELFTEST)
	python3 tests/checks/bad_layouts.py --floorplan-def $(FLOORPLAN_DEF) --def $(BUILD)/place.def --out $(SELFTEST)
	python3 tests/checks/cut_chain.py $(BUILD)/place.v $(SELFTEST)/chain_cut.v
	CHECK_DB=$(SELFTEST_DB) BAD_DB=$(SELFTEST)/skewed.odb RESULTS_DIR=$(SELFTEST) $(LAYOUT) tests/checks/skewed_tree.tcl \
	  > $(SELFTEST)/skewed_tree.log 2>&1
	CHECK_DB=$(ROUTE_DB) UNPOWERED_DB=$(SELFTEST)/unpowered.odb UNROUTED_DB=$(SELFTEST)/unrouted.odb $(LAYOUT) tests/checks/broken_route.tcl \
	  > $(SELFTEST)/broken_route.log 2>&1
	$(MAKE) --no-print-directory $(SIM_RTL_LIST)
	python3 tests/checks/unreset_output.py $(SIM_RTL_LIST) $(SELFTEST)/sim_x
	python3 tests/checks/band_shape.py --floorplan-def $(HANDOFF_FLOORPLAN_DEF) --lef $(HANDOFF_VIEWS)/$(DESIGN).lef --out $(SELFTEST)/band_shape.lef
	@status=0; \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/aspect.def,aspect,die_aspect); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/floorplan.py --floorplan-def $(SELFTEST)/utilisation.def --def $(BUILD)/place.def,utilisation,utilisation_pct); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/floorplan.py --floorplan-def $(SELFTEST)/utilisation.def --def $(BUILD)/place.def --outline flow/outline.tcl,utilisation_frozen,utilisation_pct); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(BUILD)/place.def --outline $(SELFTEST)/outline.tcl,outline,outline_um); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/macro_moved.def,macro_moved,macro_placement_faults); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/macro_orient.def,macro_orient,macro_orientation_faults); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/pin_side.def,pin_side,pins_off_side); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(BUILD)/place.def --flow $(SELFTEST)/flow,layers,routing_layer_setting); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/m7_band.def,m7_band,m7_band_widest_um); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/m7_wire.def,m7_wire,m7_band_metal_pieces); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/m7_share.def,m7_share,m7_reserved_tracks); \
	$(call expect_fail,$(FLOORPLAN_CHECK) --def $(SELFTEST)/chain_cut.def,chain_cut,scan_chains); \
	$(call expect_fail,$(CHECK_PYTHON) scripts/slvt.py final=$(SELFTEST)/slvt.def,slvt,slvt_final_pct); \
	$(call expect_fail,CHECK_CORNER=slow CHECK_DB=$(SELFTEST)/skewed.odb CHECK_PROPAGATED=1 $(LAYOUT_CHECK) scripts/skew.tcl,skew,clk_skew_slow_ps); \
	$(call expect_fail,CHECK_CORNER=slow CHECK_DB=$(SELFTEST_DB) CHECK_PROPAGATED=1 CHECK_SDC=tests/checks/stall_multicycle.sdc $(LAYOUT) scripts/stall_broadcast.tcl,stall_exception,stall_broadcast_exceptions_slow); \
	$(call expect_fail,CHECK_CORNER=slow CHECK_DB=$(SELFTEST_DB) CHECK_PROPAGATED=1 CHECK_SDC=tests/checks/stall_slow.sdc $(LAYOUT) scripts/stall_broadcast.tcl,stall_slack,stall_setup_slow_ps); \
	$(call expect_fail,$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(SELFTEST)/chain_cut.v SCAN_DEF=$(BUILD)/place.def,scan_shift,scan_shift_chains_intact); \
	$(call expect_fail,$(MAKE) --no-print-directory check-route CHECK_SDC=tests/checks/unknown_port.sdc ROUTE_LOG=$(SELFTEST)/route_sdc.run.log,route_sdc,sdc_warnings_func); \
	$(call expect_fail,$(MAKE) --no-print-directory check-route ROUTE_DB=$(SELFTEST)/unrouted.odb ROUTE_LOG=$(SELFTEST)/route_wire.run.log,route_wire,unrouted_nets); \
	$(call expect_fail,$(MAKE) --no-print-directory check-route ROUTE_DB=$(SELFTEST)/unpowered.odb ROUTE_LOG=$(SELFTEST)/route_supply.run.log,route_supply,supply_faults); \
	$(call expect_bench_fail,$(MAKE) --no-print-directory sim-x SIM_BUILD=$(SELFTEST)/sim_x,sim_x,unknown ready or valid on a stream port); \
	$(call expect_fail,$(HANDOFF_PYTHON) geometry --lef $(SELFTEST)/band_shape.lef --gds $(HANDOFF_GDS) --outline flow/outline.tcl --floorplan-def $(HANDOFF_FLOORPLAN_DEF) --plan doc/plan.rst,handoff_band,lef_m7_band_shapes); \
	$(call expect_fail,$(HANDOFF_PYTHON) standalone tests/checks/sourcing.sdc,handoff_sdc,sdc_standalone_sourcing); \
	exit $$status

# HAND-OFF
# The views as the top level receives them. Each mode and corner is timed
# in sessions of its own: the block as one instance of its model under a
# pass-through top, the block's netlist with the handed-off constraints,
# and the same netlist with our own constraints.
HANDOFF_BUILD ?= build/handoff
HANDOFF_VIEWS ?= $(BUILD)/views
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_FLOORPLAN_DEF ?= $(FLOORPLAN_DEF)
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_PYTHON = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/handoff.py
HANDOFF_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach session,model flat project,$(session).$(mode).$(corner))))

handoff_session = HANDOFF_SESSION=$(word 1,$(subst ., ,$(1))) HANDOFF_MODE=$(word 2,$(subst ., ,$(1))) \
  HANDOFF_CORNER=$(word 3,$(subst ., ,$(1))) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_OUT=$(HANDOFF_BUILD)/$(1).tsv \
  HANDOFF_WRAPPER=$(HANDOFF_BUILD)/top.v $(LAYOUT) scripts/handoff_timing.tcl > $(HANDOFF_BUILD)/$(1).log 2>&1

.PHONY: check-handoff
check-handoff:
	@mkdir -p $(HANDOFF_BUILD)
	@echo "views: $(HANDOFF_VIEWS), layout: $(HANDOFF_GDS)"
	@start=$$(date +%s); status=0; \
	$(HANDOFF_PYTHON) geometry --lef $(HANDOFF_VIEWS)/$(DESIGN).lef --gds $(HANDOFF_GDS) --outline flow/outline.tcl \
	  --floorplan-def $(HANDOFF_FLOORPLAN_DEF) --plan doc/plan.rst --pin-table $(HANDOFF_BUILD)/pins.rst || status=1; \
	$(HANDOFF_PYTHON) standalone $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc)) || status=1; \
	$(HANDOFF_PYTHON) wrapper --netlist $(HANDOFF_VIEWS)/$(DESIGN).v --out $(HANDOFF_BUILD)/top.v || status=1; \
	rm -f $(HANDOFF_BUILD)/*.tsv; \
	printf '%s\n' $(HANDOFF_SESSIONS) | xargs -P 4 -I{} $(MAKE) --no-print-directory handoff-session HANDOFF_RUN={} || status=1; \
	for session in $(HANDOFF_SESSIONS); do \
	  grep -A12 '^CHECK' $(HANDOFF_BUILD)/$$session.log | grep '^CHECK\|^  ' | grep -v 'PASS$$' | grep -B1 -A10 'FAIL$$'; \
	  grep -h '^CHECK' $(HANDOFF_BUILD)/$$session.log | grep -q . || { echo "CHECK handoff_session_$$session crashed - FAIL"; tail -3 $(HANDOFF_BUILD)/$$session.log; status=1; }; \
	done; \
	grep -h '^CHECK' $(HANDOFF_BUILD)/model.*.log | sort | awk '{ print } END { print "  " NR " top-level session checks listed above" }'; \
	grep -h -A1 '^CHECK insertion' $(HANDOFF_BUILD)/flat.func.*.log | grep -v '^--'; \
	for mode in func shift; do for corner in slow fast; do \
	  $(HANDOFF_PYTHON) compare --mode $$mode --corner $$corner --tolerance $(HANDOFF_TOLERANCE_PS) \
	    --model $(HANDOFF_BUILD)/model.$$mode.$$corner.tsv --flat $(HANDOFF_BUILD)/flat.$$mode.$$corner.tsv \
	    --project $(HANDOFF_BUILD)/project.$$mode.$$corner.tsv --sdc $(HANDOFF_VIEWS)/$(DESIGN)_$${mode}_$$corner.sdc || status=1; \
	done; done; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: handoff-session
handoff-session:
	@$(call handoff_session,$(HANDOFF_RUN))
