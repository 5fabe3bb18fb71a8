.. ==========================================================================
.. clock_tree_rect.rst  derivative's clock trees, from scripts/clock_tree.tcl
.. ==========================================================================

===========================
trakai_rla_rect clock trees
===========================

The derivative's ``make LEVEL=trakai_rla_rect signoff`` of run r17 (commit
5350064, GDS SHA-256 7d4cd7a6..., ``clk`` at 869 ps, own check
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
     - 17428
     - 281.9
     - 295.1
     - 332.6
     - 50.6
     - 142.4
     - 1030
     - 0
     - 78
     - 8
   * - ``clk``
     - FF
     - 17428
     - 173.1
     - 181.8
     - 205.8
     - 32.8
     - 87.2
     - 1030
     - 0
     - 78
     - 8
   * - ``cfg_clk``
     - SS
     - 163
     - 291.3
     - 291.8
     - 292.4
     - 1.1
     - 3.2
     - 26
     - 0
     - 0
     - 16
   * - ``cfg_clk``
     - FF
     - 163
     - 176.8
     - 177.4
     - 178.0
     - 1.2
     - 2.2
     - 26
     - 0
     - 0
     - 16

The 14 root delay buffers of ``cfg_clk`` bring its clock to 234.9 ps at SS
and 142.3 ps at FF at the output of the last one.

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
     - 238.7
     - 322.3
     - 83.6
     - 81.9
     - 146.5
     - 198.4
     - 51.9
     - 50.3
   * - Bank 1
     - 73
     - 273.1
     - 320.0
     - 46.9
     - 45.3
     - 165.0
     - 189.0
     - 24.0
     - 22.2
   * - Bank 2
     - 73
     - 243.0
     - 329.1
     - 86.1
     - 84.5
     - 147.8
     - 197.6
     - 49.9
     - 48.9
   * - Bank 3
     - 73
     - 272.7
     - 320.2
     - 47.5
     - 45.6
     - 164.7
     - 189.2
     - 24.5
     - 22.5
   * - Bank 4
     - 73
     - 242.0
     - 324.2
     - 82.2
     - 81.1
     - 149.7
     - 196.4
     - 46.6
     - 45.2
   * - Bank 5
     - 73
     - 237.7
     - 323.5
     - 85.8
     - 83.0
     - 146.1
     - 199.2
     - 53.0
     - 50.3
   * - Bank 6
     - 73
     - 243.0
     - 325.1
     - 82.0
     - 80.5
     - 150.0
     - 198.9
     - 48.9
     - 47.2
   * - Bank 7
     - 73
     - 238.8
     - 322.3
     - 83.5
     - 82.4
     - 146.7
     - 197.1
     - 50.5
     - 49.4
   * - Bank 8
     - 73
     - 273.9
     - 321.1
     - 47.3
     - 45.4
     - 166.6
     - 191.9
     - 25.2
     - 23.3
   * - Bank 9
     - 73
     - 272.0
     - 317.8
     - 45.9
     - 44.3
     - 167.1
     - 190.9
     - 23.9
     - 22.4
   * - Bank 10
     - 73
     - 276.0
     - 323.7
     - 47.7
     - 46.3
     - 167.9
     - 193.0
     - 25.1
     - 24.0
   * - Bank 11
     - 73
     - 274.3
     - 321.9
     - 47.6
     - 46.4
     - 167.6
     - 192.5
     - 24.8
     - 23.5
   * - Bank 12
     - 73
     - 268.5
     - 317.9
     - 49.4
     - 47.3
     - 164.7
     - 190.8
     - 26.1
     - 23.9
   * - Bank 13
     - 73
     - 247.2
     - 324.5
     - 77.3
     - 75.7
     - 153.2
     - 196.7
     - 43.5
     - 42.5
   * - Bank 14
     - 73
     - 265.2
     - 316.8
     - 51.6
     - 49.9
     - 163.1
     - 191.7
     - 28.6
     - 26.7
   * - Bank 15
     - 73
     - 247.3
     - 322.3
     - 75.1
     - 73.8
     - 153.4
     - 195.7
     - 42.3
     - 40.9
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 249.0
     - 312.8
     - 63.8
     - 38.6
     - 152.8
     - 189.5
     - 36.7
     - 26.5
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 245.8
     - 316.8
     - 71.1
     - 41.8
     - 150.9
     - 191.4
     - 40.6
     - 28.5

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

Every one of the 1338 driving registers keeps the rule.
