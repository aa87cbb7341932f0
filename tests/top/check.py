"""Scoreboard of a top-level run: pins, registers, fronthaul and DAC samples against the model."""

import json
import math
from pathlib import Path

import numpy as np

from model import frame, ofdm_tx, slot
from model.fft import ifft_fixed
from model.fixed import rnd, saturates
from tests.top import scenario
from tests.top.scenario import SLOT, slot_start

CATEGORIES = ("infrastructure", "pins", "dac", "registers", "fronthaul", "enables", "beams", "reports")
ENGINE_TARGET_CYCLES = 6200
EDGE_TOLERANCE = 4
GUARD_OFFSETS = {"pa_fall": 16, "tr": 48, "beam": 64, "pa_rise": 1024}
SYMBOL_LENGTH = [frame.CP_LENGTH[s] + frame.FFT_SIZE for s in range(7)]


class Report:
    def __init__(self):
        self.checks = []
        self.figures = {}

    def add(self, category, name, passed, detail=""):
        assert category in CATEGORIES
        self.checks.append({"category": category, "name": name, "passed": bool(passed), "detail": detail})
        return passed


# Log parsing

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parse_events(path):
    log = {"reads": [], "writes": [], "polls": [], "status": [], "txframes": [], "rxframes": [], "enable": [],
           "beam": [], "load": [], "lock": [], "reset": [], "store": [], "errors": [], "notes": [], "summary": {},
           "timeline": None, "acquisition": None, "aborts": [], "end": None}
    if not path.exists():
        return log
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        kind = parts[0]
        if kind == "timeline":
            log["timeline"] = (int(parts[1]), int(parts[2]))
        elif kind == "acquisition":
            log["acquisition"] = int(parts[1])
        elif kind == "read":
            log["reads"].append({"at": float(parts[1]), "address": int(parts[2], 16), "value": int(parts[3], 16)
                                 if "x" not in parts[3].lower() else None, "tag": int(parts[4])})
        elif kind == "write":
            log["writes"].append({"at": float(parts[1]), "address": int(parts[2], 16), "value": int(parts[3], 16)})
        elif kind == "poll":
            log["polls"].append({"at": float(parts[1]), "address": int(parts[2], 16), "ok": parts[4] == "1"})
        elif kind == "status":
            log["status"].append({"at": float(parts[1]), "tb_frame": int(parts[2]), "tb_slot": int(parts[3]),
                                  "frame": int(parts[4]), "slot": int(parts[5])})
        elif kind == "txframe":
            log["txframes"].append({"at": float(parts[1]), "length": int(parts[2]), "crc_ok": parts[3] == "1",
                                    "bytes": bytes.fromhex(parts[4]) if len(parts) > 4 and "x" not in parts[4]
                                    else b""})
        elif kind == "rxframe":
            log["rxframes"].append({"at": float(parts[1]), "kind": int(parts[2]), "tb_frame": int(parts[3]),
                                    "slot": int(parts[4]), "length": int(parts[8]), "flags": int(parts[9]),
                                    "frame_byte": int(parts[10])})
        elif kind == "rxabort":
            log["aborts"].append(float(parts[1]))
        elif kind == "enable":
            log["enable"].append((float(parts[1]), parts[2], parts[3], parts[4], parts[5]))
        elif kind == "beam":
            log["beam"].append({"start": float(parts[1]), "end": float(parts[2]), "count": int(parts[3]),
                                "period_min": float(parts[4]), "period_max": float(parts[5]),
                                "setup_min": float(parts[6]), "bits": parts[7:15]})
        elif kind == "load":
            log["load"].append((float(parts[1]), parts[2]))
        elif kind == "lock":
            log["lock"].append((float(parts[1]), parts[2], parts[3], parts[4]))
        elif kind == "reset":
            log["reset"].append((float(parts[1]), *parts[2:7]))
        elif kind == "store":
            log["store"].append((float(parts[1]), parts[2]))
        elif kind == "error":
            log["errors"].append(" ".join(parts[2:]))
        elif kind == "note":
            log["notes"].append(" ".join(parts[2:]))
        elif kind == "summary":
            log["summary"][parts[1]] = int(parts[2])
        elif kind == "end":
            log["end"] = float(parts[1])
    return log


def parse_capture(path, first, last, frame_zero):
    """DAC words per group over frame-relative samples [first, last), and whether each was seen."""
    length = last - first
    words = np.zeros((2, length, 4, 2), dtype=np.int64)
    seen = np.zeros((2, length), dtype=bool)
    unknown = np.zeros((2, length), dtype=bool)
    syncs = {0: [], 1: []}
    if not path.exists():
        return words, seen, unknown, syncs
    position = [None, None]
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) < 3:
            continue
        group = int(parts[1])
        if parts[0] == "s":
            position[group] = float(parts[2]) - frame_zero
            syncs[group].append(position[group])
            continue
        if position[group] is None:
            continue
        if parts[0] == "z":
            count = int(parts[2])
            index = int(math.floor(position[group] + 0.5)) - first
            low, high = max(index, 0), min(index + count, length)
            if high > low:
                seen[group, low:high] = True
                words[group, low:high] = 0
            position[group] += count
        elif parts[0] == "d":
            index = int(math.floor(position[group] + 0.5)) - first
            if 0 <= index < length:
                text = parts[2].lower()
                seen[group, index] = True
                if "x" in text or "z" in text:
                    unknown[group, index] = True
                else:
                    value = int(text, 16)
                    for chain in range(4):
                        words[group, index, chain, 0] = signed(value >> (24 * chain + 12), 12)
                        words[group, index, chain, 1] = signed(value >> (24 * chain), 12)
            position[group] += 1
    return words, seen, unknown, syncs


# Model

