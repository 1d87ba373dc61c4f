=============================================================
xtp_top on M2 to M7: channels cleared, ECO in its own session
=============================================================

Run top-route8 is make's build of the top of commit 05a2060 at NUM_THREADS = 8,
on the slice of run slice-route4, from the floorplan stage on (synthesis was
unchanged). It is the first top run routed on M2 to M7 only, as the
requirements give; runs top-route5 to top-route7 also routed on M8.

The changes
===========

Layers. flow/settings/xtp_top.tcl ends signals and clocks at M7 (M2 to M7 and
M4 to M7) and drops M8 from the global route's layer adjustments.

Channels. A global route of run top-route7's tree on M2 to M7 only (a session
of its own on its 6_cts.odb) left 482 overflow and -193.4 ps of setup. All of
the overflow was on three nets, each over about 160 horizontal edges at the
slices' middle height::

   160  clknet_1_0_0_clk   clkbuf_1_0_0_clk (204.1, 172.6) to delaybuf_23_clk
                           (205.0, 161.5) and clkbuf_leaf_5_clk (108.8, 201.4)
   160  delaynet_4_clk     delaybuf_4_clk (309.7, 194.4) to wire9163 (405.9, 189.0)
   159  net9137            max_length9161 (209.3, 232.8) to wire9160 (305.2, 205.2)

Each joins cells that stand in different channels between slices (or in the
east margin beside the last slice) at the row's height. Over a slice the top
has only M7, which runs north-south, so such a net has no east-west path but
round the row. The tree builder puts the middle levels of the port's tree
half-way between the north strip and the south part, in the channels.
flow/cts_xtp_top.tcl now moves every cell in a channel, and every clock cell
beside the outer slices, to the nearer edge of the row after the tree is built,
after it is balanced and after the repairs, and legalization then places it
in the strip or the south part beside the channel.

A placement blockage over the channels was tried first in a session of its
own on run top-route7's 6_cts.odb: legalization failed (DPL-0036), since the
cells already in the channels lay farther from a legal site than the
legalizer moves a cell. A second trial (commit not kept) moved the north
strip's clock gates onto the strip's own branch, so that the port's tree would
stay south of the row: the leaf that fed the strip's branch still stood in a
channel, the tree's balancing added chains of up to 34 delay buffers, and the
registers' mean latency rose from 519.6 ps to 786.9 ps (setup -216.1 ps after
the tree, against -179.5 ps in run top-route7). It was reverted.

Power. With no signal on M8, its straps are 1.6 um wide again, as M9's (they
were 0.96 um so that signals could pass between them). The floorplan IR
estimate at 1.25 times virus power (build/xtp_top/4_ir_estimate.log) went
from 2.15% to 1.98% on VDD and from 1.98% to 1.80% on VSS.

ECO route. Runs top-route6 and top-route7 stopped their ECO route on DRT-1231
in its third iteration, and the shared ECO's retry in the same session routed
every net again. flow/eco_xtp_top.tcl now writes the ECO's database before
each route and routes it in an OpenROAD session of its own
(flow/eco_route_xtp_top.tcl), so that a stopped router leaves the stage's
database as it was; on DRT-1231 the named cell is mirrored about its vertical
axis inside the incremental global route that takes its nets' wires off, and
the next session routes them again. The wrapper was run once on run
top-route7's route with a stand-in route session that failed once with the
DRT-1231 line: it mirrored u_soft_port.skid_data_q[123] (MX to R180, same
site), called the session again and took its database.

Placement, tree and global route
================================

