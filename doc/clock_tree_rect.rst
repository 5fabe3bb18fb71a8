.. ==========================================================================
.. clock_tree_rect.rst  derivative's clock trees, from scripts/clock_tree.tcl
.. ==========================================================================

===========================
trakai_rla_rect clock trees
===========================

The derivative's ``make LEVEL=trakai_rla_rect signoff`` of run r15 (commit
f16f852, GDS SHA-256 e9e680c7..., ``clk`` at 869 ps, own check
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
     - 16492
     - 265.5
     - 278.0
     - 318.4
     - 52.9
     - 166.5
     - 996
     - 0
     - 78
     - 8
   * - ``clk``
     - FF
     - 16492
     - 152.9
     - 165.7
     - 190.3
     - 37.4
     - 100.1
     - 996
     - 0
     - 78
     - 8
   * - ``cfg_clk``
     - SS
     - 163
     - 273.9
     - 274.7
     - 275.4
     - 1.5
     - 3.8
     - 29
     - 0
     - 0
     - 15
   * - ``cfg_clk``
     - FF
     - 163
     - 165.1
     - 166.3
     - 167.2
     - 2.2
     - 2.9
     - 29
     - 0
     - 0
     - 15

The 12 root delay buffers of ``cfg_clk`` bring its clock to 200.0 ps at SS
and 120.3 ps at FF at the output of the last one.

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
     - 224.8
     - 305.8
     - 80.9
     - 79.8
     - 134.0
     - 183.9
     - 49.9
     - 47.6
   * - Bank 1
     - 73
     - 257.5
     - 304.4
     - 47.0
     - 44.9
     - 152.3
     - 176.8
     - 24.5
     - 22.3
   * - Bank 2
     - 73
     - 230.6
     - 314.6
     - 84.0
     - 82.4
     - 135.2
     - 186.2
     - 51.0
     - 49.5
   * - Bank 3
     - 73
     - 230.3
     - 307.4
     - 77.1
     - 75.5
     - 136.1
     - 181.3
     - 45.2
     - 44.1
   * - Bank 4
     - 73
     - 229.8
     - 308.5
     - 78.6
     - 77.8
     - 136.9
     - 182.7
     - 45.8
     - 44.9
   * - Bank 5
     - 73
     - 229.8
     - 308.7
     - 78.8
     - 77.2
     - 138.0
     - 185.7
     - 47.7
     - 45.9
   * - Bank 6
     - 73
     - 229.7
     - 307.6
     - 77.9
     - 76.6
     - 137.1
     - 181.9
     - 44.8
     - 43.7
   * - Bank 7
     - 73
     - 223.2
     - 309.4
     - 86.2
     - 82.4
     - 133.1
     - 186.0
     - 53.0
     - 50.3
   * - Bank 8
     - 73
     - 263.6
     - 309.1
     - 45.5
     - 44.0
     - 159.5
     - 183.0
     - 23.5
     - 22.0
   * - Bank 9
     - 73
     - 262.7
     - 307.4
     - 44.7
     - 43.5
     - 158.5
     - 182.2
     - 23.6
     - 22.2
   * - Bank 10
     - 73
     - 257.9
     - 304.7
     - 46.8
     - 45.0
     - 150.9
     - 175.4
     - 24.5
     - 22.6
   * - Bank 11
     - 73
     - 264.1
     - 309.1
     - 45.0
     - 43.1
     - 158.7
     - 181.8
     - 23.1
     - 21.0
   * - Bank 12
     - 73
     - 257.8
     - 304.4
     - 46.6
     - 44.0
     - 151.6
     - 176.1
     - 24.6
     - 21.7
   * - Bank 13
     - 73
     - 254.7
     - 301.6
     - 47.0
     - 46.4
     - 150.6
     - 175.1
     - 24.5
     - 23.7
   * - Bank 14
     - 73
     - 255.2
     - 301.1
     - 46.0
     - 44.1
     - 152.2
     - 176.4
     - 24.2
     - 22.4
   * - Bank 15
     - 73
     - 262.1
     - 298.7
     - 36.6
     - 35.3
     - 155.1
     - 174.2
     - 19.1
     - 17.1
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 232.3
     - 294.3
     - 62.0
     - 37.2
     - 137.9
     - 174.7
     - 36.8
     - 26.3
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 256.3
     - 298.7
     - 42.4
     - 13.2
     - 152.4
     - 175.8
     - 23.4
     - 11.9

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

Every one of the 1338 driving registers keeps the rule.
