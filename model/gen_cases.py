#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py
# Writes the testbench vectors of every case
# ==========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drawknife_model as model  # noqa: E402
import traffic  # noqa: E402
from drawknife_model import AV1, BYPASS, EMPTY, HEVC, LANES, descriptor  # noqa: E402

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


# --------------------------------------------------------------------------
# Base states
# --------------------------------------------------------------------------

def random_cdf(rng, symbols):
    weights = [rng.random() ** 3 + 0.002 for _ in range(symbols)]
    weights.sort(reverse=rng.random() < 0.7)
    total = sum(weights)
    widths = [1 + int(weight / total * (32768 - symbols)) for weight in weights]
    widths[widths.index(max(widths))] += 32768 - sum(widths)
    icdf = []
    cumulative = 0
    for width in widths[:-1]:
        cumulative += width
        icdf.append(32768 - cumulative)
    return icdf + [0] * (15 - len(icdf))


def random_av1_word(rng, symbols):
    context = model.Av1Context(random_cdf(rng, symbols), rng.randrange(33), symbols)
    return context.pack(spare=rng.getrandbits(21))


def av1_word(icdf, symbols, count=0, spare=0):
    return model.Av1Context(list(icdf) + [0] * (15 - len(icdf)), count, symbols).pack(spare)


def syntax_symbols():
    symbols = {}
    for lane in range(LANES):
        for logical, size in enumerate(traffic.AV1_SYMBOLS):
            symbols[traffic.av1_context(logical, lane)] = size
    return symbols


def base_state(rng, symbols=None):
    """Random base state. symbols maps AV1 contexts to the alphabet size their syntax element needs."""
    symbols = symbols or {}
    base = model.BaseState()
    for context in range(512):
        size = symbols.get(context) or rng.randrange(2, 17)
        base.set_av1_word(context, random_av1_word(rng, size))
    for context in range(1024):
        base.set_hevc_state(context, (rng.randrange(63) << 1) | rng.randrange(2))
    return base


# --------------------------------------------------------------------------
# Case container and writer
# --------------------------------------------------------------------------

class Case:
    """Descriptor streams arranged in phases. Each phase starts on a new beat
    for every lane, so streams line up by position within a phase."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.phases = []
        self.base = None
        self.second = None
        self.noise = False
        self.empty_rate = 0.0

    def phase(self, streams):
        streams = list(streams)
        streams += [[] for _ in range(LANES - len(streams))]
        self.phases.append(streams)

    def add_noise(self, word):
        kind = word >> 30
        junk = self.rng.getrandbits(32)
        if kind == EMPTY:
            return junk & 0x3FFFFFFF
        mask = (0x1FFF << 16) | (3 << 10)
        if kind == AV1:
            mask |= 1 << 9
        elif kind == HEVC:
            mask |= 7 << 13
        else:
            mask |= (0xF << 12) | 0x3FF
        return word | (junk & mask)

    def beats(self):
        beats = []
        for streams in self.phases:
            queues = [list(stream) for stream in streams]
            while any(queues):
                beat = 0
                for lane, queue in enumerate(queues):
                    for slot in (lane, lane + LANES):
                        if queue and self.rng.random() >= self.empty_rate:
                            word = queue.pop(0)
                        else:
                            word = EMPTY
                        if self.noise:
                            word = self.add_noise(word)
                        beat |= word << (32 * slot)
                beats.append(beat)
        return beats


def hevc_spare(rng):
    return lambda index: rng.getrandbits(256)


def check_results(beats, base, results):
    # A saturated cost must come from a sum above 2^32 - 1, never one equal
    # to it, so the vectors hold whether the flag is set on reaching or on
    # passing the limit.
    limit = model.COST_LIMIT
    model.COST_LIMIT = 1 << 48
    try:
        raw = model.cost_beats(beats, base)
    finally:
        model.COST_LIMIT = limit
    for word, unbounded in zip(results, raw):
        assert (word & 0xFFFFFFFF) != limit or unbounded > limit
    for stream in model.lane_streams(beats):
        live = [word for word in stream if word >> 30 != EMPTY]
        assert not live or (live[-1] >> 29) & 1, "open candidate at the end of a case"


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(case, root):
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)
    for stale in ("load2.hex", "expect2.hex"):
        if os.path.exists(os.path.join(directory, stale)):
            os.remove(os.path.join(directory, stale))

    beats = case.beats()
    results = model.cost_beats(beats, case.base)
    check_results(beats, case.base, results)
    second = []
    if case.second:
        second = model.cost_beats(beats, case.second)
        check_results(beats, case.second, second)

    write_hex(os.path.join(directory, "load.hex"), case.base.load_beats(hevc_spare(case.rng)), 64)
    write_hex(os.path.join(directory, "beats.hex"), beats, 64)
    write_hex(os.path.join(directory, "expect.hex"), results, 16)
    write_hex(os.path.join(directory, "counts.hex"), [len(beats), len(results)], 8)
    if case.second:
        write_hex(os.path.join(directory, "load2.hex"),
                  case.second.load_beats(hevc_spare(case.rng)), 64)
        write_hex(os.path.join(directory, "expect2.hex"), second, 16)

    descriptors = sum(len(stream) for streams in case.phases for stream in streams)
    return case.name, len(beats), descriptors, len(results) + len(second)


# --------------------------------------------------------------------------
# Stream helpers
# --------------------------------------------------------------------------

def candidate(words):
    """Sets last on the final descriptor of a list."""
    words = list(words)
    words[-1] |= 1 << 29
    return words


def own_av1(lane, index):
    """AV1 context number index of the lane's own banks 2 lane and 2 lane + 1."""
    return traffic.av1_context(index, lane)


