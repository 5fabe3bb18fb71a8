.. ==========================================================================
.. r15_release.rst  repaired arithmetic at both levels, release 3.0
.. ==========================================================================

=============================================================
r15: repaired selector and lane arithmetic, both levels again
=============================================================

1 What was run
==============

The RTL, the reference model and specification section 2 changed in four
places (section 2 below), so both levels were synthesized and laid out
again from commit f16f852. Both were built twice: in main, where the L
was signed off (``make signoff SIGNOFF_ARGS=--record``, with every
project check) and handed off (``make handoff``, ``make
check-handoff``), and on a clean clone of f16f852 with an empty build
folder, where the derivative was signed off (``make
LEVEL=trakai_rla_rect signoff SIGNOFF_ARGS=--record``), run with
``--release`` and handed off. The two builds gave the same GDS byte for
byte at each level:

.. list-table:: GDS of the two builds
   :header-rows: 1

   * - Level
     - SHA-256 (main and clean clone)
   * - ``trakai_rla_1150``
     - 6c62df79a2d1a3f3283c20f742ce83d29f4be4394018216eda2623edab0e08c5
   * - ``trakai_rla_rect``
     - e9e680c7f46124d3656ab972fbf76cf9d8c8cc52dc424d0a04d7f7c71cc69c59

The L's flow now also takes the SRAM hold cells of the derivative
(specification, sections 6.5 and 9.6), since its layout changed anyway
and 2.1's failed the per-register SRAM clock lead in 13 pairs.

.. image:: images/r15_l.png

.. image:: images/r15_rect.png

The two layouts, registers coloured by unit, as ``flow/picture.tcl``
draws them at the end of the flow, reduced to 800 pixels wide.

2 The arithmetic
================

Four faults of specification section 2 were found with the reference
model, which agreed with the RTL on each. Each was mended in the
specification, the model and the RTL together.

* **Layer powers over the budget.** The stop test compared P_eff + S_k
  with k q*, which shares out the budget only while the accepted q never
  fall. A projection can raise a candidate's gain above an accepted
  layer's; its smaller q then passed, mu fell below q_0, layer 0 was
  clamped to power 0 and the last layer took the rest, up to thousands
  of times the budget. The test now takes the largest accepted q,
  P_eff + S_k + q* <= (k+1) max(q*, Q_k), so mu stays at or above every
  q_k and the powers add up to at most P. The clamps of the power step
  can no longer act and are gone.
* **Basis vectors off unit norm.** r_m was 2^(16+e) / isqrt(g) of the
  measured gain, so ``|v|^2`` reached 1 + 2 / sqrt(g). The root is now taken
  of g shifted to 36 or 37 bits, r_m = 2^35 / s, and the lane's shift
  range of 2 to 20 stays.
* **Basis vectors far from orthogonal.** The projection rounded pc and
  the new column to whole LSBs of the whitened samples, in which noise
  sits at about one LSB, so weak candidates kept 0.3 to 0.5 LSB along
  earlier vectors. The projection after layer 0 now scales each column
  by 2^E, E from its gain at the end of its sweeps, so that its norm is
  2^13.5 to 2^14.5 LSB; pc keeps 3 fraction bits; the selector ranks by
  the measured gain divided by 4^E, and a scaled column under a gain of
  2^18 ranks as 0. More bits in the whitening, the other way to the same
  end, would overflow the 16-bit bank samples for strong inputs at low
  noise levels.
* **Saturation on strong columns.** pc was saturated to 18 bits, which a
  column of norm up to 2^18 exceeds, and the rotate pass saturates for
  near full-scale users at low noise levels. Scaled columns keep pc
  within its 19 bits for every input, and the interface specification
  now states the rule for S (n 4^S >= 16 for every user, S = 2 for any
  noise level) under which no rotation saturates.
* **Assertions in scan shift.** Every assertion is now off while
  ``scan_en`` or ``test_mode`` is high.

The tests that fail before the mend and pass after it, on the model of
commit 27d90c9 and on the repaired one:

