Review cases R2-1 to R2-5 on the design as it stands
====================================================

The five cases of the plan's second reading (doc/design_review.rst, R2-1 to
R2-5), run on the frozen RTL (806ec95, unchanged) with the bench and reference
model of commit 94625d0, and on the routed top of run rru_top-05 with the
parasitics of its sign-off run rru_top-06. Commands and their output, cut to the
result lines.

Bench tests on the RTL (``make review-cases``, simulator, seed 1)
-----------------------------------------------------------------

.. code-block:: text

   review case config: PASS
   review case migration: PASS
   review case reset: PASS

Planted faults (``make review-selftest``)
-----------------------------------------

Each fault takes one case's fix out of a copy of the RTL (scripts/plant_fault.py).
A fault counts as found only on BENCH FAIL with the named check.

.. code-block:: text

   selftest: fault override_lifted_at_commit found by +test=migration with [open_row_write_mirrored]:
     BENCH ERROR edge 1801 [open_row_write_mirrored] op 1 bank 9 row 7f40 burst 3 tag 47a mirror 0 mrow 0000 remap 1 err 0
   selftest: fault drain_holds_every_request found by +test=migration with [request_leaves]:
     BENCH ERROR edge 2393 [request_leaves] port 2 request openwrite#10116 accepted 1792 never left
   selftest: fault free_list_any_bank found by +test=config with [migrate_no_spare_other_channel_bank]:
     BENCH ERROR edge 702 [migrate_no_spare_other_channel_bank] migrate#106 answered code 0 error 0, expected code 3
   selftest: fault port0_translates_before_enable found by +test=reset with [waiting_read_not_enabled]:
     BENCH ERROR edge 880 [waiting_read_not_enabled] waitread#1666 answered code 0 error 0, expected code 10
   selftest: fault no_hold_settle found by +test=migration with [copy_read_after_writes]:
     BENCH ERROR edge 1228 [copy_read_after_writes] copy read of burst 19 at 1226 while a WRITE granted at 1221 was outstanding

The wrong-spare fault also fails the migration run (``migrate_right_spare``,
edge 702), run by hand.

Margin of ``HOLD_SETTLE`` (R2-5, by hand)
-----------------------------------------

``HOLD_SETTLE`` set to 1, 2 and 3 in copies of the package, the migration run
with seeds 1 and 2, and the pipeline model (``migration_pipeline.m`` with the
constant overridden as ``make -C model`` does):

.. list-table::
   :header-rows: 1

   * - ``HOLD_SETTLE``
     - migration, seed 1
     - migration, seed 2
     - pipeline model
   * - 1
     - fails (``copy_read_after_writes``)
     - fails (``copy_read_after_writes``)
     - not run
   * - 2
     - passes
     - fails (``write_race_around_hold``)
     - fails: invariant "no WRITE to the burst in copy granted or outstanding"
   * - 3
     - passes
     - passes
     - no error, 780,200 states in 52 s
   * - 4 (design)
     - passes
     - passes
     - no error (``make model``)

Three is the least value that both hold, so the design's four leaves one cycle.
The bench finds two only with seed 2, which sign-off and CI run as well.

Grant loop (``make grant-loop``, SS)
------------------------------------

Worst path from each port's queue head through the hold compare, credit check
and arbiter back into its own queue, on the routed top, with the wire measured
cell to cell along the path (the full paths are in the check's report).

.. code-block:: text

   port 0: slack 155.1 ps, wire 158 um out and back, farthest cell 64 um from the head
   port 1: slack 122.2 ps, wire 86 um out and back, farthest cell 36 um from the head
   port 2: slack 140.0 ps, wire 130 um out and back, farthest cell 42 um from the head
   port 3: slack 135.7 ps, wire 149 um out and back, farthest cell 59 um from the head
   port 4: slack 119.0 ps, wire 119 um out and back, farthest cell 49 um from the head
   port 5: slack 141.7 ps, wire 147 um out and back, farthest cell 41 um from the head
   port 6: slack 100.6 ps, wire 124 um out and back, farthest cell 60 um from the head
   port 7: slack 128.9 ps, wire 128 um out and back, farthest cell 41 um from the head
   grant loop SS: PASS, worst slack 100.6 ps, longest loop wire 158 um

Port 0's queue head lies at x = 203 um on the 466 um die. The check's
self-test (``make grant-loop-selftest``) fails it with a 300 ps clock (port 0
slack -544.9 ps), with a wire limit of 100 um, and with a missing parasitics
file.

Migration models (``make model``, ``make -C model seeded``)
-----------------------------------------------------------

Rerun with the review cases: the three runs that must pass passed
(``messages`` 546,224 states in 8 s, ``messages_no_reset`` 71,776 states,
``pipeline`` 928,942 states in 64 s), and all sixteen seeded faults were found,
among them ``pipeline_no_settle`` (7 steps) and ``pipeline_stale_hold_compare``
(12 steps) for R2-5, and ``pipeline_no_drain`` (29 steps, a WRITE after the copy
of its burst not mirrored) and ``messages_done_waits_for_port`` (18 steps,
deadlock) for R2-1.
