.. ==========================================================================
.. verification.rst  how trakai_rla is verified
.. ==========================================================================

===========================
trakai_rla verification
===========================

1 Reference model and cases
===========================

``model/rla_model.py`` computes the output stream from the input stream
with the integer arithmetic of the specification, section 2, one group
after another. ``tests/gen_cases.py`` draws the channels with fixed seeds,
runs the model and writes each case folder under ``tests/cases/`` (input
beats, register settings, expected output beats, group boundaries). The
generator checks that each case reaches what it is for, for example 16
layers and 576 rotations in every workload group, and stops otherwise.
``tests/test_model.py`` checks the model against floating point and the
specification's figures (22 checks: CORDIC against the trigonometric
functions, orthogonality after Jacobi, gains against a float SVD, unit and
orthogonal basis vectors, water-filling sums, layers that add rate,
layers within the rank of exactly dependent users, framing).

1.1 Layer count and orthogonality
---------------------------------

Case ``small_gains`` holds, beside the normalization steps m of
specification section 2.7, the groups in which the projection of section
2.8 decides the layer count or how orthogonal the basis vectors are. Each
is checked by the generator, and the first three rows also by
``test_added_rate`` of ``tests/test_model.py``. Every group has S = 0,
the budget at 0xFFFFFFFF and column 3 of every user zero, as the table
below gives. R_k is the share of its norm that the column of layer k
kept until it was accepted, sqrt(g / g_0) with g its gain for ranking then
and g_0 its gain at the end of its sweeps, and kappa_k is the condition
number of specification section 2.8.

.. list-table:: Projection groups of case small_gains
   :header-rows: 1

   * - Users
     - Columns and settings
     - Reached
   * - 2 at N 8192
     - Column 0 only, user 0 at I 20000 on every port, user 1 at I 20500 on
       ports 0 to 15 and 19500 on ports 16 to 31; THRESHOLD 0xFFFFFFFF
     - 2 layers (the part of user 1 orthogonal to user 0 has a gain of 968)
   * - 2 at N 8192
     - As above with 20600 and 19400
     - Powers 2,497,295,187 and 1,797,672,107
   * - 15 and 5 at N 8192, two groups each
     - Channels sharing a part of rank 1 or 4 at a correlation of 0.999 to
       0.99994, 40 to 50 dB per beam port with THRESHOLD 116 and 55 to
       70 dB with THRESHOLD 344
     - 10 to 16 layers, some with R_k under 1/10, kappa 65 to 190
   * - 1 at N 16, two groups
     - Column c at I = a_c + b_c (-1)^p + d_c (-1)^(p >> 1) on port p, with
       (a, b, d) of (32000, 0, 0), (20000, 10000, 0), (31000, 1500, 60) and
       (16000, 0, 0), (8000, 5333, 0), (15200, 640, 20); THRESHOLD
       0xFFFFFFFF
     - 3 layers, ``|<v_0, v_2>|`` = 0.132 at R_2 = 0.0020 (kappa 1,185) and
       0.196 at R_2 = 0.0013 (kappa 1,744)
   * - 16 at N 16, two groups
     - Column 0 of user j is column j of a Kahan matrix of parameter c
       (-c s^i on port vector i < j, s^j on vector j, s^2 = 1 - c^2) on
       random orthonormal port vectors, at most 30000; c 0.6 and 0.4;
       THRESHOLD 0xFFFFFFFF
     - 16 layers each; kappa 24,900 and 872, ``|<v_j, v_k>|`` up to 0.075
       and 0.0101, with every R_k at 0.013 and 0.216 or more

For every group within the shift rule of the interface specification, the
generator and ``test_orthogonal`` hold every pair j < k to the limit of
section 2.8, ``|<v_j, v_k>|`` <= 2^-10 + 2^-11 kappa_k, and ``test_unit_norm``
holds ``|v|^2`` within 10^-3 of 1. kappa_k is computed by cyclic Jacobi
rotations of the Gram matrix of the unit-norm columns, which agreed with a
float SVD to 10^-9 on random test matrices. Both tests run on 150 random
groups of 1 to 16 users at 0 to 30 dB and on 17 groups at 40 dB and more:
twelve of 3 to 15 users with a common part of rank 1, 2 or 4 at 40 to
70 dB, the two single users above and three Kahan groups of c 0.6, 0.5 and
0.4. What they reach is given below.

.. list-table:: Orthogonality of the model's groups against the limit of section 2.8
   :header-rows: 1

   * - Groups
     - Pairs j < k
     - Largest kappa_k
     - Largest ``|<v_j, v_k>|`` over its limit
   * - 150 random groups, ``tests/test_model.py``
     - 3,306
     - 3.9
     - 0.16
   * - 12 correlated groups and 2 single users, ``tests/test_model.py``
     - 990
     - 1,744
     - 0.23
   * - 3 Kahan groups, ``tests/test_model.py``
     - 360
     - 24,958
     - 0.05
   * - Case ``small_gains``, groups within the shift rule
     -
     - 24,900
     - 0.23

The shares of the layers bound none of this. The Kahan groups keep every
R_k at 0.013 or more while kappa reaches 25,000, and ``|<v_j, v_k>|`` then
passes 2^-9 / R_min,k (1.11 times in the c 0.6 group of the model test)
and, in the c 0.4 group of ``small_gains``, reaches 0.0101 with every R_k
at 0.216 or more.

The figure of section 2.8 was set from searches with the model outside
the repository, on groups within the shift rule. The first two drew
41,248 random groups (32,999 of users sharing a common channel part at a
correlation of 0.99 to 0.99999 and 30 to 70 dB per beam port, the rest
duplicated users, repeated columns and rank-deficient users, S up to 7)
and 2,988 groups of exactly dependent columns, and climbed eighteen of
them by moving 1 to 3 samples at a time by up to 1,000 (274,935 steps).
A third evaluated the figure against kappa_k on 906 groups (the stored
groups of the first two and 864 Kahan groups of c 0.1 to 0.8, with 4, 8
or 16 users, real and complex port vectors, N 16 at S 0, N 1 at S 2 and
N 8192 at S 0, THRESHOLD 0 and 0xFFFFFFFF) and climbed eight starts for
20 minutes each (185,812 steps) toward the largest
``|<v_j, v_k>|`` / (2^-14 kappa_k). Against the limit of section 2.8 the
largest found is 0.47 of it: ``|<v_0, v_15>|`` = 3.7e-3 at kappa_15 = 14.0,
four users of four Kahan columns (c 0.2, N 1, S 2, THRESHOLD 0). Near
kappa 1 the largest is 5.2e-4 at kappa 1.8 (0.28 of the limit), in a
group whose whitened samples reach only 44, about four times the rounding
of the vectors alone. No pair with kappa_k of 40 or less passed 4.6e-3,
and at kappa of 1,000 and more the loss stayed under 2 * 2^-14 kappa_k.
Four of the eight climbs made their last gain within the first 530 s of
their 1,200 s, and one, at 0.11 of the limit, was still rising when it
stopped. The figure is therefore at least twice every product found, and
no proof bounds it for every legal group.

Against the model of release 3.0, ``test_added_rate`` fails (the first
pair of users gives 1 layer and each single user 2), since that model
ranked a scaled column under a gain of 2^18 as 0. The powers of the
second row are the same there, and ``test_unit_norm`` passes, because
that model kept every basis vector at unit norm.

