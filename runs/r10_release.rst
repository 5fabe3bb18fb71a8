.. ==========================================================================
.. r10_release.rst  release run of trakai_rla 2.1
.. ==========================================================================

=========================
r10: release run of 2.1
=========================

1 What was run
==============

Release 2.1 is release 2.0 (function revision 2 at 1,150 MHz, run r09)
within a power budget of 76 mW on the workload at TT, the goal
``power_mw`` that the limits of the grade gained. The outline, pins,
straps, throughput and function are those of 2.0. On a clean clone of
commit 41ff990, with an empty build folder and an empty HOME, in that
order:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage from synthesis to
   GDS with the ECO stage, the sign-off command with
   ``signoff/trakai_rla_1150.toml``, the project's checks and the
   read-latency simulation;
2. ``make handoff`` and ``make check-handoff``;
3. ``signoff run signoff/trakai_rla_1150.toml --release --out
   build/signoff/release``;
4. three more sign-off DRC draws (seeds 2, 3 and 4) and the DRC stand-in
   on the windows that no draw took (section 5).

``flow/picture.tcl`` drew the layout as ``images/r10_final.png``.

.. image:: images/r10_final.png

2 Power of 2.0 by unit
======================

``make power-units`` (``scripts/power_units.py``) sums the sign-off's
power of each instance (``power/instances.tsv``) by the units of ``make
vt-units`` and by cell class, and reads from the activity that the power
was computed with (the gate-level simulation of the workload) the share
of ``clk`` cycles in which each register is clocked and in which its
output changes. On run r09 (release 2.0), the 47.36 mW of the instances
(80.80 mW with the 33.44 mW of fixed SRAM power of the limits) split as
17.37 mW in registers, 8.47 mW in the clock tree and gates, 12.72 mW in
combinational cells and 8.81 mW in the SRAMs' Liberty power. Of the
registers, 5,744 were clocked in at least 90% of the cycles and changed
in at most 10%, for 7.95 mW:

.. code-block:: text

   unit        total  register  clock  regs  clocked %  changed %  idle regs  idle mW
   selector    3.331     3.316  0.000  2386       99.9        0.0       2386    3.316
   ingest      1.938     1.888  0.000  1355       99.9        0.3       1355    1.888
   dispatcher  0.682     0.669  0.000   482      100.0        0.1        482    0.669
   output      0.419     0.412  0.000   304      100.0        0.1        304    0.412
   crossbar    0.877     0.592  0.000   335      100.0       16.6        143    0.199
   clock tree  8.394     0.000  8.394     0          -          -          0    0.000
   all        47.361    17.368  8.471 15669       64.6        7.2       5744    7.946

