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

Made by tools/risks.mk from the simulator's run of tb/rru_tb.sv, +test=workload +seed=1 on the RTL (build/checks/risks/workload.log), checkout 18a192c.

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

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-10, checkout 18a192c.

====  ==================  =========  ======  ==============  =======  =======  ======================
port  bank                direction  corner  setup slack ps  wire um  span um  worst stage
====  ==================  =========  ======  ==============  =======  =======  ======================
0     u_bank0             request    SS      139.2           107      24       S1 to S2
0     u_bank0             return     SS      103.8           499      35       pin to S7
0     u_bank0             retire     SS      302.3           252      215      centre register to pin
0     u_bank1             request    SS      105.4           117      12       S1 to S2
0     u_bank1             return     SS      122.0           404      148      pin to S7
0     u_bank1             retire     SS      433.2           97       96       centre register to pin
0     u_bank2             request    SS      104.7           144      59       S1 to S2
0     u_bank2             return     SS      170.8           342      298      pin to S7
0     u_bank2             retire     SS      381.5           172      166      centre register to pin
0     u_bank3             request    SS      101.5           133      27       S1 to S2
0     u_bank3             return     SS      177.7           457      412      pin to S7
0     u_bank3             retire     SS      225.2           313      280      centre register to pin
0     u_bank4             request    SS      83.1            121      34       S1 to S2
0     u_bank4             return     SS      131.7           568      125      pin to S7
0     u_bank4             retire     SS      283.8           166      162      centre register to pin
0     u_bank5             request    SS      69.1            131      20       S1 to S2
0     u_bank5             return     SS      147.5           425      258      pin to S7
0     u_bank5             retire     SS      423.1           48       48       centre register to pin
0     u_bank6             request    SS      122.1           124      82       S1 to S2
0     u_bank6             return     SS      192.8           389      379      pin to S7
0     u_bank6             retire     SS      392.8           103      103      centre register to pin
0     u_bank7 (farthest)  request    SS      94.7            124      86       S1 to S2
0     u_bank7 (farthest)  return     SS      176.6           495      495      pin to S7
0     u_bank7 (farthest)  retire     SS      239.1           220      219      centre register to pin
7     u_bank0             request    SS      161.7           85       45       S1 to S2
7     u_bank0             return     SS      161.8           428      376      pin to S7
7     u_bank0             retire     SS      189.4           325      308      centre register to pin
7     u_bank1             request    SS      140.8           105      50       S1 to S2
7     u_bank1             return     SS      187.3           292      262      pin to S7
7     u_bank1             retire     SS      262.2           197      196      centre register to pin
7     u_bank2             request    SS      161.2           110      49       S1 to S2
7     u_bank2             return     SS      264.4           202      122      pin to S7
7     u_bank2             retire     SS      446.1           94       93       centre register to pin
7     u_bank3             request    SS      116.0           139      48       S1 to S2
7     u_bank3             return     SS      241.0           285      34       pin to S7
7     u_bank3             retire     SS      212.7           227      207      centre register to pin
7     u_bank4 (farthest)  request    SS      154.6           112      51       S1 to S2
7     u_bank4 (farthest)  return     SS      169.1           505      461      pin to S7
7     u_bank4 (farthest)  retire     SS      209.3           243      231      centre register to pin
7     u_bank5             request    SS      94.8            110      65       S1 to S2
7     u_bank5             return     SS      201.7           320      321      pin to S7
7     u_bank5             retire     SS      344.6           117      116      centre register to pin
7     u_bank6             request    SS      169.4           184      63       S1 to S2
7     u_bank6             return     SS      204.6           263      211      pin to S7
7     u_bank6             retire     SS      458.9           19       18       centre register to pin
7     u_bank7             request    SS      152.8           111      70       S1 to S2
7     u_bank7             return     SS      210.6           376      95       pin to S7
7     u_bank7             retire     SS      231.3           140      132      centre register to pin
====  ==================  =========  ======  ==============  =======  =======  ======================

Stages of the corner ports that do not depend on the partition, at SS:

====  =========  ========================  ==============  =======  =======
port  direction  stage                     setup slack ps  wire um  span um
====  =========  ========================  ==============  =======  =======
0     request    port to S0                69.5            18       11
0     request    S0 to S1                  164.4           392      390
0     return     S7 to S8                  561.8           146      146
0     return     S8 to port                145.7           16       17
0     retire     port to south register    67.8            13       6
0     retire     south to centre register  341.7           313      313
7     request    port to S0                53.9            22       12
7     request    S0 to S1                  158.5           382      381
7     return     S7 to S8                  570.8           141      141
7     return     S8 to port                168.4           16       16
7     retire     port to south register    130.9           14       11
7     retire     south to centre register  290.6           304      305
====  =========  ========================  ==============  =======  =======

At SS, mode func: PASS, worst setup slack 53.9 ps (port 7 port to S0), longest span to a partition 495 um.

.. risks end round_trip.SS.rst

Stages at FF, hold
------------------

.. risks begin round_trip.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.func.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-10, checkout 18a192c.

