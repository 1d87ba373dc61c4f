module xtp_slice_input #(
    parameter SOFT_LANES = 64
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              cmd0_valid,
    input      [1:0]   cmd0_group,
    input      [6:0]   cmd0_word,
    input              cmd0_fresh,
    input      [63:0]  cmd0_data,
    input              cmd1_valid,
    input      [1:0]   cmd1_group,
    input      [6:0]   cmd1_word,
    input              cmd1_fresh,
    input      [63:0]  cmd1_data,
    input              rd_valid,
    input      [1:0]   rd_group,
    input      [6:0]   rd_word,
    input              soft_valid,
    input              soft_extrinsic,
    input              soft_slot,
    input              soft_refuse,
    input              soft_syn_zero,
    input      [1:0]   soft_group,
    input      [6:0]   soft_beat,
    input      [255:0] soft_llr,
    output             soft_ready,

    output reg         cmd0_valid_q,
    output reg [1:0]   cmd0_group_q,
    output reg [6:0]   cmd0_word_q,
    output reg         cmd0_fresh_q,
    output reg [63:0]  cmd0_data_q,
    output reg         cmd1_valid_q,
    output reg [1:0]   cmd1_group_q,
    output reg [6:0]   cmd1_word_q,
    output reg         cmd1_fresh_q,
    output reg [63:0]  cmd1_data_q,
    output reg         rd_valid_q,
    output reg [1:0]   rd_group_q,
    output reg [6:0]   rd_word_q,
    output reg         soft_valid_q,
    output reg         soft_extrinsic_q,
    output reg         soft_slot_q,
    output reg         soft_refuse_q,
    output reg         soft_syn_zero_q,
    output reg [1:0]   soft_group_q,
    output reg [6:0]   soft_beat_q,
    output reg [255:0] soft_llr_q
);

localparam UPDATE_CYCLES = 128 / SOFT_LANES;
localparam [2:0] UPDATE_WAIT = UPDATE_CYCLES[2:0] - 3'd1;

reg       soft_awake_q;
reg [2:0] soft_wait_q;

wire soft_update = soft_valid_q & ~soft_extrinsic_q;

// soft command spacing, counted from the input registers
always @(posedge clk) begin
    if (!rst_n) begin
        soft_awake_q <= 1'b0;
        soft_wait_q <= 3'd0;
    end else begin
        soft_awake_q <= 1'b1;
        if (soft_update)
            soft_wait_q <= UPDATE_WAIT;
        else if (soft_wait_q != 3'd0)
            soft_wait_q <= soft_wait_q - 3'd1;
    end
end

// soft_valid goes to a register before any logic, so ready is decoded from the
// registered command in the cycle after it and is not a register itself
assign soft_ready = soft_awake_q & ~soft_update & (soft_wait_q < 3'd2);

// valids
always @(posedge clk) begin
    if (!rst_n) begin
        cmd0_valid_q <= 1'b0;
        cmd1_valid_q <= 1'b0;
        rd_valid_q <= 1'b0;
        soft_valid_q <= 1'b0;
    end else begin
        cmd0_valid_q <= cmd0_valid;
        cmd1_valid_q <= cmd1_valid;
        rd_valid_q <= rd_valid;
        soft_valid_q <= soft_valid;
    end
end

// command fields
always @(posedge clk) begin
    cmd0_group_q <= cmd0_group;
    cmd0_word_q <= cmd0_word;
    cmd0_fresh_q <= cmd0_fresh;
    cmd1_group_q <= cmd1_group;
    cmd1_word_q <= cmd1_word;
    cmd1_fresh_q <= cmd1_fresh;
    rd_group_q <= rd_group;
    rd_word_q <= rd_word;
    soft_extrinsic_q <= soft_extrinsic;
    soft_slot_q <= soft_slot;
    soft_refuse_q <= soft_refuse;
    soft_syn_zero_q <= soft_syn_zero;
    soft_group_q <= soft_group;
    soft_beat_q <= soft_beat;
end

// wide data, clock gated by its valid
wire cmd0_clk;
wire cmd1_clk;
wire soft_clk;

xtp_clock_gate u_cmd0_gate (
    .clk         (clk),
    .enable      (cmd0_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd0_clk)
);

xtp_clock_gate u_cmd1_gate (
    .clk         (clk),
    .enable      (cmd1_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd1_clk)
);

xtp_clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (soft_valid),
    .test_enable (scan_en),
    .gated_clk   (soft_clk)
);

always @(posedge cmd0_clk) begin
    cmd0_data_q <= cmd0_data;
end

always @(posedge cmd1_clk) begin
    cmd1_data_q <= cmd1_data;
end

always @(posedge soft_clk) begin
    soft_llr_q <= soft_llr;
end

endmodule
