#!/usr/bin/env python3
# ==========================================================================
# gen_vectors.py  lane job vectors from the reference model
# ==========================================================================

"""Write the jobs, memory images and expected writes of the lane testbench.

Usage: gen_vectors.py SUITE SEED OUT_DIR

SUITE is mixed (every job kind in random order, with corner-case columns),
pairs (PAIR jobs only, many of them on columns built to reach the branches
of the angle unit), scale (UNIT jobs on a column of every gain length, so
every m from 0 to 18, and PROJ jobs with every column exponent from -4 to
14 on columns near the basis vector) or timing (a fixed job of each kind
on plain data, for the cycle counts). Each run prints how often the corner
cases were reached, and the scale suite stops unless it reaches them all.
The memory holds the 16 column banks and the 2 basis stores as one image,
and every job runs through the reference model on that image in order, so
each job's expected writes and result follow from the jobs before it.

Files written:
  mem_init.hex    18 x 256 words of 64 bits, target * 256 + address
  mem_final.hex   the same after the last job
  jobs.hex        one 288-bit record per job (fields below)
  writes.hex      expected writes, 80 bits: target 76:72, address 71:64,
                  data 63:0, in the order of the jobs
  count.hex       number of jobs

Job record bits: kind 1:0, user 5:2, half 6, col_a 8:7, col_b 10:9,
mask 14:11, store 15, layer 19:16, load_v 20, scale 38:21, scale_shift
43:39, threshold 75:44, rotated 76, result mask 80:77, gains 0 to 3 in
117:81, 154:118, 191:155, 228:192, write count 236:229, first write
252:237, column exponents 0 to 3 in 257:253, 262:258, 267:263, 272:268
(5-bit two's complement).
"""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import rla_model as model  # noqa: E402

PAIR, GAIN, UNIT, PROJ = range(4)
BANKS = 16
STORES = 2
WORDS = 256


# --------------------------------------------------------------------------
# Memory image
# --------------------------------------------------------------------------

class Memory:
    """Column banks and basis stores as lists of 64-bit words."""

    def __init__(self):
        self.words = [[0] * WORDS for _ in range(BANKS + STORES)]
        self.initial = None
        self.touched = set()

    def column(self, user, half, col):
        self.touched.add((user, half, col))
        base = (half << 6) | (col << 4)
        return model.words_column(self.words[user][base:base + 16])

    def fresh(self, user, half, col):
        return (user, half, col) not in self.touched

    def shape_column(self, user, half, col, samples):
        """Set a column that no job has used yet, in the initial image too."""
        assert self.fresh(user, half, col)
        base = (half << 6) | (col << 4)
        for w, word in enumerate(model.column_words(samples)):
            self.words[user][base + w] = word
            self.initial[user][base + w] = word

    def set_column(self, user, half, col, samples, writes):
        base = (half << 6) | (col << 4)
        for w, word in enumerate(model.column_words(samples)):
            self.words[user][base + w] = word
            writes.append((user, base + w, word))

    def vector(self, store, layer):
        base = layer << 4
        return model.words_column(self.words[BANKS + store][base:base + 16])

    def set_vector(self, store, layer, samples, writes):
        base = layer << 4
        for w, word in enumerate(model.column_words(samples)):
            self.words[BANKS + store][base + w] = word
            writes.append((BANKS + store, base + w, word))


def random_column(rng, style):
    """32 complex samples of one of the test styles."""
    if style == 'zero':
        return [(0, 0)] * 32
    if style == 'full':
        pick = (32767, -32768, -32767)
        return [(rng.choice(pick), rng.choice(pick)) for _ in range(32)]
    if style == 'tiny':
        col = [(0, 0)] * 32
        col[rng.randrange(32)] = (rng.choice((1, -1)), 0)
        return col
    if style == 'single':
        col = [(0, 0)] * 32
        col[rng.randrange(32)] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        return col
    bits = rng.randint(4, 15)
    limit = (1 << bits) - 1
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(32)]


