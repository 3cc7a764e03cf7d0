# Reference model self-tests

import random
import sys
from fractions import Fraction

import numpy as np

import opstage_model as om


def check(condition, message):
    if not condition:
        print(f"FAIL: {message}")
        sys.exit(1)


def random_words(rng, count, bits):
    return [rng.getrandbits(bits) for _ in range(count)]


# Check the A path

def test_a_tile(rng):
    data = random_words(rng, 128, 1024)
    scales = random_words(rng, 128, 64)
    tile = om.OpTile(om.OPERAND_A, om.FP8, data, scales)
    beats = tile.egress(2)
    check([b[0] for b in beats] == data, "A egress data differs from ingress")
    for t in (0, 77, 127):
        for s in range(8):
            field = (beats[t][1] >> (32 * s)) & 0xFFFFFFFF
            check(field == om.scale_byte(scales[t], s), f"A scale beat {t} slice {s}")
    check(tile.ra()[5] == max(om.scale_byte(scales[5], s) for s in range(8)), "Ra of row 5")
    check(beats[127][4] == 1 and beats[126][4] == 0 and beats[0][5] == 2, "A last and ref")


# Check the B transpose against the stored matrix

def test_b_fp8(rng):
    matrix = np.array([[rng.randrange(256) for _ in range(128)] for _ in range(128)], dtype=np.uint8)
    stored = [om.bytes_to_int(matrix[:, n]) for n in range(128)]
    blocks = [[rng.randrange(256) for _ in range(4)] for _ in range(128)]
    tile = om.OpTile(om.OPERAND_B, om.FP8, om.b_ingress_from_stored(stored), om.b_scales_from_blocks(blocks, om.FP8))
    beats = tile.egress(1)
    for k in range(128):
        check(beats[k][0] == om.bytes_to_int(matrix[k, :]), f"FP8 B egress beat {k}")
    rb = tile.rb()
    check(rb == [max(blocks[n]) for n in range(128)], "FP8 Rb is the column's largest block scale")
    for k in range(128):
        j, i = divmod(k, 32)
        for s in range(8):
            field = (beats[k][1] >> (32 * s)) & 0xFFFFFFFF
            for c in range(4):
                value = (field >> (8 * c)) & 0xFF
                if i < 4:
                    want = blocks[16 * s + 4 * i + c][j]
                elif j == 0 and i < 8:
                    want = rb[16 * s + 4 * (i - 4) + c]
                else:
                    want = 0
                check(value == want, f"FP8 B scale beat {k} slice {s} byte {c}")


def test_b_fp4(rng):
    matrix = np.array([[rng.randrange(16) for _ in range(128)] for _ in range(256)], dtype=np.uint8)
    stored = [om.bytes_to_int(om.pack_nibbles(matrix[:, n])) for n in range(128)]
    blocks = [[rng.randrange(256) for _ in range(8)] for _ in range(128)]
    tile = om.OpTile(om.OPERAND_B, om.FP4, om.b_ingress_from_stored(stored), om.b_scales_from_blocks(blocks, om.FP4))
    beats = tile.egress(3)
    for k in range(128):
        nibbles = om.nibbles_of(om.int_to_bytes(beats[k][0], 128))
        for s in range(8):
            for r in range(2):
                for c in range(16):
                    check(nibbles[32 * s + 16 * r + c] == matrix[2 * k + r, 16 * s + c],
                          f"FP4 B egress beat {k} slice {s} nibble {16 * r + c}")
    rb = tile.rb()
    check(rb == [max(blocks[n]) for n in range(128)], "FP4 Rb")
    for k in (0, 3, 4, 7, 8, 16, 19, 20, 127):
        j, i = divmod(k, 16)
        field = beats[k][1] & 0xFFFFFFFF
        want = 0
        for c in range(4):
            if i < 4:
                want |= blocks[4 * i + c][j] << (8 * c)
            elif j == 0 and i < 8:
                want |= rb[4 * (i - 4) + c] << (8 * c)
        check(field == want, f"FP4 B scale beat {k}")


# Check rescale rules

