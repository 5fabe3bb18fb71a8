.. ==========================================================================
.. integration.rst  notes for chip integration of trakai_rla
.. ==========================================================================

=============================
trakai_rla integration notes
=============================

The notes cover the layouts that the two levels hand off, both made by
run r17 from the sources of commit 5350064 in the main working copy.
Each level was signed off by ``make signoff``, from which its views were
written, and by a separate ``--release`` run. Both gave ``SIGNOFF
PASS``, and ``make check-handoff`` gave ``HANDOFF PASS`` at each level.
In sign-off the DRC deck ran on 98 of the L's 486 windows and on 66 of
the derivative's 330. The kit's deck on the rest (``make drc-undrawn``) found no error in the L and 3 markers of GATE.ACTIVE.S.4 in the derivative (section 9). A figure of either level is that of run
r17 unless the text names another run.

1 Hand-off views
================

``make signoff`` builds and signs off the layout. ``make handoff`` then
writes every view below into ``build/handoff/`` from what that sign-off
run read and wrote (``build/final/``, ``build/signoff/trakai_rla/``), and
rebuilds nothing of the layout. ``make check-handoff`` runs the checks of
the last column and ends with ``HANDOFF PASS`` or ``HANDOFF FAIL``. Only
the scripts are in the repository.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Make target
     - Check (``make check-handoff``)
   * - Layout
     - ``trakai_rla.gds``
     - ``handoff-layout``
     - ``check-handoff-gds``: the signed-off GDS byte for byte, its SHA-256
       that of the sign-off report, the report's verdict PASS
   * - LEF abstract
     - ``trakai_rla.lef``
     - ``handoff-layout``
     - ``check-handoff-lef``: outline, every pin's name, direction,
       layer, edge and shape, the supply pins, obstructions over the L
       only and nothing in the notch, against the final DEF; read by the
       router without a warning
   * - Netlist
     - ``trakai_rla.v``
     - ``handoff-layout``
     - ``check-handoff-netlist``: the signed-off netlist byte for byte
   * - Netlist with supply pins, for the chip's LVS
     - ``trakai_rla.pg.v``
     - ``handoff-layout``
     - ``check-handoff-netlist``: every instance of the DEF, taps, fillers
       and decaps included, with ``VDD`` and ``VSS`` connected
   * - Parasitics
     - ``trakai_rla_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``handoff-layout``
     - ``check-handoff-spef``: design name, corner in name and header,
       every routed net of the DEF
   * - Constraints, one file per mode
     - ``trakai_rla_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``handoff-timing``
     - ``check-handoff-sdc``: the same worst setup and hold slack and the
       same slack at every port as the committed constraints, each mode at
       SS, TT and FF
   * - Timing models, functional mode
     - ``trakai_rla_SS_func.lib``, ``_TT_func.lib``, ``_FF_func.lib``
     - ``handoff-timing``
     - ``check-handoff-liberty``: the slack of every port path within
       10 ps of flat timing (section 6)
   * - Timing models, shift mode
     - ``trakai_rla_SS_shift.lib``, ``_FF_shift.lib``
     - ``handoff-timing``
     - as above
   * - Macro and pin placement
     - ``flow/macros.tcl``, ``flow/pins.tcl`` (in the repository)
     - committed
     - the floorplan check of ``make floorplan`` and ``make final``
   * - Slack by bank
     - ``doc/bank_slack.rst`` (in the repository)
     - ``check-bank-slack``
     - written by its script from the signed-off layout

The GDS of a commit is byte-identical from build to build. The layout
flow's GDS merge writes the time of writing into the BGNLIB record and
into the BGNSTR record of each cell, and in release 1.1 these records (125
for its 124 cells) were all that differed between two builds of the same
sources. The final step
therefore sets both dates of those records to zero
(``scripts/gds_timestamps.py``), as KLayout writes them with its timestamp
option off, and copies every other byte. Released GDS files can so be
compared by checksum. The netlists and DEF of one commit were already
identical from build to build.

