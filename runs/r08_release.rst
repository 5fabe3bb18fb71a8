.. ==========================================================================
.. r08_release.rst  release run of trakai_rla 1.2
.. ==========================================================================

=========================
r08: release run of 1.2
=========================

1 What was run
==============

Release 1.2 is revision 2 (``STATUS.SWEEP_CAP`` and revision 2 in
``CAPABILITY``, interface specification, section 2) made as a metal-only
ECO on the 1.1 layout. On a clean clone of commit aa23f3d, with an empty
build folder and an empty HOME, in that order:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage of 1.1 from
   synthesis to GDS, the sign-off command on it and the project's checks;
   then the patched copy of the sources, their synthesis, the ECO stage
   (``make eco2``), the sign-off command with
   ``signoff/trakai_rla_eco.toml`` and the project's checks on the ECO;
2. in the same clone after a pull of commit b23209f, whose only change
   is a path fix in the DRC stand-in script (section 4): ``make
   eco2-drc`` again, ``make handoff`` and ``make check-handoff``, and
   ``signoff run signoff/trakai_rla_eco.toml --release``, the last beside
   the hand-off checks.

To see the ECO's checks pass in one clean run, ``make eco2 eco2-synth``
and then ``make eco2-signoff SIGNOFF_ARGS=--record`` ran on a second clean
clone, of commit 1a8a885 (the sources of b23209f and the figures of this
record), with an empty build folder and HOME: the 1.1 and 1.2 GDS had the
SHA-256 above, the ECO gave SIGNOFF PASS with 29 passed, and every project
check on it passed, the DRC of the changed windows among them.

Release 1.2 is commit b23209f. CI (``.ci/run``) passed on a clean clone of
34e6a70, between the two, with an empty HOME: 6 passed in 1,082 s, beside
the release run.

``flow/picture.tcl`` drew the 1.2 layout as ``images/r08_final.png``.

.. image:: images/r08_final.png

2 The change
============

**Base.** The 1.1 sources and scripts are unchanged, and the clean build
gave the 1.1 GDS with the SHA-256 of run r07 (0205242c2cd5221d...). Its
sign-off run gave the figures of r07 (setup +30.3 ps, hold +9.2 ps).

**Sources.** ``eco/revision2.patch``, applied to a copy by ``make
eco-source``, changes the dispatcher (a pulse when a user's sixth sweep
ends with a pair rotated), the core status (the sticky register), the
configuration slave (``STATUS[9]`` and revision 2), the model, the cases
and the benches (verification document, section 6). The change was
reviewed first (design review, section 2).

**Nets.** ``scripts/eco_nets.py`` evaluates the 1.1 netlist on 32,768
random register states with the cells' Liberty functions and matches each
net against functions of the registers written from the 1.1 RTL
(``flow/eco2_targets.py``). The ECO is proved afterwards by sign-off's
``equiv`` check against the resynthesized patched RTL; the search only
finds the nets. Those tapped, and why each is the right one:

