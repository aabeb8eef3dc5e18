import re
from collections import namedtuple
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "cnr_pkg.sv"

# candidate offsets (dx, dy) in ring order
CANDIDATE_OFFSETS = (
    (1, 0), (0, 1), (-1, 0), (0, -1),
    (1, 1), (-1, 1), (-1, -1), (1, -1),
    (2, 0), (0, 2), (-2, 0), (0, -2),
    (1, 2), (-2, 1), (-1, -2), (2, -1),
    (2, 1), (-1, 2), (-2, -1), (1, -2),
    (2, 2), (-2, 2), (-2, -2), (2, -2),
)

PATCH_OFFSETS = tuple((px, py) for py in (-1, 0, 1) for px in (-1, 0, 1))

CENTRE_WEIGHT = 63
LUMA_MARGIN = 3
CHROMA_MARGIN = 2

# register map
WIDTH_ADDRESS = 0x00
HEIGHT_ADDRESS = 0x01
LEVEL_ADDRESS = 0x02
SHIFT_ADDRESS = 0x08
WEIGHT_ADDRESS = 0x10
LEVELS = 4
TABLE_ENTRIES = 16
MIN_WIDTH = 8
MAX_WIDTH = 1024
MIN_HEIGHT = 8

# tuser bits, input and output
TUSER_FIRST = 1
TUSER_CONFIG = 2
TUSER_ERROR = 2

# beats carry tuser as the 2-bit port value
Beat = namedtuple("Beat", "tuser tlast tdata")
Snapshot = namedtuple("Snapshot", "width height level shift table")


def read_num_candidates(path=PACKAGE_PATH):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+(?:int\s+(?:unsigned\s+)?)?NUM_CANDIDATES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"NUM_CANDIDATES not found in {path}")
    count = int(match.group(1))
    if not 1 <= count <= len(CANDIDATE_OFFSETS):
        raise ValueError(f"NUM_CANDIDATES = {count} is outside 1..{len(CANDIDATE_OFFSETS)}")
    return count


def pack_pixel(luma, cb, cr):
    return luma | cb << 10 | cr << 20


def unpack_pixel(tdata):
    return tdata & 0x3FF, (tdata >> 10) & 0x3FF, (tdata >> 20) & 0x3FF


def pack_weights(entries):
    return sum((entry & 0x3F) << (6 * i) for i, entry in enumerate(entries))


# filter arithmetic

def patch_error(difference):
    return min(127, (difference * difference) >> 2)


def weight_index(distance, shift):
    return min(15, distance >> shift)


def round_divide(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


PATCH_ERROR = {difference: patch_error(difference) for difference in range(-1023, 1024)}


def replicate_edges(plane, margin):
    # every position outside the stripe takes the nearest sample, rows and columns clamped apart
    height = len(plane)
    width = len(plane[0])
    return [
        [plane[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)] for x in range(-margin, width + margin)]
        for y in range(-margin, height + margin)
    ]


def candidate_distance(luma, x, y, dx, dy):
    """Patch distance D_k of the centre (x, y) to the candidate at (x + dx, y + dy) in padded luma."""
    return sum(PATCH_ERROR[luma[y + py][x + px] - luma[y + dy + py][x + dx + px]] for px, py in PATCH_OFFSETS)


def candidate_weights(luma, x, y, shift, table, offsets):
    return [table[weight_index(candidate_distance(luma, x, y, dx, dy), shift)] for dx, dy in offsets]


def weighted_chroma(chroma, x, y, weights, offsets):
    weight_sum = CENTRE_WEIGHT + sum(weights)
    chroma_sum = CENTRE_WEIGHT * chroma[y][x]
    for weight, (dx, dy) in zip(weights, offsets):
        chroma_sum += weight * chroma[y + dy][x + dx]
    return round_divide(chroma_sum, weight_sum)


def filter_stripe(luma, cb, cr, shift, table, offsets):
    """Filter one stripe given as lists of rows; returns rows of (cb, cr) pairs."""
    padded_luma = replicate_edges(luma, LUMA_MARGIN)
    padded_cb = replicate_edges(cb, CHROMA_MARGIN)
    padded_cr = replicate_edges(cr, CHROMA_MARGIN)
    rows = []
    for y in range(len(luma)):
        row = []
        for x in range(len(luma[0])):
            weights = candidate_weights(padded_luma, x + LUMA_MARGIN, y + LUMA_MARGIN, shift, table, offsets)
            row.append((
                weighted_chroma(padded_cb, x + CHROMA_MARGIN, y + CHROMA_MARGIN, weights, offsets),
                weighted_chroma(padded_cr, x + CHROMA_MARGIN, y + CHROMA_MARGIN, weights, offsets),
            ))
        rows.append(row)
    return rows


