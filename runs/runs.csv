run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
synthesis-trial-2,synthesis and placement,-22.5,-1060,,,,160884,39872,NUM_LANES=2 first RTL; synthesis estimate misses the clock by 7 ps; placed die 314.7 x 209.8 um; too large for one sign-off level
synthesis-trial-3,synthesis,-64,,,,,232570,52481,NUM_LANES=3 first RTL; slack is the synthesis estimate
synthesis-trial-4,synthesis,-69,,,,,304863,65106,NUM_LANES=4 first RTL; slack is the synthesis estimate
synthesis-1,synthesis,-95,,,,,71162,25642,NUM_LANES=1 reduced lane; 18535 registers; slack is the synthesis estimate
place-1,placement,-13.9,-126.4,,0.0996,,78839,28105,NUM_LANES=1; ideal clocks; SLVT 21.7%; band store as one north row; hold and DRC not run
route-1 clock tree,clock tree,+1.3,0,+9.1,,,,29569,router's estimate; 646 clock gate copies; 4203 hold buffers
route-1 global route,global route,+7.2,0,+10.1,0,,,29723,7 gcell edges over the adjusted capacity with free tracks
route-1 detailed route,detailed route,+11.4,0,+8.0,,0,,29927,router's extraction
route-1 ECO,ECO route,+11.4,0,+11.8,,0,95885,30107,router's extraction; SLVT 26.3%
signoff-1,whole sign-off,+15.0,0,+11.5,,0,95885,30107,SIGNOFF FAIL: structure (tied ports not listed) and IR drop 11.5% VDD and 10.2% VSS; timing and DRC passed
ir-grid-1,IR check only,,,,,,99058,30573,new supply grid above M6: IR 2.04% VDD and 2.39% VSS; SLVT 28.1% before threshold recovery
route-2 ECO,ECO route,+31.5,0,+11.5,,0,99058,30573,new supply grid; 2250 SLVT cells back to LVT; SLVT 25.8%
signoff-2,whole sign-off,+36.6,0,+11.2,,0,99220,30573,SIGNOFF PASS; IR 2.04% VDD and 2.39% VSS; skew 29.9 ps; DRC on 89 of 442 windows
hold-margin-4,ECO route,+15.5,0,+9.5,,0,96108,,trial: hold margin 4 ps in place of 10 ps; 2950 fewer cells; not kept
drc-seeds,DRC only,,,,,0,99220,,DRC on three more window draws (--seed 2 3 4): all pass
hold-1 ECO,ECO route,+9.1,0,+11.6,,0,94638,,scan chains ordered by clock leaf after the tree: 6178 hold buffers in place of 9487; SLVT 26.6%
hold-1 sign-off groups,sign-off (timing groups and IR),+13.3,0,+11.1,,,94638,,slack electrical clocks routing power passed; IR 2.60% on VSS over 2.5 at a row end beside a parameter store; power 137.0 mW
closure-1 two lanes,synthesis and placement,,,,,,141994,36005,attempt 1: PIXEL_UNITS=2 NUM_LANES=2; 33577 registers; instances at 88.2% of the frozen core; global placement stopped at 106% (GPL-0301)
closure-1 four units placement,placement,-8.4,-16.7,,,,84335,27499,attempt 3: PIXEL_UNITS=4 one lane; 20996 registers; start 67.5% in the frozen outline
closure-1 four units ECO,ECO route,+9.1,0,+12.3,0,0,113430,32695,global route 47 gcell edges over adjusted capacity with free tracks; 5867 hold buffers; SLVT 23.1%
closure-1 four units sign-off groups,sign-off (timing groups and IR),+10.3,0,+11.9,,,113430,32695,clocks failed: port skew 38.4 ps over 33.7 (input stage); own skew check 69.2 ps over 60; IR 2.13% VDD and 2.43% VSS; power 148.2 mW
closure-1 release layout,sign-off (timing groups and IR),+10.1,0,+11.8,,,109261,32073,SRAM leaf buffers at most two per tree parent: skew 43.7 ps SS; clocks slack electrical power IR passed; IR 2.11% VDD and 2.41% VSS; power 147.7 mW
signoff-3,whole sign-off,+10.1,0,+11.8,,0,109261,32073,release 1.0 from a clean clone: SIGNOFF OPEN with only bench_block_cycles_per_job open (23.05 against 16); 28 checks passed; own checks pass
release-1,release sign-off,+10.1,0,+11.8,,0,109261,32073,release 1.0 from a clean clone with --release: SIGNOFF FAIL on the goal bench_block_cycles_per_job alone (23.05 against 16); 28 checks passed
ir-base,sign-off IR,,,,,,109261,32073,release 1.0 layout from release 1.0 feed points: 2.12% VDD 2.42% VSS at 147.7 mW
ir-stagger,sign-off IR,,,,,,109261,32073,release 1.0 layout with bumps alternating the rails and pads centred on straps: 1.84% VDD 1.71% VSS
r11 overlapped lane,ECO route,+5.1,0,+10.8,0,0,112985,33427,first layout of release 1.1 RTL; start 69.42%; 8 gcell edges over adjusted capacity with free tracks; SLVT 29.95% over 28 (recovery stopped at its 10 ps floor); sign-off slack electrical clocks power pass; 169.7 mW
r11b overlapped lane,ECO route,+5.1,0,+10.8,0,0,112985,33427,release 1.1 layout: SLVT recovery from the starting slack gives 25.81%; skew 30.1 ps SS; IR 2.94% VSS from release 1.0 feed and 1.89% VDD 2.00% VSS from the planned feed; partial sign-off with --record: setup +9.0 ps hold +11.1 ps 169.45 mW
r11c denser M5,ECO route,+10.8,0,+12.3,,0,111087,33256,M5 straps at 2.7 um: IR 1.57% VDD 1.47% VSS from the planned feed; own skew check 61.8 ps over 60 and slow view 0.5 ps off the port budgets; not taken
signoff-4,whole sign-off,+9.0,0,+11.1,,0,112985,33427,release 1.1 (commit 284a693) from a clean clone: make signoff 3514 s exit 0; SIGNOFF PASS with 29 checks passed; IR 1.89% VDD 2.00% VSS at 169.45 mW; own checks pass
release-2,release sign-off,+9.0,0,+11.1,,0,112985,33427,release 1.1 (commit 284a693) in the same clone with --release: SIGNOFF PASS with 29 checks passed; 1477 s
grade-r11b-612,timing only,-50.1,-3053.1,,,,112985,33427,release 1.1 layout timed at 612.18 ps with sign-off's SS parasitics; 206 endpoints below 0 (input port into the sample skid's clock gates -50.1; filter units -49.1; direction search -39.9); threshold swaps of data-path cells alone reach -22.1 ps on register paths at 26.25% SLVT and leave the port path at -50.1
grade-a0,synthesis and placement,-71.0,-16206.1,,,,99317,31279,release 1.1 RTL synthesized and placed at 612.18 ps; 1004 endpoints below 0; start 69.6%; SLVT 21.0% placed
grade-a0s,ECO route,+2.1,0,+9.3,0,0,115434,33320,as grade-a0 with SLVT priced at 0.01: placed -43.6 ps (882 endpoints); ECO repair stopped at -44.2 ps on the input port path until the ECO's threshold upgrade (2303 cells); sign-off slack -10.2 ps on s_smp_tvalid to the skid clock gates; SLVT 26.0%
grade-cuts,synthesis and placement,-7.5,-146.7,,,,99679,,RTL cuts (review rows O11 to O14) placed at 612.18 ps; 57 endpoints below 0; start 69.7%; latencies unchanged; 132 flops added
g1485-1,ECO route,+5.3,0,+12.3,0,0,113712,33368,1.485 GHz layout of the cut RTL; sign-off slack +3.3 ps setup +10.9 ps hold after the ECO threshold upgrade at 5 ps (-0.9 ps on two input-port paths at 2 ps); own skew check 61.6 ps over 60 (SRAM bank 1 clocked 15 ps early); hand-off model 5.41 ps off the flat netlist at m_out_tready (tolerance 5)
g1633-1,ECO route,+7.0,0,+10.4,0,0,116070,33408,1.6335 GHz layout of the cut RTL before the SRAM clock balance; sign-off slack +6.5 ps setup +7.5 ps hold; clocks pass (skew 31.3 ps); SLVT 16.5%; 5467 hold buffers; own checks pass (skew 58.9 ps with the routed extraction)
g1485-2,ECO route,+5.6,0,+10.6,0,0,118853,,1.485 GHz release layout: early SRAMs get clock delay buffers and the ECO's threshold upgrade leaves the clock tree alone; 89 cells to SLVT; SLVT 20.0%; own skew 55.1 ps SS; 7763 hold buffers; sign-off slack +7.9 ps setup +8.5 ps hold
g1633-2,ECO route,+4.4,0,+12.1,0,0,116792,,1.6335 GHz release layout: 6 cells to SLVT; SLVT 19.0%; own skew 40.0 ps SS; 6068 hold buffers; sign-off slack +5.5 ps setup +11.8 ps hold
signoff-5 1485,whole sign-off,+7.9,0,+8.5,,0,119003,,make signoff SIGNOFF_FLAGS=--record from a clean clone of 78f2656: SIGNOFF PASS cooktown_lfs with 28 checks passed; own checks pass; 169.18 mW; IR 1.88% VDD 1.80% VSS
signoff-5 1633,whole sign-off,+5.5,0,+11.8,,0,116941,,same clone: first FAIL on power (workload at the block's clock); after 34b5df4 make signoff-grade GRADE=1633 --record: SIGNOFF PASS cooktown_lfs_1633 with 28 checks passed; own checks pass; 183.65 mW; IR 2.05% VDD 1.92% VSS; 3460 s
ci-12,CI,,,,,,,,.ci/run in a clean clone of 738717d with an empty HOME: exit 0 in 1646 s; grade 1633 placement and early sign-off 295 s
release-3 1485,release sign-off,+7.9,0,+8.5,,0,119003,,signoff run signoff/cooktown_lfs.toml --release in a clone of 14a51b3 on the signoff-5 layout: SIGNOFF PASS with 29 checks passed (record 18 of 18); 6833 s at two jobs
release-3 1633,release sign-off,+5.5,0,+11.8,,0,116941,,signoff run signoff/cooktown_lfs_1633.toml --release -j 8 in a clean clone of b31675c after make GRADE=1633 all: SIGNOFF PASS with 29 checks passed (record 18 of 18); 2193 s with the layout build
two-lanes-1,RTL simulation,,,,,,,,make two-lanes: 13 of 13 testbench runs pass at NUM_LANES=2 (CONFIG: NUM_LANES 2 and BENCH PASS) in 9.8 s at four threads; 11.47 cycles per job against 14.00 at one lane; latency 90; stall run 40998 cycles; make two-lanes-selftest refuses its three bad inputs (the two-part skid fails at block 2); Verilator / coverage / mutants / layout at two lanes not run
signoff-6 1485,whole sign-off,+7.9,0,+8.5,,0,119003,,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 from a clean clone of e3271c9: SIGNOFF PASS cooktown_lfs with 28 checks passed; own checks pass; figures and runs/signoff.csv unchanged from signoff-5; final DEF and route SPEF equal to signoff-5's
signoff-6 1633,whole sign-off,+5.5,0,+11.8,,0,116941,,same make command and clone: SIGNOFF PASS cooktown_lfs_1633 with 28 checks passed; own checks pass; both grades in 4320 s
ci-13,CI,,,,,,,,.ci/run in a clean clone of abc0376 with an empty HOME: exit 0 in 1454 s; two-lane runs and their self-test included
ci-14,CI,,,,,,,,.ci/run in a clean clone of e2b3c6f with an empty HOME: exit 0 in 1616 s; two-lane runs and their self-test included
power-1,measurement,,,,,,119003,,release 1.2 at both grades measured on run signoff-6 (make power-classes): cell power 76.33 mW at 1.485 GHz and 85.15 mW at 1.6335 GHz; clock tree 20.18 / 25.00 mW of which gated-branch roots (BUFx24) 9.06 / 14.35 mW; register clock pins 19.48 / 21.50 mW; 44.3% of register clock edges stopped by the gates; 13300 cells of logic grown by repair after the clock tree
power-2a,sign-off power on the routed layout,,,,,,,,gated-branch roots at the smallest size within 45 ps of slew; SRAMs clocked between the earliest register and the mean; repair gives spare slack back: cell power 72.04 mW at 1.485 GHz (-5.6%) and 79.07 mW at 1.6335 GHz (-7.1%); router slack +1.0 and +8.5 ps; 268 output-port hold buffers at 1.485 GHz
power-2b,sign-off power on the routed layout,,,,,,,,plus power priced on the workload's port dump at 1% of area; roots may lead their registers by 3 ps at most: 69.83 mW (-8.5%) and 78.54 mW (-7.8%); router +13.0 and +1.1 ps
power-2c,sign-off power and slack at 1.485 GHz,+9.8,,+12.0,,,,,plus gate copies for 64 registers; SRAM feed among four levels and four sizes; power at 5% of area: 65.72 mW (-13.9%); at 1.6335 GHz the router read -18.9 ps and it was not signed off
power-2d,sign-off power and slack at 1.6335 GHz,-8.8,,,,,,,power at 2% of area: 74.45 mW (-12.6%); input ports failed sign-off by 8.8 ps where the router read -0.4 ps because the route and ECO stages read the constraints before the routed parasitics (design review O20)
power-2e,sign-off power slack electrical,+9.4,,+12.1,,,,,constraints read again on routed wires; setup repair aims 5 ps past its target: 66.95 mW (-12.3%) and 74.45 mW (-12.6%); 1.6335 GHz setup +2.3 ps hold +9.7 ps; electrical failed at 1.485 GHz on the port buffer of s_smp_tvalid (design review O21)
signoff-7 1485,whole sign-off,+10.2,0,+12.4,,0,113794,,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 from a clean clone of a4afe6e: SIGNOFF PASS cooktown_lfs with 28 checks passed; own checks pass; power 160.77 mW (cell power 67.92 mW; -11.0%); IR 1.85 / 1.93%; SLVT 25.9%; hold buffers 7019
signoff-7 1633,whole sign-off,+3.4,0,+9.3,,0,116067,,same command and clone: SIGNOFF PASS cooktown_lfs_1633 with 28 checks passed; own checks pass but make check-handoff (s_axil_wready slow model 10.7 ps more pessimistic than the netlist; tolerance 5 ps); power 172.21 mW (cell power 73.71 mW; -13.4%); IR 2.01 / 2.22%; SLVT 23.2%; hold buffers 7308
ci-15,CI,,,,,,,,.ci/run in a clean clone of a4afe6e with an empty HOME: exit 0 in 1436 s
release-4 1485,release sign-off,+10.2,0,+12.4,,0,113794,,signoff run signoff/cooktown_lfs.toml --release -j 8 in the clone of signoff-7 after the record commit 4d721a5 (same build): SIGNOFF PASS with 29 checks passed; record 18 of 18
release-4 1633,release sign-off,+3.4,0,+9.3,,0,116067,,signoff run signoff/cooktown_lfs_1633.toml --release -j 8 in the same clone: SIGNOFF PASS with 29 checks passed; record included
handoff-1,hand-off model probe and trials,,,,,,,,make model-probe on signoff-7's 1.6335 GHz layout: s_axil_wready's model arc +9.7 to +9.9 ps over the netlist at every load; trial 2 (AXI4-Lite output gates kept from before global placement) +0.4 ps and check-handoff passes at both grades; trial 4 (SRAM feeds from the twelve nearest clock buffers) skew 47.8/29.7 ps at 1.485 GHz and 42.1/34.1 ps at 1.6335 GHz
signoff-8 1485,whole sign-off,+11.6,0,+9.4,,0,,18177,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 from a clean clone of bee3502: SIGNOFF PASS cooktown_lfs with 28 checks passed; power 160.42 mW; own skew check 72.1 ps at FF against 60 (band-store bank 1 clocked late); stopped before the 1.6335 GHz grade
signoff-9 1485,whole sign-off,+17.6,0,+9.8,,0,114178,18026,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 from a clean clone of 3ac301a: SIGNOFF PASS cooktown_lfs with 28 checks passed; every own check passes; power 159.98 mW (cell power 67.14 mW; -12.0%); IR 1.85 / 1.96%; SLVT 21.8%; skew own check 47.8 / 29.7 ps; hold buffers 6515
signoff-9 1633,whole sign-off,+4.8,0,+9.3,,0,119549,18571,same command and clone: SIGNOFF PASS cooktown_lfs_1633 with 28 checks passed; every own check passes (make exit 0); power 174.42 mW (cell power 75.92 mW; -10.8%); IR 2.01 / 2.22%; SLVT 26.0%; skew own check 42.1 / 34.1 ps; hold buffers 5534; cell area above release 1.2's 18512 um2
release-5 1485,release sign-off,+17.6,0,+9.8,,0,114178,18026,signoff run signoff/cooktown_lfs.toml --release -j 8 in the clone of signoff-9 after the record commit 0bb7e01 (same build): SIGNOFF PASS with 29 checks passed; record 18 of 18
release-5 1633,release sign-off,+4.8,0,+9.3,,0,119549,18571,signoff run signoff/cooktown_lfs_1633.toml --release -j 8 in the same clone: SIGNOFF PASS with 29 checks passed; record included
ci-16,CI,,,,,,,,.ci/run in a clean clone of b91fb09 with an empty HOME: exit 0 in 1317 s
area-1 base 1633,ECO,+7.4,0,+10.0,,,119549,18571,layouts of 3ac301a built again at eight threads: equal to signoff-9 cell for cell at both grades (1.485 GHz 114178 cells and 18026 um2)
area-1 A 1633,ECO,+8.1,0,+10.3,,,119609,18577,power and area recovery (repair_timing -recover_power 100) on global routes after the repairs: every move taken back; dropped
area-1 B 1633,ECO,+7.3,0,+6.4,,,118971,18449,hold margin 5 ps at every stage in place of 10; hold buffers 4914
area-1 B 1485,ECO,+9.5,0,+8.9,,,113318,18072,same at 1.485 GHz; hold buffers 5603
area-1 C 1633,ECO,+3.4,0,+10.4,,,111902,17628,setup repair rebuilds each cone from its own leaves at every stage; clock stage 112 s against 211; hold buffers 5615; setup too thin
area-1 D 1633,ECO,+4.6,0,+8.6,,,111211,17601,C at the clock stage only and hold margin 6 ps at every stage; hold buffers 5013
area-1 F 1633,ECO,+4.6,0,+10.3,,,112145,17663,C at the clock stage only and no hold repair at the clock stage (10 ps later); hold buffers 5390
area-1 G 1633,ECO,+7.2,0,+6.0,,,111222,17602,D with the ECO's threshold upgrade on paths under 8 ps; hold buffers 5024; signoff run --only slack,electrical: PASS with setup +9.2 ps and hold +6.2 ps
area-1 G 1485,ECO,+8.8,0,+9.5,,,107857,17385,same flow at 1.485 GHz; hold buffers 6000
area-1 H 1485,ECO,+8.0,0,+9.3,,,107262,17347,G without hold repair at the clock stage; hold buffers 6011; dropped
area-1 I 1485,ECO,-1.3,-2.2,+8.6,,,107500,17244,G with the hold cells HB1xp67 to HB4xp67 free for hold repair alone: hold buffers 5320 (4097 HB1xp67); SLVT at the ECO ceiling before the upgrade; setup missed; dropped
signoff-10 1485,whole sign-off,+12.1,0,+9.3,,0,107857,17385,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 from a clean clone of 2c5eb9e (exit 0 in 4076 s): SIGNOFF PASS cooktown_lfs with 28 checks passed; every own check passes; power 159.29 mW (cell power 66.44 mW; -13.0%); IR 1.85 / 1.81%; SLVT 24.6%; skew 40.0 ps sign-off and 47.4 / 34.2 ps own check; hold buffers 6000
signoff-10 1633,whole sign-off,+9.2,0,+6.2,,0,111222,17602,same command and clone: SIGNOFF PASS cooktown_lfs_1633 with 28 checks passed; every own check passes; power 172.21 mW (cell power 73.72 mW; -13.4%); IR 2.00 / 2.07%; SLVT 24.9%; skew 36.4 ps sign-off and 39.1 / 33.9 ps own check; hold buffers 5024; cell area under release 1.2's 18512 um2
release-6 1485,release sign-off,+12.1,0,+9.3,,0,107857,17385,signoff run signoff/cooktown_lfs.toml --release -j 8 in the clone of signoff-10 after the record commit 64d967e (same build): SIGNOFF PASS with 29 checks passed; record 18 of 18; 1479 s
release-6 1633,release sign-off,+9.2,0,+6.2,,0,111222,17602,signoff run signoff/cooktown_lfs_1633.toml --release -j 8 in the same clone: SIGNOFF PASS with 29 checks passed; record 18 of 18; 1464 s
ci-17,CI,,,,,,,,.ci/run in a clean clone of 332ea1f with an empty HOME: exit 0 in 1435 s
partition-1,synthesis of both derivative levels,-7.3,,,,,172121,41135,two-lane derivative trial: lane 75152 cells (12884 um2 with its two stores) and top 21817 (15367 um2) with the lanes as black boxes; flat link with ideal clocks and no wires: read grant -7.3 ps and read request +48.1 ps; one-lane netlists byte-identical to release 1.3 at both grades
derivative-1 lane-a,ECO route,-30.2,-736.8,-5.2,,0,90373,15802,hardened lane; crossings on the west edge; first port budgets: 66 ends fail; 53 are read data and its valid into skid clock gates that clock 60 to 70 ps early
derivative-1 lane-b,ECO route,-15.8,-59.8,+2.9,,0,90196,15698,budgets rebalanced from lane-a; 8 luma-to-direction paths with 51 ps of skew between gated branches
derivative-1 lane-d,ECO route,+2.2,0,+8.4,,0,,,crossings and half the read data on the north edge and half on the west edge next to the channel; minimum arrival 0.03 of the period on register-launched inputs; sign-off lane-1 failed structure (out_index[24] constant) and shift-mode hold (minimum 0) and IR 0.757 / 0.973% over 0.5; stopped before DRC and mutants
derivative-1 lane-f,ECO route,-1.2,-1.2,+8.2,,0,,,as lane-d with the stores 1.62 um east; sign-off lane-2 (slack electrical structure): 36 of 36 slack items passed
derivative-1 top-a,global route,+17.4,0,,failed,,41169,,top placed on the lane's placement views with ideal clocks; lanes' crossings on their west edges; 1765 nets across the band store's upper pin channel against 1498 tracks
derivative-1 top-b,global route,-72.4,-4521.2,-16.6,0.06,,,,band store split in two rows around the arbiter; first pass 6% of the die over 115%; after the repair on global routes 11% over and 441 gcell edges short (GRT-0232)
derivative-1 top-c,global route,-94.8,-28099.7,,failed,,,,every crossing on the lanes' west edges with an 8.4 um corridor: 1456 nets against 1286 tracks beside the lower lane
derivative-1 top-d,global route,-76.9,-14530.6,,failed,,,,as top-b with the corridor: 4 gcell edges short at the channel's west entrance (36 wires on 26 tracks)
derivative-1 top-e,global route,-141.6,,,0,,,,as top-b with a soft blockage at the channel entrance; first pass no region over 115%; the design-rule repair on global routes put in 30683 buffers and setup fell to -2.6 ns; stopped
derivative-1 top-f,detailed route,-148.7,-51156.7,-106.2,,798,,,as top-e without the design-rule repair on global routes; detailed routing ends with 798 violations and extraction refuses 168 shorts; no routed database
two-lanes-2,testbench at two lanes,,,,,,,,make two-lanes on the RTL with sizing packages: 13 of 13 runs pass reading CONFIG: NUM_LANES 2; workload 11.47 cycles per job and latency 90; stall runs 1656 blocks and 2402 stalls each; the self-test refuses a changed sample and a one-lane build and the two-part skid
fn-2l,function sign-off,,,,,,,,signoff run signoff/cooktown_lfs_2l.toml --only lock design bench then --only mutants coverage: all pass; 11.47 cycles per job against 12.89; latency 90; lines 98.97%; 30 of 30 mutants and 18 of 20 control mutants caught
signoff-11 1485,whole sign-off,+12.1,0,+9.3,,0,107857,17385,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 from a clean clone of efba09f (the derivative's RTL with the one-lane package; flow with levels): SIGNOFF PASS cooktown_lfs with 28 checks passed; every own check passes; the record is unchanged (159.29 mW; synthesized netlist and layout equal to signoff-10's)
signoff-11 1633,whole sign-off,+9.2,0,+6.2,,0,111222,17601,same command and clone: SIGNOFF PASS cooktown_lfs_1633 with 28 checks passed; every own check passes; the record is unchanged (172.21 mW)
verify-1485,ECO route,+12.1,0,+9.3,,0,107857,17385,make final GRADE=1485 from an empty build with the flow of 4ea9b2a: final DEF byte-identical to signoff-11's
verify-1633,ECO route,+9.2,0,+6.2,,0,111222,17601,make final GRADE=1633 from an empty build with the flow of 976802f: final DEF byte-identical to signoff-11's
lane-4,whole sign-off,+4.7,0,+7.2,,0,,14221,signoff run signoff/cooktown_lfs_lane.toml -j 4 on the lane of commit 4ea9b2a (lane-h): SIGNOFF FAIL with 26 checks passed; ir drop/VDD 1.0119% over the lane's 1.0% share at clkbuf_leaf_7_clk (112.968 31.59); record: no row (not recorded); 51.04 mW; DRC LVS equiv bench coverage mutants gatesim pass
lane-2,sign-off (slack electrical structure),,,,,,,,lane-f: 36 of 36 slack items pass in both modes at SS and FF; electrical and structure pass
lane-3,sign-off (slack),-4.4,-10.0,,,,,,lane-g (tied index budget 0.10 of the period): setup/func/SS -4.428 ps at 3 of 38865 ends (luma half sums)
ci-18,CI,,,,,,,,.ci/run in a clean clone of 24583b2 with an empty HOME: exit 0 in 2490 s (the derivative's steps 8 and 9 take 141 s and 642 s); later commits change documents and run records only
lane-5,sign-off (ir slack),+2.6,0,+8.4,,0,,,trial on lane-h: deblock stores 8.1 um further east (channel in an M7 gap and the west store under a band): slack 36 of 36 pass; ir VDD 1.1824% and VSS 1.0937% at u_dbs_0 under the band; not kept
lane-6,sign-off (ir slack),+0.2,0,+8.0,,0,,,trial on lane-h: each store centred in an M7 gap with a 24.4 um channel under the band between them: slack 36 of 36 pass; ir VDD 1.081% and VSS 1.144% at clkbuf_leaf_36_clk (133.326 14.31); not kept
repair-1 trial-a 1485,ECO,+12.8,0,+9.1,,0,,,repaired RTL on the old M7 bands; router's own timing after the ECO
repair-1 trial-a 1633,ECO,-10.8,,+8.8,,0,,,repaired RTL on the old M7 bands
repair-1 trial-b 1485,ECO,+14.5,0,+8.9,,0,110852,17617,bands of 14.144 um (1326 of 3968 M7 tracks)
repair-1 trial-b 1633,clock tree,,,,,,,,stopped: only six ungated register leaves could feed the 14 SRAMs two each; the parameter stores found no parent
repair-1 trial-c 1633,ECO,-3.8,-17.1,+7.9,,0,,,a third SRAM feed allowed on a parent; worst ends the enables of u_packer.u_out_gate and its seven copies from m_out_tready
repair-1 trial-d 1633,ECO,-3.8,-13.7,+7.9,,0,,,a second ECO pass on trial-c; sign-off slack -0.298 ps at 2 of 48626 ends (m_out_tready to u_icg_copy_3/ENA); not kept
repair-1 trial-e 1633,ECO,+1.5,0,+8.1,,0,114718,17853,clock gates whose enable misses take their SLVT twins (8 gates of 1 family); sign-off slack +6.4 ps setup and +8.3 ps hold
signoff-12 1485,whole sign-off,+18.1,0,+8.7,,0,111003,17617,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 in a clean clone of e562b54: SIGNOFF PASS with 28 checks; own check utilisation_pct 70.50 over the 70% ceiling of that commit; every other own check passes
signoff-12 1633,whole sign-off,+6.4,0,+8.3,,0,114868,17853,same clone: SIGNOFF PASS with 28 checks; own check utilisation_pct 70.59 over the 70% ceiling; every other own check passes
lane-7,whole sign-off,+4.9,0,+8.1,,0,,14130,signoff run signoff/cooktown_lfs_lane.toml -j 4 on the lane with six M7 bands (1240 of 3375 tracks): 27 checks pass; ir VDD 0.897% and VSS 0.800% against 1.0%; fails record (not recorded)
lane-8,whole sign-off,+4.9,0,+8.1,,0,,14130,signoff run signoff/cooktown_lfs_lane.toml -j 4 --record on the layout of lane-7: SIGNOFF PASS cooktown_lfs_lane with 27 checks (record not applicable on the recording run); figures recorded in runs/signoff.csv
signoff-13 1485,whole sign-off,+18.1,0,+8.7,,0,111003,17617,make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 in a clean clone of dc6153c: SIGNOFF PASS cooktown_lfs with 28 checks; every own check passes (216 CHECK lines at both grades; make exit 0); power 159.87 mW (cell power 67.14 mW; -12.0%); IR 1.86 / 1.74%; SLVT 25.8%; skew own check 43.7 / 31.1 ps; hold buffers 4710; final DEF equal to signoff-12's
signoff-13 1633,whole sign-off,+6.4,0,+8.3,,0,114868,17853,same command and clone: SIGNOFF PASS cooktown_lfs_1633 with 28 checks; every own check passes; power 172.61 mW (cell power 74.00 mW; -13.1%); IR 2.00 / 2.14%; SLVT 25.4%; skew own check 44.2 / 35.6 ps; hold buffers 5405; final DEF equal to signoff-12's
ci-19,CI,,,,,,,,.ci/run with an empty HOME in a clean clone of 0f1b496: exit 0 in 2065 s (the directed testbench in steps 4 and 6); later commits change documents, run records and one comment of the directed testbench
release-7 1485,release sign-off,+18.1,0,+8.7,,0,111003,17617,signoff run signoff/cooktown_lfs.toml --release -j 8 in the clone of signoff-13 after the record commit 3ccf7db (same build): SIGNOFF PASS with 29 checks passed; record 18 of 18
release-7 1633,release sign-off,+6.4,0,+8.3,,0,114868,17853,signoff run signoff/cooktown_lfs_1633.toml --release -j 8 in the same clone: SIGNOFF PASS with 29 checks passed; record 18 of 18
