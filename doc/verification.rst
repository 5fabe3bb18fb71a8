.. ==========================================================================
.. verification.rst  how trakai_rla is verified
.. ==========================================================================

===========================
trakai_rla verification
===========================

1 Reference model and cases
===========================

``model/rla_model.py`` computes the output stream from the input stream
with the integer arithmetic of the specification, section 2, one group
after another. ``tests/gen_cases.py`` draws the channels with fixed seeds,
runs the model and writes each case folder under ``tests/cases/`` (input
beats, register settings, expected output beats, group boundaries). The
generator checks that each case reaches what it is for, for example 16
layers and 576 rotations in every workload group, and stops otherwise.
``tests/test_model.py`` checks the model against floating point (16
checks: CORDIC against the trigonometric functions, orthogonality after
Jacobi, gains against a float SVD, unit basis vectors, water-filling sums,
framing).

2 Top-level testbench
=====================

``tb/trakai_rla_tb.sv`` was written from the specification and the
interface document. It drives only the ports, compares every output beat
with the case's expected beats, and ends each run with ``BENCH PASS``.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Case folders
     - Shows
   * - ``workload``
     - workload
     - Back-to-back 16-user groups at the sweep cap; prints the group
       interval and the lane count
   * - ``paced``
     - workload
     - One input beat every 70 cycles; compute time within 3% of unpaced
       (R1)
   * - ``settings``
     - settings
     - Settings and noise levels changed between groups and in mid-group
       (R2, S2)
   * - ``handover``
     - handover
     - One or two users, so lanes hand one bank over back to back (R3)
   * - ``slow_user``
     - slow_user
     - One user needs six sweeps while the others stop after one (R4)
   * - ``backpressure``
     - short
     - Random valid and ready on both streams and every AXI4-Lite channel,
       with checkers that count each transfer once (R5)
   * - ``stall``
     - short
     - The output held for 25,000 cycles across a group boundary (R6)
   * - ``cfg_phase``
     - short
     - Status reads and CLEAR writes in every phase of ``cfg_clk`` (R10)
   * - ``early_stop``
     - early_stop, powers, small_gains
     - Water-filling stops after 0 to 3 layers (R13); powers on every bit;
       selected gains at every square-root length
   * - ``mixed``
     - mixed, rounding
     - All-zero and full-scale users, every shift, whitening values on
       both sides of every rounding step
   * - ``framing``
     - framing
     - Junk beats, early ``chan_tlast``, a 17th user, an empty group,
       ``FRAME_ERROR`` (S5)
   * - ``resets``
     - short, restart
     - Each reset alone and both together at their minimum length, from a
       random start, in mid-traffic and in each cycle of an AXI transfer,
       24 core resets spread over the compute stage, no transfer accepted
       while the logic behind a port is in reset (R11, S3, S4, S5)

The sign-off command runs these twelve runs for its bench, coverage and
mutant checks. Coverage is 98.9% of lines and 98.5% of branches, and the
mutant check catches 28 of 30 mutants over all modules and 18 of 20 in
control logic.

Two mutants of the lane's reset (a state register and a buffer flag of
the angle unit) survive. They change the outputs only for a core reset
shorter than three cycles, and the specified minimum is eight, so no legal
test reaches them. Two control mutants survive as well: a write that also
returns data to the lane, which the lane ignores, and a reset of the
selector's arithmetic valid bit.

The bench sees only the ports, so two review rows rest partly on other
checks. That every lane receives exactly the words it asked for (R3) is
an assertion of the crossbar and lane RTL and of the latency simulation,
and that two lanes still share a slow user's bank (R4) is shown by the
dispatcher's unit bench; at the ports the bench only prints each group's
time. The bench does not hold the group interval to 48,000 cycles; the
sign-off command's goal does.

3 Unit benches
==============

Each unit has its own bench, run by its ``run.sh``: the lane
(``tests/unit/lane``, every job kind bit-exact against the model), the
crossbar (``tests/unit/xbar``), the dispatcher and selector
(``tests/unit/ctrl``) and ingest, output and the configuration slave
(``tests/unit/top``). ``tests/latency/run.sh`` measures the read latency
from every lane to every bank and basis store and fails unless every entry
is 5.

4 Checks seen to fail
=====================

Each check that the project writes was run once on a deliberately broken
copy, outside the repository, and failed as below.

.. list-table:: Checks on broken inputs
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - ``tests/test_model.py``
     - One sign flipped in the model's gamma
     - 10 passed, 6 failed
   * - ``tests/latency/run.sh``
     - An extra register on bank 15's return
     - Bank 15 reads 6 for every lane, exit 1
   * - ``scripts/check_floorplan.tcl``
     - ``chan_tvalid`` moved to the north edge
     - "1 pins off their edge", exit 1
   * - ``scripts/check_floorplan.tcl``
     - Missing DEF, or ``CHECK_DEF`` unset
     - exit 1
   * - Four-state reset check (``tests/xcheck``)
     - The reset of ``prec_tuser`` removed
     - 2,373 errors
   * - Scan shift simulation (``tests/scan``)
     - One scan flop with its scan enable tied low; one scan input tied
       low
     - 66 mismatches; "reaches nothing"
   * - ``scripts/bank_slack.tcl``
     - A SPEF cut to half its nets; one bank's SRAM deleted
     - 54,456 nets without parasitics; 15 banks found
   * - ``scripts/vt_share.py``
     - 30% of the cells renamed to SLVT
     - 30.00%, fails
   * - ``scripts/congestion.tcl``
     - Bank 2 moved by 6 um; the placed DEF of r01
     - 5 channels found; 54 overflowing edges

5 Own checks beside sign-off
============================

The sign-off command does not measure the targets below, so the project's
own scripts do, from ``scripts/checks.mk``. Each fails on a missing input.

.. list-table:: Own checks
   :header-rows: 1

   * - Target
     - Script
   * - No control output unknown after reset
     - ``tests/xcheck/xcheck_tb.sv``, four-state simulation of the RTL
   * - Scan shift through all eight chains
     - ``tests/scan/find_chains.py`` and ``tests/scan/scan_tb.sv`` on the
       routed netlist, zero delay
   * - Worst slack into and out of each bank, SS, extracted; SRAM input
       hold at FF and hold cells
     - ``scripts/bank_slack.tcl``
   * - SLVT at most 28% of cells
     - ``scripts/vt_share.py``
   * - Congestion at the inner corner and in the quad channels
     - ``scripts/congestion.tcl``
   * - Read latency of 5 cycles from every lane to every bank
     - ``tests/latency/run.sh``
   * - Floorplan and scan targets
     - ``scripts/check_floorplan.tcl``

The scan simulation is zero-delay, so lockup-latch timing is left to the
sign-off timing of mode ``shift``. The bank slack table reads the kit's
Liberty files as shipped and has not been compared with the sign-off
command's own timing figures.
