walnut-rru plan
===============

walnut-rru is the weak-row remap and refresh unit of one quadrant of an HBM3 base
die, built in ASAP7 at 1.0 GHz. The base die carries four of these units, one per
quadrant of eight pseudo-channels. Rows that fail retention at a relaxed refresh
interval are found at test and remapped into spare rows that are refreshed at the
standard rate, so the rest of the array is refreshed at a quarter of that rate.

Every request from a channel command decoder is hashed to one of eight remap
banks, looked up in that bank's remap table, and sent on to the channel's
sequencer with its row replaced by a spare row where the row is weak. A row found
weak later is copied into a spare row under live traffic by the bank's migration
sequencer. The ports and their behaviour are specified in the interface note
(doc/interface.rst). This note gives the structure, the floorplan, the clocking
and the budgets, and derives the main sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells (estimate)
     - SRAMs
   * - remap-bank partition
     - ``rru_bank``
     - 8, ``u_bank0`` to ``u_bank7``
     - 22,000 at ``TRACKER_DEPTH`` 48
     - 2 x fakeram_256x64, 1 x fakeram7_64x256
   * - top
     - ``rru_top``
     - 1
     - 18,000 of its own
     - none

That is about 194,000 cells and 24 SRAMs as placed, and about 40,000 cells of
unique logic. The partition is instantiated with no parameter override, so
anything that differs between the eight copies comes in on pins. The cell counts
measured at the first synthesis are in the README and runs/.

Pipeline
--------

A request accepted at edge ``a`` passes nine register stages and is on ``xreq`` at
edge ``a + 9``. Once granted, a request is never stalled, so every port-bank pair
has the same latency.

.. list-table::
   :header-rows: 1

   * - Stage
     - Captured at
     - Place
     - Work
   * - S0
     - ``a``
     - south band, at the channel's eighth
     - port register; ``req_ready`` from a register fed by queue credit
   * - S1
     - ``a + 1``
     - centre channel, middle
     - port queue (4 entries), hash, refusal marks
   * - S2
     - ``a + 2`` (grant ``g``)
     - centre channel, middle
     - round-robin arbiter per bank, credit, hold keys, second slot, multiplexer
   * - S3
     - ``g + 1``
     - partition, at its pin edge
     - ``lkq`` register, set address to both table SRAMs
   * - S4
     - ``g + 2``
     - partition
     - table SRAMs read the set
   * - S5
     - ``g + 3``
     - partition
     - parity and tag compare on four ways, migration-register compare
   * - S6
     - ``g + 4``
     - partition, at its pin edge
     - translation, mirror, response, tracker entry written, ``lkr`` register
   * - S7
     - ``g + 5``
     - centre channel, at the channel's eighth
     - return crossbar, an AND-OR bus per channel
   * - S8
     - ``g + 6``
     - north band, at the channel's eighth
     - ``xreq`` output register

The port queues and all eight arbiters sit together in the middle of the centre
channel. The arbitration loop (queue head, hold compare, arbiter, pop) is then
local, and the long wires are each given a stage of their own: S0 to S1 carries a
request from the south band to the middle, and S2 to S3 carries a slot from the
middle to its column. A port wins at most once a cycle and every bank has the
same latency, so no two banks return to one channel in one cycle and the return
crossbar needs no arbiter.

Partition boundary
------------------

Every signal pin of ``rru_bank`` is registered right at the pin inside the
partition, apart from ``mig_grant``, which is the load enable of the partition's
migration output registers. The top therefore has most of the cycle for its long
wires on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Bits
     - Use
   * - ``lkq_valid``, ``lkq_data``
     - in
     - 1 + 53
     - slot from the request crossbar: op, channel, DRAM bank, row, burst, tag,
       set, refusal mark
   * - ``lkr_valid``, ``lkr_ch``, ``lkr_data``
     - out
     - 1 + 3 + 58
     - result with its channel, in the ``xreq`` format
   * - ``ret_valid``, ``ret_tag``
     - in
     - 8 + 96
     - all eight retire ports, broadcast
   * - ``trk_freed``
     - out
     - 4
     - tracker entries freed this cycle
   * - ``hold_key``
     - out
     - 30
     - valid, ACTIVATE-only, row key and burst that the arbiter must hold back
   * - ``mig_out_valid``, ``mig_out_cmd``, ``mig_out_data``
     - out
     - 1 + 30 + 128
     - migration command and data to the hub
   * - ``mig_grant``
     - in
     - 1
     - ready from the hub, at most one bank a cycle
   * - ``mig_in_valid``, ``mig_in_tag``, ``mig_in_data``
     - in
     - 1 + 10 + 128
     - copy data and completions; the valid is this bank's own, decoded by the hub
   * - ``bank_ready``
     - out
     - 1
     - the table sweep after reset has finished
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     -
     -
     - clock, reset (registered once in the top), test

