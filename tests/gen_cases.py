#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py  test case generator of trakai_rla
# ==========================================================================

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import rla_model as model

CASES = os.path.join(ROOT, 'tests', 'cases')


# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

def complex_gauss(rng):
    return complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) / math.sqrt(2.0)


def orthonormal(rng, length, count, first=None):
    """count orthonormal complex vectors of the given length, the first of
    them first if it is given."""
    basis = [] if first is None else [first]
    while len(basis) < count:
        vector = [complex_gauss(rng) for _ in range(length)]
        for other in basis:
            dot = sum(o.conjugate() * v for o, v in zip(other, vector))
            vector = [v - dot * o for v, o in zip(vector, other)]
        norm = math.sqrt(sum(abs(v) ** 2 for v in vector))
        if norm > 1e-6:
            basis.append([v / norm for v in vector])
    return basis


def orthonormal_near(rng, mixing):
    """Orthonormal 4 x 4 basis within about mixing of the identity."""
    basis = []
    for k in range(4):
        vector = [(1.0 if i == k else 0.0) + mixing * complex_gauss(rng)
                  for i in range(4)]
        for other in basis:
            dot = sum(o.conjugate() * v for o, v in zip(other, vector))
            vector = [v - dot * o for v, o in zip(vector, other)]
        norm = math.sqrt(sum(abs(v) ** 2 for v in vector))
        basis.append([v / norm for v in vector])
    return basis


def quantize(value):
    return (max(-32768, min(32767, round(value.real))),
            max(-32768, min(32767, round(value.imag))))


def rank4_user(rng, rms, mixing=None):
    """Random rank-4 channel of 4 antennas by 32 beam ports.

    The singular values fall off at random, and rms is the RMS magnitude of
    one complex sample. With mixing set, the left singular vectors stay that
    close to the antennas, so the columns start nearly orthogonal.
    """
    if mixing is None:
        left = orthonormal(rng, 4, 4)
    else:
        left = orthonormal_near(rng, mixing)
    right = orthonormal(rng, 32, 4)
    values = sorted((rng.uniform(0.15, 1.0) for _ in range(3)), reverse=True)
    values = [1.0] + values
    scale = rms * math.sqrt(128.0 / sum(v * v for v in values))
    cols = []
    for c in range(4):
        col = []
        for p in range(32):
            h = sum(left[k][c] * values[k] * right[k][p].conjugate()
                    for k in range(4))
            col.append(quantize(h * scale))
        cols.append(col)
    return cols


def gauss_user(rng, rms):
    """Independent complex Gaussian samples of the given RMS magnitude."""
    return [[quantize(complex_gauss(rng) * rms) for _ in range(32)]
            for _ in range(4)]


def orthogonal_user(rng, rms):
    """Columns on disjoint beam ports, so every inner product is zero."""
    cols = []
    for c in range(4):
        col = [(0, 0)] * 32
        for p in range(8 * c, 8 * c + 8):
            col[p] = quantize(complex_gauss(rng) * rms)
        cols.append(col)
    return cols


def full_scale_user(rng):
    """Samples drawn from +32767 and -32768 only."""
    return [[(rng.choice((32767, -32768)), rng.choice((32767, -32768)))
             for _ in range(32)] for _ in range(4)]


def zero_user():
    return [[(0, 0)] * 32 for _ in range(4)]


def log_uniform(rng, low, high):
    return int(round(math.exp(rng.uniform(math.log(low), math.log(high)))))


def noisy_user(rng, channel_rms, noise_rms):
    """Gaussian channel plus Gaussian noise, both given per I and Q, with
    the noise level N that the noise makes."""
    cols = [[tuple(max(-32768, min(32767, round(rng.gauss(0.0, channel_rms)
                                                 + rng.gauss(0.0, noise_rms))))
                   for _ in range(2))
             for _ in range(32)] for _ in range(4)]
    return round(2 * noise_rms * noise_rms), cols


def noisy_group(rng, count, snr_db, noise_rms=64):
    """count users at the given SNR per beam port."""
    channel_rms = noise_rms * 10 ** (snr_db / 20)
    return [noisy_user(rng, channel_rms, noise_rms) for _ in range(count)]


def correlated_group(rng, count, snr_range, rank, noise=8192):
    """count users whose channels share a common part of the given rank,
    each at a correlation of 0.999 to 0.99994 with it and an SNR per beam
    port drawn from snr_range, at noise level N. Samples that the SNR puts
    beyond 16 bits are clipped."""
    common = orthonormal(rng, 32, rank)
    antennas = [[complex_gauss(rng) for _ in range(4)] for _ in range(rank)]
    strengths = [1.0] + [rng.uniform(0.15, 1.0) for _ in range(rank - 1)]
    norm = math.sqrt(sum(abs(a) ** 2 * s * s for gains, s in zip(antennas, strengths)
                         for a in gains) / 4 / 32)
    noise_rms = math.sqrt(noise / 2)
    users = []
    for _ in range(count):
        rms = noise_rms * math.sqrt(2) * 10 ** (rng.uniform(*snr_range) / 20)
        weight = math.sqrt(rng.uniform(0.999, 0.99994))
        cols = []
        for c in range(4):
            col = []
            for p in range(32):
                h = sum(gains[c] * s * vector[p] for gains, s, vector
                        in zip(antennas, strengths, common)) / norm
                h = rms * (weight * h + math.sqrt(1 - weight * weight) * complex_gauss(rng))
                col.append(quantize(h + complex(rng.gauss(0.0, noise_rms),
                                                rng.gauss(0.0, noise_rms))))
            cols.append(col)
        users.append((noise, cols))
    return users


def identical_users(rng, count):
    """Users whose four columns are one and the same full-scale column."""
    col = [(rng.choice((32767, -32768)), rng.choice((32767, -32768))) for _ in range(32)]
    return [[col] * 4 for _ in range(count)]


# --------------------------------------------------------------------------
# Streams
# --------------------------------------------------------------------------

