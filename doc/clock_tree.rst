.. ==========================================================================
.. clock_tree.rst  clock trees and SRAM clock advance
.. ==========================================================================

======================
trakai_rla clock trees
======================

The L's ``make signoff`` of run r17 (commit 641723a, GDS SHA-256
c5f3683a..., ``clk`` at 869 ps, own check ``check-clock-tree``) made the
tables below, and they were copied here unchanged.

These tables were written by ``scripts/clock_tree.tcl`` from the netlist
``build/signoff/trakai_rla/layout/final.v`` with the parasitics ``build/signoff/trakai_rla/parasitics/SS.spef``
at SS and ``build/signoff/trakai_rla/parasitics/FF.spef`` at FF.

The table below gives, for each clock, the number of register clock pins
that it reaches, the clock arrival at them (insertion delay), their skew,
the largest skew between the launch and the capture pin of one path, and
the cells and buffer levels of the tree. The clock gates and the SRAM clock
pins are not counted as registers. Arrivals are the late rising-edge
arrivals of the functional mode with extracted parasitics, without the
derates of the constraints. The launch and capture skew is taken as the
setup check takes it, late launch against early capture less the common
part of the tree, and it includes the enable checks of the clock gates.

.. list-table:: Clock trees (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min arrival
     - Mean arrival
     - Max arrival
     - Skew
     - Launch and capture skew
     - Buffers
     - Inverters
     - Clock gates
     - Levels
   * - ``clk``
     - SS
     - 17428
     - 286.7
     - 298.6
     - 332.2
     - 45.5
     - 150.7
     - 1160
     - 0
     - 78
     - 10
   * - ``clk``
     - FF
     - 17428
     - 171.3
     - 182.3
     - 212.5
     - 41.2
     - 97.6
     - 1160
     - 0
     - 78
     - 10
   * - ``cfg_clk``
     - SS
     - 163
     - 294.5
     - 294.9
     - 295.6
     - 1.1
     - 3.9
     - 29
     - 0
     - 0
     - 16
   * - ``cfg_clk``
     - FF
     - 163
     - 178.6
     - 179.1
     - 179.9
     - 1.2
     - 2.7
     - 29
     - 0
     - 0
     - 16

The 13 root delay buffers of ``cfg_clk`` bring its clock to 225.0 ps at SS
and 135.9 ps at FF at the output of the last one.

The next table gives, for each SRAM, the clock arrival at its clock pin and
at the registers that drive its inputs, and the advance of the SRAM clock
over the mean and the earliest of these registers.

.. list-table:: SRAM clock advance (ps)
   :header-rows: 1

   * - Macro
     - Registers
     - SRAM clock (SS)
     - Register mean (SS)
     - Advance on mean (SS)
     - Advance on earliest (SS)
     - SRAM clock (FF)
     - Register mean (FF)
     - Advance on mean (FF)
     - Advance on earliest (FF)
   * - Bank 0
     - 73
     - 235.5
     - 324.7
     - 89.2
     - 88.6
     - 140.3
     - 195.5
     - 55.2
     - 54.5
   * - Bank 1
     - 73
     - 234.2
     - 328.3
     - 94.1
     - 90.7
     - 151.0
     - 210.6
     - 59.6
     - 54.6
   * - Bank 2
     - 73
     - 234.1
     - 327.5
     - 93.5
     - 91.8
     - 150.8
     - 210.4
     - 59.6
     - 56.2
   * - Bank 3
     - 73
     - 234.9
     - 328.7
     - 93.9
     - 93.0
     - 151.2
     - 211.7
     - 60.5
     - 55.6
   * - Bank 4
     - 73
     - 220.3
     - 324.0
     - 103.7
     - 101.4
     - 140.2
     - 204.8
     - 64.6
     - 62.1
   * - Bank 5
     - 73
     - 257.8
     - 325.9
     - 68.1
     - 66.9
     - 162.0
     - 201.8
     - 39.7
     - 38.8
   * - Bank 6
     - 73
     - 247.0
     - 326.9
     - 80.0
     - 79.2
     - 152.1
     - 199.5
     - 47.4
     - 46.1
   * - Bank 7
     - 73
     - 252.5
     - 325.7
     - 73.1
     - 72.5
     - 159.6
     - 201.5
     - 41.9
     - 41.2
   * - Bank 8
     - 73
     - 256.9
     - 319.9
     - 63.1
     - 62.2
     - 160.2
     - 195.0
     - 34.8
     - 33.6
   * - Bank 9
     - 73
     - 274.9
     - 323.3
     - 48.4
     - 47.4
     - 171.1
     - 196.5
     - 25.3
     - 24.5
   * - Bank 10
     - 73
     - 274.8
     - 323.2
     - 48.3
     - 46.8
     - 170.2
     - 195.5
     - 25.2
     - 23.6
   * - Bank 11
     - 73
     - 276.2
     - 323.4
     - 47.2
     - 46.6
     - 173.1
     - 197.2
     - 24.1
     - 23.0
   * - Bank 12
     - 73
     - 238.8
     - 323.3
     - 84.5
     - 83.5
     - 149.8
     - 200.7
     - 50.9
     - 48.5
   * - Bank 13
     - 73
     - 239.2
     - 324.2
     - 85.0
     - 83.4
     - 150.3
     - 201.2
     - 50.9
     - 48.6
   * - Bank 14
     - 73
     - 239.0
     - 320.2
     - 81.2
     - 78.6
     - 150.1
     - 199.1
     - 49.0
     - 46.5
   * - Bank 15
     - 73
     - 247.2
     - 325.0
     - 77.7
     - 77.0
     - 152.9
     - 196.5
     - 43.6
     - 42.4
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 275.6
     - 319.0
     - 43.4
     - 14.1
     - 173.7
     - 197.1
     - 23.4
     - 0.2
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 275.0
     - 318.2
     - 43.3
     - 14.8
     - 173.2
     - 196.5
     - 23.4
     - 0.6

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

Every one of the 1338 driving registers keeps the rule.
