# EQUIVALENCE
EQUIVALENCE = eqcheck
EQUIV_BUILD ?= build/equiv
EQUIV_NETLIST ?= $(BUILD)/final.v
EQUIV_BUDGET_S ?= 600
EQUIV_THREADS ?= $(THREADS)
EQUIV_INPUTS := $(EQUIV_BUILD)/in
EQUIV_SELFTEST := $(EQUIV_BUILD)/selftest

# Slow corner, all three thresholds, macros last as in synthesis
EQUIV_LIBS := $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
  $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))]

# The chains drive scan_out in the layout and the RTL ties it low, so the
# port is taken off both sides. The netlist keeps its drivers on a wire.
EQUIV_DROP_SCAN_OUT = perl -0pe '$$n += s/\bscan_out\s*,\s*|\s*,\s*scan_out(?=\s*\))//; \
  $$n += s/\boutput\s*(\[[^\]]*\])?\s*scan_out;/wire $$1 scan_out;/; END { exit($$n != 2) }'

.PHONY: equiv equiv-selftest equiv-inputs

# REFERENCE, STAGES AND THE RTL JOB
# Synthesis runs again with -stages added to its synthesize call. The stages
# only guide the search and leave the netlist as it was, and the netlist of
# this run is the middle link of the proof.
equiv-inputs:
	@rm -rf $(EQUIV_INPUTS) $(EQUIV_BUILD)/synth
	@mkdir -p $(EQUIV_INPUTS) $(EQUIV_BUILD)/synth
	@$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_INPUTS)/findings.txt -o $(EQUIV_INPUTS)/ref.v $(RTL_FILES) \
	  > $(EQUIV_BUILD)/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/ref.log; echo "EQUIV FAIL: no reference"; exit 1; }
	@echo "reference findings: $$(grep -v '^\(wire\|memory\|module\|file\|box\) ' $(EQUIV_INPUTS)/findings.txt | paste -sd';')"
	@RESULTS_DIR=$(EQUIV_BUILD)/synth REPORTS_DIR=$(EQUIV_BUILD)/synth/reports \
	  $(SYNTHESIS) -e 'rename synthesize synthesize_flow' \
	  'proc synthesize {args} { synthesize_flow {*}$$args -stages $(abspath $(EQUIV_INPUTS))/stages }' \
	  'source tools/synth.tcl' > $(EQUIV_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/synth/synth.log; echo "EQUIV FAIL: synthesis with stages"; exit 1; }
	@test -f $(EQUIV_INPUTS)/stages/hints.lec || { echo "EQUIV FAIL: no stages written"; exit 1; }
	@if cmp -s $(EQUIV_BUILD)/synth/synth.v $(BUILD)/synth.v; then echo "middle netlist: same as $(BUILD)/synth.v"; \
	  else echo "middle netlist: differs from $(BUILD)/synth.v"; fi
	@$(EQUIV_DROP_SCAN_OUT) $(EQUIV_BUILD)/synth/synth.v > $(EQUIV_INPUTS)/synth.v \
	  || { echo "EQUIV FAIL: no scan_out port in the synthesis netlist"; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'rtl.json'"; \
	} > $(EQUIV_INPUTS)/rtl.yaml

# LAYOUT JOB
# Registers pair by name from synthesis to layout. The clock tree copies
# the clock gates, so a gate stands for the enable of its flip-flops.
equiv_layout_job = { echo "input_paths:"; \
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
  echo "  - ['$(1)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
  echo "registers: paired"; \
  echo "clock_gates: as_enables"; \
  echo "clock: ['clk', 'axil_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: '$(2).json'"; \
  }

# One job in the real work folder, because the tool refuses a path through
# the build link. The exit code is left in the shell variable code.
equiv_step = start=$$(date +%s); \
  $(EQUIVALENCE) --config $(2) > $(1).log 2>&1; code=$$?; \
  echo "$(1): exit $$code in $$(( $$(date +%s) - start )) s, $$(grep -h -m1 -o 'Verdict: .*' $(1).log | cut -c1-240)"

# PROOF
# RTL to synthesis, then synthesis to the layout netlist. Only exit 0 of
# both steps passes.
equiv: equiv-inputs
	@test -f $(EQUIV_NETLIST) || { echo "EQUIV FAIL: $(EQUIV_NETLIST) is missing"; exit 1; }
	@$(EQUIV_DROP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_INPUTS)/netlist.v \
	  || { echo "EQUIV FAIL: no scan_out port in $(EQUIV_NETLIST)"; exit 1; }
	@$(call equiv_layout_job,in/netlist.v,layout) > $(EQUIV_INPUTS)/layout.yaml
	@cd "$$(readlink -f $(EQUIV_BUILD))"; \
	$(call equiv_step,rtl,in/rtl.yaml); rtl=$$code; \
	$(call equiv_step,layout,in/layout.yaml); layout=$$code; \
	if [ $$rtl -eq 0 ] && [ $$layout -eq 0 ]; then \
	  echo "EQUIV PASS: $(EQUIV_NETLIST) equals the RTL"; \
	else \
	  echo "EQUIV FAIL: $(EQUIV_NETLIST) against the RTL, exit $$rtl to synthesis and $$layout to layout"; exit 1; \
	fi

# SELF-TEST
# The same proof on a netlist with one cell miswired must end in exit 1. A
# pass or an undecided run fails the self-test.
equiv-selftest: equiv-inputs
	@test -f $(EQUIV_NETLIST) || { echo "EQUIV SELFTEST FAIL: $(EQUIV_NETLIST) is missing"; exit 1; }
	@rm -rf $(EQUIV_SELFTEST)
	@mkdir -p $(EQUIV_SELFTEST)
	@$(EQUIV_DROP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_SELFTEST)/netlist.v \
	  || { echo "EQUIV SELFTEST FAIL: no scan_out port in $(EQUIV_NETLIST)"; exit 1; }
	@python3 tests/checks/break_netlist.py $(EQUIV_SELFTEST)/netlist.v $(EQUIV_SELFTEST)/broken.v \
	  || { echo "EQUIV SELFTEST FAIL: no broken netlist"; exit 1; }
	@$(call equiv_layout_job,selftest/broken.v,selftest) > $(EQUIV_SELFTEST)/layout.yaml
	@cd "$$(readlink -f $(EQUIV_BUILD))"; \
	$(call equiv_step,rtl,in/rtl.yaml); rtl=$$code; \
	$(call equiv_step,selftest,selftest/layout.yaml); broken=$$code; \
	if [ $$rtl -ne 0 ]; then \
	  echo "EQUIV SELFTEST FAIL: the RTL step did not pass (exit $$rtl)"; exit 1; \
	elif [ $$broken -eq 1 ]; then \
	  echo "EQUIV SELFTEST PASS: the broken netlist fails the proof (exit 1)"; \
	elif [ $$broken -eq 0 ]; then \
	  echo "EQUIV SELFTEST FAIL: the broken netlist passed, but must fail"; exit 1; \
	else \
	  echo "EQUIV SELFTEST FAIL: no decision on the broken netlist (exit $$broken)"; exit 1; \
	fi
