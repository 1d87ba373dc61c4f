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
    output [1:0]   arrival_group,
    output [3:0]   arrival_member,
    output [6:0]   arrival_beat,
    output         arrival_fail,
    input          arrival_write,
    input          arrival_drop,
    input          arrival_recovered,

    input  [3:0]   kill_group,

    output         head_valid,
    output [1:0]   head_group,
    output [6:0]   head_beat,
    input          head_pop,
    input          head_fresh,

    output [3:0]   pending_write,

    output reg         command_valid,
    output reg         command_write,
    output reg         command_drop,
    output reg         command_recovered,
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
reg         entry0_fail_q;
reg         entry0_write_q;
reg         entry0_drop_q;
reg         entry0_recovered_q;
reg [255:0] entry1_data_q;
reg [1:0]   entry1_group_q;
reg [3:0]   entry1_member_q;
reg [6:0]   entry1_beat_q;
reg         entry1_fail_q;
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
    entry0_fail_q <= hs_fail;
end

always @(posedge entry1_clk) begin
    entry1_data_q <= hs_data;
    entry1_group_q <= hs_group;
    entry1_member_q <= hs_member;
    entry1_beat_q <= hs_beat;
    entry1_fail_q <= hs_fail;
end

// arriving beat
assign arrival_valid = taken;
assign arrival_group = write_q ? entry1_group_q : entry0_group_q;
assign arrival_member = write_q ? entry1_member_q : entry0_member_q;
assign arrival_beat = write_q ? entry1_beat_q : entry0_beat_q;
assign arrival_fail = write_q ? entry1_fail_q : entry0_fail_q;

// kinds, written for the arriving beat and cleared by a close
wire kill0 = kill_group[entry0_group_q];
wire kill1 = kill_group[entry1_group_q];
wire arrive0 = taken & ~write_q;
wire arrive1 = taken & write_q;

always @(posedge clk) begin
    if (arrive0) begin
        entry0_write_q <= arrival_write;
        entry0_drop_q <= arrival_drop;
        entry0_recovered_q <= arrival_recovered;
    end else begin
        entry0_write_q <= entry0_write_q & ~kill0;
        entry0_drop_q <= entry0_drop_q | kill0;
        entry0_recovered_q <= entry0_recovered_q & ~kill0;
    end
end

always @(posedge clk) begin
    if (arrive1) begin
        entry1_write_q <= arrival_write;
        entry1_drop_q <= arrival_drop;
        entry1_recovered_q <= arrival_recovered;
    end else begin
        entry1_write_q <= entry1_write_q & ~kill1;
        entry1_drop_q <= entry1_drop_q | kill1;
        entry1_recovered_q <= entry1_recovered_q & ~kill1;
    end
end

// head, the arriving beat itself when no older one waits
wire         held = count_q != 2'd0;
wire         head_write = held ? (read_q ? entry1_write_q : entry0_write_q) : arrival_write;
wire         head_drop = held ? (read_q ? entry1_drop_q : entry0_drop_q) : arrival_drop;
wire         head_recovered = held ? (read_q ? entry1_recovered_q : entry0_recovered_q) : arrival_recovered;
wire [3:0]   head_member = read_q ? entry1_member_q : entry0_member_q;
wire         head_kill = kill_group[head_group];

assign head_valid = held | taken;
assign head_group = read_q ? entry1_group_q : entry0_group_q;
assign head_beat = read_q ? entry1_beat_q : entry0_beat_q;

wire [1:0] count_next = count_q + {1'b0, taken} - {1'b0, head_pop};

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
wire ready_next = (count_next == 2'd0) | ((count_next == 2'd1) & ~ready_q);

always @(posedge clk) begin
    if (!port_rst_n)
        ready_q <= 1'b0;
    else
        ready_q <= ready_next;
end

assign hs_ready = ready_q;

// command register
always @(posedge clk) begin
    if (!logic_rst_n) begin
        command_valid <= 1'b0;
        command_write <= 1'b0;
        command_drop <= 1'b0;
        command_recovered <= 1'b0;
    end else begin
        command_valid <= head_pop;
        command_write <= head_pop & head_write & ~head_kill;
        command_drop <= head_pop & (head_drop | head_kill);
        command_recovered <= head_pop & head_recovered & ~head_kill;
    end
end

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
    command_fresh <= head_fresh;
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
wire       other_write = read_q ? entry0_write_q : entry1_write_q;
wire       head_held_write = read_q ? entry1_write_q : entry0_write_q;

assign pending_write = ({4{held & head_held_write}} & head_onehot)
                     | ({4{(count_q == 2'd2) & other_write}} & other_onehot)
                     | ({4{command_write}} & command_onehot);

endmodule
