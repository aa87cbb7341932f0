"""lvds_tx against model/ofdm_tx.py, model/pn.py and the frame table, nibble for nibble, in Verilator and Icarus."""

import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np
import pytest

from tests.unit.tx import tx_vectors as vectors

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb_tx"
BENCH = ROOT / "tests" / "unit" / "tx" / "tb_tx.v"
SEED = 1
WORKERS = 2

# Pulse latencies allowed after the cycle that causes them
PULSE_WINDOW = 3
COMPLETE_WINDOW = 4

FOUR_STATE_CASE = "short"
CASES = sorted(name for name in vectors.CASES if name != FOUR_STATE_CASE)

VERDICT = re.compile(r"^(PASS|FAIL) (tb_tx|tb_downlink)\b.*$", re.MULTILINE)
COUNTS = re.compile(r"^counts: (.*)$", re.MULTILINE)


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def sources():
    files = sorted(str(p) for p in (ROOT / "rtl" / "tx").glob("*.v"))
    assert any(f.endswith("/lvds_tx.v") for f in files), "rtl/tx/lvds_tx.v is missing"
    return files


def generate(name, directory, flip=None):
    command = [sys.executable, "-m", "tests.unit.tx.tx_vectors", name, str(directory), "--seed", str(SEED)]
    if flip is not None:
        command += ["--flip", *(str(v) for v in flip)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=180)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout.split()


def simulate(command, directory):
    """Run from the repository root, where lvds_tx finds its PN ROM file."""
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
    return code == 0 and found[0][0] == "PASS"


def pulses(directory):
    found = {"store_complete": [], "deadline": [], "late_mute": []}
    for line in (Path(directory) / "trace.txt").read_text().splitlines():
        name, cycle, value = line.split()
        found[name].append((int(cycle), int(value)))
    return found


def within(events, start, window):
    return [e for e in events if start <= e[0] <= start + window]


