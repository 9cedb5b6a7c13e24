#!/usr/bin/env python3
"""Walker unit-test vectors.

Builds polygon records from screen-space triangles with the setup rules of
the specification, walks them pair by pair, charges the work ledger, and
writes the list images and the expected span-queue items that the walker
testbench loads. With --model it converts the dump of a model run (records,
kept spans and the frame report) into the same vectors instead, and with
--corrupt it spoils one expected item of a vector set.
"""

import argparse
import os
import random
import sys

LINE_TICKS = 142560
SPAN_CYCLES = 16
RENDER_TICKS = 50
BUS_TICKS = 40
PP_TICKS = 81600
LATENCY_TICKS = 5000
START_TICKS = 80000
WINDOW_TICKS = 2560
FLIGHT_WORDS = 64
START_LIMIT = 1 << 30
QUEUE_ITEMS = 292
PAIR_CYCLES = 96
MERGE_CYCLES = 3
LOAD_CYCLES = 113
REFUSE_CYCLES = 46
EMIT_CYCLES = 36
ACTIVE_LIMIT = 128
RECORD_END = 0x1FFF
HALF_WORDS = 262144
RECORD_BASE = 32768

RECORD_FIELDS = [
    ("next", 13), ("pad", 23), ("id", 11), ("toon", 1), ("fog", 1),
    ("edge_index", 2), ("alpha_test", 1), ("format", 2), ("clamp_u", 1),
    ("clamp_v", 1), ("width_code", 3), ("height_code", 3),
    ("palette_bank", 4), ("base", 19), ("ps", 5), ("y_start", 9),
    ("y_mid", 9), ("y_end", 9), ("long_left", 1), ("xA", 18), ("yA", 18),
    ("x_long", 36), ("step_long", 36), ("x_ab", 36), ("step_ab", 36),
    ("x_bc", 36), ("step_bc", 36), ("Q_A", 24), ("dQdx", 44), ("dQdy", 44),
    ("U_A", 24), ("dUdx", 44), ("dUdy", 44), ("V_A", 24), ("dVdx", 44),
    ("dVdy", 44), ("I_A", 8), ("dIdx", 44), ("dIdy", 44), ("shadow", 1),
]

SIGNED_FIELDS = {"xA", "yA", "x_long", "step_long", "x_ab", "step_ab", "x_bc",
                 "step_bc", "U_A", "V_A", "dQdx", "dQdy", "dUdx", "dUdy",
                 "dVdx", "dVdy", "dIdx", "dIdy"}

SPAN_FIELDS = [
    ("y", 9), ("x_first", 10), ("x_end", 10), ("id", 11), ("toon", 1),
    ("fog", 1), ("edge_index", 2), ("alpha_test", 1), ("format", 2),
    ("clamp_u", 1), ("clamp_v", 1), ("width_code", 3), ("height_code", 3),
    ("palette_bank", 4), ("base", 19), ("ps", 5), ("Q_start", 48),
    ("dQdx", 44), ("U_start", 48), ("dUdx", 44), ("V_start", 48),
    ("dVdx", 44), ("I_start", 48), ("dIdx", 44), ("shadow", 1),
]

HEADER = ["id", "toon", "fog", "edge_index", "alpha_test", "format", "clamp_u",
          "clamp_v", "width_code", "height_code", "palette_bank", "base", "ps", "shadow"]


def clamp(value, low, high):
    return max(low, min(high, value))


def floordiv(a, b):
    return a // b


def lzc24(value):
    return 24 - value.bit_length()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(fields, values, total):
    vector = 0
    position = 0
    for name, width in fields:
        vector |= (values.get(name, 0) & ((1 << width) - 1)) << position
        position += width
    assert position <= total
    return vector


def unpack(fields, vector, signed):
    values = {}
    position = 0
    for name, width in fields:
        raw = (vector >> position) & ((1 << width) - 1)
        values[name] = to_signed(raw, width) if name in signed else raw
        position += width
    return values


