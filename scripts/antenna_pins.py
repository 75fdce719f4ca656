#!/usr/bin/env python3
"""Cell input pins for the repair round's diode session, from the GDS antenna check's gates.

The GDS antenna check (antenna_gds.py) prints every flagged gate with its place and ratio.
For each gate this finds the standard cell whose outline holds it, takes the point into the
cell's own coordinates, and reads the cell's layout in the kit's GDS: the GatPoly shape at the
point, the contacts on it and the Metal1 shape that they join, whose pin label names the
input. A gate inside a block, a point on no GatPoly or a GatPoly joined to no labelled pin is
an error. The deck judges the part of a net that is joined up to each layer, so the pin is
read from the cell's layout and not from the loads of the whole net. The pins are written as
'INSTANCE PIN RATIO' lines, with the database's names, for the session that puts a diode
beside each.

Two steps: the database is read in OpenROAD's Python (--locate, which writes JSON), and the
cell layouts in KLayout's.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

GATE = re.compile(r"^antenna_gds: gate at \((-?[0-9.]+), (-?[0-9.]+)\) um: ratio ([0-9.]+) at ")
CELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
# GatPoly, Activ, Cont, Metal1 and Metal1's pin text
GATPOLY, CONT, METAL1, PIN_TEXT = (5, 0), (6, 0), (8, 0), (8, 25)


def fail(message):
    print(f"antenna_pins: {message}")
    sys.exit(1)


def locate(report, odb_path, out):
    """In OpenROAD's Python: the cell and the cell-local point of every flagged gate."""
    import odb
    from openroad import Design, Tech

    gates = []
    with open(report) as lines:
        for line in lines:
            match = GATE.match(line)
            if match:
                gates.append(tuple(float(value) for value in match.groups()))
    if not gates:
        fail(f"no flagged gate in {report}")
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = list(block.getInsts())
    found = []
    for x, y, ratio in gates:
        px, py = round(x * dbu), round(y * dbu)
        holders = [inst for inst in insts
                   if inst.getBBox().xMin() <= px <= inst.getBBox().xMax()
                   and inst.getBBox().yMin() <= py <= inst.getBBox().yMax()
                   and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
        if len(holders) != 1:
            fail(f"gate at ({x}, {y}) lies in {len(holders)} cells")
        inst = holders[0]
        if inst.getMaster().isBlock():
            fail(f"gate at ({x}, {y}) lies in the block {inst.getName()}")
        transform = inst.getTransform()
        transform.invert()
        point = odb.Point(px, py)
        transform.apply(point)
        pins = {iterm.getMTerm().getName(): iterm.getNet().getName()
                for iterm in inst.getITerms() if iterm.getNet() is not None}
        found.append({"x": x, "y": y, "ratio": ratio, "inst": inst.getName(),
                      "master": inst.getMaster().getName(),
                      "local": [point.x() / dbu, point.y() / dbu], "pins": pins})
    with open(out, "w") as file:
        json.dump(found, file)


def pin_at(layout, cell_name, x, y):
    """The Metal1 pin label joined by contact to the GatPoly at (x, y) um in the cell."""
    import klayout.db as db

    cell = layout.cell(cell_name)
    if cell is None:
        return None

    def region(spec):
        return db.Region(cell.begin_shapes_rec(layout.layer(*spec))).merged()

    point = db.Point(round(x / layout.dbu), round(y / layout.dbu))
    probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
    poly = region(GATPOLY).interacting(probe)
    if poly.is_empty():
        return None
    metal = region(METAL1).interacting(region(CONT).interacting(poly))
    names = set()
    shapes = cell.begin_shapes_rec(layout.layer(*PIN_TEXT))
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            at = shapes.trans() * shape.text.trans.disp
            box = db.Region(db.Box(at.x - 1, at.y - 1, at.x + 1, at.y + 1))
            if not metal.interacting(box).is_empty():
                names.add(shape.text.string)
        shapes.next()
    return names


def main():
    parser = argparse.ArgumentParser(description="cell pins of the GDS antenna check's gates")
    parser.add_argument("report", help="the output of antenna_gds.py")
    parser.add_argument("odb", help="the final database of the same layout")
    parser.add_argument("out")
    parser.add_argument("--run", help="the run that the report comes from")
    parser.add_argument("--locate", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.locate:
        locate(args.report, args.odb, args.out)
        return
    if not args.run:
        fail("--run names the run that the report comes from")

    import klayout.db as db

    kit = os.environ.get("PDK_ROOT")
    if not kit or not os.path.isfile(os.path.join(kit, CELL_GDS)):
        fail(f"no cell layouts at $PDK_ROOT/{CELL_GDS}")
    with tempfile.TemporaryDirectory() as work:
        located = os.path.join(work, "gates.json")
        result = subprocess.run(["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
                                 "--locate", args.report, args.odb, located],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line[len("antenna_pins: "):] for line in result.stdout.splitlines()
                 if line.startswith("antenna_pins: ")]
        if result.returncode != 0 or not os.path.isfile(located):
            fail("; ".join(lines) or f"the database step ended with {result.returncode}")
        with open(located) as file:
            gates = json.load(file)

    layout = db.Layout()
    layout.read(os.path.join(kit, CELL_GDS))
    pins = {}
    for gate in gates:
        names = pin_at(layout, gate["master"], *gate["local"])
        if not names or len(names) != 1:
            fail(f"gate at ({gate['x']}, {gate['y']}) in {gate['inst']} ({gate['master']}) "
                 f"joins {sorted(names) if names else 'no'} pin label")
        pin = names.pop()
        if pin not in gate["pins"]:
            fail(f"{gate['inst']} has no connected pin {pin}")
        key = (gate["inst"], pin)
        pins[key] = max(pins.get(key, 0.0), gate["ratio"])

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/antenna_pins.py from the GDS antenna check of {args.run}:\n")
        out.write("# cell input pins whose gates stood over the cumulative antenna ratio of 200 there.\n")
        out.write("# The repair round's diode session puts a diode beside each. INSTANCE PIN RATIO\n")
        for (name, pin), ratio in sorted(pins.items(), key=lambda item: -item[1]):
            out.write(f"{name} {pin} {ratio}\n")
            print(f"antenna_pins: {name}/{pin} (ratio {ratio})")


if __name__ == "__main__":
    main()
