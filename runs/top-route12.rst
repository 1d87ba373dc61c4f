======================================================================
Run top-route12: the rebuild's drain hold, port hold margin, scan ends
======================================================================

Run top-route12 is ``make top`` in the work folder with an empty build folder
at NUM_THREADS = 8, then ``make signoff-top`` and the own checks. The slice
was built first by ``make slice`` from the same files as release run
release1's slice (commit 69dfddd), and ``signoff run signoff/xtp_slice.toml``
on it ended SIGNOFF PASS (29 passed). The top's stages ran at these commits,
each carried on from the stages that make's content stamps kept:

- synthesis at 06fcc6f (the RTL change below);
- floorplan to placement at f4389fd and 3f2e32f (the routed rounds' port hold
  margin, which no stage before the routed ECO reads);
- tree and everything after it at 0080421 (the tree's port-register list).

What changed
============

RTL. A drain of the rebuild unit holds its word 0 for one cycle when a request
of the fill issued one or three cycles before would write macro 0 on one of
its even words (Specification, Rebuild). Two groups of one failed member each,
the second's data sector starting 259 or 261 cycles after the first's, made
rb_valid fall for one cycle inside a sector with rb_ready high. The bench's
+test=hard has both cases; before the change it failed with "rb_valid low
inside a rebuilt sector that rb_ready never held, after word 1", after it all
eleven runs pass, and ``signoff run --only lock,design,bench,mutants,coverage``
passes (mutants 30 of 30 and 20 of 20).

Hold margin of the budgeted inputs (flow/trim_hold.tcl). Release run release1
failed hold by 23.6 ps at SS on the soft exchange port's inputs, where the
flow's final report read +13.7 ps. The 2,176 clock pins of the registers
behind the clk-budgeted inputs now take 40 ps more hold uncertainty in both
routed rounds, before the trimming and the hold repairs, and the second
round's hold repair runs below its 5 ps margin.

Port registers (flow/cts_xtp_top.tcl). The clk scan chains' first and last
flops now count as port registers: release1's worst port register at
sign-off, u_rebuild.arrive_select[0].issue_macro_q, is the last flop of chain
57. 3,368 port registers at the tree's stage.

Stages
======

Stage wall times (stage_time lines): floorplan 8.6 s, grid 194.5 s, scan
11.0 s, placement 128.8 s and its repair 24.8 s, tree 357.2 s, global route
135.4 s, detailed route 3,301.8 s, first routed ECO round 4,845.6 s (two
route sessions after DRT-1231 at u_hard_port1.entry0_data_q[112]/SE), second
round 2,504.6 s (two route sessions after DRT-1231 at
u_soft_port.skid_data_q[891]/SE), final 10.8 s.

Tree::

   clock: 7516 ungated registers at 503.0 ps mean (583.4 ps in release1)
   clock: 3368 port registers, 485.5 / 515.1 / 579.9 ps min / mean / max
   clock: 9 late port registers moved to earlier buffers
   clock: 15 late port registers in 1 groups, on a trunk and branches of 5 repeaters from the port
   clock: port registers now 491.2 / 520.7 / 562.7 ps min / mean / max
   tree stage end: setup -0.3 ps, hold -75.4 ps
   global route: overflow 0, setup -8.9 ps, TNS -68.7 ps, hold -59.3 ps (release1: -26.1 ps, -2,101.8 ps, -76.2 ps)

Route: 9,685 markers after the first iteration, 1 left at the end (M2
spacing between VSS and clk_regs at 250.03, 58.33 um).

Routed ECO rounds::

   eco routed: setup -17.8 ps, hold -57.6 ps
   eco: 843 cells moved to the faster flavour: setup 0.1 ps
   hold: 2176 clock pins of registers behind 1579 budgeted inputs with 40 ps of hold margin more
   trim: 0 hold buffers taken out
   eco after the setup repair: setup 30.1 ps; after the hold repair: setup 22.0 ps, hold -20.0 ps
   eco: 3429 cells new or resized, 6719 nets to route again
   eco func after the ECO: setup 2.6 ps, hold -16.3 ps
   eco2 routed, extracted: setup -6.0 ps, hold 8.8 ps; 10 slew misses; 4 clock pins over 66 ps
   eco2: 385 cells moved to the faster flavour: setup 0.0 ps
   eco2 after the margin and trim (0 buffers): setup 30.0 ps, hold -25.5 ps
   eco2 after the hold repair: setup 19.0 ps, hold -19.6 ps
   eco2: 569 cells new or resized (166 new), 576 nets to route again
   eco2: route 482, 104, 106 ... 1 marker (the same M2 spacing as after the route)
   final report (flow/report.tcl): SS setup -12.4 ps (TNS -299.5 ps), SS hold +8.1 ps, FF hold +9.0 ps

The setup figures after the port hold margin read 30 ps better than before it
(0.1 to 30.1 ps in the first round, 0.0 to 30.0 ps in the second) with no
cell changed. A clock uncertainty set on a pin replaces the clock's for both
checks, so the 2,176 pins that took 48 ps for hold had none for setup: on the
top's floorplan database the setup slack of sx_llr_data[99] into
u_soft_port.port_data_q[99] rose by exactly 30.0 ps when port_hold_margin ran.
The rounds' setup repairs therefore did not run (30 ps over their margins),
and their hold repairs kept setup margins that were 30 ps short on those
registers. The slices' clock pins take their hold margin the same way in the
tree's stage and both rounds. The fix, the clock's setup uncertainty set on
the same pins, is commit 6987325 and was not run here.

Sign-off
========

``signoff run signoff/xtp_top.toml -j 8`` (every check), run by hand on the
build, since make top stopped on its floorplan check (below)::

   SIGNOFF FAIL xtp_top (not signed off): 27 passed; failed: slack, clocks; open: electrical, record
   setup/func/SS -15.8 ps, 389 of 17,219 endpoints, -1,051 ps in all; sx_llr_data[854] to u_soft_port.port_data_q[854]
       (TT +96.1 ps, FF +151.0 ps; +2.8 ps at SS in release1)
   hold: met, +8.1 ps at SS, +11.0 ps at TT, +9.0 ps at FF (-23.6 ps at SS in release1)
   port_skew/func/SS/clk 29.8 ps against 50 ps, 0 of 3,368 port registers over (74.5 ps in release1)
   clock slew at TT: 70.4 ps against 60 ps, 4 of 7,578 pins, u_soft_port.llr_select[0].skid_select_q/CLK
   slew/func/SS: 10 pins over 320 ps, _32177_/Y 352.1 ps, _32202_/Y 344.6 ps
   ir: VDD 0.798% (5.59 mV at hold10654), VSS 0.957% (6.70 mV at clkbuf_slices_0), at most 2%
   drc pass, lvs pass, routing pass, gatesim, equiv, mutants, coverage, bench pass; power 283.4 mW
   43,420 cells placed, cell area 6,065.6 um2, wire length 430,230 um

The worst setup path carries four hold buffers (hold20304, hold16713,
hold10559 an HB4xp67, hold16714) of 207 ps on a 2 um input, put in by the
routed rounds' hold repairs against the 30 ps setup error described above.

Own checks
==========

``bash tests/ci.sh scan-shift four-state flat-timing targets`` (targets again
after the sign-off run, whose report it reads):

- scan-shift: PASS; four-state: PASS.
- flat-timing: FAIL. func at SS: setup -25.4 ps (-8,227.8 ps in all, the same
  soft exchange inputs), hold +8.1 ps; func at FF hold +6.4 ps; shift mode met.
- targets: PASS. IR at 1.25 times virus power of both levels: VDD 0.37% +
  1.00% = 1.36%, VSS 0.35% + 1.20% = 1.54%, against 3%; SLVT 0% of 43,414
  cells; clk port registers -15.5 to +29.8 ps from the mean at SS.

make top's floorplan check failed: 'u_soft_launch0.refuse_q$_DFF_P_ drives 0
pins of u_slice0'. With the RTL change the scan stage's chains shifted, and
that launch register became the last flop of chain 44; its output also goes
to scan_out[44], and the placement's repair put a buffer and an inverter
(place7887, _21579_) before the slice pin. make top stops there after the
GDS and the reports, so make signoff would not reach the top's sign-off.

Slice
=====

The slice's routed ECO stopped on DRT-1231 at u_syndrome.data1_q[53]/SE, and
the shared ECO's retry in the same session routed the whole slice again from
its guides: 4,441 markers after its first iteration, 87 after its last (82
M2 spacing between clock nets and the rails, 3 end-of-line keep-out, 2
shorts). Sign-off's drc, lvs and routing checks passed on that slice. The
slice's ECO with each route call in a session of its own and the failing
cell mirrored (flow/eco_xtp_slice.tcl, commit dc29d4d), run by
hand on a copy of the same routed slice at 4 threads, met the same DRT-1231,
mirrored the cell and routed in a second session to 0 markers (2,049 s),
with the same timing (setup +34.9 ps, hold +3.0 ps in func). It was not used
for this run's top.

Picture: runs/xtp_top_route12.png (flow/report.tcl, the final database).
