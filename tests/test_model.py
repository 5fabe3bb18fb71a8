#!/usr/bin/env python3
# ==========================================================================
# test_model.py  self-check of the reference model
# ==========================================================================

import functools
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import rla_model as model
from gen_cases import (accepted_columns, column_rank, condition_number, dependent_group,
                       kahan_group, span_users)

TURN = 1 << 20


# --------------------------------------------------------------------------
# Float references
# --------------------------------------------------------------------------

def random_column(rng, rms):
    return [(round(rng.gauss(0, rms)), round(rng.gauss(0, rms))) for _ in range(32)]


def float_gains(cols):
    """Squared singular values of a 4-column matrix, by float Jacobi."""
    vectors = [[complex(re, im) for re, im in col] for col in cols]
    for _ in range(30):
        for a, b in model.PAIR_ORDER:
            alpha = sum(abs(x) ** 2 for x in vectors[a])
            beta = sum(abs(x) ** 2 for x in vectors[b])
            gamma = sum(x.conjugate() * y for x, y in zip(vectors[a], vectors[b]))
            if abs(gamma) < 1e-12 * max(alpha * beta, 1.0):
                continue
            phase = gamma / abs(gamma)
            theta = 0.5 * math.atan2(2 * abs(gamma), beta - alpha)
            c, s = math.cos(theta), math.sin(theta)
            turned = [y / phase for y in vectors[b]]
            vectors[a], vectors[b] = (
                [c * x - s * t for x, t in zip(vectors[a], turned)],
                [s * x + c * t for x, t in zip(vectors[a], turned)])
    return sorted(sum(abs(x) ** 2 for x in vector) for vector in vectors)


def correlation(col_a, col_b):
    alpha, beta, gamma_re, gamma_im = model.pair_read(col_a, col_b)
    return math.hypot(gamma_re, gamma_im) / math.sqrt(max(alpha * beta, 1))


def max_correlation(cols):
    return max(correlation(cols[a], cols[b]) for a, b in model.PAIR_ORDER)


def whitened_user(rng, rms, noise, shift):
    r_u = model.whiten_weight(noise)
    return [model.whiten_column(random_column(rng, rms), r_u, shift) for _ in range(4)]


def clipped(value):
    return max(-32768, min(32767, round(value)))


def noisy_user(rng, channel_rms, noise_rms):
    """Raw columns of Gaussian channel plus Gaussian noise, per I and Q."""
    return [[(clipped(rng.gauss(0, channel_rms) + rng.gauss(0, noise_rms)),
              clipped(rng.gauss(0, channel_rms) + rng.gauss(0, noise_rms)))
             for _ in range(32)] for _ in range(4)]


def noisy_group(rng, count, snr_db, noise):
    """count users at the given SNR per beam port and noise level N."""
    noise_rms = math.sqrt(max(noise, 1) / 2)
    channel_rms = noise_rms * 10 ** (snr_db / 20)
    return [(noise, noisy_user(rng, channel_rms, noise_rms)) for _ in range(count)]


def sparse_user(samples):
    """Raw columns holding only the given {(column, port): sample}."""
    cols = [[(0, 0)] * 32 for _ in range(4)]
    for (c, port), sample in samples.items():
        cols[c][port] = sample
    return cols


def smallest_shift(noise):
    """Smallest S with max(N, 1) * 4^S >= 16."""
    shift = 0
    while max(noise, 1) << (2 * shift) < 16:
        shift += 1
    return shift


def complex_gauss(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2)


