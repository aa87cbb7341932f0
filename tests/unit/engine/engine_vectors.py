"""Channel sets and expected weights of the weight engine testbench, made with model/engine.py."""

from pathlib import Path

import numpy as np

from model import engine
from tests.model import lost_terminal
from tools import engine_numerics

GROUPS = 100
CHAINS = engine.CHAINS
USERS = engine.USERS
FULL_SCALE = (1 << 17) - 1
E_H_ZERO = -48


def scaled(rng, channel, low=10, high=24):
    """Give every group its own level so that e_h spans most of its range."""
    return channel * np.ldexp(1.0, rng.integers(low, high, channel.shape[0]))[:, None, None]


def to_fixed(channel):
    hc, e_h = engine.channel_to_fixed(channel)
    empty = ~np.any(hc, axis=(1, 2, 3))
    return hc, np.where(empty, E_H_ZERO, e_h)


def unequal_power(rng):
    """Rayleigh groups with users 0, 5, 12 and 20 dB down, up to 6 dB more per group, one empty group."""
    channel = engine_numerics.rayleigh(rng, GROUPS, 6.0)
    channel *= 10.0 ** (-np.array([0.0, 5.0, 12.0, 20.0]) / 20.0)[None, None, :]
    channel = scaled(rng, channel)
    channel[int(rng.integers(GROUPS))] = 0.0
    return to_fixed(channel)


def near_singular(rng):
    """Users 0 and 1 correlated from 1 - 1e-2 to exactly 1, users 2 and 3 independent.

    Every fourth group has rho exactly 1. The rest spread 1 - rho
    logarithmically from 1e-2 to 1e-7, which takes in the 0.9999 and 0.99999
    cases of the review finding.
    """
    gaps = np.logspace(-2, -7, GROUPS)
    gaps[::4] = 0.0
    channel = np.concatenate([engine_numerics.correlated_pair(rng, 1, 1.0 - gap) for gap in gaps])
    return to_fixed(scaled(rng, channel, 12, 22))


def full_scale(rng):
    """Mantissas at +-(2^17 - 1) with equal and opposite signs on the two rails and across users."""
    hadamard = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])
    signs = np.vstack([hadamard, -hadamard])
    hc = np.zeros((GROUPS, CHAINS, USERS, 2), dtype=np.int64)
    for group in range(GROUPS):
        kind = group % 4
        if kind == 0:
            pattern = signs[rng.permutation(CHAINS)][:, rng.permutation(USERS)]
            hc[group, ..., 0] = FULL_SCALE * pattern
            hc[group, ..., 1] = -FULL_SCALE * pattern
        elif kind == 1:
            hc[group, ..., 0] = FULL_SCALE * rng.choice([-1, 1], (CHAINS, USERS))
            hc[group, ..., 1] = FULL_SCALE * rng.choice([-1, 1], (CHAINS, USERS))
        elif kind == 2:
            pattern = signs[rng.permutation(CHAINS)]
            hc[group, ..., 0] = FULL_SCALE * pattern
            hc[group, ..., 1] = -FULL_SCALE * pattern[:, ::-1]
        else:
            hc[group, ..., 0] = FULL_SCALE
            hc[group, ..., 1] = -FULL_SCALE
    e_h = rng.integers(-40, 8, GROUPS)
    return hc, e_h


def faded_user(rng):
    """User 2 faded by 60 to 90 dB in every third group, the rest ordinary."""
    channel = engine_numerics.rayleigh(rng, GROUPS, 3.0)
    faded = np.arange(GROUPS) % 3 == 0
    channel[faded, :, 2] *= 10.0 ** (-rng.uniform(60.0, 90.0, int(faded.sum())) / 20.0)[:, None]
    return to_fixed(scaled(rng, channel))


def random_rails(rng):
    """Arbitrary s18 mantissas, not normalized, including inactive columns with data in them."""
    bits = rng.integers(2, 19, (GROUPS, 1, USERS, 1))
    limit = (1 << (bits - 1)) - 1
    hc = np.clip(rng.integers(-(1 << 17), 1 << 17, (GROUPS, CHAINS, USERS, 2)), -limit, limit)
    return hc, rng.integers(-48, 8, GROUPS)


def expected(hc, e_h, mask, beta, floor):
    result = engine.run_pass(hc, e_h, mask, beta, floor)
    return result, result.status_word()


# Passes and files

PASS_WORDS = 4096
NONE = 0xFFFF


