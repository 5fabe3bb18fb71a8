.. ==========================================================================
.. r05_closure.rst  closure at the frozen outline under the amended limits
.. ==========================================================================

==========================================================
r03 to r05: closure at the frozen outline, amended limits
==========================================================

1 What was run
==============

The locked limits gained two entries at RTL freeze: the frozen bounding
box as a goal (46,063.0 to 46,063.1 um2) and the specification's SRAM
powers for power and static IR drop (1.5 mW for each ``fakeram7_128x64``,
2.5 mW for each ``fakeram_256x64``). The layout of r02 was judged again
under them with ``signoff run --only power,ir``, and failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 899 s
           fail drop/VDD: 3.7126 % (at most 3), 26 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram (148.254, 163.344)
           fail drop/VSS: 4.2927 % (at most 3), 30 mV at u_xbar.g_bank[6].u_bank.u_ram.u_sram (148.254, 162.96)
   figures: power_mw=69.254

Runs r03 and r04 were trial layouts from the working tree, judged with
``--only``, and their flow is that of commits 75ca7a2 (r03 without the
scan regrouping) and e4e0003 (r04). Run r04 was then also made whole by
``make signoff`` on a clean clone of e4e0003 (same DEF, byte for byte) and
passed. Run r05 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit a67d2e4 with an empty build folder and an empty HOME, and gave
SIGNOFF PASS with every own check passing. The picture was made by
``flow/picture.tcl`` and scaled down with ImageMagick.

.. image:: images/r05_final.png

2 Causes and fixes
==================

**Static IR drop.** A map of the r02 drop in 15 um bins rose from about
5 mV at the bump rows to 26 mV (VDD) and 30 mV (VSS) over the north
quads, which stand beyond the last bump row at y = 125 um. About 5 mV lay
in the via stack under a bump and the rest across the 21.6 um M8 and M9
straps. M8 and M9 carry no signals, so their pairs now stand at 5.4 um,
as close as the 1.0 um wide-metal spacing lets 1.6 um straps go, and
every bump still lands on a strap of its rail (commit 8253e00). r03 then
dropped 1.57%.

**SRAM clock lead (review row R9).** The tree builder moved each bank
clock gate to the middle of its registers, up to 35 um from the SRAM clock
pin at the top of the pin edge. The SRAM clock then arrived 15 ps late
(extracted, at FF) on that wire, and 28 ps late in the placement estimate,
which the hold repair after the tree saw. The lead needed at FF is 20 ps:
the SRAM's 50 ps hold and 8 ps uncertainty less the 38 ps of the fastest
request path. The gates now stand beside the pins and are held there
while the tree is built (commit 75ca7a2). The lead is 44 to 62 ps at FF
and 79 to 108 ps at SS, against a worst setup slack into a bank of 248 ps
at SS. No hold cell stands on a bank's SRAM inputs.

**Hold buffers.** The own report ``check-hold-cells`` sorted r02's 6,977
hold buffers by the class of their worst hold path: 1,660 on SRAM inputs,
4,138 on scan shift paths, 315 between ``clk`` and ``cfg_clk`` and 864
others. The scan chains were stitched by location before the tree, so a
shift step often passed between two leaf buffers and paid their skew.
After the tree, each chain segment now takes its flops leaf by leaf, and
only the steps between leaves remain exposed (commit 75ca7a2). The
``cfg_clk`` root delay stopped one buffer short of the estimated ``clk``
arrival, and the extracted ``cfg_clk`` tree still came out 31 ps after
``clk`` at SS, which every crossing paid. The placement estimate reads
the ``clk`` tree 7 ps long and the chain 9 ps short, so the chain now aims
16 ps under the estimated ``clk`` arrival (commit a67d2e4). The other
paths have no cause in the structure: 262 of them start at input ports,
whose minimum input delay of 0 counts from the mean clock arrival.

**Hold margin.** ``HOLD_SLACK_MARGIN`` stays at 10 ps. Compared with the
extracted r02 layout at FF, the placement estimate read hold slack up to
14 ps better at the 99th percentile of register endpoints, and the last
repair at global route, which aims at +10 ps, left +2.4 ps at the worst
endpoint of r05 (an input port to a scan input).

**Unit placement.** The unit report of r05 found no cost in the placement
of the units (specification, section 7.3), so no regions were added.

3 Before and after
==================

The table below compares r02 with r05. IR and power of r02 are those of
its layout judged under the amended limits.

