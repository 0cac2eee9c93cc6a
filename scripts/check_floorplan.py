#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Holds the placed block to its floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Port groups and their edges
PIN_GROUPS = {
    "clock and reset": (["core_clk", "core_rst_n"], "west"),
    "samples": (["sample_0[*]", "sample_1[*]", "sample_sync"], "west"),
    "early decisions": (["early_bits[*]", "early_valid"], "west"),
    "decoded output": (["decoded_*"], "east"),
    "register ring": (["ring_*"], "north"),
    "test": (["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"], "south"),
}
MID_HEIGHT_GROUPS = ["samples", "early decisions"]


# ---------------------------------------------------------------- Readers -----
def read_settings(path):
    """Every variable of the flow's settings, as Tcl evaluates them."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_macros(paths):
    """Size and signal pin boxes of every LEF macro."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for box in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in box))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                            "block": "CLASS BLOCK" in body}
    return macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, (y + count_y * max(step_y, 1)) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None}

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append(tuple(int(value) / units for value in match.groups()))

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (\S+)((?:\s*\( [^)]* \))*)", section.group(1)):
            name, body = match.groups()
            nets[name.replace("\\", "")] = [tuple(connection.split()) for connection in re.findall(r"\( ([^)]*) \)", body)]

    special_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        special_layers = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", section.group(1)) if int(width) > 0}

    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "special_layers": special_layers}


# ---------------------------------------------------------------- Helpers -----
def matches(name, pattern):
    """Glob match in which only * is a wildcard, so that bus brackets are literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# Boxes that only abut do not overlap; the margin absorbs the rounding of
# DEF units to microns.
def overlap(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


def pin_edge(master, orient):
    """Edge of the placed macro that carries its signal pins."""
    height = master["size"][1]
    low = sum(1 for box in master["pins"] if box[1] <= 0.01)
    high = sum(1 for box in master["pins"] if box[3] >= height - 0.01)
    lef_edge = "bottom" if low >= high else "top"
    if orient in ("FS", "S"):
        return "top" if lef_edge == "bottom" else "bottom"
    return lef_edge


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


# ---------------------------------------------------------------- Checks ------
def check_outline(report, floorplan, settings, macros):
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    report.check(near(width / height, aspect, 0.01), f"outline aspect {width / height:.3f}:1, wanted {aspect}:1")

    core = core_of(floorplan, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan["components"].values():
        master = macros.get(component["master"])
        report.check(master is not None, f"no LEF size for {component['master']}")
        if master:
            area += master["size"][0] * master["size"][1]
    utilization = area / core_area
    target = float(settings["core_utilization"])
    report.check(near(utilization, target, 0.01),
                 f"starting utilization {100 * utilization:.1f}%, wanted {100 * target:.0f}% within 1 point")
    print(f"outline {width:.2f} x {height:.2f} um ({width / height:.3f}:1), core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, starting utilization {100 * utilization:.1f}%")


def core_of(design, settings):
    """The core: the die less the flow's margins, which the rows start from."""
    die = design["die"]
    margin_x, margin_y = float(settings["die_margin_x"]), float(settings["die_margin_y"])
    rows = design["rows"]
    if not rows or min(row[0] for row in rows) < die[0] + margin_x - 1e-6 or min(row[1] for row in rows) < die[1] + margin_y - 1e-6:
        sys.exit("rows start outside the core that the settings give")
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def find_macro(design, name):
    found = [key for key, component in design["components"].items()
             if re.search(rf"(^|[./]){name}([./]macro)?$", key)]
    return found[0] if len(found) == 1 else None


