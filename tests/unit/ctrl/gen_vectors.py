#!/usr/bin/env python3
# ==========================================================================
# gen_vectors.py  dispatcher and selector vectors from the model
# ==========================================================================

"""Usage: gen_vectors.py basic|cap OUT.hex"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import rla_model as model  # noqa: E402

CANDIDATES = 64
MAGIC = 0x7C7A_0001


# --------------------------------------------------------------------------
# Selection loop on gain tables
# --------------------------------------------------------------------------

def select_from_gains(gains, users, shift, power, next_gain):
    """Section 2.6 loop with projection replaced by next_gain(k, index, g).

    Returns (layers, tables, speculative): layers as dicts, the gain table
    after each projection, and the candidate of a layer refused by the stop
    test (the selector may normalize it before the test is done), or None.
    """
    gains = list(gains) + [0] * (CANDIDATES - len(gains))
    live = [index < 4 * users for index in range(CANDIDATES)]
    scale = 2 * shift + 8
    budget = power << scale
    layers = []
    tables = []
    speculative = None
    total = 0
    k = 0
    while True:
        best = None
        for index in range(CANDIDATES):
            if live[index] and (best is None or gains[index] > gains[best]):
                best = index
        if best is None or gains[best] == 0:
            break
        q = (1 << 48) // gains[best]
        if budget + total <= k * q:
            if power != 0:
                speculative = (best,) + model.norm_factor(gains[best])
            break
        r_m, norm_shift = model.norm_factor(gains[best])
        layers.append({'candidate': best, 'q': q, 'r_m': r_m, 'shift': norm_shift})
        total += q
        live[best] = False
        if k == model.MAX_LAYERS - 1:
            break
        for index in range(CANDIDATES):
            if live[index]:
                gains[index] = next_gain(k, index, gains[index])
        tables.append(list(gains))
        k += 1

    if layers:
        level = (budget + total) // len(layers)
        for layer in layers:
            layer['power'] = min((1 << 32) - 1, max(0, level - layer['q']) >> scale)
    return layers, tables, speculative


# --------------------------------------------------------------------------
# Groups from channel columns
# --------------------------------------------------------------------------

def random_columns(rng, amplitude, rank=4):
    """Four whitened columns of 32 samples built from a few random modes."""
    modes = [[(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(model.SAMPLES)]
             for _ in range(rank)]
    cols = []
    for _ in range(model.COLUMNS):
        weights = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(rank)]
        col = []
        for n in range(model.SAMPLES):
            re = im = 0.0
            for (w_re, w_im), mode in zip(weights, modes):
                re += w_re * mode[n][0] - w_im * mode[n][1]
                im += w_re * mode[n][1] + w_im * mode[n][0]
            col.append((model.sat(int(round(re * amplitude)), 16),
                        model.sat(int(round(im * amplitude)), 16)))
        cols.append(col)
    return cols


def pair_outcomes(cols, threshold):
    """Rotated flag of every pair job of one user, in issue order."""
    cols = [list(col) for col in cols]
    flags = []
    for _ in range(model.MAX_SWEEPS):
        rotated_in_sweep = 0
        for a, b in model.PAIR_ORDER:
            rotated, cols[a], cols[b] = model.pair_job(cols[a], cols[b], threshold)
            flags.append(rotated)
            rotated_in_sweep += rotated
        if rotated_in_sweep == 0:
            break
    return flags, cols


def column_group(name, user_cols, shift, threshold, power):
    """Group record computed by the model from each user's whitened columns."""
    users = len(user_cols)
    flags = []
    finals = []
    for cols in user_cols:
        user_flags, done = pair_outcomes(cols, threshold)
        check_cols, sweeps, rotated = model.jacobi_user(cols, threshold)
        assert check_cols == done, name
        assert sweeps * 6 == len(user_flags) and rotated == sum(user_flags), name
        flags.append(user_flags)
        finals.append(done)

    gains = [model.gain(col) for cols in finals for col in cols]
    candidates = [col for cols in finals for col in cols]
    reference = model.selection(gains, candidates, users, shift, power)

    # the testbench answers PROJ jobs from the model's tables
    def next_gain(k, index, _old):
        return reference['gains'][k][index]

    layers, tables, speculative = select_from_gains(gains, users, shift, power, next_gain)
    assert len(layers) == len(reference['layers']), name
    for mine, theirs in zip(layers, reference['layers']):
        for key in ('candidate', 'q', 'r_m', 'shift', 'power'):
            assert mine[key] == theirs[key], (name, key)
    listed, _ = model.select_layers(gains, candidates, users, shift, power)
    assert listed == [(layer['candidate'] // 4, layer['candidate'] % 4, layer['power'])
                      for layer in layers], name

    return {'name': name, 'users': users, 'shift': shift, 'threshold': threshold,
            'power': power, 'flags': flags, 'gains': gains, 'layers': layers,
            'tables': tables, 'speculative': speculative}


# --------------------------------------------------------------------------
# Groups from chosen gains
# --------------------------------------------------------------------------

def random_flags(rng, sweeps):
    """Pair outcomes of a user that stops after the given number of sweeps."""
    flags = []
    for sweep in range(sweeps):
        last = sweep == sweeps - 1
        if last and sweeps < model.MAX_SWEEPS:
            flags.extend([False] * 6)
        else:
            sweep_flags = [rng.random() < 0.6 for _ in range(6)]
            if not last and not any(sweep_flags):
                sweep_flags[rng.randrange(6)] = True
            flags.extend(sweep_flags)
    return flags


def gain_group(name, users, shift, power, flags, gains, next_gain):
    """Group record with chosen pair outcomes, gains and projected gains."""
    layers, tables, speculative = select_from_gains(gains, users, shift, power, next_gain)
    return {'name': name, 'users': users, 'shift': shift, 'threshold': 0,
            'power': power, 'flags': flags, 'gains': list(gains), 'layers': layers,
            'tables': tables, 'speculative': speculative}


def shrink(rng, low, high):
    """Projection stand-in that scales every gain by a random factor."""
    def next_gain(_k, _index, old):
        return int(old * rng.uniform(low, high))
    return next_gain


def keep(_k, _index, old):
    return old


# --------------------------------------------------------------------------
# Suites
# --------------------------------------------------------------------------

def basic_suite():
    rng = random.Random(20240611)
    groups = []

    # channels through the model
    groups.append(column_group('model_4_users', [random_columns(rng, 900) for _ in range(4)],
                               1, 2000, 3000))
    groups.append(column_group('model_16_users_cap',
                               [random_columns(rng, rng.choice([300, 1200, 4000]))
                                for _ in range(16)], 2, 0, 0xFFFF_FFFF))
    groups.append(column_group('model_1_user', [random_columns(rng, 2500)], 0, 100, 50000))
    groups.append(column_group('model_early_stop', [random_columns(rng, 1500) for _ in range(3)],
                               1, 500, 40))
    groups.append(column_group('model_power_zero', [random_columns(rng, 1500) for _ in range(2)],
                               3, 500, 0))
    twin = random_columns(rng, 2000)
    groups.append(column_group('model_tie', [random_columns(rng, 700), twin,
                                             random_columns(rng, 300), twin], 0, 300, 1 << 20))
    zero = [[(0, 0)] * model.SAMPLES for _ in range(4)]
    groups.append(column_group('model_zero_users', [zero, zero], 4, 10, 1000))
    groups.append(column_group('model_zero_and_one', [zero, random_columns(rng, 800), zero],
                               7, 10, 0xFFFF_FFFF))
    groups.append(column_group('model_12_users',
                               [random_columns(rng, rng.choice([200, 800, 3000]), rng.randint(1, 4))
                                for _ in range(12)], 5, 3000, 123456))

    # chosen gains: the stop test at equality and one above it
    for power, name in ((1 << 20, 'stop_equal'), ((1 << 20) + 1, 'stop_above')):
        groups.append(gain_group(name, 1, 0, power, [random_flags(rng, 1)],
                                 [1 << 20, 1 << 19, 1 << 18, 1 << 17], keep))

    # mu below an early q (clamped at zero) and far above later ones (saturated)
    def lift(_k, _index, _old):
        return 1 << 30
    groups.append(gain_group('clamp_saturate', 2, 0, 0xFFFF_FFFF,
                             [random_flags(rng, 2), random_flags(rng, 3)], [2] * 8, lift))

    # (mu - q) >> 8 just past 32 bits, and a full budget on one layer
    def lift_one(_k, index, _old):
        return 1 << 30 if index == 1 else 0
    groups.append(gain_group('saturate_edge', 1, 0, 0xFFFF_FFFF, [random_flags(rng, 1)],
                             [128, 100, 100, 100], lift_one))
    groups.append(gain_group('full_budget', 1, 0, 0xFFFF_FFFF, [random_flags(rng, 1)],
                             [5, 0, 0, 0], keep))

    # single-bit gains at the ends of the range
    groups.append(gain_group('gain_ends', 2, 7, 0xFFFF_FFFF, [random_flags(rng, 1)] * 2,
                             [1, (1 << 37) - 1, 3, 1 << 36, 2, 5, (1 << 37) - 2, 4], keep))

    # every user at the sweep cap with random outcomes, and many equal gains
    flags = [random_flags(rng, rng.randint(1, 6)) for _ in range(16)]
    gains = [rng.choice([0, 1 << 30, 12345678, rng.getrandbits(37)]) for _ in range(64)]
    groups.append(gain_group('random_sweeps', 16, 1, 1 << 24, flags, gains, shrink(rng, 0.2, 1.0)))

    # one slow user among users that converge in their first sweep
    flags = [[False] * 6 for _ in range(16)]
    flags[9] = [True] * 36
    gains = [rng.getrandbits(34) for _ in range(64)]
    groups.append(gain_group('slow_user', 16, 1, 1 << 16, flags, gains, shrink(rng, 0.5, 0.99)))

    # users that all converge at once, and gains that make the last layers zero
    flags = [random_flags(rng, 2) for _ in range(5)]
    gains = [rng.getrandbits(20) for _ in range(20)]

    def fade(k, _index, old):
        return 0 if k >= 3 else old // 2
    groups.append(gain_group('zero_after_three', 5, 2, 1 << 28, flags, gains, fade))

    for _ in range(6):
        users = rng.randint(1, 16)
        flags = [random_flags(rng, rng.randint(1, 6)) for _ in range(users)]
        gains = [rng.getrandbits(rng.randint(8, 37)) for _ in range(4 * users)]
        groups.append(gain_group('random_%d' % len(groups), users, rng.randint(0, 7),
                                 rng.getrandbits(rng.randint(1, 32)), flags, gains,
                                 shrink(rng, 0.1, 1.1)))
    return groups


def cap_suite():
    rng = random.Random(7)
    groups = []
    for index in range(3):
        user_cols = [random_columns(rng, rng.choice([500, 1500, 3000])) for _ in range(16)]
        group = column_group('cap_%d' % index, user_cols, 1, 0, 1 << 30)
        assert len(group['layers']) == 16, 'cap group stops early'
        assert all(len(flags) == 36 for flags in group['flags'])
        groups.append(group)
    return groups


# --------------------------------------------------------------------------
# Record format
# --------------------------------------------------------------------------

def group_words(group):
    """64-bit words of one group record."""
    users = group['users']
    layers = group['layers']
    speculative = group['speculative']
    words = [users, group['shift'], group['threshold'], group['power'],
             len(layers), 1 if speculative else 0]

    for user in range(users):
        flags = group['flags'][user]
        words.append(len(flags))
        words.append(sum(1 << index for index, flag in enumerate(flags) if flag))
        words.extend(group['gains'][4 * user:4 * user + 4])

    live = [index < 4 * users for index in range(CANDIDATES)]
    for k, layer in enumerate(layers):
        words.extend([layer['candidate'], layer['r_m'], layer['shift']])
        live[layer['candidate']] = False
        if k < len(group['tables']):
            for user in range(users):
                mask = sum(1 << column for column in range(4) if live[4 * user + column])
                words.append(mask)
                words.extend(group['tables'][k][4 * user + column] if mask >> column & 1 else 0
                             for column in range(4))
    if speculative:
        words.extend(speculative)
    for layer in layers:
        words.extend([layer['candidate'] // 4, layer['candidate'] % 4, layer['power']])
    return words


def main(argv):
    if len(argv) != 3 or argv[1] not in ('basic', 'cap'):
        print(__doc__)
        return 2
    groups = basic_suite() if argv[1] == 'basic' else cap_suite()
    words = [MAGIC, len(groups)]
    for group in groups:
        words.extend(group_words(group))
        print('%-20s users %2d  pairs %3d  layers %2d%s' % (
            group['name'], group['users'], sum(len(flags) for flags in group['flags']),
            len(group['layers']), '  speculative' if group['speculative'] else ''))
    with open(argv[2], 'w') as handle:
        for word in words:
            assert 0 <= word < 1 << 64
            handle.write('%016x\n' % word)
    print('%d groups, %d words' % (len(groups), len(words)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
