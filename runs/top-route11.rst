=====================================================================================
xtp_top: repeaters for nets across the slice row, narrower leaves, late port branch
=====================================================================================

Run top-route11 is make's build of the top (``make top NUM_THREADS=8``) on the
slice of run slice-route5 (no input of the slice changed), from commit
8cbf589, which adds this record's flow changes (flow/cts_xtp_top.tcl,
flow/global_route_xtp_top.tcl, flow/settings/xtp_top.tcl). Cell area of the
final layout: 5,750.6 um2 (sign-off figure cell_area_um2). Its floorplan to
placement are those of run top-route10: the changed settings are read only by
the tree's and the global route's stages, and the placement database that make
rebuilt from the new settings equals run top-route10's byte for byte (the
floorplan, grid and scan databases were not compared). Its tree and
global route were made in a scratch build folder from a copy of the flow
scripts as commit 8cbf589 holds them (compared with diff -r before the commit) at NUM_THREADS=8 (trial three below), copied into make's build
folder, and their stamps set with ``make -t top-grt NUM_THREADS=8``; make ran
the route and every later stage.

The changes
===========

Each answers a failing item of run top-route10's sign-off, read on its routed
database.

Nets across the slice row (flow/cts_xtp_top.tcl, channel_repeaters). The
worst setup path of run top-route10, u_soft_port.owner_group[1] to the skid
clock gate's enable (-70.7 ps), ran from the soft port's owner copy in the
south part (145.8, 100.4) to the skid decision's gates in the north strip in
one wire of 188 um over u_slice1 (net14884: 187.9 um of M7 and 67.1 um of
M6, 3.51 kohm, 66.4 fF): 131.4 ps of wire and 397.8 ps of slew at its load,
which took 69.7 ps in that buffer. Its own extracted route had it; the second
ECO round read +6.3 ps on its estimate. 32 nets crossed the row so at
sign-off, all of them driven by the repairs' long-wire buffers at the row's
edges, four of them over the slew limit (wire9174/A 480.9 ps). At the tree's
stage of run top-route10 there were 51. No cell stands over a slice, and the
tree's stage clears the channels of cells, so each net across the row now gets
a repeater half-way up the channel nearest its path, fixed on a free site, and
the global route keeps M2 and M3 in the channels open in a window 12 um high
there (flow/global_route_xtp_top.tcl) for the repeaters' pins.

Long wires (settings max_wire_um, 180 um). 30 of the 37 slew misses at SS
were two-pin nets of about 190 um along the row's south edge, for example
command0_data[243] from _32934_ (an AO21x2 at x = 187.5 um) to u_slice3's
pin at x = 379.3 um, 403.8 ps. The net has had that length since placement,
and no repair buffered it. The tree's slew repair now takes
``-max_wire_length 180`` (the resizer reported 178 um as its own figure,
RSZ-0065, at 150 um).

Clock slew (flow/cts_xtp_top.tcl, split_wide_leaves and balance_splits). The
21 clock pins over 60 ps at TT were all on clknet_leaf_69_u_soft_port.skid_clk_split,
the far half of a leaf split once, which drove five skid registers from
x = 216.0 to 395.9 um (84.8 ps). The split is now repeated until no leaf is
wider than 100 um. The u_soft_launch0 and u_soft_launch1 clock gates in the
north strip hung on a leaf buffer in the south part (clkbuf_leaf_5_clk at
(110.5, 114.1)), 364.5 ps of slew at their clock pins at SS: clock nets
across the row get a channel repeater once the tree is built.

