Verification
============

The unit is verified at the top, with the eight partitions in place, by one
self-checking testbench (``rru_tb``) written from the interface note. The
partition has no bench of its own; its sign-off runs the top bench with
``dut.u_bank0`` as the partition under test, and every copy is exercised.

Testbench
---------

``tb/rru_model_pkg.sv`` is a transaction-level reference model of the interface
note: the hash, each bank's table with parity, the free lists, the migration
state, the credits and the stall rule, each bank's open rows, the refusal
codes, the enable and the refresh timing. It also models the channel data path and the DRAM with a token
per row and burst. A WRITE is executed at its retire, which is the latest point
the interface note allows, and a copy read takes its data when its transfer is
made. Every READ must return the token of the last write to its logical row, so
a lost or misdirected write during a migration is seen as a wrong token.
Only a READ, WRITE, PRECHARGE or illegal op takes a credit and is outstanding
until its retire. An ACTIVATE is outstanding until its ``xreq``, and its
retire, which the bench still sends, returns nothing. A row is open in its bank
from the fourth edge after the grant of an ACTIVATE that is not refused until
the fourth edge after the grant of such a PRECHARGE, and the model keeps these
intervals for each channel and DRAM bank. DRAIN lasts while a row of ``R``'s
channel and DRAM bank is open in the bank. DONE follows a retire by five edges
and the first edge with the row closed by two, so a row closed at edge ``c``
is counted as a retire at ``c - 3`` and the drain's window of eight edges
serves both.

The model checks two decoder rules on the stimulus, because a bench that broke
them would leave rows open that hold a drain: a channel opens no second row in a
DRAM bank (``host_one_open_row``), and a PRECHARGE in a DRAM bank with an open
row closes that row (``host_precharge_open_row``). It checks no host rule on the
free lists. A FREE_PUSH of a spare that is already listed or in use is given out
again, as the unit does, and counted in a COVER line (the config run makes 224
such pushes on purpose).

The traffic generators keep to the same decoder rules. An ACTIVATE drawn for a
DRAM bank that already has an open row goes out as a READ, and so does a
PRECHARGE drawn when none of the generators' rows is open in that remap bank.
Pairs whose rows a test opens itself (the migrated rows, the hot rows of the
random run) are left to the test. A row counts as open or closed once its
request has left on ``xreq``, so a refused PRECHARGE leaves its row open. Each
generator phase closes its rows before the drain that ends it.

The scoreboard in ``tb/rru_tb.sv`` cannot see grants, so it takes each grant to be
seven edges before its ``xreq`` and replays every bank's slots in that order. On
every ``xreq`` it compares every field with the model and checks that a credit
was free, that the second slot of a table write was left free, and that every
edge a request waited has a cause (another grant in its bank, the second slot, no
credit, or a hold). A head that could go and loses eight times in a row fails the
round-robin bound.

