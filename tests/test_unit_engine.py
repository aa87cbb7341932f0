"""weight_engine against model/engine.py, word for word and cycle for cycle, in Verilator."""

import re
import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from model import precoder
from tests.model import lost_terminal
from tests.unit.engine import engine_vectors

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb_engine"
SEED = 1
TARGET_CYCLES = 6200
DOCUMENTED_CYCLES = 5684

PASS_LINE = re.compile(r"^pass (\d+) bank \d mask \w beta (\d+) floor (\d+): last status at cycle (-?\d+), "
                       r"busy low at (-?\d+), pass_cycles (\d+)", re.MULTILINE)
COUNT_LINE = re.compile(r"^pass (\d+) counts: floored (\d+) (\d+) (\d+) (\d+), saturated (\d+), empty (\d+)",
                        re.MULTILINE)


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


@pytest.fixture(scope="module")
def bench():
    sources = sorted(str(p) for p in (ROOT / "rtl" / "engine").glob("*.v"))
    sources += sorted(str(p) for p in (ROOT / "rtl" / "common").glob("*.v"))
    assert any(p.endswith("weight_engine.v") for p in sources), "rtl/engine/weight_engine.v is missing"
    objects = BUILD / "obj"
    objects.mkdir(parents=True, exist_ok=True)
    command = [tool("verilator"), "--binary", "-j", "2", "--timing", "-Wno-fatal", "--top-module", "tb_engine",
               f"-I{ROOT / 'rtl' / 'engine'}", "--Mdir", str(objects), "-o", "tb_engine",
               str(ROOT / "tests" / "unit" / "engine" / "tb_engine.v"), *sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    log = result.stdout + result.stderr
    (BUILD / "build.log").write_text(log)
    assert result.returncode == 0, log[-5000:]
    return objects / "tb_engine", log


_logs = {}


def simulate(bench, name, passes, flip=None):
    directory = BUILD / name
    arguments = engine_vectors.write(passes, directory, flip=flip)
    result = subprocess.run([str(bench[0]), *arguments], capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    return result.returncode, log


def run_once(bench, name):
    if name not in _logs:
        _logs[name] = simulate(bench, name, engine_vectors.RUNS[name](SEED))
    return _logs[name]


def assert_passed(code, log):
    verdicts = re.findall(r"^(PASS|FAIL) tb_engine\b.*$", log, re.MULTILINE)
    assert len(verdicts) == 1, "no result line from the testbench\n" + log[-3000:]
    assert code == 0 and verdicts[0] == "PASS", log[-5000:]


def pass_counts(log):
    return {int(m[0]): [int(v) for v in m[1:]] for m in COUNT_LINE.findall(log)}


@pytest.mark.parametrize("name", sorted(engine_vectors.RUNS))
def test_pass(bench, name):
    """unequal_power: users 0 to 20 dB down, an empty group, stray starts while busy. near_singular: DR-8
    pairs at beta 0 and 1, floors 0 and 16. full_scale: the DR-9 mantissas. faded_user: one user faded in
    a third of the groups. every_mask: all 16 masks with data left in the inactive columns. lost_terminal:
    channels of a slot in which one user's pilot fell 60 dB, at 40 and 30 dB pilot SNR and at floors 128
    and 16."""
    code, log = run_once(bench, name)
    assert_passed(code, log)


def test_near_singular_floors_only_the_pair(bench):
    """DR-8 at a floor of 16: no clipped rail, and only user 1 of the pair is floored."""
    code, log = run_once(bench, "near_singular")
    counts = pass_counts(log)
    settings = {int(m[0]): (int(m[1]), int(m[2])) for m in PASS_LINE.findall(log)}
    floor_16 = [number for number, (_, floor) in settings.items() if floor == 16]
    assert len(floor_16) == 6, log[-3000:]
    for number in floor_16:
        floored, saturated = counts[number][:4], counts[number][4]
        assert saturated == 0, f"pass {number}: {saturated} clipped rails"
        assert floored[0] == floored[2] == floored[3] == 0 and floored[1] > 0, f"pass {number}: floored {floored}"


def test_faded_user_floors_only_that_user(bench):
    code, log = run_once(bench, "faded_user")
    counts = pass_counts(log)
    assert len(counts) == 2, log[-3000:]
    for number, values in counts.items():
        floored = values[:4]
        assert floored[0] == floored[1] == floored[3] == 0 and floored[2] > 0, f"pass {number}: floored {floored}"


def rtl_words(name, number):
    """Weights (groups, 8, 4, 2), e_w and floored bits (groups, 4) as the engine wrote them in a pass."""
    directory = BUILD / name
    words = [int(line, 16) for line in (directory / f"rtl_w_{number}.hex").read_text().split()]
    status = np.array([int(line, 16) for line in (directory / f"rtl_status_{number}.hex").read_text().split()])
    assert len(words) == 32 * engine_vectors.GROUPS and len(status) == engine_vectors.GROUPS
    rails = np.array([[word >> 18, word & 0x3FFFF] for word in words], dtype=np.int64)
    rails = np.where(rails >= 1 << 17, rails - (1 << 18), rails)
    e_w = np.where(status & 0x200, (status & 0x3FF) - 1024, status & 0x3FF)
    floored = (status[:, None] >> (10 + np.arange(4))) & 1
    return rails.reshape(engine_vectors.GROUPS, 8, 4, 2), e_w, floored.astype(bool)


@pytest.mark.parametrize("name", ["lost_terminal", "lost_terminal_low_snr", "lost_terminal_low_floor"])
def test_lost_terminal_floors_only_that_user(bench, name):
    """From the engine's own words: a user whose pilot fell 60 dB is floored in every group at the floor
    under test and at 2,048, no other user is floored, and no group exceeds a TX_SCALE two above the
    median e_w of the slot before the loss. The pilots are at 40 dB SNR, and at the channel model's 30 dB
    in the low_snr and low_floor runs. The floor under test is the recommended 128, and 16 in the
    low_floor run."""
    code, log = run_once(bench, name)
    passes = engine_vectors.RUNS[name](SEED)
    counts = pass_counts(log)
    assert len(counts) == len(passes), log[-3000:]

    _, e_w, floored = rtl_words(name, 0)
    assert not floored.any(), f"before the loss: floored {floored.sum(axis=0).tolist()}"
    tx_scale = int(np.median(e_w)) + lost_terminal.HEADROOM

    problems = []
    for number, item in enumerate(passes[1:], start=1):
        lost = (number - 1) % engine_vectors.USERS
        w, e_w, floored = rtl_words(name, number)
        expected = [engine_vectors.GROUPS if k == lost else 0 for k in range(engine_vectors.USERS)]
        _, zeroed = precoder.alignment(w, e_w, None, tx_scale)
        at_floor = item.floor != lost_terminal.LARGE_FLOOR
        if at_floor and (floored.sum(axis=0).tolist() != expected or counts[number][:4] != expected):
            problems.append(f"pass {number} floor {item.floor}, user {lost} lost: status words floored "
                            f"{floored.sum(axis=0).tolist()}, count ports {counts[number][:4]}")
        if not floored[:, lost].all() or zeroed.any():
            problems.append(f"pass {number} floor {item.floor}, user {lost} lost: floored in "
                            f"{int(floored[:, lost].sum())} groups, {int(zeroed.sum())} groups above "
                            f"TX_SCALE {tx_scale}")
    assert not problems, "\n".join(problems)
    assert_passed(code, log)


def test_cycle_count(bench):
    """The last status word of a pass comes 5,684 cycles after start, inside the 6,200-cycle target."""
    code, log = run_once(bench, "unequal_power")
    assert_passed(code, log)
    rows = PASS_LINE.findall(log)
    assert len(rows) == 3, log[-3000:]
    for row in rows:
        last_status, busy_low, pass_cycles = int(row[3]), int(row[4]), int(row[5])
        assert last_status == pass_cycles == DOCUMENTED_CYCLES
        assert busy_low == DOCUMENTED_CYCLES + 2
        assert last_status <= TARGET_CYCLES


@pytest.mark.parametrize("point", list(engine_vectors.RESET_POINTS))
def test_reset_then_start(bench, point):
    """A reset at the point abandons the pass, and a start in the first cycle after it gives an exact pass."""
    code, log = simulate(bench, f"reset_{point}", engine_vectors.run_reset(SEED, point))
    assert_passed(code, log)


@pytest.mark.parametrize("point", ["first_burst", "last_burst"])
def test_reset_then_start_other_bank(bench, point):
    code, log = simulate(bench, f"reset_{point}_bank", engine_vectors.run_reset(SEED, point, switch_bank=True))
    assert_passed(code, log)


def test_bench_catches_one_flipped_word(bench):
    code, log = simulate(bench, "flipped", engine_vectors.run_faded_user(SEED)[:1], flip=(0, 1234, 5))
    assert re.search(r"^FAIL tb_engine\b", log, re.MULTILINE), log[-3000:]
    assert "data mismatches 1," in log, log[-3000:]
    assert "group 38 chain 4 user 2" in log, log[-3000:]


# Handover crossing

HANDOVER_SEEDS = [1, 2, 3]


@pytest.fixture(scope="module")
def handover_bench():
    sources = sorted(str(p) for p in (ROOT / "rtl" / "engine").glob("*.v"))
    sources += sorted(str(p) for p in (ROOT / "rtl" / "common").glob("*.v"))
    assert any(p.endswith("weight_handover.v") for p in sources), "rtl/engine/weight_handover.v is missing"
    objects = BUILD / "handover_obj"
    objects.mkdir(parents=True, exist_ok=True)
    command = [tool("verilator"), "--binary", "-j", "2", "--timing", "-Wno-fatal", "-DSIM_SYNC_JITTER",
               "--top-module", "tb_handover", f"-I{ROOT / 'rtl' / 'engine'}", "--Mdir", str(objects),
               "-o", "tb_handover", str(ROOT / "tests" / "unit" / "engine" / "tb_handover.v"), *sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    log = result.stdout + result.stderr
    (BUILD / "handover_build.log").write_text(log)
    assert result.returncode == 0, log[-5000:]
    return objects / "tb_handover"


def simulate_handover(binary, seed, flip=None):
    passes = engine_vectors.handover_run(seed)
    directory = BUILD / f"handover_{seed}" if flip is None else BUILD / f"handover_{seed}_flipped"
    arguments = engine_vectors.write(passes, directory, flip=flip)[:1] + [f"+slots={len(passes) - 2}"]
    phase = int(np.random.default_rng(seed).integers(16276))
    result = subprocess.run([str(binary), *arguments, f"+phase={phase}", f"+seed={seed}"],
                            capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    return result.returncode, log


@pytest.mark.parametrize("seed", HANDOVER_SEEDS)
def test_handover_never_reads_old_weights(handover_bench, seed):
    """DR-2: random clock phase and synchronizer delays, banks filled with weights two slots old, and a
    clk_weight reset around the request and in each engine phase. Every precoder-side read must return
    the current pilot's weight, and the slot after each reset must complete."""
    code, log = simulate_handover(handover_bench, seed)
    verdicts = re.findall(r"^(PASS|FAIL) tb_handover\b.*$", log, re.MULTILINE)
    assert len(verdicts) == 1, "no result line from the testbench\n" + log[-3000:]
    assert code == 0 and verdicts[0] == "PASS", log[-5000:]
    planned = sum(1 for item in engine_vectors.handover_run(seed) if item.reset_at is not None)
    assert len(re.findall(r"clk_weight reset (at engine cycle|of the idle engine)", log)) == planned, log[-5000:]


def test_handover_bench_catches_one_flipped_word(handover_bench):
    code, log = simulate_handover(handover_bench, 1, flip=(5, 1000, 2))
    assert re.search(r"^FAIL tb_handover\b", log, re.MULTILINE), log[-3000:]
    summary = re.search(r"stale reads (\d+), other wrong reads (\d+)", log)
    assert summary and int(summary[1]) + int(summary[2]) == 1, log[-3000:]
