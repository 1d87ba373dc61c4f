    // power virus
    task test_workload();
      group_data ga;
      group_data gb;
      group_data gc;
      group_data gd;
      group_data ge;
      bit first_owner_done;
      bit soft_done;
      bit hard_done;

      reg_write(REG_MEMBERS0, 32'h00F);
      reg_write(REG_MEMBERS1, 32'h0FF);
      reg_write(REG_MEMBERS2, 32'h0FF);
      reg_write(REG_MEMBERS3, 32'h0FF);
      reg_write(REG_IRQ_ENABLE, 32'h3F);
      ga = make_group(4);
      gb = make_group(8);
      gc = make_group(8, 0);
      gd = make_group(8);
      ge = make_group(8);

      // groups with failures
      queue_pairs(0, ga, 9'b000001010);
      queue_pairs(1, gb, 9'b000100000);
      queue_pairs(2, gc, 9'b000000100);
      queue_pairs(3, gd, 9'b001000010);
      first_owner_done = 0;
      soft_done = 0;
      hard_done = 0;

      fork
        begin
          wait_owner(0);
          queue_round(0, ga.member[1], ga.member[3], 15);
          queue_round(0, ga.member[1], ga.member[3], 10);
          wait_soft_idle();
          first_owner_done = 1;
          wait_owner(3);
          queue_round(3, gd.member[1], gd.member[6], 15);
          queue_update_pass(3, 0, llr_of(gd.member[1], 10));
          queue_update_pass(3, 1, llr_of(gd.member[6], 10));
          queue_ext_pass(3, 0);
          wait_soft_idle();
          soft_done = 1;
        end
        begin
          while (!first_owner_done)
            @(posedge clk);
          // recovery beside a new group
          queue_sector(0, 0, 1, 0, ga.member[1], 0, -1, 0, 0, 1);
          queue_sector(1, 1, 0, 0, ge.member[0]);
          for (int k = 1; k < 8; k++)
            queue_sector(k % 2 == 1 ? 0 : 1, 1, k, k == 4, ge.member[k]);
          while (!soft_done)
            @(posedge clk);
          queue_sector(1, 3, 1, 0, gd.member[1], 0, -1, 0, 0, 1);
          wait_hard_idle();
          hard_done = 1;
        end
        begin
          bit [31:0] value;
          int k;
          k = 0;
          while (!hard_done || !soft_done) begin
            reg_read(k < 4 ? REG_GROUP0 + 8'(k) : (k == 4 ? REG_SOFT : REG_COUNT0 + 8'(k - 5)), value);
            k = (k + 1) % (5 + COUNTERS);
          end
        end
      join

      settle();
      wait_rebuilds();

      if ($test$plusargs("spans"))
        foreach (span_log[i])
          $display("span kind %0d stream/slot %0d group %0d member %0d edges %0d..%0d: %0d", span_log[i].kind,
                   span_log[i].stream, span_log[i].group, span_log[i].member, span_log[i].first_edge,
                   span_log[i].last_edge, span_log[i].span);
      $display("FIGURE hard_sector_cycles %0d", fig_hard_span);
      $display("FIGURE soft_sector_cycles %0d", fig_soft_span);
      $display("FIGURE soft_lanes %0d", lanes);
      $display("FIGURE extrinsic_sector_cycles %0d", fig_ext_span);
      $display("FIGURE extrinsic_latency_cycles %0d", fig_ext_latency);
      if (fig_hard_span > WORDS)
        fail($sformatf("a hard sector took %0d cycles", fig_hard_span));
      if (fig_soft_span > 127 * update_interval + 1)
        fail($sformatf("an update pass took %0d cycles", fig_soft_span));
      if (fig_ext_span > WORDS)
        fail($sformatf("an extrinsic pass took %0d cycles", fig_ext_span));
      check_registers();
      check_irq();
    endtask

    // random groups in phases that keep every outcome defined
    sector slot_data[4][MEMBERS];
    int slot_members[4][$];

    function void queue_random_sector(int g, int mbr, bit fail, int stream);
      int pause_beat;
      pause_beat = ($urandom % 100) < 15 ? 1 + $urandom % 127 : -1;
      if (($urandom % 100) < 10)
        hs_queue[stream].push_back(hard_item($urandom % 4, $urandom % 16, 1 + $urandom % 127, 0, {8{$urandom}}));
      queue_sector(stream, g, mbr, fail, slot_data[g][mbr], ($urandom % 4) == 0 ? $urandom % 10 : 0,
                   pause_beat, 1 + $urandom % 12);
    endfunction

    task random_episode();
      int failures_wanted[4];
      int last_member[4];
      bit [8:0] failed_set[4];
      int order_slot[$];
      int order_member[$];
      int guard;

      // a group in each slot
      for (int g = 0; g < 4; g++) begin
        group_data gd;
        int count;
        int picks[$];
        bit [8:0] mask;
        count = 2 + $urandom % 8;
        picks = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
        picks.shuffle();
        slot_members[g].delete();
        mask = 0;
        for (int k = 0; k < count; k++) begin
          slot_members[g].push_back(picks[k]);
          mask[picks[k]] = 1;
        end
        gd = make_group(count, ($urandom % 100) < 85);
        if (($urandom % 100) < 10)
          gd.member[$urandom % count].word[$urandom % WORDS][$urandom % 256] ^= 1'b1;
        for (int k = 0; k < count; k++)
          slot_data[g][slot_members[g][k]] = gd.member[k];
        case ($urandom % 20)
          0, 1, 2, 3, 4, 5: failures_wanted[g] = 0;
          6, 7, 8, 9, 10, 11: failures_wanted[g] = 1;
          12, 13, 14, 15, 16, 17: failures_wanted[g] = 2;
          default: failures_wanted[g] = 3;
        endcase
        if (failures_wanted[g] > count)
          failures_wanted[g] = count;
        failed_set[g] = 0;
        for (int k = 0; k < failures_wanted[g]; k++)
          failed_set[g][slot_members[g][k]] = 1;
        slot_members[g].shuffle();
        last_member[g] = slot_members[g][count - 1];
        reg_write(REG_MEMBERS0 + 8'(g), 32'(mask));
      end

      // all but the last members
      for (int g = 0; g < 4; g++)
        for (int k = 0; k < slot_members[g].size() - 1; k++) begin
          order_slot.push_back(g);
          order_member.push_back(slot_members[g][k]);
        end
      for (int i = order_slot.size() - 1; i > 0; i--) begin
        int j;
        int t;
        j = $urandom % (i + 1);
        t = order_slot[i];
        order_slot[i] = order_slot[j];
        order_slot[j] = t;
        t = order_member[i];
        order_member[i] = order_member[j];
        order_member[j] = t;
      end
      foreach (order_slot[i])
        queue_random_sector(order_slot[i], order_member[i], failed_set[order_slot[i]][order_member[i]], $urandom % 2);
      wait_hard_idle();

      // refused sectors
      for (int g = 0; g < 4; g++) begin
        int mbr;
        if (slot_members[g].size() < 2 || ($urandom % 100) >= 40)
          continue;
        mbr = slot_members[g][$urandom % (slot_members[g].size() - 1)];
        if (failed_set[g][mbr])
          queue_sector($urandom % 2, g, mbr, 1, slot_data[g][mbr]);
        else
          queue_sector($urandom % 2, g, mbr, $urandom % 2, slot_data[g][mbr]);
        if (($urandom % 100) < 30)
          queue_sector($urandom % 2, g, 9 + $urandom % 7, 0, new_plain());
      end
      wait_hard_idle();
      settle(20);

      // last members
      for (int g = 0; g < 4; g++) begin
        queue_random_sector(g, last_member[g], failed_set[g][last_member[g]], $urandom % 2);
        settle(30);
      end
      check_registers();

      // soft exchange
      guard = 0;
      while (guard < 8) begin
        int owner;
        int member0;
        int member1;
        int rounds;
        int choice;
        bit any_soft;
        any_soft = 0;
        for (int g = 0; g < 4; g++)
          any_soft |= m.state[g] == SLOT_SOFT;
        if (!any_soft)
          break;
        guard++;
        owner = m.owner;
        wait_owner(owner);
        member0 = -1;
        member1 = -1;
        for (int k = 0; k < MEMBERS; k++)
          if (m.failed[owner][k]) begin
            if (member0 < 0)
              member0 = k;
            else
              member1 = k;
          end
        rounds = 1 + $urandom % 2;
        for (int r = 0; r < rounds; r++) begin
          llr_pass p0;
          llr_pass p1;
          p0 = llr_of(slot_data[owner][member0], 5 + $urandom % 20);
          p1 = llr_of(slot_data[owner][member1], 5 + $urandom % 20);
          queue_update_pass(owner, 0, p0, 0, 63);
          if (($urandom % 2) == 1)
            queue_soft(owner, 0, 0, 70, p0.beat[70]);
          if (($urandom % 2) == 1)
            queue_soft((owner + 1 + $urandom % 3) % 4, $urandom % 2, $urandom % 2, $urandom % WORDS, p0.beat[3]);
          queue_update_pass(owner, 0, p0, 64, WORDS - 1);
          if (($urandom % 2) == 1)
            queue_soft(owner, 1, 1, $urandom % WORDS, p1.beat[0]);
          queue_update_pass(owner, 1, p1);
          for (int i = 0; i < 40 + $urandom % 100; i++) begin
            int s;
            int b;
            s = $urandom % 2;
            b = $urandom % WORDS;
            queue_soft(owner, s, 1, b, sent_llr[owner][s][b], ($urandom % 8) == 0 ? $urandom % 4 : 0);
          end
        end
        wait_soft_idle();
        wait_cycles(16);
        choice = $urandom % 10;
        if (choice < 4) begin
          queue_sector($urandom % 2, owner, member0, 0, slot_data[owner][member0], 0, -1, 0, 0, 1);
        end else if (choice < 7) begin
          queue_sector($urandom % 2, owner, member1, 0, slot_data[owner][member1], 0, -1, 0, 0, 1);
        end else if (choice < 9) begin
          queue_sector(0, owner, member0, 0, slot_data[owner][member0], 0, -1, 0, 0, 1);
          queue_sector(1, owner, member1, 0, slot_data[owner][member1], $urandom % 6, -1, 0, 0, 1);
        end else begin
          reg_write(REG_CLOSE, 32'(1 << owner));
        end
        settle(30);
      end

      wait_rebuilds();
      settle();
      check_registers();
      reg_write(REG_IRQ_ENABLE, $urandom % 64);
      reg_write(REG_IRQ_STATUS, $urandom % 64);
      check_irq();
      for (int g = 0; g < 4; g++)
        if (m.state[g] != SLOT_FREE)
          fail($sformatf("slot %0d left in state %0d at the end of an episode", g, m.state[g]));
    endtask

    task test_random();
      rb_mode = RB_RANDOM;
      rb_ready_percent = 40 + $urandom % 61;
      for (int episode = 0; episode < 6; episode++)
        random_episode();
    endtask
