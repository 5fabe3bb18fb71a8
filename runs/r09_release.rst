.. ==========================================================================
.. r09_release.rst  release run of trakai_rla 2.0
.. ==========================================================================

=========================
r09: release run of 2.0
=========================

1 What was run
==============

Release 2.0 is the 1,150 MHz grade of function revision 2 (design
specification, section 8): the same RTL as release 1.2, laid out anew
from synthesis at a ``clk`` period of 869 ps, with the outline, pins and
supply straps of 1.2. On a clean clone of commit d9f9ad2, with an empty
build folder and an empty HOME, in that order:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage from synthesis to
   GDS, the ECO stage included, the sign-off command with
   ``signoff/trakai_rla_1150.toml``, then the project's checks and the
   read-latency simulation;
2. ``make handoff`` and ``make check-handoff``;
3. ``signoff run signoff/trakai_rla_1150.toml --release --out
   build/signoff/release``;
4. ``make drc-undrawn`` (section 5).

The sign-off draws and the DRC stand-in ran after these (section 4). The
stand-in failed; DRC over the whole die stays open.

``flow/picture.tcl`` drew the layout as ``images/r09_final.png``.

.. image:: images/r09_final.png

2 Timing plan
=============

The plan was taken at placement, at SS with scan flops, clock gates, the
5% derates and the 30 ps setup uncertainty, in the ``func`` mode that
sign-off judges, by ``flow/path_classes.tcl``: the worst path of each
class, its slack, and its depth in cells (the launching register left
out) with the buffers and inverters among them.

**Run p0, the 1.x flow at 869 ps.** The RTL, floorplan and flow of release
1.1 with the new period gave -62.8 ps at placement (TNS -3,059 ps), the
accumulate loop of lane 0 the worst. After the tree and a setup repair in
LVT it left -39.9 ps, at the clock gate enable of a lane's buffer. The
layout flow's own mode leaves ``scan_en`` and ``test_mode`` free, so that
scan paths get hold repair, and it timed them with half the period like
the reset and scan ports. The scan enable's fan-out to every flop and
clock gate then led both the timing-driven placer and the repair, which
started from -243 ps at ``scan_out[3]`` and SE pins and spent its moves
there. No sign-off mode times these pins at speed: ``func`` and
``capture`` hold them constant, and ``shift`` runs at 10 ns.

**Fix 1, constraints.** In the flow's mode the test pins get the whole
period (commit b065556). With nothing else changed, placement gave
-5.6 ps (TNS -62.6 ps), and the classes below are those of that run
(p1) and of run r09 (p2), whose pins stand at their 1.2 places (section
4).

.. list-table:: Worst path by class at placement, SS, func (ps)
   :header-rows: 1

   * - Class
     - p0 slack
     - p0 depth (buffers)
     - p1 slack
     - r09 slack
     - r09 depth (buffers)
   * - Lane multiply
     - -11.7
     - 19 (2)
     - -0.5
     - +4.8
     - 22 (2)
   * - Lane accumulate loops
     - -62.8
     - 19 (1)
     - -0.7
     - +5.3
     - 26 (3)
   * - Angle unit
     - +1.9
     - 22 (3)
     - +15.4
     - +18.5
     - 19 (2)
   * - Lane control and buffer
     - -9.9
     - 23 (4)
     - -5.6
     - +13.9
     - 27 (4)
   * - Dispatcher and pair selection
     - +28.0
     - 20 (4)
     - +71.4
     - +75.9
     - 18 (3)
   * - Selector and water-filling
     - +1.8
     - 19 (2)
     - +22.3
     - +32.6
     - 17 (2)
   * - Crossbar and bank ports
     - +149.4
     - 13 (3)
     - +145.2
     - +135.1
     - 15 (3)
   * - SRAM read
     - +472.3
     - 2 (0)
     - +469.8
     - +473.2
     - 2 (0)
   * - SRAM write
     - +355.4
     - 4 (3)
     - +276.4
     - +357.3
     - 7 (5)
   * - Ingest
     - +6.3
     - 14 (2)
     - +11.6
     - +14.6
     - 20 (2)
   * - Output unit
     - +76.5
     - 8 (3)
     - +68.0
     - +71.1
     - 8 (3)
   * - Configuration reads
     - +490.8
     - 7 (2)
     - +429.2
     - +463.4
     - 6 (1)
   * - Configuration, other
     - +72.4
     - 17 (1)
     - +42.5
     - +58.8
     - 18 (1)
   * - Input ports
     - +76.5
     - 8 (3)
     - +68.0
     - +71.1
     - 8 (3)
   * - Output ports
     - +44.4
     - 5 (4)
     - +57.9
     - +108.6
     - 4 (3)