The model gives each bank ``CREDITS`` = ``TRACKER_DEPTH + 1 + 8 x 5`` = 105
credits. Every edge at which a head that takes a credit waits with no cause but
the credit is also held to the requirement's stall rule (``stall_rule``). Its
bank must then have more than ``TRACKER_DEPTH`` requests outstanding, counted as
the grants of such requests before that edge less their retires sampled before
it. This count does not use ``CREDITS``, so the check also fires at a wait that
a wrong number of credits in the model would leave without a cause.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - table load, ENABLE, 2,000 edges of one request per port per edge to eight
       different banks, 25% remapped rows, every request retired 20 edges after
       its ``xreq``; prints the workload figures
   * - ``+test=random``
     - uniform random banks and ops, retire delays 1 to 40, table writes with bad
       parity, free pushes, migrations, STATUS, wrong-port CONFIG and illegal ops;
       prints the random figure
   * - ``+test=config``
     - all four ways of one set written back to back with lookups in every edge,
       overwrite, duplicate tag, every MIGRATE refusal, NOT_COPIED, WAY_RESERVED,
       LIST_FULL, WRONG_PORT, BAD_COMMAND, BAD_OP, STATUS fields, a full migration
       to DONE, an ACTIVATE right behind a COMMIT; sixteen pushes into every bank,
       MIGRATEs one bit away from each free-list entry, a take right after each
       push, eight copies at once with ``mig_out_ready`` high 30% of the time
   * - ``+test=migration``
     - two banks migrating at full rate, writes to the burst being copied in every
       edge from three before to six after its hold, a background write every 20
       edges, a read after an unretired mirrored write, the open-row case, COMMIT
       at full rate reaching DONE with latency 9 kept; a WRITE to ``R`` held in
       every tracker entry of every bank while the copy waits, single WRITEs at
       offsets of -2 to +5 edges around a burst completion, READs of ``R`` granted
       0 to 3 edges after the last open retire in DRAIN, a DRAIN behind another
       open row of ``R``'s channel and DRAM bank
   * - ``+test=tracker_full,open_rows,retire_burst``
     - ``tracker_full``: exactly ``CREDITS`` grants with retires held back, the
       next grant six edges after a retire, steady patterns on one channel at
       ``TRACKER_DEPTH`` and at ``CREDITS - 6`` to ``CREDITS - 3`` outstanding
       (see Credits and the stall rule); sixteen rounds
       that fill all eight banks with every entry on every channel and both
       values of each tag bit, each request behind two stale retires, then a
       reset with every entry in use. Then ``open_rows`` from its own reset:
       256 open rows in bank 0, then all closed (see below). Then
       ``retire_burst``: eight retires to one bank in every edge, from 70 and
       from ``CREDITS`` outstanding, with a READ at every port head (see Credits
       and the stall rule)
   * - ``+test=parity,query_entries``
     - ``parity``: a bad way in each position, PARITY on hit and miss, STATUS
       parity bit, MIGRATE refused, repair by rewriting. Then
       ``query_entries`` from its own reset: four copies of a channel-1 row in
       every bank with every tracker entry full, which leave the only WRITE to
       a held burst in each entry in turn (see Survivors of the sign-off draw)
   * - ``+test=reset``
     - reset in mid-traffic with every ``req_valid`` high, in mid-copy and between
       COMMIT and DONE, each followed by a READ waiting on port 0, a CONFIG behind
       it, an access on every port in its first open edge, stale retires and late
       ``mig_in`` answers, and a row left open by a reset followed by a migration
       of another row of its pair in the same bank (see Open rows)
   * - ``+test=refresh``
     - default intervals, REFRESH settings including intervals below 2,
       one-edge deferrals, bank rotation, reset. On the ECO's patched copy the
       run is ``+test=refresh,refresh_mask``, and ``refresh_mask`` follows from
       its own reset: the mask form alone with the relaxed rate off, the
       interval form keeping the mask, masks that relax some channels and hold
       the others at the standard rate, the mask form with ``p[33:9]`` set, the
       relaxed rate turned off and on under a mask, masks written in mid-count
       (two of them within one count), a reset in mid-count with part of the
       mask clear, and the mask all ones after it
   * - ``+test=passthrough,bank_copies``
     - ``passthrough``: ``pt_out`` against ``pt_in`` through traffic and a
       reset. Then ``bank_copies`` from its own reset: one bank after another,
       a free list of ten entries whose entry 8 is the one the MIGRATE must
       take, all four ways of one set written and each row read back, a copy
       of all 32 bursts with single WRITEs accepted 0 to 3 edges after four
       burst completions, and a COMMIT while port 5 sends a READ of another
       row to the bank in every edge
   * - second draws
     - ``random`` with seeds 2 and 3, ``migration`` with seed 2

Every refresh command of all eight channels is checked against the model, which
follows the REFRESH settings as they are granted. The frozen tree holds release
1.2's RTL, so its model and bench know only the interval form. The mask's RTL,
its part of the model and the ``refresh_mask`` test form one patch,
eco/refresh_mask.patch, which ``make eco-source`` applies to a copy of rtl/, tb/
and models/ in build/rru_top_eco/src. There the model also follows the channel
mask, and after each setting of ``refresh_mask`` the bench checks that every
channel loaded only the relaxed or only the standard interval, as the mask
gives it. The sign-off allows twelve runs, so ``refresh_mask`` runs behind
``refresh`` in one simulation and adds about 4,300 edges to it.
``make review-eco-case-refresh_mask`` runs it alone on the copy. On the RTL
before the mask (commit 91b9e43) it fails at the first mask write, which that
RTL takes for a standard interval of 2.

With 105 credits a bank, the twelve runs pass in the simulator and in the
sign-off's bench check (Verilator, ``--only bench``), where ``retire_burst``
takes about 0.1 s. The workload run gives 8.000 lookups a cycle with a latency of 9 on
all 64 port-bank pairs. The random run gives 4.914 lookups a cycle, as does the
bench before this change on a copy with 70 credits, and none of its heads now
waits for a credit. Figures for the current commit are in the README.

Credits and the stall rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel retires on a port of its own, so up to eight retires to one bank
are sampled at one edge. A grant at edge ``t`` can find the credits of the
retires at ``t - 5`` to ``t - 1`` still on their way back, at most 40. With 105
credits a head therefore waits for a credit only with at least 65 requests
outstanding to its bank.

The steady pattern of ``tracker_full`` sends 160 READs on channel 3 to bank 6,
one accepted and one retired in every edge, each retired ``N`` edges after its
acceptance. A request accepted at ``a`` is granted at ``a + 2``, so a grant finds
``N - 2`` requests granted and not retired and five retires on their way back.
That leaves ``CREDITS - 3 - N`` credits, and stalls start at ``N = 102``. The
test runs ``N`` = 64, 99, 100, 101 and 102, and expects a wait only at 102.
Tags are 12 bits, so one channel can hold 102 outstanding.

``retire_burst`` runs after bring-up and ENABLE, with no migration. Every
channel opens a row that hashes to bank 4 and sends all its READs to that row.
The test has two rounds:

- 70 READs, nine on each of channels 0 to 5 and eight on channels 6 and 7, are
  granted with no retire. From edge ``r`` every channel retires one of them in
  every edge. One more READ of each channel is accepted at ``r - 1``, so it is
  first arbitrated at ``r + 1``, where 62 requests are outstanding. The first of
  them must be granted at ``r + 1`` (``retire_burst_first_grant``).
