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

*xtp_slice as routed (left): the four 64x256 state macros in two columns with
the soft lanes in the 22 um channel between them, the soft port registers
along the north edge, the four 128x64 syndrome macros in the south part.
xtp_top as routed (right): the four slices in a row under the north strip of
soft exchange registers, the hard ports, tracker and rebuild logic below them
and the two 256x128 rebuild buffers on the east edge.*

## Status

The design is not signed off. Both levels have been taken through the first
full pass: clock trees, routing, GDS and a whole sign-off run in both modes.
The slice's run ended OPEN, with its five failing checks in signoff/pending.
The top's run passed 24 checks, drc, lvs, routing and ir among them; its
timing, clock and slew misses stand in signoff/pending with their figures
and causes.
The RTL is frozen at commit 4e46b03; a later change needs a reason from a
report, a review finding or a failing test. One has been made since (the soft
exchange port's copy of the owner register, listed in doc/spec.rst).

The top's second pass (run top-clock, runs/top-clock.rst) builds its clock
tree around the slices. After the tree its registers sit at 557 to 709 ps
against 862 to 1,117 ps, setup is -16.5 ps and hold -11.3 ps, and at global
route setup is -140.5 ps. That run had not finished detailed routing, so the
top's routed and sign-off figures below are still those of pass 1 (run
top-route, on the RTL before the change).

The figures come from the runs named, recorded under runs/.

| target | specification | measured | run |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS 0.63 V 100 C in func and shift | WNS +47.0 ps (func), +2,492.8 ps (shift), extracted, propagated clocks | slice-route |
| clock, top | the same | WNS -174.3 ps (func, 9 endpoints, all from owner_valid), +772.2 ps (shift), extracted, propagated clocks | top-route |
| hold | met at SS and FF | sign-off: slice -3.8 ps at FF on one scan hop; top -125.7 ps at SS and -117.4 ps at FF (1,379 endpoints at FF, sx_llr_valid and the soft port's scan hops) | slice-route, top-route |
| hard_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_latency_cycles | at most 8 (6 planned) | 7 | bench, +test=workload |
| soft_sector_cycles x soft_lanes | at most 16,384 | 254 x 64 = 16,256 | bench, +test=workload |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20; slice 27 of 30 and 17 of 20 | top-route, slice-route |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| SLVT share | at most 25% per level | slice 0%, top 0% | slice-route, top-route |
| slice outline | 1:2 at 53% utilization | 88.51 x 177.66 um, 22.5% | slice-route |
| top outline | about 1.3:1, channels at most 12 um | 485.14 x 373.14 um (1.30:1), channels 9.99 um | top-route |
| cells | slice 19,000, top 16,000, total 92,000 as placed | final layouts: slice 15,629, top 40,705, so 103,221 in all with the trees and hold buffers; the top had 29,274 as placed, before its tree | slice-route, top-route |
| macros | 34 | 32 in the slices, 2 at the top | slice-route |
| scan chains | at most 400 flops, one clock each | slice 10 of 173 to 174; top 16 of 338 and 3 of 339 on clk, 1 of 55 on pclk; shift simulation through all 60 ports passes (13,412 flops) | slice-route, top-route |
| static IR drop | at most 3% per rail at 1.25 times virus power (top 2.0%, slice 0.4% at virus power) | sign-off at virus power: slice 0.86% VDD, 0.90% VSS; top 1.34% VDD, 1.03% VSS. Scaled to 1.25 times, the levels add to 2.75% VDD and 2.41% VSS | slice-route, top-route |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF OPEN (22 pass, 5 open in signoff/pending); top SIGNOFF FAIL (24 pass, drc and lvs among them; slack, clocks and electrical open in signoff/pending; structure and crossings pass since with their entries; no record yet) | slice-route, top-route |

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

Each own check is also run once on a damaged input from tests/cases and must
fail there. Stages rerun when the content of their inputs changes, not their
dates. Every stage leaves its database and log under build/LEVEL/. NUM_THREADS
(default 8) is pinned, and runs repeat exactly at a fixed thread count. The
hand-off views are build/xtp_slice/xtp_slice.{gds,lef,v} with
xtp_slice_{ss,tt,ff}.lib, and build/LEVEL/9_final.{odb,def,v,spef} and
build/xtp_top/xtp_top.gds.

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
