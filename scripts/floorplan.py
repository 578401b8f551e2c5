import csv
import os

MOVABLE = {"TRELLIS_FF", "TRELLIS_COMB"}
# cells at a pin are placed by the pin constraints and stay out of the regions
PINNED = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}


def members(container):
    # the containers of this nextpnr give an iterator without __iter__, so it is stepped by hand
    iterator = container.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def entries(mapping):
    for entry in members(mapping):
        yield str(entry.first), entry.second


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


def constrain():
    for name, box in boxes.items():
        ctx.createRectangularRegion(name, *box)
    counts = {}
    for name, region in owner.items():
        ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + 1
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


# The static placer's global placement does not see the regions, and its legaliser then searches the
# whole device for each region cell, which did not end in 25 minutes for the SRAM regions. So the
# single cells of each region are placed here first: a few rounds of moving each cell to the mean of
# its neighbours (pins and other region cells), each followed by spreading the cells evenly over
# their box in the order found, and then each cell is bound to the nearest free legal bel. The
# static placer keeps them while it places the rest, and its refinement moves them inside their
# region. Chains and RAM pieces are left to the legaliser.
SEEDED = MOVABLE | {"DP16KD"}
WIDE_NET = 40
ROUNDS = 24
SPREAD_EVERY = 6


def spread(names, box, position):
    columns, lines = box[2] - box[0] + 1, box[3] - box[1] + 1
    order = sorted(names, key=lambda name: (position[name][1], position[name][0], name))
    for line in range(lines):
        part = order[line * len(order) // lines:(line + 1) * len(order) // lines]
        part.sort(key=lambda name: (position[name][0], name))
        for index, name in enumerate(part):
            position[name] = (box[0] + (index + 0.5) * columns / len(part), box[1] + line + 0.5)


def seed():
    seeded = []
    for name in sorted(owner):
        cell = cells[name]
        mode = str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"
        if name not in chain and str(cell.type) in SEEDED and mode == "LOGIC" and not cell.bel:
            seeded.append(name)
    movable = set(seeded)
    by_box = {}
    for name in seeded:
        by_box.setdefault(boxes[owner[name]], []).append(name)

    # nets between seeded cells and fixed cells, leaving out wide nets such as resets
    anchors = {}
    links = {}
    for name in seeded:
        for _, port in entries(cells[name].ports):
            net = port.net
            if net is None or str(net.name) in links:
                continue
            pins = [net.driver.cell] if net.driver.cell is not None else []
            pins += [user.cell for user in members(net.users)]
            if len(pins) > WIDE_NET:
                continue
            ends = []
            for other in pins:
                other_name = str(other.name)
                if other_name in movable:
                    ends.append(other_name)
                elif other.bel:
                    location = ctx.getBelLocation(other.bel)
                    anchors[other_name] = (location.x + 0.5, location.y + 0.5)
                    ends.append(other_name)
            if len(ends) > 1:
                links[str(net.name)] = ends
    nets_of = {}
    for net, ends in links.items():
        for end in ends:
            if end in movable:
                nets_of.setdefault(end, []).append(net)

    position = dict(anchors)
    for box, names in by_box.items():
        for index, name in enumerate(names):
            position[name] = (box[0], box[1] + index * (box[3] - box[1]) / len(names))
        spread(names, box, position)
    for round_ in range(1, ROUNDS + 1):
        moved = {}
        for name in seeded:
            total_x = total_y = weight = 0.0
            for net in nets_of.get(name, []):
                ends = links[net]
                share = 1.0 / (len(ends) - 1)
                for end in ends:
                    if end != name:
                        total_x += share * position[end][0]
                        total_y += share * position[end][1]
                        weight += share
            if weight:
                box = boxes[owner[name]]
                x = 0.5 * position[name][0] + 0.5 * total_x / weight
                y = 0.5 * position[name][1] + 0.5 * total_y / weight
                moved[name] = (min(max(x, box[0]), box[2] + 1), min(max(y, box[1]), box[3] + 1))
        position.update(moved)
        if round_ % SPREAD_EVERY == 0:
            for box, names in by_box.items():
                spread(names, box, position)

    # nearest free legal bel of the cell's type inside its box
    free = {}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind not in SEEDED:
            continue
        location = ctx.getBelLocation(bel)
        for box in by_box:
            if box[0] <= location.x <= box[2] and box[1] <= location.y <= box[3]:
                free.setdefault((box, kind, location.x, location.y), []).append(bel)
    bound = 0
    order = sorted(seeded, key=lambda name: (position[name][1], position[name][0], name))
    for name in order:
        cell = cells[name]
        box = boxes[owner[name]]
        kind = str(cell.type)
        target_x, target_y = int(position[name][0]), int(position[name][1])
        reach = max(box[2] - box[0], box[3] - box[1]) + 1
        for radius in range(reach + 1):
            tiles = [(x, y) for x in range(target_x - radius, target_x + radius + 1)
                     for y in range(target_y - radius, target_y + radius + 1)
                     if max(abs(x - target_x), abs(y - target_y)) == radius]
            placed = False
            for x, y in sorted(tiles, key=lambda tile: (abs(tile[0] - target_x) + abs(tile[1] - target_y), tile)):
                for bel in free.get((box, kind, x, y), []):
                    if not ctx.checkBelAvail(bel):
                        continue
                    ctx.bindBel(bel, cell, type(cell.belStrength).STRENGTH_WEAK)
                    if ctx.isBelLocationValid(bel, False):
                        placed = True
                        break
                    ctx.unbindBel(bel)
                if placed:
                    break
            if placed:
                bound += 1
                break
    print(f"Info: floorplan bound {bound} of {len(seeded)} cells inside their regions before placement")


if any(cells[name].bel for name in owner):
    repair()
else:
    constrain()
    seed()
