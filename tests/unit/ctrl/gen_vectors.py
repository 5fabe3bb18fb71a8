#!/usr/bin/env python3
# ==========================================================================
# gen_vectors.py  dispatcher and selector vectors from the model
# ==========================================================================

"""Usage: gen_vectors.py basic|cap|scaled OUT.hex"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import rla_model as model  # noqa: E402

CANDIDATES = 64
MAGIC = 0x7C7A_0001


# --------------------------------------------------------------------------
# Selection on gain tables
# --------------------------------------------------------------------------

def select_from_gains(gains, users, shift, power, next_gain):
    """The model's selection with the projection replaced by
    next_gain(k, index, raw, exponent, total), which gives the measured gain
    of a live candidate after layer k's projection from the one before it,
    the E of that projection and the sum of the E of the earlier ones.

    Returns (layers, tables, exponents, speculative): layers as dicts, the
    measured gains that the lanes return after each projection, the E of
    every candidate in each projection, and the candidate of a layer refused
    by the stop test (the selector may normalize it before the test is
    done), as (candidate, r_m, shift), or None.
    """
    gains = list(gains) + [0] * (CANDIDATES - len(gains))
    sums = [0] * CANDIDATES
    exponents = []

    # Each column stands in as [index, raw gain].
    def project(column, _vector, exponent):
        index, raw = column
        k = len(layers_so_far) - 1
        if len(exponents) == k:
            exponents.append([None] * CANDIDATES)
        exponents[k][index] = exponent
        raw = next_gain(k, index, raw, exponent, sums[index])
        sums[index] += exponent
        assert 0 <= raw < 1 << 37
        return [index, raw], raw

    def normalize(column, _r_m, _shift):
        layers_so_far.append(column[0])
        return None

    layers_so_far = []
    saved = model.project, model.normalize
    model.project, model.normalize = project, normalize
    try:
        result = model.selection(gains, [[index, g] for index, g in enumerate(gains)],
                                 users, shift, power)
    finally:
        model.project, model.normalize = saved

    layers = [{key: layer[key] for key in ('candidate', 'q', 'r_m', 'shift', 'power')}
              for layer in result['layers']]
    tables = result['raw']
    # a projection with no live candidate left calls no PROJ job
    exponents += [[None] * CANDIDATES for _ in range(len(tables) - len(exponents))]

    # The stop test refused the best live candidate, if one ranks above 0.
    speculative = None
    if power != 0 and len(layers) < model.MAX_LAYERS:
        ranking = result['gains'][-1] if layers else gains
        raw = tables[-1] if layers else gains
        taken = [layer['candidate'] for layer in layers]
        live = [index for index in range(4 * users) if index not in taken]
        if live:
            best = max(live, key=lambda index: (ranking[index], -index))
            if ranking[best] != 0:
                speculative = (best,) + model.norm_factor(raw[best])
    return layers, tables, exponents, speculative


def describe(group):
    """What a group reaches in the selector."""
    tags = []
    layers = group['layers']
    highest = 0
    for layer in layers:
        if layer['q'] < highest:
            tags.append('q below an accepted q')
            break
        highest = max(highest, layer['q'])
    if group['speculative']:
        tags.append('stop test')
    elif len(layers) == model.MAX_LAYERS:
        tags.append('16 layers')
    exponents = {model.scale_exponent(g) for g in group['gains']}
    tags.append('E %d to %d' % (min(exponents), max(exponents)))
    return ', '.join(tags)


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
    def next_gain(k, index, _old, _exponent, _total):
        return reference['raw'][k][index]

    layers, tables, exponents, speculative = select_from_gains(gains, users, shift, power,
                                                                next_gain)
    assert len(layers) == len(reference['layers']), name
    for mine, theirs in zip(layers, reference['layers']):
        for key in ('candidate', 'q', 'r_m', 'shift', 'power'):
            assert mine[key] == theirs[key], (name, key)
    listed, _ = model.select_layers(gains, candidates, users, shift, power)
    assert listed == [(layer['candidate'] // 4, layer['candidate'] % 4, layer['power'])
                      for layer in layers], name

    return {'name': name, 'users': users, 'shift': shift, 'threshold': threshold,
            'power': power, 'flags': flags, 'gains': gains, 'layers': layers,
            'tables': tables, 'exponents': exponents, 'speculative': speculative}


def sparse_user(noise, shift, samples):
    """Whitened columns of a user whose few nonzero samples are given as
    {(column, port): (I, Q)}."""
    cols = [[(0, 0)] * model.SAMPLES for _ in range(model.COLUMNS)]
    for (column, port), sample in samples.items():
        cols[column][port] = sample
    weight = model.whiten_weight(noise)
    return [model.whiten_column(col, weight, shift) for col in cols]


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
    layers, tables, exponents, speculative = select_from_gains(gains, users, shift, power,
                                                                next_gain)
    return {'name': name, 'users': users, 'shift': shift, 'threshold': 0,
            'power': power, 'flags': flags, 'gains': list(gains), 'layers': layers,
            'tables': tables, 'exponents': exponents, 'speculative': speculative}


def measured(rng, rank, total):
    """A measured gain of a column scaled by 2^total whose ranking gain is
    rank, with random bits below it."""
    if total >= 0:
        raw = (rank << (2 * total)) | rng.getrandbits(2 * total)
    else:
        raw = rank >> (-2 * total)
    return min(raw, (1 << 37) - 1)


def projection(rng, rule):
    """next_gain from a rule on ranking gains, rule(k, index, rank) giving
    the rank after layer k's projection."""
    def next_gain(k, index, raw, exponent, total):
        if raw == 0:
            return 0
        rank = model.nominal_gain(raw, total)
        return measured(rng, rule(k, index, rank), total + exponent)
    return next_gain


