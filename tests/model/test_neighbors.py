import pytest

from mosaic.syntax import Macroblock
from workloads import assert_round_trip, model_log, spec_log

SKIP = Macroblock()


def p16(ref=0, mv=(0, 0), qp=30, cbp_luma=0, cbp_chroma=0, blocks=None):
    return Macroblock(kind="p16x16", qp=qp, cbp_luma=cbp_luma, cbp_chroma=cbp_chroma,
                      partitions=[(ref, *mv)], blocks=blocks or {}).canonical()


def inter(kind, partitions, qp=30):
    return Macroblock(kind=kind, qp=qp, partitions=list(partitions)).canonical()


def i16(mode=2, qp=30, chroma_mode=0, cbp_luma=0, blocks=None):
    return Macroblock(kind="i16x16", qp=qp, i16_mode=mode, chroma_mode=chroma_mode,
                      cbp_luma=cbp_luma, blocks=blocks or {}).canonical()


def i4(modes, qp=30, chroma_mode=0, cbp_luma=0, blocks=None):
    return Macroblock(kind="i4x4", qp=qp, intra_modes=list(modes), chroma_mode=chroma_mode,
                      cbp_luma=cbp_luma, blocks=blocks or {}).canonical()


def one(position, levels=16):
    levels = [0] * levels
    levels[position] = 1
    return levels


def logs(rows, slice_type="P", qp=30, num_ref=1):
    """Model and independent logs of one picture; the picture must also decode."""
    assert_round_trip(rows, slice_type, qp, num_ref)
    model = model_log(rows, slice_type, qp, num_ref)
    _, spec, choices = spec_log(rows, slice_type, qp, num_ref)
    return model, spec, choices


def contexts(rec, low, high):
    return [op[1] for op in rec.ops if op[0] == "d" and low <= op[1] <= high]


def bins_of(rec, low, high):
    return [(op[1], op[2]) for op in rec.ops if op[0] == "d" and low <= op[1] <= high]


# mb_skip_flag and mb_type

def test_skip_flag_context():
    rows = [[p16(), SKIP, i4([2] * 16)],
            [SKIP, p16(), inter("p8x8", [(0, 0, 0)] * 4)]]
    model, _, choices = logs(rows)
    expected = {(0, 0): 11, (1, 0): 12, (2, 0): 11, (0, 1): 12, (1, 1): 11, (2, 1): 13}
    for position, ctx in expected.items():
        assert model[position].ops[0][:2] == ("d", ctx), position
        assert choices[position]["skip"] == ctx


def test_i_slice_mb_type_context():
    rows = [[i16(), i4([2] * 16), i16()],
            [i4([2] * 16), i16(), i16()]]
    model, _, choices = logs(rows, "I")
    expected = {(0, 0): 3, (1, 0): 4, (2, 0): 3, (0, 1): 4, (1, 1): 3, (2, 1): 5}
    for position, ctx in expected.items():
        assert model[position].ops[0][:2] == ("d", ctx), position
        assert choices[position]["mb_type"] == ctx


@pytest.mark.parametrize("mb, bins", [
    (inter("p16x16", [(0, 0, 0)]), [(14, 0), (15, 0), (16, 0)]),
    (inter("p16x8", [(0, 0, 0)] * 2), [(14, 0), (15, 1), (17, 1)]),
    (inter("p8x16", [(0, 0, 0)] * 2), [(14, 0), (15, 1), (17, 0)]),
    (inter("p8x8", [(0, 0, 0)] * 4), [(14, 0), (15, 0), (16, 1)]),
    (i4([2] * 16), [(14, 1), (17, 0)]),
    (i16(mode=3), [(14, 1), (17, 1), "T", (18, 0), (19, 0), (20, 1), (20, 1)]),
])
def test_p_slice_mb_type_bins(mb, bins):
    model, _, _ = logs([[mb]])
    ops = model[(0, 0)].ops[1:1 + len(bins)]
    assert [("T" if op[0] == "t" else op[1:]) for op in ops] == bins


def test_i16x16_mb_type_bins_in_an_i_slice():
    mb = i16(mode=1, cbp_luma=15, blocks={(1, 0): one(0, 15), (3, 1): one(0, 4)})
    mb.cbp_chroma = 1
    model, _, _ = logs([[mb.canonical()]], "I")
    ops = model[(0, 0)].ops[:7]
    assert [("T" if op[0] == "t" else op[1:]) for op in ops] == [
        (3, 1), "T", (6, 1), (7, 1), (8, 0), (9, 0), (10, 1)]


# mvd context: absMvdComp sums of A and B

