#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PERCENT = 35.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def count_flavors(path):
    counts = collections.Counter()
    in_components = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                continue
            flavor = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if flavor and flavor.group(1) in FLAVORS:
                counts[FLAVORS[flavor.group(1)]] += 1
            else:
                counts["other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    counts = count_flavors(arguments.def_file)
    cells = sum(count for flavor, count in counts.items() if flavor != "other")
    if cells == 0:
        print(f"vt_share: FAIL no standard cells in {arguments.def_file}")
        return 1
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"{flavor:5} {counts[flavor]:7d} {100.0 * counts[flavor] / cells:6.1f} %")
    if counts["other"]:
        print(f"other {counts['other']:7d} (macros, left out of the share)")
    share = 100.0 * counts["SLVT"] / cells
    print(f"FIGURE slvt_share_pct {share:.1f}")
    if share > arguments.limit:
        print(f"vt_share: FAIL SLVT {share:.1f} % of {cells} cells, over {arguments.limit:.1f} %")
        return 1
    print(f"vt_share: PASS SLVT {share:.1f} % of {cells} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
