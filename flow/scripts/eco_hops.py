#!/usr/bin/env python3
import argparse
import heapq
import re
import sys


# ROUTED PATHS
# Each changed net's wires in a DEF as segments between points, where * repeats the last coordinate, with
# their total length. Layers are left out: a via joins its layers at one point.
def routed_nets(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS .*?^END NETS", text, re.M | re.S).group(0)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {name: (int(x) / units, int(y) / units) for name, x, y in
              re.findall(r"-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components)}
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s(.*?);\s*$", section, re.M | re.S):
        if match.group(1) not in names:
            continue
        segments = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if last and point != last:
                    segments.append((last, point))
                last = point
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+", match.group(2))[0])
        total = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in segments)
        found[match.group(1)] = (total, pins, segments)
    return found, places


# The point halfway along the wires from one place to another, by the shortest way through the segments
def halfway(segments, start, end):
    graph = {}
    for a, b in segments:
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        graph.setdefault(a, []).append((b, length))
        graph.setdefault(b, []).append((a, length))
    if not graph:
        return start
    nearest = lambda place: min(graph, key=lambda node: abs(node[0] - place[0]) + abs(node[1] - place[1]))
    source, target = nearest(start), nearest(end)
    distance = {source: 0.0}
    previous = {}
    queue = [(0.0, source)]
    while queue:
        cost, node = heapq.heappop(queue)
        if node == target:
            break
        if cost > distance[node]:
            continue
        for other, length in graph[node]:
            if cost + length < distance.get(other, float("inf")):
                distance[other] = cost + length
                previous[other] = node
                heapq.heappush(queue, (cost + length, other))
    if target not in distance:
        return ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    path = [target]
    while path[-1] != source:
        path.append(previous[path[-1]])
    path.reverse()
    half = distance[target] / 2
    walked = 0.0
    for a, b in zip(path, path[1:]):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if walked + length >= half:
            share = (half - walked) / length
            return (a[0] + (b[0] - a[0]) * share, a[1] + (b[1] - a[1]) * share)
        walked += length
    return path[-1]


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--def", dest="layout", required=True)
    arguments.add_argument("--changed", required=True)
    arguments.add_argument("--limit-um", type=float, required=True)
    arguments.add_argument("--hints", required=True, help="file of long hops, appended to")
    options = arguments.parse_args()

    names = set(line.strip() for line in open(options.changed) if line.strip())
    nets, places = routed_nets(options.layout, names)
    long_hops = []
    for name, (length, pins, segments) in sorted(nets.items()):
        # A repeater chain's hop: a spare buffer's output and its one load
        drivers = [inst for inst, pin in pins if inst.startswith("spare_g") and "_buf_" in inst and pin == "X"]
        if not drivers or length <= options.limit_um:
            continue
        loads = [inst for inst, pin in pins if inst not in drivers]
        for load in loads:
            middle = halfway(segments, places[drivers[0]], places[load])
            long_hops.append((drivers[0], load, length, middle))
    with open(options.hints, "a") as out:
        for driver, load, length, middle in long_hops:
            out.write(f"{driver} {load} {length:.0f} {middle[0]:.1f} {middle[1]:.1f}\n")
    for driver, load, length, middle in long_hops:
        print(f"ECO HOP {driver} to {load} routed {length:.0f} um, over {options.limit_um:.0f}, "
              f"halfway at ({middle[0]:.0f}, {middle[1]:.0f})")
    print(f"ECO HOPS {len(long_hops)} repeater hops routed longer than {options.limit_um:.0f} um")
    sys.exit(1 if long_hops else 0)


if __name__ == "__main__":
    main()