Every class is within 1% of the period at placement, so the RTL pipeline
is not the cause and is unchanged: the read latency stays 5 cycles, the
dispatcher schedules on the same figure, and a group still takes 56,053
cycles. No pipeline change means no review of one. The lane's loops are
19 to 26 cells deep, most of them full-adder carry stages of the
multipliers and the 38-bit accumulators.

**Fix 2, thresholds.** After the tree, with the placer's parasitic
estimates and propagated clocks, LVT alone left every lane class, ingest,
the dispatcher and the selector 11 to 40 ps short in run p0. LVT alone
was not tried after the tree once the constraints were fixed. Setup
repair from the tree on may now give a combinational cell its SLVT twin
and size a scan flop (``flow/config.mk``, ``VT_REPAIR``), and the classes
close with margin.

.. list-table:: Worst path by class after the tree, SS, func (ps)
   :header-rows: 1

   * - Class
     - p0, LVT
     - r09, LVT and SLVT
   * - Lane multiply
     - -39.8
     - +22.0
   * - Lane accumulate loops
     - -38.3
     - +30.7
   * - Angle unit
     - -11.1
     - +30.1
   * - Lane control and buffer
     - -35.6
     - +35.4
   * - Dispatcher and pair selection
     - -20.2
     - +95.3
   * - Selector and water-filling
     - -29.4
     - +43.7
   * - Crossbar and bank ports
     - +96.7
     - +87.6
   * - Ingest
     - -34.9
     - +36.5
   * - Output unit and input ports
     - +32.4
     - +35.3
   * - Output ports
     - +16.8
     - +90.5

3 Sign-off
==========

The first release run, on a clean clone of commit 49485c7, ended in
SIGNOFF FAIL on the ``clocks`` check alone, with every other check
passing (setup +18.4 ps, hold +9.2 ps): the port skew of ``clk`` was
44.3 ps at SS, over the limit of 43.45 ps (5% of the period), at
``u_xbar.g_bank[6].u_bank.bank_req_wdata[2]``, and the clock slew at the
lockup latch ``scan_lockup_1`` was 61.6 ps at TT, over 60 ps. The bank's
request registers hang below the clock gate at its SRAM clock pin
(specification, section 6.5), so the ICGx4 gate's delay made them the
latest registers of the tree; the latch had been placed apart from the
flop that launches into it. Commit d9f9ad2 gives the SRAM gates
ICGx6p67DC and places each lockup latch beside its launching flop; the
placement and its timing plan (section 2) did not change. The
second run, on a clean clone of d9f9ad2, is run r09:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
           port_skew/func/SS/clk 0.029555 ns (at most 0.04345),
             u_xbar.g_bank[6].u_bank.bank_req_wdata[2]$_DFF_P_/CLK
           slew/func/TT 24.949 ps (at most 60), u_xbar.lane_ret_data[133]$_DFF_P_/CLK
   PASS  ir           2 of 2 items passed
           drop/VDD 1.3927 % (at most 3), 9.75 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram
           drop/VSS 1.7981 % (at most 3), 12.6 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  goals        4 of 4 items passed
           group_time_ns 48710 (at most 50000)
           group_cycles_at_four_lanes 42040 (at most 48000)
   SIGNOFF PASS trakai_rla_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, run by the same ``make signoff``, all passed:

.. code-block:: text

   PASS  check-reset-x
   PASS  check-scan-shift
   PASS  check-bank-slack
   PASS  SLVT share 1.89% is within 28%
   PASS  no gcell edge over capacity
   PASS  every SRAM is clocked at least 20 ps ahead of the mean of the registers that drive it at FF
   PASS  hold buffers are 1.82% of the placed cells, at most 10%
   PASS  every input port path has at least 10 ps of hold slack at FF in every mode
   LATENCY PASS

The worst setup path at SS is a multiplier path of lane 1
(``u_mac.b_reg[105]`` to ``u_mac.product[244]``), +18.4 ps; the worst
hold at FF, +9.3 ps, is a functional path inside lane 0
(``buffer[332]`` to ``buffer[268]/D``). The eight scan chains hold 1,958
or 1,959 flops each, two of them with a lockup latch, and the 83 spare
flops stand off them. The read latency is 5 cycles in every entry of the
3 x 18 table. ``doc/bank_slack.rst`` and ``doc/clock_tree.rst`` are this
run's tables; the worst setup into a bank is +115.6 ps (bank 13), and
the SRAM clock leads its request registers by 33.5 to 74.9 ps at FF.

**Thresholds by unit.** ``make vt-units`` on this run's final netlist,
leakage at TT from the cells' Liberty (the 18 SRAMs, taps, fillers and
decaps not counted):