Port budgets of the partition were first 600 ps of external delay on every signal
input and output in functional mode, and 3.0 ns in scan shift. The top's side of
each boundary path is a register, up to about 380 um of buffered wire and a
multiplexer (S2 to S3) or an AND-OR level (S6 to S7), which at about 0.6 ps a
micron for a repeated M5 or M7 wire is about 230 ps of wire and 150 ps of logic at
SS. The partition's side is a pin-to-register path of under 100 ps.

Measured on the routed top of rru_top-05 (``make port-budgets``), the top's side
took up to 711 ps on the migration inputs, 738 ps on the migration outputs, 701 ps
on the lookup results and 613 ps on the request and retire inputs, while the
partition kept 87 to 173 ps of its 400 ps unused. The budgets were therefore split
again by group. The lookup results had 720 ps until the first layouts with the
channel mask in the RTL, where the top's side took 732.3 and then 722.1 ps on
them; their outputs leave the partition's registers directly, so the partition
gives the other 30 ps.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Functional, outside
     - Shift, outside
   * - ``mig_in_*`` (in), ``mig_out_*`` (out)
     - 750 ps
     - 3.0 ns
   * - ``lkr_*`` (out)
     - 750 ps
     - 3.0 ns
   * - ``lkq_*``, ``ret_*`` (in)
     - 650 ps
     - 3.0 ns
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 700 ps, 750 ps
     - 6.0 ns, 4.0 ns
   * - ``scan_en`` (in)
     - held low
     - 5.0 ns
   * - all other signal pins
     - 600 ps
     - 3.0 ns

In shift the tester's 3.0 ns holds at the block's pins, and the partition's scan
pins add the top's share: the enable's buffer tree, the lockup latch that passes
each chain into the partition on the falling edge, and the wire from a chain's
exit to the next flop. Inputs that the partition never reads (``mig_in_tag[8:6]``)
carry no budget. ``make port-budgets`` holds each of the eight copies to these
budgets on the routed top, and flat timing with extracted parasitics checks both
sides together.

The minimum budget of every signal pin is 0 ps from the mean register clock: an
output changes no earlier, and an input is read no later. The top's hold repair
times the boundary through the partition's real arcs, which are longer, so it can
leave a top path that needs more of the partition than this. A stage after
routing (flow/rru_top/eco_budgets.tcl) therefore times every boundary pin at FF
against its budget and buffers the top's side of each pin within 15 ps of it.
That is the hold ECO's margin, set once for both (flow/rru_top/eco_margin.tcl),
and it rests on the largest gap measured between the layout tool's extraction
and sign-off's, 13.0 ps at FF on rru_top-11 (runs/hold-recovery.rst).

Credits and tracker
-------------------

A retire sampled at edge ``r`` passes a south-band register (``r``), a centre
register (``r + 1``) and the partition's pin register (``r + 2``), frees its
tracker entry at ``r + 3``, and is counted in ``trk_freed``. The top registers
that count at ``r + 4`` and adds it to the bank's credit counter at ``r + 5``, so a
grant at ``r + 6`` can use the credit. A credit is taken at the grant, two cycles
after acceptance.

Every channel has its own retire port, so all eight can retire requests to one
bank at the same edge. At a grant at edge ``t``, the credits held are the granted
and unretired requests plus those retired at edges ``t - 5`` to ``t - 1``, whose
credits are still on their way back. These are at most eight a cycle, 40 in all.
A pool of ``TRACKER_DEPTH + 1 + 8 x 5`` credits, 105 at depth 64, therefore never
stalls a bank while at most ``TRACKER_DEPTH`` requests are outstanding, at any
retire rate (``TRACKER_ENTRIES`` in ``rru_pkg``). The tracker has the same number
of entries, because an entry is freed three cycles before its credit returns.
The workload retires every request 20 cycles after its ``xreq``, which keeps
about 29 requests outstanding to each bank, well inside 64.

