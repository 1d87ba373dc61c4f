==============================
Tapaculo-XTP integration notes
==============================

xtp_top is delivered as a hard macro for the SoC floorplan, in ASAP7, with its
own power mesh up to M9 and its own supply pins at the bumps. It holds four
copies of the hardened slice xtp_slice and two 256x128 rebuild buffers. What
the ports do and the budgets of each interface are given in the interface
document, and the function, clocking and floorplan of the block in the
specification. This document gives what the SoC needs to place, power, clock,
time and test the block, and says which of its figures are signed off.


Views
=====

``make handoff`` writes the views of both levels from their final databases
into build/handoff/LEVEL/, where LEVEL is xtp_top or xtp_slice. Nothing of it
is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - LEVEL.gds
     - Layout. The top's holds the four slices' layout.
   * - LEVEL.lef
     - Abstract with pins and obstructions. Every layer that the level uses
       is obstructed over its shapes.
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - Timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), each written in a session that held its corner alone, from the
       routed netlist and extracted parasitics in func mode.
   * - LEVEL.v
     - Verilog netlist, without tap, filler and decap cells. The top's
       instantiates xtp_slice as a cell.
   * - LEVEL.spef
     - Parasitics extracted from the final layout. The top's stops at the
       slices' pins.
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - The level's constraints in each mode, as sign-off reads them after the
       clock tree, written out as plain SDC.
   * - LEVEL_pins.csv
     - Every pin shape with its edge, layer and centre, the supply pins
       included.

The xtp_slice views are needed with the top's netlist, SPEF and GDS, and they
are the views that the top was built and timed on. The slice's LEF is
written again with its pin table, and ``make handoff`` fails unless it equals
the LEF that the top was built with.

Each view is read back as part of ``make handoff``, in a fresh session of the
tool that consumes it. KLayout reads the GDS, whose one top cell must be the
level and lie within the LEF's outline, with the slices' layout in the top's.
OpenROAD reads the LEF and the three Liberty views, places the level as a macro
in an empty die and joins its VDD and VSS pins to the die's supply nets. The
LEF and Liberty pins must match at every corner. sta reads the kit's Liberty,
the slice's views, the netlist, the SPEF and the SDC of each mode, and a pin,
port or module that matches nothing fails the target. A view that does not load
therefore stops ``make handoff``. The read-back is seen to fail once on a
damaged copy of the slice's views (tests/cases/handoff_damaged_views.tcl).


Outline and origin
==================

The macro's origin is the lower left corner of its die, and the LEF gives its
size. The block is a rectangle of about 1.3:1 within the locked goal of
170,000 um2. The edges named below are those of the block placed R0. The core
spans the whole width and leaves 2.16 um at the south and north edges, where
the outer rails reach the straps.

The four slices stand in one row under a north strip that holds the soft
exchange port registers. Below the row the hard stream pipeline lies west,
the rebuild unit with both 256x128 macros east and the group tracker and
register port south. Each slice takes its part of the soft bus straight down
from the north pins above it.

The current floorplan (runs top-outline to top-route10) is 413.856 x
318.330 um, with the two 256x128 macros side by side at the east edge, 8 um
below the slice row (at the south-east corner up to run top-route9). The size
can change until the top is signed off.


Pins
====

Signal pins lie on the die edge, on M5 on the north and south edges and on M4
on the west and east edges. Each pin is 0.024 um wide on its track and
reaches 0.096 um into the die. Pins stand on the tracks of their layer, at
least two tracks apart. LEVEL_pins.csv gives the place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 52

   * - Edge
     - Layer
     - Ports
     - Arrangement
   * - north
     - M5
     - sx_llr_*, sx_ext_*
     - Bits 256p to 256p+255 of sx_llr_data and sx_ext_data lie straight
       above slice p, each over the slice's own pin of that position, LLR and
       extrinsic nibbles of one position side by side. The soft exchange
       controls and tags lie over the channel between slices 1 and 2.
   * - west
     - M4
     - hs0_*, hs1_*
     - Below the slice row. The data bits of the two streams alternate
       (hs0_data[b], hs1_data[b]) from south to north, with the valid,
       ready, group, member, beat and fail pins of hs0 and then hs1 between
       bits 127 and 128.
   * - east
     - M4
     - rb_*
     - From 2 um above the rebuild buffers' halo, which stand at the east
       edge 8 um below the slice row, to 2 um below the top of the row, beside
       u_slice3: controls first and then rb_data from south to north.
   * - south
     - M5
     - clk, pclk, prst_n, rst_n, reg_*, scan_en, scan_in, scan_out
     - clk at the middle of the edge. The register port and pclk and prst_n
       lie west of it, and rst_n, scan_en and the top's scan chains east of
       it. Each slice's scan pairs lie straight below that slice.