def own_hevc(lane, index):
    return traffic.hevc_context(index, lane)


def av1_symbol(case, context, base=None):
    base = base or case.base
    size = model.Av1Context.unpack(base.av1_word(context)).symbols
    return descriptor(AV1, context, case.rng.randrange(size))


def hevc_bin(case, context, bias=0.7):
    state = case.base.hevc_state(context)
    value = state & 1 if case.rng.random() < bias else 1 - (state & 1)
    return descriptor(HEVC, context, value)


def bypass(case):
    return descriptor(BYPASS, 0, case.rng.randrange(2))


def syntax_candidates(case, lane, target, mapping_lane=None, limit_contexts=True):
    """Syntax-shaped HEVC and AV1 candidates until the lane holds target descriptors."""
    stream = []
    while len(stream) < target:
        if case.rng.random() < 0.5:
            items = traffic.av1_candidate(case.rng)
        else:
            items = traffic.hevc_candidate(case.rng)
        contexts = {(kind, logical) for kind, logical, _ in items if kind != BYPASS}
        if limit_contexts and len(contexts) > model.MAX_CONTEXTS:
            continue
        bank_lane = lane if mapping_lane is None else mapping_lane()
        stream += candidate(traffic.to_descriptors(items, bank_lane))
    return stream


def random_candidate(case, length, contexts_av1, contexts_hevc, out_of_range=0.0):
    words = []
    recent = []
    for _ in range(length):
        choice = case.rng.random()
        if recent and choice < 0.3:
            words.append(reuse_descriptor(case, case.rng.choice(recent)))
            continue
        if choice < 0.55:
            context = case.rng.choice(contexts_av1)
            word = av1_symbol(case, context)
            if case.rng.random() < out_of_range:
                size = model.Av1Context.unpack(case.base.av1_word(context)).symbols
                if size < 16:
                    word = descriptor(AV1, context, case.rng.randrange(size, 16))
        elif choice < 0.85:
            word = hevc_bin(case, case.rng.choice(contexts_hevc))
        else:
            word = bypass(case)
        if word >> 30 != BYPASS:
            recent.append(word)
        words.append(word)
    return candidate(words)


def reuse_descriptor(case, word):
    kind, _, _, context = model.fields(word)
    if kind == AV1:
        return av1_symbol(case, context)
    return hevc_bin(case, context)


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def case_workload(seed):
    case = Case("workload", seed)
    case.base = base_state(case.rng, syntax_symbols())
    case.phase(syntax_candidates(case, lane, 1500) for lane in range(LANES))
    return case


