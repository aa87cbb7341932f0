"""Stimulus and expected outputs of the fft_share testbench."""

import argparse
import json
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model.fft import BIT_REVERSE
from model.frame import FFT_SIZE

CORES = 4
ALL_CORES = (1 << CORES) - 1
FRAME = 2 * FFT_SIZE
QUEUE_DEPTH = 4
FFT_MASK = 0b11000000000
IFFT_MASK = 0b00101010101

# Figures of "Baseband core", section "FFT sharing", and "FFT and IFFT cores", section "Framing and timing"
FLUSH_DELAY = 4
PUSH_DISTANCE = FRAME - 2
CORE_LATENCY = 68

# Lines from a flag's cause to the first line that must show it
COLLISION_WINDOW = 1
CONTEXT_WINDOW = 2

# Pops kept this far from pushes, so the order of the two is never in question
QUEUE_SEPARATION = 3

MAX_CYCLES = 1 << 17

NONE, RX, TX, FLUSH = range(4)
FORWARD, INVERSE = 1, 2

STIMULUS_LAYOUT = (("rst", 1, 1), ("rx_valid", 1, 4), ("rx_start", 1, 4), ("rx_chain", 1, 4), ("rx_re", 18, 4),
                   ("rx_im", 18, 4), ("rx_burst", 1, 1), ("rx_transmitter", 3, 1), ("rx_mask", 4, 1),
                   ("fft_mask", 11, 1), ("tx_valid", 1, 1), ("tx_start", 1, 1), ("tx_chain", 1, 1), ("tx_re", 18, 4),
                   ("tx_im", 18, 4), ("ifft_mask", 11, 1), ("out_valid", 1, 4), ("out_start", 1, 4),
                   ("out_chain", 1, 4), ("out_bin", 11, 4), ("out_re", 18, 4), ("out_im", 18, 4))

RESULT_LAYOUT = (("core_valid", 1, 4), ("core_start", 1, 4), ("core_chain", 1, 4), ("core_re", 18, 4),
                 ("core_im", 18, 4), ("core_inverse", 1, 4), ("core_scale", 11, 4), ("forward_valid", 1, 4),
                 ("forward_start", 1, 4), ("forward_burst", 1, 1), ("forward_transmitter", 3, 1),
                 ("forward_mask", 4, 1), ("inverse_valid", 1, 4), ("inverse_start", 1, 4), ("frame_chain", 1, 4),
                 ("frame_bin", 11, 4), ("frame_re", 18, 4), ("frame_im", 18, 4), ("collision", 1, 1),
                 ("context_error", 1, 1))


def offsets(layout):
    table, shift = {}, 0
    for name, width, lanes in layout:
        table[name] = (shift, width)
        shift += width * lanes
    return table, shift


STIMULUS_FIELDS, STIMULUS_BITS = offsets(STIMULUS_LAYOUT)
RESULT_FIELDS, RESULT_BITS = offsets(RESULT_LAYOUT)


@dataclass
class Context:
    forward: bool
    burst: int = 0
    transmitter: int = 0
    mask: int = 0