Besides the kit's mask layers and their pin and label datatypes, the GDS
holds two layers that no mask uses, both read from the final DEF by the
GDS merge (as read with KLayout in release 1.1's GDS, whose floorplan the
L keeps): 235/0 carries the die box, one rectangle of 262.872 x
175.230 um that takes in the notch, and 31/0 carries the DEF's six
placement blockages, one rectangle over the notch and five soft ones at
the mouths of SRAM channels. The kit's DRC deck
reads neither. The chip's merge should drop both, or map them to layers
of no mask, so that the notch holds nothing of this block; the LEF
abstract gives the L itself on the OVERLAP layer.

The kit extracts one set of parasitics, so the three SPEF files hold the
same extraction, and each names its corner in a comment under its first
line. The constraints and models name their corner in their file name
(SPEF, Liberty) or take it as ``CORNER`` (SDC, section 6).

2 Clocks
========

The table below gives what the block needs at its clock ports, and the
insertion delay of each level's trees.

.. list-table:: Clock requirements at the block's ports
   :header-rows: 1

   * - Item
     - Requirement
   * - ``clk``
     - 1,150 MHz, 869 ps, rising edge active
   * - ``cfg_clk``
     - ``clk`` divided by two at the chip's divider, its rising edges on
       every second rising edge of ``clk``
   * - Skew between ``clk`` and ``cfg_clk``
     - At most 25 ps at the two ports, at every corner: a required check of
       the chip's clock tree. The block's constraints add it to the
       uncertainty between the two clocks (33 ps hold, 55 ps setup), and
       paths between the two domains stay inside the block, so the chip's
       timing run with the models cannot see a larger skew.
   * - Scan shift
     - The chip's clock controller bypasses the divider and drives both
       clock ports with the same 10 ns test clock.
   * - Insertion delay seen from the ports, mean over the registers,
       without derates
     - L: ``clk`` 298.6 ps at SS and 182.3 ps at FF, ``cfg_clk`` 294.9
       and 179.1 ps behind 13 root delay buffers. Derivative: ``clk``
       295.1 ps at SS and 181.8 ps at FF, ``cfg_clk`` 291.8 and 177.4 ps
       behind 14 root delay buffers. The clock tree report of each level
       gives the whole trees. The models carry the trees as their
       ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

3 Resets
========

``rst_n`` and ``cfg_rst_n`` are synchronous, active low, and deasserted by
the chip's reset controller on their own clock. The interface
specification, section 5, gives the full effect of each.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - What it alone does
   * - ``rst_n``
     - ``clk``
     - 8 cycles of ``clk``
     - Drops every group in ingest, compute and output, and clears
       ``GROUPS``, ``STATUS.FRAME_ERROR`` and ``STATUS.SWEEP_CAP``.
       ``chan_tready`` and ``prec_tvalid`` go low one edge after ``rst_n``
       is sampled low. The configuration registers keep their values, and
       ``cfg_awready`` and ``cfg_wready`` stay low from the first
       ``cfg_clk`` edge after that until the core reset has passed its
       pipeline.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 cycles of ``cfg_clk``
     - Returns every configuration register to its reset value
       (``ENABLE`` 0, so no new group starts) and drives every AXI4-Lite
       valid and ready low. ``GROUPS``, ``STATUS.FRAME_ERROR`` and
       ``STATUS.SWEEP_CAP`` keep their values, and a group already started
       finishes with its own configuration.

4 Power
=======

The supply pins are the block's M8 and M9 straps, 1.6 um wide at a pitch
of 5.4 um for each pair. In the L, ``VDD`` is 31 straps on M8 and 48 on
M9, and ``VSS`` 32 on M8 and 48 on M9. The derivative has the same straps
over its rectangle. The LEF gives them as the pins' ports, and no other
metal of the supplies lies above M7.

The static drop limit of the specification is 3% of 0.7 V per rail for the
block alone, at the specification's SRAM powers (1.73 mW for each
``fakeram7_128x64``, 2.88 mW for each ``fakeram_256x64``, at 1,150 MHz).
The chip's own grid drop up to the block's straps adds to the block's, so
a chip that holds the sum to 3% keeps its own drop within what the block
leaves.