class Model:
    def __init__(self, case, plan):
        stimulus = np.load(case / "stimulus.npz")
        self.stream = stimulus["stream"]
        self.bits = {key: stimulus[key] for key in stimulus.files if key.startswith("bits_")}
        self.plan = plan
        self.main_first = plan["main_first"]
        self.cache = {}

    def table(self, shift):
        key = ("table", shift)
        if key not in self.cache:
            self.cache[key] = scenario.calibration_table(self.stream, self.main_first, shift[0], shift[1])
        return self.cache[key]

    def slot_dac(self, tb_frame, slot_number, shift, table, frame_registers=None):
        """frame_registers replaces the plan's PN and calibration registers of the frame."""
        uses = frame.frame_table(calibration=tb_frame == 0)[slot_number]
        if frame_registers is None:
            frame_registers = self.plan["frame_registers"].get(str(tb_frame), {})
        data = next((i for i, e in enumerate(self.plan["data_slots"])
                     if (e["tb_frame"], e["slot"]) == (tb_frame, slot_number)), None)
        if data is None or tb_frame == 0:
            result = slot.run_slot(np.zeros((frame.CHAINS, SLOT, 2), dtype=np.int64), dict(frame_registers), table,
                                   [None] * frame.USERS, uses)
            return result.dac, None
        entry = self.plan["data_slots"][data]
        regs = dict(frame_registers, **entry["registers"])
        regs["modulation"] = tuple(regs["modulation"])
        regs.update(floor=self.plan["pivot_floor"], tx_scale=self.plan["tx_scale"])
        bits = [self.bits.get(f"bits_{data}_{k}") for k in range(frame.USERS)]
        adc = scenario.image_slot(self.stream, self.main_first, slot_start(tb_frame, slot_number), *shift)
        result = slot.run_slot(adc, regs, table, scenario.fill_bits(bits, regs), uses)
        return result.dac, result


def table_reads(plan, reads_by_name):
    entries = {}
    for m, g in plan["table_entries"]:
        re_value = reads_by_name.get(f"table_re_{m}_{g}")
        im_value = reads_by_name.get(f"table_im_{m}_{g}")
        if re_value is None or im_value is None:
            return None
        entries[(m, g)] = (signed(re_value, 32), signed(im_value, 32))
    return entries


def find_adc_shift(model, plan, entries, search):
    """ADC alignment at which the model's table gives every entry read from the image."""
    if entries is None or all(v == (0, 0) for v in entries.values()):
        return None
    candidates = [0]
    for distance in range(1, search + 1):
        candidates += [distance, -distance]
    for shift in candidates:
        for pair in ((shift, shift),):
            table, _ = model.table(pair)
            if all(tuple(int(x) for x in table[m, g]) == value for (m, g), value in entries.items()):
                return pair
    for shift in candidates:
        for pair in ((shift, shift + 1), (shift, shift - 1)):
            table, _ = model.table(pair)
            if all(tuple(int(x) for x in table[m, g]) == value for (m, g), value in entries.items()):
                return pair
    return None


def find_dac_delay(words, seen, first, expected, position, search):
    """Per group, the delay in samples at which a captured symbol equals the model.

    expected holds the symbol, (8, n, 2), and position is its frame-relative
    first sample.
    """
    delays = []
    length = expected.shape[1]
    for group in range(2):
        found = None
        target = np.transpose(expected[4 * group:4 * group + 4], (1, 0, 2))
        if target.any():
            for delay in sorted(range(-search, search + 1), key=abs):
                index = position + delay - first
                if index < 0 or index + length > words.shape[1]:
                    continue
                if seen[group, index:index + length].all() and \
                        np.array_equal(words[group, index:index + length], target):
                    found = delay
                    break
        delays.append(found)
    return delays


DELAY_SLOT = (1, 0)


# Checks

