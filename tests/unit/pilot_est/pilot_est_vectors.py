"""Stimulus and expected results of the pilot_est testbench, made with model/pilot_est.py and model/calibration.py."""

import argparse
import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import calibration, fft, pilot_est, vectors
from model.frame import CHAINS, FFT_SIZE, GROUPS, GROUP_SIZE, USERS, used_bins
from model.pilots import pilot_signs

CORES = 4
FRAME_OUTPUTS = 2 * FFT_SIZE
SLOT_BINS = fft.stream_bins()
FULL_SCALE = (1 << 17) - 1
CAL_ONE = calibration.CAL_ONE

# Figures from the unit's description
WRITE_ACK = 2
SOLVE_BUDGET = 81384

# The stimulus keeps these distances so that every outcome it predicts is defined.
# A pilot is done well inside DONE_MARGIN cycles (1,154 after its last output).
ACCESS_SPACING = {"write": 4, "read": 7}
PILOT_TAIL = 1600
DONE_MARGIN = 2000
MAX_PILOTS = 64
JUNK_BLOCK = 4096

# One stimulus line, least significant field first. The testbench slices the
# same positions, so a change here must be made there too.
LAYOUT = (
    ("rst", 1),
    ("valid", 4), ("start", 4), ("chain", 4), ("bin", 44), ("data", 144),
    ("frame_burst", 1), ("frame_transmitter", 3), ("active_mask", 4),
    ("window_open", 1), ("ref_chain", 3), ("threshold", 32), ("frame_boundary", 1), ("rx_distance", 8),
    ("table_request", 1), ("table_write", 1), ("table_address", 11), ("table_write_data", 18),
    ("table_commit", 1),
    ("repeat", 20),
    ("pilot_mark", 1), ("tag", 8),
    ("access", 2), ("read_check", 1), ("read_data", 18),
    ("check_status", 1), ("status_valid", 1), ("status_count", 8), ("status_distance", 8),
    ("check_window", 1), ("ok_events", 2), ("failed_events", 2),
    ("check_busy", 1), ("busy", 1),
    ("check_result", 1), ("ok", 1), ("failed", 1),
    ("check_weak", 1), ("weak", 8),
    ("error_cause", 1),
    ("window_cut", 1),
)
LINE_BITS = 384

POSITION = {}
_offset = 0
for _name, _bits in LAYOUT:
    POSITION[_name] = (_offset, _bits)
    _offset += _bits
assert _offset <= LINE_BITS

ACCESS_WRITE, ACCESS_READ = 1, 2


def field(name, value):
    position, bits = POSITION[name]
    return (int(value) & ((1 << bits) - 1)) << position


def field_mask(name):
    position, bits = POSITION[name]
    return ((1 << bits) - 1) << position


MASKS = {name: field_mask(name) for name, _ in LAYOUT}
STREAM_MASK = sum(MASKS[name] for name in ("valid", "start", "chain", "bin", "data"))
JUNK_MASK = sum(field_mask(name) for name in (
    "data", "frame_burst", "frame_transmitter", "active_mask", "ref_chain", "threshold", "rx_distance",
    "table_write", "table_address", "table_write_data"))


SPREAD = {bits: sum(1 << (bits * core) for core in range(CORES)) for bits in (1, 11)}


def replicate(value, bits):
    return int(value) * SPREAD[bits]


JUNK_START = SPREAD[1] << POSITION["start"][0]
JUNK_CHAIN = SPREAD[1] << POSITION["chain"][0]
JUNK_BIN = SPREAD[11] << POSITION["bin"][0]


def rail_word(re, im, bits=18):
    mask = (1 << bits) - 1
    return ((int(re) & mask) << bits) | (int(im) & mask)


def table_address(group, chain, rail):
    return (group << 4) | (chain << 1) | rail


@dataclass
class Pilot:
    tag: int
    hc: np.ndarray
    e_h: np.ndarray
    expect_done: bool
    check: bool
    first_cycle: int = -1
    last_cycle: int = -1
    first_group_cycle: int = -1
    gaps: bool = False
    note: str = ""


def completion_order():
    """Groups in the order in which their last bin leaves the FFT cores, with that output slot."""
    group_of_bin = np.full(FFT_SIZE, -1)
    group_of_bin[used_bins()] = np.arange(len(used_bins())) // GROUP_SIZE
    last = np.full(GROUPS, -1)
    for slot, bin_index in enumerate(SLOT_BINS):
        group = group_of_bin[bin_index]
        if group >= 0:
            last[group] = slot
    order = np.argsort(last)
    return order, last


ORDER, GROUP_LAST_SLOT = completion_order()


