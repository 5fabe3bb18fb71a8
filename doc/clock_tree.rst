.. ==========================================================================
.. clock_tree.rst  clock trees and SRAM clock advance
.. ==========================================================================

===========================
trakai_rla clock trees
===========================

The sign-off run r09 of commit d9f9ad2 (release 2.0, ``clk`` at 869 ps,
``make signoff``, own check ``check-clock-tree``) made the tables below,
and they were copied here unchanged. They were written by ``scripts/clock_tree.tcl`` from the netlist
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
     - 15506
     - 304.4
     - 316.8
     - 349.8
     - 45.4
     - 172.1
     - 891
     - 0
     - 24
     - 9
   * - ``clk``
     - FF
     - 15506
     - 183.1
     - 191.4
     - 210.0
     - 26.9
     - 100.5
     - 891
     - 0
     - 24
     - 9
   * - ``cfg_clk``
     - SS
     - 163
     - 312.7
     - 313.6
     - 314.4
     - 1.7
     - 4.2
     - 30
     - 0
     - 0
     - 17
   * - ``cfg_clk``
     - FF
     - 163
     - 189.6
     - 190.8
     - 191.8
     - 2.3
     - 3.4
     - 30
     - 0
     - 0
     - 17

The 14 root delay buffers of ``cfg_clk`` bring its clock to 241.0 ps at SS
and 145.4 ps at FF at the output of the last one.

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
     - 237.4
     - 342.2
     - 104.8
     - 104.0
     - 140.7
     - 205.2
     - 64.6
     - 62.9
   * - Bank 1
     - 73
     - 238.2
     - 342.8
     - 104.6
     - 103.7
     - 141.7
     - 204.9
     - 63.3
     - 62.4
   * - Bank 2
     - 73
     - 234.0
     - 340.9
     - 106.9
     - 104.5
     - 140.4
     - 205.9
     - 65.5
     - 62.0
   * - Bank 3
     - 73
     - 265.7
     - 337.5
     - 71.8
     - 71.0
     - 160.5
     - 201.7
     - 41.2
     - 40.0
   * - Bank 4
     - 73
     - 217.0
     - 338.7
     - 121.7
     - 120.9
     - 131.3
     - 206.2
     - 74.9
     - 73.4
   * - Bank 5
     - 73
     - 273.8
     - 346.9
     - 73.2
     - 72.4
     - 164.3
     - 206.6
     - 42.3
     - 41.3
   * - Bank 6
     - 73
     - 254.4
     - 346.1
     - 91.7
     - 91.1
     - 152.5
     - 207.2
     - 54.7
     - 53.5
   * - Bank 7
     - 73
     - 255.8
     - 347.4
     - 91.6
     - 90.1
     - 153.3
     - 208.0
     - 54.7
     - 53.3
   * - Bank 8
     - 73
     - 280.8
     - 341.4
     - 60.6
     - 59.8
     - 166.5
     - 200.0
     - 33.5
     - 32.5
   * - Bank 9
     - 73
     - 254.8
     - 346.1
     - 91.3
     - 90.5
     - 153.2
     - 205.2
     - 52.0
     - 51.2
   * - Bank 10
     - 73
     - 282.2
     - 341.6
     - 59.4
     - 58.0
     - 166.8
     - 200.5
     - 33.6
     - 32.4
   * - Bank 11
     - 73
     - 249.7
     - 343.4
     - 93.7
     - 93.0
     - 153.6
     - 208.2
     - 54.6
     - 53.7
   * - Bank 12
     - 73
     - 246.4
     - 343.6
     - 97.2
     - 96.4
     - 150.4
     - 208.0
     - 57.6
     - 57.0
   * - Bank 13
     - 73
     - 235.3
     - 341.4
     - 106.0
     - 104.9
     - 141.8
     - 206.4
     - 64.7
     - 64.1
   * - Bank 14
     - 73
     - 241.7
     - 339.7
     - 98.0
     - 97.3
     - 145.7
     - 204.8
     - 59.0
     - 58.5
   * - Bank 15
     - 73
     - 242.0
     - 342.9
     - 100.9
     - 100.1
     - 146.1
     - 205.9
     - 59.9
     - 59.0
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 276.9
     - 339.0
     - 62.1
     - 32.2
     - 166.5
     - 202.1
     - 35.6
     - 21.5
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 279.9
     - 341.9
     - 61.9
     - 29.2
     - 168.2
     - 203.9
     - 35.8
     - 19.9