def check(case, simulation_code=0, simulation_log=""):
    case = Path(case)
    plan = json.loads((case / "plan.json").read_text())
    settings = plan["settings"]
    log = parse_events(case / "events.txt")
    summary = log["summary"]
    report = Report()
    tags = {int(k): v["name"] for k, v in plan["tags"].items()}
    reads = {}
    read_times = {}
    for entry in log["reads"]:
        name = tags.get(entry["tag"])
        if name is not None:
            reads[name] = entry["value"]
            read_times[name] = entry["at"]

    # Infrastructure
    ended = summary.get("ended") == 1
    report.add("infrastructure", "simulation ran to its end", ended and simulation_code == 0,
               f"exit {simulation_code}, " + ("ended" if ended else "stopped or crashed") +
               ("" if ended else f", last output: {simulation_log.strip().splitlines()[-1:]}" if simulation_log else ""))
    report.add("infrastructure", "host, unit and control scripts ran", summary.get("script_errors", 1) == 0 and
               summary.get("host_done") == 1 and log["timeline"] is not None,
               "; ".join(e for e in log["errors"] if "dac_fclk" not in e and "level" not in e
                         and "unknown" not in e)[:400])
    report.add("infrastructure", "distributed unit kept to its schedule", summary.get("du_late", 1) == 0,
               f"{summary.get('du_late')} frames late, {summary.get('du_frames')} sent")
    locked = [entry for entry in log["lock"] if entry[1:] == ("1", "1", "1")]
    report.add("infrastructure", "PLL models lock (PLL_RX, PLL_TX, PLL_SYS)", bool(locked),
               f"all locked at sample {locked[0][0]:.0f}" if locked else "never all locked")
    released = all(any(entry[1 + d] == "0" for entry in log["reset"]) for d in range(5))
    report.add("infrastructure", "every domain leaves reset", released,
               "core, rx, weight, sys and rgmii released" if released else "a domain never released")
    timeline = log["timeline"]
    release = next((entry[0] for entry in log["reset"] if entry[1] == "0"), None)
    duration = (log["end"] - release) if release is not None and log["end"] is not None else 0
    for group in range(2):
        words_seen = summary.get(f"frame_clock_words{group}", 0)
        errors = summary.get(f"frame_clock_errors{group}", -1)
        report.add("infrastructure", f"dac_fclk[{group}] carries 111111000000 throughout",
                   errors == 0 and words_seen > 0.9 * duration,
                   f"{words_seen} words, {errors} wrong, about {duration:.0f} expected")
    report.add("infrastructure", "DAC LVDS legs complementary", summary.get("leg_errors", -1) == 0,
               f"{summary.get('leg_errors')} bit times with equal legs")
    report.add("infrastructure", "rgmii_txc toggles", summary.get("txc_edges", 0) > 1000,
               f"{summary.get('txc_edges')} rising edges")

    # Pins
    report.add("pins", "outputs at their safe levels while clk_core or clk_sys is in reset",
               summary.get("safe_level_errors", -1) == 0, f"{summary.get('safe_level_errors')} oscillator cycles off")
    report.add("pins", "no unknown control output after its domain's reset",
               summary.get("unknown_errors", -1) == 0, f"{summary.get('unknown_errors')} cycles with X or Z")
    report.add("pins", "beam_sclk only with beam_cs_n low", summary.get("beam_clock_errors", -1) == 0,
               f"{summary.get('beam_clock_errors')} stray edges")

    if timeline is None:
        finish(report, plan)
        return summarize(report, plan)
    frame_zero = timeline[1]
    acquisition = log["acquisition"] if log["acquisition"] is not None else frame_zero
    report.figures["calibration_frame"] = ("the frame that acquisition starts" if acquisition == frame_zero
                                           else "the frame after acquisition")
    for status in log["status"]:
        index = math.floor((status["at"] - frame_zero + 1000) / SLOT)
        status["tb_frame"], status["tb_slot"] = divmod(index, scenario.SLOTS_PER_FRAME)
    log["first_slot"] = (acquisition - frame_zero) // SLOT

    # DAC capture and alignment
    first, last = settings["capture_first"], settings["capture_last"]
    words, seen, unknown, syncs = parse_capture(case / "dac.txt", first, last, frame_zero)
    model = Model(case, plan)
    entries = table_reads(plan, reads)
    shift = find_adc_shift(model, plan, entries, plan["search"])
    report.add("registers", "calibration table read through its window equals the model", shift is not None,
               f"ADC alignment {shift} samples" if shift else
               f"no alignment within +-{plan['search']} samples gives the {len(plan['table_entries'])} entries read")
    report.figures["adc_alignment"] = shift
    table, flags = model.table(shift or (0, 0))

    # A PN at the reset values of PN_CONTROL is tried as well, so that PN
    # registers taken a frame late fail the PN slots alone and not the
    # alignment of every other check.
    for registers in (None, {}):
        pn_dac, _ = model.slot_dac(*DELAY_SLOT, (0, 0), table, registers)
        delays = find_dac_delay(words, seen, first, pn_dac[:, :SYMBOL_LENGTH[0]], slot_start(*DELAY_SLOT),
                                plan["search"])
        if None not in delays:
            break
    aligned = None not in delays and delays[0] == delays[1]
    report.add("dac", "DAC alignment found on the first PN symbol, equal for both groups", aligned,
               f"delays {delays} samples after the frame timeline")
    report.figures["dac_delay"] = delays
    delay = delays[0] if delays[0] is not None else (delays[1] if delays[1] is not None else 0)

    # DAC words slot by slot
    results = {}
    for expect in plan["expect"]:
        tb_frame, slot_number, classes = expect["tb_frame"], expect["slot"], expect["classes"]
        if all(c == "none" for c in classes):
            continue
        needs_model = any(c in ("must", "or_zero") for c in classes)
        expected, result = (model.slot_dac(tb_frame, slot_number, shift or (0, 0), table) if needs_model
                            else (np.zeros((frame.CHAINS, SLOT, 2), dtype=np.int64), None))
        results[(tb_frame, slot_number)] = result
        failures = []
        compared = 0
        for symbol in range(7):
            kind = classes[symbol]
            if kind == "none":
                continue
            start = frame.SYMBOL_START[symbol]
            length = SYMBOL_LENGTH[symbol]
            index = slot_start(tb_frame, slot_number) + start + delay - first
            for chain in range(frame.CHAINS):
                group, lane = divmod(chain, 4)
                low, high = max(index, 0), min(index + length, words.shape[1])
                if high - low < length:
                    failures.append(f"symbol {symbol} chain {chain} not captured")
                    continue
                got = words[group, low:high, lane]
                want = expected[chain, start:start + length]
                complete = seen[group, low:high].all() and not unknown[group, low:high].any()
                matches = complete and np.array_equal(got, want)
                silent = complete and not got.any()
                compared += length
                good = {"must": matches, "zero": silent, "or_zero": matches or silent}[kind]
                if not good:
                    wrong = int(np.count_nonzero(np.any(got != want, axis=-1))) if kind != "zero" else \
                        int(np.count_nonzero(np.any(got != 0, axis=-1)))
                    failures.append(f"symbol {symbol} chain {chain} {kind}: {wrong} of {length} samples differ"
                                    + ("" if complete else ", words missing or unknown"))
        label = f"frame {tb_frame} slot {slot_number} ({'/'.join(sorted(set(classes) - {'none'}))})"
        report.add("dac", f"DAC words of {label}", not failures and aligned,
                   f"{compared} samples compared" + (", alignment unknown" if not aligned else "") +
                   (f", {len(failures)} failures: " + "; ".join(failures[:4]) if failures else ""))

    check_registers(report, plan, reads, log, results, frame_zero, shift)
    if plan.get("early_request"):
        check_early_request(report, plan, reads, log)
    check_fronthaul(report, plan, reads, log, frame_zero)
    check_enables(report, plan, log, frame_zero, delay, aligned)
    check_beams(report, plan, log, frame_zero, delay, aligned)
    check_reports(report, plan, reads, log, frame_zero, delay, aligned)
    finish(report, plan)
    return summarize(report, plan)


def field(value, high, low):
    return None if value is None else (value >> low) & ((1 << (high - low + 1)) - 1)


def bus_alive(log):
    """The register checks count only once ID has read back, so that a dead bus reading zero passes none."""
    polls = [p for p in log["polls"] if p["address"] == scenario.ID]
    return bool(polls) and polls[0]["ok"]


