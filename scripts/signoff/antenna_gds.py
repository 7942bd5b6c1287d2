#!/usr/bin/env python3
"""Antenna ratios of a level's GDS, with the metal and gates inside its macros.

The signoff command judges antennas by check_antennas, which sees a hardened
bank or an SRAM only through its abstract. This script stands in for the
nets that cross such an edge: it runs the kit's antenna deck on the GDS in a
stricter form, in which a diode or a driver protects a gate only on the
layers at which its metal already joins the gate (the kit's deck counts one
that only a higher metal joins). The strict deck is derived from the kit's
at run time, into the output folder, and is not kept in the project.

Each gate with a marker is printed once, at its location, with its worst
rule, cumulative ratio and limit. A metal ratio up to 1.1 times the limit (220 against
200) stands, as the sign-off tool's closing notes for IHP SG13G2 allow for
this deck; it is printed as standing. Any other marker is a miss, and so is
a deck that does not take the three edits, a failed or timed-out run, a
missing report or a value that cannot be read.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (pattern, replacement, expected matches) applied to the kit's antenna deck
EDITS = [
    # the diode flag is never set, so every gate is judged without a diode
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's ratio sees the diodes joined at that layer
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_VALUES = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_VALUES = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
STANDING_FACTOR = 1.1


class CheckError(Exception):
    pass


def strict_deck(kit_deck, deck_dir):
    text = open(kit_deck).read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != expected:
            raise CheckError(f"the kit's deck took {count} edits of /{pattern}/, not {expected}")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", lambda _m: f"script_dir = '{deck_dir}'", text)
    if count != 1:
        raise CheckError(f"the kit's deck has {count} script_dir lines, not 1")
    return text


def limits(deck_dir):
    rules = json.load(open(os.path.join(deck_dir, "sg13g2_tech_default.json")))
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("Ant_b", "Ant_d"):
                    found[key] = float(value)
                walk(value)

    walk(rules)
    if set(found) != {"Ant_b", "Ant_d"}:
        raise CheckError(f"the kit's rule values lack {sorted({'Ant_b', 'Ant_d'} - set(found))}")
    return found["Ant_b"], found["Ant_d"]


def read_values(item):
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon:") or text.startswith("box:"):
            polygon = text
            continue
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if not match:
            raise CheckError(f"a marker value cannot be read: {text!r}")
        values[match.group(1)] = float(match.group(2))
    if polygon is None:
        raise CheckError("a marker has no shape")
    points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
    if not points:
        raise CheckError(f"a marker's shape cannot be read: {polygon!r}")
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    return values, (x, y)


def cumulative(values, names, layer_index):
    missing = [n for n in names[: layer_index + 1] if n not in values]
    if missing:
        raise CheckError(f"a marker lacks the values {missing}")
    return sum(values[n] for n in names[: layer_index + 1])


def judge(report, metal_limit, via_limit):
    """Markers grouped by gate: each gate once, with its worst marker."""
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report} has no items section")
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values, (x, y) = read_values(item)
        rule = category.split("_", 1)
        if len(rule) == 2 and rule[0] == "Ant.b" and rule[1] in METALS:
            ratio = cumulative(values, METAL_VALUES, METALS.index(rule[1]))
            limit = metal_limit
            stands = ratio <= STANDING_FACTOR * limit
        elif len(rule) == 2 and rule[0] == "Ant.d" and rule[1] in VIAS:
            ratio = cumulative(values, VIA_VALUES, VIAS.index(rule[1]))
            limit = via_limit
            stands = False
        else:
            ratio = None
            limit = None
            stands = False
        gate = gates.setdefault((round(x, 3), round(y, 3)), {"stands": True, "markers": []})
        gate["stands"] = gate["stands"] and stands
        gate["markers"].append((category, ratio, limit))
    misses = 0
    standing = 0
    lines = []
    for (x, y), gate in sorted(gates.items()):
        worst = max(gate["markers"], key=lambda m: -1 if m[1] is None else m[1] / m[2])
        category, ratio, limit = worst
        figure = "-" if ratio is None else f"{ratio:.1f} against {limit:.0f}"
        verdict = "stands" if gate["stands"] else "MISS"
        rules = ", ".join(m[0] for m in gate["markers"])
        lines.append(f"  {verdict:6} gate at ({x:.2f}, {y:.2f}) um: {category} {figure} (markers {rules})")
        if gate["stands"]:
            standing += 1
        else:
            misses += 1
    return misses, standing, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    args = parser.parse_args()
    name = f"antenna_gds {args.top}"
    try:
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        deck_dir = os.path.join(os.environ["PDK_ROOT"], KIT_DECKS)
        if not os.path.isfile(args.gds):
            raise CheckError(f"no GDS: {args.gds}")
        os.makedirs(args.out, exist_ok=True)
        deck = os.path.join(args.out, "strict_antenna.drc")
        report = os.path.join(args.out, "antenna.lyrdb")
        log = os.path.join(args.out, "antenna.log")
        for path in (deck, report, log):
            if os.path.exists(path):
                os.remove(path)
        with open(deck, "w") as handle:
            handle.write("# Derived at run time from the kit's antenna deck by scripts/signoff/antenna_gds.py\n")
            handle.write(strict_deck(os.path.join(deck_dir, "antenna.drc"), deck_dir))
        metal_limit, via_limit = limits(deck_dir)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"threads={args.threads}"]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the deck did not finish in {args.timeout} s; log {log}")
        if result.returncode != 0:
            raise CheckError(f"klayout exited with {result.returncode}; log {log}")
        if not os.path.isfile(report):
            raise CheckError(f"klayout wrote no report; log {log}")
        misses, standing, lines = judge(report, metal_limit, via_limit)
    except (CheckError, ET.ParseError, OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    for line in lines:
        print(line)
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} {name}: {misses} gates over a limit, {standing} gates standing "
          f"within {STANDING_FACTOR:.1f} x {metal_limit:.0f}; report {report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
