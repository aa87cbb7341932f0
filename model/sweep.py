"""SIR sweep of the fixed-point downlink against double precision."""

import argparse
import json
import struct
import sys
import time
import traceback
import zlib
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import calibration, channel, frame, ofdm_tx, pilot_est, precoder, qam, reference, slot
from model.fft import DEFAULT_FFT_MASK, DEFAULT_IFFT_MASK, fft_fixed, ifft_fixed, scale_count
from model.fixed import bit_length, rnd, saturates, to_complex
from model.pilots import pilot_values
from model.pn import pn_chips

BAR_DB = 0.5
MAX_JOBS = 6
CATEGORIES = ("independent", "correlated_beta0", "correlated_beta_lsb", "path_loss", "common_loss", "active_mask")
PLANTS = ("none", "weight_lsb", "weight_sign", "calibration")
REFERENCE_CHAIN = 3
FLOOR = 512
MODULATION = (2, 2, 2, 2)


@dataclass
class Scenario:
    seed: int
    category: str
    settings: channel.ChannelSettings
    active_mask: int
    beta: int
    floor: int
    correlation: float = 0.0


def pilot_grid():
    grid = np.zeros((frame.USERS, frame.USED), dtype=complex)
    for k in range(frame.USERS):
        grid[k, k::frame.USERS] = pilot_values(k)
    return grid


def scenario(seed, floor=FLOOR):
    """The draw's category comes from the seed, so one seed reproduces a draw."""
    category = CATEGORIES[seed % len(CATEGORIES)]
    rng = np.random.default_rng([seed, 1])
    spread = float(rng.uniform(100.0, 300.0))
    path_loss = tuple(float(x) for x in rng.uniform(0.0, 3.0, frame.USERS))
    active_mask = 0xF
    beta = 1
    correlated = ()
    rho = 0.0
    common_loss = 0.0

    if category.startswith("correlated"):
        first, second = sorted(int(k) for k in rng.choice(frame.USERS, 2, replace=False))
        rho = 1.0 if rng.uniform() < 0.2 else float(rng.uniform(0.99, 1.0))
        correlated = ((first, second, rho),)
        beta = 0 if category == "correlated_beta0" else 1
    elif category == "path_loss":
        loss = np.concatenate([[0.0, 20.0], rng.uniform(0.0, 20.0, 2)])
        path_loss = tuple(float(x) for x in rng.permutation(loss))
    elif category == "common_loss":
        common_loss = float(rng.uniform(0.0, 30.0))
    elif category == "active_mask":
        active_mask = int(rng.integers(1, 15))

    settings = channel.ChannelSettings(delay_spread_ns=spread, path_loss_db=path_loss, correlated=correlated,
                                       common_loss_db=common_loss)
    return Scenario(seed, category, settings, active_mask, beta, floor, rho)


def identity_table():
    table = np.zeros((frame.CHAINS, frame.GROUPS, 2), dtype=np.int64)
    table[..., 0] = calibration.CAL_ONE
    return table


def burst_bins(burst_adc):
    """Fixed FFT of every burst after its 160-sample CP, (8 tx, 8 rx, 2048, 2)."""
    body = burst_adc[:, :, channel.PILOT_CP:channel.PILOT_CP + frame.FFT_SIZE]
    return fft_fixed(body, DEFAULT_FFT_MASK)


def transmit_scale(w, e_w):
    """Smallest tx_scale at which no group overflows the precoder."""
    peak = np.abs(w).reshape(w.shape[0], -1).max(axis=1)
    used = peak > 0
    if not used.any():
        return 0
    return int(np.max(bit_length(peak[used]) + e_w[used]) - (precoder.WEIGHT_BITS - 1))


def user_bits(rng, active):
    bits = []
    for k in range(frame.USERS):
        order = qam.MODULATION_BITS[MODULATION[k]]
        bits.append(rng.integers(0, 2, 2 * frame.USED * order) if active[k] else None)
    return bits


def plant_calibration(table, plant):
    if plant == "calibration":
        table = table.copy()
        table[..., 1] = -table[..., 1]
    return table