def fill_memory(rng, memory, styles):
    writes = []
    for user in range(BANKS):
        for half in range(2):
            for col in range(4):
                style = rng.choice(styles)
                memory.set_column(user, half, col, random_column(rng, style), writes)
    for store in range(STORES):
        for layer in range(16):
            col = random_column(rng, 'plain')
            g = model.gain(col)
            if g:
                r_m, shift = model.norm_factor(g)
                col = model.normalize(col, r_m, shift)
            memory.set_vector(store, layer, col, writes)
    memory.initial = [list(words) for words in memory.words]


# --------------------------------------------------------------------------
# Corner-case counts
# --------------------------------------------------------------------------

COVER = {}


def cover(name, hit=True):
    COVER[name] = COVER.get(name, 0) + (1 if hit else 0)


def cover_pair(col_a, col_b, threshold):
    """Count the angle unit branches and rotate saturations of a pair."""
    alpha, beta, gamma_re, gamma_im = model.pair_read(col_a, col_b)
    magnitude, phi = model.vectoring(gamma_re, gamma_im)
    cover('gamma_re negative', gamma_re < 0)
    cover('skip at threshold edge', threshold > 0 and (magnitude >> 8) in (threshold - 1, threshold))
    difference = ((beta - alpha) * model.KQ) >> 15
    cover('alpha equals beta', alpha == beta)
    cover('difference negative', difference < 0)
    _, z2 = model.vectoring(difference, 2 * magnitude)
    theta = z2 >> 1
    cover('theta wraps down', theta > (1 << 17))
    cover('theta wraps up', theta < -(1 << 17))
    cover('phi above quarter', phi > (1 << 18))
    cover('phi below quarter', phi < -(1 << 18))
    if (magnitude >> 8) < threshold:
        return
    _, c, s, cp, sp = model.angle(alpha, beta, gamma_re, gamma_im, threshold)
    cover('coefficient 2^16', 65536 in (abs(c), abs(s), abs(cp), abs(sp)))
    half = 1 << 15
    for (a_re, a_im), (b_re, b_im) in zip(col_a, col_b):
        t_re = (cp * b_re + sp * b_im + half) >> 16
        t_im = (cp * b_im - sp * b_re + half) >> 16
        cover('turn saturates', max(abs(t_re + 0.5), abs(t_im + 0.5)) > 65536)
        t_re = model.sat(t_re, 17)
        t_im = model.sat(t_im, 17)
        values = ((c * a_re - s * t_re + half) >> 16, (c * a_im - s * t_im + half) >> 16,
                  (s * a_re + c * t_re + half) >> 16, (s * a_im + c * t_im + half) >> 16)
        cover('rotate saturates', any(v != model.sat(v, 16) for v in values))


def cover_project(col, v, exponent):
    p_re = sum(vr * xr + vi * xi for (vr, vi), (xr, xi) in zip(v, col))
    p_im = sum(vr * xi - vi * xr for (vr, vi), (xr, xi) in zip(v, col))
    pc_re = ((p_re << (exponent + 4)) + (1 << 15)) >> 16
    pc_im = ((p_im << (exponent + 4)) + (1 << 15)) >> 16
    cover('exponent %d' % exponent)
    cover('pc beyond 18 bits', max(abs(pc_re), abs(pc_im)) >= (1 << 17))
    cover('pc odd eighth', (pc_re | pc_im) & 1 == 1)


def cover_unit(col, r_m, shift):
    cover('normalize m = %d' % (20 - shift))
    cover('normalize r_m above 2^17', r_m > (1 << 17))
    rounding = 1 << (shift - 1)
    cover('normalize saturates', any(((x * r_m + rounding) >> shift) != model.sat((x * r_m + rounding) >> shift, 16)
                                     for sample in col for x in sample))


# --------------------------------------------------------------------------
# Jobs
# --------------------------------------------------------------------------

def job_record(job):
    fields = ((job['kind'], 0, 2), (job['user'], 2, 4), (job['half'], 6, 1),
              (job['col_a'], 7, 2), (job['col_b'], 9, 2), (job['mask'], 11, 4),
              (job['store'], 15, 1), (job['layer'], 16, 4), (job['load_v'], 20, 1),
              (job['scale'], 21, 18), (job['scale_shift'], 39, 5),
              (job['threshold'], 44, 32), (job['rotated'], 76, 1),
              (job['result_mask'], 77, 4), (job['gains'][0], 81, 37),
              (job['gains'][1], 118, 37), (job['gains'][2], 155, 37),
              (job['gains'][3], 192, 37), (job['write_count'], 229, 8),
              (job['first_write'], 237, 16))
    fields += tuple((exponent & 0x1F, 253 + 5 * c, 5) for c, exponent in enumerate(job['exponents']))
    record = 0
    for value, low, width in fields:
        assert 0 <= value < (1 << width), (value, low, width)
        record |= value << low
    return record


