"""fft_share against "Baseband core", section "FFT sharing", with the FFT cores' outputs from the vectors."""

import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

from tests.unit.share import share_vectors as vectors

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb_share"
BENCH = ROOT / "tests" / "unit" / "share" / "tb_share.v"
SOURCE = ROOT / "rtl" / "top" / "fft_share.v"
SEED = 1
WORKERS = 2

FOUR_STATE_CASE = "short"
CASES = sorted(vectors.CASES)

# The flush start and length have a test of their own, so that a flush fault does not hide the other checks.
SEPARATE = ("flush",)

VERDICT = re.compile(r"^(PASS|FAIL) tb_share\b.*$", re.MULTILINE)
COUNTS = re.compile(r"^counts: (.*)$", re.MULTILINE)
CHECKED = re.compile(r"^checked: (.*)$", re.MULTILINE)


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def generate(name, directory):
    command = [sys.executable, "-m", "tests.unit.share.share_vectors", name, str(directory), "--seed", str(SEED)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=180)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout.split()


def simulate(command, directory):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
        log, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        log, code = f"time-out after {error.timeout} s\n", -1
    (Path(directory) / "sim.log").write_text(log)
    return code, log


def fields(pattern, log, what):
    found = pattern.findall(log)
    assert len(found) == 1, f"no {what} line from the testbench\n" + log[-3000:]
    words = found[0].split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def counts(log):
    return fields(COUNTS, log, "counts")


def verdict(code, log):
    found = VERDICT.findall(log)
    assert len(found) == 1, "no result line from the testbench\n" + log[-3000:]
    return code == 0 and found[0] == "PASS"


def shared_checks(log):
    return {key: value for key, value in counts(log).items() if value and key not in SEPARATE}


def flag_misses(summary, trace):
    """Causes whose flag does not show within its window."""
    raised = {"collision": set(), "context_error": set()}
    for line in trace.splitlines():
        name, number = line.split()
        raised[name].add(int(number))
    return [f"{name} for line {line} not raised in lines {line} to {line + window - 1}"
            for name, line, window in summary["events"]
            if not any(line <= n < line + window for n in raised[name])]


