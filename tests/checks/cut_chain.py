#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    netlist = file.read()

# The first scan input of the netlist tied low.
netlist, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist, count=1)
if count != 1:
    sys.exit("no scan input in the netlist")
with open(target, "w") as file:
    file.write(netlist)
