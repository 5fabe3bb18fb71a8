.. ==========================================================================
.. r12_vt_recovery.rst  threshold recovery tried on a copy of the L
.. ==========================================================================

================================================
r12: threshold recovery on a copy of the L (2.1)
================================================

1 What was run
==============

The derivative must bring its standard-cell leakage at TT to 178.9 uW or
less (specification, section 9.8), and its routed database did not exist
yet. ``flow/vt_recovery.tcl`` was therefore developed and measured on
copies of the L's routed database of release 2.1 before the ECO stage
(``5_route.odb`` of run r11) and of the sign-off's SS and FF extraction of
that layout, outside the L's build folder. In that order:

1. ``flow/vt_recovery.tcl`` at a setup margin of 10 ps, then again at
   20 ps;
2. ``flow/eco.tcl`` with the Makefile's settings on the 10 ps result;
3. the layout flow's finish and GDS steps on the ECO's result, into a
   final folder of its own;
4. ``signoff run signoff/trakai_rla_1150.toml --only timing -D
   final=FOLDER`` on that folder;
5. ``scripts/vt_share.py`` and ``make vt-units`` on netlists written from
   the databases;
6. two broken copies of the script, to see its checks fail (section 4).

The step took 3.3 to 4.4 minutes and 1.35 GB with 4 threads. Writing the
10 ps run's database again gave the same bytes.

2 Cause and fix
===============

The tree stage's setup repair, on estimated parasitics, made 14,248
threshold swaps and left 11,175 SLVT cells in the routed layout. With the
sign-off's extraction the worst path had 22.47 ps, so no SLVT cell had
less slack than that through it. The step swaps them back from the most
slack to the least, timing each swap at once. Its report at 10 ps::

   before  func     setup SS    22.47  hold FF    6.31  over slew limit 0  over capacitance limit 0
   SLVT cells                              11175
     swap taken back, func                 964
     swap taken back, capture              1
     swapped to LVT                        10210
   SLVT cells left, by slack through the cell (func, SS, ps)
     <15       857
     <20       103
     <30         5
   after   func     setup SS    10.02  hold FF    6.31  over slew limit 0  over capacitance limit 0
   after   shift    setup SS  4799.36  hold FF    6.31  over slew limit 0  over capacitance limit 0

No SLVT cell sat on a clock network, none was dont_touch, and every one
of the kit's 212 SLVT cells has an LVT twin whose LEF pins and
obstructions are the same but for the threshold implant layers. The ECO
stage that followed kept setup at 10.02 ps and brought hold to 9.02 ps as
in r11, with 53 cells added against 57 and 541 nets routed again against
551. 893 of the 965 cells left at SLVT are in the lanes. With every SLVT
cell swapped, setup at SS is -64.11 ps (section 4).

3 Results
=========

The table below sets the trial (step, ECO, finish) against release 2.1.
Timing is the sign-off command's, worst of the three modes; leakage and
SLVT counts are those of ``make vt-units`` on the final netlist.

.. list-table:: Release 2.1 (r11) against the trial
   :header-rows: 1

   * - Figure
     - 2.1 (r11)
     - Trial
   * - SLVT cells (share)
     - 11,173 (11.51%)
     - 965 (0.99%)
   * - Standard-cell leakage at TT
     - 268.8 uW
     - 163.3 uW
   * - Setup SS, TT, FF (func and capture)
     - +23.43, +145.49, +195.58 ps
     - +10.06, +128.53, +185.50 ps
   * - Setup SS (shift)
     - +4,798.5 ps
     - +4,798.5 ps
   * - Hold SS, TT, FF (every mode)
     - +29.40, +16.09, +9.03 ps
     - +29.40, +15.99, +9.03 ps
   * - Worst slew and load at SS
     - 267.2 ps, 14.18 fF
     - 267.3 ps, 14.18 fF

The sign-off run passed all 8 checks that it ran::

   PASS  parasitics   3 of 3 items passed, 669 s
   PASS  electrical   19 of 19 items passed, 669 s
   PASS  corners      14 of 14 items passed, 676 s
   PASS  slack        54 of 54 items passed, 676 s
   PASS  exceptions   3 of 3 items passed, 1658 s
   PASS  clocks       24 of 24 items passed, 1660 s
   PASS  constrained  26 of 26 items passed, 1660 s
   PASS  sdc          30 of 30 items passed, 1662 s
   figures: period_ns=0.869 setup_slack_ns=0.010058 hold_slack_ns=0.009028 timed_endpoints=98685 exceptions=2 excepted_endpoints=0

The worst setup path is now ``g_lane[0].u_lane.mo_op[3]`` to
``g_lane[0].u_lane.wdata[27]``. The sign-off read 0.04 ps more than the
flow's timer (10.06 against 10.02 ps).

The margin sets the leakage. Before the ECO stage, the two runs gave:

.. list-table:: Setup margin against leakage (step alone)
   :header-rows: 1

   * - Margin
     - Swapped
     - Left SLVT
     - Leakage at TT
     - Setup SS, flow's timer
   * - 10 ps
     - 10,210
     - 965
     - 163.6 uW
     - +10.02 ps
   * - 20 ps
     - 9,655
     - 1,520
     - 170.7 uW
     - +20.01 ps

4 Checks seen to fail
=====================

A copy of the script that kept every swap, in every mode, stopped without
writing a database::

   after   func     setup SS   -64.11  hold FF    6.31  over slew limit 0  over capacitance limit 0
   FAIL  func setup at SS -64.11 ps under 10.00 ps
   FAIL  capture setup at SS -64.11 ps under 10.00 ps

A copy that also gave 91 cells of the 20 worst hold paths at FF their
SLVT twin stopped on hold::

   FAIL  func hold at FF 5.16 ps, was 6.31 ps

5 Unchecked and open
====================

* The derivative's own routed database did not exist, so the step has
  not run on it. The figures above are the L's, whose GDS stays 2.1's.
* The Makefile does not call the step yet. The integrator adds it to the
  derivative's ECO recipe alone.
* The slew and capacitance check of the step was not seen to fail.
* Of the sign-off, only ``--only timing`` ran. Power, IR, DRC, LVS,
  routing and the project's own checks did not run on the trial layout.
  The sign-off's leakage of 2.53 mW in r11 would fall by about the
  0.11 mW above, an estimate.
* SLVT fill and decap cells (9,257 in the routed layout) keep their
  threshold; ``make vt-units`` does not count them.
