.. ==========================================================================
.. clock_tree_rect.rst  derivative's clock trees, from scripts/clock_tree.tcl
.. ==========================================================================

===========================
trakai_rla_rect clock trees
===========================

The derivative's ``make LEVEL=trakai_rla_rect signoff`` of run r16 (commit
1f81f93, GDS SHA-256 0b7f5366..., ``clk`` at 869 ps, own check
``check-clock-tree``) made the tables below, and they were copied here
unchanged.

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
     - 16881
     - 272.7
     - 285.8
     - 321.9
     - 49.1
     - 185.1
     - 1153
     - 0
     - 78
     - 8
   * - ``clk``
     - FF
     - 16881
     - 163.2
     - 174.6
     - 195.8
     - 32.6
     - 106.7
     - 1153
     - 0
     - 78
     - 8
   * - ``cfg_clk``
     - SS
     - 163
     - 279.2
     - 279.8
     - 280.3
     - 1.1
     - 3.3
     - 21
     - 0
     - 0
     - 15
   * - ``cfg_clk``
     - FF
     - 163
     - 168.3
     - 169.2
     - 169.8
     - 1.4
     - 2.5
     - 21
     - 0
     - 0
     - 15

The 13 root delay buffers of ``cfg_clk`` bring its clock to 223.2 ps at SS
and 134.3 ps at FF at the output of the last one.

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
     - 206.0
     - 307.1
     - 101.0
     - 100.6
     - 125.4
     - 187.0
     - 61.6
     - 61.3
   * - Bank 1
     - 73
     - 242.0
     - 315.9
     - 73.9
     - 73.0
     - 147.6
     - 190.4
     - 42.8
     - 41.7
   * - Bank 2
     - 73
     - 221.2
     - 313.7
     - 92.5
     - 92.0
     - 138.9
     - 193.3
     - 54.4
     - 53.9
   * - Bank 3
     - 73
     - 217.0
     - 312.3
     - 95.3
     - 94.6
     - 130.1
     - 187.9
     - 57.7
     - 56.5
   * - Bank 4
     - 73
     - 217.5
     - 314.1
     - 96.6
     - 95.9
     - 134.5
     - 193.3
     - 58.8
     - 58.0
   * - Bank 5
     - 73
     - 215.5
     - 314.1
     - 98.6
     - 95.8
     - 133.4
     - 191.3
     - 57.9
     - 56.7
   * - Bank 6
     - 73
     - 181.9
     - 311.9
     - 130.0
     - 120.7
     - 112.4
     - 190.4
     - 78.0
     - 75.9
   * - Bank 7
     - 73
     - 217.5
     - 313.2
     - 95.7
     - 95.2
     - 134.5
     - 190.9
     - 56.5
     - 55.9
   * - Bank 8
     - 73
     - 284.8
     - 320.6
     - 35.8
     - 34.6
     - 173.9
     - 192.5
     - 18.6
     - 17.2
   * - Bank 9
     - 73
     - 250.4
     - 317.4
     - 67.0
     - 66.1
     - 155.3
     - 194.2
     - 38.9
     - 38.0
   * - Bank 10
     - 73
     - 250.4
     - 319.8
     - 69.3
     - 68.3
     - 154.2
     - 192.4
     - 38.2
     - 37.1
   * - Bank 11
     - 73
     - 251.3
     - 317.2
     - 65.9
     - 65.2
     - 156.1
     - 194.1
     - 38.1
     - 37.4
   * - Bank 12
     - 73
     - 254.1
     - 312.9
     - 58.8
     - 58.2
     - 155.9
     - 189.0
     - 33.1
     - 32.4
   * - Bank 13
     - 73
     - 232.8
     - 316.2
     - 83.4
     - 81.8
     - 144.1
     - 191.2
     - 47.2
     - 46.3
   * - Bank 14
     - 73
     - 254.2
     - 313.7
     - 59.5
     - 57.9
     - 156.6
     - 190.4
     - 33.8
     - 32.3
   * - Bank 15
     - 73
     - 253.1
     - 316.6
     - 63.6
     - 63.0
     - 157.6
     - 193.8
     - 36.1
     - 35.4
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 217.5
     - 306.7
     - 89.2
     - 58.3
     - 131.1
     - 184.1
     - 53.0
     - 41.7
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 246.1
     - 310.7
     - 64.6
     - 29.6
     - 152.6
     - 189.3
     - 36.6
     - 20.2

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

Every one of the 1338 driving registers keeps the rule.