def case_burst(seed):
    case = Case("burst", seed)
    case.base = base_state(case.rng)
    streams = []
    for lane in range(LANES):
        context_av1 = own_av1(lane, case.rng.randrange(128))
        context_hevc = own_hevc(lane, case.rng.randrange(256))
        stream = candidate(av1_symbol(case, context_av1) for _ in range(64))
        stream += candidate(hevc_bin(case, context_hevc) for _ in range(64))
        streams.append(stream)
    case.phase(streams)
    return case


def case_latency(seed):
    case = Case("latency", seed)
    case.base = base_state(case.rng)
    streams = []
    for lane in range(LANES):
        contexts_av1 = [own_av1(lane, index) for index in range(128)]
        contexts_hevc = [own_hevc(lane, index) for index in range(256)]
        stream = []
        for _ in range(4):
            for length in (1, 2, 3, 16):
                stream += random_candidate(case, length, contexts_av1, contexts_hevc)
        streams.append(stream)
    case.phase(streams)
    return case


def case_rotation(seed):
    case = Case("rotation", seed)
    case.base = base_state(case.rng)
    streams = []
    for lane in range(LANES):
        count = 12 if lane == 3 else 6
        contexts = [own_av1(lane, index) for index in case.rng.sample(range(128), count)]
        streams.append(candidate(av1_symbol(case, contexts[i % count]) for i in range(96)))
    case.phase(streams)
    return case


def revisit(case, contexts, make, rounds=2):
    """A, X1 .. Xd, A repeated: each revisit of A has reuse distance d."""
    head, others = contexts[0], contexts[1:]
    words = [make(head)]
    for _ in range(rounds):
        words += [make(context) for context in others]
        words.append(make(head))
    return candidate(words)


def case_reuse(seed):
    case = Case("reuse", seed)
    case.base = base_state(case.rng)
    streams = []
    for lane in range(LANES):
        make_av1 = lambda context: av1_symbol(case, context)  # noqa: E731
        make_hevc = lambda context: hevc_bin(case, context)  # noqa: E731
        stream = []
        for distance in (1, 2, 3, 4, 5, 6, 7, 8, 63):
            picks = case.rng.sample(range(128), distance + 1)
            stream += revisit(case, [own_av1(lane, index) for index in picks], make_av1)
            picks = case.rng.sample(range(256), distance + 1)
            stream += revisit(case, [own_hevc(lane, index) for index in picks], make_hevc)
        for distance in (3, 4):
            picks = case.rng.sample(range(128), distance + 1)
            stream += revisit(case, [own_av1(lane, index) for index in picks], make_av1, 1)
            picks = case.rng.sample(range(256), distance + 1)
            stream += revisit(case, [own_hevc(lane, index) for index in picks], make_hevc, 1)
        streams.append(stream)
    case.phase(streams)
    return case


def back_to_back_stream(case, lane, count):
    stream = []
    previous = []
    for number in range(count):
        kind = (AV1, HEVC, None)[number % 3]
        overlap = previous[-(1 + number % 3):] if previous else []
        length = case.rng.randrange(4, 10)
        contexts = list(overlap)
        while len(contexts) < length:
            use_av1 = kind == AV1 or (kind is None and case.rng.random() < 0.5)
            if use_av1:
                contexts.append((AV1, own_av1(lane, case.rng.randrange(128))))
            else:
                contexts.append((HEVC, own_hevc(lane, case.rng.randrange(256))))
        words = [av1_symbol(case, context) if standard == AV1 else hevc_bin(case, context)
                 for standard, context in contexts]
        stream += candidate(words)
        previous = contexts
    return stream


def case_backtoback(seed):
    case = Case("backtoback", seed)
    case.base = base_state(case.rng)
    case.phase([back_to_back_stream(case, 0, 24)])
    case.phase(back_to_back_stream(case, lane, 24) for lane in range(LANES))
    return case


