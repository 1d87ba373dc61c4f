module xtp_slice_extrinsic (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              valid,
    input              refuse,
    input              slot,
    input      [63:0]  sign,
    input      [511:0] state,

    output reg         ext_valid,
    output reg [255:0] ext_data
);

// refused beats give erasures
wire [255:0] result;

genvar j;
generate
    for (j = 0; j < 64; j = j + 1) begin : position
        wire       parity = state[8*j];
        wire [2:0] min1 = state[8*j+1 +: 3];
        wire [2:0] min2 = state[8*j+4 +: 3];
        wire       own_index = state[8*j+7] == slot;
        wire [2:0] magnitude = own_index ? min2 : min1;

        assign result[4*j +: 4] = refuse ? 4'd0 : {parity ^ sign[j], magnitude};
    end
endgenerate

reg         result_valid_q;
reg [255:0] result_q;

always @(posedge clk) begin
    if (!rst_n) begin
        result_valid_q <= 1'b0;
        ext_valid <= 1'b0;
    end else begin
        result_valid_q <= valid;
        ext_valid <= result_valid_q;
    end
end

wire result_clk;
wire output_clk;

xtp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
);

xtp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_valid_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
);

always @(posedge result_clk) begin
    result_q <= result;
end

always @(posedge output_clk) begin
    ext_data <= result_q;
end

endmodule