def correlated_group(rng, count, snr_db, rank, noise=8192):
    """count users whose channels share a common part of the given rank
    across 32 beam ports, each at a correlation of 0.999 to 0.99994 with it
    and an SNR per beam port drawn from snr_db, plus noise of level N."""
    common = []
    while len(common) < rank:
        vector = [complex_gauss(rng) for _ in range(32)]
        for other in common:
            dot = sum(o.conjugate() * x for o, x in zip(other, vector))
            vector = [x - dot * o for x, o in zip(vector, other)]
        length = math.sqrt(sum(abs(x) ** 2 for x in vector))
        common.append([x / length for x in vector])
    antennas = [[complex_gauss(rng) for _ in range(4)] for _ in range(rank)]
    strengths = [1.0] + [rng.uniform(0.15, 1.0) for _ in range(rank - 1)]
    scale = math.sqrt(sum(abs(a) ** 2 * s * s for row, s in zip(antennas, strengths)
                          for a in row) / 128)
    noise_rms = math.sqrt(noise / 2)
    users = []
    for _ in range(count):
        rms = noise_rms * math.sqrt(2) * 10 ** (rng.uniform(*snr_db) / 20)
        weight = math.sqrt(rng.uniform(0.999, 0.99994))
        cols = []
        for c in range(4):
            col = []
            for p in range(32):
                h = sum(row[c] * s * vector[p] for row, s, vector
                        in zip(antennas, strengths, common)) / scale
                h = rms * (weight * h + math.sqrt(1 - weight * weight) * complex_gauss(rng))
                col.append((clipped(h.real + rng.gauss(0, noise_rms)),
                            clipped(h.imag + rng.gauss(0, noise_rms))))
            cols.append(col)
        users.append((noise, cols))
    return users


def nested_user(col0, col1, col2):
    """Raw columns of one user, each column (mean, w1, w2) on every port p
    as I = mean + w1 (-1)^p + w2 (-1)^(p >> 1), column 3 zero."""
    cols = [[(mean + w1 * (-1) ** p + w2 * (-1) ** (p >> 1), 0) for p in range(32)]
            for mean, w1, w2 in (col0, col1, col2)]
    return cols + [[(0, 0)] * 32]


def share(result, k):
    """R_k: the share of its norm at the end of its sweeps that the column
    of layer k had when it was accepted."""
    layer = result['layers'][k]
    return math.sqrt(layer['gain'] / result['user_gains'][layer['candidate']])


def inner_product(v, w):
    """|<v, w>| of two basis vectors, in units of 2^30."""
    re = sum(a_re * b_re + a_im * b_im for (a_re, a_im), (b_re, b_im) in zip(v, w))
    im = sum(a_re * b_im - a_im * b_re for (a_re, a_im), (b_re, b_im) in zip(v, w))
    return math.hypot(re, im) / (1 << 30)


# --------------------------------------------------------------------------
# Groups for the layer checks
# --------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def random_groups():
    """(name, cfg, result) of random groups: 1 to 16 users at 0 to 30 dB per
    beam port, any noise level, S at or one over the smallest the shift
    rule allows, and thresholds and budgets from the whole range."""
    rng = random.Random(26)
    groups = []
    for index in range(150):
        noise = 0 if index % 20 == 0 else int(math.exp(rng.uniform(0, math.log(0xFFFF))))
        shift = min(7, smallest_shift(noise) + rng.choice((0, 0, 1)))
        threshold = rng.choice((0, 16, 256, 0xFFFFFFFF))
        power = rng.choice((0xFFFFFFFF, 1 << 16,
                            int(math.exp(rng.uniform(math.log(256), math.log(0xFFFFFFFF))))))
        users = noisy_group(rng, rng.randint(1, 16), rng.uniform(0, 30), noise)
        cfg = (shift, threshold, power)
        groups.append(('random group %d' % index, cfg, model.compute_group(users, *cfg)))
    return tuple(groups)


