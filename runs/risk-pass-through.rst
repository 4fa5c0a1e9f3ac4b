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

Made by scripts/cut_tracks.py from build/rru_top/final.def (54803 routed nets), build/rru_bank/abstract/rru_bank.lef and /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef, cuts every 1 um, run rru_top-09, checkout d549169 with local changes.

Pass-through: 4046 nets traced from pt_in to the station and from the station to pt_out (0 bits not traced). Each row is the cut of the region with the highest use of that layer.

==========================  ======  =====  =====  =====  =====  ======  ===========  ===
region                      cut at  um     layer  wires  pt_in  pt_out  free tracks  use
==========================  ======  =====  =====  =====  =====  ======  ===========  ===
centre channel              x       220.0  M2     909    8      2       2136         43%
centre channel              x       219.0  M4     1222   7      8       2000         61%
centre channel              x       220.0  M6     946    6      2       1304         73%
centre channel              y       221.8  M3     2349   71     0       12945        18%
centre channel              y       222.8  M5     2194   177    0       8566         26%
centre channel              y       214.8  M7     1474   239    0       5659         26%
south band                  x       376.0  M2     83     0      1       317          26%
south band                  x       376.0  M4     112    0      12      292          38%
south band                  x       362.0  M6     50     0      7       187          27%
north band                  x       196.0  M2     329    2      0       539          61%
north band                  x       197.0  M4     413    2      0       499          83%
north band                  x       196.0  M6     287    1      0       331          87%
south row, whole width      y       15.0   M3     123    0      1       1389         9%
south row, whole width      y       110.0  M5     134    0      10      927          14%
south row, whole width      y       125.0  M7     788    0      502     5659         14%
west side, south row        y       15.0   M3     2      0      0       279          1%
west side, south row        y       15.0   M5     10     0      1       183          5%
west side, south row        y       15.0   M7     13     0      1       130          10%
plain channel 1, south row  y       15.0   M3     36     0      0       278          13%
plain channel 1, south row  y       34.0   M5     35     0      1       180          19%
plain channel 1, south row  y       24.0   M7     27     0      2       128          21%
plain channel 2, south row  y       21.0   M3     37     0      1       277          13%
plain channel 2, south row  y       110.0  M5     46     0      5       186          25%
plain channel 2, south row  y       125.0  M7     33     0      6       123          27%
plain channel 3, south row  y       15.0   M3     49     0      0       278          18%
plain channel 3, south row  y       22.0   M5     43     0      1       188          23%
plain channel 3, south row  y       24.0   M7     27     0      6       118          23%
east side, south row        y       15.0   M3     0      0      0       277          0%
east side, south row        y       15.0   M5     2      0      2       190          1%
east side, south row        y       15.0   M7     2      0      2       118          2%
over u_bank4                y       15.0   M7     146    0      124     1257         12%
over u_bank5                y       15.0   M7     210    0      122     1255         17%
over u_bank6                y       15.0   M7     208    0      118     1263         16%
over u_bank7                y       15.0   M7     124    0      121     1267         10%
north row, whole width      y       232.8  M3     17     0      0       1389         1%
north row, whole width      y       247.8  M5     44     1      0       927          5%
north row, whole width      y       232.8  M7     1364   511    0       5659         24%
west side, north row        y       232.8  M3     0      0      0       279          0%
west side, north row        y       232.8  M5     1      0      0       183          1%
west side, north row        y       232.8  M7     4      2      0       130          3%
plain channel 1, north row  y       232.8  M3     0      0      0       278          0%
plain channel 1, north row  y       232.8  M5     0      0      0       180          0%
plain channel 1, north row  y       232.8  M7     0      0      0       128          0%
plain channel 2, north row  y       232.8  M3     17     0      0       277          6%
plain channel 2, north row  y       247.8  M5     43     1      0       186          23%
plain channel 2, north row  y       348.8  M7     36     2      0       123          29%
plain channel 3, north row  y       232.8  M3     0      0      0       278          0%
plain channel 3, north row  y       233.8  M5     2      0      0       188          1%
plain channel 3, north row  y       232.8  M7     1      0      0       118          1%
east side, north row        y       232.8  M3     0      0      0       277          0%
east side, north row        y       232.8  M5     0      0      0       190          0%
east side, north row        y       232.8  M7     0      0      0       118          0%
over u_bank0                y       232.8  M7     270    126    0       1257         21%
over u_bank1                y       232.8  M7     427    126    0       1255         34%
over u_bank2                y       232.8  M7     351    127    0       1263         28%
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

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-09, checkout d549169 with local changes.

=================  ======  =====  ========  ===  =====  =======  =====
path               corner  check  slack ps  bit  group  wire um  cells
=================  ======  =====  ========  ===  =====  =======  =====
pt_in to station   SS      setup  75.9      252  7      201      2
pt_in to station   SS      hold   23.6      235  7      201      2
station to pt_out  SS      setup  83.2      163  5      227      3
station to pt_out  SS      hold   142.8     410  12     186      2
=================  ======  =====  ========  ===  =====  =======  =====

At SS, mode func: PASS, worst slack 23.6 ps.

.. risks end pass_through.SS.rst

.. risks begin pass_through.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.func.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-09, checkout d549169 with local changes.

=================  ======  =====  ========  ===  =====  =======  =====
path               corner  check  slack ps  bit  group  wire um  cells
=================  ======  =====  ========  ===  =====  =======  =====
pt_in to station   FF      setup  294.3     266  8      198      2
pt_in to station   FF      hold   11.0      235  7      201      2
station to pt_out  FF      setup  273.9     298  9      189      3
station to pt_out  FF      hold   90.9      214  6      186      2
=================  ======  =====  ========  ===  =====  =======  =====

At FF, mode func: PASS, worst slack 11.0 ps.

.. risks end pass_through.FF.rst

Reading
-------

On the layout of run rru_top-08 every cut has free tracks left on every layer.
The busiest layers are M4 and M6 in the north band (83% and 87% of their free
tracks) and at the middle of the centre channel (61% and 73%), where the
pass-through is a few wires of each cut. The final global route put the centre
channel's worst cut at 2,825 nets on 4,625 usable tracks of M2, M4 and M6
(``make congestion-rru_top``).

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
