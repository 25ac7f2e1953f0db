run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
synthesis-trial-2,synthesis and placement,-22.5,-1060,,,,160884,39872,NUM_LANES=2 first RTL; synthesis estimate misses the clock by 7 ps; placed die 314.7 x 209.8 um; too large for one sign-off level
synthesis-trial-3,synthesis,-64,,,,,232570,52481,NUM_LANES=3 first RTL; slack is the synthesis estimate
synthesis-trial-4,synthesis,-69,,,,,304863,65106,NUM_LANES=4 first RTL; slack is the synthesis estimate
synthesis-1,synthesis,-95,,,,,71162,25642,NUM_LANES=1 reduced lane; 18535 registers; slack is the synthesis estimate
place-1,placement,-13.9,-126.4,,0.0996,,78839,28105,NUM_LANES=1; ideal clocks; SLVT 21.7%; band store as one north row; hold and DRC not run
