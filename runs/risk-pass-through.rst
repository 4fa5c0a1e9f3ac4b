Pass-through wires against the crossbars
========================================

The 512-bit pass-through enters on the north edge (``pt_in``), is registered
once by a station of 512 flops in the centre channel and leaves on the south
edge (``pt_out``). ``pt_in[i]`` and ``pt_out[i]`` lie at the same x, in sixteen
groups of 32, so each column of partitions carries 128 bits across each row. A
partition blocks M1 to M6, so over the partitions the bus has M7 alone, and in
the 10 um plain channels it meets the vertical buses between the bands and the
centre channel on M3, M5 and M7. In the centre channel it crosses both
crossbars, which run horizontally on M4 and M6, and the station's own flops sit
there under their wires. The risk is that the pass-through takes the vertical
tracks that the crossbars and buses need, and that its two halves miss the
450 ps budgets at the edges.

How it was run
--------------

``make risks`` runs scripts/cut_tracks.py on the routed DEF of the top
(build/rru_top/final.def) with the partition's LEF and the kit's technology LEF.
The regions are taken from the partitions' placement: the centre channel, the
south and north bands, each plain channel and side in each row, each row across
its whole width, and the area over each partition. Cuts stand 1 um apart. A cut
along a region meets its horizontal wires, a cut across it the vertical ones.

At each cut the script counts the routed wires of every signal net that cross
it, by layer, and the free tracks of each layer that runs across the cut: the
DEF's TRACKS lines inside the cut, less the tracks within half a pitch of a power
strap's edge and those under a partition's obstruction. A net that crosses twice
on one layer counts twice, because it takes two tracks. The pass-through nets
are traced through buffers and inverters from each station flop back to its
``pt_in`` port and from each ``pt_out`` port back to its flop, and counted
apart. The script fails on a missing or unreadable DEF, on a bit that cannot be
traced and on a cut that uses more tracks than it has.

Each row below is the cut of its region with the highest use of that layer.
Every cut is in build/checks/risks/cuts.tsv, and a sample of each region with
the pass-through split into ``pt_in`` and ``pt_out`` is in cuts.txt.

.. risks begin cuts.rst

Made by scripts/cut_tracks.py from build/rru_top/final.def (43039 routed nets), build/rru_bank/abstract/rru_bank.lef and /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef, cuts every 1 um, run rru_top-10, checkout 18a192c.

Pass-through: 3573 nets traced from pt_in to the station and from the station to pt_out (0 bits not traced). Each row is the cut of the region with the highest use of that layer.

==========================  ======  =====  =====  =====  =====  ======  ===========  ===
region                      cut at  um     layer  wires  pt_in  pt_out  free tracks  use
==========================  ======  =====  =====  =====  =====  ======  ===========  ===
centre channel              x       223.0  M2     938    1      0       2136         44%
centre channel              x       219.0  M4     1131   10     2       2000         57%
centre channel              x       223.0  M6     831    9      2       1304         64%
centre channel              y       220.8  M3     2618   77     0       12945        20%
centre channel              y       216.8  M5     2008   199    0       8566         23%
centre channel              y       216.8  M7     1413   252    0       5659         25%
south band                  x       206.0  M2     73     0      0       317          23%
south band                  x       378.0  M4     79     0      1       292          27%
south band                  x       357.0  M6     44     0      0       187          24%
north band                  x       196.0  M2     310    1      0       539          58%
north band                  x       197.0  M4     359    2      0       499          72%
north band                  x       196.0  M6     247    2      0       331          75%
south row, whole width      y       15.0   M3     111    0      0       1389         8%
south row, whole width      y       128.0  M5     109    0      4       927          12%
south row, whole width      y       108.0  M7     841    0      509     5659         15%
west side, south row        y       15.0   M3     1      0      0       279          0%
west side, south row        y       40.0   M5     11     0      0       183          6%
west side, south row        y       15.0   M7     13     0      0       130          10%
plain channel 1, south row  y       15.0   M3     37     0      0       278          13%
plain channel 1, south row  y       107.0  M5     34     0      2       180          19%
plain channel 1, south row  y       108.0  M7     26     0      0       128          20%
plain channel 2, south row  y       15.0   M3     27     0      0       277          10%
plain channel 2, south row  y       128.0  M5     33     0      1       186          18%
plain channel 2, south row  y       56.0   M7     22     0      4       123          18%
plain channel 3, south row  y       15.0   M3     46     0      0       278          17%
plain channel 3, south row  y       24.0   M5     32     0      0       188          17%
plain channel 3, south row  y       30.0   M7     31     0      0       118          26%
east side, south row        y       15.0   M3     0      0      0       277          0%
east side, south row        y       15.0   M5     1      0      1       190          1%
east side, south row        y       15.0   M7     0      0      0       118          0%
over u_bank4                y       15.0   M7     147    0      127     1257         12%
over u_bank5                y       15.0   M7     233    0      125     1255         19%
over u_bank6                y       15.0   M7     240    0      126     1263         19%
over u_bank7                y       15.0   M7     130    0      127     1267         10%
north row, whole width      y       232.8  M3     23     1      0       1389         2%
north row, whole width      y       337.8  M5     52     0      0       927          6%
north row, whole width      y       232.8  M7     1351   511    0       5659         24%
west side, north row        y       232.8  M3     1      0      0       279          0%
west side, north row        y       232.8  M5     1      0      0       183          1%
west side, north row        y       232.8  M7     1      0      0       130          1%
plain channel 1, north row  y       232.8  M3     0      0      0       278          0%
plain channel 1, north row  y       232.8  M5     0      0      0       180          0%
plain channel 1, north row  y       232.8  M7     0      0      0       128          0%
plain channel 2, north row  y       232.8  M3     22     1      0       277          8%
plain channel 2, north row  y       337.8  M5     51     0      0       186          27%
plain channel 2, north row  y       232.8  M7     36     2      0       123          29%
plain channel 3, north row  y       232.8  M3     0      0      0       278          0%
plain channel 3, north row  y       232.8  M5     1      0      0       188          1%
plain channel 3, north row  y       232.8  M7     1      0      0       118          1%
east side, north row        y       232.8  M3     0      0      0       277          0%
east side, north row        y       232.8  M5     0      0      0       190          0%
east side, north row        y       232.8  M7     0      0      0       118          0%
over u_bank0                y       232.8  M7     271    128    0       1257         22%
over u_bank1                y       232.8  M7     399    125    0       1255         32%
over u_bank2                y       232.8  M7     367    128    0       1263         29%
over u_bank3                y       232.8  M7     276    128    0       1267         22%
==========================  ======  =====  =====  =====  =====  ======  ===========  ===

