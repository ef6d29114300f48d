import pytest

from mosaic.source import SourceEncoder


# intra pictures run two steps above the initial QP, clipped to 51
@pytest.mark.parametrize("qp", [50, 51])
def test_source_at_the_top_qp(qp):
    encoder = SourceEncoder(4, 3, 1, rate_bits=20_000, intra_period=2, initial_qp=qp)
    for _ in range(3):
        assert encoder.next_picture()
