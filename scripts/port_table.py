#!/usr/bin/env python3
# ==============================================================================
# port_table.py : port table from the routed DEF and constraints
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DEF = "build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"
MODES = [("func", "constraints/func.sdc"), ("shift", "constraints/shift.sdc")]
EDGE_ORDER = ["left", "bottom", "notch left", "notch bottom"]

# Largest distance of a pin centre from the edge it is assigned to, in um
EDGE_TOLERANCE = 1.0


class TableError(Exception):
    pass


# ==============================================================================
# Constraints
# ==============================================================================
# The SDC is read by tclsh with the timing commands stubbed, so that its
# variables and expressions are evaluated exactly as the timer sees them. Each
# port delay is printed once for each port pattern. Any command that is not
# stubbed stops the read, so a new kind of constraint cannot pass unseen.
SDC_READER = r"""
rename source tcl_source
proc source {path} {
    if {[string match constraints/* $path]} { uplevel #0 [list tcl_source $path] }
}
proc get_ports {args} { lindex $args end }
proc get_clocks {args} { lindex $args end }
proc all_clocks {} { return {} }
proc all_inputs {} { return {} }
proc all_outputs {} { return {} }
proc at_mean_arrival {clock} { list -clock $clock }

proc create_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    foreach pattern [lindex $args end] { puts [list clock $name $pattern] }
}

proc port_delay {kind arguments} {
    set clock ""
    set bounds {max min}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock         { set clock [lindex $arguments [incr index]] }
            -reference_pin { incr index }
            -max           { set bounds max }
            -min           { set bounds min }
            -add_delay     {}
            default        { lappend rest $word }
        }
    }
    lassign $rest value objects
    foreach bound $bounds {
        foreach pattern $objects { puts [list delay $kind $clock $bound $value $pattern] }
    }
}
proc set_input_delay {args}  { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load
                 set_max_delay set_min_delay set_false_path set_max_transition} {
    proc $command {args} {}
}
proc unknown {args} { error "port_table: the SDC uses [lindex $args 0], which this reader does not know" }

tcl_source [lindex $argv 0]
"""


def read_constraints(sdc):
    """Clock ports and port delays of one SDC: ({port: clock}, [(kind, clock, bound, ps, pattern)])."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(SDC_READER)
        reader = handle.name
    try:
        result = subprocess.run(["tclsh", reader, sdc], cwd=ROOT, capture_output=True, text=True)
    finally:
        os.unlink(reader)
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()
        raise TableError(f"{sdc}: {message[0] if message else 'tclsh failed'}")

    clocks = {}
    delays = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "clock":
            clocks[words[2]] = words[1]
        elif words[0] == "delay":
            kind, clock, bound, value, pattern = words[1:6]
            delays.append((kind, clock, bound, float(value), pattern.strip("{}")))
    if not clocks or not delays:
        raise TableError(f"{sdc}: no clocks or no port delays read")
    return clocks, delays


def pattern_regex(pattern):
    """SDC port pattern to a regex; brackets are bus bits, not character classes."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def port_budget(name, clocks, delays):
    """(clock, max ps, min ps) of one port bit; the last matching delay wins, as in the timer."""
    if name in clocks:
        return ("clock", None, None)
    found = {}
    for _, clock, bound, value, pattern in delays:
        if pattern_regex(pattern).match(name):
            found[bound] = (clock, value)
    if "max" not in found:
        return ("none", None, None)
    clock, high = found["max"]
    low = found["min"][1] if "min" in found else None
    return (clock, high, low)


# ==============================================================================
# Layout
# ==============================================================================
def read_pins(path):
    """Die polygon in um and every pin with its direction, use, layer and shape centres."""
    scale = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif text.startswith("PINS"):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                if text.startswith("- "):
                    current = {"name": text.split()[1], "direction": "", "use": "SIGNAL", "shapes": []}
                    pins.append(current)
                    match = re.search(r"\+ DIRECTION (\w+)", text)
                    if match:
                        current["direction"] = match.group(1)
                    match = re.search(r"\+ USE (\w+)", text)
                    if match:
                        current["use"] = match.group(1)
                elif text.startswith("+ LAYER"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text.split(None, 3)[3])]
                    current["shapes"].append([text.split()[2]] + numbers[:4])
                elif re.match(r"\+ (FIXED|PLACED)", text):
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                    if orient != "N":
                        raise TableError(f"{current['name']}: orientation {orient} is not handled")
                    for shape in current["shapes"]:
                        if len(shape) == 5:
                            shape.extend([x, y])
    if scale is None or die is None or not pins:
        raise TableError(f"{path}: no units, die area or pins")
    if len(die) != 6:
        raise TableError(f"{path}: the die has {len(die)} corners, not the six of an L")

    die = [(x / scale, y / scale) for x, y in die]
    for pin in pins:
        centres = []
        for shape in pin["shapes"]:
            if len(shape) != 7:
                raise TableError(f"{pin['name']}: a shape has no location")
            layer, x1, y1, x2, y2, x, y = shape
            centres.append((layer, (x + (x1 + x2) / 2) / scale, (y + (y1 + y2) / 2) / scale))
        pin["centres"] = centres
    return die, pins