def steady(_k, _index, rank):
    return rank


def shrink(rng, low, high):
    """Projection stand-in that scales every ranking gain by a random factor."""
    def rule(_k, _index, rank):
        return int(rank * rng.uniform(low, high))
    return rule


def fall(rng, bits):
    """Projection stand-in that divides every ranking gain by 2^0 to
    2^bits, spread evenly in the exponent."""
    def rule(_k, _index, rank):
        return int(rank / 2 ** rng.uniform(0, bits))
    return rule


def table(ranks):
    """Ranks after layer 0 from {index: rank}, others kept, then steady."""
    def rule(k, index, rank):
        return ranks.get(index, rank) if k == 0 else rank
    return rule


def raw_table(raws):
    """Measured gains after layer 0 from {index: raw}, exactly as given;
    other live candidates keep their rank, and no measured gain changes
    later."""
    rng = random.Random(len(raws))
    scaled = projection(rng, steady)

    def next_gain(k, index, raw, exponent, total):
        if k > 0:
            return raw
        if index in raws:
            return raws[index]
        return scaled(k, index, raw, exponent, total)
    return next_gain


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

    # A candidate whose gain rises above layer 0's after the projection,
    # every pair skipped, and a vector from a gain of 80
    rising = sparse_user(1, 0, {(0, 0): (-3, 2), (0, 3): (1, 0), (1, 3): (2, -3)})
    groups.append(column_group('model_rising_gain', [rising], 0, 0xFFFF_FFFF, 0x10000))
    unit = sparse_user(1, 0, {(0, 0): (8, 0), (0, 1): (4, 0)})
    groups.append(column_group('model_gain_80', [unit], 0, 0xFFFF_FFFF, 0xFFFF_FFFF))

    # The stop test at equality and one above it, first with falling ranks
    # (q_1 above q_0) and then with a rank that rises above layer 0's, so
    # that the water level takes q_0
    ranks = [1 << 20, 1 << 19, 1 << 18, 1 << 17]
    for power, name in ((1 << 20, 'stop_equal'), ((1 << 20) + 1, 'stop_above')):
        groups.append(gain_group(name, 1, 0, power, [random_flags(rng, 1)], ranks,
                                 projection(rng, steady)))
    ranks = [1 << 20, 1 << 18, 1 << 16, 0]
    for power, name in ((1 << 19, 'rising_equal'), ((1 << 19) + 1, 'rising_above')):
        groups.append(gain_group(name, 1, 0, power, [random_flags(rng, 1)], ranks,
                                 projection(rng, table({1: 1 << 21}))))

    # A full budget on one layer
    groups.append(gain_group('full_budget', 1, 0, 0xFFFF_FFFF, [random_flags(rng, 1)],
                             [5, 0, 0, 0], projection(rng, steady)))

    # Ranking against measured gains: candidate 1 measures the most and
    # ranks low (E = 9), candidates 4 and 5 tie in rank with 5 measuring
    # more, and the tie goes to 4 with its own gain normalized
    gains = [1 << 30, 1 << 10, 5000, 1 << 24, 1 << 26, (1 << 26) + 1, 3, 1 << 12]
    groups.append(gain_group('rank_order', 2, 1, 0xFFFF_FFFF, [random_flags(rng, 2)] * 2, gains,
                             raw_table({1: 1 << 29, 2: 1 << 20, 3: 1 << 26,
                                               4: 1 << 28, 5: (1 << 28) + 3, 6: 0,
                                               7: 1 << 18})))

    # Small measured gains rank by g / 4^F: after E = 4, 2^18 ranks 2^10
    # and 2^16 - 1 ranks 255
    gains = [1 << 28, 1 << 20, 1 << 20, 1 << 20]
    groups.append(gain_group('small_measured', 1, 0, 0xFFFF_FFFF, [random_flags(rng, 1)], gains,
                             raw_table({1: 1 << 18, 2: (1 << 16) - 1, 3: 0})))

    # Layer 0 at every m of normalization
    for bits in range(1, 38):
        first = rng.randrange(1 << (bits - 1), 1 << bits) if bits < 37 else 1 << 36
        gains = [first, first >> 1, first >> 3, rng.getrandbits(max(1, bits - 4))]
        groups.append(gain_group('length_%d' % bits, 1, rng.randint(0, 7), 0xFFFF_FFFF,
                                 [random_flags(rng, 1)], gains, projection(rng, steady)))

    # Gains of every length from 1 to 37 bits, E from 14 to -4
    gains = [rng.randrange(1 << (bits - 1), 1 << bits) for bits in range(1, 38)] + [0, 1 << 36, 7]
    rng.shuffle(gains)
    groups.append(gain_group('every_length', 10, 2, 0xFFFF_FFFF,
                             [random_flags(rng, 1) for _ in range(10)], gains,
                             projection(rng, shrink(rng, 0.3, 1.0))))

    # every user at the sweep cap with random outcomes, and many equal gains
    flags = [random_flags(rng, rng.randint(1, 6)) for _ in range(16)]
    gains = [rng.choice([0, 1 << 30, 12345678, rng.getrandbits(37)]) for _ in range(64)]
    groups.append(gain_group('random_sweeps', 16, 1, 1 << 24, flags, gains,
                             projection(rng, shrink(rng, 0.2, 1.0))))

    # one slow user among users that converge in their first sweep
    flags = [[False] * 6 for _ in range(16)]
    flags[9] = [True] * 36
    gains = [rng.getrandbits(34) for _ in range(64)]
    groups.append(gain_group('slow_user', 16, 1, 1 << 16, flags, gains,
                             projection(rng, shrink(rng, 0.5, 0.99))))

    # users that all converge at once, and gains that make the last layers zero
    flags = [random_flags(rng, 2) for _ in range(5)]
    gains = [rng.getrandbits(20) for _ in range(20)]

    def fade(k, _index, rank):
        return 0 if k >= 3 else rank // 2
    groups.append(gain_group('zero_after_three', 5, 2, 1 << 28, flags, gains,
                             projection(rng, fade)))

    for _ in range(6):
        users = rng.randint(1, 16)
        flags = [random_flags(rng, rng.randint(1, 6)) for _ in range(users)]
        gains = [rng.getrandbits(rng.randint(8, 37)) for _ in range(4 * users)]
        groups.append(gain_group('random_%d' % len(groups), users, rng.randint(0, 7),
                                 rng.getrandbits(rng.randint(1, 32)), flags, gains,
                                 projection(rng, shrink(rng, 0.1, 1.1))))

    # every m of normalization, and every exponent in a PROJ job after layer 0
    reached = set()
    for group in groups:
        units = [layer['shift'] for layer in group['layers']]
        if group['speculative']:
            units.append(group['speculative'][2])
        reached.update('m = %d' % (20 - shift) for shift in units)
        if group['tables']:
            first = group['layers'][0]['candidate']
            reached.update('E = %d' % model.scale_exponent(g)
                           for index, g in enumerate(group['gains']) if index != first)
    missed = [name for name in ['m = %d' % m for m in range(19)] + ['E = %d' % e for e in range(-4, 15)]
              if name not in reached]
    if missed:
        raise SystemExit('basic suite misses ' + ', '.join(missed))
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


