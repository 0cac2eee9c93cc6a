#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py
# Supply feed points at the chip's TopMetal2 crossings
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

# ---------------------------------------------------------------- Chip plan ---
# TopMetal2 straps run east to west, VSS and VDD alternating, with one TopVia2
# array at each crossing of a TopMetal1 strap of the same net.
CHIP_LAYER    = "TopMetal2"
CHIP_CUT      = "TopVia2"
PITCH_UM      = 75.6
WIDTH_UM      = 12.0
OFFSET_UM     = 18.9

OUTPUT        = "signoff/cloncurry_sova_erasure_power.toml"


def fail(message):
    sys.exit(f"power_sources: {message}")


# ---------------------------------------------------------------- Readers -----
def read_straps(path, layer, nets):
    """DEF units, die area and the upright straps of each supply net on one layer."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} has no units, die area or SPECIALNETS section")
    die = [int(value) for value in die.groups()]

    straps = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, body = entry.groups()
        if name not in nets:
            continue
        straps[name] = []
        for segment in re.split(r"\s(?=(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) )", body):
            if not re.search(rf"\b{layer}\b", segment):
                continue
            shape = re.fullmatch(
                rf"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) {layer} (\d+) \+ SHAPE STRIPE "
                r"\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", segment.strip())
            if not shape:
                fail(f"unparsed {layer} wire of {name}: {segment.strip()[:100]}")
            width, x0, y0, x1, y1 = shape.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                fail(f"{layer} wire of {name} at y {int(y0) / int(units.group(1))} is not upright")
            low, high = sorted((int(y0), int(y1)))
            straps[name].append((int(x0), low, high, int(width)))

    for name in nets:
        if not straps.get(name):
            fail(f"{path} has no {layer} strap on {name}")
    return int(units.group(1)), die, straps


def read_cut_rules(path, cut, metal):
    """Width, spacing and enclosure of a cut layer, and the width and spacing of the metal above."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()

    def layer_body(name):
        body = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
        if not body:
            fail(f"{path} has no layer {name}")
        return body.group(1)

    def values(body, pattern, name):
        match = re.search(pattern, body, re.M)
        if not match:
            fail(f"{path}: no '{pattern}' in layer {name}")
        return [float(value) for value in match.groups()]

    cut_body = layer_body(cut)
    metal_body = layer_body(metal)
    rules = {
        "cut_width":       values(cut_body, r"^\s*WIDTH\s+([\d.]+) ;", cut)[0],
        "cut_spacing":     values(cut_body, r"^\s*SPACING\s+([\d.]+) ;", cut)[0],
        "enclosure_below": max(values(cut_body, r"^\s*ENCLOSURE BELOW ([\d.]+) ([\d.]+) ;", cut)),
        "enclosure_above": max(values(cut_body, r"^\s*ENCLOSURE ABOVE ([\d.]+) ([\d.]+) ;", cut)),
        "metal_width":     values(metal_body, r"^\s*WIDTH\s+([\d.]+) ;", metal)[0],
        "metal_spacing":   values(metal_body, r"^\s*SPACING\s+([\d.]+) ;", metal)[0],
    }

    # Wide-metal spacing: the largest entry of the table row for this width
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([\d.\s]+?)((?:WIDTH [\d.\s]+)+);", metal_body)
    rules["wide_spacing"] = []
    if table:
        for row in re.findall(r"WIDTH ([\d.]+)((?:\s+[\d.]+)+)", table.group(2)):
            rules["wide_spacing"].append((float(row[0]), max(float(value) for value in row[1].split())))
    return rules


