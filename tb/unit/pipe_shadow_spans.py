#!/usr/bin/env python3
"""Spans that put shadow and ordinary fragments of one pixel inside the
line buffer's forwarding window, written as a model dump (spans.hex,
texture.hex, state.hex) that the span pipeline testbench replays.

Each group starts with a one-pixel span that misses the texel cache. The
fragments queued behind it leave the head back to back once its word
returns, so a filler span of d - 1 pixels on the other line puts exactly d
cycles between the two fragments of the case. Surfaces that a case needs
underneath are drawn ahead of the miss and sit in the line buffer.

usage: pipe_shadow_spans.py --out DIR
"""

import argparse
import os

SPAN_FIELDS = [
    ("y", 9), ("x_first", 10), ("x_end", 10), ("id", 11), ("toon", 1),
    ("fog", 1), ("edge_index", 2), ("alpha_test", 1), ("format", 2),
    ("clamp_u", 1), ("clamp_v", 1), ("width_code", 3), ("height_code", 3),
    ("palette_bank", 4), ("base", 19), ("ps", 5), ("Q_start", 48),
    ("dQdx", 44), ("U_start", 48), ("dUdx", 44), ("V_start", 48),
    ("dVdx", 44), ("I_start", 48), ("dIdx", 44), ("shadow", 1),
]

GROUP_WIDTH = 24
MISS_BASE = 0x40000


def pack(values):
    vector = 0
    position = 0
    for name, width in SPAN_FIELDS:
        vector |= (values.get(name, 0) & ((1 << width) - 1)) << position
        position += width
    assert position == 452
    return vector


class Pair:
    def __init__(self, number, case_line):
        self.number = number
        self.case_line = case_line
        self.spans = []
        self.words = {}
        self.next_id = 1

    def span(self, line, x_first, x_end, depth, shadow=0, **fields):
        values = {"y": 2 * self.number + line, "x_first": x_first, "x_end": x_end,
                  "id": self.next_id, "Q_start": depth << 16, "I_start": (self.next_id * 37 % 256) << 16,
                  "toon": self.next_id & 1, "fog": (self.next_id >> 1) & 1,
                  "edge_index": (self.next_id >> 2) & 3, "shadow": shadow}
        values.update(fields)
        self.next_id += 1
        self.spans.append(values)

    # Case pixels are on the case line, the miss and the fillers on the other
    def case(self, x_first, x_end, depth, shadow=0):
        self.span(self.case_line, x_first, x_end, depth, shadow)

    def miss(self, group):
        base = MISS_BASE + 2048 * (self.number * 64 + group)
        self.words[base] = 0x8000_0000_0000_0000 | (base * 0x9E3779B1) & 0x7FFF_FFFF_FFFF_FFFF
        self.span(1 - self.case_line, GROUP_WIDTH * group + 1, GROUP_WIDTH * group + 2, 1000,
                  format=1, base=base)

    def filler(self, group, offset, pixels):
        if pixels > 0:
            x = GROUP_WIDTH * group + offset
            self.span(1 - self.case_line, x, x + pixels, 10)


def build(pair):
    group = 0

    # A shadow starting on the last pixel of an ordinary span, d behind it,
    # over an empty pixel and over an older surface
    for d in range(1, 5):
        for under in (0, 1):
            x = GROUP_WIDTH * group + 12
            if under:
                pair.case(x, x + 1, 100)
            pair.miss(group)
            pair.case(x - 2, x + 1, 500)
            pair.filler(group, 4, d - 1)
            pair.case(x, x + 2, 600, shadow=1)
            group += 1

    # An ordinary span starting on the last pixel of a shadow span, d behind
    # it, over an older surface that the shadow marks
    for d in range(1, 5):
        x = GROUP_WIDTH * group + 12
        pair.case(x, x + 1, 100)
        pair.miss(group)
        pair.case(x - 1, x + 1, 600, shadow=1)
        pair.filler(group, 4, d - 1)
        pair.case(x, x + 2, 300)
        group += 1

    # A shadow between two ordinary fragments; the second passes or fails
    for first, second, depth in ((1, 1, 550), (1, 2, 450), (2, 1, 550), (2, 2, 450), (3, 1, 550),
                                 (1, 3, 550)):
        x = GROUP_WIDTH * group + 12
        pair.case(x, x + 1, 100)
        pair.miss(group)
        pair.case(x - 1, x + 1, 500)
        pair.filler(group, 4, first - 1)
        pair.case(x, x + 1, 600, shadow=1)
        pair.filler(group, 8, second - 1)
        pair.case(x, x + 1, depth)
        group += 1

    # Depth offset: inside and beyond depth >> 8, and a sum that needs the
    # 25th bit, the last one right behind an ordinary fragment
    x = GROUP_WIDTH * group + 4
    pair.case(x, x + 1, 100000)
    pair.case(x + 2, x + 3, 100000)
    pair.miss(group)
    pair.case(x + 3, x + 5, 0xFFFFFF)
    pair.case(x + 4, x + 5, 0xFFFF00, shadow=1)
    pair.case(x, x + 1, 99700, shadow=1)
    pair.case(x + 2, x + 3, 99500, shadow=1)
    group += 1

    # Two shadows on one pixel, then an ordinary fragment right behind
    for d in range(1, 4):
        x = GROUP_WIDTH * group + 12
        pair.case(x, x + 1, 100)
        pair.miss(group)
        pair.case(x, x + 1, 600, shadow=1)
        pair.filler(group, 4, d - 1)
        pair.case(x, x + 1, 300, shadow=1)
        pair.case(x, x + 1, 200)
        group += 1

    # A shadow on an uncovered pixel, then an ordinary fragment two behind
    x = GROUP_WIDTH * group + 12
    pair.miss(group)
    pair.case(x, x + 1, 50, shadow=1)
    pair.filler(group, 4, 1)
    pair.case(x, x + 1, 10)
    group += 1

    assert GROUP_WIDTH * group <= 800
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    pairs = [Pair(0, 0), Pair(1, 1)]
    with open(os.path.join(args.out, "spans.hex"), "w") as spans, \
         open(os.path.join(args.out, "texture.hex"), "w") as texture:
        for pair in pairs:
            groups = build(pair)
            for values in pair.spans:
                spans.write("%04x %02x %x %0113x\n" % (0, pair.number, 0, pack(values)))
            spans.write("%04x %02x %x %0113x\n" % (0, pair.number, 1, pair.number))
            for address, word in sorted(pair.words.items()):
                texture.write("%04x %05x %016x\n" % (0, address, word))
            print("pipe_shadow_spans: pair %d, %d groups, %d spans, cases on line %d"
                  % (pair.number, groups, len(pair.spans), pair.case_line))
    open(os.path.join(args.out, "state.hex"), "w").close()
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
