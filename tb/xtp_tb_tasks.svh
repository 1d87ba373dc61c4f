    // waiting

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_hard_idle(int limit = 30000);
      int waited;
      waited = 0;
      while (!hard_idle()) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("hard streams stuck: hs0 %0d beats queued (presenting %0d, ready %b), hs1 %0d (presenting %0d, ready %b)",
                         hs_queue[0].size(), hs_presenting[0], hs_ready[0], hs_queue[1].size(), hs_presenting[1], hs_ready[1]));
          return;
        end
      end
    endtask

    task wait_soft_idle(int limit = 30000);
      int waited;
      waited = 0;
      while (!soft_idle()) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("soft exchange stuck: %0d beats queued, sx_llr_ready %b", sx_queue.size(), sx_llr_ready));
          return;
        end
      end
    endtask

    task wait_events();
      while (events.size() > 0)
        @(posedge clk);
    endtask

    task settle(int extra = 40);
      wait_hard_idle();
      wait_soft_idle();
      wait_cycles(extra);
      wait_events();
    endtask

    task wait_owner(int g, int limit = 4000);
      int waited;
      waited = 0;
      while (!(m.owned && m.owner == g && m.state[g] == SLOT_SOFT)) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("slot %0d never takes the soft state in the model", g));
          return;
        end
      end
      wait_cycles(32);
    endtask

    task wait_rebuilds(int limit = 6000);
      int waited;
      waited = 0;
      wait_events();
      while (rebuilds_pending() || events.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("rebuilt sectors still missing: slot states %0d %0d %0d %0d, %0d words of a sector seen",
                         m.state[0], m.state[1], m.state[2], m.state[3], rb_current == null ? 0 : rb_count));
          return;
        end
      end
    endtask

    // register port

    task wait_access(int id, output bit [31:0] result);
      while (!reg_result.exists(id))
        @(posedge pclk);
      result = reg_result[id];
      reg_result.delete(id);
    endtask

    task reg_access(bit write, bit [7:0] addr, bit [31:0] data, int check, output bit [31:0] result,
                              input bit model_write = 1);
      int id;
      id = start_access(write, addr, data, check, model_write);
      wait_access(id, result);
    endtask

    task reg_write(bit [7:0] addr, bit [31:0] data);
      bit [31:0] unused;
      reg_access(1, addr, data, CHECK_NONE, unused);
    endtask

    task reg_read(bit [7:0] addr, output bit [31:0] data);
      reg_access(0, addr, 0, CHECK_NONE, data);
    endtask

    task reg_check(bit [7:0] addr);
      bit [31:0] unused;
      reg_access(0, addr, 0, CHECK_MODEL, unused);
    endtask

    task check_registers();
      reg_check(REG_ID);
      reg_check(REG_CLOSE);
      reg_check(REG_IRQ_STATUS);
      reg_check(REG_IRQ_ENABLE);
      for (int g = 0; g < 4; g++)
        reg_check(REG_MEMBERS0 + 8'(g));
      for (int g = 0; g < 4; g++)
        reg_check(REG_GROUP0 + 8'(g));
      reg_check(REG_SOFT);
      for (int c = 0; c < COUNTERS; c++)
        reg_check(REG_COUNT0 + 8'(c));
      reg_check(REG_COUNTER_CLEAR);
      wait_cycles(LAG + 2);
      wait_events();
    endtask

    task check_irq();
      event_t ev;
      repeat (6) @(posedge pclk);
      wait_events();
      ev = '{default: 0};
      ev.kind = EV_IRQ_CHECK;
      ev.value = {31'b0, reg_irq === 1'b1};
      push_event(ev);
      wait_cycles(LAG + 2);
      wait_events();
    endtask

    // run frame

    task initial_reset();
      rst_n = 0;
      prst_n = 0;
      quiet_from = 5;
      quiet_to = 1 << 30;
      repeat (12) @(posedge pclk);
      @(posedge clk);
      #(clk_period * 0.6);
      rst_n = 1;
      quiet_to = edge_count;
      @(posedge pclk);
      #(pclk_period * 0.4);
      prst_n = 1;
      engine_on = 1;
      outputs_checked = 1;
      change_check_on = 1;
      wait_cycles(8);
    endtask

    task read_id();
      bit [31:0] id;
      reg_read(REG_ID, id);
      if (id[31:8] != 24'h585401)
        fail($sformatf("ID reads %08h", id));
      lanes = id[7:0];
      if (lanes != 32 && lanes != 64) begin
        fail($sformatf("ID reports %0d soft lanes", lanes));
        lanes = 64;
      end
      update_interval = 128 / lanes;
      m.soft_lanes = lanes;
    endtask

    task finish_run();
      settle(60);
      wait_rebuilds();
      wait_cycles(20);
      wait_events();
      dispatch(1);
      compare_ext();
      if (m.ext_queue.size() > 0)
        fail($sformatf("%0d extrinsic beats never returned", m.ext_queue.size()));
      if (ext_seen.size() > 0)
        fail($sformatf("%0d extrinsic beats with no request", ext_seen.size()));
      if ($test$plusargs("spans"))
        foreach (span_log[i])
          $display("span kind %0d stream/slot %0d group %0d member %0d edges %0d..%0d: %0d", span_log[i].kind,
                   span_log[i].stream, span_log[i].group, span_log[i].member, span_log[i].first_edge,
                   span_log[i].last_edge, span_log[i].span);
      if ($test$plusargs("spans"))
        for (int l = 0; l < 16; l++)
          if (latency_count[l] > 0)
            $display("extrinsic latency %0d: %0d beats", l, latency_count[l]);
      $display("hard beats %0d/%0d, soft beats %0d, extrinsic beats %0d, rebuilt sectors %0d, register accesses %0d, edges %0d",
               hard_accepted_count[0], hard_accepted_count[1], soft_accepted_count, ext_observed_count,
               rb_sector_count, reg_accesses, edge_count);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches", failures);
      $finish;
    endtask
