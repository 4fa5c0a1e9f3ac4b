Requirements trace
==================

walnut-rru is built as eight copies of the hardened remap-bank partition
(``rru_bank``) around a top (``rru_top``) that holds the request and return
crossbars, the migration hub, refresh, configuration and the 512-bit
pass-through. The tables below take each numbered requirement of the customer's
requirements, in its own numbering, and each exit criterion, and name the check
or run that shows it and the figure it gave.

Checks are named as they are run: a make target (``make flat-timing``), a check
of the sign-off command with its configuration (sign-off ``slack``, from
signoff/rru_top.toml), a bench test (``+test=workload``) or a record in runs/.

The figures are those of release 1.4, rru_top-13 with the partition run
rru_bank-09, whose final DEFs have the SHA-256 sums d7b33b5e (top) and c3df3e60
(partition). Both levels were laid out afresh from rtl/, which now holds release
1.3's channel mask and the open-row map that replaced the ACTIVATE's credit
after open rows hashed to one remap bank hung the unit (runs/open-rows.rst).
Each row names the run that its figure comes from:

- rru_bank-09, the partition's sign-off with ``--release`` in the development
  build (SIGNOFF PASS, 30 checks passed and four not applicable).
- rru_top-13, the top's sign-off with ``--release`` in the development build
  (SIGNOFF PASS, 32 checks passed, with ``faults`` 13 of 13 and ``record`` 20
  of 20, and two not applicable). Figures cited from runs/signoff.csv were
  recorded by earlier ``--record`` runs of the same layouts, and the release
  runs' ``record`` checks found each within its tolerance.
- The own checks on the same final DEFs in the development build: ``make
  check-rru_top``, ``port-budgets``, ``hold-gap``, ``flat-timing``,
  ``boundary-skew``, ``grant-loop``, ``risks``, ``unit-figures``,
  ``cell-kinds``, ``spares``, ``clock-spread``, ``xcheck``, the two scan-shift
  checks, ``review-cases`` and the self-tests. Each printed the checksum of the
  DEF it read, and those that need parasitics read the top's sign-off
  extraction. The clock note is that of ``make handoff`` in the same series.
- The bench, coverage and mutant figures: the ``bench``, ``coverage`` and
  ``mutants`` checks of rru_bank-09 and rru_top-13, on the RTL and bench of
  this tree.

These runs were started one by one, on the tree of 274c7a5, and the own checks
ran after the top's sign-off, with ``make handoff`` first. ``make signoff`` in a
clean clone of 7ce699b, which runs the same steps in order, then passed every
step on the same layouts, rebuilt there byte for byte (runs/release-1.4.txt).

Release 1.3 made the channel mask as an ECO on release 1.2's routed top
(rru_top_eco, commit 5a17b02). Its scripts run only at that commit, so the rows
about the ECO itself keep the figures of release 1.3's run, ``make signoff``
from a clean clone of 5a17b02 (runs/release-1.3.txt). Figures of earlier
releases are in the README and in runs/release-1.0.txt to release-1.3.txt.

