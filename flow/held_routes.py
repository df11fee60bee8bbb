#!/usr/bin/env python3
"""Long nets' global routes held to their layers, within the tracks of each gcell edge.

The global router may route a long net partly below the layers that the detailed router will
keep it to. The move takes those segments up to the layer of the same direction among the
held layers, so that the estimate prices them where they will be routed. The router does not
count what the move adds, so each gcell edge of the target layer takes moved wire only while
its usage stays within its physical tracks; a segment is moved in runs of consecutive edges
that have room, and the rest stays where the router put it.

Usage is counted as the router counts it: one track for each net that crosses a gcell edge on
a layer, the edge being that to the right of (horizontal) or above (vertical) a gcell. The
router's saved grid gives each gcell's track count and its usage, which is its wires plus what
it blocks; the blocked part is the saved usage less the wires that the routes give. Blocked on
a route with every layer adjustment at zero, it is what macros and the power grid take, and the
rest are the physical tracks; blocked on the stage's own route, it includes the adjustments,
and the rest is the adjusted capacity that the router plans with.

Subcommands:
  tracks  the physical tracks of each gcell edge, from a grid and routes with no adjustment
  move    the move of one call, with its usage report before and after
  measure the usage before and after a move made elsewhere (release 1.2's move)
  picture a picture of the usage after a move, as PNG
  worst   the gcell edges furthest over their tracks after a move
  summary a layout's calls as a table, with the worst edges after the last
"""

import argparse
import bisect
import gzip
import struct
import sys
import zlib
from collections import defaultdict


class Fail(Exception):
    pass


def read_grid(path):
    """Grid lines x, y; a line per layer with its direction; cap and use per gcell row."""
    gx = gy = None
    dirs = {}
    caps = defaultdict(dict)
    uses = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            f = line.rstrip("\n").split("\t")
            if f[0] == "x":
                gx = [int(v) for v in f[1].split(",")]
            elif f[0] == "y":
                gy = [int(v) for v in f[1].split(",")]
            elif f[0] == "layer" and len(f) == 3:
                dirs[f[1]] = f[2]
            elif f[0] in ("cap", "use") and len(f) == 4:
                row = [int(v) for v in f[3].split(",")]
                (caps if f[0] == "cap" else uses)[f[1]][int(f[2])] = row
            else:
                raise Fail(f"{path}:{number}: unparsed line")
    if gx is None or gy is None or not dirs:
        raise Fail(f"{path}: no grid")
    for layer in dirs:
        for table in (caps, uses):
            if sorted(table[layer]) != list(range(len(gy))):
                raise Fail(f"{path}: layer {layer} lacks gcell rows")
            if any(len(row) != len(gx) for row in table[layer].values()):
                raise Fail(f"{path}: layer {layer} has a short gcell row")
    return gx, gy, dirs, caps, uses


