import argparse
import re
import sys

import odb

PADS = 91
SIDE_ORDER = {"south": "west to east", "west": "south to north", "east": "south to north", "north": "west to east"}
SUPPLY_CELLS = {"sg13g2_IOPadVdd": ("VDD", "core supply"), "sg13g2_IOPadVss": ("VSS", "core ground"),
                "sg13g2_IOPadIOVdd": ("IOVDD", "pad supply"), "sg13g2_IOPadIOVss": ("IOVSS", "pad ground")}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
MODES = ("func", "bist", "shift", "capture")

# what each pad carries in func, bist, shift and capture, scan data pads aside
OTHER_OUTPUT = "output, strobed at the next ``shift_clk0`` rise"
OTHER_INPUT = "input, changed 0 to 5 ns after ``shift_clk0`` rises"
BUS_CAPTURE = "input to the bus capture flops, changed 0 to 5 ns after ``shift_clk0`` rises"
FUNCTIONS = [
    (r"clk_core", "core clock, 140 MHz", "core clock, 140 MHz", "held low", "held low"),
    (r"clk_test", "test clock, 100 MHz, may run", "test clock, 100 MHz, may run",
     "test clock, 100 MHz, source of the shift clocks", "test clock, 100 MHz, source of the shift clocks"),
    (r"rst_n", "reset, active low", "reset, active low", "held high, resets every flop when low",
     "held high, resets every flop when low"),
    (r"spi_sclk", "SPI clock, at most 25 MHz", "SPI clock, at most 25 MHz", "held low", "held low"),
    (r"spi_cs_n", "SPI frame select, active low", "SPI frame select, active low", "not used", OTHER_INPUT),
    (r"spi_mosi", "SPI data from the host", "SPI data from the host", "not used", OTHER_INPUT),
    (r"spi_miso", "SPI data to the host", "SPI data to the host", "not defined", OTHER_OUTPUT),
    (r"alarm", "alarm, 1 after a fatal halt", "alarm, 1 after a fatal halt", "not defined", OTHER_OUTPUT),
    (r"mem_clk", "bus clock, 35 MHz", "bus clock, 35 MHz", "``shift_clk0``, 25 MHz", "``shift_clk0``, 25 MHz"),
    (r"mem_cs_n", "bus cycle select, active low", "as func, 1 during a run", "1", "1"),
    (r"mem_we_n", "0 in a write cycle", "as func, 1 during a run", "1", "1"),
    (r"mem_addr\[(\d+)\]", "word address bit {0}", "as func, idle during a run", "0", "0"),
    (r"mem_dq\[(\d+)\]", "data bit {0}", "as func, not driven during a run", "not used, not driven", BUS_CAPTURE),
    (r"mem_ecc\[(\d+)\]", "check bit {0}", "as func, not driven during a run", "not used, not driven", BUS_CAPTURE),
    (r"test_mode", "0", "0", "1", "1"),
    (r"scan_en", "0", "0", "1", "0"),
    (r"bist_en", "0", "1, a rise starts a run", "0", "0"),
    (r"bist_done", "1 after a completed run", "1 once the run completes", "not defined", OTHER_OUTPUT),
    (r"bist_fail", "1 if a macro failed", "1 if a macro fails", "not defined", OTHER_OUTPUT),
]


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"{path}: no design in the database")
    return database.getChip().getBlock()


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pad_of(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().getType().startswith("PAD"):
            return iterm.getInst()
    return None


def port_of(pad):
    net = pad.findITerm("pad").getNet()
    if net is None or not net.getBTerms():
        return None
    return net.getBTerms()[0]


# group g's shift clock leaves the test controller through u_shift_buffer_<g>
def shift_group(net):
    while (iterm := driver(net)) is not None:
        inst = iterm.getInst()
        found = re.search(r"shift_buffer_(\d)$", inst.getName())
        if found:
            return int(found.group(1))
        if not re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()):
            return None
        net = inst.findITerm("A").getNet()
    return None


# the net that a chain of buffers starts from: the repair round buffers test_mode's net
def through_buffers(net):
    while (iterm := driver(net)) is not None and iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
        net = iterm.getInst().findITerm("A").getNet()
    return net


# the scan group of a register, found through its clock tree and clock gates to the clock mux
# that test_mode switches
def register_group(block, inst):
    test_mode = pad_of(block, "test_mode").findITerm("p2c").getNet()
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        iterm = driver(net)
        if iterm is None:
            return None
        source = iterm.getInst()
        master = source.getMaster().getName()
        if master.startswith("sg13g2_mux2"):
            if through_buffers(source.findITerm("S").getNet()) != test_mode:
                return None
            return shift_group(source.findITerm("A1").getNet())
        if master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            net = source.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = source.findITerm("A").getNet()
        else:
            return None
    return None


SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")


