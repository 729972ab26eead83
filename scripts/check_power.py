#!/usr/bin/env python3

import argparse
import csv
import json
import math
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

import grid_solve

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GRID_HEADER = ["net", "kind", "layer", "x0", "y0", "x1", "y1", "width", "cuts"]
TRUNK_HEADER = ["net", "clock", "rule", "kind", "layer", "width", "length", "cuts", "pin_cap_pf"]
TOLERANCE = grid_solve.TOLERANCE


class CheckError(Exception):
    pass


def read_table(path, header):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first is None or [field.strip() for field in first] != header:
            raise CheckError(f"{path}: unexpected header {first}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: not finite: {text!r}")
    return value


# TECHNOLOGY
def read_lef(path):
    """Routing and cut layers in order, with their DC current density limits (mA/um of width, mA per cut), and
    the area (pF/um2) and edge (pF/um) capacitance of each routing layer that gives both."""
    if not path.is_file():
        raise CheckError(f"missing technology LEF {path}")
    layers = []
    limits = {}
    kinds = {}
    area = {}
    edge = {}
    sheet = {}
    cut_resistance = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = words[1]
        elif words[0] == "END" and current is not None and len(words) == 2 and words[1] == current:
            current = None
        elif current is not None and words[0] == "TYPE":
            kinds[current] = words[1].rstrip(";")
            if kinds[current] in ("ROUTING", "CUT"):
                layers.append(current)
        elif current is not None and words[0] == "DCCURRENTDENSITY" and len(words) >= 3 and words[1] == "AVERAGE":
            limits[current] = number(words[2].rstrip(";"), f"{path}: {current} DCCURRENTDENSITY")
        elif current is not None and words[0] == "CAPACITANCE" and len(words) >= 3 and words[1] == "CPERSQDIST":
            area[current] = number(words[2].rstrip(";"), f"{path}: {current} CPERSQDIST")
        elif current is not None and words[0] == "EDGECAPACITANCE" and len(words) >= 2:
            edge[current] = number(words[1].rstrip(";"), f"{path}: {current} EDGECAPACITANCE")
        elif current is not None and words[0] == "RESISTANCE" and len(words) >= 3 and words[1] == "RPERSQ":
            sheet[current] = number(words[2].rstrip(";"), f"{path}: {current} RPERSQ")
        elif (current is not None and words[0] == "RESISTANCE" and len(words) >= 2 and kinds.get(current) == "CUT"
              and words[1] != "RPERSQ"):
            cut_resistance[current] = number(words[1].rstrip(";"), f"{path}: {current} RESISTANCE")
    capacitance = {layer: (area[layer], edge[layer]) for layer in area if layer in edge}
    return layers, kinds, limits, capacitance, sheet, cut_resistance


def read_layer_capacitance(path):
    """Capacitance per um of each routing layer, in pF, from the platform's set_layer_rc lines."""
    if not path.is_file():
        raise CheckError(f"missing RC settings {path}")
    capacitance = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
        if match:
            capacitance[match.group(1)] = number(match.group(2), f"{path}: {match.group(1)}")
    if not capacitance:
        raise CheckError(f"{path}: no set_layer_rc -layer line")
    return capacitance


# GEOMETRY
def read_grid(path):
    """The grid's shapes binned for look-up, its taps, and the lists that the own solve takes."""
    wires = defaultdict(grid_solve.Boxes)
    vias = defaultdict(grid_solve.Boxes)
    macros = grid_solve.Boxes()
    cells = grid_solve.Boxes()
    taps = defaultdict(list)
    lists = {"wires": defaultdict(list), "pins": defaultdict(list), "vias": defaultdict(list), "cells": [], "macros": []}
    for row in read_table(path, GRID_HEADER):
        net, kind, layer = row[0], row[1], row[2]
        box = tuple(number(value, f"{path}: {row}") for value in row[3:7])
        if kind == "wire":
            width = number(row[7], f"{path}: {row}")
            wires[net, layer].add(box, width)
            lists["wires"][net].append((layer, box, width))
        elif kind == "via":
            cuts = int(number(row[8], f"{path}: {row}"))
            vias[net, layer].add(box, cuts)
            lists["vias"][net].append((layer, box, cuts))
        elif kind == "pin":
            lists["pins"][net].append((layer, box, number(row[7], f"{path}: {row}")))
        elif kind == "macro":
            macros.add(box, net)
            lists["macros"].append((net.replace("\\", ""), box))
        elif kind == "cell":
            cells.add(box, net)
            lists["cells"].append((net.replace("\\", ""), box))
        elif kind == "tap":
            taps[net].append((layer, box))
        else:
            raise CheckError(f"{path}: unknown kind {kind!r}")
    return (wires, vias, macros, cells), taps, lists


