#!/usr/bin/env python3
# ==========================================================================
# test_model.py
# Hand-computed checks of the reference model
# ==========================================================================

import os
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drawknife_model as model  # noqa: E402
from drawknife_model import AV1, BYPASS, HEVC, descriptor  # noqa: E402

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def av1_state(icdf, count=0, symbols=None):
    symbols = symbols or len(icdf) + 1
    return model.Av1Context(list(icdf) + [0] * (15 - len(icdf)), count, symbols)


def single_lane(descriptors, base=None):
    return [model.result_fields(word)
            for word in model.cost_lane(descriptors, base or model.BaseState(), 0)]


# --------------------------------------------------------------------------
# Single bins and symbols
# --------------------------------------------------------------------------

@check
def bypass_bin_is_one_bit():
    result = single_lane([descriptor(BYPASS, value=1, last=True)])
    assert result[0]["cost"] == 32768, result


@check
def zero_width_symbol_is_fifteen_bits():
    base = model.BaseState()
    base.set_av1_word(9, av1_state([20000, 20000, 5000]).pack())
    result = single_lane([descriptor(AV1, 9, 1, last=True)], base)
    assert result[0]["cost"] == 491520, result
    assert result[0]["range"] == 0, result


@check
def hevc_mps_at_state_62():
    # p = 0.5 (0.0375)^(62/63) = 0.019752, 2^15 log2(1/(1 - p)) = 943.1
    base = model.BaseState()
    base.set_hevc_state(0x1A5, (62 << 1) | 1)
    result = single_lane([descriptor(HEVC, 0x1A5, 1, last=True)], base)
    assert result[0]["cost"] == 943, result
    assert model.hevc_next((62 << 1) | 1, 1) == (62 << 1) | 1


@check
def hevc_lps_at_state_0():
    base = model.BaseState()
    base.set_hevc_state(0x2C6, 0)
    result = single_lane([descriptor(HEVC, 0x2C6, 1),
                          descriptor(HEVC, 0x2C6, 1),
                          descriptor(HEVC, 0x2C6, 1, last=True)], base)
    # The LPS at state 0 costs 1.0 and flips valMps, so the next two bins are MPS
    # at states 0 and 1. At state 1, p = 0.5 (0.0375)^(1/63) = 0.474609 and
    # 2^15 log2(1/(1 - p)) = 30426.2
    assert model.HEVC_COST[1] == 32768
    assert model.hevc_next(0, 1) == 1
    assert model.HEVC_COST[2] == 30426
    assert result[0]["cost"] == 32768 + 32768 + 30426, result


@check
def hevc_lps_transition_from_table():
    assert model.hevc_next((20 << 1) | 0, 1) == (16 << 1) | 0
    assert model.hevc_next((63 << 1) | 1, 1) == (63 << 1) | 1
    assert model.hevc_next((61 << 1) | 0, 0) == (62 << 1) | 0


# --------------------------------------------------------------------------
# AV1 update
# --------------------------------------------------------------------------

@check
def av1_update_worked_by_hand():
    # N = 4, counter 0: rate = 3 + 0 + 0 + 2 = 5
    # symbol 1: w = 24000 - 16000 = 8000 = 2^12 + ..., m = (8000 >> 4) & 255 = 244
    #   cost = 3 x 32768 - round(32768 log2(1 + 244/256)) = 98304 - 31647 = 66657
    # icdf[0] = 24000 + (8768 >> 5) = 24274, icdf[1] = 16000 - 500 = 15500,
    # icdf[2] = 8000 - 250 = 7750, counter 1
    # symbol 1 again: w = 8774, lead 13, m = (8774 >> 5) & 255 = 18
    #   cost = 2 x 32768 - round(32768 log2(1 + 18/256)) = 65536 - 3212 = 62324
    state = av1_state([24000, 16000, 8000], count=0)
    assert model.av1_cost(state, 1) == 66657
    model.av1_update(state, 1)
    assert state.icdf[:4] == [24274, 15500, 7750, 0], state.icdf
    assert state.count == 1

    base = model.BaseState()
    base.set_av1_word(0x1F3, av1_state([24000, 16000, 8000]).pack(spare=0x1ABCDE))
    result = single_lane([descriptor(AV1, 0x1F3, 1),
                          descriptor(AV1, 0x1F3 | 0x200, 1, last=True),
                          descriptor(AV1, 0x1F3, 1, last=True)], base)
    assert result[0]["cost"] == 66657 + 62324, result
    assert result[1]["cost"] == 66657, result
    assert result[1]["sequence"] == 1, result