def kahan_group(rng, count, c, amplitude, noise):
    """count users whose column 0 are the columns of a Kahan matrix of
    parameter c, turned onto the 32 beam ports by random orthonormal
    vectors: column j lies at -c s^i along port vector i < j and s^j along
    its own, s = sqrt(1 - c^2), so each has unit norm and keeps s^j of it
    once projected off the earlier ones. Column j is shortened by j/1000,
    so that the selection takes them in order. The other columns are zero."""
    s = math.sqrt(1 - c * c)
    ports = orthonormal(rng, 32, count)
    columns = []
    for j in range(count):
        weights = [-c * s ** i for i in range(j)] + [s ** j]
        columns.append([(1 - j / 1000) * sum(w * ports[i][p] for i, w in enumerate(weights))
                        for p in range(32)])
    peak = max(max(abs(x.real), abs(x.imag)) for col in columns for x in col)
    zero = [(0, 0)] * 32
    return [(noise, [[(round(amplitude * x.real / peak), round(amplitude * x.imag / peak)) for x in col],
                     zero, zero, zero]) for col in columns]


def dependent_group(rng, base, extra, amplitude, block, step=4):
    """base users at noise 1 with random columns that are constant over
    blocks of the given number of beam ports, and extra users whose columns
    are exact sums and differences of two or three of them. Samples are
    multiples of step, which whitening at S = log2(step) divides exactly,
    and at most 10,920, so that every sum fits 16 bits."""
    users = []
    for _ in range(base):
        cols = []
        for _ in range(4):
            col = []
            for _ in range(32 // block):
                sample = tuple(step * round(max(-10920, min(10920, rng.gauss(0, amplitude))) / step)
                               for _ in range(2))
                col.extend([sample] * block)
            cols.append(col)
        users.append(cols)
    while len(users) < base + extra:
        terms = rng.sample(users[:base], min(base, rng.choice((2, 3))))
        signs = [rng.choice((1, -1)) for _ in terms]
        cols = [[(sum(sign * user[c][p][0] for sign, user in zip(signs, terms)),
                  sum(sign * user[c][p][1] for sign, user in zip(signs, terms)))
                 for p in range(32)] for c in range(4)]
        users.append(cols)
    rng.shuffle(users)
    return [(1, cols) for cols in users]


def span_users(whole, upper, lower):
    """Three users at noise 1 whose column 0 is I = whole on every beam port,
    upper and lower on the two halves of the ports, and their sum; their
    other columns are 0."""
    zero = [(0, 0)] * 32
    halves = [(upper, 0)] * 16 + [(lower, 0)] * 16
    total = [(whole + upper, 0)] * 16 + [(whole + lower, 0)] * 16
    return [(1, [col, zero, zero, zero]) for col in ([(whole, 0)] * 32, halves, total)]


def group_beats(users):
    """Beats of a well-formed group of users [(noise, cols)]."""
    beats = []
    for index, (noise, cols) in enumerate(users):
        for tdata in model.user_data(noise, index, cols):
            beats.append([tdata, 0, 0])
    beats[0][1] = 1
    beats[-1][2] = 1
    return beats


def junk_beats(rng, count):
    """Beats without chan_tuser, some of them with chan_tlast."""
    return [[rng.getrandbits(128), 0, index % 2] for index in range(count)]


# --------------------------------------------------------------------------
# Power budgets
# --------------------------------------------------------------------------

def base_group(users, shift, threshold):
    """Jacobi result of a group, for selection at any power budget."""
    return model.compute_group(users, shift, threshold, 0)


def layer_count(base, users, shift, power):
    candidates = [col for cols in base['columns'] for col in cols]
    result = model.selection(base['user_gains'], candidates, users, shift, power)
    return len(result['layers'])


def minimum_power(base, users, shift, layers):
    """Smallest POWER that gives at least the given layer count, or None."""
    low, high = 0, (1 << 32) - 1
    if layer_count(base, users, shift, high) < layers:
        return None
    while low < high:
        middle = (low + high) // 2
        if layer_count(base, users, shift, middle) >= layers:
            high = middle
        else:
            low = middle + 1
    return low


def power_for_layers(base, users, shift, layers):
    """A POWER well inside the range that gives exactly the layer count."""
    low = minimum_power(base, users, shift, layers)
    high = minimum_power(base, users, shift, layers + 1)
    if low is None:
        raise SystemExit('no power budget gives %d layers' % layers)
    if high is None:
        high = (1 << 32) - 1
    power = int(math.sqrt(max(low, 1) * high))
    power = max(low, min(high - 1, power))
    if layer_count(base, users, shift, power) != layers:
        raise SystemExit('power %d does not give %d layers' % (power, layers))
    return power


# --------------------------------------------------------------------------
# Layer properties
# --------------------------------------------------------------------------

def inner_product(v, w):
    """Complex inner product <v, w> as (re, im)."""
    re = sum(v_re * w_re + v_im * w_im for (v_re, v_im), (w_re, w_im) in zip(v, w))
    im = sum(v_re * w_im - v_im * w_re for (v_re, v_im), (w_re, w_im) in zip(v, w))
    return re, im


def symmetric_eigenvalues(matrix):
    """Eigenvalues of a real symmetric matrix by cyclic Jacobi rotations."""
    a = [row[:] for row in matrix]
    size = len(a)
    for _ in range(60):
        off = sum(a[r][c] ** 2 for r in range(size) for c in range(size) if r != c)
        if off <= 1e-26 * sum(a[r][r] ** 2 for r in range(size)):
            break
        for p in range(size - 1):
            for q in range(p + 1, size):
                if a[p][q] == 0.0:
                    continue
                theta = (a[q][q] - a[p][p]) / (2 * a[p][q])
                t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1))
                c = 1 / math.sqrt(t * t + 1)
                s = t * c
                for row in a:
                    row[p], row[q] = c * row[p] - s * row[q], s * row[p] + c * row[q]
                a[p], a[q] = ([c * x - s * y for x, y in zip(a[p], a[q])],
                              [s * x + c * y for x, y in zip(a[p], a[q])])
    return [a[i][i] for i in range(size)]


def condition_number(columns):
    """kappa: the ratio of the largest to the smallest singular value of
    the columns, each scaled to unit norm."""
    units = []
    for col in columns:
        values = [complex(re, im) for re, im in col]
        norm = math.sqrt(sum(abs(x) ** 2 for x in values))
        if norm == 0:
            return math.inf
        units.append([x / norm for x in values])

    # Hermitian Gram matrix in real form, which holds each eigenvalue twice
    n = len(units)
    real = [[0.0] * (2 * n) for _ in range(2 * n)]
    for r in range(n):
        for c in range(n):
            g = sum(a.conjugate() * b for a, b in zip(units[r], units[c]))
            real[r][c] = real[r + n][c + n] = g.real
            real[r + n][c] = g.imag
            real[r][c + n] = -g.imag
    eigen = symmetric_eigenvalues(real)
    return math.sqrt(max(eigen) / min(eigen)) if min(eigen) > 0 else math.inf


