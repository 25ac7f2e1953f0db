# LANE TESTBENCH
# One lfs_lane in Verilator against vectors of the stitcher model, from the
# repository root. The lane is built once for each number of deblock store
# pairs and of CDEF pixel units, and every run covers all of them.
LANE_BUILD  ?= build/lane
LANE_SEED   ?= 1
LANE_BLOCKS ?= 500
LANE_PAIRS  ?= 1 2
LANE_PIXELS ?= 2 4
LANE_UNITS  ?= rtl/lfs_dbf_filter.sv rtl/lfs_cdef_dir.sv rtl/lfs_cdef_pixel.sv
LANE_RTL    := rtl/lfs_pkg.sv rtl/lfs_clock_gate.sv rtl/lfs_sram_256x64.sv $(LANE_UNITS) \
               $(sort $(wildcard rtl/lfs_lane*.sv))
LANE_TB     := tb/models/asap7_cells.sv tests/lane/fakeram_256x64_model.sv tests/lane/lane_tb.sv
LANE_MODEL  := $(wildcard model/*.py) tests/lane/gen_lane_vectors.py
LANE_FLAGS  := --binary --timing -j 4 --top-module lane_tb -Wno-fatal -Wno-lint -Wno-style \
               --assert --x-assign unique --x-initial unique
LANE_BINS   := $(foreach pairs,$(LANE_PAIRS),$(foreach pixels,$(LANE_PIXELS),$(LANE_BUILD)/pairs$(pairs)_pixels$(pixels)/lane_tb))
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

$(LANE_BUILD)/good/lane_count.hex: $(LANE_MODEL)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/lane/gen_lane_vectors.py --out $(@D) --seed $(LANE_SEED) --blocks $(LANE_BLOCKS)

$(LANE_BUILD)/bad/lane_count.hex: $(LANE_MODEL)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/lane/gen_lane_vectors.py --out $(@D) --seed $(LANE_SEED) --blocks $(LANE_BLOCKS) --corrupt
