module xtp_top #(
    parameter SCAN_PORTS = 60
) (
    input                   clk,
    input                   rst_n,
    input                   pclk,
    input                   prst_n,
    input                   scan_en,
    input  [SCAN_PORTS-1:0] scan_in,
    output [SCAN_PORTS-1:0] scan_out,

    // soft exchange
    input                   sx_llr_valid,
    output                  sx_llr_ready,
    input  [1023:0]         sx_llr_data,
    input  [1:0]            sx_llr_group,
    input                   sx_llr_slot,
    input                   sx_llr_mode,
    input  [6:0]            sx_llr_beat,
    output                  sx_ext_valid,
    output [1023:0]         sx_ext_data,
    output [1:0]            sx_ext_group,
    output                  sx_ext_slot,
    output [6:0]            sx_ext_beat,

    // hard streams
    input                   hs0_valid,
    output                  hs0_ready,
    input  [255:0]          hs0_data,
    input  [1:0]            hs0_group,
    input  [3:0]            hs0_member,
    input  [6:0]            hs0_beat,
    input                   hs0_fail,
    input                   hs1_valid,
    output                  hs1_ready,
    input  [255:0]          hs1_data,
    input  [1:0]            hs1_group,
    input  [3:0]            hs1_member,
    input  [6:0]            hs1_beat,
    input                   hs1_fail,

    // rebuilt sectors
    output                  rb_valid,
    input                   rb_ready,
    output [127:0]          rb_data,
    output [1:0]            rb_group,
    output                  rb_last,
    output                  rb_crc_ok,

    // register port
    input                   reg_req,
    input                   reg_wr,
    input  [7:0]            reg_addr,
    input  [31:0]           reg_wdata,
    output                  reg_ack,
    output [31:0]           reg_rdata,
    output                  reg_irq
);

// top chains are stitched by the flow
wire [SCAN_PORTS-41:0] unused_scan_in = scan_in[SCAN_PORTS-1:40];