class Pass:
    """One start of the engine. A pass with reset_at is abandoned by a reset in that cycle."""

    def __init__(self, hc, e_h, mask=0xF, beta=1, floor=16, bank=0, reset_at=None, reset_cycles=1,
                 stray_start_at=None, label=""):
        self.hc = np.asarray(hc, dtype=np.int64)
        self.e_h = np.asarray(e_h, dtype=np.int64)
        self.mask, self.beta, self.floor, self.bank = mask, beta, floor, bank
        self.reset_at, self.reset_cycles, self.stray_start_at = reset_at, reset_cycles, stray_start_at
        self.label = label
        self.result, self.status = expected(self.hc, self.e_h, mask, beta, floor)

    @property
    def checked(self):
        return self.reset_at is None

    def hc_words(self):
        words = np.zeros(PASS_WORDS, dtype=object)
        rails = self.hc.reshape(GROUPS * CHAINS * USERS, 2) & 0x3FFFF
        words[:GROUPS * CHAINS * USERS] = [(int(re) << 18) | int(im) for re, im in rails]
        words[3200:3300] = [int(e) & 0xFF for e in self.e_h]
        return words

    def w_words(self):
        words = np.zeros(PASS_WORDS, dtype=object)
        rails = self.result.w.reshape(GROUPS * CHAINS * USERS, 2) & 0x3FFFF
        words[:GROUPS * CHAINS * USERS] = [(int(re) << 18) | int(im) for re, im in rails]
        return words

    def counts(self):
        floored = self.result.floored.sum(axis=0)
        return ([int(f) for f in floored], min(int(self.result.saturated.sum()), 0xFFFF),
                int(self.result.empty.sum()))

    def script_word(self):
        floored, saturated, empty = self.counts()
        floored_field = sum(f << (7 * k) for k, f in enumerate(floored))
        reset_at = NONE if self.reset_at is None else self.reset_at
        stray = NONE if self.stray_start_at is None else self.stray_start_at
        return (self.bank | (self.mask << 1) | (self.beta << 5) | (self.floor << 21) | (reset_at << 37)
                | (self.reset_cycles << 53) | (stray << 61) | (floored_field << 77) | (saturated << 105)
                | (empty << 121) | (int(self.checked) << 128))


def write(passes, directory, flip=None):
    """Write the vectors of a run; flip=(pass, word, bit) corrupts one expected W word."""
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    hc, w, status, script = [], [], [], []
    for number, item in enumerate(passes):
        hc += [f"{v:09x}\n" for v in item.hc_words()]
        words = item.w_words()
        if flip is not None and flip[0] == number:
            words[flip[1]] ^= 1 << flip[2]
        w += [f"{v:09x}\n" for v in words]
        status += [f"{int(v) & 0xFFFF:04x}\n" for v in item.status] + ["0000\n"] * (128 - GROUPS)
        script.append(f"{item.script_word():040x}\n")
    (directory / "hc.hex").write_text("".join(hc))
    (directory / "w.hex").write_text("".join(w))
    (directory / "status.hex").write_text("".join(status))
    (directory / "script.hex").write_text("".join(script))
    return [f"+vectors={directory}", f"+passes={len(passes)}"]


# Runs

# Reset points in cycles after start: the start cycle itself, Gram of the first
# groups, factor, product, a W burst, between bursts, the last group's burst,
# its status word and its toggle
RESET_POINTS = {
    "start_cycle": 0,
    "after_start": 1,
    "gram": 40,
    "factor": 300,
    "product": 650,
    "first_burst": 750,
    "between_bursts": 3000,
    "mid_burst": 3450,
    "last_burst": 5650,
    "last_status": 5684,
    "last_toggle": 5685,
}


def run_unequal_power(seed):
    rng = np.random.default_rng(seed)
    return [
        Pass(*unequal_power(rng), mask=0xF, beta=1, floor=16, bank=0, stray_start_at=2000, label="unequal"),
        Pass(*unequal_power(rng), mask=0xF, beta=0, floor=0, bank=1, stray_start_at=5685, label="unequal"),
        Pass(*random_rails(rng), mask=0xF, beta=3, floor=16, bank=0, label="rails"),
    ]


def run_near_singular(seed):
    passes = []
    for offset in range(3):
        rng = np.random.default_rng(seed + offset)
        hc, e_h = near_singular(rng)
        for beta in (0, 1):
            for floor in (0, 16):
                passes.append(Pass(hc, e_h, mask=0xF, beta=beta, floor=floor, bank=len(passes) % 2,
                                   label=f"near_singular seed {seed + offset}"))
    return passes


