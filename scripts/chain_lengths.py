#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAINS = 8
SPREAD_LIMIT = 0.05

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} chain_lengths: {figure}")
    sys.exit(0 if passed else 1)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    pins = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip()
        cells[name] = cell
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins[name].items():
            loads.setdefault(net.strip(), []).append((name, pin))
    return cells, pins, loads


def scan_pin(name, cell, pin):
    return (cell.startswith("sg13g2_sdfrbp") and pin == "SCD") or (cell == "sg13g2_dllrq_1" and pin == "D") \
        or (name.startswith("u_scan_out_mux_") and pin == "A1")


# scan data may pass through buffers and delay cells that repair puts on it
def scan_loads(net, cells, pins, loads, depth=0):
    found = []
    for name, pin in loads.get(net, []):
        cell = cells[name]
        if scan_pin(name, cell, pin):
            found.append(name)
        elif depth < 8 and pin == "A" and re.match(r"sg13g2_(buf|dlygate)", cell) and pins[name].get("X"):
            found += scan_loads(pins[name]["X"], cells, pins, loads, depth + 1)
    return found


def trace(index, cells, pins, loads):
    start = f"u_scan_in_buffer_{index}"
    if start not in pins or "X" not in pins[start]:
        return None, 0, 0, f"no {start}"
    net = pins[start]["X"]
    flops = 0
    latches = 0
    for _ in range(len(cells)):
        steps = scan_loads(net, cells, pins, loads)
        if len(steps) != 1:
            return None, flops, latches, f"{len(steps)} scan loads on net {net} after {flops} flops"
        name = steps[0]
        if name.startswith("u_scan_out_mux_"):
            if name != f"u_scan_out_mux_{index}":
                return None, flops, latches, f"ends at {name}"
            return flops, flops, latches, ""
        if cells[name] == "sg13g2_dllrq_1":
            latches += 1
        else:
            flops += 1
        net = pins[name].get("Q")
        if not net:
            return None, flops, latches, f"{name} drives nothing"
    return None, flops, latches, "loop"


def from_netlist(path):
    cells, pins, loads = read_netlist(path)
    if not cells:
        finish(False, f"{path} holds no instances")
    lengths = []
    for index in range(CHAINS):
        length, flops, latches, problem = trace(index, cells, pins, loads)
        print(f"  chain {index}: {flops} flops, {latches} lockup latches{', ' + problem if problem else ''}")
        lengths.append(length)
    scanned = sum(1 for cell in cells.values() if cell.startswith("sg13g2_sdfrbp"))
    traced = sum(length or 0 for length in lengths)
    if traced != scanned:
        print(f"  {scanned - traced} scan flops are on no complete chain")
    return lengths, scanned == traced


def from_list(path):
    lengths = [None] * CHAINS
    with open(path) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "chain":
                index = 2 * int(fields[1]) + int(fields[2])
                if 0 <= index < CHAINS:
                    lengths[index] = int(fields[3])
    for index, length in enumerate(lengths):
        print(f"  chain {index}: {length if length is not None else 'missing'}")
    return lengths, True


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths within 5% of each other")
    parser.add_argument("input", help="scanned netlist (.v) or the flow's chain list")
    args = parser.parse_args()
    if not os.path.isfile(args.input) or os.path.getsize(args.input) == 0:
        finish(False, f"{args.input} is missing or empty")

    try:
        lengths, complete = from_netlist(args.input) if args.input.endswith(".v") else from_list(args.input)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        finish(False, f"{args.input} could not be read ({error})")
    if None in lengths or min(lengths) == 0:
        finish(False, f"chains {[index for index, length in enumerate(lengths) if not length]} are broken or "
                      f"missing in {args.input}")

    spread = (max(lengths) - min(lengths)) / min(lengths)
    finish(complete and spread <= SPREAD_LIMIT,
           f"{min(lengths)} to {max(lengths)} flops, longest {100 * spread:.1f}% over shortest "
           f"(limit {100 * SPREAD_LIMIT:.0f}%) in {args.input}")


if __name__ == "__main__":
    main()