def new_job(kind, user, half):
    return {'kind': kind, 'user': user, 'half': half, 'col_a': 0, 'col_b': 0,
            'mask': 0, 'store': 0, 'layer': 0, 'load_v': 0, 'scale': 0,
            'scale_shift': 0, 'threshold': 0, 'rotated': 0, 'result_mask': 0,
            'gains': [0, 0, 0, 0], 'write_count': 0, 'first_write': 0,
            'exponents': [0, 0, 0, 0]}


class Lane:
    """What the lane holds between jobs: its basis buffer and its slot."""

    def __init__(self):
        self.vector = None
        self.slot = None


def shaped_pair(rng, memory, job, a, b):
    """Rewrite columns a and b so that the pair reaches an angle unit branch."""
    shape = rng.choice(('twin', 'twin', 'quarter', 'equal', 'turned'))
    col_a = random_column(rng, rng.choice(('plain', 'plain', 'full')))
    if shape == 'twin':
        # b = j a: equal norms and gamma on the imaginary axis
        col_b = [(-im if im > -32768 else 32767, re) for re, im in col_a]
    elif shape == 'quarter':
        # gamma near the imaginary axis from one sample pair
        col_a = [(0, 0)] * 32
        col_b = [(0, 0)] * 32
        col_a[0] = (1, 0)
        col_b[0] = (rng.randint(-300, 300), rng.choice((-1, 1)) * rng.randint(1000, 32767))
        col_a[1] = (rng.randint(-2000, 2000), 0)
        col_b[2] = (rng.randint(-2000, 2000), 0)
    elif shape == 'equal':
        # the same column twice: gamma real, alpha equals beta
        col_b = list(col_a)
    else:
        # b = -a: gamma_re negative with equal norms
        col_b = [(-re if re > -32768 else 32767, -im if im > -32768 else 32767) for re, im in col_a]
    memory.shape_column(job['user'], job['half'], a, col_a)
    memory.shape_column(job['user'], job['half'], b, col_b)
    return col_a, col_b


def pair_job(rng, memory, job, writes, threshold_mode, shaped=False):
    a, b = rng.choice(model.PAIR_ORDER)
    if shaped:
        pairs = [(u, h, x, y) for u in range(BANKS) for h in range(2) for x, y in model.PAIR_ORDER
                 if memory.fresh(u, h, x) and memory.fresh(u, h, y)]
        if pairs:
            job['user'], job['half'], a, b = rng.choice(pairs)
            shaped_pair(rng, memory, job, a, b)
    job['col_a'], job['col_b'] = a, b
    col_a = memory.column(job['user'], job['half'], a)
    col_b = memory.column(job['user'], job['half'], b)
    sums = model.pair_read(col_a, col_b)
    magnitude, _ = model.vectoring(sums[2], sums[3])
    if threshold_mode == 'rotate':
        threshold = 0
    elif threshold_mode == 'skip':
        threshold = 0xFFFFFFFF
    else:
        threshold = max(0, min(0xFFFFFFFF, (magnitude >> 8) + rng.choice((0, 1, 2, -1))))
    job['threshold'] = threshold
    cover_pair(col_a, col_b, threshold)
    rotated, new_a, new_b = model.pair_job(col_a, col_b, threshold)
    job['rotated'] = int(rotated)
    if rotated:
        memory.set_column(job['user'], job['half'], a, new_a, writes)
        memory.set_column(job['user'], job['half'], b, new_b, writes)


def gain_job(memory, job):
    job['result_mask'] = 0xF
    job['gains'] = [model.gain(memory.column(job['user'], job['half'], c)) for c in range(4)]


