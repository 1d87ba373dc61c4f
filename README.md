# Tapaculo-XTP

Tapaculo-XTP is the cross-track parity combiner of a shingled TDMR hard-drive
SoC. It XORs the decoded sectors of up to four open parity groups into their
syndromes, rebuilds a sector that the per-track LDPC decoder lost, checks it
with CRC-32 and sends it to the buffer manager, and works a group with two lost
sectors by min-sum soft exchange with the decoders. It is built in ASAP7 at
1.0 GHz as a top level, xtp_top, that holds four identical hardened slices,
xtp_slice, with 34 SRAM macros in all. The specification is doc/spec.rst, the
ports and registers are doc/interface.rst, and the plan's review is
doc/design_review.rst.

<img src="runs/xtp_slice_final.png" width="160" alt="xtp_slice routed"> <img src="runs/xtp_top_final.png" width="320" alt="xtp_top routed">

*xtp_slice as routed in run slice-route2 (left): the four 64x256 state macros
in two columns with the soft lanes in the 24 um channel between them, the soft port registers
along the north edge, the four 128x64 syndrome macros in the south part.
xtp_top as routed in pass 1 (right, run top-route, before the new outline):
the four slices in a row under the north strip of soft exchange registers,
the hard ports, tracker and rebuild logic below them and the two 256x128
rebuild buffers stacked on the east edge.*

## Status

The design is not signed off. Both levels went through a first full pass
(runs slice-route and top-route), and a second pass is under way.

The slice's second pass (run slice-route2, runs/slice-route2.rst) is routed
and has been through a whole sign-off run. Its outline now follows 53%
utilization of all instances over the core (90.94 x 182.52 um), its stacked
state macros keep a gap, the macros have their own M5 straps, its scan
chains are stitched by clock gate, and its tree keeps the port registers'
skew and the clock slew low. Every check of its layout passes: routing with no
marker, lvs, drc, parasitics, slack (setup at SS, hold at SS and FF, in both
modes), clocks and electrical. Its static IR drop (0.93% VDD, 0.78% VSS) misses the 0.4% limit at one row at the west edge of the soft
channel, whose rails end at the macro column's halo.

Two RTL changes since the freeze are listed in doc/spec.rst with their
reasons: the soft commands leave the top from a launch register per slice,
and the slice registers soft_valid before it fans out (the -174.3 ps setup
miss of run top-route and -246.5 ps of flat timing); and the soft port's
ready keeps the skid buffer empty at the end of an update pass (a failing
bench check, 129 cycles for an extrinsic pass, and every extrinsic beat
returned in 8 edges). The bench, coverage and mutants pass at both levels.

The top's outline now follows the slice row at 1.3:1 with the rebuild
buffers side by side (413.86 x 318.33 um against 485.14 x 373.14 um). Run
top-outline (runs/top-outline.rst) takes it to global route on the slice of
run slice-route2; the top has not been routed on the new RTL, so its routed
and sign-off figures below are still pass 1's, on the earlier RTL.

The figures come from the runs named, recorded under runs/. Run slice-route2
was built from commit bde52cf, and run top-outline from commit ffd52fa on that
slice; the top's pass-1 figures are from run top-route. The commit that lands
after them changes only the slice's scan restitching (flow/place.tcl) among
the flow and RTL files, so a rebuild from it reorders the slice's chains and
has not been run.