def scan_loads(net, depth=0):
    found = []
    for iterm in net.getITerms() if net is not None else []:
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if (SCAN_FLOP.match(master) and pin == "SCD") or (master == "sg13g2_dllrq_1" and pin == "D") \
                or (inst.getName().startswith("u_scan_out_mux_") and pin == "A1"):
            found.append(inst)
        elif depth < 8 and pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
            found += scan_loads(inst.findITerm("X").getNet(), depth + 1)
    return found


# repair may have buffered the nets between a pad and the scan ends
def input_pad(net):
    for _ in range(16):
        iterm = driver(net)
        if iterm is None:
            return None
        if iterm.getMTerm().getName() == "p2c":
            return iterm.getInst()
        if not re.match(r"sg13g2_(buf|dlygate)", iterm.getInst().getMaster().getName()):
            return None
        net = iterm.getInst().findITerm("A").getNet()
    return None


def output_pads(net, depth=0):
    found = []
    for iterm in net.getITerms() if net is not None else []:
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "c2p":
            found.append(inst)
        elif depth < 16 and iterm.getMTerm().getName() == "A" and re.match(r"sg13g2_(buf|dlygate)",
                                                                             inst.getMaster().getName()):
            found += output_pads(inst.findITerm("X").getNet(), depth + 1)
    return found


# chain k runs from u_scan_in_buffer_<k> to u_scan_out_mux_<k>: its pads, its order of scan
# flops and lockup latches in the database, and its group
def scan_chains(block):
    chains = {}
    index = 0
    while (start := block.findInst(f"u_scan_in_buffer_{index}")) is not None:
        end = block.findInst(f"u_scan_out_mux_{index}")
        if end is None:
            sys.exit(f"chain {index} has no u_scan_out_mux_{index}")
        in_pad = input_pad(start.findITerm("A").getNet())
        out_pads = output_pads(end.findITerm("X").getNet())
        if in_pad is None or len(out_pads) != 1:
            sys.exit(f"chain {index} does not run between two pads")
        members = []
        net = start.findITerm("X").getNet()
        while True:
            steps = scan_loads(net)
            if len(steps) != 1:
                sys.exit(f"chain {index}: {len(steps)} scan loads after {len(members)} cells")
            if steps[0].getName().startswith("u_scan_out_mux_"):
                if steps[0] != end:
                    sys.exit(f"chain {index} ends at {steps[0].getName()}")
                break
            members.append(steps[0])
            if len(members) > 100000:
                sys.exit(f"chain {index} loops")
            net = steps[0].findITerm("Q").getNet()
        flops = [inst for inst in members if SCAN_FLOP.match(inst.getMaster().getName())]
        groups = {register_group(block, inst) for inst in flops}
        if len(groups) != 1 or None in groups:
            sys.exit(f"chain {index} has flops of groups {sorted(groups, key=str)}")
        chains[index] = {"in": port_of(in_pad).getName(), "out": port_of(out_pads[0]).getName(),
                         "group": groups.pop(), "members": members, "flops": flops}
        index += 1
    if not chains:
        sys.exit("no scan chain ends in the database")
    return chains


def bus_bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return found.group(1) if found else ""


def carried(port, scan_roles):
    if port in scan_roles:
        return scan_roles[port]
    for pattern, *texts in FUNCTIONS:
        found = re.fullmatch(pattern, port)
        if found:
            return [text.format(*found.groups()) for text in texts]
    sys.exit(f"no entry in the mode table for port {port}")


def scan_modes(chains):
    roles = {}
    for index, chain in chains.items():
        group = chain["group"]
        local = index - min(number for number, other in chains.items() if other["group"] == group)
        label = f"group {group} chain {local}"
        bit = bus_bit(chain["in"])
        roles[chain["in"]] = [f"data bit {bit}", "as func, not driven during a run", f"scan in, {label}",
                              f"input to the bus capture flops, timed to ``shift_clk{group}``"]
        bit = bus_bit(chain["out"])
        roles[chain["out"]] = [f"data bit {bit}", "as func, not driven during a run", f"scan out, {label}",
                               f"scan out, {label}, last flop"]
    return roles


def side_of(box, die):
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    gaps = {"south": centre_y - die.yMin(), "north": die.yMax() - centre_y,
            "west": centre_x - die.xMin(), "east": die.xMax() - centre_x}
    return min(gaps, key=gaps.get)


