"""Lost-terminal slots at several pivot floors and pilot SNRs, on 20 draws of the model's channel.

For each draw and each of the four users, the user's pilot falls 60 dB in the slot after the first,
and the slot is run through the model at the given floor, with BETA 0 and TX_SCALE two above the
median e_w of the slot before the loss. Prints one line per floor and pilot SNR.

    python3 runs/2026-12-23-floor-128/lost_terminal_floors.py
"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT), str(ROOT / "tests" / "model")]

import numpy as np  # noqa: E402

import lost_terminal  # noqa: E402

DRAWS = range(1, 21)
FLOORS = (16, 64, 128, 512)
SNRS = (30.0, 35.0, 40.0)


def main():
    for snr in SNRS:
        for floor in FLOORS:
            lost_counts, other_counts, zeroed_counts, before = [], [], [], []
            for seed in DRAWS:
                scene = lost_terminal.cached_scene(seed, snr)
                tx_scale = scene.transmit_scale
                base = scene.run(scene.pilot(None, 0), floor, tx_scale)
                before.append(int(base.engine.floored.sum()) + int(base.overflowed.sum()))
                for lost in range(4):
                    result = scene.run(scene.pilot(lost, 1), floor, tx_scale)
                    floored = np.asarray(result.engine.floored, dtype=bool)
                    others = [k for k in range(4) if k != lost]
                    lost_counts.append(int(floored[:, lost].sum()))
                    other_counts.append(int(floored[:, others].any(axis=1).sum()))
                    zeroed_counts.append(int(result.overflowed.sum()))
            print(f"pilot SNR {snr:.0f} dB, floor {floor}: lost user floored in {min(lost_counts)} to "
                  f"{max(lost_counts)} of 100 groups, groups zeroed {min(zeroed_counts)} to {max(zeroed_counts)}, "
                  f"groups with another user floored at most {max(other_counts)}, before the loss "
                  f"floored or zeroed at most {max(before)} ({len(lost_counts)} cases)", flush=True)


if __name__ == "__main__":
    main()
