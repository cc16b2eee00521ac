#!/usr/bin/env python3
# =============================================================================
# rc_fit.py  --  wire RC fitted to extraction, and its correlation
# =============================================================================

import argparse
import re
import sys

import numpy

VIA_NAME = re.compile(r"^VIA(\d)(\d)(?:_(\d+)_(\d+))?")


def def_wires(path):
    """Signal nets of a routed DEF: {net: (length by layer in um, cuts by via layer)}."""
    nets = {}
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        name = None
        clock = False
        text = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                clock = False
                text = [stripped]
            else:
                text.append(stripped)
            if "+ USE CLOCK" in stripped:
                clock = True
            if stripped.endswith(";") and name is not None:
                if not clock:
                    nets[name.replace("\\", "")] = route_lengths(" ".join(text), units)
                name = None
    return nets


def route_lengths(text, units):
    lengths = {}
    cuts = {}
    for part in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                x = points[-1][0] if values[0] == "*" and points else float(values[0])
                y = points[-1][1] if values[1] == "*" and points else float(values[1])
                points.append((x, y))
            elif token == "RECT":
                index += 5
            else:
                match = VIA_NAME.match(token)
                if match:
                    count = int(match.group(3) or 1) * int(match.group(4) or 1)
                    via = f"V{match.group(1)}"
                    cuts[via] = cuts.get(via, 0.0) + 1.0 / count
            index += 1
        for first, second in zip(points, points[1:]):
            span = (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
            lengths[layer] = lengths.get(layer, 0.0) + span
    return lengths, cuts


def spef_nets(path):
    """{net: (total capacitance in fF, summed resistance in ohm)} of a SPEF."""
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(cap) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3]) * res_scale
    return nets


def fit(columns, rows, targets):
    """Least squares with every value kept at zero or above."""
    active = list(range(len(columns)))
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], vector, rcond=None)
        if (solution >= 0).all() or len(active) == 1:
            values = dict.fromkeys(columns, 0.0)
            for position, column in enumerate(active):
                values[columns[column]] = max(0.0, float(solution[position]))
            return values
        active.pop(int(numpy.argmin(solution)))


