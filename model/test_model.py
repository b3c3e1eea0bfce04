#!/usr/bin/env python3
# ==================================================================
# test_model.py   Self-test of the Kalonji-OCC reference model
# ==================================================================

import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import occ_model as occ


# ------------------------------------------------------------------
# Expected values, worked by hand
# ------------------------------------------------------------------

# v, s, d
ROUNDING = [
    (   -2,    8,    -1),
    (    2,    8,     1),
    (    1,   16,     1),
    (   -1,   16,    -1),
    (    3,   16,     2),
    (   -3,   16,    -2),
    (    5,   16,     3),
    (   -5,   16,    -3),
    (    3,  -16,    -2),
    (    1,   15,     0),
    (   -1,   17,    -1),
    (    5,  -24,    -4),
    (    7,   -8,    -2),
    (    0,   32,     0),
    (  100,  -15,   -47),
    ( 1023,   32,  1023),
    (-1024,   32, -1024),
    ( 1023,  -31,  -991),
    (-1024,  -31,   992),
]

# v, k, PHASE, i, h
PLACEMENT = [
    (   -2,  1,  8,    -1, 1),
    (    6, -1,  8,    -3, 1),
    (    6,  2,  8,     2, 1),
    (-1024,  2,  0,  -512, 0),
    ( 1023, -1, 15,  -496, 1),
    (  100,  0, 15,   -24, 1),
    (    5,  0,  0,     0, 0),
]

# bx 4, by 2, fg (6, -2) at PHASE 8: X, Y, half x, half y in n-1 .. n+2
ORIGINS = [(28, 16, 1, 0), (30, 15, 0, 1), (32, 14, 0, 1), (33, 14, 1, 0)]

# Window 0 holds pixel x + 128 (y mod 2): x0, y, odd address, even address, pixels
WINDOW_ROWS = [
    ( 13,  0, 0x00, 0x00, [13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23]),
    ( 15,  0, 0x00, 0x00, [15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25]),
    ( 16,  0, 0x00, 0x01, [16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26]),
    ( 29,  0, 0x00, 0x01, [29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39]),
    ( 31,  0, 0x00, 0x01, [31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41]),
    ( 32,  0, 0x01, 0x01, [32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42]),
    (125,  0, 0x03, 0x00, [125, 126, 127, 0, 1, 2, 3, 4, 5, 6, 7]),
    (127,  0, 0x03, 0x00, [127, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9]),
    (125,  1, 0x07, 0x04, [253, 254, 255, 128, 129, 130, 131, 132, 133, 134, 135]),
    ( 29, 63, 0xfc, 0xfd, [157, 158, 159, 160, 161, 162, 163, 164, 165, 166, 167]),
    ( 48, 62, 0xf9, 0xfa, [48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58]),
    ( 95,  5, 0x16, 0x17, [223, 224, 225, 226, 227, 228, 229, 230, 231, 232, 233]),
]

# Window 1 holds pixel 4y + x[6:5]: origin X, Y, first column, last column
WINDOW_PATCHES = [
    (-3, -4, [243, 247, 251, 255, 3, 7, 11, 15, 19, 23, 27],
             [240, 244, 248, 252, 0, 4, 8, 12, 16, 20, 24]),
    ( 0, 63, [252, 0, 4, 8, 12, 16, 20, 24, 28, 32, 36],
             [252, 0, 4, 8, 12, 16, 20, 24, 28, 32, 36]),
    (60, 10, [41, 45, 49, 53, 57, 61, 65, 69, 73, 77, 81],
             [42, 46, 50, 54, 58, 62, 66, 70, 74, 78, 82]),
]

# Ramp 20 + 10c + 4r: half x, half y, sample row 0, sample row 5
RAMP = [
    (0, 0, [48, 58, 68, 78, 88, 98],  [68, 78, 88, 98, 108, 118]),
    (1, 0, [53, 63, 73, 83, 93, 103], [73, 83, 93, 103, 113, 123]),
    (0, 1, [50, 60, 70, 80, 90, 100], [70, 80, 90, 100, 110, 120]),
    (1, 1, [55, 65, 75, 85, 95, 105], [75, 85, 95, 105, 115, 125]),
]

