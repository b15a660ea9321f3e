#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_edge_congestion.py    Route guide demand along macro pin edges
# ----------------------------------------------------------------------

import argparse
import bisect
import collections
import glob
import math
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

REPORT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Macro boxes, pin sides and routable nets of the database
DUMP_TCL = r"""
read_db $::env(PIN_EDGE_DB)
set block [ord::get_db_block]
set out [open $::env(PIN_EDGE_DUMP) w]
puts $out "dbu [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    array set pins {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set gap(west)  [expr {[$pin xMin] - $x0}]
        set gap(east)  [expr {$x1 - [$pin xMax]}]
        set gap(south) [expr {[$pin yMin] - $y0}]
        set gap(north) [expr {$y1 - [$pin yMax]}]
        set side west
        foreach candidate {east south north} {
            if {$gap($candidate) < $gap($side)} {
                set side $candidate
            }
        }
        incr pins($side)
    }
    puts $out "macro [$master getName] $x0 $y0 $x1 $y1 $pins(west) $pins(east) $pins(south) $pins(north) [$inst getName]"
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        puts $out "net [$net getName]"
    }
}
close $out
puts "PIN EDGE DUMP WRITTEN"
"""

SIDES = ["west", "east", "south", "north"]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_tech_lef(path):
    with open(path) as lef:
        text = "".join(line.split("#", 1)[0] for line in lef)

    # Drop quoted property values, which hold LEF58 rules with their own PITCH
    statements = re.sub(r'"[^"]*"', " ", text).split(";")

    layers = {}
    database_microns = None
    name = None
    for statement in statements:
        words = statement.split()
        while words:
            if words[0] == "LAYER" and len(words) > 2 and words[2] == "TYPE":
                name = words[1]
                layers[name] = {"type": None}
                words = words[2:]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    name = None
                words = words[2:]
            elif words[0] == "UNITS":
                words = words[1:]
            else:
                break
        if not words:
            continue
        try:
            if words[:2] == ["DATABASE", "MICRONS"]:
                database_microns = int(words[2])
            elif name is None:
                continue
            elif words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif words[0] == "PITCH":
                layers[name]["pitch"] = [float(value) for value in words[1:]]
            elif words[0] == "OFFSET":
                layers[name]["offset"] = [float(value) for value in words[1:]]
            elif words[0] == "WIDTH" and len(words) == 2:
                layers[name]["width"] = float(words[1])
        except (ValueError, IndexError):
            raise Failure(f"{path}: layer {name} statement unparsed: {' '.join(words)[:60]}")

    routing = {}
    for layer in REPORT_LAYERS:
        entry = layers.get(layer)
        if entry is None or entry["type"] != "ROUTING":
            raise Failure(f"{path}: no routing layer {layer}")
        for key in ("direction", "pitch", "width"):
            if key not in entry:
                raise Failure(f"{path}: layer {layer} has no {key.upper()}")
        horizontal = entry["direction"] == "HORIZONTAL"
        if not horizontal and entry["direction"] != "VERTICAL":
            raise Failure(f"{path}: layer {layer} direction {entry['direction']}")

        # A pair is "x y", and tracks of a horizontal layer step in y
        pitch = entry["pitch"][-1] if horizontal else entry["pitch"][0]
        offset = entry.get("offset", [0.0])
        offset = offset[-1] if horizontal else offset[0]
        routing[layer] = {"horizontal": horizontal, "pitch": pitch, "offset": offset, "width": entry["width"]}
    if database_microns is None:
        raise Failure(f"{path}: no DATABASE MICRONS")
    return routing, set(layers), database_microns


def dump_database(database, work, openroad):
    script = os.path.join(work, "pin_edge_dump.tcl")
    dump = os.path.join(work, "pin_edge_dump.txt")
    log = os.path.join(work, "pin_edge_dump.log")
    with open(script, "w") as tcl:
        tcl.write(DUMP_TCL)
    if os.path.exists(dump):
        os.remove(dump)
    environment = dict(os.environ, PIN_EDGE_DB=os.path.abspath(database), PIN_EDGE_DUMP=os.path.abspath(dump))
    try:
        with open(log, "w") as output:
            result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", script],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=900)
    except FileNotFoundError:
        raise Failure(f"no {openroad} to read the database")
    except subprocess.TimeoutExpired:
        raise Failure(f"database dump timed out, see {log}")
    with open(log) as output:
        finished = "PIN EDGE DUMP WRITTEN" in output.read()
    if result.returncode != 0 or not finished:
        raise Failure(f"database dump failed (exit {result.returncode}), see {log}")
    return dump


