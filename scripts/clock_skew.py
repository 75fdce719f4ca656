#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_NS = 0.6
CORNERS = ("slow", "typ", "fast")
CLOCKS = {
    "func": ("clk_core", "mem_clk_div", "spi_sclk", "clk_test"),
    "shift": ("shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"),
}
RESULT = re.compile(r"^SKEW (\S+) (\S+) (\S+) (.*)$", re.M)


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} clock_skew: {figure}")
    sys.exit(0 if passed else 1)


# one corner a session, because a generated clock's latency mixes corners in a session
# that holds several
def measure(odb, spef, mode, corner, work):
    environment = dict(os.environ, SKEW_ODB=os.path.abspath(odb), SKEW_MODE=mode, SKEW_WORK=os.path.abspath(work),
                       SKEW_SPEF=os.path.abspath(spef.format(corner=corner)) if spef else "",
                       SKEW_CORNER=corner, SKEW_CLOCKS=" ".join(CLOCKS[mode]))
    log = os.path.join(work, f"skew_{mode}_{corner}.log")
    with open(log, "w") as output:
        try:
            subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "clock_skew.tcl")],
                           cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return mode, corner, [], log
    with open(log) as output:
        return mode, corner, RESULT.findall(output.read()), log


def main():
    parser = argparse.ArgumentParser(description="clock arrival spread at the registers per clock")
    parser.add_argument("odb", help="database after the clock tree")
    parser.add_argument("--spef", help="parasitics, {corner} standing for slow, typ or fast; "
                        "default extracted from the wires, or estimated from placement if unrouted")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="ns")
    parser.add_argument("--work", default="build/own_checks/skew")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    spefs = [args.spef.format(corner=corner) for corner in CORNERS] if args.spef else []
    for path in [args.odb] + spefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            finish(False, f"{path} is missing or empty")
    os.makedirs(args.work, exist_ok=True)

    # a routed database is extracted once for every corner and mode
    if not args.spef:
        spef = os.path.join(os.path.abspath(args.work), "extracted.spef")
        if os.path.exists(spef):
            os.remove(spef)
        log = os.path.join(args.work, "extract.log")
        environment = dict(os.environ, EXTRACT_ODB=os.path.abspath(args.odb), EXTRACT_SPEF=spef)
        with open(log, "w") as output:
            try:
                subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "extract_spef.tcl")],
                               cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
            except subprocess.TimeoutExpired:
                finish(False, f"extraction timed out, see {log}")
        with open(log) as output:
            text = output.read()
        if "EXTRACT written" in text and os.path.exists(spef):
            args.spef = spef
        elif "EXTRACT unrouted" not in text:
            finish(False, f"extraction failed, see {log}")

    jobs = [(mode, corner) for mode in CLOCKS for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: measure(args.odb, args.spef, *job, args.work), jobs))

    worst = {}
    missing = []
    for mode, corner, rows, log in results:
        found = {clock: text for _, _, clock, text in rows}
        for clock in CLOCKS[mode]:
            text = found.get(clock, "")
            spread = re.search(r"spread (\S+)", text)
            if not spread:
                missing.append(f"{clock} at {corner} ({text or 'no result'}, {log})")
                continue
            print(f"  {mode:5} {corner:4} {clock:11} {text}")
            value = float(spread.group(1))
            if value > worst.get(clock, (-1.0, ""))[0]:
                worst[clock] = (value, corner)

    summary = ", ".join(f"{clock} {value:.3f} ({corner})" for clock, (value, corner) in worst.items())
    if missing:
        finish(False, f"no arrivals for {'; '.join(missing)}")
    over = [clock for clock, (value, _) in worst.items() if value > args.limit]
    finish(not over, f"worst spread {summary} (limit {args.limit} ns) in {args.odb}")


if __name__ == "__main__":
    main()