Each level assumes its own feed points, listed under ``[power]`` in its
sign-off configuration (``signoff/trakai_rla_1150.toml`` for the L,
``signoff/trakai_rla_rect.toml`` for the derivative). Each point is a
16 um bump on an M9 strap of its rail, one every 43.2 um along x, in rows
at y = 25, 75 and 125 um, and each bump meets the strap under it at three
points 6 um apart. A chip that feeds the straps elsewhere, or more
sparsely, must judge the drop again. The table below gives the feed points
and the worst static drop of each level (``signoff`` check ``ir``), and
the last column what is left of the 3%, rounded down.

.. list-table:: Static drop by level
   :header-rows: 1

   * - Level, rail
     - Feed points assumed
     - Worst drop
     - Share of the block's 3%
     - Left to the chip
   * - L, ``VDD``
     - 48 points, bumps at x = 7.68 to 223.68 um, only in the rows at 25
       and 75 um east of x = 150 um (under the notch)
     - 1.42%, 9.91 mV, at bank 15's SRAM
     - 47%
     - 1.58%
   * - L, ``VSS``
     - 45 points, bumps at x = 26.68 to 242.68 um, placed alike
     - 1.82%, 12.8 mV, at bank 6's SRAM
     - 61%
     - 1.17%
   * - Derivative, ``VDD``
     - 45 points, bumps at x = 7.68 to 180.48 um, in all three rows
     - 1.28%, 8.94 mV, at bank 15's SRAM
     - 43%
     - 1.72%
   * - Derivative, ``VSS``
     - 45 points, bumps at x = 26.68 to 199.48 um, in all three rows
     - 1.02%, 7.11 mV, at bank 11's SRAM
     - 34%
     - 1.98%

The worst points and drops differ between the levels, so a chip takes the
rows of the level that it places. Power on the workload at TT is
75.44 mW for the L and 73.55 mW for the derivative, each with 33.44 mW
for the 18 SRAMs at the specification's powers.

5 Pins and placement
====================

The L stands in a 262.872 x 175.230 um box. The northeast notch,
from x = 157.734 um and y = 96.390 um to the box's corner, belongs to the
fronthaul interface's hardened block. The LEF gives the L as one polygon
on the OVERLAP layer, and no shape of the block lies in the notch. The
kit's technology LEF has its OVERLAP layer commented out: the chip's
technology LEF must define it, or a reader may drop the polygon and take
the whole box as the block.

Each level's layout places its pins from a pin table of the flow. The L's
(``flow/pin_places.tsv``) holds the places of release 1.2, and the L's
LEF abstract equals 1.2's. The table below gives the L's pins.

.. list-table:: Pins by edge, L
   :header-rows: 1

   * - Edge, layer
     - Pins, from south to north or west to east
   * - West, M4
     - ``chan_*`` (132) at y = 75.0 to 87.6 um; ``clk`` at 91.2 um;
       ``rst_n`` at 95.8 um; ``cfg_*`` (100) at 105.2 to 168.2 um
   * - South, M5
     - ``scan_in[7:0]`` at x = 5.3 to 6.0 um; ``scan_en`` at 20.7 um;
       ``scan_out[7:0]`` at 30.3 to 31.4 um; ``test_mode`` at 31.5 um;
       ``prec_*`` (132) at 44.1 to 105.1 um
   * - North, east, both notch edges
     - none

The derivative keeps the L's edges, layers and order, with each run of
pins moved to its place on the shorter edges (``flow/rect/pin_places.tsv``,
specification, section 9.3). The table below gives its pins.

.. list-table:: Pins by edge, derivative
   :header-rows: 1

   * - Edge, layer
     - Pins, from south to north or west to east
   * - West, M4
     - ``chan_*`` (132) at y = 59.7 to 72.3 um; ``clk`` at 75.4 um;
       ``rst_n`` at 80.0 um; ``cfg_*`` (100) at 86.9 to 138.9 um
   * - South, M5
     - ``scan_in[7:0]`` at x = 4.4 to 5.1 um; ``scan_en`` at 17.1 um;
       ``scan_out[7:0]`` at 24.7 to 25.9 um; ``test_mode`` at 26.0 um;
       ``prec_*`` (132) at 36.4 to 72.0 um
   * - North, east
     - none

The macro and pin placement scripts are hand-off items: ``flow/macros.tcl``
places the 16 column banks and 2 basis stores, and ``flow/pins.tcl`` puts
each interface on its edge span (``flow/rect/macros.tcl`` and
``flow/rect/pins.tcl`` for the derivative). A chip that moves a pin span
changes the block and needs a new layout and sign-off.

