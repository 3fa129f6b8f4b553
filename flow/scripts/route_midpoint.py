"""Where a routed net's wire is halfway from its driver to its farthest load, for the repeaters of the
closure ECO (flow/scripts/eco_repair.tcl, ECO_REPEATERS).

usage: route_midpoint.py DEF REQUESTS OUT

REQUESTS holds lines of
  macro X0 Y0 X1 Y1                       (database units) a box that no repeater may stand in
  net NAME DX DY LOAD X Y [LOAD X Y ...]  the driver's pin centre and each load pin's centre
OUT gets, for each net, the line
  NAME X Y HALF TOTAL LOAD [LOAD ...]
with the repeater's point on the wire (the point halfway along the path to the farthest load, or the
nearest point of that path outside every macro box), the path's length in um up to it and in all, and the
loads whose path from the driver passes that point, which the repeater is to drive. A net that the DEF
does not route, or whose driver and loads the wire does not join, stops the script with an error.
"""

import heapq
import re
import sys


def fail(text):
    sys.stderr.write(f"route_midpoint: {text}\n")
    sys.exit(1)


def read_requests(path):
    macros, nets = [], {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "macro" and len(words) == 5:
                macros.append(tuple(int(w) for w in words[1:]))
            elif words[0] == "net" and len(words) >= 7 and (len(words) - 4) % 3 == 0:
                loads = [(words[i], int(words[i + 1]), int(words[i + 2])) for i in range(4, len(words), 3)]
                nets[words[1]] = ((int(words[2]), int(words[3])), loads)
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    return macros, nets


def unescape(name):
    return name.replace("\\", "")


def read_wires(path, names):
    """Segments of each requested net as ((x0, y0), (x1, y1)) pairs, and the DEF's units a micron;
    layers are not told apart."""
    wires = {}
    units = None
    in_nets = False
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = "".join(text)
            text = []
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match or unescape(match.group(1)) not in names:
                continue
            segments = []
            for part in re.split(r"\n\s*(?:\+\s*ROUTED|NEW)\s+", statement)[1:]:
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if point != previous:
                        segments.append((previous, point))
                    previous = point
                if previous is not None and not segments:
                    segments.append((previous, previous))
            wires[unescape(match.group(1))] = segments
    if units is None:
        fail(f"{path} states no units")
    return wires, units


def graph_of(segments):
    """Adjacency of the wire's points, each segment split where another one's end lies on it."""
    points = set()
    for a, b in segments:
        points.add(a)
        points.add(b)
    edges = {}

    def link(p, q):
        length = abs(p[0] - q[0]) + abs(p[1] - q[1])
        edges.setdefault(p, {})[q] = length
        edges.setdefault(q, {})[p] = length

    for a, b in segments:
        if a == b:
            edges.setdefault(a, {})
            continue
        inner = [p for p in points
                 if p != a and p != b
                 and min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
                 and (a[0] == b[0] == p[0] or a[1] == b[1] == p[1])]
        chain = [a] + sorted(inner, key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1])) + [b]
        for p, q in zip(chain, chain[1:]):
            link(p, q)
    return edges


def nearest(edges, point):
    return min(edges, key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1]))


def shortest(edges, source):
    distance = {source: 0}
    parent = {source: None}
    queue = [(0, source)]
    while queue:
        d, p = heapq.heappop(queue)
        if d > distance[p]:
            continue
        for q, length in edges[p].items():
            if d + length < distance.get(q, float("inf")):
                distance[q] = d + length
                parent[q] = p
                heapq.heappush(queue, (d + length, q))
    return distance, parent


def inside(point, macros):
    return any(x0 < point[0] < x1 and y0 < point[1] < y1 for x0, y0, x1, y1 in macros)


def main():
    if len(sys.argv) != 4:
        fail("usage: route_midpoint.py DEF REQUESTS OUT")
    macros, nets = read_requests(sys.argv[2])
    wires, units = read_wires(sys.argv[1], {unescape(name) for name in nets})
    lines = []
    for name, (driver, loads) in sorted(nets.items()):
        if not wires.get(unescape(name)):
            fail(f"net {name} has no wire in {sys.argv[1]}")
        edges = graph_of(wires[unescape(name)])
        source = nearest(edges, driver)
        distance, parent = shortest(edges, source)
        ends = {}
        for load, x, y in loads:
            end = nearest(edges, (x, y))
            if end not in distance:
                fail(f"net {name}: the wire does not join the driver to {load}")
            ends[load] = end
        far = max(ends.values(), key=lambda p: distance[p])
        path = [far]
        while parent[path[-1]] is not None:
            path.append(parent[path[-1]])
        path.reverse()
        total = distance[far]
        # walk the path to its half, then to the nearest point outside every macro box
        half = total / 2
        steps = []
        for p, q in zip(path, path[1:]):
            length = edges[p][q]
            steps.append((p, q, distance[p], length))
        candidates = []
        for p, q, start, length in steps:
            # sample each segment every tenth of a micron and at its ends
            count = max(1, length * 10 // units)
            for k in range(count + 1):
                t = k / count
                point = (round(p[0] + (q[0] - p[0]) * t), round(p[1] + (q[1] - p[1]) * t))
                candidates.append((abs(start + length * t - half), start + length * t, point, p, q))
        candidates = [c for c in candidates if not inside(c[2], macros)]
        if not candidates:
            fail(f"net {name}: no point of its path lies outside the macros")
        _, at, point, p, q = min(candidates)
        # the loads whose own path from the driver runs through the chosen segment's far end
        moved = []
        for load, end in sorted(ends.items()):
            node = end
            while node is not None and node != q:
                node = parent[node]
            if node == q and distance[end] >= at:
                moved.append(load)
        if not moved:
            fail(f"net {name}: no load lies behind its midpoint")
        lines.append(f"{name} {point[0]} {point[1]} {at / units:.1f} {total / units:.1f} {' '.join(moved)}")
    with open(sys.argv[3], "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
