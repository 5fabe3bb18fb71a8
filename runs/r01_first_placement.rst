.. ==========================================================================
.. r01_first_placement.rst  first placement of the full-size design
.. ==========================================================================

====================================
r01: first placement at full size
====================================

1 What was run
==============

``make ci`` on a clean clone of commit e7cca36, with ``LANES`` = 3. It
synthesized the RTL at 1.0 ns, built the L floorplan, placed the design
through detailed placement, proved the placed netlist equal to the RTL and
ran the early sign-off on the placed DEF. Clock tree, scan insertion and
routing were not run. The picture and the congestion map below were made
by ``flow/picture.tcl`` in that run and scaled down with ImageMagick.

.. image:: images/r01_place.png

2 Lane count
============

The first synthesis, at four lanes, gave 107,094 cells (20,500 of them per
lane). Three lanes give 87,199, the value nearest the planned 50,000, so
``LANES`` was set to 3. The group time then rises from 41,164 to 56,053
cycles, which is 42,040 when scaled to four lanes as the throughput target
is stated.

3 Figures
=========

.. list-table:: Placement at the slow corner
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ideal clocks
     - +33.7 ps
   * - Total negative slack
     - 0
   * - Worst hold slack, ideal clocks
     - +7.4 ps
   * - Global route overflow
     - 47 tracks, 0.1% of the die above 100%
   * - Utilization of the L at the floorplan
     - 51.8% (target 52%)
   * - Equivalence of the placed netlist with the RTL
     - proved
   * - Early sign-off (lock, placement, exceptions, constrained, sdc)
     - all passed

The worst endpoints by unit, from ``build/flow/place/units.txt``:

.. code-block:: text

   unit                       slack (ps)  endpoint
   g_lane[1].u_lane                 33.7  g_lane[1].u_lane.buffer[1008]$_DFF_P_/D
   g_lane[0].u_lane                 36.1  g_lane[0].u_lane.u_angle.rot_z_x[17]$_DFFE_PP_/D
   g_lane[2].u_lane                 37.4  g_lane[2].u_lane.u_mac.product[103]$_DFF_P_/D
   u_ingest                         59.5  u_ingest.w1_low[73]$_DFFE_PP_/D
   u_dispatcher.u_selector          98.3  u_dispatcher.u_selector.u_adder.sum[55]$_DFFE_PP_/D
   u_xbar.g_bank                   114.1  u_xbar.g_bank[15].u_bank.u_ram.u_sram/ce_in

The global route's final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              795913        261933           32.91%             1 /  0 /  4
   M6              592722        209439           35.34%             1 /  0 / 41
   Total          4767087       1186935           24.90%             3 /  1 / 47
   Tightest area (142.5, 83.2) (144.8, 85.5) um: 104% of what detailed routing can fill

4 Diagnosis
===========

Timing is met at placement with about 34 ps to spare. The lanes hold the
worst endpoints (basis buffer, angle unit, multiplier products), and every
other unit has more than 59 ps.

The congestion map shows one hot vertical band along the west edge of
the notch, from the north quads down to the south leg. It carries the
crossbar's request and return buses from the lanes in the west leg around
the inner corner to the banks in the south leg (review rows R8 and R12),
and it stays just under full. The overflowing gcell edges themselves lie
in the quads' pin channels: of the 46 listed in the congestion report, 30
are in the channel of the south quad at x = 180 to 190 um, y = 10 to
50 um, 13 in the channel of the west north quad at x = 90 um, and 3 near
the inner corner.

.. image:: images/r01_congestion.png

5 Open after this run
=====================

* The overflow is not yet zero, as row R8 asks. The next change is in the
  quad channels: a wider channel for the south quad at x = 185 um, or
  fewer cells let into its mouth.
* SRAM input hold at the fast corner with the designed bank clock skew
  (row R9) needs the clock tree, which was not built in this run.
* The density of the quad channels was not measured in this run; only the
  congestion map shows them.
* The early sign-off judges constraints at ideal clocks only.
