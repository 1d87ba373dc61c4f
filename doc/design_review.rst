=============
Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding was shown on a concrete case, and the plan was then fixed. The
specification and the interface hold the fixed design, and each finding keeps
the test or run that covers it. Later work that changes the architecture is
reviewed in the same way.

Findings of the plan's review
=============================

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - The syndrome unit had one forwarding register. hs0 writes word 0 of
       group 0 and hs1 writes word 127 of group 1 on one edge, and in the next
       cycle a command reads word 0 of group 0. The register holds only one of
       the two writes, so the update of word 0 is lost.
     - high
     - Each 128x64 macro has its own forwarding register and compare.
     - +test=hard, with this sequence in both stream orders on four pairs
       of group slots. The macro model's X on a read and write of one word
       makes a missed forward visible.
   * - 2
     - The pass figures were defined as the gap between the first beats of
       consecutive passes. With update and extrinsic passes alternating, the
       gaps are 384 cycles and the goals fail, and a stall at every change of
       pass adds two more cycles.
     - high
     - Each figure counts from the first accepted beat of a sector or pass to
       its last, both included. While an update pass runs, sx_llr_ready admits
       one beat in U, so that the skid buffer is empty when the pass ends, and
       a beat that follows an update beat waits only U cycles.
     - +test=workload prints the figures, and +test=soft runs update and
       extrinsic passes back to back in both orders and checks each span.
   * - 3
     - The zero check of a clean group read the syndrome through the rebuild
       reader at one word every two cycles. Groups of one data sector and
       parity complete every 128 cycles, so the four slots fill and the hard
       streams run at half rate.
     - medium
     - The slices flag nonzero written words, and the tracker keeps a
       nonzero-word map per slot, so the zero check needs no read pass.
     - +test=hard, with eight two-member clean groups back to back at full
       rate and one group made inconsistent.
   * - 4
     - A recovered sector's read-modify-writes met an update pass of soft
       slot 0 in flight, or the rebuild reader, on the group's syndrome read
       port, and corrupted the syndrome or the rebuilt sector.
     - medium
     - A recovered sector ends the soft exchange at its beat 0, and its
       commands wait until no slot-0 update beat of the group is in the
       slices. A rebuild starts only after the last write of every sector of
       the group. Sectors that arrive after the rebuild read has started are
       dropped and counted.
     - +test=recover, with a recovery during a slot-0 pass and a recovery of
       the second member during a rebuild read.
   * - 5
     - In a two-member group with both members failed, the slot-0 update pass
       read syndrome words that had never been written since the group
       opened, and took the previous group's syndrome, or X after reset.
     - medium
     - Every syndrome read, by a command, a slot-0 update or the rebuild,
       takes the written-word map, and a word not written since the group
       opened counts as zero.
     - +test=soft, with such a group right after reset and again in a slot
       that held another syndrome.
   * - 6
     - Nothing released the soft state. A group whose exchange never
       converged, or a failure declared twice, kept it for ever. Another
       group's update beat then stalled the port, or its extrinsic request
       returned nothing and the decoder array waited.
     - high
     - Hard beats carry member numbers, and the tracker keeps received and
       failed maps. The tracker grants and releases the soft state, and a
       write of CLOSE releases it too. Update beats of a group that does not
       own the state are dropped and counted. Every extrinsic request returns
       exactly one beat, with zeros when it is refused.
     - +test=soft, with two groups waiting for the soft state, update and
       extrinsic passes of a group that does not own it, a failure declared
       twice and the owner closed through the register port.
   * - 7
     - With both failed members recovered, the rebuild started at the first
       recovery read a syndrome that the second recovery then cleared. The
       all-zero sector passes the CRC, so a zero sector went out as good.
     - high
     - A group is rebuilt only when exactly one member is still failed after
       the last write. With both members recovered it takes the zero check
       and nothing is rebuilt. The all-zero codeword is stated as a limit of
       the CRC.
     - +test=recover, with both members recovered together and five beats
       apart. The rebuilt-sector port stays idle.
   * - 8
     - A transfer completed at the edge at which a reset began. A registered
       ready was still high when rst_n fell, so the sender moved on while the
       port register was cleared.
     - medium
     - Each reset is synchronized for assertion as well as release. The
       handshake outputs are cleared at the edge at which the reset takes
       effect, and the rest of the domain one cycle later. A beat taken at
       that edge is discarded with everything in flight, and no transfer
       follows it. This replaces the asynchronous gate first planned, as
       case 6 below explains.
     - +test=core_reset and +test=port_reset, with rst_n and prst_n each
       alone, asserted in the middle of traffic on every port, and an access
       in the first cycle after each reset ends. Every run checks that
       ready, valid and acknowledge change only just after a clock edge.
   * - 9
     - The top's share of the IR drop did not hold over the slice row. The
       26 mW of macros in each slice give about 1.8 W/mm2 before the logic,
       and the top's drop over the row comes to about 1.9% with the logic,
       while a slice's own drop is near 0.2%.
     - high
     - The limit is split into 0.4% for a slice and 2.0% for the top, 2.4% at
       virus power and 3.0% at 1.25 times. The M7 to M9 straps are denser over
       the slice row, and the drop is estimated on the floorplan before
       placement.
     - +test=workload gives the activity for sign-off's ir check at both
       levels, and make targets reports the worst drop per rail at 1.25 times
       virus power. The slice misses its 0.4% (0.86% VDD and 0.90% VSS at a
       128x64 macro in run slice-route), which stands open.
   * - 10
     - The cell settings of the sign-off, twice the estimates, were read by
       its size check as the planned sizes, so the check allowed three times
       the required counts.
     - medium
     - The size ratio is 1.0 at both levels, so 38,000 and 32,000 are the
       synthesis ceilings. The counts as placed are held to 19,000 and 16,000
       by the project's own count and by the outline.
     - The cell counts at first synthesis and as placed for each level, in
       the run records.
   * - 11
     - The slice's central channel, 13.5 by 93.6 um, could not hold the soft
       port registers, the hold buffers of the 1,056 inputs of the 64x256
       macros and the lanes. It would have reached about 75% density, and
       in run slice-route its mouth overflowed in global routing.
     - medium
     - The soft input and output registers lie in a band about 10 um deep
       along the slice's north edge. The channel is 22 um wide and keeps the
       hold buffers and the lanes under a density limit.
     - The slice's layout picture and global-route overflow (129 after ten
       iterations), in run slice-route.
   * - 12
     - A failed sector declared by a single beat put paired streams one word
       apart, so the partner stream lost a cycle at every declaration and
       hard_sector_cycles read 129.
     - medium
     - A failure declaration is 128 beats with hsN_fail set. They write
       nothing and keep the streams in step.
     - +test=workload, with declared failures on a paired stream and
       hard_sector_cycles at 128.
   * - 13
     - The stream behind was chosen by plain word order. At the end of a
       sector, with the streams at words 127 and 0 of one group, the leading
       stream waited 127 cycles.
     - medium
     - The stream behind is found by counting modulo 128.
     - +test=hard, with the streams offset by two and three beats across the
       end of a sector, in both orders.


