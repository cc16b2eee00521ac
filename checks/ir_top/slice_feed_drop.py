#!/usr/bin/env python3
# =============================================================================
# slice_feed_drop.py  --  top grid drop feeding the hardened slices
# =============================================================================

import argparse
import math
import re
import sys

import numpy


def fail(message):
    print(f"FAIL slice-feed-drop: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Kit resistances
# -----------------------------------------------------------------------------
# The platform gives resistance per micron at each layer's default width and
# per via cut. M8 and M9 have no value there, so they take M7's sheet
# resistance, which is no lower than the extraction rules give them.
def kit_resistance(set_rc_path, tech_lef_path):
    per_um = {}
    per_cut = {}
    with open(set_rc_path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                per_um[match.group(1)] = float(match.group(2)) * 1000.0
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                per_cut[match.group(1)] = float(match.group(2)) * 1000.0
    widths = {}
    layer = None
    with open(tech_lef_path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
            if match and layer and layer not in widths:
                widths[layer] = float(match.group(1))
    sheet = {}
    for name in ("M6", "M7"):
        if name not in per_um or name not in widths:
            fail(f"no resistance or width for {name} in the kit")
        sheet[name] = per_um[name] * widths[name]
    sheet["M8"] = sheet["M7"]
    sheet["M9"] = sheet["M7"]
    for via in ("V6", "V7", "V8"):
        if via not in per_cut:
            fail(f"no resistance for {via} in the kit")
    return sheet, per_cut


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def read_def(path, nets, macro):
    units = None
    slices = []
    via_cuts = {}
    stripes = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                    continue
            if line.startswith("VIAS "):
                section = "vias"
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("SPECIALNETS "):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "vias":
                match = re.match(r"\s*- (\S+) .*ROWCOL (\d+) (\d+)", line)
                if match:
                    via_cuts[match.group(1)] = int(match.group(2)) * int(match.group(3))
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) == macro:
                    slices.append((match.group(1), int(match.group(3)) / units,
                                   int(match.group(4)) / units, match.group(5)))
            elif section == "specialnets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1) if match.group(1) in nets else None
                if net is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) "
                                  r"\( (\S+) (\S+) \)", line)
                if match and int(match.group(2)) > 0 and match.group(1) in ("M7", "M8", "M9"):
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    stripes[net].append((match.group(1), int(match.group(2)) / units,
                                         x0 / units, y0 / units, x1 / units, y1 / units))
                    continue
                match = re.search(r"(?:ROUTED|NEW) M\d 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (via[678]_\S+)", line)
                if match:
                    vias[net].append((match.group(3), int(match.group(1)) / units, int(match.group(2)) / units))
    if units is None or not slices:
        fail(f"{path}: no units or no instance of {macro}")
    return units, slices, via_cuts, stripes, vias


def read_pins(path, macro, nets):
    pins = {net: [] for net in nets}
    size = None
    in_macro = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                in_macro = match.group(1) == macro
                continue
            if not in_macro:
                continue
            match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"\s*PIN (\S+)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", line)
            if match and pin in nets and layer == "M6":
                pins[pin].append(tuple(float(match.group(index)) for index in range(1, 5)))
    if size is None or not all(pins.values()):
        fail(f"{path}: no size or no M6 supply pins for {macro}")
    return size, pins


def place_rect(rect, origin_x, origin_y, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"orientation {orient} is not handled")
    return (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)


