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

Commit bde52cf's flow through global route on the slice of run slice-route2
(90.94 x 182.52 um) and the RTL with the soft port fix (fc7b01c)::

   outline 413.856 x 318.330 um, aspect 1.300: slices 90.936 x 182.520 um, channels 10.152/10.152/9.720 um, north strip 15.12 um, south part 114.19 um
   top cells 4437.0 um2 (north strip 755.2 um2), free area used 7.3%
   soft launch registers: 56 fixed above their slices at y 301.59000000000003 um
   scan: 7575 flops replaced
   scan: 20 chains, longest 396

The die is 131,742 um2 against the goal of 170,000 um2 (180,993 um2 in pass 1).