def plant_weights(w, plant):
    w = w.copy()
    if plant == "weight_lsb":
        w[:, 0, 0, 0] += np.where(w[:, 0, 0, 0] < 131071, 1, -1)
    elif plant == "weight_sign":
        w[:, 0, :, :] = -w[:, 0, :, :]
    return w


def fixed_chain(draw, sc, plant, engine):
    """The bit-exact units from ADC samples to precoded bins and DAC samples."""
    active = pilot_est.active_users(sc.active_mask)

    # Calibration from the bursts
    y = calibration.accumulate(burst_bins(draw.burst_adc))
    table, cal_flags = calibration.solve(y, REFERENCE_CHAIN, 0, identity_table())
    table = plant_calibration(table, plant)

    # Pilot, estimate and weights
    adc = channel.place_in_slot(draw.pilot_adc)
    pilot_bins = slot.symbol_fft(adc, 0, DEFAULT_FFT_MASK)
    hc, e_h = pilot_est.estimate(pilot_bins, table, sc.active_mask)
    result = engine.run_pass(hc, e_h, sc.active_mask, sc.beta, sc.floor)
    w = plant_weights(np.asarray(result.w, dtype=np.int64), plant)
    e_w = np.asarray(result.e_w, dtype=np.int64)
    floored = np.asarray(result.floored, dtype=bool)

    # Weights as the precoder applies them
    tx_scale = transmit_scale(w, e_w)
    _, overflowed = precoder.alignment(w, e_w, e_h, tx_scale)
    weights = to_complex(w) * np.ldexp(1.0, e_w - tx_scale - precoder.PRODUCT_SHIFT)[:, None, None]
    weights[overflowed] = 0.0

    # Symbol 4 through the precoder, IFFT and DAC
    rng = np.random.default_rng([sc.seed, 2])
    bits = user_bits(rng, active)
    symbols = slot.map_users(bits, {"active_mask": sc.active_mask, "modulation": MODULATION})[0]
    bins, _ = precoder.precode(w, e_w, e_h, symbols, tx_scale)
    time_samples, ifft_flags = ifft_fixed(ofdm_tx.place(bins), DEFAULT_IFFT_MASK, count_saturation=True)
    dac = ofdm_tx.to_dac(time_samples)

    return {
        "weights": weights, "floored": floored, "overflowed": overflowed, "tx_scale": tx_scale,
        "saturated": int(np.sum(np.asarray(result.saturated))), "cal_flags": int(cal_flags.sum()),
        "table": table, "y": y, "hc": hc, "e_h": e_h, "symbols": symbols, "bins": bins,
        "ifft_saturated": int(ifft_flags.sum()), "dac": dac, "engine": result,
        "dac_clipped": int(np.count_nonzero(saturates(rnd(time_samples, ofdm_tx.DAC_SHIFT), ofdm_tx.DAC_BITS))),
        "precoded_peak": int(np.abs(bins).max()),
    }


def double_chain(draw, sc):
    """The same estimation, calibration and zero-forcing in double precision."""
    active = pilot_est.active_users(sc.active_mask)
    pilots = pilot_grid()
    spectrum = reference.symbol_spectrum(draw.pilot_adc, channel.PILOT_CP)
    bursts = reference.symbol_spectrum(draw.burst_adc, channel.PILOT_CP)
    c = reference.calibration(reference.coupling_sums(bursts, pn_chips()), REFERENCE_CHAIN)

    # Hc in the units of the fixed estimate, for beta and the floor
    units = 3.0 * np.sqrt(2.0) / 2.0 ** scale_count(DEFAULT_FFT_MASK)
    h = reference.estimate(spectrum, pilots) * units
    h[:, :, ~active] = 0.0
    hc = c[:, :, None] * h
    beta, floor = reference.regularization(hc, sc.beta, sc.floor)
    w, floored, pivots = reference.zero_forcing(hc, beta, floor, active)
    return {"weights": w, "floored": floored, "pivots": pivots, "calibration": c, "hc": hc,
            "beta": beta, "floor": floor}


