module xtp_top_tracker (
    input          clk,
    input          logic_rst_n,
    input          scan_en,

    // beats taken at the ports in the last edge
    input          arrival0_valid,
    input  [1:0]   arrival0_group,
    input  [3:0]   arrival0_member,
    input  [8:0]   arrival0_members,
    input  [6:0]   arrival0_beat,
    input          arrival0_first,
    input          arrival0_fail,
    input          arrival1_valid,
    input  [1:0]   arrival1_group,
    input  [3:0]   arrival1_member,
    input  [8:0]   arrival1_members,
    input  [6:0]   arrival1_beat,
    input          arrival1_first,
    input          arrival1_fail,

    // kinds of those beats, one cycle later
    output reg     decided0_write,
    output reg     decided0_drop,
    output reg     decided0_recovered,
    output reg     decided1_write,
    output reg     decided1_drop,
    output reg     decided1_recovered,
    output [3:0]   kill_group,

    // pairing, with the fields of both entries of each port
    input          head0_valid,
    input          head0_entry,
    input  [3:0]   head0_groups,
    input  [13:0]  head0_beats,
    output         head0_pop,
    output [1:0]   head0_fresh,
    input          head1_valid,
    input          head1_entry,
    input  [3:0]   head1_groups,
    input  [13:0]  head1_beats,
    output         head1_pop,
    output [1:0]   head1_fresh,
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
    output reg     start_valid,
    output reg [1:0] start_group,
    output reg [7:0] start_words,
    input          start_ready,
    input          read_done,
    input  [1:0]   read_group,

    // soft exchange
    output         owner_grant,
    output         owner_release,
    output [1:0]   owner_grant_group,
    input  [6:0]   soft_next_beat,
    output         soft_syn_zero,

    // register block
    input  [3:0]   close_group,
    input  [35:0]  member_masks,
    output reg [7:0]  group_state,
    output reg [3:0]  group_owns_soft,
    output [35:0]  group_received,
    output [35:0]  group_failed,
    output reg     status_owned,
    output reg [1:0] status_owner,
    output reg     event_clean,
    output reg     event_inconsistent,
    output reg     event_lost,
    output reg     event_duplicate,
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
wire [3:0]  slot_started;
wire [3:0]  slot_free;

// a close and the end of a rebuild read are registered on arrival, since the
// register block and the rebuild unit lie apart from the tracker
reg  [3:0] close_seen_q;
reg        read_seen_q;
reg  [1:0] read_seen_group_q;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        close_seen_q <= 4'd0;
        read_seen_q <= 1'b0;
    end else begin
        close_seen_q <= close_group;
        read_seen_q <= read_done;
    end
end

always @(posedge clk) begin
    read_seen_group_q <= read_group;
end

// close, held off while a rebuild read runs
wire [3:0] close_now;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : close_slot
        wire [1:0] state = slot_state[2*g +: 2];
        assign slot_free[g] = state == FREE;
        assign close_now[g] = close_seen_q[g] & (state != FREE) & ~((state == REBUILD) & slot_started[g]);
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
wire start0 = ~in_sector0_q & arrival0_first;
wire start1 = ~in_sector1_q & arrival1_first;
wire new0 = arrival0_valid & start0;
wire new1 = arrival1_valid & start1;

// only a beat that starts a sector changes a slot
wire [3:0] group0_onehot = 4'b0001 << arrival0_group;
wire [3:0] group1_onehot = 4'b0001 << arrival1_group;
wire [3:0] new0_onehot = {4{new0}} & group0_onehot;
wire [3:0] new1_onehot = {4{new1}} & group1_onehot;
wire [3:0] new_touch = new0_onehot | new1_onehot;

// recovered sectors finish at their last write
wire [8:0] command0_member_onehot = 9'd1 << command0_member;
wire [8:0] command1_member_onehot = 9'd1 << command1_member;
wire       recovered0 = command0_valid & command0_recovered;
wire       recovered1 = command1_valid & command1_recovered;

// completion, rebuild start and grant, one each per cycle
reg  [3:0] complete_q;
wire [3:0] complete_fire;
wire [3:0] map_zero;
wire [3:0] landing_busy;
wire [3:0] issue_onehot;
wire       issue;
wire [3:0] read_onehot = {4{read_seen_q}} & (4'b0001 << read_seen_group_q);

wire [3:0] sector_busy = ({4{in_sector0_q}} & (4'b0001 << sector0_group_q))
                       | ({4{in_sector1_q}} & (4'b0001 << sector1_group_q));
wire [3:0] busy = sector_busy | new_touch | pending0_write | pending1_write | landing_busy;

// beat-0 decisions. every slot looks up the arriving members in its own
// registers, and the arriving group and the start select last. stream 1 sees
// stream 0's decision on the same member, and hs0 is decided first.
wire       same_member = new0 & (arrival0_group == arrival1_group) & (arrival0_member == arrival1_member);
wire [3:0] pick_take0;
wire [3:0] pick_recover0;
wire [3:0] pick_duplicate0;
wire [3:0] pick_take1;
wire [3:0] pick_recover1;
wire [3:0] pick_duplicate1;
wire [3:0] pick_behind1;
wire [3:0] recover_slot;
wire [3:0] open_group;
wire [7:0] failed_class;

generate
    for (g = 0; g < 4; g = g + 1) begin : slot
        reg [1:0] state_q;
        reg [8:0] mask_q;
        reg [8:0] received_q;
        reg [8:0] failed_q;
        reg [8:0] recovering_q;
        reg       started_q;
        reg [1:0] class_q;

        // member views. the maps are cleared as the slot leaves and stay clear
        // while it is free, and the mask register follows MEMBERSg until the
        // slot opens, so that the views come straight from registers. a
        // started slot is in REBUILD until its read is done.
        wire       free = state_q == FREE;
        wire [8:0] usable = mask_q & {9{~started_q}};
        wire [8:0] can_take = usable & ~received_q & ~failed_q;
        wire [8:0] can_recover = usable & failed_q & ~recovering_q;

        // lookups of the arriving members, from registers alone
        wire [8:0] drop0 = ~(can_take | (can_recover & {9{~arrival0_fail}}));
        wire [8:0] drop1 = ~(can_take | (can_recover & {9{~arrival1_fail}}));
        wire [8:0] drop1_behind = ~({9{~arrival1_fail & arrival0_fail}} & (can_take | can_recover));

        assign pick_take0[g] = |(arrival0_members & can_take);
        assign pick_recover0[g] = |(arrival0_members & can_recover);
        assign pick_duplicate0[g] = |(arrival0_members & mask_q & (started_q ? received_q : drop0));
        assign pick_take1[g] = |(arrival1_members & can_take);
        assign pick_recover1[g] = |(arrival1_members & can_recover);
        assign pick_duplicate1[g] = |(arrival1_members & mask_q & (started_q ? received_q : drop1));
        assign pick_behind1[g] = |(arrival1_members & mask_q & (started_q ? received_q : drop1_behind));

        // behind a declaration of the same member, data recovers it
        wire recover_behind = arrival0_fail & (pick_take1[g] | pick_recover1[g]);

        assign recover_slot[g] = (new0_onehot[g] & ~arrival0_fail & pick_recover0[g])
                               | (new1_onehot[g] & ~arrival1_fail & (same_member ? recover_behind : pick_recover1[g]));

        // map bits set by the arriving beats
        wire [8:0] aim0 = {9{new0_onehot[g]}} & arrival0_members;
        wire [8:0] aim1 = {9{new1_onehot[g]}} & arrival1_members;
        wire [8:0] take0 = aim0 & can_take & {9{~arrival0_fail}};
        wire [8:0] declare0 = aim0 & can_take & {9{arrival0_fail}};
        wire [8:0] recover0 = aim0 & can_recover & {9{~arrival0_fail}};
        wire [8:0] take1 = aim1 & can_take & {9{~same_member & ~arrival1_fail}};
        wire [8:0] declare1 = aim1 & can_take & {9{~same_member & arrival1_fail}};
        wire [8:0] recover1 = aim1 & {9{~arrival1_fail}}
                            & (same_member ? {9{arrival0_fail}} & (can_take | can_recover) : can_recover);

        // map updates
        wire       keep = ~close_now[g];
        wire       open_slot = (new_touch[g] & keep) & free;
        wire       leave = close_now[g] | read_onehot[g] | (complete_fire[g] & ((class_q == 2'd0) | (class_q == 2'd3)));
        wire [8:0] recovered_set = ({9{recovered0 & (command0_group == g)}} & command0_member_onehot)
                                 | ({9{recovered1 & (command1_group == g)}} & command1_member_onehot);

        always @(posedge clk) begin
            if (!logic_rst_n | leave) begin
                received_q <= 9'd0;
                failed_q <= 9'd0;
                recovering_q <= 9'd0;
            end else begin
                received_q <= received_q | ({9{keep}} & (take0 | take1)) | recovered_set;
                failed_q <= (failed_q | ({9{keep}} & (declare0 | declare1))) & ~recovered_set;
                recovering_q <= (recovering_q | ({9{keep}} & (recover0 | recover1))) & ~recovered_set;
            end
        end

        always @(posedge clk) begin
            if (free & ~open_slot)
                mask_q <= member_masks[9*g +: 9];
        end

        // status copies, which keep the maps of the last group while the slot is free
        reg [8:0] status_received_q;
        reg [8:0] status_failed_q;

        always @(posedge clk) begin
            if (!logic_rst_n) begin
                status_received_q <= 9'd0;
                status_failed_q <= 9'd0;
            end else if (!free) begin
                status_received_q <= received_q;
                status_failed_q <= failed_q;
            end
        end

        assign group_received[9*g +: 9] = status_received_q;
        assign group_failed[9*g +: 9] = status_failed_q;

        // state
        always @(posedge clk) begin
            if (!logic_rst_n)
                state_q <= FREE;
            else if (close_now[g] | read_onehot[g])
                state_q <= FREE;
            else if (complete_fire[g] & (class_q == 2'd1))
                state_q <= REBUILD;
            else if (complete_fire[g] & (class_q == 2'd2))
                state_q <= SOFT;
            else if (complete_fire[g])
                state_q <= FREE;
            else if (open_slot | (keep & recover_slot[g]))
                state_q <= OPEN;
        end

        // a slot counts as read from the cycle its start is offered, because the
        // rebuild unit was seen ready and takes it at the next edge
        always @(posedge clk) begin
            if (!logic_rst_n)
                started_q <= 1'b0;
            else if (issue & issue_onehot[g])
                started_q <= 1'b1;
            else if (read_onehot[g])
                started_q <= 1'b0;
        end

        assign open_group[g] = open_slot;
        assign slot_state[2*g +: 2] = state_q;
        assign slot_started[g] = started_q;
        assign failed_class[2*g +: 2] = class_q;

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
            class_q <= (failed_count > 4'd2) ? 2'd3 : failed_count[1:0];
        end
    end
endgenerate

// decisions of the arriving beats
wire kill_arrival0 = |(group0_onehot & close_now);
wire kill_arrival1 = |(group1_onehot & close_now);
wire last0 = arrival0_beat == 7'd127;
wire last1 = arrival1_beat == 7'd127;

wire take_any0 = |(group0_onehot & pick_take0);
wire recover_any0 = |(group0_onehot & pick_recover0);
wire take_any1 = |(group1_onehot & pick_take1);
wire recover_any1 = |(group1_onehot & pick_recover1);

wire write0 = start0 & ~arrival0_fail & (take_any0 | recover_any0);
wire declare0 = start0 & arrival0_fail & take_any0;
wire recover0 = start0 & ~arrival0_fail & recover_any0;
wire write1 = start1 & ~arrival1_fail & (same_member ? arrival0_fail & (take_any1 | recover_any1) : (take_any1 | recover_any1));
wire declare1 = start1 & arrival1_fail & ~same_member & take_any1;
wire recover1 = start1 & ~arrival1_fail & (same_member ? arrival0_fail & (take_any1 | recover_any1) : recover_any1);

always @(posedge clk) begin
    decided0_write <= ~kill_arrival0 & ((continue0 & sector0_write_q) | write0);
    decided0_drop <= kill_arrival0 | ~(continue0 | start0) | (continue0 & sector0_drop_q) | (start0 & ~(write0 | declare0));
    decided0_recovered <= ~kill_arrival0 & continue0 & sector0_recover_q & last0;
    decided1_write <= ~kill_arrival1 & ((continue1 & sector1_write_q) | write1);
    decided1_drop <= kill_arrival1 | ~(continue1 | start1) | (continue1 & sector1_drop_q) | (start1 & ~(write1 | declare1));
    decided1_recovered <= ~kill_arrival1 & continue1 & sector1_recover_q & last1;
end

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
        sector0_drop_q <= ~(write0 | declare0) | kill_arrival0;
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
        sector1_drop_q <= ~(write1 | declare1) | kill_arrival1;
        sector1_recover_q <= recover1 & ~kill_arrival1;
    end else if (close_now[sector1_group_q]) begin
        sector1_write_q <= 1'b0;
        sector1_drop_q <= 1'b1;
        sector1_recover_q <= 1'b0;
    end
end

// completion, second stage, only while the slot is still open and no sector
// of it starts. the slot is picked first, and a beat 0 of its group in the
// same cycle only puts its completion off.
wire [3:0] complete_open;

generate
    for (g = 0; g < 4; g = g + 1) begin : complete_check
        assign complete_open[g] = complete_q[g] & ~close_seen_q[g] & (slot_state[2*g +: 2] == OPEN);
    end
endgenerate

wire [3:0] complete_pick = complete_open & ~{complete_open[2:0], 1'b0} & ~{complete_open[1:0], 2'b0}
                         & ~{complete_open[0], 3'b0};

assign complete_fire = complete_pick & ~new_touch;

// the events follow a cycle later from the registered outcome
reg       fire_q;
reg [1:0] fire_class_q;
reg       fire_zero_q;

always @(posedge clk) begin
    if (!logic_rst_n)
        fire_q <= 1'b0;
    else
        fire_q <= |complete_fire;
end

always @(posedge clk) begin
    fire_class_q <= ({2{complete_fire[0]}} & failed_class[1:0])
                  | ({2{complete_fire[1]}} & failed_class[3:2])
                  | ({2{complete_fire[2]}} & failed_class[5:4])
                  | ({2{complete_fire[3]}} & failed_class[7:6]);
    fire_zero_q <= |(complete_fire & map_zero);
end

always @(posedge clk) begin
    if (!logic_rst_n) begin
        event_clean <= 1'b0;
        event_inconsistent <= 1'b0;
        event_lost <= 1'b0;
    end else begin
        event_clean <= fire_q & (fire_class_q == 2'd0) & fire_zero_q;
        event_inconsistent <= fire_q & (fire_class_q == 2'd0) & ~fire_zero_q;
        event_lost <= fire_q & (fire_class_q == 2'd3);
    end
end

// rebuild start, offered only while the rebuild unit was seen ready and held
// until taken. ready stays high until a start is taken, so an offered start is
// taken at the next edge and the slot counts as read from the offer.
wire [3:0] rebuild_request;
wire [3:0] soft_request;

generate
    for (g = 0; g < 4; g = g + 1) begin : request
        assign rebuild_request[g] = (slot_state[2*g +: 2] == REBUILD) & ~slot_started[g];
        assign soft_request[g] = slot_state[2*g +: 2] == SOFT;
    end
endgenerate

reg  [1:0]  last_rebuild_q;
reg         pick_valid_q;
reg  [1:0]  pick_group_q;
reg         ready_seen_q;
wire [31:0] slot_written;

wire       start_fire = start_valid & start_ready;
wire [2:0] rebuild_pick = pick_after(rebuild_request, last_rebuild_q);

always @(posedge clk) begin
    if (!logic_rst_n)
        pick_valid_q <= 1'b0;
    else
        pick_valid_q <= rebuild_pick[2];
end

always @(posedge clk) begin
    pick_group_q <= rebuild_pick[1:0];
end

assign issue_onehot = 4'b0001 << pick_group_q;
assign issue = pick_valid_q & ready_seen_q & ~start_valid & |(issue_onehot & rebuild_request & ~close_seen_q & ~new_touch);

always @(posedge clk) begin
    if (!logic_rst_n) begin
        ready_seen_q <= 1'b0;
        start_valid <= 1'b0;
        last_rebuild_q <= 2'd3;
    end else begin
        ready_seen_q <= start_ready & ~start_fire;
        if (issue) begin
            start_valid <= 1'b1;
            last_rebuild_q <= pick_group_q;
        end else if (start_fire) begin
            start_valid <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (issue) begin
        start_group <= pick_group_q;
        start_words <= slot_written[8*pick_group_q +: 8];
    end
end

// soft ownership
// a recovered sector does not wait for the slot-0 pass to drain. ownership ends
// at its beat 0, and its first command can reach the slices with the last slot-0
// beat, which the soft exchange port then sends with soft_syn_zero so that it
// leaves the syndrome macro's read port to the command.
reg        owner_valid;
reg  [1:0] owner_group;
reg        grant_valid_q;
reg  [1:0] grant_group_q;
reg  [1:0] last_owner_q;

wire [2:0] grant_pick = pick_after(soft_request, last_owner_q);

always @(posedge clk) begin
    if (!logic_rst_n)
        grant_valid_q <= 1'b0;
    else
        grant_valid_q <= grant_pick[2];
end

always @(posedge clk) begin
    grant_group_q <= grant_pick[1:0];
end

wire [3:0] grant_onehot = 4'b0001 << grant_group_q;
wire [3:0] owner_onehot = {4{owner_valid}} & (4'b0001 << owner_group);
wire       release_owner = |(owner_onehot & (close_now | recover_slot));
wire       grant = ~owner_valid & grant_valid_q & |(grant_onehot & soft_request & ~close_seen_q & ~new_touch);

assign owner_grant = grant;
assign owner_release = release_owner;
assign owner_grant_group = grant_group_q;

// the soft exchange port keeps a copy of this register, and keep holds the two apart
(* keep *)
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
    .head0_groups    (head0_groups),
    .head0_beats     (head0_beats),
    .head0_fresh     (head0_fresh),
    .head1_groups    (head1_groups),
    .head1_beats     (head1_beats),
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
    .slot_written    (slot_written),
    .soft_group      (owner_valid ? owner_group : grant_group_q),
    .soft_beat       (soft_next_beat),
    .soft_syn_zero   (soft_syn_zero)
);

// pairing, where the stream behind goes first within one group and stream 0
// goes first when the streams are half a sector apart. every pair of entries is
// compared ahead, and the heads only select.
wire [3:0] pair_same;
wire [3:0] pair_first0;
wire [3:0] pair_level;

genvar i;
genvar j;
generate
    for (i = 0; i < 2; i = i + 1) begin : entry0
        for (j = 0; j < 2; j = j + 1) begin : entry1
            wire [6:0] lead = head1_beats[7*j +: 7] - head0_beats[7*i +: 7];
            assign pair_same[2*i + j] = head0_groups[2*i +: 2] == head1_groups[2*j +: 2];
            assign pair_first0[2*i + j] = ~lead[6] | (lead[5:0] == 6'd0);
            assign pair_level[2*i + j] = lead == 7'd0;
        end
    end
endgenerate

wire [1:0] pair_index = {head0_entry, head1_entry};
wire       same_group = head0_valid & head1_valid & pair_same[pair_index];
wire       first0 = pair_first0[pair_index];

assign head0_pop = head0_valid & (~same_group | first0);
assign head1_pop = head1_valid & (~same_group | pair_level[pair_index] | ~first0);

// events
reg [1:0] duplicate_q;
reg [1:0] duplicate_count_q;

wire [2:0] duplicate_pending = {1'b0, duplicate_count_q} + {2'b00, duplicate_q[0]} + {2'b00, duplicate_q[1]};
wire       duplicate_emit = duplicate_pending != 3'd0;

always @(posedge clk) begin
    if (!logic_rst_n) begin
        duplicate_q <= 2'd0;
        duplicate_count_q <= 2'd0;
        event_duplicate <= 1'b0;
    end else begin
        duplicate_q[0] <= new0 & |(group0_onehot & pick_duplicate0);
        duplicate_q[1] <= new1 & |(group1_onehot & (same_member ? pick_behind1 : pick_duplicate1));
        duplicate_count_q <= duplicate_pending[1:0] - {1'b0, duplicate_emit};
        event_duplicate <= duplicate_emit;
    end
end

always @(posedge clk) begin
    if (!logic_rst_n)
        event_hard_drop <= 2'd0;
    else
        event_hard_drop <= {1'b0, command0_valid & command0_drop} + {1'b0, command1_valid & command1_drop};
end

// status copies for the register block
always @(posedge clk) begin
    group_state <= slot_state;
    group_owns_soft <= owner_onehot;
    status_owned <= owner_valid;
    status_owner <= owner_group;
end

endmodule
