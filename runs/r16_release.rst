.. ==========================================================================
.. r16_release.rst  projection rescaled at every layer, both levels
.. ==========================================================================

=====================================================================
r16: projection that rescales at every layer, both levels again
=====================================================================

1 What was run
==============

Specification section 2.8, the reference model and the selector changed
(section 2 below), so both levels were synthesized and laid out again
from the RTL of commit 1f81f93 in main. Later commits change the model's
diagnostics, the tests, the documents and this record, and no input of
synthesis or layout. The L's first ``make signoff SIGNOFF_ARGS=--record``
ran before the case folders were generated again and failed the bench,
coverage, mutant and gate-level checks on the stale cases; every layout
check and every project check of that run passed, and its figures are the
L's row of ``runs/signoff.csv``. The derivative's recorded sign-off ran
with the new cases. Each level was then signed off with ``signoff run
signoff/LEVEL.toml --release`` in a run of its own, and handed off.

.. image:: images/r16_l.png

.. image:: images/r16_rect.png

The two layouts, registers coloured by unit, as ``flow/picture.tcl``
draws them at the end of the flow, reduced to 800 pixels wide.

2 The projection
================

The projection after layer 0 scaled each column by 2^E, E from its gain
at the end of its sweeps, and every later projection used E = 0. A column
that later projections shrank to a few percent kept 8 to 10 significant
bits, and the selector ranked a scaled column under a gain of 2^18 as 0,
which dropped every residual under 1/23 to 1/45 of its scaled length,
whatever its gain. Two users whose columns differ by an orthogonal part
of 1/40 gave one layer where the second adds 30 dB over the noise.

Every projection now scales the column to a norm of 2^13.5 to 2^14.5
(E from its current gain, never below 0 after layer 0). The selector
keeps each column's next E and the sum F of its E (6 bits, saturated at
31), sends the E with every PROJ job, and ranks by g_x' / 4^F; the floor
is gone. Synthesis gives 97,429 cells against 93,977 (17,041 registers,
388 more).

Searches with the model (verification plan, section 1.1) showed that the
orthogonality of basis vectors follows how nearly dependent the accepted
columns are, as a Gram-Schmidt orthogonalization in 16-bit words does.
Section 2.8 now states it by R_min,k, the smallest share of its norm that
the column of any layer up to k kept: ``|<v_j, v_k>|`` <= 2^-10 / R_min,k,
and 0.01 while every R_i >= 1/10. The figure rests on search, and a
candidate wholly in the span of the accepted layers can be selected on
its rounding (section 6).

The tests that fail on the model of release 3.0 and pass now:

.. list-table:: Groups and checks against the model of release 3.0
   :header-rows: 1

   * - Test
     - Release 3.0
     - Now
   * - Two users at N 8192, user 1 the first plus an orthogonal part of
       1/40 (case small_gains, ``test_added_rate``)
     - 1 layer
     - 2 layers, powers 2,715,061,456 and 1,579,905,838
   * - Two single users at N 16 whose third column lies nearly in the span
       of the first two (case small_gains, ``test_added_rate``)
     - 2 layers each
     - 3 layers each
   * - Correlated users at 40 dB and more (12 groups of
       ``tests/test_model.py``, 4 of case small_gains)
     - layers dropped (for instance 11 of 12, 9 of 10, 12 of 14)
     - every layer that the stop test takes
   * - Selector unit bench, scaled suite (E with every PROJ job, ranking by
       the sum of E)
     - wrong exponents, candidates and layer counts
     - pass

The group at the sweep cap takes 56,021 cycles on the workload input, as
before (48,682 ns): the selector adds no stage. Groups that release 3.0
stopped early now run on to the layers that they add, which costs time
up to the 16-layer case that the sweep-cap figure already covers (a
searched 16-user group took 56,515 cycles, 49,112 ns).

3 Layout
========

Synthesis gives 97,429 cells (cell area 20,645 um2) against 93,977, with
388 registers more in the selector's exponent sums. The flows of commit
72124a4 were run unchanged. At placement the L read -30.3 ps of setup with
ideal clocks (r15: -67.8) and the derivative -0.7 ps (r15: -35.5). The
floorplan checks read 55.4% and 66.6% against their targets of 54.5% and
65.5% +/- 2.

The two ECO stages were first started together, and their parasitic
extractions (nine timing sessions each, about 2.8 GB apiece) ran the
machine out of memory: the L's run was killed and the derivative's
stopped by hand. Each was then run alone and finished.

