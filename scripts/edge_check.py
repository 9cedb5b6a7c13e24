#!/usr/bin/env python3
# Edge marking on closed meshes

import argparse
import os
import sys

WIDTH = 800


def read_frame(path, lines):
    with open(path) as handle:
        values = [int(text, 16) for text in handle.read().split()]
    if len(values) != WIDTH * lines:
        raise ValueError("%s has %d pixels, expected %d" % (path, len(values), WIDTH * lines))
    return values


# Keep cover, edge color index, depth and polygon ID of every line buffer pixel of one capture
def read_line_buffer(path, capture, lines):
    pixels = [None] * (WIDTH * lines)
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            tokens = text.split()
            if len(tokens) != 4:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            if int(tokens[0], 16) != capture:
                continue
            y, x, bits = int(tokens[1], 16), int(tokens[2], 16), int(tokens[3], 16)
            if not (0 <= y < lines and 0 <= x < WIDTH):
                raise ValueError("%s:%d: pixel %d,%d outside the frame" % (path, number, x, y))
            pixels[y * WIDTH + x] = ((bits >> 27) & 1, (bits >> 25) & 3, (bits >> 29) & 0xFFFFFF, (bits >> 53) & 0x7FF)
    missing = sum(1 for pixel in pixels if pixel is None)
    if missing:
        raise ValueError("%s lacks %d pixels of capture %d" % (path, missing, capture))
    return pixels


def check_capture(run, capture, lines, edge_color):
    frame = read_frame(os.path.join(run, "frame_%04d.hex" % capture), lines)
    buffer = read_line_buffer(os.path.join(run, "dump", "lines.hex"), capture, lines)
    problems = []

    # Collect the polygon IDs of each object, named by its edge color index
    ids = {}
    for cover, edge, depth, polygon_id in buffer:
        if cover:
            ids.setdefault(edge, set()).add(polygon_id)
    if len(ids) < 2:
        problems.append("capture %d shows %d objects, expected at least 2" % (capture, len(ids)))

    # Find edge-colored pixels with no neighbour r or d in the background or in another object
    marked = 0
    inside = []
    for y in range(lines):
        for x in range(WIDTH):
            index = y * WIDTH + x
            if frame[index] != edge_color:
                continue
            marked += 1
            cover, edge, depth, polygon_id = buffer[index]
            if not cover:
                problems.append("capture %d: background pixel %d,%d has the edge color" % (capture, x, y))
                continue
            neighbours = []
            if x + 1 < WIDTH:
                neighbours.append(buffer[index + 1])
            if y + 1 < lines:
                neighbours.append(buffer[index + WIDTH])
            if not any(not other[0] or other[1] != edge for other in neighbours):
                inside.append((x, y))
    if marked == 0:
        problems.append("capture %d has no pixel in the edge color %06x" % (capture, edge_color))
    if inside:
        shown = ", ".join("%d,%d" % point for point in inside[:8])
        problems.append("capture %d: %d of %d edge pixels lie inside one object, first at %s"
                        % (capture, len(inside), marked, shown))
    for edge in sorted(ids):
        if len(ids[edge]) != 1:
            problems.append("capture %d: the object with edge color %d carries %d polygon IDs, expected 1"
                            % (capture, edge, len(ids[edge])))
    summary = "capture %d: %d edge pixels, %d inside an object, polygon IDs per object %s" % (
        capture, marked, len(inside), " ".join("%d:%d" % (edge, len(ids[edge])) for edge in sorted(ids)))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Edge marking on closed meshes")
    parser.add_argument("run", help="model output folder, written with --dump RUN/dump")
    parser.add_argument("--lines", type=int, default=480, help="visible lines")
    parser.add_argument("--captures", type=int, default=1, help="captures to check from capture 0")
    parser.add_argument("--edge-color", default="ff00ff", help="edge color as RRGGBB")
    args = parser.parse_args()

    failed = 0
    for capture in range(args.captures):
        print("edge-check: %s capture %d" % (args.run, capture))
        try:
            problems, summary = check_capture(args.run, capture, args.lines, int(args.edge_color, 16))
        except (OSError, ValueError) as error:
            problems, summary = ["cannot check capture %d: %s" % (capture, error)], None
        if summary:
            print("edge-check: " + summary)
        for problem in problems:
            print("edge-check: " + problem)
        failed += 1 if problems else 0
    print("%d passed, %d failed" % (args.captures - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
