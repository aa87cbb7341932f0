"""fft_core against model/fft.py, word for word, in Verilator."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

from tests.unit.fft import fft_vectors

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb_fft"
SEED = 1
DOCUMENTED_LATENCY = 4162


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


@pytest.fixture(scope="module")
def bench():
    """Build the testbench once. Warnings stay non-fatal so that a port mismatch is reported by its own test."""
    sources = sorted(str(p) for p in (ROOT / "rtl" / "fft").glob("*.v"))
    assert sources, "no RTL in rtl/fft"
    sources.append(str(ROOT / "sim" / "ecp5" / "MULT18X18D.v"))
    objects = BUILD / "obj"
    objects.mkdir(parents=True, exist_ok=True)
    command = [tool("verilator"), "--binary", "-j", "2", "--timing", "-Wno-fatal", "--top-module", "tb_fft",
               f"-I{ROOT / 'rtl' / 'fft'}", "--Mdir", str(objects), "-o", "tb_fft",
               str(ROOT / "tests" / "unit" / "fft" / "tb_fft.v"), *sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (BUILD / "build.log").write_text(log)
    assert result.returncode == 0, log
    return objects / "tb_fft", log


def simulate(binary, arguments):
    result = subprocess.run([str(binary), *arguments], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def run_case(bench, name, seed=SEED, flip=None):
    result = fft_vectors.CASES[name](seed).finish()
    directory = BUILD / (name if flip is None else f"{name}_flipped")
    code, log = simulate(bench[0], fft_vectors.write(result, directory, flip=flip))
    (directory / "sim.log").write_text(log)
    return result, code, log


def assert_passed(code, log):
    verdicts = re.findall(r"^(PASS|FAIL) tb_fft\b.*$", log, re.MULTILINE)
    assert len(verdicts) == 1, "no result line from the testbench\n" + log[-3000:]
    assert code == 0 and verdicts[0] == "PASS", log[-3000:]


@pytest.mark.parametrize("name", sorted(fft_vectors.CASES))
def test_case(bench, name):
    """directed: impulses and tones. saturation: full-scale squares and -2^17. pilot_rate: the pilot at two
    slots in three cycles, symbols 4 and 5 and the zero flush at one per cycle. random: random masks and
    levels with stalls and framing errors. reset: resets in mid-symbol and in the drain, then a frame in the
    first cycle after release."""
    _, code, log = run_case(bench, name)
    assert_passed(code, log)


def test_random_other_seed(bench):
    _, code, log = run_case(bench, "random", seed=7)
    assert_passed(code, log)


def test_documented_latency(bench):
    """A frame's first and last outputs come 4,162 cycles after its first and last slots at one slot per cycle."""
    result, code, log = run_case(bench, "pilot_rate")
    assert_passed(code, log)
    firsts = [int(c) for c in re.findall(r"^first output at cycle (\d+)", log, re.MULTILINE)]
    lasts = [int(c) for c in re.findall(r"^last output at cycle (\d+)", log, re.MULTILINE)]
    frames = [f for f in result["frames"].values() if f.transform]
    assert len(firsts) == len(lasts) == len(frames) == 3, log[-3000:]

    # pilot at two slots in three cycles, then symbols 4 and 5 back to back
    pilot, symbol_4, symbol_5 = frames
    assert [last - f.last_cycle for last, f in zip(lasts, frames)] == [DOCUMENTED_LATENCY] * 3
    assert firsts[1] - symbol_4.first_cycle == DOCUMENTED_LATENCY
    assert firsts[2] - symbol_5.first_cycle == DOCUMENTED_LATENCY
    assert firsts[0] > pilot.first_cycle + DOCUMENTED_LATENCY


def test_ports_match_specification(bench):
    warnings = [line for line in bench[1].splitlines() if "port connection" in line]
    assert not warnings, "\n".join(warnings)


def test_bench_catches_one_flipped_word(bench):
    _, code, log = run_case(bench, "directed", flip=(5000, 3))
    assert re.search(r"^FAIL tb_fft\b", log, re.MULTILINE), log[-3000:]
    assert "data mismatches 1," in log, log[-3000:]
