#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import statistics
import sys

import klayout.db as db

VIAS = {21, 25, 35, 45, 55, 65, 75, 85}


def grid(outline, columns, rows):
    left, bottom, right, top = outline
    return (right - left) / columns, (top - bottom) / rows


def window_of(path, pitch):
    # a window's file holds every shape near it whole, so vias of the squares around it lie
    # in a thin margin on each side; the square is the one at the middle of the via centres'
    # extent (the square with most vias can be a dense neighbour of a sparse window)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIAS:
            continue
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            xs.append(centre.x)
            ys.append(centre.y)
    if not xs:
        sys.exit(f"FAIL drc windows: {path} holds no via")
    x = (min(xs) + max(xs)) / 2 / pitch[0]
    y = (min(ys) + max(ys)) / 2 / pitch[1]
    square = int(x), int(y)
    if abs(x - square[0] - 0.5) > 0.25 or abs(y - square[1] - 0.5) > 0.25:
        sys.exit(f"FAIL drc windows: {path}: the middle of its vias ({x:.2f}, {y:.2f} pitches) "
                 "is not near the centre of one square")
    return square


def route_points(def_path, pitch):
    count = collections.Counter()
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    units, inside = None, False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            line = re.sub(r"RECT\s*\([^)]*\)", "", line)
            x = y = None
            for a, b in point.findall(line):
                x = int(a) if a != "*" else x
                y = int(b) if b != "*" else y
                if x is not None and y is not None:
                    count[int(x / units / pitch[0]), int(y / units / pitch[1])] += 1
    if units is None:
        sys.exit(f"FAIL drc windows: no UNITS line in {def_path}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, each with window*.gds")
    parser.add_argument("--outline", nargs=4, type=float, default=[0, 0, 407.16, 101.79])
    parser.add_argument("--columns", type=int, default=41)
    parser.add_argument("--rows", type=int, default=11)
    parser.add_argument("--def", dest="def_path", help="routed DEF, to compare the wiring of windows drawn and left")
    args = parser.parse_args()
    pitch = grid(args.outline, args.columns, args.rows)

    union = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"FAIL drc windows: no window files in {folder}")
        drawn = {window_of(path, pitch) for path in files}
        if len(drawn) != len(files):
            sys.exit(f"FAIL drc windows: {len(files)} files in {folder} map to {len(drawn)} squares")
        union |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(union)} in all")

    total = args.columns * args.rows
    print(f"windows drawn: {len(union)} of {total}")
    if args.def_path:
        points = route_points(args.def_path, pitch)
        left = [(i, j) for i in range(args.columns) for j in range(args.rows) if (i, j) not in union]
        if left:
            print(f"route points per window, median: drawn {statistics.median(points[w] for w in union):.0f}, "
                  f"left {statistics.median(points[w] for w in left):.0f}, most left {max(points[w] for w in left)}")


if __name__ == "__main__":
    main()