====  ==================  =========  ======  =============  =======  =======  ======================
port  bank                direction  corner  hold slack ps  wire um  span um  worst stage
====  ==================  =========  ======  =============  =======  =======  ======================
0     u_bank0             request    FF      44.9           10       10       S1 to S2
0     u_bank0             return     FF      229.0          498      53       pin to S7
0     u_bank0             retire     FF      172.9          221      214      centre register to pin
0     u_bank1             request    FF      48.3           10       9        S1 to S2
0     u_bank1             return     FF      213.2          372      172      pin to S7
0     u_bank1             retire     FF      110.6          99       99       centre register to pin
0     u_bank2             request    FF      45.3           57       58       S1 to S2
0     u_bank2             return     FF      156.4          280      275      pin to S7
0     u_bank2             retire     FF      154.2          162      162      centre register to pin
0     u_bank3             request    FF      38.9           42       41       S1 to S2
0     u_bank3             return     FF      195.9          433      393      pin to S7
0     u_bank3             retire     FF      225.8          317      279      centre register to pin
0     u_bank4             request    FF      47.2           29       25       S1 to S2
0     u_bank4             return     FF      217.1          517      144      pin to S7
0     u_bank4             retire     FF      164.9          159      159      centre register to pin
0     u_bank5             request    FF      18.0           3        3        S1 to S2
0     u_bank5             return     FF      207.9          427      244      pin to S7
0     u_bank5             retire     FF      100.4          48       48       centre register to pin
0     u_bank6             request    FF      40.9           43       43       S1 to S2
0     u_bank6             return     FF      165.1          361      361      pin to S7
0     u_bank6             retire     FF      140.8          109      109      centre register to pin
0     u_bank7 (farthest)  request    FF      40.6           40       41       S1 to S2
0     u_bank7 (farthest)  return     FF      198.0          482      483      pin to S7
0     u_bank7 (farthest)  retire     FF      212.4          235      229      centre register to pin
7     u_bank0             request    FF      39.1           64       64       S1 to S2
7     u_bank0             return     FF      192.1          412      350      pin to S7
7     u_bank0             retire     FF      221.0          319      307      centre register to pin
7     u_bank1             request    FF      38.3           47       45       S1 to S2
7     u_bank1             return     FF      171.5          241      230      pin to S7
7     u_bank1             retire     FF      163.4          191      191      centre register to pin
7     u_bank2             request    FF      8.5            27       27       S1 to S2
7     u_bank2             return     FF      111.2          186      132      pin to S7
7     u_bank2             retire     FF      113.7          92       92       centre register to pin
7     u_bank3             request    FF      23.9           16       15       S1 to S2
7     u_bank3             return     FF      154.8          333      15       pin to S7
7     u_bank3             retire     FF      181.9          202      201      centre register to pin
7     u_bank4 (farthest)  request    FF      25.9           55       55       S1 to S2
7     u_bank4 (farthest)  return     FF      202.0          446      447      pin to S7
7     u_bank4 (farthest)  retire     FF      193.5          248      232      centre register to pin
7     u_bank5             request    FF      39.0           52       52       S1 to S2
7     u_bank5             return     FF      177.4          332      333      pin to S7
7     u_bank5             retire     FF      138.9          122      118      centre register to pin
7     u_bank6             request    FF      11.6           24       23       S1 to S2
7     u_bank6             return     FF      105.6          237      221      pin to S7
7     u_bank6             retire     FF      102.8          19       19       centre register to pin
7     u_bank7             request    FF      27.8           19       17       S1 to S2
7     u_bank7             return     FF      158.6          348      117      pin to S7
7     u_bank7             retire     FF      167.1          131      132      centre register to pin
====  ==================  =========  ======  =============  =======  =======  ======================

Stages of the corner ports that do not depend on the partition, at FF:

====  =========  ========================  =============  =======  =======
port  direction  stage                     hold slack ps  wire um  span um
====  =========  ========================  =============  =======  =======
0     request    port to S0                34.7           13       11
0     request    S0 to S1                  136.2          364      318
0     return     S7 to S8                  46.7           134      134
0     return     S8 to port                37.5           15       15
0     retire     port to south register    35.1           11       8
0     retire     south to centre register  114.0          312      312
7     request    port to S0                34.4           6        4
7     request    S0 to S1                  117.1          322      320
7     return     S7 to S8                  51.1           133      132
7     return     S8 to port                27.2           20       20
7     retire     port to south register    36.9           14       12
7     retire     south to centre register  94.1           300      301
====  =========  ========================  =============  =======  =======

At FF, mode func: PASS, worst hold slack 8.5 ps (port 7 u_bank2 S1 to S2), longest span to a partition 483 um.

.. risks end round_trip.FF.rst

Reading
-------

On the layout of run rru_top-10 every stage of the round trip meets setup at SS
and hold at FF for both corner ports and all eight partitions. The smallest
margins are at the ports' own input registers (``port to S0``), which the 400 ps
input budget sets, and not on the long wires to the far partitions. The return
stage has the longest spans, from the far partition's pins to the port's S7 at
the other end of the channel, and they exceed the plan's 380 um because the
span counts the climb from the south row's pins to the north side of the
channel as well. The worst return paths mostly start at a partition's
``lkr_valid`` or ``lkr_ch`` pins, which select the partition's result onto all
eight return buses, and they often run well out of their way (wire several times
the span). This costs slack but leaves a margin of about 100 ps at SS. The
least hold margin is 8.5 ps at FF, between stages S1 and S2 of port 7's
request path to u_bank2.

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