def run_full_scale(seed):
    passes = []
    for offset in range(2):
        rng = np.random.default_rng(seed + offset)
        hc, e_h = full_scale(rng)
        passes += [Pass(hc, e_h, mask=0xF, beta=0, floor=0, bank=0, label="full_scale"),
                   Pass(hc, e_h, mask=0xF, beta=1, floor=16, bank=1, label="full_scale"),
                   Pass(hc, e_h, mask=0b0101, beta=0, floor=16, bank=0, label="full_scale")]
    return passes


def run_faded_user(seed):
    rng = np.random.default_rng(seed)
    return [Pass(*faded_user(rng), mask=0xF, beta=beta, floor=16, bank=beta, label="faded") for beta in (0, 1)]


def run_every_mask(seed):
    rng = np.random.default_rng(seed)
    passes = []
    for mask in range(16):
        hc, e_h = random_rails(rng) if mask % 2 else unequal_power(rng)
        passes.append(Pass(hc, e_h, mask=mask, beta=int(rng.integers(4)), floor=int(rng.choice([0, 1, 16])),
                           bank=mask % 2, label=f"mask {mask}"))
    return passes


def run_lost_terminal(seed, pilot_snr_db=lost_terminal.PILOT_SNRS[0], floor_under_test=lost_terminal.FLOOR):
    """The slot before the loss, then the first slot after it with each user lost, at the floor under test
    (the recommended one unless given) and at 2,048."""
    passes = [Pass(*lost_terminal.pilot_channel(seed, pilot_snr_db), mask=0xF, beta=0, floor=floor_under_test,
                   bank=0, label="before the loss")]
    for floor in (floor_under_test, lost_terminal.LARGE_FLOOR):
        for lost in range(USERS):
            passes.append(Pass(*lost_terminal.pilot_channel(seed, pilot_snr_db, lost), mask=0xF, beta=0,
                               floor=floor, bank=len(passes) % 2, label=f"user {lost} lost"))
    return passes


def run_lost_terminal_low_snr(seed):
    return run_lost_terminal(seed, lost_terminal.PILOT_SNRS[1])


def run_lost_terminal_low_floor(seed):
    return run_lost_terminal(seed, lost_terminal.PILOT_SNRS[1], lost_terminal.LOW_FLOOR)


def run_reset(seed, point, switch_bank=False):
    """A pass abandoned by a reset at the point, then a pass started in the first cycle after the reset."""
    rng = np.random.default_rng(seed)
    cycles = 1 + RESET_POINTS[point] % 4
    return [
        Pass(*unequal_power(rng), mask=0xF, beta=1, floor=16, bank=0, reset_at=RESET_POINTS[point],
             reset_cycles=cycles, label="abandoned"),
        Pass(*faded_user(rng), mask=0b1110, beta=0, floor=16, bank=int(switch_bank), label="after reset"),
    ]


RUNS = {
    "unequal_power": run_unequal_power,
    "near_singular": run_near_singular,
    "full_scale": run_full_scale,
    "faded_user": run_faded_user,
    "every_mask": run_every_mask,
    "lost_terminal": run_lost_terminal,
    "lost_terminal_low_snr": run_lost_terminal_low_snr,
    "lost_terminal_low_floor": run_lost_terminal_low_floor,
}


# Handover runs

HANDOVER_REQUEST_AT = 3400


def pending_for_engine_cycle(cycle):
    """Slot cycle at which to raise the reset request so that rst_weight lands near an engine cycle.

    The start reaches the engine about five clk_core cycles after the request, and
    the acknowledge takes about ten more, at 1.5 clk_core cycles per clk_weight cycle.
    """
    return HANDOVER_REQUEST_AT + 5 + int(1.5 * cycle) - 10


def handover_run(seed):
    """Two old passes that fill the banks, then slots with clk_weight resets and a clean slot after each."""
    rng = np.random.default_rng(seed)
    old = [Pass(*unequal_power(rng), bank=bank, label="two slots old") for bank in (0, 1)]
    points = [HANDOVER_REQUEST_AT + d for d in (-20, -4, -1, 0, 1, 2, 4, 7)]
    points += [pending_for_engine_cycle(c) for c in (40, 300, 650, 750, 3000, 3450, 5650, 5684)]
    points += [12000]
    plan = [None, None]
    for point in points:
        plan += [point, None]
    slots = []
    for number, pending in enumerate(plan):
        hc, e_h = unequal_power(rng) if number % 3 else faded_user(rng)
        slots.append(Pass(hc, e_h, mask=int(rng.integers(1, 16)), beta=int(rng.integers(3)), floor=16,
                          bank=number % 2, reset_at=pending, reset_cycles=int(rng.integers(1, 5)),
                          label=f"slot {number}"))
    return old + slots