def cuts_across(span, rules):
    room = span - 2 * max(rules["enclosure_below"], rules["enclosure_above"])
    return int((room + rules["cut_spacing"]) // (rules["cut_width"] + rules["cut_spacing"]))


# ---------------------------------------------------------------- Crossings ---
def crossings(units, die, straps, nets, pitch, width, offset):
    """Feed points of each net and the problems of the plan."""
    problems = []
    points = {name: [] for name in nets}
    reached = {name: set() for name in nets}
    half = width // 2

    for index, name in enumerate(nets):
        centre = offset + index * pitch // 2
        while centre - pitch + half > die[1]:
            centre -= pitch
        while centre - half < die[3]:
            partial = []
            for number, (x, low, high, _) in enumerate(straps[name]):
                if centre - half >= low and centre + half <= high:
                    points[name].append((x, centre))
                    reached[name].add(number)
                elif centre + half > low and centre - half < high:
                    partial.append(x / units)
            if partial:
                problems.append(f"{name} strap at y {centre / units:.3f} only partly crosses {len(partial)} "
                                f"of the block's straps (x {min(partial):.3f} to {max(partial):.3f})")
            centre += pitch

    for name in nets:
        for number, (x, low, high, _) in enumerate(straps[name]):
            if number not in reached[name]:
                problems.append(f"{name} strap at x {x / units:.3f} (y {low / units:.3f} to {high / units:.3f}) "
                                f"has no crossing")
    return points, problems


# ---------------------------------------------------------------- Output ------
def write_fragment(path, points, units, layer, plan, source):
    lines = [
        "# " + "-" * 77,
        f"# {os.path.basename(path)}",
        "# Feed points generated by scripts/power_sources.py",
        "# " + "-" * 77,
        "",
        *[f"# {line}" for line in plan],
        f"# Straps read from {source}",
        "",
        "[power]",
    ]
    for name, feeds in points.items():
        lines.append(f"sources.{name} = [")
        for x, y in sorted(feeds, key=lambda point: (point[1], point[0])):
            lines.append(f"  [\"{layer}\", {x / units:.3f}, {y / units:.3f}],")
        lines.append("]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def", help="routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="between straps of one net, um")
    parser.add_argument("--width", type=float, default=WIDTH_UM, help="chip strap width, um")
    parser.add_argument("--offset", type=float, default=OFFSET_UM,
                        help="centre of a ground strap above the block's lower edge, um; the plan repeats at the pitch")
    parser.add_argument("--out", default=OUTPUT)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layer = settings["top_strap_layer"]
    nets = [settings["ground_net"], settings["supply_net"]]
    units, die, straps = read_straps(args.def_path, layer, nets)
    rules = read_cut_rules(settings["tech_lef"], CHIP_CUT, CHIP_LAYER)

    # Plan in DEF units
    pitch = round(args.pitch * units)
    width = round(args.width * units)
    offset = round(args.offset * units) + die[1]
    if pitch % 2 or width % 2:
        fail("pitch and width must be even in DEF units, so that every centre stays on the grid")

    # Chip straps against the kit's rules
    problems = []
    gap = (pitch // 2 - width) / units
    spacing = max([rules["metal_spacing"]] + [value for limit, value in rules["wide_spacing"] if args.width >= limit])
    if args.width < rules["metal_width"]:
        problems.append(f"{CHIP_LAYER} strap width {args.width} is under the minimum {rules['metal_width']}")
    if gap < spacing:
        problems.append(f"{CHIP_LAYER} straps are {gap:.3f} apart, under the spacing {spacing}")
    strap_width = min(strap[3] for name in nets for strap in straps[name]) / units
    rows = cuts_across(args.width, rules)
    columns = cuts_across(strap_width, rules)
    if rows < 1 or columns < 1:
        problems.append(f"no {CHIP_CUT} fits a {strap_width} x {args.width} crossing")

    points, found = crossings(units, die, straps, nets, pitch, width, offset)
    problems += found

    # The chip may place the block mirrored (MX), and the same plan must serve it there.
    top = die[1] + die[3]
    mirrored = {name: [(x, top - high, top - low, wide) for x, low, high, wide in straps[name]] for name in nets}
    _, found = crossings(units, die, mirrored, nets, pitch, width, offset)
    problems += [f"MX: {problem}" for problem in found]
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        fail("plan rejected, nothing written")

    plan = [f"{CHIP_LAYER} straps {args.width:g} um wide and {args.pitch:g} um apart on each net,",
            f"{nets[0]} at y {args.offset:g} um and {nets[1]} at y {args.offset + args.pitch / 2:g} um "
            f"from the block's lower edge,",
            f"{CHIP_CUT} array of {columns} x {rows} cuts at each crossing"]
    write_fragment(args.out, points, units, layer, plan, args.def_path)
    print(f"power_sources: {' '.join(plan)}")
    for name in nets:
        print(f"power_sources: {name} {len(points[name])} feed points on {len(straps[name])} straps")
    print(f"power_sources: wrote {args.out}")


if __name__ == "__main__":
    main()