# -----------------------------------------------------------------------------
# Network of one slice's feed
# -----------------------------------------------------------------------------
# Nodes are M6 pin stripes, M7 straps and M8 stripes at their vias, with a
# node midway between two vias on a pin stripe, where its load lies. M9
# stripes are the supply, as in sign-off. The slice's current is spread over
# its pin stripes by length ("spread"), or put at the slice's centre column
# ("centre"), which is how the top's drop check of the sign-off command
# loads a hardened block.
def feed_drop(box, pin_rects, stripes, vias, via_cuts, sheet, per_cut, amps, load):
    margin = 25.0
    x_low, y_low, x_high, y_high = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin

    def inside(x, y):
        return x_low <= x <= x_high and y_low <= y <= y_high

    nodes = {}

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    resistors = []
    supply = set()
    on_m7 = {}
    on_m8 = {}
    on_m6 = {}

    # Straps and stripes; vias are snapped to the one that holds them
    straps = [(x0, width) for layer, width, x0, y0, x1, y1 in stripes if layer == "M7"]
    bands = [(y0, width) for layer, width, x0, y0, x1, y1 in stripes if layer == "M8"]

    def strap_at(x):
        return next(((at, width) for at, width in straps if abs(x - at) <= width / 2.0 + 1e-3), None)

    def band_at(y):
        return next(((at, width) for at, width in bands if abs(y - at) <= width / 2.0 + 1e-3), None)

    widths = {}
    for name, x, y in vias:
        if not inside(x, y):
            continue
        layers = name[3:6]
        cuts = via_cuts.get(name)
        if cuts is None:
            fail(f"via {name} has no definition")
        if layers in ("6_7", "7_8"):
            strap = strap_at(x)
            if strap is None:
                fail(f"via {name} at ({x:.3f}, {y:.3f}) has no M7 strap")
            widths[("M7", strap[0])] = strap[1]
        if layers in ("7_8", "8_9"):
            band = band_at(y)
            if band is None:
                fail(f"via {name} at ({x:.3f}, {y:.3f}) has no M8 stripe")
            widths[("M8", band[0])] = band[1]
        if layers == "6_7":
            for rect in pin_rects:
                if rect[0] <= x <= rect[2] and rect[1] - 0.01 <= y <= rect[3] + 0.01:
                    on_m6.setdefault(rect, set()).add(x)
                    on_m7.setdefault(strap[0], set()).add(y)
                    resistors.append((node(("M6", rect, x)), node(("M7", strap[0], y)), per_cut["V6"] / cuts))
                    break
        elif layers == "7_8":
            on_m7.setdefault(strap[0], set()).add(y)
            on_m8.setdefault(band[0], set()).add(x)
            resistors.append((node(("M7", strap[0], y)), node(("M8", band[0], x)), per_cut["V7"] / cuts))
        elif layers == "8_9":
            on_m8.setdefault(band[0], set()).add(x)
            top = node(("M9", x, y))
            supply.add(top)
            resistors.append((node(("M8", band[0], x)), top, per_cut["V8"] / cuts))

    # Straps and stripes between their vias
    for x, ys in on_m7.items():
        width = widths[("M7", x)]
        ys = sorted(ys)
        for low, high in zip(ys, ys[1:]):
            resistors.append((node(("M7", x, low)), node(("M7", x, high)), sheet["M7"] * (high - low) / width))
    for y, xs in on_m8.items():
        width = widths[("M8", y)]
        xs = sorted(xs)
        for low, high in zip(xs, xs[1:]):
            resistors.append((node(("M8", y, low)), node(("M8", y, high)), sheet["M8"] * (high - low) / width))

    # Pin stripes and their load
    # A stripe that no via of the top reaches hands its load to the nearest
    # stripe that one does, through the slice's own grid.
    total_length = sum(rect[2] - rect[0] for rect in pin_rects)
    reached = [rect for rect in pin_rects if on_m6.get(rect)]
    if not reached:
        fail("no pin stripe has a via to the top's grid")
    stripe_share = {rect: 0.0 for rect in reached}
    for rect in pin_rects:
        target = min(reached, key=lambda other: abs(other[1] - rect[1]))
        stripe_share[target] += amps * (rect[2] - rect[0]) / total_length
    unreached = len(pin_rects) - len(reached)
    loads = {}
    centre = (box[0] + box[2]) / 2.0
    for rect in reached:
        xs = sorted(on_m6[rect])
        width = rect[3] - rect[1]
        points = [rect[0]] + xs + [rect[2]]
        stripe_amps = stripe_share[rect]
        for low, high in zip(points, points[1:]):
            if high - low < 1e-6:
                continue
            middle = (low + high) / 2.0
            share = stripe_amps * (high - low) / (rect[2] - rect[0])
            resistors.append((node(("M6", rect, low)), node(("M6", rect, middle)), sheet["M6"] * (middle - low) / width))
            resistors.append((node(("M6", rect, middle)), node(("M6", rect, high)), sheet["M6"] * (high - middle) / width))
            if load == "spread":
                loads[node(("M6", rect, middle))] = loads.get(node(("M6", rect, middle)), 0.0) + share
        if load == "centre":
            points.append(centre)
            points = sorted(set(points))
            for low, high in zip(points, points[1:]):
                resistors.append((node(("M6", rect, low)), node(("M6", rect, high)), sheet["M6"] * (high - low) / width))
            loads[node(("M6", rect, centre))] = loads.get(node(("M6", rect, centre)), 0.0) + stripe_amps

    if not supply:
        fail("no M9 supply over the slice")

    # Nodal solution with the supply held
    count = len(nodes)
    free = [index for index in range(count) if index not in supply]
    position = {index: order for order, index in enumerate(free)}
    matrix = numpy.zeros((len(free), len(free)))
    for a, b, ohms in resistors:
        conductance = 1.0 / ohms
        for one, other in ((a, b), (b, a)):
            if one in position:
                matrix[position[one], position[one]] += conductance
                if other in position:
                    matrix[position[one], position[other]] -= conductance
    current = numpy.zeros(len(free))
    for index, amps_here in loads.items():
        current[position[index]] += amps_here
    drop = numpy.linalg.solve(matrix, current)
    names = {index: key for key, index in nodes.items()}
    worst = int(numpy.argmax(drop))
    key = names[free[worst]]
    return float(drop[worst]), key, count, unreached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="ctr_slice")
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--power-mw", type=float, required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--load", choices=("spread", "centre"), default="spread")
    args = parser.parse_args()

    if not args.power_mw > 0.0:
        fail("no slice power given")
    nets = ("VDD", "VSS")
    sheet, per_cut = kit_resistance(args.set_rc, args.tech_lef)
    units, slices, via_cuts, stripes, vias = read_def(args.def_path, nets, args.macro)
    size, pins = read_pins(args.lef, args.macro, nets)
    amps = args.power_mw / 1000.0 / args.volts

    print(f"FEED sheet M6 {sheet['M6']:.3f}, M7 to M9 {sheet['M7']:.3f} ohm/sq; "
          f"cuts V6 {per_cut['V6']:.1f}, V7 {per_cut['V7']:.1f}, V8 {per_cut['V8']:.1f} ohm; "
          f"{args.power_mw:.1f} mW a slice, {amps * 1000:.1f} mA, load {args.load}")
    worst_pct = 0.0
    for net in nets:
        for name, origin_x, origin_y, orient in slices:
            box = (origin_x, origin_y, origin_x + size[0], origin_y + size[1])
            rects = [place_rect(rect, origin_x, origin_y, orient, size) for rect in pins[net]]
            drop, key, count, unreached = feed_drop(box, rects, stripes[net], vias[net], via_cuts, sheet, per_cut,
                                         amps, args.load)
            pct = 100.0 * drop / args.volts
            worst_pct = max(worst_pct, pct)
            if key[0] == "M6":
                x, y = key[2], (key[1][1] + key[1][3]) / 2.0
            elif key[0] == "M7":
                x, y = key[1], key[2]
            else:
                x, y = key[2], key[1]
            print(f"FEED {net} {name}: {drop * 1000:.1f} mV, {pct:.2f}% at {key[0]} ({x:.3f}, {y:.3f}), "
                  f"{count} nodes, {unreached} of {len(rects)} pin stripes reached through the slice's grid")
    if worst_pct > args.limit_pct or math.isnan(worst_pct):
        print(f"FAIL slice-feed-drop: {worst_pct:.2f}% (limit {args.limit_pct}%)")
        sys.exit(1)
    print(f"PASS slice-feed-drop: {worst_pct:.2f}% (limit {args.limit_pct}%)")


if __name__ == "__main__":
    main()
