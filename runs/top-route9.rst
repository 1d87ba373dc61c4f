====================================================================
xtp_top: clock gates balanced, channels kept for M5 and M7 crossings
====================================================================

Run top-route9 is make's build of the top (``make top NUM_THREADS=8``) from
commit e168d93, in a checkout whose build folder was empty at the start, on
the slice of run slice-route5 (built the same way, just before). Every stage
of both levels ran from the committed files: synthesis, the slice's views,
then floorplan to GDS.

The changes
===========

They were judged on trials in sessions of their own, in a scratch build
folder, on this commit's placement with the slice's views written from its
global-route database (the final views did not exist yet); the trial scripts
are not in the repository.

Clock gates (flow/cts_xtp_top.tcl). The tree builder takes each of the top's
23 clock gates for a sink. On the first trial of run top-route8's tree on this
placement the gates of u_soft_launch2 and u_soft_launch3, in the north strip,
hung on a leaf in the south part 190 um away, with 475 to 515 ps of slew at
their clock pins and 246 ps through each gate; their registers were 183 ps
and 165 ps after the ungated registers' mean, and the registers behind the
hard ports' and the tracker's gates 73 to 120 ps before it. The tree's stage
now measures each gate's registers against the ungated mean at SS. A gate
whose driver stands more than 40 um away, or whose registers are late, moves
to the ungated clock buffer within 160 um whose output best suits its subtree
(early rather than late: only delay can be added), through a repeater beside
the gate when that buffer is more than 40 um away; early gates then get delay
buffers (BUFx4, 24 ps each) ahead of their clock pin. A first form that put
the repeaters in by insert_buffer stopped the next insert_buffer with EST-0104;
they are now placed by odb and legalized. A second form that searched only
80 um without repeaters left u_soft_launch3 at +80 ps. CTS with
-balance_levels gave the same tree as without.

Channels (flow/global_route_xtp_top.tcl, sourced by flow/global_route.tcl
where a level has one). The channels between slices hold no cell and no slice
pin, and their M2 and M3 get no capacity, so that the nets that cross the row
there take M5 and M7. On the trial's tree: with 90% of M2 and M3 taken, the
crossings of 187 um stayed on M3 and global route read -143.2 ps; with all of
it taken, -59.0 ps. Both left 320 overflowed edges on one net that crosses the
middle of u_slice1 between two repair buffers (wire9389 in the strip, wire9390
in the south part); with 50 congestion iterations in place of 10 the overflow
was 0. The top's script sets the iteration count of the shared call.

ECO. The first round's hold buffers keep 20 ps of setup slack (in run
top-route8 two delay cells on hs0_member[2] cost 262 and 289 ps once routed).
A second round, flow/eco2_xtp_top.tcl, is a stage of its own: it extracts the
first round's routed database, mends slew, setup (flavour and sizing) and hold
(plain buffers, at most 2% of the cells) on those parasitics, and routes what
it changed in a session of its own. It was tried once on the slice's routed
ECO database with a hold margin of 25 ps to force work: the hold repair put in
1,682 buffers (5% of the cells) while its summary line counted 4, hold fell
from +6.4 ps to +0.7 ps, setup rose from 30.4 to 43.7 ps, and the route
(3,211 nets) stopped once on DRT-1231 at u_syndrome.data1_q[53]/SE, mirrored
that flop and finished in 61 minutes. The share was then set to 2%.

Placement, tree and global route
================================

::

   floorplan: outline 413.856 x 318.330 um, as in run top-route8
   place:     30,705 cells, worst slack max +6.7 ps (placement parasitics)
   cts:       8 clock gates moved to an earlier tap, all 8 through a repeater
              (the 6 rebuild gates and the soft launch gates of slices 2 and 3)
              registers behind each gate against the ungated mean of 524.2 ps:
              hard ports, tracker, soft launch and soft port gates 515 to 540 ps,
              rebuild read gates 524 and 526 ps, rebuild output and FIFO gates
              562 to 588 ps (still late)
              top registers at 532.5 ps mean; north branch 541.9 ps, slices 291.5 ps
              (+254.0 ps inside)
              after the repairs: worst slack max -21.2 ps, min -55.7 ps
              (run top-route8: -44.1 ps, -106.5 ps)
   grt:       global_route -congestion_iterations 50, channels' M2 and M3 at 1.0
              overflow 0, wire length 487,297 um
              worst slack max -22.6 ps, min -54.6 ps, TNS -48.7 ps
              (run top-route8: -115.4 ps, -104.0 ps)