Layers that are only the rounding of the projections are held by the
floor of specification section 2.8. Case ``small_gains`` and
``test_dependent_users`` of ``tests/test_model.py`` hold groups of users
at N 1 and S 2 to 5 whose columns are exact sums and differences of other
users' columns, with samples in multiples of 2^S so that the whitening
keeps the dependence, and every pair skipped (THRESHOLD 0xFFFFFFFF,
POWER 0xFFFFFFFF). The generator fails a group whose layer count passes
the rank of its whitened columns, computed exactly by fraction-free
elimination.

.. list-table:: Exactly dependent groups
   :header-rows: 1

   * - Groups
     - Held by
     - Model of release 3.1
     - Now
   * - Three users at S 2, column 0 of user 0 at I 14000 on every port,
       user 1 at 9000 and -9000 on the two halves of the ports, user 2
       their sum
     - ``small_gains``, ``test_dependent_users``
     - 3 layers, the third (user 1) 159,073,103
     - 2 layers, 2,147,483,885 and 2,147,483,409
   * - As above with 15000, 11000 and -5500, and with 16000, 7500 and 0
     - ``small_gains``, ``test_dependent_users``
     - 3 layers, the third 286,331,469 and 84,216,358
     - 2 layers each
   * - 2 to 6 users with random columns constant over 1 to 32 ports, and
       1 to 4 users that are sums and differences of two or three of them
     - 60 groups of ``test_dependent_users``, 5 of ``small_gains``
     - 5 of the 60 over the rank
     - none over the rank

Searches with the model outside the repository drew groups of the same
kind (2 to 8 users with random columns constant over 1 to 32 ports, 1 to
4 dependent users, N 1 to 64, S 2 to 5). Of 1,200 groups at THRESHOLD
0xFFFFFFFF, 0, 16 and 256, none of the 305 with every pair skipped gave
more layers than the rank, and 102 of the 895 with rotations did (187
layers in all, up to 18% of the budget): the sweeps' rounding leaves the
dependent users' end-of-sweep columns independent, which section 2.8
states. No test holds the rotated case, and it is listed as open. Against
the model of release 3.1, no group of ``tests/test_model.py`` (150
random, 12 correlated, 2 single users, 3 Kahan) changes its layer count,
and the smallest share of a kept layer is R_2 = 0.0013 (1/750) of the
second single user. The selector's unit bench holds the floor at its
edge (section 3).

2 Top-level testbench
=====================

``tb/trakai_rla_tb.sv`` was written from the specification and the
interface document. It drives only the ports, compares every output beat
with the case's expected beats, and ends each run with ``BENCH PASS``.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Case folders
     - Shows
   * - ``workload``
     - workload
     - Back-to-back 16-user groups at the sweep cap; prints the group
       interval and the lane count
   * - ``paced``
     - workload
     - One input beat every 70 cycles; compute time within 3% of unpaced
       (R1)
   * - ``settings``
     - settings
     - Settings and noise levels changed between groups and in mid-group
       (R2, S2)
   * - ``handover``
     - handover
     - One or two users, so lanes hand one bank over back to back (R3)
   * - ``sweep_cap``
     - sweep_cap, slow_user
     - STATUS.SWEEP_CAP across groups, CLEAR and its clearing edge; one
       user needs six sweeps while the others stop after one (R4), and
       in the third slow_user group lane 1 serves the bank of the user
       whose modes lead the layer list
   * - ``backpressure``
     - short
     - Random valid and ready on both streams and every AXI4-Lite channel,
       with checkers that count each transfer once (R5)
   * - ``stall``
     - short
     - The output held for 25,000 cycles across a group boundary (R6)
   * - ``cfg_phase``
     - short
     - Status reads and CLEAR writes in every phase of ``cfg_clk`` (R10)
   * - ``early_stop``
     - early_stop, powers, small_gains
     - Water-filling stops after 0 to 3 layers (R13); powers on every bit
       and within the budget; every normalization shift m of section 2.7;
       the projection groups of section 1.1
   * - ``mixed``
     - mixed, rounding
     - All-zero and full-scale users, every shift, whitening values on
       both sides of every rounding step
   * - ``framing``
     - framing
     - Junk beats, early ``chan_tlast``, a 17th user, an empty group,
       ``FRAME_ERROR`` (S5)
   * - ``resets``
     - short, restart
     - Each reset alone and both together at their minimum length, from a
       random start, in mid-traffic and in each cycle of an AXI transfer,
       24 core resets spread over the compute stage, no transfer accepted
       while the logic behind a port is in reset (R11, S3, S4, S5)

The sign-off command runs these twelve runs for its bench, coverage and
mutant checks. Coverage is 98.9% of lines and 98.5% of branches, and the
mutant check catches 28 of 30 mutants over all modules and 18 of 20 in
control logic.

The bench sees only the ports, so two review rows rest partly on other
checks. That every lane receives exactly the words it asked for (R3) is
an assertion of the crossbar and lane RTL and of the latency simulation,
and that two lanes still share a slow user's bank (R4) is shown by the
dispatcher's unit bench; at the ports the bench only prints each group's
time. The bench does not hold the group interval to 48,000 cycles; the
sign-off command's goal does.

2.1 Surviving mutants
---------------------

Four mutants survive the mutant check, as listed below. None of them can
change an output under the stimulus that the interface document allows,
so no bench run was added for them. The reasons follow the table, cycle by
cycle.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 2 (all)
     - ``lane.sv`` line 726, lane 0
     - ``mi_op`` loses its reset
   * - 32 (all)
     - ``lane.sv`` line 726, lane 2
     - ``new_fresh`` is reset to 1
   * - 99 (control)
     - ``bank_port.sv`` line 92, bank 14
     - ``pending_valid`` is set by writes as well as reads
   * - 101 (control)
     - ``selector.sv`` line 625
     - ``alu_valid`` loses its reset

Edges are counted as the core logic sees the reset. The reset pipeline
delays ``rst_n`` by two edges, and a core reset of the minimum length gives
eight reset edges, numbered 1 to 8, at which the logic samples its reset
high. Edge 9 is the first edge out of reset. The gated clocks of the lanes
and banks are held open by the reset and pulse at every reset edge. The
reset drops every group, and the dispatcher starts jobs only for a group
that has been loaded whole, so no lane receives a job until at least 33
input beats after the reset.

**Mutant 2.** In lane 0, ``mi_op`` loads ``mi_next`` during the reset
instead of ``OP_NONE``.

1. At reset edge 1 it takes the operation that the state before the reset
   gives. ``mo_op``, ``acc_op``, ``t_fresh``, ``new_fresh``, ``pc_pending``,
   the token valid bits and the sequencer are cleared at the same edge.
2. With those registers clear and no token arriving, ``mi_next`` is
   ``OP_ENERGY`` if ``mi_op`` holds ``OP_GAMMA`` and ``OP_NONE`` otherwise.
   At edge 2 ``mo_op`` is loaded with ``OP_NONE`` by its own reset, so the
   stray operation goes no further.
3. By edge 3 ``mi_op`` is ``OP_NONE`` and equals the unmutated register
   from then on.

