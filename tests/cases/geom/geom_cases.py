#!/usr/bin/env python3
"""Display lists and expected results for the geometry unit testbench.

Writes, for every case, the list stream items the testbench feeds
(CASE.stim), the expected vertex vectors (CASE.vtx), records (CASE.rec),
head table (CASE.head) and counts (CASE.info), and the host script that
the bit-exact model runs on the same list (CASE.script). The expected
values come from the geometry rules of the specification as coded below,
which is a second reading of the text beside the C++ model. A case can
begin with a list that the testbench cuts with a clk_ctl or clk_mem reset,
and its expected values are those of the list that follows.

usage: geom_cases.py OUTDIR [--random N] [--seed S] [--lines N]
"""

import argparse
import os
import random

LINES = 480
ZNEAR = 64
MAX_VERTICES = 6144
MAX_TRIANGLES = 2048
KIND_DATA, KIND_START, KIND_END, KIND_DISCARD = 0, 1, 2, 3


def clamp(a, lo, hi):
    return max(lo, min(hi, a))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lzc24(a):
    return 24 - a.bit_length()


def pack(fields):
    vector, pos = 0, 0
    for value, bits in fields:
        vector |= (value & ((1 << bits) - 1)) << pos
        pos += bits
    return vector, pos


# Reference geometry

class Geometry:
    def __init__(self, lines=None):
        self.lines = lines or LINES
        self.parse_errors = 0
        self.drains = 0
        self.state = "idle"
        self.reset_list()

    def reset_list(self):
        self.focal = 400
        self.m = [[4096, 0, 0], [0, 4096, 0], [0, 0, 4096]]
        self.t = [0, 0, 0]
        self.ambient, self.diffuse = 255, 0
        self.light = [0, 0, 0]
        self.texture = dict(format=0, clamp_u=0, clamp_v=0, width_code=0,
                            height_code=0, palette_bank=0, alpha_test=0, base=0)
        self.material = dict(toon=0, fog=0, edge_index=0, cull_back=0,
                             cull_front=0, polygon_id=0, shadow=0)
        self.vertices = []
        self.records = []
        self.head = {}
        self.triangles = 0
        self.pending = []

    # List stream

    def item(self, kind, word):
        if kind == KIND_START:
            self.reset_list()
            self.state = "building"
        elif kind == KIND_DISCARD:
            if self.state == "building":
                self.state = "bad"
        elif kind == KIND_END:
            if self.state == "building" and not self.pending:
                self.drains += 1
            elif self.state != "bad":
                self.parse_errors += 1
            self.state = "idle"
        elif self.state == "building":
            self.word(word)
        elif self.state == "idle":
            self.parse_errors += 1

    def error(self):
        self.parse_errors += 1
        self.state = "bad"

    def word(self, word):
        if not self.pending:
            opcode = word >> 24
            if opcode not in RECORD_WORDS:
                self.error()
                return
            if opcode == 0x04 and len(self.vertices) == MAX_VERTICES:
                self.error()
                return
            if opcode == 0x07 and self.triangles == MAX_TRIANGLES:
                self.error()
                return
        self.pending.append(word)
        opcode = self.pending[0] >> 24
        if len(self.pending) == RECORD_WORDS[opcode]:
            words, self.pending = self.pending, []
            getattr(self, RECORD_NAMES[opcode])(words)

    # Records

    def view(self, w):
        self.focal = w[0] & 0xFFFF

    def matrix(self, w):
        h = lambda x: signed(x >> 16, 16)
        l = lambda x: signed(x, 16)
        self.m = [[l(w[1]), h(w[1]), l(w[2])],
                  [h(w[2]), l(w[3]), h(w[3])],
                  [l(w[4]), h(w[4]), l(w[5])]]
        self.t = [signed(w[6], 32), signed(w[7], 32), signed(w[8], 32)]

    def light_record(self, w):
        self.ambient = (w[0] >> 8) & 0xFF
        self.diffuse = w[0] & 0xFF
        self.light = [signed(w[1], 16), signed(w[1] >> 16, 16), signed(w[2], 16)]

    def texture_record(self, w):
        w0 = w[0]
        self.texture = dict(format=w0 & 3, clamp_u=(w0 >> 2) & 1,
                            clamp_v=(w0 >> 3) & 1, width_code=(w0 >> 4) & 7,
                            height_code=(w0 >> 7) & 7,
                            palette_bank=(w0 >> 10) & 15,
                            alpha_test=(w0 >> 14) & 1, base=w[1] & 0x7FFFF)

    def material_record(self, w):
        w0 = w[0]
        self.material = dict(toon=w0 & 1, fog=(w0 >> 1) & 1,
                             edge_index=(w0 >> 2) & 3,
                             cull_back=(w0 >> 4) & 1,
                             cull_front=(w0 >> 5) & 1,
                             polygon_id=(w0 >> 6) & 0x7FF,
                             shadow=(w0 >> 17) & 1)

    def vertex(self, w):
        normal = [signed(w[0] >> 16, 8), signed(w[0] >> 8, 8), signed(w[0], 8)]
        pos = [signed(w[1], 16), signed(w[1] >> 16, 16), signed(w[2], 16)]
        u, v = signed(w[2] >> 16, 16), signed(w[3], 16)
        p = []
        n = []
        for r in range(3):
            acc = sum(self.m[r][c] * pos[c] for c in range(3))
            p.append(clamp((acc >> 12) + self.t[r], -(2**23 - 1), 2**23 - 1))
            n.append(sum(self.m[r][c] * normal[c] for c in range(3)) >> 12)
        dot = sum(n[r] * self.light[r] for r in range(3))
        d = clamp(dot, 0, 2**21)
        intensity = min(255, self.ambient + ((self.diffuse * d) >> 21))
        self.vertices.append(dict(xv=p[0], yv=p[1], zv=p[2], u=u, v=v,
                                  I=intensity))

    def triangle(self, w):
        index = [w[0] & 0x1FFF, w[1] & 0x1FFF, (w[1] >> 13) & 0x1FFF]
        if any(i >= len(self.vertices) for i in index):
            self.error()
            return
        polygon_id = self.material["polygon_id"]
        self.triangles += 1
        poly = clip([self.vertices[i] for i in index])
        if poly is None:
            return
        for vert in poly:
            project(vert, self.focal)
        tris = [poly[0:3]] if len(poly) == 3 else [
            [poly[0], poly[1], poly[2]], [poly[0], poly[2], poly[3]]]
        for tri in tris:
            rec = setup(tri, self.material, self.lines)
            if rec is None:
                continue
            rec.update(self.texture)
            rec.update({k: self.material[k]
                        for k in ("toon", "fog", "edge_index", "shadow")})
            rec["id"] = polygon_id
            rec["next"] = 0x1FFF
            index = len(self.records)
            bucket = rec["y_start"]
            if bucket in self.head:
                last = self.head[bucket]
                while self.records[last]["next"] != 0x1FFF:
                    last = self.records[last]["next"]
                self.records[last]["next"] = index
            else:
                self.head[bucket] = index
            self.records.append(rec)


