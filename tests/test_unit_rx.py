"""The receive lanes against their specification, with the project's clocking, reset and I/O models, in Verilator."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb_rx"
BENCH = ROOT / "tests" / "unit" / "rx" / "tb_lvds_rx.sv"
VERDICT = re.compile(r"^(PASS|FAIL) tb_lvds_rx\b.*$", re.MULTILINE)
MODELS = ["ECLKBRIDGECS", "ECLKSYNCB", "CLKDIVF", "FD1S3AX", "ILVDS", "DELAYF", "IDDRX2F"]

# Each row is one board: a seed, the skew of the rx marker against the tx
# marker in ps, and the case's own settings. copy_lanes=1 trains only the two
# frame clocks, which keeps a reset round to about two seconds.
CASES = [
    ("resets", 11, 1000, ["+rounds=10", "+copy_lanes=1"]),
    ("resets", 12, 1800, ["+rounds=10", "+copy_lanes=1"]),
    ("resets", 13, 500, ["+rounds=3"]),
    ("resets", 14, -1000, ["+rounds=3", "+copy_lanes=1"]),
    ("release_phase", 15, 1000, ["+copy_lanes=1"]),
    ("distance", 16, 700, ["+copy_lanes=1"]),
    ("drops", 17, 700, ["+copy_lanes=1"]),
    ("word_cut", 18, 1000, ["+copy_lanes=1"]),
    ("word_end", 19, 1000, ["+copy_lanes=1"]),
    ("lanes", 20, 1000, []),
    ("phase_error", 21, 1000, []),
    ("frame_clock_fault", 22, 1000, ["+copy_lanes=1"]),
]
LONG_CASES = [
    ("resets", 31, 1000, ["+rounds=100"]),
    ("resets", 32, 1800, ["+rounds=100"]),
    ("resets", 33, 200, ["+rounds=100", "+copy_lanes=1"]),
    ("resets", 34, 1000, ["+rounds=10", "+copy_lanes=1", "+slot=15360"]),
]
SKEW_SWEEP = [-3000, -2000, -1000, -500, -100, 0, 100, 500, 1000, 2000, 3000]


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


@pytest.fixture(scope="module")
def bench():
    sources = sorted(str(p) for p in (ROOT / "rtl" / "rx").glob("*.v"))
    assert any(p.endswith("lvds_rx.v") for p in sources), "rtl/rx/lvds_rx.v is missing"
    sources += sorted(str(p) for p in (ROOT / "rtl" / "common").glob("*.v"))
    sources += [str(ROOT / p) for p in ("rtl/regs/cdc_bundle.v", "rtl/clocking/edge_clock.v",
                                        "rtl/clocking/reset_sequencer.v", "rtl/io/lvds_rx_lane.v")]
    sources += [str(ROOT / "sim" / "ecp5" / f"{m}.v") for m in MODELS]
    objects = BUILD / "obj"
    objects.mkdir(parents=True, exist_ok=True)
    command = [tool("verilator"), "--binary", "--timing", "-j", "2", "-O3", "--x-assign", "fast", "--x-initial",
               "fast", "-CFLAGS", "-O2", "-Wno-fatal", "-Wno-WIDTH", "-Wno-INITIALDLY", "-Wno-ZERODLY",
               "--top-module", "tb_lvds_rx", "+define+SIM_SYNC_JITTER", "--Mdir", str(objects), "-o",
               "tb_lvds_rx", str(BENCH), *sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    log = result.stdout + result.stderr
    (BUILD / "build.log").write_text(log)
    assert result.returncode == 0, log[-5000:]
    return objects / "tb_lvds_rx", log


def simulate(bench, name, seed, skew, extra=(), label=""):
    directory = BUILD / f"{name}_{seed}{label}"
    directory.mkdir(parents=True, exist_ok=True)
    command = [str(bench[0]), f"+case={name}", f"+seed={seed}", f"+skew_ps={skew}", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800, cwd=directory)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    return result.returncode, log


def assert_passed(code, log):
    verdicts = VERDICT.findall(log)
    assert len(verdicts) == 1, "no result line from the testbench\n" + log[-3000:]
    assert code == 0 and verdicts[0] == "PASS", log[-6000:]


@pytest.mark.parametrize("name, seed, skew, extra", CASES, ids=[f"{c[0]}-{c[1]}" for c in CASES])
def test_case(bench, name, seed, skew, extra):
    """resets: DR-3 and DR-14, rounds of PLL lock loss with divider restarts, rst_rx alone, rst_core alone, rst_rx
    released in a chosen marker phase and slot timing jumps, each at a random point of the slot. Every chain's
    latency must stay put, or the distance check must flag it. release_phase: rst_rx released in each sclk_rx
    cycle of a marker period. distance: a stored distance one off mutes data and not the capture. drops: refused
    FFT slots are counted. word_cut: WORD_END = (3 - WORD_CUT - m) mod 12 and MARGIN_LOW. word_end: DR-11, a
    cut leaving WORD_END 2 and a divider in the other phase. lanes: trained data lanes one bit off their frame
    clock and a stuck lane. phase_error: rx_phase_chosen against the other phase. frame_clock_fault: adc_fclk 0 held
    low from power-up keeps rx_ready and released low through and after training, then trains clean."""
    code, log = simulate(bench, name, seed, skew, extra)
    assert_passed(code, log)


@pytest.mark.long
@pytest.mark.parametrize("name, seed, skew, extra", LONG_CASES, ids=[f"{c[0]}-{c[1]}" for c in LONG_CASES])
def test_long(bench, request, name, seed, skew, extra):
    if "long" not in (request.config.getoption("markexpr") or ""):
        pytest.skip("waiver: long variant, run with python3 -m pytest tests/test_unit_rx.py -m long")
    code, log = simulate(bench, name, seed, skew, extra)
    assert_passed(code, log)


@pytest.mark.long
@pytest.mark.parametrize("skew", SKEW_SWEEP)
def test_long_skew_sweep(bench, request, skew):
    """Six releases of rst_rx at each skew, with the SAMPLES of every measurement logged."""
    if "long" not in (request.config.getoption("markexpr") or ""):
        pytest.skip("waiver: long variant, run with python3 -m pytest tests/test_unit_rx.py -m long")
    code, log = simulate(bench, "release_phase", 40, skew, ["+copy_lanes=1"], label=f"_skew_{skew}")
    assert_passed(code, log)


def test_ports_match_specification(bench):
    warnings = [line for line in bench[1].splitlines() if re.search(r"PIN(MISSING|NOTFOUND)|port connection", line)]
    assert not warnings, "\n".join(warnings)


def test_bench_catches_one_chain_a_sample_late(bench):
    """An ADC model that sends chain 3 one sample late must fail on that chain's latency."""
    code, log = simulate(bench, "release_phase", 15, 1000, ["+copy_lanes=1", "+late_chain=3"], label="_late_chain")
    verdict = VERDICT.search(log)
    assert verdict and verdict.group(1) == "FAIL", log[-3000:]
    assert "chain 3 latency" in log, log[-3000:]
