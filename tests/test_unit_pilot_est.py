"""pilot_est against model/pilot_est.py and model/calibration.py, word for word, in Verilator and Icarus."""

import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

from tests.unit.pilot_est import pilot_est_vectors

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb_pilot_est"
BENCH = ROOT / "tests" / "unit" / "pilot_est" / "tb_pilot_est.v"
SEED = 1
WORKERS = 2

LAST_WRITE_LATENCY = 1154
FIRST_GROUP_LATENCY = 54

FOUR_STATE_CASE = "four_state"
CASES = sorted(name for name in pilot_est_vectors.CASES if name != FOUR_STATE_CASE)

VERDICT = re.compile(r"^(PASS|FAIL) tb_pilot_est\b.*$", re.MULTILINE)
COUNTS = re.compile(r"^counts: (.*)$", re.MULTILINE)

# Counts checked by a test of their own, so that one fault does not hide the others
SEPARATE = ("done_fall",)


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def sources():
    files = sorted(str(p) for p in (ROOT / "rtl" / "pilot_est").glob("*.v"))
    assert any(f.endswith("/pilot_est.v") for f in files), "rtl/pilot_est/pilot_est.v is missing"
    return files


def generate(name, directory, flip=None):
    command = [sys.executable, "-m", "tests.unit.pilot_est.pilot_est_vectors", name, str(directory),
               "--seed", str(SEED)]
    if flip is not None:
        command += ["--flip", *(str(v) for v in flip)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout.split()


def simulate(command, directory):
    """Run a simulation from the repository root, where the RTL finds its ROM files."""
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
        log, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        log, code = f"time-out after {error.timeout} s\n", -1
    (Path(directory) / "sim.log").write_text(log)
    return code, log


def counts(log):
    found = COUNTS.findall(log)
    assert len(found) == 1, "no counts line from the testbench\n" + log[-3000:]
    words = found[0].split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def verdict(code, log):
    found = VERDICT.findall(log)
    assert len(found) == 1, "no result line from the testbench\n" + log[-3000:]
    return code == 0 and found[0] == "PASS"


@pytest.fixture(scope="module")
def bench():
    objects = BUILD / "obj"
    objects.mkdir(parents=True, exist_ok=True)
    command = [tool("verilator"), "--binary", "-j", str(WORKERS), "--timing", "--default-language", "1364-2005",
               "-Wno-fatal", "--top-module", "tb_pilot_est", "--Mdir", str(objects), "-o", "tb_pilot_est",
               str(BENCH), *sources()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (BUILD / "build.log").write_text(log)
    assert result.returncode == 0, log[-5000:]
    return objects / "tb_pilot_est", log


@pytest.fixture(scope="module")
def runs(bench):
    """Every Verilator case, two at a time: name -> (exit code, log, summary)."""
    def run(name):
        directory = BUILD / name
        arguments = generate(name, directory)
        code, log = simulate([str(bench[0]), *arguments], directory)
        summary = json.loads((directory / "summary.json").read_text())
        return name, (code, log, summary)

    with ThreadPoolExecutor(WORKERS) as pool:
        return dict(pool.map(run, CASES))


@pytest.mark.parametrize("name", CASES)
def test_case(runs, name):
    """pilots: every level, mask, edge and idle pattern, a deferred swap and an ignored request. most_negative:
    -2^17 bins. stream_errors: cores out of step and a missing chain 0. resets: rst_core in a pilot, its writes,
    accesses, a pending swap, a window and a solve. reset_inputs: every input during reset. reset_boundary: a
    boundary in a reset cycle. stray_outputs: outputs before the first start. calibration, calibration_edges:
    windows against the model solve. abort: a pilot during the solve. window_cut: windows cut in a zero-filled burst
    and between bursts, and one opened over another, each next window solved from its own bursts."""
    code, log, _ = runs[name]
    verdict(code, log)
    assert code == 0, log[-3000:]
    found = counts(log)
    failing = {key: value for key, value in found.items() if value and key not in SEPARATE}
    assert not failing, f"{failing}\n" + log[-5000:]


def test_hc_done_falls_with_next_pilot(runs):
    """hc_done falls when the next pilot's first output arrives."""
    late = {name: counts(log)["done_fall"] for name, (_, log, _) in runs.items()}
    assert not any(late.values()), f"cycles with hc_done still high after a pilot started: {late}"


def test_latency(runs):
    """1,154 cycles from the last FFT output to the last Hc write and 54 from a group's last bin to its exponent
    write, for every pilot without idle cycles. A cycle here is the clock period in which a value is on the port."""
    _, log, summary = runs["pilots"]
    written = {int(m[0]): [int(v) for v in m[1:]] for m in re.findall(
        r"^pilot (\d+): first exponent at cycle (-?\d+), first word at cycle (-?\d+), "
        r"last word at cycle (-?\d+), done at cycle (-?\d+)", log, re.MULTILINE)}
    measured = []
    for pilot in summary["pilots"]:
        if pilot["gaps"] or pilot["tag"] not in written:
            continue
        first_exponent, _, last_word, done = written[pilot["tag"]]
        measured.append((pilot["tag"], last_word - pilot["last"], first_exponent - pilot["first_group"],
                         done - last_word))
    assert len(measured) >= 3, log[-3000:]
    expected = (LAST_WRITE_LATENCY, FIRST_GROUP_LATENCY, 1)
    wrong = [m for m in measured if m[1:] != expected]
    assert not wrong, f"(pilot, last write, first group, done) {wrong}, expected {expected}"


def test_solve_time(runs):
    """Each good window's result comes within the 81,384 cycles between the last burst and the next pilot."""
    times = []
    for name in ("calibration", "calibration_edges", "resets"):
        _, log, summary = runs[name]
        events = [int(c) for c in re.findall(r"^calibration (?:ok|failed) at cycle (\d+)", log, re.MULTILINE)]
        windows = [w for w in summary["windows"] if not w["aborted"]]
        assert len(events) == len(windows), (name, events, windows)
        times += [(name, event - window["last_burst"]) for event, window in zip(events, windows)]
    slow = [t for t in times if not 0 < t[1] <= pilot_est_vectors.SOLVE_BUDGET]
    assert not slow, f"solve times {times}"


def test_ports_match_specification(bench):
    warnings = [line for line in bench[1].splitlines() if line.startswith("%Warning")]
    assert not warnings, "\n".join(warnings)


def test_bench_catches_one_flipped_word(bench):
    directory = BUILD / "flipped"
    arguments = generate(FOUR_STATE_CASE, directory, flip=(0, 1234, 5))
    code, log = simulate([str(bench[0]), *arguments], directory)
    assert not verdict(code, log), log[-3000:]
    assert counts(log)["data"] == 1, log[-3000:]


def test_four_state():
    """Icarus from configuration: no unknown control output after the first reset, and the pilot matches."""
    directory = BUILD / "icarus"
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / "tb_pilot_est.vvp"
    compile_command = [tool("iverilog"), "-g2005", "-s", "tb_pilot_est", "-Ptb_pilot_est.MAX_LINES=16384",
                       "-Ptb_pilot_est.MAX_PILOTS=2", "-o", str(image), str(BENCH), *sources()]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr

    arguments = generate(FOUR_STATE_CASE, directory)
    code, log = simulate([tool("vvp"), "-n", str(image), *arguments], directory)
    passed = verdict(code, log)
    assert counts(log)["unknown"] == 0, log[-3000:]
    assert passed, log[-3000:]
