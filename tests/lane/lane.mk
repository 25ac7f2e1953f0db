# LANE TESTBENCH
# One lfs_lane in Verilator against vectors of the stitcher model, from the
# repository root. The lane is built with the one-lane package once for
# each number of deblock store pairs and of CDEF pixel units, and once more
# as the two-lane derivative's lane, all sizes from its own package. Every
# run covers all of them.
LANE_BUILD  ?= build/lane
LANE_SEED   ?= 1
LANE_BLOCKS ?= 500
LANE_PAIRS  ?= 1 2
LANE_PIXELS ?= 2 4
LANE_UNITS  ?= rtl/lfs_dbf_filter.sv rtl/lfs_cdef_dir.sv rtl/lfs_cdef_pixel.sv
LANE_CFG    ?= rtl/cfg/lfs_cfg_one_lane.sv
LANE_SPLIT_CFG ?= rtl/cfg/lfs_cfg_two_lanes.sv
LANE_RTL    := rtl/lfs_pkg.sv $(LANE_CFG) rtl/lfs_clock_gate.sv rtl/lfs_sram_256x64.sv $(LANE_UNITS) \
               $(sort $(wildcard rtl/lfs_lane*.sv))
LANE_SPLIT_RTL := $(patsubst $(LANE_CFG),$(LANE_SPLIT_CFG),$(LANE_RTL))
LANE_TB     := tb/models/asap7_cells.sv tests/lane/fakeram_256x64_model.sv tests/lane/lane_tb.sv
LANE_MODEL  := $(wildcard model/*.py) tests/lane/gen_lane_vectors.py
LANE_FLAGS  := --binary --timing -j 4 --top-module lane_tb -Wno-fatal -Wno-lint -Wno-style \
               --assert --x-assign unique --x-initial unique
LANE_BINS   := $(foreach pairs,$(LANE_PAIRS),$(foreach pixels,$(LANE_PIXELS),$(LANE_BUILD)/pairs$(pairs)_pixels$(pixels)/lane_tb)) \
               $(LANE_BUILD)/two_lanes/lane_tb
LANE_RUN_FLAGS = +seed=$(LANE_SEED) +verilator+rand+reset+2

.PHONY: lane lane-fail

lane: $(LANE_BINS) $(LANE_BUILD)/good/lane_count.hex
	@for bin in $(LANE_BINS); do \
	  $$bin $(LANE_RUN_FLAGS) +vectors=$(LANE_BUILD)/good || exit 1; \
	done

# One expected sample is changed, so the bench must report a failure.
lane-fail: $(LANE_BINS) $(LANE_BUILD)/bad/lane_count.hex
	@for bin in $(LANE_BINS); do \
	  if $$bin $(LANE_RUN_FLAGS) +vectors=$(LANE_BUILD)/bad > $(LANE_BUILD)/bad.log 2>&1; then \
	    echo "lane-fail: $$bin passed a wrong vector"; exit 1; \
	  elif grep -q "model" $(LANE_BUILD)/bad.log; then \
	    grep -m1 "model" $(LANE_BUILD)/bad.log; echo "lane-fail: $$bin caught the wrong vector"; \
	  else \
	    cat $(LANE_BUILD)/bad.log; echo "lane-fail: $$bin failed for another reason"; exit 1; \
	  fi; \
	done

$(LANE_BUILD)/pairs%/lane_tb: $(LANE_RTL) $(LANE_TB)
	@mkdir -p $(@D)
	verilator $(LANE_FLAGS) -GSTORE_PAIRS=$(word 1,$(subst _pixels, ,$*)) -GPIXEL_UNITS=$(word 2,$(subst _pixels, ,$*)) \
	  --Mdir $(@D) -o lane_tb $(LANE_RTL) $(LANE_TB) > $(@D)/verilate.log 2>&1 || { tail -30 $(@D)/verilate.log; exit 1; }

# The derivative's lane takes no size from the bench.
$(LANE_BUILD)/two_lanes/lane_tb: $(LANE_SPLIT_RTL) $(LANE_TB)
	@mkdir -p $(@D)
	test "$(filter $(LANE_SPLIT_CFG),$(LANE_SPLIT_RTL))" = $(LANE_SPLIT_CFG)
	verilator $(LANE_FLAGS) --Mdir $(@D) -o lane_tb $(LANE_SPLIT_RTL) $(LANE_TB) \
	  > $(@D)/verilate.log 2>&1 || { tail -30 $(@D)/verilate.log; exit 1; }

$(LANE_BUILD)/good/lane_count.hex: $(LANE_MODEL)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/lane/gen_lane_vectors.py --out $(@D) --seed $(LANE_SEED) --blocks $(LANE_BLOCKS)

$(LANE_BUILD)/bad/lane_count.hex: $(LANE_MODEL)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/lane/gen_lane_vectors.py --out $(@D) --seed $(LANE_SEED) --blocks $(LANE_BLOCKS) --corrupt

# MUTANT KILLS
# A mutant is one edit of a copy of the lane RTL, a perl substitution that
# must match exactly once. It is killed when the lane bench fails on the copy
# in at least one configuration (pairs,pixels). A copy that does not build
# stops the target, because that kills nothing.
LANE_MUTANT_CONFIGS ?= 2,4 1,4 2,2
LANE_MUTANT_TIMEOUT ?= 300
LANE_MUTANT_FLIP    ?= 2\x27b10
LANE_MUTANTS        := read-counter size-delay-enable chroma-gate-enable

# bit 1 of the load's read counter increment inverted
mutant_file_read-counter := rtl/lfs_lane_load.sv
mutant_edit_read-counter  = s/(issued\s+<= )issued \+ 2\x27d1;/$$1(issued + 2\x27d1) ^ $(LANE_MUTANT_FLIP);/g

# luma size delay enabled in every cycle
mutant_file_size-delay-enable := rtl/lfs_lane_luma.sv
mutant_edit_size-delay-enable := s/(u_size_delay \([^;]*?\.en\s+\()go && active\)/$${1}1\x27b1)/g

# pipeline clock gate of the Cr edge 4 filter always open
mutant_file_chroma-gate-enable := rtl/lfs_lane_chroma.sv
mutant_edit_chroma-gate-enable := s/(\.en\s+\()go && active\)/$${1}(go && active) || (m == 1 && e == 1))/g

.PHONY: lane-mutants $(addprefix lane-mutant-,$(LANE_MUTANTS))

lane-mutants: $(addprefix lane-mutant-,$(LANE_MUTANTS))

$(addprefix lane-mutant-,$(LANE_MUTANTS)): lane-mutant-%: $(LANE_BUILD)/good/lane_count.hex
	rm -rf $(LANE_BUILD)/mutant_$* && mkdir -p $(LANE_BUILD)/mutant_$*/rtl
	cp $(LANE_RTL) $(LANE_BUILD)/mutant_$*/rtl/
	perl -0777 -i -pe '$$n = ($(mutant_edit_$*)); END { exit($$n != 1) }' \
	  $(LANE_BUILD)/mutant_$*/rtl/$(notdir $(mutant_file_$*)) \
	  || { echo "lane-mutant-$*: the edit does not match exactly once"; exit 1; }
	@diff $(mutant_file_$*) $(LANE_BUILD)/mutant_$*/rtl/$(notdir $(mutant_file_$*)) | grep '^>' || true
	@killed=""; \
	for config in $(LANE_MUTANT_CONFIGS); do \
	  pairs=$${config%,*}; pixels=$${config#*,}; dir=$(LANE_BUILD)/mutant_$*/pairs$${pairs}_pixels$${pixels}; \
	  mkdir -p $$dir; \
	  verilator $(LANE_FLAGS) -GSTORE_PAIRS=$$pairs -GPIXEL_UNITS=$$pixels --Mdir $$dir -o lane_tb \
	    $(addprefix $(LANE_BUILD)/mutant_$*/rtl/,$(notdir $(LANE_RTL))) $(LANE_TB) > $$dir/verilate.log 2>&1 \
	    || { tail -30 $$dir/verilate.log; echo "lane-mutant-$*: the copy does not build"; exit 1; }; \
	  if timeout $(LANE_MUTANT_TIMEOUT) $$dir/lane_tb $(LANE_RUN_FLAGS) +vectors=$(LANE_BUILD)/good > $$dir/run.log 2>&1; then \
	    echo "lane-mutant-$*: $$pairs pairs, $$pixels units: bench passed"; \
	  else \
	    echo "lane-mutant-$*: $$pairs pairs, $$pixels units: bench failed: $$(grep -m1 'lane_tb\|Assertion\|%Error' $$dir/run.log | cut -c1-160)"; \
	    killed="$$killed $$pairs,$$pixels"; \
	  fi; \
	done; \
	if [ -n "$$killed" ]; then echo "LANE MUTANT KILLED: $* (configurations$$killed)"; \
	else echo "LANE MUTANT SURVIVED: $*"; exit 1; fi

# The control leaves the read counter unchanged. It must fail, and only
# because the bench passed every configuration.
.PHONY: lane-mutants-control
lane-mutants-control:
	@mkdir -p $(LANE_BUILD)
	! $(MAKE) --no-print-directory -f tests/lane/lane.mk lane-mutant-read-counter 'LANE_MUTANT_FLIP=2\x27b00' \
	  LANE_BUILD=$(LANE_BUILD)/control > $(LANE_BUILD)/control.log 2>&1
	@grep -q '^LANE MUTANT SURVIVED: read-counter' $(LANE_BUILD)/control.log \
	  || { tail -20 $(LANE_BUILD)/control.log; echo "lane-mutants-control: the bench did not run to the end"; exit 1; }
	@echo "lane-mutants-control: the lane bench passes the unchanged counter"
