#!/usr/bin/env python3
# Scene set host scripts

import argparse
import functools
import math
import os
import subprocess
import sys

import scene_rating

# Exit status of --collect when a scene misses its expectation, apart from a crash
SCENES_MISSED = 3

FOCAL = 400
WIDTH = 800
TEXTURE_WORDS = 1 << 19
MAX_VERTICES = 6144
MAX_TRIANGLES = 2048
LIST_BURST = 64
TEXTURE_BURST = 32
REGISTER_BURST = 32
ACTIVE_LIMIT = 128

# SCLK cost of one transfer: command byte, address, data, and the CS_N high
# time with the RDY check before the next one
TRANSFER_GAP = 16

OP_VIEW, OP_MATRIX, OP_LIGHT, OP_VERTEX, OP_TEXTURE, OP_MATERIAL, OP_TRIANGLE = range(1, 8)
RECORD_WORDS = {OP_VIEW: 1, OP_MATRIX: 9, OP_LIGHT: 3, OP_VERTEX: 4, OP_TEXTURE: 2, OP_MATERIAL: 1,
                OP_TRIANGLE: 2}

REG_BG_COLOR = 0x10
REG_SHADOW_LEVEL = 0x15
REG_EDGE_COLOR = 0x18
REG_TOON = 0x20
REG_FOG_TABLE = 0x40
REG_PALETTE = 0x100
LOG_ENTRIES = 512

SCENES = ["characters", "floor_track", "terrain", "ui_overlay", "max_list", "six_per_pixel",
          "rot45_layers", "twelve_line", "load_p", "over128", "overload_r13", "magnify_minify",
          "animation", "ledger_distinct_words", "ledger_large_texture", "ledger_short_spans", "ledger_alpha_cards",
          "ledger_near_budget", "closed_mesh", "pipeline_aligned", "slivers"]


def clamp(value, low, high):
    return max(low, min(high, value))


def s16(value):
    if not -32768 <= value <= 32767:
        raise ValueError("value %d does not fit 16 bits" % value)
    return value & 0xFFFF


def hash32(*values):
    h = 0x811C9DC5
    for value in values:
        h = ((h ^ (value & 0xFFFFFFFF)) * 0x01000193) & 0xFFFFFFFF
        h ^= h >> 15
        h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
        h ^= h >> 12
    return h


def unit_random(*values):
    return hash32(*values) / 4294967296.0


# Colors and texels

def rgb15(red, green, blue, alpha=1):
    red, green, blue = (clamp(int(c), 0, 255) >> 3 for c in (red, green, blue))
    return (alpha << 15) | (blue << 10) | (green << 5) | red


def rgb24(red, green, blue):
    return (int(red) << 16) | (int(green) << 8) | int(blue)


def mix(a, b, t):
    t = clamp(t, 0.0, 1.0)
    return tuple(a[k] + (b[k] - a[k]) * t for k in range(3))


def scale_color(color, factor):
    return tuple(clamp(c * factor, 0, 255) for c in color)


@functools.lru_cache(maxsize=None)
def lattice(period_x, period_y, seed):
    return [[unit_random(cx, cy, seed) for cx in range(period_x)] for cy in range(period_y)]


def value_noise(x, y, period_x, period_y, seed):
    table = lattice(period_x, period_y, seed)
    x0 = math.floor(x)
    y0 = math.floor(y)
    fx = x - x0
    fy = y - y0
    fx = fx * fx * (3 - 2 * fx)
    fy = fy * fy * (3 - 2 * fy)
    row0 = table[y0 % period_y]
    row1 = table[(y0 + 1) % period_y]
    left, right = x0 % period_x, (x0 + 1) % period_x
    top = row0[left] + (row0[right] - row0[left]) * fx
    bottom = row1[left] + (row1[right] - row1[left]) * fx
    return top + (bottom - top) * fy


def fractal_noise(x, y, period_x, period_y, seed, octaves=4):
    total = 0.0
    weight = 1.0
    norm = 0.0
    for octave in range(octaves):
        scale = 1 << octave
        total += weight * value_noise(x * scale, y * scale, period_x * scale, period_y * scale, seed + octave)
        norm += weight
        weight *= 0.5
    return total / norm


