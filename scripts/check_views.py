#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Holds the hand-off views to the database and flat timing
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PIN_GROUPS, matches, read_settings  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ---------------------------------------------------------------- Targets -----
MODES              = ["func", "shift"]
CORNERS            = ["slow", "typ", "fast"]
NOMINAL            = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
OBSTRUCTED_LAYERS  = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER       = "TopMetal1"
CHIP_LAYER         = "TopMetal2"
OUTPUT_LOAD_PF     = 0.020
TOLERANCE_NS       = 0.010

# Timed port groups and the clock of each
TIMED_GROUPS = {
    "samples":          (["sample_0[*]", "sample_1[*]", "sample_sync"], "core_clk"),
    "early decisions":  (["early_bits[*]", "early_valid"], "core_clk"),
    "decoded output":   (["decoded_*"], "core_clk"),
    "ring input":       (["ring_in_*"], "ring_clk"),
    "ring output":      (["ring_out_*"], "ring_clk"),
    "core scan input":  ([f"scan_in[{chain}]" for chain in range(7)], "core_clk"),
    "core scan output": ([f"scan_out[{chain}]" for chain in range(7)], "core_clk"),
    "ring scan input":  (["scan_in[7]"], "ring_clk"),
    "ring scan output": (["scan_out[7]"], "ring_clk"),
}

# Port budgets of the core clock in function mode: (group, kind, delay); the
# period and the sample and early budgets come from the release's settings
CORE_UNCERTAINTY_NS = 0.2
DECODED_BUDGET_NS   = 3.2


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, condition, message):
        print(f"{'PASS' if condition else 'FAIL'} {name:<16} {message}")
        if not condition:
            self.failures.append(name)
        return condition

    def note(self, name, message):
        print(f"INFO {name:<16} {message}")


# ---------------------------------------------------------------- LEF ---------
def read_lef(path):
    """Die size, pins and obstructions of the one macro, in database units."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    lef = {"macros": [], "pins": {}, "obstructions": [], "units": None}
    stack = ["library"]
    pin = layer = None
    with open(path) as handle:
        lines = handle.readlines()
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}: cannot parse '{raw.strip()}'"
        state, key = stack[-1], words[0]
        statement = words[-1] == ";"

        def number_at(index):
            try:
                return float(words[index])
            except (IndexError, ValueError):
                raise Failure(where) from None

        def dbu(value):
            if not lef["units"]:
                raise Failure(f"{path}:{number}: coordinates before DATABASE MICRONS")
            return round(value * lef["units"])

        if key == "END":
            if len(words) > 2 or state == "library" and words[1:] != ["LIBRARY"]:
                raise Failure(where)
            stack.pop()
            if state == "library":
                break
        elif state == "library" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement:
            pass
        elif state == "library" and key == "UNITS" and len(words) == 1:
            stack.append("units")
        elif state == "units" and words[:2] == ["DATABASE", "MICRONS"] and statement:
            lef["units"] = int(number_at(2))
        elif state == "library" and key == "MACRO" and len(words) == 2:
            lef["macros"].append(words[1])
            stack.append("macro")
        elif state == "macro" and key == "FOREIGN" and statement:
            lef["foreign"] = (words[1], number_at(2), number_at(3))
        elif state == "macro" and key == "CLASS" and statement:
            lef["class"] = words[1]
        elif state == "macro" and key == "SIZE" and statement and words[2] == "BY":
            lef["size"] = (dbu(number_at(1)), dbu(number_at(3)))
        elif state == "macro" and key in ("ORIGIN", "SYMMETRY") and statement:
            pass
        elif state == "macro" and key == "PIN" and len(words) == 2:
            pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": [], "antenna": {}})
            stack.append("pin")
        elif state == "macro" and key == "OBS" and len(words) == 1:
            stack.append("obs")
            layer = None
        elif state == "pin" and key in ("DIRECTION", "USE") and statement and len(words) == 3:
            pin[key.lower()] = words[1]
        elif (state == "pin" and key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and statement
              and len(words) == 5 and words[2] == "LAYER" and key not in pin["antenna"]):
            pin["antenna"][key] = (number_at(1), words[3])
        elif state == "pin" and key == "PORT" and len(words) == 1:
            stack.append("port")
            layer = None
        elif state in ("port", "obs") and key == "LAYER" and statement and len(words) == 3:
            layer = words[1]
        elif state in ("port", "obs") and key == "RECT" and statement and len(words) == 6 and layer:
            box = tuple(dbu(number_at(index)) for index in range(1, 5))
            shape = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            (pin["shapes"] if state == "port" else lef["obstructions"]).append(shape)
        else:
            raise Failure(where)
    if stack:
        raise Failure(f"{path}: ends inside {stack[-1]}")
    if lef["macros"] != ["cloncurry_sova"]:
        raise Failure(f"{path}: macros {lef['macros']}, wanted cloncurry_sova alone")
    return lef


# ---------------------------------------------------------------- Liberty -----
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens_of(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    found, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failure(f"{path}: cannot read the text at '{text[position:position + 40].strip()}'")
            break
        quoted, mark, word = match.groups()
        found.append(("word", quoted[1:-1]) if quoted else ("mark", mark) if mark else ("word", word))
        position = match.end()
    return found


def read_liberty(path):
    """The library as nested groups: kind, names, attributes and groups."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        tokens = tokens_of(handle.read(), path)
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends early")
        token = tokens[position]
        if kind and token[0] != kind or value and token[1] != value:
            raise Failure(f"{path}: '{token[1]}' where {value or kind} was expected (token {position})")
        position += 1
        return token[1]

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def statements(group):
        while peek() != "}":
            key = take("word")
            if peek() == ":":
                take("mark", ":")
                group["attributes"][key] = take("word")
                if peek() == ";":
                    take()
                continue
            take("mark", "(")
            values = []
            while peek() != ")":
                values.append(take("word"))
                if peek() == ",":
                    take()
            take("mark", ")")
            if peek() == "{":
                take()
                child = {"kind": key, "names": values, "attributes": {}, "groups": []}
                statements(child)
                take("mark", "}")
                group["groups"].append(child)
            else:
                group["attributes"][key] = values
                if peek() == ";":
                    take()

    take("word", "library")
    take("mark", "(")
    name = take("word")
    take("mark", ")")
    take("mark", "{")
    library = {"kind": "library", "names": [name], "attributes": {}, "groups": []}
    statements(library)
    take("mark", "}")
    if position != len(tokens):
        raise Failure(f"{path}: text after the library")
    return library


