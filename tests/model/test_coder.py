import json

import pytest

from conftest import run_python
from mosaic import cabac
from mosaic.bits import DecodeError
from mosaic.cabac_tables import INIT_M, INIT_N
from reference import ReferenceEncoder, init_state
from workloads import decode, encode, random_bins, reference_encode

engines = pytest.mark.parametrize("encoder_class, decoder_class",
                                  [(cabac.PyEncoder, cabac.PyDecoder),
                                   (cabac.CEncoder, cabac.CDecoder)], ids=["python", "c"])


def test_c_core_is_the_default():
    assert cabac.Encoder is cabac.CEncoder
    assert cabac.Decoder is cabac.CDecoder
    names = run_python("from mosaic import cabac; print(cabac.Encoder.__name__, "
                       "cabac.Decoder.__name__)", pure=True).split()
    assert names == ["PyEncoder", "PyDecoder"]


@engines
@pytest.mark.parametrize("kind", ["regular", "bypass", "terminate", "mixed"])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_round_trip_random_bins(encoder_class, decoder_class, kind, seed):
    ops = random_bins(kind, seed)
    data = encode(encoder_class(), ops)
    assert data == reference_encode(ops)

    decoder = decoder_class(data)
    assert decode(decoder, ops) == ops
    assert decoder.bins == len(ops)


@engines
@pytest.mark.parametrize("slice_class, qp", [(0, 0), (0, 51), (1, 12), (1, 37), (2, 26)])
def test_context_initialization_through_the_coder(encoder_class, decoder_class, slice_class, qp):
    ops = random_bins("regular", 100 + qp, 1500)
    data = encode(encoder_class(), ops, slice_class, qp)
    assert data == reference_encode(ops, slice_class, qp)
    assert decode(decoder_class(data), ops, slice_class, qp) == ops


@engines
def test_decoder_starts_at_a_byte_offset(encoder_class, decoder_class):
    ops = random_bins("mixed", 7, 500)
    data = encode(encoder_class(), ops)
    framed = b"\xa5\x5a\x0f" + data + b"\x00\x00"
    assert decode(decoder_class(framed, 3, 3 + len(data)), ops) == ops


@engines
def test_encoder_bin_count(encoder_class, decoder_class):
    ops = random_bins("mixed", 11, 300)
    encoder = encoder_class()
    encode(encoder, ops)
    assert encoder.bins == len(ops)


@engines
def test_finish_needs_the_terminating_bin(encoder_class, decoder_class):
    encoder = encoder_class()
    encoder.init_contexts(1, 26)
    encoder.encode_decision(11, 1)
    encoder.encode_terminate(0)
    with pytest.raises(ValueError):
        encoder.finish()


