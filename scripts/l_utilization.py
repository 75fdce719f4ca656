#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

CORNER_FRACTION = 0.30
START_TARGET = 52.0

# of the 52% start, cells are about 24 points and macros 28. scan, placement repair and the
# clock tree add about a third to the cells, and hold repair up to 8% more, which gives about
# 63%. the limit leaves 5 points for antenna diodes and eco cells. decap and fillers are not
# counted.
LIMIT = 68.0


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} l_utilization: {figure}")
    sys.exit(0 if passed else 1)


def spacer(master):
    name = master.getName()
    return master.isFiller() or name.startswith(("sg13g2_fill", "sg13g2_decap"))


def main():
    parser = argparse.ArgumentParser(description="utilization of the L-shaped core")
    parser.add_argument("odb")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent")
    args = parser.parse_args()
    if not os.path.isfile(args.odb) or os.path.getsize(args.odb) == 0:
        finish(False, f"{args.odb} is missing or empty")

    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(args.odb)
        block = design.getBlock()
    except Exception as error:
        finish(False, f"{args.odb} could not be read ({error})")
    if block is None:
        finish(False, f"{args.odb} holds no block")

    # the L is the core less its northeast corner
    core = block.getCoreArea()
    width = core.xMax() - core.xMin()
    height = core.yMax() - core.yMin()
    corner_x = core.xMax() - CORNER_FRACTION * width
    corner_y = core.yMax() - CORNER_FRACTION * height
    l_area = width * height - (CORNER_FRACTION * width) * (CORNER_FRACTION * height)
    if l_area <= 0:
        finish(False, f"{args.odb} has no core area")

    cells = 0
    macros = 0
    in_corner = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        size = master.getWidth() * master.getHeight()
        if not kind.startswith(("CORE", "BLOCK")) or spacer(master):
            continue
        bounds = inst.getBBox()
        centre_x = (bounds.xMin() + bounds.xMax()) / 2
        centre_y = (bounds.yMin() + bounds.yMax()) / 2
        if centre_x > corner_x and centre_y > corner_y:
            in_corner.append(inst.getName())
            continue
        if kind.startswith("BLOCK"):
            macros += size
        elif kind.startswith("CORE"):
            cells += size

    dbu = block.getDbUnitsPerMicron()
    square = dbu * dbu * 1e6
    utilization = 100.0 * (cells + macros) / l_area
    print(f"  L {l_area / square:.3f} mm2, cells {cells / square:.3f} mm2, macros {macros / square:.3f} mm2")
    print(f"  left out as the corner's own: {', '.join(sorted(in_corner)[:5]) or 'nothing'}")
    finish(utilization <= args.limit,
           f"{utilization:.1f}% of the L (start target {START_TARGET:.0f}%, limit {args.limit:.0f}%) in {args.odb}")


if __name__ == "__main__":
    main()
