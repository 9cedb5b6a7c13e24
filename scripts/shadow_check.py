#!/usr/bin/env python3
# Shadow footprint and background checks

import argparse
import os
import sys

WIDTH = 800
SHADOW_BIT = 451
COVER_BIT = 27
STENCIL_BIT = 28
BG_COLOR_ADDRESS = 0x000


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


# Decode the fields of a span vector that the checks need
def decode_span(text):
    value = int(text, 16)
    return {"y": value & 0x1FF, "x_first": (value >> 9) & 0x3FF, "x_end": (value >> 19) & 0x3FF,
            "alpha": (value >> 44) & 1, "ps": (value >> 78) & 0x1F, "Q_start": signed((value >> 83) & (1 << 48) - 1, 48),
            "dQdx": signed((value >> 131) & (1 << 44) - 1, 44), "shadow": (value >> SHADOW_BIT) & 1}


# Step the span's Q accumulator to pixel x as the pipeline does, wrapping at 48 bits
def span_depth(span, x):
    q = signed((span["Q_start"] + (x - span["x_first"]) * span["dQdx"]) & (1 << 48) - 1, 48) >> 16
    return min(max(q, 1), (1 << 24) - 1) >> span["ps"]


def read_tokens(path, count):
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            tokens = text.split()
            if len(tokens) != count:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            yield tokens


# Collect the pixels of kept shadow spans without alpha test, and count the alpha-tested ones
def read_footprint(path):
    footprint = {}
    alpha_spans = {}
    for tokens in read_tokens(path, 4):
        if tokens[2] != "0":
            continue
        capture = int(tokens[0], 16)
        span = decode_span(tokens[3])
        if not span["shadow"]:
            continue
        if span["alpha"]:
            alpha_spans[capture] = alpha_spans.get(capture, 0) + 1
            continue
        pixels = footprint.setdefault(capture, {})
        for x in range(span["x_first"], span["x_end"]):
            depth = span_depth(span, x)
            pixels[span["y"], x] = min(depth, pixels.get((span["y"], x), depth))
    return footprint, alpha_spans


def read_line_buffer(path, lines):
    buffers = {}
    for tokens in read_tokens(path, 4):
        capture, y, x = int(tokens[0], 16), int(tokens[1], 16), int(tokens[2], 16)
        if not (0 <= y < lines and 0 <= x < WIDTH):
            raise ValueError("%s: pixel %d,%d outside the frame" % (path, x, y))
        buffers.setdefault(capture, {})[y, x] = int(tokens[3], 16)
    for capture, pixels in buffers.items():
        if len(pixels) != WIDTH * lines:
            raise ValueError("%s lacks %d pixels of capture %d" % (path, WIDTH * lines - len(pixels), capture))
    return buffers


def read_background(path):
    colors = {}
    for tokens in read_tokens(path, 3):
        if int(tokens[1], 16) == BG_COLOR_ADDRESS:
            colors[int(tokens[0], 16)] = int(tokens[2], 16)
    return colors


def read_frame(path, lines):
    with open(path) as handle:
        values = [int(text, 16) for text in handle.read().split()]
    if len(values) != WIDTH * lines:
        raise ValueError("%s has %d pixels, expected %d" % (path, len(values), WIDTH * lines))
    return values


