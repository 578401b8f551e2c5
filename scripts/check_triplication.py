#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
COPY_NAME = re.compile(r"^(copy|chain)_([abc])$")
COPY_SCOPE = re.compile(r"^(\w+_copy)\[([0-2])\]$")
FLIP_FLOPS = {"TRELLIS_FF"}
REGION_FIELDS = ["name", "x0", "y0", "x1", "y1", "prefix"]
SHOWN = 5

errors = []


def split_name(name):
    # a dot inside brackets belongs to an escaped identifier, not to the hierarchy
    parts, depth, current = [], 0, ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def copy_key(name, scopes_only_before_last=True):
    # the innermost copy marker decides the copy, outer markers stay in the group name
    parts = split_name(name)
    for index in range(len(parts) - 1, -1, -1):
        part = parts[index]
        match = COPY_NAME.match(part)
        if match:
            marker, copy = match.group(1) + "_*", "abc".index(match.group(2))
        else:
            match = COPY_SCOPE.match(part)
            if not match or (scopes_only_before_last and index == len(parts) - 1):
                continue
            marker, copy = match.group(1) + "[*]", int(match.group(2))
        return ".".join(parts[:index] + [marker] + parts[index + 1:]), copy
    return None


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"error: cannot read the {what} {path}: {error}")


def flag(module, attribute):
    return str(module.get("attributes", {}).get(attribute, "0")).strip("0") != ""


def top_module(netlist, path):
    modules = netlist.get("modules", {})
    tops = list(modules) if len(modules) == 1 else [name for name, module in modules.items() if flag(module, "top")]
    if len(tops) != 1:
        sys.exit(f"error: {path}: expected one top module, found {len(tops)}")
    return tops[0], modules


def flip_flop_count(modules, name, memo):
    if name not in memo:
        memo[name] = 0
        for cell in modules[name].get("cells", {}).values():
            if cell["type"] in FLIP_FLOPS:
                memo[name] += 1
            elif cell["type"] in modules:
                memo[name] += flip_flop_count(modules, cell["type"], memo)
    return memo[name]


def kept_copies(top, modules):
    groups = defaultdict(dict)
    memo = {}
    for name, cell in top["cells"].items():
        key = copy_key(name, scopes_only_before_last=False)
        if key and cell["type"] in modules and not flag(modules[cell["type"]], "blackbox"):
            groups[key[0]][key[1]] = (name, flip_flop_count(modules, cell["type"], memo))
    return groups


def local_copies(top):
    drivers = {}
    for name, cell in top["cells"].items():
        if cell["type"] in FLIP_FLOPS:
            for bit in cell["connections"].get("Q", []):
                drivers[bit] = name

    outside = set()
    groups = defaultdict(dict)
    # names given by synthesis to unnamed nets carry no hdlname and are left out
    for name, net in top["netnames"].items():
        if "hdlname" not in net.get("attributes", {}) and "." in name:
            continue
        key = copy_key(name)
        if key is None:
            outside.update(bit for bit in net["bits"] if isinstance(bit, int))
        else:
            groups[key[0]][key[1]] = net["bits"]

    registers = {}
    for group, copies in groups.items():
        if any(isinstance(bit, int) and bit in drivers for bits in copies.values() for bit in bits):
            registers[group] = copies
    return registers, drivers, outside


def check_local(registers, drivers, outside):
    flip_flops = 0
    for group, copies in sorted(registers.items()):
        if len(copies) != 3:
            errors.append(f"{group}: copies {sorted(copies)} found, three expected")
            continue
        widths = {len(bits) for bits in copies.values()}
        if len(widths) != 1:
            errors.append(f"{group}: the copies differ in width {sorted(widths)}")
            continue
        merged = []
        for position, bits in enumerate(zip(*(copies[copy] for copy in range(3)))):
            if all(not isinstance(bit, int) for bit in bits):
                continue
            driven = [isinstance(bit, int) and bit in drivers for bit in bits]
            if len(set(bits)) == 3 and all(driven):
                flip_flops += 3
            elif len(set(bits)) == 1 and bits[0] in outside:
                continue
            elif len(set(bits)) < 3:
                merged.append(position)
            else:
                errors.append(f"{group}[{position}]: a copy is not held in a flip-flop")
        if merged:
            errors.append(f"{group}: copies merged into one flip-flop at bit {', '.join(map(str, merged[:SHOWN]))}")
    return flip_flops


def read_regions(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            rows = list(reader)
            fields = reader.fieldnames
    except OSError as error:
        sys.exit(f"error: cannot read the regions {path}: {error}")
    if fields != REGION_FIELDS:
        sys.exit(f"error: {path}: columns {fields}, expected {REGION_FIELDS}")
    regions = []
    for line, row in enumerate(rows, 2):
        try:
            box = tuple(int(row[field]) for field in REGION_FIELDS[1:5])
        except (TypeError, ValueError):
            sys.exit(f"error: {path}:{line}: unparsed coordinates")
        if not row["name"] or not row["prefix"] or box[0] > box[2] or box[1] > box[3]:
            sys.exit(f"error: {path}:{line}: a region needs a name, a prefix and x0 <= x1, y0 <= y1")
        regions.append({"name": row["name"], "box": box, "prefix": row["prefix"]})
    return regions


def inside(box, place):
    return box[0] <= place[0] <= box[2] and box[1] <= place[1] <= box[3]


def disjoint(first, second):
    return first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1]


