=======================
xtp_top to GDS, pass 1
=======================

The top taken from RTL to GDS with ``make top-gds top-final-report`` at
NUM_THREADS = 8 on the flow of commit f7a5a5f, with the slice's views from
run slice-route. The views were written from the slice's final database before
extraction was moved to a session of its own. Written again from the final
database of run slice-route, all five (LEF, netlist and the three Liberty
corners) are byte for byte the same, so the top stands on that slice.

Floorplan and placement
=======================

The slice's new outline (88.51 x 177.66 um) gives a top of 485.14 x 373.14 um
(1.30:1), with channels of 9.99 um between the slices and a north strip of
15.12 um for the 2,072 soft exchange port registers. Placement gave WNS
-76.9 ps in its own session and +4.0 ps after setup repair in a fresh one, at
29,274 cells.

Clock tree
==========

The tree builder put the four slices, the two 256x128 macros and the 19 clock
gates on one macro tree, and balanced the top's registers to the slices'
insertion delay from their Liberty views (the max_clock_tree_path arcs). The
arrivals at SS after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - slice clock pins
     - 520 to 568
   * - clock gates
     - 666 to 851
   * - 256x128 macros
     - 882 and 907
   * - registers behind the gates (soft port, tracker, rebuild, hard ports)
     - 862 to 963
   * - registers on the ungated tree (soft_next_beat, status_phase, sx_llr_ready and others)
     - 1,084 to 1,117
   * - pclk registers
     - 102 to 129

The slices' registers sit about 280 ps behind their clock pin, at 800 to
850 ps, so the top's gated registers are 50 to 100 ps later than them and the
ungated ones about 250 ps later. That skew is what the repairs could not
cover: setup -157.0 ps (at u_slice3/soft_valid) and hold -138.3 ps (scan hops
in the soft port, after 1,035 hold buffers) at the end of the tree stage.

Global routing
==============

With the reserves of 15% on M2 to M4 and 5% on M5 to M7, global routing of
the top ended with no overflow (535,358 um of wire). Timing on global-route
parasitics was -191.8 ps setup and -142.9 ps hold, TNS -7,787 ps.

Detailed routing was still running when this record was written, at 26 GB
and 8 threads. The markers after each pass of the router:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes (about)
   * - initial routing (after pin access)
     - 10,135
     - 50
   * - optimization 1
     - 1,481
     - 55
   * - optimization 2
     - 1,225
     - 15
   * - optimization 3 and the passes after it
     - 77, 17, 17, 3
     - 25

The top therefore has no final database, GDS or sign-off run in this pass yet.

Next pass
=========

* the ungated registers of the top on the gated trees' level, and the top's
  insertion delay brought down from about 900 ps;
* the scan hops of the soft port stitched within one clock-gate group;
* hold mended on the routed top.