The selector, ingest, the dispatcher and the output unit clocked every
register in every cycle and held its value through a multiplexer in
nearly all of them: the selector works after the sweeps, ingest carries
about 512 beats a group in 56,053 cycles. The lanes (their datapath
behind the lane gate, clocked in 58 to 62% of the cycles) and the banks
(12.7%) were gated already. Lane 1 counts 828 idle registers only
because its gate was open in 90.6% of the cycles against 89.6% in lane 0,
just over the line of the count. The standard cells' leakage at TT was
0.18 mW of the 2.47 mW (the rest is the SRAMs'), so a threshold step
could gain little.

3 Changes
=========

**Clock gates (one change, from the table).** 51 clock gates on the
registers that the table names, designed unit by unit to the rules of
the specification (sections 6.2, 6.3 and 8.6): 31 in the selector and
its square root, dividers and adder, 12 in ingest and its noise weight,
4 in the dispatcher, 2 in the output unit and 2 in the crossbar. Each
enable is the union of the load conditions of the registers behind it
and ``rst``, the test enable is ``scan_en``, and the hold multiplexers
behind the gates are gone. 2,230 of the selector's 2,386 registers, 1,251
of ingest's and 614 of the other three units are behind them. Before the
change was merged, each unit's change was run against the RTL before it
on the bench's runs, every output port compared in every cycle: the
ports were identical in all runs. ``prec_tdata``, ``lane_ret_data`` and
the sweep registers that load on a job issue were left on ``clk``
(specification, section 8.6).

**Review.** One reviewer read the change with the requirements, the
specification and the interface alone (design review, section 3): no
functional error, three timing risks on enables, two power-only notes,
two style findings. The style findings were fixed, with a byte-identical
netlist; the timing risks are covered by the sign-off timing and by
``make gate-slack`` (75 gates, worst enable +107.3 ps at SS on the trial
layout below).

**Flow.** The first trial stopped at scan insertion: with the new
netlist the floorplan's timing repair, which found nothing to repair in
2.0, gave 37 flops an SLVT master, which has no scan twin, though the
don't-use list bars SLVT before the tree. Threshold swaps are now off in
the repairs before the tree (41ff990).

**Trial.** The trial layout of commit 61b5be0 (``make final``, then the
sign-off command) read 72.90 mW, setup +9.3 ps, hold +9.3 ps, and failed
the ``rtl`` check alone (besides ``record``), which could not read the
RTL: the 16 entries of the selector's fill list, written under 16 gated
clocks, were taken for a memory by the sign-off's RTL reader. The list
became a packed array (611adbd); the ``rtl`` check then passed, and this
release run is of that RTL. The power goal was met in the first attempt,
so no second change was made.

4 Sign-off
==========

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
           port_skew/func/SS/clk 0.026684 ns (at most 0.04345), u_xbar.g_bank[6].u_bank.bank_req_wdata[36]$_DFF_P_/CLK
           slew/func/TT 22.256 ps (at most 60), g_lane[0].u_lane.u_mac.a_reg[133]$_DFF_P_/CLK
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.3829 % (at most 3), 9.68 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram
           drop/VSS 1.807 % (at most 3), 12.6 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=72.822 setup_slack_ns=0.023366 hold_slack_ns=0.009028 group_time_ns=48710
   SIGNOFF PASS trakai_rla_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the same ``make signoff`` passed: four-state reset,
scan shift of every chain, bank slack, SLVT share 11.51%, congestion,
SRAM clock lead, hold buffers 2.95% of the placed cells, input hold
(worst +15.84 ps, ``cfg_wdata[6]``), and ``LATENCY PASS`` (5 cycles in
every entry). The ``rtl`` check is not a full proof: 1,685 of 48,531
compare points rest on 20,000 random cycles. Mutants: 90% caught and 90%
of the control draw; bench 12 of 12 runs; coverage 98.9% of lines and
98.5% of branches.

**Power of 2.1 by unit** (``make power-units`` on this run):

.. list-table:: Power on the workload at TT by unit, 2.0 (r09) and 2.1 (r10), mW
   :header-rows: 1

   * - Unit
     - Total 2.0
     - Total 2.1
     - Registers 2.0
     - Registers 2.1
     - Clocked 2.0 (%)
     - Clocked 2.1 (%)
     - Changed (%)
   * - lane 0
     - 7.292
     - 7.298
     - 3.268
     - 3.294
     - 62.0
     - 62.0
     - 12.9
   * - lane 1
     - 7.119
     - 7.401
     - 3.281
     - 3.279
     - 62.3
     - 62.3
     - 12.7
   * - lane 2
     - 6.928
     - 6.851
     - 3.105
     - 3.086
     - 58.4
     - 58.4
     - 12.2
   * - dispatcher
     - 0.682
     - 0.206
     - 0.669
     - 0.192
     - 100.0
     - 28.6
     - 0.1
   * - selector
     - 3.331
     - 0.261
     - 3.316
     - 0.233
     - 99.9
     - 6.7
     - 0.0
   * - crossbar
     - 0.877
     - 0.651
     - 0.592
     - 0.404
     - 100.0
     - 61.4
     - 16.6
   * - banks
     - 9.783
     - 9.822
     - 0.650
     - 0.645
     - 12.7
     - 12.7
     - 2.7
   * - basis
     - 0.411
     - 0.398
     - 0.007
     - 0.007
     - 0.9
     - 0.9
     - 0.2
   * - ingest
     - 1.938
     - 0.279
     - 1.888
     - 0.231
     - 99.9
     - 11.0
     - 0.3
   * - output
     - 0.419
     - 0.245
     - 0.412
     - 0.238
     - 100.0
     - 57.3
     - 0.1
   * - configuration
     - 0.174
     - 0.174
     - 0.172
     - 0.172
     - 59.7
     - 59.7
     - 0.0
   * - clock tree
     - 8.394
     - 5.784
     - 0.000
     - 0.000
     - -
     - -
     - -
   * - all
     - 47.361
     - 39.382
     - 17.368
     - 11.786
     - 64.6
     - 38.8
     - 7.2

The instances draw 39.38 mW (72.82 mW with the fixed SRAM power):
registers 11.79 mW (-5.58), clock tree and gates 5.89 mW (-2.58),
combinational 12.88 mW (+0.16), SRAMs 8.83 mW. The gated units fell from
6.37 to 0.99 mW, and the clock tree lost 2.6 mW with the leaf buffers
behind the closed gates. Leakage rose from 2.47 to 2.53 mW.

**Thresholds.** ``make vt-units`` reads 11,173 SLVT cells (11.5%), 10,107
of them in the lanes, against 1,934 in 2.0, and 268.8 uW of standard-cell
leakage at TT against 178.9 uW. The tree stage's setup repair, which may
give SLVT (specification, section 8.5), made 14,248 threshold swaps on this
netlist, whose synthesis estimate at ideal clocks was 68 ps worse than
that of 2.0 (-203 against -135 ps), on lane paths whose RTL did not
change. The share is within the 28%
limit, and the extra leakage, 0.09 mW, is small against the budget. A
scripted step that returns SLVT cells to LVT where the path keeps its
slack was not written, and LVT alone after the tree was not tried
(section 8).

5 DRC over the whole die
========================

**The GATE.S.1 markers of r09.** The rule of the kit's deck is "exact
horizontal GATE pitch: 54 nm": it takes the space between gates by
projection where it is under 100 nm, removes the part over fins, and
marks what is not 34 nm wide. In r09's window (14,13) the three gates of
``BUFx6f``, ``FILLERxp5`` and ``BUFx2`` stand at x = 144.845, 144.899 and
144.953 um, exactly on the 54 nm pitch. The kit's GDS draws the gates of
its logic cells (``BUFx2``, ``BUFx6f``) from -5.0 to 275.5 nm of the cell
and those of its fillers, decaps and taps (``FILLERxp5``, ``FILLER``,
``DECAPx1``, ``TAPCELL``) to 275.0 nm. Where the next row continues, the
gates of the two rows overlap and merge. That row (y = 128.52 um) ends
under an SRAM, so the lines end there, and the one-site filler's gate
stops 0.5 nm short of its neighbours'. Over that 0.5 nm the deck sees
the two buffers' gates 88 nm apart, outside the fins, and marks it. It is
not a spacing error: no gate leaves the pitch. GATE.S.1 is also among
the rules that the sign-off command does not judge on ASAP7, since stock
blocks break it.

``scripts/filler_gates.py`` (``make filler-gates``) lists every one-site
filler between two cells whose merged gate line ends short of the lines
on both sides. On r09's layout it finds 1 of 31,968 such fillers, the
one in window (14,13); with ``FILLER_GATES_EXPECT=0`` it fails there. On
this run's layout it finds 2 of 28,669, in windows (7,13) and (20,9),
both at a row that ends at an SRAM or the notch.

**Draws.** The draw of ``make signoff`` and those of seeds 2, 3 and 4
(1,400, 1,268 and 729 s, beside the release run) passed with 0
violations and together cover 228 of the 486 windows. None of them took
window (7,13) or (20,9), so no sign-off draw has passed a window that
holds the pattern in this layout.

**Stand-in.** ``scripts/drc_undrawn.py`` with the four draws ran the
kit's deck on all 178 undrawn windows that hold shapes (80 in the notch
hold none). GATE.S.1 fired in two of them only, (7,13) and (20,9), 11
markers each, at the two fillers that ``make filler-gates`` lists. The
run had finished 19 of its 206 reference windows when the record was
written, so its verdict, which compares the rules of the undrawn windows
with those of the reference, was not reached; it is not counted as a
pass.

