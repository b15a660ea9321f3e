#!/usr/bin/env python3
# ----------------------------------------------------------------------
# swap_links.py    Stitched netlist with two chain links swapped
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Swap the SI nets of two listed flops, as a bad input for the shift test")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--first", default="3:100")
parser.add_argument("--second", default="3:400")
arguments = parser.parse_args()

positions = {}
for line in open(arguments.chains):
    fields = line.split()
    if len(fields) == 5 and fields[0].isdigit():
        positions[f"{fields[0]}:{fields[1]}"] = fields[4]
names = [positions[key] for key in (arguments.first, arguments.second)]

text = open(arguments.netlist).read()
nets = []
for name in names:
    plain = name.replace("\\", "")
    verilog = plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "
    match = re.search(r"\s" + re.escape(verilog) + r" ?\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"swap_links: {name} not found")
    net = re.search(r"\.SI\((\\\S+ |[^)]+)\)", match.group(1)).group(1)
    nets.append((match.start(1), match.end(1), match.group(1), net))

# Later instance first, so that the earlier offsets stay valid
for (start, end, body, net), other in sorted(zip(nets, reversed(nets)), key=lambda item: -item[0][0]):
    text = text[:start] + body.replace(f".SI({net})", f".SI({other[3]})") + text[end:]
open(arguments.output, "w").write(text)
print(f"swap_links: SI of {names[0]} and {names[1]} swapped")
