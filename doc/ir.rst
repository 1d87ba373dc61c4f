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

The slice's figures come from the sign-off run of run slice-route5 (commit
e168d93, the floorplan and grid of run slice-route4, with the same drop) and the top's from
the sign-off run of run top-route11 (commit 8cbf589), whose ir check passed
within the top's share of 2.0%. That run ended SIGNOFF OPEN on other checks
(runs/top-route11.rst), so the top's static drop is measured on its current
grid, outline and RTL but the top is not signed off. ``make targets`` on these
two runs adds the levels to 1.37% on VDD and 1.83% on VSS at 1.25 times virus
power, against 3% (1.43% and 2.07% with run top-route10, 1.29% and 1.58% with
run top-route9).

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
     - 2.05 mV, 0.294%
     - 0.37%
     - clkbuf_leaf_0_clk (23.06, 54.54 um), run slice-route5
   * - xtp_slice
     - VSS
     - 1.95 mV, 0.278%
     - 0.35%
     - clkbuf_leaf_3_clk (68.53, 54.27 um), run slice-route5
   * - xtp_top
     - VDD
     - 5.63 mV, 0.804%
     - 1.01%
     - _34910_ (370.01, 108.27 um), run top-route11
   * - xtp_top
     - VSS
     - 8.31 mV, 1.187%
     - 1.48%
     - delaybuf_18_clk (202.45, 113.94 um), run top-route11
   * - both levels
     - VDD
     -
     - 0.37% + 1.01% = 1.37%
     - make targets, runs slice-route5 and top-route11
   * - both levels
     - VSS
     -
     - 0.35% + 1.48% = 1.83%
     - make targets, runs slice-route5 and top-route11

.. image:: ir_xtp_slice_VDD.png
   :width: 45%
   :alt: xtp_slice VDD drop, run slice-route5

.. image:: ir_xtp_slice_VSS.png
   :width: 45%
   :alt: xtp_slice VSS drop, run slice-route5

The slice meets its share of 0.4% on both rails. Its worst spots are the clock
leaf buffers of the syndrome flops, which stand in the two channels between
facing 128x64 macros. Three changes to the slice's grid brought it there, each
judged by sign-off's ir check:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Grid
     - Worst drop VDD / VSS
   * - slice-route2
     - core M5 pairs on a 5.4 um pitch from the die's west edge; the rows at
       the soft channel's west edge ran 3.85 um from the macro halo to the
       first pair
     - 0.93% / 0.78%, delaybuf_17_clk at the channel's west edge
   * - slice-route3
     - pairs laid from 0.2 um inside the channel's west halo edge, so that
       one also stands inside its east edge, and a pair at every other rail
       end more than 1.0 um from a pair
     - 0.375% / 0.417%, clock leaf buffers in the syndrome channels
   * - slice-route4
     - as slice-route3, with a pair midway between each two pairs in the two
       syndrome channels, over the macros' rows only
     - 0.294% / 0.278%

The top's maps below are those of run top-route11, drawn by make ir-maps'
script from its sign-off run's voltage files.

.. image:: ir_xtp_top_VDD.png
   :width: 45%
   :alt: xtp_top VDD drop, run top-route11

.. image:: ir_xtp_top_VSS.png
   :width: 45%
   :alt: xtp_top VSS drop, run top-route11

In run top-route11 the worst nodes stand where they stood in run top-route10,
and both fell (0.804% VDD, 1.187% VSS, from 0.852% and 1.375%); the cause of
the fall was not analysed. In run top-route10 the worst VSS node is the clock's delay buffer
delaybuf_18_clk (202.4, 113.9 um), at the south edge of the slice row above
the clock port, where the tree's macro branch strings its delay buffers; the
worst VDD node (_34910_, 370.0, 108.3 um) lies in the 8 um channel between
u_slice3 and the rebuild buffers, which now stand under the row. Both rose
against run top-route9 (0.742% VDD, 0.984% VSS), and the cause of each was
not analysed further; no grid change was made for them. The text below
describes run top-route9's maps.

In run top-route9 the drop lay along the south edge of the slice row, in the
channels between the slices, and in the strip east of the eastern rebuild
buffer. The worst VSS node (place7431, a placement buffer at 412.1, 90.2 um)
stands at the die's east edge above that buffer, and the worst VDD node
(place7179, 370.1, 87.8 um) just west of the two buffers: cells that the
macros' halos and the die's edge leave with few straps around them. The
south part, where most of the top's cells stand, reads below 0.2%. Against
run top-route7 (0.816% VDD, 1.193% VSS) the drop is lower; since then the M8
straps went back to 1.6 um (run top-route8) and the top has fewer cells
(38,078 against 39,246), and which of the two lowered it was not measured.
Why the grid feeds the east strip worse has not been analysed, and no grid
change was made for these spots: the top meets its share with 1.0 point to
spare on VSS at virus power.


Estimates
=========

Every figure in this document is an estimate, for two reasons. The macro
powers in the table above are the specification's estimates, not
characterized figures, and they are a large part of the load (26 mW of the
power of each slice). The macros' timing views exist at the typical corner
only, so the clock arrival and switching times of their neighbours, from which
the workload's cell power follows, rest on a typical view with a 10% derate.
