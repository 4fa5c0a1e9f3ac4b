Runs
====

One row per run that decided something. Times are in ps at SS unless marked,
hold at the fast corner. Overflow is the global router's, DRC the router's
violations after detailed routing. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - rru_bank-01
     - rru_bank
     - synthesis
     -
     -
     -
     -
     -
     - 15,428 cells at depth 64 (12,850 at 48)
   * - rru_bank-02
     - rru_bank
     - GDS, abstract
     - 0
     - 0
     - 0
     - 0
     - 0
     - core 12,194 um2, 53.55%
   * - rru_bank-03
     - rru_bank
     - full sign-off
     - +59.6
     - 0
     - +13.0
     -
     - 0
     - 20,969 placed cells
