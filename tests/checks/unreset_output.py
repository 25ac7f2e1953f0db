#!/usr/bin/env python3
import os
import re
import shutil
import sys

source_list, out = sys.argv[1], sys.argv[2]
os.makedirs(f"{out}/rtl", exist_ok=True)

# Every RTL file of the simulator's list is copied, and the list points at
# the copies.
entries = []
with open(source_list) as file:
    for line in file.read().splitlines():
        if line.startswith("rtl/"):
            os.makedirs(os.path.dirname(f"{out}/{line}"), exist_ok=True)
            shutil.copyfile(line, f"{out}/{line}")
            line = f"{out}/{line}"
        entries.append(line)

# The packer's output valid register without its reset.
packer_file = f"{out}/rtl/lfs_packer.sv"
with open(packer_file) as file:
    packer = file.read()
packer, count = re.subn(r"if \(rst\) begin\s+out_reg_valid <= 1'b0;\s+end else if \(load_beat\)", "if (load_beat)", packer)
if count != 1:
    sys.exit("no reset of out_reg_valid in lfs_packer.sv")
with open(packer_file, "w") as file:
    file.write(packer)

# Written last, so that make finds the list newer than the RTL and leaves it.
with open(f"{out}/rtl.f", "w") as file:
    file.write("\n".join(entries) + "\n")