# Count footprint pixels that a shadow passed over without leaving a covered, stencilled pixel
def check_footprint(run, captures, lines):
    footprint, alpha_spans = read_footprint(os.path.join(run, "dump", "spans.hex"))
    buffers = read_line_buffer(os.path.join(run, "dump", "lines.hex"), lines)
    problems = []
    for capture in range(captures):
        pixels = footprint.get(capture, {})
        if not pixels:
            problems.append("capture %d has no footprint pixel" % capture)
            continue
        if capture not in buffers:
            problems.append("the line buffer dump lacks capture %d" % capture)
            continue
        buffer = buffers[capture]
        uncovered = [p for p in sorted(pixels) if not (buffer[p] >> COVER_BIT) & 1]
        unshaded = [p for p in sorted(pixels) if (buffer[p] >> COVER_BIT) & 1 and not (buffer[p] >> STENCIL_BIT) & 1]
        print("shadow-check: capture %d: %d footprint pixels, %d unshaded, %d uncovered, %d alpha-tested shadow "
              "spans left out" % (capture, len(pixels), len(unshaded), len(uncovered), alpha_spans.get(capture, 0)))

        # Measure how far the shadows lie below their surface, which the depth offset must cover
        below = [(((buffer[p] >> 29 & 0xFFFFFF) - depth) / float(depth), p) for p, depth in pixels.items()
                 if depth < buffer[p] >> 29 & 0xFFFFFF]
        deepest, (y, x) = max(below) if below else (0.0, (0, 0))
        print("shadow-check: capture %d: %d footprint pixels below their surface, deepest by %.2e of the depth at "
              "%d,%d (offset %.2e)" % (capture, len(below), deepest, x, y, 1 / 256.0))
        for name, found in (("unshaded", unshaded), ("uncovered", uncovered)):
            if found:
                shown = ", ".join("%d,%d" % (x, y) for y, x in found[:8])
                problems.append("capture %d: %d of %d footprint pixels %s, first at %s"
                                % (capture, len(found), len(pixels), name, shown))
    return problems


# Every pixel must show BG_COLOR and stay uncovered
def check_background(run, captures, lines):
    colors = read_background(os.path.join(run, "dump", "state.hex"))
    buffers = read_line_buffer(os.path.join(run, "dump", "lines.hex"), lines)
    footprint, alpha_spans = read_footprint(os.path.join(run, "dump", "spans.hex"))
    problems = []
    for capture in range(captures):
        if capture not in colors or capture not in buffers:
            problems.append("the dump lacks BG_COLOR or the line buffer of capture %d" % capture)
            continue
        frame = read_frame(os.path.join(run, "frame_%04d.hex" % capture), lines)
        other = [k for k, value in enumerate(frame) if value != colors[capture]]
        covered = [p for p, bits in buffers[capture].items() if (bits >> COVER_BIT) & 1]
        stencilled = [p for p, bits in buffers[capture].items() if (bits >> STENCIL_BIT) & 1]
        shadow_spans = len(footprint.get(capture, ())) + alpha_spans.get(capture, 0)
        print("shadow-check: capture %d: %d pixels differ from BG_COLOR %06x, %d covered, %d stencilled"
              % (capture, len(other), colors[capture], len(covered), len(stencilled)))
        if other:
            problems.append("capture %d: %d pixels differ from BG_COLOR, first at %d,%d"
                            % (capture, len(other), other[0] % WIDTH, other[0] // WIDTH))
        if covered:
            problems.append("capture %d: %d pixels are covered" % (capture, len(covered)))
        if not stencilled or not shadow_spans:
            problems.append("capture %d: no shadow was drawn" % capture)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Shadow footprint and background checks")
    parser.add_argument("run", help="model output folder written with --dump")
    parser.add_argument("--lines", type=int, default=480, help="visible lines of the run")
    parser.add_argument("--captures", type=int, default=2, help="captured frames to check")
    parser.add_argument("--background", action="store_true",
                        help="check that the frames show only BG_COLOR instead of the footprint")
    args = parser.parse_args()
    try:
        if args.background:
            problems = check_background(args.run, args.captures, args.lines)
        else:
            problems = check_footprint(args.run, args.captures, args.lines)
    except (OSError, ValueError) as error:
        problems = ["cannot check %s: %s" % (args.run, error)]
    for problem in problems:
        print("shadow-check: " + problem)
    name = os.path.basename(os.path.normpath(args.run))
    print("shadow-check: %s %s" % (name, "FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