Port-register skew (flow/cts_xtp_top.tcl, late_port_branch). Run top-route10
signed off at 73.4 ps at SS, 17 ungated rebuild registers after the mean,
which the retap found no earlier buffer for (575.7 ps against a mean of
507.3 ps at its tree's stage). Ungated port registers in the south part still
more than 20 ps late after the retap now get a branch of their own from the
port.

Trials
======

Each on run top-route10's placement database, tree and global route in a
scratch build folder, NUM_THREADS=6 or 8.

1. Crossing repeaters after the tree's balancing only, max wire length
   150 um, repeated split: tree -64.9 / -76.6 ps (setup / hold, TNS
   -531.5 ps), global route -24.4 / -83.6 ps (TNS -830.4 ps). 26 nets still
   crossed the row after the tree: the slew repair's long-wire buffers stood on
   the nets' paths over the slices when the crossings were looked for, and the
   channels' clearing then took them to the row's edges (logic_rst_n to
   u_soft_port.llr_select[14].skid_select_q, 193.2 ps in one such wire,
   -64.9 ps). The worst global-route paths were input ports into the soft
   port's registers, u_soft_port.port_data_q[17] clocked 51.6 ps before the
   port registers' mean: its leaf had kept 2 of its 8 registers after the
   repeated split and ran early.
2. Crossings looked for after each repair is legalized and cleared out of the
   channels, 180 um, split leaves delayed to their family's latest: tree
   -1.9 / -48.8 ps (TNS -2.5 ps), global route -27.4 / -52.8 ps (TNS
   -742.3 ps), no overflow, but 13 nets still crossed: their buffers stood in
   the 2 um halo rows just above or below the row, which the search took for
   the row's own height.
3. The row's own edges divide the sides (this run's form): 47 nets repeated
   after the balancing, none after the repairs, none left at global route.

Placement, tree and global route
================================

.. code-block:: text

   clock: 6 leaves split
   clock: 5 leaves split
   clock: 3 leaves split
   clock: 0 leaves split
   crossings: tree built, 4 nets across the row repeated in its channels
   clock: 14 split leaves delayed to their family's latest
   clock: 4 late gates on a branch of 5 repeaters from the port
   clock: late branch at 523.0 ps against 522.9 ps, 8 delay buffers
   clock: 3340 port registers, 493.5 / 518.1 / 608.1 ps min / mean / max
   clock: 58 late port registers moved to earlier buffers; now 493.5 / 517.7 / 575.3 ps min / mean / max
   clock: 39 late port registers in 6 groups on a branch of 1 repeaters from the port
   clock: ports branch at 511.0 ps against 517.7 ps, 12 delay buffers
   clock: port registers now 485.4 / 520.3 / 566.4 ps min / mean / max
   crossings: tree balanced, 47 nets across the row repeated in its channels
   [INFO RSZ-0037] Found 79 long wires.
   [INFO RSZ-0038] Inserted 209 buffers in 146 nets.
   crossings: slew repaired, 0 nets across the row repeated in its channels
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO RSZ-0032] Inserted 2615 hold buffers.
   crossings: repairs done, 0 nets across the row repeated in its channels
   tree stage end:  setup -1.9 ps, hold -48.8 ps, TNS -2.5 ps (run top-route10: -35.2 / -115.6 / -54.4 ps)
   global route:    setup -26.3 ps, hold -53.4 ps, TNS -738.9 ps, overflow 0 (run top-route10: -3.0 / -61.6 / -6.3 ps)