- ``CREDITS`` READs, fourteen on channel 0 and thirteen on each other channel,
  take every credit, and one more READ waits at every port head. From ``r``
  there are eight retires an edge, so ``105 - 8i`` are outstanding at ``r + i``.
  The heads may wait up to ``r + 5``, where 65 are outstanding, and the first
  must be granted at ``r + 6`` (``retire_burst_boundary_grant``), when the
  credits of the retires at ``r`` come back.

The test also checks that every held READ is granted before the retires start
(``retire_burst_all_granted``) and retired at its own edge
(``retire_burst_retire_edges``). Its COVER lines give the outstanding counts:

.. code-block:: text

   COVER 70 held: outstanding 62 at r + 1, first waiting READ granted at r + 1
   COVER 105 held: outstanding at r to r + 6: 105 97 89 81 73 65 57; first waiting READ granted at r + 6
   COVER 96 edges of waiting for a credit, at least 65 outstanding at each

We ran ``retire_burst`` in the simulator on the current RTL and on a copy of
it in the build folder whose ``rru_pkg`` has the old line,
``TRACKER_ENTRIES = TRACKER_DEPTH + CREDIT_DELAY``:

.. list-table::
   :header-rows: 1

   * - Credits a bank
     - First grant, 70 held
     - First grant, ``CREDITS`` held
     - Failed checks
   * - 105
     - ``r + 1``
     - ``r + 6``
     - none
   * - 70
     - ``r + 6``
     - not reached, 70 of 105 granted
     - ``stall_rule`` 8, ``no_wait_without_contention`` 8,
       ``retire_burst_first_grant``, then the second round's checks,
       ``request_leaves`` and those that follow from it

With 70 credits the first failure is
``[stall_rule] bank 4 kept port 6 head#86 waiting at edge 387 with 62
outstanding``. The wait loop stops at the first edge without a cause, so each
head is counted once. The same old line is a planted fault of the top's
sign-off (tests/faults/stall_rule_one_retire.patch), which ``make
review-case-retire_burst`` must fail with ``stall_rule``. It was tried by
applying the patch to a copy of the tree and running that target, which failed
with ``stall_rule`` among its checks. The sign-off's faults check was not run.

Open rows
~~~~~~~~~

``open_rows`` runs after bring-up and ENABLE. Every channel sends an ACTIVATE
of a row in each of its 32 DRAM banks (``pick_row(c, b, 0)``), so all 256 rows
of the quadrant are open in bank 0 at once. Each ACTIVATE is retired only after
the ``xreq`` of its PRECHARGE. Once every ACTIVATE has left, the test sends the
256 PRECHARGEs, each retired at the edge after its own ``xreq``.

Every request must be on ``xreq`` within a bound, or ``request_leaves`` fails.
For request ``i`` of a port, counted from 0, in a list handed to the ports at
edge ``t0``, the bound is ``t0 + 8i + 18``:

- two edges to its acceptance, and two more to its first arbitration,
- at most eight cycles of round robin for it and for each request ahead of it in
  its port,
- seven edges from grant to ``xreq``.

No request of the test waits for a credit. An ACTIVATE takes none. A PRECHARGE
retired at the edge after its ``xreq`` frees its credit for a grant 14 edges
after its own, so with one grant a cycle at most 14 of the 105 credits are ever
taken. The bound of a port's last request, ``t0 + 266``, is also the earliest
edge at which the 256th request to one bank can leave, so the bank must grant
in every cycle. On the current RTL both halves meet it with a least margin of
0 edges, and the bank holds 256 open rows (``open_rows_all_open``).

Before the amendment, an ACTIVATE took a credit and held it until its retire,
which the decoder sent only after the PRECHARGE of its row. The amended bench
was run in the simulator on the RTL of commit 3c0b967 and on the current RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ACTIVATEs late
     - PRECHARGEs late
     - Failed checks
   * - 3c0b967
     - 186 of 256, every one after the 70th
     - 256 of 256
     - ``request_leaves`` 442, ``open_rows_all_open`` 1 (70 open),
       ``all_requests_retired`` 1
   * - current
     - 0 of 256
     - 0 of 256
     - none

The bench's checks follow the amended rules. These checks changed:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Now
   * - ``credit_at_grant``, and the credit cause of a wait
     - every non-CONFIG request takes a credit, every retire returns one
     - only READ, WRITE, PRECHARGE and illegal ops
   * - ``xreq_fields`` and STATUS in DRAIN
     - DRAIN lasts until every request to ``R`` is retired, the open ACTIVATE
       included
     - an ACTIVATE counts until its ``xreq``, and DRAIN lasts while a row of
       ``R``'s pair is open in the bank
   * - ``drain_activate_held_to_spare``
     - the ACTIVATE that reopens ``R`` is granted after the retire of the open
       ACTIVATE
     - after the retire of the PRECHARGE that closed ``R``
   * - ``done_after_precharge`` (was ``done_after_activate_retire``)
     - DONE is seen after the retire of the open ACTIVATE
     - after the retire of its PRECHARGE

