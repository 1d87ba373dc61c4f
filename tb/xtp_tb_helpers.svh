  // test data

  class llr_pass;
    bit [1023:0] beat[WORDS];
  endclass

  class group_data;
    sector member[MEMBERS];
    int count;
  endclass

  // latest update LLRs
  bit [1023:0] sent_llr[4][2][WORDS];

  function automatic sector new_codeword();
    sector s;
    s = new();
    s.fill_codeword();
    return s;
  endfunction

  function automatic sector new_plain();
    sector s;
    s = new();
    s.fill_random();
    return s;
  endfunction

  // data members and parity
  function automatic group_data make_group(int count, bit codewords = 1);
    group_data gd;
    gd = new();
    gd.count = count;
    gd.member[count - 1] = new();
    gd.member[count - 1].clear();
    for (int k = 0; k < count - 1; k++) begin
      gd.member[k] = codewords ? new_codeword() : new_plain();
      gd.member[count - 1].xor_in(gd.member[k]);
    end
    return gd;
  endfunction

  function automatic llr_pass llr_of(sector truth, int wrong_percent);
    llr_pass p;
    p = new();
    for (int w = 0; w < WORDS; w++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        bit wrong;
        bit [2:0] magnitude;
        wrong = ($urandom % 100) < wrong_percent;
        magnitude = wrong ? 3'($urandom % 4) : 3'(1 + $urandom % 7);
        p.beat[w][4 * i +: 4] = {truth.word[w][i] ^ wrong, magnitude};
      end
    end
    return p;
  endfunction

  function automatic llr_pass llr_random();
    llr_pass p;
    p = new();
    for (int w = 0; w < WORDS; w++)
      for (int i = 0; i < 32; i++)
        p.beat[w][32 * i +: 32] = $urandom;
    return p;
  endfunction

  // stimulus

  function automatic hard_item_t hard_item(int g, int mbr, int beat, bit fail, bit [255:0] data);
    hard_item_t it;
    it = '{default: 0};
    it.group = g;
    it.member = mbr;
    it.beat = beat;
    it.fail = fail;
    it.data = fail ? 256'b0 : data;
    return it;
  endfunction

  function automatic void queue_sector(int n, int g, int mbr, bit fail, sector s, int delay = 0,
                                       int pause_beat = -1, int pause_length = 0, int tag_base = 0,
                                       bit boundary = 0);
    for (int b = 0; b < WORDS; b++) begin
      hard_item_t it;
      it = hard_item(g, mbr, b, fail, s.word[b]);
      if (fail)
        it.data = {8{$urandom}};
      it.delay = (b == 0 ? delay : 0) + (b == pause_beat ? pause_length : 0);
      it.tag = tag_base != 0 ? tag_base + b : 0;
      it.measure = !fail;
      it.boundary = boundary;
      hs_queue[n].push_back(it);
    end
  endfunction

  function automatic soft_item_t soft_item(int g, int slot, bit mode, int beat, bit [1023:0] llr);
    soft_item_t it;
    it = '{default: 0};
    it.group = g;
    it.slot = slot;
    it.mode = mode;
    it.beat = beat;
    it.llr = llr;
    return it;
  endfunction

  function automatic void queue_soft(int g, int slot, bit mode, int beat, bit [1023:0] llr, int delay = 0, int tag = 0);
    soft_item_t it;
    it = soft_item(g, slot, mode, beat, llr);
    it.delay = delay;
    it.tag = tag;
    sx_queue.push_back(it);
  endfunction

  function automatic void queue_update_pass(int g, int slot, llr_pass p, int first = 0, int last = WORDS - 1, int delay = 0);
    for (int b = first; b <= last; b++) begin
      soft_item_t it;
      it = soft_item(g, slot, 0, b, p.beat[b]);
      it.delay = b == first ? delay : 0;
      it.pass_first = b == 0 && first == 0 && last == WORDS - 1;
      it.pass_last = b == WORDS - 1 && first == 0;
      sent_llr[g][slot][b] = p.beat[b];
      sx_queue.push_back(it);
    end
  endfunction

  // extrinsic pass, replayed
  function automatic void queue_ext_pass(int g, int slot, int delay = 0);
    for (int b = 0; b < WORDS; b++) begin
      soft_item_t it;
      it = soft_item(g, slot, 1, b, sent_llr[g][slot][b]);
      it.delay = b == 0 ? delay : 0;
      it.pass_first = b == 0;
      it.pass_last = b == WORDS - 1;
      sx_queue.push_back(it);
    end
  endfunction

  function automatic void queue_round(int g, sector truth0, sector truth1, int wrong_percent);
    queue_update_pass(g, 0, llr_of(truth0, wrong_percent));
    queue_update_pass(g, 1, llr_of(truth1, wrong_percent));
    queue_ext_pass(g, 0);
    queue_ext_pass(g, 1);
  endfunction

  // progress

  function automatic bit hard_idle();
    return hs_queue[0].size() == 0 && hs_queue[1].size() == 0 && !hs_presenting[0] && !hs_presenting[1];
  endfunction

  function automatic bit soft_idle();
    return sx_queue.size() == 0 && !sx_presenting;
  endfunction

  function automatic bit rebuilds_pending();
    if (rb_current != null || rb_sectors.size() > 0)
      return 1;
    for (int g = 0; g < 4; g++)
      if (m.state[g] == SLOT_REBUILD || m.rebuild_queue[g].size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic void bench_event(int kind, int g);
    event_t ev;
    ev = '{default: 0};
    ev.kind = kind;
    ev.group = g;
    push_event(ev);
  endfunction

  // spans logged since an edge
  function automatic int span_max(int kind, longint since);
    int result;
    result = 0;
    foreach (span_log[i])
      if (span_log[i].kind == kind && span_log[i].first_edge >= since && span_log[i].span > result)
        result = span_log[i].span;
    return result;
  endfunction

  // register port

  function automatic int start_access(bit write, bit [7:0] addr, bit [31:0] data, int check, bit model_write = 1);
    reg_request_t r;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.id = reg_next_id++;
    r.check = check;
    r.model_write = model_write;
    reg_queue.push_back(r);
    return r.id;
  endfunction