# Setup of one projected triangle, as the specification gives it
def setup_triangle(vertices, texture, material, polygon_id, lines):
    order = sorted(range(3), key=lambda n: vertices[n]["sy"])
    a, b, c = (vertices[n] for n in order)
    x_a, y_a = a["sx"], a["sy"]
    x_b, y_b = b["sx"], b["sy"]
    x_c, y_c = c["sx"], c["sy"]

    def line_of(y):
        return clamp((y - 8 + 15) >> 4, 0, lines)

    y_start, y_mid, y_end = line_of(y_a), line_of(y_b), line_of(y_c)
    if y_start >= y_end:
        return None

    ex1, ey1 = x_b - x_a, y_b - y_a
    ex2, ey2 = x_c - x_a, y_c - y_a
    area = ex1 * ey2 - ex2 * ey1
    if area == 0:
        return None

    ps = lzc24(max(a["q"], b["q"], c["q"]))
    attributes = {}
    for vertex in (a, b, c):
        q_norm = vertex["q"] << ps
        vertex["Q"] = q_norm
        vertex["U"] = (vertex["u"] * q_norm) >> 16
        vertex["V"] = (vertex["v"] * q_norm) >> 16
        vertex["I"] = vertex["i"]

    magnitude = abs(area)
    e = magnitude.bit_length()
    ra = floordiv(1 << (e + 31), magnitude)
    sign = 1 if area > 0 else -1
    limit = (1 << 43) - 1
    for name in ("Q", "U", "V", "I"):
        nx = (b[name] - a[name]) * ey2 - (c[name] - a[name]) * ey1
        ny = (c[name] - a[name]) * ex1 - (b[name] - a[name]) * ex2
        gx = (nx * ra) >> (e + 11)
        gy = (ny * ra) >> (e + 11)
        attributes["d%sdx" % name] = clamp(sign * gx, -limit, limit)
        attributes["d%sdy" % name] = clamp(sign * gy, -limit, limit)

    def edge(top, bottom, first_line):
        if bottom["sy"] <= top["sy"]:
            return 0, 0
        step = floordiv((bottom["sx"] - top["sx"]) << 16, bottom["sy"] - top["sy"])
        x = (top["sx"] << 12) + (((16 * first_line + 8 - top["sy"]) * step) >> 4)
        return x, step

    x_long, step_long = edge(a, c, y_start)
    x_ab, step_ab = edge(a, b, y_start) if y_start < y_mid else (0, 0)
    x_bc, step_bc = edge(b, c, y_mid) if y_mid < y_end else (0, 0)

    record = dict(texture)
    record.update(material)
    record.update(attributes)
    record.update({
        "next": RECORD_END, "id": polygon_id, "ps": ps,
        "y_start": y_start, "y_mid": y_mid, "y_end": y_end,
        "long_left": 1 if area > 0 else 0, "xA": x_a, "yA": y_a,
        "x_long": x_long, "step_long": step_long, "x_ab": x_ab,
        "step_ab": step_ab, "x_bc": x_bc, "step_bc": step_bc,
        "Q_A": a["Q"], "U_A": a["U"], "V_A": a["V"], "I_A": a["I"],
    })
    return record


# Span of a record on line y, or None when it is empty
def make_span(record, y):
    x_long = record["x_long"] + (y - record["y_start"]) * record["step_long"]
    if y < record["y_mid"]:
        x_short = record["x_ab"] + (y - record["y_start"]) * record["step_ab"]
    else:
        x_short = record["x_bc"] + (y - record["y_mid"]) * record["step_bc"]
    left, right = (x_long, x_short) if record["long_left"] else (x_short, x_long)
    x_first = clamp((left + 32767) >> 16, 0, 800)
    x_end = clamp((right + 32767) >> 16, 0, 800)
    if x_first >= x_end:
        return None
    span = {name: record[name] for name in HEADER}
    span.update({"y": y, "x_first": x_first, "x_end": x_end})
    dx = 16 * x_first + 8 - record["xA"]
    dy = 16 * y + 8 - record["yA"]
    for name in ("Q", "U", "V", "I"):
        value = (record["%s_A" % name] << 16) + ((dx * record["d%sdx" % name]
                                                 + dy * record["d%sdy" % name]) >> 4)
        span["%s_start" % name] = clamp(value, -(1 << 47), (1 << 47) - 1)
        span["d%sdx" % name] = record["d%sdx" % name]
    return span


