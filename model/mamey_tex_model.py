#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from dataclasses import dataclass

LATTICE_SIZE = 9
VERTEX_COUNT = LATTICE_SIZE ** 3
BANK_COUNT = 8
BANK_WORDS = 256
LATTICE_WORDS = 128
BANK_VERTICES = (125, 100, 100, 80, 100, 80, 80, 64)

REG_MAT0_COEF = 0x000
REG_MAT0_IOFF = 0x009
REG_MAT0_OOFF = 0x00C
REG_MAT1_COEF = 0x010
REG_MAT1_IOFF = 0x019
REG_MAT1_OOFF = 0x01C
REG_CONTROL = 0x020
REG_LATTICE_INDEX = 0x021
REG_LATTICE_DATA = 0x022
MATRIX_BASE = (REG_MAT0_COEF, REG_MAT1_COEF)

OP_WRITE = 0
OP_READ = 1
OP_RESPONSE = 2
OP_BUSY = 3

# 10-bit narrow range spans, in 12-bit code units
LUMA_SPAN = (940 - 64) * 4
CHROMA_SPAN = (960 - 64) * 4

STANDARDS = {
    "BT.709": (0.2126, 0.0722),
    "BT.2020": (0.2627, 0.0593),
}
RESET_STANDARD = ("BT.709", "BT.2020")
RESET_COEFFICIENTS = (
    ((4787, 0, 7370), (4787, -877, -2191), (4787, 8684, 0)),
    ((4787, 0, 6901), (4787, -770, -2674), (4787, 8805, 0)),
)
RESET_IOFF = (256, 2048, 2048)
RESET_OOFF = (0, 0, 0)

WORD48 = (1 << 48) - 1


