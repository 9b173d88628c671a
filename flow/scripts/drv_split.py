# Points on a net's detailed route at which the electrical repair of the routed database
# (drv.tcl) places buffers. Run by drv.tcl as
#   DRV_DB=routed.odb DRV_DEF=routed.def DRV_NETS=list DRV_OUT=points openroad -python drv_split.py
# DRV_NETS holds one net a line, "NAME cap", "NAME path" or "NAME mid", each with a single load
# besides antenna diodes. A "cap" net (a macro output over its capacitance limit) gets one point at
# least 15 um along its route from the driver, a "path" net one every DRV_SPLIT_UM (550) of its
# route, never within 100 um of the last point or of the load, and a "mid" net one point, the
# nearest to the middle of its route that is 100 um or more from either end. A point lies in the
# cell rows, 8 um or more clear of a macro and off hard placement blockages, up to 25 um from the
# route, so that legalization moves it little. DRV_OUT gets "NAME x y x y ..." in database units,
# one line a net, with no point where none fits. Any net that is missing, has no route, or whose
# load the route does not reach stops the script.
import heapq
import os
import re
import sys

import odb

SPLIT = float(os.environ.get("DRV_SPLIT_UM", "550")) * 1000
MACRO_KEEP = 8000
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DRV_DB"])
block = db.getChip().getBlock()
die = block.getDieArea()
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        b = inst.getBBox()
        macros.append((b.xMin() - MACRO_KEEP, b.yMin() - MACRO_KEEP, b.xMax() + MACRO_KEEP, b.yMax() + MACRO_KEEP))
rows = []
for row in block.getRows():
    b = row.getBBox()
    rows.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
# Hard placement blockages only: the soft ones keep global placement out of the channels' mouths,
# and legalization may still put a cell there.
blockages = []
for blockage in block.getBlockages():
    if not blockage.isSoft():
        b = blockage.getBBox()
        blockages.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))


def inside(p, box):
    return box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]


def placeable(p):
    if not (die.xMin() + 20000 <= p[0] <= die.xMax() - 20000 and die.yMin() + 20000 <= p[1] <= die.yMax() - 20000):
        return False
    if any(inside(p, box) for box in macros) or any(inside(p, box) for box in blockages):
        return False
    return any(x0 + 5000 <= p[0] <= x1 - 5000 and y0 <= p[1] <= y1 for x0, y0, x1, y1 in rows)


def near_placeable(p):
    """P, or the nearest placeable point up to 25 um from it (routes run close along the macros'
    edges), or None."""
    if placeable(p):
        return p
    for r in (2500, 5000, 10000, 15000, 20000, 25000):
        for dx, dy in ((0, r), (0, -r), (r, 0), (-r, 0), (r, r), (r, -r), (-r, r), (-r, -r)):
            q = (p[0] + dx, p[1] + dy)
            if placeable(q):
                return q
    return None


def def_routes(path, names):
    """Wire segments of the named nets in a routed DEF, as pairs of points."""
    routes = {}
    current = None
    inside_nets = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                inside_nets = True
                continue
            if not inside_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                current = name if name in names else None
                if current:
                    routes[current] = []
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", text)
            if not match:
                continue
            coords = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                px, py = coords[-1] if coords else (None, None)
                coords.append((px if x == "*" else int(x), py if y == "*" else int(y)))
            routes[current].extend(zip(coords, coords[1:]))
            if len(coords) == 1:
                routes[current].append((coords[0], coords[0]))
    return routes


