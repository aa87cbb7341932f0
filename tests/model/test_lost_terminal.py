"""A lost terminal at the recommended floor: only that user loses service."""

import numpy as np
import pytest

import lost_terminal
from lost_terminal import FLOOR, LARGE_FLOOR, PILOT_SNRS, SEEDS
from model import frame, reference, sweep

CASES = [(snr, seed, lost) for snr in PILOT_SNRS for seed in SEEDS for lost in range(frame.USERS)]
SEED_CASES = [(snr, seed) for snr in PILOT_SNRS for seed in SEEDS]


def case_id(value):
    return f"{value:.0f}dB" if isinstance(value, float) else str(value)


def describe(slots):
    rows = []
    for number, (phase, floor, _, result) in enumerate(slots):
        floored = result.engine.floored.sum(axis=0).tolist()
        rows.append(f"slot {number} {phase} floor {floor}: floored {floored}, "
                    f"zeroed {int(result.overflowed.sum())}")
    return "\n".join(rows)


def others_of(lost):
    return [k for k in range(frame.USERS) if k != lost]


@pytest.mark.parametrize("snr, seed, lost", CASES, ids=case_id)
def test_lost_user_alone_is_floored(snr, seed, lost):
    slots = lost_terminal.sequence(seed, lost, snr)
    table = describe(slots)
    for phase, floor, _, result in slots:
        if phase != "lost" or floor != FLOOR:
            continue
        floored = np.asarray(result.engine.floored, dtype=bool)
        lost_groups = int(floored[:, lost].sum())
        other_groups = int(floored[:, others_of(lost)].any(axis=1).sum())
        zeroed = int(result.overflowed.sum())
        assert (lost_groups, other_groups, zeroed) == (frame.GROUPS, 0, 0), table


@pytest.mark.parametrize("snr, seed, lost", CASES, ids=case_id)
def test_other_users_keep_their_sir(snr, seed, lost):
    """The three others against double-precision ZF without the lost user, judged by the sweep's bar."""
    scene = lost_terminal.cached_scene(seed, snr)
    slots = lost_terminal.sequence(seed, lost, snr)
    table = describe(slots)
    kept = lost_terminal.ACTIVE_MASK & ~(1 << lost)
    dropped = np.zeros((frame.GROUPS, frame.USERS), dtype=bool)
    dropped[:, lost] = True
    everyone = lost_terminal.active(lost_terminal.ACTIVE_MASK)
    for number, (phase, floor, codes, result) in enumerate(slots):
        if phase != "lost" or floor != FLOOR:
            continue

        # Engine weights of the kept users
        error = lost_terminal.weight_error(result, kept)
        assert error.max() < lost_terminal.ACCURACY, \
            f"slot {number}: worst relative error of W {error.max():.2e} in group {int(error.argmax())}\n{table}"

        # SIR through the precoder's scaling
        h_dl = scene.draw.h_dl
        ours = lost_terminal.applied_weights(result)
        ideal = scene.reference_weights(codes, dropped)
        sir_fixed = reference.sir_db(reference.interference_matrix(h_dl, ours), everyone)
        sir_double = reference.sir_db(reference.interference_matrix(h_dl, ideal), everyone)
        rows = sweep.compare(sir_fixed, sir_double, lost_terminal.active(kept))
        misses = [row for row in rows if row["miss"]]
        assert not misses, f"slot {number}: {misses}\n{table}"


@pytest.mark.parametrize("snr, seed, lost", CASES, ids=case_id)
def test_large_floor_zeroes_nothing(snr, seed, lost):
    slots = lost_terminal.sequence(seed, lost, snr)
    table = describe(slots)
    large = [result for phase, floor, _, result in slots if floor == LARGE_FLOOR]
    assert len(large) == 2
    for result in large:
        lost_groups = int(np.asarray(result.engine.floored, dtype=bool)[:, lost].sum())
        assert (lost_groups, int(result.overflowed.sum())) == (frame.GROUPS, 0), table


@pytest.mark.parametrize("snr, seed", SEED_CASES, ids=case_id)
def test_nothing_zeroed_before_the_loss_and_after_the_return(snr, seed):
    for lost in range(frame.USERS):
        slots = lost_terminal.sequence(seed, lost, snr)
        table = describe(slots)
        for phase, _, _, result in slots:
            if phase in ("before", "return"):
                assert (int(result.engine.floored.sum()), int(result.overflowed.sum())) == (0, 0), table