RECORD_WORDS = {0x01: 1, 0x02: 9, 0x03: 3, 0x04: 4, 0x05: 2, 0x06: 1, 0x07: 2}
RECORD_NAMES = {0x01: "view", 0x02: "matrix", 0x03: "light_record",
                0x04: "vertex", 0x05: "texture_record",
                0x06: "material_record", 0x07: "triangle"}


def clip(tri):
    inside = [v["zv"] >= ZNEAR for v in tri]
    if not any(inside):
        return None
    out = []
    for i in range(3):
        a, b = tri[i], tri[(i + 1) % 3]
        if inside[i]:
            out.append(dict(a))
        if inside[i] != inside[(i + 1) % 3]:
            p, o = (a, b) if inside[i] else (b, a)
            t = ((p["zv"] - ZNEAR) << 16) // (p["zv"] - o["zv"])
            cross = {k: p[k] + (((o[k] - p[k]) * t) >> 16)
                     for k in ("xv", "yv", "u", "v", "I")}
            cross["zv"] = ZNEAR
            out.append(cross)
    return out


def project(vert, focal):
    q = (2**30 - 1) // vert["zv"]
    vert["q"] = q
    vert["sx"] = clamp(6400 + ((vert["xv"] * focal * q) >> 26), -2**17, 2**17 - 1)
    vert["sy"] = clamp(3840 - ((vert["yv"] * focal * q) >> 26), -2**17, 2**17 - 1)


