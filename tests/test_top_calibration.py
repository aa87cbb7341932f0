"""Top-level run of barrage_top with the calibration request made before the first PPS edge."""

import pytest

from tests.top import check, run, scenario


def test_calibration_request_before_first_pps():
    """A request written right after configuration, with a free-running frame boundary before the first PPS edge,
    waits for the first unblocked frame: its bursts go out at the DAC pins and the table read back is the model's
    table of that frame's ADC samples."""
    try:
        report = run.run(scenario.EARLY_REQUEST)
    except run.ToolMissing as error:
        pytest.fail(str(error))
    check.print_report(report)
    assert report["passed"], report["closing"] + "\n" + "\n".join(
        f"{c['name']}: {c['detail']}" for c in report["checks"] if not c["passed"])