assign scan_out[SCAN_PORTS-1:40] = {(SCAN_PORTS-40){1'b0}};

// resets
wire port_rst_n;
wire logic_rst_n;
wire register_port_rst_n;
wire register_logic_rst_n;

xtp_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
);

xtp_reset_sync u_register_reset (
    .clk         (pclk),
    .reset_in_n  (prst_n),
    .port_rst_n  (register_port_rst_n),
    .logic_rst_n (register_logic_rst_n)
);

// hard stream ports
wire         arrival0_valid;
wire [1:0]   arrival0_group;
wire [3:0]   arrival0_member;
wire [8:0]   arrival0_members;
wire [6:0]   arrival0_beat;
wire         arrival0_first;
wire         arrival0_fail;
wire         decided0_write;
wire         decided0_drop;
wire         decided0_recovered;
wire         head0_valid;
wire         head0_entry;
wire [3:0]   head0_groups;
wire [13:0]  head0_beats;
wire         head0_pop;
wire [1:0]   head0_fresh;
wire [3:0]   pending0_write;
wire         command0_valid;
wire         command0_write;
wire         command0_drop;
wire         command0_recovered;
wire [1:0]   command0_group;
wire [6:0]   command0_word;
wire [3:0]   command0_member;
wire         command0_fresh;
wire [255:0] command0_data;

wire         arrival1_valid;
wire [1:0]   arrival1_group;
wire [3:0]   arrival1_member;
wire [8:0]   arrival1_members;
wire [6:0]   arrival1_beat;
wire         arrival1_first;
wire         arrival1_fail;
wire         decided1_write;
wire         decided1_drop;
wire         decided1_recovered;
wire         head1_valid;
wire         head1_entry;
wire [3:0]   head1_groups;
wire [13:0]  head1_beats;
wire         head1_pop;
wire [1:0]   head1_fresh;
wire [3:0]   pending1_write;
wire         command1_valid;
wire         command1_write;
wire         command1_drop;
wire         command1_recovered;
wire [1:0]   command1_group;
wire [6:0]   command1_word;
wire [3:0]   command1_member;
wire         command1_fresh;
wire [255:0] command1_data;

wire [3:0]   kill_group;

xtp_top_hard_port u_hard_port0 (
    .clk               (clk),
    .port_rst_n        (port_rst_n),
    .logic_rst_n       (logic_rst_n),
    .scan_en           (scan_en),
    .hs_valid          (hs0_valid),
    .hs_ready          (hs0_ready),
    .hs_data           (hs0_data),
    .hs_group          (hs0_group),
    .hs_member         (hs0_member),
    .hs_beat           (hs0_beat),
    .hs_fail           (hs0_fail),
    .arrival_valid     (arrival0_valid),
    .arrival_group     (arrival0_group),
    .arrival_member    (arrival0_member),
    .arrival_members   (arrival0_members),
    .arrival_beat      (arrival0_beat),
    .arrival_first     (arrival0_first),
    .arrival_fail      (arrival0_fail),
    .decided_write     (decided0_write),
    .decided_drop      (decided0_drop),
    .decided_recovered (decided0_recovered),
    .kill_group        (kill_group),
    .head_valid        (head0_valid),
    .head_entry        (head0_entry),
    .head_groups       (head0_groups),
    .head_beats        (head0_beats),
    .head_pop          (head0_pop),
    .head_fresh        (head0_fresh),
    .pending_write     (pending0_write),
    .command_valid     (command0_valid),
    .command_write     (command0_write),
    .command_drop      (command0_drop),
    .command_recovered (command0_recovered),
    .command_group     (command0_group),
    .command_word      (command0_word),
    .command_member    (command0_member),
    .command_fresh     (command0_fresh),
    .command_data      (command0_data)
);

xtp_top_hard_port u_hard_port1 (
    .clk               (clk),
    .port_rst_n        (port_rst_n),
    .logic_rst_n       (logic_rst_n),
    .scan_en           (scan_en),
    .hs_valid          (hs1_valid),
    .hs_ready          (hs1_ready),
    .hs_data           (hs1_data),
    .hs_group          (hs1_group),
    .hs_member         (hs1_member),
    .hs_beat           (hs1_beat),
    .hs_fail           (hs1_fail),
    .arrival_valid     (arrival1_valid),
    .arrival_group     (arrival1_group),
    .arrival_member    (arrival1_member),
    .arrival_members   (arrival1_members),
    .arrival_beat      (arrival1_beat),
    .arrival_first     (arrival1_first),
    .arrival_fail      (arrival1_fail),
    .decided_write     (decided1_write),
    .decided_drop      (decided1_drop),
    .decided_recovered (decided1_recovered),
    .kill_group        (kill_group),
    .head_valid        (head1_valid),
    .head_entry        (head1_entry),
    .head_groups       (head1_groups),
    .head_beats        (head1_beats),
    .head_pop          (head1_pop),
    .head_fresh        (head1_fresh),
    .pending_write     (pending1_write),
    .command_valid     (command1_valid),
    .command_write     (command1_write),
    .command_drop      (command1_drop),
    .command_recovered (command1_recovered),
    .command_group     (command1_group),
    .command_word      (command1_word),
    .command_member    (command1_member),
    .command_fresh     (command1_fresh),
    .command_data      (command1_data)
);

// slice results
wire [15:0]   slice_nonzero;
wire [3:0]    unused_soft_ready;
wire [1023:0] slice_ext_data;
wire [255:0]  slice_rd_data;
wire [1:0]    slice_rd_data_valid;
wire [6:0]    soft_lanes;
wire [15:0]   unused_write_valid;
wire [3:0]    unused_ext_valid;
wire [1:0]    unused_rd_data_valid;
wire [20:0]   unused_lanes;

// rebuild unit
wire         start_valid;
wire [1:0]   start_group;
wire [7:0]   start_words;
wire         start_ready;
wire [1:0]   read_group;
wire         read_done;
wire         slice_rd_valid;
wire [1:0]   slice_rd_group;
wire [6:0]   slice_rd_word;
wire         sector_checked;
wire         sector_crc_fail;

xtp_top_rebuild u_rebuild (
    .clk                 (clk),
    .port_rst_n          (port_rst_n),
    .logic_rst_n         (logic_rst_n),
    .scan_en             (scan_en),
    .start_valid         (start_valid),
    .start_group         (start_group),
    .start_words         (start_words),
    .start_ready         (start_ready),
    .read_group          (read_group),
    .read_done           (read_done),
    .slice_rd_valid      (slice_rd_valid),
    .slice_rd_group      (slice_rd_group),
    .slice_rd_word       (slice_rd_word),
    .slice_rd_data_valid (slice_rd_data_valid),
    .slice_rd_data       (slice_rd_data),
    .sector_checked      (sector_checked),
    .sector_crc_fail     (sector_crc_fail),
    .rb_valid            (rb_valid),
    .rb_ready            (rb_ready),
    .rb_data             (rb_data),
    .rb_group            (rb_group),
    .rb_last             (rb_last),
    .rb_crc_ok           (rb_crc_ok)
);

// register block
wire        request_level;
wire        request_write;
wire [7:0]  request_addr;
wire [31:0] request_wdata;
wire        acknowledge_level;
wire        core_ready_level;
wire [31:0] response_data;
wire        irq_level;
wire [3:0]  close_group;
wire [35:0] member_masks;
wire [7:0]  group_state;
wire [3:0]  group_owns_soft;
wire [35:0] group_received;
wire [35:0] group_failed;
wire        owner_grant;
wire        owner_release;
wire [1:0]  owner_grant_group;
wire        status_owned;
wire [1:0]  status_owner;
wire [6:0]  soft_next_beat;
wire [1:0]  status_phase;
wire [6:0]  status_next_beat;
wire        event_clean;
wire        event_inconsistent;
wire        event_lost;
wire        event_duplicate;
wire [1:0]  event_hard_drop;
wire        event_soft_drop;
wire        event_ext_refused;

xtp_top_register_front u_register_front (
    .pclk              (pclk),
    .port_rst_n        (register_port_rst_n),
    .logic_rst_n       (register_logic_rst_n),
    .reg_req           (reg_req),
    .reg_wr            (reg_wr),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .core_ready_level  (core_ready_level),
    .response_data     (response_data),
    .irq_level         (irq_level)
);

xtp_top_registers u_registers (
    .clk                (clk),
    .logic_rst_n        (logic_rst_n),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge_level  (acknowledge_level),
    .core_ready_level   (core_ready_level),
    .response_data      (response_data),
    .irq_level          (irq_level),
    .close_group        (close_group),
    .member_masks       (member_masks),
    .group_state        (group_state),
    .group_owns_soft    (group_owns_soft),
    .group_received     (group_received),
    .group_failed       (group_failed),
    .soft_owned         (status_owned),
    .soft_owner         (status_owner),
    .soft_phase         (status_phase),
    .soft_next_beat     (status_next_beat),
    .soft_lanes         (soft_lanes),
    .event_clean        (event_clean),
    .event_inconsistent (event_inconsistent),
    .event_lost         (event_lost),
    .event_duplicate    (event_duplicate),
    .event_hard_drop    (event_hard_drop),
    .event_soft_drop    (event_soft_drop),
    .event_ext_refused  (event_ext_refused),
    .event_rebuilt      (sector_checked),
    .event_crc_fail     (sector_crc_fail)
);

// group tracker
wire syn_zero;

xtp_top_tracker u_tracker (
    .clk                (clk),
    .logic_rst_n        (logic_rst_n),
    .scan_en            (scan_en),
    .arrival0_valid     (arrival0_valid),
    .arrival0_group     (arrival0_group),
    .arrival0_member    (arrival0_member),
    .arrival0_members   (arrival0_members),
    .arrival0_beat      (arrival0_beat),
    .arrival0_first     (arrival0_first),
    .arrival0_fail      (arrival0_fail),
    .arrival1_valid     (arrival1_valid),
    .arrival1_group     (arrival1_group),
    .arrival1_member    (arrival1_member),
    .arrival1_members   (arrival1_members),
    .arrival1_beat      (arrival1_beat),
    .arrival1_first     (arrival1_first),
    .arrival1_fail      (arrival1_fail),
    .decided0_write     (decided0_write),
    .decided0_drop      (decided0_drop),
    .decided0_recovered (decided0_recovered),
    .decided1_write     (decided1_write),
    .decided1_drop      (decided1_drop),
    .decided1_recovered (decided1_recovered),
    .kill_group         (kill_group),
    .head0_valid        (head0_valid),
    .head0_entry        (head0_entry),
    .head0_groups       (head0_groups),
    .head0_beats        (head0_beats),
    .head0_pop          (head0_pop),
    .head0_fresh        (head0_fresh),
    .head1_valid        (head1_valid),
    .head1_entry        (head1_entry),
    .head1_groups       (head1_groups),
    .head1_beats        (head1_beats),
    .head1_pop          (head1_pop),
    .head1_fresh        (head1_fresh),
    .pending0_write     (pending0_write),
    .pending1_write     (pending1_write),
    .command0_valid     (command0_valid),
    .command0_write     (command0_write),
    .command0_drop      (command0_drop),
    .command0_recovered (command0_recovered),
    .command0_group     (command0_group),
    .command0_word      (command0_word),
    .command0_member    (command0_member),
    .command1_valid     (command1_valid),
    .command1_write     (command1_write),
    .command1_drop      (command1_drop),
    .command1_recovered (command1_recovered),
    .command1_group     (command1_group),
    .command1_word      (command1_word),
    .command1_member    (command1_member),
    .slice_nonzero      (slice_nonzero),
    .start_valid        (start_valid),
    .start_group        (start_group),
    .start_words        (start_words),
    .start_ready        (start_ready),
    .read_done          (read_done),
    .read_group         (read_group),
    .owner_grant        (owner_grant),
    .owner_release      (owner_release),
    .owner_grant_group  (owner_grant_group),
    .soft_next_beat     (soft_next_beat),
    .soft_syn_zero      (syn_zero),
    .close_group        (close_group),
    .member_masks       (member_masks),
    .group_state        (group_state),
    .group_owns_soft    (group_owns_soft),
    .group_received     (group_received),
    .group_failed       (group_failed),
    .status_owned       (status_owned),
    .status_owner       (status_owner),
    .event_clean        (event_clean),
    .event_inconsistent (event_inconsistent),
    .event_lost         (event_lost),
    .event_duplicate    (event_duplicate),
    .event_hard_drop    (event_hard_drop)
);

// soft exchange port
wire          soft_load;
wire          soft_valid;
wire          soft_extrinsic;
wire          soft_slot;
wire          soft_refuse;
wire          soft_syn_zero;
wire [1:0]    soft_group;
wire [6:0]    soft_beat;
wire [1023:0] soft_llr;

xtp_top_soft_port u_soft_port (
    .clk               (clk),
    .port_rst_n        (port_rst_n),
    .logic_rst_n       (logic_rst_n),
    .scan_en           (scan_en),
    .sx_llr_valid      (sx_llr_valid),
    .sx_llr_ready      (sx_llr_ready),
    .sx_llr_data       (sx_llr_data),
    .sx_llr_group      (sx_llr_group),
    .sx_llr_slot       (sx_llr_slot),
    .sx_llr_mode       (sx_llr_mode),
    .sx_llr_beat       (sx_llr_beat),
    .sx_ext_valid      (sx_ext_valid),
    .sx_ext_data       (sx_ext_data),
    .sx_ext_group      (sx_ext_group),
    .sx_ext_slot       (sx_ext_slot),
    .sx_ext_beat       (sx_ext_beat),
    .owner_grant       (owner_grant),
    .owner_release     (owner_release),
    .owner_grant_group (owner_grant_group),
    .syn_zero          (syn_zero),
    .next_beat         (soft_next_beat),
    .status_phase      (status_phase),
    .status_next_beat  (status_next_beat),
    .soft_load         (soft_load),
    .soft_valid        (soft_valid),
    .soft_extrinsic    (soft_extrinsic),
    .soft_slot         (soft_slot),
    .soft_refuse       (soft_refuse),
    .soft_syn_zero     (soft_syn_zero),
    .soft_group        (soft_group),
    .soft_beat         (soft_beat),
    .soft_llr          (soft_llr),
    .slice_ext_data    (slice_ext_data),
    .soft_lanes        (soft_lanes),
    .event_soft_drop   (event_soft_drop),
    .event_ext_refused (event_ext_refused)
);

// soft commands, registered once for each slice
wire [3:0]    launch_valid;
wire [3:0]    launch_extrinsic;
wire [3:0]    launch_slot;
wire [3:0]    launch_refuse;
wire [3:0]    launch_syn_zero;
wire [7:0]    launch_group;
wire [27:0]   launch_beat;
wire [1023:0] launch_llr;

xtp_top_soft_launch u_soft_launch0 (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .scan_en        (scan_en),
    .load           (soft_load),
    .valid          (soft_valid),
    .extrinsic      (soft_extrinsic),
    .slot           (soft_slot),
    .refuse         (soft_refuse),
    .syn_zero       (soft_syn_zero),
    .group          (soft_group),
    .beat           (soft_beat),
    .llr            (soft_llr[255:0]),
    .soft_valid     (launch_valid[0]),
    .soft_extrinsic (launch_extrinsic[0]),
    .soft_slot      (launch_slot[0]),
    .soft_refuse    (launch_refuse[0]),
    .soft_syn_zero  (launch_syn_zero[0]),
    .soft_group     (launch_group[1:0]),
    .soft_beat      (launch_beat[6:0]),
    .soft_llr       (launch_llr[255:0])
);

xtp_top_soft_launch u_soft_launch1 (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .scan_en        (scan_en),
    .load           (soft_load),
    .valid          (soft_valid),
    .extrinsic      (soft_extrinsic),
    .slot           (soft_slot),
    .refuse         (soft_refuse),
    .syn_zero       (soft_syn_zero),
    .group          (soft_group),
    .beat           (soft_beat),
    .llr            (soft_llr[511:256]),
    .soft_valid     (launch_valid[1]),
    .soft_extrinsic (launch_extrinsic[1]),
    .soft_slot      (launch_slot[1]),
    .soft_refuse    (launch_refuse[1]),
    .soft_syn_zero  (launch_syn_zero[1]),
    .soft_group     (launch_group[3:2]),
    .soft_beat      (launch_beat[13:7]),
    .soft_llr       (launch_llr[511:256])
);

xtp_top_soft_launch u_soft_launch2 (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .scan_en        (scan_en),
    .load           (soft_load),
    .valid          (soft_valid),
    .extrinsic      (soft_extrinsic),
    .slot           (soft_slot),
    .refuse         (soft_refuse),
    .syn_zero       (soft_syn_zero),
    .group          (soft_group),
    .beat           (soft_beat),
    .llr            (soft_llr[767:512]),
    .soft_valid     (launch_valid[2]),
    .soft_extrinsic (launch_extrinsic[2]),
    .soft_slot      (launch_slot[2]),
    .soft_refuse    (launch_refuse[2]),
    .soft_syn_zero  (launch_syn_zero[2]),
    .soft_group     (launch_group[5:4]),
    .soft_beat      (launch_beat[20:14]),
    .soft_llr       (launch_llr[767:512])
);

xtp_top_soft_launch u_soft_launch3 (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .scan_en        (scan_en),
    .load           (soft_load),
    .valid          (soft_valid),
    .extrinsic      (soft_extrinsic),
    .slot           (soft_slot),
    .refuse         (soft_refuse),
    .syn_zero       (soft_syn_zero),
    .group          (soft_group),
    .beat           (soft_beat),
    .llr            (soft_llr[1023:768]),
    .soft_valid     (launch_valid[3]),
    .soft_extrinsic (launch_extrinsic[3]),
    .soft_slot      (launch_slot[3]),
    .soft_refuse    (launch_refuse[3]),
    .soft_syn_zero  (launch_syn_zero[3]),
    .soft_group     (launch_group[7:6]),
    .soft_beat      (launch_beat[27:21]),
    .soft_llr       (launch_llr[1023:768])
);

// slices, with SOFT_LANES read back from slice 0
xtp_slice u_slice0 (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:0]),
    .scan_out       (scan_out[9:0]),
    .cmd0_valid     (command0_write),
    .cmd0_group     (command0_group),
    .cmd0_word      (command0_word),
    .cmd0_fresh     (command0_fresh),
    .cmd0_data      (command0_data[63:0]),
    .cmd1_valid     (command1_write),
    .cmd1_group     (command1_group),
    .cmd1_word      (command1_word),
    .cmd1_fresh     (command1_fresh),
    .cmd1_data      (command1_data[63:0]),
    .wr_valid       (unused_write_valid[3:0]),
    .wr_nonzero     (slice_nonzero[3:0]),
    .rd_valid       (slice_rd_valid),
    .rd_group       (slice_rd_group),
    .rd_word        (slice_rd_word),
    .rd_data_valid  (slice_rd_data_valid[0]),
    .rd_data        (slice_rd_data[63:0]),
    .soft_valid     (launch_valid[0]),
    .soft_extrinsic (launch_extrinsic[0]),
    .soft_slot      (launch_slot[0]),
    .soft_refuse    (launch_refuse[0]),
    .soft_syn_zero  (launch_syn_zero[0]),
    .soft_group     (launch_group[1:0]),
    .soft_beat      (launch_beat[6:0]),
    .soft_llr       (launch_llr[255:0]),
    .soft_ready     (unused_soft_ready[0]),
    .ext_valid      (unused_ext_valid[0]),
    .ext_data       (slice_ext_data[255:0]),
    .soft_lanes     (soft_lanes)
);

