.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

========================
trakai_rla slack by bank
========================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``)
from the L's sign-off run r16 of commit 1f81f93 (``clk`` at 869 ps) and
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
     - 219.8
     - 81.1
     - 50.7
     - 0
   * - Bank 1
     - 246.5
     - 153.4
     - 45.2
     - 0
   * - Bank 2
     - 204.4
     - 241.6
     - 49.2
     - 0
   * - Bank 3
     - 241.3
     - 149.9
     - 46.9
     - 0
   * - Bank 4
     - 233.5
     - 148.6
     - 41.7
     - 0
   * - Bank 5
     - 261.1
     - 142.7
     - 44.9
     - 0
   * - Bank 6
     - 277.0
     - 146.1
     - 42.0
     - 0
   * - Bank 7
     - 261.5
     - 159.8
     - 46.6
     - 0
   * - Bank 8
     - 227.3
     - 202.4
     - 27.4
     - 0
   * - Bank 9
     - 214.5
     - 142.8
     - 16.7
     - 0
   * - Bank 10
     - 176.3
     - 260.2
     - 26.3
     - 0
   * - Bank 11
     - 204.6
     - 176.9
     - 19.3
     - 0
   * - Bank 12
     - 167.0
     - 158.8
     - 45.8
     - 0
   * - Bank 13
     - 167.8
     - 129.0
     - 44.9
     - 0
   * - Bank 14
     - 166.9
     - 193.5
     - 48.6
     - 0
   * - Bank 15
     - 156.4
     - 167.2
     - 43.8
     - 0
   * - Basis 0
     - 262.0
     - 186.7
     - 22.8
     - 10
   * - Basis 1
     - 303.0
     - 165.8
     - 23.8
     - 0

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
     - 219.8
     - 28.1
   * - Bank 0
     - bank_req to SRAM
     - 
     - 449.4
     - 50.7
   * - Bank 0
     - SRAM to bank_rd
     - 
     - 542.8
     - 25.1
   * - Bank 0
     - bank_rd to ret
     - 0
     - 185.9
     - 73.2
   * - Bank 0
     - bank_rd to ret
     - 1
     - 185.5
     - 43.2
   * - Bank 0
     - bank_rd to ret
     - 2
     - 273.9
     - 63.8
   * - Bank 0
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 0
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 0
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 1
     - request reg to bank_req
     - 
     - 246.5
     - 17.2
   * - Bank 1
     - bank_req to SRAM
     - 
     - 475.1
     - 45.2
   * - Bank 1
     - SRAM to bank_rd
     - 
     - 531.5
     - 24.0
   * - Bank 1
     - bank_rd to ret
     - 0
     - 175.0
     - 79.8
   * - Bank 1
     - bank_rd to ret
     - 1
     - 184.4
     - 43.1
   * - Bank 1
     - bank_rd to ret
     - 2
     - 153.4
     - 70.5
   * - Bank 1
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 1
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 1
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 2
     - request reg to bank_req
     - 
     - 204.4
     - 21.9
   * - Bank 2
     - bank_req to SRAM
     - 
     - 469.0
     - 49.2
   * - Bank 2
     - SRAM to bank_rd
     - 
     - 540.2
     - 25.9
   * - Bank 2
     - bank_rd to ret
     - 0
     - 245.1
     - 71.3
   * - Bank 2
     - bank_rd to ret
     - 1
     - 298.8
     - 63.1
   * - Bank 2
     - bank_rd to ret
     - 2
     - 241.6
     - 62.2
   * - Bank 2
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 2
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 2
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 3
     - request reg to bank_req
     - 
     - 241.3
     - 21.0
   * - Bank 3
     - bank_req to SRAM
     - 
     - 464.2
     - 46.9
   * - Bank 3
     - SRAM to bank_rd
     - 
     - 539.1
     - 22.7
   * - Bank 3
     - bank_rd to ret
     - 0
     - 149.9
     - 69.4
   * - Bank 3
     - bank_rd to ret
     - 1
     - 157.8
     - 62.8
   * - Bank 3
     - bank_rd to ret
     - 2
     - 240.7
     - 62.7
   * - Bank 3
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 3
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 3
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 4
     - request reg to bank_req
     - 
     - 233.5
     - 28.0
   * - Bank 4
     - bank_req to SRAM
     - 
     - 463.3
     - 41.7
   * - Bank 4
     - SRAM to bank_rd
     - 
     - 537.2
     - 26.4
   * - Bank 4
     - bank_rd to ret
     - 0
     - 148.6
     - 42.2
   * - Bank 4
     - bank_rd to ret
     - 1
     - 206.4
     - 50.5
   * - Bank 4
     - bank_rd to ret
     - 2
     - 202.3
     - 39.9
   * - Bank 4
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 4
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 4
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 5
     - request reg to bank_req
     - 
     - 261.1
     - 30.6
   * - Bank 5
     - bank_req to SRAM
     - 
     - 453.4
     - 44.9
   * - Bank 5
     - SRAM to bank_rd
     - 
     - 538.7
     - 24.8
   * - Bank 5
     - bank_rd to ret
     - 0
     - 142.7
     - 41.6
   * - Bank 5
     - bank_rd to ret
     - 1
     - 254.0
     - 49.7
   * - Bank 5
     - bank_rd to ret
     - 2
     - 214.9
     - 41.1
   * - Bank 5
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 5
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 5
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 6
     - request reg to bank_req
     - 
     - 277.0
     - 24.3
   * - Bank 6
     - bank_req to SRAM
     - 
     - 458.0
     - 42.0
   * - Bank 6
     - SRAM to bank_rd
     - 
     - 533.4
     - 25.1
   * - Bank 6
     - bank_rd to ret
     - 0
     - 161.7
     - 37.0
   * - Bank 6
     - bank_rd to ret
     - 1
     - 228.8
     - 45.8
   * - Bank 6
     - bank_rd to ret
     - 2
     - 146.1
     - 35.8
   * - Bank 6
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 6
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 6
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 7
     - request reg to bank_req
     - 
     - 261.5
     - 29.0
   * - Bank 7
     - bank_req to SRAM
     - 
     - 434.2
     - 46.6
   * - Bank 7
     - SRAM to bank_rd
     - 
     - 538.5
     - 26.5
   * - Bank 7
     - bank_rd to ret
     - 0
     - 159.8
     - 75.2
   * - Bank 7
     - bank_rd to ret
     - 1
     - 219.3
     - 40.7
   * - Bank 7
     - bank_rd to ret
     - 2
     - 211.2
     - 65.9
   * - Bank 7
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 7
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 7
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 8
     - request reg to bank_req
     - 
     - 227.3
     - 18.8
   * - Bank 8
     - bank_req to SRAM
     - 
     - 501.6
     - 27.4
   * - Bank 8
     - SRAM to bank_rd
     - 
     - 540.6
     - 22.7
   * - Bank 8
     - bank_rd to ret
     - 0
     - 221.6
     - 70.2
   * - Bank 8
     - bank_rd to ret
     - 1
     - 202.4
     - 63.4
   * - Bank 8
     - bank_rd to ret
     - 2
     - 366.6
     - 69.4
   * - Bank 8
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 8
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 8
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 9
     - request reg to bank_req
     - 
     - 214.5
     - 23.6
   * - Bank 9
     - bank_req to SRAM
     - 
     - 543.1
     - 16.7
   * - Bank 9
     - SRAM to bank_rd
     - 
     - 579.9
     - 25.6
   * - Bank 9
     - bank_rd to ret
     - 0
     - 142.8
     - 64.0
   * - Bank 9
     - bank_rd to ret
     - 1
     - 212.9
     - 59.3
   * - Bank 9
     - bank_rd to ret
     - 2
     - 328.6
     - 59.1
   * - Bank 9
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 9
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 9
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 10
     - request reg to bank_req
     - 
     - 176.3
     - 28.1
   * - Bank 10
     - bank_req to SRAM
     - 
     - 521.4
     - 26.3
   * - Bank 10
     - SRAM to bank_rd
     - 
     - 534.8
     - 24.1
   * - Bank 10
     - bank_rd to ret
     - 0
     - 260.2
     - 57.4
   * - Bank 10
     - bank_rd to ret
     - 1
     - 338.3
     - 56.5
   * - Bank 10
     - bank_rd to ret
     - 2
     - 269.1
     - 60.1
   * - Bank 10
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 10
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 10
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 11
     - request reg to bank_req
     - 
     - 204.6
     - 36.4
   * - Bank 11
     - bank_req to SRAM
     - 
     - 472.9
     - 19.3
   * - Bank 11
     - SRAM to bank_rd
     - 
     - 575.2
     - 25.8
   * - Bank 11
     - bank_rd to ret
     - 0
     - 176.9
     - 67.8
   * - Bank 11
     - bank_rd to ret
     - 1
     - 267.7
     - 64.7
   * - Bank 11
     - bank_rd to ret
     - 2
     - 270.0
     - 67.8
   * - Bank 11
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 11
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 11
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 12
     - request reg to bank_req
     - 
     - 167.0
     - 27.5
   * - Bank 12
     - bank_req to SRAM
     - 
     - 458.4
     - 45.8
   * - Bank 12
     - SRAM to bank_rd
     - 
     - 531.2
     - 26.2
   * - Bank 12
     - bank_rd to ret
     - 0
     - 189.5
     - 77.9
   * - Bank 12
     - bank_rd to ret
     - 1
     - 219.8
     - 67.2
   * - Bank 12
     - bank_rd to ret
     - 2
     - 158.8
     - 64.0
   * - Bank 12
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 12
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 12
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 13
     - request reg to bank_req
     - 
     - 167.8
     - 17.4
   * - Bank 13
     - bank_req to SRAM
     - 
     - 438.9
     - 44.9
   * - Bank 13
     - SRAM to bank_rd
     - 
     - 541.3
     - 24.5
   * - Bank 13
     - bank_rd to ret
     - 0
     - 129.0
     - 79.2
   * - Bank 13
     - bank_rd to ret
     - 1
     - 136.4
     - 59.5
   * - Bank 13
     - bank_rd to ret
     - 2
     - 173.4
     - 69.9
   * - Bank 13
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 13
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 13
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 14
     - request reg to bank_req
     - 
     - 166.9
     - 20.3
   * - Bank 14
     - bank_req to SRAM
     - 
     - 461.6
     - 48.6
   * - Bank 14
     - SRAM to bank_rd
     - 
     - 502.3
     - 23.6
   * - Bank 14
     - bank_rd to ret
     - 0
     - 243.7
     - 83.4
   * - Bank 14
     - bank_rd to ret
     - 1
     - 193.5
     - 54.3
   * - Bank 14
     - bank_rd to ret
     - 2
     - 317.6
     - 73.0
   * - Bank 14
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 14
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 14
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Bank 15
     - request reg to bank_req
     - 
     - 156.4
     - 26.5
   * - Bank 15
     - bank_req to SRAM
     - 
     - 467.4
     - 43.8
   * - Bank 15
     - SRAM to bank_rd
     - 
     - 536.6
     - 26.2
   * - Bank 15
     - bank_rd to ret
     - 0
     - 167.2
     - 77.8
   * - Bank 15
     - bank_rd to ret
     - 1
     - 237.0
     - 54.6
   * - Bank 15
     - bank_rd to ret
     - 2
     - 271.4
     - 64.0
   * - Bank 15
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Bank 15
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Bank 15
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Basis 0
     - request reg to bank_req
     - 
     - 262.0
     - 30.1
   * - Basis 0
     - bank_req to SRAM
     - 
     - 421.8
     - 22.8
   * - Basis 0
     - SRAM to bank_rd
     - 
     - 572.8
     - 24.8
   * - Basis 0
     - bank_rd to ret
     - 0
     - 262.4
     - 63.3
   * - Basis 0
     - bank_rd to ret
     - 1
     - 291.3
     - 54.1
   * - Basis 0
     - bank_rd to ret
     - 2
     - 186.7
     - 60.5
   * - Basis 0
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Basis 0
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Basis 0
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
   * - Basis 1
     - request reg to bank_req
     - 
     - 303.0
     - 20.5
   * - Basis 1
     - bank_req to SRAM
     - 
     - 421.2
     - 23.8
   * - Basis 1
     - SRAM to bank_rd
     - 
     - 575.3
     - 24.2
   * - Basis 1
     - bank_rd to ret
     - 0
     - 165.8
     - 82.0
   * - Basis 1
     - bank_rd to ret
     - 1
     - 255.5
     - 74.9
   * - Basis 1
     - bank_rd to ret
     - 2
     - 211.3
     - 78.8
   * - Basis 1
     - ret to lane input reg
     - 0
     - 566.4
     - 20.8
   * - Basis 1
     - ret to lane input reg
     - 1
     - 622.1
     - 18.7
   * - Basis 1
     - ret to lane input reg
     - 2
     - 591.9
     - 16.8
