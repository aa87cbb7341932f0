"""Checks of the top-level bench itself, with a test core in place of the image."""

import pytest

from tests.top import check, run, scenario


def pattern_run(tmp_path, defines=()):
    try:
        binary, _ = run.build("pattern", defines=defines)
    except run.ToolMissing as error:
        pytest.fail(str(error))
    scenario.build_pattern(tmp_path)
    code, log = run.simulate(binary, tmp_path, 1, 600)
    assert code == 0, log
    return check.check_pattern(tmp_path)


def test_capture_reads_a_known_pattern(tmp_path):
    counts, faults = pattern_run(tmp_path)
    assert min(counts) > 4000, counts
    assert not faults, faults[:5]


def test_capture_check_sees_swapped_lanes(tmp_path):
    counts, faults = pattern_run(tmp_path, defines=["PATTERN_SWAP"])
    assert min(counts) > 4000, counts
    assert faults and all("chain 5" in f or "chain 6" in f for f in faults), faults[:5]


def test_pin_checks_see_a_short_frame_clock_and_a_stuck_output(tmp_path):
    pattern_run(tmp_path, defines=["PATTERN_FAULTS"])
    summary = check.parse_events(tmp_path / "events.txt")["summary"]
    assert summary["frame_clock_errors0"] == 0, summary
    assert summary["frame_clock_errors1"] > 0, summary
    assert summary["safe_level_errors"] > 0, summary


def test_four_state_check_sees_an_unknown_output(tmp_path):
    """The pattern core with PATTERN_FAULTS drives beam_data unknown, which only a four-state run shows."""
    try:
        command = run.build_icarus("pattern", defines=["PATTERN_FAULTS"])
    except run.ToolMissing as error:
        pytest.fail(str(error))
    scenario.build_pattern(tmp_path)
    code, log = run.simulate(command, tmp_path, 1, 1800)
    assert code == 0, log[-2000:]
    faults = check.check_four_state(tmp_path)
    assert any(fault.startswith("unknown_errors") for fault in faults), faults


@pytest.mark.long(reason="four-state Icarus run")
def test_four_state_first_slot(tmp_path):
    try:
        command = run.build_icarus()
    except run.ToolMissing as error:
        pytest.fail(str(error))
    scenario.build_first_slot(tmp_path)
    code, log = run.simulate(command, tmp_path, 1, 4 * 3600)
    assert code == 0, log[-2000:]
    faults = check.check_four_state(tmp_path)
    assert not faults, faults