At global route no net crosses the slice row without a channel repeater (the
project's count, on the global-route database: 0; 13 in trial two, 51 at the
tree's stage of run top-route10). Port registers at global route (SS,
global-route parasitics, the project's count as in run top-route10):
481.1 / 498.2 / 540.2 ps min / mean / max among the flops, from
459.0 / 480.9 / 566.3 ps; the latest are the hard ports' arrival registers
and two soft port output registers (sx_ext_data[656] and [781]).

The worst global-route paths are inputs into registers whose paths the tree's
hold repair padded with delay cells: rb_ready into
u_rebuild.out_select[1].empty_select_q (two HB4xp67, 120.7 and 120.5 ps) and
sx_llr_data[17] into u_soft_port.port_data_q[17]. The hold repair put in
2,660 buffers against 840 in run top-route10; which change raised the count
was not analysed (the split families are delayed to their latest leaf, which
clocks some registers later than before).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1125143        170213           15.13%             0 /  0 /  0
   M3             1760161        205877           11.70%             0 /  0 /  0
   M4             1871226        204930           10.95%             0 /  0 /  0
   M5             1922004         70230            3.65%             0 /  0 /  0
   M6             1546899         81841            5.29%             0 /  0 /  0
   M7             1337829          6901            0.52%             0 /  0 /  0

Detailed route
==============

flow/detail_route.tcl: 0 markers at its 21st iteration (18 iterations
reported: 9,341 markers after the first, 1,383, 1,059, 48, 12, 10, then one
marker for eleven reported iterations), 3,156 s (52.6 min; run top-route10: 46.9 min). 424,309 um of
wire: M2 93,924, M3 120,507, M4 120,906, M5 41,207, M6 44,387, M7 3,376 um.

Routed ECO
==========

The first round on the extracted route:

.. code-block:: text

   eco routed: setup -33.1 ps, hold -46.8 ps          (run top-route10: -69.4 / -55.5 ps)
   eco: 210 cells moved to the faster flavour
   eco after the flavour swap: setup 0.0 ps, hold -46.8 ps
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 36 nets.
   eco after the setup repair: setup 10.0 ps, hold -46.8 ps
   [INFO RSZ-0032] Inserted 130 hold buffers.
   [INFO RSZ-0032] Inserted 202 hold buffers.
   eco after hold repair: setup 10.0 ps, hold 10.0 ps
   eco: 1234 cells new or resized, 2027 nets to route again

On the extracted route before this round, the project's count of slew misses
at SS against the library's 320 ps was 11 (worst _28949_/Y 373.9 ps), against
37 pins at sign-off of run top-route10.

Its route sessions stopped three times on a pin without access point
(DRT-1231), each on the SE pin of a scan flop that the round had not changed:
sx_ext_data[799] (session 0), u_tracker.slot[3].recovering_q[4] (session 1,
about 10 minutes in each) and sx_ext_data[331] (session 2, after its second
iteration, 734 and 251 markers). The ECO script mirrored the named cell and
routed its nets again each time; the fourth session routed to 0 markers (760,
263, 230, 3, 0; 2,235 s). The round took 5,958 s in all, against 2,114 s in
run top-route10, most of it in the three stopped sessions.

The second round on the first round's extracted route:

.. code-block:: text

   eco2 routed, extracted: setup 8.2 ps, hold 4.1 ps       (run top-route10: -70.0 / -16.2 ps)
   eco2: 4 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   eco2: 3 cells new or resized (0 new), 10 nets to route again

Its route: 146, 123, 120, 3, 0 markers, 2,211 s for ten nets (the router's
passes over the whole die); the stage 2,309 s.

Final (flow/final.tcl, extracted)
=================================

.. code-block:: text

   xtp_top 9_final, mode func
   ss setup: WNS 8.2 ps, TNS 0.0 ps
   ss hold: WNS 10.6 ps, TNS 0.0 ps
   ff setup: WNS 161.6 ps, TNS 0.0 ps
   ff hold: WNS 4.1 ps, TNS 0.0 ps
   worst setup paths at ss:
          8.2 ps    5 cells  sx_llr_data[500] -> u_soft_port.port_data_q[500]$_DFF_P_/D
          8.5 ps    5 cells  sx_llr_data[454] -> u_soft_port.port_data_q[454]$_DFF_P_/D
   xtp_top 9_final, mode shift
   ss setup: WNS 734.9 ps, TNS 0.0 ps
   ss hold: WNS 10.6 ps, TNS 0.0 ps
   ff hold: WNS 4.1 ps, TNS 0.0 ps
   outline 413.856 x 318.330 um, core 129954.9 um2, macros 69199.5 um2
   utilization 57.9% of the core by every instance but fill (cells 5750.3 um2, taps 350.3 um2)
   cells          39990
   flops           7576

The skid clock gate's enable path (-70.7 ps in run top-route10) is no longer
among the worst ten; every setup path of the ten worst is an input of the soft
exchange port into its port register.

Wall time per stage (s): floorplan 9.8, pdn 175.3, scan 11.8, place 150.6,
repair 29.6 (these five rebuilt by make from the new settings, identical
databases), cts 579.8 and grt 128.7 (trial three, copied), route 3,163.7,
eco 5,957.9, eco2 2,308.9, final 13.0. The trials' trees and global routes
took about 14, 14 and 12 minutes.

Sign-off
========

``signoff run signoff/xtp_top.toml -j 10`` on the final database, every check:

.. code-block:: text

   SIGNOFF OPEN xtp_top (not signed off): 27 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, faults
   setup/func/SS | -0.001695 ns (at least 0), sx_llr_data[500] to u_soft_port.port_data_q[500]$_DFF_P_/D; 18 of 17215 endpoints miss, by 0.006725 ns in all
   port_skew/func/SS/clk | 0.060678 ns (at most 0.05), rb_last$_SDFFE_PN0P_/CLK at 0.5377, mean 0.4771; 17 of 3367 port registers over
   port_skew/func/TT/clk | 0.058672 ns (at most 0.05), rb_last$_SDFFE_PN0P_/CLK at 0.4155, mean 0.3569; 12 of 3367 port registers over
   port_skew/func/FF/clk | 0.053615 ns (at most 0.05), rb_last$_SDFFE_PN0P_/CLK at 0.3424, mean 0.2888; 12 of 3367 port registers over
   slew/func/TT (clocks) | 65.266 ps (at most 60), u_soft_port.skid_data_q[521]$_DFF_P_/CLK; 1 of 7576 pins over
   slew/func/SS (electrical) | 4 pins over; worst place7537/Y 0.3272 ns (at most 0.32), _33014_/Y 0.3233 ns (at most 0.32)
   drop/VDD | 0.80443 % (at most 2), 5.63 mV at _34910_ (370.008, 108.27)
   drop/VSS | 1.1874 % (at most 2), 8.31 mV at delaybuf_18_clk (202.446, 113.94)
   hold_slack_ns=0.004074, power_mw=283.16, cell_area_um2=5750.6, wire_length_um=4.2507e+05
   drc (1,696 s), lvs, routing, hold in every mode and corner, power, ir, gatesim, bench, coverage, mutants: pass

Against run top-route10: setup -1.7 ps on 18 endpoints, 6.7 ps in all (from
-70.7 ps on 3); signal slew 4 pins at SS, worst 327.2 ps (from 37, worst
480.9 ps); clock-pin slew 65.3 ps on 1 pin (from 84.8 ps on 21); port skew
60.7 / 58.7 / 53.6 ps at SS / TT / FF (from 73.4 / 57.5 ps and met at FF:
better at SS, worse at TT and FF; the worst is now rb_last, which the branch
for late ports did not take, and this was not analysed further); IR 0.804% /
1.187% (from 0.852% / 1.375%). The flow's final report read +8.2 ps where
sign-off reads -1.7 ps on the same paths.

Own checks, run by their Makefile recipes on these databases: scan-shift PASS
(60 chains, 14,508 flops), four-state PASS, flat-timing FAIL in 2 of 4
sessions (func at SS: setup -6.6 ps on the soft port's inputs and hold
-10.8 ps from u_slice2/ext_data[230] into sx_ext_data[742], a soft port output
register that the tree clocked late; shift at SS: the same hold path; func and
shift at FF pass), targets PASS (IR of both levels at 1.25 times 1.37% VDD
and 1.83% VSS, SLVT 0% of 39,990 cells), make handoff PASS. Each damaged case
failed as it must.
