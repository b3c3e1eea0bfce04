# ==================================================================
# occ_model.py   Bit-exact reference model of Kalonji-OCC
# ==================================================================

from collections import namedtuple


# ------------------------------------------------------------------
# Sizes and formats
# ------------------------------------------------------------------

FRAMES         = 4          # window w holds frame n + w - 1
WINDOW_WIDTH   = 128
WINDOW_HEIGHT  = 64
WORD_PIXELS    = 32
BANK_PIXELS    = 16
WINDOW_WORDS   = 256
PATCH_SIZE     = 11
MATCH_SIZE     = 6
SPAN_X         = WINDOW_WIDTH - PATCH_SIZE      # 117
SPAN_Y         = WINDOW_HEIGHT - PATCH_SIZE     # 53
SAD_BITS       = 14
RESULT_BITS    = 104
PACKET_BITS    = 64
VECTOR_BITS    = 11

PHASE, CENTER_MAX, MATCH_MAX, MARGIN = range(4)
REGISTER_NAMES = ("PHASE", "CENTER_MAX", "MATCH_MAX", "MARGIN")
REGISTER_BITS  = (4, 14, 14, 14)
REGISTER_RESET = (8, 360, 720, 360)

BLOCK, CONFIG, BARRIER, RESERVED = range(4)

NORMAL, COVERED, UNCOVERED, OUT_OF_RANGE = range(4)
LABEL_NAMES = ("00", "01", "10", "11")

TAPS = (1, -5, 20, 20, -5, 1)


Vector = namedtuple("Vector", "x y")
Block  = namedtuple("Block", "bx by fg bg")
Origin = namedtuple("Origin", "x y half_x half_y")
Errors = namedtuple("Errors", "past center future")
Result = namedtuple("Result", "label bx by fg bg")
Beat   = namedtuple("Beat", "frame addr last pixels")


class ModelError(Exception):
    pass


# ------------------------------------------------------------------
# Bit fields
# ------------------------------------------------------------------

def mask(bits):
    return (1 << bits) - 1


def field(word, high, low):
    return (word >> low) & mask(high - low + 1)


def to_signed(value, bits):
    value &= mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------------
# Vector packets
# ------------------------------------------------------------------

def decode_packet(word):
    kind = field(word, 63, 62)
    if kind == BLOCK:
        fg = Vector(to_signed(field(word, 43, 33), VECTOR_BITS),
                    to_signed(field(word, 32, 22), VECTOR_BITS))
        bg = Vector(to_signed(field(word, 21, 11), VECTOR_BITS),
                    to_signed(field(word, 10, 0), VECTOR_BITS))
        return kind, Block(field(word, 61, 53), field(word, 52, 44), fg, bg)
    if kind == CONFIG:
        return kind, (field(word, 61, 56), field(word, 15, 0))
    return kind, None


def encode_block(block):
    for component in (*block.fg, *block.bg):
        if not -1024 <= component <= 1023:
            raise ModelError(f"vector component {component} does not fit 11 bits")
    if not (0 <= block.bx < 512 and 0 <= block.by < 512):
        raise ModelError(f"block position {block.bx}, {block.by} does not fit 9 bits")
    word = BLOCK << 62
    word |= block.bx << 53
    word |= block.by << 44
    word |= (block.fg.x & mask(VECTOR_BITS)) << 33
    word |= (block.fg.y & mask(VECTOR_BITS)) << 22
    word |= (block.bg.x & mask(VECTOR_BITS)) << 11
    word |= block.bg.y & mask(VECTOR_BITS)
    return word


def encode_config(index, value, unused=0):
    return (CONFIG << 62) | ((index & mask(6)) << 56) | ((unused & mask(40)) << 16) \
        | (value & mask(16))


def encode_barrier(unused=0):
    return (BARRIER << 62) | (unused & mask(62))


def encode_reserved(payload=0):
    return (RESERVED << 62) | (payload & mask(62))


# ------------------------------------------------------------------
# Configuration registers
# ------------------------------------------------------------------

def reset_registers():
    return list(REGISTER_RESET)


def write_register(registers, index, value):
    if index < len(registers):
        registers[index] = value & mask(REGISTER_BITS[index])


# ------------------------------------------------------------------
# Vector placement
# ------------------------------------------------------------------

def displacement(component, scale):
    product = component * scale
    magnitude = (abs(product) + 16) >> 5
    return -magnitude if product < 0 else magnitude


