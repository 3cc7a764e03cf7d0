#!/usr/bin/env python3
# Testbench stimulus and expected beats

import os
import random
import sys

import numpy as np

import opstage_model as om

HERE = os.path.dirname(os.path.abspath(__file__))
OUT = os.path.join(HERE, "..", "tests", "cases")

# Records, most significant field first, as the testbench reads them:
# op {header 64, scale 64, data 1024}, east {flags 8, scale 256, data 1024},
# acc {header 64, data 2048}, west {flags 8, scale 64, data 512}.
# A header is {wait_west 16, wait_east 16, gap 16, flags 16}.


def header(flags, gap=0, wait_east=0, wait_west=0):
    return (wait_west << 48) | (wait_east << 32) | (gap << 16) | flags


class Case:
    """One stream of tiles with its timing hints, written as four hex files."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stream = om.Stream()
        self.op_timing = {}
        self.acc_timing = {}
        self.inserts = {}
        self.beat_gaps = 0.0
        self.side_noise = False

    # Add tiles

    def a_tile(self, fmt=om.FP8, low=100, high=150, scales=None, **timing):
        rng = self.rng
        data = [rng.getrandbits(1024) for _ in range(128)]
        if scales is None:
            scales = [sum(rng.randint(low, high) << (8 * s) for s in range(8)) for _ in range(128)]
        index = self.stream.add_op(om.OpTile(om.OPERAND_A, fmt, data, scales))
        self.op_timing[index] = timing
        return index

    def b_tile(self, fmt=om.FP8, low=100, high=150, blocks=None, **timing):
        rng = self.rng
        stored = [rng.getrandbits(1024) for _ in range(128)]
        if blocks is None:
            count = 4 if fmt == om.FP8 else 8
            blocks = [[rng.randint(low, high) for _ in range(count)] for _ in range(128)]
        tile = om.OpTile(om.OPERAND_B, fmt, om.b_ingress_from_stored(stored), om.b_scales_from_blocks(blocks, fmt))
        index = self.stream.add_op(tile)
        self.op_timing[index] = timing
        return index

    def acc(self, a=None, b=None, afree=1, bfree=1, aref=0, bref=0, values=None, **timing):
        if values is None:
            values = random_accumulators(self.rng)
        tile = om.AccTile(values, aref, bref, afree, bfree)
        item = self.stream.add_acc(tile, a, b)
        if "wait_east" not in timing:
            # send once the named tiles have left east, so their sets are written
            named = [t for t in (a, b) if t is not None]
            timing["wait_east"] = max(named) + 1 if named else 0
        self.acc_timing[item] = timing
        return item

    def west_tiles(self, item):
        # accumulator tiles up to and including this item, for wait_west
        return sum(1 for tile, _, _ in self.stream.acc_items[:item + 1] if not isinstance(tile, om.Release))

    def release_sets(self, aref=0, bref=0, afree=0, bfree=0, **timing):
        # a release-only beat that names sets, not tiles, so it may name a set that is free
        item = len(self.stream.acc_items)
        self.stream.acc_items.append((om.Release(aref, bref, afree, bfree), None, None))
        self.acc_timing[item] = timing
        return item

    def release(self, a=None, b=None, inside=None, **timing):
        item = self.stream.add_release(a, b)
        self.acc_timing[item] = timing
        if inside is not None:
            # place the beat after this beat of the previous accumulator tile
            self.inserts[item] = inside
        return item

    # Write files

    def write(self):
        os.makedirs(OUT, exist_ok=True)
        stream = self.stream
        lines = []
        for j, tile in enumerate(stream.ops):
            timing = self.op_timing.get(j, {})
            for t in range(128):
                flags = 1 | (tile.operand << 1) | (tile.fmt << 2)
                if t and self.side_noise:
                    # only the first beat of a tile gives its operand and format
                    flags = 1 | (self.rng.getrandbits(2) << 1)
                gap = timing.get("gap", 0) if t == 0 else self.beat_gap(timing, t)
                head = header(flags, gap, timing.get("wait_east", 0) if t == 0 else 0,
                              timing.get("wait_west", 0) if t == 0 else 0)
                lines.append((head << 1088) | (tile.scales[t] << 1024) | tile.data[t])
        self.dump("op", "operand beats", lines)

        lines = []
        for data, scale, operand, fmt, last, ref in stream.expected_east():
            flags = 1 | (operand << 1) | (fmt << 2) | (last << 3) | (ref << 4)
            lines.append((flags << 1280) | (scale << 1024) | data)
        self.dump("east", "expected element beats", lines)

        lines = []
        for item, (tile, _, _) in enumerate(stream.acc_items):
            timing = self.acc_timing.get(item, {})
            if isinstance(tile, om.Release):
                flags = 1 | 2 | (tile.afree << 2) | (tile.bfree << 3) | (tile.aref << 4) | (tile.bref << 6)
                head = header(flags, timing.get("gap", 0), timing.get("wait_east", 0), timing.get("wait_west", 0))
                record = (head << 2048) | self.rng.getrandbits(2048)
                if item in self.inserts:
                    position = len(lines) - 256 + self.inserts[item] + 1
                    lines.insert(position, record)
                else:
                    lines.append(record)
                continue
            flags = 1 | (tile.afree << 2) | (tile.bfree << 3) | (tile.aref << 4) | (tile.bref << 6)
            for b, data in enumerate(tile.ingress_data()):
                gap = timing.get("gap", 0) if b == 0 else self.beat_gap(timing, b)
                beat_flags = flags
                if b and self.side_noise:
                    # only the first beat of a tile names and frees its sets
                    beat_flags = 1 | (self.rng.getrandbits(2) << 2) | (self.rng.getrandbits(4) << 4)
                head = header(beat_flags, gap, timing.get("wait_east", 0) if b == 0 else 0,
                              timing.get("wait_west", 0) if b == 0 else 0)
                lines.append((head << 2048) | data)
        self.dump("acc", "accumulator beats", lines)

        lines = []
        for data, scale, last in stream.expected_west():
            lines.append(((1 | (last << 1)) << 576) | (scale << 512) | data)
        self.dump("west", "expected accumulator out beats", lines)

    def beat_gap(self, timing, beat):
        if "beat_gaps" in timing:
            return timing["beat_gaps"][beat]
        if self.beat_gaps and self.rng.random() < self.beat_gaps:
            return self.rng.choice([1, 1, 1, 2, 3, 7])
        return 0

    def dump(self, part, what, lines):
        path = os.path.join(OUT, f"{self.name}_{part}.hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by model/gen_cases.py: {self.name}, {what}\n")
            for value in lines:
                handle.write(format(value, "x"))
                handle.write("\n")
        print(f"wrote {path} ({len(lines)} records)")


# Accumulator values

def random_accumulators(rng, spread=12, zeros=0.02):
    """Columns with a base exponent, rows spread below it, some zeros, random signs."""
    values = np.zeros((128, 128), dtype=np.uint32)
    for n in range(128):
        base = rng.randint(110, 145)
        for m in range(128):
            if rng.random() < zeros:
                values[m, n] = rng.getrandbits(1) << 31
                continue
            exponent = base - rng.randint(0, spread)
            values[m, n] = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return values


def wild_accumulators(rng):
    """Any bit pattern, with NaN, Inf, subnormals and zeros mixed in."""
    values = np.zeros((128, 128), dtype=np.uint32)
    for n in range(128):
        for m in range(128):
            pick = rng.random()
            sign = rng.getrandbits(1) << 31
            if pick < 0.002:
                values[m, n] = sign | 0x7F800000 | rng.randint(1, 0x7FFFFF)
            elif pick < 0.01:
                values[m, n] = sign | 0x7F800000
            elif pick < 0.05:
                values[m, n] = sign | rng.randint(0, 0x7FFFFF)
            else:
                values[m, n] = sign | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
    return values


def nan_columns(rng, odd):
    """Ordinary values with one NaN in each column, in strip 1 or 3 (odd) or strip 0 or 2."""
    values = random_accumulators(rng)
    for n in range(128):
        q = 2 * ((n >> 1) & 1) + int(odd)
        values[32 * q + rng.randrange(32), n] = (rng.getrandbits(1) << 31) | 0x7F800000 | rng.randint(1, 0x7FFFFF)
    return values


def fp32(value):
    return om.fp32_bits(value)


def directed_block(kind, rng):
    """32 FP32 words of one column strip for a directed requantize case."""
    def normal(exponent):
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)

    if kind == 0:
        return [0] * 32
    if kind == 1:
        return [rng.getrandbits(1) << 31 for _ in range(32)]
    if kind == 2:
        return [(rng.getrandbits(1) << 31) | (rng.randint(0, 0x7FFFFF) if i % 3 else 0) for i in range(32)]
    if kind == 3:
        # largest value in [2^-120, 2^-119)
        block = [normal(rng.randint(1, 7)) for _ in range(32)]
        block[rng.randrange(32)] = (7 << 23) | rng.getrandbits(23)
        return block
    if kind == 4:
        # largest value in [2^-119, 2^-118), so the elements saturate
        block = [normal(rng.randint(1, 8)) for _ in range(32)]
        block[rng.randrange(32)] = (8 << 23) | 0x7FFFFF
        return block
    if kind == 5:
        block = [normal(rng.randint(100, 140)) for _ in range(32)]
        block[rng.randrange(32)] = (rng.getrandbits(1) << 31) | 0x7F800000 | rng.randint(1, 0x7FFFFF)
        return block
    if kind == 6 or kind == 7:
        block = [normal(rng.randint(120, 135)) for _ in range(32)]
        block[rng.randrange(32)] = (0x80000000 if kind == 7 else 0) | 0x7F800000
        return block
    if kind == 8:
        # exact ties between E4M3 neighbours, normal and subnormal, against a largest value of 2^0 * 256
        block = [fp32(1.0)]
        for i in range(31):
            exponent = rng.randint(-16, 7)
            mantissa = rng.randrange(8)
            tie = (8 + mantissa + 0.5) * 2.0 ** (exponent - 3)
            if exponent < -6:
                tie = (rng.randrange(8) + 0.5) * 2.0 ** -9
            value = tie * 2.0 ** -8
            block.append(fp32(-value if rng.getrandbits(1) else value))
        return block
    if kind == 9:
        top = rng.randint(20, 230)
        return [normal(top - rng.randint(0, 16)) for _ in range(32)]
    if kind == 10:
        return [normal(rng.randint(1, 254)) for _ in range(32)]
    if kind == 11:
        # 448, the 464 tie, 480 and 500 relative to a largest value with E = 127
        ladder = [448.0, 464.0, 465.0, 480.0, 496.0, 511.9, 0.5, 0.75, 2.0 ** -9, 2.0 ** -10, 3 * 2.0 ** -11]
        block = [fp32(1.0 * 256 / 256)]
        block += [fp32((-1) ** i * ladder[i % len(ladder)] * 2.0 ** -8) for i in range(31)]
        return block
    if kind == 12:
        return [0x80000000 | (rng.randint(100, 130) << 23) | rng.getrandbits(23) for _ in range(32)]
    if kind == 13:
        return [normal(rng.randint(250, 254)) for _ in range(32)]
    if kind == 14:
        block = [0] * 32
        block[rng.randrange(32)] = (1 << 23) | rng.getrandbits(23)
        return block
    block = [(rng.getrandbits(1) << 31) | rng.randint(0, 0x7FFFFF) for _ in range(32)]
    block[rng.randrange(32)] = normal(rng.randint(1, 3))
    return block


# Cases

def case_workload():
    case = Case("workload", 101)
    for pair in range(5):
        a = case.a_tile()
        b = case.b_tile()
        case.acc(a, b)
    return case


def case_latency():
    case = Case("latency", 102)
    case.a_tile(om.FP8, wait_east=0)
    case.b_tile(om.FP8, wait_east=1)
    case.a_tile(om.FP4, wait_east=2)
    case.b_tile(om.FP4, wait_east=3)
    return case


def case_aaaa():
    case = Case("aaaa", 103)
    tiles = [case.a_tile() for _ in range(4)]
    case.release(a=tiles[0], wait_east=1)
    case.release(a=tiles[1], wait_east=2)
    tiles += [case.a_tile() for _ in range(2)]
    return case


def case_bbb():
    # Four B tiles back to back take the four free sets; the third and fourth reuse the planes of
    # the first and second in the other format.
    case = Case("bbb", 104)
    for fmt in (om.FP8, om.FP8, om.FP4, om.FP4):
        case.b_tile(fmt)
    return case


def case_fp4():
    case = Case("fp4", 105)
    case.beat_gaps = 0.02
    case.side_noise = True
    a0 = case.a_tile(om.FP4)
    b0 = case.b_tile(om.FP4)
    a1 = case.a_tile(om.FP4, low=0, high=255)
    b1 = case.b_tile(om.FP4, low=0, high=255)
    a2 = case.a_tile(om.FP8)
    case.acc(a0, b0)
    case.acc(a1, b1)
    case.release(a=a2, wait_east=5)
    return case


def case_backpressure():
    case = Case("backpressure", 106)
    case.beat_gaps = 0.05
    case.side_noise = True
    a0 = case.a_tile(om.FP8)
    b0 = case.b_tile(om.FP8)
    b1 = case.b_tile(om.FP4)
    a1 = case.a_tile(om.FP4)
    a2 = case.a_tile(om.FP8)
    b2 = case.b_tile(om.FP8)
    # a NaN block in every column of both buffers
    case.acc(a0, b0, values=nan_columns(case.rng, odd=True))
    case.acc(a1, b1, values=nan_columns(case.rng, odd=False))
    case.acc(a2, b2)
    return case


def case_refsets():
    case = Case("refsets", 107)
    case.beat_gaps = 0.01
    latency = 300

    # name two unwritten sets first
    case.acc(None, None, afree=0, bfree=0, aref=1, bref=2, wait_east=0)
    a0 = case.a_tile(wait_west=1)
    b0 = case.b_tile()
    b1 = case.b_tile()
    a1 = case.a_tile()

    # reuse each tile in two pairs, with a long array latency
    case.acc(a0, b0, afree=0, bfree=0, gap=latency)
    case.acc(a0, b1, afree=1, bfree=0, gap=latency)
    case.acc(a1, b0, afree=0, bfree=1, gap=latency)
    case.acc(a1, b1, afree=1, bfree=1, gap=latency)

    # a K = 640 sum over five pairs, older sets freed by release beats
    a2 = case.a_tile()
    b2 = case.b_tile()
    a3 = case.a_tile()
    unwritten = case.acc(a2, None, afree=0, bfree=0, bref=3, wait_west=5, gap=latency)
    b3 = case.b_tile(wait_west=case.west_tiles(unwritten))
    case.release(a=a2, b=b2, wait_east=b3 + 1)
    a4 = case.a_tile()
    b4 = case.b_tile()
    case.release(a=a3, wait_east=b4 + 1)
    case.release(b=b3, wait_east=b4 + 1)
    a5 = case.a_tile()
    b5 = case.b_tile()
    case.release(a=a4, b=b4, wait_east=b5 + 1)
    a6 = case.a_tile()
    b6 = case.b_tile()
    case.acc(a6, b6, afree=1, bfree=1, gap=latency)
    case.release(a=a5, b=b5, inside=99)
    return case


def case_resets():
    cases = []
    case = Case("resets_core", 108)
    a0 = case.a_tile()
    b0 = case.b_tile()
    a1 = case.a_tile()
    b1 = case.b_tile()
    # the core reset comes within this tile
    case.acc(a0, None, afree=1, bfree=0, bref=3)
    cases.append(case)

    case = Case("resets_after", 109)
    case.release(wait_east=0)
    case.acc(None, None, afree=0, bfree=0, aref=3, bref=3, wait_east=0, gap=300)
    a0 = case.a_tile()
    b0 = case.b_tile()
    a1 = case.a_tile()
    b1 = case.b_tile()
    case.acc(a0, b0)
    case.acc(a1, b1)
    cases.append(case)
    return cases


def case_bist():
    cases = []
    case = Case("bist_before", 110)
    tiles = []
    for pair in range(4):
        tiles.append((case.a_tile(), case.b_tile()))
    a0, b0 = tiles[0]
    a2, b2 = tiles[2]
    case.release(*tiles[1], wait_east=4)
    case.release(b=b2, wait_east=6)
    case.release(*tiles[3], wait_east=8)

    # With every set taken, B4 waits for set 0 while set 1 is free, and A4
    # waits behind it for A set 0. The tiles that name the old sets come well
    # after a wrongly admitted tile would have overwritten them.
    case.acc(a0, b0, afree=0, bfree=1, wait_east=8, gap=300)
    b4 = case.b_tile()
    case.acc(a0, b4, afree=1, bfree=1, wait_east=b4 + 1, gap=300)
    a4 = case.a_tile()

    # hold A sets 0 and 2, then set 2 alone, long after the unit has drained
    case.release(a=a4, wait_east=a4 + 1, wait_west=2, gap=1500)
    case.release(a=a2, gap=1500)
    cases.append(case)

    case = Case("bist_after", 111)
    case.release(wait_east=0)
    a0 = case.a_tile()
    b0 = case.b_tile(om.FP4)
    case.acc(a0, b0)
    cases.append(case)
    return cases


def case_fpedge():
    case = Case("fpedge", 112)
    rng = case.rng
    ra_pattern = [0, 1, 60, 127, 128, 200, 254, 255]
    rb_pattern = [0, 1, 100, 127, 128, 180, 254, 255]

    # pick row and column reference exponents
    scales = []
    for m in range(128):
        top = 127 if m < 96 else ra_pattern[m % 8]
        row = [rng.randint(0, top) for _ in range(8)]
        row[rng.randrange(8)] = top
        scales.append(sum(v << (8 * s) for s, v in enumerate(row)))
    blocks = []
    for n in range(128):
        top = 127 if n < 64 else rb_pattern[n % 8]
        column = [rng.randint(0, top) for _ in range(4)]
        column[rng.randrange(4)] = top
        blocks.append(column)
    a0 = case.a_tile(scales=scales)
    b0 = case.b_tile(blocks=blocks)
    ra = case.stream.ops[a0].ra()
    rb = case.stream.ops[b0].rb()

    # directed blocks where the factor is one, threshold exponents elsewhere
    values = np.zeros((128, 128), dtype=np.uint32)
    kind = 0
    for q in range(4):
        for n in range(128):
            if q < 3 and n < 64:
                values[32 * q:32 * q + 32, n] = directed_block(kind % 16, rng)
                kind += 1
                continue
            for m in range(32 * q, 32 * q + 32):
                offset = ra[m] + rb[n] - 254
                target = rng.choice([-1, 0, 1, 2, 253, 254, 255, 256, rng.randint(1, 254)])
                exponent = target - offset
                if not 1 <= exponent <= 254:
                    exponent = rng.randint(1, 254)
                values[m, n] = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    case.acc(a0, b0, afree=0, bfree=0, values=values)
    case.acc(a0, b0, afree=1, bfree=1, values=wild_accumulators(rng))
    return case


def case_setwait():
    case = Case("setwait", 114)
    for group in range(4):
        # Bring the second A tile in while the first leaves east and the previous group's
        # accumulator tile reads its sets, so that egress fetches and reference reads take the
        # row bank between a row word and its set word. The one-cycle gaps every 32 rows and the
        # later start of each accumulator tile move the set requests across those reads.
        first = case.a_tile()
        second = case.a_tile(beat_gaps=[int(t % 32 == 0) for t in range(128)])
        b = case.b_tile()
        case.acc(second, b, gap=2 * group)
        case.release(a=first, wait_east=first + 1)
    return case


def case_relorder():
    # The first accumulator tile frees Rb set 0 with its last beat while its last strips are held
    # west, and a release-only beat then names that free set. The next B tile takes set 0, three
    # more take sets 1 to 3 once their old tiles are released, and the B tile after them needs set
    # 0 again. The accumulator tile that frees it comes long after that tile could have come in.
    case = Case("relorder", 115)
    b = [case.b_tile() for _ in range(4)]
    a = case.a_tile()
    case.acc(a, b[0], afree=0, bfree=1)
    case.release_sets(bref=0, bfree=1)
    b_set0 = case.b_tile(wait_east=a + 1, gap=450)
    case.release(b=b[1], wait_west=1)
    case.release(b=b[2])
    case.release(b=b[3])
    more = [case.b_tile() for _ in range(3)]
    case.acc(a, b_set0, afree=1, bfree=1, wait_east=more[-1] + 1, gap=400)
    case.b_tile()
    return case


def case_bist_refuse():
    # A tile and its partner for the BIST refusals after a run, which come after bist_after's
    # tiles and so take set 1
    case = Case("bist_refuse", 116)
    case.stream.next_set = [1, 1]
    a0 = case.a_tile()
    b0 = case.b_tile()
    case.acc(a0, b0)
    return case


# March faults

def macro_path(slice_index, macro):
    if macro < 8:
        return f"u_slice{slice_index}.u_element_banks.g_macro[{macro}].u_bank.u_macro"
    if macro < 10:
        return f"u_slice{slice_index}.u_scale_store.g_bank[{macro - 8}].u_bank.u_macro"
    return f"u_slice{slice_index}.u_accum.u_buffer{macro - 10}.u_macro"


def march_fault_sets():
    """Two lists with faults in all 96 macros. Apart from the few macros given special faults in the
    first list, the second fails each macro at the complement of the first list's address, so every
    address bit of every result is seen at 0 and at 1."""
    rng = random.Random(113)
    kinds = ["stuck1", "stuck0", "couple"]
    base = {}
    for s in range(om.SLICES):
        for m in range(om.MACROS_PER_SLICE):
            base[s, m] = (rng.randrange(om.MACRO_WORDS[m]), rng.randrange(om.MACRO_WIDTH[m]), kinds[(s + m) % 3])

    sets = []
    for complement in (False, True):
        faults = {}
        for (s, m), (addr, bit, kind) in base.items():
            words = om.MACRO_WORDS[m]
            width = om.MACRO_WIDTH[m]
            if complement:
                addr = (words - 1) ^ addr
                bit = (width - 1) ^ bit
            if kind == "couple":
                # the victim fails; take an aggressor on either side of it
                aggressor = (addr + words // 2 + rng.randrange(words // 4)) % words
                faults[s, m] = [om.MacroFault("couple", aggressor, rng.randrange(width), addr, bit)]
            else:
                faults[s, m] = [om.MacroFault(kind, addr, bit)]
        sets.append(faults)

    first = sets[0]
    # two failing words in one macro, so only the first one may be kept
    first[5, 3] = [om.MacroFault("stuck1", 20, 4), om.MacroFault("stuck1", 90, 4)]
    # A stuck even bit below a stuck odd bit. If the collar inverted the even
    # bits of both the write and the compare, the odd one would fail first.
    first[5, 8] = [om.MacroFault("stuck1", 30, 6), om.MacroFault("stuck1", 70, 7)]
    # A coupling found only by a descending element: the aggressor lies above
    # the victim and both bits take the same checkerboard value.
    first[2, 0] = [om.MacroFault("couple", 90, 3, 20, 5)]
    first[2, 10] = [om.MacroFault("couple", 50, 2, 9, 7)]
    return {"march_faults_a": first, "march_faults_b": sets[1]}


def write_march_faults(name, faults):
    path = os.path.join(OUT, f"{name}_faults.txt")
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_cases.py: {name}, instance, kind, word, bit (coupling: victim word, bit)\n")
        for (s, m), planted in sorted(faults.items()):
            for f in planted:
                line = f"{macro_path(s, m)} {f.kind} {f.addr} {f.bit}"
                if f.kind == "couple":
                    line += f" {f.victim} {f.victim_bit}"
                handle.write(line + "\n")
    print(f"wrote {path}")

    lines = []
    for s in range(om.SLICES):
        for m in range(om.MACROS_PER_SLICE):
            fail, addr = om.march_result(m, faults.get((s, m), []))
            lines.append((fail << 8) | addr)
    path = os.path.join(OUT, f"{name}_results.hex")
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_cases.py: {name}, expected BIST_RESULT of macro 12s + m\n")
        for value in lines:
            handle.write(f"{value:03x}\n")
    print(f"wrote {path} ({sum(v >> 8 for v in lines)} failing macros)")


def main():
    cases = [case_workload(), case_latency(), case_aaaa(), case_bbb(), case_fp4(), case_backpressure(),
             case_refsets(), *case_resets(), *case_bist(), case_fpedge(), case_setwait(), case_relorder(),
             case_bist_refuse()]
    for case in cases:
        print(f"generating {case.name}")
        case.write()
    for name, faults in march_fault_sets().items():
        print(f"generating {name}")
        write_march_faults(name, faults)
    total = sum(os.path.getsize(os.path.join(OUT, f)) for f in os.listdir(OUT))
    print(f"tests/cases holds {total / 1e6:.1f} MB")
    if total > 14e6:
        print("cases exceed 14 MB")
        sys.exit(1)


if __name__ == "__main__":
    main()
