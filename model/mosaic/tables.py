"""Generator of the coder's state tables and context initialization values.

Run ``python3 -m mosaic.tables`` from ``model/`` to rewrite cabac_tables.py and
the memory images in rtl/gen/. The output depends only on this file.
"""

import math
import os
import random

SEED = 0x4D4F5341
NUM_STATES = 64
NUM_CONTEXTS = 512
USED_CONTEXTS = 277
END_OF_SLICE_CTX = 276
SLICE_CLASSES = ("I", "P", "B")

ALPHA = (0.01875 / 0.5) ** (1.0 / 63)
QP_LOW = 16
QP_HIGH = 40


def lps_probability(state):
    return 0.5 * ALPHA ** state


def round_half_up(value):
    return int(math.floor(value + 0.5))


def range_lps_table():
    table = []
    for s in range(63):
        row = []
        for q in range(4):
            value = round_half_up(lps_probability(s) * (288 + 64 * q))
            row.append(min(240, max(6, value)))
        table.append(row)
    table.append([2, 2, 2, 2])
    return table


def trans_tables():
    mps = [min(s + 1, 62) for s in range(63)] + [63]
    lps = []
    for s in range(63):
        target = ALPHA * lps_probability(s) + (1 - ALPHA)
        best = min(range(63), key=lambda t: (abs(lps_probability(t) - target), t))
        lps.append(best)
    lps.append(63)
    return lps, mps


# Element models
#
# Each entry gives, for a run of contexts, the probability that the bin is 1
# at QP 26 and the change of its logit per QP step. The class argument lets a
# model differ between I, P and B slices.

def _sig_model(count, start, decay, floor):
    return [(start * math.exp(-i / decay) + floor, -0.04) for i in range(count)]


def _last_model(count, low, high):
    if count == 1:
        return [(low, 0.0)]
    return [(low + (high - low) * i / (count - 1), 0.01) for i in range(count)]


