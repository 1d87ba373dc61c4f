module xtp_top_tracker (
    input          clk,
    input          logic_rst_n,
    input          scan_en,

    // beats taken at the ports in the last edge
    input          arrival0_valid,
    input  [1:0]   arrival0_group,
    input  [3:0]   arrival0_member,
    input  [6:0]   arrival0_beat,
    input          arrival0_fail,
    output         arrival0_write,
    output         arrival0_drop,
    output         arrival0_recovered,
    input          arrival1_valid,
    input  [1:0]   arrival1_group,
    input  [3:0]   arrival1_member,
    input  [6:0]   arrival1_beat,
    input          arrival1_fail,
    output         arrival1_write,
    output         arrival1_drop,
    output         arrival1_recovered,
    output [3:0]   kill_group,

    // pairing
    input          head0_valid,
    input  [1:0]   head0_group,
    input  [6:0]   head0_beat,
    output         head0_pop,
    output         head0_fresh,
    input          head1_valid,
    input  [1:0]   head1_group,
    input  [6:0]   head1_beat,
    output         head1_pop,
    output         head1_fresh,
    input  [3:0]   pending0_write,
    input  [3:0]   pending1_write,

    // command registers of the ports
    input          command0_valid,
    input          command0_write,
    input          command0_drop,
    input          command0_recovered,
    input  [1:0]   command0_group,
    input  [6:0]   command0_word,
    input  [3:0]   command0_member,
    input          command1_valid,
    input          command1_write,
    input          command1_drop,
    input          command1_recovered,
    input  [1:0]   command1_group,
    input  [6:0]   command1_word,
    input  [3:0]   command1_member,
    input  [15:0]  slice_nonzero,

    // rebuild unit
    output         start_valid,
    output [1:0]   start_group,
    output [127:0] start_written,
    input          start_ready,
    input          read_done,
    input  [1:0]   read_group,

    // soft exchange
    output reg     owner_valid,
    output reg [1:0] owner_group,
    input  [6:0]   soft_next_beat,
    output         soft_syn_zero,

    // register block
    input  [3:0]   close_group,
    input  [35:0]  member_masks,
    output [7:0]   group_state,
    output [3:0]   group_owns_soft,
    output [35:0]  group_received,
    output [35:0]  group_failed,
    output reg     event_clean,
    output reg     event_inconsistent,
    output reg     event_lost,
    output         event_duplicate,
    output reg [1:0] event_hard_drop
);

localparam [1:0] FREE = 2'd0;
localparam [1:0] OPEN = 2'd1;
localparam [1:0] SOFT = 2'd2;
localparam [1:0] REBUILD = 2'd3;

