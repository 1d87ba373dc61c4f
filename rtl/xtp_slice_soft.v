module xtp_slice_soft #(
    parameter SOFT_LANES = 64
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          soft_valid,
    input          soft_extrinsic,
    input          soft_slot,
    input          soft_refuse,
    input          soft_syn_zero,
    input  [1:0]   soft_group,
    input  [6:0]   soft_beat,
    input  [255:0] soft_llr,

    output         syndrome_read_valid,
    output [1:0]   syndrome_read_group,
    output [6:0]   syndrome_read_word,
    input  [63:0]  syndrome,

    output         extrinsic_valid,
    output         extrinsic_refuse,
    output         extrinsic_slot,
    output [63:0]  extrinsic_sign,
    output [511:0] state
);

localparam PHASES = 64 / SOFT_LANES;
localparam SECOND_HALF = 32 % SOFT_LANES;

// read cycle
wire update = soft_valid & ~soft_extrinsic;
wire state_read = soft_valid & (soft_extrinsic ? ~soft_refuse : soft_slot);

assign syndrome_read_valid = update & ~soft_slot & ~soft_syn_zero;
assign syndrome_read_group = soft_group;
assign syndrome_read_word = soft_beat;

reg update_q;
reg extrinsic_q;

always @(posedge clk) begin
    if (!rst_n) begin
        update_q <= 1'b0;
        extrinsic_q <= 1'b0;
    end else begin
        update_q <= update;
        extrinsic_q <= soft_valid & soft_extrinsic;
    end
end

// beat fields hold until the next soft command, so the second phase at
// fewer than 64 lanes still sees them
reg         slot_q;
reg         refuse_q;
reg         pair_q;
reg [5:0]   word_q;
reg [255:0] llr_q;

wire held_clk;

xtp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (soft_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
);

always @(posedge held_clk) begin
    slot_q <= soft_slot;
    refuse_q <= soft_refuse;
    pair_q <= soft_beat[0];
    word_q <= soft_beat[6:1];
    llr_q <= soft_llr;
end

// state macros, pair 0 for even beats and pair 1 for odd beats
wire [255:0] read_data [0:3];
wire [255:0] write_first;
wire [255:0] write_second;
wire         write_phase [0:1];

genvar m;
generate
    for (m = 0; m < 4; m = m + 1) begin : macro
        localparam PAIR = m / 2;
        localparam HALF = m % 2;

        wire write = write_phase[HALF] & (pair_q == PAIR[0]);
        wire read = state_read & (soft_beat[0] == PAIR[0]);

        xtp_sram_64x256 u_sram (
            .clk          (clk),
            .enable       (read | write),
            .write_enable (write),
            .addr         (write ? word_q : soft_beat[6:1]),
            .write_data   (HALF == 1 ? write_second : write_first),
            .read_data    (read_data[m])
        );
    end
endgenerate

// update cycle
assign state = pair_q ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

wire [SOFT_LANES*8-1:0] lane_state;
wire [SOFT_LANES*4-1:0] lane_llr;
wire [SOFT_LANES-1:0]   lane_syndrome;
wire [SOFT_LANES*8-1:0] lane_next;

generate
    if (PHASES == 1) begin : one_phase
        assign write_phase[0] = update_q;
        assign write_phase[1] = update_q;
        assign lane_state = state;
        assign lane_llr = llr_q;
        assign lane_syndrome = syndrome;
    end else begin : two_phases

        // second half a cycle later, with the upper syndrome bits kept
        reg        second_q;
        reg [31:0] syndrome_high_q;

        always @(posedge clk) begin
            if (!rst_n)
                second_q <= 1'b0;
            else
                second_q <= update_q;
        end

        wire high_clk;

        xtp_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (update_q),
            .test_enable (scan_en),
            .gated_clk   (high_clk)
        );

        always @(posedge high_clk) begin
            syndrome_high_q <= syndrome[63:32];
        end

        assign write_phase[0] = update_q;
        assign write_phase[1] = second_q;
        assign lane_state = second_q ? state[511:256] : state[255:0];
        assign lane_llr = second_q ? llr_q[255:128] : llr_q[127:0];
        assign lane_syndrome = second_q ? syndrome_high_q : syndrome[31:0];
    end
endgenerate

genvar i;
generate
    for (i = 0; i < SOFT_LANES; i = i + 1) begin : lane
        xtp_slice_lane u_lane (
            .slot       (slot_q),
            .syndrome   (lane_syndrome[i]),
            .llr        (lane_llr[4*i +: 4]),
            .state      (lane_state[8*i +: 8]),
            .next_state (lane_next[8*i +: 8])
        );
    end
endgenerate

assign write_first = lane_next[255:0];
assign write_second = lane_next[8*SECOND_HALF +: 256];

// extrinsic beat
assign extrinsic_valid = extrinsic_q;
assign extrinsic_refuse = refuse_q;
assign extrinsic_slot = slot_q;

generate
    for (i = 0; i < 64; i = i + 1) begin : sign
        assign extrinsic_sign[i] = llr_q[4*i+3];
    end
endgenerate

endmodule
