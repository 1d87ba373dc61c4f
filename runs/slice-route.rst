=========================
xtp_slice to GDS, pass 1
=========================

The slice taken from RTL to GDS with ``make slice-gds slice-final-report`` at
NUM_THREADS = 8, on the flow of commit d1aa6b9, and then signed off with
``signoff run signoff/xtp_slice.toml -j 4``. This is the first pass through
clock tree, routing and sign-off, and it was run to see every class of
violation at full size.

.. image:: xtp_slice_final.png
   :width: 240

Floorplan change
================

The first global route of the slice, on the 13.5 um channel of the placement
run, ended with 11,857 overflows after one iteration, almost all of them
vertical on M3 and M5. A map of the congestion report put them at the channel's
mouth under the north band, where the 512 soft data bits enter the channel,
and along the macro edges. Cutting the reserve on M5 and M6 from 25% to 5% left
3,557. The channel was then widened to 22 um, and the slice became 88.51 x
177.66 um. Global routing now ends with 129 overflows after 10 iterations, in
the middle of the band, and the detailed router cleared them.

Clock tree
==========

The tree builder puts the 13 clock gates and the eight SRAMs on a macro tree.
The SRAMs are then clocked about 200 ps ahead of the registers, which covers
their 50 ps hold time. Hanging the SRAM clock pins on the register tree
instead was tried on the placement of the 13.5 um channel. On the nearest
leaf nets hold repair found 1,635 failing endpoints and ran out of its buffer
budget; two levels above them the SRAMs' clock arrivals spread from 201 to
515 ps. Both tries took the nearest leaf whether or not a clock gate
was ahead of it, which would have been wrong in function, and neither was
kept.

::

   Clock clk
     394.4 source latency u_extrinsic.result_valid_q$_SDFF_PN0_/CLK ^
    -128.6 target latency u_extrinsic.u_output_gate.u_icg/CLK ^
   [INFO RSZ-0032] Inserted 3760 hold buffers.
   worst slack max 19.3
   worst slack min 6.9

Where the 3,760 hold buffers sit was not broken down.

Routing and ECO
===============

Repairs on global-route parasitics stalled (repair_design made no step in 10
minutes), so timing is repaired after the tree and again after routing. The
detailed router took 44 minutes and left 2 markers. The ECO reads the routed
wires' parasitics and moves 17 cells on failing setup paths to LVT, which has
the same footprint, so no wire moves.

::

   eco routed: setup -7.9 ps, hold -3.8 ps
   eco: 17 cells moved to the faster flavour
   eco after the flavour swap: setup 47.0 ps, hold -3.8 ps

The first sign-off run found 6,927 min-area markers on M2 to M4: the ECO had
written its database after extraction, which drops the router's patches.
Extraction now runs in a session of its own, and the markers are gone.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - 88.51 x 177.66 um (1:2.01), 22.5% of the free core
   * - cells
     - 15,629 (1,733 flops, 5,927 buffers, 13 clock gates), LVT 28.6%, RVT 71.4%, SLVT 0%
   * - setup, 9_final with extracted parasitics and the built tree
     - +47.0 ps at SS (func), +2,492.8 ps (shift)
   * - hold
     - +17.0 ps at SS and -3.8 ps at FF in both modes, on one scan hop (the
       same in sign-off)
   * - wire
     - 162,223 um, 166,253 vias
   * - clock insertion (tests/signoff/targets.sh on 9_final)
     - SS 258.5 / 277.6 / 357.7 ps and FF 152.6 / 165.6 / 238.7 ps min /
       mean / max at the 1,733 registers; port registers -19.1 to +80.1 ps
       from the mean at SS
   * - power (sign-off, +test=workload)
     - 64.3 mW
   * - static IR drop at 1.25 times that power (tests/signoff/targets.sh)
     - VDD 1.07%, VSS 1.12% at u_syndrome.macro[0], against the slice's
       0.5% share of 3%

The worst setup paths are the soft input handshake into soft_ready and
soft_wait_q (15 cells from the soft_valid pin) and the syndrome read select
into the 64x256 write data. The first report of this run read the final
database with ideal clocks (+36.9 ps setup, +15.0 ps hold at FF); flow/report.tcl
now propagates the clocks after the tree, which gives the figures above.

Sign-off
========

::

   PASS  placement, grid, size, structure, design, lvs, equiv, crossings,
         parasitics, corners, rtl, exceptions, constrained, sdc, coverage,
         macros, power, bench, gatesim, drc, mutants
   FAIL  routing      fail rules/Metal_Spacing/M4: 2 ... u_soft.macro[0].u_sram.read_data[0] at 33.232 120.840 um
   FAIL  ir           fail drop/VDD: 0.85529 % (at most 0.4), 5.99 mV at u_syndrome.macro[0].u_sram.u_macro
                      fail drop/VSS: 0.89829 % (at most 0.4), 6.29 mV at u_syndrome.macro[0].u_sram.u_macro
   FAIL  slack        fail hold/func/FF: -0.003776 ns (at least 0), u_input.soft_wait_q[0]$_SDFFE_PN0P_/QN to soft_ready$_SDFF_PP0_/SI
   FAIL  clocks       fail port_skew/func/SS/clk: 0.080095 ns (at most 0.05), soft_group_q[0]$_DFF_P_/CLK at 0.3577, mean 0.2776
                      fail slew/func/TT: 183.29 ps (at most 60), soft_group_q[0]$_DFF_P_/CLK; 22 of 1733 pins over
   FAIL  electrical   fail slew/func/SS: 43 pins over; worst soft_llr_q[29]$_DFF_P_/SE 0.3485 ns (at most 0.32)

Each failing item stands in signoff/pending with its cause. The run was made
a second time with --record, with the same results (SIGNOFF OPEN, 22 checks
passing), and its figures are in runs/signoff.csv. The mutant run
passed its bars, with six survivors (rtl/xtp_slice_extrinsic.v lines 35 and
36, rtl/xtp_slice_syndrome.v lines 75 and 155, rtl/xtp_slice_soft.v lines 43
and 49) that still need a sharper test.

Next pass
=========

* a gap of a few tracks between the stacked 64x256 macros (routing);
* denser M5 and M6 straps around the 128x64 macros (ir);
* the 22 north-band registers on their own leaf buffers, and the scan enable
  tree buffered again after the tree (clocks, electrical);
* hold mended on the routed slice, with the router kept to the changed nets.
