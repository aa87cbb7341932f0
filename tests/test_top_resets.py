"""Latency of every chain after repeated reference loss and relock of barrage_top (DR-3)."""

import numpy as np
import pytest

from tests.top import check, resets, run, scenario

# Each case is one board with its own arrival offsets and skews, and each
# relock draws new lock times, divider phases and synchronizer delays.

LONG_RESET_CASES = [resets.Options(name="resets_long", seed=seed, resets=13) for seed in range(1, 9)]


def failures(report, category, name=""):
    checks = [c for c in report["checks"] if c["category"] == category and c["name"].startswith(name)]
    assert checks, f"no {category} checks {name} ran"
    return [f"{c['name']}: {c['detail']}" for c in checks if not c["passed"]]


def resets_run(options):
    try:
        report = run.run_resets(options)
    except run.ToolMissing as error:
        pytest.fail(str(error))
    check.print_report(report)
    return report


@pytest.fixture(scope="module")
def short_resets():
    return resets_run(resets.SHORT)


def test_resets_infrastructure(short_resets):
    assert not failures(short_resets, "infrastructure")


def test_resets_adc_latency_after_every_relock(short_resets):
    assert not failures(short_resets, "reports")


def test_resets_dac_word_phase_after_every_relock(short_resets):
    assert not failures(short_resets, "dac")


def test_resets_distance_after_every_relock(short_resets):
    assert not failures(short_resets, "registers", "write-to-read distance")


def test_resets_pins_in_reset(short_resets):
    assert not failures(short_resets, "pins")


def test_resets_dac_lanes_low_in_reset(short_resets):
    """Every change of a DAC lane or frame clock pin while clk_core is in reset, over both relocks and the window
    sweep's stops of one reference copy."""
    assert not failures(short_resets, "pins", "DAC lanes and frame clocks")


def test_resets_window_write_at_core_reset(short_resets):
    """A beam memory write whose host_cs_n rises 20 to 260 ns after the last ref_tx_clk edge lands or is counted in
    ACCESS_ERRORS, never both and never neither."""
    assert not failures(short_resets, "registers", "window write")


@pytest.mark.long(reason="104 relocks over eight boards")
@pytest.mark.parametrize("options", LONG_RESET_CASES, ids=lambda o: f"seed{o.seed}")
def test_resets_long(options):
    report = resets_run(options)
    assert not failures(report, "infrastructure")
    assert not failures(report, "reports")
    assert not failures(report, "dac")


def write_latency_log(case, plan, slip=None, distances=None, dac_slip=None):
    """A latency log as tb_resets writes it, for a release before the first reset and one after each."""
    idle = np.load(case / "idle.npy")
    frame_zero = 100000
    summary = dict(ended=1, script_errors=0, host_done=1, safe_level_errors=0, frame_clock_errors0=0,
                   frame_clock_errors1=0, frame_clock_words0=1000, frame_clock_words1=1000)
    events = [f"timeline {frame_zero - 15360} {frame_zero}"] + [f"summary {k} {v}" for k, v in summary.items()]
    (case / "events.txt").write_text("\n".join(events) + "\n")
    lines = []
    starts = [frame_zero - 5000] + [frame_zero + r["on"] + 300000 for r in plan["resets"]]
    for number, start in enumerate(starts, 1):
        lines.append(f"release {number} {start:.4f}")
        for j in range(resets.READS):
            samples = idle[(start - 7 + j) % scenario.SLOT].copy()
            if slip == number:
                samples[5] = idle[(start - 8 + j) % scenario.SLOT, 5]
            lines.append(f"read {number} {start + j + 0.3333:.4f} {scenario.adc_lines(samples[None])[0]}")
        cycles, samples = distances[number - 1] if distances else (4, 1)
        lines.append(f"distance {number} {cycles} {samples}")
        late = 1 / 6 if dac_slip == number else 0.0
        lines += [f"dac {number} {group} {start + 40.1234 + group / 12 + late:.4f}" for group in (0, 1)]
    (case / "latency.txt").write_text("\n".join(lines) + "\n")
    (case / "core_reset.txt").write_text(f"dac_levels {len(plan['resets']) + 1} 0 0\n")


