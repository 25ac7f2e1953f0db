# MUTANT PROOFS
# A surviving mutant is proved equivalent from reset at the module where its
# effect ends. The golden is the module as committed, the candidate the
# mutated copy synthesized with the same libraries.
MUTANT_BUILD ?= build/mutants
MUTANT_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, AO_RVT_SS_nldm_211120.lib.gz \
  INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib)
MUTANT_LOAD_FILES := rtl/lfs_pkg.sv rtl/lfs_clock_gate.sv rtl/lfs_lane_delay.sv rtl/lfs_lane_load.sv

.PHONY: mutant-issue-counter mutant-issue-counter-control

# The load's issue counter with bit 1 of its increment inverted. The
# control inverts bit 0, which changes the count of reads, and must fail.
MUTANT_FLIP ?= 2\x27b10

mutant-issue-counter-control:
	! $(MAKE) --no-print-directory mutant-issue-counter MUTANT_FLIP=2\\x27b01 MUTANT_BUILD=$(MUTANT_BUILD)/control
	@echo "MUTANT PROOF CONTROL PASS: a bit-0 inversion is not proved equal"

mutant-issue-counter:
	rm -rf $(MUTANT_BUILD)/issue && mkdir -p $(MUTANT_BUILD)/issue/in $(MUTANT_BUILD)/issue/rtl
	cp $(MUTANT_LOAD_FILES) $(MUTANT_BUILD)/issue/rtl/
	perl -i -pe 's/(issued\s+<= )issued \+ 2\x27d1;/$$1(issued + 2\x27d1) ^ $(MUTANT_FLIP);/ and $$n++; END { exit($$n != 1) }' \
	  $(MUTANT_BUILD)/issue/rtl/lfs_lane_load.sv
	$(SYNTHESIS) ref --top lfs_lane_load $(addprefix --lib ,$(MUTANT_LIBS)) -o $(MUTANT_BUILD)/issue/in/ref.v $(MUTANT_LOAD_FILES) \
	  > $(MUTANT_BUILD)/issue/ref.log 2>&1
	$(SYNTHESIS) --top lfs_lane_load $(addprefix --lib ,$(MUTANT_LIBS)) --same-polarity --threads $(THREADS) \
	  -o $(MUTANT_BUILD)/issue/in/mutant.v $(addprefix $(MUTANT_BUILD)/issue/rtl/,$(notdir $(MUTANT_LOAD_FILES))) \
	  > $(MUTANT_BUILD)/issue/synth.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'lfs_lane_load'"; \
	  echo "verilog_design2_top: 'lfs_lane_load'"; \
	  echo "liberty_files: $(call equiv_list,$(MUTANT_LIBS))"; \
	  echo "mode: reset"; \
	  echo "reset: {rst: 1}"; \
	  echo "reset_cycles: 2"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: $(THREADS)"; \
	} > $(MUTANT_BUILD)/issue/in/job.yaml
	cd "$$(readlink -f $(MUTANT_BUILD)/issue)" && $(EQUIVALENCE) --config in/job.yaml > proof.log 2>&1; \
	  code=$$?; grep -m1 -o 'Verdict: .*' proof.log | cut -c1-200; \
	  [ $$code -eq 0 ] && echo "MUTANT PROOF PASS: issue counter" || { echo "MUTANT PROOF FAIL: exit $$code"; exit 1; }
