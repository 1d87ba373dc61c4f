==========================
Tapaculo-XTP specification
==========================

Tapaculo-XTP is the cross-track parity combiner of a shingled TDMR drive. A
parity group holds up to eight 4 KB data sectors at one angular position on
adjacent tracks and one parity sector, which is the bitwise XOR of the data
sectors. The per-track LDPC code is the horizontal code and the group parity is
the vertical code of a two-dimensional code, as described in "Multi-Bit Error
Tolerant Caches Using Two-Dimensional Error Coding" (Section 3). Where the LDPC
decoder fails on one sector of a group, the block rebuilds that sector from the
others. Where it fails on two, the block works with the decoders by soft
exchange until they recover. Four groups are kept open at once.

The block is xtp_top, built in ASAP7. Every beat is split by bit position
across four identical slices (xtp_slice), which hold the syndromes and the soft
state in SRAM macros. The top holds the port registers,
the group tracker, the rebuild unit with its CRC-32 check, and the register
port. The ports and registers are specified in the interface document.


Function
========

Every decoded sector of a group is XORed into the group's syndrome. Each sector
on a hard stream names its group slot and its member number, and the group
tracker keeps a received map and a failed map for each slot, so a sector that
is sent or declared twice is refused and counted. A sector that the per-track
decoder could not correct is sent as a failure declaration. Once every member
of the group's member mask has been received or declared failed, the group is
judged by its number of failed members.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Failed members
     - Outcome
   * - 0
     - Zero check. The syndrome must be zero. The group is reported clean or
       inconsistent, and its slot is freed.
   * - 1
     - Rebuild. The syndrome is the lost sector. It is read out, CRC-checked
       and sent to the buffer manager on the rebuilt-sector port.
   * - 2
     - Soft exchange. The block keeps min-sum check-node state for the two
       failed members and returns extrinsic LLRs to the decoders.
   * - 3 or more
     - The group is reported lost, and its slot is freed.

A decoder that recovers a failed member sends that sector as data under the
member's number. The group leaves soft exchange at the first beat of the
recovered sector and is judged again once its last write has landed, so a group
with one member still failed is rebuilt, and a group with none takes the zero
check. The register port can close any group, which also ends its soft
exchange.

A hard stream takes a sector in 128 cycles, one beat a cycle. An update pass of
the soft exchange takes 128 x U cycles, where U = 128 / SOFT_LANES is the number
of cycles that the lanes of a slice spend on one beat. An extrinsic pass takes
128 cycles.


Data formats
============

Beats and bytes
---------------

A sector holds 4,096 bytes and is sent as 128 hard beats of 256 bits, numbered
0 to 127. Byte k of a sector is bits [8(k mod 32)+7 : 8(k mod 32)] of beat
floor(k / 32), with bit 7 of the byte as its most significant bit.

LLRs
----

Soft beat w carries 256 LLRs of 4 bits, one for each bit of hard beat w.
Position i (0 to 255) is bits [4i+3:4i] of the soft beat and belongs to bit i of
hard beat w. An LLR is in sign-magnitude form. Bit 3 is the sign, set where a 1
is more likely, and bits [2:0] hold the magnitude 0 to 7. Extrinsic LLRs use the
same format, and a zero LLR (sign 0, magnitude 0) is an erasure.

CRC-32
------

Every sector carries a CRC-32 with polynomial 0x04C11DB7, an initial value of
zero and no final inversion, computed without reflection. The bytes are taken in
order 0 to 4095, each with its most significant bit first. Bytes 4092 to 4095
hold the CRC of bytes 0 to 4091, most significant byte first, so byte 4092 holds
crc[31:24]. A sector checks when the CRC over all of its bytes is zero.

With a zero initial value and no inversion the code is linear. The XOR of
codewords is a codeword, so the parity sector and every rebuilt sector check
like a data sector. Note that the all-zero sector also checks. This is a limit
of the code, and the member maps, not the CRC, guard against a rebuild from the
wrong group state.

Two values for test vectors follow from these rules. The CRC of the nine ASCII
bytes "123456789" is 0x89A1897F. A sector whose byte k equals k mod 256 for
k < 4092 carries 0x51CBE9E8 in bytes 4092 to 4095.

Members and slots
-----------------

A group has members 0 to 8, and any of them may be the parity sector, since the
block treats all members alike. The four group slots 0 to 3 are named by the
group field of every port. Register MEMBERSg gives the members of the group
that opens in slot g. During soft exchange the two failed members are called
soft slots. Soft slot 0 is the failed member with the lower number and soft
slot 1 the one with the higher number.

Slices
------

Slice p (0 to 3) holds the same 64 bit positions of every beat, so hard word w
and soft beat w of a slice cover the same bits. Slice-local position j (0 to 63)
of slice p is bit 64p+j of the hard beat.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Data
     - Part held by slice p
   * - Hard beat (hsN_data, 256 bits)
     - bits [64p+63:64p]
   * - Soft beat (sx_llr_data and sx_ext_data, 1,024 bits)
     - bits [256p+255:256p], which are positions 64p to 64p+63
   * - Rebuilt word 2w and 2w+1 (rb_data, 128 bits)
     - word 2w comes from slices 0 and 1, word 2w+1 from slices 2 and 3


Hierarchy
=========

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Unit
     - Function
   * - xtp_top
     - soft exchange port
     - port registers for the LLR input and the extrinsic output, input skid
       buffer, tag alignment, ownership and pass order checks
   * - xtp_top
     - soft launch registers
     - one set for each slice, holding the slice's soft command and its 256
       LLR bits, placed above the slice's north pins
   * - xtp_top
     - hard stream ports
     - two port registers and skid buffers, beat pairing and arbitration into
       read-modify-write commands
   * - xtp_top
     - group tracker
     - group slots and their states, member maps, written-word and
       nonzero-word maps, soft state ownership, rebuild scheduling, status and
       error counters
   * - xtp_top
     - rebuild
     - syndrome read sequencer, CRC-32 check, double buffer in two 256x128
       macros, 128-bit output
   * - xtp_top
     - register port
     - pclk front end, four-phase crossing, register file in the core domain,
       ID register that reports SOFT_LANES
   * - xtp_slice
     - syndrome unit
     - four 128x64 two-port macros, one per group slot, and a
       read-modify-write pipeline with forwarding
   * - xtp_slice
     - soft update unit
     - SOFT_LANES lanes and four 64x256 single-port state macros
   * - xtp_slice
     - extrinsic generator
     - 64 positions a cycle

xtp_slice is hardened once and placed four times. SOFT_LANES is a parameter of
xtp_slice set by its default, and the top instantiates the slices without
overrides. SOFT_LANES is 64 or 32, the two values in the accepted range for
which U is a whole number of cycles. SOFT_LANES is 64. At the first synthesis
the slice mapped to 10,106 cells at 64 lanes, and a synthesis of the slice
alone gave about 200 cells fewer at 32 lanes, since 32 lanes add the muxes
that pick each half of a beat. 64 is therefore the value in the range that
comes nearest 19,000 cells as placed. Every input of the slice goes straight to
a register inside the slice, and every output but soft_ready comes from one.
soft_ready is decoded from the soft input registers, because it must fall in
the cycle right after an update command is on the pins.