function [2:0] pick_after;
    input [3:0] request;
    input [1:0] last;
    reg   [3:0] rotated;
    reg   [1:0] offset;
    begin
        case (last)
            2'd0: rotated = {request[0], request[3:1]};
            2'd1: rotated = {request[1:0], request[3:2]};
            2'd2: rotated = {request[2:0], request[3]};
            default: rotated = request;
        endcase
        casez (rotated)
            4'b???1: offset = 2'd0;
            4'b??10: offset = 2'd1;
            4'b?100: offset = 2'd2;
            default: offset = 2'd3;
        endcase
        pick_after = {|request, last + 2'd1 + offset};
    end
endfunction

// slot registers, flat views
wire [7:0]  slot_state;
wire [35:0] slot_mask;
wire [35:0] slot_received;
wire [35:0] slot_failed;
wire [35:0] slot_recovering;
wire [3:0]  slot_started;
wire [3:0]  slot_free;

// close, held off while a rebuild read runs
wire [3:0] close_now;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : close_slot
        wire [1:0] state = slot_state[2*g +: 2];
        assign slot_free[g] = state == FREE;
        assign close_now[g] = close_group[g] & (state != FREE) & ~((state == REBUILD) & slot_started[g]);
    end
endgenerate

assign kill_group = close_now;

// stream sequence
reg       in_sector0_q;
reg [6:0] expect0_q;
reg [1:0] sector0_group_q;
reg [3:0] sector0_member_q;
reg       sector0_write_q;
reg       sector0_drop_q;
reg       sector0_recover_q;
reg       in_sector1_q;
reg [6:0] expect1_q;
reg [1:0] sector1_group_q;
reg [3:0] sector1_member_q;
reg       sector1_write_q;
reg       sector1_drop_q;
reg       sector1_recover_q;

wire continue0 = in_sector0_q & (arrival0_beat == expect0_q) & (arrival0_group == sector0_group_q)
               & (arrival0_member == sector0_member_q);
wire continue1 = in_sector1_q & (arrival1_beat == expect1_q) & (arrival1_group == sector1_group_q)
               & (arrival1_member == sector1_member_q);
wire start0 = ~in_sector0_q & (arrival0_beat == 7'd0);
wire start1 = ~in_sector1_q & (arrival1_beat == 7'd0);
wire new0 = arrival0_valid & start0;
wire new1 = arrival1_valid & start1;

// only a beat that starts a sector changes a slot
wire [3:0] new0_onehot = {4{new0}} & (4'b0001 << arrival0_group);
wire [3:0] new1_onehot = {4{new1}} & (4'b0001 << arrival1_group);
wire [3:0] new_touch = new0_onehot | new1_onehot;

// slot lookups for beat 0
wire [1:0]  look0_state = slot_state[2*arrival0_group +: 2];
wire        look0_free = look0_state == FREE;
wire [8:0]  look0_mask = look0_free ? member_masks[9*arrival0_group +: 9] : slot_mask[9*arrival0_group +: 9];
wire [15:0] look0_mask_wide = {7'd0, look0_mask};
wire [15:0] look0_received_wide = {7'd0, slot_received[9*arrival0_group +: 9]};
wire [15:0] look0_failed_wide = {7'd0, slot_failed[9*arrival0_group +: 9]};
wire [15:0] look0_recovering_wide = {7'd0, slot_recovering[9*arrival0_group +: 9]};
wire        member0_in_mask = look0_mask_wide[arrival0_member];
wire        member0_received = ~look0_free & look0_received_wide[arrival0_member];
wire        member0_failed = ~look0_free & look0_failed_wide[arrival0_member];
wire        member0_recovering = ~look0_free & look0_recovering_wide[arrival0_member];
wire        slot0_reading = (look0_state == REBUILD) & slot_started[arrival0_group];

wire [1:0]  look1_state = slot_state[2*arrival1_group +: 2];
wire        look1_free = look1_state == FREE;
wire [8:0]  look1_mask = look1_free ? member_masks[9*arrival1_group +: 9] : slot_mask[9*arrival1_group +: 9];
wire [15:0] look1_mask_wide = {7'd0, look1_mask};
wire [15:0] look1_received_wide = {7'd0, slot_received[9*arrival1_group +: 9]};
wire [15:0] look1_failed_wide = {7'd0, slot_failed[9*arrival1_group +: 9]};
wire [15:0] look1_recovering_wide = {7'd0, slot_recovering[9*arrival1_group +: 9]};
wire        slot1_reading = (look1_state == REBUILD) & slot_started[arrival1_group];

// decision, stream 0 first
wire open_take0 = member0_in_mask & ~slot0_reading & ~member0_received & ~member0_failed;
wire take0 = open_take0 & ~arrival0_fail;
wire declare0 = open_take0 & arrival0_fail;
wire recover0 = member0_in_mask & ~slot0_reading & ~arrival0_fail & member0_failed & ~member0_recovering;
wire write0 = take0 | recover0;
wire drop0 = ~(write0 | declare0);
wire duplicate0 = member0_in_mask & (slot0_reading ? member0_received : drop0);

// stream 1 sees the decision of stream 0 on the same member
wire same_member = new0 & (arrival1_group == arrival0_group) & (arrival1_member == arrival0_member);
wire member1_in_mask = look1_mask_wide[arrival1_member];
wire member1_received = (~look1_free & look1_received_wide[arrival1_member]) | (same_member & take0);
wire member1_failed = (~look1_free & look1_failed_wide[arrival1_member]) | (same_member & declare0);
wire member1_recovering = (~look1_free & look1_recovering_wide[arrival1_member]) | (same_member & recover0);

wire open_take1 = member1_in_mask & ~slot1_reading & ~member1_received & ~member1_failed;
wire take1 = open_take1 & ~arrival1_fail;
wire declare1 = open_take1 & arrival1_fail;
wire recover1 = member1_in_mask & ~slot1_reading & ~arrival1_fail & member1_failed & ~member1_recovering;
wire write1 = take1 | recover1;
wire drop1 = ~(write1 | declare1);
wire duplicate1 = member1_in_mask & (slot1_reading ? member1_received : drop1);

// kind of the arriving beat
wire kill_arrival0 = close_now[arrival0_group];
wire kill_arrival1 = close_now[arrival1_group];
wire last0 = arrival0_beat == 7'd127;
wire last1 = arrival1_beat == 7'd127;

assign arrival0_write = ~kill_arrival0 & ((continue0 & sector0_write_q) | (start0 & write0));
assign arrival0_drop = kill_arrival0 | ~(continue0 | start0) | (continue0 & sector0_drop_q) | (start0 & drop0);
assign arrival0_recovered = ~kill_arrival0 & continue0 & sector0_recover_q & last0;
assign arrival1_write = ~kill_arrival1 & ((continue1 & sector1_write_q) | (start1 & write1));
assign arrival1_drop = kill_arrival1 | ~(continue1 | start1) | (continue1 & sector1_drop_q) | (start1 & drop1);
assign arrival1_recovered = ~kill_arrival1 & continue1 & sector1_recover_q & last1;

// sector registers
always @(posedge clk) begin
    if (!logic_rst_n) begin
        in_sector0_q <= 1'b0;
        expect0_q <= 7'd0;
    end else if (new0) begin
        in_sector0_q <= 1'b1;
        expect0_q <= 7'd1;
    end else if (arrival0_valid & continue0) begin
        in_sector0_q <= ~last0;
        expect0_q <= expect0_q + 7'd1;
    end
end

always @(posedge clk) begin
    if (!logic_rst_n) begin
        in_sector1_q <= 1'b0;
        expect1_q <= 7'd0;
    end else if (new1) begin
        in_sector1_q <= 1'b1;
        expect1_q <= 7'd1;
    end else if (arrival1_valid & continue1) begin
        in_sector1_q <= ~last1;
        expect1_q <= expect1_q + 7'd1;
    end
end

always @(posedge clk) begin
    if (new0) begin
        sector0_group_q <= arrival0_group;
        sector0_member_q <= arrival0_member;
        sector0_write_q <= write0 & ~kill_arrival0;
        sector0_drop_q <= drop0 | kill_arrival0;
        sector0_recover_q <= recover0 & ~kill_arrival0;
    end else if (close_now[sector0_group_q]) begin
        sector0_write_q <= 1'b0;
        sector0_drop_q <= 1'b1;
        sector0_recover_q <= 1'b0;
    end
end

always @(posedge clk) begin
    if (new1) begin
        sector1_group_q <= arrival1_group;
        sector1_member_q <= arrival1_member;
        sector1_write_q <= write1 & ~kill_arrival1;
        sector1_drop_q <= drop1 | kill_arrival1;
        sector1_recover_q <= recover1 & ~kill_arrival1;
    end else if (close_now[sector1_group_q]) begin
        sector1_write_q <= 1'b0;
        sector1_drop_q <= 1'b1;
        sector1_recover_q <= 1'b0;
    end
end

// completion, first stage
reg  [3:0] complete_q;
reg  [7:0] failed_class_q;
reg  [3:0] zero_q;
wire [3:0] map_zero;
wire [3:0] landing_busy;

wire [3:0] sector_busy = ({4{in_sector0_q}} & (4'b0001 << sector0_group_q))
                       | ({4{in_sector1_q}} & (4'b0001 << sector1_group_q));
wire [3:0] busy = sector_busy | new_touch | pending0_write | pending1_write | landing_busy;

// one completion, rebuild start and grant per cycle
wire [3:0] complete_fire;
wire       start_fire;
wire [3:0] start_onehot;
wire       grant;
reg        grant_valid_q;
reg  [1:0] grant_group_q;
reg        rebuild_valid_q;
reg  [1:0] rebuild_group_q;
reg  [1:0] last_owner_q;
reg  [1:0] last_rebuild_q;

wire [3:0] open_group;
wire [3:0] read_onehot = {4{read_done}} & (4'b0001 << read_group);

// recovered sectors finish at their last write
wire [8:0] command0_member_onehot = 9'd1 << command0_member;
wire [8:0] command1_member_onehot = 9'd1 << command1_member;
wire [8:0] arrival0_member_onehot = 9'd1 << arrival0_member;
wire [8:0] arrival1_member_onehot = 9'd1 << arrival1_member;
wire       recovered0 = command0_valid & command0_recovered;
wire       recovered1 = command1_valid & command1_recovered;

generate
    for (g = 0; g < 4; g = g + 1) begin : slot
        reg [1:0] state_q;
        reg [8:0] mask_q;
        reg [8:0] received_q;
        reg [8:0] failed_q;
        reg [8:0] recovering_q;
        reg       started_q;

        wire decide0 = new0 & (arrival0_group == g) & ~close_now[g];
        wire decide1 = new1 & (arrival1_group == g) & ~close_now[g];
        wire open_slot = (decide0 | decide1) & (state_q == FREE);
        wire recover_hit = (decide0 & recover0) | (decide1 & recover1);

        wire [8:0] take_set = ({9{decide0 & take0}} & arrival0_member_onehot)
                            | ({9{decide1 & take1}} & arrival1_member_onehot);
        wire [8:0] declare_set = ({9{decide0 & declare0}} & arrival0_member_onehot)
                               | ({9{decide1 & declare1}} & arrival1_member_onehot);
        wire [8:0] recover_set = ({9{decide0 & recover0}} & arrival0_member_onehot)
                               | ({9{decide1 & recover1}} & arrival1_member_onehot);
        wire [8:0] recovered_set = ({9{recovered0 & (command0_group == g)}} & command0_member_onehot)
                                 | ({9{recovered1 & (command1_group == g)}} & command1_member_onehot);

        wire [8:0] received_base = open_slot ? 9'd0 : received_q;
        wire [8:0] failed_base = open_slot ? 9'd0 : failed_q;
        wire [8:0] recovering_base = open_slot ? 9'd0 : recovering_q;

        always @(posedge clk) begin
            if (!logic_rst_n) begin
                received_q <= 9'd0;
                failed_q <= 9'd0;
                recovering_q <= 9'd0;
            end else begin
                received_q <= received_base | take_set | recovered_set;
                failed_q <= (failed_base | declare_set) & ~recovered_set;
                recovering_q <= (recovering_base | recover_set) & ~recovered_set;
            end
        end

        always @(posedge clk) begin
            if (open_slot)
                mask_q <= member_masks[9*g +: 9];
        end

        // state
        wire [1:0] failed_class = failed_class_q[2*g +: 2];

        always @(posedge clk) begin
            if (!logic_rst_n)
                state_q <= FREE;
            else if (close_now[g] | read_onehot[g])
                state_q <= FREE;
            else if (complete_fire[g] & (failed_class == 2'd1))
                state_q <= REBUILD;
            else if (complete_fire[g] & (failed_class == 2'd2))
                state_q <= SOFT;
            else if (complete_fire[g])
                state_q <= FREE;
            else if (open_slot | recover_hit)
                state_q <= OPEN;
        end

        always @(posedge clk) begin
            if (!logic_rst_n)
                started_q <= 1'b0;
            else if (start_fire & start_onehot[g])
                started_q <= 1'b1;
            else if (read_onehot[g])
                started_q <= 1'b0;
        end

        assign open_group[g] = open_slot;
        assign slot_state[2*g +: 2] = state_q;
        assign slot_mask[9*g +: 9] = mask_q;
        assign slot_received[9*g +: 9] = received_q;
        assign slot_failed[9*g +: 9] = failed_q;
        assign slot_recovering[9*g +: 9] = recovering_q;
        assign slot_started[g] = started_q;

        // completion, first stage
        wire [3:0] failed_count = {3'd0, failed_q[0]} + {3'd0, failed_q[1]} + {3'd0, failed_q[2]}
                                + {3'd0, failed_q[3]} + {3'd0, failed_q[4]} + {3'd0, failed_q[5]}
                                + {3'd0, failed_q[6]} + {3'd0, failed_q[7]} + {3'd0, failed_q[8]};
        wire all_seen = (mask_q & ~(received_q | failed_q)) == 9'd0;

        always @(posedge clk) begin
            if (!logic_rst_n)
                complete_q[g] <= 1'b0;
            else
                complete_q[g] <= (state_q == OPEN) & all_seen & ~busy[g];
        end

        always @(posedge clk) begin
            failed_class_q[2*g +: 2] <= (failed_count > 4'd2) ? 2'd3 : failed_count[1:0];
            zero_q[g] <= map_zero[g];
        end
    end
endgenerate

// completion, second stage, only while the slot is still open and no sector of it starts
wire [3:0] complete_ready = complete_q & ~new_touch & ~close_group;
wire [3:0] complete_open;

generate
    for (g = 0; g < 4; g = g + 1) begin : complete_check
        assign complete_open[g] = complete_ready[g] & (slot_state[2*g +: 2] == OPEN);
    end
endgenerate

assign complete_fire = complete_open & ~{complete_open[2:0], 1'b0} & ~{complete_open[1:0], 2'b0}
                     & ~{complete_open[0], 3'b0};

wire [1:0] fire_class = ({2{complete_fire[0]}} & failed_class_q[1:0])
                      | ({2{complete_fire[1]}} & failed_class_q[3:2])
                      | ({2{complete_fire[2]}} & failed_class_q[5:4])
                      | ({2{complete_fire[3]}} & failed_class_q[7:6]);
wire fire_zero = |(complete_fire & zero_q);
wire fire_any = |complete_fire;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        event_clean <= 1'b0;
        event_inconsistent <= 1'b0;
        event_lost <= 1'b0;
    end else begin
        event_clean <= fire_any & (fire_class == 2'd0) & fire_zero;
        event_inconsistent <= fire_any & (fire_class == 2'd0) & ~fire_zero;
        event_lost <= fire_any & (fire_class == 2'd3);
    end
end

// rebuild scheduling
wire [3:0] rebuild_request;
wire [3:0] soft_request;

generate
    for (g = 0; g < 4; g = g + 1) begin : request
        assign rebuild_request[g] = (slot_state[2*g +: 2] == REBUILD) & ~slot_started[g];
        assign soft_request[g] = slot_state[2*g +: 2] == SOFT;
    end
endgenerate

wire [2:0] rebuild_pick = pick_after(rebuild_request, last_rebuild_q);
wire [2:0] grant_pick = pick_after(soft_request, last_owner_q);

always @(posedge clk) begin
    if (!logic_rst_n) begin
        rebuild_valid_q <= 1'b0;
        grant_valid_q <= 1'b0;
    end else begin
        rebuild_valid_q <= rebuild_pick[2];
        grant_valid_q <= grant_pick[2];
    end
end

always @(posedge clk) begin
    rebuild_group_q <= rebuild_pick[1:0];
    grant_group_q <= grant_pick[1:0];
end

assign start_onehot = 4'b0001 << rebuild_group_q;
assign start_valid = rebuild_valid_q & |(start_onehot & rebuild_request & ~close_group & ~new_touch);
assign start_group = rebuild_group_q;
assign start_fire = start_valid & start_ready;

always @(posedge clk) begin
    if (!logic_rst_n)
        last_rebuild_q <= 2'd3;
    else if (start_fire)
        last_rebuild_q <= rebuild_group_q;
end

// soft ownership
// a recovered sector does not wait for the slot-0 pass to drain. ownership ends
// at its beat 0, and its first command reaches the slices at least a cycle after
// the last slot-0 beat, which reads the syndrome one cycle after the slices take it.
wire [3:0] grant_onehot = 4'b0001 << grant_group_q;
wire [3:0] owner_onehot = {4{owner_valid}} & (4'b0001 << owner_group);
wire       owner_recovered = |(owner_onehot & ((new0_onehot & {4{recover0}}) | (new1_onehot & {4{recover1}})));
wire       release_owner = |(owner_onehot & close_now) | owner_recovered;

assign grant = ~owner_valid & grant_valid_q & |(grant_onehot & soft_request & ~close_group & ~new_touch);

always @(posedge clk) begin
    if (!logic_rst_n) begin
        owner_valid <= 1'b0;
        owner_group <= 2'd0;
        last_owner_q <= 2'd3;
    end else if (grant) begin
        owner_valid <= 1'b1;
        owner_group <= grant_group_q;
        last_owner_q <= grant_group_q;
    end else if (release_owner) begin
        owner_valid <= 1'b0;
        owner_group <= 2'd0;
    end
end

// word maps
xtp_top_word_maps u_word_maps (
    .clk             (clk),
    .logic_rst_n     (logic_rst_n),
    .scan_en         (scan_en),
    .open_group      (open_group),
    .kill_group      (close_now),
    .slot_free       (slot_free),
    .head0_group     (head0_group),
    .head0_beat      (head0_beat),
    .head0_fresh     (head0_fresh),
    .head1_group     (head1_group),
    .head1_beat      (head1_beat),
    .head1_fresh     (head1_fresh),
    .command0_write  (command0_write),
    .command0_group  (command0_group),
    .command0_word   (command0_word),
    .command1_write  (command1_write),
    .command1_group  (command1_group),
    .command1_word   (command1_word),
    .slice_nonzero   (slice_nonzero),
    .landing_busy    (landing_busy),
    .map_zero        (map_zero),
    .rebuild_group   (rebuild_group_q),
    .rebuild_written (start_written),
    .soft_group      (owner_valid ? owner_group : grant_group_q),
    .soft_beat       (soft_next_beat),
    .soft_syn_zero   (soft_syn_zero)
);

// pairing, where the stream behind goes first within one group and stream 0
// goes first when the streams are half a sector apart
wire       same_group = head0_valid & head1_valid & (head0_group == head1_group);
wire [6:0] lead = head1_beat - head0_beat;
wire       first0 = ~lead[6] | (lead[5:0] == 6'd0);

assign head0_pop = head0_valid & (~same_group | first0);
assign head1_pop = head1_valid & (~same_group | (lead == 7'd0) | ~first0);

// events
reg [1:0] duplicate_count_q;

wire [1:0] duplicate_new = {1'b0, new0 & duplicate0} + {1'b0, new1 & duplicate1};

always @(posedge clk) begin
    if (!logic_rst_n)
        duplicate_count_q <= 2'd0;
    else
        duplicate_count_q <= duplicate_count_q + duplicate_new - {1'b0, duplicate_count_q != 2'd0};
end

assign event_duplicate = duplicate_count_q != 2'd0;

always @(posedge clk) begin
    if (!logic_rst_n)
        event_hard_drop <= 2'd0;
    else
        event_hard_drop <= {1'b0, command0_valid & command0_drop} + {1'b0, command1_valid & command1_drop};
end

// status
assign group_state = slot_state;
assign group_owns_soft = owner_onehot;
assign group_received = slot_received;
assign group_failed = slot_failed;

endmodule
