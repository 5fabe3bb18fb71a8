.. ==========================================================================
.. r07_release.rst  release run of trakai_rla 1.1
.. ==========================================================================

=========================
r07: release run of 1.1
=========================

1 What was run
==============

Release 1.1 is built from the frozen RTL of 1.0 and adds spare cells, port
buffers at their pins, an ECO stage on the routed layout and a
reproducible GDS. On a clean clone of commit c4a12bc, with an empty build
folder and an empty HOME, in that order:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage from synthesis to
   GDS, the ECO included, the sign-off command whole, then the project's
   own checks;
2. ``make handoff`` and ``make check-handoff``;
3. ``signoff run signoff/trakai_rla.toml --release --out
   build/signoff/release``.

The DRC draws and their stand-in (section 4) ran in an earlier clean
clone of commit 921a0f3, whose flow sources are those of c4a12bc. Its GDS
has the SHA-256 of the r07 GDS (section 4), so the draws checked the
released layout. Seeds 13 to 48 ran on 2026-12-23, and the stand-in
then ran with ``scripts/drc_undrawn.py`` of commit 10270c8.
``flow/picture.tcl`` drew the layout as ``images/r07_final.png``, with a
white square on each spare group.

.. image:: images/r07_final.png

2 Causes and fixes
==================

**Input nets.** The 12 to 15 fF input nets of 1.0 were wire between a pin
and its port buffer. The flow inserts port buffers before global
placement, and the placer pulled them up to 60 um towards their loads; the
scan stitch put each ``scan_in`` buffer at its chain's first flop, up to
107 um from the pin. ``flow/port_buffers.tcl`` now moves all 378 port
buffers back to their pins after global placement (19 um on average).
Input hold at FF before any ECO rose from +2.4 ps (1.0, ``scan_in[6]``)
to +7.1 ps.

**Input hold margin.** ``make final`` now routes the layout, has the
sign-off command extract it (``--only parasitics``), and runs
``flow/eco.tcl`` on the routed database with that SS and FF extraction:
every input's minimum delay 10 ps earlier in each mode, hold repair with
2 ps of margin, legalization around locked cells, incremental global and
detailed routing of the changed nets, fill, then the flow's final report
and GDS. From the ECO report:

.. code-block:: text

   before  func     setup SS   30.01  hold FF    7.12  input hold FF    7.12
   cfg_clk root: clk minus cfg_clk mean arrival at SS 1.8 ps before, 0.0 ps after (chain +0, port buffer BUFx3_ASAP7_75t_L)
   added 48 cells
   after   func     setup SS   30.01  hold FF    9.23  input hold FF   15.82
   resized 388 cells
   rerouted 792 nets

The new own check ``check-input-hold`` reads +15.93 ps at ``cfg_wdata[16]``
in every mode, and the sign-off run +15.97 ps at ``cfg_wdata[26]`` on the
first layout of 1.1.

**cfg_clk root delay.** The tree stage aims the ``cfg_clk`` delay chain
with a bias of the placement estimate measured on r04 (``clk`` 7 ps long,
chain 9 ps short). On the first layout of 1.1 (65 spare groups, before the
ECO aimed the chain) the extraction read ``clk`` 3.8 ps long and the chain
6.9 ps short, and the sign-off run read ``cfg_clk`` 9.3 ps early at SS
(``clk`` 287.96 ps, ``cfg_clk`` 278.70 ps), against 0.3 ps in 1.0. The bias
therefore does not hold from layout to layout, and the ECO now aims the
chain with the extracted arrivals of both trees. In r07 the tree stage
left 1.8 ps, and the ECO brought it to 0.0 ps by its own timing; the
sign-off run reads 0.57 ps at SS and -0.78 ps at FF.

