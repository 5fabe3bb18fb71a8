.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

=============================
trakai_rla slack by bank
=============================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``) from the sign-off run r05 of commit a67d2e4 and copied here unchanged.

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
     - 344.7
     - 347.9
     - 38.4
     - 0
   * - Bank 1
     - 358.7
     - 391.7
     - 41.3
     - 0
   * - Bank 2
     - 360.2
     - 361.6
     - 43.3
     - 0
   * - Bank 3
     - 359.0
     - 303.4
     - 40.7
     - 0
   * - Bank 4
     - 364.7
     - 371.6
     - 28.2
     - 0
   * - Bank 5
     - 384.1
     - 286.1
     - 29.8
     - 0
   * - Bank 6
     - 359.0
     - 331.2
     - 31.4
     - 0
   * - Bank 7
     - 385.2
     - 277.9
     - 30.0
     - 0
   * - Bank 8
     - 303.1
     - 355.7
     - 29.9
     - 0
   * - Bank 9
     - 261.4
     - 363.5
     - 27.9
     - 0
   * - Bank 10
     - 295.6
     - 354.9
     - 27.9
     - 0
   * - Bank 11
     - 255.6
     - 354.3
     - 28.0
     - 0
   * - Bank 12
     - 278.9
     - 267.4
     - 43.2
     - 0
   * - Bank 13
     - 270.4
     - 272.3
     - 42.9
     - 0
   * - Bank 14
     - 247.7
     - 269.2
     - 40.4
     - 0
   * - Bank 15
     - 255.0
     - 248.0
     - 39.1
     - 0
   * - Basis 0
     - 372.9
     - 310.2
     - 21.3
     - 14
   * - Basis 1
     - 381.5
     - 279.1
     - 26.4
     - 15
