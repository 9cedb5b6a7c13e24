#!/usr/bin/env python3
"""Check that every constrained cell of a placement lies in its region."""

import argparse
import collections
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="placement dump of flow/dump_placement.py")
    parser.add_argument("cells", help="cell regions written by flow/floorplan.py")
    parser.add_argument("regions", help="region table, JSON after '#' comment lines")
    args = parser.parse_args()

    # Read the three inputs
    try:
        with open(args.regions) as handle:
            regions = json.loads("".join(line for line in handle if not line.startswith("#")))
        with open(args.cells) as handle:
            wanted = {row["cell"]: row["region"] for row in csv.DictReader(handle)}
        with open(args.placement) as handle:
            location = {row["cell"]: (int(row["x"]), int(row["y"])) for row in csv.DictReader(handle)}
    except (OSError, ValueError, KeyError) as error:
        print(f"check_regions: FAIL cannot read the inputs: {error}")
        return 1
    if not wanted:
        print(f"check_regions: FAIL {args.cells} constrains no cell")
        return 1

    # Count the cells outside their region and the worst distance
    inside = collections.Counter()
    outside = collections.Counter()
    farthest = collections.Counter()
    unplaced = 0
    unknown = set()
    for cell, region in wanted.items():
        if region not in regions:
            unknown.add(region)
            continue
        if cell not in location:
            unplaced += 1
            continue
        x, y = location[cell]
        distances = [max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x0, y0, x1, y1 in regions[region]]
        if min(distances) == 0:
            inside[region] += 1
        else:
            outside[region] += 1
            farthest[region] = max(farthest[region], min(distances))

    passed = 0
    failures = len(unknown) + (unplaced > 0)
    for region in sorted(unknown):
        print(f"check_regions: FAIL region {region} is not in {args.regions}")
    if unplaced:
        print(f"check_regions: FAIL {unplaced} constrained cells are not in the placement")
    for region in sorted(set(inside) | set(outside)):
        if outside[region]:
            print(f"check_regions: FAIL {region:<8} {inside[region]:>6} inside, {outside[region]:>5} outside,"
                  f" farthest {farthest[region]} tiles")
            failures += 1
        else:
            print(f"check_regions: ok   {region:<8} {inside[region]:>6} inside")
            passed += 1
    print(f"check_regions: {passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
