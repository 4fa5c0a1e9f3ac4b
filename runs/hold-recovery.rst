rru_bank-07 and rru_top-10: hold buffers recovered (release 1.1)
===================================================================

Release 1.0 spent 37,903 cells, a sixth of the unit, on hold buffers: 16,191 at the
top and 2,714 in each partition copy. This job found why each group was there and
fixed it in the flow. The RTL, the testbench and the constraints are unchanged; only
the flow scripts and their settings moved. The "before" layouts are those of release
1.0 (rru_bank-06, final DEF 4bdb8a25; rru_top-09, 067f9501), rebuilt byte for byte
from eac9db3 in a clean clone. The "after" layouts are rru_bank-07 (final DEF
1c3f9a83) and rru_top-10 (final DEF 69be4693), built from 9b9c2ac with the
hold ECO's input allowance of the release commit (see the attempts). Cells come from ``make cell-kinds`` (scripts/cell_kinds.py) on
the final DEFs, slack from sign-off's ``slack`` check (``--only``, own output
folders) and from the recorded runs, the gaps from ``make hold-gap``
(scripts/hold_gap.tcl, hold_gap.py) and the partition's clock from ``make
clock-spread`` (scripts/clock_spread.tcl).

Causes
------

We counted each hold buffer by the pin that its chain ends on (release 1.0):

=========  =========  ======  =====  ========  ========  =====
Level      SI         SE      D      SRAM pin  boundary  other
=========  =========  ======  =====  ========  ========  =====
partition  1,754      10      485    25        0         440
top        11,201     0       3,871  0         56        1,063
=========  =========  ======  =====  ========  ========  =====

At the top 3,006 of the SI chains also feed a gate, counted under SI.

- **Scan chains.** Both levels stitched their chains by location after global
  placement, before any clock tree existed. Neighbouring flops sat on different
  leaves, and the shift path from one to the next crossed the leaves' skew. Hold
  repair then padded every such path: the tracker alone took 1,434 buffers on SI
  pins in each partition.
- **The top's 50 ps margin.** It was set for a gap of up to 36 ps between the
  flow's and sign-off's hold slack on the first trunk layout. Measured endpoint by
  endpoint on rru_top-09 at FF, the repair's own view (both corners, placement
  estimate) read hold above sign-off's by 19.9 ps at the 99th percentile of the
  endpoints under 60 ps and by 34.4 ps at most, on the hub's migration inputs. The
  paths showed the cause: on the placement estimate the trunk's wires were 22 ps
  short of sign-off's (``clk_trunk_middle`` 49.3 against 71.4 ps, a branch to its
  pad 44.0 against 65.1 ps), differently on each branch. The layout tool's
  extraction of the routed top read within 10.2 ps of sign-off's at every endpoint.
- **Repair before the taps were balanced.** The stock repair after global routing
  ran before post_groute.tcl balanced the taps on the global routes, so it repaired
  against clocks that were about to move. It added 7,894 hold buffers to the 8,031
  of the tree step.
- **The partition's clock spread.** With sign-off's parasitics at SS, rru_bank-06's
  flip-flops sat 246.2 to 292.8 ps behind the clock pin (46.5 ps). A ninth of them
  (473) hung one tree level higher than the rest (mean 252.5 ps against 279.2 ps).
  The tree builder is not bounded in skew there. The spread is not a cause of the
  hold buffers (see the attempts below), but it widens the boundary skew.

Fixes
-----

- Both levels stitch their chains once the tree stands (post_cts.tcl sources
  scan_stitch.tcl), flops of one leaf net next to one another and the leaves in
  serpentine order, in the same strips and shares as before, so the chains stay
  balanced (2,236 and 2,237 flops in a partition, 380 or 381 before each partition
  at the top). A step to a leaf clocked more than 25 ps later would get a lockup
  latch; none did. The latch where a top chain enters its partition is SLVT and
  takes the leaf of the top flop nearest to it (see the attempts). The partition's chains have 254 leaf runs, the top's 18 to 27
  each. The scan description and both shift checks follow the netlists.