class Bench:
    """Builds the stimulus of one run and follows the unit's documented state to predict its outputs."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.pool = []
        self.words = []
        self.cycle = 0
        self.pilots = []
        self.windows = []

        # calibration table, two banks
        self.banks = [np.zeros((CHAINS, GROUPS, 2), dtype=np.int64) for _ in range(2)]
        self.known = [np.zeros((CHAINS, GROUPS, 2), dtype=bool) for _ in range(2)]
        self.active = 0
        self.pending = None
        self.table_valid = 0
        self.table_count = 0
        self.table_distance = 0
        self.distance_pin = None

        self.processing = None
        self.window = None
        self.ok_events = 0
        self.failed_events = 0
        self.result_known = False
        self.result = (0, 0)
        self.weak = None
        self.next_access = 0
        self.last_access = None

    # Lines

    def _junk(self):
        if not self.pool:
            block = self.rng.bytes(JUNK_BLOCK * (LINE_BITS // 8 + 2))
            step = LINE_BITS // 8 + 2
            self.pool = [block[i:i + step] for i in range(0, len(block), step)][::-1]
        chunk = self.pool.pop()
        bits = int.from_bytes(chunk[:-2], "little")
        common = int.from_bytes(chunk[-2:], "little") & 0x1FFF
        word = (bits & JUNK_MASK) | (common & 1) * JUNK_START | ((common >> 1) & 1) * JUNK_CHAIN
        word |= (common >> 2) * JUNK_BIN
        if self.distance_pin is not None:
            word = (word & ~field_mask("rx_distance")) | field("rx_distance", self.distance_pin)
        return word

    def emit(self, repeat=1, **fields):
        mask = value = 0
        for name, item in fields.items():
            mask |= MASKS[name]
            value |= field(name, item)
        return self.emit_packed(mask, value, repeat)

    def emit_packed(self, mask, value, repeat=1):
        word = (self._junk() & ~mask) | value
        if repeat > 1:
            word |= field("repeat", repeat)
        self.words.append(word)
        self.cycle += repeat
        return self.cycle - repeat

    def idle(self, cycles):
        for _ in range(cycles):
            self.emit()

    def wait(self, cycles):
        """Idle without per-cycle noise, for the long waits of a solve."""
        while cycles > 0:
            step = min(cycles, (1 << 20) - 1)
            self.emit(repeat=step) if step > 1 else self.emit()
            cycles -= step

    def wait_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError(f"cycle {cycle} has passed ({self.cycle})")
        self.wait(cycle - self.cycle)

    def reset(self, cycles, offer=True):
        """rst_core with transfers offered at random on every input, or on all of them, none of which may be taken.

        A frame boundary is only offered at random while no swap is pending, because the
        reset_boundary case covers that one on its own.
        """
        for _ in range(cycles):
            if offer == "all":
                pulses = 0xFF
            elif offer:
                pulses = int(self.rng.integers(0, 1 << 8))
                if self.pending is not None:
                    pulses &= ~(1 << 4)
            else:
                pulses = 0
            self.emit(rst=1, valid=0xF * (pulses & 1), start=0xF * ((pulses >> 1) & 1),
                      table_request=(pulses >> 2) & 1, window_open=(pulses >> 3) & 1,
                      frame_boundary=(pulses >> 4) & 1, table_commit=(pulses >> 5) & 1,
                      window_cut=(pulses >> 6) & 1)
        if not self._pilot_finished(self.cycle - cycles):
            pilot = self.pilots[self.processing["tag"]]
            pilot.expect_done = False
            pilot.note += ", cut by a reset"
        self.processing = None
        if self.window is not None and self.window["solving"]:
            self.known[1 - self.active][:] = False
        self.window = None
        self.pending = None
        self.distance_pin = None
        self.result_known = False
        self.weak = None
        if self.last_access is not None:
            kind, cycle, bank, entry = self.last_access
            if kind == "write" and self.cycle - cycles <= cycle + WRITE_ACK:
                self.known[bank][entry] = False
        self.last_access = None
        self.next_access = self.cycle

    # Frames

    def _frame(self, bins, burst, transmitter, mask, gaps, pattern, error=None, boundary_at=None,
               first_fields=None, stop_after=FRAME_OUTPUTS, cut_at=None):
        bins = np.asarray(bins, dtype=np.int64)
        assert bins.shape == (CHAINS, FFT_SIZE, 2)
        slots = np.arange(stop_after)
        rails = bins[(2 * np.arange(CORES))[:, None] + (slots & 1)[None, :], SLOT_BINS[slots][None, :]] & 0x3FFFF
        words = ((rails[..., 0] << 18) | rails[..., 1]).tolist()
        data = [words[0][slot] | words[1][slot] << 36 | words[2][slot] << 72 | words[3][slot] << 108
                for slot in range(stop_after)]

        stream = [field("valid", 0xF) | field("chain", 0xF * (slot & 1))
                  | field("bin", replicate(SLOT_BINS[slot], 11)) | field("data", data[slot])
                  for slot in range(stop_after)]
        kind, error_slot, error_core = error if error is not None else (None, -1, 0)
        if kind == "drop_chain0" and error_slot % 2:
            raise ValueError("only a chain 0 output can be dropped")
        cycles = np.full(stop_after, -1, dtype=np.int64)
        cause_next = False
        for slot in range(stop_after):
            if pattern is not None:
                self.idle(pattern[slot % len(pattern)])
            else:
                while gaps and self.rng.random() < gaps:
                    self.emit()
            bin_index = int(SLOT_BINS[slot])
            chain = slot & 1
            if 0 < slot and slot != boundary_at and slot != error_slot and slot != cut_at and not cause_next:
                cycles[slot] = self.emit_packed(STREAM_MASK, stream[slot])
                continue
            fields = dict(valid=0xF, start=0xF if slot == 0 else 0, chain=0xF * chain,
                          bin=replicate(bin_index, 11), data=data[slot])
            if slot == 0:
                fields.update(frame_burst=int(burst), frame_transmitter=transmitter, active_mask=mask)
                fields.update(first_fields or {})
            if boundary_at == slot:
                fields["frame_boundary"] = 1
                self._boundary_model(during_pilot=not burst)
            if cut_at == slot:
                fields["window_cut"] = 1

            # one broken output per frame
            if slot == error_slot:
                if kind == "drop_chain0":
                    cause_next = True
                    continue
                if kind == "valid":
                    self.emit(valid=1 << error_core, error_cause=1, chain=0xF * chain, bin=replicate(bin_index, 11))
                else:
                    fields["error_cause"] = 1
                if kind == "bin":
                    fields["bin"] ^= 1 << (11 * error_core)
                elif kind == "chain":
                    fields["chain"] ^= 1 << error_core
                elif kind == "start":
                    fields["start"] = 1 << error_core
            if cause_next:
                fields["error_cause"] = 1
                cause_next = False

            cycles[slot] = self.emit(**fields)
        return cycles

    def pilot(self, bins, mask=0xF, gaps=0.0, pattern=None, error=None, boundary_at=None, note="",
              tail=PILOT_TAIL, stop_after=FRAME_OUTPUTS):
        self._ready_for_pilot()
        if self.window is not None:
            if not self.window["solving"]:
                raise ValueError("a pilot inside a calibration window before its solve is not defined")
            if self.cycle > self.window["last_burst"] + 60000:
                raise ValueError("the solve may have ended, so an abort is ambiguous")
            self._window_result(failed=True, flags=None)
        if not self.known[self.active].all():
            raise ValueError("the active table is not fully known")
        hc, e_h = pilot_est.estimate(bins, self.banks[self.active], mask)
        tag = len(self.pilots)
        if tag >= MAX_PILOTS:
            raise ValueError("too many pilots for the testbench memories")
        whole = stop_after == FRAME_OUTPUTS
        record = Pilot(tag, hc, e_h, expect_done=error is None and whole, check=error is None,
                       gaps=bool(gaps) or pattern is not None, note=note)
        self.pilots.append(record)
        self.processing = dict(tag=tag, last=None, good=error is None)
        cycles = self._frame(bins, False, int(self.rng.integers(8)), mask, gaps, pattern, error, boundary_at,
                             dict(pilot_mark=1, tag=tag), stop_after)
        record.first_cycle = int(cycles[0])
        record.last_cycle = int(cycles.max())
        if whole:
            record.first_group_cycle = int(cycles[GROUP_LAST_SLOT[ORDER[0]]])
            self.processing["last"] = record.last_cycle
        self.idle(tail)
        return record

    def pilot_cut(self, bins, outputs):
        """The first outputs of a pilot, to be cut by the reset that the caller adds next."""
        return self.pilot(bins, gaps=0.02, tail=0, stop_after=outputs, note=f"cut after {outputs} outputs")

    def _ready_for_pilot(self):
        state = self.processing
        if state is None or not state["good"]:
            return
        if state["last"] is None or self.cycle < state["last"] + PILOT_TAIL:
            raise ValueError("a pilot must not start before the previous one is done")

    def settle(self):
        """Idle until the last pilot is certainly done."""
        state = self.processing
        if state is not None and state["good"] and state["last"] is not None:
            self.idle(max(0, state["last"] + DONE_MARGIN + 1 - self.cycle))

    def _pilot_finished(self, cycle):
        state = self.processing
        if state is None:
            return True
        if not state["good"] or state["last"] is None:
            return False
        if state["last"] + 1000 < cycle <= state["last"] + DONE_MARGIN:
            raise ValueError("a reset or boundary this close to a pilot's end is ambiguous")
        return cycle > state["last"] + DONE_MARGIN

    def stray_outputs(self, count):
        """Outputs without a frame start, as after a reset in mid-frame, which the unit ignores."""
        for slot in range(count):
            self.emit(valid=0xF, chain=0xF * (slot & 1), bin=replicate(SLOT_BINS[slot + 1000], 11))

    def burst(self, transmitter, received, gaps=0.0, pattern=None, tail=200, stop_after=FRAME_OUTPUTS, cut_at=None):
        """One coupling burst: received (8 chains, 2048, 2) while `transmitter` sends the PN symbol.

        cut_at puts window_cut on that output slot, so the burst ends after the cut and is not counted."""
        window = self.window
        if cut_at is not None:
            if window is None or window["solving"] or not 0 < cut_at < stop_after:
                raise ValueError("a cut needs a window that collects bursts, inside the burst")
            window = None
            self._cut_model()
        taken = window is not None and not window["solving"] and transmitter not in window["seen"]
        cycles = self._frame(received, True, transmitter, int(self.rng.integers(16)), gaps, pattern,
                             stop_after=stop_after, cut_at=cut_at)
        last = int(cycles.max())
        if stop_after < FRAME_OUTPUTS:
            return
        if taken:
            window["seen"].add(transmitter)
            window["bins"][transmitter] = received
            if len(window["seen"]) == CHAINS:
                window["solving"] = True
                window["last_burst"] = last
        self.idle(tail)

    # Calibration window

    def open_window(self, ref, threshold, distance=None, fresh=False):
        """window_open. With fresh, over a window that is still collecting bursts, which it drops."""
        if self.window is not None and not (fresh and not self.window["solving"]):
            raise ValueError("a window is already open")
        if self.pending is not None:
            raise ValueError("a swap is pending")
        self.distance_pin = int(self.rng.integers(256)) if distance is None else distance
        self.emit(window_open=1, ref_chain=ref, threshold=threshold)
        self.window = dict(ref=ref, threshold=threshold, seen=set(), solving=False, last_burst=None,
                           bins=np.zeros((CHAINS, CHAINS, FFT_SIZE, 2), dtype=np.int64), opened=self.cycle - 1)

    def cut_window(self):
        """window_cut between bursts."""
        if self.window is None or self.window["solving"]:
            raise ValueError("a cut needs a window that collects bursts")
        self.emit(window_cut=1)
        self._cut_model()

    def _cut_model(self):
        """A cut ends the window with no table, no event and the result flags as they were."""
        self.window = None
        self.distance_pin = None

    def finish_window(self):
        """Wait out the solve budget and check the result."""
        window = self.window
        if window is None or not window["solving"]:
            raise ValueError("no solve is running")
        self.wait_until(window["last_burst"] + SOLVE_BUDGET + 1)
        y = calibration.accumulate(window["bins"])
        table, flags = calibration.solve(y, window["ref"], window["threshold"], self.banks[self.active])
        failed = bool(flags.any())
        record = dict(ref=window["ref"], threshold=window["threshold"], opened=window["opened"],
                      last_burst=window["last_burst"], failed=failed, flagged=int(flags.sum()),
                      weak=int(sum(1 << m for m in range(CHAINS) if flags[m].any())), aborted=False)
        self._window_result(failed, flags, table)
        self.windows.append(record)
        self.check(window=True, busy=True, result=True, weak=True, status=True)
        return record

    def _window_result(self, failed, flags, table=None):
        window = self.window
        idle = 1 - self.active
        if failed:
            self.failed_events += 1
            self.known[idle][:] = False
            self.result = (0, 1)
            if flags is None:
                self.weak = None
                self.windows.append(dict(ref=window["ref"], opened=window["opened"],
                                         last_burst=window["last_burst"], failed=True, aborted=True))
            else:
                self.weak = int(sum(1 << m for m in range(CHAINS) if flags[m].any()))
            self.distance_pin = None
        else:
            self.ok_events += 1
            self.banks[idle][:] = table
            self.known[idle][:] = True
            self.pending = self.distance_pin
            self.result = (1, 0)
            self.weak = 0
        self.result_known = True
        self.window = None

    # Table window

    def _access_slot(self, kind):
        if self.cycle < self.next_access:
            self.idle(self.next_access - self.cycle)
        self.next_access = self.cycle + ACCESS_SPACING[kind]

    def write_entry(self, group, chain, rail, value):
        self._access_slot("write")
        idle = 1 - self.active
        self.banks[idle][chain, group, rail] = value
        self.known[idle][chain, group, rail] = True
        cycle = self.emit(table_request=1, table_write=1, table_address=table_address(group, chain, rail),
                          table_write_data=value, access=ACCESS_WRITE)
        self.last_access = ("write", cycle, idle, (chain, group, rail))

    def ignored_write(self, group, chain, rail, value):
        """A request in the cycle after another, before its acknowledge, which the unit ignores."""
        self.emit(table_request=1, table_write=1, table_address=table_address(group, chain, rail),
                  table_write_data=value)

    def read_entry(self, group, chain, rail):
        self._access_slot("read")
        known = self.known[self.active][chain, group, rail]
        value = self.banks[self.active][chain, group, rail]
        cycle = self.emit(table_request=1, table_write=0, table_address=table_address(group, chain, rail),
                          access=ACCESS_READ, read_check=int(known), read_data=value)
        self.last_access = ("read", cycle, None, None)

    def write_table(self, table, groups=range(GROUPS)):
        for group in groups:
            for chain in range(CHAINS):
                for rail in range(2):
                    self.write_entry(group, chain, rail, table[chain, group, rail])
        self.idle(ACCESS_SPACING["write"])

    def read_table(self, count=None):
        entries = [(g, m, r) for g in range(GROUPS) for m in range(CHAINS) for r in range(2)]
        if count is not None:
            picks = self.rng.choice(len(entries), count, replace=False)
            entries = [entries[i] for i in sorted(picks)]
        for entry in entries:
            self.read_entry(*entry)
        self.idle(ACCESS_SPACING["read"])

    def commit(self, distance=None):
        distance = int(self.rng.integers(256)) if distance is None else distance
        self.emit(table_commit=1, rx_distance=distance)
        self.pending = distance

    # Frame boundary and swap

    def _boundary_model(self, during_pilot=False):
        if self.window is not None:
            raise ValueError("a frame boundary inside a calibration window is not defined here")
        busy = during_pilot
        if not during_pilot and self.processing is not None:
            if not self.processing["good"]:
                raise ValueError("a boundary after a broken pilot is not defined")
            busy = not self._pilot_finished(self.cycle)
        if self.pending is not None and not busy:
            self.active = 1 - self.active
            self.table_valid = 1
            self.table_count = (self.table_count + 1) & 0xFF
            self.table_distance = self.pending
            self.pending = None
            self.distance_pin = None

    def boundary(self):
        self._boundary_model()
        self.emit(frame_boundary=1)

    # Checks

    def check(self, window=False, busy=False, result=False, weak=False, status=False):
        fields = {}
        if window:
            fields.update(check_window=1, ok_events=self.ok_events, failed_events=self.failed_events)
            self.ok_events = self.failed_events = 0
        if busy:
            fields.update(check_busy=1, busy=int(self.window is not None))
        if result and self.result_known:
            fields.update(check_result=1, ok=self.result[0], failed=self.result[1])
        if weak and self.weak is not None:
            fields.update(check_weak=1, weak=self.weak)
        if status:
            fields.update(check_status=1, status_valid=self.table_valid, status_count=self.table_count,
                          status_distance=self.table_distance)
        self.emit(**fields)

    def finish(self, tail=64):
        self.idle(tail)
        self.check(window=True, busy=True, status=True)
        self.idle(4)
        return self


# Stimulus data

def random_table(rng, level=0.7):
    """Calibration table (8, 100, 2) near unit gain with random phase."""
    values = vectors.chain_mismatch(rng)[:, ::12] * level
    table = np.floor(np.stack([values.real, values.imag], axis=-1) * CAL_ONE + 0.5).astype(np.int64)
    return np.clip(table, -(1 << 17), FULL_SCALE)


def edge_table(rng):
    """Random table with zero and -2^17 coefficients, a group of zeros and the tie and saturation groups."""
    table = random_table(rng)
    table[rng.integers(0, CHAINS, 40), rng.integers(0, GROUPS, 40), rng.integers(0, 2, 40)] = 0
    table[rng.integers(0, CHAINS, 40), rng.integers(0, GROUPS, 40), rng.integers(0, 2, 40)] = -(1 << 17)
    table[:, EDGE_GROUPS["zero_table"]] = 0
    table[:, EDGE_GROUPS["second_ties"]] = (3 << 13, 0)
    table[0, EDGE_GROUPS["second_saturation"]] = (-(1 << 17), -511)
    for name, level in TINY_LEVELS.items():
        table[:, EDGE_GROUPS[name]] = rng.integers(-level[1], level[1] + 1, (CHAINS, 2))
    table[:, EDGE_GROUPS["tiny_one"]] = np.stack([rng.choice([-1, 1], CHAINS), np.zeros(CHAINS, int)], axis=-1)
    return table


EDGE_GROUPS = dict(first_saturation=3, first_exact=7, first_full=11, first_half=19, first_left=23,
                   first_ties=31, second_saturation=41, second_ties=47, zero_table=59, zero_sums=67,
                   tiny_one=71, tiny_few=79, tiny_some=83)

# Largest sum and coefficient rail of the groups whose products need a long left shift
TINY_LEVELS = dict(tiny_one=(1, 1), tiny_few=(16, 8), tiny_some=(256, 4))


def random_pilot(rng, rms=1 << 12, snr_db=30.0):
    return vectors.pilot_bins(rng, vectors.random_channel(rng), snr_db=snr_db, rms=rms)


def tones(group, user):
    return [12 * group + 4 * t + user for t in range(3)]


def set_sum(bins, chain, group, user, re, im):
    """Give one chain, group and user an exact three-tone LS sum (re + im must be even)."""
    if (re + im) % 2:
        raise ValueError("an LS sum always has an even rail sum")
    signs = pilot_signs()
    parts_re = [2 * (re // 6)] * 2
    parts_im = [2 * (im // 6)] * 2
    parts_re.append(re - sum(parts_re))
    parts_im.append(im - sum(parts_im))
    for u, r, i in zip(tones(group, user), parts_re, parts_im):
        s_i, s_q = signs[u]
        y_i = (r * s_i - i * s_q) // 2
        y_q = (r * s_q + i * s_i) // 2
        if max(abs(y_i), abs(y_q)) > FULL_SCALE:
            raise ValueError("sum out of reach of 18-bit bins")
        bins[chain, used_bins()[u]] = (y_i, y_q)


def clear_group(bins, group, chains=range(CHAINS), users=range(USERS)):
    for chain in chains:
        for user in users:
            for u in tones(group, user):
                bins[chain, used_bins()[u]] = 0


def edge_pilot(rng):
    """Sums on the rounding and saturation edges of both block normalizations."""
    bins = random_pilot(rng, rms=1 << 11)
    for name, group in EDGE_GROUPS.items():
        clear_group(bins, group)
    small = lambda: int(rng.integers(-200, 200)) * 2
    set_sum(bins, 0, EDGE_GROUPS["first_saturation"], 0, (1 << 18) - 1, 1)
    set_sum(bins, 5, EDGE_GROUPS["first_saturation"], 2, -(1 << 17) - 1, -1)
    set_sum(bins, 1, EDGE_GROUPS["first_exact"], 3, 1 << 17, 0)
    set_sum(bins, 2, EDGE_GROUPS["first_full"], 1, FULL_SCALE, 1)
    set_sum(bins, 7, EDGE_GROUPS["first_half"], 0, 0, -(1 << 16))
    set_sum(bins, 6, EDGE_GROUPS["first_left"], 2, (1 << 16) - 1, -1)
    for chain in range(CHAINS):
        for user in range(USERS):
            sign = lambda: int(rng.choice([-1, 1]))
            set_sum(bins, chain, EDGE_GROUPS["first_ties"], user,
                    (int(rng.integers(1 << 17, (1 << 18) - 2)) | 1) * sign(),
                    (int(rng.integers(0, 1 << 16)) | 1) * sign())
            set_sum(bins, chain, EDGE_GROUPS["second_ties"], user,
                    (int(rng.integers(1 << 15, 1 << 16)) | 1) * int(rng.choice([-1, 1])),
                    (int(rng.integers(0, 1 << 15)) | 1) * int(rng.choice([-1, 1])))
            set_sum(bins, chain, EDGE_GROUPS["zero_table"], user, small(), small())
    for name, (level, _) in TINY_LEVELS.items():
        for chain in range(CHAINS):
            for user in range(USERS):
                re = int(rng.integers(-level, level + 1))
                im = int(rng.integers(-level, level + 1))
                set_sum(bins, chain, EDGE_GROUPS[name], user, re, im if (re + im) % 2 == 0 else im - 1 if im > 0 else im + 1)
    set_sum(bins, 0, EDGE_GROUPS["second_saturation"], 1, -FULL_SCALE, 255)
    set_sum(bins, 0, EDGE_GROUPS["second_ties"], 0, (1 << 16) + 1, 1)
    return bins


def check_edges(bins, table, mask):
    """Prove that the edge pilot reaches the cases it was built for."""
    sums = pilot_est.ls_group_sums(bins)
    sums[:, :, ~pilot_est.active_users(mask)] = 0
    first, s1 = pilot_est.block_normalize(sums, (1, 2))
    product = pilot_est.cmul(first, table.transpose(1, 0, 2)[:, :, None, :])
    _, s2 = pilot_est.block_normalize(product, (1, 2))
    g = EDGE_GROUPS
    assert s1[g["first_saturation"]] == 1 and pilot_est.rnd(sums[g["first_saturation"]], 1).max() == 1 << 17
    assert s1[g["first_exact"]] == 1 and s1[g["first_full"]] == 0 and s1[g["first_half"]] == 0
    assert s1[g["first_left"]] == -1 and s1[g["first_ties"]] == 1 and s1[g["zero_sums"]] == -17
    saturating = product[g["second_saturation"]]
    assert pilot_est.rnd(saturating, s2[g["second_saturation"]]).max() == 1 << 17
    ties = product[g["second_ties"]] & ((1 << s2[g["second_ties"]]) - 1)
    assert np.count_nonzero(ties == 1 << (s2[g["second_ties"]] - 1)) > 20
    assert s2[g["zero_table"]] == -17
    raw = pilot_est.cmul(sums, table.transpose(1, 0, 2)[:, :, None, :])
    peaks = [int(np.abs(raw[g[name]]).max()).bit_length() for name in TINY_LEVELS]
    assert peaks[0] == 1 and peaks[1] <= 10 and peaks[2] <= 14 and min(peaks) > 0, peaks


def coupling_bins(rng, rms=1 << 12, snr_db=40.0):
    return vectors.burst_bins(rng, vectors.chain_mismatch(rng), vectors.chain_mismatch(rng), snr_db, rms)


def set_up_table(bench, table, distance=None):
    bench.write_table(table)
    bench.commit(distance)
    bench.idle(3)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)


def run_window(bench, bins, ref, threshold, order=None, gaps=0.02):
    bench.open_window(ref, threshold)
    bench.idle(50)
    for transmitter in (range(CHAINS) if order is None else order):
        bench.burst(transmitter, bins[transmitter], gaps=gaps)
    bench.check(busy=True)
    return bench.finish_window()


# Cases

def case_pilots(seed):
    """Pilots at every level and mask against a host-written table, then a second table swapped at a boundary."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)

    table = edge_table(rng)
    set_up_table(bench, table)
    bench.read_table(200)

    bench.pilot(random_pilot(rng), 0xF, note="default level, no idle cycles")
    bench.pilot(random_pilot(rng, rms=1 << 15), int(rng.integers(1, 16)), gaps=0.15, note="strong")
    bench.burst(int(rng.integers(8)), coupling_bins(rng)[0])
    bench.check(status=True)
    bench.pilot(random_pilot(rng, rms=1 << 7), 0b0101, pattern=[0, 2, 1, 0, 0, 3], note="weak")
    bench.pilot(random_pilot(rng, rms=1 << 19), 0xF, gaps=0.05, note="full scale")

    bins = random_pilot(rng)
    for group in rng.choice(GROUPS, 12, replace=False):
        clear_group(bins, group)
    for group in rng.choice(GROUPS, 12, replace=False):
        clear_group(bins, group, users=[int(rng.integers(USERS))])
    bench.pilot(bins, 0xB, gaps=0.3, note="zero groups")
    bench.pilot(random_pilot(rng), 0x0, note="no active user")
    bench.pilot(random_pilot(rng, rms=1 << 14), 0x8, gaps=0.02, note="user 3 only")
    bench.pilot(random_pilot(rng, rms=1 << 9), 0x6, pattern=[1], note="users 1 and 2")

    bins = edge_pilot(rng)
    check_edges(bins, table, 0xF)
    bench.pilot(bins, 0xF, note="rounding and saturation edges")
    bench.pilot(bins, 0xF, gaps=0.2, note="edges with idle cycles")

    # second table, deferred past a pilot, with a request inside the acknowledge time
    second = random_table(rng, level=0.5)
    bench.write_table(second, range(50))
    bench.write_entry(50, 0, 0, second[0, 50, 0])
    bench.ignored_write(50, 1, 0, 12345)
    for group in range(50, GROUPS):
        for chain in range(CHAINS):
            for rail in range(2):
                if (group, chain, rail) != (50, 0, 0):
                    bench.write_entry(group, chain, rail, second[chain, group, rail])
    bench.commit()
    bench.idle(10)
    bench.pilot(random_pilot(rng), 0xF, boundary_at=2000, gaps=0.05, tail=300,
                note="boundaries during the pilot and its writes")
    bench.boundary()
    bench.check(status=True)
    bench.settle()
    bench.check(status=True)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_entry(50, 1, 0)
    bench.read_table(100)
    bench.pilot(random_pilot(rng), 0x7, note="second table")
    return bench.finish()


