ECO route on release 1.2's top: trial with 150 channel nets
===========================================================

Release 1.3's ECO adds cells to release 1.2's routed top, and only the new nets and
the nets whose pins changed may be routed again. Every other net, the clock tree's
wires and the power grid must stay exactly as they are. The router loads the wires
that are already in the design as movable, so it rips up neighbours and clock trunk
wires to make way, and neither wire type FIXED nor dont_touch holds them.

We therefore route in a scratch copy of the layout. In it every wired net outside
the list is a special net made of exactly its own shapes (wires with their end
extensions, patches and vias), which the router takes as fixed. The listed nets are
the only regular nets with pins to route. Their new wiring is then spliced into the
patched DEF, and every other line of that DEF is left as it was.

The stage
---------

``make eco-route`` routes the nets listed in ``ECO_ROUTE_NETS`` on the patched DEF
``ECO_ROUTE_IN`` and writes ``ECO_ROUTE_OUT`` (by default route.def from place.def
and route.nets under build/rru_top_eco). Another rule can depend on that file, or
define its own stage with the ``eco-route-stage`` macro. The stage is content-stamped,
runs on four threads and keeps one log beside its output.

- scripts/eco_scratch.py writes the scratch DEF. It stops if a listed net is not in
  the DEF, or if a net with two or more pins outside the list has no wiring.
- flow/rru_top/eco_scratch_route.tcl reads the LEFs and the scratch DEF, routes
  globally on M2 to M5 and stops on any overflow, routes in detail, writes the
  routed DEF and fails unless the router leaves 0 violations.
- scripts/eco_splice.py takes each listed net's wiring from the routed scratch DEF.
  It fails if a listed net has no routed wiring there or has other pins.
- scripts/eco_compare.py checks that SPECIALNETS and every unlisted net match the
  start DEF line for line, and that every listed net with two or more pins is wired.
  The stage runs it against the patched DEF, and ``make eco-compare`` against
  release 1.2's final DEF.
- The spliced DEF is then read again for antennas, opens and design rules.

The highest layer is M5 (``ECO_ROUTE_TOP``). The partitions' pins are on M5, so any
net of the top can reach them, and M6 and M7, which hold the clock trunks, keep
every wire they had. With M7 the trial also routed clean, with 441 um on M6 and
25 um on M7 and a total within 1% of the M5 route. Long nets that had run on M6 now
run on M4, which has more resistance per micron, so the ECO's timing must be read on
the extracted result.

Trial
-----

``make eco-route-trial`` takes release 1.2's final DEF and strips the wiring of 150
signal nets of the centre channel (y from 135.77 to 231.77 um). It picks them from
the 24,804 plain signal nets whose every wire lies in the channel (no clock nets, no
rule), at evenly spaced ranks of length, so they run from 0.05 to 238.3 um. The
stage then routes them on M2 to M5.

Global routing began with 26 tracks of overflow and ended with none. Detailed
routing went from 31 violations in its first iteration to 0 in its sixth, and its
final check found none.

==========================  ======
Step                        Wall s
==========================  ======
Trial input                 7
Scratch DEF                 9
Routing session             8 to 11
Splice                      4
Compare with the patched    4
Checks of the result        3
Whole stage                 30
==========================  ======

Wire of the 150 nets in release 1.2 and after the ECO route, from the compare with
release 1.2's final DEF:

=====  ===========  ==========
Layer  Before (um)  After (um)
=====  ===========  ==========
M2     739.33       736.16
M3     554.37       377.88
M4     820.19       1,657.06
M5     284.71       365.86
M6     836.58       0
M7     203.46       0
Total  3,438.64     3,136.96
=====  ===========  ==========

The route used 351 V1, 745 V2, 532 V3 and 351 V4 cuts (351, 718, 322, 172, 84 and
93 on V1 to V6 before). 73 of the 150 nets came back with exactly their old wiring,
and 77 were rerouted.

Checks
------

- The compare passed against the patched DEF and against release 1.2's final DEF
  (``pass, SPECIALNETS and every unlisted net as they were``), with 43,826 other
  nets held.
- The scratch DEF's special shapes equal the original wiring. We read both DEFs in
  the layout tool and listed every wire, patch and via of each held net, and the
  1,278,596 shapes matched one for one. This was done once by hand and is not part
  of the stage.
- Read again, the spliced DEF has 0 antenna violations, 0 opens or dead ends and 0
  design-rule violations, and every net is routed. Release 1.2's final DEF reads
  the same.
- ``make eco-route-selftest`` plants a moved wire of an unlisted net, a moved power
  stripe and a stripped net. The compare fails on each, the scratch DEF refuses the
  unlisted stripped net and the splice refuses a routed DEF without its wiring.
- The selftest also feeds the overflow check a session log with 3 tracks of
  overflow left and one without a congestion report, and both fail.
- With M3 as the highest layer the same trial left 1 violation after 28 rounds,
  and the routing session failed as it should.
- Every run of the stage wrote the same routed scratch DEF.

Open
----

- **Clock spacing.** The clock nets' non-default rule (double spacing) is not seen
  in the scratch DEF, since special nets carry no rule. The layout tool finds metal
  of other nets inside a clock rule's spacing at 12 places after the trial, against
  none in release 1.2. Spliced one at a time, only three of the rerouted nets give
  such places (net17377 beside clk_leaf_centre_1_net15633, net15531 beside
  clk_leaf_return_2_net15644 and net16450 beside _08142_). This is no design-rule
  violation, but it couples the clock. The stage reports the count and does not
  limit it. Routing blockages with
  the rule's spacing over the clock wires, or the clock wires widened by the extra
  spacing, cut it to 3 places, but the router then counted 4,158 and 1,832
  violations between the keep-outs and the clock nets' own fixed shapes.
- The timing of the rerouted nets was not read.
- The router never stopped on a pin without an access point and never crashed, so
  destroying the wires of untouched nets was not needed.
- No GDS was streamed from the spliced DEF.