def check_registers(report, plan, reads, log, results, frame_zero, shift):
    alive = bus_alive(log)
    dead = "" if alive else ", and ID never read back"

    def expect(name, condition, detail):
        value = reads.get(name)
        ok = alive and value is not None and condition(value)
        report.add("registers", name.replace("_", " "), ok,
                   (f"read {value:#010x}, expected {detail}" if value is not None else "never read") + dead)

    report.add("registers", "ID reads 0x424D494D", alive, "polled until clk_sys was up")
    expect("version", lambda v: v == 0x00010000, "0x00010000")
    clock_ok = lambda v: (v & 0x4F) == 0x4F and field(v, 4, 4) == field(v, 20, 20) and field(v, 5, 5) == field(v, 21, 21)
    expect("clock_status", clock_ok, "locks, heartbeat and sample ready set, phases as chosen")
    expect("clock_end", clock_ok, "the same at the end")
    rx_ok = lambda v: (v & 0x3) == 0x1 and field(v, 17, 16) == 0
    expect("rx_status", rx_ok, "ALIGNED, no lane alarm, no word margin alarm after the word cut")
    expect("rx_end", rx_ok, "the same at the end")
    lanes = [reads.get(f"lane_status{i}") for i in range(18)]
    good = [v is not None and field(v, 24, 24) == 1 and field(v, 25, 25) == 0 for v in lanes]
    report.add("registers", "every lane trained without alarm", all(good),
               f"{sum(good)} of 18 lanes TRAINED without ALARM" +
               (f", eye widths {[field(v, 14, 8) for v in lanes]}" if all(v is not None for v in lanes) else ""))
    expect("mute_configured", lambda v: field(v, 1, 1) == 0 and field(v, 2, 2) == 0 and field(v, 6, 6) == 1,
           "NOT_CONFIGURED and FORCED clear, NO_TABLE set")
    expect("pps_locked", lambda v: field(v, 1, 0) == 1, "STATE 1 (locked) in frame 0")
    expect("pps_end", lambda v: field(v, 1, 0) == 1, "STATE 1 at the end")
    delta = None
    # Status frames sent before the PPS acquisition jump carry the image's own
    # free-running numbers, so the numbering is taken from frame 0 on.
    aligned = [s for s in log["status"] if log["timeline"] and s["at"] >= log["timeline"][1]]
    if aligned:
        first = aligned[0]
        delta = (first["frame"] - first["tb_frame"]) % 256
    expect("frame_zero_status", lambda v: delta is not None and field(v, 12, 8) == 0 and
           field(v, 7, 0) == delta, "slot 0 of frame 0, numbered as the status frames")
    expect("frame_one", lambda v: delta is not None and field(v, 12, 8) == 0 and field(v, 7, 0) == (delta + 1) % 256,
           "slot 0 of frame 1, numbered as the status frames")
    expect("cal_request_pending", lambda v: field(v, 4, 4) == 1, "CAL_REQUEST reads 1 until the frame starts")
    expect("cal_request_taken", lambda v: field(v, 4, 4) == 0, "CAL_REQUEST clear once frame 0 runs")
    expect("cal_frame_status", lambda v: field(v, 4, 4) == 1, "CAL_FRAME set in frame 0")
    expect("cal_solved", lambda v: field(v, 1, 1) == 1 and field(v, 2, 2) == 0 and field(v, 15, 8) == 0
           and field(v, 0, 0) == 0, "LAST_OK, not BUSY, no weak chains")
    solved = reads.get("cal_solved")
    expect("cal_swapped", lambda v: field(v, 3, 3) == 1 and field(v, 4, 4) == 0 and solved is not None and
           field(v, 23, 16) == (field(solved, 23, 16) + 1) % 256, "TABLE_VALID, TABLE_COUNT one up, CAL_FRAME clear")
    expect("mute_no_table", lambda v: field(v, 6, 6) == 1, "NO_TABLE set before the swap")
    expect("mute_with_table", lambda v: field(v, 8, 0) == 0, "no mute cause in frame 1")
    expect("mute_end", lambda v: field(v, 8, 0) == 0, "no mute cause at the end")
    distance = reads.get("rx_distance")
    expect("rx_distance", lambda v: field(v, 16, 16) == 1 and field(v, 17, 17) == 0, "VALID, not CHANGED")
    expect("cal_distance", lambda v: distance is not None and field(v, 15, 8) == field(distance, 15, 8),
           "SAMPLES equal to RX_DISTANCE.SAMPLES")
    expect("irq_after_refusal", lambda v: field(v, 10, 10) == 1, "WRITE_REFUSED set by the write to a set in use")
    expect("irq_after_clear", lambda v: field(v, 10, 10) == 0, "WRITE_REFUSED clear after W1C")
    expect("fh_end", lambda v: field(v, 0, 0) == 1, "FRAMES_SEEN")
    irq = [(entry[0], entry[4]) for entry in log["enable"]]
    low = [at for at, level in irq if level == "0"]
    refusal = next((w["at"] - 20 for w in log["writes"] if w["address"] == scenario.BEAM_SET + 12 and
                    w["at"] > frame_zero), None)
    report.add("registers", "host_irq_n falls after the refused write and rises after the clear",
               alive and refusal is not None and any(at > refusal for at in low) and irq and irq[-1][1] == "1",
               f"{len(low)} falls" + dead)

    def difference(name, base="base1"):
        end, start = reads.get(f"end_{name}"), reads.get(f"{base}_{name}")
        return None if end is None or start is None else (end - start) % (1 << 32)

    for name, base, wanted in (("ACCESS_ERRORS", "base0", 2), ("REFUSED_WRITES", "base0", 1),
                               ("PPS_LOSS_EVENTS", "base0", 0)):
        value = difference(name, base)
        report.add("registers", f"{name} counts {wanted}", alive and value == wanted, f"counted {value}" + dead)
    frames = difference("STATUS_FRAMES_SENT", "base0")
    window = (read_time(log, plan, "base0_STATUS_FRAMES_SENT"), read_time(log, plan, "end_STATUS_FRAMES_SENT"))
    seen = sum(1 for s in log["status"] if None not in window and window[0] < s["at"] < window[1])
    report.add("registers", "STATUS_FRAMES_SENT agrees with the status frames seen",
               alive and seen > 0 and frames is not None and abs(frames - seen) <= 1,
               f"counted {frames}, seen {seen}" + dead)

    # Floored groups of the last pass, against the model
    for name in [n for n in reads if n.startswith("pass_")]:
        _, tb_frame, slot_number = name.split("_")
        result = results.get((int(tb_frame), int(slot_number)))
        value = reads[name]
        if result is None or result.engine is None:
            continue
        floored = int(np.count_nonzero(np.asarray(result.engine.floored, dtype=bool).any(axis=1)))
        report.add("registers", f"ENGINE_STATUS.FLOORED_GROUPS of frame {tb_frame} slot {slot_number}",
                   alive and shift is not None and field(value, 23, 16) == floored,
                   f"read {field(value, 23, 16)}, model {floored}" + dead +
                   ("" if shift is not None else ", ADC alignment unknown"))

    # SAT_IFFT across the slot sent with IFFT_MASK 0, in the runs that have one
    if plan.get("clipped_slot") is None:
        return
    clipped = tuple(plan["clipped_slot"])
    result = results.get(clipped)
    wanted = inverse_saturations(result) if result is not None and result.precoded is not None else None
    before, after = reads.get("sat_ifft_before"), reads.get("sat_ifft_after")
    counted = None if before is None or after is None else (after - before) % (1 << 32)
    report.figures["sat_ifft"] = {"counted": counted, "model": wanted}
    report.add("registers",
               f"SAT_IFFT counts the saturations and clipped rails of frame {clipped[0]} slot {clipped[1]}",
               alive and shift is not None and wanted is not None and counted == wanted,
               f"counted {counted}, model {wanted}" + dead + ("" if shift is not None else ", ADC alignment unknown"))


