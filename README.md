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

<img src="runs/xtp_slice_route4.png" width="160" alt="xtp_slice routed"> <img src="runs/xtp_top_route10.png" width="320" alt="xtp_top routed">

*xtp_slice as routed in run slice-route4 (left, drawn by flow/report.tcl from
the final database): the four 64x256 state macros
in two columns with the soft lanes in the channel between them, the soft port
registers along the north edge, the four 128x64 syndrome macros in the south
part. xtp_top as routed in run top-route10 (right, drawn the same way): the
four slices in a row under the north strip of soft exchange registers, the
hard ports, tracker and rebuild logic below them, and the two 256x128 rebuild
buffers side by side at the east edge, 8 um below the row.*

## Status

xtp_slice is signed off: `signoff run signoff/xtp_slice.toml --record` ended
with SIGNOFF PASS on run slice-route5 (commit e168d93, runs/slice-route5.rst),
the slice rebuilt by make from an empty build folder, and `--release` passes
there too. xtp_top is not signed off. Run top-route10 (commit 1395cb4 with the
ECO fixes of commit 214ad19, runs/top-route10.rst), built by make from the
floorplan on the slice of run slice-route5, routes on M2 to M7 with 0 markers
after its route and after each of its two routed ECO rounds. Its sign-off run,
with every check, ended SIGNOFF OPEN: 27 checks pass, and open are setup
(-70.7 ps on 3 endpoints, the soft port's owner register to the skid
registers' clock-gate enable; -189.8 ps in run top-route9), port-register skew
(73.4 ps at SS and 57.5 ps at TT against 50 ps, met at FF), the slew of 21
clock pins (84.8 ps at TT against 60 ps) and of 37 signal pins at SS, and the
top's record. Hold, output timing, routing, drc, lvs, IR, power, gate
simulation, bench, coverage and mutants pass. The own checks ran on runs
slice-route5 and top-route10: scan-shift, four-state, targets and make
handoff pass, flat-timing fails on the same setup path (its hold, -6.0 ps in
run top-route9, now passes). No release has been made: release 1.0 waits for a
`make signoff` from a clean checkout, which has not been run.

Run top-route11 (runs/top-route11.rst) builds the top with the next changes
of the flow: a repeater half-way up a channel for every net that crosses the
slice row (the worst setup path and four of the slew misses above crossed in
one wire of about 190 um), repeaters on every wire over 180 um, leaves split
until none is wider than 100 um and delayed to their family's latest, and a
branch of its own for the ungated port registers that stay late. At the time
of this README it had routed with 0 markers and read setup -33.1 ps and hold
-46.8 ps on its extracted route before its routed ECO rounds (run top-route10:
-69.4 ps and -55.5 ps); its ECO rounds, final database and sign-off are not
yet on record, and every figure below is still from run top-route10.

The figures below come from the runs named in the last column, recorded under
runs/. Run top-route10 was built from commit 1395cb4, whose ECO stages stopped
three times and were mended in flow/eco_xtp_top.tcl and flow/eco2_xtp_top.tcl
before the attempts that made its layout; those two files are committed at
commit 214ad19 as they ran; the commit after it changes documents and
records only, so make reruns no stage of either level for it (make -n). Run
slice-route5 was built from commit
e168d93 and slice-route4 from commit ef73128. The open items are listed in
signoff/pending with their figures.

| target | specification | measured | run |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS 0.63 V 100 C in func and shift | sign-off: setup +30.4 ps (func), extracted, propagated clocks | slice-route5 |
| clock, top | the same | sign-off: setup -70.7 ps (func, SS, 3 endpoints, u_soft_port.owner_group[1] to u_soft_port.u_skid_gate.u_icg/ENA); -3.0 ps at global route; shift mode +734.6 ps | top-route10 |
| hold | met at SS and FF | slice sign-off +3.4 ps; top sign-off met at every corner in both modes (final report +2.6 ps at SS, +3.8 ps at FF); flat timing +3.8 ps at FF in func and shift | slice-route5, top-route10 |
| hard_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_latency_cycles | at most 8 (6 planned) | 7 | bench, +test=workload |
| soft_sector_cycles x soft_lanes | at most 16,384 | 255 x 64 = 16,320 | bench, +test=workload |
| mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20 with its unit bench (86.7% and 70.0% by the top-level bench alone); top: mutants check passes | slice-route5, top-route10 sign-off |
| coverage | 90% of lines and branches | coverage check passes at both levels (100% lines and branches at the top in run top-route9) | slice-route5, top-route10 sign-off |
| SLVT share | at most 25% per level | slice 0% (0 of 13,182 cells), top 0% (0 of 38,248 cells) (make targets) | slice-route5, top-route10 |
| slice outline | 1:2 at 53% utilization | 90.94 x 182.52 um (16,598 um2, goal 17,500 um2), 54.1% of all instances over the core as placed (make targets, 51 to 55%), 55.4% (fill aside) in the final layout | slice-route5 |
| top outline | about 1.3:1, channels at most 12 um | 413.86 x 318.33 um (1.30:1, 131,742 um2, goal 170,000 um2), channels between slices 9.72 to 10.15 um, rebuild buffer u_rebuild.u_buffer0 to u_slice3 8.02 um (28.18 um in run top-route9) | top-route10 |
| cells | slice 19,000, top 16,000, total 92,000 as placed | slice 13,182 in its final layout; top 30,705 as placed in run top-route9 (tap cells aside), 38,248 in run top-route10's final netlist | slice-route5, top-route9, top-route10 |
| macros | 34 | 32 in the slices, 2 at the top | slice-route4 |
| scan chains | at most 400 flops, one clock each | slice 10 of 173 to 174; top 20 chains, 19 of 395 or 396 on clk and 1 of 55 on pclk; make scan-shift passes on both final netlists (60 chains, 14,508 flops) | slice-route5, top-route10 |
| static IR drop | at most 3% per rail at 1.25 times virus power (top 2.0%, slice 0.4% at virus power) | slice sign-off 0.294% VDD, 0.278% VSS; top sign-off 0.852% VDD, 1.375% VSS at virus power; both levels at 1.25 times 1.43% VDD, 2.07% VSS (make targets); estimates, on the SRAM power estimates | slice-route5, top-route10 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks passed, with --record and with --release, figures in runs/signoff.csv; top: SIGNOFF OPEN, 27 checks passed, every check run; open setup, port skew, clock and signal slew, record | slice-route5, top-route10 |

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
databases (runs slice-route5 and top-route10).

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