Cases of a second review
========================

A second review of the plan worked six more cases through it. Each of them held
for the plan, and each was settled as given below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 40 16

   * - No.
     - Case
     - Decision
     - Covering test
   * - 1
     - Members 1 and 4 of a group have failed and both are recovered. hs1
       sends beats 0 to 39 of member 4 and pauses, and hs0 sends all of
       member 1. The rebuild of member 4 starts after member 1's last write,
       reads words that member 4's first beats have already cleared, and the
       rest of member 4 is dropped. A wrong sector goes out, where the group
       should have taken the zero check.
     - A group is complete only when no stream is in the middle of a sector
       naming its slot and its last write has landed. The decision on a
       sector is made at beat 0 and kept through beat 127.
     - +test=recover, with a recovery paused at beat 40 while the other
       member is sent whole.
   * - 2
     - A decoder that keeps iterating sends its current LLRs in extrinsic
       mode. Where a sign has changed since its update pass, its own sign no
       longer cancels and the extrinsic sign is inverted. The order of passes
       was not defined either.
     - Each round is the update pass of soft slot 0, then that of soft
       slot 1, then extrinsic requests. An extrinsic request carries the LLRs
       of the same soft slot's latest update pass. The block does not check
       this rule.
     - +test=soft, with a position built by hand: replayed LLRs give the
       right values, and changed LLRs follow the stated formula.
   * - 3
     - The decoder array abandons an update pass once a decoder has converged.
       The recovered sector waits for the rest of the pass, which never comes,
       and blocks its hard stream.
     - The recovered sector's beat 0 ends the exchange and releases the soft
       state. Its commands wait only until no slot-0 update beat of the group
       is in the slices, and the rest of the pass is dropped and counted.
     - +test=recover, with an update pass abandoned at a recovered sector's
       beat 0.
   * - 4
     - No port or register gave the members of a group, so a short group
       never completed. With no rule for opening a slot, the beats of a
       sector after a close reopened the slot and made the next group's
       member a duplicate.
     - Each slot has a member mask, copied from MEMBERSg when the slot opens.
       Only a beat 0 opens a slot, and after a close the rest of a sector in
       progress is dropped and counted.
     - +test=groups, with a group of five data sectors and parity, and a
       close while hs0 is at beat 50 of member 3.
   * - 5
     - prst_n falls after the register file has performed a close but before
       reg_ack reaches the requester, who keeps reg_req high. After the reset
       the front end sees reg_req and closes the slot again, which may by then
       hold a new group.
     - After prst_n, the front end serves reg_req only once it has sampled it
       low since the reset took effect. The requester drops an
       unacknowledged request and reads the state before it retries.
     - +test=port_reset, with reg_req held through prst_n after a close has
       landed and the slot reopened by a new group.
   * - 6
     - The asynchronous gate on ready, valid and acknowledge changed them at
       any time after rst_n fell, inside the neighbours' setup window. Static
       timing cannot check that path.
     - Each reset is synchronized for assertion as well. The handshake output
       registers are cleared at the edge at which the reset takes effect, and
       the rest of the domain one cycle later.
     - +test=core_reset, with rst_n asserted 400 ps before an edge with every
       port busy, and the handshake edge check of every run.