def read_routes(path):
    """Routes in the router's segment format: net name, '(', segments, ')'."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().split("\n")
    nets = []
    k = 0
    while k < len(lines):
        if not lines[k]:
            k += 1
            continue
        name = lines[k]
        if k + 1 >= len(lines) or lines[k + 1] != "(":
            raise Fail(f"{path}: unparsed route of {name}")
        k += 2
        segments = []
        while True:
            if k >= len(lines):
                raise Fail(f"{path}: route of {name} has no end")
            if lines[k] == ")":
                break
            f = lines[k].split()
            if len(f) != 6:
                raise Fail(f"{path}: unparsed segment '{lines[k]}' of {name}")
            segments.append((int(f[0]), int(f[1]), f[2], int(f[3]), int(f[4]), f[5]))
            k += 1
        k += 1
        nets.append((name, segments))
    if not nets:
        raise Fail(f"{path}: no routes")
    return nets


def write_routes(path, nets):
    with open(path, "w") as handle:
        for name, segments in nets:
            handle.write(f"{name}\n(\n")
            for s in segments:
                handle.write(f"{s[0]} {s[1]} {s[2]} {s[3]} {s[4]} {s[5]}\n")
            handle.write(")\n")


class Grid:
    def __init__(self, gx, gy, dirs):
        self.gx, self.gy, self.dirs = gx, gy, dirs

    def cell(self, x, y):
        return bisect.bisect_right(self.gx, x) - 1, bisect.bisect_right(self.gy, y) - 1

    def edges(self, seg):
        """Gcell edges that a wire segment crosses, in order from its first end."""
        x0, y0, l0, x1, y1, l1 = seg
        if l0 != l1 or l0 not in self.dirs or (x0 == x1 and y0 == y1):
            return []
        i0, j0 = self.cell(x0, y0)
        i1, j1 = self.cell(x1, y1)
        if y0 == y1:
            step = 1 if i1 > i0 else -1
            return [(l0, min(i, i + step), j0) for i in range(i0, i1, step)]
        if x0 == x1:
            step = 1 if j1 > j0 else -1
            return [(l0, i0, min(j, j + step)) for j in range(j0, j1, step)]
        raise Fail(f"diagonal segment {seg}")


def wire_usage(grid, nets):
    usage = defaultdict(int)
    for _, segments in nets:
        seen = set()
        for seg in segments:
            seen.update(grid.edges(seg))
        for edge in seen:
            usage[edge] += 1
    return usage


def blocked(grid, caps, uses, nets, what):
    """Per gcell and layer: the grid's usage less the routes' wires."""
    wires = wire_usage(grid, nets)
    out = {}
    for layer in grid.dirs:
        for j, row in uses[layer].items():
            for i, used in enumerate(row):
                b = used - wires.get((layer, i, j), 0)
                if b < 0:
                    raise Fail(f"{what}: the grid's usage at {layer} ({i}, {j}) is below the routes' wires; "
                               "the grid was not saved from these routes")
                out[(layer, i, j)] = b
    return out


def over(usage, capacity):
    """Edges and tracks over a capacity, by layer."""
    result = defaultdict(lambda: [0, 0])
    for edge, used in usage.items():
        limit = capacity.get(edge)
        if limit is None:
            raise Fail(f"no capacity for edge {edge}")
        if used > limit:
            result[edge[0]][0] += 1
            result[edge[0]][1] += used - limit
    return result


def read_tracks(path):
    tracks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["layer", "row", "tracks"]:
            raise Fail(f"{path}: not a tracks file")
        for number, line in enumerate(handle, 2):
            f = line.rstrip("\n").split("\t")
            if len(f) != 3:
                raise Fail(f"{path}:{number}: unparsed line")
            for i, value in enumerate(f[2].split(",")):
                tracks[(f[0], i, int(f[1]))] = int(value)
    if not tracks:
        raise Fail(f"{path}: no tracks")
    return tracks


def cmd_tracks(args):
    gx, gy, dirs, caps, uses = read_grid(args.grid)
    grid = Grid(gx, gy, dirs)
    nets = read_routes(args.routes)
    block = blocked(grid, caps, uses, nets, "tracks")
    with open(args.out, "w") as handle:
        handle.write("layer\trow\ttracks\n")
        for layer in dirs:
            for j in range(len(gy)):
                row = [max(0, caps[layer][j][i] - block[(layer, i, j)]) for i in range(len(gx))]
                handle.write(f"{layer}\t{j}\t{','.join(map(str, row))}\n")
    total = defaultdict(int)
    for layer in dirs:
        for j in range(len(gy)):
            total[layer] += sum(max(0, caps[layer][j][i] - block[(layer, i, j)]) for i in range(len(gx)))
    print("held_routes: physical tracks " + ", ".join(f"{layer} {total[layer]}" for layer in dirs))


def cmd_move(args):
    gx, gy, dirs, caps, uses = read_grid(args.grid)
    grid = Grid(gx, gy, dirs)
    order = args.order.split(",")
    low, high = args.layers.split("-")
    if low not in order or high not in order or order.index(high) < order.index(low):
        raise Fail(f"no layer range {args.layers} in {args.order}")
    first = order.index(low)
    target = {}
    for name in order[first:order.index(high) + 1]:
        target.setdefault(dirs[name], name)
    with open(args.held) as handle:
        held = set(line.strip() for line in handle if line.strip())
    nets = read_routes(args.routes)

    # Segments to move: held nets' wire below the held layers
    candidates = []
    for index, (name, segments) in enumerate(nets):
        if name not in held:
            continue
        for number, seg in enumerate(segments):
            if seg[2] == seg[5] and seg[2] in order and order.index(seg[2]) < first and grid.edges(seg):
                candidates.append((index, number))
    if not candidates:
        write_routes(args.out, nets)
        print(f"held_routes: {args.tag}: nothing below {args.layers}, 0 segments moved")
        return

    tracks = read_tracks(args.tracks)
    block = blocked(grid, caps, uses, nets, args.tag)
    adjusted, physical = capacities(grid, caps, block, tracks)
    usage = wire_usage(grid, nets)
    usage_start = dict(usage)

    # Each net's own edges, so that a net counts once on an edge however many segments cross it
    net_edges = []
    for _, segments in nets:
        counts = defaultdict(int)
        for seg in segments:
            for edge in set(grid.edges(seg)):
                counts[edge] += 1
        net_edges.append(counts)

    def length(seg):
        return abs(seg[0] - seg[3]) + abs(seg[1] - seg[4])

    # Longest segments first, since their resistance counts most
    candidates.sort(key=lambda c: (-length(nets[c[0]][1][c[1]]), nets[c[0]][0], c[1]))
    replaced = {}
    moved_runs = moved_length = kept_length = whole = 0
    for index, number in candidates:
        seg = nets[index][1][number]
        x0, y0, layer, x1, y1, _ = seg
        up = target["HORIZONTAL" if y0 == y1 else "VERTICAL"]
        edges = grid.edges(seg)
        mine = net_edges[index]
        # Gcell centres along the segment, one more than its edges
        points = []
        i0, j0 = grid.cell(x0, y0)
        i1, j1 = grid.cell(x1, y1)
        n = len(edges)
        for k in range(n + 1):
            if y0 == y1:
                points.append((x0 + (x1 - x0) * k // n, y0))
            else:
                points.append((x0, y0 + (y1 - y0) * k // n))
        room = []
        for edge in edges:
            up_edge = (up, edge[1], edge[2])
            room.append(mine.get(up_edge, 0) > 0 or usage[up_edge] + 1 <= physical[up_edge])
        pieces = []
        k = 0
        while k < n:
            m = k
            while m < n and room[m] == room[k]:
                m += 1
            pieces.append((room[k], k, m))
            k = m
        new = []
        for free, a, b in pieces:
            (pa, qa), (pb, qb) = points[a], points[b]
            piece_length = abs(pb - pa) + abs(qb - qa)
            if not free:
                new.append((pa, qa, layer, pb, qb, layer))
                kept_length += piece_length
                continue
            new.append((pa, qa, up, pb, qb, up))
            for end in ((pa, qa), (pb, qb)):
                for level in range(order.index(layer), order.index(up)):
                    new.append((end[0], end[1], order[level], end[0], end[1], order[level + 1]))
            for edge in edges[a:b]:
                up_edge = (up, edge[1], edge[2])
                if mine.get(up_edge, 0) == 0:
                    usage[up_edge] += 1
                mine[up_edge] += 1
                mine[edge] -= 1
                if mine[edge] == 0:
                    usage[edge] -= 1
            moved_runs += 1
            moved_length += piece_length
        if len(pieces) == 1 and pieces[0][0]:
            whole += 1
        replaced[(index, number)] = new

    out_nets = []
    for index, (name, segments) in enumerate(nets):
        edited = []
        seen = set()
        for number, seg in enumerate(segments):
            for piece in replaced.get((index, number), [seg]):
                if piece not in seen:
                    seen.add(piece)
                    edited.append(piece)
        out_nets.append((name, edited))
    write_routes(args.out, out_nets)

    check = wire_usage(grid, out_nets)
    if any(check.get(e, 0) != usage.get(e, 0) for e in set(check) | set(usage)):
        raise Fail(f"{args.tag}: the usage kept during the move differs from the edited routes'")
    counts = report(args, grid, dirs, order, nets, usage_start, adjusted, physical, len(candidates), whole,
                    moved_runs, moved_length, kept_length, out_nets)
    if counts[1] > counts[0]:
        raise Fail(f"{args.tag}: the move put {counts[1] - counts[0]} more gcell edges over their physical tracks")


def capacities(grid, caps, block, tracks):
    adjusted = {}
    physical = {}
    for layer in grid.dirs:
        for j in range(len(grid.gy)):
            for i in range(len(grid.gx)):
                adjusted[(layer, i, j)] = caps[layer][j][i] - block[(layer, i, j)]
                physical[(layer, i, j)] = tracks[(layer, i, j)]
    return adjusted, physical


def report(args, grid, dirs, order, nets, usage_start, adjusted, physical, segments, whole, moved_runs,
           moved_length, kept_length, out_nets):
    """Usage over capacity before and after one call, and what it moved and kept."""
    check = wire_usage(grid, out_nets)
    before = (over(usage_start, adjusted), over(usage_start, physical))
    after = (over(check, adjusted), over(check, physical))
    unit = args.dbu
    with open(args.report, "a") as handle:
        if handle.tell() == 0:
            handle.write("call\tstate\tlayer\tedges_over_adjusted\ttracks_over_adjusted\t"
                         "edges_over_physical\ttracks_over_physical\tusage\n")
        for state, (adj, phys), used in (("routed", before, usage_start), ("held", after, check)):
            for layer in order:
                if layer not in dirs:
                    continue
                total = sum(v for e, v in used.items() if e[0] == layer)
                handle.write(f"{args.tag}\t{state}\t{layer}\t{adj[layer][0]}\t{adj[layer][1]}\t"
                             f"{phys[layer][0]}\t{phys[layer][1]}\t{total}\n")
    with open(args.moves, "a") as handle:
        if handle.tell() == 0:
            handle.write("call\tsegments\twhole\truns_moved\tmoved_um\tkept_um\n")
        handle.write(f"{args.tag}\t{segments}\t{whole}\t{moved_runs}\t{moved_length / unit:.1f}\t"
                     f"{kept_length / unit:.1f}\n")
    if args.usage:
        write_usage(args.usage, grid, check, adjusted, physical, unit)
    counts = [sum(v[0] for v in table.values()) for table in (before[1], after[1], before[0], after[0])]
    print(f"held_routes: {args.tag}: {segments} segments below the held layers; {moved_runs} runs moved "
          f"({moved_length / unit:.0f} um), {kept_length / unit:.0f} um kept for want of tracks; edges over "
          f"physical tracks {counts[0]} before, {counts[1]} after; over adjusted capacity {counts[2]} before, "
          f"{counts[3]} after")
    return counts


def cmd_measure(args):
    """Usage before and after a move made elsewhere, over the same grid."""
    gx, gy, dirs, caps, uses = read_grid(args.grid)
    grid = Grid(gx, gy, dirs)
    order = args.order.split(",")
    nets = read_routes(args.routes)
    moved = read_routes(args.moved)
    if [n for n, _ in nets] != [n for n, _ in moved]:
        raise Fail("the routes before and after the move name different nets")
    tracks = read_tracks(args.tracks)
    block = blocked(grid, caps, uses, nets, args.tag)
    adjusted, physical = capacities(grid, caps, block, tracks)
    usage = wire_usage(grid, nets)
    segments = sum(1 for (_, a), (_, b) in zip(nets, moved) for s in a if s not in set(b) and grid.edges(s))
    moved_length = sum(abs(s[0] - s[3]) + abs(s[1] - s[4]) for (_, a), (_, b) in zip(nets, moved)
                       for s in b if s not in set(a) and grid.edges(s))
    report(args, grid, dirs, order, nets, usage, adjusted, physical, segments, 0, segments, moved_length, 0,
           moved)


def write_usage(path, grid, usage, adjusted, physical, unit):
    """Every gcell edge with wire: layer, gcell, the gcell's lower left corner in um, usage,
    adjusted capacity, physical tracks. The first line after the header gives the grid's size."""
    with open(path, "w") as handle:
        handle.write("layer\ti\tj\tx_um\ty_um\tusage\tadjusted\tphysical\n")
        handle.write(f"grid\t{len(grid.gx)}\t{len(grid.gy)}\t\t\t\t\t\n")
        for edge in sorted(usage):
            if usage[edge] > 0:
                x = grid.gx[edge[1]] / unit
                y = grid.gy[edge[2]] / unit
                handle.write(f"{edge[0]}\t{edge[1]}\t{edge[2]}\t{x:.1f}\t{y:.1f}\t{usage[edge]}\t"
                             f"{adjusted[edge]}\t{physical[edge]}\n")


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_usage(path):
    with open(path) as handle:
        if handle.readline().split("\t")[0] != "layer":
            raise Fail(f"{path}: not a usage file")
        size = handle.readline().rstrip("\n").split("\t")
        if size[0] != "grid":
            raise Fail(f"{path}: no grid size")
        rows = []
        for number, line in enumerate(handle, 3):
            f = line.rstrip("\n").split("\t")
            if len(f) != 8:
                raise Fail(f"{path}:{number}: unparsed line")
            rows.append((f[0], int(f[1]), int(f[2]), float(f[3]), float(f[4]), int(f[5]), int(f[6]), int(f[7])))
    if not rows:
        raise Fail(f"{path}: no usage")
    return int(size[1]), int(size[2]), rows