def pads_by_side(block):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    sides = {side: [] for side in SIDE_ORDER}
    corners = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "sg13g2_Corner":
            corners.append(inst)
            continue
        if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
            continue
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            sys.exit(f"pad {inst.getName()} has no bond pad")
        box = bond.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)
        if master.getName() in SUPPLY_CELLS:
            name, direction = SUPPLY_CELLS[master.getName()]
            port = None
        else:
            port = port_of(inst)
            if port is None:
                sys.exit(f"signal pad {inst.getName()} reaches no port")
            name = port.getName()
            direction = DIRECTIONS.get(port.getIoType(), port.getIoType().lower())
            for pin in port.getBPins():
                pin_box = pin.getBBox()
                if (pin_box.xMin() + pin_box.xMax()) / 2 / micron != centre[0] \
                        or (pin_box.yMin() + pin_box.yMax()) / 2 / micron != centre[1]:
                    sys.exit(f"port {name} is not centred on the bond pad of {inst.getName()}")
        supplies = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getSigType() in ("POWER", "GROUND")}
        drive = re.search(r"(\d+)mA$", master.getName())
        side = side_of(inst.getBBox(), die)
        along = centre[0] if side in ("south", "north") else centre[1]
        sides[side].append({"name": name, "port": port, "cell": master.getName(), "direction": direction,
                            "drive": f"{drive.group(1)} mA" if drive else "", "centre": centre,
                            "along": along, "supplies": supplies, "instance": inst.getName()})
    for side in sides:
        sides[side].sort(key=lambda pad: pad["along"])
    return sides, corners


def supply_text(pad):
    supplies = pad["supplies"]
    if pad["port"] is None:
        return pad["name"]
    return f"{supplies.get('iovdd', '?')}, {supplies.get('vdd', '?')}"


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def code(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser(description="pinout of the pad ring, from the final database")
    parser.add_argument("odb")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="the run that made the database, as the document names it")
    args = parser.parse_args()

    block = read_block(args.odb)
    micron = block.getDbUnitsPerMicron()
    sides, corners = pads_by_side(block)
    total = sum(len(pads) for pads in sides.values())
    if total != PADS or len(corners) != 4:
        sys.exit(f"{total} pads and {len(corners)} corner cells, against {PADS} and 4")
    scan_roles = scan_modes(scan_chains(block))
    die = block.getDieArea()
    bond = next(inst for inst in block.getInsts() if inst.getName().startswith("IO_BOND_"))
    bond_size = (bond.getBBox().getDX() / micron, bond.getBBox().getDY() / micron)
    fillers = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_Filler"))

    lines = [".. Generated by scripts/pinout.py from the final database; change the script, not this file.", ""]
    lines += ["Escalante-SVU pinout", "====================", ""]
    lines += [
        f"The die is {die.dx() / micron:,.0f} by {die.dy() / micron:,.0f} um and carries {PADS} pads and "
        f"four corner cells in one ring, with {fillers} I/O fillers between them. Every pad has a bond pad of "
        f"{bond_size[0]:g} by {bond_size[1]:g} um (``{bond.getMaster().getName()}``) outside the ring, and every "
        "signal port of the database lies on its bond pad. The tables give "
        "the centre of each bond pad in um from the lower left corner of the die, as placed in the final "
        f"database of {args.run}.",
        "",
        "Signal pads take their driver supply from IOVDD and IOVSS (3.3 V) and their core side from VDD and "
        "VSS (1.2 V). The pad supplies and the core supplies are each one net around the whole ring. Inputs "
        "and outputs are 3.3 V levels. The mode columns follow the pins that set the mode: ``test_mode``, "
        "``scan_en`` and ``bist_en``. Test timing is given against the shift clocks as the test controller "
        "makes them, which the Escalante-SVU test pin map relates to the ``clk_test`` and ``mem_clk`` pads.",
        "",
    ]

    header = ["Pad", "Bond pad (um)", "Cell", "Dir", "Drive", "Supply"] + list(MODES)
    for side, pads in sides.items():
        title = f"{side.capitalize()} side"
        lines += [title, "-" * len(title), "", f"{len(pads)} pads, from {SIDE_ORDER[side]}.", ""]
        rows = []
        for pad in pads:
            modes = [""] * 4 if pad["port"] is None else carried(pad["name"], scan_roles)
            rows.append([code(pad["name"]) if pad["port"] is not None else pad["name"],
                         f"{pad['centre'][0]:.1f}, {pad['centre'][1]:.1f}", code(pad["cell"]),
                         pad["direction"], pad["drive"], supply_text(pad)] + modes)
        lines += list_table([12, 12, 16, 6, 6, 10, 14, 14, 14, 14], header, rows)

    lines += ["Corner cells", "------------", ""]
    rows = []
    for inst in sorted(corners, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        rows.append([code(inst.getName()), code(inst.getMaster().getName()), str(inst.getOrient()),
                     f"{box.xMin() / micron:.1f}, {box.yMin() / micron:.1f}",
                     f"{box.xMax() / micron:.1f}, {box.yMax() / micron:.1f}"])
    lines += list_table([30, 18, 10, 20, 20], ["Instance", "Cell", "Orientation", "Lower left (um)",
                                                "Upper right (um)"], rows)

    with open(args.output, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    print(f"pinout: {total} pads, {len(corners)} corner cells written to {args.output}")


if __name__ == "__main__":
    main()
