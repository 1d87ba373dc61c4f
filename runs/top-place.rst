==================
xtp_top placement
==================

The top taken through synthesis (the slices as hardened blocks, by the views
of the placed slice), floorplan, power grid with the bump arrays, scan
insertion and placement with ``make top-report`` at NUM_THREADS = 8, on the
RTL with registered tracker outputs. Timing is at placement with ideal clocks.

.. image:: xtp_top_place.png
   :width: 300

::

   xtp_top 5_place, mode func
   ss setup: WNS -405.0 ps, TNS -70310.9 ps
   ss hold: WNS 18.1 ps, TNS 0.0 ps
   ff setup: WNS 115.7 ps, TNS 0.0 ps
   ff hold: WNS 2.2 ps, TNS 0.0 ps
   worst setup paths at ss:
       -405.0 ps   15 cells  u_tracker.slot[3].started_q$_SDFFE_PN0P_/QN -> u_tracker.sector1_recover_q$_SDFFCE_PN0P_/D
       -357.3 ps   18 cells  u_soft_port.skid_valid_q$_DFF_P_/QN -> u_slice3/soft_valid
       -301.4 ps   15 cells  arrival1_fail$_DFF_P_/QN -> u_tracker.duplicate_q[1]$_SDFF_PN0_/D
   outline 463.104 x 356.130 um, core 162924.6 um2, macros 54235.0 um2
   cells          30818
   flops           6480
   LVT share 31.7%
   RVT share 68.3%
   SLVT share 0.0%
   global route: usage 5.95%, overflow 3681 after 2 iterations (74 s)

   xtp_top 5_place, mode shift
   ss setup: WNS 582.9 ps, TNS 0.0 ps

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
   * - RTL with registered tracker outputs (this run)
     - -405 ps
     - 15-level decision paths in the tracker

Diagnosis
=========

The worst path is local: its cells lie within about 30 um of one another
(x 140 to 172 um, y 119 to 153 um), yet its 15 gates take 80 to 120 ps each at
SS, with fanout buffers between them, for an arrival of 1,338 ps. A timing
estimate without wires gave the same paths about 480 ps, so wire and fanout
loading nearly triple them. At SS the top holds only about ten such gates a
cycle, so the tracker's beat-0 decision and the soft port's valid fan-out need
another pipeline stage, or faster cells on those paths. Shift mode and hold
are met.

Not run
=======

Clock tree, routing, sign-off timing and the top's IR check on the placed
design. The floorplan IR estimate is the make target top-ir.