def check_macros(report, placed, settings, macros):
    core = core_of(placed, settings)
    boxes = {}
    names = [f"{bank}_{half}" for bank in settings["bank_order"].split() for half in ("low", "high")]
    names += settings["reorder_order"].split()
    for name in names:
        key = find_macro(placed, name)
        if not report.check(key is not None, f"macro {name} not found"):
            continue
        component = placed["components"][key]
        wanted = "FS" if name.endswith("_high") or name == names[-1] else "N"
        report.check(component["status"] in ("FIXED", "COVER"), f"macro {name} is {component['status']}, not fixed")
        report.check(component["orient"] in ("N", "FS"),
                     f"macro {name} has orientation {ORIENTATIONS.get(component['orient'], component['orient'])}; only R0 and MX are allowed")
        report.check(component["orient"] == wanted,
                     f"macro {name} is {ORIENTATIONS.get(component['orient'], component['orient'])}, wanted {ORIENTATIONS[wanted]}")
        box = box_of(component, macros)
        boxes[name] = box
        report.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                     f"macro {name} lies outside the core")
        edge = pin_edge(macros[component["master"]], component["orient"])
        facing = "bottom" if wanted == "N" else "top"
        report.check(edge == facing, f"macro {name} has its pins on the {edge} edge, away from its channel")

    placed_blocks = [key for key, component in placed["components"].items() if macros.get(component["master"], {}).get("block")]
    report.check(len(placed_blocks) == len(names), f"{len(placed_blocks)} macros in the layout, {len(names)} expected")
    keys = sorted(boxes)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            report.check(not overlap(boxes[first], boxes[second]), f"macros {first} and {second} overlap")
    if len(boxes) != len(names):
        return boxes

    # Bank column
    banks = settings["bank_order"].split()
    channel = float(settings["bank_channel"])
    gap = float(settings["bank_pair_gap"])
    report.check(near(boxes[f"{banks[0]}_low"][3], core[3], 0.01), f"{banks[0]}_low is not flush with the north edge")
    for bank in banks:
        low, high = boxes[f"{bank}_low"], boxes[f"{bank}_high"]
        report.check(low[1] > high[1], f"{bank}_low is not above {bank}_high")
        report.check(near(low[1] - high[3], channel, 0.05), f"{bank} channel is {low[1] - high[3]:.2f} um, wanted {channel}")
        report.check(near(low[0], high[0], 0.01), f"{bank} pair is not aligned in x")
    for upper, lower in zip(banks, banks[1:]):
        spacing = boxes[f"{upper}_high"][1] - boxes[f"{lower}_low"][3]
        report.check(near(spacing, gap, 0.05), f"{upper} to {lower} spacing is {spacing:.2f} um, wanted {gap}")

    # Reorder pair
    upper, lower = settings["reorder_order"].split()
    reorder_channel = float(settings["reorder_channel"])
    report.check(near(boxes[lower][1], core[1], 0.01), f"{lower} is not flush with the south edge")
    report.check(near(boxes[upper][1] - boxes[lower][3], reorder_channel, 0.05),
                 f"reorder channel is {boxes[upper][1] - boxes[lower][3]:.2f} um, wanted {reorder_channel}")
    east = core[2] - boxes[upper][2]
    report.check(near(east, float(settings["reorder_east_gap"]), 0.5), f"reorder pair is {east:.2f} um from the east edge")
    return boxes


