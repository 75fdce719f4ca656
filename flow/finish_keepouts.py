import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def outline(box):
    return [box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron]


die = outline(block.getDieArea())

# macros with their halos, the pad ring and its bond pads
macros = []
pads = []
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    box = inst.getBBox()
    if kind == "BLOCK":
        x1, y1, x2, y2 = outline(box)
        halo = inst.getHalo()
        if halo is not None:
            x1 -= halo.xMin() / micron
            y1 -= halo.yMin() / micron
            x2 += halo.xMax() / micron
            y2 += halo.yMax() / micron
        macros.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                       "box": [x1, y1, x2, y2]})
    elif kind.startswith("PAD") or kind.startswith("COVER"):
        pads.append(outline(box))

rows = [outline(row.getBBox()) for row in block.getRows()]

if not macros or not pads or not rows:
    sys.exit(f"{sys.argv[1]}: {len(macros)} macros, {len(pads)} pad cells, {len(rows)} rows")

with open(sys.argv[2], "w") as output:
    json.dump({"die": die, "macros": macros, "pads": pads, "rows": rows}, output, indent=1)
print(f"keep-outs: {len(macros)} macros, {len(pads)} pad cells, {len(rows)} rows")
