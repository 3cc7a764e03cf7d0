# Operand staging unit reference model

import numpy as np

FP8 = 0
FP4 = 1
OPERAND_A = 0
OPERAND_B = 1

SLICES = 8
OP_BEATS = 128
ACC_BEATS = 256
SETS = 4
UNWRITTEN_SCALE = 127

FP32_NAN = 0x7FC00000
FP32_MAX = 0x7F7FFFFF
E4M3_NAN = 0x7F
E4M3_MAX = 0x7E
SCALE_NAN = 0xFF

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_CLEAR = 0x03
REG_BIST_CYCLES = 0x04
REG_BIST_RESULT = 0x10
ID_VALUE = 0x4F500001
STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_PASS = 1 << 2
STATUS_REFUSED = 1 << 3
STATUS_REF_ERROR = 1 << 8
MACROS_PER_SLICE = 12
MACRO_WORDS = [128] * 10 + [64, 64]
MBIST_CYCLE_LIMIT = 20000


# Beat packing

def bytes_to_int(values):
    return int.from_bytes(np.asarray(values, dtype=np.uint8).tobytes(), "little")


def int_to_bytes(value, count):
    return np.frombuffer(value.to_bytes(count, "little"), dtype=np.uint8).copy()


def nibbles_of(row_bytes):
    row_bytes = np.asarray(row_bytes, dtype=np.uint8)
    out = np.empty(row_bytes.size * 2, dtype=np.uint8)
    out[0::2] = row_bytes & 0xF
    out[1::2] = row_bytes >> 4
    return out


def pack_nibbles(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.uint8)
    return (nibbles[0::2] | (nibbles[1::2] << 4)).astype(np.uint8)


def scale_byte(word, index):
    return (word >> (8 * index)) & 0xFF


# Operand tiles