@dataclass
class Bench:
    seed: int
    stand_in: bool = True
    rng: np.random.Generator = None
    drive: dict = field(default_factory=dict)
    length: int = 0
    notes: dict = field(default_factory=dict)
    forced_outputs: set = field(default_factory=set)

    def __post_init__(self):
        self.rng = np.random.default_rng([self.seed, 0x5a])
        rails = (MAX_CYCLES, CORES)
        noise = lambda shape, bits: self.rng.integers(0, 1 << bits, shape)
        self.drive = {
            "rst": np.zeros(MAX_CYCLES, dtype=np.int64),
            "rx_valid": np.zeros(MAX_CYCLES, dtype=np.int64),
            "rx_start": np.zeros(MAX_CYCLES, dtype=np.int64),
            "rx_chain": noise(MAX_CYCLES, 4),
            "rx_re": noise(rails, 18),
            "rx_im": noise(rails, 18),
            "rx_burst": noise(MAX_CYCLES, 1),
            "rx_transmitter": noise(MAX_CYCLES, 3),
            "rx_mask": noise(MAX_CYCLES, 4),
            "fft_mask": np.full(MAX_CYCLES, FFT_MASK, dtype=np.int64),
            "tx_valid": np.zeros(MAX_CYCLES, dtype=np.int64),
            "tx_start": np.zeros(MAX_CYCLES, dtype=np.int64),
            "tx_chain": noise(MAX_CYCLES, 1),
            "tx_re": noise(rails, 18),
            "tx_im": noise(rails, 18),
            "ifft_mask": np.full(MAX_CYCLES, IFFT_MASK, dtype=np.int64),
            "out_valid": np.zeros(MAX_CYCLES, dtype=np.int64),
            "out_start": np.zeros(MAX_CYCLES, dtype=np.int64),
            "out_chain": noise(MAX_CYCLES, 4),
            "out_bin": noise(rails, 11),
            "out_re": noise(rails, 18),
            "out_im": noise(rails, 18),
        }

    def extend(self, cycle):
        assert cycle < MAX_CYCLES, "case too long for the testbench memories"
        self.length = max(self.length, cycle + 1)

    # stimulus

    def reset(self, at, cycles):
        self.drive["rst"][at:at + cycles] = 1
        self.extend(at + cycles)
        return at + cycles

    def masks(self, at, fft=None, ifft=None):
        if fft is not None:
            self.drive["fft_mask"][at:] = fft
        if ifft is not None:
            self.drive["ifft_mask"][at:] = ifft

    def receive(self, at, slots, context=(0, 0, 0), extra_starts=()):
        """Receive slots on all cores, chain 0 and chain 1 in two of every three cycles. Returns the last line."""
        burst, transmitter, mask = context
        cycle = at
        for slot in range(slots):
            if slot and slot % 2 == 0:
                cycle += 1
            self.drive["rx_valid"][cycle] = ALL_CORES
            self.drive["rx_chain"][cycle] = ALL_CORES if slot % 2 else 0
            self.drive["rx_re"][cycle] = self.rng.integers(-2048, 2048, CORES) & 0x3FFFF
            self.drive["rx_im"][cycle] = self.rng.integers(-2048, 2048, CORES) & 0x3FFFF
            if slot == 0 or slot in extra_starts:
                self.drive["rx_start"][cycle] = ALL_CORES
            last = cycle
            cycle += 1

        # context held from a little before the start to the end of the frame
        self.drive["rx_burst"][at - 3:last + 1] = burst
        self.drive["rx_transmitter"][at - 3:last + 1] = transmitter
        self.drive["rx_mask"][at - 3:last + 1] = mask
        self.extend(last)
        return last

    def precode(self, at, frames, idle=0.1, extra_starts=()):
        """Precoded slots at up to one a cycle, one frame per entry of frames (True opens it with tx_start)."""
        cycle = at
        for frame, opened in enumerate(frames):
            for slot in range(FRAME):
                while self.rng.random() < idle:
                    cycle += 1
                self.drive["tx_valid"][cycle] = 1
                self.drive["tx_chain"][cycle] = slot % 2
                self.drive["tx_start"][cycle] = int((opened and slot == 0) or (frame, slot) in extra_starts)
                last = cycle
                cycle += 1
        self.extend(last)
        return last

    def slot(self, at, source, start=0, chain=0):
        """One slot of a source in one cycle, for the priority cases."""
        if source == "rx":
            self.drive["rx_valid"][at] = ALL_CORES
            self.drive["rx_start"][at] = ALL_CORES if start else 0
            self.drive["rx_chain"][at] = ALL_CORES if chain else 0
        else:
            self.drive["tx_valid"][at] = 1
            self.drive["tx_start"][at] = start
            self.drive["tx_chain"][at] = chain
        self.extend(at)

    def output(self, at, values, lanes=ALL_CORES, force=False):
        """Core outputs driven straight from the bench, a frame of values outputs from line at."""
        for index in range(values):
            line = at + index
            self.drive["out_valid"][line] = lanes
            self.drive["out_start"][line] = lanes if index == 0 else 0
            self.drive["out_chain"][line] = ALL_CORES if index % 2 else 0
            self.drive["out_bin"][line] = BIT_REVERSE[index // 2]
            if force:
                self.forced_outputs.add(line)
        self.extend(at + values)
        return at + values

    # model

    def inputs(self, result):
        """Core inputs, pushes and collisions, following "Baseband core", section "FFT sharing"."""
        lines = self.length
        drive = {name: values[:lines] for name, values in self.drive.items()}
        source = np.zeros(lines, dtype=np.int64)
        position = np.zeros(lines, dtype=np.int64)
        checked = np.zeros(lines, dtype=bool)
        pushes, events, broken_from, epochs, accepted = {}, [], [], [], []
        count, flush_left, last_rx, broken = 0, 0, None, False
        for n in range(lines):
            if drive["rst"][n]:
                epochs.append((accepted, n))
                accepted = []
                count, flush_left, last_rx, broken = 0, 0, None, False
                continue

            rx = int(drive["rx_valid"][n])
            tx = int(drive["tx_valid"][n])
            assert rx in (0, ALL_CORES), "the receive side feeds all cores together"
            waiting = last_rx is not None
            if not rx and waiting and n - last_rx == FLUSH_DELAY:
                flush_left = (FRAME - count) % FRAME + FRAME
                if not broken:
                    self.notes.setdefault("flush_starts", []).append([n, count, flush_left])
                last_rx, waiting = None, False

            if rx:
                chosen = RX
                if tx:
                    events.append(("collision", n, COLLISION_WINDOW))
            elif tx:
                chosen = TX
            elif flush_left:
                chosen = FLUSH
            else:
                chosen = NONE

            if not broken:
                checked[n] = True
                source[n] = chosen
                position[n] = count
                if chosen != NONE:
                    start = {RX: drive["rx_start"][n] & 1, TX: drive["tx_start"][n], FLUSH: 0}[chosen]
                    if start and count == 0:
                        pushes[n] = Context(chosen == RX, int(drive["rx_burst"][n]),
                                            int(drive["rx_transmitter"][n]), int(drive["rx_mask"][n]))
                    accepted.append((n, int(start)))
                    count = (count + 1) % FRAME

            # outcomes the description leaves open, kept out until the next reset
            if not broken and ((rx and tx) or (rx and flush_left) or (tx and (flush_left or waiting))):
                broken = True
                broken_from.append(n + 1)
            if chosen == RX:
                last_rx = n
            elif chosen == FLUSH:
                flush_left -= 1
        epochs.append((accepted, lines))

        # flush slots and the line after each run of them, counted on their own
        flushing = checked & (source == FLUSH)
        result.flush = flushing | (np.concatenate(([False], flushing[:-1])) & checked & (source == NONE))

        rx = (checked & (source == RX))[:, None]
        tx = (checked & (source == TX))[:, None]
        slot = rx | tx | flushing[:, None]
        lane = np.arange(CORES)
        bits = lambda value: (value[:, None] >> lane) & 1
        chain = np.where(tx, drive["tx_chain"][:, None], position[:, None] % 2)
        result.put("core_valid", checked[:, None], np.where(rx, bits(drive["rx_valid"]), slot))
        result.put("core_start", slot, np.where(rx, bits(drive["rx_start"]), drive["tx_start"][:, None] & tx))
        result.put("core_chain", slot, np.where(rx, bits(drive["rx_chain"]), chain))
        result.put("core_re", slot, np.where(rx, drive["rx_re"], np.where(tx, drive["tx_re"], 0)))
        result.put("core_im", slot, np.where(rx, drive["rx_im"], np.where(tx, drive["tx_im"], 0)))
        result.put("core_inverse", slot, tx)
        result.put("core_scale", slot, np.where(tx, drive["ifft_mask"][:, None], drive["fft_mask"][:, None]))
        return pushes, events, broken_from, epochs

    def cores(self, epochs):
        """Stand-in FFT cores: output p of a transformed frame is pushed by slot p + 4,094 and shows 68 edges after
        the core accepted that slot, which is the edge after the share chose it."""
        drive = self.drive
        for accepted, end in epochs:
            for first in range(0, len(accepted), FRAME):
                if not accepted[first][1]:
                    continue
                for p in range(FRAME):
                    k = first + p + PUSH_DISTANCE
                    if k >= len(accepted):
                        break
                    m = accepted[k][0] + 1 + CORE_LATENCY + 1
                    if m > end or m >= self.length:
                        break
                    if m in self.forced_outputs:
                        continue
                    assert drive["out_valid"][m] == 0, f"stand-in output at line {m} meets a driven one"
                    drive["out_valid"][m] = ALL_CORES
                    drive["out_start"][m] = ALL_CORES if p == 0 else 0
                    drive["out_chain"][m] = ALL_CORES if p % 2 else 0
                    drive["out_bin"][m] = BIT_REVERSE[p // 2]

    def outputs(self, result, pushes, events, broken_from):
        """Context queue and routed outputs."""
        lines = self.length
        drive = {name: values[:lines] for name, values in self.drive.items()}
        popping = drive["out_valid"] & drive["out_start"] & 1 & (drive["rst"] == 0)
        for n in np.nonzero(popping)[0]:
            near = [p for p in pushes if abs(p - n) < QUEUE_SEPARATION]
            assert not near, f"pop at line {n} too close to a push at {near}"

        direction = np.zeros(lines, dtype=np.int64)
        context = np.zeros((lines, 3), dtype=np.int64)
        live = ~drive["rst"].astype(bool)
        queue, current, unknown = [], None, False
        broken = set(broken_from)
        for n in range(lines):
            if drive["rst"][n]:
                queue, current, unknown = [], None, False
                continue
            if n in broken:
                unknown = True
            if n in pushes and not unknown:
                if len(queue) == QUEUE_DEPTH:
                    events.append(("context_error", n, CONTEXT_WINDOW))
                    unknown = True
                else:
                    queue.append(pushes[n])

            if drive["out_valid"][n] & drive["out_start"][n] & 1:
                if unknown:
                    current = None
                elif not queue:
                    events.append(("context_error", n, CONTEXT_WINDOW))
                    current = None
                else:
                    current = queue.pop(0)
            if current is not None:
                direction[n] = FORWARD if current.forward else INVERSE
                context[n] = (current.burst, current.transmitter, current.mask)

        lane = np.arange(CORES)
        valid = ((drive["out_valid"][:, None] >> lane) & 1).astype(bool) & live[:, None]
        start = (drive["out_start"][:, None] >> lane) & 1
        forward, inverse = (direction == FORWARD)[:, None], (direction == INVERSE)[:, None]
        known = forward | inverse
        quiet = live[:, None] & ~valid
        result.put("forward_valid", quiet | (valid & known), valid & forward)
        result.put("inverse_valid", quiet | (valid & known), valid & inverse)
        result.put("forward_start", valid & known, start & forward)
        result.put("inverse_start", valid & known, start & inverse)
        result.put("frame_chain", valid, (drive["out_chain"][:, None] >> lane) & 1)
        result.put("frame_bin", valid, drive["out_bin"])
        result.put("frame_re", valid, drive["out_re"])
        result.put("frame_im", valid, drive["out_im"])
        labelled = (valid.any(axis=1) & (direction == FORWARD))[:, None]
        for index, name in enumerate(("forward_burst", "forward_transmitter", "forward_mask")):
            result.put(name, labelled, context[:, index:index + 1])

    def flags(self, result, events):
        """Flags stay low from a reset until their first cause, and may stay high after it."""
        rst = self.drive["rst"][:self.length]
        epoch = np.cumsum(rst)
        for flag in ("collision", "context_error"):
            first = {}
            for name, n, _ in events:
                if name == flag:
                    first.setdefault(epoch[n], n)
            limit = np.array([first.get(e, self.length) for e in epoch])
            quiet = (np.arange(self.length) < limit) & (rst == 0)
            result.put(flag, quiet[:, None], 0)

    def model(self):
        result = Result(self.length)
        pushes, events, broken_from, epochs = self.inputs(result)
        if self.stand_in:
            self.cores(epochs)
        self.outputs(result, pushes, events, broken_from)
        events.sort(key=lambda e: e[1])
        self.flags(result, events)
        self.notes["pushes"] = sorted(pushes)
        return result, events

    # files

    def write(self, directory):
        directory = Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        self.length += 8
        result, events = self.model()
        want, care = result.words()
        stimulus = pack(self.drive, STIMULUS_LAYOUT, STIMULUS_FIELDS, self.length)
        digits = (STIMULUS_BITS + 3) // 4
        result_digits = (RESULT_BITS + 3) // 4
        care_digits = (RESULT_BITS + 4) // 4
        (directory / "stimulus.hex").write_text("".join(f"{int(w):0{digits}x}\n" for w in stimulus))
        (directory / "expected.hex").write_text("".join(f"{int(w):0{result_digits}x}\n" for w in want))
        (directory / "care.hex").write_text("".join(f"{int(w):0{care_digits}x}\n" for w in care))
        summary = {"cycles": self.length, "events": [list(e) for e in events], **self.notes}
        (directory / "summary.json").write_text(json.dumps(summary) + "\n")
        return [f"+stimulus={directory / 'stimulus.hex'}", f"+expected={directory / 'expected.hex'}",
                f"+care={directory / 'care.hex'}", f"+trace={directory / 'trace.txt'}", f"+cycles={self.length}"]


def pack(arrays, layout, fields, lines):
    """One integer a line, lane 0 of a field in its low bits."""
    words = np.zeros(lines, dtype=object)
    for name, width, lanes in layout:
        shift, _ = fields[name]
        values = np.asarray(arrays[name][:lines]).reshape(lines, -1)
        if values.shape[1] == 1 and lanes > 1:
            values = (values >> np.arange(lanes)) & 1
        for c in range(lanes):
            words += (values[:, c].astype(object) & ((1 << width) - 1)) << (shift + c * width)
    return words


class Result:
    """Expected outputs of every line and the bits that are checked."""

    def __init__(self, lines):
        self.lines = lines
        self.want = {name: np.zeros((lines, lanes), dtype=np.int64) for name, _, lanes in RESULT_LAYOUT}
        self.care = {name: np.zeros((lines, lanes), dtype=bool) for name, _, lanes in RESULT_LAYOUT}
        self.flush = np.zeros(lines, dtype=bool)

    def put(self, name, where, value):
        where = np.broadcast_to(np.asarray(where, dtype=bool), self.care[name].shape)
        value = np.broadcast_to(np.asarray(value, dtype=np.int64), self.want[name].shape)
        self.want[name][where] = value[where]
        self.care[name] |= where

    def words(self):
        masks = {name: np.where(self.care[name], (1 << width) - 1, 0) for name, width, _ in RESULT_LAYOUT}
        want = {name: self.want[name] & masks[name] for name in self.want}
        care = pack(masks, RESULT_LAYOUT, RESULT_FIELDS, self.lines)
        care += self.flush.astype(object) << RESULT_BITS
        return pack(want, RESULT_LAYOUT, RESULT_FIELDS, self.lines), care


# Cases

def flush_end(last, slots):
    """Line of the last flush slot after a receive frame of slots that ended at line last."""
    return last + FLUSH_DELAY + (FRAME - slots % FRAME) % FRAME + FRAME - 1


def case_traffic(seed):
    """A pilot, a calibration burst, a window cut short and a downlink pass, with the masks moving."""
    bench = Bench(seed)
    cycle = bench.reset(0, 8) + 12

    last = bench.receive(cycle, FRAME, context=(0, 0, 0b1011))
    cycle = flush_end(last, FRAME) + 200

    bench.masks(cycle - 2500, fft=0b10100000001)
    last = bench.receive(cycle, FRAME, context=(1, 5, 0b1111))
    bench.masks(last + 1000, fft=FFT_MASK)
    cycle = flush_end(last, FRAME) + 200

    last = bench.receive(cycle, 3001, context=(1, 2, 0b0110))
    cycle = flush_end(last, 3001) + 200

    bench.masks(cycle + 5000, ifft=0b00101010111)
    last = bench.precode(cycle, (True, True, False))
    cycle = last + 200

    last = bench.receive(cycle, FRAME, context=(0, 7, 0b0001))
    bench.extend(flush_end(last, FRAME) + 200)
    return bench


def case_queue(seed):
    """Four entries in order of both directions, starts away from slot 0, a pop with the queue empty and a push
    with it full, and a pop in the first cycle after a reset."""
    bench = Bench(seed, stand_in=False)
    cycle = bench.reset(0, 6) + 10

    last = bench.receive(cycle, FRAME, context=(1, 3, 0b1001), extra_starts=(100,))
    cycle = flush_end(last, FRAME) + 20
    last = bench.precode(cycle, (True,), extra_starts=((0, 2),))
    cycle = last + 30
    last = bench.receive(cycle, FRAME, context=(0, 6, 0b0111))
    cycle = flush_end(last, FRAME) + 20
    last = bench.precode(cycle, (True,))
    cycle = last + 30

    # out_start without out_valid, or without core 0, pops nothing
    bench.drive["out_start"][cycle] = ALL_CORES
    cycle = bench.output(cycle + 5, 1, lanes=0b1110) + 5
    cycle = bench.output(cycle, 24, lanes=0b0001) + 7
    for _ in range(4):
        cycle = bench.output(cycle, 24) + 7
    cycle += 20

    cycle = bench.reset(cycle, 4)
    cycle = bench.output(cycle, 8) + 40

    cycle = bench.reset(cycle, 3) + 5
    last = bench.precode(cycle, (True,) * 5, idle=0.0)
    bench.extend(last + 40)
    return bench


def case_priority(seed):
    """Every pair of sources in one cycle, each followed by a reset, because what comes after is open."""
    bench = Bench(seed)
    cycle = bench.reset(0, 6) + 10

    # precoded slot in a flush
    last = bench.receive(cycle, FRAME)
    hit = last + FLUSH_DELAY + 500
    bench.slot(hit, "tx", chain=0)
    cycle = bench.reset(hit + 6, 4) + 10

    # receive slot in a flush
    last = bench.receive(cycle, 1000)
    hit = last + FLUSH_DELAY + 201
    bench.slot(hit, "rx", chain=1)
    cycle = bench.reset(hit + 6, 3) + 10

    # precoded slot with a receive slot
    last = bench.receive(cycle, 600)
    bench.slot(cycle + 3 * 150, "tx", start=1)
    cycle = bench.reset(last + 20, 2) + 10

    # precoded slot in the idle cycle of the receive pattern
    last = bench.receive(cycle, 210)
    bench.slot(cycle + 3 * 100 + 2, "tx", chain=1)
    cycle = bench.reset(last + 20, 2) + 10

    # precoded slot before the flush starts
    last = bench.receive(cycle, 400)
    bench.slot(last + 2, "tx")
    cycle = bench.reset(last + 10, 2) + 10

    # a second collision after a reset
    last = bench.receive(cycle, 300)
    bench.slot(cycle + 3 * 50 + 1, "tx")
    cycle = bench.reset(last + 20, 1) + 10

    # precoded slots alone after all that
    last = bench.precode(cycle, (True, False), idle=0.3)
    bench.extend(last + 30)
    return bench


def case_resets(seed):
    """rst_core in a receive frame, in a flush with outputs in flight and in a pass, each followed by traffic in the
    first cycle after it."""
    bench = Bench(seed)
    cycle = bench.reset(0, 8) + 20

    # receive frame cut by a reset, slots offered during it
    bench.receive(cycle, 2001, context=(1, 4, 0b1100))
    cycle += 3 * 1000 + 1
    after = bench.reset(cycle, 3)
    bench.drive["rx_valid"][cycle:after] = ALL_CORES
    bench.drive["rx_start"][cycle + 1] = ALL_CORES
    bench.drive["tx_valid"][cycle + 2] = 1
    bench.drive["tx_start"][cycle + 2] = 1

    # a new frame in the first cycle after it
    last = bench.receive(after, FRAME, context=(0, 1, 0b0101))

    # reset in the flush with outputs in flight, outputs offered during it
    cut = last + FLUSH_DELAY + 1000
    after = bench.reset(cut, 2)
    bench.output(cut, 2, force=True)
    bench.drive["out_start"][cut + 1] = ALL_CORES

    # a pop in the first cycle after it finds the queue empty
    bench.output(after, 4, force=True)

    # pass in a later cycle, cut by a one-cycle reset in symbol 5
    cycle = after + 30
    last = bench.precode(cycle, (True, True, False))
    cut = cycle + FRAME + 2500
    bench.drive["tx_valid"][cut:last + 1] = 0
    after = bench.reset(cut, 1)
    last = bench.precode(after, (True, True, False), idle=0.05)
    bench.extend(last + CORE_LATENCY + 200)
    return bench


def case_short(seed):
    """A cut receive window and its flush from power-up, for the four-state run."""
    bench = Bench(seed)
    cycle = bench.reset(0, 8) + 4
    last = bench.receive(cycle, 300, context=(1, 6, 0b1010))
    bench.extend(flush_end(last, 300) + 100)
    return bench


CASES = {
    "traffic": case_traffic,
    "queue": case_queue,
    "priority": case_priority,
    "resets": case_resets,
    "short": case_short,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="write fft_share testbench vectors")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    print(" ".join(CASES[args.case](args.seed).write(args.directory)))


if __name__ == "__main__":
    main()