A shorter credit path would need fewer entries, eight for each edge taken out,
but most of its registers carry the retire or the count across the centre
channel or a partition boundary, so we keep the path and size the pool. The
first pool, ``TRACKER_DEPTH + 6``, covered one retire a cycle only, and with
eight a cycle a bank could refuse a credit with 30 granted requests not yet
retired.

Each tracker entry holds channel, tag, row key, burst and a write bit (42 bits).
It matches eight retires a cycle and answers the migration sequencer whether a
request to a row, or a WRITE to one burst of it, is outstanding.

An ACTIVATE takes neither a credit nor an entry. Its row stays open until the
decoder sends the PRECHARGE, and a quadrant can hold an open row in each of its
256 channel and DRAM bank pairs, all of them hashed to one bank, far more than
any tracker depth. Had an open row held its ACTIVATE's credit, as many open
rows as credits would have taken every credit of a bank, and the PRECHARGEs that
close them would have waited for a credit that only their own grant could
return. Every credit is now
held by a request that the decoder retires without waiting for a later one.
The drain still needs to know whether ``R`` is open, so each bank keeps an
open-row map of 256 bits, one for each channel and DRAM bank, set at S6 by an
ACTIVATE that is not refused and cleared by such a PRECHARGE. It holds no row,
because a channel has one open row in each DRAM bank: the bit of ``R``'s channel
and DRAM bank can be set by another row that the hash sends to the same bank,
which then delays DONE until that row closes. That row must close before the
decoder can send an ACTIVATE of ``R``, so no held ACTIVATE waits on it. The map
costs 256 flip-flops and their decode in each partition, against 13 bits for
each of 256 rows that an exact map would need. The entries and
their eight tag comparators each are the largest part of the partition, which is
why ``TRACKER_DEPTH`` moves the size most.

The requirement plans a depth of 48 and accepts 32 to 64 after trial synthesis.
At the first synthesis the partition came to 12,850 cells at depth 48 and 15,428
at depth 64, both under the estimate of 22,000, because the clock-gated entries
need no enable multiplexers. We set ``TRACKER_DEPTH`` to 64, the depth nearest to
the estimate, which then gave 70 tracker entries and credits per bank. Nothing
was added or removed to reach a size. With the pool sized for eight retires a
cycle, depth 64 gives 105 entries and the partition 22,769 cells at synthesis.
We keep depth 64, so the stall rule holds at 64 outstanding requests, and the
area that costs is open (RTL freeze).

Table
-----

Each bank has two fakeram_256x64, ways 0 and 1 in one and ways 2 and 3 in the
other. A way is 32 bits: even parity (bit 31), valid, a 12-bit stored tag, an
8-bit spare index and ten zero bits. The SRAMs have no write mask, so every table
write is a read-modify-write in two slots. The write reads the set in its own slot
(S4), and the merged word is written from the SRAM output through the merge
multiplexer in the next cycle, which the arbiter keeps free. A lookup granted
after that slot reads the new word, so the pipeline needs no bypass. The path is
the SRAM's clock-to-output (218 ps in its typical view, 240 ps with the 10%
derate), a two-way multiplexer and the SRAM's 50 ps setup, well inside a cycle.

After a reset, the table is cleared by a sweep of zeros over all 256 sets, one a
cycle, and ``bank_ready`` rises when it is done.

The lookup's critical stage is S4 to S5: 240 ps of SRAM read, 30 ps of wire, and
about 300 ps for the 32-bit parity trees (five XOR levels at about 50 ps at SS),
the tag compare and the way select, about 650 ps with setup, uncertainty and
OCV.

Migration
---------

The migration rules are in the interface note. Each bank holds one migration
register (``R``, ``S``, the reserved way, the copied bursts and the state), and a
copy buffer of one fakeram7_64x256, 64 words of 256 bits, that is two 1 KB rows.
A migration uses one half, and the half alternates from one migration to the
next. Copy read data arrive as two 128-bit beats, of which the first is kept in a
register until the second comes, so the buffer is written one whole word at a
time.