def field_width(reg):
    for base in MATRIX_BASE:
        offset = reg - base
        if 0 <= offset < 9:
            return 16
        if 9 <= offset < 12:
            return 12
        if 12 <= offset < 15:
            return 13
    return {REG_CONTROL: 2, REG_LATTICE_INDEX: 13, REG_LATTICE_DATA: 48}.get(reg, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reset_registers():
    registers = {}
    for matrix_set, base in enumerate(MATRIX_BASE):
        for i in range(3):
            for j in range(3):
                registers[base + 3 * i + j] = RESET_COEFFICIENTS[matrix_set][i][j] & 0xFFFF
        for j in range(3):
            registers[base + 9 + j] = RESET_IOFF[j]
        for i in range(3):
            registers[base + 12 + i] = RESET_OOFF[i] & 0x1FFF
    registers[REG_CONTROL] = 0
    registers[REG_LATTICE_INDEX] = 0
    return registers


# texel and sample words

@dataclass
class Texel:
    y: int
    cb: tuple
    cr: tuple
    phase_h: int
    phase_v: int
    u: int
    v: int
    pos: int
    tag: int

    @classmethod
    def unpack(cls, word):
        return cls(
            y=word & 0x3FF,
            cb=tuple((word >> (10 + 10 * n)) & 0x3FF for n in range(4)),
            cr=tuple((word >> (50 + 10 * n)) & 0x3FF for n in range(4)),
            phase_h=(word >> 90) & 3,
            phase_v=(word >> 92) & 3,
            u=(word >> 94) & 0xFF,
            v=(word >> 102) & 0xFF,
            pos=(word >> 110) & 3,
            tag=(word >> 112) & 0xFFFF,
        )

    def pack(self):
        word = self.y & 0x3FF
        for n in range(4):
            word |= (self.cb[n] & 0x3FF) << (10 + 10 * n)
            word |= (self.cr[n] & 0x3FF) << (50 + 10 * n)
        word |= (self.phase_h & 3) << 90
        word |= (self.phase_v & 3) << 92
        word |= (self.u & 0xFF) << 94
        word |= (self.v & 0xFF) << 102
        word |= (self.pos & 3) << 110
        word |= (self.tag & 0xFFFF) << 112
        return word


def sample_word(color, tag):
    return color[0] | (color[1] << 16) | (color[2] << 32) | ((tag & 0xFFFF) << 48)


def split_sample(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF), (word >> 48) & 0xFFFF


def vertex_word(color):
    return color[0] | (color[1] << 16) | (color[2] << 32)


def split_vertex(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF)


# chroma reconstruction

def chroma_weights(phase_h, phase_v):
    return ((4 - phase_h) * (4 - phase_v), phase_h * (4 - phase_v), (4 - phase_h) * phase_v, phase_h * phase_v)


def reconstruct(texel):
    weights = chroma_weights(texel.phase_h, texel.phase_v)
    cb12 = (sum(w * c for w, c in zip(weights, texel.cb)) + 2) >> 2
    cr12 = (sum(w * c for w, c in zip(weights, texel.cr)) + 2) >> 2
    return (texel.y << 2, cb12, cr12)


# color matrix

@dataclass
class MatrixSet:
    coef: tuple
    ioff: tuple
    ooff: tuple


def matrix_set_from(registers, matrix_set):
    base = MATRIX_BASE[matrix_set]
    coef = tuple(tuple(signed(registers[base + 3 * i + j], 16) for j in range(3)) for i in range(3))
    ioff = tuple(registers[base + 9 + j] & 0xFFF for j in range(3))
    ooff = tuple(signed(registers[base + 12 + i], 13) for i in range(3))
    return MatrixSet(coef, ioff, ooff)


def convert(ycc, matrix):
    x = [ycc[j] - matrix.ioff[j] for j in range(3)]
    out = []
    for i in range(3):
        total = sum(matrix.coef[i][j] * x[j] for j in range(3))
        out.append(min(4095, max(0, ((total + 2048) >> 12) + matrix.ooff[i])))
    return tuple(out)


# banking

def bank_of(r, g, b):
    return 4 * (b & 1) + 2 * (g & 1) + (r & 1)


def half_index(x):
    return (x + 1) // 2 if x % 2 == 0 else x // 2


def axis_count(x):
    return 5 if x % 2 == 0 else 4


def bank_address(r, g, b):
    nr = axis_count(r)
    ng = axis_count(g)
    return half_index(r) + nr * half_index(g) + nr * ng * half_index(b)


def sram_address(lattice, r, g, b):
    return LATTICE_WORDS * lattice + bank_address(r, g, b)


def cell_parity(cell):
    return bank_of(*cell)


def corner_vertex(cell, corner):
    return (cell[0] + (corner & 1), cell[1] + ((corner >> 1) & 1), cell[2] + ((corner >> 2) & 1))


def corner_bank(cell, corner):
    return corner ^ cell_parity(cell)


def vertex_switch(bank_words, cell):
    stage = list(bank_words)
    for level, axis in enumerate(cell):
        if axis & 1:
            stage = [stage[index ^ (1 << level)] for index in range(BANK_COUNT)]
    return stage


def gather_addresses(cell, lattice):
    addresses = [0] * BANK_COUNT
    for bank in range(BANK_COUNT):
        vertex = corner_vertex(cell, bank ^ cell_parity(cell))
        addresses[bank] = sram_address(lattice, *vertex)
    return addresses


def split_color(rgb, weight_bits):
    cell = tuple(c >> 9 for c in rgb)
    fraction = tuple((c & 0x1FF) >> (9 - weight_bits) for c in rgb)
    return cell, fraction


# tetrahedral interpolation

def fraction_order(fraction):
    return sorted(range(3), key=lambda axis: (-fraction[axis], axis))


def tetrahedral(cube, fraction, weight_bits, order=None):
    if order is None:
        order = fraction_order(fraction)
    f1, f2, f3 = (fraction[axis] for axis in order)
    corner_a = 1 << order[0]
    corner_b = corner_a | (1 << order[1])
    c000, ca, cb, c111 = cube[0], cube[corner_a], cube[corner_b], cube[7]
    color = []
    for k in range(3):
        total = (c000[k] << weight_bits) + f1 * (ca[k] - c000[k]) + f2 * (cb[k] - ca[k]) + f3 * (c111[k] - cb[k])
        color.append((total + (1 << (weight_bits - 1))) >> weight_bits)
    return tuple(color)


# quad filter

def filter_weight(u, v, pos):
    cu = 256 - u
    cv = 256 - v
    return (cu * cv, u * cv, cu * v, u * v)[pos]


class QuadFilter:
    def __init__(self):
        self.sums = [0, 0, 0]
        self.count = 0

    def clear(self):
        self.sums = [0, 0, 0]
        self.count = 0

    def add(self, color, u, v, pos, tag):
        weight = filter_weight(u, v, pos)
        for k in range(3):
            self.sums[k] += weight * color[k]
        self.count += 1
        if pos != 3:
            return None
        sample = tuple(min(65535, (total + 32768) >> 16) for total in self.sums)
        self.clear()
        return sample_word(sample, tag)


# ring words

def ring_word(op, node, reg, data):
    return ((op & 3) << 62) | ((node & 15) << 58) | ((reg & 0x3FF) << 48) | (data & WORD48)


def split_ring_word(word):
    return (word >> 62) & 3, (word >> 58) & 15, (word >> 48) & 0x3FF, word & WORD48


def next_lattice_index(index):
    # the incremented coordinate is compared with 9 before any 4-bit wrap, so 15 returns to 0 and carries
    coords = [index & 15, (index >> 4) & 15, (index >> 8) & 15]
    for axis in range(3):
        coords[axis] += 1
        if coords[axis] < LATTICE_SIZE:
            break
        coords[axis] = 0
    return (index & 0x1000) | coords[0] | (coords[1] << 4) | (coords[2] << 8)


# the block

@dataclass
class TexelTrace:
    texel: Texel
    ycc: tuple
    matrix_set: int
    rgb: tuple
    lattice: int
    cell: tuple
    fraction: tuple
    addresses: list
    cube: list
    color: tuple
    weight: int
    sample: object


class MameyTex:
    def __init__(self, weight_bits=9):
        if weight_bits not in range(6, 10):
            raise ValueError("WEIGHT_BITS must be 6 to 9")
        self.weight_bits = weight_bits
        self.banks = [[None] * BANK_WORDS for _ in range(BANK_COUNT)]
        self.quad = QuadFilter()
        self.registers = reset_registers()
        self.index_written = False

    def core_reset(self):
        self.registers = reset_registers()
        self.index_written = False
        self.quad.clear()

    # sram

    def bank_read(self, bank, address):
        word = self.banks[bank][address]
        if word is None:
            raise LookupError(f"bank {bank} address {address} read before it was written")
        return word

    def load_lattice(self, lattice, vertices):
        for index, color in enumerate(vertices):
            r, g, b = index % 9, (index // 9) % 9, index // 81
            self.banks[bank_of(r, g, b)][sram_address(lattice, r, g, b)] = vertex_word(color)

    def vertex(self, lattice, r, g, b):
        return split_vertex(self.bank_read(bank_of(r, g, b), sram_address(lattice, r, g, b)))

    # registers

    def data_access(self, write_data=None):
        # a data access before the first index write since reset is refused
        if not self.index_written:
            return None
        index = self.registers[REG_LATTICE_INDEX]
        r, g, b, lattice = index & 15, (index >> 4) & 15, (index >> 8) & 15, (index >> 12) & 1
        result = 0
        if max(r, g, b) < LATTICE_SIZE:
            bank = bank_of(r, g, b)
            address = sram_address(lattice, r, g, b)
            if write_data is None:
                result = self.bank_read(bank, address)
            else:
                self.banks[bank][address] = write_data & WORD48
        self.registers[REG_LATTICE_INDEX] = next_lattice_index(index)
        return result

    def write(self, reg, data):
        reg &= 0x3FF
        data &= WORD48
        if reg == REG_LATTICE_DATA:
            if self.data_access(data) is None:
                return None
        elif reg in self.registers:
            if reg == REG_LATTICE_INDEX:
                self.index_written = True
            self.registers[reg] = data & ((1 << field_width(reg)) - 1)
        return data

    def read(self, reg):
        reg &= 0x3FF
        if reg == REG_LATTICE_DATA:
            return self.data_access()
        return self.registers.get(reg, 0)

    def answer(self, request, node_id):
        op, node, reg, data = split_ring_word(request)
        if op not in (OP_WRITE, OP_READ) or node != node_id:
            return request
        result = self.write(reg, data) if op == OP_WRITE else self.read(reg)
        if result is None:
            return ring_word(OP_BUSY, node, reg, data)
        return ring_word(OP_RESPONSE, node_id, reg, result)

    # texel path

    def trace(self, word):
        texel = Texel.unpack(word)
        control = self.registers[REG_CONTROL]
        matrix_set = control & 1
        lattice = (control >> 1) & 1

        ycc = reconstruct(texel)
        rgb = convert(ycc, matrix_set_from(self.registers, matrix_set))
        cell, fraction = split_color(rgb, self.weight_bits)

        addresses = gather_addresses(cell, lattice)
        bank_words = [self.bank_read(bank, addresses[bank]) for bank in range(BANK_COUNT)]
        cube = [split_vertex(word) for word in vertex_switch(bank_words, cell)]
        color = tetrahedral(cube, fraction, self.weight_bits)

        sample = self.quad.add(color, texel.u, texel.v, texel.pos, texel.tag)
        weight = filter_weight(texel.u, texel.v, texel.pos)
        return TexelTrace(texel, ycc, matrix_set, rgb, lattice, cell, fraction, addresses, cube, color, weight, sample)

    def texel(self, word):
        return self.trace(word).sample

    def run(self, events):
        samples = []
        responses = []
        for event in events:
            kind = event[0]
            if kind == "texel":
                sample = self.texel(event[1])
                if sample is not None:
                    samples.append(sample)
            elif kind == "write":
                responses.append(self.write(event[1], event[2]))
            elif kind == "read":
                responses.append(self.read(event[1]))
            elif kind == "core_reset":
                self.core_reset()
            else:
                raise ValueError(f"unknown event {kind}")
        return samples, responses


# standard conversions

def standard_matrix(kr, kb):
    kg = 1 - kr - kb
    return (
        (1.0, 0.0, 2 * (1 - kr)),
        (1.0, -2 * kb * (1 - kb) / kg, -2 * kr * (1 - kr) / kg),
        (1.0, 2 * (1 - kb), 0.0),
    )


def scaled_coefficients(kr, kb):
    scale = (4095 / LUMA_SPAN, 4095 / CHROMA_SPAN, 4095 / CHROMA_SPAN)
    return tuple(tuple(value * scale[j] * 4096 for j, value in enumerate(row)) for row in standard_matrix(kr, kb))


def narrow_range_codes(rgb, kr, kb):
    # full-range r, g, b in 0..1 to rounded 10-bit narrow-range y, cb, cr
    kg = 1 - kr - kb
    luma = kr * rgb[0] + kg * rgb[1] + kb * rgb[2]
    y = 64 + 876 * luma
    cb = 512 + 896 * (rgb[2] - luma) / (2 * (1 - kb))
    cr = 512 + 896 * (rgb[0] - luma) / (2 * (1 - kr))
    return tuple(min(1023, max(0, int(value + 0.5))) for value in (y, cb, cr))


def flat_texel(y, cb, cr, **fields):
    return Texel(y=y, cb=(cb,) * 4, cr=(cr,) * 4, phase_h=fields.get("phase_h", 0),
                 phase_v=fields.get("phase_v", 0), u=fields.get("u", 0), v=fields.get("v", 0),
                 pos=fields.get("pos", 0), tag=fields.get("tag", 0))


# self-check

class Checker:
    def __init__(self):
        self.count = 0
        self.failures = []

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)


def check_reset_formats(checker):
    registers = reset_registers()
    largest = 0
    for matrix_set, name in enumerate(RESET_STANDARD):
        kr, kb = STANDARDS[name]
        exact = scaled_coefficients(kr, kb)
        matrix = matrix_set_from(registers, matrix_set)
        for i in range(3):
            for j in range(3):
                value = RESET_COEFFICIENTS[matrix_set][i][j]
                checker.expect(-32768 <= value <= 32767, f"{name} c[{i}][{j}] = {value} outside s3.12")
                checker.expect(matrix.coef[i][j] == value, f"{name} c[{i}][{j}] reset register reads {matrix.coef[i][j]}")
                checker.expect(round(exact[i][j]) == value,
                               f"{name} c[{i}][{j}] = {value}, standard gives {exact[i][j]:.3f}")
                checker.expect(abs(abs(exact[i][j] % 1) - 0.5) > 0.01, f"{name} c[{i}][{j}] too close to a rounding tie")
                largest = max(largest, abs(value))
        for j in range(3):
            checker.expect(0 <= RESET_IOFF[j] < 4096, f"ioff[{j}] outside 12 bits")
            checker.expect(matrix.ioff[j] == RESET_IOFF[j], f"{name} ioff[{j}] reset register")
        for i in range(3):
            checker.expect(-4096 <= RESET_OOFF[i] < 4096, f"ooff[{i}] outside 13 bits signed")
            checker.expect(matrix.ooff[i] == RESET_OOFF[i], f"{name} ooff[{i}] reset register")
    checker.expect(largest / 4096 < 4.0, f"largest gain {largest / 4096:.3f} not well inside s3.12")
    checker.expect(registers[REG_CONTROL] == 0 and registers[REG_LATTICE_INDEX] == 0, "control or index reset")
    checker.expect(RESET_IOFF == (64 * 4, 512 * 4, 512 * 4), "input offsets are not the narrow-range black and zero")

    # widest possible sum of a row must fit the datapath without wrapping
    worst = max(sum(abs(c) for c in row) for rows in RESET_COEFFICIENTS for row in rows) * 4095
    checker.expect(worst < (1 << 31), "row sum exceeds 32 bits")


def check_primaries(checker):
    model = MameyTex()
    for matrix_set, name in enumerate(RESET_STANDARD):
        kr, kb = STANDARDS[name]
        matrix = matrix_set_from(model.registers, matrix_set)
        for corner in range(8):
            ideal = ((corner & 1), (corner >> 1) & 1, (corner >> 2) & 1)
            codes = narrow_range_codes(ideal, kr, kb)
            rgb = convert(reconstruct(flat_texel(*codes)), matrix)
            error = max(abs(rgb[k] - 4095 * ideal[k]) for k in range(3))
            checker.expect(error <= 8, f"{name} corner {ideal} codes {codes} gives {rgb}")

        # pure blue with the top chroma code must reach the top of B, not wrap
        if name == "BT.709":
            rgb = convert(reconstruct(flat_texel(127, 960, 471)), matrix)
            checker.expect(rgb[2] >= 4088 and rgb[0] == 0, f"{name} pure blue gives {rgb}")

        checker.expect(convert(reconstruct(flat_texel(940, 512, 512)), matrix) == (4095,) * 3, f"{name} white")
        checker.expect(convert(reconstruct(flat_texel(64, 512, 512)), matrix) == (0,) * 3, f"{name} black")
        checker.expect(convert(reconstruct(flat_texel(502, 512, 512)), matrix) == (2048,) * 3, f"{name} grey")
        checker.expect(convert(reconstruct(flat_texel(1023, 1023, 1023)), matrix)[0] == 4095, f"{name} code 1023")
        checker.expect(convert(reconstruct(flat_texel(0, 0, 0)), matrix)[0] == 0, f"{name} code 0")


def check_chroma(checker):
    base = dict(y=100, cb=(100, 200, 300, 400), cr=(1023, 1023, 1023, 1023), u=0, v=0, pos=0, tag=0)
    checker.expect(reconstruct(Texel(phase_h=0, phase_v=0, **base)) == (400, 400, 4092), "chroma phase 0")
    checker.expect(reconstruct(Texel(phase_h=2, phase_v=2, **base))[1] == 1000, "chroma centre")
    checker.expect(reconstruct(Texel(phase_h=1, phase_v=0, **base))[1] == 500, "chroma quarter")
    checker.expect(reconstruct(Texel(phase_h=3, phase_v=3, **base))[1] == 1300, "chroma three quarters")
    odd = dict(base, cb=(2, 0, 0, 0), cr=(0, 0, 0, 1))
    checker.expect(reconstruct(Texel(phase_h=1, phase_v=1, **odd))[1:] == (5, 0), "chroma rounds half up")
    checker.expect(reconstruct(Texel(phase_h=3, phase_v=2, **odd))[2] == 2, "chroma rounds 1.5 up")
    for phase_h in range(4):
        for phase_v in range(4):
            checker.expect(sum(chroma_weights(phase_h, phase_v)) == 16, "chroma weights sum")
            flat = flat_texel(7, 513, 1023, phase_h=phase_h, phase_v=phase_v)
            checker.expect(reconstruct(flat) == (28, 2052, 4092), f"flat chroma at phase {phase_h},{phase_v}")

    word = Texel(y=0x2AB, cb=(1, 2, 3, 0x3FF), cr=(0x155, 6, 7, 8), phase_h=2, phase_v=1, u=0xA5, v=0x3C,
                 pos=3, tag=0xBEEF).pack()
    checker.expect(Texel.unpack(word).pack() == word, "texel pack round trip")
    checker.expect(word & 0x3FF == 0x2AB and (word >> 40) & 0x3FF == 0x3FF and (word >> 50) & 0x3FF == 0x155,
                   "texel field positions")
    checker.expect((word >> 112) == 0xBEEF and (word >> 110) & 3 == 3 and (word >> 94) & 0xFF == 0xA5,
                   "texel sideband positions")


def check_matrix_formats(checker):
    model = MameyTex()
    model.write(REG_MAT0_OOFF, -4096 & 0x1FFF)
    model.write(REG_MAT0_OOFF + 1, 4095)
    model.write(REG_MAT0_OOFF + 2, -100 & 0x1FFF)
    matrix = matrix_set_from(model.registers, 0)
    checker.expect(matrix.ooff == (-4096, 4095, -100), f"ooff sign {matrix.ooff}")
    rgb = convert(reconstruct(flat_texel(940, 512, 512)), matrix)
    checker.expect(rgb == (0, 4095, 3995), f"ooff applied after the shift {rgb}")

    model.write(REG_MAT1_COEF, 0x8000)
    model.write(REG_MAT1_COEF + 1, 0)
    model.write(REG_MAT1_COEF + 2, 0)
    model.write(REG_MAT1_IOFF, 0)
    matrix = matrix_set_from(model.registers, 1)
    checker.expect(matrix.coef[0][0] == -32768, "coefficient sign")
    checker.expect(convert((4092, 0, 0), matrix)[0] == 0, "most negative gain clamps to 0")
    model.write(REG_MAT1_COEF, 0x7FFF)
    matrix = matrix_set_from(model.registers, 1)
    checker.expect(convert((1, 0, 0), matrix)[0] == 8, "largest gain, one code")
    checker.expect(convert((4092, 0, 0), matrix)[0] == 4095, "largest gain clamps to 4095")

    # rounding is half up, floor for negative values
    model.write(REG_MAT1_COEF, 2048)
    matrix = matrix_set_from(model.registers, 1)
    checker.expect(convert((1, 0, 0), matrix)[0] == 1 and convert((3, 0, 0), matrix)[0] == 2, "half rounds up")
    model.write(REG_MAT1_COEF, -2048 & 0xFFFF)
    model.write(REG_MAT1_OOFF, 10)
    matrix = matrix_set_from(model.registers, 1)
    checker.expect(convert((1, 0, 0), matrix)[0] == 10 and convert((3, 0, 0), matrix)[0] == 9, "negative half")


def check_banking(checker):
    papers = (
        lambda r, g, b: (r + 1) // 2 + 5 * ((g + 1) // 2) + 25 * ((b + 1) // 2),
        lambda r, g, b: r // 2 + 4 * ((g + 1) // 2) + 20 * ((b + 1) // 2),
        lambda r, g, b: (r + 1) // 2 + 5 * (g // 2) + 20 * ((b + 1) // 2),
        lambda r, g, b: r // 2 + 4 * (g // 2) + 16 * ((b + 1) // 2),
        lambda r, g, b: (r + 1) // 2 + 5 * ((g + 1) // 2) + 25 * (b // 2),
        lambda r, g, b: r // 2 + 4 * ((g + 1) // 2) + 20 * (b // 2),
        lambda r, g, b: (r + 1) // 2 + 5 * (g // 2) + 20 * (b // 2),
        lambda r, g, b: r // 2 + 4 * (g // 2) + 16 * (b // 2),
    )
    used = [set() for _ in range(BANK_COUNT)]
    for r in range(9):
        for g in range(9):
            for b in range(9):
                bank = bank_of(r, g, b)
                address = bank_address(r, g, b)
                checker.expect(address == papers[bank](r, g, b), f"vertex {r},{g},{b} address differs from eq. {18 + bank}")
                checker.expect(address not in used[bank], f"vertex {r},{g},{b} collides in bank {bank}")
                used[bank].add(address)
    for bank in range(BANK_COUNT):
        count = len(used[bank])
        checker.expect(count == BANK_VERTICES[bank], f"bank {bank} holds {count} vertices")
        checker.expect(used[bank] == set(range(count)), f"bank {bank} addresses not dense")
        checker.expect(LATTICE_WORDS + count <= BANK_WORDS, f"bank {bank} cannot hold two lattices")

    for cr in range(8):
        for cg in range(8):
            for cb in range(8):
                cell = (cr, cg, cb)
                banks = [corner_bank(cell, corner) for corner in range(8)]
                checker.expect(sorted(banks) == list(range(8)), f"cell {cell} corners share a bank")
                addresses = gather_addresses(cell, 1)
                switched = vertex_switch(list(range(8)), cell)
                for corner in range(8):
                    vertex = corner_vertex(cell, corner)
                    bank = banks[corner]
                    checker.expect(bank == bank_of(*vertex), f"cell {cell} corner {corner} bank rule")
                    checker.expect(addresses[bank] == 128 + bank_address(*vertex), f"cell {cell} corner {corner} address")
                    checker.expect(switched[corner] == bank, f"cell {cell} corner {corner} switch")


def check_tetrahedral(checker):
    rng = random.Random(1)
    for weight_bits in range(6, 10):
        top = (1 << weight_bits) - 1
        for _ in range(300):
            cube = [tuple(rng.randrange(65536) for _ in range(3)) for _ in range(8)]
            checker.expect(tetrahedral(cube, (0, 0, 0), weight_bits) == cube[0], f"W={weight_bits} zero fractions")
            fraction = tuple(rng.randrange(top + 1) for _ in range(3))
            color = tetrahedral(cube, fraction, weight_bits)
            order = fraction_order(fraction)
            corners = (0, 1 << order[0], (1 << order[0]) | (1 << order[1]), 7)
            for k in range(3):
                values = [cube[c][k] for c in corners]
                checker.expect(min(values) <= color[k] <= max(values), f"W={weight_bits} result outside its vertices")

            # equal fractions in any order give the same result
            for tied in ((fraction[0], fraction[0], fraction[2]), (fraction[1], fraction[2], fraction[1]),
                         (fraction[2],) * 3):
                results = {tetrahedral(cube, tied, weight_bits, order=list(order))
                           for order in itertools.permutations(range(3))
                           if tied[order[0]] >= tied[order[1]] >= tied[order[2]]}
                checker.expect(len(results) == 1, f"W={weight_bits} result depends on the order of equal fractions")

            white = [(65535,) * 3] * 8
            checker.expect(tetrahedral(white, fraction, weight_bits) == (65535,) * 3, f"W={weight_bits} white")

        # a linear lattice is reproduced exactly
        base = (1000, 0, 100)
        step = (4096, 8000, 7000)
        model = MameyTex(weight_bits)
        model.load_lattice(0, [tuple(base[k] + step[k] * (i // 9 ** k % 9) for k in range(3))
                               for i in range(VERTEX_COUNT)])
        for _ in range(200):
            rgb = tuple(rng.randrange(4096) for _ in range(3))
            cell, fraction = split_color(rgb, weight_bits)
            addresses = gather_addresses(cell, 0)
            cube = [split_vertex(word) for word in vertex_switch(
                [model.bank_read(bank, addresses[bank]) for bank in range(8)], cell)]
            color = tetrahedral(cube, fraction, weight_bits)
            expected = tuple(base[k] + step[k] * (rgb[k] >> 9)
                             + ((step[k] * ((rgb[k] & 0x1FF) >> (9 - weight_bits)) + (1 << (weight_bits - 1))) >> weight_bits)
                             for k in range(3))
            checker.expect(color == expected, f"W={weight_bits} linear lattice at {rgb}: {color} != {expected}")

    # one hand-worked case, W = 9, fractions 300, 100, 200 (order R, B, G)
    cube = [(1000 * c, 0, 65535 - c) for c in range(8)]
    color = tetrahedral(cube, (300, 100, 200), 9)
    checker.expect(color == (2539, 0, 65535 - 3), f"hand case {color}")


def check_filter(checker):
    wrong = [(u, v) for u in range(256) for v in range(256) if sum(filter_weight(u, v, p) for p in range(4)) != 65536]
    checker.expect(not wrong, f"weights do not sum to 65536 at {len(wrong)} points, first (u, v) {wrong[:1]}")
    checker.expect(filter_weight(0, 0, 0) == 65536, "u = v = 0 weight of texel 0")
    checker.expect(max(filter_weight(u, v, p) for u in (0, 255) for v in (0, 255) for p in range(4)) < (1 << 17),
                   "weights fit 17 bits")

    rng = random.Random(2)
    for _ in range(200):
        u, v = rng.randrange(256), rng.randrange(256)
        colors = [tuple(rng.randrange(65536) for _ in range(3)) for _ in range(4)]
        quad = QuadFilter()
        outputs = [quad.add(colors[pos], u, v, pos, 0x1234 + pos) for pos in range(4)]
        checker.expect(outputs[:3] == [None] * 3 and outputs[3] is not None, "quad closes at pos 3")
        color, tag = split_sample(outputs[3])
        checker.expect(tag == 0x1237, "closing tag")
        for k in range(3):
            low = min(c[k] for c in colors)
            high = max(c[k] for c in colors)
            checker.expect(low <= color[k] <= high, "filtered value outside its texels")

        quad = QuadFilter()
        outputs = [quad.add(colors[pos], 0, 0, pos, 7) for pos in range(4)]
        checker.expect(split_sample(outputs[3])[0] == colors[0], "u = v = 0 gives texel 0 exactly")

        quad = QuadFilter()
        for pos in range(4):
            last = quad.add((65535,) * 3, u, v, pos, 9)
        checker.expect(split_sample(last)[0] == (65535,) * 3, "white quad stays white")

    quad = QuadFilter()
    for _ in range(8):
        checker.expect(quad.add((65535, 40000, 8192), 0, 0, 0, 1) is None, "pos 0 does not close")
    color, tag = split_sample(quad.add((65535,) * 3, 0, 0, 3, 0xCAFE))
    checker.expect(color == (65535, 65535, 65535) and tag == 0xCAFE, f"bright run saturates, got {color}")

    quad = QuadFilter()
    quad.add((65535, 0, 0), 0, 0, 0, 1)
    color, _ = split_sample(quad.add((0, 0, 0), 0, 0, 3, 2))
    checker.expect(color == (65535, 0, 0), "weight 0 closer leaves the sum")

    quad = QuadFilter()
    color, _ = split_sample(quad.add((1000, 2000, 65535), 128, 128, 3, 3))
    checker.expect(color == (250, 500, 16384), f"lone pos 3 at quarter weight gives {color}")
    color, _ = split_sample(quad.add((1, 1, 1), 128, 128, 3, 3))
    checker.expect(color == (0, 0, 0), "lone pos 3 rounding")
    color, _ = split_sample(quad.add((2, 2, 2), 128, 128, 3, 3))
    checker.expect(color == (1, 1, 1), "lone pos 3 rounds half up")


def check_registers(checker):
    model = MameyTex()
    listed = set(range(0x00F)) | set(range(0x010, 0x01F)) | {REG_CONTROL, REG_LATTICE_INDEX, REG_LATTICE_DATA}
    for reg in range(1024):
        checker.expect((field_width(reg) > 0) == (reg in listed), f"register {reg:#05x} listing")
    for reg in sorted(listed - {REG_LATTICE_DATA}):
        width = field_width(reg)
        checker.expect(model.write(reg, WORD48) == WORD48, f"write response of {reg:#05x}")
        checker.expect(model.read(reg) == (1 << width) - 1, f"register {reg:#05x} width")
        model.write(reg, 0x5A5A_5A5A_5A5A)
        checker.expect(model.read(reg) == 0x5A5A_5A5A_5A5A & ((1 << width) - 1), f"register {reg:#05x} readback")
    for reg in (0x00F, 0x01F, 0x023, 0x100, 0x3FF):
        checker.expect(model.write(reg, 0x123) == 0x123 and model.read(reg) == 0, f"unlisted {reg:#05x}")
    checker.expect(model.read(0x400 | REG_CONTROL) == model.read(REG_CONTROL), "register number is 10 bits")

    model.core_reset()
    checker.expect(model.registers == reset_registers(), "core reset restores every register")

    # ring word round trip
    request = ring_word(OP_WRITE, 5, REG_CONTROL, 0xFFFF_0000_0003)
    checker.expect(model.answer(request, 4) == request, "other node's word passes")
    checker.expect(model.answer(request, 5) == ring_word(OP_RESPONSE, 5, REG_CONTROL, 0xFFFF_0000_0003), "write answer")
    checker.expect(model.answer(ring_word(OP_READ, 5, REG_CONTROL, 0), 5) == ring_word(OP_RESPONSE, 5, REG_CONTROL, 3),
                   "read answer")
    checker.expect(split_ring_word(ring_word(3, 15, 0x3FF, WORD48)) == (3, 15, 0x3FF, WORD48), "ring fields")

    # data access refused until the index is written after reset
    model = MameyTex()
    request = ring_word(OP_WRITE, 5, REG_LATTICE_DATA, 0x1234)
    checker.expect(model.answer(request, 5) == ring_word(OP_BUSY, 5, REG_LATTICE_DATA, 0x1234), "data before index")
    checker.expect(model.read(REG_LATTICE_INDEX) == 0, "refused access leaves the index")
    model.write(REG_LATTICE_INDEX, 0)
    model.write(REG_LATTICE_DATA, 0x1234)
    model.core_reset()
    checker.expect(model.read(REG_LATTICE_DATA) is None, "core reset refuses data again")

    # lattice index walk
    model = MameyTex()
    model.write(REG_LATTICE_INDEX, 0x1000)
    for index in range(VERTEX_COUNT):
        model.write(REG_LATTICE_DATA, 0xABC0_0000_0000 | index)
    checker.expect(model.read(REG_LATTICE_INDEX) == 0x1000, "index wraps to 0 after 729 accesses")
    checker.expect(model.vertex(1, 4, 3, 2) == (4 + 27 + 162, 0, 0xABC0), "vertex order r, then g, then b")
    checker.expect(all(word is None for bank in model.banks for word in bank[:LATTICE_WORDS]), "lattice 0 untouched")
    checker.expect(model.read(REG_LATTICE_DATA) == 0xABC0_0000_0000 and model.read(REG_LATTICE_DATA) == 0xABC0_0000_0001,
                   "data reads auto-increment")
    checker.expect(model.read(REG_LATTICE_INDEX) == 0x1002, "index after two reads")

    steps = {0x008: 0x010, 0x088: 0x100, 0x888: 0x000, 0x1888: 0x1000, 0x00F: 0x010, 0x0F0: 0x0F1, 0x0F8: 0x100,
             0xF88: 0x000, 0x0A3: 0x0A4, 0x9FF: 0x000}
    for start, expected in steps.items():
        checker.expect(next_lattice_index(start) == expected, f"index {start:#x} steps to {next_lattice_index(start):#x}")

    before = [list(bank) for bank in model.banks]
    model.write(REG_LATTICE_INDEX, 0x1009)
    checker.expect(model.write(REG_LATTICE_DATA, 0x1111) == 0x1111, "out-of-range write response")
    checker.expect(model.read(REG_LATTICE_INDEX) == 0x1010, "out-of-range access still increments")
    model.write(REG_LATTICE_INDEX, 0x10F0)
    checker.expect(model.read(REG_LATTICE_DATA) == 0, "out-of-range read gives 0")
    checker.expect(model.banks == before, "out-of-range access leaves the SRAMs alone")
    checker.expect(model.read(REG_LATTICE_INDEX) == 0x10F1, "index after out-of-range read")


def check_stream(checker):
    rng = random.Random(3)
    for weight_bits in range(6, 10):
        model = MameyTex(weight_bits)
        lattices = [[tuple(rng.randrange(65536) for _ in range(3)) for _ in range(VERTEX_COUNT)] for _ in range(2)]
        for lattice in range(2):
            model.load_lattice(lattice, lattices[lattice])

        def direct(word, lattice, matrix_set, vertices, coef=None):
            texel = Texel.unpack(word)
            matrix = MatrixSet(coef or RESET_COEFFICIENTS[matrix_set], RESET_IOFF, RESET_OOFF)
            rgb = convert(reconstruct(texel), matrix)
            cell, fraction = split_color(rgb, weight_bits)
            cube = []
            for corner in range(8):
                r, g, b = corner_vertex(cell, corner)
                cube.append(vertices[r + 9 * g + 81 * b])
            return tetrahedral(cube, fraction, weight_bits)

        texels = [Texel(y=rng.randrange(64, 941), cb=tuple(rng.randrange(64, 961) for _ in range(4)),
                        cr=tuple(rng.randrange(64, 961) for _ in range(4)), phase_h=rng.randrange(4),
                        phase_v=rng.randrange(4), u=77, v=201, pos=pos, tag=0x100 + pos) for pos in range(4)]
        words = [t.pack() for t in texels]
        patched = list(lattices[1])
        samples, responses = model.run([
            ("texel", words[0]),
            ("write", REG_CONTROL, 3),
            ("texel", words[1]),
            ("write", REG_LATTICE_INDEX, 0x1000),
            ("write", REG_LATTICE_DATA, 0),
            ("texel", words[2]),
            ("write", REG_MAT1_COEF + 8, 1000),
            ("texel", words[3]),
        ])
        colors = [direct(words[0], 0, 0, lattices[0]), direct(words[1], 1, 1, lattices[1])]
        patched[0] = (0, 0, 0)
        colors.append(direct(words[2], 1, 1, patched))
        coef = [list(row) for row in RESET_COEFFICIENTS[1]]
        coef[2][2] = 1000
        colors.append(direct(words[3], 1, 1, patched, coef=tuple(tuple(row) for row in coef)))
        quad = QuadFilter()
        expected = [quad.add(colors[pos], 77, 201, pos, texels[pos].tag) for pos in range(4)][3]
        checker.expect(samples == [expected], f"W={weight_bits} slot rule, {samples} != {expected}")
        checker.expect(responses == [3, 0x1000, 0, 1000], f"W={weight_bits} write responses {responses}")
        checker.expect(model.read(REG_LATTICE_INDEX) == 0x1001, "index after the stream write")

        # an open quad is dropped by a core reset, the lattice survives it
        samples, _ = model.run([("texel", words[0]), ("core_reset",), ("texel", words[3])])
        quad = QuadFilter()
        expected = quad.add(direct(words[3], 0, 0, lattices[0]), 77, 201, 3, texels[3].tag)
        checker.expect(samples == [expected], f"W={weight_bits} reset drops the open quad")
        checker.expect(model.vertex(1, 0, 0, 0) == (0, 0, 0), "lattice kept through a core reset")

        trace = model.trace(words[0])
        checker.expect(trace.cube[0] == lattices[0][trace.cell[0] + 9 * trace.cell[1] + 81 * trace.cell[2]],
                       "trace corner 0 is the cell origin")


CHECKS = (check_reset_formats, check_primaries, check_chroma, check_matrix_formats, check_banking,
          check_tetrahedral, check_filter, check_registers, check_stream)


def self_check():
    checker = Checker()
    for check in CHECKS:
        before = len(checker.failures)
        try:
            check(checker)
        except Exception as error:
            checker.expect(False, f"{check.__name__} raised {type(error).__name__}: {error}")
        print(f"{check.__name__}: {'ok' if len(checker.failures) == before else 'FAILED'}")
    for message in checker.failures[:40]:
        print(f"  {message}")
    print(f"{checker.count} checks, {len(checker.failures)} failed")
    return 0 if not checker.failures else 1


def main():
    parser = argparse.ArgumentParser(description="MAMEY-TEX reference model")
    parser.add_argument("--check", action="store_true", help="run the format and known-answer checks")
    args = parser.parse_args()
    if args.check:
        return self_check()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