# Active list of one frame, pair by pair
class Walker:
    def __init__(self, records, head, lines):
        self.records = records
        self.head = head
        self.lines = lines
        self.active = []
        self.dropped = set()
        self.range_hit = False
        self.range_line = 0

    def advance(self, y):
        self.active = [r for r in self.active if self.records[r]["y_end"] > y]
        retained = len(self.active)
        bucket = []
        r = self.head[y] if y < len(self.head) else None
        while r is not None and r != RECORD_END:
            if r not in self.dropped:
                self.active.append(r)
                bucket.append(r)
            r = self.records[r]["next"]
        self.active.sort()
        if len(self.active) > ACTIVE_LIMIT:
            self.dropped.update(self.active[ACTIVE_LIMIT:])
            self.active = self.active[:ACTIVE_LIMIT]
            if not self.range_hit:
                self.range_hit = True
                self.range_line = y
        loaded = sum(1 for r in bucket if r not in self.dropped)
        return list(self.active), retained, loaded, len(bucket) - loaded

    def pair(self, j):
        first, carry, first_loaded, first_refused = self.advance(2 * j)
        second, _, second_loaded, second_refused = self.advance(2 * j + 1)
        self.work = {"carry": carry, "first": len(first), "loaded": first_loaded + second_loaded,
                     "refused": first_refused + second_refused, "union": len(first) + second_loaded}
        spans = []
        for r in sorted(set(first) | set(second)):
            for y, members in ((2 * j, first), (2 * j + 1, second)):
                if r in members:
                    span = make_span(self.records[r], y)
                    if span is not None:
                        spans.append(span)
        return spans


# Reciprocal and texel coordinates of the span pipeline
SEED = [floordiv(1 << 28, 1025 + 2 * k) for k in range(512)]


def texel_coordinates(span, n):
    values = {}
    for name in ("Q", "U", "V"):
        raw = (span["%s_start" % name] + n * span["d%sdx" % name]) & ((1 << 48) - 1)
        values[name] = to_signed(raw, 48)
    q = clamp(values["Q"] >> 16, 1, (1 << 24) - 1)
    u = clamp(values["U"] >> 16, -(1 << 23), (1 << 23) - 1)
    v = clamp(values["V"] >> 16, -(1 << 23), (1 << 23) - 1)
    s = lzc24(q)
    m = ((q << s) >> 6) & 0x3FFFF
    seed = SEED[(m >> 8) & 511]
    e = ((1 << 36) - m * seed) >> 18
    r = min((seed * e) >> 17, (1 << 18) - 1)
    return ((u * r) >> (25 - s)) >> 4, ((v * r) >> (25 - s)) >> 4


def texel_words(span):
    if span["format"] == 0:
        return 0
    width_log2 = 1 if span["format"] == 1 else 2
    height_log2 = 2 if span["format"] == 3 else 1
    tu0, tv0 = texel_coordinates(span, 0)
    tu1, tv1 = texel_coordinates(span, span["x_end"] - span["x_first"] - 1)
    return (abs((tu1 >> width_log2) - (tu0 >> width_log2))
            + abs((tv1 >> height_log2) - (tv0 >> height_log2)) + 3)


def walk_cycles(work):
    return (PAIR_CYCLES + MERGE_CYCLES * (work["carry"] + work["first"]) + LOAD_CYCLES * work["loaded"]
            + REFUSE_CYCLES * work["refused"] + EMIT_CYCLES * work["union"])