def test_rescale():
    check(om.rescale(0x00000000, 200, 200) == 0x00000000, "zero stays zero")
    check(om.rescale(0x80000000, 200, 200) == 0x80000000, "negative zero keeps its sign")
    check(om.rescale(0x00000001, 254, 254) == 0x00000000, "subnormal gives zero")
    check(om.rescale(0x807FFFFF, 254, 254) == 0x80000000, "negative subnormal gives negative zero")
    check(om.rescale(0x7F800001, 127, 127) == om.FP32_NAN, "NaN")
    check(om.rescale(0xFFC00000, 0, 0) == om.FP32_NAN, "negative NaN")
    check(om.rescale(0x7F800000, 0, 0) == 0x7F7FFFFF, "Inf gives max finite")
    check(om.rescale(0xFF800000, 127, 127) == 0xFF7FFFFF, "negative Inf")
    check(om.rescale(0x3F800000, 127, 127) == 0x3F800000, "factor one")
    check(om.rescale(0x3F800000, 255, 255) == 0x7F7FFFFF, "overflow saturates")
    check(om.rescale(0x3F000000, 255, 127) == 0x7F000000, "e' = 254 kept")
    check(om.rescale(0x3F800000, 255, 127) == 0x7F7FFFFF, "e' = 255 saturates")
    check(om.rescale(0x3F800000, 0, 127) == 0x00000000, "e' = 0 flushes")
    check(om.rescale(0xC0000000, 0, 127) == 0x80800000, "e' = 1 kept")


# Check E4M3 rounding against exact arithmetic

def exact_e4m3(value):
    """Nearest E4M3 code to a Fraction by search, ties to even code, saturating at 448."""
    sign = 0x80 if value < 0 else 0
    magnitude = abs(value)
    best = None
    for code in range(0x7F):
        exponent = code >> 3
        mantissa = code & 7
        if exponent == 0:
            grid = Fraction(mantissa, 512)
        else:
            grid = Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)
        distance = abs(grid - magnitude)
        if best is None or distance < best[0] or (distance == best[0] and code % 2 == 0):
            best = (distance, code)
    return sign | best[1]


def fp32_fraction(x):
    exponent = (x >> 23) & 0xFF
    significand = (1 << 23) | (x & 0x7FFFFF)
    value = Fraction(significand) * Fraction(2) ** (exponent - 127 - 23)
    return -value if x >> 31 else value


def test_e4m3(rng):
    for _ in range(3000):
        shared = rng.randrange(0, 200)
        exponent = max(1, min(254, shared + rng.randrange(-14, 9)))
        if exponent - shared > 8:
            exponent = shared + 8
        x = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        if rng.random() < 0.2:
            x &= ~((1 << rng.randrange(18, 23)) - 1) & 0xFFFFFFFF
            x |= 1 << rng.randrange(16, 22)
        want = exact_e4m3(fp32_fraction(x) / Fraction(2) ** (shared - 127))
        got = om.e4m3_of(x, shared)
        check(got == want, f"E4M3 of {x:08x} with scale {shared}: {got:02x} against {want:02x}")
    check(om.e4m3_of(0x80000000, 10) == 0x80, "negative zero element")
    check(om.e4m3_of(om.fp32_bits(464.0), 127) == 0x7E, "464 ties to 448")
    check(om.e4m3_of(om.fp32_bits(500.0), 127) == 0x7E, "saturation at 448")
    check(om.e4m3_of(om.fp32_bits(-1.0625), 127) == 0xB8, "tie rounds to even")
    check(om.e4m3_of(om.fp32_bits(1.1875), 127) == 0x3A, "tie rounds up to even")


# Check requantize corner cases

def test_requantize(rng):
    # largest value in [2^-120, 2^-119) gives scale 0, not the E8M0 NaN code
    block = [om.fp32_bits(1.5 * 2.0 ** -120)] + [om.fp32_bits(2.0 ** -125)] * 31
    shared, elements = om.requantize_block(block)
    check(shared == 0, "block below 2^-119 gets scale 0")
    check(elements[0] == exact_e4m3(Fraction(3, 2) * 2 ** 7), "its largest element")
    check(elements[1] == exact_e4m3(Fraction(4)), "its small element")
    shared, elements = om.requantize_block([0] * 32)
    check(shared == 0 and elements == [0] * 32, "all-zero block gives scale 0")
    shared, elements = om.requantize_block([0x80000000] * 16 + [0] * 16)
    check(shared == 0 and elements == [0x80] * 16 + [0] * 16, "signed zeros")
    subnormal = [om.rescale(x, 127, 127) for x in (1, 0x80000010, 0x007FFFFF, 0)]
    check(subnormal == [0, 0x80000000, 0, 0], "subnormal and zero inputs give zero")
    check(om.requantize_block([om.fp32_bits(2.0 ** -119)] + [0] * 31)[0] == 0, "block at 2^-119 gets scale 0")
    check(om.requantize_block([om.fp32_bits(2.0 ** -118)] + [0] * 31)[0] == 1, "block at 2^-118 gets scale 1")
    check(om.requantize_block([om.fp32_bits(1.0)] + [0] * 31) == (119, [0x78] + [0] * 31), "one")
    nan_block = [om.fp32_bits(1.0)] * 31 + [om.FP32_NAN]
    check(om.requantize_block(nan_block) == (0xFF, [0x7F] * 32), "NaN block")
    shared, elements = om.requantize_block([om.FP32_MAX, 0xFF7FFFFF] + [om.fp32_bits(1.0)] * 30)
    check(shared == 246 and elements[:3] == [0x7E, 0xFE, 0], "max finite saturates, small flushes")