.. code-block:: text

   L, make signoff SIGNOFF_ARGS=--record (main, stale cases)
   FAIL  bench        14 of 16 items passed
           fail run/test=early_stop: BENCH FAIL (10 errors) ...
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  ir           2 of 2 items passed
           drop/VDD 1.466 % (at most 3), 10.3 mV at clkbuf_leaf_20_clk (235.278, 31.59)
           drop/VSS 1.8424 % (at most 3), 12.9 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram
   SIGNOFF FAIL trakai_rla_1150 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
   PASS  each of the 1338 driving registers is clocked at least 20 ps after its SRAM at FF or reaches it through hold buffers alone (21 do)
   PASS  hold buffers are 2.99% of the placed cells, at most 10%
   PASS  the GDS is the one whose digest is committed

   L, signoff run signoff/trakai_rla_1150.toml --release (main)
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS trakai_rla_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Derivative, make LEVEL=trakai_rla_rect signoff SIGNOFF_ARGS=--record (main)
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), 26 of 30 caught
   PASS  drc          3 of 3 items passed
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  ir           2 of 2 items passed
           drop/VDD 1.2611 % (at most 3), 8.83 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram
           drop/VSS 1.0107 % (at most 3), 7.07 mV at u_xbar.g_bank[11].u_bank.u_ram.u_sram
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS trakai_rla_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  SLVT share 0.25% is within 28%
   PASS  hold buffers are 2.32% of the placed cells, at most 10%
   26194 one-site fillers between two cells; 0 of them at a gate line's end
   LATENCY PASS

   Derivative, signoff run signoff/trakai_rla_rect.toml --release (main)
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS trakai_rla_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4 Against r15
=============

.. list-table:: Run r16 against run r15
   :header-rows: 1

   * - Figure
     - L, r15
     - L, r16
     - Derivative, r15
     - Derivative, r16
   * - Cell area (sign-off)
     - 15,690.7 um2
     - 16,106.0 um2
     - 15,705.6 um2
     - 16,049.8 um2
   * - Wire length
     - 815,449 um
     - 838,518 um
     - 726,712 um
     - 741,367 um
   * - Setup SS, TT, FF (func; ps)
     - +21.54, +128.02, +184.65
     - +19.01, +141.08, +197.88
     - +10.20, +124.40, +183.17
     - +9.95, +134.94, +194.62
   * - Hold SS, TT, FF (ps)
     - +29.47, +16.30, +9.20
     - +28.61, +15.90, +9.42
     - +27.87, +16.32, +8.95
     - +26.80, +17.09, +9.12
   * - Power, workload at TT
     - 74.62 mW
     - 74.72 mW
     - 74.08 mW
     - 74.00 mW
   * - Standard-cell leakage at TT (``make vt-units``)
     - 253.8 uW
     - 269.6 uW
     - 175.8 uW
     - 171.1 uW (limit 178.9)
   * - SLVT share
     - 7.77%
     - 9.15%
     - 0.66%
     - 0.25%
   * - Port skew of ``clk`` at SS (limit 43.45 ps)
     - 27.0 ps
     - 29.8 ps
     - 31.1 ps
     - 28.7 ps
   * - Static drop, VDD and VSS
     - 1.41%, 1.81%
     - 1.47%, 1.84%
     - 1.27%, 1.01%
     - 1.26%, 1.01%
   * - Registers behind SRAM hold cells
     - 151
     - 21
     - 411
     - 94

5 Hand-off
==========

``make handoff`` and ``make check-handoff`` gave HANDOFF PASS at both
levels in main: the L's from its ``--release`` run (a first try from the
failed recorded run stopped at ``check-handoff-gds``, which requires the
sign-off verdict PASS), with the LEF abstract equal to release 1.2's, and
the derivative's from its recorded run. The timing models agree with flat
timing within 5.09 ps for the L and 2.77 ps for the derivative (input
setup at SS on a scan input), against a tolerance of 10 ps.

6 Not run or open
=================

* The orthogonality figure of specification section 2.8 rests on search,
  not proof, and the last climb was still rising when it stopped at
  0.96 of the earlier constant 2^-10; the section states 2^-9.
* A candidate wholly in the span of the accepted layers can be selected on
  the rounding of its projections: 111 such layers in 81 groups of exactly
  dependent columns (gains 1 to 172, R_k 2.1e-4 to 6.1e-4). No floor
  stops them; every one found has R_k under 2^-10, which a floor on R_k
  could use, not tried.
* The DRC deck ran on one sign-off draw of each level (98 of 486 and 66 of
  330 windows); the stand-in for the rest (``make drc-undrawn``) was not
  run.
