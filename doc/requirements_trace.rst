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
The figures are those of release 1.1, rru_top-10 with the partition run
rru_bank-07 (runs/hold-recovery.rst). The RTL, the testbench and the constraints
are those of release 1.0, so the bench, coverage and mutant figures are the same
in both. Each row names the run that its figure comes from:

- rru_bank-07, the partition's full sign-off with ``--record`` (SIGNOFF PASS).
- rru_top-10, the top's sign-off with ``--record`` on every check but the decks,
  antenna, frozen and the bench runs (all passed; runs/signoff.csv).
- The own checks on the development build (``make check-rru_top``,
  ``check-rru_bank``, ``port-budgets``, ``flat-timing``, ``grant-loop``,
  ``unit-figures``, ``cell-kinds`` and the clock note of ``make handoff``), and
  ``make risks`` on rru_top-10 with its sign-off parasitics (the risk records in
  runs/).
- The bench, coverage and mutant figures of the top: the full sign-off of
  rru_top-09 (release 1.0, same RTL and bench).

Release 1.2 adds spare cells to both levels and changes nothing in the RTL,
testbench or constraints. Where its layouts moved a figure, the README gives it
from the release run of 1.2 (runs/release-1.2.txt) beside 1.1's. Release 1.3
adds the relaxed channel mask as a patch on 1.2's RTL and bench
(eco/refresh_mask.patch) and as an ECO on release 1.2's routed top, signed off as
rru_top_eco (row 1.3, runs/refresh-mask-eco.rst); the README gives its figures
from the release run of 1.3 (runs/release-1.3.txt) beside 1.2's.