def numbers(values, path):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]
    except ValueError:
        raise Failure(f"{path}: values {values} are not numbers") from None


def table_value(table, load, path):
    values = numbers(table["attributes"].get("values", []), path)
    if len(values) == 1:
        return values[0]
    index = numbers(table["attributes"].get("index_1", []), path)
    if len(index) != len(values) or len(index) < 2:
        raise Failure(f"{path}: a table with {len(index)} loads and {len(values)} values")
    upper = next((i for i in range(1, len(index)) if index[i] >= load), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def model_pins(library, path):
    """{pin: direction, capacitance and {(clock, kind): ns}} of the cell's pins."""
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["names"] for cell in cells] != [["cloncurry_sova"]]:
        raise Failure(f"{path}: cells {[cell['names'] for cell in cells]}, wanted cloncurry_sova alone")
    members, supplies = [], {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pg_pin":
            supplies[group["names"][0]] = group["attributes"].get("pg_type")
        elif group["kind"] == "pin":
            members.append(group)
        elif group["kind"] == "bus":
            members += [pin for pin in group["groups"] if pin["kind"] == "pin"]
    pins = {}
    for pin in members:
        name = pin["names"][0]
        try:
            capacitance = float(pin["attributes"]["capacitance"])
        except (KeyError, ValueError):
            raise Failure(f"{path}: pin {name} has no capacitance") from None
        arcs = {}
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin", name)
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                figures = [table_value(tables[key], 0.0, path) for key in ("rise_constraint", "fall_constraint") if key in tables]
                kind = kind.split("_")[0]
            elif kind == "rising_edge":
                load = capacitance + OUTPUT_LOAD_PF
                figures = [table_value(tables[key], load, path) for key in ("cell_rise", "cell_fall") if key in tables]
                kind = "clock-to-output"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figures = [table_value(tables[key], 0.0, path) for key in ("cell_rise", "cell_fall") if key in tables]
                kind = kind.split("_")[0] + " insertion"
            else:
                raise Failure(f"{path}: pin {name} has a timing type {kind} that the check does not know")
            if not figures:
                raise Failure(f"{path}: pin {name} has a {kind} arc without values")
            combine = min if kind == "min insertion" else max
            arcs[(clock, kind)] = combine(figures + ([arcs[(clock, kind)]] if (clock, kind) in arcs else []))
        pins[name] = {"direction": pin["attributes"].get("direction"), "capacitance": capacitance, "arcs": arcs}
    return pins, supplies


# ---------------------------------------------------------------- Database ----
DATABASE_SCRIPT = """
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {
  puts "PIN [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "SHAPE [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
  puts "PORTNET [$bterm getName] [$net getName]"
  foreach iterm [$net getITerms] {
    puts "CELLPIN [$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
  }
}
puts "END"
"""

FLAT_SCRIPT = """
source flow/common.tcl
set corner $::env(CHECK_CORNER)
set libraries [dict create \\
  slow [list $cell_lib_slow $macro_lib_slow] \\
  typ  [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C] \\
  fast [list $cell_lib_fast $macro_lib_fast]]
lassign [dict get $libraries $corner] cell_lib macro_corner
set ::flow_corners [list $corner]
define_corners $corner
read_liberty -corner $corner $cell_lib
foreach master $macro_masters {
  read_liberty -corner $corner $kit_root/sg13g2_sram/lib/${master}_${macro_corner}.lib
}
read_db $::env(CHECK_ODB)
read_spef -corner $corner $::env(CHECK_SPEF)

# Port delays stay on the clocks alone, so that they can be replaced. The
# derates and uncertainty go, as the model leaves them to the chip.
set ::timing_view 1
read_constraints 0
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

foreach clock {core_clk ring_clk} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [expr {1e9 * [dict get $corners $corner]}]
  }
  puts [format "CLOCK %s %.6f %.6f %.6f %.6f %d" $clock [get_property [get_clocks $clock] period] \\
          [tcl::mathfunc::min {*}$values] [mean_clock_arrival $clock] [tcl::mathfunc::max {*}$values] [llength $values]]
}

foreach {port clock} $::env(CHECK_INPUTS) {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $::env(CHECK_OUTPUTS) {
  set_output_delay 0 -clock $clock [get_ports $port]
}
foreach {direction ports} [list from $::env(CHECK_INPUTS) to $::env(CHECK_OUTPUTS)] {
  foreach {port clock} $ports {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -sort_by_slack -group_path_count 1]
      set found [lmap path $paths {
        set other [get_property $path [expr {$direction eq "from" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$other eq "" || [get_property $other full_name] ne $clock} continue
        get_property $path slack
      }]
      lappend slacks [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}]
    }
    puts "PORT $port $clock [join $slacks]"
  }
}

# scan_en as the tester drives it, with its case analysis lifted
unset_case_analysis [get_ports scan_en]
foreach clock {core_clk ring_clk} {
  set_input_delay 0 -clock $clock [get_ports scan_en]
  set slacks {}
  foreach delay {max min} {
    set found [lmap path [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \\
                            -sort_by_slack -group_path_count 1] {get_property $path slack}]
    lappend slacks [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}]
  }
  puts "SCAN_ENABLE $clock [join $slacks]"
  unset_input_delay -clock $clock [get_ports scan_en]
}
puts "END"
"""


def read_in_sta(path):
    """OpenSTA reads the model on its own, without an error."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(f"read_liberty {{{os.path.abspath(path)}}}\nputs END\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", handle.name], capture_output=True, text=True)
    except FileNotFoundError:
        raise Failure("sta is not on the path") from None
    finally:
        os.unlink(handle.name)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode != 0 or "END" not in lines or errors:
        raise Failure(f"OpenSTA does not read {path}: {(errors or lines[-1:] or ['no output'])[0]}")


def run_openroad(script, environment, label):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", handle.name], cwd=ROOT, capture_output=True,
                                text=True, env=dict(os.environ, **environment))
    except FileNotFoundError:
        raise Failure("openroad is not on the path") from None
    finally:
        os.unlink(handle.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-12:])
        raise Failure(f"the {label} session failed (exit {result.returncode}):\n{tail}")
    return lines


def read_database(odb):
    if not os.path.isfile(odb):
        raise Failure(f"{odb} is missing")
    design = {"pins": {}}
    for line in run_openroad(DATABASE_SCRIPT, {"CHECK_ODB": os.path.abspath(odb)}, "database"):
        words = line.split()
        if words[:1] == ["DIE"]:
            design["die"] = tuple(int(value) for value in words[1:5])
            design["units"] = int(words[5])
        elif words[:1] == ["PIN"]:
            design["pins"][words[1]] = {"direction": words[2], "use": words[3], "shapes": [], "cell_pins": []}
        elif words[:1] == ["SHAPE"]:
            design["pins"][words[1]]["shapes"].append((words[2], *(int(value) for value in words[3:7])))
        elif words[:1] == ["PORTNET"]:
            design["pins"][words[1]]["net"] = words[2]
        elif words[:1] == ["CELLPIN"]:
            design["pins"][words[1]]["cell_pins"].append((words[2], words[3]))
    if "die" not in design or not design["pins"]:
        raise Failure(f"the database session gave no die or no pins for {odb}")
    return design


# ---------------------------------------------------------------- Flat timing -
def port_clocks(names):
    """(inputs, outputs): port and clock pairs of every timed group."""
    inputs, outputs = [], []
    for patterns, clock in TIMED_GROUPS.values():
        for name in sorted(names):
            if any(matches(name, pattern) for pattern in patterns):
                (outputs if names[name] == "OUTPUT" else inputs).extend([name, clock])
    return inputs, outputs


def file_digest(paths):
    hasher = hashlib.sha256(FLAT_SCRIPT.encode())
    for path in paths:
        hasher.update(f"\n{path}\n".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def flat_timing(odb, views, design):
    """Clock arrivals and the slack of every timed port, for each mode and corner."""
    directions = {name: pin["direction"] for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    inputs, outputs = port_clocks(directions)
    figures = {}
    for corner in CORNERS:
        spef = os.path.join(views, f"cloncurry_sova_{corner}.spef")
        if not os.path.isfile(spef):
            raise Failure(f"{spef} is missing")
        for mode in MODES:
            environment = {"CHECK_ODB": os.path.abspath(odb), "CHECK_SPEF": os.path.abspath(spef), "CHECK_CORNER": corner,
                           "FLOW_MODE": mode, "CHECK_INPUTS": " ".join(inputs), "CHECK_OUTPUTS": " ".join(outputs)}
            session = {"clocks": {}, "ports": {}}
            for line in run_openroad(FLAT_SCRIPT, environment, f"{mode} {corner} flat timing"):
                words = line.split()
                if words[:1] == ["CLOCK"]:
                    period, low, mean, high = (float(value) for value in words[2:6])
                    session["clocks"][words[1]] = {"period": period, "min": low, "mean": mean, "max": high}
                elif words[:1] == ["SCAN_ENABLE"]:
                    session.setdefault("scan_enable", {})[words[1]] = [None if word == "none" else float(word) for word in words[2:4]]
                elif words[:1] == ["PORT"]:
                    session["ports"][words[1]] = {"clock": words[2], "max": None if words[3] == "none" else float(words[3]),
                                                  "min": None if words[4] == "none" else float(words[4])}
            if set(session["clocks"]) != {"core_clk", "ring_clk"}:
                raise Failure(f"the {mode} {corner} flat timing gave no clock arrivals")
            figures[f"{mode} {corner}"] = session
    return figures


def flat_figures(session, directions):
    """{(group, kind): (ns, port)} of the flat block, counted as the model counts them."""
    found = {}
    for group, (patterns, clock) in TIMED_GROUPS.items():
        period = session["clocks"][clock]["period"]
        for name, port in session["ports"].items():
            if not any(matches(name, pattern) for pattern in patterns):
                continue
            if directions[name] == "OUTPUT":
                kinds = [("clock-to-output", None if port["max"] is None else period - port["max"]),
                         ("earliest clock-to-output", port["min"])]
            else:
                kinds = [("setup", None if port["max"] is None else period - port["max"]),
                         ("hold", None if port["min"] is None else -port["min"])]
            # The earliest output of a group is its smallest figure; every other
            # kind is its worst, the largest.
            for kind, value in kinds:
                if value is None:
                    continue
                earliest = kind == "earliest clock-to-output"
                if (group, kind) not in found or (value < found[(group, kind)][0] if earliest else
                                                  value > found[(group, kind)][0]):
                    found[(group, kind)] = (value, name)
    return found


def model_figures(pins, report, label):
    """{(group, kind): (ns, port)} of the model, and the insertion of each clock."""
    found, insertion, strays = {}, {}, []
    for group, (patterns, clock) in TIMED_GROUPS.items():
        for name, pin in pins.items():
            if not any(matches(name, pattern) for pattern in patterns):
                continue
            strays += [f"{name} to {other}" for other in sorted({arc_clock for arc_clock, _ in pin["arcs"]} - {clock})]
            for (arc_clock, kind), value in pin["arcs"].items():
                if arc_clock == clock and ((group, kind) not in found or value > found[(group, kind)][0]):
                    found[(group, kind)] = (value, name)
    for name in ("core_clk", "ring_clk"):
        arcs = pins.get(name, {"arcs": {}})["arcs"]
        insertion[name] = (arcs.get((name, "min insertion")), arcs.get((name, "max insertion")))
    report.check("liberty-clocks", not strays, f"{label}: every port arc relates to its group's clock" if not strays else
                 f"{label}: arcs from {', '.join(strays[:5])}")
    return found, insertion


# ---------------------------------------------------------------- Checks ------
def union_area(boxes):
    edges = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(box, width, height):
    sides = {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0, "north": box[3] == height}
    touching = [side for side, touches in sides.items() if touches]
    return touching[0] if len(touching) == 1 else None


def check_lef(report, lef, design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check("lef-units", lef["units"] == design["units"], f"{lef['units']} database units a micron, database {design['units']}")
    report.check("lef-die", lef.get("size") == (width, height) and lef.get("class") == "BLOCK"
                 and lef.get("foreign", (None, 0, 0))[1:] == (0, 0),
                 f"CLASS {lef.get('class')}, SIZE {lef.get('size')}, die {width} x {height} database units")

    pins = {name: dict(pin, shapes=sorted((shape[0], shape[1] - x0, shape[2] - y0, shape[3] - x0, shape[4] - y0)
                                          for shape in pin["shapes"]))
            for name, pin in design["pins"].items()}
    missing, extra = sorted(set(pins) - set(lef["pins"])), sorted(set(lef["pins"]) - set(pins))
    report.check("lef-names", not missing and not extra,
                 f"{len(lef['pins'])} pins" + (f"; missing {missing[:5]}" if missing else "") + (f"; not in the database {extra[:5]}" if extra else ""))
    common = sorted(set(pins) & set(lef["pins"]))

    wrong = [name for name in common if lef["pins"][name]["direction"] != pins[name]["direction"]
             or (lef["pins"][name]["use"] in ("POWER", "GROUND")) != (pins[name]["use"] in ("POWER", "GROUND"))]
    report.check("lef-directions", not wrong, "directions and uses as in the database" if not wrong else
                 "; ".join(f"{name} {lef['pins'][name]['direction']} against {pins[name]['direction']}" for name in wrong[:5]))

    wrong = [name for name in common if {shape[0] for shape in lef["pins"][name]["shapes"]} != {shape[0] for shape in pins[name]["shapes"]}]
    report.check("lef-layers", not wrong, "pin layers as in the database" if not wrong else
                 "; ".join(f"{name} on {sorted({s[0] for s in lef['pins'][name]['shapes']})} against "
                           f"{sorted({s[0] for s in pins[name]['shapes']})}" for name in wrong[:5]))

    wrong = [name for name in common if sorted(lef["pins"][name]["shapes"]) != pins[name]["shapes"]]
    report.check("lef-shapes", not wrong, "every pin shape as in the database" if not wrong else f"shapes differ on {wrong[:5]}")

    groups = {name: (group, edge) for group, (patterns, edge) in PIN_GROUPS.items() for name in common
              if any(matches(name, pattern) for pattern in patterns)}
    wrong = []
    for name in common:
        if pins[name]["use"] in ("POWER", "GROUND"):
            continue
        edges = {edge_of(shape[1:], width, height) for shape in lef["pins"][name]["shapes"]}
        expected = groups.get(name, (None, None))[1]
        if edges != {expected}:
            wrong.append(f"{name} on {sorted(map(str, edges))}, wanted {expected}")
    report.check("lef-edges", not wrong, "every signal pin on its group's edge" if not wrong else "; ".join(wrong[:5]))

    supplies = [name for name in common if pins[name]["use"] in ("POWER", "GROUND")]
    layers = {shape[0] for name in supplies for shape in lef["pins"][name]["shapes"]}
    report.check("lef-supply", supplies and layers == {SUPPLY_LAYER},
                 f"supply pins {supplies} on {sorted(layers)}, {sum(len(lef['pins'][name]['shapes']) for name in supplies)} straps")

    obstructed = {shape[0] for shape in lef["obstructions"]}
    everything = obstructed | {shape[0] for pin in lef["pins"].values() for shape in pin["shapes"]}
    report.check("lef-chip-layer", CHIP_LAYER not in everything and everything <= set(OBSTRUCTED_LAYERS),
                 f"shapes on {sorted(everything)}; {CHIP_LAYER} left to the chip")
    uncovered = []
    for layer in OBSTRUCTED_LAYERS:
        boxes = [shape[1:] for shape in lef["obstructions"] if shape[0] == layer]
        boxes += [shape[1:] for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        clipped = [(max(b[0], 0), max(b[1], 0), min(b[2], width), min(b[3], height)) for b in boxes]
        clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
        if union_area(clipped) != width * height:
            uncovered.append(f"{layer} {100.0 * (1 - union_area(clipped) / (width * height)):.3f}%")
    report.check("lef-obstruction", not uncovered,
                 f"obstructions and pins cover the die on {', '.join(OBSTRUCTED_LAYERS)}" if not uncovered else
                 f"open inside the die: {', '.join(uncovered)}")
    straps = [shape[1:] for name in supplies for shape in lef["pins"][name]["shapes"]]
    overlaps = sum(1 for layer, *box in lef["obstructions"] if layer == SUPPLY_LAYER for strap in straps
                   if box[0] < strap[2] and strap[0] < box[2] and box[1] < strap[3] and strap[1] < box[3])
    report.check("lef-straps-open", not overlaps, f"{overlaps} {SUPPLY_LAYER} obstructions over the supply straps")


# ---------------------------------------------------------------- Antennas ----
def read_cell_antennas(paths):
    """Gate and diffusion area of every cell pin, in um2, from the cells' LEF."""
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", macro.group(2), re.S | re.M):
                body = pin.group(2)
                areas[(macro.group(1), pin.group(1))] = (
                    sum(float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", body)),
                    sum(float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", body)))
    if not areas:
        raise Failure(f"no cell pins in {', '.join(paths)}")
    return areas


def read_routing_layers(tech_lef):
    """Routing layers bottom up, and the layers of every fixed via."""
    with open(tech_lef) as handle:
        text = handle.read()
    routing = [name for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
               if re.search(r"TYPE\s+ROUTING", body)]
    vias = {name: set(re.findall(r"LAYER (\S+)", body)) & set(routing)
            for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1\s*$", text, re.S | re.M | re.I)}
    if not routing or not vias:
        raise Failure(f"{tech_lef}: no routing layers or no vias")
    return routing, vias


def read_port_wiring(path, nets, routing, vias):
    """Routing layers that each named net's wire uses, from the DEF."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    vias = dict(vias)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M):
        vias[name] = set(body.split()) & set(routing)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no NETS section")
    layers = {}
    for name, body in re.findall(r"^    - (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name = name.replace("\\", "")
        if name not in nets:
            continue
        used = set()
        for statement in re.findall(r"(?:ROUTED|NEW) (\S+)([^\n]*)", body):
            used.add(statement[0])
            for word in statement[1].split():
                if word in vias:
                    used |= vias[word]
                elif re.match(r"^[A-Za-z]\w*$", word) and word not in ("DO", "BY", "STEP", "MASK", "RECT", "VIRTUAL"):
                    raise Failure(f"{path}: net {name} uses {word}, which is no known via")
        unknown = used - set(routing)
        if unknown:
            raise Failure(f"{path}: net {name} on {sorted(unknown)}, which are no routing layers")
        layers[name] = used
    missing = sorted(set(nets) - set(layers))
    if missing:
        raise Failure(f"{path}: no wiring for {missing[:5]}")
    return layers


def check_antenna(report, lef, design, settings, definition, wanted):
    written = sorted(name for name, pin in lef["pins"].items() if pin["antenna"])
    if not wanted:
        report.check("lef-antenna", not written, "no antenna areas on the pins, as this release was handed off"
                     if not written else f"antenna areas on {written[:5]}, which this release does not carry")
        return
    masters = settings["macro_masters"].split()
    cells = read_cell_antennas([settings["cell_lef"]] +
                               [os.path.join(settings["kit_root"], "sg13g2_sram", "lef", f"{master}.lef") for master in masters])
    routing, vias = read_routing_layers(settings["tech_lef"])
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unconnected = sorted(name for name, pin in signals.items() if "net" not in pin)
    if unconnected:
        raise Failure(f"signal pins without a net: {unconnected[:5]}")
    wiring = read_port_wiring(definition, {pin["net"] for pin in signals.values()}, routing, vias)

    wrong, longest = [], []
    for name, pin in sorted(signals.items()):
        unknown = [cell_pin for cell_pin in pin["cell_pins"] if cell_pin not in cells]
        if unknown:
            wrong.append(f"{name}: cell pins {unknown[:3]} are in no cell LEF")
            continue
        pin_layers = {shape[0] for shape in pin["shapes"]}
        if len(pin_layers) != 1:
            wrong.append(f"{name} lies on {sorted(pin_layers)}")
            continue
        pin_layer = pin_layers.pop()
        top_layer = max(wiring[pin["net"]] | {pin_layer}, key=routing.index)
        expected = {"ANTENNAGATEAREA": (sum(cells[cell_pin][0] for cell_pin in pin["cell_pins"]), pin_layer),
                    "ANTENNADIFFAREA": (sum(cells[cell_pin][1] for cell_pin in pin["cell_pins"]), top_layer)}
        found = lef["pins"].get(name, {}).get("antenna", {})
        for key, (area, layer) in expected.items():
            if area == 0 and key in found:
                wrong.append(f"{name} {key} {found[key][0]} where the net has none")
            elif area > 0 and (key not in found or abs(found[key][0] - area) > 1e-4 or found[key][1] != layer):
                wrong.append(f"{name} {key} {found.get(key, ('none', ''))} against {area:.4f} on {layer}")
        if not found:
            wrong.append(f"{name} has no antenna area")
        if top_layer != pin_layer:
            longest.append(f"{name} ({top_layer})")
    report.check("lef-antenna", not wrong, f"gate and diffusion areas of {len(signals)} signal pins as the cells on their nets give"
                 if not wrong else "; ".join(wrong[:5]))
    report.note("lef-antenna", f"{len(longest)} pins whose wire inside the block rises above the pin layer: {', '.join(longest)}")


def check_models(report, views, design, figures, tolerance, core_period, budget):
    budgets = [("samples", "setup", budget), ("early decisions", "clock-to-output", budget),
               ("decoded output", "clock-to-output", DECODED_BUDGET_NS)]
    directions = {name: pin["direction"] for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode} {corner}"
            name = f"cloncurry_sova_{mode}_{corner}"
            path = os.path.join(views, f"{name}.lib")
            try:
                library = read_liberty(path)
                pins, supplies = model_pins(library, path)
                read_in_sta(path)
            except Failure as error:
                report.check("liberty-read", False, str(error))
                continue
            voltage, temperature = NOMINAL[corner]
            try:
                nominal = (float(library["attributes"].get("nom_voltage")), float(library["attributes"].get("nom_temperature")))
            except (TypeError, ValueError):
                nominal = None
            report.check("liberty-read", library["names"] == [name] and nominal == (voltage, temperature),
                         f"{os.path.basename(path)}: library {library['names'][0]} at {nominal[0]} V and "
                         f"{nominal[1]} C, wanted {name} at {voltage} V and {temperature} C" if nominal else
                         f"{os.path.basename(path)}: no nominal voltage or temperature")
            wanted = {pin: {"POWER": "primary_power", "GROUND": "primary_ground"}[entry["use"]]
                      for pin, entry in design["pins"].items() if entry["use"] in ("POWER", "GROUND")}
            report.check("liberty-supply", supplies == wanted, f"{label}: supply pins {supplies}, database {wanted}")

            missing = sorted(set(directions) - set(pins))
            extra = sorted(set(pins) - set(directions))
            wrong = sorted(pin for pin in set(pins) & set(directions) if pins[pin]["direction"].upper() != directions[pin])
            report.check("liberty-pins", not missing and not extra and not wrong,
                         f"{label}: {len(pins)} pins" + (f"; missing {missing[:5]}" if missing else "")
                         + (f"; not in the database {extra[:5]}" if extra else "") + (f"; direction of {wrong[:5]}" if wrong else ""))

            untimed = sorted(pin for pin in directions if not any(matches(pin, pattern) for patterns, _ in TIMED_GROUPS.values()
                                                                  for pattern in patterns))
            report.note("timing", f"{label}: not compared (clocks, resets, mode pins): {', '.join(untimed)}")
            session = figures.get(label)
            if session is None:
                raise Failure(f"the flat figures have no {label} session")
            model, insertion = model_figures(pins, report, label)
            flat = flat_figures(session, directions)
            for group in TIMED_GROUPS:
                outputs = any(direction == "OUTPUT" for pin, direction in directions.items()
                              if any(matches(pin, pattern) for pattern in TIMED_GROUPS[group][0]))
                kinds = ["clock-to-output"] if outputs else ["setup", "hold"]
                for kind in kinds:
                    ours, theirs = model.get((group, kind)), flat.get((group, kind))
                    if ours is None and theirs is None:
                        report.note("timing", f"{label} {group} {kind}: no timed path in the model or the flat block")
                        continue
                    if ours is None or theirs is None:
                        report.check("timing", False, f"{label} {group} {kind}: model {ours and ours[0]}, flat {theirs and theirs[0]}")
                        continue
                    report.check("timing", abs(ours[0] - theirs[0]) <= tolerance,
                                 f"{label} {group} {kind}: model {ours[0]:.3f} ns ({ours[1]}), flat {theirs[0]:.3f} ns "
                                 f"({theirs[1]}), tolerance {tolerance:.3f}")
                if (group, "earliest clock-to-output") in flat:
                    value, port = flat[(group, "earliest clock-to-output")]
                    report.note("timing", f"{label} {group} earliest clock-to-output: flat {value:.3f} ns ({port}), not in the model")

            for clock, (low, high) in insertion.items():
                arrival = session["clocks"][clock]
                if low is None or high is None:
                    report.check("liberty-insertion", False, f"{label} {clock}: no clock tree path in the model")
                    continue
                report.note("insertion", f"{label} {clock}: model {low:.3f} to {high:.3f} ns; registers "
                            f"{arrival['min']:.3f}, mean {arrival['mean']:.3f}, latest {arrival['max']:.3f} ns")

            if mode != "func":
                continue
            for clock, (setup_slack, hold_slack) in session.get("scan_enable", {}).items():
                period = session["clocks"][clock]["period"]
                report.note("scan-enable", f"{label} scan_en to {clock}: setup "
                            + ("none" if setup_slack is None else f"{period - setup_slack:.3f} ns") + ", hold "
                            + ("none" if hold_slack is None else f"{-hold_slack:.3f} ns") + " at the clock pin, flat")
            mean = session["clocks"]["core_clk"]["mean"]
            for group, kind, delay in budgets:
                limit = core_period - delay - CORE_UNCERTAINTY_NS
                if (group, kind) not in model:
                    report.check("budget", False, f"{label} {group}: the model has no {kind}")
                    continue
                value, port = model[(group, kind)]
                counted = value + mean if kind == "setup" else value - mean
                report.check("budget", counted <= limit,
                             f"{label} {group} {kind} {counted:.3f} ns from the mean arrival ({port}), "
                             f"limit {limit:.2f} ns ({delay} ns at {core_period} ns)")


# ---------------------------------------------------------------- Main --------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow", help="folder of final.odb")
    parser.add_argument("--views", help="views to check; default BUILD/views")
    parser.add_argument("--flat", help="flat figures of an earlier run on the same database and parasitics")
    parser.add_argument("--settings", default=os.environ.get("FLOW_SETTINGS", "flow/settings.tcl"))
    parser.add_argument("--antenna", action="store_true", help="the abstract carries the pins' antenna areas")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    period, budget = float(settings["core_period_ns"]), float(settings["port_budget_ns"])
    views = arguments.views or os.path.join(arguments.build, "views")
    odb = os.path.join(arguments.build, "final.odb")

    report = Report()
    try:
        design = read_database(odb)
        try:
            lef = read_lef(os.path.join(views, "cloncurry_sova.lef"))
        except Failure as error:
            report.check("lef-read", False, str(error))
        else:
            check_lef(report, lef, design)
            check_antenna(report, lef, design, settings, os.path.join(arguments.build, "final.def"), arguments.antenna)

        inputs = [odb] + [os.path.join(arguments.build, "views", f"cloncurry_sova_{corner}.spef") for corner in CORNERS]
        inputs += [os.path.join(ROOT, "constraints", f"cloncurry_sova_{mode}.sdc") for mode in MODES]
        inputs += [os.path.join(ROOT, "flow", name) for name in ("settings.tcl", "common.tcl", "rc.tcl")]
        if os.path.normpath(arguments.settings) != os.path.join("flow", "settings.tcl"):
            inputs += [os.path.join(ROOT, arguments.settings)]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing {', '.join(missing)}")
        digest = file_digest(inputs)
        if arguments.flat:
            with open(arguments.flat) as handle:
                saved = json.load(handle)
            if saved.get("digest") != digest:
                raise Failure(f"{arguments.flat} was made from other inputs than {', '.join(inputs)}")
            figures = saved["figures"]
            print(f"INFO {'flat':<16} figures from {arguments.flat}")
        else:
            figures = flat_timing(odb, os.path.join(arguments.build, "views"), design)
            with open(os.path.join(views, "check_views_flat.json"), "w") as handle:
                json.dump({"digest": digest, "figures": figures}, handle, indent=1)
        check_models(report, views, design, figures, TOLERANCE_NS, period, budget)
    except Failure as error:
        print(f"FAIL {'read':<16} {error}")
        sys.exit(f"check_views: cannot run: {str(error).splitlines()[0]}")

    if report.failures:
        sys.exit(f"check_views: {len(report.failures)} checks failed: {' '.join(sorted(set(report.failures)))}")
    print("check_views: every view agrees with the database and the flat timing")


if __name__ == "__main__":
    main()
