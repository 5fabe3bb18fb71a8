.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

=============================
trakai_rla slack by bank
=============================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``) from the sign-off run r07 of commit c4a12bc (release 1.1) and copied here unchanged.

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
     - 400.1
     - 361.6
     - 39.1
     - 0
   * - Bank 1
     - 386.7
     - 402.0
     - 31.1
     - 0
   * - Bank 2
     - 382.7
     - 367.0
     - 41.7
     - 0
   * - Bank 3
     - 412.1
     - 295.4
     - 42.0
     - 0
   * - Bank 4
     - 400.2
     - 375.4
     - 33.6
     - 0
   * - Bank 5
     - 429.0
     - 229.8
     - 27.2
     - 0
   * - Bank 6
     - 409.9
     - 354.6
     - 32.2
     - 0
   * - Bank 7
     - 428.9
     - 282.7
     - 26.2
     - 0
   * - Bank 8
     - 340.4
     - 341.6
     - 22.2
     - 0
   * - Bank 9
     - 308.8
     - 362.8
     - 24.7
     - 0
   * - Bank 10
     - 344.2
     - 312.9
     - 22.7
     - 0
   * - Bank 11
     - 307.7
     - 343.8
     - 23.3
     - 0
   * - Bank 12
     - 298.8
     - 286.1
     - 32.1
     - 0
   * - Bank 13
     - 309.7
     - 277.7
     - 38.9
     - 0
   * - Bank 14
     - 296.2
     - 272.8
     - 27.9
     - 0
   * - Bank 15
     - 295.1
     - 263.2
     - 37.4
     - 0
   * - Basis 0
     - 379.7
     - 297.7
     - 18.8
     - 0
   * - Basis 1
     - 400.8
     - 290.9
     - 22.4
     - 5