def case_conflicts(seed):
    case = Case("conflicts", seed)
    case.base = base_state(case.rng)

    # bank conflicts: AV1 bank 3 and HEVC bank 2 at the same positions
    for _ in range(6):
        shared_av1 = [3 + 8 * case.rng.randrange(64) for _ in range(4)]
        shared_hevc = [2 + 4 * case.rng.randrange(256) for _ in range(4)]
        streams = []
        for lane in range(LANES):
            words = []
            for position in range(12):
                if position % 3 == 2:
                    context = 2 + 4 * case.rng.randrange(256)
                    words.append(hevc_bin(case, shared_hevc[position % 4] if position % 2 else context))
                else:
                    context = 3 + 8 * case.rng.randrange(64)
                    words.append(av1_symbol(case, shared_av1[position % 4] if position % 4 == 0 else context))
            streams.append(candidate(words))
        case.phase(streams)

    # overlay conflicts: rotations beyond the window mixed with first touches
    for shared in (False, True):
        streams = []
        for lane in range(LANES):
            bank_lane = 0 if shared else lane
            picks = case.rng.sample(range(128), 7 + lane + 12)
            rotation = [own_av1(bank_lane, index) for index in picks[:7 + lane]]
            fresh = [own_av1(bank_lane, index) for index in picks[7 + lane:]]
            words = []
            for step in range(60):
                if step % 5 == 4 and fresh:
                    words.append(av1_symbol(case, fresh.pop()))
                words.append(av1_symbol(case, rotation[step % len(rotation)]))
            streams.append(candidate(words))
        case.phase(streams)
    return case


def case_deadlock(seed):
    case = Case("deadlock", seed)
    case.base = base_state(case.rng)
    for before_lane0 in range(4):
        for before_lane1 in range(4):
            lane0 = [av1_symbol(case, 1 + index) for index in range(before_lane0)]
            lane1 = [av1_symbol(case, 5 + index) for index in range(before_lane1)]
            lane0.append(av1_symbol(case, 8))
            lane1.append(av1_symbol(case, 16))
            case.phase([candidate(lane0), candidate(lane1)])
    return case


def limits_candidates(case, lane):
    base = case.base
    rng = case.rng
    candidates = []

    # 70 distinct contexts, then revisits of allocated and overflowed ones
    picks_av1 = [own_av1(lane, index) for index in rng.sample(range(128), 40)]
    picks_hevc = [own_hevc(lane, index) for index in rng.sample(range(256), 30)]
    touched = []
    while picks_av1 or picks_hevc:
        if picks_av1 and (not picks_hevc or rng.random() < 0.57):
            touched.append((AV1, picks_av1.pop()))
        else:
            touched.append((HEVC, picks_hevc.pop()))

    def make(entry):
        standard, context = entry
        return av1_symbol(case, context) if standard == AV1 else hevc_bin(case, context)

    words = []
    for number, entry in enumerate(touched):
        words.append(make(entry))
        if number % 9 == 8:
            words.append(bypass(case))
    for _ in range(3):
        for entry in touched[:3] + touched[60:64] + touched[64:]:
            words.append(make(entry))
    candidates.append(candidate(words))
    candidates.append(candidate(make(entry) for entry in touched[:64] + touched[:3]))
    candidates.append(candidate(make(entry) for entry in touched[60:70]))

    # zero-width intervals from the loaded state
    flat = own_av1(lane, 0)
    base.set_av1_word(flat, av1_word([20000, 20000, 9000], 4, rng.randrange(33), rng.getrandbits(21)))
    empty_last = own_av1(lane, 1)
    base.set_av1_word(empty_last, av1_word([16000, 0], 3, rng.randrange(33), rng.getrandbits(21)))
    candidates.append(candidate([descriptor(AV1, flat, 1), descriptor(AV1, flat, 1),
                                 descriptor(AV1, flat, 2)]))
    candidates.append(candidate([descriptor(AV1, empty_last, 2), descriptor(AV1, empty_last, 2),
                                 descriptor(AV1, flat, 1)]))

    # long adaptation toward symbol 0, then symbol 1
    for index, size in ((2, 2), (3, 4), (4, 16)):
        context = own_av1(lane, index)
        base.set_av1_word(context, random_av1_word(rng, size))
        words = [descriptor(AV1, context, 0)] * 400 + [descriptor(AV1, context, 1)]
        candidates.append(candidate(words))

    # symbol values at and above the alphabet size
    for index, size, values in ((5, 2, (2, 1, 15, 0)), (6, 5, (7, 5, 4)), (7, 15, (15, 15))):
        context = own_av1(lane, index)
        base.set_av1_word(context, random_av1_word(rng, size))
        candidates.append(candidate(descriptor(AV1, context, value) for value in values))
        candidates.append(candidate([descriptor(AV1, context, 0)]))
    return candidates


