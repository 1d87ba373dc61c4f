`timescale 1ns/1ps

module four_state_tb;

localparam RESET_NS = 100;
localparam RUN_NS = 1000;
localparam CHECKED = "sx_llr_ready sx_ext_valid sx_ext_group sx_ext_slot sx_ext_beat hs0_ready hs1_ready rb_valid rb_group rb_last rb_crc_ok reg_ack reg_irq";
localparam HANDSHAKES = "sx_llr_ready sx_ext_valid hs0_ready hs1_ready rb_valid reg_ack";
localparam UNCHECKED = "sx_ext_data rb_data reg_rdata";
localparam SHIFT_ONLY = "scan_out[59:0]";

reg clk = 1'b0;
reg pclk = 1'b0;
reg rst_n = 1'b0;
reg prst_n = 1'b0;

wire [59:0]   scan_out;
wire          sx_llr_ready;
wire          sx_ext_valid;
wire [1023:0] sx_ext_data;
wire [1:0]    sx_ext_group;
wire          sx_ext_slot;
wire [6:0]    sx_ext_beat;
wire          hs0_ready;
wire          hs1_ready;
wire          rb_valid;
wire [127:0]  rb_data;
wire [1:0]    rb_group;
wire          rb_last;
wire          rb_crc_ok;
wire          reg_ack;
wire [31:0]   reg_rdata;
wire          reg_irq;

// inputs idle: no valid, no request, the rebuilt-sector sink ready
xtp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .prst_n       (prst_n),
    .scan_en      (1'b0),
    .scan_in      (60'd0),
    .scan_out     (scan_out),
    .sx_llr_valid (1'b0),
    .sx_llr_ready (sx_llr_ready),
    .sx_llr_data  (1024'd0),
    .sx_llr_group (2'd0),
    .sx_llr_slot  (1'b0),
    .sx_llr_mode  (1'b0),
    .sx_llr_beat  (7'd0),
    .sx_ext_valid (sx_ext_valid),
    .sx_ext_data  (sx_ext_data),
    .sx_ext_group (sx_ext_group),
    .sx_ext_slot  (sx_ext_slot),
    .sx_ext_beat  (sx_ext_beat),
    .hs0_valid    (1'b0),
    .hs0_ready    (hs0_ready),
    .hs0_data     (256'd0),
    .hs0_group    (2'd0),
    .hs0_member   (4'd0),
    .hs0_beat     (7'd0),
    .hs0_fail     (1'b0),
    .hs1_valid    (1'b0),
    .hs1_ready    (hs1_ready),
    .hs1_data     (256'd0),
    .hs1_group    (2'd0),
    .hs1_member   (4'd0),
    .hs1_beat     (7'd0),
    .hs1_fail     (1'b0),
    .rb_valid     (rb_valid),
    .rb_ready     (1'b1),
    .rb_data      (rb_data),
    .rb_group     (rb_group),
    .rb_last      (rb_last),
    .rb_crc_ok    (rb_crc_ok),
    .reg_req      (1'b0),
    .reg_wr       (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq)
);

// clk at 1 GHz, pclk at 200 MHz with an offset, as the two are asynchronous
always #0.5 clk = ~clk;

initial begin
    #0.3;
    forever #2.5 pclk = ~pclk;
end

reg     in_reset = 1'b0;
reg     released = 1'b0;
realtime release_time = 0.0;
reg     [255:0] reported = 0;
integer errors = 0;
integer index = 0;
string  label = "design";

task known(input string name, input [63:0] value, input integer width);
string bits;
begin
    if (^value === 1'bx) begin
        if (!reported[index]) begin
            bits = $sformatf("%b", value);
            $display("error: %s is %s at %0.1f ns, %0.1f ns after the resets were released",
                name, bits.substr(64 - width, 63), $realtime, $realtime - release_time);
            reported[index] = 1'b1;
        end
        errors = errors + 1;
    end
    index = index + 1;
end
endtask

task low(input string name, input value);
begin
    if (value !== 1'b0) begin
        if (!reported[index]) begin
            $display("error: %s is %b at %0.1f ns, in reset", name, value, $realtime);
            reported[index] = 1'b1;
        end
        errors = errors + 1;
    end
    index = index + 1;
end
endtask

// a domain takes its reset within three edges of its clock, so the second half of the reset is judged
always @(negedge clk) begin
    index = 0;
    if (in_reset) begin
        low("sx_llr_ready", sx_llr_ready);
        low("sx_ext_valid", sx_ext_valid);
        low("hs0_ready", hs0_ready);
        low("hs1_ready", hs1_ready);
        low("rb_valid", rb_valid);
        low("reg_ack", reg_ack);
    end
    index = 16;
    if (released) begin
        known("sx_llr_ready", sx_llr_ready, 1);
        known("sx_ext_valid", sx_ext_valid, 1);
        known("sx_ext_group", sx_ext_group, 2);
        known("sx_ext_slot", sx_ext_slot, 1);
        known("sx_ext_beat", sx_ext_beat, 7);
        known("hs0_ready", hs0_ready, 1);
        known("hs1_ready", hs1_ready, 1);
        known("rb_valid", rb_valid, 1);
        known("rb_group", rb_group, 2);
        known("rb_last", rb_last, 1);
        known("rb_crc_ok", rb_crc_ok, 1);
        known("reg_ack", reg_ack, 1);
        known("reg_irq", reg_irq, 1);
    end
end

initial begin
    if (!$value$plusargs("label=%s", label))
        label = "design";
    #(RESET_NS / 2);
    in_reset = 1'b1;
    #(RESET_NS / 2 - 0.2);
    in_reset = 1'b0;
    rst_n = 1'b1;
    prst_n = 1'b1;
    released = 1'b1;
    release_time = $realtime;
    #(RUN_NS);
    $display("four_state %s: checked %s, known from the release of rst_n and prst_n for %0d ns", label, CHECKED, RUN_NS);
    $display("four_state %s: checked %s, low in the second half of a %0d ns reset", label, HANDSHAKES, RESET_NS);
    $display("four_state %s: not checked %s, which are defined only with their valid or reg_ack", label, UNCHECKED);
    $display("four_state %s: not checked %s, which is defined only in shift mode", label, SHIFT_ONLY);
    if (errors == 0)
        $display("four_state %s: PASS", label);
    else
        $display("four_state %s: FAIL, %0d unknown or wrong samples", label, errors);
    $finish;
end

endmodule