def layer_table(raws):
    """next_gain from {(k, index): raw}, the measured gain after layer k's
    projection; other candidates keep their measured gain."""
    def next_gain(k, index, raw, _exponent, _total):
        return raws.get((k, index), raw)
    return next_gain


def scaled_suite():
    """Ranking by g / 4^F with E from every projection."""
    rng = random.Random(16)
    groups = []

    # measured gains from 2^16 to 2^18 - 1 after E = 4, and after E = 0
    # and 1 next to E = -1
    gains = [1 << 28, 1 << 20, 1 << 20, 1 << 20]
    groups.append(gain_group('small_band', 1, 0, 0xFFFF_FFFF, [random_flags(rng, 1)], gains,
                             raw_table({1: 1 << 17, 2: 1 << 16, 3: (1 << 18) - 1})))
    gains = [1 << 30, 1 << 28, 1 << 27, 3 << 25]
    groups.append(gain_group('small_band_e0', 1, 0, 0xFFFF_FFFF, [random_flags(rng, 1)], gains,
                             raw_table({1: (1 << 17) + 5, 2: 1 << 28, 3: 0})))

    # F = 18 still ranks a full 37-bit gain as 1, F = 19 ranks it 0.
    # Candidates 1 and 2 start at gain 1 (E = 14), and the gains of 2^20 and
    # 2^18 that layer 0's projection leaves give E = 4 and 5. Candidate 3
    # takes layer 1 and leaves them both at 2^37 - 1.
    gains = [1 << 36, 1, 1, 1 << 20]
    raws = {(0, 1): 1 << 20, (0, 2): 1 << 18, (0, 3): 1 << 28,
            (1, 1): (1 << 37) - 1, (1, 2): (1 << 37) - 1}
    groups.append(gain_group('sum_edges', 1, 7, 0xFFFF_FFFF, [random_flags(rng, 1)], gains,
                             layer_table(raws)))

    # Equal measured gains of different F: candidate 2 has had E = 3 more
    # than candidate 1 and ranks lower, candidate 1 is taken first
    gains = [1 << 34, 1 << 22, 1 << 16, 1 << 30]
    raws = {(0, 1): 1 << 25, (0, 2): 1 << 25, (0, 3): 1 << 20,
            (1, 1): 1 << 28, (1, 2): 1 << 28}
    groups.append(gain_group('sum_order', 1, 3, 0xFFFF_FFFF, [random_flags(rng, 1)], gains,
                             layer_table(raws)))

    # Rounding floor at its edge. Candidates 1 and 3 start at 2^34 (F = -3
    # after layer 0) and candidate 2 at 2^28 (F = 0). Measured gains of 223
    # keep log 30, one under the floor of 31, and rank 0 though 223 * 64
    # would lead; 224 keeps log 31 and ranks 224, so candidate 2 takes
    # layer 1. Later projections leave the measured gains as they are.
    gains = [1 << 35, 1 << 34, 1 << 28, 1 << 34]
    raws = {(0, 1): 223, (0, 2): 224, (0, 3): 192}
    groups.append(gain_group('floor_edge', 1, 7, 0xFFFF_FFFF, [random_flags(rng, 1)], gains,
                             layer_table(raws)))

    # Projections that leave 2^-28 to all of the rank, so that later
    # projections scale by E of 0 to 14 and zero columns saturate F
    for index in range(8):
        users = rng.randint(4, 16)
        flags = [random_flags(rng, rng.randint(1, 3)) for _ in range(users)]
        gains = [rng.choice([0, rng.getrandbits(rng.randint(1, 37))]) for _ in range(4 * users)]
        groups.append(gain_group('deep_%d' % index, users, rng.randint(5, 7), 0xFFFF_FFFF,
                                 flags, gains, projection(rng, fall(rng, 28))))

    # every E in a PROJ job after layer 0, and sums beyond the saturation
    reached = set()
    for group in groups:
        totals = [0] * CANDIDATES
        for k, exponents in enumerate(group['exponents']):
            for index, exponent in enumerate(exponents):
                if exponent is not None:
                    totals[index] += exponent
                    if k > 0:
                        reached.add('E = %d' % exponent)
        if max(totals) > 31:
            reached.add('F over 31')
        totals = [0] * CANDIDATES
        for k, (raws, exponents) in enumerate(zip(group['tables'], group['exponents'])):
            for index, exponent in enumerate(exponents):
                if exponent is None:
                    continue
                totals[index] += exponent
                raw, start = raws[index], group['gains'][index]
                if raw == 0 or start == 0 or model.nominal_gain(raw, totals[index]) == 0:
                    continue
                margin = (model.log_gain(raw) + model.ROUNDING_FLOOR
                          - model.log_gain(start) - 8 * totals[index])
                if margin <= 0:
                    reached.add('rounding floor')
                if margin in (0, 1):
                    reached.add('floor margin %d' % margin)
    missed = [name for name in ['E = %d' % e for e in range(15)]
              + ['F over 31', 'rounding floor', 'floor margin 0', 'floor margin 1']
              if name not in reached]
    if missed:
        raise SystemExit('scaled suite misses ' + ', '.join(missed))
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
                exponents = group['exponents'][k][4 * user:4 * user + 4]
                words.append(mask)
                words.append(sum((exponent & 0x1F) << (5 * column)
                                 for column, exponent in enumerate(exponents)
                                 if mask >> column & 1))
                words.extend(group['tables'][k][4 * user + column] if mask >> column & 1 else 0
                             for column in range(4))
    if speculative:
        words.extend(speculative)
    for layer in layers:
        words.extend([layer['candidate'] // 4, layer['candidate'] % 4, layer['power']])
    return words


def main(argv):
    suites = {'basic': basic_suite, 'cap': cap_suite, 'scaled': scaled_suite}
    if len(argv) != 3 or argv[1] not in suites:
        print(__doc__)
        return 2
    groups = suites[argv[1]]()
    words = [MAGIC, len(groups)]
    for group in groups:
        words.extend(group_words(group))
        print('%-20s users %2d  pairs %3d  layers %2d  %s' % (
            group['name'], group['users'], sum(len(flags) for flags in group['flags']),
            len(group['layers']), describe(group)))
    with open(argv[2], 'w') as handle:
        for word in words:
            assert 0 <= word < 1 << 64
            handle.write('%016x\n' % word)
    print('%d groups, %d words' % (len(groups), len(words)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
