#!/usr/bin/env python3
"""Antenna ratios on the GDS, with the metal and gates inside the hardened blocks.

Runs the kit's KLayout antenna deck with three changes, made at run time in a copy outside
the repository:
- no net counts as protected as a whole because a diode lies somewhere on it;
- each layer's ratio counts as zero where a diode or a driver's diffusion of more than
  0.16 um2 is joined to the gate through the metal up to that layer, and as the layer's area
  over the gate area where none is;
- the deck's own folder is named, so that it finds its rule values.
A driver or a diode then protects a gate only from the metal layer that joins it, which is the
way the charge reaches the gate while the wafer is processed. The router's check
(check_antennas) cannot see this for the SRAMs and the dose monitor: it reads their pins'
antenna figures from their LEF and never their inner metal.

Every marker of the deck is a miss. The cumulative limit is the technology LEF's ratio of 200
(the deck's Ant_b).
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "libs.tech/klayout/tech/drc/rule_decks"

# (pattern, replacement, description): each must match at least once in the kit's deck
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", "the net-wide diode flag"),
    (r"\{ var =>", '{ "d" => diode, var =>', "the diode in each layer's evaluation"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", "the layer ratio zeroed where a diode joins"),
    (r"(?m)^ *script_dir = .*$", None, "the deck's folder"),
]


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} antenna_gds: {figure}")
    sys.exit(0 if passed else 1)


def strict_deck(kit_dir, out_path):
    with open(os.path.join(kit_dir, "antenna.drc")) as source:
        text = source.read()
    for pattern, replacement, description in CHANGES:
        if replacement is None:
            replacement = f"  script_dir = '{kit_dir}'"
        text, count = re.subn(pattern, lambda _match: replacement, text)
        if count == 0:
            finish(False, f"the kit's antenna deck no longer has {description} ({pattern})")
    with open(out_path, "w") as deck:
        deck.write(text)


# the cumulative ratio that each step of Ant.b and Ant.e judges
STEP_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}


def markers(report):
    """Rule names and [(category, (x, y), ratio)] from a KLayout report database."""
    tree = ElementTree.parse(report)
    root = tree.getroot()
    names = [category.findtext("name") for category in root.iter("category")]
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        where = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            named = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if named:
                values[named.group(1)] = float(named.group(2))
                continue
            if text.startswith(("polygon", "box")):
                coords = [float(n) for n in re.findall(r"-?[0-9]+(?:\.[0-9]+)?", text)]
                xs, ys = coords[0::2], coords[1::2]
                if xs and ys:
                    where = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if where is None:
            raise ValueError(f"a {category} marker without a location")
        step = category.split("_", 1)[1] if "_" in category else ""
        ratio = values.get(STEP_RATIO.get(step, ""))
        if ratio is None and values:
            ratio = max(values.values())
        found.append((category, where, ratio))
    return names, found


def main():
    parser = argparse.ArgumentParser(description="antenna ratios on the GDS, blocks included")
    parser.add_argument("gds")
    parser.add_argument("--top", default="escalante")
    parser.add_argument("--work", default="build/own_checks/antenna_gds")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        finish(False, f"{args.gds} is missing or empty")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        finish(False, "PDK_ROOT is not set")
    kit_dir = os.path.join(kit, "ihp-sg13g2", DECK_DIR)
    if not os.path.isfile(os.path.join(kit_dir, "antenna.drc")):
        finish(False, f"no antenna deck in {kit_dir}")

    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    strict_deck(kit_dir, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}.deck"]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        finish(False, f"klayout ended with {result.returncode} (log {log})")
    if not os.path.isfile(report):
        finish(False, f"klayout wrote no report (log {log})")
    try:
        names, found = markers(report)
    except (ElementTree.ParseError, ValueError) as error:
        finish(False, f"{report} could not be read ({error})")
    if not any(name.startswith("Ant.") for name in names):
        finish(False, f"{report} holds no antenna rule")

    # one line for each gate: its worst step and ratio, and the steps that flag it
    gates = {}
    for category, where, ratio in found:
        gates.setdefault(where, []).append((category, ratio))
    for where in sorted(gates):
        steps = gates[where]
        worst = max(steps, key=lambda step: -1.0 if step[1] is None else step[1])
        ratio = "no ratio" if worst[1] is None else f"ratio {worst[1]:.1f}"
        print(f"antenna_gds: gate at ({where[0]:.2f}, {where[1]:.2f}) um: {ratio} at {worst[0]}, "
              f"flagged at {', '.join(step[0] for step in steps)}")
    rules = len([name for name in names if name and name.startswith("Ant.")])
    summary = (f"{len(gates)} gates with {len(found)} markers over {rules} rule steps "
               f"on {os.path.basename(args.gds)}")
    finish(not found, summary)


if __name__ == "__main__":
    main()