# register file

class RegisterFile:
    def __init__(self):
        self.width = 1024
        self.height = 8
        self.level = 0
        self.shift = [0] * LEVELS
        self.table = [[0] * TABLE_ENTRIES for _ in range(LEVELS)]

    def write(self, address, data):
        data &= 0xFFFFFF
        if address == WIDTH_ADDRESS:
            self.width = min(max(data & 0x7FF, MIN_WIDTH), MAX_WIDTH)
        elif address == HEIGHT_ADDRESS:
            self.height = max(data & 0xFFF, MIN_HEIGHT)
        elif address == LEVEL_ADDRESS:
            self.level = data & 0x3
        elif SHIFT_ADDRESS <= address < SHIFT_ADDRESS + LEVELS:
            self.shift[address - SHIFT_ADDRESS] = data & 0xF
        elif WEIGHT_ADDRESS <= address < WEIGHT_ADDRESS + 4 * LEVELS:
            level, group = divmod(address - WEIGHT_ADDRESS, 4)
            for i in range(4):
                self.table[level][4 * group + i] = (data >> (6 * i)) & 0x3F

    def snapshot(self):
        return Snapshot(self.width, self.height, self.level, self.shift[self.level], tuple(self.table[self.level]))


# stream level

class Stripe:
    def __init__(self, snapshot, error):
        self.snapshot = snapshot
        self.error = error
        self.pixels = []

    @property
    def complete(self):
        return len(self.pixels) == self.snapshot.width * self.snapshot.height


class CnrModel:
    def __init__(self, num_candidates=None):
        if num_candidates is None:
            num_candidates = read_num_candidates()
        self.offsets = CANDIDATE_OFFSETS[:num_candidates]
        self.reset()

    def reset(self):
        self.registers = RegisterFile()
        self.stripe = None
        self.stray_pending = False
        self.stripes = []

    def consume(self, beat):
        """Take one input beat; returns the output beats it completes (a whole stripe or nothing)."""
        tuser, tlast, tdata = beat
        if tuser & TUSER_CONFIG:
            self.registers.write(tdata >> 24, tdata)
            return []

        # stripe open or stray
        if self.stripe is None:
            if not tuser & TUSER_FIRST:
                self.stray_pending = True
                return []
            self.stripe = Stripe(self.registers.snapshot(), self.stray_pending)
            self.stray_pending = False

        # framing check against the snapshot geometry
        stripe = self.stripe
        count = len(stripe.pixels)
        width = stripe.snapshot.width
        if bool(tuser & TUSER_FIRST) != (count == 0) or bool(tlast) != (count % width == width - 1):
            stripe.error = True
        stripe.pixels.append(unpack_pixel(tdata))

        if not stripe.complete:
            return []
        self.stripe = None
        self.stripes.append((stripe.snapshot, stripe.error))
        return self.stripe_output(stripe)

    def stripe_output(self, stripe):
        width = stripe.snapshot.width
        height = stripe.snapshot.height
        rows = [stripe.pixels[y * width:(y + 1) * width] for y in range(height)]
        luma = [[pixel[0] for pixel in row] for row in rows]
        cb = [[pixel[1] for pixel in row] for row in rows]
        cr = [[pixel[2] for pixel in row] for row in rows]
        filtered = filter_stripe(luma, cb, cr, stripe.snapshot.shift, stripe.snapshot.table, self.offsets)

        beats = []
        for y in range(height):
            for x in range(width):
                tuser = TUSER_FIRST if (x, y) == (0, 0) else 0
                if (x, y) == (width - 1, height - 1) and stripe.error:
                    tuser |= TUSER_ERROR
                filtered_cb, filtered_cr = filtered[y][x]
                beats.append(Beat(tuser, int(x == width - 1), pack_pixel(luma[y][x], filtered_cb, filtered_cr)))
        return beats

    def run(self, beats):
        """Outputs for a whole input list, which must not end inside a stripe."""
        outputs = []
        for beat in beats:
            outputs.extend(self.consume(beat))
        if self.stripe is not None:
            raise ValueError(f"input ends inside a stripe after {len(self.stripe.pixels)} pixel beats")
        return outputs
