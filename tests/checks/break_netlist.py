#!/usr/bin/env python3
# The netlist written here is deliberately wrong. It is the bad input on
# which the equivalence self-test must see the proof fail.
import argparse
import re
import sys
from collections import deque

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--register", default="g_lane[0].u_lane.u_luma.g_edge[0].g_row[0].u_unit.g_luma.s1_half_p[5]")
args = parser.parse_args()

with open(args.source) as file:
    netlist = file.read()

# INSTANCES
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
sequential = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")

instances = []
driver = {}
for match in instance_pattern.finditer(netlist):
    cell, name = match.group(1), match.group(2).lstrip("\\")
    pins = dict(pin_pattern.findall(match.group(3)))
    instances.append((cell, name, pins, match.span(3)))
    for pin, net in pins.items():
        if pin in output_pins and net:
            driver[net] = len(instances) - 1

register = next((entry for entry in instances
                 if sequential.match(entry[0]) and entry[1].startswith(args.register)), None)
if register is None or "D" not in register[2]:
    sys.exit(f"no register {args.register} with a D pin in {args.source}")

# FIRST ASYMMETRIC CELL BEHIND THE D PIN
# A1 and B of an AO21-like cell, or A1 and B1 of an AO22-like cell, carry
# different weights, so exchanging their nets changes the function.
seen = set()
queue = deque([register[2]["D"]])
chosen = None
while queue and chosen is None:
    net = queue.popleft()
    if net in seen or net not in driver:
        continue
    seen.add(net)
    index = driver[net]
    cell, name, pins, span = instances[index]
    if sequential.match(cell):
        continue
    for first, second in (("A1", "B"), ("A1", "B1")):
        if first in pins and second in pins and "A2" in pins and pins[first] != pins[second]:
            chosen = (index, first, second)
            break
    queue.extend(net for pin, net in pins.items() if pin not in output_pins)
if chosen is None:
    sys.exit(f"no cell with unequal inputs behind {args.register}")

# SWAP
index, first, second = chosen
cell, name, pins, (start, end) = instances[index]
other = {first: second, second: first}
body = re.sub(rf"\.({first}|{second})\(\s*[^()]*?\s*\)",
              lambda pin: f".{pin.group(1)}({pins[other[pin.group(1)]]})", netlist[start:end])
with open(args.target, "w") as file:
    file.write(netlist[:start] + body + netlist[end:])
print(f"{cell} {name}: {first} and {second} exchanged ({pins[first]}, {pins[second]}), "
      f"behind the D pin of {register[1]}")
