.. ==========================================================================
.. clock_tree.rst  clock trees and SRAM clock advance
.. ==========================================================================

===========================
trakai_rla clock trees
===========================

The sign-off run r05 of commit a67d2e4 (``make signoff``, own check
``check-clock-tree``) made the tables below, and they were copied here
unchanged. They were written by ``scripts/clock_tree.tcl`` from the netlist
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
     - 266.5
     - 286.7
     - 335.7
     - 69.2
     - 174.1
     - 809
     - 0
     - 24
     - 8
   * - ``clk``
     - FF
     - 15504
     - 162.1
     - 174.5
     - 200.9
     - 38.9
     - 99.9
     - 809
     - 0
     - 24
     - 8
   * - ``cfg_clk``
     - SS
     - 163
     - 284.2
     - 285.1
     - 286.2
     - 2.1
     - 3.9
     - 22
     - 0
     - 0
     - 16
   * - ``cfg_clk``
     - FF
     - 163
     - 172.7
     - 173.7
     - 174.7
     - 2.0
     - 2.4
     - 22
     - 0
     - 0
     - 16

The 14 root delay buffers of ``cfg_clk`` bring its clock to 231.6 ps at SS
and 140.7 ps at FF at the output of the last one.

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
     - 227.5
     - 323.8
     - 96.3
     - 95.2
     - 136.2
     - 192.9
     - 56.7
     - 55.8
   * - Bank 1
     - 73
     - 227.7
     - 327.3
     - 99.5
     - 98.6
     - 136.1
     - 195.5
     - 59.4
     - 58.3
   * - Bank 2
     - 73
     - 221.9
     - 329.8
     - 107.9
     - 107.4
     - 133.6
     - 195.5
     - 61.9
     - 61.4
   * - Bank 3
     - 73
     - 225.9
     - 322.3
     - 96.4
     - 92.5
     - 135.1
     - 194.4
     - 59.2
     - 55.6
   * - Bank 4
     - 73
     - 245.8
     - 326.8
     - 81.0
     - 80.0
     - 145.8
     - 190.7
     - 44.9
     - 44.3
   * - Bank 5
     - 73
     - 246.7
     - 327.3
     - 80.7
     - 80.0
     - 145.8
     - 191.8
     - 46.0
     - 45.1
   * - Bank 6
     - 73
     - 247.1
     - 329.1
     - 81.9
     - 81.1
     - 146.4
     - 192.8
     - 46.4
     - 45.6
   * - Bank 7
     - 73
     - 246.5
     - 328.2
     - 81.7
     - 81.1
     - 146.0
     - 192.5
     - 46.5
     - 45.7
   * - Bank 8
     - 73
     - 249.6
     - 329.9
     - 80.3
     - 78.5
     - 150.6
     - 196.5
     - 45.9
     - 44.0
   * - Bank 9
     - 73
     - 247.2
     - 327.2
     - 80.0
     - 79.3
     - 148.4
     - 193.5
     - 45.2
     - 44.5
   * - Bank 10
     - 73
     - 248.9
     - 327.6
     - 78.6
     - 76.6
     - 150.3
     - 194.2
     - 43.8
     - 41.8
   * - Bank 11
     - 73
     - 247.7
     - 328.1
     - 80.4
     - 79.4
     - 148.8
     - 194.0
     - 45.2
     - 44.3
   * - Bank 12
     - 73
     - 226.9
     - 326.4
     - 99.5
     - 96.0
     - 136.3
     - 197.2
     - 60.9
     - 56.7
   * - Bank 13
     - 73
     - 227.1
     - 326.8
     - 99.7
     - 90.8
     - 137.7
     - 197.1
     - 59.5
     - 51.9
   * - Bank 14
     - 73
     - 224.4
     - 321.0
     - 96.7
     - 94.0
     - 135.3
     - 194.7
     - 59.4
     - 57.8
   * - Bank 15
     - 73
     - 222.5
     - 324.0
     - 101.4
     - 100.6
     - 136.0
     - 192.3
     - 56.3
     - 55.3
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 259.7
     - 325.3
     - 65.5
     - 10.1
     - 156.0
     - 192.7
     - 36.7
     - 10.2
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 253.1
     - 322.7
     - 69.5
     - 16.7
     - 153.9
     - 193.3
     - 39.4
     - 12.3
