"""Reads the engine's abstract with its antenna data into OpenROAD and lists what it holds.

  openroad -python -exit scripts/read_views_engine.py -- build/views/wcc_engine/wcc_engine.lef
"""

import os
import sys

from openroad import Tech

lef = sys.argv[sys.argv.index("--") + 1]
tech = Tech()
tech.readLef(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
tech.readLef(lef)
master = tech.getDB().findMaster("wcc_engine")
if master is None:
    sys.exit(f"read engine: no macro wcc_engine in {lef}")
counts = {"INPUT": [0, 0], "OUTPUT": [0, 0]}
bare = []
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    diffusion = sum(area for area, _ in mterm.getDiffArea())
    direction = mterm.getIoType()
    counts.setdefault(direction, [0, 0])
    counts[direction][0] += 1
    if (direction == "INPUT" and gate > 0) or (direction == "OUTPUT" and diffusion > 0):
        counts[direction][1] += 1
    else:
        bare.append(f"{mterm.getName()} {direction} gate {gate} diffusion {diffusion}")
for direction, (total, carried) in sorted(counts.items()):
    print(f"read engine {direction.lower()} pins {total} with antenna area {carried}")
for line in bare:
    print(f"read engine pin without antenna area: {line}")
print("read engine done")
