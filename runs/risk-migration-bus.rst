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

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-09, checkout d549169 with local changes.

Fan-out tree from the hub's output registers: 1195 buffers and inverters in all, 1074 of them shared by more than one partition.

=======  ====  =============  =======  =============
bank     pins  buffer levels  buffers  worst slew ps
=======  ====  =============  =======  =============
u_bank0  140   2 to 7         623      244.7
u_bank1  140   1 to 4         376      244.7
u_bank2  140   1 to 4         224      244.7
u_bank3  140   1 to 6         482      268.8
u_bank4  140   2 to 7         630      270.8
u_bank5  140   2 to 5         392      270.8
u_bank6  140   1 to 5         252      261.5
u_bank7  140   2 to 6         487      268.8
=======  ====  =============  =======  =============

.. risks end migration_tree.func.SS.rst

Functional mode
---------------

.. risks begin migration.func.SS.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.func.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-09, checkout d549169 with local changes.

==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode  corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  func  SS      136.3     188.3    326.1    157.3    4      189      180
u_bank0             mig_out    pin to hub  func  SS      175.0     129.0    231.4    183.9    10     250      209
u_bank1             mig_in     hub to pin  func  SS      236.2     133.2    221.4    82.1     4      74       68
u_bank1             mig_out    pin to hub  func  SS      257.2     129.0    157.9    55.7     8      136      95
u_bank2             mig_in     hub to pin  func  SS      296.9     157.7    201.5    151.9    2      60       60
u_bank2             mig_out    pin to hub  func  SS      192.2     206.2    150.6    114.4    8      139      39
u_bank3             mig_in     hub to pin  func  SS      194.8     227.2    325.0    142.6    3      181      174
u_bank3             mig_out    pin to hub  func  SS      127.4     129.0    242.2    161.0    10     253      153
u_bank4 (farthest)  mig_in     hub to pin  func  SS      186.4     162.3    341.1    123.2    5      301      283
u_bank4 (farthest)  mig_out    pin to hub  func  SS      169.3     205.8    241.4    99.0     4      292      292
u_bank5             mig_in     hub to pin  func  SS      271.0     136.9    238.2    82.1     5      214      186
u_bank5             mig_out    pin to hub  func  SS      262.5     129.0    191.0    128.8    7      180      171
u_bank6             mig_in     hub to pin  func  SS      223.2     189.9    214.6    151.9    3      113      111
u_bank6             mig_out    pin to hub  func  SS      226.0     170.7    219.1    170.9    7      183      115
u_bank7             mig_in     hub to pin  func  SS      175.9     227.2    345.4    189.4    3      268      256
u_bank7             mig_out    pin to hub  func  SS      116.1     229.6    312.5    175.5    8      296      229
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  ====  ======  ========  =======  =======  =======
direction  stage               mode  corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  ====  ======  ========  =======  =======  =======
mig_in     port to hub         func  SS      121.5     163.5    127.8    38.5
mig_in     hub to hub outputs  func  SS      262.9     202.1    116.3    130.8
mig_out    hub stage to queue  func  SS      178.9     281.2    139.0    117.1
mig_out    queue to port       func  SS      93.4      82.2     116.0    138.9
mig_out    ready to hub        func  SS      72.0      98.5     138.9    40.4
=========  ==================  ====  ======  ========  =======  =======  =======

At SS, mode func: PASS, worst slack 72.0 ps (ready to hub setup), farthest u_bank4 at 283 um from the hub.

.. risks end migration.func.SS.rst

.. risks begin migration.func.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.func.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-09, checkout d549169 with local changes.

