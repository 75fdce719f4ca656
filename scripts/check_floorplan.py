#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 68.0
CHAIN_SPREAD = 0.05
CHAINS = 8
SIGNAL_TOP_LAYER = "Metal5"
SIGNAL_BOTTOM_LAYERS = ("Metal1", "Metal2")
FORWARDED_CLOCK = "mem_clk"

failures = []
pending = {}


def read_pending(path):
    """Rows of the project's open items whose key has no colon belong to its own scripts."""
    if os.path.exists(path):
        with open(path) as rows:
            for row in rows:
                fields = row.split(None, 1)
                if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                    pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""


def check(condition, message, key=None):
    if not condition and key in pending:
        print(f"open  {message} (pending as {key})")
        return condition
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    elif key in pending:
        print(f"FAIL  pending row {key} must go, because the check passes")
        failures.append(key)
    return condition


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.exists(path):
        check(False, f"{path} exists")
        sys.exit(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def corner_box(block, fraction):
    """Same rule as the flow's geometry.tcl: the northeast corner on the row and site grid."""
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    x1 = core.xMax() - round(fraction * core.dx())
    y1 = core.yMax() - round(fraction * core.dy())
    x1 = core.xMin() + (x1 - core.xMin()) // site.getWidth() * site.getWidth()
    y1 = core.yMin() + (y1 - core.yMin()) // site.getHeight() * site.getHeight()
    return (x1, y1, core.xMax(), core.yMax())


def is_sram(inst):
    return inst.getMaster().getName().startswith("RM_IHPSG13_")


def is_pad(inst):
    return inst.getMaster().getType().startswith("PAD")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """The net that drives this one through repair buffers, or the net itself."""
    while True:
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return net
        upstream = source.getInst().findITerm("A").getNet()
        if upstream is None:
            return net
        net = upstream


def pad_net(block, port):
    bterm = block.findBTerm(port)
    for iterm in bterm.getNet().getITerms():
        p2c = iterm.getInst().findITerm("p2c")
        if iterm.getMTerm().getName() == "pad" and p2c is not None:
            return p2c.getNet()
    return None


def clock_root(inst, test_mode):
    """The clock mux that feeds a register in test mode, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_mux2_"):
            select = cell.findITerm("S").getNet()
            return cell.getName() if select and through_buffers(select) == test_mode else None
        if master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def check_settings(settings):
    print("\nrouting layers")
    check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
          f"signals route up to {SIGNAL_TOP_LAYER} (MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')})")
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_BOTTOM_LAYERS,
          f"signals route from Metal1 or Metal2 (MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')})")


def check_wires(block, tech):
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(net.getName())
                break
    check(not high, f"no signal wire above {SIGNAL_TOP_LAYER} ({len(high)} nets)")


def check_utilization(block, corner, reports):
    print("\nutilization of the L")
    core = box(block.getCoreArea())
    l_area = area(core) - area(corner)
    dbu = block.getDbUnitsPerMicron()
    summary = os.path.join(reports, "floorplan_area.json")
    if check(os.path.exists(summary), "the floorplan stage wrote its area summary"):
        with open(summary) as handle:
            start = json.load(handle)
        check(abs(start["utilization_pct"] - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
              f"synthesised cells and macros fill {start['utilization_pct']:.1f}% of the L "
              f"(target {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_pad(inst) or master.getName() == "dose_monitor" or master.isFiller():
            continue
        if is_sram(inst):
            macros += master.getWidth() * master.getHeight()
        elif master.getType() == "CORE":
            cells += master.getWidth() * master.getHeight()
    placed = 100.0 * (cells + macros) / l_area
    print(f"      L {l_area / dbu ** 2 / 1e6:.3f} mm2, cells {cells / dbu ** 2 / 1e6:.3f} mm2, "
          f"macros {macros / dbu ** 2 / 1e6:.3f} mm2")
    check(placed <= PLACED_UTILIZATION_MAX,
          f"placed cells and macros fill {placed:.1f}% of the L (at most {PLACED_UTILIZATION_MAX:.0f})")


def check_corner(block, corner):
    print("\ncorner keep-out")
    monitor = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dose_monitor"]
    if not check(len(monitor) == 1, "one dose monitor"):
        return
    monitor = monitor[0]
    inside = box(monitor.getBBox())
    check(contains(corner, inside),
          f"the dose monitor lies in the corner {tuple(round(v / 1000, 2) for v in corner)}")
    rows = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), corner)]
    check(not rows, f"no row enters the corner ({len(rows)} do)")
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst != monitor and not is_pad(inst) and inst.isPlaced()
                 and overlaps(box(inst.getBBox()), corner)]
    check(not intruders, f"no other instance enters the corner ({intruders[:5]})")
    pins = [box(monitor.findITerm(name).getBBox()) for name in ("VDD", "VSS")]
    column = (min(p[0] for p in pins), max(p[2] for p in pins))
    dbu = block.getDbUnitsPerMicron()
    # rails on the corner's lower edge belong to the row below it
    interior = grow(corner, -dbu)
    stray = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                rect = box(shape)
                if overlaps(rect, interior) and not (
                        rect[0] >= column[0] and rect[2] <= column[1] and rect[1] >= inside[1] - dbu):
                    stray += 1
    check(stray == 0, f"no supply shape in the corner but those on the dose monitor's pins ({stray})")

    # signal layers: only the dose monitor and a small gap for por_n stay open
    open_limit = 1500.0
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        covered = 0
        for obstruction in block.getObstructions():
            shape = obstruction.getBBox()
            if shape.getTechLayer() is None or shape.getTechLayer().getName() != name:
                continue
            rect = box(shape)
            cut = (max(rect[0], corner[0]), max(rect[1], corner[1]),
                   min(rect[2], corner[2]), min(rect[3], corner[3]))
            if cut[0] < cut[2] and cut[1] < cut[3]:
                covered += area(cut)
        uncovered = (area(corner) - area(inside) - covered) / dbu ** 2
        check(uncovered <= open_limit, f"{name} closed to signals in the corner ({uncovered:.0f} um2 open)")


PIN_SIDES = [
    (r"mem_dq\[(\d+)\]", lambda bit: "south" if bit < 20 else "west"),
    (r"mem_ecc\[\d+\]", lambda *_: "west"),
    (r"mem_addr\[\d+\]", lambda *_: "east"),
    (r".*", lambda *_: "north"),
]
SUPPLIES = {
    "south": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "west": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "east": {"Vdd": 1, "Vss": 1, "IOVdd": 1, "IOVss": 1},
    "north": {"Vdd": 2, "Vss": 2, "IOVdd": 1, "IOVss": 1},
}


def side_of(rect, die):
    x = (rect[0] + rect[2]) / 2 - die[0]
    y = (rect[1] + rect[3]) / 2 - die[1]
    width = die[2] - die[0]
    height = die[3] - die[1]
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(distances, key=distances.get)


def check_pins(block, corner):
    print("\npin sides")
    die = box(block.getDieArea())
    wrong = []
    ports = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pads = [iterm.getInst() for iterm in bterm.getNet().getITerms()
                if iterm.getMTerm().getName() == "pad" and is_pad(iterm.getInst())]
        if len(pads) != 1:
            wrong.append(f"{name} (no pad)")
            continue
        for pattern, rule in PIN_SIDES:
            match = re.fullmatch(pattern, name)
            if match:
                expected = rule(*[int(group) for group in match.groups()])
                break
        actual = side_of(box(pads[0].getBBox()), die)
        ports += 1
        if actual != expected:
            wrong.append(f"{name} on the {actual}, not the {expected}")
    check(not wrong and ports == 91 - 18, f"{ports} signal pads on their sides ({wrong[:5]})")

    counts = {side: {} for side in SUPPLIES}
    beside_corner = []
    for inst in block.getInsts():
        match = re.fullmatch(r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)", inst.getMaster().getName())
        if not match:
            continue
        rect = box(inst.getBBox())
        side = side_of(rect, die)
        counts[side][match.group(1)] = counts[side].get(match.group(1), 0) + 1
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if match.group(1) in ("Vdd", "Vss") and (
                (side == "north" and centre[0] > corner[0]) or (side == "east" and centre[1] > corner[1])):
            beside_corner.append(inst.getName())
    check(counts == SUPPLIES, f"supply pads per side {counts}")
    check(not beside_corner, f"core supply pads clear of the corner ({beside_corner})")


def pin_side(inst):
    """The edge of a macro that its signal pins lie on, in placed coordinates."""
    outline = box(inst.getBBox())
    edges = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect = box(iterm.getBBox())
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        gaps = {"south": centre[1] - outline[1], "north": outline[3] - centre[1],
                "west": centre[0] - outline[0], "east": outline[2] - centre[0]}
        edges[min(gaps, key=gaps.get)] += 1
    return max(edges, key=edges.get)


def check_macros(block, halo_um):
    print("\nmacros")
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    srams = [inst for inst in block.getInsts() if is_sram(inst)]
    check(len(srams) == 11, f"eleven SRAM macros ({len(srams)})")
    for inst in srams:
        rect = box(inst.getBBox())
        check(inst.isFixed() and contains(core, rect),
              f"{inst.getName()} fixed inside the core")
    clashes = [(a.getName(), b.getName()) for i, a in enumerate(srams) for b in srams[i + 1:]
               if overlaps(box(a.getBBox()), box(b.getBBox()))]
    check(not clashes, f"no macros overlap ({clashes})")

    def named(master, patterns):
        return sorted((inst for inst in srams if inst.getMaster().getName() == master
                       and any(re.search(p, inst.getName()) for p in patterns)),
                      key=lambda inst: inst.getBBox().xMin())

    icache = sorted(named("RM_IHPSG13_1P_256x48_c2_bm_bist", ["fetch", "icache"]),
                    key=lambda inst: -inst.getBBox().yMin())
    dcache = sorted(named("RM_IHPSG13_1P_256x48_c2_bm_bist", ["data_cache", "dcache"]),
                    key=lambda inst: -inst.getBBox().yMin())
    icache_tag = named("RM_IHPSG13_1P_256x32_c2_bm_bist", [""])
    dcache_tag = named("RM_IHPSG13_1P_256x64_c2_bm_bist", [""])
    hold = named("RM_IHPSG13_1P_64x64_c2_bm_bist", [""])
    expected = []
    if check(len(icache) == 4 and len(dcache) == 4, "four instruction and four data cache data macros"):
        # west stack from the top: tags, words 0 to 3; east stack: way 0, way 1, tags, hold buffer
        expected += [(inst, "west", facing) for inst, facing in
                     zip(icache_tag + icache, ["south", "north", "south", "north", "south"])]
        expected += [(inst, "east", facing) for inst, facing in
                     zip(dcache + dcache_tag + hold, ["south", "north", "south", "north", "south", "north"])]
    for inst, edge, facing in expected:
        orient = inst.getOrient()
        rect = box(inst.getBBox())
        flush = rect[0] == core[0] if edge == "west" else abs(rect[2] - core[2]) < 0.5 * dbu
        check(pin_side(inst) == facing and orient in ("R0", "MX") and flush,
              f"{inst.getName()} {orient}, pins face {pin_side(inst)}, on the {edge} edge "
              f"(plan: upright, {facing}, flush {edge})")

    # interface cells beside each macro's pins, in a placement region found by query
    for inst in srams:
        regions = [region for region in block.getRegions()
                   if region.getName().startswith("pins_")
                   and overlaps(grow(box(inst.getBBox()), (halo_um + 10) * dbu),
                                box(region.getBoundaries()[0]))]
        if not check(len(regions) == 1, f"{inst.getName()} has one pin-strip region ({len(regions)})"):
            continue
        strip = box(regions[0].getBoundaries()[0])
        members = [cell for group in regions[0].getGroups() for cell in group.getInsts()]
        outside = [cell.getName() for cell in members if not contains(strip, box(cell.getBBox()))]
        check(members and not outside,
              f"{len(members)} interface cells of {inst.getName()} inside its strip ({outside[:3]})")

    halo = halo_um * dbu - 1
    close = [(row.getName(), inst.getName()) for row in block.getRows() for inst in srams
             if overlaps(box(row.getBBox()), grow(box(inst.getBBox()), halo))]
    check(not close, f"rows stay {halo_um} um from every macro ({close[:3]})")


def check_macro_supplies(block):
    """Every supply pin of every SRAM lands on a Metal4 to Metal5 via of its net."""
    vias = {"VDD": [], "VSS": []}
    for name in vias:
        for swire in block.findNet(name).getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                if via.getBottomLayer().getName() == "Metal4":
                    vias[name].append(box(shape))
    missing = []
    for inst in block.getInsts():
        if not is_sram(inst):
            continue
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = "VDD" if kind == "POWER" else "VSS"
            outline = box(inst.getBBox())
            near = [via for via in vias[net] if overlaps(outline, via)]
            pins = [box(rect) for layer, rect in iterm.getGeometries()]
            if not any(overlaps(pin, via) for pin in pins for via in near):
                missing.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not missing, f"every SRAM supply pin has a Metal4 to Metal5 via ({missing[:3]})")


def check_placed(design, block):
    print("\nplacement and supplies")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance placed ({unplaced[:5]})")
    open_supplies = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    open_supplies.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not open_supplies, f"every supply pin on a supply net ({open_supplies[:5]})")
    for net in ("VDD", "VSS", "IOVDD", "IOVSS"):
        result = design.evalTclString(f"expr {{[catch {{check_power_grid -net {net}}}] ? 0 : 1}}")
        check(result == "1", f"{net} grid reaches every supply pin (check_power_grid)")


def scan_loads(net, depth=0):
    """Scan inputs, lockup latch inputs and scan-out mux inputs reached from a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD" or (pin == "D" and master == "sg13g2_dllrq_1") or \
                (pin == "A1" and inst.getName().startswith("u_scan_out_mux_")):
            found.append(iterm)
        elif depth < 8 and re.match(r"sg13g2_(buf|dlygate)", master):
            out = inst.findITerm("X").getNet()
            if out is not None:
                found += scan_loads(out, depth + 1)
    return found


def check_chains(block, chains_per_group):
    print("\nscan chains")
    test_mode = pad_net(block, "test_mode")
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdfrbp")}
    seen = set()
    lengths = []
    for index in range(CHAINS):
        start = block.findInst(f"u_scan_in_buffer_{index}")
        if not check(start is not None, f"chain {index} starts at u_scan_in_buffer_{index}"):
            continue
        net = start.findITerm("X").getNet()
        flops = []
        previous_root = None
        unlatched = 0
        end = None
        latched = False
        for _ in range(len(scan_flops) + 100):
            loads = scan_loads(net) if net is not None else []
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName().startswith("u_scan_out_mux_"):
                end = inst.getName()
                break
            if inst.getMaster().getName() == "sg13g2_dllrq_1":
                latched = True
            else:
                root = clock_root(inst, test_mode)
                if previous_root is not None and root != previous_root and not latched:
                    unlatched += 1
                latched = False
                previous_root = root
                flops.append(inst.getName())
                seen.add(inst.getName())
            net = inst.findITerm("Q").getNet()
        lengths.append(len(flops))
        check(end == f"u_scan_out_mux_{index}",
              f"chain {index}: {len(flops)} flops, ends at {end} (mem_dq[{8 + index}])")
        check(unlatched == 0,
              f"chain {index}: a lockup latch wherever the clock tree changes ({unlatched} missing)")
        if flops:
            check("first_q" not in flops[-1], f"chain {index} does not end on a synchronizer's first stage")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        groups = [sum(lengths[index:index + chains_per_group])
                  for index in range(0, len(lengths), chains_per_group)]
        check(len(lengths) == CHAINS and spread <= CHAIN_SPREAD,
              f"chain lengths {lengths} within {CHAIN_SPREAD:.0%} ({spread:.1%}; groups {groups})",
              key="floorplan_chain_balance")
    else:
        check(False, f"chain lengths {lengths}")
    check(seen == scan_flops, f"every scan flop on a chain ({len(scan_flops - seen)} left out)")


def check_constraints(reports, logs):
    print("\nconstraints")
    setup = os.path.join(reports, "place_check_setup.rpt")
    if check(os.path.exists(setup), "placement wrote check_setup"):
        with open(setup) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("Warning")]
        # The forwarded clock's port carries a generated clock, which sign-off accepts,
        # though OpenSTA still lists it as an output without a delay.
        names = [name for name in names if name != FORWARDED_CLOCK]
        check(not names, f"check_setup is clean but for {FORWARDED_CLOCK} ({names[:5]})")
    unmatched = []
    for name in ("1_2_yosys.log", "2_1_floorplan.log"):
        path = os.path.join(logs, name)
        if not check(os.path.exists(path), f"log {name} present"):
            continue
        with open(path) as handle:
            unmatched += [line.strip() for line in handle if re.search(r"STA-0(349|350|351|352|353)", line)]
    check(not unmatched, f"every constraint matches an object ({unmatched[:3]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--odb", help="placed database, default results/3_place.odb")
    parser.add_argument("--pending", default="signoff/pending", help="the project's open items")
    args = parser.parse_args()
    read_pending(args.pending)

    settings = read_config(args.config)
    reports = args.results.replace("/results/", "/reports/")
    logs = args.results.replace("/results/", "/logs/")
    tech, design, block = load(args.odb or os.path.join(args.results, "3_place.odb"))
    corner = corner_box(block, float(settings["CORNER_FRACTION"]))

    check_settings(settings)
    check_wires(block, block.getDataBase().getTech())
    check_utilization(block, corner, reports)
    check_corner(block, corner)
    check_pins(block, corner)
    check_macros(block, float(settings["MACRO_HALO"]))
    check_macro_supplies(block)
    check_placed(design, block)
    check_chains(block, int(settings["SCAN_CHAINS_PER_GROUP"]))
    check_constraints(reports, logs)

    print(f"\ncheck_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