class Ledger:
    def __init__(self):
        self.pipe_free = [START_TICKS] * 4
        self.walker = START_TICKS
        self.finish = {}
        self.kept = {}
        self.late = {}
        self.post = {}
        self.time_hit = False
        self.time_line = 0

    def earliest(self, n):
        # Cache release of pair n and post's copy of pair n - 4
        t = LINE_TICKS
        release = (2 * n + 2) * t if 2 * n + 1 >= 32 else 0
        return max(release, self.post.get(n - 4, 0))

    def charge(self, j, work, spans):
        t = LINE_TICKS
        k = j % 4
        older = max([self.finish.get(i, 0) for i in range(j - 4)] + [0])
        fits = self.kept.get(j - 4, 0) + 2 * work["union"] + 2 <= QUEUE_ITEMS
        self.walker = max(self.walker, older if fits else self.pipe_free[k]) + walk_cycles(work) * RENDER_TICKS
        start = max(self.pipe_free[k], self.earliest(j), self.walker)
        pair_start = start
        interference = WINDOW_TICKS
        for d in (1, 2, 3):
            if j - d >= 0 and self.finish[j - d] > start:
                interference += BUS_TICKS * (self.late[j - d][d - 1] + FLIGHT_WORDS)
        start = min(start + interference, START_LIMIT)
        soonest = [self.earliest(j + d) for d in (1, 2, 3)]
        deadline = (2 * j + 31) * t - 2 * PP_TICKS
        late = [0, 0, 0]
        kept = []
        if pair_start + LATENCY_TICKS > deadline:
            if not self.time_hit:
                self.time_hit = True
                self.time_line = max(2 * j - 1, 0)
            spans = []
        for span in spans:
            end = start + (span["x_end"] - span["x_first"] + SPAN_CYCLES) * RENDER_TICKS
            if end + LATENCY_TICKS > deadline:
                if not self.time_hit:
                    self.time_hit = True
                    self.time_line = span["y"]
                break
            start = end
            words = min(texel_words(span), span["x_end"] - span["x_first"])
            for d in range(3):
                if end > soonest[d]:
                    late[d] += words
            kept.append(span)
        if not kept:
            start = pair_start
        self.pipe_free[k] = start + LATENCY_TICKS
        self.finish[j] = start + LATENCY_TICKS
        self.kept[j] = len(kept)
        self.late[j] = late

        # Step post through lines 2j - 1 and 2j
        def gate(y):
            return (y + 1) * t if y >= 32 else 0
        odd_done = max(self.post.get(j - 1, 0), self.finish[j], gate(2 * j - 1)) + PP_TICKS
        self.post[j] = max(odd_done, gate(2 * j)) + PP_TICKS
        return kept


# List image of one half: words and head table
def list_image(records, lines):
    head = [None] * lines
    tail = [None] * lines
    for r, record in enumerate(records):
        record["next"] = RECORD_END
        y = record["y_start"]
        if head[y] is None:
            head[y] = r
        else:
            records[tail[y]]["next"] = r
        tail[y] = r
    return head


def write_list(path, records, head, lines):
    with open(path + ".mem", "w") as out:
        out.write("// record words, offsets within one list half\n")
        for r, record in enumerate(records):
            vector = pack(RECORD_FIELDS, record, 864)
            out.write("@%05x\n" % (RECORD_BASE + 24 * r))
            for w in range(24):
                out.write("%09x\n" % ((vector >> (36 * w)) & ((1 << 36) - 1)))
    with open(path + ".head", "w") as out:
        out.write("// head table entries, bit 13 valid\n")
        for y in range(512):
            entry = head[y] if y < lines and head[y] is not None else None
            out.write("%04x\n" % (0 if entry is None else (1 << 13) | entry))