Requirements
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 34 34

   * - No.
     - Requirement
     - Shown by
     - Figure (run)
   * - 1
     - Eight request ports with 40-bit data and valid/ready, and eight 12-bit
       retire ports
     - sign-off ``bench`` (every run of designs/rru_top.json), ``design``,
       ``gatesim``; ``make xcheck``
     - Every bench run passes on the RTL, and ``gatesim`` passes 24 of 24 on
       each level's netlist (rru_bank-09, rru_top-13). ``make xcheck`` passes
       on the RTL and the netlists of both levels, 408 edges each (own checks)
   * - 1
     - Each request hashed by channel, DRAM bank and row to one of eight remap
       banks through an 8 x 8 crossbar
     - ``+test=workload`` and ``+test=random`` against the reference model;
       sign-off ``goals`` (``bench_port_bank_pairs``)
     - 64 port-bank pairs seen and every ``xreq`` equal to the model's
       (rru_bank-09 and rru_top-13, runs/signoff.csv, and the workload run of
       ``make risks`` on rru_top-13)
   * - 1
     - Each bank holds its remap table, tracker and free list
     - ``+test=config``, ``+test=tracker_full``, ``+test=migration``,
       ``+test=parity``; sign-off ``coverage`` and ``mutants``; partition
       sign-off ``equiv`` and ``rtl``
     - Partition 371 of 371 lines and 167 of 167 branches, 30 of 30 mutants and
       19 of 20 control mutants (survivor 96, ``in_burst_ok``), ``equiv`` and
       ``rtl`` passed (rru_bank-09). Top 700 of 700 lines and 291 of 291
       branches, 30 of 30 mutants and 20 of 20 control mutants,
       number 94 set aside by rule (rru_top-13)
   * - 2
     - Partition about 22,000 cells plus three SRAMs
     - sign-off ``size`` (signoff/rru_bank.limits.toml); ``make unit-figures``
       (cells by part)
     - 16,756 cells at synthesis (rru_bank-09, 15,545 in 1.3). 20,776 placed, 94% of the estimate, and three SRAMs, two
       fakeram_256x64 and one fakeram7_64x256 (``unit-figures`` on rru_top-13
       with rru_bank-09)
   * - 2
     - Top about 18,000 cells of its own
     - sign-off ``size`` (signoff/rru_top.limits.toml); ``make unit-figures``
     - 24,963 cells at synthesis with the partitions as macros (rru_top-13,
       runs/signoff.csv). 41,576 placed, 231% of the estimate, with 675 spare
       cells, 3,767 hold buffers and 206 buffers from the budget ECO
       (``cell-kinds``). The unit has 207,784 against about 194,000 and 24
       SRAMs (``unit-figures``). The top's ``size`` check passed (rru_top-13)
   * - 2
     - Tracker depth 48 planned, 32 to 64 accepted
     - ``TRACKER_DEPTH`` in rtl/rru_pkg.sv, chosen in the plan (Credits and
       tracker); ``+test=tracker_full``
     - 64, with 70 credits a bank, which an ACTIVATE no longer takes.
       ``tracker_full`` passes at both levels (rru_bank-09, rru_top-13). The
       cost of the depth was not measured in 1.4. It is from rru_bank-01 on
       release 1.0's RTL, 15,428 cells at 64 and 12,850 at 48
   * - 3
     - Fixed latency of at most 9 cycles, the same for every port and bank
     - ``+test=workload`` (FIGURE and PAIR lines); sign-off ``goals``
       (``bench_latency_max_cycles``, ``latency_spread_cycles``); ``make
       risks``, runs/risk-round-trip.rst
     - 9 cycles on each of the 64 port-bank pairs, spread 0 (rru_top-13,
       runs/signoff.csv, and the PAIR lines of the workload run of ``make
       risks``). Every round-trip stage of ports 0 and 7 to all eight
       partitions is met, at least 83.6 ps setup at SS (port 7, port to S0)
       and 18.9 ps hold at FF (port 0 to u_bank1, S1 to S2) (``make risks`` on
       rru_top-13)
   * - 4
     - Pass-through of 512 bits north to south through one station of 512
       flops, 450 ps input and output delay
     - ``+test=passthrough`` (run as ``+test=passthrough,bank_copies`` after
       release 1.2); constraints/rru_top.func.sdc checked by sign-off
       ``sdc`` against signoff/rru_top.limits.toml; ``make flat-timing``;
       ``make risks``, runs/risk-pass-through.rst
     - Flat timing: ``pt_in`` setup +99.0 ps, hold +68.1 ps at SS and +29.5 ps
       at FF, ``pt_out`` setup +85.4 ps, hold +136.1 ps at SS and +83.0 ps at
       FF (rru_top-13). The pass-through paths of ``make risks`` have at least
       58.3 ps at SS and 42.1 ps at FF. The bench run and the ``sdc`` check
       pass at both levels. Every bit is traced from
       ``pt_in`` through the station to ``pt_out``, none missing (``make
       risks`` on rru_top-13)
   * - 5
     - 1.0 GHz: setup at SS (0.63 V, 100 C), hold at FF, both modes
     - sign-off ``slack``, ``corners``, ``clocks``, ``sdc`` at both levels
     - Partition +0.2 ps and +9.3 ps (rru_bank-09), top +24.5 ps and +10.1 ps
       (rru_top-13). ``corners``, ``clocks`` and ``sdc`` passed at both
       levels
   * - 5
     - Eight lookups a cycle
     - ``+test=workload``; sign-off ``goals`` (``bench_lookups_per_cycle``)
     - 8.000, uniform random banks 4.914 (rru_bank-09, rru_top-13,
       runs/signoff.csv)
   * - 5
     - SLVT at most 32% of cells
     - ``make check-rru_bank`` (scripts/slvt_share.py); ``make check-rru_top``
       (SLVT share at each level and over the unit)
     - Partition 4.0% of 20,776 cells, top 4.9% of 41,576, unit 4.2% of
       207,784 (``check-rru_top`` on the final DEFs of rru_top-13 and
       rru_bank-09)
   * - 5
     - Static IR drop within 0.75% in the partition and 2.25% at the top
     - sign-off ``ir`` with the limits files' ``ir_drop_pct``
     - Partition 0.35% on VDD and 0.36% on VSS (rru_bank-09), top 1.38% on VDD and 1.39% on VSS
       (rru_top-13)
   * - 5
     - Outline aspect 1.2:1 to 1.5:1
     - sign-off ``goals`` (``die_area_um2``)
     - Top 466.0 x 377.5 um, 1.23:1, 175,940 um2 (rru_top-13,
       runs/signoff.csv). The partition alone is 104.0 x 121.8 um, 1.17:1
       (rru_bank-09), see Open
   * - 5
     - Partition utilization 53%
     - ``make check-rru_bank`` (scripts/utilization.py, target 53); ``make
       check-rru_top`` (51 to 55%)
     - 54.14% of the core, 6,602 of 12,194 um2, within the 51 to 55% that the
       check allows (``check-rru_top`` on rru_bank-09's final DEF, 52.51% in
       1.3)
   * - 5
     - Power
     - sign-off ``power`` on the sign-off workload at SS; ``make
       unit-figures`` (power by part)
     - Partition 20.92 mW, of which logic 2.65, clock 0.81, SRAMs 8.47 from the
       kit Liberty and 9.0 assumed (rru_bank-09). Top 189.49 mW with the
       eight partitions (rru_top-13), 22.11 mW of its own (``unit-figures``)
   * - 6
     - Pins by edge: requests, retires and ``pt_out`` south, ``xreq``, refresh,
       ``pt_in`` and the migration bus north, clock, reset and scan west, each
       channel in its eighth
     - ``make check-rru_top`` (pins by edge and by eighth); pin table of ``make handoff``
       (each pin's edge, layer and centre)
     - Every signal pin on its planned edge, 952 south, 1,342 north and 35
       west, and all 968 channel pins in their channel's eighth
       (``check-rru_top`` on rru_top-13)
   * - 6
     - Two rows of four partitions, the north row R0 and the south row MX
     - ``make check-rru_top`` (partition rows and orientation); sign-off
       ``macros``
     - u_bank0 to u_bank3 west to east at N in the north row, u_bank4 to
       u_bank7 at FS in the south row (``check-rru_top`` on rru_top-13). The
       top's ``macros`` check passed (rru_top-13)
   * - 6
     - Plain channels at most 12 um
     - ``make check-rru_top`` (channels and bands)
     - Plain channels 9.996 um and sides 9.980 to 10.032 um, centre channel
       96.0 um, bands 14.0 and 24.0 um (``check-rru_top`` on rru_top-13)
   * - 6
     - Signal layers: M1 to M6 in the partition, M1 to M7 at the top, M8 and M9
       for power only
     - sign-off ``routing`` with ``top_layer`` of each limits file; ``make
       check-rru_top`` (wires); wires per layer at every cut in
       runs/risk-pass-through.rst
     - Top signals on M1 to M7 and only VDD and VSS above, partition signals on
       M1 to M6 (``check-rru_top`` on rru_top-13 and rru_bank-09). Sign-off
       ``routing`` found 0 violations and 0 shorts at both levels (rru_bank-09,
       rru_top-13). At most 63% of the free tracks of M5 to M7 are used at any
       cut, on M6 in the centre channel (``make risks`` on rru_top-13)
   * - 7
     - One abstract and one set of port budgets, good in all eight placements
     - ``make port-budgets`` (every boundary pin of each copy, both modes, SS
       and FF) against the partition's budgets by group (plan, Partition
       boundary); ``make handoff``
     - Met at every pin of the eight copies in both modes (rru_top-13). Setup
       at SS is worst +14.8 ps at ``u_bank2/scan_out[1]``, +25.4 ps on
       ``rst_n`` (u_bank7), which each partition now takes from a register of
       its own, and +42.5 ps on the lookup results against their 750 ps, and
       +584.6 ps in shift. Hold at FF is worst +14.0 ps at
       ``u_bank2/hold_key[18]``, after the budget ECO put 206 buffers on the
       top's side with the 15 ps margin it shares with the hold ECO. The
       hand-off is in the exit criteria
   * - 7
     - Flat timing across both levels
     - ``make flat-timing`` (scripts/flat_timing.tcl) with the skew at each
       partition boundary (``make boundary-skew``, every group held to the
       plan's 30 ps); the clock report (scripts/clock_report.tcl)
     - Least over both modes: setup +15.4 ps at SS, hold +33.7 ps at SS and
       +10.1 ps at FF. Boundary skew at most 20.1 ps at SS on the lookup
       results (45.4 ps in 1.3) and 15.9 ps at FF, and every group is within
       30 ps, so ``make boundary-skew`` passes. That run still held the
       lookup results to the 48 ps waiver, which the Makefile has since
       dropped. Clock at SS: top registers 450.2
       to 479.1 ps after ``clk``, mean 463.8 ps (clock note of ``make
       handoff``). All on rru_top-13 with the netlist of rru_bank-09
   * - 1.2
     - Spare cells in both levels' base layers, on the clock and in the scan
       chains, 1% to 2% of each level's placed cells
     - ``make spares`` (scripts/spare_cells.py) and ``make cell-kinds``
     - 23 groups (345 cells, 1.66%) in the partition and 45 (675 cells, 1.62%)
       at the top, all intact, every logic cell within 29.5 um and 49.5 um of a
       complete group (``make spares`` on rru_bank-09 and rru_top-13)
   * - 1.3
     - REFRESH with ``p[0]`` set writes a relaxed channel mask, and channel
       ``c`` refreshes its whole array at the standard rate while its bit is
       clear; made on release 1.2's routed top as an ECO that adds cells, with
       no start cell moved or removed, the clock tree and power grid kept and
       only the new and changed nets routed
     - ``+test=refresh_mask`` on rtl/ (run as ``+test=refresh,refresh_mask``),
       against the reference model on all eight channels; the seven mask
       faults of the top's sign-off; ``make review-cases``. At release 1.3 the
       ECO itself: the sign-off of rru_top_eco with ``frozen`` against release
       1.2's routed top, ``make eco-placement`` and the ECO route stage's
       compare
     - The mask is part of the RTL and was laid out with the rest. The bench
       run passes at both levels (rru_bank-09, rru_top-13) and the review case
       passes (own checks). The top's ``faults`` check finds the seven planted
       mask faults among its 13 (rru_top-13). The ECO is
       release 1.3's: ``make signoff`` from a clean clone of 5a17b02 signed off
       rru_top_eco with frozen 13 of 13 items, 317 cells added, none moved,
       removed or resized, and 434 nets rerouted (runs/release-1.3.txt,
       runs/refresh-mask-eco.rst)
   * - 1.4
     - Every accepted request leaves on ``xreq``, at worst after a stall, with
       any number of rows open
     - ``+test=open_rows`` (run as ``+test=tracker_full,open_rows``) against
       the reference model; the ``open_row_credits`` model (``make model``)
     - 256 rows open at once in bank 0 and every request on ``xreq`` within
       ``t0 + 8i + 18``, with a least margin of 0 edges. On the RTL of 3c0b967
       the run fails 442 times on ``request_leaves`` with at most 70 rows open
       (doc/verification.rst, runs/open-rows.rst). The run passes at both
       levels (rru_bank-09, rru_top-13). The model passes in 2,279 states and
       finds the old rule's deadlock when it is seeded (model/README.rst)

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Criterion
     - Shown by
     - Figure (run)
   * - Both levels signed off
     - ``signoff run signoff/rru_bank.toml`` and ``signoff/rru_top.toml`` with
       ``--release``, then the own checks. ``make signoff`` runs them in order
       and waives no step (``SIGNOFF_WAIVED`` and ``BOUNDARY_SKEW_WAIVER`` are
       empty)
     - rru_bank-09: SIGNOFF PASS with the release bars, DRC, LVS and routing
       clean, faults 9 of 9. rru_top-13: SIGNOFF PASS with the release
       bars, DRC, LVS and routing clean, faults 13 of 13. Both in the
       development build, and again by ``make signoff`` in a clean clone of
       7ce699b. Every own check and self-test passed on the same final DEFs. Release 1.3: ``make signoff`` from a clean clone of
       5a17b02 (runs/release-1.3.txt)
   * - The hand-off set
     - ``make handoff``, ``make handoff-compare`` and ``make
       handoff-selftest``; sign-off ``rebuilt`` against handoff/
     - The clock note of rru_top-13 asks for the neighbours to be clocked
       463.8 ps after ``clk`` at SS, 354.5 ps at TT and 293.7 ps at FF (449.9,
       343.9 and 285.2 ps in 1.3). The top's ``rebuilt`` check passed 18 of 18
       (rru_top-13). ``make handoff`` wrote every view and note, 189.5 mW in
       the power note; ``handoff-compare`` and ``handoff-selftest`` passed
   * - The risk analyses
     - ``make risks`` and ``make risks-selftest`` (tools/risks.mk);
       runs/risk-round-trip.rst, runs/risk-pass-through.rst,
       runs/risk-migration-bus.rst
     - All three pass on rru_top-13 with the parasitics of its sign-off run.
       Round trip at least 83.6 ps setup (SS) and 18.9 ps hold (FF),
       pass-through paths at least 58.3 ps (SS) and 42.1 ps (FF) with no cut
       over its tracks, migration bus at least 65.2 ps setup (SS) and 39.8 ps
       hold (FF) over both modes. ``risks-selftest`` passed
   * - The design review rows
     - doc/design_review.rst: rows 1 to 15 by their bench tests, R2-1 to R2-5
       by ``make review-cases``, ``make review-selftest`` and ``make
       grant-loop``, L1 by sign-off ``slack`` and ``+test=reset``, R3-1 to
       R3-7 and R5-1 to R5-7 by the checks that each row names. R4-1 to R4-5
       concern release 1.3's ECO and are shown at 5a17b02
     - Grant loop slack 123.5 ps or more at SS with at most 210 um of wire.
       Scan enable in shift mode at SS (R3-1): 3,102 buffers to 45,139 ends,
       slew 207.2 ps, setup +5,092 ps, hold +237.0 ps. ``check-rru_top``
       passes (R3-3), routing ends with 0 violations (R3-4), and the budgets
       per placement are as in requirement 7 (R3-5). The review cases pass,
       with ``refresh_mask`` among them, and ``review-selftest`` finds all five
       planted faults. The R5 rows' tests pass in both sign-offs' bench, the
       map's reset fault is found by the partition's sign-off, and the
       partition is at 54.14% of its core (R5-6). All on rru_top-13 and
       rru_bank-09

Open
----

- Timing that rests on the SRAMs' typical-only views (0.7 V, 25 C, derated 0.90
  and 1.10 by both levels' SDCs) and on the partition's abstract at the top is
  an estimate. Timing of the SRAM paths with the memory provider's corner views
  is open.
- The stall rule holds at one retire to a bank a cycle. With up to eight
  retires a cycle a bank can refuse a credit with fewer than
  ``TRACKER_DEPTH`` requests outstanding, where the requirement gives no such
  condition (doc/design_review.rst, R5-4).
- The drain counts an ACTIVATE as retired at its ``xreq``, its open row standing
  in until the PRECHARGE, so DONE can come before a late retire of that
  ACTIVATE. This reading of the requirement's commit rule is not confirmed
  (R5-7). The map keeps one bit per channel and DRAM bank, so another open row
  of ``R``'s pair in the same bank delays DONE until the decoder closes it.
- The partition's setup at SS is +0.2 ps, on ``mig_in_valid`` to the copy
  sequencer (rru_bank-09), and the top's hold at FF is +10.1 ps
  (rru_top-13). Both pass with little margin.
- Top clock insertion: 463.8 ps mean at SS (clock note) against an aim of about
  440 ps, and 449.9 ps in 1.3. The farthest partition pin is about 450 um of
  wire and four trunk stages from the clock pin.
- The top's own placed cells are 231% of the requirement's estimate of 18,000,
  and the unit is 7% over its estimate of about 194,000 (``unit-figures``).
- Partition utilization 54.14% against the requirement's 53%, inside the
  check's 51 to 55%. The outline is unchanged.
- One control mutant survives in the partition (``in_tag[5:1] == burst`` stuck
  at 1). No input that the interface note allows reaches it
  (doc/verification.rst).
- Sign-off adds the assumed SRAM power to the kit Liberty's own internal power,
  so the power and the drop are overestimates (8.47 mW a partition from
  Liberty).
- Outline aspect of the partition: 1.17:1 by itself. The plan (Floorplan) reads
  the 1.2:1 to 1.5:1 target as the unit's, which the top meets at 1.23:1. This
  reading is not confirmed against the requirement.