Power
=====

The block has VDD and VSS only, on one supply of 0.7 V nominal (0.63 V at SS
and 0.77 V at FF). Its supply pins are on M9. Each is a piece of an M9 strap
under a bump pad, 1.6 um wide and as tall as the pad, and the LEF lists them
as pins VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - bump pads
     - 16 um square, VDD and VSS each on a 50 um pitch
   * - VDD array
     - east column 12.5 um (a quarter pitch) in from the east edge, first
       row 25 um (half a pitch) up from the south edge
   * - VSS array
     - offset from the VDD array by 25 um in x and in y
   * - pads used
     - every pad that lies wholly inside the die
   * - M9 and M8
     - straps at a pitch of 50/7 um per net: M9 vertical, 1.6 um wide,
       with a strap under every bump column; M8 horizontal, 1.6 um wide.
       The block routes no signal on M8 or M9.
   * - M7
     - straps across the die, denser over the slice row and over the rebuild
       buffers
   * - M1 to M6
     - the block's own grid and the slices' grids, obstructed in the LEF

The SoC places its bumps on the block's pads and joins them to the M9 pins.
No SoC wire may cross the block on M1 to M9.

The limit on static drop is 3% per rail at 1.25 times virus power, measured
from the bumps. The block's two levels take all of it (0.4% for a slice and
2.0% for the top at virus power, 3.0% together at 1.25 times, derived in the
IR report), and the analysis feeds the grid at the pads at the nominal supply.
The SoC therefore has no share of that 3%, and the drop of the package and of
whatever feeds the bumps must fit in the SoC's own supply budget. The IR
report gives the drop of each level and rail and where it lies.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - func
     - shift
     - Notes
   * - clk
     - 1.0 ns
     - 10 ns
     - Pin at the middle of the south edge. Every register but the register
       port's front end.
   * - pclk
     - 5.0 ns
     - 10 ns
     - Register port front end. Asynchronous to clk.

Each clock has its own tree inside the block. The tree of clk reaches the
slices' clock pins, the rebuild buffers and the top's registers, and the tree
of pclk the register port's front end. The insertion delay from each clock
pin to the block's registers is given by the Liberty views. The budgets of
the interfaces count from the mean clock arrival at the block's port
registers, and sign-off requires every port register to lie within 50 ps (5%
of the period) of that mean at every corner. An SoC register that sends to or
takes from the block must be clocked at that mean arrival, so the SoC's tree
must reach clk's pin earlier than those registers by the block's insertion
delay. In the sign-off of run top-route12 (commit 0080421) the port
registers of clk lie within 29.8 ps of their mean at SS (477.6 ps), 21.3 ps
at TT and 20.6 ps at FF, the scan chains' first and last flops included. pclk's port registers lay within 3.6 ps of their mean of
66.1 ps at SS in run top-route10.

The block's constraints allow 30 ps of setup and 8 ps of hold uncertainty on
both clocks. Every input, clocks included, is timed as driven by
BUFx4_ASAP7_75t_L, and every output carries 10 fF. Between clk and pclk every
crossing is bounded to 1.0 ns with no hold check, so the two clocks may come
from unrelated sources.


Port timing
===========

