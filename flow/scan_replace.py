# Scan flops for every flop, scan enable to every flop and test_mode to every clock gate
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/floorplan.odb")
block = design.getBlock()
db = block.getDb()

scan_twin = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
scan_masters = set(scan_twin.values())


def pad_net(pad, pin):
    inst = block.findInst(pad)
    if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
        print(f"SCAN ERROR {pad}/{pin} has no net")
        sys.exit(1)
    return inst.findITerm(pin).getNet()


scan_enable = pad_net("u_pad_scan_en", "p2c")
test_mode = pad_net("u_pad_test_mode", "p2c")

# Flops to scan flops
# swapMaster refuses a master with more pins, so each flop is made again under its own name.
replaced = 0
others = []
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if name in scan_twin:
        flop = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet() is not None}
        odb.dbInst_destroy(inst)
        inst = odb.dbInst_create(block, db.findMaster(scan_twin[name]), flop)
        for pin, net in nets.items():
            inst.findITerm(pin).connect(net)
        replaced += 1
    elif design.isSequential(inst.getMaster()) and name not in scan_masters and name != "sg13g2_slgcp_1":
        others.append(inst)
if others:
    for inst in others:
        print(f"SCAN ERROR {inst.getName()} ({inst.getMaster().getName()}) has no scan twin")
    sys.exit(1)

flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
for inst in flops:
    inst.findITerm("SCE").connect(scan_enable)

# Clock gates open in test mode
# Synthesis tied the test enable of its own gates low; those of the RTL's clk_gate already see test_mode.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
joined = 0
ties = set()
for inst in gates:
    enable = inst.findITerm("SCE")
    net = enable.getNet()
    if net is not None and net.getName() == test_mode.getName():
        continue
    drivers = [] if net is None else [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    if net is not None and not (len(drivers) == 1 and drivers[0].getMaster().getName() == "sg13g2_tielo"):
        print(f"SCAN ERROR {inst.getName()}/SCE is driven by {[d.getName() for d in drivers]}, not a tie")
        sys.exit(1)
    if net is not None:
        ties.add(drivers[0].getName())
        enable.disconnect()
    enable.connect(test_mode)
    joined += 1

# Ties that now drive nothing
removed = 0
for name in sorted(ties):
    inst = block.findInst(name)
    net = inst.findITerm("L_LO").getNet()
    if net is not None and len(list(net.getITerms())) == 1 and not list(net.getBTerms()):
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed += 1

print(f"SCAN {replaced} flops replaced, {len(flops)} scan flops, {joined} of {len(gates)} clock gates joined to "
      f"test_mode, {removed} ties removed")
design.writeDb(f"{out}/scan.odb")
