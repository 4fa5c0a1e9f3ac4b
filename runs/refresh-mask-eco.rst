Release 1.3: the relaxed channel mask as an all-layer ECO
=========================================================

Release 1.3 adds the second REFRESH form, which writes a relaxed channel mask
(doc/interface.rst, Refresh), to release 1.2's routed top as an ECO that may add
cells. Everything of release 1.2 that the change does not need is kept: no start
cell moves, is removed or changes master, the clock tree, the scan chains and
the power grid stay, and only the nets whose connections change are routed
again. The wiring-only attempts that came before it are in
runs/refresh-mask-patch.rst.

Runs. Short excerpts of the development runs that decided something are in
runs/refresh-mask-eco-dev.txt; the release run's are in runs/release-1.3.txt.
The ECO stages are ``make eco-final`` (tools/rru_top_eco.mk), on release
1.2's layouts as this tree rebuilds them (``make eco-base``: rru_top final DEF
81f621ee and rru_bank 49a7f02f, the checksums of runs/release-1.2.txt). The
development build ran them with the flow of commit 272333b and wrote the final
DEF 69891856; ``make eco-record`` wrote the cell table
(runs/refresh-mask-eco.cells.tsv) and the placement map
(doc/rru_top_eco_layout.png) from it, and the routed picture
(doc/rru_top_routed.png) is ``make picture-rru_top`` on its GDS.
The ECO's sign-off ran on that development build with ``--record`` (SIGNOFF
PASS, 32 checks passed; the record check is not applicable in a recording run)
and the partition's with ``--release`` (SIGNOFF PASS); the own checks ran on the
same DEFs. The release run, ``make signoff`` on a clean clone of 5a17b02
(runs/release-1.3.txt), wrote the same final DEF 69891856 and repeated every
figure here.

Netlist change
--------------

``scripts/eco_mask.py`` derives the change from release 1.2's final netlist, as
the patch record traced it: the rest counters of the eight channels take 16
shared interval loads each, at 129 pins. It writes the edits as a list of new
cells and connections (build/rru_top_eco/plan.tcl), 170 cells and 8 spare
flip-flops in the form that the patch record argues:

- At each of the 129 pins a 2:1 multiplexer, an AO22 (``eco_load_C_B_N``):
  ``mask & shared load | !mask & standard load``.
- The standard loads, with the relaxed enable off: one NOR2 or NAND2 for each
  interval bit and function on the north reset copy and the standard interval
  bit, 16 gates and 2 inverters (``eco_standard_*``).
- The eight mask bits in spare flip-flops (SDFHx1), the free ones nearest the
  refresh write decode, which are clock sinks and in the scan chains already:
  spare_cell_g002_flop_0 and _1 (bits 0 and 1, 22.7 and 24.2 um from the
  decode), g001_flop_0 and _1 (bits 2 and 3, 24.3 and 25.5 um), g005_flop_1 and
  _0 (bits 4 and 5, 39.2 and 42.5 um) and g006_flop_1 and _0 (bits 6 and 7,
  53.5 and 55.5 um). Their next state is one AOI221 each (``eco_mask_next_C``):
  the flip-flop keeps ``QN`` as the mask bit, all ones in reset, loaded from
  REFRESH payload bit ``C + 1`` when the mask form is written. An inverter
  (``eco_mask_inv_C``) gives each bit's inverse to its channel's multiplexers.
- The mask write, decoded afresh from port 0's request registers in two levels
  (an AND3, two NOR gates, then one NAND3 and one AND3 for both polarities,
  ``eco_mask_decode_*`` and ``eco_mask_write_*``).
- The settings gate's new enable (``eco_settings_enable``, an AO31): the
  interval form is written only with payload bit 0 low, and in reset.