The stray ``OP_ENERGY`` selects other multiplier operands before edge 2,
and a stray ``mi_op`` raises ``pipe_busy`` until edge 3. ``pipe_busy`` is
read only in the sequencer states PASS and DRAIN, which the reset has
left. The operand, product and sum registers (``a_reg``, ``b_reg``,
``product``, ``q0``, ``q1``) load at every pulse of the gated clock, so
they agree again after edges 3, 4 and 5. ``acc`` and the cross sums are
untouched because ``acc_op`` is held at ``ACC_NONE``. A core reset of three
cycles or more therefore leaves lane 0 in the same state as the unmutated
RTL, and the minimum is eight.

**Mutant 32.** In lane 2, ``new_fresh`` is set to 1 by the reset instead
of 0.

1. From reset edge 1, ``mi_next`` is ``OP_SQUARE_NEW``, but ``mi_op`` and
   the sequencer are held in reset. The multiplier registers (``a_reg``,
   ``b_reg``, ``product``, ``q0``, ``q1``) load other values at the reset
   edges, and the column tags carry ``new_col`` instead of the token
   column.
2. At edge 9 ``new_fresh`` still holds 1. ``mi_op`` takes
   ``OP_SQUARE_NEW``, and the sequencer treats it as a datapath write, so
   ``req_valid`` and ``req_we`` are set, ``req_addr`` is loaded and
   ``write_count`` counts up. ``new_fresh`` loads 0 because ``mo_op`` is
   clear.
3. For one cycle after edge 9 the write request stands at the crossbar.
   The crossbar passes a request to a bank only while its requester owns
   that bank. Ownership follows ``lock_req``, which the reset cleared and
   only a job sets, so the write reaches no bank.
4. The stray operation reaches ``mo_op`` at edge 10 and ``acc_op`` (as
   ``ACC_COLUMN``) at edge 11, and is gone at edge 12. The lane is idle, so
   its gated clock has stopped and ``acc`` adds nothing. The column tags
   ``mi_col``, ``mo_col``, ``acc_col`` and ``new_col`` carry ``new_col``
   instead of the token column and agree again by edge 12.

``pipe_busy`` is high until edge 12, while the sequencer is in IDLE, where
it is not read. From edge 12 the lane differs from the unmutated RTL in two
groups of registers, and the next job sets both before it uses them. The
multiplier registers keep what they loaded at reset edge 8, because the
lane clock stops after the reset, and they are reloaded in the first
cycles of the job, before any operation reaches the accumulators.
``write_count``, ``req_addr`` and ``req_we`` keep the stray write (START
clears ``write_count``, and every request loads the other two).

**Mutant 99.** In bank 14, ``pending_valid`` is set by every request, so a
write returns a word as a read does. Bank 14 holds user 14. Ingest writes
it while that user loads, and a lane writes it during the ROTATE and
PROJ_SUB passes of that user. A request sent in cycle t is in the request
register of the bank in t+1, sets ``pending_valid`` in t+2 and ``rd_valid``
in t+3, and reaches the return register of the lane in t+4 and its input
register ``ir_data`` in t+5, together with its read token.

1. The returned word carries the tag of the requester. Ingest uses tag 7,
   which names no lane, so its writes return nowhere.
2. A lane's write in cycle t returns to that lane in t+4. Every target has
   the same read latency and a lane sends one request a cycle, so no read
   of that lane returns in the same cycle, and the word is not ORed onto
   another one.
3. A write sends no read token, so no token arrives in t+5. The lane uses
   ``ir_data`` only when a token arrives (``hold_a``, ``hold_t``, the basis
   buffer, and the operands of ``OP_GAMMA``, ``OP_DOT``, ``OP_GAIN``,
   ``OP_UNIT`` and ``OP_TURN``, which only a token starts). ``ir_data`` is
   reloaded at the next pulse of the lane clock, at the latest in the
   START state of the next job, before any read of that job returns.
4. In the lane, ``ret_valid`` is read only by an assertion.

The clock gate of bank 14 stays open one or two cycles longer, which
reloads ``pending_tag``, ``rd_tag`` and ``rd_data``. These are read only
while ``rd_valid`` is high.

**Mutant 101.** In the selector, ``alu_valid``, the valid input of the
split adder, loads its next value during the reset instead of 0.

1. At reset edge 1 it may be set by the state before the reset.
   ``alu_phase``, the selector state, both dividers and the valid bits of
   the adder (``stage_valid``, ``out_valid``) are cleared at the same edge.
2. After edge 1 ``alu_phase`` is ALU_IDLE and the state is ST_IDLE, so none
   of the conditions that set ``alu_valid`` holds, and it loads 0 at edge 2
   as in the unmutated RTL.
3. The stray 1 loads the stage data of the adder (``stage_tag``,
   ``stage_low``, ``stage_carry``, ``stage_a``, ``stage_b``) at edge 2,
   while the reset holds ``stage_valid`` at 0. ``sum``, ``carry_out`` and
   ``out_tag`` load only when ``stage_valid`` is high. That needs a later
   ``alu_valid``, which reloads the stage data first.

Nothing behind the adder sees the difference once the reset has lasted two
cycles.

Each mutant was also simulated beside the unmutated RTL, on a copy outside
the repository, with every output compared in every clk cycle. The first
setup ran the twelve bench runs, from all zeros and from all ones. The
second streamed the groups of cases workload, slow_user and mixed for 7.6
million cycles, with 212 to 234 core resets of eight cycles and 363 to 391
frames on the output. For mutants 2 and 101 each reset was placed where it
excites the mutant, on an operation in ``mi_op`` of lane 0 and on a set
``alu_valid``, and the other mutants were reset at fixed intervals.
Mutant 1 (bank 11 loses its requests), which the mutant check catches, was
run as a control. The table below gives the results.

.. list-table:: Mutants simulated beside the unmutated RTL
   :header-rows: 1

   * - Mutant
     - Cycles with the mutated register different, bench runs
     - Cycles with the mutated register different, resets stream
     - Cycles with an output different
   * - 2
     - 49
     - 219
     - 0
   * - 32
     - 856
     - 1,926
     - 0
   * - 99
     - 32,896
     - 179,040
     - 0
   * - 101
     - 0
     - 212
     - 0
   * - 1 (control)
     - not counted
     - not counted
     - 4,438 in the bench runs, 716,990 in the stream

Mutants 32 and 99 do fail when the RTL is simulated with its assertions,
as ``tb/run.sh`` does, because the lane checks that a request stands only
under a lock and that data returns only for a read. The mutant check reads
the RTL without assertions, so both survive there.

3 Unit benches
==============

Each unit has its own bench, run by its ``run.sh`` through ``make unit``:
the lane (``tests/unit/lane``, every job kind bit-exact against the model),
the crossbar (``tests/unit/xbar``), the dispatcher and selector
(``tests/unit/ctrl``, which also checks the E of every column in every
PROJ job and the ranking by g / 4^F of specification section 2.8, with
measured gains down to 0, sums of E up to the register's saturation and
the rounding floor at its edge: measured gains of 223 and 224 after a
projection, the first ranked 0 and the second not, which the selector
without the floor fails),
ingest, output and the configuration slave
(``tests/unit/top``), and the whole block through scan shift and a restart
(``tests/unit/modes``). The assertions of the RTL are off while
``scan_en`` or ``test_mode`` is high and live again as soon as both are
low, while the core reset takes hold only two ``clk`` edges after
``rst_n`` falls. The scan-mode bench lowers both with the clocks stopped,
so no edge falls in that window. A shift that ends with clock edges
before the resets can let an assertion fire on the scrambled state, as
an earlier version of the bench showed at 2 of 140 points. ``make
latency`` runs ``tests/latency/run.sh``,
which measures the read latency from every lane to every bank and basis
store and fails unless every entry is 5. The simulator of each bench, and
why, is given with the tool set-up in ``tools/``. The unit benches are not
part of CI.

