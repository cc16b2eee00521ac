#!/usr/bin/env python3
# =============================================================================
# floorplan_targets.py  --  floorplan and scan targets of a placed level
# =============================================================================

import argparse
import fnmatch
import re
import sys

from layout_db import (netlist_masters, overlaps, placed_box, placed_point, read_def, read_lef,
                       tcl_lists)

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_MAX = 10.0
SOUTH_STRIP = 5.0
STRIP_TOLERANCE = 0.5
ASPECT = 2.0
ASPECT_TOLERANCE = 0.001
FACING_DEPTH = 2.0

# A pin's wire runs straight into the core on its track, so it keeps the
# pin layer's spacing to wide metal (M5, over 0.025 um wide) from every
# vertical strap that reaches the edge.
PIN_STRAP_SPACING = 0.072
STRAP_REACH = 2.0

# A buffer tree rather than one net: no net of it drives more pins than this
SCAN_ENABLE_FANOUT = 128

SIDES = {
    "ctr_slice": [
        ("south", ["ing_*", "egr_*"]),
        ("north", ["up_*", "ctl_*", "clk", "rst_n", "scan_*"]),
    ],
    "kerrera_ctr": [
        ("south", ["ev*"]),
        ("north", ["snap_*", "ring_*", "clk", "rst_n", "scan_*"]),
    ],
}
EVENT_PIN_LAYER = {"ctr_slice": "M5", "kerrera_ctr": "M5"}
MACROS = {
    "ctr_slice": {"fakeregfile_128x64": 8, "fakeregfile_64x64": 4, "fakeram_256x128": 4},
    "kerrera_ctr": {"fakeram7_256x256": 6, "fakeram7_64x256": 1, "ctr_slice": 4},
}
CHAINS = {
    "ctr_slice": {"own": {"clk": list(range(8))}, "passed": {}},
    "kerrera_ctr": {"own": {"clk": list(range(32, 39)), "ring_clk": [39]},
                    "passed": {index: ("u_slice%d" % (index // 8), index % 8) for index in range(32)}},
}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")

failures = []


def report(rule, ok, detail):
    print("%s %-12s %s" % ("PASS" if ok else "FAIL", rule, detail))
    if not ok:
        failures.append(rule)


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name or "") else 99


def limits_value(path, key):
    with open(path) as stream:
        match = re.search(r'^\s*%s\s*=\s*"?([^"\s]+)"?' % key, stream.read(), re.M)
    return match.group(1) if match else None


# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.driver = {}
        for net, members in design.nets.items():
            for owner, pin in members:
                if owner == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.master(owner)
                if master and master.directions.get(pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)

    def master(self, instance):
        component = self.design.components.get(instance)
        return self.lef.get(component.master) if component else None

    def master_name(self, instance):
        component = self.design.components.get(instance)
        return component.master if component else ""

    def output_net(self, instance):
        master = self.master(instance)
        for pin, direction in master.directions.items():
            if direction == "OUTPUT" and (instance, pin) in self.design.pin_net:
                return self.design.pin_net[(instance, pin)]
        return None

    def sinks(self, net):
        """Loads of a net, looking through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in self.design.nets.get(current, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = self.master(owner)
                if master is None or master.directions.get(pin) != "INPUT":
                    continue
                if PASS_THROUGH.match(self.master_name(owner)):
                    queue.append(self.output_net(owner))
                else:
                    found.append((owner, pin))
        return found

    def clock_root(self, instance):
        net = self.design.pin_net.get((instance, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            if not CLOCK_THROUGH.match(self.master_name(owner)):
                return owner
            inputs = ("CLK",) if self.master_name(owner).startswith("ICG") else ("A",)
            net = next((self.design.pin_net.get((owner, name)) for name in inputs
                        if (owner, name) in self.design.pin_net), None)
        return None


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
def check_utilization(args, lef, floorplan):
    settings = tcl_lists(args.settings)
    counts = netlist_masters(args.netlist)
    area = 0.0
    missing = []
    for master, count in counts.items():
        if master in lef:
            area += count * lef[master].width * lef[master].height
        elif master not in ("module",):
            missing.append(master)
    rows = floorplan.rows
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    report("utilization", not missing and abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE
           and abs(float(settings.get("utilization", 0)) * 100.0 - UTILIZATION) < 1e-6,
           "%.2f%% of a %.1f um2 core on the synthesized netlist (target %.0f%%)%s"
           % (percent, core_area, UTILIZATION, "; masters without LEF: %s" % missing[:5] if missing else ""))
    return core


def check_macros(args, lef, design, core):
    settings = tcl_lists(args.settings)
    halo = [float(value) for value in settings.get("macro_halo", ["0", "0"])]
    if len(halo) == 1:
        halo = halo * 2
    blocks = {name: component for name, component in design.components.items()
              if component.master in lef and lef[component.master].kind == "BLOCK"}

    found = {}
    for component in blocks.values():
        found[component.master] = found.get(component.master, 0) + 1
    report("macros", found == MACROS[args.level],
           "placed %s" % ", ".join("%s x%d" % item for item in sorted(found.items())))

    boxes = {name: placed_box(component, lef[component.master]) for name, component in blocks.items()}
    unplaced = [name for name, component in blocks.items() if component.status not in ("FIXED", "FIRM", "PLACED")]
    report("macro-fixed", not unplaced, "%d macros not placed" % len(unplaced))

    # Keep-outs: no row and no standard cell inside a macro's halo
    grown = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]) for box in boxes.values()]
    bad_rows = 0
    for site, x, y, width in design.rows:
        row = (x, y, x + width, y + 0.27)
        if any(overlaps(row, box) for box in grown):
            bad_rows += 1
    bad_cells = []
    for name, component in design.components.items():
        master = lef.get(component.master)
        if master is None or master.kind == "BLOCK" or component.x is None:
            continue
        box = placed_box(component, master)
        if any(overlaps(box, zone) for zone in grown):
            bad_cells.append(name)
    report("keep-outs", min(halo) > 0 and bad_rows == 0 and not bad_cells,
           "halo %s um, %d rows and %d cells inside a macro's halo%s"
           % (halo, bad_rows, len(bad_cells), " (%s)" % bad_cells[0] if bad_cells else ""))

    # Orientation: each memory's pins face open core, not the die edge or another macro
    wrong = []
    for name, component in blocks.items():
        master = lef[component.master]
        if component.master == "ctr_slice":
            continue
        points = []
        for pin, shapes in master.pins.items():
            if master.directions.get(pin) == "INOUT":
                continue
            for layer, rect in shapes:
                points.append(placed_point(component, master, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
        box = boxes[name]
        middle_x = sum(point[0] for point in points) / len(points)
        middle_y = sum(point[1] for point in points) / len(points)
        distances = {"west": middle_x - box[0], "east": box[2] - middle_x,
                     "south": middle_y - box[1], "north": box[3] - middle_y}
        side = min(distances, key=distances.get)
        depth = halo[0] + FACING_DEPTH if side in ("west", "east") else halo[1] + FACING_DEPTH
        front = {"west": (box[0] - depth, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + depth, box[3]),
                 "south": (box[0], box[1] - depth, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + depth)}[side]
        inside = front[0] >= core[0] - 1e-3 and front[2] <= core[2] + 1e-3 \
            and front[1] >= core[1] - 1e-3 and front[3] <= core[3] + 1e-3
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        if not inside or blocked:
            wrong.append("%s faces %s" % (name, side))
    report("orientation", not wrong, "%d memories with pins against an edge or a macro%s"
           % (len(wrong), " (%s)" % wrong[0] if wrong else ""))
    return boxes


def check_top_outline(design, lef, boxes, core):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    report("outline", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
           "die %.3f x %.3f um, ratio %.4f" % (width, height, width / height))

    slices = sorted((box for name, box in boxes.items()
                     if design.components[name].master == "ctr_slice"), key=lambda box: box[0])
    if not slices:
        report("channels", False, "no slice placed")
        return slices
    gaps = [right[0] - left[2] for left, right in zip(slices, slices[1:])]
    level = all(abs(box[1] - slices[0][1]) < 1e-3 for box in slices)
    channels = [(left[2], left[1], right[0], left[3]) for left, right in zip(slices, slices[1:])]
    crowded = 0
    for name, component in design.components.items():
        master = lef.get(component.master)
        if master and master.kind != "BLOCK" and component.x is not None:
            if any(overlaps(placed_box(component, master), channel) for channel in channels):
                crowded += 1
    rows_in = sum(1 for site, x, y, w in design.rows
                  if any(overlaps((x, y, x + w, y + 0.27), channel) for channel in channels))
    report("channels", level and all(0 < gap <= CHANNEL_MAX + 1e-3 for gap in gaps) and crowded == 0 and rows_in == 0,
           "slices in a row: %s, channels %s um, %d cells and %d rows in them"
           % (level, ", ".join("%.2f" % gap for gap in gaps), crowded, rows_in))

    strip = slices[0][1] - core[1]
    strip_rows = sum(1 for site, x, y, w in design.rows if y + 0.27 <= slices[0][1] + 1e-3)
    report("south-strip", abs(strip - SOUTH_STRIP) <= STRIP_TOLERANCE and strip_rows > 0,
           "%.2f um of core under the slices, %d rows in it" % (strip, strip_rows))
    return slices


def check_pins(args, design, slices, lef):
    die = design.die
    wrong = []
    for side, patterns in SIDES[args.level]:
        for name, pin in design.pins.items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            if pin["x"] is None:
                wrong.append("%s unplaced" % name)
                continue
            at = "south" if abs(pin["y"] - die[1]) < 1.0 else "north" if abs(pin["y"] - die[3]) < 1.0 else \
                "west" if abs(pin["x"] - die[0]) < 1.0 else "east"
            if at != side:
                wrong.append("%s on the %s edge" % (name, at))
            if side == "south" and pin["layer"] != EVENT_PIN_LAYER[args.level]:
                wrong.append("%s on %s" % (name, pin["layer"]))
            match = re.match(r"ev(\d)_", name)
            if args.level == "kerrera_ctr" and match and slices:
                box = slices[int(match.group(1))] if int(match.group(1)) < len(slices) else None
                if box is None or not box[0] <= pin["x"] <= box[2]:
                    wrong.append("%s not under slice %s" % (name, match.group(1)))
    signal_pins = [name for name, pin in design.pins.items() if pin["net"] not in ("VDD", "VSS")]
    report("pin-sides", not wrong and signal_pins,
           "%d signal pins, %d misplaced%s" % (len(signal_pins), len(wrong), " (%s)" % wrong[0] if wrong else ""))


def check_pin_straps(args, design):
    layer = EVENT_PIN_LAYER[args.level]
    straps = [(x1 - width / 2.0, x1 + width / 2.0, min(y1, y2), max(y1, y2))
              for stripe_layer, width, x1, y1, x2, y2 in design.stripes if stripe_layer == layer and x1 == x2]
    near = []
    nearest = None
    pins = [pin for pin in design.pins.values()
            if pin["layer"] == layer and pin["x"] is not None and pin["rect"] is not None
            and pin["net"] not in ("VDD", "VSS")]
    for pin in pins:
        left = pin["x"] + min(pin["rect"][0], pin["rect"][2])
        right = pin["x"] + max(pin["rect"][0], pin["rect"][2])
        for strap_left, strap_right, bottom, top in straps:
            if not bottom - STRAP_REACH <= pin["y"] <= top + STRAP_REACH:
                continue
            gap = max(strap_left - right, left - strap_right)
            nearest = gap if nearest is None else min(nearest, gap)
            if gap < PIN_STRAP_SPACING - 1e-6:
                near.append("%s %.3f um from a strap" % (pin["name"], gap))
    report("pin-straps", bool(pins) and bool(straps) and not near,
           "%d pins on %s, %d straps, %d pins under or beside a strap, nearest gap %s%s"
           % (len(pins), layer, len(straps), len(near), "-" if nearest is None else "%.3f um" % nearest,
              " (%s)" % near[0] if near else ""))


def check_layers(args, design):
    tech = tcl_lists(args.tech)
    top = limits_value(args.limits, "top_layer")
    supply = limits_value(args.limits, "top_supply_layer")
    signal = str(tech.get("signal_layers", "")).split("-")
    clock = str(tech.get("clock_layers", "")).split("-")
    pin_layers = {pin["layer"] for pin in design.pins.values() if pin["net"] not in ("VDD", "VSS")}
    supply_layers = {pin["layer"] for pin in design.pins.values() if pin["net"] in ("VDD", "VSS")}
    ok = (len(signal) == 2 and len(clock) == 2 and top is not None
          and layer_index(signal[1]) <= layer_index(top) and layer_index(clock[1]) <= layer_index(top)
          and all(layer_index(layer) <= layer_index(top) for layer in pin_layers)
          and all(layer_index(layer) <= layer_index(supply) for layer in design.special_layers)
          and supply_layers == {supply})
    report("layers", ok, "signal %s, clock %s, pins on %s, supply pins on %s, grid up to %s (limits: %s, supply %s)"
           % ("-".join(signal), "-".join(clock), sorted(pin_layers), sorted(supply_layers),
              max(design.special_layers, key=layer_index) if design.special_layers else None, top, supply))


def check_scan(args, design, lef):
    tracer = Tracer(design, lef)
    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.master)}
    plain_flops = [name for name, component in design.components.items()
                   if FLOP.match(component.master) and not SCAN_FLOP.match(component.master)
                   and not component.master.startswith("ASYNC") and "ASRH" not in component.master]
    report("scan-swap", bool(scan_flops) and not plain_flops,
           "%d scan flops, %d plain flops without an asynchronous pin left" % (len(scan_flops), len(plain_flops)))

    chained = set()
    problems = []
    lengths = {}
    for clock, indexes in CHAINS[args.level]["own"].items():
        for index in indexes:
            net = design.pins.get("scan_in[%d]" % index, {}).get("net")
            flops = []
            while True:
                loads = [sink for sink in tracer.sinks(net) if sink[1] == "SI" and sink[0] in scan_flops]
                if len(loads) != 1:
                    if loads:
                        problems.append("chain %d forks" % index)
                    break
                flop = loads[0][0]
                if flop in chained or flop in flops:
                    problems.append("chain %d loops at %s" % (index, flop))
                    break
                flops.append(flop)
                net = design.pin_net.get((flop, "QN"))
            ends = [sink for sink in tracer.sinks(net) if sink == ("PIN", "scan_out[%d]" % index)] if net else []
            if not flops or not ends:
                problems.append("chain %d broken after %d flops" % (index, len(flops)))
            roots = {tracer.clock_root(flop) for flop in flops}
            if roots and roots != {clock}:
                problems.append("chain %d mixes clocks %s" % (index, sorted(map(str, roots))))
            if flops:
                last = flops[-1]
                driver = tracer.driver.get(design.pin_net.get((last, "D")))
                if driver and driver[0] != "PIN" and FLOP.match(tracer.master_name(driver[0])) \
                        and tracer.clock_root(driver[0]) != tracer.clock_root(last):
                    problems.append("chain %d ends on a synchronizer's first stage %s" % (index, last))
            chained.update(flops)
            lengths[index] = len(flops)

    for index, (instance, inner) in CHAINS[args.level]["passed"].items():
        net = design.pins.get("scan_in[%d]" % index, {}).get("net")
        if (instance, "scan_in[%d]" % inner) not in tracer.sinks(net):
            problems.append("scan_in[%d] does not reach %s" % (index, instance))
        out_net = design.pin_net.get((instance, "scan_out[%d]" % inner))
        if ("PIN", "scan_out[%d]" % index) not in tracer.sinks(out_net):
            problems.append("%s does not reach scan_out[%d]" % (instance, index))

    stray = scan_flops - chained
    report("scan-chains", not problems and not stray,
           "%d own chains (%s flops), %d passed from slices, %d scan flops outside a chain%s"
           % (len(lengths), "/".join(str(lengths[key]) for key in sorted(lengths)),
              len(CHAINS[args.level]["passed"]), len(stray), "; " + problems[0] if problems else ""))

    # Scan enable: every scan flop reached, through a buffer tree
    enable = design.pins.get("scan_en", {}).get("net")
    fanout = 0
    reached = set()
    queue = [enable]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [member for member in design.nets.get(net, []) if member[0] != "PIN"]
        fanout = max(fanout, len(loads))
        for owner, pin in loads:
            if pin == "SE" and owner in scan_flops:
                reached.add(owner)
            elif PASS_THROUGH.match(tracer.master_name(owner)) and pin == "A":
                queue.append(tracer.output_net(owner))
    report("scan-enable", scan_flops and reached == scan_flops and fanout <= SCAN_ENABLE_FANOUT,
           "%d of %d SE pins reached, largest fanout in the tree %d (at most %d)"
           % (len(reached), len(scan_flops), fanout, SCAN_ENABLE_FANOUT))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SIDES))
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    tech = tcl_lists(args.tech)
    lef = read_lef(tech.get("cell_lefs", []) + tech.get("macro_lefs", []) + args.lef)
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan)

    core = check_utilization(args, lef, floorplan)
    boxes = check_macros(args, lef, design, core)
    slices = check_top_outline(design, lef, boxes, core) if args.level == "kerrera_ctr" else []
    check_pins(args, design, slices, lef)
    check_pin_straps(args, design)
    check_layers(args, design)
    check_scan(args, design, lef)

    print("floorplan targets of %s: %s" % (args.level, "FAIL (%s)" % ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
