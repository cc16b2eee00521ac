#!/usr/bin/env python3
# =============================================================================
# slvt_share.py  --  share of SLVT cells in a placed level
# =============================================================================

import argparse
import re
import sys

# The specification's cap on SLVT cells, as a share of all standard cells
SLVT_CAP = 0.35

CELL = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_(R|L|SL|SRAM))\s")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.defs:
        counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
        in_components = False
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    match = CELL.match(line)
                    if match and not PHYSICAL.match(match.group(1)):
                        counts[match.group(2)] += 1
        cells = sum(counts.values())
        share = counts["SL"] / cells if cells else 1.0
        ok = cells > 0 and share <= SLVT_CAP
        failed |= not ok
        print("%s slvt-share   %s: %d of %d cells SLVT (%.1f%%, cap %.0f%%), LVT %d, RVT %d"
              % ("PASS" if ok else "FAIL", path, counts["SL"], cells, 100.0 * share, 100.0 * SLVT_CAP,
                 counts["L"], counts["R"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
