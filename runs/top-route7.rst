=====================================================
xtp_top routed ECO with a setup repair: 226 markers
=====================================================

Run top-route7 is make's build of the top of commit ebb04e4 at NUM_THREADS = 8,
on the slice of run slice-route4. Commit ebb04e4 changes only the top's ECO
stage, so make took the route of run top-route6 (0 markers, runs/top-route6.rst)
and ran the ECO, final, GDS and report stages again.

The change
==========

Run top-route6's ECO left setup at -13.3 ps after its flavour swap. Its failing
endpoints, read in a session of their own on the routed database and its
extracted parasitics (func, SS)::

   u_soft_launch3.syn_zero_q$_DFF_P_/D     -13.3 ps
   u_soft_launch2.syn_zero_q$_DFF_P_/D      -7.7 ps
   u_soft_launch0.llr_q[137]$_DFF_P_/SI     -0.9 ps   (scan hop from scan_in[42])

The first two are fed by the tracker (u_tracker.in_sector0_q) across the die
through a chain of buffers on long wires (91 ps and 117 ps in two of them).
In the same session, ``repair_timing -setup -setup_margin 10`` with the moves
unbuffer, sizeup, swap and buffer resized 64 cells (20 to a larger size, 44 to
LVT) and read +5.7 ps. flow/eco_xtp_top.tcl runs the shared ECO with that
repair after its slew repair, so that the ECO's one route takes the changes of
the setup and the hold repair together.

The same session rebuilt top-route6's legalized ECO placement: the new hold
buffer hold14722 stood against the east edge of u_soft_port.skid_data_q[123],
whose SE pin stopped top-route6's ECO route with DRT-1231. So flow/eco_xtp_top.tcl
also keeps one free site on each side of every cell that the ECO adds while it
legalizes them. flow/eco.tcl, which the slice shares, is unchanged.

ECO
===

From build/xtp_top/8_eco.log::

   eco routed: setup -65.1 ps, hold -89.2 ps
   eco after the flavour swap: setup -13.3 ps, hold -89.2 ps
   [INFO RSZ-0038] Inserted 17 buffers in 64 nets.
   eco after the slew repair: setup -13.3 ps, hold -89.2 ps
   [INFO RSZ-0051] Resized 64 instances: 20 up, 0 up match, 0 down, 44 VT
   eco after the setup repair: setup 5.7 ps, hold -89.2 ps
   [INFO RSZ-0032] Inserted 1041 hold buffers.
   [INFO RSZ-0032] Inserted 741 hold buffers.
   eco after hold repair: setup 1.5 ps, hold 10.0 ps
   eco: 2255 added cells kept one site from their neighbours
   eco: 2329 cells new or resized, 4505 nets to route again

The padding did not prevent the stop. The ECO's route reached 2,235 markers
after its first iteration (31 min) and 231 after its second (34 min), and
stopped 1 min into the third on the same pin as in run top-route6::

   [ERROR DRT-1231] Pin u_soft_port.skid_data_q\[123\]$_DFF_P_/SE does not have access point

So the neighbour was not the cause; the pin's shapes (SE spans 51.997 to
53.036 um at y 304.36, beside D, SI and CLK of the same cell) and the supply
shapes around it were read, and no supply shape lies over it. The cause is not
found.

The stage then destroyed that cell's nets and called the router again. That
second call routed every net of the die from its guides, as run top-route6's
had begun to: 10,174 markers after its first iteration, then 1,697, 1,302,
305, 243, and from the 32nd iteration to the 64th it stood at 226 to 229
markers, where the router stops. The ECO stage took 3 h 5 min
(stage eco_route: 11,026.5 s).

The 226 markers left::

   107  M2 spacing, signal to VDD or VSS
    49  M3 short, signal to VDD or VSS (the M2-to-M7 via stacks)
    18  M1 spacing, signal to VDD or VSS
    52  others between signals (M1, M2, M5 spacing, end-of-line keep-out,
        V5 cut spacing, 9 M2 shorts)

153 of them lie in the south part below y = 120 um, where the hard ports,
tracker and rebuild logic stand, and 67 in the north strip (y 300 to 320 um).
The route before the ECO (run top-route6) had none of them.

Final
=====

.. image:: xtp_top_route7.png
   :width: 320

The router's second call threw away the routes that the ECO's timing had been
judged on, so the final layout times worse than the ECO predicted
(flow/report.tcl on the final database and its extracted parasitics)::

   xtp_top 9_final, mode func
   ss setup: WNS -114.8 ps, TNS -1261.8 ps
   ss hold: WNS -7.2 ps, TNS -7.2 ps
   ff setup: WNS 150.6 ps, TNS 0.0 ps
   ff hold: WNS -5.5 ps, TNS -8.6 ps
   worst setup paths at ss:
       -114.8 ps   12 cells  u_rebuild.read_low_q[55]$_DFF_P_/QN -> u_rebuild.crc_q[7]$_DFFE_PP_/D
       -107.2 ps    6 cells  hs0_beat[3] -> arrival0_first$_DFF_P_/D
       -105.9 ps   13 cells  u_rebuild.read_low_q[55]$_DFF_P_/QN -> u_rebuild.crc_q[27]$_DFFE_PP_/D
        -98.3 ps    4 cells  scan_in[42] -> u_soft_launch0.llr_q[137]$_DFF_P_/SI
        -88.4 ps   13 cells  u_rebuild.read_low_q[55]$_DFF_P_/QN -> u_rebuild.crc_q[6]$_DFFE_PP_/D
        -61.8 ps    6 cells  hs1_beat[2] -> arrival1_first$_DFF_P_/D
   cells          39246
   flops           7576

   xtp_top 9_final, mode shift
   ss setup: WNS 755.8 ps, TNS 0.0 ps
   ss hold: WNS -32.6 ps, TNS -352.4 ps
   ff hold: WNS -38.1 ps, TNS -3290.1 ps