def element_models(slice_class):
    intra = slice_class == "I"
    bslice = slice_class == "B"
    residual_bias = 0.4 if intra else (-0.2 if bslice else 0.0)
    models = []

    def add(first, values, bias=0.0):
        models.append((first, values, bias))

    # mb_type, I slice
    add(3, [(0.25, 0.03), (0.45, 0.03), (0.65, 0.03), (0.4, -0.04),
            (0.5, -0.04), (0.4, -0.02), (0.5, 0.0), (0.5, 0.0)])

    # mb_skip_flag, P slice
    add(11, [(0.2, 0.04), (0.55, 0.04), (0.85, 0.04)])

    # mb_type, P slice prefix and intra suffix
    add(14, [(0.08, -0.02), (0.3, 0.0), (0.25, -0.01), (0.5, 0.02),
             (0.4, -0.04), (0.45, -0.03), (0.5, 0.0)])

    # B skip, mb_type and sub_mb_type
    if bslice:
        add(24, [(0.3, 0.04), (0.65, 0.04), (0.9, 0.04)])
        add(27, [(0.4, 0.0)] * 9)
        add(36, [(0.35, 0.0)] * 4)

    # mvd, horizontal and vertical
    add(40, [(0.35, -0.02), (0.6, -0.02), (0.85, -0.01),
             (0.55, 0.0), (0.6, 0.0), (0.65, 0.0), (0.75, 0.0)])
    add(47, [(0.3, -0.02), (0.55, -0.02), (0.8, -0.01),
             (0.5, 0.0), (0.55, 0.0), (0.6, 0.0), (0.7, 0.0)])

    # ref_idx
    add(54, [(0.1, 0.0), (0.3, 0.0), (0.35, 0.0), (0.55, 0.0),
             (0.3, 0.0), (0.3, 0.0)])

    # mb_qp_delta
    add(60, [(0.15, 0.0), (0.5, 0.0), (0.5, 0.0), (0.55, 0.0)])

    # intra chroma mode, intra 4x4 mode flag and remainder
    add(64, [(0.25, 0.0), (0.45, 0.0), (0.6, 0.0), (0.4, 0.0)])
    add(68, [(0.6, 0.0), (0.5, 0.0)])

    # coded_block_pattern, luma then chroma
    add(73, [(0.8, -0.06), (0.55, -0.06), (0.5, -0.06), (0.2, -0.06)],
        residual_bias)
    add(77, [(0.2, -0.05), (0.45, -0.05), (0.45, -0.05), (0.7, -0.05),
             (0.2, -0.05), (0.35, -0.05), (0.35, -0.05), (0.55, -0.05)],
        residual_bias)

    # coded_block_flag by category
    cbf = [
        [(0.5, -0.04), (0.7, -0.04), (0.7, -0.04), (0.85, -0.04)],
        [(0.2, -0.05), (0.45, -0.05), (0.45, -0.05), (0.7, -0.05)],
        [(0.25, -0.05), (0.5, -0.05), (0.5, -0.05), (0.75, -0.05)],
        [(0.3, -0.05), (0.55, -0.05), (0.55, -0.05), (0.75, -0.05)],
        [(0.15, -0.05), (0.35, -0.05), (0.35, -0.05), (0.6, -0.05)],
    ]
    for cat in range(5):
        add(85 + 4 * cat, cbf[cat], residual_bias)

    # significance map
    add(105, _sig_model(15, 0.5, 6.0, 0.12), residual_bias)
    add(120, _sig_model(14, 0.4, 5.0, 0.06), residual_bias)
    add(134, _sig_model(15, 0.55, 6.0, 0.08), residual_bias)
    add(149, [(0.5, -0.03), (0.4, -0.03), (0.35, -0.03)], residual_bias)
    add(152, _sig_model(14, 0.35, 4.0, 0.05), residual_bias)
    add(166, _last_model(15, 0.12, 0.7))
    add(181, _last_model(14, 0.2, 0.75))
    add(195, _last_model(15, 0.15, 0.7))
    add(210, [(0.3, 0.01), (0.45, 0.01), (0.6, 0.01)])
    add(213, _last_model(14, 0.25, 0.8))

    # coeff_abs_level_minus1, ten contexts per category (nine for chroma DC)
    level_first = [(0.55, -0.02), (0.25, -0.03), (0.2, -0.03), (0.17, -0.03),
                   (0.15, -0.03)]
    level_rest = [(0.5, -0.01), (0.55, -0.01), (0.6, -0.01), (0.65, -0.01),
                  (0.7, -0.01)]
    for first, count in ((227, 10), (237, 10), (247, 10), (257, 9), (266, 10)):
        add(first, (level_first + level_rest)[:count], residual_bias / 2)

    return models


def logit(p):
    return math.log(p / (1 - p))


def sigmoid(x):
    return 1.0 / (1.0 + math.exp(-x))


def pre_state(p_one):
    """Initialization value pre (1..126) whose state best matches p_one."""
    p_lps = min(p_one, 1 - p_one)
    state = min(range(63), key=lambda s: (abs(math.log(lps_probability(s)) - math.log(p_lps)), s))
    return 63 - state if p_one < 0.5 else 64 + state


def fit_init(p26, slope):
    pre_low = pre_state(sigmoid(logit(p26) + slope * (QP_LOW - 26)))
    pre_high = pre_state(sigmoid(logit(p26) + slope * (QP_HIGH - 26)))
    m = round_half_up(16 * (pre_high - pre_low) / (QP_HIGH - QP_LOW))
    m = max(-64, min(63, m))
    n = pre_state(p26) - ((m * 26) >> 4)
    n = max(-128, min(127, n))
    return m, n