# Every row 255 * [0 1 0 0 1 0 0 1 1 0 0]: half x, half y, sample row 0
COLUMNS = [
    (0, 0, [0,   0, 255, 0,   0, 255]),
    (1, 0, [0, 167, 167, 0, 128, 255]),
    (0, 1, [0,   0, 255, 0,   0, 255]),
    (1, 1, [0, 167, 167, 0, 128, 255]),
]

# Patch 255 a[r] b[c]: a, b, sample row, column, G, b, h, j
SEPARABLE = [
    ([0, 1, 0, 0, 1, 0], [0, 1, 0, 0, 1, 0], 0, 0,   0,   0,   0,  25),
    ([0, 1, 0, 0, 1, 0], [0, 0, 1, 1, 0, 0], 0, 0,   0,   0,   0,   0),
    ([0, 0, 1, 1, 0, 0], [0, 0, 1, 1, 0, 0], 0, 0, 255, 255, 255, 255),
    ([0, 0, 1, 1, 0, 0], [0, 0, 1, 1, 0, 0], 1, 1, 255, 120, 120,  56),
]

# C_fg, C_bg, P_bg, F_bg, CENTER_MAX, MATCH_MAX, MARGIN, out of range, label
CLASSIFY = [
    (9180, 9180, 9180, 9180,  360, 16383, 16383, False, 0),
    (9180, 9180,    0, 9180,  360, 16383, 16383, False, 0),
    (9180, 9180,    0, 9180,  360, 16383,  9180, False, 1),
    (9180, 9180,    0, 9180,  360, 16383,  9181, False, 0),
    (9180, 9180, 9180,    0,  360, 16383,  9180, False, 2),
    (9180, 9180, 9180, 9180,  360, 16383,     0, False, 1),
    (9180, 9180, 9180, 9180,  360,  9179,     0, False, 0),
    ( 360, 9180,    0, 9180,  360,   720,   360, False, 0),
    ( 361, 9180,    0, 9180,  360,   720,   360, False, 1),
    (9180,  360, 9180,    0,  360,   720,   360, False, 0),
    (9180,  361, 9180,    0,  360,   720,   360, False, 2),
    (2000, 2000,  720, 1080,  360,   720,   360, False, 1),
    (2000, 2000,  721, 1080,  360,   720,   360, False, 0),
    (2000, 2000,  720, 1079,  360,   720,   360, False, 0),
    (2000, 2000, 1080,  720,  360,   720,   360, False, 2),
    (2000, 2000, 1080,  721,  360,   720,   360, False, 0),
    (2000, 2000, 1079,  720,  360,   720,   360, False, 0),
    (2000, 2000,  100,  500,  360,   720, 16300, False, 0),
    (   0,    0,    0, 9180,  360,   720,   360, True,  3),
]

# PHASE, bx, by, fg, bg, out of range
RANGE = [
    ( 0, 4, 4, (  0, 0), ( 174,    0), True),
    ( 0, 4, 4, (  0, 0), ( 172,    0), False),
    ( 0, 4, 4, (174, 0), (   0,    0), True),
    ( 0, 4, 4, (172, 0), (   0,    0), False),
    ( 0, 4, 4, (  2, 0), ( 236,    0), False),
    ( 0, 4, 4, (  2, 0), ( 238,    0), True),
    (15, 4, 4, (  0, 0), (-178,    0), False),
    (15, 4, 4, (  0, 0), (-180,    0), True),
    ( 0, 4, 4, (  0, 0), (-180,    0), False),
    ( 0, 4, 4, (  0, 0), (   0,  106), False),
    ( 0, 4, 4, (  0, 0), (   0,  108), True),
    ( 0, 4, 4, (  0, 0), (   0, -106), False),
    ( 0, 4, 4, (  0, 0), (   0, -107), True),
    (15, 4, 4, (  0, 0), (   0, -109), False),
    (15, 4, 4, (  0, 0), (   0, -111), True),
    ( 0, 4, 4, (512, 0), (-512,    0), True),
]

# Frames 255, 0, 255, 0: PHASE, block, result word
FLAT_BLOCKS = [
    (8, (1, 1, (0, 0), (  0, 0)), 0x8f723dc8f723dc8f723dc00804),
    (0, (4, 4, (0, 0), (174, 0)), 0x8f723dc8f723dc8f723dc02013),
]


# ------------------------------------------------------------------
# Check harness
# ------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def equal(self, name, got, expected):
        if got == expected:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: got {got}, expected {expected}")

    def raises(self, name, action):
        try:
            action()
        except occ.ModelError:
            self.passed += 1
            return
        self.failed += 1
        print(f"FAIL {name}: no model error")


