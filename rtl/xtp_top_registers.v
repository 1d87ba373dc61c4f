module xtp_top_registers (
    input         clk,
    input         logic_rst_n,

    input         request_level,
    input         request_write,
    input  [7:0]  request_addr,
    input  [31:0] request_wdata,
    output        acknowledge_level,
    output        core_ready_level,
    output [31:0] response_data,
    output        irq_level,

    output [3:0]  close_group,
    output [35:0] member_masks,
    input  [7:0]  group_state,
    input  [3:0]  group_owns_soft,
    input  [35:0] group_received,
    input  [35:0] group_failed,
    input         soft_owned,
    input  [1:0]  soft_owner,
    input  [1:0]  soft_phase,
    input  [6:0]  soft_next_beat,
    input  [6:0]  soft_lanes,

    input         event_clean,
    input         event_inconsistent,
    input         event_lost,
    input         event_duplicate,
    input  [1:0]  event_hard_drop,
    input         event_soft_drop,
    input         event_ext_refused,
    input         event_rebuilt,
    input         event_crc_fail
);

localparam COUNTERS = 9;

function [15:0] increment;
    input [15:0] value;
    integer      b;
    begin
        for (b = 0; b < 16; b = b + 1)
            increment[b] = value[b] ^ &(value | ~((16'd1 << b) - 16'd1));
    end
endfunction

// request crossing
wire request_seen;

xtp_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
);

reg         ready_q;
reg         access_q;
reg         answer_q;
reg         acknowledge_q;
reg         access_write_q;
reg  [7:0]  access_addr_q;
reg  [8:0]  access_wdata_q;
reg  [31:0] read_value_q;
reg  [31:0] response_q;

// a request level still high from before a reset was completed by the
// front end or is being withdrawn, so ready rises only once the level is low
wire access_start = request_seen & ready_q & ~access_q & ~answer_q & ~acknowledge_q;

// the read multiplexer has a register of its own, and the answer follows a
// cycle after the access
always @(posedge clk) begin
    if (!logic_rst_n) begin
        ready_q <= 1'b0;
        access_q <= 1'b0;
        answer_q <= 1'b0;
        acknowledge_q <= 1'b0;
    end else begin
        if (!request_seen)
            ready_q <= 1'b1;
        access_q <= access_start;
        answer_q <= access_q;
        if (answer_q)
            acknowledge_q <= 1'b1;
        else if (!request_seen)
            acknowledge_q <= 1'b0;
    end
end

// fields are stable while the request level is high
always @(posedge clk) begin
    if (access_start) begin
        access_write_q <= request_write;
        access_addr_q <= request_addr;
        access_wdata_q <= request_wdata[8:0];
    end
end

// no register is wider than nine bits
wire [22:0] unused_wdata = request_wdata[31:9];

wire do_write = access_q & access_write_q;

// register file
reg  [5:0]            status_q;
reg  [5:0]            enable_q;
reg  [35:0]           masks_q;
reg  [3:0]            close_q;
reg                   irq_q;
wire [16*COUNTERS-1:0] counts;

reg  counter_clear_q;