def init_tables():
    rng = random.Random(SEED)
    init_m = []
    init_n = []
    for slice_class in SLICE_CLASSES:
        m_row = [0] * NUM_CONTEXTS
        n_row = [0] * NUM_CONTEXTS
        for first, values, bias in element_models(slice_class):
            for i, (p26, slope) in enumerate(values):
                p26 = min(0.97, max(0.03, p26))
                jittered = sigmoid(logit(p26) + bias + rng.gauss(0.0, 0.25))
                m, n = fit_init(jittered, slope + rng.gauss(0.0, 0.01))
                m_row[first + i] = m
                n_row[first + i] = n
        m_row[END_OF_SLICE_CTX] = 0
        n_row[END_OF_SLICE_CTX] = 0
        init_m.append(m_row)
        init_n.append(n_row)
    return init_m, init_n


def _format_rows(name, rows, per_line=16):
    lines = [f"{name} = ["]
    for row in rows:
        if isinstance(row, list):
            lines.append("    [")
            for i in range(0, len(row), per_line):
                lines.append("        " + ", ".join(str(v) for v in row[i:i + per_line]) + ",")
            lines.append("    ],")
        else:
            lines.append(f"    {row},")
    lines.append("]")
    return "\n".join(lines)


def write_python(path, range_lps, trans_lps, trans_mps, init_m, init_n):
    parts = [
        "# Generated by model/mosaic/tables.py (python3 -m mosaic.tables). Do not edit.",
        "",
        "RANGE_LPS = [",
    ]
    for row in range_lps:
        parts.append(f"    {row},")
    parts.append("]")
    parts.append("")
    parts.append(f"TRANS_LPS = {trans_lps}")
    parts.append("")
    parts.append(f"TRANS_MPS = {trans_mps}")
    parts.append("")
    parts.append(_format_rows("INIT_M", init_m))
    parts.append("")
    parts.append(_format_rows("INIT_N", init_n))
    parts.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))


def write_mem(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        handle.write("// Generated by model/mosaic/tables.py (python3 -m mosaic.tables). Do not edit.\n")
        for value in values:
            handle.write(f"{value & mask:0{digits}x}\n")


def write_init_mem(path, rows):
    values = [0] * NUM_CONTEXTS
    for row in rows:
        values.extend(v & 0x1FF for v in row)
    write_mem(path, values, 3)


def generate(root):
    range_lps = range_lps_table()
    trans_lps, trans_mps = trans_tables()
    init_m, init_n = init_tables()

    os.makedirs(os.path.join(root, "model", "mosaic"), exist_ok=True)
    write_python(os.path.join(root, "model", "mosaic", "cabac_tables.py"),
                 range_lps, trans_lps, trans_mps, init_m, init_n)

    gen = os.path.join(root, "rtl", "gen")
    os.makedirs(gen, exist_ok=True)
    write_init_mem(os.path.join(gen, "context_init_m.mem"), init_m)
    write_init_mem(os.path.join(gen, "context_init_n.mem"), init_n)
    write_mem(os.path.join(gen, "range_lps.mem"),
              [range_lps[s][q] for s in range(64) for q in range(4)], 2)
    write_mem(os.path.join(gen, "trans_lps.mem"), trans_lps, 2)
    write_mem(os.path.join(gen, "trans_mps.mem"), trans_mps, 2)


GENERATED = ["model/mosaic/cabac_tables.py", "rtl/gen/context_init_m.mem",
             "rtl/gen/context_init_n.mem", "rtl/gen/range_lps.mem",
             "rtl/gen/trans_lps.mem", "rtl/gen/trans_mps.mem"]


def check(root):
    # regenerate into a scratch tree and compare with the committed files
    import filecmp
    import tempfile
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        differ = [name for name in GENERATED
                  if not os.path.exists(os.path.join(root, name))
                  or not filecmp.cmp(os.path.join(root, name),
                                     os.path.join(scratch, name), shallow=False)]
    for name in differ:
        print(f"differs from its generator: {name}")
    print(f"tables: {len(GENERATED) - len(differ)} of {len(GENERATED)} files reproduced")
    return not differ


if __name__ == "__main__":
    import sys
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if sys.argv[1:] == ["--check"]:
        sys.exit(0 if check(root) else 1)
    generate(root)