# Scenes
def random_triangle(rng, lines, top=None, tall=False, thin=False, wide_texture=False):
    vertices = []
    height = lines * 16
    y0 = rng.randint(-200, height - 8) if top is None else top * 16 + rng.randint(-7, 7)
    x0 = rng.randint(-3000, 15800)
    for n in range(3):
        if tall:
            sy = y0 if n == 0 else y0 + rng.randint(height // 2, height + 400)
        else:
            sy = y0 + (0 if n == 0 else rng.randint(-8, 260))
        if thin:
            sx = x0 + rng.randint(-40, 40) + n * rng.randint(0, 60)
        else:
            sx = x0 + rng.randint(-4000, 4000)
        q = rng.randint(200, (1 << 24) - 1)
        span = 30000 if wide_texture else 2000
        vertices.append({"sx": clamp(sx, -(1 << 17), (1 << 17) - 1), "sy": sy, "q": q,
                         "u": rng.randint(-span, span), "v": rng.randint(-span, span),
                         "i": rng.randint(0, 255)})
    texture = {"format": rng.randint(0, 3), "alpha_test": rng.randint(0, 1),
               "clamp_u": rng.randint(0, 1), "clamp_v": rng.randint(0, 1),
               "width_code": rng.randint(0, 7), "height_code": rng.randint(0, 7),
               "palette_bank": rng.randint(0, 15), "base": rng.randint(0, (1 << 19) - 1)}
    material = {"toon": rng.randint(0, 1), "fog": rng.randint(0, 1), "edge_index": rng.randint(0, 3)}
    return vertices, texture, material


def build(triangles, lines):
    records = []
    for polygon_id, (vertices, texture, material) in enumerate(triangles):
        # Make every third polygon a shadow. The flag takes no random draw, so
        # the scenes keep their shapes.
        material = dict(material, shadow=int(polygon_id % 3 == 2))
        record = setup_triangle([dict(v) for v in vertices], texture, material, polygon_id & 0x7FF, lines)
        if record is not None:
            records.append(record)
    return records


def scene_basic(rng, lines):
    triangles = [random_triangle(rng, lines) for _ in range(60)]
    triangles += [random_triangle(rng, lines, top=5) for _ in range(6)]
    triangles += [random_triangle(rng, lines, top=lines - 3) for _ in range(4)]
    triangles += [random_triangle(rng, lines, thin=True) for _ in range(10)]
    return build(triangles, lines)


def scene_overflow(rng, lines):
    triangles = [random_triangle(rng, lines, top=rng.randint(0, 3), tall=True, thin=True) for _ in range(150)]
    # Low-index records that arrive late and evict
    late = [random_triangle(rng, lines, top=20 + n, thin=True) for n in range(3)]
    triangles = triangles[:4] + late + triangles[4:]
    triangles += [random_triangle(rng, lines, top=9) for _ in range(5)]
    return build(triangles, lines)


def scene_ledger(rng, lines):
    triangles = [random_triangle(rng, lines, top=rng.randint(0, lines - 10), tall=True) for _ in range(40)]
    triangles.insert(20, random_triangle(rng, lines, top=12, wide_texture=True))
    # Seventy triangles as wide as the panel on lines 10 to 17 give pair 5 more
    # pixel work than its deadline allows, so the rest of that pair is dropped
    for _ in range(70):
        vertices, texture, material = random_triangle(rng, lines, top=10)
        top = 160 + rng.randint(0, 7)
        for n, (sx, sy) in enumerate(((-40000, top), (60000, top), (6400, top + 128))):
            vertices[n]["sx"] = sx
            vertices[n]["sy"] = sy
        triangles.append((vertices, texture, material))
    return build(triangles, lines)


SCENES = [("basic", scene_basic), ("overflow", scene_overflow), ("ledger", scene_ledger)]


# Frame plan: the list made complete before each frame start, and disturbances
FRAMES = [
    {"list": 0},
    {"list": 1},
    {"list": 0},
    {"list": 2},
    {"list": 3},
    {"list": 1, "abort_after": 40},
    {"list": 0},
    {"list": 2, "reset_after": 30},
    {"list": 0},
    {"list": 3, "reset_after": 0},
    {"list": 0, "port_reset_after": 25},
    {"list": 0},
]


def walk_frame(records, head, lines, ledger_on=True):
    walker = Walker(records, head, lines)
    ledger = Ledger()
    queues = [[], [], [], []]
    spans_total = 0
    for j in range(lines // 2):
        if records is not None:
            spans = walker.pair(j)
            work = walker.work
        else:
            spans = []
            work = {"carry": 0, "first": 0, "loaded": 0, "refused": 0, "union": 0}
        kept = ledger.charge(j, work, spans) if ledger_on else spans
        spans_total += len(kept)
        for span in kept:
            queues[j % 4].append((0, pack(SPAN_FIELDS, span, 452)))
        queues[j % 4].append((1, j))
    report = (int(walker.range_hit), walker.range_line, int(ledger.time_hit), ledger.time_line)
    return queues, report, spans_total


# Vectors from a model run: its records, kept spans and frame reports
def from_model(model_dir, out_dir, lines):
    lists = {}
    with open(os.path.join(model_dir, "dump", "records.hex")) as dump:
        for text in dump:
            fields = text.split()
            if len(fields) != 4:
                continue
            number, index, y_start = int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)
            record = unpack(RECORD_FIELDS, int(fields[3], 16), SIGNED_FIELDS)
            if record["y_start"] != y_start:
                raise SystemExit("walker_ref: record %d of list %d has a bad bucket" % (index, number))
            lists.setdefault(number, {})[index] = record
    for number, table in lists.items():
        records = [table[r] for r in range(len(table))]
        chained = [dict(r) for r in records]
        head = list_image(chained, lines)
        for r, record in enumerate(records):
            if record["next"] != chained[r]["next"]:
                raise SystemExit("walker_ref: record %d of list %d links elsewhere" % (r, number))
        write_list(os.path.join(out_dir, "list%d" % (number + 1)), records, head, lines)

    frame_list = {}
    frame_report = {}
    captures = []
    with open(os.path.join(model_dir, "ledger.txt")) as ledger:
        for text in ledger:
            fields = text.split()
            if fields[:1] == ["frame"] and len(fields) >= 16:
                frame = int(fields[1])
                frame_list[frame] = int(fields[3])
                frame_report[frame] = (int(fields[9]), int(fields[11]), int(fields[13]), int(fields[15]))
            elif fields[:1] == ["capture"] and len(fields) >= 4:
                captures.append(int(fields[3]))

    items = {}
    with open(os.path.join(model_dir, "dump", "spans.hex")) as dump:
        for text in dump:
            fields = text.split()
            if len(fields) != 4:
                continue
            capture, pair, kind = int(fields[0], 16), int(fields[1], 16), int(fields[2])
            items.setdefault(capture, [[], [], [], []])[pair % 4].append((kind, int(fields[3], 16)))

    plan = open(os.path.join(out_dir, "frames.txt"), "w")
    expected = [open(os.path.join(out_dir, "queue%d.hex" % k), "w") for k in range(4)]
    shown = -1
    front_half = 0
    for capture, frame in enumerate(captures):
        number = frame_list[frame]
        load = 0
        if number != shown:
            load = number + 1
            front_half = 1 - front_half
            shown = number
        queues = items.get(capture, [[], [], [], []])
        report = frame_report[frame]
        plan.write("%d %d %d -1 -1 %d %d %d %d %d %d %d %d -1\n" % (
            capture, load, front_half, len(queues[0]), len(queues[1]), len(queues[2]), len(queues[3]),
            report[0], report[1], report[2], report[3]))
        for k in range(4):
            for kind, value in queues[k]:
                expected[k].write("%x %0114x\n" % (kind, value))
        print("walker_ref: capture %d, render frame %d, list %d, %d items, report %s"
              % (capture, frame, number, sum(len(q) for q in queues), report))
    plan.close()
    for handle in expected:
        handle.close()
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lines", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model")
    parser.add_argument("--corrupt")
    args = parser.parse_args()
    lines = args.lines
    if args.corrupt:
        # Flip one digit of one expected span, for the check that must fail
        path = os.path.join(args.corrupt, "queue1.hex")
        rows = open(path).read().split("\n")
        row = rows[100]
        rows[100] = row[:-1] + ("0" if row[-1] != "0" else "1")
        open(path, "w").write("\n".join(rows))
        return 0
    if args.model:
        os.makedirs(args.out, exist_ok=True)
        return from_model(args.model, args.out, lines)
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    built = {}
    for number, (name, scene) in enumerate(SCENES, start=1):
        records = scene(rng, lines)
        head = list_image(records, lines)
        write_list(os.path.join(args.out, "list%d" % number), records, head, lines)
        built[number] = (records, head)
        active_peak = max(sum(1 for r in records if r["y_start"] <= y < r["y_end"]) for y in range(lines))
        print("walker_ref: scene %s, %d records, at most %d covering one line" % (name, len(records), active_peak))

    # Swaps alternate the halves, starting from half 1
    front = 0
    front_half = 0
    plan = open(os.path.join(args.out, "frames.txt"), "w")
    expected = [open(os.path.join(args.out, "queue%d.hex" % k), "w") for k in range(4)]
    for index, frame in enumerate(FRAMES):
        load_half = 1 - front_half
        if frame["list"]:
            front = frame["list"]
            front_half = load_half
        records, head = built[front] if front else (None, None)
        queues, report, total = walk_frame(records, head, lines)
        counts = [len(q) for q in queues]
        plan.write("%d %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            index, frame["list"], load_half, frame.get("abort_after", -1),
            frame.get("reset_after", -1), counts[0], counts[1], counts[2], counts[3],
            report[0], report[1], report[2], report[3], frame.get("port_reset_after", -1)))
        for k in range(4):
            for kind, value in queues[k]:
                expected[k].write("%x %0114x\n" % (kind, value))
        print("walker_ref: frame %d, list %d, %d spans, report %s" % (index, front, total, report))
    plan.close()
    for handle in expected:
        handle.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