class OpTile:
    """One operand tile as its 128 ingress beats (data 1024 bits, scale word 64 bits)."""

    def __init__(self, operand, fmt, data, scales):
        self.operand = operand
        self.fmt = fmt
        self.data = [int(d) for d in data]
        self.scales = [int(s) for s in scales]
        assert len(self.data) == OP_BEATS and len(self.scales) == OP_BEATS
        if operand == OPERAND_B and fmt == FP8:
            self.check_fp8_b_duplication()

    def check_fp8_b_duplication(self):
        # FP8 B: beats t and t+16 of an even group carry one K block, so their words match
        for t in range(OP_BEATS):
            if (t // 16) % 2 == 0:
                assert self.scales[t] == self.scales[t + 16], f"FP8 B scale word {t} differs from {t + 16}"

    def ra(self):
        return [max(scale_byte(self.scales[m], s) for s in range(SLICES)) for m in range(OP_BEATS)]

    def rb(self):
        out = [0] * 128
        for t in range(OP_BEATS):
            for s in range(SLICES):
                n = 16 * s + (t % 16)
                out[n] = max(out[n], scale_byte(self.scales[t], s))
        return out

    def block_scale(self, j, n):
        # block-j scale of column n of a B tile
        s, c = divmod(n, 16)
        t = 32 * j + c if self.fmt == FP8 else 16 * j + c
        return scale_byte(self.scales[t], s)

    def egress_data(self):
        if self.operand == OPERAND_A:
            return list(self.data)
        k = np.arange(OP_BEATS)[:, None, None]
        s = np.arange(SLICES)[None, :, None]
        if self.fmt == FP8:
            # egress k, lane s, element c = ingress beat 16(k/16)+c, lane s, element k mod 16
            rows = np.stack([int_to_bytes(d, 128) for d in self.data])
            c = np.arange(16)[None, None, :]
            beats = rows[16 * (k // 16) + c, 16 * s + (k % 16)].reshape(OP_BEATS, 128)
            return [bytes_to_int(b) for b in beats]
        # FP4 egress k, lane s, nibble 16r+c = ingress beat 16(k/16)+c, nibble 2(k mod 16)+r
        rows = np.stack([nibbles_of(int_to_bytes(d, 128)) for d in self.data])
        r = np.arange(2)[None, None, :, None]
        c = np.arange(16)[None, None, None, :]
        k = k[..., None]
        s = s[..., None]
        beats = rows[16 * (k // 16) + c, 32 * s + 2 * (k % 16) + r].reshape(OP_BEATS, 256)
        return [bytes_to_int(pack_nibbles(b)) for b in beats]

    def egress_scale(self):
        out = []
        if self.operand == OPERAND_A:
            for t in range(OP_BEATS):
                word = 0
                for s in range(SLICES):
                    word |= scale_byte(self.scales[t], s) << (32 * s)
                out.append(word)
            return out
        rb = self.rb()
        block_beats = 32 if self.fmt == FP8 else 16
        for k in range(OP_BEATS):
            j, i = divmod(k, block_beats)
            word = 0
            for s in range(SLICES):
                field = 0
                for c in range(4):
                    if i < 4:
                        value = self.block_scale(j, 16 * s + 4 * i + c)
                    elif j == 0 and i < 8:
                        value = rb[16 * s + 4 * (i - 4) + c]
                    else:
                        value = 0
                    field |= value << (8 * c)
                word |= field << (32 * s)
            out.append(word)
        return out

    def egress(self, ref):
        """Expected east beats: (data, scale, operand, format, last, ref)."""
        data = self.egress_data()
        scale = self.egress_scale()
        return [(data[k], scale[k], self.operand, self.fmt, int(k == OP_BEATS - 1), ref)
                for k in range(OP_BEATS)]


def b_ingress_from_stored(stored_rows):
    """Build B ingress beats from 128 stored rows (column n of B, 1024 bits each, either format)."""
    out = []
    rows = [int_to_bytes(r, 128) for r in stored_rows]
    for t in range(OP_BEATS):
        # group g holds K elements 16g.. (FP8) or 32g.. (FP4), bytes 16g..16g+15 either way
        g = t // 16
        beat = np.zeros(128, dtype=np.uint8)
        for s in range(SLICES):
            n = 16 * s + (t % 16)
            beat[16 * s:16 * s + 16] = rows[n][16 * g:16 * g + 16]
        out.append(bytes_to_int(beat))
    return out


def b_scales_from_blocks(block_scales, fmt):
    """Scale words of a B tile from block_scales[n][j] (column n, K block j)."""
    words = []
    for t in range(OP_BEATS):
        g = t // 16
        j = g // 2 if fmt == FP8 else g
        word = 0
        for s in range(SLICES):
            word |= (block_scales[16 * s + (t % 16)][j] & 0xFF) << (8 * s)
        words.append(word)
    return words


# FP32 rescale

def rescale(x, ra, rb):
    sign = x & 0x80000000
    exponent = (x >> 23) & 0xFF
    mantissa = x & 0x7FFFFF
    if exponent == 0:
        return sign
    if exponent == 255:
        return FP32_NAN if mantissa else sign | FP32_MAX
    shifted = exponent + ra + rb - 254
    if shifted >= 255:
        return sign | FP32_MAX
    if shifted <= 0:
        return sign
    return sign | (shifted << 23) | mantissa


def is_nan(x):
    return ((x >> 23) & 0xFF) == 255 and (x & 0x7FFFFF) != 0


# E4M3 requantize

def shift_round_even(value, shift):
    if shift <= 0:
        return value << (-shift)
    q = value >> shift
    rem = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rem > half or (rem == half and (q & 1)):
        q += 1
    return q


def e4m3_of(x, shared):
    """x (rescaled FP32, not NaN) divided by 2^(shared-127), nearest even, saturating at 448."""
    sign = (x >> 24) & 0x80
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return sign
    significand = (1 << 23) | (x & 0x7FFFFF)
    k = exponent - shared
    if k >= -6:
        q = shift_round_even(significand, 20)
        if q == 16:
            k += 1
            q = 8
        if k > 8 or (k == 8 and q > 14):
            return sign | E4M3_MAX
        return sign | ((k + 7) << 3) | (q - 8)
    q = shift_round_even(significand, 14 - k)
    if q >= 8:
        return sign | 0x08
    return sign | q


def requantize_block(values):
    """values: 32 rescaled FP32 words of one column strip -> (scale, elements)."""
    if any(is_nan(v) for v in values):
        return SCALE_NAN, [E4M3_NAN] * len(values)
    top = max((v >> 23) & 0xFF for v in values)
    shared = top - 8 if top >= 8 else 0
    return shared, [e4m3_of(v, shared) for v in values]


def e4m3_value(code):
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    if exponent == 15 and mantissa == 7:
        return float("nan")
    if exponent == 0:
        return sign * mantissa * 2.0 ** -9
    return sign * (1 + mantissa / 8) * 2.0 ** (exponent - 7)


def fp32_value(x):
    return float(np.array([x], dtype=np.uint32).view(np.float32)[0])


def fp32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


# Accumulator tiles

class AccTile:
    """One accumulator tile: 128 x 128 FP32 words, with the sets it names."""

    def __init__(self, values, aref, bref, afree, bfree):
        self.values = np.asarray(values, dtype=np.uint32).reshape(128, 128)
        self.aref = aref
        self.bref = bref
        self.afree = afree
        self.bfree = bfree

    def ingress_data(self):
        out = []
        for b in range(ACC_BEATS):
            m = b // 2
            words = np.zeros(64, dtype=np.uint32)
            for s in range(SLICES):
                base = 16 * s + 8 * (b % 2)
                words[8 * s:8 * s + 8] = self.values[m, base:base + 8]
            out.append(int.from_bytes(words.astype("<u4").tobytes(), "little"))
        return out

    def output(self, ra, rb):
        """Expected west beats (data 512 bits, scale 64 bits, last) for reference rows ra, columns rb."""
        codes = np.zeros((128, 128), dtype=np.uint8)
        scales = np.zeros((4, 128), dtype=np.uint8)
        for n in range(128):
            column = [rescale(int(self.values[m, n]), ra[m], rb[n]) for m in range(128)]
            for q in range(4):
                shared, elements = requantize_block(column[32 * q:32 * q + 32])
                scales[q, n] = shared
                codes[32 * q:32 * q + 32, n] = elements
        out = []
        for b in range(ACC_BEATS):
            m = b // 2
            q, j = divmod(b, 64)
            data = np.zeros(64, dtype=np.uint8)
            scale = 0
            for s in range(SLICES):
                base = 16 * s + 8 * (b % 2)
                data[8 * s:8 * s + 8] = codes[m, base:base + 8]
                if j < 16:
                    scale |= int(scales[q, 16 * s + j]) << (8 * s)
            out.append((bytes_to_int(data), scale, int(b == ACC_BEATS - 1)))
        return out


# Stream of tiles through the unit

class Release:
    """A release-only beat on the accumulator port."""

    def __init__(self, aref, bref, afree, bfree):
        self.aref = aref
        self.bref = bref
        self.afree = afree
        self.bfree = bfree


class Stream:
    """Tiles in port order, with the reference sets that the unit hands out.

    Op tiles take sets in turn per operand. An accumulator item names tiles (or raw sets).
    The checks below reject a sequence that would read a reallocated set or deadlock.
    """

    def __init__(self):
        self.ops = []
        self.op_sets = []
        self.acc_items = []
        self.next_set = [0, 0]
        self.holder = [[None] * SETS, [None] * SETS]
        self.in_use = [[False] * SETS, [False] * SETS]
        self.freed_by = {}

    def add_op(self, tile):
        kind = tile.operand
        k = self.next_set[kind]
        self.next_set[kind] = (k + 1) % SETS
        index = len(self.ops)
        previous = self.holder[kind][k]
        if previous is not None:
            assert previous in self.freed_by, f"op tile {index} needs set {k} that tile {previous} never frees"
        self.ops.append(tile)
        self.op_sets.append(k)
        self.holder[kind][k] = index
        return index

    def set_of(self, index):
        return self.op_sets[index]

    def add_acc(self, tile, a_tile=None, b_tile=None):
        """a_tile / b_tile: op tile indices whose sets are named; None keeps tile.aref/bref (unwritten)."""
        if a_tile is not None:
            assert self.ops[a_tile].operand == OPERAND_A
            tile.aref = self.op_sets[a_tile]
            assert a_tile not in self.freed_by, f"A tile {a_tile} used after its set was freed"
        if b_tile is not None:
            assert self.ops[b_tile].operand == OPERAND_B
            tile.bref = self.op_sets[b_tile]
            assert b_tile not in self.freed_by, f"B tile {b_tile} used after its set was freed"
        item = len(self.acc_items)
        self.acc_items.append((tile, a_tile, b_tile))
        if tile.afree and a_tile is not None:
            self.freed_by[a_tile] = item
        if tile.bfree and b_tile is not None:
            self.freed_by[b_tile] = item
        return item

    def add_release(self, a_tile=None, b_tile=None):
        aref = self.op_sets[a_tile] if a_tile is not None else 0
        bref = self.op_sets[b_tile] if b_tile is not None else 0
        beat = Release(aref, bref, int(a_tile is not None), int(b_tile is not None))
        item = len(self.acc_items)
        self.acc_items.append((beat, a_tile, b_tile))
        for t in (a_tile, b_tile):
            if t is not None:
                assert t not in self.freed_by
                self.freed_by[t] = item
        return item

    def expected_east(self):
        out = []
        for tile, k in zip(self.ops, self.op_sets):
            out.extend(tile.egress(k))
        return out

    def expected_west(self):
        out = []
        for tile, a_tile, b_tile in self.acc_items:
            if isinstance(tile, Release):
                continue
            ra = self.ops[a_tile].ra() if a_tile is not None else [UNWRITTEN_SCALE] * 128
            rb = self.ops[b_tile].rb() if b_tile is not None else [UNWRITTEN_SCALE] * 128
            out.extend(tile.output(ra, rb))
        return out

    def names_unwritten(self, item):
        _, a_tile, b_tile = self.acc_items[item]
        return a_tile is None or b_tile is None


# BIST expectations

def bist_address(slice_index, macro):
    return REG_BIST_RESULT + MACROS_PER_SLICE * slice_index + macro


def bist_results(fault=None):
    """Register value of every BIST_RESULT word; fault = (slice, macro, address)."""
    out = {}
    for s in range(SLICES):
        for m in range(MACROS_PER_SLICE):
            value = 0
            if fault is not None and fault[0] == s and fault[1] == m:
                # March C- reads r0 in ascending order first, so a bit stuck at 1 fails at its own address
                assert fault[2] < MACRO_WORDS[m]
                value = 0x100 | fault[2]
            out[bist_address(s, m)] = value
    return out


def bist_status(fault=None):
    return STATUS_DONE | (0 if fault else STATUS_PASS)


# March C- on one macro with planted faults

MACRO_WIDTH = [64] * 10 + [256, 256]
MARCH_ELEMENTS = [
    # (descending, read value or None, write value or None)
    (False, None, 0),
    (False, 0, 1),
    (False, 1, 0),
    (True, 0, 1),
    (True, 1, 0),
    (False, 0, None),
]


class MacroFault:
    """stuck1 / stuck0 at (addr, bit), or couple: a rising write of (addr, bit) sets (victim, victim_bit)."""

    def __init__(self, kind, addr, bit, victim=None, victim_bit=None):
        assert kind in ("stuck1", "stuck0", "couple")
        self.kind = kind
        self.addr = addr
        self.bit = bit
        self.victim = victim
        self.victim_bit = victim_bit


def march_word(value, addr, width, checker):
    """Word written for march value d: bit i is d, or d ^ ((i ^ addr) & 1) on the checkerboard."""
    word = 0
    for i in range(width):
        bit = value ^ (((i ^ addr) & 1) if checker else 0)
        word |= bit << i
    return word


def march_result(macro, faults):
    """(fail, first failing address) of March C- on both backgrounds, from any starting content."""
    words = MACRO_WORDS[macro]
    width = MACRO_WIDTH[macro]
    memory = [None] * words
    stuck_one = [0] * words
    stuck_zero = [0] * words
    couples = []
    for fault in faults:
        assert 0 <= fault.addr < words and 0 <= fault.bit < width
        if fault.kind == "stuck1":
            stuck_one[fault.addr] |= 1 << fault.bit
        elif fault.kind == "stuck0":
            stuck_zero[fault.addr] |= 1 << fault.bit
        else:
            assert 0 <= fault.victim < words and fault.victim != fault.addr
            couples.append(fault)

    def write(addr, word):
        old = memory[addr]
        memory[addr] = word
        for c in couples:
            if c.addr == addr and old is not None and not (old >> c.bit) & 1 and (word >> c.bit) & 1:
                memory[c.victim] = (memory[c.victim] or 0) | (1 << c.victim_bit)

    def read(addr):
        return (memory[addr] | stuck_one[addr]) & ~stuck_zero[addr]

    for checker in (False, True):
        for descending, expect, value in MARCH_ELEMENTS:
            order = range(127, -1, -1) if descending else range(128)
            for addr in order:
                if addr >= words:
                    continue
                if expect is not None and read(addr) != march_word(expect, addr, width, checker):
                    return 1, addr
                if value is not None:
                    write(addr, march_word(value, addr, width, checker))
    return 0, 0