Units and pipelines
===================

In the slice tables below, cycle c is the cycle in which a request is on the
slice's input pins. The slice input register captures it at the end of c.

Hard stream ports and pairing
-----------------------------

Each hard stream enters through a port register and a skid buffer, which lets
hsN_ready come from a register. The skid buffer is passed by when it is empty.
A pairing stage looks at the head beat of each stream in every cycle and
chooses which heads go on.

* Heads of one group and one beat number form a pair. They go together in one
  cycle and make one command.
* Heads of one group and different beat numbers go one at a time, the stream
  that is behind first. Counted modulo 128, stream N is behind when the other
  stream's beat number minus its own is 1 to 63. With a difference of exactly
  64, hs0 goes first. This lets streams that are a few beats apart realign into
  pairs, also across the end of a sector.
* Heads of different groups both go in the same cycle, to different macros.
* A head with no head on the other stream goes at once.

The group tracker decides each sector when its beat 0 is accepted (see Group
tracker), whether or not the beat then waits at the pairing stage. Beats of
sectors taken as data become commands, each with its group, word (the beat
number), data and fresh flag. Beats of failure declarations and of dropped
sectors keep their place in the pairing but send no command, so two streams
stay in step across a declared failure. The two beats of a cycle use the two
command lanes of the slices, and each slice receives its 64 bits of each beat.
The fresh flag is set when the word's bit in the slot's written-word map is
clear, and the bit is set as the command leaves.

Syndrome update
---------------

Each slice holds one 128x64 two-port macro for each group slot, in which word w
is the slice's part of the syndrome of beat w. Every command is a
read-modify-write of one word.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Syndrome unit
   * - c
     - Command on the slice pins (cmd0, cmd1).
   * - c+1
     - Read address to the group's macro, captured at the end of c+1.
   * - c+2
     - The read data, or the forwarding register, or zero for a fresh word,
       is XORed with data0 and data1 and goes straight to the write port. The
       word is written at the end of c+2, and the forwarding register and the
       flag registers load at the same edge.
   * - c+3
     - wr_valid[g] and wr_nonzero[g] for the write are on the slice pins.

Two commands of one cycle for one group always name one word, which the top
guarantees, and they form one write of read data XOR data0 XOR data1. Commands
of one cycle for different groups go to different macros and do not interact.

Each macro has its own forwarding register, which holds the word number and the
data of its last write. A command whose read is captured on the same edge as a
write of the same word takes the forwarding register instead of the read data.
A word hit in two consecutive cycles therefore loses no update, also when two
macros are written on one edge. A rebuild read or a slot-0 update whose read is
captured on the edge that writes its word also takes the forwarding register.
A fresh command counts its read data as zero, whatever the macro or the
forwarding register holds.

Each slice reports, per macro, whether the word it wrote is nonzero. The group
tracker ORs the flags of the four slices and keeps one nonzero-word map per
slot, in which bit w tells whether the last value written to word w is nonzero.
The zero check of a clean group therefore needs no read pass.

Soft update
-----------

Each position of the group that owns the soft state keeps 8 bits of min-sum
state: the sign parity, the two smallest magnitudes (min1 and min2) and the
index of the smallest, which is one bit since at most two members are in soft
exchange. The 512 bits of state of one beat in a slice are held as one word in
each of two 64x256 macros. Even beats use macros 0 and 1, odd beats macros 2
and 3, at word w/2 (rounded down). Positions 0 to 31 of the beat are in the
first macro of the pair and positions 32 to 63 in the second. Position k of a
macro word occupies bits [8k+7:8k], with the sign parity in bit 0, min1 in bits
[3:1], min2 in bits [6:4] and the index in bit 7.

An update pass of soft slot 0 starts the state from the syndrome and reads no
state. An update pass of soft slot 1 reads the state and updates it. For each
position, with s the LLR's sign and m its magnitude, the passes do the
following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pass
     - State written
   * - soft slot 0
     - parity = syndrome bit XOR s, min1 = m, min2 = 7, index = 0. The
       syndrome word is read from the owner's 128x64 macro at the word of the
       same beat, and counts as zero where it has not been written since the
       group opened (soft_syn_zero).
   * - soft slot 1
     - parity = parity XOR s. If m < min1, then min2 = min1, min1 = m and
       index = 1. Otherwise min2 = min(min2, m).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Soft update unit
   * - c
     - Update command on the slice pins. soft_ready is low in cycles c+1 to
       c+U-1.
   * - c+1
     - Read address to the owner's syndrome macro (soft slot 0) or to the
       beat's state pair (soft slot 1), captured at the end of c+1.
   * - c+2 to c+U
     - The lanes update the 64 positions of the beat. Its state is written
       at the end of c+U at the latest, so a command in cycle c+U, which reads
       at the end of c+U+1, finds it.

The single-port state macros are never read and written on one edge, because a
command can follow an update beat only after U cycles.

Extrinsic generator
-------------------

An LLR beat sent in extrinsic mode for soft slot j returns, for each position,
an LLR whose sign is the sign parity XOR the beat's own sign, and whose
magnitude is min2 where the index equals j, else min1. Only the sign bits of an
extrinsic request are used. The generator reads one state pair a cycle, so an
extrinsic pass takes 128 cycles. A refused beat (soft_refuse) reads nothing and
returns zeros with the same latency.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Extrinsic generator
   * - c
     - Extrinsic command on the slice pins.
   * - c+1
     - Read address to the beat's state pair, captured at the end of c+1.
   * - c+2
     - Extrinsic values of 64 positions, captured in the result register at
       the end of c+2.
   * - c+3
     - Slice output register, loaded at the end of c+3.
   * - c+4
     - ext_valid and ext_data on the slice pins.

Soft exchange port
------------------

The LLR input passes a port register and a skid buffer, which is passed by when
it is empty. The port checks each beat against the soft state's ownership and
the pass order given in the interface document, in the order in which the beats
are accepted. An update beat that passes the check becomes a slice command. A
dropped update beat sends no command. Every extrinsic beat becomes a slice
command, with soft_refuse set where it is refused, so every extrinsic beat comes
back once, in order, and after the same latency. The tags (group, soft slot and
beat) travel alongside the data to sx_ext_group, sx_ext_slot and sx_ext_beat.