@pytest.mark.parametrize("mv_a, mv_b, inc", [
    ((1, 0), (1, 0), (0, 0)),
    ((2, -3), (-1, 0), (1, 1)),
    ((16, 20), (-16, 12), (1, 1)),
    ((17, -30), (16, 3), (2, 2)),
    ((0, 40), (0, 0), (0, 2)),
])
def test_mvd_context_thresholds(mv_a, mv_b, inc):
    # (1, 0) and (0, 1) are predicted as zero, so their mvd is their vector
    rows = [[SKIP, p16(mv=mv_b)],
            [p16(mv=mv_a), p16(mv=(5, -5))]]
    model, _, choices = logs(rows)
    assert model[(1, 0)].mvds == [(40, 0, mv_b[0]), (47, 0, mv_b[1])]
    assert model[(0, 1)].mvds[0][2] == mv_a[0]
    target = model[(1, 1)].mvds
    assert [(base, ctx_inc) for base, ctx_inc, _ in target] == [(40, inc[0]), (47, inc[1])]
    assert choices[(1, 1)]["mvd_inc"] == [inc]


def test_mvd_context_ignores_skip_intra_and_top_left():
    rows = [[p16(mv=(50, 50)), SKIP],
            [i16(), p16(mv=(7, 7))]]
    model, _, _ = logs(rows)
    assert [(base, inc) for base, inc, _ in model[(1, 1)].mvds] == [(40, 0), (47, 0)]


def test_mvd_context_inside_the_macroblock():
    rows = [[inter("p16x8", [(0, 40, 2), (0, 0, 0)])]]
    model, _, _ = logs(rows)
    assert model[(0, 0)].mvds == [(40, 0, 40), (47, 0, 2), (40, 2, -40), (47, 0, -2)]


# ref_idx context

@pytest.mark.parametrize("left, top, ctx", [
    (p16(ref=2), p16(ref=0), 55),
    (p16(ref=0), p16(ref=1), 56),
    (p16(ref=3), p16(ref=1), 57),
    (i16(), SKIP, 54),
    (SKIP, i4([2] * 16), 54),
])
def test_ref_idx_context(left, top, ctx):
    rows = [[p16(ref=3), top],
            [left, p16(ref=2)]]
    model, _, choices = logs(rows, num_ref=4)
    assert bins_of(model[(1, 1)], 54, 59) == [(ctx, 1), (58, 1), (59, 0)]
    assert choices[(1, 1)]["ref"] == [ctx]


def test_ref_idx_contexts_inside_p8x8():
    rows = [[inter("p8x8", [(2, 0, 0), (0, 0, 0), (1, 0, 0), (3, 0, 0)])]]
    model, _, _ = logs(rows, num_ref=4)
    assert bins_of(model[(0, 0)], 54, 59) == [
        (54, 1), (58, 1), (59, 0),
        (55, 0),
        (56, 1), (58, 0),
        (55, 1), (58, 1), (59, 1), (59, 0)]


# mb_qp_delta context (R9)

def test_qp_delta_bins_and_context():
    rows = [[p16(qp=32), p16(qp=32), p16(qp=32), SKIP, p16(qp=31), p16(qp=5), p16(qp=31)]]
    model, _, _ = logs(rows, qp=30)
    qp_bins = [bins_of(model[(x, 0)], 60, 63) for x in range(7)]
    assert qp_bins[0] == [(60, 1), (62, 1), (63, 1), (63, 0)]
    assert qp_bins[1] == [(61, 0)]
    assert qp_bins[2] == [(60, 0)]
    assert qp_bins[3] == []
    assert qp_bins[4] == [(60, 1), (62, 1), (63, 0)]
    assert qp_bins[5] == [(61, 1), (62, 1)] + [(63, 1)] * 50 + [(63, 0)]
    assert qp_bins[6] == [(61, 1), (62, 1)] + [(63, 1)] * 50 + [(63, 0)]


def test_qp_delta_context_follows_the_view():
    # The same two macroblocks: delta 0 first in one view, -4 + 4 in the other.
    rows = [[p16(qp=32), p16(qp=32)]]
    source, _, _ = logs(rows, qp=32)
    mosaic, _, _ = logs(rows, qp=28)
    assert bins_of(source[(1, 0)], 60, 63) == [(60, 0)]
    assert bins_of(mosaic[(0, 0)], 60, 63)[0] == (60, 1)
    assert bins_of(mosaic[(1, 0)], 60, 63) == [(61, 0)]


# coded_block_pattern and intra chroma mode contexts

def test_cbp_luma_contexts():
    model, _, _ = logs([[p16(cbp_luma=0b1010), p16(cbp_luma=0b0101)]])
    assert contexts(model[(1, 0)], 73, 76) == [73, 73, 73, 75]
    model, _, _ = logs([[SKIP, p16()]])
    assert contexts(model[(1, 0)], 73, 76) == [74, 74, 76, 76]