Running the benches in a second simulator, in four states from an unknown
start, found three weaknesses of the benches. Each is mended:

1. The top-level testbench held ``rst_n`` high at time 0, so the design
   ran four cycles unreset, and in four states an assertion of the lane
   (``rtl/lane.sv``, line 1076) failed in every run before the first
   reset. Both resets are now low from time 0, as at power-up.
2. In the top-level ``resets`` run the testbench tested ``cfg_rst_n`` in
   the same time step as its nonblocking release at the end of a fork, and
   the run hung in that simulator. The resets now change by blocking
   assignment, a quarter period after a clock edge.
3. The configuration slave's bench compared its count of CLEAR pulses with
   its count of CLEAR writes at the end of a run, and a write that landed
   2 ns before the end had no pulse yet: seeds 50 and 201 failed there. It
   now starts no new transfer or core reset once its transfers are done,
   lets the open ones end, and compares four ``cfg_clk`` edges later.

After the changes all 12 top-level runs and all unit bench runs pass in
both simulators from an unknown start, and ``make bench`` runs the
top-level testbench in the simulator of the unit benches (8 s for the 12
runs). The runs and the failures before the changes are listed with the
tool set-up in ``tools/``.

3.1 Clock gate test
-------------------

A clock gate that stays open, or opens a cycle late, may change no output
in some cases, so the top-level testbench cannot see every such fault.
``make gates`` runs ``tests/gates/run.sh``, which runs the testbench's
``workload`` and ``framing`` runs with a monitor bound into the
testbench. ``tests/gates/gen_monitor.py`` writes the monitor from the
table ``tests/gates/gates.txt``, one entry a gate. At every rising edge of
``clk`` from the one at which ``rst_n`` is first sampled high, the monitor
reads each gate's ``enable`` and ``test_enable`` by hierarchical reference
and judges two conditions that the table states over the unit's ports:

- (a) In every cycle in which the gate's registers must load, or its unit
  is in reset (specification, section 6.2), ``enable`` is high.
- (b) In every cycle outside reset in which its unit is idle, ``enable``
  and ``test_enable`` are low. An entry may allow the first few cycles of
  each idle stretch (``grace``) and must then give the reason.

A run fails on a violation of either, on an unknown condition, on a path
that does not resolve (the monitor does not compile, and the gate is
named), and unless the testbench passes too. A gate that never opens
outside reset, never must load or is never idle in a run is listed under
that run, and the test fails only if that holds in every run of the list.
The ``framing`` groups have at most five layers, so slots 5 to 15 of the
layer list get no work there. ``make ci`` runs the test after the
read-latency run. Both runs take about 10 s in all.