Utilization 57.9% of the core by every instance but fill; LVT 29.9%, RVT
70.1%, SLVT 0%.

Sign-off and own checks
=======================

``signoff run signoff/xtp_top.toml -j 8 --only`` every check but drc, bench,
coverage, mutants, faults and record, on this layout (16:27 to 17:05; drc is
the longest check at a top and could not end before the work was landed, and
bench, coverage and mutants pass in CI on the same RTL)::

   SIGNOFF FAIL xtp_top (not signed off): 21 passed; failed: routing, slack,
   goals; open: clocks, electrical; not applicable: frozen, antenna; not run:
   bench, coverage, mutants, drc, faults, record
   fail setup/func/SS: -0.12338 ns (at least 0), hs0_beat[3] to arrival0_first$_DFF_P_/D;
        36 of 17215 endpoints miss
   fail top_layer: 100 nets above M7: _11514_ on M8 at 358.864 112.836 um, clk_slices on M8 ...
   fail port_skew/func/SS/clk 0.10283 ns (at most 0.05), u_rebuild.arrive_select[0].issue_macro_q$_DFF_P_/CLK
        at 0.5553, mean 0.4524; 173 of 3370 port registers over
   fail slew/func/TT 93.518 ps (at most 60), u_soft_port.port_beat_q[6]$_DFF_P_/CLK; 1 of 7576 pins over
   fail slew/func/SS: 38 pins over; worst _32092_/Y 0.418 ns (at most 0.32)
   pass drop/VDD 0.81614 % (at most 2), 5.71 mV at clkbuf_sram_0 (368.766, 87.75)
   pass drop/VSS 1.1927 % (at most 2), 8.35 mV at wire9163 (406.458, 189)
   figures: power_mw=282.64 setup_slack_ns=-0.12338 hold_slack_ns=0.005255 wire_length_um=4.2634e+05

Hold is met in both modes at SS and FF (+5.3 ps), and the output setup miss of
pass 1 on scan_out is gone. goals failed only because bench was left out of
the run, so the bench's figures were not measured. The routing check passed
its open and short items although the router's own report had 226 markers;
drc, which would judge them in the GDS, was not run.

top_layer is a miss of the design, not of this run: the top's settings have
routed signals and clocks on M8 since commit 39fb29a, where the specification
gives M7 as the top's last layer and M8 and M9 to power. A global route of
this run's tree on M2 to M7 only (a session of its own, the stage's layer
adjustments with M5 to M7 at 0.05) left 482 overflow, all on M4, and -193.4 ps
of setup at SS: over the slices only M7, which runs north-south, is free.

The own checks on the final netlists of this run and run slice-route4::

   make scan-shift    PASS: xtp_top 60 chains, 14,508 flops (55 x1, 173 x28,
                      174 x12, 395 x3, 396 x16); xtp_slice 10 chains, 1,733 flops
   make four-state    PASS on the RTL and on the final netlists
   make flat-timing   FAIL: func SS setup -139.6 ps (hs0_beat[3] to
                      arrival0_first), func FF hold -6.0 ps, shift FF hold -9.7 ps
                      (rb_data output registers to their ports); shift SS passes
   make targets       FAIL: IR of both levels 1.39% VDD and 1.84% VSS at 1.25
                      times (pass); slice final utilization 55.4% (51 to 55%);
                      channel from u_rebuild.u_buffer0 to u_slice3 28.18 um (12 um)
   make handoff       PASS: both levels' views written and read back
   make ir-maps       doc/ir_xtp_top_VDD.png and doc/ir_xtp_top_VSS.png

What it decided
===============

- A setup repair on the routed database's extracted parasitics, before the
  hold repair, brings the top's func setup from -13.3 ps to +1.5 ps before
  the ECO's route.
- The ECO's retry on DRT-1231 is the wrong cure at the top: the router's
  second call in the same session starts again from guides on every net, does
  not converge (226 markers) and times the die anew. The next ECO must either
  keep the router from meeting that pin (its cause is still to be found: the
  flop did not move, and a free site beside the new cells did not help) or,
  on the error, reload the ECO's legalized database and route again
  incrementally, not from guides.
- The top's best routed database remains run top-route6's route (0 markers,
  setup -65.1 ps and hold -89.2 ps before any ECO).
- The top must route to M7 as the specification gives, which needs a way for
  the east-west nets round the slice row before the next full run.
