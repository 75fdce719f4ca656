#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CORNER = {"sg13g2_stdcell": "sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io": "sg13g2_io_typ_1p2V_3p3V_25C"}


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} four_state_reset: {figure}")
    sys.exit(0 if passed else 1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return -1


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL in Icarus")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", help="applied to a run-time copy of the RTL (patch -p1)")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--work", default="build/own_checks/four_state")
    args = parser.parse_args()

    if args.netlist:
        return simulate(args, os.path.abspath(args.netlist), "netlist")

    try:
        with open(args.design) as design:
            files = json.load(design)["files"]
    except (OSError, ValueError, KeyError) as error:
        finish(False, f"{args.design} could not be read ({error})")
    root = os.path.dirname(os.path.abspath(args.design))
    files = [os.path.join(root, path) for path in files]
    missing = [path for path in files + ([args.patch] if args.patch else []) if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing {', '.join(missing)}")

    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    if args.patch:
        source = os.path.join(work, "source")
        for path in files:
            target = os.path.join(source, os.path.relpath(path, root))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(path, target)
        if run(["patch", "-p1", "-d", source, "-i", os.path.abspath(args.patch)], os.path.join(work, "patch.log"), 60):
            finish(False, f"{args.patch} does not apply, see {work}/patch.log")
        files = [os.path.join(source, os.path.relpath(path, root)) for path in files]

    # icarus parses neither the concurrent assertions nor the arrays of packed structs, so yosys
    # elaborates the rtl first, with processes kept as processes and the dose monitor left out
    # for its model
    files = [path for path in files if os.path.basename(path) != "dose_monitor.sv"]
    libraries = [os.path.join(PDK, kit, "lib", f"{name}.lib") for kit, name in CORNER.items()]
    libraries += [os.path.join(PDK, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in MACROS]
    libraries += [os.path.join(ROOT, "rtl", "views", "dose_monitor", "dose_monitor_typ.lib")]
    elaborated = os.path.join(work, "elaborated.v")
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang --compat=vcs --ignore-assertions {' '.join(files)} --top escalante; "
    script += f"proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), 600) or not os.path.exists(elaborated):
        finish(False, f"yosys could not elaborate the RTL, see {work}/yosys.log")
    simulate(args, elaborated, "RTL")


def simulate(args, design, kind):
    if not os.path.isfile(design) or os.path.getsize(design) == 0:
        finish(False, f"{design} is missing or empty")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    models = [os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(PDK, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(PDK, "sg13g2_sram", "verilog", f"{macro}.v") for macro in MACROS]
    models += [os.path.join(ROOT, "tb", "dose_monitor_control_pkg.sv"),
               os.path.join(ROOT, "tb", "models", "dose_monitor_model.sv")]
    binary = os.path.join(work, "bench.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_bench", "-o", binary, design,
               os.path.join(ROOT, "scripts", "physical_cells.v"), os.path.join(ROOT, "scripts", "four_state_bench.sv")]
    command += models
    if run(command, os.path.join(work, "iverilog.log"), 600) or not os.path.exists(binary):
        finish(False, f"iverilog failed, see {work}/iverilog.log")

    log = os.path.join(work, "run.log")
    status = run(["vvp", "-n", binary], log, 1200)
    with open(log) as output:
        lines = [line for line in output.read().splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print("  " + line)
    summary = next((line for line in lines if line.startswith("XCHECK cycles")), "")
    counts = re.search(r"cycles (\d+) unknown (\d+)", summary)
    passed = status == 0 and "XCHECK PASS" in lines and counts is not None
    figure = (f"{counts.group(2)} of {counts.group(1)} core cycles after reset with an unknown control output"
              if counts else "no result") + f" ({kind}), log {log}"
    finish(passed, figure)


if __name__ == "__main__":
    main()