The conditions are written from what the specification says each unit
does, not from the gate's own enable, as the table below shows. Where the
specification does not time a step (the beat buffer, the bank bursts of
ingest, the selector's accept and its adder), the entry takes it from the
unit's state and handshakes, and its comment says so. The table holds 75
gates.

.. list-table:: Gates in the table
   :header-rows: 1

   * - Gates
     - Must load
     - Idle
     - Open in run ``workload``
   * - Lane datapath, ``g_lane[i].u_lane.u_gate``, 3
     - From the cycle after a job is accepted until the result record
       stands, and whenever a return arrives (specification, sections 4.3
       and 4.4)
     - Otherwise
     - 83.5 to 90.7%
   * - Column bank port, ``u_xbar.g_bank[b].u_bank.u_gate``, 16
     - In the cycle of a request at the port and the next, and two and
       three cycles after a read (``bank_req``, SRAM, ``bank_rd``, its valid
       bit cleared; specification, section 4.3)
     - Nothing in flight
     - 11.5 to 13.4%
   * - Basis store port, ``u_xbar.g_basis[s].u_basis.u_gate``, 2
     - As a bank, and in the cycle of a drain read (specification,
       section 4.5)
     - Nothing in flight and no drain read
     - 0.9%
   * - Ingest input register, ``u_ingest.u_input_gate``, 1
     - An accepted beat of the channel stream
     - No accepted beat
     - 0.93%
   * - Ingest context, ``u_ingest.g_context[h].u_context_gate``, 2
     - The first beat of a group that fills half h, in the input register
       while ingest waits for a group
     - Otherwise
     - 2 cycles
   * - Beat buffer entry, ``u_ingest.g_entry[e].u_entry_gate``, 4
     - A kept beat pushed into entry e
     - Otherwise
     - 0.23%
   * - Whitening stages 0 and 1 and the request register of ingest, 3
     - Each bank word of a burst while ingest owns the bank, and one and
       two cycles later
     - Otherwise
     - 1.80%
   * - Weight datapath and root, ``u_ingest.u_weight``, 2
     - From the start until done, the root only in the square-root steps
     - Otherwise
     - 0.95% and 0.48%
   * - Dispatcher threshold, result record, shared job fields and sweep
       state, 4
     - A group start; a result transfer; a UNIT job issue; a group start
       or a PAIR result in the result record
     - Otherwise
     - 4 cycles, 1.49%, 0.03% and 1.01%
   * - Selector search stages, 3
     - A GAIN or PROJ result with a new gain of a live candidate, and one
       and two cycles later
     - Otherwise
     - 0.45%
   * - Selector column exponents, ``u_selector.u_exponent_gate``, 1
     - One cycle after a GAIN result of a live user (no reset value, so
       closed in reset)
     - Otherwise
     - 0.03%
   * - Selector group registers and list sequence, 3
     - A group start taken by the idle selector (into store i)
     - Otherwise
     - 2 to 4 cycles
   * - Live flags, total and list user and mode, 3
     - The group start and each accept; the cycle after the group start
       and each accept (S_k+1 and Q_k+1); each accept
     - Otherwise
     - 0.03%
   * - Trial sum, ``u_selector.u_trial_gate``, 1
     - Three cycles after the quotient q is done (the sum P_eff + S_k + q
       and q_m)
     - Otherwise
     - 0.03%
   * - Layer list slot, ``u_selector.g_fill_value[k]``, 16
     - The accept of layer k, and its power from the adder three cycles
       after it is issued
     - Otherwise
     - 8 cycles each
   * - Drain list and list read registers, 2
     - The list copy; while a store drains and one cycle after
     - Otherwise
     - 4 cycles and 1.47%
   * - Square root and the two dividers, 3
     - From the start until done
     - Otherwise
     - 0.53 to 1.50%
   * - Adder stages, ``u_selector.u_adder``, 2
     - A valid operand, and one cycle later
     - Otherwise
     - 0.20%
   * - Output beat register halves, ``u_output``, 2
     - The header once the beat register is free, a list entry the cycle
       after its read, and that half's basis word two cycles after its
       drain read
     - Otherwise
     - 0.25%
   * - Crossbar owners, ``u_xbar.u_owner_gate``, 1
     - A requester that waits for a grant or has dropped its lock request
     - Every ``lock_req`` equal to its ``lock_gnt``
     - 8.83%
   * - Crossbar drain return, ``u_xbar.u_drain_gate``, 1
     - One cycle after a drain read
     - Otherwise
     - 0.45%

The lane's basis buffer gate (``u_buffer_gate``) is not in the table. Its
enable follows the lane's read tokens and the UNIT write inside the lane,
which the specification does not describe at any port. Every other run
of the testbench (the sweep-cap run under its bench name ``sweep_cap``)
was also tried with the 72 gates and met (a) and (b) at every gate,
``resets`` with its 24 core resets spread over the compute stage among
them. Apart from ``paced``, they leave some banks or layer list slots
without work, so they are not in the list.

An entry holds the keys below, one a line, and entries are separated by a
blank line. In the expressions ``dut`` is the testbench's instance of the
block, ``past(x, n)`` is x at the n-th edge before, and ``held(set,
clear)`` rises at the edge after ``set`` and falls at the edge after
``clear``, which wins. A new gate is added by one entry, and ``make
gates`` then fails until the runs open it, load it and leave it idle.

.. list-table:: Keys of a table entry
   :header-rows: 1

   * - Key
     - Value
   * - ``gate``
     - Name in the report, with ``{i}`` for the index of ``each``
   * - ``each``
     - Index, first and last value: one entry for each value
   * - ``instance`` or ``signal``
     - Path of the ``clock_gate`` instance, or of an isolation enable
   * - ``let``
     - A name and the expression that it stands for, in the lines below
   * - ``reset``
     - The unit's reset
   * - ``must_load``, ``idle``
     - The two conditions
   * - ``grace``, ``reason``
     - Idle cycles allowed open at the start of each idle stretch (0 by
       default), and why
   * - ``source``
     - The sections that the conditions come from

Each check was seen to fail once on a copy of the RTL or table under
``build/``, outside the repository. The table below gives what the two
runs reported.

.. list-table:: Clock gate test on broken inputs
   :header-rows: 1

   * - Broken input
     - Clock gate test
     - Testbench
   * - The lane's gate enable tied to 1
     - Fails (b) at every lane in both runs, for example lane 0 open in
       23,622 idle cycles of ``workload``
     - Passes
   * - The lane's ``busy`` term taken one cycle late
     - Fails (a) and (b) at every lane, for example lane 0 closed in 816
       must-load cycles of ``workload``, first at edge 2,164
     - Fails, wrong output beats and the watchdog
   * - The bank port's gate enable tied to 1
     - Fails (b) at all 16 banks in both runs
     - Passes
   * - The bank port's ``rd_valid`` term dropped
     - Fails (a) at every bank and lane in ``workload``, and basis store 1
       never opens there, since the testbench ends the run at its tenth
       error, after 49,339 cycles
     - Fails, the lane's return assertion
   * - The bank port's ``pending_valid`` term dropped
     - Passes
     - Passes
   * - The lane gates' path misspelt in the table
     - "FAIL lane0: u_gates is not declared ...", for each lane, exit 1
     - Not run
   * - One ``idle`` line removed from the table
     - "entry has no idle", exit 1
     - Not run
   * - The selector's group gate enable tied to 1
     - Fails (b) at ``group`` in both runs, open in 115,211 idle cycles of
       ``workload``
     - Fails, since store, shift and power change during the group
   * - The adder's first stage gate enable tied to 1
     - Fails (b) at ``adder_in`` in both runs, open in 227,435 idle cycles
       of ``workload``
     - Passes
   * - The dividers' ``start`` term dropped
     - Fails (a) at both dividers, for example ``main_div`` closed in 8
       must-load cycles of ``workload``, first at edge 37,472, and
       unknown conditions at ``isqrt`` and ``main_div``
     - Fails
   * - The crossbar's drain return gate opened by ``drain_ret_valid``, one
       cycle late
     - Fails (a) and (b) at ``drain_data`` in both runs, 11 cycles each in
       ``workload``, first at edge 58,284
     - Fails
   * - The run list cut to ``framing``
     - "FAIL slot5: the gate never opens outside reset in the run, in
       every run", for slots 5 to 15, exit 1
     - Passes

A held-open adder stage changes no output, so of the broken copies of the
new gates only that one passes the testbench, and the gate test alone
finds it.

The ``pending_valid`` term is needed for a lone read, which these runs
never make. The copy without it met (a) at every bank, so two cycles after
each read a newer request or an older read was in flight and held the
gate open anyway. A count at bank 0 found no cycle in either run in which
``pending_valid`` alone held the gate open. The table asks for that cycle
and would fail on a lone read, but no run of the testbench makes one.

4 Checks seen to fail
=====================

Each check that the project writes was run once on a deliberately broken
copy, outside the repository, and failed as below.

.. list-table:: Checks on broken inputs
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - Read-latency run and unit benches, in the simulator that now runs
       them
     - A latency entry expected as 4; the lane's result mask, the
       crossbar's return data, the ingest bank word and the output beat
       each with bit 0 flipped; the dispatcher's ``job_half`` inverted
     - 54 entries not 5; 7 errors; every lane count fails; every run of
       each fails; all 12 runs fail
   * - ``tests/test_model.py``
     - One sign flipped in the model's gamma
     - 10 passed, 6 failed
   * - ``tests/latency/run.sh``
     - An extra register on bank 15's return
     - Bank 15 reads 6 for every lane, exit 1
   * - ``scripts/check_floorplan.tcl``
     - ``chan_tvalid`` moved to the north edge
     - "1 pins off their edge", exit 1
   * - ``scripts/check_floorplan.tcl``
     - Missing DEF, or ``CHECK_DEF`` unset
     - exit 1
   * - ``scripts/check_floorplan.tcl``, spare groups
     - The first placement with spares, whose script left the spare
       flops' clock pins unconnected (a clock pin is no signal pin in the
       library)
     - "65 pins not on their group's tie", exit 1
   * - ``tests/scan/find_chains.py``, spare flops
     - The clock of ``spare_c00_r01_flop`` moved to ``clk`` in a copy of
       the final netlist
     - "1 spare flop inputs not on their group's tie", exit 1
   * - ``scripts/gds_timestamps.py``
     - A truncated GDS, an empty file, data after ENDLIB, a file without a
       HEADER record
     - Each exits with an error and writes no output
   * - Four-state reset check (``tests/xcheck``)
     - The reset of ``prec_tuser`` removed
     - 2,373 errors
   * - Scan shift simulation (``tests/scan``)
     - One scan flop with its scan enable tied low; one scan input tied
       low
     - 66 mismatches; "reaches nothing"
   * - ``scripts/bank_slack.tcl``
     - A SPEF cut to half its nets; one bank's SRAM deleted
     - 54,456 nets without parasitics; 15 banks found
   * - ``scripts/vt_share.py``
     - 30% of the cells renamed to SLVT
     - 30.00%, fails
   * - ``scripts/congestion.tcl``
     - Bank 2 moved by 6 um; the placed DEF of r01
     - 5 channels found; 54 overflowing edges
   * - ``scripts/clock_tree.tcl``
     - ``ADVANCE_MIN`` of 40 ps; a missing SS SPEF; an FF SPEF cut to half
       its nets
     - 18 SRAMs under the lead, exit 2; "names no readable file";
       59,868 nets without parasitics
   * - ``scripts/hold_cells.tcl``
     - The output of one hold buffer disconnected; no layout of the tree
       stage; the netlist given as that layout; a share limit of 5%
     - "cannot be classified"; missing input; "no COMPONENTS section";
       6.88% over 5%
   * - ``scripts/unit_report.tcl``
     - A SPEF cut after 40,000 nets; the placed DEF; three nets without
       wires; unit prefixes renamed
     - 68,683 nets without parasitics; 1,578 nets without parasitics;
       "3 nets ... have no routed wire"; 93.6% of cells without a unit
   * - ``scripts/check_lef.py``
     - A pin moved by 0.048 um; an obstruction in the notch; one M9 strap
       missing; the OVERLAP given as the whole box; an unknown statement
     - Each fails its item, exit 1
   * - ``scripts/check_lef_read.tcl``
     - One ``END`` line of a pin removed; an obstruction on layer M10
     - Parse error, exit 1; "the router warned"
   * - ``scripts/check_handoff_layout.py``
     - One bit of the GDS flipped; one D pin rewired and one filler removed
       in the netlist with supply pins; the SS SPEF given as FF
     - Hash and byte compare fail; two items fail; the corner item fails
   * - ``scripts/check_sdc.tcl``
     - The SS max input delay of ``prec_tready`` in the func file raised
       by 5 ps
     - "prec_tready max: 157.9930 ps against 162.9929 ps", 1 figure over
       0.1 ps, exit 1
   * - ``scripts/check_liberty.tcl``
     - Both hold tables of ``chan_tvalid`` in the SS func model raised by
       20 ps
     - "chan_tvalid hold: model 67.2706 ps, flat 85.21 ps", exit 1
   * - ``scripts/filler_gates.py`` (``check-filler-gates``)
     - The derivative's final layout of run r16, whose OA332x1
       ``_145833_`` ends its last gate line 1.5 nm short; the same GDS
       mirrored top to bottom
     - "expected 0, found 1", at (14,4), the cell's bottom edge; one top
       end found at (14,10)
   * - ``scripts/drc_undrawn.py``
     - A 10 nm square of M3 added to undrawn window (7,13) of run r11's
       layout, whose clip of run r10 had a report (``--windows 7,13
       --inject 7,13``)
     - The report was not kept, the deck ran again: "FAIL 2 markers of
       M3.W.1 in undrawn window 7,13", with M3.A.1
   * - ``scripts/clock_tree.tcl``, lead of each register
     - The L's release layout (run r11), and a copy of its netlist with a
       hold buffer added before one basis store input
     - 13 register and store pairs under 20 ps at FF, exit 1; 12 pairs
   * - ``scripts/gds_digest.py`` (``check-gds-digest``)
     - A copy of 2.1's GDS with one byte changed; run r10's GDS; a
       missing file
     - Each fails
   * - ``scripts/check_floorplan_rect.tcl``
     - ``prec_tdata[0]`` moved to the north edge of a copy of the
       derivative's floorplan; one wire moved to M8 in a final DEF
     - Pin edge items fail; the layer item fails
   * - ``scripts/pin_table_rect.py``
     - The derivative's pin table with M5 pins moved by 0.032 um steps
     - "off the M5 tracks" for 138 pins, exit 1
   * - ``scripts/congestion.tcl``, derivative
     - The derivative's first placement
     - 4 gcell edges over capacity, 2 in channel 0 to 3
   * - ``scripts/bank_slack.tcl``, stages
     - A copy of the constraints with more hold uncertainty and one false
       path
     - 64 findings, exit 1
   * - ``flow/vt_recovery.tcl``
     - A copy that keeps every swap; a copy with 91 cells on the worst
       hold paths set back to SLVT
     - "setup at SS -64.11 ps under 10.00 ps"; "hold at FF 5.16 ps, was
       6.31 ps"
   * - ``scripts/check_lef.py``, rectangle
     - A LEF copy with ``SIZE 217.080 BY 145.800``; a DEF copy with
       ``prec_tvalid`` on the north edge
     - The size item fails; "1 on north M5"

