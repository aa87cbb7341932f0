"""The frame timing unit against its specification and model/frame.py, in Verilator."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

from model import frame

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb_timing"
BENCH = ROOT / "tests" / "unit" / "timing" / "tb_timing.sv"
VERDICT = re.compile(r"^(PASS|FAIL) tb_timing\b.*$", re.MULTILINE)

# PPS_OFFSET 307,199 runs with one PPS edge per two frames, because with one
# per frame the offset count would end on the next edge.
CASES = [
    ("frames", 1, [], 1),
    ("frames", 2, [], 1),
    ("fronthaul", 3, [], 1),
    ("pps", 4, [], 1),
    ("pps_offset", 5, ["+pps_offset=0"], 1),
    ("pps_offset", 6, ["+pps_offset=307199"], 2),
    ("supervisor", 7, [], 1),
    ("resets", 8, [], 1),
    ("phase_error", 9, ["+phase_mismatch=1"], 1),
    ("calibration_hold", 10, [], 1),
    ("calibration_cut", 11, [], 1),
    ("calibration_realign", 12, ["+pps_offset=0"], 1),
]
LONG_CASES = [(name, seed) for seed in range(20, 30) for name in ("frames", "fronthaul", "pps", "resets")]


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def write_tables(directory, corrupt=None):
    """Table words and capture window starts of a normal and a calibration frame, slot-major, with a closing entry.

    A window starts at the symbol's cyclic prefix length for a pilot and a calibration burst, as
    frame.symbol_window places it, and 0 marks a symbol without a window."""
    directory.mkdir(parents=True, exist_ok=True)
    words = frame.table_words(False) + frame.table_words(True)
    starts = []
    for calibration in (False, True):
        for slot in frame.frame_table(calibration):
            for symbol, entry in enumerate(slot):
                captured = entry.use in (frame.PILOT, frame.CAL_BURST)
                starts.append(frame.symbol_window(symbol)[0] - frame.SYMBOL_START[symbol] if captured else 0)
    if corrupt is not None:
        words[corrupt] ^= 0x0001
    (directory / "table.hex").write_text("".join(f"{w:04x}\n" for w in words + [0xBEEF]))
    (directory / "windows.hex").write_text("".join(f"{s:03x}\n" for s in starts + [0xBEE]))
    return directory / "table.hex", directory / "windows.hex"


@pytest.fixture(scope="module")
def bench():
    """Two builds, one PPS edge per frame and one per two frames, compiled side by side."""
    sources = sorted(str(p) for p in (ROOT / "rtl" / "timing").glob("*.v"))
    sources += sorted(str(p) for p in (ROOT / "rtl" / "common").glob("*.v"))
    assert any(p.endswith("timing.v") for p in sources), "rtl/timing/timing.v is missing"
    verilator = tool("verilator")
    builds = {}
    for frames in (1, 2):
        objects = BUILD / f"obj_{frames}"
        objects.mkdir(parents=True, exist_ok=True)
        command = [verilator, "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-WIDTH", "-Wno-INITIALDLY",
                   "-Wno-ZERODLY", "--top-module", "tb_timing", f"-GFRAMES_PER_PPS={frames}",
                   "+define+SIM_SYNC_JITTER", "--Mdir", str(objects), "-o", "tb_timing", str(BENCH),
                   str(ROOT / "sim" / "ecp5" / "FD1S3AX.v"), *sources]
        builds[frames] = (objects / "tb_timing", subprocess.Popen(command, stdout=subprocess.PIPE,
                                                                   stderr=subprocess.STDOUT, text=True))
    logs = {}
    for frames, (binary, process) in builds.items():
        log = process.communicate(timeout=900)[0]
        (BUILD / f"build_{frames}.log").write_text(log)
        assert process.returncode == 0, log[-5000:]
        logs[frames] = log
    return {frames: binary for frames, (binary, _) in builds.items()}, logs[1]


def simulate(bench, name, seed, extra=(), corrupt=None, frames_per_pps=1, label=""):
    directory = BUILD / f"{name}_{seed}{label}"
    table, windows = write_tables(directory, corrupt)
    command = [str(bench[0][frames_per_pps]), f"+case={name}", f"+seed={seed}", f"+table={table}",
               f"+windows={windows}", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    return result.returncode, log


def assert_passed(code, log):
    verdicts = VERDICT.findall(log)
    assert len(verdicts) == 1, "no result line from the testbench\n" + log[-3000:]
    assert code == 0 and verdicts[0] == "PASS", log[-6000:]


@pytest.mark.parametrize("name, seed, extra, frames_per_pps", CASES, ids=[f"{c[0]}-{c[1]}" for c in CASES])
def test_case(bench, name, seed, extra, frames_per_pps):
    """frames: counters, table fields, capture windows, T/R, PA and DAC enables, beam bus and generations over
    three normal frames and a calibration frame. fronthaul: frames stopped at random points, keep-alives at
    125 us with and without one lost. pps: edges inside and outside the window, a missed edge and a moved one.
    pps_offset: PPS_OFFSET at 0 and 307,199. supervisor: steps in order, lock loss, stopped and drifting
    clk_core, rst_osc. resets: rst_core alone in mid-traffic with a window access in the first cycle after.
    phase_error: a divider phase other than tx_phase_chosen. calibration_hold: a request held from before the first
    PPS edge, then over a frame boundary by MUTE_FORCE, rx_ready low, the permit low and a fronthaul loss.
    calibration_cut: two causes in one window give one calibration_cut and the window again in the next frame, a
    cause after slot 5 gives none, and one held over the next boundary delays the window a frame. calibration_realign:
    a lost edge and a realignment in the window give one calibration_cut."""
    code, log = simulate(bench, name, seed, extra, frames_per_pps=frames_per_pps)
    assert_passed(code, log)


@pytest.mark.long
@pytest.mark.parametrize("name, seed", LONG_CASES, ids=[f"{c[0]}-{c[1]}" for c in LONG_CASES])
def test_long(bench, request, name, seed):
    if "long" not in (request.config.getoption("markexpr") or ""):
        pytest.skip("waiver: long variant, run with python3 -m pytest tests/test_unit_timing.py -m long")
    code, log = simulate(bench, name, seed)
    assert_passed(code, log)


def test_ports_match_specification(bench):
    warnings = [line for line in bench[1].splitlines() if re.search(r"PIN(MISSING|NOTFOUND)|port connection", line)]
    assert not warnings, "\n".join(warnings)


def test_bench_catches_one_changed_table_word(bench):
    """A model table with one transmit-mask bit flipped (slot 5, symbol 4) must fail."""
    code, log = simulate(bench, "frames", 1, corrupt=5 * 7 + 4, label="_changed_word")
    assert VERDICT.search(log) and VERDICT.search(log).group(1) == "FAIL", log[-3000:]
    assert "the model's word is" in log, log[-3000:]


def test_bench_catches_a_held_compare_off_by_one(bench):
    """A reference PPS window one sample wider than the held setting must fail the check of the held compares."""
    code, log = simulate(bench, "pps", 1, ["+held_window_skew=1"], label="_held_window_skew")
    assert VERDICT.search(log) and VERDICT.search(log).group(1) == "FAIL", log[-3000:]
    assert "held PPS compares in phase 2" in log, log[-3000:]


def test_bench_catches_a_moved_tr_edge(bench):
    """Expecting the T/R edge at guard offset 40 instead of 48 must fail."""
    code, log = simulate(bench, "frames", 1, ["+tr_offset=40"], label="_tr_offset_40")
    assert VERDICT.search(log) and VERDICT.search(log).group(1) == "FAIL", log[-3000:]
    assert "tr_tx" in log, log[-3000:]


@pytest.fixture(scope="module")
def four_state():
    """The same testbench in Icarus, where an unknown value stays unknown."""
    sources = sorted(str(p) for p in (ROOT / "rtl" / "timing").glob("*.v"))
    sources += sorted(str(p) for p in (ROOT / "rtl" / "common").glob("*.v"))
    directory = BUILD / "icarus"
    directory.mkdir(parents=True, exist_ok=True)
    command = [tool("iverilog"), "-g2012", "-DSIM_SYNC_JITTER", "-s", "tb_timing", "-o",
               str(directory / "tb_timing.vvp"), str(BENCH), str(ROOT / "sim" / "ecp5" / "FD1S3AX.v"), *sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return directory / "tb_timing.vvp"


def simulate_four_state(four_state, seed, extra=(), label=""):
    directory = BUILD / f"x_check_{seed}{label}"
    table, windows = write_tables(directory)
    command = [tool("vvp"), "-n", str(four_state), "+case=x_check", f"+seed={seed}", f"+table={table}",
               f"+windows={windows}", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    return result.returncode, log


def test_no_unknown_control_output_after_reset(four_state):
    """Configuration, rst_osc and rst_core, PPS acquisition and the first pilot in Icarus: every control output and
    the supervisor's outputs are known in each cycle after their domain's reset ends."""
    code, log = simulate_four_state(four_state, 3)
    assert_passed(code, log)


def test_four_state_run_catches_an_unknown_beam_word(four_state):
    """An unknown word written into the data beam set must show up on beam_data and fail the run."""
    code, log = simulate_four_state(four_state, 3, ["+x_input=1"], label="_unknown_word")
    verdict = VERDICT.search(log)
    assert verdict and verdict.group(1) == "FAIL", log[-3000:]
    assert "unknown control output" in log, log[-3000:]

