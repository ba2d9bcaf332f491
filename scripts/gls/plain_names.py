#!/usr/bin/env python3
# Plain instance names in the netlist and its SDF, for Icarus
#
# The flat netlist keeps the hierarchy in escaped names such as \u_core/u_la_net_0/g_1024x64.u_macro, and the
# SDF reader of Icarus splits an instance name at every dot, escaped or not. Every escaped instance name is
# therefore written as a plain identifier with each character outside [A-Za-z0-9_] replaced by an underscore,
# in the netlist and in each SDF alike. The netlist pass stops on any name that the replacement would merge.
#
# The SDF pass also works around what else the Icarus reader rejects. It leaves out the wires to cells that the
# simulation netlist leaves out (antenna diodes) and the zero-length wires between a top-level port and its pad
# pin, which Icarus does not find because the pad pin is an inout. A port wire with a delay stops the pass.
# It leaves out the wires onto the SRAM data pins, where Icarus cannot add a delay to a net that drives both the
# functional and the BIST data pin of a macro, and prints the longest of them. On the other pins that a net drives
# together with their BIST twin (address, enables), Icarus adds the delay only when the functional pin's wire
# comes first ("Could not insert intermodpath" otherwise, seen once in release run 7b's SDF), so the wires onto
# A_BIST_ pins are written at the end of their block. It merges the SRAM's per-bit
# clock-to-output delays into one bus delay (earliest minimum, latest maximum), because the reader stops at a bit
# index in an IOPATH. And it drops the timing checks, which Icarus does not support.
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)\\(\S+)(\s+\()", re.M)
CELL = re.compile(r"^\s*[A-Za-z_][\w$]*\s+([A-Za-z_][\w$]*)\s+\(", re.M)
MACRO_DATA_PIN = re.compile(r"\.A_(?:BIST_)?DIN\[\d+\]$")
MACRO_BIST_PIN = re.compile(r"\.A_BIST_\w+(?:\[\d+\])?$")
BIT_IOPATH = re.compile(r"^(\s*)\(IOPATH (\S+) (\w+)\[\d+\] ((?:\([-0-9.:]*\)\s*)+)\)\s*$")
VALUE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
ZERO_DELAYS = re.compile(r"^(\s*\(0\.000::0\.000\))+\)\s*$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
SDF_NAME = r"(?:\\.|[^\s()\\])+"
SDF_INSTANCE = re.compile(rf"\(INSTANCE ({SDF_NAME})\)")
SDF_INTERCONNECT = re.compile(rf"\(INTERCONNECT ({SDF_NAME}) ({SDF_NAME}) ")
UNESCAPED_DOT = re.compile(r"(?<!\\)\.")


def plain(name):
    return re.sub(r"\W", "_", name)


def netlist(source, target):
    text = source.read_text()
    renamed = {match.group(2) for match in INSTANCE.finditer(text)}
    taken = {token.lstrip("\\") for token in IDENTIFIER.findall(text)} - renamed
    seen = {}
    for name in renamed:
        new = plain(name)
        if new in taken or new in seen:
            sys.exit(f"plain_names: {name} would become {new}, which is already a name "
                     f"({seen.get(new, 'in the netlist')})")
        seen[new] = name
    target.write_text(INSTANCE.sub(lambda match: match.group(1) + plain(match.group(2)) + match.group(3), text))
    print(f"plain_names: {len(renamed)} escaped instance names made plain in {target}")


def sdf_instance(path):
    if UNESCAPED_DOT.search(path):
        sys.exit(f"plain_names: hierarchical SDF instance {path}, the netlist is expected to be flat")
    return plain(path.replace("\\", ""))


def sdf_pin(path):
    # instance.pin, or a top-level port without an instance
    parts = UNESCAPED_DOT.split(path)
    if len(parts) == 1:
        return None, path
    if len(parts) != 2:
        sys.exit(f"plain_names: unexpected SDF pin path {path}")
    instance = sdf_instance(parts[0])
    return instance, f"{instance}.{parts[1]}"


def merged(lines):
    # One IOPATH per input and output bus, with the earliest minimum and the latest maximum of every edge
    buses = {}
    for indent, source, bus, values in lines:
        triples = VALUE.findall(values)
        if not triples or any(typical for _, typical, _ in triples):
            sys.exit(f"plain_names: unexpected delay triples in IOPATH {source} {bus}: {values}")
        known = buses.setdefault((indent, source, bus), [None] * len(triples))
        for index, (low, _, high) in enumerate(triples):
            low, high = float(low), float(high)
            if known[index] is None:
                known[index] = [low, high]
            else:
                known[index] = [min(known[index][0], low), max(known[index][1], high)]
    return [f"{indent}(IOPATH {source} {bus} " + " ".join(f"({low:.3f}::{high:.3f})" for low, high in edges) + ")\n"
            for (indent, source, bus), edges in buses.items()]


def sdf(source, target, simulated):
    instances = set(CELL.findall(need(simulated).read_text()))
    cells = 0
    ports = 0
    removed = 0
    data_wires = 0
    data_longest = 0.0
    merged_bits = 0
    depth = 0
    skipping = False
    bits = []
    deferred = []
    bist_wires = 0
    with source.open() as reader, target.open("w") as writer:
        for line in reader:
            # Timing checks, by their parentheses
            if skipping or line.lstrip().startswith("(TIMINGCHECK"):
                if not skipping:
                    skipping, depth = True, 0
                depth += line.count("(") - line.count(")")
                if depth <= 0:
                    skipping = False
                continue
            bit = BIT_IOPATH.match(line)
            if bit:
                bits.append(bit.groups())
                merged_bits += 1
                continue
            if bits:
                writer.writelines(merged(bits))
                bits = []
            if deferred and "(INTERCONNECT " not in line:
                writer.writelines(deferred)
                deferred = []
            if "(INSTANCE " in line:
                line = SDF_INSTANCE.sub(lambda match: f"(INSTANCE {sdf_instance(match.group(1))})", line)
                cells += 1
            elif "(INTERCONNECT " in line:
                found = SDF_INTERCONNECT.search(line)
                ends = [sdf_pin(found.group(1)), sdf_pin(found.group(2))]
                if any(instance is None for instance, _ in ends):
                    if not ZERO_DELAYS.match(line[found.end() - 1:]):
                        sys.exit(f"plain_names: port wire with a delay: {line.strip()}")
                    ports += 1
                    continue
                if any(instance not in instances for instance, _ in ends):
                    removed += 1
                    continue
                if MACRO_DATA_PIN.search(ends[1][1]):
                    data_wires += 1
                    for low, _, high in VALUE.findall(line[found.end():]):
                        data_longest = max(data_longest, float(high or 0), float(low or 0))
                    continue
                line = line[:found.start()] + f"(INTERCONNECT {ends[0][1]} {ends[1][1]} " + line[found.end():]
                if MACRO_BIST_PIN.search(ends[1][1]):
                    deferred.append(line)
                    bist_wires += 1
                    continue
            if "\\" in line or "[" in line and "IOPATH" in line and "INTERCONNECT" not in line:
                sys.exit(f"plain_names: line the Icarus reader would reject in {source}: {line.strip()}")
            writer.write(line)
    print(f"plain_names: {cells} SDF cells written to {target}, leaving out {ports} zero-delay port wires "
          f"and {removed} wires to cells without a model")
    print(f"plain_names: {data_wires} wires onto SRAM data pins left out, the longest {data_longest:.3f} ns, "
          f"and {merged_bits} per-bit SRAM output delays merged into bus delays")
    print(f"plain_names: {bist_wires} wires onto SRAM BIST pins written after the functional pins' wires")
    if deferred:
        sys.exit(f"plain_names: {len(deferred)} wires onto SRAM BIST pins left at the end of {source}")


def need(path):
    if path is None or not Path(path).is_file():
        sys.exit(f"plain_names: simulation netlist {path} is missing")
    return Path(path)


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["netlist", "sdf"])
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
parser.add_argument("--netlist", type=Path, help="the plain netlist that the SDF is for")
options = parser.parse_args()
if options.kind == "netlist":
    netlist(options.source, options.target)
else:
    sdf(options.source, options.target, options.netlist)