def route_path(segments, source_box, target_box):
    """Shortest chain of wire segments from the driver's pin to the load's pin."""
    points = set()
    for a, b in segments:
        points.add(a)
        points.add(b)
    edges = {}

    def add(u, v):
        length = abs(u[0] - v[0]) + abs(u[1] - v[1])
        edges.setdefault(u, []).append((v, length))
        edges.setdefault(v, []).append((u, length))

    for a, b in segments:
        if a == b:
            continue
        on = [p for p in points if p not in (a, b) and (a[0] == b[0] == p[0] or a[1] == b[1] == p[1])
              and min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])]
        chain = sorted([a] + on + [b], key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
        for u, v in zip(chain, chain[1:]):
            add(u, v)
    # pieces that meet through a pin shape or a via, not a wire
    ordered = sorted(points)
    for i, p in enumerate(ordered):
        for q in ordered[i + 1:]:
            if q[0] - p[0] > 1500:
                break
            if abs(q[1] - p[1]) <= 1500:
                add(p, q)

    def near_box(p, box):
        return box[0] - 300 <= p[0] <= box[2] + 300 and box[1] - 300 <= p[1] <= box[3] + 300

    starts = [p for p in points if near_box(p, source_box)]
    ends = set(p for p in points if near_box(p, target_box))
    if not starts or not ends:
        raise RuntimeError("route does not reach the driver or the load")
    distance = {p: 0 for p in starts}
    back = {}
    heap = [(0, p) for p in starts]
    reached = None
    while heap:
        d, u = heapq.heappop(heap)
        if u in ends:
            reached = u
            break
        if d > distance.get(u, 1e30):
            continue
        for v, length in edges.get(u, []):
            if d + length < distance.get(v, 1e30):
                distance[v] = d + length
                back[v] = u
                heapq.heappush(heap, (d + length, v))
    if reached is None:
        raise RuntimeError("load not reached along the route")
    chain = [reached]
    while chain[-1] in back:
        chain.append(back[chain[-1]])
    chain.reverse()
    return list(zip(chain, chain[1:]))


def samples(segments, step=2000):
    """Points every STEP along a chain of segments, with their distance from its start."""
    points = []
    travelled = 0
    for a, b in segments:
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        count = max(1, int(length // step))
        for i in range(count):
            f = i / count
            points.append((travelled + f * length, (int(a[0] + f * (b[0] - a[0])), int(a[1] + f * (b[1] - a[1])))))
        travelled += length
    points.append((travelled, segments[-1][1]))
    return points, travelled


def box(iterm):
    b = iterm.getBBox()
    return (b.xMin(), b.yMin(), b.xMax(), b.yMax())


requests = [line.split() for line in open(os.environ["DRV_NETS"]) if line.strip()]
routes = def_routes(os.environ["DRV_DEF"], set(name for name, kind in requests))
with open(os.environ["DRV_OUT"], "w") as out:
    for name, kind in requests:
        net = block.findNet(name)
        if net is None or name not in routes or not routes[name]:
            sys.exit(f"drv_split: net {name} not found or not routed")
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        loads = [it for it in net.getITerms()
                 if not it.isOutputSignal() and "diode" not in it.getInst().getMaster().getName()]
        if len(drivers) != 1 or len(loads) != 1:
            sys.exit(f"drv_split: net {name} has {len(drivers)} drivers and {len(loads)} loads")
        points, total = samples(route_path(routes[name], box(drivers[0]), box(loads[0])))
        splits = []
        points = [(travelled, near_placeable(p)) for travelled, p in points]
        if kind == "cap":
            for travelled, p in points:
                if travelled > 15000 and p is not None:
                    splits.append(p)
                    break
        elif kind == "path":
            last = 0
            candidate = None
            for travelled, p in points:
                if p is not None and travelled - last > 100000:
                    candidate = (travelled, p)
                if travelled - last > SPLIT and candidate is not None and total - candidate[0] > 100000:
                    splits.append(candidate[1])
                    last = candidate[0]
                    candidate = None
        elif kind == "mid":
            placed = [(abs(travelled - total / 2), p) for travelled, p in points if p is not None
                      and 100000 < travelled < total - 100000]
            if placed:
                splits.append(min(placed)[1])
        else:
            sys.exit(f"drv_split: kind {kind} of net {name} is not cap, path or mid")
        print(name, kind, "route", round(total / 1000), "um, points",
              [(round(x / 1000, 1), round(y / 1000, 1)) for x, y in splits])
        out.write(" ".join([name] + [f"{x} {y}" for x, y in splits]) + "\n")