New checks are the two decoder rules above, ``open_rows_all_open``, the bound
of ``open_rows`` and those of a new case at the end of the migration run. There
another row of ``R``'s channel and DRAM bank is open in the bank during DRAIN:

- STATUS stays at DRAIN (``drain_waits_for_other_row``), and a READ of ``R``
  keeps ``R`` (``drain_other_row_read_kept``).
- The row's PRECHARGE meets a bad way in its set and is refused with PARITY
  (``drain_close_refused``), and STATUS still shows DRAIN
  (``drain_waits_after_refused_close``).
- With a READ of ``R`` kept outstanding, the set is repaired and the PRECHARGE
  sent again (``drain_close_again``), and then an ACTIVATE of a third row of the
  pair is refused with PARITY (``drain_open_refused``).
- Once the READ is retired, DONE comes after both it and the executed PRECHARGE
  (``done_after_other_row_closed``). A refused ACTIVATE that set the map would
  hold it.

The model allows DONE anywhere in its eight-edge window. A scratch copy of the
bench, not kept, sent a STATUS in every edge after the grant ``p`` of the
PRECHARGE that closed the other row, and saw DRAIN up to ``p + 2`` and DONE from
``p + 3``, which is the note's DONE at ``p + 6`` reported from three edges
before.

The two migration runs had failed on the amended RTL with a STATUS of DRAIN
where the old model expected DONE. The stimulus caused it. The rotating
traffic of the migration run drew ACTIVATEs and PRECHARGEs of random rows, so it
opened second rows in a DRAM bank, closed rows that were not open, and left
rows open. With the amended model and the old stimulus, the run with seed 1
gives ``host_one_open_row`` 746 times and ``host_precharge_open_row`` 662 times
(729 and 611 with seed 2). The
first drain that hangs is that of bank 2 (seed 1), whose ``R`` is in channel 3,
DRAM bank 18, while row ``0a8b`` of the same pair and bank has been open since
a grant at edge 1585. The model then expects DRAIN as well, and the run fails
on ``migration_state_reached``. The generators now keep the decoder rules, and
both runs pass.

Only one drawn mutant fell in the open-row map, so we planted faults by hand in
scratch copies of the RTL and ran the migration, reset, config, random and
``tracker_full,open_rows`` runs in the simulator on each of the first five, and
the migration run on the sixth:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail, with a named check of each
   * - the map left out of the drain query
     - migration (``drain_waits_for_stalled_row``), reset
       (``reset_between_commit_and_done``), config and random (``xreq_fields``)
   * - the map index as ``{DRAM bank, channel}`` when written
     - the same as above
   * - a PRECHARGE never clears its bit
     - migration and config (``migration_state_reached``), random
       (``request_leaves``)
   * - no reset of the map
     - reset (``migration_state_reached``)
   * - refused ACTIVATEs and PRECHARGEs executed
     - migration (``drain_waits_after_refused_close``)
   * - refused ACTIVATEs executed
     - migration (``done_after_other_row_closed``)

Before the refused case was added, the fifth passed every run. None of the
first five fails ``open_rows`` itself, which checks the credits and holds no
drain.

The fourth also has a case of its own in the reset run. A reset leaves a row
of channel 6, DRAM bank 17 open in bank 5, and after the reload and ENABLE
another row of that pair and bank is migrated and committed. A STATUS granted
from the 10th edge after the COMMIT's grant must show DONE
(``reset_clears_open_rows``), and the ACTIVATE of ``R`` sent after it must leave
translated to ``S`` 9 edges after its acceptance
(``reset_open_rows_activate_to_spare``). The hold on ACTIVATEs acts from the
sixth edge after the COMMIT's grant, the drain is checked from the fifth edge
after that and DONE follows two edges later, so with nothing to ``R``
outstanding DONE comes by the 13th edge and a STATUS granted three edges
earlier reports it. On the RTL the STATUS is granted at the 11th edge and shows
DONE. With the map's reset taken out (tests/faults/open_rows_not_reset.patch)
it shows DRAIN, the ACTIVATE never leaves, and the run fails on both checks
before the older case fails on ``migration_state_reached``.

With ``open_rows`` and the refused case in the bench, the bench, coverage and
mutant checks alone on the RTL as last changed in commit f56d735 give:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All modules
     - Control logic
     - Survivor
   * - top
     - 699 of 699
     - 291 of 291
     - 30 of 30
     - 20 of 20
     - none (94 set aside by rule)
   * - partition
     - 371 of 371
     - 167 of 167
     - 30 of 30
     - 19 of 20
     - 96, ``in_burst_ok``, argued below (97 set aside by rule)

The partition's new lines are the open-row map and the restored assertions. The
only drawn mutant in the map, ``s5_op == OP_ACTIVATE`` inverted in
``row_opened`` (top, number 106), was caught by ``random`` with seed 2. The
twelve runs take 13.9 s together in the sign-off's Verilator build, of which
``tracker_full,open_rows`` takes 1.3 s.

Partition assertions
--------------------