def unit_job(rng, memory, lane, job, writes, col=None):
    cols = [c for c in range(4) if model.gain(memory.column(job['user'], job['half'], c))]
    if not cols:
        return False
    if col is None:
        col = rng.choice(cols)
    samples = memory.column(job['user'], job['half'], col)
    r_m, shift = model.norm_factor(model.gain(samples))
    cover_unit(samples, r_m, shift)
    vector = model.normalize(samples, r_m, shift)
    job.update({'col_a': col, 'scale': r_m, 'scale_shift': shift,
                'store': rng.randrange(STORES), 'layer': rng.randrange(16)})
    memory.set_vector(job['store'], job['layer'], vector, writes)
    lane.vector = vector
    lane.slot = (job['store'], job['layer'])
    return True


def column_exponent(rng, col, chosen=None):
    """Exponent of a column in a PROJ job: E from its gain, as the selector
    gives it after layer 0, or any lower value down to -4. No higher E is
    legal, since pc would then pass 19 bits."""
    limit = model.scale_exponent(model.gain(col))
    if chosen is not None:
        assert -4 <= chosen <= limit
        return chosen
    pick = rng.random()
    if pick < 0.6:
        return limit
    if pick < 0.8 and limit >= 0:
        return 0
    return rng.randint(-4, limit)


def proj_job(rng, memory, lane, job, writes, mask=None, reuse=False, exponents=None):
    if lane.slot is not None and (reuse or rng.random() < 0.6):
        job['store'], job['layer'] = lane.slot
    else:
        job['store'], job['layer'] = rng.randrange(STORES), rng.randrange(16)
        job['load_v'] = 1
        lane.vector = memory.vector(job['store'], job['layer'])
        lane.slot = (job['store'], job['layer'])
    job['mask'] = rng.randrange(16) if mask is None else mask
    job['result_mask'] = job['mask']

    # Columns outside the mask carry any exponent of the legal range.
    job['exponents'] = [rng.randint(-4, 14) for _ in range(4)]
    for c in range(4):
        if job['mask'] >> c & 1:
            col = memory.column(job['user'], job['half'], c)
            exponent = column_exponent(rng, col, None if exponents is None else exponents[c])
            job['exponents'][c] = exponent
            cover_project(col, lane.vector, exponent)
            new_col, new_g = model.project(col, lane.vector, exponent)
            memory.set_column(job['user'], job['half'], c, new_col, writes)
            job['gains'][c] = new_g


# --------------------------------------------------------------------------
# Suites
# --------------------------------------------------------------------------

def mixed_suite(rng, memory, jobs, writes):
    lane = Lane()
    styles = ['plain'] * 6 + ['full', 'zero', 'tiny', 'single']
    fill_memory(rng, memory, styles)
    kinds = [PAIR] * 5 + [GAIN, UNIT, UNIT, PROJ, PROJ, PROJ]

    # Directed corners first, on columns that no job has used: a full-scale
    # column projected off its own basis vector (E = -4, pc past 18 bits),
    # and normalization at m = 0 and m = 18.
    full = random_column(rng, 'full')
    memory.shape_column(0, 0, 0, full)
    memory.shape_column(0, 0, 1, full)
    memory.shape_column(0, 0, 2, [(-re if re > -32768 else 32767, -im if im > -32768 else 32767)
                                  for re, im in full])
    memory.shape_column(1, 1, 2, [(-32768, -32768)] * 32)
    memory.shape_column(2, 0, 3, random_column(rng, 'tiny'))
    directed = [(UNIT, 0, 0, 0), (PROJ, 0, 0, 0b0110), (UNIT, 1, 1, 2), (GAIN, 1, 1, 0),
                (UNIT, 2, 0, 3), (PROJ, 2, 0, 0b1111)]
    for kind, user, half, option in directed:
        job = new_job(kind, user, half)
        job['first_write'] = len(writes)
        if kind == UNIT:
            unit_job(rng, memory, lane, job, writes, option)
        elif kind == GAIN:
            gain_job(memory, job)
        else:
            proj_job(rng, memory, lane, job, writes, option, reuse=True)
        job['write_count'] = len(writes) - job['first_write']
        jobs.append(job)

    for _ in range(160):
        kind = rng.choice(kinds)
        job = new_job(kind, rng.randrange(BANKS), rng.randrange(2))
        job['first_write'] = len(writes)
        if kind == PAIR:
            pair_job(rng, memory, job, writes, rng.choice(('rotate', 'rotate', 'skip', 'edge')))
        elif kind == GAIN:
            gain_job(memory, job)
        elif kind == UNIT:
            if not unit_job(rng, memory, lane, job, writes):
                continue
        else:
            proj_job(rng, memory, lane, job, writes)
        job['write_count'] = len(writes) - job['first_write']
        jobs.append(job)


