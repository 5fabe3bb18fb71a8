.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

=============================
trakai_rla slack by bank
=============================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``) from the sign-off run of commit 9c23a8e and copied here unchanged.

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
     - 368.3
     - 356.7
     - 38.8
     - 280
   * - Bank 1
     - 414.6
     - 399.1
     - 34.1
     - 141
   * - Bank 2
     - 407.1
     - 375.3
     - 40.3
     - 202
   * - Bank 3
     - 376.6
     - 297.8
     - 34.1
     - 141
   * - Bank 4
     - 412.3
     - 366.1
     - 30.2
     - 80
   * - Bank 5
     - 414.4
     - 238.3
     - 25.8
     - 72
   * - Bank 6
     - 409.6
     - 349.0
     - 31.0
     - 139
   * - Bank 7
     - 440.6
     - 292.0
     - 25.1
     - 70
   * - Bank 8
     - 305.6
     - 356.0
     - 19.2
     - 0
   * - Bank 9
     - 269.9
     - 360.8
     - 21.9
     - 0
   * - Bank 10
     - 301.3
     - 328.9
     - 20.4
     - 0
   * - Bank 11
     - 288.7
     - 343.4
     - 22.0
     - 0
   * - Bank 12
     - 318.7
     - 268.4
     - 29.4
     - 70
   * - Bank 13
     - 287.2
     - 281.1
     - 38.2
     - 140
   * - Bank 14
     - 326.1
     - 269.0
     - 30.1
     - 112
   * - Bank 15
     - 303.2
     - 259.9
     - 44.5
     - 213
   * - Basis 0
     - 368.7
     - 287.8
     - 13.3
     - 3
   * - Basis 1
     - 458.7
     - 275.5
     - 14.2
     - 2
