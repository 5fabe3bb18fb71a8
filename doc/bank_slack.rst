.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

========================
trakai_rla slack by bank
========================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``)
from the L's sign-off run r17 of commit 641723a (``clk`` at 869 ps) and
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
     - 216.9
     - 180.8
     - 37.4
     - 0
   * - Bank 1
     - 235.1
     - 182.5
     - 41.4
     - 0
   * - Bank 2
     - 195.6
     - 187.8
     - 40.2
     - 0
   * - Bank 3
     - 189.5
     - 149.8
     - 42.0
     - 0
   * - Bank 4
     - 231.8
     - 220.4
     - 45.5
     - 0
   * - Bank 5
     - 250.6
     - 186.9
     - 22.9
     - 0
   * - Bank 6
     - 246.5
     - 198.8
     - 29.7
     - 0
   * - Bank 7
     - 247.0
     - 189.9
     - 24.7
     - 0
   * - Bank 8
     - 177.0
     - 239.2
     - 18.2
     - 0
   * - Bank 9
     - 161.5
     - 287.6
     - 12.4
     - 45
   * - Bank 10
     - 177.5
     - 237.5
     - 11.3
     - 5
   * - Bank 11
     - 172.2
     - 230.4
     - 9.2
     - 18
   * - Bank 12
     - 165.2
     - 187.4
     - 33.9
     - 0
   * - Bank 13
     - 166.5
     - 226.2
     - 32.9
     - 0
   * - Bank 14
     - 164.1
     - 220.9
     - 29.3
     - 0
   * - Bank 15
     - 149.4
     - 198.3
     - 26.6
     - 0
   * - Basis 0
     - 261.4
     - 270.6
     - 10.2
     - 24
   * - Basis 1
     - 248.8
     - 241.2
     - 10.1
     - 18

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
     - 216.9
     - 17.9
   * - Bank 0
     - bank_req to SRAM
     - 
     - 488.4
     - 37.4
   * - Bank 0
     - SRAM to bank_rd
     - 
     - 515.4
     - 24.6
   * - Bank 0
     - bank_rd to ret
     - 0
     - 180.8
     - 65.0
   * - Bank 0
     - bank_rd to ret
     - 1
     - 186.9
     - 53.3
   * - Bank 0
     - bank_rd to ret
     - 2
     - 194.1
     - 72.7
   * - Bank 0
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 0
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 0
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 1
     - request reg to bank_req
     - 
     - 235.1
     - 18.4
   * - Bank 1
     - bank_req to SRAM
     - 
     - 487.3
     - 41.4
   * - Bank 1
     - SRAM to bank_rd
     - 
     - 543.0
     - 24.0
   * - Bank 1
     - bank_rd to ret
     - 0
     - 291.4
     - 67.6
   * - Bank 1
     - bank_rd to ret
     - 1
     - 224.2
     - 57.8
   * - Bank 1
     - bank_rd to ret
     - 2
     - 182.5
     - 84.5
   * - Bank 1
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 1
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 1
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 2
     - request reg to bank_req
     - 
     - 195.6
     - 19.6
   * - Bank 2
     - bank_req to SRAM
     - 
     - 464.0
     - 40.2
   * - Bank 2
     - SRAM to bank_rd
     - 
     - 576.7
     - 25.2
   * - Bank 2
     - bank_rd to ret
     - 0
     - 187.8
     - 48.9
   * - Bank 2
     - bank_rd to ret
     - 1
     - 278.7
     - 55.4
   * - Bank 2
     - bank_rd to ret
     - 2
     - 256.5
     - 48.0
   * - Bank 2
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 2
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 2
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 3
     - request reg to bank_req
     - 
     - 189.5
     - 21.3
   * - Bank 3
     - bank_req to SRAM
     - 
     - 486.0
     - 42.0
   * - Bank 3
     - SRAM to bank_rd
     - 
     - 552.3
     - 25.2
   * - Bank 3
     - bank_rd to ret
     - 0
     - 212.5
     - 55.0
   * - Bank 3
     - bank_rd to ret
     - 1
     - 149.8
     - 58.1
   * - Bank 3
     - bank_rd to ret
     - 2
     - 242.1
     - 48.0
   * - Bank 3
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 3
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 3
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 4
     - request reg to bank_req
     - 
     - 231.8
     - 34.4
   * - Bank 4
     - bank_req to SRAM
     - 
     - 471.8
     - 45.5
   * - Bank 4
     - SRAM to bank_rd
     - 
     - 541.7
     - 25.5
   * - Bank 4
     - bank_rd to ret
     - 0
     - 286.7
     - 85.8
   * - Bank 4
     - bank_rd to ret
     - 1
     - 228.8
     - 81.5
   * - Bank 4
     - bank_rd to ret
     - 2
     - 220.4
     - 76.7
   * - Bank 4
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 4
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 4
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 5
     - request reg to bank_req
     - 
     - 250.6
     - 24.4
   * - Bank 5
     - bank_req to SRAM
     - 
     - 544.1
     - 22.9
   * - Bank 5
     - SRAM to bank_rd
     - 
     - 537.7
     - 25.6
   * - Bank 5
     - bank_rd to ret
     - 0
     - 196.1
     - 83.8
   * - Bank 5
     - bank_rd to ret
     - 1
     - 186.9
     - 77.1
   * - Bank 5
     - bank_rd to ret
     - 2
     - 236.2
     - 74.4
   * - Bank 5
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 5
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 5
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 6
     - request reg to bank_req
     - 
     - 246.5
     - 30.8
   * - Bank 6
     - bank_req to SRAM
     - 
     - 509.9
     - 29.7
   * - Bank 6
     - SRAM to bank_rd
     - 
     - 542.1
     - 24.9
   * - Bank 6
     - bank_rd to ret
     - 0
     - 198.8
     - 73.1
   * - Bank 6
     - bank_rd to ret
     - 1
     - 202.3
     - 63.0
   * - Bank 6
     - bank_rd to ret
     - 2
     - 219.2
     - 64.4
   * - Bank 6
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 6
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 6
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 7
     - request reg to bank_req
     - 
     - 247.0
     - 22.1
   * - Bank 7
     - bank_req to SRAM
     - 
     - 544.6
     - 24.7
   * - Bank 7
     - SRAM to bank_rd
     - 
     - 539.9
     - 25.6
   * - Bank 7
     - bank_rd to ret
     - 0
     - 189.9
     - 57.7
   * - Bank 7
     - bank_rd to ret
     - 1
     - 190.0
     - 42.8
   * - Bank 7
     - bank_rd to ret
     - 2
     - 222.9
     - 65.9
   * - Bank 7
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 7
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 7
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 8
     - request reg to bank_req
     - 
     - 177.0
     - 29.1
   * - Bank 8
     - bank_req to SRAM
     - 
     - 527.7
     - 18.2
   * - Bank 8
     - SRAM to bank_rd
     - 
     - 413.7
     - 24.4
   * - Bank 8
     - bank_rd to ret
     - 0
     - 256.1
     - 65.8
   * - Bank 8
     - bank_rd to ret
     - 1
     - 275.0
     - 59.2
   * - Bank 8
     - bank_rd to ret
     - 2
     - 239.2
     - 66.6
   * - Bank 8
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 8
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 8
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 9
     - request reg to bank_req
     - 
     - 161.5
     - 33.2
   * - Bank 9
     - bank_req to SRAM
     - 
     - 531.4
     - 12.4
   * - Bank 9
     - SRAM to bank_rd
     - 
     - 483.8
     - 23.9
   * - Bank 9
     - bank_rd to ret
     - 0
     - 298.9
     - 60.6
   * - Bank 9
     - bank_rd to ret
     - 1
     - 287.6
     - 60.9
   * - Bank 9
     - bank_rd to ret
     - 2
     - 354.9
     - 62.2
   * - Bank 9
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 9
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 9
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 10
     - request reg to bank_req
     - 
     - 177.5
     - 31.1
   * - Bank 10
     - bank_req to SRAM
     - 
     - 540.0
     - 11.3
   * - Bank 10
     - SRAM to bank_rd
     - 
     - 414.8
     - 24.2
   * - Bank 10
     - bank_rd to ret
     - 0
     - 272.1
     - 62.8
   * - Bank 10
     - bank_rd to ret
     - 1
     - 299.2
     - 56.7
   * - Bank 10
     - bank_rd to ret
     - 2
     - 237.5
     - 66.0
   * - Bank 10
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 10
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 10
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 11
     - request reg to bank_req
     - 
     - 172.2
     - 27.0
   * - Bank 11
     - bank_req to SRAM
     - 
     - 527.8
     - 9.2
   * - Bank 11
     - SRAM to bank_rd
     - 
     - 420.5
     - 24.3
   * - Bank 11
     - bank_rd to ret
     - 0
     - 255.7
     - 64.2
   * - Bank 11
     - bank_rd to ret
     - 1
     - 282.2
     - 55.9
   * - Bank 11
     - bank_rd to ret
     - 2
     - 230.4
     - 74.0
   * - Bank 11
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 11
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 11
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 12
     - request reg to bank_req
     - 
     - 165.2
     - 17.8
   * - Bank 12
     - bank_req to SRAM
     - 
     - 478.2
     - 33.9
   * - Bank 12
     - SRAM to bank_rd
     - 
     - 403.2
     - 24.7
   * - Bank 12
     - bank_rd to ret
     - 0
     - 280.8
     - 57.9
   * - Bank 12
     - bank_rd to ret
     - 1
     - 187.4
     - 52.2
   * - Bank 12
     - bank_rd to ret
     - 2
     - 275.6
     - 58.3
   * - Bank 12
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 12
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 12
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 13
     - request reg to bank_req
     - 
     - 166.5
     - 24.8
   * - Bank 13
     - bank_req to SRAM
     - 
     - 447.3
     - 32.9
   * - Bank 13
     - SRAM to bank_rd
     - 
     - 406.9
     - 24.9
   * - Bank 13
     - bank_rd to ret
     - 0
     - 246.5
     - 61.0
   * - Bank 13
     - bank_rd to ret
     - 1
     - 226.2
     - 56.7
   * - Bank 13
     - bank_rd to ret
     - 2
     - 267.5
     - 64.2
   * - Bank 13
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 13
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 13
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 14
     - request reg to bank_req
     - 
     - 164.1
     - 25.4
   * - Bank 14
     - bank_req to SRAM
     - 
     - 466.6
     - 29.3
   * - Bank 14
     - SRAM to bank_rd
     - 
     - 404.1
     - 23.9
   * - Bank 14
     - bank_rd to ret
     - 0
     - 272.0
     - 51.0
   * - Bank 14
     - bank_rd to ret
     - 1
     - 220.9
     - 58.1
   * - Bank 14
     - bank_rd to ret
     - 2
     - 296.4
     - 55.9
   * - Bank 14
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 14
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 14
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Bank 15
     - request reg to bank_req
     - 
     - 149.4
     - 31.0
   * - Bank 15
     - bank_req to SRAM
     - 
     - 468.4
     - 26.6
   * - Bank 15
     - SRAM to bank_rd
     - 
     - 408.0
     - 24.8
   * - Bank 15
     - bank_rd to ret
     - 0
     - 239.1
     - 63.1
   * - Bank 15
     - bank_rd to ret
     - 1
     - 198.3
     - 57.1
   * - Bank 15
     - bank_rd to ret
     - 2
     - 243.8
     - 60.7
   * - Bank 15
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Bank 15
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Bank 15
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Basis 0
     - request reg to bank_req
     - 
     - 261.4
     - 18.7
   * - Basis 0
     - bank_req to SRAM
     - 
     - 279.3
     - 10.2
   * - Basis 0
     - SRAM to bank_rd
     - 
     - 484.2
     - 25.1
   * - Basis 0
     - bank_rd to ret
     - 0
     - 279.2
     - 56.3
   * - Basis 0
     - bank_rd to ret
     - 1
     - 332.0
     - 58.7
   * - Basis 0
     - bank_rd to ret
     - 2
     - 270.6
     - 50.8
   * - Basis 0
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Basis 0
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Basis 0
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
   * - Basis 1
     - request reg to bank_req
     - 
     - 248.8
     - 24.3
   * - Basis 1
     - bank_req to SRAM
     - 
     - 293.2
     - 10.1
   * - Basis 1
     - SRAM to bank_rd
     - 
     - 481.4
     - 24.3
   * - Basis 1
     - bank_rd to ret
     - 0
     - 241.2
     - 68.8
   * - Basis 1
     - bank_rd to ret
     - 1
     - 305.5
     - 60.8
   * - Basis 1
     - bank_rd to ret
     - 2
     - 245.0
     - 70.9
   * - Basis 1
     - ret to lane input reg
     - 0
     - 603.9
     - 20.1
   * - Basis 1
     - ret to lane input reg
     - 1
     - 626.7
     - 16.9
   * - Basis 1
     - ret to lane input reg
     - 2
     - 586.0
     - 18.9