def window_of(pixel):
    window = occ.Window()
    for frame in range(occ.FRAMES):
        for addr in range(occ.WINDOW_WORDS):
            y, group = addr >> 2, addr & 3
            window.write(frame, addr, [pixel(frame, 32 * group + i, y) for i in range(32)])
    return window


def patch_of(pixel):
    return [[pixel(r, c) for c in range(occ.PATCH_SIZE)] for r in range(occ.PATCH_SIZE)]


def pad(pattern):
    return pattern + [0] * (occ.PATCH_SIZE - len(pattern))


FLAT_FRAMES = (255, 0, 255, 0)


def flat_beats():
    beats = []
    for addr in range(occ.WINDOW_WORDS):
        for frame in range(occ.FRAMES):
            beats.append(occ.Beat(frame, addr, 0, (FLAT_FRAMES[frame],) * 32))
    beats[-1] = beats[-1]._replace(last=1)
    return beats


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_placement(check):
    for v, s, d in ROUNDING:
        check.equal(f"d for v {v}, s {s}", occ.displacement(v, s), d)

    for v, k, phase, integer, half in PLACEMENT:
        check.equal(f"place v {v}, k {k}, PHASE {phase}", occ.place(v, k, phase), (integer, half))

    block = occ.Block(4, 2, occ.Vector(6, -2), occ.Vector(0, 0))
    origins = [pair[0] for pair in occ.block_origins(block, 8)]
    check.equal("origins of bx 4, by 2", [tuple(o) for o in origins], ORIGINS)


def check_window(check):
    window = window_of(lambda frame, x, y: x + 128 * (y % 2))
    for x0, y, odd, even, pixels in WINDOW_ROWS:
        check.equal(f"addresses x0 {x0}, y {y}", occ.row_addresses(x0, y), (odd, even))
        check.equal(f"row x0 {x0}, y {y}", window.read_row(0, x0, y), pixels)

    window = window_of(lambda frame, x, y: 4 * y + (x >> 5))
    for x, y, first, last in WINDOW_PATCHES:
        patch = window.read_patch(1, occ.Origin(x, y, 0, 0))
        check.equal(f"patch {x}, {y} first column", [row[0] for row in patch], first)
        check.equal(f"patch {x}, {y} last column", [row[-1] for row in patch], last)

    reads = occ.patch_reads(occ.Origin(29, 62, 0, 0))
    check.equal("patch reads at 29, 62", sorted(reads),
                [0x00, 0x01, 0x04, 0x05, 0x08, 0x09, 0x0c, 0x0d, 0x10, 0x11, 0x14, 0x15,
                 0x18, 0x19, 0x1c, 0x1d, 0x20, 0x21, 0xf8, 0xf9, 0xfc, 0xfd])

    check.raises("read of an unfilled word", lambda: occ.Window().read_row(0, 0, 0))


def check_interpolation(check):
    flat = patch_of(lambda r, c: 100)
    for half_x in (0, 1):
        for half_y in (0, 1):
            check.equal(f"flat 100, half {half_x}{half_y}",
                        occ.interpolate(flat, half_x, half_y), [[100] * 6] * 6)

    ramp = patch_of(lambda r, c: 20 + 10 * c + 4 * r)
    for half_x, half_y, first, last in RAMP:
        samples = occ.interpolate(ramp, half_x, half_y)
        check.equal(f"ramp half {half_x}{half_y} row 0", samples[0], first)
        check.equal(f"ramp half {half_x}{half_y} row 5", samples[5], last)

    columns = pad([0, 1, 0, 0, 1, 0, 0, 1, 1])
    patch = patch_of(lambda r, c: 255 * columns[c])
    for half_x, half_y, expected in COLUMNS:
        check.equal(f"columns half {half_x}{half_y}",
                    occ.interpolate(patch, half_x, half_y)[0], expected)

    for rows, cols, r, c, *expected in SEPARABLE:
        a, b = pad(rows), pad(cols)
        patch = patch_of(lambda row, col: 255 * a[row] * b[col])
        got = [occ.interpolate(patch, half_x, half_y)[r][c]
               for half_x, half_y in ((0, 0), (1, 0), (0, 1), (1, 1))]
        check.equal(f"separable {rows} x {cols} at {r}, {c}", got, expected)


