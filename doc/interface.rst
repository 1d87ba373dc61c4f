======================
Tapaculo-XTP interface
======================

xtp_top has four interfaces on its core clock clk and a register port on its
own clock pclk. The soft exchange on the north edge connects the decoder array,
which sends LLR beats and takes extrinsic beats. The two hard streams on the
west edge bring decoded sectors from the decoders of the two readers. The
rebuilt-sector port on the east edge sends rebuilt sectors to the buffer
manager. The register port on the south edge configures the group slots and
reports their state, events and counts.

The behaviour behind the ports, including the decision on each sector and the
effects of each reset, is given in the specification. This document gives what
is seen at the ports and registers and the rules that their users keep.


Transfers and port timing
=========================

A valid/ready transfer completes at a rising edge of clk at which valid and
ready are both high. A sender may lower valid without a transfer, and the block
counts only transfers. On the rebuilt-sector port the block holds rb_valid and
the other outputs stable until the word is taken, except when rst_n takes
effect. The extrinsic output has no ready, since the decoder array takes one
beat a cycle.

Every input is captured by a port register and every output comes from one,
so sx_llr_ready, hsN_ready, rb_valid and reg_ack are registered. The input
ports have skid buffers for this. The budgets below count from the mean clock
arrival at the port registers, with a minimum delay of zero. Inputs are driven
by BUFx4_ASAP7_75t_L and outputs carry 10 fF.

While a domain is in reset, its ready, valid and acknowledge outputs are low.
From the end of a reset on, every output is defined except the data buses
(sx_ext_data, rb_data and reg_rdata), which are defined only while their valid
or reg_ack is high, and scan_out, which is defined only in shift mode.


Ports of xtp_top
================

N is 0 or 1. A budget in percent is a share of the period of the port's
clock.