Review of the soft launch registers
===================================

This change (commits 4ad8394 and 53fef3d) sends each slice's soft command from
its own set of launch registers at the top, registers soft_valid in the slice
before any logic, decodes soft_ready from the slice's input registers, adds a
stage to the extrinsic tags, and sends a slot-0 update beat with soft_syn_zero
when it leaves in the cycle in which ownership ends. It was read against the
specification, the interface document and the requirements, by a reviewer
with no part in it. The reading covered rtl/xtp_top_soft_launch.v,
rtl/xtp_top_soft_port.v, rtl/xtp_slice_input.v, the soft ownership part of
rtl/xtp_top_tracker.v, the hard port's command register, the slice's syndrome
read enable, the scan step's chain split, the runs table and the records of
runs top-route and top-clock.

The testbench was compiled with Verilator at commit 82d6185 and the runs
+test=workload, +test=soft, +test=recover and +test=core_reset passed. The
workload run gave hard_sector_cycles 128, soft_sector_cycles 254,
extrinsic_sector_cycles 128 and extrinsic_latency_cycles 8.

The following were worked through and hold. The recovered sector's release
comes in the cycle in which its beat 0 arrives (cycle r), and its first command
is on the slice pins in cycle r+1 and reads the syndrome at the end of r+2. The
slot-0 beat sent in cycle r reads at the same edge, and soft_syn_zero removes
its read enable, while a beat sent in r-1 reads at the end of r+1 and a beat in
r+1 is dropped by the port's owner copy. The top's copy of the spacing and the
slice's own counter are shifted by the same stage, so the slices see update
commands exactly U cycles apart. The launch registers clear their valid with
the logic reset and the tags are cleared with it, so no extrinsic beat leaves
after a reset. The paths that failed in run top-route now end at a launch
register in the top, with a whole cycle instead of the slice's half, although
no run has timed them yet.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix asked for
     - Covering test or run
   * - 1
     - owner_release is decoded in the tracker, south of the slice row, from
       the hard beat that arrived at the last edge. It now also feeds the
       soft_syn_zero register of all four launch sets, which lie above the
       slices across the whole north strip. In run top-clock the owner copy,
       which takes the same release, missed setup by 108.4 ps when it was
       moved all the way to its loads, and the new path reaches farther.
     - medium
     - Time the path at global route on this RTL. If it misses, remove it
       rather than repair it: hold a recovered sector's first command one
       cycle, so that the beat sent in the release cycle reads the syndrome
       first, and drop owner_release from soft_syn_zero.
     - The top's global-route timing on this RTL, and +test=recover.
   * - 2
     - Nothing places a launch register set above its own slice. The
       floorplan sets no region and the floorplan check measures only the
       port registers, so a set placed beside the soft port would bring back
       the wire from one point to four slices.
     - low
     - The floorplan check measures each launch register's distance to its
       slice's soft pin and fails beyond the north strip's 40 um, with a
       case under tests/cases that makes it fail once.
     - The floorplan check on the next placed top.
   * - 3
     - In the slice, soft_valid still drives the enable of the LLR clock gate
       (u_soft_gate) beside soft_valid_q. That path ends at a clock gate,
       whose clock comes earlier than its flops' clock, while the
       specification and the interface say that every slice input goes
       straight to a register.
     - low
     - Name the clock gate enable as the one exception in both documents, and
       give its slack in the slice's run and in flat timing.
     - The slice's sign-off timing and the flat timing script.
   * - 4
     - Every one of the 896 extrinsic beats of +test=workload returned after
       8 edges and none after 7 (histogram of the run with +spans). This
       fits a skid buffer that fills when the first extrinsic beat meets the
       spacing after the last update beat, and that a port taking one beat a
       cycle never empties, so the whole pass runs one edge late. The limit
       of 8 is met with no margin, and the specification says that only the
       first beats after an update pass wait.
     - low
     - Either empty the skid buffer at the change from update to extrinsic
       beats, so that 7 edges is the normal figure, or state in the
       specification and the interface that a pass that follows an update
       pass at once returns after 8 edges.
     - +test=workload, extrinsic_latency_cycles and the latency histogram.
   * - 5
     - The top leaves soft_ready of all four slices unconnected and paces
       the soft commands by its own copy of the slices' spacing, and the
       slice does not check the rule. No testbench check compares the two,
       so a difference shows only as wrong extrinsic values, if at all.
     - low
     - An assertion in the top testbench that soft_valid is high at a
       slice's pins only while that slice's soft_ready is high, seen to fail
       once on a case.
     - Top testbench, every run.
   * - 6
     - The launch registers add 4 x 270 flops and the tag stage 11 to the
       6,480 flops of run top-route, so the top's 19 clk chains hold about
       396 flops each against 400. The count
       of chains is fixed by the width of scan_in and scan_out, and the scan
       step stops when the flops need more chains than there are ports, so
       about 76 more flops stop the flow. The specification still gives 6,392
       flops and 17 chains under sizes, and 16 chains with SCAN_PORTS = 56
       under scan, against 60 ports in the RTL and the interface.
     - low
     - Give the flop count of the next synthesis and the chain use in the
       specification, and decide now whether the top takes more chain ports
       while the pins and the testbench can still follow.
     - The scan step's chain report and the scan shift simulation.
   * - 7
     - Finding 4 of the plan's review and case 3 of the second review still
       say that the recovered sector's commands wait until no slot-0 update
       beat is in the slices, and the interface says that a stream waits for
       a few cycles when a recovered sector ends a soft exchange. The
       specification now says that the commands do not wait.
     - low
     - Bring those rows and the interface text to the design, or to the fix
       of finding 1 if the command is held.
     - +test=recover.

