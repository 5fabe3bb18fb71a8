.. ==========================================================================
.. bank_slack_rect.rst  derivative's slack by bank, from scripts/bank_slack.tcl
.. ==========================================================================

====================================
trakai_rla_rect slack by bank
====================================

These tables were written by ``scripts/bank_slack.tcl`` (own check
``check-bank-slack`` of ``make LEVEL=trakai_rla_rect signoff``) from the
derivative's sign-off run r16 (commit 1f81f93, ``clk`` at 869 ps) and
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
     - 207.0
     - 182.0
     - 42.7
     - 0
   * - Bank 1
     - 226.7
     - 176.2
     - 26.4
     - 0
   * - Bank 2
     - 183.5
     - 215.0
     - 35.7
     - 0
   * - Bank 3
     - 225.2
     - 179.2
     - 40.2
     - 0
   * - Bank 4
     - 200.7
     - 107.2
     - 40.0
     - 0
   * - Bank 5
     - 211.9
     - 196.6
     - 40.8
     - 0
   * - Bank 6
     - 205.4
     - 130.6
     - 58.0
     - 0
   * - Bank 7
     - 173.6
     - 168.0
     - 38.4
     - 0
   * - Bank 8
     - 275.8
     - 180.8
     - 17.4
     - 138
   * - Bank 9
     - 321.0
     - 168.0
     - 21.4
     - 0
   * - Bank 10
     - 268.3
     - 280.3
     - 21.6
     - 0
   * - Bank 11
     - 317.9
     - 168.0
     - 21.2
     - 0
   * - Bank 12
     - 306.4
     - 240.3
     - 17.6
     - 0
   * - Bank 13
     - 267.1
     - 167.5
     - 29.6
     - 0
   * - Bank 14
     - 290.6
     - 171.3
     - 16.3
     - 0
   * - Bank 15
     - 259.8
     - 97.3
     - 19.6
     - 0
   * - Basis 0
     - 342.2
     - 215.7
     - 36.5
     - 0
   * - Basis 1
     - 326.2
     - 253.5
     - 21.7
     - 11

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
     - 207.0
     - 31.4
   * - Bank 0
     - bank_req to SRAM
     - 
     - 471.4
     - 42.7
   * - Bank 0
     - SRAM to bank_rd
     - 
     - 456.0
     - 24.8
   * - Bank 0
     - bank_rd to ret
     - 0
     - 232.0
     - 97.0
   * - Bank 0
     - bank_rd to ret
     - 1
     - 182.0
     - 54.3
   * - Bank 0
     - bank_rd to ret
     - 2
     - 310.6
     - 77.4
   * - Bank 0
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 0
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 0
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 1
     - request reg to bank_req
     - 
     - 226.7
     - 15.7
   * - Bank 1
     - bank_req to SRAM
     - 
     - 508.8
     - 26.4
   * - Bank 1
     - SRAM to bank_rd
     - 
     - 479.4
     - 24.5
   * - Bank 1
     - bank_rd to ret
     - 0
     - 226.4
     - 95.5
   * - Bank 1
     - bank_rd to ret
     - 1
     - 176.2
     - 55.6
   * - Bank 1
     - bank_rd to ret
     - 2
     - 202.2
     - 81.1
   * - Bank 1
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 1
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 1
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 2
     - request reg to bank_req
     - 
     - 183.5
     - 24.5
   * - Bank 2
     - bank_req to SRAM
     - 
     - 458.5
     - 35.7
   * - Bank 2
     - SRAM to bank_rd
     - 
     - 457.3
     - 26.2
   * - Bank 2
     - bank_rd to ret
     - 0
     - 215.0
     - 85.6
   * - Bank 2
     - bank_rd to ret
     - 1
     - 248.8
     - 78.3
   * - Bank 2
     - bank_rd to ret
     - 2
     - 273.8
     - 68.6
   * - Bank 2
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 2
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 2
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 3
     - request reg to bank_req
     - 
     - 225.2
     - 29.2
   * - Bank 3
     - bank_req to SRAM
     - 
     - 485.7
     - 40.2
   * - Bank 3
     - SRAM to bank_rd
     - 
     - 457.7
     - 24.9
   * - Bank 3
     - bank_rd to ret
     - 0
     - 246.0
     - 80.7
   * - Bank 3
     - bank_rd to ret
     - 1
     - 179.2
     - 68.7
   * - Bank 3
     - bank_rd to ret
     - 2
     - 209.1
     - 65.7
   * - Bank 3
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 3
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 3
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 4
     - request reg to bank_req
     - 
     - 200.7
     - 37.3
   * - Bank 4
     - bank_req to SRAM
     - 
     - 486.7
     - 40.0
   * - Bank 4
     - SRAM to bank_rd
     - 
     - 429.4
     - 25.2
   * - Bank 4
     - bank_rd to ret
     - 0
     - 141.0
     - 73.2
   * - Bank 4
     - bank_rd to ret
     - 1
     - 162.0
     - 63.5
   * - Bank 4
     - bank_rd to ret
     - 2
     - 321.1
     - 41.8
   * - Bank 4
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 4
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 4
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 5
     - request reg to bank_req
     - 
     - 211.9
     - 37.0
   * - Bank 5
     - bank_req to SRAM
     - 
     - 485.3
     - 40.8
   * - Bank 5
     - SRAM to bank_rd
     - 
     - 434.1
     - 24.3
   * - Bank 5
     - bank_rd to ret
     - 0
     - 209.3
     - 67.5
   * - Bank 5
     - bank_rd to ret
     - 1
     - 254.4
     - 59.3
   * - Bank 5
     - bank_rd to ret
     - 2
     - 196.6
     - 42.5
   * - Bank 5
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 5
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 5
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 6
     - request reg to bank_req
     - 
     - 205.4
     - 36.7
   * - Bank 6
     - bank_req to SRAM
     - 
     - 440.0
     - 58.0
   * - Bank 6
     - SRAM to bank_rd
     - 
     - 441.6
     - 24.6
   * - Bank 6
     - bank_rd to ret
     - 0
     - 185.3
     - 69.3
   * - Bank 6
     - bank_rd to ret
     - 1
     - 130.6
     - 68.5
   * - Bank 6
     - bank_rd to ret
     - 2
     - 248.6
     - 52.1
   * - Bank 6
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 6
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 6
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 7
     - request reg to bank_req
     - 
     - 173.6
     - 27.3
   * - Bank 7
     - bank_req to SRAM
     - 
     - 484.6
     - 38.4
   * - Bank 7
     - SRAM to bank_rd
     - 
     - 446.5
     - 24.4
   * - Bank 7
     - bank_rd to ret
     - 0
     - 168.0
     - 92.8
   * - Bank 7
     - bank_rd to ret
     - 1
     - 202.6
     - 55.1
   * - Bank 7
     - bank_rd to ret
     - 2
     - 253.8
     - 81.5
   * - Bank 7
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 7
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 7
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 8
     - request reg to bank_req
     - 
     - 275.8
     - 20.4
   * - Bank 8
     - bank_req to SRAM
     - 
     - 506.9
     - 17.4
   * - Bank 8
     - SRAM to bank_rd
     - 
     - 384.2
     - 24.4
   * - Bank 8
     - bank_rd to ret
     - 0
     - 265.1
     - 60.9
   * - Bank 8
     - bank_rd to ret
     - 1
     - 180.8
     - 63.3
   * - Bank 8
     - bank_rd to ret
     - 2
     - 320.2
     - 61.3
   * - Bank 8
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 8
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 8
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 9
     - request reg to bank_req
     - 
     - 321.0
     - 37.2
   * - Bank 9
     - bank_req to SRAM
     - 
     - 515.4
     - 21.4
   * - Bank 9
     - SRAM to bank_rd
     - 
     - 447.4
     - 22.4
   * - Bank 9
     - bank_rd to ret
     - 0
     - 168.0
     - 82.1
   * - Bank 9
     - bank_rd to ret
     - 1
     - 291.5
     - 80.2
   * - Bank 9
     - bank_rd to ret
     - 2
     - 335.9
     - 72.8
   * - Bank 9
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 9
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 9
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 10
     - request reg to bank_req
     - 
     - 268.3
     - 28.2
   * - Bank 10
     - bank_req to SRAM
     - 
     - 548.8
     - 21.6
   * - Bank 10
     - SRAM to bank_rd
     - 
     - 543.9
     - 25.4
   * - Bank 10
     - bank_rd to ret
     - 0
     - 280.3
     - 69.4
   * - Bank 10
     - bank_rd to ret
     - 1
     - 340.5
     - 67.0
   * - Bank 10
     - bank_rd to ret
     - 2
     - 303.5
     - 58.1
   * - Bank 10
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 10
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 10
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 11
     - request reg to bank_req
     - 
     - 317.9
     - 37.5
   * - Bank 11
     - bank_req to SRAM
     - 
     - 539.4
     - 21.2
   * - Bank 11
     - SRAM to bank_rd
     - 
     - 442.4
     - 22.7
   * - Bank 11
     - bank_rd to ret
     - 0
     - 168.0
     - 86.5
   * - Bank 11
     - bank_rd to ret
     - 1
     - 268.7
     - 81.3
   * - Bank 11
     - bank_rd to ret
     - 2
     - 261.3
     - 76.1
   * - Bank 11
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 11
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 11
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 12
     - request reg to bank_req
     - 
     - 306.4
     - 25.6
   * - Bank 12
     - bank_req to SRAM
     - 
     - 548.6
     - 17.6
   * - Bank 12
     - SRAM to bank_rd
     - 
     - 439.3
     - 24.1
   * - Bank 12
     - bank_rd to ret
     - 0
     - 264.3
     - 90.5
   * - Bank 12
     - bank_rd to ret
     - 1
     - 280.7
     - 83.5
   * - Bank 12
     - bank_rd to ret
     - 2
     - 240.3
     - 76.8
   * - Bank 12
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 12
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 12
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 13
     - request reg to bank_req
     - 
     - 267.1
     - 36.5
   * - Bank 13
     - bank_req to SRAM
     - 
     - 541.7
     - 29.6
   * - Bank 13
     - SRAM to bank_rd
     - 
     - 442.7
     - 24.5
   * - Bank 13
     - bank_rd to ret
     - 0
     - 167.5
     - 95.6
   * - Bank 13
     - bank_rd to ret
     - 1
     - 230.9
     - 70.3
   * - Bank 13
     - bank_rd to ret
     - 2
     - 186.8
     - 82.3
   * - Bank 13
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 13
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 13
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 14
     - request reg to bank_req
     - 
     - 290.6
     - 25.8
   * - Bank 14
     - bank_req to SRAM
     - 
     - 561.5
     - 16.3
   * - Bank 14
     - SRAM to bank_rd
     - 
     - 437.2
     - 24.7
   * - Bank 14
     - bank_rd to ret
     - 0
     - 248.6
     - 105.2
   * - Bank 14
     - bank_rd to ret
     - 1
     - 171.3
     - 74.8
   * - Bank 14
     - bank_rd to ret
     - 2
     - 310.8
     - 95.3
   * - Bank 14
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 14
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 14
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Bank 15
     - request reg to bank_req
     - 
     - 259.8
     - 37.3
   * - Bank 15
     - bank_req to SRAM
     - 
     - 512.8
     - 19.6
   * - Bank 15
     - SRAM to bank_rd
     - 
     - 440.1
     - 22.3
   * - Bank 15
     - bank_rd to ret
     - 0
     - 97.3
     - 117.9
   * - Bank 15
     - bank_rd to ret
     - 1
     - 152.5
     - 91.9
   * - Bank 15
     - bank_rd to ret
     - 2
     - 274.1
     - 104.4
   * - Bank 15
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Bank 15
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Bank 15
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Basis 0
     - request reg to bank_req
     - 
     - 342.2
     - 23.8
   * - Basis 0
     - bank_req to SRAM
     - 
     - 422.2
     - 36.5
   * - Basis 0
     - SRAM to bank_rd
     - 
     - 480.7
     - 24.0
   * - Basis 0
     - bank_rd to ret
     - 0
     - 245.1
     - 62.7
   * - Basis 0
     - bank_rd to ret
     - 1
     - 215.7
     - 58.5
   * - Basis 0
     - bank_rd to ret
     - 2
     - 262.3
     - 57.4
   * - Basis 0
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Basis 0
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Basis 0
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
   * - Basis 1
     - request reg to bank_req
     - 
     - 326.2
     - 21.8
   * - Basis 1
     - bank_req to SRAM
     - 
     - 436.3
     - 21.7
   * - Basis 1
     - SRAM to bank_rd
     - 
     - 487.2
     - 24.4
   * - Basis 1
     - bank_rd to ret
     - 0
     - 253.5
     - 75.5
   * - Basis 1
     - bank_rd to ret
     - 1
     - 262.0
     - 78.6
   * - Basis 1
     - bank_rd to ret
     - 2
     - 307.4
     - 68.6
   * - Basis 1
     - ret to lane input reg
     - 0
     - 615.7
     - 17.5
   * - Basis 1
     - ret to lane input reg
     - 1
     - 638.0
     - 17.0
   * - Basis 1
     - ret to lane input reg
     - 2
     - 608.1
     - 15.8
