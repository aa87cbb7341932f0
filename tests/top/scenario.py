"""Stimulus and plan of a top-level run, built from the bit-exact model."""

import json
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import channel, frame, qam, slot, sweep
from model.pn import pn_chips

SLOT = frame.SLOT_SAMPLES
SLOTS_PER_FRAME = frame.SLOTS_PER_FRAME
SAMPLE_PS = 1.0e6 / 30.72
BIT_PS = SAMPLE_PS / 12.0

# Register map, byte addresses
ID = 0x0000
VERSION = 0x0004
CONTROL = 0x0008
USERS = 0x000C
BETA = 0x0010
PIVOT_FLOOR = 0x0014
FFT_SCALE = 0x0018
BEAM_SELECT = 0x001C
BEAM_SET = 0x0020
PN_CONTROL = 0x0030
CALIBRATION = 0x0034
COUPLING_THRESHOLD = 0x0038
PPS_CONTROL = 0x003C
PPS_OFFSET = 0x0040
RX_CONTROL = 0x0044
FH_CONTROL = 0x0048
FH_MAC_HIGH = 0x004C
CLOCK_STATUS = 0x0100
MUTE_STATUS = 0x0104
RX_STATUS = 0x0108
RX_DISTANCE = 0x010C
CAL_STATUS = 0x0110
CAL_DISTANCE = 0x0114
PPS_STATUS = 0x0118
FRAME_STATUS = 0x011C
FH_STATUS = 0x0120
ENGINE_STATUS = 0x0124
ENGINE_CYCLES_MAX = 0x0128
LANE_STATUS = 0x0200
IRQ_STATUS = 0x0300
IRQ_ENABLE = 0x0304
BEAM_MEMORY = 0x1000
CAL_TABLE = 0x2000

COUNTERS = {
    "LATE_MUTES": 0x140, "STALE_MUTES": 0x144, "SAT_FFT": 0x148, "SAT_IFFT": 0x14C, "SAT_ENGINE": 0x150,
    "SAT_PRECODER": 0x154, "FLOORED_USER0": 0x158, "FLOORED_USER1": 0x15C, "FLOORED_USER2": 0x160,
    "FLOORED_USER3": 0x164, "FLOORED_GROUPS": 0x168, "SCALE_ZEROED_GROUPS": 0x16C, "FH_ACCEPTED": 0x170,
    "FH_DROP_CRC": 0x174, "FH_DROP_FORMAT": 0x178, "FH_DROP_LATE": 0x17C, "FH_DROP_UNSCHEDULED": 0x180,
    "FH_DROP_DUPLICATE": 0x184, "FH_MISSING": 0x188, "FH_SEQUENCE_GAPS": 0x18C, "FH_LOSS_EVENTS": 0x190,
    "PPS_LOSS_EVENTS": 0x194, "ACCESS_ERRORS": 0x198, "REFUSED_WRITES": 0x19C, "STATUS_FRAMES_SENT": 0x1A0,
}

# CONTROL bits
CONFIG_VALID = 1 << 0
CAL_REQUEST = 1 << 4
RESET_WEIGHT = 1 << 12

REFERENCE_CHAIN = 3
PIVOT_FLOOR_VALUE = 2048
FFT_MASK_VALUE = 0x600
IFFT_MASK_VALUE = 0x155
WRITE_REFUSED_BIT = 1 << 10

# Register timing at the pins
CAL_AMPLITUDE = 143
PN_AMPLITUDE = 91
PN_CHAIN_MASK = 0xDB
CLIPPED_SLOT = (1, 6)
CLIPPING_IFFT_MASK = 0x000
MAC_HIGH = 0x0200
NEW_MAC_HIGH = 0x0400

# Distributed-unit frame kinds and flags, as tb_top.sv reads them
DATA = 0
KEEPALIVE = 1
BAD_FCS = 1
BAD_VERSION = 2
FOREIGN_MAC = 4
SKIP_SEQUENCE = 8
AFTER_RGMII_RESET = 16
CUT_BY_RGMII_RESET = 32
WRONG_ETHERTYPE = 128
HOLD_SEQUENCE = 256
REPEAT_SEQUENCE = 512
NEW_DESTINATION = 1024