wire counter_clear = do_write & (access_addr_q == 8'h1F) & access_wdata_q[0];
wire status_clear = do_write & (access_addr_q == 8'h02);

// events are registered on arrival, since their sources lie across the die.
// these registers take no reset, because their sources are cleared for
// several cycles of every reset, while the counters are held.
reg       clean_q;
reg       inconsistent_q;
reg       lost_q;
reg       duplicate_q;
reg [1:0] hard_drop_q;
reg       soft_drop_q;
reg       ext_refused_q;
reg       rebuilt_q;
reg       crc_fail_q;

always @(posedge clk) begin
    clean_q <= event_clean;
    inconsistent_q <= event_inconsistent;
    lost_q <= event_lost;
    duplicate_q <= event_duplicate;
    hard_drop_q <= event_hard_drop;
    soft_drop_q <= event_soft_drop;
    ext_refused_q <= event_ext_refused;
    rebuilt_q <= event_rebuilt;
    crc_fail_q <= event_crc_fail;
end

wire error_event = duplicate_q | (|hard_drop_q) | soft_drop_q | ext_refused_q;
wire [5:0] status_set = {error_event, crc_fail_q, lost_q, rebuilt_q, inconsistent_q, clean_q};

always @(posedge clk) begin
    if (!logic_rst_n) begin
        status_q <= 6'd0;
        enable_q <= 6'd0;
        masks_q <= {4{9'h1FF}};
        close_q <= 4'd0;
        irq_q <= 1'b0;
        counter_clear_q <= 1'b0;
    end else begin
        status_q <= (status_q & ~({6{status_clear}} & access_wdata_q[5:0])) | status_set;
        if (do_write & (access_addr_q == 8'h03))
            enable_q <= access_wdata_q[5:0];
        if (do_write & (access_addr_q == 8'h04))
            masks_q[8:0] <= access_wdata_q;
        if (do_write & (access_addr_q == 8'h05))
            masks_q[17:9] <= access_wdata_q;
        if (do_write & (access_addr_q == 8'h06))
            masks_q[26:18] <= access_wdata_q;
        if (do_write & (access_addr_q == 8'h07))
            masks_q[35:27] <= access_wdata_q;
        close_q <= {4{do_write & (access_addr_q == 8'h01)}} & access_wdata_q[3:0];
        irq_q <= |(status_q & enable_q);
        counter_clear_q <= counter_clear;
    end
end

// event counters, saturating at 0xFFFF
// the clear is registered to keep the decode off the adders, and it still
// lands before the acknowledge reaches the requester
wire [2*COUNTERS-1:0] count_step = {
    1'b0, ext_refused_q,
    1'b0, soft_drop_q,
    hard_drop_q,
    1'b0, duplicate_q,
    1'b0, crc_fail_q,
    1'b0, lost_q,
    1'b0, rebuilt_q,
    1'b0, inconsistent_q,
    1'b0, clean_q
};

// both sums come from the count alone, and the step only selects. each sum
// bit takes the carry of the bits below it directly, not through a chain.
genvar counter;
generate
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : event_counter
        reg  [15:0] count_q;
        wire [1:0]  step = count_step[2*counter +: 2];
        wire [15:0] one_up = increment(count_q);
        wire [15:0] two_up = increment(count_q | 16'd1) | {15'd0, count_q[0]};
        wire [15:0] one_more = (&count_q) ? 16'hFFFF : one_up;
        wire [15:0] two_more = (&count_q[15:1]) ? 16'hFFFF : two_up;

        always @(posedge clk) begin
            if (!logic_rst_n)
                count_q <= 16'd0;
            else if (counter_clear_q)
                count_q <= {14'd0, step};
            else if (step[1])
                count_q <= two_more;
            else if (step[0])
                count_q <= one_more;
        end

        assign counts[16*counter +: 16] = count_q;
    end
endgenerate

// read data
reg [31:0] read_value;

always @(*) begin
    case (access_addr_q)
        8'h00: read_value = {16'h5854, 8'h01, 1'b0, soft_lanes};
        8'h02: read_value = {26'd0, status_q};
        8'h03: read_value = {26'd0, enable_q};
        8'h04: read_value = {23'd0, masks_q[8:0]};
        8'h05: read_value = {23'd0, masks_q[17:9]};
        8'h06: read_value = {23'd0, masks_q[26:18]};
        8'h07: read_value = {23'd0, masks_q[35:27]};
        8'h08: read_value = {10'd0, group_failed[8:0], group_received[8:0], 1'b0, group_owns_soft[0], group_state[1:0]};
        8'h09: read_value = {10'd0, group_failed[17:9], group_received[17:9], 1'b0, group_owns_soft[1], group_state[3:2]};
        8'h0A: read_value = {10'd0, group_failed[26:18], group_received[26:18], 1'b0, group_owns_soft[2], group_state[5:4]};
        8'h0B: read_value = {10'd0, group_failed[35:27], group_received[35:27], 1'b0, group_owns_soft[3], group_state[7:6]};
        8'h0C: read_value = {20'd0, soft_next_beat, soft_phase, soft_owner, soft_owned};
        8'h10: read_value = {16'd0, counts[15:0]};
        8'h11: read_value = {16'd0, counts[31:16]};
        8'h12: read_value = {16'd0, counts[47:32]};
        8'h13: read_value = {16'd0, counts[63:48]};
        8'h14: read_value = {16'd0, counts[79:64]};
        8'h15: read_value = {16'd0, counts[95:80]};
        8'h16: read_value = {16'd0, counts[111:96]};
        8'h17: read_value = {16'd0, counts[127:112]};
        8'h18: read_value = {16'd0, counts[143:128]};
        default: read_value = 32'd0;
    endcase
end

// writes answer zero
always @(posedge clk) begin
    if (access_q)
        read_value_q <= access_write_q ? 32'd0 : read_value;
end

always @(posedge clk) begin
    if (answer_q)
        response_q <= read_value_q;
end

assign acknowledge_level = acknowledge_q;
assign core_ready_level = ready_q;
assign response_data = response_q;
assign irq_level = irq_q;
assign close_group = close_q;
assign member_masks = masks_q;

endmodule
