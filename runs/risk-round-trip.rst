Round trip of the corner ports to the far partitions
====================================================

The requirement fixes the latency at 9 cycles, the same for every port-bank
pair. The latency is set by the count of register stages, so the layout can
break it only by a stage that misses its cycle. A request is registered in the
south band (S0), crosses to the middle of the centre channel (S1, S2), enters the
partition at its pin edge (S3 to S6), comes back to its channel's return register
(S7) and leaves from the north band (S8). The stages that carry a long wire
depend on where the port and the partition lie: ports 0 and 7 sit at the ends of
the south edge, and the partitions of the other end are up to a die's width
away. The retire broadcast follows the same route as far as the partition's pins.

We time every stage of that round trip for ports 0 and 7 against each of the
eight partitions on the signed-off layout, setup at SS and hold at FF, and take
the latency itself from the bench.

How it was run
--------------

``make risks`` (tools/risks.mk) runs the simulator on the workload test and then
one layout-tool session a corner with scripts/risk_paths.tcl. Each session reads
the routed top (build/rru_top/final.odb), the three threshold sets of the ASAP7
Liberty, the partition's own Liberty view of the corner
(build/rru_bank/abstract/rru_bank_SS.lib or _FF.lib), constraints/rru_top.func.sdc
with propagated clocks, and the sign-off SPEF of the top
(build/signoff/rru_top/parasitics/SS.spef or FF.spef). A session fails on a
missing input, on a driver without parasitics that has a routed wire, on a stage
without a timed path and on negative slack.

The stages are found by register name. The stages between a port and a
partition are S1 to S2 (the port's queue to the partition's slot register),
S2 to the partition's ``lkq`` pins, the partition's ``lkr`` pins to the port's S7,
and the port's centre retire register to the partition's ``ret_valid`` and
``ret_tag`` pins for that port. Each row gives the worst of them for the
direction. The stages that belong to the port alone are listed apart. Wire is
measured pin to pin along the worst path, and span is the Manhattan distance
from its first pin to its last, so a large gap between the two shows a path that
runs out of its way. The farthest partition of a port is the one whose result
pins lie farthest from the port's S7 register.

Latency from the bench
----------------------

.. risks begin latency.rst

Made by tools/risks.mk from the simulator's run of tb/rru_tb.sv, +test=workload +seed=1 on the RTL (build/checks/risks/workload.log), checkout d549169 with local changes.

==================  =====
figure              value
==================  =====
lookups_per_cycle   8.000
latency_min_cycles  9
latency_max_cycles  9
port_bank_pairs     64
==================  =====

Latency in cycles of each port-bank pair (least to greatest over the window):

====  ======  ======  ======  ======  ======  ======  ======  ======  
port  bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7  
====  ======  ======  ======  ======  ======  ======  ======  ======  
0     9       9       9       9       9       9       9       9       
1     9       9       9       9       9       9       9       9       
2     9       9       9       9       9       9       9       9       
3     9       9       9       9       9       9       9       9       
4     9       9       9       9       9       9       9       9       
5     9       9       9       9       9       9       9       9       
6     9       9       9       9       9       9       9       9       
7     9       9       9       9       9       9       9       9       
====  ======  ======  ======  ======  ======  ======  ======  ======  

Workload run: PASS, latency 9 cycles on every one of 64 port-bank pairs.

.. risks end latency.rst

The bench prints each port-bank pair's least and greatest latency over the
2,000-edge window (its PAIR lines). Every one of the 64 pairs is at 9 cycles in
this run.

Stages at SS, setup
-------------------

.. risks begin round_trip.SS.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-09, checkout d549169 with local changes.

