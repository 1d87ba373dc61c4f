=========================
Tapaculo-XTP static drop
=========================

xtp_top is fed from arrays of VDD and VSS bumps over the whole die. The bumps
feed an M8 and M9 mesh, which carries the current down through M7 straps to the
cell rails, to the supply bars of the two 256x128 rebuild buffers and to the M6
supply pins of the four slices. Each slice spreads the current from its M6 pins
through M5 straps to its cell rails and to the M4 supply bars of its eight
macros. A cell in a slice therefore sees the drop of the top's grid at the
slice's pins plus the drop of the slice's own grid, and the two levels' drops
add.

The limit is 3% of the supply per rail at 1.25 times virus power. Static drop
is linear in current, so each level's figure at virus power is taken 1.25
times. The limit is shared out between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Share at virus power
     - Share at 1.25 times virus power
   * - xtp_slice
     - 0.4%
     - 0.5%
   * - xtp_top
     - 2.0%
     - 2.5%
   * - both levels
     - 2.4%
     - 3.0%

The slice's share is small because the top's M7 straps reach every M6 strap of
a slice, so the current in a slice crosses only a few microns of its own grid.
The top carries the whole current of the slice row, about 2.5 W/mm2 at virus
power, from the bumps.


Analysis
========

Every figure in this document comes from the ir check of a sign-off run
(``signoff run signoff/LEVEL.toml``) on the level's final layout. The check
solves the static drop of each supply net at the power that the run's power
check finds on the final netlist, with extracted parasitics, for the
activity of the testbench run +test=workload at the signed-off clock period.
That run is the power virus of the specification. The power check adds a
fixed power to each macro instance.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Kit cell
     - Power
     - Instances
   * - 64x256 single-port
     - fakeram7_64x256
     - 4.0 mW
     - 4 per slice
   * - 128x64 two-port
     - fakeregfile_128x64
     - 2.5 mW
     - 4 per slice
   * - 256x128 single-port
     - fakeram_256x128
     - 3.5 mW
     - 2 at the top

A slice is fed at its M6 supply pins, which is where the top's grid joins it.
The top is fed at the feed points of its bumps, which are listed in
signoff/xtp_top.bumps.toml and written by flow/bumps_xtp_top.tcl from the built
grid, with five points on each M9 strap under each 16 um pad. At the top, each
slice draws the power of its own sign-off run. The ir check writes the voltage
of every node of each net to ir/NET.voltage.csv in its run's folder
(build/signoff/LEVEL/).

``make targets`` reads the worst drop of each net from the ir check of both
levels' sign-off reports, takes it 1.25 times and adds the two levels against
3% per rail (tests/signoff/targets.sh). A report that is missing, cannot be
read, has no ir result or was made on an earlier database fails the target.
``make ir-maps`` draws a drop map of each level and rail from the voltage files
with tests/signoff/ir_map.py and writes it to doc/ir_LEVEL_NET.png. The maps
are generated files, committed with the run that they show. Each bin of a map
shows the worst drop of the nodes in it, and a cross marks the worst node.


Results
=======

The slice's second pass (run slice-route2, commit bde52cf) has been through a
sign-off run; the top on its new outline has not, so the top's figures are
still those of the first pass (run top-route), on a grid that has changed
since. No drop map has been committed yet, and the static drop is not signed
off at either level.

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 18 38

   * - Level
     - Rail
     - At virus power
     - At 1.25 times
     - Worst place and run
   * - xtp_slice
     - VDD
     - 6.48 mV, 0.93%
     - 1.16%
     - delaybuf_17_clk (34.88, 149.04 um), run slice-route2
   * - xtp_slice
     - VSS
     - 5.49 mV, 0.78%
     - 0.98%
     - delaybuf_17_clk (34.88, 148.77 um), run slice-route2
   * - xtp_top
     - VDD
     - 1.34%
     - 1.68%
     - run top-route
   * - xtp_top
     - VSS
     - 1.03%
     - 1.29%
     - run top-route

The slice misses its share of 0.4% at virus power. Its worst spot is no
longer at the 128x64 macros, which now have M5 straps of their own, but on one
row at the west edge of the soft channel, where two delay buffers of the
ungated clock root chain and a hold buffer stand. That row's M1 and M2 rails
end at the halo of the west column of 64x256 macros and reach a core M5 strap
only at their east end, about 3.5 um away. Added to the top's first-pass
figures, the levels would reach 2.84% on VDD and 2.27% on VSS at 1.25 times,
but the two figures come from different passes and are not a sign-off result.


Estimates
=========

Every figure in this document is an estimate, for two reasons. The macro
powers in the table above are the specification's estimates, not
characterized figures, and they are a large part of the load (26 mW of the
power of each slice). The macros' timing views exist at the typical corner
only, so the clock arrival and switching times of their neighbours, from which
the workload's cell power follows, rest on a typical view with a 10% derate.
