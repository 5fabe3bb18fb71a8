.. ==========================================================================
.. integration.rst  notes for chip integration of trakai_rla
.. ==========================================================================

=============================
trakai_rla integration notes
=============================

1 Deliverables
==============

The layout, netlist and constraints are built by ``make final`` from the
repository and the installed tools. The LEF abstract of the L, the timing
models and the SPEF are not yet built by a make target of their own; the
sign-off run writes its extracted parasitics under
``build/signoff/trakai_rla/parasitics/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - State
   * - Layout
     - ``build/final/trakai_rla.gds``
     - built
   * - Netlist
     - ``build/final/trakai_rla.v``
     - built
   * - Constraints
     - ``constraints/trakai_rla.sdc``
     - committed
   * - Macro and pin placement
     - ``flow/macros.tcl``, ``flow/pins.tcl``
     - committed
   * - Slack by bank
     - ``doc/bank_slack.rst``
     - committed
   * - Parasitics
     - ``build/signoff/trakai_rla/parasitics/SS.spef``
     - written by the sign-off run
   * - Abstract, timing models
     - LEF and Liberty of the block
     - not built yet

The SRAM views are abstract models with a typical corner only, so every
timing and power figure that involves them is an estimate.

2 Clocks
========

``cfg_clk`` must come from the chip's divider of ``clk`` with its rising
edges on every second rising edge of ``clk``. The skew between the two
clock ports must not exceed 25 ps at the block boundary in every corner.
This is a required check of the chip's clock tree. Paths between the two
domains are inside the block and do not appear in its timing models, so
the chip's timing run cannot see a larger skew.

In scan shift the chip's clock controller must bypass the divider and
drive both clock ports with the same 10 ns test clock.

3 Resets
========

``rst_n`` and ``cfg_rst_n`` are synchronous and must be deasserted by the
chip's reset controller on their own clock. Each must be held low for at
least 8 cycles of its own clock. The effect of each reset alone is given
in the interface specification, section 5.

4 Power
=======

The supply pins of the block are its M8 and M9 straps. The static drop
limit of 3% per rail covers the block alone. In the chip the block's own
drop adds to the drop of the chip's grid up to the block's pins, so the
chip must hold its own share to the rest of its budget.

5 Placement
===========

The block is an L. The northeast notch, 40% of the width by 45% of the
height of the bounding box, belongs to the fronthaul interface's hardened
block and carries nothing of trakai_rla. The channel stream, the
configuration port, the clocks and the resets are on the west edge; the
output stream and the test ports on the south edge. No pin stands on the
north edge, the east edge or the notch edges.