==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode  corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  func  FF      507.2     125.6    180.9    104.5    4      189      180
u_bank0             mig_out    pin to hub  func  FF      557.4     85.5     125.8    145.3    10     250      209
u_bank1             mig_in     hub to pin  func  FF      572.2     77.2     117.6    71.1     4      74       68
u_bank1             mig_out    pin to hub  func  FF      610.5     68.7     70.1     31.6     8      136      95
u_bank2             mig_in     hub to pin  func  FF      619.0     75.2     100.8    75.7     2      60       60
u_bank2             mig_out    pin to hub  func  FF      566.5     154.5    61.1     16.9     8      139      39
u_bank3             mig_in     hub to pin  func  FF      526.5     142.4    159.1    94.4     5      239      171
u_bank3             mig_out    pin to hub  func  FF      532.7     98.3     130.0    96.5     10     253      153
u_bank4 (farthest)  mig_in     hub to pin  func  FF      525.0     132.6    191.6    95.9     4      255      256
u_bank4 (farthest)  mig_out    pin to hub  func  FF      567.0     134.0    131.4    82.7     6      311      312
u_bank5             mig_in     hub to pin  func  FF      597.5     141.5    132.7    71.1     4      153      154
u_bank5             mig_out    pin to hub  func  FF      607.2     102.8    101.0    86.1     8      178      177
u_bank6             mig_in     hub to pin  func  FF      590.8     111.7    113.0    75.7     2      204      141
u_bank6             mig_out    pin to hub  func  FF      601.6     113.1    107.8    91.2     7      183      115
u_bank7             mig_in     hub to pin  func  FF      507.6     142.9    177.4    86.2     5      327      246
u_bank7             mig_out    pin to hub  func  FF      512.4     219.7    175.1    93.2     8      296      229
==================  =========  ==========  ====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  ====  ======  ========  =======  =======  =======
direction  stage               mode  corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  ====  ======  ========  =======  =======  =======
mig_in     port to hub         func  FF      314.1     96.9     32.5     17.8
mig_in     hub to hub outputs  func  FF      590.3     115.6    59.8     59.0
mig_out    hub stage to queue  func  FF      522.1     259.2    65.9     93.6
mig_out    queue to port       func  FF      264.8     74.4     58.5     39.0
mig_out    ready to hub        func  FF      315.2     50.4     36.9     21.6
=========  ==================  ====  ======  ========  =======  =======  =======

At FF, mode func: PASS, worst slack 32.5 ps (port to hub hold), farthest u_bank4 at 256 um from the hub.

.. risks end migration.func.FF.rst

Scan shift
----------

The shift constraints leave ``scan_en`` free and time the paths at the 100 MHz
shift clock with 3.0 ns budgets at the ports, so setup has ample margin and hold
is the check that matters.

.. risks begin migration.shift.SS.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/SS.spef, constraints/rru_top.shift.sdc, ASAP7 LVT SS, ASAP7 RVT SS, ASAP7 SLVT SS, build/rru_bank/abstract/rru_bank_SS.lib, run rru_top-09, checkout d549169 with local changes.

==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode   corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  shift  SS      9136.3    188.3    326.1    157.3    4      189      180
u_bank0             mig_out    pin to hub  shift  SS      9175.0    129.0    231.4    183.9    10     250      209
u_bank1             mig_in     hub to pin  shift  SS      9236.2    133.2    221.4    82.1     4      74       68
u_bank1             mig_out    pin to hub  shift  SS      9257.2    129.0    157.9    55.7     8      136      95
u_bank2             mig_in     hub to pin  shift  SS      9296.9    157.7    201.5    151.9    2      60       60
u_bank2             mig_out    pin to hub  shift  SS      9192.2    206.2    150.6    114.4    8      139      39
u_bank3             mig_in     hub to pin  shift  SS      9194.8    227.2    325.0    142.6    3      181      174
u_bank3             mig_out    pin to hub  shift  SS      9127.4    129.0    242.2    161.0    10     253      153
u_bank4 (farthest)  mig_in     hub to pin  shift  SS      9186.4    162.3    341.1    123.2    5      301      283
u_bank4 (farthest)  mig_out    pin to hub  shift  SS      9169.3    205.8    241.4    99.0     4      292      292
u_bank5             mig_in     hub to pin  shift  SS      9271.0    136.9    238.2    82.1     5      214      186
u_bank5             mig_out    pin to hub  shift  SS      9262.5    129.0    191.0    128.8    7      180      171
u_bank6             mig_in     hub to pin  shift  SS      9223.2    189.9    214.6    151.9    3      113      111
u_bank6             mig_out    pin to hub  shift  SS      9226.0    170.7    219.1    170.9    7      183      115
u_bank7             mig_in     hub to pin  shift  SS      9175.9    227.2    345.4    189.4    3      268      256
u_bank7             mig_out    pin to hub  shift  SS      9116.1    229.6    312.5    175.5    8      296      229
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  =====  ======  ========  =======  =======  =======
direction  stage               mode   corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  =====  ======  ========  =======  =======  =======
mig_in     port to hub         shift  SS      6571.5    163.5    127.8    38.5
mig_in     hub to hub outputs  shift  SS      9262.9    202.1    116.3    130.8
mig_out    hub stage to queue  shift  SS      9178.9    281.2    139.0    117.1
mig_out    queue to port       shift  SS      6543.4    82.2     116.0    138.9
mig_out    ready to hub        shift  SS      6522.0    98.5     138.9    40.4
=========  ==================  =====  ======  ========  =======  =======  =======