def command_fit(args):
    samples = []
    for def_path, spef_path in zip(args.defs, args.spefs):
        wires = def_wires(def_path)
        extracted = spef_nets(spef_path)
        for net, (lengths, cuts) in wires.items():
            if net in extracted and sum(lengths.values()) >= args.min_length:
                samples.append((lengths, cuts, *extracted[net]))
        print(f"RC {def_path}: {len(samples)} nets so far")

    layers = sorted({layer for lengths, *_ in samples for layer in lengths})
    vias = sorted({via for _, cuts, *_ in samples for via in cuts})

    # Vias and their pin shapes carry capacitance of their own, which would
    # else be charged to the wires of the layers that short nets use.
    columns = layers + vias
    rows = [[lengths.get(layer, 0.0) for layer in layers] + [cuts.get(via, 0.0) for via in vias]
            for lengths, cuts, *_ in samples]
    capacitance = fit(columns, rows, [cap for *_, cap, _ in samples])
    resistance = fit(columns, rows, [res for *_, res in samples])

    # Session units: kilohm and femtofarad per micron, kilohm per cut
    lines = ["# Wire RC fitted to extraction of the routed levels by flow/rc_fit.py",
             f"# {len(samples)} signal nets of {args.min_length:g} um and more"]
    for layer in layers:
        if capacitance[layer] > 0 and resistance[layer] > 0:
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1000.0:.5e} "
                         f"-capacitance {capacitance[layer]:.5e}")
        print(f"RC {layer:4} {resistance[layer]:8.2f} ohm/um {capacitance[layer]:7.4f} fF/um")
    for via in vias:
        if resistance[via] > 0:
            lines.append(f"set_layer_rc -via {via} -resistance {resistance[via] / 1000.0:.5e} "
                         f"-capacitance {capacitance[via]:.5e}")
        print(f"RC {via:4} {resistance[via]:8.2f} ohm/cut {capacitance[via]:7.4f} fF/cut")

    total = {layer: sum(lengths.get(layer, 0.0) for lengths, *_ in samples) for layer in layers}
    used = [layer for layer in layers if capacitance[layer] > 0 and resistance[layer] > 0]
    span = sum(total[layer] for layer in used)
    wire_res = sum(resistance[layer] * total[layer] for layer in used) / span / 1000.0
    wire_cap = sum(capacitance[layer] * total[layer] for layer in used) / span
    lines.append(f"set_wire_rc -signal -resistance {wire_res:.5e} -capacitance {wire_cap:.5e}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"RC fit written to {args.out}")
    return 0


def long_sums(def_file, estimate_file, extraction_file, min_length):
    """Summed capacitance of the estimate and the extraction over the long nets."""
    wires = def_wires(def_file)
    estimated = spef_nets(estimate_file)
    extracted = spef_nets(extraction_file)
    long_nets = [net for net, (lengths, _) in wires.items()
                 if sum(lengths.values()) > min_length and net in estimated and net in extracted]
    return (len(long_nets), sum(estimated[net][0] for net in long_nets),
            sum(extracted[net][0] for net in long_nets))


def command_scale(args):
    estimate = 0.0
    extraction = 0.0
    for def_file, estimate_file, extraction_file in zip(args.defs, args.estimates, args.spefs):
        count, level_estimate, level_extraction = long_sums(def_file, estimate_file, extraction_file,
                                                            args.min_length)
        estimate += level_estimate
        extraction += level_extraction
    if estimate <= 0:
        print("RC scale: no long net in the estimates")
        return 1

    # Global routes run longer than the detailed wires that the fit was
    # measured on, so every per-micron value takes the same factor.
    factor = extraction / estimate
    lines = []
    for line in open(args.fit).read().splitlines():
        if line.startswith("set_wire_rc") or line.startswith("set_layer_rc -layer"):
            line = re.sub(r"(-(?:resistance|capacitance) )(\S+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.5e}", line)
        lines.append(line)
    lines.insert(2, f"# per-micron values scaled by {factor:.4f} to global-route lengths")
    with open(args.fit, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"RC scale {factor:.4f} from global route {estimate / 1000.0:.2f} pF against extraction "
          f"{extraction / 1000.0:.2f} pF")
    return 0


def command_compare(args):
    count, estimate, extraction = long_sums(args.def_file, args.estimate, args.extraction, args.min_length)
    if not count:
        print(f"FAIL rc-correlation {args.level}: no net above {args.min_length:g} um in both files")
        return 1
    error = 100.0 * (estimate - extraction) / extraction
    result = "PASS" if abs(error) <= args.limit else "FAIL"
    print(f"RC {args.level}: {count} nets above {args.min_length:g} um, global route {estimate / 1000.0:.2f} pF, "
          f"extraction {extraction / 1000.0:.2f} pF, {error:+.2f}% (limit {args.limit:g}%)")
    print(f"{result} rc-correlation {args.level}")
    return 0 if result == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    fitting = commands.add_parser("fit")
    fitting.add_argument("--def", dest="defs", nargs="+", required=True)
    fitting.add_argument("--spef", dest="spefs", nargs="+", required=True)
    fitting.add_argument("--min-length", type=float, default=5.0)
    fitting.add_argument("--out", required=True)

    comparing = commands.add_parser("compare")
    comparing.add_argument("--level", required=True)
    comparing.add_argument("--def", dest="def_file", required=True)
    comparing.add_argument("--estimate", required=True)
    comparing.add_argument("--extraction", required=True)
    comparing.add_argument("--min-length", type=float, default=20.0)
    comparing.add_argument("--limit", type=float, default=5.0)

    scaling = commands.add_parser("scale")
    scaling.add_argument("--def", dest="defs", nargs="+", required=True)
    scaling.add_argument("--estimate", dest="estimates", nargs="+", required=True)
    scaling.add_argument("--spef", dest="spefs", nargs="+", required=True)
    scaling.add_argument("--min-length", type=float, default=20.0)
    scaling.add_argument("--fit", required=True)

    args = parser.parse_args()
    return {"fit": command_fit, "scale": command_scale, "compare": command_compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
