"""A lost terminal at the recommended floor: only that user loses service. The same checks run at a
floor of 16, which at the channel model's 30 dB pilot SNR leaves the lost terminal above the floor in
some groups (known misses)."""

import numpy as np
import pytest

import lost_terminal
from lost_terminal import FLOORS, LARGE_FLOOR, PILOT_SNRS, SEEDS
from model import frame, reference, sweep

CASES = [pytest.param(floor, snr, seed, lost, id=f"floor{floor}-{snr:.0f}dB-{seed}-{lost}")
         for floor in FLOORS for snr in PILOT_SNRS for seed in SEEDS for lost in range(frame.USERS)]
SEED_CASES = [pytest.param(floor, snr, seed, id=f"floor{floor}-{snr:.0f}dB-{seed}")
              for floor in FLOORS for snr in PILOT_SNRS for seed in SEEDS]


def describe(slots):
    rows = []
    for number, (phase, floor, _, result) in enumerate(slots):
        floored = result.engine.floored.sum(axis=0).tolist()
        rows.append(f"slot {number} {phase} floor {floor}: floored {floored}, "
                    f"zeroed {int(result.overflowed.sum())}")
    return "\n".join(rows)


def others_of(lost):
    return [k for k in range(frame.USERS) if k != lost]


@pytest.mark.parametrize("floor_under_test, snr, seed, lost", CASES)
def test_lost_user_alone_is_floored(floor_under_test, snr, seed, lost):
    slots = lost_terminal.sequence(seed, lost, snr, floor_under_test)
    table = describe(slots)
    for phase, floor, _, result in slots:
        if phase != "lost" or floor != floor_under_test:
            continue
        floored = np.asarray(result.engine.floored, dtype=bool)
        lost_groups = int(floored[:, lost].sum())
        other_groups = int(floored[:, others_of(lost)].any(axis=1).sum())
        zeroed = int(result.overflowed.sum())
        assert (lost_groups, other_groups, zeroed) == (frame.GROUPS, 0, 0), table


@pytest.mark.parametrize("floor_under_test, snr, seed, lost", CASES)
def test_other_users_keep_their_sir(floor_under_test, snr, seed, lost):
    """The three others against double-precision ZF without the lost user, judged by the sweep's bar."""
    scene = lost_terminal.cached_scene(seed, snr)
    slots = lost_terminal.sequence(seed, lost, snr, floor_under_test)
    table = describe(slots)
    kept = lost_terminal.ACTIVE_MASK & ~(1 << lost)
    dropped = np.zeros((frame.GROUPS, frame.USERS), dtype=bool)
    dropped[:, lost] = True
    everyone = lost_terminal.active(lost_terminal.ACTIVE_MASK)
    for number, (phase, floor, codes, result) in enumerate(slots):
        if phase != "lost" or floor != floor_under_test:
            continue

        # Engine weights of the kept users
        error = lost_terminal.weight_error(result, kept)
        assert error.max() < lost_terminal.ACCURACY, \
            f"slot {number}: worst relative error of W {error.max():.2e} in group {int(error.argmax())}\n{table}"

        # SIR through the precoder's scaling
        h_dl = scene.draw.h_dl
        ours = lost_terminal.applied_weights(result)
        ideal = scene.reference_weights(codes, dropped, floor_under_test)
        sir_fixed = reference.sir_db(reference.interference_matrix(h_dl, ours), everyone)
        sir_double = reference.sir_db(reference.interference_matrix(h_dl, ideal), everyone)
        rows = sweep.compare(sir_fixed, sir_double, lost_terminal.active(kept))
        misses = [row for row in rows if row["miss"]]
        assert not misses, f"slot {number}: {misses}\n{table}"


@pytest.mark.parametrize("floor_under_test, snr, seed, lost", CASES)
def test_large_floor_zeroes_nothing(floor_under_test, snr, seed, lost):
    slots = lost_terminal.sequence(seed, lost, snr, floor_under_test)
    table = describe(slots)
    large = [result for phase, floor, _, result in slots if floor == LARGE_FLOOR]
    assert len(large) == 2
    for result in large:
        lost_groups = int(np.asarray(result.engine.floored, dtype=bool)[:, lost].sum())
        assert (lost_groups, int(result.overflowed.sum())) == (frame.GROUPS, 0), table


@pytest.mark.parametrize("floor_under_test, snr, seed", SEED_CASES)
def test_nothing_zeroed_before_the_loss_and_after_the_return(floor_under_test, snr, seed):
    for lost in range(frame.USERS):
        slots = lost_terminal.sequence(seed, lost, snr, floor_under_test)
        table = describe(slots)
        for phase, _, _, result in slots:
            if phase in ("before", "return"):
                assert (int(result.engine.floored.sum()), int(result.overflowed.sum())) == (0, 0), table
