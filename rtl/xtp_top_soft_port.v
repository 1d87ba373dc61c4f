module xtp_top_soft_port (
    input             clk,
    input             port_rst_n,
    input             logic_rst_n,
    input             scan_en,

    input             sx_llr_valid,
    output            sx_llr_ready,
    input  [1023:0]   sx_llr_data,
    input  [1:0]      sx_llr_group,
    input             sx_llr_slot,
    input             sx_llr_mode,
    input  [6:0]      sx_llr_beat,

    output reg          sx_ext_valid,
    output reg [1023:0] sx_ext_data,
    output reg [1:0]    sx_ext_group,
    output reg          sx_ext_slot,
    output reg [6:0]    sx_ext_beat,

    // ownership and pass order
    input             owner_grant,
    input             owner_release,
    input  [1:0]      owner_grant_group,
    input             syn_zero,
    output reg [6:0]  next_beat,
    output reg [1:0]  status_phase,
    output reg [6:0]  status_next_beat,

    // slice commands, to the launch registers
    output            soft_load,
    output            soft_valid,
    output            soft_extrinsic,
    output            soft_slot,
    output            soft_refuse,
    output            soft_syn_zero,
    output [1:0]      soft_group,
    output [6:0]      soft_beat,
    output [1023:0]   soft_llr,

    // slice results
    input  [1023:0]   slice_ext_data,
    input  [6:0]      soft_lanes,

    output reg        event_soft_drop,
    output reg        event_ext_refused
);

localparam [1:0] PHASE_NONE = 2'd0;
localparam [1:0] PHASE_SLOT0 = 2'd1;
localparam [1:0] PHASE_SLOT1 = 2'd2;
localparam [1:0] PHASE_COMPLETE = 2'd3;

// The soft state's owner, a copy of the tracker's register kept here with the same next state.
// The tracker lies south of the slice row, and its own register reached the soft decision
// through 240 ps of wire. keep stops synthesis from merging the two copies.
reg       owner_valid;
reg [1:0] owner_group;

(* keep *)
always @(posedge clk) begin
    if (!logic_rst_n) begin
        owner_valid <= 1'b0;
        owner_group <= 2'd0;
    end else if (owner_grant) begin
        owner_valid <= 1'b1;
        owner_group <= owner_grant_group;
    end else if (owner_release) begin
        owner_valid <= 1'b0;
        owner_group <= 2'd0;
    end
end

// port registers
reg          ready_q;
reg          offered_q;
reg          ready_seen_q;
reg [1023:0] port_data_q;
reg [1:0]    port_group_q;
reg          port_slot_q;
reg          port_mode_q;
reg [6:0]    port_beat_q;

wire port_clk;

xtp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
);

always @(posedge clk) begin
    offered_q <= sx_llr_valid;
end

always @(posedge clk) begin
    if (!port_rst_n)
        ready_seen_q <= 1'b0;
    else
        ready_seen_q <= ready_q;
end

always @(posedge port_clk) begin
    port_data_q <= sx_llr_data;
    port_group_q <= sx_llr_group;
    port_slot_q <= sx_llr_slot;
    port_mode_q <= sx_llr_mode;
    port_beat_q <= sx_llr_beat;
end

wire taken = offered_q & ready_seen_q;

// skid buffer
reg          skid_valid_q;
reg [1023:0] skid_data_q;
reg [1:0]    skid_group_q;
reg          skid_slot_q;
reg          skid_mode_q;
reg [6:0]    skid_beat_q;

wire       head_valid = skid_valid_q | taken;
wire [1:0] head_group = skid_valid_q ? skid_group_q : port_group_q;
wire       head_slot = skid_valid_q ? skid_slot_q : port_slot_q;
wire       head_mode = skid_valid_q ? skid_mode_q : port_mode_q;
wire [6:0] head_beat = skid_valid_q ? skid_beat_q : port_beat_q;

// ownership and pass order, worked out for the port register and the skid
// entry alike, so that the head and the owner only select at the end
reg  [1:0] phase;

