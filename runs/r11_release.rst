.. ==========================================================================
.. r11_release.rst  release run of trakai_rla 2.1 without GATE.S.1 places
.. ==========================================================================

============================================
r11: release run of 2.1, one-site gaps moved
============================================

1 What was run
==============

Run r10 (commit 41ff990) met every target of release 2.1, but its layout
held two one-site fillers at the end of a gate line, in windows (7,13) and
(20,9), where the kit's DRC deck marks GATE.S.1 (run r10, section 5), and
no sign-off draw had taken either window. Commit ac3d2fe changes the ECO
stage alone, so that no such place is left (section 2). On a clean clone
of ac3d2fe, with an empty build folder and an empty HOME, in that order:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage from synthesis to
   GDS with the ECO stage, the sign-off command with
   ``signoff/trakai_rla_1150.toml``, the project's checks (now with
   ``check-filler-gates``) and the read-latency simulation;
2. ``make handoff`` and ``make check-handoff``;
3. ``signoff run signoff/trakai_rla_1150.toml --release --out
   build/signoff/release``.

A second build of the same flow sources in another checkout (main at
ac3d2fe, ``make final``) gave a GDS with the same SHA-256 as the clone's,
8e1847d90c2fb26e...; the DRC draws of seeds 2, 3 and 4 and the DRC
stand-in (section 4) ran on that build's GDS, which is byte for byte the
released one.

``flow/picture.tcl`` drew the layout as ``images/r11_final.png``.

.. image:: images/r11_final.png

2 The change
============

The kit's one-site filler (``FILLERxp5``) draws its gate from 5.0 nm below
to 275.0 nm above its origin, the logic cells to 275.5 nm. Where the row
continues beyond the cells' top edge, the gates of the two rows merge;
where it does not, a one-site filler between two logic cells ends 0.5 nm
short of both neighbours' gates, and the deck's GATE.S.1 check (exact
54 nm gate pitch, by projection) marks that strip (run r10, section 5).

``flow/eco.tcl`` now finds, after the hold repair's placement, every
one-site gap between two cells of a row whose site has no row beyond the
cells' top edge (above an R0 row, below an MX row). The test takes any
two cells, so it is wider than the rule (flops draw shorter gates and
cannot cause the mark). Each gap is widened to two sites, or closed, by
moving one of its two cells, with the cells that abut it on the far side,
by one site, where that leaves no new such gap in the row; the moved
cells' nets are routed again with those of the repair. A gap that no
move fixes stops the stage. The ECO report of this run::

   moved 3 cells from _128797_ (AO32x1_ASAP7_75t_L) by +0.054 um, gap at x 195.750 y 95.040 um
   moved 1 cells from _154572_ (AOI21x1_ASAP7_75t_L) by +0.054 um, gap at x 74.574 y 128.520 um
   one-site gaps at a gate line's end: 2, 4 cells moved
   after   func     setup SS   22.47  hold FF    9.02  input hold FF   15.86
   rerouted 551 nets

The two gaps are those of ``make filler-gates`` on r10; the other lines of
the report equal r10's, but for 15 more nets routed again (551 against
536). Two earlier versions stopped on this layout (main's build): the
first took a gap at either end of the gate line and stopped at a gap
between two flops at a row's end that no move fixed, so the test was
restricted to the cells' top edge, where the gates differ; the second
moved single cells and stopped at the gap at x = 195.750 um, whose
neighbours abut other cells on both sides, so moves now take the
abutting cells along.

``check-filler-gates`` (``make filler-gates`` with ``FILLER_GATES_EXPECT=0``)
joined the own checks of ``make signoff``; on r10's layout it fails with
2 places, on this run's it passes::

   28665 one-site fillers between two cells; 0 of them at a gate line's end, in 0 windows:

3 Sign-off
==========

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
           port_skew/func/SS/clk 0.026684 ns (at most 0.04345), u_xbar.g_bank[6].u_bank.bank_req_wdata[36]$_DFF_P_/CLK
           slew/func/TT 22.256 ps (at most 60), g_lane[0].u_lane.u_mac.a_reg[133]$_DFF_P_/CLK
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 92730 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.3829 % (at most 3), 9.68 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram
           drop/VSS 1.807 % (at most 3), 12.6 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=72.822 setup_slack_ns=0.023428 hold_slack_ns=0.009027 group_time_ns=48710
   SIGNOFF PASS trakai_rla_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the same ``make signoff`` passed: four-state reset,
scan shift of every chain, bank slack, SLVT share 11.51%, congestion,
SRAM clock lead, hold buffers 2.95% of the placed cells, input hold
(worst +15.85 ps, ``cfg_wdata[6]``), filler gates (0 places), and
``LATENCY PASS`` (5 cycles in every entry). The ``rtl`` check is not a
full proof (1,686 of 48,530 compare points rest on 20,000 random cycles).
Mutants 2, 27, 30, 97 and 99 survive as in r10 (30 is equivalent,
verification section 6.2).

Figures that differ from r10 (sign-off report), all others equal:

.. list-table:: Run r11 against r10
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup SS, TT, FF (func and capture; ps)
     - +23.37, +145.31, +195.60
     - +23.43, +145.49, +195.58
   * - Hold FF (every mode; ps)
     - +9.028
     - +9.027
   * - Worst input-port hold, FF (own check)
     - +15.84 ps
     - +15.85 ps
   * - Power (mW)
     - 72.82201
     - 72.82203
   * - Wire length, vias
     - 764,605.12 um, 992,306
     - 764,605.07 um, 992,283
   * - Markers of unjudged stock rules in the draw
     - 92,720
     - 92,730
   * - Clock skew, port skew at SS (ps)
     - 52.692, 26.684
     - 52.694, 26.684

4 DRC over the whole die
========================

**Draws.** The seeds draw the same windows on every layout of this
outline: ``scripts/drc_windows.py`` maps the same 97 windows for seed 2
on r10's and on this run's GDS, and the same 228 of 486 for the draw of
``make signoff`` with seeds 2, 3 and 4. On this run's GDS all four passed
with 0 violations (the draw of ``make signoff`` above; seeds 2, 3 and 4
in 1,472, 956 and 847 s, each beside the DRC stand-in, seed 2 also beside
``make signoff`` and seed 3 beside the hand-off). None takes
(7,13) or (20,9).

**Stand-in.** ``scripts/drc_undrawn.py`` with these four draws ran the
kit's deck on the 178 undrawn windows that hold shapes (80 in the notch
hold none) and on the 206 drawn windows beside them as the reference.
Its reports were first made in a run that took r10's four draw folders
as the map of the same windows, on this GDS; 3 reports of r10 were kept
from a byte-identical clip, 172 from a clip with the same shapes and
texts, and 209 clips were run afresh. The verdict run then took this
run's four draws and kept all 384 reports from byte-identical clips::

   228 of 486 windows covered by 4 draws, 258 undrawn
   80 undrawn windows hold no shape, 178 hold shapes; 206 drawn windows beside them are the reference
   deck reports: 0 run here, 384 kept from a byte-identical clip, 0 kept from a clip with the same shapes and texts
   178 undrawn windows with shapes run, 80 empty; 0 markers in rules absent from 206 reference windows
   PASS  drc_undrawn