def end_to_end_sinr(draw, fixed, active):
    """SINR through the IFFT and DAC rounding, from a float FFT of the DAC samples."""
    dac = to_complex(fixed["dac"])
    sent = np.fft.fft(dac, axis=-1)[:, channel.used_bins()]
    received = np.einsum("ukm,mu->ku", draw.h_dl, sent)
    e = reference.interference_matrix(draw.h_dl, fixed["weights"])
    s = to_complex(fixed["symbols"])
    wanted = np.einsum("ukk,ku->ku", e, s)
    gain = np.vdot(wanted[active], received[active]) / np.vdot(wanted[active], wanted[active])
    out = np.full(frame.USERS, np.nan)
    for k in np.flatnonzero(active):
        error = received[k] - gain * wanted[k]
        with np.errstate(divide="ignore"):
            out[k] = 10.0 * np.log10(np.sum(np.abs(gain * wanted[k]) ** 2) / np.sum(np.abs(error) ** 2))
    return out


def compare(sir_fixed, sir_double, active):
    """Per-user difference; a miss is fixed worse than double by more than the bar."""
    rows = []
    for k in np.flatnonzero(active):
        f, d = sir_fixed[k], sir_double[k]
        if np.isnan(f) or np.isnan(d):
            raise RuntimeError(f"SIR of user {k} is not a number")
        difference = 0.0 if f == d else float(d - f)
        rows.append({"user": int(k), "fixed": float(f), "double": float(d),
                     "difference": difference, "miss": bool(difference > BAR_DB)})
    return rows


def run_draw(seed, plant="none", floor=FLOOR):
    from model import engine

    sc = scenario(seed, floor)
    active = pilot_est.active_users(sc.active_mask)
    draw = channel.draw(seed, sc.settings, pilot_grid(), pn_chips().astype(float), REFERENCE_CHAIN)
    fixed = fixed_chain(draw, sc, plant, engine)
    double = double_chain(draw, sc)

    sir_fixed = reference.sir_db(reference.interference_matrix(draw.h_dl, fixed["weights"]), active)
    sir_double = reference.sir_db(reference.interference_matrix(draw.h_dl, double["weights"]), active)
    users = compare(sir_fixed, sir_double, active)

    # Double-precision ZF on the fixed estimate splits a difference between the front end and the engine
    hc = to_complex(fixed["hc"]) * np.ldexp(1.0, fixed["e_h"])[:, None, None]
    beta, floor = reference.regularization(hc, sc.beta, sc.floor)
    w_split, _, _ = reference.zero_forcing(hc, beta, floor, active)
    sir_split = reference.sir_db(reference.interference_matrix(draw.h_dl, w_split), active)
    sinr = end_to_end_sinr(draw, fixed, active)

    # With the fixed floor decisions, so that a flip at the floor can be told from rounding
    flips = int(np.sum(fixed["floored"] != double["floored"]))
    sir_aligned = sir_double
    if flips:
        w_aligned, _, _ = reference.zero_forcing(double["hc"], double["beta"], double["floor"], active,
                                                 dropped=fixed["floored"])
        sir_aligned = reference.sir_db(reference.interference_matrix(draw.h_dl, w_aligned), active)
    aligned = {row["user"]: row["difference"] for row in compare(sir_fixed, sir_aligned, active)}
    for row in users:
        k = row["user"]
        row["floor_flips"] = flips
        row["aligned"] = aligned[k]
        row["front_end"] = float(sir_double[k] - sir_split[k]) if np.isfinite(sir_split[k]) else 0.0
        row["engine"] = float(sir_split[k] - sir_fixed[k]) if np.isfinite(sir_split[k]) else 0.0
        row["sinr"] = float(sinr[k])

    return {
        "seed": seed, "category": sc.category, "active_mask": sc.active_mask, "beta": sc.beta,
        "correlation": sc.correlation, "delay_spread_ns": sc.settings.delay_spread_ns,
        "path_loss_db": list(sc.settings.path_loss_db), "common_loss_db": sc.settings.common_loss_db,
        "floor": sc.floor, "users": users,
        "misses": sum(row["miss"] for row in users),
        "floored_fixed": int(fixed["floored"].sum()), "floored_double": int(double["floored"].sum()),
        "floor_disagreements": flips,
        "saturated": fixed["saturated"], "overflowed": int(fixed["overflowed"].sum()),
        "cal_flags": fixed["cal_flags"], "tx_scale": fixed["tx_scale"],
        "ifft_saturated": fixed["ifft_saturated"], "dac_clipped": fixed["dac_clipped"],
        "precoded_peak": fixed["precoded_peak"],
        "pilot_clipped": draw.pilot_clipped, "burst_clipped": draw.burst_clipped,
    }


