Requirements trace
==================

walnut-rru is built as eight copies of the hardened remap-bank partition
(``rru_bank``) around a top (``rru_top``) that holds the request and return
crossbars, the migration hub, refresh, configuration and the 512-bit
pass-through. Both levels are signed off. The tables below take each numbered
requirement of the customer's requirements, in its own numbering, and each exit
criterion, and name the check or run that shows it and the figure it gave.

Checks are named as they are run: a make target (``make flat-timing``), a check
of the sign-off command with its configuration (sign-off ``slack``, from
signoff/rru_top.toml), a bench test (``+test=workload``) or a record in runs/.
Unless a row says otherwise, the figures are those of the README's runs: the
partition's sign-off run rru_bank-05, the top's sign-off run rru_top-06 on the
layout of rru_top-05, flat timing with the script of commit e615151 and the
clean rebuild of commit 3aa311e (runs/clean-signoff.txt). The risk analyses are
from ``make risks`` on the same layout (the risk records in runs/). The checks
``check-rru_top``, ``port-budgets``, ``unit-figures``, the hand-off's own checks
and the clock report are new, and no run of them is recorded yet, so their rows
give the figure that other runs already show or are listed as open.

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
     - every bench run passes on the RTL and on both netlists (rru_top-06)
   * - 1
     - Each request hashed by channel, DRAM bank and row to one of eight remap
       banks through an 8 x 8 crossbar
     - ``+test=workload`` and ``+test=random`` against the reference model;
       sign-off ``goals`` (``bench_port_bank_pairs``)
     - 64 port-bank pairs seen; every ``xreq`` equal to the model's
       (rru_top-06)
   * - 1
     - Each bank holds its remap table, tracker and free list
     - ``+test=config``, ``+test=tracker_full``, ``+test=migration``,
       ``+test=parity``; sign-off ``coverage`` and ``mutants``; partition
       sign-off ``equiv`` and ``rtl``
     - 100% of lines and branches, mutants caught (rru_bank-05, rru_top-06)
   * - 2
     - Partition about 22,000 cells plus three SRAMs
     - sign-off ``size`` (signoff/rru_bank.limits.toml); ``unit-figures``
       (cells over the unit, new)
     - 15,514 cells at first synthesis, 20,969 placed (rru_bank-05,
       rru_bank-03); two fakeram_256x64 and one fakeram7_64x256
   * - 2
     - Top about 18,000 cells of its own
     - sign-off ``size`` (signoff/rru_top.limits.toml); ``unit-figures`` (new)
     - 24,330 cells at synthesis with the partitions as macros (rru_top-06),
       35% over the estimate and inside the limit of ``size``
   * - 2
     - Tracker depth 48 planned, 32 to 64 accepted
     - ``TRACKER_DEPTH`` in rtl/rru_pkg.sv, chosen in the plan (Credits and
       tracker); ``+test=tracker_full``
     - 64; 15,428 cells at 64 and 12,850 at 48 (rru_bank-01)
   * - 3
     - Fixed latency of at most 9 cycles, the same for every port and bank
     - ``+test=workload`` (FIGURE lines); sign-off ``goals``
       (``bench_latency_max_cycles``, ``latency_spread_cycles``); ``make
       risks``, runs/risk-round-trip.rst
     - 9 to 9 cycles over 64 pairs (rru_top-06); every round-trip stage of
       ports 0 and 7 met at SS and FF (``make risks``). The bench gives no
       figure for each pair, only the bounds and the pair count
   * - 4
     - Pass-through of 512 bits north to south through one station of 512
       flops, 450 ps input and output delay
     - ``+test=passthrough``; constraints/rru_top.func.sdc checked by sign-off
       ``sdc`` against signoff/rru_top.limits.toml; ``make flat-timing``;
       ``make risks``, runs/risk-pass-through.rst
     - 512 station flops; least margin 19.0 ps, hold from ``pt_in`` at SS
       (flat timing on the views of rru_top-05, build/checks/flat); the
       README's 36.1 ps is the least setup margin
   * - 5
     - 1.0 GHz: setup at SS (0.63 V, 100 C), hold at FF, both modes
     - sign-off ``slack``, ``corners``, ``clocks``, ``sdc`` at both levels
     - partition +59.6 ps and +13.0 ps, top +26.0 ps and +8.4 ps
       (rru_bank-05, rru_top-06)
   * - 5
     - Eight lookups a cycle
     - ``+test=workload``; sign-off ``goals`` (``bench_lookups_per_cycle``)
     - 8.000; uniform random banks 4.858 (rru_top-06)
   * - 5
     - SLVT at most 32% of cells
     - ``make check-rru_bank`` (scripts/slvt_share.py); ``check-rru_top``
       (SLVT share, new)
     - partition 4.8% of placed cells (rru_bank-05); top open, see below
   * - 5
     - Static IR drop within 0.75% in the partition and 2.25% at the top
     - sign-off ``ir`` with the limits files' ``ir_drop_pct``
     - partition 0.36%; top 1.36% on VDD, 1.37% on VSS (rru_bank-05,
       rru_top-06)
   * - 5
     - Outline aspect 1.2:1 to 1.5:1
     - sign-off ``goals`` (``die_area_um2``); ``check-rru_top`` (new)
     - top 466.0 x 377.5 um, 1.23:1 (rru_top-06); the partition alone is
       104.0 x 121.8 um, 1.17:1, see below
   * - 5
     - Partition utilization 53%
     - ``make check-rru_bank`` (scripts/utilization.py, target 53)
     - 53.55% of the core (rru_bank-05)
   * - 5
     - Power
     - sign-off ``power`` on the sign-off workload at SS; ``unit-figures``
       (power by part, new)
     - partition 20.4 mW; top 192 mW with the eight partitions (rru_bank-05,
       rru_top-06)
   * - 6
     - Pins by edge: requests, retires and ``pt_out`` south, ``xreq``, refresh,
       ``pt_in`` and the migration bus north, clock, reset and scan west, each
       channel in its eighth
     - ``check-rru_top`` (pins by edge, new); pin table of ``make handoff``
     - open, see below
   * - 6
     - Two rows of four partitions, the north row R0 and the south row MX
     - ``check-rru_top`` (partition rows and orientation, new); sign-off
       ``macros``
     - u_bank0 to u_bank3 at N and u_bank4 to u_bank7 at FS in the final DEF
       of rru_top-05; the check's own run is open
   * - 6
     - Plain channels at most 12 um
     - ``check-rru_top`` (plain channels, new)
     - 10 um (rru_top-05)
   * - 6
     - Signal layers: M1 to M6 in the partition, M1 to M7 at the top, M8 and M9
       for power only
     - sign-off ``routing`` with ``top_layer`` of each limits file;
       ``check-rru_top`` (layers, new); wires per layer at every cut in
       runs/risk-pass-through.rst
     - no wire on M8 or M9 at the top (rru_top-06 figures); routing clean at
       both levels
   * - 7
     - One abstract and one set of port budgets, good in all eight placements
     - ``port-budgets`` (budgets per placement, new); the partition's budgets
       of 600 ps in signoff/rru_bank.toml; ``make handoff``
     - open, see below
   * - 7
     - Flat timing across both levels
     - ``make flat-timing`` (scripts/flat_timing.tcl), with the skew at each
       partition boundary; the clock report (new)
     - setup +20.0 ps, hold +8.4 ps; boundary skew 29.7 ps at SS and 25.0 ps
       at FF on the lookup results, other boundaries within 24.6 ps (script of
       e615151 on the views of rru_top-06)

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Criterion
     - Shown by
     - Figure (run)
   * - Both levels signed off
     - ``make signoff``: ``signoff run signoff/rru_bank.toml`` and
       ``signoff/rru_top.toml``, then the own checks
     - SIGNOFF PASS at both levels (rru_bank-05, rru_top-06), and again from a
       clean clone of 3aa311e (runs/clean-signoff.txt)
   * - The hand-off set
     - ``make handoff`` and ``make handoff-compare``; sign-off ``rebuilt``
       against handoff/
     - ``rebuilt`` passed (rru_top-06); the hand-off's own checks are new and
       not yet run, see below
   * - The risk analyses
     - ``make risks`` and ``make risks-selftest`` (tools/risks.mk);
       runs/risk-round-trip.rst, runs/risk-pass-through.rst,
       runs/risk-migration-bus.rst
     - all three pass on the layout of rru_top-05 with the SPEF of its sign-off
       run; figures in the records
   * - The design review rows
     - doc/design_review.rst: rows 1 to 15 by their bench tests; R2-1 to R2-5
       by ``make review-cases``, ``make review-selftest`` and ``make
       grant-loop``; L1 by sign-off ``slack`` and ``+test=reset``
     - every case passes and every planted fault is found; grant loop slack
       100.6 ps or more at SS (runs/review-cases.rst)

Open
----

- Top's SLVT share: ``check-rru_top`` reports it, and no run is recorded. The
  README gives no figure for the top, where repair may use SLVT.
- Pins by edge and the partitions' rows and orientation: no run of
  ``check-rru_top`` is recorded. The final DEF places the partitions as the
  plan says, which the picture doc/rru_top_routed.png shows
  (``make picture-rru_top``).
- One set of port budgets in all eight placements: ``port-budgets`` is new and
  not yet run. Flat timing already times every boundary path of the eight
  placements together and meets them.
- Cells over the unit and power by part: ``unit-figures`` is new and not yet
  run.
- Hand-off set: its own checks and the clock report are new and not yet run.
- Latency of each port-bank pair: the bench prints only the least and greatest
  latency and the pair count (runs/risk-round-trip.rst says what print would
  give each pair).
- Outline aspect of the partition: 1.17:1 by itself. The plan reads the
  1.2:1 to 1.5:1 target as the unit's, which the top meets at 1.23:1; this
  reading is not confirmed against the requirement.
