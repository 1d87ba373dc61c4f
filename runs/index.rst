====
Runs
====

Each row is a run that reached the stage named, at NUM_THREADS = 8. Timing is
at the SS corner in func mode, with ideal clocks and placement parasitics at
placement and with extracted parasitics once routed; hold is the worse of SS
and FF. Overflow is the global-route overflow, after two iterations at
placement and after ten in the routing stage. DRC counts the router's checker
markers in sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice-place-stacked-pairs
     - xtp_slice
     - placement
     - +101.6
     - 0
     - -9.5
     - 16,443
     - not routed
     - 1,551
     - slice-place-stacked-pairs.rst
   * - slice-place
     - xtp_slice
     - placement
     - +151.5
     - 0
     - -8.7
     - 757
     - not routed
     - 1,548
     - slice-place.rst
   * - top-ir-floorplan
     - xtp_top
     - floorplan IR estimate
     - 
     - 
     - 
     - 
     - not routed
     - 
     - top-ir-floorplan.rst
   * - top-place, repair in the placement's session
     - xtp_top
     - placement
     - -405.0
     - -70,311
     - +2.2
     - 3,681
     - not routed
     - 4,800
     - top-place.rst
   * - top-place, RTL of d5ee786, repair in its own session
     - xtp_top
     - placement
     - +4.0
     - 0
     - +2.2
     - 17,423
     - not routed
     - 4,279
     - top-place.rst
   * - top-place, no north-strip region
     - xtp_top
     - placement
     - +2.1
     - 0
     - +2.5
     - 3,666
     - not routed
     - 4,369
     - top-place.rst
   * - slice-route
     - xtp_slice
     - GDS and sign-off
     - +47.0
     - 0
     - -3.8
     - 129
     - 2
     - 1,872
     - slice-route.rst
   * - top-route
     - xtp_top
     - GDS and sign-off
     - -174.3
     - -949
     - -130.9
     - 0
     - 0
     - 5,374
     - top-route.rst
   * - top-clock (commit 11d1393)
     - xtp_top
     - global route (detailed route not finished)
     - -140.5
     - -896.5
     - -32.3
     - 156
     - not routed
     - not measured
     - top-clock.rst
   * - slice-pass2 (branch commit 7476600)
     - xtp_slice
     - routed ECO (82 markers after it)
     - -16.4 at global route
     - -66.8 at global route
     - +2.5 at global route
     - 0
     - 82 (router, after the ECO)
     - not measured
     - slice-route2.rst
   * - slice-route2 (commit bde52cf)
     - xtp_slice
     - GDS and sign-off
     - +39.8
     - 0
     - +8.8
     - 0
     - 0
     - 1,742.5
     - slice-route2.rst
   * - slice-ir-straps (trial of bde52cf's flow)
     - xtp_slice
     - detailed route and sign-off ir
     - -2.0 after the tree
     - -2.0 after the tree
     - +5.1 after the tree
     - 0
     - 0 (router)
     - not measured
     - slice-route2.rst
   * - top-outline-trial (commit 82d6185)
     - xtp_top
     - global route; first detailed-route iteration
     - -135.7
     - -1,257.0
     - -3.0
     - 163
     - 10,406 (router, first iteration)
     - not measured
     - top-outline.rst
   * - top-outline (commit ffd52fa)
     - xtp_top
     - global route
     - -97.6
     - -2,366.9
     - -24.8
     - 640
     - not routed
     - not measured
     - top-outline.rst
   * - top-m8 (trial of 6b3e561's flow, slice of slice-route2, 6 threads)
     - xtp_top
     - global route; three detailed-route iterations
     - -180.9
     - -339.8
     - -48.0
     - 0
     - 12,022, 2,018, 1,567 (router, first three iterations)
     - not measured
     - top-crossing.rst
   * - top-owner-move (trial, 4 threads)
     - xtp_top
     - global route
     - -168.4
     - -1,575.9
     - -69.7
     - 0
     - not routed
     - not measured
     - top-crossing.rst
   * - top-owner-clone (trial, 4 threads)
     - xtp_top
     - global route
     - -49.8
     - -202.6
     - -69.7
     - 0
     - not routed
     - not measured
     - top-crossing.rst
   * - top-adjust (trial, 4 threads)
     - xtp_top
     - global route
     - -55.5
     - -614.3
     - -35.5
     - 0
     - not routed
     - not measured
     - top-crossing.rst
   * - slice-route3 (commit 938a436)
     - xtp_slice
     - GDS and sign-off with --record
     - +35.8
     - 0
     - +2.7
     - 0
     - 0
     - 1,744
     - slice-route3.rst
   * - top-route3 (commit 73c6f5f, slice of slice-route3)
     - xtp_top
     - global route
     - -234.9
     - -662.7
     - -70.4
     - 0
     - not routed
     - not measured
     - top-crossing.rst
   * - top-gate-hold (trial on top-route3's placement, 6 threads)
     - xtp_top
     - global route
     - -27.8
     - -103.4
     - -76.2
     - 0
     - not routed
     - not measured
     - top-crossing.rst
   * - slice-route4 (commit ef73128)
     - xtp_slice
     - GDS and sign-off with --record
     - +36.3
     - 0
     - +2.7
     - 0
     - 0
     - 1,744.4
     - slice-route4.rst
   * - top-route4 (commit ef73128, slice of slice-route4)
     - xtp_top
     - global route; detailed route started
     - -24.7 on func paths (-237.3 on a scan hop)
     - -329.9
     - -89.0
     - 0
     - not finished
     - not measured
     - top-crossing.rst
   * - top-route5 (commit 8c91696, slice of slice-route4)
     - xtp_top
     - detailed route, stopped in its seventh iteration at 106 markers (97 of them M8 spacing at the 1.6 um straps)
     - -236.1 at global route (scan hop; -12.8 on func paths)
     - -324.9
     - -105.7
     - 0
     - not finished
     - not measured
     - top-route5.rst
   * - top-route6 (commit 315b345, slice of slice-route4)
     - xtp_top
     - detailed route with 0 markers; routed ECO not finished
     - -13.3 after the ECO's flavour swap (extracted, func, SS)
     - not measured
     - -89.2 routed, +10.0 after the ECO's hold repair (not yet routed)
     - 0
     - 0 after detailed route
     - not measured
     - top-route6.rst
   * - top-route7 (commit ebb04e4, slice of slice-route4)
     - xtp_top
     - routed ECO with a setup repair, final, GDS; the ECO's route stopped on DRT-1231, routed every net again and ended at 226 markers
     - -114.8 (final, extracted, func, SS)
     - -1,261.8
     - -7.2 func SS, -38.1 shift FF
     - 0
     - 226 after the ECO's route
     - 5,710.7 (cells, final)
     - top-route7.rst
   * - top-route8 (commit 05a2060, slice of slice-route4)
     - xtp_top
     - route on M2 to M7 with 0 markers, routed ECO in its own session (0 markers), final, GDS
     - -186.0 (final, extracted, func, SS); -115.4 at global route
     - -1,347.8
     - -39.9 SS, -51.6 FF
     - 0
     - 0 after the ECO's route
     - 6,325.5 (cells, final)
     - top-route8.rst
   * - slice-route5 (commit e168d93, empty build folder)
     - xtp_slice
     - GDS and sign-off with --record and --release
     - +30.4 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 1,743.9
     - slice-route5.rst
   * - top-route9 (commit e168d93, empty build folder, slice of slice-route5)
     - xtp_top
     - route (0 markers), two routed ECO rounds (0 markers), final, GDS, sign-off with every check
     - -189.8 (final and sign-off, func, SS); -22.6 at global route
     - -578.3
     - +6.3 FF, +10.1 SS (final); hold met at sign-off
     - 0
     - 0 after each ECO round's route; drc passes at sign-off
     - 5,627.8 (cells, final)
     - top-route9.rst
   * - top-route10 (commit 1395cb4 and the ECO fixes of commit 214ad19, slice of slice-route5)
     - xtp_top
     - route (0 markers), two routed ECO rounds (0 markers), final, GDS, sign-off with every check
     - -70.7 (final, func, SS, 1 endpoint); -3.0 at global route
     - -70.7
     - +2.6 SS, +3.8 FF (final)
     - 0
     - 0 after the route and after each ECO round's route
     - 5,624.7 (cells, final)
     - top-route10.rst
   * - top-route11 (commit 8cbf589, slice of slice-route5)
     - xtp_top
     - route (0 markers), two routed ECO rounds (0 markers), final, GDS, sign-off with every check
     - -1.7 (sign-off, func, SS, 18 endpoints); +8.2 (final report); -26.3 at global route
     - -6.7 (sign-off)
     - +4.1 (sign-off)
     - 0
     - 0 after the route and after each ECO round's route; drc passes at sign-off
     - 5,750.3 (cells, final)
     - top-route11.rst
   * - release1 (make signoff from a clean checkout; slice at commit 07db2da, top at commit e6fab59)
     - both
     - slice signed off; top route (0 markers), two routed ECO rounds (0 markers), final, GDS, sign-off with every check
     - +2.8 (sign-off, func, SS); +14.4 (final report); -26.1 at global route
     - 0 (sign-off)
     - -23.6 SS, -22.5 FF (sign-off, 180 and 254 endpoints)
     - 0
     - 0 after the route and after each ECO round's route; drc passes at sign-off
     - 5,716.2 (cells, final)
     - release1.rst
   * - top-route12 (make top in the work folder; synthesis at commit 06fcc6f, tree on at commit 0080421; slice from release1's files, signed off)
     - xtp_top
     - route (1 marker), two routed ECO rounds (1 marker), final, GDS, sign-off with every check
     - -15.8 (sign-off, func, SS); -12.4 (final report); -8.9 at global route
     - -1,051 (sign-off)
     - +8.1 SS, +9.0 FF (sign-off)
     - 0
     - 1 after the route and after each ECO round's route (M2 spacing, VSS to clk_regs); drc passes at sign-off
     - 6,065.6 (cells, final)
     - top-route12.rst