def setup(tri, material, lines):
    x = [v["sx"] for v in tri]
    y = [v["sy"] for v in tri]
    area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0])
    if area == 0:
        return None
    if material["cull_back"] and area < 0:
        return None
    if material["cull_front"] and area > 0:
        return None
    if all(sx < 0 for sx in x) or all(sx >= 12800 for sx in x):
        return None
    order = sorted(range(3), key=lambda k: y[k])
    A, B, C = (tri[k] for k in order)
    line = lambda sy: clamp((sy - 8 + 15) >> 4, 0, lines)
    y_start, y_mid, y_end = line(A["sy"]), line(B["sy"]), line(C["sy"])
    if y_start >= y_end:
        return None
    ps = lzc24(max(A["q"], B["q"], C["q"]))
    attrs = {}
    for vert in (A, B, C):
        Q = vert["q"] << ps
        vert["P"] = dict(Q=Q, U=(vert["u"] * Q) >> 16, V=(vert["v"] * Q) >> 16,
                         I=vert["I"])
    ex1, ey1 = B["sx"] - A["sx"], B["sy"] - A["sy"]
    ex2, ey2 = C["sx"] - A["sx"], C["sy"] - A["sy"]
    area = ex1 * ey2 - ex2 * ey1
    a = abs(area)
    e = a.bit_length()
    ra = (1 << (e + 31)) // a
    sign = 1 if area > 0 else -1
    lim = 2**43 - 1
    for name in ("Q", "U", "V", "I"):
        pa, pb, pc = A["P"][name], B["P"][name], C["P"][name]
        nx = (pb - pa) * ey2 - (pc - pa) * ey1
        ny = (pc - pa) * ex1 - (pb - pa) * ex2
        gx = (nx * ra) >> (e + 11)
        gy = (ny * ra) >> (e + 11)
        attrs[name + "_A"] = pa
        attrs["d%sdx" % name] = clamp(sign * gx, -lim, lim)
        attrs["d%sdy" % name] = clamp(sign * gy, -lim, lim)

    def edge(top, bottom, first):
        step = ((bottom["sx"] - top["sx"]) << 16) // (bottom["sy"] - top["sy"])
        xval = (top["sx"] << 12) + (((16 * first + 8 - top["sy"]) * step) >> 4)
        return xval, step

    x_long, step_long = edge(A, C, y_start)
    x_ab, step_ab = edge(A, B, y_start) if y_start < y_mid else (0, 0)
    x_bc, step_bc = edge(B, C, y_mid) if y_mid < y_end else (0, 0)
    rec = dict(ps=ps, y_start=y_start, y_mid=y_mid, y_end=y_end,
               long_left=int(area > 0), xA=A["sx"], yA=A["sy"],
               x_long=x_long, step_long=step_long, x_ab=x_ab, step_ab=step_ab,
               x_bc=x_bc, step_bc=step_bc)
    rec.update(attrs)
    return rec


RECORD_FIELDS = [
    ("next", 13), ("pad", 23), ("id", 11), ("toon", 1), ("fog", 1),
    ("edge_index", 2), ("alpha_test", 1), ("format", 2), ("clamp_u", 1),
    ("clamp_v", 1), ("width_code", 3), ("height_code", 3),
    ("palette_bank", 4), ("base", 19), ("ps", 5), ("y_start", 9),
    ("y_mid", 9), ("y_end", 9), ("long_left", 1), ("xA", 18), ("yA", 18),
    ("x_long", 36), ("step_long", 36), ("x_ab", 36), ("step_ab", 36),
    ("x_bc", 36), ("step_bc", 36),
    ("Q_A", 24), ("dQdx", 44), ("dQdy", 44),
    ("U_A", 24), ("dUdx", 44), ("dUdy", 44),
    ("V_A", 24), ("dVdx", 44), ("dVdy", 44),
    ("I_A", 8), ("dIdx", 44), ("dIdy", 44), ("shadow", 1),
]


def record_vector(rec):
    vector, width = pack([(rec.get(name, 0), bits) for name, bits in RECORD_FIELDS])
    assert width == 803
    return vector


def vertex_vector(vert):
    vector, width = pack([(vert["xv"], 24), (vert["yv"], 24), (vert["zv"], 24),
                          (vert["u"], 16), (vert["v"], 16), (vert["I"], 8)])
    assert width == 112
    return vector


# List words