The rules that fire in the reference windows, and so are not judged by
the sign-off draws either, are those of r09's stand-in (the stock rules
of the kit's deck: V2.M3.AUX.2 to V7.M8.AUX.2, LIG.S.4-5, M4.S.3 to
M5.S.5, V0.S.1, ACTIVE.LUP.1, LIG.LISD.S.7 and unnamed markers). GATE.S.1
fires nowhere: its 11 markers in each of (7,13) and (20,9) in r10 are 0
in this run's reports of those windows.

So every window of the die was checked with the kit's deck: 228 by the
sign-off command's draws, 178 by the stand-in, and 80 hold no shape that
the deck reads. The sign-off command itself checks 98 windows a run and
never draws a window without standard cells, so the item stays a
``tool:`` row, with the stand-in passed in its place.

5 Hand-off and release
======================

``make handoff`` and ``make check-handoff`` ended with ``HANDOFF PASS``
(64 items passed, none failed): the LEF abstract equals release 1.2's;
the hand-off GDS is the signed-off one, SHA-256 8e1847d90c2fb26e...; the
stand-alone constraints time as the committed ones within 0.001 ps; the
timing models agree with flat timing within 1.02 ps (``scan_out[3]`` and
``scan_out[7]``, output max).

``signoff run signoff/trakai_rla_1150.toml --release --out
build/signoff/release`` passed in 3,866 s, beside the DRC stand-in (4
workers)::

   PASS  drc          3 of 3 items passed, 3183 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3259 s
   PASS  gatesim      24 of 24 items passed, 3305 s
   PASS  power        4 of 4 items passed, 3466 s
   PASS  routing      6 of 6 items passed, 3491 s
   PASS  ir           2 of 2 items passed, 3866 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trakai_rla_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 Unchecked and open
====================

* DRC over the whole die rests on the project's stand-in for the 258
  windows that the sign-off draws never take (section 4); the sign-off
  command cannot draw them.
* SLVT is 11.5% of the cells, as in r10; no scripted step returns SLVT
  cells to LVT where slack allows, and LVT alone after the tree was not
  tried.
* 308 flops behind shared gates keep a hold multiplexer (design review,
  G4), and the lane's basis-buffer gate has no ``rst`` in its enable,
  against specification section 6.2; neither changes a cycle.
* The basis stores' 11 ungated driving registers lead the SRAM clock by
  18.3 to 19.7 ps at FF; the check holds the mean (36.2 and 38.7 ps) to
  20 ps.
* The ``rtl`` check is not a full proof. Mutants 2, 27, 30, 97 and 99
  survive; 30 is equivalent (verification section 6.2); mutant 30 itself
  was not simulated, only the invariant that makes it equivalent.
* The spare flops stand on no scan chain.
* The gap test of the ECO stage is wider than the rule (any two cells at
  the top edge); it found exactly the two places of ``make filler-gates``
  on this layout, and no case where it moved a cell that the rule did
  not need was seen, but none was looked for either.
* The specification's figures of sections 6.4, 6.5, 7.4 and 8.6 name run
  r10; this run's sign-off figures differ from r10's by at most 0.2 ps
  in timing and 0.0001 mW in power (section 3), and the clock tree and
  bank slack documents were regenerated from this run (0.1 ps apart in
  three entries of the clock tree tables, equal in the bank table).
