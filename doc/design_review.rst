Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below is a failing
case that they worked through, with the fix taken into the plan and the
interface note, and the test or run that covers it. Bench runs are named by their
``+test`` argument. A second reading of the plan later added the cases marked R2. The case
marked L1 was found while closing the top's timing, and a third reading, of the
constraints, flow scripts and run records against the requirements, added the
cases marked R3. A fourth reading, of the plan for release 1.3's ECO (the relaxed
channel mask on release 1.2's routed top), given the requirements, that plan, the
record of the wiring-only attempts and the sign-off command's notes on frozen
checks and ECOs, added the cases marked R4; that ECO's scripts and sign-off
configuration run at its commit 5a17b02. A fifth reading, of the plan's change
to credits and the drain after open rows hashed to one bank hung the unit (case
R5-1, from a failing bench test), given the requirements, the plan and the
interface note, added the cases R5-2 to R5-7. A sixth reading, of the plan's
change to the credit pool and tracker for eight retires a cycle (case R5-4),
given the requirements, the plan and the interface note, added the cases R6-1 to
R6-5.

The R2 cases were then run again on the design as it stands (runs/, review
cases): each case's bench test passes on the RTL (``make review-cases``), each
fails with its named check on a copy of the RTL with that case's fix taken out
(``make review-selftest``, faults written by scripts/plant_fault.py), and the
grant loop of R2-2 is timed on the routed top (``make grant-loop``). All five
held for the plan and are handled in the design; none needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Ways 0 and 1 share a 64-bit SRAM word with no write mask. Loading way 1 of
       a set after way 0 wiped way 0, so a weak row went back to relaxed refresh.
     - serious
     - Every table write is a read-modify-write over two slots of its bank. The
       merged word is written in the slot after the read, so no lookup falls in
       between.
     - ``config``: all four ways of one set written back to back with lookups
       between; ``migration_pipeline`` model
   * - 2
     - The commit waited for a free slot, which never comes at rated load, so
       every later MIGRATE was refused.
     - serious
     - COMMIT is a host packet and an ordinary two-slot table write.
     - ``migration``: COMMIT at workload rate reaches DONE with latency 9 kept
   * - 3
     - Reads of ``R`` moved to ``S`` while a mirrored write was still
       unretired, so a read could return old data.
     - serious
     - Reads stay on ``R`` until DONE. After COMMIT the migration register keeps
       the old translation until nothing to ``R`` is granted or outstanding.
     - ``migration``: read of ``R`` after an unretired mirrored write;
       ``migration_messages`` model
   * - 4
     - The copy read raced writes in S3 to S6, and a hot burst starved the
       copy.
     - serious
     - New writes to the burst being copied are held at their ports until its
       copy write completes, and the copy read waits until no such write is
       granted or outstanding. No dirty marking.
     - ``migration``: writes to that burst in every cycle around the hold, and
       one write every 20 cycles throughout; both models
   * - 5
     - MIGRATE of a row already remapped made two ways for one row, and MIGRATE
       into a full set never committed.
     - serious
     - MIGRATE reads ``R``'s set in its own slot and is refused on an active
       migration, a parity error, a hit, a full set or no spare; otherwise it
       reserves a way.
     - ``config``: each refusal and its code
   * - 6
     - After a reset, traffic reached weak rows before the host reloaded the
       table, and late completions of an aborted copy could be taken by a new
       migration.
     - serious
     - Port 0 takes CONFIG only and ports 1 to 7 stay closed until ENABLE. The
       host maps ``R`` to ``S`` exactly when its COMMIT was accepted, and starts
       no MIGRATE until old copy commands have been answered.
     - ``reset``: in mid-traffic, mid-copy and between COMMIT and DONE, each with
       an access in the first open cycle
   * - 7
     - The credit loop stalled a bank at 29 outstanding with depth 32, and the
       die measured 7.3 lookups a cycle.
     - serious
     - Tracker and credit pool have ``TRACKER_DEPTH + 1 + 8 x 5`` entries (R5-4),
       and the stall rule is stated in edges.
     - ``tracker_full``: steady patterns at ``TRACKER_DEPTH`` and at 99 to 102
       outstanding; ``retire_burst``; ``workload`` figures
   * - 8
     - Eight lookups a cycle need a conflict-free spread. Uniform random banks
       with in-order ports saturate near five.
     - serious
     - Ports stay in order. The workload sends each cycle's eight requests to
       eight banks chosen with the documented hash. The random run reports its
       own figure.
     - ``workload`` and ``random`` figures, runs/
   * - 9
     - The centre channel and bands were too narrow for their wires, and the end
       ports' horizontal legs could not run over the partitions.
     - serious
     - S1 and S2 in the middle of the channel, S7 at each channel's eighth,
       channel 64 um, bands 14 um, die 466 x 364 um.
     - net count at every cut and the congestion map at the first global route
       of the top, runs/
   * - 10
     - The loser's hold path crossed the die and back in one cycle.
     - minor
     - The queue is at S1 and S0 is a plain register driven by queue credit.
     - placed timing of ``rru_top``, runs/
   * - 11
     - Identical partitions had no bank index for ``mig_in``.
     - minor
     - The hub decodes the bank from ``mig_in_tag`` and drives one valid per
       bank.
     - ``migration``: two banks migrating at once
   * - 12
     - A handshake at the first edge of a reset was accepted and then lost.
     - minor
     - A transfer needs ``rst_n`` high as well as valid and ready.
     - ``reset``: ``rst_n`` asserted with ``req_valid`` high on every port
   * - 13
     - The kit's 256x64 model ORs each write into the old word, so the sweep
       cleared nothing in simulation.
     - minor
     - The project's own overwrite models of both SRAMs in every simulation.
     - ``config``: overwrite of a valid way with a different entry
   * - 14
     - The S4 to S5 budget of 420 ps was too low for 32-bit parity at SS.
     - minor
     - Budget corrected to about 650 ps.
     - placed timing of ``rru_bank``, runs/
   * - 15
     - Utilization was taken over the outline, not the core.
     - minor
     - The core is sized to 53%.
     - utilization script on the placed and routed ``rru_bank``
   * - R2-1
     - COMMIT changed the translation while the DRAM row ``R`` was open, so a
       WRITE after the COMMIT went to ``S`` while the open row was ``R``; holding
       every request to ``R`` instead hung the port behind its PRECHARGE.
     - serious
     - The decoder retires an ACTIVATE only after its PRECHARGE, so an open row
       is outstanding. After COMMIT only new ACTIVATEs of ``R`` are held, other
       requests keep the mirrored old translation, and DONE waits until nothing
       to ``R`` is outstanding.
     - ``migration``: ACTIVATE outstanding, COMMIT, WRITE, PRECHARGE, ACTIVATE
       held until DONE, read back. Planted faults: the override lifted at COMMIT
       fails ``open_row_write_mirrored``; every request to ``R`` held in DRAIN
       hangs the port (``request_leaves``). Models: ``pipeline_no_drain``,
       ``messages_done_waits_for_port``
   * - R2-2
     - With queues at each channel's eighth and arbiters in front of each
       column, the arbitration loop crossed about 750 um of wire in one cycle.
     - serious
     - Queues and arbiters together in the middle of the centre channel. S0 to
       S1 and S2 to S3 each carry one long wire.
     - ``make grant-loop`` on the routed top (rru_top-05, sign-off parasitics of
       rru_top-06) at SS: every port's loop met, worst slack 100.6 ps, at most
       158 um of wire out and back; fails with a 300 ps clock
   * - R2-3
     - Free-list entries had no channel or DRAM bank, so a migration could copy
       over a live spare row of another DRAM bank.
     - serious
     - Entries carry channel and DRAM bank, and MIGRATE takes only a matching
       one, else NO_SPARE.
     - ``config``: MIGRATE with only another bank's spare on the list;
       ``migration``: the right spare behind two wrong ones. Planted fault: a
       match without channel and DRAM bank fails
       ``migrate_no_spare_other_channel_bank``. An index pushed to two banks'
       lists is a host error, now stated in the interface note; the model
       counts such pushes
   * - R2-4
     - A READ waiting on port 0 through a reset either blocked the CONFIG
       packets behind it or reached a weak row.
     - serious
     - Before ENABLE, port 0 accepts every request and answers non-CONFIG ones
       with ``error`` and code NOT_ENABLED.
     - ``reset``: READ held on port 0 through reset, then CONFIG behind it.
       Planted fault: port 0 translating before ENABLE fails
       ``waiting_read_not_enabled``
   * - R2-5
     - The hold reached the ports a cycle after it was set, so a write granted
       in that cycle escaped the copy's check and was lost.
     - serious
     - The bank checks for matching requests only ``HOLD_SETTLE`` cycles after
       setting the hold, after every earlier grant is in its S3.
     - ``migration``: a write in each cycle around the hold;
       ``migration_pipeline`` model with S1 and the hold registers. Planted
       fault: ``HOLD_SETTLE`` 0 fails ``copy_read_after_writes``. At 2 the
       pipeline model and the migration run with seed 2 fail (seed 1 passes), at
       3 both pass, so the 4 in use leaves one cycle
   * - L1
     - The spec clears the output valids at the edge after the first low edge
       of ``rst_n``, so the raw reset must cross about 610 um from the west pin
       to the far corners within one cycle, after its 400 ps input budget. With
       one reset gate shared by both bands it missed by 204 ps.
     - serious
     - Each band takes ``rst_n`` through a kept buffer, and the north band has
       its own copies of ``rst_n_q`` and ``running``, so no reset gate is shared.
     - routed timing of ``rru_top`` at sign-off, runs/ (rru_top-03);
       ``reset``: outputs low from the edge after the first low edge
   * - R3-1
     - Both modes held ``scan_en`` constant, so the enable's net from the west
       pin to every SE pin of eight partitions and the top was timed nowhere,
       the views had no arc on it, and die integration could not time the pin.
       Once timed, the first layout missed hold on it by 49.5 ps at the station
       flops in shift mode.
     - serious
     - The shift SDCs leave ``scan_en`` free within the 3.0 ns shift budget
       (5.0 ns at the partition's pin, behind the top's tree), the layout flow
       gives it a 7.4 ns maximum delay with the functional hold, and the views
       of both levels are written with it free, so they carry its arcs.
     - Flat timing in both modes at SS and FF reports the enable's tree, worst
       slew and slack; ``make handoff`` fails on a Liberty view without arcs on
       ``scan_en`` (runs/, rru_top-07)
   * - R3-2
     - The top's tree was the stock builder's: the partitions' clock pins were
       reached at about 320 ps and the top's registers at 470 to 620 ps at SS,
       so a south-band to centre-channel path lost about 30 ps to OCV and the
       neighbours had to be clocked about 600 ps late.
     - serious
     - A scripted trunk (flow/rru_top/clock_trunk.tcl): an H-tree along the
       centre channel on M6 and M7 to a tap at each column, balanced leaf taps
       by region, tap delays set after the tree and again on the global routes.
     - ``scripts/clock_report.tcl``, flat timing's boundary skew; the latency,
       skew and buffer figures before and after are in runs/ (rru_top-07)
   * - R3-3
     - Only the partition's placed DEF was checked, so a top pin on the wrong
       edge, a partition in the wrong orientation, a plain channel over 12 um or
       a top SLVT share over 32% passed every committed check.
     - serious
     - ``make check-rru_top`` (scripts/check_top.py): pins by edge, partition
       rows and orientation, channels, signal layers, SLVT share at each level
       and over the unit, the partition's utilization.
     - In CI on the placed top and in ``make signoff`` on both final DEFs;
       ``check-rru_top-selftest`` plants five faults, each found with its words
   * - R3-4
     - Global routing was allowed to end congested and detailed routing was cut
       to 20 passes; on an earlier floorplan that path ended with 5,857 router
       violations, caught only at sign-off. The signed-off top's global route
       had 254 edges over the router's reserve, recorded nowhere.
     - serious
     - Global routing of the layout stops on overflow, detailed routing runs the
       stock passes, and the route stage stops on any violation left. The final
       global route's congestion map and the nets at each cut are made by
       ``make congestion-rru_top``; the exploratory map keeps going past overflow.
     - Route stage of ``make gds-rru_top``; runs/ (rru_top-07,
       risk-pass-through)
   * - R3-5
     - Top sign-off times each boundary path through the partition's Liberty
       arcs, so a top path over the partition's 600 ps budget into a copy with a
       short internal path passed, and one set of budgets in all eight
       placements was unshown. Measured, the top took up to 738 ps.
     - serious
     - ``make port-budgets`` holds every boundary pin of each copy to the
       partition's budgets in both modes at SS and FF; the budgets were split
       again by group from the measurement (plan, Partition boundary). A hold
       miss of 4.4 ps at one output is mended on the top's side by the budget
       ECO after routing (flow/rru_top/eco_budgets.tcl, 8 buffers).
     - ``port-budgets`` in ``make signoff`` (PASS on rru_top-09, worst hold
       +11.6 ps; PASS on rru_top-10, worst hold +9.6 ps); ``port-budgets-selftest`` (a tight budget at each check and a
       missing parasitics file must fail); runs/rru_top-07-closure.rst
   * - R3-6
     - README figures without records or against them: cells at first
       synthesis, pass-through budgets on one of four checks, CI without a log,
       a placement map called the routed top.
     - moderate
     - Every README figure names its run and commit; all four pass-through
       checks at both corners; a CI excerpt; the routed top drawn from its GDS;
       cells over the unit and power by part (``make unit-figures``).
     - runs/ (release-1.0, ci), README
   * - R3-7
     - Texts that disagreed with the design: lockups at chain entry and exit,
       every partition port registered, mutant survivors called unreachable
       and the draw caught in full.
     - minor
     - The lockup reason says entry only, the partition SDC names
       ``mig_grant`` as unregistered, and the verification note gives the
       counts as run and why each survivor cannot be reached within the
       interface note.
     - signoff/rru_top.toml, constraints/rru_bank.func.sdc, doc/verification.rst
   * - R4-1
     - Fill listed under the frozen check's ``except`` fails that check: the
       check does not count fill as a placed cell, and an ``except`` pattern
       that matches no change fails.
     - serious
     - ``except`` is left out: the ECO moves, removes and resizes no start
       cell, and the gate that loses its load (``remap15225``) stays in place.
       Fill is held by the project's own placement check, ``make
       eco-placement`` (scripts/eco_placement.py), which fails on any start
       cell but fill that moves, turns, changes master or is removed.
     - ``frozen`` in the ECO's sign-off (signoff/rru_top_eco.toml, 10 of 10
       items, cells_moved, cells_removed and cells_resized 0);
       ``eco-placement`` in ``make signoff`` and its self-test (a moved
       partition, a turned spare gate, a removed lockup latch and a resized
       hold buffer must fail; runs/refresh-mask-eco.rst)
   * - R4-2
     - The router moves neighbours and clock trunk wires, unseen: ``keep =
       clock_tree`` compares cells, places and sinks, not wires, and the top's
       hold at FF had 4.2 ps.
     - serious
     - Only the new and changed nets are routed, in a scratch session where
       every other wired net is a special net of its own shapes; their wiring
       is spliced back and compared with the start net by net
       (scripts/eco_scratch.py, eco_splice.py, eco_compare.py). The goal
       ``nets_rerouted`` is the count, 434 (433 routed and the swept gate's
       output, left without wires). Held clock wires keep their rule's spacing
       by scratch blockages (scripts/eco_violations.py sorts what the router
       reports against them).
     - ``frozen`` and ``goals`` in the ECO's sign-off; ``eco compare: pass``
       against release 1.2's routed top in the ECO's route stage; hold at FF
       before and after in runs/refresh-mask-eco.rst; ``eco-route-selftest``
   * - R4-3
     - The own checks would read the frozen start, which is the ECO's start,
       and not the ECO's layout, netlist and parasitics.
     - serious
     - At release 1.3 a make switch pointed every own check of the top at the
       ECO's layout, its sign-off run and its hold table. Each check prints
       ``layout read:`` with the path and SHA-256 of the DEF it read.
     - The release run's excerpt (runs/release-1.3.txt), each checksum equal to
       the ECO's final DEF
   * - R4-4
     - CI would run well past its aim of about 20 minutes with a second top
       bench, coverage and mutants.
     - moderate
     - The frozen top runs lock, design and bench; the patched copy runs lock,
       design, bench, coverage and mutants.
     - .ci/run; runs/ci.txt
   * - R4-5
     - The mask logic's test evidence could not pass as planned: the default
       mutant draw puts no mutant on the mask logic, and the planted fault
       patched RTL that the frozen tree no longer holds.
     - serious
     - The draw is not changed. Seven faults planted by hand in the mask logic
       are ``[[fault]]`` entries, kept in tests/faults/ and tested by
       ``refresh_mask``; at release 1.3 on the patched copy
       (signoff/rru_top_eco.toml), now on rtl/ (signoff/rru_top.toml).
     - ``faults`` in the ECO's sign-off (7 of 7 found); ``faults`` in the top's
       sign-off
   * - R5-1
     - Open rows hashed to one bank took every credit: an ACTIVATE held its
       credit until its retire, which came only after its row's PRECHARGE, and
       the 71st open row's PRECHARGE waited for a credit for ever. A quadrant
       can hold 256 open rows, a bank 70 credits.
     - serious
     - An ACTIVATE takes no credit and no tracker entry, and its retire is
       ignored; a 256-bit open-row map in each bank, set and cleared at S6,
       holds the drain in its place (plan, Credits and tracker; interface note,
       Credits, Retire and Migration).
     - ``open_rows`` (256 rows open in bank 0, then closed; fails on the RTL of
       3c0b967 with ``request_leaves`` for the 186 ACTIVATEs after the 70th and
       all 256 PRECHARGEs, passes now); ``open_row_credits`` model (the old rule
       as a seed, found as a deadlock)
   * - R5-2
     - "Not refused" was open to a reading in which an ACTIVATE answered with
       PARITY sets the bit. The decoder may then send an ACTIVATE of ``R``,
       which is held, and the bit that holds DONE can be cleared only from
       behind it.
     - moderate
     - The note defines executed as an ``xreq`` with ``error`` 0; a refused
       ACTIVATE or PRECHARGE changes no row, and the decoder sends a refused
       PRECHARGE again. The map takes its enables from the same rule.
     - ``migration``: another row of ``R``'s pair open in DRAIN, its PRECHARGE
       and a later ACTIVATE refused with PARITY (``drain_close_refused``,
       ``drain_open_refused``, ``done_after_other_row_closed``)
   * - R5-3
     - The note's reset list did not name the map. A bit left set across a
       reset would hold a later drain while the held ACTIVATE of ``R`` blocks
       the only port that could clear it.
     - moderate
     - The map is on the partition's registered reset and the note names it.
     - ``reset``: an open row across a reset, then a migration of another row
       of that pair to DONE (``reset_clears_open_rows``); the reset-from-X check
   * - R5-4
     - The stall rule holds only at one retire to a bank a cycle. With eight
       retires a cycle, a bank can refuse a credit at 23 outstanding requests,
       while the requirement allows a stall only above ``TRACKER_DEPTH``.
     - moderate
     - The pool and the tracker have ``TRACKER_DEPTH + 1 + 8 x 5`` entries, 105,
       which covers the credits of eight retires an edge still on their way
       back at a grant, so the rule holds at any retire rate (plan, Credits and
       tracker; interface note, Credits and the stall rule). Its area is R6-1.
     - ``retire_burst`` (70 and 105 held, eight retires an edge; fails on the
       old pool with ``stall_rule``); the model's ``stall_rule`` check in every
       run; planted fault ``stall_rule_one_retire`` in the top's sign-off
   * - R5-5
     - The note counted a row as open from its grant, the map from S6, so a
       model built from the note put DONE four edges late.
     - minor
     - The note counts a row as open from the fourth edge after the grant of
       its ACTIVATE to the fourth edge after the grant of its PRECHARGE.
     - reference model in ``migration`` (DONE after a PRECHARGE, STATUS each
       edge around it); ``pipeline_close_at_grant`` seed of the pipeline model
   * - R5-6
     - The map's area (about 180 to 200 um2) was not in the outline figures and
       could take most of the top's room above the 1.2:1 floor.
     - moderate
     - Measured: 54.2% of the same core at the routed partition (rru_bank-09),
       inside the floorplan check's 51 to 55%, so the outlines stood. The pool
       of R5-4 then took the partition to 65.2% (R6-1).
     - ``make check-rru_bank`` and ``check-rru_top`` on the final layouts
   * - R5-7
     - DONE can now come before an ACTIVATE of ``R`` is retired, where the
       requirement says the remap commits after every earlier request to the
       row has retired.
     - minor
     - The note counts an ACTIVATE as retired at its ``xreq``, its open row
       standing in for it until the PRECHARGE, which is retired before DONE.
       This reading of the requirement is listed open in the README.
     - ``migration`` (ACTIVATEs of ``R`` retired after DONE are ignored); the
       message model
   * - R6-1
     - The 35 more entries take the partition to 7,950 um2 of cells, taps and
       SRAMs in the frozen core of 12,194 um2, 65.2%, against the
       requirement's 53%. Holding 53% would need a core of about 15,000 um2,
       above the outline limit of 12,720 um2.
     - serious
     - None in the design: the outline is a limit and depth 64 keeps the rule
       at 64 outstanding, so both stay. The floorplan checks still allow 51
       to 55%, and the miss stands in signoff/pending as ``rru_bank.utilization``. 53% in this outline needs about 66
       entries, a depth of about 25 with this credit path or about 33 with one
       edge taken out of it. Listed open in the README.
     - ``make check-rru_bank`` and ``check-rru_top`` on the final layouts
       (utilization printed as PENDING, no other finding; runs/pending-list.txt)
   * - R6-2
     - The stall rule's count of outstanding requests (granted, retire not yet
       sampled) differed from the Retire section's (from acceptance to
       retire), and the plan's figure of 22 for the old pool used a six-edge
       window where the path has five.
     - moderate
     - The Credits section counts the requests granted before an edge and not
       retired before it, each of which is outstanding by the Retire section,
       so "outstanding" has one meaning. The old pool's worst case is 30.
     - the model's ``stall_rule`` check counts the same way, without the
       credit count; ``retire_burst`` (62 outstanding at ``r + 1``)
   * - R6-3
     - The tracker's match and count stage, 840 tag comparisons, a 105-input
       OR per port and a count of eight, has no budget in the plan, and grew by
       half.
     - minor
     - Measured at sign-off on rru_bank-10: ``ret_tag_q`` to ``freed`` has
       +64.1 ps at SS, the least of the tracker's paths.
     - sign-off ``slack`` of the partition
   * - R6-4
     - Depth 64 is no longer the depth nearest the 22,000-cell estimate
       (about 60 would be).
     - minor
     - The plan no longer claims it. Depth 64 stays, so the stall rule holds
       at 64 outstanding, and the choice against utilization is R6-1.
     - none
   * - R6-5
     - The utilization figures seemed to use different bases, and the
       floorplan and levels tables disagree with the RTL freeze section.
     - minor
     - Every percentage counts cells, taps and SRAMs (scripts/utilization.py).
       Only the freeze's 3,528 um2 leaves out 42 um2 of taps. The tables give
       the freeze and the estimate, and the RTL freeze section gives the
       layout as it now is.
     - ``make check-rru_bank``
