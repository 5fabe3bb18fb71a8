.. ==========================================================================
.. clock_tree.rst  clock trees and SRAM clock advance
.. ==========================================================================

======================
trakai_rla clock trees
======================

The L's ``make signoff`` of run r15 (commit f16f852, GDS SHA-256
6c62df79..., ``clk`` at 869 ps, own check ``check-clock-tree``) made the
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
     - 16491
     - 294.1
     - 306.8
     - 344.1
     - 50.0
     - 185.2
     - 1039
     - 0
     - 78
     - 10
   * - ``clk``
     - FF
     - 16491
     - 175.8
     - 186.7
     - 212.4
     - 36.7
     - 109.6
     - 1039
     - 0
     - 78
     - 10
   * - ``cfg_clk``
     - SS
     - 163
     - 303.3
     - 304.2
     - 304.8
     - 1.5
     - 4.3
     - 30
     - 0
     - 0
     - 17
   * - ``cfg_clk``
     - FF
     - 163
     - 183.8
     - 184.7
     - 185.3
     - 1.5
     - 3.0
     - 30
     - 0
     - 0
     - 17

The 14 root delay buffers of ``cfg_clk`` bring its clock to 232.3 ps at SS
and 139.8 ps at FF at the output of the last one.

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
     - 255.4
     - 331.7
     - 76.4
     - 75.8
     - 153.0
     - 198.2
     - 45.1
     - 44.4
   * - Bank 1
     - 73
     - 260.0
     - 330.2
     - 70.2
     - 66.6
     - 155.9
     - 194.8
     - 38.9
     - 38.2
   * - Bank 2
     - 73
     - 255.2
     - 328.4
     - 73.2
     - 71.7
     - 152.4
     - 192.4
     - 40.0
     - 39.1
   * - Bank 3
     - 73
     - 260.1
     - 331.0
     - 71.0
     - 67.8
     - 155.8
     - 195.2
     - 39.4
     - 38.6
   * - Bank 4
     - 73
     - 278.9
     - 327.7
     - 48.8
     - 47.1
     - 169.5
     - 195.6
     - 26.1
     - 24.2
   * - Bank 5
     - 73
     - 247.8
     - 332.4
     - 84.7
     - 83.7
     - 150.5
     - 198.7
     - 48.2
     - 47.0
   * - Bank 6
     - 73
     - 277.6
     - 326.4
     - 48.8
     - 47.3
     - 168.5
     - 194.8
     - 26.3
     - 24.6
   * - Bank 7
     - 73
     - 294.5
     - 340.5
     - 45.9
     - 44.0
     - 179.8
     - 203.6
     - 23.9
     - 21.7
   * - Bank 8
     - 73
     - 285.5
     - 335.3
     - 49.8
     - 48.7
     - 174.9
     - 201.5
     - 26.6
     - 25.3
   * - Bank 9
     - 73
     - 256.9
     - 335.7
     - 78.8
     - 77.7
     - 158.2
     - 204.2
     - 46.0
     - 44.8
   * - Bank 10
     - 73
     - 286.0
     - 333.6
     - 47.6
     - 46.4
     - 175.6
     - 200.2
     - 24.6
     - 23.3
   * - Bank 11
     - 73
     - 284.1
     - 331.6
     - 47.5
     - 46.7
     - 173.6
     - 198.3
     - 24.7
     - 23.8
   * - Bank 12
     - 73
     - 246.2
     - 329.7
     - 83.5
     - 82.4
     - 152.5
     - 203.0
     - 50.4
     - 48.9
   * - Bank 13
     - 73
     - 241.2
     - 332.4
     - 91.2
     - 88.7
     - 149.8
     - 207.0
     - 57.1
     - 55.7
   * - Bank 14
     - 73
     - 246.4
     - 330.5
     - 84.1
     - 83.4
     - 152.6
     - 204.4
     - 51.8
     - 51.0
   * - Bank 15
     - 73
     - 243.2
     - 339.6
     - 96.4
     - 95.0
     - 150.1
     - 211.4
     - 61.3
     - 59.6
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 290.8
     - 332.1
     - 41.4
     - 8.5
     - 177.2
     - 199.7
     - 22.5
     - 5.9
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 290.9
     - 332.0
     - 41.1
     - 8.3
     - 177.0
     - 198.9
     - 21.9
     - 6.1

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

Every one of the 1338 driving registers keeps the rule.
