.. ==========================================================================
.. bank_slack_rect.rst  derivative's slack by bank, from scripts/bank_slack.tcl
.. ==========================================================================

====================================
trakai_rla_rect slack by bank
====================================

These tables were written by ``scripts/bank_slack.tcl`` (own check
``check-bank-slack`` of ``make LEVEL=trakai_rla_rect signoff``) from the
derivative's sign-off run r17 (commit 5350064, ``clk`` at 869 ps) and
copied here unchanged. They hold the read latency of five cycles at the
derivative's layout (specification, sections 4.3 and 9.5): every stage of
the request and return paths of every bank and basis store has
non-negative SS setup and FF hold slack, the return rows per lane.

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
     - 163.7
     - 222.5
     - 33.6
     - 0
   * - Bank 1
     - 163.3
     - 198.2
     - 10.8
     - 5
   * - Bank 2
     - 201.6
     - 167.8
     - 32.4
     - 0
   * - Bank 3
     - 192.5
     - 148.5
     - 11.3
     - 2
   * - Bank 4
     - 157.1
     - 199.8
     - 29.0
     - 0
   * - Bank 5
     - 184.5
     - 222.1
     - 34.1
     - 0
   * - Bank 6
     - 153.7
     - 201.4
     - 30.9
     - 0
   * - Bank 7
     - 182.5
     - 183.8
     - 31.4
     - 0
   * - Bank 8
     - 245.5
     - 212.1
     - 12.3
     - 17
   * - Bank 9
     - 284.4
     - 242.7
     - 10.4
     - 44
   * - Bank 10
     - 328.1
     - 209.1
     - 12.6
     - 15
   * - Bank 11
     - 295.1
     - 223.5
     - 12.1
     - 59
   * - Bank 12
     - 336.8
     - 209.5
     - 12.7
     - 17
   * - Bank 13
     - 328.4
     - 160.6
     - 26.4
     - 0
   * - Bank 14
     - 337.1
     - 202.5
     - 12.2
     - 0
   * - Bank 15
     - 328.2
     - 178.7
     - 24.9
     - 0
   * - Basis 0
     - 247.0
     - 255.6
     - 22.1
     - 10
   * - Basis 1
     - 274.4
     - 191.4
     - 24.5
     - 9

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
     - 163.7
     - 23.0
   * - Bank 0
     - bank_req to SRAM
     - 
     - 502.2
     - 33.6
   * - Bank 0
     - SRAM to bank_rd
     - 
     - 457.6
     - 24.8
   * - Bank 0
     - bank_rd to ret
     - 0
     - 222.5
     - 55.3
   * - Bank 0
     - bank_rd to ret
     - 1
     - 253.7
     - 55.8
   * - Bank 0
     - bank_rd to ret
     - 2
     - 232.5
     - 62.7
   * - Bank 0
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 0
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 0
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 1
     - request reg to bank_req
     - 
     - 163.3
     - 24.9
   * - Bank 1
     - bank_req to SRAM
     - 
     - 553.0
     - 10.8
   * - Bank 1
     - SRAM to bank_rd
     - 
     - 368.0
     - 24.9
   * - Bank 1
     - bank_rd to ret
     - 0
     - 241.6
     - 51.9
   * - Bank 1
     - bank_rd to ret
     - 1
     - 198.2
     - 53.7
   * - Bank 1
     - bank_rd to ret
     - 2
     - 225.5
     - 65.7
   * - Bank 1
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 1
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 1
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 2
     - request reg to bank_req
     - 
     - 201.6
     - 21.6
   * - Bank 2
     - bank_req to SRAM
     - 
     - 518.9
     - 32.4
   * - Bank 2
     - SRAM to bank_rd
     - 
     - 385.5
     - 26.7
   * - Bank 2
     - bank_rd to ret
     - 0
     - 178.0
     - 50.8
   * - Bank 2
     - bank_rd to ret
     - 1
     - 167.8
     - 52.7
   * - Bank 2
     - bank_rd to ret
     - 2
     - 211.4
     - 48.6
   * - Bank 2
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 2
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 2
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 3
     - request reg to bank_req
     - 
     - 192.5
     - 31.8
   * - Bank 3
     - bank_req to SRAM
     - 
     - 552.9
     - 11.3
   * - Bank 3
     - SRAM to bank_rd
     - 
     - 366.6
     - 27.7
   * - Bank 3
     - bank_rd to ret
     - 0
     - 203.8
     - 46.9
   * - Bank 3
     - bank_rd to ret
     - 1
     - 148.5
     - 51.0
   * - Bank 3
     - bank_rd to ret
     - 2
     - 273.4
     - 45.0
   * - Bank 3
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 3
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 3
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 4
     - request reg to bank_req
     - 
     - 157.1
     - 28.1
   * - Bank 4
     - bank_req to SRAM
     - 
     - 479.3
     - 29.0
   * - Bank 4
     - SRAM to bank_rd
     - 
     - 370.2
     - 25.8
   * - Bank 4
     - bank_rd to ret
     - 0
     - 199.8
     - 83.7
   * - Bank 4
     - bank_rd to ret
     - 1
     - 252.2
     - 91.7
   * - Bank 4
     - bank_rd to ret
     - 2
     - 212.3
     - 83.9
   * - Bank 4
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 4
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 4
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 5
     - request reg to bank_req
     - 
     - 184.5
     - 20.0
   * - Bank 5
     - bank_req to SRAM
     - 
     - 492.1
     - 34.1
   * - Bank 5
     - SRAM to bank_rd
     - 
     - 359.0
     - 27.9
   * - Bank 5
     - bank_rd to ret
     - 0
     - 222.1
     - 69.3
   * - Bank 5
     - bank_rd to ret
     - 1
     - 227.5
     - 86.5
   * - Bank 5
     - bank_rd to ret
     - 2
     - 277.2
     - 78.6
   * - Bank 5
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 5
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 5
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 6
     - request reg to bank_req
     - 
     - 153.7
     - 24.7
   * - Bank 6
     - bank_req to SRAM
     - 
     - 491.7
     - 30.9
   * - Bank 6
     - SRAM to bank_rd
     - 
     - 365.9
     - 27.0
   * - Bank 6
     - bank_rd to ret
     - 0
     - 247.9
     - 84.8
   * - Bank 6
     - bank_rd to ret
     - 1
     - 201.4
     - 86.7
   * - Bank 6
     - bank_rd to ret
     - 2
     - 259.0
     - 81.6
   * - Bank 6
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 6
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 6
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 7
     - request reg to bank_req
     - 
     - 182.5
     - 20.8
   * - Bank 7
     - bank_req to SRAM
     - 
     - 501.5
     - 31.4
   * - Bank 7
     - SRAM to bank_rd
     - 
     - 368.4
     - 25.7
   * - Bank 7
     - bank_rd to ret
     - 0
     - 186.2
     - 52.6
   * - Bank 7
     - bank_rd to ret
     - 1
     - 183.8
     - 51.8
   * - Bank 7
     - bank_rd to ret
     - 2
     - 207.5
     - 66.8
   * - Bank 7
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 7
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 7
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 8
     - request reg to bank_req
     - 
     - 245.5
     - 22.3
   * - Bank 8
     - bank_req to SRAM
     - 
     - 562.3
     - 12.3
   * - Bank 8
     - SRAM to bank_rd
     - 
     - 360.5
     - 24.2
   * - Bank 8
     - bank_rd to ret
     - 0
     - 225.8
     - 73.1
   * - Bank 8
     - bank_rd to ret
     - 1
     - 212.1
     - 62.9
   * - Bank 8
     - bank_rd to ret
     - 2
     - 281.2
     - 68.1
   * - Bank 8
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 8
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 8
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 9
     - request reg to bank_req
     - 
     - 284.4
     - 24.1
   * - Bank 9
     - bank_req to SRAM
     - 
     - 561.6
     - 10.4
   * - Bank 9
     - SRAM to bank_rd
     - 
     - 359.2
     - 26.3
   * - Bank 9
     - bank_rd to ret
     - 0
     - 242.7
     - 65.7
   * - Bank 9
     - bank_rd to ret
     - 1
     - 267.7
     - 66.4
   * - Bank 9
     - bank_rd to ret
     - 2
     - 360.1
     - 61.2
   * - Bank 9
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 9
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 9
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 10
     - request reg to bank_req
     - 
     - 328.1
     - 22.0
   * - Bank 10
     - bank_req to SRAM
     - 
     - 565.6
     - 12.6
   * - Bank 10
     - SRAM to bank_rd
     - 
     - 357.6
     - 24.7
   * - Bank 10
     - bank_rd to ret
     - 0
     - 267.4
     - 74.2
   * - Bank 10
     - bank_rd to ret
     - 1
     - 209.1
     - 71.6
   * - Bank 10
     - bank_rd to ret
     - 2
     - 266.3
     - 79.0
   * - Bank 10
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 10
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 10
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 11
     - request reg to bank_req
     - 
     - 295.1
     - 32.1
   * - Bank 11
     - bank_req to SRAM
     - 
     - 547.1
     - 12.1
   * - Bank 11
     - SRAM to bank_rd
     - 
     - 361.2
     - 25.1
   * - Bank 11
     - bank_rd to ret
     - 0
     - 223.5
     - 80.7
   * - Bank 11
     - bank_rd to ret
     - 1
     - 244.5
     - 82.4
   * - Bank 11
     - bank_rd to ret
     - 2
     - 249.7
     - 74.9
   * - Bank 11
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 11
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 11
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 12
     - request reg to bank_req
     - 
     - 336.8
     - 25.9
   * - Bank 12
     - bank_req to SRAM
     - 
     - 526.4
     - 12.7
   * - Bank 12
     - SRAM to bank_rd
     - 
     - 350.4
     - 25.2
   * - Bank 12
     - bank_rd to ret
     - 0
     - 243.3
     - 59.9
   * - Bank 12
     - bank_rd to ret
     - 1
     - 209.5
     - 71.4
   * - Bank 12
     - bank_rd to ret
     - 2
     - 220.0
     - 60.3
   * - Bank 12
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 12
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 12
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 13
     - request reg to bank_req
     - 
     - 328.4
     - 19.8
   * - Bank 13
     - bank_req to SRAM
     - 
     - 505.2
     - 26.4
   * - Bank 13
     - SRAM to bank_rd
     - 
     - 352.8
     - 25.1
   * - Bank 13
     - bank_rd to ret
     - 0
     - 187.5
     - 58.1
   * - Bank 13
     - bank_rd to ret
     - 1
     - 160.6
     - 76.9
   * - Bank 13
     - bank_rd to ret
     - 2
     - 225.0
     - 69.9
   * - Bank 13
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 13
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 13
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 14
     - request reg to bank_req
     - 
     - 337.1
     - 34.9
   * - Bank 14
     - bank_req to SRAM
     - 
     - 517.5
     - 12.2
   * - Bank 14
     - SRAM to bank_rd
     - 
     - 350.0
     - 24.5
   * - Bank 14
     - bank_rd to ret
     - 0
     - 237.0
     - 62.0
   * - Bank 14
     - bank_rd to ret
     - 1
     - 202.5
     - 76.5
   * - Bank 14
     - bank_rd to ret
     - 2
     - 274.3
     - 61.4
   * - Bank 14
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 14
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 14
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Bank 15
     - request reg to bank_req
     - 
     - 328.2
     - 26.6
   * - Bank 15
     - bank_req to SRAM
     - 
     - 476.3
     - 24.9
   * - Bank 15
     - SRAM to bank_rd
     - 
     - 353.9
     - 25.8
   * - Bank 15
     - bank_rd to ret
     - 0
     - 178.7
     - 76.1
   * - Bank 15
     - bank_rd to ret
     - 1
     - 189.9
     - 88.0
   * - Bank 15
     - bank_rd to ret
     - 2
     - 180.9
     - 72.3
   * - Bank 15
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Bank 15
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Bank 15
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Basis 0
     - request reg to bank_req
     - 
     - 340.7
     - 29.0
   * - Basis 0
     - bank_req to SRAM
     - 
     - 247.0
     - 22.1
   * - Basis 0
     - SRAM to bank_rd
     - 
     - 434.8
     - 24.7
   * - Basis 0
     - bank_rd to ret
     - 0
     - 268.5
     - 75.2
   * - Basis 0
     - bank_rd to ret
     - 1
     - 267.9
     - 71.2
   * - Basis 0
     - bank_rd to ret
     - 2
     - 255.6
     - 76.5
   * - Basis 0
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Basis 0
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Basis 0
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
   * - Basis 1
     - request reg to bank_req
     - 
     - 342.3
     - 25.4
   * - Basis 1
     - bank_req to SRAM
     - 
     - 274.4
     - 24.5
   * - Basis 1
     - SRAM to bank_rd
     - 
     - 439.0
     - 26.0
   * - Basis 1
     - bank_rd to ret
     - 0
     - 273.1
     - 70.7
   * - Basis 1
     - bank_rd to ret
     - 1
     - 226.1
     - 77.8
   * - Basis 1
     - bank_rd to ret
     - 2
     - 191.4
     - 76.1
   * - Basis 1
     - ret to lane input reg
     - 0
     - 663.0
     - 15.6
   * - Basis 1
     - ret to lane input reg
     - 1
     - 649.5
     - 16.3
   * - Basis 1
     - ret to lane input reg
     - 2
     - 614.2
     - 16.9