xtp_slice u_slice1 (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:10]),
    .scan_out       (scan_out[19:10]),
    .cmd0_valid     (command0_write),
    .cmd0_group     (command0_group),
    .cmd0_word      (command0_word),
    .cmd0_fresh     (command0_fresh),
    .cmd0_data      (command0_data[127:64]),
    .cmd1_valid     (command1_write),
    .cmd1_group     (command1_group),
    .cmd1_word      (command1_word),
    .cmd1_fresh     (command1_fresh),
    .cmd1_data      (command1_data[127:64]),
    .wr_valid       (unused_write_valid[7:4]),
    .wr_nonzero     (slice_nonzero[7:4]),
    .rd_valid       (slice_rd_valid),
    .rd_group       (slice_rd_group),
    .rd_word        (slice_rd_word),
    .rd_data_valid  (slice_rd_data_valid[1]),
    .rd_data        (slice_rd_data[127:64]),
    .soft_valid     (launch_valid[1]),
    .soft_extrinsic (launch_extrinsic[1]),
    .soft_slot      (launch_slot[1]),
    .soft_refuse    (launch_refuse[1]),
    .soft_syn_zero  (launch_syn_zero[1]),
    .soft_group     (launch_group[3:2]),
    .soft_beat      (launch_beat[13:7]),
    .soft_llr       (launch_llr[511:256]),
    .soft_ready     (unused_soft_ready[1]),
    .ext_valid      (unused_ext_valid[1]),
    .ext_data       (slice_ext_data[511:256]),
    .soft_lanes     (unused_lanes[6:0])
);

