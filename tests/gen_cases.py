#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import mamey_tex_model as mt

BT709 = mt.STANDARDS["BT.709"]
BT2020 = mt.STANDARDS["BT.2020"]


class Case:
    def __init__(self, name, seed, weight_bits=9, random_tags=False):
        self.name = name
        self.random_tags = random_tags
        self.rng = random.Random(seed)
        self.weight_bits = weight_bits
        self.lattices = [None, None]
        self.commands = []
        self.texels = []
        self.next_tag = 0

    def write(self, reg, data):
        self.commands.append((len(self.texels), mt.OP_WRITE, reg, data))

    def read(self, reg):
        self.commands.append((len(self.texels), mt.OP_READ, reg, 0))

    def add(self, texel, pos=None, u=None, v=None):
        texel.pos = texel.pos if pos is None else pos
        texel.u = texel.u if u is None else u
        texel.v = texel.v if v is None else v
        if self.random_tags:
            texel.tag = self.rng.randrange(65536)
        else:
            texel.tag = self.next_tag
            self.next_tag = (self.next_tag + 1) & 0xFFFF
        self.texels.append(texel.pack())

    def quad(self, texels, u, v):
        for pos, texel in enumerate(texels):
            self.add(texel, pos, u, v)


# lattices

def build_lattice(function):
    vertices = []
    for index in range(mt.VERTEX_COUNT):
        r, g, b = index % 9, (index // 9) % 9, index // 81
        color = function(r / 8, g / 8, b / 8)
        vertices.append(tuple(min(65535, max(0, int(65535 * c + 0.5))) for c in color))
    return vertices


def gamma_twist(r, g, b):
    r, g, b = (x ** (1 / 2.2) for x in (r, g, b))
    return (r + 0.06 * (g - b) * r, g + 0.05 * (b - r) * (1 - g), b + 0.08 * (r - g) * b * (1 - b))


def saturation_boost(r, g, b):
    luma = 0.2126 * r + 0.7152 * g + 0.0722 * b
    boosted = [min(1.0, max(0.0, luma + 1.35 * (x - luma))) for x in (r, g, b)]
    return tuple(x ** (1 / 2.4) for x in boosted)


def identity_like(r, g, b):
    return (r, g, b)


def inverse_like(r, g, b):
    return (1 - r, 1 - g, 1 - b)


def white(r, g, b):
    return (1.0, 1.0, 1.0)


def random_lattice(rng):
    return [tuple(rng.randrange(65536) for _ in range(3)) for _ in range(mt.VERTEX_COUNT)]


# texels

def clamp10(value):
    return min(1023, max(0, value))


def texel_from_codes(rng, codes, jitter=0):
    cb = tuple(clamp10(codes[1] + rng.randint(-jitter, jitter)) for _ in range(4))
    cr = tuple(clamp10(codes[2] + rng.randint(-jitter, jitter)) for _ in range(4))
    return mt.Texel(y=codes[0], cb=cb, cr=cr, phase_h=rng.randrange(4), phase_v=rng.randrange(4),
                    u=0, v=0, pos=0, tag=0)


def texel_for_rgb(rng, rgb12, standard, jitter=0):
    codes = mt.narrow_range_codes(tuple(c / 4095 for c in rgb12), *standard)
    return texel_from_codes(rng, codes, jitter)


def random_narrow_texel(rng):
    return mt.Texel(y=rng.randrange(64, 941), cb=tuple(rng.randrange(64, 961) for _ in range(4)),
                    cr=tuple(rng.randrange(64, 961) for _ in range(4)), phase_h=rng.randrange(4),
                    phase_v=rng.randrange(4), u=0, v=0, pos=0, tag=0)


def edge_values(rng):
    return (0, 128, 255, rng.randrange(1, 255))


# cases

def workload():
    case = Case("workload", 101, random_tags=True)
    rng = case.rng
    case.lattices = [build_lattice(gamma_twist), build_lattice(saturation_boost)]

    # each half aims four texels at every cell, and the control write falls inside a quad
    targets = []
    for _ in range(2):
        half = [(cr, cg, cb) for cr in range(8) for cg in range(8) for cb in range(8)] * 4
        rng.shuffle(half)
        targets.extend(half)
    u = v = 0
    for index, cell in enumerate(targets):
        if index == 2050:
            case.write(mt.REG_CONTROL, 2)
        if index % 4 == 0:
            u, v = rng.randrange(256), rng.randrange(256)
        rgb = tuple(512 * c + rng.randrange(512) for c in cell)
        case.add(texel_for_rgb(rng, rgb, BT709, jitter=2), index % 4, u, v)
    case.read(mt.REG_CONTROL)
    return case


def primary_colors():
    colors = []
    for standard in (BT709, BT2020):
        for corner in range(8):
            colors.append(mt.narrow_range_codes(((corner & 1), (corner >> 1) & 1, (corner >> 2) & 1), *standard))
    for low, mid, high in ((64, 512, 960), (0, 512, 1023)):
        for y in ((64, 940) if low else (0, 1023)):
            for cb in (low, mid, high):
                for cr in (low, mid, high):
                    colors.append((y, cb, cr))
    colors.extend((y, 512, 512) for y in range(64, 941, 73))
    colors.append((127, 960, 471))
    return colors


def primaries():
    case = Case("primaries", 202)
    rng = case.rng
    case.lattices = [build_lattice(identity_like), build_lattice(inverse_like)]
    colors = primary_colors()

    def section(chosen):
        for codes in chosen:
            u, v = rng.randrange(256), rng.randrange(256)
            case.quad([texel_from_codes(rng, codes) for _ in range(4)], u, v)

    # reset values and unlisted registers
    for reg in list(range(mt.REG_LATTICE_DATA)) + [0x023, 0x3FF]:
        case.read(reg)
    case.write(mt.REG_LATTICE_INDEX, 0x008)
    case.read(mt.REG_LATTICE_DATA)
    case.read(mt.REG_LATTICE_DATA)
    case.read(mt.REG_LATTICE_INDEX)
    section(colors)

    case.write(mt.REG_CONTROL, 1)
    section(colors)

    # set 0 reloaded with a channel-separating matrix, data above each field's width is dropped
    custom = ((0x1234_0000_1000, 0, 0), (0, 0x1000, 0), (0, 0xFFFF_0000_F000 | 0x800, 0x1000))
    for i in range(3):
        for j in range(3):
            case.write(mt.REG_MAT0_COEF + 3 * i + j, custom[i][j])
    for j, value in enumerate((0xF100, 0x800, 0x400)):
        case.write(mt.REG_MAT0_IOFF + j, value)
    for i, value in enumerate((-256, 300, 0x2000 | 17)):
        case.write(mt.REG_MAT0_OOFF + i, value & mt.WORD48)
    for reg in range(mt.REG_MAT0_COEF, mt.REG_MAT0_OOFF + 3):
        case.read(reg)
    case.write(mt.REG_CONTROL, 0)
    section(colors[:16] + colors[32:48])

    case.write(mt.REG_CONTROL, 2)
    section(colors[:16])
    case.read(mt.REG_CONTROL)
    return case


def filter_edges():
    case = Case("filter_edges", 303)
    rng = case.rng
    case.lattices = [build_lattice(identity_like), build_lattice(white)]
    values = edge_values(rng)

    # ordered quads over the edge weights, then black quads
    for _ in range(2):
        for u in values:
            for v in values:
                case.quad([random_narrow_texel(rng) for _ in range(4)], u, v)
    for u in values:
        for v in values:
            case.quad([texel_from_codes(rng, (64, 512, 512)) for _ in range(4)], u, v)

    # out of order, repeated and short quads
    sequences = [[1, 0, 3], [2, 3], [3], [0, 0, 0, 0, 3], [3, 2, 1, 0, 3], [0, 1, 2, 2, 1, 3],
                 [1] * 7 + [3], [2, 1, 0, 3], [0, 2, 1, 3], [3, 3, 3, 3, 3]]
    for _ in range(20):
        sequences.append([rng.randrange(3) for _ in range(rng.randrange(8))] + [3])
    for sequence in sequences:
        for pos in sequence:
            case.add(random_narrow_texel(rng), pos, rng.choice(values), rng.choice(values))
    for u in values:
        for v in values:
            case.add(random_narrow_texel(rng), 3, u, v)

    # white lattice, so every complete quad must read 65535
    case.write(mt.REG_CONTROL, 2)
    for u in values:
        for v in values:
            case.quad([random_narrow_texel(rng) for _ in range(4)], u, v)

    # runs far above 1.0 saturate instead of wrapping
    for closing_v in (0, 200):
        for _ in range(8):
            case.add(random_narrow_texel(rng), 0, 0, 0)
        case.add(random_narrow_texel(rng), 3, 0, closing_v)
    for _ in range(64):
        case.add(random_narrow_texel(rng), 1, 255, 0)
    case.add(random_narrow_texel(rng), 3, 0, 0)
    for _ in range(4):
        case.add(random_narrow_texel(rng), 3, 255, 255)

    case.write(mt.REG_CONTROL, 0)
    for _ in range(16):
        for pos in [rng.randrange(4) for _ in range(rng.randrange(6))] + [3]:
            case.add(random_narrow_texel(rng), pos, rng.randrange(256), rng.randrange(256))
    return case


def random_case(name, seed, count, weight_bits=9):
    case = Case(name, seed, weight_bits)
    rng = case.rng
    case.lattices = [random_lattice(rng), random_lattice(rng)]
    slots = sorted(rng.sample(range(count), 24))
    for index in range(count):
        while slots and slots[0] == index:
            slots.pop(0)
            random_command(case, rng)
        texel = mt.Texel.unpack(rng.getrandbits(128))
        if index == count - 1:
            texel.pos = 3
        case.texels.append(texel.pack())
    return case


def random_command(case, rng):
    kind = rng.randrange(8)
    if kind == 0:
        case.write(mt.REG_CONTROL, rng.getrandbits(48))
    elif kind == 1:
        base = rng.choice(mt.MATRIX_BASE)
        case.write(base + rng.randrange(9), rng.randrange(-6000, 6000) & 0xFFFF)
    elif kind == 2:
        base = rng.choice(mt.MATRIX_BASE)
        case.write(base + 9 + rng.randrange(3), rng.randrange(4096))
        case.write(base + 12 + rng.randrange(3), rng.randrange(-400, 400) & 0x1FFF)
    elif kind == 3:
        case.write(mt.REG_LATTICE_INDEX, rng.randrange(2) << 12 | rng.randrange(9) << 8 | rng.randrange(9) << 4
                   | rng.randrange(9))
        for _ in range(rng.randrange(1, 4)):
            case.write(mt.REG_LATTICE_DATA, rng.getrandbits(48))
    elif kind == 4:
        case.write(mt.REG_LATTICE_INDEX, rng.getrandbits(13))
        for _ in range(rng.randrange(1, 4)):
            case.read(mt.REG_LATTICE_DATA)
        case.read(mt.REG_LATTICE_INDEX)
    elif kind == 5:
        case.write(mt.REG_LATTICE_INDEX, rng.randrange(2) << 12 | 8 << 8 | 8 << 4 | rng.randrange(9, 16))
        case.read(mt.REG_LATTICE_DATA)
        case.write(mt.REG_LATTICE_DATA, rng.getrandbits(48))
        case.read(mt.REG_LATTICE_INDEX)
    elif kind == 6:
        case.read(rng.randrange(1024))
    else:
        case.write(rng.randrange(0x023, 1024), rng.getrandbits(48))


# simulation and output

def simulate(case):
    model = mt.MameyTex(case.weight_bits)
    for lattice in range(2):
        model.load_lattice(lattice, case.lattices[lattice])
    samples = []
    responses = []
    cells = [set(), set()]
    commands = list(case.commands)
    for index in range(len(case.texels) + 1):
        while commands and commands[0][0] == index:
            _, op, reg, data = commands.pop(0)
            responses.append(model.write(reg, data) if op == mt.OP_WRITE else model.read(reg))
        if index < len(case.texels):
            trace = model.trace(case.texels[index])
            cells[trace.lattice].add(trace.cell)
            if trace.sample is not None:
                samples.append(trace.sample)
    return samples, responses, cells


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, out):
    samples, responses, cells = simulate(case)
    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for lattice in range(2):
        write_lines(folder / f"lattice{lattice}.hex", [f"{mt.vertex_word(c):012x}" for c in case.lattices[lattice]])
    lines = []
    for (position, op, reg, data), response in zip(case.commands, responses):
        lines += [f"{position:08x}", f"{mt.ring_word(op, 0, reg, data):016x}", f"{response:012x}"]
    write_lines(folder / "registers.hex", lines)
    write_lines(folder / "registers_count.hex", [f"{len(case.commands):08x}"])
    write_lines(folder / "texels.hex", [f"{word:032x}" for word in case.texels])
    write_lines(folder / "texel_count.hex", [f"{len(case.texels):08x}"])
    write_lines(folder / "samples.hex", [f"{word:016x}" for word in samples])
    write_lines(folder / "sample_count.hex", [f"{len(samples):08x}"])
    write_lines(folder / "weight_bits.hex", [f"{case.weight_bits:x}"])
    return samples, cells


def main():
    parser = argparse.ArgumentParser(description="write the MAMEY-TEX test vectors")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent / "cases")
    args = parser.parse_args()

    cases = [
        workload(),
        primaries(),
        filter_edges(),
        random_case("random", 404, 1024),
        random_case("random_w8", 408, 256, 8),
        random_case("random_w7", 407, 256, 7),
        random_case("random_w6", 406, 256, 6),
    ]
    for case in cases:
        limit = 4096 if case.name == "workload" else 1024
        if len(case.texels) > limit:
            sys.exit(f"{case.name}: {len(case.texels)} texels, limit {limit}")
        samples, cells = write_case(case, args.out)
        if case.name == "workload" and any(len(c) != 512 for c in cells):
            sys.exit(f"workload covers {len(cells[0])} and {len(cells[1])} cells, not 512")
        print(f"{case.name}: {len(case.texels)} texels, {len(case.commands)} commands, {len(samples)} samples, "
              f"cells {len(cells[0])}/{len(cells[1])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
