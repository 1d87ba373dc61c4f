=====================================
xtp_top IR estimate on the floorplan
=====================================

The static drop of the top's grid, estimated before placement with the bump
arrays as sources (make target top-ir, flow/ir_estimate_xtp_top.tcl), at 1.25
times virus power. Each slice draws 35.1 mW (26 mW of macros and its logic,
2.5 W/mm2 over the row), each 256x128 buffer 3.5 mW and the top's cells
11.6 mW, spread as the floorplan places them. Every 16 um pad feeds the grid at
five points on each M9 strap under it.

::

   virus power: slices 35.1 mW each, buffers 3.5 mW each, top cells 11.6 mW (north strip 1.8 mW), total 159.2 mW
   Net              : VDD
   Worstcase IR drop: 1.38e-02 V
   Percentage drop  : 1.97 %
   Net              : VSS
   Worstcase IR drop: 1.21e-02 V
   Percentage drop  : 1.73 %

The top's share of the limit is 2.0% at virus power, 2.5% at 1.25 times, so
both rails lie within it, and the slices' 0.5% at 1.25 times comes on top.
On the first grid (straps every 10 um a net, the buffers' M7 at 2.7 um) VDD
read 3.30% and VSS 3.02%, with the worst spot over the two buffers on the
east edge, which draw 6.25 mA through their own stacks. Straps every 50/7 um
brought VDD to 2.80%, and the buffers' M7 at 1.35 um to 2.37%. The final
grid has all three.

The figures rest on the plan's power estimates and on typical-only SRAM
views, so they are estimates. The sign-off ir check on the routed design,
and the slice's own drop, have not been run.
