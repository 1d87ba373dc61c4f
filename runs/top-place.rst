==================
xtp_top placement
==================

The top taken through synthesis (the slices as hardened blocks, by the views
of the placed slice), floorplan, power grid with the bump arrays, scan
insertion, placement and setup repair, at NUM_THREADS = 8. Timing is at
placement with ideal clocks.

.. image:: xtp_top_place.png
   :width: 300

Current RTL, no region in the north strip
=========================================

This run took the RTL of this commit through synthesis, floorplan, grid,
bumps, scan, placement, setup repair in a session of its own and the
floorplan check, with the stage scripts of this commit run one after another
as the top.mk targets run them, but not through make (make would have rebuilt
the slice in the folder another run was using). The slice views came from
the placed slice.

::

   ss setup: WNS 2.1 ps, TNS 0.0 ps
   ss hold: WNS 18.7 ps, TNS 0.0 ps
   ff setup: WNS 215.9 ps, TNS 0.0 ps
   ff hold: WNS 2.5 ps, TNS 0.0 ps
   worst setup paths at ss:
          2.1 ps    7 cells  u_soft_port.llr_select[1].skid_select_q$_DFF_P_/QN -> scan_out[41]
         25.9 ps   10 cells  owner_group[0]$_SDFFE_PN0P_/QN -> u_slice3/soft_valid
   cells          29242
   LVT share 30.8%
   RVT share 69.2%
   SLVT share 0.0%
   global route: usage 3.41%, overflow 3666 after 2 iterations (10 s)
   xtp_top 5_place, mode shift
   ss setup: WNS 769.9 ps, TNS 0.0 ps
   soft exchange port registers: 2072, farthest 26.1 um from its pin
   floorplan check: passed

On this RTL any placement region in the north strip, and blockages over the
channels between slices, made global placement diverge (GPL-0304 and
GPL-0305). The floorplan now places no region there: each soft exchange port
register is tied to its pin, and all of them land within 26 to 34 um of it.
Stage times were 500 s for the grid, 294 s for placement and 37 s for repair.

Setup repair in a session of its own, earlier RTL
=================================================

This run took the RTL of commit d5ee786 (tracker outputs not yet registered)
through the flow of commit 9aa9e00, which repairs setup on the placed top in a
fresh session (flow/repair_xtp_top.tcl).

::

   xtp_top 5_place, mode func
   ss setup: WNS 4.0 ps, TNS 0.0 ps
   ss hold: WNS 18.1 ps, TNS 0.0 ps
   ff setup: WNS 146.3 ps, TNS 0.0 ps
   ff hold: WNS 2.2 ps, TNS 0.0 ps
   worst setup paths at ss:
          4.0 ps    9 cells  u_soft_port.port_mode_q$_DFF_P_/QN -> u_slice3/soft_extrinsic
          6.4 ps   14 cells  u_soft_port.port_group_q[1]$_DFF_P_/QN -> u_slice3/soft_valid
         11.9 ps    4 cells  sx_ext_data[429]$_DFF_P_/QN -> sx_ext_data[429]
   cells          28548
   flops           6392
   LVT share 25.2%
   RVT share 74.8%
   SLVT share 0.0%
   global route: usage 4.72%, overflow 17423 after 2 iterations (26 s)

   xtp_top 5_place, mode shift
   ss setup: WNS 581.4 ps, TNS 0.0 ps

The placement's own session ended at -411.4 ps with 6,064 failing endpoints
in its estimate, while a fresh session read the same database with only a few,
so repair_timing in the placement's session worked from a wrong picture and
stopped short. Repairing in a fresh session took 39 s.

The floorplan check fails on this run: one soft exchange port register
(port_data_q[117]) lies 71.9 um from its pin, against about 40 um.

Repair in the placement's session
=================================

An earlier run took the RTL with registered tracker outputs through the same
steps with repair_timing at the end of the placement's session.

::

   ss setup: WNS -405.0 ps, TNS -70310.9 ps
       -405.0 ps   15 cells  u_tracker.slot[3].started_q$_SDFFE_PN0P_/QN -> u_tracker.sector1_recover_q$_SDFFCE_PN0P_/D
       -357.3 ps   18 cells  u_soft_port.skid_valid_q$_DFF_P_/QN -> u_slice3/soft_valid
   cells          30818
   flops           6480

Its worst path is local (its cells lie within about 30 um of one another) but
its 15 gates take 80 to 120 ps each at SS behind fanout buffers, for an arrival
of 1,338 ps. The run at the top of this record, with repair in a fresh
session, closes them. With the floorplan of commit 9aa9e00 the global placement of
this RTL diverges (GPL-0304 in the scan stage's placement, GPL-0305 in the
timing-driven one) in the north strip's regions. The scan stage now orders the
top's chains on the initial, connectivity-only placement and gets past it, but
the main placement still diverged, and removing only the control registers'
small region (8.7 um2 of cells, negative utilization in the placer's report)
did not help. The floorplan of this commit places no region there.

History
=======

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at SS, func
     - Cause found
   * - first slice views, stand-in SDC
     - -170.6 ps
     - one skid-select register drives 1,024 soft bits across the row
   * - wirelength-driven, RTL before the register copies
     - -2,718 ps, -1,511 ps after repair
     - repair_design strung the 1,024-load select into 80 buffers
   * - fanout limit 16 for repair_design, repair_timing after it
     - -293 ps
     - tracker decisions of 22 to 27 cells, and their hop to the rebuild unit
   * - RTL with registered tracker outputs, repair in the same session
     - -405 ps
     - 15-level decision paths in the tracker
   * - RTL of d5ee786, repair in a fresh session
     - +4.0 ps
     - the same-session repair saw thousands of false failures
   * - current RTL, no north-strip region, repair in a fresh session
     - +2.1 ps
     - regions in the north strip made the placer diverge

Not run
=======

Clock tree, routing, sign-off timing and the top's IR check on the placed
design. The two-iteration global-route overflow (3,666 in the last run, mostly
over the slice row, where the top has only M7) is left for the routing stage.
A make run of the top from a clean folder has not been made on this commit.
