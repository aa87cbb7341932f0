#!/usr/bin/env python3
"""Floor decisions when one of four terminals loses power, through the model's front end and engine."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import calibration, channel, engine, pilot_est, precoder, slot, sweep  # noqa: E402
from model.fft import DEFAULT_FFT_MASK  # noqa: E402
from model.pn import pn_chips  # noqa: E402

FLOOR = 16
BETA = 0
LOSS_DB = 60.0


def estimate(seed, lost, pilot_snr_db):
    """Calibrated estimate of one draw, with user `lost` (or none) LOSS_DB weaker."""
    path_loss = [0.0] * engine.USERS
    if lost is not None:
        path_loss[lost] = LOSS_DB
    settings = channel.ChannelSettings(path_loss_db=tuple(path_loss), pilot_snr_db=pilot_snr_db)
    draw = channel.draw(seed, settings, sweep.pilot_grid(), pn_chips().astype(float), sweep.REFERENCE_CHAIN)
    sums = calibration.accumulate(sweep.burst_bins(draw.burst_adc))
    table, _ = calibration.solve(sums, sweep.REFERENCE_CHAIN, 0, sweep.identity_table())
    bins = slot.symbol_fft(channel.place_in_slot(draw.pilot_adc), 0, DEFAULT_FFT_MASK)
    return pilot_est.estimate(bins, table, 0xF)


def margins_db(result):
    """Each pivot over the term it is compared with, in dB."""
    detail = result.detail
    term = detail.get("floor_term", np.full(detail["pivots"].shape, FLOOR << engine.PIVOT_SHIFT))
    return 10.0 * np.log10(np.maximum(detail["pivots"], 1) / term)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=8)
    parser.add_argument("--snr", type=float, nargs="+", default=[30.0, 35.0, 40.0])
    args = parser.parse_args()

    for snr in args.snr:
        floored, zeroed, others, zeroed_before = [], [], 0, 0
        lost_worst, others_least = -np.inf, np.inf
        for seed in range(1, args.draws + 1):
            lost = (seed - 1) % engine.USERS

            # TX_SCALE two above the median e_w of the pass before the loss
            hc, e_h = estimate(seed, None, snr)
            before = engine.run_pass(hc, e_h, 0xF, BETA, FLOOR)
            tx_scale = int(np.median(before.e_w)) + 2
            zeroed_before += int(precoder.alignment(before.w, before.e_w, e_h, tx_scale)[1].sum())

            hc, e_h = estimate(seed, lost, snr)
            after = engine.run_pass(hc, e_h, 0xF, BETA, FLOOR)
            zeroed.append(int(precoder.alignment(after.w, after.e_w, e_h, tx_scale)[1].sum()))
            floored.append(int(after.floored[:, lost].sum()))
            others += int(np.delete(after.floored, lost, axis=1).sum()) + int(before.floored.sum())

            margin = margins_db(after)
            lost_worst = max(lost_worst, margin[:, lost].max())
            others_least = min(others_least, np.delete(margin, lost, axis=1).min(), margins_db(before).min())

        print(f"pilot SNR {snr:4.1f} dB: lost user floored in {min(floored)} to {max(floored)} of 100 groups, "
              f"groups zeroed {min(zeroed)} to {max(zeroed)} (before the loss {zeroed_before} in all), "
              f"other users floored {others}, lost pivot at most {lost_worst:+.1f} dB from its floor, "
              f"other pivots at least {others_least:+.1f} dB")


if __name__ == "__main__":
    main()