def case_most_negative(seed):
    """FFT bins at -2^17 on both rails, which the FFT core itself never produces."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(3)
    set_up_table(bench, random_table(rng))
    bins = random_pilot(rng, rms=1 << 15)
    signs = pilot_signs()
    for u in range(0, len(used_bins()), 7):
        if signs[u, 0] == signs[u, 1]:
            bins[:, used_bins()[u]] = -(1 << 17)
    bench.pilot(bins, 0xF, note="-2^17 bins")
    return bench.finish()


def case_reset_inputs(seed):
    """Every input asserted in every reset cycle, none taken, then a transfer on each in the first cycle after."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4, offer="all")
    bench.idle(2)
    bench.check(window=True, busy=True, status=True)
    bench.boundary()
    bench.idle(2)
    bench.check(status=True)

    table = random_table(rng)
    bench.write_table(table)
    bench.reset(3, offer="all")
    bench.commit()
    bench.idle(2)
    bench.boundary()
    bench.idle(2)
    bench.check(status=True)
    bench.reset(2, offer="all")
    bench.pilot(random_pilot(rng), 0xF)
    bench.settle()
    bench.reset(2, offer="all")
    bench.read_entry(99, 7, 1)
    bench.idle(ACCESS_SPACING["read"])
    bench.reset(2, offer="all")
    bench.open_window(4, 0)
    bench.idle(2)
    bench.check(window=True, busy=True)
    return bench.finish()


