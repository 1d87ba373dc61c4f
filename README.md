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

<img src="runs/xtp_slice_route4.png" width="160" alt="xtp_slice routed"> <img src="runs/xtp_top_route12.png" width="320" alt="xtp_top routed">

*xtp_slice as routed in run slice-route4 (left, drawn by flow/report.tcl from
the final database): the four 64x256 state macros
in two columns with the soft lanes in the channel between them, the soft port
registers along the north edge, the four 128x64 syndrome macros in the south
part. xtp_top as routed in run top-route12 (right, drawn the same way): the
four slices in a row under the north strip of soft exchange registers, the
hard ports, tracker and rebuild logic below them, and the two 256x128 rebuild
buffers side by side at the east edge, 8 um below the row.*

## Status

xtp_slice is signed off: `signoff run signoff/xtp_slice.toml --record` ended
with SIGNOFF PASS on run slice-route5 (commit e168d93, runs/slice-route5.rst),
the slice rebuilt by make from an empty build folder, and `--release` passes
there too. xtp_top is not signed off.

Run top-route12 (runs/top-route12.rst) is the latest top: make top from an
empty build folder in the work folder, on the RTL with the rebuild unit's
drain hold (synthesis at commit 06fcc6f) and the flow of commit 0080421 from
the tree on, over a slice built by make from the same files as release run
release1's slice, whose sign-off ended SIGNOFF PASS (29 passed) again,
although its routed ECO left 87 router markers (the flow's slice ECO routes
in sessions of its own from commit dc29d4d, 0 markers on a trial
of the same slice). The
top's sign-off, with every check, ended SIGNOFF FAIL: 27 checks pass, hold is
now met (+8.1 ps at SS, +9.0 ps at FF), port-register skew is met (29.8 ps
against 50 ps), and drc, lvs, routing, IR (0.798% VDD, 0.957% VSS), power and
the simulations pass; failed are setup (-15.8 ps at SS on 389 inputs of the
soft exchange port, padded for hold by the routed rounds against setup
figures that a hold-only pin uncertainty made 30 ps too good, mended in the
flow at commit 6987325 but not yet run) and clock-pin slew (70.4 ps at TT against
60 ps, 4 pins); open are the slew of 10 signal pins at SS (worst 352.1 ps
against 320 ps) and the top's record. Own checks: scan-shift, four-state and
targets pass; flat-timing fails on the same inputs' setup (-25.4 ps at SS),
with hold met. make top's floorplan check fails on one launch register that
now ends a scan chain, so `make signoff` stops before the top's sign-off
until that is mended; the sign-off above was run by hand on the same build.
No release has been named: release 1.0 waits for a `make signoff` that ends
with SIGNOFF PASS at both levels. make handoff and the IR maps were last run
on run top-route11, whose figures doc/ir.rst and the hand-off still give.
Commits 6987325 and dc29d4d change the flow after run top-route12 and have
not been run on a layout; a make run at the landing commit rebuilds both
levels.

The figures below come from the runs named in the last column, recorded under
runs/. The open items are listed in signoff/pending with their figures.

| target | specification | measured | run |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS 0.63 V 100 C in func and shift | sign-off: setup +30.4 ps (func), extracted, propagated clocks | slice-route5 |
| clock, top | the same | sign-off: setup -15.8 ps (func, SS; +96.1 ps at TT); the flow's final report -12.4 ps; -8.9 ps at global route; shift mode +767.1 ps; +2.8 ps at SS in release run release1 | top-route12, release1 |
| hold | met at SS and FF | slice sign-off +3.4 ps; top sign-off +8.1 ps at SS, +9.0 ps at FF; flat timing +8.1 ps at SS, +6.4 ps at FF | slice-route5, top-route12 |
| hard_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_latency_cycles | at most 8 (6 planned) | 7 | bench, +test=workload |
| soft_sector_cycles x soft_lanes | at most 16,384 | 255 x 64 = 16,320 | bench, +test=workload |
| mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20 with its unit bench (86.7% and 70.0% by the top-level bench alone); top: 30 of 30 and 20 of 20 (signoff --only mutants at commit 06fcc6f), mutants check passes at sign-off | slice-route5, top-route12 sign-off |
| coverage | 90% of lines and branches | coverage check passes at both levels (100% lines and branches at the top in run top-route9) | slice-route5, top-route12 sign-off |
| SLVT share | at most 25% per level | slice 0% (0 of 13,185 cells), top 0% (0 of 43,414 cells) (make targets) | slice of top-route12, top-route12 |
| slice outline | 1:2 at 53% utilization | 90.94 x 182.52 um (16,598 um2, goal 17,500 um2), 54.1% of all instances over the core as placed (make targets, 51 to 55%), 55.4% (fill aside) in the final layout | slice-route5 |
| top outline | about 1.3:1, channels at most 12 um | 413.86 x 318.33 um (1.30:1, 131,742 um2, goal 170,000 um2), channels between slices 9.72 to 10.15 um, rebuild buffer u_rebuild.u_buffer0 to u_slice3 8.02 um (28.18 um in run top-route9) | top-route11 |
| cells | slice 19,000, top 16,000, total 92,000 as placed | slice 13,182 in its final layout; top 30,705 as placed in run top-route9 (tap cells aside), 43,420 in run top-route12's final layout (38,894 in release run release1) | slice-route5, top-route9, top-route12 |
| macros | 34 | 32 in the slices, 2 at the top | slice-route4 |
| scan chains | at most 400 flops, one clock each | slice 10 of 173 to 174; top 20 chains, 19 of 395 or 396 on clk and 1 of 55 on pclk; make scan-shift passes on both final netlists (60 chains, 14,510 flops) | slice-route5, top-route12 |
| static IR drop | at most 3% per rail at 1.25 times virus power (top 2.0%, slice 0.4% at virus power) | slice sign-off 0.294% VDD, 0.278% VSS; top sign-off 0.798% VDD, 0.957% VSS at virus power; both levels at 1.25 times 1.36% VDD, 1.54% VSS (make targets); estimates, on the SRAM power estimates | slice-route5, top-route12 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks passed, with --record and with --release (run slice-route5), in release run release1 and for run top-route12 (29 passed); top: SIGNOFF FAIL, 27 checks passed, every check run; failed setup and clock-pin slew, open signal slew and record | slice-route5, top-route12 |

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
(default 8) is pinned. Runs repeated exactly at a fixed thread count in earlier
sessions, but in release run release1 the top's tree and detailed route gave
different results from a run of the same stages with the same stamps in the
work folder (runs/release1.rst). The slice's
views for the top are build/xtp_slice/xtp_slice.{gds,lef,v} with
xtp_slice_{ss,tt,ff}.lib; the hand-off views for chip integration are written
by make handoff (doc/integration.rst). make handoff has run on both levels' final
databases (runs slice-route5 and top-route11).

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