def accepted_columns(result):
    """The columns of the accepted layers as the end of their sweeps left
    them, in layer order."""
    candidates = [col for cols in result['columns'] for col in cols]
    return [candidates[layer['candidate']] for layer in result['layers']]


def orthogonality_limit(kappa):
    """Largest |<v_j, v_k>| for j < k at a condition number kappa_k."""
    return 2 ** -10 + 2 ** -11 * kappa


def orthogonality_margin(result):
    """Largest |<v_j, v_k>| of a group over its limit."""
    vectors = result['vectors']
    columns = accepted_columns(result)
    worst = 0.0
    for k, v in enumerate(vectors):
        if k > 0:
            largest = max(math.hypot(*inner_product(vectors[j], v)) for j in range(k)) / (1 << 30)
            worst = max(worst, largest / orthogonality_limit(condition_number(columns[:k + 1])))
    return worst


def column_rank(columns):
    """Exact rank of complex integer columns, by fraction-free elimination
    on their real form, which has twice the rank."""
    rows = []
    for col in columns:
        rows.append([re for re, _ in col] + [im for _, im in col])
        rows.append([-im for _, im in col] + [re for re, _ in col])
    rows = [row for row in rows if any(row)]
    rank = 0
    previous = 1
    for column in range(len(rows[0]) if rows else 0):
        pivot = next((r for r in range(rank, len(rows)) if rows[r][column]), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        lead = rows[rank][column]
        for r in range(rank + 1, len(rows)):
            factor = rows[r][column]
            rows[r] = [(lead * a - factor * b) // previous for a, b in zip(rows[r], rows[rank])]
        previous = lead
        rank += 1
    return rank // 2


def check_layers(name, result, power, within_rule=True, dependent=False):
    """Stop unless the layer powers share out POWER and the basis vectors
    are orthonormal: |v|^2 within 1e-3 of 1 and, for a group within the
    shift rule, |<v_j, v_k>| within the limit of its condition number.
    For a group of users whose columns are exact sums of other users'
    columns, the layer count must also stay within the rank of the
    whitened columns."""
    layers = result['layers']
    if dependent:
        rank = column_rank([col for cols in result['whitened'] for col in cols])
        if len(layers) > rank:
            raise SystemExit('%s: %d layers from whitened columns of rank %d'
                             % (name, len(layers), rank))
    total = sum(layer['power'] for layer in layers)
    if layers and not power - len(layers) < total <= power:
        raise SystemExit('%s: layer powers add up to %d for a budget of %d'
                         % (name, total, power))
    unit = 1 << 30
    vectors = result['vectors']
    for k, v in enumerate(vectors):
        if abs(model.gain(v) - unit) * 1000 > unit:
            raise SystemExit('%s: layer %d has |v|^2 = %.5f'
                             % (name, k, model.gain(v) / unit))
        for j in range(k):
            if math.hypot(*inner_product(vectors[j], v)) > unit:
                raise SystemExit('%s: layers %d and %d have |<v_j, v_k>| over 1' % (name, j, k))
    if within_rule and orthogonality_margin(result) > 1:
        raise SystemExit('%s: |<v_j, v_k>| over the limit of its condition number by %.2f'
                         % (name, orthogonality_margin(result)))
    return result


# --------------------------------------------------------------------------
# Rounding boundaries and sparse columns
# --------------------------------------------------------------------------

def boundary_residue(x, r_u, shift):
    """Distance of x * r_u from the rounding step of the whitening.

    0 to 3 means that many units at or above the step, -1 to -4 that many
    units below it.
    """
    modulus = 1 << (16 + shift)
    residue = (x * r_u + (1 << (15 + shift))) % modulus
    return residue if residue < modulus // 2 else residue - modulus


def boundary_values(r_u, shift, reach=4):
    """Every 16-bit x whose product with r_u lies within reach of a step."""
    modulus = 1 << (16 + shift)
    half = 1 << (15 + shift)
    common = math.gcd(r_u, modulus)
    period = modulus // common
    inverse = pow(r_u // common, -1, period)
    found = set()
    for residue in range(-reach, reach):
        target = (residue - half) % modulus
        if target % common:
            continue
        first = (target // common * inverse) % period
        found.update(range(-32768 + (first + 32768) % period, 32768, period))
    return sorted(found)


def noise_with_residue(rng, shift, wanted, used):
    """A noise level whose weight reaches the given residue for some x."""
    while True:
        noise = rng.randrange(1, 1 << 16)
        if noise in used:
            continue
        r_u = model.whiten_weight(noise)
        values = boundary_values(r_u, shift, 4)
        if any(boundary_residue(x, r_u, shift) == wanted for x in values):
            used.add(noise)
            return noise, values


def sparse_user(samples):
    """User whose columns hold only the given {column: {port: sample}}."""
    cols = [[(0, 0)] * 32 for _ in range(4)]
    for c, ports in samples.items():
        for port, sample in ports.items():
            cols[c][port] = sample
    return cols


def whiten_offset(offset):
    """Whitening with its rounding constant moved by offset units."""
    def whiten(x, r_u, shift):
        return model.sat((x * r_u + (1 << (15 + shift)) + offset) >> (16 + shift), 16)
    return whiten


def group_result(users, cfg, whiten=None):
    """Layer list, vectors and model result of a group, optionally with
    another whitening function."""
    original = model.whiten
    if whiten is not None:
        model.whiten = whiten
    try:
        result = model.compute_group(users, *cfg)
    finally:
        model.whiten = original
    layers = [(layer['user'], layer['mode'], layer['power']) for layer in result['layers']]
    return layers, result['vectors'], result


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

def write_case(name, beats, cfgs):
    """Run the model on a case and write its four files."""
    beats = [tuple(beat) for beat in beats]
    outputs, groups = model.run_stream_detail(beats, cfgs)
    if len(groups) != len(cfgs):
        raise SystemExit('%s: %d groups for %d configurations'
                         % (name, len(groups), len(cfgs)))

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, 'in.hex'),
                    [model.encode_beat(*beat) for beat in beats], 33)
    model.write_hex(os.path.join(folder, 'cfg.hex'),
                    [model.encode_cfg(*cfg) for cfg in cfgs], 18)
    model.write_hex(os.path.join(folder, 'out.hex'),
                    [model.encode_beat(*beat) for beat in outputs], 33)
    model.write_hex(os.path.join(folder, 'info.hex'),
                    model.info_words(beats, outputs, groups), 8)
    model.write_hex(os.path.join(folder, 'status.hex'), model.status_words(groups), 8)

    print('%s: %d groups, %d input lines, %d output lines'
          % (name, len(groups), len(beats), len(outputs)))
    for index, group in enumerate(groups):
        shift, threshold, power = cfgs[index]
        text = '  group %d: S %d T %d P %d' % (index, shift, threshold, power)
        if 'result' in group:
            result = group['result']
            text += ', %d users, %d layers, sweeps %s, %d pair rotations, %d at the sweep cap' % (
                len(group['users']), len(result['layers']),
                ''.join(str(count) for count in result['sweeps']),
                sum(result['rotations']), sum(result['capped']))
        else:
            text += ', discarded'
        if group['frame_error']:
            text += ', frame error'
        print(text)
    return groups


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def case_workload():
    rng = random.Random(1001)
    shift, threshold = 1, 0
    groups = []
    bases = []
    for _ in range(4):
        users = []
        for _ in range(16):
            noise = log_uniform(rng, 16, 4096)
            users.append((noise, rank4_user(rng, log_uniform(rng, 3000, 12000))))
        groups.append(users)
        bases.append(base_group(users, shift, threshold))

    needed = [minimum_power(base, 16, shift, 16) for base in bases]
    if None in needed:
        raise SystemExit('workload: a group cannot reach 16 layers')
    power = min((1 << 32) - 1, 2 * max(needed))
    for base in bases:
        if layer_count(base, 16, shift, power) != 16:
            raise SystemExit('workload: a group has fewer than 16 layers')

    beats = []
    for users in groups:
        beats.extend(group_beats(users))
    result = write_case('workload', beats, [(shift, threshold, power)] * 4)
    for group in result:
        if sum(group['result']['rotations']) != 16 * 36:
            raise SystemExit('workload: a user stopped before six sweeps')


def case_settings():
    rng = random.Random(1002)
    counts = (3, 5, 4, 6, 3, 5)
    shifts = (0, 2, 1, 3, 4, 2)
    thresholds = (0, 40, 5, 1000, 2, 100000)
    targets = (3, 7, 10, 2, 5, 1)
    beats = []
    cfgs = []
    for index, count in enumerate(counts):
        shift, threshold = shifts[index], thresholds[index]
        rms = 2000 * (1 << shift)
        users = [(log_uniform(rng, 4, 8000), rank4_user(rng, rng.uniform(0.3, 1.0) * rms))
                 for _ in range(count)]
        base = base_group(users, shift, threshold)
        power = power_for_layers(base, count, shift, targets[index])
        cfgs.append((shift, threshold, power))
        beats.extend(group_beats(users))
    write_case('settings', beats, cfgs)


def case_handover():
    rng = random.Random(1003)
    beats = []
    cfgs = []
    for count in (1, 2, 2, 1):
        users = [(log_uniform(rng, 16, 1024), rank4_user(rng, 6000))
                 for _ in range(count)]
        beats.extend(group_beats(users))
        cfgs.append((1, 0, 0x00100000))
    write_case('handover', beats, cfgs)


def case_slow_user():
    rng = random.Random(1004)
    shift, threshold = 1, 16
    groups = []
    for slow in (5, 15):
        users = []
        for index in range(16):
            noise = log_uniform(rng, 16, 1024)
            if index != slow:
                users.append((noise, orthogonal_user(rng, 4000)))
                continue
            while True:
                cols = gauss_user(rng, 8000)
                white = [model.whiten_column(col, model.whiten_weight(noise), shift)
                         for col in cols]
                if model.jacobi_user(white, threshold)[1] == model.MAX_SWEEPS:
                    break
            users.append((noise, cols))
        groups.append((slow, users))

    # The first group again with user 11 at three times the amplitude and
    # N 16, so that its modes lead the layer list. Its pairs still skip and
    # user 5 is unchanged, so lane 1 runs the jobs of user 11 as in the
    # first group.
    users = list(groups[0][1])
    users[11] = (16, [[(max(-32768, min(32767, 3 * re)), max(-32768, min(32767, 3 * im)))
                       for re, im in col] for col in users[11][1]])
    groups.append((5, users))

    beats = []
    cfgs = []
    for slow, users in groups:
        base = base_group(users, shift, threshold)
        expected = [1] * 16
        expected[slow] = model.MAX_SWEEPS
        if base['sweeps'] != expected:
            raise SystemExit('slow_user: sweeps %s' % base['sweeps'])
        cfgs.append((shift, threshold, power_for_layers(base, 16, shift, 4)))
        beats.extend(group_beats(users))
    owners = [layer['user'] for layer in write_case('slow_user', beats, cfgs)[2]['result']['layers']]
    if owners[0] != 11:
        raise SystemExit('slow_user: layers of group 2 from users %s' % owners)


def case_early_stop():
    rng = random.Random(1005)
    shift, threshold = 1, 8
    beats = []
    cfgs = []
    for target in (2, 1, 0, 3):
        users = [(log_uniform(rng, 16, 4096), rank4_user(rng, log_uniform(rng, 2000, 9000)))
                 for _ in range(4)]
        base = base_group(users, shift, threshold)
        power = 0 if target == 0 else power_for_layers(base, 4, shift, target)
        cfgs.append((shift, threshold, power))
        beats.extend(group_beats(users))

    # Users at 0 to 6 dB per beam port under a budget of 2^16, whose
    # candidates' gains lie within a few percent of each other
    rng = random.Random(3368)
    for count in (2, 3):
        users = noisy_group(rng, count, rng.uniform(0.0, 6.0))
        cfg = (0, 256, 0x00010000)
        check_layers('early_stop group %d' % len(cfgs), group_result(users, cfg)[2], cfg[2])
        cfgs.append(cfg)
        beats.extend(group_beats(users))
    write_case('early_stop', beats, cfgs)


def case_mixed():
    rng = random.Random(1006)
    plans = (
        ((0, 'full'),),
        ((0, 'zero'), (0xFFFF, 'random')),
        ((0, 'full'), (0, 'zero'), (0xFFFF, 'rails')),
        ((1, 'random'), (0, 'full'), (0xFFFF, 'full'), (0, 'rails')),
        ((0xFFFF, 'zero'),),
        ((0, 'full'), (0, 'full'), (0, 'random')),
        ((0, 'rails'), (0xFFFF, 'random')),
        ((0, 'full'), (0xFFFF, 'zero'), (0, 'random'), (0, 'full')),
    )
    thresholds = (0, 0, 1, 0xFFFFFFFF, 0, 256, 0, 3)
    powers = (0x00010000, 0xFFFFFFFF, 0x00000400, 0x00100000,
              0x00010000, 0xFFFFFFFF, 0x00000001, 0x01000000)
    beats = []
    cfgs = []
    for shift, plan in enumerate(plans):
        users = []
        for noise, kind in plan:
            if kind == 'zero':
                cols = zero_user()
            elif kind == 'full':
                cols = full_scale_user(rng)
            elif kind == 'rails':
                cols = [[(32767, -32768)] * 32, [(-32768, -32768)] * 32,
                        [(32767, 32767)] * 32,
                        [(32767 if p % 2 else -32768, 0) for p in range(32)]]
            else:
                cols = gauss_user(rng, 20000)
            users.append((noise, cols))
        beats.extend(group_beats(users))
        cfgs.append((shift, thresholds[shift], powers[shift]))

    # Two users with one full-scale column four times over, at the edge of
    # the shift rule (N 4^S = 16): rank 1, so one layer
    for noise, shift in ((16, 0), (0, 2)):
        users = [(noise, cols) for cols in identical_users(rng, 2)]
        cfg = (shift, 0, 0xFFFFFFFF)
        result = check_layers('mixed group %d' % len(cfgs), group_result(users, cfg)[2], cfg[2])
        if len(result['layers']) != 1:
            raise SystemExit('mixed group %d: %d layers from a pair of rank 1'
                             % (len(cfgs), len(result['layers'])))
        beats.extend(group_beats(users))
        cfgs.append(cfg)
    write_case('mixed', beats, cfgs)


def case_framing():
    rng = random.Random(1007)

    def users(count, rms=5000):
        return [(log_uniform(rng, 16, 1024), rank4_user(rng, rms)) for _ in range(count)]

    beats = []
    cfgs = []

    # junk before a clean group
    beats.extend(junk_beats(rng, 3))
    beats.extend(group_beats(users(2)))
    cfgs.append((1, 64, 0x00010000))

    # chan_tlast inside the third user
    group = group_beats(users(3))
    group = group[:2 * 33 + 12]
    group[-1][2] = 1
    beats.extend(group)
    cfgs.append((2, 0, 0x00004000))

    # 17 users, the last dropped
    group = group_beats(users(17))
    beats.extend(group)
    cfgs.append((1, 0xFFFFFFFF, 0x00000100))

    # no complete user
    group = group_beats(users(1))[:11]
    group[-1][2] = 1
    beats.extend(junk_beats(rng, 2))
    beats.extend(group)
    cfgs.append((3, 0, 0x00010000))

    # chan_tuser inside a group
    group = group_beats(users(3))
    group[33][1] = 1
    group[2 * 33 + 5][1] = 1
    beats.extend(group)
    cfgs.append((0, 16, 0x00001000))

    # chan_tlast on a header beat
    group = group_beats(users(3))[:2 * 33 + 1]
    group[-1][2] = 1
    beats.extend(group)
    cfgs.append((1, 4, 0x00020000))

    # single beat with chan_tuser and chan_tlast
    group = group_beats(users(1))[:1]
    group[0][2] = 1
    beats.extend(group)
    cfgs.append((1, 0, 0x00010000))

    # clean group after the faults
    beats.extend(junk_beats(rng, 1))
    beats.extend(group_beats(users(2)))
    cfgs.append((1, 0, 0x00010000))

    write_case('framing', beats, cfgs)


def case_short():
    rng = random.Random(1008)
    shift = 1
    beats = []
    cfgs = []
    for index in range(10):
        count = 2 + index % 2
        users = [(log_uniform(rng, 16, 1024),
                  rank4_user(rng, log_uniform(rng, 3000, 8000), 0.05))
                 for _ in range(count)]
        for step in range(200):
            threshold = int(1.15 ** step)
            base = base_group(users, shift, threshold)
            if max(base['sweeps']) <= 2:
                break
        if sum(base['rotations']) == 0:
            raise SystemExit('short: group %d has no rotation' % index)
        power = power_for_layers(base, count, shift, 2 + index % 3)
        cfgs.append((shift, threshold, power))
        beats.extend(group_beats(users))
    write_case('short', beats, cfgs)


def case_rounding():
    rng = random.Random(1009)
    thresholds = (0, 3, 40, 0, 200, 1, 0, 9)
    beats = []
    cfgs = []
    for shift in range(8):
        used = set()
        users = []
        counts = {}
        for wanted in (-1, 0, rng.choice((-4, -3, -2, 1, 2, 3))):
            noise, values = noise_with_residue(rng, shift, wanted, used)
            r_u = model.whiten_weight(noise)
            exact = [x for x in values if boundary_residue(x, r_u, shift) == wanted]
            rms = log_uniform(rng, 2000, 12000)
            flat = [exact[0]]
            while len(flat) < 256:
                if rng.random() < 0.4:
                    flat.append(rng.choice(values))
                else:
                    flat.append(max(-32768, min(32767, round(rng.gauss(0.0, rms)))))
            rng.shuffle(flat)
            cols = [[(flat[2 * (32 * c + p)], flat[2 * (32 * c + p) + 1]) for p in range(32)]
                    for c in range(4)]
            for x in flat:
                residue = boundary_residue(x, r_u, shift)
                if -4 <= residue < 4:
                    counts[residue] = counts.get(residue, 0) + 1
            users.append((noise, cols))

        # Both sides of the step, and the units next to it, must be present
        below = sum(counts.get(residue, 0) for residue in range(-4, 0))
        above = sum(counts.get(residue, 0) for residue in range(0, 4))
        if below == 0 or above == 0 or not counts.get(-1) or not counts.get(0):
            raise SystemExit('rounding: shift %d has values %s' % (shift, counts))
        power = rng.randrange(1 << 28, 1 << 32)
        cfg = (shift, thresholds[shift], power)

        # A rounding constant off by one or four units must change the output
        reference = group_result(users, cfg)[:2]
        for offset in (-4, -1, 1, 4):
            if group_result(users, cfg, whiten_offset(offset))[:2] == reference:
                raise SystemExit('rounding: shift %d does not see a rounding offset of %d'
                                 % (shift, offset))
        print('rounding: shift %d, noise %s, %d values below and %d above the step'
              % (shift, [noise for noise, _ in users], below, above))
        cfgs.append(cfg)
        beats.extend(group_beats(users))

    # One to four users at 10 to 20 dB per beam port and N = 8192, whose
    # whitened samples are a few units, then two users that rotate
    rng = random.Random(3100)
    for count, threshold in ((1, 256), (2, 256), (3, 256), (4, 256), (2, 0)):
        users = noisy_group(rng, count, rng.uniform(10.0, 20.0))
        cfg = (0, threshold, 0xFFFFFFFF)
        check_layers('rounding group %d' % len(cfgs), group_result(users, cfg)[2], cfg[2])
        cfgs.append(cfg)
        beats.extend(group_beats(users))
    write_case('rounding', beats, cfgs)


def case_powers():
    rng = random.Random(1010)
    plans = (
        (0, 1, 0xFFFFFFFF, (1,)),
        (1, 1, 0x80000000, (1,)),
        (2, 16, 0x7FFFFFFF, (2,)),
        (0, 1, 0x9E3779B9, (1, 1)),
        (3, 1, 0xC0000000 | rng.getrandbits(30), (1, 1, 1)),
        (5, 1, 0xFFFFFFFF, (2, 1)),
        (1, 0, 0x80000000 | rng.getrandbits(31), None),
        (4, 2, 0x40000000 | rng.getrandbits(30), (1, 2)),
    )
    beats = []
    cfgs = []
    powers = []
    for shift, threshold, power, strong in plans:
        if strong is None:
            users = [(log_uniform(rng, 16, 1024), rank4_user(rng, 6000))]
        else:
            # Strong columns on their own ports, every other column zero
            ports = list(range(32))
            rng.shuffle(ports)
            share = 32 // sum(strong)
            users = []
            for count in strong:
                samples = {}
                for c in range(count):
                    owned = [ports.pop() for _ in range(share)]
                    rms = log_uniform(rng, 3000, 12000)
                    samples[c] = {port: quantize(complex_gauss(rng) * rms) for port in owned}
                users.append((log_uniform(rng, 16, 1024), sparse_user(samples)))
        cfg = (shift, threshold, power)
        layers = group_result(users, cfg)[0]
        powers.extend(layer_power for _, _, layer_power in layers)
        cfgs.append(cfg)
        beats.extend(group_beats(users))

    # One user at noise 1 and shift 0, under a budget of 2^16, with columns
    # of gain 14 and 13 that share a beam port
    users = [(1, sparse_user({0: {0: (-3, 2), 3: (1, 0)}, 1: {3: (2, -3)}}))]
    cfg = (0, 0xFFFFFFFF, 0x00010000)
    layers = check_layers('powers group %d' % len(cfgs), group_result(users, cfg)[2], cfg[2])['layers']
    powers.extend(layer['power'] for layer in layers)
    cfgs.append(cfg)
    beats.extend(group_beats(users))

    # Every bit of a layer power must be seen set and clear
    for bit in range(32):
        ones = sum((value >> bit) & 1 for value in powers)
        if ones == 0 or ones == len(powers):
            raise SystemExit('powers: bit %d of the layer powers is never %d'
                             % (bit, 0 if ones else 1))
    write_case('powers', beats, cfgs)


def norm_step(g):
    """m of the normalization of a nonzero gain."""
    return (37 - g.bit_length()) >> 1


def step_gains(m):
    """Range [low, high) of the gains whose normalization has that m."""
    return max(1, 1 << max(0, 35 - 2 * m)), 1 << (37 - 2 * m)


def normalized_with(col, m):
    """Basis vector of a column normalized with the given m."""
    root = math.isqrt(model.gain(col) << (2 * m))
    return model.normalize(col, (1 << 35) // root, 20 - m)


def step_sensitive(col):
    """True when m one less or one more changes the column's basis vector."""
    m = norm_step(model.gain(col))
    vector = normalized_with(col, m)
    return any(normalized_with(col, other) != vector for other in (m - 1, m + 1) if other >= 0)


def column_for_step(rng, m, ports, low=0):
    """Samples on the given ports whose gain has normalization m.

    Values are drawn at random until the gain lands in m's range and, below
    m = 18, the basis vector changes with m one less or one more. A gain of
    1 is a single sample of one unit, which normalizes to the rail for
    every m.
    """
    floor_gain, ceiling_gain = step_gains(m)
    while True:
        target = math.exp(rng.uniform(math.log(floor_gain), math.log(ceiling_gain)))
        limit = max(1, min(32767, int(math.sqrt(1.5 * target / len(ports)))))
        samples = {}
        for port in ports:
            samples[port] = tuple(rng.choice((-1, 1)) * rng.randint(min(low, limit), limit)
                                  for _ in range(2))
        col = [samples.get(port, (0, 0)) for port in range(32)]
        g = model.gain(col)
        if floor_gain <= g < ceiling_gain and (m == 18 or step_sensitive(col)):
            return samples


def nested_columns(rng, base, steps):
    """Columns along base for layers 1, 2, ... that normalize with the
    given m.

    Column k also lies along the own parts of columns 1 to k-1 and has an
    own part, so that every projection before it is taken shrinks it. The
    share that the last of them leaves is drawn so that the column,
    rescaled to a norm of about 2^14, lands in m's range. The earlier
    shares keep the column under the one taken at that layer.
    """
    length = math.sqrt(model.gain(base))
    directions = orthonormal(rng, 32, len(steps) + 1,
                             [complex(re, im) / length for re, im in base])
    taken = []
    cols = []
    for k, m in enumerate(steps):
        low, high = step_gains(m)
        target = math.exp(rng.uniform(math.log(low), math.log(high)))
        amplitude = rng.uniform(0.6, 0.95) * length
        shares = []
        left = amplitude
        for i in range(k):
            shares.append(min(0.99, rng.uniform(0.3, 0.8) * taken[i] / left))
            left *= shares[-1]
        shares.append(min(0.99, math.sqrt(target) / (1 << 14)))
        taken.append(left * shares[-1])

        vector = [0j] * 32
        for direction, share in zip(directions, shares):
            vector = [v + amplitude * math.sqrt(1 - share * share) * d
                      for v, d in zip(vector, direction)]
            amplitude *= share
        vector = [v + amplitude * d for v, d in zip(vector, directions[k + 1])]
        cols.append([quantize(v) for v in vector])
    return cols


def normalized_layers(users, cfg):
    """Model result of a group and, for each layer, the column normalized
    into its basis vector."""
    normalize = model.normalize
    columns = []

    def recording(col, r_m, shift):
        columns.append(col)
        return normalize(col, r_m, shift)

    model.normalize = recording
    try:
        result = group_result(users, cfg)[2]
    finally:
        model.normalize = normalize
    return result, columns


def case_small_gains():
    rng = random.Random(1011)
    beats = []
    cfgs = []
    steps = {}
    scaled_steps = {}
    sensitive = set()
    margins = []

    def add(users, cfg, wanted=None, dependent=False):
        """Add a group, or return False when its layers miss the wanted m
        of layer 0 and, in any order, of later layers, or one of them does
        not depend on its m."""
        result, columns = normalized_layers(users, cfg)
        found = [norm_step(model.gain(col)) for col in columns]
        if wanted is not None:
            if found[0] != wanted[0] or sorted(found[1:]) != sorted(wanted[1:]):
                return None
            if not all(step_sensitive(col) for col in columns[1:]):
                return None
        within_rule = all(max(noise, 1) << (2 * cfg[0]) >= 16 for noise, _ in users)
        check_layers('small_gains group %d' % len(cfgs), result, cfg[2], within_rule, dependent)
        if within_rule:
            margins.append(orthogonality_margin(result))
        for k, (m, col) in enumerate(zip(found, columns)):
            steps[m] = steps.get(m, 0) + 1
            if k > 0:
                scaled_steps[m] = scaled_steps.get(m, 0) + 1
            if step_sensitive(col):
                sensitive.add(m)
        cfgs.append(cfg)
        beats.extend(group_beats(users))
        return result

    # Shift 0 and noise 0 leave samples as they are. Layer 0 takes m from
    # 0 to 3, and columns 1 to 3 lie along it and along each other, so that
    # the projection before each is taken leaves it a share that
    # normalizes with m from 4 to 9.
    wanted = ((0, 5, 7, 9), (1, 4, 6, 8), (2, 5, 7, 9), (3, 4, 6, 8))
    spans = (32, 12, 8, 4)
    lows = (24000, 12000, 0, 0)
    for m in range(4):
        ports = list(range(32))
        rng.shuffle(ports)
        base = sparse_user({0: column_for_step(rng, m, ports[:spans[m]], lows[m])})[0]
        while not add([(0, [base] + nested_columns(rng, base, wanted[m][1:]))],
                      (0, 0xFFFFFFFF, 0xFFFFFFFF), wanted[m]):
            pass

    # Layer 0 with m from 10 to 13 at shift 0 and noise 0, then from 14 to
    # 18 at shift 7 and noise 1, which whiten a raw 128 w to w. The other
    # columns are weaker, on ports of their own.
    for m in range(10, 19):
        ports = list(range(32))
        rng.shuffle(ports)
        samples = {0: column_for_step(rng, m, ports[0:3])}
        for c in range(1, 4):
            weaker = min(18, m + c)
            samples[c] = column_for_step(rng, weaker, ports[3 * c:3 * c + 3])
        if m < 14:
            add([(0, sparse_user(samples))], (0, 0xFFFFFFFF, 0xFFFFFFFF))
        else:
            raw = {c: {port: (128 * re, 128 * im) for port, (re, im) in col.items()}
                   for c, col in samples.items()}
            add([(1, sparse_user(raw))], (7, 0xFFFFFFFF, 0xFFFFFFFF))

    # Two samples of one column, I 8 and I 4, at noise 1 and shift 0: a
    # gain of 80 normalizes to I 29309 and 14654.
    add([(1, sparse_user({0: {0: (8, 0), 1: (4, 0)}}))], (0, 0xFFFFFFFF, 0xFFFFFFFF))

    # One column at the negative rail on every port
    rail = (-32768, -32768)
    add([(0, sparse_user({0: {port: rail for port in range(32)}}))],
        (0, 1, rng.getrandbits(32)))

    # Tiny dense samples that still rotate
    add([(log_uniform(rng, 4, 16), gauss_user(rng, 40)) for _ in range(2)],
        (4, 0, 0xFFFFFFFF))

    # Two users at noise 8192, the second the first plus an orthogonal part
    # of 1/40 of its length (I 20500 and 19500 on the two halves of the
    # ports against 20000): the part has a gain of 968, 30 dB, and adds
    # rate as a second layer. With 20600 and 19400 it is 1/33 long.
    cfg = (0, 0xFFFFFFFF, 0xFFFFFFFF)
    zero = [(0, 0)] * 32
    for upper, lower, powers in ((20500, 19500, None), (20600, 19400, [2497295187, 1797672107])):
        users = [(8192, [[(20000, 0)] * 32, zero, zero, zero]),
                 (8192, [[(upper, 0)] * 16 + [(lower, 0)] * 16, zero, zero, zero])]
        layers = add(users, cfg)['layers']
        if len(layers) != 2 or powers and [layer['power'] for layer in layers] != powers:
            raise SystemExit('small_gains group %d: layers %s' % (
                len(cfgs) - 1, [(layer['user'], layer['power']) for layer in layers]))

    # Users whose channels share a common part at 40 dB and more per beam
    # port, so that later layers are what the projections leave of nearly
    # parallel columns. Noise 8192 meets the shift rule at S = 0.
    shares = []
    for count, snr, threshold, rank in ((15, (40.0, 50.0), 116, 1), (5, (55.0, 70.0), 344, 1),
                                        (15, (40.0, 50.0), 116, 4), (5, (55.0, 70.0), 344, 4)):
        result = add(correlated_group(rng, count, snr, rank), (0, threshold, 0xFFFFFFFF))
        shares.extend(layer['share'] for layer in result['layers'])
    if min(shares) >= 1 / 10:
        raise SystemExit('small_gains: no correlated layer with a share under 1/10')

    # One user at noise 16 whose column 1 lies half along column 0 and
    # column 2 almost wholly in their span (w1 and w2 alternate signs over
    # ports 1 and 2 apart). Layer 2 keeps about 1/500 and 1/750 of its norm,
    # so the rounding that the first projection left along v_0 reaches
    # |<v_0, v_2>| of 0.13 and 0.20 at condition numbers of about 1,200
    # and 1,700.
    for col0, col1, col2 in (((32000, 0, 0), (20000, 10000, 0), (31000, 1500, 60)),
                             ((16000, 0, 0), (8000, 5333, 0), (15200, 640, 20))):
        cols = [[(mean + w1 * (-1) ** port + w2 * (-1) ** (port >> 1), 0) for port in range(32)]
                for mean, w1, w2 in (col0, col1, col2)]
        result = add([(16, cols + [zero])], cfg)
        shares.extend(layer['share'] for layer in result['layers'])
        if len(result['layers']) != 3 or result['layers'][2]['share'] >= 1 / 100:
            raise SystemExit('small_gains group %d: shares %s' % (
                len(cfgs) - 1, [layer['share'] for layer in result['layers']]))

    # Sixteen users at noise 16 on the columns of Kahan matrices, whose
    # condition number grows as a power of the layer count while every layer
    # keeps a moderate share of its norm: about 25,000 at c = 0.6 with
    # shares over 1/100, and about 870 at c = 0.4 with shares over 1/5.
    for c, low, high in ((0.6, 1e4, 1e5), (0.4, 300, 3000)):
        result = add(kahan_group(rng, 16, c, 30000, 16), cfg)
        kappa = condition_number(accepted_columns(result))
        if len(result['layers']) != 16 or not low < kappa < high:
            raise SystemExit('small_gains group %d: %d layers at condition number %.0f' % (
                len(cfgs) - 1, len(result['layers']), kappa))
        shares.extend(layer['share'] for layer in result['layers'])

    # Users whose columns are exact sums of other users' columns, at a
    # threshold that skips every pair, so that the end-of-sweep columns
    # keep the dependence. In the first three groups user 2 is the sum of
    # users 0 and 1, and the two layers of users 2 and 0 hold the whole
    # rank. The projections leave user 1 the rounding alone, the same on
    # every port of a half, which must not be taken for a third layer.
    cfg = (2, 0xFFFFFFFF, 0xFFFFFFFF)
    for whole, upper, lower in ((14000, 9000, -9000), (15000, 11000, -5500), (16000, 7500, 0)):
        layers = add(span_users(whole, upper, lower), cfg, dependent=True)['layers']
        if [(layer['user'], layer['mode']) for layer in layers] != [(2, 0), (0, 0)]:
            raise SystemExit('small_gains group %d: layers %s' % (
                len(cfgs) - 1, [(layer['user'], layer['power']) for layer in layers]))
    for base, extra, amplitude, block in ((3, 1, 6000, 16), (4, 2, 3000, 8), (3, 2, 5000, 1),
                                          (5, 3, 2000, 2), (2, 2, 8000, 32)):
        add(dependent_group(rng, base, extra, amplitude, block), cfg, dependent=True)

    missing = [m for m in range(19) if m not in steps]
    if missing:
        raise SystemExit('small_gains: no layer normalized with m %s' % missing)
    missing = [m for m in range(4, 10) if m not in scaled_steps]
    if missing:
        raise SystemExit('small_gains: no scaled layer normalized with m %s' % missing)
    blind = [m for m in range(18) if m not in sensitive]
    if blind:
        raise SystemExit('small_gains: no layer with m %s depends on its m' % blind)
    print('small_gains: layers by m %s, scaled layers by m %s, smallest share %.4f, '
          'largest |<v_j, v_k>| %.2f of its limit'
          % (sorted(steps.items()), sorted(scaled_steps.items()), min(shares), max(margins)))
    write_case('small_gains', beats, cfgs)


def stop_kind(flags):
    """How a user stops, from the rotated flags of its sweeps: 'converged'
    before its sixth sweep, 'last' in it, or at the cap with rotations in
    its last sweep before the last two pairs ('cap_early'), only in them
    ('cap_late') or in both ('cap')."""
    if not model.stopped_at_cap(flags):
        return 'last' if len(flags) == model.MAX_SWEEPS else 'converged'
    early = any(flags[-1][:4])
    late = any(flags[-1][4:])
    if early and late:
        return 'cap'
    return 'cap_early' if early else 'cap_late'


def user_of_kind(rng, shift, threshold, kind):
    """A random rank-4 user that stops as stop_kind names."""
    while True:
        noise = log_uniform(rng, 16, 1024)
        cols = rank4_user(rng, log_uniform(rng, 2000, 12000))
        white = [model.whiten_column(col, model.whiten_weight(noise), shift) for col in cols]
        if stop_kind(model.jacobi_detail(white, threshold)[1]) == kind:
            return noise, cols


def case_sweep_cap():
    rng = random.Random(1013)
    shift = 1
    plans = (
        (8, ('converged', 'cap_early', 'last', 'converged')),
        (8, ('last', 'converged', 'last')),
        (0, ('cap',)),
        (8, ('last', 'cap_late', 'converged')),
    )
    beats = []
    cfgs = []
    for threshold, kinds in plans:
        users = [user_of_kind(rng, shift, threshold, kind) for kind in kinds]
        base = base_group(users, shift, threshold)
        cfgs.append((shift, threshold, power_for_layers(base, len(users), shift, 2)))
        beats.extend(group_beats(users))
    groups = write_case('sweep_cap', beats, cfgs)
    stops = [group['result']['capped'] for group in groups]
    if stops != [[False, True, False, False], [False] * 3, [True], [False, True, False]]:
        raise SystemExit('sweep_cap: users at the cap %s' % stops)


def case_restart():
    rng = random.Random(1012)
    plans = ((4, 1, None, 16), (3, 2, 0, 12), (2, 0, None, 3))
    beats = []
    cfgs = []
    for count, shift, threshold, layers in plans:
        users = [(log_uniform(rng, 16, 2048), rank4_user(rng, log_uniform(rng, 3000, 9000)))
                 for _ in range(count)]
        if threshold is None:
            for step in range(200):
                threshold = int(1.2 ** step)
                base = base_group(users, shift, threshold)
                if max(base['sweeps']) <= 3:
                    break
        else:
            base = base_group(users, shift, threshold)
        cfgs.append((shift, threshold, power_for_layers(base, count, shift, layers)))
        beats.extend(group_beats(users))
    write_case('restart', beats, cfgs)


def main():
    case_workload()
    case_settings()
    case_handover()
    case_slow_user()
    case_early_stop()
    case_mixed()
    case_framing()
    case_short()
    case_rounding()
    case_powers()
    case_small_gains()
    case_restart()
    case_sweep_cap()


if __name__ == '__main__':
    main()
