"""Repeated reference loss and relock of barrage_top, with the ADC and DAC latency after each (DR-3)."""

import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import frame
from tests.top import check, scenario
from tests.top.scenario import BIT_PS, SLOT

READS = 8
RESET_PERIOD = int(10.5e-3 * 30.72e6)

# Window write sweep: a stop of ref_tx_clk for each write, with host_cs_n
# rising 20 to 260 ns after the last rising edge, then a few stops of
# ref_rx_clk alone. A stop with its relock and reads took 85 to 107 us.
SWEEP_OFFSETS_NS = (20.0, 260.0)
SWEEP_BUDGET = int(125e-6 * 30.72e6)
SWEEP_FIRST_WORD = 0x1600

# An edge clock period is a sixth of a sample, so a slip of one edge clock
# moves a latency by 0.167 samples. Reference drift moves it by 0.013.
TOLERANCE = 0.05


@dataclass
class Options:
    name: str = "resets"
    seed: int = 1
    resets: int = 2
    window_writes: int = 0
    rx_stops: int = 0


SHORT = Options(window_writes=24, rx_stops=4)


def build(options, out):
    """Write one case into out and return its plan."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng([options.seed, 17])

    # Board, drawn once per case as for one unit in the field
    arrival = rng.integers(0, 5, 2) * BIT_PS + rng.uniform(0.0, 0.3 * BIT_PS, 2)
    first_reset = 2000
    sweep_start = first_reset + options.resets * RESET_PERIOD
    end = sweep_start + (options.window_writes + options.rx_stops) * SWEEP_BUDGET
    settings = {
        "idle_length": SLOT,
        "main_first": -2 * SLOT,
        "main_length": 0,
        "pps_offset": SLOT,
        "pps_margin": 20000,
        "pps_width_ns": 10000,
        "capture_first": -20000,
        "capture_last": -19000,
        "timeout_us": int((end + 2 * SLOT) / 30.72) + 30000,
        "osc_ppb": int(rng.uniform(-30000, 30000)),
        "rxc_ppb": int(rng.uniform(-40000, 40000)),
        "skew_rx_ps": int(rng.uniform(0, 1000)),
        "skew_tx_ps": int(rng.uniform(0, 1000)),
        "drift_ps": 400,
        "drift_period_us": 3000,
        "keepalive_ns": 100000,
        "calibration_frames": 1,
        "jitter_ps": 60,
        "jitter_seed": int(rng.integers(1, 1 << 30)),
        "arrival0_ps": int(arrival[0]),
        "arrival1_ps": int(arrival[1]),
    }
    idle = rng.integers(-6, 7, (SLOT, frame.CHAINS, 2))

    # Bring-up finds the word cut, which then stays for every reset
    host = scenario.HostScript()
    host.poll(scenario.ID, 0xFFFFFFFF, 0x424D494D, 50)
    host.op("wordcut", first=2500, second=0xFFFF)
    host.write(scenario.CONTROL, scenario.CONFIG_VALID)
    host.op("configured")

    # Both reference copies stop for 2 to 20 us, then lock again
    control = ["pps 0 0"]
    resets = []
    for index in range(options.resets):
        at = first_reset + index * RESET_PERIOD
        off = int(rng.uniform(2.0, 20.0) * 30.72)
        control += [f"reference_off {at} 3", f"reference_on {at + off} 0"]
        resets.append({"off": at, "on": at + off})
    control.append(f"end {end} 0")

    sweep = sweep_plan(options, out, sweep_start)

    plan = {"name": options.name, "seed": options.seed, "settings": settings, "resets": resets, "end": end,
            "sweep_start": sweep_start, "sweep": sweep}
    (out / "settings.txt").write_text("".join(f"{k} {v}\n" for k, v in settings.items()))
    (out / "adc.hex").write_text("\n".join(scenario.adc_lines(idle)) + "\n")
    (out / "payload.hex").write_text("00\n")
    (out / "host.txt").write_text(host.text())
    (out / "unit.txt").write_text("")
    (out / "control.txt").write_text("\n".join(control) + "\n")
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    np.save(out / "idle.npy", idle)
    return plan


def sweep_plan(options, out, start):
    """Write sweep_plan.txt for tb_resets and return its stops, or none when the case has no sweep."""
    stops = options.window_writes + options.rx_stops
    if stops == 0:
        return []
    rng = np.random.default_rng([options.seed, 23])
    offsets = np.linspace(*SWEEP_OFFSETS_NS, options.window_writes) if options.window_writes else []
    sweep = []
    for index, offset in enumerate(offsets):
        old = (0x3C000000 + 0x00010101 * index) & 0xFFFFFFFF
        sweep.append({"reference": 2, "periods": int(rng.integers(5, 41)), "offset_ps": int(round(offset * 1000)),
                      "address": SWEEP_FIRST_WORD + 4 * index, "old": old, "new": old ^ 0xFFFFFFFF})
    for _ in range(options.rx_stops):
        sweep.append({"reference": 1, "periods": int(rng.integers(5, 41)), "offset_ps": 0, "address": 0, "old": 0,
                      "new": 0})
    lines = [f"start {start}"] + [f"stop {s['reference']} {s['periods']} {s['offset_ps']} {s['address']:x} "
                                  f"{s['old']:08x} {s['new']:08x}" for s in sweep]
    (Path(out) / "sweep_plan.txt").write_text("\n".join(lines) + "\n")
    return sweep


def parse_core_reset(path):
    """DAC level errors and window sweep results that tb_resets logs, with None where a part is missing."""
    result = {"levels": None, "level_errors": [], "sweep": [], "sweep_done": None, "sweep_errors": []}
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "dac_level":
            result["level_errors"].append(" ".join(parts[1:]))
        elif parts[0] == "dac_levels":
            result["levels"] = (int(parts[1]), int(parts[2]), int(parts[3]))
        elif parts[0] == "window":
            result["sweep"].append({"index": int(parts[1]), "reference": int(parts[2]), "periods": int(parts[3]),
                                    "cs_after_edge_ns": float(parts[4]), "reset_after_edge_ns": float(parts[5]),
                                    "relocked": parts[6] == "1", "errors_before": int(parts[7]),
                                    "errors_after": int(parts[8]), "old": int(parts[9], 16), "new": int(parts[10], 16),
                                    "readback": int(parts[11], 16)})
        elif parts[0] == "sweep_done":
            result["sweep_done"] = int(parts[1])
        elif parts[0] == "sweep_error":
            result["sweep_errors"].append(" ".join(parts[1:]))
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    return result


def check_core_reset(case, plan, report):
    """DAC pins low while clk_core is in reset, and each window write at a reset either landed or counted."""
    add = report.add
    path = Path(case) / "core_reset.txt"
    if not path.exists():
        add("infrastructure", "reset probe wrote its log", False, "no core_reset.txt")
        return
    log = parse_core_reset(path)
    stops = len(plan["resets"]) + len(plan.get("sweep", []))
    if log["levels"] is None:
        add("infrastructure", "reset probe wrote its log", False, "no dac_levels line")
    else:
        resets_seen, resets_off, changes = log["levels"]
        add("infrastructure", "reset probe saw clk_core reset at every stop", resets_seen >= stops,
            f"{resets_seen} resets for {stops} stops")
        add("pins", "DAC lanes and frame clocks low while clk_core is in reset", changes == 0,
            f"off their level in {resets_off} of {resets_seen} resets, {changes} pin changes"
            + (f", first at sample, frame clocks, lanes: {log['level_errors'][:3]}" if log["level_errors"] else ""))
        report.figures["resets_with_dac_pins_off_level"] = [resets_off, resets_seen]

    sweep = plan.get("sweep", [])
    if not sweep:
        return
    results = log["sweep"]
    add("infrastructure", "window sweep ran every stop",
        log["sweep_done"] == len(sweep) and len(results) == len(sweep) and not log["sweep_errors"],
        f"{len(results)} of {len(sweep)} stops, {log['sweep_errors']}")
    missed = [r["index"] for r in results if r["reset_after_edge_ns"] < 0 or not r["relocked"]]
    add("infrastructure", "every sweep stop reset clk_core and relocked", not missed and results,
        f"stops without a reset or relock: {missed}")

    outcomes = {"landed": [], "dropped": [], "both": [], "neither": [], "other": []}
    for result, planned in zip(results, sweep):
        if planned["address"] == 0:
            continue
        delta = result["errors_after"] - result["errors_before"]
        landed = result["readback"] == result["new"]
        kept = result["readback"] == result["old"]
        if landed and delta == 0:
            kind = "landed"
        elif kept and delta == 1:
            kind = "dropped"
        elif landed and delta == 1:
            kind = "both"
        elif kept and delta == 0:
            kind = "neither"
        else:
            kind = "other"
        outcomes[kind].append(result["cs_after_edge_ns"])
    bad = {k: v for k, v in outcomes.items() if k in ("both", "neither", "other") and v}
    add("registers", "window write at a clk_core reset either lands or is counted", not bad and results,
        f"{len(outcomes['landed'])} landed, {len(outcomes['dropped'])} dropped and counted, host_cs_n after the "
        f"last reference edge in ns of the others: {bad}")
    add("infrastructure", "window sweep crosses the reset, some writes land and some are dropped",
        bool(outcomes["landed"]) and bool(outcomes["dropped"] or outcomes["both"]),
        f"{len(outcomes['landed'])} landed, {len(outcomes['dropped']) + len(outcomes['both'])} counted")
    report.figures["window_sweep"] = {k: len(v) for k, v in outcomes.items()}
    if results:
        report.figures["window_sweep_reset_after_edge_ns"] = [min(r["reset_after_edge_ns"] for r in results),
                                                              max(r["reset_after_edge_ns"] for r in results)]


def parse_latency(path):
    releases, reads, dac, distance = {}, {}, {}, {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "release":
            releases[int(parts[1])] = float(parts[2])
        elif parts[0] == "read":
            reads.setdefault(int(parts[1]), []).append((float(parts[2]), parts[3]))
        elif parts[0] == "dac":
            dac.setdefault(int(parts[1]), {})[int(parts[2])] = float(parts[3])
        elif parts[0] == "distance":
            distance[int(parts[1])] = (int(parts[2]), int(parts[3]))
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    return releases, reads, dac, distance


def words(text):
    """(8 chains, 2 rails) signed samples of one 192-bit crossing word."""
    value = int(text, 16)
    return np.array([[check.signed(value >> (24 * c + 12), 12), check.signed(value >> (24 * c), 12)]
                     for c in range(frame.CHAINS)])


def chain_latency(idle, reads):
    """Latency of each chain in samples from the ADC's own sample grid to the read, or None."""
    samples = np.stack([words(text) for _, text in reads])
    first_read = reads[0][0]
    result = []
    for chain in range(frame.CHAINS):
        found = None
        for start in np.flatnonzero((idle[:, chain] == samples[0, chain]).all(axis=1)):
            index = (start + np.arange(len(reads))) % SLOT
            if (idle[index, chain] == samples[:, chain]).all():
                found = int(start)
                break
        if found is None:
            result.append(None)
            continue
        board = int(np.floor(first_read))
        board -= (board - found) % SLOT
        result.append(round(first_read - board, 4))
    return result