6 Timing models and constraints
===============================

6.1 How they are written
------------------------

Each file is written in a timing session of its own, on the signed-off
netlist with that corner's Liberty files and SPEF alone, so that no view
takes another corner's delays.

The committed constraints budget the ports against the built clock tree
(``-reference_pin`` on a register's clock pin). The stand-alone file of
each mode resolves every such delay to a number against the block's clock
port: an input delay holds the reference register's late clock arrival
for setup and its early one for hold; an output delay holds the early
arrival for setup and the late one for hold, and the clock reconvergence
pessimism that the timer credits on the port's worst path. The file
takes the corner as ``CORNER`` or ``SIGNOFF_CORNER`` (a Tcl or
environment variable) and sources nothing.

The models are written from the stand-alone file with
``DRIVING_CELLS`` set to 0, which puts the slew of each input's driving
cell in place of the cell, since a driving cell on the clock port would be
counted into every arc of the model. The model's checks and delays then
hold the constraints' derates. Area is that of the level's outline
(37,774.0 um2 for the L, 31,415.8 um2 for the derivative) and leakage that
of the corner with no activity. The inputs
that nothing reads (``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]``) and those
held by the mode (``scan_en`` and ``test_mode`` in func, ``test_mode`` in
shift) have no checks. In the shift models the case analysis of
``scan_en`` stands on the scan flops' own scan enables rather than on the
port, because the timer passes no clock through a clock gate whose test
enable is held at 1.

6.2 Tolerance of the models
---------------------------

The check reads each model in place of the block under the mode's
stand-alone constraints and compares the slack of every port path (setup
and hold at 195 inputs, the max and min path at 181 outputs) with flat
timing of the final netlist under the committed constraints. Three things
differ between the two:

1. **Input net lumped.** The model gives each input one capacitance, wire
   and pins together, where flat timing sees the wire's resistance shield
   part of it from the driver. The driver's delay then differs, in the
   same sense for setup and hold, and the difference grows with the net's
   capacitance. In release 1.0, whose port buffers stood up to 107 um from
   their pins, the input nets of up to 15 fF differed most: at
   ``chan_tdata[63]`` (14.3 fF) the model read setup 7.2 ps worse and hold
   6.5 ps better than flat timing at SS. With every port buffer beside its
   pin (specification, section 7.5), the input nets are short.
2. **Table interpolation.** Checks and clock-to-output delays are tables
   over 7 or 8 slews and loads. At the outputs, where nothing is lumped,
   only the interpolation differs.
3. **Clock reconvergence pessimism.** The stand-alone constraints carry the
   credit of each output's worst path (section 6.1), so model and flat
   agree on it. A second launching register into the same output with a
   smaller common clock path would read up to that credit better at the
   top; the worst path of each output sets its figure.

The tolerance was set from the largest lumping difference of release 1.0,
7.2 ps at the slowest corner, plus 1 ps of interpolation, rounded up to
**10 ps** for every kind of path, and has been kept since. The check fails
above it. For the L, the largest difference over the five models and
every port path is 3.63 ps (``scan_in[7]``, input setup at SS, where the
model reads worse). The models read input hold at most 3.58 ps better
than flat timing (``scan_in[7]`` at SS), and the outputs differ by at
most 0.78 ps (``scan_out[2]``, output max at SS). For the derivative the
same figures are 3.08 ps (``scan_in[4]``, input setup at SS), 2.33 ps
(``scan_in[4]`` at TT) and 1.00 ps (``scan_out[3]``, output max at SS).

The block keeps at least the tolerance, 10 ps, of hold slack on every
input port path at FF with its extracted parasitics, in every mode, for
data that arrives at the minimum input delays of the stand-alone
constraints. The ECO stage repairs hold against those delays moved 10 ps
earlier, and the own check ``check-input-hold`` fails under 10 ps. By
that check the worst input port path has +17.79 ps in the L
(``cfg_wdata[7]``) and +16.27 ps in the derivative (``cfg_wdata[9]``).
A chip whose data into the block arrives no earlier than those minimum
delays therefore needs no hold margin at the block's inputs beyond its
own clock uncertainty. A chip that times hold with the L's models against
earlier arrivals should keep 4.34 ps of margin there, the largest amount
by which the models read input hold better, or time the boundary flat
with the netlist and SPEF.

