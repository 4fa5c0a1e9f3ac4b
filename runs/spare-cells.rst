Release 1.2: spare cells in both levels
=======================================

Release 1.1 had no spare cell, so no function could change after tape-out
without new base masks for the quadrant. Release 1.2 places spare groups in both
levels' base layers by one rule (doc/plan.rst, Spare cells) and changes nothing
in the RTL, testbench or constraints. This record covers the development runs
rru_bank-08, rru_top-11 and rru_top-12, all on commits between 8206816 and
6d0c043. The release run of 6d0c043 rebuilt the same layouts from a clean clone
(runs/release-1.2.txt).

Insertion
---------

``scripts/spare_cells.tcl`` runs after global placement at both levels (the
partition's POST_GLOBAL_PLACE_TCL, and the top's after its regions are released),
so detailed placement legalises the groups with everything else. The first run
left the flip-flops' clock pins open, since their clock pin is of type CLOCK and
the script tied only SIGNAL inputs; the tree builder then met a flip-flop with
no clock net and stopped. The script now ties every input but the scan input and
fails if any is left open.

The flip-flops join the clock tree as ordinary sinks and the chains take them by
clock leaf, so no scan or clock script changed. Two own checks stopped on the
open outputs of the spare gates, which drive no net: flat timing and the risk
paths. Each now counts such outputs apart, and still fails on an instance it
cannot find. The hold-gap and clock-spread tables group the spare flip-flops as
one block.

Hold at the top
---------------

rru_top-11 kept release 1.1's 10 ps margin for the hold ECO on the extracted
routed top, and sign-off's ``slack`` failed on one scan input by 0.8 ps at FF:

.. code-block:: text

   fail hold/func/FF: -0.000817 ns (at least 0), u_ret_xbar.xreq_data[378]$_DFF_P_/QN to u_ret_xbar.xreq_data[323]$_DFF_P_/SI

``make hold-gap`` on that layout read the extraction above sign-off by 13.0 ps at
most at FF (10.3 ps at the 99th percentile), above the 8.4 ps of rru_top-10. The
margin is now 15 ps, and the ECO's first round added or resized 289 more cells. On
rru_top-12 the gap is 13.2 ps at most, and sign-off's slack passes.

Results
-------

Figures of the development runs, with release 1.1's in the second column
(sign-off excerpts in runs/rru_top-12-signoff.txt). The partition's sign-off is a full run with ``--release`` (SIGNOFF PASS, 30 checks);
the top's are ``--only`` runs of the placement, size, structure, equivalence,
parasitics, slack, electrical, routing, power and drop checks. The rest of the
top's sign-off ran in the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - spare cells, partition and top
     - none
     - 330 (22 groups) and 675 (45 groups), 1.70% and 1.63% of placed logic
       cells
   * - partition setup at SS, hold at FF (sign-off)
     - +8.5 ps, +12.1 ps
     - +12.2 ps, +9.0 ps
   * - top setup at SS, hold at FF (sign-off)
     - +8.0 ps, +8.3 ps
     - +12.5 ps, +4.2 ps
   * - flat timing, setup at SS, hold at SS and FF
     - +12.7, +27.9, +8.2 ps
     - +5.0, +35.8, +4.3 ps
   * - boundary skew at SS and FF (lookup results)
     - 31.8 ps, 25.9 ps
     - 44.9 ps, 28.7 ps
   * - port budgets, worst setup (SS) and hold (FF) margin
     - +3.1 ps, +9.6 ps
     - +8.9 ps at ``u_bank3/rst_n``, +10.0 ps at ``u_bank2/hold_key[12]``
   * - grant loop
     - 85.8 ps, 169 um
     - 61.6 ps, 174 um
   * - partition flip-flops' clock (``make clock-spread``)
     - 264.3 to 288.3 ps (23.9 ps)
     - 256.1 to 286.4 ps (30.3 ps); the spare flip-flops come earliest
   * - hold buffers, partition and top (on scan inputs)
     - 977 (107), 3,062 (85)
     - 934 (136), 3,645 (85)
   * - placed logic cells, partition and top
     - 19,075, 39,834
     - 19,439, 41,309
   * - unit's logic cells, with and without spares (estimate about 194,000)
     - 192,434
     - 196,821 and 193,506
   * - partition utilization (requirement 53%)
     - 52.20%
     - 52.51%
   * - power at SS, unit and top's own
     - 184.08 mW, 21.53 mW
     - 185.55 mW, 22.31 mW
   * - clock note, alignment at SS, TT, FF
     - 454.1, 347.5, 288.3 ps
     - 449.4, 343.5, 284.9 ps

The partition's tree took its 44 spare flip-flops as sinks, and its flip-flops
now spread over 30.3 ps at SS. The lookup results' boundary skew grew from 31.8
ps to 44.9 ps at SS, on the same pair kind as before (``lkr_valid`` late in the
partition's tree against the return crossbar's capture registers). Flat timing
still meets setup and hold across every boundary, and the waiver stays. The grant
loop's worst port (port 6) has 61.6 ps of slack against 85.8 ps in 1.1, which we
did not trace further.

Not done here: the top's full sign-off on the development build, which the
release run made, and a study of the boundary skew's growth.
