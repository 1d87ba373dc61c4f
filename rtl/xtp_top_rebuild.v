module xtp_top_rebuild (
    input          clk,
    input          port_rst_n,
    input          logic_rst_n,
    input          scan_en,

    input          start_valid,
    input  [1:0]   start_group,
    input  [7:0]   start_words,
    output         start_ready,
    output [1:0]   read_group,
    output         read_done,

    output         slice_rd_valid,
    output [1:0]   slice_rd_group,
    output [6:0]   slice_rd_word,
    input  [1:0]   slice_rd_data_valid,
    input  [255:0] slice_rd_data,

    output         sector_checked,
    output         sector_crc_fail,

    output         rb_valid,
    input          rb_ready,
    output [127:0] rb_data,
    output [1:0]   rb_group,
    output         rb_last,
    output         rb_crc_ok
);

localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

// crc step over 128 bits as a matrix, row i marking the data bits (127:0)
// and state bits (159:128) that feed bit i of the next value
// byte j of the step is bits 8j+7:8j and enters most significant bit first
function [32*160-1:0] crc_matrix;
    input [31:0] polynomial;
    reg   [32*160-1:0] rows;
    reg   [159:0]      feedback;
    integer            i;
    integer            j;
    integer            b;
    begin
        rows = {32*160{1'b0}};
        for (i = 0; i < 32; i = i + 1)
            rows[i*160 + 128 + i] = 1'b1;
        for (j = 0; j < 16; j = j + 1) begin
            for (b = 7; b >= 0; b = b - 1) begin
                feedback = rows[31*160 +: 160];
                feedback[8*j + b] = ~feedback[8*j + b];
                for (i = 31; i > 0; i = i - 1)
                    rows[i*160 +: 160] = rows[(i-1)*160 +: 160] ^ (polynomial[i] ? feedback : 160'd0);
                rows[0 +: 160] = polynomial[0] ? feedback : 160'd0;
            end
        end
        crc_matrix = rows;
    end
endfunction

localparam [32*160-1:0] CRC_MATRIX = crc_matrix(POLYNOMIAL);

// half h of both macros holds one sector: low halves in macro 0, high in 1
reg  [1:0]   checked_q;
reg  [1:0]   crc_ok_q;
reg  [3:0]   sector_group_q;
reg  [3:0]   fill_group_q;

reg          drain_half_q;
reg  [7:0]   drain_word_q;

// syndrome reader
reg          reader_busy_q;
reg          reader_gap_q;
reg  [6:0]   issue_word_q;
reg          fill_half_q;
reg  [1:0]   read_group_q;
reg  [7:0]   words_q;
reg          slice_rd_valid_q;
reg  [6:0]   slice_rd_word_q;
reg          read_done_q;

// a read starts only into a drained half, so once started it never waits for
// the drain and the tracker may take the start as the start of the read
assign start_ready = logic_rst_n & ~reader_busy_q & ~checked_q[fill_half_q];

wire start_take = start_valid & start_ready;
wire issue = reader_busy_q & ~reader_gap_q;
wire drain_next_odd;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        reader_busy_q <= 1'b0;
        reader_gap_q <= 1'b0;
        issue_word_q <= 7'd0;
        fill_half_q <= 1'b0;
        slice_rd_valid_q <= 1'b0;
        read_done_q <= 1'b0;
    end else begin
        reader_gap_q <= issue | (start_take & drain_next_odd);
        slice_rd_valid_q <= issue;
        read_done_q <= issue & (issue_word_q == 7'd127);
        if (issue)
            issue_word_q <= issue_word_q + 7'd1;
        if (start_take) begin
            reader_busy_q <= 1'b1;
        end else if (issue & (issue_word_q == 7'd127)) begin
            reader_busy_q <= 1'b0;
            fill_half_q <= ~fill_half_q;
        end
    end
end

always @(posedge clk) begin
    slice_rd_word_q <= issue_word_q;
    if (start_take) begin
        read_group_q <= start_group;
        if (fill_half_q)
            fill_group_q[3:2] <= start_group;
        else
            fill_group_q[1:0] <= start_group;
    end
end

// words 0 to words_q - 1 have been written since the slot opened
always @(posedge clk) begin
    if (start_take)
        words_q <= start_words;
end

wire issue_written = {1'b0, issue_word_q} < words_q;

// written bits of words in flight, in issue order
reg  [3:0] mask_bits_q;
reg  [1:0] mask_write_q;
reg  [1:0] mask_read_q;

wire       returned = slice_rd_data_valid[0];
wire [1:0] mask_read_next = mask_read_q + {1'b0, returned};

always @(posedge clk) begin
    if (!logic_rst_n) begin
        mask_write_q <= 2'd0;
        mask_read_q <= 2'd0;
    end else begin
        if (issue)
            mask_write_q <= mask_write_q + 2'd1;
        mask_read_q <= mask_read_next;
    end
end

always @(posedge clk) begin
    if (issue)
        mask_bits_q[mask_write_q] <= issue_written;
end

// written bit of the next word to return, the one just issued when none waits
wire next_written = (issue & (mask_write_q == mask_read_next)) ? issue_written : mask_bits_q[mask_read_next];

assign read_group = read_group_q;
assign read_done = read_done_q;
assign slice_rd_valid = slice_rd_valid_q;
assign slice_rd_group = read_group_q;
assign slice_rd_word = slice_rd_word_q;

// returned words, with the high half moved down once the low half is
// written, so the crc and both macros take one register
reg  [127:0] read_low_q;
reg  [127:0] read_high_q;
reg  [6:0]   return_word_q;
reg          return_half_q;
reg  [6:0]   write_word_q;
reg          write_half_q;
reg          write_low_q;
reg          write_high_q;

// the written bit is registered once per slice, and each slice's data takes its
// own copy and its own valid. keep holds the copies apart in synthesis, which
// would otherwise merge them into one register driving 256 gates.
wire [255:0] masked_data;

genvar copy;
generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : data_mask
        reg word_written_q;

        (* keep *)
        always @(posedge clk) begin
            word_written_q <= next_written;
        end

        assign masked_data[64*copy +: 64] = slice_rd_data[64*copy +: 64] & {64{word_written_q}};
    end
endgenerate

wire         read_low_clk;
wire         read_high_clk;

xtp_clock_gate u_read_low_gate (
    .clk         (clk),
    .enable      (returned | write_low_q),
    .test_enable (scan_en),
    .gated_clk   (read_low_clk)
);

xtp_clock_gate u_read_high_gate (
    .clk         (clk),
    .enable      (returned),
    .test_enable (scan_en),
    .gated_clk   (read_high_clk)
);

always @(posedge read_low_clk) begin
    read_low_q[63:0] <= slice_rd_data_valid[0] ? masked_data[63:0] : read_high_q[63:0];
    read_low_q[127:64] <= slice_rd_data_valid[1] ? masked_data[127:64] : read_high_q[127:64];
end

always @(posedge read_high_clk) begin
    read_high_q <= masked_data[255:128];
    write_word_q <= return_word_q;
    write_half_q <= return_half_q;
end

always @(posedge clk) begin
    if (!logic_rst_n) begin
        return_word_q <= 7'd0;
        return_half_q <= 1'b0;
        write_low_q <= 1'b0;
        write_high_q <= 1'b0;
    end else begin
        write_low_q <= returned;
        write_high_q <= write_low_q;
        if (returned) begin
            return_word_q <= return_word_q + 7'd1;
            if (return_word_q == 7'd127)
                return_half_q <= ~return_half_q;
        end
    end
end

// crc, 89 inputs at most per bit, so one stage
wire [31:0]  data_term;
wire [31:0]  state_term;
wire         crc_step = write_low_q | write_high_q;
wire         crc_first = write_low_q & (write_word_q == 7'd0);
wire         crc_last = write_high_q & (write_word_q == 7'd127);

reg  [31:0]  crc_q;
reg          crc_done_q;
reg          crc_half_q;
reg          sector_checked_q;
reg          sector_crc_fail_q;

genvar row;
generate
    for (row = 0; row < 32; row = row + 1) begin : crc_row
        localparam [159:0] TAPS = CRC_MATRIX[row*160 +: 160];
        assign data_term[row] = ^(read_low_q & TAPS[127:0]);
        assign state_term[row] = ^(crc_q & TAPS[159:128]);
    end
endgenerate

always @(posedge clk) begin
    crc_half_q <= write_half_q;
    if (crc_step)
        crc_q <= (crc_first ? 32'd0 : state_term) ^ data_term;
end

wire crc_zero = ~|crc_q;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        crc_done_q <= 1'b0;
        sector_checked_q <= 1'b0;
        sector_crc_fail_q <= 1'b0;
    end else begin
        crc_done_q <= crc_last;
        sector_checked_q <= crc_done_q;
        sector_crc_fail_q <= crc_done_q & ~crc_zero;
    end
end

assign sector_checked = sector_checked_q;
assign sector_crc_fail = sector_crc_fail_q;

// drain reads, paced by the words already held past the macros
reg          issued_q;
reg  [3:0]   issue_tag_q;
reg  [1:0]   fifo_count_q;
reg          fifo_read_q;
reg          fifo_write_q;
reg          out_valid_q;

wire [2:0] words_held = {1'b0, fifo_count_q} + {2'b00, out_valid_q} + {2'b00, issued_q};

// a write of the fill takes the macro in its cycle and the read waits
wire drain_conflict = drain_word_q[0] ? write_high_q : write_low_q;

// a fill writes macro 0 five cycles after each of its reads and macro 1 a cycle
// later, and a running drain reads the two macros in turn. the output path
// holds no spare word to cover a drain read that waits, so the two are kept
// in turn whichever starts first. a fill that starts while the drain's next
// word is odd issues its first read a cycle late. a drain whose even words
// would meet a fill's macro-0 writes holds word 0 for one cycle: a read issued
// one or three cycles before writes four or two cycles on, a read issued five
// cycles before writes in this cycle (the conflict above), and a running fill
// issues its next read three cycles after one issued a cycle before.
reg  [2:0]   issue_history_q;

always @(posedge clk) begin
    if (!logic_rst_n)
        issue_history_q <= 3'd0;
    else
        issue_history_q <= {issue_history_q[1:0], issue};
end

wire fill_even_writes = issue_history_q[0] | issue_history_q[2];
wire drain_hold = (drain_word_q == 8'd0) & fill_even_writes;
wire drain_issue = checked_q[drain_half_q] & (words_held <= 3'd2) & ~drain_conflict & ~drain_hold;

assign drain_next_odd = drain_word_q[0] ^ drain_issue;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        checked_q <= 2'b00;
        drain_half_q <= 1'b0;
        drain_word_q <= 8'd0;
        issued_q <= 1'b0;
    end else begin
        issued_q <= drain_issue;
        if (drain_issue) begin
            drain_word_q <= drain_word_q + 8'd1;
            if (drain_word_q == 8'd255) begin
                checked_q[drain_half_q] <= 1'b0;
                drain_half_q <= ~drain_half_q;
            end
        end
        if (crc_done_q)
            checked_q[crc_half_q] <= 1'b1;
    end
end

always @(posedge clk) begin
    if (crc_done_q) begin
        crc_ok_q[crc_half_q] <= crc_zero;
        if (crc_half_q)
            sector_group_q[3:2] <= fill_group_q[3:2];
        else
            sector_group_q[1:0] <= fill_group_q[1:0];
    end
end

always @(posedge clk) begin
    issue_tag_q <= {crc_ok_q[drain_half_q], drain_word_q == 8'd255, sector_group_q[2*drain_half_q +: 2]};
end

// buffer macros
wire         macro0_read = drain_issue & ~drain_word_q[0];
wire         macro1_read = drain_issue & drain_word_q[0];
wire [7:0]   write_addr = {write_half_q, write_word_q};
wire [7:0]   drain_addr = {drain_half_q, drain_word_q[7:1]};
wire [127:0] macro0_data;
wire [127:0] macro1_data;

xtp_sram_256x128 u_buffer0 (
    .clk          (clk),
    .enable       (write_low_q | macro0_read),
    .write_enable (write_low_q),
    .addr         (write_low_q ? write_addr : drain_addr),
    .write_data   (read_low_q),
    .read_data    (macro0_data)
);

xtp_sram_256x128 u_buffer1 (
    .clk          (clk),
    .enable       (write_high_q | macro1_read),
    .write_enable (write_high_q),
    .addr         (write_high_q ? write_addr : drain_addr),
    .write_data   (read_low_q),
    .read_data    (macro1_data)
);

// read data lasts one cycle because the fill may write that macro in the
// next, so every word read goes to the output register or the skid. the
// macro select is one kept register per 64 bits.
wire [127:0] arrive_data;

generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : arrive_select
        reg issue_macro_q;

        (* keep *)
        always @(posedge clk) begin
            issue_macro_q <= drain_word_q[0];
        end

        assign arrive_data[64*copy +: 64] = issue_macro_q ? macro1_data[64*copy +: 64] : macro0_data[64*copy +: 64];
    end
endgenerate

wire [131:0] arrive_word = {issue_tag_q, arrive_data};

reg  [131:0] fifo0_q;
reg  [131:0] fifo1_q;
reg  [3:0]   out_tag_q;

wire fifo0_clk;
wire fifo1_clk;

xtp_clock_gate u_fifo0_gate (
    .clk         (clk),
    .enable      (issued_q & ~fifo_write_q),
    .test_enable (scan_en),
    .gated_clk   (fifo0_clk)
);

xtp_clock_gate u_fifo1_gate (
    .clk         (clk),
    .enable      (issued_q & fifo_write_q),
    .test_enable (scan_en),
    .gated_clk   (fifo1_clk)
);

always @(posedge fifo0_clk) begin
    fifo0_q <= arrive_word;
end

always @(posedge fifo1_clk) begin
    fifo1_q <= arrive_word;
end

// rb_ready steers only the output register and the skid pointers. it comes
// late in its cycle, so the pointers are worked out for a free and for a held
// output register and it picks one, and the output data see it only through
// their clock gates.
wire fifo_empty = (fifo_count_q == 2'd0);
wire out_free = ~out_valid_q | rb_ready;
wire out_load = out_free & (issued_q | ~fifo_empty);
wire fifo_push = issued_q & ~(out_free & fifo_empty);

wire [1:0] count_free = fifo_count_q + {1'b0, issued_q & ~fifo_empty} - {1'b0, ~fifo_empty};
wire [1:0] count_held = fifo_count_q + {1'b0, issued_q};
wire [1:0] fifo_count_next = out_free ? count_free : count_held;
wire       fifo_read_next = fifo_read_q ^ (out_free & ~fifo_empty);

always @(posedge clk) begin
    if (!logic_rst_n) begin
        fifo_count_q <= 2'd0;
        fifo_read_q <= 1'b0;
        fifo_write_q <= 1'b0;
    end else begin
        fifo_count_q <= fifo_count_next;
        fifo_read_q <= fifo_read_next;
        if (fifo_push)
            fifo_write_q <= ~fifo_write_q;
    end
end

// output data, with the skid's read pointer and empty flag again as one kept
// register pair per 64 bits
generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : out_select
        reg        read_select_q;
        reg        empty_select_q;
        reg [63:0] data_q;

        (* keep *)
        always @(posedge clk) begin
            if (!logic_rst_n) begin
                read_select_q <= 1'b0;
                empty_select_q <= 1'b1;
            end else begin
                read_select_q <= fifo_read_next;
                empty_select_q <= fifo_count_next == 2'd0;
            end
        end

        wire [63:0] head_data = read_select_q ? fifo1_q[64*copy +: 64] : fifo0_q[64*copy +: 64];
        wire        data_clk;

        xtp_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (out_free & (issued_q | ~empty_select_q)),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always @(posedge data_clk) begin
            data_q <= empty_select_q ? arrive_data[64*copy +: 64] : head_data;
        end

        assign rb_data[64*copy +: 64] = data_q;
    end
endgenerate

wire [3:0] head_tag = fifo_read_q ? fifo1_q[131:128] : fifo0_q[131:128];

always @(posedge clk) begin
    if (!port_rst_n) begin
        out_valid_q <= 1'b0;
        out_tag_q <= 4'd0;
    end else if (out_free) begin
        out_valid_q <= issued_q | ~fifo_empty;
        if (out_load)
            out_tag_q <= fifo_empty ? issue_tag_q : head_tag;
    end
end

assign rb_valid = out_valid_q;
assign rb_group = out_tag_q[1:0];
assign rb_last = out_tag_q[2];
assign rb_crc_ok = out_tag_q[3];

endmodule