In shift, ``scan_en`` is held at 1 by the mode, so it has no path at
the top; flat timing of the block times it, and the check notes it
without a comparison.

6.3 Stand-alone constraints
---------------------------

Read with the final netlist and SPEF of its corner, each mode's file gives
the worst setup and hold slack of the committed constraints and the slack
at every port within 0.001 ps, at SS, TT and FF, as the L's hand-off
check found. The check fails above 0.1 ps, which covers the rounding of
the written delays to 0.1 fs.

The run records keep the sign-off command's slack, with the kit's Liberty
files as shipped, and not the project's own timing of the stand-alone
files. The table below gives the sign-off figures of both levels.

.. list-table:: Worst slack by the sign-off command (ps)
   :header-rows: 1

   * - Slack
     - L, SS, TT, FF
     - Derivative, SS, TT, FF
   * - Setup, ``func`` and ``capture``
     - +13.51, +140.25, +195.60
     - +10.09, +130.70, +190.49
   * - Setup, ``shift``
     - +4,722.1, +4,773.1, +4,803.9
     - +4,778.1, +4,820.5, +4,847.3
   * - Hold, worst of every mode
     - +26.65, +15.74, +9.19
     - +27.45, +17.08, +8.93

7 Estimates
===========

The SRAM views are abstract models with a typical corner only, so every
figure that involves them is an estimate: the SRAMs' setup, hold and
clock-to-output at SS and FF (the constraints derate their cell delays by
10%), the per-bank slack table, the SRAM clock lead, the power and the
static drop, which take the specification's SRAM powers in place of any
figure from the views. The block's own cells are timed from the kit's
Liberty files at each corner and are not estimates in this sense.

8 Spare cells and metal-only fixes
==================================

Spare groups of 13 cells stand on a 20 um grid over the rows: 83 groups
(1,079 cells) in the L and 73 groups (949 cells) in the derivative. No
point of the rows is further than 24.3 um (Manhattan) from a group in the
L and 22.8 um in the derivative, as the floorplan check after the clock
tree measured them. The specification (section 7.6) gives the content of
a group and the reason for it. The hand-off netlist, DEF and GDS contain
every spare, named by grid cell and role.

.. list-table:: Spare cell names
   :header-rows: 1

   * - Name
     - Cell
   * - ``spare_cCC_rRR_tie_lo``, ``spare_cCC_rRR_tie_hi``
     - TIELOx1, TIEHIx1
   * - ``spare_cCC_rRR_inv_0``, ``spare_cCC_rRR_inv_1``
     - INVx2
   * - ``spare_cCC_rRR_buf``
     - BUFx2
   * - ``spare_cCC_rRR_nand2``, ``_nor2``, ``_and2``, ``_or2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2
   * - ``spare_cCC_rRR_aoi21``, ``_oai21``, ``_ao22``
     - AOI21x1, OAI21x1, AO22x1
   * - ``spare_cCC_rRR_flop``
     - SDFHx1, clock and inputs tied low
   * - ``spare_cCC_rRR_tie`` (net)
     - The TIELO output, on every input of the group

A metal-only fix keeps every cell where it is and changes only wires and
vias. Signals are routed on M2 to M7, and cell pins lie on M1, so a fix
changes signal wires and vias on V1 to V6 and M2 to M7. M1 and every
layer below it stay as released, as do V7, V8, M8 and M9 and the supply
grid on every layer. The procedure on the routed database of the release:

1. Pick the groups nearest the logic to be changed, and disconnect the
   spare inputs that the fix uses from their tie net.
2. Connect them, and disconnect or reconnect the pins of the logic to be
   changed, with the database's connect and disconnect commands. No cell
   is added, removed, moved or resized.
3. Remove the wires of every net whose pins changed, then route again
   incrementally (global route with ``-start_incremental`` and
   ``-end_incremental``, then detailed route), with every cell placement
   locked.
4. Stream the GDS again, compare its layers below M2 with those of the
   release (an XOR that must be empty), and run the whole sign-off.

