.. ==========================================================================
.. r13_rect_trials.rst  trial layouts of the rectangular derivative
.. ==========================================================================

==========================================================
r13: trial layouts that decided the derivative's floorplan
==========================================================

1 What was run
==============

The derivative (``trakai_rla_rect``, specification section 9) lays out
the L's synthesized netlist, byte for byte the L's, in the slot of
217.080 x 144.720 um. Each trial below was built in main with ``make
LEVEL=trakai_rla_rect`` from the commit it names, as far as the stage it
names, and judged from the placement report (SS, ideal clocks, placement
parasitics), the picture, the congestion map and the worst paths. The
congestion maps were drawn afterwards by ``scripts/congestion_map.tcl``
and ``scripts/congestion_map.py`` from the saved DEF, with the congestion
check's global route: each gcell's demand over its track capacity on M2
to M7, blockages of macros and straps not taken off (blue none, red at
capacity, white over it).

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Commit
     - What changed
     - Stage reached
   * - 1
     - ce343e2
     - first floorplan: north quads 55 um from the west edge, south quads
       and basis stores flush east
     - placement
   * - 2
     - f4c41f4
     - all four quads flush east, basis stores west of the south quads
     - placement, clock tree, global route, detailed route (141 markers)
   * - 3
     - 64f3eab and 4143e2b, in the build
     - south pins on the M5 tracks; hold cells on the SRAM inputs whose
       drivers lead too little
     - detailed route (0 markers), ECO, GDS
   * - 4
     - 66abf40
     - spare groups may stand anywhere in their grid cell
     - GDS; its sign-off was stopped to take the threshold recovery in

2 Trial 1: a pocket in the northeast
====================================

With the north quads starting 55 um from the west edge and the south row
flush east, the northeast corner (68 x 44 um) was a pocket open only to
the band between the rows. The placer split lane 2 between that pocket
and the band, and lane 1 along the band, and the lanes' loops paid for
it.

.. image:: images/r13_t1_place.png

::

   worst slack max -53.7
   tns max -1239.7
   lane accumulate loops   -53.7   g_lane[2].u_lane.q0[3] -> g_lane[2].u_lane.pacc_re[31]

The congestion map at global route shows the crossbar's wires meeting at
the southwest quad's mouth and the basis stores' channel (1.2% of the
gcells over the map's capacity, 1.60 at worst).

.. image:: images/r13_t1_congestion.png

3 Trial 2: all quads east
=========================

Moving the north quads flush east as well leaves one free block west of
the macros and a band between the rows, with each north channel facing a
south channel. Every lane came to lie in one piece: lane 2 in the
northwest, lane 0 in the west, lane 1 in the band. The worst path fell
from -53.7 to -19.9 ps at placement, near the L's -15.8 ps (run r11).

.. image:: images/r13_t2_place.png

.. list-table:: Trial 2 by stage (flow's timer)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - Placement, ideal clocks
     - -19.9 (angle unit, lane 0), TNS -696.4
     - +3.8
     - HPWL 620,374 um against the L's 686,727 um
   * - Clock tree, after repair
     - +21.6
     - +10.0
     - 
   * - Global route, after repair
     - +10.4
     -
     - 1 track over on 1 gcell edge (M3); tightest gcell 122% at
       (184.7, 122.0) um, bank 4's pin edge; the L had 6 edges over
   * - Detailed route
     -
     -
     - 141 markers left after 7 rounds

The 141 markers were 138 ``RightWayOnGridOnly`` on the south pins, two
min-area and one corner-spacing marker beside them. The pin table had
moved the south pins by 0.032 um steps, and the M5 tracks stand every
0.048 um from 0.012 um, so 138 of the 150 south pins lay off their
tracks. ``scripts/pin_table_rect.py`` now moves them by whole M5 steps and
fails on a pin off its tracks (it does on the old table).

4 Trials 3 and 4: routed
========================

With the pins on their tracks, trial 3 routed with 0 markers (682,585 um
of wire, 990,275 vias; the L 764,605 um and 992,283). The review of the
floorplan (design review, section 4) had found the SRAM clock lead short
on trial 2's tree: 20.7 to 25.9 ps at FF at nine banks and 9.2 to 11.9 ps
from the basis stores' drain registers, which sit on the ungated tree.
From trial 3 on, every SRAM input with a driving register under 45 ps of
lead at SS gets a hold cell after the tree (20 inputs in trials 3 and 4).
Trial 4 also lets spare groups use their whole grid cell (73 groups, 949
cells), so that the basis stores' channel has one.

.. image:: images/r13_t4_final.png

The congestion map of trial 4 after the clock tree has its hottest spot
at the mouth of the southwest quad's channel, where 418 ``bank_rd``
registers of trial 2 stood inside the channels (design review, F3). It
routed with 0 markers.

.. image:: images/r13_t4_congestion.png

The ECO stage's report of trial 4, on the sign-off's extraction::

   before  func     setup SS   20.13  hold FF    8.92  input hold FF    9.75
   added 79 cells
   one-site gaps at a gate line's end: 0, 0 cells moved
   after   func     setup SS   20.13  hold FF    9.40  input hold FF   15.77
   resized 420 cells
   rerouted 802 nets

Trial 4's sign-off was stopped early, since the threshold recovery step
(specification, section 9.8) changes the layout before the ECO stage.

5 Not run or not judged
=======================

Trial 1 went no further than placement. No sign-off ran on trials 1 to 4.
Trial 2's clock tree and global route were kept only as the flow's logs;
their DEFs were overwritten by trial 3, so trial 2 has no congestion map
of its own; trial 4's map stands for the floorplan of trials 2 to 4.
