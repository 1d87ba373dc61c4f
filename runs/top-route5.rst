=====================================
xtp_top M8 straps against its signals
=====================================

Run top-route5 is make's build of the top of commit 8c91696 on the slice of
run slice-route4, at NUM_THREADS = 8 on an otherwise idle machine. It placed
the top again with the launch step's move of far input port registers, and
was stopped in its seventh detailed-route iteration when the router's markers
showed a class that it could not clear.

Placement to global route
=========================

::

   port registers moved under their pins: 11
   owner copies: 13 loop cells moved, 5 cloned for their other loads
   clock: top registers at 519.6 ps mean, slices 253.0 ps inside
   clock: 1583 nets behind clock-gate enables kept from hold repair
   [INFO RSZ-0032] Inserted 4262 hold buffers.
   [INFO RSZ-0032] Inserted 361 hold buffers.
   Total         11324066        739399            6.53%             0 /  0 /  0
   worst slack max -236.1
   worst slack min -105.7

The top's floorplan check passed on the placement (soft exchange port
registers at most 28.4 um from their pins, soft launch registers at most
12.0 um from their slice pins), against one register at 63.6 um in run
top-route4. Stage wall times: place 300 s, repair 53 s, cts 263 s, grt 145 s.

At global route the worst func paths are the scan hop of run top-route4
(scan_in[42] to u_soft_launch0.llr_q[137]/SI, -236.1 ps, 1,429.7 ps of slew
on an 80 fF wire from a south pin to the launch row) and -12.8 ps on
sx_llr_ready, -12.2 ps at the soft port's skid gate enable and -11.2 ps into
the rebuild's output selects. Hold reads -105.7 ps at SS on a scan hop from a
launch register into sx_ext_data[0]/SI, whose clock pin the global-route
parasitics put 166 ps after the launch register's.

Clock arrivals. After the tree, on placement parasitics with the clock wire
at M5's values, each clock gate's registers lie within 517 to 625 ps (mean
of the tree 566.8 ps, north branch 560.8 ps). On global-route parasitics the
same registers spread from 309.5 to 640.1 ps (launch registers 340.5 to
578.4 ps, north port registers 551.8 to 599.2 ps). The platform gives M8 no
resistance or capacitance, and the tree's nets may use M8. With M8 and M9
set to 8.4e-3 and 8.9e-3 kohm/um and 0.14 fF/um in the same session, global
route reads -216.2 ps of setup and -85.8 ps of hold, against -236.1 and
-105.7 ps. The flow's own estimates keep the platform's values; the routed
ECO and sign-off work on extracted parasitics, which cover M8.

Scan hop from scan_in[42]. repair_design in a fresh session on the placed
top (trial trial-a) buffered the wire (112 buffers on 108 nets, worst setup
-12.8 ps after it), but after the tree stage of that trial the hop was again
one 80.8 fF wire and setup read -187.0 ps; that stage runs repair_timing
-setup, whose moves include removing buffers, and which step removed it was
not traced. The trial's tree stage put 4,928 hold buffers against 4,623 in
the run, so it was not taken further. The routed ECO's repair_design works
on extracted parasitics and is left to mend that slew.

Detailed route
==============

The router wrote its markers after each iteration
(build/xtp_top/8_route_drc.rpt-N.rpt)::

   iteration   markers   wall time   M8 spacing   M3 shorts
   0            10,311    35 min 23 s        22         746
   1             1,723    37 min 42 s       120         491
   2             1,286    13 min 17 s       119         434
   3               173     8 min 56 s       116          19
   4               133     2 min  7 s       114           1
   5               115     1 min 52 s       102           1
   6               106     1 min 51 s        97           1

From the third iteration on, nearly every marker is M8 metal spacing between
a signal and a supply strap, on seven nets (net7231, net9137, net7643,
net8615, net9131, and the clock nets delaynet_4_clk and clknet_1_0_0_clk),
about twenty markers each. The technology LEF's M8 spacing table asks 1.0 um
between a wire and a neighbour 0.99975 um wide or wider where they run side
by side for more than 1.8 um, and 0.5 um for a neighbour from 0.49975 um. The
top's M8 straps were 1.6 um wide at 3.571 um centres, so each gap was
1.971 um and no wire could run along it for more than 1.8 um. Global routing
does not model the rule and gave M8 its capacity, so the router was handed
guides on M8 that it could not meet. At this rate the route would have run
its remaining iterations on those markers, so it was stopped in its seventh.

The M3 shorts of the first iterations were with VDD and VSS, at the core's
M2-to-M7 via stacks (their M3 to M6 pads are about 0.36 um wide, two cuts at
0.34 um) in the south part (y 60 to 110 um) and the north strip (y 300 to
310 um). The router cleared them by its fourth iteration, so the stacks were
left as they are.

Grid trials
===========

The floorplan IR estimate (flow/ir_estimate_xtp_top.tcl, 1.25 times virus
power, top cells drawn through the tap cells) on the top's floorplan with the
M8 straps changed, each grid built by the top's grid stage in a trial folder:

.. list-table::
   :header-rows: 1

   * - Trial
     - M8 strap
     - M2-to-M7 stacks
     - VDD
     - VSS
   * - trial-m8-base
     - 1.6 um
     - two cut columns
     - 1.98%
     - 1.80%
   * - trial-m8-096
     - 0.96 um
     - two cut columns
     - 2.15%
     - 1.98%
   * - trial-m8-048
     - 0.48 um
     - two cut columns
     - 2.50%
     - 2.28%
   * - trial-m8-c1
     - 0.96 um
     - one cut column
     - 2.15%
     - 2.02%

A strap below 0.99975 um keeps a wire beside it 0.5 um away, which leaves
about twenty M8 tracks in each 2.611 um gap. Commit 315b345 sets the top's
M8 straps to 0.96 um (M9 stays at 1.6 um, so the bumps' feed points are
unchanged), and the next run of the top starts again from its grid stage.

Not run: the ECO, the final stage, sign-off and the own checks.