- The top repairs setup alone at the tree step. The stock repair after global
  routing is skipped (``SKIP_INCREMENTAL_REPAIR``), and post_groute.tcl repairs
  slew, then setup and hold, once the taps are balanced on the global routes, with
  a 15 ps margin and ``-hold_missed_only`` (no padding past the margin).
- A hold ECO on the extracted routed top (flow/rru_top/eco_hold.tcl, both corners,
  10 ps, up to five rounds) mends what routing and the routed tap and slew ECOs
  move. The slew ECO runs again after it, then the budget ECO.
- The partition keeps its 15 ps margin, now derived (below).

Margins from measured gaps
--------------------------

Gap = flow's hold slack minus sign-off's, at FF, per endpoint with sign-off slack
under 60 ps, in ps. rru_top-10 is its final layout (69be4693) against its
recorded sign-off parasitics; the other rows are the earlier layouts named.

=============================================  ======  ======  =====  =====
View against sign-off                          Ends    Median  p99    Max
=============================================  ======  ======  =====  =====
rru_top-09, repair's placement estimate        8,425   0.3     19.9   34.4
rru_top-09, routed extraction                  8,425   0.8     4.7    10.2
rru_top-10 (81301edb), global routes           10,235  0.8     19.5   34.5
rru_top-10 (81301edb), routed extraction       10,236  0.8     5.9    8.0
rru_top-10, global routes after repair         10,106  0.8     16.6   42.8
rru_top-10, routed extraction                  10,106  0.8     4.8    8.4
rru_bank-07, repair's placement estimate       10,074  2.1     14.5   26.7
rru_bank-07, routed extraction                 10,074  0.7     3.0    5.7
=============================================  ======  ======  =====  =====