def test_cbp_chroma_contexts():
    rows = [[p16(cbp_chroma=2), p16(cbp_chroma=1)],
            [p16(cbp_chroma=1), p16(cbp_chroma=2)]]
    model, _, _ = logs(rows)
    assert contexts(model[(1, 1)], 77, 84) == [77 + 1 + 2, 81 + 0 + 0]
    assert contexts(model[(1, 0)], 77, 84) == [78, 82]


def test_intra_chroma_mode_context():
    rows = [[i16(chroma_mode=2), i4([2] * 16, chroma_mode=3)],
            [p16(), i16(chroma_mode=1)]]
    model, _, _ = logs(rows)
    assert bins_of(model[(1, 0)], 64, 67) == [(65, 1), (67, 1), (67, 1)]
    assert bins_of(model[(1, 1)], 64, 67) == [(65, 1), (67, 0)]


# coded_block_flag

def cbf_contexts(rec):
    return contexts(rec, 85, 104)


def test_cbf_unavailable_neighbors_intra_and_inter():
    dc = {(0, 0): one(0)}
    model, _, _ = logs([[i16(blocks=dc)]])
    assert cbf_contexts(model[(0, 0)]) == [88]
    model, _, _ = logs([[i16(blocks=dc)]], "I")
    assert cbf_contexts(model[(0, 0)]) == [88]
    model, _, _ = logs([[p16(cbp_luma=1, blocks={(2, 0): one(0)})]])
    assert cbf_contexts(model[(0, 0)]) == [93, 94, 95, 93]
    model, _, _ = logs([[i16(cbp_luma=15, blocks={(0, 0): one(0), (1, 0): one(0, 15)})]])
    assert cbf_contexts(model[(0, 0)])[:2] == [88, 92]


def test_cbf_after_a_skipped_neighbor():
    model, _, _ = logs([[SKIP, i4([2] * 16, cbp_luma=1, blocks={(2, 0): one(0)})]])
    assert cbf_contexts(model[(1, 0)])[0] == 95
    model, _, _ = logs([[SKIP, p16(cbp_luma=1, blocks={(2, 0): one(0)})]])
    assert cbf_contexts(model[(1, 0)])[0] == 93
    model, _, _ = logs([[SKIP, i16(blocks={(0, 0): one(0)})]])
    assert cbf_contexts(model[(1, 0)]) == [87]


def test_cbf_luma_uses_coded_neighbor_blocks_only():
    left = p16(cbp_luma=0b0010, blocks={(2, 5): one(3)})
    right = p16(cbp_luma=0b0001, blocks={(2, 0): one(1)})
    model, _, _ = logs([[left, right]])
    assert cbf_contexts(model[(1, 0)]) == [94, 94, 95, 93]

    left = p16(cbp_luma=0b0001, blocks={(2, 1): one(0)})
    right = p16(cbp_luma=0b0101, blocks={(2, 0): one(0), (2, 8): one(0)})
    model, _, _ = logs([[left, right]])
    # blocks 0 and 8 look left into blocks 5 and 13, whose 8x8 blocks are not coded
    assert cbf_contexts(model[(1, 0)]) == [93, 94, 95, 93, 93, 94, 95, 93]


def test_cbf_chroma_dc_and_ac():
    left = p16(cbp_chroma=2, blocks={(3, 0): one(0, 4), (4, 1): one(0, 15), (4, 7): one(0, 15)})
    right = p16(cbp_chroma=2, blocks={(3, 0): one(0, 4), (3, 1): one(0, 4), (4, 0): one(0, 15)})
    model, _, _ = logs([[left, right]])
    assert cbf_contexts(model[(1, 0)]) == [98, 97, 102, 102, 103, 101, 101, 101, 102, 101]


# Intra 4x4 mode prediction

def intra_bins(rec):
    return bins_of(rec, 68, 69)


def test_intra_mode_prediction_without_neighbors():
    modes = [5, 7, 1, 1] + [2] * 12
    model, _, choices = logs([[i4(modes)]], "I")
    bins = intra_bins(model[(0, 0)])
    assert bins[:13] == [(68, 0), (69, 0), (69, 0), (69, 1),
                         (68, 0), (69, 0), (69, 1), (69, 1),
                         (68, 0), (69, 1), (69, 0), (69, 0),
                         (68, 1)]
    assert choices[(0, 0)]["intra_pred"][:4] == [2, 2, 2, 1]


