module xtp_top_hard_port (
    input          clk,
    input          port_rst_n,
    input          logic_rst_n,
    input          scan_en,

    input          hs_valid,
    output         hs_ready,
    input  [255:0] hs_data,
    input  [1:0]   hs_group,
    input  [3:0]   hs_member,
    input  [6:0]   hs_beat,
    input          hs_fail,

    // beat taken at the last edge, decided by the tracker in this cycle
    output         arrival_valid,
    output reg [1:0] arrival_group,
    output reg [3:0] arrival_member,
    output reg [8:0] arrival_members,
    output reg [6:0] arrival_beat,
    output reg     arrival_first,
    output reg     arrival_fail,

    // its kind, registered by the tracker and seen in the next cycle
    input          decided_write,
    input          decided_drop,
    input          decided_recovered,

    input  [3:0]   kill_group,

    // head, with the fields of both entries for the pairing, {entry1, entry0}
    output         head_valid,
    output         head_entry,
    output [3:0]   head_groups,
    output [13:0]  head_beats,
    input          head_pop,
    input  [1:0]   head_fresh,

    output [3:0]   pending_write,

    output reg         command_valid,
    output             command_write,
    output             command_drop,
    output             command_recovered,
    output reg [1:0]   command_group,
    output reg [6:0]   command_word,
    output reg [3:0]   command_member,
    output reg         command_fresh,
    output     [255:0] command_data
);

// both port register entries load straight from the pins, in turn, and form
// the skid buffer. the entry for the next edge moves on only once the valid
// captured at the last edge shows that a beat was taken.
reg         ready_q;
reg         offered_q;
reg         ready_seen_q;
reg         write_q;
reg         read_q;
reg [1:0]   count_q;

reg [255:0] entry0_data_q;
reg [1:0]   entry0_group_q;
reg [3:0]   entry0_member_q;
reg [6:0]   entry0_beat_q;
reg         entry0_write_q;
reg         entry0_drop_q;
reg         entry0_recovered_q;
reg [255:0] entry1_data_q;
reg [1:0]   entry1_group_q;
reg [3:0]   entry1_member_q;
reg [6:0]   entry1_beat_q;
reg         entry1_write_q;
reg         entry1_drop_q;
reg         entry1_recovered_q;

wire taken = offered_q & ready_seen_q;
wire target = write_q ^ taken;

always @(posedge clk) begin
    offered_q <= hs_valid;
end

// a beat offered on the edge where the port reset takes effect is not marked
// as taken, so it is discarded with the rest of the pipeline
always @(posedge clk) begin
    if (!port_rst_n)
        ready_seen_q <= 1'b0;
    else
        ready_seen_q <= ready_q;
end

wire entry0_clk;
wire entry1_clk;

xtp_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (ready_q & ~target),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
);

xtp_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (ready_q & target),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
);

always @(posedge entry0_clk) begin
    entry0_data_q <= hs_data;
    entry0_group_q <= hs_group;
    entry0_member_q <= hs_member;
    entry0_beat_q <= hs_beat;
end

always @(posedge entry1_clk) begin
    entry1_data_q <= hs_data;
    entry1_group_q <= hs_group;
    entry1_member_q <= hs_member;
    entry1_beat_q <= hs_beat;
end

// arriving beat, a copy of the entry loaded at the last edge taken straight
// from the pins, so that the tracker's decision starts at a register. the
// member and the first beat are decoded here, ahead of the decision.
always @(posedge clk) begin
    arrival_group <= hs_group;
    arrival_member <= hs_member;
    arrival_members <= 9'd1 << hs_member;
    arrival_beat <= hs_beat;
    arrival_first <= hs_beat == 7'd0;
    arrival_fail <= hs_fail;
end

assign arrival_valid = taken;

// the kind of a beat is known from the cycle after its arrival, and the entry
// keeps it from the edge after that. until then the entry reads the tracker's
// register.
reg settle_q;
reg settle_entry_q;

always @(posedge clk) begin
    if (!logic_rst_n)
        settle_q <= 1'b0;
    else
        settle_q <= taken;
end

always @(posedge clk) begin
    settle_entry_q <= write_q;
end

wire settle0 = settle_q & ~settle_entry_q;
wire settle1 = settle_q & settle_entry_q;
wire entry0_write = settle0 ? decided_write : entry0_write_q;
wire entry0_drop = settle0 ? decided_drop : entry0_drop_q;
wire entry0_recovered = settle0 ? decided_recovered : entry0_recovered_q;
wire entry1_write = settle1 ? decided_write : entry1_write_q;
wire entry1_drop = settle1 ? decided_drop : entry1_drop_q;
wire entry1_recovered = settle1 ? decided_recovered : entry1_recovered_q;

