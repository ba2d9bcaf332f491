# Routed cell and macro area, and the square core and die that 53% utilization gives: outline.py DATABASE
import math
import sys

import odb

UTILIZATION = 0.53
TOLERANCE = 0.01
STEP = 30.24
CORE_OFFSET = 362.88

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# Fill cells are left out, antenna diodes and every buffer of the tree and the repairs count.
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore() and not inst.getMaster().isFiller()]
macros = [inst for inst in block.getInsts() if inst.isBlock()]
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
exact = math.sqrt((cell_area + macro_area) / UTILIZATION)
core = round(exact / STEP) * STEP
die = core + 2 * CORE_OFFSET
print(f"OUTLINE cells {len(cells)} {cell_area:.0f} um2, macros {len(macros)} {macro_area:.0f} um2")
print(f"OUTLINE core at {100 * UTILIZATION:.0f}%: side {exact:.2f} um exact, {core:.2f} um on the {STEP} um step "
      f"({core * core:.0f} um2), die {die:.2f} um ({die * die:.0f} um2)")

# Present core, judged only once routed as in the floorplan check
box = block.getCoreArea()
utilization = (cell_area + macro_area) / (box.dx() * box.dy() / dbu / dbu)
routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
inside = abs(utilization - UTILIZATION) <= TOLERANCE
verdict = ("within" if inside else "outside") if routed else "placed, judged only when routed, against"
print(f"OUTLINE present core {box.dx() / dbu:.2f} um, utilization {100 * utilization:.1f}% ({verdict} "
      f"{100 * (UTILIZATION - TOLERANCE):.0f} to {100 * (UTILIZATION + TOLERANCE):.0f}%)")
sys.exit(0 if inside or not routed else 1)
