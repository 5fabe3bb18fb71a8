.. ==========================================================================
.. specification.rst  trakai_rla design specification
.. ==========================================================================

=====================================
trakai_rla rank and layer allocator
=====================================

1 Design
========

trakai_rla allocates ranks and layers for one 100 MHz carrier of a
massive-MIMO baseband chip. For each subband group it takes the channel
matrices of up to 16 users, finds each user's eigenmodes by one-sided
Jacobi, and picks up to 16 layers greedily while water-filling a
programmed power budget. The layer list and one orthonormal basis vector
per layer go to the precoder. The block is one flat level, ``trakai_rla``,
in ASAP7 at 1,150 MHz, with 16 column banks and 2 basis stores in SRAM.
Releases 1.x ran the same block at 1.0 GHz; section 8 gives the 1,150 MHz
grade and what it changes.

A group passes through three overlapped stages. Ingest loads group g+1
into the idle half of every column bank while the lanes work on group g
in the other half, and the output unit drains group g-1 from one basis
store while group g fills the other. The compute stage alone sets the
throughput, and it must finish a group in at most 48,000 cycles at the
sweep cap.

Every result is defined bit-exactly by section 2. The order of the
arithmetic is fixed there and not by the schedule, so the outputs are the
same whatever the lane timing, and the reference model
(``model/rla_model.py``) computes them sequentially.

The ports, registers and stream formats are specified in the interface
specification (``doc/interface.rst``). This document covers the function,
the units and their interfaces, the memories, clocks, resets and modes.

Two revisions of the block are specified. Revision 1 is the RTL of
releases 1.0 and 1.1. Revision 2 adds the sticky bit ``STATUS.SWEEP_CAP``
(section 2.3), and its ``CAPABILITY`` register reads 2 in the revision
field, bits 31:24, where revision 1 reads 1. Everything else is the same
in both. Release 1.2 made revision 2 as a metal-only change of the 1.1
layout. From release 2.0 on, the sources are those of revision 2, and the
1,150 MHz grade is a new layout of them.

2 Algorithm and number formats
==============================

All quantities are integers. ``>>>`` is an arithmetic (floor) right
shift, ``satN(x)`` clamps x to the N-bit two's complement range, and
``isqrt(x)`` is the floor of the square root. A complex sample has a
16-bit signed real part (I) and a 16-bit signed imaginary part (Q).

2.1 Ingest and whitening
------------------------

Each user arrives as one header beat that carries its noise level N
(16 bits, unsigned), followed by 32 data beats of 4 samples each. The
framing is given in the interface specification, section 3. When the
header beat is accepted, ingest derives the user's weight:

.. code-block:: text

   n   = max(N, 1)
   t   = isqrt(n << 16)                  16 bits, t in [256, 65535]
   r_u = floor(2^24 / t)                 17 bits, r_u in [256, 65536]

Every I and Q value x of that user's data beats is then whitened and
shifted by the group's input shift S (0 to 7) before it is stored:

.. code-block:: text

   x_w = sat16((x * r_u + 2^(15+S)) >>> (16+S))

so x_w is about x / sqrt(N) / 2^S. The noise level is the noise power per
complex sample, in squared input LSBs. After whitening every gain below is
a gain-to-noise ratio, divided by 4^S, and ranking, water-filling and the
stop test all use that one figure.

The shift keeps the sweeps in range. With n * 4^S >= 16 for every user of
a group, ``|x_w|`` is at most 8,193, and since a rotation keeps the energy of
each beam port across a user's four columns, no rotated sample exceeds
23,200 and nothing below saturates, whatever the samples. S = 2 meets the
rule for any noise level. The rule, and the loss of resolution that a
larger S brings to weak users, are given to software in the interface
specification, section 2.

2.2 Column bank layout
----------------------

User u owns column bank u. A bank word holds two complex samples: sample
0 in bits 31:0 and sample 1 in bits 63:32, each with I in the low 16 bits
and Q in the high 16 bits. Bank word address bit 6 is the half, bits 5:4
the column c (the receive antenna, later the user's eigenmode candidate)
and bits 3:0 the word w. Word w of column c holds beam ports 2w and 2w+1.

.. code-block:: text

   address = {half, c[1:0], w[3:0]}      7 bits

A column is therefore a vector of 32 complex samples, and one-sided
Jacobi orthogonalizes the four columns of each user.

2.3 Jacobi sweeps
-----------------

A sweep visits the six column pairs of a user in the fixed order
(0,1) (2,3) (0,2) (1,3) (0,3) (1,2). The first index is column a and the
second column b. A pair job starts only after every earlier pair job of
the same user that shares a column with it has finished, so (0,1) and
(2,3) may run at once and every other pair waits for its predecessors.
Users are independent.

A pair job either rotates its two columns or is skipped (section 2.4). A
user has converged after a sweep in which all six pairs were skipped, and
it stops after six sweeps in any case. Sweep k+1 starts only after sweep
k has finished, because its first pair shares a column with the last two
pairs of sweep k.

A user that ends its sixth sweep with at least one pair of that sweep
rotated stops at the sweep cap, not below the threshold. A user whose
sixth sweep skips all six pairs has converged. From revision 2 on, a stop
at the cap sets the sticky bit ``STATUS.SWEEP_CAP``, which a core reset
and a ``CLEAR`` write clear as they clear ``STATUS.FRAME_ERROR``, and a
stop on the clearing edge keeps it set (interface specification, section
2). Revision 1 has no such bit and reads 0 there.

2.4 Pair job
------------

**Read pass.** Over the 32 samples n of column a (values a_n) and column
b (values b_n):

.. code-block:: text

   alpha    = sum |a_n|^2                       37 bits, unsigned
   beta     = sum |b_n|^2                       37 bits, unsigned
   gamma_re = sum (a_re*b_re + a_im*b_im)       38 bits, signed
   gamma_im = sum (a_re*b_im - a_im*b_re)       38 bits, signed

gamma is the inner product conj(a) . b. The sums are exact.

**CORDIC.** The angle unit uses 16 iterations (i = 0 to 15) of CORDIC on
42-bit signed x and y and a 20-bit angle z, in which a full turn is 2^20
and z wraps modulo 2^20. The arctangent table and the two gain constants
are:

.. code-block:: text

   A[0..15] = 131072 77376 40884 20753 10417 5213 2607 1304
              652 326 163 81 41 20 10 5          round(atan(2^-i) * 2^20 / 2pi)
   KQ = 53961                                    round(K * 2^15), K = 1.6467602579
   CQ = 39797                                    round(2^16 / K)

Vectoring V(x0, y0) returns (x, z):

.. code-block:: text

   if x0 < 0: x = -x0, y = -y0, z = 2^19  else: x = x0, y = y0, z = 0
   for i in 0..15:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

Rotation R(x0, z0) returns (x, y), starting from y = 0:

.. code-block:: text

   x, y, z = x0, 0, z0
   for i in 0..15:
       if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
       else:      x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]

In both, the three updates of an iteration use the values from before it,
and z is read as a signed 20-bit number.

**Angle unit.** With T the group's threshold (32 bits, unsigned):

.. code-block:: text

   (M, phi) = V(gamma_re, gamma_im)              M ~ K |gamma|, phi = arg(gamma)
   skip     = (M >>> 8) < T
   D        = ((beta - alpha) * KQ) >>> 15
   (_, z2)  = V(D, 2*M)                          z2 ~ 2 theta
   theta    = z2 >>> 1                           z2 read as signed 20 bits
   if theta >  2^17: theta = theta - 2^18
   if theta < -2^17: theta = theta + 2^18
   (c, s)   = R(CQ, theta)
   if   phi >  2^18: (cp, sp) = R(-CQ, phi - 2^19)
   elif phi < -2^18: (cp, sp) = R(-CQ, phi + 2^19)
   else:             (cp, sp) = R(CQ, phi)

A skipped pair ends after the read pass and changes nothing. The
coefficients c, s, cp and sp are 18-bit signed values with 16 fraction
bits (cos theta, sin theta, cos phi, sin phi).

