#!/usr/bin/env python3
import argparse
import json
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def overlap(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def main():
    parser = argparse.ArgumentParser(description="check that redundant copies are placed in separate regions")
    parser.add_argument("routed_json")
    parser.add_argument("copies", nargs="+", metavar="copy", help="hierarchical name of one copy")
    arguments = parser.parse_args()
    if len(arguments.copies) < 2:
        sys.exit("error: give at least two copies")

    try:
        modules = json.load(open(arguments.routed_json))["modules"]
        cells = next(iter(modules.values()))["cells"] if len(modules) == 1 else None
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"error: {arguments.routed_json}: {error}")
    if cells is None:
        sys.exit(f"error: {arguments.routed_json}: expected one flattened module")

    errors = []
    boxes = {}
    counts = {}
    for copy in arguments.copies:
        members = {name: cell for name, cell in cells.items() if name.startswith(copy + ".")}
        counts[copy] = {"cells": len(members),
                        "flip-flops": sum(cell["type"] == "TRELLIS_FF" for cell in members.values()),
                        "LUT4": sum(cell["type"] == "TRELLIS_COMB" for cell in members.values())}
        if not members:
            errors.append(f"{copy} has no cells")
            continue

        places = []
        for name, cell in members.items():
            match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match:
                places.append((int(match.group(1)), int(match.group(2))))
            else:
                errors.append(f"{name} is not placed")
        if places:
            xs, ys = [x for x, _ in places], [y for _, y in places]
            boxes[copy] = (min(xs), min(ys), max(xs), max(ys))

    print("| Copy | Cells | Flip-flops | LUT4 | Placed within (x, y) |")
    print("|---|---|---|---|---|")
    for copy in arguments.copies:
        box = boxes.get(copy)
        region = f"({box[0]}, {box[1]}) to ({box[2]}, {box[3]})" if box else "-"
        figures = counts[copy]
        print(f"| {copy} | {figures['cells']} | {figures['flip-flops']} | {figures['LUT4']} | {region} |")
    print()

    # identical copies that came out of synthesis with different register counts were partly merged
    if len({counts[copy]["flip-flops"] for copy in arguments.copies}) > 1:
        errors.append("the copies differ in flip-flop count")

    for index, first in enumerate(arguments.copies):
        for second in arguments.copies[index + 1:]:
            if first in boxes and second in boxes and overlap(boxes[first], boxes[second]):
                errors.append(f"{first} and {second} overlap")

    for error in errors:
        print(f"FAIL {error}")
    if not errors:
        print(f"{len(arguments.copies)} copies in separate regions")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