def case_reset_boundary(seed):
    """A frame boundary in the first cycle of a reset while a host commit is pending."""
    bench = Bench(seed)
    bench.reset(4)
    bench.commit()
    bench.idle(5)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.commit()
    bench.idle(5)
    bench.emit(rst=1, frame_boundary=1)
    bench.reset(1, offer=False)
    bench.idle(3)
    bench.check(status=True)
    bench.boundary()
    bench.idle(3)
    return bench.finish()


def case_stray_outputs(seed):
    """Outputs before the first frame start after a reset, then a commit, a boundary and a pilot."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    table = random_table(rng)
    set_up_table(bench, table)

    # Both banks hold the same table, so the pilot is checked whether or not the swap is taken.
    bench.write_table(table)
    bench.reset(2)
    bench.stray_outputs(300)
    bench.idle(20)
    bench.commit()
    bench.idle(3)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.pilot(random_pilot(rng), 0xF, gaps=0.05, note="after stray outputs")
    return bench.finish()


def case_stream_errors(seed):
    """Cores out of step and a chain 1 without its chain 0, each followed by a good pilot."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    set_up_table(bench, random_table(rng))
    bench.pilot(random_pilot(rng), 0xF)
    for error in (("bin", 1001, 2), ("chain", 2001, 1), ("valid", 3000, 3), ("start", 3700, 0),
                  ("drop_chain0", 2500, 0), ("bin", 4095, 3)):
        bench.pilot(random_pilot(rng), 0xF, gaps=0.05, error=error, note=f"{error[0]} error")
        bench.idle(500)
        bench.pilot(random_pilot(rng), int(rng.integers(1, 16)), gaps=0.05)
    return bench.finish()


