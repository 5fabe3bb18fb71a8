.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

=============================
trakai_rla slack by bank
=============================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``) from the sign-off run r09 of commit d9f9ad2 (release 2.0, ``clk`` at 869 ps) and copied here unchanged.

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
     - 251.9
     - 202.7
     - 45.8
     - 0
   * - Bank 1
     - 271.6
     - 206.9
     - 44.4
     - 0
   * - Bank 2
     - 311.2
     - 207.3
     - 45.9
     - 0
   * - Bank 3
     - 312.5
     - 208.1
     - 24.0
     - 0
   * - Bank 4
     - 322.0
     - 219.0
     - 55.7
     - 0
   * - Bank 5
     - 347.9
     - 181.3
     - 25.3
     - 0
   * - Bank 6
     - 337.3
     - 205.6
     - 36.8
     - 0
   * - Bank 7
     - 348.6
     - 183.0
     - 36.4
     - 0
   * - Bank 8
     - 184.6
     - 181.8
     - 17.1
     - 0
   * - Bank 9
     - 149.3
     - 180.4
     - 34.3
     - 0
   * - Bank 10
     - 166.6
     - 214.9
     - 18.1
     - 0
   * - Bank 11
     - 141.6
     - 211.0
     - 37.0
     - 0
   * - Bank 12
     - 155.8
     - 189.8
     - 39.7
     - 0
   * - Bank 13
     - 115.6
     - 209.3
     - 45.8
     - 0
   * - Bank 14
     - 124.7
     - 223.2
     - 40.2
     - 0
   * - Bank 15
     - 137.0
     - 173.7
     - 42.0
     - 0
   * - Basis 0
     - 239.5
     - 278.4
     - 17.4
     - 0
   * - Basis 1
     - 266.0
     - 157.3
     - 22.7
     - 0