@functools.lru_cache(maxsize=None)
def correlated_groups():
    """(name, cfg, result) of groups of users at 40 dB and more per beam
    port whose channels share a common part of rank 1 or 4, of the single
    users whose third layer lies almost wholly in the span of the first
    two, and of sixteen users on the columns of Kahan matrices. Every group
    is within the shift rule."""
    rng = random.Random(31)
    groups = []
    plans = ((15, (40, 50), 116), (5, (55, 70), 344), (10, (40, 60), 0), (3, (45, 65), 0xFFFFFFFF))
    for index in range(12):
        count, snr, threshold = plans[index % 4]
        rank = (1, 4, 2)[index // 4]
        cfg = (0, threshold, 0xFFFFFFFF)
        users = correlated_group(rng, count, snr, rank)
        groups.append(('correlated group %d' % index, cfg, model.compute_group(users, *cfg)))
    cfg = (0, 0xFFFFFFFF, 0xFFFFFFFF)
    for name, cols in (('nested user A', ((32000, 0, 0), (20000, 10000, 0), (31000, 1500, 60))),
                       ('nested user B', ((16000, 0, 0), (8000, 5333, 0), (15200, 640, 20)))):
        groups.append((name, cfg, model.compute_group([(16, nested_user(*cols))], *cfg)))
    for c in (0.6, 0.5, 0.4):
        users = kahan_group(rng, 16, c, 30000, 16)
        groups.append(('Kahan group c %.1f' % c, cfg, model.compute_group(users, *cfg)))
    return tuple(groups)


def series(name, rng, count, users, snr, cfg, noise=8192):
    """count groups of a random user count at a random SNR in the given ranges."""
    groups = []
    for index in range(count):
        group = noisy_group(rng, rng.randint(*users), rng.uniform(*snr), noise)
        groups.append(('%s %d' % (name, index), cfg, model.compute_group(group, *cfg)))
    return groups


def failures_of(groups, check):
    """Names and findings of the groups that fail a check."""
    found = []
    for name, cfg, result in groups:
        finding = check(cfg, result)
        if finding:
            found.append('%s (S %d, T %d, P %d): %s' % ((name,) + cfg + (finding,)))
    return found


def report(found, total):
    return '%d of %d groups, first %s' % (len(found), total, found[0] if found else '')


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def test_vectoring():
    rng = random.Random(11)
    for _ in range(3000):
        x = rng.randint(-(1 << 38), 1 << 38)
        y = rng.randint(-(1 << 38), 1 << 38)
        magnitude, z = model.vectoring(x, y)
        expected = math.atan2(y, x) / (2 * math.pi) * TURN
        error = (z - expected + TURN / 2) % TURN - TURN / 2
        assert abs(error) <= 12, (x, y, z, expected)
        length = 1.6467602579 * math.hypot(x, y)
        assert abs(magnitude - length) <= 1e-4 * length + 64, (x, y, magnitude)


def test_rotation():
    rng = random.Random(12)
    for _ in range(3000):
        z = rng.randint(-(1 << 18), 1 << 18)
        radians = z * 2 * math.pi / TURN
        c, s = model.rotation(model.CQ, z)
        assert abs(c - 65536 * math.cos(radians)) <= 12, (z, c)
        assert abs(s - 65536 * math.sin(radians)) <= 12, (z, s)
        c, s = model.rotation(-model.CQ, z)
        assert abs(c + 65536 * math.cos(radians)) <= 12, (z, c)


def test_angle_phase():
    rng = random.Random(13)
    for _ in range(500):
        gamma_re = rng.randint(-(1 << 36), 1 << 36)
        gamma_im = rng.randint(-(1 << 36), 1 << 36)
        alpha = rng.randint(1, 1 << 36)
        beta = rng.randint(1, 1 << 36)
        _, c, s, cp, sp = model.angle(alpha, beta, gamma_re, gamma_im, 0)
        phi = math.atan2(gamma_im, gamma_re)
        assert abs(cp - 65536 * math.cos(phi)) <= 12, (gamma_re, gamma_im, cp)
        assert abs(sp - 65536 * math.sin(phi)) <= 12, (gamma_re, gamma_im, sp)
        assert abs(c * c + s * s - (1 << 32)) < (1 << 32) * 1e-3
        assert c > 0 and abs(s) <= c + 16


def test_skip_rule():
    col_a = [(1000, 0)] * 32
    col_b = [(0, 1000)] * 32
    rotated, new_a, new_b = model.pair_job(col_a, col_b, 0xFFFFFFFF)
    assert not rotated and new_a == col_a and new_b == col_b
    rotated, _, _ = model.pair_job(col_a, col_b, 0)
    assert rotated


def test_whitening():
    assert model.whiten_weight(0) == 65536
    assert model.whiten_weight(1) == 65536
    assert model.whiten_weight(0xFFFF) == 256
    assert model.whiten_weight(16) == 16384
    rng = random.Random(14)
    for _ in range(2000):
        noise = rng.randint(1, 0xFFFF)
        shift = rng.randint(0, 7)
        x = rng.randint(-32768, 32767)
        value = model.whiten(x, model.whiten_weight(noise), shift)
        expected = max(-32768, min(32767, x / math.sqrt(noise) / (1 << shift)))
        assert abs(value - expected) <= 1 + abs(expected) * 0.01, (x, noise, shift, value)
    assert model.whiten(-32768, 65536, 0) == -32768
    assert model.whiten(32767, 65536, 0) == 32767


def test_jacobi_orthogonal():
    rng = random.Random(15)
    for _ in range(10):
        cols = whitened_user(rng, 20000, rng.randint(16, 256), 1)
        assert max_correlation(cols) > 0.01
        done, sweeps, rotated = model.jacobi_user(cols, 0)
        assert sweeps == 6 and rotated == 36
        assert max_correlation(done) < 1e-3, max_correlation(done)


def test_jacobi_gains():
    rng = random.Random(16)
    for _ in range(10):
        cols = whitened_user(rng, 20000, rng.randint(16, 256), 1)
        done, _, _ = model.jacobi_user(cols, 0)
        gains = sorted(model.gain(col) for col in done)
        expected = float_gains(cols)
        for got, want in zip(gains, expected):
            assert abs(got - want) <= 2e-3 * expected[-1], (gains, expected)


def test_jacobi_converges():
    rng = random.Random(17)
    cols = whitened_user(rng, 20000, 64, 1)
    done, sweeps, _ = model.jacobi_user(cols, 0)
    again, sweeps_again, rotated_again = model.jacobi_user(done, 1 << 12)
    assert sweeps_again == 1 and rotated_again == 0 and again == done


def test_sweep_cap():
    rotated = [True] * 6
    skipped = [False] * 6
    assert model.stopped_at_cap([rotated] * 6)
    assert model.stopped_at_cap([rotated] * 5 + [[False] * 5 + [True]])
    assert model.stopped_at_cap([rotated] * 5 + [[True] + [False] * 5])
    assert not model.stopped_at_cap([rotated] * 5 + [skipped])
    assert not model.stopped_at_cap([rotated] * 4 + [skipped])

    rng = random.Random(25)
    user = (64, [random_column(rng, 20000) for _ in range(4)])
    quiet = (64, [user[1][0]] + [[(0, 0)] * 32] * 3)
    _, groups = model.run_stream_detail(
        stream_of([[user], [quiet], [quiet, user]]), [(1, 1, 1 << 16)] * 3)
    assert [group['result']['capped'] for group in groups] == [[True], [False], [False, True]]
    statuses = [model.group_status(group) for group in groups]
    assert statuses == [model.STATUS_SWEEP_CAP, 0, model.STATUS_SWEEP_CAP]

    beats = stream_of([[user, user]])[:40]
    beats[-1] = (beats[-1][0], 0, 1)
    _, groups = model.run_stream_detail(beats, [(1, 1, 1 << 16)])
    assert model.group_status(groups[0]) == model.STATUS_FRAME_ERROR | model.STATUS_SWEEP_CAP

    cap, error = model.STATUS_SWEEP_CAP, model.STATUS_FRAME_ERROR
    reads = model.sticky_status([cap, 0, error, 0, 0, cap | error, 0], {2, 3, 6})
    assert reads == [cap, cap, error, 0, 0, cap | error, 0], reads
    assert model.capability(3) == 0x02101003


def test_normalize():
    rng = random.Random(18)
    columns = [[(-32768, -32768)] * 32, [(1, 0)] + [(0, 0)] * 31]
    for _ in range(300):
        col = random_column(rng, rng.choice((0.5, 3, 100, 3000, 20000)))
        columns.append([(clipped(re), clipped(im)) for re, im in col])
    for col in columns:
        g = model.gain(col)
        if g == 0:
            continue
        r_m, shift = model.norm_factor(g)
        assert 92682 <= r_m <= 185364 and 2 <= shift <= 20, (g, r_m, shift)
        v = model.normalize(col, r_m, shift)
        norm = model.gain(v) / (1 << 30)
        assert abs(norm - 1) <= 1e-3, (g, norm)

    col = [(8, 0), (4, 0)] + [(0, 0)] * 30
    assert model.normalize(col, *model.norm_factor(80))[:2] == [(29309, 0), (14654, 0)]


def test_projection():
    rng = random.Random(19)
    for _ in range(200):
        base = random_column(rng, 8000)
        v = model.normalize(base, *model.norm_factor(model.gain(base)))
        col = random_column(rng, rng.choice((1, 3, 100, 8000)))
        g = model.gain(col)
        if g == 0:
            continue

        # E = 0, which later projections take from a gain of 2^27 or more
        if g >= 1 << 27:
            assert model.scale_exponent(g, first=False) == 0
            new_col, new_g = model.project(col, v)
            assert new_g == model.gain(new_col)
            assert new_g <= g + 64
            assert correlation(v, new_col) < 2e-3, correlation(v, new_col)

        # scaled by 2^E, as after layer 0, and never down after later layers
        exponent = model.scale_exponent(g)
        assert -4 <= exponent <= 14
        assert model.scale_exponent(g, first=False) == max(0, exponent)
        new_col, new_g = model.project(col, v, exponent)
        assert 2 ** 27 <= g * 4.0 ** exponent < 2 ** 29, (g, exponent)
        assert new_g <= g * 4.0 ** exponent * (1 + 1e-3), (g, exponent, new_g)
        assert correlation(v, new_col) < 2e-4, correlation(v, new_col)

    # a full-scale column projected off its own vector
    for col in ([(-32768, -32768)] * 32,
                [(rng.choice((32767, -32768)), rng.choice((32767, -32768))) for _ in range(32)]):
        g = model.gain(col)
        v = model.normalize(col, *model.norm_factor(g))
        assert model.project(col, v, model.scale_exponent(g))[1] <= 64


def test_selection():
    rng = random.Random(20)
    for users in (1, 3, 8, 16):
        gains = []
        columns = []
        for _ in range(users):
            done, _, _ = model.jacobi_user(whitened_user(rng, rng.uniform(2000, 20000), 64, 1), 0)
            columns.extend(done)
            gains.extend(model.gain(col) for col in done)
        shift = rng.randint(0, 3)
        power = 1 << 24
        result = model.selection(gains, columns, users, shift, power)
        layers = result['layers']
        assert 1 <= len(layers) <= min(16, 4 * users)
        chosen = [layer['candidate'] for layer in layers]
        assert len(set(chosen)) == len(chosen)

        total = sum(layer['power'] for layer in layers)
        assert power - len(layers) <= total <= power, (power, total)
        assert all(layer['power'] > 0 for layer in layers)
        assert all(layer['q'] <= result['level'] for layer in layers)

        vectors = result['vectors']
        for k, v in enumerate(vectors):
            assert abs(model.gain(v) / (1 << 30) - 1) <= 1e-3
            for other in vectors[:k]:
                assert correlation(v, other) < 1e-2, (k, correlation(v, other))


def test_layer_powers():
    def check(cfg, result):
        layers = result['layers']
        total = sum(layer['power'] for layer in layers)
        if layers and not cfg[2] - len(layers) < total <= cfg[2]:
            return 'powers add up to %d over %d layers' % (total, len(layers))
        return None

    users = [(1, sparse_user({(0, 0): (-3, 2), (0, 3): (1, 0), (1, 3): (2, -3)}))]
    cfg = (0, 0xFFFFFFFF, 0x00010000)
    groups = [('two columns of gain 14 and 13', cfg, model.compute_group(users, *cfg))]
    groups += series('0 to 6 dB', random.Random(27), 100, (1, 3), (0, 6), (0, 256, 0x00010000))
    groups += random_groups()
    found = failures_of(groups, check)
    assert not found, report(found, len(groups))


def test_unit_norm():
    def check(cfg, result):
        for k, v in enumerate(result['vectors']):
            norm = model.gain(v) / (1 << 30)
            if abs(norm - 1) > 1e-3:
                return 'layer %d has |v|^2 = %.5f' % (k, norm)
        return None

    cfg = (0, 0xFFFFFFFF, 0xFFFFFFFF)
    users = [(1, sparse_user({(0, 0): (8, 0), (0, 1): (4, 0)}))]
    groups = [('I 8 and I 4', cfg, model.compute_group(users, *cfg))]
    rng = random.Random(28)
    for index in range(40):
        limit = rng.choice((1, 2, 4, 16, 64))
        samples = {(rng.randrange(4), rng.randrange(32)): (rng.randint(-limit, limit),
                                                           rng.randint(-limit, limit))
                   for _ in range(rng.randint(1, 12))}
        users = [(0, sparse_user(samples))]
        groups.append(('sparse group %d' % index, cfg, model.compute_group(users, *cfg)))
    groups += random_groups()
    groups += correlated_groups()
    found = failures_of(groups, check)
    assert not found, report(found, len(groups))


def orthogonality_limit(kappa):
    """Largest |<v_j, v_k>|, j < k, at a condition number kappa_k of the
    columns of layers 0 to k."""
    return 2 ** -10 + 2 ** -11 * kappa


def test_orthogonal():
    def check(cfg, result):
        vectors = result['vectors']
        columns = accepted_columns(result)
        for k, v in enumerate(vectors):
            j, largest = max(((j, inner_product(vectors[j], v)) for j in range(k)),
                             key=lambda pair: pair[1], default=(0, 0.0))
            if largest <= orthogonality_limit(1.0):
                continue
            kappa = condition_number(columns[:k + 1])
            if largest > orthogonality_limit(kappa):
                return 'layers %d and %d at |<v_j, v_k>| = %.4f over %.4f (kappa_k %.1f)' % (
                    j, k, largest, orthogonality_limit(kappa), kappa)
        return None

    groups = []
    rng = random.Random(30)
    for noise, shift in ((16, 0), (4, 1), (0, 2)):
        col = [(rng.choice((32767, -32768)), rng.choice((32767, -32768))) for _ in range(32)]
        cfg = (shift, 0, 0xFFFFFFFF)
        result = model.compute_group([(noise, [col] * 4)] * 2, *cfg)
        groups.append(('identical full-scale users at N %d' % noise, cfg, result))
    groups += series('10 to 20 dB', random.Random(29), 16, (1, 4), (10, 20), (0, 256, 0xFFFFFFFF))
    groups += random_groups()
    groups += correlated_groups()
    found = failures_of(groups, check)
    assert not found, report(found, len(groups))

    # the correlated groups reach layers that kept under 1/10 of their norm,
    # and condition numbers over 10,000
    shares = [share(result, k) for _, _, result in correlated_groups()
              for k in range(len(result['layers']))]
    assert min(shares) < 0.1, min(shares)
    kappa = max(condition_number(accepted_columns(result)) for _, _, result in correlated_groups())
    assert kappa > 10000, kappa


def test_added_rate():
    # Two users at N 8192, the second the first plus an orthogonal part of
    # 1/40 (I 20500 and 19500 against 20000) or 1/33 (20600 and 19400) of
    # its length, which adds rate as a second layer
    cfg = (0, 0xFFFFFFFF, 0xFFFFFFFF)
    zero = [(0, 0)] * 32
    found = []
    for upper, lower in ((20500, 19500), (20600, 19400)):
        users = [(8192, [[(20000, 0)] * 32, zero, zero, zero]),
                 (8192, [[(upper, 0)] * 16 + [(lower, 0)] * 16, zero, zero, zero])]
        layers = model.compute_group(users, *cfg)['layers']
        found.append([(layer['user'], layer['mode'], layer['power']) for layer in layers])
    assert len(found[0]) == 2, found[0]
    assert found[1] == [(1, 0, 2497295187), (0, 0, 1797672107)], found[1]

    # the third layer of each nested user keeps 1/500 and 1/750 of its norm
    # and still adds rate
    for name, _, result in correlated_groups():
        if name.startswith('nested user'):
            assert len(result['layers']) == 3, (name, len(result['layers']))


def test_dependent_users():
    # user 2 is the sum of users 0 and 1, and the projections leave user 1
    # only their rounding: two layers, at the powers that the whole rank
    # gives
    cfg = (2, 0xFFFFFFFF, 0xFFFFFFFF)
    found = []
    for whole, upper, lower in ((14000, 9000, -9000), (15000, 11000, -5500), (16000, 7500, 0)):
        layers = model.compute_group(span_users(whole, upper, lower), *cfg)['layers']
        found.append([(layer['user'], layer['mode'], layer['power']) for layer in layers])
    assert found[0] == [(2, 0, 2147483885), (0, 0, 2147483409)], found[0]
    assert all(len(layers) == 2 for layers in found), found

    # users that are exact sums and differences of others, all pairs
    # skipped: never more layers than the rank of the whitened columns
    rng = random.Random(40)
    failures = []
    for index in range(60):
        shift = rng.randint(2, 5)
        users = dependent_group(rng, rng.randint(2, 6), rng.randint(1, 4),
                                rng.choice((1000, 3000, 8000)), rng.choice((1, 2, 8, 16, 32)),
                                1 << shift)
        result = model.compute_group(users, shift, 0xFFFFFFFF, 0xFFFFFFFF)
        rank = column_rank([col for cols in result['whitened'] for col in cols])
        if len(result['layers']) > rank:
            failures.append('group %d: %d layers, rank %d' % (index, len(result['layers']), rank))
    assert not failures, failures


def test_selection_stops():
    rng = random.Random(21)
    columns = []
    for _ in range(2):
        columns.extend(whitened_user(rng, 10000, 64, 1))
    gains = [model.gain(col) for col in columns]
    assert model.select_layers(gains, columns, 2, 1, 0) == ([], [])
    layers, vectors = model.select_layers(gains, columns, 2, 1, 0xFFFFFFFF)
    assert len(layers) == len(vectors) == 8
    layers, _ = model.select_layers(gains, columns, 1, 1, 0xFFFFFFFF)
    assert all(user == 0 for user, _, _ in layers) and len(layers) == 4
    zero = [[(0, 0)] * 32] * 4
    assert model.select_layers([0] * 4, zero, 1, 1, 0xFFFFFFFF) == ([], [])


def test_words_and_beats():
    rng = random.Random(22)
    col = random_column(rng, 30000)
    col = [(max(-32768, min(32767, re)), max(-32768, min(32767, im))) for re, im in col]
    assert model.words_column(model.column_words(col)) == col
    word = model.pack_word((-1, 2), (32767, -32768))
    assert word == 0x8000_7FFF_0002_FFFF
    assert model.unpack_word(word) == ((-1, 2), (32767, -32768))
    line = model.encode_beat((1 << 128) - 1, 1, 0)
    assert line >> 128 == 1 and model.decode_beat(line) == ((1 << 128) - 1, 1, 0)
    cols = [random_column(rng, 1000) for _ in range(4)]
    beats = model.user_data(77, 3, cols)
    assert len(beats) == 33 and beats[0] == 77 | (3 << 16)
    assert model.data_columns(beats[1:]) == cols


def stream_of(groups):
    beats = []
    for users in groups:
        start = len(beats)
        for index, (noise, cols) in enumerate(users):
            beats.extend((tdata, 0, 0) for tdata in model.user_data(noise, index, cols))
        beats[start] = (beats[start][0], 1, 0)
        beats[-1] = (beats[-1][0], 0, 1)
    return beats


def test_stream_framing():
    rng = random.Random(23)
    user = (100, [random_column(rng, 3000) for _ in range(4)])
    beats = [(5, 0, 0), (6, 0, 1)] + stream_of([[user, user]])
    cut = stream_of([[user, user]])[:40]
    cut[-1] = (cut[-1][0], 0, 1)
    beats += cut + stream_of([[user] * 17]) + [(1, 1, 1)] + stream_of([[user]])
    cfgs = [(1, 0, 1 << 16)] * 5
    outputs, groups = model.run_stream_detail(beats, cfgs)

    assert [len(group['users']) for group in groups] == [2, 1, 16, 0, 1]
    assert [group['frame_error'] for group in groups] == [False, True, True, True, False]
    assert groups[0]['first_line'] == 0 and groups[1]['first_line'] == 2 + 66
    assert groups[3]['out_count'] == 0

    headers = [tdata for tdata, tuser, _ in outputs if tuser]
    assert [(tdata >> 16) & 0xFFFF for tdata in headers] == [0, 1, 2, 3]
    assert [(tdata >> 8) & 0x1F for tdata in headers] == [2, 1, 16, 1]
    assert sum(tlast for _, _, tlast in outputs) == 4
    assert outputs[-1][2] == 1


def test_output_frame():
    rng = random.Random(24)
    users = [(50, [random_column(rng, 3000) for _ in range(4)])]
    outputs = model.run_stream(stream_of([users]), [(1, 0, 1 << 16)])
    count = outputs[0][0] & 0x1F
    assert len(outputs) == 1 + 9 * count
    for k in range(count):
        descriptor = outputs[1 + 9 * k][0]
        assert (descriptor >> 8) & 0xF == k and descriptor >> 64 == 0
    nothing = model.run_stream(stream_of([users]), [(1, 0, 0)])
    assert nothing == [(1 << 8, 1, 1)]


def test_cases():
    folder = os.path.join(ROOT, 'tests', 'cases')
    names = sorted(os.listdir(folder))
    assert names, 'no case folders'
    for name in names:
        assert model.check_case(os.path.join(folder, name)), name


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith('test_') and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print('FAIL %s %s' % (name, error))
        else:
            passed += 1
            print('ok   %s' % name)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