def case_resets(seed):
    """rst_core in mid-pilot, in the Hc writes, on table accesses, a pending swap, a window and a solve."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    table = random_table(rng)
    set_up_table(bench, table)

    # pilots cut at output 1500, in the writes and at output 4000, each next one in the first cycle after
    bench.pilot_cut(random_pilot(rng), 1500)
    bench.reset(2)
    bench.pilot(random_pilot(rng), 0xF, note="first cycle after a reset")
    bench.pilot(random_pilot(rng), 0xE, tail=300, note="cut in its writes")
    bench.reset(1)
    bench.pilot(random_pilot(rng), 0xF, gaps=0.05, note="first cycle after a reset")
    bench.pilot_cut(random_pilot(rng), 4000)
    bench.reset(3)
    bench.pilot(random_pilot(rng), 0xD, note="first cycle after a reset")

    # table accesses cut by a reset, each retried in the first cycle after it
    bench.settle()
    bench.write_entry(10, 3, 1, 1111)
    bench.reset(2)
    bench.write_entry(10, 3, 1, 2222)
    bench.read_entry(20, 4, 0)
    bench.reset(1)
    bench.read_entry(20, 4, 0)
    bench.idle(10)

    # a pending swap cleared by a reset
    bench.commit()
    bench.idle(5)
    bench.reset(2)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.commit()
    bench.idle(3)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_entry(10, 3, 1)
    bench.idle(10)

    # a window cut in its bursts, a new one opened in the first cycle after
    bins = coupling_bins(rng)
    bench.open_window(2, 0)
    for transmitter in range(3):
        bench.burst(transmitter, bins[transmitter], gaps=0.02)
    bench.check(busy=True)
    bench.burst(3, bins[3], stop_after=2000, tail=0)
    bench.reset(2)
    bench.open_window(5, 0)
    bench.check(window=True, busy=True)
    for transmitter in range(CHAINS):
        bench.burst(transmitter, bins[transmitter])
    bench.finish_window()
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table(300)

    # a solve cut by a reset, a read in the first cycle after it
    bins = coupling_bins(rng)
    bench.open_window(0, 0)
    for transmitter in range(CHAINS):
        bench.burst(transmitter, bins[transmitter])
    bench.wait(20000)
    bench.check(busy=True)
    bench.reset(2)
    bench.read_entry(33, 0, 1)
    bench.idle(10)
    bench.check(window=True, busy=True)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.pilot(random_pilot(rng), 0xF, gaps=0.05, note="after the cut solve")
    return bench.finish()


def case_calibration(seed):
    """A good window with the reference chain from its register, one whose weak pairs keep the old table, and a
    good one with the bursts in reverse order."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    set_up_table(bench, random_table(rng))

    bins = coupling_bins(rng)
    bench.burst(4, coupling_bins(rng)[4])
    bench.open_window(3, 0)
    bench.check(busy=True)
    for transmitter in range(CHAINS):
        bench.burst(transmitter, bins[transmitter], gaps=0.03)
        if transmitter == 5:
            bench.burst(5, coupling_bins(rng)[5])
    bench.finish_window()
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table()
    bench.pilot(random_pilot(rng), 0xF, gaps=0.05, note="calibrated table")

    bins = coupling_bins(rng)
    y = calibration.accumulate(bins)
    ref = 7
    others = [m for m in range(CHAINS) if m != ref]
    powers = np.concatenate([calibration.coupling_power(y[others, ref]), calibration.coupling_power(y[ref, others])])
    threshold = int(np.percentile(powers >> calibration.THRESHOLD_SHIFT, 3))
    record = run_window(bench, bins, ref, threshold)
    assert record["failed"] and 10 <= record["flagged"] <= 60, record
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table(200)

    record = run_window(bench, coupling_bins(rng), 6, 0, order=list(range(CHAINS - 1, -1, -1)))
    assert not record["failed"], record
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table()
    return bench.finish()