::

   floorplan: outline 413.856 x 318.330 um, channels 10.152/10.152/9.720 um,
              north strip 15.12 um, south part 114.19 um
   place:     worst slack max 8.5 ps (placement parasitics), 30,745 cells
   cts:       tree built, 141 cells moved out of the slice row's channels
              top registers at 537.4 ps mean, slices 253.0 ps inside
              north branch at 537.1 ps against 537.4 ps, 0 delay buffers
              slices branch at 291.1 ps against 284.3 ps, 2 delay buffers
              tree balanced, 68 cells moved out of the slice row's channels
              repairs done, 294 cells moved out of the slice row's channels
              worst slack max -44.1 ps, min -106.5 ps (run top-route7: -179.5, -59.6)
   grt:       M2 to M7, overflow 0, wire length 495,786 um
              worst slack max -115.4 ps, min -104.0 ps (run top-route7 on M2 to M8: -236.6, -106.1)

The worst paths at global route (func, SS) are the tracker's paths to the soft
launch registers across the die, as in run top-route6's ECO::

   u_soft_launch3.syn_zero_q$_DFF_P_/D   -115.4 ps
   u_soft_launch3.llr_q[2]$_DFF_P_/D      -88.0 ps
   u_soft_launch3.llr_q[0]$_DFF_P_/D      -83.6 ps
   u_soft_launch2.syn_zero_q$_DFF_P_/D    -80.1 ps

Detailed route
==============

From build/xtp_top/8_route.log: markers after each iteration 10,119, 1,454,
1,142, 55, 17, 15, 15, 0; 0 markers in 1 h 44 min (stage detailed_route:
6,282.5 s), peak memory 23.7 GB, against 1 h 54 min for run top-route6's
route on M2 to M8. The remaining markers from the fourth iteration on were M3
spacing and shorts to VDD and VSS at the power via stacks and one M2
end-of-line group.

A probe on this run's 6_cts.odb in a session of its own (not in the flow): the
same global route with ``-resistance_aware`` read -158.4 ps against -115.4 ps
(overflow 0 in both), so it was not taken.

Routed ECO
==========

From build/xtp_top/8_eco.log::

   eco routed: setup -137.2 ps, hold -118.5 ps
   eco: 626 cells moved to the faster flavour
   eco after the flavour swap: setup -137.6 ps, hold -118.5 ps
   [INFO RSZ-0038] Inserted 47 buffers in 100 nets.
   eco after the slew repair: setup -69.4 ps, hold -118.5 ps
   [INFO RSZ-0051] Resized 121 instances: 114 up, 0 up match, 0 down, 7 VT
   eco after the setup repair: setup -39.1 ps, hold -118.5 ps   (worst scan_out[1])
   [INFO RSZ-0032] Inserted 3621 hold buffers.
   [INFO RSZ-0032] Inserted 209 hold buffers.
   eco after hold repair: setup -39.1 ps, hold 8.6 ps
   eco: 3942 cells new or resized, 7692 nets to route again
   stage eco_route: 4535.2 s

The route ran in its own session and did not stop: markers 5,687, 262, 3, 0
(build/xtp_top/8_eco_route_session_0.log). The stage took 1 h 17 min.

Three causes of the routed misses were read on the routed database and its
extracted parasitics before the ECO (sessions of their own):

- The worst routed setup path, u_soft_port.owner_valid (south part, 135.5 um,
  95.6 um) to the skid clock gate's enable in the north strip (-137.2 ps),
  crosses the row in the channel between u_slice0 and u_slice1 on one net
  (net9289, wire9313 to wire9312) of 187.4 um, all of it on M3, the kit's most
  resistive vertical layer: 310 ps in that wire alone. M5 and M7 in the
  channel were free. The global router assigns layers without regard to wire
  resistance, and the detailed router follows it.
- Hold: 1,969 endpoints at -118.5 ps, most of them from the clock tree's skew
  between gated and ungated branches (command1_group[0] at 361.1 ps against
  u_tracker.u_word_maps.land1_group_q[0] at 553.9 ps). The ECO added 3,830
  hold buffers, against 1,782 in run top-route7.
- scan_out[1]: u_slice0's clock pin at 361.9 ps and the output's reference
  register at 492.2 ps; the output buffer drives the port in 130.7 ps.

