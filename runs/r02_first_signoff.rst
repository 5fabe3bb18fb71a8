.. ==========================================================================
.. r02_first_signoff.rst  first whole sign-off run to GDS
.. ==========================================================================

=====================================
r02: first whole sign-off run to GDS
=====================================

1 What was run
==============

``make signoff`` with the flow of commit 9c23a8e: scan insertion, the
clock tree, routing on M1 to M7, the GDS, then ``signoff run
signoff/trakai_rla.toml`` whole (modes func, shift and capture at SS, TT
and FF with extracted parasitics) and the project's own checks. Three
whole runs were made on the way; the first two decided the fixes below.
The picture was made by ``flow/picture.tcl`` and scaled down with
ImageMagick.

.. image:: images/r02_final.png

2 Runs and fixes
================

.. list-table:: Whole runs
   :header-rows: 1

   * - Run
     - Verdict
     - Failing checks
     - Cause and fix
   * - 1
     - FAIL
     - rtl, structure, crossings, equiv, power, ir, gatesim, parasitics,
       record
     - The scan stitching named a buffer cell and a net alike
       (``scan_enable_branch_0``), which the sign-off command's netlist
       reader refuses. The stitching script gives cells and nets apart
       names. ``record`` needs ``--record`` once.
   * - 2
     - FAIL
     - structure
     - ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]`` are unread, because the
       slave decodes 32-bit words as the interface document states. They
       are listed under ``[[allow]]`` with that reason.
   * - 3
     - PASS
     - none
     -

Before routing, global route overflow went from 56 to 40 tracks once
stacked banks got a gap of 0.48 um and quads about 1 um (which also
removed 18 router spacing faults between macros), and to 0 once the
global router's reserve on M6 over the SRAM pin edges was lowered to
10%: all but 4 of the overflowing edges were on M6 over those edges.

3 Figures
=========

.. list-table:: Sign-off figures of run 3
   :header-rows: 1

   * - Figure
     - Value
   * - Verdict
     - SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt, levels and
       faults not applicable
   * - Setup slack, func and capture
     - SS +29.2 ps, TT +234 ps, FF +303 ps
   * - Setup slack, shift
     - SS +4.87 ns
   * - Hold slack, every mode
     - SS +25.6 ps, TT +15.5 ps, FF +9.0 ps
   * - Clock skew, port skew, clock slew
     - 80 ps, 47 ps, 23 ps
   * - Mean clock arrival at SS
     - ``clk`` 251 ps, ``cfg_clk`` 281 ps
   * - DRC, router violations, LVS
     - 0, 0, pass (54,332 markers of rules that stock blocks break too)
   * - Static IR drop
     - 1.42% (10.0 mV), estimate
   * - Power on the workload
     - 40.3 mW (clock 6.8, macros 8.0, leakage 2.5), estimate
   * - Cells
     - 87,181 synthesized, 101,405 placed (5,274 hold buffers after the
       tree, 1,703 at global route)
   * - Cell area, utilization of the L
     - 14,879 um2; 58.4% of the L after scan, the tree and repair (51.8%
       at the floorplan)
   * - Coverage, mutants
     - 98.9% of lines, 98.5% of branches; 28 of 30 and 18 of 20
   * - Group interval at four lanes
     - 42,040 cycles

The lines of the report that carry notes:

.. code-block:: text

   PASS  slack        54 of 54 items passed
           note: paths that touch fakeram7_128x64, fakeram_256x64 are estimates: the timing views are typical only
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1629 of 48523 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 45 points of power.sources
   SIGNOFF PASS trakai_rla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same run all passed: no control output
unknown after reset, all eight chains shift (1,958 or 1,959 flops, one
lockup latch, chains 3 and 7 inverted), the per-bank slack table
(``doc/bank_slack.rst``: setup 238 ps or more into and out of every bank
at SS, SRAM input hold +13.3 ps or more at FF), SLVT 0%, no overflowing
gcell edge at the inner corner or in the quad channels, and 5 cycles of
read latency from every lane to every bank.

4 Open after this run
=====================

* The designed early SRAM clock of one buffer (review row R9) is not built
  exactly: the tree builder put a root buffer and leaf buffers under each
  bank gate, so the SRAM is clocked about 10 to 30 ps early at FF and 40
  to 60 ps at SS (estimated at placement), not 25 ps. Setup and hold pass.
* The passing run rebuilt the clock tree, routing and final stages only.
  ``make signoff`` on a clean clone of commit 0ff7f47 (empty build folder
  and HOME) then rebuilt everything and gave SIGNOFF PASS with every own
  check passing.
* No metal fill: the platform has no fill rules; filler cells only.
* The scan simulation is zero-delay.
