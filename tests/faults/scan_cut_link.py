#!/usr/bin/env python3
# deliberate test bug: writes a copy of a chip netlist in which one scan chain is cut at its middle flop
# Used by the scan_flush-fails target: python3 tests/faults/scan_cut_link.py NETLIST.v CUT.v [CHAIN]
import re
import sys
from pathlib import Path

if len(sys.argv) not in (3, 4):
    sys.exit("usage: scan_cut_link.py NETLIST.v CUT.v [CHAIN]")
chain = int(sys.argv[3]) if len(sys.argv) == 4 else 2
text = Path(sys.argv[1]).read_text()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)

# Scan flops, lockup latches, buffers and delay cells by the net they drive
drivers = {}
cells = {}
for found in instance.finditer(text):
    master, name = found.group(1), found.group(2)
    pins = dict(pin.findall(found.group(3).strip()))
    cells[name] = (master, pins, found)
    output = None
    if re.match(r"sg13g2_(sdfrbpq?|dllrq)_\d+$", master):
        output = pins.get("Q")
    elif re.match(r"sg13g2_(buf|dlygate\w+)_\d+$", master):
        output = pins.get("X")
    if output:
        drivers[output] = name

# Chain, walked back from its scan_out mux
mux = cells.get(f"u_scan_out_mux_{chain}")
if mux is None:
    sys.exit(f"no u_scan_out_mux_{chain} in {sys.argv[1]}")
flops = []
net = mux[1]["A1"]
while net in drivers:
    master, pins, _ = cells[drivers[net]]
    if master.startswith("sg13g2_sdfrbp"):
        flops.append(drivers[net])
        net = pins["SCD"]
    else:
        net = pins.get("D", pins.get("A"))
if len(flops) < 3:
    sys.exit(f"chain {chain} has only {len(flops)} flops")
flops.reverse()

# Cut
position = len(flops) // 2
target = flops[position]
_, pins, found = cells[target]
body = found.group(0)
cut = re.sub(r"\.SCD\s*\(\s*" + re.escape(pins["SCD"]) + r"\s*\)", ".SCD(1'b0)", body, count=1)
if cut == body:
    sys.exit(f"no SCD connection on {target}")
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(text[:found.start()] + cut + text[found.end():])
print(f"chain {chain} of {len(flops)} flops cut ahead of flop {position + 1}, {target.lstrip(chr(92))}")