class ListWriter:
    def __init__(self):
        self.items = []

    def start(self):
        self.items.append((KIND_START, 0))

    def end(self):
        self.items.append((KIND_END, 0))

    def discard(self):
        self.items.append((KIND_DISCARD, 0))

    def data(self, *words):
        for word in words:
            self.items.append((KIND_DATA, word & 0xFFFFFFFF))

    def view(self, focal):
        self.data(0x01 << 24 | (focal & 0xFFFF))

    def matrix(self, m, t):
        p = lambda hi, lo: ((hi & 0xFFFF) << 16) | (lo & 0xFFFF)
        self.data(0x02 << 24, p(m[0][1], m[0][0]), p(m[1][0], m[0][2]),
                  p(m[1][2], m[1][1]), p(m[2][1], m[2][0]), m[2][2] & 0xFFFF,
                  t[0], t[1], t[2])

    def light(self, ambient, diffuse, lx, ly, lz):
        self.data(0x03 << 24 | ambient << 8 | diffuse,
                  ((ly & 0xFFFF) << 16) | (lx & 0xFFFF), lz & 0xFFFF)

    def vertex(self, x, y, z, u=0, v=0, normal=(0, 0, 127)):
        nx, ny, nz = (c & 0xFF for c in normal)
        self.data(0x04 << 24 | nx << 16 | ny << 8 | nz,
                  ((y & 0xFFFF) << 16) | (x & 0xFFFF),
                  ((u & 0xFFFF) << 16) | (z & 0xFFFF), v & 0xFFFF)

    def texture(self, fmt=0, clamp_u=0, clamp_v=0, width_code=0, height_code=0,
                palette_bank=0, alpha_test=0, base=0):
        self.data(0x05 << 24 | fmt | clamp_u << 2 | clamp_v << 3
                  | width_code << 4 | height_code << 7 | palette_bank << 10
                  | alpha_test << 14, base)

    def material(self, toon=0, fog=0, edge_index=0, cull_back=0, cull_front=0,
                 polygon_id=0, shadow=0):
        self.data(0x06 << 24 | toon | fog << 1 | edge_index << 2
                  | cull_back << 4 | cull_front << 5 | polygon_id << 6 | shadow << 17)

    def triangle(self, i0, i1, i2):
        self.data(0x07 << 24 | i0, i1 | i2 << 13)

    def script(self):
        lines = ["sync"]
        burst = []

        def flush():
            if burst:
                lines.append("list_data " + " ".join("%x" % w for w in burst))
                burst.clear()

        for kind, word in self.items:
            if kind == KIND_DATA:
                burst.append(word)
                if len(burst) == 64:
                    flush()
            else:
                flush()
                if kind == KIND_START:
                    lines.append("list_start")
                elif kind == KIND_END:
                    lines.append("list_end")
                else:
                    lines.append("silent 9")
        flush()
        lines += ["wait_complete", "sync", "frames 1"]
        return "\n".join(lines) + "\n"


# Cases

IDENTITY = [[4096, 0, 0], [0, 4096, 0], [0, 0, 4096]]


def case_single(lw):
    lw.start()
    lw.vertex(-100, 80, 600, u=0, v=0)
    lw.vertex(120, 60, 600, u=0x400, v=0)
    lw.vertex(0, -90, 600, u=0x200, v=0x400)
    lw.triangle(0, 1, 2)
    lw.end()


def case_state(lw):
    lw.start()
    lw.view(320)
    angle = [[3547, -2048, 0], [2048, 3547, 0], [0, 0, 4096]]
    lw.matrix(angle, [20, -15, 900])
    lw.light(40, 200, 0, 9000, -13000)
    lw.texture(fmt=2, clamp_u=1, width_code=5, height_code=4,
               palette_bank=3, alpha_test=1, base=0x12345)
    lw.material(toon=1, fog=1, edge_index=2)
    lw.vertex(-300, -200, -50, u=-64, v=31, normal=(0, -90, -90))
    lw.vertex(280, -220, 40, u=0x7F0, v=-32, normal=(90, 0, -90))
    lw.vertex(10, 260, 0, u=0x333, v=0x7FF, normal=(-127, 0, 0))
    lw.triangle(0, 1, 2)
    lw.end()