.. list-table::
   :header-rows: 1
   :widths: 15 7 7 7 9 9 46

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Description
   * - clk
     - 1
     - in
     - south
     - clk
     - 40%
     - Core clock, entering at the middle of the edge.
   * - rst_n
     - 1
     - in
     - south
     - clk
     - 40%
     - Reset of the clk domain, active low, asynchronous at the pin.
   * - pclk
     - 1
     - in
     - south
     - pclk
     - 40%
     - Register port clock, asynchronous to clk.
   * - prst_n
     - 1
     - in
     - south
     - pclk
     - 40%
     - Reset of the pclk domain, active low, asynchronous at the pin.
   * - scan_en
     - 1
     - in
     - south
     - both
     - 40%
     - 1 in shift mode, 0 in func.
   * - scan_in
     - 60
     - in
     - south
     - chain
     - 40%
     - Chain inputs. Bit 10s+c is chain c of slice s, bits 40 to 59 are the
       top's chains.
   * - scan_out
     - 60
     - out
     - south
     - chain
     - 40%
     - Chain outputs, numbered as scan_in.
   * - sx_llr_valid
     - 1
     - in
     - north
     - clk
     - 650 ps
     - An LLR beat is offered.
   * - sx_llr_ready
     - 1
     - out
     - north
     - clk
     - 650 ps
     - The block takes an LLR beat.
   * - sx_llr_data
     - 1024
     - in
     - north
     - clk
     - 650 ps
     - 256 LLRs, position i in bits [4i+3:4i].
   * - sx_llr_group
     - 2
     - in
     - north
     - clk
     - 650 ps
     - Group slot.
   * - sx_llr_slot
     - 1
     - in
     - north
     - clk
     - 650 ps
     - Soft slot, 0 for the failed member with the lower number.
   * - sx_llr_mode
     - 1
     - in
     - north
     - clk
     - 650 ps
     - 0 for an update beat, 1 for an extrinsic request.
   * - sx_llr_beat
     - 7
     - in
     - north
     - clk
     - 650 ps
     - Beat number 0 to 127.
   * - sx_ext_valid
     - 1
     - out
     - north
     - clk
     - 650 ps
     - An extrinsic beat is sent. High for one cycle per beat.
   * - sx_ext_data
     - 1024
     - out
     - north
     - clk
     - 650 ps
     - 256 extrinsic LLRs, laid out as sx_llr_data.
   * - sx_ext_group
     - 2
     - out
     - north
     - clk
     - 650 ps
     - Group slot of the request.
   * - sx_ext_slot
     - 1
     - out
     - north
     - clk
     - 650 ps
     - Soft slot of the request.
   * - sx_ext_beat
     - 7
     - out
     - north
     - clk
     - 650 ps
     - Beat number of the request.
   * - hsN_valid
     - 1
     - in
     - west
     - clk
     - 450 ps
     - A hard beat is offered.
   * - hsN_ready
     - 1
     - out
     - west
     - clk
     - 450 ps
     - The block takes a hard beat.
   * - hsN_data
     - 256
     - in
     - west
     - clk
     - 450 ps
     - Decoded data of the beat. Ignored in a failure declaration.
   * - hsN_group
     - 2
     - in
     - west
     - clk
     - 450 ps
     - Group slot.
   * - hsN_member
     - 4
     - in
     - west
     - clk
     - 450 ps
     - Member number 0 to 8.
   * - hsN_beat
     - 7
     - in
     - west
     - clk
     - 450 ps
     - Beat number 0 to 127.
   * - hsN_fail
     - 1
     - in
     - west
     - clk
     - 450 ps
     - 1 on a failure declaration.
   * - rb_valid
     - 1
     - out
     - east
     - clk
     - 400 ps
     - A rebuilt word is offered.
   * - rb_ready
     - 1
     - in
     - east
     - clk
     - 400 ps
     - The buffer manager takes a rebuilt word.
   * - rb_data
     - 128
     - out
     - east
     - clk
     - 400 ps
     - Rebuilt word, byte 16n+i of the sector in bits [8i+7:8i] of word n.
   * - rb_group
     - 2
     - out
     - east
     - clk
     - 400 ps
     - Group slot of the rebuilt sector.
   * - rb_last
     - 1
     - out
     - east
     - clk
     - 400 ps
     - Word 255, the last of the sector.
   * - rb_crc_ok
     - 1
     - out
     - east
     - clk
     - 400 ps
     - The CRC over the whole rebuilt sector is zero. The same on all 256
       words of the sector.
   * - reg_req
     - 1
     - in
     - south
     - pclk
     - 2.0 ns
     - Request level of the four-phase handshake.
   * - reg_wr
     - 1
     - in
     - south
     - pclk
     - 2.0 ns
     - 1 for a write, 0 for a read.
   * - reg_addr
     - 8
     - in
     - south
     - pclk
     - 2.0 ns
     - Register index.
   * - reg_wdata
     - 32
     - in
     - south
     - pclk
     - 2.0 ns
     - Write data.
   * - reg_ack
     - 1
     - out
     - south
     - pclk
     - 2.0 ns
     - Acknowledge level of the four-phase handshake.
   * - reg_rdata
     - 32
     - out
     - south
     - pclk
     - 2.0 ns
     - Read data while reg_ack is high, zero for a write.
   * - reg_irq
     - 1
     - out
     - south
     - pclk
     - 2.0 ns
     - Interrupt level, OR(IRQ_STATUS AND IRQ_ENABLE), a few pclk cycles
       after the status changes.


Hard streams
============

Each stream sends whole sectors of 128 beats, numbered 0 to 127 and sent in
order, with one group slot and one member for the whole sector. Sectors on one
stream do not interleave, and pauses with valid low are allowed anywhere. A
stream that has started a sector sends all of it, since the stream becomes idle
only after beat 127. The two streams may carry sectors of one group at the same
time.

A failure declaration is a sector of 128 beats with hsN_fail set. The block
reads the flag at beat 0 only and ignores the data. A declaration flows through
the block like a data sector, so two streams stay in step across it.

No port signals the start of a group. The sender writes MEMBERSg while slot g
is FREE and before the group's first beat 0, and sends a new group into slot g
only when GROUPg reads FREE. Sectors sent into a slot that
is not FREE count as the old group's. A slot becomes FREE when its group takes
the zero check or is lost, when its rebuild read has finished, and when it is
closed.

