"""Bit-exact reference model of the Gumweed-ME motion estimator."""

from collections import namedtuple

# update table, indexed by lfsr[3:0] for U2 and lfsr[7:4] for U1
UPD = (
    (1, 0), (-1, 0), (0, 1), (0, -1),
    (2, 0), (-2, 0), (0, 2), (0, -2),
    (4, 0), (-4, 0), (0, 4), (0, -4),
    (8, 0), (-8, 0), (0, 8), (0, -8),
)

# candidates in the order tried, with their penalty classes
CANDIDATES = (
    ("Z", "zero"),
    ("P", "previous"),
    ("T1", "temporal"),
    ("T2", "temporal"),
    ("S2", "spatial"),
    ("U2", "update"),
    ("S1", "spatial"),
    ("U1", "update"),
)

ZERO = (0, 0)

# IRQ_STATUS bits
DONE = 0x01
REF_ERR = 0x02
CUR_ERR = 0x04
PVEC_ERR = 0x08
PASS_DONE = 0x10

Candidate = namedtuple("Candidate", "pass_number bx by index source vector sad cost")
PairResult = namedtuple("PairResult", "fields errors")


class Config:
    def __init__(self, wb, hl, pen, seed):
        self.wb = wb
        self.hl = hl
        self.hb = (hl + 7) // 8
        self.pen = dict(pen)
        self.seed = seed

    @classmethod
    def from_registers(cls, size, pen0, pen1, seed):
        wb = min(max(size & 0x7F, 1), 120)
        hl = min(max((size >> 16) & 0x3FF, 1), 544)
        pen = {
            "zero": pen0 & 0xFF,
            "previous": (pen0 >> 8) & 0xFF,
            "temporal": (pen0 >> 16) & 0xFF,
            "spatial": (pen0 >> 24) & 0xFF,
            "update": pen1 & 0xFF,
        }
        return cls(wb, hl, pen, seed & 0xFFFF)

    def registers(self):
        size = (self.hl << 16) | self.wb
        pen0 = (self.pen["zero"]
                | self.pen["previous"] << 8
                | self.pen["temporal"] << 16
                | self.pen["spatial"] << 24)
        pen1 = self.pen["update"]
        return size, pen0, pen1, self.seed


# vector words
def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_vector(word):
    return signed16(word), signed16(word >> 16)


def pack_vector(vector):
    vx, vy = vector
    return ((vy & 0xFFFF) << 16) | (vx & 0xFFFF)


# update LFSR
def lfsr_seed(seed):
    return seed if seed else 1


def lfsr_step(lfsr):
    return (lfsr >> 1) ^ (0xB400 if lfsr & 1 else 0x0000)


def meander(wb, hb):
    for by in range(hb):
        if by % 2 == 0:
            for bx in range(wb):
                yield bx, by, +1
        else:
            for bx in reversed(range(wb)):
                yield bx, by, -1


# clamping
def clamp_range(bx, by, wb, hb):
    vx_lo = max(-256, -32 * bx)
    vx_hi = min(255, 32 * (wb - 1 - bx) + 3)
    vy_lo = max(-48, -32 * by)
    vy_hi = min(47, 32 * (hb - 1 - by) + 3)
    return vx_lo, vx_hi, vy_lo, vy_hi


def clamp(vector, bx, by, wb, hb):
    vx, vy = vector
    vx_lo, vx_hi, vy_lo, vy_hi = clamp_range(bx, by, wb, hb)
    return min(max(vx, vx_lo), vx_hi), min(max(vy, vy_lo), vy_hi)