The table, tracker, free list and sequencer of the partition each end in
immediate assertions, six in all, which are held off until a reset has been
seen and are left out of synthesis. Each has a planted fault in
signoff/rru_bank.toml that makes its bad condition happen through logic
outside the checking module, and the faults check counts it as found only when
the bench run prints that assertion's own message. Without the faults the
config and tracker_full runs print none of the six messages, and a push into
the full free list is seen by its assertion alone, since it still answers
LIST_FULL and the rest of the config run passes.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Run
     - Assertion
   * - ``check_table_slot``
     - a TABLE_WRITE no longer keeps its second slot free
     - ``config``
     - lookup in a write slot
   * - ``check_tracker_alloc``
     - credits start one above ``TRACKER_ENTRIES``
     - ``tracker_full``
     - allocation with no free entry
   * - ``check_freelist_push``
     - FREE_PUSH writes a full list
     - ``config``
     - push into a full list
   * - ``check_freelist_take``
     - MIGRATE ignores NO_SPARE
     - ``config``
     - take without a matching entry
   * - ``check_migration_start``
     - MIGRATE ignores BUSY
     - ``config``
     - start while a migration is active
   * - ``check_migration_commit``
     - COMMIT is never refused
     - ``config``
     - commit outside COPIED

Coverage and mutants
--------------------

The twelve runs reach 100% of lines and branches at both levels, with no
exclusion. The first mutant draw left 21 of 30 caught at the top and 18 of 30 in
the partition, with survivors in the tracker's retire match, the free list and
the copy's hold. Each of those got a directed check from the interface note. The
check that a copy moves on within 200 edges of the last release of its hold is a
bound of the bench, not of the interface note. A second draw (``--seed 2``)
catches 29 and 26 of 30.

The check passes at both levels. The same draw gives these counts in the last
full sign-off runs (rru_bank-05, rru_top-06), and again in runs of the bench,
coverage and mutant checks alone on the RTL and bench of commit 1ca831e
(build/mutants/rru_bank and build/mutants/rru_top):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivor
   * - partition
     - 30 of 30
     - 19 of 20
     - 96, ``in_tag[5:1] == burst`` stuck at 1 in ``in_burst_ok``
   * - top
     - 30 of 30
     - 19 of 20
     - 94, ``step == STEP_LOAD`` stuck at 0 in ``buffer_ce`` of ``u_bank3``

Both survivors are in the copy sequencer (rtl/rru_bank_migseq.sv), and neither
changes an output under inputs that the interface note allows, so the bench
has no test for them.

The burst compare matters only when an answer reaches a bank that waits for read
data or a completion and carries another burst. The hub decodes the source bank,
so another bank's answers never reach it. A bank has one copy command open at a
time, the data path answers only the commands it was given and serves those of
one bank in order, and the host starts no MIGRATE after a reset before every
earlier command has been answered. Every answer that a waiting bank sees is
therefore for its current burst. A scratch copy of the bench, not kept, put a
read beat of the next burst ahead of the real one four times per run, which the
interface note does not allow. With the mutant in every bank, the config,
migration and reset runs then fail on ``mig_write_data``. The design passes the
config and reset runs with the extra beats, and the migration run fails only on
the bench's own count of writes around a hold, since the real beat comes one
cycle later.

The copy buffer's enable in the load step decides only whether the memory reads
the same word a second time. With the enable low, the memory model's read output
is unknown in the next cycle, so beat 1 would be wrong if beat 0 were taken in
the first cycle of the write step. The hub grants a bank only from a register of
its valid, which is low in the load step, so beat 0 leaves in the second cycle
at the earliest, after a read with the enable high has restored the word.
``mig_out_ready`` can only delay that grant. A scratch copy of the bench that
watches every bank found all 4,630 beat-0 transfers of the twelve runs two or
more cycles into the write step, and the twelve runs pass with the mutant in
every bank. Both scratch benches were run in the simulator.

Relaxed channel mask
~~~~~~~~~~~~~~~~~~~~

With the channel mask of release 1.3 in the RTL (commit e40ea04), the twelve runs
still reach 100% of the top's lines (674) and branches (274). The mutant check
passes on three draws at the top:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Mutants in the mask logic
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - ``--seed 2``
     - 29 of 30
     - 16 of 20
     - none
   * - ``--seed 3``
     - 28 of 30
     - 15 of 20
     - ``refresh_write`` stuck at 0 in ``mask_write``, caught by
       ``refresh_mask``

The survivors of the second and third draws are all in the partition (lookup
hold match, copy sequencer and its buffer, table write enable, free-list push gate) or in a
port's accept, none in the refresh path. Because only one draw reached the
mask logic, seven faults were also planted by hand in copies of
``rru_cfg``: the mask ignored, the mask written by the interval form, by both
forms, the intervals written by both forms, a mask reset to zeros, no mask
reset, and the mask taken from ``p[7:0]``. Each fails ``refresh_mask``
when it runs alone. Four of them (the mask written by the interval form or by both forms,
reset to zeros, or not reset) already fail ``refresh`` in the combined run. All
seven are now planted faults of the ECO's sign-off configuration (rru_top_eco),
each a patch in tests/faults/ that applies to the patched copy, listed below.

