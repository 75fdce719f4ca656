#!/usr/bin/env python3
import argparse
import csv
import math
import os
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLACK_COUNT = 50
CAPACITANCE_COUNT = 50
LONGEST_COUNT = 100
DETOUR_LIMIT = 1.5


def fail(message):
    print(f"net_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def ratio(top, bottom):
    if top is None or not bottom:
        return None
    return top / bottom


def measure(odb, guides, spef, work):
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, "nets.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CORRELATION_ODB=os.path.abspath(odb), CORRELATION_GUIDES=os.path.abspath(guides),
                       CORRELATION_SPEF=os.path.abspath(spef) if spef else "", CORRELATION_WORK=os.path.abspath(work))
    log = os.path.join(work, "openroad.log")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit",
                                     os.path.join(ROOT, "scripts", "net_correlation.tcl")],
                                    cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"OpenROAD timed out, see {log}")
    with open(log) as output:
        log_text = output.read()
    if result.returncode != 0 or "CORRELATION written" not in log_text or not os.path.exists(table):
        fail(f"OpenROAD ended with code {result.returncode} before writing its table, see {log}")
    with open(table) as source:
        nets = list(csv.DictReader(source, delimiter="\t"))
    with open(os.path.join(work, "macros.tsv")) as source:
        macros = list(csv.DictReader(source, delimiter="\t"))
    return nets, macros