The full sign-off of both levels from a clean clone and the own checks that only
``make signoff`` runs (``xcheck``, the review cases, the self-tests) are the
release run of 1.1 (runs/release-1.1.txt), and before it that of 1.0
(runs/release-1.0.txt).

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
     - every bench run passes on the RTL and on both netlists (rru_bank-07;
       the top's netlist of rru_top-10 in the release run, rru_top-09 in 1.0);
       ``make xcheck`` runs in the release run
   * - 1
     - Each request hashed by channel, DRAM bank and row to one of eight remap
       banks through an 8 x 8 crossbar
     - ``+test=workload`` and ``+test=random`` against the reference model;
       sign-off ``goals`` (``bench_port_bank_pairs``)
     - 64 port-bank pairs seen and every ``xreq`` equal to the model's
       (rru_top-09, runs/signoff.csv, and the workload run of ``make risks``)
   * - 1
     - Each bank holds its remap table, tracker and free list
     - ``+test=config``, ``+test=tracker_full``, ``+test=migration``,
       ``+test=parity``; sign-off ``coverage`` and ``mutants``; partition
       sign-off ``equiv`` and ``rtl``
     - 100% of lines and branches at both levels, 30 of 30 mutants and 19 of 20
       control mutants caught (rru_bank-07, rru_top-09)
   * - 2
     - Partition about 22,000 cells plus three SRAMs
     - sign-off ``size`` (signoff/rru_bank.limits.toml); ``make unit-figures``
       (cells by part)
     - 15,545 cells at synthesis (rru_bank-07), 19,075 placed (20,783 in 1.0)
       and three SRAMs (``unit-figures`` on rru_top-10), two fakeram_256x64 and
       one fakeram7_64x256
   * - 2
     - Top about 18,000 cells of its own
     - sign-off ``size`` (signoff/rru_top.limits.toml); ``make unit-figures``
     - 24,441 cells at synthesis with the partitions as macros (rru_top-10,
       runs/signoff.csv). 39,834 placed, 221% of the estimate (287% in 1.0), with
       3,062 hold buffers and 215 from the budget ECO (``cell-kinds``). The unit
       has 192,434 against about 194,000 (217,860 in 1.0) and 24 SRAMs
       (``unit-figures`` on rru_top-10). The top's ``size`` check passed
       (rru_top-10)
   * - 2
     - Tracker depth 48 planned, 32 to 64 accepted
     - ``TRACKER_DEPTH`` in rtl/rru_pkg.sv, chosen in the plan (Credits and
       tracker); ``+test=tracker_full``
     - 64; 15,428 cells at 64 and 12,850 at 48 (rru_bank-01)
   * - 3
     - Fixed latency of at most 9 cycles, the same for every port and bank
     - ``+test=workload`` (FIGURE and PAIR lines); sign-off ``goals``
       (``bench_latency_max_cycles``, ``latency_spread_cycles``); ``make
       risks``, runs/risk-round-trip.rst
     - 9 cycles on each of the 64 port-bank pairs, spread 0 (rru_top-09,
       runs/signoff.csv, and the PAIR lines of the workload run of ``make
       risks`` on rru_top-10). Every round-trip stage of ports 0 and 7 to all
       eight partitions is met, at least 53.9 ps setup at SS at a port's input
       register and 8.5 ps hold at FF inside the request path (``make risks``
       on rru_top-10)
   * - 4
     - Pass-through of 512 bits north to south through one station of 512
       flops, 450 ps input and output delay
     - ``+test=passthrough`` (run as ``+test=passthrough,bank_copies`` after
       release 1.2); constraints/rru_top.func.sdc checked by sign-off
       ``sdc`` against signoff/rru_top.limits.toml; ``make flat-timing``;
       ``make risks``, runs/risk-pass-through.rst
     - 512 station flops, all 512 bits traced from ``pt_in`` to ``pt_out``.
       Flat timing: ``pt_in`` setup +122.5 ps, hold +27.9 ps at SS and +12.2 ps
       at FF, ``pt_out`` setup +62.0 ps, hold +156.9 ps at SS and +86.4 ps at FF
       (rru_top-10). The top's ``sdc`` check passed (rru_top-10)
   * - 5
     - 1.0 GHz: setup at SS (0.63 V, 100 C), hold at FF, both modes
     - sign-off ``slack``, ``corners``, ``clocks``, ``sdc`` at both levels
     - partition +8.5 ps and +12.1 ps (rru_bank-07), top +8.0 ps and +8.3 ps
       (rru_top-10, runs/signoff.csv), whose ``corners``, ``clocks`` and ``sdc``
       checks passed. Release 1.0: +11.8 and +9.6 ps, +12.9 and +17.1 ps
   * - 5
     - Eight lookups a cycle
     - ``+test=workload``; sign-off ``goals`` (``bench_lookups_per_cycle``)
     - 8.000, uniform random banks 4.858 (rru_top-09, runs/signoff.csv)
   * - 5
     - SLVT at most 32% of cells
     - ``make check-rru_bank`` (scripts/slvt_share.py); ``make check-rru_top``
       (SLVT share at each level and over the unit)
     - partition 1.7% of 19,075 cells, top 5.5% of 39,834, unit 2.5% of
       192,434 (``check-rru_top`` on the final layouts of rru_top-10 and
       rru_bank-07)
   * - 5
     - Static IR drop within 0.75% in the partition and 2.25% at the top
     - sign-off ``ir`` with the limits files' ``ir_drop_pct``
     - partition 0.36% (rru_bank-07), top 1.34% on VDD and 1.35% on VSS
       (rru_top-10)
   * - 5
     - Outline aspect 1.2:1 to 1.5:1
     - sign-off ``goals`` (``die_area_um2``)
     - top 466.0 x 377.5 um, 1.23:1, 175,940 um2 (rru_top-10,
       runs/signoff.csv). The partition alone is 104.0 x 121.8 um, 1.17:1
       (rru_bank-07), see Open
   * - 5
     - Partition utilization 53%
     - ``make check-rru_bank`` (scripts/utilization.py, target 53); ``make
       check-rru_top`` (51 to 55%)
     - 52.20% of the core, 6,366 of 12,194 um2, within the 51 to 55% that the
       check allows (``check-rru_bank`` on rru_bank-07; 53.53% in 1.0, before the
       hold buffers were recovered)
   * - 5
     - Power
     - sign-off ``power`` on the sign-off workload at SS; ``make
       unit-figures`` (power by part)
     - partition 20.32 mW, of which logic 2.24, clock 0.61, SRAMs 8.46 from the
       kit Liberty and 9.0 assumed (rru_bank-07). Top 184.08 mW with the eight
       partitions and 21.53 mW of its own (rru_top-10). Release 1.0: 20.28,
       185.5 and 23.3 mW
   * - 6
     - Pins by edge: requests, retires and ``pt_out`` south, ``xreq``, refresh,
       ``pt_in`` and the migration bus north, clock, reset and scan west, each
       channel in its eighth
     - ``make check-rru_top`` (pins by edge and by eighth); pin table of ``make handoff``
       (each pin's edge, layer and centre)
     - every signal pin on its planned edge, 952 south, 1,342 north and 35 west,
       and all 968 channel pins in their channel's eighth (``check-rru_top`` on
       rru_top-10)
   * - 6
     - Two rows of four partitions, the north row R0 and the south row MX
     - ``make check-rru_top`` (partition rows and orientation); sign-off
       ``macros``
     - u_bank0 to u_bank3 west to east at N in the north row, u_bank4 to
       u_bank7 at FS in the south row (``check-rru_top`` on rru_top-10). The
       top's ``macros`` check passed (rru_top-10)
   * - 6
     - Plain channels at most 12 um
     - ``make check-rru_top`` (channels and bands)
     - plain channels 9.996 um and sides 9.980 to 10.032 um, centre channel
       96.0 um, bands 14.0 and 24.0 um (``check-rru_top`` on rru_top-10)
   * - 6
     - Signal layers: M1 to M6 in the partition, M1 to M7 at the top, M8 and M9
       for power only
     - sign-off ``routing`` with ``top_layer`` of each limits file; ``make
       check-rru_top`` (wires); wires per layer at every cut in
       runs/risk-pass-through.rst
     - top signals on M1 to M7 and only VDD and VSS above, partition signals on
       M1 to M6 (``check-rru_top`` on rru_top-10 and rru_bank-07). Routing of
       rru_top-10 ended with 0 violations and no gcell edge over its tracks, and
       each routed ECO with 0 violations. At most 75% of the free tracks of M5
       to M7 are used at any cut, on M6 in the north band (``make risks`` on
       rru_top-10)
   * - 7
     - One abstract and one set of port budgets, good in all eight placements
     - ``make port-budgets`` (every boundary pin of each copy, both modes, SS
       and FF) against the partition's budgets by group (plan, Partition
       boundary); ``make handoff``
     - met at every pin of the eight copies in both modes (rru_top-10): setup
       worst +3.1 ps at ``u_bank2/rst_n`` and +373.1 ps in shift, hold at FF
       worst +9.6 ps at ``u_bank2/hold_key[20]``, after the budget ECO put 215
       buffers on the top's side (8 in 1.0, where the 50 ps margin had padded
       most boundary paths). The hand-off passes in the release run
   * - 7
     - Flat timing across both levels
     - ``make flat-timing`` (scripts/flat_timing.tcl) with the skew at each
       partition boundary (``make boundary-skew``); the clock report
       (scripts/clock_report.tcl)
     - least over both modes: setup +12.7 ps at SS, hold +27.9 ps at SS and
       +8.2 ps at FF. Boundary skew 31.8 ps at SS on the lookup results against
       30 ps (40.9 ps in 1.0), and 25.9 ps at FF, open and waived by name in
       ``make signoff``. Clock at SS: top registers 441.8 to 467.5 ps after
       ``clk``, mean 454.1 ps (clock note of ``make handoff``). Flat timing and
       skew on rru_top-10 with the netlist of rru_bank-07
   * - 1.2
     - Spare cells in both levels' base layers, on the clock and in the scan
       chains, 1% to 2% of each level's placed cells
     - ``make spares`` (scripts/spare_cells.py) and ``make cell-kinds``; the
       release run of 1.2
     - 22 groups (330 cells, 1.70%) in the partition and 45 (675 cells, 1.63%)
       at the top, every logic cell within 28.9 um and 48.3 um of a complete
       group (doc/plan.rst, Spare cells; runs/release-1.2.txt)
   * - 1.3
     - REFRESH with ``p[0]`` set writes a relaxed channel mask, and channel
       ``c`` refreshes its whole array at the standard rate while its bit is
       clear; made on release 1.2's routed top as an ECO that adds cells, with
       no start cell moved or removed, the clock tree and power grid kept and
       only the new and changed nets routed
     - ``+test=refresh_mask`` on the patched copy of ``make eco-source``,
       against the reference model on all eight channels; the sign-off of
       rru_top_eco with ``coverage``, ``mutants``, seven planted faults and
       ``frozen`` against release 1.2's routed top; ``make eco-placement`` and
       the ECO route stage's compare with release 1.2's top; the release run of
       1.3
     - the bench passes on the RTL of e40ea04 and fails on 91b9e43; coverage
       100% of lines and branches, mutants 30 of 30, faults 7 of 7
       (doc/verification.rst). The wiring-only patch failed three times
       (runs/refresh-mask-patch.rst); the ECO adds 316 cells and takes 8 spare
       flip-flops, reroutes 433 nets, moves, removes and resizes no start cell
       (runs/refresh-mask-eco.rst).
       ``make signoff`` from a clean clone of 5a17b02 signed off rru_bank and
       rru_top_eco with the release bars, frozen 13 of 13 items
       (runs/release-1.3.txt).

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
       ``signoff/rru_top.toml`` with ``--release``, then the own checks, with
       ``boundary-skew`` waived by name (``SIGNOFF_WAIVED``)
     - release 1.1: the release run of a clean clone of the candidate
       (runs/release-1.1.txt). Release 1.0: SIGNOFF PASS at both levels with the
       release bars, DRC, LVS and routing clean, from a clean clone of 2f2d7b8
       with the same final DEFs as the development build; every own check and
       self-test passed but the waived boundary skew (runs/release-1.0.txt)
   * - The hand-off set
     - ``make handoff``, ``make handoff-compare`` and ``make
       handoff-selftest``; sign-off ``rebuilt`` against handoff/
     - the clock note of rru_top-10 asks for the neighbours to be clocked
       454.1 ps after ``clk`` at SS, 347.5 ps at TT and 288.3 ps at FF (455.8,
       347.1 and 286.5 ps in 1.0). ``make handoff-compare`` passes on the
       development build (31 views equal to the committed manifest); ``make
       handoff``, ``handoff-selftest`` and ``rebuilt`` run again in the release
       run
   * - The risk analyses
     - ``make risks`` and ``make risks-selftest`` (tools/risks.mk);
       runs/risk-round-trip.rst, runs/risk-pass-through.rst,
       runs/risk-migration-bus.rst
     - all three pass on rru_top-10 with the SPEF of its sign-off run. Round
       trip at least 53.9 ps setup (SS) and 8.5 ps hold (FF), pass-through
       paths at least 44.4 ps (SS) and 29.9 ps (FF) with no cut over its tracks,
       migration bus at least 71.0 ps setup (SS) and 31.8 ps hold (FF) over
       both modes
   * - The design review rows
     - doc/design_review.rst: rows 1 to 15 by their bench tests, R2-1 to R2-5
       by ``make review-cases``, ``make review-selftest`` and ``make
       grant-loop``, L1 by sign-off ``slack`` and ``+test=reset``, R3-1 to
       R3-7 by the checks that each row names
     - grant loop slack 85.8 ps or more at SS with at most 169 um of wire.
       Scan enable in shift mode at SS (R3-1): 3,641 buffers to 42,624 ends,
       slew 195.0 ps, setup +4,704 ps, hold +118.4 ps. ``check-rru_top`` passes
       (R3-3), routing ends with 0 violations (R3-4), and the budgets per
       placement are as in requirement 7 (R3-5). All on rru_top-10. The review
       cases and every self-test run in the release run

Open
----

- Boundary skew: 31.8 ps at SS against the plan's 30 ps (40.9 ps in 1.0), on
  the lookup results, after eight layouts of the clock trunk
  (runs/rru_top-07-closure.rst, Clock trunk), with the partition's flip-flops
  now within 23.9 ps of one another (runs/hold-recovery.rst). ``make
  boundary-skew`` fails on it and ``make signoff`` waives it by name. Flat
  timing meets setup and hold across every boundary.
- Top clock insertion: 454.1 ps mean at SS (clock note) against an aim of about
  440 ps. The farthest partition pin is about 450 um of wire and four trunk
  stages from the clock pin.
- Outline aspect of the partition: 1.17:1 by itself. The plan (Floorplan) reads
  the 1.2:1 to 1.5:1 target as the unit's, which the top meets at 1.23:1. This
  reading is not confirmed against the requirement.