With the mask split out as an ECO patch, the frozen top and the patched copy
were run apart on the sources of commit bcf5451. The top and the copy ran in the
working tree and again from a fresh clone with an empty build folder, with the
same results. The partition and the synthesis ran in the working tree alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - rru_top, ``--only lock,design,bench``
     - PASS, 12 runs, bench 15 of 15 items
   * - rru_bank, ``--only lock,design,bench,coverage,mutants``
     - PASS, lines 346 of 346, branches 150 of 150, mutants 30 of 30 and
       control 19 of 20 (survivor 96, ``in_burst_ok``, argued above)
   * - ``make eco-source``
     - the patch applies with every hunk at its own lines
   * - rru_top_eco, ``--only lock,design,bench,coverage,mutants``
     - PASS, 12 runs, lines 674 of 674, branches 274 of 274, mutants 30 of 30
       and control 20 of 20 (number 94 set aside by rule)
   * - rru_top_eco, ``--only faults``
     - PASS, 7 of 7
   * - ``make eco-source-selftest``
     - both bad patches fail the copy
   * - ``make synth-rru_top_eco``
     - 24,352 cells and 6,095 registers (frozen top 24,162 and 6,087)

The fresh clone lies outside the project's folder layout, so lock had nothing to
compare there (N/A) and passed in the working tree. No locked limits file carries the name rru_top_eco, so its
lock check compares the locked files alone. The frozen top's coverage and
mutants were not rerun here, since CI no longer runs them on it. Its last
figures are those above from before the split.

The ECO's whole sign-off (signoff/rru_top_eco.toml) then ran on its layout in
the development build of commit 272333b's flow (runs/refresh-mask-eco.rst): the
bench on the patched copy (15 of 15 items, ``refresh_mask`` among the runs),
lines 674 of 674 and branches 274 of 274, mutants 30 of 30 and control 20 of 20
(number 94 set aside by rule), gate simulation of the ECO's netlist 24 of 24,
rtl against the patched RTL and equiv against its synthesis, and the seven mask
faults 7 of 7. The release run of 5a17b02 (runs/release-1.3.txt) repeated them from a
clean clone with the release bars, with the same results.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted in the copy's ``rru_cfg``
     - First failing check
   * - ``refresh_mask_ignored``
     - the rest counters take the relaxed enable alone
     - ``refresh_rest_spacing``
   * - ``refresh_mask_interval_form``
     - the mask written by the interval form instead of the mask form
     - ``refresh_rest_spacing``
   * - ``refresh_mask_both_forms``
     - the mask written by both forms
     - ``refresh_rest_spacing``
   * - ``refresh_intervals_both_forms``
     - the intervals and relaxed enable written by both forms
     - ``refresh_spare_spacing``
   * - ``refresh_mask_reset_zeros``
     - the mask reset to all zeros
     - ``refresh_rest_spacing``
   * - ``refresh_mask_no_reset``
     - no mask reset
     - ``refresh_rest_spacing``, after the reset in mid-count
   * - ``refresh_mask_low_bits``
     - the mask taken from ``p[7:0]``
     - ``refresh_rest_spacing``

Each also fails ``refresh_mask_rate``.

Survivors of the second and third draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most survivors of ``--seed 2`` and ``--seed 3`` sat in a bank that the
directed tests did not use. A mutant is drawn in one instance, and the copy,
table and free-list tests ran in one or two banks. ``bank_copies`` repeats
their cases in all eight banks. The write tokens of the bench are now spread
over 32 bits (the request number times an odd constant). With plain request
numbers, bit 22 of every copy read beat 0 was 1, so a data bit of the copy
buffer stuck at 1 could not be seen.

Each survivor was planted by hand in its own instance in a scratch copy of the
RTL and run in the simulator:

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Answer
   * - 2, 3
     - ``key == held_key`` stuck at 1 in the S5 term of ``pipe_hold_match``
       (``u_bank6``)
     - caught by ``bank_copies``: every request in S5 holds the drain, so under
       the stream the STATUS 30 edges after the COMMIT shows DRAIN, not DONE
   * - 2, 90
     - ``last_burst`` stuck at 1 in the ``settle`` reload (``u_bank2``)
     - caught by ``bank_copies``: the next burst's copy read passes the single
       WRITE granted at the completion edge (``copy_read_after_writes``)
   * - 3, 1
     - ``beat0[22]`` stuck at 1 at the copy buffer's write data (``u_bank5``)
     - caught by ``bank_copies`` (``mig_write_data``) once tokens use all bits
   * - 3, 90
     - ``~wr_way[1]`` stuck at 1 in ``write_a`` of the table (``u_bank0``)
     - caught by ``bank_copies``: a write of way 2 overwrites way 0, and the
       READ of way 0's row is not remapped
   * - 3, 92
     - ``push_select[8]`` stuck at 1 in entry 8's clock enable (``u_bank4``)
     - caught by ``bank_copies``: entry 8 takes the ninth push, and the MIGRATE
       of entry 8's channel and DRAM bank gets NO_SPARE
   * - 2, 95; 3, 97; 3, 107
     - the ``op == OP_WRITE`` compare in the S3 term (2, 95) or the S4 term of
       ``pipe_hold_match``, stuck at 0 or comparing with READ
     - unreachable, see below
   * - 2, 103; 3, 100
     - ``step == STEP_COMPLETE`` stuck at 1 in ``in_done``
     - unreachable, see below
   * - 2, 105
     - ``rst_n`` stuck at 1 in ``accept`` of port 5
     - unreachable, see below
   * - 3, 9
     - ``in_tag[5:1] == burst`` stuck at 1 in ``in_burst_ok``
     - unreachable, as argued above for the partition

