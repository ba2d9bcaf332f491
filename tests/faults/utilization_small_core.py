# deliberate test bug: writes a copy of a placed database whose core is 200 um smaller on every side
# Used by the utilization-fails target: openroad -python -exit tests/faults/utilization_small_core.py PLACED.odb BAD.odb
import sys

import odb
from openroad import Design, Tech

MARGIN_UM = 200

if len(sys.argv) != 3:
    print("usage: openroad -python -exit tests/faults/utilization_small_core.py PLACED.odb BAD.odb")
    sys.exit(2)
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
core = block.getCoreArea()
margin = MARGIN_UM * block.getDbUnitsPerMicron()
block.setCoreArea(odb.Rect(core.xMin() + margin, core.yMin() + margin, core.xMax() - margin, core.yMax() - margin))
design.writeDb(sys.argv[2])
print(f"core of {sys.argv[2]} is {MARGIN_UM} um smaller on every side")