Final
=====

.. image:: xtp_top_route8.png
   :width: 320

flow/report.tcl on the final database and its extracted parasitics::

   xtp_top 9_final, mode func
   ss setup: WNS -186.0 ps, TNS -1347.8 ps
   ss hold: WNS -39.9 ps, TNS -110.5 ps
   ff setup: WNS 163.1 ps, TNS 0.0 ps
   ff hold: WNS -51.6 ps, TNS -17799.1 ps
   worst setup paths at ss:
       -186.0 ps    4 cells  hs0_member[2] -> arrival0_member[2]$_DFF_P_/D
       -175.1 ps    4 cells  hs1_member[3] -> arrival1_member[3]$_DFF_P_/D
       -121.5 ps   14 cells  u_soft_port.owner_group[0]$_SDFFE_PN0P_/QN -> u_soft_port.u_skid_gate.u_icg/ENA
        -51.2 ps   17 cells  u_soft_port.owner_group[0]$_SDFFE_PN0P_/QN -> u_soft_port.llr_select[13].skid_select_q$_DFF_P_/D
   cells          45225
   flops           7576

   xtp_top 9_final, mode shift
   ss setup: WNS 784.7 ps, TNS 0.0 ps
   ss hold: WNS -39.9 ps, TNS -105.9 ps
   ff hold: WNS -51.6 ps, TNS -17783.4 ps

Utilization 58.4% of the core by every instance but fill; LVT 27.2%, RVT
72.8%, SLVT 0%.

The routed ECO made things worse on the final parasitics than its own figures
before its route (setup -39.1 ps, hold +8.6 ps), which were read on the
parasitics of the route before the ECO:

- The worst setup paths are the hard-stream inputs hs0_member[2] and
  hs1_member[3], where the ECO's hold repair put two delay cells (hold21735,
  hold20416, HB4xp67) on a net of 13.6 fF: 262 ps and 289 ps once routed.
- The worst hold paths are the soft LLR inputs of the slices at FF
  (u_soft_launch1.llr_q[31] to u_slice1/soft_llr[31], -51.6 ps, against the
  slice view's hold time of 85.8 ps), which the ECO's figure had met.

What comes next, from this run: keep long crossings of the row off M3 and M2
(for example a capacity cut on those layers over the channels in the top's
global route); balance the gated branches of the port's tree against the
ungated ones in the tree's stage, which is also the port-register skew; and
a second routed ECO step, timed on the ECO route's own extracted parasitics,
for the hold and setup paths that the first one moved.

Sign-off
========

``signoff run signoff/xtp_top.toml -j 8 --only`` every check but drc, bench,
coverage, mutants, goals, faults and record, on this layout::

   SIGNOFF FAIL xtp_top (not signed off): 21 passed; failed: routing, slack;
   open: clocks, electrical
   fail pending/top_layer: nothing fails under the pending row
        xtp_top:routing:top_layer: remove the row
   fail setup/func/SS: -0.20216 ns, hs0_member[2] to arrival0_member[2]; 38 of 17215 endpoints miss
   fail output_setup/func/SS: -0.004394 ns, u_slice1/scan_out[6] to scan_out[16]; 2 of 1259
   fail hold/func/FF: -0.051581 ns, u_soft_launch1.llr_q[31] to u_slice1/soft_llr[31]; 520 of 17209
   fail port_skew/func/SS/clk: 0.11451 ns, rb_last at 0.5854, mean 0.4709; 110 of 3370
   fail slew/func/TT: 123.23 ps, u_soft_port.port_beat_q[6]/CLK; 2 of 7576 pins
   fail slew/func/SS: 96 pins over; worst wire9261/A 0.7688 ns
   pass: lvs, ir, gatesim, rtl, power (282.95 mW), constrained, sdc, exceptions

So the routing check passes its layer item: no net of the top lies above M7.
The top_layer pending row is removed. The own checks and make handoff were
not run on this layout.
