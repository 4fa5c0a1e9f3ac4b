Release 1.3: the relaxed channel mask as a wiring patch
=======================================================

Release 1.3 adds a second REFRESH form that writes a relaxed channel mask
(doc/interface.rst, Refresh). The RTL change is commit e40ea04 and the bench
case is ``refresh_mask`` (doc/verification.rst, Relaxed channel mask). It was
to be made on release 1.2's routed top with wire and via changes only, taking
spare cells. Three attempts on release 1.2's spares failed, and the patch is not
made. This record gives each attempt and what stopped it.

All figures come from ``make patch-plan patch-trial patch-equiv`` at commit
d23eaec, on release 1.2's layouts as ``make patch-base`` rebuilt them from
6d0c043 (rru_top-12, final DEF 81f621ee, the checksum that the release run
recorded in runs/release-1.2.txt), with the synthesis of e40ea04's RTL as the
reference. The first runs of the same scripts on the development build of
rru_top-12 gave the same figures.

Where the change lands
----------------------

Synthesis built the choice between the relaxed and the standard interval once
for the whole unit: for each interval bit, one shared gate computes the load
value from the relaxed enable, both interval registers and the north reset
copy, and repair then gave each such value a buffer tree to the eight channels.
No net of the layout carries a per-channel relaxed enable.

``scripts/patch_plan.py`` traces this on the layout's netlist. The rest counters
of the eight channels take 16 shared loads each, at 129 pins (one load enters
channel 2 twice), behind 92 shared gates and buffers. With the mask bit ``m``
of channel ``c``, the channel's load is ``m ? shared load : shared load with the
relaxed enable off``, so each of the 129 pins needs its own 2:1 multiplexer. The
script works out each load with the relaxed enable off from the cells'
functions (a NOR2 or NAND2 on the standard interval and reset registers, and its
inverse). Besides the multiplexers the change takes eight mask flip-flops, which
keep their scan chain nets, three cells for the mask write and the settings
gate's new enable, and for each mask bit a multiplexer, a NOR2 for the reset and
an inverter.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares taken
     - Result
   * - 1. Groups within 100 um of each use
     - 113 of 630, from 18 of 45 groups, 32 um from their use on average
     - 101 of the 129 pins find no multiplexer. The groups within 100 um of the
       eight refresh schedulers hold 39 multiplexers' worth.
   * - 2. Any group, one whole group for each multiplexer
     - 266, from all 45 groups, 146 um on average, 455 um at most
     - 11 pins short (channel 7, bits 5 to 15). No AO22 or OA21 is left.
   * - 3. Any group, a multiplexer's cells from several groups
     - 291 (43 AO22, 42 AO21 with NOR2, 41 OA21 with NAND2, 3 of three NAND2),
       from all 45 groups, 146 um on average, 455 um at most
     - Every pin served, with 283 new nets: 177 span over 100 um, 111 over
       200 um, 56.5 mm in all. Timing fails (below).

The trial of attempt 3 (``make patch-trial``) connects the planned cells on the
routed top and times it at SS on placement estimates, since the new nets have
no route:

.. code-block:: text

   patch trial: setup -6771.7 ps (-143.0 before), hold 35.7 ps (35.7 before) at SS on placement estimates
   patch trial: 712 pins of the new nets over the 320 ps slew limit, worst 5187 ps

The estimate reads the unpatched top 155 ps worse than sign-off (+12.5 ps), but
the patch adds 6.6 ns. The spare gates are x1 cells, and the standard loads and
mask bits they drive run from the configuration corner across the die to all
eight schedulers. The die holds 90 spare buffers (45 BUFx2, 45 BUFx4) against
56.5 mm of new wire, which would need several hundred repeaters.

The trial's function is right. ``make patch-equiv`` compares the trial's layout
with the synthesis of e40ea04 by sign-off's equivalence check. It passes (6 of
6 items), and the unpatched base fails with 161 of 6,149 registers' next states
differing, so the check does see the change.

We also looked for loads with the relaxed enable off that the layout already
has near each channel. The spare-region counters load the standard interval, but
only bits 1, 3, 4, 5 and 6 appear on a net of their own there. The other bits
are merged into the counters' own gates, so each channel would need 11 more
gates of its own.

A folded form was worked out on paper and not run. Where a bit's load with the
relaxed enable off is the standard bit gated by the north reset copy (11 of the
16 bits), the channel's load is ``(m & shared load) | (!m & rst_n_q & std)``,
one AO22 per pin with one gate per channel for ``!m & rst_n_q``. It drops the
standard loads and their long nets, but it still needs one multiplexer at each
pin near the schedulers, where the groups within 100 um hold 39 of the 129.

What stopped it
---------------

The change splits a 16-bit value that synthesis shared across the eight channels,
so it needs one multiplexer per bit and channel at eight places in the middle of
the centre channel. Release 1.2's spare rule places groups by logic density over
48 um tiles, with one AO22 in each group. Near the schedulers it left far fewer
multiplexers than the change needs, and the far groups cannot drive the wires
back within the cycle. The spare rule is corrected in doc/plan.rst (Spare cells)
by what these attempts showed. No spare is added to release 1.2's base for this
change.

Not done: no route of the patch, no frozen check and no sign-off of a patched
layout, since no attempt met timing on placement estimates. Release 1.3 is not
made, and the README lists it as open.
