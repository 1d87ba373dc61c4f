====================
xtp_slice placement
====================

The slice taken from RTL through synthesis, floorplan, power grid, scan
insertion and timing-driven placement with ``make slice`` from an empty build
folder, at NUM_THREADS = 8. Timing is at placement with ideal clocks and
placement parasitics, 30 ps setup and 8 ps hold uncertainty, 5% OCV (10% on
the macros), scan flops and clock gates in, and the scan enable held as in
sign-off.

.. image:: xtp_slice_place.png
   :width: 240

::

   xtp_slice 5_place, mode func
   ss setup: WNS 151.5 ps, TNS 0.0 ps
   ss hold: WNS 14.6 ps, TNS 0.0 ps
   ff setup: WNS 328.0 ps, TNS 0.0 ps
   ff hold: WNS -8.7 ps, TNS -43.5 ps
   worst setup paths at ss:
        151.5 ps    4 cells  rst_n -> u_soft.write_phase[0][0]$_SDFF_PN0_/D
        158.8 ps   13 cells  u_soft.pair_q$_DFF_P_/QN -> u_soft.macro[2].u_sram.u_macro/wd_in[44]
   outline 80.028 x 160.650 um, core 12813.3 um2, macros 7348.0 um2
   utilization 28.3% of the area that macros leave free (cells 1548.2 um2, taps and fill aside)
   cells          11685
   flops           1733
   LVT share 34.8%
   RVT share 65.2%
   SLVT share 0.0%
   global route: usage 24.96%, overflow 757 after 2 iterations (15 s)

Size
====

Synthesis gives 10,106 cells and 8 macros (1,287.7 um2 of standard cells) at
SOFT_LANES = 64, and 11,685 cells as placed. At 32 lanes the unit synthesis
gave only about 200 cells fewer, because the lanes are small and 32 lanes add
the muxes that pick each half. SOFT_LANES stays at 64, the end of the accepted
range that comes nearest 19,000 cells. The count as placed is still well below
19,000 before the clock tree and hold repair, which are not run yet.

Utilization
===========

At 53% of the free area and 1:2, the cells would give an outline of 70.8 x
141.6 um. That leaves 4.3 um between the two columns of 64x256 macros, which
can hold neither the lanes nor the 2,000 macro pins that face the channel. The
floorplan script therefore keeps the plan's 13.5 um channel as a floor, and
the floor sets the outline at 80.03 x 160.65 um, so utilization is 28.3%
against the specification's 53%. This stands in signoff/pending.

Not run
=======

Clock tree, hold repair, routing and the slice's own IR estimate. The hold
misses at FF are at the macros' input pins (50 ps library hold) and are left
for hold repair after the clock tree.
