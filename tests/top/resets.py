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

# An edge clock period is a sixth of a sample, so a slip of one edge clock
# moves a latency by 0.167 samples. Reference drift moves it by 0.013.
TOLERANCE = 0.05


@dataclass
class Options:
    name: str = "resets"
    seed: int = 1
    resets: int = 2


SHORT = Options()


def build(options, out):
    """Write one case into out and return its plan."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng([options.seed, 17])

    # Board, drawn once per case as for one unit in the field
    arrival = rng.integers(0, 5, 2) * BIT_PS + rng.uniform(0.0, 0.3 * BIT_PS, 2)
    first_reset = 2000
    end = first_reset + options.resets * RESET_PERIOD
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

    plan = {"name": options.name, "seed": options.seed, "settings": settings, "resets": resets, "end": end}
    (out / "settings.txt").write_text("".join(f"{k} {v}\n" for k, v in settings.items()))
    (out / "adc.hex").write_text("\n".join(scenario.adc_lines(idle)) + "\n")
    (out / "payload.hex").write_text("00\n")
    (out / "host.txt").write_text(host.text())
    (out / "unit.txt").write_text("")
    (out / "control.txt").write_text("\n".join(control) + "\n")
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    np.save(out / "idle.npy", idle)
    return plan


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

    latency_file = case / "latency.txt"
    if not latency_file.exists():
        add("infrastructure", "latency probe wrote its log", False, "no latency.txt")
        return finish(report, plan)
    releases, reads, dac, distance = parse_latency(latency_file)
    idle = np.load(case / "idle.npy")

    # The last release before the first reset is the reference, then one release per reset.
    offs = [frame_zero_position(log) + r["off"] for r in plan["resets"]]
    bounds = offs + [float("inf")]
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