====  ==================  =========  ======  ==============  =======  =======  ======================
port  bank                direction  corner  setup slack ps  wire um  span um  worst stage
====  ==================  =========  ======  ==============  =======  =======  ======================
0     u_bank0             request    SS      146.5           120      61       S1 to S2
0     u_bank0             return     SS      67.5            525      41       pin to S7
0     u_bank0             retire     SS      278.0           247      236      centre register to pin
0     u_bank1             request    SS      139.1           121      12       S1 to S2
0     u_bank1             return     SS      121.7           410      156      pin to S7
0     u_bank1             retire     SS      402.5           129      126      centre register to pin
0     u_bank2             request    SS      94.3            117      56       S1 to S2
0     u_bank2             return     SS      233.5           333      295      pin to S7
0     u_bank2             retire     SS      273.8           165      163      centre register to pin
0     u_bank3             request    SS      86.7            151      83       S1 to S2
0     u_bank3             return     SS      130.1           421      384      pin to S7
0     u_bank3             retire     SS      209.9           307      292      centre register to pin
0     u_bank4             request    SS      173.6           122      68       S1 to S2
0     u_bank4             return     SS      99.9            529      136      pin to S7
0     u_bank4             retire     SS      290.6           159      152      centre register to pin
0     u_bank5             request    SS      134.1           133      29       S1 to S2
0     u_bank5             return     SS      147.1           453      236      pin to S7
0     u_bank5             retire     SS      489.0           38       38       centre register to pin
0     u_bank6             request    SS      148.1           115      56       S1 to S2
0     u_bank6             return     SS      180.8           351      350      pin to S7
0     u_bank6             retire     SS      325.1           92       92       centre register to pin
0     u_bank7 (farthest)  request    SS      144.3           119      59       S1 to S2
0     u_bank7 (farthest)  return     SS      145.0           489      490      pin to S7
0     u_bank7 (farthest)  retire     SS      219.0           248      199      centre register to pin
7     u_bank0             request    SS      135.3           131      50       S1 to S2
7     u_bank0             return     SS      150.2           427      379      pin to S7
7     u_bank0             retire     SS      207.6           342      307      centre register to pin
7     u_bank1             request    SS      91.6            122      57       S1 to S2
7     u_bank1             return     SS      154.8           315      266      pin to S7
7     u_bank1             retire     SS      255.0           199      195      centre register to pin
7     u_bank2             request    SS      74.0            155      20       S1 to S2
7     u_bank2             return     SS      231.6           196      152      pin to S7
7     u_bank2             retire     SS      355.9           97       97       centre register to pin
7     u_bank3             request    SS      100.0           128      21       S1 to S2
7     u_bank3             return     SS      130.3           301      37       pin to S7
7     u_bank3             retire     SS      247.8           226      210      centre register to pin
7     u_bank4 (farthest)  request    SS      128.5           143      105      S1 to S2
7     u_bank4 (farthest)  return     SS      161.3           468      461      pin to S7
7     u_bank4 (farthest)  retire     SS      231.3           232      229      centre register to pin
7     u_bank5             request    SS      91.8            150      54       S1 to S2
7     u_bank5             return     SS      177.8           347      347      pin to S7
7     u_bank5             retire     SS      354.4           133      118      centre register to pin
7     u_bank6             request    SS      143.4           113      42       S1 to S2
7     u_bank6             return     SS      221.8           237      237      pin to S7
7     u_bank6             retire     SS      459.6           17       16       centre register to pin
7     u_bank7             request    SS      111.0           119      46       S1 to S2
7     u_bank7             return     SS      227.9           358      119      pin to S7
7     u_bank7             retire     SS      265.0           132      131      centre register to pin
====  ==================  =========  ======  ==============  =======  =======  ======================

Stages of the corner ports that do not depend on the partition, at SS:

====  =========  ========================  ==============  =======  =======
port  direction  stage                     setup slack ps  wire um  span um
====  =========  ========================  ==============  =======  =======
0     request    port to S0                38.6            21       9
0     request    S0 to S1                  174.9           396      392
0     return     S7 to S8                  523.8           144      145
0     return     S8 to port                109.7           23       22
0     retire     port to south register    121.1           9        3
0     retire     south to centre register  263.7           306      305
7     request    port to S0                12.8            19       9
7     request    S0 to S1                  171.6           385      384
7     return     S7 to S8                  594.6           139      139
7     return     S8 to port                100.0           21       19
7     retire     port to south register    28.4            22       13
7     retire     south to centre register  278.0           311      299
====  =========  ========================  ==============  =======  =======

At SS, mode func: PASS, worst setup slack 12.8 ps (port 7 port to S0), longest span to a partition 490 um.

.. risks end round_trip.SS.rst

Stages at FF, hold
------------------

.. risks begin round_trip.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.func.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-09, checkout d549169 with local changes.