def place(component, k, phase):
    half_samples = displacement(component, 16 * k - phase)
    return half_samples >> 1, half_samples & 1


def origin(bx, by, vector, k, phase):
    integer_x, half_x = place(vector.x, k, phase)
    integer_y, half_y = place(vector.y, k, phase)
    return Origin(8 * bx - 1 + integer_x, 8 * by - 1 + integer_y, half_x, half_y)


def block_origins(block, phase):
    """(fg, bg) origins for each window, n-1 first."""
    return [(origin(block.bx, block.by, block.fg, w - 1, phase),
             origin(block.bx, block.by, block.bg, w - 1, phase))
            for w in range(FRAMES)]


def out_of_range(origins):
    for fg, bg in origins:
        low_x, high_x = sorted((fg.x, bg.x))
        low_y, high_y = sorted((fg.y, bg.y))
        if (high_x - low_x) + (low_x % 32) > SPAN_X or high_y - low_y > SPAN_Y:
            return True
    return False


# ------------------------------------------------------------------
# Window SRAMs
# ------------------------------------------------------------------

def row_addresses(x0, y):
    """Addresses of the odd and even bank for one patch row."""
    group = (x0 >> 5) & 3
    odd = ((y & 63) << 2) | group
    even = ((y & 63) << 2) | ((group + ((x0 >> 4) & 1)) & 3)
    return odd, even


class Window:
    def __init__(self):
        self.words = [[None] * WINDOW_WORDS for _ in range(FRAMES)]

    def write(self, frame, addr, pixels):
        if len(pixels) != WORD_PIXELS or not all(0 <= p <= 255 for p in pixels):
            raise ModelError("a fill word holds 32 pixels of 0 to 255")
        self.words[frame][addr] = tuple(pixels)

    def bank_word(self, frame, bank, addr):
        word = self.words[frame][addr]
        if word is None:
            raise ModelError(f"window {frame} word {addr:02x} is read before it is filled")
        return word[BANK_PIXELS * bank:BANK_PIXELS * (bank + 1)]

    def read_row(self, frame, x0, y):
        odd_addr, even_addr = row_addresses(x0, y)
        odd = self.bank_word(frame, 1, odd_addr)
        even = self.bank_word(frame, 0, even_addr)

        # Low half first, so the byte index is the pixel offset
        joined = odd + even if (x0 >> 4) & 1 else even + odd
        shift = x0 & 15
        return list(joined[shift:shift + PATCH_SIZE])

    def read_patch(self, frame, place_origin):
        x0 = place_origin.x % WINDOW_WIDTH
        return [self.read_row(frame, x0, (place_origin.y + r) % WINDOW_HEIGHT)
                for r in range(PATCH_SIZE)]


def patch_reads(place_origin):
    """Word-pair addresses that the SRAMs read for one patch."""
    x0 = place_origin.x % WINDOW_WIDTH
    reads = set()
    for r in range(PATCH_SIZE):
        reads.update(row_addresses(x0, (place_origin.y + r) % WINDOW_HEIGHT))
    return reads


def block_reads(block, phase):
    """(window, address) pairs that one block reads."""
    reads = set()
    for w, pair in enumerate(block_origins(block, phase)):
        for place_origin in pair:
            reads.update((w, addr) for addr in patch_reads(place_origin))
    return reads


# ------------------------------------------------------------------
# Interpolation
# ------------------------------------------------------------------

def six_tap(values):
    return sum(tap * value for tap, value in zip(TAPS, values))


def clip(value):
    return min(max(value, 0), 255)


def interpolate(patch, half_x, half_y):
    horizontal = []
    for row in patch:
        if half_x:
            horizontal.append([six_tap(row[c:c + 6]) for c in range(MATCH_SIZE)])
        else:
            horizontal.append([32 * row[c + 2] for c in range(MATCH_SIZE)])

    samples = []
    for r in range(MATCH_SIZE):
        line = []
        for c in range(MATCH_SIZE):
            if half_y:
                total = six_tap([horizontal[r + i][c] for i in range(6)])
                line.append(clip((total + 512) >> 10))
            else:
                line.append(clip((horizontal[r + 2][c] + 16) >> 5))
        samples.append(line)
    return samples


# ------------------------------------------------------------------
# Match errors and label
# ------------------------------------------------------------------

