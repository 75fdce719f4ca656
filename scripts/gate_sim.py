#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
PAD_MODELS = os.path.join(PDK, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram", "verilog")
SRAM_CORE = os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
CHECK_NAMES = {"shift": "scan_shift", "bist": "memory_bist"}


def finish(test, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {CHECK_NAMES[test]}: {figure}")
    sys.exit(0 if passed else 1)


def read_chain_lengths(path):
    if path.endswith(".v"):
        sys.path.insert(0, os.path.join(ROOT, "scripts"))
        import chain_lengths
        cells, pins, loads = chain_lengths.read_netlist(path)
        return [chain_lengths.trace(index, cells, pins, loads)[0] or 0 for index in range(8)]
    lengths = {}
    with open(path) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "chain":
                lengths[2 * int(fields[1]) + int(fields[2])] = int(fields[3])
    return [lengths.get(index, 0) for index in range(8)]


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return -1


def main():
    parser = argparse.ArgumentParser(description="gate-level scan shift and memory BIST")
    parser.add_argument("test", choices=sorted(CHECK_NAMES))
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list of the flow (chain GROUP CHAIN LENGTH ...), "
                        "default the chains traced in the netlist")
    parser.add_argument("--sram-core", default=SRAM_CORE, help="behavioural SRAM core model")
    parser.add_argument("--work", default="build/own_checks/gate")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in [args.netlist, args.sram_core, CELL_LIBERTY, PAD_MODELS] + ([args.chains] if args.chains else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            finish(args.test, False, f"{path} is missing or empty")

    with open(args.netlist) as netlist:
        text = netlist.read()
    if not re.search(r"^module escalante\b", text, re.M):
        finish(args.test, False, f"{args.netlist} holds no module escalante")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))

    # cell models from Liberty, clock gates written by hand
    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "cells.v")
    if not os.path.exists(cells) or os.path.getmtime(cells) < os.path.getmtime(CELL_LIBERTY):
        status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                     os.path.join(args.work, "cells.log"), 600)
        if status != 0:
            finish(args.test, False, "yosys could not model the cells from Liberty")

    sources = [os.path.join(ROOT, "scripts", "gate_cells.v"), os.path.join(ROOT, "scripts", "physical_cells.v"),
               cells, PAD_MODELS, args.sram_core]
    sources += [os.path.join(SRAM_MODELS, f"{macro}.v") for macro in macros]
    sources += [os.path.join(ROOT, "tb", "dose_monitor_control_pkg.sv"),
                os.path.join(ROOT, "tb", "models", "dose_monitor_model.sv"),
                os.path.abspath(args.netlist), os.path.join(ROOT, "scripts", "gate_bench.sv")]

    # one build serves both tests of a netlist
    key = hashlib.sha1()
    for path in sources:
        key.update(path.encode())
        key.update(str(os.path.getmtime(path)).encode())
    build = os.path.join(args.work, "obj_" + key.hexdigest()[:12])
    binary = os.path.join(build, "Vgate_bench")
    if not os.path.exists(binary):
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
                   "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "gate_bench",
                   "--build-jobs", str(args.jobs), "-Mdir", build, "-CFLAGS", "-O1"] + sources
        if run(command, build + ".log", 3600) != 0 or not os.path.exists(binary):
            finish(args.test, False, f"verilator build failed, see {build}.log")

    # flops and memories start from random values, as at power-up
    plusargs = [f"+test={args.test}", "+verilator+rand+reset+2", "+verilator+seed+1"]
    if args.test == "shift":
        lengths = read_chain_lengths(args.chains or args.netlist)
        plusargs += [f"+length{index}={length}" for index, length in enumerate(lengths)]
    log = os.path.join(args.work, f"{args.test}.log")
    status = run([binary] + plusargs, log, 3600)
    with open(log) as output:
        lines = output.read().splitlines()
    for line in lines:
        if line.startswith(("SHIFT", "BIST", "GATE")):
            print("  " + line)

    passed = status == 0 and "GATE PASS" in lines and not any(line.startswith("GATE FAIL") for line in lines)
    if args.test == "shift":
        results = [re.search(r"chain (\d) .* length (\d+) .* mismatches (\d+)", line) for line in lines]
        results = [result for result in results if result]
        flushed = sum(1 for result in results if result.group(3) == "0")
        passed = passed and flushed == 8
        figure = f"{flushed} of 8 chains flushed ({', '.join(result.group(2) for result in results)} flops), log {log}"
    else:
        done = [line for line in lines if line.startswith("BIST")]
        figure = ("; ".join(line[5:] for line in done) or "no BIST result") + f", log {log}"
    finish(args.test, passed, figure)


if __name__ == "__main__":
    main()