- The mask bits' reset through one buffer (``eco_mask_reset``, BUFx4) beside
  the reset register. Without it the eight next-state gates hung on the reset
  tree's root, whose wire grew from 50 to 159 um; the partitions' ``rst_n``
  came about 56 ps later at SS, and ``make port-budgets`` failed at
  u_bank3/rst_n by 47.0 ps and u_bank7/rst_n by 36.4 ps (the sign-off slack
  check, which reads the partition's arcs, passed on that layout).

The AO21 that gave the settings gate's old enable (``remap15225``) is left in
place without a load; its output net ``_10778_`` loses its wiring. It is not
removed, so the frozen check's ``except`` stays empty.

Placement and repair
--------------------

``flow/rru_top/eco_mask.tcl`` reads release 1.2's final database, sets every
start cell LOCKED, removes the fill, creates the new cells where the plan puts
them, connects them, legalises the new cells alone with two sites of padding, runs
``repair_design`` and ``repair_timing`` on the new nets with new buffers only
(no SLVT), puts the fill back and sets the start cells PLACED again. Bins of
rows where release 1.2's own M2 wires cover more than 15% of the tracks
(181,269 of 197,988) are closed to new cells by placement blockages
(``scripts/eco_sites.py``), because new cells under held wires left the router
without access to their pins.

Where the plan puts a new cell (``places`` in scripts/eco_mask.py): at the
middle of its pins (the drivers of its inputs and its loads, with the other new
cells' places from the round before, six rounds), and legalisation takes the
nearest free site. Two kinds start elsewhere, each for a reason: a cell whose
output drives a single start pin (each multiplexer, each mask bit's next-state
gate) starts on that pin's cell, so that it cuts the wire into the pin rather
than adding one beside it; at the middle of its pins a multiplexer would sit
between the far mask flip-flop, the shared load and the standard load, and its
output would run back to the rest counter. The reset buffer starts on the reset
register, so that the reset tree's root gains one load beside its driver.

- 317 cells added: the 170 of the plan and 147 repair buffers (``eco_buffer_N``,
  on nets renamed ``eco_net_N``); by master, after the post-route upsizing:
  AO22x1 124 and AO22x2 5, AO31x2 1, AOI221x1 8, NAND3x1 1, AND3x1 2, NOR3x1 1,
  NOR2 12, NAND2x1 5, INVx1 7, INVx2 2, INVx4 1, BUFx2 54, BUFx3 66, BUFx4 8,
  BUFx4f 1, BUFx5 17, BUFx8 2. No start cell was resized.
- 46 start nets gained loads; 433 nets to route and one (``_10778_``) left
  without wires.
- Fill: 215,048 cells in the start, 215,278 in the ECO; 1,423 of the start's
  fill cells gave way and 1,653 new ones filled the gaps again.
- The farthest load of any new cell is 153.9 um away (a repair buffer); of the
  plan's cells, the reset buffer's farthest next-state gate at 102.8 um and the
  standard load inverters at 77.5 and 50.3 um; every multiplexer lies within
  19.7 um of the pin it feeds (distances between cell origins, x plus y).

Each new cell with its master, place, use, number of loads and farthest load is
in runs/refresh-mask-eco.cells.tsv, written by ``make eco-record``
(scripts/eco_record.py) from the development build's final DEF.

``make eco-placement`` (scripts/eco_placement.py) compares every cell of the
ECO with release 1.2's routed top: 261,757 start cells, 46,709 kept cells that
are not fill, 0 moved, 0 removed, 0 resized, 0 with another status. Its
self-test plants a partition moved by one site, a spare gate turned, a lockup
latch removed and a hold buffer given another master, each of which must fail,
and fill giving way to a new buffer, which must pass.

Routing
-------

Only the new and changed nets are routed (``eco-route-stage`` in
tools/eco_route.mk). ``scripts/eco_scratch.py`` writes a scratch DEF in which
every other wired net is a special net of its own shapes, so that the router
takes them as fixed; each held clock wire that runs under its non-default rule
is grown by the rule's extra spacing as a routing blockage, so that new wires
keep the clock rule's spacing from it. The router routes the listed nets on M2
to M7; ``scripts/eco_splice.py`` copies their wiring back into the ECO's DEF,
and ``scripts/eco_compare.py`` compares the result net by net.

The nets are routed twice: once after placement, and again after the post-route
upsizing (below) on the first route's extracted wires.

- Global route: 0 overflow, both times.
- The router's violations in the scratch session: 1,681 both times, every one
  of them a held wire against a scratch blockage (the blockage overlaps the
  clock wire it grows, and may come nearer than the layer's spacing to held
  wires of other nets); none on a routed net and none between held wires
  (``scripts/eco_violations.py``, which fails on either).
- On the spliced DEF: 0 antenna violations, 0 wiring faults, 0 DRC violations
  (the router's own check), and every net routed.
- Metal of other nets inside a clock rule's spacing: 5 places, against 0 in
  release 1.2's top by the same check; 62 on the layout before the scratch
  blockages were added.
- Compared with release 1.2's routed top: 434 nets rerouted (the 433 routed and
  ``_10778_``), 43,859 other nets and SPECIALNETS as they were. Wire of those
  434 nets, before and after:

  =====  ===========  ===========
  Layer  Release 1.2  ECO
  =====  ===========  ===========
  M2        214.2 um   5,815.3 um
  M3        248.4 um   2,445.0 um
  M4      2,561.7 um  10,529.3 um
  M5        462.0 um   2,900.4 um
  M6      3,759.5 um   2,361.6 um
  M7        872.5 um     591.7 um
  V1           474       1,554
  V2           560       3,900
  V3           482       3,085
  V4           831       1,749
  V5           537         712
  V6           548         204
  =====  ===========  ===========

  Both the old and the new wiring use M1 to M7 and V1 to V6, so those layers
  change. M8, M9, V7 and V8, the power grid's top layers, carry no wire of a
  changed net and are frozen whole, and so are V9, Pad and V0, which hold
  nothing in either layout; the power grid on the lower layers is held by
  SPECIALNETS, which compare equal.

Timing repair after routing
---------------------------

``flow/rru_top/eco_retime.tcl`` reads the first route, extracts it and upsizes
new cells along the paths through new cells with less than 25 ps of setup slack
at SS (``repair_timing`` on that database took no step). Setup through new
cells went from +10.5 ps to +24.1 ps at SS in one round, with 16 new cells
upsized; no start cell was resized and no cell added. The nets of the change
were then routed again.

With the layout tool's own extraction (``flow/rru_top/eco_report.tcl``, one
corner a session), over the whole top: setup -1.8 ps at SS (release 1.2's top
by the same script: -1.8 ps), hold +15.2 ps at FF (15.1); through new cells,
setup +22.2 ps at SS and hold +33.1 ps at FF. Sign-off's figures follow.

Sign-off timing, release 1.2's top (``signoff run signoff/rru_top.toml --only
slack,electrical`` on release 1.2's layout as this tree rebuilt it, the figures
of runs/release-1.2.txt again) and the ECO (the sign-off run of rru_top_eco on
the development build, final DEF 69891856), worst slack in ps at each of
sign-off's three corners:

=====  ======  =====  ===========  =====
Mode   Corner  Check  Release 1.2  ECO
=====  ======  =====  ===========  =====
func   SS      setup  +12.5        +11.0
func   SS      hold   +35.8        +35.8
func   TT      setup  +126.2       +126.4
func   TT      hold   +22.7        +22.7
func   FF      setup  +185.8       +186.5
func   FF      hold   +4.2         +4.2
shift  SS      setup  +4,646.1     +4,646.4
shift  SS      hold   +35.8        +35.8
shift  TT      setup  +4,744.8     +4,743.5
shift  TT      hold   +22.7        +22.7
shift  FF      setup  +4,789.8     +4,788.8
shift  FF      hold   +4.2         +4.2
=====  ======  =====  ===========  =====

The top's thinnest figure, hold at FF, stays +4.2 ps on the same path
(u_ret_xbar.xreq_data[349] to xreq_data[310]'s scan input). Setup at SS is
1.5 ps less on the same path (req_valid[5] to channel 5's s0_data[18]); no net
of that path is among the 434 that changed, and where the 1.5 ps come from in
its nets' or its clock's parasitics was not traced.

Flat timing of both levels (``make flat-timing``, sign-off parasitics of both
levels): setup +4.4 ps at SS (release 1.2: +5.0), hold +35.8 ps at SS (35.8)
and +4.2 ps at FF (+4.3), in both modes; the pass-through paths within 0.3 ps of
release 1.2's (``pt_in`` setup +112.2, hold +47.0 at SS and +26.4 at FF;
``pt_out`` setup +53.9, hold +134.8 at SS and +74.7 at FF); scan enable in
shift mode through the same 4,244 buffers to 43,066 ends, slew 234.5 ps, setup
+5,252 ps and hold +120.1 ps at SS.

Port budgets (``make port-budgets``): met at all eight placements in both
modes, setup worst +9.8 ps at u_bank3/rst_n (release 1.2: +8.9), hold worst
+10.0 ps (10.0). Hold margin (``make hold-gap`` on the ECO layout, the flow's
extraction of the final database against sign-off at FF): 10,233 ends below
60 ps, gap mean 1.0 ps, 99th percentile 9.6 ps, largest 13.2 ps, under the
15 ps that release 1.2's hold ECO padded to. Grant loop (``make grant-loop``):
61.1 ps worst (61.6). Scan shift (``make scan-shift-rru_top``): 16 chains,
5,322 edges, as in release 1.2; the eight mask flip-flops stay in their chains.

Frozen figures
--------------

From the ECO's sign-off (``frozen``, 10 of 10 items, and ``goals``, 11 of 11),
against release 1.2's routed top as ``make`` rebuilds it (final DEF 81f621ee):

============== =====  ===========================
Figure         Value  Goal
============== =====  ===========================
cells_added    317    at most 317
cells_removed  0      at most 0
cells_moved    0      at most 0
cells_resized  0      at most 0
nets_rerouted  434    434 (at least and at most)
============== =====  ===========================

``keep`` holds ports, clock_tree, placement, pins, pin_order and outline, and
``layers`` M8, M9, V7, V8, V9, Pad and V0 (the frozen check's 13 items; the
development run's full sign-off had the first four alone, 10 items, and a
frozen-only run passed with all seven); ``except`` is empty. The eight mask flip-flops
were already clock sinks, so the clock tree's cells, places and sinks compare
equal. Fill is not counted by the check; ``make eco-placement`` holds it.

Other checks of the sign-off on the ECO: equiv against the synthesis of the
patched RTL (``make synth-rru_top_eco``, 24,344 cells by sign-off's count) and
rtl against the patched RTL, both passed; the bench on the patched copy with
``refresh_mask`` (15 of 15 items), gate simulation (24 of 24), coverage 674 of
674 lines and 274 of 274 branches, mutants 30 of 30 and control 20 of 20, the
seven mask faults found (7 of 7); DRC, LVS, routing and drop clean (drop 1.35%
on VDD and 1.36% on VSS against 2.25%); power 185.60 mW (release 1.2: 185.55).
Hold buffers at the top stay 3,645; the ECO added none.

The own checks on the ECO layout each printed the checksum of the DEF they read,
69891856 in every case (the ECO's final DEF, or the copy in its sign-off run):
``check-rru_top``, ``port-budgets``, ``hold-gap``, ``flat-timing``,
``boundary-skew`` (waived, 45.4 ps), ``grant-loop``, ``risks`` (latency 9 on all
64 port-bank pairs; round trip, pass-through and migration bus met),
``unit-figures`` (top's own logic 41,626 cells, 231% of the estimate of 18,000;
unit 197,138 with the spares), ``cell-kinds`` (413 ECO cells: the 317 of this ECO and
release 1.2's 96 budget hold buffers), ``spares`` (8 flip-flops in
4 groups used; 667 intact, 41 complete groups), ``clock-spread``,
``scan-shift-rru_top`` and ``eco-placement``. ``make xcheck`` (reset from an
unknown state) reads the frozen tree's RTL and release 1.2's synthesis netlist,
not the ECO's; run by hand after the release run with
``XCHECK_TOP_NETLIST=build/rru_top_eco/synth.v`` and with the ECO's final
netlist, it passed on both (408 edges each). The clock note gives the top's
registers 438.0 to 471.5 ps at SS, mean 449.9 ps (release 1.2: 449.4). The
tree's cells and wires are release 1.2's; where in the extracted parasitics the
0.5 ps come from was not traced.

Attempts that failed
--------------------

These came in development runs of the ECO stages, before the flow above; their
logs were not kept, and the figures are those noted at the time.

- Mask flip-flops beside each refresh scheduler, so that each mask bit lay next
  to its multiplexers: the refresh write is decoded late in the cycle, and its
  way across the centre channel to the far schedulers missed setup by up to
  89 ps at SS on placement estimates. The flip-flops are now the spares nearest
  the decode, and each bit crosses the channel in a cycle of its own.
- The mask write taken from the shared decode behind the old enable's AO21:
  that decode ends about 1.0 ns into the cycle at SS, and the write missed the
  mask flip-flops by up to 72 ps. It is now decoded afresh from port 0's
  registers.
- New cells anywhere in the rows: about 200 pin-access and end-of-line
  violations were left where new cells sat under release 1.2's held M2 wires.
  The sites under dense M2 are now closed to new cells.
- Routing up to M5 alone, and closing bins from a 20% share of M2 tracks:
  global routing overflowed. The flow now routes up to M7 and closes bins from
  a 15% share.
- A 120 ps slew limit on the new nets in repair: setup through new cells was
  -72.6 ps. Upsizing on the routed wires replaced it.
- The first netlist named each new net after its driving cell; sign-off's
  netlist reader refused a net and a cell of one name (the frozen check's
  first run). New nets now end in ``_net``.
- The clock rule's spacing held by growing each clock wire's blockage on its two
  long sides only: every blockage touched its wire, 8,352 violations against
  held wires, and the session failed. The blockage now grows the whole wire.
