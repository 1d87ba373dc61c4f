module xtp_slice_syndrome (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             cmd0_valid,
    input      [1:0]  cmd0_group,
    input      [6:0]  cmd0_word,
    input             cmd0_fresh,
    input      [63:0] cmd0_data,
    input             cmd1_valid,
    input      [1:0]  cmd1_group,
    input      [6:0]  cmd1_word,
    input             cmd1_fresh,
    input      [63:0] cmd1_data,
    input             rd_valid,
    input      [1:0]  rd_group,
    input      [6:0]  rd_word,
    input             soft_read_valid,
    input      [1:0]  soft_read_group,
    input      [6:0]  soft_read_word,

    output     [3:0]  wr_valid,
    output     [3:0]  wr_nonzero,
    output reg        rd_data_valid,
    output reg [63:0] rd_data,
    output     [63:0] soft_syndrome
);

// lane data for the write cycle
reg [63:0] data0_q;
reg [63:0] data1_q;
reg        rd_pending_q;

wire data0_clk;
wire data1_clk;

xtp_clock_gate u_data0_gate (
    .clk         (clk),
    .enable      (cmd0_valid),
    .test_enable (scan_en),
    .gated_clk   (data0_clk)
);

xtp_clock_gate u_data1_gate (
    .clk         (clk),
    .enable      (cmd1_valid),
    .test_enable (scan_en),
    .gated_clk   (data1_clk)
);

always @(posedge data0_clk) begin
    data0_q <= cmd0_data;
end

always @(posedge data1_clk) begin
    data1_q <= cmd1_data;
end

wire [63:0] pair_data = data0_q ^ data1_q;

wire [63:0] syndrome [0:3];
wire [3:0]  rebuild_select;
wire [3:0]  soft_select;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : macro

        // read cycle
        wire lane0_hit = cmd0_valid & (cmd0_group == g);
        wire lane1_hit = cmd1_valid & (cmd1_group == g);
        wire rebuild_hit = rd_valid & (rd_group == g);
        wire soft_hit = soft_read_valid & (soft_read_group == g);
        wire command_hit = lane0_hit | lane1_hit;
        wire read_enable = command_hit | rebuild_hit | soft_hit;
        wire fresh = (lane0_hit & cmd0_fresh) | (lane1_hit & cmd1_fresh);

        // both lanes of one group carry one word, so their addresses may be ORed
        wire [6:0] read_word = ({7{lane0_hit}} & cmd0_word)
                             | ({7{lane1_hit}} & cmd1_word)
                             | ({7{rebuild_hit}} & rd_word)
                             | ({7{soft_hit}} & soft_read_word);

        reg        write_q;
        reg [6:0]  word_q;
        reg        read_select_q;
        reg        forward_select_q;
        reg        only0_q;
        reg        only1_q;
        reg        both_q;
        reg        rebuild_select_q;
        reg        soft_select_q;
        reg [63:0] forward_q;
        reg        written_q;
        reg        nonzero_q;

        // a read on the edge that writes the same word takes the forwarding register
        wire forward = write_q & (word_q == read_word);

        always @(posedge clk) begin
            if (!rst_n)
                write_q <= 1'b0;
            else
                write_q <= command_hit;
        end

        always @(posedge clk) begin
            word_q <= read_word;
            read_select_q <= ~fresh & ~forward;
            forward_select_q <= ~fresh & forward;
            only0_q <= lane0_hit & ~lane1_hit;
            only1_q <= lane1_hit & ~lane0_hit;
            both_q <= lane0_hit & lane1_hit;
            rebuild_select_q <= rebuild_hit;
            soft_select_q <= soft_hit;
        end

        // write cycle
        wire [63:0] read_data;

        wire [63:0] command_data = ({64{both_q}} & pair_data)
                                 | ({64{only0_q}} & data0_q)
                                 | ({64{only1_q}} & data1_q);

        assign syndrome[g] = ({64{read_select_q}} & read_data)
                           | ({64{forward_select_q}} & forward_q);

        wire [63:0] write_data = syndrome[g] ^ command_data;

        xtp_sram_128x64 u_sram (
            .clk          (clk),
            .read_enable  (read_enable),
            .read_addr    (read_word),
            .read_data    (read_data),
            .write_enable (write_q),
            .write_addr   (word_q),
            .write_data   (write_data)
        );

        wire forward_clk;

        xtp_clock_gate u_forward_gate (
            .clk         (clk),
            .enable      (write_q),
            .test_enable (scan_en),
            .gated_clk   (forward_clk)
        );

        always @(posedge forward_clk) begin
            forward_q <= write_data;
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                written_q <= 1'b0;
                nonzero_q <= 1'b0;
            end else begin
                written_q <= write_q;
                nonzero_q <= write_q & (|write_data);
            end
        end

        assign wr_valid[g] = written_q;
        assign wr_nonzero[g] = nonzero_q;

        assign rebuild_select[g] = rebuild_select_q;
        assign soft_select[g] = soft_select_q;
    end
endgenerate

// rebuild read and slot-0 syndrome
wire [63:0] rebuild_word = ({64{rebuild_select[0]}} & syndrome[0])
                         | ({64{rebuild_select[1]}} & syndrome[1])
                         | ({64{rebuild_select[2]}} & syndrome[2])
                         | ({64{rebuild_select[3]}} & syndrome[3]);

assign soft_syndrome = ({64{soft_select[0]}} & syndrome[0])
                     | ({64{soft_select[1]}} & syndrome[1])
                     | ({64{soft_select[2]}} & syndrome[2])
                     | ({64{soft_select[3]}} & syndrome[3]);

always @(posedge clk) begin
    if (!rst_n) begin
        rd_pending_q <= 1'b0;
        rd_data_valid <= 1'b0;
    end else begin
        rd_pending_q <= rd_valid;
        rd_data_valid <= rd_pending_q;
    end
end

wire rebuild_clk;

xtp_clock_gate u_rebuild_gate (
    .clk         (clk),
    .enable      (rd_pending_q),
    .test_enable (scan_en),
    .gated_clk   (rebuild_clk)
);

always @(posedge rebuild_clk) begin
    rd_data <= rebuild_word;
end

endmodule