.. code-block:: text

   unit            cells  SLVT  SLVT %  leakage uW  SLVT extra uW
   lane 0          21754   514     2.4       38.12           5.89
   lane 1          21526   485     2.3       36.62           4.99
   lane 2          21696   554     2.6       37.79           5.82
   dispatcher       2318    34     1.5        3.74           0.40
   selector        10163   150     1.5       16.63           1.94
   crossbar         2938     8     0.3        4.32           0.09
   banks            7972    14     0.2       13.04           0.08
   basis            1122     1     0.1        1.73           0.00
   ingest           8322   109     1.3       14.25           1.50
   output           1062    11     1.0        1.92           0.25
   configuration    1091    32     2.9        1.94           0.40
   top                22     0     0.0        0.04           0.00
   clock tree        921     0     0.0        6.92           0.00
   scan               37    17    45.9        0.31           0.25
   spare            1079     0     0.0        1.18           0.00
   ports             348     5     1.4        0.35           0.03
   all            102371  1934     1.9      178.92          21.66

SLVT went where the paths are: the three lanes hold 1,553 of the 1,934
SLVT cells, and the lanes' accumulate loops closed within the cap. The
SLVT cells cost 21.7 uW at TT over their LVT twins. On the final netlist of release
1.2's base, rebuilt from commit b23209f (its GDS had the SHA-256 of run
r07; the metal-only ECO of 1.2 adds no cell), the same script read
151.9 uW with no SLVT cell. Release 2.0 therefore leaks 27.0 uW (18%)
more in its standard cells: 21.7 uW in the SLVT cells, and the rest in
4,840 more placed cells, 4,371 of them in the lanes and 645 in ingest
(synthesis at 869 ps gave 5,969 more cells than at 1,000 ps).

.. list-table:: Release 2.0 against 1.2
   :header-rows: 1

   * - Figure
     - 1.2 (r08)
     - 2.0 (r09)
   * - Period of ``clk``, ``cfg_clk``
     - 1,000, 2,000 ps
     - 869, 1,738 ps
   * - Setup SS, TT, FF (func and capture; ps)
     - +30.3, +229.1, +288.8
     - +18.4, +130.3, +190.0
   * - Setup SS, TT, FF (shift; ps)
     - +4,824.1, +4,858.0, +4,876.7
     - +4,711.1, +4,772.2, +4,810.2
   * - Hold SS, TT, FF (every mode; ps)
     - +29.1, +16.2, +9.2
     - +29.1, +16.3, +9.3
   * - Worst input-port hold, FF, every mode (own check)
     - +15.95 ps
     - +15.81 ps (``cfg_wstrb[1]``)
   * - ``cfg_clk`` minus ``clk`` mean arrival, SS and FF (sign-off)
     - -0.56, +0.78 ps
     - -2.0, +0.45 ps
   * - SLVT share (own count)
     - 0%
     - 1.89% (1,934 cells)
   * - Registers (sign-off), synthesized cells
     - 15,667, 87,815
     - 15,667, 93,784
   * - Placed cells, cell area
     - 97,531, 14,621 um2
     - 102,371, 15,055 um2
   * - Utilization of the L (cells and macros over 37,774 um2)
     - 57.7%
     - 58.9%
   * - Power, TT workload: total, dynamic, of it SRAMs, leakage (sign-off)
     - 69.38 mW; dynamic and leakage not in the record of r08; 36.96 mW
     - 80.80 mW, 78.33 mW, 42.25 mW, 2.47 mW
   * - Leakage of the standard cells at TT (``make vt-units``)
     - 151.9 uW
     - 178.9 uW
   * - Static drop VDD, VSS
     - 1.21%, 1.57%
     - 1.39%, 1.80%
   * - Group cycles, group time, groups a 0.5 ms slot
     - 56,053, 56,053 ns, 8.92
     - 56,053, 48,710 ns, 10.26
   * - Wire length, vias
     - 740,205 um, 1,000,769
     - 782,492 um, 1,041,496
   * - Hold buffers (own check)
     - 1,735 (1.78%)
     - 1,864 (1.82%)
   * - Largest port skew of ``clk`` at SS (limit 5% of the period)
     - not recorded
     - 29.6 ps (limit 43.45 ps)

The SRAM powers of each column are those of its grade: 1.5 and 2.5 mW at
1.0 GHz, 1.73 and 2.88 mW at 1,150 MHz (specification, section 8.2).
The hold buffers split as 16 on paths into SRAM inputs, 499 on scan
shift paths, 456 between ``clk`` and ``cfg_clk`` registers and 893 on
other paths, 1,244 of them from the tree stage and 620 from global route
on.

4 DRC over the whole die
========================

**Draws.** The draw of ``make signoff`` took 98 of the die's 486
windows, and the ``--release`` run's draw took the same 98. ``make
drc-draws`` with seeds 2, 3 and 4, one draw at a time on this layout,
each passed with 0 violations (1,132, 700 and 696 s). With the first
draw they cover 234 of 486 windows (``scripts/drc_windows.py``). A
fifth draw was stopped unfinished and is not counted.

