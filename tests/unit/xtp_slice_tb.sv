`timescale 1ns/1ps

module xtp_slice_tb;

parameter RANDOM_CYCLES = 4000;

real period_ns;
reg  clk = 1'b0;

initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
end

reg          rst_n;
reg          cmd0_valid;
reg  [1:0]   cmd0_group;
reg  [6:0]   cmd0_word;
reg          cmd0_fresh;
reg  [63:0]  cmd0_data;
reg          cmd1_valid;
reg  [1:0]   cmd1_group;
reg  [6:0]   cmd1_word;
reg          cmd1_fresh;
reg  [63:0]  cmd1_data;
reg          rd_valid;
reg  [1:0]   rd_group;
reg  [6:0]   rd_word;
reg          soft_valid;
reg          soft_extrinsic;
reg          soft_slot;
reg          soft_refuse;
reg          soft_syn_zero;
reg  [1:0]   soft_group;
reg  [6:0]   soft_beat;
reg  [255:0] soft_llr;

wire [9:0]   scan_out;
wire [3:0]   wr_valid;
wire [3:0]   wr_nonzero;
wire         rd_data_valid;
wire [63:0]  rd_data;
wire         soft_ready;
wire         ext_valid;
wire [255:0] ext_data;
wire [6:0]   soft_lanes;

xtp_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .cmd0_valid     (cmd0_valid),
    .cmd0_group     (cmd0_group),
    .cmd0_word      (cmd0_word),
    .cmd0_fresh     (cmd0_fresh),
    .cmd0_data      (cmd0_data),
    .cmd1_valid     (cmd1_valid),
    .cmd1_group     (cmd1_group),
    .cmd1_word      (cmd1_word),
    .cmd1_fresh     (cmd1_fresh),
    .cmd1_data      (cmd1_data),
    .wr_valid       (wr_valid),
    .wr_nonzero     (wr_nonzero),
    .rd_valid       (rd_valid),
    .rd_group       (rd_group),
    .rd_word        (rd_word),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .soft_valid     (soft_valid),
    .soft_extrinsic (soft_extrinsic),
    .soft_slot      (soft_slot),
    .soft_refuse    (soft_refuse),
    .soft_syn_zero  (soft_syn_zero),
    .soft_group     (soft_group),
    .soft_beat      (soft_beat),
    .soft_llr       (soft_llr),
    .soft_ready     (soft_ready),
    .ext_valid      (ext_valid),
    .ext_data       (ext_data),
    .soft_lanes     (soft_lanes)
);

// reference state
reg [63:0] syndrome_model [0:511];
reg        syndrome_known [0:511];
reg        parity_model [0:8191];
reg [2:0]  min1_model [0:8191];
reg [2:0]  min2_model [0:8191];
reg        index_model [0:8191];
reg        state_known [0:127];

// expected outputs, by cycle modulo 16
reg [3:0]   expect_written [0:15];
reg [3:0]   expect_nonzero [0:15];
reg         expect_rd [0:15];
reg         expect_rd_known [0:15];
reg [63:0]  expect_rd_data [0:15];
reg         expect_ext [0:15];
reg         expect_ext_known [0:15];
reg [255:0] expect_ext_data [0:15];

integer cycle;
integer errors;
integer lanes;
integer update_cycles;
integer reset_edges;
integer seed;
integer last_update;
integer ready_from;
integer first_accept;
integer last_accept;
integer i;
integer k;

task fail(input [8*64-1:0] what);
    begin
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %0s", cycle, what);
    end
endtask

function [255:0] random_wide;
    input dummy;
    integer n;
    begin
        for (n = 0; n < 8; n = n + 1)
            random_wide[32*n +: 32] = $urandom;
    end
endfunction

function [63:0] random_word;
    input dummy;
    begin
        random_word = {$urandom, $urandom};
    end
endfunction

// pins, with every field beside a low valid at random
task idle;
    begin
        cmd0_valid = 1'b0;
        cmd0_group = $urandom;
        cmd0_word = $urandom;
        cmd0_fresh = $urandom;
        cmd0_data = random_word(0);
        cmd1_valid = 1'b0;
        cmd1_group = $urandom;
        cmd1_word = $urandom;
        cmd1_fresh = $urandom;
        cmd1_data = random_word(0);
        rd_valid = 1'b0;
        rd_group = $urandom;
        rd_word = $urandom;
        soft_valid = 1'b0;
        soft_extrinsic = $urandom;
        soft_slot = $urandom;
        soft_refuse = $urandom;
        soft_syn_zero = $urandom;
        soft_group = $urandom;
        soft_beat = $urandom;
        soft_llr = random_wide(0);
    end
endtask

task set_cmd0(input [1:0] group, input [6:0] word, input fresh, input [63:0] data);
    begin
        cmd0_valid = 1'b1;
        cmd0_group = group;
        cmd0_word = word;
        cmd0_fresh = fresh;
        cmd0_data = data;
    end
endtask

task set_cmd1(input [1:0] group, input [6:0] word, input fresh, input [63:0] data);
    begin
        cmd1_valid = 1'b1;
        cmd1_group = group;
        cmd1_word = word;
        cmd1_fresh = fresh;
        cmd1_data = data;
    end
endtask

task set_rd(input [1:0] group, input [6:0] word);
    begin
        rd_valid = 1'b1;
        rd_group = group;
        rd_word = word;
    end
endtask

task set_update(input slot, input [1:0] group, input [6:0] beat, input syn_zero, input [255:0] llr);
    begin
        soft_valid = 1'b1;
        soft_extrinsic = 1'b0;
        soft_slot = slot;
        soft_refuse = 1'b0;
        soft_syn_zero = syn_zero;
        soft_group = group;
        soft_beat = beat;
        soft_llr = llr;
    end
endtask

task set_extrinsic(input slot, input [6:0] beat, input refuse, input [255:0] llr);
    begin
        soft_valid = 1'b1;
        soft_extrinsic = 1'b1;
        soft_slot = slot;
        soft_refuse = refuse;
        soft_syn_zero = 1'b0;
        soft_group = 2'd0;
        soft_beat = beat;
        soft_llr = llr;
    end
endtask

// reference update of the pins driven in this cycle
task write_model(input [1:0] group, input [6:0] word, input fresh, input [63:0] data);
    reg [63:0] value;
    integer slot;
    integer address;
    begin
        address = group * 128 + word;
        slot = (cycle + 3) % 16;
        if (!fresh && !syndrome_known[address])
            fail("bench: read-modify-write of an unknown word");
        value = fresh ? data : syndrome_model[address] ^ data;
        syndrome_model[address] = value;
        syndrome_known[address] = 1'b1;
        expect_written[slot][group] = 1'b1;
        expect_nonzero[slot][group] = value != 64'd0;
    end
endtask

task commit_pins;
    integer address;
    integer position;
    integer base;
    integer slot;
    reg [3:0] llr;
    reg syndrome_bit;
    reg [255:0] result;
    begin
        if (cmd0_valid && cmd1_valid && cmd0_group == cmd1_group) begin
            if (cmd0_word != cmd1_word || cmd0_fresh != cmd1_fresh)
                fail("bench: pair with two words");
            write_model(cmd0_group, cmd0_word, cmd0_fresh, cmd0_data ^ cmd1_data);
        end else begin
            if (cmd0_valid)
                write_model(cmd0_group, cmd0_word, cmd0_fresh, cmd0_data);
            if (cmd1_valid)
                write_model(cmd1_group, cmd1_word, cmd1_fresh, cmd1_data);
        end

        if (rd_valid) begin
            address = rd_group * 128 + rd_word;
            slot = (cycle + 3) % 16;
            expect_rd[slot] = 1'b1;
            expect_rd_known[slot] = syndrome_known[address];
            expect_rd_data[slot] = syndrome_model[address];
        end

        if (soft_valid) begin
            if (soft_ready !== 1'b1)
                fail("bench: soft command while not ready");
            if (first_accept < 0)
                first_accept = cycle;
            last_accept = cycle;
            base = soft_beat * 64;
            if (!soft_extrinsic) begin
                last_update = cycle;
                if (!soft_slot) begin
                    address = soft_group * 128 + soft_beat;
                    state_known[soft_beat] = soft_syn_zero | syndrome_known[address];
                    for (position = 0; position < 64; position = position + 1) begin
                        llr = soft_llr[4*position +: 4];
                        syndrome_bit = soft_syn_zero ? 1'b0 : syndrome_model[address][position];
                        parity_model[base + position] = syndrome_bit ^ llr[3];
                        min1_model[base + position] = llr[2:0];
                        min2_model[base + position] = 3'd7;
                        index_model[base + position] = 1'b0;
                    end
                end else begin
                    for (position = 0; position < 64; position = position + 1) begin
                        llr = soft_llr[4*position +: 4];
                        parity_model[base + position] = parity_model[base + position] ^ llr[3];
                        if (llr[2:0] < min1_model[base + position]) begin
                            min2_model[base + position] = min1_model[base + position];
                            min1_model[base + position] = llr[2:0];
                            index_model[base + position] = 1'b1;
                        end else if (llr[2:0] < min2_model[base + position]) begin
                            min2_model[base + position] = llr[2:0];
                        end
                    end
                end
            end else begin
                slot = (cycle + 4) % 16;
                for (position = 0; position < 64; position = position + 1) begin
                    llr = soft_llr[4*position +: 4];
                    result[4*position + 3] = parity_model[base + position] ^ llr[3];
                    result[4*position +: 3] = index_model[base + position] == soft_slot ? min2_model[base + position] : min1_model[base + position];
                end
                expect_ext[slot] = 1'b1;
                expect_ext_known[slot] = soft_refuse | state_known[soft_beat];
                expect_ext_data[slot] = soft_refuse ? 256'd0 : result;
            end
        end
    end
endtask

// a slice in reset takes no command
task commit;
    begin
        if (rst_n === 1'b1)
            commit_pins;
    end
endtask

// output check of the current cycle
task check;
    integer slot;
    integer n;
    reg ready;
    begin
        slot = cycle % 16;
        if (reset_edges == 1) begin
            // a write or beat in flight may still show at the edge at which the
            // reset takes effect, and everything in flight is then dropped
            if ((wr_valid & ~expect_written[slot]) !== 4'd0 || (wr_nonzero & ~wr_valid) !== 4'd0
                || (wr_nonzero & ~expect_nonzero[slot]) !== 4'd0)
                fail("write flags at the first edge of a reset");
            if (rd_data_valid !== 1'b0 && !(rd_data_valid === 1'b1 && expect_rd[slot]))
                fail("rd_data_valid at the first edge of a reset");
            if (ext_valid !== 1'b0 && !(ext_valid === 1'b1 && expect_ext[slot]))
                fail("ext_valid at the first edge of a reset");
            if (soft_ready !== 1'b0 && soft_ready !== 1'b1)
                fail("soft_ready unknown at the first edge of a reset");
            for (n = 0; n < 16; n = n + 1) begin
                expect_written[n] = 4'd0;
                expect_nonzero[n] = 4'd0;
                expect_rd[n] = 1'b0;
                expect_ext[n] = 1'b0;
            end
        end else begin
            if (wr_valid !== expect_written[slot])
                fail(reset_edges > 1 ? "wr_valid in reset" : "wr_valid");
            if (wr_nonzero !== expect_nonzero[slot])
                fail(reset_edges > 1 ? "wr_nonzero in reset" : "wr_nonzero");
            if (rd_data_valid !== expect_rd[slot])
                fail(reset_edges > 1 ? "rd_data_valid in reset" : "rd_data_valid");
            if (expect_rd[slot] && expect_rd_known[slot] && rd_data !== expect_rd_data[slot])
                fail("rd_data");
            if (ext_valid !== expect_ext[slot])
                fail(reset_edges > 1 ? "ext_valid in reset" : "ext_valid");
            if (expect_ext[slot] && expect_ext_known[slot] && ext_data !== expect_ext_data[slot])
                fail("ext_data");
            ready = cycle >= ready_from && cycle - last_update >= update_cycles;
            if (soft_ready !== ready)
                fail(reset_edges > 1 ? "soft_ready in reset" : "soft_ready");
        end
        if (scan_out !== 10'd0 || soft_lanes !== lanes)
            fail("constant outputs");
        expect_written[slot] = 4'd0;
        expect_nonzero[slot] = 4'd0;
        expect_rd[slot] = 1'b0;
        expect_ext[slot] = 1'b0;
    end
endtask

task step;
    begin
        commit;
        @(negedge clk);
        cycle = cycle + 1;
        reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
        check;
        idle;
    end
endtask

task wait_ready;
    begin
        while (soft_ready !== 1'b1)
            step;
    end
endtask

task drain;
    begin
        for (k = 0; k < 6; k = k + 1)
            step;
    end
endtask

// stored update LLRs per slot, for extrinsic passes that repeat them
reg [255:0] slot_llr [0:255];

task update_pass(input slot, input [1:0] group, input zero_pattern);
    integer beat;
    begin
        wait_ready;
        first_accept = -1;
        for (beat = 0; beat < 128; beat = beat + 1) begin
            wait_ready;
            slot_llr[slot * 128 + beat] = random_wide(0);
            set_update(slot, group, beat, zero_pattern & (beat % 5 == 3), slot_llr[slot * 128 + beat]);
            step;
        end
        if (last_accept - first_accept + 1 != 127 * update_cycles + 1)
            fail("update pass length");
    end
endtask

task extrinsic_pass(input slot, input refuse_some);
    integer beat;
    begin
        first_accept = -1;
        for (beat = 0; beat < 128; beat = beat + 1) begin
            if (beat > 0 && soft_ready !== 1'b1)
                fail("extrinsic pass stalled");
            wait_ready;
            set_extrinsic(slot, (beat * 37) % 128, refuse_some & (beat % 7 == 2), slot_llr[slot * 128 + (beat * 37) % 128]);
            step;
        end
        if (last_accept - first_accept + 1 != 128)
            fail("extrinsic pass length");
    end
endtask

// random traffic within the top's guarantees
integer last_command [0:3];
integer last_slot0 [0:3];

task random_cycle;
    reg [1:0] group0;
    reg [1:0] group1;
    reg [6:0] word0;
    reg [6:0] word1;
    reg [1:0] group;
    reg [6:0] beat;
    reg use0;
    reg use1;
    integer choice;
    begin
        use0 = ($urandom % 4) != 0;
        use1 = ($urandom % 4) != 0;
        group0 = $urandom % 4;
        group1 = $urandom % 4;
        word0 = $urandom % 4;
        word1 = ($urandom % 3 == 0) ? word0 : $urandom % 4;
        if (cycle - last_slot0[group0] < 4)
            use0 = 1'b0;
        if (cycle - last_slot0[group1] < 4)
            use1 = 1'b0;
        if (use0 && use1 && group0 == group1)
            word1 = word0;
        if (use0) begin
            set_cmd0(group0, word0, !syndrome_known[group0 * 128 + word0] || ($urandom % 16 == 0), random_word(0));
            last_command[group0] = cycle;
        end
        if (use1) begin
            if (use0 && group0 == group1)
                set_cmd1(group1, word1, cmd0_fresh, random_word(0));
            else
                set_cmd1(group1, word1, !syndrome_known[group1 * 128 + word1] || ($urandom % 16 == 0), random_word(0));
            last_command[group1] = cycle;
        end

        group = $urandom % 4;
        if ($urandom % 3 == 0 && !(use0 && group == group0) && !(use1 && group == group1))
            set_rd(group, $urandom % 4);

        if (soft_ready === 1'b1 && $urandom % 3 == 0) begin
            choice = $urandom % 4;
            beat = $urandom % 8;
            group = $urandom % 4;
            if (choice == 0 && cycle - last_command[group] >= 4 && !(rd_valid && rd_group == group)) begin
                set_update(1'b0, group, beat, $urandom % 4 == 0 || !syndrome_known[group * 128 + beat], random_wide(0));
                last_slot0[group] = cycle;
            end else if (choice == 1 && state_known[beat]) begin
                set_update(1'b1, 2'd0, beat, 1'b0, random_wide(0));
            end else if (choice >= 2) begin
                set_extrinsic($urandom % 2, beat, $urandom % 5 == 0, random_wide(0));
            end
        end
        step;
    end
endtask

// reset in mid-traffic: writes of two groups land on the edge at which the
// reset takes effect, soft beats are in flight, and commands keep arriving
// while it is held. the macros keep their words, but every word counts as
// unknown afterwards, since a write in flight may or may not have landed.
task reset_in_traffic(input [1:0] group_a, input [1:0] group_b, input [1:0] group_c, input integer length);
    integer n;
    begin
        drain;
        wait_ready;
        set_extrinsic(1'b0, 7'd3, 1'b0, random_wide(0));
        step;
        wait_ready;
        set_update(1'b0, group_c, 7'd5, 1'b1, random_wide(0));
        last_slot0[group_c] = cycle;
        step;
        for (n = 0; n < 3; n = n + 1) begin
            set_cmd0(group_a, 7'd20 + n, 1'b1, random_word(0) | 64'd1);
            set_cmd1(group_b, 7'd40 + n, 1'b1, random_word(0) | 64'd1);
            last_command[group_a] = cycle;
            last_command[group_b] = cycle;
            if (soft_ready === 1'b1)
                set_extrinsic(1'b1, 7'd9 + n, n == 2, random_wide(0));
            step;
        end

        rst_n = 1'b0;
        ready_from = 1000000;
        for (n = 0; n < length; n = n + 1) begin
            set_cmd0($urandom, $urandom, $urandom, random_word(0));
            set_cmd1(cmd0_group + 2'd1, $urandom, $urandom, random_word(0));
            set_rd(cmd0_group + 2'd2, $urandom);
            step;
        end
        rst_n = 1'b1;
        for (n = 0; n < 512; n = n + 1)
            syndrome_known[n] = 1'b0;
        for (n = 0; n < 128; n = n + 1)
            state_known[n] = 1'b0;
        last_update = -100;
        ready_from = cycle + 1;
        step;

        // first commands after the reset
        wait_ready;
        set_extrinsic(1'b0, 7'd3, 1'b1, random_wide(0));
        set_cmd0(group_a, 7'd20, 1'b1, random_word(0) | 64'd1);
        set_rd(group_b, 7'd40);
        last_command[group_a] = cycle;
        step;
        set_cmd0(group_a, 7'd20, 1'b0, random_word(0));
        set_cmd1(group_a, 7'd20, 1'b0, random_word(0));
        step;
        set_rd(group_a, 7'd20);
        drain;
    end
endtask

reg [63:0] value_a;
reg [63:0] value_b;

initial begin
    #(100000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
end

initial begin
    if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    errors = 0;
    cycle = 0;
    reset_edges = 0;
    lanes = 64;
    update_cycles = 2;
    last_update = -100;
    ready_from = 1000000;
    first_accept = -1;
    last_accept = -1;
    for (i = 0; i < 512; i = i + 1)
        syndrome_known[i] = 1'b0;
    for (i = 0; i < 128; i = i + 1)
        state_known[i] = 1'b0;
    for (i = 0; i < 16; i = i + 1) begin
        expect_written[i] = 4'd0;
        expect_nonzero[i] = 4'd0;
        expect_rd[i] = 1'b0;
        expect_ext[i] = 1'b0;
    end
    for (i = 0; i < 4; i = i + 1) begin
        last_command[i] = -100;
        last_slot0[i] = -100;
    end
    idle;

    // reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ready_from = 1;
    lanes = soft_lanes;
    if (lanes != 64 && lanes != 32) begin
        fail("soft_lanes is neither 64 nor 32");
        lanes = 64;
    end
    update_cycles = 128 / lanes;
    step;
    step;
    step;

    // consecutive hits on one word, a pair among them, then a rebuild read
    set_cmd0(2'd0, 7'd5, 1'b1, 64'h0123_4567_89ab_cdef);
    step;
    set_cmd0(2'd0, 7'd5, 1'b0, 64'h1111_0000_0000_0001);
    step;
    set_cmd0(2'd0, 7'd5, 1'b0, 64'h0000_2222_0000_0010);
    set_cmd1(2'd0, 7'd5, 1'b0, 64'h0000_0000_3333_0100);
    step;
    set_cmd1(2'd0, 7'd5, 1'b0, 64'h8000_0000_0000_0000);
    step;
    set_rd(2'd0, 7'd5);
    step;
    step;
    set_rd(2'd0, 7'd5);
    drain;

    // two macros written on one edge, then a read of one of them (both lane orders)
    set_cmd0(2'd0, 7'd0, 1'b1, 64'hAAAA_0000_0000_0001);
    set_cmd1(2'd1, 7'd127, 1'b1, 64'hBBBB_0000_0000_0002);
    step;
    set_cmd1(2'd0, 7'd0, 1'b0, 64'h0000_CCCC_0000_0004);
    set_rd(2'd1, 7'd127);
    step;
    set_cmd0(2'd1, 7'd127, 1'b0, 64'h0000_DDDD_0000_0008);
    step;
    set_rd(2'd0, 7'd0);
    step;
    set_rd(2'd1, 7'd127);
    drain;
    set_cmd1(2'd2, 7'd0, 1'b1, 64'hAAAA_0000_0000_0010);
    set_cmd0(2'd3, 7'd127, 1'b1, 64'hBBBB_0000_0000_0020);
    step;
    set_cmd0(2'd2, 7'd0, 1'b0, 64'h0000_CCCC_0000_0040);
    set_cmd1(2'd3, 7'd127, 1'b0, 64'h0000_EEEE_0000_0080);
    step;
    set_rd(2'd2, 7'd0);
    step;
    set_rd(2'd3, 7'd127);
    drain;

    // paired commands, fresh, and a word cleared to zero
    set_cmd0(2'd1, 7'd9, 1'b1, 64'h5555_5555_5555_5555);
    set_cmd1(2'd1, 7'd9, 1'b1, 64'h0F0F_0F0F_0F0F_0F0F);
    step;
    set_cmd0(2'd1, 7'd9, 1'b0, 64'h0000_0000_FFFF_FFFF);
    set_cmd1(2'd1, 7'd9, 1'b0, 64'hFFFF_FFFF_0000_0000);
    step;
    step;
    set_cmd0(2'd1, 7'd9, 1'b1, 64'h1234);
    step;
    step;
    step;
    set_cmd1(2'd1, 7'd9, 1'b0, 64'h1234);
    step;
    set_rd(2'd1, 7'd9);
    drain;

    // syndrome of group 2 and group 3 for the soft passes
    for (i = 0; i < 128; i = i + 1) begin
        set_cmd0(2'd2, i, 1'b1, random_word(0));
        set_cmd1(2'd3, i, 1'b1, random_word(0));
        step;
    end
    for (i = 0; i < 128; i = i + 1) begin
        set_rd(2'd2, i);
        step;
    end
    drain;

    // slot-0 and slot-1 passes, then extrinsic passes of both slots back to back
    update_pass(1'b0, 2'd2, 1'b1);
    update_pass(1'b1, 2'd0, 1'b0);
    wait_ready;
    extrinsic_pass(1'b0, 1'b0);
    extrinsic_pass(1'b1, 1'b1);
    update_pass(1'b0, 2'd3, 1'b0);
    extrinsic_pass(1'b0, 1'b1);
    update_pass(1'b1, 2'd0, 1'b0);
    extrinsic_pass(1'b1, 1'b0);
    drain;

    // an extrinsic beat as soon as its state is written
    for (i = 0; i < 8; i = i + 1) begin
        wait_ready;
        set_update(1'b1, 2'd0, i, 1'b0, random_wide(0));
        step;
        wait_ready;
        set_extrinsic(i % 2, i, 1'b0, random_wide(0));
        step;
    end
    drain;

    // random traffic, with resets in mid-traffic
    for (i = 0; i < RANDOM_CYCLES; i = i + 1) begin
        random_cycle;
        if (i == RANDOM_CYCLES / 4)
            reset_in_traffic(2'd0, 2'd1, 2'd2, 2);
        if (i == RANDOM_CYCLES / 2)
            reset_in_traffic(2'd2, 2'd3, 2'd0, 6);
        if (i == 3 * RANDOM_CYCLES / 4)
            reset_in_traffic(2'd3, 2'd0, 2'd1, 20);
    end
    drain;

    $display("lanes %0d, cycles %0d, errors %0d", lanes, cycle, errors);
    if (errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL %0d errors", errors);
    $finish;
end

endmodule
