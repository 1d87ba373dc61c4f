  // mismatches
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (edge %0d, %0t)", message, edge_count, $realtime);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t edge %0d] %s", $realtime, edge_count, message);
  endfunction

  // queued stimulus
  typedef struct {
    int group;
    int member;
    int beat;
    bit fail;
    bit [255:0] data;
    int delay;
    int tag;
    bit measure;
    bit boundary;
  } hard_item_t;

  typedef struct {
    int group;
    int slot;
    bit mode;
    int beat;
    bit [1023:0] llr;
    int delay;
    int tag;
    bit pass_first;
    bit pass_last;
  } soft_item_t;

  // transfers reach the model LAG edges late, so that a beat can still be
  // marked as near a recovery that was accepted just after it
  localparam int EV_HARD = 0;
  localparam int EV_SOFT = 1;
  localparam int EV_REG_WRITE = 2;
  localparam int EV_REG_READ = 3;
  localparam int EV_RB_START = 4;
  localparam int EV_RB_SECTOR = 5;
  localparam int EV_REBUILD_START = 6;
  localparam int EV_REBUILD_HOLD = 7;
  localparam int EV_CORE_RESET = 8;
  localparam int EV_IRQ_CHECK = 9;

  // read checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_MODEL = 1;
  localparam int CHECK_MODEL_OR_ZERO = 2;

  typedef struct {
    longint at_edge;
    int kind;
    int stream;
    int group;
    int member;
    int beat;
    bit fail;
    bit [255:0] hard_data;
    int slot;
    bit mode;
    bit [1023:0] llr;
    bit [7:0] addr;
    bit [31:0] value;
    int option;
  } event_t;

  typedef struct {
    int group;
    int slot;
    int beat;
    bit [1023:0] data;
    longint at_edge;
  } ext_seen_t;

  typedef struct {
    int kind;
    int stream;
    int group;
    int member;
    int span;
    longint first_edge;
    longint last_edge;
  } span_t;

  class rb_capture;
    int group;
    bit crc_ok;
    bit [127:0] word[256];
    longint first_edge;
    bit stalled;
  endclass

  // engine state
  longint edge_count;
  bit engine_on;
  bit core_discard;
  bit outputs_checked;
  bit change_check_on;
  longint quiet_from;
  longint quiet_to;
  event_t events[$];
  longint boundary_edge[$];
  longint tag_edge[int];
  span_t span_log[$];

  hard_item_t hs_queue[2][$];
  hard_item_t hs_current[2];
  bit hs_presenting[2];
  bit hs_ready_prev[2];
  longint hs_first[2];
  int hard_accepted_count[2];

  soft_item_t sx_queue[$];
  soft_item_t sx_current;
  bit sx_presenting;
  bit sx_ready_prev;
  longint sx_pass_first;
  int soft_accepted_count;

  bit ext_valid_prev;
  ext_seen_t ext_prev;
  ext_seen_t ext_seen[$];
  int ext_observed_count;

  int rb_mode;
  int rb_ready_percent;
  bit rb_ready_prev;
  bit rb_stall_seen;
  bit rb_valid_prev;
  bit [127:0] rb_data_prev;
  bit [1:0] rb_group_prev;
  bit rb_last_prev;
  bit rb_crc_ok_prev;
  rb_capture rb_current;
  int rb_count;
  rb_capture rb_sectors[$];
  int rb_order[$];
  int rb_sector_count;
  int rb_words_total;

  // figures
  int fig_hard_span;
  int fig_soft_span;
  int fig_ext_span;
  int fig_ext_latency;
  int latency_count[16];
  longint last_update_edge;
  bit contended_ext[longint];
  longint missing_reported;

  bit trace_soft;
  bit trace_hard;
  bit trace_rb;

  // captured extrinsic beats
  bit ext_capture_on;
  ext_seen_t ext_capture[$];
  bit ext_missing_check;

  // close seen through refusals
  int close_watch_group;
  bit close_watch_hit;

  localparam int RB_ALWAYS = 0;
  localparam int RB_RANDOM = 1;
  localparam int RB_HOLD = 2;

  function automatic void push_event(event_t ev);
    ev.at_edge = edge_count;
    events.push_back(ev);
  endfunction

  function automatic bit near_boundary(longint at_edge);
    foreach (boundary_edge[i])
      if (at_edge >= boundary_edge[i] - WINDOW && at_edge <= boundary_edge[i] + WINDOW)
        return 1;
    return 0;
  endfunction

  // fields beside a low valid or request carry noise, which the block must ignore.
  // the workload run keeps them steady, so that its activity for power is unchanged.
  bit idle_noise;

  function automatic bit [1023:0] noise();
    bit [1023:0] value;
    for (int i = 0; i < 32; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // hard streams

  function automatic void hard_accepted(int n);
    hard_item_t it;
    event_t ev;
    it = hs_current[n];
    hs_presenting[n] = 0;
    hard_accepted_count[n]++;
    if (trace_hard && (it.beat == 0 || it.beat == WORDS - 1))
      note($sformatf("hs%0d accepted slot %0d member %0d beat %0d%s", n, it.group, it.member, it.beat, it.fail ? " (failure)" : ""));
    if (it.tag != 0)
      tag_edge[it.tag] = edge_count;
    if (it.boundary && it.beat == 0)
      boundary_edge.push_back(edge_count);
    if (it.measure) begin
      if (it.beat == 0)
        hs_first[n] = edge_count;
      if (it.beat == WORDS - 1 && hs_first[n] >= 0) begin
        span_t s;
        s.kind = 0;
        s.stream = n;
        s.group = it.group;
        s.member = it.member;
        s.first_edge = hs_first[n];
        s.last_edge = edge_count;
        s.span = int'(edge_count - hs_first[n] + 1);
        span_log.push_back(s);
        if (s.span > fig_hard_span)
          fig_hard_span = s.span;
        hs_first[n] = -1;
      end
    end
    if (core_discard)
      return;
    ev = '{default: 0};
    ev.kind = EV_HARD;
    ev.stream = n;
    ev.group = it.group;
    ev.member = it.member;
    ev.beat = it.beat;
    ev.fail = it.fail;
    ev.hard_data = it.data;
    push_event(ev);
  endfunction

  function automatic void hard_drive(int n);
    bit [1023:0] filler;
    if (!hs_presenting[n] && hs_queue[n].size() > 0) begin
      if (hs_queue[n][0].delay > 0) begin
        hs_queue[n][0].delay--;
      end else begin
        hs_current[n] = hs_queue[n].pop_front();
        hs_presenting[n] = 1;
      end
    end
    hs_valid[n] = hs_presenting[n];
    if (hs_presenting[n]) begin
      hs_group[n] = hs_current[n].group[1:0];
      hs_member[n] = hs_current[n].member[3:0];
      hs_beat[n] = hs_current[n].beat[6:0];
      hs_fail[n] = hs_current[n].fail;
      hs_data[n] = hs_current[n].data;
    end else if (idle_noise) begin
      hs_group[n] = 2'($urandom);
      hs_member[n] = 4'($urandom);
      hs_beat[n] = 7'($urandom);
      hs_fail[n] = 1'($urandom);
      filler = noise();
      hs_data[n] = filler[255:0];
    end
  endfunction

  // soft exchange

  function automatic void soft_accepted();
    soft_item_t it;
    event_t ev;
    it = sx_current;
    sx_presenting = 0;
    soft_accepted_count++;
    if (trace_soft)
      note($sformatf("soft accepted group %0d slot %0d mode %0d beat %0d", it.group, it.slot, it.mode, it.beat));
    if (it.tag != 0)
      tag_edge[it.tag] = edge_count;
    if (!it.mode)
      last_update_edge = edge_count;
    else if (edge_count - last_update_edge <= update_interval + 2)
      contended_ext[edge_count] = 1;
    if (it.pass_first)
      sx_pass_first = edge_count;
    if (it.pass_last && sx_pass_first >= 0) begin
      span_t s;
      s.kind = it.mode ? 2 : 1;
      s.stream = it.slot;
      s.group = it.group;
      s.member = 0;
      s.first_edge = sx_pass_first;
      s.last_edge = edge_count;
      s.span = int'(edge_count - sx_pass_first + 1);
      span_log.push_back(s);
      if (it.mode && s.span > fig_ext_span)
        fig_ext_span = s.span;
      if (!it.mode && s.span > fig_soft_span)
        fig_soft_span = s.span;
      sx_pass_first = -1;
    end
    if (core_discard)
      return;
    ev = '{default: 0};
    ev.kind = EV_SOFT;
    ev.group = it.group;
    ev.slot = it.slot;
    ev.mode = it.mode;
    ev.beat = it.beat;
    ev.llr = it.llr;
    push_event(ev);
  endfunction

  function automatic void soft_drive();
    if (!sx_presenting && sx_queue.size() > 0) begin
      if (sx_queue[0].delay > 0) begin
        sx_queue[0].delay--;
      end else begin
        sx_current = sx_queue.pop_front();
        sx_presenting = 1;
      end
    end
    sx_llr_valid = sx_presenting;
    if (sx_presenting) begin
      sx_llr_group = sx_current.group[1:0];
      sx_llr_slot = sx_current.slot[0];
      sx_llr_mode = sx_current.mode;
      sx_llr_beat = sx_current.beat[6:0];
      sx_llr_data = sx_current.llr;
    end else if (idle_noise) begin
      sx_llr_group = 2'($urandom);
      sx_llr_slot = 1'($urandom);
      sx_llr_mode = 1'($urandom);
      sx_llr_beat = 7'($urandom);
      sx_llr_data = noise();
    end
  endfunction

  // extrinsic output

  function automatic void ext_observed();
    ext_observed_count++;
    if (!outputs_checked)
      return;
    ext_prev.at_edge = edge_count;
    ext_seen.push_back(ext_prev);
  endfunction

  function automatic void compare_ext();
    while (ext_seen.size() > 0 && m.ext_queue.size() > 0) begin
      ext_seen_t seen;
      ext_expect_t wanted;
      int latency;
      bit contended;
      seen = ext_seen.pop_front();
      wanted = m.ext_queue.pop_front();
      if (ext_capture_on)
        ext_capture.push_back(seen);
      latency = int'(seen.at_edge - wanted.accept_edge);
      contended = contended_ext.exists(wanted.accept_edge);
      if (contended)
        contended_ext.delete(wanted.accept_edge);
      if (latency >= 0 && latency < 16)
        latency_count[latency]++;
      if (!contended && latency > fig_ext_latency)
        fig_ext_latency = latency;
      if (seen.group != wanted.group || seen.slot != wanted.slot || seen.beat != wanted.beat)
        fail($sformatf("extrinsic beat tags group %0d slot %0d beat %0d, expected group %0d slot %0d beat %0d",
                       seen.group, seen.slot, seen.beat, wanted.group, wanted.slot, wanted.beat));
      // the limit of 8 applies without contention, not to a request that waits
      // behind an update beat
      if (latency < 1 || latency > (contended ? 8 + update_interval : 8))
        fail($sformatf("extrinsic latency %0d edges (accepted at edge %0d%s)", latency, wanted.accept_edge,
                       contended ? ", behind an update beat" : ""));
      if (seen.data === wanted.data)
        continue;
      if (wanted.either && seen.data == 0)
        continue;
      if (close_watch_group == wanted.group && !wanted.refused && seen.data == 0) begin
        // close landed in the core
        m.close(4'b1 << wanted.group);
        m.count(CNT_EXT_REFUSED);
        void'(m.refuse_from(wanted.group, 0));
        close_watch_hit = 1;
        close_watch_group = -1;
        note($sformatf("close of slot %0d seen landing before the beat accepted at edge %0d", wanted.group, wanted.accept_edge));
        continue;
      end
      fail($sformatf("extrinsic data group %0d slot %0d beat %0d accepted at edge %0d: seen %0h expected %0h%s",
                     wanted.group, wanted.slot, wanted.beat, wanted.accept_edge, seen.data[63:0], wanted.data[63:0],
                     wanted.refused ? " (refused)" : ""));
    end
    if (ext_missing_check && m.ext_queue.size() > 0 && ext_seen.size() == 0
        && m.ext_queue[0].accept_edge + 8 + update_interval <= edge_count && m.ext_queue[0].accept_edge != missing_reported) begin
      missing_reported = m.ext_queue[0].accept_edge;
      fail($sformatf("no extrinsic beat within %0d edges for group %0d slot %0d beat %0d accepted at edge %0d",
                     8 + update_interval, m.ext_queue[0].group, m.ext_queue[0].slot, m.ext_queue[0].beat, m.ext_queue[0].accept_edge));
    end
    if (ext_seen.size() > 0 && m.ext_queue.size() == 0 && ext_seen[0].at_edge + LAG + 1 < edge_count)
      fail($sformatf("extrinsic beat group %0d slot %0d beat %0d with no request", ext_seen[0].group, ext_seen[0].slot, ext_seen[0].beat));
  endfunction

  // rebuilt sectors

  function automatic void rb_observed();
    event_t ev;
    rb_words_total++;
    if (!outputs_checked)
      return;
    if (rb_current == null) begin
      rb_current = new();
      rb_current.group = rb_group_prev;
      rb_current.crc_ok = rb_crc_ok_prev;
      rb_current.first_edge = edge_count;
      rb_current.stalled = rb_stall_seen;
      rb_count = 0;
      rb_order.push_back(rb_group_prev);
      ev = '{default: 0};
      ev.kind = EV_RB_START;
      ev.group = rb_group_prev;
      push_event(ev);
    end
    if (rb_group_prev != rb_current.group)
      fail($sformatf("rb_group changes inside a sector at word %0d", rb_count));
    if (rb_crc_ok_prev != rb_current.crc_ok)
      fail($sformatf("rb_crc_ok changes inside a sector at word %0d", rb_count));
    if (rb_last_prev != (rb_count == 255))
      fail($sformatf("rb_last is %0d at word %0d", rb_last_prev, rb_count));
    rb_current.word[rb_count] = rb_data_prev;
    rb_count++;
    if (rb_count == 256) begin
      rb_sectors.push_back(rb_current);
      rb_current = null;
      rb_stall_seen = 0;
      rb_sector_count++;
      ev = '{default: 0};
      ev.kind = EV_RB_SECTOR;
      push_event(ev);
    end
  endfunction

  function automatic void compare_rb_sector();
    rb_capture seen;
    rebuilt_sector wanted;
    int g;
    int wrong;
    seen = rb_sectors.pop_front();
    g = seen.group;
    if (m.rebuild_queue[g].size() == 0) begin
      fail($sformatf("rebuilt sector for slot %0d that no group should give", g));
      return;
    end
    wanted = m.rebuild_queue[g].pop_front();
    wrong = 0;
    for (int k = 0; k < 256; k++) begin
      if (seen.word[k] !== wanted.image.word[k / 2][128 * (k % 2) +: 128]) begin
        if (wrong < 4)
          $display("  rb word %0d: seen %h expected %h", k, seen.word[k], wanted.image.word[k / 2][128 * (k % 2) +: 128]);
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("rebuilt sector of slot %0d: %0d of 256 words differ", g, wrong));
    if (seen.crc_ok != wanted.crc_ok)
      fail($sformatf("rb_crc_ok %0d for slot %0d, expected %0d", seen.crc_ok, g, wanted.crc_ok));
    m.rebuild_sent(g);
  endfunction

  function automatic void rb_drive();
    case (rb_mode)
      RB_ALWAYS: rb_ready = 1;
      RB_RANDOM: rb_ready = ($urandom % 100) < rb_ready_percent;
      default: rb_ready = 0;
    endcase
  endfunction

  // model

  function automatic void process_event(event_t ev);
    bit [31:0] wanted;
    bit [31:0] care;
    case (ev.kind)
      EV_HARD: m.hard_beat(ev.stream, ev.group, ev.member, ev.beat, ev.fail, ev.hard_data);
      EV_SOFT: void'(m.soft_beat(ev.group, ev.slot, ev.mode, ev.beat, ev.llr, ev.at_edge, near_boundary(ev.at_edge)));
      EV_REG_WRITE: if (ev.option == 0) m.write_reg(ev.addr, ev.value);
      EV_REG_READ: begin
        wanted = m.read_reg(ev.addr, care);
        if (ev.option == CHECK_MODEL_OR_ZERO && ev.value == 0) begin
        end else if (ev.option != CHECK_NONE) begin
          if (ev.addr >= REG_COUNT0 && ev.addr < REG_COUNT0 + COUNTERS) begin
            if (care != 0 && !m.counter_fits(ev.addr - REG_COUNT0, ev.value))
              fail($sformatf("register 0x%02h reads %0d, expected %0d..%0d", ev.addr, ev.value,
                             m.count_low[ev.addr - REG_COUNT0], m.count_high[ev.addr - REG_COUNT0]));
          end else if (ev.addr >= REG_GROUP0 && ev.addr < REG_GROUP0 + 4 && m.may_be_free(ev.addr - REG_GROUP0)
                       && ev.value[1:0] == SLOT_FREE) begin
            if (ev.value[31:22] != 0 || ev.value[2])
              fail($sformatf("register 0x%02h reads %08h for a slot whose rebuild read may be over", ev.addr, ev.value));
          end else if ((ev.value & care) != (wanted & care)) begin
            fail($sformatf("register 0x%02h reads %08h, expected %08h (bits %08h compared)", ev.addr, ev.value, wanted, care));
          end
          m.resolve_read(ev.addr, ev.value, care);
        end
      end
      EV_RB_START: m.rebuild_started(ev.group);
      EV_RB_SECTOR: compare_rb_sector();
      EV_REBUILD_START: m.rebuild_started(ev.group);
      EV_REBUILD_HOLD: m.rebuild_hold(ev.group);
      EV_CORE_RESET: begin
        m.reset_core();
        ext_seen.delete();
        ext_missing_check = 1;
      end
      EV_IRQ_CHECK: begin
        int level;
        level = m.irq_level();
        if (level != 2 && ev.value[0] != level[0])
          fail($sformatf("reg_irq is %0d, expected %0d (status %02h enable %02h)", ev.value[0], level, m.status_sure, m.irq_enable));
      end
      default: ;
    endcase
    while (m.ambiguity.size() > 0)
      fail({"test ambiguity: ", m.ambiguity.pop_front()});
  endfunction

  function automatic void dispatch(bit all);
    while (events.size() > 0 && (all || events[0].at_edge + LAG <= edge_count))
      process_event(events.pop_front());
  endfunction

  // one clk cycle
  function automatic void cycle_step();
    bit ready_now[2];
    bit sx_ready_now;
    ready_now[0] = hs_ready[0];
    ready_now[1] = hs_ready[1];
    sx_ready_now = sx_llr_ready;

    if (edge_count >= quiet_from && edge_count <= quiet_to) begin
      if (hs_ready[0] !== 1'b0 || hs_ready[1] !== 1'b0 || sx_llr_ready !== 1'b0 || sx_ext_valid !== 1'b0 || rb_valid !== 1'b0)
        fail($sformatf("a port is open while the core is in reset: hs_ready %b%b sx_llr_ready %b sx_ext_valid %b rb_valid %b",
                       hs_ready[1], hs_ready[0], sx_llr_ready, sx_ext_valid, rb_valid));
    end

    if (trace_rb && (rb_valid_prev || rb_current != null))
      note($sformatf("rb_valid %b rb_ready %b word %0d", rb_valid_prev, rb_ready_prev, rb_count));
    if (engine_on) begin
      for (int n = 0; n < 2; n++)
        if (hs_presenting[n] && hs_ready_prev[n])
          hard_accepted(n);
      if (sx_presenting && sx_ready_prev)
        soft_accepted();
      if (ext_valid_prev)
        ext_observed();
      if (rb_valid_prev && rb_ready_prev)
        rb_observed();
      else if (outputs_checked && rb_current != null && !rb_valid_prev) begin
        if (!rb_current.stalled)
          fail($sformatf("rb_valid low inside a rebuilt sector that rb_ready never held, after word %0d", rb_count - 1));
      end
      if (!rb_ready_prev && (rb_current != null || rb_valid_prev))
        rb_stall_seen = 1;
      if (rb_current != null)
        rb_current.stalled |= rb_stall_seen;
      dispatch(0);
      compare_ext();
    end

    for (int n = 0; n < 2; n++)
      hard_drive(n);
    soft_drive();
    rb_drive();

    hs_ready_prev[0] = ready_now[0];
    hs_ready_prev[1] = ready_now[1];
    sx_ready_prev = sx_ready_now;
    ext_valid_prev = sx_ext_valid === 1'b1;
    ext_prev.group = sx_ext_group;
    ext_prev.slot = sx_ext_slot;
    ext_prev.beat = sx_ext_beat;
    ext_prev.data = sx_ext_data;
    rb_valid_prev = rb_valid === 1'b1;
    rb_ready_prev = rb_ready;
    rb_data_prev = rb_data;
    rb_group_prev = rb_group;
    rb_last_prev = rb_last;
    rb_crc_ok_prev = rb_crc_ok;
  endfunction

  initial begin
    edge_count = 0;
    engine_on = 0;
    core_discard = 0;
    outputs_checked = 0;
    change_check_on = 0;
    quiet_from = 1;
    quiet_to = 0;
    for (int n = 0; n < 2; n++) begin
      hs_presenting[n] = 0;
      hs_ready_prev[n] = 0;
      hs_first[n] = -1;
      hard_accepted_count[n] = 0;
      hs_valid[n] = 0;
      hs_data[n] = 0;
      hs_group[n] = 0;
      hs_member[n] = 0;
      hs_beat[n] = 0;
      hs_fail[n] = 0;
    end
    sx_presenting = 0;
    sx_ready_prev = 0;
    sx_pass_first = -1;
    soft_accepted_count = 0;
    sx_llr_valid = 0;
    sx_llr_data = 0;
    sx_llr_group = 0;
    sx_llr_slot = 0;
    sx_llr_mode = 0;
    sx_llr_beat = 0;
    ext_valid_prev = 0;
    ext_observed_count = 0;
    rb_mode = RB_ALWAYS;
    rb_ready_percent = 100;
    rb_ready = 0;
    rb_ready_prev = 0;
    rb_stall_seen = 0;
    rb_valid_prev = 0;
    rb_current = null;
    rb_count = 0;
    rb_sector_count = 0;
    rb_words_total = 0;
    fig_hard_span = 0;
    fig_soft_span = 0;
    fig_ext_span = 0;
    fig_ext_latency = 0;
    last_update_edge = -100;
    missing_reported = -1;
    close_watch_group = -1;
    close_watch_hit = 0;
    ext_capture_on = 0;
    ext_missing_check = 1;
    trace_soft = $test$plusargs("trace_soft");
    trace_hard = $test$plusargs("trace_hard");
    trace_rb = $test$plusargs("trace_rb");
    scan_en = 0;
    scan_in = 0;
    forever begin
      @(posedge clk);
      edge_count++;
      #(clk_period * 0.25);
      cycle_step();
    end
  end

  // handshake output timing
  realtime clk_edge_time;
  realtime pclk_edge_time;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  always @(hs_ready[0] or hs_ready[1] or sx_llr_ready or sx_ext_valid or rb_valid)
    if (change_check_on && $realtime - clk_edge_time > 0.001)
      fail($sformatf("a clk-domain handshake output changed %0.3f ns after the clock edge", $realtime - clk_edge_time));

  always @(reg_ack)
    if (change_check_on && $realtime - pclk_edge_time > 0.001)
      fail($sformatf("reg_ack changed %0.3f ns after the pclk edge", $realtime - pclk_edge_time));

  // register port requester
  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    int id;
    int check;
    bit model_write;
  } reg_request_t;

  reg_request_t reg_queue[$];
  reg_request_t reg_current;
  bit [31:0] reg_result[int];
  int reg_next_id;
  int reg_state;
  int reg_wait;
  int reg_hold;
  bit [31:0] reg_seen_data;
  bit reg_manual;
  bit reg_ack_prev;
  longint pedge_count;
  int reg_latency_max;
  int reg_accesses;

  function automatic void pclk_step();
    bit ack;
    ack = reg_ack === 1'b1;
    if (reg_manual) begin
      reg_ack_prev = ack;
      return;
    end
    case (reg_state)
      0: begin
        if (ack && engine_on)
          fail("reg_ack high with no request");
        if (reg_queue.size() > 0) begin
          reg_current = reg_queue.pop_front();
          reg_req = 1;
          reg_wr = reg_current.write;
          reg_addr = reg_current.addr;
          reg_wdata = reg_current.write ? reg_current.data : $urandom;
          reg_state = 1;
          reg_wait = 0;
        end
      end
      1: begin
        reg_wait++;
        if (ack) begin
          event_t ev;
          reg_accesses++;
          if (reg_wait > reg_latency_max)
            reg_latency_max = reg_wait;
          reg_result[reg_current.id] = reg_rdata;
          reg_seen_data = reg_rdata;
          ev = '{default: 0};
          ev.addr = reg_current.addr;
          ev.value = reg_rdata;
          if (reg_current.write) begin
            if (reg_rdata !== 32'b0)
              fail($sformatf("reg_rdata %08h on the acknowledge of a write", reg_rdata));
            ev.kind = EV_REG_WRITE;
            ev.value = reg_current.data;
            ev.option = reg_current.model_write ? 0 : 1;
          end else begin
            ev.kind = EV_REG_READ;
            ev.option = reg_current.check;
          end
          push_event(ev);
          reg_hold = $urandom % 3;
          reg_state = 3;
          reg_wait = 0;
        end else if (reg_wait > 400) begin
          fail($sformatf("no reg_ack for the access to 0x%02h", reg_current.addr));
          reg_state = 0;
          reg_req = 0;
        end
      end
      3: begin
        // request held a little longer
        if (!ack || reg_rdata !== reg_seen_data)
          fail("reg_ack or reg_rdata changes while reg_req is still high");
        if (reg_hold == 0) begin
          reg_req = 0;
          reg_wr = 0;
          if (idle_noise) begin
            reg_wr = 1'($urandom);
            reg_addr = 8'($urandom);
            reg_wdata = $urandom;
          end
          reg_state = 2;
        end else begin
          reg_hold--;
        end
      end
      default: begin
        reg_wait++;
        if (!ack) begin
          reg_state = 0;
        end else if (reg_wait > 400) begin
          fail("reg_ack stays high after the request fell");
          reg_state = 0;
        end
      end
    endcase
    reg_ack_prev = ack;
  endfunction

  initial begin
    reg_req = 0;
    reg_wr = 0;
    reg_addr = 0;
    reg_wdata = 0;
    reg_next_id = 1;
    reg_state = 0;
    reg_wait = 0;
    reg_manual = 0;
    reg_ack_prev = 0;
    pedge_count = 0;
    reg_latency_max = 0;
    reg_accesses = 0;
    forever begin
      @(posedge pclk);
      pedge_count++;
      #(pclk_period * 0.25);
      pclk_step();
    end
  end