def pairs_suite(rng, memory, jobs, writes):
    """PAIR jobs; the first ones on shaped columns of the initial image."""
    fill_memory(rng, memory, ['plain'] * 4 + ['full'])
    for index in range(400):
        job = new_job(PAIR, rng.randrange(BANKS), rng.randrange(2))
        job['first_write'] = len(writes)
        pair_job(rng, memory, job, writes, rng.choice(('rotate', 'rotate', 'edge', 'skip')),
                 shaped=index < 64)
        job['write_count'] = len(writes) - job['first_write']
        jobs.append(job)


def column_of_length(rng, bits, direction=None):
    """32 samples whose gain has the given bit length, along direction
    (complex floats) plus a little of another column, where given."""
    if bits == 0:
        return [(0, 0)] * 32
    if bits == 37:
        # 2^36 is the only gain of 37 bits
        return [(-32768, -32768)] * 32
    target = rng.randrange(1 << (bits - 1), 1 << bits)
    for _ in range(100):
        if direction is None:
            shape = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(32)]
            shape = [z * (rng.random() < 0.7) for z in shape]
        else:
            shape = [z + 0.1 * complex(rng.gauss(0, 1), rng.gauss(0, 1)) for z in direction]
        energy = sum(abs(z) ** 2 for z in shape)
        if energy == 0:
            continue
        scale = (target / energy) ** 0.5
        col = [(model.sat(round(z.real * scale), 16), model.sat(round(z.imag * scale), 16))
               for z in shape]
        if model.gain(col).bit_length() == bits:
            return col
    # Short gains: fill I and Q values from the largest down.
    col = []
    left = target
    for _ in range(32):
        values = []
        for _ in range(2):
            value = min(32767, math.isqrt(left))
            left -= value * value
            values.append(value * rng.choice((1, -1)))
        col.append(tuple(values))
    rng.shuffle(col)
    assert model.gain(col).bit_length() == bits
    return col


def scale_suite(rng, memory, jobs, writes):
    """UNIT jobs over every gain length and PROJ jobs over every exponent,
    then random jobs on what they left."""
    lane = Lane()
    fill_memory(rng, memory, ['plain'] * 4 + ['full', 'tiny'])
    fresh = [(user, half) for user in range(BANKS) for half in range(2)]
    rng.shuffle(fresh)

    def run(kind, user, half, **options):
        job = new_job(kind, user, half)
        job['first_write'] = len(writes)
        if kind == UNIT:
            unit_job(rng, memory, lane, job, writes, options['col'])
        else:
            proj_job(rng, memory, lane, job, writes, options['mask'], reuse=True,
                     exponents=options['exponents'])
        job['write_count'] = len(writes) - job['first_write']
        jobs.append(job)

    # A column of every gain length from 1 to 37 bits, four to a user
    lengths = list(range(1, 38))
    rng.shuffle(lengths)
    while lengths:
        user, half = fresh.pop()
        shaped = []
        for col in range(4):
            if lengths:
                memory.shape_column(user, half, col, column_of_length(rng, lengths.pop()))
                shaped.append(col)
        for col in shaped:
            run(UNIT, user, half, col=col)

    # Exponents -4 to 14, three columns at a time. Column 0 gives the basis
    # vector, and the others lie near it with gains that give them E.
    exponents = list(range(-4, 15)) * 2
    rng.shuffle(exponents)
    while exponents:
        user, half = fresh.pop()
        direction = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(32)]
        memory.shape_column(user, half, 0, column_of_length(rng, rng.randint(16, 36), direction))
        chosen = [0, 0, 0, 0]
        mask = 0
        for col in range(1, 4):
            if exponents:
                chosen[col] = exponents.pop()
                bits = min(37, max(0, 29 - 2 * chosen[col] - rng.randint(0, 1)))
                memory.shape_column(user, half, col, column_of_length(rng, bits, direction))
                mask |= 1 << col
            else:
                memory.shape_column(user, half, col, random_column(rng, 'plain'))
        run(UNIT, user, half, col=0)
        run(PROJ, user, half, mask=mask, exponents=chosen)

    kinds = [PAIR] * 3 + [GAIN, UNIT, UNIT, PROJ, PROJ, PROJ, PROJ]
    for _ in range(80):
        kind = rng.choice(kinds)
        job = new_job(kind, rng.randrange(BANKS), rng.randrange(2))
        job['first_write'] = len(writes)
        if kind == PAIR:
            pair_job(rng, memory, job, writes, rng.choice(('rotate', 'skip', 'edge')))
        elif kind == GAIN:
            gain_job(memory, job)
        elif kind == UNIT:
            if not unit_job(rng, memory, lane, job, writes):
                continue
        else:
            proj_job(rng, memory, lane, job, writes)
        job['write_count'] = len(writes) - job['first_write']
        jobs.append(job)

    wanted = (['normalize m = %d' % m for m in range(19)] + ['exponent %d' % e for e in range(-4, 15)]
              + ['normalize r_m above 2^17', 'pc beyond 18 bits'])
    missed = [name for name in wanted if not COVER.get(name)]
    if missed:
        raise SystemExit('scale suite misses ' + ', '.join(missed))


