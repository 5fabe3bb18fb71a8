.. ==========================================================================
.. clock_tree.rst  clock trees and SRAM clock advance
.. ==========================================================================

===========================
trakai_rla clock trees
===========================

The L's ``make signoff`` on a clean clone of commit e64ad0a (the GDS of
release 2.1, SHA-256 8e1847d9..., ``clk`` at 869 ps, own check
``check-clock-tree``) made the tables below, and they were copied here
unchanged.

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
     - 15506
     - 304.2
     - 320.0
     - 356.7
     - 52.5
     - 174.3
     - 1103
     - 0
     - 75
     - 8
   * - ``clk``
     - FF
     - 15506
     - 187.2
     - 198.1
     - 222.1
     - 35.0
     - 107.2
     - 1103
     - 0
     - 75
     - 8
   * - ``cfg_clk``
     - SS
     - 163
     - 318.6
     - 319.5
     - 320.1
     - 1.5
     - 3.6
     - 28
     - 0
     - 0
     - 18
   * - ``cfg_clk``
     - FF
     - 163
     - 192.9
     - 193.7
     - 194.4
     - 1.5
     - 2.5
     - 28
     - 0
     - 0
     - 18

The 16 root delay buffers of ``cfg_clk`` bring its clock to 262.4 ps at SS
and 158.7 ps at FF at the output of the last one.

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
     - 234.3
     - 348.2
     - 113.9
     - 113.1
     - 144.7
     - 214.6
     - 69.9
     - 69.2
   * - Bank 1
     - 73
     - 235.1
     - 348.5
     - 113.4
     - 113.0
     - 144.9
     - 216.2
     - 71.4
     - 68.7
   * - Bank 2
     - 73
     - 234.9
     - 344.8
     - 109.8
     - 109.1
     - 149.1
     - 214.3
     - 65.2
     - 64.2
   * - Bank 3
     - 73
     - 235.3
     - 346.9
     - 111.7
     - 110.7
     - 145.1
     - 215.4
     - 70.4
     - 66.3
   * - Bank 4
     - 73
     - 232.2
     - 344.8
     - 112.7
     - 111.6
     - 145.6
     - 214.2
     - 68.5
     - 67.7
   * - Bank 5
     - 73
     - 251.0
     - 353.1
     - 102.0
     - 101.3
     - 156.1
     - 217.3
     - 61.2
     - 60.3
   * - Bank 6
     - 73
     - 233.6
     - 345.8
     - 112.2
     - 111.2
     - 146.9
     - 216.0
     - 69.1
     - 67.8
   * - Bank 7
     - 73
     - 264.6
     - 351.9
     - 87.3
     - 85.7
     - 163.4
     - 212.6
     - 49.3
     - 47.3
   * - Bank 8
     - 73
     - 260.1
     - 351.7
     - 91.6
     - 89.5
     - 157.8
     - 210.6
     - 52.7
     - 51.3
   * - Bank 9
     - 73
     - 266.9
     - 350.8
     - 83.9
     - 82.7
     - 162.7
     - 209.9
     - 47.2
     - 46.0
   * - Bank 10
     - 73
     - 278.6
     - 349.9
     - 71.3
     - 70.3
     - 167.6
     - 208.1
     - 40.5
     - 39.5
   * - Bank 11
     - 73
     - 260.8
     - 349.1
     - 88.3
     - 86.7
     - 158.8
     - 209.6
     - 50.8
     - 49.1
   * - Bank 12
     - 73
     - 235.5
     - 347.8
     - 112.4
     - 110.3
     - 143.8
     - 211.9
     - 68.1
     - 66.5
   * - Bank 13
     - 73
     - 243.8
     - 346.6
     - 102.8
     - 99.0
     - 150.7
     - 212.2
     - 61.5
     - 57.6
   * - Bank 14
     - 73
     - 244.7
     - 348.7
     - 104.0
     - 102.7
     - 150.9
     - 213.5
     - 62.6
     - 61.5
   * - Bank 15
     - 73
     - 243.4
     - 346.1
     - 102.7
     - 101.2
     - 150.3
     - 211.6
     - 61.2
     - 60.0
   * - Basis 0
     - 85 (11 outside ``bank_req``)
     - 273.2
     - 339.6
     - 66.3
     - 36.1
     - 172.8
     - 211.5
     - 38.7
     - 19.7
   * - Basis 1
     - 85 (11 outside ``bank_req``)
     - 275.2
     - 340.1
     - 64.9
     - 34.2
     - 174.2
     - 210.4
     - 36.2
     - 18.3