Holds reach the arbiters through one register in the top. When the bank's hold
register changes at edge ``h``, matching grants are blocked from edge ``h + 3``,
and every slot granted earlier is in the bank's S3 by ``h + 3``. The bank starts
its check that no matching request is granted or outstanding only after edge
``h + 4`` (``HOLD_SETTLE``), so a write granted in the cycle the hold is set is
always seen.

The free list has 16 entries of channel, DRAM bank and spare index, because a
translated request leaves on its own channel and carries only one row, so a
spare must lie in the weak row's own channel and DRAM bank.

Refresh and configuration
-------------------------

Each channel's refresh scheduler has one interval for the spare region, at the
standard rate, and one for the rest, four times as long in normal use. After reset
the relaxed rate is off until a REFRESH packet enables it, because the weak rows
are not remapped yet. Configuration packets are taken on port 0. Packets for a
bank go there through the crossbar, and REFRESH and ENABLE are decoded beside
port 0 and answered through bank 0.

Clocking
--------

There is one clock, ``clk``: 1.0 GHz in mode ``func`` (``scan_en`` held at 0) and
100 MHz in mode ``shift`` (``scan_en`` held at 1). There are no asynchronous clocks
and no crossings. Register groups with a common enable (tracker entries, free-list
entries, queue entries, configuration) are gated through ``rru_clock_gate``, an
ICG whose test enable is ``scan_en``.

``clk`` enters on the west edge at the height of the centre channel and runs as a
trunk along it, with leaf trees in the bands reached through the plain channels.
Each partition's clock pin is in the middle of its pin edge. The top tree is
balanced to the partition's insertion delay, which the partition's timing view
states (about 210 to 250 ps at SS), and the tree builder is held to 30 ps of
skew. The aim is that registers on the two sides of every partition boundary
are within 30 ps of each other at SS in flat timing. Unbounded, the builder spent
skew on timing and clocked the partitions' registers 50 to 90 ps after the
top's. Bounded, every boundary holds: the lookup results at 29.7 ps at SS (25.0 ps
at FF), whose output registers inside the partition are clocked ahead of the
top's return registers, and every other boundary within 24.6 ps (flat timing on
the views of rru_top-06). An earlier reading of 70.7 ps on the lookup results
(runs/, rru_top-03) was an error of the measuring script, which took some
registers' early arrival alone; the 50 to 90 ps of the unbounded tree were read
the same way and may be up to about 40 ps high.
The partition's SRAMs are clocked from the register tree, not from a separate
macro tree.

Scan is full mux-D with SDFH cells, which have no asynchronous reset, so every
reset is synchronous. Chains are stitched once the clock tree stands, two in each
partition and sixteen at the top, with the flip-flops of one leaf net next to one
another and the leaves in serpentine order, so that most shift paths start and end
on the same leaf and need no hold cells. Each top chain passes through one
partition chain, with a lockup latch where it enters the partition chain; a chain
that steps to a leaf clocked more than 25 ps later would get one too, which no
chain of release 1.1 needed. Stitched by location after global placement, as in
release 1.0, the chains took 1,754 hold buffers in each partition and 11,201 at
the top (runs/hold-recovery.rst).

Reset
-----

``rst_n`` is synchronous. The port's own value resets the output valids and
``req_ready`` directly, and a registered copy resets everything else. The top
opens the ports only after every bank has been seen not ready and then ready
after the reset, so a stale ``bank_ready`` or a slot granted before the reset can
never leak out. The pass-through station has no reset.

The raw reset has to reach the far corners of the die within one cycle, about
610 um from the west pin with a 400 ps input budget. It therefore enters each
band through a buffer cell of its own (``rru_reset_buffer``) that synthesis and
repair keep, and the north band has its own copies of the registered reset and
of ``running``. No gate is then shared between the bands' reset logic, and each
band's reset tree runs straight from the pin.

Floorplan
---------

The outlines at RTL freeze are in the table below. The sizes that follow them
are the first plan's, corrected at trial synthesis (runs/).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - partition cells (placed and routed, SS sign-off run)
     - 3,528 um2
   * - partition SRAMs
     - 2,961 um2 (2 x 16.72 x 42.0 um and 33.25 x 46.8 um)
   * - partition core at 53% utilization
     - 12,194 um2, 53.55% used
   * - ``rru_bank`` outline
     - 104.004 x 121.77 um (1.17:1 by itself; the pin edge is the 104 um side)
   * - plain channels and sides
     - 10 um each
   * - centre channel
     - 96 um
   * - south and north bands
     - 14 um and 24 um
   * - ``rru_top`` outline
     - 466.016 x 377.54 um (4 x 104.004 + 5 x 10, and 2 x 121.77 + 96 + 14 +
       24), 1.23:1

