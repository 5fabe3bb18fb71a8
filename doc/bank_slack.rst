.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

========================
trakai_rla slack by bank
========================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``)
from the L's sign-off run r15 of commit f16f852 (``clk`` at 869 ps) and
copied here unchanged.

The table below gives, for each column bank and basis store, the worst setup
slack at the slow corner (SS) of the paths into it, which end at its request
registers and SRAM inputs, and of the paths out of it, which start at the SRAM
outputs and its read registers. It also gives the worst hold slack at the SRAM
inputs at the fast corner (FF) and the number of hold cells on those inputs.
All figures are taken in the functional mode.
Parasitics are extracted from the final layout (SS.spef at the slow corner, FF.spef at the fast one).
The SRAM views are abstract models with a typical corner only, so every
figure is an estimate.

.. list-table:: Worst slack by bank (ps)
   :header-rows: 1

   * - Macro
     - Setup in (SS)
     - Setup out (SS)
     - Hold at SRAM inputs (FF)
     - Hold cells
   * - Bank 0
     - 273.3
     - 152.6
     - 28.4
     - 0
   * - Bank 1
     - 292.9
     - 132.7
     - 21.9
     - 0
   * - Bank 2
     - 273.7
     - 170.7
     - 23.4
     - 0
   * - Bank 3
     - 282.1
     - 165.4
     - 22.7
     - 0
   * - Bank 4
     - 290.2
     - 231.1
     - 9.9
     - 9
   * - Bank 5
     - 312.1
     - 173.3
     - 31.0
     - 0
   * - Bank 6
     - 290.4
     - 152.3
     - 10.7
     - 6
   * - Bank 7
     - 328.2
     - 145.0
     - 11.3
     - 49
   * - Bank 8
     - 138.0
     - 148.2
     - 13.2
     - 9
   * - Bank 9
     - 132.3
     - 227.0
     - 28.6
     - 0
   * - Bank 10
     - 141.3
     - 175.7
     - 9.2
     - 1
   * - Bank 11
     - 156.3
     - 177.5
     - 10.5
     - 20
   * - Bank 12
     - 119.9
     - 182.7
     - 33.8
     - 0
   * - Bank 13
     - 109.9
     - 173.3
     - 38.8
     - 0
   * - Bank 14
     - 126.3
     - 135.8
     - 32.8
     - 0
   * - Bank 15
     - 115.4
     - 122.2
     - 42.9
     - 0
   * - Basis 0
     - 247.5
     - 175.0
     - 9.6
     - 24
   * - Basis 1
     - 245.4
     - 191.8
     - 9.6
     - 34

The next table gives, for each column bank and basis store, the worst setup
slack at SS and hold slack at FF of each stage of the read pipeline
(specification, section 4.3): from the requesters' request registers to
``bank_req``, from ``bank_req`` to the SRAM inputs, from the SRAM to the read
register ``bank_rd``, and for each lane from ``bank_rd`` to the crossbar's
return register ``ret`` of that lane and from ``ret`` to the lane's input
register. The first three stages are taken over every path that ends at
the stage's registers or pins, the return stage over the paths from the
macro's ``bank_rd`` registers, and the last stage, which is the lane's own
and the same for every macro, over the paths from ``ret`` to the lane's
input register.