**Rotate pass.** Every sample pair (a_n, b_n) of the two columns is
replaced as follows, with b first turned by -phi:

.. code-block:: text

   t_re  = sat17((cp*b_re + sp*b_im + 2^15) >>> 16)
   t_im  = sat17((cp*b_im - sp*b_re + 2^15) >>> 16)
   a_re' = sat16((c*a_re - s*t_re + 2^15) >>> 16)
   a_im' = sat16((c*a_im - s*t_im + 2^15) >>> 16)
   b_re' = sat16((s*a_re + c*t_re + 2^15) >>> 16)
   b_im' = sat16((s*a_im + c*t_im + 2^15) >>> 16)

This makes the new columns orthogonal (to the precision of the
coefficients). Column b keeps the phase -phi, which is free in a singular
vector.

2.5 Column gains
----------------

When a user stops, its four column gains are read:

.. code-block:: text

   g[4u + c] = sum over the column's 32 samples of |x_n|^2     37 bits

Candidate index 4u + c names column c of user u. Users at or above the
group's user count have no candidates.

2.6 Layer selection and water-filling
-------------------------------------

The group's power budget P (32 bits, unsigned) and input shift S give
``P_eff = P << (2*S + 8)``. Layers are chosen one at a time, k = 0, 1, ...
with S_k the sum of the accepted layers' q and Q_k the largest of them.
Each candidate ranks by its gain g as section 2.8 defines it:

.. code-block:: text

   S_0 = 0, Q_0 = 0
   repeat:
       c* = the live candidate with the largest g; on a tie the lowest index
       stop if there is none, or if g[c*] = 0
       q*  = floor(2^48 / g[c*])                              49 bits
       q_m = max(q*, Q_k)
       stop if P_eff + S_k + q* <= (k+1) * q_m                (no added rate)
       accept: layer k = (user c*/4, mode c* mod 4, q_k = q*)
               S_k+1 = S_k + q*, Q_k+1 = q_m
       c* is no longer live
       normalize c* into basis slot k (section 2.7)
       stop if k = 15 (16 layers)
       project every live candidate off basis vector k (section 2.8), new g
       k = k + 1

With L layers accepted, the water level and each layer's power are:

.. code-block:: text

   mu  = floor((P_eff + S_L) / L)
   p_k = (mu - q_k) >> (2*S + 8)

The stop test accepts a layer only if the water level of the layers so far
and the new one lies above the largest of their q. A projection can raise
a live candidate's gain above that of a layer already accepted, so the
new q is not always the largest. Because P_eff + S_L > L * Q_L, mu is at
least every q_k, each power is 0 or more, and the powers add up to at most
P. A layer's power is in the unit of the power budget register. For k = 0
the stop test reads P_eff <= 0, so a zero budget gives no layers.

2.7 Normalization
-----------------

Candidate c* is written into basis slot k as v. Its column x is read as
the bank holds it, and g_x is the sum of ``|x_n|^2`` over that column (for a
scaled column the measured gain of section 2.8, before any division):

.. code-block:: text

   m   = floor((37 - bit length of g_x) / 2)       0 to 18
   s   = isqrt(g_x << 2m)                          19 bits, 2^17.5 to 2^18.5
   r_m = floor(2^35 / s)                           18 bits, unsigned
   v   = sat16((x * r_m + 2^(19-m)) >>> (20-m))    for every I and Q value

Shifting g_x into 36 or 37 bits before the root keeps 18 significant bits
in s whatever the gain, so v has 15 fraction bits and ``| |v|^2 - 1 |`` stays
below 10^-3 for every gain from 1 up. Its 16 words use the bank word
format and fill words 16k to 16k+15 of the basis store.

2.8 Projection
--------------

Every live candidate x of every user is projected off basis vector v_k.
Each projection also scales the column by 2^E, so that it enters the
projection with a norm between 2^13.5 and 2^14.5. The projection after
layer 0 takes E from the candidate's gain g_0 at the end of its sweeps
(section 2.5), and every later one from the gain g_x' that the previous
projection left, never scaling down:

.. code-block:: text

   E     = floor((29 - bit length of g_0) / 2)          -4 to 14, k = 0
   E     = max(0, floor((29 - bit length of g_x') / 2))  0 to 14, k > 0
   p_re  = sum (v_re*x_re + v_im*x_im)                  38 bits, signed
   p_im  = sum (v_re*x_im - v_im*x_re)                  38 bits, signed
   pc_re = (p_re * 2^(E+4) + 2^15) >>> 16               19 bits, 3 fraction bits
   pc_im = (p_im * 2^(E+4) + 2^15) >>> 16
   P_re  = pc_re*v_re - pc_im*v_im
   P_im  = pc_re*v_im + pc_im*v_re
   x_re' = sat16((x_re * 2^(18+E) - P_re + 2^17 - 1) >>> 18)
   x_im' = sat16((x_im * 2^(18+E) - P_im + 2^17 - 1) >>> 18)
   g_x'  = sum |x'_n|^2

The new column is written back into the bank. With F the sum of the E of
every projection the candidate has had, its gain for ranking and
water-filling is

.. code-block:: text

   g = floor(g_x' / 4^F)     F >= 0
   g = g_x' * 4^(-F)         F < 0 (F >= -4)

The gain thus stays in the unit of section 2.1, while the column keeps 14
to 15 significant bits at every projection, so the rounding of a
projection, up to about 0.6 LSB a value, stays a part in 2^11.3 of the
column however far earlier projections have shrunk it, even where every
value rounds the same way. A candidate that keeps no more than such
rounding ranks as 0. With lg(x) the base-2 logarithm of x times 4, to two
fraction bits (b the bit length of x, x >= 1):

.. code-block:: text

   lg(x) = 4*b - 8 + ((8*x) >> b)        4*(b-1) and the two bits below the leading one

a candidate ranks as 0 after a projection when

.. code-block:: text

   lg(g_x') + 82 <= lg(g_0) + 8*F        g_0 its gain at the end of its sweeps (2.5)

that is, when it keeps less than about 2^-20.5 of its gain at the end of
its sweeps (the limit lies between 2^-20.84 and 2^-20.17 by the rounding
of lg), which is what the rounding of two projections can leave. A
candidate also ranks as 0 when its gain in the unit of section 2.1 rounds
to 0. There is no other floor, and section 2.6 alone decides whether a
layer adds rate.

A candidate whose end-of-sweep column lies in the span of the end-of-sweep
columns of the accepted layers is therefore not accepted. The floor rests
on the bound above and on search, not on proof: no such candidate passed
it in the model's groups of exactly dependent users with every pair
skipped (trakai_rla verification, section 1.1), while every layer that
kept 1/750 of its norm or more in the model's tests was kept. A residual
between about 2^-10.4 and 2^-10.1 of the column's norm can fall either
side. Where the sweeps rotate a user, its end-of-sweep columns carry the
rounding of the rotations, about one LSB a value, so the columns of users
whose whitened columns are exactly dependent are no longer exactly
dependent after their sweeps. What the projections leave of such a
column is that rounding, which the selection cannot tell from a residual
of the same size (correlated users at 40 dB keep residuals of a few LSB a
value), and it can be accepted as a layer. The layer count is held
within the rank of the whitened columns only for dependent users whose
pairs are all skipped.

Every basis vector keeps the norm of section 2.7. How orthogonal the
basis vectors of one group are depends on the condition number of the
accepted columns. Let kappa_k be the ratio of the largest to the smallest
singular value of the columns of layers 0 to k as the end of their sweeps
left them (section 2.5), each scaled to unit norm. Within the rule for S
of the interface specification:

.. list-table:: Orthogonality of basis vectors, j < k
   :header-rows: 1

   * - Columns of layers 0 to k
     - ``|<v_j, v_k>|`` in units of 2^30
   * - kappa_k <= 18
     - at most 0.01
   * - any kappa_k
     - at most 2^-10 + 2^-11 * kappa_k

The projections form a modified Gram-Schmidt orthogonalization in words
of 14 to 15 significant bits, whose loss of orthogonality follows the
unit roundoff times the condition number. Each projection leaves up to a
few LSB of a column along the vector it projected off. Once later
projections have shrunk the column, that residue is larger beside it, and
a basis vector tilted so passes its tilt on to every column later
projected off it. A layer that kept the share R of its norm until it was
accepted gives kappa_k of at least 1/R, but kappa_k can be far larger
while every layer keeps a moderate share. Sixteen users on the columns of
a Kahan matrix, each keeping 1/100 or more of its norm, reach kappa of
about 25,000 and ``|<v_j, v_k>|`` of 0.075, and with shares over 1/5 reach
kappa of 870 and 0.0101. The model's 150 groups of users with independent
random channels stay under kappa of 4. The figures are at least twice the
largest that the model's random, searched and Kahan groups reached
(trakai_rla verification, section 1.1), and are not a proof. Columns that
are exactly dependent have no finite kappa, and their vectors need not be
orthogonal at all.

Since ``|pc|`` never exceeds the column's scaled norm times 8, pc fits its 19
bits and nothing saturates.
Candidates that are no longer live are left alone.

2.9 Output
----------

The output unit sends the group's layer list (user, mode, power of each
layer, in layer order) and the basis vector of each layer, in the frame
format of the interface specification, section 4.

3 Throughput
============

The budget below is for four lanes at the sweep cap: 16 users, six sweeps,
every pair rotated, 16 layers. Port cycles are single-port bank cycles.

.. list-table:: Cycle budget of one group at the sweep cap
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - Rotation
     - 576 pair jobs of about 190 cycles (32-cycle read pass, angle unit,
       64-cycle rotate pass, latency) over 4 lanes
     - 27,400
   * - Gains
     - 16 jobs of 64 reads over 4 lanes
     - 300
   * - Projection
     - about 890 candidates of about 60 cycles over 4 lanes
     - 13,400
   * - Selection and normalization
     - 16 layers of about 110 cycles (search, divide, normalize)
     - 1,800
   * - Total
     -
     - 42,900

The margin to 48,000 is about 10%. The testbench measures the
steady-state interval between group starts over back-to-back groups and
prints it as ``FIGURE group_cycles N``, with the lane count read from the
capability register as ``FIGURE lanes N``. The throughput target is
stated for four lanes, and throughput follows the lane count. With three
or four lanes the measured interval is scaled to four lanes before it is
compared with 48,000 cycles. With five lanes a group itself takes at most
48,000 cycles, and the scaled figure does not apply, because selection,
normalization and ingest do not speed up with the lane count. The
sign-off goal scales the measured interval by the lane count that the
bench reads, which holds the block's three lanes (section 3.1) to this
rule.

The table below gives the interval with four lanes as run r01 recorded
it, before ``LANES`` was set (section 3.1), and with the block's three
lanes as the bench measured it in runs r15 and r16.

.. list-table:: Measured group interval at the sweep cap (bench run workload)
   :header-rows: 1

   * - Lanes
     - Cycles a group
     - Scaled to four lanes
   * - 4 (run r01)
     - 41,164
     - 41,164
   * - 3 (runs r15 and r16)
     - 56,021
     - 42,016

3.1 Lane count
--------------

The first synthesis at four lanes gave 107,094 cells, of which each lane
takes about 20,500 (eight registered multipliers, the angle unit and the
1,024-bit basis-vector buffer). Three lanes give 87,199 cells, the value
of the accepted range nearest the planned 50,000, so ``LANES`` is 3. The
compute stage then takes about 56,000 cycles a group (section 3), 8.9
groups in a 0.5 ms slot at 1.0 GHz, and throughput follows the lane count as the requirements allow.

4 Units and their interfaces
============================

4.1 Units
---------

Each unit is a module in ``rtl/``, one module per file.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
   * - ``trakai_rla``
     - Top level: port registers, reset pipelines, unit instances
   * - ``reset_pipe``
     - Two-stage synchronous reset pipeline of one clock domain
   * - ``csr``
     - AXI4-Lite slave and configuration registers on ``cfg_clk``
   * - ``ingest``
     - Channel stream, whitening, bank bursts, group context
   * - ``dispatcher``
     - Sweep and pair state, job issue to the lanes, group sequencing,
       stops at the sweep cap
   * - ``selector``
     - Column exponents, candidate search, water-filling, normalization factor,
       layer lists
   * - ``lane``
     - Complex multiply-accumulate, angle unit, rotation and projection
       datapath, basis-vector buffer (``LANES`` copies)
   * - ``xbar``
     - Bank allocator, request routing, return network
   * - ``core_status``
     - ``GROUPS`` counter, sticky ``STATUS`` bits, the ``CLEAR`` pulse in
       the ``clk`` domain
   * - ``bank_port``
     - Clock gate, request register, SRAM wrapper and read register of one
       column bank
   * - ``basis_port``
     - The same for one basis store, with the output unit's read port
   * - ``output_unit``
     - Layer list and vectors onto the output stream
   * - ``ram_bank``, ``ram_basis``
     - Wrappers of the SRAM macros
   * - ``clock_gate``
     - Wrapper of the integrated clock gate cell

The parameter ``LANES`` (3 to 5) sets the lane count. Requesters on the
crossbar are numbered 0 to ``LANES``-1 for the lanes and 7 for ingest.

4.2 Requests and bank locks
---------------------------

Every requester drives one request bus of 79 wires into the crossbar, and
one lock interface.

.. list-table:: Request bus of one requester
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``req_valid``
     - 1
     - A request is present in this cycle
   * - ``req_we``
     - 1
     - 1 for a write, 0 for a read
   * - ``req_target``
     - 5
     - 0 to 15: column bank; 16, 17: basis store 0, 1
   * - ``req_addr``
     - 8
     - Word address (bit 7 is 0 for a bank)
   * - ``req_wdata``
     - 64
     - Write data

.. list-table:: Lock interface of one requester
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``lock_req``
     - to crossbar
     - Held high while the requester wants or owns ``lock_target``
   * - ``lock_target``
     - to crossbar
     - 5 bits, stable while ``lock_req`` is high
   * - ``lock_gnt``
     - from crossbar
     - Registered; high in every cycle in which the requester owns the
       target

A requester raises ``lock_req`` and waits for ``lock_gnt``. Its request
register may hold requests to the target from the cycle after the first
cycle in which ``lock_gnt`` is high. It drops ``lock_req`` in the same
cycle in which its last request stands in the request register, and
issues no further request to that target. The allocator clears the
ownership at the end of that cycle, so the last request is still taken,
and may grant the target to another requester from the next cycle. A
target takes a request only from its owner and only when ``req_target``
matches. Among requesters that ask for a free target in the same cycle,
ingest wins, then the lowest lane number.

4.3 Read latency and returns
----------------------------

The read pipeline is the same for every bank and both basis stores.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Module
   * - 0
     - request register
     - requester
   * - 1
     - ``bank_req`` (valid, write, address, data, 3-bit tag)
     - ``bank_port``
   * - 2
     - SRAM array
     - SRAM macro
   * - 3
     - ``bank_rd`` (valid, tag, data)
     - ``bank_port``
   * - 4
     - ``ret`` of each lane
     - ``xbar``
   * - 5
     - lane input register
     - ``lane``

A request in a lane's request register in the cycle after edge E returns
its data into the lane's input register at edge E+5, for every bank and
basis store, whatever happens to the lock meanwhile. The return network
selects by the tag carried with the data and never by the current owner.
Each lane issues at most one request a cycle, so no two returns for one
lane meet in a cycle. The crossbar's return to lane l is ``ret_valid`` and
``ret_data[63:0]``.

4.4 Lane jobs
-------------

The dispatcher hands a lane one job at a time with a valid and ready
handshake. A lane reports the end of every job by a result record, also
with a valid and ready handshake. The result is taken by the dispatcher
and the selector together, one lane per cycle.

.. list-table:: Job fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``job_kind``
     - 2
     - 0 PAIR, 1 GAIN, 2 UNIT, 3 PROJ
   * - ``job_user``
     - 4
     - User, and so column bank
   * - ``job_half``
     - 1
     - Bank half of the group
   * - ``job_col_a``, ``job_col_b``
     - 2, 2
     - PAIR: the two columns; UNIT: ``job_col_a`` is the candidate
   * - ``job_mask``
     - 4
     - PROJ: live candidates of the user
   * - ``job_store``, ``job_layer``
     - 1, 4
     - UNIT: destination slot; PROJ: source slot of the basis vector
   * - ``job_load_v``
     - 1
     - PROJ: load the basis vector into the lane's buffer first
   * - ``job_scale``, ``job_scale_shift``
     - 18, 5
     - UNIT: r_m and 20 - m of section 2.7
   * - ``job_exponent``
     - 4 x 5
     - PROJ: E of each column (section 2.8), 0 after every layer but 0

.. list-table:: Result fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``res_kind``, ``res_user``
     - 2, 4
     - The finished job
   * - ``res_rotated``
     - 1
     - PAIR: the pair was rotated
   * - ``res_mask``
     - 4
     - GAIN and PROJ: which gains are new
   * - ``res_gain0`` .. ``res_gain3``
     - 4 x 37
     - New gains of columns 0 to 3

The group's threshold is an input of every lane. A lane copies the vector
that a UNIT job writes into its own buffer, so a later PROJ job on the
same slot needs no load. A GAIN job reads all four columns, a PROJ job
reads and rewrites the masked columns only.

4.5 Group sequencing
--------------------

Each bank half and each basis store belongs to one group at a time.
Groups alternate between the halves and between the stores.

.. list-table:: Signals between the stages
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``load_done``, ``load_half``
     - ingest, dispatcher
     - A group is complete in that half (one-cycle pulse)
   * - ``comp_done``, ``comp_half``
     - dispatcher, ingest
     - The compute stage has finished with that half (one-cycle pulse)
   * - ``ctx_*[half]``
     - ingest, dispatcher and selector
     - Group context: user count (1 to 16), shift, threshold, power budget
   * - ``list_done``, ``list_store``
     - selector, output
     - A layer list and its basis store are ready to drain
   * - ``drain_done``, ``drain_store``
     - output, selector
     - The store and its list are free again
   * - ``store_drain[1:0]``
     - selector, crossbar
     - The store's SRAM port belongs to the output unit
   * - ``sweep_cap``
     - dispatcher, core status
     - From revision 2 on: the result that ends a user's sixth sweep is
       taken, and a pair of that sweep was rotated (one-cycle pulse)

The selector does not keep a table of 64 gains. Every live candidate
gets a new gain in each round of lane results (the gain jobs, then each
layer's projection jobs), so it keeps the running largest gain of the
round, with the lowest index winning a tie, which selects exactly as
section 2.6 states. It builds one layer list and copies it to the list
of the draining store once that store's previous group has drained. The
UNIT job of a layer may be issued before the stop test is decided; if the
layer is then refused, its basis slot has been written but the list never
names it.

The context is written by ingest when a group's first beat is accepted
(shift, threshold, power budget from the configuration registers) and
when its last beat is accepted (user count), into the entry of the half
that the group fills. It is read by the compute stage from the entry of
the half that it works on.

5 Memories
==========

Every macro is a single-port SRAM of the ASAP7 platform, instantiated only
in its wrapper. Their views are abstract models with a typical corner
only, so every timing and power figure that rests on them is an estimate.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Contents
   * - bank 0 to 15
     - ``fakeram7_128x64``
     - 16
     - 16.72 x 21.60
     - One user, two halves of four 16-word columns
   * - basis 0, 1
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.00
     - 16 basis vectors of 16 words, one group

The project's behavioural model of each macro (``tb/models/``) registers
the read data one cycle after the address, with ``ce_in`` low holding the
output and ``we_in`` writing the whole word. While ``test_mode`` is high
every ``ce_in`` is held low.

Every SRAM input has a 50 ps hold requirement at every corner. Each bank's
clock gate drives the SRAM clock pin directly, and the ``bank_req``
registers hang below the gate on the clock tree, so the SRAM is clocked
ahead of them (section 6.5).

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.869 ns
     - everything but the AXI4-Lite slave
   * - ``cfg_clk``
     - ``cfg_clk``
     - 1.738 ns
     - AXI4-Lite slave and configuration registers

``cfg_clk`` is made by the chip's clock divider from ``clk`` and rises
with every second rising edge of ``clk``. The skew between the two ports
must not exceed 25 ps at the block boundary, and that skew is added to
the uncertainty of every path between the domains. Paths between the
domains are single-cycle at 0.869 ns. A signal from ``clk`` to ``cfg_clk``
is a level or is held for at least two ``clk`` cycles, and a ``cfg_clk``
pulse becomes one ``clk`` cycle through an edge detector.

6.2 Resets
----------

Each domain has a synchronous active-low reset (``rst_n``, ``cfg_rst_n``)
that passes through two register stages. Port handshake registers reset
from the first stage and the rest of the domain from the second, so a
ready or valid output is low in every cycle in which the logic behind it
is in reset. While a domain's reset is active, every clock gate of that
domain is enabled so that the gated registers are cleared. No register has
an asynchronous reset. The effect of each reset alone and its minimum
length are given in the interface specification, section 5.

6.3 Modes
---------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.869 ns, ``cfg_clk`` 1.738 ns
   * - ``shift``
     - 1
     - 1
     - one 10 ns test clock on both clock ports
   * - ``capture``
     - 0
     - 1
     - ``clk`` 0.869 ns, ``cfg_clk`` 1.738 ns

Full scan uses eight chains of about equal length, stitched by placement,
with a lockup latch wherever a chain passes from one clock tree to the
other. The clock gates' test enable is ``scan_en``.

6.4 Clock trees
---------------

The clock trees are built by the layout flow from the period and the
budgets of the constraints. ``clk`` is 869 ps with 30 ps of setup and
8 ps of hold uncertainty, so the tree builder is allowed 3% of the period
(26 ps) of skew, which it may spend on setup. Sinks are clustered by 24 to
a leaf buffer within 40 um, for which the tree builder reported a largest
slew at a register of 33 ps at SS. The tree uses BUFx12, BUFx12f and BUFx16f buffers with a
BUFx16f root, and its wires are estimated on M5, where the router places
them. Clock gates are not copied, because the SRAM clocks hang on them.
The table below gives the trees of the signed-off layout, measured with
extracted parasitics by the project's own clock report (``make
check-clock-tree``). Insertion delay is the clock arrival at the
registers' clock pins from the port, without derates.

.. list-table:: Clock trees (run r10, commit 41ff990)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Buffers
     - Levels
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 15,506
     - 1,103
     - 8
     - 304.2 / 319.9 / 356.7
     - 52.5
   * - ``clk``
     - FF
     - 15,506
     - 1,103
     - 8
     - 187.2 / 198.1 / 222.1
     - 35.0
   * - ``cfg_clk``
     - SS
     - 163
     - 28
     - 18
     - 318.6 / 319.5 / 320.1
     - 1.5
   * - ``cfg_clk``
     - FF
     - 163
     - 28
     - 18
     - 192.9 / 193.7 / 194.4
     - 1.5

``clk`` reaches 15,506 registers through 75 clock gates, 51 of them the
unit gates of release 2.1 (section 8.6). Its latest registers are the 73
request registers of each column bank, which hang below the gate that
stands at the bank's SRAM clock pin (section 6.5).

``cfg_clk`` reaches 163 registers through 28 buffers in 18 levels, 16 of
them at its root (run r10). Both
clocks arrive at the block's ports together, and every path between the
domains is timed as a single-cycle path whose port budget counts from the
mean register arrival of each clock. A difference of mean arrivals would
therefore be paid as skew by every crossing. The buffers at the
``cfg_clk`` root (a chain, and a port buffer chosen by the ECO stage,
BUFx6f in run r10) bring its mean arrival to within 0.4 ps of that of
``clk`` at SS and 4.4 ps at FF by this report, and 1.9 and 2.8 ps by the
sign-off command's own figures (run r10). The tree stage builds the chain on the
placement estimate, which in run r04 read the ``clk`` tree about 7 ps long
and the chain about 9 ps short against the extracted layout, so it aims
16 ps under the estimated ``clk`` arrival. That bias did not hold on the
first layout of release 1.1, where the extraction read ``clk`` 3.8 ps long
and the chain 6.9 ps short, and ``cfg_clk`` arrived 9.1 ps early at SS.
The ECO stage on the routed layout therefore aims the chain again with
the sign-off extraction of both trees, which rests on no estimate. It
tries the chain as built and one buffer longer (or shorter where
``cfg_clk`` comes late), each with every buffer size at the port no wider
than the chain's, and keeps the pair that leaves the smallest gap between
the mean arrivals at SS.

6.5 SRAM clocks
---------------

Each SRAM is clocked by its bank's clock gate and must see its inputs
stable for 50 ps after its clock edge, plus the 8 ps hold uncertainty.
The fastest request path, from the clock of a ``bank_req`` register
through its QN output and one inverter to the SRAM pin, takes about 38 ps
at FF with the early derate. The SRAM clock must therefore lead the
``bank_req`` registers by at least 20 ps at FF, or the SRAM inputs need
hold cells. The lead is taken from the setup of the same paths at SS,
whose worst slack into a bank (request registers and SRAM inputs) is
125.8 ps (bank 15) in the layout of run r10 with the lead included.

The lead is built into the tree. The SRAM clock pin is connected straight
to the output of its bank's clock gate, and the gate stands beside the
pin, fixed there while the tree is built. The ``bank_req`` registers hang
below the gate on the root and leaf buffers that the tree builder adds.
The SRAM clock pins are taken off the tree while it is built and connected
to their gates afterwards, so that the tree builder does not balance them
with the registers. The table below gives the lead, the mean arrival of
the driving registers less the arrival at the SRAM clock pin, over the 16
column banks and the two basis stores.

.. list-table:: SRAM clock lead (run r10, commit 41ff990)
   :header-rows: 1

   * - Macros
     - Lead at SS (ps)
     - Lead at FF (ps)
     - Hold cells on SRAM inputs
   * - Banks 0 to 3 and 12 to 15 (the outer quads)
     - 102.7 to 113.9
     - 61.2 to 71.4
     - 0
   * - Banks 4 to 11 (the inner quads)
     - 71.3 to 112.7
     - 40.5 to 69.1
     - 0
   * - Basis stores
     - 64.9 to 66.3
     - 36.2 to 38.7
     - 0 and 0

Each basis store is also read by the output unit's drain registers and a
selector register, 11 of its 85 driving registers, which sit on the
ungated tree and lead the SRAM clock by only 18.3 to 19.7 ps at FF in
run r10 (19.9 to 21.5 ps in run r09; 10 to 12 ps in run r05, when the
basis stores' inputs carried hold cells; in run r10 they carry none).

The rule holds for each driving register, not for their mean: every
register that drives an SRAM input must be clocked at least 20 ps after
the SRAM's clock pin at FF, or each of its paths into the SRAM must carry
a hold cell. The own check ``check-clock-tree`` judges it so. Judged so,
the L's layout of release 2.1 (run r11) fell short in 13 register and
store pairs: seven registers of the output unit's drain
(``drain_rd_valid`` and ``drain_rd_addr`` bits 1, 2 and 4 to 7), each of
which reads both stores, led by 18.28 to 19.98 ps. Both levels therefore
add the hold cells of section 9.6 once the tree is built: every SRAM
input with a driving register that leads by less than 45 ps at SS gets a
buffer right before its pin.

7 Floorplan
===========

7.1 Outline
-----------

The outline is an L in a 3:2 bounding box, with the northeast 40% of the
width by 45% of the height cut out for the fronthaul interface's block. Its
area is set so that standard cells and macros fill 52% of the L. The L is
0.82 W H with W = 1.5 H.

.. list-table:: Outline derivation (synthesis at three lanes)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cell area
     - 12,400 um2
   * - Macro area (16 x 16.72 x 21.60 + 2 x 16.72 x 42.00)
     - 7,183 um2
   * - L area at 52%
     - 37,660 um2
   * - Height, sqrt(37,660 / 1.23)
     - 175.0 um, 175.23 um on the row grid
   * - Width, 1.5 H
     - 262.872 um on the site grid
   * - Notch, from (157.734, 96.390)
     - 105.138 x 78.840 um
   * - L area and utilization at the floorplan
     - 37,774 um2, 51.8%; 57.0% with the arithmetic of section 2 (run
       r17)

The notch carries no rows, cells, pins, signal wires or supply straps.

7.2 RTL freeze
--------------

The RTL is frozen with the figures below. The outline is fixed from then
on, and a later RTL change needs a reason from a report, a review row or a
failing test.

.. list-table:: Frozen figures
   :header-rows: 1

   * - Figure
     - Value
   * - ``LANES``
     - 3
   * - Synthesized cells
     - 87,181
   * - Bounding box
     - 262.872 x 175.230 um, 46,063 um2
   * - L area
     - 37,774 um2
   * - Utilization of the L at the floorplan
     - 51.8%

7.3 Placement
-------------

The data enter on the west edge, are processed by the lanes and leave on
the south edge. The banks form four quads of 2 x 2, each quad's two
columns facing a shared vertical pin channel that holds only the banks'
``bank_req`` registers, clock gates and hold cells. Two quads stand along
the north edge of the west leg and two along the south leg under the
notch, with their channels opening toward the lanes near the inner
corner. The two basis stores form a facing pair near the south edge
between the lanes and the output unit. Macros are R0 or MY only, so their
pins stay on a vertical edge facing the channel on M4.

Standard cells are placed by the timing-driven placer without regions.
The table below gives where each unit came to lie in run r05 (commit
a67d2e4), as the project's unit report (``make unit-report``) measures
it. Registers carry their unit in their names, and every gate takes the
unit of most of its neighbours.

.. list-table:: Units in the signed-off layout (run r05)
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid (um)
     - Place
   * - Ingest
     - 7,767
     - 26, 140
     - Northwest corner, beside the channel stream's pins on the west edge
   * - Configuration slave and reset pipelines
     - 1,177
     - 9, 110
     - West edge, beside their pins
   * - Dispatcher and selector
     - 12,136
     - 29, 81 and 24, 49
     - A band along the west edge, south of ingest
   * - Lane 2
     - 20,143
     - 82, 111
     - Under the north quads
   * - Lane 1
     - 19,583
     - 76, 40
     - Southwest of the west leg
   * - Lane 0
     - 20,349
     - 181, 73
     - South leg, between the south quads and the notch
   * - Crossbar allocator
     - 1,415
     - 140, 59
     - Near the inner corner
   * - Output unit
     - 1,396
     - 84, 6
     - Along the south edge, beside its pins

The placement has no measurable cost in timing. The worst setup paths at
SS start and end inside one lane (lane 0 +19.6 ps, lane 1 +24.5 ps, lane 2
+31.0 ps), with spans of 14 to 24 um and under 1% of their delay in wires.
The nearest path between two units, from the dispatcher's threshold
register to lane 1, has +47.4 ps and is set by about 20 levels of compare
logic rather than its 84 um span. Paths from the lanes to the banks have
+248 ps or more. Wire inside one unit is 73.5% of the 743,861 um of signal
and clock wire, wire between two units 17.3% and wire across three or more
4.0%. The largest share between units, 8.1%, runs among the bank quads
and the basis stores, whose request and return multiplexers count with the
banks they serve, and follows from where the macros stand. Wire between
the lanes and the banks is 2.5%.

The dispatcher and selector lie in the west band because most of their
wires run to each other (4,491 um), to output (1,291 um) and to ingest
(1,418 um), and little to the lanes (1,965 um between two units and
2,737 um on nets that also reach several lanes). Lane 0 is
stretched along the south leg under the notch and holds 14% of all wire
against 12% for lane 1, with no cost in slack beyond its 5 ps against
lane 1.

7.4 Power grid
--------------

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on every row
     - 0.018
     - 0.54
   * - M5
     - Straps, also over the SRAMs' M4 supply pins
     - 0.120
     - 5.4
   * - M6
     - Straps
     - 0.288
     - 5.4
   * - M7
     - Straps
     - 0.544
     - 10.8
   * - M8, M9
     - Straps, the block's supply pins
     - 1.600
     - 5.4

The chip feeds the block from bumps in rows 50 um apart (at y = 25, 75
and 125 um), each bump over every second M9 strap of its rail in a 21.6 um
strap grid, and the static drop limit of 3% per rail is stated at the
specification's SRAM powers of 1.5 mW for each column bank and 2.5 mW for
each basis store at 1 GHz. The north quads stand beyond the last bump row,
so their 12 mW is carried up to 44 um along the straps. With M8 and
M9 at a 21.6 um pitch, the layout of run r02 dropped 3.71% on VDD and
4.29% on VSS at bank 6 under these powers. About 5 mV of that lay in the
via stack under a bump and the rest across the straps between the last
bump row and the bank.

M8 and M9 carry power alone, so their strap pairs stand at 5.4 um, the
closest pitch at which 1.6 um straps keep the 1.0 um spacing of wide metal
on these layers, and every bump still lands on a strap of its own rail.
The lower layers are unchanged, since M5 to M7 also carry signals. Run r05
(commit a67d2e4) dropped 1.57% (11.0 mV of 0.7 V) at the worst point of
either rail, with a block power of 69.5 mW, of which the 18 SRAMs take
37.0 mW at the specified powers. At the 1,150 MHz grade (section 8.2),
run r10 (commit 41ff990) dropped 1.38% (9.68 mV) on VDD at bank 15 and
1.81% (12.6 mV) on VSS at bank 6, with a block power of 72.8 mW, of which
the SRAMs take 42.3 mW. Signals use M1 to M7 between the straps.

7.5 Port buffers
----------------

Every port has one buffer, which stands beside its pin just inside the
core. The flow inserts these buffers before global placement, and the
placer then pulls each towards the logic that it serves. In release 1.0
that left up to 60 um of wire between a ``chan_tdata`` pin and its buffer,
and the scan stitch, which placed each ``scan_in`` buffer at its chain's
first flop, left up to 107 um. The chip saw that wire as 12 to 15 fF of
input load, and the timing models, which lump it into the pin, read input
hold up to 6.5 ps optimistic. After global placement every buffer that is
the only cell on a port's net is moved back to its pin (378 buffers, 19 um
on average), and the legalizer gives it a site there.

7.6 Spare cells
---------------

Spare cells allow a logic fix after the base layers are made, by changing
metal and vias alone. They stand in groups of 13 cells, each group in two
rows, on a grid of 20 um over the rows of the L. The table below gives the
content of one group.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - TIELOx1
     - 1
     - Ties the group's inputs. A fix may take its output as a constant 0
   * - TIEHIx1
     - 1
     - Constant 1
   * - INVx2
     - 2
     - Inversion, the select inverter of a multiplexer, or a delay
   * - BUFx2
     - 1
     - Buffering a long fix wire, or hold delay
   * - NAND2x1, NOR2x1
     - 1 each
     - Gating of either polarity
   * - AND2x2, OR2x2
     - 1 each
     - Gating of either polarity without an inverter, as in most of the
       synthesized enables
   * - AOI21x1, OAI21x1
     - 1 each
     - A gated term added to or removed from an enable or a next-state
       function
   * - AO22x1
     - 1
     - A 2:1 multiplexer with one of the inverters, since the kit has no
       multiplexer cell
   * - SDFHx1
     - 1
     - A register, of the scan flop type that every register of the block
       uses

The mix follows the fixes that this design would need. Its control is
enables and small state machines (bank locks, the group sequencer, the
configuration slave), where a fix adds or drops a term of an enable, a
pipeline stage of a flag, or a select between two values. The datapaths
are adders and multipliers, whose faults no handful of gates mends.

Every input of a group is tied to the group's TIELO, the flop's clock,
data, scan input and scan enable too, and every output is left open. A
spare flop is therefore never clocked and stands on no scan chain. Cells
are named by their grid cell and role (``spare_c04_r07_nand2``, and the
tie net ``spare_c04_r07_tie``). The gates and the tie net are marked so
that repair and the tree builder leave them alone. The flop is not marked,
because the tree builder stops at a marked flop.

The pitch comes from the detour that a fix may cost at 1 GHz. A fix takes
the signal to the spare and back, so a spare at a Manhattan distance d
adds two wires of length d. With the platform's signal wire of
0.0323 kOhm/um and 0.173 fF/um, driven by a BUFx2 or INVx2 of about
2.55 kOhm at SS (the slope of its delay table), each wire costs
0.44 ps/um x d + 0.0028 ps/um2 x d^2. A detour of 20 ps at SS, which is
the block's worst setup slack in release 1.0, allows d = 20 um, and a
square grid of 20 um leaves no point further than 20 um from a grid point.
A group stands at the centre of its grid cell, or, where that centre lies
on an SRAM, its halo or the notch, at the nearest point of the cell that
has rows, so the channels between the SRAMs get groups too. The layout
check reports the farthest point of the rows from a group, which is 24.5 um
at the edge of the north quads in run r07 (about 24 ps of detour).

The groups are added after global placement and before legalization, and
the layout check counts them whole at placement, after the clock tree and
in the final layout. The 83 groups hold 1,079 cells, 1.1% of the placed
cells.

8 The 1,150 MHz grade
=====================

Three lanes take about 56,000 cycles for a group at the sweep cap
(section 3), which is 56 us at 1.0 GHz and 8.9 groups in a 0.5 ms slot. The chip
needs ten groups a slot for each carrier without the area of a fourth
lane, so release 2.0 runs the same RTL (revision 2) at 1,150 MHz. It is a
new layout from synthesis on, and drops into the place of the 1.x layout
in the chip.

8.1 Clocks and budgets
----------------------

The clocks and budgets below replace those of the 1.0 GHz grade. The
uncertainties, the 25 ps of port skew between the clocks and the shift
clock are unchanged. The port budgets of the streams and the
configuration slave are the neighbours' paths in ns and do not scale with
the clock. The reset, test and scan ports keep half the period.

.. list-table:: Clocks and port budgets of the 1,150 MHz grade
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 1,150 MHz grade
   * - ``clk`` period
     - 1,000 ps
     - 869 ps
   * - ``cfg_clk`` period (``clk`` divided by two)
     - 2,000 ps
     - 1,738 ps
   * - ``chan_*`` input and output budget
     - 400 ps
     - 400 ps
   * - ``prec_*`` input and output budget
     - 450 ps
     - 450 ps
   * - ``cfg_*`` input and output budget
     - 1,000 ps
     - 1,000 ps
   * - Reset, test and scan ports in ``func`` and ``capture``
     - 500 ps
     - 434.5 ps
   * - Every port in ``shift`` (10 ns clock)
     - 3,000 ps
     - 3,000 ps

8.2 SRAM power
--------------

The static drop limit of 3% per rail is stated at the SRAM powers of
section 7.4 scaled with the clock and rounded up: 1.73 mW for each
``fakeram7_128x64`` and 2.88 mW for each ``fakeram_256x64``.

8.3 Throughput
--------------

The RTL, and so the cycle count of a group, is that of revision 2. A
group must take at most 50 us at the sweep cap, and its count stays
within the 48,000 cycles of section 3, scaled to four lanes with three or
four lanes and unscaled with five. The table below gives the figures of
runs r15 and r16, which are the same for both levels.

.. list-table:: Group time at the sweep cap (bench run workload)
   :header-rows: 1

   * - Figure
     - Limit
     - 1,150 MHz grade
   * - Cycles a group, 3 lanes
     -
     - 56,021
   * - Group time (cycles x 0.869 ns)
     - 50,000 ns
     - 48,682 ns
   * - Groups in a 0.5 ms slot
     - 10
     - 10.27
   * - Cycles scaled to four lanes
     - 48,000
     - 42,016

8.4 Drop-in
-----------

The outline, the pin places and order, and the M8 and M9 supply straps
are those of release 1.2, so that the LEF abstract of the block equals
1.2's. The macro places and the lower layers of the grid may change where
the paths need it. ``CAPABILITY`` keeps revision 2, and the block reads
the same at its ports in every cycle as at 1.0 GHz.

8.5 Threshold voltages
----------------------

Every cell is LVT after synthesis and placement. From the clock tree on,
setup repair may give a combinational cell its SLVT twin where a path
needs it, and may size a scan flop up. Flops, latches, clock gates, tie
cells and the clock tree stay LVT. The SLVT share must stay within 28% of
the standard cells, taps and fill not counted.


8.6 Power and clock gating
--------------------------

The block's power budget at this grade is 76 mW on the workload at TT,
the SRAMs counted at the powers of section 8.2 with their Liberty clock
power. Release 2.0 drew 80.80 mW (run r09), of which 17.4 mW in
registers: the selector, ingest, the dispatcher and the output unit
clocked every register in every cycle, though these change in under 0.3%
of the cycles of a group. From release 2.1 their registers stand behind
51 clock gates, which open only in the cycles in which the registers
load. The lanes, bank ports and basis ports keep their 24 gates.

.. list-table:: Clock gates added in release 2.1
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind them
     - What opens them
   * - Selector
     - 26
     - layer lists (fill list, one gate a fill entry, and drain list),
       list read port, search stages, running total, group context,
       list sequence numbers, live flags
     - a layer accept, a power write, a list copy, a result that reaches
       the search, a group start, a drain
   * - Square root, dividers and adder of the selector
     - 5
     - data registers
     - a start and the busy period, a valid at the stage
   * - Ingest
     - 10
     - input register, each beat-buffer entry, each context half, the
       three whitening stages
     - an accepted beat, a push into that entry, a group start, a word in
       the stage
   * - Noise weight of ingest
     - 2
     - divider data and root
     - a start and the busy period
   * - Dispatcher
     - 4
     - result record, sweep state, threshold, shared scale
     - a result taken, a pair result or group start, a unit job issue
   * - Output unit
     - 2
     - the two halves of the beat register
     - a beat filled
   * - Crossbar
     - 2
     - bank owners, drain return data
     - a lock request or release, a drain read in flight

Each gate follows the rules of sections 6.2 and 6.3: its enable is the
union of the load conditions of the registers behind it and the unit's
``rst``, and its test enable is ``scan_en``. The registers behind a gate
have no hold multiplexer, except where one gate serves an array of which
one entry loads (the sweep state of the 16 users, the fill list's users
and modes, the counts of the two stores, the live flags, and the E, sum
of E and lg(g_0) of the 64 candidates). Registers
without a reset load while the core is in reset and are not read before
their next load. No gate changes the cycle of any port or register, so
the read latency and the cycle count of a group are those of 2.0.

9 The rectangular derivative
============================

A derivative chip places the fronthaul interface's block away from the
allocator, so each instance gets a rectangular slot. The derivative is the
1,150 MHz grade of section 8 (``trakai_rla_rect``): the same RTL,
synthesized netlist, constraints, modes, port names and budgets, laid out
anew from the floorplan on. The L stays the product of the first chip and
keeps its released GDS.

9.1 Slot
--------

The slot is the chip's and is not derived here. The table below sets it
against the L.

.. list-table:: Slot of the derivative
   :header-rows: 1

   * - Figure
     - L
     - Rectangle
   * - Outline
     - L in a 262.872 x 175.230 um box
     - 217.080 x 144.720 um, 4,020 sites by 536 rows
   * - Area
     - 37,774 um2 (box 46,063 um2)
     - 31,415.8 um2
   * - Core (margin of four rows)
     - the L less 1.08 um
     - 1.080 to 216.000 x 1.080 to 143.640 um, 528 rows
   * - Cells and macros at the floorplan (run r17)
     - 21,517 um2
     - 21,517 um2
   * - Utilization of the outline at the floorplan (run r17)
     - 57.0%
     - 68.5%

The derivative takes 17% less silicon than the L and 32% less than its
box. With the cells at 70% of the core at the floorplan, the placer's
target density rises from 0.60 to 0.70.

9.2 Macro places
----------------

The banks keep the quads of section 7.3: two columns of two banks facing a
12 um pin channel (11.988 um on the site grid), the two banks of a
column 0.48 um apart and quads 1 um apart, R0 and MY
only, with a 1.5 um halo and a soft placement blockage 8 um deep in each
channel's mouth. Without the notch the crossbar's buses need not turn a
corner, so all four quads stand flush with the core's east edge, two along
the north edge and two along the south edge, and each north channel faces
a south channel across the 55 um band between the rows. The basis stores
form a facing pair west of the south quads, beside the output unit and
its pins. The table below gives the places, as flow/rect/macros.tcl writes
them from the core's corners.

.. list-table:: Macro places (lower left corners, um)
   :header-rows: 1

   * - Macros
     - x of the columns
     - y of the rows
     - Channel
   * - Banks 0 to 3 (north, west quad)
     - 124.038 (MY), 152.746
     - 122.016, 99.936
     - 140.758 to 152.746
   * - Banks 4 to 7 (north, east quad)
     - 170.532 (MY), 199.240
     - 122.016, 99.936
     - 187.252 to 199.240
   * - Banks 8 to 11 (south, west quad)
     - 124.038 (MY), 152.746
     - 23.184, 1.104
     - 140.758 to 152.746
   * - Banks 12 to 15 (south, east quad)
     - 170.532 (MY), 199.240
     - 23.184, 1.104
     - 187.252 to 199.240
   * - Basis stores 0 and 1
     - 77.544 (MY), 106.252
     - 1.104
     - 94.264 to 106.252

The centroid of the 16 banks lies at (170.0, 72.4) um, in the middle of
the band between the rows. The rest of the die west of the macros is one
free block, 124 um wide over the full height less the basis stores. The
placer puts one lane in the band, between the four channel mouths, and the
two others in the west block beside ingest, the configuration slave and
the dispatcher, which keep the west edge by their pins. The first trial
layout, with the north quads 55 um from the west edge and the south quads
flush east, left a free pocket in the northeast corner and split two
lanes across it (section 9.7).

The channels hold more than the ``bank_req`` registers, clock gates and
hold cells of section 7.3: at the derivative's density the placer also
puts part of the ``bank_rd`` registers there (418 of 1,088 in trial 2,
against 74 in the L). No placement blockage keeps them out. The
congestion check finds no gcell edge over capacity in the channels or at
their mouths, and the router leaves no marker (run r14).

9.3 Pins
--------

The pins keep the L's edges, layers, sizes and order. ``clk``, ``rst_n``,
``chan_*`` and ``cfg_*`` stand on the west edge on M4, and ``prec_*``,
``scan_*`` and ``test_mode`` on the south edge on M5. The north and east
edges carry no pins. Each interface keeps its span of the edge as a
fraction of the edge's length (``chan_*`` 0.04 to 0.50 of the west edge,
``clk`` and ``rst_n`` 0.52 to 0.58, ``cfg_*`` 0.60 to 0.96, ``scan_*``
and ``test_mode`` 0.02 to 0.12 of the south edge, ``prec_*`` 0.13 to
0.40). scripts/pin_table_rect.py moves each run of pins as a whole to its
place on the shorter edge, keeping the spacing of its pins, so every pin
stays on its track (M4 rows and M5 columns at 0.012 + 0.048 k um). The
output stream's 132 pins are drawn together to 58% of their length (36.4
to 72.0 um, 0.096 um or more apart), so that they end west of the basis
stores' halo at 76.0 um. The west edge of 144.72 um holds 234 pins on
every second M4 track in about 22 um of its length.

9.4 Power grid
--------------

The grid is the L's (section 7.4) over the rectangle: rails on M1 and M2,
straps on M5 to M7, and 1.6 um straps on M8 and M9 at a 5.4 um pitch,
which are the block's supply pins. The M5 straps cross the SRAMs' M4
supply pins. The bumps keep the L's pitch: each rail has a bump every
43.2 um along x, on the same straps as in the L, in rows at 25, 75 and
125 um. The rectangle holds five columns of each rail in all three rows,
15 bumps a rail against 16 on VDD and 15 on VSS in the L.

The strap pitch follows from the 3% static drop budget as in the L. In the
L at a 21.6 um pitch the drop was set by the north quads beyond the last
bump row, 44 um from it. In the rectangle no point lies more than 24 um
from a bump row (the south edge of the core, against the row at 25 um).
Along x the last VDD column stands at 180.48 um, so the east banks (6, 7,
14 and 15) lie up to 35.5 um beyond it, and the northeast corner of bank 7
is 60.4 um from the nearest VDD bump. A static estimate at placement, with
the SRAM powers below and 30.5 mW in the cells, gives 1.30% on VDD (west
block) and 1.12% at bank 15, where the same method gives the L 1.65% and
1.99%. The 5.4 um pitch therefore holds the 3% limit, although the
block's power is spread over 17% less area. The SRAMs are fed at
the powers of section 8.2. The figure of the layout is given in section
9.7.

9.5 Read latency distance budget
--------------------------------

The read pipeline of section 4.3 is unchanged, so every bank and basis
store returns its data five cycles after the request, with no extra stage.
Two stages cross the die. The request stage runs from a lane's request
register through the crossbar's owner selection to the bank's
``bank_req`` register in the channel. The return stage runs from the
bank's ``bank_rd`` register through the return selection to the lane's
``ret`` register. A buffered signal wire at SS costs about 0.8 ps/um: with
the wire and driver of section 7.6, 0.44 ps/um x d + 0.0028 ps/um2 x d^2
with a repeater of about 12 ps every 65 um. The longest Manhattan path
between a point of the die and a channel is 341 um, from the northwest
corner to the foot of the southeast quad's channel, which costs about
275 ps of wire. The table below gives the worst path of each stage at SS
in trial 2 at placement (placement parasitics, ideal clocks), and the
wire that its slack would still pay for.

.. list-table:: Distance budget of the crossing stages at SS (trial 2, placement)
   :header-rows: 1

   * - Stage
     - Worst path
     - Slack (ps)
     - Further wire (um)
   * - Request (lane register to ``bank_req``)
     - lane 0 ``wdata`` to bank 4
     - +223.3
     - 280
   * - Return (``bank_rd`` to ``lane_ret_data``)
     - basis store 1 ``rd_valid`` to the return of lane 0
     - +237.2
     - 295
   * - Lane input (``lane_ret_data`` to the lane)
     - return of lane 2 to its input register
     - +616.2
     - 770

The worst request path runs from the west block to the northeast quad,
about 160 um, so the request stage closes up to about 440 um of wire,
more than the die's longest path of 341 um. No bank needs a sixth cycle.
The per-bank slack table of the final layout
(scripts/bank_slack.tcl) holds the five cycles at the derivative's
extraction, with SS setup and FF hold on each stage of the request and
return paths, the return rows per lane.

9.6 Spares, scan and clocks
---------------------------

Spare groups stand on the L's 20 um grid over the rows of the rectangle
(section 7.6). A group may stand anywhere in its grid cell, where the L's
keeps within 7 um of the cell's centre, so that the basis stores'
channel, which falls between two cell centres, gets a group too. The eight scan chains are stitched by location after
global placement, with a lockup latch where a chain passes from the
``clk`` tree to the ``cfg_clk`` tree, as in the L. The clock tree is
built as in section 6.4 from ``clk`` at 75.4 um on the west edge, and the
SRAM clocks lead their driving registers as in section 6.5. Each register
that drives an SRAM input must see the SRAM clock at least 20 ps ahead at
FF, or the path needs a hold cell. The tree of trial 2 led by only 20.7
to 25.9 ps at nine banks and by 9.2 to 11.9 ps at the basis stores' drain
registers, which sit on the ungated tree. Once the tree is built, every
SRAM input with a driving register that leads by less than 45 ps at SS
(about 25 ps at FF, since the lead at FF was 0.55 to 0.60 of that at SS
in the L) therefore gets a hold cell right before its pin. These paths
have over 400 ps of setup slack.

9.7 Trial layouts
-----------------

Two floorplans were judged at placement before the layout went on.
The table below gives the worst setup slack at placement (SS, ideal
clocks, placement parasitics) for each.

.. list-table:: Trial floorplans at placement
   :header-rows: 1

   * - Trial
     - Macros
     - Worst setup (ps)
     - Total negative slack (ps)
     - What the picture showed
   * - 1
     - north quads 55 um from the west edge, south quads and basis
       stores flush east
     - -53.7 (lane 2)
     - -1,239.7
     - lanes 1 and 2 each split between the northeast pocket and the
       band
   * - 2
     - all four quads flush east, basis stores west of the south quads
     - -19.9 (lane 0)
     - -696.4
     - each lane in one piece
   * - L, run r11
     - section 7.3
     - -15.8 (lane 1)
     - -950.9
     -

Trial 2 went on to a global route with one track over on one gcell edge
(the L's had six) and routed in detail once its south pins stood on the
M5 tracks (trial 3, 0 markers). Run r14, on the floorplan of trial 2 with
the hold cells of section 9.6, the spare search of section 9.6 and the
threshold recovery of section 9.8, signed off with setup +10.1 ps and hold
+9.4 ps at 1,150 MHz, 72.37 mW, a static drop of 1.27% on VDD (bank 15)
and 1.01% on VSS (bank 11), and 684,489 um of wire against the L's
764,605 um. The trials are recorded in run record r13 and the sign-off in
r14. Run r17 laid the derivative out again on the same floorplan from
the sources of commit 5350064 and signed it off with setup +10.09 ps and
hold +8.93 ps, 73.55 mW, a static drop of 1.28% on VDD (bank 15) and
1.02% on VSS (bank 11), and 739,273 um of wire against the L's
856,554 um in the same run.

9.8 Threshold recovery
----------------------

The setup repair after the clock tree works on estimated parasitics. On
the L it gave 11,173 cells their SLVT twin (11.5%, run r10), though with
the extracted routed layout no path through any of them had less than
22 ps of setup slack at SS. The derivative's standard-cell leakage at TT
must not exceed 178.9 uW, the figure of release 2.0, counted by ``make
vt-units`` on the final netlist.

After routing and before the ECO stage, ``flow/vt_recovery.tcl`` returns
every SLVT cell of the derivative to its LVT twin wherever the path
through the cell keeps at least 10 ps of setup slack at SS, in every mode,
with the sign-off's extraction of the routed layout. Cells are taken from
the most slack to the least, and each swap is timed at once and taken
back where a path drops under the margin. The twins have the same pins
and routing-layer shapes, so no wire changes. Cells on a clock network
are left as they are. The step fails where setup falls under the margin
(or under the slack it found, if that was less), FF hold falls by more
than 1 ps or more pins exceed a slew or capacitance limit. The L keeps its released layout and does not run this step.

The constraints carry the uncertainties and the 5% derates, so the margin
covers only what separates this step's timing from the sign-off of the
final layout. The table below gives those gaps as seen on the L.

.. list-table:: Setup gaps between the recovery step and the sign-off
   :header-rows: 1

   * - Source
     - Seen
   * - Flow's timer against the sign-off, same extraction
     - 0.96 ps pessimistic (run r11), 0.04 ps (run r12)
   * - ``cfg_clk`` root aimed again by the ECO stage
     - 0.9 ps of mean arrival (runs r11 and r12)
   * - Hold cells and nets routed again by the ECO stage
     - worst setup unchanged (runs r11 and r12)

10 ps is ten times the largest gap. Each extra ps of margin keeps more
cells at SLVT: on the L, 10 ps left 965 SLVT cells and 163.6 uW, 20 ps
left 1,520 cells and 170.7 uW. On the derivative of run r17, whose
netlist carries the rounding floor of section 2.8 (5% more cells than
run r16's), the step swapped 9,494 of 10,825 SLVT cells and took back
1,331, and the leakage is 184.2 uW (167.4 uW of LVT cells and 16.8 uW of
SLVT cells), 5.3 uW over the limit. This is open.