.. list-table:: Nets tapped
   :header-rows: 1

   * - Net
     - Function in the 1.1 RTL
     - Use
   * - ``_064350_``
     - the dispatcher's stop of the result's user: last pair of a sweep,
       no pair rotated or sixth sweep, no group start
     - a stop with a pair rotated is a stop at the cap
   * - ``_051389_``, ``_051385_``
     - their AND is "no pair of the user's sweep rotated" (the only
       decomposition in the stop net's cone, searched as pairs of nets)
     - NAND gives "a pair rotated"
   * - ``_015236_``
     - ``u_core_status.clear`` inverted (its register's output)
     - hold unless cleared, as ``FRAME_ERROR``
   * - ``_015235_``
     - core reset inverted (output of ``u_core_reset.rst_second``)
     - synchronous reset of the register
   * - ``_017507_``
     - read taken and the configuration port out of reset
     - load of the read data registers
   * - ``_017520_``, ``_017566_``
     - read index is ``STATUS``; read of ``CAPABILITY`` taken
     - selects of the new read terms
   * - ``_017561_``, ``_035729_``, ``_035731_``
     - next value of ``cfg_rdata[9]``, ``[24]``, ``[25]``, ahead of their
       hold buffers (``hold10711``, ``hold10721``, ``hold10723``)
     - each gets its new term, and the hold buffers follow it

The search found the stop net ``_064350_`` distinct from the same stop
without the group-start term (190 against 193 ones in 32,768 states), so
the RTL keeps that term and the wired logic computes the same function.

**Wiring.** ``flow/eco2.tcl`` took the spare groups nearest the mean of
the logic that each part taps (11.2 um and 4.6 um away), both at the west
edge beside the configuration slave:

.. code-block:: text

   status register: spare_c00_r04, 11.2 um from the mean of its sources
   scan: after u_ingest.ctx_power\[22\]$_SDFFE_PP0P_, before u_ingest.ctx_power\[54\]$_SDFFE_PP0P_
   clock leaf clknet_leaf_170_clk, scan enable net4414
   read path: spare_c00_r05, 4.6 um from the mean of the read registers
   spare cells used: 10 (spare_c00_r04_flop, spare_c00_r04_nand2, spare_c00_r04_inv_0,
     spare_c00_r04_ao22, spare_c00_r04_and2, spare_c00_r05_and2, spare_c00_r05_ao22,
     spare_c00_r05_inv_0, spare_c00_r05_nor2, spare_c00_r05_or2)
   nets rerouted: 26
   cells added, removed, resized or moved: 0

The register's D is ``(stop AND rotated OR held AND NOT clear) AND NOT
reset`` (AO22 and AND2), its output goes through the spare inverter.
``STATUS[9]`` enters as ``(load AND select) AND held OR next`` (AND2 and
AO22), bit 24 as ``next AND NOT capability read`` (INV and NOR2), bit 25
as ``next OR capability read`` (OR2). The spare flop's clock is the leaf
of its chain predecessor, an ungated ``clk`` leaf traced back to the port
through buffers alone. It joins scan chain 6 between two ``clk`` flops of
ingest, so no lockup latch is needed, with that neighbour's ``scan_en``
net. The 26 touched nets were routed again on M2 to M7, with every cell
locked, by incremental global and detailed routing. The layout check of
the base does not run on the ECO layout, since it requires every spare
input on its tie; the scan chain tracer counts a spare flop on a chain as
a scan flop.

3 Sign-off
==========

Both configurations passed in the same ``make signoff``:

.. code-block:: text

   SIGNOFF PASS trakai_rla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       14 of 14 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 674 s
   PASS  slack        54 of 54 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 2287 s
           note: not a full proof: 1616 of 48526 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26
   SIGNOFF PASS trakai_rla_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` keeps ports, netlist, clock tree, placement, base layers,
pins, pin order and outline of the 1.1 layout and the layers M1, V7, M8,
V8 and M9. Its ``except`` names only the ten spare cells and their tie
nets, the new nets, the clock sink, the scan enable and scan link, the
nets tapped, the three hold buffers and the chain's next flop; every name
matched a change. The M1 items that it excepts are the new V1 cuts onto
cell pins: the layer comparison below finds the M1 mask unchanged.
``equiv`` proved every register and output of the ECO netlist equal to
the resynthesized patched RTL, and the bench check ran the patched bench
on the ECO netlist (``gatesim``, 24 of 24). The patched bench on the 1.1
netlist failed in the same check, run as ``--only gatesim`` with the 1.1
layout (section 6).

The project's checks on the ECO all passed: four-state reset of the
patched RTL, scan shift of all eight chains (chain 6 of 1,959 flops with
``spare_c00_r04_flop``; 82 spare flops off the chains), per-bank slack,
SLVT 0%, congestion, clock trees and SRAM clock lead, hold buffers 1.78%,
input hold +15.95 ps at FF in every mode, read latency of the patched RTL
5 cycles in every entry, the slack of the change's paths, the layer
comparison and the DRC of the changed windows (section 4).

The change's own paths, from ``scripts/eco2_paths.tcl`` on sign-off's
extraction (worst over func, capture and shift):

.. list-table:: Paths of the change
   :header-rows: 1

   * - Endpoint
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``spare_c00_r04_flop/D``
     - +312.77 (from ``result_user[2]``)
     - +42.74 (from the core reset)
   * - ``spare_c00_r04_flop/SI``
     - +871.63 (func), +9,871.63 (shift)
     - +17.83
   * - ``u_ingest.ctx_power[54]/SI`` (the chain's next flop)
     - +873.72
     - +18.46
   * - ``u_csr.cfg_rdata[9]/D``
     - +650.01
     - +27.63 (from the new register)
   * - ``u_csr.cfg_rdata[24]/D``, ``[25]/D``
     - +633.64, +652.79
     - +49.38, +41.79

No hold buffer or spare inverter pair was needed.

The table below compares 1.2 with 1.1 (run r07; the 1.1 base of this run
gave the same figures).

.. list-table:: Release 1.2 against 1.1
   :header-rows: 1

   * - Figure
     - 1.1 (r07)
     - 1.2 (r08)
   * - Setup SS, TT, FF (func and capture; ps)
     - +30.3, +229.1, +288.8
     - +30.3, +229.1, +288.8
   * - Setup SS, TT, FF (shift; ps)
     - +4,824.1, +4,857.9, +4,876.7
     - +4,824.1, +4,858.0, +4,876.7
   * - Hold SS, TT, FF (every mode; ps)
     - +29.1, +16.2, +9.2
     - +29.1, +16.2, +9.2
   * - Worst input-port hold, FF, every mode (own check)
     - +15.93 ps
     - +15.95 ps
   * - ``cfg_clk`` minus ``clk`` mean arrival, SS and FF (sign-off)
     - -0.57, +0.78 ps
     - -0.56, +0.78 ps
   * - Registers (sign-off), synthesized cells
     - 15,666, 87,181
     - 15,667, 87,815 (the patched RTL)
   * - Placed cells, cell area
     - 97,531, 14,621 um2
     - 97,531, 14,621 um2
   * - Wire length, vias
     - 740,048 um, 1,000,681
     - 740,205 um, 1,000,769
   * - Static drop VDD, VSS
     - 1.21%, 1.57%
     - 1.21%, 1.57%
   * - Power, TT workload
     - 69.38 mW
     - 69.38 mW
   * - Coverage, mutants (all, control)
     - 98.9%, 98.5%; 28 of 30, 18 of 20
     - 98.9%, 98.5%; 27 of 30, 18 of 20
   * - Scan chains
     - 8, chain 6 of 1,958
     - 8, chain 6 of 1,959

**Hold figure.** Sign-off's hold item is the worst hold slack over every
path group, +9.2 ps at FF in each of func, shift and capture, a
functional path inside lane 1 (``buffer[102]`` to ``buffer[38]/D``). Its
``hold.rpt`` lists the five worst paths of each path group, the
``cfg_clk`` group first, so the first path of the file (+14.9 ps in this
run, ``cfg_power[13]`` to ``cfg_rdata[20]``) is the worst of that group
only; the ``clk`` group's +9.2 ps follows it. The figure that covers every
mode and group is the item's, +9.2 ps. The r07 record named the SS and TT
worst path (a scan path in lane 2) as the FF worst, and gave 14.2 ps for
the report's first path; both are corrected here.

4 Masks and DRC
===============

``make eco2-compare`` (``scripts/gds_compare.py``) compared the 1.2 GDS
with the 1.1 GDS: every library cell and all 214,275 placements are
unchanged, and the layers below differ. M1's wiring differs by the
enclosures of the new V1 cuts, which lie inside cell pins, so its merged
mask is unchanged:

.. code-block:: text

   instances of trakai_rla: 214275 and 214275 placements, 0 differ
   wiring of M1 drawing differs by 96 shapes, its mask by 0
   changed M2   drawing    20/0   XOR     0.5996 um2,   376884 ->   376910 shapes
   changed V1   drawing    21/0   XOR     0.0311 um2,  3273464 ->  3273472 shapes
   changed V2   drawing    25/0   XOR     0.0567 um2,   482001 ->   482034 shapes
   changed M3   drawing    30/0   XOR     1.7981 um2,   252170 ->   252201 shapes
   changed V3   drawing    35/0   XOR     0.0315 um2,   176404 ->   176431 shapes
   changed M4   drawing    40/0   XOR     1.0066 um2,   110435 ->   110455 shapes
   changed V4   drawing    45/0   XOR     0.0104 um2,   102155 ->   102169 shapes
   changed M5   drawing    50/0   XOR     1.6256 um2,    37195 ->    37205 shapes
   changed V5   drawing    55/0   XOR     0.0046 um2,    28632 ->    28638 shapes
   changed M6   drawing    60/0   XOR     0.3884 um2,    15271 ->    15274 shapes
   DRC windows of a 27 x 18 grid that hold a change: 10 (0,8) (0,9) (0,10) (0,11) (1,7) (1,8) (1,9) (1,10) (1,11) (1,12)
   PASS  gds-compare

The masks that change are M2 to M6 and V1 to V5; M1 and every layer below
it, M7, V6 to V8, M8, M9 and the supply grid are as in 1.1. With one
inverter of the new layout moved by a site (``--move-instance``), the
comparison failed on the two placements and on the M1 mask.

**Changed windows.** The ECO's sign-off draw (0 violations) took 4 of the
10 changed windows, (0,8), (0,11), (1,10) and (1,11). ``make eco2-drc``
ran the flow's deck of the kit on the other 6, against the drawn windows
beside them (``scripts/drc_undrawn.py --scope``), and passed:

.. code-block:: text

   scope: 10 windows, 4 of them drawn: (0,8) (0,11) (1,10) (1,11)
   0 undrawn windows hold no shape, 6 hold shapes; 11 drawn windows beside them are the reference
   6 undrawn windows with shapes run, 0 empty; 0 markers in rules absent from 11 reference windows
   PASS  drc_undrawn

Its reference is the one draw of the ECO's sign-off run, so the rules
that it takes as not judged by sign-off (12 named and one without a name)
are those that fire in the 11 drawn windows beside the 6. The other
476 windows hold no change, by the comparison above, and keep 1.1's
record (run r07, section 4).

In the release run's ``make signoff`` this step failed: the deck takes a
relative report path from the clip's folder, so with the relative output
folder of ``make eco2-drc`` no report was written and every clip was
counted as a failure. Commit b23209f passes absolute paths; the step was
run again in the same clone.

5 Hand-off and release
======================

``make check-handoff`` ended with ``HANDOFF PASS`` for the 1.1 views and
for the 1.2 views, from the ECO's sign-off run:

.. code-block:: text

   PASS  hand-off GDS SHA-256 ef4a7a09c4817ca9 is the signed-off build/final_eco2/trakai_rla.gds
   PASS  hand-off netlist is byte-identical to build/signoff/trakai_rla_eco/layout/final.v
   PASS  build/handoff_eco2/trakai_rla_SS.spef: 103566 nets with parasitics, every routed net of the 103783 in the DEF
   largest difference +0.0010 ps (prec_tdata[1] max) over 770 figures, tolerance 0.1 ps
   (the stand-alone constraints of every mode at SS, TT and FF, each within 0.001 ps)
   largest difference -3.80 ps at scan_in[4] (setup)
   (the five models, each within 3.80 ps of flat timing)
   PASS  the LEF abstract equals that of 1.1
   HANDOFF PASS

The 1.2 GDS was the same file in the trial build before the release run
(SHA-256 ef4a7a09c4817ca9...), so the ECO stage repeats byte for byte.

``signoff run signoff/trakai_rla_eco.toml --release`` in the same clone
gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       14 of 14 items passed, 826 s
   PASS  drc          3 of 3 items passed, 2633 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trakai_rla_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its DRC draw took the same 98 windows as that of ``make signoff``, the
same 4 of the 10 changed windows among them.

6 Unchecked and open
====================

* Seen to fail: the patched bench in sign-off's ``gatesim`` check on the
  1.1 netlist (``signoff run signoff/trakai_rla_eco.toml --only gatesim -D
  final=build/final``: FAIL, 12 of 24 items, each of the 12 runs on the
  1.1 netlist with ``ERROR at edge 30: CAPABILITY reads 01101003``, and run
  ``sweep_cap`` with ``STATUS.SWEEP_CAP reads 0 after a group in which one
  user stops at the cap, expected 1``); the patched bench on the 1.1 RTL (``ERROR
  at edge 30: CAPABILITY reads 01101003``); the layer comparison on a moved
  cell (section 4).
* Mutant 27 of the patched RTL survives: the ``!start`` term never acts,
  since no pair result meets a group start (verification document, section
  6). The term stays, so that RTL and wiring are one function.
* DRC over the whole die remains pending as in r07 (``tool:`` row of the
  README); the changed windows are covered as section 4 says.
* The ECO's own layout check (spare groups whole, ties) is not run on the
  1.2 layout; ``[frozen]`` and the layer comparison stand for it.
* The ``rtl`` check of the ECO netlist is not a full proof (1,616 of
  48,526 compare points on random cycles); ``equiv`` against the
  resynthesized patched RTL is.