def read_dump(path):
    die = None
    dbu = None
    macros = []
    nets = set()
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            try:
                if words[0] == "dbu":
                    dbu = int(words[1])
                elif words[0] == "die":
                    die = tuple(int(value) for value in words[1:5])
                elif words[0] == "macro":
                    box = tuple(int(value) for value in words[2:6])
                    pins = dict(zip(SIDES, (int(value) for value in words[6:10])))
                    macros.append({"name": words[10], "master": words[1], "box": box, "pins": pins})
                elif words[0] == "net":
                    nets.add(line[4:].rstrip("\n"))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure(f"{path} line {number} unparsed: {line.strip()}")
    if dbu is None or die is None:
        raise Failure(f"{path}: no database units or die area")
    if not macros:
        raise Failure(f"{path}: no macro in the database")
    return dbu, die, macros, nets


GUIDE_BOX = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")


def guide_records(path, layers):
    """Yield (net, x0, y0, x1, y1, layer) and raise on any break in the format."""
    net = None
    inside = False
    number = 0
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            text = line.strip()
            if not text:
                continue
            if inside:
                if text == ")":
                    inside = False
                    net = None
                    continue
                match = GUIDE_BOX.match(text)
                if not match:
                    raise Failure(f"{path} line {number} unparsed: {text[:60]}")
                layer = match.group(5)
                if layer not in layers:
                    raise Failure(f"{path} line {number}: layer {layer} not in the technology LEF")
                x0, y0, x1, y1 = (int(match.group(index)) for index in range(1, 5))
                if x1 <= x0 or y1 <= y0:
                    raise Failure(f"{path} line {number}: empty box")
                yield net, x0, y0, x1, y1, layer
            elif net is None:
                if text in ("(", ")") or " " in text:
                    raise Failure(f"{path} line {number}: net name expected, found {text[:60]}")
                net = text
            elif text == "(":
                inside = True
            else:
                raise Failure(f"{path} line {number}: '(' expected after net {net}")
    if inside or net is not None:
        raise Failure(f"{path} ends inside the guide of net {net} (line {number})")


# ----------------------------------------------------------------------
# Gcell grid
# ----------------------------------------------------------------------

def grid_lines(edges, low, high, axis):
    """Guide boxes sit on the gcell grid, whose last cell takes up the remainder."""
    edges = sorted(edges)
    steps = collections.Counter(b - a for a, b in zip(edges, edges[1:]))
    if not steps:
        raise Failure(f"guide boxes give no gcell grid in {axis}")
    size = steps.most_common(1)[0][0]
    origin = edges[0]
    for edge in edges[:-1]:
        if (edge - origin) % size:
            raise Failure(f"guide edge {axis}={edge} off the {size} dbu gcell grid from {origin}")
    if origin - low >= size or edges[-1] > high:
        raise Failure(f"guide boxes in {axis} from {origin} to {edges[-1]} do not fit the die {low} to {high}")
    lines = list(range(origin, edges[-1], size))
    if lines[-1] != edges[-1]:
        lines.append(edges[-1])
    return lines, size


def covered(lines, low, high):
    """Index range of the cells between grid lines that [low, high) overlaps."""
    first = max(bisect.bisect_right(lines, low) - 1, 0)
    last = min(bisect.bisect_left(lines, high), len(lines) - 1)
    return first, last


def tracks(lines, index, pitch, offset, dbu):
    low = lines[index] / dbu
    high = lines[index + 1] / dbu
    return math.floor((high - offset) / pitch - 1e-9) - math.ceil((low - offset) / pitch - 1e-9) + 1


# ----------------------------------------------------------------------
# Pin edge strips
# ----------------------------------------------------------------------