xtp_slice u_slice2 (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:20]),
    .scan_out       (scan_out[29:20]),
    .cmd0_valid     (command0_write),
    .cmd0_group     (command0_group),
    .cmd0_word      (command0_word),
    .cmd0_fresh     (command0_fresh),
    .cmd0_data      (command0_data[191:128]),
    .cmd1_valid     (command1_write),
    .cmd1_group     (command1_group),
    .cmd1_word      (command1_word),
    .cmd1_fresh     (command1_fresh),
    .cmd1_data      (command1_data[191:128]),
    .wr_valid       (unused_write_valid[11:8]),
    .wr_nonzero     (slice_nonzero[11:8]),
    .rd_valid       (slice_rd_valid),
    .rd_group       (slice_rd_group),
    .rd_word        (slice_rd_word),
    .rd_data_valid  (unused_rd_data_valid[0]),
    .rd_data        (slice_rd_data[191:128]),
    .soft_valid     (launch_valid[2]),
    .soft_extrinsic (launch_extrinsic[2]),
    .soft_slot      (launch_slot[2]),
    .soft_refuse    (launch_refuse[2]),
    .soft_syn_zero  (launch_syn_zero[2]),
    .soft_group     (launch_group[5:4]),
    .soft_beat      (launch_beat[20:14]),
    .soft_llr       (launch_llr[767:512]),
    .soft_ready     (unused_soft_ready[2]),
    .ext_valid      (unused_ext_valid[2]),
    .ext_data       (slice_ext_data[767:512]),
    .soft_lanes     (unused_lanes[13:7])
);

