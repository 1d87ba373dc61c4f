=============================
xtp_slice second pass, routed
=============================

The slice's second pass changes its outline, power grid, scan order, clock
tree and post-route ECO. It was first run from a branch on the RTL of commit
879f446 (run slice-pass2, below), then taken through make on main from the RTL
of the soft launch change (commit 4ad8394, whose slice part the later soft
port fix does not touch) to the final database and a whole sign-off run (run
slice-route2). Both runs were at NUM_THREADS = 8 on a machine that ran other
jobs at the same time, so the wall times are longer than on an idle machine.

Outline
=======

Utilization is now the area of every instance, macros included, over the core
area, as report_design_area counts it. The outline comes from the synthesized
cells (1,408.5 um2 with each flop counted as its scan twin) and the eight
macros (7,348.0 um2) at 53% and 1:2. The stacked 64x256 macros keep a gap of
0.288 um, which clears the M4 spacing markers of run slice-route::

   outline 90.936 x 182.520 um: cells 1408.5 um2, macros 7348.0 um2, utilization 52.9%
   utilization 54.0% of 16548.5 um2 of core (target 53%), outline 90.94 x 182.52 um

make slice-check passes and fails as it should on the case with an extra
macro (63.4%). The die is 16,598 um2 against the goal of 17,500 um2.

Grid, scan and tree
===================

Each macro kind has a macro grid with its own M5 straps, 0.72 um apart over
the 128x64 macros and 2.7 um apart over the 64x256 macros, while the core
keeps 5.4 um so that the soft channel keeps its M5 tracks. Global routing
ended with no overflow (129 in run slice-route, 364 in the lost second pass
with a denser core grid). Each scan chain is stitched again after global
placement, one clock gate's flops at a time. In the tree stage, leaf buffers
far from their registers are pulled to them, buffers on the ungated root chain
come out while the port registers' skew shrinks, and repair_design runs with a
25% margin, which buffers the scan enable::

   clock: 14 leaf buffers pulled to their registers
   port registers after the tree: 756 at SS, clock 258.7 / 274.4 / 344.0 ps min / mean / max
   clock: 3 buffers taken out of the ungated root chain
   port registers after repair: 756 at SS, clock 257.6 / 269.7 / 296.6 ps min / mean / max

Post-route ECO
==============

