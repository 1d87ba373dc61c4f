=================================
xtp_slice syndrome channel straps
=================================

Sign-off of run slice-route3 left the static drop at 0.417% on VSS and 0.375%
on VDD against 0.4%, at the clock leaf buffers of the syndrome flops
(clkbuf_leaf_3_clk and clkbuf_leaf_0_clk). They stand in the two channels
between facing 128x64 macros, about 1.5 um from a core pair. Run slice-route4
is make's build of the slice from commit ef73128, whose flow adds a pair
midway between each two pairs in those channels, over the macros' rows
only. The final layout (runs/xtp_slice_route4.png, drawn by flow/report.tcl
from the final database) keeps the floorplan of run slice-route2. The grid
stage::

   syndrome channel 17.73 to 27.73 um: pair at 20.950 um
   syndrome channel 17.73 to 27.73 um: pair at 25.433 um
   syndrome channel 63.20 to 73.20 um: pair at 65.124 um
   syndrome channel 63.20 to 73.20 um: pair at 69.550 um
   rail-end pairs: 12, shapes clipped or removed: 10950

Global route ended with no overflow, setup -38.0 ps and hold +8.6 ps, as in
run slice-route3. The detailed route reached 0 markers in its fifth
iteration. The ECO's route ended with no marker and without a DRT-1231 stop::

   eco after hold repair: setup 36.2 ps, hold 10.1 ps
   eco: 23 cells new or resized, 46 nets to route again
   eco func after the ECO: setup 36.2 ps, hold 3.1 ps

Stage wall times at NUM_THREADS = 8, on a machine that ran the top's trials
and a sign-off run at the same time: floorplan 18 s, scan 30 s, place 95 s,
cts 120 s, grt 64 s, route 1,597 s, eco 1,920 s, final 18 s. The grid stage
printed a wrong time, since flow/pdn_xtp_slice.tcl reuses the name of the
stage's start time for a strap position; it took about a minute.

Sign-off
========

The first sign-off run on this database found the drop met and failed only on
the pending row that still listed it::

   FAIL  ir           2 of 3 items passed, 1289 s
         fail pending/drop/*: nothing fails under the pending row xtp_slice:ir:drop/*: remove the row
   SIGNOFF FAIL xtp_slice (not signed off): 27 passed; failed: ir

With the row removed, ``signoff run signoff/xtp_slice.toml -j 4 --record``
was run again on the same database (about 31 minutes at -j 4 beside the top's
detailed route)::

   PASS  ir           2 of 2 items passed, 1152 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

xtp_slice is signed off at this database, and runs/signoff.csv holds its
figures. ``signoff run signoff/xtp_slice.toml -j 4 --release`` on the same
database, with nothing of the slice pending, ended::

   SIGNOFF PASS xtp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route3
     - slice-route4
   * - setup, func SS
     - +35.8 ps
     - +36.3 ps
   * - hold, FF
     - +2.7 ps
     - +2.7 ps (soft_llr[13] to soft_llr_q[13])
   * - port-register skew, SS
     - 20.8 ps
     - 19.6 ps
   * - clock-pin slew, TT
     - 35.6 ps
     - 36.0 ps
   * - static drop VDD
     - 0.375%
     - 0.294% (2.05 mV at clkbuf_leaf_0_clk)
   * - static drop VSS
     - 0.417%
     - 0.278% (1.95 mV at clkbuf_leaf_3_clk)
   * - cell area
     - 1,744 um2
     - 1,744.4 um2
   * - wire length
     - 157,430 um
     - 157,470 um

The final report reads 13,188 cells and 55.4% of the core by every instance
but fill, with no SLVT cell. The drop maps of this run are
doc/ir_xtp_slice_VDD.png and
doc/ir_xtp_slice_VSS.png.

Hold at FF is 2.7 ps, on a soft LLR input whose budget counts from the port
registers' mean arrival. Flat timing across both levels read hold inside a
block 4 to 6 ps worse than the block alone on another design, so this margin
may not hold in flat timing; flat timing has not run on this slice, since it
needs a routed top. tests/signoff/scan_shift.sh passes on this slice (10
chains, 1,733 flops, 173 and 174 long). Not run on this slice: four-state
simulation and make handoff.