# cells at a pin are placed by the pin constraints and stay out of the regions, as in scripts/floorplan.py
PINNED = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}


def check_placement(placed_cells, regions, kept, registers, drivers):
    places = {}
    for name, cell in placed_cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            places[name] = (int(match.group(1)), int(match.group(2)))

    print("| Region | Box (x0, y0, x1, y1) | Prefix | Cells | Outside |")
    print("|---|---|---|---|---|")
    # a cell belongs to the region of its longest matching prefix, as in scripts/floorplan.py
    owner = {}
    for name in placed_cells:
        if placed_cells[name].get("type") in PINNED:
            continue
        matches = [region for region in regions if name.startswith(region["prefix"])]
        if matches:
            owner[name] = max(matches, key=lambda region: len(region["prefix"]))["name"]
    for region in regions:
        members = [name for name in placed_cells if owner.get(name) == region["name"]]
        unplaced = [name for name in members if name not in places]
        stray = [name for name in members if name in places and not inside(region["box"], places[name])]
        print(f"| {region['name']} | {region['box']} | {region['prefix']} | {len(members)} | {len(stray)} |")
        if not members:
            errors.append(f"region {region['name']}: no placed cell starts with {region['prefix']}")
        if unplaced:
            errors.append(f"region {region['name']}: {len(unplaced)} cells not placed, such as {unplaced[0]}")
        if stray:
            shown = ", ".join(f"{name} at {places[name]}" for name in stray[:SHOWN])
            errors.append(f"region {region['name']}: {len(stray)} cells outside the region: {shown}")
    print()

    print("| Triplicated instance | Flip-flops per copy | Regions |")
    print("|---|---|---|")
    for group, copies in sorted(kept.items()):
        counts = sorted({count for _, count in copies.values()})
        owners = []
        for copy in range(3):
            if copy not in copies:
                errors.append(f"{group}: copy {'abc'[copy]} is missing from the netlist")
                continue
            instance = copies[copy][0] + "."
            covering = [region for region in regions if region["prefix"].startswith(instance)]
            outer = [region for region in regions if instance.startswith(region["prefix"])]
            if not covering and outer:
                covering = [max(outer, key=lambda region: len(region["prefix"]))]
            if len(covering) != 1:
                errors.append(f"{instance[:-1]} is covered by {len(covering)} regions, one expected")
            else:
                owners.append(covering[0])
            if not any(name.startswith(instance) for name in placed_cells):
                errors.append(f"{instance[:-1]} has no cell in the placed design")
        if len(counts) != 1 or counts[0] == 0:
            errors.append(f"{group}: flip-flops per copy {counts}, equal and non-zero expected")
        for index, first in enumerate(owners):
            for second in owners[index + 1:]:
                if first is second or not disjoint(first["box"], second["box"]):
                    errors.append(f"{group}: regions {first['name']} and {second['name']} overlap")
        print(f"| {group} | {', '.join(map(str, counts))} | {', '.join(region['name'] for region in owners)} |")
    print()

    missing = sorted({drivers[bit] for copies in registers.values() for bits in copies.values()
                      for bit in bits if isinstance(bit, int) and bit in drivers} - set(places))
    if missing:
        errors.append(f"{len(missing)} flip-flops of local copies are not placed, such as {missing[0]}")


def main():
    parser = argparse.ArgumentParser(description="check the copies of triplicated registers in the netlist "
                                                 "and their regions in the placed design")
    parser.add_argument("netlist", help="synthesized netlist (yosys JSON)")
    parser.add_argument("placed", help="placed or routed design (nextpnr JSON)")
    parser.add_argument("regions", help="CSV of name, x0, y0, x1, y1, prefix")
    arguments = parser.parse_args()

    netlist = load_json(arguments.netlist, "netlist")
    placed = load_json(arguments.placed, "placed design")
    regions = read_regions(arguments.regions)
    top_name, modules = top_module(netlist, arguments.netlist)
    placed_name, placed_modules = top_module(placed, arguments.placed)
    placed_cells = placed_modules[placed_name].get("cells", {})
    if not placed_cells:
        sys.exit(f"error: {arguments.placed}: no cells")

    top = modules[top_name]
    kept = kept_copies(top, modules)
    registers, drivers, outside = local_copies(top)
    flip_flops = check_local(registers, drivers, outside)
    check_placement(placed_cells, regions, kept, registers, drivers)

    print(f"Triplicated instances: {len(kept)}. Local triplicated registers: {len(registers)}, "
          f"{flip_flops} flip-flops in all copies. Regions: {len(regions)}.")
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