5 Own checks beside sign-off
============================

The sign-off command does not measure the targets below, so the project's
own scripts do, from ``scripts/checks.mk``. Each fails on a missing input.

.. list-table:: Own checks
   :header-rows: 1

   * - Target
     - Script
   * - No control output unknown after reset
     - ``tests/xcheck/xcheck_tb.sv``, four-state simulation of the RTL
   * - Scan shift through all eight chains
     - ``tests/scan/find_chains.py`` and ``tests/scan/scan_tb.sv`` on the
       routed netlist, zero delay
   * - No assertion fires when 20 cycles of scan shift with ``test_mode``
       start in mid-group, every 20 cycles of the group's compute, and
       after both resets two groups match the model as after power-up
     - ``tests/unit/modes/scan_mode_tb.sv`` on the RTL (``make unit``)
   * - Worst slack into and out of each bank, SS, extracted; SRAM input
       hold at FF and hold cells; SS setup and FF hold of each stage of the
       read pipeline, the return stages per lane
     - ``scripts/bank_slack.tcl``
   * - SLVT at most 28% of cells
     - ``scripts/vt_share.py``
   * - Congestion at the inner corner and in the quad channels (the L),
       at the channel mouths, in the channels and in the band between
       the macro rows (the derivative)
     - ``scripts/congestion.tcl``
   * - Read latency of 5 cycles from every lane to every bank
     - ``tests/latency/run.sh``
   * - Floorplan and scan targets; spare groups whole at every stage,
       spare flops off the chains with every input tied, and the farthest
       point of the rows from a group (a note)
     - ``scripts/check_floorplan.tcl``
   * - Insertion delay and skew of both clock trees at SS and FF, the
       ``cfg_clk`` root delay, and an SRAM clock lead of at least 20 ps at
       FF for each driving register, or hold cells on its SRAM inputs
       (specification, section 6.5)
     - ``scripts/clock_tree.tcl``
   * - The L's GDS is release 2.1's, by its committed SHA-256 (the L only)
     - ``scripts/gds_digest.py``
   * - The derivative's floorplan: slot, rows, utilization, pin edges,
       macro orientation, halos, layers, taps, and from placement on the
       L's scan and spare items
     - ``scripts/check_floorplan_rect.tcl``
   * - Hold buffers by path class and repair stage, at most 10% of the
       placed cells
     - ``scripts/hold_cells.tcl``
   * - Cells, wire and worst setup paths by unit (a report, run by ``make
       unit-report``)
     - ``scripts/unit_report.tcl``
   * - Hand-off LEF against the final DEF, read by the router (``make
       check-handoff``, as every row below)
     - ``scripts/check_lef.py``, ``scripts/check_lef_read.tcl``
   * - Hand-off GDS, netlists and SPEF against the signed-off files
     - ``scripts/check_handoff_layout.py``
   * - Stand-alone constraints against the committed ones: worst setup
       and hold and every port's slack, each mode at SS, TT and FF, within
       0.1 ps
     - ``scripts/check_sdc.tcl``
   * - Timing models in place of the block against flat timing, every
       port path within 10 ps (integration notes, section 6.2)
     - ``scripts/check_liberty.tcl``
   * - No gate line that ends short of the lines on both sides of it, at
       any cell and either row edge, where the kit's deck marks GATE.S.1
       (own check of ``make signoff``)
     - ``scripts/filler_gates.py``
   * - The kit's DRC deck on every window of the die that no sign-off
       draw took (``make drc-undrawn``, after ``make drc-draws``; not in
       ``make signoff``)
     - ``scripts/drc_undrawn.py``