.. list-table:: Slack by stage of the read pipeline (ps)
   :header-rows: 1

   * - Macro
     - Stage
     - Lane
     - Setup (SS)
     - Hold (FF)
   * - Bank 0
     - request reg to bank_req
     - 
     - 273.3
     - 29.0
   * - Bank 0
     - bank_req to SRAM
     - 
     - 528.9
     - 28.4
   * - Bank 0
     - SRAM to bank_rd
     - 
     - 537.6
     - 22.4
   * - Bank 0
     - bank_rd to ret
     - 0
     - 228.2
     - 75.8
   * - Bank 0
     - bank_rd to ret
     - 1
     - 152.6
     - 42.2
   * - Bank 0
     - bank_rd to ret
     - 2
     - 180.7
     - 85.5
   * - Bank 0
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 0
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 0
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 1
     - request reg to bank_req
     - 
     - 292.9
     - 32.5
   * - Bank 1
     - bank_req to SRAM
     - 
     - 551.3
     - 21.9
   * - Bank 1
     - SRAM to bank_rd
     - 
     - 532.8
     - 22.2
   * - Bank 1
     - bank_rd to ret
     - 0
     - 247.8
     - 80.3
   * - Bank 1
     - bank_rd to ret
     - 1
     - 132.7
     - 43.4
   * - Bank 1
     - bank_rd to ret
     - 2
     - 167.9
     - 75.8
   * - Bank 1
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 1
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 1
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 2
     - request reg to bank_req
     - 
     - 273.7
     - 31.1
   * - Bank 2
     - bank_req to SRAM
     - 
     - 517.7
     - 23.4
   * - Bank 2
     - SRAM to bank_rd
     - 
     - 459.2
     - 21.0
   * - Bank 2
     - bank_rd to ret
     - 0
     - 230.3
     - 78.1
   * - Bank 2
     - bank_rd to ret
     - 1
     - 170.7
     - 59.0
   * - Bank 2
     - bank_rd to ret
     - 2
     - 301.3
     - 50.4
   * - Bank 2
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 2
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 2
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 3
     - request reg to bank_req
     - 
     - 282.1
     - 26.7
   * - Bank 3
     - bank_req to SRAM
     - 
     - 525.6
     - 22.7
   * - Bank 3
     - SRAM to bank_rd
     - 
     - 456.0
     - 21.8
   * - Bank 3
     - bank_rd to ret
     - 0
     - 249.2
     - 75.3
   * - Bank 3
     - bank_rd to ret
     - 1
     - 165.4
     - 58.6
   * - Bank 3
     - bank_rd to ret
     - 2
     - 206.7
     - 49.3
   * - Bank 3
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 3
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 3
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 4
     - request reg to bank_req
     - 
     - 290.2
     - 27.5
   * - Bank 4
     - bank_req to SRAM
     - 
     - 560.5
     - 9.9
   * - Bank 4
     - SRAM to bank_rd
     - 
     - 464.3
     - 22.5
   * - Bank 4
     - bank_rd to ret
     - 0
     - 278.4
     - 62.6
   * - Bank 4
     - bank_rd to ret
     - 1
     - 231.1
     - 69.2
   * - Bank 4
     - bank_rd to ret
     - 2
     - 238.6
     - 76.9
   * - Bank 4
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 4
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 4
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 5
     - request reg to bank_req
     - 
     - 312.1
     - 27.2
   * - Bank 5
     - bank_req to SRAM
     - 
     - 518.3
     - 31.0
   * - Bank 5
     - SRAM to bank_rd
     - 
     - 461.9
     - 19.7
   * - Bank 5
     - bank_rd to ret
     - 0
     - 235.3
     - 56.5
   * - Bank 5
     - bank_rd to ret
     - 1
     - 173.3
     - 64.0
   * - Bank 5
     - bank_rd to ret
     - 2
     - 306.3
     - 72.7
   * - Bank 5
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 5
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 5
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 6
     - request reg to bank_req
     - 
     - 290.4
     - 33.6
   * - Bank 6
     - bank_req to SRAM
     - 
     - 563.3
     - 10.7
   * - Bank 6
     - SRAM to bank_rd
     - 
     - 465.0
     - 22.6
   * - Bank 6
     - bank_rd to ret
     - 0
     - 152.3
     - 53.2
   * - Bank 6
     - bank_rd to ret
     - 1
     - 184.7
     - 57.6
   * - Bank 6
     - bank_rd to ret
     - 2
     - 243.5
     - 67.3
   * - Bank 6
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 6
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 6
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 7
     - request reg to bank_req
     - 
     - 328.2
     - 32.6
   * - Bank 7
     - bank_req to SRAM
     - 
     - 573.5
     - 11.3
   * - Bank 7
     - SRAM to bank_rd
     - 
     - 475.5
     - 20.6
   * - Bank 7
     - bank_rd to ret
     - 0
     - 221.7
     - 83.7
   * - Bank 7
     - bank_rd to ret
     - 1
     - 145.0
     - 46.4
   * - Bank 7
     - bank_rd to ret
     - 2
     - 268.3
     - 87.1
   * - Bank 7
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 7
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 7
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 8
     - request reg to bank_req
     - 
     - 138.0
     - 25.9
   * - Bank 8
     - bank_req to SRAM
     - 
     - 559.4
     - 13.2
   * - Bank 8
     - SRAM to bank_rd
     - 
     - 457.8
     - 21.5
   * - Bank 8
     - bank_rd to ret
     - 0
     - 237.5
     - 55.8
   * - Bank 8
     - bank_rd to ret
     - 1
     - 148.2
     - 65.0
   * - Bank 8
     - bank_rd to ret
     - 2
     - 209.0
     - 59.2
   * - Bank 8
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 8
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 8
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 9
     - request reg to bank_req
     - 
     - 132.3
     - 22.5
   * - Bank 9
     - bank_req to SRAM
     - 
     - 500.3
     - 28.6
   * - Bank 9
     - SRAM to bank_rd
     - 
     - 499.5
     - 21.5
   * - Bank 9
     - bank_rd to ret
     - 0
     - 227.0
     - 68.9
   * - Bank 9
     - bank_rd to ret
     - 1
     - 294.1
     - 74.4
   * - Bank 9
     - bank_rd to ret
     - 2
     - 311.7
     - 70.4
   * - Bank 9
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 9
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 9
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 10
     - request reg to bank_req
     - 
     - 141.3
     - 21.5
   * - Bank 10
     - bank_req to SRAM
     - 
     - 565.4
     - 9.2
   * - Bank 10
     - SRAM to bank_rd
     - 
     - 457.5
     - 21.0
   * - Bank 10
     - bank_rd to ret
     - 0
     - 300.4
     - 61.5
   * - Bank 10
     - bank_rd to ret
     - 1
     - 239.0
     - 70.4
   * - Bank 10
     - bank_rd to ret
     - 2
     - 175.7
     - 58.3
   * - Bank 10
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 10
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 10
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 11
     - request reg to bank_req
     - 
     - 156.3
     - 29.6
   * - Bank 11
     - bank_req to SRAM
     - 
     - 516.5
     - 10.5
   * - Bank 11
     - SRAM to bank_rd
     - 
     - 504.1
     - 21.6
   * - Bank 11
     - bank_rd to ret
     - 0
     - 203.5
     - 61.3
   * - Bank 11
     - bank_rd to ret
     - 1
     - 179.1
     - 75.1
   * - Bank 11
     - bank_rd to ret
     - 2
     - 177.5
     - 63.0
   * - Bank 11
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 11
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 11
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 12
     - request reg to bank_req
     - 
     - 119.9
     - 21.9
   * - Bank 12
     - bank_req to SRAM
     - 
     - 502.7
     - 33.8
   * - Bank 12
     - SRAM to bank_rd
     - 
     - 452.0
     - 18.3
   * - Bank 12
     - bank_rd to ret
     - 0
     - 190.7
     - 82.3
   * - Bank 12
     - bank_rd to ret
     - 1
     - 182.7
     - 80.7
   * - Bank 12
     - bank_rd to ret
     - 2
     - 246.8
     - 62.9
   * - Bank 12
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 12
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 12
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 13
     - request reg to bank_req
     - 
     - 109.9
     - 33.4
   * - Bank 13
     - bank_req to SRAM
     - 
     - 479.3
     - 38.8
   * - Bank 13
     - SRAM to bank_rd
     - 
     - 448.4
     - 22.2
   * - Bank 13
     - bank_rd to ret
     - 0
     - 173.3
     - 70.1
   * - Bank 13
     - bank_rd to ret
     - 1
     - 232.5
     - 80.5
   * - Bank 13
     - bank_rd to ret
     - 2
     - 275.9
     - 83.2
   * - Bank 13
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 13
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 13
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 14
     - request reg to bank_req
     - 
     - 126.3
     - 24.9
   * - Bank 14
     - bank_req to SRAM
     - 
     - 496.6
     - 32.8
   * - Bank 14
     - SRAM to bank_rd
     - 
     - 407.2
     - 23.2
   * - Bank 14
     - bank_rd to ret
     - 0
     - 135.8
     - 73.4
   * - Bank 14
     - bank_rd to ret
     - 1
     - 223.9
     - 78.1
   * - Bank 14
     - bank_rd to ret
     - 2
     - 157.7
     - 85.6
   * - Bank 14
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 14
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 14
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Bank 15
     - request reg to bank_req
     - 
     - 115.4
     - 20.6
   * - Bank 15
     - bank_req to SRAM
     - 
     - 477.4
     - 42.9
   * - Bank 15
     - SRAM to bank_rd
     - 
     - 456.5
     - 22.8
   * - Bank 15
     - bank_rd to ret
     - 0
     - 122.2
     - 78.1
   * - Bank 15
     - bank_rd to ret
     - 1
     - 200.2
     - 82.2
   * - Bank 15
     - bank_rd to ret
     - 2
     - 253.0
     - 89.5
   * - Bank 15
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Bank 15
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Bank 15
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Basis 0
     - request reg to bank_req
     - 
     - 247.5
     - 29.0
   * - Basis 0
     - bank_req to SRAM
     - 
     - 386.1
     - 9.6
   * - Basis 0
     - SRAM to bank_rd
     - 
     - 503.1
     - 21.4
   * - Basis 0
     - bank_rd to ret
     - 0
     - 249.6
     - 74.6
   * - Basis 0
     - bank_rd to ret
     - 1
     - 175.0
     - 78.2
   * - Basis 0
     - bank_rd to ret
     - 2
     - 237.2
     - 80.2
   * - Basis 0
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Basis 0
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Basis 0
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
   * - Basis 1
     - request reg to bank_req
     - 
     - 245.4
     - 24.4
   * - Basis 1
     - bank_req to SRAM
     - 
     - 360.6
     - 9.6
   * - Basis 1
     - SRAM to bank_rd
     - 
     - 504.4
     - 23.3
   * - Basis 1
     - bank_rd to ret
     - 0
     - 226.2
     - 57.5
   * - Basis 1
     - bank_rd to ret
     - 1
     - 191.8
     - 73.6
   * - Basis 1
     - bank_rd to ret
     - 2
     - 193.7
     - 71.3
   * - Basis 1
     - ret to lane input reg
     - 0
     - 648.9
     - 17.9
   * - Basis 1
     - ret to lane input reg
     - 1
     - 549.0
     - 16.9
   * - Basis 1
     - ret to lane input reg
     - 2
     - 608.0
     - 17.1