def sad(first, second):
    return sum(abs(a - b) for row_a, row_b in zip(first, second)
               for a, b in zip(row_a, row_b))


def match_errors(samples):
    """P, C and F from the samples of windows n-1, n, n+1, n+2."""
    return Errors(sad(samples[0], samples[1]),
                  sad(samples[1], samples[2]),
                  sad(samples[2], samples[3]))


def classify(fg, bg, outside, registers):
    if outside:
        return OUT_OF_RANGE
    if fg.center <= registers[CENTER_MAX] or bg.center <= registers[CENTER_MAX]:
        return NORMAL
    if bg.past <= registers[MATCH_MAX] and bg.future - bg.past >= registers[MARGIN]:
        return COVERED
    if bg.future <= registers[MATCH_MAX] and bg.past - bg.future >= registers[MARGIN]:
        return UNCOVERED
    return NORMAL


def block_samples(window, block, phase):
    """6x6 samples of (fg, bg) in each window."""
    samples = []
    for w, pair in enumerate(block_origins(block, phase)):
        samples.append([interpolate(window.read_patch(w, place_origin),
                                    place_origin.half_x, place_origin.half_y)
                        for place_origin in pair])
    return samples


def evaluate_block(window, registers, block):
    origins = block_origins(block, registers[PHASE])
    samples = block_samples(window, block, registers[PHASE])
    fg = match_errors([samples[w][0] for w in range(FRAMES)])
    bg = match_errors([samples[w][1] for w in range(FRAMES)])
    label = classify(fg, bg, out_of_range(origins), registers)
    return Result(label, block.bx, block.by, fg, bg)


# ------------------------------------------------------------------
# Result word
# ------------------------------------------------------------------

RESULT_FIELDS = (("label", 1, 0), ("bx", 10, 2), ("by", 19, 11),
                 ("fg.past", 33, 20), ("fg.center", 47, 34), ("fg.future", 61, 48),
                 ("bg.past", 75, 62), ("bg.center", 89, 76), ("bg.future", 103, 90))


def pack_result(result):
    values = (result.label, result.bx, result.by, *result.fg, *result.bg)
    word = 0
    for (name, high, low), value in zip(RESULT_FIELDS, values):
        if not 0 <= value <= mask(high - low + 1):
            raise ModelError(f"result field {name} = {value} does not fit")
        word |= value << low
    return word


def unpack_result(word):
    values = [field(word, high, low) for _, high, low in RESULT_FIELDS]
    return Result(values[0], values[1], values[2],
                  Errors(*values[3:6]), Errors(*values[6:9]))


# ------------------------------------------------------------------
# Fill beats
# ------------------------------------------------------------------

def beat_data(pixels):
    return sum(pixel << (8 * i) for i, pixel in enumerate(pixels))


def beat_pixels(data):
    return [(data >> (8 * i)) & 255 for i in range(WORD_PIXELS)]


# ------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------

def run_case(beats, packets, early=False):
    """Results of one case from reset, and the words read by each segment.

    Segment k holds the blocks between barrier packets k and k + 1. It
    sees every beat up to mark k. With early set it also sees the beats
    up to mark k + 1, which is the other order that the barriers allow.
    """
    marks = [i for i, beat in enumerate(beats) if beat.last]
    window = Window()
    registers = reset_registers()
    results = []
    segments = [set()]
    written = 0

    def apply_through(count):
        nonlocal written
        for beat in beats[written:count]:
            window.write(beat.frame, beat.addr, beat.pixels)
        written = max(written, count)

    for word in packets:
        kind, body = decode_packet(word)
        if kind == BLOCK:
            segments[-1].update(block_reads(body, registers[PHASE]))
            results.append(evaluate_block(window, registers, body))
        elif kind == CONFIG:
            write_register(registers, *body)
        elif kind == BARRIER:
            barrier = len(segments)
            if barrier > len(marks):
                raise ModelError(f"barrier packet {barrier} has no marked fill beat")
            if early:
                apply_through(marks[barrier] + 1 if barrier < len(marks) else len(beats))
            else:
                apply_through(marks[barrier - 1] + 1)
            segments.append(set())
    return results, segments


def fill_regions(beats):
    """Words written in each region, region k running from mark k to mark k + 1."""
    regions = [set()]
    for beat in beats:
        regions[-1].add((beat.frame, beat.addr))
        if beat.last:
            regions.append(set())
    return regions