- Partition: 3,750 um2 of cells, plus 15% for the tree and repair, plus 2,960 um2
  of SRAM (2 x 16.72 x 42 um and 33.25 x 46.8 um), at 53% utilization of the core
  gives a core of 13,700 um2. We take a core of about 102 x 134 um and an outline
  of about 104 x 136 um, with the pin edge on a 104 um side.
- Die: two rows of four partitions. Width 4 x 104 + 3 x 10 um plain channels + 2 x
  10 um sides = 466 um. Height 2 x 136 + 64 um centre channel + 2 x 14 um bands =
  364 um, 1.28:1.

The north row (``u_bank0`` to ``u_bank3``, west to east) is placed R0 and the south
row (``u_bank4`` to ``u_bank7``) MX, so every partition's pin edge faces the centre
channel. The plain channels between columns are 10 um, under the 12 um limit.

Inside a partition (R0, pin edge to the south), the lookup and tracker logic lies
next to the pin edge. The two table SRAMs are on the east edge with their pins
facing west into the logic, and the copy buffer is in the north-west corner,
mirrored so that its pins face east. The free list and the sequencer lie between
the copy buffer and the pin edge.

At the top, the port queues, hashes and arbiters lie in the middle of the centre
channel, the return crossbar registers of channel ``c`` in the channel's ``c``-th
eighth, and the migration hub near the middle of the north side of the centre
channel. The refresh schedulers and the configuration decoder are in the centre
channel as well. The pass-through station lies in the centre channel under its
wires. The south band holds the request and retire registers, and the north band
the ``xreq``, refresh and migration registers.

Wires and layers
----------------

The centre channel and the north band were widened from the first plan's 64 um
and 14 um after the first routed top, whose worst cut needed 2,700 of the
channel's 3,083 horizontal tracks and whose north band overflowed at the
migration pins (runs/). At 96 um the worst cut uses about 60% of its tracks.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.
A partition's LEF blocks M1 to M6, so the top routes over it on M7. The crossbar
runs horizontally on M4 and M6 in the centre channel. The vertical buses between
the bands and the centre channel, and the pass-through, run on M7 over the
partitions and on M5 in the plain channels.

