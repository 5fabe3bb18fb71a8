.. ==========================================================================
.. clock_tree.rst  clock trees and SRAM clock advance
.. ==========================================================================

======================
trakai_rla clock trees
======================

The L's ``make signoff`` of run r16 (commit 1f81f93, GDS SHA-256
e8a8fdeb..., ``clk`` at 869 ps, own check ``check-clock-tree``) made the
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
     - 16880
     - 288.7
     - 312.1
     - 354.7
     - 66.0
     - 170.8
     - 1183
     - 0
     - 78
     - 12
   * - ``clk``
     - FF
     - 16880
     - 179.5
     - 193.1
     - 217.5
     - 38.1
     - 104.6
     - 1183
     - 0
     - 78
     - 12
   * - ``cfg_clk``
     - SS
     - 163
     - 307.0
     - 307.9
     - 308.7
     - 1.7
     - 3.5
     - 25
     - 0
     - 0
     - 16
   * - ``cfg_clk``
     - FF
     - 163
     - 188.0
     - 188.9
     - 189.7
     - 1.7
     - 2.3
     - 25
     - 0
     - 0
     - 16

The 14 root delay buffers of ``cfg_clk`` bring its clock to 237.3 ps at SS
and 143.3 ps at FF at the output of the last one.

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
     - 226.4
     - 341.1
     - 114.6
     - 111.4
     - 143.8
     - 212.6
     - 68.8
     - 66.7
   * - Bank 1
     - 73
     - 234.4
     - 342.3
     - 107.9
     - 107.1
     - 148.0
     - 212.3
     - 64.3
     - 63.5
   * - Bank 2
     - 73
     - 226.8
     - 340.3
     - 113.5
     - 109.3
     - 144.4
     - 212.0
     - 67.6
     - 64.7
   * - Bank 3
     - 73
     - 234.6
     - 342.3
     - 107.7
     - 106.8
     - 148.1
     - 214.1
     - 65.9
     - 63.9
   * - Bank 4
     - 73
     - 244.6
     - 347.2
     - 102.5
     - 101.6
     - 152.6
     - 212.5
     - 59.9
     - 58.8
   * - Bank 5
     - 73
     - 246.0
     - 350.9
     - 105.0
     - 103.9
     - 152.7
     - 215.8
     - 63.2
     - 62.0
   * - Bank 6
     - 73
     - 245.6
     - 346.8
     - 101.1
     - 100.3
     - 153.0
     - 213.0
     - 60.0
     - 59.3
   * - Bank 7
     - 73
     - 244.5
     - 351.6
     - 107.1
     - 105.5
     - 151.9
     - 216.5
     - 64.6
     - 63.1
   * - Bank 8
     - 73
     - 273.6
     - 348.2
     - 74.6
     - 73.1
     - 168.3
     - 211.1
     - 42.8
     - 41.1
   * - Bank 9
     - 73
     - 275.7
     - 340.7
     - 65.0
     - 61.8
     - 169.9
     - 205.3
     - 35.4
     - 32.2
   * - Bank 10
     - 73
     - 272.7
     - 348.8
     - 76.1
     - 75.7
     - 168.0
     - 210.6
     - 42.6
     - 42.0
   * - Bank 11
     - 73
     - 272.5
     - 340.1
     - 67.6
     - 65.0
     - 168.1
     - 205.7
     - 37.6
     - 34.6
   * - Bank 12
     - 73
     - 235.6
     - 342.0
     - 106.4
     - 105.4
     - 146.2
     - 209.6
     - 63.4
     - 62.4
   * - Bank 13
     - 73
     - 237.7
     - 343.9
     - 106.2
     - 105.1
     - 146.4
     - 210.0
     - 63.6
     - 62.2
   * - Bank 14
     - 73
     - 238.9
     - 347.9
     - 109.0
     - 104.5
     - 147.8
     - 215.0
     - 67.2
     - 63.1
   * - Bank 15
     - 73
     - 238.9
     - 338.7
     - 99.8
     - 98.4
     - 146.7
     - 209.2
     - 62.4
     - 61.4
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 263.6
     - 329.3
     - 65.7
     - 35.9
     - 166.1
     - 204.8
     - 38.7
     - 23.6
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 273.6
     - 338.5
     - 65.0
     - 26.0
     - 168.0
     - 206.5
     - 38.6
     - 21.7

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

Every one of the 1338 driving registers keeps the rule.
