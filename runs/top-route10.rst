===========================================================================================
xtp_top: useful skew on syn_zero_q, resistance-aware layers, ECO repairs on estimated wires
===========================================================================================

Run top-route10 is make's build of the top (``make top NUM_THREADS=8``) from
commit 1395cb4, on the slice of run slice-route5 (its build folder kept from
that run; no input of the slice changed). The top's stages ran from the
floorplan on, from the committed files, but for flow/eco_xtp_top.tcl and
flow/eco2_xtp_top.tcl: their first attempts stopped (below), and the attempts
that made the layout ran them as committed in commit 214ad19, which changes no
other stage input. Cell area of the final layout: 5,624.7 um2 (sign-off
figure cell_area_um2).

The changes
===========

Each was judged on the failing item of run top-route9 that it names, on a
database of its own (scratch build folders; the trial scripts are not in the
repository).

Floorplan (flow/floorplan_xtp_top.tcl). The rebuild buffers stand 8 um below
the slice row at the east edge, no longer at the die's south edge, where the
channel between u_rebuild.u_buffer0 and u_slice3 was 28.18 um against the
specification's 12 um. The outline is unchanged (413.856 x 318.330 um).

Syn_zero setup (flow/cts_xtp_top.tcl, settings useful_skew). At sign-off of
run top-route9 the tracker's ownership release reached the four launch
registers u_soft_launchN.syn_zero_q at -189.8 ps, while those registers' own
paths on to their slices had 455.7 to 682.0 ps of setup slack at SS. Each is
now clocked later by delay buffers ahead of its clock pin, after the tree's
slew repair, by half the difference of its slack out and its slack in, at
most 250 ps. This run's tree stage:

.. code-block:: text

   clock: u_soft_launch0.syn_zero_q$_DFF_P_ had 40.3 ps of setup slack in and 371.4 ps out; clocked 177.0 ps later by 7 delay buffers, 165.5 ps wanted
   clock: u_soft_launch1.syn_zero_q$_DFF_P_ had 27.8 ps of setup slack in and 636.4 ps out; clocked 244.8 ps later by 10 delay buffers, 250.0 ps wanted
   clock: u_soft_launch2.syn_zero_q$_DFF_P_ had -94.6 ps of setup slack in and 522.2 ps out; clocked 241.5 ps later by 10 delay buffers, 250.0 ps wanted
   clock: u_soft_launch3.syn_zero_q$_DFF_P_ had -114.4 ps of setup slack in and 397.2 ps out; clocked 245.5 ps later by 10 delay buffers, 250.0 ps wanted

Layers (flow/global_route_xtp_top.tcl, flow/eco_xtp_top.tcl,
flow/eco2_xtp_top.tcl, settings grt_flags). In run top-route9 the ECO rounds'
incremental global route laid the repair buffers' nets on the syn_zero path
on M3 (net14956: 105 um of M3; net14026: 147 um of M3, 414 ps of slew at its
load), and the whole route used M7 for 908 um. The top's global routes, the
incremental ones included, now take the router's -resistance_aware option. On
run top-route9's tree database, a session of its own read setup +2.1 ps at
global route against -22.6 ps, no overflow either way, in 119 s against 69 s.

ECO parasitics (flow/eco_xtp_top.tcl, flow/eco2_xtp_top.tcl). With only the
extracted parasitics read, every net that a repair added or changed had none
(EST-0027, "Using wire load models"), so run top-route9's second round read
setup +3.6 ps after its slew repair and -189.8 ps once routed, on a BUFx2 that
it had put on 105 um of wire. Both rounds now estimate every net from the
placement first and read the extracted parasitics over that estimate. On run
top-route9's first-round database (a session of its own): extracted alone
-203.7 / -7.4 ps, estimate alone -212.6 / -206.8 ps, extracted over the
estimate -203.7 / -7.4 ps, and -77.2 ps after the same slew repair, with no
EST-0027.

Port-register skew (flow/cts_xtp_top.tcl). Run top-route9 signed off at
84.7 ps at SS (limit 50 ps), its rebuild unit's output and FIFO gates 38 to
64 ps late. Gates still more than 20 ps late after the balancing now get a
branch of their own from the port (5 repeaters, 8 delay buffers: 523.0 ps
against 515.7 ps). Port registers more than 20 ps after the port registers'
mean move to a register-tree buffer within 60 um that brings them nearer the
mean, never earlier than the mean less 20 ps. A first form allowed the macro
tree's buffers as taps and had no floor: twelve rebuild port registers were
expected near the mean at the tree's stage and read 367 to 406 ps at global
route against a mean of 480 ps (run through to global route, then rebuilt
from the tree stage; commit 1395cb4 has the second form).

Clock slew. A leaf whose registers span more than 100 um is split at the
median of its longer side (six leaves of the soft port's gated clocks, 104.8
to 189.5 um; in run top-route9 one such leaf read 68.7 ps at TT against 60 ps).

Hold into the slices. The top's hold repairs give the slices' inputs 15 ps
more margin (an uncertainty on the slices' clock pins in the repair sessions
only), since flat timing read -6.0 ps at FF where the top's timing on the
slice's view read +6.3 ps.