The longest wire in one stage is about 380 um: from the south band at channel 0
or 7 to the middle of the centre channel (S0 to S1), and from the far column's
pins to a return register at the far end of the channel (S6 to S7). The horizontal
nets crossing the middle of the centre channel are the return buses (8 x 62, each
spanning the channel), the retire broadcast (104), the migration buses (about 300
after the hub's AND-OR), the hold keys and credits (about 130) and half of the
slot and port buses, about 1,300 in all. M4 and M6 give 36.5 tracks a micron, so
at 60% use they need about 60 um, which the first plan's 64 um channel was to hold
with the top's M6 straps and the clock trunk; the routed top needed more, and the
channel is 96 um (above). The nets are counted at every cut at the first global
route of the top (runs/).

The grant loop, from a queue head through the hold compare, the credit check and
the arbiter back to the queue as the pop, stays in the middle of the channel,
where the queues and arbiters lie together. On the routed top it runs at most
158 um of wire out and back, no cell more than 64 um from the head, with at
least 100.6 ps of slack at SS (``make grant-loop``, runs/, review cases).

On both long edges channel ``c``'s pins lie in the ``c``-th eighth from the west.
The pass-through bits are spread in sixteen groups of 32, so that each column
carries 128. The migration pins lie at the middle of the north edge, and ``clk``,
``rst_n`` and the scan pins on the west edge at the height of the centre channel.
A partition has all its pins on its pin edge, with ``clk`` in the middle.

Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps, supply pins on M6, and
M5 straps over the SRAMs' M4 supply pins. The top grid is an M8 and M9 mesh fed
from microbumps on a 55 um checkerboard, with M7 straps down to the partitions'
M6 pins and to the top's own M6. In the top's channels and bands, M5 straps
stand every 2.7 um and M6 straps every 5.4 um, so that the crossbar in the middle
of the centre channel, which draws most of the top's own current, is fed densely.
The M8 and M9 straps are 1.6 um wide and repeat every 6.875 um, an eighth of the
bump pitch, so that two straps of each net lie under every 16 um pad. M9 has
0.4 ohm a square at sign-off, and with one 2.0 um strap of each net under a pad
the partitions saw 2.82% of drop on VSS (2.22% with the pad's whole width as the
feed). With two, sign-off's analysis of the same layout gave 1.35%.

The 3% static IR limit is shared, because the drops of the two levels add: 0.75%
in the partition (4.7 mV of 0.63 V at SS) and 2.25% at the top (14.2 mV). Each
SRAM counts the assumed 2.5 mW (256x64) or 4 mW (64x256) at full rate, which
sign-off adds to the internal power that the kit's fakeram Liberty already
carries (about 8.5 mW a partition), so the power and the drop are overestimates
(``make unit-figures`` gives the parts).

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a late
fix can be made in the wiring alone. The rule is general and aimed at no
planned change. The core is cut into square tiles, and each tile that holds at
least 60 logic cells after global placement gets one group, placed at the logic
cell nearest to the middle of the tile's logic cells. Detailed placement then
legalises the group around that point. The top's logic is far sparser than the
partition's, so its tiles are 48 um on a side against the partition's 20 um,
which keeps both levels between 1% and 2% of their placed cells.

Every group has the same mix, chosen for the gates that late fixes usually need.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic, decode terms
   * - ``INVx1``
     - 3
     - polarity, and the multiplexer's select
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``AO22x1``
     - 1
     - 2:1 multiplexer with an inverter on the select (the library has no
       multiplexer cell)
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - hold delay and repeaters
   * - ``SDFHx1``
     - 2
     - flip-flops of the kind the registers map to
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

The gates and the tie cell are ``dont_touch``, so that no repair step uses,
sizes or removes them. The flip-flops are sinks of the clock tree from the
start and the scan chains take them, so a flip-flop taken later needs no new
clock or scan wiring and stays tested. They are not ``dont_touch``, because the
tree builder and the scan stitching must connect their clock and scan-in pins.
Their data input is tied low, so they hold a known value one cycle after the
first clock edge. ``make spares`` lists each spare with its place and state,
and names the nearest complete group to a given place.

.. list-table::
   :header-rows: 1

   * - Level
     - Tile
     - Groups
     - Spare cells
     - Share of placed logic cells
     - Largest distance from a logic cell to a complete group
   * - ``rru_bank``
     - 20 um
     - 22
     - 330 (44 flip-flops)
     - 1.70% of 19,439
     - 28.9 um
   * - ``rru_top``
     - 48 um
     - 45
     - 675 (90 flip-flops)
     - 1.63% of 41,309
     - 48.3 um

The figures are those of the release 1.2 layouts (``make spares``). Over the
unit the spares are 3,315 cells.

Release 1.3's relaxed channel mask could not be made on these spares
(runs/refresh-mask-patch.rst). The change needs a 2:1 multiplexer at each of 129
pins where a shared interval load enters one of the eight refresh schedulers,
which sit in the middle of the centre channel. The groups within 100 um of them
hold 39 multiplexers' worth (one AO22, and an AO21 or OA21 with a NAND2 or
NOR2, per group), and the far groups' x1 gates cannot drive the wires back
within the cycle. We correct the rule for the next base layers as follows:

- Each block that the top repeats per channel (request port, refresh scheduler)
  gets one group beside it, in addition to the tiles. A tile at the top then
  needs 150 logic cells for a group, which gave 37 tile groups on a global
  placement of the top, so the top stays near 1.9% with the 16 new groups.
- The mix takes two AO22 in place of one inverter and one NOR2, since a change
  that splits a shared value per copy needs one multiplexer a bit and copy.

