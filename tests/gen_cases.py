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


def orthonormal(rng, length, count):
    """count orthonormal complex vectors of the given length."""
    basis = []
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


# --------------------------------------------------------------------------
# Streams
# --------------------------------------------------------------------------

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

    print('%s: %d groups, %d input lines, %d output lines'
          % (name, len(groups), len(beats), len(outputs)))
    for index, group in enumerate(groups):
        shift, threshold, power = cfgs[index]
        text = '  group %d: S %d T %d P %d' % (index, shift, threshold, power)
        if 'result' in group:
            result = group['result']
            text += ', %d users, %d layers, sweeps %s, %d pair rotations' % (
                len(group['users']), len(result['layers']),
                ''.join(str(count) for count in result['sweeps']),
                sum(result['rotations']))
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
    beats = []
    cfgs = []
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
        base = base_group(users, shift, threshold)
        expected = [1] * 16
        expected[slow] = model.MAX_SWEEPS
        if base['sweeps'] != expected:
            raise SystemExit('slow_user: sweeps %s' % base['sweeps'])
        cfgs.append((shift, threshold, power_for_layers(base, 16, shift, 4)))
        beats.extend(group_beats(users))
    write_case('slow_user', beats, cfgs)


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


def main():
    case_workload()
    case_settings()
    case_handover()
    case_slow_user()
    case_early_stop()
    case_mixed()
    case_framing()
    case_short()


if __name__ == '__main__':
    main()
