"""Bit-exact model of the weight engine (regularized zero forcing per subcarrier group)."""

from dataclasses import dataclass, field

import numpy as np

from model.fixed import bit_length, cmul, cmul_conj, rnd, sat, saturates

USERS = 4
CHAINS = 8
MANTISSA_BITS = 18
W_STORE_BITS = 36
W_STORE_SHIFT = 4
V_OFF_EXTRA = 2
SEED_SHIFT = 10
SEED_ENTRIES = 128
NR_ITERATIONS = 2
E_H_BITS = 8
E_W_BITS = 10
REG_BITS = 16
G_UNIT = 17
L_UNIT = 17
B_UNIT = 16
EQ_MAX = 3
G_SHIFT_MIN = 14
W_SHIFT_MIN = EQ_MAX
PIVOT_SHIFT = 2 * L_UNIT - G_UNIT


def rsqrt_seed_table():
    """Seed y0 ~ 1/sqrt(x) in units of 2**-16 for x = m / 2**17, indexed by m >> 10.

    The normalized pivot mantissa m lies in [2**15, 2**17), so only indices
    32 to 127 are used. Each entry minimizes the largest relative error over
    its interval, which is 2 / (sqrt(x_lo) + sqrt(x_hi)).
    """
    table = np.zeros(SEED_ENTRIES, dtype=np.int64)
    for index in range(SEED_ENTRIES // 4, SEED_ENTRIES):
        x_lo = index / 128.0
        x_hi = (index + 1) / 128.0
        table[index] = int(np.floor(2.0 / (np.sqrt(x_lo) + np.sqrt(x_hi)) * 65536.0 + 0.5))
    return table


SEED_TABLE = rsqrt_seed_table()


@dataclass
class EngineResult:
    """One pass. W_value = w * 2**e_w, and beta counts units of 2**(s_g + 2 e_h) in Hc_value^T Hc_value^*."""

    w: np.ndarray
    e_w: np.ndarray
    floored: np.ndarray
    saturated: np.ndarray
    empty: np.ndarray
    s_g: np.ndarray
    f_v: np.ndarray
    detail: dict = field(default_factory=dict)

    def status_word(self):
        """The 16-bit status word written after each group's weights."""
        word = self.e_w & ((1 << E_W_BITS) - 1)
        for k in range(USERS):
            word = word | (self.floored[:, k].astype(np.int64) << (E_W_BITS + k))
        word = word | (self.empty.astype(np.int64) << 14)
        word = word | ((self.saturated > 0).astype(np.int64) << 15)
        return word


def normalize_pivot(pivot):
    """Split a positive pivot into m in [2**15, 2**17) and e with pivot / 2**(2 L_UNIT) ~ (m / 2**17) * 4**e."""
    length = bit_length(pivot)
    shift = length - 17
    shift = shift + 1 - (shift & 1)
    mantissa = rnd(pivot, shift)
    carry = mantissa >= (1 << 17)
    mantissa = np.where(carry, 1 << 15, mantissa)
    shift = np.where(carry, shift + 2, shift)
    return mantissa, (shift + 17) // 2 - L_UNIT


def rsqrt(mantissa):
    """Newton-Raphson 1/sqrt(m / 2**17) in units of 2**-16, with the intermediate values.

    Each step forms u = m y, e = 1 - u y and y + y e / 2 so that the last
    rounding acts on a small correction. The result is clamped to 2**17 - 1,
    which only m = 2**15 (exactly 2.0) reaches.
    """
    y = SEED_TABLE[mantissa >> SEED_SHIFT]
    steps = [y]
    for _ in range(NR_ITERATIONS):
        u = rnd(mantissa * y, 17)
        e = rnd((np.int64(1) << 32) - u * y, 10)
        y = np.minimum(rnd((y << 23) + y * e, 23), (1 << 17) - 1)
        steps += [u, e, y]
    return y, steps


def channel_to_fixed(channel):
    """Quantize complex channels (groups, 8, 4) to s18 mantissas with the largest rail in [2**16, 2**17)."""
    channel = np.asarray(channel, dtype=np.complex128)
    rails = np.stack([channel.real, channel.imag], axis=-1)
    peak = np.abs(rails).reshape(channel.shape[0], -1).max(axis=1)
    exponent = np.where(peak > 0, np.floor(np.log2(np.where(peak > 0, peak, 1.0))).astype(np.int64) - 16, 0)
    scaled = rails / np.ldexp(1.0, exponent)[:, None, None, None]
    hc = sat(np.floor(scaled + 0.5).astype(np.int64), MANTISSA_BITS)
    return hc, exponent


def _mask_bits(mask):
    return np.array([(int(mask) >> k) & 1 for k in range(USERS)], dtype=bool)


def _column_shift(h):
    """Left shift per user that puts its largest rail in [2**16, 2**17), at most EQ_MAX."""
    peak = np.abs(h).max(axis=(1, 3))
    return np.where(peak > 0, np.minimum(17 - bit_length(peak), EQ_MAX), 0)


def _normalize_shift(peak, target_bits):
    """Right shift that brings the rounded peak into [2**(target_bits-1), 2**target_bits)."""
    shift = bit_length(peak) - target_bits
    return np.where(rnd(peak, shift) >= (1 << target_bits), shift + 1, shift)


def run_pass(hc, e_h, active_mask, beta, floor):
    """Compute one pass of weights for every group in hc (groups, 8, 4, 2)."""
    hc = np.asarray(hc, dtype=np.int64)
    e_h = np.asarray(e_h, dtype=np.int64)
    groups = hc.shape[0]
    if hc.shape[1:] != (CHAINS, USERS, 2):
        raise ValueError("hc must have shape (groups, 8, 4, 2)")
    if np.any(np.abs(hc) > (1 << 17) - 1):
        raise ValueError("hc mantissas must be s18 with symmetric range")
    if np.any(np.abs(e_h) >= (1 << (E_H_BITS - 1))):
        raise ValueError("e_h must fit 8-bit two's complement")
    if not (0 <= beta < (1 << REG_BITS) and 0 <= floor < (1 << REG_BITS)):
        raise ValueError("beta and floor are 16-bit unsigned registers")
    active = _mask_bits(active_mask)
    saturated = np.zeros(groups, dtype=np.int64)

    def clip(x, bits=MANTISSA_BITS):
        saturated[:] += saturates(x, bits).reshape(groups, -1).sum(axis=1)
        return sat(x, bits)

    # inactive users, column shifts
    h = hc * active[None, None, :, None]
    n = _column_shift(h)
    hs = h << n[:, None, :, None]

    # gram, exact
    gram = np.zeros((groups, USERS, USERS, 2), dtype=np.int64)
    for i in range(USERS):
        for j in range(i + 1):
            gram[:, i, j] = cmul_conj(h[:, :, i], h[:, :, j]).sum(axis=1)
    diagonal = gram[:, range(USERS), range(USERS), 0]
    empty = diagonal.max(axis=1) == 0
    s_0 = bit_length(diagonal.max(axis=1)) - 17

    # G normalized on the shifted diagonal
    s_g = np.maximum(_normalize_shift((diagonal << (2 * n)).max(axis=1), 17), G_SHIFT_MIN)
    g = rnd(gram, (s_g[:, None, None] - n[:, :, None] - n[:, None, :])[..., None])
    beta_term = np.int64(beta) << np.maximum(PIVOT_SHIFT + s_0[:, None] + 2 * n - s_g[:, None], 0)

    # cholesky with rsqrt
    lower = np.zeros((groups, USERS, USERS, 2), dtype=np.int64)
    a18 = np.zeros((groups, USERS, USERS, 2), dtype=np.int64)
    pivots = np.zeros((groups, USERS), dtype=np.int64)
    mantissas = np.zeros((groups, USERS), dtype=np.int64)
    ym = np.zeros((groups, USERS), dtype=np.int64)
    e_d = np.zeros((groups, USERS), dtype=np.int64)
    kill = np.zeros((groups, USERS), dtype=bool)
    floored = np.zeros((groups, USERS), dtype=bool)
    nr_steps = []
    # Compare the floor with the pivot of the unshifted column, so that a column of pilot noise
    # that the shift lifted is still floored. A floor of 0 acts as 1.
    floor_term = np.int64(max(floor, 1)) << (PIVOT_SHIFT + 2 * n)
    for j in range(USERS):
        pivot = (g[:, j, j, 0] << PIVOT_SHIFT) + beta_term[:, j]
        for k in range(j):
            pivot = pivot - lower[:, j, k, 0] ** 2 - lower[:, j, k, 1] ** 2
        below = pivot < floor_term[:, j]
        kill[:, j] = (not active[j]) | empty | below
        floored[:, j] = active[j] & ~empty & below
        mantissa, exponent = normalize_pivot(np.where(kill[:, j], np.int64(1) << (2 * L_UNIT), pivot))
        pivots[:, j] = pivot
        mantissas[:, j] = mantissa
        e_d[:, j] = np.where(kill[:, j], 0, exponent)
        y, steps = rsqrt(mantissa)
        nr_steps.append(steps)
        ym[:, j] = np.where(kill[:, j], 0, y)
        for i in range(j + 1, USERS):
            acc = g[:, i, j] << PIVOT_SHIFT
            for k in range(j):
                acc = acc - cmul_conj(lower[:, i, k], lower[:, j, k])
            a18[:, i, j] = clip(rnd(acc, L_UNIT))
            lower[:, i, j] = clip(rnd(a18[:, i, j] * ym[:, j, None], 16 + e_d[:, j, None]))

    # inverse factor, diagonal at the largest r, off-diagonal two bits lower
    live = ~kill
    e_min = np.where(live.any(axis=1), np.where(live, e_d, 1 << 20).min(axis=1), 0)
    v = np.zeros((groups, USERS, USERS, 2), dtype=np.int64)
    partial = np.zeros((groups, USERS, USERS, 2), dtype=np.int64)
    for j in range(USERS):
        v[:, j, j, 0] = clip(rnd(ym[:, j], e_d[:, j] - e_min))
    for j in range(USERS):
        for i in range(j + 1, USERS):
            acc = cmul(lower[:, i, j], v[:, j, j])
            for k in range(j + 1, i):
                acc = acc + (cmul(lower[:, i, k], v[:, k, j]) << V_OFF_EXTRA)
            partial[:, i, j] = clip(rnd(acc, L_UNIT))
            v[:, i, j] = clip(rnd(-(partial[:, i, j] * ym[:, i, None]), 16 + V_OFF_EXTRA + e_d[:, i, None]))
    f_v = 16 + e_min

    # b = v hs^T
    q = s_g + G_UNIT
    shift_b = f_v + (q >> 1) - B_UNIT
    acc_b = np.zeros((groups, USERS, CHAINS, 2), dtype=np.int64)
    for j in range(USERS):
        for i in range(j + 1):
            acc_b[:, j] += cmul(v[:, j, i][:, None, :], hs[:, :, i]) << (0 if i == j else V_OFF_EXTRA)
    b = clip(rnd(acc_b, shift_b[:, None, None, None]))

    # w = b^H v
    acc_w = np.zeros((groups, CHAINS, USERS, 2), dtype=np.int64)
    for k in range(USERS):
        for j in range(k, USERS):
            acc_w[:, :, k] += cmul_conj(v[:, j, k][:, None, :], b[:, j]) << (0 if j == k else V_OFF_EXTRA)
    acc_w = rnd(acc_w, W_STORE_SHIFT)
    assert not saturates(acc_w, W_STORE_BITS).any()

    # one exponent for w, undoing the column shifts
    column_peak = np.abs(acc_w).max(axis=(1, 3))
    peak = (column_peak << n).max(axis=1)
    s_w = np.maximum(_normalize_shift(peak, 17), W_SHIFT_MIN)
    w = rnd(acc_w, (s_w[:, None] - n)[:, None, :, None])
    zero = peak == 0
    w = np.where(zero[:, None, None, None], 0, w)
    e_w = s_w + W_STORE_SHIFT - f_v - B_UNIT - ((q + 1) >> 1) - e_h
    e_w = np.where(zero, 0, e_w)

    if np.any(np.abs(e_w) >= (1 << (E_W_BITS - 1))):
        raise ValueError("e_w outside its 10-bit field")

    detail = dict(h=h, n=n, hs=hs, gram=gram, s_norm=s_g, g=g, beta_term=beta_term, floor_term=floor_term,
                  pivots=pivots, mantissas=mantissas, ym=ym, e_d=e_d, kill=kill, e_min=e_min, nr=nr_steps,
                  a18=a18, lower=lower, partial=partial, v=v, shift_b=shift_b, b=b,
                  acc_w=acc_w, column_peak=column_peak, s_w=s_w)
    return EngineResult(w=w, e_w=e_w, floored=floored, saturated=saturated, empty=empty,
                        s_g=s_0, f_v=f_v, detail=detail)


def weights_float(result):
    """W as complex128 (groups, 8, 4)."""
    return (result.w[..., 0] + 1j * result.w[..., 1]) * np.ldexp(1.0, result.e_w)[:, None, None]


def beta_value(result, e_h, beta):
    """The regularization the pass applied, in the units of (Hc_value^T Hc_value^*)."""
    return beta * np.ldexp(1.0, result.s_g + 2 * np.asarray(e_h, dtype=np.int64))


def reference_weights(hc, e_h, active_mask, beta_values):
    """Double-precision Hc^* (Hc^T Hc^* + beta I)^-1 over the active users, zero columns elsewhere.

    A singular Gram matrix (two identical users) falls back to the pseudo-inverse.
    """
    hc = np.asarray(hc, dtype=np.int64)
    channel = (hc[..., 0] + 1j * hc[..., 1]) * np.ldexp(1.0, np.asarray(e_h))[:, None, None]
    active = np.flatnonzero(_mask_bits(active_mask))
    out = np.zeros(channel.shape, dtype=np.complex128)
    if active.size == 0:
        return out
    sub = channel[:, :, active]
    gram = np.einsum("gmi,gmj->gij", sub, sub.conj())
    gram = gram + np.asarray(beta_values)[:, None, None] * np.eye(active.size)
    out[:, :, active] = np.einsum("gmi,gij->gmj", sub.conj(), np.linalg.pinv(gram, hermitian=True))
    return out


def _self_check(seed=1, groups=200):
    rng = np.random.default_rng(seed)
    channel = (rng.standard_normal((groups, CHAINS, USERS)) + 1j * rng.standard_normal((groups, CHAINS, USERS)))
    channel = channel * np.ldexp(1.0, rng.integers(-30, 0, groups))[:, None, None]
    hc, e_h = channel_to_fixed(channel)
    result = run_pass(hc, e_h, 0xF, 0, 0)
    ours = weights_float(result)
    ref = reference_weights(hc, e_h, 0xF, np.zeros(groups))
    error = np.linalg.norm((ours - ref).reshape(groups, -1), axis=1) / np.linalg.norm(ref.reshape(groups, -1), axis=1)
    quantized = (hc[..., 0] + 1j * hc[..., 1]) * np.ldexp(1.0, e_h)[:, None, None]
    product = np.einsum("gmk,gmj->gkj", quantized, ours)
    leak = np.abs(product - np.eye(USERS)) ** 2
    print(f"groups {groups}: worst relative error of W {error.max():.2e}, median {np.median(error):.2e}")
    print(f"worst |Hc^T W - I|^2 {leak.max():.2e}, floored {int(result.floored.sum())}, "
          f"saturations {int(result.saturated.sum())}")
    return error.max() < 1e-3 and result.saturated.sum() == 0


if __name__ == "__main__":
    raise SystemExit(0 if _self_check() else 1)