def case_near_split(lw):
    lw.start()
    lw.vertex(-200, -100, 40, u=0, v=0)       # outside
    lw.vertex(200, -100, 300, u=0x800, v=0)   # inside
    lw.vertex(50, 150, 500, u=0x400, v=0x800)  # inside
    lw.triangle(0, 1, 2)
    lw.vertex(-150, 120, 20, u=5, v=6)        # one inside only
    lw.vertex(180, 100, -400)
    lw.vertex(0, -150, 700, u=-100, v=300)
    lw.triangle(3, 4, 5)
    lw.triangle(4, 3, 5)
    lw.triangle(3, 4, 0)                      # every vertex outside
    lw.end()


def case_cull(lw):
    lw.start()
    lw.vertex(-100, 80, 600)
    lw.vertex(120, 60, 600)
    lw.vertex(0, -90, 600)
    lw.material(cull_back=1)
    lw.triangle(0, 1, 2)
    lw.triangle(0, 2, 1)                      # back face, culled
    lw.material(cull_front=1)
    lw.triangle(0, 1, 2)                      # front face, culled
    lw.triangle(0, 2, 1)
    lw.material()
    lw.triangle(0, 0, 1)                      # zero area
    lw.vertex(-5000, 0, 600)
    lw.vertex(-4000, 200, 600)
    lw.vertex(-4500, -200, 600)
    lw.triangle(3, 4, 5)                      # left of the screen
    lw.vertex(5000, 0, 600)
    lw.vertex(6000, 200, 600)
    lw.vertex(5500, -200, 600)
    lw.triangle(6, 7, 8)                      # right of the screen
    lw.vertex(0, 2000, 600)
    lw.vertex(100, 2300, 600)
    lw.vertex(-100, 2100, 600)
    lw.triangle(9, 10, 11)                    # above the screen
    lw.vertex(0, 0, 600)
    lw.vertex(10, 0, 600)
    lw.vertex(5, 1, 600)
    lw.triangle(12, 13, 14)                   # between two line centers
    lw.end()


def case_bucket(lw):
    lw.start()
    for k in range(5):
        base = 3 * k
        lw.vertex(-300 + 100 * k, 100, 800, u=16 * k, v=3 * k)
        lw.vertex(-200 + 100 * k, 100 - 7 * k, 800 + 30 * k)
        lw.vertex(-250 + 100 * k, -100, 800)
        lw.triangle(base, base + 1, base + 2)
    lw.vertex(0, 300, 2000)
    lw.vertex(400, -100, 2000)
    lw.vertex(-400, -100, 2000)
    lw.triangle(15, 16, 17)
    lw.triangle(0, 1, 2)
    lw.end()


def case_errors(lw):
    lw.start()
    lw.vertex(0, 0, 600)
    lw.data(0x09 << 24)                       # unknown opcode
    lw.vertex(1, 1, 600)
    lw.end()
    lw.data(0x01000100)                       # data outside a list
    lw.start()
    lw.vertex(0, 0, 600)
    lw.triangle(0, 0, 1)                      # vertex not yet received
    lw.end()
    lw.start()
    lw.vertex(0, 0, 600)
    lw.discard()
    lw.end()
    lw.start()
    lw.vertex(0, 0, 600)
    lw.data(0x04 << 24, 0x00100010)           # list ends inside a vertex
    lw.end()
    lw.start()
    case_single_body(lw)
    lw.end()


def case_single_body(lw):
    lw.vertex(-100, 80, 600, u=0, v=0)
    lw.vertex(120, 60, 600, u=0x400, v=0)
    lw.vertex(0, -90, 600, u=0x200, v=0x400)
    lw.triangle(0, 1, 2)


def case_extremes(lw):
    lw.start()
    lw.view(0xFFFF)
    lw.matrix([[-32768, 32767, -32768], [32767, 32767, 32767],
               [-32768, -32768, 32767]], [0x7FFFFFFF, -0x80000000, 5000])
    lw.light(200, 255, 16384, -16384, 16384)
    lw.vertex(32767, -32768, 32767, u=-32768, v=32767, normal=(127, -128, 127))
    lw.vertex(-32768, 32767, -32768, u=32767, v=-32768, normal=(-128, 127, -128))
    lw.vertex(100, 200, 300)
    lw.view(1)
    lw.matrix(IDENTITY, [0, 0, 0])
    lw.vertex(-32768, -32768, 65)
    lw.vertex(32767, -32768, 64)
    lw.vertex(0, 32767, 63)
    lw.triangle(3, 4, 5)
    lw.view(40000)
    lw.matrix(IDENTITY, [0, 0, 2**23 - 200])
    lw.vertex(-32768, 100, 0)
    lw.vertex(32767, 120, 100)
    lw.vertex(0, -300, 10)
    lw.triangle(6, 7, 8)
    lw.view(400)
    lw.matrix(IDENTITY, [0, 0, 0])
    lw.vertex(-20000, -9000, 64)
    lw.vertex(20000, -9000, 64)
    lw.vertex(0, 9000, 20000)
    lw.triangle(9, 10, 11)
    lw.vertex(3, -2, 64, u=-32768)
    lw.vertex(-3, 2, 32767, u=32767, v=32767)
    lw.vertex(4, 4, 64, v=-32768)
    lw.triangle(12, 13, 14)
    lw.end()


