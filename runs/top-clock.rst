=============================
xtp_top clock tree, pass 2
=============================

In pass 1 (run top-route) the tree builder put the four slices, the two
256x128 macros and the 19 clock gates on one macro tree and padded the
register tree with delay buffers to the slices' max_clock_tree_path. The top's
registers came out at 862 to 1,117 ps, up to 250 ps behind the slices' own,
which set the top's setup miss (-174.3 ps) and most of its hold misses. This
pass builds the tree in flow/cts_xtp_top.tcl and copies one register in the
RTL. The trials below ran the stage script on a copy of the placed database,
with placement parasitics at SS, and the last row is the stage of run
top-clock as make ran it on commit 11d1393.

Causes
======

The trace of the latest register (u_soft_port.llr_select[0].skid_select_q)
shows the register tree rooted at the middle of the die behind two delay
buffers, then an H-tree of nine levels, then a BUFx24 repeater chain of about
150 um up to the north strip::

  net clknet_leaf_99_clk_regs fanout 4 <- clkbuf_leaf_99_clk_regs BUFx8_ASAP7_75t_L
  net net11540 fanout 7 <- wire11564 BUFx24_ASAP7_75t_L
  net net11541 fanout 3 <- wire11565 BUFx24_ASAP7_75t_L
  net clknet_4_7_1_clk_regs fanout 2 <- clkbuf_4_7_1_clk_regs BUFx12f_ASAP7_75t_L
  ...
  net delaynet_31_clk fanout 2 <- delaybuf_31_clk BUFx12f_ASAP7_75t_L

The north strip holds 87 to 95 ungated registers (port control, skid
selects, output tags) 180 um from the other ungated sinks, so the builder
reached them last. The slices, held as macro sinks with a max_clock_tree_path
of 338 ps, pulled the whole tree later.

Changes
=======

* The slices' and the SRAMs' clock pins are taken off the clock net before
  the tree builder runs.
* The north strip's ungated registers move to a net of their own behind one
  buffer. The builder takes that buffer as a sink and balances the branch
  with the rest (609.1 ps against a mean of 610.0 ps, no delay needed).
* The slices get a branch from the port: one buffer at the port and one under
  each pair of slices. It is delayed by BUFx4 stages until the slices' pins
  reach the top's mean register arrival less the midpoint of the slice view's
  min_clock_tree_path and max_clock_tree_path at SS (282.2 ps).
* Each rebuild SRAM gets a BUFx8 beside its clock pin, fed from the net that
  feeds the nearest leaf of the register tree.
* Hold repair runs twice, first with the kit's HB delay cells freed and then
  with plain buffers only, since a delay cell that would break setup is not
  placed.
* RTL: the soft exchange port keeps its own copy of the tracker's owner
  register, loaded by the same grant, release and reset and kept apart in
  synthesis. The tree stage moves it and the buffers behind it halfway
  towards its loads. Moved all the way, its next state missed setup by
  108.4 ps through the reset and grant logic; left beside the tracker, the
  slices' soft_valid missed by 66.3 ps.

Results at the tree stage
=========================

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers (ps)
     - Slice pins (ps)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - pass 1 (run top-route)
     - 862 to 1,117
     - 520 to 568
     - -157.0
     - -138.3
     - 1,035
   * - slices and SRAMs off the builder, pass 1 placement
     - 538 to 757, mean 580
     - not connected
     - not timed
     - not timed
     - none
   * - north branch and slice branch, pass 1 placement
     - 532 to 659, mean 575
     - 302 to 304
     - -53.4
     - +1.8
     - 9,125 plain
   * - the same, delay cells first, then plain buffers
     - 532 to 659
     - 302 to 304
     - -53.5
     - -5.3
     - 3,242 and 1,407
   * - new RTL, owner copy beside the tracker
     - mean 616
     - 334
     - -66.3
     - -9.3
     - 3,342 and 1,548
   * - owner copy halfway to its loads, SRAM buffers (run top-clock)
     - 557 to 709, mean 604
     - 328 to 330
     - -16.5
     - -11.3
     - 5,771 (3,766 delay cells)

Hold buffer counts are the repair's RSZ-0032 lines, except in the first,
third and last rows, which count the instances. In the last run those lines
read 69 and 2,005 for 5,771 instances, so they undercount the delay-cell pass.

The soft exchange inputs take most of the hold buffers (sx_llr_data into
port_data_q, and the scan hops of the soft port). Their budget counts from the
mean register arrival, and an input delay with a reference pin gets no common
path credit, so at FF the capture register stands 60 to 85 ps after the
launch: 5% derate on each side of about 370 ps of tree, the skew to the mean,
8 ps of uncertainty and the hold time.

What remains at this stage: the SRAM clock pins are 66 and 95 ps after the
mean, since the leaf nets' drivers are 130 um from the SRAMs, and 16 rebuild
registers on one leaf sit at 660 ps, 56 ps after the mean.

A trial with placement blockages over the three channels between the slices,
so that the soft exchange port's control logic would leave the channel
between slices 0 and 1 where the placer had put it, made things worse: -35.6
ps after the tree and -179.1 ps at global route (scan_out[41] and the slices'
soft_refuse and soft_valid), against -16.5 and -140.5 ps without them. The
blockages were not kept.