Even with this rule, the groups near one scheduler would hold about eight
multiplexers against the sixteen that this change needs there. A change that
splits a 16-bit shared value across eight copies is beyond a 2% spare budget and
needs new base layers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - latency
     - 9 cycles for every port-bank pair
   * - throughput
     - 8 lookups a cycle when each cycle's eight requests go to eight banks
   * - period
     - 1000 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV, 10% on the
       typical-only SRAM views
   * - longest wire in one stage
     - about 380 um (S0 to S1 and S6 to S7); the grant loop at S1 and S2 at most
       380 um out and back (158 um routed)
   * - S4 to S5
     - about 650 ps with setup, uncertainty and OCV
   * - partition ports
     - 600 ps external delay in and out
   * - SLVT
     - at most 32% of cells at each level
   * - utilization
     - 53% of the partition's core (cells, taps and SRAMs) at the routed layout
   * - plain channels
     - at most 12 um
   * - IR drop
     - 0.75% partition, 2.25% top

Where this plan differs from the first plan
-------------------------------------------

- The port queues and arbiters are in the middle of the centre channel, not at
  each channel's eighth and in front of each column. With a die 466 um wide, the
  earlier placement needed the arbitration loop to cross the die twice in one
  cycle.
- A table write writes its merged word in the slot right after its own, so no
  lookup can fall between the read and the write, and the bypass of the first
  plan is not needed.
- Free-list entries carry channel and DRAM bank, and MIGRATE takes only a
  matching entry.
- Before ENABLE, port 0 answers every non-CONFIG request with an error, so a
  request waiting on port 0 across a reset can neither block the configuration
  behind it nor reach a weak row.
- After COMMIT only new ACTIVATEs of ``R`` are held. A row that is open when the
  COMMIT arrives keeps its old translation until it is closed and drained,
  because the bank's open-row map shows it open until its PRECHARGE.
- An ACTIVATE takes no credit and no tracker entry, and the open-row map stands
  in for it in the drain. The first plan kept each ACTIVATE in the tracker until
  its row closed, so open rows could take all of a bank's credits and stop the
  PRECHARGEs that would have freed them.
- The bank waits ``HOLD_SETTLE`` cycles after setting a hold before it checks for
  matching requests, so that a grant made while the hold travels is seen.

RTL changes after the trial netlist
-----------------------------------

Each change below came from a report of the routed top at sign-off's timing
(run records rru_top-03 in runs/). None changes what the ports do.

- The port's ``req_ready`` picks one of three room flags, registered beside the
  queue, by its own ``s0_valid`` and ``accept``. Summed at the south band, the
  cone was rebuilt next to the queue and ``req_valid`` ran to the centre and back
  (-177 ps).
- The port's data register loads on valid and ready without ``rst_n``, and the
  hub's inbound first stage loads every cycle, so neither the reset nor
  ``mig_in_valid`` drives a wide enable.
- The hub selects the banks' buses by its grant register alone (-140.8 ps on a
  bank's valid at the first global route of the wide floorplan).
- The north band has its own copies of ``rst_n_q`` and ``running``, and each band
  takes ``rst_n`` through a kept buffer (-204 ps, then -96 ps, on ``rst_n`` to
  ``xreq_valid``).
- The hub's output register and skid buffer became a two-entry queue read
  through a multiplexer, so ``mig_out_ready`` reaches three flops (-31 ps).

RTL freeze
----------

The RTL is frozen at commit 806ec95. The outlines that follow from it are in
the floorplan table above: the partition at 104.004 x 121.77 um, with 3,528 um2
of cells and 2,961 um2 of SRAM in a core of 12,194 um2 at 53.55%, and the top at
466.016 x 377.54 um. A later RTL change needs a reason from a report, a review or
a failing test, and is listed above. The open-row map came from a failing test
(open rows of every DRAM bank hashed to one bank hung the unit), and with the
channel mask it took the partition to 16,756 cells at synthesis and 3,649 um2 of
cells in the same core, 54.2% at the routed layout (rru_bank-09), inside the
floorplan check's 51 to 55%, so both outlines stand. The credit pool sized for
eight retires a cycle (Credits and tracker) came from a failing case of the
stall rule. It took the partition to 22,769 cells at synthesis and 4,989 um2 of
cells in the same core, 65.2% at the routed layout (rru_bank-10), counting
cells, taps and SRAMs. The outline is a limit and stays, so the partition misses
the requirement's 53% utilization. The floorplan checks still allow 51 to 55%,
and the miss stands in signoff/pending as ``rru_bank.utilization``. Meeting 53% in this outline needs about 66 entries: a tracker depth
of about 25 with the present credit path, or about 33 with one edge taken out of
it. That choice is open.
