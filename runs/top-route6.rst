=====================================
xtp_top routed with 0.96 um M8 straps
=====================================

Run top-route6 is make's build of the top of commit 315b345 (M8 straps
0.96 um wide, everything else as run top-route5) on the slice of run
slice-route4, at NUM_THREADS = 8, beside CI and a few grid trials. Its
placement, tree and their figures are those of run top-route5 (the grid
change does not reach them): 4,623 hold buffers at the tree stage, global
route with no overflow, -236.6 ps of setup on the scan hop from scan_in[42]
and -106.1 ps of hold at SS on scan hops into north port registers.

Of the tree stage's 4,623 hold buffers, 2,812 lead into logic (mostly the
soft exchange inputs, whose budget counts from the registers' mean arrival
with no common path credit), 1,618 into scan-in pins (559 in the soft port,
332 at the sx_ext_data registers, 392 in the hard ports) and 192 into data
pins, counted on the tree stage's database by following each buffer to its
first load that is not a hold buffer.

Detailed route
==============

The route reached 0 markers in its 27th iteration, in 1 h 58 min (13 h 24 min
of CPU). The M8 spacing markers of run top-route5 did not come back::

   iteration   markers   wall time
   0             9,917    35 min  0 s
   1             1,429    40 min 19 s
   2             1,062    11 min  0 s
   3                62     7 min 43 s
   4                27        31 s
   5                15        11 s
   6                 2    10 min 30 s
   8 to 26           1    about 10 min in all
   27                0     1 min  3 s

The M3 shorts of iterations 1 and 2 (466 and 400) are again with VDD and VSS
at the core's M2-to-M7 via stacks, and the last marker, which took iterations
8 to 26, was M3 spacing between a signal and a VSS stack pad in the north
strip (358.4, 305.1 um). The stacks' pads are about 0.36 um wide on M3 to M6;
trial trial-m8-c1 of run top-route5 (one cut column) is the next change to
judge there.

Routed ECO
==========

On the extracted parasitics of the route (func, SS and FF loaded)::

   eco routed: setup -65.1 ps, hold -89.2 ps
   eco: 50 cells moved to the faster flavour
   eco after the flavour swap: setup -13.3 ps, hold -89.2 ps
   [INFO RSZ-0034] Found 78 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 64 nets.
   [INFO RSZ-0032] Inserted 1039 hold buffers.
   [INFO RSZ-0032] Inserted 737 hold buffers.
   eco after hold repair: setup -13.3 ps, hold 10.0 ps
   eco: 2262 cells new or resized, 4422 nets to route again

The ECO's first route stopped in its second iteration (227 markers after the
first) on DRT-1231 at u_soft_port.skid_data_q[123]/SE, a pin with no access
point, so the stage routed that cell's nets again, which makes the router
start from its guides on every net; that second route was at 5,254 markers at
70% of its first iteration when the work was landed, and the session's stop
ends it. The ECO stage, the final stage, the GDS, sign-off and the own checks
have therefore not run on this top. The 1,776 hold buffers of the ECO, on
top of 4,623 at the tree, put about 4,400 nets into the ECO's route.

Stage wall times: grid about 1 min, place 300 s, repair 53 s, cts 263 s, grt
145 s, route 7,080 s, ECO more than 80 min (not finished).