6 Hand-off and release
======================

``make handoff`` and ``make check-handoff`` ended with ``HANDOFF PASS``
(64 items passed, none failed). The LEF abstract equals release 1.2's;
the hand-off GDS is the signed-off one, SHA-256 d0f5ae18d12b48bb...,
and a second build of the same sources (``make final`` in another
checkout) gave a GDS with the same SHA-256; the
stand-alone constraints time as the committed ones within 0.001 ps in
every mode and corner; the timing models agree with flat timing within
1.02 ps (``scan_out[3]``, output max), against 6.56 ps in 2.0.

``signoff run signoff/trakai_rla_1150.toml --release`` reached no
verdict at first. It ran beside the DRC stand-in and a second build, the
machine ran out of memory, and the kernel stopped it after 16 checks had
passed (lock, design, bench, coverage, crossings, equiv, slack, corners,
lvs among them). Run again on the same clone and build with nothing else
heavy on the machine, it passed in 3,268 s (last lines of its log):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3137 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 92720 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 3171 s
   PASS  rtl          7 of 7 items passed, 3192 s
   PASS  mutants      2 of 2 items passed, 3208 s
   PASS  ir           2 of 2 items passed, 3268 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trakai_rla_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``make signoff`` above. Release 2.1 was then
moved to the layout of run r11, which removes the two GATE.S.1 places of
section 5.

