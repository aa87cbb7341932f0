"""Double-precision estimation, calibration and zero-forcing on the ADC samples."""

import numpy as np

from model.engine import EQ_MAX
from model.frame import CHAINS, FFT_SIZE, GROUPS, USERS, used_bins


def symbol_spectrum(samples, cp):
    """Float FFT of one symbol after CP removal, used subcarriers only."""
    body = samples[..., cp:cp + FFT_SIZE, :].astype(float)
    x = body[..., 0] + 1j * body[..., 1]
    return np.fft.fft(x, axis=-1)[..., used_bins()]


def estimate(spectrum, pilots):
    """LS estimate on every pilot tone, averaged over each user's three tones a group.

    spectrum is (8, 1200), pilots (4, 1200). Returns H (100, 8, 4).
    """
    h = np.zeros((GROUPS, CHAINS, USERS), dtype=complex)
    for k in range(USERS):
        tones = np.arange(k, 1200, USERS)
        ls = spectrum[:, tones] / pilots[k, tones]
        h[:, :, k] = ls.reshape(CHAINS, GROUPS, 3).mean(axis=-1).T
    return h


def coupling_sums(burst_spectra, pn):
    """y[m, j, g]: burst from chain m seen at chain j, correlated with the PN over group g."""
    correlated = burst_spectra * np.conj(pn)[None, None, :]
    return correlated.reshape(CHAINS, CHAINS, GROUPS, 12).sum(axis=-1)


def calibration(y, reference_chain):
    """c[g, m] = y(m to ref) / y(ref to m), with c = 1 on the reference chain."""
    c = np.ones((GROUPS, CHAINS), dtype=complex)
    for m in range(CHAINS):
        if m != reference_chain:
            c[:, m] = y[m, reference_chain] / y[reference_chain, m]
    return c


def zero_forcing(hc, beta, floor, active, dropped=None):
    """Regularized ZF with the engine's masking and pivot floor.

    hc is (groups, 8, 4). beta is per group and floor per group or per group
    and user, both in the units of G.
    Inactive users and users whose Cholesky pivot is under the floor get zero
    weights, and the other users are solved as if those were absent. A
    dropped mask (groups, 4) replaces the floor test with given decisions.
    Returns W (groups, 8, 4), floored (groups, 4) and pivots (groups, 4).
    """
    groups = hc.shape[0]
    beta = np.broadcast_to(np.asarray(beta, dtype=float), (groups,))
    floor = np.asarray(floor, dtype=float)
    floor = np.broadcast_to(floor if floor.ndim == 2 else floor.reshape(-1, 1), (groups, USERS))
    w = np.zeros((groups, CHAINS, USERS), dtype=complex)
    floored = np.zeros((groups, USERS), dtype=bool)
    pivots = np.zeros((groups, USERS))

    for g in range(groups):
        gram = hc[g].T @ np.conj(hc[g]) + beta[g] * np.eye(USERS)

        # Pivots in user order, dropping users under the floor
        served = []
        for k in range(USERS):
            if not active[k]:
                continue
            pivot = gram[k, k].real
            if served:
                cross = gram[np.ix_([k], served)]
                pivot -= (cross @ np.linalg.solve(gram[np.ix_(served, served)], np.conj(cross).T)).real.item()
            pivots[g, k] = pivot
            below = pivot < floor[g, k] or pivot <= 0.0
            if dropped is not None:
                below = dropped[g, k]
            if below:
                floored[g, k] = True
            else:
                served.append(k)

        if served:
            sub = gram[np.ix_(served, served)]
            w[g][:, served] = np.conj(hc[g][:, served]) @ np.linalg.inv(sub)
    return w, floored, pivots


def interference_matrix(h_dl, w):
    """E[u] = H_dl[u] W[g(u)], shape (1200, 4, 4)."""
    group_of = np.arange(h_dl.shape[0]) // 12
    return np.einsum("ukm,umj->ukj", h_dl, w[group_of])


def sir_db(e, active):
    """Per-user SIR over all used subcarriers; NaN for inactive users."""
    power = np.abs(e) ** 2
    out = np.full(USERS, np.nan)
    for k in range(USERS):
        if not active[k]:
            continue
        others = [j for j in range(USERS) if j != k and active[j]]
        wanted = power[:, k, k].sum()
        leaked = power[:, k, others].sum()
        if wanted == 0.0:
            out[k] = -np.inf
        elif leaked == 0.0:
            out[k] = np.inf
        else:
            out[k] = 10.0 * np.log10(wanted / leaked)
    return out


def regularization(hc, beta, floor):
    """BETA and PIVOT_FLOOR in the units of G, as the engine scales them.

    Beta is in units of 2^-16 of the group's largest diagonal entry of G,
    rounded down to a power of two. The engine shifts every user's column up
    by n (at most EQ_MAX, 3) towards the group's largest rail and scales G by
    the largest shifted diagonal entry. The floor counts units of 2^-16 of
    that entry, rounded down to a power of two, and is compared with the
    unshifted pivot, so it is the same for every user of a group.
    Returns beta (groups,) and floor (groups, 4).
    """
    def power_of_two(x):
        return np.where(x > 0, np.ldexp(1.0, np.floor(np.log2(np.where(x > 0, x, 1.0))).astype(int)), 0.0)

    diagonal = np.sum(np.abs(hc) ** 2, axis=1)
    rails = np.maximum(np.abs(hc.real), np.abs(hc.imag))
    column_peak = rails.max(axis=1)
    group_peak = column_peak.max(axis=1, keepdims=True)
    live = column_peak > 0
    shift = np.where(live, np.log2(power_of_two(group_peak)) - np.log2(np.where(live, power_of_two(column_peak), 1.0)), 0)
    shift = np.minimum(shift, EQ_MAX)

    beta_scale = power_of_two(diagonal.max(axis=1)) / 2.0 ** 16
    shifted_scale = power_of_two((diagonal * 4.0 ** shift).max(axis=1)) / 2.0 ** 16
    return beta * beta_scale, np.broadcast_to(floor * shifted_scale[:, None], diagonal.shape).copy()