Not checked: synthesis, placement or timing of the new RTL, flat timing,
mutants, coverage, the scan shift and four-state simulations, and a top built
with 32 lanes, in which a beat could wait longer in the skid buffer.


Review of the top outline
=========================

This change (commit 82d6185) places the two 256x128 rebuild buffers side by
side at the south-east corner with a gap of 8 um, sets the side margins to
10 um, and derives the outline from the slice row at 1.3:1. It was read against
the specification, the interface document and the requirements, by a
reviewer with no part in it. The reading covered flow/floorplan_xtp_top.tcl,
flow/settings/xtp_top.tcl, flow/pdn_xtp_top.tcl, flow/bumps_xtp_top.tcl,
tests/check_floorplan_xtp_top.tcl, its case under tests/cases, the change to
tests/signoff/flat_timing.tcl in the same commit, and the fakeram_256x128 LEF
of the ASAP7 platform. No flow stage was run.

The outline was recomputed from the script. On the pass-1 slice
(88.51 x 177.66 um) the row is 4 x 88.51 + 3 x 10 = 384.04 um, and the width
with the margins 404.04 um, 404.352 um on the 0.432 um grid. The height at
1.3:1 is 310.8 um, 311.04 um after the core is put on whole rows, which gives
1.300:1 and 125,770 um2. The aspect sets the height, because the south part
needs only 88 um for a buffer with its halos, and the top's 4,300 um2 of cells
(runs table, run top-place) at the 35% density of the south part need
about 25 um. On a
slice of 93 x 187 um the outline is 422.064 x 324.81 um, or 137,090 um2,
which is 19% under the goal of 170,000 um2. The channels are 10 um, within
0.22 um after the grid, against the limit of 12 um.