The worst paths at global route (func, SS, global-route parasitics; a session
of its own on a copy of 7_grt.odb)::

   u_soft_port.u_skid_gate.u_icg/ENA                  -22.6 ps
   sx_llr_ready (output)                              -12.4 ps
   scan_out[42] (output)                               -8.9 ps
   rb_valid$_SDFFE_PN0P_/D                             -3.2 ps
   u_soft_launch3.syn_zero_q$_DFF_P_/D                 -1.7 ps

Of the 1,785 nets with a half-perimeter of 80 um or more, 662 have more than
half of their guides on M2 or M3 (all horizontal nets of the north strip and
the south part, and crossings of the row in the margins beside the outer
slices, which keep their M3).

Detailed route
==============

From build/xtp_top/8_route.log: markers after each iteration 9,931, 1,425,
1,176, 69, 18, 18, 6, 6, 1, 1, 1, 1, 1, 1, 2, 1, 0; 0 markers in 54 minutes
(stage detailed_route: 3,239.9 s), peak memory 23.8 GB. Run top-route8's took
1 h 44 min.

Extracted, before the ECO (a session of its own on 8_route.odb and its
parasitics)::

   setup -138.4 ps: u_soft_launch3.syn_zero_q (and the other three slices'),
                    u_soft_port.u_skid_gate.u_icg/ENA -82.4 ps,
                    u_soft_port.owner_valid -66.1 ps; TNS -658.0 ps
   hold   -94.7 ps: u_rebuild.fifo1_q[63]/SI (a scan hop), then -48.6 ps and less

Routed ECO, first round
=======================

From build/xtp_top/8_eco.log::

   eco routed: setup -138.4 ps, hold -94.7 ps
   eco: 30 cells moved to the faster flavour
   [INFO RSZ-0038] Inserted 45 buffers in 94 nets.
   eco after the slew repair: setup 1.4 ps, hold -94.7 ps
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   eco after the setup repair: setup 10.3 ps, hold -94.7 ps
   [INFO RSZ-0046] Found 1180 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 413 hold buffers.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   eco after hold repair: setup 10.3 ps, hold -13.7 ps
   eco: 970 cells new or resized, 1893 nets to route again

Its route took three sessions: the first stopped on DRT-1231 at
u_soft_port.port_data_q[123]/SE in its first iteration, the second at
u_rebuild.fifo0_q[6]/SI in its third; each named flop was mirrored (MY to R0,
R0 to MY) and the next session started again from the ECO's database. The
third session ended with 0 markers (1,576, 211, 180, 0; 2,108 s). The stage
took 4,626 s, of which about 40 minutes went to the two stopped sessions.

Routed ECO, second round
========================

From build/xtp_top/8_eco2.log, on the first round's routed database and its
extracted parasitics::

   eco2 routed, extracted: setup -203.7 ps, hold -7.4 ps
      u_soft_launch3.syn_zero_q -203.7 ps, u_soft_launch2 -181.2 ps,
      u_soft_launch0 -128.8 ps; hold u_hard_port1.entry1_data_q[13] -7.4 ps
   eco2: 38 slew and 0 capacitance misses
   eco2: 18 cells moved to the faster flavour
   [INFO RSZ-0038] Inserted 33 buffers in 70 nets.
   eco2 after the slew repair: setup 3.6 ps, hold -7.4 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco2 after the hold repair: setup 3.6 ps, hold 6.0 ps
   eco2: 53 cells new or resized (34 new), 57 nets to route again

Its route ended with 0 markers in one session (863, 93, 93, 8, 8, 0), which
still took 2,230 s: each iteration of the router walks the whole die. So the
first round's own figure for setup (+10.3 ps) was 214 ps better than its
routed result, as in run top-route8 (-39.1 ps against -186.0 ps); its hold
figure (-13.7 ps) was 6.3 ps worse than its routed result.

The syn_zero path, read on the first round's routed database (a session of
its own)::

   u_tracker.in_sector0_q/CLK at 542.6 ps
   12 cells of the tracker's logic                        to 1,072.0 ps
   place7164, place7163, wire9240                         to 1,141.6 ps
   wire14021 (BUFx2, 39.9 fF, slew 165.6 ps)              to 1,183.0 ps
   place7162 (BUFx6f, 36.6 fF)                   313.0 ps to 1,496.0 ps
   wire9235 (BUFx16f)                                     to 1,560.3 ps
   u_soft_launch3.syn_zero_q/D at 1,598.1 ps; its clock at 450.1 ps

