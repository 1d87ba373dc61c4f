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

<img src="runs/xtp_slice_place.png" width="160" alt="xtp_slice placed">

*xtp_slice after placement: the four 64x256 state macros in two columns with
the soft lanes in the channel between them, the soft port registers along the
north edge, the four 128x64 syndrome macros in the south part.*

## Status

The design is not signed off. The RTL, the reference model and the top-level
testbench are complete, and both levels are placed at full size. Clock tree,
routing, GDS and a whole sign-off run are the next stage of work, so the
timing figures below are at placement with ideal clocks.

The figures come from the runs named, recorded under runs/. The slice's
figures were reproduced exactly by `make slice-report` on a clean clone of
commit 6144c3e. The bench and mutant figures are from
`signoff run signoff/xtp_top.toml --only lock,design,bench,mutants` in CI on
commit 6144c3e, whose RTL is that of this commit.

| target | specification | measured | run |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS 0.63 V 100 C, WNS no worse than about -50 ps at placement | WNS +151.5 ps, TNS 0 (func); shift +4,543 ps | slice-place |
| clock, top | the same | WNS +2.1 ps, TNS 0 (func); shift +769.9 ps | top-place |
| hold at placement | met at SS and FF after hold repair | slice +14.6 ps SS, -8.7 ps FF (macro pins, no hold repair yet); top +18.7 ps SS, +2.5 ps FF | slice-place, top-place |
| hard_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_sector_cycles | at most 128 | 128 | bench, +test=workload |
| extrinsic_latency_cycles | at most 8 (6 planned) | 7 | bench, +test=workload |
| soft_sector_cycles x soft_lanes | at most 16,384 | 254 x 64 = 16,256 | bench, +test=workload |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | bench |
| SLVT share | at most 25% per level | slice 0%, top 0% | slice-place, top-place |
| slice outline | 1:2 at 53% utilization | 80.03 x 160.65 um, 28.3% | slice-place |
| top outline | about 1.3:1, channels at most 12 um | 463.10 x 356.13 um (1.30:1), channels 9.8 to 10.3 um | top-place |
| cells as placed | slice 19,000, top 16,000, total 92,000 | slice 11,685, top 29,242, total 75,982 | slice-place, top-place |
| macros | 34 | 32 in the slices, 2 at the top | slice-place, top-place |
| scan chains | at most 400 flops, one clock each | slice 10 of 173 to 174; top 19 of 338 to 339 on clk and 1 of 55 on pclk | slice-place, top-place |
| static IR drop | at most 3% per rail at 1.25 times virus power (top 2.5%, slice 0.5%) | top floorplan estimate VDD 1.97%, VSS 1.73% (estimate); slice not run | top-ir-floorplan |
| timing, DRC, LVS sign-off | SIGNOFF PASS at both levels | not run | |

Closed: the specification and review table, the reference model, the RTL of
both levels, the testbench with mutants, the constraints of both modes, the
flow through placement of both levels, and CI. The top's figures come from
its stage scripts run in order on this commit's files, not from a make run
from a clean folder, which has not been made. Open, each with its figure in
signoff/pending: the slice's utilization and the top's cell count against the
plan's estimate. Clock tree, routing, GDS and a whole sign-off run have not
been done.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the documents'
rendering check, the slice's unit bench, the top-level bench with mutants
(`signoff run --only lock,design,bench,mutants`), the slice's bench where it
stands in the top, the slice flow through placement with its floorplan,
constraint, macro and supply checks, and `signoff run --early` on the placed
slice and the synthesized top. It ends on a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make slice` | xtp_slice from RTL through placement, with reports and its floorplan check |
| `make top` | slice views, xtp_top through placement, the floorplan IR estimate and the top's floorplan check |
| `make slice-early`, `make top-early` | `signoff run --early` on each placed level |
| `make top-function` | the top-level bench and mutants through `signoff` |

Stages rerun when the content of their inputs changes, not their dates. Every
stage leaves its database and log under build/LEVEL/. NUM_THREADS (default 8)
is pinned, and runs repeat exactly at a fixed thread count.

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