def test_latency_check_passes_a_fixed_latency_and_sees_each_slip(tmp_path):
    plan = resets.build(resets.Options(resets=3), tmp_path)
    write_latency_log(tmp_path, plan)
    report = resets.check_case(tmp_path)
    assert report["passed"], [c for c in report["checks"] if not c["passed"]]
    assert report["figures"]["adc_latency_samples"] == [7.3333, 7.3333]

    write_latency_log(tmp_path, plan, slip=3)
    report = resets.check_case(tmp_path)
    failed = [c["name"] for c in report["checks"] if not c["passed"]]
    assert failed == ["ADC latency equal on all eight chains after every reset",
                      "ADC latency the same after every reset"], failed

    write_latency_log(tmp_path, plan, distances=[(10, 3), (8, 3), (11, 4), (10, 3)])
    report = resets.check_case(tmp_path)
    failed = [c["name"] for c in report["checks"] if not c["passed"]]
    assert failed == ["write-to-read distance in samples the same after every reset"], failed

    write_latency_log(tmp_path, plan, dac_slip=2)
    report = resets.check_case(tmp_path)
    failed = [c["name"] for c in report["checks"] if not c["passed"]]
    assert failed == [f"DAC group {group} word boundary on the same phase after every reset" for group in (0, 1)], failed


def write_sweep_log(case, plan, level_errors=0, both=(), neither=()):
    """A core_reset.txt as tb_resets writes it. Writes before the middle of the sweep land, the others are dropped
    and counted, except the indices in both and neither."""
    sweep = plan["sweep"]
    lines = []
    for index, stop in enumerate(sweep):
        landed = index < len(sweep) // 2
        if index in both:
            readback, delta = stop["new"], 1
        elif index in neither:
            readback, delta = stop["old"], 0
        else:
            readback, delta = (stop["new"], 0) if landed else (stop["old"], 1)
        if stop["address"] == 0:
            readback, delta = 0, 0
        lines.append(f"window {index} {stop['reference']} {stop['periods']} {stop['offset_ps'] / 1000:.1f} 160.0 1 "
                     f"3 {3 + delta} {stop['old']:08x} {stop['new']:08x} {readback:08x}")
    lines.append(f"sweep_done {len(sweep)}")
    lines += [f"dac_level 1234.5 {i % 4:02b} 0000" for i in range(min(level_errors, 20))]
    lines.append(f"dac_levels {len(plan['resets']) + len(sweep) + 1} {min(level_errors, 1)} {level_errors}")
    (case / "core_reset.txt").write_text("\n".join(lines) + "\n")


def test_core_reset_check_passes_a_clean_sweep_and_sees_each_fault(tmp_path):
    plan = resets.build(resets.Options(resets=1, window_writes=8, rx_stops=2), tmp_path)
    assert len(plan["sweep"]) == 10
    write_latency_log(tmp_path, plan)

    def failed():
        report = resets.check_case(tmp_path)
        return [c["name"] for c in report["checks"] if not c["passed"]]

    write_sweep_log(tmp_path, plan)
    assert failed() == []

    write_sweep_log(tmp_path, plan, level_errors=2)
    assert failed() == ["DAC lanes and frame clocks low while clk_core is in reset"]

    write_sweep_log(tmp_path, plan, both=[4])
    assert failed() == ["window write at a clk_core reset either lands or is counted"]

    write_sweep_log(tmp_path, plan, neither=[5])
    assert failed() == ["window write at a clk_core reset either lands or is counted"]

    (tmp_path / "core_reset.txt").write_text("sweep_done 10\n")
    assert "reset probe wrote its log" in failed()