**Spare cells.** ``flow/spares.tcl`` adds 83 groups of 13 cells (1,079
cells) before legalization, on a 20 um grid, moved to the nearest point of
their grid cell with rows where the centre lies on an SRAM. Its first
version left the spare flops' clock pins open (a clock pin is no signal
pin in the library), which the layout check found ("65 pins not on their
group's tie"). The first clean-checkout run of the spares then failed
three own checks and the hand-off constraints, because each counts the
drivers without parasitics and fails over 1%, and the 996 open spare
outputs are such drivers (1,237 of 103,773). ``scripts/annotation.tcl``
leaves the spare pins out of that count (commit c4a12bc). The sign-off
command passed both runs with no entry for the spares.

**GDS.** The GDS merge wrote the time into BGNLIB and into the BGNSTR of
each of the 124 cells, the only 125 records that differed between builds.
``scripts/gds_timestamps.py`` sets those dates to zero.

3 Sign-off
==========

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.2137 % (at most 3), 8.5 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram
           drop/VSS 1.5713 % (at most 3), 11 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trakai_rla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed: four-state reset, scan shift of all
eight chains with 83 spare flops off them, per-bank slack, SLVT 0%,
congestion, clock trees and SRAM clock lead, hold buffers 1.78%, and input
hold at least 10 ps. The read latency is 5 cycles in every entry.

The table below compares r07 with release 1.0 (run r06).

.. list-table:: Release 1.1 against 1.0
   :header-rows: 1

   * - Figure
     - 1.0 (r06)
     - 1.1 (r07)
   * - Spare groups, cells, cell area
     - none
     - 83, 1,079, 112.5 um2
   * - Placed cells (sign-off count)
     - 97,154
     - 97,531
   * - Cell area, utilization of the L with macros
     - 14,549 um2, 57.5%
     - 14,621 um2, 57.7%
   * - Setup SS, TT, FF (func and capture; ps)
     - +20.6, +262.9, +303.8
     - +30.3, +229.1, +288.8
   * - Setup SS, TT, FF (shift; ps)
     - +4,831.7, +4,862.7, +4,880.7
     - +4,824.1, +4,857.9, +4,876.7
   * - Hold SS, TT, FF (every mode; ps)
     - +11.3, +3.4, +2.4
     - +29.1, +16.2, +9.2
   * - Worst input-port hold, FF, every mode
     - +2.4 ps (``scan_in[6]``)
     - +15.97 ps (``cfg_wdata[26]``, sign-off); +15.93 ps (own check)
   * - Hold buffers: SRAM inputs, scan, clk and cfg_clk, other, total
     - 40, 494, 347, 934, 1,815 (1.87%)
     - 22, 535, 326, 852, 1,735 (1.78%)
   * - ``cfg_clk`` minus ``clk`` mean arrival, SS and FF (sign-off)
     - -0.3, +0.04 ps
     - -0.57, +0.78 ps
   * - Static drop VDD, VSS
     - 1.21%, 1.57%
     - 1.21%, 1.57%
   * - Power, TT workload
     - 69.45 mW
     - 69.38 mW
   * - DRC windows checked
     - 266 of 486 (six draws)
     - 333 of 486 by sign-off (48 draws); the other 73 with shapes by the
       project's stand-in, 80 in the notch without shapes (section 4)

The hold buffer table classes each buffer by the worst hold path through
it. Its stage columns read 1,079 from the tree stage and 656 from global
route on, the ECO's among the latter. The worst hold of 1.1, +9.2 ps at FF,
is a scan path inside lane 2 (``buffer[860]`` to ``buffer[453]/SI``).

4 DRC over the whole die
========================

**Draws.** ``signoff run --only drc --seed N`` ran for N = 2 to 48, one
folder a seed and one draw at a time, on the layout of a clean build of
921a0f3 whose GDS has the SHA-256 of the r07 GDS (0205242c2cd5221d...).
Seeds 2 to 12 ran through ``make -j1 drc-draws``, seeds 13 to 48 through a
loop of the same command on 2026-12-23. Each draw runs the deck on 98 of
the die's 486 windows of about 10 um with the machine's 15 cores, and
took 303 to 844 s. Every draw passed with 0 violations, with 86,421 to
91,383 markers in the rules that stock blocks break too, which sign-off
does not judge. The draw of seed 1 lost its log and is not counted. With
the draw of r07's ``make signoff``, ``scripts/drc_windows.py`` counts as
below (the lines that ``make drc-draws`` prints, made here by the same
two commands over the 48 folders):

.. code-block:: text

   seed 2   PASS  drc          3 of 3 items passed, 486 s
   ...      (seeds 3 to 47 alike, each 3 of 3 items passed)
   seed 48  PASS  drc          3 of 3 items passed, 333 s
   signoff/trakai_rla/drc: 98 clips on 98 windows, 98 covered so far
   seed2/drc: 98 clips on 97 windows, 167 covered so far
   seed6/drc: 98 clips on 98 windows, 268 covered so far
   seed12/drc: 98 clips on 98 windows, 311 covered so far
   seed20/drc: 98 clips on 97 windows, 325 covered so far
   seed30/drc: 98 clips on 98 windows, 329 covered so far
   seed40/drc: 98 clips on 98 windows, 333 covered so far
   seed48/drc: 98 clips on 98 windows, 333 covered so far
   333 of 486 windows covered by 48 runs

The last eight draws (41 to 48) added no window. All 4,704 windows that
the 48 draws took hold standard cells (fill cells included), as counted
from the final DEF: 333 of the 346 windows that hold any. No draw took a
window without one. Of the 153 windows left:

* 80 lie wholly in the notch, outside the outline. They hold no shape on
  any layer that the deck reads (only the die box, 235/0, and the notch's
  placement blockage, 31/0, cross them).
* 60 hold no standard cell: 56 lie 74 to 100% over an SRAM, a black box
  without layout, and hold the power grid and wiring over it; 4 (column
  16, rows 14 to 17) lie 80% in the notch and hold the edge of the L.
* 13 hold standard cells and lie at the outer edge of the L or beside the
  notch: (0,0), (1,17), (2,17), (5,17), (16,8), (16,9), (16,10), (16,12),
  (17,9), (25,4), (26,4), (26,5) and (26,8) (column, row of the 27 x 18
  grid from the south-west corner). The draw took none of them in 48
  draws. How the command chooses among windows was not read.

**Stand-in for the undrawn windows.** Sign-off's draw does not reach the
73 undrawn windows that hold shapes, so ``scripts/drc_undrawn.py``, the
script of ``make drc-undrawn``, ran the flow's KLayout deck of the kit on a
clip of each, with 1 um of margin, and on the 101 drawn windows beside
them as a reference. The rules that fire inside the reference windows,
which the sign-off draws passed, are taken as those that sign-off does
not judge: 14 named rules and one category without a name, as against the
14 rules that sign-off's report counts as not judged. A marker of any
other rule inside an undrawn window fails the check. It ran with the
folders of all 48 draws, 6 deck runs at a time, and passed (222 s with
the reports of an earlier run of the same clips kept):

.. code-block:: text

   333 of 486 windows covered by 48 draws, 153 undrawn
   80 undrawn windows hold no shape, 73 hold shapes; 101 drawn windows beside them are the reference
   map, north up: # drawn by sign-off, + run here, . no shape
   #++##+#+##+++##++..........
   #######+##+++##++..........
   #######+##+++##++..........
   #######+##+++##++..........
   #################..........
   ################+..........
   #################..........
   ################+..........
   ################++#########
   ################+#########+
   ###########################
   ###########################
   ##########################+
   #########################++
   #############+##+++##+++#++
   #############+##+++##+++#++
   #############+##+++##+++#++
   +############+##+++##+++#++
   73 undrawn windows with shapes run, 80 empty; 0 markers in rules absent from 101 reference windows
   PASS  drc_undrawn

With a 10 nm square of M3 added to the clip of window (7,15), over an
SRAM, the check failed on M3.W.1 and M3.A.1. An earlier run with the
draws of seeds 2 to 21 failed on 11 GATE.S.1 markers in window (10,13),
at the abutment of a filler between two buffers; a later draw took that
window and passed it, so GATE.S.1 is among the rules that sign-off does
not judge, and the final run counts it so.

What the stand-in does not do: the SRAMs are empty cells in the GDS, so
their pins and inner layout are not checked (sign-off takes them as
their LEF pins); the set of unjudged rules is inferred from the drawn
windows beside the undrawn ones, not read from the sign-off command; and
the clips are the project's, not sign-off's. Sign-off itself has
therefore checked 333 of the 486 windows, the stand-in the other 73 that
hold shapes, and 80 hold none.

5 Hand-off and release
======================

``make check-handoff`` ended with ``HANDOFF PASS``:

.. code-block:: text

   PASS  check-handoff-lef
   PASS  check-handoff-gds
   PASS  check-handoff-netlist
   PASS  check-handoff-spef
   largest difference -0.0010 ps (cfg_awready max) over 770 figures, tolerance 0.1 ps
   PASS  the stand-alone constraints of mode shift time as the committed ones at SS
   (and eight more modes and corners, each within 0.001 ps)
   largest difference -3.80 ps at scan_in[4] (setup)
   PASS  the model of mode func at SS agrees with flat timing on 752 port paths
   (and four more models, each within 3.80 ps)
   HANDOFF PASS

The models' largest input hold optimism fell from 6.46 ps (1.0, at
``chan_tdata[63]``) to 3.28 ps (at ``scan_in[4]``), since the port buffers
stand at their pins. The netlists and the GDS of the hand-off hold all
1,079 spare cells.

``signoff run signoff/trakai_rla.toml --release`` in the same clone, after
the runs above, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trakai_rla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of 88b514b with an empty HOME) gave
"ci: 5 passed, 0 failed" in 13 minutes beside the release run, the
equivalence of the placed netlist with its spare cells included.

6 Unchecked and open
====================

* DRC: sign-off checked 333 of the 486 windows in 48 clean draws; the
  other 73 windows that hold shapes, which no draw takes, passed only the
  project's stand-in run of the kit's deck, and 80 notch windows hold no
  shape (section 4). Pending, as ``tool:`` the sign-off draw never takes
  a window without standard cells.
* The farthest point of the rows from a spare group is 24.5 um, above the
  20 um that the specification derives for a square grid, because groups
  on SRAMs moved into the channels.
* The spare flops stand on no scan chain, so a register added from them
  is not scan tested.
* Run r06's record says that a tag marks 1.0. The tag existed in one local
  repository only and did not land; release 1.0 is marked by its commit and
  its README section.
