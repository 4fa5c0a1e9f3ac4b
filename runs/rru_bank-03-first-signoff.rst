rru_bank-03: first full sign-off of the partition
=================================================

The first full sign-off run of rru_bank, on the layout of rru_bank-02, took 18
minutes. Timing, layout, DRC, LVS, power and IR passed. Three checks failed.

::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": mig_in_tag[6], mig_in_tag[7], mig_in_tag[8]
  FAIL  mutants      1 of 2 items passed
        fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for rru_bank: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +59.6 / +155.0 / +210.9 ps
   * - hold slack, func, SS / TT / FF
     - +34.2 / +22.4 / +13.0 ps
   * - clock latency, skew, slew
     - 237 ps, 18.6 ps, 27.8 ps
   * - utilization of the core
     - 53.55%
   * - placed cells
     - 20,969
   * - power at the workload
     - 20.4 mW, of which 17.5 mW in the SRAMs
   * - IR drop
     - 0.36% (limit 0.75%)
   * - router violations, DRC
     - 0, 0
   * - lines, branches covered
     - 100%, 100%
   * - mutants caught
     - 63% over all modules, 85% in control logic

The three unread tag bits carry the source bank, which the hub decodes into each
bank's own ``mig_in_valid``. They are listed under ``[[allow]]`` with that reason.
The survivors are mostly in the tracker (retire match of one entry's channel and
tag bits, a stuck burst bit) and the free list, and each one needs a better test
in the bench. The SRAM power counts the kit's Liberty internal power as
well as the assumed 2.5 and 4 mW, so power and IR drop are an overestimate.
