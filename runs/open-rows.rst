Open rows and credits (rru_bank-09, rru_top-13)
===============================================

Rows that a decoder leaves open all hashed to one remap bank hung the unit.
Each bank has ``TRACKER_DEPTH + 6`` (70) credits, and every non-CONFIG request
took one at its grant. An ACTIVATE gave its credit back only with its retire,
which the decoder sends after the ``xreq`` of the PRECHARGE that closes the
row. With 70 rows open in one bank, the 71st ACTIVATE and every PRECHARGE
behind it waited for a credit that only those PRECHARGEs could return. A
quadrant can hold 256 open rows, one in each channel and DRAM bank, so no
tracker depth in the accepted range would have been enough.

Fix
---

An ACTIVATE now takes no credit and no tracker entry, and its retire is
ignored. The drain of a migration still has to know whether ``R`` is open, so
each bank keeps a map of 256 bits, one for each channel and DRAM bank, set at S6
by an executed ACTIVATE and cleared at S6 by an executed PRECHARGE
(rtl/rru_bank_tracker.sv, rru_bank_lookup.sv; doc/plan.rst, Credits and
tracker). The map's enables come from the slot's registers and not from the
response code: with the code, synthesis's estimate missed the clock by 184 ps
on the map's 256 enables.

Bench
-----

``open_rows``: after ENABLE every channel opens a row in each of its 32 DRAM
banks, all hashed to bank 0, and retires each ACTIVATE only after its
PRECHARGE's ``xreq``; then it closes them. Request ``i`` of a port must be on
``xreq`` by ``t0 + 8i + 18``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result of ``+test=open_rows``
   * - 3c0b967 (before the fix)
     - BENCH FAIL: at most 70 rows open; ``request_leaves`` failed 442 times
       (186 ACTIVATEs after the 70th and all 256 PRECHARGEs)
   * - this tree
     - BENCH PASS: 256 rows open at once, no request late

Excerpt of the run on 3c0b967::

  COVER open rows in bank 0: at most 70 open at once; 186 of 256 ACTIVATEs and 256 of 256 PRECHARGEs late
  CHECK request_leaves failed 442
  BENCH ERROR edge 554 [request_leaves] open#10 on port 0, number 8 of its port, due on xreq by 370, left at -1
  BENCH FAIL

The migration models were amended the same way, and a third model, one bank
with two credits and two DRAM banks of one channel, deadlocks under the old
rule (a seed that must be found) and passes under the new one (model/README.rst).

Layouts
-------

The fix and the channel mask, now in rtl/, were laid out afresh at both levels.
``make port-budgets`` on the routed top decided two more changes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Port budgets, setup at SS
     - Change taken
   * - first
     - FAIL: u_bank3/rst_n -42.0 ps, u_bank7/rst_n -32.3 ps, u_bank3/lkr_ch[1]
       -12.3 ps
     - the partitions take ``rst_n`` from a register of their own, since the
       mask's reset loads had joined their net
   * - second
     - FAIL: u_bank6/lkr_data[47] -2.1 ps (top side 722.1 of 720 ps)
     - the lookup results' budget goes from 720 to 750 ps; their registers
       drive the partition's pins directly
   * - third (rru_bank-09, rru_top-13)
     - see runs/release-1.4.txt
     -

On the first layout the partition came to 16,756 cells at synthesis (15,545
before) and 54.2% of its unchanged core, and sign-off's setup and hold at the
top were +19.8 ps and +13.7 ps. The boundary skew on the lookup results was
23.6 ps at SS on that layout, inside the plan's 30 ps for the first time.
Nothing else was tried.