At SS, mode shift: PASS, worst slack 116.0 ps (queue to port hold), farthest u_bank4 at 283 um from the hub.

.. risks end migration.shift.SS.rst

.. risks begin migration.shift.FF.rst

Made by scripts/risk_paths.tcl from build/rru_top/final.odb with build/signoff/rru_top/parasitics/FF.spef, constraints/rru_top.shift.sdc, ASAP7 LVT FF, ASAP7 RVT FF, ASAP7 SLVT FF, build/rru_bank/abstract/rru_bank_FF.lib, run rru_top-09, checkout d549169 with local changes.

==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
bank                direction  stage       mode   corner  setup ps  slew ps  hold ps  slew ps  cells  wire um  span um
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======
u_bank0             mig_in     hub to pin  shift  FF      9507.2    125.6    180.9    104.5    4      189      180
u_bank0             mig_out    pin to hub  shift  FF      9557.4    85.5     125.8    145.3    10     250      209
u_bank1             mig_in     hub to pin  shift  FF      9572.2    77.2     117.6    71.1     4      74       68
u_bank1             mig_out    pin to hub  shift  FF      9610.5    68.7     70.1     31.6     8      136      95
u_bank2             mig_in     hub to pin  shift  FF      9619.0    75.2     100.8    75.7     2      60       60
u_bank2             mig_out    pin to hub  shift  FF      9566.5    154.5    61.1     16.9     8      139      39
u_bank3             mig_in     hub to pin  shift  FF      9526.5    142.4    159.1    94.4     5      239      171
u_bank3             mig_out    pin to hub  shift  FF      9532.7    98.3     130.0    96.5     10     253      153
u_bank4 (farthest)  mig_in     hub to pin  shift  FF      9525.0    132.6    191.6    95.9     4      255      256
u_bank4 (farthest)  mig_out    pin to hub  shift  FF      9567.0    134.0    131.4    82.7     6      311      312
u_bank5             mig_in     hub to pin  shift  FF      9597.5    141.5    132.7    71.1     4      153      154
u_bank5             mig_out    pin to hub  shift  FF      9607.2    102.8    101.0    86.1     8      178      177
u_bank6             mig_in     hub to pin  shift  FF      9590.8    111.7    113.0    75.7     2      204      141
u_bank6             mig_out    pin to hub  shift  FF      9601.6    113.1    107.8    91.2     7      183      115
u_bank7             mig_in     hub to pin  shift  FF      9507.6    142.9    177.4    86.2     5      327      246
u_bank7             mig_out    pin to hub  shift  FF      9512.4    219.7    175.1    93.2     8      296      229
==================  =========  ==========  =====  ======  ========  =======  =======  =======  =====  =======  =======

=========  ==================  =====  ======  ========  =======  =======  =======
direction  stage               mode   corner  setup ps  slew ps  hold ps  slew ps
=========  ==================  =====  ======  ========  =======  =======  =======
mig_in     port to hub         shift  FF      6764.1    96.9     32.5     17.8
mig_in     hub to hub outputs  shift  FF      9590.3    115.6    59.8     59.0
mig_out    hub stage to queue  shift  FF      9522.1    259.2    65.9     93.6
mig_out    queue to port       shift  FF      6714.8    74.4     58.5     39.0
mig_out    ready to hub        shift  FF      6765.2    50.4     36.9     21.6
=========  ==================  =====  ======  ========  =======  =======  =======

At FF, mode shift: PASS, worst slack 32.5 ps (port to hub hold), farthest u_bank4 at 256 um from the hub.

.. risks end migration.shift.FF.rst

Reading
-------

On the layout of run rru_top-08 the bus meets setup and hold at both corners in
both modes. The tree is deep rather than slow: every bit reaches its eight
partitions through several levels of buffers, with much of the trunk shared,
and the worst slew in the tree stays under the kit's limit of 320 ps. The least
setup margin in functional mode is from ``mig_out_ready`` to the hub (72.0 ps at
SS), and the least hold margin from the port to the hub's input register
(32.5 ps at FF).

Not covered
-----------

- The partition's side of each path (its pin registers and ``mig_grant`` as
  the load enable of its output registers) is in its Liberty view here, and is
  timed with its netlist by the partition's sign-off and by flat timing.
- The port budgets count from the mean clock arrival of the top's registers, as
  the partitions are abstracts here.
- The bench covers the bus's function (``+test=migration``, ``+test=config``);
  nothing here exercises it.
