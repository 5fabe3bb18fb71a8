.. ==========================================================================
.. bank_slack_rect.rst  derivative's slack by bank, from scripts/bank_slack.tcl
.. ==========================================================================

====================================
trakai_rla_rect slack by bank
====================================

These tables were written by ``scripts/bank_slack.tcl`` (own check
``check-bank-slack`` of ``make LEVEL=trakai_rla_rect signoff``) from the
sign-off run r14 of the derivative (layout of commit 937ba93, ``clk`` at
869 ps) and copied here unchanged. They hold the read latency of five
cycles at the derivative's layout (specification, sections 4.3 and 9.5):
every stage of the request and return paths of every bank and basis store
has non-negative SS setup and FF hold slack, the return rows per lane.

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
     - 277.3
     - 259.0
     - 25.8
     - 0
   * - Bank 1
     - 285.7
     - 231.5
     - 22.3
     - 0
   * - Bank 2
     - 285.6
     - 240.5
     - 34.5
     - 0
   * - Bank 3
     - 309.1
     - 254.8
     - 38.6
     - 0
   * - Bank 4
     - 273.0
     - 177.7
     - 41.7
     - 0
   * - Bank 5
     - 295.5
     - 196.4
     - 73.5
     - 0
   * - Bank 6
     - 291.8
     - 195.6
     - 56.1
     - 0
   * - Bank 7
     - 291.9
     - 161.6
     - 40.1
     - 0
   * - Bank 8
     - 220.5
     - 270.2
     - 22.0
     - 0
   * - Bank 9
     - 277.3
     - 241.9
     - 17.8
     - 0
   * - Bank 10
     - 289.8
     - 269.7
     - 22.6
     - 0
   * - Bank 11
     - 275.9
     - 274.4
     - 20.9
     - 0
   * - Bank 12
     - 276.7
     - 253.7
     - 40.4
     - 0
   * - Bank 13
     - 263.0
     - 168.4
     - 24.4
     - 0
   * - Bank 14
     - 274.3
     - 248.5
     - 36.3
     - 0
   * - Bank 15
     - 266.0
     - 233.0
     - 36.2
     - 0
   * - Basis 0
     - 280.9
     - 228.3
     - 24.1
     - 10
   * - Basis 1
     - 316.3
     - 182.6
     - 24.0
     - 10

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
     - 277.3
     - 20.9
   * - Bank 0
     - bank_req to SRAM
     - 
     - 518.5
     - 25.8
   * - Bank 0
     - SRAM to bank_rd
     - 
     - 524.4
     - 25.8
   * - Bank 0
     - bank_rd to ret
     - 0
     - 259.0
     - 87.0
   * - Bank 0
     - bank_rd to ret
     - 1
     - 290.2
     - 48.3
   * - Bank 0
     - bank_rd to ret
     - 2
     - 279.7
     - 47.4
   * - Bank 0
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 0
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 0
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 1
     - request reg to bank_req
     - 
     - 285.7
     - 22.5
   * - Bank 1
     - bank_req to SRAM
     - 
     - 547.0
     - 22.3
   * - Bank 1
     - SRAM to bank_rd
     - 
     - 440.8
     - 26.0
   * - Bank 1
     - bank_rd to ret
     - 0
     - 231.5
     - 87.3
   * - Bank 1
     - bank_rd to ret
     - 1
     - 269.8
     - 47.2
   * - Bank 1
     - bank_rd to ret
     - 2
     - 278.9
     - 47.4
   * - Bank 1
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 1
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 1
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 2
     - request reg to bank_req
     - 
     - 285.6
     - 21.9
   * - Bank 2
     - bank_req to SRAM
     - 
     - 475.4
     - 34.5
   * - Bank 2
     - SRAM to bank_rd
     - 
     - 525.7
     - 25.9
   * - Bank 2
     - bank_rd to ret
     - 0
     - 289.4
     - 67.2
   * - Bank 2
     - bank_rd to ret
     - 1
     - 318.0
     - 62.5
   * - Bank 2
     - bank_rd to ret
     - 2
     - 240.5
     - 64.8
   * - Bank 2
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 2
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 2
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 3
     - request reg to bank_req
     - 
     - 309.1
     - 19.2
   * - Bank 3
     - bank_req to SRAM
     - 
     - 483.6
     - 38.6
   * - Bank 3
     - SRAM to bank_rd
     - 
     - 526.0
     - 24.9
   * - Bank 3
     - bank_rd to ret
     - 0
     - 296.0
     - 63.3
   * - Bank 3
     - bank_rd to ret
     - 1
     - 336.5
     - 63.2
   * - Bank 3
     - bank_rd to ret
     - 2
     - 254.8
     - 64.5
   * - Bank 3
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 3
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 3
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 4
     - request reg to bank_req
     - 
     - 273.0
     - 20.8
   * - Bank 4
     - bank_req to SRAM
     - 
     - 454.6
     - 41.7
   * - Bank 4
     - SRAM to bank_rd
     - 
     - 527.6
     - 24.8
   * - Bank 4
     - bank_rd to ret
     - 0
     - 177.7
     - 62.7
   * - Bank 4
     - bank_rd to ret
     - 1
     - 202.4
     - 65.9
   * - Bank 4
     - bank_rd to ret
     - 2
     - 188.6
     - 81.0
   * - Bank 4
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 4
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 4
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 5
     - request reg to bank_req
     - 
     - 295.5
     - 30.7
   * - Bank 5
     - bank_req to SRAM
     - 
     - 396.8
     - 73.5
   * - Bank 5
     - SRAM to bank_rd
     - 
     - 520.9
     - 25.2
   * - Bank 5
     - bank_rd to ret
     - 0
     - 196.4
     - 56.4
   * - Bank 5
     - bank_rd to ret
     - 1
     - 229.4
     - 65.3
   * - Bank 5
     - bank_rd to ret
     - 2
     - 244.2
     - 80.0
   * - Bank 5
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 5
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 5
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 6
     - request reg to bank_req
     - 
     - 291.8
     - 26.1
   * - Bank 6
     - bank_req to SRAM
     - 
     - 418.4
     - 56.1
   * - Bank 6
     - SRAM to bank_rd
     - 
     - 527.0
     - 24.5
   * - Bank 6
     - bank_rd to ret
     - 0
     - 229.9
     - 53.7
   * - Bank 6
     - bank_rd to ret
     - 1
     - 229.6
     - 67.5
   * - Bank 6
     - bank_rd to ret
     - 2
     - 195.6
     - 85.5
   * - Bank 6
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 6
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 6
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 7
     - request reg to bank_req
     - 
     - 291.9
     - 25.9
   * - Bank 7
     - bank_req to SRAM
     - 
     - 466.3
     - 40.1
   * - Bank 7
     - SRAM to bank_rd
     - 
     - 519.1
     - 25.2
   * - Bank 7
     - bank_rd to ret
     - 0
     - 161.6
     - 81.7
   * - Bank 7
     - bank_rd to ret
     - 1
     - 222.9
     - 39.5
   * - Bank 7
     - bank_rd to ret
     - 2
     - 274.8
     - 39.9
   * - Bank 7
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 7
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 7
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 8
     - request reg to bank_req
     - 
     - 220.5
     - 23.4
   * - Bank 8
     - bank_req to SRAM
     - 
     - 543.8
     - 22.0
   * - Bank 8
     - SRAM to bank_rd
     - 
     - 522.4
     - 25.2
   * - Bank 8
     - bank_rd to ret
     - 0
     - 344.1
     - 50.4
   * - Bank 8
     - bank_rd to ret
     - 1
     - 295.4
     - 54.2
   * - Bank 8
     - bank_rd to ret
     - 2
     - 270.2
     - 46.1
   * - Bank 8
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 8
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 8
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 9
     - request reg to bank_req
     - 
     - 277.3
     - 25.8
   * - Bank 9
     - bank_req to SRAM
     - 
     - 537.8
     - 17.8
   * - Bank 9
     - SRAM to bank_rd
     - 
     - 511.9
     - 25.7
   * - Bank 9
     - bank_rd to ret
     - 0
     - 298.1
     - 40.6
   * - Bank 9
     - bank_rd to ret
     - 1
     - 347.8
     - 49.5
   * - Bank 9
     - bank_rd to ret
     - 2
     - 241.9
     - 50.8
   * - Bank 9
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 9
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 9
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 10
     - request reg to bank_req
     - 
     - 289.8
     - 21.1
   * - Bank 10
     - bank_req to SRAM
     - 
     - 518.7
     - 22.6
   * - Bank 10
     - SRAM to bank_rd
     - 
     - 513.7
     - 26.4
   * - Bank 10
     - bank_rd to ret
     - 0
     - 294.2
     - 62.6
   * - Bank 10
     - bank_rd to ret
     - 1
     - 341.2
     - 55.7
   * - Bank 10
     - bank_rd to ret
     - 2
     - 269.7
     - 43.7
   * - Bank 10
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 10
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 10
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 11
     - request reg to bank_req
     - 
     - 275.9
     - 24.6
   * - Bank 11
     - bank_req to SRAM
     - 
     - 510.0
     - 20.9
   * - Bank 11
     - SRAM to bank_rd
     - 
     - 515.9
     - 25.9
   * - Bank 11
     - bank_rd to ret
     - 0
     - 292.9
     - 59.9
   * - Bank 11
     - bank_rd to ret
     - 1
     - 354.2
     - 56.2
   * - Bank 11
     - bank_rd to ret
     - 2
     - 274.4
     - 44.9
   * - Bank 11
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 11
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 11
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 12
     - request reg to bank_req
     - 
     - 276.7
     - 24.5
   * - Bank 12
     - bank_req to SRAM
     - 
     - 473.3
     - 40.4
   * - Bank 12
     - SRAM to bank_rd
     - 
     - 504.4
     - 25.9
   * - Bank 12
     - bank_rd to ret
     - 0
     - 298.6
     - 80.1
   * - Bank 12
     - bank_rd to ret
     - 1
     - 298.1
     - 73.8
   * - Bank 12
     - bank_rd to ret
     - 2
     - 253.7
     - 80.7
   * - Bank 12
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 12
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 12
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 13
     - request reg to bank_req
     - 
     - 263.0
     - 27.4
   * - Bank 13
     - bank_req to SRAM
     - 
     - 474.7
     - 24.4
   * - Bank 13
     - SRAM to bank_rd
     - 
     - 510.6
     - 24.3
   * - Bank 13
     - bank_rd to ret
     - 0
     - 225.4
     - 84.7
   * - Bank 13
     - bank_rd to ret
     - 1
     - 309.0
     - 72.0
   * - Bank 13
     - bank_rd to ret
     - 2
     - 168.4
     - 86.8
   * - Bank 13
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 13
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 13
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 14
     - request reg to bank_req
     - 
     - 274.3
     - 18.5
   * - Bank 14
     - bank_req to SRAM
     - 
     - 470.6
     - 36.3
   * - Bank 14
     - SRAM to bank_rd
     - 
     - 518.7
     - 22.4
   * - Bank 14
     - bank_rd to ret
     - 0
     - 336.6
     - 87.9
   * - Bank 14
     - bank_rd to ret
     - 1
     - 329.4
     - 80.8
   * - Bank 14
     - bank_rd to ret
     - 2
     - 248.5
     - 80.6
   * - Bank 14
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 14
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 14
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Bank 15
     - request reg to bank_req
     - 
     - 266.0
     - 17.7
   * - Bank 15
     - bank_req to SRAM
     - 
     - 459.4
     - 36.2
   * - Bank 15
     - SRAM to bank_rd
     - 
     - 508.4
     - 24.3
   * - Bank 15
     - bank_rd to ret
     - 0
     - 282.7
     - 85.3
   * - Bank 15
     - bank_rd to ret
     - 1
     - 314.4
     - 82.4
   * - Bank 15
     - bank_rd to ret
     - 2
     - 233.0
     - 82.8
   * - Bank 15
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Bank 15
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Bank 15
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Basis 0
     - request reg to bank_req
     - 
     - 280.9
     - 17.8
   * - Basis 0
     - bank_req to SRAM
     - 
     - 432.5
     - 24.1
   * - Basis 0
     - SRAM to bank_rd
     - 
     - 589.8
     - 24.9
   * - Basis 0
     - bank_rd to ret
     - 0
     - 260.7
     - 55.1
   * - Basis 0
     - bank_rd to ret
     - 1
     - 260.9
     - 51.4
   * - Basis 0
     - bank_rd to ret
     - 2
     - 228.3
     - 49.7
   * - Basis 0
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Basis 0
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Basis 0
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
   * - Basis 1
     - request reg to bank_req
     - 
     - 316.3
     - 19.5
   * - Basis 1
     - bank_req to SRAM
     - 
     - 407.0
     - 24.0
   * - Basis 1
     - SRAM to bank_rd
     - 
     - 587.7
     - 25.6
   * - Basis 1
     - bank_rd to ret
     - 0
     - 182.6
     - 51.1
   * - Basis 1
     - bank_rd to ret
     - 1
     - 230.7
     - 55.5
   * - Basis 1
     - bank_rd to ret
     - 2
     - 201.1
     - 59.2
   * - Basis 1
     - ret to lane input reg
     - 0
     - 636.7
     - 17.0
   * - Basis 1
     - ret to lane input reg
     - 1
     - 600.2
     - 20.0
   * - Basis 1
     - ret to lane input reg
     - 2
     - 598.0
     - 17.8