The group tracker decides each sector when its beat 0 is accepted and judges
each group when it is complete, as given under Group tracker in the
specification. Drops and duplicates appear in the counters, and the outcome of
a group appears in IRQ_STATUS, in the counters and on the rebuilt-sector port.

Each stream takes one beat a cycle, including declarations and dropped
sectors. A stream waits only while it is ahead of the other stream in one
group. At full rate hard_sector_cycles is 128.


Soft exchange
=============

The decoder array works on the group that owns the soft state. A group is
granted the soft state when it is in SOFT and the state is free, which GROUPg
bit 2 and the SOFT register show. Beats sent before the grant are dropped or
refused, so the decoder array starts a group's exchange once it has seen the
grant.

The exchange runs in rounds. Each round consists of the following, in order.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Beats
   * - 1
     - The update pass of soft slot 0, beats 0 to 127 in order.
   * - 2
     - The update pass of soft slot 1, beats 0 to 127 in order.
   * - 3
     - Extrinsic requests for either soft slot, in any beat order and any
       number.

An update beat is in order when it is the next beat of the pass in progress,
beat 0 of soft slot 1 while the pass of soft slot 1 is expected and has not
begun (SOFT phase 2), or beat 0 of soft slot 0 while no pass is in progress.
The last starts a new round, also after step 1, which is then restarted.
Every other update beat is out of order.

An update beat is taken when its group owns the soft state and it is in order.
Otherwise it is dropped and counted in SOFT_DROP_COUNT. A dropped beat does not
end the pass in progress, which still expects its next beat. A pass left
unfinished stays in progress until it is completed, until a recovered sector
ends the exchange, or until the group is closed.

Every extrinsic request returns exactly one beat on sx_ext_valid, with the same
group, soft slot and beat number, in the order in which the requests were
accepted. A request returns seven edges after the edge that accepted it, unless
it is accepted within U edges after an update beat, or as the next request
after such a request, with no edge between at which sx_llr_ready is high and
no beat is offered. It may then wait in the input skid buffer and returns up
to U edges later.
A request is refused when its group does not own the soft state or when the
round's two update passes are not complete. A refused request returns zeros
and is counted in EXT_REFUSED_COUNT. The values of an extrinsic beat are given
under Extrinsic generator in the specification.

The requester keeps the following rule, which the block does not check. An
extrinsic request for soft slot j carries the LLRs that soft slot j sent in the
latest update pass of the round, so that its own sign cancels. A decoder that
keeps iterating after its update pass therefore keeps those LLRs for its
extrinsic requests.

Extrinsic requests are taken one a cycle with sx_llr_ready high. Update beats
reach the slices at most one every U cycles, and a request of either kind that
follows an update beat reaches the slices U cycles after it. While an update
pass runs, sx_llr_ready is high on one edge in U. After an extrinsic request,
after beat 127, or at the start of a pass, it can also be high on the edge
after the next update beat, and it then stays low until that beat has gone to
the slices, for at most 2 x U - 1 edges (3 at 64 lanes, 7 at 32 lanes).
Passes of either kind sent in order follow each other with no stall beyond
that rate. An update pass sent without pauses gives a soft_sector_cycles of
at most 128 x U - 1. An extrinsic pass sent at once
after beat 127 of an update pass, with or without pauses in that pass, starts
within U edges of that beat and gives an extrinsic_sector_cycles of 128.
Extrinsic requests sent between beats 125 and 127 of that update pass can
delay the start to U + 1 edges at 64 lanes and to 2 x U edges at 32 lanes, and
at 32 lanes they raise extrinsic_sector_cycles to at most 131. An extrinsic
request sent in the middle of an update pass delays the rest of that
pass by two edges, and an extrinsic pass sent after an unfinished update pass
takes one cycle more than 128.


Rebuilt sectors
===============