# Frame-relative sample of the start of tb slot (tb frame, slot)
def slot_start(tb_frame, slot_number):
    return (tb_frame * SLOTS_PER_FRAME + slot_number) * SLOT


@dataclass
class HostScript:
    """Host transfers. Lines without a time follow the line before, and the script is kept in time order."""
    lines: list = field(default_factory=list)
    tags: dict = field(default_factory=dict)

    def _add(self, op, at, first, second, third):
        when = "-" if at is None else str(int(at))
        order = self.lines[-1][0] if (at is None and self.lines) else (-10 ** 12 if at is None else int(at))
        self.lines.append((order, len(self.lines), f"{op} {when} {first & 0xFFFFFFFF:x} {second & 0xFFFFFFFF:x} "
                                                   f"{third & 0xFFFFFFFF:x}"))

    def write(self, address, value, at=None):
        self._add("write", at, address, value, 0)

    def read(self, address, name, at=None):
        tag = len(self.tags)
        self.tags[tag] = {"name": name, "address": address}
        self._add("read", at, address, tag, 0)
        return tag

    def poll(self, address, mask, value, tries, at=None):
        self._add("poll", at, tries << 16 | address, mask, value)

    def op(self, name, at=None, first=0, second=0, third=0):
        self._add(name, at, first, second, third)

    def text(self):
        return "\n".join(line for _, _, line in sorted(self.lines)) + "\n"


@dataclass
class Unit:
    """Frames of the distributed unit, sent in time order."""
    frames: list = field(default_factory=list)
    payload: bytearray = field(default_factory=bytearray)

    def add(self, at, kind, tb_frame=0, slot_number=0, user=0, symbol=0, modulation=0, data=b"", flags=0,
            purpose="keepalive"):
        offset = len(self.payload)
        self.payload += data
        self.frames.append({"at": int(at), "kind": kind, "tb_frame": tb_frame, "slot": slot_number, "user": user,
                            "symbol": symbol, "modulation": modulation, "offset": offset, "length": len(data),
                            "flags": flags, "purpose": purpose})

    def text(self):
        order = sorted(range(len(self.frames)), key=lambda i: (self.frames[i]["at"], i))
        rows = []
        for i in order:
            f = self.frames[i]
            rows.append(f"{f['at']} {f['kind']} {f['tb_frame']} {f['slot']} {f['user']} {f['symbol']} "
                        f"{f['modulation']} {f['offset']} {f['length']} {f['flags']}")
        return "\n".join(rows) + "\n"


def users_word(mask, modulation):
    word = mask & 0xF
    for k, code in enumerate(modulation):
        word |= (code & 3) << (8 + 2 * k)
    return word


def beam_select_word(data_set, broadcast_set, calibration_set):
    return data_set | broadcast_set << 4 | calibration_set << 8


def beam_set_word(length, tx_scale):
    return (length & 0x3FF) | (tx_scale & 0xFF) << 16


def pack_bits(bits):
    return bytes(np.packbits(np.asarray(bits, dtype=np.uint8)))


def adc_lines(samples):
    """One hex line per sample, chain 7 first, I above Q in each chain's 24 bits."""
    rails = np.asarray(samples, dtype=np.int64) & 0xFFF
    words = (rails[..., 0] << 12) | rails[..., 1]
    digits = np.char.mod("%06x", words[:, ::-1])
    return ["".join(row) for row in digits.tolist()]


def beam_words(rng, length):
    """Beam memory words of one set, (8 subarrays, words)."""
    count = (length + 31) // 32
    return rng.integers(0, 1 << 32, (frame.CHAINS, count), dtype=np.uint64).astype(np.int64)


@dataclass
class Options:
    name: str = "short"
    seed: int = 1
    data_frames: int = 1
    last_data_slot: int = 6
    weight_reset: tuple = (1, 5)
    errors: bool = True
    rgmii_reset: bool = True
    lane_skew: bool = False
    search: int = 64
    early_request: bool = False
    pps_margin: int = 20000
    clipped_slot: tuple = CLIPPED_SLOT


SHORT = Options()
LONG = Options(name="long", data_frames=3, last_data_slot=19, weight_reset=(2, 9), lane_skew=True)