The path is the tracker's decision in the south part (about 530 ps of logic)
and a wire of about 190 um across the row to the launch register in the north
strip, whose clock pin is 92 ps earlier than the tracker's. The slew repairs
of both rounds buffer it on estimated wires and miss by 200 ps once routed.

Final
=====

.. image:: xtp_top_route9.png
   :width: 320

flow/report.tcl on the final database and its extracted parasitics::

   xtp_top 9_final, mode func
   ss setup: WNS -189.8 ps, TNS -578.3 ps
   ss hold: WNS 10.1 ps, TNS 0.0 ps
   ff setup: WNS 165.4 ps, TNS 0.0 ps
   ff hold: WNS 6.3 ps, TNS 0.0 ps
   worst setup paths at ss:
       -189.8 ps   19 cells  u_tracker.in_sector0_q$_SDFFE_PN0P_/QN -> u_soft_launch3.syn_zero_q$_DFF_P_/D
       -166.9 ps   19 cells  u_tracker.in_sector0_q$_SDFFE_PN0P_/QN -> u_soft_launch2.syn_zero_q$_DFF_P_/D
       -118.6 ps   18 cells  u_tracker.in_sector0_q$_SDFFE_PN0P_/QN -> u_soft_launch0.syn_zero_q$_DFF_P_/D
        -95.6 ps   18 cells  u_tracker.in_sector0_q$_SDFFE_PN0P_/QN -> u_soft_launch1.syn_zero_q$_DFF_P_/D
         -7.4 ps   15 cells  u_soft_port.owner_group[0]$_SDFFE_PN0P_/QN -> u_soft_port.u_skid_gate.u_icg/ENA
          9.5 ps    4 cells  u_slice0/scan_out[2] -> scan_out[2]
   cells          38078
   flops           7576

   xtp_top 9_final, mode shift
   ss setup: WNS 765.9 ps, ss hold: WNS 15.7 ps, ff hold: WNS 6.3 ps

Utilization 57.8% of the core by every instance but fill; LVT 31.0%, RVT
69.0%, SLVT 0%. 38,078 cells against 45,225 in run top-route8.

Wall time of the top at NUM_THREADS = 8, from the stage logs: floorplan 9 s,
grid 180 s, scan 10 s, place 148 s and its repair 25 s, tree 229 s, global
route 88 s (floorplan to global route 12 minutes), detailed route 3,245 s,
extraction and the ECO's first round 4,626 s, its second round 2,315 s, final,
extraction, GDS and reports about 3 minutes: 3 h 6 min from floorplan to the
reports. The slice (run slice-route5) took 44 minutes before it, from its
global route.

Sign-off
========

