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
   * - rru_bank-04
     - rru_bank
     - full sign-off, recorded
     - +59.6
     - 0
     - +13.0
     -
     - 0
     - SIGNOFF PASS
   * - rru_top-01
     - rru_top
     - route, GDS, full sign-off
     - -41.6
     - -544.5
     - +14.1
     - 3,411
     - 7,063
     - die 466.0 x 335.5 um
   * - rru_top-02
     - rru_top
     - global route
     - -140.8
     - -1,794.3
     - +36.8
     - 479
     -
     - die 466.0 x 377.5 um
   * - rru_bank-05
     - rru_bank
     - rebuilt from a clean build folder, full sign-off before and after the
       top's RTL changes
     - +59.6
     - 0
     - +13.0
     -
     - 0
     - SIGNOFF PASS, final DEF identical to rru_bank-04; excerpt of the
       second run in rru_bank-05-signoff.txt
   * - rru_top-03 a to f
     - rru_top
     - six routed tops, sign-off timing only
     - -41.6 to +18.0
     -
     - +7.9 (f)
     - 576 (a)
     - 0
     - die 466.0 x 377.5 um
   * - rru_top-04
     - rru_top
     - full sign-off of run f
     - +18.0
     - 0
     - +7.9
     -
     - 0
     - FAIL: drop 2.82% on VSS, scan pins and lockups unlisted
   * - rru_top-05
     - rru_top
     - denser M8 and M9, sign-off timing and drop
     - +26.0
     - 0
     - +8.4
     -
     - 0
     - drop 1.36% VDD, 1.37% VSS
   * - rru_top-06
     - rru_top
     - full sign-off of rru_top-05, recorded
     - +26.0
     - 0
     - +8.4
     -
     - 0
     - SIGNOFF PASS; 191.97 mW; excerpt in rru_top-06-signoff.txt
   * - clean
     - both
     - ``make signoff`` from a clean clone of 3aa311e: both levels to GDS,
       both full sign-offs, reset-from-X, scan shift, flat timing, grant loop,
       review cases
     - +26.0
     - 0
     - +8.4
     -
     - 0
     - exit 0, SIGNOFF PASS at both levels, same DEFs; excerpt in
       clean-signoff.txt
   * - rru_bank-06
     - rru_bank
     - port budgets split by group, full sign-off, recorded
     - +11.8
     - 0
     - +9.6
     -
     - 0
     - SIGNOFF PASS; 20.28 mW; rru_top-07-closure.rst
   * - rru_top-07 a to i
     - rru_top
     - clock trunk, tap balancing, slew ECO; slack and electrical checks
     - +12.9 to +52.8
     - 0
     - -20.8 to +23.3
     - 0
     - 0
     - boundary skew 33.4 to 60.3 ps; rru_top-07-closure.rst
   * - rru_top-08
     - rru_top
     - route, GDS; sign-off checks recorded; own checks
     - +12.9
     - 0
     - +17.1
     - 0
     - 0
     - 185.5 mW; skew 40.9 ps; rru_top-07-closure.rst

   * - release candidate 4653540
     - both
     - ``make signoff`` from a clean clone of 4653540; own checks after it
     - +12.9
     - 0
     - +17.1
     - 0
     - 0
     - partition SIGNOFF PASS (release bars); top 30 checks passed, record
       failed on two unrecorded figures; same DEFs (its excerpt was replaced by
       the release's; the commit that held it is 2f98f9b)
   * - release candidate f30cca7
     - both
     - ``make signoff`` from a clean clone of f30cca7 (rru_top-08, rru_bank-06)
     - +12.9
     - 0
     - +17.1
     - 0
     - 0
     - SIGNOFF PASS at both levels (release bars, record included); port-budgets
       and boundary-skew failed, waived by name; release-candidate-f30cca7.txt
   * - rru_top-09
     - rru_top
     - rru_top-08 with the hold budget ECO after routing (8 buffers)
     - +12.9
     - 0
     - +17.1
     - 0
     - 0
     - SIGNOFF PASS, recorded (rru_top-09-signoff.txt); port budgets PASS
       (hold +11.6 ps); flat timing as rru_top-08; rru_top-07-closure.rst
   * - release-1.0
     - both
     - ``make signoff`` from a clean clone of 2f2d7b8 (rru_top-09, rru_bank-06)
     - +12.9
     - 0
     - +17.1
     - 0
     - 0
     - SIGNOFF PASS at both levels (release bars, record included); every own
       check and self-test passed but the waived boundary-skew; same DEFs;
       release-1.0.txt
   * - rru_bank-07
     - rru_bank
     - chains stitched by clock leaf after the tree; full sign-off, recorded
     - +8.5
     - 0
     - +12.1
     - 0
     - 0
     - SIGNOFF PASS; 977 hold buffers (was 2,714), 107 on SI pins (was 1,754);
       hold-recovery.rst
   * - rru_top-10
     - rru_top
     - chains by clock leaf, hold repaired on global routes (15 ps), hold ECO
       on the routed top (10 ps)
     - +8.0
     - 0
     - +8.3
     - 0
     - 0
     - sign-off with ``--record`` passed every check it ran but goals, which
       lacked the left-out bench's figures (rru_top-10-signoff.txt); 3,062
       hold buffers (was 16,191), 85 on SI pins (was 11,201);
       hold-recovery.rst
   * - release-1.1
     - both
     - ``make signoff`` from a clean clone of e93f693 (rru_top-10, rru_bank-07)
     - +8.0
     - 0
     - +8.3
     - 0
     - 0
     - SIGNOFF PASS at both levels (release bars, record included); every own
       check and self-test passed but the waived boundary-skew (31.8 ps); same
       DEFs; release-1.1.txt
   * - rru_bank-08
     - rru_bank
     - spare cells (22 groups, 330 cells); full sign-off with ``--release``
     - +12.2
     - 0
     - +9.0
     - 0
     - 0
     - SIGNOFF PASS; 52.51%; 934 hold buffers; spare-cells.rst
   * - rru_top-11
     - rru_top
     - spare cells (45 groups, 675 cells), hold ECO at 10 ps; ``--only``
       sign-off
     - +16.5
     - 0
     - -0.8
     - 0
     - 0
     - ``slack`` failed on one scan input of the return crossbar, 13.0 ps of
       extraction gap; spare-cells.rst
   * - rru_top-12
     - rru_top
     - hold ECO at 15 ps; ``--only`` sign-off with ``--record``
     - +12.5
     - 0
     - +4.2
     - 0
     - 0
     - every check run passed; 3,645 hold buffers; spare-cells.rst
   * - patch-1.3
     - rru_top
     - relaxed channel mask planned on rru_top-12's spares three ways; trial of
       the last on the routed top
     - -6,771.7
     -
     - +35.7 (SS)
     -
     -
     - not made: 101 and 11 pins short in the first two plans, timing and
       5.2 ns slews in the third (placement estimates); refresh-mask-patch.rst
   * - release-1.2
     - both
     - ``make signoff`` from a clean clone of 6d0c043 (rru_top-12, rru_bank-08)
     - +12.5
     - 0
     - +4.2
     - 0
     - 0
     - SIGNOFF PASS at both levels (release bars, record included); every own
       check and self-test passed but the waived boundary-skew (44.9 ps); same
       DEFs; release-1.2.txt
   * - eco-1.3
     - rru_top
     - relaxed channel mask as an ECO on rru_top-12 (``make eco-final``):
       170 planned cells and 147 repair buffers, 8 spare flip-flops, 434 nets
       routed again with every other wire held; sign-off with ``--record``
     - +11.0
     - 0
     - +4.2
     - 0
     - 0
     - SIGNOFF PASS (32 checks, record written); frozen 10 of 10, goals 11 of
       11, faults 7 of 7; every own check passed but the waived boundary-skew
       (45.4 ps); final DEF 69891856; refresh-mask-eco.rst
   * - release-1.3
     - both
     - ``make signoff`` from a clean clone of 5a17b02 (rru_top_eco on
       rru_top-12, rru_bank-08)
     - +11.0
     - 0
     - +4.2
     - 0
     - 0
     - SIGNOFF PASS at both levels (release bars, record included), frozen 13
       of 13, goals 11 of 11; every own check and self-test passed but the
       waived boundary-skew (45.4 ps); ECO DEF 69891856 as in the development
       build; release-1.3.txt
   * - rru_bank-09
     - rru_bank
     - GDS, abstract, full sign-off with ``--release``; the open-row map and
       the channel mask in the RTL, lookup results at 750 ps
     - +0.2
     - 0
     - +9.3
     - 0
     - 0
     - SIGNOFF PASS (30 checks, record and faults 9 of 9 included); 16,756
       cells at synthesis, 54.14% of the core; final DEF c3df3e60;
       open-rows.rst, release-1.4.txt
   * - rru_top-13
     - rru_top
     - GDS after two layouts that missed port budgets and two setup ECO
       settings (open-rows.rst); full sign-off with ``--release``
     - +24.5
     - 0
     - +10.1
     - 0
     - 0
     - SIGNOFF PASS with ``--release`` (32 checks, faults 13 of 13 and record
       20 of 20 included; 2 h 20 min, the exceptions audit 2 h of it); make
       handoff, every own check and self-test passed; final DEF d7b33b5e, the
       same in a clean clone, where make signoff passed too; open-rows.rst,
       release-1.4.txt
   * - rru_bank-10
     - rru_bank
     - GDS, abstract after a setup ECO on the routed database, full sign-off
       with ``--release``; credit pool and tracker of 105
     - +6.0
     - 0
     - +6.2
     - 0
     - 0
     - SIGNOFF PASS (30 checks, record 19 of 19 and faults 9 of 9 included);
       22,769 cells at synthesis, 65.19% of the core against the requirement's
       53%; -2.0 ps at SS before the ECO; final DEF 840d5067;
       retire-burst.rst, release-1.5.txt
   * - rru_top-14
     - rru_top
     - GDS on rru_bank-10's views; full sign-off with ``--release``
     - +34.2
     - 0
     - +13.8
     - 0
     - 0
     - SIGNOFF PASS with ``--release`` (32 checks, faults 14 of 14 and record
       20 of 20 included; 2 h 16 min); boundary skew 35.6 ps and 30.1 ps at SS
       at u_bank7, waived; make handoff, every own check and self-test passed;
       final DEF 46245a81; retire-burst.rst, release-1.5.txt

Records of checks on layouts above, with no layout of their own: ci.txt (CI in a
fresh clone on 0b04ff8) and pending-list.txt (the own checks and self-tests of
``make signoff`` and the partition's sign-off with ``--release`` on release 1.5's
final DEFs, on the tree of c643b23, with the two misses standing in
signoff/pending), and clean-signoff-9106a29.txt (make signoff from a clean clone
of 9106a29, on the same layouts, ending OPEN with the three listed misses).