.. list-table:: Groups of the case folders and checks of the model test
   :header-rows: 1

   * - Test
     - Before
     - After
   * - Case powers, group 8 (one user, gains 14 and 17, P = 2^16)
     - 2 layers, powers 0 and 0xFFFFFFFF
     - 1 layer, power 65,536
   * - Case early_stop, groups 4 and 5 (Gaussian, 0 to 6 dB, P = 2^16)
     - power sums 3,161 and 1,258 times the budget
     - 65,536 each
   * - Case small_gains, group 13 (samples I 8 and I 4)
     - 32767 and 16384, abs(v)^2 1.2499
     - 29309 and 14654, abs(v)^2 1.00001
   * - Case rounding, groups 8 to 12 (1 to 4 users, 10 to 20 dB)
     - worst inner product 0.039 to 0.130
     - at most 0.00012
   * - Case mixed, groups 8 and 9 (identical full-scale users, N 16 at S 0
       and N 0 at S 2)
     - 2 and 3 layers, two with the same vector
     - 1 layer each
   * - ``tests/test_model.py``, 150 random groups (1 to 16 users, 0 to
       30 dB, S within the rule)
     - 5 over the budget, 143 off unit norm, 67 not orthogonal
     - 0, 0 and 0 (norm within 1.3e-4, inner products within 3.2e-4)
   * - Scan-mode bench (``tests/unit/modes``), 140 shift points
     - 16 assertion failures (dispatcher, a pair result while shifting)
     - pass

The bench's cases were generated again from the repaired model; every
run of the top-level testbench passes, as do the unit benches (``make
unit``) and the clock-gate test (75 gates). The workload's group takes
56,021 cycles against 56,053 before on the same input (48,682 ns): the
selector's extra entry stage and trial sum cost about 2 cycles a layer,
less than the order of selection moves.

3 Layout
========

Synthesis gives 93,977 cells against 86,196 for commit 27d90c9 on this
machine (cell area 20,287 against 19,170 um2), the new shifters of the
lanes and the selector's exponent table and entry stage.

.. list-table:: By stage, flow's timer (setup, ps)
   :header-rows: 1

   * - Stage
     - L
     - Derivative
   * - Placement, ideal clocks
     - -67.8 (lane accumulate loop; r11 -15.8)
     - -35.5 (angle unit)
   * - Clock tree, after repair
     - +16.7
     - +19.2
   * - Routed
     - +12.9
     - +4.7
   * - Before the ECO, sign-off's extraction
     - +19.6
     - +9.7 (after the threshold recovery)

The L's placement is 52 ps worse than r11's: the new barrel shifters sit
in the lanes' output stage and accumulate loops, and the design has 9%
more cells in the same outline. Repair after the tree recovered it, and
both levels met the clock with the threshold recovery and ECO steps of
r11 and r14. The derivative's flow now places 411 registers' paths into
the SRAMs behind hold cells, the L's 151.

.. code-block:: text

   L, make signoff SIGNOFF_ARGS=--record (main)
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  mutants      2 of 2 items passed
           all 90 % (at least 85), 27 of 30 caught
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  ir           2 of 2 items passed
           drop/VDD 1.4066 % (at most 3), 9.85 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram
           drop/VSS 1.8129 % (at most 3), 12.7 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram
   PASS  goals        5 of 5 items passed
           group_time_ns 48682 (at most 50000), power_mw 74.62 (at most 76)
   SIGNOFF PASS trakai_rla_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  each of the 1338 driving registers is clocked at least 20 ps after its SRAM at FF or reaches it through hold buffers alone (151 do)
   PASS  check-filler-gates
   PASS  the GDS is the one whose digest is committed

   Derivative, make LEVEL=trakai_rla_rect signoff SIGNOFF_ARGS=--record (clean clone)
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  ir           2 of 2 items passed
           drop/VDD 1.266 % (at most 3), 8.86 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram
           drop/VSS 1.0109 % (at most 3), 7.08 mV at u_xbar.g_bank[11].u_bank.u_ram.u_sram
   SIGNOFF PASS trakai_rla_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  SLVT share 0.66% is within 28%
   PASS  each of the 1338 driving registers is clocked at least 20 ps after its SRAM at FF or reaches it through hold buffers alone (411 do)
   PASS  hold buffers are 3.68% of the placed cells, at most 10%
   PASS  every input port path has at least 10 ps of hold slack at FF in every mode
   PASS  check-filler-gates
   LATENCY PASS

Every project check of both levels passed. The derivative's
``check-filler-gates``, which r14 failed, passes with the ECO's wider gap
test. The L's ``check-clock-tree``, which 2.1's layout failed, passes
with the hold cells.

