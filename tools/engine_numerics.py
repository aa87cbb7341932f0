#!/usr/bin/env python3
"""Weight engine model against double precision on random and correlated channels."""

import argparse
import sys

import numpy as np

from model import engine

USERS = engine.USERS
CHAINS = engine.CHAINS

# A floored flag may differ from double precision only within this many G LSBs of the floor.
PIVOT_TOLERANCE = 4


def rayleigh(rng, groups, spread_db):
    channel = rng.standard_normal((groups, CHAINS, USERS)) + 1j * rng.standard_normal((groups, CHAINS, USERS))
    gain_db = -rng.uniform(0.0, spread_db, (groups, USERS))
    return channel * 10.0 ** (gain_db / 20.0)[:, None, :] / np.sqrt(2.0)


def correlated_pair(rng, groups, rho):
    """Users 0 and 1 with sample correlation exactly rho, users 2 and 3 independent."""
    channel = rayleigh(rng, groups, 0.0)
    first = channel[:, :, 0]
    other = channel[:, :, 1]
    weight = np.einsum("gm,gm->g", first.conj(), other) / np.einsum("gm,gm->g", first.conj(), first)
    other = other - first * weight[:, None]
    other = other * (np.linalg.norm(first, axis=1) / np.linalg.norm(other, axis=1))[:, None]
    channel[:, :, 1] = rho * first + np.sqrt(max(1.0 - rho * rho, 0.0)) * other
    return channel


def sir_db(channel, weights, kept):
    product = np.einsum("gmk,gmj->gkj", channel, weights)
    signal = np.abs(np.einsum("gkk->gk", product)) ** 2
    interference = (np.abs(product) ** 2).sum(axis=2) - signal
    out = np.full(signal.shape, np.nan)
    live = kept & (signal > 0)
    out[live] = 10 * np.log10(signal[live] / np.maximum(interference[live], 1e-300))
    return np.minimum(out, 200.0)


def estimated(rng, channel, snr_db):
    noise = rng.standard_normal(channel.shape) + 1j * rng.standard_normal(channel.shape)
    power = np.mean(np.abs(channel) ** 2, axis=(1, 2), keepdims=True)
    return channel + noise * np.sqrt(power / 2.0 * 10.0 ** (-snr_db / 10.0))


def expected_pivots(result):
    """Double-precision Cholesky pivots of the engine's own G and beta, in G LSBs."""
    g = result.detail["g"]
    beta = result.detail["beta_term"] / 2.0 ** engine.PIVOT_SHIFT
    floor_killed = result.detail["kill"]
    matrix = (g[..., 0] + 1j * g[..., 1]).astype(np.complex128)
    lower = np.tril(matrix, -1)
    matrix = lower + np.conj(np.swapaxes(lower, 1, 2))
    matrix[:, range(USERS), range(USERS)] = g[:, range(USERS), range(USERS), 0] + beta
    pivots = np.zeros(matrix.shape[:2])
    for index in range(matrix.shape[0]):
        work = matrix[index].copy()
        for j in range(USERS):
            pivots[index, j] = work[j, j].real
            if floor_killed[index, j]:
                work[j, :] = 0
                work[:, j] = 0
                continue
            with np.errstate(divide="ignore", invalid="ignore"):
                column = work[j + 1:, j] / work[j, j].real
                work[j + 1:, j + 1:] -= np.outer(column, work[j, j + 1:])
    return pivots


def evaluate(channel, beta, floor, mask=0xF, true_channel=None):
    groups = channel.shape[0]
    hc, e_h = engine.channel_to_fixed(channel)
    result = engine.run_pass(hc, e_h, mask, beta, floor)
    ours = engine.weights_float(result)
    kept = ~result.floored & ~result.empty[:, None] & engine._mask_bits(mask)[None, :]
    betas = engine.beta_value(result, e_h, beta)
    ref = np.zeros_like(ours)
    for index in range(groups):
        sub_mask = int(sum(1 << k for k in range(USERS) if kept[index, k]))
        ref[index] = engine.reference_weights(hc[index:index + 1], e_h[index:index + 1], sub_mask,
                                              betas[index:index + 1])[0]
    norm = np.linalg.norm(ref.reshape(groups, -1), axis=1)
    error = np.linalg.norm((ours - ref).reshape(groups, -1), axis=1) / np.where(norm > 0, norm, 1.0)
    quantized = (hc[..., 0] + 1j * hc[..., 1]) * np.ldexp(1.0, e_h)[:, None, None]
    target = quantized if true_channel is None else true_channel
    sir_ours = sir_db(target, ours, kept)
    sir_ref = sir_db(target, ref, kept)
    live = ~result.detail["kill"]
    pivots = expected_pivots(result)
    return dict(result=result, error=error, sir_ours=sir_ours, sir_ref=sir_ref, live=live,
                pivots=pivots)