def test_intra_mode_prediction_across_macroblocks():
    upper = [0] * 16
    lower = [8] * 16
    lower[5] = 1
    target = [0, 0] + [8] * 14
    rows = [[i4(upper), p16()],
            [i4(lower), i4(target)]]
    model, _, choices = logs(rows)
    # (0, 1): A is outside the picture, so the top macroblock's mode 0 does not count
    assert choices[(0, 1)]["intra_pred"][0] == 2
    assert intra_bins(model[(0, 1)])[:4] == [(68, 0), (69, 1), (69, 1), (69, 1)]
    # (1, 1): A is block 5 of (0, 1), mode 1, and B is inter, which counts as 2
    assert choices[(1, 1)]["intra_pred"][:2] == [1, 0]
    assert intra_bins(model[(1, 1)])[:5] == [(68, 0), (69, 0), (69, 0), (69, 0), (68, 1)]


# Motion-vector prediction, with D in place of C

def predicted(model, position, mb):
    """Predictor of each partition: its vector minus the mvd the model coded."""
    mvds = model[position].mvds
    out = []
    for part, (_, mvx, mvy) in enumerate(mb.partitions):
        out.append((mvx - mvds[2 * part][2], mvy - mvds[2 * part + 1][2]))
    return out


def test_mv_prediction_16x16_uses_d_not_c():
    target = p16(mv=(10, 3))
    rows = [[p16(mv=(-20, 0)), p16(mv=(8, 0)), p16(mv=(100, 100))],
            [p16(mv=(4, 0)), target, SKIP]]
    model, _, choices = logs(rows)
    assert predicted(model, (1, 1), target) == [(4, 0)]
    assert choices[(1, 1)]["mvp"] == [((4, 0), "median")]


@pytest.mark.parametrize("top_ref, expected", [(0, [(6, 4), (10, 0)]), (1, [(6, -2), (10, 0)])])
def test_mv_prediction_16x8(top_ref, expected):
    target = inter("p16x8", [(1, 0, 0), (1, 0, 0)])
    rows = [[p16(ref=1, mv=(-8, 4)), p16(ref=top_ref, mv=(6, -2)), p16(ref=1, mv=(50, 50))],
            [inter("p16x8", [(1, 10, 10), (0, 20, -4)]), target, SKIP]]
    model, _, choices = logs(rows, num_ref=2)
    assert predicted(model, (1, 1), target) == expected
    assert [mv for mv, _ in choices[(1, 1)]["mvp"]] == expected


def test_mv_prediction_16x8_bottom_takes_a():
    target = inter("p16x8", [(0, 0, 0), (0, 0, 0)])
    rows = [[SKIP, SKIP],
            [inter("p16x8", [(1, 10, 10), (0, 20, -4)]), target]]
    model, _, _ = logs(rows, num_ref=2)
    assert predicted(model, (1, 1), target)[1] == (20, -4)


@pytest.mark.parametrize("right_ref, expected, used", [(0, [(-4, 8), (-4, 8)], "D"),
                                                       (1, [(-4, 8), (12, -6)], "B")])
def test_mv_prediction_8x16(right_ref, expected, used):
    # With its own reference 0 the right partition takes D; the median would give (12, 8).
    target = inter("p8x16", [(0, 20, 20), (right_ref, 0, 0)])
    rows = [[p16(mv=(30, 30)), inter("p8x16", [(0, -4, 8), (1, 12, -6)]), p16(mv=(99, 99))],
            [p16(ref=1, mv=(2, 2)), target, SKIP]]
    model, _, choices = logs(rows, num_ref=2)
    assert predicted(model, (1, 1), target) == expected
    assert choices[(1, 1)]["mvp"][1] == (expected[1], used)


def test_mv_prediction_8x8_partitions():
    mb = inter("p8x8", [(1, 8, 8), (0, -4, 0), (0, 2, 6), (1, 0, 0)])
    model, _, choices = logs([[mb]], num_ref=2)
    assert predicted(model, (0, 0), mb) == [(0, 0), (8, 8), (-4, 0), (8, 8)]
    assert choices[(0, 0)]["mvp"][3] == ((8, 8), "D")


def test_mv_prediction_takes_a_when_b_and_c_are_missing():
    target = p16(ref=0, mv=(0, 0))
    model, _, _ = logs([[p16(ref=1, mv=(7, 3)), target]], num_ref=2)
    assert predicted(model, (1, 0), target) == [(7, 3)]


def test_mv_prediction_skipped_neighbor_is_reference_zero():
    target = p16(mv=(1, 1))
    rows = [[SKIP, i16()],
            [p16(mv=(5, 5)), target]]
    model, _, _ = logs(rows)
    assert predicted(model, (1, 1), target) == [(0, 0)]


def test_mv_prediction_intra_neighbor_is_reference_minus_one():
    target = p16(mv=(1, 1))
    rows = [[p16(mv=(9, 9)), i16()],
            [i4([2] * 16), target]]
    model, _, _ = logs(rows)
    assert predicted(model, (1, 1), target) == [(9, 9)]