Pin room holds on every edge at three tracks a pin. On the west edge the 544
hard stream pins need 1,632 M4 tracks, and the span below the slice row
(108.0 um, about 112.4 um on the larger slice) gives 2,250. On the east edge
the 134 rebuilt-sector pins need 402 tracks, and the span from above the
buffers to the top of the row (197.7 um) gives about 4,100. On the south edge
the 78 register port pins take 190 um west of the clock and the 42 reset and
scan pins the part east of it, beside the slices' 80 scan pins under the
slices. The north edge is unchanged, with the 24 soft control pins in the
10 um channel between slices 1 and 2 (208 tracks for 72). The buffer LEF
(16.72 x 84 um) has its 265 signal pins on M4 on its west edge and its
obstructions on M1 to M4, so the eastern buffer's nets leave into the gap on
M4, rise to M5 there and can cross the western buffer on M6. Over each buffer
the buffers' own grid stacks vias from the M4 supply bars (one every 0.384 um)
to M7 straps at a 1.35 um pitch, which blocks about half of the 1,312 M6
tracks across a buffer and leaves about 650 for 265 nets.

The change to flat timing disables the clock gates' CLK to SE checks in shift
mode. scan_en is a constant 1 in that mode by the sign-off constraints' own
case analysis, so no check that sign-off makes is lost, and the reason is
written beside the command.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix asked for
     - Covering test or run
   * - 1
     - signoff/xtp_top.bumps.toml, which sign-off's IR check reads, still
       holds the bump feed points of the 485.14 x 373.14 um die. 585 of its
       1,995 points lie outside a 404.352 x 311.04 um die, and the rest are
       no longer under the M9 straps, since the VDD array's east column moves
       from 22.6 um to 41.9 um (modulo 50 um) from the west edge.
     - medium
     - Regenerate the file (make top-bumps) from the new floorplan and commit
       it with the outline. Estimate the drop on the new floorplan again,
       since the top's cells now stand on about 30% less area.
     - make top-bumps, the floorplan IR estimate, and sign-off's IR check at
       the top.
   * - 2
     - The specification still derives the old outline. Its sizes give
       485.1 x 373.1 um and two stacked buffers taking 168 of 180 um, and its
       floorplan puts both buffers on the east edge. The plan's 170,000 um2
       goal was derived with 30 um side margins, and the flow now uses 10 um
       with no written reason.
     - medium
     - Derive the new outline in the specification (row, margins, aspect,
       south part, the buffers side by side with their gap) with the figures
       on the pass-1 slice and on the 53% slice, and give the reason for the
       10 um margins.
     - The floorplan stage's outline line and the floorplan check.
   * - 3
     - The floorplan check's new rules (both buffers on one row, the 8 um gap,
       the eastern buffer at the die edge) have no case that makes them fail.
       The case under tests/cases only turns one buffer to MY.
     - low
     - Extend the case so that one buffer moves off the row or the gap, and
       show each new rule failing once.
     - The floorplan check with that case.
   * - 4
     - The routing of the eastern buffer's 265 nets through the gap and over
       the western buffer rests on the count above. No global or detailed
       route has been run on this floorplan.
     - low
     - Before the outline is final, read the global-route congestion map
       around both buffers and the router's markers at the eastern buffer's
       pins, and widen the gap if it congests.
     - The next top run at global route and detailed route.