Targets. tests/signoff/targets.tcl reads the slice's utilization on its
placed database, as the specification's floorplan section places the 53%; it
read the final database before (55.4% in run slice-route5, 54.1% as placed).
The damaged-slice case now also overfills the placed database, and make checks
that its utilization line fails.

Placement, tree and global route
================================

.. code-block:: text

   outline 413.856 x 318.330 um, aspect 1.300: slices 90.936 x 182.520 um, channels 10.152/10.152/9.720 um, north strip 15.12 um, south part 114.19 um
   clock: 4 late gates on a branch of 5 repeaters from the port
   clock: late branch at 523.0 ps against 515.7 ps, 8 delay buffers
   clock: 3340 port registers, 486.1 / 507.8 / 597.7 ps min / mean / max
   clock: 65 late port registers moved to earlier buffers; now 486.1 / 507.3 / 575.7 ps min / mean / max
   clock: 6 leaves split
   [INFO RSZ-0032] Inserted 840 hold buffers.
   tree stage end:  setup -35.2 ps, hold -115.6 ps, TNS -54.4 ps
   global route:    setup -3.0 ps, hold -61.6 ps, TNS -6.3 ps, overflow 0, 483,881 um

Port registers at global route (SS, global-route parasitics, this project's
count of registers on port paths, clock gates aside): 459.0 / 480.9 / 566.3 ps
min / mean / max, the latest u_rebuild.out_select[0].empty_select_q and
u_rebuild.out_select[1].empty_select_q.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1117521        168543           15.08%             0 /  0 /  0
   M3             1749337        206084           11.78%             0 /  0 /  0
   M4             1871226        202874           10.84%             0 /  0 /  0
   M5             1922004         68266            3.55%             0 /  0 /  0
   M6             1546899         85129            5.50%             0 /  0 /  0
   M7             1337829          7812            0.58%             0 /  0 /  0

Detailed route
==============

flow/detail_route.tcl: 0 markers after 11 iterations (8,996
after the first, 1,456, 1,193, 74 after the fourth), 2,812 s (46.9 min; run
top-route9: 54 min). 423,543 um of wire: M2 92,938, M3 120,531, M4 119,767,
M5 40,171, M6 46,289, M7 3,845 um (run top-route9's second ECO route: M6
32,100 um, M7 908 um).

Routed ECO
==========

The first ECO round on the extracted route read setup -69.4 ps and hold
-55.5 ps (run top-route9: -138.4 ps and -94.7 ps). Its first two attempts
stopped and were mended in flow/eco_xtp_top.tcl before the third:

- the slew repair stopped on EST-0104 (inconsistent parasitics state): the
  flavour swap and the removal of the fill come between the estimate and the
  repairs, so the estimate and the extracted parasitics are made again when the
  repairs' incremental global route starts;
- the setup repair's buffer removal then stopped on GRT-0703 (no routed
  segment at the pin); the setup repair now sizes, swaps pins and buffers only.

.. code-block:: text

   eco routed: setup -69.4 ps, hold -55.5 ps
   eco after the flavour swap: setup -30.8 ps, hold -55.5 ps
   eco after the slew repair: setup 0.7 ps, hold -55.5 ps
   eco after the setup repair: setup 12.1 ps, hold -55.5 ps
   [INFO RSZ-0032] Inserted 112 hold buffers.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco after hold repair: setup 12.1 ps, hold 10.0 ps
   eco: 606 added cells kept one site from their neighbours

The route session of the first round (1,225 nets, no DRT-1231 this time):
729, 186, 166, 2, 0 markers, 1,942 s; the stage 2,114 s. Its closing figures
on the route's parasitics with the changed nets estimated: func setup +7.3 ps,
hold -5.1 ps; shift setup +734.6 ps, hold +9.6 ps.

The second round on the first round's extracted route (its first attempt
stopped on EST-0104 like the first round's, and was mended in
flow/eco2_xtp_top.tcl: the estimate and the extracted parasitics are made
again after the flavour swap, before the incremental route):

.. code-block:: text

   eco2 routed, extracted: setup -70.0 ps, hold -16.2 ps
   eco2: 36 slew and 0 capacitance misses
   eco2 after the flavour swap: setup -60.3 ps, hold -16.2 ps
   eco2 after the slew repair: setup -22.9 ps, hold -16.2 ps
   eco2 after the setup repair: setup 6.3 ps, hold -16.2 ps
   eco2 after the hold repair: setup 6.3 ps, hold 5.1 ps
   eco2: 187 cells new or resized (178 new), 370 nets to route again

Its route: 411, 103, 101, 9, 0 markers, 1,619 s; the stage 1,720 s. The
worst path of the extracted first round, u_soft_port.owner_group[1] to the
skid port's clock-gate enable (u_soft_port.u_skid_gate.u_icg/ENA, -70.0 ps),
read +6.3 ps on the estimate after the second round's setup repair and
-70.7 ps once routed.

