#!/usr/bin/env python3
# deliberate test bug: writes a copy of a netlist in which every clock gate is replaced by a buffer
# Used by the clock_gating-fails target: python3 tests/faults/bypass_clock_gates.py NETLIST.v BYPASSED.v
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: bypass_clock_gates.py NETLIST.v BYPASSED.v")
text = Path(sys.argv[1]).read_text()
instance = re.compile(r"\bsg13g2_s?lgcp_1\s+(\S+)\s*\((.*?)\);", re.S)
count = 0


def bypass(found):
    global count
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", found.group(2).strip(), re.S))
    if "CLK" not in pins or "GCLK" not in pins:
        sys.exit(f"clock gate {found.group(1)} has pins {sorted(pins)}")
    count += 1
    return f"sg13g2_buf_1 {found.group(1)} (\n    .A({pins['CLK']} ),\n    .X({pins['GCLK']} )\n  );"


bypassed = instance.sub(bypass, text)
if count == 0:
    sys.exit(f"no clock gate found in {sys.argv[1]}")
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(bypassed)
print(f"{count} clock gates bypassed in {sys.argv[2]}")