Not checked: any flow stage on the new outline, the placement density of the
smaller south part, the clock tree to the buffers in their new places, and
the drop at the buffers. The flat-timing figure in shift mode with the
disabled checks was not run.


Review of the slice outline
===========================

This change (commits 7476600 and 17c7356, with the specification text of
commit 38dbe19) counts utilization as the area of every instance, macros
included, over the core area, derives the slice outline at 53% from the
synthesized area, makes the floorplan check fail more than 2 points from 53%,
keeps a gap of 0.288 um between the stacked 64x256 macros and gives each macro
kind a power grid of its own. It was read against the specification and the
requirements by a reviewer with no part in it. The reading covered
flow/floorplan_xtp_slice.tcl, flow/pdn_xtp_slice.tcl,
flow/settings/xtp_slice.tcl, tests/check_floorplan.tcl,
tests/cases/xtp_slice_extra_macro.tcl, the slice-check target in the Makefile,
flow/report.tcl, the routed ECO change in flow/eco.tcl, the record of run
slice-route2, and that run's floorplan, global route, detailed route and final
logs. The final DEF of run slice-route2 and the fakeram7_64x256 LEF of the
ASAP7 platform were read with short scripts to find the M5 straps, the north
pins and the macros' supply bars. No flow stage was run.

The outline was recomputed. The eight macros take 4 x 1,556.1 + 4 x 280.9 =
7,348.0 um2. With the 1,408.5 um2 of synthesized cells in the floorplan log of
run slice-route2 the core at 53% is 16,522 um2, and with the specification's
1,414.1 um2 it is 16,532 um2. Both give a 1:2 core 90.9 um wide, which is
90.936 um on 0.054 um sites, and 181.98 um high on 0.27 um rows. The die with
its two edge rows is 90.936 x 182.52 um, or 16,598 um2, which is 902 um2 under
the goal of 17,500 um2, and its height over width is 2.007. The floorplan log
reads 52.9%, and report_design_area at that stage rounds to 53%. This reading
matches the intent of the requirements' 53%, which is a floorplan figure in the
tool's own terms, and the review item that asked for it. Note that the outline
is sized from the synthesized cells and not from the routed cell area of pass 1
(1,872 um2), which would have given about 93.3 x 186.5 um.