# The request is written right after configuration, and the first PPS edge
# comes 140,000 samples later, after the free-running timing has passed a frame
# boundary (about 10 ms after start) and the slots of a window there.
EARLY_REQUEST = Options(name="early_request", last_data_slot=4, weight_reset=(1, 3), errors=False,
                        rgmii_reset=False, early_request=True, pps_margin=140000, clipped_slot=None)


def slot_registers(rng):
    """Random shadowed registers of one data slot, at least one user active."""
    mask = int(rng.integers(1, 16))
    modulation = tuple(int(x) for x in rng.integers(0, 3, frame.USERS))
    beta = int(rng.choice([0, 1, 20, 300]))
    return {"active_mask": mask, "modulation": modulation, "beta": beta}


def build(options, out):
    """Write one case into out and return its plan."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng([options.seed, 7])
    host = HostScript()
    unit = Unit()

    end_slot = (options.data_frames, options.last_data_slot + 1)
    end_sample = slot_start(*end_slot) + 3000
    main_first = -2 * SLOT
    main_last = end_sample + 4000
    main_length = main_last - main_first

    # Board
    # Every distinct edge time costs simulation time, so the short run skews
    # whole groups only and the long run adds one of three lane skews.
    lane_skew = rng.choice([0.0, 0.15, 0.3], 18) * BIT_PS * options.lane_skew
    arrival = rng.integers(0, 5, 2) * BIT_PS + rng.uniform(0.0, 0.3 * BIT_PS, 2)
    settings = {
        "idle_length": SLOT,
        "main_first": main_first,
        "main_length": main_length,
        "pps_offset": SLOT,
        "pps_margin": options.pps_margin,
        "pps_width_ns": 10000,
        "capture_first": -20000,
        "capture_last": end_sample - 1000,
        "timeout_us": int((end_sample + 3 * SLOT) / 30.72) + 30000,
        "osc_ppb": int(rng.uniform(-30000, 30000)),
        "rxc_ppb": int(rng.uniform(-40000, 40000)),
        "skew_rx_ps": int(rng.uniform(0, 1000)),
        "skew_tx_ps": int(rng.uniform(0, 1000)),
        "drift_ps": 400,
        "drift_period_us": 3000,
        "keepalive_ns": 100000,
        "calibration_frames": 2,
        "jitter_ps": 60,
        "jitter_seed": int(rng.integers(1, 1 << 30)),
        "arrival0_ps": int(arrival[0]),
        "arrival1_ps": int(arrival[1]),
    }
    for lane in range(18):
        settings[f"lane_skew{lane}"] = int(lane_skew[lane])

    # ADC stream: low-level noise everywhere so that every lane toggles
    idle = rng.integers(-6, 7, (SLOT, frame.CHAINS, 2))
    stream = rng.integers(-6, 7, (main_length, frame.CHAINS, 2))

    def place(start, samples):
        """samples (8, n, 2) at frame-relative sample start"""
        index = start - main_first
        stream[index:index + samples.shape[1]] = np.transpose(samples, (1, 0, 2))

    # Calibration window in frame 0, slots 2 to 5
    settings_channel = channel.ChannelSettings()
    calibration_draw = channel.draw(options.seed * 1000, settings_channel, sweep.pilot_grid(),
                                    pn_chips().astype(float), REFERENCE_CHAIN)
    window = channel.place_in_window(calibration_draw.burst_adc)
    for slot_index, uses in enumerate(frame.calibration_window()):
        for symbol, entry in enumerate(uses):
            if entry.use == frame.CAL_BURST:
                start = frame.SYMBOL_START[symbol]
                length = frame.FFT_SIZE + frame.CP_LENGTH[symbol]
                place(slot_start(0, 2 + slot_index) + start, window[slot_index][:, start:start + length])

    # Data slots and their registers
    initial = {"active_mask": 0x3, "modulation": (0, 0, 0, 0), "beta": 1}
    data_slots = []
    frame_zero_pilot = channel.draw(options.seed * 1000 + 1, settings_channel, sweep.pilot_grid(),
                                    pn_chips().astype(float), REFERENCE_CHAIN).pilot_adc
    for tb_frame in range(options.data_frames + 1):
        uses_table = frame.frame_table(calibration=tb_frame == 0)
        for slot_number in range(SLOTS_PER_FRAME):
            if uses_table[slot_number][0].use != frame.PILOT:
                continue
            if tb_frame == options.data_frames and slot_number > options.last_data_slot + 1:
                continue
            if tb_frame == 0:
                pilot = frame_zero_pilot
                registers = dict(initial)
                check = "zero"
            else:
                draw_seed = options.seed * 1000 + 10 + len(data_slots)
                pilot = channel.draw(draw_seed, settings_channel, sweep.pilot_grid(), pn_chips().astype(float),
                                     REFERENCE_CHAIN).pilot_adc
                registers = slot_registers(rng)
                if options.clipped_slot is not None and (tb_frame, slot_number) == tuple(options.clipped_slot):
                    registers["ifft_scale"] = CLIPPING_IFFT_MASK
                check = "must"
                if (tb_frame, slot_number) == tuple(options.weight_reset):
                    check = "weight_reset"
                if (tb_frame, slot_number) == end_slot:
                    check = "none"
            place(slot_start(tb_frame, slot_number), pilot)
            bits = []
            for k in range(frame.USERS):
                order = qam.MODULATION_BITS[registers["modulation"][k]]
                bits.append(rng.integers(0, 2, 2 * frame.USED * order) if (registers["active_mask"] >> k) & 1
                            else None)
            data_slots.append({"tb_frame": tb_frame, "slot": slot_number, "registers": registers, "check": check,
                               "bits": bits})

    # Transmit scale for the data set, chosen with the nominal ADC alignment
    table_nominal, _ = calibration_table(stream, main_first, 0, 0)
    tx_scale = -128
    for entry in data_slots:
        if entry["check"] not in ("must", "weight_reset"):
            continue
        adc = image_slot(stream, main_first, slot_start(entry["tb_frame"], entry["slot"]), 0, 0)
        regs = dict(entry["registers"], floor=PIVOT_FLOOR_VALUE)
        result = slot.run_slot(adc, {**regs, "tx_scale": 0}, table_nominal, fill_bits(entry["bits"], regs))
        tx_scale = max(tx_scale, sweep.transmit_scale(np.asarray(result.engine.w), np.asarray(result.engine.e_w)))
    tx_scale = int(np.clip(tx_scale, -128, 127))

    # Beam sets written by the host: 3 serves data from the start, 0 and 1 later
    beam_rng = np.random.default_rng([options.seed, 11])
    beam_sets = {
        3: {"length": 40, "tx_scale": tx_scale, "words": beam_words(beam_rng, 40)},
        0: {"length": 24, "tx_scale": 0, "words": beam_words(beam_rng, 24)},
        1: {"length": 16, "tx_scale": 0, "words": beam_words(beam_rng, 16)},
    }

    def write_beam_set(number, at):
        entry = beam_sets[number]
        for subarray in range(frame.CHAINS):
            for word_index, word in enumerate(entry["words"][subarray]):
                host.write(BEAM_MEMORY + 4 * (128 * number + 16 * subarray + word_index), int(word), at)
        host.write(BEAM_SET + 4 * number, beam_set_word(entry["length"], entry["tx_scale"]), at)

    # Bring-up, before the timeline exists
    host.poll(ID, 0xFFFFFFFF, 0x424D494D, 50)
    host.read(VERSION, "version")
    host.op("wordcut", first=2500, second=0xFFFF)
    host.read(CLOCK_STATUS, "clock_status")
    host.read(RX_STATUS, "rx_status")
    for lane in range(18):
        host.read(LANE_STATUS + 4 * lane, f"lane_status{lane}")
    host.write(FH_CONTROL, 1)
    host.write(PPS_CONTROL, 3)
    host.write(PPS_OFFSET, SLOT)
    host.write(USERS, users_word(initial["active_mask"], initial["modulation"]))
    host.write(BETA, initial["beta"])
    host.write(PIVOT_FLOOR, PIVOT_FLOOR_VALUE)
    host.write(FFT_SCALE, IFFT_MASK_VALUE << 16 | FFT_MASK_VALUE)
    host.write(PN_CONTROL, 256 << 16 | 0xFF)
    host.write(CALIBRATION, 256 << 16 | REFERENCE_CHAIN)
    host.write(COUPLING_THRESHOLD, 0)
    write_beam_set(3, None)
    host.write(BEAM_SELECT, beam_select_word(3, 1, 2))
    host.write(IRQ_ENABLE, WRITE_REFUSED_BIT)
    host.write(CONTROL, CONFIG_VALID)
    host.read(MUTE_STATUS, "mute_configured")
    if options.early_request:
        request_before_pps(host)
    else:
        host.op("configured")

        # After the PPS edge: the calibration request
        host.write(CONTROL, CONFIG_VALID | CAL_REQUEST, -13000)
        host.read(CONTROL, "cal_request_pending")
    for name, address in COUNTERS.items():
        host.read(address, f"base0_{name}", -9000 if name == "LATE_MUTES" else None)

    # The image may open a window at a free-running frame start after the
    # request and run it again in the next frame. CAL_AMPLITUDE is written
    # just before frame 0 so that it also follows such a start.
    host.write(CALIBRATION, CAL_AMPLITUDE << 16 | REFERENCE_CHAIN, -400)

    # Frame 0: the calibration frame
    host.read(CONTROL, "cal_request_taken", slot_start(0, 0) + 3000)
    host.read(CAL_STATUS, "cal_frame_status")
    host.read(PPS_STATUS, "pps_locked")
    host.read(FRAME_STATUS, "frame_zero_status")
    host.write(BEAM_SET + 4 * 3, beam_set_word(beam_sets[3]["length"], tx_scale), slot_start(0, 1) + 2000)
    host.read(IRQ_STATUS, "irq_after_refusal")
    host.write(IRQ_STATUS, WRITE_REFUSED_BIT)
    host.read(IRQ_STATUS, "irq_after_clear")
    host.op("short", slot_start(0, 3) + 2000, BETA, 1, 20)
    host.op("command", None, 0x40, BETA)
    write_beam_set(0, slot_start(0, 7) + 1000)
    host.write(BEAM_SELECT, beam_select_word(3, 0, 2))
    write_beam_set(1, slot_start(0, 9) + 1000)
    host.write(BEAM_SELECT, beam_select_word(3, 0, 1))
    host.read(CAL_STATUS, "cal_solved", slot_start(0, 10) + 1000)
    host.read(MUTE_STATUS, "mute_no_table")
    host.write(PN_CONTROL, PN_AMPLITUDE << 16 | PN_CHAIN_MASK, slot_start(0, 12) + 1000)

    # Frame 1 on: table, baselines, per-slot registers, resets
    host.read(CAL_STATUS, "cal_swapped", slot_start(1, 0) + 1000)
    host.read(CAL_DISTANCE, "cal_distance")
    host.read(RX_DISTANCE, "rx_distance")
    host.read(MUTE_STATUS, "mute_with_table")
    host.read(FRAME_STATUS, "frame_one")
    for name, address in COUNTERS.items():
        host.read(address, f"base1_{name}")
    table_entries = [(m, g) for m, g in ((0, 0), (1, 7), (2, 23), (4, 50), (5, 64), (6, 81), (7, 99), (3, 40))]
    for m, g in table_entries:
        host.read(CAL_TABLE + 8 * (8 * g + m), f"table_re_{m}_{g}")
        host.read(CAL_TABLE + 8 * (8 * g + m) + 4, f"table_im_{m}_{g}")

    measured = [e for e in data_slots if e["tb_frame"] >= 1]
    ifft_mask = IFFT_MASK_VALUE
    for entry in measured:
        tb_frame, slot_number = entry["tb_frame"], entry["slot"]
        regs = entry["registers"]
        before = slot_start(tb_frame, slot_number) - SLOT + 500
        host.write(USERS, users_word(regs["active_mask"], regs["modulation"]), before)
        host.write(BETA, regs["beta"])
        if regs.get("ifft_scale", IFFT_MASK_VALUE) != ifft_mask:
            ifft_mask = regs.get("ifft_scale", IFFT_MASK_VALUE)
            host.write(FFT_SCALE, ifft_mask << 16 | FFT_MASK_VALUE)
        if entry["check"] == "weight_reset":
            host.write(CONTROL, CONFIG_VALID | RESET_WEIGHT, slot_start(tb_frame, slot_number) + 4500)
        if entry["check"] in ("must", "weight_reset") and slot_number % 2 == 0:
            host.read(ENGINE_STATUS, f"pass_{tb_frame}_{slot_number}", slot_start(tb_frame, slot_number) + 9800)
        if options.rgmii_reset and (tb_frame, slot_number) == (1, 4):
            host.op("rgmii_reset", slot_start(1, 3) + 900)

    # SAT_IFFT across the clipped slot's two inverse transforms
    if options.clipped_slot is not None:
        clipped_start = slot_start(*options.clipped_slot)
        host.read(COUNTERS["SAT_IFFT"], "sat_ifft_before", clipped_start + 1500)
        host.read(COUNTERS["SAT_IFFT"], "sat_ifft_after", clipped_start + frame.SYMBOL_START[5])

    final_at = slot_start(*end_slot) - SLOT + 4000
    host.read(ENGINE_CYCLES_MAX, "engine_cycles_max", final_at)
    for name, address in COUNTERS.items():
        host.read(address, f"end_{name}")
    host.read(MUTE_STATUS, "mute_end")
    host.read(PPS_STATUS, "pps_end")
    host.read(CLOCK_STATUS, "clock_end")
    host.read(RX_STATUS, "rx_end")
    host.read(FH_STATUS, "fh_end")

    # FH_MAC_HIGH changes for 3,000 samples of the last slot and is restored
    # before the next status frame leaves from FH_MAC.
    mac_change = slot_start(*end_slot) - SLOT + 11300
    if options.errors:
        host.read(COUNTERS["FH_DROP_FORMAT"], "mac_before", mac_change)
        host.write(FH_MAC_HIGH, NEW_MAC_HIGH)
        host.read(COUNTERS["FH_DROP_FORMAT"], "mac_after", mac_change + 3000)
        host.write(FH_MAC_HIGH, MAC_HIGH)

    # Distributed unit: keep-alives, with one 220 us gap in the calibration window
    keepalives = list(range(main_first + 2000, end_sample, 3000))
    stall_start = next(t for t in keepalives if t >= slot_start(0, 3) + 2000)
    stall_end = stall_start + int(220 * 30.72)
    keepalives = [t for t in keepalives if not stall_start < t < stall_end + 1000] + [stall_end]

    # No frame ends between the address change and the first frame to the
    # new address. A frame end in between would hide a parser that takes the
    # new address only at a frame end.
    if options.errors:
        keepalives = [t for t in keepalives if not mac_change - 100 < t < mac_change + 3500] + [mac_change + 3500]
    for at in sorted(keepalives):
        unit.add(at, KEEPALIVE)
    expected_accepted = 0
    sent = []
    for entry in data_slots:
        tb_frame, slot_number = entry["tb_frame"], entry["slot"]
        if (tb_frame, slot_number) > end_slot:
            continue
        regs = entry["registers"]
        at = slot_start(tb_frame, slot_number) - SLOT + 700
        for k in range(frame.USERS):
            if entry["bits"][k] is None:
                continue
            order = qam.MODULATION_BITS[regs["modulation"][k]]
            for symbol in range(2):
                bits = entry["bits"][k][symbol * frame.USED * order:(symbol + 1) * frame.USED * order]
                data = pack_bits(bits)
                common = dict(tb_frame=tb_frame, slot_number=slot_number, user=k, symbol=symbol,
                              modulation=regs["modulation"][k], data=data)
                counted = tb_frame >= 1 and (tb_frame, slot_number) <= end_slot
                if options.errors and (tb_frame, slot_number) == (1, 3) and (k, symbol) == first_user(entry):
                    unit.add(at, DATA, flags=BAD_FCS | HOLD_SEQUENCE, purpose="bad_fcs", **common)
                if options.rgmii_reset and (tb_frame, slot_number) == (1, 4) and (k, symbol) == last_user(entry):
                    unit.add(at, DATA, flags=CUT_BY_RGMII_RESET | HOLD_SEQUENCE, purpose="cut", **common)
                    unit.add(at, DATA, flags=AFTER_RGMII_RESET, purpose="after_reset", **common)
                else:
                    unit.add(at, DATA, purpose="data", **common)
                expected_accepted += counted
                sent.append(common)
                if options.errors and (tb_frame, slot_number) == (1, 2) and (k, symbol) == last_user(entry):
                    unit.add(at, DATA, flags=REPEAT_SEQUENCE, purpose="duplicate", **common)
                if options.errors and (tb_frame, slot_number) == (1, 3) and (k, symbol) == first_user(entry):
                    unit.add(slot_start(1, 2) + 14900, DATA, purpose="late", **common)

    if options.errors:
        probe = dict(tb_frame=1, user=0, symbol=0, modulation=0, data=bytes(300))
        unit.add(slot_start(1, 2) + 6000, DATA, slot_number=6, purpose="unscheduled", **probe)
        unit.add(slot_start(1, 3) + 6000, DATA, slot_number=4, flags=BAD_VERSION | HOLD_SEQUENCE, purpose="format", **probe)
        unit.add(slot_start(1, 3) + 6500, DATA, slot_number=4, flags=FOREIGN_MAC | HOLD_SEQUENCE, purpose="foreign", **probe)
        unit.add(slot_start(1, 3) + 7000, DATA, slot_number=4, flags=WRONG_ETHERTYPE | HOLD_SEQUENCE, purpose="ethertype", **probe)
        unit.add(slot_start(1, 4) + 7000, KEEPALIVE, flags=SKIP_SEQUENCE, purpose="sequence_gap")
        unit.add(mac_change + 2100, KEEPALIVE, data=bytes(7), flags=NEW_DESTINATION, purpose="new_destination")
        unit.add(mac_change + 2500, KEEPALIVE, data=bytes(7), purpose="old_destination")

    # Control
    control = ["pps 0 0", f"end {end_sample} 0"]

    # DAC expectations per tb slot
    expect = []
    for tb_frame in range(-1, options.data_frames + 1):
        uses_table = frame.frame_table(calibration=tb_frame == 0)
        for slot_number in range(SLOTS_PER_FRAME):
            start = slot_start(tb_frame, slot_number)
            if start + SLOT <= settings["capture_first"] or (tb_frame, slot_number) >= end_slot:
                continue
            uses = [u.use for u in uses_table[slot_number]]
            if tb_frame < 0:
                classes = ["zero" if slot_number == SLOTS_PER_FRAME - 1 else "none"] * 7
            elif tb_frame == 0:
                classes = ["must" if u == frame.CAL_BURST else "or_zero" if u == frame.PN else "zero" for u in uses]
            else:
                data = next((e for e in data_slots if (e["tb_frame"], e["slot"]) == (tb_frame, slot_number)), None)
                classes = ["must"] * 7
                if data is not None and data["check"] == "weight_reset":
                    classes = ["must", "must", "must", "must", "zero", "zero", "must"]
            expect.append({"tb_frame": tb_frame, "slot": slot_number, "uses": uses, "classes": classes})

    plan = {
        "name": options.name,
        "seed": options.seed,
        "settings": settings,
        "main_first": main_first,
        "end_sample": end_sample,
        "end_slot": list(end_slot),
        "reference_chain": REFERENCE_CHAIN,
        "pivot_floor": PIVOT_FLOOR_VALUE,
        "tx_scale": tx_scale,
        "search": options.search,
        "weight_reset": list(options.weight_reset),
        "errors": options.errors,
        "rgmii_reset": options.rgmii_reset,
        "early_request": options.early_request,
        "tags": host.tags,
        "table_entries": table_entries,
        "expected_accepted": expected_accepted,
        "frame_registers": {str(f): {"cal_amplitude": CAL_AMPLITUDE} if f == 0 else
                            {"pn_amplitude": PN_AMPLITUDE, "pn_chain_mask": PN_CHAIN_MASK}
                            for f in range(options.data_frames + 1)},
        "clipped_slot": None if options.clipped_slot is None else list(options.clipped_slot),
        "data_slots": [{**{k: v for k, v in e.items() if k != "bits"},
                        "bits": [None if b is None else int(i) for i, b in enumerate(e["bits"])]}
                       for e in data_slots],
        "expect": expect,
        "beam_sets": {str(n): {"length": s["length"], "words": s["words"].tolist()} for n, s in beam_sets.items()},
        "frames": unit.frames,
    }

    # Files
    (out / "settings.txt").write_text("".join(f"{k} {v}\n" for k, v in settings.items()))
    (out / "adc.hex").write_text("\n".join(adc_lines(idle) + adc_lines(stream)) + "\n")
    payload = unit.payload if unit.payload else bytearray(1)
    (out / "payload.hex").write_text("\n".join(f"{b:02x}" for b in payload) + "\n")
    (out / "host.txt").write_text(host.text())
    (out / "unit.txt").write_text(unit.text())
    (out / "control.txt").write_text("\n".join(control) + "\n")
    (out / "plan.json").write_text(json.dumps(plan, indent=1, default=int) + "\n")
    bits = {f"bits_{i}_{k}": b for i, e in enumerate(data_slots) for k, b in enumerate(e["bits"]) if b is not None}
    np.savez_compressed(out / "stimulus.npz", stream=stream, idle=idle, **bits)
    return plan


def request_before_pps(host):
    """CAL_REQUEST right after configuration, and reads of the free-running frame and the calibration state
    3,000 samples before the first PPS edge, which comes one slot before frame 0."""
    host.write(CONTROL, CONFIG_VALID | CAL_REQUEST)
    host.read(FRAME_STATUS, "frame_configured")
    host.op("configured")
    host.read(FRAME_STATUS, "frame_before_pps", -SLOT - 3000)
    host.read(CONTROL, "cal_request_pending")
    host.read(CAL_STATUS, "cal_status_before_pps")


def first_user(entry):
    k = next(k for k in range(frame.USERS) if entry["bits"][k] is not None)
    return k, 0


def last_user(entry):
    k = max(k for k in range(frame.USERS) if entry["bits"][k] is not None)
    return k, 1


def fill_bits(bits, regs):
    """The model wants bits for every user, active or not."""
    filled = []
    for k in range(frame.USERS):
        order = qam.MODULATION_BITS[regs["modulation"][k]]
        filled.append(bits[k] if bits[k] is not None else np.zeros(2 * frame.USED * order, dtype=np.int64))
    return filled


def image_slot(stream, main_first, start, shift0, shift1):
    """The slot as the image sees it when its ADC alignment is shift samples late, (8, 15360, 2).

    Chains 0 to 3 and 4 to 7 may differ because each group has its own word cut.
    """
    adc = np.zeros((frame.CHAINS, SLOT, 2), dtype=np.int64)
    for chains, shift in ((slice(0, 4), shift0), (slice(4, 8), shift1)):
        first = start + shift - main_first
        adc[chains] = np.transpose(stream[first:first + SLOT, chains], (1, 0, 2))
    return adc


def calibration_table(stream, main_first, shift0, shift1, old=None):
    """Table the model solves from the window of frame 0 at the given alignment, and its flags."""
    from model import calibration
    window = np.stack([image_slot(stream, main_first, slot_start(0, 2 + i), shift0, shift1) for i in range(4)])
    bins = slot.calibration_bins(window, 0x600)
    y = calibration.accumulate(bins)
    return calibration.solve(y, REFERENCE_CHAIN, 0, sweep.identity_table() if old is None else old)


def build_minimal(out, name, host, end, seed=1):
    """A case with noise on the ADC lanes and only the host traffic given."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng([seed, 13])
    settings = {"idle_length": SLOT, "main_first": -2 * SLOT, "main_length": 0, "pps_offset": SLOT,
                "pps_margin": 20000, "calibration_frames": 1, "capture_first": -20000,
                "capture_last": min(end, -15500),
                "timeout_us": 3000 + int((end + 40000) / 30.72)}
    (out / "settings.txt").write_text("".join(f"{k} {v}\n" for k, v in settings.items()))
    (out / "adc.hex").write_text("\n".join(adc_lines(rng.integers(-6, 7, (SLOT, frame.CHAINS, 2)))) + "\n")
    (out / "payload.hex").write_text("00\n")
    (out / "host.txt").write_text(host.text())
    (out / "unit.txt").write_text("")
    (out / "control.txt").write_text(f"pps 0 0\nend {end} 0\n")
    (out / "plan.json").write_text(json.dumps({"name": name, "seed": seed, "settings": settings}) + "\n")


def build_pattern(out, seed=1):
    """Long enough to capture 4,500 words from the pattern test core."""
    host = HostScript()
    host.op("configured")
    build_minimal(out, "pattern", host, -15000, seed)


def build_first_slot(out, seed=1):
    """Configuration, the PPS edge and the first slot, for the four-state run."""
    host = HostScript()
    host.poll(ID, 0xFFFFFFFF, 0x424D494D, 50)
    host.write(CONTROL, CONFIG_VALID)
    host.op("configured")
    build_minimal(out, "first_slot", host, SLOT, seed)
