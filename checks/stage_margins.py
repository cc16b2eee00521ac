#!/usr/bin/env python3
# =============================================================================
# stage_margins.py  --  routed WNS against the clock-tree WNS
# =============================================================================

import argparse
import re
import sys


def stage_wns(path, label):
    """WNS in ps that the stage's report gives after its own repair."""
    try:
        text = open(path, errors="replace").read()
    except FileNotFoundError:
        return None
    match = re.search(rf"^{label} functional timing\s*\n\s*worst slack max ([-0-9.]+)", text, re.MULTILINE)
    return float(match.group(1)) if match else None


def margins(path):
    text = open(path).read()
    return {stage: float(value) for stage, value in
            re.findall(r"^\s*set\s+stage_margin\((\w+)\)\s+([-0-9.]+)", text, re.MULTILINE)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cts-log", required=True)
    parser.add_argument("--route-log", required=True)
    args = parser.parse_args()

    table = margins(args.settings)
    tree = stage_wns(args.cts_log, "CTS")
    routed = stage_wns(args.route_log, "ROUTE")
    if "cts" not in table or tree is None or routed is None:
        print(f"FAIL stage-margins {args.level}: missing figure (margins {table}, clock tree {tree}, routed {routed})")
        return 1

    print(f"MARGINS {args.level}: stage margins place {table.get('place', 0):g}, clock tree {table['cts']:g}, "
          f"global route {table.get('groute', 0):g} ps")
    shift = routed - tree
    result = "PASS" if abs(shift) <= table["cts"] else "FAIL"
    print(f"MARGINS {args.level}: WNS after the clock tree {tree:+.1f} ps, routed and extracted {routed:+.1f} ps, "
          f"shift {shift:+.1f} ps (limit {table['cts']:g})")
    print(f"{result} stage-margins {args.level}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
