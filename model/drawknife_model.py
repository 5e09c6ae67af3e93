# ==========================================================================
# drawknife_model.py
# Bit-exact reference model of drawknife costing
# ==========================================================================

import math
import os

LANES = 4
MAX_CONTEXTS = 64
COST_LIMIT = (1 << 32) - 1
ONE_BIT = 1 << 15


# --------------------------------------------------------------------------
# Cost tables
# --------------------------------------------------------------------------

def round_half_up(value):
    return math.floor(value + 0.5)


def make_log2_table():
    return [round_half_up(ONE_BIT * math.log2(1 + m / 256)) for m in range(256)]


def make_hevc_cost_table():
    alpha = (0.01875 / 0.5) ** (1 / 63)
    table = []
    for state in range(64):
        lps = 0.5 * alpha ** state
        table.append(round_half_up(ONE_BIT * math.log2(1 / (1 - lps))))
        table.append(round_half_up(ONE_BIT * math.log2(1 / lps)))
    return table


LOG2_TABLE = make_log2_table()
HEVC_COST = make_hevc_cost_table()

# Setting DRAWKNIFE_PERTURB=1 adds one to LOG2_TABLE[0] and HEVC_COST[0], so the
# self-checks can be shown to fail on a wrong table.
if os.environ.get("DRAWKNIFE_PERTURB") == "1":
    LOG2_TABLE[0] += 1
    HEVC_COST[0] += 1


# --------------------------------------------------------------------------
# Descriptor and result fields
# --------------------------------------------------------------------------

EMPTY = 0
HEVC = 1
BYPASS = 2
AV1 = 3

HEVC_LPS_NEXT = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]


def descriptor(kind, context=0, value=0, last=False):
    return (kind << 30) | (int(last) << 29) | ((value & 0xF) << 12) | (context & 0x3FF)


def fields(word):
    kind = (word >> 30) & 3
    last = (word >> 29) & 1
    value = (word >> 12) & 0xF
    context = word & 0x3FF
    if kind == AV1:
        context &= 0x1FF
    return kind, last, value, context


def result_word(cost, lane, sequence, overflow, saturated, out_of_range):
    return (cost
            | (lane << 32)
            | ((sequence & 0xFF) << 35)
            | (int(overflow) << 43)
            | (int(saturated) << 44)
            | (int(out_of_range) << 45))


def result_fields(word):
    return {
        "cost": word & 0xFFFFFFFF,
        "lane": (word >> 32) & 7,
        "sequence": (word >> 35) & 0xFF,
        "overflow": (word >> 43) & 1,
        "saturated": (word >> 44) & 1,
        "range": (word >> 45) & 1,
    }


# --------------------------------------------------------------------------
# Context words
# --------------------------------------------------------------------------

class Av1Context:
    __slots__ = ("icdf", "count", "symbols")

    def __init__(self, icdf, count, symbols):
        self.icdf = list(icdf)
        self.count = count
        self.symbols = symbols

    @classmethod
    def unpack(cls, word):
        icdf = [(word >> (15 * i)) & 0x7FFF for i in range(15)]
        count = (word >> 225) & 0x3F
        symbols = ((word >> 231) & 0xF) + 1
        return cls(icdf, count, symbols)

    def pack(self, spare=0):
        word = 0
        for i, entry in enumerate(self.icdf):
            word |= (entry & 0x7FFF) << (15 * i)
        word |= (self.count & 0x3F) << 225
        word |= ((self.symbols - 1) & 0xF) << 231
        word |= (spare & ((1 << 21) - 1)) << 235
        return word

    def copy(self):
        return Av1Context(self.icdf, self.count, self.symbols)