The scan simulation is zero-delay, so lockup-latch timing is left to the
sign-off timing of mode ``shift``. The bank slack table reads the kit's
Liberty files as shipped and has not been compared with the sign-off
command's own timing figures.

The clock report takes late arrivals without derates from the timer with
propagated clocks. Its pair skew is the timer's worst launch and capture
pair, which includes the enable checks of clock gates. The hold buffer
report classes each buffer by the worst hold path through it at FF, with
``scan_en`` and ``test_mode`` free as in the layout flow, so a buffer that
only an SS path needs is classed by its FF path. The kit extracts one set
of parasitics, so the three SPEF files of a sign-off run are equal and no
check can tell a SPEF of one corner from another.

5.1 Equivalence
---------------

Two checks compare netlists with the RTL, and they prove different
things.

.. list-table:: Equivalence checks
   :header-rows: 1

   * - Check
     - Netlist
     - Result
   * - Equivalence check of ``make equivalence``, in CI
     - The placed netlist with its scan chains, ``scan_en`` held at 0 and
       ``scan_out`` taken off both sides
     - A full proof: every compare point is proved, or the check fails
   * - The sign-off command's ``equiv`` and ``rtl`` checks
     - The final netlist
     - Both pass. The ``rtl`` check notes that it is not a full proof:
       1,611 of 48,523 compare points (lane accumulators and basis buffer
       bits) rest on 20,000 random cycles in r05

After placement the flow adds clock and hold buffers, regroups the scan
chains and routes, and the final netlist is compared with the RTL by the
sign-off command's checks alone.


6 Revision 2
============

Revision 2 adds the sticky bit ``STATUS.SWEEP_CAP`` and reads 2 in the
revision field of ``CAPABILITY`` (interface specification, section 2).
Release 1.2 kept it as a patch on the sources of 1.1 and wired it into
the 1.1 layout. From release 2.0 on, the RTL, the model and its cases,
the top-level testbench, the configuration slave's bench and the bench
list are those of revision 2 themselves, and the testbench, its models and
cases are those of the specification's locked copy.

6.1 Model and benches
---------------------

The model of revision 2 records which pairs of every sweep rotate, and gives
the sticky ``STATUS`` bits that each group sets. Every case folder holds
them in ``status.hex``, and case ``sweep_cap`` is added.
``tests/test_model.py`` checks the new bit among its checks.

The testbench predicts ``SWEEP_CAP`` for every ``STATUS`` read from
``status.hex``. A group that sets it does so between its last input beat
and its first output beat, a ``CLEAR`` acts four edges after its write
and keeps a stop on that edge, and a core reset clears it. Where the
prediction depends on the timing inside the block, the read is not
judged. Every run checks every field of ``CAPABILITY``.

The sign-off command allows 12 bench runs, so run ``sweep_cap`` takes the
place of ``slow_user`` and sends its three groups as well. The table below
gives the runs that check the new bit.

.. list-table:: Revision 2 bench runs
   :header-rows: 1

   * - Run
     - Case folders
     - Shows
   * - ``sweep_cap``
     - sweep_cap, slow_user
     - ``SWEEP_CAP`` 0 after reset and after a group in which every user
       converges, two of them in their sixth sweep; 1 after a group whose
       one capped user rotates only pair (0,2) in its sixth sweep, and
       still 1 after a later group with no stop at the cap; 0 after
       ``CLEAR``; 1 after a group whose capped user rotates only pair
       (0,3) in its sixth sweep; a ``CLEAR`` acting on the edge before a
       stop at the cap, on it and on the edge after it; each slow_user
       group, with a ``CLEAR`` after it (R4)
   * - ``framing``
     - framing
     - ``SWEEP_CAP`` beside ``FRAME_ERROR`` after every group and every
       ``CLEAR``; groups 1 and 5 set both, and one ``CLEAR`` clears both
   * - every run
     -
     - ``CAPABILITY`` in every field; ``SWEEP_CAP`` in every background
       ``STATUS`` read and at the end of the run

The edge on which a stop sets the bit follows from the lane schedule,
which the interface leaves open, so run ``sweep_cap`` finds it at the
ports. It runs the group of one capped user from a core reset again and
again, with the first beat taken on a chosen edge, and relies on the
block repeating its schedule from the same reset and input timing. A
read shows the bit as it stands after the edge
that follows its address, and a ``CLEAR`` acts on the fourth edge after
its write, so each reaches every second ``clk`` edge only. The run
therefore takes the first beat on either phase of ``cfg_clk``. One trial
reads ``STATUS`` every 8 edges, two more halve the gap between the last
0 and the first 1, and one on the other phase settles the last edge.
Three trials then put a ``CLEAR`` on the edge before the stop, on it and
on the edge after it.

``csr_tb`` drives ``sweep_cap`` pulses as it drives ``frame_error``, most
of them near a ``CLEAR``, and 17 to 27 a run land on the clearing edge.

6.2 Results
-----------

The results below are those of the revision 2 sources of release 2.1,
with the clock gates of its units, from run r10 and from ``make unit``
and ``make gates`` on the same sources; ``make bench`` was last run on
the sources of release 2.0.

.. list-table:: Revision 2 results
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench`` (simulator of the unit benches)
     - 12 of 12 runs pass, 21 s in all, ``FIGURE cycles 56053``
   * - Bench check of the sign-off command (Verilator), and ``gatesim``
       on the final netlist
     - 12 of 12 runs pass on the RTL (16 of 16 items) and on the final
       netlist (24 of 24 items)
   * - ``make unit``
     - every run of every unit bench passes (46 runs)
   * - ``make gates`` (section 3.1)
     - 72 gates meet both conditions in the workload and framing runs
       (75 in release 3.0)
   * - ``tests/test_model.py``
     - 17 passed
   * - Sign-off checks ``coverage`` and ``mutants``
     - 98.9% of lines, 98.5% of branches; mutants 90% over all modules
       and 90% in control logic (survivors 2, 27, 30, 97 and 99)