// kinds cleared by a close
wire kill0 = kill_group[entry0_group_q];
wire kill1 = kill_group[entry1_group_q];

always @(posedge clk) begin
    entry0_write_q <= entry0_write & ~kill0;
    entry0_drop_q <= entry0_drop | kill0;
    entry0_recovered_q <= entry0_recovered & ~kill0;
    entry1_write_q <= entry1_write & ~kill1;
    entry1_drop_q <= entry1_drop | kill1;
    entry1_recovered_q <= entry1_recovered & ~kill1;
end

// head, the arriving beat itself when no older one waits
wire         held = count_q != 2'd0;
wire         head_write = read_q ? entry1_write : entry0_write;
wire         head_drop = read_q ? entry1_drop : entry0_drop;
wire         head_recovered = read_q ? entry1_recovered : entry0_recovered;
wire [1:0]   head_group = read_q ? entry1_group_q : entry0_group_q;
wire [6:0]   head_beat = read_q ? entry1_beat_q : entry0_beat_q;
wire [3:0]   head_member = read_q ? entry1_member_q : entry0_member_q;
wire         head_kill = kill_group[head_group];

assign head_valid = held | taken;
assign head_entry = read_q;
assign head_groups = {entry1_group_q, entry0_group_q};
assign head_beats = {entry1_beat_q, entry0_beat_q};

// count and ready are worked out for both outcomes of the pairing, which comes last
wire [1:0] count_kept = count_q + {1'b0, taken};
wire [1:0] count_popped = count_kept - 2'd1;
wire [1:0] count_next = head_pop ? count_popped : count_kept;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        write_q <= 1'b0;
        read_q <= 1'b0;
        count_q <= 2'd0;
    end else begin
        write_q <= target;
        read_q <= read_q ^ head_pop;
        count_q <= count_next;
    end
end

// ready allows for the beat that may arrive at this edge
wire ready_kept = (count_kept == 2'd0) | ((count_kept == 2'd1) & ~ready_q);
wire ready_popped = (count_popped == 2'd0) | ((count_popped == 2'd1) & ~ready_q);

always @(posedge clk) begin
    if (!port_rst_n)
        ready_q <= 1'b0;
    else
        ready_q <= head_pop ? ready_popped : ready_kept;
end

assign hs_ready = ready_q;

// command register. a head that arrived in this cycle is sent with its kind
// pending, and the tracker's register gives the kind in the next cycle.
reg command_pending_q;
reg command_write_q;
reg command_drop_q;
reg command_recovered_q;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        command_valid <= 1'b0;
        command_pending_q <= 1'b0;
        command_write_q <= 1'b0;
        command_drop_q <= 1'b0;
        command_recovered_q <= 1'b0;
    end else begin
        command_valid <= head_pop;
        command_pending_q <= head_pop & ~held;
        command_write_q <= head_pop & held & head_write & ~head_kill;
        command_drop_q <= head_pop & held & (head_drop | head_kill);
        command_recovered_q <= head_pop & held & head_recovered & ~head_kill;
    end
end

assign command_write = command_pending_q ? decided_write : command_write_q;
assign command_drop = command_pending_q ? decided_drop : command_drop_q;
assign command_recovered = command_pending_q ? decided_recovered : command_recovered_q;

wire command_clk;

xtp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
);

always @(posedge command_clk) begin
    command_group <= head_group;
    command_word <= head_beat;
    command_member <= head_member;
    command_fresh <= read_q ? head_fresh[1] : head_fresh[0];
end

// a popped entry is not loaded again before the end of the next cycle, because
// ready admits a beat only into the other entry, so the slices take the
// command data straight from it. the entry select is kept as one register per
// slice, which synthesis would otherwise merge into one driving 256 multiplexers.
genvar copy;
generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : data_select
        reg sent_q;

        (* keep *)
        always @(posedge command_clk) begin
            sent_q <= read_q;
        end

        assign command_data[64*copy +: 64] = sent_q ? entry1_data_q[64*copy +: 64] : entry0_data_q[64*copy +: 64];
    end
endgenerate

// write beats held in the port and the command register
wire [3:0] head_onehot = 4'b0001 << head_group;
wire [3:0] other_onehot = 4'b0001 << (read_q ? entry0_group_q : entry1_group_q);
wire [3:0] command_onehot = 4'b0001 << command_group;
wire       other_write = read_q ? entry0_write : entry1_write;

assign pending_write = ({4{held & head_write}} & head_onehot)
                     | ({4{(count_q == 2'd2) & other_write}} & other_onehot)
                     | ({4{command_write}} & command_onehot);

endmodule
