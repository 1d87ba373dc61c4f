=========================================================
xtp_slice rebuilt from an empty build folder, signed off
=========================================================

Run slice-route5 is make's build of the slice (``make slice NUM_THREADS=8``)
in a checkout whose build folder was empty, from the flow of commit e168d93.
That commit's only change on the slice's path is a hook in
flow/global_route.tcl that sources a level's own global-route script where one
exists; the slice has none, so its stages ran as in run slice-route4 (commit
ef73128), with new stamps for global route and after. The synthesis to tree
stages ran once, were left in place when make was stopped in the first
detailed route to add that hook, and the run went on from global route.

Stage wall times at NUM_THREADS = 8, from the stage logs (stage_time lines)
and file times: synthesis under 1 minute, floorplan 8 s, grid about 30 s (the
grid log prints a wrong time, see run slice-route4), scan 18 s, place 47 s,
tree 50 s, global route 26 s, detailed route 662 s, extraction 11 s, ECO
1,207 s, final 8 s, then GDS, reports and the four Liberty views in about
3 minutes: 44 minutes from the global route to the views.

::

   grt:   overflow 0, wire length 179,449 um; setup -38.0 ps, hold +8.6 ps
   route: markers after each iteration 4,101, 763, 537, 18, 0
   eco:   routed setup -52.8 ps, hold 6.9 ps (the ECO's own figures)
          21 cells to the faster flavour: setup 42.3 ps
          hold repair: hold 1.1 ps; 17 cells new or resized, 34 nets routed again
          one DRT-1231 stop (u_syndrome.data1_q[53]/SE), its cell's nets routed again
   final (flow/report.tcl, extracted parasitics, func):
          ss setup WNS 30.4 ps, ss hold 16.5 ps, ff hold 6.4 ps

Its routed ECO differs from run slice-route4's in a few cells (17 against 23
changed), as the release run of commit 05a2060 found too.

Sign-off
========

``signoff run signoff/xtp_slice.toml -j 5 --record`` on this layout (every
check, about 10 minutes)::

   SIGNOFF PASS xtp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup 30.4 ps, hold 3.4 ps, 10,392 timed endpoints, power 63.93 mW, wire length 157,350 um
   ir: VDD 0.294% (2.05 mV at clkbuf_leaf_0_clk), VSS 0.278% (1.95 mV at clkbuf_leaf_3_clk), at most 0.4%
   drc: pass on 38 of 190 windows (sign-off's draw)
   mutants: pass (all 86.7%, control 70.0% by the design's own bench)

runs/signoff.csv holds its figures. ``signoff run signoff/xtp_slice.toml -j 4
--release`` on the same layout (its own out folder) ended
``SIGNOFF PASS xtp_slice: 29 passed`` with the record check passing against
those figures.