def strips(macros, die, reach):
    found = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        for side in SIDES:
            if macro["pins"][side] == 0:
                continue

            # Clear distance to the die edge or to the next macro facing this edge
            if side == "west":
                clear = x0 - die[0]
            elif side == "east":
                clear = die[2] - x1
            elif side == "south":
                clear = y0 - die[1]
            else:
                clear = die[3] - y1
            for other in macros:
                if other is macro:
                    continue
                ox0, oy0, ox1, oy1 = other["box"]
                beside = oy0 < y1 and oy1 > y0
                above = ox0 < x1 and ox1 > x0
                if side == "west" and beside and ox1 <= x0:
                    clear = min(clear, x0 - ox1)
                elif side == "east" and beside and ox0 >= x1:
                    clear = min(clear, ox0 - x1)
                elif side == "south" and above and oy1 <= y0:
                    clear = min(clear, y0 - oy1)
                elif side == "north" and above and oy0 >= y1:
                    clear = min(clear, oy0 - y1)
            depth = min(clear, reach)

            if side == "west":
                box = (x0 - depth, y0, x0, y1)
            elif side == "east":
                box = (x1, y0, x1 + depth, y1)
            elif side == "south":
                box = (x0, y0 - depth, x1, y0)
            else:
                box = (x0, y1, x1, y1 + depth)
            found.append({"macro": macro, "side": side, "pins": macro["pins"][side],
                          "depth": depth, "clear": clear, "box": box})
    return found


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Net demand from the global route guides in the gcells along every macro pin edge, "
                    "against the adjusted track capacity of M2 to M7.",
        epilog="example: scripts/pin_edge_congestion.py --guide build/congestion/route.guide "
               "--db build/flow/results/asap7/rkm_mover/base/3_place.odb")
    parser.add_argument("--guide", required=True, help="route guide file written by write_guides")
    parser.add_argument("--db", required=True, help="database the guides were routed on")
    parser.add_argument("--tech-lef", help="technology LEF (default: the kit copy build/kit/asap7/lef/*tech*.lef)")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "congestion"),
                        help="folder for the database dump and its log")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reach", type=float, default=12.0, help="strip depth limit in um")
    parser.add_argument("--adjustment", type=float, default=0.25, help="global routing layer adjustment")
    arguments = parser.parse_args()

    try:
        report(arguments)
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("PIN EDGE CONGESTION FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("PIN EDGE CONGESTION FAIL")
        sys.exit(1)
    print("PIN EDGE CONGESTION DONE")


def report(arguments):
    tech_lef = arguments.tech_lef
    if tech_lef is None:
        candidates = glob.glob(os.path.join(REPOSITORY, "build", "kit", "asap7", "lef", "*tech*.lef"))
        if len(candidates) != 1:
            raise Failure(f"{len(candidates)} technology LEFs in build/kit/asap7/lef, expected one")
        tech_lef = candidates[0]
    for path in (arguments.guide, arguments.db, tech_lef):
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)

    routing, all_layers, lef_microns = read_tech_lef(tech_lef)

    # Pass 1: format, nets and gcell grid
    x_edges = set()
    y_edges = set()
    guide_nets = set()
    for net, x0, y0, x1, y1, layer in guide_records(arguments.guide, all_layers):
        guide_nets.add(net)
        x_edges.update((x0, x1))
        y_edges.update((y0, y1))
    if not guide_nets:
        raise Failure(f"{arguments.guide} holds no guide")

    dbu, die, macros, database_nets = read_dump(dump_database(arguments.db, arguments.work, arguments.openroad))
    if dbu != lef_microns:
        raise Failure(f"database has {dbu} units per um, technology LEF {lef_microns}")
    missing = database_nets - guide_nets
    if missing:
        raise Failure(f"{len(missing)} of {len(database_nets)} routable nets have no guide, "
                      f"for example {sorted(missing)[0]}")
    unknown = guide_nets - database_nets
    if unknown:
        raise Failure(f"{len(unknown)} guide nets are not in the database, for example {sorted(unknown)[0]}")
    x_lines, x_size = grid_lines(x_edges, die[0], die[2], "x")
    y_lines, y_size = grid_lines(y_edges, die[1], die[3], "y")

    # Gcells of every strip
    edge_strips = strips(macros, die, round(arguments.reach * dbu))
    watched = {}
    for strip in edge_strips:
        x0, y0, x1, y1 = strip["box"]
        strip["cells"] = []
        if x1 <= x0 or y1 <= y0:
            continue
        column_first, column_last = covered(x_lines, x0, x1)
        row_first, row_last = covered(y_lines, y0, y1)
        for column in range(column_first, column_last):
            for row in range(row_first, row_last):
                strip["cells"].append((column, row))
                watched[(column, row)] = {}

    # Pass 2: nets on every watched gcell and layer
    bounds = [strip["box"] for strip in edge_strips if strip["cells"]]
    if bounds:
        box_x0 = min(box[0] for box in bounds)
        box_y0 = min(box[1] for box in bounds)
        box_x1 = max(box[2] for box in bounds)
        box_y1 = max(box[3] for box in bounds)
        net_index = {}
        for net, x0, y0, x1, y1, layer in guide_records(arguments.guide, all_layers):
            if layer not in routing or x1 <= box_x0 or x0 >= box_x1 or y1 <= box_y0 or y0 >= box_y1:
                continue
            identity = net_index.setdefault(net, len(net_index))
            column_first, column_last = covered(x_lines, x0, x1)
            row_first, row_last = covered(y_lines, y0, y1)
            horizontal = routing[layer]["horizontal"]
            for column in range(column_first, column_last):
                for row in range(row_first, row_last):
                    cell = watched.get((column, row))
                    if cell is None:
                        continue
                    cell.setdefault(layer, set()).add(identity)
                    step, first, last = (column, column_first, column_last) if horizontal else (row, row_first, row_last)
                    if step > first:
                        cell.setdefault(layer + " low", set()).add(identity)
                    if step < last - 1:
                        cell.setdefault(layer + " high", set()).add(identity)

    # Layers
    keep = 1.0 - arguments.adjustment
    print(f"Guide     {arguments.guide}")
    print(f"Database  {arguments.db}")
    print(f"LEF       {tech_lef}")
    print()
    print(f"Gcells are {x_size / dbu:.3f} x {y_size / dbu:.3f} um on a {len(x_lines) - 1} x {len(y_lines) - 1} grid, "
          f"and {len(guide_nets)} nets have guides.")
    print(f"Capacity is floor(tracks x {keep:g}), from the LEF pitch and offset.")
    print()
    print("Layer  Dir  Pitch  Width  Tracks  Capacity")
    for layer in REPORT_LAYERS:
        entry = routing[layer]
        lines = y_lines if entry["horizontal"] else x_lines
        counts = sorted({tracks(lines, index, entry["pitch"], entry["offset"], dbu)
                         for index in range(max(len(lines) - 2, 1))})
        capacities = sorted({math.floor(count * keep) for count in counts})
        track_range = f"{counts[0]}-{counts[-1]}" if len(counts) > 1 else f"{counts[0]}"
        capacity_range = f"{capacities[0]}-{capacities[-1]}" if len(capacities) > 1 else f"{capacities[0]}"
        print(f"{layer:<6} {'H' if entry['horizontal'] else 'V':<4} {entry['pitch']:.3f}  {entry['width']:.3f}  "
              f"{track_range:>6}  {capacity_range:>8}")
    print()

    # Strips
    print(f"A strip spans the pin side of a macro and runs out to the nearest macro or die edge (Clear), "
          f"at most {arguments.reach:g} um (Depth).")
    print("Demand counts the nets with a guide on the gcell and layer. Edge counts the nets whose guide crosses")
    print("a gcell boundary along the layer direction, at the busier of the gcell's two boundaries, which is how")
    print("the global router counts usage. Cap is the smallest gcell capacity in the strip, Over the number of")
    print("gcells above their own capacity, and Peak at the centre of the first gcell with the peak demand.")
    print()
    header = (f"{'Macro':<44} {'Master':<15} {'Side':<5} {'Pins':>4} {'Clear':>6} {'Depth':>6} {'Gcells':>6}  "
              f"{'Layer':<5} {'Cap':>3} {'Peak':>4} {'Mean':>5} {'Peak%':>5} {'Over':>4}  "
              f"{'Edge':>4} {'Mean':>5} {'Over':>4}  Peak at (um)")
    print(header)
    print("-" * len(header))
    for strip in sorted(edge_strips, key=lambda item: (item["macro"]["name"], item["side"])):
        macro = strip["macro"]
        lead = (f"{macro['name']:<44} {macro['master']:<15} {strip['side']:<5} {strip['pins']:>4} "
                f"{strip['clear'] / dbu:>6.2f} {strip['depth'] / dbu:>6.2f} {len(strip['cells']):>6}")
        if not strip["cells"]:
            print(f"{lead}  no channel")
            continue
        for layer in REPORT_LAYERS:
            entry = routing[layer]
            demands = []
            edge_demands = []
            capacities = []
            over = 0
            edge_over = 0
            for column, row in strip["cells"]:
                cell = watched[(column, row)]
                demand = len(cell.get(layer, ()))
                edge_demand = max(len(cell.get(layer + " low", ())), len(cell.get(layer + " high", ())))
                if entry["horizontal"]:
                    count = tracks(y_lines, row, entry["pitch"], entry["offset"], dbu)
                else:
                    count = tracks(x_lines, column, entry["pitch"], entry["offset"], dbu)
                capacity = math.floor(count * keep)
                demands.append(demand)
                edge_demands.append(edge_demand)
                capacities.append(capacity)
                over += demand > capacity
                edge_over += edge_demand > capacity
            peak = max(demands)
            capacity = min(capacities)
            percent = f"{100.0 * peak / capacity:.0f}%" if capacity else "-"
            column, row = strip["cells"][demands.index(peak)]
            where = (f"{(x_lines[column] + x_lines[column + 1]) / 2 / dbu:.1f},"
                     f"{(y_lines[row] + y_lines[row + 1]) / 2 / dbu:.1f}")
            print(f"{lead}  {layer:<5} {capacity:>3} {peak:>4} {sum(demands) / len(demands):>5.2f} {percent:>5} "
                  f"{over:>4}  {max(edge_demands):>4} {sum(edge_demands) / len(edge_demands):>5.2f} {edge_over:>4}  {where}")
            lead = " " * len(lead)
    print()


if __name__ == "__main__":
    main()
