=========================================
xtp_top outline and soft launch registers
=========================================

The first two passes stacked the two 256x128 rebuild buffers on the east edge,
so that their 174 um set the depth of the part below the slice row, and with
side margins of 30 um the top was 485.14 x 373.14 um with most of its south
half empty. The buffers now stand side by side at the south-east corner with
an 8 um gap, the side margins are 10 um, and the outline follows the slice
row at 1.3:1. Each slice's soft launch registers of the controls (RTL change
4ad8394) are fixed in a row just above the slice, each over the pin that it
drives. The top's tree delays its register tree behind its root when the
slices' branch from the port is later than the registers allow.

Trial on the first pass's slice (run top-outline-trial)
=======================================================

Before the new slice was ready, the top of commit 82d6185 (outline change,
RTL before the soft launch registers) was run to global route on the
first-pass slice (88.51 x 177.66 um)::

   outline 404.352 x 311.040 um, aspect 1.300: slices 88.506 x 177.660 um, channels 9.990/9.990/9.990 um, north strip 15.12 um, south part 111.74 um
   clock: top registers at 436.9 ps mean, slices 282.2 ps inside
   clock: slices branch at 231.0 ps against 154.6 ps, 0 delay buffers

On the smaller die the register tree is about 170 ps shorter than in run
top-clock, and the slices' branch from the port, which has no buffer to take
out, came 76 ps later than the balance wanted. The tree script now delays the
register tree instead in that case. After placement setup was +6.7 ps; after
the tree -50.3 ps and hold +7.8 ps; at global route setup -135.7 ps, hold
-3.0 ps and overflow 163. Of the 163, 156 are one scan hop (net8738) from a
wire buffer in the channel between slices 0 and 1 to the soft port's owner
copy in the channel between slices 1 and 2, which must cross slice 1 where
the top has no horizontal layer below M8. The soft launch registers change
that part of the design, so this was not pursued on the old RTL.

A detailed route of that trial was started with three iterations at most, to
read the router's behaviour on the top (issue of the top's 3-hour routes).
Pin access took 4 minutes; the first iteration took 39 min 51 s at 8 threads
(4 h 13 min of CPU, 22.9 GB peak) and ended at 10,406 markers::

   [INFO DRT-0199]   Number of violations = 10406.
   [INFO DRT-0267] cpu time = 04:13:32, elapsed time = 00:39:51, memory = 19619.39 (MB), peak = 22874.35 (MB)

It was stopped in the second iteration to free the machine for the slice, so
the marker places and types were not read. The slice's first iteration takes
9 to 10 minutes for about a third of the top's cells on an eighth of its
area, so the top's first iteration is not out of proportion; its marker
count is, and finding where they lie is the next step before a full route.

Run top-outline
===============

Commit ffd52fa's flow through global route on the slice of run slice-route2
(90.94 x 182.52 um) and the RTL with the soft port fix (fc7b01c)::

   outline 413.856 x 318.330 um, aspect 1.300: slices 90.936 x 182.520 um, channels 10.152/10.152/9.720 um, north strip 15.12 um, south part 114.19 um
   top cells 4437.0 um2 (north strip 755.2 um2), free area used 7.3%
   scan: 7575 flops replaced
   scan: 20 chains, longest 396

The die is 131,742 um2 against the goal of 170,000 um2 (180,993 um2 in pass 1).

The soft launch registers were first fixed in the floorplan, but the scan
stage makes each scan twin anew and lost that placement: the placer put
them up to 107 um from their slice pins (u_soft_launch3's registers stood
over slice 2). They are now fixed after placement, in flow/launch_xtp_top.tcl,
at most 12.0 um from their pins::

   soft launch registers: 56 fixed above their slices at y 301.32 um

The top's floorplan check then passes but for one register::

   FAIL: sx_llr_ready and sx_llr_ready$_SDFF_PN0_ lie 54.888 um apart
   soft launch registers: 56, farthest 12.0 um from its slice pin

The register behind sx_llr_ready, whose logic grew with the soft port fix,
lies 54.9 um from its pin against the north strip's 40 um. The damaged case
(tests/cases/xtp_top_bad_floorplan.tcl) fails on all its rules, the new
ones among them ("is not beside the other buffer", "u_soft_launch1.valid_q...
lie 62.598 um apart").

Placement gave WNS -23.6 ps in its own session and +5.2 ps after setup
repair, at 30,786 cells. The tree::

   clock: top registers at 475.2 ps mean, slices 250.9 ps inside
   clock: registers branch at 499.7 ps against 488.3 ps, 1 delay buffers
   clock: north branch at 495.7 ps against 499.7 ps, 0 delay buffers
   clock: slices branch at 256.7 ps against 248.8 ps, 2 delay buffers
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [INFO RSZ-0032] Inserted 664 hold buffers.

After the tree setup was -41.4 ps (TNS -54.7 ps) and hold +8.2 ps, with 725
hold buffers counted (the delay-cell pass is not counted by RSZ-0032) against
5,771 in run top-clock. At global route::

   Total         10906849        747564            6.85%             2 /  1 / 640
   u_soft_port.owner_valid$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1395.21 1492.83  -97.62 (VIOLATED)
   u_soft_port.port_data_q[537]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1445.81 1498.59  -52.78 (VIOLATED)
   u_soft_launch1.llr_q[159]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  379.61  354.77  -24.84 (VIOLATED)

Setup is -97.6 ps (TNS -2,366.9 ps) and hold -24.8 ps. The worst setup path
now ends at the soft port's owner copy itself: its next state comes from the
tracker, south of the slice row, and the tree stage still moves the copy
halfway to its loads in the north strip, a step made for the RTL before the
launch registers. The soft_valid paths of runs top-route and top-clock no
longer appear among the worst.

Of the 640 overflows, 639 are on three nets. Two are nets of the register
tree (a delay buffer and leaf buffers in the channels between slices 0 and 1
and between slices 2 and 3, fed from repeaters beside other slices) and one a
repeated net from below the row to the north strip. All three cross a slice,
over which the top has only M7 (vertical) as a routing layer. Such nets
cannot be routed as global routing assigns them, and they are the first
suspect for the top's long detailed routes: the clock tree must be kept to
the channels, or cross the slices vertically, before the next detailed route.

Not run: detailed routing, the ECO, sign-off, flat timing and the other own
checks on this top. Wall time per stage of run top-outline on the loaded
machine: placement 6 min 8 s and its repair 1 min 7 s, tree 6 min 23 s,
global route 3 min 20 s.

The placed top is in runs/xtp_top_outline_place.png (make top-report on run
top-outline): the slices in one row under the north strip, the rebuild
buffers side by side at the south-east corner, and the top's logic in two
groups below slices 1 and 3.