def notch_corner(die):
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    for x, y in die:
        if 0 < x < width and 0 < y < height:
            return width, height, x, y
    raise TableError("the die has no inner corner")


def edge_of(x, y, outline):
    """Edge that a pin centre lies on, and its position along that edge."""
    width, height, notch_x, notch_y = outline
    candidates = [(x, "left", y), (y, "bottom", x)]
    if y >= notch_y:
        candidates.append((abs(x - notch_x), "notch left", y))
    if x >= notch_x:
        candidates.append((abs(y - notch_y), "notch bottom", x))
    candidates.append((width - x, "right", y))
    candidates.append((height - y, "top", x))
    distance, edge, along = min(candidates)
    if distance > EDGE_TOLERANCE:
        raise TableError(f"pin at ({x:.3f}, {y:.3f}) lies on no edge")
    return edge, along


# ==============================================================================
# Table
# ==============================================================================
def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def number(value):
    return f"{value:g}" if value is not None else ""


def budget_text(budget):
    clock, high, low = budget
    if clock in ("clock", "none"):
        return clock
    text = number(high)
    if low not in (None, 0.0):
        text += f", min {number(low)}"
    return text


def bus_name(base, low, high):
    if low is None:
        return base
    return f"{base}[{low}]" if low == high else f"{base}[{high}:{low}]"


def signal_rows(pins, outline, constraints):
    """One row for each run of bus bits that share edge, layer, clock and budgets."""
    bits = []
    for pin in pins:
        if len(pin["centres"]) != 1:
            raise TableError(f"{pin['name']} has {len(pin['centres'])} shapes")
        layer, x, y = pin["centres"][0]
        edge, along = edge_of(x, y, outline)
        budgets = [port_budget(pin["name"], clocks, delays) for clocks, delays in constraints]
        clock = budgets[0][0] if budgets[0][0] not in ("clock", "none") else ""
        key = (edge, pin["direction"].lower(), layer, clock) + tuple(map(budget_text, budgets))
        base, bit = split_bit(pin["name"])
        bits.append((base, -1 if bit is None else bit, key, along))

    groups = []
    for base, bit, key, along in sorted(bits, key=lambda item: item[:2]):
        last = groups[-1] if groups else None
        if last and bit >= 0 and last["base"] == base and last["key"] == key and last["high"] == bit - 1:
            last["high"] = bit
            last["alongs"].append(along)
        else:
            groups.append({"base": base, "low": bit, "high": bit, "key": key, "alongs": [along]})

    rows = []
    for group in groups:
        edge, direction, layer, clock, *budgets = group["key"]
        low = None if group["low"] < 0 else group["low"]
        alongs = sorted(group["alongs"])
        axis = "y" if edge in ("left", "notch left", "right") else "x"
        position = f"{axis} {alongs[0]:.2f}"
        if len(alongs) > 1:
            position += f" to {alongs[-1]:.2f}"
        order = (EDGE_ORDER.index(edge) if edge in EDGE_ORDER else len(EDGE_ORDER), alongs[0])
        cells = [f"``{bus_name(group['base'], low, group['high'])}``", direction, edge, layer,
                 str(len(alongs)), position, clock] + budgets
        rows.append((order, cells))
    return [cells for _, cells in sorted(rows)]


def supply_rows(pins, modes):
    """One row for each supply port, with the span of its strap centres."""
    rows = []
    for pin in pins:
        layers = "/".join(sorted({layer for layer, _, _ in pin["centres"]}))
        xs = sorted(x for _, x, _ in pin["centres"])
        position = f"x {xs[0]:.2f} to {xs[-1]:.2f}"
        rows.append([f"``{pin['name']}``", pin["direction"].lower(), "over the block", layers,
                     str(len(xs)), position, ""] + ["supply"] * modes)
    return rows


def simple_table(headers, rows):
    widths = [max(len(line[index]) for line in [headers] + rows) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the port table of the routed block in reST.")
    parser.add_argument("--def", dest="def_path", default=DEFAULT_DEF, help="routed DEF")
    arguments = parser.parse_args()

    try:
        def_path = os.path.join(ROOT, arguments.def_path)
        if not os.path.isfile(def_path):
            raise TableError(f"no DEF {arguments.def_path}")
        die, pins = read_pins(def_path)
        outline = notch_corner(die)
        constraints = []
        for _, sdc in MODES:
            if not os.path.isfile(os.path.join(ROOT, sdc)):
                raise TableError(f"no constraints {sdc}")
            constraints.append(read_constraints(sdc))
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        rows = signal_rows(signals, outline, constraints) + supply_rows(supplies, len(constraints))
    except TableError as error:
        print(f"port_table: {error}", file=sys.stderr)
        return 1

    headers = ["Port", "Dir", "Edge", "Layer", "Pins", "Position (um)", "Clock"]
    headers += [f"Delay, {mode} (ps)" for mode, _ in MODES]
    print(simple_table(headers, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