xtp_slice u_slice3 (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:30]),
    .scan_out       (scan_out[39:30]),
    .cmd0_valid     (command0_write),
    .cmd0_group     (command0_group),
    .cmd0_word      (command0_word),
    .cmd0_fresh     (command0_fresh),
    .cmd0_data      (command0_data[255:192]),
    .cmd1_valid     (command1_write),
    .cmd1_group     (command1_group),
    .cmd1_word      (command1_word),
    .cmd1_fresh     (command1_fresh),
    .cmd1_data      (command1_data[255:192]),
    .wr_valid       (unused_write_valid[15:12]),
    .wr_nonzero     (slice_nonzero[15:12]),
    .rd_valid       (slice_rd_valid),
    .rd_group       (slice_rd_group),
    .rd_word        (slice_rd_word),
    .rd_data_valid  (unused_rd_data_valid[1]),
    .rd_data        (slice_rd_data[255:192]),
    .soft_valid     (launch_valid[3]),
    .soft_extrinsic (launch_extrinsic[3]),
    .soft_slot      (launch_slot[3]),
    .soft_refuse    (launch_refuse[3]),
    .soft_syn_zero  (launch_syn_zero[3]),
    .soft_group     (launch_group[7:6]),
    .soft_beat      (launch_beat[27:21]),
    .soft_llr       (launch_llr[1023:768]),
    .soft_ready     (unused_soft_ready[3]),
    .ext_valid      (unused_ext_valid[3]),
    .ext_data       (slice_ext_data[1023:768]),
    .soft_lanes     (unused_lanes[20:14])
);

endmodule
