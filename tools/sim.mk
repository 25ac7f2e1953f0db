# SIMULATION SETTINGS
SIM_BUILD ?= build/tb
SIM_TOP ?= cooktown_lfs_tb
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.6734
SIM_TESTS ?= workload stalls latency resets errors registers geometry texture
SIM_RANDOM_STARTS ?= 1 2 3
SIM_THREADS ?= 4
SIM_PLUSARGS ?=

SIM_RTL_LIST := $(SIM_BUILD)/rtl.f
SIM_RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIM_POPPY := poppy sim -f $(SIM_RTL_LIST) -f tb/bench.f --top $(SIM_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS)

.PHONY: sim sim-x sim-random-start sim-scan sim-verilator sim-verilator-runs sim-runs $(addprefix sim-,$(SIM_TESTS))

# Our own runs take the two kit SRAMs from tb/models, because the kit models OR each write into the old word.
# tb/rtl.f must hold every RTL file, with the package first and one sizing
# package (rtl/cfg) right after it.
$(SIM_RTL_LIST): tb/rtl.f $(SIM_RTL_FILES)
	mkdir -p $(SIM_BUILD)
	test "$$(grep -m1 '^rtl/' tb/rtl.f)" = rtl/lfs_pkg.sv || { echo "tb/rtl.f does not begin with rtl/lfs_pkg.sv"; false; }
	test "$$(grep '^rtl/' tb/rtl.f | sed -n 2p)" = "$$(grep '^rtl/cfg/' tb/rtl.f)" \
	  || { echo "tb/rtl.f does not name one sizing package right after rtl/lfs_pkg.sv"; false; }
	missing=$$(printf '%s\n' $(SIM_RTL_FILES) | grep -vxF -f tb/rtl.f || true); \
	  test -z "$$missing" || { echo "not in tb/rtl.f:" $$missing; false; }
	for file in $$(grep '^rtl/' tb/rtl.f); do test -f $$file || { echo "tb/rtl.f names a missing $$file"; exit 1; }; done
	sed -e 's|^\$$FLOW_HOME/platforms/asap7/verilog/\(fakeram_256x[0-9]*\)\.v$$|tb/models/\1.sv|' tb/rtl.f > $@

# POPPY RUNS
$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_RTL_LIST)
	$(SIM_POPPY) --seed $(SIM_SEED) +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $(SIM_BUILD)/poppy.$*.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/poppy.$*.log; false)
	tail -1 $(SIM_BUILD)/poppy.$*.log | grep -qx 'BENCH PASS'
	@echo "$*: BENCH PASS"

sim: $(addprefix sim-,$(SIM_TESTS))

# Four states from power-up: after both resets no control output may be unknown.
sim-x: $(SIM_RTL_LIST)
	$(SIM_POPPY) --seed $(SIM_SEED) +test=xreset +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $(SIM_BUILD)/poppy.x.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/poppy.x.log; false)
	tail -1 $(SIM_BUILD)/poppy.x.log | grep -qx 'BENCH PASS'
	@echo "x: BENCH PASS"

# RANDOM START STATES
sim-random-start: $(SIM_RTL_LIST)
	for start in $(SIM_RANDOM_STARTS); do \
	  $(SIM_POPPY) --seed $$start --two-state=random:$$start --two-state-module cooktown_lfs \
	    +test=resets +seed=$$start +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $(SIM_BUILD)/poppy.random.$$start.log 2>&1 \
	    || { tail -20 $(SIM_BUILD)/poppy.random.$$start.log; exit 1; }; \
	  tail -1 $(SIM_BUILD)/poppy.random.$$start.log | grep -qx 'BENCH PASS' || exit 1; \
	  echo "random start $$start: BENCH PASS"; \
	done

# SIGN-OFF RUNS
SIM_RUNS ?= "+test=workload" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=latency" \
  "+test=resets +seed=1" "+test=resets +seed=2 +verilator+rand+reset+2" "+test=errors +seed=1" "+test=errors +seed=2" \
  "+test=registers +seed=1" "+test=registers +seed=2" "+test=geometry" "+test=texture"
SIM_VERILATOR_RUNS ?= $(SIM_RUNS)

# The same runs in Poppy, where a random start state stands in for Verilator's.
sim-runs: $(SIM_RTL_LIST)
	status=0; \
	for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  start_state=; \
	  case "$$run" in *verilator+rand+reset+2*) start_state="--two-state=random:2 --two-state-module cooktown_lfs";; esac; \
	  begin=$$(date +%s%N); \
	  $(SIM_POPPY) --seed 1 $$start_state $$run +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $(SIM_BUILD)/poppy.$$name.log 2>&1; \
	  code=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  verdict=$$(tail -1 $(SIM_BUILD)/poppy.$$name.log); \
	  figures=$$(grep '^FIGURE' $(SIM_BUILD)/poppy.$$name.log | cut -d' ' -f2- | tr '\n' ' '); \
	  echo "$$name: $$verdict, exit $$code ($$milliseconds ms) $$figures"; \
	  [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# VERILATOR, AS SIGN-OFF BUILDS AND RUNS IT
sim-verilator: $(SIM_RTL_LIST)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique -j $(SIM_THREADS) \
	  -CFLAGS -O1 --top-module $(SIM_TOP) -o bench --Mdir $(SIM_BUILD)/verilator \
	  -f $(SIM_RTL_LIST) -f tb/bench.f > $(SIM_BUILD)/verilator.log 2>&1 || (grep %Error $(SIM_BUILD)/verilator.log; false)

sim-verilator-runs: sim-verilator
	status=0; \
	total=0; \
	for run in $(SIM_VERILATOR_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  $(SIM_BUILD)/verilator/bench +verilator+seed+1 $$run +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $(SIM_BUILD)/verilator.$$name.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(SIM_BUILD)/verilator.$$name.log | grep -v '^$$' | tail -1); \
	  seconds=$$(grep -o 'walltime [0-9.]*' $(SIM_BUILD)/verilator.$$name.log | cut -d' ' -f2); \
	  total=$$(awk -v sum=$$total -v run=$${seconds:-0} 'BEGIN { print sum + run }'); \
	  figures=$$(grep '^FIGURE' $(SIM_BUILD)/verilator.$$name.log | cut -d' ' -f2- | tr '\n' ' '); \
	  echo "$$name: $$verdict ($${seconds:-?} s) $$figures"; \
	  grep -q 'BENCH FAIL\|%Error' $(SIM_BUILD)/verilator.$$name.log && status=1; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	echo "all runs: $$total s"; \
	exit $$status

# SCAN SHIFT
# Needs the stitched netlist and the kit's cell and SRAM models in SIM_SCAN_FILES.
SIM_SCAN_FILES ?=
SIM_SCAN_LONGEST ?= 4096

sim-scan:
	test -n "$(SIM_SCAN_FILES)"
	mkdir -p $(SIM_BUILD)
	poppy sim $(SIM_SCAN_FILES) tb/cooktown_lfs_scan_tb.sv --top cooktown_lfs_scan_tb --timescale 1ns/1ps -nospecify \
	  --seed $(SIM_SEED) +longest=$(SIM_SCAN_LONGEST) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy.scan.log 2>&1 \
	  || (tail -20 $(SIM_BUILD)/poppy.scan.log; false)
	tail -1 $(SIM_BUILD)/poppy.scan.log | grep -qx 'BENCH PASS'
	@echo "scan: BENCH PASS"
