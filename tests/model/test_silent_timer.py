import pytest

import casework
from conftest import case_names
from mosaic import cases, gateway


def timing(case):
    return case["picture_period_cycles"] / 90e6, case["late_j_cycles"] / 90e6


def test_timer_runs_on_while_every_source_is_silent():
    case, frames, writes, _ = casework.load("silent_sources")
    period, late = timing(case)
    result = casework.replayed("silent_sources")

    # fallback starts one period apart, also after the last frame
    for number in (3, 4, 5, 8):
        assert result.starts[number] == pytest.approx(result.starts[number - 1] + period)
    layout = casework.programmed_layouts(writes)[0]
    port = casework.PortA(frames, layout)
    starts, late_for = casework.timer(port, layout, period, late, 0, 8)
    assert result.starts == pytest.approx(starts)

    # late for 3 to 5, rejoined at the intra picture 6
    late_model = {(s, n) for s, parser in enumerate(result.parsers)
                  for n, pic in parser.pictures.items() if pic.fail_reason == "late"}
    assert late_model == {(s, n) for s in (0, 1) for n in (3, 4, 5)}
    assert late_model < late_for
    assert [p.number for p in result.pictures] == list(range(9))
    for picture in result.pictures[6:8]:
        assert all(outcome.use != "waiting" for outcome in picture.outcomes.values())


def test_replay_without_an_end_stops_at_the_last_picture_sent():
    _, frames, writes, _ = casework.load("silent_sources")
    result = casework.replay(frames, writes)
    assert result.last_picture == 7
    assert result.starts[3] == pytest.approx(result.starts[2] + result.registers.seconds(0x008))


def test_commit_while_every_source_is_silent():
    case, _, writes, _ = casework.load("silent_commit")
    period, late = timing(case)
    result = casework.replayed("silent_commit")
    commit = [w.time for w in writes if w.address == 0x07F and w.time >= 0][0]

    # The commit lands between the fallback starts of 4 and 5, each made J after its
    # start time, and takes effect at 5.
    assert result.starts[4] + late < commit < result.starts[4] + period + late
    assert result.starts[5] == pytest.approx(result.starts[4] + period)
    assert not result.layouts[4].sources[2].enable
    assert result.layouts[5].sources[2].enable and not result.layouts[5].sources[0].enable
    assert not result.registers.pending
    shown = {p.number: p.outcomes[2].use for p in result.pictures if 2 in p.outcomes}
    assert shown == {5: "waiting", 6: "rejoin", 7: "live", 8: "waiting"}


def register_value(case, result, address):
    period, late = timing(case)
    read = case["read_time_ns"] * 1e-9
    if address == 0x07F:
        return int(result.registers.pending)
    if address == 0x213:
        return sum(n for reason, n in result.frame_drops.items() if reason.startswith("filter:"))
    if address in (0x215, 0x216):
        return sum(1 for p in result.pictures
                   if p.mosaic == address - 0x215 and cases.picture_sent(result, p, read))
    s = address & 0xF
    counters = result.parsers[s].counters
    if address & ~0xF == 0x250:
        return counters.late_pictures
    if address & ~0xF == 0x270:
        return counters.pictures
    if address & ~0xF == 0x280:
        # slices cut by a clk_sys reset, which the model does not have
        cut = sum(reset.get("cut_slices", {}).get(str(s), 0) for reset in case.get("resets", []))
        return counters.decode_errors + cut
    if address & ~0xF == 0x100:
        state = gateway.DISABLED
        for entry in case["mosaic_pictures"]:
            if result.starts[entry["picture"]] + period + late > read:
                continue
            if str(s) in entry["sources"]:
                state = gateway.STATE_NAMES.index(entry["sources"][str(s)]["state"])
            elif not result.layouts[entry["picture"]].sources[s].enable:
                state = gateway.DISABLED
        last = result.parsers[s].last_complete
        return state | ((last or 0) & 0xFFFF) << 16
    raise AssertionError(f"no model value for register 0x{address:03X}")


@pytest.mark.parametrize("name", [n for n in case_names()
                                  if casework.read_expects(casework.registers_path(n))])
def test_register_expectations_follow_the_model(name):
    case, _, _, _ = casework.load(name)
    result = casework.replayed(name)
    for address, mask, value in casework.read_expects(casework.registers_path(name)):
        assert register_value(case, result, address) & mask == value, hex(address)


def test_cases_with_register_expectations():
    with_expects = {n for n in case_names() if casework.read_expects(casework.registers_path(n))}
    assert with_expects == {"silent_sources", "silent_commit", "late_rejoin", "stall_live",
                            "many_segments", "pictures_count", "two_lane_errors",
                            "lane_reset_inflight", "sys_reset_fetch", "late_rejoin_wide",
                            "mismatch_rejoin", "mismatch_rejoin_order", "join_latency",
                            "stopped_latency", "join_latency_lane_reset",
                            "late_pictures_count", "sys_reset_header", "sys_reset_behind",
                            "sys_reset_lost_rows", "sys_reset_queued", "move_slow_header",
                            "bin_limit"}
