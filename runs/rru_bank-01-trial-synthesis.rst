rru_bank-01: trial synthesis and tracker depth
==============================================

The first synthesis of the full partition, at the slow corner with registers kept,
decided ``TRACKER_DEPTH``. The requirement plans 48 and accepts 32 to 64 after
trial synthesis, and estimates the partition at about 22,000 cells.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - Tracker entries
     - Cells
     - Registers
     - Area with SRAMs (um2)
   * - 48
     - 54
     - 12,850
     - 3,721
     - 5,130
   * - 64
     - 70
     - 15,428
     - 4,473
     - 5,582

Both counts are under the estimate. The tracker entries are clock-gated, so they
need no enable multiplexers, and each ASAP7 flip-flop maps to one cell. We set
``TRACKER_DEPTH`` to 64, the accepted depth nearest the estimate. Nothing was added
to reach a size. The synthesis used for the layout (rru_bank-02) gave 15,517
cells with 93 clock gates, of which 521 SLVT (3.4%).

The top's own logic came to 25,011 cells with the partitions as black boxes,
against an estimate of 18,000. Registers are about half of it: the 512
pass-through flops, eight port queues and the crossbar and return registers.