def case_polygon_id(lw):
    # Set an ID in a list that is then cut inside a record, so it must not survive
    lw.start()
    lw.material(edge_index=1, polygon_id=0x5A5)
    case_single_body(lw)
    lw.data(0x04 << 24)
    lw.end()
    lw.start()
    case_single_body(lw)                      # ID 0 after the list start
    lw.material(toon=1, polygon_id=0x7FF)
    lw.vertex(-300, 120, 900, u=40, v=8)
    lw.vertex(-150, 140, 900, u=80, v=8)
    lw.vertex(-220, -60, 900, u=60, v=90)
    lw.triangle(3, 4, 5)
    lw.triangle(0, 1, 2)                      # same ID, later record
    lw.data(0x06 << 24 | 0xFE << 16 | 0x123 << 6 | 0x2)   # shadow, bits 23:18 are ignored
    lw.triangle(3, 5, 4)
    lw.vertex(-200, -100, 40)                 # outside the near plane
    lw.vertex(200, -100, 300, u=0x800)
    lw.vertex(50, 150, 500, u=0x400, v=0x800)
    lw.material(fog=1, polygon_id=1, shadow=1)
    lw.triangle(6, 7, 8)                      # split, both halves ID 1 and shadows
    lw.material(cull_back=1, polygon_id=0x400)
    lw.triangle(0, 2, 1)                      # back face, culled
    lw.triangle(0, 1, 2)
    lw.end()


