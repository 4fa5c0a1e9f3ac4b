rru_top-01 and -02: first pass of the top, and a wider centre channel
=====================================================================

The first floorplan (64 um centre channel, 14 um bands) placed with timing met,
but the centre channel carried 2,700 nets at its worst cut, about twice the
plan's 1,300, because the migration gather (159 bits from each bank into the
hub) and the return buses span the channel. Global route overflowed by 3,411
tracks and the detailed route left 5,857 violations, 5,200 of them in the north
band around the 302 migration pins. The full sign-off on that layout failed
routing (7,063), DRC (948), LVS (333 shorts), setup (-41.6 ps, raw rst_n to a
far req_ready register), IR (3.63% against 2.25%), the port buffer of
mig_out_ready, and gatesim on a partition assertion firing from a random start
(the assertions were since dropped; the netlist is unchanged).

The second floorplan widens the centre channel to 96 um and the north band to
24 um, spreads the migration pins to five tracks, and lowers the crossbar's
density. Overflow fell to 479 and the worst cut uses 60% of its tracks. The
worst paths are still the migration valid's fan-out into the hub (-140.8 ps),
which needs a duplicated valid, and the IR estimate rose to 3.0% in the middle
of the taller channel, which needs a bump row there. It was not detail routed.