====  ==================  =========  ======  =============  =======  =======  ======================
port  bank                direction  corner  hold slack ps  wire um  span um  worst stage
====  ==================  =========  ======  =============  =======  =======  ======================
0     u_bank0             request    FF      73.2           16       15       S1 to S2
0     u_bank0             return     FF      238.2          491      59       pin to S7
0     u_bank0             retire     FF      201.0          242      228      centre register to pin
0     u_bank1             request    FF      67.6           23       20       S1 to S2
0     u_bank1             return     FF      199.3          376      173      pin to S7
0     u_bank1             retire     FF      119.0          114      114      centre register to pin
0     u_bank2             request    FF      57.2           44       45       S1 to S2
0     u_bank2             return     FF      157.0          293      272      pin to S7
0     u_bank2             retire     FF      152.8          174      173      centre register to pin
0     u_bank3             request    FF      59.4           61       49       S1 to S2
0     u_bank3             return     FF      200.2          454      401      pin to S7
0     u_bank3             retire     FF      205.0          301      287      centre register to pin
0     u_bank4             request    FF      60.9           13       13       S1 to S2
0     u_bank4             return     FF      224.5          518      141      pin to S7
0     u_bank4             retire     FF      188.7          152      144      centre register to pin
0     u_bank5             request    FF      51.3           23       18       S1 to S2
0     u_bank5             return     FF      192.1          417      255      pin to S7
0     u_bank5             retire     FF      103.2          35       35       centre register to pin
0     u_bank6             request    FF      63.9           41       41       S1 to S2
0     u_bank6             return     FF      164.8          367      368      pin to S7
0     u_bank6             retire     FF      138.1          88       88       centre register to pin
0     u_bank7 (farthest)  request    FF      60.5           29       30       S1 to S2
0     u_bank7 (farthest)  return     FF      195.9          461      461      pin to S7
0     u_bank7 (farthest)  retire     FF      190.2          202      202      centre register to pin
7     u_bank0             request    FF      60.7           53       51       S1 to S2
7     u_bank0             return     FF      191.8          361      354      pin to S7
7     u_bank0             retire     FF      214.4          317      304      centre register to pin
7     u_bank1             request    FF      59.3           61       60       S1 to S2
7     u_bank1             return     FF      160.5          269      247      pin to S7
7     u_bank1             retire     FF      154.1          191      190      centre register to pin
7     u_bank2             request    FF      58.6           24       21       S1 to S2
7     u_bank2             return     FF      103.5          147      144      pin to S7
7     u_bank2             retire     FF      110.4          96       96       centre register to pin
7     u_bank3             request    FF      54.2           23       21       S1 to S2
7     u_bank3             return     FF      150.9          262      30       pin to S7
7     u_bank3             retire     FF      177.5          214      214      centre register to pin
7     u_bank4 (farthest)  request    FF      63.0           53       53       S1 to S2
7     u_bank4 (farthest)  return     FF      204.4          437      438      pin to S7
7     u_bank4 (farthest)  retire     FF      193.6          233      233      centre register to pin
7     u_bank5             request    FF      53.2           83       84       S1 to S2
7     u_bank5             return     FF      162.2          322      323      pin to S7
7     u_bank5             retire     FF      142.8          119      119      centre register to pin
7     u_bank6             request    FF      55.0           49       48       S1 to S2
7     u_bank6             return     FF      111.3          240      220      pin to S7
7     u_bank6             retire     FF      83.1           11       11       centre register to pin
7     u_bank7             request    FF      54.1           47       45       S1 to S2
7     u_bank7             return     FF      160.4          349      101      pin to S7
7     u_bank7             retire     FF      164.7          132      125      centre register to pin
====  ==================  =========  ======  =============  =======  =======  ======================

Stages of the corner ports that do not depend on the partition, at FF:

====  =========  ========================  =============  =======  =======
port  direction  stage                     hold slack ps  wire um  span um
====  =========  ========================  =============  =======  =======
0     request    port to S0                33.2           24       20
0     request    S0 to S1                  123.5          324      322
0     return     S7 to S8                  44.5           131      131
0     return     S8 to port                58.5           15       15
0     retire     port to south register    36.9           8        5
0     retire     south to centre register  124.0          304      305
7     request    port to S0                39.8           17       11
7     request    S0 to S1                  123.4          344      343
7     return     S7 to S8                  44.8           134      134
7     return     S8 to port                73.2           22       23
7     retire     port to south register    43.2           13       9
7     retire     south to centre register  118.7          302      302
====  =========  ========================  =============  =======  =======

At FF, mode func: PASS, worst hold slack 33.2 ps (port 0 port to S0), longest span to a partition 461 um.

.. risks end round_trip.FF.rst

Reading
-------

On the layout of run rru_top-08 every stage of the round trip meets setup at SS
and hold at FF for both corner ports and all eight partitions. The smallest
margins are at the ports' own input registers (``port to S0``), which the 400 ps
input budget sets, and not on the long wires to the far partitions. The return
stage has the longest spans, from the far partition's pins to the port's S7 at
the other end of the channel, and they exceed the plan's 380 um because the
span counts the climb from the south row's pins to the north side of the
channel as well. The worst return paths mostly start at a partition's
``lkr_valid`` or ``lkr_ch`` pins, which select the partition's result onto all
eight return buses, and they often run well out of their way (wire several times
the span). This costs slack but leaves a margin of about 100 ps at SS.

Not covered
-----------

- The partition's own stages (S3 to S6) are in its Liberty view here; they are
  timed with the partition's netlist by the partition's sign-off and by
  ``make flat-timing``.
- The budgets at the ports are counted from the mean clock arrival of the
  registers that the session sees, the top's alone here. Flat timing, which also
  sees the partitions' registers, gives slightly different port slacks.
- Ports 1 to 6 are not tabled here. Their stages are timed with the rest of the
  design by sign-off and by flat timing.
