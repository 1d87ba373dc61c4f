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
       its last, both included. sx_llr_ready falls only while the skid buffer
       is full, and a beat that follows an update beat waits only U cycles.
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