def guarded_draw(args):
    seed, plant, floor = args
    try:
        return run_draw(seed, plant, floor)
    except Exception:
        return {"seed": seed, "error": traceback.format_exc()}


def histogram(differences):
    edges = [-np.inf, -0.5, -0.1, -0.01, 0.01, 0.1, 0.5, np.inf]
    labels = ["< -0.5", "-0.5 to -0.1", "-0.1 to -0.01", "-0.01 to 0.01", "0.01 to 0.1", "0.1 to 0.5", "> 0.5"]
    counts, _ = np.histogram(differences, bins=edges)
    return dict(zip(labels, (int(c) for c in counts)))


def summarize(records, args, elapsed):
    done = [r for r in records if "error" not in r]
    failed = [r for r in records if "error" in r]
    rows = [dict(row, seed=r["seed"], category=r["category"], saturated=r["saturated"])
            for r in done for row in r["users"]]
    finite = [row for row in rows if np.isfinite(row["difference"])]
    worst = max(rows, key=lambda row: row["difference"]) if rows else None

    by_category = {}
    for name in CATEGORIES:
        chosen = [r for r in done if r["category"] == name]
        users = [row for r in chosen for row in r["users"]]
        by_category[name] = {
            "draws": len(chosen),
            "misses": sum(row["miss"] for row in users),
            "worst_difference": max((row["difference"] for row in users), default=None),
            "median_double_sir": float(np.median([row["double"] for row in users])) if users else None,
            "median_sir_minus_sinr": float(np.median([row["fixed"] - row["sinr"] for row in users
                                                      if np.isfinite(row["fixed"] - row["sinr"])]))
            if users else None,
            "floored_fixed": sum(r["floored_fixed"] for r in chosen),
            "floored_double": sum(r["floored_double"] for r in chosen),
            "saturated": sum(r["saturated"] for r in chosen),
            "ifft_saturated": sum(r["ifft_saturated"] for r in chosen),
        }

    return {
        "command": " ".join(["python3 -m model.sweep"] + sys.argv[1:]),
        "plant": args.plant,
        "floor": args.floor,
        "draws": len(records),
        "completed": len(done),
        "failed": [{"seed": r["seed"], "error": r["error"].strip().splitlines()[-1]} for r in failed],
        "misses": [row for row in rows if row["miss"]],
        "miss_count": sum(row["miss"] for row in rows),
        "misses_from_floor_flips": sum(row["miss"] and row["aligned"] <= BAR_DB for row in rows),
        "worst": worst,
        "distribution": histogram([row["difference"] for row in finite]),
        "categories": by_category,
        "totals": {key: sum(r[key] for r in done) for key in
                   ("saturated", "overflowed", "cal_flags", "ifft_saturated", "dac_clipped",
                    "floor_disagreements", "pilot_clipped", "burst_clipped")},
        "elapsed_s": round(elapsed, 1),
    }


