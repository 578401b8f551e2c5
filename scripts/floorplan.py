import csv
import os
import sys

# nextpnr runs this file from the checkout's root, so the helpers beside it are found through its path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nextpnr_containers import entries, members

MOVABLE = {"TRELLIS_FF", "TRELLIS_COMB"}
# cells at a pin are placed by the pin constraints and stay out of the regions
PINNED = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
# hard blocks of a region are bound to a site before placement
LOCKED = {"DP16KD", "MULT18X18D", "ALU54B"}


rows = []
for path in os.environ.get("FLOORPLAN", "").split():
    with open(path, newline="") as handle:
        rows += [(path, row) for row in csv.DictReader(handle)]

# regions
boxes = {}
for path, row in rows:
    name = row["name"]
    boxes[name] = tuple(int(row[field]) for field in ("x0", "y0", "x1", "y1"))
    if not row["prefix"] or boxes[name][0] > boxes[name][2] or boxes[name][1] > boxes[name][3]:
        raise ValueError(f"{path}: region {name} needs a prefix and x0 <= x1, y0 <= y1")

# cells of each region, the longest prefix first
owner = {}
cells = dict(entries(ctx.cells))
for name, cell in cells.items():
    if str(cell.type) in PINNED:
        continue
    matches = [(len(row["prefix"]), row["name"]) for _, row in rows if name.startswith(row["prefix"])]
    if matches:
        owner[name] = max(matches)[1]

# The packer starts a carry chain with a cell of its own name, and a chain is placed as one piece,
# so every cell of a chain follows the region of the chain's cells.
chain = {}
for name, cell in cells.items():
    ports = dict(entries(cell.ports))
    if "FCO" in ports and ports["FCO"].net is not None:
        for user in members(ports["FCO"].net.users):
            if str(user.port) == "FCI":
                chain.setdefault(name, []).append(str(user.cell.name))
                chain.setdefault(str(user.cell.name), []).append(name)
seen = set()
for start in sorted(chain):
    if start in seen:
        continue
    group, pending = [], [start]
    seen.add(start)
    while pending:
        name = pending.pop()
        group.append(name)
        for neighbour in chain[name]:
            if neighbour not in seen:
                seen.add(neighbour)
                pending.append(neighbour)
    regions = sorted({owner[name] for name in group if name in owner})
    if len(regions) > 1:
        raise ValueError(f"carry chain of {sorted(group)[0]} spans regions {', '.join(regions)}")
    if regions:
        for name in group:
            owner[name] = regions[0]

def inside(box, location):
    return box[0] <= location.x <= box[2] and box[1] <= location.y <= box[3]


# The placer's refinement can move a block RAM out of its region, and the repair below moves only
# logic cells, so each hard block of a region is bound to the region's first free bel of its type
# before placement and stays there.
def lock(name, box):
    cell = cells[name]
    sites = sorted((ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).y, str(bel), bel) for bel in members(ctx.getBels())
                   if str(ctx.getBelType(bel)) == str(cell.type) and inside(box, ctx.getBelLocation(bel)))
    for _, _, site, bel in sites:
        if ctx.checkBelAvail(bel):
            ctx.bindBel(bel, cell, type(cell.belStrength).STRENGTH_USER)
            print(f"Info: floorplan locked {name} at {site}")
            return
    raise ValueError(f"no free {cell.type} bel for {name} in its region")


def constrain():
    for name, box in boxes.items():
        ctx.createRectangularRegion(name, *box)
    counts = {}
    for name, region in owner.items():
        ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + 1
        if str(cells[name].type) in LOCKED:
            lock(name, boxes[region])
    for path, row in rows:
        x0, y0, x1, y1 = boxes[row["name"]]
        print(f"Info: floorplan region {row['name']} ({x0}, {y0}) to ({x1}, {y1}) from {path}: "
              f"{counts.get(row['name'], 0)} cells")
    empty = [row["name"] for _, row in rows if not counts.get(row["name"])]
    if empty:
        raise ValueError(f"floorplan regions without cells: {', '.join(empty)}")


# The refinement swaps a free cell into a region and moves the region's cell out, as the swap checks
# the region of the moving cell only. Before routing, such a cell is bound to the nearest free legal
# bel of its region. A cell that is part of a larger piece (carry chain, distributed RAM) is not moved.
def repair():
    strays = [name for name in sorted(owner) if not inside(boxes[owner[name]], ctx.getBelLocation(cells[name].bel))]
    free = {}
    if strays:
        for bel in ctx.getBels():
            location = ctx.getBelLocation(bel)
            for region, box in boxes.items():
                if inside(box, location):
                    free.setdefault((region, str(ctx.getBelType(bel))), []).append((location.x, location.y, bel))

    failed = []
    for name in strays:
        cell = cells[name]
        old = cell.bel
        start = ctx.getBelLocation(old)
        mode = str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"
        weak = type(cell.belStrength).STRENGTH_WEAK
        if cell.belStrength != weak or str(cell.type) not in MOVABLE or mode != "LOGIC":
            failed.append(name)
            continue
        ctx.unbindBel(old)
        candidates = sorted(free.get((owner[name], str(cell.type)), []),
                            key=lambda place: (abs(place[0] - start.x) + abs(place[1] - start.y), place[2]))
        for _, _, bel in candidates:
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, weak)
            if ctx.isBelLocationValid(bel, False):
                break
            ctx.unbindBel(bel)
        else:
            ctx.bindBel(old, cell, weak)
            failed.append(name)
    print(f"Info: floorplan moved {len(strays) - len(failed)} cells back into their regions")
    if failed:
        raise ValueError(f"{len(failed)} cells outside their regions could not be moved, such as {failed[0]}")


if any(cells[name].bel for name in owner):
    repair()
else:
    constrain()
