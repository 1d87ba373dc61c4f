    // shared steps

    function void queue_pairs(int g, group_data gd, bit [8:0] failed_members);
      for (int k = 0; k < gd.count; k++)
        queue_sector(k % 2, g, k, failed_members[k], gd.member[k]);
    endfunction

    task wait_tag(int tag, int limit = 20000);
      int waited;
      waited = 0;
      while (!tag_edge.exists(tag)) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("beat tagged %0d never accepted", tag));
          return;
        end
      end
    endtask

    task wait_soft_count(int count, int limit = 20000);
      int waited;
      waited = 0;
      while (soft_accepted_count < count) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("soft beats stuck at %0d of %0d", soft_accepted_count, count));
          return;
        end
      end
    endtask

    // full-rate sectors
    task check_full_rate(longint since, int sectors, string what);
      int found;
      found = 0;
      foreach (span_log[i]) begin
        if (span_log[i].kind != 0 || span_log[i].first_edge < since)
          continue;
        found++;
        if (span_log[i].span != WORDS)
          fail($sformatf("%s: hs%0d sector of slot %0d member %0d took %0d cycles", what, span_log[i].stream,
                         span_log[i].group, span_log[i].member, span_log[i].span));
      end
      if (found != sectors)
        fail($sformatf("%s: %0d data sectors measured, expected %0d", what, found, sectors));
    endtask

    // the port may take update beats early into its skid buffer, so each pass is
    // held to the schedule of beats at exactly the rate, not to its gap
    task check_pass_flow(longint since, int passes, string what);
      longint start;
      longint offset;
      int found;
      found = 0;
      offset = 0;
      foreach (span_log[i]) begin
        int ideal;
        if (span_log[i].kind == 0 || span_log[i].first_edge < since)
          continue;
        ideal = span_log[i].kind == 1 ? 127 * update_interval + 1 : WORDS;
        if (found == 0)
          start = span_log[i].first_edge;
        if (span_log[i].kind == 1 ? span_log[i].span > ideal : span_log[i].span != ideal)
          fail($sformatf("%s: %s pass of slot %0d took %0d cycles, expected %0d", what,
                         span_log[i].kind == 1 ? "update" : "extrinsic", span_log[i].stream, span_log[i].span, ideal));
        if (span_log[i].first_edge - start > offset || span_log[i].last_edge - start > offset + ideal - 1)
          fail($sformatf("%s: pass %0d runs over edges %0d..%0d, later than the rate allows (%0d..%0d)", what, found,
                         span_log[i].first_edge - start, span_log[i].last_edge - start, offset, offset + ideal - 1));
        offset += ideal - 1 + (span_log[i].kind == 1 ? update_interval : 1);
        found++;
      end
      if (found != passes)
        fail($sformatf("%s: %0d passes measured, expected %0d", what, found, passes));
    endtask

    // hard streams

    task forwarding_case(int first, int slot_a, int slot_b, int tags);
      group_data ga;
      group_data gb;
      int other;
      other = 1 - first;
      reg_write(REG_MEMBERS0 + 8'(slot_a), 32'h007);
      reg_write(REG_MEMBERS0 + 8'(slot_b), 32'h003);
      ga = make_group(3);
      gb = make_group(2);
      queue_sector(other, slot_b, 0, 0, gb.member[0], 0, -1, 0, tags);
      queue_sector(first, slot_a, 0, 0, ga.member[0], WORDS - 1, -1, 0, tags + 1000);
      queue_sector(other, slot_a, 1, 0, ga.member[1], 0, -1, 0, tags + 2000);
      wait_hard_idle();
      if (tag_edge[tags + 1000] != tag_edge[tags + 127] || tag_edge[tags + 2000] != tag_edge[tags + 1000] + 1)
        fail($sformatf("forwarding case not reached: word 0 at edge %0d, word 127 at %0d, word 0 again at %0d",
                       tag_edge[tags + 1000], tag_edge[tags + 127], tag_edge[tags + 2000]));
      queue_sector(first, slot_a, 2, 1, ga.member[2]);
      queue_sector(other, slot_b, 1, 0, gb.member[1]);
      settle();
      wait_rebuilds();
    endtask

    task boundary_case(int lead, int slot, int offset);
      group_data gd;
      longint since;
      int lag;
      lag = 1 - lead;
      reg_write(REG_MEMBERS0 + 8'(slot), 32'h00F);
      gd = make_group(4);
      since = edge_count;
      queue_sector(lead, slot, 0, 0, gd.member[0]);
      queue_sector(lead, slot, 2, 0, gd.member[2]);
      queue_sector(lag, slot, 1, 0, gd.member[1], 0, WORDS - offset, offset);
      queue_sector(lag, slot, 3, 0, gd.member[3]);
      wait_hard_idle();
      if (span_max(0, since) > WORDS + offset + 1)
        fail($sformatf("streams %0d beats apart across a sector boundary: a sector took %0d cycles", offset, span_max(0, since)));
      settle();
    endtask

    // a dropped sector on the stream ahead waits for the other stream, so that
    // some of its beats leave the port from the skid buffer
    task held_drop_case(int ahead, int slot, int offset);
      group_data gd;
      longint since;
      reg_write(REG_MEMBERS0 + 8'(slot), 32'h003);
      gd = make_group(2);
      since = edge_count;
      queue_sector(ahead, slot, 12, 0, new_codeword());
      queue_sector(ahead, slot, 1, 0, gd.member[1]);
      queue_sector(1 - ahead, slot, 0, 0, gd.member[0], offset);
      wait_hard_idle();
      if (span_max(0, since) != WORDS + offset)
        fail($sformatf("held drop case not reached: the longest sector took %0d cycles, expected %0d",
                       span_max(0, since), WORDS + offset));
      settle();
      check_registers();
    endtask

    task test_hard();
      group_data gd[8];
      group_data ga;
      group_data gb;
      longint since;

      // back-to-back clean groups
      for (int g = 0; g < 4; g++)
        reg_write(REG_MEMBERS0 + 8'(g), 32'h003);
      since = edge_count;
      for (int i = 0; i < 8; i++) begin
        gd[i] = make_group(2);
        if (i == 5)
          gd[i].member[1].word[$urandom % WORDS][$urandom % 256] ^= 1'b1;
        queue_sector(0, i % 4, 0, 0, gd[i].member[0], 0, -1, 0, i == 0 ? 100 : (i == 7 ? 300 : 0));
        queue_sector(1, i % 4, 1, 0, gd[i].member[1], 0, -1, 0, i == 0 ? 500 : (i == 7 ? 700 : 0));
      end
      wait_hard_idle();
      check_full_rate(since, 16, "back-to-back clean groups");
      if (tag_edge[427] - tag_edge[100] != 8 * WORDS - 1 || tag_edge[827] - tag_edge[500] != 8 * WORDS - 1)
        fail($sformatf("eight back-to-back sectors took %0d and %0d cycles", tag_edge[427] - tag_edge[100] + 1,
                       tag_edge[827] - tag_edge[500] + 1));
      settle();
      check_registers();

      // per-macro forwarding
      forwarding_case(0, 0, 1, 10000);
      forwarding_case(1, 2, 3, 20000);
      forwarding_case(0, 1, 3, 50000);
      forwarding_case(1, 3, 0, 60000);
      check_registers();

      // offset across a sector boundary
      boundary_case(0, 2, 3);
      boundary_case(1, 3, 2);
      check_registers();

      // dropped beats held behind the other stream
      held_drop_case(1, 1, 5);
      held_drop_case(0, 2, 9);

      // paired declarations
      reg_write(REG_MEMBERS0, 32'h00F);
      reg_write(REG_MEMBERS1, 32'h00F);
      ga = make_group(4);
      gb = make_group(4);
      since = edge_count;
      queue_sector(0, 0, 0, 0, ga.member[0], 0, -1, 0, 30000);
      queue_sector(1, 0, 1, 1, ga.member[1], 0, -1, 0, 31000);
      queue_sector(0, 0, 2, 0, ga.member[2]);
      queue_sector(1, 0, 3, 0, ga.member[3]);
      queue_sector(0, 1, 0, 1, gb.member[0]);
      queue_sector(1, 1, 1, 0, gb.member[1]);
      queue_sector(0, 1, 2, 0, gb.member[2]);
      queue_sector(1, 1, 3, 0, gb.member[3], 0, -1, 0, 32000);
      wait_hard_idle();
      check_full_rate(since, 6, "declared failures on a paired stream");
      if (tag_edge[30000] != tag_edge[31000] || tag_edge[32127] - tag_edge[30000] != 4 * WORDS - 1)
        fail($sformatf("paired streams with declared failures: four sectors took %0d cycles", tag_edge[32127] - tag_edge[30000] + 1));
      settle();
      wait_rebuilds();

      // CRC failure
      reg_write(REG_MEMBERS2, 32'h003);
      queue_sector(0, 2, 0, 0, new_plain());
      queue_sector(1, 2, 1, 1, new_plain());
      settle();
      wait_rebuilds();
      check_registers();

      // rebuild with no word written since open, after one with every word
      reg_write(REG_MEMBERS2, 32'h001);
      queue_sector(0, 2, 0, 1, new_plain());
      settle();
      wait_rebuilds();
      reg_write(REG_MEMBERS2, 32'h003);
      ga = make_group(2);
      queue_pairs(2, ga, 9'b000000010);
      settle();
      wait_rebuilds();
      check_registers();

      nonzero_map_sweep();

      // second rebuild started in the middle of a drain
      fill_during_drain_case(300);
      fill_during_drain_case(301);

      // second rebuild read started before the first buffer is checked
      read_before_drain_case(259);
      read_before_drain_case(261);
    endtask

    // two groups of one failed member each. slot 0's data sector completes its
    // group, and slot 1's data sector starts the given number of cycles after
    // it, so that slot 1's rebuild read starts a few cycles before slot 0's
    // buffer has been checked and its drain begins. spacings of 259 and 261
    // cycles give both phases of the fill's writes against the drain's first
    // reads. rb_ready stays high, so rb_valid must not fall inside a sector.
    task read_before_drain_case(int spacing);
      group_data first;
      group_data second;
      int tag_first;
      int tag_second;
      tag_first = 70000 + 1000 * (spacing % 10);
      tag_second = tag_first + 500;
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS1, 32'h003);
      first = make_group(2);
      second = make_group(2);
      queue_sector(0, 0, 1, 1, first.member[1]);
      queue_sector(1, 1, 1, 1, second.member[1]);
      queue_sector(0, 0, 0, 0, first.member[0], 1, -1, 0, tag_first);
      queue_sector(1, 1, 0, 0, second.member[0], spacing + 1, -1, 0, tag_second);
      settle();
      wait_rebuilds();
      if (tag_edge[tag_second] - tag_edge[tag_first] != spacing)
        fail($sformatf("read before drain: the second data sector started %0d cycles after the first, not %0d",
                       tag_edge[tag_second] - tag_edge[tag_first], spacing));
      check_registers();
    endtask

    // the second group completes while the first one's rebuilt sector drains,
    // so that its fill starts in the middle of the drain. two delays one cycle
    // apart give both phases of the fill's writes against the drain's reads.
    task fill_during_drain_case(int delay);
      group_data first;
      group_data second;
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS1, 32'h003);
      first = make_group(2);
      second = make_group(2);
      queue_pairs(0, first, 9'b000000010);
      queue_sector(0, 1, 0, 0, second.member[0], delay);
      queue_sector(1, 1, 1, 1, second.member[1], delay);
      settle();
      wait_rebuilds();
      check_registers();
    endtask

    // every bit of every slot's nonzero-word map, each in a group whose only
    // nonzero word lies in one slice
    task nonzero_map_sweep();
      for (int g = 0; g < 4; g++)
        reg_write(REG_MEMBERS0 + 8'(g), 32'h001);
      for (int w = 0; w < WORDS; w++) begin
        for (int g = 0; g < 4; g++) begin
          sector s;
          int part;
          s = new();
          s.clear();
          part = (w + g) % 4;
          s.word[w][64 * part +: 64] = {$urandom, $urandom} | 64'h1;
          queue_sector(g % 2, g, 0, 0, s);
        end
      end
      wait_hard_idle(2 * WORDS * WORDS + 1000);
      settle();
      check_registers();
    endtask

    // soft exchange

    // every extrinsic pass sent without pauses is taken in 128 cycles
    task check_extrinsic_passes(longint since, int passes, string what);
      int found;
      found = 0;
      foreach (span_log[i]) begin
        if (span_log[i].kind != 2 || span_log[i].first_edge < since)
          continue;
        found++;
        if (span_log[i].span != WORDS)
          fail($sformatf("%s: extrinsic pass of slot %0d took %0d cycles", what, span_log[i].stream, span_log[i].span));
      end
      if (found != passes)
        fail($sformatf("%s: %0d extrinsic passes measured, expected %0d", what, found, passes));
    endtask

    task test_soft();
      group_data ga;
      group_data gb;
      group_data gc;
      llr_pass p0;
      llr_pass p1;
      longint since;
      bit [1023:0] llr;
      bit [3:0] position[3];

      // both members failed after reset
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS1, 32'h007);
      ga = make_group(2);
      gb = make_group(3);
      queue_sector(0, 0, 0, 1, ga.member[0]);
      queue_sector(1, 0, 1, 1, ga.member[1]);
      // old syndrome left in slot 1
      queue_sector(0, 1, 0, 0, gb.member[0]);
      queue_sector(1, 1, 1, 0, gb.member[1]);
      queue_sector(0, 1, 2, 1, gb.member[2]);
      wait_owner(0);
      settle();
      check_registers();

      // passes back to back
      since = edge_count;
      queue_round(0, ga.member[0], ga.member[1], 10);
      queue_update_pass(0, 0, llr_of(ga.member[0], 5));
      queue_update_pass(0, 1, llr_of(ga.member[1], 5));
      queue_ext_pass(0, 1);
      queue_ext_pass(0, 0);
      wait_soft_idle();
      check_pass_flow(since, 8, "passes back to back");
      settle();
      check_registers();

      // extrinsic pass at once after an update pass with a pause or a request
      p0 = llr_of(ga.member[0], 10);
      p1 = llr_of(ga.member[1], 10);
      since = edge_count;
      queue_update_pass(0, 0, p0);
      queue_update_pass(0, 1, p1, 0, 0);
      queue_update_pass(0, 1, p1, 1, WORDS - 1, 1);
      queue_ext_pass(0, 0);
      queue_update_pass(0, 0, p0);
      queue_update_pass(0, 1, p1, 0, 62);
      queue_soft(0, 0, 1, 62, sent_llr[0][0][62]);
      queue_update_pass(0, 1, p1, 63, WORDS - 1);
      queue_ext_pass(0, 1);
      wait_soft_idle();
      check_extrinsic_passes(since, 2, "extrinsic pass after an uneven update pass");
      settle();
      check_registers();

      // pass order
      p0 = llr_of(ga.member[0], 10);
      p1 = llr_of(ga.member[1], 10);
      queue_update_pass(0, 0, p0, 0, 0);
      queue_soft(0, 0, 1, 5, sent_llr[0][0][5]);
      queue_soft(0, 1, 0, 0, p1.beat[0]);
      queue_soft(0, 0, 0, 5, p0.beat[5]);
      queue_soft(0, 0, 0, 0, p0.beat[0]);
      queue_update_pass(0, 0, p0, 1, WORDS - 1);
      settle();
      check_registers();
      queue_update_pass(0, 0, p0, 0, 0);
      settle();
      check_registers();
      queue_update_pass(0, 0, p0, 1, WORDS - 1);
      queue_update_pass(0, 1, p1, 0, 60);
      queue_soft(0, 1, 1, 3, sent_llr[0][1][3]);
      settle();
      check_registers();
      queue_update_pass(0, 1, p1, 61, WORDS - 1);
      for (int i = 0; i < 64; i++) begin
        int b;
        int s;
        b = $urandom % WORDS;
        s = $urandom % 2;
        queue_soft(0, s, 1, b, sent_llr[0][s][b]);
      end
      settle();
      check_registers();

      // second group waiting
      wait_rebuilds();
      reg_write(REG_MEMBERS1, 32'h003);
      gc = make_group(2);
      queue_sector(0, 1, 0, 1, gc.member[0]);
      queue_sector(1, 1, 1, 1, gc.member[1]);
      settle();
      check_registers();

      // passes of a non-owner
      queue_update_pass(1, 0, llr_of(gc.member[0], 10));
      queue_ext_pass(1, 0);
      // failures declared twice
      queue_sector(0, 1, 0, 1, gc.member[0]);
      queue_sector(1, 0, 1, 1, ga.member[1]);
      settle();
      check_registers();

      // owner closed
      reg_write(REG_CLOSE, 32'h1);
      wait_owner(1);
      settle();
      check_registers();
      queue_soft(0, 0, 1, 7, sent_llr[0][0][7]);

      // unwritten words as zero
      p0 = llr_of(gc.member[0], 10);
      p1 = llr_of(gc.member[1], 10);
      p0.beat[0][3:0] = {1'b1, 3'd5};
      p1.beat[0][3:0] = {1'b0, 3'd2};
      queue_update_pass(1, 0, p0);
      queue_update_pass(1, 1, p1);
      queue_ext_pass(1, 0);
      queue_ext_pass(1, 1);
      wait_soft_idle();
      settle();

      // request with changed LLRs
      llr = p1.beat[0];
      llr[3:0] = {1'b1, 3'd3};
      ext_capture.delete();
      ext_capture_on = 1;
      queue_soft(1, 0, 1, 0, sent_llr[1][0][0]);
      queue_soft(1, 1, 1, 0, sent_llr[1][1][0]);
      queue_soft(1, 1, 1, 0, llr);
      settle();
      ext_capture_on = 0;
      if (ext_capture.size() != 3) begin
        fail($sformatf("%0d extrinsic beats captured, expected 3", ext_capture.size()));
      end else begin
        for (int i = 0; i < 3; i++)
          position[i] = ext_capture[i].data[3:0];
        if (position[0] != 4'b0010 || position[1] != 4'b1101 || position[2] != 4'b0101)
          fail($sformatf("extrinsic values at the hand-made position: %b %b %b, expected 0010 1101 0101",
                         position[0], position[1], position[2]));
      end
      check_registers();
      reg_write(REG_CLOSE, 32'h2);
      settle();
      check_registers();

      // round-robin grant
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS2, 32'h003);
      reg_write(REG_MEMBERS3, 32'h003);
      ga = make_group(2);
      queue_pairs(2, ga, 9'b000000011);
      wait_owner(2);
      queue_pairs(0, ga, 9'b000000011);
      settle();
      queue_pairs(3, ga, 9'b000000011);
      settle();
      check_registers();
      reg_write(REG_CLOSE, 32'h4);
      wait_owner(3);
      check_registers();
      reg_write(REG_CLOSE, 32'h8);
      wait_owner(0);
      check_registers();
      reg_write(REG_CLOSE, 32'h1);
      settle();
      check_registers();
    endtask

    // recovered sectors

    task recovering_duplicate(int g, int n);
      group_data gd;
      reg_write(REG_MEMBERS0 + 8'(g), 32'h007);
      gd = make_group(3);
      queue_sector(n, g, 0, 0, gd.member[0]);
      queue_sector(n, g, 2, 1, gd.member[2]);
      queue_sector(1 - n, g, 1, 1, gd.member[1]);
      settle();
      queue_sector(n, g, 1, 0, gd.member[1], 0, -1, 0, 0, 1);
      queue_sector(1 - n, g, 1, 0, gd.member[1], 3);
      settle();
      wait_rebuilds();
    endtask

    // slots 1 and 3 wait behind full buffers after the start of slot 0, and are
    // started round-robin from the slot after it. rb_ready stays random while
    // they drain, so that this case judges the order of the sectors alone.
    task rebuild_order_case();
      group_data gd[4];
      int wanted[$];
      rb_mode = RB_HOLD;
      for (int g = 0; g < 4; g++) begin
        reg_write(REG_MEMBERS0 + 8'(g), 32'h003);
        gd[g] = make_group(2);
      end
      queue_sector(0, 2, 0, 0, gd[2].member[0]);
      queue_sector(1, 2, 1, 1, gd[2].member[1]);
      wait_hard_idle();
      wait_cycles(40);
      wait_events();
      bench_event(EV_REBUILD_START, 2);
      queue_sector(0, 0, 0, 0, gd[0].member[0]);
      queue_sector(1, 0, 1, 1, gd[0].member[1]);
      wait_hard_idle();
      wait_cycles(400);
      wait_events();
      bench_event(EV_REBUILD_START, 0);
      queue_sector(0, 1, 0, 0, gd[1].member[0]);
      queue_sector(1, 1, 1, 1, gd[1].member[1]);
      queue_sector(0, 3, 0, 0, gd[3].member[0]);
      queue_sector(1, 3, 1, 1, gd[3].member[1]);
      wait_hard_idle();
      wait_cycles(40);
      wait_events();
      bench_event(EV_REBUILD_HOLD, 1);
      bench_event(EV_REBUILD_HOLD, 3);
      rb_order.delete();
      rb_mode = RB_RANDOM;
      rb_ready_percent = 80;
      wait_rebuilds();
      rb_mode = RB_ALWAYS;
      wanted = '{2, 0, 1, 3};
      if (rb_order != wanted)
        fail($sformatf("rebuilt sectors came for slots %p, expected %p", rb_order, wanted));
      check_registers();
    endtask

    task test_recover();
      group_data ga;
      group_data gb;
      group_data gc;
      group_data gd;
      group_data gx;
      llr_pass p0;
      llr_pass p1;
      longint since;
      int base;

      // recovery during a slot-0 pass
      reg_write(REG_MEMBERS0, 32'h007);
      ga = make_group(3);
      queue_sector(0, 0, 0, 0, ga.member[0]);
      queue_sector(1, 0, 1, 1, ga.member[1]);
      queue_sector(0, 0, 2, 1, ga.member[2]);
      wait_owner(0);
      reg_write(REG_MEMBERS3, 32'h003);
      gd = make_group(2);
      base = soft_accepted_count;
      queue_update_pass(0, 0, llr_of(ga.member[1], 10));
      wait_soft_count(base + 60);
      since = edge_count;
      // other stream keeps going
      queue_sector(0, 0, 1, 0, ga.member[1], 0, -1, 0, 40000, 1);
      queue_sector(1, 3, 0, 0, gd.member[0], 0, -1, 0, 41000);
      wait_tag(40000);
      wait_cycles(40);
      sx_queue.delete();
      wait_hard_idle();
      if (span_max(0, since) > WORDS + 16)
        fail($sformatf("recovered sector waited: %0d cycles", span_max(0, since)));
      foreach (span_log[i])
        if (span_log[i].first_edge >= since && span_log[i].stream == 1 && span_log[i].span != WORDS)
          fail($sformatf("hs1 waited with a recovered sector on hs0: %0d cycles", span_log[i].span));
      queue_sector(1, 3, 1, 0, gd.member[1]);
      settle();
      wait_rebuilds();
      check_registers();

      // abandoned update pass
      reg_write(REG_MEMBERS1, 32'h007);
      reg_write(REG_MEMBERS2, 32'h003);
      gb = make_group(3);
      gx = make_group(2);
      queue_sector(0, 1, 0, 0, gb.member[0]);
      queue_sector(1, 1, 1, 1, gb.member[1]);
      queue_sector(0, 1, 2, 1, gb.member[2]);
      wait_owner(1);
      p0 = llr_of(gb.member[1], 10);
      p1 = llr_of(gb.member[2], 10);
      queue_update_pass(1, 0, p0);
      queue_update_pass(1, 1, p1, 0, 60);
      wait_soft_idle();
      wait_cycles(20);
      since = edge_count;
      queue_sector(0, 1, 1, 0, gb.member[1], 0, -1, 0, 0, 1);
      queue_sector(0, 2, 0, 0, gx.member[0]);
      queue_sector(1, 2, 1, 0, gx.member[1]);
      wait_hard_idle();
      check_full_rate(since, 3, "recovery after an abandoned pass");
      queue_update_pass(1, 1, p1, 61, WORDS - 1);
      settle();
      wait_rebuilds();
      check_registers();

      // recovery during the rebuild read
      reg_write(REG_MEMBERS2, 32'h00F);
      gc = make_group(4);
      queue_sector(0, 2, 0, 0, gc.member[0]);
      queue_sector(1, 2, 1, 0, gc.member[1]);
      queue_sector(0, 2, 2, 1, gc.member[2]);
      queue_sector(1, 2, 3, 1, gc.member[3]);
      settle();
      check_registers();
      queue_sector(0, 2, 2, 0, gc.member[2], 0, -1, 0, 0, 1);
      wait_hard_idle();
      wait_cycles(60);
      wait_events();
      bench_event(EV_REBUILD_START, 2);
      queue_sector(1, 2, 3, 0, gc.member[3]);
      queue_sector(0, 2, 0, 0, gc.member[0]);
      settle();
      wait_rebuilds();
      check_registers();

      // rebuilds held behind full buffers
      rb_mode = RB_HOLD;
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS1, 32'h003);
      reg_write(REG_MEMBERS2, 32'h007);
      reg_write(REG_MEMBERS3, 32'h003);
      ga = make_group(2);
      gb = make_group(2);
      queue_sector(0, 0, 0, 0, ga.member[0]);
      queue_sector(1, 0, 1, 1, ga.member[1]);
      queue_sector(0, 1, 0, 0, gb.member[0]);
      queue_sector(1, 1, 1, 1, gb.member[1]);
      wait_hard_idle();
      wait_cycles(800);
      wait_events();
      bench_event(EV_REBUILD_START, 0);
      bench_event(EV_REBUILD_START, 1);
      gc = make_group(3);
      gd = make_group(2);
      queue_sector(0, 2, 0, 0, gc.member[0]);
      queue_sector(1, 2, 1, 1, gc.member[1]);
      queue_sector(0, 2, 2, 0, gc.member[2]);
      queue_sector(1, 3, 0, 0, gd.member[0]);
      queue_sector(1, 3, 1, 1, gd.member[1]);
      wait_hard_idle();
      wait_cycles(40);
      wait_events();
      bench_event(EV_REBUILD_HOLD, 2);
      bench_event(EV_REBUILD_HOLD, 3);
      settle();
      check_registers();
      queue_sector(1, 2, 1, 0, gc.member[1]);
      reg_write(REG_CLOSE, 32'h8);
      settle();
      check_registers();
      rb_mode = RB_ALWAYS;
      wait_rebuilds();

      // close during the rebuild read
      reg_write(REG_MEMBERS0, 32'h003);
      ga = make_group(2);
      queue_sector(0, 0, 0, 0, ga.member[0]);
      queue_sector(1, 0, 1, 1, ga.member[1]);
      wait_hard_idle();
      wait_cycles(40);
      wait_events();
      bench_event(EV_REBUILD_START, 0);
      reg_write(REG_CLOSE, 32'h1);
      wait_rebuilds();
      settle();
      check_registers();

      // rebuild order
      rebuild_order_case();

      // both members recovered
      reg_write(REG_MEMBERS1, 32'h00F);
      reg_write(REG_MEMBERS2, 32'h00F);
      ga = make_group(4);
      gb = make_group(4);
      queue_pairs(1, ga, 9'b000001010);
      queue_pairs(2, gb, 9'b000001010);
      settle();
      check_registers();
      queue_sector(0, 1, 1, 0, ga.member[1], 0, -1, 0, 0, 1);
      queue_sector(1, 1, 3, 0, ga.member[3], 0, -1, 0, 0, 1);
      settle();
      queue_sector(0, 2, 1, 0, gb.member[1], 0, -1, 0, 0, 1);
      queue_sector(1, 2, 3, 0, gb.member[3], 5, -1, 0, 0, 1);
      settle();
      check_registers();

      // second data sector while a member is recovered, in every slot from
      // either stream
      for (int g = 0; g < 4; g++)
        for (int n = 0; n < 2; n++)
          recovering_duplicate(g, n);
      check_registers();

      // recovery paused at beat 40
      reg_write(REG_MEMBERS3, 32'h01F);
      gd = make_group(5);
      queue_pairs(3, gd, 9'b000010010);
      settle();
      check_registers();
      queue_sector(1, 3, 4, 0, gd.member[4], 0, 40, 300, 0, 1);
      queue_sector(0, 3, 1, 0, gd.member[1], 10, -1, 0, 0, 1);
      settle();
      wait_rebuilds();
      check_registers();
    endtask

    // group sizes, opening and closing

    task test_groups();
      group_data ga;
      group_data gb;
      group_data gc;
      group_data gd;
      bit [255:0] stray;

      // short group
      reg_write(REG_MEMBERS1, 32'h03F);
      ga = make_group(6);
      queue_pairs(1, ga, 9'b000010000);
      settle();
      wait_rebuilds();
      check_registers();

      // close in mid-sector
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS2, 32'h01F);
      gb = make_group(5);
      gc = make_group(2);
      queue_sector(0, 2, 0, 0, gb.member[0]);
      queue_sector(1, 2, 1, 0, gb.member[1]);
      queue_sector(1, 2, 2, 0, gb.member[2]);
      queue_sector(0, 2, 3, 0, gb.member[3], 2 * WORDS, 51, 1 << 30);
      queue_sector(1, 0, 0, 0, gc.member[0]);
      queue_sector(1, 0, 1, 0, gc.member[1]);
      while (hs_queue[0].size() > WORDS - 51 || hs_presenting[0])
        @(posedge clk);
      wait_cycles(LAG + 4);
      reg_write(REG_CLOSE, 32'h4);
      reg_write(REG_MEMBERS2, 32'h00F);
      hs_queue[0][0].delay = 0;
      settle();
      check_registers();
      gd = make_group(4);
      queue_sector(0, 2, 3, 0, gd.member[3]);
      queue_sector(1, 2, 0, 0, gd.member[0]);
      queue_sector(0, 2, 1, 0, gd.member[1]);
      queue_sector(1, 2, 2, 0, gd.member[2]);
      settle();
      check_registers();

      // mask copied at open
      reg_write(REG_MEMBERS3, 32'h00F);
      ga = make_group(4);
      queue_sector(0, 3, 0, 0, ga.member[0]);
      queue_sector(1, 3, 1, 0, ga.member[1]);
      wait_cycles(10);
      reg_write(REG_MEMBERS3, 32'h003);
      settle();
      check_registers();
      queue_sector(0, 3, 2, 0, ga.member[2]);
      queue_sector(1, 3, 3, 0, ga.member[3]);
      settle();
      gb = make_group(2);
      queue_pairs(3, gb, 0);
      settle();
      check_registers();

      // members outside the mask
      reg_write(REG_MEMBERS0, 32'h00F);
      queue_sector(0, 0, 6, 0, new_codeword());
      settle();
      check_registers();
      ga = make_group(4);
      queue_sector(0, 0, 0, 0, ga.member[0]);
      queue_sector(0, 0, 5, 0, new_codeword());
      queue_sector(1, 0, 12, 0, new_codeword());
      queue_sector(1, 0, 1, 0, ga.member[1]);
      wait_hard_idle();
      queue_sector(0, 0, 2, 0, ga.member[2]);
      queue_sector(1, 0, 3, 0, ga.member[3]);
      settle();
      check_registers();

      // duplicates
      reg_write(REG_MEMBERS1, 32'h00F);
      gb = make_group(4);
      queue_sector(0, 1, 0, 0, gb.member[0]);
      queue_sector(1, 1, 0, 0, gb.member[0]);
      wait_hard_idle();
      queue_sector(0, 1, 1, 0, gb.member[1]);
      queue_sector(1, 1, 0, 1, gb.member[0]);
      wait_hard_idle();
      queue_sector(0, 1, 1, 0, gb.member[1]);
      queue_sector(1, 1, 2, 1, gb.member[2]);
      wait_hard_idle();
      queue_sector(0, 1, 2, 1, gb.member[2]);
      wait_hard_idle();
      settle();
      check_registers();
      queue_sector(1, 1, 3, 0, gb.member[3]);
      settle();
      wait_rebuilds();
      check_registers();

      // one member on both streams
      reg_write(REG_MEMBERS3, 32'h007);
      gd = make_group(3);
      queue_sector(0, 3, 0, 1, gd.member[0]);
      queue_sector(1, 3, 0, 0, gd.member[0]);
      queue_sector(0, 3, 1, 0, gd.member[1]);
      queue_sector(1, 3, 1, 1, gd.member[1]);
      wait_hard_idle();
      queue_sector(0, 3, 2, 0, gd.member[2]);
      settle();
      check_registers();

      // fail flag at beat 0 only
      reg_write(REG_MEMBERS3, 32'h007);
      gd = make_group(3);
      queue_sector(0, 3, 0, 0, gd.member[0]);
      for (int b = 10; b <= 20; b++)
        hs_queue[0][b].fail = 1;
      queue_sector(1, 3, 1, 1, gd.member[1]);
      for (int b = 50; b <= 60; b++)
        hs_queue[1][b].fail = 0;
      wait_hard_idle();
      queue_sector(0, 3, 2, 0, gd.member[2]);
      settle();
      wait_rebuilds();
      check_registers();

      // beats out of sequence
      reg_write(REG_MEMBERS2, 32'h003);
      gc = make_group(2);
      stray = {8{$urandom}};
      hs_queue[0].push_back(hard_item(2, 0, 5, 0, stray));
      for (int b = 0; b < 10; b++)
        hs_queue[0].push_back(hard_item(2, 0, b, 0, gc.member[0].word[b]));
      hs_queue[0].push_back(hard_item(2, 0, 11, 0, stray));
      for (int b = 10; b < 61; b++)
        hs_queue[0].push_back(hard_item(2, 0, b, 0, gc.member[0].word[b]));
      hs_queue[0].push_back(hard_item(3, 0, 61, 0, stray));
      hs_queue[0].push_back(hard_item(2, 1, 61, 0, stray));
      hs_queue[0].push_back(hard_item(2, 0, 0, 0, stray));
      for (int b = 61; b < WORDS; b++)
        hs_queue[0].push_back(hard_item(2, 0, b, 0, gc.member[0].word[b]));
      queue_sector(1, 2, 1, 0, gc.member[1], 20);
      settle();
      check_registers();

      // three failures
      reg_write(REG_MEMBERS3, 32'h00F);
      gd = make_group(4);
      queue_pairs(3, gd, 9'b000000111);
      settle();
      check_registers();

      // close of free and waiting slots
      reg_write(REG_CLOSE, 32'h8);
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS1, 32'h003);
      ga = make_group(2);
      gb = make_group(2);
      queue_pairs(0, ga, 9'b000000011);
      settle();
      queue_pairs(1, gb, 9'b000000011);
      settle();
      check_registers();
      reg_write(REG_CLOSE, 32'h2);
      settle();
      check_registers();
      reg_write(REG_CLOSE, 32'h1);
      settle();
      check_registers();
    endtask

    // register port

    task test_registers();
      bit [7:0] unmapped[$];
      bit [31:0] value;
      group_data gd;

      check_registers();
      unmapped = '{8'h0D, 8'h0E, 8'h0F, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h20, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
      foreach (unmapped[i])
        reg_check(unmapped[i]);

      // writes that are ignored
      reg_write(REG_ID, 32'hFFFF_FFFF);
      for (int g = 0; g < 4; g++)
        reg_write(REG_GROUP0 + 8'(g), 32'hFFFF_FFFF);
      reg_write(REG_SOFT, 32'hFFFF_FFFF);
      for (int c = 0; c < COUNTERS; c++)
        reg_write(REG_COUNT0 + 8'(c), 32'hFFFF_FFFF);
      foreach (unmapped[i])
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      check_registers();
      foreach (unmapped[i])
        reg_check(unmapped[i]);

      // read-write fields
      for (int g = 0; g < 4; g++) begin
        reg_write(REG_MEMBERS0 + 8'(g), 32'hFFFF_FFFF);
        reg_check(REG_MEMBERS0 + 8'(g));
        reg_write(REG_MEMBERS0 + 8'(g), 32'(9'h0A5 << g));
        reg_check(REG_MEMBERS0 + 8'(g));
        reg_write(REG_MEMBERS0 + 8'(g), 32'hFFFF_FE00);
        reg_check(REG_MEMBERS0 + 8'(g));
      end
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0015);
      reg_check(REG_IRQ_ENABLE);
      reg_write(REG_IRQ_ENABLE, 0);

      // one event of each kind
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS1, 32'h003);
      reg_write(REG_MEMBERS2, 32'h003);
      reg_write(REG_MEMBERS3, 32'h00F);
      gd = make_group(2);
      queue_pairs(0, gd, 0);
      settle();
      check_registers();
      gd = make_group(2);
      gd.member[0].word[7][99] ^= 1'b1;
      queue_pairs(1, gd, 0);
      settle();
      check_registers();
      gd = make_group(2);
      queue_pairs(2, gd, 9'b000000010);
      settle();
      wait_rebuilds();
      check_registers();
      gd = make_group(2, 0);
      gd.member[1] = new_plain();
      queue_pairs(2, gd, 9'b000000001);
      settle();
      wait_rebuilds();
      check_registers();
      gd = make_group(4);
      queue_pairs(3, gd, 9'b000001101);
      settle();
      check_registers();

      // interrupt pin and clearing
      for (int b = 0; b < 5; b++) begin
        reg_write(REG_IRQ_ENABLE, 32'(1 << b));
        check_irq();
        reg_write(REG_IRQ_STATUS, 32'(1 << ((b + 1) % 5)));
        reg_check(REG_IRQ_STATUS);
        check_irq();
        reg_write(REG_IRQ_STATUS, 32'(1 << b));
        reg_check(REG_IRQ_STATUS);
        check_irq();
      end

      // error bit sources
      reg_write(REG_IRQ_ENABLE, 32'h20);
      gd = make_group(2);
      reg_write(REG_MEMBERS0, 32'h003);
      queue_sector(0, 0, 0, 0, gd.member[0]);
      wait_hard_idle();
      queue_sector(1, 0, 0, 0, gd.member[0]);
      settle();
      check_registers();
      check_irq();
      reg_write(REG_IRQ_STATUS, 32'h20);
      check_irq();
      hs_queue[0].push_back(hard_item(0, 1, 9, 0, 0));
      settle();
      check_registers();
      check_irq();
      reg_write(REG_IRQ_STATUS, 32'h20);
      queue_soft(3, 0, 0, 0, 0);
      settle();
      check_registers();
      check_irq();
      reg_write(REG_IRQ_STATUS, 32'h20);
      queue_soft(3, 1, 1, 9, 0);
      settle();
      check_registers();
      check_irq();
      reg_write(REG_IRQ_STATUS, 32'h3F);
      check_irq();
      queue_sector(1, 0, 1, 0, gd.member[1]);
      settle();

      // counter clear
      reg_write(REG_IRQ_ENABLE, 32'h3F);
      reg_write(REG_COUNTER_CLEAR, 32'h0000_0002);
      check_registers();
      reg_write(REG_COUNTER_CLEAR, 32'h0000_0001);
      check_registers();
      check_irq();

      // two slots closed at once
      reg_write(REG_MEMBERS1, 32'h007);
      reg_write(REG_MEMBERS2, 32'h007);
      gd = make_group(3);
      queue_sector(0, 1, 0, 0, gd.member[0]);
      queue_sector(1, 2, 0, 0, gd.member[0]);
      settle();
      check_registers();
      reg_write(REG_CLOSE, 32'h6);
      settle();
      check_registers();

      // saturation
      for (int i = 0; i < 33000; i++) begin
        hs_queue[0].push_back(hard_item(0, 0, 1 + i % 100, 0, 0));
        hs_queue[1].push_back(hard_item(0, 0, 1 + i % 100, 0, 0));
      end
      wait_hard_idle(40000);
      settle();
      check_registers();
      reg_read(REG_COUNT0 + CNT_HARD_DROP, value);
      if (value != 32'd65535)
        fail($sformatf("HARD_DROP_COUNT reads %0d after 66000 dropped beats", value));

      // error bit from a stopped counter
      reg_write(REG_IRQ_STATUS, 32'h3F);
      check_registers();
      hs_queue[1].push_back(hard_item(0, 0, 5, 0, 0));
      settle();
      check_registers();
      check_irq();
    endtask

    // core reset alone

    task core_reset_now();
      rst_n = 0;
      bench_event(EV_CORE_RESET, 0);
      core_discard = 1;
      outputs_checked = 0;
      ext_missing_check = 0;
      rb_current = null;
      quiet_from = edge_count + 3;
      quiet_to = 1 << 30;
      hs_queue[0].delete();
      hs_queue[1].delete();
      sx_queue.delete();
      hs_first[0] = -1;
      hs_first[1] = -1;
      sx_pass_first = -1;
    endtask

    task core_reset_release();
      rst_n = 1;
      quiet_to = edge_count;
      core_discard = 0;
      outputs_checked = 1;
      hs_presenting[0] = 0;
      hs_presenting[1] = 0;
      sx_presenting = 0;
    endtask

    // a read pending as rst_n takes effect, with the reset swept in 1 ns steps
    // across the pclk cycle in which the front end starts the access. the read
    // before it leaves other data on reg_rdata, and MEMBERS3 keeps its reset
    // value, so only 0 and 0x1FF are correct.
    task pending_read_sweep();
      bit [31:0] value;
      for (int step = 0; step < 14; step++) begin
        reg_read(REG_ID, value);
        while (reg_state != 0)
          @(posedge pclk);
        reg_manual = 1;
        @(posedge pclk);
        fork
          begin
            #(pclk_period + 0.3 + step);
            core_reset_now();
          end
          begin
            #(2.25 * pclk_period);
            reg_req = 1;
            reg_wr = 0;
            reg_addr = REG_MEMBERS3;
          end
        join
        fork
          begin
            int waited;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < 300) begin
              pclk_drive();
              waited++;
            end
            if (reg_ack !== 1'b1)
              fail($sformatf("no reg_ack for a read pending at rst_n (step %0d)", step));
            else if (reg_rdata !== 32'h0 && reg_rdata !== 32'h1FF)
              fail($sformatf("MEMBERS3 read pending at rst_n returns %08h (step %0d)", reg_rdata, step));
            reg_req = 0;
            waited = 0;
            while (reg_ack !== 1'b0 && waited < 100) begin
              pclk_drive();
              waited++;
            end
          end
          begin
            repeat (8) @(posedge pclk);
            @(posedge clk);
            #(clk_period * 0.6);
            core_reset_release();
          end
        join
        reg_manual = 0;
        wait_cycles(20);
      end
    endtask

    // a close swept in 1-cycle steps across the arrival of beat 0 on hs0, which
    // waits behind hs1 in the same slot. every outcome leaves one clean group:
    // hs0's sector either opens the new group after the close or is dropped,
    // and then the same data is sent once more. the model is set aside while
    // the close races the beats, and a core reset brings it back.
    task close_arrival_sweep();
      sector s;
      bit [31:0] group_state;
      bit [31:0] clean_before;
      bit [31:0] inconsistent_before;
      bit [31:0] clean_after;
      bit [31:0] inconsistent_after;
      settle();
      wait_rebuilds();
      reg_write(REG_MEMBERS1, 32'h003);
      core_discard = 1;
      outputs_checked = 0;
      for (int step = 0; step < 16; step++) begin
        s = new_codeword();
        reg_read(REG_COUNT0 + CNT_CLEAN, clean_before);
        reg_read(REG_COUNT0 + CNT_INCONSISTENT, inconsistent_before);
        while (reg_state != 0)
          @(posedge pclk);
        @(posedge pclk);
        #(pclk_period * 0.5);
        queue_sector(1, 1, 1, 0, s);
        queue_sector(1, 1, 1, 0, s);
        queue_sector(0, 1, 0, 0, s, 73 + step);
        repeat (14) @(posedge pclk);
        void'(start_access(1, REG_CLOSE, 32'h2, CHECK_NONE, 0));
        wait_hard_idle();
        wait_cycles(40);
        reg_read(REG_GROUP0 + 8'd1, group_state);
        if (trace_hard)
          note($sformatf("close across an arrival, step %0d: GROUP1 %08h", step, group_state));
        if (group_state[1:0] == SLOT_OPEN && group_state[12:4] == 9'b000000010) begin
          queue_sector(0, 1, 0, 0, s);
          wait_hard_idle();
          wait_cycles(40);
          reg_read(REG_GROUP0 + 8'd1, group_state);
        end
        reg_read(REG_COUNT0 + CNT_CLEAN, clean_after);
        reg_read(REG_COUNT0 + CNT_INCONSISTENT, inconsistent_after);
        if (group_state[1:0] != SLOT_FREE || clean_after != clean_before + 1 || inconsistent_after != inconsistent_before)
          fail($sformatf("close across an arrival (step %0d): GROUP1 %08h, %0d clean and %0d inconsistent groups, expected one clean",
                         step, group_state, clean_after - clean_before, inconsistent_after - inconsistent_before));
      end
      core_reset_pulse();
      wait_cycles(20);
    endtask

    task core_reset_pulse();
      while (reg_state != 0)
        @(posedge pclk);
      @(posedge clk);
      #(clk_period * 0.6);
      core_reset_now();
      repeat (8) @(posedge pclk);
      @(posedge clk);
      #(clk_period * 0.6);
      core_reset_release();
    endtask

    // first rebuild after rst_n, of a group with no word written since open in
    // a slot whose macro keeps the syndrome from before the reset. the two
    // spacings move the read by one cycle against the end of the reset.
    task unwritten_rebuild_after_reset(int spacing);
      group_data gd;
      reg_write(REG_MEMBERS3, 32'h003);
      gd = make_group(2, 0);
      queue_pairs(3, gd, 9'b000000010);
      settle();
      wait_rebuilds();
      core_reset_pulse();
      reg_write(REG_MEMBERS3, 32'h001);
      queue_sector(0, 3, 0, 1, new_plain(), spacing);
      settle();
      wait_rebuilds();
    endtask

    task test_core_reset();
      group_data ga;
      group_data gb;
      group_data gc;
      group_data gd;
      llr_pass p;
      bit [31:0] value;
      int tries;
      int id;

      pending_read_sweep();
      check_registers();

      // traffic on every port
      reg_write(REG_MEMBERS0, 32'h003);
      reg_write(REG_MEMBERS1, 32'h003);
      ga = make_group(2);
      gb = make_group(2);
      gc = make_group(9);
      queue_pairs(0, ga, 9'b000000011);
      wait_owner(0);
      queue_round(0, ga.member[0], ga.member[1], 10);
      for (int i = 0; i < 6; i++)
        queue_ext_pass(0, i % 2);
      tries = 0;
      while (!(sx_presenting && sx_current.mode)) begin
        @(posedge clk);
        tries++;
        if (tries == 4000) begin
          fail("core reset: the extrinsic passes never start");
          break;
        end
      end
      queue_pairs(1, gb, 9'b000000010);
      queue_pairs(2, gc, 0);
      rb_mode = RB_RANDOM;
      rb_ready_percent = 70;
      tries = 0;
      while (!(rb_current != null && rb_count >= 40 && sx_presenting && sx_current.mode)) begin
        @(posedge clk);
        tries++;
        if (tries == 4000) begin
          fail("core reset: no cycle with every port busy");
          break;
        end
      end

      // pending register read
      id = start_access(0, REG_ID, 0, CHECK_MODEL_OR_ZERO);
      while (reg_req !== 1'b1)
        @(posedge pclk);
      @(posedge pclk);

      // rst_n 400 ps before an edge
      tries = 0;
      forever begin
        @(posedge clk);
        #(clk_period * 0.6);
        tries++;
        if ((sx_llr_valid && sx_llr_ready && hs_valid[0] && hs_valid[1]) || tries > 40)
          break;
      end
      if (tries > 40)
        fail("core reset: sx_llr_valid and sx_llr_ready never high together");
      core_reset_now();
      wait_cycles(30);
      if (!reg_result.exists(id))
        fail("the register access pending at rst_n is not completed during the reset");
      wait_access(id, value);
      while (reg_state != 0)
        @(posedge pclk);
      @(posedge clk);
      #(clk_period * 0.6);
      core_reset_release();

      // first cycle after the reset
      gd = make_group(9);
      queue_pairs(0, gd, 0);
      p = llr_random();
      queue_soft(0, 0, 0, 0, p.beat[0]);
      queue_soft(0, 0, 1, 0, p.beat[1]);
      id = start_access(1, REG_MEMBERS3, 32'h0F0, CHECK_NONE);
      rb_mode = RB_ALWAYS;
      wait_access(id, value);
      settle();
      check_registers();

      // second reset, access raised during it
      reg_write(REG_MEMBERS1, 32'h003);
      ga = make_group(2);
      queue_pairs(1, ga, 9'b000000011);
      wait_owner(1);
      queue_update_pass(1, 0, llr_of(ga.member[0], 10));
      gc = make_group(9);
      queue_pairs(2, gc, 0);
      wait_soft_count(soft_accepted_count + 50);
      @(posedge clk);
      #(clk_period * 0.15);
      core_reset_now();
      wait_cycles(10);
      id = start_access(1, REG_MEMBERS2, 32'h00C, CHECK_NONE);
      wait_cycles(20);
      @(posedge clk);
      #(clk_period * 0.85);
      core_reset_release();
      gd = make_group(9);
      queue_pairs(3, gd, 0);
      wait_access(id, value);
      settle();
      check_registers();
      reg_write(REG_MEMBERS2, 32'h003);
      gc = make_group(2);
      queue_pairs(2, gc, 0);
      settle();
      check_registers();

      unwritten_rebuild_after_reset(0);
      unwritten_rebuild_after_reset(1);
      check_registers();

      close_arrival_sweep();
      reg_write(REG_MEMBERS1, 32'h003);
      gb = make_group(2);
      queue_pairs(1, gb, 9'b000000010);
      settle();
      wait_rebuilds();
      check_registers();
    endtask

    // register port reset alone

    task pclk_drive();
      @(posedge pclk);
      #(pclk_period * 0.25);
    endtask

    task test_port_reset();
      group_data ga;
      group_data gb;
      group_data gc;
      longint reset_pedge;
      int tries;

      reg_write(REG_MEMBERS2, 32'h003);
      reg_write(REG_MEMBERS1, 32'h003);
      reg_write(REG_IRQ_ENABLE, 32'h05);
      ga = make_group(2);
      queue_pairs(2, ga, 9'b000000011);
      wait_owner(2);
      queue_update_pass(2, 0, llr_of(ga.member[0], 10));
      queue_update_pass(2, 1, llr_of(ga.member[1], 10));
      wait_soft_idle();

      // traffic through the port reset
      gb = make_group(2);
      queue_pairs(1, gb, 9'b000000010);
      for (int i = 0; i < 8; i++)
        queue_ext_pass(2, i % 2);
      tries = 0;
      while (rb_current == null || rb_count < 20) begin
        @(posedge clk);
        tries++;
        if (tries == 3000) begin
          fail("port reset: no rebuilt sector on the way");
          break;
        end
      end

      // request held through prst_n
      reg_manual = 1;
      pclk_drive();
      reg_req = 1;
      reg_wr = 1;
      reg_addr = REG_CLOSE;
      reg_wdata = 32'h4;
      close_watch_hit = 0;
      close_watch_group = 2;
      tries = 0;
      while (!close_watch_hit) begin
        @(posedge clk);
        tries++;
        if (tries == 2000) begin
          fail("the close of slot 2 never reaches the soft exchange");
          break;
        end
      end
      gc = make_group(2);
      queue_pairs(2, gc, 0);
      @(posedge pclk);
      #(pclk_period * 0.3);
      prst_n = 0;
      reset_pedge = pedge_count;
      repeat (6) begin
        pclk_drive();
        if (pedge_count >= reset_pedge + 3 && reg_ack !== 1'b0)
          fail("reg_ack high while the register port is in reset");
      end
      @(posedge pclk);
      #(pclk_period * 0.6);
      prst_n = 1;
      repeat (10) begin
        pclk_drive();
        if (reg_ack !== 1'b0)
          fail("reg_ack after prst_n for a request held high through the reset");
      end
      reg_req = 0;
      reg_wr = 0;
      repeat (6) begin
        pclk_drive();
        if (reg_ack !== 1'b0)
          fail("reg_ack after prst_n for a request held high through the reset");
      end
      reg_state = 0;
      reg_manual = 0;
      settle();
      check_registers();
      check_irq();

      // withdrawn read, then first cycle after prst_n
      reg_manual = 1;
      pclk_drive();
      reg_req = 1;
      reg_wr = 0;
      reg_addr = REG_ID;
      @(posedge pclk);
      #(pclk_period * 0.3);
      prst_n = 0;
      reset_pedge = pedge_count;
      pclk_drive();
      reg_req = 0;
      repeat (5) begin
        pclk_drive();
        if (pedge_count >= reset_pedge + 3 && reg_ack !== 1'b0)
          fail("reg_ack high while the register port is in reset");
      end
      @(posedge pclk);
      #(pclk_period * 0.6);
      prst_n = 1;
      pclk_drive();
      if (reg_ack !== 1'b0)
        fail("reg_ack high after prst_n with no request");
      reg_req = 1;
      reg_wr = 0;
      reg_addr = REG_ID;
      tries = 0;
      forever begin
        pclk_drive();
        tries++;
        if (reg_ack === 1'b1 || tries > 100)
          break;
      end
      if (reg_ack !== 1'b1)
        fail("no reg_ack for a read raised in the first pclk cycle after prst_n");
      else if (reg_rdata !== {16'h5854, 8'h01, 8'(lanes)})
        fail($sformatf("ID reads %08h right after prst_n", reg_rdata));
      reg_req = 0;
      tries = 0;
      forever begin
        pclk_drive();
        tries++;
        if (reg_ack === 1'b0 || tries > 100)
          break;
      end
      if (reg_ack !== 1'b0)
        fail("reg_ack stays high after the request fell");
      reg_state = 0;
      reg_manual = 0;

      // clk traffic across prst_n
      gb = make_group(2);
      queue_pairs(1, gb, 9'b000000010);
      wait_cycles(300);
      @(posedge pclk);
      #(pclk_period * 0.7);
      prst_n = 0;
      repeat (5) @(posedge pclk);
      #(pclk_period * 0.45);
      prst_n = 1;
      settle();
      wait_rebuilds();
      check_registers();
      check_irq();
    endtask
