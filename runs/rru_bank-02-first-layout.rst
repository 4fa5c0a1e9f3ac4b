rru_bank-02: first layout to GDS
================================

The partition went from synthesis to GDS and its abstract in one pass, on the
floorplan of the plan with the core sized from the synthesized area.

The core came out smaller than the first plan: 3,011 um2 of cells after the scan
swap, (3,011 x 1.15 + 2,960) / 0.53 = 12,120 um2, for which we took a core of
101.952 x 119.61 um and an outline of 104.004 x 121.77 um. The pin edge keeps its
104 um, because the 561 pins need about 93 um at two-track spacing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - 0 (worst +59)
     - 0
     -
     - ideal clocks, 5% derates, 30 ps uncertainty
   * - clock tree
     - 0
     - 0
     - 0
     - latency 237 to 270 ps, skew 33 ps, 367 clock buffers, 2,531 hold buffers
   * - route
     - 0
     - 0
     - 0
     - 425 more hold buffers at global route, 0 router violations

The worst paths at placement were the tracker's retire match into ``trk_freed``
(+59 ps) and the migration sequencer's drain check (+63 ps), both inside the
partition. ``mig_grant`` reaches the sequencer's step register through about
270 ps of logic, which is the one input that is not registered at its pin, and
still has 109 ps to spare.

Two tool traps were met and are recorded in tools/: exact macro placement left
the SRAM pins off the routing tracks, which stopped the router, and a memory
halo wider than the tap cut-outs stopped the power grid.
