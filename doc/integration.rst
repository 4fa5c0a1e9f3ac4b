Integration notes
=================

The base die carries four copies of rru_top, one per quadrant. Each copy is a
hard block of 466.016 x 377.54 um, with its request side to the south (host PHY)
and its translated-request side to the north (TSV field). Inside it are eight
copies of the hardened partition rru_bank. This note gives what base-die
integration needs to place, connect, power and time the block. The behaviour at
the ports is in the interface note.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/`` from the final layouts of
both levels as they stand (``make gds-rru_bank gds-rru_top`` builds them; the
hand-off never rebuilds a layout). The clock and power notes also read the
sign-off runs of both levels, and the target stops if a run is of another layout
than the one handed off. Every view of the partition is there as well, for a
hierarchical run at the die level.

.. list-table::
   :header-rows: 1

   * - View
     - rru_top
     - rru_bank
   * - layout
     - ``rru_top.gds``, with the partition's layout merged in
     - ``rru_bank.gds``
   * - abstract
     - ``rru_top.lef``
     - ``rru_bank.lef``
   * - timing, one session a corner
     - ``rru_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``rru_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - final netlist
     - ``rru_top.v``
     - ``rru_bank.v``
   * - parasitics, one file a corner
     - ``rru_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``rru_bank_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - placed and routed design
     - ``rru_top.def``
     - ``rru_bank.def``
   * - constraints that bind
     - ``rru_top.func.sdc``, ``rru_top.shift.sdc``
     - ``rru_bank.func.sdc``, ``rru_bank.shift.sdc``
   * - constraints the timing views were written from
     - ``rru_top.abstract.sdc``
     - ``rru_bank.abstract.sdc``
   * - pins, budgets and binding mode
     - ``rru_top.pins.csv``
     - ``rru_bank.pins.csv``
   * - scan chains, pins and shift clock
     - ``rru_top.scan.txt``
     - ``rru_bank.scan.txt``
   * - clock insertion and alignment
     - ``rru_top.clock.txt``
     -
   * - power by part, drop per rail, bump map, SRAM power
     - ``rru_top.power.txt``
     -
   * - manifest
     - ``manifest.csv``, each view's size and SHA-256
     -

The functional and shift SDCs bind: sign-off times both modes at SS, TT and FF.
The abstract SDC is the functional one without ``set_driving_cell`` (its delay
would otherwise be counted into every arc) and without the case analysis on
``scan_en``, so the timing views carry arcs on every port, ``scan_en`` included.
The layout's own flow SDC is not part of the set.

The parasitics are extracted as sign-off extracts them, with the kit's single
rule set (ASAP7 has one) and the kit's via resistances. The three corners' files
therefore differ only in how a few nets are cut into segments. The timing views
of each corner were written from that corner's file.

The pin tables, scan descriptions, notes and manifest name on their first line
the script that made them and the layout they were made from, by the first
digits of its DEF's SHA-256. The small views (LEF, Liberty, SDC, pin table and
scan description), the two notes and the manifest are also committed under
``handoff/``. Sign-off
compares the small views with a fresh build (``[[rebuilt]]`` in
``signoff/rru_top.toml``), and ``make handoff-compare`` compares the built
manifest with the committed one, which covers the GDS, DEF, netlists and
parasitics. A GDS carries the time it was written in its BGNLIB and BGNSTR
records, so two writes of one layout differ there; the manifest therefore
compares each GDS by a SHA-256 taken with those dates zeroed. Two writes of the
partition's GDS from one DEF differed only in those dates. ``make
handoff-commit`` copies the small views, the notes and the manifest into
``handoff/``.

``make handoff`` checks, and fails on, each of the following. Each check is seen
to fail on a planted fault in ``make handoff-selftest``.