A fix needing a register uses a spare flop, whose clock must then be
connected to a leaf of its domain's tree. It stands on no scan chain until
the fix joins it to one by wiring, between two flops of the same clock
tree, as revision 2 does.

8.1 Revision 2
--------------

Release 1.2 made revision 2 (``STATUS.SWEEP_CAP`` and revision 2 in
``CAPABILITY``) on the 1.1 layout by the procedure above, and took ten
spare cells of two groups for it (run record r08). Release 2.0 is a new
layout of the revision 2 RTL, so all 83 groups are whole again, and the
``SWEEP_CAP`` register is an ordinary scan flop of the ``clk`` tree.

9 Derivative in the rectangular slot
====================================

The derivative ``trakai_rla_rect`` is the same netlist, with the same
constraints and modes, laid out in a rectangular slot of 217.080 x
144.720 um with its lower left corner at the origin. Its pins keep the
L's edges and layers (section 5), and its M8 and M9 straps are the supply
pins (section 4). ``make LEVEL=trakai_rla_rect handoff`` writes its
views into ``build/trakai_rla_rect/handoff/`` from its own sign-off run
(``build/trakai_rla_rect/final/`` and
``build/trakai_rla_rect/signoff/trakai_rla/``), under the file names of
section 1, and ``make LEVEL=trakai_rla_rect check-handoff`` checks them.
``make handoff-lef`` writes the LEF abstract alone from the DEF named by
``FINAL_DEF``, which also serves a trial layout.

The derivative's sign-off gave ``SIGNOFF PASS`` with its own feed points
(section 4) for the GDS of SHA-256
7d4cd7a6bebec8415cddc8ab10e5b0c58c931bd30d7f9463336b58692efddd63, and
every own check of that run passed. A separate ``--release`` run on the
same layout gave ``SIGNOFF PASS``, and ``make LEVEL=trakai_rla_rect
check-handoff`` gave ``HANDOFF PASS``. The DRC deck ran on 66 of the die's 330
windows in sign-off, and the kit's deck on the other 264 (``make
LEVEL=trakai_rla_rect drc-undrawn``) marks GATE.ACTIVE.S.4 once in each of windows (4,5), (6,3) and (13,9). The sign-off command counts that rule among those that stock blocks break, and it fires 7 times in the L's drawn windows, but none of this layout's drawn windows holds one, so the stand-in fails on them. The GATE.S.1 error of run r16 is gone. Its standard-cell leakage
at TT, 184.2 uW, is over the 178.9 uW of specification section 9.8.

The views and checks differ from the L's in the items below. All others
are written and checked as in section 1.

.. list-table:: Views of the two levels
   :header-rows: 1

   * - Item
     - L (``trakai_rla_1150``)
     - Rectangle (``trakai_rla_rect``)
   * - LEF size
     - 262.872 by 175.230 um
     - 217.080 by 144.720 um
   * - LEF overlap layer
     - The L as one polygon
     - No shape, since the size gives the outline, so the chip's
       technology LEF needs no overlap layer
   * - LEF obstructions
     - M1 to M7 over the L, open around each pin
     - M1 to M7 over the rectangle, open around each pin
   * - Model area
     - 37,774.0 um2
     - 31,415.8 um2
   * - Abstract against an earlier release
     - Equal to release 1.2's, byte for byte
     - Not applicable, since no earlier release exists. The check holds
       the outline to the slot, every signal pin to the west edge on M4
       or the south edge on M5 with pins on both, nothing of the LEF
       beyond the die box, and straps of both supplies on M8 and M9.
   * - GDS layers 235/0 and 31/0
     - The box that takes in the notch, and six placement blockages
       (section 1)
     - The die, and the five soft placement blockages at the channel
       mouths that ``flow/rect/macros.tcl`` places (not read from a GDS)
   * - Macro and pin placement
     - ``flow/macros.tcl``, ``flow/pins.tcl``
     - ``flow/rect/macros.tcl``, ``flow/rect/pins.tcl``
   * - Slack by bank, clock trees
     - ``doc/bank_slack.rst``, ``doc/clock_tree.rst``
     - ``doc/bank_slack_rect.rst``, ``doc/clock_tree_rect.rst``

The clock and reset requirements of sections 2 and 3 hold for both
levels, and sections 2 to 6 and 8 give each level's own figures.
