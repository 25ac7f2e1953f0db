UNITS_SRC   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
UNITS_ROOT  := $(abspath $(UNITS_SRC)/../..)
UNITS_BUILD ?= $(UNITS_ROOT)/build/units
UNITS_COUNT ?= 200000
UNITS_SEED  ?= 1
UNITS_FLIP  ?= 4321
UNITS_EARLY ?= 1234
PYTHON      ?= python3
VERILATOR   ?= verilator

UNITS_VECTORS := $(UNITS_BUILD)/vectors
UNITS_COMMON  := $(UNITS_ROOT)/rtl/lfs_pkg.sv $(UNITS_ROOT)/tb/models/asap7_cells.sv \
                 $(UNITS_ROOT)/rtl/lfs_clock_gate.sv
UNITS_TESTS   := dbf_luma dbf_chroma cdef_pixel cdef_dir

# unit name: testbench top, its RTL and parameters
units_top_dbf_luma     := lfs_dbf_filter_tb
units_top_dbf_chroma   := lfs_dbf_filter_tb
units_top_cdef_pixel   := lfs_cdef_pixel_tb
units_top_cdef_dir     := lfs_cdef_dir_tb
units_rtl_dbf_luma     := lfs_dbf_filter
units_rtl_dbf_chroma   := lfs_dbf_filter
units_rtl_cdef_pixel   := lfs_cdef_pixel
units_rtl_cdef_dir     := lfs_cdef_dir
units_args_dbf_luma    := -GLUMA=1
units_args_dbf_chroma  := -GLUMA=0

.PHONY: units units_vectors units_selfcheck $(addprefix units_,$(UNITS_TESTS))

units: $(addprefix units_,$(UNITS_TESTS))

# VECTORS
units_vectors: $(UNITS_VECTORS)/stamp

$(UNITS_VECTORS)/stamp: $(UNITS_SRC)/gen_unit_vectors.py $(UNITS_ROOT)/model/av1_filter.py
	$(PYTHON) $(UNITS_SRC)/gen_unit_vectors.py --out $(UNITS_VECTORS) --count $(UNITS_COUNT) --seed $(UNITS_SEED)
	touch $@

# SIMULATORS
define units_sim
$(UNITS_BUILD)/$(1)/V$(units_top_$(1)): $(UNITS_COMMON) $(UNITS_ROOT)/rtl/$(units_rtl_$(1)).sv \
                                        $(UNITS_SRC)/$(units_top_$(1)).sv
	mkdir -p $(UNITS_BUILD)/$(1)
	$(VERILATOR) --binary --timing -j 4 --top-module $(units_top_$(1)) $(units_args_$(1)) \
	  -Mdir $(UNITS_BUILD)/$(1) $$^

units_$(1): $(UNITS_BUILD)/$(1)/V$(units_top_$(1)) $(UNITS_VECTORS)/stamp
	$(UNITS_BUILD)/$(1)/V$(units_top_$(1)) +vectors=$(UNITS_VECTORS)/$(1).hex \
	  +count=$(UNITS_VECTORS)/$(1)_count.hex +seed=$(UNITS_SEED)
endef

$(foreach test,$(UNITS_TESTS),$(eval $(call units_sim,$(test))))

# SELF-CHECK
# One expected value is flipped in each run, which must then fail. The
# direction search also gets one block too early, which its assertion must flag.
units_selfcheck: $(foreach test,$(UNITS_TESTS),$(UNITS_BUILD)/$(test)/V$(units_top_$(test))) $(UNITS_VECTORS)/stamp
	@for test in $(UNITS_TESTS); do \
	  case $$test in \
	    dbf_luma|dbf_chroma) top=lfs_dbf_filter_tb ;; \
	    cdef_pixel) top=lfs_cdef_pixel_tb ;; \
	    cdef_dir) top=lfs_cdef_dir_tb ;; \
	  esac; \
	  if $(UNITS_BUILD)/$$test/V$$top +vectors=$(UNITS_VECTORS)/$$test.hex \
	       +count=$(UNITS_VECTORS)/$${test}_count.hex +flip=$(UNITS_FLIP) > $(UNITS_BUILD)/$$test/selfcheck.log 2>&1; then \
	    echo "$$test: passed with a flipped expectation"; exit 1; \
	  else \
	    grep -m 3 -E "MISMATCH|passed" $(UNITS_BUILD)/$$test/selfcheck.log; \
	    echo "$$test: failed on the flipped expectation, as it must"; \
	  fi; \
	done
	@if $(UNITS_BUILD)/cdef_dir/V$(units_top_cdef_dir) +vectors=$(UNITS_VECTORS)/cdef_dir.hex \
	     +count=$(UNITS_VECTORS)/cdef_dir_count.hex +early=$(UNITS_EARLY) > $(UNITS_BUILD)/cdef_dir/early.log 2>&1; then \
	  echo "cdef_dir: passed with a block that came too early"; exit 1; \
	elif grep -q "column 0 came" $(UNITS_BUILD)/cdef_dir/early.log; then \
	  grep -m 1 "column 0 came" $(UNITS_BUILD)/cdef_dir/early.log; \
	  echo "cdef_dir: flagged the block that came too early, as it must"; \
	else \
	  echo "cdef_dir: failed without the spacing assertion"; exit 1; \
	fi