def case_random(lw, rng, triangles):
    lw.start()
    count = 0
    for k in range(triangles):
        if rng.random() < 0.05:
            lw.view(rng.choice([200, 400, 800, rng.randrange(1, 65536)]))
        if rng.random() < 0.05:
            m = [[rng.randrange(-2048, 2049) for _ in range(3)] for _ in range(3)]
            for r in range(3):
                m[r][r] = rng.choice([4096, 3000, -4096, 4096, 8000])
            lw.matrix(m, [rng.randrange(-300, 300), rng.randrange(-300, 300),
                          rng.randrange(-100, 300)])
        if rng.random() < 0.05:
            lw.light(rng.randrange(256), rng.randrange(256),
                     *(rng.randrange(-16384, 16385) for _ in range(3)))
        if rng.random() < 0.05:
            lw.texture(rng.randrange(4), rng.randrange(2), rng.randrange(2),
                       rng.randrange(8), rng.randrange(8), rng.randrange(16),
                       rng.randrange(2), rng.randrange(1 << 19))
        if rng.random() < 0.05:
            lw.material(rng.randrange(2), rng.randrange(2), rng.randrange(4),
                        int(rng.random() < 0.2), int(rng.random() < 0.1),
                        rng.randrange(2048), int(rng.random() < 0.3))
        fresh = 3 if count < 3 or rng.random() < 0.7 else rng.randrange(4)
        fresh = min(fresh, MAX_VERTICES - count)
        kind = rng.random()
        if kind < 0.6:
            depth, size, zspread = rng.randrange(100, 3000), 0, 0.2
        elif kind < 0.8:
            depth, size, zspread = rng.randrange(20, 200), 0, 2.0
        elif kind < 0.9:
            depth, size, zspread = rng.randrange(-300, 64), 0, 0.5
        else:
            depth, size, zspread = rng.randrange(3000, 30000), 0, 0.2
        reach = max(abs(depth), 100)
        center = [rng.randrange(-reach, reach + 1) // 3 for _ in range(2)]
        size = max(8, int(reach * rng.choice([0.02, 0.1, 0.3, 0.8])))
        for _ in range(fresh):
            position = [center[0] + rng.randrange(-size, size + 1),
                        center[1] + rng.randrange(-size, size + 1),
                        depth + int(rng.uniform(-1, 1) * size * zspread)]
            lw.vertex(*(clamp(c, -32768, 32767) for c in position),
                      u=rng.randrange(-32768, 32768), v=rng.randrange(-32768, 32768),
                      normal=tuple(rng.randrange(-128, 128) for _ in range(3)))
        count += fresh
        pick = rng.sample(range(max(0, count - 6), count), 3)
        lw.triangle(*pick)
    lw.end()


def case_load(lw):
    """Worst-case triangles: every one is split by the near plane."""
    lw.start()
    for k in range(100):
        lw.vertex(-200 + k, -150, 30)
        lw.vertex(220, -100 + k, 400)
        lw.vertex(-10, 180, 350 + k)
    for k in range(100):
        lw.triangle(3 * k, 3 * k + 1, 3 * k + 2)
    lw.end()


def case_limits(lw):
    lw.start()
    for k in range(MAX_VERTICES + 1):          # the last vertex is one too many
        lw.vertex(k % 200 - 100, k % 150 - 75, 300 + k % 64)
    lw.end()
    lw.start()
    for k in range(3):
        lw.vertex(-100 + 100 * k, 50 * k - 50, 500)
    for k in range(MAX_TRIANGLES + 1):         # the last triangle is one too many
        lw.triangle(0, 1, 2)
    lw.end()
    lw.start()
    case_single_body(lw)
    lw.end()


def case_reset_prefix(lw):
    lw.start()
    for k in range(12):
        lw.vertex(-100 + 20 * k, 30 - 7 * k, 400 + 13 * k)
    for k in range(3):
        lw.triangle(3 * k, 3 * k + 1, 3 * k + 2)


def case_reset(lw):
    lw.start()
    case_single_body(lw)
    lw.vertex(40, 200, 100)
    lw.triangle(0, 3, 1)
    lw.end()


def case_budget(lw):
    """A full list: 6,144 vertices and 2,048 triangles that all split."""
    lw.start()
    for k in range(MAX_TRIANGLES):
        lw.vertex(-200 + k % 100, -150, 30)
        lw.vertex(220, -100 + k % 100, 400)
        lw.vertex(-10, 180, 350 + k % 100)
    for k in range(MAX_TRIANGLES):
        lw.triangle(3 * k, 3 * k + 1, 3 * k + 2)
    lw.end()


# Lists that a clk_mem reset turns bad. Their triangles lie near the top of
# the screen, so they are set up at 48 lines as well as at 480.

def bad_point(k):
    return (-40 + 37 * k % 80, 320 + 23 * k % 36, 560 + 11 * k % 40)


def case_bad_mixed(lw):
    """Each triangle is followed by the vertex of the next one."""
    lw.start()
    for k in range(3):
        lw.vertex(*bad_point(k), u=64 * k, v=32 * k)
    for k in range(48):
        lw.triangle(k, k + 1, k + 2)
        lw.vertex(*bad_point(k + 3), u=16 * k, v=8 * k)


def case_bad_batched(lw):
    """Identical triangles back to back, so every setup takes as long."""
    lw.start()
    lw.vertex(-40, 330, 600, u=0, v=0)
    lw.vertex(40, 320, 600, u=0x400, v=0)
    lw.vertex(0, 350, 600, u=0x200, v=0x400)
    for k in range(32):
        lw.triangle(0, 1, 2)


# Placements of a clk_mem reset in the bad list, as numbered in the testbench.
# A soft clk_mem reset holds its announce for 41 clk_osc cycles (1,640 ns).
# clk_ctl sees it from two or three cycles after the announce until two or
# three cycles after rst_mem falls, so mem_reset is high for 82 to 84 cycles.
# The lead and lag give the cycles by which the memory unit's own view of
# the reset starts before and ends after mem_reset, and hold keeps lsw_ready
# low for that many cycles more.
MEM_FETCH, MEM_REGISTER, MEM_WRITE, MEM_FULL, MEM_LATE, MEM_EDGE = range(1, 7)


FRAME_CYCLES = 831600


def run_case(outdir, name, build, back_half=0, stream=0, prefix=None, budget=0,
             bad=None, placement=0, length=0, lead=0, lag=0, hold=0):
    lw = ListWriter()
    build(lw)
    geometry = Geometry()
    for kind, word in lw.items:
        geometry.item(kind, word)
    script_items = lw.items
    reset_at = 0
    good_start = 0
    if prefix is not None:
        head = ListWriter()
        prefix(head)
        reset_at = len(head.items)
        lw.items = head.items + lw.items
    if bad is not None:
        head = ListWriter()
        bad(head)
        good_start = len(head.items)
        lw.items = head.items + lw.items
    path = os.path.join(outdir, name)
    with open(path + ".stim", "w") as f:
        for kind, word in lw.items:
            f.write("%x%08x\n" % (kind, word))
    with open(path + ".vtx", "w") as f:
        for vert in geometry.vertices:
            f.write("%036x\n" % vertex_vector(vert))
    with open(path + ".rec", "w") as f:
        for rec in geometry.records:
            f.write("%0216x\n" % record_vector(rec))
    with open(path + ".head", "w") as f:
        for y in range(LINES):
            f.write("%04x\n" % ((1 << 13 | geometry.head[y]) if y in geometry.head else 0))
    with open(path + ".info", "w") as f:
        starts = sum(1 for kind, _ in lw.items if kind == KIND_START)
        for value in (len(lw.items), len(geometry.vertices), len(geometry.records),
                      geometry.parse_errors, geometry.drains, back_half, stream,
                      starts, reset_at, budget, placement, good_start, length,
                      lead, lag, hold):
            f.write("%08x\n" % (value & 0xFFFFFFFF))
    with open(path + ".script", "w") as f:
        f.write("# geometry case %s, written by geom_cases.py\n" % name)
        lw.items = script_items
        f.write(lw.script())
    print("case %-10s items %6d vertices %5d records %5d errors %d drains %d"
          % (name, len(lw.items), len(geometry.vertices), len(geometry.records),
             geometry.parse_errors, geometry.drains))
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--random", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lines", type=int, default=480)
    args = parser.parse_args()
    global LINES
    LINES = args.lines
    os.makedirs(args.outdir, exist_ok=True)
    rng = random.Random(args.seed)
    names = [
        run_case(args.outdir, "single", case_single),
        run_case(args.outdir, "state", case_state, back_half=1),
        run_case(args.outdir, "near", case_near_split),
        run_case(args.outdir, "cull", case_cull),
        run_case(args.outdir, "bucket", case_bucket, back_half=1),
        run_case(args.outdir, "errors", case_errors),
        run_case(args.outdir, "extremes", case_extremes),
        run_case(args.outdir, "random", lambda lw: case_random(lw, rng, args.random)),
        run_case(args.outdir, "load", case_load, stream=1),
        run_case(args.outdir, "limits", case_limits, back_half=1),
        run_case(args.outdir, "reset", case_reset, prefix=case_reset_prefix),
        run_case(args.outdir, "polygon_id", case_polygon_id, back_half=1),
        run_case(args.outdir, "mem_fetch", case_bucket, back_half=1, bad=case_bad_mixed,
                 placement=MEM_FETCH, length=83, lead=-1),
        run_case(args.outdir, "mem_register", case_single, stream=1, bad=case_bad_mixed,
                 placement=MEM_REGISTER, length=82, hold=40),
        run_case(args.outdir, "mem_write", case_near_split, bad=case_bad_mixed,
                 placement=MEM_WRITE, length=84, lead=1, lag=-1),
        run_case(args.outdir, "mem_full", case_state, back_half=1, bad=case_bad_batched,
                 placement=MEM_FULL, length=84, lead=-1, lag=1),
        run_case(args.outdir, "mem_late", case_cull, stream=1, bad=case_bad_mixed,
                 placement=MEM_LATE, length=83, lag=1),
        run_case(args.outdir, "mem_edge", case_bucket, stream=1, bad=case_bad_batched,
                 placement=MEM_EDGE, length=83),
    ]
    with open(os.path.join(args.outdir, "cases.txt"), "w") as f:
        f.write("\n".join(names) + "\n")
    full = [run_case(args.outdir, "budget", case_budget, stream=2, budget=FRAME_CYCLES)]
    with open(os.path.join(args.outdir, "full.txt"), "w") as f:
        f.write("\n".join(full) + "\n")


if __name__ == "__main__":
    main()
