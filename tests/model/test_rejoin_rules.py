import pytest

import casework
from mosaic import gateway
from mosaic.cases import Case, SourceSpec, grid_layout


# Header of a source that is not live

def test_join_decision_follows_lateness_written_after_the_start():
    result = gateway.Gateway()
    start = 1e-3
    result.starts = {7: start}
    result.late_writes = [(-1.0, 27_000)]
    assert result.join_time(7) == pytest.approx(start + 300e-6)

    # A smaller J written after the start decides at once once it has passed.
    result.late_writes = [(-1.0, 27_000), (start + 50e-6, 2_700)]
    assert result.join_time(7) == pytest.approx(start + 50e-6)

    # A write after the decision does not move it.
    result.late_writes = [(-1.0, 2_700), (start + 50e-6, 27_000)]
    assert result.join_time(7) == pytest.approx(start + 30e-6)


@pytest.mark.parametrize("name, shown", [("late_rejoin", False), ("late_rejoin_wide", True)])
def test_intra_picture_of_a_corrupt_source_counts_only_by_start_plus_j(name, shown):
    result = casework.replayed(name)
    pic = result.parsers[1].pictures[2]
    joined = result.join_time(2)
    assert (pic.header_time <= joined) == shown
    outcome = next(p for p in result.pictures if p.number == 2).outcomes[1]
    assert outcome.use == ("rejoin" if shown else "waiting")
    assert outcome.state == (gateway.LIVE if shown else gateway.CORRUPT)


# Sources whose tiles move

def test_moved_tiles_keep_a_live_header_after_start_plus_j_and_a_corrupt_state():
    case, _, _, _ = casework.load("move_slow_header")
    result = casework.replayed("move_slow_header")
    period = case["picture_period_cycles"] / 90e6
    late = case["late_j_cycles"] / 90e6
    for s in range(3):
        assert result.layouts[2].sources[s] != result.layouts[1].sources[s]

    # Picture 2 of source 0 is clear of both start(2) + J and its deadline.
    pic = result.parsers[0].pictures[2]
    margin = 0.05 * period
    assert pic.intra
    assert pic.header_time > result.join_time(2) + margin
    assert max(pic.arrivals) < result.starts[2] + period + late - margin

    pictures = {p.number: p for p in result.pictures}
    assert not pictures[2].idr
    outcome = pictures[2].outcomes[0]
    assert (outcome.use, outcome.rows, outcome.state) == ("live", 2, gateway.LIVE)

    # Source 2 fails at picture 1 and sends no intra picture after it.
    assert pictures[1].outcomes[2].state == gateway.CORRUPT
    assert not any(pic.intra for n, pic in result.parsers[2].pictures.items() if n > 0)
    for number in (2, 3):
        outcome = pictures[number].outcomes[2]
        assert (outcome.use, outcome.state) == ("waiting", gateway.CORRUPT)


# Size check against the picture's own SPS

def resized_case(delay=None):
    sources = {0: SourceSpec(3, 2, 2201, phase=0.11, spread=0.02, intra_pictures=(0, 1, 2, 4),
                             sizes=((2, 2, 2), (4, 3, 2))),
               1: SourceSpec(3, 2, 2202, phase=0.05, spread=0.02, intra_pictures=(0, 1))}
    faults = [("delay", 0, 4, delay)] if delay else []
    return Case("resized", "", pictures=6, sources=sources, layouts=[(0, grid_layout(2, 1, 3, 2))],
                faults=faults, period_cycles=18_000, late_cycles=3_600)


def test_mismatched_source_rejoins_at_the_intra_picture_that_restores_its_size():
    result = casework.replayed("mismatch_rejoin")
    uses = {p.number: (p.outcomes[0].use, p.outcomes[0].state) for p in result.pictures}
    assert uses[2] == ("mismatch", gateway.MISMATCH)
    assert uses[3] == ("mismatch", gateway.MISMATCH)
    assert uses[4] == ("rejoin", gateway.LIVE)
    assert uses[6] == ("live", gateway.LIVE)


def test_mismatched_source_whose_intra_picture_comes_after_start_plus_j_stays_mismatch():
    # Picture 4 of source 0 comes 0.2 periods late: after start(4) + J, before its deadline.
    built = casework.build(resized_case(0.2))
    pic = built.result.parsers[0].pictures[4]
    assert pic.header_time > built.result.join_time(4) and pic.complete_time is not None
    outcome = built.picture(4).outcomes[0]
    assert (outcome.use, outcome.state) == ("mismatch", gateway.MISMATCH)

    # Its SPS matches from picture 5 on, so it waits for the next intra picture.
    assert built.picture(5).outcomes[0].state == gateway.WAITING


# PICTURES and the last complete picture

def test_picture_late_before_its_first_datagram_is_not_counted():
    result = casework.replayed("late_pictures_count")
    parser = result.parsers[1]
    pic = parser.pictures[3]
    assert pic.fail_reason == "late" and pic.first_time > pic.fail_time
    assert pic.complete_time is None and len(pic.arrivals) == 2
    assert parser.counters.late_pictures == 1
    assert parser.counters.pictures == 5
    assert parser.last_complete == 5