7 Release 2.1 against 2.0
=========================

.. list-table:: Release 2.1 against 2.0
   :header-rows: 1

   * - Figure
     - 2.0 (r09)
     - 2.1 (r10)
   * - Setup SS, TT, FF (func and capture; ps)
     - +18.4, +130.3, +190.0
     - +23.4, +145.3, +195.6
   * - Setup SS, TT, FF (shift; ps)
     - +4,711.1, +4,772.2, +4,810.2
     - +4,798.5, +4,834.8, +4,858.2
   * - Hold SS, TT, FF (every mode; ps)
     - +29.1, +16.3, +9.3
     - +29.4, +16.1, +9.0
   * - Worst input-port hold, FF, every mode (own check)
     - +15.81 ps (``cfg_wstrb[1]``)
     - +15.84 ps (``cfg_wdata[6]``)
   * - Power, TT workload (sign-off)
     - 80.80 mW
     - 72.82 mW (limit 76)
   * - Registers, clock, combinational, SRAMs (sign-off classes)
     - 17.37, 8.47, 12.72, 42.25 mW
     - 11.79, 5.89, 12.88, 42.27 mW
   * - Internal, switching, leakage (sign-off)
     - 30.98, 13.92, 2.47 mW
     - 24.41, 12.44, 2.53 mW
   * - Standard-cell leakage at TT (``make vt-units``)
     - 178.9 uW
     - 268.8 uW
   * - SLVT share (own count)
     - 1.89% (1,934 cells)
     - 11.51% (11,173 cells)
   * - Registers, synthesized cells
     - 15,667, 93,784
     - 15,668, 86,178
   * - Placed cells, cell area
     - 102,371, 15,055 um2
     - 97,109, 14,545 um2
   * - Utilization of the L (cells and macros over 37,774 um2)
     - 58.9%
     - 57.5%
   * - Static drop VDD, VSS
     - 1.39%, 1.80%
     - 1.38%, 1.81%
   * - Clock gates; ``clk`` buffers, levels, skew at SS
     - 24; 891, 9, 45.4 ps
     - 75; 1,103, 8, 52.5 ps
   * - Largest port skew of ``clk`` at SS (limit 43.45 ps)
     - 29.6 ps
     - 26.7 ps
   * - Group cycles, group time
     - 56,053, 48,710 ns
     - 56,053, 48,710 ns
   * - Wire length, vias
     - 782,492 um, 1,041,496
     - 764,605 um, 992,306
   * - Hold buffers (own check)
     - 1,864 (1.82%)
     - 2,862 (2.95%)

The synthesized count fell by 7,606 cells, most of them the hold
multiplexers that the gates replace. Hold buffers rose by 998, 463 of
them on scan shift paths and 608 of the other paths start at an input
port.

8 Unchecked and open
====================

* DRC over the whole die: no sign-off draw took a window with a one-site
  filler at a gate line's end in this layout (section 5).
* SLVT rose to 11.5% of the cells; no scripted step returns SLVT cells to
  LVT where slack allows, and LVT alone after the tree was not tried.
* 308 flops behind shared gates keep a hold multiplexer (design review,
  G4), and the lane's basis-buffer gate, present since 1.0, has no
  ``rst`` in its enable, against specification section 6.2; neither
  changes a cycle.
* The basis stores' 11 ungated driving registers lead the SRAM clock by
  18.3 to 19.7 ps at FF; the check holds the mean of all 85 (36.2 and
  38.7 ps) to 20 ps.
* The ``rtl`` check is not a full proof. Mutants 2, 27, 30, 97 and 99 of
  the sign-off's draw survive (30 is new in this draw, a lane state
  decode; analysed after this run as equivalent, verification section
  6.2).
* The ``--release`` run had no verdict when this record was first
  written; its rerun passed (section 6).
* CI (``.ci/run`` on a clean clone of main, empty HOME) passed, 6 steps
  with the clock-gate test, in 1,306 s beside the release run, the DRC
  stand-in and a second build; it was not timed on an idle machine.
