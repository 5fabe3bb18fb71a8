.. ==========================================================================
.. r14_rect.rst  first signed-off layout of the rectangular derivative
.. ==========================================================================

===========================================================
r14: the derivative in its slot, first sign-off (candidate)
===========================================================

1 What was run
==============

The floorplan of trials 2 to 4 (run r13), with the threshold recovery
step before the ECO stage (specification, section 9.8), built in main
with ``make LEVEL=trakai_rla_rect`` from commit 937ba93 into
``build/trakai_rla_rect/final`` (GDS SHA-256 5deb3bb1287017...). The
sign-off command then ran on that layout as ``make LEVEL=trakai_rla_rect
signoff SIGNOFF_ARGS=--record`` runs it (``signoff run
signoff/trakai_rla_rect.toml --out build/trakai_rla_rect/signoff/trakai_rla
--record``), followed by ``make LEVEL=trakai_rla_rect project-checks``, at
commit 3da2c79, whose flow sources are 937ba93's. The two were run by hand
because a ``make signoff`` started after the build found its stamps
changed and began to rebuild the layout; it was stopped, and the flow's
``cts.def``, which that start had deleted and which the hold-cell check
reads, was rebuilt into ``build/rect_regen`` by ``make
LEVEL=trakai_rla_rect BUILD=build/rect_regen`` from the same sources. Its
clock-tree stage gave the same path-class table as trial 4. This is not a
clean-clone release run, and ``--release``, the hand-off and the DRC
draws were not run.

.. image:: images/r14_final.png

2 The threshold recovery step
=============================

On the routed layout and the sign-off's extraction of it, before the ECO
stage (``eco/vt_recovery.rpt``)::

   swap taken back, func                 709
   swapped to LVT                        10412
   setup margin 10 ps at SS
   after   func     setup SS    10.02  hold FF    8.92  over slew limit 0  over capacitance limit 0

The ECO stage then added 75 hold cells, moved no cell for one-site gaps
and routed 801 nets again::

   before  func     setup SS   10.02  hold FF    8.92  input hold FF    9.75
   after   func     setup SS   10.02  hold FF    9.40  input hold FF   15.77

3 Sign-off
==========

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
           port_skew/func/SS/clk 0.031519 ns (at most 0.04345), u_xbar.g_bank[6].u_bank.rd_tag[1]$_DFF_P_/CLK
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 60968 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.2654 % (at most 3), 8.86 mV at u_xbar.g_bank[15].u_bank.u_ram.u_sram (207.6, 11.904)
           drop/VSS 1.0104 % (at most 3), 7.07 mV at u_xbar.g_bank[11].u_bank.u_ram.u_sram (161.106, 11.52)
   PASS  goals        5 of 5 items passed
   figures: ... die_area_um2=31416 cell_area_um2=14540 wire_length_um=6.8449e+05 power_mw=72.366
            setup_slack_ns=0.010057 hold_slack_ns=0.009391 group_time_ns=48710
   SIGNOFF PASS trakai_rla_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks::

   PASS  check-reset-x
   PASS  check-scan-shift
   PASS  162 stage rows of 18 macros and 3 lanes, every setup and hold slack at or above 0
   PASS  SLVT share 0.73% is within 28%
   PASS  check-congestion (no gcell edge over capacity)
   PASS  each of the 1338 driving registers is clocked at least 20 ps after its SRAM at FF or reaches it through hold buffers alone (42 do)
   PASS  hold buffers are 3.00% of the placed cells, at most 10%
   PASS  every input port path has at least 10 ps of hold slack at FF in every mode
   FAIL  check-filler-gates: expected 0, found 1
   LATENCY PASS

The per-bank slack table is ``doc/bank_slack_rect.rst`` and the clock
report ``doc/clock_tree_rect.rst``.

4 The filler-gate miss
======================

