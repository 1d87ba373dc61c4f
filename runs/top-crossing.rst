=====================================
xtp_top nets across the slice row
=====================================

Run top-outline left 640 global-route overflows, 639 of them on three nets
that cross a slice, and -97.6 ps at the soft port's owner copy. These trials
took the top of commit 6b3e561 (with the flow changes below added one at a
time) to global route on the slice of run slice-route2, whose outline and
pins the slice of run slice-route3 keeps. They ran at NUM_THREADS = 6 or 4 on
a machine shared with the slice's route, so their stage times are not the
flow's.

Overflow over the slices
========================

The top routed on M2 to M7. Over a slice only M7, which is vertical, is free,
so a net from one channel to another at mid-height had no horizontal layer.
M8 is now a signal layer of the top as well, between the mesh's straps
(1.6 um of each 7.14 um per net). Global route of trial top-m8::

   Total         12417580        743784            5.99%             0 /  0 /  0

No overflow, against 640 in run top-outline. M8 takes 8,110 of the 743,784
units of demand.

Owner copy
==========

Without the tree stage's move of the owner copy, the worst path at global
route (-180.9 ps) was the copy's own hold loop. The placer had put
u_soft_port.owner_valid in the north strip among its loads and the next-state
gates beside the tracker, so the path crossed the row three times::

   logic_rst_n$_DFF_P_            (137.8,  92.1)   south
   wire9324                       (107.7, 177.9)   channel
   _35689_ NOR2 (owner & reset)   (153.0, 302.1)   north
   wire9273                       (107.7, 233.0)   channel
   _39970_ OAI21 (grant, hold)    (136.4, 113.7)   south
   wire9254                       (107.7, 186.6)   channel
   u_soft_port.owner_valid        (151.4, 301.1)   north   -180.9 ps

After placement, flow/launch_xtp_top.tcl now puts each owner copy and the
gates on its own Q-to-D loop beside the tracker's owner register. Moving the
gates alone (trial top-owner-move) sent the north strip's use of the same
term south and back (-126.4 ps after the tree, at soft_next_beat). A loop
gate that also feeds logic outside the loop therefore keeps a clone in its
place for those loads (trial top-owner-clone: 13 loop gates moved, 5 cloned).

Trial and results
=================

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree: setup / hold (ps)
     - Global route: setup / TNS / hold (ps)
     - Overflow
   * - top-outline (M2 to M7, copy moved halfway)
     - -41.4 / +8.2
     - -97.6 / -2,366.9 / -24.8
     - 640
   * - top-m8 (M8 open, no move)
     - -137.4 / +7.9
     - -180.9 / -339.8 / -48.0
     - 0
   * - top-owner-move (loop moved, not cloned)
     - -126.4 / +7.8
     - -168.4 / -1,575.9 / -69.7
     - 0
   * - top-owner-clone
     - -7.1 / +7.8
     - -49.8 / -202.6 / -69.7
     - 0
   * - top-adjust (as top-owner-clone, M2 0.45 and M3 0.3)
     - the same tree
     - -55.5 / -614.3 / -35.5
     - 0

At global route of top-owner-clone the worst paths are::

   u_soft_launch3.syn_zero_q$_DFF_P_/D             -49.8  tracker to the launch row, one crossing
   u_rebuild.out_select[1].u_data_gate.u_icg/ENA   -39.7  rb_ready to the output clock gate
   u_soft_launch0.llr_q[138]$_DFF_P_/SI            -37.3  scan hop
   u_soft_launch2.syn_zero_q$_DFF_P_/D             -31.4
   u_soft_port.u_skid_gate.u_icg/ENA               -25.8
   sx_ext_data[24]$_DFF_P_/D (hold, FF)            -69.7  slice output into a north port register

The syn_zero path leaves a south register clocked at 545.9 ps and ends at a
launch register clocked at 443.0 ps, so the register tree's spread (about
290 to 620 ps over the top's registers) costs it about 100 ps. The hold
misses at the north port registers were +7.8 ps after the tree on placement
parasitics, so they move with the clock wires' parasitics at global route.
Global-route estimates take M8 at the platform's layer values, which give it
no resistance, and the routed ECO repairs hold on extracted parasitics.

Detailed routing
================

Trial top-m8 was routed with the router's markers counted per iteration (no
report file was written after an iteration, although -drc_report_iter_step is
set). The first iteration took 48 min at 6 threads (4 h 17 min of CPU) and
ended at 12,022 markers, 9,600 of them on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       21    271      0    343      0    149      0     91      0    303
   Recheck              7   2311      0   1435      0    258      0     14      0      7
   Short                0   1263     72   1087      6    112      8     29      1     77
   eolKeepOut           0   2550      0    232      0    252      0     57      0     88

The second iteration took 48 min and ended at 2,018 markers, and the third
19 min at 1,567. The trial was stopped in its fourth iteration (1,126 markers
at 30%) to free the machine, so the route's whole time is not known; at this
rate it would not have converged in the first hours. The global-route
adjustments of the top are now 0.45 on M2 and 0.3 on M3 (0.15 before), which
moved 44,600 of M2's and 9,300 of M3's demand to M4 to M6 in trial
top-adjust; that trial was not routed. The top's upper layers stay nearly
empty (M7 0.1%, M8 0.6% of their capacity).

Run top-route3 and the clock-gate enables
=========================================