A rebuilt sector is sent as 256 words of 128 bits, word 0 first, all with the
slot's number on rb_group and the same rb_crc_ok. rb_last marks word 255.
Sectors never interleave, and when the next sector is ready it follows without
a gap. rb_ready may be held low at any time. The word on the port is then held,
and once both buffers are full the rebuild unit waits. With rb_ready high,
rb_valid stays high through a sector. After rb_ready has been held low,
rb_valid can fall for one cycle later in that sector or in the next one. When
several groups wait for their rebuild, they are started round-robin by slot,
starting after the slot last started (slot 0 after reset), and their sectors
follow in that order.


Register port
=============

The register port is a four-phase handshake on pclk.

1. The requester raises reg_req with reg_wr, reg_addr and reg_wdata, and holds
   them stable while reg_req is high.
2. The block performs the access once and raises reg_ack. For a read, reg_rdata
   holds the data while reg_ack is high. For a write, it is zero. reg_ack stays
   high while reg_req is high.
3. The requester drops reg_req.
4. The block drops reg_ack. The next request may start in the cycle after
   reg_ack is seen low, and the block may take a few cycles more before it
   acknowledges that request.

reg_addr is a register index, and every register is 32 bits wide.

When prst_n is asserted while an access is not yet acknowledged, the requester
drops reg_req. The access may have been performed once or not at all, so the
requester reads the state it meant to change (for example GROUPg after a close)
before it tries the access again.


Registers
=========

All registers are in the clk domain and are reset by rst_n alone. prst_n leaves
them unchanged. A read returns values of one clk cycle. Addresses not listed
read zero, and writes to them are ignored, as are writes to read-only
registers. Write-only registers read zero. Unused bits read zero.

.. list-table::
   :header-rows: 1
   :widths: 11 22 10 13 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x58540140
     - [31:16] 0x5854, [15:8] version 0x01, [7:0] SOFT_LANES. The reset value
       is given for 64 lanes.
   * - 0x01
     - CLOSE
     - WO
     - 0
     - [3:0] a 1 in bit g closes slot g.
   * - 0x02
     - IRQ_STATUS
     - R/W1C
     - 0
     - Event bits as listed below. Writing 1 clears a bit.
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0
     - Enable bits, laid out as IRQ_STATUS.
   * - 0x04 to 0x07
     - MEMBERS0 to MEMBERS3
     - RW
     - 0x1FF
     - [8:0] member mask of slot g at address 0x04+g, bit m for member m,
       copied when the slot opens.
   * - 0x08 to 0x0B
     - GROUP0 to GROUP3
     - RO
     - 0
     - State of slot g at address 0x08+g, as listed below.
   * - 0x0C
     - SOFT
     - RO
     - 0
     - Owner and pass order of the soft state, as listed below.
   * - 0x10
     - CLEAN_COUNT
     - RO
     - 0
     - [15:0] groups that took the zero check with a zero syndrome.
   * - 0x11
     - INCONSISTENT_COUNT
     - RO
     - 0
     - [15:0] groups that took the zero check with a nonzero syndrome.
   * - 0x12
     - REBUILT_COUNT
     - RO
     - 0
     - [15:0] rebuilt sectors, whether or not their CRC checks.
   * - 0x13
     - LOST_COUNT
     - RO
     - 0
     - [15:0] groups with three or more failed members.
   * - 0x14
     - CRC_FAIL_COUNT
     - RO
     - 0
     - [15:0] rebuilt sectors whose CRC is not zero.
   * - 0x15
     - DUPLICATE_COUNT
     - RO
     - 0
     - [15:0] sectors refused as duplicates.
   * - 0x16
     - HARD_DROP_COUNT
     - RO
     - 0
     - [15:0] hard beats dropped for any reason, duplicates included. Up to
       two a cycle.
   * - 0x17
     - SOFT_DROP_COUNT
     - RO
     - 0
     - [15:0] update beats dropped.
   * - 0x18
     - EXT_REFUSED_COUNT
     - RO
     - 0
     - [15:0] extrinsic requests answered with zeros.
   * - 0x1F
     - COUNTER_CLEAR
     - WO
     - 0
     - [0] writing 1 clears every counter.

The counters are 16 bits wide and stop at 0xFFFF.

