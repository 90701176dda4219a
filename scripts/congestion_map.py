#!/usr/bin/env python3
"""Congestion map of a global route, from the grid file that scripts/gate_route.tcl writes.

Demand on a layer in a gcell is the number of route guides that cross its east edge (horizontal
layers) or its north edge (vertical layers); capacity is the layer's tracks across the gcell, less
the routing adjustment, and none where a memory or an obstruction takes the layer. The picture has two panels, M2 to M4 and M5 to M7, each gcell coloured by the group's demand
over its capacity: black when idle, through blue, green and yellow to red at 100% and white above.
Grey marks gcells with no capacity in the group. The summary gives each layer's demand, capacity and
fullest gcells, and fails the run on a file that it can't read in full.
"""
import argparse
import bisect
import struct
import sys
import zlib

import numpy as np

GROUPS = (("M2", "M3", "M4"), ("M5", "M6", "M7"))


def read_grid(path):
    grid = {"tracks": {}, "blocks": {}, "guides": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "units":
                    grid["units"] = int(words[1])
                elif kind == "die":
                    grid["die"] = (int(words[1]), int(words[2]))
                elif kind == "adjustment":
                    grid["adjustment"] = float(words[1])
                elif kind in ("gcells_x", "gcells_y"):
                    grid[kind] = [int(w) for w in words[1:]]
                elif kind == "tracks":
                    grid["tracks"][words[1]] = (words[2], np.array([int(w) for w in words[3:]]))
                elif kind == "block":
                    grid["blocks"].setdefault(words[1], []).append(tuple(int(w) for w in words[2:6]))
                elif kind == "guide":
                    grid["guides"].setdefault(words[1], []).append(tuple(int(w) for w in words[2:6]))
                else:
                    raise ValueError(f"unknown entry {kind}")
            except (IndexError, ValueError) as error:
                sys.exit(f"{path}:{number}: unread line ({error}): {line.strip()}")
    for key in ("units", "die", "adjustment", "gcells_x", "gcells_y"):
        if key not in grid:
            sys.exit(f"{path}: no '{key}' entry")
    if not grid["guides"]:
        sys.exit(f"{path}: no route guides")
    return grid


def cell_span(edges, low, high):
    """Indices of the gcells whose extent overlaps [low, high)."""
    first = max(0, bisect.bisect_right(edges, low) - 1)
    last = max(first, bisect.bisect_left(edges, high) - 1)
    return first, min(last, len(edges) - 2)


def layer_maps(grid):
    xs = grid["gcells_x"] + [grid["die"][0]]
    ys = grid["gcells_y"] + [grid["die"][1]]
    nx, ny = len(xs) - 1, len(ys) - 1
    maps = {}
    for name, (direction, lines) in grid["tracks"].items():
        edges = np.array(ys if direction == "H" else xs)
        count = np.histogram(lines, bins=edges)[0].astype(float)
        free = np.ones((nx, ny))
        for x0, y0, x1, y1 in grid["blocks"].get(name, []):
            i0, i1 = cell_span(xs, x0, x1)
            j0, j1 = cell_span(ys, y0, y1)
            for i in range(i0, i1 + 1):
                ox = max(0, min(x1, xs[i + 1]) - max(x0, xs[i])) / (xs[i + 1] - xs[i])
                for j in range(j0, j1 + 1):
                    oy = max(0, min(y1, ys[j + 1]) - max(y0, ys[j])) / (ys[j + 1] - ys[j])
                    free[i, j] -= ox * oy
        free = np.clip(free, 0.0, 1.0)
        tracks = count[np.newaxis, :] if direction == "H" else count[:, np.newaxis]
        capacity = free * tracks * (1.0 - grid["adjustment"])
        # A guide uses a track across each gcell edge that it crosses in the layer's direction, as the
        # router counts its overflow; guides within one gcell (pin access, vias) cross none.
        demand = np.zeros((nx, ny))
        for x0, y0, x1, y1 in grid["guides"].get(name, []):
            i0, i1 = cell_span(xs, x0, x1)
            j0, j1 = cell_span(ys, y0, y1)
            if direction == "H" and i1 > i0:
                demand[i0:i1, j0:j1 + 1] += 1
            elif direction == "V" and j1 > j0:
                demand[i0:i1 + 1, j0:j1] += 1
        maps[name] = (demand, capacity)
    return xs, ys, maps


def colour(ratio):
    """Black through blue, green and yellow to red at 1, white above."""
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 200)), (0.5, (0, 170, 0)), (0.75, (230, 220, 0)),
             (1.0, (230, 0, 0))]
    if ratio > 1.0:
        return (255, 255, 255)
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as sink:
        sink.write(b"\x89PNG\r\n\x1a\n")
        sink.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        sink.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        sink.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("grid")
    parser.add_argument("picture")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    grid = read_grid(args.grid)
    xs, ys, maps = layer_maps(grid)
    missing = [name for group in GROUPS for name in group if name not in maps]
    if missing:
        sys.exit(f"{args.grid}: no tracks for {', '.join(missing)}")
    units = grid["units"]
    lines = [f"{'layer':6} {'demand':>9} {'capacity':>10} {'usage':>7} {'gcells >= 90%':>14} {'over 100%':>10}"]
    for name in sorted(maps, key=lambda n: int(n[1:])):
        demand, capacity = maps[name]
        total_c = capacity.sum()
        usable = capacity > 0
        ratio = np.where(usable, demand / np.where(usable, capacity, 1), 0)
        lines.append(f"{name:6} {int(demand.sum()):9d} {total_c:10.0f} {100 * demand.sum() / max(total_c, 1):6.1f}% "
                     f"{int((ratio >= 0.9).sum()):14d} {int((ratio > 1.0).sum()):10d}")
    panels = []
    for group in GROUPS:
        demand = sum(maps[name][0] for name in group)
        capacity = sum(maps[name][1] for name in group)
        ratio = np.where(capacity > 0, demand / np.where(capacity > 0, capacity, 1), -1)
        order = np.dstack(np.unravel_index(np.argsort(-ratio, axis=None)[:5], ratio.shape))[0]
        hot = ", ".join(f"({xs[i] / units:.1f}, {ys[j] / units:.1f}) {100 * ratio[i, j]:.0f}%" for i, j in order)
        lines.append(f"{group[0]}-{group[-1]} fullest gcells: {hot}")
        panels.append(ratio)
    nx, ny = panels[0].shape
    gap = 6
    pixels = []
    for row in range(ny * args.scale):
        j = ny - 1 - row // args.scale
        line = []
        for k, ratio in enumerate(panels):
            if k:
                line.extend([(40, 40, 40)] * gap)
            for i in range(nx):
                value = ratio[i, j]
                line.extend([(110, 110, 110) if value < 0 else colour(value)] * args.scale)
        pixels.append(line)
    write_png(args.picture, pixels)
    lines.append(f"picture {args.picture}: M2-M4 left, M5-M7 right, {nx} x {ny} gcells")
    with open(args.summary, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
