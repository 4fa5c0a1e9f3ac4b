Interface of rru_top
====================

rru_top is the weak-row remap and refresh unit of one HBM3 base-die quadrant. It
takes the requests of eight pseudo-channel command decoders, translates the row of
each one through a remap table, and sends it on to that channel's sequencer nine
cycles later. It also schedules refresh for each channel, runs row migrations over
a 128-bit bus to the channel data path, and carries a 512-bit pass-through bus.
This note gives what is seen at the ports, fully enough to build a testbench and a
reference model from. The floorplan, pipeline and budgets are in the plan.

Clock, reset and cycle numbering
--------------------------------

There is one clock, ``clk``, and one reset, ``rst_n``, which is active low and
synchronous. Every port is sampled and driven on the rising edge of ``clk``.
Edges are numbered, and "at edge e" means "sampled at the rising edge e".

A transfer on a valid/ready port happens at an edge where valid, ready and
``rst_n`` are all high. Because ``rst_n`` is part of the condition, nothing is
accepted at the first edge of a reset, whatever ``req_ready`` shows.

Ports
-----

Channel fields are packed into one vector per port, with channel ``c`` at bits
``[W*c+W-1 : W*c]`` for a field of width ``W``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift; ``scan_en`` is held low in functional mode
   * - ``req_valid``, ``req_ready``
     - in, out
     - 8, 8
     - request handshake per channel
   * - ``req_data``
     - in
     - 8 x 40
     - request (see below)
   * - ``ret_valid``, ``ret_tag``
     - in
     - 8, 8 x 12
     - retire of one outstanding request of that channel, no back-pressure
   * - ``xreq_valid``, ``xreq_data``
     - out
     - 8, 8 x 58
     - translated request per channel, no back-pressure
   * - ``ref_valid``, ``ref_data``
     - out
     - 8, 8 x 6
     - refresh command per channel, no back-pressure
   * - ``mig_out_valid``, ``mig_out_ready``
     - out, in
     - 1, 1
     - migration command handshake
   * - ``mig_out_cmd``, ``mig_out_data``
     - out
     - 33, 128
     - migration command and write data
   * - ``mig_in_valid``, ``mig_in_tag``, ``mig_in_data``
     - in
     - 1, 10, 128
     - copy read data and write completions, no back-pressure
   * - ``pt_in``, ``pt_out``
     - in, out
     - 512, 512
     - pass-through bus, one register stage

Request format
--------------

.. list-table::
   :header-rows: 1

   * - Bits of ``req_data`` (one channel)
     - Field
   * - 39:37
     - ``op``: 0 READ, 1 WRITE, 2 ACTIVATE, 3 PRECHARGE, 4 CONFIG, 5 to 7 illegal
   * - 36:32
     - ``bank``: DRAM bank
   * - 31:17
     - ``row``
   * - 16:12
     - ``burst``: one of 32 bursts of 256 bits in the 1 KB row
   * - 11:0
     - ``tag``

The row key of a request is ``{channel, bank, row}``, 23 bits. A PRECHARGE
carries the row that it closes.

Translated request format
-------------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``xreq_data`` (one channel)
     - Field
   * - 57:55
     - ``op``, as in the request
   * - 54:50
     - ``bank``, as in the request
   * - 49:35
     - ``row``: the translated row
   * - 34:30
     - ``burst``, as in the request
   * - 29:18
     - ``tag``, as in the request
   * - 17
     - ``mirror``: a WRITE must also be written to ``mirror_row``
   * - 16:2
     - ``mirror_row``
   * - 1
     - ``remapped``: ``row`` came from the remap table
   * - 0
     - ``error``: the request was refused and must not be executed

For a CONFIG, ``bank`` and ``tag`` are copied from the request, ``burst`` holds
the response code, ``row`` and ``mirror_row`` hold the results given with each
command below, and ``error`` is set exactly when the code is not OK. A refused
CONFIG returns 0 in ``row`` and ``mirror_row``. For a refused non-CONFIG request, ``row`` is the request's own row, ``mirror`` and ``remapped``
are 0, ``mirror_row[4:0]`` holds the code and ``mirror_row[14:5]`` is 0. Every
field that this section gives no value is 0.

Hash
----

Each request goes to one of eight remap banks. Its bank number, its set in that
bank's table and its stored tag come from the row key ``{ch[2:0], bank[4:0],
row[14:0]}``:

