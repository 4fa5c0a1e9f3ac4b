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

The figures are those of release 1.5, rru_top-14 with the partition run
rru_bank-10, whose final DEFs have the SHA-256 sums 46245a81 (top) and 840d5067
(partition). Both levels were laid out afresh from rtl/, in which each bank's
credit pool and tracker now have ``TRACKER_DEPTH + 1 + 8 x 5`` (105) entries,
so that the stall rule holds at any retire rate (runs/retire-burst.rst). The
RTL still holds release 1.3's channel mask and release 1.4's open-row map
(runs/open-rows.rst). Each row names the run that its figure comes from:

- rru_bank-10, the partition's sign-off with ``--release`` in the development
  build (SIGNOFF PASS, 30 checks passed and four not applicable).
- rru_top-14, the top's sign-off with ``--release`` in the development build
  (SIGNOFF PASS, 32 checks passed, with ``faults`` 14 of 14 and ``record`` 20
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
  ``mutants`` checks of rru_bank-10 and rru_top-14, on the RTL and bench of
  their trees.

The partition's sign-off ran on the tree of 7bad865 with the records that
0b04ff8 commits, and the top's on the tree of 0b04ff8 (runs/release-1.5.txt).
No ``make signoff`` from a clean clone was run for 1.5. CI on 0b04ff8 passed 19
of 19 steps in a fresh clone and rebuilt the partition and the top's clock tree
byte for byte (runs/ci.txt). Release 1.4's figures are in runs/release-1.4.txt.

Release 1.3 made the channel mask as an ECO on release 1.2's routed top
(rru_top_eco, commit 5a17b02). Its scripts run only at that commit, so the rows
about the ECO itself keep the figures of release 1.3's run, ``make signoff``
from a clean clone of 5a17b02 (runs/release-1.3.txt). Figures of earlier
releases are in the README and in runs/release-1.0.txt to release-1.4.txt.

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
       each level's netlist (rru_bank-10, rru_top-14). ``make xcheck`` passes
       on the RTL and the netlists of both levels, 408 edges each (own checks)
   * - 1
     - Each request hashed by channel, DRAM bank and row to one of eight remap
       banks through an 8 x 8 crossbar
     - ``+test=workload`` and ``+test=random`` against the reference model;
       sign-off ``goals`` (``bench_port_bank_pairs``)
     - 64 port-bank pairs seen and every ``xreq`` equal to the model's
       (rru_bank-10 and rru_top-14, runs/signoff.csv, and the workload run of
       ``make risks`` on rru_top-14)
   * - 1
     - Each bank holds its remap table, tracker and free list
     - ``+test=config``, ``+test=tracker_full``, ``+test=migration``,
       ``+test=parity``; sign-off ``coverage`` and ``mutants``; partition
       sign-off ``equiv`` and ``rtl``
     - Partition 371 of 371 lines and 167 of 167 branches, 30 of 30 mutants and
       19 of 20 control mutants (survivor 96, ``in_burst_ok``), ``equiv`` and
       ``rtl`` passed (rru_bank-10). Top 700 of 700 lines and 291 of 291
       branches, 29 of 30 mutants and 19 of 20 control mutants (rru_top-14).
       The two survivors are number 29, bit 1 of ``entry_ch[i] &
       query_ch_onehot`` inverted in u_bank1 (rtl/rru_bank_tracker.sv:200), and
       number 94, ``step == STEP_LOAD`` stuck at 0 in the ``buffer_ce`` of
       u_bank3 (rtl/rru_bank_migseq.sv:256). With the bench test
       ``query_entries`` added (f9924fb), the same checks run again with
       ``--only`` caught 29 (30 of 30) and set 94 aside by the sign-off's rule
       for a RAM's idle pins (control 20 of 20), with the same coverage
       (doc/verification.rst)
   * - 2
     - Partition about 22,000 cells plus three SRAMs
     - sign-off ``size`` (signoff/rru_bank.limits.toml); ``make unit-figures``
       (cells by part)
     - 22,769 cells at synthesis (rru_bank-10, 16,756 in 1.4). 28,733 placed,
       131% of the estimate, and three SRAMs, two fakeram_256x64 and one
       fakeram7_64x256 (``unit-figures`` on rru_top-14 with rru_bank-10). See
       Open
   * - 2
     - Top about 18,000 cells of its own
     - sign-off ``size`` (signoff/rru_top.limits.toml); ``make unit-figures``
     - 24,512 cells at synthesis with the partitions as macros (rru_top-14,
       runs/signoff.csv). 41,905 placed, 233% of the estimate, with 690 spare
       cells, 4,019 hold buffers and 137 ECO cells (``cell-kinds``). The unit
       has 271,769 against about 194,000 and 24 SRAMs (``unit-figures``). The
       top's ``size`` check passed (rru_top-14)
   * - 2
     - Tracker depth 48 planned, 32 to 64 accepted
     - ``TRACKER_DEPTH`` in rtl/rru_pkg.sv, chosen in the plan (Credits and
       tracker); ``+test=tracker_full``, ``+test=retire_burst``
     - 64, with 105 credits a bank, which an ACTIVATE does not take. The stall
       rule now holds at any retire rate (``retire_burst``, the model's
       ``stall_rule`` check). ``tracker_full`` passes at both levels
       (rru_bank-10, rru_top-14). Depth 64 was kept, and the partition has
       22,769 cells at synthesis (rru_bank-10). No layout at a smaller depth was
       made for 1.5, and the choice against utilization is R6-1 of
       doc/design_review.rst
   * - 3
     - Fixed latency of at most 9 cycles, the same for every port and bank
     - ``+test=workload`` (FIGURE and PAIR lines); sign-off ``goals``
       (``bench_latency_max_cycles``, ``latency_spread_cycles``); ``make
       risks``, runs/risk-round-trip.rst
     - 9 cycles on each of the 64 port-bank pairs, spread 0 (rru_top-14,
       runs/signoff.csv, and the PAIR lines of the workload run of ``make
       risks``). Every round-trip stage of ports 0 and 7 to all eight
       partitions is met, at least 40.7 ps setup at SS (port 0, port to S0)
       and 17.5 ps hold at FF (port 7 to u_bank3, S1 to S2) (``make risks`` on
       rru_top-14)
   * - 4
     - Pass-through of 512 bits north to south through one station of 512
       flops, 450 ps input and output delay
     - ``+test=passthrough`` (run as ``+test=passthrough,bank_copies`` after
       release 1.2); constraints/rru_top.func.sdc checked by sign-off
       ``sdc`` against signoff/rru_top.limits.toml; ``make flat-timing``;
       ``make risks``, runs/risk-pass-through.rst
     - Flat timing: ``pt_in`` setup +83.8 ps, hold +77.8 ps at SS and +33.9 ps
       at FF, ``pt_out`` setup +80.1 ps, hold +116.0 ps at SS and +74.0 ps at
       FF (rru_top-14). The pass-through paths of ``make risks`` have at least
       77.5 ps at SS and 31.0 ps at FF. The bench run and the ``sdc`` check
       pass at both levels. Every bit is traced from ``pt_in`` through the
       station to ``pt_out``, none missing (``make risks`` on rru_top-14)
   * - 5
     - 1.0 GHz: setup at SS (0.63 V, 100 C), hold at FF, both modes
     - sign-off ``slack``, ``corners``, ``clocks``, ``sdc`` at both levels
     - Partition +6.0 ps and +6.2 ps (rru_bank-10), top +34.2 ps and +13.8 ps
       (rru_top-14). ``corners``, ``clocks`` and ``sdc`` passed at both
       levels
   * - 5
     - Eight lookups a cycle
     - ``+test=workload``; sign-off ``goals`` (``bench_lookups_per_cycle``)
     - 8.000, uniform random banks 4.914 (rru_bank-10, rru_top-14,
       runs/signoff.csv)
   * - 5
     - SLVT at most 32% of cells
     - ``make check-rru_bank`` (scripts/slvt_share.py); ``make check-rru_top``
       (SLVT share at each level and over the unit)
     - Partition 7.4% of 28,733 cells, top 8.5% of 41,905, unit 7.6% of
       271,769 (``check-rru_top`` on the final DEFs of rru_top-14 and
       rru_bank-10)
   * - 5
     - Static IR drop within 0.75% in the partition and 2.25% at the top
     - sign-off ``ir`` with the limits files' ``ir_drop_pct``
     - Partition 0.38% on VDD and 0.36% on VSS (rru_bank-10), top 1.44% on VDD
       and 1.45% on VSS (rru_top-14)
   * - 5
     - Outline aspect 1.2:1 to 1.5:1
     - sign-off ``goals`` (``die_area_um2``)
     - Top 466.0 x 377.5 um, 1.23:1, 175,940 um2, unchanged (rru_top-14,
       runs/signoff.csv). The partition alone is 104.0 x 121.8 um, 1.17:1
       (rru_bank-10), see Open
   * - 5
     - Partition utilization 53%
     - ``make check-rru_bank`` (scripts/utilization.py, target 53); ``make
       check-rru_top`` (51 to 55%); signoff/pending
     - 65.19% of the core, 7,949 of 12,194 um2 (rru_bank-10, 54.14% in 1.4),
       which misses the 53%. Pending as ``rru_bank.utilization``
       (doc/design_review.rst, R6-1)
   * - 5
     - Power
     - sign-off ``power`` on the sign-off workload at SS; ``make
       unit-figures`` (power by part)
     - Partition 21.83 mW, of which logic 3.44, clock 0.92, SRAMs 8.47 from the
       kit Liberty and 9.0 assumed (rru_bank-10). Top 196.99 mW with the
       eight partitions (rru_top-14), 22.37 mW of its own, logic 18.20 and
       clock 4.18 (``unit-figures``)
   * - 6
     - Pins by edge: requests, retires and ``pt_out`` south, ``xreq``, refresh,
       ``pt_in`` and the migration bus north, clock, reset and scan west, each
       channel in its eighth
     - ``make check-rru_top`` (pins by edge and by eighth); pin table of ``make handoff``
       (each pin's edge, layer and centre)
     - Every signal pin on its planned edge, 952 south, 1,342 north and 35
       west, and all 968 channel pins in their channel's eighth
       (``check-rru_top`` on rru_top-14)
   * - 6
     - Two rows of four partitions, the north row R0 and the south row MX
     - ``make check-rru_top`` (partition rows and orientation); sign-off
       ``macros``
     - u_bank0 to u_bank3 west to east at N in the north row, u_bank4 to
       u_bank7 at FS in the south row, as planned (``check-rru_top`` on
       rru_top-14). The top's ``macros`` check passed (rru_top-14)
   * - 6
     - Plain channels at most 12 um
     - ``make check-rru_top`` (channels and bands)
     - Plain channels 9.996 um and sides 9.980 to 10.032 um, centre channel
       96.0 um, bands 14.0 and 24.0 um (``check-rru_top`` on rru_top-14)
   * - 6
     - Signal layers: M1 to M6 in the partition, M1 to M7 at the top, M8 and M9
       for power only
     - sign-off ``routing`` with ``top_layer`` of each limits file; ``make
       check-rru_top`` (wires); wires per layer at every cut in
       runs/risk-pass-through.rst
     - ``check-rru_top`` passes on the final DEFs of rru_top-14 and
       rru_bank-10, and sign-off ``routing`` passed at both levels
       (rru_bank-10, rru_top-14). At most 64% of the free tracks of M5 to M7
       are used at any cut, on M6 in the centre channel (``make risks`` on
       rru_top-14)
   * - 7
     - One abstract and one set of port budgets, good in all eight placements
     - ``make port-budgets`` (every boundary pin of each copy, both modes, SS
       and FF) against the partition's budgets by group (plan, Partition
       boundary); ``make handoff``
     - Met at every pin of the eight copies in both modes (rru_top-14). Setup
       at SS is worst +15.9 ps at ``u_bank2/scan_in[0]``, and +718.5 ps at
       ``u_bank3/scan_out[1]`` in shift. Hold at FF is worst +13.4 ps at
       ``u_bank5/hold_key[5]``. The hand-off is in the exit criteria
   * - 7
     - Flat timing across both levels
     - ``make flat-timing`` (scripts/flat_timing.tcl) with the skew at each
       partition boundary (``make boundary-skew``, every group held to the
       plan's 30 ps, or to the figure of its row in signoff/pending); the clock
       report (scripts/clock_report.tcl); ``make clock-spread``
     - Least over both modes: setup +27.2 ps at SS, hold +26.8 ps at SS and
       +13.8 ps at FF. Boundary skew misses 30 ps at SS in two groups at
       u_bank7, the lookup results at 35.6 ps and the retires at 30.1 ps,
       pending as ``rru_top.boundary_skew.lkr`` and ``.ret``. Every other group
       is within 30 ps at SS, and every group is within 18.5 ps at FF. Clock at
       SS: top registers 459.0 to 490.7 ps after ``clk``, mean 472.3 ps (clock
       note of ``make handoff``), and the partition's flip-flops 280.9 to 312.2
       ps behind its pin, a spread of 31.3 ps (``clock-spread``). All on
       rru_top-14 with the netlist of rru_bank-10
   * - 1.2
     - Spare cells in both levels' base layers, on the clock and in the scan
       chains, 1% to 2% of each level's placed cells
     - ``make spares`` (scripts/spare_cells.py) and ``make cell-kinds``
     - 28 groups (420 cells, 1.46%) in the partition and 46 (690 cells, 1.65%)
       at the top, every logic cell within 15.4 um and 49.7 um of a complete
       group (``make spares`` on rru_bank-10 and rru_top-14)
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
       run passes at both levels (rru_bank-10, rru_top-14) and the review case
       passes (own checks). The top's ``faults`` check finds the seven planted
       mask faults among its 14 (rru_top-14). The ECO is
       release 1.3's: in ``make signoff`` from a clean clone of 5a17b02 the
       sign-off of rru_top_eco passed with frozen 13 of 13 items, 317 cells added, none moved,
       removed or resized, and 434 nets rerouted (runs/release-1.3.txt,
       runs/refresh-mask-eco.rst)
   * - 1.4
     - Every accepted request leaves on ``xreq``, at worst after a stall, with
       any number of rows open
     - ``+test=open_rows`` (run as
       ``+test=tracker_full,open_rows,retire_burst``) against the reference
       model; the ``open_row_credits`` model (``make model``)
     - 256 rows open at once in bank 0 and every request on ``xreq`` within
       ``t0 + 8i + 18``. On the RTL of 3c0b967 the run fails 442 times on
       ``request_leaves`` with at most 70 rows open (doc/verification.rst,
       runs/open-rows.rst). The run passes at both levels (rru_bank-10,
       rru_top-14). The model passes in 2,279 states and finds the old rule's
       deadlock when it is seeded (model/README.rst)
   * - 1.5
     - A bank keeps a request waiting for a credit only while more than
       ``TRACKER_DEPTH`` requests granted to it are outstanding, at any retire
       rate
     - ``+test=retire_burst`` (run as
       ``+test=tracker_full,open_rows,retire_burst``) against the reference
       model; the model's ``stall_rule`` check in every run; the planted fault
       ``stall_rule_one_retire`` of the top's sign-off
     - With eight retires an edge from edge ``r``, the first waiting READ is
       granted at ``r + 1`` with 70 held and at ``r + 6`` with 105 held, 65
       outstanding at ``r + 5``. On the old package the run fails with
       ``stall_rule``, first at 62 outstanding (runs/retire-burst.rst). The run
       passes at both levels (rru_bank-10, rru_top-14), and the top's
       ``faults`` check finds ``stall_rule_one_retire`` (rru_top-14)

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
       and ends PASS only with no miss standing in signoff/pending
     - Not met: release 1.5 is not signed off. The partition's utilization and
       two boundary-skew groups of u_bank7 stand in signoff/pending, and no
       ``make signoff`` from a clean checkout has run on it. rru_bank-10:
       SIGNOFF PASS with the release bars, DRC, LVS and routing clean, faults 9
       of 9, record 19 of 19. rru_top-14: SIGNOFF PASS with the release bars,
       DRC, LVS and routing clean, faults 14 of 14, record 20 of 20. Both in
       the development build. The own checks passed on the same final DEFs but
       for the two pending misses. CI on 0b04ff8 passed 19 of 19 steps in a fresh clone
       (runs/ci.txt). ``make signoff`` from a clean clone of 9106a29, on the
       same layouts, ended OPEN with the three listed misses, both levels
       SIGNOFF PASS (runs/clean-signoff-9106a29.txt). Release 1.4 is the one
       release signed off by ``make signoff`` from a clean clone
       (runs/release-1.4.txt)
   * - The hand-off set
     - ``make handoff``, ``make handoff-compare`` and ``make
       handoff-selftest``; sign-off ``rebuilt`` against handoff/
     - The clock note of rru_top-14 asks for the neighbours to be clocked
       472.3 ps after ``clk`` at SS, 360.2 ps at TT and 297.6 ps at FF (463.8,
       354.5 and 293.7 ps in 1.4). The top's ``rebuilt`` check passed 18 of 18
       (rru_top-14). ``make handoff`` wrote every view and note, 197.0 mW in
       the power note, and ``handoff-selftest`` passed. ``handoff-compare``
       ran after ``handoff-commit`` had copied the set into handoff/, so it
       compared the set with itself
   * - The risk analyses
     - ``make risks`` and ``make risks-selftest`` (tools/risks.mk);
       runs/risk-round-trip.rst, runs/risk-pass-through.rst,
       runs/risk-migration-bus.rst
     - All three pass on rru_top-14 with the parasitics of its sign-off run.
       Round trip at least 40.7 ps setup (SS) and 17.5 ps hold (FF),
       pass-through paths at least 77.5 ps (SS) and 31.0 ps (FF) with no cut
       over its tracks, migration bus at least 73.4 ps setup (SS) and 19.6 ps
       hold (FF) over both modes. ``risks-selftest`` passed
   * - The design review rows
     - doc/design_review.rst: rows 1 to 15 by their bench tests, R2-1 to R2-5
       by ``make review-cases``, ``make review-selftest`` and ``make
       grant-loop``, L1 by sign-off ``slack`` and ``+test=reset``, R3-1 to
       R3-7, R5-1 to R5-7 and R6-1 to R6-5 by the checks that each row names.
       R4-1 to R4-5 concern release 1.3's ECO and are shown at 5a17b02
     - Grant loop slack 106.9 ps or more with at most 181 um of wire. Scan
       enable in shift mode at SS (R3-1): 8,784 buffers to 58,661 ends, slew
       233.0 ps, setup +5,175 ps, hold +122.4 ps. ``check-rru_top`` passes
       (R3-3), routing passes (R3-4), and the budgets per placement are as in
       requirement 7 (R3-5). The review cases pass, with ``refresh_mask``
       among them, and ``review-selftest`` and CI on 0b04ff8 found their
       planted faults (runs/ci.txt).
       The R5 rows' tests pass in both sign-offs' bench, with ``retire_burst``
       for R5-4 and R6-2, and the map's reset fault is found by the
       partition's sign-off. The partition is at 65.19% of its core (R5-6,
       R6-1), and ``ret_tag_q`` to ``freed`` has +64.1 ps at SS (R6-3). All on
       rru_top-14 and rru_bank-10

Open
----

- Timing that rests on the SRAMs' typical-only views (0.7 V, 25 C, derated 0.90
  and 1.10 by both levels' SDCs) and on the partition's abstract at the top is
  an estimate. Timing of the SRAM paths with the memory provider's corner views
  is open.
- Partition utilization is 65.19% against the requirement's 53%, pending as
  ``rru_bank.utilization``. The pool of 105 credits fills the outline, which is
  a limit and was kept (doc/design_review.rst, R6-1).
- Boundary skew at SS misses the plan's 30 ps in two groups at u_bank7, the
  lookup results at 35.6 ps and the retires at 30.1 ps, pending as
  ``rru_top.boundary_skew.lkr`` and ``.ret``. The partition's own clock spread
  is now 31.3 ps (``make clock-spread``), and nothing has been tried against it.
- The drain counts an ACTIVATE as retired at its ``xreq``, its open row standing
  in until the PRECHARGE, so DONE can come before a late retire of that
  ACTIVATE. This reading of the requirement's commit rule is not confirmed
  (R5-7). The map keeps one bit per channel and DRAM bank, so another open row
  of ``R``'s pair in the same bank delays DONE until the decoder closes it.
- The partition's setup at SS is +6.0 ps and its hold at FF +6.2 ps, both on
  migration bus inputs (rru_bank-10), and they pass with little margin. The
  top has +34.2 ps and +13.8 ps (rru_top-14).
- Top clock insertion is 472.3 ps mean at SS (clock note) against an aim of
  about 440 ps, and was 463.8 ps in 1.4.
- The top's own placed cells are 233% of the requirement's estimate of 18,000,
  the partition's 131% of its 22,000, and the unit is 40% over its estimate of
  about 194,000 (``unit-figures``).
- One control mutant survives in the partition (``in_tag[5:1] == burst`` stuck
  at 1). No input that the interface note allows reaches it
  (doc/verification.rst).
- The top's release sign-off ran before ``query_entries`` was added, so its
  own mutant figures (29 of 30, control 19 of 20) still show mutant 29 alive.
  The check run again on f9924fb catches it, and the whole sign-off was not run
  again.
- CI took 42 minutes on 0b04ff8, against an aim of about 20.
- Sign-off adds the assumed SRAM power to the kit Liberty's own internal power,
  so the power and the drop are overestimates (8.47 mW a partition from
  Liberty).
- Outline aspect of the partition: 1.17:1 by itself. The plan (Floorplan) reads
  the 1.2:1 to 1.5:1 target as the unit's, which the top meets at 1.23:1. This
  reading is not confirmed against the requirement.