class BaseState:
    """Base state of the twelve banks, addressed by context number."""

    def __init__(self):
        self.av1 = [[0] * 64 for _ in range(8)]
        self.hevc = [[0] * 64 for _ in range(4)]

    def av1_word(self, context):
        return self.av1[context & 7][(context >> 3) & 0x3F]

    def set_av1_word(self, context, word):
        self.av1[context & 7][(context >> 3) & 0x3F] = word

    def hevc_state(self, context):
        word = self.hevc[context & 3][(context >> 4) & 0x3F]
        return (word >> (7 * ((context >> 2) & 3))) & 0x7F

    def set_hevc_state(self, context, state):
        bank, index, field = context & 3, (context >> 4) & 0x3F, (context >> 2) & 3
        word = self.hevc[bank][index] & ~(0x7F << (7 * field))
        self.hevc[bank][index] = word | ((state & 0x7F) << (7 * field))

    def load_beats(self, hevc_spare=None):
        """Returns the 576 load beats. hevc_spare(beat) fills the unused bits of beats 512 to 575."""
        beats = []
        for beat in range(512):
            beats.append(self.av1[beat % 8][beat // 8])
        for index in range(64):
            beat = hevc_spare(index) if hevc_spare else 0
            for bank in range(4):
                beat &= ~(((1 << 28) - 1) << (32 * bank))
                beat |= (self.hevc[bank][index] & ((1 << 28) - 1)) << (32 * bank)
            beats.append(beat)
        return beats

    @classmethod
    def from_load_beats(cls, beats):
        assert len(beats) == 576
        state = cls()
        for beat in range(512):
            state.av1[beat % 8][beat // 8] = beats[beat]
        for index in range(64):
            for bank in range(4):
                state.hevc[bank][index] = (beats[512 + index] >> (32 * bank)) & ((1 << 28) - 1)
        return state


# --------------------------------------------------------------------------
# Bin and symbol costs
# --------------------------------------------------------------------------

def hevc_cost(state, bin_value):
    return HEVC_COST[((state >> 1) << 1) | ((bin_value ^ state) & 1)]


def hevc_next(state, bin_value):
    index, mps = state >> 1, state & 1
    if bin_value == mps:
        if index < 62:
            index += 1
    else:
        if index == 0:
            mps ^= 1
        index = HEVC_LPS_NEXT[index]
    return (index << 1) | mps


def av1_interval(context, symbol):
    high = 32768 if symbol == 0 else context.icdf[symbol - 1]
    low = 0 if symbol == 15 else context.icdf[symbol]
    return max(high - low, 1)


def interval_cost(width):
    lead = width.bit_length() - 1
    if lead >= 8:
        mantissa = (width >> (lead - 8)) & 0xFF
    else:
        mantissa = (width << (8 - lead)) & 0xFF
    return (15 - lead) * ONE_BIT - LOG2_TABLE[mantissa]


def av1_cost(context, symbol):
    return interval_cost(av1_interval(context, symbol))


def av1_update(context, symbol):
    count = context.count
    rate = 3 + (count > 15) + (count > 31) + min(context.symbols.bit_length() - 1, 2)
    for i in range(context.symbols - 1):
        if i < symbol:
            context.icdf[i] += (32768 - context.icdf[i]) >> rate
        else:
            context.icdf[i] -= context.icdf[i] >> rate
    if count < 32:
        context.count = count + 1


# --------------------------------------------------------------------------
# Lane costing
# --------------------------------------------------------------------------

def cost_lane(descriptors, base, lane, first_sequence=0):
    """Costs one lane's descriptor stream and returns its result words.

    A trailing candidate without a last descriptor gives no result.
    """
    results = []
    sequence = first_sequence
    adapted = {}
    cost = 0
    overflow = out_of_range = False

    for word in descriptors:
        kind, last, value, context = fields(word)
        if kind == EMPTY:
            continue

        if kind == BYPASS:
            cost += ONE_BIT

        elif kind == HEVC:
            bin_value = value & 1
            key = (HEVC, context)
            if key in adapted:
                state = adapted[key]
            else:
                state = base.hevc_state(context)
            cost += hevc_cost(state, bin_value)
            if key in adapted or len(adapted) < MAX_CONTEXTS:
                adapted[key] = hevc_next(state, bin_value)
            else:
                overflow = True

        else:
            key = (AV1, context)
            if key in adapted:
                state = adapted[key]
            else:
                state = Av1Context.unpack(base.av1_word(context))
            if value >= state.symbols:
                out_of_range = True
            cost += av1_cost(state, value)
            if key in adapted or len(adapted) < MAX_CONTEXTS:
                av1_update(state, value)
                adapted[key] = state
            else:
                overflow = True

        cost = min(cost, COST_LIMIT)

        if last:
            results.append(result_word(cost, lane, sequence, overflow,
                                       cost == COST_LIMIT, out_of_range))
            sequence = (sequence + 1) & 0xFF
            adapted = {}
            cost = 0
            overflow = out_of_range = False

    return results


def lane_streams(beats, lanes=LANES):
    """Splits descriptor beats into the stream of every lane."""
    streams = [[] for _ in range(lanes)]
    for beat in beats:
        for slot in range(8):
            streams[slot % lanes].append((beat >> (32 * slot)) & 0xFFFFFFFF)
    return streams


def cost_beats(beats, base, lanes=LANES):
    results = []
    for lane, stream in enumerate(lane_streams(beats, lanes)):
        results.extend(cost_lane(stream, base, lane))
    return results
