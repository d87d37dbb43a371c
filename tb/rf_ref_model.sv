module rf_ref_model
  import rf_tb_pkg::*;
();

  // REGISTER FILE
  logic [31:0] value [NUM_WARPS][NUM_REGS][NUM_LANES];
  logic [31:0] known [NUM_WARPS][NUM_REGS];      // lanes written since the last core reset

  // INSTRUCTIONS
  instr_record_t records [int unsigned];
  int unsigned order [NUM_WARPS][$];             // accepted, not yet presented
  bit outstanding [NUM_WARPS][NUM_REGS];
  longint outstanding_from [NUM_WARPS][NUM_REGS];  // op_valid cycle of the instruction that set it
  int outstanding_count;
  int generation;
  int unsigned next_serial;

  // EARLY RESULTS
  result_t early_results [$];                    // kept to name their data in a failure

  // OPERAND PORT HISTORY
  bit history_valid;
  logic [63:0] last_tag;
  logic [1023:0] last_src [3];

  // COUNTS SINCE THE LAST CORE RESET
  longint now;
  longint accepted_count;
  longint presented_count;
  longint results_applied;
  longint strays_dropped;
  longint early_dropped;
  longint stale_results;
  logic [31:0] expected_status;
  int max_outstanding;
  int max_hit_latency;
  int max_miss_latency;
  int hit_samples;
  int miss_samples;
  longint last_present_cycle;
  int errors;
  string phase;

  initial begin
    outstanding_count = 0;
    generation = 0;
    next_serial = 1;
    history_valid = 0;
    now = 0;
    errors = 0;
    phase = "start";
    max_hit_latency = 0;
    max_miss_latency = 0;
    hit_samples = 0;
    miss_samples = 0;
    max_outstanding = 0;
    last_present_cycle = 0;
    clear_counts();
    for (int w = 0; w < NUM_WARPS; w++) begin
      for (int r = 0; r < NUM_REGS; r++) begin
        known[w][r] = '0;
        outstanding[w][r] = 0;
        outstanding_from[w][r] = -1;
      end
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL cycle %0d phase %s: %s", now, phase, text);
    end
  endfunction

  function automatic void clear_counts();
    accepted_count = 0;
    presented_count = 0;
    results_applied = 0;
    strays_dropped = 0;
    early_dropped = 0;
    stale_results = 0;
    expected_status = '0;
  endfunction

  // RECORDS
  function automatic int unsigned create(int warp, bit dst_valid, int dst, bit [2:0] src_valid,
                                         int src0, int src1, int src2);
    instr_record_t record;
    int unsigned serial;

    if (next_serial > MAX_SERIAL) begin
      fail($sformatf("more than %0d instructions in one run", MAX_SERIAL));
    end
    serial = next_serial;
    next_serial++;
    record.word = make_word(serial, warp, dst_valid, dst, src_valid, src0, src1, src2);
    record.accepted = -1;
    record.presented = -1;
    record.generation = generation;
    record.latency_class = LATENCY_NONE;
    record.latency_limit = 0;
    record.round_trip = 0;
    record.mask_given = 0;
    record.mask = '1;
    record.early_result = 0;
    records[serial] = record;
    return serial;
  endfunction

  function automatic logic [63:0] word_of(int unsigned serial);
    return records[serial].word;
  endfunction

  function automatic void set_latency(int unsigned serial, latency_class_t latency_class, int limit);
    records[serial].latency_class = latency_class;
    records[serial].latency_limit = limit;
  endfunction

  function automatic void set_result(int unsigned serial, int round_trip, bit mask_given, logic [31:0] mask);
    records[serial].round_trip = round_trip;
    records[serial].mask_given = mask_given;
    records[serial].mask = mask;
  endfunction

  function automatic void set_early_result(int unsigned serial);
    records[serial].early_result = 1;
  endfunction

  function automatic instr_record_t record_of(int unsigned serial);
    return records[serial];
  endfunction

  function automatic bit exists(int unsigned serial);
    return records.exists(serial);
  endfunction

  function automatic bit is_presented(int unsigned serial);
    return !records.exists(serial) || records[serial].presented >= 0;
  endfunction

  function automatic longint presented_at(int unsigned serial);
    if (!records.exists(serial)) begin
      return -1;
    end
    return records[serial].presented;
  endfunction

  function automatic longint latency_of(int unsigned serial);
    if (!records.exists(serial) || records[serial].presented < 0) begin
      return -1;
    end
    return records[serial].presented - records[serial].accepted;
  endfunction

  // ACCEPTANCE
  function automatic void accept(int unsigned serial, longint cycle);
    logic [3:0] warp;

    if (!records.exists(serial)) begin
      fail($sformatf("accepted serial %0d has no record", serial));
      return;
    end
    warp = warp_of(records[serial].word);
    records[serial].accepted = cycle;
    records[serial].generation = generation;
    order[warp].push_back(serial);
    accepted_count++;
  endfunction

  function automatic void discard(int unsigned serial);
    if (records.exists(serial)) begin
      records.delete(serial);
    end
  endfunction

  function automatic int waiting_count();
    int count;

    count = 0;
    for (int w = 0; w < NUM_WARPS; w++) begin
      count += order[w].size();
    end
    return count;
  endfunction

  function automatic int waiting_for_warp(int warp);
    return order[warp].size();
  endfunction

  function automatic longint oldest_waiting();
    longint oldest;

    oldest = -1;
    for (int w = 0; w < NUM_WARPS; w++) begin
      if (order[w].size() > 0) begin
        if (oldest < 0 || records[order[w][0]].accepted < oldest) begin
          oldest = records[order[w][0]].accepted;
        end
      end
    end
    return oldest;
  endfunction

  function automatic bit warp_outstanding(int warp);
    for (int r = 0; r < NUM_REGS; r++) begin
      if (outstanding[warp][r]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // OPERAND PORT
  function automatic bit check_source(logic [63:0] tag, int s, logic [1023:0] data);
    logic [3:0] warp;
    logic [4:0] rnum;
    int bad;
    int first;
    string note;

    warp = warp_of(tag);
    rnum = src_of(tag, s);
    bad = 0;
    first = -1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (known[warp][rnum][lane] && data[32 * lane +: 32] !== value[warp][rnum][lane]) begin
        bad++;
        if (first < 0) begin
          first = lane;
        end
      end
    end
    if (bad > 0) begin
      note = "";
      foreach (early_results[i]) begin
        if (early_results[i].warp == warp && early_results[i].rnum == rnum &&
            early_results[i].data[32 * first +: 32] === data[32 * first +: 32]) begin
          note = ", the data of an early result that should have been dropped";
        end
      end
      fail($sformatf("serial %0d warp %0d src%0d r%0d: %0d lanes wrong, lane %0d (slice %0d) is %h, expected %h%s",
                     serial_of(tag), warp, s, rnum, bad, first, first / 8,
                     data[32 * first +: 32], value[warp][rnum][first], note));
    end
    return bad == 0;
  endfunction

  function automatic void check_hold(bit op_valid, logic [63:0] tag, logic [1023:0] src [3]);
    if (!history_valid) begin
      return;
    end
    if (!op_valid && tag !== last_tag) begin
      fail("op_tag changed while op_valid was low");
    end
    for (int s = 0; s < 3; s++) begin
      if ((!op_valid || !src_valid_of(tag, s)) && src[s] !== last_src[s]) begin
        fail($sformatf("op_src%0d changed while %s", s, op_valid ? "its valid bit was clear" : "op_valid was low"));
      end
    end
  endfunction

  function automatic void remember(logic [63:0] tag, logic [1023:0] src [3]);
    history_valid = 1;
    last_tag = tag;
    for (int s = 0; s < 3; s++) begin
      last_src[s] = src[s];
    end
  endfunction

  function automatic void forget_history();
    history_valid = 0;
  endfunction

  // Returns the serial of the presented instruction, or 0 when it matches nothing.
  function automatic int unsigned present(longint cycle, logic [63:0] tag, logic [1023:0] src [3]);
    logic [3:0] warp;
    int unsigned serial;
    instr_record_t record;
    longint latency;
    logic [4:0] rnum;

    warp = warp_of(tag);
    serial = serial_of(tag);
    if (order[warp].size() == 0 || order[warp][0] != serial) begin
      if (!records.exists(serial) || records[serial].accepted < 0) begin
        fail($sformatf("op_tag %h matches no accepted instruction", tag));
      end else if (records[serial].presented >= 0) begin
        fail($sformatf("serial %0d presented a second time", serial));
      end else begin
        fail($sformatf("serial %0d of warp %0d presented ahead of serial %0d", serial, warp,
                       order[warp].size() > 0 ? order[warp][0] : 0));
        foreach (order[warp][i]) begin
          if (order[warp][i] == serial) begin
            order[warp].delete(i);
            break;
          end
        end
      end
      return 0;
    end

    void'(order[warp].pop_front());
    record = records[serial];
    if (record.word !== tag) begin
      fail($sformatf("op_tag %h differs from accepted %h", tag, record.word));
    end
    record.presented = cycle;
    records[serial] = record;
    presented_count++;
    last_present_cycle = cycle;

    // scoreboard
    for (int s = 0; s < 3; s++) begin
      rnum = src_of(tag, s);
      if (src_valid_of(tag, s) && outstanding[warp][rnum]) begin
        fail($sformatf("serial %0d presented while its src%0d r%0d has a result outstanding", serial, s, rnum));
      end
    end
    if (dst_valid_of(tag) && outstanding[warp][dst_of(tag)]) begin
      fail($sformatf("serial %0d presented while its destination r%0d has a result outstanding", serial, dst_of(tag)));
    end

    // operands
    for (int s = 0; s < 3; s++) begin
      if (src_valid_of(tag, s)) begin
        void'(check_source(tag, s, src[s]));
      end
    end

    // result credits
    if (dst_valid_of(tag)) begin
      if (outstanding_count >= RESULT_CREDITS) begin
        fail($sformatf("serial %0d with a destination presented while %0d results are outstanding", serial,
                       outstanding_count));
      end
      outstanding[warp][dst_of(tag)] = 1;
      outstanding_from[warp][dst_of(tag)] = cycle;
      outstanding_count++;
      if (outstanding_count > max_outstanding) begin
        max_outstanding = outstanding_count;
      end
    end

    // latency
    latency = cycle - record.accepted;
    if (record.latency_class == LATENCY_HIT) begin
      hit_samples++;
      if (latency > max_hit_latency) begin
        max_hit_latency = int'(latency);
      end
    end else if (record.latency_class == LATENCY_MISS) begin
      miss_samples++;
      if (latency > max_miss_latency) begin
        max_miss_latency = int'(latency);
      end
    end
    if (record.latency_limit > 0 && latency > record.latency_limit) begin
      fail($sformatf("serial %0d (%s) took %0d cycles, limit %0d", serial, record.latency_class.name(), latency,
                     record.latency_limit));
    end
    return serial;
  endfunction

  // RESULTS
  function automatic void result(result_t r);
    bit early;

    if (r.kind == RESULT_STALE || (r.kind == RESULT_NORMAL && r.generation != generation)) begin
      stale_results++;
      return;
    end
    // A result sent in its instruction's op_valid cycle or before finds no register outstanding.
    early = outstanding[r.warp][r.rnum] && now <= outstanding_from[r.warp][r.rnum];
    if (r.kind == RESULT_EARLY) begin
      if (outstanding[r.warp][r.rnum] && !early) begin
        fail($sformatf("bench sent an early result to warp %0d r%0d after its op_valid", r.warp, r.rnum));
      end
      early_results.push_back(r);
      early_dropped++;
      strays_dropped++;
      return;
    end
    if (r.kind == RESULT_STRAY) begin
      if (outstanding[r.warp][r.rnum] && !early) begin
        fail($sformatf("bench sent a stray result to outstanding warp %0d r%0d", r.warp, r.rnum));
      end
      strays_dropped++;
      return;
    end
    if (!outstanding[r.warp][r.rnum] || early) begin
      fail($sformatf("bench sent a result to warp %0d r%0d %s", r.warp, r.rnum,
                     early ? "in its op_valid cycle" : "with none outstanding"));
      return;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (r.mask[lane]) begin
        value[r.warp][r.rnum][lane] = r.data[32 * lane +: 32];
        known[r.warp][r.rnum][lane] = 1'b1;
      end
    end
    outstanding[r.warp][r.rnum] = 0;
    outstanding_count--;
    results_applied++;
  endfunction

  function automatic void note_stray(bit warp_inactive);
    expected_status[warp_inactive ? 0 : 1] = 1'b1;
  endfunction

  // CORE RESET
  function automatic void core_reset();
    int unsigned finished [$];

    generation++;
    for (int w = 0; w < NUM_WARPS; w++) begin
      foreach (order[w][i]) begin
        records.delete(order[w][i]);
      end
      order[w].delete();
      for (int r = 0; r < NUM_REGS; r++) begin
        known[w][r] = '0;
        outstanding[w][r] = 0;
        outstanding_from[w][r] = -1;
      end
    end
    early_results.delete();
    foreach (records[serial]) begin
      if (records[serial].presented >= 0) begin
        finished.push_back(serial);
      end
    end
    foreach (finished[i]) begin
      records.delete(finished[i]);
    end
    outstanding_count = 0;
    history_valid = 0;
    clear_counts();
  endfunction

endmodule