wire pass_running = (phase == PHASE_SLOT0) | ((phase == PHASE_SLOT1) & (next_beat != 7'd0));
wire port_round = ~port_slot_q & (port_beat_q == 7'd0) & ~pass_running;
wire skid_round = ~skid_slot_q & (skid_beat_q == 7'd0) & ~pass_running;
wire port_in_order = port_round
                   | ((phase == PHASE_SLOT0) & ~port_slot_q & (port_beat_q == next_beat))
                   | ((phase == PHASE_SLOT1) & port_slot_q & (port_beat_q == next_beat));
wire skid_in_order = skid_round
                   | ((phase == PHASE_SLOT0) & ~skid_slot_q & (skid_beat_q == next_beat))
                   | ((phase == PHASE_SLOT1) & skid_slot_q & (skid_beat_q == next_beat));

wire head_update = ~head_mode;
wire round_start = skid_valid_q ? skid_round : port_round;
wire in_order = skid_valid_q ? skid_in_order : port_in_order;
wire owner_match = owner_valid & (skid_valid_q ? (skid_group_q == owner_group) : (port_group_q == owner_group));
wire drop = head_update & ~(owner_match & in_order);
wire refuse = ~head_update & ~(owner_match & (phase == PHASE_COMPLETE));

// the slices take an update beat every U cycles (U = 128 / SOFT_LANES), and
// this copy of their spacing stands for their soft_ready, which it follows
// exactly, so that the decision needs nothing back from the slices
reg  [1:0] spacing_q;

wire slices_ready = spacing_q == 2'd0;
wire forward = head_valid & ~drop & slices_ready;
wire consume = head_valid & (drop | slices_ready);
wire forward_update = forward & head_update;

assign soft_load = head_valid & slices_ready;
assign soft_valid = forward;
assign soft_extrinsic = head_mode;
assign soft_slot = head_slot;
assign soft_refuse = refuse;
assign soft_group = head_group;
assign soft_beat = head_beat;

// A slot-0 beat sent as ownership ends reaches the slices in the cycle in which a recovered
// sector's first command may, and both would read the same syndrome macro. The beat is sent
// with soft_syn_zero set so that it reads nothing, and its state is never used.
assign soft_syn_zero = syn_zero | owner_release;

always @(posedge clk) begin
    if (!logic_rst_n | ~owner_valid) begin
        phase <= PHASE_NONE;
        next_beat <= 7'd0;
    end else if (forward_update & round_start) begin
        phase <= PHASE_SLOT0;
        next_beat <= 7'd1;
    end else if (forward_update) begin
        phase <= (next_beat == 7'd127) ? phase + 2'd1 : phase;
        next_beat <= next_beat + 7'd1;
    end
end

always @(posedge clk) begin
    status_phase <= phase;
    status_next_beat <= next_beat;
end

wire [1:0] spacing_load = (soft_lanes > 7'd32) ? 2'd1 : 2'd3;
wire [1:0] spacing_idle = spacing_q - {1'b0, spacing_q != 2'd0};
wire [1:0] spacing_next = forward_update ? spacing_load : spacing_idle;

always @(posedge clk) begin
    if (!logic_rst_n)
        spacing_q <= 2'd0;
    else
        spacing_q <= spacing_next;
end

wire skid_load = taken & (skid_valid_q ? consume : ~consume);
wire skid_next = skid_valid_q ? (~consume | taken) : (taken & ~consume);

(* keep *)
always @(posedge clk) begin
    if (!logic_rst_n)
        skid_valid_q <= 1'b0;
    else
        skid_valid_q <= skid_next;
end

wire skid_clk;

xtp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
);

always @(posedge skid_clk) begin
    skid_data_q <= port_data_q;
    skid_group_q <= port_group_q;
    skid_slot_q <= port_slot_q;
    skid_mode_q <= port_mode_q;
    skid_beat_q <= port_beat_q;
end

// the llr select is skid_valid_q again, in copies of 64 bits each, four per
// slice, while skid_valid_q itself serves only the control. keep holds all of
// them apart in synthesis, which would otherwise merge them back into one
// register driving 1,024 multiplexers.
genvar copy;
generate
    for (copy = 0; copy < 16; copy = copy + 1) begin : llr_select
        reg skid_select_q;

        (* keep *)
        always @(posedge clk) begin
            if (!logic_rst_n)
                skid_select_q <= 1'b0;
            else
                skid_select_q <= skid_next;
        end

        assign soft_llr[64*copy +: 64] = skid_select_q ? skid_data_q[64*copy +: 64] : port_data_q[64*copy +: 64];
    end
endgenerate

// ready stays low a cycle longer than the logic reset, because the slices
// may take their reset a cycle later than the top
reg awake_q;

always @(posedge clk) begin
    if (!logic_rst_n)
        awake_q <= 1'b0;
    else
        awake_q <= 1'b1;
end

// ready looks two edges ahead, since the beat that may arrive at this edge
// and the one that ready admits next must both fit under the slices' spacing.
// It also holds off a beat that would only wait in the skid behind an update,
// which keeps the skid empty in an update pass, so the extrinsic pass that
// follows is neither stalled nor a cycle late.
function room;
    input       skid_after;
    input       update_after;
    input [1:0] spacing_after;
    input       ready_now;
    input       update_expected;
    begin
        room = ~spacing_after[1] & ~(skid_after ? update_after : (ready_now & update_expected));
    end
endfunction

// the beat that may arrive at this edge counts as an update while an update
// pass runs, that is, after an update beat other than beat 127, pauses included
reg update_expected_q;

wire update_expected = taken ? (~port_mode_q & (port_beat_q != 7'd127)) : update_expected_q;

always @(posedge clk) begin
    if (!logic_rst_n)
        update_expected_q <= 1'b0;
    else
        update_expected_q <= update_expected;
end

// ready is found for each outcome of the head's decision, which selects last
wire ready_kept = room(skid_valid_q | taken, skid_valid_q ? ~skid_mode_q : ~port_mode_q, spacing_idle, ready_q, update_expected);
wire ready_sent = room(skid_valid_q & taken, ~port_mode_q, spacing_idle, ready_q, update_expected);
wire ready_paced = room(skid_valid_q & taken, ~port_mode_q, spacing_load, ready_q, update_expected);

always @(posedge clk) begin
    if (!port_rst_n)
        ready_q <= 1'b0;
    else
        ready_q <= awake_q & (consume ? (forward_update ? ready_paced : ready_sent) : ready_kept);
end

assign sx_llr_ready = ready_q;

// extrinsic tags, aligned with the slices' results
reg [4:0]  tag_valid_q;
reg [9:0]  tag_group_q;
reg [4:0]  tag_slot_q;
reg [34:0] tag_beat_q;

always @(posedge clk) begin
    if (!logic_rst_n)
        tag_valid_q <= 5'd0;
    else
        tag_valid_q <= {tag_valid_q[3:0], forward & head_mode};
end

// keep holds the first stage apart from the slices' launch registers, which load the same fields
(* keep *)
always @(posedge clk) begin
    tag_group_q <= {tag_group_q[7:0], head_group};
    tag_slot_q <= {tag_slot_q[3:0], head_slot};
    tag_beat_q <= {tag_beat_q[27:0], head_beat};
end

// output registers
always @(posedge clk) begin
    if (!port_rst_n)
        sx_ext_valid <= 1'b0;
    else
        sx_ext_valid <= tag_valid_q[4];
end

wire ext_clk;

xtp_clock_gate u_ext_gate (
    .clk         (clk),
    .enable      (tag_valid_q[4]),
    .test_enable (scan_en),
    .gated_clk   (ext_clk)
);

always @(posedge ext_clk) begin
    sx_ext_data <= slice_ext_data;
end

// the tags are cleared by reset, unlike the data beside them
always @(posedge clk) begin
    if (!port_rst_n) begin
        sx_ext_group <= 2'd0;
        sx_ext_slot <= 1'b0;
        sx_ext_beat <= 7'd0;
    end else if (tag_valid_q[4]) begin
        sx_ext_group <= tag_group_q[9:8];
        sx_ext_slot <= tag_slot_q[4];
        sx_ext_beat <= tag_beat_q[34:28];
    end
end

// events
always @(posedge clk) begin
    if (!logic_rst_n) begin
        event_soft_drop <= 1'b0;
        event_ext_refused <= 1'b0;
    end else begin
        event_soft_drop <= head_valid & drop;
        event_ext_refused <= forward & refuse;
    end
end

endmodule