def within(values, tolerance=TOLERANCE):
    return max(values) - min(values) <= tolerance


def check_case(case, simulation_code=0, simulation_log=""):
    case = Path(case)
    plan = json.loads((case / "plan.json").read_text())
    report = check.Report()
    log = check.parse_events(case / "events.txt")
    summary = log["summary"]

    add = report.add
    add("infrastructure", "simulation ran to its end",
        simulation_code == 0 and summary.get("ended") == 1 and summary.get("script_errors") == 0,
        f"exit {simulation_code}, summary {summary.get('ended')}, {summary.get('script_errors')} script errors"
        + ("" if simulation_code == 0 else f": {simulation_log[-300:]}"))
    add("infrastructure", "host script completed", summary.get("host_done") == 1, "")
    add("pins", "outputs at their safe levels while clk_core is in reset", summary.get("safe_level_errors") == 0,
        f"{summary.get('safe_level_errors')} errors")
    add("infrastructure", "DAC frame clocks carry 111111000000",
        summary.get("frame_clock_errors0") == 0 and summary.get("frame_clock_errors1") == 0
        and summary.get("frame_clock_words0", 0) > 0 and summary.get("frame_clock_words1", 0) > 0,
        f"{summary.get('frame_clock_errors0')} and {summary.get('frame_clock_errors1')} errors")

    check_core_reset(case, plan, report)

    latency_file = case / "latency.txt"
    if not latency_file.exists():
        add("infrastructure", "latency probe wrote its log", False, "no latency.txt")
        return finish(report, plan)
    releases, reads, dac, distance = parse_latency(latency_file)
    idle = np.load(case / "idle.npy")

    # The last release before the first reset is the reference, then one release per reset. Releases
    # during the window sweep are not judged.
    offs = [frame_zero_position(log) + r["off"] for r in plan["resets"]]
    bounds = offs + [frame_zero_position(log) + plan["sweep_start"] if plan.get("sweep") else float("inf")]
    chosen = []
    before = [n for n, t in releases.items() if t < offs[0]] if offs else list(releases)
    add("reports", "receive crossing released before the first reset", bool(before),
        f"{len(releases)} releases in all")
    if before:
        chosen.append(max(before))
    for index in range(len(offs)):
        inside = [n for n, t in releases.items() if bounds[index] <= t < bounds[index + 1]]
        add("reports", f"receive crossing released after reset {index + 1}", bool(inside),
            f"releases at {[releases[n] for n in inside]}")
        chosen.extend(inside)

    rows = []
    for number in chosen:
        latency = chain_latency(idle, reads.get(number, [])) if len(reads.get(number, [])) == READS else None
        rows.append({"release": number, "at": releases[number], "chains": latency,
                     "dac": [dac.get(number, {}).get(g) for g in (0, 1)], "distance": distance.get(number)})

    unmatched = [r["release"] for r in rows if r["chains"] is None or None in r["chains"]]
    add("reports", "every read matches the ADC stimulus on every chain", not unmatched and rows,
        f"releases without a match: {unmatched}")
    good = [r for r in rows if r["chains"] is not None and None not in r["chains"]]
    if good:
        spread = [max(r["chains"]) - min(r["chains"]) for r in good]
        add("reports", "ADC latency equal on all eight chains after every reset", max(spread) == 0,
            f"largest spread {max(spread):.4f} samples")
        every = [x for r in good for x in r["chains"]]
        add("reports", "ADC latency the same after every reset", within(every),
            f"{min(every):.4f} to {max(every):.4f} samples over {len(good)} releases")
        report.figures["adc_latency_samples"] = [min(every), max(every)]

    # The DAC frame clock rises at the MSB of every word, so its phase on the board's sample grid
    # shows an edge clock or clk_core cycle slip of the transmit side.
    for group in (0, 1):
        phases = [r["dac"][group] % 1.0 for r in rows if r["dac"][group] is not None]
        offsets = [((p - phases[0] + 0.5) % 1.0) - 0.5 for p in phases]
        add("dac", f"DAC group {group} word boundary on the same phase after every reset",
            bool(rows) and len(phases) == len(rows) and within(offsets),
            f"{len(phases)} of {len(rows)} releases seen, spread {max(offsets) - min(offsets) if offsets else 0:.4f}")
        if phases:
            report.figures[f"dac{group}_word_phase_samples"] = [round(min(phases), 4), round(max(phases), 4)]
    # The mute compares only the whole samples with the table's, and the cycle count may move by a
    # synchronizer cycle, so only SAMPLES must hold.
    distances = sorted({r["distance"] for r in rows if r["distance"] is not None})
    add("registers", "write-to-read distance in samples the same after every reset",
        len({d[1] for d in distances}) == 1 and len(distances) > 0, f"cycles and samples seen: {distances}")

    report.figures["resets"] = len(plan["resets"])
    report.figures["releases"] = len(releases)
    report.figures["latency"] = rows
    return finish(report, plan)