Release 1.2 found the same edge for the stop at the cap in run
``sweep_cap`` (4,526 edges after the group's first beat) and the same
three ``CLEAR`` results in both simulators.

In release 2.0, mutants 2, 33 (mutant 32 of release 1.1), 99 and 101
survived as in section 2.1, and mutant 27 was new. Release 2.1's draw
(run r10) leaves 2, 27, 97 and 99, and 30, a lane state decode; 30 is
analysed at the end of this section. In the dispatcher's ``sweep_cap`` pulse
(``dispatcher.sv``, line 476) it holds ``start`` at 0 in the term
``!start``, so the pulse no longer waits for a cycle without a group
start. A group starts only while no group is active and the selector is
idle. The selector leaves its gain state only after every user has
stopped and no result is pending, and it returns to idle only after the
layer list. No pair result is therefore taken in a cycle in which a
group starts, and no stimulus reaches the mutant. On a copy of the RTL
with the term removed and an error whenever a start and a pair result
fall on one edge, all 12 runs passed in the simulator of ``make bench``
without that error, which fired at once when given a start alone. The
term is redundant in the RTL, which was kept as the layout ECO of
release 1.2 implemented it.

**Mutant 30.** In lane 1 it inverts bit 0 of ``state`` in the decode of
the ``ANGLE`` case (``lane.sv``, line 620) in the logic of ``count`` only.
``ANGLE`` is 3'b111 and ``DRAIN`` 3'b110, so in the mutant the ``ANGLE``
branch's ``count <= '0`` is taken in ``DRAIN`` (when ``angle_finishing``
is high) and not in ``ANGLE``. ``count`` changes only by an issued read,
which needs ``state == PASS``, and by the clears of ``START``, ``LOCK``,
the last read of a pass and ``ANGLE``. ``DRAIN``, ``TAIL`` and ``ANGLE``
are entered only from the last read of a pass (``TAIL`` and ``DRAIN``) or
from ``DRAIN`` (``ANGLE``), and the last read clears ``count`` at the same
edge. So ``count`` is 0 in every cycle in ``DRAIN``, ``TAIL`` and
``ANGLE``, whatever its value out of reset (it has no reset), and both
changes of the mutant write 0 over 0: the mutant is equivalent, and no
bench run can catch it. On a copy of the RTL with an error whenever
``count`` is not 0 in ``DRAIN``, ``ANGLE`` or ``TAIL``, all 12 runs of
``make bench`` passed without that error (RTL of main at
782a7d3); with ``PASS`` added to the three states it fired in run
``workload`` ("count 1 in state 3"). The mutant itself was not simulated.

In release 3.0 (run r15, the repaired arithmetic of specification
section 2), the draw leaves 2, 29, 96 and 98, which are the reset of
``mi_op``, the ``!start`` term, the bank write flag and the reset of
``alu_valid`` above at the numbers of this draw, and 24, which is new and
equivalent, as shown below. Coverage is 99.0% of lines and 98.4% of
branches, and both mutant scores are 90%.

**Mutant 24.** The mutant check names it as ``mo_rot_a`` of lane 1 held
at 0 as the condition of ``term_b = -odd`` (``lane.sv``, line 922), in the
logic of ``pair_sum``. That branch assigns ``term_b`` alone, but the
check's reading of the RTL gives each pair k four multiplexers on
``mo_rot_a`` with the source of that line, for ``term_a``, ``term_b``,
``term_x`` and ``round``, because the other branches of the chain assign
all four. In the check's mutated netlist, draw 24 holds the select of a
3-bit multiplexer whose inputs are constant codes of ``round``. It gives
32768 when ``mo_rot_a`` is high, and otherwise 131071 for ``mo_sub``, 2
for ``mo_unit`` and 32768 in every other cycle. The mutant therefore
changes ``round`` only in a cycle in which ``mo_rot_a`` is high together
with ``mo_sub`` or ``mo_unit``, and ``term_b`` keeps ``-odd``. The flags
are registered from one decode of ``mi_op`` under one reset, so no such
cycle follows the first reset edge. Before that edge the sums can reach
only ``wdata``, ``hold_t`` and the basis buffer, which have no reset and
start unknown in the unmutated RTL as well. The mutant is equivalent, and
no bench run can catch it. A change of ``term_b`` itself, which the
line's text suggests, is caught by every run.

The checks below were run on copies of the RTL outside the repository
(RTL of main at fc981c1, lane 1 marked by a parameter), in the simulator
of ``make bench``.

.. list-table:: Mutant 24 checks on copies of the RTL
   :header-rows: 1

   * - Copy
     - Result
   * - ``round`` of lane 1 given the mutant's value in all four pairs
     - All 12 runs pass, with assertions and with assertions dropped
   * - An error whenever ``mo_rot_a`` is high in any lane while
       ``mo_turn``, ``mo_sub`` or ``mo_unit`` is not 0
     - All 12 runs pass without that error, over 57,980 cycles with
       ``mo_rot_a`` high in lane 1 (61,294 in lane 0, 53,305 in lane 2).
       With every such cycle of lane 1 added to the condition, the error
       fires in run ``workload``
   * - ``term_b`` of lane 1 left at ``odd`` when ``mo_rot_a`` is high,
       assertions dropped
     - All 12 runs fail, each at output beat 0 or 1 of group 0 (of group
       1 in ``sweep_cap``)

The draw on the netlist of run r16 leaves the ``!start`` term again, as
mutant 30, and mutant 1, which drops the requests of lane 1 to bank 11
(``xbar.sv``, line 164, requester 1 only). On a copy of the RTL with the
``!start`` term removed, all 12 runs of ``make bench`` pass, and a check
that prints every edge on which ``start`` meets a valid result of any kind
saw 205 group starts and no such edge. A pair result needs a user still
in its sweeps, and the selector leaves its gain state only once every user
has stopped and no result is pending, so the term is redundant and no
stimulus can catch the mutant.

Mutant 1 gives lane 1 words of 0 for its reads of bank 11 and drops its
writes there. Run ``sweep_cap`` gives lane 1 the six pairs and the gain
job of user 11 in the first ``slow_user`` group, so that user's gains
read as 0. Its columns lie on disjoint beam ports at a low level, and
none of the four layers is its own, so no output changed and only the
lane assertion on returned data (``lane.sv``, line 1102) fired. The
mutant check reads the RTL without assertions. The third ``slow_user``
group therefore repeats the first with user 11 at three times the
amplitude and N 16, which makes layers 0 to 2 its own and layer 3 that
of user 5. Its pairs still skip, so lane 1 takes the same jobs of user
11. On a copy of the RTL with the mutant (requester 1 and bank 11 only)
and every assertion dropped, ``sweep_cap`` fails at the descriptor of
layer 0 in that group, which names user 5, mode 1 where the model gives
user 11, mode 0, and the other 11 runs of ``make bench`` pass. All 12
runs pass on the RTL. With these cases the sign-off command's mutant
check (``--only`` lock, design, bench, coverage and mutants on the netlist
of run r16) caught 27 of 30 mutants of its draw over all logic (2, 24
and 30 left) and 18 of 20 of its control draw (96 and 98 left), 90% in
each. The L's sign-off of run r17, on the netlist with the rounding floor
of specification section 2.8, gave the same scores and the same
survivors.

The checks below were each seen to fail once, on copies outside the
repository.

.. list-table:: Revision 2 checks on broken inputs
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - Revision 2 testbench
     - The 1.1 RTL
     - All 12 runs fail, first with "ERROR at edge 30: CAPABILITY reads
       01101003"; ``sweep_cap`` also with "STATUS.SWEEP_CAP reads 0 after
       a group in which one user stops at the cap, expected 1"
   * - Run ``sweep_cap``
     - ``CLEAR`` given priority over the stop in ``core_status``; the
       status input tied low; either term of the rotated test removed;
       the stop taken in the fifth sweep; the bit read one register late
     - Fails each time, the first with "CLEAR acting 0 edges from the
       stop at the cap leaves SWEEP_CAP 0"
   * - ``csr_tb``
     - ``CLEAR`` given priority over the stop; the 1.1 RTL
     - 3 of 4 runs fail; every run fails