.. list-table::
   :header-rows: 1

   * - Result
     - Definition
   * - remap bank (3 bits)
     - ``row[2:0] ^ ch[2:0] ^ bank[2:0]``
   * - set (8 bits)
     - ``row[10:3] ^ {bank[4:0], ch[2:0]}``
   * - stored tag (12 bits)
     - ``{ch[2:0], bank[4:0], row[14:11]}``

The map is invertible, so a set and a stored tag in a given bank name exactly one
row key. A CONFIG is routed to a bank by its payload, as given below.

Translation
-----------

Each remap bank holds a table of 256 sets of four ways. A way holds a valid bit,
a stored tag and a spare index ``s`` (8 bits). The spare row of index ``s`` is
``{7'h7f, s}``, so the spare region is the top 256 rows of every DRAM bank, and a
remapped row always moves to a spare row in its own channel and DRAM bank.

A non-CONFIG request is translated as follows, in this order:

1. A refused request (illegal op, or before ENABLE as below) keeps its row and
   has ``error`` set.
2. If the request's row key equals the row ``R`` of the bank's active migration
   (states COPY, COPIED and DRAIN below), the row stays ``R``. A WRITE to a
   burst that has been copied is mirrored: ``mirror`` is 1 and ``mirror_row``
   is the spare row ``S``.
3. If any way of the set has a parity error, the row stays, ``error`` is set and
   the code is PARITY.
4. If a valid way holds the request's stored tag, ``row`` is that way's spare row
   and ``remapped`` is 1. If two ways hold it, the lower-numbered way is used.
5. Otherwise the row stays.

Latency, throughput and order
-----------------------------

A request accepted at edge ``a`` on channel ``c`` is on ``xreq`` of channel ``c``
at edge ``a + 9`` when it meets no contention. This holds for every port and
bank, CONFIG and refused requests included. Contention is one of: another port's
head winning the same bank in that cycle, the bank having no credit, a hold key
matching the request, the second slot of a table write, or older requests of the
same port still waiting. A request that meets contention waits at the head of
its port and keeps the fixed latency from the cycle it is granted, so its ``xreq``
appears at ``g + 7`` for a grant at edge ``g``.

An open port keeps ``req_ready`` high while no request waits at its head.
Requests of one port leave on ``xreq`` in the order in which they were accepted.
Requests of different ports leave in any order. Every accepted request, CONFIG
included, gives exactly one ``xreq_valid`` on its own channel.

Each bank accepts one request a cycle. When a cycle's eight heads go to eight
different banks and no other contention applies, all eight are granted in that
cycle, so the unit sustains eight lookups a cycle.

Arbitration
~~~~~~~~~~~

A request accepted at edge ``a`` behind an empty queue is arbitrated in the cycle
that ends at edge ``a + 2``, and is granted at that edge if it wins. Each bank has
a round-robin arbiter over the eight port heads, so a head that is eligible in
every cycle is granted within eight cycles. The order between ports that compete
for one bank is otherwise free.

Credits and the stall rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has ``TRACKER_DEPTH + 41`` credits, 105 (``TRACKER_DEPTH`` is 64 in
package ``rru_pkg``). A READ, WRITE or PRECHARGE, refused or not, and a request
with an illegal op take one credit at their grant. A retire sampled at edge
``r`` gives its credit back so that a grant at edge ``r + 6`` can use it. A
CONFIG or an ACTIVATE takes no credit. A head that takes a credit is granted
only while its bank has one.

At edge ``t``, a bank's credits in use are held by the requests granted before
``t`` whose retires were not sampled before ``t``, and by those whose retires
were sampled at edges ``t - 5`` to ``t - 1``, at most 40 with eight retire ports.
As a consequence, a head never waits for a credit while at most
``TRACKER_DEPTH`` of the requests granted to its bank before ``t`` are not yet
retired, at any retire rate. Each of them is outstanding (Retire), so a bank
stalls only when more than ``TRACKER_DEPTH`` requests are outstanding to it.
With retires held back, a bank grants exactly 105 requests that take a credit,
and the next one waits until a retire has been sampled six edges before its
grant. Every credit is held by a request that the decoder retires without
waiting for a later one, so a stall always ends, however many rows are open.

Retire
~~~~~~

Every request that takes a credit is outstanding from its acceptance until it is
retired, and must be retired exactly once by ``ret_valid``/``ret_tag`` on its
own channel, no earlier than the edge after the one at which its ``xreq`` was
sampled. The decoder retires it without waiting for the acceptance or the
``xreq`` of any later request. A channel never has two outstanding requests with
one tag, and may reuse a tag from the edge after its retire. A retire that
matches no outstanding request is ignored. A CONFIG is never retired.

An ACTIVATE is outstanding from its acceptance until its ``xreq``. The decoder
may retire it at any later edge, for instance after the ``xreq`` of the
PRECHARGE that closes its row, and the unit ignores that retire. An ACTIVATE
that is retired keeps its tag in use until its retire.

An ACTIVATE or PRECHARGE is executed when its ``xreq`` has ``error`` 0. One
refused for any reason, PARITY included, changes no row, so after a refused
PRECHARGE the decoder keeps the row open and sends the PRECHARGE again. A row is open at its
bank from the fourth edge after the grant of an executed ACTIVATE of it until
the fourth edge after the grant of an executed PRECHARGE of it. A channel has at
most one open row in each DRAM bank. For the drain and the commit, an ACTIVATE
counts as retired at its ``xreq``, and its open row stands in for it until the
PRECHARGE. A retired WRITE must be visible to
every copy read issued on the migration bus after the retire, and a READ returns
the last WRITE to its burst that was retired before the READ was accepted, when
no WRITE to that burst was outstanding at its acceptance.

Reset
-----

There is one clock domain, so a reset is a reset of the whole unit apart from the
pass-through station.

- At the first edge at which ``rst_n`` is low, nothing is accepted. From the edge
  after it, ``req_ready`` is low on every port, and ``xreq_valid``,
  ``ref_valid`` and ``mig_out_valid`` are low. They stay low while ``rst_n`` is
  low.
- ``rst_n`` must be held low for at least four edges.
- A translated request sampled at the first edge with ``rst_n`` low is valid.
  Every other request in flight is discarded and never appears on ``xreq``. The
  trackers, open-row maps, credits, migrations, free lists, hold keys, refresh
  settings and the enable are cleared. Retires sampled during reset or for
  discarded requests are ignored.
- When ``rst_n`` returns high, each bank clears its table by writing zeros to all
  256 sets, one set a cycle. ``req_ready`` stays low on every port until every
  bank has finished, which is at most 300 edges after the first edge with
  ``rst_n`` high.
- Then port 0 opens and ports 1 to 7 stay closed. Port 0 executes CONFIG and
  answers every other request with ``error`` and code NOT_ENABLED. Ports 1 to 7
  open, and port 0 translates again, after an ENABLE. This keeps traffic away
  from weak rows until the host has reloaded the table.
- Refresh pauses during reset and restarts in both regions at DRAM bank 0, at
  the standard rate, with the default interval, the relaxed rate off and every bit of the relaxed
  channel mask set.
- A reset closes every open row. Afterwards a decoder starts each row with an
  ACTIVATE, and treats every request that had no ``xreq`` before the reset as
  lost and does not retire it.
- Copy reads or completions on ``mig_in`` that arrive after a reset are ignored,
  as is every ``mig_in`` answer while a bank has no active migration. The host
  must start no MIGRATE after a reset until the channel data path has executed
  every request that appeared on ``xreq`` before the reset and answered every
  migration command issued before it.
- The pass-through station has no reset and keeps running.

ENABLE takes effect for every request accepted on port 0 after the ENABLE. Ports
1 to 7 raise ``req_ready`` at most four edges after the edge that accepted the
ENABLE.

Configuration
-------------

CONFIG is accepted on port 0 only. A CONFIG accepted on ports 1 to 7 is answered
with code WRONG_PORT and has no effect. It is routed like a non-CONFIG request, by
the hash of its bank and row fields. The payload ``p[36:0]`` is
``req_data[36:0]``, and the command is ``p[36:34]``.

.. list-table::
   :header-rows: 1

   * - Cmd
     - Name
     - Routed to
     - Fields
     - Result (``row``, ``mirror_row``)
   * - 0
     - TABLE_WRITE
     - bank ``p[33:31]``
     - set ``p[30:23]``, way ``p[22:21]``, bad parity ``p[20]``, stored tag
       ``p[19:8]``, spare index ``p[7:0]``
     - 0, 0
   * - 1
     - FREE_PUSH
     - bank ``p[33:31]``
     - channel ``p[30:28]``, DRAM bank ``p[27:23]``, spare index ``p[7:0]``
     - free-list count after the push, 0
   * - 2
     - MIGRATE
     - bank by the hash of its row key
     - channel ``p[30:28]``, DRAM bank ``p[27:23]``, row ``p[22:8]``
     - spare row ``S``, 0
   * - 3
     - COMMIT
     - bank ``p[33:31]``
     - none
     - 0, 0
   * - 4
     - STATUS
     - bank ``p[33:31]``
     - none
     - status word, spare row ``S`` of the last migration (0 if no MIGRATE has
       been accepted since reset)
   * - 5
     - REFRESH
     - bank 0
     - form ``p[0]``, then relaxed enable ``p[33]``, standard interval
       ``p[32:17]`` and relaxed interval ``p[16:1]`` (form 0), or relaxed
       channel mask ``p[8:1]`` (form 1, from release 1.3)
     - 0, 0
   * - 6
     - ENABLE
     - bank 0
     - none
     - 0, 0
   * - 7
     - reserved
     - bank 0
     - none
     - 0, 0, code BAD_COMMAND

A CONFIG is executed in its bank's slot order, so a lookup granted to that bank
after the CONFIG sees its effect and one granted before does not. REFRESH and
ENABLE are the exception: they take effect at their acceptance on port 0, not in
slot order, and bank 0 only answers them. A TABLE_WRITE or COMMIT on port 0
takes two slots of its bank, refused or not: the arbiter grants nothing to that
bank in the cycle after its grant. One on ports 1 to 7 takes one. A lookup
granted right after a TABLE_WRITE reads the new entry. Payload bits that a
command gives no field are ignored.

TABLE_WRITE writes way ``p[22:21]`` of the set as valid, with the stored tag and
spare index given, and with its parity bit inverted when ``p[20]`` is 1, which
lets a test reach the parity check. The other three ways of the set are kept. It
is refused with WAY_RESERVED when that way is reserved by an active migration.

FREE_PUSH adds a spare index for one channel and DRAM bank to the bank's free
list of 16 entries, in the lowest empty slot. It is refused with LIST_FULL when
all 16 are in use. A bank compares a pushed index with nothing: not with its own
list, not with other banks' lists and not with the table, so an index that is
pushed twice, or while a table entry or a migration uses it, is given out again.
The host therefore pushes each spare row of a channel and DRAM bank to one bank's
list, once, and only while no table entry, migration or free-list entry holds it.

Response codes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     -
   * - 1
     - HIT
     - MIGRATE of a row that the table already remaps
   * - 2
     - BUSY
     - MIGRATE while a migration is active in the bank
   * - 3
     - NO_SPARE
     - MIGRATE with no free-list entry for the row's channel and DRAM bank
   * - 4
     - SET_FULL
     - MIGRATE into a set with four valid ways
   * - 5
     - NOT_COPIED
     - COMMIT outside state COPIED
   * - 6
     - WAY_RESERVED
     - TABLE_WRITE to the way that a migration reserved
   * - 7
     - LIST_FULL
     - FREE_PUSH into a full free list
   * - 8
     - WRONG_PORT
     - CONFIG on ports 1 to 7
   * - 9
     - BAD_COMMAND
     - reserved command 7
   * - 10
     - NOT_ENABLED
     - non-CONFIG request on port 0 before ENABLE
   * - 11
     - PARITY
     - a way of the set failed parity (lookup or MIGRATE)
   * - 12
     - BAD_OP
     - illegal op 5 to 7 (NOT_ENABLED on port 0 before ENABLE)

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``row``
     - Field
   * - 14:12
     - migration state: 0 IDLE, 1 COPY, 2 COPIED, 3 DRAIN, 4 DONE
   * - 11:6
     - bursts copied: 0 after reset, 32 from COPIED until the next MIGRATE
   * - 5:1
     - free-list entries in use, 0 to 16
   * - 0
     - a lookup or MIGRATE has been answered with PARITY since reset

Migration
---------

Each bank runs one migration at a time, which copies a weak row ``R`` into a
spare row ``S`` under live traffic.

MIGRATE reads ``R``'s set in its own slot and is refused, checked in this order,
with BUSY when the bank is in COPY, COPIED or DRAIN, PARITY when a way of the set
fails parity, HIT when a valid way holds ``R``, SET_FULL when all four ways are
valid, and NO_SPARE when no free-list entry has ``R``'s channel and DRAM bank.
Otherwise it takes the lowest-numbered free-list entry with that channel and DRAM
bank, reserves the lowest-numbered invalid way of the set, returns ``S`` and
enters COPY with no burst copied.

In COPY the bank copies bursts 0 to 31 in turn. For burst ``b``:

1. New WRITEs to burst ``b`` of ``R`` are held at their ports. A WRITE to burst
   ``b`` is held if granted from the sixth edge after the MIGRATE's grant
   (burst 0), or from the fifth edge after the completion of burst ``b - 1`` is
   sampled on ``mig_in``, until the fifth edge after burst ``b``'s completion is
   sampled.
2. Once no WRITE to burst ``b`` of ``R`` is granted and not yet retired, the bank
   sends a copy read of ``R``, burst ``b``. A request held or waiting at its port
   does not count.
3. When both beats of read data have arrived, it sends the two beats of a copy
   write of ``S``, burst ``b``.
4. When the write completion arrives, burst ``b`` counts as copied and the hold
   ends. A completion is counted within four edges of being sampled on
   ``mig_in``, so a STATUS or COMMIT granted in that window may or may not see
   it.

After burst 31 the state is COPIED. Until the commit, every request to ``R``
keeps row ``R``, and a WRITE to a copied burst is mirrored to ``S``.

COMMIT is refused with NOT_COPIED outside COPIED. Otherwise it writes ``R`` to
``S`` into the reserved way and enters DRAIN. ACTIVATEs of ``R`` granted from the
sixth edge after the COMMIT's grant are held at their ports until DONE. Every
other request to ``R`` in DRAIN, an ACTIVATE granted earlier included, keeps row
``R``, with every WRITE mirrored to ``S``, and counts toward the drain. When no
request to ``R`` is granted and not yet retired, and no row of ``R``'s channel
and DRAM bank that the hash sends to the bank is open, the hold ends, the state
is DONE, and requests to ``R`` then read ``S`` from the table. A new MIGRATE is accepted in IDLE and DONE. The holds are contention: a
held request waits, and once granted keeps the fixed latency.

DRAIN ends when no request to ``R`` is in the bank's pipeline or granted and not
yet retired, and no such row is open, checked from the fifth edge after the bank
set the ACTIVATE hold. A request held or waiting at its port does not count. The bank keeps one open bit for each channel and DRAM bank, not the row,
so an open row other than ``R`` of the same channel and DRAM bank, with the same
remap bank, also delays DONE. Such a row is closed before an ACTIVATE of ``R``
can be sent, so it never holds an ACTIVATE back. DONE comes at the later of the
fifth edge after the last retire of a request to ``R`` is sampled and the second
edge after one at which no such row is open, which is the sixth edge after the
grant of the PRECHARGE that closed it. A STATUS granted from the third edge
before DONE reports it, and a held ACTIVATE can be granted from the second edge
after DONE. Requests to ``R`` that wait at a port behind a held ACTIVATE belong to the next
activation and go to ``S``.

The host sends COMMIT only after a STATUS granted after the last completion has
returned COPIED. Because both rows hold the row's data from COPIED until DONE,
after an unplanned reset the host maps ``R`` to ``S`` exactly when such a COMMIT
was accepted.

Migration bus
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``mig_out_cmd``
     - Field
   * - 32
     - write (1) or copy read (0)
   * - 31:29
     - channel
   * - 28:24
     - DRAM bank
   * - 23:9
     - row (``R`` for a read, ``S`` for a write)
   * - 8:4
     - burst
   * - 3
     - beat of a write, 0 for a read
   * - 2:0
     - source remap bank

``mig_out_valid`` does not wait for ``mig_out_ready``, and once high it stays high
with the same command and data until the transfer. A copy read is one transfer. A
copy write is two transfers, beat 0 and then beat 1, with the burst's bits
``[127:0]`` and ``[255:128]`` on ``mig_out_data``. ``mig_out_data`` has no meaning
for a copy read.

The channel data path answers on ``mig_in``, at least one cycle after the
command's transfer. ``mig_in_tag`` is ``{completion, source bank[2:0],
burst[4:0], beat}``. A copy read is answered with beat 0 and then beat 1 of read
data (``completion`` 0). A copy write is answered with one completion
(``completion`` 1, beat 0, data ignored) after both beats have been written. The
data path serves the commands of one source bank in order.

