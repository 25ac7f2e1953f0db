# Frozen at RTL freeze: the one-lane netlist at 63% starting utilisation
set die_width 253.962
set die_height 169.290