def report(name, stats):
    result = stats["result"]
    error = stats["error"]
    ours = stats["sir_ours"]
    ref = stats["sir_ref"]
    loss = ref - ours
    finite = ~np.isnan(loss)
    worst_loss = np.nanmax(loss) if finite.any() else float("nan")
    misses = int((loss[finite] > 0.5).sum())
    print(f"{name:30s} err med {np.median(error):7.1e} max {error.max():7.1e} | "
          f"SIR min {np.nanmin(ours):6.1f} med {np.nanmedian(ours):6.1f} dB, ref med {np.nanmedian(ref):6.1f} dB, "
          f"worst loss {worst_loss:6.2f} dB, >0.5 dB {misses:4d} | floored {result.floored.sum(axis=0).tolist()} "
          f"sat {int(result.saturated.sum())}")
    return misses, [(int(g), int(k), float(loss[g, k])) for g, k in zip(*np.nonzero(finite & (np.nan_to_num(loss) > 0.5)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--floor", type=int, default=16, help="floor used for the pass/fail checks")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    failures = []

    print(f"model: V off-diagonal shift {engine.V_OFF_EXTRA}, NR iterations {engine.NR_ITERATIONS}, "
          f"draws {args.draws}, seed {args.seed}, floor {args.floor}")

    print("-- estimated channels, SIR on the true channel against double precision")
    missed = []
    for spread in (0.0, 10.0, 20.0):
        for snr in (20.0, 30.0, 40.0):
            for beta in (0, 16):
                channel = rayleigh(rng, args.draws, spread)
                stats = evaluate(estimated(rng, channel, snr), beta, args.floor, true_channel=channel)
                name = f"{spread:4.1f} dB spread {snr:4.1f} dB est beta {beta:2d}"
                misses, listed = report(name, stats)
                for group, user, loss in listed:
                    missed.append(f"{name}: draw {group} user {user} loses {loss:.2f} dB")
                if stats["result"].saturated.sum() or (misses and snr <= 30.0):
                    failures.append(f"{name}: {misses} misses, {int(stats['result'].saturated.sum())} saturations")

    print("-- users more than 0.5 dB below double precision")
    for line in missed:
        print(line)

    print("-- exact channels, interference floor of the fixed-point weights")
    for spread in (0.0, 10.0, 20.0):
        for beta in (0, 1, 4096):
            stats = evaluate(rayleigh(rng, args.draws, spread), beta, args.floor)
            report(f"{spread:4.1f} dB spread exact beta {beta:4d}", stats)
            if stats["result"].saturated.sum() or stats["result"].floored.any():
                failures.append(f"{spread} dB spread beta {beta}: saturation or floored user")

    print("-- correlated pair (users 0 and 1)")
    saturations = 0
    for rho in (0.99, 0.999, 0.9999, 0.99999, 1.0):
        for beta in (0, 1):
            for floor in sorted({0, 1, 16, args.floor}):
                stats = evaluate(correlated_pair(rng, args.draws, rho), beta, floor)
                report(f"rho {rho:<7} beta {beta} floor {floor:3d}", stats)
                result = stats["result"]
                if np.any(result.detail["pivots"][stats["live"]] <= 0):
                    failures.append(f"rho {rho}: non-positive pivot reached the rsqrt")
                if floor != args.floor:
                    continue
                saturations += int(result.saturated.sum())
                pivot = stats["pivots"][:, 1]
                threshold = max(floor, 1) * 4.0 ** result.detail["n"][:, 1]
                wrong = (result.floored[:, 1] & (pivot > threshold + PIVOT_TOLERANCE)) | (
                    ~result.floored[:, 1] & (pivot < threshold - PIVOT_TOLERANCE))
                if wrong.any() or result.floored[:, [0, 2, 3]].any():
                    failures.append(f"rho {rho} beta {beta} floor {floor}: {int(wrong.sum())} user-1 flags "
                                    f"disagree with double precision, "
                                    f"{int(result.floored[:, [0, 2, 3]].sum())} other users floored")
    print(f"saturations in the correlated sweep at floor {args.floor}: {saturations}")

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