**Stand-in.** ``make drc-undrawn DRC_SEEDS="2 3 4"`` ran the kit's deck
on the 172 undrawn windows that hold shapes and on 210 drawn windows
beside them as the reference; 80 undrawn windows in the notch hold no
shape. It failed:

.. code-block:: text

   FAIL  11 markers of GATE.S.1 in undrawn window 14,13
   172 undrawn windows with shapes run, 80 empty; 11 markers in rules absent from 210 reference windows
   FAIL  drc_undrawn

The 11 markers lie at x = 144.865 to 144.953 um, y = 128.5 to 128.8 um,
where a ``FILLERxp5`` stands between a ``BUFx6f`` and a ``BUFx2`` in one
row. Run r07 met the same rule at the same kind of abutment in another
window of the 1.1 layout, and a later sign-off draw took that window and
passed it. No draw of this run took window (14,13), and none of its 210
reference windows fired GATE.S.1, so the stand-in judges it a failure,
and the record leaves it so. An earlier stand-in run with the first draw
alone (308 undrawn windows with shapes, 98 reference) failed on the same
11 markers and nothing else.

5 Hand-off and release
======================

``make handoff`` and ``make check-handoff`` in the same clone, after
``make signoff``, ended with ``HANDOFF PASS`` (excerpt):

.. code-block:: text

   PASS  the LEF abstract equals that of release 1.2
   PASS  check-handoff-lef
   PASS  hand-off GDS SHA-256 0faf28dcb1b52fb5 is the signed-off build/final/trakai_rla.gds
   PASS  check-handoff-gds
   PASS  hand-off netlist is byte-identical to build/signoff/trakai_rla/layout/final.v
   PASS  check-handoff-netlist
   PASS  check-handoff-spef
   largest difference +0.0010 ps (cfg_rdata[14] max) over 770 figures, tolerance 0.1 ps
   PASS  the stand-alone constraints of mode shift time as the committed ones at FF
   (and eight more modes and corners, each within 0.001 ps)
   largest difference -6.56 ps at scan_in[7] (setup)
   PASS  the model of mode func at SS agrees with flat timing on 752 port paths
   (and four more models, each within 6.56 ps)
   HANDOFF PASS

The LEF abstract has the SHA-256 48e683e56f3e991f... of release 1.2's,
and the GDS the SHA-256 0faf28dcb1b52fb5.... The timing models agree with
flat timing within 6.56 ps, inside the 10 ps tolerance of the integration
notes (section 6.2); in 1.1 the figure was 3.80 ps.

``signoff run signoff/trakai_rla_1150.toml --release --out
build/signoff/release`` in the same clone, after the runs above, ran
every check again and gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trakai_rla_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its DRC draw took the same 98 windows as that of ``make signoff``.

``make final`` on a second checkout of d9f9ad2 (with changes to documents only), with an empty build
folder of its own, gave a GDS with the same SHA-256 (0faf28dcb1b52fb5...)
and a byte-identical DEF and netlist.

CI (``.ci/run`` on a clean clone of d9f9ad2 with an empty HOME) gave
"ci: 5 passed, 0 failed" in 1,205 s, beside the synthesis and layout
of the release run.

6 Unchecked and open
====================

* DRC over the whole die: sign-off passed 234 of the 486 windows in four
  draws; the stand-in on the other 172 windows with shapes failed on 11
  GATE.S.1 markers in window (14,13) (section 4). Open: a draw that takes
  that window, or a fix of the abutment, was not run. Pending as
  ``tool:`` a sign-off draw runs the deck on 98 windows and never takes
  one without standard cells.
* The final netlist's ``rtl`` check is not a full proof: 1,652 of 48,526
  compare points rest on 20,000 random cycles. The placed netlist's
  equivalence, in CI, is a full proof.
* Mutant 27 of revision 2 and mutants 2, 33, 99 and 101 of 1.1 survive;
  no legal stimulus reaches them (verification document, sections 2.1
  and 6).
* The spare flops stand on no scan chain, so a register added from them
  is not scan tested. The distance from the rows to the nearest spare
  group was not measured in this run; the groups stand where they stood
  in run r07 (same script, floorplan and grid).
* SRAM timing and power rest on typical-only abstract views, so the
  bank slack, the SRAM clock lead, the power and the static drop are
  estimates.
* The worst setup, +18.4 ps at SS, and the worst hold, +9.3 ps at FF,
  leave less margin than 1.2's setup of +30.3 ps.
* LVT alone after the tree was not tried once the flow constraints were
  fixed (section 2), so the SLVT cells are not shown to be needed on
  every path that has them.