.. list-table:: IRQ_STATUS and IRQ_ENABLE
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - CLEAN
     - a group takes the zero check with a zero syndrome
   * - 1
     - INCONSISTENT
     - a group takes the zero check with a nonzero syndrome
   * - 2
     - REBUILT
     - a rebuilt sector has been filled into its buffer and checked
   * - 3
     - LOST
     - a group is complete with three or more failed members
   * - 4
     - CRC_FAIL
     - a rebuilt sector's CRC is not zero
   * - 5
     - ERROR
     - a duplicate sector, a dropped hard beat, a dropped update beat or a
       refused extrinsic request is counted, also when its counter has stopped

.. list-table:: GROUP0 to GROUP3
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [1:0]
     - State: 0 FREE, 1 OPEN, 2 SOFT, 3 REBUILD.
   * - [2]
     - The slot owns the soft state.
   * - [12:4]
     - Received map, bit 4+m for member m. Set at beat 0 of a taken sector
       and at the last write of a recovered one.
   * - [21:13]
     - Failed map, bit 13+m for member m. Set at beat 0 of a declaration and
       cleared at the last write of a recovered sector.

A FREE slot keeps showing the maps of its last group until it opens again.

.. list-table:: SOFT
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [0]
     - The soft state has an owner.
   * - [2:1]
     - Slot of the owner, 0 when there is none.
   * - [4:3]
     - Phase. 0 none, no update beat taken since the grant. 1 the pass of soft
       slot 0 is in progress. 2 the pass of soft slot 0 is complete and the
       pass of soft slot 1 is expected or in progress. 3 both passes are
       complete, and extrinsic requests are served.
   * - [11:5]
     - Beat number expected next in the current pass, 0 in phases 0 and 3.


Requests that meet
==================

A register write takes effect in one clk cycle between the rise of reg_req and
the rise of reg_ack. Against traffic at the other ports in that window, either
order is correct.

.. list-table:: Hard streams and syndrome
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both streams on one word (one group and one beat number)
     - The beats form a pair and go to the slices together. One command
       writes the old word XOR both beats, whatever members they carry.
   * - Both streams on one group with different beat numbers
     - The stream behind goes first and the other waits, so the streams
       realign into pairs. Only timing depends on the choice.
   * - A word hit in two consecutive cycles
     - The second command takes the first one's write from the macro's
       forwarding register. No update is lost.
   * - Two macros written on one edge, and a command of either group in the
       next cycle
     - Each macro forwards its own last write. No update is lost.
   * - Beat 0 of one group and one member on both streams, accepted in one
       cycle
     - hs0's sector is decided first and hs1's against the maps as hs0 left
       them. Two data sectors or two declarations make hs1's a duplicate. A
       declaration on hs0 and data on hs1 make hs1's a recovery, and data on
       hs0 and a declaration on hs1 make hs1's a duplicate.
   * - Beat 0 of two members of one FREE slot, accepted in one cycle
     - The slot opens once, and both sectors are decided in stream order.
   * - A failed member declared twice
     - The second declaration is a duplicate. The group's state is unchanged.
   * - A second data sector for a member that is being recovered
     - It is a duplicate.
   * - A group close while a stream is in the middle of a sector of the slot
     - The rest of the sector is dropped and counted. Its beats do not
       reopen the slot, since only a beat 0 opens one. A sector whose beat 0
       was accepted before the close counts as in the middle, also while that
       beat waits at the pairing stage.
   * - A sector in progress when its group would otherwise be complete
     - The group is judged only after the sector's last beat and last write.
   * - A write of MEMBERSg while slot g is open
     - The open group keeps the mask it copied. The new mask applies from the
       next open.

