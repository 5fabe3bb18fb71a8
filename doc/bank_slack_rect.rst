.. ==========================================================================
.. bank_slack_rect.rst  derivative's slack by bank, from scripts/bank_slack.tcl
.. ==========================================================================

====================================
trakai_rla_rect slack by bank
====================================

These tables were written by ``scripts/bank_slack.tcl`` (own check
``check-bank-slack`` of ``make LEVEL=trakai_rla_rect signoff``) from the
derivative's sign-off run r15 (commit f16f852, ``clk`` at 869 ps) and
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
     - 230.5
     - 157.8
     - 30.9
     - 0
   * - Bank 1
     - 222.1
     - 136.9
     - 10.8
     - 33
   * - Bank 2
     - 239.9
     - 192.3
     - 32.1
     - 0
   * - Bank 3
     - 248.6
     - 110.7
     - 27.9
     - 0
   * - Bank 4
     - 233.3
     - 177.2
     - 27.9
     - 0
   * - Bank 5
     - 232.0
     - 121.7
     - 30.2
     - 0
   * - Bank 6
     - 218.6
     - 134.4
     - 26.6
     - 0
   * - Bank 7
     - 229.1
     - 177.4
     - 32.5
     - 0
   * - Bank 8
     - 99.3
     - 202.1
     - 11.7
     - 16
   * - Bank 9
     - 232.9
     - 208.0
     - 9.8
     - 42
   * - Bank 10
     - 138.5
     - 250.1
     - 12.5
     - 35
   * - Bank 11
     - 211.3
     - 169.9
     - 9.6
     - 51
   * - Bank 12
     - 232.6
     - 183.6
     - 12.8
     - 26
   * - Bank 13
     - 257.9
     - 181.1
     - 12.4
     - 35
   * - Bank 14
     - 264.3
     - 207.7
     - 9.3
     - 19
   * - Bank 15
     - 226.7
     - 154.2
     - 12.1
     - 130
   * - Basis 0
     - 118.3
     - 166.6
     - 21.0
     - 10
   * - Basis 1
     - 83.7
     - 155.1
     - 11.1
     - 51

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
     - 230.5
     - 20.7
   * - Bank 0
     - bank_req to SRAM
     - 
     - 509.9
     - 30.9
   * - Bank 0
     - SRAM to bank_rd
     - 
     - 513.7
     - 22.0
   * - Bank 0
     - bank_rd to ret
     - 0
     - 224.5
     - 74.7
   * - Bank 0
     - bank_rd to ret
     - 1
     - 157.8
     - 68.1
   * - Bank 0
     - bank_rd to ret
     - 2
     - 179.8
     - 91.8
   * - Bank 0
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 0
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 0
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 1
     - request reg to bank_req
     - 
     - 222.1
     - 24.6
   * - Bank 1
     - bank_req to SRAM
     - 
     - 560.9
     - 10.8
   * - Bank 1
     - SRAM to bank_rd
     - 
     - 522.1
     - 21.3
   * - Bank 1
     - bank_rd to ret
     - 0
     - 273.1
     - 83.3
   * - Bank 1
     - bank_rd to ret
     - 1
     - 156.3
     - 72.1
   * - Bank 1
     - bank_rd to ret
     - 2
     - 136.9
     - 97.4
   * - Bank 1
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 1
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 1
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 2
     - request reg to bank_req
     - 
     - 239.9
     - 21.4
   * - Bank 2
     - bank_req to SRAM
     - 
     - 468.9
     - 32.1
   * - Bank 2
     - SRAM to bank_rd
     - 
     - 522.2
     - 22.6
   * - Bank 2
     - bank_rd to ret
     - 0
     - 247.0
     - 63.7
   * - Bank 2
     - bank_rd to ret
     - 1
     - 192.3
     - 83.1
   * - Bank 2
     - bank_rd to ret
     - 2
     - 238.2
     - 62.3
   * - Bank 2
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 2
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 2
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 3
     - request reg to bank_req
     - 
     - 248.6
     - 24.9
   * - Bank 3
     - bank_req to SRAM
     - 
     - 514.6
     - 27.9
   * - Bank 3
     - SRAM to bank_rd
     - 
     - 514.9
     - 22.5
   * - Bank 3
     - bank_rd to ret
     - 0
     - 280.0
     - 59.3
   * - Bank 3
     - bank_rd to ret
     - 1
     - 110.7
     - 79.9
   * - Bank 3
     - bank_rd to ret
     - 2
     - 160.7
     - 60.0
   * - Bank 3
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 3
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 3
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 4
     - request reg to bank_req
     - 
     - 233.3
     - 36.3
   * - Bank 4
     - bank_req to SRAM
     - 
     - 471.4
     - 27.9
   * - Bank 4
     - SRAM to bank_rd
     - 
     - 461.9
     - 21.6
   * - Bank 4
     - bank_rd to ret
     - 0
     - 291.2
     - 47.6
   * - Bank 4
     - bank_rd to ret
     - 1
     - 259.4
     - 100.1
   * - Bank 4
     - bank_rd to ret
     - 2
     - 177.2
     - 94.5
   * - Bank 4
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 4
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 4
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 5
     - request reg to bank_req
     - 
     - 232.0
     - 28.4
   * - Bank 5
     - bank_req to SRAM
     - 
     - 516.1
     - 30.2
   * - Bank 5
     - SRAM to bank_rd
     - 
     - 456.4
     - 22.3
   * - Bank 5
     - bank_rd to ret
     - 0
     - 233.5
     - 64.7
   * - Bank 5
     - bank_rd to ret
     - 1
     - 121.7
     - 99.8
   * - Bank 5
     - bank_rd to ret
     - 2
     - 248.0
     - 90.0
   * - Bank 5
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 5
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 5
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 6
     - request reg to bank_req
     - 
     - 218.6
     - 23.3
   * - Bank 6
     - bank_req to SRAM
     - 
     - 505.0
     - 26.6
   * - Bank 6
     - SRAM to bank_rd
     - 
     - 460.6
     - 21.8
   * - Bank 6
     - bank_rd to ret
     - 0
     - 173.5
     - 67.0
   * - Bank 6
     - bank_rd to ret
     - 1
     - 134.4
     - 103.0
   * - Bank 6
     - bank_rd to ret
     - 2
     - 167.7
     - 100.5
   * - Bank 6
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 6
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 6
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 7
     - request reg to bank_req
     - 
     - 229.1
     - 21.3
   * - Bank 7
     - bank_req to SRAM
     - 
     - 482.6
     - 32.5
   * - Bank 7
     - SRAM to bank_rd
     - 
     - 468.1
     - 22.8
   * - Bank 7
     - bank_rd to ret
     - 0
     - 232.2
     - 82.9
   * - Bank 7
     - bank_rd to ret
     - 1
     - 177.4
     - 75.0
   * - Bank 7
     - bank_rd to ret
     - 2
     - 316.0
     - 92.4
   * - Bank 7
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 7
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 7
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 8
     - request reg to bank_req
     - 
     - 99.3
     - 25.4
   * - Bank 8
     - bank_req to SRAM
     - 
     - 598.3
     - 11.7
   * - Bank 8
     - SRAM to bank_rd
     - 
     - 521.5
     - 21.8
   * - Bank 8
     - bank_rd to ret
     - 0
     - 289.2
     - 49.9
   * - Bank 8
     - bank_rd to ret
     - 1
     - 202.1
     - 60.7
   * - Bank 8
     - bank_rd to ret
     - 2
     - 275.8
     - 39.7
   * - Bank 8
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 8
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 8
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 9
     - request reg to bank_req
     - 
     - 232.9
     - 28.2
   * - Bank 9
     - bank_req to SRAM
     - 
     - 571.3
     - 9.8
   * - Bank 9
     - SRAM to bank_rd
     - 
     - 363.1
     - 21.4
   * - Bank 9
     - bank_rd to ret
     - 0
     - 222.9
     - 76.3
   * - Bank 9
     - bank_rd to ret
     - 1
     - 208.0
     - 74.5
   * - Bank 9
     - bank_rd to ret
     - 2
     - 306.2
     - 70.1
   * - Bank 9
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 9
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 9
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 10
     - request reg to bank_req
     - 
     - 138.5
     - 26.8
   * - Bank 10
     - bank_req to SRAM
     - 
     - 589.2
     - 12.5
   * - Bank 10
     - SRAM to bank_rd
     - 
     - 514.6
     - 22.6
   * - Bank 10
     - bank_rd to ret
     - 0
     - 338.4
     - 55.3
   * - Bank 10
     - bank_rd to ret
     - 1
     - 250.1
     - 52.7
   * - Bank 10
     - bank_rd to ret
     - 2
     - 268.2
     - 65.0
   * - Bank 10
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 10
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 10
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 11
     - request reg to bank_req
     - 
     - 211.3
     - 27.8
   * - Bank 11
     - bank_req to SRAM
     - 
     - 590.6
     - 9.6
   * - Bank 11
     - SRAM to bank_rd
     - 
     - 361.5
     - 18.7
   * - Bank 11
     - bank_rd to ret
     - 0
     - 231.1
     - 68.0
   * - Bank 11
     - bank_rd to ret
     - 1
     - 169.9
     - 71.4
   * - Bank 11
     - bank_rd to ret
     - 2
     - 197.1
     - 73.5
   * - Bank 11
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 11
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 11
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 12
     - request reg to bank_req
     - 
     - 232.6
     - 37.1
   * - Bank 12
     - bank_req to SRAM
     - 
     - 588.4
     - 12.8
   * - Bank 12
     - SRAM to bank_rd
     - 
     - 380.6
     - 18.9
   * - Bank 12
     - bank_rd to ret
     - 0
     - 309.4
     - 68.1
   * - Bank 12
     - bank_rd to ret
     - 1
     - 183.6
     - 79.2
   * - Bank 12
     - bank_rd to ret
     - 2
     - 271.9
     - 55.1
   * - Bank 12
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 12
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 12
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 13
     - request reg to bank_req
     - 
     - 257.9
     - 26.6
   * - Bank 13
     - bank_req to SRAM
     - 
     - 552.1
     - 12.4
   * - Bank 13
     - SRAM to bank_rd
     - 
     - 367.5
     - 21.9
   * - Bank 13
     - bank_rd to ret
     - 0
     - 272.1
     - 55.7
   * - Bank 13
     - bank_rd to ret
     - 1
     - 181.1
     - 93.9
   * - Bank 13
     - bank_rd to ret
     - 2
     - 240.7
     - 89.1
   * - Bank 13
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 13
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 13
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 14
     - request reg to bank_req
     - 
     - 264.3
     - 24.9
   * - Bank 14
     - bank_req to SRAM
     - 
     - 595.0
     - 9.3
   * - Bank 14
     - SRAM to bank_rd
     - 
     - 409.8
     - 22.0
   * - Bank 14
     - bank_rd to ret
     - 0
     - 234.3
     - 64.2
   * - Bank 14
     - bank_rd to ret
     - 1
     - 218.8
     - 92.4
   * - Bank 14
     - bank_rd to ret
     - 2
     - 207.7
     - 92.8
   * - Bank 14
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 14
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 14
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Bank 15
     - request reg to bank_req
     - 
     - 226.7
     - 25.7
   * - Bank 15
     - bank_req to SRAM
     - 
     - 582.2
     - 12.1
   * - Bank 15
     - SRAM to bank_rd
     - 
     - 362.9
     - 21.7
   * - Bank 15
     - bank_rd to ret
     - 0
     - 267.7
     - 72.2
   * - Bank 15
     - bank_rd to ret
     - 1
     - 154.2
     - 102.2
   * - Bank 15
     - bank_rd to ret
     - 2
     - 190.4
     - 97.3
   * - Bank 15
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Bank 15
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Bank 15
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Basis 0
     - request reg to bank_req
     - 
     - 118.3
     - 18.1
   * - Basis 0
     - bank_req to SRAM
     - 
     - 426.9
     - 21.0
   * - Basis 0
     - SRAM to bank_rd
     - 
     - 547.3
     - 22.3
   * - Basis 0
     - bank_rd to ret
     - 0
     - 291.4
     - 65.9
   * - Basis 0
     - bank_rd to ret
     - 1
     - 227.4
     - 68.1
   * - Basis 0
     - bank_rd to ret
     - 2
     - 166.6
     - 62.7
   * - Basis 0
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Basis 0
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Basis 0
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
   * - Basis 1
     - request reg to bank_req
     - 
     - 83.7
     - 22.7
   * - Basis 1
     - bank_req to SRAM
     - 
     - 426.6
     - 11.1
   * - Basis 1
     - SRAM to bank_rd
     - 
     - 553.4
     - 21.8
   * - Basis 1
     - bank_rd to ret
     - 0
     - 196.5
     - 68.6
   * - Basis 1
     - bank_rd to ret
     - 1
     - 156.0
     - 74.7
   * - Basis 1
     - bank_rd to ret
     - 2
     - 155.1
     - 67.1
   * - Basis 1
     - ret to lane input reg
     - 0
     - 621.8
     - 15.8
   * - Basis 1
     - ret to lane input reg
     - 1
     - 617.1
     - 16.8
   * - Basis 1
     - ret to lane input reg
     - 2
     - 637.7
     - 17.0