def inverse_saturations(result):
    """Saturating butterflies and twiddle products of a slot's two inverse transforms, and its clipped DAC rails."""
    count = 0
    for bins in result.precoded:
        time, flags = ifft_fixed(ofdm_tx.place(bins), result.regs["ifft_scale"], count_saturation=True)
        count += int(flags.sum()) + int(np.count_nonzero(saturates(rnd(time, ofdm_tx.DAC_SHIFT), ofdm_tx.DAC_BITS)))
    return count


def check_early_request(report, plan, reads, log):
    """A request written before the first PPS edge waits for a window whose bursts go out."""
    alive = bus_alive(log)
    configured, before = reads.get("frame_configured"), reads.get("frame_before_pps")
    passed = configured is not None and before is not None and field(configured, 7, 0) != field(before, 7, 0)
    report.add("registers", "the free-running timing passed a frame boundary before the PPS edge",
               alive and passed, f"FRAME {field(configured, 7, 0)} after configuration and "
                                 f"{field(before, 7, 0)} before the edge")
    status = reads.get("cal_status_before_pps")
    report.add("registers", "no calibration window before the PPS edge",
               alive and status is not None and field(status, 4, 0) == 0 and field(status, 15, 8) == 0,
               f"CAL_STATUS {status:#010x}, expected no BUSY, verdict, table or CAL_FRAME" if status is not None
               else "never read")


def read_time(log, plan, name):
    tag = next((int(k) for k, v in plan["tags"].items() if v["name"] == name), None)
    return next((r["at"] for r in log["reads"] if r["tag"] == tag), None)


def check_fronthaul(report, plan, reads, log, frame_zero):
    def difference(name, base="base1"):
        end, start = reads.get(f"end_{name}"), reads.get(f"{base}_{name}")
        return None if end is None or start is None else (end - start) % (1 << 32)

    # The duplicate repeats a sequence number and the keep-alive skips one,
    # and each counts one gap.
    wanted = {"FH_ACCEPTED": plan["expected_accepted"], "FH_DROP_LATE": 1, "FH_DROP_UNSCHEDULED": 1,
              "FH_DROP_DUPLICATE": 1, "FH_MISSING": 0, "FH_SEQUENCE_GAPS": 2} if plan["errors"] else \
             {"FH_ACCEPTED": plan["expected_accepted"], "FH_MISSING": 0}
    alive = bus_alive(log)
    dead = "" if alive else ", and ID never read back"
    for name, value in wanted.items():
        counted = difference(name)
        report.add("fronthaul", f"{name} counts {value}", alive and counted == value, f"counted {counted}" + dead)
    loss = difference("FH_LOSS_EVENTS", "base0")
    report.add("fronthaul", "no fronthaul loss, 220 us gap included", alive and loss == 0,
               f"FH_LOSS_EVENTS counted {loss}" + dead)
    if plan["errors"]:
        # The frame cut by the clk_rgmii reset may count as a CRC or format drop.
        crc, form = difference("FH_DROP_CRC"), difference("FH_DROP_FORMAT")
        ok = alive and crc is not None and form is not None and crc >= 1 and form >= 1 and \
            crc + form <= 2 + plan["rgmii_reset"]
        report.add("fronthaul", "FH_DROP_CRC and FH_DROP_FORMAT count one each, the cut frame aside", ok,
                   f"counted {crc} and {form}")

        # A keep-alive of length 7 to each address, the new one first
        before, after = reads.get("mac_before"), reads.get("mac_after")
        counted = None if before is None or after is None else (after - before) % (1 << 32)
        probes = [f for f in log["rxframes"] if f["kind"] == scenario.KEEPALIVE and f["length"] == 7]
        order = [bool(f["flags"] & scenario.NEW_DESTINATION) for f in probes]
        report.add("fronthaul", "after an FH_MAC_HIGH write the new address is judged and the old one ignored",
                   alive and order == [True, False] and counted == 1,
                   f"FH_DROP_FORMAT counted {counted} for {len(probes)} bad keep-alives" + dead)
    if plan["rgmii_reset"]:
        cut = log["aborts"]
        report.add("fronthaul", "clk_rgmii reset cut a frame in progress", bool(cut), f"{len(cut)} frames cut")

    # One status frame per slot, numbered like the frame timeline
    first_slot = log["first_slot"]
    last_slot = plan["end_slot"][0] * scenario.SLOTS_PER_FRAME + plan["end_slot"][1]
    by_slot = {}
    for status in log["status"]:
        by_slot.setdefault(status["tb_frame"] * scenario.SLOTS_PER_FRAME + status["tb_slot"], []).append(status)
    missing = [k for k in range(first_slot, last_slot) if len(by_slot.get(k, [])) != 1]
    counted = [s for s in log["status"] if s["tb_frame"] * scenario.SLOTS_PER_FRAME + s["tb_slot"] >= first_slot]
    deltas = {(s["frame"] - s["tb_frame"]) % 256 for s in counted}
    wrong_slot = [s for s in counted if s["slot"] != s["tb_slot"]]
    report.add("fronthaul", "one status frame per slot with the right frame and slot", not missing and
               len(deltas) == 1 and not wrong_slot,
               f"{len(log['status'])} status frames, slots without exactly one: {missing[:6]}, "
               f"{len(wrong_slot)} with a wrong slot, frame offsets {sorted(deltas)[:4]}")
    bad = [f for f in log["txframes"] if not f["crc_ok"]]
    report.add("fronthaul", "every frame sent by the image has a good FCS", log["txframes"] and not bad,
               f"{len(log['txframes'])} frames, {len(bad)} bad")
    calibration_flags = []
    for frame_bytes in log["txframes"]:
        data = frame_bytes["bytes"]
        if len(data) >= 34 and data[12:14] == b"\x88\xb5" and data[14] & 0xF == 2:
            slot_index = math.floor((frame_bytes["at"] - frame_zero + 1000) / SLOT)
            if slot_index < log["first_slot"]:
                continue
            calibration_frame = 0 <= slot_index < scenario.SLOTS_PER_FRAME
            header_ok = data[0:6] == b"\xff" * 6 and data[6:12] == bytes.fromhex("020000000001") and \
                data[20:22] == b"\x00\x10"
            flag = (int.from_bytes(data[30:34], "big") >> 4) & 1
            calibration_flags.append(header_ok and flag == calibration_frame)
    report.add("fronthaul", "status frames addressed to FH_PEER, CAL_FRAME set in frame 0 only",
               calibration_flags and all(calibration_flags),
               f"{sum(calibration_flags)} of {len(calibration_flags)} status frames right")


