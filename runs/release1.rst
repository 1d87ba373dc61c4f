=====================================================================
Release run release1: make signoff from a clean checkout, carried on
=====================================================================

Run release1 is ``make signoff`` (``bash tests/ci.sh signoff-slice
signoff-top scan-shift four-state flat-timing targets``) in a clean clone of
the repository with an empty build folder, NUM_THREADS = 8. It was carried on
in pieces in one session, each from the stages already built, as make's
content stamps allowed. Its log lines, in order:

- 20:13, commit 642cb65, empty build folder: stopped by the end of the
  previous session in the slice's detailed route. Carried on at 20:40 at
  commit 07db2da (documents only after 642cb65; the slice's stages through
  global route were kept by their stamps).
- signoff-slice: PASS in 2,632 s (slice build from its detailed route on, and
  ``signoff run signoff/xtp_slice.toml``): SIGNOFF PASS xtp_slice, 28 passed.
- The top's stages of commit 07db2da were stopped at placement at 21:32,
  since commit 869e0ff changed the top's flow; the list was carried on at
  21:35 with the rest of make signoff's targets, and again at 21:40 at commit
  e6fab59 (the routed rounds' hold-buffer trimming), from the top's grid
  stage (floorplan kept by its stamp).
- The top's first detailed route was killed by the kernel for memory at
  22:52 in its sixth stubborn-tiles iteration at 9 markers: a second top run
  of the same commit in the work folder was in its routed ECO's route session
  at the same time, each about 22 GB of 47 GB. signoff-top failed on that
  (4,581 s); tests/ci.sh went on, and make scan-shift built the top again from
  its detailed route. signoff-top and targets were run again at 01:19 once
  the list had ended.

Stage wall times of the top (stage_time lines of the logs, NUM_THREADS = 8;
the route ran beside the other top run for its first 20 minutes): floorplan
9.8 s, grid 220.5 s, scan 15.0 s, placement 155.4 s and its repair 33.4 s,
tree 593.3 s, global route 162.4 s, detailed route 3,125.3 s, first routed
ECO round 2,204.7 s (its route 2,029.5 s, one session, no DRT-1231), second
round 2,405.7 s (its route 2,306.3 s for 314 nets), final 13.3 s. The slice
(from the release's own logs): floorplan 9.0 s, scan 14.6 s, placement
43.6 s, tree 52.8 s, global route 35.6 s, detailed route 849.5 s, ECO
1,173.3 s, final 10.2 s. Sign-off of the top with every check, -j 8: about 50
minutes (drc 2,100 s).

What the flow changes of commits 869e0ff and e6fab59 did
=========================================================

Slice views (flow/timing_view.tcl). Written before anything times the slice in
the session, the SS view's output arcs fall by up to 37.0 ps (15.6 ps on
average over its tables); setup and hold constraints and the clock tree paths
are unchanged. Flat timing's hold miss from the slices' outputs of run
top-route11 (-10.8 ps into sx_ext_data[742]) is gone.

Tree (flow/cts_xtp_top.tcl, late port branch)::

   clock: 7514 ungated registers at 583.4 ps mean (507.0 ps in run top-route11)
   clock: 39 late port registers in 6 groups, on a trunk and branches of 17 repeaters from the port
   clock: port registers now 562.5 / 583.3 / 603.2 ps min / mean / max
   tree stage end: setup +1.6 ps, hold -82.6 ps (4,717 hold buffers in the tree's hold repair)
   global route: overflow 0, setup -26.1 ps, TNS -2,101.8 ps, hold -76.2 ps

The tree came out 76 ps later than run top-route11's on the same flow code up
to the port branch; the builder's delay chain ahead of the register tree grew
(20 delay buffers against 18 in a trial). The cause was not found. The same
commit's tree in the work folder gave a different result (global route -40.6 ps,
TNS -19,162.9 ps, 12 late port registers in one group) from the same stamps, so
the tree's stage did not repeat exactly here.

Route: 9,743, 1,438, 1,072, 54, 9, 9, 0 markers.

Routed ECO rounds::

   eco routed: setup -26.4 ps, hold -73.4 ps
   eco: 604 cells moved to the faster flavour: setup 0.0 ps
   trim: 142 hold buffers taken out on 142 endpoints within the setup margin: setup 0.5 ps
   eco after the setup repair: setup 10.1 ps; after hold repair: hold 10.0 ps
   eco: 832 cells new or resized, 1725 nets to route again; route 613, 181, 170, 1, 1, 0 markers
   eco func after the ECO: setup 0.3 ps, hold -16.4 ps
   eco2 routed, extracted: setup 9.8 ps, hold 6.0 ps; 3 slew misses; 0 clock pins over 66 ps
   trim: 6 hold buffers taken out; eco2 after the setup repair: setup 15.0 ps, hold 0.4 ps
   eco2: 152 cells new or resized (8 new), 314 nets routed again; route 468, 98, 96, 26, 26, 0 markers
   final report (flow/report.tcl): SS setup +14.4 ps, SS hold +13.7 ps, FF hold -0.5 ps

The second round's hold repair runs only when its hold figure is below 0, so
its +0.4 ps left the 5 ps margin unused.

Sign-off
========

``signoff run signoff/xtp_top.toml -j 8`` (every check)::

   SIGNOFF FAIL xtp_top (not signed off): 26 passed; failed: slack, clocks; open: electrical, record
   setup/func/SS +2.8 ps (was -1.7 ps in run top-route11): the pending row is removed
   hold/func/SS -23.6 ps, 180 of 17,209 endpoints; TT -22.1 ps; FF -22.5 ps, 254 endpoints;
       the same in shift; sx_llr_data[99] to u_soft_port.port_data_q[99]
   port_skew/func/SS/clk 74.5 ps, u_rebuild.arrive_select[0].issue_macro_q at 610.5 ps, mean 536.1 ps;
       4 of 3,367 over; TT 63.9 ps, FF 58.0 ps
   clock slew: met (the pending row is removed)
   slew/func/SS: 3 pins over, _32128_/Y 339.2 ps, _33001_/Y 334.8 ps
   ir: VDD 0.839% (5.88 mV at cross_18), VSS 1.322% (9.25 mV at delaybuf_6_clk), at most 2%
   drc pass (0 violations), lvs pass, routing 0 markers; power 283.3 mW; 38,894 cells,
   cell area 5,716.2 um2; wire length 425,089 um

The hold miss is the trimming's: on the soft exchange port's inputs the flow's
hold figure and sign-off's differ by about 25 to 37 ps (the flow read +13.7 ps
at SS on the final database, sign-off -23.6 ps), as its setup figure differed
by about 10 ps in run top-route11. Both take the input budget from a
reference register at the port registers' mean, and that register and its
arrival differ between the flow's sessions and sign-off's. The trimming kept
15 ps of the flow's hold slack, which was not enough.

Own checks
==========

- scan-shift: PASS; four-state: PASS.
- flat-timing: FAIL. func at SS: setup +2.1 ps, hold -11.9 ps (sx_llr_data[99]
  to u_soft_port.port_data_q[99]); func at FF hold -9.8 ps; shift hold -1.0 ps
  (SS) and -2.1 ps (FF).
- targets: PASS, IR at 1.25 times virus power of both levels: VDD 0.37% +
  1.05% = 1.42%, VSS 0.35% + 1.65% = 2.00%, against 3%.

make handoff and the IR maps were not run on this run's databases; doc/ir.rst
and the hand-off figures are still run top-route11's.

Picture: runs/xtp_top_release1.png (flow/report.tcl, the final database).