class LumaPicture:
    """Lines of one luma picture as received, with the reads of R(x, y)."""

    def __init__(self, wb, words):
        line_words = 2 * wb
        self.width = 8 * wb
        self.lines = -(-len(words) // line_words)
        words = words + [words[-1]] * (self.lines * line_words - len(words))
        self.pixels = []
        for y in range(self.lines):
            line = words[y * line_words:(y + 1) * line_words]
            self.pixels.append([(line[x // 4] >> (8 * (x % 4))) & 0xFF for x in range(self.width)])

    def R(self, x, y):
        return self.pixels[min(y, self.lines - 1)][min(x, self.width - 1)]


def vector_field(words, wb, hb):
    words = words + [words[-1]] * (wb * hb - len(words))
    return [[unpack_vector(words[by * wb + bx]) for bx in range(wb)] for by in range(hb)]


def take_frame(stream, position, count):
    """Words of one picture or field from stream[position], which holds (data, last) pairs.

    Returns the words kept (at most count), the position after *_last and whether the
    count disagreed with *_last.
    """
    words = []
    received = 0
    while True:
        if position >= len(stream):
            raise ValueError("stream ends without *_last")
        data, last = stream[position]
        position += 1
        received += 1
        if received <= count:
            words.append(data)
        if last:
            return words, position, received != count


# interpolation and matching
def predict_block(ref, bx, by, vector):
    vx, vy = vector
    ix, fx = vx >> 2, vx & 3
    iy, fy = vy >> 2, vy & 3
    block = []
    for j in range(8):
        row = []
        for i in range(8):
            x = 8 * bx + ix + i
            y = 8 * by + iy + j
            A = ref.R(x, y)
            B = ref.R(x + 1, y)
            C = ref.R(x, y + 1)
            D = ref.R(x + 1, y + 1)
            h0 = A * (4 - fx) + B * fx
            h1 = C * (4 - fx) + D * fx
            p = (h0 * (4 - fy) + h1 * fy + 8) >> 4
            row.append(p)
        block.append(row)
    return block


def current_block(cur, bx, by):
    return [[cur.R(8 * bx + i, 8 * by + j) for i in range(8)] for j in range(8)]


def sad(prediction, block):
    return sum(abs(p - c) for prow, crow in zip(prediction, block) for p, c in zip(prow, crow))


def add(vector, update):
    return vector[0] + update[0], vector[1] + update[1]


def estimate_pass(config, ref, cur, field, lfsr, pass_number=1, trace=None):
    """One meandering pass. Returns the vectors in processing order and the LFSR after it."""
    wb, hb = config.wb, config.hb
    decided = {}
    previous = None
    vectors = []

    for bx, by, d in meander(wb, hb):

        # candidate sources
        P = field[by][bx]
        T1 = field[by + 1][bx] if by + 1 < hb else ZERO
        T2 = field[by + 2][bx] if by + 2 < hb else ZERO
        if by > 0 and 0 <= bx + d < wb:
            S2 = decided[(bx + d, by - 1)]
        else:
            S2 = ZERO
        U2 = add(S2, UPD[lfsr & 0xF])
        S1 = previous if previous is not None else ZERO
        U1 = add(S1, UPD[(lfsr >> 4) & 0xF])
        sources = (ZERO, P, T1, T2, S2, U2, S1, U1)

        # match and select
        block = current_block(cur, bx, by)
        best = None
        best_cost = None
        for index, source in enumerate(sources):
            vector = clamp(source, bx, by, wb, hb)
            candidate_sad = sad(predict_block(ref, bx, by, vector), block)
            cost = candidate_sad + config.pen[CANDIDATES[index][1]]
            if best_cost is None or cost < best_cost:
                best = vector
                best_cost = cost
            if trace is not None:
                trace.append(Candidate(pass_number, bx, by, index, source, vector, candidate_sad, cost))

        decided[(bx, by)] = best
        previous = best
        vectors.append(best)
        lfsr = lfsr_step(lfsr)

    return vectors, lfsr


def raster_field(vectors, wb, hb):
    field = [[None] * wb for _ in range(hb)]
    for (bx, by, _), vector in zip(meander(wb, hb), vectors):
        field[by][bx] = vector
    return field


def estimate_pair(config, ref_stream, cur_stream, pvec1_stream, trace=None):
    """Three passes over one picture pair.

    The streams hold (data, last) pairs exactly as the sources send them, ref and cur for
    all three passes and pvec for pass 1. Returns each pass's vectors in processing order
    and, per pass, the framing errors seen on ref, cur and pvec.
    """
    wb, hl, hb = config.wb, config.hl, config.hb
    luma_words = 2 * wb * hl
    ref_position = 0
    cur_position = 0
    lfsr = lfsr_seed(config.seed)
    fields = []
    errors = []

    for pass_number in (1, 2, 3):
        ref_words, ref_position, ref_error = take_frame(ref_stream, ref_position, luma_words)
        cur_words, cur_position, cur_error = take_frame(cur_stream, cur_position, luma_words)
        ref = LumaPicture(wb, ref_words)
        cur = LumaPicture(wb, cur_words)

        if pass_number == 1:
            pvec_words, pvec_position, pvec_error = take_frame(pvec1_stream, 0, wb * hb)
            if pvec_position != len(pvec1_stream):
                raise ValueError("previous-vector stream continues after pvec_last")
            field = vector_field(pvec_words, wb, hb)
        else:
            pvec_error = False
            field = raster_field(fields[-1], wb, hb)

        vectors, lfsr = estimate_pass(config, ref, cur, field, lfsr, pass_number, trace)
        fields.append(vectors)
        errors.append((ref_error, cur_error, pvec_error))

    if ref_position != len(ref_stream) or cur_position != len(cur_stream):
        raise ValueError("luma stream continues after the third *_last")
    return PairResult(fields, errors)


# interrupts
def irq_status(result):
    """IRQ_STATUS after a completed pair, with nothing cleared since its START."""
    status = DONE | PASS_DONE
    for ref_error, cur_error, pvec_error in result.errors:
        if ref_error:
            status |= REF_ERR
        if cur_error:
            status |= CUR_ERR
        if pvec_error:
            status |= PVEC_ERR
    return status


def pass_done_settings(end_cycles, idle_cycles):
    """Settings of PASS_DONE for pass ends at the given clk_core cycles.

    A pass end that finds the handshake idle is sent at once and keeps it busy for
    idle_cycles. Pass ends that come meanwhile wait and are sent together as soon as it is
    idle again. Returns the pass numbers, from 1, that each setting carries.
    """
    settings = []
    waiting = []
    idle_at = None
    for number, cycle in enumerate(end_cycles, 1):
        if waiting and idle_at <= cycle:
            settings.append(waiting)
            waiting = []
            idle_at += idle_cycles
        if idle_at is None or idle_at <= cycle:
            settings.append([number])
            idle_at = cycle + idle_cycles
        else:
            waiting.append(number)
    if waiting:
        settings.append(waiting)
    return settings