- The partition's margin stays 15 ps, the 99th percentile of its repair's gap.
- The top's margin on global routes is 15 ps. Its tail lies at the output ports
  (99th percentile 23.7 ps on the final layout) and where the routed ECOs move the
  clock; the largest gaps (42.8 ps, at the pass-through) are on ends that both views
  read above 48 ps. Raising the margin to the tail would pad every path again. On
  the global routes the repair found 814 ends short of 15 ps and put in 1,642 hold
  buffers; the hold ECO then mended the 988 ends below 10 ps on the extracted
  routed top (the inputs' allowance included, see the attempts) with 1,348 hold
  buffers in its first round, 69 in the second and 3 in the third.
- The hold ECO's 10 ps and the budget ECO's 10 ps over each hold budget rest on the
  extraction's largest gap: 10.2 ps on rru_top-09, 8.0 ps on the first rru_top-10
  and 8.4 ps on the final one.

Before and after
----------------

Placed cells by kind (``make cell-kinds``):

===================  ==========  ==========  ==========  ==========  ==========  ==========
Kind                 Partition   Partition   Top         Top         Unit        Unit
                     1.0         1.1         1.0         1.1         1.0         1.1
===================  ==========  ==========  ==========  ==========  ==========  ==========
synthesized logic    10,852      10,829      17,629      17,222      104,445     103,854
scan                 4,475       4,475       6,103       6,103       41,903      41,903
clock tree           441         475         453         425         3,981       4,225
hold buffers         2,714       977         16,191      3,062       37,903      10,878
repair               1,748       1,766       9,384       10,957      23,368      25,085
port buffers         553         553         1,828       1,850       6,252       6,274
ECO cells            0           0           8           215         8           215
taps                 1,437       1,437       5,392       5,392       16,888      16,888
cells                22,223      20,515      56,996      45,234      234,772     209,346
===================  ==========  ==========  ==========  ==========  ==========  ==========

Cells exclude fillers and decaps, and count the SRAMs and, at the top, the eight
partition instances. Without taps and macros, as the requirement counts logic, the unit is
192,434 cells against 217,860 in release 1.0 and the requirement's estimate of
about 194,000 (``make unit-figures`` gives the same 192,434 as its logic count).
The top's repair buffers rose by 1,573. Counted by name in the saved DEFs of
rru_top-10, they were 9,014 after placement, 8,896 after the tree and 10,956 after
routing: the setup repair on the global routes put in 2,085 buffers and took out
428 for 32 failing ends (its log in the flow's 5_1_grt.log). Release 1.0's stages
were not counted the same way, and that repair was not studied further here.

Hold buffers by the pin they protect:

=========  ==========  ==========  ==========  ==========
Pin        Partition   Partition   Top         Top
           1.0         1.1         1.0         1.1
=========  ==========  ==========  ==========  ==========
SI         1,754       107         11,201      85
SE         10          14          0           0
D          485         520         3,871       2,352
SRAM pin   25          41          0           0
boundary   0           0           56          0
other      440         295         1,063       625
=========  ==========  ==========  ==========  ==========

Sign-off's worst slack in ps (setup, hold), func and shift modes:

======  =====================  =====================  ======================  ======================
Corner  Partition 1.0          Partition 1.1          Top 1.0                 Top 1.1
======  =====================  =====================  ======================  ======================
SS      +11.8, +31.1 / +28.8   +8.5, +34.7 / +28.4    +12.9, +22.6            +8.0, +33.7
TT      +80.6, +18.1           +77.8, +20.9 / +20.3   +171.2, +21.5           +129.6, +20.8
FF      +115.0, +9.6           +112.4, +12.1          +234.2, +17.1           +195.6, +8.3
======  =====================  =====================  ======================  ======================

Hold is given as func / shift where the modes differ; setup in shift mode has
3.7 ns or more at every corner. The top's hold at FF fell from +17.1 to +8.3 ps,
since hold is now repaired to a margin and no further. Its setup at SS fell from
+12.9 to +8.0 ps, on the path from ``rst_n`` to a request port's
``req_ready`` register, which passes three hold buffers; no check fails on
it. The top's
synthesis gave 24,441 cells against 24,490 from the same RTL, because it reads
the partition's timing view, which is new.

Power at the sign-off workload (SS, ``make unit-figures`` from the recorded
sign-off runs), in mW:

==========================  ==========  ==========
Part                        1.0         1.1
==========================  ==========  ==========
partition, one              20.28       20.32
top, own                    23.3        21.53
unit, 8 + top               185.5       184.08
==========================  ==========  ==========

The partition's logic fell from 2.26 to 2.24 mW and its clock network rose from
0.55 to 0.61 mW, since every flip-flop now sits at depth 7 of its tree. The
SRAMs (8.46 mW from the kit's Liberty and 9.0 mW assumed) are unchanged.

The clock note's spread over all registers rose from 56.3 to 81.7 ps at SS. Its
earliest registers are the migration buffer's SRAM clock pins, 357 ps after
``clk`` (early arrival); the partition's flip-flops moved together.

Clock, at SS with sign-off's parasitics. The partition's figures are from ``make
clock-spread``; the top's from the clock note of ``make handoff`` (registers'
insertion midway between early and late arrival, both levels read flat):

===============================================  ====================  ====================
Figure                                           1.0                   1.1
===============================================  ====================  ====================
partition flip-flops behind its clock pin        246.2 to 292.8 ps     264.3 to 288.3 ps
partition spread                                 46.5 ps               23.9 ps
partition tree depth of the flip-flops           5 (473) and 6 (4000)  7 (4473)
top registers after ``clk``                      446.3 to 471.9 ps     441.8 to 467.5 ps
boundary skew, worst group (``make               40.9 ps SS, 25.9 FF   31.8 ps SS, 25.9 FF
flat-timing``)
===============================================  ====================  ====================

The partition's spread halved and the lookup results' boundary skew fell from
40.9 to 31.8 ps at SS; the top's tree changed as well, and the two causes were
not separated. That group still misses the plan's 30 ps, so the waiver in ``make
signoff`` stays. Its pair is the partition's ``lkr_valid`` register, late in the
partition's tree, against the return crossbar's capture registers, whose taps
already aim 8 ps late; aiming them earlier broke the return tags (see the
attempts). The SRAM clock pins spread over 214 to 277 ps; the tree
builder places them without regard to the registers, and their hold is met with 41
buffers.

Attempts that failed
--------------------

- The first hold ECO ran with the fillers in the rows and added nothing
  (RSZ-9913).
- Without ``-hold_missed_only`` the ECO put 1,333 cells in for 118 ends, 1,011 of
  them after the worst end had passed its margin; on global routes the same option
  took the repair from 2,932 cells to 1,683.
- One round of the ECO left the worst end at -3.9 ps once its cells were routed
  and extracted; three rounds reached 8.5 ps and four 10.2 ps, so it runs up to five.
- The hold cells loaded nets that the slew ECO had left alone: 8 pins reached up
  to 415 ps at SS against 320 in sign-off's ``electrical``. The slew ECO now runs
  again after the hold ECO.
- The partition's tree bounded in skew (``CTS_ARGS`` with ``-max_skew``, rru_bank-07's
  flow otherwise): 15 ps gave a tree skew of 17.3 ps by its own report, 1,837 hold
  buffers and a setup miss of 0.64 ps in the flow; 35 ps gave 25.5 ps and 1,604
  buffers (25 and 35 at four threads). The unbounded tree gave 977, so it stays.
- ``-hold_missed_only`` in the partition's repair: 1,009 hold buffers against 977,
  not kept.
- The return crossbar's taps aimed 6 ps early instead of 8 ps late, to centre the
  lookup results: those came to 20.1 ps, but the return tags reached 31.2 ps and
  flat timing missed hold by 1.0 ps at SS on the pass-through inputs. Not kept.
- The first rru_top-10 (final DEF 81301edb) clocked each partition's entry lockup
  latch from its chain's last flop's leaf, which the stitch after the tree left up
  to 30 ps of clock wire away. Its full sign-off run passed every check but
  ``clocks`` (slew 92.1 ps at ``scan_lockup_9/CLK`` at TT, limit 60 ps), and
  ``make port-budgets`` found the scan inputs 42.0 ps over their func setup budget
  at SS. Clocked from the leaf of the top's flop nearest to the latch, they were
  still 22.4 ps over. An SLVT latch gains 42.7 ps there (the same path timed with
  DLLx1 in R, L and SL: 1158.3, 1131.3 and 1115.6 ps), so the sixteen entry
  latches are now SLVT on the nearest leaf.
- The layout of the new lockups (final DEF ca153987) missed hold in ``make
  flat-timing`` at FF by up to 8.1 ps on the migration, request and pass-through
  inputs, which the top alone met. Their minimum delays count from the mean clock
  arrival, and read flat with the partitions' registers that mean came 17.7 ps
  earlier. The hold ECO then held those inputs to 20 ps over their budgets; the
  next layout (f3acd465) still missed by 6.5 ps on ``scan_in[8]`` and by 0.9 ps on
  ``rst_n``, which the list had left out. The ECO now holds every input but the
  clock to the allowance, and the final layout passes flat timing in both modes
  at SS and FF.
- CI on 41c7010 failed one step: the equivalence checker refused the placed partition netlist, whose
  SI pins are open until the chains are stitched. The equivalence and floorplan
  checks now read the routed netlist (5a84fdb).

Not checked
-----------

- The top's development sign-off of rru_top-10 ran with ``--record`` and
  ``--only`` every check but the decks, antenna, frozen and the bench, coverage
  and mutant runs, all of which passed on the earlier rru_top-10 (81301edb) and
  ran again in the release run (runs/release-1.1.txt).
- The rise of the top's repair buffers (above) and the SRAM clock pins' spread
  were measured but not worked on.
- The hold buffers of release 1.0 were counted by block in the job's first trace
  only; the tables here give them by pin at both releases.