The rule of the specification (section 6.5) is kept register by register:
every register that drives an SRAM input must be clocked at least
20 ps after the SRAM's clock pin at FF (a lead of the SRAM clock of
at least 20 ps), or each of its paths into the SRAM must carry a hold
buffer. The leads are taken without derates, as above. The hold slack given
with a register is the sign-off's at FF, with the derates of the
constraints, of its paths into the SRAM pins that it reaches without a hold
buffer; it is given for the record and does not stand in for the lead.

.. list-table:: Registers short of the SRAM clock lead at FF
   :header-rows: 1

   * - Macro
     - Register
     - Lead at FF (ps)
     - Hold slack at FF (ps)
     - Worst hold slack at the pins (ps)
     - SRAM pins without a hold buffer
   * - Basis 0
     - ``u_output.drain_rd_addr[7]$_SDFFE_PP0P_``
     - 19.68
     - 25.2
     - 25.2
     - ``addr_in[7]``
   * - Basis 0
     - ``u_output.drain_rd_valid$_SDFF_PP0_``
     - 19.79
     - 44.8
     - 44.8
     - ``ce_in``
   * - Basis 0
     - ``u_output.drain_rd_addr[1]$_SDFFE_PP0P_``
     - 19.84
     - 24.6
     - 24.6
     - ``addr_in[1]``
   * - Basis 0
     - ``u_output.drain_rd_addr[5]$_SDFFE_PP0P_``
     - 19.96
     - 23.7
     - 23.7
     - ``addr_in[5]``
   * - Basis 0
     - ``u_output.drain_rd_addr[6]$_SDFFE_PP0P_``
     - 19.97
     - 25.3
     - 25.3
     - ``addr_in[6]``
   * - Basis 0
     - ``u_output.drain_rd_addr[4]$_SDFFE_PP0P_``
     - 19.98
     - 26.6
     - 26.6
     - ``addr_in[4]``
   * - Basis 1
     - ``u_output.drain_rd_addr[7]$_SDFFE_PP0P_``
     - 18.28
     - 29.3
     - 29.3
     - ``addr_in[7]``
   * - Basis 1
     - ``u_output.drain_rd_valid$_SDFF_PP0_``
     - 18.40
     - 45.6
     - 45.6
     - ``ce_in``
   * - Basis 1
     - ``u_output.drain_rd_addr[1]$_SDFFE_PP0P_``
     - 18.45
     - 27.6
     - 27.6
     - ``addr_in[1]``
   * - Basis 1
     - ``u_output.drain_rd_addr[5]$_SDFFE_PP0P_``
     - 18.57
     - 28.6
     - 28.6
     - ``addr_in[5]``
   * - Basis 1
     - ``u_output.drain_rd_addr[6]$_SDFFE_PP0P_``
     - 18.58
     - 28.2
     - 28.2
     - ``addr_in[6]``
   * - Basis 1
     - ``u_output.drain_rd_addr[4]$_SDFFE_PP0P_``
     - 18.59
     - 29.6
     - 29.6
     - ``addr_in[4]``
   * - Basis 1
     - ``u_output.drain_rd_addr[2]$_SDFFE_PP0P_``
     - 18.65
     - 27.8
     - 27.8
     - ``addr_in[2]``