def level_at(events, position, column):
    value = None
    for at, *levels in events:
        if at > position:
            break
        value = levels[column]
    return value


def symbol_of(position):
    for symbol in range(6, -1, -1):
        if position >= frame.SYMBOL_START[symbol]:
            return symbol, position - frame.SYMBOL_START[symbol]
    return 0, position


def check_enables(report, plan, log, frame_zero, delay, aligned):
    events = [(at - frame_zero - delay, tr, pa, dac, irq) for at, tr, pa, dac, irq in log["enable"]]
    first = log["first_slot"] * SLOT
    end = slot_start(*plan["end_slot"])

    # Every edge inside a guard at its offset
    wrong = []
    edges = 0
    previous = None
    for position, tr, pa, dac, _ in events:
        if previous is not None and first <= position < end:
            index = math.floor(position / SLOT)
            tb_frame, slot_number = divmod(index, scenario.SLOTS_PER_FRAME)
            uses = frame.frame_table(calibration=tb_frame == 0)[slot_number]
            symbol, offset = symbol_of(position - index * SLOT)
            for column, name in ((0, "tr_tx"), (1, "pa_en")):
                old, new = int(previous[column], 16), int((tr, pa)[column], 16)
                if old == new:
                    continue
                edges += 1
                rising = new & ~old
                wanted = GUARD_OFFSETS["tr"] if column == 0 else GUARD_OFFSETS["pa_rise" if rising else "pa_fall"]
                if uses[symbol].use != frame.GUARD or abs(offset - wanted) > EDGE_TOLERANCE:
                    wrong.append(f"{name} {old:02x}->{new:02x} in frame {tb_frame} slot {slot_number} "
                                 f"symbol {symbol} at {offset:.0f}")
        previous = (tr, pa, dac)
    report.add("enables", "T/R and PA edges fall inside guards at their offsets", aligned and edges > 0 and not wrong,
               f"{edges} edges, {len(wrong)} misplaced" + (": " + "; ".join(wrong[:3]) if wrong else "") +
               ("" if aligned else ", DAC alignment unknown"))

    # Levels in the middle of symbols
    wrong = []
    for expect in plan["expect"]:
        tb_frame, slot_number, classes = expect["tb_frame"], expect["slot"], expect["classes"]
        if tb_frame < 1:
            continue
        uses = expect["uses"]
        for symbol in range(7):
            middle = slot_start(tb_frame, slot_number) + frame.SYMBOL_START[symbol] + SYMBOL_LENGTH[symbol] // 2
            tr, pa, dac = (level_at(events, middle, c) for c in range(3))
            if uses[symbol] in (frame.DL_DATA, frame.PN):
                want = ("ff", "ff", "3") if classes[symbol] == "must" else ("ff", "00", None)
            elif uses[symbol] == frame.PILOT:
                want = ("00", "00", None)
            else:
                continue
            got = (tr, pa, dac)
            if any(w is not None and g != w for w, g in zip(want, got)):
                wrong.append(f"frame {tb_frame} slot {slot_number} symbol {symbol}: tr_tx {tr} pa_en {pa} "
                             f"dac_tx_en {dac}")
    report.add("enables", "T/R, PA and DAC enables in PN, pilot and downlink symbols of frame 1",
               aligned and not wrong,
               f"{len(wrong)} symbols wrong" + (": " + "; ".join(wrong[:3]) if wrong else ""))

    muted = []
    for expect in plan["expect"]:
        if expect["tb_frame"] != 0:
            continue
        for symbol in range(7):
            if expect["uses"][symbol] == frame.DL_DATA:
                middle = slot_start(0, expect["slot"]) + frame.SYMBOL_START[symbol] + SYMBOL_LENGTH[symbol] // 2
                if level_at(events, middle, 1) not in ("00", None):
                    muted.append(f"slot {expect['slot']} symbol {symbol}")
    report.add("enables", "pa_en low in data slots muted for want of a table", aligned and not muted,
               f"{len(muted)} symbols with pa_en up" + (f": {muted[:3]}" if muted else ""))