The interface budgets are the delay that the SoC side may take outside the
block, from the mean clock arrival at the block's port registers, with a
minimum delay of zero. They are the same for inputs and outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - func
     - shift
   * - sx_* (soft exchange)
     - 650 ps of clk
     - 4.0 ns
   * - hs0_*, hs1_* (hard streams)
     - 450 ps of clk
     - 4.0 ns
   * - rb_* (rebuilt sectors)
     - 400 ps of clk
     - 4.0 ns
   * - reg_* (register port)
     - 2.0 ns of pclk
     - 4.0 ns
   * - scan_en, scan_in, scan_out
     - 40% of the period of the chain's clock
     - 40% of the period

The last scan pair, scan_in[59] and scan_out[59], is timed on pclk, and every
other scan pair and scan_en on clk. In func mode scan_en must be held low,
and in shift mode high. rst_n and prst_n have no timing relation to either
clock, and the block bounds the path from each to its synchronizer to 1.0 ns.
The SDC of each mode in the views states all of this exactly.

The Liberty views of the top are written in func mode, so the SoC's timing of
the block in shift mode needs the netlist, SPEF and LEVEL_shift.sdc.


Resets
======

rst_n resets the clk domain and prst_n the pclk domain. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. Both clocks must run while a reset is low, and each reset pin must
stay low for at least four pclk cycles. The resets need no order. Each may be
asserted and released alone, and the specification gives the effect of each.
After a reset ends, a port takes a transfer only once the logic behind it has
left reset, so the SoC must wait for the block's ready or acknowledge rather
than count cycles.


Scan
====

The block is full scan with 60 chains, and each chain holds the flops of one
clock domain. Both clocks run at 100 MHz in shift mode, with scan_en high.
scan_en also drives the test enable of every clock gate, so every gated clock
runs in shift.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Ports
     - Clock
     - Chains
   * - scan_in[10s+c], scan_out[10s+c]
     - clk
     - chain c (0 to 9) of slice s (0 to 3)
   * - scan_in[40] to [58], scan_out[40] to [58]
     - clk
     - the top's chains
   * - scan_in[59], scan_out[59]
     - pclk
     - the register port's front end

A chain holds at most 400 flops. In the current build (runs slice-route5
and top-route9, where make scan-shift passes through every chain) each slice's ten chains hold 173 or 174 flops (1,733 per
slice), the top's 19 clk chains 395 or 396 and its pclk chain 55, 14,508
flops in all. The chains are stitched by placement, so their order follows
the final layout and is given by the netlist.


Memories
========

The 34 macros are the kit's abstract memories, which have a LEF, a Liberty
view at the typical corner only and no layout. Their cells in the GDS are
empty, so they must be replaced by real memories of the same size and pins
before the layout can be manufactured.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Kit cell
     - Use
     - Count
     - Power at virus load (estimate)
   * - fakeram7_64x256
     - soft state
     - 4 per slice, 16
     - 4.0 mW each
   * - fakeregfile_128x64
     - syndromes
     - 4 per slice, 16
     - 2.5 mW each
   * - fakeram_256x128
     - rebuild buffers
     - 2 at the top
     - 3.5 mW each

Every figure that rests on these macros is an estimate. This holds for
their power in the IR and power figures, and for their timing, which the
block's constraints derate by 10% since it exists at one corner only.


Status
======

The design is not signed off. xtp_slice passed a whole sign-off run with
--record and with --release (runs slice-route4 and slice-route5). xtp_top's
latest layout (run top-route12, commit 0080421) routes on M2 to M7 as the
specification gives, with 1 router marker after the route and both routed
ECO rounds (drc passes at sign-off), and meets hold and port skew, but
misses setup by 15.8 ps at SS on inputs of the soft exchange port and
clock-pin slew by 10.4 ps at TT, and 10 signal pins' slew stay open
(runs/top-route12.rst). The hand-off views of both levels were last written
and read back by make handoff from the final databases of runs slice-route5
and top-route11, not from top-route12's. The items
still open stand in signoff/pending, each with its figure and cause, and the
README gives the state of every target. The hand-off views are written from
the best routed database of each level, so a view can be handed over before
its level signs off, and it then carries the open items of that level.
