.. ==========================================================================
.. bank_slack.rst  worst slack by bank, written by scripts/bank_slack.tcl
.. ==========================================================================

=============================
trakai_rla slack by bank
=============================

This table was written by ``scripts/bank_slack.tcl`` (``make signoff``) from the sign-off run r11 of commit ac3d2fe (release 2.1, ``clk`` at 869 ps) and copied here unchanged.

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
     - 260.9
     - 231.4
     - 50.9
     - 0
   * - Bank 1
     - 297.2
     - 195.7
     - 52.3
     - 0
   * - Bank 2
     - 252.3
     - 264.7
     - 46.0
     - 0
   * - Bank 3
     - 293.1
     - 263.6
     - 50.4
     - 0
   * - Bank 4
     - 261.0
     - 207.9
     - 49.6
     - 0
   * - Bank 5
     - 299.1
     - 195.3
     - 43.7
     - 0
   * - Bank 6
     - 298.5
     - 203.4
     - 50.9
     - 0
   * - Bank 7
     - 296.8
     - 184.4
     - 32.3
     - 0
   * - Bank 8
     - 151.3
     - 276.4
     - 35.2
     - 0
   * - Bank 9
     - 136.3
     - 236.5
     - 29.2
     - 0
   * - Bank 10
     - 145.4
     - 264.7
     - 24.5
     - 0
   * - Bank 11
     - 136.8
     - 262.3
     - 33.0
     - 0
   * - Bank 12
     - 136.3
     - 283.6
     - 50.3
     - 0
   * - Bank 13
     - 126.2
     - 211.7
     - 43.9
     - 0
   * - Bank 14
     - 135.1
     - 291.4
     - 44.0
     - 0
   * - Bank 15
     - 125.8
     - 266.4
     - 43.2
     - 0
   * - Basis 0
     - 258.4
     - 253.4
     - 23.3
     - 0
   * - Basis 1
     - 244.0
     - 193.1
     - 21.5
     - 0