Run top-route3 is make's build of the top of commit 73c6f5f (with the rebuild
fix and the changes above) on the slice of run slice-route3, stopped after
global route when the slice's grid changed again::

   port register sx_llr_ready$_SDFF_PN0_ moved under sx_llr_ready from 66.7 um away
   owner copies: 13 loop cells moved, 5 cloned for their other loads
   [INFO RSZ-0032] Inserted 4537 hold buffers.
   [INFO RSZ-0032] Inserted 562 hold buffers.
   Total         11324109        739694            6.53%             0 /  0 /  0

Global route read -234.9 ps at the enable of a rebuild output clock gate::

   rb_ready (in)                         965.9  input delay 400 ps after the mean clock
   hold9590/Y (HB4xp67_ASAP7_75t_R)     1109.9
   input550/Y (BUFx2_ASAP7_75t_R)       1165.4
   hold9591/Y (HB4xp67_ASAP7_75t_R)     1285.5
   _34787_/Y ... _40266_/Y              1458.1
   u_rebuild.out_select[1].u_data_gate.u_icg/ENA, clock at 304.1 ps   -234.9

The tree stage's hold repair put two delay cells on rb_ready ahead of its fork
to the output registers and the two clock gates, whose clock pins sit about
250 ps ahead of the registers. Hold repair does not take the gate's enable
check as setup, so nothing stopped it. The nets behind every clock gate's
enable (1,587 nets, eight levels back) are now kept from hold repair, which
then delays the branches to the registers. The tree stage and global route of
that change, run on a copy of top-route3's placement (trial top-gate-hold)::

   clock: 1587 nets behind clock-gate enables kept from hold repair
   [INFO RSZ-0032] Inserted 4415 hold buffers.
   u_soft_launch3.syn_zero_q$_DFF_P_/D                    -27.8
   u_soft_launch2.syn_zero_q$_DFF_P_/D                    -24.5
   u_soft_port.u_skid_gate.u_icg/ENA                      -14.3
   sx_ext_data[0]$_DFF_P_/SI (hold, FF)                   -76.2

.. list-table::
   :header-rows: 1

   * - Run or trial
     - Global route: setup / TNS / hold (ps)
     - Overflow
   * - top-route3
     - -234.9 / -662.7 / -70.4
     - 0
   * - top-gate-hold
     - -27.8 / -103.4 / -76.2
     - 0

The hold misses left at global route are scan hops and slice outputs into
north port registers, at FF on global-route parasitics; the routed ECO repairs
hold on extracted parasitics. Some scan hops start at a register that the
launch step moved after the chains were stitched, so their scan-in nets cross
the die (scan_in[42] to u_soft_launch0.llr_q[137], 1,429 ps of slew after the
tree), which the routed ECO's slew repair must mend.

Run top-route4
==============

Run top-route4 is make's build of the top of commit ef73128 (with the
clock-gate enable change) on the slice of run slice-route4::

   outline 413.856 x 318.330 um, aspect 1.300: slices 90.936 x 182.520 um, channels 10.152/10.152/9.720 um, north strip 15.12 um, south part 114.19 um
   scan: 20 chains, longest 396
   port register sx_llr_ready$_SDFF_PN0_ moved under sx_llr_ready from 66.7 um away
   owner copies: 13 loop cells moved, 5 cloned for their other loads
   clock: 1583 nets behind clock-gate enables kept from hold repair
   [INFO RSZ-0032] Inserted 4759 hold buffers.
   [INFO RSZ-0032] Inserted 256 hold buffers.
   Total         11324065        738377            6.52%             0 /  0 /  0

At global route, with no overflow::

   u_soft_launch0.llr_q[137]$_DFF_P_/SI     -237.3  scan_in[42], timed in func by the flow only
   u_soft_launch3.syn_zero_q$_DFF_P_/D       -24.7
   u_soft_launch2.syn_zero_q$_DFF_P_/D       -23.1
   u_rebuild.out_select[1].empty_select_q/D  -12.6
   u_slice3/rst_n                            -11.0
   sx_ext_data[0]$_DFF_P_/SI (hold, FF)      -89.0

The flow leaves scan_en free so that shift paths get hold repair, and so it
times scan hops at the func clock; sign-off holds scan_en low in func mode and
times shift at a tenth of the clock. The hop from scan_in[42] ends at a launch
register that the launch step moved above slice 0 after the chains were
stitched, so its wire crosses the die. Its slew is a real miss for sign-off's
electrical check until the routed ECO buffers it. The top's floorplan check
failed on one register, behind sx_llr_beat[0], 63.6 um from its pin; the
launch step now moves input port registers as well (10 on this placement,
not yet built through).

Its detailed route, with the M2 and M3 adjustments, ended its first iteration
at 10,391 markers in 45 min at 8 threads (5 h 3 min of CPU), beside a
sign-off run and CI, against 12,022 in trial top-m8. M2 and M3 still hold
most of them (shorts 761 and 770, eolKeepOut 1,827 on M2, rechecks 2,342 and
1,309), and M8 has 84 min-step markers. The route had not ended when the work
was landed, and the flow has changed since (the input port registers), so the
next run of the top starts again from placement.

Not run: the ECO, sign-off and the own checks on any of these trials. The
trials' placement is on the RTL before the rebuild fix of commit e7ed56f.