def timing_suite(rng, memory, jobs, writes):
    lane = Lane()
    fill_memory(rng, memory, ['plain'])
    plan = [(PAIR, 'rotate'), (PAIR, 'skip'), (GAIN, None), (UNIT, None),
            (PROJ, 0x1), (PROJ, 0xF), (PAIR, 'rotate')]
    for kind, option in plan:
        job = new_job(kind, 5, 1)
        job['first_write'] = len(writes)
        if kind == PAIR:
            pair_job(rng, memory, job, writes, option)
        elif kind == GAIN:
            gain_job(memory, job)
        elif kind == UNIT:
            unit_job(rng, memory, lane, job, writes)
        else:
            proj_job(rng, memory, lane, job, writes, option)
            job['load_v'] = 0
            job['store'], job['layer'] = lane.slot
        job['write_count'] = len(writes) - job['first_write']
        jobs.append(job)


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        handle.write('// generated by tests/unit/lane/gen_vectors.py from model/rla_model.py\n')
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def main(argv):
    if len(argv) != 4 or argv[1] not in ('mixed', 'pairs', 'scale', 'timing'):
        print(__doc__)
        return 2
    suite, seed, out_dir = argv[1], int(argv[2]), argv[3]
    rng = random.Random(seed)
    memory = Memory()
    jobs = []
    writes = []
    if suite == 'mixed':
        mixed_suite(rng, memory, jobs, writes)
    elif suite == 'pairs':
        pairs_suite(rng, memory, jobs, writes)
    elif suite == 'scale':
        scale_suite(rng, memory, jobs, writes)
    else:
        timing_suite(rng, memory, jobs, writes)

    os.makedirs(out_dir, exist_ok=True)
    write_hex(os.path.join(out_dir, 'mem_init.hex'),
              [word for target in memory.initial for word in target], 16)
    write_hex(os.path.join(out_dir, 'mem_final.hex'),
              [word for target in memory.words for word in target], 16)
    write_hex(os.path.join(out_dir, 'jobs.hex'), [job_record(job) for job in jobs], 72)
    write_hex(os.path.join(out_dir, 'writes.hex'),
              [(target << 72) | (addr << 64) | data for target, addr, data in writes], 20)
    write_hex(os.path.join(out_dir, 'count.hex'), [len(jobs)], 8)

    counts = [sum(1 for job in jobs if job['kind'] == kind) for kind in range(4)]
    rotated = sum(job['rotated'] for job in jobs if job['kind'] == PAIR)
    print('%s seed %d: %d jobs (PAIR %d, %d rotated; GAIN %d; UNIT %d; PROJ %d), %d writes'
          % (suite, seed, len(jobs), counts[PAIR], rotated, counts[GAIN], counts[UNIT],
             counts[PROJ], len(writes)))
    print('  reached: ' + ', '.join('%s %d' % (name, COVER[name]) for name in sorted(COVER)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