- Every signal pin of each LEF has a pin with timing arcs in each Liberty view of
  its level. The only exception is an input that the block's netlist leaves
  unread (the partition's ``mig_in_tag[8:6]``), which can have no arc. The arcs of
  ``scan_en`` and ``clk`` are listed for each view.
- The top's GDS defines and places ``rru_bank``, and each GDS defines every cell
  it places but the two SRAM models, which the kit has no layout for.
- Every port has a budget in a mode that leaves it free, and every budget counts
  from the mean clock arrival. A constraint that the pin table cannot read stops
  it.
- The scan chains hold every flip-flop of the level, each once.
- The clock's network carries parasitics on every driver, and every figure of the
  power note is read from the sign-off runs and adds up to their totals.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south
     - ``req_valid``, ``req_ready``, ``req_data``, ``ret_valid``, ``ret_tag``,
       ``pt_out``; channel ``c`` in the ``c``-th eighth from the west
   * - north
     - ``xreq_valid``, ``xreq_data``, ``ref_valid``, ``ref_data``, ``pt_in``, and
       the migration bus at the middle of the edge; channel ``c`` in the ``c``-th
       eighth
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, at the height
       of the centre channel

The pin table gives each pin's edge, layer and centre. The pass-through bits lie
in sixteen groups of 32, so a column of partitions carries 128 of them.
``pt_in[i]`` and ``pt_out[i]`` are at the same x, so the bus crosses the block
straight. Signals use M1 to M7, and M8 and M9 carry power only. The top's LEF
blocks M1 to M9 over the whole outline and has its supply pins on M9. The
partition's LEF blocks M1 to M6 and has its supply pins on M6.

Reset and configuration
-----------------------

``rst_n`` is synchronous and active low. After power-up, and after any later
reset, the host brings the unit up as follows (interface note, Reset and
Configuration).

1. Hold ``rst_n`` low for at least four edges, with ``scan_en`` low.
2. Release ``rst_n``. Each bank clears its table, and ``req_ready`` stays low on
   every port until every bank has finished, at most 300 edges later.
3. Port 0 opens. It executes CONFIG and answers every other request with
   NOT_ENABLED. Ports 1 to 7 stay closed.
4. On port 0, load the table (TABLE_WRITE), the free lists (FREE_PUSH) and, if
   the defaults do not serve, the refresh intervals (REFRESH). Refresh runs at
   the standard interval of 122 cycles from the release of reset.
5. Send ENABLE. Ports 1 to 7 raise ``req_ready`` at most four edges after the
   edge that accepted it, and port 0 translates every request accepted after it.

The pass-through station has no reset and keeps running through a reset.

Release 1.3 gave REFRESH a second form for channels whose retention profile
fails at burn-in (interface note, Refresh). With ``p[0]`` set, REFRESH writes a
relaxed channel mask from ``p[8:1]`` and keeps the intervals and the relaxed
enable. With ``p[0]`` clear it works as before and keeps the mask. The mask is
all ones after reset, so a host that never writes it sees every channel follow
the relaxed enable, as in release 1.2. Set ``p[0]`` to 0 in every REFRESH sent to
release 1.2 or earlier, whose layouts ignore the bit and would take a mask write
for new intervals. The block to be handed off is release 1.5, a new layout of both
levels with the credit pool of the interface note, on the same outlines and pin
placement as before; every view and note of the hand-off set is release 1.5's.
Release 1.5 is not signed off: each level's sign-off passed with the release
bars, but the partition's utilization and two boundary-skew groups miss their
targets and stand as pending items (below), and no ``make signoff`` from a clean
checkout has run on it.

Rules for the decoders and the host
-----------------------------------

The unit relies on its neighbours for these and checks none of them. Each is
stated in full in the interface note, in the section named.

- A decoder keeps a tag to one outstanding request per channel and retires every
  READ, WRITE and PRECHARGE, and every request with an illegal op, exactly once,
  refused ones included, without waiting for a later request (Retire). An
  ACTIVATE takes no credit and needs no retire; one that is retired keeps its
  tag until then, and the unit ignores the retire. Each bank tracks its open
  rows itself, so an open row keeps its old translation until its PRECHARGE, and
  a PRECHARGE refused with an error must be sent again.
- Any number of rows may be open at once, all 256 of a quadrant in one remap
  bank included. Every request but an ACTIVATE or a CONFIG waits for a
  bank's credits.
- After a reset, a decoder starts each row with an ACTIVATE and does not retire
  requests that had no ``xreq`` before the reset (Reset).
- The host loads the table and then sends ENABLE (Reset). Until then port 0
  answers every non-CONFIG request with NOT_ENABLED and ports 1 to 7 stay closed.
- The host pushes each spare row of a channel and DRAM bank to one bank's free
  list, once, and only while no table entry, migration or free-list entry holds
  it (Configuration). The unit compares a push with nothing.
- The host sends COMMIT only after a STATUS granted after the last completion
  has returned COPIED, maps ``R`` to ``S`` after an unplanned reset exactly when
  such a COMMIT was accepted, and starts no MIGRATE after a reset until the data
  path has finished every earlier command (Migration, Reset).
- The channel data path answers a source bank's migration commands in order,
  at least one cycle after each transfer (Migration bus).
- ``scan_en`` is held low in functional mode. The functional SDC times the block
  with it at 0.

Port budgets and clock alignment
--------------------------------

The SDCs give each signal port an external delay (its budget), which is the time
that the neighbour's path outside the block may take. The pin table
lists, for each port, the maximum and minimum budget of each mode and the mode
that binds, which is the mode with the smallest budget among those that do not
hold the port constant. Every budget is read from the SDCs by
``scripts/pin_table.py``, so the table follows a change of constraints. The SDCs
assume a BUFx2_ASAP7_75t_R driver and 10 fF on every port.

The budgets count from the mean clock arrival at the top's own registers, and
not from the edge at the ``clk`` pin. The SDCs take this reference from
``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``, which they source. A
neighbour's register that launches into the block or captures from it must
therefore be clocked that long after the edge at ``clk`` for the budgets to hold
as written. The clock note gives this alignment at each corner. On the hand-off
of release 1.5 (layout rru_top-14) it is 472.3 ps at SS, 360.2 ps at TT and 297.6 ps at FF. A die-level run without the
sign-off tool can set the same delays against ``clk`` with the clock note's
alignment as the neighbours' clock latency.

Read flat with the partitions, the mean arrival takes in the partitions'
registers as well, and comes earlier than the top's own. Every input therefore
meets hold with 20 ps beyond its minimum delay, so the budgets also hold against
that earlier reference (``make flat-timing`` passes at SS and FF in both modes
on rru_top-14).

Clock
-----

``clk`` is the only clock, 1.0 GHz in functional mode and 100 MHz in scan shift.
Its tree is built inside the block: a trunk along the centre channel to a tap
at each column, which drives the two partitions' clock pins and leaf trees by
region, each tap balanced to the partitions' insertion delay. The die's tree sees
one sink pin on the west edge. The timing views
give the block's insertion delay at that pin as ``min_clock_tree_path`` and
``max_clock_tree_path``. The clock note gives, at each corner, the insertion
delay of every flip-flop of the top and of the partitions, read flat on the final
netlists with the sign-off parasitics: its minimum, mean, maximum and spread for
each part, and the earliest and latest arrival with the SDC's derates.

Pass-through station
--------------------

The pass-through station belongs to the channel data path. The unit only carries
it, and nothing in the unit reads it. ``pt_out`` at edge ``e + 1`` equals
``pt_in`` at edge ``e``, through 512 flops with no reset. Each side has a 450 ps
budget in functional mode (pin table), so the data path's register before
``pt_in`` and after ``pt_out`` each have 450 ps of the cycle outside the block,
counted from the clock alignment above.

The flops stand in the centre channel, in sixteen groups of 32. The layout places
each group right under its pins, in eight rows of four about the channel's middle
row, stepping past taps, and fixes them there (``flow/rru_top/station.tcl``), so
that the wire on each side is half the block's height. The hand-off DEF gives
each flop's place. In flat timing of both levels on rru_top-14, the pass-through
paths met their budgets with setup slack of 80.1 ps or more at SS and hold slack
of 33.9 ps or more at FF.

Scan
----

Scan is full mux-D. The scan description lists each chain with its length, its
first and last flop, the partition chain it passes with that chain's first and
last flop, its lockup latch, and whether it inverts from ``scan_in`` to
``scan_out``. It also gives the position of every scan pin and the shift
frequency, which it reads from the shift SDC's clock.

- There are sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Chain ``i``
  passes chain ``i mod 2`` of partition ``u_bank(i/2)``, after the top's own
  flops on that chain.
- Each chain has one lockup latch (``scan_lockup_i``), right before it enters the
  partition chain, so that shift holds across the two clock trees.
- Shift runs at the shift SDC's clock with ``scan_en`` high, and the functional
  SDC holds ``scan_en`` low, so its budget binds in shift mode. The functional
  SDC gives ``scan_in`` and ``scan_out`` a budget as well, and that one binds in
  the pin table.
- A chain inverts end to end exactly when it holds an odd number of inverting
  stages. The scan description says which chains do. On the layout with DEF
  46245a815daa, four of the sixteen invert.

Power
-----

The block has one supply, VDD, and ground, VSS. Its grid is an M8 and M9 mesh
of 1.6 um straps every 6.875 um, two of each net under every 16 um microbump of
the die's 55 um checkerboard, with M7 straps down to the partitions and to the
block's own M5 and M6. The bump sites that the block assumes are in
``signoff/rru_top.bumps.toml``, and the power note maps them. A die grid that
puts the bumps elsewhere must be analysed for drop again. The block keeps its
static drop within 2.25% of the supply at its feed points, and each partition
within 0.75% at its pins, so the die's own share must be counted on top of 3%.
The power note gives the drop of each rail at both levels from the sign-off
runs.

The power note gives the power of each part of the block at the sign-off
workload, at SS. Each partition counts with the power of its own sign-off run.
The requirement assumes 2.5 mW for each 256x64 SRAM and 4 mW for each 64x256 at
full rate, and sign-off is told these figures (``power.macro_mw`` in
``signoff/rru_bank.limits.toml``). Sign-off adds them to the power that the SRAM
model's own Liberty view gives at the workload, so each SRAM is counted at more
than the assumption. The power note shows both parts for each SRAM.

Open, pending, waived and listed items
--------------------------------------

These are the items open, pending, waived or listed at release 1.5. A pending
item is a miss of a target that stands in the project's pending list with its
figure and cause; while one stands, the block is not signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Reason
   * - SRAM layouts
     - open
     - The kit has no layout of its SRAM models (fakeram_256x64,
       fakeram7_64x256), so the GDS places them by name only. The die's GDS must
       take their layouts from the memory provider.
   * - SRAM timing views
     - open
     - The SRAM models have one timing view (0.7 V, 25 C), which both levels'
       SDCs time with a 0.90 and 1.10 derate at every corner, and the top's own
       sign-off times the partitions through their abstracts. Every timing
       figure of the block, the hand-off Liberty views included, is therefore
       an estimate until the SRAM paths are timed with the memory provider's
       corner views.
   * - clock latency
     - open
     - The top's registers are clocked 459.0 to 490.7 ps, 472.3 ps on average, after ``clk`` at SS
       (aim about 440 ps). The clock note gives it at each corner.
   * - stall rule
     - listed
     - A head never waits for a credit while at most ``TRACKER_DEPTH`` requests
       granted to its bank are not yet retired, at any retire rate. Each bank
       has 105 credits (interface note, Credits and the stall rule).
   * - partition utilization
     - pending (``rru_bank.utilization``)
     - Each partition fills 65.19% of its core, against the requirement's 53%,
       because its 105 credits and tracker entries, which hold the stall rule
       at any retire rate, fill the frozen outline. The outline and pins are
       those of earlier releases.
   * - boundary skew
     - pending (``rru_top.boundary_skew.lkr``, ``.ret``)
     - At SS the lookup results and the retires of ``u_bank7`` have 35.6 ps and
       30.1 ps of clock skew across the boundary, against the plan's 30 ps.
       The block's timing, flat and by budgets, is met.
   * - unread partition inputs
     - waived
     - ``mig_in_tag[8:6]`` of the partition are unread: the hub decodes the
       source-bank field into each bank's own ``mig_in_valid`` (``[[allow]]`` in
       ``signoff/rru_bank.toml``). They have no timing arc.
   * - scan lockup latches
     - listed
     - ``scan_lockup_*`` (DLLx1, SLVT) where each top chain enters a partition
       chain, clocked from the top's leaf nearest to it, on scan paths only
       (``[[allow]]`` in ``signoff/rru_top.toml``).
   * - scan insertion
     - listed
     - Scan flip-flops are swapped in after the floorplan and chains stitched
       by clock leaf once the tree stands, at both levels, so the comparison with
       the RTL holds ``scan_en`` at 0 (``[[inserted]]``).
   * - sign-off's pending list
     - empty
     - ``signoff/pending`` lists nothing at either level.
