.. ==========================================================================
.. runs.rst  table of the layout runs of trakai_rla
.. ==========================================================================

=================
trakai_rla runs
=================

Each run below was made by ``make`` from the commit it names, on the slow
corner (SS, 5% derate, 30 ps setup uncertainty), in LVT up to r08 and with
SLVT from setup repair after the clock tree in r09. Runs up to r08 are at
1.0 GHz, r09 to r17 at 1,150 MHz; r13, r14 and the second rows of r15 to
r17 are the rectangular derivative (``trakai_rla_rect``), the others the L. Slack before the
clock tree is taken with ideal clocks and estimated parasitics, and
overflow is that of the placed stage's global route on M2 to M7. A record
of each run that decided something stands beside this table.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cells (synthesis)
     - Cell area (um2)
     - Record
   * - r01
     - e7cca36
     - detailed placement
     - +33.7
     - 0
     - +7.4
     - 47
     - not routed
     - 87,199
     - 12,631
     - ``r01_first_placement.rst``
   * - r02
     - 9c23a8e
     - GDS, whole sign-off
     - +29.2
     - 0
     - +9.0
     - 0
     - 0
     - 87,181
     - 14,879
     - ``r02_first_signoff.rst``
   * - r03
     - trial (75ca7a2 without the scan regrouping)
     - GDS, ``--only ir,slack``
     - +14.9
     - 0
     - +8.1
     - 0
     - not run
     - 87,181
     - not taken
     - ``r05_closure.rst``
   * - r04
     - e4e0003
     - GDS, whole sign-off
     - +18.7
     - 0
     - +3.2
     - 0
     - 0
     - 87,181
     - 14,551
     - ``r05_closure.rst``
   * - r05
     - a67d2e4
     - GDS, whole sign-off
     - +20.6
     - 0
     - +2.4
     - 0
     - 0
     - 87,181
     - 14,549
     - ``r05_closure.rst``
   * - r06
     - 843f81e
     - GDS, whole sign-off, hand-off, release
     - +20.6
     - 0
     - +2.4
     - 0
     - 0
     - 87,181
     - 14,549
     - ``r06_release.rst``
   * - r07
     - c4a12bc
     - GDS after ECO, whole sign-off, hand-off, release, 48 DRC draws and
       the stand-in on the undrawn windows
     - +30.3
     - 0
     - +9.2
     - 0
     - 0
     - 87,181
     - 14,621
     - ``r07_release.rst``
   * - r08
     - aa23f3d (b23209f for the DRC of the changed windows)
     - 1.1 rebuilt and signed off, revision 2 ECO on it, whole sign-off of
       both, hand-off, release
     - +30.3
     - 0
     - +9.2
     - 0
     - 0
     - 87,815 (patched RTL)
     - 14,621
     - ``r08_release.rst``
   * - r09
     - d9f9ad2
     - 1,150 MHz grade: GDS, whole sign-off, hand-off, release, DRC
       stand-in on the windows that the sign-off draw left
     - +18.4
     - 0
     - +9.3
     - 0
     - 0
     - 93,784
     - 15,055
     - ``r09_release.rst``
   * - r10
     - 41ff990
     - sign-off, release 2.1
     - +23.4
     - 0
     - +9.0
     - 0
     - 0
     - 86,178
     - 14,545
     - ``r10_release.rst``
   * - r11
     - ac3d2fe
     - sign-off, release 2.1 (r10 with the ECO's one-site gap moves)
     - +23.4
     - 0
     - +9.0
     - 0
     - 0
     - 86,178
     - 14,545
     - ``r11_release.rst``
   * - r12
     - fc25da1
     - threshold recovery, ECO and finish on a copy of r11's routed
       layout, sign-off timing only
     - +10.1
     - 0
     - +9.0
     - 0 (r11's routing)
     - not run
     - 86,178
     - not run
     - ``r12_vt_recovery.rst``
   * - r13
     - ce343e2 to 66abf40
     - trials 1 to 4 of the derivative's floorplan: placement (trial 1,
       -53.7 ps), placement to detailed route (trial 2, 1 overflow
       edge, 141 pin markers), GDS (trials 3 and 4)
     - -19.9 at placement (trial 2)
     - -696.4
     - +3.8
     - 1 (trial 2)
     - 0 (trials 3 and 4)
     - 86,178
     - not run
     - ``r13_rect_trials.rst``
   * - r14
     - 937ba93 (derivative)
     - sign-off of the derivative, built in main, not a release
     - +10.1
     - 0
     - +9.4
     - 0
     - 0
     - 86,178
     - 14,540
     - ``r14_rect.rst``
   * - r15
     - f16f852 (L)
     - sign-off and hand-off in main, same GDS on a clean clone
     - +21.5
     - 0
     - +9.2
     - 0
     - 0
     - 93,959
     - 15,691
     - ``r15_release.rst``
   * - r15
     - f16f852 (derivative)
     - release 3.0 on a clean clone
     - +10.2
     - 0
     - +9.0
     - 0
     - 0
     - 93,959
     - 15,706
     - ``r15_release.rst``
   * - r16
     - 1f81f93 (L)
     - sign-off, ``--release`` and hand-off in main
     - +19.0
     - 0
     - +9.4
     - 0
     - 0
     - 97,411
     - 16,106
     - ``r16_release.rst``
   * - r16
     - 1f81f93 (derivative)
     - sign-off, ``--release`` and hand-off in main
     - +9.9
     - 0
     - +9.1
     - 0
     - 0
     - 97,411
     - 16,050
     - ``r16_release.rst``
   * - r17
     - 5350064 (L)
     - sign-off, ``--release`` and hand-off in main
     - +13.5
     - 0
     - +9.2
     - 65
     - 0
     - 102,326
     - 16,718
     - ``r17_release.rst``
   * - r17
     - 5350064 (derivative)
     - sign-off, ``--release`` and hand-off in main
     - +10.1
     - 0
     - +8.9
     - 37
     - 0
     - 102,326
     - 16,428
     - ``r17_release.rst``

From r02 on, WNS and hold are the sign-off command's worst over every
mode and corner with extracted parasitics, and the DRC count is that of
its deck.
