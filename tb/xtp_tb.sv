module xtp_tb;
  import xtp_model_pkg::*;

  localparam int SCAN_PORTS = 60;
  localparam int LAG = 8;
  localparam int WINDOW = 6;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic prst_n;
  logic scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire [SCAN_PORTS-1:0] scan_out;

  logic sx_llr_valid;
  wire sx_llr_ready;
  logic [1023:0] sx_llr_data;
  logic [1:0] sx_llr_group;
  logic sx_llr_slot;
  logic sx_llr_mode;
  logic [6:0] sx_llr_beat;
  wire sx_ext_valid;
  wire [1023:0] sx_ext_data;
  wire [1:0] sx_ext_group;
  wire sx_ext_slot;
  wire [6:0] sx_ext_beat;

  logic hs_valid[2];
  wire hs_ready[2];
  logic [255:0] hs_data[2];
  logic [1:0] hs_group[2];
  logic [3:0] hs_member[2];
  logic [6:0] hs_beat[2];
  logic hs_fail[2];

  wire rb_valid;
  logic rb_ready;
  wire [127:0] rb_data;
  wire [1:0] rb_group;
  wire rb_last;
  wire rb_crc_ok;

  logic reg_req;
  logic reg_wr;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;

  xtp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .prst_n(prst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sx_llr_valid(sx_llr_valid),
    .sx_llr_ready(sx_llr_ready),
    .sx_llr_data(sx_llr_data),
    .sx_llr_group(sx_llr_group),
    .sx_llr_slot(sx_llr_slot),
    .sx_llr_mode(sx_llr_mode),
    .sx_llr_beat(sx_llr_beat),
    .sx_ext_valid(sx_ext_valid),
    .sx_ext_data(sx_ext_data),
    .sx_ext_group(sx_ext_group),
    .sx_ext_slot(sx_ext_slot),
    .sx_ext_beat(sx_ext_beat),
    .hs0_valid(hs_valid[0]),
    .hs0_ready(hs_ready[0]),
    .hs0_data(hs_data[0]),
    .hs0_group(hs_group[0]),
    .hs0_member(hs_member[0]),
    .hs0_beat(hs_beat[0]),
    .hs0_fail(hs_fail[0]),
    .hs1_valid(hs_valid[1]),
    .hs1_ready(hs_ready[1]),
    .hs1_data(hs_data[1]),
    .hs1_group(hs_group[1]),
    .hs1_member(hs_member[1]),
    .hs1_beat(hs_beat[1]),
    .hs1_fail(hs_fail[1]),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_data(rb_data),
    .rb_group(rb_group),
    .rb_last(rb_last),
    .rb_crc_ok(rb_crc_ok),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  // run settings
  string test_name;
  int seed;
  real clk_period;
  real pclk_period;
  real pclk_phase;
  xtp_model m;
  int lanes;
  int update_interval;
  int failures;
  realtime watchdog_ns;

  `include "xtp_tb_engine.svh"
  `include "xtp_tb_helpers.svh"

  // tasks that wait are class methods, so that verilator builds each once
  // instead of copying it into every caller
  class xtp_bench;
  `include "xtp_tb_tasks.svh"
  `include "xtp_tb_tests.svh"
  `include "xtp_tb_workload.svh"
  endclass

  xtp_bench bench;

  // clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    pclk_period = 5.0;
    pclk_phase = 1.37;
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // watchdog
  initial begin
    watchdog_ns = 150000.0;
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: run still going at %0t", $realtime));
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    idle_noise = test_name != "workload";
    failures = 0;
    m = new(64);
    lanes = 64;
    update_interval = 2;

    bench = new();

    bench.initial_reset();
    bench.read_id();

    case (test_name)
      "workload": bench.test_workload();
      "hard": bench.test_hard();
      "soft": bench.test_soft();
      "recover": bench.test_recover();
      "groups": bench.test_groups();
      "registers": bench.test_registers();
      "core_reset": bench.test_core_reset();
      "port_reset": bench.test_port_reset();
      "random": bench.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    bench.finish_run();
  end

endmodule
