====================================================
xtp_slice placement with the state pairs in columns
====================================================

The first placement of the full slice (SOFT_LANES = 64) put each pair of
64x256 state macros in one column, macros 0 and 1 in the west column and 2
and 3 in the east. Timing was met, but the two-iteration global route at the
report stage overflowed badly.

::

   ss setup: WNS 101.6 ps, TNS 0.0 ps
   ff hold: WNS -9.5 ps, TNS -58.1 ps
   cells          11712
   global route: usage 31.97%, overflow 16443 after 2 iterations (19 s)

A 50-iteration global route, run once by hand, still left 15,050 after 24
minutes, all of it vertical over the lower half of the macro columns.

Cause
=====

A lane reads and writes the same half of both pairs (macros 0 and 2 hold
positions 0 to 31, macros 1 and 3 positions 32 to 63). With each pair stacked
in a column, every lane bit had to reach one macro in the upper row and one in
the lower row, so the 1,024 state bits of each lane half ran up and down the
channel.

Fix
===

Pair 0 now stands in the west column and pair 1 in the east, first halves on
top, so the two macros that a lane uses face each other across the channel
(flow/floorplan_xtp_slice.tcl).

.. list-table::
   :header-rows: 1

   * - Figure
     - Pairs in columns
     - Pairs across the channel
   * - overflow, 2 iterations
     - 16,443
     - 757
   * - overflow, 50 iterations
     - 15,050
     - 55
   * - usage
     - 32.0%
     - 25.0%
   * - WNS at SS, func
     - +101.6 ps
     - +151.5 ps

The remaining overflow lies at the channel's two mouths. The full global
route is not part of the flow yet, so the 50-iteration figures come from one
run each by hand.