def case_table_count(seed):
    """Host commits until table_count wraps, each with its own distance."""
    bench = Bench(seed)
    bench.reset(4)
    for swap in range(260):
        bench.commit()
        bench.idle(2)
        bench.boundary()
        bench.idle(2)
        if swap % 13 == 0 or swap > 250:
            bench.check(status=True)
    return bench.finish()


def case_calibration_edges(seed):
    """Strong bursts in another order with reference chain 0, then zero coupling paths in each direction at threshold zero."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    set_up_table(bench, random_table(rng))

    bins = coupling_bins(rng, rms=1 << 15, snr_db=45.0)
    record = run_window(bench, bins, 0, 0, order=[int(m) for m in rng.permutation(CHAINS)])
    assert not record["failed"], record
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table()

    bins = coupling_bins(rng)
    for u in range(12 * 37, 12 * 38):
        bins[2, 6, used_bins()[u]] = 0
    for u in range(12 * 61, 12 * 62):
        bins[6, 4, used_bins()[u]] = 0
    record = run_window(bench, bins, 6, 0)
    assert record["failed"] and record["weak"] == (1 << 2) | (1 << 4), record
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table(200)
    return bench.finish()


def case_abort(seed):
    """A pilot that starts while the solver runs aborts the window, and the old table stays."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    set_up_table(bench, random_table(rng))
    bins = coupling_bins(rng)
    bench.open_window(1, 0)
    for transmitter in range(CHAINS):
        bench.burst(transmitter, bins[transmitter])
    bench.wait(30000)
    bench.check(busy=True)
    bench.pilot(random_pilot(rng), 0xF, gaps=0.05, note="starts during the solve")
    bench.check(window=True, busy=True, result=True, status=True)
    bench.burst(3, bins[3])
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table(200)
    bench.pilot(random_pilot(rng), 0xF, note="after the abort")
    return bench.finish()