@pytest.fixture(scope="module")
def bench():
    objects = BUILD / "obj"
    objects.mkdir(parents=True, exist_ok=True)
    command = [tool("verilator"), "--binary", "-j", str(WORKERS), "--timing", "--default-language", "1364-2005",
               "-Wno-fatal", "--top-module", "tb_tx", "--Mdir", str(objects), "-o", "tb_tx", str(BENCH), *sources()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    (BUILD / "build.log").write_text(log)
    assert result.returncode == 0, log[-5000:]
    return objects / "tb_tx", log


@pytest.fixture(scope="module")
def runs(bench):
    def run(name):
        directory = BUILD / name
        arguments = generate(name, directory)
        code, log = simulate([str(bench[0]), *arguments], directory)
        summary = json.loads((directory / "summary.json").read_text())
        return name, (code, log, directory, summary)

    with ThreadPoolExecutor(WORKERS) as pool:
        return dict(pool.map(run, CASES))


@pytest.mark.parametrize("name", CASES)
def test_case(runs, name):
    """downlink: stores complete with the engine at G = 186, 219, 230, 240, 269 and 270 cycles a group, skewed
    cores, slots without a pass, slot_mute, long mutes. broadcast: slot 19 into a calibration frame, PN mask and
    amplitude from the frame start, the bursts, registers written in mid-frame. interrupts: timing lost in a
    symbol, rst_core in symbol 4, a pass_begin in the first cycle after a reset. jump: a PPS jump to a frame
    start, whose PN takes the registers at the jump. mute_pulses: mutes of one to six cycles in PN symbols.
    pn_511, pn_1: the largest and smallest PN amplitudes with two chain masks."""
    code, log, _, _ = runs[name]
    found = counts(log)
    failing = {key: value for key, value in found.items() if value}
    assert verdict(code, log) and not failing, f"{failing}\n" + log[-5000:]


@pytest.mark.parametrize("name", CASES)
def test_pulses(runs, name):
    """late_mute once per late downlink symbol, deadline at every downlink symbol start, store_complete once per
    store that completes while open, each within a few cycles of its cause and nowhere else."""
    _, _, directory, summary = runs[name]
    found = pulses(directory)
    problems = []

    late = [(entry["cycle"], entry["slot"], entry["symbol"]) for entry in summary["late"]]
    for cycle, slot, symbol in late:
        if len(within(found["late_mute"], cycle, PULSE_WINDOW)) != 1:
            problems.append(f"no single late_mute for slot {slot} symbol {symbol} at cycle {cycle}")
    if len(found["late_mute"]) != len(late):
        problems.append(f"{len(found['late_mute'])} late_mute pulses, expected {len(late)}")

    for entry in summary["deadlines"]:
        bit = 1 << (entry["symbol"] - 4)
        hits = [e for e in within(found["deadline"], entry["cycle"], PULSE_WINDOW) if e[1] == bit]
        if len(hits) != 1:
            problems.append(f"no single deadline pulse {bit} at cycle {entry['cycle']}")
    if len(found["deadline"]) != len(summary["deadlines"]):
        problems.append(f"{len(found['deadline'])} deadline pulses, expected {len(summary['deadlines'])}")

    expected = 0
    for p in summary["passes"]:
        for store, cycle in enumerate(p["complete"]):
            if cycle is None:
                continue
            expected += 1
            if not [e for e in within(found["store_complete"], cycle, COMPLETE_WINDOW) if e[1] == 1 << store]:
                problems.append(f"{p['note']}: no store_complete {store} after cycle {cycle}")
    if len(found["store_complete"]) != expected:
        problems.append(f"{len(found['store_complete'])} store_complete pulses, expected {expected}")
    assert not problems, "\n".join(problems)


def test_deadline_margins(runs):
    """Symbol 4 and 5 stores against their deadlines with the engine at and beyond its target, as the unit's
    "Deadlines" table gives them: in time up to G = 219 for symbol 4 and G = 269 for symbol 5."""
    _, _, directory, summary = runs["downlink"]
    found = pulses(directory)
    rows = []
    for p in summary["passes"]:
        if not p["note"].startswith("G "):
            continue
        cells = []
        for store, symbol in ((0, 4), (1, 5)):
            deadline = vectors.DEADLINE_CYCLES[symbol]
            last = max(core[store] for core in p["last_values"]) - p["slot_start"]
            pulse = [e[0] for e in found["store_complete"] if e[1] == 1 << store
                     and p["begin"] < e[0] < p["slot_start"] + vectors.SLOT_CYCLES]
            sent = p["complete"][store] is not None
            cells.append((last, deadline - last, pulse[0] - p["slot_start"] if pulse else None, sent))
        rows.append((p["note"], cells))
    for note, cells in rows:
        print(note, " ".join(f"symbol {4 + i}: last value {c[0]}, margin {c[1]}, store_complete {c[2]}, "
                             f"{'sent' if c[3] else 'late'}" for i, c in enumerate(cells)))
    outcome = {note.split(",")[0]: tuple(c[3] for c in cells) for note, cells in rows}
    assert outcome["G 186"] == (True, True)
    assert outcome["G 219"] == (True, True)
    assert outcome["G 230"] == (False, True)
    assert outcome["G 269"] == (False, True)
    assert outcome["G 270"] == (False, False)
    for note, cells in rows:
        for last, margin, pulse, sent in cells:
            assert sent == (pulse is not None and margin > 0), note


def test_ports_match_specification(bench):
    warnings = [line for line in bench[1].splitlines() if re.search(r"PIN|[Pp]ort connection", line)]
    assert not warnings, "\n".join(warnings)


def test_bench_catches_one_flipped_word(bench):
    """The MSB of chain 3's I word at symbol 4 sample 1,000 changes one nibble on the wire."""
    directory = BUILD / "flipped"
    sample = 100 + vectors.SYMBOL_START[4] + 1000
    arguments = generate(FOUR_STATE_CASE, directory, flip=(sample, 3, 23))
    code, log = simulate([str(bench[0]), *arguments], directory)
    assert not verdict(code, log), log[-3000:]
    assert counts(log)["data"] == 1, log[-3000:]


def test_four_state():
    """Icarus from power-up: no unknown output after the first reset, and one data slot matches."""
    directory = BUILD / "icarus"
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / "tb_tx.vvp"
    compile_command = [tool("iverilog"), "-g2005", "-s", "tb_tx", "-Ptb_tx.MAX_SAMPLES=16384",
                       "-Ptb_tx.MAX_EVENTS=65536", "-Ptb_tx.MAX_SOURCES=2", "-o", str(image), str(BENCH), *sources()]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr

    arguments = generate(FOUR_STATE_CASE, directory)
    code, log = simulate([tool("vvp"), "-n", str(image), *arguments], directory)
    passed = verdict(code, log)
    assert counts(log)["unknown"] == 0, log[-3000:]
    assert passed, log[-3000:]


# Precoder, IFFT and lvds_tx together

# The unit's "Deadlines" table: G, store 4 and store 5 completion in slot cycles (None for late), LATE_MUTES
DEADLINE_TABLE = {
    186: (24660, 28756, 0),
    200: (25360, 29456, 0),
    219: (26310, 30406, 0),
    220: (None, 30456, 1),
    269: (None, 32906, 1),
    270: (None, None, 2),
}
TABLE_TOLERANCE = 2


def chain_sources():
    files = sources() + sorted(str(p) for p in (ROOT / "rtl" / "precoder").glob("*.v"))
    files += sorted(str(p) for p in (ROOT / "rtl" / "fft").glob("*.v"))
    assert any(f.endswith("/fft_core.v") for f in files), "rtl/fft/fft_core.v is missing"
    files.append(str(ROOT / "sim" / "ecp5" / "MULT18X18D.v"))
    return files


@pytest.fixture(scope="module")
def chain():
    """Build and run the chain once: the exit code, the log, the run directory and its summary."""
    objects = BUILD / "chain_obj"
    objects.mkdir(parents=True, exist_ok=True)
    command = [tool("verilator"), "--binary", "-j", str(WORKERS), "--timing", "--default-language", "1364-2005",
               "-Wno-fatal", "--top-module", "tb_downlink", f"-I{ROOT / 'rtl' / 'fft'}", "--Mdir", str(objects),
               "-o", "tb_downlink", str(ROOT / "tests" / "unit" / "tx" / "tb_downlink.v"), *chain_sources()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, (result.stdout + result.stderr)[-5000:]

    directory = BUILD / "downlink_chain"
    command = [sys.executable, "-m", "tests.unit.tx.downlink_vectors", str(directory), "--seed", str(SEED)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=180)
    assert result.returncode == 0, result.stdout + result.stderr
    code, log = simulate([str(objects / "tb_downlink"), *result.stdout.split()], directory)
    summary = json.loads((directory / "summary.json").read_text())
    return code, log, directory, summary


def chain_outcome(directory, summary):
    """Per slot: store completion cycles, late_mute count, and each symbol as sent, zero or wrong."""
    expected = np.load(directory / "expected.npy")
    periods = summary["periods"]
    slots = len(periods)
    got = np.zeros(expected.shape, dtype=np.int64)
    seen = np.zeros(expected.shape[:2] + (expected.shape[3],), dtype=bool)
    complete = [[None, None] for _ in range(slots)]
    late = [0] * slots
    for line in (directory / "trace.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "w":
            slot, symbol, within = int(fields[1]), int(fields[2]), int(fields[3])
            if slot >= slots:
                continue
            words = int(fields[4], 16)
            for chain in range(8):
                for rail in range(2):
                    value = (words >> (12 * (2 * chain + rail))) & 0xFFF
                    got[slot, symbol - 4, chain, within, rail] = value - 4096 if value >= 2048 else value
            seen[slot, symbol - 4, within] = True
        elif fields[0] in ("store_complete", "late_mute"):
            cycle = int(fields[1]) - summary["timing_start"]
            slot, offset = divmod(cycle, vectors.SLOT_CYCLES)
            if slot >= slots:
                continue
            if fields[0] == "late_mute":
                late[slot] += 1
            else:
                for store in range(2):
                    if int(fields[2]) >> store & 1:
                        complete[slot][store] = offset
    rows = []
    for slot, period in enumerate(periods):
        states = []
        for index in range(2):
            if not seen[slot, index].all():
                states.append("missing")
            elif np.array_equal(got[slot, index], expected[slot, index]):
                states.append("sent")
            elif not got[slot, index].any():
                states.append("zero")
            else:
                wrong = np.argwhere(got[slot, index] != expected[slot, index])
                chain, sample, rail = wrong[0]
                states.append(f"wrong at chain {chain} sample {sample} rail {rail}: got "
                              f"{got[slot, index][chain, sample, rail]}, expected "
                              f"{expected[slot, index][chain, sample, rail]}, {len(wrong)} rails")
        rows.append((period, complete[slot], late[slot], states))
    return rows


def test_downlink_chain(chain):
    """DR-1 with the real precoder and fft_core: the engine finishing at its target (G = 186) and slower. Every
    symbol is either the model's words on all 16 lanes, when its store completed before the deadline, or zeros
    with one late_mute, and nothing else leaves outside symbols 4 and 5."""
    code, log, directory, summary = chain
    assert verdict(code, log), log[-3000:]
    problems = []
    for period, complete, late, states in chain_outcome(directory, summary):
        print(f"G {period}: store 4 at {complete[0]}, store 5 at {complete[1]}, late_mute {late}, "
              f"symbol 4 {states[0]}, symbol 5 {states[1]}")
        for index, symbol in enumerate((4, 5)):
            deadline = vectors.DEADLINE_CYCLES[symbol]
            in_time = complete[index] is not None and complete[index] <= deadline
            want = "sent" if in_time else "zero"
            if states[index] != want:
                problems.append(f"G {period} symbol {symbol}: {states[index]}, expected {want}")
        if late != sum(state == "zero" for state in states):
            problems.append(f"G {period}: {late} late_mute pulses for {states}")
    assert not problems, "\n".join(problems)


def test_downlink_chain_matches_deadline_table(chain):
    """The completion cycles and LATE_MUTES of the unit's "Deadlines" table, within two cycles."""
    code, log, directory, summary = chain
    assert verdict(code, log), log[-3000:]
    problems = []
    for period, complete, late, states in chain_outcome(directory, summary):
        store_4, store_5, late_mutes = DEADLINE_TABLE[period]
        for index, (want, got) in enumerate(((store_4, complete[0]), (store_5, complete[1]))):
            if (want is None) != (got is None) or (want is not None and abs(got - want) > TABLE_TOLERANCE):
                problems.append(f"G {period}: store {4 + index} completes at {got}, table {want}")
        if late != late_mutes:
            problems.append(f"G {period}: {late} late_mute pulses, table {late_mutes}")
    assert not problems, "\n".join(problems)


def test_chain_check_catches_one_changed_word(chain, tmp_path):
    """The chain comparison reports a symbol as wrong when one expected rail differs by one LSB."""
    _, _, directory, summary = chain
    copy = tmp_path / "chain"
    copy.mkdir()
    (copy / "trace.txt").write_text((directory / "trace.txt").read_text())
    expected = np.load(directory / "expected.npy")
    expected[0, 1, 5, 700, 0] += 1
    np.save(copy / "expected.npy", expected)
    rows = chain_outcome(copy, summary)
    assert rows[0][3][0] == "sent" and rows[0][3][1].startswith("wrong at chain 5 sample 700 rail 0"), rows[0]
