.. ==========================================================================
.. clock_tree.rst  clock trees and SRAM clock advance
.. ==========================================================================

===========================
trakai_rla clock trees
===========================

The sign-off run r07 of commit c4a12bc (release 1.1, ``make signoff``,
own check ``check-clock-tree``) made the tables below, and they were copied
here unchanged. They were written by ``scripts/clock_tree.tcl`` from the netlist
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
     - 15504
     - 270.7
     - 288.7
     - 339.0
     - 68.3
     - 181.9
     - 821
     - 0
     - 24
     - 9
   * - ``clk``
     - FF
     - 15504
     - 162.4
     - 173.9
     - 206.8
     - 44.4
     - 104.6
     - 821
     - 0
     - 24
     - 9
   * - ``cfg_clk``
     - SS
     - 163
     - 286.1
     - 286.8
     - 287.3
     - 1.2
     - 3.6
     - 22
     - 0
     - 0
     - 16
   * - ``cfg_clk``
     - FF
     - 163
     - 172.9
     - 173.8
     - 174.3
     - 1.4
     - 2.3
     - 22
     - 0
     - 0
     - 16

The 14 root delay buffers of ``cfg_clk`` bring its clock to 233.8 ps at SS
and 141.2 ps at FF at the output of the last one.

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
     - 225.7
     - 326.2
     - 100.5
     - 100.0
     - 134.4
     - 191.6
     - 57.2
     - 56.6
   * - Bank 1
     - 73
     - 242.9
     - 328.8
     - 85.9
     - 85.4
     - 147.7
     - 195.5
     - 47.8
     - 47.0
   * - Bank 2
     - 73
     - 224.5
     - 330.6
     - 106.2
     - 102.8
     - 133.6
     - 194.7
     - 61.1
     - 58.6
   * - Bank 3
     - 73
     - 221.2
     - 325.8
     - 104.6
     - 103.6
     - 129.7
     - 189.4
     - 59.8
     - 58.7
   * - Bank 4
     - 73
     - 245.2
     - 331.4
     - 86.1
     - 83.8
     - 147.0
     - 198.1
     - 51.1
     - 48.0
   * - Bank 5
     - 73
     - 254.1
     - 332.4
     - 78.3
     - 75.3
     - 152.1
     - 195.5
     - 43.5
     - 42.3
   * - Bank 6
     - 73
     - 244.5
     - 327.7
     - 83.2
     - 79.7
     - 146.4
     - 193.8
     - 47.5
     - 46.1
   * - Bank 7
     - 73
     - 252.8
     - 330.1
     - 77.3
     - 76.6
     - 151.4
     - 193.8
     - 42.4
     - 41.4
   * - Bank 8
     - 73
     - 260.5
     - 334.3
     - 73.8
     - 69.5
     - 156.6
     - 196.9
     - 40.3
     - 36.9
   * - Bank 9
     - 73
     - 258.4
     - 335.7
     - 77.3
     - 76.2
     - 155.9
     - 197.8
     - 42.0
     - 40.7
   * - Bank 10
     - 73
     - 259.3
     - 331.4
     - 72.1
     - 69.8
     - 155.7
     - 194.9
     - 39.2
     - 36.5
   * - Bank 11
     - 73
     - 258.0
     - 331.7
     - 73.7
     - 72.5
     - 155.4
     - 195.7
     - 40.3
     - 39.4
   * - Bank 12
     - 73
     - 245.7
     - 331.9
     - 86.2
     - 79.1
     - 150.5
     - 198.2
     - 47.7
     - 42.2
   * - Bank 13
     - 73
     - 234.4
     - 328.0
     - 93.6
     - 88.9
     - 144.1
     - 198.3
     - 54.2
     - 51.1
   * - Bank 14
     - 73
     - 245.1
     - 327.2
     - 82.1
     - 81.4
     - 150.3
     - 195.7
     - 45.4
     - 44.2
   * - Bank 15
     - 73
     - 235.5
     - 327.1
     - 91.7
     - 90.8
     - 144.6
     - 199.8
     - 55.3
     - 54.6
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 256.2
     - 322.8
     - 66.5
     - 14.5
     - 151.5
     - 188.9
     - 37.4
     - 11.5
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 256.2
     - 323.1
     - 66.8
     - 14.5
     - 151.5
     - 189.1
     - 37.6
     - 11.4
