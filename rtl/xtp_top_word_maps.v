module xtp_top_word_maps (
    input          clk,
    input          logic_rst_n,
    input          scan_en,

    input  [3:0]   open_group,
    input  [3:0]   kill_group,
    input  [3:0]   slot_free,

    // both entries of each port, {entry1, entry0}
    input  [3:0]   head0_groups,
    input  [13:0]  head0_beats,
    output [1:0]   head0_fresh,
    input  [3:0]   head1_groups,
    input  [13:0]  head1_beats,
    output [1:0]   head1_fresh,

    input          command0_write,
    input  [1:0]   command0_group,
    input  [6:0]   command0_word,
    input          command1_write,
    input  [1:0]   command1_group,
    input  [6:0]   command1_word,

    // per slice {slice3 .. slice0}, one bit per group macro
    input  [15:0]  slice_nonzero,

    output [3:0]   landing_busy,
    output [3:0]   map_zero,

    output [31:0]  slot_written,

    input  [1:0]   soft_group,
    input  [6:0]   soft_beat,
    output reg     soft_syn_zero
);

// every write sector issues its words in order from word 0, so the words a
// slot has written since it opened are always words 0 to written - 1, and the
// written-word map is kept as that count

// landing pipeline, one entry per lane for each cycle up to the nonzero flags
reg [3:0]  land0_valid_q;
reg [7:0]  land0_group_q;
reg [27:0] land0_word_q;
reg [3:0]  land1_valid_q;
reg [7:0]  land1_group_q;
reg [27:0] land1_word_q;
reg [3:0]  landed_nonzero_q;

wire [2:0] land0_kill;
wire [2:0] land1_kill;

genvar k;
generate
    for (k = 0; k < 3; k = k + 1) begin : stage
        assign land0_kill[k] = kill_group[land0_group_q[2*k +: 2]];
        assign land1_kill[k] = kill_group[land1_group_q[2*k +: 2]];
    end
endgenerate

always @(posedge clk) begin
    if (!logic_rst_n) begin
        land0_valid_q <= 4'd0;
        land1_valid_q <= 4'd0;
    end else begin
        land0_valid_q <= {land0_valid_q[2:0] & ~land0_kill, command0_write & ~kill_group[command0_group]};
        land1_valid_q <= {land1_valid_q[2:0] & ~land1_kill, command1_write & ~kill_group[command1_group]};
    end
end

always @(posedge clk) begin
    land0_group_q <= {land0_group_q[5:0], command0_group};
    land0_word_q <= {land0_word_q[20:0], command0_word};
    land1_group_q <= {land1_group_q[5:0], command1_group};
    land1_word_q <= {land1_word_q[20:0], command1_word};
end

always @(posedge clk) begin
    landed_nonzero_q <= slice_nonzero[15:12] | slice_nonzero[11:8] | slice_nonzero[7:4] | slice_nonzero[3:0];
end

wire       land0_apply = land0_valid_q[3];
wire [1:0] land0_group = land0_group_q[7:6];
wire [6:0] land0_word = land0_word_q[27:21];
wire       land1_apply = land1_valid_q[3];
wire [1:0] land1_group = land1_group_q[7:6];
wire [6:0] land1_word = land1_word_q[27:21];

// maps per slot
wire [31:0] written;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : slot
        reg [7:0]   written_q;
        reg [127:0] nonzero_q;

        // both lanes of one group carry one word
        wire set0 = command0_write & (command0_group == g) & ({1'b0, command0_word} >= written_q);
        wire set1 = command1_write & (command1_group == g) & ({1'b0, command1_word} >= written_q);

        always @(posedge clk) begin
            if (!logic_rst_n | open_group[g])
                written_q <= 8'd0;
            else if (set0)
                written_q <= {1'b0, command0_word} + 8'd1;
            else if (set1)
                written_q <= {1'b0, command1_word} + 8'd1;
        end

        // a pair lands both lanes on one word with one flag
        wire hit0 = land0_apply & (land0_group == g);
        wire hit1 = land1_apply & (land1_group == g);
        wire [6:0] land_word = hit0 ? land0_word : land1_word;
        wire [127:0] land_bits = 128'd1 << land_word;

        wire nonzero_clk;

        xtp_clock_gate u_nonzero_gate (
            .clk         (clk),
            .enable      (hit0 | hit1),
            .test_enable (scan_en),
            .gated_clk   (nonzero_clk)
        );

        always @(posedge nonzero_clk) begin
            nonzero_q <= (nonzero_q & ~land_bits) | ({128{landed_nonzero_q[g]}} & land_bits);
        end

        // the nonzero map is not cleared at open. a slot reaches the zero check
        // with every member received, so either it has written all 128 words
        // since it opened, each flag then fresh, or its mask is empty.
        assign written[8*g +: 8] = written_q;
        assign map_zero[g] = ~written_q[7] | ~|nonzero_q;
        assign landing_busy[g] = |{land0_valid_q & {land0_group_q[7:6] == g, land0_group_q[5:4] == g,
                                                    land0_group_q[3:2] == g, land0_group_q[1:0] == g},
                                   land1_valid_q & {land1_group_q[7:6] == g, land1_group_q[5:4] == g,
                                                    land1_group_q[3:2] == g, land1_group_q[1:0] == g}};
    end
endgenerate

// fresh flags for both entries of each port, with the writes now in the command register
wire [7:0]  entry_groups = {head1_groups, head0_groups};
wire [27:0] entry_beats = {head1_beats, head0_beats};
wire [3:0]  entry_fresh;

genvar e;
generate
    for (e = 0; e < 4; e = e + 1) begin : entry
        wire [1:0] group = entry_groups[2*e +: 2];
        wire [6:0] beat = entry_beats[7*e +: 7];
        wire [7:0] words = written[8*group +: 8];
        wire forward = (command0_write & (command0_group == group) & (command0_word == beat))
                     | (command1_write & (command1_group == group) & (command1_word == beat));

        assign entry_fresh[e] = slot_free[group] | (({1'b0, beat} >= words) & ~forward);
    end
endgenerate

assign head0_fresh = entry_fresh[1:0];
assign head1_fresh = entry_fresh[3:2];
assign slot_written = written;

// the flag for the slot-0 pass is registered, which is in time because update
// beats are at least two cycles apart
always @(posedge clk) begin
    if (!logic_rst_n)
        soft_syn_zero <= 1'b0;
    else
        soft_syn_zero <= {1'b0, soft_beat} >= written[8*soft_group +: 8];
end

endmodule