.. list-table:: Soft exchange
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - An update pass of a group that does not own the soft state
     - Its beats are dropped and counted. The owner's pass in progress is not
       affected.
   * - An extrinsic pass of a group that does not own the soft state
     - Every request returns a beat of zeros and is counted.
   * - An update beat out of pass order
     - It is dropped and counted, and the pass in progress still expects its
       next beat.
   * - An extrinsic request before the round's two update passes are complete
     - It returns zeros and is counted.
   * - An extrinsic request whose LLRs are not those of the latest update pass
     - It is served as sent. Signs that differ from the update pass give
       inverted extrinsic signs, which the requester's rule avoids.
   * - An update beat followed by a request for the same state pair
     - The request reaches the slices U cycles after the update beat and reads
       the updated state.
   * - Several groups waiting for the soft state
     - It is granted round-robin, starting after the last owner.
   * - A recovered sector of the owner during an update pass
     - The exchange ends at the sector's beat 0, and the pass is abandoned.
       The hard beats do not wait for the rest of the pass. Later update
       beats of the group are dropped and later extrinsic requests refused.
       Either outcome is correct for soft beats of the group accepted after
       that beat 0. The decoder array therefore ends the exchange before it
       sends a recovered sector.
   * - A group close during soft exchange
     - The group gives up the soft state. Requests decided before the close
       are served normally, and beats decided after it are dropped or refused.
       The next owner starts with new update passes.
   * - Extrinsic requests in flight when rst_n takes effect
     - They are discarded and return nothing.

.. list-table:: Rebuild
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Several groups waiting for the rebuild
     - They are started round-robin, starting after the last slot started.
   * - A recovered sector while its group waits for the rebuild
     - The slot returns to OPEN and is judged again after the last write. With
       no failed member left, it takes the zero check and nothing is rebuilt.
   * - A recovered sector after the rebuild read has started
     - It is dropped and counted, and the rebuilt sector is sent.
   * - A rebuild start while another sector of the group is partly accepted
     - The rebuild does not start, since the group is not complete while a
       stream is in the middle of a sector naming its slot. When both failed
       members are recovered on the two streams, the group takes the zero
       check and the rebuilt-sector port stays idle.
   * - A group close while the rebuild read is running
     - The close takes effect when the read finishes, and the rebuilt sector
       is sent.
   * - A group close while the group waits for the rebuild
     - The slot becomes FREE and nothing is rebuilt.
   * - rb_ready held low with both buffers full
     - The rebuild unit waits, and complete groups stay in REBUILD. The hard
       streams and the soft exchange go on.

.. list-table:: Register port and resets
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A transfer at the edge at which a reset takes effect
     - The handshake outputs change only just after a clock edge, so the
       neighbours see a clean level. A transfer at that edge is discarded,
       and no transfer completes after it until the domain has left reset.
   * - An access raised while rst_n holds the clk domain in reset
     - reg_ack stays low. The access is performed once after the reset, on
       registers at their reset values.
   * - An access in progress when rst_n takes effect
     - It completes with reg_ack. reg_rdata holds the value read if the
       acknowledge arrived before the front end saw the reset, else zero.
       Every register is reset in either case.
   * - An access raised in the first cycle after rst_n ends
     - It is held until the register file is ready and is then performed
       once.
   * - An access raised while prst_n holds the pclk domain in reset
     - reg_ack stays low during the reset. After it, the access is performed
       once if reg_req was sampled low at some pclk edge after prst_n took
       effect, and otherwise only after reg_req has been dropped and raised
       again.
   * - prst_n asserted while reg_req is held high
     - reg_ack falls. After the reset, the held request is not performed
       again. The front end serves reg_req only once it has sampled reg_req
       low at some pclk edge since prst_n took effect.
   * - An access raised in the first cycle after prst_n ends, with reg_req low
       during the reset
     - It is performed once, after the register file has dropped the
       acknowledge of any earlier access.
   * - A reset of the clk domain alone, seen on the register port
     - reg_irq falls a few pclk cycles later, since IRQ_STATUS is cleared.
   * - An event and a write of 1 to its IRQ_STATUS bit in one cycle
     - The bit stays set.
   * - A counted event and a write to COUNTER_CLEAR in one cycle
     - Either order is correct.


Ports of xtp_slice
==================

