#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

LIMIT = 8.0

# hold repair names its buffers hold<N>. delay cells count whatever placed them, because the
# macros' input hold is met with one delay cell on each shared net. the store hold buffer
# (u_cpu.u_hold) matches neither rule.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} hold_fix_area: {figure}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description="area of the cells added by hold repair")
    parser.add_argument("odb")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent of cell area")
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

    # standard cells without fillers and decap
    cells = 0
    fixes = 0
    by_name = 0
    by_type = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not master.getType().startswith("CORE") or master.isFiller() \
                or name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        size = master.getWidth() * master.getHeight()
        cells += size
        named = bool(HOLD_NAME.match(inst.getName()))
        delay = bool(DELAY_CELL.match(name))
        if named or delay:
            fixes += size
            by_name += named
            by_type += delay and not named
    if cells == 0:
        finish(False, f"{args.odb} has no standard cells")

    dbu = block.getDbUnitsPerMicron()
    share = 100.0 * fixes / cells
    print(f"  {by_name} hold repair buffers, {by_type} other delay cells, "
          f"{fixes / dbu ** 2:.0f} of {cells / dbu ** 2:.0f} um2")
    finish(share < args.limit, f"{share:.2f}% of cell area (limit {args.limit:.0f}%) in {args.odb}")


if __name__ == "__main__":
    main()
