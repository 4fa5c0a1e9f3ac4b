Migration bus fan-out to the eight partitions
=============================================

The migration hub (``rru_mig_hub``, instance ``u_mig_hub``) sits at the middle of
the north side of the centre channel, next to the migration pins at the middle of
the north edge. Inbound, ``mig_in_valid``, ``mig_in_tag`` and ``mig_in_data`` are
registered once by the hub and then again in ``bank_in_tag``, ``bank_in_data``
and one ``bank_in_valid`` a partition, decoded from the tag's source bank. The
tag and data registers drive the same pins of all eight partitions, so 138
registers each fan out to eight pin edges up to the far corners of the centre
channel. Outbound, each partition's ``mig_out_valid``, ``mig_out_cmd`` and
``mig_out_data`` come back to the hub, which selects one partition by its grant
register (``bank_grant``, the partitions' ``mig_grant``) into its stage register
and a two-entry queue in front of ``mig_out_*``. The risk is the slew and the
timing of that fan-out and fan-in to the farthest partitions, in both modes.

How it was run
--------------

``make risks`` times the bus in the same layout-tool sessions as the round trip
(scripts/risk_paths.tcl, the sign-off SPEF of the top, the three threshold sets
and the partition's Liberty view), with constraints/rru_top.func.sdc and again
with constraints/rru_top.shift.sdc, at SS and at FF. Each session reports setup
and hold.

The fan-out tree is traced in the netlist from each partition's ``mig_in_valid``,
``mig_in_tag``, ``mig_in_data`` and ``mig_grant`` pins back through buffers and
inverters to the register that drives it. The check fails if any of the 140 pins
of a partition is driven by anything but a hub register. For each partition the
table gives the buffer levels between register and pin, the buffers on its
paths (those shared with other partitions included) and the worst slew on them.

The stages of each partition are the hub's output registers to its pins
(``mig_in``) and its ``mig_out`` pins to the hub's stage and grant registers
(``mig_out``). The stages of the ports and of the hub itself do not depend on
the partition and are listed apart. Wire is measured pin to pin along the worst
setup path, span from its first pin to its last. The farthest partition is the
one whose pins lie farthest from the hub's output registers.

Fan-out tree
------------

.. risks begin migration_tree.func.SS.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-10, checkout 18a192c.

Fan-out tree from the hub's output registers: 1463 buffers and inverters in all, 1033 of them shared by more than one partition.

=======  ====  =============  =======  =============
bank     pins  buffer levels  buffers  worst slew ps
=======  ====  =============  =======  =============
u_bank0  140   2 to 6         560      234.4
u_bank1  140   1 to 5         316      234.4
u_bank2  140   1 to 4         229      233.0
u_bank3  140   2 to 7         508      239.6
u_bank4  140   2 to 7         595      250.8
u_bank5  140   1 to 5         419      250.8
u_bank6  140   1 to 7         384      232.6
u_bank7  140   2 to 7         549      239.6
=======  ====  =============  =======  =============

.. risks end migration_tree.func.SS.rst

Functional mode
---------------

.. risks begin migration.func.SS.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-10, checkout 18a192c.

==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode  corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  func  SS      161.4     157.8    316.7    190.1    4      198      189
u_bank0             mig_out    pin to hub  func  SS      159.5     173.3    257.1    108.6    14     248      210
u_bank1             mig_in     hub to pin  func  SS      147.5     142.1    205.3    93.1     4      70       66
u_bank1             mig_out    pin to hub  func  SS      228.6     173.3    168.5    119.2    11     134      96
u_bank2             mig_in     hub to pin  func  SS      297.7     80.7     205.7    136.6    3      64       62
u_bank2             mig_out    pin to hub  func  SS      244.0     164.3    169.9    99.8     4      159      30
u_bank3             mig_in     hub to pin  func  SS      152.3     198.1    339.6    162.0    4      178      178
u_bank3             mig_out    pin to hub  func  SS      141.6     165.7    287.6    97.4     5      235      144
u_bank4 (farthest)  mig_in     hub to pin  func  SS      165.8     159.0    320.1    89.2     5      282      269
u_bank4 (farthest)  mig_out    pin to hub  func  SS      179.1     199.9    277.4    129.4    5      299      300
u_bank5             mig_in     hub to pin  func  SS      210.2     150.6    283.2    134.8    5      145      145
u_bank5             mig_out    pin to hub  func  SS      221.9     173.3    227.9    119.1    11     181      172
u_bank6             mig_in     hub to pin  func  SS      170.4     99.3     230.3    161.4    7      204      145
u_bank6             mig_out    pin to hub  func  SS      180.3     206.2    216.7    146.3    4      219      114
u_bank7             mig_in     hub to pin  func  SS      169.8     140.3    325.2    124.2    6      282      266
u_bank7             mig_out    pin to hub  func  SS      117.6     173.3    272.6    152.0    14     299      228
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  ====  ======  ========  =======  =======  =======
direction  stage               mode  corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  ====  ======  ========  =======  =======  =======
mig_in     port to hub         func  SS      71.0      126.5    102.2    36.0
mig_in     hub to hub outputs  func  SS      232.9     259.5    117.1    82.4
mig_out    hub stage to queue  func  SS      149.6     155.7    155.6    139.2
mig_out    queue to port       func  SS      147.6     112.3    107.3    123.3
mig_out    ready to hub        func  SS      108.4     77.8     123.7    77.8
=========  ==================  ====  ======  ========  =======  =======  =======

At SS, mode func: PASS, worst slack 71.0 ps (port to hub setup), farthest u_bank4 at 269 um from the hub.

.. risks end migration.func.SS.rst

.. risks begin migration.func.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.func.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-10, checkout 18a192c.

==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode  corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  func  FF      540.9     184.0    186.0    89.4     4      225      214
u_bank0             mig_out    pin to hub  func  FF      562.4     87.2     127.4    69.5     14     248      210
u_bank1             mig_in     hub to pin  func  FF      541.8     66.3     106.7    56.0     4      70       66
u_bank1             mig_out    pin to hub  func  FF      599.8     87.2     73.4     62.5     11     134      96
u_bank2             mig_in     hub to pin  func  FF      606.0     47.9     103.5    52.7     3      64       62
u_bank2             mig_out    pin to hub  func  FF      598.0     122.8    60.8     44.8     10     138      39
u_bank3             mig_in     hub to pin  func  FF      528.4     88.8     180.7    102.9    4      178      178
u_bank3             mig_out    pin to hub  func  FF      564.3     87.2     140.8    68.5     13     252      153
u_bank4 (farthest)  mig_in     hub to pin  func  FF      525.8     184.0    177.4    49.5     4      319      296
u_bank4 (farthest)  mig_out    pin to hub  func  FF      565.2     98.6     141.7    98.6     11     295      286
u_bank5             mig_in     hub to pin  func  FF      581.8     233.2    146.9    78.8     3      190      184
u_bank5             mig_out    pin to hub  func  FF      594.6     87.2     101.6    104.8    11     181      172
u_bank6             mig_in     hub to pin  func  FF      518.1     78.3     128.8    105.9    7      204      145
u_bank6             mig_out    pin to hub  func  FF      572.8     89.2     104.9    78.1     12     186      114
u_bank7             mig_in     hub to pin  func  FF      539.2     167.9    175.2    72.0     5      274      266
u_bank7             mig_out    pin to hub  func  FF      539.8     87.2     135.7    79.5     14     299      228
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  ====  ======  ========  =======  =======  =======
direction  stage               mode  corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  ====  ======  ========  =======  =======  =======
mig_in     port to hub         func  FF      279.3     102.9    31.8     16.0
mig_in     hub to hub outputs  func  FF      593.3     180.9    54.1     75.8
mig_out    hub stage to queue  func  FF      555.4     104.1    78.3     125.7
mig_out    queue to port       func  FF      317.8     68.0     44.9     60.8
mig_out    ready to hub        func  FF      321.3     40.6     40.2     36.5
=========  ==================  ====  ======  ========  =======  =======  =======

At FF, mode func: PASS, worst slack 31.8 ps (port to hub hold), farthest u_bank4 at 296 um from the hub.

.. risks end migration.func.FF.rst

Scan shift
----------

The shift constraints leave ``scan_en`` free and time the paths at the 100 MHz
shift clock with 3.0 ns budgets at the ports, so setup has ample margin and hold
is the check that matters.

.. risks begin migration.shift.SS.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.shift.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-10, checkout 18a192c.

==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode   corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  shift  SS      9161.4    157.8    316.7    190.1    4      198      189
u_bank0             mig_out    pin to hub  shift  SS      9159.5    173.3    257.1    108.6    14     248      210
u_bank1             mig_in     hub to pin  shift  SS      9147.5    142.1    205.3    93.1     4      70       66
u_bank1             mig_out    pin to hub  shift  SS      9228.6    173.3    168.5    119.2    11     134      96
u_bank2             mig_in     hub to pin  shift  SS      9297.7    80.7     205.7    136.6    3      64       62
u_bank2             mig_out    pin to hub  shift  SS      9244.0    164.3    169.9    99.8     4      159      30
u_bank3             mig_in     hub to pin  shift  SS      9152.3    198.1    339.6    162.0    4      178      178
u_bank3             mig_out    pin to hub  shift  SS      9141.6    165.7    287.6    97.4     5      235      144
u_bank4 (farthest)  mig_in     hub to pin  shift  SS      9165.8    159.0    320.1    89.2     5      282      269
u_bank4 (farthest)  mig_out    pin to hub  shift  SS      9179.1    199.9    277.4    129.4    5      299      300
u_bank5             mig_in     hub to pin  shift  SS      9210.2    150.6    283.2    134.8    5      145      145
u_bank5             mig_out    pin to hub  shift  SS      9221.9    173.3    227.9    119.1    11     181      172
u_bank6             mig_in     hub to pin  shift  SS      9170.4    99.3     230.3    161.4    7      204      145
u_bank6             mig_out    pin to hub  shift  SS      9180.3    206.2    216.7    146.3    4      219      114
u_bank7             mig_in     hub to pin  shift  SS      9169.8    140.3    325.2    124.2    6      282      266
u_bank7             mig_out    pin to hub  shift  SS      9117.6    173.3    272.6    152.0    14     299      228
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  =====  ======  ========  =======  =======  =======
direction  stage               mode   corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  =====  ======  ========  =======  =======  =======
mig_in     port to hub         shift  SS      6521.0    126.5    102.2    36.0
mig_in     hub to hub outputs  shift  SS      9232.9    259.5    117.1    82.4
mig_out    hub stage to queue  shift  SS      9149.6    155.7    155.6    139.2
mig_out    queue to port       shift  SS      6597.6    112.3    107.3    123.3
mig_out    ready to hub        shift  SS      6558.4    77.8     123.7    77.8
=========  ==================  =====  ======  ========  =======  =======  =======

At SS, mode shift: PASS, worst slack 102.2 ps (port to hub hold), farthest u_bank4 at 269 um from the hub.

.. risks end migration.shift.SS.rst

.. risks begin migration.shift.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.shift.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-10, checkout 18a192c.

==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode   corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  shift  FF      9540.9    184.0    186.0    89.4     4      225      214
u_bank0             mig_out    pin to hub  shift  FF      9562.4    87.2     127.4    69.5     14     248      210
u_bank1             mig_in     hub to pin  shift  FF      9541.8    66.3     106.7    56.0     4      70       66
u_bank1             mig_out    pin to hub  shift  FF      9599.8    87.2     73.4     62.5     11     134      96
u_bank2             mig_in     hub to pin  shift  FF      9606.0    47.9     103.5    52.7     3      64       62
u_bank2             mig_out    pin to hub  shift  FF      9598.0    122.8    60.8     44.8     10     138      39
u_bank3             mig_in     hub to pin  shift  FF      9528.4    88.8     180.7    102.9    4      178      178
u_bank3             mig_out    pin to hub  shift  FF      9564.3    87.2     140.8    68.5     13     252      153
u_bank4 (farthest)  mig_in     hub to pin  shift  FF      9525.8    184.0    177.4    49.5     4      319      296
u_bank4 (farthest)  mig_out    pin to hub  shift  FF      9565.2    98.6     141.7    98.6     11     295      286
u_bank5             mig_in     hub to pin  shift  FF      9581.8    233.2    146.9    78.8     3      190      184
u_bank5             mig_out    pin to hub  shift  FF      9594.6    87.2     101.6    104.8    11     181      172
u_bank6             mig_in     hub to pin  shift  FF      9518.1    78.3     128.8    105.9    7      204      145
u_bank6             mig_out    pin to hub  shift  FF      9572.8    89.2     104.9    78.1     12     186      114
u_bank7             mig_in     hub to pin  shift  FF      9539.2    167.9    175.2    72.0     5      274      266
u_bank7             mig_out    pin to hub  shift  FF      9539.8    87.2     135.7    79.5     14     299      228
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  =====  ======  ========  =======  =======  =======
direction  stage               mode   corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  =====  ======  ========  =======  =======  =======
mig_in     port to hub         shift  FF      6729.3    102.9    31.8     16.0
mig_in     hub to hub outputs  shift  FF      9593.3    180.9    54.1     75.8
mig_out    hub stage to queue  shift  FF      9555.4    104.1    78.3     125.7
mig_out    queue to port       shift  FF      6767.8    68.0     44.9     60.8
mig_out    ready to hub        shift  FF      6771.3    40.6     40.2     36.5
=========  ==================  =====  ======  ========  =======  =======  =======

At FF, mode shift: PASS, worst slack 31.8 ps (port to hub hold), farthest u_bank4 at 296 um from the hub.

.. risks end migration.shift.FF.rst

Reading
-------

On the layout of run rru_top-10 the bus meets setup and hold at both corners in
both modes. The tree is deep rather than slow: every bit reaches its eight
partitions through several levels of buffers, with much of the trunk shared,
and the worst slew in the tree stays under the kit's limit of 320 ps. The least
setup margin in functional mode is from ``mig_out_ready`` to the hub (71.0 ps at
SS), and the least hold margin from the port to the hub's input register
(31.8 ps at FF). On rru_top-08 they were 72.0 and 32.5 ps.

Not covered
-----------

- The partition's side of each path (its pin registers and ``mig_grant`` as
  the load enable of its output registers) is in its Liberty view here, and is
  timed with its netlist by the partition's sign-off and by flat timing.
- The port budgets count from the mean clock arrival of the top's registers, as
  the partitions are abstracts here.
- The bench covers the bus's function (``+test=migration``, ``+test=config``);
  nothing here exercises it.