.. list-table:: r02 against r05
   :header-rows: 1

   * - Figure
     - r02 (9c23a8e)
     - r05 (a67d2e4)
   * - Static IR drop at the specified SRAM powers
     - 3.71% VDD, 4.29% VSS (fails)
     - 1.57% (11.0 mV), worst of both rails
   * - Power on the workload
     - 69.3 mW (40.3 mW with the SRAMs' Liberty power alone)
     - 69.5 mW (SRAMs 37.0, clock 7.1, leakage 2.4)
   * - Hold buffers, after the tree and at global route
     - 5,274 and 1,703, 6,977 in all
     - 1,120 and 695, 1,815 in all
   * - Hold buffers on SRAM inputs, scan shift, ``clk`` to ``cfg_clk``,
       other
     - 1,660, 4,138, 315, 864
     - 40, 494, 347, 934
   * - Hold cells on bank SRAM inputs
     - 70 to 280 a bank, 0 on banks 8 to 11
     - 0 on every bank, 14 and 15 on the basis stores
   * - SRAM clock lead at FF, mean of the driving registers
     - 26 to 39 ps
     - 44 to 62 ps
   * - ``cfg_clk`` mean arrival less ``clk``'s, SS and FF
     - +29 ps, +18 ps
     - -1.6 ps, -0.8 ps
   * - Setup slack, func and capture: SS, TT, FF
     - +29.2, +234.1, +303.5 ps
     - +20.6, +262.9, +303.8 ps
   * - Setup slack, shift: SS
     - +4.87 ns
     - +4.83 ns
   * - Hold slack, every mode: SS, TT, FF
     - +25.6, +15.5, +9.0 ps
     - +11.3, +3.4, +2.4 ps
   * - Placed cells, cell area
     - 101,405, 14,879 um2
     - 97,154, 14,549 um2
   * - Utilization of the L (cells and macros)
     - 58.4%
     - 57.5%
   * - Signal wire
     - 748,925 um
     - 742,952 um

The trials gave:

.. list-table:: Trial layouts
   :header-rows: 1

   * - Run
     - Change
     - Judged by
     - Result
   * - r03
     - M8 and M9 at 5.4 um; SRAM gates at their pins
     - ``--only ir,slack``
     - IR 1.57%; setup +14.9 ps, hold +8.1 ps; 5,770 hold buffers
   * - r04
     - and scan chains by clock leaf
     - ``--only slack,electrical``, then whole
     - SIGNOFF PASS; setup +18.7 ps, hold +3.2 ps; 1,936 hold buffers
   * - r05
     - and the ``cfg_clk`` root delay aimed at the extracted arrival
     - whole, clean clone
     - SIGNOFF PASS; setup +20.6 ps, hold +2.4 ps; 1,815 hold buffers

Hold slack fell from +9.0 to +2.4 ps. The worst hold endpoint of r05 is
an input port path, ``scan_in[6]`` to the first flop of chain 6, whose
minimum input delay counts from the mean clock arrival and which the last
repair left at +2.4 ps against its aim of +10 ps.

4 Report
========

The lines of the r05 report that carry notes:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 333 s
           note: paths that touch fakeram7_128x64, fakeram_256x64 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 88942 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed
           note: the power of fakeram7_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 45 points of power.sources
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1611 of 48523 compare points rest on 20000 random cycles
   figures: ... die_area_um2=46063 ... power_mw=69.452 period_ns=1 setup_slack_ns=0.020583 hold_slack_ns=0.002399 ...
   SIGNOFF PASS trakai_rla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which renewed
``runs/signoff.csv``. The own checks of the same run all passed: no
control output unknown after reset, all eight chains shift, the per-bank
slack table (``doc/bank_slack.rst``), SLVT 0%, no overflowing gcell edge
at the inner corner or in the channels, every SRAM clocked 20 ps or more
ahead of its registers at FF (``doc/clock_tree.rst``), hold buffers 1.87%
of the placed cells, and 5 cycles of read latency from every lane to
every bank.

5 Open after this run
=====================

* Hold slack is +2.4 ps at FF at its worst, on an input port path whose
  minimum input delay counts from the mean clock arrival.
* The DRC deck ran on 98 of the 486 windows that its seed drew.
* The estimate biases behind the ``cfg_clk`` root delay were measured on
  one layout (r04) and hold for this floorplan only.