The soft channel is 90.936 - 2 x 33.25 = 24.44 um wide and
2 x 46.8 + 0.288 = 93.89 um high, above the 22 um floor that the floorplan
script keeps. The floor would set the width only below about 954 um2 of
synthesized cells, and the check would then fail only below about 647 um2.
Global routing of run slice-route2 ended with no overflow on any layer, and its
detailed route with no marker. The final DEF has 528 pins on the north edge,
0.144 to 0.192 um apart (three to four M5 tracks) across the whole width. 43 of
them stand over a core M5 strap pair, which ends 0.247 um below the die edge,
and they were routed without a marker. The gap of 0.288 um is six M4 tracks,
and the M4 spacing markers of run slice-route are gone in run slice-route2. The
case under tests/cases lifts the placed figure to 63.4%, and the slice-check
target sees the check fail on it.

Commit 17c7356 ran the router inside with_output_to_variable, and in run
slice-route2 the ECO then left its 56 touched nets open. A later commit
replaced that code, and it was not part of this reading.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix asked for
     - Covering test or run
   * - 1
     - Sign-off reads 0.93% on VDD and 0.78% on VSS against the locked 0.4%
       (run slice-route2), on the row at y = 149.04 um at the west edge of
       the soft channel, where two delay buffers of the clock root and a hold
       buffer stand. In the final DEF the first core M5 pair east of the
       west column is at x = 38.1 um, while the rows begin at the halo edge
       (x = 34.25 um). The rails there are fed from their east end only, over
       3.85 um, which gives about twice the drop of a rail midway between two
       pairs 5.4 um apart at the same current per length. The east edge of
       the channel has 2.2 um (pair at 54.3 um, halo at 56.69 um). The core
       straps keep an offset of 0.3 um from the die edge, so their place
       against the channel edges follows from the width, and the
       specification derives no strap there. The floorplan estimate (0.20%
       and 0.24%) lumps each macro's current into one node and did not show it.
     - high
     - Place a strap pair just outside each column's halo over the channel's
       full height (about 15 of its 509 M5 tracks). Derive the longest rail
       end and its drop in the specification, and judge the grid by
       sign-off's IR check as early in the flow as that check can run.
     - Sign-off's IR check at the slice, drop/VDD and drop/VSS at most 0.4%.
   * - 2
     - The macro grids stop short at the gap. In the final DEF the lower
       macros' M5 straps end at y = 124.032 and 124.416 um and the upper
       macros' begin at 126.496 and 126.864 um, so one VDD and one VSS bar
       of each 64x256 macro (of 61 each) meets no strap (lower macros at
       y = 125.088 and 124.704 um, upper at 126.096 and 125.712 um). The
       specification says that the straps meet every bar. The cause in the
       grid generator was not traced.
     - low
     - Carry the straps across the gap (one grid over each column, or no
       halo on the facing sides), and add a check that every macro supply
       bar meets a strap of its net, seen to fail once on a case.
     - That check on the pdn database, and sign-off's IR check.
   * - 3
     - The check holds the placed slice (54.0%), but the final database is
       at about 55.3% by the same figure: 1,731.0 um2 of cells in the final
       report of run slice-route2 and 2,699 taps of 0.029 um2 beside the
       7,348.0 um2 of macros, over 16,548.5 um2. That report still prints
       the old reading (18.8% of the area that macros leave free). The
       specification's 1,414.1 um2 of cells names no run and differs from the
       1,408.5 um2 of run slice-route2.
     - low
     - State in the specification that the 53% holds at placement, as the
       check reads it, and give the final figure with its run. Have the
       final report print the same reading, and name the run of the cell
       area.
     - The floorplan check on the placed database, and the final report.
   * - 4
     - The floorplan check has no rule for the gap between stacked macros.
       Its halo rule skips macros, so a gap of 0 passes the check and only
       sign-off's routing markers would show the fault.
     - low
     - Add a rule that the macros of a column keep at least the gap, with a
       case that removes it, seen to fail once.
     - The floorplan check with that case.