def check_keepouts(report, placed, settings, macros, boxes):
    halo = float(settings["macro_halo"])
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    keepouts += placed["blockages"]
    intruders = []
    for name, component in placed["components"].items():
        master = macros.get(component["master"])
        if master is None or master["block"] or component["x"] is None:
            continue
        box = box_of(component, macros)
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check(not intruders, f"{len(intruders)} cells inside macro keep-outs or blockages, such as {intruders[:3]}")
    unplaced = [name for name, component in placed["components"].items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")


def check_pins(report, placed):
    die = placed["die"]
    height = die[3] - die[1]
    for group, (patterns, edge) in PIN_GROUPS.items():
        members = [name for name in placed["pins"] if any(matches(name, pattern) for pattern in patterns)]
        if not report.check(members, f"pin group {group} has no pins"):
            continue
        for name in members:
            pin = placed["pins"][name]
            sides = {"west": near(pin["x"], die[0], 1.0), "east": near(pin["x"], die[2], 1.0),
                     "south": near(pin["y"], die[1], 1.0), "north": near(pin["y"], die[3], 1.0)}
            report.check(sides[edge], f"pin {name} ({group}) is not on the {edge} edge")
            report.check(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")
            if group in MID_HEIGHT_GROUPS:
                report.check(abs(pin["y"] - (die[1] + height / 2)) <= 0.1 * height, f"pin {name} is not at mid-height")
            if group == "register ring":
                report.check(pin["x"] >= (die[0] + die[2]) / 2, f"pin {name} is not in the north-east")


def check_layers(report, placed, settings):
    low, high = settings["min_signal_layer"], settings["max_signal_layer"]
    report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal layers {low} to {high} leave Metal1 to Metal5")
    report.check(high == "Metal5", f"top signal layer is {high}, wanted Metal5")
    report.check(settings["top_strap_layer"] == "TopMetal1", f"supply pins on {settings['top_strap_layer']}, wanted TopMetal1")
    report.check("TopMetal2" not in placed["special_layers"], "the power grid uses TopMetal2")
    grid_layers = placed["special_layers"] - {"Metal1", "Metal5", "TopMetal1"}
    report.check(not grid_layers, f"power grid shapes on {sorted(grid_layers)}")


def check_scan(report, placed, settings):
    scan_map = settings["scan_map"].split()
    plain_masters = set(scan_map[0::2])
    scan_masters = set(scan_map[1::2])
    keep = settings["scan_keep_plain"].split()
    plain = [name for name, component in placed["components"].items() if component["master"] in plain_masters]
    scan = {name for name, component in placed["components"].items() if component["master"] in scan_masters}
    stray = [name for name in plain if not any(matches(name, pattern) for pattern in keep)]
    report.check(scan, "no scan flops in the layout")
    report.check(not stray, f"{len(stray)} plain flops outside synchronizer first stages, such as {stray[:3]}")
    print(f"scan: {len(scan)} scan flops, {len(plain)} plain flops kept")

    # Chains: scan_in[i] to scan_out[i] through SCD and Q, across port buffers
    loads = defaultdict(list)
    driver = {}
    for net, connections in placed["nets"].items():
        for connection in connections:
            if connection[0] == "PIN":
                continue
            instance, pin = connection[0].replace("\\", ""), connection[1]
            if pin in ("Q", "X", "Y"):
                driver[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))
    port_net = {}
    for net, connections in placed["nets"].items():
        for connection in connections:
            if connection[0] == "PIN":
                port_net[connection[1]] = net

    def follow(net, end):
        """The next scan flop or the chain's end, through buffers only."""
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current == end:
                return "end"
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if pin == "SCD" and instance in scan:
                    return instance
                master = placed["components"].get(instance, {}).get("master", "")
                if master.startswith("sg13g2_buf") and pin == "A" and (instance, "X") in driver:
                    frontier.append(driver[(instance, "X")])
        return None

    chains = int(settings["scan_chains_core"]) + int(settings["scan_chains_ring"])
    on_chain = set()
    lengths = []
    for index in range(chains):
        end = port_net.get(f"scan_out[{index}]")
        step = follow(port_net.get(f"scan_in[{index}]"), end)
        length = 0
        while step not in (None, "end") and step not in on_chain:
            on_chain.add(step)
            length += 1
            step = follow(driver.get((step, "Q")), end)
        report.check(step == "end", f"scan chain {index} does not reach scan_out[{index}] (after {length} flops)")
        lengths.append(length)
    report.check(len(on_chain) == len(scan), f"{len(scan) - len(on_chain)} scan flops on no chain")
    print(f"scan chains: {lengths}")


# ---------------------------------------------------------------- Main --------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in settings["macro_masters"].split()]
    macros = read_lef_macros(lefs)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    report = Report()
    check_outline(report, floorplan, settings, macros)
    boxes = check_macros(report, placed, settings, macros)
    check_keepouts(report, placed, settings, macros, boxes)
    check_pins(report, placed)
    check_layers(report, placed, settings)
    check_scan(report, placed, settings)

    for failure in report.failures:
        print(f"FLOORPLAN FAIL: {failure}")
    if report.failures:
        sys.exit(1)
    print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