``check-filler-gates`` finds one one-site filler at a gate line's end, at
x 122.823, y 46.440 um in window (12,4) of its map, between two
``AO221x1`` cells. The row under it (y 46.170 um) ends at x 122.526 um,
where the southwest quad's halo cuts it, so the gate line ends at the
cells' bottom edge. The ECO stage looks only beyond the cells' top edge
(above an R0 row, below an MX row), which was enough for the L, whose rows
end in y along the notch, the core and the SRAMs, and missed it. The
derivative's ECO now also counts a gap where the row behind the bottom
edge is missing (``ECO_GAPS_BOTH_EDGES``, set for the derivative alone, so
that the L's ECO keeps 2.1's moves). That change came after this run and
was not run on it. Run on r14's recovered database alone, the ECO with
the wider test found 12 such gaps, among them this one, and moved 20
cells (a clock buffer among them), with setup and hold as before; that
database was not finished or signed off. The window above is that of the
derivative's grid of 22 by 15 windows, which the DRC scripts now take from
the level's box.

5 The derivative against the L
==============================

The table below sets the derivative's run r14 against the L's release run
r11 (2.1). Both are signed off by the same command with the same limits
but the outline.

.. list-table:: Run r14 (derivative) against run r11 (L, 2.1)
   :header-rows: 1

   * - Figure
     - L, r11
     - Derivative, r14
   * - Die area
     - 37,774 um2 (box 46,063 um2)
     - 31,415.8 um2
   * - Cell area (sign-off)
     - 14,545 um2
     - 14,539.7 um2
   * - Cells and macros over the outline
     - 57.5%
     - 69.1%
   * - Wire length
     - 764,605 um
     - 684,489 um
   * - Setup SS, TT, FF (func and capture; ps)
     - +23.43, +145.49, +195.58
     - +10.06, +137.72, +194.90
   * - Setup SS, TT, FF (shift; ps)
     - +4,798.5, +4,834.8, +4,858.2
     - +4,597.8, +4,715.5, +4,775.7
   * - Hold SS, TT, FF (every mode; ps)
     - +29.40, +16.09, +9.03
     - +27.44, +16.78, +9.39
   * - Worst input hold, FF (own check)
     - +15.85 ps
     - +15.66 ps (``cfg_wdata[27]``)
   * - Power, workload at TT
     - 72.82 mW
     - 72.37 mW
   * - Registers, clock tree, combinational, leakage (``make power-units``)
     - 11.79, 5.89, -, 2.53 mW
     - 11.82, 6.04, 12.31, 2.45 mW
   * - Standard-cell leakage at TT (``make vt-units``)
     - 268.8 uW
     - 159.5 uW
   * - SLVT cells
     - 11,173 (11.51%)
     - 709 (0.73%)
   * - Standard cells counted by ``make vt-units``
     - 97,109
     - 97,422
   * - Hold buffers
     - 2,862 (2.95%)
     - 2,923 (3.00%), 20 of them on SRAM inputs
   * - ``clk`` tree at FF: buffers, levels, register skew, mean insertion
     - 1,103, 8, 35.0 ps, 198.1 ps
     - 1,109, 9, 33.9 ps, 182.4 ps
   * - Port skew of ``clk`` at SS (limit 43.45 ps)
     - 26.7 ps
     - 31.5 ps
   * - SRAM clock lead at FF, least of each macro's registers
     - banks 40.5 ps and more; 13 basis-store pairs at 18.28 to 19.98 ps
       with no hold cell (fail)
     - banks 33.6 to 93.2 ps; basis stores 23.4 and 25.6 ps, 21 registers
       of each through hold cells (pass)
   * - Static drop, VDD and VSS
     - 1.38% (bank 15), 1.81% (bank 6)
     - 1.27% (bank 15), 1.01% (bank 11)
   * - Group cycles and time at the sweep cap
     - 56,053, 48,710 ns
     - 56,053, 48,710 ns

6 Not run or open
=================

* Not a release: the layout was built in main, not on a clean clone; the
  stamps of its first ``make signoff`` misread the sources (section 1),
  which is not explained.
* ``check-filler-gates`` fails on one place (section 4); the fix is not
  yet run.
* ``signoff run ... --release``, ``make handoff`` and ``make
  check-handoff``, the DRC draws of other seeds and the stand-in did not
  run on this layout.
* The bank_rd registers stand partly in the bank channels (design review,
  F3); the congestion check passes and the router left no marker.