def frame_zero_position(log):
    if log["timeline"] is None:
        return float("inf")
    return log["timeline"][1]


def finish(report, plan):
    report.figures.setdefault("checks", len(report.checks))
    return check.summarize(report, plan)


def latency_png(reports, path, height=200, span=0.25):
    """Every release of the given reports as a column: ADC latency in blue and DAC phases in orange and red,
    each against its case's first release, over +-span samples. Grey lines mark the tolerance."""
    from tools.placement_png import write_png

    rows = [(index, row) for index, report in enumerate(reports) for row in report["figures"]["latency"]]
    width = 4 * len(rows) + 8
    pixels = bytearray([255] * (width * height * 3))

    def put(x, value, colour):
        y = int(round((0.5 - value / (2 * span)) * (height - 1)))
        for dy in (-1, 0, 1):
            if 0 <= y + dy < height:
                pixels[3 * ((y + dy) * width + x):3 * ((y + dy) * width + x) + 3] = bytes(colour)

    for x in range(width):
        for value in (TOLERANCE, -TOLERANCE):
            put(x, value, (190, 190, 190))
    first = {}
    for column, (index, row) in enumerate(rows):
        x = 4 + 4 * column
        base = first.setdefault(index, row)
        if row["chains"] and None not in row["chains"] and base["chains"] and None not in base["chains"]:
            put(x, row["chains"][0] - base["chains"][0], (31, 119, 180))
        for group, colour in ((0, (255, 127, 14)), (1, (214, 39, 40))):
            if row["dac"][group] is not None and base["dac"][group] is not None:
                put(x + 1, ((row["dac"][group] - base["dac"][group] + 0.5) % 1.0) - 0.5, colour)
    write_png(path, width, height, pixels)


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="PNG of the latency after every release of some resets cases")
    parser.add_argument("png")
    parser.add_argument("cases", nargs="+", type=Path)
    arguments = parser.parse_args()
    latency_png([json.loads((case / "report.json").read_text()) for case in arguments.cases], arguments.png)