def markdown(summary):
    lines = [f"Command: `{summary['command']}`", ""]
    lines += ["| Draws | Completed | Failed | Misses | Misses from floor flips | Worst difference (dB) | "
              "Worst seed, user |", "|---|---|---|---|---|---|---|"]
    worst = summary["worst"]
    worst_text = (f"{worst['difference']:.3f}", f"{worst['seed']}, {worst['user']}") if worst else ("-", "-")
    lines.append(f"| {summary['draws']} | {summary['completed']} | {len(summary['failed'])} | "
                 f"{summary['miss_count']} | {summary['misses_from_floor_flips']} | "
                 f"{worst_text[0]} | {worst_text[1]} |")

    lines += ["", "| Category | Draws | Misses | Worst difference (dB) | Median double SIR (dB) | "
              "Floored fixed | Floored double | Engine saturations | IFFT saturations |",
              "|---|---|---|---|---|---|---|---|---|"]
    for name, c in summary["categories"].items():
        worst_c = "-" if c["worst_difference"] is None else f"{c['worst_difference']:.3f}"
        median = "-" if c["median_double_sir"] is None else f"{c['median_double_sir']:.1f}"
        lines.append(f"| {name} | {c['draws']} | {c['misses']} | {worst_c} | {median} | "
                     f"{c['floored_fixed']} | {c['floored_double']} | {c['saturated']} | {c['ifft_saturated']} |")

    lines += ["", "| Double minus fixed SIR (dB) | User count |", "|---|---|"]
    lines += [f"| {label} | {count} |" for label, count in summary["distribution"].items()]
    return "\n".join(lines) + "\n"


def histogram_png(differences, path, width=400, height=160):
    """Bar chart of double minus fixed SIR from -0.5 to 1.0 dB in 0.05 dB bins.

    Values outside the range land in the end bins. The red line is the bar.
    """
    edges = np.linspace(-0.5, 1.0, 31)
    counts, _ = np.histogram(np.clip(differences, -0.5, 1.0), bins=edges)
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    bar = width // len(counts)
    top = max(int(counts.max()), 1)
    for index, count in enumerate(counts):
        rows = int(round((height - 10) * np.log1p(count) / np.log1p(top)))
        image[height - rows:, index * bar + 1:(index + 1) * bar - 1] = (60, 90, 160)
    line = int(round((BAR_DB + 0.5) / 1.5 * len(counts) * bar))
    image[:, line:line + 2] = (200, 30, 30)
    zero = int(round(0.5 / 1.5 * len(counts) * bar))
    image[:, zero] = (120, 120, 120)

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description="SIR of the fixed-point chain against double precision")
    parser.add_argument("--draws", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--floor", type=int, default=FLOOR, help="PIVOT_FLOOR register for every draw")
    parser.add_argument("--plant", choices=PLANTS, default="none",
                        help="plant a fault in the fixed chain to show that the bar catches it")
    args = parser.parse_args(argv)
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")
    if args.draws < 1:
        parser.error("--draws must be at least 1")

    start = time.time()
    work = [(args.seed + i, args.plant, args.floor) for i in range(args.draws)]
    if args.jobs == 1:
        records = [guarded_draw(item) for item in work]
    else:
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            records = list(pool.map(guarded_draw, work, chunksize=4))
    summary = summarize(records, args, time.time() - start)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    (args.out / "summary.md").write_text(markdown(summary))
    differences = [row["difference"] for r in records if "error" not in r for row in r["users"]
                   if np.isfinite(row["difference"])]
    histogram_png(differences, args.out / "sir_difference.png")
    with open(args.out / "draws.jsonl", "w") as handle:
        for record in records:
            handle.write(json.dumps(record) + "\n")

    for row in summary["misses"]:
        print(f"MISS seed {row['seed']} user {row['user']} ({row['category']}): fixed {row['fixed']:.2f} dB, "
              f"double {row['double']:.2f} dB, difference {row['difference']:.2f} dB "
              f"(front end {row['front_end']:.2f}, engine {row['engine']:.2f}"
              + (f", {row['floor_flips']} floor decisions differ, {row['aligned']:.2f} dB with the fixed ones"
                 if row["floor_flips"] else "")
              + (f", {row['saturated']} engine saturations" if row["saturated"] else "") + ")")
    for row in summary["failed"]:
        print(f"FAILED seed {row['seed']}: {row['error']}")
    worst = summary["worst"]
    print(f"{summary['draws']} draws, {summary['completed']} completed, {len(summary['failed'])} failed, "
          f"{summary['miss_count']} misses"
          + (f", worst difference {worst['difference']:.3f} dB at seed {worst['seed']} user {worst['user']}"
             if worst else ""))
    return 1 if summary["miss_count"] or summary["failed"] or summary["completed"] != args.draws else 0


if __name__ == "__main__":
    sys.exit(main())
