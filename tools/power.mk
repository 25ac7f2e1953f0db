# WORKLOAD PORT DUMP AND POWER ESTIMATE
# Poppy runs the locked bench's workload at the grade's clock with a second
# top-level module (tests/power/lfs_port_dump.sv) that dumps the block's
# ports. laypnr replays the dump on a layout's netlist: its repairs and
# clock tree price power by it (tools/layout_settings.tcl), and
# power-estimate gives a stage's cell power by class before sign-off
# (scripts/power_classes.tcl with the hook tools/power_profile.tcl).
# Set for each build, since the value is exported: a make of another level
# started from this one must not take this level's dump.
POWER_VCD := $(BUILD)/ports.vcd
export POWER_VCD

# sim.mk, which defines the bench's file list, is read after this file.
.SECONDEXPANSION:
# The derivative's levels run the bench at two lanes: the file list takes
# the two-lane package, and the lane's dump holds the first lane's ports.
POWER_RTL_LIST = $(if $(filter block,$(LEVEL)),$(SIM_RTL_LIST),$(BUILD)/power_rtl.f)
POWER_DUMP := $(if $(filter lane,$(LEVEL)),lfs_lane_port_dump,lfs_port_dump)
POWER_DUMP_PORT := $(if $(filter lane,$(LEVEL)),out_data,m_out_tdata)

$(BUILD)/power_rtl.f: $$(SIM_RTL_LIST)
	@mkdir -p $(@D)
	sed 's|^rtl/cfg/lfs_cfg_one_lane.sv$$|rtl/cfg/lfs_cfg_two_lanes.sv|' $(SIM_RTL_LIST) > $@
	grep -qx 'rtl/cfg/lfs_cfg_two_lanes.sv' $@

$(POWER_VCD): $$(POWER_RTL_LIST) $(wildcard tb/*.sv tb/models/*.sv) tb/bench.f tests/power/$(POWER_DUMP).sv
	@mkdir -p $(@D)
	poppy sim -f $(POWER_RTL_LIST) -f tb/bench.f --top $(SIM_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  tests/power/$(POWER_DUMP).sv --top $(POWER_DUMP) --seed 1 +test=workload +seed=1 \
	  +period_ns=$(GRADE_PERIOD_NS) +port_vcd=$@.new > $(@D)/ports.log 2>&1 \
	  || { tail -20 $(@D)/ports.log; rm -f $@.new; exit 1; }
	tail -1 $(@D)/ports.log | grep -qx 'BENCH PASS' || { tail -5 $(@D)/ports.log; rm -f $@.new; exit 1; }
	grep -q 'cooktown_lfs_tb' $@.new && grep -q '$(POWER_DUMP_PORT)' $@.new || { echo "no port dump in $@.new"; exit 1; }
	mv $@.new $@

# POWER_STAGE=place, clock or final; the final stage is timed with the
# ECO's extraction, the others with placement estimates. The layout tool
# cannot run the SRAMs, whose read data then move at random, so data and
# logic power read high against sign-off; the clock side agrees with it.
.PHONY: power-estimate
power-estimate: $(POWER_VCD)
	@mkdir -p $(POWER_BUILD)
	POWER_VCD=$(POWER_VCD) POWER_PROFILE=tools/power_profile.tcl POWER_DEF=$(BUILD)/$(POWER_STAGE).def \
	  $(if $(filter final,$(POWER_STAGE)),POWER_SPEF=$(BUILD)/eco.spef) \
	  POWER_OUT=$(POWER_BUILD)/estimate_$(POWER_STAGE).tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(LAYOUT) scripts/power_classes.tcl \
	  > $(POWER_BUILD)/estimate_$(POWER_STAGE).log 2>&1 || { tail -5 $(POWER_BUILD)/estimate_$(POWER_STAGE).log; exit 1; }
	python3 scripts/power_table.py --classes $(POWER_BUILD)/estimate_$(POWER_STAGE).tsv \
	  --label "$(CONFIG) $(POWER_STAGE), estimate on the workload's ports" | tee $(POWER_BUILD)/estimate_$(POWER_STAGE).txt