def case_limits(seed):
    case = Case("limits", seed)
    case.base = base_state(case.rng)
    streams = []
    for lane in range(LANES):
        candidates = limits_candidates(case, lane)
        turn = 3 * lane
        candidates = candidates[turn:] + candidates[:turn]
        streams.append([word for words in candidates for word in words])
    case.phase(streams)
    return case


def case_saturate(seed):
    case = Case("saturate", seed)
    case.base = base_state(case.rng)
    context = 0x15A
    case.base.set_av1_word(context, random_av1_word(case.rng, 2))
    # A value above the alphabet keeps a zero-width interval however the CDF
    # adapts, so every symbol costs 15.0 bits.
    stream = candidate([descriptor(AV1, context, 15)] * 8800)
    stream += candidate([descriptor(AV1, context, 15)] * 8738)
    stream += candidate([descriptor(AV1, context, 15), descriptor(BYPASS, 0, 0)])
    case.phase([stream])
    return case


def case_loadswap(seed):
    case = Case("loadswap", seed)
    case.base = base_state(case.rng)
    case.second = base_state(case.rng)
    all_av1 = list(range(512))
    all_hevc = list(range(1024))
    for _ in range(40):
        case.phase(random_candidate(case, 2, all_av1, all_hevc) for _ in range(LANES))
    return case


def case_gap(seed):
    case = Case("gap", seed)
    case.base = base_state(case.rng)
    case.second = base_state(case.rng)
    words = [av1_symbol(case, context) for context in range(5)]
    for _ in range(2):
        case.phase([words[:4]])
        case.phase([candidate(words[4:])])
    return case


def case_random(seed):
    case = Case("random", seed)
    case.base = base_state(case.rng, syntax_symbols())
    case.noise = True
    case.empty_rate = 0.15
    all_av1 = list(range(512))
    all_hevc = list(range(1024))
    streams = []
    for lane in range(LANES):
        stream = []
        while len(stream) < 800:
            choice = case.rng.random()
            if choice < 0.45:
                stream += syntax_candidates(case, lane, 1, lambda: case.rng.randrange(LANES), False)
            elif choice < 0.97:
                length = case.rng.choice((1, 2, 3, 5, 8, 13, 21, 34, 55))
                stream += random_candidate(case, length, all_av1, all_hevc, out_of_range=0.03)
            else:
                words = [av1_symbol(case, context) for context in case.rng.sample(all_av1, 40)]
                words += [hevc_bin(case, context) for context in case.rng.sample(all_hevc, 40)]
                case.rng.shuffle(words)
                stream += candidate(words + words[:10])
        streams.append(stream)
    case.phase(streams)
    return case


def case_reset(seed):
    case = Case("reset", seed)
    case.base = base_state(case.rng, syntax_symbols())
    all_av1 = list(range(512))
    all_hevc = list(range(1024))
    streams = []
    for lane in range(LANES):
        stream = syntax_candidates(case, lane, 60)
        while len(stream) < 100:
            stream += random_candidate(case, case.rng.randrange(1, 12), all_av1, all_hevc)
        streams.append(stream)
    case.phase(streams)
    return case


CASES = [
    (case_workload, 1101),
    (case_burst, 1202),
    (case_latency, 1303),
    (case_rotation, 1404),
    (case_reuse, 1505),
    (case_backtoback, 1606),
    (case_conflicts, 1707),
    (case_deadlock, 1808),
    (case_limits, 1909),
    (case_saturate, 2010),
    (case_loadswap, 2111),
    (case_gap, 2212),
    (case_random, 2313),
    (case_reset, 2414),
]


def main():
    root = os.path.join(REPOSITORY, "tests", "cases")
    if len(sys.argv) > 1:
        root = sys.argv[1]
    print(f"{'case':<12} {'beats':>6} {'descriptors':>11} {'results':>7}")
    for builder, seed in CASES:
        name, beats, descriptors, results = write_case(builder(seed), root)
        print(f"{name:<12} {beats:>6} {descriptors:>11} {results:>7}")


if __name__ == "__main__":
    main()
