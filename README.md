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

<img src="runs/xtp_slice_route4.png" width="160" alt="xtp_slice routed"> <img src="runs/xtp_top_route11.png" width="320" alt="xtp_top routed">

*xtp_slice as routed in run slice-route4 (left, drawn by flow/report.tcl from
the final database): the four 64x256 state macros
in two columns with the soft lanes in the channel between them, the soft port
registers along the north edge, the four 128x64 syndrome macros in the south
part. xtp_top as routed in run top-route11 (right, drawn the same way): the
four slices in a row under the north strip of soft exchange registers, the
hard ports, tracker and rebuild logic below them, and the two 256x128 rebuild
buffers side by side at the east edge, 8 um below the row.*

## Status

xtp_slice is signed off: `signoff run signoff/xtp_slice.toml --record` ended
with SIGNOFF PASS on run slice-route5 (commit e168d93, runs/slice-route5.rst),
the slice rebuilt by make from an empty build folder, and `--release` passes
there too. xtp_top is not signed off. Run top-route11 (commit 8cbf589, runs/top-route11.rst),
built by make on the slice of run slice-route5 (its tree and global route made
from the scripts of that commit in a scratch folder and copied in, as its record
says), routes on M2 to M7 with 0 markers after its route and after each of its
two routed ECO rounds. Every net that crosses the slice row now has a repeater
in a channel; the worst setup path of run top-route10 (-70.7 ps, one wire of
190 um over a slice) is met. Its sign-off run, with every check, ended
SIGNOFF OPEN: 27 checks pass, and open are setup (-1.7 ps on 18 endpoints,
6.7 ps in all, inputs of the soft exchange port into its port registers),
port-register skew (60.7, 58.7 and 53.6 ps at SS, TT and FF against 50 ps),
the slew of 1 clock pin (65.3 ps at TT against 60 ps) and of 4 signal pins at
SS (worst 327.2 ps against 320 ps), and the top's record. Hold, output timing,
routing, drc, lvs, IR, power, gate simulation, bench, coverage and mutants
pass. The own checks ran on runs slice-route5 and top-route11: scan-shift,
four-state and targets pass, flat-timing fails (setup -6.6 ps and hold
-10.8 ps at SS, where the top's sign-off on the slice's view passes hold);
make handoff passes on both levels' final databases (runs slice-route5 and
top-route11). No release has been made: release
1.0 waits for a `make signoff` from a clean checkout, which has not been run.

The figures below come from the runs named in the last column, recorded under
runs/. Run top-route11 was built from commit 8cbf589 (its tree and global
route from the same scripts, compared file by file, in a scratch folder at the same thread
count); the commits after it change documents, records and signoff/pending
only, so make reruns no stage of either level for them. Run top-route10 was
built from commit 1395cb4 with the ECO fixes of commit 214ad19. Run
slice-route5 was built from commit
e168d93 and slice-route4 from commit ef73128. The open items are listed in
signoff/pending with their figures.

| target | specification | measured | run |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS 0.63 V 100 C in func and shift | sign-off: setup +30.4 ps (func), extracted, propagated clocks | slice-route5 |
| clock, top | the same | sign-off: setup -1.7 ps (func, SS, 18 endpoints, 6.7 ps in all, sx_llr_data[500] to u_soft_port.port_data_q[500]); the flow's final report +8.2 ps; -26.3 ps at global route; shift mode +734.9 ps | top-route11 |
| hold | met at SS and FF | slice sign-off +3.4 ps; top sign-off +4.1 ps, met at every corner in both modes (final report +10.6 ps at SS, +4.1 ps at FF); flat timing -10.8 ps at SS (u_slice2/ext_data[230] to sx_ext_data[742]), met at FF | slice-route5, top-route11 |
| hard_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_latency_cycles | at most 8 (6 planned) | 7 | bench, +test=workload |
| soft_sector_cycles x soft_lanes | at most 16,384 | 255 x 64 = 16,320 | bench, +test=workload |
| mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20 with its unit bench (86.7% and 70.0% by the top-level bench alone); top: mutants check passes | slice-route5, top-route10 sign-off |
| coverage | 90% of lines and branches | coverage check passes at both levels (100% lines and branches at the top in run top-route9) | slice-route5, top-route10 sign-off |
| SLVT share | at most 25% per level | slice 0% (0 of 13,182 cells), top 0% (0 of 39,990 cells) (make targets) | slice-route5, top-route11 |
| slice outline | 1:2 at 53% utilization | 90.94 x 182.52 um (16,598 um2, goal 17,500 um2), 54.1% of all instances over the core as placed (make targets, 51 to 55%), 55.4% (fill aside) in the final layout | slice-route5 |
| top outline | about 1.3:1, channels at most 12 um | 413.86 x 318.33 um (1.30:1, 131,742 um2, goal 170,000 um2), channels between slices 9.72 to 10.15 um, rebuild buffer u_rebuild.u_buffer0 to u_slice3 8.02 um (28.18 um in run top-route9) | top-route11 |
| cells | slice 19,000, top 16,000, total 92,000 as placed | slice 13,182 in its final layout; top 30,705 as placed in run top-route9 (tap cells aside), 39,990 in run top-route11's final netlist | slice-route5, top-route9, top-route11 |
| macros | 34 | 32 in the slices, 2 at the top | slice-route4 |
| scan chains | at most 400 flops, one clock each | slice 10 of 173 to 174; top 20 chains, 19 of 395 or 396 on clk and 1 of 55 on pclk; make scan-shift passes on both final netlists (60 chains, 14,508 flops) | slice-route5, top-route11 |
| static IR drop | at most 3% per rail at 1.25 times virus power (top 2.0%, slice 0.4% at virus power) | slice sign-off 0.294% VDD, 0.278% VSS; top sign-off 0.804% VDD, 1.187% VSS at virus power; both levels at 1.25 times 1.37% VDD, 1.83% VSS (make targets); estimates, on the SRAM power estimates | slice-route5, top-route11 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks passed, with --record and with --release, figures in runs/signoff.csv; top: SIGNOFF OPEN, 27 checks passed, every check run; open setup (-1.7 ps), port skew, clock and signal slew, record | slice-route5, top-route11 |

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