* Mutant 1 (lane 1's requests to bank 11 dropped) survives: in every run
  that bank serves lane 1 only for a user whose layers never reach the
  output, and a slow_user group that would catch it was begun but its
  case was not generated. Mutant 30 (the ``!start`` term of the sweep-cap
  flag) is redundant, as a check of 205 group starts showed. 2, 24, 96
  and 98 survive as before.
* The L's first recorded sign-off failed its function checks on stale
  cases; its ``runs/signoff.csv`` row holds that run's figures, which the
  ``--release`` run's record check compared.

7 Sign-off again with the cases of commit bfc4090
=================================================

Commits 30eee19 and bfc4090 add groups to cases ``slow_user`` (a third
group, which makes lane 1 serve bank 11 for the user whose modes lead the
layer list) and ``small_gains`` (two groups of sixteen users on the
columns of Kahan matrices), and change no input of synthesis or layout.
The GDS of each level in main is the one signed off above (SHA-256
e8a8fdeb... and 0b7f5366...). Each level was signed off again in main
with ``make [LEVEL=trakai_rla_rect] signoff SIGNOFF_DIR=<folder of its
own>``, the L at bfc4090 and the derivative after it at 09e5bb6 (which
changes documents only), so that the folders of the runs above stayed as
they were:

.. code-block:: text

   SIGNOFF PASS trakai_rla_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trakai_rla_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants   90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  mutants   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Every figure equals the one recorded above (setup +19.0 and +9.95 ps,
hold +9.42 and +9.12 ps, 74.72 and 74.00 mW), and the record check passed
against ``runs/signoff.csv``. Mutant 1 is caught now, and the mutant
scores rise from 86.7% to 90%; 2, 24, 30, 96 and 98 survive. Every
project check passed in both runs. The Makefile keeps settings of its
command line out of sub-makes, so the project checks read the netlist,
DEF and parasitics in each level's default sign-off folder, those of the
runs above on the same GDS, and not the folder that ``SIGNOFF_DIR`` named.

**DRC stand-in.** ``make drc-undrawn`` ran the kit's deck of the flow on
every window that the sign-off draw of the L left (the draw of its
``--release`` run), with six workers, beside the two sign-off runs:

.. code-block:: text

   98 of 486 windows covered by 1 draws, 388 undrawn
   80 undrawn windows hold no shape, 308 hold shapes; 98 drawn windows beside them are the reference
   deck reports: 406 run here, 0 kept from a byte-identical clip, 0 kept from a clip with the same shapes and texts
   308 undrawn windows with shapes run, 80 empty; 0 markers in rules absent from 98 reference windows
   PASS  drc_undrawn

So every window of the L's die was checked with the kit's deck: 98 by the
sign-off command's draw, 308 by the stand-in, and 80 in the notch hold no
shape that the deck reads.

**Clean-clone rebuild.** A clone of main at 09e5bb6 with an empty build
folder ran ``make final`` for the L. The first make was stopped in the
ECO stage's parasitic extraction, to leave memory to the derivative's
sign-off, and a second make went on from the stages that the first had
finished. Its GDS has the SHA-256 of the signed-off one, e8a8fdeb....
``make LEVEL=trakai_rla_rect final`` in the same clone then laid out the
derivative from its floorplan on, from the clone's synthesis, and its GDS
has the SHA-256 of the signed-off one, 0b7f5366.... Both layouts of r16
rebuild byte for byte from committed files.

**DRC stand-in of the derivative.** ``make LEVEL=trakai_rla_rect
drc-undrawn`` then ran the deck on the 264 windows that the derivative's
sign-off draw left, all of which hold shapes, with six workers, beside
the clean-clone rebuild and the CI run:

.. code-block:: text

   66 of 330 windows covered by 1 draws, 264 undrawn
   FAIL  11 markers of GATE.S.1 in undrawn window 14,4
   264 undrawn windows with shapes run, 0 empty; 11 markers in rules absent from 66 reference windows
   FAIL  drc_undrawn

The 11 markers lie in one strip at x 141.679 to 141.767 um, y 46.425 to
46.73 um, at the right edge of ``_145833_`` (OA332x1, FN, x 141.156 to
141.750) beside a decap, in row 168. The row below is cut there for the
halo above bank 8's SRAM (from x 122.4 to 142.3 um), so the gate lines of
row 168 end at its bottom edge. The merged gate lines start at y 46.435,
except the last one of the OA332x1, which starts 1.5 nm higher, so over
those 1.5 nm the deck sees its neighbours 88 nm apart. It is the same
rule as the one-site fillers of run r10 at another cell edge, which
``check-filler-gates`` does not look for (it counts only one-site fillers
between logic cells). The derivative's layout of r16 therefore has one
DRC error by the kit's deck, outside every sign-off draw, and it was
handed off with it. It is not repaired: a fix moves or flips that cell in
the ECO stage and needs the derivative signed off, released and handed
off again.