def beam_expectations(plan, log, frame_zero):
    """Set and length of every beam load from frame -1 slot 19 on, from the host's writes."""
    writes = [(w["at"] - frame_zero, w["address"], w["value"]) for w in log["writes"]]
    selects = [(at, value) for at, address, value in writes if address == scenario.BEAM_SELECT]
    lengths = {s: [(-1e12, 512)] for s in range(4)}
    refused = next((w["at"] - frame_zero for w in log["writes"] if w["address"] == scenario.BEAM_SET + 12
                    and w["at"] > frame_zero), None)
    for at, address, value in writes:
        if scenario.BEAM_SET <= address < scenario.BEAM_SET + 16 and at != refused:
            lengths[(address - scenario.BEAM_SET) // 4].append((at, value & 0x3FF))
    memory_written = {int(s): min(at for at, address, _ in writes if address == scenario.BEAM_MEMORY + 512 * int(s))
                      for s in plan["beam_sets"]
                      if any(address == scenario.BEAM_MEMORY + 512 * int(s) for _, address, _ in writes)}
    loads = []
    for index in range(min(log["first_slot"] + 1, -1),
                       plan["end_slot"][0] * scenario.SLOTS_PER_FRAME + plan["end_slot"][1]):
        tb_frame, slot_number = divmod(index, scenario.SLOTS_PER_FRAME)
        uses = frame.frame_table(calibration=tb_frame == 0)[slot_number]
        for symbol, entry in enumerate(uses):
            if entry.beam == frame.BEAM_NONE:
                continue
            guard = index * SLOT + frame.SYMBOL_START[symbol]
            copy = index * SLOT + frame.SYMBOL_START[6] if symbol == 6 else (index - 1) * SLOT + frame.SYMBOL_START[6]
            select = [value for at, value in selects if at < copy - 4][-1:]
            if not select:
                continue
            select = select[0]
            number = {frame.BEAM_DATA: select & 3, frame.BEAM_BROADCAST: (select >> 4) & 3,
                      frame.BEAM_CALIBRATION: (select >> 8) & 3}[entry.beam]
            length = [value for at, value in lengths[number] if at < guard][-1]
            known = number in memory_written and memory_written[number] < guard and \
                plan["beam_sets"][str(number)]["length"] == length
            loads.append({"guard": guard, "set": number, "length": length, "known": known,
                          "where": f"frame {tb_frame} slot {slot_number} symbol {symbol}"})
    return loads


def check_beams(report, plan, log, frame_zero, delay, aligned):
    loads = beam_expectations(plan, log, frame_zero)
    transfers = [dict(b, start=b["start"] - frame_zero - delay, end=b["end"] - frame_zero - delay) for b in log["beam"]]
    strobes = [(at - frame_zero - delay, level) for at, level in log["load"]]
    wrong = []
    for load in loads:
        window = (load["guard"], load["guard"] + SYMBOL_LENGTH[6])
        inside = [t for t in transfers if window[0] <= t["start"] < window[1]]
        if len(inside) != 1:
            wrong.append(f"{load['where']}: {len(inside)} transfers")
            continue
        transfer = inside[0]
        offset = transfer["start"] - load["guard"]
        problems = []
        if abs(offset - GUARD_OFFSETS["beam"]) > EDGE_TOLERANCE:
            problems.append(f"chip select at {offset:.0f}")
        if transfer["count"] != load["length"]:
            problems.append(f"{transfer['count']} bits for LENGTH {load['length']}")
        if transfer["count"] > 1 and not (64000 < transfer["period_min"] and transfer["period_max"] < 66300):
            problems.append(f"clock period {transfer['period_min']:.0f} to {transfer['period_max']:.0f} ps")
        if transfer["setup_min"] < 30000:
            problems.append(f"data {transfer['setup_min']:.0f} ps before the clock")
        if load["known"]:
            words = plan["beam_sets"][str(load["set"])]["words"]
            for subarray in range(8):
                wanted = "".join(f"{w:032b}" for w in words[subarray])[:load["length"]]
                got = bin(int(transfer["bits"][subarray], 16))[2:].zfill(512)[-transfer["count"]:] \
                    if "x" not in transfer["bits"][subarray] else "x"
                if got != wanted:
                    problems.append(f"subarray {subarray} bits differ from set {load['set']}")
                    break
        rise = [at for at, level in strobes if level == "1" and window[0] <= at < window[1]]
        if len(rise) != 1 or not 66 + 2 * load["length"] - EDGE_TOLERANCE <= rise[0] - load["guard"] <= \
                70 + 2 * load["length"] + EDGE_TOLERANCE:
            problems.append(f"load strobes at {[round(r - load['guard']) for r in rise]}")
        if problems:
            wrong.append(f"{load['where']}: " + ", ".join(problems))
    stray = [t for t in transfers if not any(l["guard"] <= t["start"] < l["guard"] + SYMBOL_LENGTH[6] for l in loads)
             and t["start"] >= (log["first_slot"] + 1) * SLOT]
    known = sum(1 for l in loads if l["known"])
    report.add("beams", "one beam load in every loading guard, with its set's bits and timing",
               aligned and loads and not wrong and not stray,
               f"{len(loads)} loads expected ({known} with known contents), {len(transfers)} transfers seen, "
               f"{len(wrong)} wrong, {len(stray)} outside a loading guard" + (": " + "; ".join(wrong[:3]) if wrong else ""))


def check_reports(report, plan, reads, log, frame_zero, delay, aligned):
    cycles = {name: field(value, 15, 0) for name, value in reads.items() if name.startswith("pass_")}
    report.figures["engine_cycles"] = cycles
    maximum = field(reads.get("engine_cycles_max"), 15, 0)
    report.figures["engine_cycles_max"] = maximum
    report.add("reports", f"weight engine pass within {ENGINE_TARGET_CYCLES} clk_weight cycles",
               bool(cycles) and all(v is not None and 0 < v <= ENGINE_TARGET_CYCLES for v in cycles.values())
               and maximum is not None and 0 < maximum <= ENGINE_TARGET_CYCLES,
               f"ENGINE_STATUS.CYCLES {cycles}, ENGINE_CYCLES_MAX {maximum}")
    late = None
    if reads.get("end_LATE_MUTES") is not None and reads.get("base1_LATE_MUTES") is not None:
        late = (reads["end_LATE_MUTES"] - reads["base1_LATE_MUTES"]) % (1 << 32)
    stale = None
    if reads.get("end_STALE_MUTES") is not None and reads.get("base1_STALE_MUTES") is not None:
        stale = (reads["end_STALE_MUTES"] - reads["base1_STALE_MUTES"]) % (1 << 32)
    alive = bus_alive(log)
    dead = "" if alive else ", and ID never read back"
    report.add("reports", "LATE_MUTES stays at zero", alive and late == 0, f"counted {late}" + dead)
    report.add("reports", "STALE_MUTES counts the slot of the clk_weight reset", alive and stale == 1,
               f"counted {stale}" + dead)

    # Store completion against the start of symbols 4 and 5
    stores = [(at - frame_zero - delay, bits) for at, bits in log["store"]]
    margins = []
    for expect in plan["expect"]:
        if expect["tb_frame"] < 1 or "must" not in (expect["classes"][4], expect["classes"][5]) or \
                expect["uses"][4] != frame.DL_DATA:
            continue
        base = slot_start(expect["tb_frame"], expect["slot"])
        for bit, symbol in ((1, 4), (0, 5)):
            done = [at for (at, bits), (_, before) in zip(stores[1:], stores[:-1])
                    if bits[bit] == "1" and before[bit] == "0" and base <= at < base + frame.SYMBOL_START[symbol]]
            deadline = base + frame.SYMBOL_START[symbol]
            margins.append((expect["tb_frame"], expect["slot"], symbol,
                            round(3 * (deadline - done[-1])) if done else None))
    report.figures["store_margins_cycles"] = margins
    connected = bool(log["store"])
    report.add("reports", "symbol 4 and 5 stores complete before their symbols start",
               connected and margins and all(m[3] is not None and m[3] > 0 for m in margins),
               (f"margins in clk_core cycles (frame, slot, symbol, margin): {margins}" if connected else
                "store completion probe not connected, define TB_STORE_COMPLETE to the stores' complete flags"))


def finish(report, plan):
    report.figures.setdefault("checks", len(report.checks))


def summarize(report, plan):
    counts = {c: [sum(1 for k in report.checks if k["category"] == c and not k["passed"]),
                  sum(1 for k in report.checks if k["category"] == c)] for c in CATEGORIES}
    failed = sum(v[0] for v in counts.values())
    total = sum(v[1] for v in counts.values())
    passed = failed == 0 and total > 0
    detail = ", ".join(f"{c} {v[0]}/{v[1]}" for c, v in counts.items())
    if passed:
        closing = f"PASS tb_top {plan['name']} seed {plan['seed']}: {total} checks"
    else:
        closing = f"FAIL tb_top {plan['name']} seed {plan['seed']}: {failed} of {total} checks failed ({detail})"
    return {"passed": passed, "closing": closing, "counts": counts, "checks": report.checks,
            "figures": report.figures}


def print_report(report):
    for entry in report["checks"]:
        print(f"{'pass' if entry['passed'] else 'FAIL'} {entry['category']}: {entry['name']}"
              + (f" ({entry['detail']})" if entry["detail"] else ""))
    for name, value in report["figures"].items():
        print(f"figure {name}: {value}")
    print(report["closing"])


def check_pattern(case):
    """Words captured from the pattern core: chain c sends I = n + 16c and Q = 4095 - n - c.

    Returns the number of words checked per group and a list of faults.
    """
    case = Path(case)
    faults = []
    counts = []
    for group in range(2):
        words = []
        for line in (case / "dac.txt").read_text().splitlines():
            parts = line.split()
            if len(parts) == 3 and parts[0] == "d" and int(parts[1]) == group:
                value = int(parts[2], 16)
                words.append([((value >> (24 * c + 12)) & 0xFFF, (value >> (24 * c)) & 0xFFF) for c in range(4)])
            elif len(parts) == 3 and parts[0] == "z" and int(parts[1]) == group:
                words += [[(0, 0)] * 4] * int(parts[2])
        counts.append(len(words))
        for index, word in enumerate(words):
            count = (word[0][0] - 64 * group) & 0xFFF
            for lane, (i_rail, q_rail) in enumerate(word):
                chain = 4 * group + lane
                if i_rail != (count + 16 * chain) & 0xFFF or q_rail != (4095 - count - chain) & 0xFFF:
                    faults.append(f"group {group} word {index} chain {chain}: I {i_rail:03x} Q {q_rail:03x}")
            if index and (count - ((words[index - 1][0][0] - 64 * group) & 0xFFF)) & 0xFFF != 1:
                faults.append(f"group {group} word {index} does not follow the word before")
    return counts, faults


def check_four_state(case):
    """Faults of a four-state run: no unknown or unsafe control output, every domain released."""
    log = parse_events(Path(case) / "events.txt")
    summary = log["summary"]
    faults = []
    if summary.get("ended") != 1:
        faults.append("the run did not reach its end")
    for name in ("unknown_errors", "safe_level_errors", "script_errors"):
        if summary.get(name) != 0:
            faults.append(f"{name} {summary.get(name)}")
    if not all(any(entry[1 + d] == "0" for entry in log["reset"]) for d in range(5)):
        faults.append("a domain never left reset")
    return faults