The ECO repairs slew and hold on the routed database with extracted
parasitics, inside an incremental global route, and routes again only the nets
that it touched. In run slice-pass2 the router stopped on a pin without an
access point (DRT-1231), and the fallback then stripped 3,826 nets and ended at
82 markers after 64 iterations. The retry was narrowed to the failing pin's
cell, but that version ran the router inside with_output_to_variable, and in
run slice-route2 the router then wrote no report and left the 56 touched nets
open (sign-off's routing, lvs and parasitics checks each found them). With the
router's error caught instead, the ECO's route went from 143 to 0 markers in
six iterations::

   eco routed: setup -41.2 ps, hold 2.3 ps
   eco: 22 cells moved to the faster flavour
   eco after hold repair: setup 39.8 ps, hold 10.1 ps
   eco: 28 cells new or resized, 56 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   stage eco_route: 1767.1 s

Most of the ECO's 30 minutes is the router's preparation on the whole block,
not the 56 nets.

Sign-off
========

signoff run signoff/xtp_slice.toml on the final database of run slice-route2
(28 minutes at -j 4 on the loaded machine)::

   SIGNOFF FAIL xtp_slice (not signed off): 23 passed; failed: routing, slack, clocks, electrical, record; open: ir

Every check of the layout passes: placement, grid, routing (no marker), lvs,
drc, parasitics, slack (setup +39.8 ps at SS, hold +8.8 ps at FF, both modes),
clocks (port-register skew 42.1 ps, clock slew 28.2 ps at TT) and electrical.
The routing, slack, clocks and electrical checks failed only on pending rows
with nothing left under them (M4 spacing, hold at FF, port skew, clock slew,
slew), which have been removed. The record check fails because
runs/signoff.csv still holds pass 1's area and wire length; no run with
--record was made, since the grid will change again for the IR drop. bench,
gatesim, coverage, mutants (30 of 30 and 20 of 20 with the unit bench, 86.7% and
70.0% by the design's own bench alone) and equiv pass.

Static IR drop
==============

The drop no longer lies at the 128x64 macros. It lies on one row at the west
edge of the soft channel (y = 149.04 um, x = 34.7 to 37 um), where two delay
buffers of the ungated clock root chain and a hold buffer stand::

   fail drop/VDD: 0.92629 % (at most 0.4), 6.48 mV at delaybuf_17_clk (34.884, 149.04)
   fail drop/VSS: 0.78414 % (at most 0.4), 5.49 mV at delaybuf_17_clk (34.884, 148.77)

That row ends at the halo of the west column of 64x256 macros, so its M1 and
M2 rails reach a core M5 strap only at their east end, about 3.5 um away. A
strap pair at each edge of the channel, or a keep-out for cells in the last
rails' reach, is the next change. The floorplan estimate of the grid (0.20% and
0.24%, scaled from a solver that lumps each macro's current into one node) did
not foresee it.

The final database reads the same (0.93% and 0.78%) as the routed one before
the ECO. A trial on the same placement (run slice-ir-straps, commit bde52cf's
flow with one more step in flow/cts.tcl, never on main) moved each of 216
clock buffers onto the nearest pair of M5 straps after the tree. On its routed
database before the ECO it read 1.00% VDD and 0.81% VSS at the same row, worse
than the 0.93% and 0.78% of run slice-route2's routed database, because the
buffers moved to one strap gathered there. It was not kept::

   clock: 216 clock buffers moved onto the supply straps (271 M5 straps)
   fail drop/VDD: 1.0017 % (at most 0.4), 7.01 mV at delaybuf_17_clk (34.884, 149.04)
   fail drop/VSS: 0.809 % (at most 0.4), 5.66 mV at delaybuf_17_clk (34.884, 148.77)

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route (pass 1)
     - slice-route2
   * - outline
     - 88.51 x 177.66 um
     - 90.94 x 182.52 um
   * - utilization, all instances over the core
     - 58.6%
     - 54.0% placed
   * - global-route overflow
     - 129
     - 0
   * - detailed route
     - 44 min, 2 markers
     - 43 min, 0 markers (3,881, 688, 518, 6, 4, 3, 3, 0)
   * - setup / hold before the ECO (routed, extracted)
     - -7.9 / -3.8 ps
     - -41.2 / +2.3 ps
   * - sign-off slack
     - open: hold -3.8 ps at FF
     - pass: setup +39.8 ps, hold +8.8 ps
   * - sign-off clocks (port skew, clock slew at TT)
     - open: 80.1 ps, 183.3 ps
     - pass: 42.1 ps, 28.2 ps
   * - sign-off electrical
     - open: 43 SE pins at 348.5 ps
     - pass
   * - sign-off routing markers
     - 2
     - 0
   * - static IR drop VDD / VSS
     - 0.86% / 0.90%
     - 0.93% / 0.78% (sign-off on the final database)

Stage wall times of run slice-route2: floorplan 20 s, pdn 52 s, scan 75 s,
place 123 s, cts 149 s, grt 94 s, route 2,573 s, eco 1,805 s, final 14 s.

Not run, and weaknesses found
=============================

The scan-shift, four-state and flat-timing scripts and make handoff have not
run on this slice. The scan-shift script is expected to fail: the restitching
after global placement walks each chain back from its scan output through scan
flops only and stops at the first buffer in a hop, so it restitched and listed
only the flops after that buffer (4_scan_chains.txt lists 315 of the 1,733
flops; on chain 5 of the final database the listed head's scan input comes
from buffer place3197). The walk must pass through buffers, as it does at the
scan output. The independent review of this change (doc/design_review.rst)
also found that one supply bar of each 64x256 macro, next to the stacked gap,
meets no M5 strap, and that the floorplan check has no rule for the gap.

After this run, flow/place.tcl was changed to pass buffers in a hop and to
remove, through remove_buffers, those that the new order leaves idle (removed
in odb, they crashed the next repair_design). Run on a copy of this run's
scan database, the chains held 173 to 174 flops each, 1,733 in all, with 11
buffers removed and setup +39.7 ps after placement. No slice has been built
through with it yet.
