rru_top-03: the wide floorplan routed, and its timing closed
==========================================================

The wide floorplan (96 um centre channel, 24 um north band) was taken to GDS six
times in a row. Each run was read at sign-off's own timing (``signoff run
--only slack,electrical``) and the paths behind the worst misses were traced cell
by cell through the layout. Every run routed with no router violation, so all
the work went into the long paths that the die's size makes, and into the grid.

The first routed run failed setup by 41.6 ps from ``req_valid`` to the port's
``req_ready``. The register sat in the south band by its pin, but the repair had
rebuilt the cone that sums the queue's valid bits with ``accept`` next to the
queue, so ``req_valid`` ran to the middle of the centre channel and back, about
600 um. The room flags are now registered beside the queue and only a
three-way choice by ``s0_valid`` and ``accept`` is left in the south band, whose
gates join the port's region for global placement.

The raw reset then became the worst path. Synthesis had shared one AND of
``rst_n`` and ``running`` between the north band's output valids and the south
band's ``req_ready``, and later one inverter of ``rst_n``, and the placer put the
shared gate in the south-west corner. The north band got its own copies of
``rst_n_q`` and ``running``, and each band now takes ``rst_n`` through a buffer
cell that synthesis and repair keep (``rru_reset_buffer``). The last misses were
the migration port's inputs: ``mig_in_valid`` drove the enables of 137 data
flops, and ``mig_out_ready`` those of 324. The inbound first stage now loads
every cycle, and the output register and skid buffer became a two-entry queue
read through a multiplexer, so ``mig_out_ready`` reaches three flops.

Alongside, the crossbar's arbitration loop, about twenty gates, missed by up to
54 ps until repair could use SLVT cells, and the clock tree was held to 30 ps of
skew, which put the partitions' registers level with the top's instead of 50 to
90 ps later.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Endpoints
     - Worst path
   * - a
     - RTL: hub selects by grant, port data register without ``rst_n``
     - -41.6 ps
     - 22
     - ``req_valid[0]`` to ``req_ready``
   * - b
     - grid M5 2.7 um, M6 5.4 um, M8 and M9 2.0 um; skew bound; ready by room sum
     - -177.4 ps
     - 83
     - ``req_valid[7]`` to ``req_ready``
   * - c
     - room flags registered beside the queue; south-band gates in the region
     - -204.5 ps
     - 224
     - ``rst_n`` to ``xreq_valid[7]``
   * - d
     - north copies of ``rst_n_q`` and ``running``; SLVT for repair
     - -96.5 ps
     - 125
     - ``rst_n`` to ``xreq_valid[7]``
   * - e
     - a kept reset buffer for each band
     - -0.4 ps
     - 1
     - ``hold_q`` to ``credit`` (arbitration loop)
   * - f
     - two-entry migration output queue
     - +18.0 ps
     - 0
     -

Run f met hold by +7.9 ps at FF and passed the electrical checks, so no ECO was
needed. The flow's own drop analysis, fed from the bump sites on one placed top,
gave 3.05% with the first plan's 10.8 um M5 and M6 pitches and 1.6 um M8 and M9
straps, and 1.58% with the grid of run b. The sign-off figures of run f are in
runs/ and the README.

Not done in these runs: the centre channel's cuts were counted only before run a
(576 tracks of overflow at that global route, 2,821 nets at the worst cut, all
cleared by the detailed router), and the tree's latency,
about 600 ps because it is balanced to the partitions' 210 to 250 ps of
insertion, was not shortened.

rru_top-04 and -05: the first full sign-off, and the grid
---------------------------------------------------------

The full sign-off of run f (rru_top-04) passed timing in both modes at SS, TT
and FF, DRC, LVS, routing, power, coverage and mutants, and failed three checks:

.. code-block:: text

   FAIL  structure  fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   FAIL  equiv      fail macros: 16 of 2424 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], ...
   FAIL  ir         fail drop/VSS: 2.8216 % (at most 2.25), 17.8 mV at u_bank4 (62.034, 74.777)

The first two are the scan stitch, which the configuration now lists: the
lockup latches under [[allow]], and the partitions' scan inputs as rewired under
[[inserted]]. The drop was at the partitions, whose 20.4 mW each is drawn through
the top's M8 and M9. Sign-off gives M9 0.4 ohm a square, and the grid had one
2.0 um strap of each net under a pad, fed at three points of 2 um. Sign-off's own
drop script, rerun by hand on that layout, read 2.22% with each strap fed over
the pad's whole 16 um, and 1.35% with the M8 and M9 straps every 6.875 um at
1.6 um, two of each net under every pad. Run rru_top-05 rebuilt the top with
that grid from the floorplan on: sign-off reads 1.36% on VDD and 1.37% on VSS,
with setup +26.0 ps at SS and hold +8.4 ps at FF.

Flat timing of both levels on the views of rru_top-05 (``make flat-timing``,
partition views from rru_bank-05):

.. code-block:: text

   flat timing SS: parasitics: 0 drivers without, 468 on nets with no wire, 0 in part
   flat timing SS: setup  WNS      20.0 ps  TNS         0.0 ps
   flat timing SS: hold   WNS      19.0 ps  TNS         0.0 ps
   flat timing SS: pass-through to_pt_out  setup slack     36.1 ps
   flat timing SS: skew lkr        7545 pairs, worst    70.7 ps (limit 30)  u_bank5/u_lookup.lkr_data[56]$_DFF_P_/CLK > u_ret_xbar.s7_data[230]$_DFF_P_/CLK
   flat timing FF: hold   WNS       8.4 ps  TNS         0.0 ps
   flat timing FF: skew lkr        7545 pairs, worst    46.1 ps (limit 30)  u_bank5/u_lookup.lkr_data[16]$_DFF_P_/CLK > u_ret_xbar.s7_data[248]$_DFF_P_/CLK

Setup, hold and the pass-through budgets hold, and the check fails on one
finding at each corner: the lookup results leave the partitions' output
registers up to 70.7 ps before the top's return registers take them. The other
boundaries are within 24.6 ps. The first try also counted 468 adder CON nets as
unannotated; their pins touch and the layout routes no wire for them, which the
script now reads from the DEF, and 16 pairs that end at a partition's clock gate
(-122 ps, the gate's own tree) are no longer counted as register skew.

Correction: the skew figures above were wrong. The script took each register's
late and early clock arrival from the worst paths that the timer reported, one per
endpoint, so a lookup result register that started no worst setup path kept only
its early arrival, with the 5% early derate in it. For the pair above its clock
arrives at 565.6 ps late and 483.6 ps early, the return register's at 593.0 and
515.6 ps: 29.7 ps apart, not 70.7. With each register's latency taken at its own
clock pin, the same views read (``make flat-timing``, commit e615151):

.. code-block:: text

   flat timing SS: skew lkr        7545 pairs, worst    29.7 ps (limit 30)  u_bank5/u_lookup.lkr_data[56]$_DFF_P_/CLK > u_ret_xbar.s7_data[230]$_DFF_P_/CLK
   flat timing SS: PASS
   flat timing FF: skew lkr        7545 pairs, worst    25.0 ps (limit 30)  u_bank5/u_lookup.lkr_data[16]$_DFF_P_/CLK > u_ret_xbar.s7_data[248]$_DFF_P_/CLK
   flat timing FF: PASS

The other boundaries read as before (lkq -21.0, ret -17.7, hold 24.5, trk_freed
24.6, mig -22.4 ps at SS). Skew figures in the earlier records of this run were
read with the old script and may be up to about 40 ps high where one side had no
worst setup path.