def case_window_cut(seed):
    """Windows cut after some bursts, one in a zero-filled burst and one between bursts, a window opened over
    another, and each next window solved from its own bursts alone."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    set_up_table(bench, random_table(rng))

    # a failed window first, so that a cut is seen to leave the flags as they were
    bins = coupling_bins(rng)
    for u in range(12 * 20, 12 * 21):
        bins[5, 1, used_bins()[u]] = 0
    record = run_window(bench, bins, 1, 0)
    assert record["failed"] and record["weak"] == 1 << 5, record
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)

    # cut inside a burst whose capture was zero-filled from output 1,500 on
    bins = coupling_bins(rng)
    cut = int(rng.integers(3, CHAINS))
    bench.open_window(4, 0)
    for transmitter in range(cut):
        bench.burst(transmitter, bins[transmitter], gaps=0.02)
    zero_filled = bins[cut].copy()
    zero_filled[:, SLOT_BINS[1500:]] = 0
    bench.burst(cut, zero_filled, cut_at=int(rng.integers(1, FRAME_OUTPUTS)))
    bench.check(window=True, busy=True, result=True, weak=True, status=True)
    for transmitter in range(cut + 1, CHAINS):
        bench.burst(transmitter, bins[transmitter])
    bench.wait(SOLVE_BUDGET)
    bench.check(window=True, busy=True, result=True, weak=True, status=True)
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)

    # the next window takes its reference, threshold and distance afresh
    record = run_window(bench, coupling_bins(rng), 6, 0, order=[int(m) for m in rng.permutation(CHAINS)])
    assert not record["failed"], record
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table()

    # cut between bursts, then a window opened over one still collecting
    bins = coupling_bins(rng)
    bench.open_window(2, 0)
    for transmitter in range(2):
        bench.burst(transmitter, bins[transmitter])
    bench.cut_window()
    bench.idle(3)
    bench.check(window=True, busy=True, result=True, status=True)
    for transmitter in range(2, CHAINS):
        bench.burst(transmitter, bins[transmitter])
    bench.open_window(0, 0)
    for transmitter in range(5):
        bench.burst(transmitter, coupling_bins(rng)[transmitter])
    bench.check(busy=True)
    bins = coupling_bins(rng)
    bench.open_window(7, 0, fresh=True)
    bench.check(window=True, busy=True)
    for transmitter in range(CHAINS):
        bench.burst(transmitter, bins[transmitter], gaps=0.02)
    record = bench.finish_window()
    assert not record["failed"], record
    bench.boundary()
    bench.idle(3)
    bench.check(status=True)
    bench.read_table()
    return bench.finish()


def case_four_state(seed):
    """A short run for the four-state simulator: a table, then one pilot with idle cycles."""
    bench = Bench(seed)
    rng = bench.rng
    bench.reset(4)
    set_up_table(bench, random_table(rng))
    bench.read_table(20)
    bench.pilot(random_pilot(rng), 0xB, gaps=0.1)
    return bench.finish()


CASES = {
    "pilots": case_pilots,
    "most_negative": case_most_negative,
    "stream_errors": case_stream_errors,
    "resets": case_resets,
    "reset_inputs": case_reset_inputs,
    "reset_boundary": case_reset_boundary,
    "stray_outputs": case_stray_outputs,
    "calibration": case_calibration,
    "calibration_edges": case_calibration_edges,
    "abort": case_abort,
    "window_cut": case_window_cut,
    "table_count": case_table_count,
    "four_state": case_four_state,
}


# Files

def write(bench, directory, flip=None):
    """Write the stimulus and expectations; flip=(pilot, word, bit) corrupts one expected Hc word."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    digits = LINE_BITS // 4
    (directory / "stimulus.hex").write_text("".join(f"{w:0{digits}x}\n" for w in bench.words))

    hc_lines, exponent_lines, flag_lines = [], [], []
    for pilot in bench.pilots:
        words = pilot_est_words(pilot.hc)
        if flip is not None and flip[0] == pilot.tag:
            words[flip[1]] ^= 1 << flip[2]
        hc_lines += [f"{w:09x}\n" for w in words]
        exponent_lines += [f"{int(e) & 0xFF:02x}\n" for e in pilot.e_h]
        flag_lines.append(f"{int(pilot.check) << 1 | int(pilot.expect_done):x}\n")
    (directory / "hc.hex").write_text("".join(hc_lines) or "0\n")
    (directory / "exponents.hex").write_text("".join(exponent_lines) or "0\n")
    (directory / "pilots.hex").write_text("".join(flag_lines) or "0\n")
    (directory / "order.hex").write_text("".join(f"{int(g):02x}\n" for g in ORDER))

    summary = dict(cycles=bench.cycle, lines=len(bench.words),
                   pilots=[dict(tag=p.tag, first=p.first_cycle, last=p.last_cycle,
                                first_group=p.first_group_cycle, gaps=p.gaps, expect_done=p.expect_done,
                                note=p.note.strip()) for p in bench.pilots],
                   windows=bench.windows)
    (directory / "summary.json").write_text(json.dumps(summary, indent=1, default=int))
    return [f"+stimulus={directory / 'stimulus.hex'}", f"+hc={directory / 'hc.hex'}",
            f"+exponents={directory / 'exponents.hex'}", f"+pilots={directory / 'pilots.hex'}",
            f"+order={directory / 'order.hex'}", f"+lines={len(bench.words)}",
            f"+pilot_count={len(bench.pilots)}"]


def pilot_est_words(hc):
    """Expected Hc words at (group * 4 + user) * 8 + chain, 36 bits with the real rail high."""
    words = []
    for group in range(GROUPS):
        for user in range(USERS):
            for chain in range(CHAINS):
                re, im = hc[group, chain, user]
                words.append(rail_word(re, im))
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(description="write pilot_est testbench vectors")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", type=int, nargs=3, metavar=("PILOT", "WORD", "BIT"),
                        help="corrupt one expected Hc word, to see the testbench fail")
    args = parser.parse_args(argv)
    print(" ".join(write(CASES[args.case](args.seed), args.directory, flip=args.flip)))


if __name__ == "__main__":
    main()