The WRITE compare of ``pipe_hold_match`` acts only in COPY, where the hold
key also blocks WRITEs to the held burst at the arbiters. A hold key change at
edge ``h`` reloads ``settle``, blocks grants from ``h + 2`` on, and arms the
drain check so that its first decision uses the pipeline after edge ``h + 4``.
The last WRITE let through, granted at ``h + 1``, is then in S5, and every
earlier one is in the tracker. S3 and S4 can only hold slots granted at ``h + 2``
or later, which are never WRITEs to the held burst of ``R``. The hold stays until
the copy completes, so the S3 and S4 WRITE terms never decide a copy. In DRAIN
the terms match on the row alone, and the compare is not used. With each of the
three mutants in its own bank, all twelve runs pass.

A completion reaches the sequencer only in step COMPLETE. The data path answers
a copy write once, after both beats, and the step turns to COMPLETE at the
transfer of beat 1, a cycle or more before the answer. The only other answers
are the late ones after a reset, which reach a bank with ``copied`` at 0 and the
step IDLE. There the mutant reloads ``settle`` and sets the burst bits of the
hold key while its valid bit is 0, which no arbiter reads, and the next MIGRATE
loads both again. With the mutant in ``u_bank0``, all twelve runs pass.

With ``rst_n`` left out of ``accept``, port 5 takes a request at the first edge
of a reset into ``s0_valid`` for one cycle. Its queue, room flags and
``s0_valid`` are reset from the registered reset at the next edge, and
``req_ready`` is held low by ``rst_n``, which stays low for at least four edges.
The request never reaches a queue entry that is valid, so nothing at the ports
changes. The reset run drives every ``req_valid`` high at the first reset edge,
and all twelve runs pass with the mutant.

With ``bank_copies`` in the bench (commit 16084ea), the bench, coverage and
mutant checks alone give at the top:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - ``--seed 2``
     - 30 of 30
     - 17 of 20
     - 95, 103, 105
   * - ``--seed 3``
     - 29 of 30
     - 17 of 20
     - 9, 97, 100, 107

Every survivor left is one of the unreachable ones above. Lines (674 of 674)
and branches (274 of 274) stay at 100%. The twelve runs take 10.6 s together
in the sign-off's Verilator build, of which ``passthrough,bank_copies`` takes
0.9 s for about 11,500 edges.

The partition's default draw is unchanged: 30 of 30 and 19 of 20, with the
``in_burst_ok`` survivor argued above, and 100% of its lines (346) and branches
(150).

Survivors of the sign-off draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off draw of 150 mutants of the netlist left two survivors,
number 29 among all modules and number 94 in the control logic.

Mutant 29 inverts bit 1 of ``entry_ch[i] & query_ch_onehot`` in the hold
query of one tracker entry of ``u_bank1`` (rtl/rru_bank_tracker.sv). With a
channel-1 key, that entry no longer matches a channel-1 request it holds. With
any other pair of channels, it matches a request of another channel with the
same DRAM bank and row. The second half cannot be reached. The hash sends
channel ``c``, DRAM bank ``d`` and row ``r`` to remap bank ``r[2:0] ^ c ^
d[2:0]``, so the same DRAM bank and row of another channel always land in
another remap bank and never in the tracker that holds the key.

The first half is caught by ``query_entries``. It runs ``migrate_full_trackers``
four times with ``R`` in channel 1 of every bank and the WRITEs to bursts 0 to
31 in entries 0 to 31, 32 to 63, 64 to 95 and 73 to 104. Every other entry
holds a READ of ``R``, so the held burst's WRITE is the only entry that the copy
query can match. Before this, the test ran only with ``R`` in channel ``k + 1``
of bank ``k`` and left entries 64 to 72 without a lone WRITE, so channel 1 was
checked only in bank 0. All 840 requests of a round leave on port 1, and its
retires take one edge each, so the round waits for every retire before the
COMMIT. The test adds about 16,600 edges to the parity run.

We planted the inversion by hand in copies of the RTL in the build folder. The
tracker module is shared by the eight banks, so a copy cannot hold it in
``u_bank1`` alone, and each copy has it in every bank:

.. list-table::
   :header-rows: 1

   * - Entries mutated
     - ``+test=parity,query_entries``
     - First failing check
   * - all 105
     - FAIL, 1,854 errors
     - ``copy_read_after_writes``, burst 0 of the first round
   * - 0
     - FAIL, 15 errors
     - ``copy_read_after_writes``, burst 0 of the first round
   * - 70
     - FAIL, 14 errors
     - ``copy_read_after_writes``, burst 6 of the third round
   * - 104
     - FAIL, 15 errors
     - ``copy_read_after_writes``, burst 31 of the fourth round