def check_classify(check):
    for c_fg, c_bg, p_bg, f_bg, center, match, margin, outside, label in CLASSIFY:
        registers = [8, center, match, margin]
        fg = occ.Errors(0, c_fg, 0)
        bg = occ.Errors(p_bg, c_bg, f_bg)
        check.equal(f"label C {c_fg}/{c_bg}, P {p_bg}, F {f_bg}, "
                    f"limits {center}/{match}/{margin}",
                    occ.classify(fg, bg, outside, registers), label)

    for phase, bx, by, fg, bg, outside in RANGE:
        block = occ.Block(bx, by, occ.Vector(*fg), occ.Vector(*bg))
        check.equal(f"range PHASE {phase}, fg {fg}, bg {bg}",
                    occ.out_of_range(occ.block_origins(block, phase)), outside)


def check_blocks(check):
    window = window_of(lambda frame, x, y: FLAT_FRAMES[frame])
    for phase, (bx, by, fg, bg), word in FLAT_BLOCKS:
        registers = occ.reset_registers()
        registers[occ.PHASE] = phase
        block = occ.Block(bx, by, occ.Vector(*fg), occ.Vector(*bg))
        result = occ.evaluate_block(window, registers, block)
        check.equal(f"result of block {bx}, {by} at PHASE {phase}",
                    f"{occ.pack_result(result):026x}", f"{word:026x}")

    result = occ.unpack_result(FLAT_BLOCKS[1][2])
    check.equal("unpacked result", (result.label, result.bx, result.by, result.bg.future),
                (3, 4, 4, 9180))


def check_packets(check):
    block = occ.Block(4, 4, occ.Vector(0, 0), occ.Vector(174, 0))
    check.equal("block packet", f"{occ.encode_block(block):016x}", "0080400000057000")
    check.equal("packet of ones", occ.decode_packet(0x3fffffffffffffff),
                (occ.BLOCK, occ.Block(511, 511, occ.Vector(-1, -1), occ.Vector(-1, -1))))
    check.equal("config packet", occ.decode_packet(0x410000000000ffff), (occ.CONFIG, (1, 0xffff)))
    check.equal("barrier packet", occ.decode_packet(0x8123456789abcdef)[0], occ.BARRIER)
    check.equal("reserved packet", occ.decode_packet(0xc000000000000000)[0], occ.RESERVED)

    registers = occ.reset_registers()
    check.equal("reset registers", registers, [8, 360, 720, 360])
    for index, value in ((0, 0xfff3), (1, 0xffff), (4, 0), (63, 0), (3, 0xc001)):
        occ.write_register(registers, index, value)
    check.equal("register writes", registers, [3, 0x3fff, 720, 1])

    check.equal("beat data", f"{occ.beat_data(range(32)):064x}",
                "1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100")


def check_streams(check):
    beats = flat_beats()
    block = occ.encode_block(occ.Block(1, 1, occ.Vector(0, 0), occ.Vector(0, 0)))
    packets = [occ.encode_barrier(), block,
               occ.encode_config(occ.MATCH_MAX, 16383), occ.encode_config(occ.MARGIN, 0), block,
               occ.encode_config(5, 0), occ.encode_config(3, 1), block]
    for early in (False, True):
        results, segments = occ.run_case(beats, packets, early)
        check.equal(f"stream labels, early {early}", [r.label for r in results], [0, 1, 0])
        check.equal(f"stream segments, early {early}", len(segments), 2)

    check.raises("block before any fill", lambda: occ.run_case(beats, [block]))
    unmarked = [beat._replace(last=0) for beat in beats]
    check.raises("barrier without a mark", lambda: occ.run_case(unmarked, packets))


CHECKS = (check_placement, check_window, check_interpolation, check_classify,
          check_blocks, check_packets, check_streams)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject-error", action="store_true",
                        help="corrupt one expected value, so the run must fail")
    arguments = parser.parse_args()

    if arguments.inject_error:
        ROUNDING[0] = (-2, 8, 0)

    check = Checker()
    for group in CHECKS:
        try:
            group(check)
        except Exception:
            check.failed += 1
            print(f"FAIL {group.__name__}: exception")
            traceback.print_exc(file=sys.stdout)

    print(f"{check.passed} passed, {check.failed} failed")
    return 0 if check.failed == 0 and check.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
