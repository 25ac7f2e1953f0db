# LANE TESTBENCH
# One lfs_lane in Verilator against vectors of the stitcher model, from the
# repository root.
LANE_BUILD  ?= build/lane
LANE_SEED   ?= 1
LANE_BLOCKS ?= 500
LANE_UNITS  ?= rtl/lfs_dbf_filter.sv rtl/lfs_cdef_dir.sv rtl/lfs_cdef_pixel.sv
LANE_RTL    := rtl/lfs_pkg.sv rtl/lfs_clock_gate.sv rtl/lfs_sram_256x64.sv $(LANE_UNITS) \
               $(sort $(wildcard rtl/lfs_lane*.sv))
LANE_TB     := tb/models/asap7_cells.sv tests/lane/fakeram_256x64_model.sv tests/lane/lane_tb.sv
LANE_MODEL  := $(wildcard model/*.py) tests/lane/gen_lane_vectors.py
LANE_FLAGS  := --binary --timing -j 4 --top-module lane_tb -Wno-fatal -Wno-lint -Wno-style \
               --assert --x-assign unique --x-initial unique
LANE_BIN    := $(LANE_BUILD)/obj/lane_tb
LANE_RUN     = $(LANE_BIN) +seed=$(LANE_SEED) +verilator+rand+reset+2

.PHONY: lane lane-fail

lane: $(LANE_BIN) $(LANE_BUILD)/good/lane_count.hex
	$(LANE_RUN) +vectors=$(LANE_BUILD)/good

# One expected sample is changed, so the bench must report a failure.
lane-fail: $(LANE_BIN) $(LANE_BUILD)/bad/lane_count.hex
	@if $(LANE_RUN) +vectors=$(LANE_BUILD)/bad > $(LANE_BUILD)/bad.log 2>&1; then \
	  echo "lane-fail: the bench passed a wrong vector"; exit 1; \
	elif grep -q "model" $(LANE_BUILD)/bad.log; then \
	  grep -m1 "model" $(LANE_BUILD)/bad.log; echo "lane-fail: wrong vector caught"; \
	else \
	  cat $(LANE_BUILD)/bad.log; echo "lane-fail: the bench failed for another reason"; exit 1; \
	fi

$(LANE_BIN): $(LANE_RTL) $(LANE_TB)
	@mkdir -p $(LANE_BUILD)
	verilator $(LANE_FLAGS) --Mdir $(LANE_BUILD)/obj -o lane_tb $(LANE_RTL) $(LANE_TB) \
	  > $(LANE_BUILD)/verilate.log 2>&1 || { tail -30 $(LANE_BUILD)/verilate.log; exit 1; }

$(LANE_BUILD)/good/lane_count.hex: $(LANE_MODEL)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/lane/gen_lane_vectors.py --out $(@D) --seed $(LANE_SEED) --blocks $(LANE_BLOCKS)

$(LANE_BUILD)/bad/lane_count.hex: $(LANE_MODEL)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/lane/gen_lane_vectors.py --out $(@D) --seed $(LANE_SEED) --blocks $(LANE_BLOCKS) --corrupt