Refresh
-------

Each channel has its own scheduler with two regions: the spare region, which is
always refreshed at the standard interval, and the rest of the array.
``ref_data`` is ``{spare, bank[4:0]}``, and each region steps through DRAM banks 0
to 31 in turn.

The relaxed rate is enabled for the unit as a whole and masked per channel. A
channel whose retention profile failed at burn-in has its mask bit cleared, so its
whole array stays at the standard rate while the other channels are relaxed.

- Spare-region commands are exactly one standard interval apart.
- Commands for the rest of channel ``c`` are nominally one relaxed interval apart
  when the relaxed enable and bit ``c`` of the relaxed channel mask are both 1,
  and one standard interval apart otherwise. When a nominal time falls on a
  spare-region command, the command goes out one cycle later, and the next
  nominal time still counts from the nominal one.
- After reset the standard interval is 122 cycles, the relaxed rate is off and
  the mask is all ones, so a host that never writes the mask sees every channel
  follow the relaxed enable. Each region's first command comes at most one
  standard interval and three cycles after the first edge with ``rst_n`` high.

REFRESH has two forms, chosen by ``p[0]``. Both apply to all eight channels and
are answered by bank 0 with code OK.

.. list-table::
   :header-rows: 1

   * - ``p[0]``
     - Sets
     - Keeps
   * - 0
     - relaxed enable ``p[33]``, standard interval ``p[32:17]``, relaxed
       interval ``p[16:1]``
     - the mask
   * - 1
     - mask ``p[8:1]``, bit ``c`` for channel ``c``
     - both intervals and the relaxed enable