@check
def av1_counter_and_rate_limits():
    state = av1_state([16384], count=32)
    model.av1_update(state, 1)
    # N = 2 at counter 32: rate = 3 + 1 + 1 + 1 = 6
    assert state.icdf[0] == 16384 + (16384 >> 6)
    assert state.count == 32


# --------------------------------------------------------------------------
# Flags
# --------------------------------------------------------------------------

@check
def saturation():
    base = model.BaseState()
    base.set_av1_word(5, av1_state([12000]).pack())
    below = [descriptor(AV1, 5, 15)] * 8737 + [descriptor(AV1, 5, 15, last=True)]
    above = [descriptor(AV1, 5, 15)] * 8738 + [descriptor(AV1, 5, 15, last=True)]
    results = single_lane(below + above + [descriptor(BYPASS, last=True)], base)
    assert results[0]["cost"] == 8738 * 491520 and not results[0]["saturated"]
    assert results[0]["range"] == 1
    assert results[1]["cost"] == 0xFFFFFFFF and results[1]["saturated"] == 1
    assert results[2]["cost"] == 32768 and not results[2]["saturated"]


@check
def context_overflow():
    base = model.BaseState()
    for context in range(70):
        base.set_hevc_state(context, 40 << 1)
    first = [descriptor(HEVC, context, 1) for context in range(70)]
    again = [descriptor(HEVC, 3, 1), descriptor(HEVC, 68, 1, last=True)]
    results = single_lane(first + again, base)
    lps_40 = model.HEVC_COST[81]
    lps_next = model.HEVC_COST[2 * model.HEVC_LPS_NEXT[40] + 1]
    # context 3 was allocated and adapted, context 68 was not
    assert results[0]["cost"] == 71 * lps_40 + lps_next, results
    assert results[0]["overflow"] == 1
    results = single_lane(first[:64] + [descriptor(BYPASS, last=True)], base)
    assert results[0]["overflow"] == 0


@check
def result_word_layout():
    word = model.result_word(0x89ABCDEF, 3, 0x1FF, True, False, True)
    assert word == 0x89ABCDEF | (3 << 32) | (0xFF << 35) | (1 << 43) | (1 << 45)


@check
def load_beats_round_trip():
    base = model.BaseState()
    base.set_av1_word(0x1FF, (1 << 256) - 1)
    base.set_hevc_state(0x3FF, 0x55)
    beats = base.load_beats(hevc_spare=lambda index: (1 << 256) - 1)
    assert beats[511] == (1 << 256) - 1
    assert (beats[575] >> (32 * 3 + 21)) & 0x7F == 0x55
    again = model.BaseState.from_load_beats(beats)
    assert again.hevc_state(0x3FF) == 0x55
    assert again.av1_word(0x1FF) == (1 << 256) - 1


# --------------------------------------------------------------------------
# Generated RTL tables
# --------------------------------------------------------------------------

def table_from_rtl(file_name):
    with open(os.path.join(REPOSITORY, "rtl", file_name)) as handle:
        items = re.findall(r"'h([0-9a-f]+): \w+ = \d+'d(\d+);", handle.read())
    return [int(value) for _, value in sorted(items, key=lambda item: int(item[0], 16))]


@check
def rtl_tables_match_model():
    assert table_from_rtl("log2_table.sv") == model.LOG2_TABLE
    assert table_from_rtl("hevc_cost_table.sv") == model.HEVC_COST


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
