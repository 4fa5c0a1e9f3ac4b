Integration notes
=================

The base die carries four copies of rru_top, one per quadrant. Each copy is a
hard block of 466.016 x 377.54 um, with its request side to the south (host PHY)
and its translated-request side to the north (TSV field). This note gives what
base-die integration needs to place, connect, power and time it. The behaviour at
the ports is in the interface note.

Hand-off set
------------

``make handoff`` builds the set into ``build/handoff/`` from a clean checkout.
The abstracts, the timing views and the pin table are also kept under
``handoff/`` in the repository, and sign-off checks that a fresh build gives the
same views.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``rru_top.gds`` with the eight partitions merged
   * - abstract
     - ``rru_top.lef`` (pins, blockages on M1 to M7, supply pins on M9)
   * - timing
     - ``rru_top_SS.lib``, ``rru_top_TT.lib``, ``rru_top_FF.lib``, each written in
       a session of its own
   * - netlist, parasitics
     - ``rru_top.v`` and ``rru_bank.v``, ``rru_top_SS.spef`` and the partition's
       SPEF, for flat timing of the quadrant
   * - constraints
     - ``rru_top.func.sdc`` and ``rru_top.shift.sdc``
   * - budgets and pin order
     - ``rru_top.pins.csv`` (name, edge, layer, position) and the port budgets
       below
   * - partition
     - ``rru_bank.lef``, ``rru_bank_SS/TT/FF.lib``, ``rru_bank.gds``, for a
       hierarchical run at the die level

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

The pass-through bits lie in sixteen groups of 32, so a column of partitions
carries 128 of them. ``pt_in[i]`` and ``pt_out[i]`` are at the same x, so the bus
crosses the block straight. Signals use M1 to M7. M8 and M9 carry power only.

Port budgets
------------

The budgets are external delays from the mean clock arrival at the block's
registers, at SS, with a BUFx2_ASAP7_75t_R driver and 10 fF on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional
     - Scan shift
   * - ``req_valid``, ``req_data``, ``ret_valid``, ``ret_tag``, ``rst_n`` (in)
     - 400 ps
     - 3.0 ns
   * - ``req_ready`` (out)
     - 400 ps
     - 3.0 ns
   * - ``mig_*`` (both ways)
     - 450 ps
     - 3.0 ns
   * - ``xreq_*`` (out)
     - 550 ps
     - 3.0 ns
   * - ``ref_*`` (out)
     - 500 ps
     - 3.0 ns
   * - ``pt_in`` (in), ``pt_out`` (out)
     - 450 ps
     - 3.0 ns

Minimum delays are 0. The pass-through station belongs to the data path. Its
512 flops are placed in the block's centre channel under their wires.

Clock, reset and test
---------------------

``clk`` is the only clock, 1.0 GHz in functional mode and 100 MHz in scan shift.
Its tree is built inside the block and balanced to the partitions' insertion
delay, so the die's tree sees one sink pin on the west edge. The timing views
give the block's insertion delay at that pin, about 470 to 620 ps at SS and 270
to 360 ps at FF, as ``min_clock_tree_path`` and ``max_clock_tree_path``. ``rst_n`` is
synchronous and must be low for at least four edges. In functional mode
``scan_en`` is held low. There are sixteen scan chains, ``scan_in[i]`` to
``scan_out[i]``, each passing one partition chain, and every chain inverts at
each SDFH flop.

Power
-----

The block has one supply, VDD, and ground, VSS. Its grid is an M8 and M9 mesh
of 1.6 um straps every 6.875 um, two of each net under every 16 um microbump of
the die's 55 um checkerboard, with M7 straps down to the partitions and the block's own M5 and
M6. The bump sites that the block assumes are in ``signoff/rru_top.bumps.toml``;
a die grid that puts the bumps elsewhere must be checked again for drop. The block keeps its static IR
drop within 2.25% of the supply at its feed points, and each partition within
0.75% at its pins, so the die's own share must be counted on top of 3%. The
assumed SRAM power is 2.5 mW for each 256x64 and 4 mW for each 64x256 at full
rate.

Rules for the decoders and the host
-----------------------------------

The unit relies on its neighbours for these, and checks none of them. Each is
stated in full in the interface note (Interface of rru_top), in the section
named.

- A decoder keeps a tag to one outstanding request per channel, retires every
  non-CONFIG request exactly once, refused ones included, and retires an
  ACTIVATE only after the ``xreq`` of the PRECHARGE that closes its row (Retire).
  DONE of a migration waits for that retire, so an open row keeps its old
  translation until it closes.
- After a reset, a decoder starts each row with an ACTIVATE and does not retire
  requests that had no ``xreq`` before the reset (Reset).
- The host loads the table and then sends ENABLE; until then port 0 answers
  every non-CONFIG request with NOT_ENABLED and ports 1 to 7 stay closed (Reset).
- The host pushes each spare row of a channel and DRAM bank to one bank's free
  list, once, and only while no table entry, migration or free-list entry holds
  it; the unit compares a push with nothing (Configuration).
- The host sends COMMIT only after a STATUS granted after the last completion
  has returned COPIED, maps ``R`` to ``S`` after an unplanned reset exactly when
  such a COMMIT was accepted, and starts no MIGRATE after a reset until the data
  path has finished every earlier command (Migration, Reset).
- The channel data path answers a source bank's migration commands in order,
  at least one cycle after each transfer (Migration bus).
