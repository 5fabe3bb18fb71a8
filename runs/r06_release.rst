.. ==========================================================================
.. r06_release.rst  release run of trakai_rla 1.0
.. ==========================================================================

=========================
r06: release run of 1.0
=========================

1 What was run
==============

On a clean clone of commit 843f81e, with an empty build folder and an
empty HOME, in that order:

1. ``make signoff``: every stage from synthesis to GDS, the sign-off
   command whole, then the project's own checks;
2. ``make handoff``: every hand-off view into ``build/handoff/``;
3. ``make check-handoff``: the checks of the views;
4. ``signoff run signoff/trakai_rla.toml --release --out
   build/signoff/release``.

The flow sources are those of r05 (commit a67d2e4). The final DEF and
netlist of r06 are byte-identical to those of two other builds of the
same sources on the same machine; their GDS files differ, and the
hand-off check compares the hand-off GDS with the GDS of its own sign-off
run. The DEF of r05 was not kept, so r06 is compared with r05 by its
figures, which are equal in every digit. ``flow/picture.tcl`` drew the
r06 layout as ``images/r06_final.png``.

.. image:: images/r06_final.png

2 Sign-off
==========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 45 points of power.sources
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1611 of 48523 compare points rest on 20000 random cycles
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=46063 ... cell_area_um2=14549 ... power_mw=69.452 period_ns=1 setup_slack_ns=0.020583 hold_slack_ns=0.002399 ...
   SIGNOFF PASS trakai_rla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of r05, and the ``record`` check found them equal
to ``runs/signoff.csv``. The project's own checks all passed (four-state
reset, scan shift of all eight chains, per-bank slack, SLVT 0%,
congestion, SRAM clock lead, hold buffers 1.87%) and the read latency is
5 cycles in every entry.

The DRC deck runs on a draw of 98 of the die's 486 windows of about
10 um. After the release run, ``signoff run signoff/trakai_rla.toml
--only drc --seed N`` was run in the same clone for N = 2 to 6, each into
a folder of its own. Every draw passed with 0 violations (86,870 to
89,435 markers in the 13 or 14 rules that stock blocks break too, not
judged). ``scripts/drc_windows.py`` counts 266 of the 486 windows covered
by the six draws together; the rest of the die was not checked by the
deck.

3 Hand-off
==========

``make check-handoff`` ended with ``HANDOFF PASS``:

.. code-block:: text

   PASS  check-handoff-lef
   PASS  check-handoff-gds
   PASS  check-handoff-netlist
   PASS  check-handoff-spef
   largest difference -0.0010 ps (prec_tdata[10] max) over 770 figures, tolerance 0.1 ps
   PASS  the stand-alone constraints of mode shift time as the committed ones at SS
   (and eight more modes and corners, each within 0.001 ps)
   largest difference -7.23 ps at chan_tdata[63] (setup)
   PASS  the model of mode func at SS agrees with flat timing on 752 port paths
   (and four more models, each within 7.23 ps)
   HANDOFF PASS

The integration notes, section 6, give the differences by kind of path.

4 Release
=========

``signoff run signoff/trakai_rla.toml --release`` in the same clone, after
the runs above, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trakai_rla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tag ``v1.0`` marks commit 843f81e. The commit that adds this record
changes documents only.