Final (flow/final.tcl, extracted)
=================================

.. code-block:: text

   xtp_top 9_final, mode func
   ss setup: WNS -70.7 ps, TNS -70.7 ps
   ss hold: WNS 2.6 ps, TNS 0.0 ps
   ff setup: WNS 165.7 ps, TNS 0.0 ps
   ff hold: WNS 3.8 ps, TNS 0.0 ps
   worst setup paths at ss:
        -70.7 ps   13 cells  u_soft_port.owner_group[1]$_SDFFE_PN0P_/QN -> u_soft_port.u_skid_gate.u_icg/ENA
         12.6 ps    9 cells  rb_ready -> u_rebuild.out_select[0].empty_select_q$_DFF_P_/D
         13.2 ps    5 cells  sx_llr_data[123] -> u_soft_port.port_data_q[123]$_DFF_P_/D
   xtp_top 9_final, mode shift
   ss setup: WNS 734.6 ps, TNS 0.0 ps
   ss hold: WNS 10.3 ps, TNS 0.0 ps

The syn_zero paths of run top-route9 (-189.8 ps) no longer appear among the
worst ten. One endpoint misses setup.

Wall time per stage (s): floorplan 9.7, pdn 167.2, scan 10.1, place 121.4,
repair 24.5, cts 278.2, grt 156.3, route 2,816.8, eco 2,113.5 (third
attempt), eco2 1,719.6 (second attempt), final 10.2. The stopped attempts took
about 4 min (eco, EST-0104), 7 min (eco, GRT-0703) and 40 s (eco2, EST-0104);
two trees and global routes before this commit's form took about 8 min each.

Sign-off
========

``signoff run signoff/xtp_top.toml -j 8`` on the final database, every check:

.. code-block:: text

   SIGNOFF OPEN xtp_top (not signed off): 27 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, faults
   setup/func/SS | -0.07067 ns (at least 0), u_soft_port.owner_group[1]$_SDFFE_PN0P_/QN to u_soft_port.u_skid_gate.u_icg/ENA; 3 of 17215 endpoints miss, by 0.07193 ns in all
   port_skew/func/SS/clk | 0.073416 ns (at most 0.05), u_rebuild.checked_q[1]$_SDFF_PN0_/CLK at 0.5374, mean 0.464; 17 of 3367 port registers over
   port_skew/func/TT/clk | 0.057549 ns (at most 0.05), u_rebuild.checked_q[1]$_SDFF_PN0_/CLK at 0.4062, mean 0.3486; 5 of 3367 port registers over
   slew/func/TT (clocks) | 84.796 ps (at most 60), u_soft_port.skid_data_q[521]$_DFF_P_/CLK; 21 of 7576 pins over
   slew/func/SS (electrical) | 37 pins over; worst wire9174/A 0.4809 ns (at most 0.32), wire9223/A 0.408 ns (at most 0.32)
   slew/func/TT and FF (electrical) | 6 pins over each; worst wire9174/A 0.467 ns and 0.4608 ns
   drop/VDD | 0.85186 % (at most 2), 5.96 mV at _34910_ (370.008, 108.27)
   drop/VSS | 1.3754 % (at most 2), 9.63 mV at delaybuf_18_clk (202.446, 113.94)
   drc, lvs, routing (0 violations, 0 shorts, 0 opens), hold in every mode and corner, power (282.7 mW), gatesim, bench, coverage, mutants: pass

Against run top-route9: setup -70.7 ps on 3 endpoints (from -189.8 ps on 5,
578.3 ps in all); port skew 73.4 / 57.5 ps at SS / TT and met at FF (from
84.7 / 97.7 / 109.3 ps); clock-pin slew 84.8 ps on 21 pins (from 68.7 ps on
2: worse; the split leaves were not the ones that miss, and this was not
analysed further); signal slew 37 pins at SS (from 18: worse; the ECO rounds'
repair now sees estimated wires for the nets it changes, but nets that no
repair touched keep their routed slew and were not all mended); IR 0.852% /
1.375% (from 0.742% / 0.984%).

Own checks, run by their Makefile recipes on these databases (the make
targets themselves were not used, see below): scan-shift PASS (60 chains,
14,508 flops), four-state PASS, flat-timing FAIL (setup -70.7 ps in func at
SS, the same path; hold +3.8 ps at FF in func and shift, and every other
session passes), targets PASS (slice utilization 54.1% as placed, rebuild
buffer to u_slice3 8.02 um, IR 1.43% VDD and 2.07% VSS at 1.25 times), make
handoff PASS. Each damaged case failed as it must.

A slip while these ran: the own checks were first started as
``make NUM_THREADS=4 scan-shift four-state flat-timing``, and since a stage's
stamp names its thread count, make began to rebuild the slice from synthesis
and had reached its placement when it was stopped. The slice's synthesis to
placement were then rebuilt at NUM_THREADS=8 from the same files (their
stamps came back under their earlier names), and the later stamps were
touched in their order so that make does not rebuild what was built from
them; the slice's clock tree to GDS and every view that the top and the
sign-off read were not touched.
