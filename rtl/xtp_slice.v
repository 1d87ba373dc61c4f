module xtp_slice #(
    parameter SOFT_LANES = 64,
    parameter SCAN_CHAINS = 10
) (
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input  [SCAN_CHAINS-1:0] scan_in,
    output [SCAN_CHAINS-1:0] scan_out,

    input                    cmd0_valid,
    input  [1:0]             cmd0_group,
    input  [6:0]             cmd0_word,
    input                    cmd0_fresh,
    input  [63:0]            cmd0_data,
    input                    cmd1_valid,
    input  [1:0]             cmd1_group,
    input  [6:0]             cmd1_word,
    input                    cmd1_fresh,
    input  [63:0]            cmd1_data,
    output [3:0]             wr_valid,
    output [3:0]             wr_nonzero,

    input                    rd_valid,
    input  [1:0]             rd_group,
    input  [6:0]             rd_word,
    output                   rd_data_valid,
    output [63:0]            rd_data,

    input                    soft_valid,
    input                    soft_extrinsic,
    input                    soft_slot,
    input                    soft_refuse,
    input                    soft_syn_zero,
    input  [1:0]             soft_group,
    input  [6:0]             soft_beat,
    input  [255:0]           soft_llr,
    output                   soft_ready,
    output                   ext_valid,
    output [255:0]           ext_data,
    output [6:0]             soft_lanes
);

// chains are stitched by the flow
assign scan_out = {SCAN_CHAINS{1'b0}};
assign soft_lanes = SOFT_LANES[6:0];

// input registers
wire         cmd0_valid_q;
wire [1:0]   cmd0_group_q;
wire [6:0]   cmd0_word_q;
wire         cmd0_fresh_q;
wire [63:0]  cmd0_data_q;
wire         cmd1_valid_q;
wire [1:0]   cmd1_group_q;
wire [6:0]   cmd1_word_q;
wire         cmd1_fresh_q;
wire [63:0]  cmd1_data_q;
wire         rd_valid_q;
wire [1:0]   rd_group_q;
wire [6:0]   rd_word_q;
wire         soft_valid_q;
wire         soft_extrinsic_q;
wire         soft_slot_q;
wire         soft_refuse_q;
wire         soft_syn_zero_q;
wire [1:0]   soft_group_q;
wire [6:0]   soft_beat_q;
wire [255:0] soft_llr_q;

xtp_slice_input #(
    .SOFT_LANES (SOFT_LANES)
) u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd0_valid       (cmd0_valid),
    .cmd0_group       (cmd0_group),
    .cmd0_word        (cmd0_word),
    .cmd0_fresh       (cmd0_fresh),
    .cmd0_data        (cmd0_data),
    .cmd1_valid       (cmd1_valid),
    .cmd1_group       (cmd1_group),
    .cmd1_word        (cmd1_word),
    .cmd1_fresh       (cmd1_fresh),
    .cmd1_data        (cmd1_data),
    .rd_valid         (rd_valid),
    .rd_group         (rd_group),
    .rd_word          (rd_word),
    .soft_valid       (soft_valid),
    .soft_extrinsic   (soft_extrinsic),
    .soft_slot        (soft_slot),
    .soft_refuse      (soft_refuse),
    .soft_syn_zero    (soft_syn_zero),
    .soft_group       (soft_group),
    .soft_beat        (soft_beat),
    .soft_llr         (soft_llr),
    .soft_ready       (soft_ready),
    .cmd0_valid_q     (cmd0_valid_q),
    .cmd0_group_q     (cmd0_group_q),
    .cmd0_word_q      (cmd0_word_q),
    .cmd0_fresh_q     (cmd0_fresh_q),
    .cmd0_data_q      (cmd0_data_q),
    .cmd1_valid_q     (cmd1_valid_q),
    .cmd1_group_q     (cmd1_group_q),
    .cmd1_word_q      (cmd1_word_q),
    .cmd1_fresh_q     (cmd1_fresh_q),
    .cmd1_data_q      (cmd1_data_q),
    .rd_valid_q       (rd_valid_q),
    .rd_group_q       (rd_group_q),
    .rd_word_q        (rd_word_q),
    .soft_valid_q     (soft_valid_q),
    .soft_extrinsic_q (soft_extrinsic_q),
    .soft_slot_q      (soft_slot_q),
    .soft_refuse_q    (soft_refuse_q),
    .soft_syn_zero_q  (soft_syn_zero_q),
    .soft_group_q     (soft_group_q),
    .soft_beat_q      (soft_beat_q),
    .soft_llr_q       (soft_llr_q)
);

// syndrome unit
wire        syndrome_read_valid;
wire [1:0]  syndrome_read_group;
wire [6:0]  syndrome_read_word;
wire [63:0] soft_syndrome;

xtp_slice_syndrome u_syndrome (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd0_valid      (cmd0_valid_q),
    .cmd0_group      (cmd0_group_q),
    .cmd0_word       (cmd0_word_q),
    .cmd0_fresh      (cmd0_fresh_q),
    .cmd0_data       (cmd0_data_q),
    .cmd1_valid      (cmd1_valid_q),
    .cmd1_group      (cmd1_group_q),
    .cmd1_word       (cmd1_word_q),
    .cmd1_fresh      (cmd1_fresh_q),
    .cmd1_data       (cmd1_data_q),
    .rd_valid        (rd_valid_q),
    .rd_group        (rd_group_q),
    .rd_word         (rd_word_q),
    .soft_read_valid (syndrome_read_valid),
    .soft_read_group (syndrome_read_group),
    .soft_read_word  (syndrome_read_word),
    .wr_valid        (wr_valid),
    .wr_nonzero      (wr_nonzero),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .soft_syndrome   (soft_syndrome)
);

// soft update unit
wire         extrinsic_valid;
wire         extrinsic_refuse;
wire         extrinsic_slot;
wire [63:0]  extrinsic_sign;
wire [511:0] soft_state;

xtp_slice_soft #(
    .SOFT_LANES (SOFT_LANES)
) u_soft (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .soft_valid          (soft_valid_q),
    .soft_extrinsic      (soft_extrinsic_q),
    .soft_slot           (soft_slot_q),
    .soft_refuse         (soft_refuse_q),
    .soft_syn_zero       (soft_syn_zero_q),
    .soft_group          (soft_group_q),
    .soft_beat           (soft_beat_q),
    .soft_llr            (soft_llr_q),
    .syndrome_read_valid (syndrome_read_valid),
    .syndrome_read_group (syndrome_read_group),
    .syndrome_read_word  (syndrome_read_word),
    .syndrome            (soft_syndrome),
    .extrinsic_valid     (extrinsic_valid),
    .extrinsic_refuse    (extrinsic_refuse),
    .extrinsic_slot      (extrinsic_slot),
    .extrinsic_sign      (extrinsic_sign),
    .state               (soft_state)
);

// extrinsic generator
xtp_slice_extrinsic u_extrinsic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (extrinsic_valid),
    .refuse    (extrinsic_refuse),
    .slot      (extrinsic_slot),
    .sign      (extrinsic_sign),
    .state     (soft_state),
    .ext_valid (ext_valid),
    .ext_data  (ext_data)
);

endmodule