class Texture:
    BLOCK = {1: (2, 2), 2: (4, 2), 3: (4, 4)}

    def __init__(self, name, fmt, width, height, texels, alpha_test=0, clamp_u=0, clamp_v=0, bank=0):
        self.name = name
        self.format = fmt
        self.width = width
        self.height = height
        self.width_code = int(math.log2(width)) - 3
        self.height_code = int(math.log2(height)) - 3
        if 8 << self.width_code != width or 8 << self.height_code != height or self.width_code > 7 \
                or self.height_code > 7:
            raise ValueError("texture %s: size %dx%d is not a power of two from 8 to 1024" % (name, width, height))
        self.texels = texels
        self.alpha_test = alpha_test
        self.clamp_u = clamp_u
        self.clamp_v = clamp_v
        self.bank = bank
        self.base = None

    def word_count(self):
        block_w, block_h = self.BLOCK[self.format]
        return (self.width // block_w) * (self.height // block_h)

    def words(self):
        block_w, block_h = self.BLOCK[self.format]
        bits = {1: 16, 2: 8, 3: 4}[self.format]
        out = []
        for by in range(self.height // block_h):
            for bx in range(self.width // block_w):
                word = 0
                for ty in range(block_h):
                    for tx in range(block_w):
                        k = block_w * ty + tx
                        value = self.texels[block_h * by + ty][block_w * bx + tx]
                        word |= (value & ((1 << bits) - 1)) << (bits * k)
                out.append(word)
        return out

    def variant(self, **changes):
        other = Texture(self.name, self.format, self.width, self.height, self.texels, self.alpha_test,
                        self.clamp_u, self.clamp_v, self.bank)
        other.base = self.base
        for key, value in changes.items():
            setattr(other, key, value)
        return other

    def record(self):
        word = self.format | (self.clamp_u << 2) | (self.clamp_v << 3) | (self.width_code << 4)
        word |= (self.height_code << 7) | (self.bank << 10) | (self.alpha_test << 14)
        return [(OP_TEXTURE << 24) | word, self.base]


class TextureMemory:
    def __init__(self):
        self.next = 0
        self.textures = []

    def place(self, texture, base=None):
        if base is None:
            base = self.next
        texture.base = base
        self.next = max(self.next, base + texture.word_count())
        if self.next > TEXTURE_WORDS:
            raise ValueError("texture memory full at %s" % texture.name)
        self.textures.append(texture)
        return texture


# Procedural textures

def texture_checker16(name, size, cell, first, second, seed=0):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            base = first if ((u // cell) + (v // cell)) & 1 else second
            grain = 0.85 + 0.3 * unit_random(u, v, seed)
            row.append(rgb15(*scale_color(base, grain)))
        texels.append(row)
    return Texture(name, 1, size, size, texels)


def texture_bricks16(name, width, height, brick, mortar, seed=0):
    texels = []
    for v in range(height):
        row = []
        course = v // 8
        for u in range(width):
            shifted = u + (8 if course & 1 else 0)
            joint = (v % 8 == 7) or (shifted % 16 == 15)
            if joint:
                color = mortar
            else:
                tone = 0.8 + 0.4 * unit_random(shifted // 16, course, seed)
                color = scale_color(brick, tone * (0.9 + 0.2 * unit_random(u, v, seed + 1)))
            row.append(rgb15(*color))
        texels.append(row)
    return Texture(name, 1, width, height, texels)


def texture_asphalt16(name, size, seed=0):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            grey = 70 + 40 * fractal_noise(u / 8, v / 8, size // 8, size // 8, seed)
            color = (grey, grey, grey + 6)
            if u < 3 or u >= size - 3:
                color = (220, 220, 220)
            elif abs(u - size // 2) < 2 and (v % 32) < 18:
                color = (230, 200, 40)
            row.append(rgb15(*color))
        texels.append(row)
    return Texture(name, 1, size, size, texels)


def texture_grass16(name, size, seed=0):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            n = fractal_noise(u / 8, v / 8, size // 8, size // 8, seed)
            blade = unit_random(u, v, seed + 7)
            color = mix((40, 110, 30), (110, 170, 50), n)
            row.append(rgb15(*scale_color(color, 0.85 + 0.3 * blade)))
        texels.append(row)
    return Texture(name, 1, size, size, texels)


def texture_cloth16(name, size, base, stripe, seed=0):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            weave = 0.85 + 0.15 * ((u + v) & 1) + 0.1 * unit_random(u, v, seed)
            color = stripe if (v // 4) % 4 == 0 else base
            row.append(rgb15(*scale_color(color, weave)))
        texels.append(row)
    return Texture(name, 1, size, size, texels)


def texture_tree16(name, size, seed=0):
    texels = []
    centre = size / 2
    for v in range(size):
        row = []
        for u in range(size):
            crown = ((u - centre) / (size * 0.42)) ** 2 + ((v - size * 0.4) / (size * 0.38)) ** 2
            leaf = fractal_noise(u / 4, v / 4, size // 4, size // 4, seed)
            if crown < 1.0 and leaf > 0.35:
                row.append(rgb15(*mix((20, 70, 20), (80, 150, 50), leaf)))
            elif abs(u - centre) < size * 0.06 and v > size * 0.6:
                row.append(rgb15(90, 60, 30))
            else:
                row.append(rgb15(0, 0, 0, alpha=0))
        texels.append(row)
    return Texture(name, 1, size, size, texels, alpha_test=1)


@functools.lru_cache(maxsize=None)
def layer_texture(name, kind, width, height, seed):
    ridges = [fractal_noise(u / 64, 0.5, width // 64, 1, seed) for u in range(width)]
    texels = []
    for v in range(height):
        row = []
        for u in range(width):
            t = v / height
            if kind == "sky":
                cloud = fractal_noise(u / 32, v / 16, width // 32, max(1, height // 16), seed)
                color = mix(mix((60, 110, 210), (170, 200, 240), t), (250, 250, 250), max(0.0, cloud - 0.55) * 2.5)
                row.append(rgb15(*color))
                continue
            if kind == "mountains":
                ridge = 0.25 + 0.5 * ridges[u]
                solid = t > ridge
                color = mix((90, 100, 140), (60, 70, 100), t)
            elif kind == "hills":
                ridge = 0.4 + 0.3 * ridges[(u * 2) % width]
                solid = t > ridge
                color = mix((50, 120, 50), (30, 80, 30), unit_random(u // 2, v // 2, seed))
            elif kind == "city":
                building = u // 24
                top = 0.2 + 0.6 * unit_random(building, 0, seed)
                solid = t > top and (u % 24) < 21
                window = (u % 6 in (2, 3)) and (v % 6 in (2, 3)) and unit_random(u // 6, v // 6, seed) > 0.5
                color = (240, 220, 120) if window else (70, 70, 85)
            elif kind == "fence":
                solid = (u % 16 < 3) or (v % 16 < 3)
                color = (140, 100, 60) if u % 16 < 3 else (120, 90, 50)
            else:
                drop = unit_random(u, v // 6, seed)
                solid = drop > 0.9
                color = (200, 210, 230)
            row.append(rgb15(*color) if solid else rgb15(0, 0, 0, alpha=0))
        texels.append(row)
    return Texture(name, 1, width, height, texels, alpha_test=0 if kind == "sky" else 1)


def texture_noise8(name, size, first, count, seed):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            n = fractal_noise(u / 16, v / 16, size // 16, size // 16, seed)
            speck = unit_random(u, v, seed + 3) * 0.15
            row.append(first + clamp(int((n + speck) * count), 0, count - 1))
        texels.append(row)
    return Texture(name, 2, size, size, texels)


def texture_tiles8(name, size, cell, first, count, seed):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            if u % cell == 0 or v % cell == 0:
                row.append(first)
            else:
                tone = unit_random(u // cell, v // cell, seed)
                row.append(first + 1 + clamp(int((tone * 0.7 + 0.3 * unit_random(u, v, seed)) * (count - 1)),
                                             0, count - 2))
        texels.append(row)
    return Texture(name, 2, size, size, texels)


def texture_ripples8(name, size, first, count, seed):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            wave = math.sin(2 * math.pi * (u + 2 * v) / size * 2) + fractal_noise(u / 8, v / 8, size // 8,
                                                                                size // 8, seed)
            row.append(first + int(((wave + 1) / 3.0) * count) % count)
        texels.append(row)
    return Texture(name, 2, size, size, texels)


GLYPHS = {
    "0": ["0110", "1001", "1011", "1101", "1001", "1001", "0110"],
    "1": ["0010", "0110", "0010", "0010", "0010", "0010", "0111"],
    "2": ["0110", "1001", "0001", "0010", "0100", "1000", "1111"],
    "3": ["1110", "0001", "0001", "0110", "0001", "0001", "1110"],
    "4": ["1001", "1001", "1001", "1111", "0001", "0001", "0001"],
    "5": ["1111", "1000", "1110", "0001", "0001", "1001", "0110"],
    "6": ["0110", "1000", "1000", "1110", "1001", "1001", "0110"],
    "7": ["1111", "0001", "0010", "0100", "0100", "0100", "0100"],
    "8": ["0110", "1001", "1001", "0110", "1001", "1001", "0110"],
    "9": ["0110", "1001", "1001", "0111", "0001", "0001", "0110"],
}


def texture_font4(name, bank):
    width, height = 64, 16
    texels = [[0] * width for _ in range(height)]
    for n in range(10):
        glyph = GLYPHS[str(n)]
        cell_u = (n % 8) * 8
        cell_v = (n // 8) * 8
        for gy, bits in enumerate(glyph):
            for gx, bit in enumerate(bits):
                if bit == "1":
                    texels[cell_v + gy][cell_u + 1 + gx] = 1

        # Add a drop shadow inside the cell
        for gy, bits in enumerate(glyph[:-1]):
            for gx, bit in enumerate(bits):
                if bit == "1" and texels[cell_v + 1 + gy][cell_u + 2 + gx] == 0:
                    texels[cell_v + 1 + gy][cell_u + 2 + gx] = 2
    return Texture(name, 3, width, height, texels, alpha_test=1, clamp_u=1, clamp_v=1, bank=bank)


def texture_minimap4(name, bank, seed):
    size = 64
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            radius = math.hypot(u - 31.5, v - 31.5)
            if radius > 31:
                row.append(0)
            elif radius > 29:
                row.append(15)
            else:
                n = fractal_noise(u / 8, v / 8, 8, 8, seed)
                row.append(3 + clamp(int(n * 8), 0, 7))
        texels.append(row)
    for k in range(-3, 4):
        texels[32][32 + k] = 14
        texels[32 + k][32] = 14
    return Texture(name, 3, size, size, texels, alpha_test=1, clamp_u=1, clamp_v=1, bank=bank)


def texture_bar4(name, bank):
    width, height = 64, 8
    texels = []
    for v in range(height):
        row = []
        for u in range(width):
            if v in (0, height - 1) or u in (0, width - 1):
                row.append(15)
            elif v in (1, height - 2) or u in (1, width - 2):
                row.append(0)
            else:
                row.append(4 + (u * 8) // width)
        texels.append(row)
    return Texture(name, 3, width, height, texels, alpha_test=1, clamp_u=1, clamp_v=1, bank=bank)


def texture_face4(name, bank):
    size = 16
    rows = ["1111111111111111",
            "1111111111111111",
            "1111111111111111",
            "1111111111111111",
            "1112211111122111",
            "1123321111233211",
            "1112211111122111",
            "1111111111111111",
            "1111111441111111",
            "1111111111111111",
            "1111111111111111",
            "1115111111115111",
            "1111555555551111",
            "1111111111111111",
            "1111111111111111",
            "1111111111111111"]
    texels = [[int(c) for c in row] for row in rows]
    return Texture(name, 3, size, size, texels, clamp_u=1, clamp_v=1, bank=bank)


def texture_crosshair4(name, bank):
    size = 16
    texels = [[0] * size for _ in range(size)]
    for k in range(size):
        if abs(k - 7.5) > 2:
            texels[7][k] = texels[8][k] = 15
            texels[k][7] = texels[k][8] = 15
    return Texture(name, 3, size, size, texels, alpha_test=1, clamp_u=1, clamp_v=1, bank=bank)


# Palettes

class Palette:
    def __init__(self):
        self.entries = [rgb15(0, 0, 0)] * 256

    def ramp(self, first, count, start, end, alpha=1):
        for n in range(count):
            t = n / max(1, count - 1)
            self.entries[first + n] = rgb15(*mix(start, end, t), alpha=alpha)

    def set(self, index, color, alpha=1):
        self.entries[index] = rgb15(*color, alpha=alpha)

    def rotated(self, first, count, steps):
        other = Palette()
        other.entries = list(self.entries)
        for n in range(count):
            other.entries[first + n] = self.entries[first + (n + steps) % count]
        return other


# 3D math

def mat_mul(a, b):
    return [[sum(a[r][k] * b[k][c] for k in range(3)) for c in range(3)] for r in range(3)]


def mat_vec(m, v):
    return tuple(sum(m[r][k] * v[k] for k in range(3)) for r in range(3))


def rotation(yaw=0.0, pitch=0.0, roll=0.0):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    about_y = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    about_x = [[1, 0, 0], [0, cp, -sp], [0, sp, cp]]
    about_z = [[cr, -sr, 0], [sr, cr, 0], [0, 0, 1]]
    return mat_mul(about_y, mat_mul(about_x, about_z))


IDENTITY = [[1, 0, 0], [0, 1, 0], [0, 0, 1]]


def sub(a, b):
    return tuple(a[k] - b[k] for k in range(3))


def add(a, b):
    return tuple(a[k] + b[k] for k in range(3))


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def dot(a, b):
    return sum(a[k] * b[k] for k in range(3))


def normalize(v):
    length = math.sqrt(dot(v, v))
    return tuple(c / length for c in v) if length > 0 else (0.0, 0.0, 0.0)


class Camera:
    def __init__(self, position, yaw=0.0, pitch=0.0):
        forward = (math.sin(yaw) * math.cos(pitch), math.sin(pitch), math.cos(yaw) * math.cos(pitch))
        right = (math.cos(yaw), 0.0, -math.sin(yaw))
        up = cross(forward, right)
        self.rows = [list(right), list(up), list(forward)]
        self.position = position

    def view_direction(self, world_direction):
        return mat_vec(self.rows, normalize(world_direction))


def band_pitch(lines):
    # Tilt down so that the centre of view lands in the middle of a short frame
    return -math.atan((240 - lines / 2) / FOCAL)


def project(view, focal=FOCAL):
    xv, yv, zv = view
    q = ((1 << 30) - 1) // zv
    sx = clamp(6400 + ((xv * focal * q) >> 26), -(1 << 17), (1 << 17) - 1)
    sy = clamp(3840 - ((yv * focal * q) >> 26), -(1 << 17), (1 << 17) - 1)
    return sx, sy


def view_coordinate(target, z, vertical):
    q = ((1 << 30) - 1) // z
    scale = FOCAL * q / float(1 << 26)
    offset = (3840 - target) if vertical else (target - 6400)
    guess = int(round(offset / scale))
    best = None
    for candidate in range(guess - 3, guess + 4):
        screen = project((0, candidate, z))[1] if vertical else project((candidate, 0, z))[0]
        error = abs(screen - target)
        if best is None or error < best[0]:
            best = (error, candidate)
    if best[0] > 2:
        raise ValueError("no view coordinate within 2 subpixels of %d at depth %d" % (target, z))
    return best[1]


# Meshes

class Mesh:
    def __init__(self):
        self.vertices = []
        self.triangles = []

    def vertex(self, position, normal, uv):
        self.vertices.append((position, normal, uv))
        return len(self.vertices) - 1

    def triangle(self, a, b, c, outward):
        pa, pb, pc = (self.vertices[k][0] for k in (a, b, c))
        if dot(cross(sub(pb, pa), sub(pc, pa)), outward) < 0:
            b, c = c, b
        self.triangles.append((a, b, c))

    def face(self, corners, normal, uvs):
        first = [self.vertex(p, normal, uv) for p, uv in zip(corners, uvs)]
        for k in range(1, len(first) - 1):
            self.triangle(first[0], first[k], first[k + 1], normal)


def box_mesh(size, uv_scale=1.0, face_texels=None):
    sx, sy, sz = (s / 2.0 for s in size)
    mesh = Mesh()
    faces = [
        ((0, 0, -1), [(-sx, sy, -sz), (sx, sy, -sz), (sx, -sy, -sz), (-sx, -sy, -sz)], (2 * sx, 2 * sy)),
        ((0, 0, 1), [(sx, sy, sz), (-sx, sy, sz), (-sx, -sy, sz), (sx, -sy, sz)], (2 * sx, 2 * sy)),
        ((1, 0, 0), [(sx, sy, -sz), (sx, sy, sz), (sx, -sy, sz), (sx, -sy, -sz)], (2 * sz, 2 * sy)),
        ((-1, 0, 0), [(-sx, sy, sz), (-sx, sy, -sz), (-sx, -sy, -sz), (-sx, -sy, sz)], (2 * sz, 2 * sy)),
        ((0, 1, 0), [(-sx, sy, sz), (sx, sy, sz), (sx, sy, -sz), (-sx, sy, -sz)], (2 * sx, 2 * sz)),
        ((0, -1, 0), [(-sx, -sy, -sz), (sx, -sy, -sz), (sx, -sy, sz), (-sx, -sy, sz)], (2 * sx, 2 * sz)),
    ]
    for normal, corners, extent in faces:
        if face_texels:
            u1, v1 = face_texels
        else:
            u1, v1 = extent[0] * uv_scale, extent[1] * uv_scale
        mesh.face(corners, normal, [(0, 0), (u1, 0), (u1, v1), (0, v1)])
    return mesh


def cylinder_mesh(radius, height, segments, uv_around, uv_along, caps=True):
    mesh = Mesh()
    ring = []
    for k in range(segments + 1):
        angle = 2 * math.pi * k / segments
        normal = (math.sin(angle), 0.0, math.cos(angle))
        x, z = radius * normal[0], radius * normal[2]
        u = uv_around * k / segments
        ring.append((mesh.vertex((x, height, z), normal, (u, 0)), mesh.vertex((x, 0, z), normal, (u, uv_along))))
    for k in range(segments):
        top0, bottom0 = ring[k]
        top1, bottom1 = ring[k + 1]
        angle = 2 * math.pi * (k + 0.5) / segments
        outward = (math.sin(angle), 0.0, math.cos(angle))
        mesh.triangle(top0, top1, bottom1, outward)
        mesh.triangle(top0, bottom1, bottom0, outward)
    if caps:
        for y, normal in ((height, (0, 1, 0)), (0, (0, -1, 0))):
            centre = mesh.vertex((0, y, 0), normal, (uv_around / 2, uv_around / 2))
            rim = []
            for k in range(segments):
                angle = 2 * math.pi * k / segments
                rim.append(mesh.vertex((radius * math.sin(angle), y, radius * math.cos(angle)), normal,
                                       (uv_around / 2 * (1 + math.sin(angle)), uv_around / 2 * (1 + math.cos(angle)))))
            for k in range(segments):
                mesh.triangle(centre, rim[k], rim[(k + 1) % segments], normal)
    return mesh


def grid_mesh(columns, rows, cell, texels_per_cell, height=None):
    mesh = Mesh()
    index = {}
    for j in range(rows + 1):
        for i in range(columns + 1):
            x = (i - columns / 2.0) * cell
            z = j * cell
            y = height(i, j) if height else 0.0
            if height:
                dx = height(min(columns, i + 1), j) - height(max(0, i - 1), j)
                dz = height(i, min(rows, j + 1)) - height(i, max(0, j - 1))
                normal = normalize((-dx, 2.0 * cell, -dz))
            else:
                normal = (0.0, 1.0, 0.0)
            index[i, j] = mesh.vertex((x, y, z), normal, (i * texels_per_cell, j * texels_per_cell))
    for j in range(rows):
        for i in range(columns):
            a, b, c, d = index[i, j], index[i + 1, j], index[i + 1, j + 1], index[i, j + 1]
            mesh.triangle(a, b, c, (0, 1, 0))
            mesh.triangle(a, c, d, (0, 1, 0))
    return mesh


# Display list

class DisplayList:
    def __init__(self):
        self.words = []
        self.vertices = 0
        self.triangles = 0

    def view(self, focal):
        self.words.append((OP_VIEW << 24) | focal)

    def matrix(self, m, t):
        def entry(value):
            return s16(clamp(int(round(value * 4096)), -32768, 32767))

        def signed32(value):
            return clamp(int(round(value)), -(1 << 31), (1 << 31) - 1) & 0xFFFFFFFF

        self.words += [OP_MATRIX << 24,
                       (entry(m[0][1]) << 16) | entry(m[0][0]),
                       (entry(m[1][0]) << 16) | entry(m[0][2]),
                       (entry(m[1][2]) << 16) | entry(m[1][1]),
                       (entry(m[2][1]) << 16) | entry(m[2][0]),
                       entry(m[2][2]),
                       signed32(t[0]), signed32(t[1]), signed32(t[2])]

    def light(self, ambient, diffuse, direction):
        lx, ly, lz = (clamp(int(round(c * 16384)), -32768, 32767) for c in normalize(direction))
        self.words += [(OP_LIGHT << 24) | (ambient << 8) | diffuse, (s16(ly) << 16) | s16(lx), s16(lz)]

    def texture(self, texture):
        self.words += texture.record()

    def material(self, toon=0, fog=0, edge=0, cull_back=0, cull_front=0, polygon_id=0, shadow=0):
        if not 0 <= polygon_id < 1 << 11:
            raise ValueError("polygon ID %d does not fit 11 bits" % polygon_id)
        self.words.append((OP_MATERIAL << 24) | toon | (fog << 1) | (edge << 2) | (cull_back << 4) |
                          (cull_front << 5) | (polygon_id << 6) | (shadow << 17))

    def vertex(self, position, uv=(0, 0), normal=(0, 0, 0)):
        if self.vertices >= MAX_VERTICES:
            raise ValueError("more than %d vertices" % MAX_VERTICES)
        x, y, z = (int(round(c)) for c in position)
        u, v = (int(round(c * 16)) for c in uv)
        nx, ny, nz = (clamp(int(round(c * 127)), -127, 127) & 0xFF for c in normal)
        self.words += [(OP_VERTEX << 24) | (nx << 16) | (ny << 8) | nz, (s16(y) << 16) | s16(x),
                       (s16(u) << 16) | s16(z), s16(v)]
        self.vertices += 1
        return self.vertices - 1

    def triangle(self, a, b, c):
        if self.triangles >= MAX_TRIANGLES:
            raise ValueError("more than %d triangles" % MAX_TRIANGLES)
        self.words += [(OP_TRIANGLE << 24) | a, b | (c << 13)]
        self.triangles += 1

    def place(self, camera, mesh, rotate=IDENTITY, position=(0, 0, 0), scale=1):
        # Put a scale above 1 into the matrix so that large objects keep 16-bit vertex coordinates, and
        # shorten the normals by the same factor because the matrix scales them too
        m = [[entry * scale for entry in row] for row in mat_mul(camera.rows, rotate)]
        t = mat_vec(camera.rows, sub(position, camera.position))
        self.matrix(m, t)
        first = self.vertices
        for point, normal, uv in mesh.vertices:
            self.vertex(tuple(c / scale for c in point), uv, tuple(c / scale for c in normal))
        for a, b, c in mesh.triangles:
            self.triangle(first + a, first + b, first + c)

    def screen_quad(self, left, top, right, bottom, z, uv_at):
        xs = [view_coordinate(16 * left, z, False), view_coordinate(16 * right, z, False)]
        ys = [view_coordinate(16 * top, z, True), view_coordinate(16 * bottom, z, True)]
        corners = [(0, 0), (1, 0), (1, 1), (0, 1)]
        pixel = [(left, top), (right, top), (right, bottom), (left, bottom)]
        first = self.vertices
        for (cx, cy), (px, py) in zip(corners, pixel):
            self.vertex((xs[cx], ys[cy], 0), uv_at(px, py))
        self.triangle(first, first + 1, first + 2)
        self.triangle(first, first + 2, first + 3)


def screen_matrix(display, z):
    display.matrix(IDENTITY, (0, 0, z))


# Host script with frame windows

def frame_sclk(lines_total):
    return lines_total * 1056 * 3 // 2


# Keep every window of host traffic between two syncs within a quarter frame of SCLK cycles
# at 50 MHz. A sync that finds its interrupt pending returns up to one window after the frame
# start it consumes, so a window still ends half a frame before the next frame start, which
# the model assumes and which leaves geometry time to drain a list.
class HostScript:
    def __init__(self, header, lines_total):
        self.text = list(header)
        self.quarter = frame_sclk(lines_total) // 4
        self.budget = self.quarter
        self.spent = 0
        self.state_writes = []

    def emit(self, line, cost):
        if self.spent + cost > self.budget:
            if self.budget > self.quarter:
                raise ValueError("traffic overruns its long window at '%s'" % line.split()[0])
            self.sync()
        self.text.append(line)
        self.spent += cost

    def sync(self):
        self.text.append("sync")
        self.spent = 0
        self.budget = self.quarter

    def long_window(self):
        # Open a window of up to half a frame with a sync that waits for its frame start. The
        # window before it must be a short one, so that it ends before that frame start.
        if self.spent > self.quarter:
            raise ValueError("a long window must follow a window of at most a quarter frame")
        self.sync()
        self.budget = 2 * self.quarter

    def reg_write(self, address, values):
        for first in range(0, len(values), REGISTER_BURST):
            burst = values[first:first + REGISTER_BURST]
            self.emit("reg_write %x %s" % (address + first, " ".join("%x" % v for v in burst)),
                      2 + 4 + 8 * len(burst) + TRANSFER_GAP)

    def reg_read(self, address):
        self.emit("reg_read %x" % address, 2 + 4 + 16 + 8 + TRANSFER_GAP)

    def upload(self, texture):
        words = texture.words()
        for first in range(0, len(words), TEXTURE_BURST):
            burst = words[first:first + TEXTURE_BURST]
            self.emit("tex_data %x %s" % (texture.base + first, " ".join("%016x" % w for w in burst)),
                      2 + 6 + 16 * len(burst) + TRANSFER_GAP)

    def state_write(self, address, values):
        self.state_writes.append((address, values))

    def palette(self, palette):
        self.state_write(REG_PALETTE, palette.entries)

    def send_list(self, display):
        self.emit("list_start", 2 + TRANSFER_GAP)

        # Write render state inside the list, the only place where the engine logs it
        for address, values in self.state_writes:
            self.reg_write(address, values)
        self.state_writes = []

        words = display.words
        for first in range(0, len(words), LIST_BURST):
            burst = words[first:first + LIST_BURST]
            self.emit("list_data %s" % " ".join("%08x" % w for w in burst), 2 + 8 * len(burst) + TRANSFER_GAP)
        self.emit("list_end", 2 + TRANSFER_GAP)
        self.text.append("wait_complete")
        self.sync()

    def frames(self, count):
        self.text.append("frames %x" % count)

    def status_reads(self):
        for address in (0x2, 0x3, 0x4, 0x8, 0x9):
            self.reg_read(address)

    def output(self):
        return "\n".join(self.text) + "\n"


class RenderState:
    def __init__(self):
        self.bg = (0, 0, 0)
        self.fog_color = (0, 0, 0)
        self.fog_enable = 0
        self.fog_shift = 0
        self.fog_start = 0
        self.edge_control = 0
        self.edge_colors = [(0, 0, 0)] * 4
        self.toon = None
        self.fog_table = None

    def fog_range(self, z_start, z_full, shift=None):
        self.fog_enable = 1
        self.fog_start = ((1 << 30) - 1) // z_start
        span = self.fog_start - ((1 << 30) - 1) // z_full
        self.fog_shift = shift if shift is not None else clamp(int(math.ceil(math.log2(max(1, span / 31.0)))), 0, 31)
        self.fog_table = [min(128, int(round(128 * (n / 31.0) ** 1.3))) for n in range(32)]

    def toon_bands(self, levels):
        self.toon = [levels[min(len(levels) - 1, n * len(levels) // 32)] for n in range(32)]

    def write(self, host):
        host.state_write(REG_BG_COLOR, [rgb24(*self.bg), rgb24(*self.fog_color),
                                        (self.fog_shift << 8) | self.fog_enable, self.fog_start, self.edge_control])
        host.state_write(REG_EDGE_COLOR, [rgb24(*c) for c in self.edge_colors])
        if self.toon:
            host.state_write(REG_TOON, self.toon)
        if self.fog_table:
            host.state_write(REG_FOG_TABLE, self.fog_table)


class Scene:
    def __init__(self, name, lines, lines_total, purpose):
        self.name = name
        self.lines = lines
        header = ["# generated by tools/scenegen.py --lines %d --lines-total %d %s, do not edit"
                  % (lines, lines_total, name), "# " + purpose]
        self.host = HostScript(header, lines_total)
        self.memory = TextureMemory()
        self.host.sync()

    def textures(self, *textures):
        for texture in textures:
            self.memory.place(texture)
            self.host.upload(texture)

    def static_end(self, count=2):
        # Read the status after a frame start that follows the last capture, because a frame's
        # overflow bits appear at the next frame start. After two or more captures the first
        # sync only clears the interrupt of the last captured frame.
        self.host.frames(count)
        self.host.sync()
        if count > 1:
            self.host.sync()
        self.host.status_reads()


# Scene 1: characters

def figure_parts(textures, pose):
    skin, cloth, trousers, face = textures
    arm_swing = 0.35 * math.sin(pose)
    parts = [
        (cylinder_mesh(22, 160, 10, 32, 64), trousers, rotation(pitch=arm_swing * 0.5), (-30, 160, 0), True),
        (cylinder_mesh(22, 160, 10, 32, 64), trousers, rotation(pitch=-arm_swing * 0.5), (30, 160, 0), True),
        (box_mesh((120, 150, 60), 0.4), cloth, IDENTITY, (0, 235, 0), False),
        (cylinder_mesh(16, 140, 8, 32, 64), cloth, rotation(pitch=-arm_swing, roll=0.12), (-78, 305, 0), True),
        (cylinder_mesh(16, 140, 8, 32, 64), cloth, rotation(pitch=arm_swing, roll=-0.12), (78, 305, 0), True),
        (box_mesh((70, 70, 70), face_texels=(16, 16)), face, IDENTITY, (0, 350, 0), False),
        (cylinder_mesh(40, 24, 12, 32, 8), skin, IDENTITY, (0, 385, 0), False),
    ]
    return parts


def scene_characters(lines, lines_total):
    return characters_scene("characters", lines, lines_total,
                            "lit, textured low-poly figures over a floor, toon shading and edge marking on")


def characters_scene(name, lines, lines_total, purpose, fighter_shadow=None):
    scene = Scene(name, lines, lines_total, purpose)
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (40, 48, 72)
    state.edge_control = 3
    state.edge_colors = [(16, 16, 24), (90, 20, 20), (20, 40, 90), (30, 30, 30)]
    state.toon_bands([70, 150, 230])
    state.write(host)

    # Load the palette
    palette = Palette()
    palette.ramp(0, 32, (60, 50, 40), (200, 180, 150))
    palette.ramp(32, 32, (40, 60, 110), (120, 160, 220))
    palette.set(0x51, (230, 190, 160))
    palette.set(0x52, (250, 250, 250))
    palette.set(0x53, (30, 30, 40))
    palette.set(0x54, (200, 120, 100))
    palette.set(0x55, (150, 50, 50))
    host.palette(palette)

    floor = texture_checker16("floor", 64, 16, (170, 160, 140), (110, 100, 90), seed=1)
    cloth_a = texture_cloth16("cloth_red", 32, (170, 40, 40), (230, 200, 60), seed=2)
    cloth_b = texture_cloth16("cloth_blue", 32, (40, 70, 170), (220, 220, 220), seed=3)
    trousers = texture_tiles8("trousers", 32, 8, 32, 32, seed=4)
    skin = texture_tiles8("skin", 16, 16, 0, 32, seed=5)
    face = texture_face4("face", bank=5)
    scene.textures(floor, cloth_a, cloth_b, trousers, skin, face)

    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    if lines >= 240:
        camera = Camera((0, 520, -700), pitch=-0.32 + band_pitch(lines))
        spots = [(-420, 900, 0.5), (-140, 1300, -0.3), (180, 1000, 0.9), (460, 1500, 2.6)]
        floor_origin = (0, 0, 100)
        floor_size = (10, 10, 260)
    else:
        camera = Camera((0, 200, 0), pitch=band_pitch(lines))
        spots = [(-2700 + 1800 * n, 5500 + 200 * (n % 2), 0.8 * n) for n in range(4)]
        floor_origin = (0, 0, 4000)
        floor_size = (16, 4, 600)
    sun = camera.view_direction((-0.4, 0.8, -0.45))
    display.light(60, 200, sun)

    # Give the floor polygon ID 1 and each fighter an ID of its own
    columns, rows, cell = floor_size
    display.texture(floor)
    display.material(toon=0, edge=3, cull_back=1, polygon_id=1)
    display.place(camera, grid_mesh(columns, rows, cell, 32), position=floor_origin)

    for n, (x, z, yaw) in enumerate(spots):
        if fighter_shadow:
            fighter_shadow(scene, display, camera, n, (x, 0, z))
        cloth = cloth_a if n % 2 == 0 else cloth_b
        figure = rotation(yaw=yaw)
        for mesh, texture, part_rotation, offset, hanging in figure_parts((skin, cloth, trousers, face), yaw * 3):
            display.texture(texture)
            display.material(toon=1, edge=1 + n % 2, cull_back=1, polygon_id=2 + n)
            if hanging:
                part_rotation = mat_mul(part_rotation, rotation(pitch=math.pi))
            position = add((x, 0, z), mat_vec(figure, offset))
            display.place(camera, mesh, mat_mul(figure, part_rotation), position)

    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


# Scene 2: floor_track

def scene_floor_track(lines, lines_total):
    scene = Scene("floor_track", lines, lines_total,
                  "perspective ground and race track to the horizon, near clipping, wrapped 16-bit textures, fog")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (150, 180, 220)
    state.fog_color = (150, 180, 220)
    state.fog_range(2500, 45000)
    state.edge_control = 2
    state.write(host)

    grass = texture_grass16("grass", 64, seed=11)
    asphalt = texture_asphalt16("asphalt", 64, seed=12)
    barrier = texture_checker16("barrier", 32, 8, (220, 40, 40), (240, 240, 240), seed=13)
    tree = texture_tree16("tree", 64, seed=14)
    scene.textures(grass, asphalt, barrier, tree)

    if lines >= 240:
        height, horizon = 120.0, 150
    else:
        height, horizon = 30.0, 6
    pitch = math.atan((horizon - 240) / FOCAL)
    camera = Camera((0, height, 0), pitch=pitch)
    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    display.light(110, 140, camera.view_direction((0.3, 1.0, -0.2)))

    # Use fewer ground rows in a short frame, where they all meet on a few lines
    edges = [-600, 300, 700, 1200, 1900, 2900, 4300, 6300, 9200, 13400, 19500, 28000, 40000, 60000]
    barriers, trees, track_steps = 16, 10, 3
    if lines < 240:
        edges = edges[0:1] + edges[2::2] + edges[-1:]
        barriers, trees, track_steps = 6, 4, 1

    def track_x(z):
        return 0.0 if z < 3000 else 1.6e-5 * (z - 3000) ** 2

    # Give rows that end beyond 28,000 a matrix scale of 4 to keep 16-bit object coordinates
    far_start = min(near for near, far in zip(edges, edges[1:]) if far > 28000)
    groups = [(0, far_start, 1), (far_start, edges[-1], 4)]

    display.texture(grass)
    display.material(fog=1, cull_back=1)
    for group_start, group_end, scale in groups:
        ground = Mesh()
        for near, far in zip(edges, edges[1:]):
            if not group_start <= near < group_end:
                continue
            depth = far - near
            reach = 1.15 * max(far, 1500)
            tiles = int(math.ceil(2 * reach / (2.5 * max(near, 300))))
            tile = 2 * reach / tiles
            pixels = tile * FOCAL / max(near, 300)
            repeat_u = 64 * max(1, int(round(pixels / 64)))
            rows_covered = height * FOCAL * (1.0 / max(near, 300) - 1.0 / far)
            repeat_v = 64 * clamp(int(round(repeat_u * rows_covered / pixels / 64)), 1, 24)
            for i in range(tiles):
                x0 = -reach + i * tile
                z0 = near - group_start
                corners = [(x0, 0, z0 + depth), (x0 + tile, 0, z0 + depth), (x0 + tile, 0, z0), (x0, 0, z0)]
                ground.face(corners, (0, 1, 0), [(0, 0), (repeat_u, 0), (repeat_u, repeat_v), (0, repeat_v)])
        display.place(camera, ground, position=(0, 0, group_start), scale=scale)

    # Lay the track over the ground
    display.texture(asphalt)
    display.material(fog=1, cull_back=1)
    half = 350
    points = []
    for k in range(len(edges) - 1):
        for step in range(track_steps):
            points.append(edges[k] + (edges[k + 1] - edges[k]) * step / float(track_steps))
    points.append(edges[-1])
    for group_start, group_end, scale in groups:
        track = Mesh()
        for near, far in zip(points, points[1:]):
            if not group_start <= near < group_end:
                continue
            length = 64 * clamp(int(round((far - near) / (2 * half))), 1, 30)
            z0, z1 = near - group_start, far - group_start
            corners = [(track_x(far) - half, 0, z1), (track_x(far) + half, 0, z1), (track_x(near) + half, 0, z0),
                       (track_x(near) - half, 0, z0)]
            track.face(corners, (0, 1, 0), [(0, 0), (64, 0), (64, length), (0, length)])
        display.place(camera, track, position=(0, 2, group_start), scale=scale)

    # Line the sides with barriers and trees
    display.texture(barrier)
    display.material(fog=1, cull_back=1, edge=1)
    block = box_mesh((60, 70, 300), face_texels=(32, 16))
    for n in range(barriers):
        z = 500 + n * 900
        for side in (-1, 1):
            display.place(camera, block, rotation(yaw=math.atan(3.2e-5 * max(0, z - 3000))),
                          (track_x(z) + side * (half + 80), 35, z))
    display.texture(tree)
    display.material(fog=1)
    card = Mesh()
    card.face([(-220, 520, 0), (220, 520, 0), (220, 0, 0), (-220, 0, 0)], (0, 0, -1),
              [(0, 0), (64, 0), (64, 64), (0, 64)])
    for n in range(trees):
        z = 1500 + n * 2300
        side = -1 if n % 2 else 1
        display.place(camera, card, IDENTITY, (track_x(z) + side * (half + 500 + 150 * (n % 3)), 0, z))

    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


# Scene 3: terrain

def scene_terrain(lines, lines_total):
    scene = Scene("terrain", lines, lines_total, "lit height-field grid with an 8-bit palettized texture and fog")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (170, 190, 210)
    state.fog_color = (170, 190, 210)
    state.fog_range(3000, 16000)
    state.write(host)

    # Load the palette
    palette = Palette()
    palette.ramp(0, 24, (50, 90, 30), (120, 160, 60))
    palette.ramp(24, 24, (110, 100, 80), (170, 160, 140))
    palette.ramp(48, 16, (200, 200, 210), (255, 255, 255))
    host.palette(palette)
    ground = texture_noise8("terrain", 128, 0, 64, seed=21)
    scene.textures(ground)

    columns, rows, cell = 16, 24, 600

    def height(i, j):
        return 1100 * fractal_noise(i / 6.0, j / 6.0, 64, 64, 22, octaves=3) ** 1.6

    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    if lines >= 240:
        camera = Camera((0, 2600, -1200), pitch=-0.5)
    else:
        camera = Camera((0, 1600, -1200), pitch=-0.12 + band_pitch(lines))
    display.light(50, 210, camera.view_direction((0.5, 0.9, 0.3)))
    display.texture(ground)
    display.material(fog=1, cull_back=1)
    display.place(camera, grid_mesh(columns, rows, cell, 48, height))
    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


# Scene 4: ui_overlay

def scene_ui_overlay(lines, lines_total):
    scene = Scene("ui_overlay", lines, lines_total,
                  "screen-facing HUD quads with 4-bit palettized alpha-tested textures over a 3D background")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (30, 30, 50)
    state.edge_control = 2
    state.write(host)

    # Load the palette
    palette = Palette()
    palette.ramp(64, 32, (70, 70, 80), (160, 160, 170))
    for bank, ink in ((1, (255, 240, 120)), (2, None), (3, (120, 240, 120))):
        first = 16 * bank
        palette.set(first, (0, 0, 0), alpha=0)
        if ink:
            palette.set(first + 1, ink)
            palette.set(first + 2, scale_color(ink, 0.35))
        palette.set(first + 15, (240, 240, 240))
        palette.set(first + 14, (250, 60, 60))
    palette.ramp(16 * 2 + 3, 8, (30, 90, 40), (120, 200, 100))
    palette.ramp(16 * 3 + 4, 8, (200, 40, 40), (60, 220, 60))
    host.palette(palette)

    tiles = texture_tiles8("street", 64, 16, 64, 32, seed=31)
    wall = texture_bricks16("wall", 64, 64, (150, 80, 60), (190, 190, 180), seed=32)
    font = texture_font4("font", bank=1)
    minimap = texture_minimap4("minimap", bank=2, seed=33)
    bar = texture_bar4("bar", bank=3)
    crosshair = texture_crosshair4("crosshair", bank=1)
    scene.textures(tiles, wall, font, minimap, bar, crosshair)

    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    camera = Camera((0, 300, 0), pitch=-0.08 + band_pitch(lines))
    display.light(70, 180, camera.view_direction((0.4, 0.8, -0.4)))
    display.texture(tiles)
    display.material(cull_back=1)
    display.place(camera, grid_mesh(12, 16, 400, 64), position=(0, 0, 600))
    display.texture(wall)
    display.material(cull_back=1)
    for n in range(8):
        side = -1 if n % 2 else 1
        display.place(camera, box_mesh((500, 900, 500), 0.25), rotation(yaw=0.2 * n),
                      (side * 1500, 450, 1500 + 900 * (n // 2)))

    # Place the HUD at view depth 400, where one view unit is one pixel
    hud_z = 400
    short = lines < 240
    scale = 2 if short else 3

    def glyph_uv(digit):
        cell_u = (digit % 8) * 8
        cell_v = (digit // 8) * 8

        def uv(px, py, left, top):
            return (cell_u + (px - left) / scale, cell_v + (py - top) / scale)
        return uv

    display.light(255, 0, (0, 0, -1))
    display.material()
    screen_matrix(display, hud_z)
    display.texture(bar)
    bar_top = 4 if short else 16
    bar_height = 16 if short else 24
    display.screen_quad(16, bar_top, 216, bar_top + bar_height, hud_z,
                        lambda px, py: ((px - 16) * 64 / 200.0, (py - bar_top) * 8.0 / bar_height))
    display.texture(font)
    digits_top = 4 if short else 16
    for n, digit in enumerate([0, 4, 7, 2, 9, 1]):
        left = 520 + n * 8 * scale
        uv = glyph_uv(digit)
        display.screen_quad(left, digits_top, left + 8 * scale, digits_top + 8 * scale, hud_z,
                            lambda px, py, left=left, uv=uv: uv(px, py, left, digits_top))
    map_size = 40 if short else 128
    map_left = WIDTH - map_size - 8
    map_top = 4 if short else lines - map_size - 16
    display.texture(minimap)
    display.screen_quad(map_left, map_top, map_left + map_size, map_top + map_size, hud_z,
                        lambda px, py: ((px - map_left) * 64.0 / map_size, (py - map_top) * 64.0 / map_size))
    display.texture(crosshair)
    centre_y = lines // 2
    display.screen_quad(384, centre_y - 16, 416, centre_y + 16, hud_z,
                        lambda px, py: ((px - 384) / 2.0, (py - centre_y + 16) / 2.0))
    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


# Scene 5: max_list

def scene_max_list(lines, lines_total):
    scene = Scene("max_list", lines, lines_total,
                  "exactly 2,048 triangles and 6,144 vertices in one list, every triangle drawn")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (10, 10, 20)
    state.write(host)
    shards = texture_checker16("shards", 64, 4, (240, 180, 60), (60, 160, 240), seed=41)
    scene.textures(shards)

    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    display.light(80, 175, (0.3, 0.5, -0.8))
    display.texture(shards)
    display.material(cull_back=1)
    band = 15 if lines >= 240 else 2
    bands = lines // band
    per_band = [MAX_TRIANGLES // bands + (1 if b < MAX_TRIANGLES % bands else 0) for b in range(bands)]
    screen_matrix(display, 0)
    number = 0
    for b, count in enumerate(per_band):
        top = b * band
        width = WIDTH / count
        for n in range(count):
            seed = b * 4096 + n
            z = 1500 + int(2500 * unit_random(seed, 1))
            left = n * width + 0.1 * width
            right = (n + 0.9) * width
            apex = left + (right - left) * unit_random(seed, 2)
            flip = unit_random(seed, 3) > 0.5
            y_tip, y_base = (top, top + band) if not flip else (top + band, top)
            points = [(apex, y_tip), (right, y_base), (left, y_base)]
            if flip:
                points = [(apex, y_tip), (left, y_base), (right, y_base)]
            tilt = (unit_random(seed, 4) - 0.5, unit_random(seed, 5) - 0.5)
            normal = normalize((tilt[0], tilt[1], -1.0))
            first = display.vertices
            u0 = 64 * unit_random(seed, 6)
            for k, (px, py) in enumerate(points):
                depth = z + int(60 * (k - 1))
                x = view_coordinate(int(round(16 * px)), depth, False)
                y = view_coordinate(int(round(16 * py)), depth, True)
                display.vertex((x, y, depth), (u0 + (px - left) * 0.5, (py - top) * 0.5), normal)

            # Give every triangle its own ID so that the drawn count can be taken from the spans
            display.material(cull_back=1, polygon_id=number)
            display.triangle(first, first + 1, first + 2)
            number += 1
    if display.vertices != MAX_VERTICES or display.triangles != MAX_TRIANGLES:
        raise ValueError("max_list has %d vertices and %d triangles" % (display.vertices, display.triangles))
    # Send the whole list in one window at full size, so that it uploads within one frame. A short
    # frame is too short for it, and the list is split across windows.
    if lines >= 240:
        host.long_window()
    host.send_list(display)
    scene.static_end()
    return scene


# Layer scenes: 6 to 11

LAYER_KINDS = ["sky", "mountains", "hills", "city", "fence", "rain"]
LAYER_SCALES = [1.0, 0.95, 1.05, 1.1, 0.9, 1.0]
LAYER_OFFSETS = [(0, 0), (37, 5), (101, 11), (13, 2), (59, 7), (83, 3)]


def layer_textures(scene, lines):
    height = 64 if lines >= 240 else 16
    textures = [layer_texture("layer_%s" % kind, kind, 1024, height, 50 + n) for n, kind in enumerate(LAYER_KINDS)]
    scene.textures(*textures)
    return textures


def layer_depth(n):
    return 7680 - 192 * n


def layer_uv(n, angle=0.0):
    scale = LAYER_SCALES[n % len(LAYER_SCALES)]
    offset_u, offset_v = LAYER_OFFSETS[n % len(LAYER_OFFSETS)]
    c, s = math.cos(angle), math.sin(angle)

    def uv(px, py):
        x, y = px - 400.0, py - 240.0
        return (offset_u + 400 + scale * (c * x + s * y), offset_v + scale * (-s * x + c * y) + 240)
    return uv


def full_layer(display, texture, n, lines, angle=0.0, rows=None):
    z = layer_depth(n)
    screen_matrix(display, z)
    display.texture(texture)
    display.material(edge=n % 4)
    for top, bottom in rows or [(0, lines)]:
        display.screen_quad(-8, top, WIDTH + 8, bottom, z, layer_uv(n, angle))


def layer_scene(name, lines, lines_total, purpose, angle=0.0):
    scene = Scene(name, lines, lines_total, purpose)
    # Set the render state
    state = RenderState()
    state.bg = (0, 0, 0)
    state.write(scene.host)
    textures = layer_textures(scene, lines)
    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    display.light(255, 0, (0, 0, -1))
    return scene, textures, display


def scene_six_per_pixel(lines, lines_total):
    scene, textures, display = layer_scene(
        "six_per_pixel", lines, lines_total,
        "six full-screen 16-bit parallax layers at about one texel per pixel, six fragments per pixel on every line")
    for n in range(6):
        full_layer(display, textures[n], n, lines)
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


def scene_rot45_layers(lines, lines_total):
    scene, textures, display = layer_scene(
        "rot45_layers", lines, lines_total,
        "the six parallax layers with every texture turned 45 degrees, six fragments per pixel")
    for n in range(6):
        full_layer(display, textures[n], n, lines, angle=math.pi / 4)
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


def heavy_line(lines):
    return lines // 2


def scene_twelve_line(lines, lines_total):
    scene, textures, display = layer_scene(
        "twelve_line", lines, lines_total,
        "twelve fragments per pixel on one horizon line, at most six averaged over any 32 lines")
    h = heavy_line(lines)
    for n in range(5):
        full_layer(display, textures[n], n, lines)

    # Leave six lines open in the sixth layer on each side of the heavy line
    full_layer(display, textures[5], 5, lines, rows=[(0, h - 6), (h, h + 1), (h + 7, lines)])
    for n in range(6, 12):
        full_layer(display, textures[n % 6], n, lines, rows=[(h, h + 1)])
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


def scene_load_p(lines, lines_total):
    scene, textures, display = layer_scene(
        "load_p", lines, lines_total, "lines 4m carry twelve fragments per pixel and the other lines four")
    for n in range(4):
        full_layer(display, textures[n], n, lines)
    strips = [(y, y + 1) for y in range(0, lines, 4)]
    for n in range(4, 12):
        full_layer(display, textures[n % 6], n, lines, rows=strips)
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


def over128_lines(lines):
    if lines >= 240:
        return 40, 440, 201, 260, 300
    return 4, 44, 21, 34, 30


def scene_over128(lines, lines_total):
    scene = Scene("over128", lines, lines_total,
                  "more than 128 polygons on a line and a late low-index polygon that evicts a higher one")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (120, 160, 210)
    state.write(host)
    # Load the palette
    palette = Palette()
    palette.ramp(0, 32, (30, 90, 20), (150, 210, 70))
    palette.ramp(32, 16, (200, 60, 40), (250, 200, 80))
    host.palette(palette)
    grass = texture_noise8("blades", 32, 0, 32, seed=61)
    sprite = texture_noise8("sprite", 32, 32, 16, seed=62)
    scene.textures(grass, sprite)

    first_line, last_line, late_line, late_end, extra_line = over128_lines(lines)
    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    display.light(255, 0, (0, 0, -1))
    z = 3200
    screen_matrix(display, 0)

    def triangle(apex, left, right, depth, uv_scale):
        first = display.vertices
        for px, py in (apex, right, left):
            x = view_coordinate(int(round(16 * px)), depth, False)
            y = view_coordinate(int(round(16 * py)), depth, True)
            display.vertex((x, y, depth), (px * uv_scale, py * uv_scale))
        display.triangle(first, first + 1, first + 2)

    # Start polygon 0 late and on an odd line, so that the evicted polygon keeps its span on the line above
    display.texture(sprite)
    display.material()
    triangle((300, late_line + 0.25), (200, late_end), (420, late_end), z - 400, 0.5)

    display.texture(grass)
    display.material()
    for n in range(ACTIVE_LIMIT):
        x = 3 + n * (WIDTH - 6) / ACTIVE_LIMIT
        triangle((x + 3, first_line), (x, last_line), (x + 6, last_line), z + n, 0.25)
    for n in range(24):
        x = 10 + n * 32
        triangle((x + 8, extra_line), (x, last_line), (x + 16, last_line), z - 200, 0.25)
    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


OVERLOAD_LAYERS = 40


def scene_overload_r13(lines, lines_total):
    scene = Scene("overload_r13", lines, lines_total,
                  "cheap upper half (0.1 line period) over an expensive lower half (2.8 line periods of pipeline time)")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (20, 30, 60)
    state.write(host)
    sea = layer_texture("sea", "sky", 1024, 64 if lines >= 240 else 16, 71)
    scene.textures(sea)
    half = lines // 2
    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    display.light(255, 0, (0, 0, -1))

    # Give each cheap line one 270-pixel span
    z = layer_depth(0)
    screen_matrix(display, z)
    display.texture(sea)
    display.material()
    display.screen_quad(265, 0, 535, half, z, lambda px, py: (px, py))

    # Give each expensive line 40 full-width layers, about 2.8 line periods of pipeline time
    for n in range(1, OVERLOAD_LAYERS + 1):
        z = 7680 - 150 * n
        screen_matrix(display, z)
        display.texture(sea)
        display.material()
        display.screen_quad(-8, half, WIDTH + 8, lines, z, lambda px, py, n=n: (px + (31 * n) % 200, py + (7 * n) % 64))
    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


# Scene 12: magnify_minify

def scene_magnify_minify(lines, lines_total):
    scene = Scene("magnify_minify", lines, lines_total,
                  "one texture strongly magnified, strongly minified, and both on one perspective floor")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (40, 40, 40)
    state.write(host)
    bricks = texture_bricks16("bricks", 64, 64, (170, 70, 50), (210, 210, 200), seed=81)
    scene.textures(bricks)
    # Build the list
    display = DisplayList()
    display.view(FOCAL)

    short = lines < 240
    top = 4 if short else 20
    size = (lines - 8) if short else 240
    z = 6400
    screen_matrix(display, z)

    # Magnify 15 texels over the left quad, clamped
    display.texture(bricks.variant(clamp_u=1, clamp_v=1))
    display.material()
    display.screen_quad(20, top, 20 + size, top + size, z,
                        lambda px, py: (20 + (px - 20) * 15.0 / size, 20 + (py - top) * 15.0 / size))

    # Minify 2,560 texels over the right quad, wrapped
    display.texture(bricks)
    display.screen_quad(780 - size, top, 780, top + size, z,
                        lambda px, py: (-1280 + (px - 780 + size) * 2560.0 / size,
                                        -1280 + (py - top) * 2560.0 / size))

    # Lay a floor between the quads, 240 pixels and 16 texels across on the bottom line
    eye = 200.0
    camera = Camera((0, eye, 0), pitch=math.atan((top - 240) / FOCAL))
    near = 0.9 * FOCAL * eye / (lines - 1 - top)
    far = 40 * near
    half_width = 120 * near / FOCAL
    across = 16
    along = across * (far - near) / (2 * half_width)
    floor = Mesh()
    floor.face([(-half_width, 0, far - near), (half_width, 0, far - near), (half_width, 0, 0), (-half_width, 0, 0)],
               (0, 1, 0), [(0, 0), (across, 0), (across, along), (0, along)])
    display.light(255, 0, (0, 0, -1))
    display.texture(bricks)
    display.place(camera, floor, position=(0, 0, near), scale=4)
    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


# Scene 13: animation

def cube_texture(name, phase):
    texels = []
    for v in range(32):
        row = []
        for u in range(32):
            ring = math.hypot(u - 15.5, v - 15.5)
            color = mix((250, 120, 30), (30, 60, 200), 0.5 + 0.5 * math.sin(ring / 2.0 - phase * 2.1))
            row.append(rgb15(*color))
        texels.append(row)
    return Texture(name, 1, 32, 32, texels)


def scene_animation(lines, lines_total):
    scene = Scene("animation", lines, lines_total,
                  "three frames of moving objects with a palette change and a double-buffered texture between frames")
    host = scene.host
    # Set the render state
    state = RenderState()
    state.bg = (60, 70, 90)
    state.edge_control = 1
    state.edge_colors = [(10, 10, 10)] * 4
    state.toon_bands([90, 170, 240])
    state.write(host)

    # Load the palette
    palette = Palette()
    palette.ramp(0, 16, (20, 60, 140), (140, 210, 250))
    palette.ramp(16, 16, (90, 60, 40), (200, 170, 120))
    host.palette(palette)

    # Upload the first cube image and keep a second area for the next one
    water = texture_ripples8("water", 64, 0, 16, seed=91)
    crate = texture_tiles8("crate", 32, 16, 16, 16, seed=92)
    images = [cube_texture("cube_%d" % phase, phase) for phase in range(3)]
    scene.textures(water, crate, images[0])
    scene.memory.place(images[1])
    images[2].base = images[0].base

    short = lines < 240
    if short:
        camera = Camera((0, 250, -3500), pitch=band_pitch(lines) - 0.03)
    else:
        camera = Camera((0, 650, 200), pitch=-0.45)
    for frame in range(3):
        cube = images[frame]
        if frame > 0:
            # Let one frame pass so that the next list has a whole frame of host traffic
            host.sync()

            # Write the cube image into the area that the front list does not read, and rotate the water ramp
            host.upload(cube)
            host.palette(palette.rotated(0, 16, 5 * frame))

        # Build the list of this frame
        display = DisplayList()
        display.view(FOCAL)
        display.light(70, 185, camera.view_direction((-0.3, 0.9, -0.4)))
        display.texture(water)
        display.material(cull_back=1)
        display.place(camera, grid_mesh(12, 12, 250, 32), position=(0, 0, -300))
        display.texture(cube)
        display.material(toon=1, edge=1, cull_back=1)
        display.place(camera, box_mesh((260, 260, 260), face_texels=(32, 32)),
                      rotation(yaw=0.6 * frame, pitch=0.3 + 0.4 * frame), (-400 + 250 * frame, 300, 1700))
        display.texture(crate)
        display.material(toon=1, edge=2, cull_back=1)
        bounce = [0, 260, 90][frame]
        display.place(camera, cylinder_mesh(120, 220, 14, 32, 32), IDENTITY, (500, bounce, 1500))
        display.place(camera, box_mesh((600, 60, 300), 0.1), rotation(yaw=0.1 * frame),
                      (-100 + 200 * frame, 30, 2600))
        host.send_list(display)
        host.frames(1)
    host.sync()
    host.status_reads()
    return scene


# Ledger scenes

def texture_noise16(name, size, first, second, seed):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            n = fractal_noise(u / 8, v / 8, size // 8, size // 8, seed)
            row.append(rgb15(*scale_color(mix(first, second, n), 0.85 + 0.3 * unit_random(u, v, seed + 5))))
        texels.append(row)
    return Texture(name, 1, size, size, texels)


def texture_holes16(name, size, color, seed):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            n = fractal_noise(u / 8, v / 8, size // 8, size // 8, seed)
            if n > 0.45:
                row.append(rgb15(*scale_color(color, 0.6 + 0.8 * (n - 0.45))))
            else:
                row.append(rgb15(0, 0, 0, alpha=0))
        texels.append(row)
    return Texture(name, 1, size, size, texels, alpha_test=1)


def ledger_scene(name, lines, lines_total, purpose):
    scene = Scene(name, lines, lines_total, purpose)
    # Set the render state
    state = RenderState()
    state.bg = (0, 0, 0)
    state.write(scene.host)
    display = DisplayList()
    display.view(FOCAL)
    display.light(255, 0, (0, 0, -1))
    return scene, display


def scene_ledger_distinct_words(lines, lines_total):
    scene, display = ledger_scene(
        "ledger_distinct_words", lines, lines_total,
        "four full layers in which every fragment of a pair reads a texel word of its own, 1 fragment per word")
    textures = [texture_noise16("distinct_%d" % n, 128, (40 + 50 * n, 90, 160), (220, 200 - 40 * n, 90), 100 + n)
                for n in range(4)]
    scene.textures(*textures)

    # Step one 2x2 block per pixel and one block row per 64 pixels, so that a span crosses 800 blocks
    # without coming back to one. Start the odd line of a pair 13 block rows lower, beyond every row
    # that the even line touched, and give every pair a strip of its own to keep v small.
    for n, texture in enumerate(textures):
        z = layer_depth(n)
        screen_matrix(display, z)
        display.texture(texture)
        display.material()
        for top in range(0, lines, 2):
            pair = top // 2
            v0 = (pair * 46 + n * 32) % 128

            def uv(px, py, top=top, v0=v0):
                return (2.0 * (px + 8) + 16 * n, v0 + 26.0 * (py - top) + (px + 8) / 32.0)
            display.screen_quad(-8, top, WIDTH + 8, min(lines, top + 2), z, uv)
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


def scene_ledger_large_texture(lines, lines_total):
    scene, display = ledger_scene(
        "ledger_large_texture", lines, lines_total,
        "four full layers on one 256x256 16-bit texture, turned and minified 1.5 times, four times the L1 each way")
    texture = texture_noise16("large", 256, (30, 60, 140), (230, 210, 120), 110)
    scene.textures(texture)

    # Turn each layer by its own angle so that every span crosses block rows and columns
    angles = [math.pi / 6, -math.pi / 6, math.pi / 3, -math.pi / 3]
    for n, angle in enumerate(angles):
        z = layer_depth(n)
        screen_matrix(display, z)
        display.texture(texture)
        display.material()
        c, s = 1.5 * math.cos(angle), 1.5 * math.sin(angle)

        def uv(px, py, c=c, s=s, n=n):
            x, y = px - 400.0, py - 240.0
            return (512 + 37 * n + c * x + s * y, 512 + 53 * n - s * x + c * y)
        display.screen_quad(-8, 0, WIDTH + 8, lines, z, uv)
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


def short_span_band(lines):
    first = (lines - 32) // 2
    return first - first % 2


def scene_ledger_short_spans(lines, lines_total):
    scene, display = ledger_scene(
        "ledger_short_spans", lines, lines_total,
        "sixteen pairs in a row that each load 128 new records of one-pixel spans, 2,048 triangles in all")
    texture = texture_checker16("speck", 32, 4, (250, 220, 80), (80, 200, 250), seed=120)
    scene.textures(texture)
    screen_matrix(display, 0)
    display.texture(texture)
    display.material()

    # Cover pixel x on both lines of the pair with a sliver whose sample points sit well inside it
    first = short_span_band(lines)
    for band in range(MAX_TRIANGLES // ACTIVE_LIMIT):
        top = first + 2 * band
        depth = 3000 + 40 * band
        for n in range(ACTIVE_LIMIT):
            x = 2 + n * 6 + band % 4
            corners = [(x + 0.1, top + 0.1), (x + 0.9, top + 0.1), (x + 0.5, top + 1.9)]
            base = display.vertices
            for px, py in corners:
                display.vertex((view_coordinate(int(round(16 * px)), depth, False),
                                view_coordinate(int(round(16 * py)), depth, True), depth), (px / 2.0, py / 2.0))
            display.triangle(base, base + 1, base + 2)
    # Send the whole list in one window at full size
    if lines >= 240:
        scene.host.long_window()
    scene.host.send_list(display)
    scene.static_end()
    return scene


# Place a screen rectangle at its own view depth under the identity matrix
def depth_quad(display, left, top, right, bottom, z, uv_at):
    first = display.vertices
    for px, py in ((left, top), (right, top), (right, bottom), (left, bottom)):
        display.vertex((view_coordinate(16 * px, z, False), view_coordinate(16 * py, z, True), z), uv_at(px, py))
    display.triangle(first, first + 1, first + 2)
    display.triangle(first, first + 2, first + 3)


def scene_ledger_alpha_cards(lines, lines_total):
    scene, display = ledger_scene(
        "ledger_alpha_cards", lines, lines_total,
        "six staggered grids of 128x48 alpha-tested cards at mixed depths, six fragments per pixel on every line")
    textures = [texture_holes16("cards_%d" % n, 64, color, 130 + n)
                for n, color in enumerate([(90, 170, 60), (200, 120, 50), (120, 120, 210)])]
    textures.append(texture_tree16("cards_tree", 64, seed=134))
    scene.textures(*textures)
    screen_matrix(display, 0)

    # Offset every grid so that card borders never line up, and clip the cards to the screen so that
    # each grid covers every pixel once
    for layer in range(6):
        offset_x = (layer * 45) % 128
        offset_y = (layer * 17) % 48
        display.texture(textures[layer % len(textures)])
        display.material()
        for row_top in range(-offset_y, lines, 48):
            top, bottom = max(0, row_top), min(lines, row_top + 48)
            for left_edge in range(-8 - offset_x, WIDTH + 8, 128):
                left, right = max(-8, left_edge), min(WIDTH + 8, left_edge + 128)
                z = 6000 + int(1500 * unit_random(layer, row_top, left_edge, 7))
                depth_quad(display, left, top, right, bottom, z,
                           lambda px, py, x0=left_edge, y0=row_top: (px - x0, 1.25 * (py - y0)))
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


# Full-width layers of the heavy half, found with the model so that the smallest slack of a kept
# span is a few percent of a line period without a drop; the fraction is the width of the last layer
NEAR_BUDGET_LAYERS = {480: 7.1081, 48: 15.6839}


def scene_ledger_near_budget(lines, lines_total):
    scene, display = ledger_scene(
        "ledger_near_budget", lines, lines_total,
        "a cheap upper half over a lower half with just enough layers to use up the lead, no drop")
    sea = layer_texture("sea", "sky", 1024, 64 if lines >= 240 else 16, 71)
    scene.textures(sea)
    half = lines // 2
    load = NEAR_BUDGET_LAYERS.get(lines, 8.0)

    # Give each cheap line one 270-pixel span
    z = layer_depth(0)
    screen_matrix(display, z)
    display.texture(sea)
    display.material()
    display.screen_quad(265, 0, 535, half, z, lambda px, py: (px, py))

    # Load the heavy lines with whole layers and one partial layer
    whole = int(load)
    widths = [WIDTH + 16] * whole
    if load - whole > 0.0005:
        widths.append(int(round((load - whole) * (WIDTH + 16))))
    for n, width in enumerate(widths, start=1):
        z = 7680 - 150 * n
        screen_matrix(display, z)
        display.texture(sea)
        display.material()
        display.screen_quad(-8, half, width - 8, lines, z, lambda px, py, n=n: (px + (31 * n) % 200, py + (7 * n) % 64))
    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


# Shadow scenes

SHADOW_SUN = (-0.4, 0.8, -0.45)


def shadow_level(red, green, blue):
    return (red << 16) | (green << 8) | blue


def texture_blob16(name, size, seed):
    texels = []
    for v in range(size):
        row = []
        for u in range(size):
            radius = math.hypot(u + 0.5 - size / 2.0, v + 0.5 - size / 2.0) / (size / 2.0)

            # Thin the rim out at random so that the alpha-tested edge looks soft
            solid = radius < 0.6 or (radius < 1.0 and unit_random(u, v, seed) > (radius - 0.6) / 0.4)
            row.append(rgb15(24, 24, 32) if solid else rgb15(0, 0, 0, alpha=0))
        texels.append(row)
    return Texture(name, 1, size, size, texels, alpha_test=1, clamp_u=1, clamp_v=1)


# Lay a rectangle in a plane, centred on a point and turned to a direction in that plane
def decal_mesh(centre, along, length, width, texels, normal=(0.0, 1.0, 0.0)):
    along = normalize(along)
    side = normalize(cross(normal, along))
    half_l = tuple(c * length / 2.0 for c in along)
    half_w = tuple(c * width / 2.0 for c in side)
    corners = [add(add(centre, half_l), half_w), add(sub(centre, half_l), half_w),
               sub(sub(centre, half_l), half_w), sub(add(centre, half_l), half_w)]
    mesh = Mesh()
    mesh.face(corners, normal, [(0, 0), (texels, 0), (texels, texels), (0, texels)])
    return mesh


def shadow_direction():
    return normalize((-SHADOW_SUN[0], 0.0, -SHADOW_SUN[2]))


def scene_shadow_fighters(lines, lines_total):
    blob = texture_blob16("blob", 32, seed=160)

    # Draw each fighter's blob after the floor and before the fighter, so that a later fighter's
    # blob is listed after the fighters in front of it, as a game drawing object by object would
    def fighter_shadow(scene, display, camera, n, foot):
        if blob.base is None:
            scene.textures(blob)
            scene.host.state_write(REG_SHADOW_LEVEL, [shadow_level(14, 15, 20)])
        centre = add(foot, tuple(90 * c for c in shadow_direction()))
        display.texture(blob)
        display.material(cull_back=1, polygon_id=1, shadow=1)
        display.place(camera, decal_mesh(centre, shadow_direction(), 360, 200, 32))

    return characters_scene("shadow_fighters", lines, lines_total,
                            "the characters scene with an alpha-tested blob shadow under each fighter, bluish "
                            "SHADOW_LEVEL", fighter_shadow)


def yard_camera(lines):
    if lines >= 240:
        return Camera((0, 600, 0), pitch=-0.42)
    return Camera((0, 520, -700), pitch=-math.atan(520 / 2000.0) + band_pitch(lines))


def yard_floor(display, camera, floor, polygon_id=1):
    display.texture(floor)
    display.material(edge=1, cull_back=1, polygon_id=polygon_id)
    display.place(camera, grid_mesh(10, 10, 260, 32), position=(0, 0, 100))


def yard_scene(name, lines, lines_total, purpose, edge_control=0):
    scene = Scene(name, lines, lines_total, purpose)
    state = RenderState()
    state.bg = (60, 80, 110)
    state.edge_control = edge_control
    state.edge_colors = [(16, 16, 24), (70, 60, 40), (40, 20, 10), (90, 20, 20)]
    state.write(scene.host)
    display = DisplayList()
    display.view(FOCAL)
    camera = yard_camera(lines)
    display.light(70, 180, camera.view_direction(SHADOW_SUN))
    return scene, display, camera


def crowd_spots(count, seed):
    return [(-900 + 1800 * unit_random(n, seed, 1), 1000 + 800 * unit_random(n, seed, 2),
             2 * math.pi * unit_random(n, seed, 3)) for n in range(count)]


def scene_shadow_only(lines, lines_total):
    return shadow_only_scene("shadow_only", lines, lines_total,
                             "shadow polygons only, blobs and long quads that overlap each other over an empty "
                             "ground; the panel shows BG_COLOR", shadow=1)


def scene_shadow_only_drawn(lines, lines_total):
    return shadow_only_scene("shadow_only_drawn", lines, lines_total,
                             "the shadow_only polygons without their shadow flag, which the background check rejects",
                             shadow=0)


def shadow_only_scene(name, lines, lines_total, purpose, shadow):
    scene, display, camera = yard_scene(name, lines, lines_total, purpose)
    scene.host.state_write(REG_SHADOW_LEVEL, [shadow_level(8, 16, 24)])
    blob = texture_blob16("blob", 32, seed=162)
    scene.textures(blob)
    plain = texture_checker16("plain_shadow", 16, 4, (30, 30, 30), (40, 40, 40), seed=163)
    scene.textures(plain)

    # Overlap every blob with the next one and cross the long quads over the blobs
    display.texture(blob)
    display.material(cull_back=1, shadow=shadow)
    for x, z, angle in crowd_spots(24, 164):
        for step in (0, 1):
            centre = (x + 70 * step, 0, z + 40 * step)
            display.place(camera, decal_mesh(centre, (math.cos(angle), 0, math.sin(angle)), 300, 180, 32))
    display.texture(plain)
    display.material(cull_back=1, shadow=shadow)
    for n in range(4):
        angle = 0.3 + 0.5 * n
        display.place(camera, decal_mesh((-300 + 200 * n, 0, 1400), (math.cos(angle), 0, math.sin(angle)),
                                         1600, 120, 16))
    scene.host.send_list(display)
    scene.static_end()
    return scene


def scene_shadow_under_opaque(lines, lines_total):
    scene, display, camera = yard_scene("shadow_under_opaque", lines, lines_total,
                                        "blob and long shadows on a floor under crates and a sunken block listed "
                                        "after them, SHADOW_LEVEL changed between two frames", edge_control=3)
    host = scene.host
    floor = texture_checker16("yard", 64, 16, (170, 160, 140), (120, 110, 95), seed=161)
    blob = texture_blob16("blob", 32, seed=165)
    plain = texture_checker16("plain_shadow", 16, 4, (30, 30, 30), (40, 40, 40), seed=163)
    crate = texture_bricks16("crate", 32, 32, (150, 110, 60), (90, 70, 40), seed=166)
    scene.textures(floor, blob, plain, crate)
    spots = crowd_spots(8, 167)

    for frame, level in enumerate([shadow_level(20, 20, 26), shadow_level(6, 12, 31)]):
        if frame > 0:
            host.sync()
            display = DisplayList()
            display.view(FOCAL)
            display.light(70, 180, camera.view_direction(SHADOW_SUN))
        host.state_write(REG_SHADOW_LEVEL, [level])
        shift = 120 * frame
        yard_floor(display, camera, floor)

        # Shade the floor with a blob under every spot and three long bars across them
        display.texture(blob)
        display.material(cull_back=1, shadow=1)
        for x, z, angle in spots:
            display.place(camera, decal_mesh((x + shift, 0, z), (math.cos(angle), 0, math.sin(angle)), 320, 220, 32))
        display.texture(plain)
        display.material(cull_back=1, shadow=1)
        for n in range(3):
            display.place(camera, decal_mesh((-500 + 450 * n + shift, 0, 1350), (0.3, 0, 1), 1100, 140, 16))

        # Stand a crate on every other blob and sink a block halfway into the middle bar. The part of the
        # block below the floor fails the depth test and leaves the shade on the floor.
        display.texture(crate)
        display.material(edge=2, cull_back=1, polygon_id=2)
        for x, z, angle in spots[::2]:
            display.place(camera, box_mesh((160, 160, 160), face_texels=(32, 32)), rotation(yaw=angle),
                          (x + shift + 60, 80, z + 40))
        display.material(edge=3, cull_back=1, polygon_id=3)
        display.place(camera, box_mesh((260, 360, 260), face_texels=(32, 32)), rotation(yaw=0.5 + frame),
                      (-50 + shift, 0, 1350))
        host.send_list(display)
        host.frames(1)
        host.reg_read(REG_SHADOW_LEVEL)
    host.sync()
    host.status_reads()
    return scene


def coplanar_triangle(centre, size, seed):
    corners = []
    for k in range(3):
        angle = 2 * math.pi * (k + 0.6 * unit_random(seed, k, 1)) / 3
        reach = size * (0.5 + 0.5 * unit_random(seed, k, 2))
        corners.append((centre[0] + reach * math.cos(angle), centre[1] + reach * math.sin(angle)))
    return corners


def scene_shadow_coplanar(lines, lines_total):
    return coplanar_scene("shadow_coplanar", lines, lines_total,
                          "shadow quads and small triangles drawn in the plane of a floor and of a slope, every "
                          "footprint pixel shaded", behind=1.0)


def scene_shadow_coplanar_behind(lines, lines_total):
    return coplanar_scene("shadow_coplanar_behind", lines, lines_total,
                          "the shadow_coplanar decals pushed 1.5 % farther along their view rays, which the "
                          "footprint check rejects", behind=1.015)


# The slope rises one unit for four along z from its foot, so a point on it with z a multiple of four
# has whole coordinates and lies exactly in its plane
SLOPE_X = (150, 1100)
SLOPE_Z = (1000, 1800)


def slope_height(z):
    return (z - SLOPE_Z[0]) // 4


def coplanar_scene(name, lines, lines_total, purpose, behind):
    scene, display, camera = yard_scene(name, lines, lines_total, purpose)
    scene.host.state_write(REG_SHADOW_LEVEL, [shadow_level(10, 12, 18)])
    floor = texture_checker16("yard", 64, 16, (170, 160, 140), (120, 110, 95), seed=161)
    ramp = texture_bricks16("ramp", 64, 64, (150, 90, 70), (200, 190, 170), seed=168)
    plain = texture_checker16("plain_shadow", 16, 4, (30, 30, 30), (40, 40, 40), seed=163)
    scene.textures(floor, ramp, plain)
    yard_floor(display, camera, floor)

    slope_normal = normalize((0.0, 4.0, -1.0))
    slope = Mesh()
    x0, x1 = SLOPE_X
    z0, z1 = SLOPE_Z
    slope.face([(x0, 0, z0), (x1, 0, z0), (x1, slope_height(z1), z1), (x0, slope_height(z1), z1)], slope_normal,
               [(0, 0), (64, 0), (64, 64), (0, 64)])
    display.texture(ramp)
    display.material(edge=2, cull_back=1, polygon_id=2)
    display.place(camera, slope)

    # Put the decals on the floor left of the slope and on the slope itself
    def on_floor(x, z):
        return (round(x), 0, round(z))

    def on_slope(x, z):
        z = 4 * round(z / 4.0)
        return (round(x), slope_height(z), z)

    decals = Mesh()
    for left, right, z_near, z_far, normal, point in ((-1200, -150, 950, 1850, (0.0, 1.0, 0.0), on_floor),
                                                      (x0 + 50, x1 - 50, z0 + 50, z1 - 50, slope_normal, on_slope)):
        width, depth = right - left, z_far - z_near
        quads = [(left + 0.3 * width, z_near + 0.3 * depth, 0.25), (left + 0.7 * width, z_near + 0.65 * depth, 0.4)]
        for cx, cz, size in quads:
            half_x, half_z = size * width / 2, size * depth / 2
            decals.face([point(cx - half_x, cz + half_z), point(cx + half_x, cz + half_z),
                         point(cx + half_x, cz - half_z), point(cx - half_x, cz - half_z)], normal,
                        [(0, 0), (16, 0), (16, 16), (0, 16)])
        for n in range(50):
            seed = 170 + n + (100 if point is on_slope else 0)
            size = 15 + 70 * unit_random(seed, 0)
            centre = (left + size + (width - 2 * size) * unit_random(seed, 1),
                      z_near + size + (depth - 2 * size) * unit_random(seed, 2))
            corners = [point(x, z) for x, z in coplanar_triangle(centre, size, seed)]
            decals.face(corners, normal, [(0, 0), (8, 0), (4, 8)])

    # Push the planted variant back along the view rays, which keeps its footprint on the screen
    if behind != 1.0:
        eye = camera.position
        decals.vertices = [(add(eye, tuple(behind * c for c in sub(p, eye))), n, uv) for p, n, uv in decals.vertices]
    display.texture(plain)
    display.material(cull_back=1, shadow=1)
    display.place(camera, decals)
    scene.host.send_list(display)
    scene.static_end()
    return scene


def scene_shadow_rated_load(lines, lines_total):
    scene, textures, display = layer_scene(
        "shadow_rated_load", lines, lines_total,
        "the twelve_line load with the hills and fence layers as shadows, two of six fragments per pixel and "
        "four of twelve on the heavy line")
    scene.host.state_write(REG_SHADOW_LEVEL, [shadow_level(20, 16, 24)])
    h = heavy_line(lines)
    shadows = (2, 4, 8, 10)

    def layer(n, rows=None):
        z = layer_depth(n)
        screen_matrix(display, z)
        display.texture(textures[n % 6])
        display.material(edge=n % 4, shadow=1 if n in shadows else 0)
        for top, bottom in rows or [(0, lines)]:
            display.screen_quad(-8, top, WIDTH + 8, bottom, z, layer_uv(n))

    for n in range(5):
        layer(n)
    layer(5, rows=[(0, h - 6), (h, h + 1), (h + 7, lines)])
    for n in range(6, 12):
        layer(n, rows=[(h, h + 1)])
    scene.host.send_list(display)
    scene.static_end()
    return scene


SHADOW_SCENES = ["shadow_fighters", "shadow_only", "shadow_under_opaque", "shadow_coplanar", "shadow_rated_load"]


# Closed mesh with one polygon ID

EDGE_MAGENTA = (255, 0, 255)


def torus_mesh(major, minor, around, across, uv_around, uv_across):
    mesh = Mesh()
    index = {}
    for i in range(around + 1):
        a = 2 * math.pi * i / around
        for j in range(across + 1):
            b = 2 * math.pi * j / across
            normal = (math.cos(a) * math.cos(b), math.sin(b), math.sin(a) * math.cos(b))
            centre = (major * math.cos(a), 0.0, major * math.sin(a))
            point = add(centre, tuple(minor * c for c in normal))
            index[i, j] = mesh.vertex(point, normal, (uv_around * i / around, uv_across * j / across))
    for i in range(around):
        for j in range(across):
            a = 2 * math.pi * (i + 0.5) / around
            b = 2 * math.pi * (j + 0.5) / across
            outward = (math.cos(a) * math.cos(b), math.sin(b), math.sin(a) * math.cos(b))
            corners = index[i, j], index[i + 1, j], index[i + 1, j + 1], index[i, j + 1]
            mesh.triangle(corners[0], corners[1], corners[2], outward)
            mesh.triangle(corners[0], corners[2], corners[3], outward)
    return mesh


def closed_mesh_scene(name, lines, lines_total, purpose, split):
    scene = Scene(name, lines, lines_total, purpose)
    host = scene.host
    # Set the render state with edge marking only, in a color no texel can light to
    state = RenderState()
    state.bg = (24, 32, 48)
    state.edge_control = 1
    state.edge_colors = [(0, 0, 0), EDGE_MAGENTA, EDGE_MAGENTA, (0, 0, 0)]
    state.write(host)
    ring = texture_checker16("ring", 32, 8, (90, 170, 90), (40, 110, 60), seed=140)
    block = texture_bricks16("block", 32, 32, (150, 150, 160), (90, 90, 100), seed=141)
    scene.textures(ring, block)

    # Build the list
    display = DisplayList()
    display.view(FOCAL)
    # Tilt the camera so that the level line of sight lands mid-frame, and place the objects on it
    distance = 560.0 if lines >= 240 else 2600.0
    camera = Camera((0, 0, 0), pitch=band_pitch(lines))
    forward = (0.0, 0.0, 1.0)
    display.light(70, 180, camera.view_direction((-0.4, 0.7, -0.6)))

    # Draw the torus with one ID, or with a new ID on every quad for the rejected variant
    torus = torus_mesh(95, 38, 24, 12, 4, 2)
    display.texture(ring)
    torus_place = add(tuple(distance * c for c in forward), (-70, 0, 0))
    if split:
        parts = [Mesh() for _ in range(2)]
        for part in parts:
            part.vertices = torus.vertices
        for k, triangle in enumerate(torus.triangles):
            parts[(k // 2) % 2].triangles.append(triangle)
        for n, part in enumerate(parts):
            display.material(edge=1, cull_back=1, polygon_id=1 + 2 * n)
            display.place(camera, part, rotation(yaw=0.4, pitch=1.0), torus_place)
    else:
        display.material(edge=1, cull_back=1, polygon_id=1)
        display.place(camera, torus, rotation(yaw=0.4, pitch=1.0), torus_place)

    # Put a cube with ID 2 in front of the right side of the torus
    display.texture(block)
    display.material(edge=2, cull_back=1, polygon_id=2)
    cube_place = add(tuple((distance - 150) * c for c in forward), (90, -10, 0))
    display.place(camera, box_mesh((120, 120, 120), face_texels=(32, 32)), rotation(yaw=0.6, pitch=0.5), cube_place)
    # Send the list and capture
    host.send_list(display)
    scene.static_end()
    return scene


def scene_closed_mesh(lines, lines_total):
    return closed_mesh_scene("closed_mesh", lines, lines_total,
                             "a closed torus with polygon ID 1 and a cube with ID 2 in front of it, edges marked",
                             split=False)


def scene_closed_mesh_split(lines, lines_total):
    return closed_mesh_scene("closed_mesh_split", lines, lines_total,
                             "the closed_mesh torus with alternate quads on IDs 1 and 3, which the edge check rejects",
                             split=True)


# Scene 20: pipeline_aligned

def aligned_strips(lines):
    return [(y, min(lines, y + 2)) for y in range(0, lines, 8)]


def scene_pipeline_aligned(lines, lines_total):
    scene, textures, display = layer_scene(
        "pipeline_aligned", lines, lines_total,
        "twelve layers on lines 8m and 8m + 1 and four on every other line, every heavy pair on pipeline 0")
    for n in range(4):
        full_layer(display, textures[n], n, lines)

    # Put the eight extra layers on pairs 4i, which are all dealt to pipeline 0
    for n in range(4, 12):
        full_layer(display, textures[n % 6], n, lines, rows=aligned_strips(lines))

    # Send the list and capture
    scene.host.send_list(display)
    scene.static_end()
    return scene


# Scene 21: slivers

SLIVER_LINES = 16
SLIVER_WIDTH = 5.5


def scene_slivers(lines, lines_total):
    scene, display = ledger_scene(
        "slivers", lines, lines_total,
        "2,048 one-line triangles, 128 starting on each of lines 0 to 15, under one fragment per pixel")
    texture = texture_checker16("sliver", 32, 4, (240, 200, 90), (90, 170, 240), seed=150)
    scene.textures(texture)
    screen_matrix(display, 0)
    display.texture(texture)
    display.material()

    # Give each triangle its own three vertices. The top edge is twice the sliver width, so that the
    # pixel centres of its one line see SLIVER_WIDTH pixels, and the apex stays above the next line.
    # Beyond a view depth of 6,400 a view unit is less than a subpixel, which puts every corner on
    # its exact subpixel.
    for line in range(SLIVER_LINES):
        depth = 12800 + 40 * line
        for n in range(ACTIVE_LIMIT):
            left = n * WIDTH // ACTIVE_LIMIT + 0.25
            corners = [(left, line + 0.0625), (left + 2 * SLIVER_WIDTH, line + 0.0625), (left, line + 0.9375)]
            base = display.vertices
            for px, py in corners:
                display.vertex((view_coordinate(int(round(16 * px)), depth, False),
                                view_coordinate(int(round(16 * py)), depth, True), depth), (px, py))
            display.triangle(base, base + 1, base + 2)
    if display.vertices != MAX_VERTICES or display.triangles != MAX_TRIANGLES:
        raise ValueError("slivers has %d vertices and %d triangles" % (display.vertices, display.triangles))

    # Send the whole list in one window at full size
    if lines >= 240:
        scene.host.long_window()
    scene.host.send_list(display)
    scene.static_end()
    return scene


BUILDERS = {
    "characters": scene_characters,
    "floor_track": scene_floor_track,
    "terrain": scene_terrain,
    "ui_overlay": scene_ui_overlay,
    "max_list": scene_max_list,
    "six_per_pixel": scene_six_per_pixel,
    "rot45_layers": scene_rot45_layers,
    "twelve_line": scene_twelve_line,
    "load_p": scene_load_p,
    "over128": scene_over128,
    "overload_r13": scene_overload_r13,
    "magnify_minify": scene_magnify_minify,
    "animation": scene_animation,
    "ledger_distinct_words": scene_ledger_distinct_words,
    "ledger_large_texture": scene_ledger_large_texture,
    "ledger_short_spans": scene_ledger_short_spans,
    "ledger_alpha_cards": scene_ledger_alpha_cards,
    "ledger_near_budget": scene_ledger_near_budget,
    "closed_mesh": scene_closed_mesh,
    "closed_mesh_split": scene_closed_mesh_split,
    "pipeline_aligned": scene_pipeline_aligned,
    "slivers": scene_slivers,
}

SCENES += SHADOW_SCENES
BUILDERS.update({
    "shadow_fighters": scene_shadow_fighters,
    "shadow_only": scene_shadow_only,
    "shadow_only_drawn": scene_shadow_only_drawn,
    "shadow_under_opaque": scene_shadow_under_opaque,
    "shadow_coplanar": scene_shadow_coplanar,
    "shadow_coplanar_behind": scene_shadow_coplanar_behind,
    "shadow_rated_load": scene_shadow_rated_load,
})


# Script check

COMMANDS = {"reg_write": (2, None), "reg_read": (1, 1), "list_start": (0, 0), "list_data": (1, None),
            "list_end": (0, 0), "tex_data": (2, None), "sync": (0, 0), "wait_complete": (0, 0), "silent": (1, 1),
            "force_list_data": (0, None), "cut_transfer": (1, 1), "stall_sclk": (1, 1), "reset_pin": (0, 0),
            "reset_domain": (1, 1), "frames": (1, 1)}


def render_state_address(address):
    return 0x10 <= address <= 0x15 or 0x18 <= address <= 0x1B or 0x20 <= address <= 0x5F or \
        0x100 <= address <= 0x1FF


class ListCheck:
    def __init__(self):
        self.log_entries = 0
        self.pending = []
        self.needed = 0
        self.vertices = 0
        self.triangles = 0
        self.rectangles = set()
        self.error = None

    def feed(self, word):
        if self.error:
            return
        if not self.pending:
            opcode = word >> 24
            self.needed = RECORD_WORDS.get(opcode, 0)
            if self.needed == 0:
                self.error = "unknown opcode %02x" % opcode
                return
        self.pending.append(word)
        if len(self.pending) < self.needed:
            return
        words = self.pending
        self.pending = []
        opcode = words[0] >> 24
        if opcode == OP_VERTEX:
            self.vertices += 1
            if self.vertices > MAX_VERTICES:
                self.error = "vertex %d is beyond the limit of %d" % (self.vertices, MAX_VERTICES)
        elif opcode == OP_TRIANGLE:
            self.triangles += 1
            if self.triangles > MAX_TRIANGLES:
                self.error = "triangle %d is beyond the limit of %d" % (self.triangles, MAX_TRIANGLES)
            indices = (words[0] & 0x1FFF, words[1] & 0x1FFF, (words[1] >> 13) & 0x1FFF)
            for index in indices:
                if index >= self.vertices:
                    self.error = "triangle %d names vertex %d, only %d have arrived" % (
                        self.triangles - 1, index, self.vertices)
        elif opcode == OP_TEXTURE:
            fmt = words[0] & 3
            if fmt:
                block_w, block_h = Texture.BLOCK[fmt]
                width = 8 << ((words[0] >> 4) & 7)
                height = 8 << ((words[0] >> 7) & 7)
                self.rectangles.add((words[1] & 0x7FFFF, (width // block_w) * (height // block_h)))

    def live_words(self):
        words = set()
        for base, count in self.rectangles:
            for n in range(count):
                words.add((base + n) % TEXTURE_WORDS)
        return words


def check_script(path, lines_total):
    errors = []
    budget = frame_sclk(lines_total) // 4
    spent = 0
    window_start = 0
    window_waited = False
    previous_spent = 0
    written = bytearray(TEXTURE_WORDS)
    building = None
    waiting = None
    front = None
    front_live = set()
    waiting_live = set()
    irq_pending = True
    captured = False
    tail = False
    traffic = False
    first_command = None
    totals = {"lists": 0, "vertices": 0, "triangles": 0, "texture_words": 0, "syncs": 0, "frames": 0,
              "bursts": 0}

    def fail(number, text):
        errors.append("%s:%d: %s" % (path, number, text))

    # Allow half a frame to a window that opens with a sync that waits for its frame start,
    # follows a short window and closes with another such sync
    def close_window(number, closing_waits):
        nonlocal spent, window_start, previous_spent
        long_allowed = window_waited and previous_spent <= budget and closing_waits
        if spent > 2 * budget and long_allowed:
            fail(window_start, "window from here takes %d SCLK cycles, more than half a frame (%d)"
                 % (spent, 2 * budget))
        elif spent > budget and not long_allowed:
            fail(window_start, "window from here takes %d SCLK cycles, more than a quarter frame (%d)"
                 % (spent, budget))
        previous_spent = spent
        spent = 0
        window_start = number

    def frame_start():
        nonlocal front, waiting, front_live, waiting_live, captured, tail, traffic
        if waiting is not None:
            front, front_live = waiting, waiting_live
            waiting, waiting_live = None, set()
        captured = False
        tail = False
        traffic = False

    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        return ["%s: cannot read: %s" % (path, error)], totals

    for number, raw in enumerate(text, 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        name, tokens = line[0], line[1:]
        if name not in COMMANDS:
            fail(number, "unknown command '%s'" % name)
            continue
        low, high = COMMANDS[name]
        if len(tokens) < low or (high is not None and len(tokens) > high):
            fail(number, "wrong number of arguments for %s" % name)
            continue
        try:
            args = [int(token, 16) for token in tokens]
        except ValueError:
            fail(number, "argument of %s is not hexadecimal" % name)
            continue
        if first_command is None:
            first_command = name
            if name != "sync":
                fail(number, "the script must start with sync")

        cost = 0
        if name == "reg_write":
            if args[0] > 0xFFFF or any(a > 0xFFFFFFFF for a in args[1:]):
                fail(number, "reg_write value out of range")
            cost = 2 + 4 + 8 * (len(args) - 1)
            state = sum(1 for n in range(len(args) - 1) if render_state_address((args[0] + n) & 0xFFFF))
            if state and building is None:
                fail(number, "render state write outside a list under construction, which the engine refuses")
            elif state:
                building.log_entries += state
                if building.log_entries > LOG_ENTRIES:
                    fail(number, "more than %d render state writes in one list" % LOG_ENTRIES)
        elif name == "reg_read":
            cost = 2 + 4 + 16 + 8
        elif name == "list_start":
            cost = 2
            traffic = True
            if building is not None:
                fail(number, "list_start while a list is building")
            if waiting is not None:
                fail(number, "list_start while a complete list waits for its swap, which the engine refuses")
            building = ListCheck()
            totals["lists"] += 1
        elif name == "list_data":
            words = args
            cost = 2 + 8 * len(words)
            traffic = True
            totals["bursts"] += 1
            if len(words) > LIST_BURST:
                fail(number, "list_data burst of %d words, more than %d" % (len(words), LIST_BURST))
            if any(w > 0xFFFFFFFF for w in words):
                fail(number, "list word wider than 32 bits")
            if building is None:
                fail(number, "list_data outside a list")
            else:
                for word in words:
                    building.feed(word & 0xFFFFFFFF)
                if building.error:
                    fail(number, building.error)
                    building.error = None
                    building.pending = []
        elif name == "list_end":
            cost = 2
            traffic = True
            if building is None:
                fail(number, "list_end outside a list")
            else:
                if building.pending:
                    fail(number, "list ends inside a record")
                missing = [base for base, count in building.rectangles
                           if not all(written[(base + n) % TEXTURE_WORDS] for n in range(count))]
                for base in missing:
                    fail(number, "texture at word %x is used before all its words are written" % base)
                totals["vertices"] = max(totals["vertices"], building.vertices)
                totals["triangles"] = max(totals["triangles"], building.triangles)
                waiting, waiting_live = building, building.live_words()
                building = None
        elif name == "tex_data":
            words = args[1:]
            cost = 2 + 6 + 16 * len(words)
            traffic = True
            totals["bursts"] += 1
            if len(words) > TEXTURE_BURST:
                fail(number, "tex_data burst of %d words, more than %d" % (len(words), TEXTURE_BURST))
            if args[0] + len(words) > TEXTURE_WORDS:
                fail(number, "tex_data runs past the end of texture memory")
            for n in range(len(words)):
                word = (args[0] + n) % TEXTURE_WORDS
                if word in front_live or word in waiting_live:
                    fail(number, "tex_data writes word %x that a live list reads" % word)
                    break
            for n in range(len(words)):
                written[(args[0] + n) % TEXTURE_WORDS] = 1
            totals["texture_words"] += len(words)
        elif name == "wait_complete":
            if waiting is None:
                fail(number, "wait_complete without a complete list")
        elif name == "sync":
            totals["syncs"] += 1
            close_window(number, not irq_pending)
            window_waited = not irq_pending
            if not irq_pending:
                frame_start()
            irq_pending = False
        elif name == "frames":
            if args[0] == 0:
                fail(number, "frames 0 captures nothing")
            if not tail and traffic:
                fail(number, "frames after list or texture traffic without a sync")
            if front is None:
                fail(number, "frames before any list has swapped")
            for n in range(args[0]):
                if n == 0 and not tail and not captured:
                    captured = True
                else:
                    frame_start()
                    irq_pending = True
                    captured = True
            tail = True
            totals["frames"] += args[0]
            close_window(number, False)
            window_waited = False
        else:
            fail(number, "%s has no place in a scene script" % name)
        spent += cost + (TRANSFER_GAP if cost else 0)

    close_window(len(text), False)
    if building is not None:
        fail(len(text), "the script ends inside a list")
    if totals["frames"] == 0:
        fail(len(text), "the script captures no frame")
    return errors, totals


# Model results

SPAN_FIELDS = [("y", 9), ("x_first", 10), ("x_end", 10), ("id", 11), ("toon", 1), ("fog", 1), ("edge", 2),
               ("alpha", 1), ("format", 2)]


def decode_span(text):
    value = int(text, 16)
    fields = {}
    shift = 0
    for name, width in SPAN_FIELDS:
        fields[name] = (value >> shift) & ((1 << width) - 1)
        shift += width
    return fields


def read_pairs(tokens):
    return {tokens[k]: tokens[k + 1] for k in range(0, len(tokens) - 1, 2)}


class RunResult:
    def __init__(self, name, folder):
        self.name = name
        self.problems = []
        self.summary = {}
        self.captures = []
        self.frames = {}
        self.records = {}
        self.per_capture = {}
        self.slack = None
        self.read(folder)
        self.reads = self.status(folder)

    def lines_of(self, path):
        try:
            with open(path) as handle:
                return handle.read().splitlines()
        except OSError as error:
            self.problems.append("cannot read %s (%s)" % (path, error.strerror))
            return None

    def read(self, folder):
        summary = self.lines_of(os.path.join(folder, "stats.txt"))
        if summary is None:
            return
        for line in summary:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "capture" and len(tokens) == 5 and tokens[2] == "render_frame":
                self.captures.append((int(tokens[1]), int(tokens[3]), tokens[4] == "exact"))
            elif tokens[0] == "warning":
                self.summary.setdefault("warning_lines", []).append(line)
            elif len(tokens) == 2:
                self.summary[tokens[0]] = tokens[1]
            else:
                self.problems.append("unparsed summary line '%s'" % line)
        for key in ("captured_frames", "fragments_per_word", "host_errors", "warnings", "undefined_frames",
                    "spans_dropped_for_time", "max_active"):
            if key not in self.summary:
                self.problems.append("summary has no %s" % key)
        if self.summary.get("captured_frames") and int(self.summary["captured_frames"]) != len(self.captures):
            self.problems.append("summary lists %d captures for %s frames" % (len(self.captures),
                                                                               self.summary["captured_frames"]))

        # Take the smallest slack from the summary, which each ledger computes its own way
        summary_slack = self.summary.get("ledger_min_slack_ticks")
        if summary_slack not in (None, "none"):
            try:
                self.slack = int(summary_slack)
            except ValueError:
                self.problems.append("unparsed ledger_min_slack_ticks '%s'" % summary_slack)
        for line in self.lines_of(os.path.join(folder, "ledger.txt")) or []:
            tokens = line.split()
            if (summary_slack is None and tokens and tokens[0] == "span" and len(tokens) == 8
                    and tokens[6] == "0"):
                slack = int(tokens[5]) - int(tokens[4]) - LATENCY_TICKS
                self.slack = slack if self.slack is None else min(self.slack, slack)
            if tokens and tokens[0] == "frame":
                fields = read_pairs(tokens[2:])
                try:
                    self.frames[int(tokens[1])] = {key: int(value) for key, value in fields.items()}
                except ValueError:
                    self.problems.append("unparsed ledger line '%s'" % line)

        for line in self.lines_of(os.path.join(folder, "dump", "records.hex")) or []:
            tokens = line.split()
            if len(tokens) != 4:
                self.problems.append("unparsed record line")
                break
            number = int(tokens[0], 16)
            self.records[number] = self.records.get(number, 0) + 1

        for line in self.lines_of(os.path.join(folder, "dump", "spans.hex")) or []:
            tokens = line.split()
            if len(tokens) != 4:
                self.problems.append("unparsed span line")
                break
            if tokens[2] != "0":
                continue
            capture = int(tokens[0], 16)
            self.per_capture.setdefault(capture, set()).add(decode_span(tokens[3])["id"])

    def status(self, folder):
        reads = self.lines_of(os.path.join(folder, "reads.txt"))
        if reads is None or len(reads) < 5:
            self.problems.append("reads.txt lacks the five status reads")
            return None
        try:
            return [int(value, 16) for value in reads[-5:]]
        except ValueError:
            self.problems.append("a status read is not exact: %s" % " ".join(reads[-5:]))
            return None

    def metrics(self):
        best = {"drawn": 0, "records": 0}
        time_lines = []
        range_lines = []
        for capture, frame, exact in self.captures:
            if not exact:
                self.problems.append("capture %d is undefined" % capture)
            ledger = self.frames.get(frame)
            if ledger is None:
                self.problems.append("ledger has no frame %d" % frame)
                continue
            if ledger.get("time_overflow"):
                time_lines.append(ledger["time_line"])
            if ledger.get("range_overflow"):
                range_lines.append(ledger["range_line"])
            best["records"] = max(best["records"], self.records.get(ledger.get("list", -1), 0))
            best["drawn"] = max(best["drawn"], len(self.per_capture.get(capture, ())))
        best["time_line"] = min(time_lines) if time_lines else None
        best["range_line"] = min(range_lines) if range_lines else None
        return best


# Ledger constants of the specification, in ticks of 2/9 ns
LINE_TICKS = 142560
LATENCY_TICKS = 5000

RATED = ("six_per_pixel", "rot45_layers", "twelve_line", "load_p", "pipeline_aligned")
FRAGMENTS_PER_WORD = 1.73

RATED += ("shadow_rated_load",)


# A scene within the rating must keep all of its work. Beyond it, a time overflow is judged only
# where the scene names one.
def expectations(name, lines, within=True):
    expect = {"time": None if within else "any", "range": None}
    if name in RATED:
        expect["fragments_per_word"] = FRAGMENTS_PER_WORD
    if name in ("six_per_pixel", "rot45_layers"):
        expect["busiest32"] = (6.0, 6.0)
        expect["busiest_line"] = (6.0, 6.0)
        expect["least_line"] = (6.0, 6.0)
    elif name == "twelve_line":
        expect["busiest32"] = (5.5, 6.0)
        expect["busiest_line"] = (12.0, 12.0)
        expect["least_line"] = (5.0, 5.0)
    elif name in ("load_p", "pipeline_aligned"):
        expect["busiest32"] = (6.0, 6.0)
        expect["busiest_line"] = (12.0, 12.0)
        expect["least_line"] = (4.0, 4.0)
    elif name == "slivers":
        expect["records"] = MAX_TRIANGLES
        expect["active"] = ACTIVE_LIMIT
    elif name == "max_list":
        expect["records"] = MAX_TRIANGLES
        expect["drawn"] = MAX_TRIANGLES
    elif name == "over128":
        expect["range"] = over128_lines(lines)[2]
    elif name == "overload_r13":
        expect["time"] = ("from", lines // 2)
    elif name in ("over128", "ledger_near_budget"):
        expect["time"] = None
    return expect


def judge(name, result, metrics, lines, rating):
    misses = list(result.problems) + ["rating: " + problem for problem in rating.problems]
    summary = result.summary
    for key in ("host_errors", "warnings", "undefined_frames"):
        if summary.get(key, "0") != "0":
            misses.append("%s is %s" % (key, summary.get(key)))
    expect = expectations(name, lines, rating.within)
    if result.reads is not None:
        error = result.reads[0]
        wanted = (0x10 if expect["range"] is not None else 0) | (0x20 if expect["time"] is not None else 0)
        if expect["time"] == "any":
            error = (error & ~0x20) | (0x20 if metrics["time_line"] is not None else 0)
            wanted = (wanted & ~0x20) | (0x20 if metrics["time_line"] is not None else 0)
        if error != wanted:
            misses.append("ERROR reads %x, expected %x" % (error, wanted))
    if expect["time"] is None and metrics["time_line"] is not None:
        misses.append("time overflow from line %d" % metrics["time_line"])
    if expect["time"] not in (None, "any"):
        if metrics["time_line"] is None:
            misses.append("no time overflow")
        elif metrics["time_line"] < expect["time"][1]:
            misses.append("time overflow from line %d, before line %d" % (metrics["time_line"], expect["time"][1]))
    if expect["range"] is None and metrics["range_line"] is not None:
        misses.append("range overflow from line %d" % metrics["range_line"])
    if expect["range"] is not None and metrics["range_line"] != expect["range"]:
        misses.append("range overflow first line %s, expected %d" % (metrics["range_line"], expect["range"]))
    if "fragments_per_word" in expect:
        try:
            ratio = float(summary.get("fragments_per_word", "none"))
        except ValueError:
            ratio = 0.0
        if ratio < expect["fragments_per_word"]:
            misses.append("%s fragments per word, below %.2f" % (summary.get("fragments_per_word"),
                                                                 expect["fragments_per_word"]))
    offered = {"busiest32": rating.busiest32, "busiest_line": rating.busiest_line,
               "least_line": rating.quietest_line}
    for key in ("busiest32", "busiest_line", "least_line"):
        if key in expect and offered[key] is not None:
            low, high = expect[key]
            if not low - 0.005 <= offered[key] <= high + 0.005:
                misses.append("%s is %.3f, outside %.2f to %.2f" % (key, offered[key], low, high))
    for key in ("records", "drawn"):
        if key in expect and metrics[key] != expect[key]:
            misses.append("%s is %d, expected %d" % (key, metrics[key], expect[key]))
    if "active" in expect and rating.active != expect["active"]:
        misses.append("%s polygons active at most, expected %d" % (rating.active, expect["active"]))
    return misses


def collect(runs, names, out_path, lines, command, results_path=None):
    rows = []
    verdicts = []
    for name in names:
        folder = os.path.join(runs, name)
        result = RunResult(name, folder)
        metrics = result.metrics()
        rating = scene_rating.Rating(folder, lines)
        misses = judge(name, result, metrics, lines, rating)
        verdicts.append((name, misses))
        summary = result.summary
        rated = rating.quietest_line is not None
        rows.append([name, summary.get("captured_frames", "?"), str(metrics["records"]), str(metrics["drawn"]),
                     "%.2f" % rating.busiest32 if rated else "?",
                     "%.2f (%d)" % (rating.busiest_line, rating.line) if rated else "?",
                     "%.2f" % rating.quietest_line if rated else "?",
                     summary.get("fragments_per_word", "?"), summary.get("max_active", "?"),
                     "yes" if rating.within else "no" if rated else "?",
                     summary.get("spans_dropped_for_time", "?"),
                     "-" if result.slack is None else "%.2f" % (result.slack / float(LINE_TICKS)),
                     "none" if metrics["time_line"] is None else "line %d" % metrics["time_line"],
                     "none" if metrics["range_line"] is None else "line %d" % metrics["range_line"],
                     "ok" if not misses else "MISS"])
        print("scene-stats: %s %s" % (name, "ok" if not misses else "MISS: " + "; ".join(misses)))
        print("scene-stats: %s %s" % (name, rating.describe()))

    header = ["scene", "frames", "records", "drawn", "frag/px 32", "frag/px line (y)", "frag/px min", "frag/word",
              "active", "rated", "dropped", "slack", "time overflow", "range overflow", "check"]
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    text = ["Scene set, bit-exact model, %d visible lines" % lines, "run: %s" % command, ""]
    text.append("  ".join(cell.ljust(widths[k]) for k, cell in enumerate(header)).rstrip())
    text.append("  ".join("-" * w for w in widths))
    for row in rows:
        text.append("  ".join(cell.ljust(widths[k]) for k, cell in enumerate(row)).rstrip())
    text.append("")
    for name, misses in verdicts:
        for miss in misses:
            text.append("miss: %s: %s" % (name, miss))
    failed = sum(1 for _, misses in verdicts if misses)
    text.append("%d passed, %d failed" % (len(verdicts) - failed, failed))
    folder = os.path.dirname(out_path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("scene-stats: %d passed, %d failed, table in %s" % (len(verdicts) - failed, failed, out_path))

    # Write one verdict line per scene for the listed-miss check
    if results_path:
        with open(results_path, "w") as handle:
            for name, misses in verdicts:
                handle.write("scene-stats: %s %s\n" % ("FAIL" if misses else "pass", name))
    return SCENES_MISSED if failed else 0


# Find the heaviest lower half of ledger_near_budget that the model's ledger keeps whole
def tune_near_budget(model, lines, lines_total, folder):
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "ledger_near_budget.hs")
    out = os.path.join(folder, "run", "ledger_near_budget")

    def trial(load):
        NEAR_BUDGET_LAYERS[lines] = load
        with open(script, "w") as handle:
            handle.write(scene_ledger_near_budget(lines, lines_total).host.output())
        os.makedirs(out, exist_ok=True)
        command = [model, "--script", script, "--out", out, "--dump", os.path.join(out, "dump"), "--stats",
                   "--lines", str(lines), "--lines-total", str(lines_total)]
        with open(os.path.join(out, "stats.txt"), "w") as handle:
            subprocess.run(command, stdout=handle, check=True)
        result = RunResult("ledger_near_budget", out)
        dropped = int(result.summary.get("spans_dropped_for_time", "-1"))
        if dropped < 0 or result.slack is None or result.problems:
            raise RuntimeError("model run with %.4f layers gave no usable ledger" % load)
        print("tune: %.4f layers, %d spans dropped, smallest slack %.3f line periods"
              % (load, dropped, result.slack / float(LINE_TICKS)))
        return dropped == 0, result.slack

    low, high = 1.0, float(OVERLOAD_LAYERS)
    kept, slack = trial(low)
    if not kept or trial(high)[0]:
        raise RuntimeError("the search range does not bracket the first drop")
    while high - low > 0.001:
        middle = round((low + high) / 2, 4)
        kept, trial_slack = trial(middle)
        if kept:
            low, slack = middle, trial_slack
        else:
            high = middle
    print("tune: NEAR_BUDGET_LAYERS %d: %.4f, smallest slack %.3f line periods"
          % (lines, low, slack / float(LINE_TICKS)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scene set host scripts")
    parser.add_argument("scenes", nargs="*", help="scene names, or script files with --check")
    parser.add_argument("--lines", type=int, default=480, help="visible lines LINES")
    parser.add_argument("--lines-total", type=int, help="lines per frame, LINES + 45 by default")
    parser.add_argument("--out-dir", default=".", help="folder for the generated scripts")
    parser.add_argument("--check", action="store_true", help="check the named script files")
    parser.add_argument("--collect", metavar="RUNS", help="tabulate model runs found in RUNS/<scene>")
    parser.add_argument("--table", metavar="FILE", help="table written by --collect")
    parser.add_argument("--command", default="make scene-stats", help="run named in the table")
    parser.add_argument("--results", metavar="FILE", help="verdict lines written by --collect")
    parser.add_argument("--list", action="store_true", help="print the scene names")
    parser.add_argument("--tune", metavar="MODEL", help="search the ledger_near_budget load with MODEL")
    args = parser.parse_args()
    lines_total = args.lines_total if args.lines_total else args.lines + 45
    if not 2 <= args.lines <= 480 or lines_total - args.lines < 34:
        parser.error("need 2 <= LINES <= 480 and LINES_TOTAL - LINES >= 34")

    if args.list:
        print("\n".join(SCENES))
        return 0

    if args.tune:
        return tune_near_budget(args.tune, args.lines, lines_total, os.path.join(args.out_dir, "tune"))

    if args.check:
        if not args.scenes:
            parser.error("--check needs script files")
        failed = 0
        for path in args.scenes:
            errors, totals = check_script(path, lines_total)
            for error in errors:
                print("check: " + error)
            state = "ok" if not errors else "%d errors" % len(errors)
            print("check: %s %s: %d lists, %d vertices, %d triangles, %d texture words, %d bursts, %d syncs, "
                  "%d frames" % (path, state, totals["lists"], totals["vertices"], totals["triangles"],
                                 totals["texture_words"], totals["bursts"], totals["syncs"], totals["frames"]))
            failed += 1 if errors else 0
        print("check: %d passed, %d failed" % (len(args.scenes) - failed, failed))
        return 1 if failed else 0

    names = args.scenes or SCENES
    unknown = [name for name in names if name not in BUILDERS]
    if unknown:
        parser.error("unknown scene %s" % ", ".join(unknown))

    if args.collect:
        if not args.table:
            parser.error("--collect needs --table")
        return collect(args.collect, names, args.table, args.lines, args.command, args.results)

    os.makedirs(args.out_dir, exist_ok=True)
    for name in names:
        scene = BUILDERS[name](args.lines, lines_total)
        path = os.path.join(args.out_dir, name + ".hs")
        with open(path, "w") as handle:
            handle.write(scene.host.output())
        print("scenegen: %s, %d lines of script" % (path, len(scene.host.text)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