Not checked: any flow stage, the drop at the macro bars that meet no strap,
whether sign-off's IR check can run before routing, the floorplan check on the
final database, a case below the utilization target, timing across the wider
channel, the top's outline on the wider slice, and the scan, tree and ECO parts
of commit 7476600 beyond the outline and the grid.

The findings were acted on as follows, in commits 6b3e561 to 938a436 and the
specification's power grid section. Finding 1: the core pairs are laid from a
pair 0.2 um inside the soft channel's west halo edge, which puts one inside
its east edge too, and every other rail end further than 1.0 um from a pair
gets a pair of its own. Sign-off of run slice-route3 read 0.375% on VDD and
0.417% on VSS, at clock leaf buffers in the syndrome channels, where run
slice-route4 adds pairs at half the core pitch. Finding 2: the 64x256 grid
keeps no halo above and below a macro, and the floorplan check requires a via
on every macro supply bar (840 on the slice) and fails on a case without one.
Finding 3: the specification states that 53% holds at placement, gives the
final figure of run slice-route3 (55.4%) and uses the synthesized 1,408.5 um2
of runs slice-route2 and slice-route3; the final report prints the same
reading. Finding 4: the floorplan check requires the state gap between
stacked macros and fails on a case that closes it. These changes were not
read by a reviewer with no part in them.


Review of the rebuild buffers under the slice row
=================================================

This change (commit e189657) moves the top's two 256x128 rebuild buffers
from the die's south edge to the east edge, 8 um below the slice row, pins
facing west, with the outline unchanged. It was read against the
requirements and the specification in a review session that had no part in
it. The reading covered flow/floorplan_xtp_top.tcl, flow/settings/xtp_top.tcl,
flow/pdn_xtp_top.tcl, the pin part of flow/floorplan_xtp_slice.tcl, the
floorplan, power grid and sizes sections of the specification, the outline and
pin sections of doc/integration.rst, doc/ir.rst's top part, the top outline
review above, tests/check_floorplan_xtp_top.tcl and tests/signoff/targets.tcl.
No flow stage was run in the review; the geometry was recomputed from the
script: the buffers stand at y = 24.336 um against the row at 116.352 um, a
channel of 8.02 um to u_slice3; both are R0 with their pins west; the 134
rb_* pins need 402 tracks and get 3,844 (112.3 to 296.9 um).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - Item
     - Finding
     - Weight
     - Action
   * - 1
     - The stated reason said every channel between macros is at most
       12 um; the check holds each slice to the macro that faces it, and the
       south part's depth follows from the 1.3:1 outline, not from its cells.
     - low
     - The specification's floorplan section says so. The script's comment
       keeps the first wording (a change there would rebuild the top).
   * - 2
     - The outline still reserves a stack of 84 + 2 x 2 um for the buffers,
       while the new place needs 84 + 8 + 2 um; with cells setting the depth
       the script would stop with an error instead of sizing the outline.
     - low
     - Open: the south part is 114.19 um today, set by the aspect ratio.
   * - 3
     - doc/integration.rst still placed the buffers at the south-east corner
       and the rb_* pins below the row; the sizes table said the rebuilt
       sectors' pins need only the height below the row.
     - medium
     - Both documents now give the new place (commit 214ad19, run
       top-route10).
   * - 4
     - No floorplan IR estimate was recorded for the new place, while run
       top-route9's worst drops lay along the row's south edge by the buffers.
     - medium
     - The top's floorplan estimate of run top-route10 (make top-ir) reads
       1.94% VDD and 1.81% VSS at 1.25 times virus power; the sign-off
       figures are in runs/top-route10.rst and doc/ir.rst.

The review named one risk that it could not show as a fault: about a third of
u_slice3's south pins lie above the buffers, and their drivers and hold
buffers get the 4 um of rows in the channel or route over the buffers on M5.
Run top-route10 routed with 0 markers; its timing is in its record.