def cmd_picture(args):
    """One pixel a gcell, worst of the layers: grey by usage over adjusted capacity up to 1,
    orange over adjusted capacity, red over physical tracks; black where no wire."""
    nx, ny, rows = read_usage(args.usage)
    cells = {}
    for layer, i, j, _, _, used, adj, phys in rows:
        if args.layer and layer != args.layer:
            continue
        level = 2 if used > phys else 1 if used > adj else 0
        share = used / adj if adj > 0 else 1.0
        cells[(i, j)] = max(cells.get((i, j), (0, 0.0)), (level, share))
    scale = args.scale
    width, height = nx * scale, ny * scale
    pixels = bytearray(width * height * 3)
    for (i, j), (level, share) in cells.items():
        if level == 2:
            color = (230, 30, 30)
        elif level == 1:
            color = (250, 160, 30)
        else:
            g = int(40 + 180 * min(share, 1.0))
            color = (g, g, g)
        for dy in range(scale):
            y = (ny - 1 - j) * scale + dy
            for dx in range(scale):
                x = i * scale + dx
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(color)
    png(args.out, width, height, pixels)
    print(f"held_routes: picture {args.out}, {nx} x {ny} gcells")


def cmd_worst(args):
    """The gcell edges furthest over their physical tracks, then over adjusted capacity."""
    _, _, rows = read_usage(args.usage)
    ranked = sorted(rows, key=lambda r: (-(r[5] - r[7]), -(r[5] - r[6]), r[0], r[1], r[2]))
    print("layer\tgcell\tx_um\ty_um\tusage\tadjusted\tphysical")
    for r in ranked[:args.count]:
        print(f"{r[0]}\t{r[1]},{r[2]}\t{r[3]:.1f}\t{r[4]:.1f}\t{r[5]}\t{r[6]}\t{r[7]}")