# Check the accumulator beat order

def test_acc_order(rng):
    values = np.array([rng.getrandbits(32) for _ in range(128 * 128)], dtype=np.uint32).reshape(128, 128)
    tile = om.AccTile(values, 0, 0, 1, 1)
    beats = tile.ingress_data()
    word = (beats[37] >> (32 * (8 * 5 + 3))) & 0xFFFFFFFF
    check(word == values[18, 16 * 5 + 8 + 3], "acc ingress beat 37 slice 5 value 3")
    ones = np.full((128, 128), 0x3F800000, dtype=np.uint32)
    ones[70, 16 * 2 + 9] = om.fp32_bits(2.0)
    out = om.AccTile(ones, 0, 0, 1, 1).output([127] * 128, [127] * 128)
    beat = 2 * 70 + 1
    element = (out[beat][0] >> (8 * (8 * 2 + 1))) & 0xFF
    check(element == 0x78, "acc out element of the doubled value")
    strip = 70 // 32
    scale = (out[64 * strip + 9][1] >> 16) & 0xFF
    check(scale == 120 and out[64 * strip + 16][1] == 0, "acc out scale position")
    check(out[255][2] == 1 and out[254][2] == 0, "acc last")


# Check stream set bookkeeping

def test_stream(rng):
    stream = om.Stream()
    tiles = [stream.add_op(om.OpTile(om.OPERAND_A, om.FP8, [0] * 128, [0] * 128)) for _ in range(4)]
    check([stream.set_of(t) for t in tiles] == [0, 1, 2, 3], "A sets in turn")
    try:
        stream.add_op(om.OpTile(om.OPERAND_A, om.FP8, [0] * 128, [0] * 128))
        check(False, "a fifth A tile without a release must be rejected")
    except AssertionError:
        pass
    stream = om.Stream()
    tiles = [stream.add_op(om.OpTile(om.OPERAND_A, om.FP8, [0] * 128, [0] * 128)) for _ in range(4)]
    stream.add_release(a_tile=tiles[0])
    check(stream.set_of(stream.add_op(om.OpTile(om.OPERAND_A, om.FP8, [0] * 128, [0] * 128))) == 0, "set reused")


def test_bist():
    results = om.bist_results((3, 10, 37))
    check(results[0x10 + 36 + 10] == 0x125, "failing macro")
    check(sum(1 for v in results.values() if v) == 1 and len(results) == 96, "the others pass")


def test_march():
    fault = om.MacroFault
    check(om.march_result(0, []) == (0, 0), "a clean macro passes")
    check(om.march_result(7, [fault("stuck1", 100, 50)]) == (1, 100), "stuck at 1 fails at its word")
    check(om.march_result(11, [fault("stuck0", 37, 200)]) == (1, 37), "stuck at 0 fails at its word")
    check(om.march_result(3, [fault("stuck1", 90, 4), fault("stuck1", 20, 4)]) == (1, 20), "first failing word")
    # an aggressor above its victim is caught by the first descending read
    check(om.march_result(0, [fault("couple", 90, 3, 20, 5)]) == (1, 20), "coupling fault")
    check(om.march_word(1, 3, 8, True) == 0xAA and om.march_word(1, 2, 8, True) == 0x55, "checkerboard")


def main():
    rng = random.Random(7)
    for test in (test_a_tile, test_b_fp8, test_b_fp4, test_e4m3, test_requantize, test_acc_order, test_stream):
        print(f"running {test.__name__}")
        test(rng)
    test_rescale()
    test_bist()
    test_march()
    print("model self-tests PASS")


if __name__ == "__main__":
    main()