``signoff run signoff/xtp_top.toml -j 8``, every check (drc, bench, coverage
and mutants included), on this layout; 35 minutes::

   SIGNOFF FAIL xtp_top (not signed off): 27 passed; failed: slack;
   open: clocks, electrical, record
   fail setup/func/SS: -0.18981 ns, u_tracker.in_sector0_q to u_soft_launch3.syn_zero_q;
        5 of 17215 endpoints miss, by 0.5783 ns in all
   fail pending/hold/*: nothing fails under the pending row: remove the row
   fail pending/output_setup/func/SS: nothing fails under the pending row: remove the row
   open port_skew/func/SS/clk: 84.7 ps, u_rebuild.arrive_select[0].issue_macro_q at 570 ps,
        mean 485.2 ps; 82 of 3370 port registers over (TT 97.7 ps, FF 109.3 ps, 145 over)
   open slew/func/TT (clock): 68.7 ps, u_soft_port.port_data_q[936]/CLK; 2 of 7576 pins
   open slew/func/SS: 18 pins over; worst wire9355/A 414.1 ps, wire9186/A 394.0 ps (TT, FF: 4 pins)
   open record: runs/signoff.csv has no row for xtp_top
   pass: hold at SS, TT and FF in both modes (+6.3 ps at FF), output setup, routing
        (0 opens, 0 shorts, 0 violations), drc (258 rules on 269 of 1,344 windows,
        sign-off's draw), lvs, ir (VDD 0.742%, 5.20 mV at place7179 (370.1, 87.8);
        VSS 0.984%, 6.89 mV at place7431 (412.1, 90.2); at most 2%), power 282.5 mW,
        gatesim, bench, coverage (100% lines and branches), mutants (30 of 30,
        20 of 20), equiv, crossings, sdc, constrained, exceptions, goals, levels

The hold and output-setup rows were removed from signoff/pending, and the others carry this
run's figures. ``signoff run --only slack,electrical`` on the same layout with
the new rows (its own out folder) read the setup and slew misses under their
rows.

Own checks and hand-off on the final databases of this run and run
slice-route5::

   make scan-shift    PASS: xtp_top 60 chains, 14,508 flops (55 x1, 173 x28, 174 x12,
                      395 x3, 396 x16); xtp_slice 10 chains, 1,733 flops; both damaged
                      cases fail as they should
   make four-state    PASS on the RTL and on the final netlists; the damaged case fails
   make flat-timing   FAIL: func SS setup -189.8 ps (the syn_zero paths), func FF and
                      shift FF hold -6.0 ps (u_soft_launch1.beat_q[0] to
                      u_slice1/soft_beat_q[0]); shift SS passes
   make targets       FAIL: slice final utilization 55.4% (51 to 55%), channel from
                      u_rebuild.u_buffer0 to u_slice3 28.18 um (12 um); IR of both levels
                      at 1.25 times 1.29% VDD and 1.58% VSS (pass); aspect ratios,
                      slice channels and SLVT shares pass
   make handoff       PASS: both levels' views written and read back (func SS setup
                      -189.8 ps, FF hold +6.3 ps on the top's own views)
   make ir-maps       doc/ir_xtp_top_VDD.png, doc/ir_xtp_top_VSS.png and the slice's

What it decided
===============

- Balancing the clock gates' registers at the tree took the top's hold from
  -51.6 ps (run top-route8) to +6.3 ps at FF at sign-off, with 448 hold
  buffers in the first routed round and 1 in the second (3,830 in run
  top-route8), and port skew at SS from 114.5 ps to 84.7 ps. The rebuild
  unit's gates stay 38 to 64 ps late: their subtrees are long, and no earlier
  tap lies near them; they set the port skew now.
- Taking M2 and M3 out of the channels took global-route setup from -115.4 ps
  to -22.6 ps and the detailed route from 1 h 44 min to 54 minutes.
- The second routed round works: it read the first round's routed result
  (setup -203.7 ps, hold -7.4 ps), met hold, and routed 57 nets with 0
  markers. Its slew repair on estimated wires, like the first round's, did
  not mend the syn_zero paths (-189.8 ps once routed).
- The remaining setup miss is the tracker's decision to the soft launch
  registers across the row: about 530 ps of logic and 190 um of wire in one
  cycle, with the launch registers' clock 92 ps before the tracker's. Its
  cure lies in the RTL (register the decision near the tracker and send it a
  cycle later, within the extrinsic latency of 8 cycles) or in useful skew at
  the soft launch registers; neither was tried here.
- A leaf of the soft port's gated tree spans 167 um of the north strip with
  11 sinks (clknet_leaf_35_u_soft_port.port_clk), which gives the two clock
  pins over 60 ps at TT; the tree's clustering of the strip's gated subtrees
  needs a smaller diameter.
- DRT-1231 stopped two of the first round's three route sessions (SE and SI
  pins of scan flops), and each retry starts again from the ECO's database:
  40 minutes lost.
