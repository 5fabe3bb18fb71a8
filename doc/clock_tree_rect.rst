.. ==========================================================================
.. clock_tree_rect.rst  derivative's clock trees, from scripts/clock_tree.tcl
.. ==========================================================================

===========================
trakai_rla_rect clock trees
===========================

The sign-off run r14 of the derivative (layout of commit 937ba93, own check
``check-clock-tree`` of ``make LEVEL=trakai_rla_rect signoff``) made the
tables below, and they were copied here unchanged.

These tables were written by ``scripts/clock_tree.tcl`` from the netlist
``build/trakai_rla_rect/signoff/trakai_rla/layout/final.v`` with the parasitics ``build/trakai_rla_rect/signoff/trakai_rla/parasitics/SS.spef``
at SS and ``build/trakai_rla_rect/signoff/trakai_rla/parasitics/FF.spef`` at FF.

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
     - 15507
     - 289.7
     - 301.1
     - 335.0
     - 45.3
     - 206.5
     - 1109
     - 0
     - 75
     - 9
   * - ``clk``
     - FF
     - 15507
     - 173.6
     - 182.4
     - 207.5
     - 33.9
     - 121.0
     - 1109
     - 0
     - 75
     - 9
   * - ``cfg_clk``
     - SS
     - 164
     - 295.2
     - 295.9
     - 296.5
     - 1.3
     - 3.5
     - 26
     - 0
     - 0
     - 16
   * - ``cfg_clk``
     - FF
     - 164
     - 178.3
     - 179.2
     - 180.0
     - 1.7
     - 2.5
     - 26
     - 0
     - 0
     - 16

The 14 root delay buffers of ``cfg_clk`` bring its clock to 239.0 ps at SS
and 144.2 ps at FF at the output of the last one.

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
     - 253.7
     - 330.0
     - 76.3
     - 75.7
     - 154.2
     - 197.0
     - 42.8
     - 42.1
   * - Bank 1
     - 73
     - 260.8
     - 328.8
     - 67.9
     - 67.2
     - 157.8
     - 196.1
     - 38.3
     - 37.8
   * - Bank 2
     - 73
     - 236.0
     - 327.2
     - 91.1
     - 90.5
     - 148.7
     - 201.4
     - 52.7
     - 51.9
   * - Bank 3
     - 73
     - 234.5
     - 331.6
     - 97.1
     - 94.0
     - 142.3
     - 199.5
     - 57.2
     - 55.2
   * - Bank 4
     - 73
     - 226.4
     - 328.1
     - 101.7
     - 101.0
     - 141.9
     - 202.4
     - 60.5
     - 59.6
   * - Bank 5
     - 73
     - 171.4
     - 328.5
     - 157.1
     - 155.6
     - 108.7
     - 203.6
     - 94.9
     - 93.2
   * - Bank 6
     - 73
     - 209.7
     - 331.1
     - 121.4
     - 120.3
     - 131.1
     - 205.7
     - 74.6
     - 73.0
   * - Bank 7
     - 73
     - 231.9
     - 328.5
     - 96.6
     - 95.1
     - 143.7
     - 201.8
     - 58.1
     - 56.2
   * - Bank 8
     - 73
     - 264.2
     - 333.8
     - 69.6
     - 67.8
     - 160.7
     - 199.4
     - 38.8
     - 37.0
   * - Bank 9
     - 73
     - 266.2
     - 327.5
     - 61.3
     - 60.6
     - 159.0
     - 193.4
     - 34.3
     - 33.6
   * - Bank 10
     - 73
     - 261.1
     - 329.8
     - 68.8
     - 67.7
     - 156.5
     - 195.6
     - 39.1
     - 38.0
   * - Bank 11
     - 73
     - 256.0
     - 327.5
     - 71.5
     - 70.0
     - 153.2
     - 192.3
     - 39.1
     - 37.3
   * - Bank 12
     - 73
     - 227.6
     - 326.8
     - 99.3
     - 97.5
     - 139.5
     - 198.0
     - 58.5
     - 56.5
   * - Bank 13
     - 73
     - 252.2
     - 326.2
     - 74.0
     - 73.4
     - 154.9
     - 196.7
     - 41.8
     - 41.1
   * - Bank 14
     - 73
     - 230.6
     - 324.9
     - 94.3
     - 92.3
     - 141.8
     - 197.3
     - 55.5
     - 53.6
   * - Bank 15
     - 73
     - 234.4
     - 328.8
     - 94.4
     - 93.8
     - 145.5
     - 200.5
     - 55.0
     - 54.3
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 253.8
     - 319.5
     - 65.7
     - 40.6
     - 154.0
     - 192.1
     - 38.1
     - 25.6
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 257.5
     - 325.5
     - 68.0
     - 34.4
     - 154.7
     - 193.2
     - 38.5
     - 23.4

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

Every one of the 1338 driving registers keeps the rule.
