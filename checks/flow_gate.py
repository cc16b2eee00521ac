#!/usr/bin/env python3
# =============================================================================
# flow_gate.py  --  verdict of the flow gate on a routed level
# =============================================================================

import argparse
import re
import sys

CHECKS = ["sdc", "constrained", "macros", "supply", "nets", "drc", "setup", "hold"]
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|Warning:|Error:)")


def read_pending(path):
    """Rows of the pending list: a key, then its reason."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        rows[key] = reason.strip()
    return rows


def window(lines, name):
    """Lines between the step's begin and end markers, or None if it never ended."""
    inside = False
    found = []
    for line in lines:
        if line.startswith(f"GATE begin {name}"):
            inside = True
            continue
        if line.startswith(f"GATE end {name}"):
            return found
        if inside:
            found.append(line)
    return None


def judge(lines):
    """Each check's result as (failed, detail)."""
    results = {}

    for name in ["sdc", "constrained"]:
        found = window(lines, name)
        if found is None:
            results[name] = (True, "the step did not run to its end")
            continue
        messages = [line.strip() for line in found if MESSAGE.match(line)]
        detail = f"{len(messages)} messages" + (f", first: {messages[0]}" if messages else "")
        results[name] = (bool(messages), detail)

    for name in ["macros", "supply", "nets", "drc"]:
        counts = [line for line in lines if line.startswith(f"GATE count {name} ")]
        if not counts:
            results[name] = (True, "the step did not run")
            continue
        text = counts[-1].split(" ", 3)[3]
        count = int(text.split()[0])
        faults = [line.split(" ", 3)[3] for line in lines if line.startswith(f"GATE fault {name} ")]
        detail = text + (f"; first: {faults[0]}" if faults else "")
        results[name] = (count != 0, detail)

    for name in ["setup", "hold"]:
        found = [line for line in lines if line.startswith(f"GATE slack {name} ")]
        if not found:
            results[name] = (True, "no slack was reported")
            continue
        slack = float(found[-1].split()[3])
        results[name] = (slack < 0.0, f"worst slack {slack:+.2f} ps")

    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except FileNotFoundError:
        lines = []
    pending = read_pending(args.pending)
    results = judge(lines)
    failed = not any(line.startswith(f"GATE done {args.level}") for line in lines)
    if failed:
        print(f"FAIL flow-gate-{args.level}: the gate's session did not finish; see {args.log}")

    for name in CHECKS:
        key = f"flow-gate-{args.level}-{name}"
        missed, detail = results[name]
        if missed and key in pending:
            print(f"OPEN {key}: {detail} (pending: {pending[key] or 'no reason given'})")
            failed = failed or not pending[key]
        elif missed:
            print(f"FAIL {key}: {detail}")
            failed = True
        elif key in pending:
            print(f"FAIL {key}: passes, so its pending row must go")
            failed = True
        else:
            print(f"PASS {key}: {detail}")

    print(f"{'FAIL' if failed else 'PASS'} flow-gate {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
