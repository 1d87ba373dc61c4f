module xtp_top_soft_launch (
    input              clk,
    input              logic_rst_n,
    input              scan_en,

    input              load,
    input              valid,
    input              extrinsic,
    input              slot,
    input              refuse,
    input              syn_zero,
    input      [1:0]   group,
    input      [6:0]   beat,
    input      [255:0] llr,

    output             soft_valid,
    output             soft_extrinsic,
    output             soft_slot,
    output             soft_refuse,
    output             soft_syn_zero,
    output     [1:0]   soft_group,
    output     [6:0]   soft_beat,
    output     [255:0] soft_llr
);

// Each slice has its own copy of these registers, placed above its north pins. The copies
// share their inputs, so keep stops synthesis from merging them. keep on the declarations
// names each flop after its own register rather than after the top's wire that it drives,
// so the flow finds a copy as u_soft_launchN.*.
(* keep *) reg       valid_q;
(* keep *) reg       extrinsic_q;
(* keep *) reg       slot_q;
(* keep *) reg       refuse_q;
(* keep *) reg       syn_zero_q;
(* keep *) reg [1:0] group_q;
(* keep *) reg [6:0] beat_q;

(* keep *)
always @(posedge clk) begin
    if (!logic_rst_n)
        valid_q <= 1'b0;
    else
        valid_q <= valid;
end

(* keep *)
always @(posedge clk) begin
    extrinsic_q <= extrinsic;
    slot_q <= slot;
    refuse_q <= refuse;
    syn_zero_q <= syn_zero;
    group_q <= group;
    beat_q <= beat;
end

// llr bits, loaded whenever a beat may leave
(* keep *) reg [255:0] llr_q;

wire llr_clk;

xtp_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
);

always @(posedge llr_clk) begin
    llr_q <= llr;
end

assign soft_valid = valid_q;
assign soft_extrinsic = extrinsic_q;
assign soft_slot = slot_q;
assign soft_refuse = refuse_q;
assign soft_syn_zero = syn_zero_q;
assign soft_group = group_q;
assign soft_beat = beat_q;
assign soft_llr = llr_q;

endmodule