| target | specification | measured | run |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS 0.63 V 100 C in func and shift | sign-off: setup +39.8 ps (func), +4,646.9 ps (shift), extracted, propagated clocks | slice-route2 |
| clock, top | the same | at global route (placement of the tree, estimated parasitics): setup -97.6 ps (after the tree -41.4 ps); sign-off of pass 1 on the earlier RTL: -174.3 ps (func) | top-outline, top-route |
| hold | met at SS and FF | slice sign-off +8.8 ps at FF; top at global route -24.8 ps (after the tree +8.2 ps); top sign-off of pass 1: -125.7 ps at SS, -117.4 ps at FF | slice-route2, top-outline, top-route |
| hard_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_latency_cycles | at most 8 (6 planned) | 7 | bench, +test=workload |
| soft_sector_cycles x soft_lanes | at most 16,384 | 255 x 64 = 16,320 | bench, +test=workload |
| mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20 with its unit bench (86.7% and 70.0% by the top-level bench alone); top survivors 1, 20 and 23 of 30 in the last draw | slice-route2, top-function |
| coverage | 90% of lines and branches | 100% and 100% at both levels | slice-route2, CI |
| SLVT share | at most 25% per level | slice 0%, top 0% | slice-route2, top-route |
| slice outline | 1:2 at 53% utilization | 90.94 x 182.52 um (16,598 um2, goal 17,500 um2), 54.0% of all instances over the core as placed | slice-route2 |
| top outline | about 1.3:1, channels at most 12 um | 413.86 x 318.33 um (1.30:1, 131,742 um2, goal 170,000 um2), channels 9.72 to 10.15 um | top-outline |
| cells | slice 19,000, top 16,000, total 92,000 as placed | slice 13,445 in its final layout; top 30,786 as placed; 4 x 13,445 + 30,786 = 84,566 before the top's tree | slice-route2, top-outline |
| macros | 34 | 32 in the slices, 2 at the top | slice-route2 |
| scan chains | at most 400 flops, one clock each | slice 10 of 173 to 174; top 15 of 396 and 4 of 395 on clk, 1 of 55 on pclk | slice-route2, top-outline |
| static IR drop | at most 3% per rail at 1.25 times virus power (top 2.0%, slice 0.4% at virus power) | slice sign-off 0.93% VDD, 0.78% VSS at virus power; top not measured on the new outline (pass 1: 1.34% VDD, 1.03% VSS) | slice-route2, top-route |
| sign-off | SIGNOFF PASS at both levels | slice: 23 checks pass, ir open, and the record is not yet rewritten; top: not run on the new RTL (pass 1 SIGNOFF FAIL) | slice-route2, top-route |
## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the documents'
rendering check, the slice's unit bench, the top-level bench with mutants and
coverage (`signoff run --only lock,design,bench,mutants,coverage`), the
slice's bench and coverage where it stands in the top, the slice flow through
placement with its floorplan, constraint, macro and supply checks, and
`signoff run --early` on the placed slice and the synthesized top. It ends on
a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, then the own checks below |
| `make slice` | xtp_slice from RTL to GDS, with reports and its floorplan check |
| `make top` | the slice's views, xtp_top from RTL to GDS, the floorplan IR estimate and the floorplan check |
| `make scan-shift` | a shift through every scan chain of both levels' final netlists (Icarus) |
| `make four-state` | four-state simulation of the top (RTL and final netlists) in which no control output is unknown after reset |
| `make flat-timing` | flat timing across both levels in sta, both modes, SS and FF, with extracted parasitics |
| `make targets` | slice utilization, aspect ratios, channels, SLVT share, insertion delay and port-register skew, and the worst static IR drop per rail per level at 1.25 times virus power |
| `make slice-early`, `make top-early` | `signoff run --early` on each placed level |
| `make top-function` | the top-level bench, mutants and coverage through `signoff` |
| `make handoff` | GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF and the SDC of each mode for both levels in build/handoff/LEVEL/, each read back in a fresh tool session |
| `make ir-maps` | the drop maps of doc/ir.rst from the sign-off runs' voltage files |

Each own check is also run once on a damaged input from tests/cases and must
fail there. Stages rerun when the content of their inputs changes, not their
dates. Every stage leaves its database and log under build/LEVEL/. NUM_THREADS
(default 8) is pinned, and runs repeat exactly at a fixed thread count. The slice's
views for the top are build/xtp_slice/xtp_slice.{gds,lef,v} with
xtp_slice_{ss,tt,ff}.lib; the hand-off views for chip integration are written
by make handoff (doc/integration.rst). make handoff has run on a routed slice
only, not yet on a routed top.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout
and Python 3 with docutils, with the ASAP7 platform of OpenROAD-flow-scripts
in $FLOW_HOME. Nothing of the kit is copied into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| model/ | the transaction-level reference model |
| tb/ | the top-level testbench and own macro models (tb/macros) |
| constraints/ | SDC by level, clock and interface, in func and shift mode |
| flow/ | one Tcl script per stage, per-level settings and floorplans |
| signoff/ | sign-off configurations, the locked limits and signoff/pending |
| designs/ | the design descriptions that sign-off reads |
| tests/ | own checks, the slice's unit bench, CI driver, cases in tests/cases |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface and review table |