Each copy also fails ``copy_waits_for_open_writes``. On the RTL the run passes.
The sign-off's bench, coverage and mutant checks run again with ``--only`` on
the tree with ``query_entries`` (commit f9924fb) caught mutant 29 in
``parity,query_entries``: 30 of 30 at the top, and 20 of 20 in the control draw,
where mutant 94 was set aside by the sign-off's own rule for a change of a RAM's
idle pins and redrawn. The partition's draw stayed at 30 of 30 and 19 of 20.
The drain side (a channel-1 request to ``R`` left last in the entry) has no
test of its own, because the copy side already reaches every entry.

Mutant 94 holds the ``step == STEP_LOAD`` term of ``buffer_ce`` at 0 in
``u_bank3`` (rtl/rru_bank_migseq.sv). It changes no output under inputs that
the interface note allows, as argued under Coverage and mutants. The memory
read in the load step only repeats the fetch's read, and beat 0 cannot leave
in the first cycle of the write step because the hub grants from a register of
the bank's valid. We checked this again with the mutant in every bank and a
watch in the copy that prints every beat-0 transfer. In the twelve runs,
``query_entries`` included, all 6,082 beat-0 transfers came two or more cycles
into the write step with the buffer's output known, and all twelve runs pass.

Migration models
----------------

Two Murphi models in ``model/`` check the migration rules before and alongside
the RTL. ``make model`` runs both; model/README.rst gives their sizes, run times,
what they leave out and what they found.

Own checks
----------

These run from make and cover what the sign-off command does not measure. Each
was seen to fail once on a damaged input.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Seen to fail on
   * - ``xcheck``
     - four-state simulation from an all-X start: no control output is unknown
       from the first edge of reset on (partition from the second, since it
       registers ``rst_n`` at its pin)
     - a copy of the RTL with the reset of ``lkr_valid`` or ``ref_valid`` removed
   * - ``scan-shift-rru_bank``, ``scan-shift-rru_top``
     - traces every chain in the netlist, then shifts a pattern through all of
       them at once and checks length and polarity
     - a copy of the netlist with two scan inputs swapped
   * - ``flat-timing``
     - both levels flat with extracted parasitics at SS and FF, one corner a
       session: every driver annotated (nets that the layout leaves unrouted,
       whose pins touch, counted apart), setup, hold, the pass-through budgets and
       the skew between flip-flops across every partition boundary, at most 30 ps,
       each register's latency the mean of its late and early clock arrival at
       its own clock pin
     - a missing partition SPEF, a partition SPEF of one net, a 300 ps clock, a
       10 ps skew limit
   * - ``boundary-skew``
     - the boundary skew verdict of every mode and corner of the last
       ``flat-timing`` run, of the layout under check; a group over 30 ps passes
       only as its row of signoff/pending (``rru_top.boundary_skew.GROUP``) at no
       more than the row's figure, and a row that no mode and corner found over
       30 ps fails
     - a log of another layout; copies of the pending list with the lookup
       results' figure at 10 ps and the retires' row taken out, and with a row
       for the hold group, which meets 30 ps (``flat-timing-selftest``)
   * - ``review-cases``, ``review-selftest``
     - the bench runs that show the design review's R2 cases (config, migration,
       reset) pass on the RTL, and each case is found again when its fix is taken
       out of a copy of the RTL (scripts/plant_fault.py), by the named check
     - the five planted faults fail ``review-cases``' tests; ``review-selftest``
       counts a fault as found only on BENCH FAIL with the named check
   * - ``eco-source``
     - the ECO patch applies to a copy of the frozen rtl/, tb/ and models/,
       every hunk at its own lines with no fuzz
     - a patch with one context line changed, a patch whose hunks all start
       two lines early (``eco-source-selftest``)
   * - ``review-eco-case-refresh_mask``
     - ``refresh_mask`` alone on the patched copy, passing only on BENCH PASS
     - the seven mask faults of rru_top_eco, each found by its named check
   * - ``grant-loop``
     - each port's arbitration loop on the routed top at SS with extracted
       parasitics (queue head, hold compare, credit, arbiter, pop): slack at
       least 0 and at most 380 um of wire out and back, measured cell to cell
     - a 300 ps clock, a 100 um wire limit, a missing parasitics file
   * - ``check-rru_bank``
     - placed layout and flow settings against the floorplan and scan targets
     - a pin off its edge, a turned macro, a cut scan input
   * - SLVT share, utilization
     - at most 32% SLVT cells; 53% of the core
     - all cells renamed to SLVT; a memory removed
   * - the pending list (scripts/pending.py), read by ``check-rru_bank``,
       ``check-rru_top`` and the utilization script
     - a miss of the partition's utilization passes only as the row
       ``rru_bank.utilization`` at no more than the row's figure; a row under
       which no miss is found fails; a reason must start with its figure
     - copies of the list without the row, with its figure at 60%, and with a
       reason that does not start with a figure; the row left in on a copy of
       the partition's configuration whose core holds the cells at 52.9%
       (``pending-selftest``)
