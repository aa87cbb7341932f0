"""Top-level testbench of barrage_top against the bit-exact model, in Verilator."""

import pytest

from tests.top import check, run, scenario


@pytest.fixture(scope="module")
def short_run():
    try:
        report = run.run(scenario.SHORT)
    except run.ToolMissing as error:
        pytest.fail(str(error))
    check.print_report(report)
    return report


def failures(report, category):
    checks = [c for c in report["checks"] if c["category"] == category]
    assert checks, f"no {category} checks ran"
    return [f"{c['name']}: {c['detail']}" for c in checks if not c["passed"]]


def test_short_run_infrastructure(short_run):
    assert not failures(short_run, "infrastructure")


def test_short_run_pins_in_reset(short_run):
    assert not failures(short_run, "pins")


def test_short_run_dac_matches_model(short_run):
    assert not failures(short_run, "dac")


def test_short_run_registers(short_run):
    assert not failures(short_run, "registers")


def test_short_run_fronthaul(short_run):
    assert not failures(short_run, "fronthaul")


def test_short_run_enables_against_guards(short_run):
    assert not failures(short_run, "enables")


def test_short_run_beam_bus(short_run):
    assert not failures(short_run, "beams")


def test_short_run_engine_and_store_deadlines(short_run):
    assert not failures(short_run, "reports")


@pytest.mark.long(reason="three data frames with lane skews")
def test_long_run():
    try:
        report = run.run(scenario.LONG)
    except run.ToolMissing as error:
        pytest.fail(str(error))
    check.print_report(report)
    assert report["passed"], report["closing"]


def test_scoreboard_passes_an_ideal_image_and_catches_one_lsb(tmp_path):
    from tests.top import ideal
    from tests.top.scenario import slot_start

    scenario.build(scenario.SHORT, tmp_path)
    ideal.write(tmp_path, shift=(3, 3), delay=7)
    report = check.check(tmp_path)
    assert report["figures"]["adc_alignment"] == (3, 3)
    assert report["figures"]["dac_delay"] == [7, 7]
    assert not failures(report, "dac")

    ideal.write(tmp_path, shift=(3, 3), delay=7, corrupt=(slot_start(1, 3) + 8784 + 1000, 5))
    report = check.check(tmp_path)
    failed = [c["name"] for c in report["checks"] if c["category"] == "dac" and not c["passed"]]
    assert failed == ["DAC words of frame 1 slot 3 (must)"]
