package xtp_model_pkg;

  localparam int WORDS = 128;
  localparam int POSITIONS = 256;
  localparam int MEMBERS = 9;

  // slot states
  localparam int SLOT_FREE = 0;
  localparam int SLOT_OPEN = 1;
  localparam int SLOT_SOFT = 2;
  localparam int SLOT_REBUILD = 3;

  // decision taken at beat 0
  localparam int DECIDE_TAKE = 0;
  localparam int DECIDE_DECLARE = 1;
  localparam int DECIDE_RECOVER = 2;
  localparam int DECIDE_DROP = 3;

  // soft phases
  localparam int PHASE_NONE = 0;
  localparam int PHASE_SLOT0 = 1;
  localparam int PHASE_SLOT1 = 2;
  localparam int PHASE_DONE = 3;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CLOSE = 8'h01;
  localparam bit [7:0] REG_IRQ_STATUS = 8'h02;
  localparam bit [7:0] REG_IRQ_ENABLE = 8'h03;
  localparam bit [7:0] REG_MEMBERS0 = 8'h04;
  localparam bit [7:0] REG_MEMBERS1 = 8'h05;
  localparam bit [7:0] REG_MEMBERS2 = 8'h06;
  localparam bit [7:0] REG_MEMBERS3 = 8'h07;
  localparam bit [7:0] REG_GROUP0 = 8'h08;
  localparam bit [7:0] REG_SOFT = 8'h0C;
  localparam bit [7:0] REG_COUNT0 = 8'h10;
  localparam bit [7:0] REG_COUNTER_CLEAR = 8'h1F;

  // counters
  localparam int CNT_CLEAN = 0;
  localparam int CNT_INCONSISTENT = 1;
  localparam int CNT_REBUILT = 2;
  localparam int CNT_LOST = 3;
  localparam int CNT_CRC_FAIL = 4;
  localparam int CNT_DUPLICATE = 5;
  localparam int CNT_HARD_DROP = 6;
  localparam int CNT_SOFT_DROP = 7;
  localparam int CNT_EXT_REFUSED = 8;
  localparam int COUNTERS = 9;

  // interrupt status bits
  localparam int IRQ_CLEAN = 0;
  localparam int IRQ_INCONSISTENT = 1;
  localparam int IRQ_REBUILT = 2;
  localparam int IRQ_LOST = 3;
  localparam int IRQ_CRC_FAIL = 4;
  localparam int IRQ_ERROR = 5;

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      bit feedback;
      feedback = crc[31] ^ data[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic int popcount9(bit [8:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 9; i++)
      count += value[i];
    return count;
  endfunction

  class sector;
    bit [255:0] word[WORDS];

    function bit [7:0] get_byte(int k);
      return word[k / 32][8 * (k % 32) +: 8];
    endfunction

    function void set_byte(int k, bit [7:0] value);
      word[k / 32][8 * (k % 32) +: 8] = value;
    endfunction

    function bit [31:0] crc(int bytes);
      bit [31:0] value;
      value = 0;
      for (int k = 0; k < bytes; k++)
        value = crc32_byte(value, get_byte(k));
      return value;
    endfunction

    function bit checks();
      return crc(4096) == 0;
    endfunction

    function void fill_random();
      for (int w = 0; w < WORDS; w++)
        for (int i = 0; i < 8; i++)
          word[w][32 * i +: 32] = $urandom;
    endfunction

    // payload and its crc
    function void fill_codeword();
      bit [31:0] value;
      fill_random();
      value = crc(4092);
      set_byte(4092, value[31:24]);
      set_byte(4093, value[23:16]);
      set_byte(4094, value[15:8]);
      set_byte(4095, value[7:0]);
    endfunction

    function void clear();
      for (int w = 0; w < WORDS; w++)
        word[w] = 0;
    endfunction

    function void xor_in(sector other);
      for (int w = 0; w < WORDS; w++)
        word[w] ^= other.word[w];
    endfunction
  endclass

  // one expected beat on sx_ext_*
  typedef struct {
    int group;
    int slot;
    int beat;
    bit [1023:0] data;
    bit refused;
    bit either;
    longint accept_edge;
  } ext_expect_t;

  class rebuilt_sector;
    int group;
    sector image;
    bit crc_ok;
  endclass

  class xtp_model;
    int soft_lanes;

    // register file
    bit [8:0] members_reg[4];
    bit [5:0] irq_enable;
    bit [5:0] status_sure;
    bit [5:0] status_maybe;
    int count_low[COUNTERS];
    int count_high[COUNTERS];

    // group slots
    int state[4];
    bit rebuild_reading[4];
    bit rebuild_held[4];
    bit close_after_read[4];
    bit [8:0] mask[4];
    bit [8:0] received[4];
    bit [8:0] failed[4];
    // the slot has not opened since the last reset, so its maps read as their reset value
    bit maps_at_reset[4];
    bit [8:0] recovering[4];
    bit [127:0] written[4];
    bit [127:0] nonzero[4];
    bit [255:0] syndrome[4][WORDS];
    rebuilt_sector pending_rebuild[4];

    // hard streams
    bit stream_busy[2];
    int stream_group[2];
    int stream_member[2];
    int stream_next[2];
    int stream_decision[2];

    // soft state
    bit owned;
    int owner;
    int last_owner;
    int phase;
    int soft_next;
    bit [255:0] soft_parity[WORDS];
    bit [255:0] soft_index[WORDS];
    bit [2:0] soft_min1[WORDS][POSITIONS];
    bit [2:0] soft_min2[WORDS][POSITIONS];

    // expected outputs
    ext_expect_t ext_queue[$];
    rebuilt_sector rebuild_queue[4][$];

    // cases the test leaves open
    string ambiguity[$];

    function new(int lanes);
      soft_lanes = lanes;
      reset_core();
    endfunction

    function void reset_core();
      for (int g = 0; g < 4; g++) begin
        members_reg[g] = 9'h1FF;
        state[g] = SLOT_FREE;
        rebuild_reading[g] = 0;
        rebuild_held[g] = 0;
        close_after_read[g] = 0;
        mask[g] = 0;
        received[g] = 0;
        failed[g] = 0;
        maps_at_reset[g] = 1;
        recovering[g] = 0;
        written[g] = 0;
        nonzero[g] = 0;
        pending_rebuild[g] = null;
        rebuild_queue[g].delete();
      end
      irq_enable = 0;
      status_sure = 0;
      status_maybe = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
      for (int n = 0; n < 2; n++) begin
        stream_busy[n] = 0;
        stream_group[n] = 0;
        stream_member[n] = 0;
        stream_next[n] = 0;
        stream_decision[n] = DECIDE_DROP;
      end
      owned = 0;
      owner = 0;
      last_owner = 3;
      phase = PHASE_NONE;
      soft_next = 0;
      ext_queue.delete();
    endfunction

    // counters and status

    function void set_status(int bit_index);
      status_sure[bit_index] = 1;
      status_maybe[bit_index] = 1;
    endfunction

    function void count(int which, int amount = 1);
      count_low[which] = (count_low[which] + amount > 65535) ? 65535 : count_low[which] + amount;
      count_high[which] = (count_high[which] + amount > 65535) ? 65535 : count_high[which] + amount;
      if (amount > 0 && which >= CNT_DUPLICATE)
        set_status(IRQ_ERROR);
    endfunction

    // event that may be counted
    function void count_maybe(int which);
      count_high[which] = (count_high[which] + 1 > 65535) ? 65535 : count_high[which] + 1;
      if (which >= CNT_DUPLICATE)
        status_maybe[IRQ_ERROR] = 1;
    endfunction

    function void clear_counters();
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
    endfunction

    // slots

    function void open_slot(int g);
      state[g] = SLOT_OPEN;
      mask[g] = members_reg[g];
      received[g] = 0;
      failed[g] = 0;
      maps_at_reset[g] = 0;
      recovering[g] = 0;
      written[g] = 0;
      nonzero[g] = 0;
      rebuild_reading[g] = 0;
      rebuild_held[g] = 0;
      close_after_read[g] = 0;
      pending_rebuild[g] = null;
      for (int w = 0; w < WORDS; w++)
        syndrome[g][w] = 0;
    endfunction

    function void try_grant();
      if (owned)
        return;
      for (int i = 1; i <= 4; i++) begin
        int candidate;
        candidate = (last_owner + i) % 4;
        if (state[candidate] == SLOT_SOFT) begin
          owned = 1;
          owner = candidate;
          last_owner = candidate;
          phase = PHASE_NONE;
          soft_next = 0;
          return;
        end
      end
    endfunction

    function void release_soft(int g);
      if (owned && owner == g) begin
        owned = 0;
        phase = PHASE_NONE;
        soft_next = 0;
        try_grant();
      end
    endfunction

    function bit stream_in_group(int g);
      for (int n = 0; n < 2; n++)
        if (stream_busy[n] && stream_group[n] == g)
          return 1;
      return 0;
    endfunction

    function void check_complete(int g);
      int failures;
      if (state[g] != SLOT_OPEN)
        return;
      if (((received[g] | failed[g]) & mask[g]) != mask[g])
        return;
      if (stream_in_group(g))
        return;
      failures = popcount9(failed[g] & mask[g]);
      if (failures == 0) begin
        if (nonzero[g] == 0) begin
          count(CNT_CLEAN);
          set_status(IRQ_CLEAN);
        end else begin
          count(CNT_INCONSISTENT);
          set_status(IRQ_INCONSISTENT);
        end
        state[g] = SLOT_FREE;
      end else if (failures == 1) begin
        rebuilt_sector image;
        image = new();
        image.group = g;
        image.image = new();
        for (int w = 0; w < WORDS; w++)
          image.image.word[w] = written[g][w] ? syndrome[g][w] : 256'b0;
        image.crc_ok = image.image.checks();
        pending_rebuild[g] = image;
        rebuild_reading[g] = 0;
        rebuild_held[g] = 0;
        state[g] = SLOT_REBUILD;
      end else if (failures == 2) begin
        state[g] = SLOT_SOFT;
        try_grant();
      end else begin
        count(CNT_LOST);
        set_status(IRQ_LOST);
        state[g] = SLOT_FREE;
      end
    endfunction

    // rebuild read started
    function void rebuild_started(int g);
      if (state[g] != SLOT_REBUILD || rebuild_reading[g])
        return;
      rebuild_reading[g] = 1;
      rebuild_queue[g].push_back(pending_rebuild[g]);
      count(CNT_REBUILT);
      set_status(IRQ_REBUILT);
      if (!pending_rebuild[g].crc_ok) begin
        count(CNT_CRC_FAIL);
        set_status(IRQ_CRC_FAIL);
      end
    endfunction

    // rebuilt sector sent
    function void rebuild_sent(int g);
      if (state[g] == SLOT_REBUILD && rebuild_reading[g]) begin
        state[g] = SLOT_FREE;
        rebuild_reading[g] = 0;
        close_after_read[g] = 0;
      end
    endfunction

    function bit rebuild_waiting(int g);
      return state[g] == SLOT_REBUILD && !rebuild_reading[g];
    endfunction

    // read may be over
    function bit may_be_free(int g);
      return state[g] == SLOT_REBUILD && !rebuild_held[g];
    endfunction

    // rebuild unit held
    function void rebuild_hold(int g);
      if (rebuild_waiting(g))
        rebuild_held[g] = 1;
    endfunction

    function void close(bit [3:0] which);
      for (int g = 0; g < 4; g++) begin
        if (!which[g] || state[g] == SLOT_FREE)
          continue;
        if (state[g] == SLOT_REBUILD && rebuild_reading[g]) begin
          close_after_read[g] = 1;
          continue;
        end
        state[g] = SLOT_FREE;
        release_soft(g);
        for (int n = 0; n < 2; n++)
          if (stream_busy[n] && stream_group[n] == g)
            stream_decision[n] = DECIDE_DROP;
      end
    endfunction

    // hard beats

    function void decide(int n, int g, int m, bit fail);
      int decision;
      if (state[g] == SLOT_FREE)
        open_slot(g);
      decision = DECIDE_DROP;
      if (m >= MEMBERS || !mask[g][m]) begin
        decision = DECIDE_DROP;
      end else if (state[g] == SLOT_REBUILD && rebuild_reading[g]) begin
        if (fail ? (received[g][m] || failed[g][m]) : (received[g][m] || recovering[g][m]))
          count(CNT_DUPLICATE);
      end else if (fail) begin
        if (!received[g][m] && !failed[g][m]) begin
          decision = DECIDE_DECLARE;
          failed[g][m] = 1;
        end else begin
          count(CNT_DUPLICATE);
        end
      end else if (!received[g][m] && !failed[g][m]) begin
        decision = DECIDE_TAKE;
        received[g][m] = 1;
      end else if (failed[g][m] && !recovering[g][m]) begin
        decision = DECIDE_RECOVER;
      end else begin
        count(CNT_DUPLICATE);
      end
      if (decision == DECIDE_RECOVER) begin
        bit was_soft;
        recovering[g][m] = 1;
        was_soft = state[g] == SLOT_SOFT;
        if (state[g] != SLOT_OPEN) begin
          state[g] = SLOT_OPEN;
          pending_rebuild[g] = null;
          rebuild_held[g] = 0;
        end
        if (was_soft)
          release_soft(g);
      end
      stream_busy[n] = 1;
      stream_group[n] = g;
      stream_member[n] = m;
      stream_next[n] = 0;
      stream_decision[n] = decision;
    endfunction

    function void hard_beat(int n, int g, int m, int beat, bit fail, bit [255:0] data);
      if (stream_busy[n]) begin
        if (beat != stream_next[n] || g != stream_group[n] || m != stream_member[n]) begin
          count(CNT_HARD_DROP);
          return;
        end
      end else begin
        if (beat != 0) begin
          count(CNT_HARD_DROP);
          return;
        end
        if (state[g] == SLOT_REBUILD && !rebuild_reading[g] && !rebuild_held[g])
          ambiguity.push_back($sformatf("hs%0d opens a sector of group %0d while its rebuild may or may not have started", n, g));
        decide(n, g, m, fail);
      end

      case (stream_decision[n])
        DECIDE_TAKE, DECIDE_RECOVER: begin
          syndrome[g][beat] = (written[g][beat] ? syndrome[g][beat] : 256'b0) ^ data;
          written[g][beat] = 1;
          nonzero[g][beat] = syndrome[g][beat] != 0;
        end
        DECIDE_DROP: count(CNT_HARD_DROP);
        default: ;
      endcase

      stream_next[n] = beat + 1;
      if (beat == WORDS - 1) begin
        stream_busy[n] = 0;
        if (stream_decision[n] == DECIDE_RECOVER) begin
          failed[g][m] = 0;
          received[g][m] = 1;
          recovering[g][m] = 0;
        end
        for (int k = 0; k < 4; k++)
          check_complete(k);
      end
    endfunction

    // soft exchange

    function bit in_pass();
      return (phase == PHASE_SLOT0) || (phase == PHASE_SLOT1 && soft_next != 0);
    endfunction

    function void apply_update(int g, int slot, int beat, bit [1023:0] llr);
      for (int i = 0; i < POSITIONS; i++) begin
        bit sign;
        bit [2:0] magnitude;
        sign = llr[4 * i + 3];
        magnitude = llr[4 * i +: 3];
        if (slot == 0) begin
          bit syndrome_bit;
          syndrome_bit = written[g][beat] ? syndrome[g][beat][i] : 1'b0;
          soft_parity[beat][i] = syndrome_bit ^ sign;
          soft_min1[beat][i] = magnitude;
          soft_min2[beat][i] = 3'd7;
          soft_index[beat][i] = 0;
        end else begin
          soft_parity[beat][i] = soft_parity[beat][i] ^ sign;
          if (magnitude < soft_min1[beat][i]) begin
            soft_min2[beat][i] = soft_min1[beat][i];
            soft_min1[beat][i] = magnitude;
            soft_index[beat][i] = 1;
          end else if (magnitude < soft_min2[beat][i]) begin
            soft_min2[beat][i] = magnitude;
          end
        end
      end
    endfunction

    function bit [1023:0] extrinsic(int slot, int beat, bit [1023:0] llr);
      bit [1023:0] result;
      for (int i = 0; i < POSITIONS; i++) begin
        bit sign;
        bit [2:0] magnitude;
        sign = soft_parity[beat][i] ^ llr[4 * i + 3];
        magnitude = (soft_index[beat][i] == slot[0]) ? soft_min2[beat][i] : soft_min1[beat][i];
        result[4 * i +: 4] = {sign, magnitude};
      end
      return result;
    endfunction

    // soft beats
    function bit soft_beat(int g, int slot, bit mode, int beat, bit [1023:0] llr, longint at_edge, bit uncertain = 0);
      bit taken;
      taken = 0;
      if (!mode) begin
        if (owned && owner == g) begin
          if (slot == 0 && beat == 0 && !in_pass()) begin
            phase = PHASE_SLOT0;
            soft_next = 1;
            taken = 1;
          end else if (phase == PHASE_SLOT0 && slot == 0 && beat == soft_next) begin
            soft_next = (beat + 1) % WORDS;
            if (beat == WORDS - 1)
              phase = PHASE_SLOT1;
            taken = 1;
          end else if (phase == PHASE_SLOT1 && slot == 1 && beat == soft_next) begin
            soft_next = (beat + 1) % WORDS;
            if (beat == WORDS - 1)
              phase = PHASE_DONE;
            taken = 1;
          end
        end
        if (taken)
          apply_update(g, slot, beat, llr);
        if (uncertain)
          count_maybe(CNT_SOFT_DROP);
        else if (!taken)
          count(CNT_SOFT_DROP);
      end else begin
        ext_expect_t wanted;
        wanted.group = g;
        wanted.slot = slot;
        wanted.beat = beat;
        wanted.accept_edge = at_edge;
        wanted.either = uncertain;
        if (owned && owner == g && phase == PHASE_DONE) begin
          wanted.data = extrinsic(slot, beat, llr);
          wanted.refused = 0;
          taken = 1;
        end else begin
          wanted.data = 0;
          wanted.refused = 1;
        end
        if (uncertain)
          count_maybe(CNT_EXT_REFUSED);
        else if (wanted.refused)
          count(CNT_EXT_REFUSED);
        ext_queue.push_back(wanted);
      end
      return taken;
    endfunction

    // close found late
    function int refuse_from(int g, int first);
      int converted;
      converted = 0;
      for (int i = first; i < ext_queue.size(); i++) begin
        if (ext_queue[i].group == g && !ext_queue[i].refused) begin
          ext_queue[i].refused = 1;
          ext_queue[i].data = 0;
          count(CNT_EXT_REFUSED);
          converted++;
        end
      end
      return converted;
    endfunction

    // registers

    // rebuild counted or not
    function bit rebuild_pending();
      for (int g = 0; g < 4; g++)
        if (state[g] == SLOT_REBUILD || rebuild_queue[g].size() > 0)
          return 1;
      return 0;
    endfunction

    function bit [31:0] read_reg(bit [7:0] addr, output bit [31:0] care);
      bit [31:0] value;
      value = 0;
      care = 32'hFFFF_FFFF;
      if (addr == REG_ID) begin
        value = {16'h5854, 8'h01, soft_lanes[7:0]};
      end else if (addr == REG_IRQ_STATUS) begin
        value[5:0] = status_sure;
        care[5:0] = ~(status_sure ^ status_maybe);
        if (rebuild_pending()) begin
          care[IRQ_REBUILT] = 0;
          care[IRQ_CRC_FAIL] = 0;
        end
      end else if (addr == REG_IRQ_ENABLE) begin
        value[5:0] = irq_enable;
      end else if (addr >= REG_MEMBERS0 && addr < REG_MEMBERS0 + 4) begin
        value[8:0] = members_reg[addr - REG_MEMBERS0];
      end else if (addr >= REG_GROUP0 && addr < REG_GROUP0 + 4) begin
        int g;
        g = addr - REG_GROUP0;
        value[1:0] = state[g][1:0];
        value[2] = owned && owner == g;
        value[12:4] = received[g];
        value[21:13] = failed[g];
        // maps of a free slot: those of its last group, which are not modelled to
        // the cycle, or zero when the slot has not opened since the reset
        if (state[g] == SLOT_FREE && !maps_at_reset[g])
          care[21:4] = 0;
      end else if (addr == REG_SOFT) begin
        value[0] = owned;
        value[2:1] = owner[1:0];
        value[4:3] = phase[1:0];
        value[11:5] = soft_next[6:0];
        if (!owned)
          care[11:1] = 0;
      end else if (addr >= REG_COUNT0 && addr < REG_COUNT0 + COUNTERS) begin
        int c;
        c = addr - REG_COUNT0;
        value[15:0] = count_low[c][15:0];
        if (count_low[c] != count_high[c])
          care[15:0] = 0;
        if ((c == CNT_REBUILT || c == CNT_CRC_FAIL) && rebuild_pending())
          care = 0;
      end
      return value;
    endfunction

    // counter in range
    function bit counter_fits(int c, bit [31:0] value);
      return value[31:16] == 0 && int'(value[15:0]) >= count_low[c] && int'(value[15:0]) <= count_high[c];
    endfunction

    // settle uncertain values
    function void resolve_read(bit [7:0] addr, bit [31:0] value, bit [31:0] care);
      if (addr >= REG_COUNT0 && addr < REG_COUNT0 + COUNTERS) begin
        if (care != 0) begin
          count_low[addr - REG_COUNT0] = value[15:0];
          count_high[addr - REG_COUNT0] = value[15:0];
        end
      end else if (addr == REG_IRQ_STATUS) begin
        for (int b = 0; b < 6; b++)
          if (care[b] && status_sure[b] != status_maybe[b]) begin
            status_sure[b] = value[b];
            status_maybe[b] = value[b];
          end
      end
    endfunction

    function void write_reg(bit [7:0] addr, bit [31:0] data);
      if (addr == REG_CLOSE) begin
        close(data[3:0]);
      end else if (addr == REG_IRQ_STATUS) begin
        status_sure &= ~data[5:0];
        status_maybe &= ~data[5:0];
      end else if (addr == REG_IRQ_ENABLE) begin
        irq_enable = data[5:0];
      end else if (addr >= REG_MEMBERS0 && addr < REG_MEMBERS0 + 4) begin
        members_reg[addr - REG_MEMBERS0] = data[8:0];
      end else if (addr == REG_COUNTER_CLEAR) begin
        if (data[0])
          clear_counters();
      end
    endfunction

    // irq level, 2 when uncertain
    function int irq_level();
      bit [5:0] unsure;
      unsure = status_sure ^ status_maybe;
      if (rebuild_pending()) begin
        unsure[IRQ_REBUILT] = 1;
        unsure[IRQ_CRC_FAIL] = 1;
      end
      if ((unsure & irq_enable) != 0 && (status_sure & irq_enable) == 0)
        return 2;
      return (status_sure & irq_enable) != 0;
    endfunction
  endclass

endpackage