@pytest.fixture(scope="module")
def bench():
    objects = BUILD / "obj"
    objects.mkdir(parents=True, exist_ok=True)
    assert SOURCE.is_file(), "rtl/top/fft_share.v is missing"
    command = [tool("verilator"), "--binary", "-j", str(WORKERS), "--timing", "--default-language", "1364-2005",
               "-Wno-fatal", "--top-module", "tb_share", "--Mdir", str(objects), "-o", "tb_share", str(BENCH),
               str(SOURCE)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (BUILD / "build.log").write_text(log)
    assert result.returncode == 0, log[-5000:]
    return objects / "tb_share", log


@pytest.fixture(scope="module")
def runs(bench):
    def run(name):
        directory = BUILD / name
        arguments = generate(name, directory)
        code, log = simulate([str(bench[0]), *arguments], directory)
        summary = json.loads((directory / "summary.json").read_text())
        return name, (code, log, directory, summary, arguments)

    with ThreadPoolExecutor(WORKERS) as pool:
        return dict(pool.map(run, CASES))


@pytest.mark.parametrize("name", CASES)
def test_case(runs, name):
    """traffic: a pilot, a calibration burst, a cut window and a downlink pass, with the masks changed in flushes
    and frames. queue: four entries of both directions in order, starts away from slot 0, a pop with the queue
    empty, a push with it full, a pop in the first cycle after a reset. priority: a precoded slot in a flush, in a
    receive slot, in the idle cycle of the receive pattern and before the flush starts, a receive slot in a flush.
    resets: rst_core in a receive frame, in a flush with outputs in flight and in a pass, slots and outputs
    offered during it, traffic in the first cycle after it. short: a cut window from power-up. Every slot at the
    core inputs, and every routed output with its context and data, one cycle after its cause."""
    code, log, _, _, _ = runs[name]
    failing = shared_checks(log)
    checked = fields(CHECKED, log, "checked")
    assert code == 0 and not failing, f"{failing}\n" + log[-5000:]
    assert checked["slots"] > 0 and checked["outputs"] > 0, checked


def test_flush(runs):
    """Zero slots from four cycles after the last receive slot to the end of the frame and one frame more, with
    the chain bit of the frame position, fft_mask and no inverse, in every case."""
    problems = []
    for name, (_, log, _, summary, _) in sorted(runs.items()):
        assert summary.get("flush_starts"), f"{name} has no flush"
        found = counts(log)["flush"]
        if found:
            shown = "\n".join(line for line in log.splitlines() if " flush: " in line)
            problems.append(f"{name}: {found} lines differ, flushes (line, position, slots) "
                            f"{summary['flush_starts']}\n{shown}")
    assert not problems, "\n".join(problems)


@pytest.mark.parametrize("name", CASES)
def test_flags(runs, name):
    """collision in the line of its precoded slot, context_error within two lines of its pop or push."""
    _, _, directory, summary, _ = runs[name]
    misses = flag_misses(summary, (directory / "trace.txt").read_text())
    assert not misses, "\n".join(misses)


def test_flag_check_catches_a_misplaced_flag(runs):
    """The flag comparison reports a context_error that comes ten lines before its window."""
    _, _, directory, summary, _ = runs["queue"]
    assert summary["events"]
    moved = dict(summary, events=[[name, line + 10, window] for name, line, window in summary["events"][:1]])
    assert len(flag_misses(moved, (directory / "trace.txt").read_text())) == 1


def test_ports_match_specification(bench):
    warnings = [line for line in bench[1].splitlines() if re.search(r"PIN|[Pp]ort connection", line)]
    assert not warnings, "\n".join(warnings)


# One expected bit flipped in each group of checks, at the first line that checks the field
FLIPS = {
    "slot": ("core_re", 1, 5, False),
    "scale": ("core_scale", 3, 0, False),
    "flush": ("core_chain", 2, 0, True),
    "route": ("forward_valid", 0, 0, False),
    "context": ("forward_mask", 0, 2, False),
    "data": ("frame_bin", 3, 10, False),
    "flag": ("collision", 0, 0, False),
}


def first_checked(care_lines, name, lane, flush):
    shift, width = vectors.RESULT_FIELDS[name]
    mask = ((1 << width) - 1) << (shift + lane * width)
    for number, text in enumerate(care_lines):
        care = int(text, 16)
        if care & mask and bool(care >> vectors.RESULT_BITS & 1) == flush:
            return number, shift + lane * width
    raise AssertionError(f"no line checks {name} lane {lane}")


@pytest.mark.parametrize("group", sorted(FLIPS))
def test_bench_catches_one_flipped_bit(runs, bench, group, tmp_path):
    code, log, directory, _, arguments = runs[FOUR_STATE_CASE]
    name, lane, bit, flush = FLIPS[group]
    number, position = first_checked((directory / "care.hex").read_text().split(), name, lane, flush)
    expected = (directory / "expected.hex").read_text().split()
    width = len(expected[number])
    expected[number] = f"{int(expected[number], 16) ^ (1 << (position + bit)):0{width}x}"
    (tmp_path / "expected.hex").write_text("\n".join(expected) + "\n")
    flipped = [f"+expected={tmp_path / 'expected.hex'}" if a.startswith("+expected=") else
               f"+trace={tmp_path / 'trace.txt'}" if a.startswith("+trace=") else a for a in arguments]
    flipped_code, flipped_log = simulate([str(bench[0]), *flipped], tmp_path)
    before, after = counts(log), counts(flipped_log)
    assert not verdict(flipped_code, flipped_log), flipped_log[-3000:]
    if group in SEPARATE:
        assert after[group] >= 1, after
    else:
        assert after[group] == before[group] + 1, (before, after)
    assert {k: v for k, v in after.items() if k != group} == {k: v for k, v in before.items() if k != group}


def test_four_state(runs):
    """Icarus from power-up: no unknown valid output or flag after the first reset edge, and the short case
    matches apart from the separate flush test."""
    directory = BUILD / "icarus"
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / "tb_share.vvp"
    compile_command = [tool("iverilog"), "-g2005", "-s", "tb_share", "-Ptb_share.MAX_CYCLES=16384", "-o", str(image),
                       str(BENCH), str(SOURCE)]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr

    arguments = generate(FOUR_STATE_CASE, directory)
    code, log = simulate([tool("vvp"), "-n", str(image), *arguments], directory)
    found = counts(log)
    assert found["unknown"] == 0 and found["reset"] == 0, log[-3000:]
    assert code == 0 and not shared_checks(log), log[-3000:]
