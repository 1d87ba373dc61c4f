=======================
xtp_top to GDS, pass 1
=======================

The top taken from RTL to GDS with ``make top-gds top-final-report`` at
NUM_THREADS = 8, started on commit 4e46b03, with the slice's views from run
slice-route. Its stage scripts through routing are those of this commit. The
views were written from the slice's final database before extraction was moved
to a session of its own. Written again from the final database of run
slice-route, all five (LEF, netlist and the three Liberty corners) are byte for
byte the same, so the top stands on that slice.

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

Detailed routing took 2 hours 27 minutes at 8 threads and 26 GB, and ended
with no marker. The markers after each pass of the router:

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
     - 77, 17, 17, then 3 for 14 passes of 3 minutes, then 0
     - 65

The make run that routed the top had been started before extraction moved to a
session of its own, so its ECO stage found no routed parasitics and stopped.
The stages after routing (extraction, eco, final, extraction, gds and the two
reports) were then run by hand in the order that flow/top.mk now gives, with
the same settings and thread count.

Final
=====

.. image:: xtp_top_final.png
   :width: 320

::

   xtp_top 9_final, mode func
   ss setup: WNS -174.3 ps, TNS -949.0 ps
   ss hold: WNS -130.9 ps, TNS -2353.1 ps
   ff setup: WNS 104.7 ps, TNS 0.0 ps
   ff hold: WNS -129.5 ps, TNS -38037.5 ps
   worst setup paths at ss:
       -174.3 ps    8 cells  owner_valid$_SDFFE_PN0P_/QN -> u_slice3/soft_valid
       -172.7 ps    8 cells  owner_valid$_SDFFE_PN0P_/QN -> u_slice0/soft_valid
        -85.8 ps    7 cells  owner_valid$_SDFFE_PN0P_/QN -> u_slice0/soft_refuse
        -54.1 ps   13 cells  owner_valid$_SDFFE_PN0P_/QN -> u_soft_port.u_skid_gate.u_icg/ENA
        -46.4 ps    7 cells  u_soft_port.llr_select[3].skid_select_q$_DFF_P_/QN -> scan_out[42]
   cells          40705
   flops           6480

Shift mode meets setup (+772.2 ps) and misses hold by 114.9 ps at FF. The ECO
moved 26 cells to LVT. The top has 476,042 um of signal wire and 348,658 vias;
the GDS holds the four slices' layout. All the setup misses start at
owner_valid, the soft-state owner flag, whose fan-out to the four slices'
soft_valid and soft_refuse inputs crosses the die; the hold misses are the
soft exchange inputs (sx_llr_valid into offered_q) and the scan hops of the
soft port, between registers that the tree clocks up to 250 ps apart.

Sign-off
========

``signoff run signoff/xtp_top.toml -j 8`` on this layout, whole, in both
modes, from 02:23 to 03:47. The drc deck ran on 373 of the die's 1,862
windows and found no marker in the judged rules.

::

   PASS  lock, rebuilt, size, design, equiv, parasitics, bench, corners,
         placement, coverage, grid, macros, gatesim, rtl, power, mutants,
         lvs, exceptions, constrained, sdc, ir, routing, drc, goals
   FAIL  structure    fail constant_output: 6 constant outputs not listed ...: reg_rdata[23], reg_rdata[24], ...
                      fail unread_input: 23 unread inputs not listed ...: reg_wdata[10], reg_wdata[11], ...
   FAIL  crossings    fail unlisted/func: 68 crossings with no [[crossing]] entry: acknowledge_level (clk) to
                      u_register_front.u_acknowledge_sync.stage1_q (pclk), ...
   FAIL  electrical   fail slew/func/SS: 139 pins over; worst u_soft_port.skid_data_q[393]$_DFF_P_/SI 0.6934 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.17429 ns (at least 0), owner_valid$_SDFFE_PN0P_/QN to u_slice3/soft_valid
                      fail output_setup/func/SS: -0.039506 ns (at least 0), ... skid_select_q$_DFF_P_/QN to scan_out[42]
                      fail hold/func/FF: -0.11735 ns (at least 0), sx_llr_valid to u_soft_port.offered_q$_DFF_P_/D
   FAIL  clocks       fail port_skew/func/SS/clk: 0.19906 ns (at most 0.05), u_soft_port.llr_select[1].skid_select_q$_DFF_P_/CLK
                      fail slew/func/TT: 75.082 ps (at most 60), u_soft_port.skid_data_q[868]$_DFF_P_/CLK; 3 of 6480 pins over
   FAIL  record       the top's figures are not in runs/signoff.csv
   OPEN  levels       fail xtp_slice: build/signoff/xtp_slice/report.json says OPEN
   SIGNOFF FAIL xtp_top (not signed off): 24 passed; failed: structure, crossings, slack, clocks, electrical, record; open: levels

Figures of the run: 40,711 cells placed, 476,043 um of wire, no router
violation, power 285.6 mW (269.8 mW of it the slices and macros), clock
latency 763 ps, clock skew 230 ps, port skew 199 ps.

structure and crossings failed for want of entries in the configuration: the
register bits with no field (reg_rdata 23 to 26, 29 and 31 read as zero,
reg_wdata 9 to 31 are ignored), and the register port's synchronizers,
resets, held data and the slices' constant lane count. With those entries,
``signoff run signoff/xtp_top.toml --only structure,crossings`` passes both
(7 of 7 and 8 of 8 items). The other failures stand in signoff/pending.

The drop at the workload's power is 1.34% on VDD and 1.03% on VSS against
2.0%, from the 1,050 VDD and 945 VSS bump feed points. At 1.25 times that
power it scales to 1.68% and 1.29%, and with the slice's 1.07% and 1.12% the
two levels add to 2.75% and 2.41%, within the 3% per rail. Own checks on this
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (tests/signoff/scan_shift.sh)
     - PASS: slice 10 chains of 173 to 174; top 60 ports, 13,412 flops,
       chains of 55 to 339
   * - four-state (tests/signoff/four_state.sh)
     - PASS on the RTL and on the final netlists of both levels
   * - flat timing (tests/signoff/flat_timing.sh)
     - FAIL: func setup -246.5 ps at SS (owner_valid into u_slice3's
       soft_ready), hold -157.2 ps at SS and -133.1 ps at FF; shift setup
       -527.7 ps at SS (scan_en into the slices' clock-gate test enables),
       hold -114.9 ps at FF
   * - targets (tests/signoff/targets.sh)
     - aspect 1.300:1, channels 9.99 um, SLVT 0%; clk insertion 732 / 763
       / 962 ps at SS; port registers -30.7 to +199.1 ps from the mean; drop
       at 1.25 times 1.21% VDD and 1.10% VSS

The targets script reads the top's drop lower than sign-off does (1.21% at
1.25 times against sign-off's 1.34% at 1.0), so its top figure is not relied
on above; the two solvers' feed points and layer resistances differ, and the
cause was not looked into.

Flat timing finds the worst setup path across the boundary: owner_valid
leaves the top with little of the top's share of the period, and the slice's
input logic to soft_ready takes 15 cells. Neither level's own timing sees the
sum.

Next pass
=========

* the ungated registers of the top on the gated trees' level, and the top's
  insertion delay brought down from about 900 ps;
* the scan hops of the soft port stitched within one clock-gate group;
* hold mended on the routed top.