Form 1 ignores ``p[33:9]``. An interval below 2 is taken as 2. Each counter
takes new settings, the mask included, at its first command three or more edges
after the REFRESH's acceptance, so a REFRESH accepted in mid-count does not
change the spacing of the command that is already counting.

Release 1.3 adds form 1 and the mask. Release 1.2 has form 0 alone. It has no
mask and ignores ``p[0]``, so it takes every REFRESH as form 0 and every channel
follows the relaxed enable. A host must send ``p[0]`` as 0 to release 1.2, which
would otherwise take a mask write for new intervals.

Pass-through
------------

``pt_out`` at edge ``e + 1`` equals ``pt_in`` at edge ``e``. The station has no
reset, and a reset does not stop it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports, one bank, one cycle
     - One is granted, the other waits at its head. The order is free, bounded by
       the round robin.
   * - A lookup and a table write on one set
     - Slot order in the bank: the lookup sees the new entry exactly when it was
       granted after the write.
   * - A WRITE to the burst being copied
     - Held at its port until that burst's copy write completes, then mirrored.
   * - A WRITE to a copied burst, before DONE
     - Goes to ``R`` and is mirrored to ``S``.
   * - A READ of ``R`` before DONE
     - Goes to ``R``.
   * - An ACTIVATE of ``R`` in DRAIN
     - Held at its port until DONE, then goes to ``S``. One granted within five
       edges of the COMMIT's grant keeps ``R``.
   * - A retire and an allocation of one tag
     - Cannot meet: a retire comes after its ``xreq``, and a tag is reused only
       after its retire.
   * - Open rows of many channels and DRAM banks hashed to one bank
     - ACTIVATEs take no credit, so every one is granted, and the PRECHARGEs
       that close the rows wait only for retires of other requests. A bank can
       hold all 256 open rows of the quadrant.
   * - CONFIG during traffic
     - Slot order in the routed bank, as above. REFRESH and ENABLE take effect
       at their acceptance on port 0.
   * - Two ways holding one stored tag
     - The lower-numbered way wins.
   * - Reset in mid-migration
     - The migration is lost. ``R`` and ``S`` both hold the data until DONE, so
       the host maps ``R`` to ``S`` exactly when a COMMIT sent after COPIED was
       accepted.
   * - Refresh of both regions due in one cycle
     - The spare-region command goes first, the other one cycle later.