def read_solver_power(path):
    """Total power (W) that the IR solver reports for one net."""
    if not path.is_file():
        raise CheckError(f"missing solver log {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"\s*Total power\s*:\s*(\S+)\s*W\s*$", line)
        if match:
            return number(match.group(1), f"{path}: total power")
    raise CheckError(f"{path}: no total power")


def tap_currents(rows, region, path):
    """Current leaving one tap: the sum over segments with exactly one node inside the tap's source region, which
    the solver holds at the supply, so that every such segment carries current away from it."""
    layer, (x0, y0, x1, y1) = region

    def inside(name, x, y):
        return (name == layer and x0 - TOLERANCE <= x <= x1 + TOLERANCE and
                y0 - TOLERANCE <= y <= y1 + TOLERANCE)

    total = 0.0
    count = 0
    for number_, row in enumerate(rows, start=2):
        where = f"{path}:{number_}"
        first = inside(row[0], number(row[1], where), number(row[2], where))
        second = inside(row[3], number(row[4], where), number(row[5], where))
        if first != second:
            total += abs(number(row[6], where))
            count += 1
    return total, count


# OWN SOLVE
# The sign-off's solver joins each cell's supply pin to every rail node under it through 1 mOhm, so under a row of
# cells the rail conducts several times better than its metal, and the pieces of rail between two cells carry
# current along the row that the metal itself could not. The whole grid is therefore solved again here on the
# metal's own resistance (grid_solve.py), from the cells' power in the sign-off's power table.
def read_instance_power(path):
    """Total power (W) of each instance in the sign-off's power table."""
    if not path.is_file():
        raise CheckError(f"missing instance power {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or "instance" not in header or "total_w" not in header:
            raise CheckError(f"{path}: unexpected header {header}")
        name_at, power_at = header.index("instance"), header.index("total_w")
        power = {}
        for number_, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number_}: {len(row)} fields, expected {len(header)}")
            power[row[name_at]] = number(row[power_at], f"{path}:{number_}")
    if not power:
        raise CheckError(f"{path}: no rows")
    return power


# CURRENTS
def classify(net, rows, pins, grid, cut_between, path):
    """Each segment becomes a judged wire or via, or a part that the grid check leaves to others, or unmatched."""
    wires, vias, macros, cells = grid
    judged = []
    counts = defaultdict(int)
    unmatched = []
    for number_, row in enumerate(rows, start=2):
        where = f"{path}:{number_}"
        layer0, layer1 = row[0], row[3]
        x0, y0 = number(row[1], where), number(row[2], where)
        x1, y1 = number(row[4], where), number(row[5], where)
        current = abs(number(row[6], where))
        if layer0 != layer1:
            cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
            if cut is None:
                unmatched.append(f"{where}: no cut layer between {layer0} and {layer1}")
                continue
            found = vias[net, cut].entries(x0, y0) or vias[net, cut].entries(x1, y1)
            if found:
                cuts = max(payload for _, payload in found)
                judged.append(("via", cut, current, cuts, (x0, y0)))
                counts["via"] += 1
            elif macros.entries(x0, y0):
                counts["macro via"] += 1
            else:
                unmatched.append(f"{where}: {cut} at ({x0}, {y0}) on no via of {net}")
            continue
        start = wires[net, layer0].entries(x0, y0)
        end = wires[net, layer0].entries(x1, y1)
        common = [payload for box, payload in start if box in {box_ for box_, _ in end}]
        if common:
            judged.append(("wire", layer0, current, max(common), (x0, y0)))
            counts["wire"] += 1
        elif start and end:
            width = min(max(payload for _, payload in start), max(payload for _, payload in end))
            judged.append(("wire", layer0, current, width, (x0, y0)))
            counts["wire across shapes"] += 1
        elif ((layer0, round(x0, 3), round(y0, 3)) in pins or (layer0, round(x1, 3), round(y1, 3)) in pins or
              (cells.entries(x0, y0) and cells.entries(x1, y1))):
            counts["cell pin"] += 1
        elif any(vias[net, cut].entries(x0, y0) for pair, cut in cut_between.items() if layer0 in pair):
            counts["via landing"] += 1
        elif macros.entries(x0, y0) and macros.entries(x1, y1):
            counts["macro pin"] += 1
        else:
            unmatched.append(f"{where}: {layer0} from ({x0}, {y0}) to ({x1}, {y1}) on no shape of {net}")
    return judged, counts, unmatched


def main():
    parser = argparse.ArgumentParser(description="Static drop and electromigration of the grid and clock trunks")
    parser.add_argument("--ir", type=Path, required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--geometry", type=Path, required=True, help="folder with grid.csv and trunks.csv")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--rc", type=Path, required=True, help="the platform's setRC.tcl")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--drop-limit-pct", type=float, default=2.0)
    parser.add_argument("--em-fraction", type=float, default=0.6)
    parser.add_argument("--source", default="", help="name of the run and database, for the excerpt")
    parser.add_argument("--excerpt", type=Path)
    parser.add_argument("--figures", type=Path, help="the sign-off run's report.json, for the workload")
    parser.add_argument("--instances", type=Path, help="the sign-off's power table of each instance; default: "
                        "power/instances.tsv beside the IR folder")
    parser.add_argument("--rail-layer", default="Metal1")
    parser.add_argument("--title", help="title of the excerpt, which makes it a document of its own")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Tables come out in reStructuredText's simple form, as the run records use.
    def table(headers, rows):
        widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
        rule = "  ".join("=" * width for width in widths)
        say(rule)
        say("  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip())
        say(rule)
        for row in rows:
            say("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        say(rule)

    layers, kinds, density, lef_capacitance, sheet, cut_resistance = read_lef(args.lef)
    cut_between = {}
    for index, layer in enumerate(layers[1:-1], start=1):
        if kinds[layer] == "CUT" and kinds[layers[index - 1]] == "ROUTING" and kinds[layers[index + 1]] == "ROUTING":
            cut_between[layers[index - 1], layers[index + 1]] = layer
    grid, taps, lists = read_grid(args.geometry / "grid.csv")

    # WORKLOAD
    # The sign-off run's figures give the bench's peak window and the power that the drop and currents come from.
    if args.figures:
        if not args.figures.is_file():
            raise CheckError(f"missing figures {args.figures}")
        figures = json.loads(args.figures.read_text()).get("figures", {})
        wanted = ["bench_peak_from_ns", "bench_peak_to_ns", "power_mw", "macro_power_mw"]
        missing = [name for name in wanted if name not in figures]
        if missing:
            raise CheckError(f"{args.figures}: no figure {', '.join(missing)}")
        say(f"Workload: the bench's peak window from {figures['bench_peak_from_ns']:.0f} ns to "
            f"{figures['bench_peak_to_ns']:.0f} ns, {figures['power_mw']:.1f} mW at the typical corner, of which the "
            f"SRAMs take {figures['macro_power_mw']:.1f} mW from the typical-only SRAM model, so every figure below "
            f"is an estimate in that share.")
        say()

    # IR DROP
    nets = args.nets.split(",")
    limit_mv = args.drop_limit_pct / 100 * args.supply * 1000
    say(f"Static drop at {args.scale} x peak, limit {args.drop_limit_pct}% of {args.supply} V ({limit_mv:.1f} mV)")
    say()
    drops = []
    pins = set()
    voltage_rows = {}
    for net in nets:
        path = args.ir / f"{net}.voltage.csv"
        rows = read_table(path, VOLTAGE_HEADER)
        voltage_rows[net] = rows
        ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
        worst = None
        for number_, row in enumerate(rows, start=2):
            voltage = number(row[5], f"{path}:{number_}")
            drop = voltage if ground else args.supply - voltage
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]}/{row[1]}")
            pins.add((row[2], round(number(row[3], path), 3), round(number(row[4], path), 3)))
        scaled = worst[0] * args.scale * 1000
        drops.append([net, len(rows), f"{worst[0] * 1000:.2f}", f"{scaled:.2f}", f"{scaled / args.supply / 10:.2f}",
                      worst[1]])
        if scaled > limit_mv:
            failures.append(f"{net} drops {scaled:.1f} mV at {args.scale} x peak, over {limit_mv:.1f} mV")

    table(["Rail", "Pins", "Drop at peak (mV)", f"At {args.scale} x (mV)", f"At {args.scale} x (%)", "Worst pin"],
          drops)

    # GRID ELECTROMIGRATION
    say()
    say(f"Grid current at {args.scale} x peak against {args.em_fraction:.0%} of the LEF's DC limit")
    say()
    summary = {}
    others = defaultdict(int)
    current_rows = {}
    for net in nets:
        path = args.ir / f"{net}.current.csv"
        rows = read_table(path, CURRENT_HEADER)
        current_rows[net] = rows
        judged, counts, unmatched = classify(net, rows, pins, grid, cut_between, path)
        for kind, count in counts.items():
            others[kind] += count
        if unmatched:
            failures.append(f"{net}: {len(unmatched)} segments match no grid shape, first: {unmatched[0]}")
        for kind, layer, current, size, place in judged:
            if layer not in density:
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in {args.lef}")
            if size <= 0:
                raise CheckError(f"{net} {kind} on {layer} at {place} has no width or cuts")
            allowed = args.em_fraction * density[layer] * size
            ratio = current * 1000 * args.scale / allowed
            entry = summary.setdefault(layer, {"count": 0, "over": 0, "worst": (0.0, None, None, 0.0)})
            entry["count"] += 1
            if ratio > 1:
                entry["over"] += 1
            if ratio > entry["worst"][0]:
                entry["worst"] = (ratio, net, place, current * 1000 * args.scale)
    layer_rows = []
    for layer in [layer for layer in layers if layer in summary]:
        entry = summary[layer]
        ratio, net, place, worst_current = entry["worst"]
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        where = f"{net} ({place[0]:.1f}, {place[1]:.1f})" if place else "-"
        derated = args.em_fraction * density[layer]
        name = f"{layer} (solver, not judged)" if layer == args.rail_layer else layer
        layer_rows.append([name, f"{density[layer]:g} {unit}", f"{derated:.3g}", entry["count"],
                           f"{ratio * derated:.3f}", f"{worst_current:.3f}", f"{ratio:.3f}", entry["over"], where])
        if entry["over"] and layer != args.rail_layer:
            failures.append(f"{layer}: {entry['over']} segments over {args.em_fraction:.0%} of the limit, worst "
                            f"{ratio:.2f}")
    table(["Layer", "LEF limit", f"At {args.em_fraction:.0%}", "Judged", f"Worst at {args.scale} x",
           f"Its current at {args.scale} x (mA)", "Worst ratio", "Over", "Worst place (um)"], layer_rows)
    say()
    say(f"A density is in the limit's unit, mA per um of width or mA per cut, and a ratio is the density at "
        f"{args.scale} x peak over {args.em_fraction:.0%} of the LEF's limit.")
    say()
    say("Segments not judged as grid: " + ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())
                                                   if kind not in ("wire", "via", "wire across shapes")))

    # OWN SOLVE
    say()
    say(f"The grid solved on the metal's own resistance, at {args.scale} x peak against {args.em_fraction:.0%} of the "
        f"LEF's DC limit")
    say()
    say(f"The solver's {args.rail_layer} row above is not judged, because the solver joins each cell's supply pin to "
        f"every rail node under the pin through 1 mOhm, which takes most of a row's length out of its resistance. "
        f"Here every wire is a chain of resistors of its layer's sheet resistance, every via its cut resistance over "
        f"its cuts, each macro's supply pin shapes join the straps that cross them (and are not judged), each cell "
        f"draws its power from the table at the middle of its edge on the rail, each macro in equal parts at the "
        f"foot of each via onto its pins, and the taps are held at the supply. Every layer and "
        f"via is judged on this solve as well as on the solver's files.")
    say()
    instances = args.instances or args.ir.parent / "power" / "instances.tsv"
    power = read_instance_power(instances)
    unpowered = [name for name, _ in lists["cells"] + lists["macros"] if name not in power]
    if unpowered:
        raise CheckError(f"{len(unpowered)} instances have no power in {instances}, first {unpowered[0]}")
    solve_rows = []
    own_drop_rows = []
    for net in nets:
        try:
            result = grid_solve.solve_net(
                net, lists["wires"][net], lists["pins"][net], lists["vias"][net], taps[net],
                [(name, box, power[name]) for name, box in lists["cells"]],
                [(name, box, power[name]) for name, box in lists["macros"]],
                layers, kinds, sheet, cut_resistance, args.rail_layer, args.supply)
            summary_ = grid_solve.judge(result, density, args.em_fraction, args.scale)
        except grid_solve.SolveError as error:
            raise CheckError(str(error)) from None
        if abs(result["taps"] - result["loads"]) > 1e-6 * result["loads"]:
            failures.append(f"{net}: the own solve's taps give {result['taps'] * 1000:.4f} mA for "
                            f"{result['loads'] * 1000:.4f} mA of loads")
        if result["dangling"]:
            failures.append(f"{net}: {result['dangling']} via ends meet nothing in the own solve")
        worst_drop = float(result["drop"].max()) * args.scale * 1000
        own_drop_rows.append([net, result["nodes"], f"{result['loads'] * 1000:.2f}",
                              f"{result['loads'] * 1000 * args.scale:.2f}", f"{worst_drop:.2f}",
                              f"{worst_drop / args.supply / 10:.2f}", result["floating"]])
        if worst_drop > limit_mv:
            failures.append(f"{net} drops {worst_drop:.1f} mV at {args.scale} x peak in the own solve, over "
                            f"{limit_mv:.1f} mV")
        for layer in [layer for layer in layers if layer in summary_]:
            count, over, ratio, worst_current, x, y = summary_[layer]
            unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
            derated = args.em_fraction * density[layer]
            solve_rows.append([net, layer, f"{density[layer]:g} {unit}", f"{derated:.3g}", count,
                               f"{ratio * derated:.3f}", f"{worst_current:.3f}", f"{ratio:.3f}", over,
                               f"({x:.1f}, {y:.1f})" if x is not None else "-"])
            if over:
                failures.append(f"{net} {layer}: {over} pieces over {args.em_fraction:.0%} of the limit in the own "
                                f"solve, worst {ratio:.2f}")
    table(["Rail", "Nodes", "Load at peak (mA)", f"At {args.scale} x (mA)", f"Drop at {args.scale} x (mV)",
           f"At {args.scale} x (%)", "Unconnected nodes"], own_drop_rows)
    say()
    table(["Net", "Layer", "LEF limit", f"At {args.em_fraction:.0%}", "Judged", f"Worst at {args.scale} x",
           f"Its current at {args.scale} x (mA)", "Worst ratio", "Over", "Worst place (um)"], solve_rows)
    say()
    say("Unconnected nodes are pieces of grid that no tap reaches and no load draws from, such as a strap's end "
        "beyond its last via.")

    # SUPPLY TAPS
    # The solver holds a square of the tap's width, centred on the tap, at the supply. The currents leaving those
    # squares must add up to the rail's current, which shows that the squares are the solver's sources. The chip's
    # TopMetal2 rail and TopVia2 cuts are sized for each tap at the same derating.
    say()
    say(f"Supply taps at {args.scale} x peak, with the TopMetal2 width and TopVia2 cuts that "
        f"{args.em_fraction:.0%} of the LEF's limit needs")
    say()
    tap_rows = []
    for net in nets:
        if len(taps[net]) == 0:
            raise CheckError(f"no supply tap of {net} in {args.geometry / 'grid.csv'}")
        watts = read_solver_power(args.ir / f"{net}.log")
        rail = watts / args.supply
        carried = 0.0
        for layer, (x0, y0, x1, y1) in sorted(taps[net], key=lambda tap: (tap[1][0] > 100, tap[1][1], tap[1][0])):
            half = min(x1 - x0, y1 - y0) / 2
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            current, count = tap_currents(current_rows[net], (layer, (x - half, y - half, x + half, y + half)),
                                          args.ir / f"{net}.current.csv")
            if count == 0:
                raise CheckError(f"{net} tap at ({x:.2f}, {y:.2f}) meets no segment of the solver's grid")
            carried += current
            scaled = current * 1000 * args.scale
            edge = "west" if x < y else "south"
            width = {name: scaled / (args.em_fraction * density[name]) for name in ("TopMetal2", "TopVia2")
                     if name in density}
            if len(width) != 2:
                raise CheckError(f"no DCCURRENTDENSITY for TopMetal2 or TopVia2 in {args.lef}")
            tap_rows.append([net, f"({x:.2f}, {y:.2f})", edge, layer, f"{current * 1000:.2f}", f"{scaled:.2f}",
                             f"{100 * current / rail:.1f}", f"{width['TopMetal2']:.2f}",
                             f"{math.ceil(width['TopVia2'])}"])
        if abs(carried - rail) > 0.01 * rail:
            failures.append(f"{net} taps carry {carried * 1000:.2f} mA, but the solver's {watts * 1000:.1f} mW at "
                            f"{args.supply} V gives {rail * 1000:.2f} mA")
        tap_rows.append([net, "all", "", "", f"{carried * 1000:.2f}", f"{carried * 1000 * args.scale:.2f}",
                         f"{100 * carried / rail:.1f}", "", ""])
    table(["Rail", "Tap centre (um)", "Edge", "Layer", "At peak (mA)", f"At {args.scale} x (mA)", "Share (%)",
           "TopMetal2 width (um)", "TopVia2 cuts"], tap_rows)

    # CLOCK TRUNKS
    # The platform's RC settings leave out TopMetal1, so a trunk wire there takes the LEF's area and edge
    # capacitance at its drawn width.
    capacitance = read_layer_capacitance(args.rc)
    design = json.loads(args.design.read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    trunks = defaultdict(list)
    for row in read_table(args.geometry / "trunks.csv", TRUNK_HEADER):
        trunks[row[0], row[1], row[2]].append(row)
    say()
    say(f"Clock trunks at {args.scale} x C V f against {args.em_fraction:.0%} of the LEF's DC limit")
    say()
    trunk_rows = []
    for (net, clock, rule), rows in sorted(trunks.items()):
        if clock not in periods:
            raise CheckError(f"clock {clock} of {net} is not in {args.design}")
        frequency = 1e3 / periods[clock]
        pin_cap = number(rows[0][8], f"trunk {net}")
        if rows[0][3] == "unrouted":
            current = pin_cap * args.supply * frequency * 1e-3
            trunk_rows.append([net, clock, rule, f"{pin_cap:.3f} (pins)", f"{current:.3f}", "not routed", "-"])
            failures.append(f"trunk {net} is not routed, so its width is unknown")
            continue
        wire_cap = 0.0
        for row in rows:
            if row[3] == "wire":
                length = number(row[6], f"trunk {net}")
                if row[4] in capacitance:
                    wire_cap += length * capacitance[row[4]]
                elif row[4] in lef_capacitance:
                    area, edge = lef_capacitance[row[4]]
                    wire_cap += length * (area * number(row[5], f"trunk {net}") + 2 * edge)
                else:
                    raise CheckError(f"no capacitance for {row[4]} in {args.rc} or {args.lef}")
        total = pin_cap + wire_cap
        current = total * args.supply * frequency * 1e-3
        worst = (0.0, "-")
        for row in rows:
            layer = row[4]
            if layer not in density:
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in {args.lef}")
            size = number(row[5] if row[3] == "wire" else row[7], f"trunk {net}")
            if size <= 0:
                raise CheckError(f"trunk {net} {row[3]} on {layer} has no width or cuts")
            ratio = current * args.scale / (args.em_fraction * density[layer] * size)
            if ratio > worst[0]:
                worst = (ratio, layer)
        trunk_rows.append([net, clock, rule, f"{total:.3f}", f"{current:.3f}", f"{worst[0]:.3f}", worst[1]])
        if worst[0] > 1:
            failures.append(f"trunk {net} at {worst[0]:.2f} of the derated limit on {worst[1]}")

    table(["Net", "Clock", "Kind", "C (pF)", "Average (mA)", "Worst ratio", "Worst layer"], trunk_rows)

    say()
    for failure in failures:
        say(f"FAIL {failure}")
    say(f"check_power: {'FAIL' if failures else 'PASS'}")
    if args.excerpt:
        header = [f"Source: {args.source}", ""] if args.source else []
        if args.title:
            header = [args.title, "=" * len(args.title), "",
                      f"Generated by scripts/check_power.py (make em-ir-report) from {args.source or args.ir}.", ""]
        args.excerpt.write_text("\n".join(header + lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_power: cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("check_power: cannot run: crashed")
        sys.exit(2)
