import os

import pytest

from conftest import ROOT, run_python
from mosaic import cabac_tables
from reference import H264_TRANS_LPS, range_lps, trans_lps, trans_mps

MEM_FILES = ("context_init_m.mem", "context_init_n.mem", "range_lps.mem", "trans_lps.mem",
             "trans_mps.mem")
TABLES = os.path.join("model", "mosaic", "cabac_tables.py")


def committed(path):
    full = os.path.join(ROOT, path)
    assert os.path.isfile(full), f"{path} is missing"
    with open(full, "rb") as handle:
        return handle.read()


def read_mem(name):
    lines = committed(os.path.join("rtl", "gen", name)).decode().splitlines()
    assert lines[0].startswith("//") and "mosaic/tables.py" in lines[0], lines[0]
    words = [line.strip() for line in lines[1:]]
    return words


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("tables")
    os.makedirs(os.path.join(out, "model", "mosaic"))
    run_python(f"from mosaic import tables; tables.generate({str(out)!r})")
    return out


@pytest.mark.parametrize("path", [TABLES] + [os.path.join("rtl", "gen", name)
                                             for name in MEM_FILES])
def test_generator_reproduces_committed_file(regenerated, path):
    with open(os.path.join(regenerated, path), "rb") as handle:
        fresh = handle.read()
    assert fresh == committed(path), f"{path} differs from a fresh run of the generator"


def test_generated_python_names_its_generator():
    first = committed(TABLES).decode().splitlines()[0]
    assert first.startswith("#") and "mosaic/tables.py" in first and "enerated" in first


def test_range_table_from_the_formula():
    assert cabac_tables.RANGE_LPS == range_lps()
    assert cabac_tables.RANGE_LPS[0] == [144, 176, 208, 240]
    assert cabac_tables.RANGE_LPS[62] == [6, 7, 8, 9]
    assert cabac_tables.RANGE_LPS[63] == [2, 2, 2, 2]


def test_hand_computed_entries():
    # p(1) * 288 = 136.7, p(32) * 416 = 39.2
    assert cabac_tables.RANGE_LPS[1][0] == 137
    assert cabac_tables.RANGE_LPS[32][2] == 39
    # a * p(4) + 1 - a = 0.4361 lies nearest p(3) = 0.4276; for state 62 it is p(38)
    assert cabac_tables.TRANS_LPS[4] == 3
    assert cabac_tables.TRANS_LPS[62] == 38
    assert cabac_tables.TRANS_LPS[0] == 0 and cabac_tables.TRANS_MPS[62] == 62


def test_transition_tables_from_the_formula():
    assert cabac_tables.TRANS_MPS == trans_mps()
    assert cabac_tables.TRANS_LPS == trans_lps()
    assert cabac_tables.TRANS_LPS[63] == 63 and cabac_tables.TRANS_MPS[63] == 63


def test_lps_transitions_close_to_h264():
    for s in range(63):
        assert abs(cabac_tables.TRANS_LPS[s] - H264_TRANS_LPS[s]) <= 1, s


def test_unused_contexts_are_zero():
    zero = set(range(0, 3)) | set(range(21, 24)) | set(range(70, 73)) | set(range(276, 512))
    for slice_class in range(3):
        m_row = cabac_tables.INIT_M[slice_class]
        n_row = cabac_tables.INIT_N[slice_class]
        assert len(m_row) == len(n_row) == 512
        reserved = zero | (set() if slice_class == 2 else set(range(24, 40)))
        for ctx in reserved:
            assert (m_row[ctx], n_row[ctx]) == (0, 0), (slice_class, ctx)
    assert any(cabac_tables.INIT_M[2][ctx] or cabac_tables.INIT_N[2][ctx]
               for ctx in range(24, 40))


def test_init_values_in_range():
    for slice_class in range(3):
        assert all(-64 <= m <= 63 for m in cabac_tables.INIT_M[slice_class])
        assert all(-128 <= n <= 127 for n in cabac_tables.INIT_N[slice_class])


def test_skip_flag_init_follows_its_element_model():
    # P slice, QP 26: ctxIdxInc 0 is mostly 0 (0.2), ctxIdxInc 2 mostly 1 (0.85)
    def mps(ctx):
        m, n = cabac_tables.INIT_M[1][ctx], cabac_tables.INIT_N[1][ctx]
        return 1 if ((m * 26) >> 4) + n >= 64 else 0
    assert mps(11) == 0
    assert mps(13) == 1


@pytest.mark.parametrize("name, rows", [("context_init_m.mem", cabac_tables.INIT_M),
                                        ("context_init_n.mem", cabac_tables.INIT_N)])
def test_init_memory_layout(name, rows):
    words = read_mem(name)
    assert len(words) == 2048
    assert all(len(word) == 3 for word in words)
    values = [int(word, 16) for word in words]
    assert all(value < 512 for value in values)
    assert values[:512] == [0] * 512
    for slice_class in range(3):
        base = 512 * (slice_class + 1)
        for ctx in range(512):
            value = values[base + ctx]
            signed = value - 512 if value & 256 else value
            assert signed == rows[slice_class][ctx], (name, slice_class, ctx)


def test_range_memory_layout():
    words = read_mem("range_lps.mem")
    assert len(words) == 256
    table = range_lps()
    for state in range(64):
        for q in range(4):
            assert int(words[4 * state + q], 16) == table[state][q], (state, q)


@pytest.mark.parametrize("name, table", [("trans_lps.mem", trans_lps()),
                                         ("trans_mps.mem", trans_mps())])
def test_transition_memory_layout(name, table):
    words = read_mem(name)
    assert len(words) == 64
    values = [int(word, 16) for word in words]
    assert all(value < 64 for value in values)
    assert values == table