def derive(record, macros, routed_database, timed):
    net = {"net": record["net"]}
    net["estimate"] = number(record["estimate"])
    net["global"] = number(record["guide"])
    net["routed"] = number(record["routed"])
    net["detour"] = ratio(net["routed"], net["estimate"])
    net["global_ratio"] = ratio(net["global"], net["estimate"])
    net["capacitance"] = number(record["capacitance"])
    net["limit"] = number(record["limit"])
    net["capacitance_ratio"] = ratio(net["capacitance"], net["limit"])
    net["slack"] = number(record["slack"])
    if net["slack"] is not None and math.isinf(net["slack"]):
        net["slack"] = None
    net["driver"] = record["driver"]
    net["driver_master"] = record["driver_master"]
    net["driver_xy"] = record["driver_xy"]
    net["loads"] = int(record["loads"])
    net["far_load"] = record["far_load"]
    net["far_xy"] = record["far_xy"]
    net["far_distance"] = number(record["far_distance"])

    # macros under the pins' bounding box
    box = [float(value) for value in record["box"].split()]
    net["box"] = box
    net["macros"] = []
    if box:
        for macro in macros:
            outline = [float(macro[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
            if box[0] < outline[2] and outline[0] < box[2] and box[1] < outline[3] and outline[1] < box[3]:
                net["macros"].append(macro["instance"].replace("\\", ""))

    notes = []
    unusual = []
    if record["drivers"] == "0":
        unusual.append("no driver")
    elif record["drivers"] != "1":
        unusual.append(f"{record['drivers']} drivers")
    if net["loads"] == 0:
        unusual.append("no loads")
    if record["unlocated"]:
        unusual.append(f"pins without location: {record['unlocated']}")
    spread = box and (box[2] > box[0] or box[3] > box[1])
    if spread and not net["estimate"]:
        unusual.append("no placement estimate")
    if record["guide_state"] == "absent":
        unusual.append("not in the global route database")
    elif record["guide_state"] == "none":
        unusual.append("no global route")
    if routed_database and net["routed"] is None:
        unusual.append("no detailed route")
    if timed:
        if record["in_spef"] == "0":
            unusual.append("not in the SPEF")
        if record["constant"] in ("0", "1"):
            notes.append(f"constant {record['constant']}")
        elif record["driver"] and net["limit"] is None:
            unusual.append("no capacitance limit")
        if record["driver"] and net["slack"] is None and record["constant"] not in ("0", "1"):
            notes.append("unconstrained")
    if record["special"] == "1":
        notes.append("special net")
    net["clock"] = record["clock"] == "1"
    if net["clock"]:
        notes.append("clock")
    net["unusual"] = unusual
    net["notes"] = notes + unusual
    return net


def text(value, digits=1):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def row(net, extra):
    box = net["box"]
    return extra + [
        net["net"], text(net["slack"], 3), text(net["capacitance"]), text(net["limit"]),
        text(net["capacitance_ratio"], 2), text(net["estimate"]), text(net["global"]), text(net["routed"]),
        text(net["global_ratio"], 2), text(net["detour"], 2), net["driver"], net["driver_master"], net["driver_xy"],
        net["loads"], " ".join(f"{value:.1f}" for value in box), net["far_load"], net["far_xy"],
        text(net["far_distance"]), " ".join(net["macros"]), "; ".join(net["notes"])]


COLUMNS = ["net", "slack_ns", "capacitance_ff", "limit_ff", "capacitance_ratio", "estimate_um", "global_um",
           "routed_um", "global_ratio", "detour_ratio", "driver", "driver_master", "driver_xy_um", "loads",
           "pin_box_um", "farthest_load", "farthest_xy_um", "farthest_um", "macros_in_pin_box", "notes"]


def spread_line(name, values):
    values = [value for value in values if value is not None]
    if not values:
        return f"{name}: none measured"
    over = sum(1 for value in values if value > DETOUR_LIMIT)
    return (f"{name}: median {statistics.median(values):.2f}, worst {max(values):.2f}, "
            f"{over} of {len(values)} over {DETOUR_LIMIT}")


def main():
    parser = argparse.ArgumentParser(description="placement estimate, global route, detailed route and extracted "
                                     "capacitance of each net, for the worst and the longest nets")
    parser.add_argument("mode", choices=("timing", "length"),
                        help="timing: worst nets by slack and by capacitance; length: longest nets by estimate")
    parser.add_argument("results", help="flow results folder")
    parser.add_argument("output", help="folder for the tables and the summary")
    args = parser.parse_args()

    guides = os.path.join(args.results, "5_1_grt.odb")
    final = os.path.join(args.results, "6_final.odb")
    spef = os.path.join(args.results, "6_final.spef")
    if args.mode == "timing":
        required = [guides, final, spef]
    else:
        required = [guides]
    for path in required:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    routed = os.path.isfile(final) and os.path.getsize(final) > 0
    odb = final if routed else guides
    timed = args.mode == "timing"

    work = os.path.join(args.output, args.mode)
    records, macros = measure(odb, guides, spef if timed else "", work)
    nets = [derive(record, macros, routed, timed) for record in records]

    summary = [f"net correlation, {args.mode}",
               f"database {odb}", f"global route {guides}"]
    if timed:
        summary.append(f"parasitics {spef}, slow corner, functional constraints")
    summary.append(f"nets {len(nets)}, with a global route {sum(1 for net in nets if net['global'] is not None)}, "
                   f"routed {sum(1 for net in nets if net['routed'] is not None)}")
    totals = [("estimate", "estimate"), ("global route", "global"), ("detailed route", "routed")]
    summary.append("total length (um): " + ", ".join(
        f"{name} {sum(net[key] or 0.0 for net in nets):.0f}" for name, key in totals))

    if timed:
        # A clock net carries the slack of every path that it launches, so it is left out.
        constrained = [net for net in nets if net["slack"] is not None and net["driver"] and not net["clock"]]
        by_slack = sorted(constrained, key=lambda net: (net["slack"], -(net["capacitance_ratio"] or 0.0)))
        limited = [net for net in nets if net["capacitance_ratio"] is not None]
        by_capacitance = sorted(limited, key=lambda net: -net["capacitance_ratio"])
        if not by_slack or not by_capacitance:
            fail(f"no net has a slack or a capacitance limit, see {os.path.join(work, 'openroad.log')}")
        path = os.path.join(args.output, "worst_nets.csv")
        with open(path, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["list", "rank"] + COLUMNS)
            for rank, net in enumerate(by_slack[:SLACK_COUNT], 1):
                writer.writerow(row(net, ["slack", rank]))
            for rank, net in enumerate(by_capacitance[:CAPACITANCE_COUNT], 1):
                writer.writerow(row(net, ["capacitance", rank]))
        negative = [net for net in constrained if net["slack"] < 0]
        over = [net for net in limited if net["capacitance_ratio"] > 1]
        summary.append(f"worst slack {by_slack[0]['slack']:.3f} ns at {by_slack[0]['driver']}, "
                       f"{len(negative)} data nets with negative slack, "
                       f"{len(over)} drivers over their capacitance limit")
        for name, chosen in (("slack", by_slack[:SLACK_COUNT]), ("capacitance", by_capacitance[:CAPACITANCE_COUNT])):
            summary.append(f"worst {len(chosen)} by {name}")
            summary.append("  " + spread_line("detour ratio (routed / estimate)", [net["detour"] for net in chosen]))
            summary.append("  " + spread_line("global route / estimate", [net["global_ratio"] for net in chosen]))
            summary.append(f"  estimate {sum(net['estimate'] or 0 for net in chosen):.0f} um, routed "
                           f"{sum(net['routed'] or 0 for net in chosen):.0f} um, extracted "
                           f"{sum(net['capacitance'] or 0 for net in chosen):.0f} fF")
    else:
        longest = sorted(nets, key=lambda net: -(net["estimate"] or 0.0))[:LONGEST_COUNT]
        path = os.path.join(args.output, "longest_nets.csv")
        with open(path, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["rank"] + COLUMNS)
            for rank, net in enumerate(longest, 1):
                writer.writerow(row(net, [rank]))
        summary.append(f"longest {len(longest)} by estimate, {longest[-1]['estimate']:.0f} to "
                       f"{longest[0]['estimate']:.0f} um")
        summary.append("  " + spread_line("global route / estimate", [net["global_ratio"] for net in longest]))
        if routed:
            summary.append("  " + spread_line("detour ratio (routed / estimate)", [net["detour"] for net in longest]))
        else:
            summary.append("  detour ratio (routed / estimate): not measured, no detailed route")

    # unusual readings
    unusual = [net for net in nets if net["unusual"]]
    reasons = {}
    for net in unusual:
        for reason in net["unusual"]:
            key = reason.split(":")[0]
            reasons[key] = reasons.get(key, 0) + 1
    with open(os.path.join(args.output, f"unusual_{args.mode}.csv"), "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(COLUMNS)
        for net in unusual:
            writer.writerow(row(net, []))
    summary.append(f"nets with an unusual reading: {len(unusual)}" +
                   "".join(f"\n  {reason}: {count}" for reason, count in sorted(reasons.items())))
    summary.append(f"tables {path}, {os.path.join(args.output, f'unusual_{args.mode}.csv')}")

    with open(os.path.join(args.output, f"summary_{args.mode}.txt"), "w") as target:
        target.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