The port's decision is not sent to the slices directly. Each slice has its own
set of launch registers at the top (u_soft_launch0 to u_soft_launch3), which
load the command at the edge that ends the decision cycle and drive the slice's
soft pins from there. The launch registers lie in the north strip above their
slice's pins, so the path from the top into a slice is register, wire and the
slice's input register. The LLR bits load whenever the head beat may leave
(a beat is present and the slices' spacing allows one), and soft_valid marks
the cycles in which the slice takes them.

A slot-0 update beat that is sent in the cycle in which ownership ends reaches
the slices one cycle after the decision, which is when the first command of the
recovered sector that ended it can arrive. Both would read the owner's syndrome
macro in the same cycle, so such a beat is sent with soft_syn_zero set and reads
nothing. Its state is never used, because the exchange has ended.

sx_llr_ready comes from a register, so it is decided two edges ahead. It is
high at an edge only when both the beat that may be accepted at the edge before
and the beat that it admits can leave or wait under the slices' spacing, with
the skid buffer holding at most one beat. It also stays low where the beat that
it admits would only wait in the skid buffer behind an update beat. The port
expects an update beat while an update pass runs, that is, after an accepted
update beat other than beat 127, through any pause. sx_llr_ready is then high
on one edge in U, and each update beat goes to the slices in the cycle after it
is accepted.

The second update beat after an extrinsic beat, after beat 127 of an update
pass or at the start of a pass can be accepted one edge early and then waits in
the skid buffer. sx_llr_ready then stays low until that beat has left, which
costs no edge against the update rate because the beat came early. Unless
extrinsic requests are sent between beats 125 and 127 of an update pass, the
skid buffer is therefore empty at the end of the pass, and an extrinsic pass
that follows at once is taken at one beat a cycle, every beat going straight to
the slices. An extrinsic request
sent in the middle of an update pass delays the rest of that pass by two edges,
because the edge after the request is held for the expected update beat. For
the same reason an extrinsic pass sent after an unfinished update pass takes
one cycle more than 128.

The path of an extrinsic beat that goes straight to the slices takes seven
edges. A beat that waits in the skid buffer takes one edge more for each cycle
that it waits, at most U more. An extrinsic beat can wait only when it is
accepted within U edges after an update beat, or as the next request after
such a request, with no edge between at which sx_llr_ready is high and no beat
is offered.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - Top port register. The beat is accepted.
   * - 1
     - Launch register.
   * - 2
     - Slice input register.
   * - 3
     - State macro read.
   * - 4
     - Slice result register.
   * - 5
     - Slice output register.
   * - 6
     - Top output register. sx_ext_valid is high until edge 7.
   * - 7
     - The decoder array samples the extrinsic beat.

Group tracker
-------------

The tracker is the control-heavy unit of the block. It holds, for each slot g,
a state, a member mask (copied from MEMBERSg when the slot opens), a received
map and a failed map of 9 bits each, a written-word map and a nonzero-word map
of 128 bits each, and a flag for each member that is being recovered. It also
keeps the expected next beat of each stream, the owner of the soft state and
the pass order.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning
   * - FREE
     - The slot holds no group.
   * - OPEN
     - The group receives sectors and is not yet complete.
   * - SOFT
     - The group is complete with two failed members. It is in soft exchange
       or waits for the soft state.
   * - REBUILD
     - The group is complete with one failed member. It waits for the rebuild
       unit, and then its syndrome is read.

**Sequence.** Each stream sends whole sectors of 128 beats in order. A beat
that does not follow its stream's expected sequence is dropped and counted,
and the sector in progress stays in progress. Such a beat has a wrong beat
number, group or member while a sector is in progress, or a beat number other
than 0 while none is. hsN_fail is read at beat 0 only.

**Opening.** Only a beat 0 opens a slot. A beat 0 for a FREE slot g whose member
is in MEMBERSg opens the slot. The maps are cleared, MEMBERSg is copied into the
mask, and the sector is decided as below. A beat 0 for a FREE slot whose member
is not in MEMBERSg opens the slot in the same way, and its sector is then
dropped and counted with the rest of its beats. Member numbers 9 to 15 are
outside every mask.

**Decisions.** A sector is decided in the cycle after the edge that accepts
its beat 0 at the port, in the order of acceptance with hs0 first within a
cycle, and the decision is kept through its beat 127.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Sector at beat 0, member m
     - Decision
     - Effect
   * - m outside the mask
     - DROP
     - 128 dropped beats are counted.
   * - hsN_fail = 1, m neither received nor failed
     - DECLARE
     - failed[m] is set at beat 0. The beats write nothing.
   * - hsN_fail = 1, m received or failed
     - DROP
     - Counted as a duplicate sector and as 128 dropped beats.
   * - hsN_fail = 0, m neither received nor failed
     - TAKE
     - received[m] is set at beat 0. Every beat is XORed into the syndrome.
   * - hsN_fail = 0, m failed and not being recovered, slot OPEN, SOFT, or
       REBUILD before its read starts
     - RECOVER
     - Every beat is XORed into the syndrome. failed[m] is cleared and
       received[m] is set when the sector's last write has landed.
   * - hsN_fail = 0, m received, or m being recovered
     - DROP
     - Counted as a duplicate sector and as 128 dropped beats.
   * - any sector, slot REBUILD with its read started
     - DROP
     - 128 dropped beats are counted, and a duplicate where the rule above
       would call the sector one.

A RECOVER in a SOFT slot ends the soft exchange at beat 0. Ownership of the soft
state is released at once, and the slot returns to OPEN. The recovered sector's
first command does not wait for the slot-0 pass in progress. A slot-0 update
beat sent in the cycle of the release reaches the slices together with that
command and reads no syndrome (see Soft exchange port), and later update beats
of the group are dropped. A RECOVER in a REBUILD slot returns the slot to OPEN
before its read starts.

**Completion.** A slot in OPEN is complete when every member of its mask is
received or failed, no stream is in the middle of a sector naming the slot, and
none of its commands is still in the slice pipeline, which means that the last
write has landed and its nonzero flags have returned. On completion, the number
of failed members decides the next state. Groups that complete in one cycle
are judged one a cycle, lowest slot first, and a rebuild start or a grant
chooses only among the slots that were already in REBUILD or SOFT in the cycle
before it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Failed
     - Next state
     - Event
   * - 0
     - FREE
     - CLEAN if the nonzero-word map is all zero, else INCONSISTENT.
   * - 1
     - REBUILD
     - The slot waits for the rebuild unit.
   * - 2
     - SOFT
     - The slot waits for the soft state or is granted it.
   * - 3 or more
     - FREE
     - LOST.

**Soft state ownership.** One group at a time owns the soft state. It is
granted when a slot is in SOFT and the state is free. When several slots wait,
the grant goes round-robin, starting after the last owner, and after reset it
starts at slot 0. The state is released when the owner leaves SOFT or is
closed. The owner's pass order restarts at each grant. The soft exchange port
keeps its own copy of the owner register, loaded by the same grant and release
on the same edge, because the tracker lies south of the slice row.

**Rebuild scheduling.** The tracker starts the rebuild of a slot in REBUILD when
the rebuild unit is idle and has a free buffer. It passes the slot's
written-word count with the start, since every sector writes its words in
order from word 0, so the words written are always 0 to count - 1. When
several slots wait, they are started round-robin, starting after the last slot
started. After reset the first is slot 0. The slot becomes FREE when its last
syndrome word has been read.

**Close.** A write of CLOSE frees the named slots at once and releases the soft
state if one of them owns it. A stream in the middle of a sector of a closed
slot drops the rest of that sector, and those beats are counted. A close of a
slot whose rebuild read has started takes effect when the read finishes, and
the rebuilt sector is still sent. A close of a FREE slot does nothing. Commands
of a closed group that are still in the slice pipeline land in the macro, but
neither their data nor their flags affect the next group opened in that slot.

**Slot hazards.** In any one cycle at most one of a command (a pair counts as
one), a rebuild read and a slot-0 update that reads the syndrome targets one
group's syndrome macro. No slot-0 update of a group is sent while commands of
that group are in the slice pipeline, and no command of a group while its
slot-0 update beats that read the syndrome are.

Rebuild
-------

The rebuild unit serves one group at a time. It reads syndrome words 0 to 127,
one word every two cycles, from all four slices at once (256 bits, rd_data in
cycle c+3 of each request). Words that have not been written since the group
opened are replaced by zero at the top. Syndrome word w is written as buffer
word 2w (bits [127:0]) and buffer word 2w+1 (bits [255:128]) into the free one
of two 256x128 buffers, while the CRC runs over 128 bits a cycle.

When a buffer is filled and its CRC is known, the REBUILT event is counted, and
the CRC_FAIL event as well if the CRC is not zero. The buffer then drains at one
word a cycle on the rebuilt-sector port while the other buffer fills. The read
of the next group starts only when the last word of the buffer that it fills
has been read from its macro, even while up to three of its words still wait
for rb_ready, so a read that has started never waits, and rb_ready held low
stalls the rebuild unit and leaves waiting slots in REBUILD. In a stream of
rebuilds the fill and the drain run at the same rate, and rb_valid can fall for
a few cycles between sectors. With a buffer free and rb_ready high, the first
word of a rebuilt sector is taken 276 cycles after the last beat of the group's
last sector is accepted, or 271 cycles after it when that sector is a failure
declaration, one cycle later in either case when its drain holds word 0 for the
next group's fill, and the read takes 256 of these cycles.

Even buffer words are held in macro 0 and odd ones in macro 1. The fill writes
each returned syndrome word into macro 0 in the cycle after its rd_data and
into macro 1 a cycle later, and a drain read waits for a cycle in which the
fill does not write its macro. The output register and a skid buffer of two
words behind it hold no spare word, so a drain read that waits while rb_ready
is high shows as a cycle with rb_valid low. The fill and the drain therefore
use the two macros in turn whichever starts first. When a read starts while
the drain's next word is odd, its first request goes out one cycle late. A
drain holds its word 0 for one cycle when a request of the fill issued one,
three or five cycles before writes macro 0 in the cycle of one of its even
words, so a drain that starts while a fill runs waits at most once, before its
first word, and with rb_ready high rb_valid does not fall inside a sector.
After rb_ready has been held low while a fill runs, the drain can wait once
more when it goes on, and rb_valid can then fall for one cycle, in that sector
or the next.

Register port crossing
----------------------

The register port runs on pclk. Its front end captures the request and passes it
to the register file in the clk domain by a four-phase handshake of levels,
each crossing through a two-flop synchronizer. The request fields and the
response data are held stable while their level is high, so they cross as
qualified data.

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - Step
     - Clock
     - Registers in series
   * - reg_req and the fields captured by the port registers
     - pclk
     - 1
   * - request level raised, fields held
     - pclk
     - 1
   * - request synchronizer
     - clk
     - 2
   * - access performed once, read multiplexer registered
     - clk
     - 1
   * - acknowledge level raised with the response
     - clk
     - 1
   * - acknowledge synchronizer
     - pclk
     - 2
   * - reg_ack and reg_rdata port registers
     - pclk
     - 1

Without reset and at the periods of the clock table, reg_ack rises at the
fourth pclk edge after the one that first samples reg_req high, or at the
fifth when a synchronizer takes a cycle more. The request level falls as soon
as the acknowledge level is seen, so an access is performed once. The register
file drops the acknowledge level when it sees the request level low, and the
front end starts the next access only when it sees the acknowledge level low.

The register file also drives a ready level, which is low while the clk domain
is in reset and rises once its request synchronizer has settled and reads low.
The front end starts an access only while it sees the ready level high. The
interrupt level, OR(IRQ_STATUS AND IRQ_ENABLE), crosses into pclk through a
synchronizer and leaves on reg_irq.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 9 53

   * - Macro
     - Kit cell
     - Count
     - Use and organization
   * - 128x64 two-port
     - fakeregfile_128x64
     - 4 per slice
     - Syndrome of group slot g in macro g. Word w holds the slice's 64 bits
       of beat w. The write mask is tied high.
   * - 64x256 single-port
     - fakeram7_64x256
     - 4 per slice
     - Soft state of the owner, 8 bits a position, organized as given under
       Soft update.
   * - 256x128 single-port
     - fakeram_256x128
     - 2 at the top
     - Rebuild double buffer, one sector each. Word n holds bytes 16n to
       16n+15 of the rebuilt sector.

The 34 macros are placed as 32 in the four slices and 2 at the top. They are
wrapped by rtl/xtp_sram_128x64.v, rtl/xtp_sram_64x256.v and
rtl/xtp_sram_256x128.v.

The macros are not cleared by reset. Every read of a syndrome word, whether by
a command, by a slot-0 update or by the rebuild, takes the slot's written-word
map, and a word not written since the group opened counts as zero. The soft
state is read only after the owner's update passes of the current round have
written it, and a buffer is sent only after the rebuild has filled it.

The project's simulation models of the macros (tb/macros) have the kit cells'
names and pins. Read data appears after the edge that captured the read and
holds until the next read. The models return X when one address of a two-port
macro is read and written on one edge, and on the read data of a single-port
macro after a write cycle, so a missing forward or a wrong macro schedule shows
in the testbench. wmask_in is a bit mask in which a 1 writes the bit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kit cell
     - Pins
   * - fakeregfile_128x64
     - rclk, ren_in, raddr_in[6:0], rdata_out[63:0], wclk, wen_in,
       waddr_in[6:0], wdata_in[63:0], wmask_in[63:0]
   * - fakeram7_64x256
     - clk, ce_in, we_in, addr_in[5:0], wd_in[255:0], rd_out[255:0]
   * - fakeram_256x128
     - clk, ce_in, we_in, addr_in[7:0], wd_in[127:0], rd_out[127:0]


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 44

   * - Clock
     - Port
     - func
     - shift
     - Registers
   * - clk
     - clk
     - 1.0 ns
     - 10 ns
     - everything except the register port front end
   * - pclk
     - pclk
     - 5.0 ns
     - 10 ns
     - register port front end, asynchronous to clk

pclk can have any period of 5.0 ns or more, with no frequency or phase
relation to clk.

rst_n resets the clk domain and prst_n the pclk domain. Each reset pin is taken
through a two-flop synchronizer in its own domain, for assertion as well as
release, and no flop has an asynchronous reset, because the ASAP7 scan flops
have no reset pin. The synchronized reset first clears the handshake output
registers (the ready, valid and acknowledge outputs) at the edge at which it
takes effect, and resets the rest of the domain one cycle later. Handshake
outputs therefore change only just after a clock edge.

Counting the clock edges from the first one after a reset pin falls, the
synchronizer output falls after the second edge, and the handshake outputs are
cleared at the third edge. With the fall close to an edge, each step may come
one edge later. A transfer that completes at the third edge is discarded with
everything in flight. While a domain is in reset its ports accept nothing.
Release takes the same two steps in the same order, and a port accepts a
transfer only once the logic behind it has left reset. A request raised in the
first cycle after release is therefore held by the sender until it is accepted.
Counting from the first clk edge after rst_n rises, hsN_ready rises at the
third edge and sx_llr_ready at the fifth, or one edge later with the rise close
to an edge. The slices take the top's logic reset, which they may register once
more. Both clocks must run during a reset, and each reset pin is held low for
at least four pclk cycles.

A reset of the clk domain alone (rst_n) has these effects.

* hsN_ready, sx_llr_ready, sx_ext_valid and rb_valid fall. Beats in flight and
  extrinsic beats not yet returned are discarded, and a rebuilt sector in the
  middle of its transfer is cut short without rb_last.
* Every slot becomes FREE with cleared maps, the soft state has no owner, and
  every register returns to its reset value. The macros keep their contents,
  which the cleared written-word maps hide.
* The ready level falls. An access that is not yet acknowledged when the
  front end sees the ready level fall is completed with reg_ack and a
  reg_rdata of zero. A write completed this way may or may not have been
  performed, which makes no difference, since every register is reset.
* A new access waits until the ready level is high again and is then
  performed once.

A reset of the pclk domain alone (prst_n) has these effects.

* reg_ack and reg_irq fall, and the front end returns to idle.
* The register file completes any access that it has started. An access not
  yet acknowledged is lost at the port, although the register file may have
  performed it once.
* After the reset, the front end serves reg_req only once it has sampled
  reg_req low at some pclk edge since prst_n took effect, so a request held
  high through the reset is not performed again. It also waits until the
  acknowledge level of the register file is low.
* The registers and every part of the clk domain are unaffected.


Modes, scan and clock gates
===========================

The modes are func and shift. In shift, scan_en is high and both clocks run at
100 MHz. The design is full scan with SDFH flops inserted by the flow. Chains
hold at most 400 flops and one clock domain each, and each level exports its
chains as ports. A slice has SCAN_CHAINS = 10 chains. The top has 20 chains of
its own, so SCAN_PORTS = 4 x 10 + 20 = 60. Chain c of slice s uses
scan_in[10s+c] and scan_out[10s+c], and the top's chains use bits 40 to 59. In
the RTL every scan_out is tied low until the flow stitches its chain, and the
slices' chains are wired through the top.

Clock gates are ICGx1_ASAP7_75t_R cells behind the wrapper
rtl/xtp_clock_gate.v, with scan_en on the test enable (SE), so every gated clock
runs in shift. Synchronizers are two flops (stage1_q, stage2_q) behind the
wrapper rtl/xtp_sync.v. They carry the two reset pins into their own domains,
the request level into clk, and the acknowledge, ready and interrupt levels
into pclk.


Floorplan
=========

The top is a rectangle of about 1.3:1. The four slices are 1:2 rectangles
(width to height) at 53% utilization. Utilization is the figure that
initialize_floorplan -utilization and report_design_area give: the area of
every instance, macros included, over the core area. The 53% holds at
placement, where the targets check (tests/signoff/targets.tcl) reads this
figure on the placed slice (5_place.odb) and fails when it lies more than 2
points from 53%. The clock tree and the repair buffers added after placement
raise it, and the check prints the final figure beside the placed one.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Interface
     - Edge of xtp_top
     - Edge of xtp_slice
   * - soft exchange
     - north
     - north
   * - hard streams or commands
     - west
     - south
   * - rebuilt sectors or rebuild read
     - east
     - south
   * - register port
     - south
     - none
   * - clock, reset, scan and control
     - south, clock at the middle of the edge
     - south

The slices stand in one row under a north strip, with channels of at most
12 um between them. Each slice takes its part of the soft bus straight down
from the north pins above it, so the soft bus crosses no other slice. The north
strip holds the soft exchange registers within about 40 um of their pins, and
each slice's launch registers above that slice's soft pins.
Below the row, the hard stream pipeline lies west, the rebuild unit east with
both 256x128 macros side by side at the east edge, 8 um below the slice row,
and their pins facing west, and the tracker and register port south. The
macros stand under the row rather than at the die's south edge because the
targets check (tests/signoff/targets.tcl) holds the channel from each slice to
the macro that faces it to 12 um: at the south edge they stood 28.18 um below
u_slice3 (run top-route9), since the south part's depth follows from the
outline's 1.3:1, not from the buffers. The macros' obstructions end at
M4, so the eastern macro's nets rise to M5 in the 8 um gap between the two and
cross the western macro on M6. The top's cells spread over the area that the
outline leaves, which lowers its power density.

In a slice, the soft input and output registers lie in a band about 10 um deep
along the north edge. Below the band, the 64x256 macros stand in two columns
of two, flush with the west and east edges, with their pins facing the central
channel, which holds their hold buffers, the soft lanes and the extrinsic
generator under a placement density limit. The two macros of a column are
stacked with a gap of 0.288 um (six M4 tracks), because the read data pin at
the top end of the lower macro would otherwise lie within the spacing of the
upper one's obstruction. The 128x64 macros lie in the south part next to the
syndrome logic. Macros are placed R0 or MY only. The kit
macros have their pins on their own west edge, so the west column of a slice is
placed MY, and the east column and the two buffers at the top are placed R0.

Slices route on M1 to M6 and the top on M1 to M7, as the requirements give;
M8 and M9 carry power only. Over a slice the top has M7, which runs
north-south, and nothing else, so a net that crosses the slice row east to
west does so in the north strip, the south part or at a channel's end. The
clock tree's stage keeps the channels between slices, and the margins beside
the outer slices for the clock's own cells, free of cells at the row's height:
a cell there reaches a cell in another channel only by a detour round the row
(run top-route7's tree, globally routed on M2 to M7, left 160 overflowed edges
on each of two clock nets whose buffers stood in channels). From commit
39fb29a to run top-route7 the top also routed signals and clocks on M8;
run top-route8 is the first on M2 to M7 (global route without overflow).
The channels between slices hold no cell and no slice pin (the slices' pins
are all on their north and south edges, on M5), so the top's global route
gives their M2 and M3 no capacity, and nets that cross the row there take M5
and M7, whose resistance per micron is lower (flow/global_route_xtp_top.tcl;
in run top-route8 one crossing of 187 um laid on M3 took 310 ps). The top's
global routes, the ECO rounds' incremental ones included, assign layers with
the router's resistance-aware option: without it, run top-route9's ECO rounds
laid repair buffers' nets of 105 to 147 um on M3.

A net from the south part to the north strip that crosses over a slice runs
in one wire of 190 um or more, since no cell stands over a slice: in run
top-route10 32 such nets, left by the repairs' long-wire buffers at the row's
two edges, reached sign-off, four of them over the slew limit (wire9174/A
480.9 ps at SS) and one on the worst setup path (u_soft_port.owner_group[1]
to the skid clock gate's enable, 131 ps in that wire, -70.7 ps). The tree's
stage (flow/cts_xtp_top.tcl) therefore gives every net across the row a
repeater in the channel nearest its path, half-way up the row, where the
global route leaves M2 and M3 open in a window 12 um high for the repeaters'
pins; the repeaters stand fixed, so that the channels' clearing leaves them.
Clock nets across the row are repeated once the tree is built, before it is
balanced, and signal nets after the tree is balanced, after the slew repair
and after the last repair, each time once the repairs' cells are legalized
and cleared out of the channels. The slew repair of that stage also puts a
repeater on every wire longer than 180 um (settings max_wire_um), whatever
the estimate of its slew: in run top-route10 30 two-pin nets of about 190 um
along the row's south edge (command0_data[243], from an AO21x2 to u_slice3)
read up to 403.8 ps of slew at SS after routing.

The routed ECO rounds read the extracted parasitics over the placement's
estimate of every net, so that a net that a repair adds or changes is timed on
its estimated wire. With the extracted parasitics alone such a net had none,
and run top-route9's second round read setup +3.6 ps after its slew repair and
-189.8 ps once routed.

Both routed rounds first take out hold buffers that the routed timing no
longer needs (flow/trim_hold.tcl). The tree's stage pads hold on its own
estimate of the clock tree, and the routed tree can differ: at the global
route of the run after top-route11 the soft exchange port's input registers
were clocked about 40 ps before the register that their input budgets are
taken from, where the tree's estimate had them level, and the padding of
their inputs stood in 913 setup misses (-40.6 ps). On each endpoint that
misses setup or lies within the round's setup margin, the hold repair's
single-load buffers on its worst hold path are taken out, the largest first,
while their delay on that path stays within the endpoint's hold slack less
15 ps; the hold repair after the round's setup repair adds back what is
needed. On run top-route11's routed database this took out 425 buffers on 290
endpoints, and setup went from -33.1 ps to -5.0 ps before the setup repair,
with hold unchanged. In release run release1 it took out 142 and 6 buffers,
and sign-off then missed hold by 23.6 ps at SS on 180 of those inputs, where
the flow's final report read +13.7 ps: on these inputs the flow's hold
figure reads about 25 to 37 ps better than sign-off's, and 15 ps of it was not
enough. The registers behind the inputs whose budgets count from the mean
clock arrival (sx_*, hs0_*, hs1_* and rb_ready, 2,176 clock pins) therefore
keep 40 ps of hold margin more in both routed rounds, in the trimming and in
the hold repairs, and the second round's hold repair runs whenever its hold
figure is below its 5 ps margin. These pins, like the slices' clock pins
below, are given the clock's setup uncertainty with their hold margin,
because an uncertainty set on a pin replaces the clock's for both checks: set
for hold alone it left them none for setup, the rounds read setup 30 ps too
good there, and in run top-route12 their hold repairs padded 389 of these
inputs until sign-off missed setup by 15.8 ps at SS.

The second routed round mends setup to a margin of 15 ps, since on run
top-route11 its own figures read +8.2 ps on the soft exchange port's inputs
where sign-off read -1.7 ps on the same database (the launch clock at the
input delays' reference pin, sx_ext_data[950]/CLK, at 503.7 ps in the flow and
513.6 ps in sign-off). Its slew repair keeps a margin of 20% (four pins that
the 10% margin left read up to 327.2 ps at sign-off against 320 ps), and the
driver of any clock pin over 66 ps of slew at SS takes the next size up (the
one pin over sign-off's 60 ps at TT, u_soft_port.skid_data_q[521]/CLK, read
65.3 ps at TT and 74.7 ps at SS).


Power grid and clock tree
=========================

A slice has M1 and M2 rails along the cell rows, M5 straps in pairs and M6
straps, and its supply pins are on M6. A pair is a VSS and a VDD strap, each
0.12 um wide and 0.072 um apart. A macro takes its current through its M4
supply bars, so each macro has M5 straps of its own that meet every bar:
0.72 um apart over the 128x64 macros and 2.7 um apart over the 64x256 macros.
The central channel keeps the core pitch, which leaves its M5 tracks to the
soft signals.

The rails end 1.0 um from each macro, at the edge of its halo, and a rail is
fed only where a pair crosses it. The core pairs stand on a 5.4 um pitch and
are laid from a pair 0.2 um inside the west halo edge of the soft channel. The
channel is 22.436 um wide between its halo edges, four pitches and 0.836 um,
so a pair also stands 0.32 um inside its east halo edge. Any other rail end at
the side of a macro or at an edge of the die that lies further than 1.0 um
from a core pair gets a pair of its own, 0.2 um inside the end. The pitch
places the first core pair 34.45 - 6 x 5.4 = 2.05 um from the west edge of the
die, so that edge and the east edge (2.17 um) have such pairs over the whole
height. A pair at the side of a macro runs over the rows beside that macro
only and takes no M5 track elsewhere.

The end of a rail beyond its last pair is fed from one side only, and the drop
at its tip grows with the square of that dead length. The rails are 0.018 um
wide, so at the sheet resistances that sign-off uses (1.268 ohm per square on
M1 and 0.832 on M2) they have about 70 and 46 ohm per um, or about 28 ohm per
um together. With a current of i per um of rail and a resistance of r per um,
a dead end of length L drops r i L^2 / 2 at its tip, while the middle of a rail
between two pairs a pitch P apart drops r i P^2 / 8. A dead end shorter than
P / 2 = 2.7 um therefore drops less than the middle of a span. In run
slice-route2, whose core pairs were laid from the die edge, the rows at the
west edge of the soft channel had a dead end of 3.85 um, twice the mid-span
drop, and read 0.93% on VDD against the slice's 0.4%. No dead end is now
longer than 1.0 um, which is under a seventh of the mid-span drop.

The top adds M7 straps across the die, joined to the
slices' M6 pins by a macro grid, and an M8 and M9 mesh. VDD and VSS bumps each
lie on a 50 um pitch, with the VSS array offset by 25 um in x and in y. A bump
is a 16 um square pad, and its feed points are the M9 straps under it. Over the
slice row the M7 to M9 straps are denser than over the rest of the top, and the
drop is estimated on the floorplan with the bump sources before placement.

The clock enters at the middle of the south edge. The top's clock tree is
balanced to the slices' insertion delay as given by their Liberty views. The
tree builder takes each of the top's 23 clock gates for a sink, so the
registers behind a gate can lie well before or after the ungated ones (in run
top-route8 the registers behind a hard port's gate at 361.1 ps, the ungated
tracker registers at 553.9 ps). After the tree is built, the tree's stage
(flow/cts_xtp_top.tcl) measures the registers behind each gate against the
mean of the ungated registers at SS: a gate that hangs far from its driver, or
whose registers are late, is moved to an earlier ungated clock buffer (through
a repeater beside the gate when that buffer stands more than 40 um away), and
a gate whose registers are early gets delay buffers ahead of its clock pin.
Gates still more than 20 ps late after that (in run top-route9 the rebuild
unit's output and FIFO gates, 38 to 64 ps late, which set the port-register
skew at 84.7 ps) are fed by a branch of their own from the clock port, with a
repeater every 60 um and delay buffers at its root up to the registers' mean.
A leaf of the builder whose registers span more than 100 um is split in two at
the median of its longer side (in run top-route9 a leaf of the soft port's
gated clock spanned 168 um of the north strip and read 68.7 ps of clock slew
at TT against 60 ps), and the split is repeated until no leaf is that wide:
in run top-route10 the far half of one split leaf of the skid registers still
drove five registers over 180 um and read 84.8 ps at TT. A split half drives
fewer registers than its leaf did and runs early, so each leaf of a split
family is delayed to the family's latest before the gates are balanced.

One path is closed by useful skew. The tracker releases soft ownership through
about 530 ps of logic south of the row, and the release marks the slot-0 beat
sent in that cycle with soft_syn_zero (Soft exchange port), so it reaches the
four launch registers syn_zero_q in the north strip in one cycle across the
row: -189.8 ps at sign-off of run top-route9. The same registers' own paths on
to their slices had 455.7 to 682.0 ps of setup slack at SS. Each syn_zero_q is
clocked later by delay buffers ahead of its clock pin (settings useful_skew),
by half the difference between the setup slack of its own paths and that of
the paths into it, at most 250 ps (177 to 245 ps in run top-route10), and the
hold repair pads its scan-in path.

Port registers are the registers on paths from the inputs and to the outputs
other than those of the register port, the clock and the resets, the clk scan
chains' first and last flops included (3,368 registers): sign-off holds these
to the port skew bound too, and in release run release1 the last flop of a
chain, u_rebuild.arrive_select[0].issue_macro_q, stood 74.5 ps after the mean
at SS. Port registers that stand more than 20 ps after the port registers' mean at
the tree's stage move to a register-tree clock buffer within 60 um that brings
them nearer the mean, never earlier than the mean less 20 ps (65 registers in
run top-route10).
Ungated port registers in the south part that are still more than 20 ps late
after that are grouped, no group wider than 100 um, and fed from the clock
port: in run top-route10 17 ungated rebuild registers had found no earlier
buffer within reach and set the port-register skew at 73.4 ps at SS
(u_rebuild.checked_q[1], 537.4 ps against a mean of 464.0 ps). A trunk runs
along the south edge from the port with a repeater every 60 um, and from the
trunk's repeater nearest each group a branch of the group's own runs north to
its leaf buffer, with a repeater every 60 um and delay buffers at its start up
to the port registers' mean. In run top-route11 one branch ran to the groups'
centroid and fanned out there to leaves 85 um west and 190 um east of it
(66.7 fF on one BUFx12f): once routed, its far leaf took 148.7 ps, and rb_last
stood 60.7 ps after the mean at sign-off against about 35 ps at the tree's
stage.

The top's hold repair gives the slices' inputs 15 ps more margin than the rest
(an uncertainty on the slices' clock pins in the flow's repair sessions only,
with the clock's setup uncertainty kept):
flat timing of runs top-route9 and slice-route5 read -6.0 ps at FF into
u_slice1/soft_beat_q[0] where the top's timing on the slice's view read
+6.3 ps. The view's 12 ps of optimism on that arc is not explained; the
view's setup and hold constraints do not change with the constraints'
derates, so the slice's internal clock paths are not derated in them.

The slice's Liberty views are written before anything times the slice in
the writing session (flow/timing_view.tcl). Written after a timing report, as
they were up to run top-route11, the SS view gave ext_data[230] 389.0 ps of
clock-to-output at its smallest load index, against 354.0 ps written first
in the same session; the later model seems to start from the arrival at the
constraints' 11 fF port load and add the table's load on top. On run
top-route11 the top read 366.0 ps from u_slice2/clk to ext_data[230] where
flat timing read 330.3 ps, and its sign-off passed a hold path into
sx_ext_data[742] that flat timing missed by 10.8 ps at SS. The output arcs of
the views now fall by up to 37.0 ps (15.6 ps on average over every table
entry of the SS view), and their setup and hold constraints and clock tree
paths are unchanged. The top's hand-off views are written the same way.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Derivation
   * - slice outline
     - The slice's eight macros take 4 x 1,556.1 + 4 x 280.9 = 7,348.0 um2,
       and its synthesized cells, each flop counted as its scan twin,
       1,408.5 um2 (floorplan log of runs slice-route2 and slice-route3). At
       53% the core is (7,348.0 + 1,408.5) / 0.53 = 16,522 um2, so a 1:2
       core is 90.89 um wide. On the placement grid
       (0.054 um sites, 0.27 um rows) the core is 90.936 x 181.98 um, and
       with one row above and below it for the outer rails the die is
       90.936 x 182.52 um, or 16,598 um2 against the goal of 17,500 um2.
       The placed slice of run slice-route2 read 54.0% by the same figure.
       The final database of run slice-route3 reads 55.4% (9,170.6 um2 of
       instances without fill and decap cells over 16,548.5 um2 of core),
       after the tree, repairs and taps.
   * - slice width
     - Two columns of 64x256 macros, each 33.25 um wide, leave a central
       channel of 24.44 um. The flow keeps the channel at 22 um at least,
       since a channel of 13.5 um overflowed in global routing at its mouth
       under the north band, where the 512 soft data bits enter it. The
       12 um limit applies to the channels between slices, and this channel
       holds logic.
   * - slice height
     - The north band of 10 um and the two stacked 64x256 macros with their
       gap take 10 + 2 x 46.8 + 0.288 = 103.9 um of the 182.52 um. The
       south part of 78.6 um holds the 128x64 macros (8.36 x 33.6 um),
       centred in its height, and the syndrome logic.
   * - central channel
     - 24.44 x 93.9 um = 2,295 um2. It holds the hold buffers of the
       1,056 inputs of the four 64x256 macros (264 each) and the lanes,
       while the soft port registers go to the north band.
   * - slice north pins
     - 528 soft pins on 90.94 um, one per 0.17 um, which is more than three
       M5 tracks of 0.048 um a pin.
   * - top width and height
     - Four slices and three channels of about 10 um take
       4 x 90.94 + 3 x 10 = 393.7 um. Side margins of 10 um hold the port
       buffers and the edge taps, the pins of the hard streams need only the
       height of the part below the row, and those of the rebuilt sectors
       (from run top-route10) stand beside u_slice3 from 4 um below the
       row, so
       the top is 413.9 um wide. At 1.3:1 it is 318.3 um high, or
       131,742 um2 against the goal of 170,000 um2. With the margins of 30 um
       of the first pass the die grew in both directions and left most of
       the south part empty.
   * - top north pins
     - 2,072 soft exchange pins. The 512 data pins of each slice lie in the
       90.9 um above it.
   * - top south part
     - Below a north strip of 15.1 um and the slice row, 114.2 um remain.
       The two 256x128 macros (16.72 x 84 um) side by side with an 8 um gap
       take 41.4 x 84 um of it at the east edge, and the top's other cells
       fill 7.3% of the free area.
   * - soft exchange
     - 1,000 - 650 - 30 = 320 ps from the pin to the first flop, setup
       included. The same holds from the output register's clock to the pin.
   * - other ports
     - Hard streams 1,000 - 450 - 30 = 520 ps, rebuilt sectors
       1,000 - 400 - 30 = 570 ps, register port 5,000 - 2,000 - 30 = 2,970 ps.
   * - syndrome loop
     - 1,000 - 30 - 240 - 55 = 675 ps for the read data to the write pins,
       less skew. The macro has only a typical view, so its 218 ps read and
       50 ps write setup each carry a 10% derate (240 ps and 55 ps).
   * - macro hold
     - 50 ps of hold at every corner, about five hold buffers an input, placed
       next to each macro's pin edge.
   * - static IR drop
     - Drop scales with current, so the limit at virus power is
       3% / 1.25 = 2.4%. It is split into 0.4% for a slice and 2.0% for the
       top. The slice row carries 26 mW of macros per slice
       (4 x 4.0 + 4 x 2.5 mW) on 92 x 160 um of the row, or 1.8 W/mm2, and
       about 2.5 W/mm2 with the logic, which the top's share covers.
   * - cells as placed
     - Slice 19,000 and top 16,000, so 4 x 19,000 + 16,000 = 92,000. The
       synthesis ceilings are twice the estimates, 38,000 and 32,000.
   * - update throughput
     - An update pass takes 128 x U cycles. The goal on the product of
       soft_sector_cycles and soft_lanes is 16,384, which 255 x 64 = 16,320
       and 511 x 32 = 16,352 both meet.
   * - scan
     - A slice's 10 chains hold up to 4,000 flops for its 1,733. The top's
       7,575 flops, with the soft launch registers, fill its 20 chains to at
       most 396 of 400 (19 on clk, one for the 55 flops of pclk), so about
       80 more flops would need more chain ports.

SOFT_LANES is 64. The top's outline above is that of run top-outline on the
slice of run slice-route2, and the cell counts of each level are in the run
records.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - clocks
     - the func and shift periods above, closed at SS, 0.63 V, 100 C
   * - setup and hold uncertainty
     - 30 ps and 8 ps, with hold checked at SS and FF
   * - port budgets
     - as given with the ports in the interface document
   * - SLVT cells
     - at most 25% of the cells at each level, LVT unrestricted
   * - static IR drop
     - at most 3% per rail at 1.25 times virus power
   * - extrinsic latency
     - at most 8 cycles without contention
   * - scan chains
     - at most 400 flops each
   * - hard_sector_cycles and extrinsic_sector_cycles
     - at most 128 each


Figures of the workload run
===========================

The testbench run +test=workload is the power virus. Both hard streams send
random data into one group, while extrinsic passes and update passes alternate
on a group in soft exchange and a rebuild drains. The run gives the activity
for power analysis and prints FIGURE lines, each the largest value over the
run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Definition
   * - hard_sector_cycles
     - Cycles from the acceptance of a data sector's first beat to that of its
       last, both counted, so 128 at full rate.
   * - soft_sector_cycles
     - The same for an update pass, 255 at 64 lanes and 511 at 32.
   * - extrinsic_sector_cycles
     - The same for an extrinsic pass, 128.
   * - extrinsic_latency_cycles
     - Edges from the one that accepts an LLR beat in extrinsic mode to the
       one at which its extrinsic beat is sampled with sx_ext_valid.
   * - soft_lanes
     - SOFT_LANES as read from the ID register.


RTL freeze
==========

The RTL of both levels is frozen at commit 4e46b03. A later change to it needs
a reason from a report, a review finding or a failing test, and the run record
that gives the reason names the change.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The soft exchange port keeps its own copy of the soft state's owner
       register, loaded from the tracker's grant and release.
     - Setup at the top missed by 174.3 ps (run top-route) and by 53.4 ps with
       the designed clock tree, on paths from the tracker's owner register to
       the slices' soft_valid, of which 240 ps were wire from the tracker to
       the north strip (runs/top-clock.rst).
   * - The soft command leaves the top from launch registers, one set for each
       slice (u_soft_launch0 to u_soft_launch3) with the slice's 256 LLR bits,
       instead of straight from the soft exchange port's decision. The slice
       takes soft_valid into its input register before any logic and counts its
       command spacing from that register. A slot-0 update beat sent as
       ownership ends carries soft_syn_zero. The extrinsic latency is one edge
       longer (7 straight, 8 from the skid buffer).
     - The port's decision drove soft_valid and soft_refuse of all four slices
       across the die, and soft_valid went on through the slice's input logic
       to soft_ready_q, the spacing counter, soft_valid_q and the LLR clock
       gate. Setup missed by 174.3 ps at SS (run top-route) and by 140.5 ps at
       global route (run top-clock), and flat timing missed by 246.5 ps through
       15 cells of the slice's input logic to soft_ready_q (runs slice-route
       and top-route). Without the soft_syn_zero rule the bench run
       +test=recover rebuilt a wrong sector, because the last slot-0 beat and
       the recovered sector's first command then read one syndrome macro in
       the same cycle.
   * - sx_llr_ready holds off a beat that would only wait in the skid buffer
       behind an update beat, and expects an update beat while an update pass
       runs (update_expected_q), so the skid buffer stays empty in an update
       pass. An extrinsic request that does not follow an update beat within
       U edges takes seven edges.
     - The bench run +test=soft failed with "extrinsic pass of slot 0 took 129
       cycles" for an extrinsic pass sent at once after an update pass with a
       pause before beat 1. The last update beat waited in the skid buffer
       while the first extrinsic beat arrived. In the run +test=workload all
       896 extrinsic beats came back in 8 edges against the limit of 8,
       because the skid buffer filled where passes switched and every later
       beat passed through it. After the change +test=soft passes and the
       workload's 896 extrinsic beats all come back in 7 edges, with
       extrinsic_sector_cycles 128 and soft_sector_cycles 255.
   * - A rebuild read that starts while the drain's next word is odd sends its
       first request one cycle late.
     - The bench run +test=hard failed with "rb_valid low inside a rebuilt
       sector that rb_ready never held, after word 171". The next group's fill
       started in the middle of a drain, its first write took the macro that
       the drain was about to read, and the drain waited a cycle with no spare
       word behind the output register, so rb_valid fell for one cycle inside
       the sector with rb_ready high. A third skid buffer word with the drain
       one word further ahead gave the same failure on its own, because with
       rb_ready high the drain never gets ahead of the port, and it adds 136
       flip-flops. After the change all eleven bench runs pass.
   * - A drain holds its word 0 for one cycle when a request of the fill
       issued one or three cycles before would write macro 0 on one of its
       even words (u_rebuild.issue_history_q).
     - A report of a case: two groups of one failed member each, the second
       group's data sector starting 259 or 261 cycles after the first's, and
       rb_ready high. The second group's read started a few cycles before the
       first group's buffer was checked, so no drain was running to delay its
       first request; the drain then began before the fill's first write, and
       its word 2 (or word 4) met the fill's write to macro 0, so rb_valid fell
       for one cycle inside the sector. The bench run +test=hard with these two
       spacings failed with "rb_valid low inside a rebuilt sector that rb_ready
       never held, after word 1" before the change and passes after it.