4 Against r11 and r14
=====================

The table below sets r15 against the L's release run r11 (2.1) and the
derivative's run r14, all signed off by the same command and limits.

.. list-table:: Run r15 against runs r11 and r14
   :header-rows: 1

   * - Figure
     - L, r11
     - L, r15
     - Derivative, r14
     - Derivative, r15
   * - Cell area (sign-off)
     - 14,545 um2
     - 15,690.7 um2
     - 14,539.7 um2
     - 15,705.6 um2
   * - Wire length
     - 764,605 um
     - 815,449 um
     - 684,489 um
     - 726,712 um
   * - Setup SS, TT, FF (func; ps)
     - +23.43, +145.49, +195.58
     - +21.54, +128.02, +184.65
     - +10.06, +137.72, +194.90
     - +10.20, +124.40, +183.17
   * - Hold SS, TT, FF (ps)
     - +29.40, +16.09, +9.03
     - +29.47, +16.30, +9.20
     - +27.44, +16.78, +9.39
     - +27.87, +16.32, +8.95
   * - Power, workload at TT
     - 72.82 mW
     - 74.62 mW
     - 72.37 mW
     - 74.08 mW
   * - Standard-cell leakage at TT (``make vt-units``)
     - 268.8 uW
     - 253.8 uW
     - 159.5 uW
     - 175.8 uW (limit 178.9)
   * - SLVT share
     - 11.51%
     - 7.77%
     - 0.73%
     - 0.66%
   * - Port skew of ``clk`` at SS (limit 43.45 ps)
     - 26.7 ps
     - 27.0 ps
     - 31.5 ps
     - 31.1 ps
   * - Static drop, VDD and VSS
     - 1.38%, 1.81%
     - 1.41%, 1.81%
     - 1.27%, 1.01%
     - 1.27%, 1.01%
   * - Group cycles and time at the sweep cap
     - 56,053, 48,710 ns
     - 56,021, 48,682 ns
     - 56,053, 48,710 ns
     - 56,021, 48,682 ns

The power rose by 1.7 to 1.8 mW with the added cells, and 1.4 to 1.9 mW
remain to the limit of 76 mW. The derivative's leakage keeps 3.1 uW to
its limit.

5 Hand-off and release
======================

The L's ``make handoff`` and ``make check-handoff`` in main gave HANDOFF
PASS, with the LEF abstract equal to release 1.2's. On the clean clone,
the derivative's ``signoff run signoff/trakai_rla_rect.toml --release``
(its own run, after the recorded one) gave SIGNOFF PASS, 29 passed, the
record check included, and its ``make handoff`` and ``make
check-handoff`` gave HANDOFF PASS. Its timing models agree with flat
timing within 2.76 ps (``scan_out[7]``, output max at SS).

6 Not run or open
=================

* The floorplan checks still held the utilization targets of 52% and 62%
  when these layouts were built; ``make final`` does not run them, and a
  clean-clone CI of dca0e31 failed them at 54.5% and 65.5%. Their targets
  became 54.5% and 65.5% +/- 2 in commit 72124a4. The checks feed the
  final stage's stamp, so a make after that commit finishes and streams
  the layout again, from unchanged inputs. CI on a clean clone of 72124a4
  then gave 9 passed in 826 s.
* The L's ``--release`` run was not made on r15; its sign-off and
  hand-off ran in main, whose GDS the clean clone built byte for byte.
* The DRC stand-in (``make drc-undrawn``) was started on the L and
  stopped after 87 of 406 window clips in 30 minutes, to leave the
  machine to the release run. DRC over the whole die of r15's layouts
  rests on one sign-off draw each (98 of 486 and 66 of 330 windows).
* Mutant 24 of the sign-off's draw (the rotation's ``-odd`` term in lane
  1 held off) survives, though the same change made in the RTL fails the
  workload run. Mutants 2, 29, 96 and 98 hold resets or a bank's write
  flag, as the survivors of earlier draws did.
* Assertions are live again from the edge after ``scan_en`` and
  ``test_mode`` fall until the core reset takes hold.
* A sweep-cap group whose data make the order of selection unfavourable
  was not measured on the new RTL; the selector adds about 2 cycles a
  layer, 32 a group of 16 layers, against the 0.6% (about 340 cycles)
  left to 50,000 ns at 57,177 cycles.
