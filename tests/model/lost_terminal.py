"""Slots in which one terminal's uplink pilot drops by 60 dB, on the model sweep's channels."""

from dataclasses import replace
from functools import cached_property, lru_cache

import numpy as np

from model import calibration, channel, engine, frame, precoder, qam, reference, slot, sweep
from model.fixed import to_complex
from model.pn import pn_chips

LOSS_DB = 60.0
# The recommended floor ("Weight engine", Precision), and a lower one that leaves the noise column
# of a lost terminal above the floor in some groups at the channel model's pilot SNR
FLOOR = 128
LOW_FLOOR = 16
FLOORS = (FLOOR, LOW_FLOOR)
LARGE_FLOOR = 2048
HEADROOM = 2
ACTIVE_MASK = 0xF
MODULATION = (2, 1, 0, 2)
IFFT_MASK = 0x003
SEEDS = (1, 2, 3)
ACCURACY = 2e-3

# Pilot SNR per entry: 40 dB gives the floored and zeroed counts of the old rule that the
# lost-terminal case was first seen with, 30 dB is the channel model's default.
PILOT_SNRS = (40.0, 30.0)

# Loss from slot 1 on, the large floor in slots 3 and 4, the return in slot 6; None is the floor
# under test
PLAN = (
    ("before", None),
    ("lost", None),
    ("lost", None),
    ("lost", LARGE_FLOOR),
    ("lost", LARGE_FLOOR),
    ("lost", None),
    ("return", None),
)


class Scene:
    """One channel draw with its calibration table, user bits and the pilot level before the loss."""

    def __init__(self, seed, pilot_snr_db):
        self.seed = seed
        self.settings = replace(channel.ChannelSettings(), pilot_snr_db=pilot_snr_db)
        self.draw = channel.draw(seed, self.settings, sweep.pilot_grid(), pn_chips().astype(float),
                                 sweep.REFERENCE_CHAIN)

        # Calibration from the draw's bursts
        y = calibration.accumulate(sweep.burst_bins(self.draw.burst_adc))
        self.table, flags = calibration.solve(y, sweep.REFERENCE_CHAIN, 0, sweep.identity_table())
        if flags.any():
            raise RuntimeError(f"seed {seed}: calibration flagged {int(flags.sum())} chain groups")

        # Noise and ADC gain are taken from the slot before the loss and kept, so the other
        # three users arrive exactly as before.
        received = self.received(None)
        self.noise_per_bin = np.mean(np.abs(received) ** 2) * 10.0 ** (-self.settings.pilot_snr_db / 10.0)
        clean = channel.time_symbol(received, channel.PILOT_CP)
        self.reference_power = np.mean(np.abs(clean) ** 2) + self.noise_per_bin / frame.FFT_SIZE

        rng = np.random.default_rng([seed, 2])
        self.bits = [rng.integers(0, 2, 2 * frame.USED * qam.MODULATION_BITS[code]) for code in MODULATION]

    def received(self, lost):
        gains = np.ones(frame.USERS)
        if lost is not None:
            gains[lost] = 10.0 ** (-LOSS_DB / 20.0)
        return np.einsum("umk,ku->mu", self.draw.h_ul * gains, sweep.pilot_grid())

    def pilot(self, lost, number):
        """ADC samples of the pilot symbol of slot number, with fresh noise for every slot."""
        rng = np.random.default_rng([self.seed, 3, number])
        clean = channel.time_symbol(self.received(lost), channel.PILOT_CP)
        codes, _, _ = channel.adc(rng, clean, self.noise_per_bin, self.settings.pilot_backoff_db,
                                  reference_power=self.reference_power)
        return codes

    def run(self, codes, floor, tx_scale):
        regs = {"active_mask": ACTIVE_MASK, "modulation": MODULATION, "beta": 0, "floor": floor,
                "tx_scale": tx_scale, "ifft_scale": IFFT_MASK}
        return slot.run_slot(channel.place_in_slot(codes), regs, self.table, self.bits)

    @cached_property
    def transmit_scale(self):
        """TX_SCALE two above the median e_w of the slot before the loss."""
        probe = self.run(self.pilot(None, 0), FLOOR, 0)
        return int(np.median(probe.engine.e_w)) + HEADROOM

    def reference_weights(self, codes, dropped, floor=FLOOR):
        """Double-precision ZF of the sweep on the same samples, with the given users dropped."""
        scenario = sweep.Scenario(self.seed, "lost_terminal", self.settings, ACTIVE_MASK, 0, floor)
        double = sweep.double_chain(replace(self.draw, pilot_adc=codes), scenario)
        weights, _, _ = reference.zero_forcing(double["hc"], double["beta"], double["floor"], active(ACTIVE_MASK),
                                               dropped=dropped)
        return weights


def active(mask):
    return np.array([(mask >> k) & 1 for k in range(frame.USERS)], dtype=bool)


def applied_weights(result):
    """The weights as the precoder sends them, zero in groups that TX_SCALE zeroes."""
    e_w = np.asarray(result.engine.e_w, dtype=np.int64)
    scale = np.ldexp(1.0, e_w - result.regs["tx_scale"] - precoder.PRODUCT_SHIFT)
    weights = to_complex(np.asarray(result.engine.w, dtype=np.int64)) * scale[:, None, None]
    weights[result.overflowed] = 0.0
    return weights


def weight_error(result, kept_mask):
    """Relative error of W per group against double-precision ZF of the kept users alone."""
    ours = engine.weights_float(result.engine)
    ref = engine.reference_weights(result.hc, result.e_h, kept_mask, np.zeros(frame.GROUPS))
    difference = np.linalg.norm((ours - ref).reshape(frame.GROUPS, -1), axis=1)
    return difference / np.linalg.norm(ref.reshape(frame.GROUPS, -1), axis=1)


@lru_cache(maxsize=None)
def cached_scene(seed, pilot_snr_db):
    return Scene(seed, pilot_snr_db)


@lru_cache(maxsize=None)
def sequence(seed, lost, pilot_snr_db, floor_under_test=FLOOR):
    """Every slot of the plan for one seed and lost user, as (phase, floor, codes, result)."""
    scene = cached_scene(seed, pilot_snr_db)
    tx_scale = scene.transmit_scale
    slots = []
    for number, (phase, planned) in enumerate(PLAN):
        floor = floor_under_test if planned is None else planned
        codes = scene.pilot(lost if phase == "lost" else None, number)
        slots.append((phase, floor, codes, scene.run(codes, floor, tx_scale)))
    return slots


def pilot_channel(seed, pilot_snr_db, lost=None):
    """Hc and e_h of the slot before the loss, or of the first slot after it, for the engine testbench."""
    scene = cached_scene(seed, pilot_snr_db)
    result = scene.run(scene.pilot(lost, 0 if lost is None else 1), FLOOR, 0)
    return result.hc, result.e_h