def cmd_summary(args):
    """The calls of one layout's global-route stage as a table: usage over adjusted capacity
    and over physical tracks, by layer, before and after each move, what each moved and kept,
    and the worst edges after the last move."""
    with open(args.report) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["call", "state", "layer"]:
            raise Fail(f"{args.report}: not a usage report")
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    with open(args.moves) as handle:
        mheader = handle.readline().rstrip("\n").split("\t")
        if mheader[0] != "call":
            raise Fail(f"{args.moves}: not a moves report")
        moves = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or not moves:
        raise Fail("no calls reported")
    calls = []
    for row in rows:
        if row[0] not in calls:
            calls.append(row[0])
    with open(args.csv, "w") as handle:
        handle.write("# Generated by flow/held_routes.py summary from " + args.source + "\n")
        handle.write(",".join(header) + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    _, _, usage = read_usage(args.last)
    worst = sorted(usage, key=lambda r: (-(r[5] - r[7]), -(r[5] - r[6]), r[0], r[1], r[2]))[:args.count]
    with open(args.rst, "w") as handle:
        handle.write(f"{args.title}\n{'=' * len(args.title)}\n\n")
        handle.write(f"Generated by flow/held_routes.py summary from {args.source}. Each call of the long nets' move "
                     "in the global-route stage: usage of the router's routes (routed) and after the move (held), "
                     "against the router's adjusted capacity and against the physical tracks of each gcell edge "
                     "(the capacity on a route with no layer adjustment). Tracks over are summed over the edges.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for name in ("call", "state", "layer", "edges over adjusted", "tracks over adjusted",
                     "edges over physical", "tracks over physical", "usage"):
            handle.write(("   * - " if name == "call" else "     - ") + name + "\n")
        for row in rows:
            handle.write("   * - " + row[0] + "\n" + "".join(f"     - {v}\n" for v in row[1:]))
        handle.write("\nWhat each call moved: segments below the held layers, those moved whole, runs moved and "
                     "their length, and the length kept where the router put it for want of tracks.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for k, name in enumerate(("call", "segments", "moved whole", "runs moved", "moved (um)", "kept (um)")):
            handle.write(("   * - " if k == 0 else "     - ") + name + "\n")
        for row in moves:
            handle.write("   * - " + row[0] + "\n" + "".join(f"     - {v}\n" for v in row[1:]))
        handle.write(f"\nWorst gcell edges after the last move ({calls[-1]}), by tracks over physical and then over "
                     "adjusted capacity; the place is the gcell's lower left corner.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for k, name in enumerate(("layer", "gcell", "x (um)", "y (um)", "usage", "adjusted", "physical")):
            handle.write(("   * - " if k == 0 else "     - ") + name + "\n")
        for r in worst:
            handle.write(f"   * - {r[0]}\n     - {r[1]}, {r[2]}\n     - {r[3]:.1f}\n     - {r[4]:.1f}\n"
                         f"     - {r[5]}\n     - {r[6]}\n     - {r[7]}\n")
    print(f"held_routes: summary of {len(calls)} calls in {args.rst}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("tracks")
    p.add_argument("--grid", required=True)
    p.add_argument("--routes", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("move")
    p.add_argument("--grid", required=True)
    p.add_argument("--routes", required=True)
    p.add_argument("--tracks", required=True)
    p.add_argument("--held", required=True)
    p.add_argument("--layers", required=True)
    p.add_argument("--order", required=True)
    p.add_argument("--dbu", type=int, required=True)
    p.add_argument("--tag", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--report", required=True)
    p.add_argument("--moves", required=True)
    p.add_argument("--usage")
    p = sub.add_parser("measure")
    p.add_argument("--grid", required=True)
    p.add_argument("--routes", required=True)
    p.add_argument("--moved", required=True)
    p.add_argument("--tracks", required=True)
    p.add_argument("--order", required=True)
    p.add_argument("--dbu", type=int, required=True)
    p.add_argument("--tag", required=True)
    p.add_argument("--report", required=True)
    p.add_argument("--moves", required=True)
    p.add_argument("--usage")
    p = sub.add_parser("summary")
    p.add_argument("--report", required=True)
    p.add_argument("--moves", required=True)
    p.add_argument("--last", required=True)
    p.add_argument("--source", required=True)
    p.add_argument("--title", required=True)
    p.add_argument("--count", type=int, default=10)
    p.add_argument("--csv", required=True)
    p.add_argument("--rst", required=True)
    p = sub.add_parser("worst")
    p.add_argument("--usage", required=True)
    p.add_argument("--count", type=int, default=10)
    p = sub.add_parser("picture")
    p.add_argument("--usage", required=True)
    p.add_argument("--layer")
    p.add_argument("--scale", type=int, default=2)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"tracks": cmd_tracks, "move": cmd_move, "measure": cmd_measure, "picture": cmd_picture,
         "worst": cmd_worst, "summary": cmd_summary}[args.command](args)
    except (Fail, OSError) as error:
        print(f"held_routes: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