@engines
def test_decoder_rejects_a_short_slice(encoder_class, decoder_class):
    ops = random_bins("mixed", 5, 400)
    data = encode(encoder_class(), ops)
    with pytest.raises(DecodeError):
        decoder = decoder_class(data[:len(data) // 2])
        decode(decoder, ops)
        decoder.check()


# Hand-worked engine steps

HAND_OPS = [("d", 11, 0), ("d", 11, 1), ("d", 11, 1), ("b", 1), ("t", 0), ("t", 1)]
HAND_BYTES = bytes([0x86, 0xD0])


def fresh_context(coder, ctx):
    coder.init_contexts(1, 26)
    coder.ctx[ctx] = 0


def test_hand_worked_encoder_steps():
    enc = cabac.PyEncoder()
    fresh_context(enc, 11)

    # MPS in state 0: rangeTabLPS[0][3] = 240
    enc.encode_decision(11, 0)
    assert (enc.low, enc.range, enc.outstanding, enc.ctx[11]) == (0, 270, 0, 1 << 1)

    # LPS in state 1 at q = 0: rangeTabLPS[1][0] = 137, one renormalization
    enc.encode_decision(11, 1)
    assert (enc.low, enc.range, enc.outstanding, enc.ctx[11]) == (266, 274, 0, 0)

    # LPS in state 0 flips the MPS, and low lands in the middle quarter
    enc.encode_decision(11, 1)
    assert (enc.low, enc.range, enc.outstanding, enc.ctx[11]) == (280, 288, 1, 1)

    enc.encode_bypass(1)
    assert (enc.low, enc.range, enc.outstanding) == (336, 288, 2)

    enc.encode_terminate(0)
    assert (enc.low, enc.range) == (336, 286)

    enc.encode_terminate(1)
    assert enc.finish() == HAND_BYTES


def test_hand_worked_bytes_in_every_encoder(monkeypatch):
    ref = ReferenceEncoder({11: (0, 0)})
    ref.decision(11, 0)
    ref.decision(11, 1)
    ref.decision(11, 1)
    ref.bypass(1)
    ref.terminate(0)
    ref.terminate(1)
    assert ref.data() == HAND_BYTES

    # (m, n) = (0, 63) starts context 11 in state 0 with MPS 0
    rows_m = [list(row) for row in INIT_M]
    rows_n = [list(row) for row in INIT_N]
    rows_m[1][11], rows_n[1][11] = 0, 63
    monkeypatch.setattr(cabac, "INIT_M", rows_m)
    monkeypatch.setattr(cabac, "INIT_N", rows_n)
    monkeypatch.setattr(cabac, "_INIT_CACHE", {})
    monkeypatch.setattr(cabac, "_C_INIT_CACHE", {})
    for encoder_class, decoder_class in ((cabac.PyEncoder, cabac.PyDecoder),
                                         (cabac.CEncoder, cabac.CDecoder)):
        assert encode(encoder_class(), HAND_OPS) == HAND_BYTES
        assert decode(decoder_class(HAND_BYTES), HAND_OPS) == HAND_OPS


def test_hand_worked_decoder_steps():
    dec = cabac.PyDecoder(HAND_BYTES + b"\x00")
    fresh_context(dec, 11)
    assert (dec.range, dec.offset) == (510, 269)

    assert dec.decode_decision(11) == 0
    assert (dec.range, dec.offset) == (270, 269)

    assert dec.decode_decision(11) == 1
    assert (dec.range, dec.offset) == (274, 273)

    assert dec.decode_decision(11) == 1
    assert (dec.range, dec.offset, dec.ctx[11]) == (288, 286, 1)

    assert dec.decode_bypass() == 1
    assert dec.offset == 285
    assert dec.decode_terminate() == 0
    assert dec.decode_terminate() == 1


# Context initialization from (m, n) and QP

INIT_CASES = [
    # m, n, qp, state, mps
    (20, 10, 26, 21, 0),
    (0, 63, 30, 0, 0),
    (0, 64, 30, 0, 1),
    (40, 100, 51, 62, 1),
    (-40, -10, 51, 62, 0),
    (-5, 65, 3, 0, 1),
    (16, 0, 60, 12, 0),
    (16, 70, -4, 6, 1),
    (0, 0, 26, 62, 0),
]


@pytest.mark.parametrize("m, n, qp, state, mps", INIT_CASES)
def test_context_initialization_hand_values(monkeypatch, m, n, qp, state, mps):
    assert init_state(m, n, qp) == (state, mps)

    rows_m = [list(row) for row in INIT_M]
    rows_n = [list(row) for row in INIT_N]
    rows_m[1][100], rows_n[1][100] = m, n
    monkeypatch.setattr(cabac, "INIT_M", rows_m)
    monkeypatch.setattr(cabac, "INIT_N", rows_n)
    monkeypatch.setattr(cabac, "_INIT_CACHE", {})
    monkeypatch.setattr(cabac, "_C_INIT_CACHE", {})
    assert cabac.initial_contexts(1, qp)[100] == (state << 1) | mps

    enc = cabac.PyEncoder()
    enc.init_contexts(1, qp)
    assert enc.ctx[100] == (state << 1) | mps


def test_context_initialization_all_contexts():
    for slice_class in range(3):
        for qp in range(52):
            contexts = cabac.initial_contexts(slice_class, qp)
            assert len(contexts) == 512
            for ctx in range(512):
                state, mps = init_state(INIT_M[slice_class][ctx], INIT_N[slice_class][ctx], qp)
                assert contexts[ctx] == (state << 1) | mps, (slice_class, qp, ctx)


def test_pure_python_coder_gives_the_same_bytes():
    cases = [(kind, seed) for kind in ("regular", "bypass", "terminate", "mixed")
             for seed in (21, 22)]
    code = ("import json\n"
            "from mosaic import cabac\n"
            "from workloads import encode, random_bins\n"
            f"cases = {cases!r}\n"
            "print(json.dumps([encode(cabac.Encoder(), random_bins(k, s)).hex() "
            "for k, s in cases]))\n")
    pure = json.loads(run_python(code, pure=True))
    here = [encode(cabac.CEncoder(), random_bins(k, s)).hex() for k, s in cases]
    assert pure == here