The slice is hardened once and placed four times. Each input goes straight to a
register inside the slice, and each output but soft_ready comes from one. The
budget of each port is half the clock period, which leaves the other half to
the top. The cycle timing of each request is given with the units' pipelines
in the specification. The parameters are SOFT_LANES, with a default of 64, and
SCAN_CHAINS, with a default of 10.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 7 7 9 46

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Description
   * - clk
     - 1
     - in
     - south
     - clk
     - none
     - Core clock.
   * - rst_n
     - 1
     - in
     - south
     - clk
     - 50%
     - Synchronous reset, from the top's logic reset.
   * - scan_en
     - 1
     - in
     - south
     - clk
     - 50%
     - 1 in shift mode.
   * - scan_in
     - 10
     - in
     - south
     - clk
     - 50%
     - Chain inputs.
   * - scan_out
     - 10
     - out
     - south
     - clk
     - 50%
     - Chain outputs, tied low in the RTL.
   * - cmd0_valid, cmd1_valid
     - 1
     - in
     - south
     - clk
     - 50%
     - A command on lane 0 or 1.
   * - cmd0_group, cmd1_group
     - 2
     - in
     - south
     - clk
     - 50%
     - Group slot, which selects the 128x64 macro.
   * - cmd0_word, cmd1_word
     - 7
     - in
     - south
     - clk
     - 50%
     - Word, which is the beat number.
   * - cmd0_fresh, cmd1_fresh
     - 1
     - in
     - south
     - clk
     - 50%
     - The word has not been written since the group opened, so its read
       data counts as zero.
   * - cmd0_data, cmd1_data
     - 64
     - in
     - south
     - clk
     - 50%
     - The slice's bits of the beat.
   * - wr_valid
     - 4
     - out
     - south
     - clk
     - 50%
     - Bit g is set when a write to macro g has landed.
   * - wr_nonzero
     - 4
     - out
     - south
     - clk
     - 50%
     - Bit g is set when the word written to macro g is nonzero.
   * - rd_valid
     - 1
     - in
     - south
     - clk
     - 50%
     - A rebuild read.
   * - rd_group
     - 2
     - in
     - south
     - clk
     - 50%
     - Group slot of the rebuild read.
   * - rd_word
     - 7
     - in
     - south
     - clk
     - 50%
     - Word of the rebuild read.
   * - rd_data_valid
     - 1
     - out
     - south
     - clk
     - 50%
     - Read data is on rd_data.
   * - rd_data
     - 64
     - out
     - south
     - clk
     - 50%
     - Raw syndrome word. The top masks words not written since the group
       opened.
   * - soft_valid
     - 1
     - in
     - north
     - clk
     - 50%
     - A soft command, presented only while soft_ready is high.
   * - soft_extrinsic
     - 1
     - in
     - north
     - clk
     - 50%
     - 0 for an update beat, 1 for an extrinsic request.
   * - soft_slot
     - 1
     - in
     - north
     - clk
     - 50%
     - Soft slot.
   * - soft_refuse
     - 1
     - in
     - north
     - clk
     - 50%
     - The extrinsic request is refused. The slice reads nothing and returns
       zeros.
   * - soft_syn_zero
     - 1
     - in
     - north
     - clk
     - 50%
     - The syndrome word of a slot-0 update counts as zero.
   * - soft_group
     - 2
     - in
     - north
     - clk
     - 50%
     - Group slot of the owner, which selects the syndrome macro of a slot-0
       update.
   * - soft_beat
     - 7
     - in
     - north
     - clk
     - 50%
     - Beat number.
   * - soft_llr
     - 256
     - in
     - north
     - clk
     - 50%
     - The slice's 64 LLRs of the beat.
   * - soft_ready
     - 1
     - out
     - north
     - clk
     - 50%
     - Decoded from the soft input registers. Low in the U-1 cycles after an
       update command.
   * - ext_valid
     - 1
     - out
     - north
     - clk
     - 50%
     - An extrinsic beat is on ext_data.
   * - ext_data
     - 256
     - out
     - north
     - clk
     - 50%
     - The slice's 64 extrinsic LLRs.
   * - soft_lanes
     - 7
     - out
     - south
     - clk
     - 50%
     - Constant SOFT_LANES, read by the ID register.

The top keeps the following rules at the slice's inputs.

* Commands on both lanes in one cycle for one group name one word.
* The slot hazard rules given under Group tracker in the specification hold.
* A soft command is presented only in a cycle in which soft_ready is high. The
  slice does not check this rule.
