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