.. risks end cuts.rst

The global route's map of overfull gcells is build/rru_top/groute.congestion.png,
drawn by flow/rru_top/count_cuts.py at the global-route stage (horizontal on the
left, vertical on the right), with its net counts in build/rru_top/groute.cuts.txt.
It is not kept in the repository.

Budgets of the two halves
-------------------------

The same layout-tool sessions as the round trip (scripts/risk_paths.tcl, sign-off
SPEF, the three threshold sets and the partition's Liberty view, the functional
constraints) time the paths from ``pt_in`` to the station flops and from the
flops to ``pt_out`` against the 450 ps input and output delays, setup and hold,
at both corners. The bit and its group of 32 are those of the worst path.

.. risks begin pass_through.SS.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-10, checkout 18a192c.

=================  ======  =====  ========  ===  =====  =======  =====
path               corner  check  slack ps  bit  group  wire um  cells
=================  ======  =====  ========  ===  =====  =======  =====
pt_in to station   SS      setup  108.4     249  7      237      2
pt_in to station   SS      hold   44.4      462  14     196      1
station to pt_out  SS      setup  78.5      331  10     191      3
station to pt_out  SS      hold   144.7     504  15     184      2
=================  ======  =====  ========  ===  =====  =======  =====

At SS, mode func: PASS, worst slack 44.4 ps.

.. risks end pass_through.SS.rst

.. risks begin pass_through.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.func.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-10, checkout 18a192c.

=================  ======  =====  ========  ===  =====  =======  =====
path               corner  check  slack ps  bit  group  wire um  cells
=================  ======  =====  ========  ===  =====  =======  =====
pt_in to station   FF      setup  278.7     228  7      203      2
pt_in to station   FF      hold   29.9      300  9      194      1
station to pt_out  FF      setup  257.0     331  10     191      3
station to pt_out  FF      hold   68.4      500  15     184      2
=================  ======  =====  ========  ===  =====  =======  =====

At FF, mode func: PASS, worst slack 29.9 ps.

.. risks end pass_through.FF.rst

Reading
-------

On the layout of run rru_top-10 every cut has free tracks left on every layer.
The busiest layers are M4 and M6 in the north band (72% and 75% of their free
tracks) and in the centre channel (57% and 64%), where the pass-through is a few
wires of each cut. On rru_top-08 the north band's were 83% and 87%. The final
global route of rru_top-10 put the centre channel's worst cut at 2,671 nets on
4,625 usable tracks of M2, M4 and M6 (2,825 on rru_top-08), by
flow/rru_top/count_cuts.py with the arguments of ``make congestion-rru_top``.

In the north row all 512 ``pt_in`` wires cross on M7, all but a few over the
partitions. In the south row 502 of the ``pt_out`` wires stay on M7 over the
partitions, and the plain channels there use at most 27% of any layer's free
tracks.

The budgets hold at both corners. The least margin is hold from ``pt_in`` to the
station at both corners, where the minimum input delay is zero and a short path
of buffers must outlast the station flop's clock, which arrives after the mean.

Not covered
-----------

- M1 and M8 to M9 are not counted. Fill and the grid's vias are not taken as
  blockages, and a track next to a strap is taken as free beyond half a pitch
  from the strap's edge, which is close to the rule but not the rule itself.
- The counts are of the routed wires; whether a wire could move to another
  track is the router's question and is not asked here.
- The budgets count from the mean clock arrival of the top's registers, as the
  partitions are abstracts here. The flat timing of both levels sees the
  partitions' registers as well and reads a few ps differently.
