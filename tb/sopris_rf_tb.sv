module sopris_rf_tb;
  import rf_tb_pkg::*;

  localparam int RESET_GRACE = 6;                // clk edges before a reset must show at the ports
  localparam int STALL_LIMIT = 4000;
  localparam int FIRST_ACCEPT_LIMIT = QUIET_CYCLES + 12;
  localparam int HAMMER_BOUND = 128;

  // CLOCKS
  logic clk;
  logic cfg_clk;
  real period_ns;
  longint clk_high_ps;
  longint clk_low_ps;
  longint cfg_phase_ps;
  longint cfg_stretch_ps;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ps = longint'(period_ns * 500.0);
    clk_low_ps = longint'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The control clock starts at an odd offset and can be shifted by stretching one low phase.
  initial begin
    cfg_clk = 1'b0;
    cfg_stretch_ps = 0;
    if (!$value$plusargs("cfg_phase_ps=%d", cfg_phase_ps)) begin
      cfg_phase_ps = 3337;
    end
    #(cfg_phase_ps * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #(5000 * 1ps);
      cfg_clk = 1'b0;
      #((5000 + cfg_stretch_ps) * 1ps);
      cfg_stretch_ps = 0;
    end
  end

  // DESIGN
  logic rst_n;
  logic instr_valid;
  logic [63:0] instr_data;
  logic instr_ready;
  logic wb_valid;
  logic [3:0] wb_warp;
  logic [4:0] wb_reg;
  logic [31:0] wb_mask;
  logic [1023:0] wb_data;
  logic op_valid;
  logic [63:0] op_tag;
  logic [1023:0] op_src0;
  logic [1023:0] op_src1;
  logic [1023:0] op_src2;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_write;
  logic [3:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [22:0] scan_in;
  logic [22:0] scan_out;

  sopris_rf dut (
    .clk(clk),
    .rst_n(rst_n),
    .instr_valid(instr_valid),
    .instr_data(instr_data),
    .instr_ready(instr_ready),
    .wb_valid(wb_valid),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .wb_mask(wb_mask),
    .wb_data(wb_data),
    .op_valid(op_valid),
    .op_tag(op_tag),
    .op_src0(op_src0),
    .op_src1(op_src1),
    .op_src2(op_src2),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH UNITS
  rf_ref_model u_model ();

  rf_lane_model u_lanes (
    .wb_valid(wb_valid),
    .wb_warp(wb_warp),
    .wb_reg(wb_reg),
    .wb_mask(wb_mask),
    .wb_data(wb_data)
  );

  rf_instr_source u_source (
    .instr_valid(instr_valid),
    .instr_data(instr_data)
  );

  rf_cfg_host u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // RUN STATE
  string test_name;
  int seed;
  longint max_cycles;
  longint cycle;
  int reset_low;
  longint released_at;
  longint first_accept;                          // first acceptance after the last core reset
  bit quiet;
  longint op_count;
  longint quiet_drops;
  longint result_cycle [NUM_WARPS][NUM_REGS];
  int errors;
  string phase;
  int peak_ipc;
  int active_warps;
  logic [31:0] id_value;
  int request_edges;                             // cfg_clk edges that sampled cfg_req high
  int reset_request_edges;                       // request_edges when rst_n last fell

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    reset_low = 0;
    released_at = -1000;
    first_accept = -1;
    quiet = 1;
    op_count = 0;
    quiet_drops = 0;
    errors = 0;
    phase = "power-on";
    peak_ipc = -1;
    active_warps = 2;
    id_value = {ID_PREFIX, 8'd2};
    request_edges = 0;
    reset_request_edges = 0;
    for (int w = 0; w < NUM_WARPS; w++) begin
      for (int r = 0; r < NUM_REGS; r++) begin
        result_cycle[w][r] = -1;
      end
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL cycle %0d phase %s: %s", cycle, phase, text);
    end
  endfunction

  function automatic void set_phase(string name);
    phase = name;
    u_model.phase = name;
  endfunction

  function automatic int total_errors();
    return errors + u_model.errors + u_lanes.errors + u_cfg.errors;
  endfunction

  // CYCLE PROCESS
  // Outputs are sampled and inputs driven at the falling edge of clk, away from every clock edge of the design.
  always @(negedge clk) begin
    logic [1023:0] src [3];
    result_t sent;
    int unsigned serial;
    instr_record_t record;
    bit grace;

    cycle++;
    u_model.now = cycle;
    src[0] = op_src0;
    src[1] = op_src1;
    src[2] = op_src2;
    scan_in = 23'($urandom);

    // core reset
    if (!rst_n) begin
      if (reset_low == 0) begin
        u_model.core_reset();
        u_lanes.mark_stale(u_model.generation);
        first_accept = -1;
      end
      reset_low++;
    end else if (reset_low > 0) begin
      reset_low = 0;
      released_at = cycle;
    end
    grace = !rst_n && reset_low <= RESET_GRACE;
    quiet = !rst_n || cycle - released_at <= QUIET_CYCLES;

    // operand port
    if (grace) begin
      u_model.forget_history();
    end else if (quiet) begin
      if (op_valid) begin
        fail("op_valid high in reset or in the quiet period");
      end
      u_model.forget_history();
    end else begin
      u_model.check_hold(op_valid, op_tag, src);
      if (op_valid) begin
        op_count++;
        serial = u_model.present(cycle, op_tag, src);
        if (serial != 0) begin
          record = u_model.record_of(serial);
          if (dst_valid_of(record.word)) begin
            u_lanes.schedule(cycle, record);
          end
        end
      end
      u_model.remember(op_tag, src);
    end

    // instruction port
    if (instr_ready && quiet && !grace) begin
      fail("instr_ready high in reset or in the quiet period");
    end

    // results
    if (u_lanes.step(cycle, sent)) begin
      if (quiet) begin
        quiet_drops++;
      end else begin
        u_model.result(sent);
        if (sent.kind == RESULT_NORMAL) begin
          result_cycle[sent.warp][sent.rnum] = cycle;
        end
      end
    end

    // instructions
    serial = u_source.step(instr_ready);
    if (serial != 0) begin
      if (quiet) begin
        u_model.discard(serial);
      end else begin
        u_model.accept(serial, cycle);
        if (first_accept < 0) begin
          first_accept = cycle;
        end
      end
    end

    // watchdogs
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if (u_model.waiting_count() > 0 && !quiet &&
        cycle - max2(u_model.last_present_cycle, u_model.oldest_waiting()) > STALL_LIMIT) begin
      fail($sformatf("no instruction presented for %0d cycles with %0d waiting", STALL_LIMIT,
                     u_model.waiting_count()));
      finish_run();
    end
    if (u_source.waiting_cycles > STALL_LIMIT) begin
      fail($sformatf("instr_ready low for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (total_errors() > 40) begin
      finish_run();
    end
  end

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic void finish_run();
    int count;

    count = total_errors();
    $display("run %s: %0d cycles, since the last core reset %0d presented, %0d results, %0d stale, %0d dropped in quiet",
             test_name, cycle, u_model.presented_count, u_model.results_applied, u_model.stale_results, quiet_drops);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", count);
    end
    $finish;
  endfunction

  // STIMULUS HELPERS
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // Negative register numbers leave the field invalid, with random contents.
  function automatic int unsigned op(int warp, int dst, int s0 = -1, int s1 = -1, int s2 = -1);
    int unsigned serial;
    bit [2:0] valid;

    valid = {s2 >= 0, s1 >= 0, s0 >= 0};
    serial = u_model.create(warp, dst >= 0, dst >= 0 ? dst : $urandom_range(31), valid,
                            s0 >= 0 ? s0 : $urandom_range(31), s1 >= 0 ? s1 : $urandom_range(31),
                            s2 >= 0 ? s2 : $urandom_range(31));
    u_source.push(serial, u_model.word_of(serial));
    return serial;
  endfunction

  function automatic int unsigned write_reg(int warp, int dst, logic [31:0] mask = '1, int round_trip = 0);
    int unsigned serial;

    serial = u_model.create(warp, 1, dst, 3'b000, $urandom_range(31), $urandom_range(31), $urandom_range(31));
    u_model.set_result(serial, round_trip, 1, mask);
    u_source.push(serial, u_model.word_of(serial));
    return serial;
  endfunction

  function automatic void expect_latency(int unsigned serial, latency_class_t latency_class, int limit);
    u_model.set_latency(serial, latency_class, limit);
  endfunction

  task automatic wait_accepted(int unsigned serial, int limit = 2000);
    instr_record_t record;

    for (int i = 0; i < limit; i++) begin
      record = u_model.record_of(serial);
      if (record.accepted >= 0) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("serial %0d not accepted within %0d cycles", serial, limit));
  endtask

  task automatic wait_presented(int unsigned serial, int limit = 2000);
    for (int i = 0; i < limit; i++) begin
      if (u_model.is_presented(serial)) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("serial %0d not presented within %0d cycles", serial, limit));
  endtask

  function automatic bit idle();
    return u_source.queued() == 0 && u_model.waiting_count() == 0 && u_model.outstanding_count == 0 &&
           u_lanes.queued() == 0;
  endfunction

  task automatic drain(int limit = 3000);
    for (int i = 0; i < limit; i++) begin
      if (idle()) begin
        tick(12);
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("drain: %0d queued, %0d accepted not presented, %0d results outstanding", u_source.queued(),
                   u_model.waiting_count(), u_model.outstanding_count));
  endtask

  task automatic wait_room(int depth = 6);
    while (u_source.queued() >= depth) begin
      @(posedge clk);
    end
  endtask

  // Every register of the warp is written with a full mask.
  task automatic write_all(int warp);
    for (int r = 0; r < NUM_REGS; r++) begin
      wait_room();
      void'(write_reg(warp, r));
    end
  endtask

  task automatic read_all(int warp);
    for (int r = 0; r < NUM_REGS; r += 3) begin
      wait_room();
      void'(op(warp, -1, r, r + 1 < NUM_REGS ? r + 1 : -1, r + 2 < NUM_REGS ? r + 2 : -1));
    end
  endtask

  // CORE RESET
  task automatic core_reset(int length = CORE_RESET_CYCLES);
    @(posedge clk);
    #((clk_high_ps / 2) * 1ps);
    rst_n = 1'b0;
    reset_request_edges = request_edges;
    repeat (length) @(posedge clk);
    #((clk_high_ps / 2) * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic wait_quiet_end();
    tick(2);
    while (quiet) begin
      @(posedge clk);
    end
    tick(4);
  endtask

  function automatic void check_first_accept();
    if (first_accept < 0) begin
      fail("no instruction accepted after the core reset");
    end else if (first_accept - released_at > FIRST_ACCEPT_LIMIT) begin
      fail($sformatf("first instruction accepted %0d cycles after rst_n rose, limit %0d", first_accept - released_at,
                     FIRST_ACCEPT_LIMIT));
    end
  endfunction

  // CONTROL PORT
  task automatic control_read(logic [3:0] addr, output logic [31:0] data);
    bit done;

    u_cfg.transfer(0, addr, '0, data, done);
    if (!done) begin
      fail($sformatf("read of address %0h abandoned", addr));
    end
  endtask

  task automatic control_write(logic [3:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;

    u_cfg.transfer(1, addr, data, unused, done);
    if (!done) begin
      fail($sformatf("write of address %0h abandoned", addr));
    end
  endtask

  task automatic control_expect(logic [3:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;

    control_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %0h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic control_value(logic [3:0] addr, output longint value);
    logic [31:0] data;

    control_read(addr, data);
    value = longint'(data);
  endtask

  always @(posedge cfg_clk) begin
    if (cfg_req) begin
      request_edges++;
    end
  end

  task automatic control_shift(int ps);
    @(posedge cfg_clk);
    cfg_stretch_ps = ps;
  endtask

  // POWER-ON
  // Both resets start low at time zero and are held for their minimum lengths.
  task automatic power_on();
    logic [31:0] id;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #((clk_high_ps / 2) * 1ps);
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #(2500 * 1ps);
        cfg_rst_n = 1'b1;
      end
    join
    wait_quiet_end();
    control_read(ADDR_ID, id);
    if (id[31:8] !== ID_PREFIX || id[7:0] < 8'd2 || id[7:0] > 8'd4) begin
      fail($sformatf("ID reads %h, expected %h with 2 to 4 active warps in bits 7:0", id, {ID_PREFIX, 8'h00}));
      return;
    end
    id_value = id;
    active_warps = int'(id[7:0]);
  endtask

  // RANDOM TRAFFIC
  int recent [NUM_WARPS][$];

  function automatic int pick_reg(int warp, int locality_pct);
    if (recent[warp].size() > 0 && $urandom_range(99) < locality_pct) begin
      return recent[warp][$urandom_range(recent[warp].size() - 1)];
    end
    return $urandom_range(NUM_REGS - 1);
  endfunction

  function automatic void note_reg(int warp, int rnum);
    recent[warp].push_back(rnum);
    if (recent[warp].size() > 5) begin
      void'(recent[warp].pop_front());
    end
  endfunction

  task automatic random_traffic(int count, int first_warp, int warps, int dst_pct, int locality_pct,
                                int burst_max = 8);
    int warp;
    int burst;
    int s [3];
    int dst;

    warp = first_warp;
    burst = 0;
    for (int i = 0; i < count; i++) begin
      wait_room();
      if (burst == 0) begin
        warp = first_warp + $urandom_range(warps - 1);
        burst = $urandom_range(1, burst_max);
      end
      burst--;
      for (int k = 0; k < 3; k++) begin
        s[k] = $urandom_range(99) < 70 ? pick_reg(warp, locality_pct) : -1;
      end
      dst = $urandom_range(99) < dst_pct ? pick_reg(warp, locality_pct / 2) : -1;
      void'(op(warp, dst, s[0], s[1], s[2]));
      for (int k = 0; k < 3; k++) begin
        if (s[k] >= 0) begin
          note_reg(warp, s[k]);
        end
      end
      if (dst >= 0) begin
        note_reg(warp, dst);
      end
    end
  endtask

  // A slowly changing set of as many warps as there are slots issues, as an issue stage would favour
  // resident warps. Sources come mostly from registers that were read lately, and destinations avoid
  // the last two.
  task automatic workload_traffic(int count, int warps);
    int hot [$];
    int last_dst [NUM_WARPS][2];
    int warp;
    int sources;
    int s [3];
    int dst;
    int choice;

    for (int w = 0; w < active_warps; w++) begin
      hot.push_back(w);
    end
    for (int w = 0; w < NUM_WARPS; w++) begin
      last_dst[w] = '{-1, -1};
    end
    for (int i = 0; i < count; i++) begin
      wait_room();
      if (i % 120 == 119) begin
        warp = $urandom_range(warps - 1);
        if (!(warp inside {hot})) begin
          hot[$urandom_range(hot.size() - 1)] = warp;
        end
      end
      warp = hot[$urandom_range(hot.size() - 1)];

      choice = $urandom_range(99);
      sources = choice < 10 ? 0 : choice < 35 ? 1 : choice < 70 ? 2 : 3;
      for (int k = 0; k < 3; k++) begin
        s[k] = -1;
        if (k < sources) begin
          do begin
            choice = $urandom_range(99);
            s[k] = choice < 60 ? pick_reg(warp, 100) : choice < 85 ? $urandom_range(7) : $urandom_range(31);
          end while (s[k] == last_dst[warp][0] || s[k] == last_dst[warp][1]);
        end
      end

      dst = -1;
      if ($urandom_range(99) < 75) begin
        do begin
          dst = $urandom_range(15);
        end while (dst == last_dst[warp][0] || dst == last_dst[warp][1]);
        last_dst[warp][1] = last_dst[warp][0];
        last_dst[warp][0] = dst;
      end
      void'(op(warp, dst, s[0], s[1], s[2]));
      for (int k = 0; k < 3; k++) begin
        if (s[k] >= 0) begin
          note_reg(warp, s[k]);
        end
      end
    end
  endtask

  // LATENCY
  // Every active warp gets r1, r2 and r3 in its lines, r1 least recently used, then hits and misses are
  // timed in known cache states. Warp 0 misses, and the other roles fall on warps 1 and 2, or both on
  // warp 1 when two warps are active. The setup interleaves the warps, so that none of them is idle
  // while another waits for a slot.
  task automatic latency_phase(int rounds);
    int unsigned miss;
    int first;
    int second;
    int x;

    first = 1;
    second = active_warps > 2 ? 2 : 1;
    for (int round = 0; round < rounds; round++) begin
      x = round % 4;
      for (int r = 1; r <= 3; r++) begin
        for (int w = 0; w < active_warps; w++) begin
          void'(op(w, -1, r));
        end
      end
      drain();

      // lone hits, then a lone miss that evicts r1
      expect_latency(op(0, -1, 1), LATENCY_HIT, HIT_CYCLES);
      drain();
      expect_latency(op(0, -1, 2, 3), LATENCY_HIT, HIT_CYCLES);
      drain();
      expect_latency(op(0, -1, 9), LATENCY_MISS, MISS_CYCLES);
      drain();

      // a miss that evicts r2, with hits of its own and of other warps directly behind it
      miss = op(0, -1, 13 + x);
      expect_latency(miss, LATENCY_MISS, MISS_CYCLES);
      expect_latency(op(0, -1, 9), LATENCY_HIT, MISS_CYCLES);
      expect_latency(op(first, -1, 1, 2), LATENCY_HIT, MISS_CYCLES);
      expect_latency(op(second, -1, 3), LATENCY_HIT, MISS_CYCLES);
      expect_latency(op(0, -1, 3, 9), LATENCY_HIT, MISS_CYCLES);
      expect_latency(op(first, -1, 3, 3, 3), LATENCY_HIT, MISS_CYCLES);
      drain();

      // three sources from three banks, then misses of two warps back to back
      expect_latency(op(first, -1, 16, 17, 18), LATENCY_MISS, MISS_CYCLES);
      drain();
      expect_latency(op(second, -1, 20), LATENCY_MISS, MISS_CYCLES);
      expect_latency(op(0, -1, 22), LATENCY_MISS, MISS_CYCLES);
      expect_latency(op(0, -1, 9), LATENCY_HIT, MISS_CYCLES);
      drain();

      // a hit on a partial line fills its missing lanes from the bank
      void'(write_reg(second, 24 + x, 32'h0000_FFFF, 2));
      drain();
      expect_latency(op(second, -1, 24 + x), LATENCY_MISS, MISS_CYCLES);
      drain();

      // a source that is also the destination, hit
      expect_latency(op(second, 24 + x, 24 + x), LATENCY_HIT, HIT_CYCLES);
      drain();
    end
  endtask

  // PEAK RATE
  // Every active warp keeps r1 to r3 in its lines and sends instructions without a destination.
  task automatic peak_phase(int window, output int ipc_pct);
    longint start_cycle;
    longint start_ops;
    longint start_at;
    int unsigned first;
    int unsigned serial;
    int warp;
    int s [3];

    for (int w = 0; w < active_warps; w++) begin
      void'(write_reg(w, 1));
      void'(write_reg(w, 2));
      void'(write_reg(w, 3));
    end
    drain();
    for (int w = 0; w < active_warps; w++) begin
      void'(op(w, -1, 1, 2, 3));
    end
    drain();

    warp = 0;
    first = 0;
    start_at = -1;
    start_cycle = -1;
    start_ops = 0;
    forever begin
      while (u_source.queued() < 8) begin
        for (int k = 0; k < 3; k++) begin
          s[k] = $urandom_range(99) < 85 ? $urandom_range(1, 3) : -1;
        end
        serial = op(warp, -1, s[0], s[1], s[2]);
        expect_latency(serial, LATENCY_HIT, HIT_LIMIT);
        if (first == 0) begin
          first = serial;
        end
        warp = (warp + 1) % active_warps;
      end
      if (start_at < 0 && u_model.is_presented(first)) begin
        start_at = cycle + 16;
      end
      if (start_cycle < 0 && start_at >= 0 && cycle >= start_at) begin
        start_cycle = cycle;
        start_ops = op_count;
      end
      if (start_cycle >= 0 && cycle >= start_cycle + window) begin
        break;
      end
      @(posedge clk);
    end
    ipc_pct = int'((100 * (op_count - start_ops)) / (cycle - start_cycle));
    $display("peak: %0d op_valid cycles in %0d cycles", op_count - start_ops, cycle - start_cycle);
    drain();
  endtask

  // RESULT CREDITS
  // All-hit result traffic needs no victim, bank or credit, so STALLS must not move.
  task automatic credit_hit_phase(int count);
    longint stalls_before;
    longint stalls_after;
    int warp;
    int next [NUM_WARPS];

    for (int w = 0; w < active_warps; w++) begin
      void'(op(w, -1, 1, 2, 3));
      next[w] = 1;
    end
    drain();
    control_value(ADDR_STALLS, stalls_before);
    warp = 0;
    for (int i = 0; i < count; i++) begin
      wait_room(8);
      void'(write_reg(warp, next[warp]));
      next[warp] = next[warp] == 3 ? 1 : next[warp] + 1;
      warp = (warp + 1) % active_warps;
    end
    drain();
    control_value(ADDR_STALLS, stalls_after);
    $display("credit: all-hit results, STALLS moved by %0d", stalls_after - stalls_before);
    if (stalls_after != stalls_before) begin
      fail($sformatf("STALLS rose by %0d during all-hit result traffic", stalls_after - stalls_before));
    end
  endtask

  // Independent result-writing instructions from every active warp at one per cycle, each result to a new line.
  task automatic credit_stream_phase(int count, output int ipc_pct, output longint stalls);
    longint stalls_before;
    longint start_cycle;
    longint start_ops;
    int warp;
    int next [NUM_WARPS];

    drain();
    control_value(ADDR_STALLS, stalls_before);
    warp = 0;
    foreach (next[w]) begin
      next[w] = 0;
    end
    start_cycle = -1;
    start_ops = 0;
    for (int i = 0; i < count; i++) begin
      wait_room(8);
      void'(write_reg(warp, 8 + next[warp]));
      next[warp] = (next[warp] + 1) % 16;
      warp = (warp + 1) % active_warps;
      if (start_cycle < 0 && i == count / 4) begin
        start_cycle = cycle;
        start_ops = op_count;
      end
    end
    ipc_pct = int'((100 * (op_count - start_ops)) / (cycle - start_cycle));
    drain();
    control_value(ADDR_STALLS, stalls);
    stalls -= stalls_before;
  endtask

  // WORKLOAD
  task automatic run_workload();
    int stream_ipc;
    longint stream_stalls;
    longint start_cycle;
    longint start_ops;
    longint stalls_before;
    longint stalls_after;
    longint presented_before;
    longint results_before;
    longint delivered;
    longint results;
    int sustained_ipc;

    u_lanes.round_trip = 6;

    set_phase("latency");
    latency_phase(2);

    set_phase("peak");
    peak_phase(512, peak_ipc);

    set_phase("credit");
    credit_hit_phase(300);
    credit_stream_phase(600, stream_ipc, stream_stalls);
    $display("FIGURE result_stream_ipc_pct %0d", stream_ipc);
    $display("FIGURE result_stream_stall_cycles %0d", stream_stalls);

    set_phase("mixed");
    u_lanes.mask_mode = 1;
    u_source.gap_pct = 5;
    control_write(ADDR_DELIVERED, '0);
    control_write(ADDR_RESULTS, '0);
    control_value(ADDR_STALLS, stalls_before);
    presented_before = u_model.presented_count;
    results_before = u_model.results_applied;
    start_cycle = cycle;
    start_ops = op_count;
    fork
      workload_traffic(3000, 8);
      begin
        logic [31:0] unused;

        repeat (12) begin
          control_read(4'($urandom_range(4, 11)), unused);
        end
      end
    join
    sustained_ipc = int'((100 * (op_count - start_ops)) / (cycle - start_cycle));
    drain();
    u_source.gap_pct = 0;
    tick(20);
    control_value(ADDR_STALLS, stalls_after);
    control_value(ADDR_DELIVERED, delivered);
    control_value(ADDR_RESULTS, results);
    if (delivered != u_model.presented_count - presented_before) begin
      fail($sformatf("DELIVERED reads %0d, %0d instructions were presented", delivered,
                     u_model.presented_count - presented_before));
    end
    if (results != u_model.results_applied - results_before) begin
      fail($sformatf("RESULTS reads %0d, %0d results were sent", results, u_model.results_applied - results_before));
    end

    $display("workload: %0d instructions in %0d cycles, STALLS %0d, most results outstanding %0d",
             u_model.presented_count - presented_before, cycle - start_cycle, stalls_after - stalls_before,
             u_model.max_outstanding);
    $display("FIGURE sustained_ipc_pct %0d", sustained_ipc);
    $display("FIGURE workload_stall_cycles %0d", stalls_after - stalls_before);
    if (u_model.hit_samples == 0 || u_model.miss_samples == 0 || peak_ipc < 0) begin
      fail("latency or peak figures were not measured");
    end
    $display("FIGURE peak_ipc_pct %0d", peak_ipc);
    $display("FIGURE hit_latency_cycles %0d", u_model.max_hit_latency);
    $display("FIGURE miss_latency_cycles %0d", u_model.max_miss_latency);
  endtask

  // PEAK RUN
  task automatic run_peak();
    int ipc;

    set_phase("peak");
    peak_phase(2048, ipc);
    $display("peak: %0d%%", ipc);
    if (ipc != 100) begin
      fail($sformatf("peak rate %0d%%, expected 100%%", ipc));
    end
  endtask

  // PARTIAL MASKS
  // A masked result misses the cache and the next instruction reads the register at once.
  task automatic run_partial();
    logic [31:0] masks [$];
    int warp;
    int rnum;
    int other;

    u_lanes.round_trip = 1;
    masks = '{32'h0000_FFFF, 32'hFFFF_0000, 32'h5555_5555, 32'hAAAA_AAAA};
    for (int k = 0; k < NUM_SLICES; k++) begin
      masks.push_back(32'h0000_000F << (8 * k));
      masks.push_back(~(32'h0000_00F0 << (8 * k)));
    end

    set_phase("partial setup");
    write_all(0);
    write_all(1);
    drain();

    set_phase("partial directed");
    foreach (masks[i]) begin
      warp = i % 2;
      rnum = (5 + 7 * i) % NUM_REGS;
      other = (rnum + 16) % NUM_REGS;
      for (int delay = 0; delay < 3; delay++) begin
        void'(op(warp, -1, (rnum + 1) % 32, (rnum + 2) % 32, (rnum + 3) % 32));
        void'(op(warp, -1, (rnum + 5) % 32, (rnum + 6) % 32, (rnum + 7) % 32));
        drain();
        void'(write_reg(warp, rnum, masks[i], 1));
        tick(delay * 2);
        void'(op(warp, -1, rnum, other, rnum));
        void'(op(warp, -1, other, rnum));
        drain();
      end
    end

    set_phase("partial random");
    u_lanes.round_trip = 6;
    u_lanes.mask_mode = 1;
    random_traffic(1500, 0, 4, 80, 60);
  endtask

  // WARP SLOTS
  // As many warps as there are slots run chains of dependent result-writing instructions, so they
  // always have a result outstanding and a buffered instruction, and one more warp must wait for
  // WAIT_BOUND.
  bit chains_running;

  task automatic chains(int warps);
    int step [NUM_WARPS];
    int warp;

    warp = 0;
    for (int w = 0; w < warps; w++) begin
      step[w] = 0;
    end
    while (chains_running) begin
      wait_room(6);
      void'(op(warp, 4 + step[warp] % 2, 4 + (step[warp] + 1) % 2));
      step[warp]++;
      warp = (warp + 1) % warps;
    end
  endtask

  // Warp 0 is released with a dirty line, full or partial, while the other slots are empty or hold
  // clean or dirty lines, and reads the register back when it returns. From reset, warp 0 takes slot 0,
  // and the lowest idle slot is the one released, so the release always hits slot 0.
  task automatic release_phase();
    int rnum;
    int others;
    bit partial;

    for (int variant = 0; variant < 6; variant++) begin
      rnum = 5 + variant;
      others = variant / 2;
      partial = variant % 2;
      if (partial) begin
        void'(write_reg(0, rnum));
        drain();
        void'(op(0, -1, 20, 21, 22));
        drain();
      end
      void'(write_reg(0, rnum, partial ? 32'h0000_FFFF : '1));
      for (int w = 1; w < active_warps && others > 0; w++) begin
        if (others == 2) begin
          void'(write_reg(w, 12 + variant));
        end
        void'(op(w, -1, 24, 25, 26));
      end
      drain();

      void'(op(active_warps + variant % 2, -1, 0));
      drain();
      void'(op(0, -1, rnum));
      void'(op(0, -1, 20, rnum));
      drain();
    end
  endtask

  // A result of warp a evicts its partial dirty r9, and the next instruction of warp a, a read of r9,
  // waits in the tag stage for the staged write. Warp c waits in the queue and warp b has a result
  // outstanding, so the slot of warp a is the only one that can be released, and only after that read
  // has left. A slot released too early gives the read's line to warp c, whose own read of r9 would
  // then hit it. The offset sweep moves the read across the result's merge.
  task automatic stall_release_phase();
    localparam int TRIP = 20;
    int a;
    int b;
    int c;
    int unsigned writer;
    int unsigned waiter;
    longint target;

    control_write(ADDR_WAIT_BOUND, 32'd2000);
    for (int variant = 0; variant < 2; variant++) begin
      a = variant;
      b = 1 - variant;
      c = 2 + variant;
      void'(write_reg(c, 9));
      drain();
      for (int offset = -6; offset <= 6; offset++) begin
        // r9 of warp a partial, dirty and least recently used, warp b active
        void'(write_reg(a, 9));
        void'(op(b, -1, 20));
        drain();
        void'(op(a, -1, 28, 29, 30));
        drain();
        void'(write_reg(a, 9, 32'h0000_FFFF));
        drain();
        void'(op(a, -1, 29, 30));
        drain();

        void'(write_reg(b, 12, '1, MAX_ROUND_TRIP));
        writer = write_reg(a, 10, '1, TRIP);
        waiter = op(c, -1, 9);
        wait_presented(writer);
        target = u_model.presented_at(writer) + TRIP + offset;
        wait_cycle(target);
        void'(op(a, -1, 9));
        wait_presented(waiter);
        drain();
        void'(op(a, -1, 9, 10));
        void'(op(c, -1, 9));
        drain();
      end
    end
    control_write(ADDR_WAIT_BOUND, WAIT_BOUND_RESET);
  endtask

  task automatic run_slots();
    int bounds [3];
    int bound;
    int unsigned serial;
    longint waited;
    int allowance;

    set_phase("slots release keeps values");
    u_lanes.round_trip = 6;
    release_phase();

    set_phase("slots many warps");
    u_lanes.round_trip = 6;
    for (int w = 0; w < 10; w++) begin
      write_all(w);
    end
    for (int w = 9; w >= 0; w--) begin
      read_all(w);
    end
    u_lanes.mask_mode = 1;
    random_traffic(1500, 0, 12, 60, 70, 6);
    drain();
    u_lanes.mask_mode = 0;

    bounds = '{0, 40, 150};
    allowance = 2 * (u_lanes.round_trip + 16) + 36;
    foreach (bounds[i]) begin
      set_phase($sformatf("slots wait bound %0d", bounds[i]));
      control_write(ADDR_WAIT_BOUND, bounds[i]);
      control_expect(ADDR_WAIT_BOUND, bounds[i], "WAIT_BOUND");
      bound = bounds[i] == 0 ? 1 : bounds[i];
      chains_running = 1;
      fork
        chains(active_warps);
        begin
          tick(120);
          serial = op(active_warps + i, -1, 0, 1, 2);
          wait_presented(serial, bound + 1000);
          waited = u_model.latency_of(serial);
          $display("slots: WAIT_BOUND %0d, waiting warp presented %0d cycles after acceptance", bounds[i], waited);
          if (waited > bound + allowance) begin
            fail($sformatf("waiting warp waited %0d cycles, bound %0d plus %0d", waited, bound, allowance));
          end
          if (waited < bound) begin
            fail($sformatf("waiting warp presented after %0d cycles, before WAIT_BOUND %0d", waited, bound));
          end
          tick(200);
          chains_running = 0;
        end
      join
      drain();
    end
    read_all(0);
    read_all(active_warps);
    drain();

    set_phase("slots release behind a stalled read");
    stall_release_phase();
  endtask

  // BUFFERS AND CREDITS
  task automatic run_buffers();
    int unsigned blocker;
    int most;
    int warp;
    int next [4];

    set_phase("buffers full");
    u_lanes.round_trip = 6;
    write_all(0);
    write_all(1);
    write_all(2);
    drain();
    for (int fillers = 0; fillers <= 4; fillers++) begin
      for (int b = 0; b < 2; b++) begin
        warp = b;
        blocker = write_reg(warp, 5, '1, 40);
        void'(op(warp, -1, 5));
        for (int f = 0; f < fillers; f++) begin
          void'(op(warp, -1, 6 + f));
        end
        void'(op(warp, 7, 8));
        void'(op(warp, -1, 9, 7));
        void'(op(2, -1, 1));
        void'(op(2, 3, 2));
        wait_presented(blocker);
        most = 0;
        while (!idle()) begin
          if (u_model.outstanding[warp][5] && u_model.waiting_for_warp(warp) > most) begin
            most = u_model.waiting_for_warp(warp);
          end
          @(posedge clk);
        end
        if (most > 4) begin
          fail($sformatf("%0d instructions of a blocked warp were accepted and waiting, at most 4 fit", most));
        end
        if (fillers == 4 && most < 4) begin
          fail($sformatf("only %0d instructions of a blocked warp were taken, 4 should fit", most));
        end
      end
    end

    set_phase("credits held");
    u_lanes.round_trip = 48;
    warp = 0;
    next = '{0, 0, 0, 0};
    for (int i = 0; i < 96; i++) begin
      wait_room(8);
      void'(write_reg(warp, 10 + next[warp]));
      if (i % 4 == 3) begin
        void'(op(warp, -1, 0, 1));
      end
      next[warp] = (next[warp] + 1) % 20;
      warp = (warp + 1) % 4;
    end
    drain();
    $display("credits: at most %0d results outstanding at the ports", u_model.max_outstanding);
    if (u_model.max_outstanding < 8) begin
      fail($sformatf("only %0d results were ever outstanding at R = 48", u_model.max_outstanding));
    end
    u_lanes.round_trip = 6;
    for (int w = 0; w < 4; w++) begin
      read_all(w);
    end
    drain();

    set_phase("credit wait pinned lines");
    credit_wait_phase();
  endtask

  // CREDIT WAIT WITH PINNED LINES
  // Every result credit is taken when an instruction arrives that hits the line of r1 and misses on r3
  // and r4, which would pin all three lines of warp 0. The head result is for r0, whose line would be
  // the victim, so the instruction must not look up its sources until a credit is free.
  task automatic credit_wait_phase();
    localparam int TRIP = 40;
    localparam int RELEASE_BOUND = 64;
    int unsigned first;
    int unsigned second;
    int unsigned waiting;
    int filler_warp;
    longint due;
    instr_record_t record;

    for (int variant = 0; variant < 4; variant++) begin
      filler_warp = variant % 2;

      // lines of warp 0 hold r20 to r22, and warp 1 is active
      void'(op(0, -1, 20, 21, 22));
      void'(op(1, -1, 20));
      drain();

      // two misses with results, ten more results, then the instruction that must wait
      first = op(0, 0, 0);
      u_model.set_result(first, TRIP, 1, variant < 2 ? 32'h0000_FFFF : '1);
      second = op(0, 2, 1);
      u_model.set_result(second, TRIP + 2, 1, '1);
      for (int k = 0; k < RESULT_CREDITS - 2; k++) begin
        void'(write_reg(filler_warp, 10 + k, '1, TRIP + 4));
      end
      waiting = op(0, 1, 1, 3, 4);

      // the case holds only if the instruction was accepted well before the first result
      wait_presented(first);
      due = u_model.presented_at(first) + TRIP;
      wait_cycle(due - 1);
      record = u_model.record_of(waiting);
      if (u_model.outstanding_count != RESULT_CREDITS || record.accepted < 0 || record.accepted > due - 8 ||
          record.presented >= 0) begin
        fail($sformatf("setup missed the case: %0d results outstanding, serial %0d accepted at %0d, presented at %0d",
                       u_model.outstanding_count, waiting, record.accepted, record.presented));
      end

      // bounded wait, since a deadlock holds every later instruction too
      while (!u_model.is_presented(waiting) && cycle < due + RELEASE_BOUND) begin
        @(posedge clk);
      end
      if (!u_model.is_presented(waiting)) begin
        fail($sformatf("serial %0d not presented %0d cycles after the first result, %0d results still to send",
                       waiting, RELEASE_BOUND, u_lanes.queued()));
        finish_run();
      end
      drain();

      // read back every register involved
      void'(op(0, -1, 0, 1, 2));
      void'(op(0, -1, 3, 4));
      for (int k = 0; k < RESULT_CREDITS - 2; k += 3) begin
        void'(op(filler_warp, -1, 10 + k, 11 + k, 12 + k));
      end
      drain();
    end
  endtask

  // LONG ROUND TRIP
  task automatic run_stress();
    int trip;
    int ipc;
    longint stalls;

    trip = u_lanes.round_trip;
    set_phase("stress throttle");
    credit_stream_phase(400, ipc, stalls);
    $display("stress: R = %0d, result-writing rate %0d%%, nominal %0d%%, STALLS %0d", trip, ipc,
             100 * RESULT_CREDITS / (trip + 6), stalls);
    if (ipc * (trip + 6) < 900) begin
      fail($sformatf("result-writing rate %0d%% at R = %0d is below 9 in every R + 6 cycles", ipc, trip));
    end

    set_phase("stress random");
    u_lanes.mask_mode = 1;
    random_traffic(2500, 0, 6, 80, 60);
    drain();
    $display("stress: at most %0d results outstanding", u_model.max_outstanding);
    for (int w = 0; w < 6; w++) begin
      read_all(w);
    end
  endtask

  // STAGED WRITE BEHIND READS
  // Warp 0 evicts its dirty r0 into the staging entry of bank 0 and then misses on bank 0 five times in
  // a row. Meanwhile two results of warp 1 evict its dirty lines into bank 2, the first one partial,
  // so that the second waits for that staging entry. Only a waiting result of bank 0, or 8 cycles of
  // waiting, puts the staged write of bank 0 ahead of a read, so the five reads leave one per cycle.
  // The offset sweep moves the wait across them.
  task automatic staged_write_phase();
    localparam int TRIP = 12;
    int unsigned run [$];
    int unsigned first;
    longint target;
    instr_record_t record;
    instr_record_t previous;

    for (int offset = -12; offset <= 4; offset++) begin
      // warp 1: dirty r9 (partial, oldest), r5 and r1, all in bank 2
      void'(op(1, -1, 13, 17, 21));
      drain();
      void'(write_reg(1, 9, 32'h0000_FFFF));
      drain();
      void'(write_reg(1, 5));
      drain();
      void'(write_reg(1, 1));
      drain();

      // warp 0: dirty r0 in bank 0, oldest
      void'(op(0, -1, 2, 3, 6));
      drain();
      void'(write_reg(0, 0));
      drain();
      void'(op(0, -1, 3, 6));
      drain();

      first = write_reg(1, 25, '1, TRIP);
      void'(write_reg(1, 29, '1, TRIP + 1));
      wait_presented(first);
      target = u_model.presented_at(first) + TRIP + offset;
      wait_cycle(target);
      run.delete();
      for (int k = 0; k < 6; k++) begin
        run.push_back(op(0, -1, 4 * k + 4));
      end
      drain();

      for (int k = 1; k < run.size(); k++) begin
        record = u_model.record_of(run[k]);
        previous = u_model.record_of(run[k - 1]);
        if (record.presented > previous.presented + 1 && record.presented > record.accepted + MISS_CYCLES) begin
          fail($sformatf("offset %0d: read %0d of bank 0 presented %0d cycles after the one ahead and %0d after %s",
                         offset, k, record.presented - previous.presented, record.presented - record.accepted,
                         "its acceptance, behind a staged write that was not due"));
        end
      end
      void'(op(1, -1, 25, 29, 9));
      void'(op(0, -1, 0));
      drain();
    end
  endtask

  // LATENCY RUN
  task automatic run_latency();
    set_phase("latency");
    u_lanes.round_trip = 6;
    latency_phase(6);
    $display("latency: largest hit %0d cycles over %0d, largest miss %0d cycles over %0d", u_model.max_hit_latency,
             u_model.hit_samples, u_model.max_miss_latency, u_model.miss_samples);

    set_phase("latency behind a staged write");
    staged_write_phase();
  endtask

  // CACHE HAZARDS
  // A result for a dirty r7 meets an instruction that misses on three registers. The offset sweep
  // puts the result's merge in the instruction's tag cycle somewhere in the range.
  task automatic same_cycle_phase();
    int unsigned serial;
    longint target;

    for (int offset = -8; offset <= 8; offset++) begin
      void'(write_reg(0, 7, '1, 2));
      drain();
      void'(op(0, -1, 1, 2));
      drain();
      serial = write_reg(0, 7, offset % 2 == 0 ? 32'h00FF_FF00 : 32'hF0F0_0F0F, 20);
      wait_presented(serial);
      target = u_model.presented_at(serial) + 20 + offset - 2;
      wait_cycle(target);
      void'(op(0, -1, 8, 9, 10));
      void'(op(0, -1, 7));
      drain();
    end
  endtask

  // A partial dirty line is evicted (completion read, then write) and read again right away.
  task automatic partial_evict_phase();
    logic [31:0] masks [3];

    masks = '{32'h0000_FFFF, 32'hFFFF_0000, 32'h00FF_00FF};
    for (int gap = 0; gap < 5; gap++) begin
      foreach (masks[i]) begin
        void'(write_reg(1, 9, '1, 2));
        void'(op(1, -1, 20, 21, 22));
        drain();
        void'(write_reg(1, 9, masks[i], 2));
        drain();
        void'(op(1, -1, 24, 25, 26));
        tick(gap);
        void'(op(1, -1, 9));
        void'(op(1, -1, 9, 24));
        drain();
      end
    end
  endtask

  // Three sources in one bank replace three partial dirty lines while masked results of the same
  // warp arrive.
  task automatic one_bank_phase();
    int warp;
    int x;

    for (int variant = 0; variant < 8; variant++) begin
      warp = variant % 4;
      x = variant % 4;
      write_all(warp);
      drain();
      void'(write_reg(warp, x + 13, 32'h0000_FFFF, 2));
      void'(write_reg(warp, x + 14, 32'hFFFF_0000, 2));
      void'(write_reg(warp, x + 15, 32'h00FF_00FF, 2));
      drain();
      void'(write_reg(warp, x + 20, 32'h0F0F_0F0F, 3 + variant / 4));
      void'(write_reg(warp, x + 21, 32'hF0F0_F0F0, 5));
      void'(write_reg(warp, x + 22, 32'h3C3C_3C3C, 7 + variant / 4));
      void'(op(warp, -1, x, x + 4, x + 8));
      void'(op(warp, -1, x + 8, x + 4, x));
      void'(op(warp, -1, x + 12, x + 16, x + 24));
      drain();
      read_all(warp);
      drain();
    end
  endtask

  // The other active warps keep bank 0 busy with misses while results of warp 3 need their dirty
  // victims written to bank 0.
  task automatic hammer_phase();
    int unsigned readers [$];
    int regs [$];
    int hammer_warps [$];
    bit hammering;
    int warp;
    longint waited;

    hammer_warps = '{1, 2, 0};
    hammer_warps = hammer_warps[0:active_warps - 2];

    write_all(3);
    drain();
    void'(write_reg(3, 1));
    void'(write_reg(3, 5));
    void'(write_reg(3, 9));
    drain();
    hammering = 1;
    fork
      begin
        for (int i = 0; hammering; i++) begin
          wait_room(10);
          warp = hammer_warps[i % hammer_warps.size()];
          if (i % 8 == 7) begin
            void'(op(warp, -1, (4 - warp) % 4 + 4 * (i % 5), (4 - warp) % 4 + 4 * (i % 5 + 1),
                     (4 - warp) % 4 + 4 * (i % 5 + 2)));
          end else begin
            void'(op(warp, -1, (4 - warp) % 4 + 4 * (i % 8)));
          end
        end
      end
      begin
        tick(60);
        for (int k = 0; k < 5; k++) begin
          regs.push_back(13 + 4 * k);
          void'(write_reg(3, 13 + 4 * k, k % 2 == 0 ? 32'hFFFF_FFFF : 32'h0000_FFFF, 4));
          readers.push_back(op(3, -1, 13 + 4 * k));
          tick(6);
        end
        foreach (readers[k]) begin
          wait_presented(readers[k], 3000);
        end
        tick(50);
        hammering = 0;
      end
    join
    drain();
    foreach (readers[k]) begin
      waited = u_model.presented_at(readers[k]) - result_cycle[3][regs[k]];
      if (waited > HAMMER_BOUND) begin
        fail($sformatf("read of warp 3 r%0d presented %0d cycles after its result, bound %0d", regs[k], waited,
                       HAMMER_BOUND));
      end
    end
    read_all(3);
  endtask

  // Two warps read one bank every cycle through one source field while a dirty line of warp 0 in that
  // bank goes to its staging entry. A staging entry wins its bank after waiting 8 cycles, so the write
  // must show in BANK_WRITES while the reads go on. Without that rule it waits for the end of the stream.
  task automatic bank_stream_phase(int bank, int source, int count);
    localparam int CHECK_AFTER = 60;
    int s [3];
    int warp;
    int rnum;
    int dirty;
    int unsigned last;
    longint start_cycle;
    longint start_ops;
    longint read_done;
    longint writes;
    longint stream_ops;
    bit streaming;

    for (int w = 0; w < 2; w++) begin
      write_all(w);
    end
    drain();

    // every line of both warps clean, then one dirty full line of warp 0 in the bank
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 3; k++) begin
        s[k] = (bank + 1 + k - w + 8) % 4 + 4 * k;
      end
      void'(op(w, -1, s[0], s[1], s[2]));
    end
    drain();
    dirty = bank + 28;
    void'(write_reg(0, dirty));
    drain();
    control_write(ADDR_BANK_WRITES, '0);

    streaming = 1;
    start_cycle = cycle;
    start_ops = op_count;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          wait_room(8);
          warp = i % 2;
          rnum = (bank - warp + 4) % 4 + 4 * ((i / 2) % 7);
          for (int k = 0; k < 3; k++) begin
            s[k] = k == source ? rnum : -1;
          end
          last = op(warp, -1, s[0], s[1], s[2]);
        end
        wait_presented(last);
        streaming = 0;
        stream_ops = op_count - start_ops;
      end
      begin
        tick(CHECK_AFTER);
        control_value(ADDR_BANK_WRITES, writes);
        read_done = cycle;
        if (!streaming) begin
          fail($sformatf("setup missed the case: bank %0d stream ended before BANK_WRITES was read", bank));
        end
        if (writes != 1) begin
          fail($sformatf("BANK_WRITES reads %0d %0d cycles into a read stream on bank %0d through src%0d, %s",
                         writes, read_done - start_cycle, bank, source,
                         "expected 1: the staged write must take its bank after 8 cycles"));
        end
      end
    join
    $display("bank stream: bank %0d src%0d, %0d instructions in %0d cycles, BANK_WRITES %0d at cycle %0d",
             bank, source, stream_ops, cycle - start_cycle, writes, read_done - start_cycle);
    drain();
    control_expect(ADDR_BANK_WRITES, 32'd1, "BANK_WRITES after a read stream");
    void'(op(0, -1, dirty));
    drain();
  endtask

  task automatic run_hazards();
    u_lanes.round_trip = 6;
    set_phase("hazard same-cycle merge");
    same_cycle_phase();
    set_phase("hazard partial eviction");
    partial_evict_phase();
    set_phase("hazard one bank");
    one_bank_phase();
    set_phase("hazard bank hammer");
    hammer_phase();
    for (int bank = 0; bank < 4; bank++) begin
      set_phase($sformatf("hazard bank %0d stream", bank));
      bank_stream_phase(bank, bank % 3, 240);
    end
  endtask

  // STRAY AND DUPLICATE RESULTS
  // Twelve results return in a burst, each needing a dirty victim in bank 0, while bank 0 is read,
  // so that the writeback FIFO fills. Strays and duplicates arrive in the same window.
  task automatic stray_burst(bit inactive, bit not_outstanding, bit duplicates);
    int unsigned writers [$];
    int writer_warps [$];
    int writer_regs [$];
    int warp;
    int rnum;
    longint base;
    longint status;
    longint dropped;
    longint dropped_before;
    logic [31:0] status_expected;

    control_write(ADDR_STATUS, 32'h3);
    control_write(ADDR_DROPPED, $urandom);
    dropped_before = u_model.strays_dropped;
    u_model.expected_status = '0;

    for (int k = 0; k < 12; k++) begin
      warp = k % active_warps;
      rnum = (4 - warp) % 4 + 4 * (k / active_warps + 2);
      writers.push_back(write_reg(warp, rnum, k % 4 == 1 ? 32'h0000_FFFF : '1, 40));
      writer_warps.push_back(warp);
      writer_regs.push_back(rnum);
    end
    for (int k = 0; k < 18; k++) begin
      warp = k % active_warps;
      void'(op(warp, -1, (4 - warp) % 4 + 4 * (k % 2)));
    end
    wait_presented(writers[0]);
    base = u_model.presented_at(writers[0]) + 40;
    for (int j = 0; j < 6; j++) begin
      if (inactive) begin
        u_lanes.inject(base + j, 10 + j, $urandom_range(31), $urandom);
        u_model.note_stray(1);
      end
      if (not_outstanding) begin
        warp = j % active_warps;
        u_lanes.inject(base + j, warp, 4 * $urandom_range(7) + (5 - warp) % 4, $urandom);
        u_model.note_stray(0);
      end
    end
    if (duplicates) begin
      for (int k = 0; k < 12; k += 3) begin
        wait_presented(writers[k]);
        u_lanes.inject(u_model.presented_at(writers[k]) + 41, writer_warps[k], writer_regs[k], '1);
        u_model.note_stray(0);
      end
    end
    drain();
    tick(20);

    status_expected = u_model.expected_status;
    control_value(ADDR_STATUS, status);
    control_value(ADDR_DROPPED, dropped);
    $display("strays: STATUS %0h, DROPPED %0d", status, dropped);
    if (status != longint'(status_expected)) begin
      fail($sformatf("STATUS reads %0h, expected %0h", status, status_expected));
    end
    if (dropped != u_model.strays_dropped - dropped_before) begin
      fail($sformatf("DROPPED reads %0d, %0d results should have been dropped", dropped,
                     u_model.strays_dropped - dropped_before));
    end
  endtask

  // EARLY RESULTS
  // A faulty lane answers for the destination of an instruction before the cycle after its op_valid.
  // The block must drop that result like one whose register is not outstanding, keep the old value
  // and then take the proper result. Each early result is sent only while its instruction has not
  // been presented, so it falls in the op_valid cycle at the latest.
  int early_gaps [$];                            // cycles from an early result to its op_valid
  int early_count;

  task automatic send_early_at(int unsigned serial, longint due, bit credits_full);
    instr_record_t record;

    wait_cycle(due - 1);
    record = u_model.record_of(serial);
    if (record.accepted < 0) begin
      fail($sformatf("setup missed the case: serial %0d not accepted before its early result", serial));
    end
    if (u_model.is_presented(serial)) begin
      return;
    end
    if (credits_full && u_model.outstanding_count != RESULT_CREDITS) begin
      fail($sformatf("setup missed the case: %0d results outstanding at the early result for serial %0d",
                     u_model.outstanding_count, serial));
    end
    u_lanes.send_early(due, warp_of(record.word), dst_of(record.word));
    u_model.note_stray(0);
    early_count++;
    wait_presented(serial);
    early_gaps.push_back(int'(u_model.presented_at(serial) - due));
  endtask

  function automatic bit early_gap_seen(int low, int high);
    foreach (early_gaps[i]) begin
      if (early_gaps[i] >= low && early_gaps[i] <= high) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic early_result_phase();
    int unsigned target;
    int unsigned last_filler;
    instr_record_t record;
    longint dropped_before;
    longint results_before;
    longint early_before;
    longint status;
    longint dropped;
    longint results;
    string gaps;

    drain();
    control_write(ADDR_STATUS, 32'h3);
    control_write(ADDR_DROPPED, '0);
    control_write(ADDR_RESULTS, '0);
    u_model.expected_status = '0;
    dropped_before = u_model.strays_dropped;
    results_before = u_model.results_applied;
    early_before = u_model.early_dropped;
    early_gaps.delete();
    early_count = 0;

    // every credit taken, so the instruction waits in the tag stage, and one more early result in the
    // op_valid cycle followed by the proper result in the next cycle
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = 0; k < RESULT_CREDITS; k++) begin
        last_filler = write_reg(1, 10 + k, '1, 40);
      end
      target = op(0, 5 + variant, 5 + variant, 5 + variant);
      u_model.set_result(target, 1, 1, '1);
      u_model.set_early_result(target);
      u_model.note_stray(0);
      early_count++;
      wait_presented(last_filler);
      fork
        send_early_at(target, u_model.presented_at(last_filler) + 2, 1);
        send_early_at(target, u_model.presented_at(last_filler) + 12 + 4 * variant, 1);
      join
      early_gaps.push_back(0);
      drain();
      void'(op(0, -1, 5 + variant));
      drain();
    end

    // behind a bank read, one early result per offset from acceptance up to the op_valid cycle
    for (int offset = 1; offset <= 8; offset++) begin
      void'(op(0, -1, 16 + offset));
      target = op(0, 6 + offset, 6 + offset);
      u_model.set_result(target, offset % 2 == 0 ? 1 : 6, 1, offset % 3 == 0 ? 32'h0000_FFFF : '1);
      wait_accepted(target);
      record = u_model.record_of(target);
      send_early_at(target, record.accepted + offset, 0);
      drain();
      void'(op(0, -1, 6 + offset, 16 + offset));
      drain();
    end
    tick(20);

    control_value(ADDR_STATUS, status);
    control_value(ADDR_DROPPED, dropped);
    control_value(ADDR_RESULTS, results);
    foreach (early_gaps[i]) begin
      gaps = {gaps, $sformatf(" %0d", early_gaps[i])};
    end
    $display("early results: %0d sent, cycles before op_valid%s, STATUS %0h, DROPPED %0d, RESULTS %0d",
             early_count, gaps, status, dropped, results);
    if (u_model.early_dropped - early_before != early_count) begin
      fail($sformatf("%0d early results were sent, %0d reached the reference model", early_count,
                     u_model.early_dropped - early_before));
    end
    if (!early_gap_seen(0, 0) || !early_gap_seen(1, 1) || !early_gap_seen(2, 1000)) begin
      fail($sformatf("early results fell%s cycles before op_valid, %s", gaps,
                     "without the op_valid cycle, the one before or a longer wait"));
    end
    if (status != longint'(u_model.expected_status)) begin
      fail($sformatf("STATUS reads %0h, expected %0h", status, u_model.expected_status));
    end
    if (dropped != u_model.strays_dropped - dropped_before) begin
      fail($sformatf("DROPPED reads %0d, %0d early results should have been dropped", dropped,
                     u_model.strays_dropped - dropped_before));
    end
    if (results != u_model.results_applied - results_before) begin
      fail($sformatf("RESULTS reads %0d, %0d results should have been accepted", results,
                     u_model.results_applied - results_before));
    end
  endtask

  // Warp 0 issues all-hit reads of r1 to r3 every cycle, and each of them is delivered behind the one
  // before, so all three lines of warp 0 stay pinned and no result of warp 0 finds a victim. Twelve
  // results arrive meanwhile and fill the writeback FIFO, and strays arrive while it is full. One more
  // result between rounds moves the FIFO pointers, so that the full FIFO wraps at every entry.
  task automatic fifo_full_phase();
    localparam int TRIP = 40;
    int unsigned writers [$];
    int unsigned last;
    longint base;

    for (int round = 0; round < 12; round++) begin
      void'(write_reg(0, 4));
      void'(op(0, -1, 1, 2, 3));
      drain();

      writers.delete();
      for (int k = 0; k < RESULT_CREDITS; k++) begin
        writers.push_back(write_reg(0, 8 + k, k % 3 == 1 ? 32'h0F0F_F0F0 : '1, TRIP));
      end
      for (int i = 0; i < TRIP + RESULT_CREDITS + 24; i++) begin
        last = op(0, -1, 1, 2, 3);
      end
      wait_presented(writers[RESULT_CREDITS - 1]);
      base = u_model.presented_at(writers[RESULT_CREDITS - 1]) + TRIP;
      for (int j = 0; j < 4; j++) begin
        u_lanes.inject(base + 2 + j, 12 + j, 4 * j + round % 4, $urandom);
        u_model.note_stray(1);
      end
      wait_presented(last);
      if (u_model.presented_at(last) < base + 8) begin
        fail($sformatf("setup missed the case: the pinning reads ended at %0d, the strays were due until %0d",
                       u_model.presented_at(last), base + 5));
      end
      drain();
      for (int k = 0; k < RESULT_CREDITS; k += 3) begin
        void'(op(0, -1, 8 + k, 9 + k, 10 + k));
      end
      drain();
    end
  endtask

  task automatic run_errors();
    set_phase("strays setup");
    u_lanes.round_trip = 6;
    for (int w = 0; w < active_warps; w++) begin
      write_all(w);
    end
    drain();

    set_phase("strays all kinds");
    stray_burst(1, 1, 1);
    for (int w = 0; w < active_warps; w++) begin
      read_all(w);
    end
    drain();

    set_phase("strays status clear");
    control_write(ADDR_STATUS, 32'h1);
    control_expect(ADDR_STATUS, 32'h2, "STATUS after clearing bit 0");
    control_write(ADDR_STATUS, 32'hFFFF_FFFE);
    control_expect(ADDR_STATUS, 32'h0, "STATUS after clearing bit 1");
    control_write(ADDR_DROPPED, $urandom);
    control_expect(ADDR_DROPPED, 32'h0, "DROPPED after a write");

    set_phase("strays inactive warp");
    stray_burst(1, 0, 0);
    set_phase("strays not outstanding");
    stray_burst(0, 1, 1);
    for (int w = 0; w < active_warps; w++) begin
      read_all(w);
    end
    drain();

    set_phase("strays into a full writeback FIFO");
    fifo_full_phase();

    set_phase("early result");
    early_result_phase();

    // Results in the quiet period are dropped without a trace.
    set_phase("strays quiet period");
    core_reset();
    for (int j = 0; j < 40; j++) begin
      u_lanes.inject(cycle + 2 + j, j % 16, j % 32, $urandom);
    end
    wait_quiet_end();
    tick(10);
    control_expect(ADDR_STATUS, 32'h0, "STATUS after results in the quiet period");
    control_expect(ADDR_DROPPED, 32'h0, "DROPPED after results in the quiet period");
    control_expect(ADDR_RESULTS, 32'h0, "RESULTS after results in the quiet period");
  endtask

  // CONTROL PORT
  task automatic register_checks();
    logic [31:0] patterns [5];
    longint value;
    longint write_start;
    longint read_start;
    longint write_end;

    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000, $urandom};
    foreach (patterns[i]) begin
      control_write(ADDR_SCRATCH, patterns[i]);
      control_expect(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end
    control_write(ADDR_WAIT_BOUND, 32'hFFFF_FFFF);
    control_expect(ADDR_WAIT_BOUND, 32'h0000_FFFF, "WAIT_BOUND upper bits");
    control_write(ADDR_WAIT_BOUND, 32'h1234_0021);
    control_expect(ADDR_WAIT_BOUND, 32'h0000_0021, "WAIT_BOUND");
    control_write(ADDR_ID, $urandom);
    control_expect(ADDR_ID, id_value, "ID after a write");
    control_write(ADDR_STATUS, 32'h3);
    control_expect(ADDR_STATUS, 32'h0, "STATUS with nothing dropped");
    for (int a = 12; a < 16; a++) begin
      control_write(4'(a), $urandom);
      control_expect(4'(a), 32'h0, "unused address");
    end
    control_expect(ADDR_SCRATCH, patterns[4], "SCRATCH after writes elsewhere");

    // CYCLES counts core cycles from the write that cleared it
    write_start = cycle;
    control_write(ADDR_CYCLES, $urandom);
    write_end = cycle;
    tick(100 + $urandom_range(50));
    read_start = cycle;
    control_value(ADDR_CYCLES, value);
    if (value < read_start - write_end - 2 || value > cycle - write_start + 2) begin
      fail($sformatf("CYCLES reads %0d, expected %0d to %0d", value, read_start - write_end, cycle - write_start));
    end
  endtask

  task automatic run_control();
    longint value;
    int lateness [5];
    longint hits;
    longint reads;
    longint writes;
    longint presented_base;

    set_phase("control reset values");
    control_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    control_expect(ADDR_WAIT_BOUND, WAIT_BOUND_RESET, "WAIT_BOUND reset value");
    control_expect(ADDR_SCRATCH, 32'h0, "SCRATCH reset value");
    control_value(ADDR_CYCLES, value);
    if (value == 0 || value > cycle - released_at + 4) begin
      fail($sformatf("CYCLES reads %0d, %0d cycles after reset", value, cycle - released_at));
    end
    for (int a = ADDR_DELIVERED; a <= ADDR_STALLS; a++) begin
      control_expect(4'(a), 32'h0, "counter reset value");
    end

    // counts of a known sequence from an empty cache
    set_phase("control counters");
    u_lanes.round_trip = 6;
    void'(op(0, -1, 0, 1, 2));
    drain();
    void'(op(0, -1, 0, 1, 2));
    drain();
    void'(write_reg(0, 3));
    drain();
    void'(write_reg(0, 4));
    drain();
    void'(write_reg(0, 5));
    drain();
    void'(write_reg(0, 6));
    drain();
    control_expect(ADDR_DELIVERED, 32'd6, "DELIVERED");
    control_expect(ADDR_HITS, 32'd3, "HITS");
    control_expect(ADDR_BANK_READS, 32'd3, "BANK_READS");
    control_expect(ADDR_BANK_WRITES, 32'd1, "BANK_WRITES");
    control_expect(ADDR_RESULTS, 32'd4, "RESULTS");
    control_expect(ADDR_DROPPED, 32'd0, "DROPPED");

    write_all(1);
    read_all(1);
    read_all(0);
    drain();
    control_expect(ADDR_DELIVERED, 32'(u_model.presented_count), "DELIVERED");
    control_expect(ADDR_RESULTS, 32'(u_model.results_applied), "RESULTS");
    control_value(ADDR_HITS, hits);
    control_value(ADDR_BANK_READS, reads);
    control_value(ADDR_BANK_WRITES, writes);
    $display("control: HITS %0d, BANK_READS %0d, BANK_WRITES %0d", hits, reads, writes);
    for (int a = ADDR_DELIVERED; a <= ADDR_STALLS; a++) begin
      control_write(4'(a), $urandom);
      control_expect(4'(a), 32'h0, "counter after a write");
    end
    presented_base = u_model.presented_count;

    // fields settle late, then every phase of cfg_clk against clk
    lateness = '{0, 5, 100, 1000, 4000};
    foreach (lateness[i]) begin
      set_phase($sformatf("control fields settle %0d ps early", lateness[i]));
      u_cfg.late_ps = lateness[i];
      register_checks();
    end
    for (int step = 0; step < 11; step++) begin
      set_phase($sformatf("control phase step %0d", step));
      u_cfg.late_ps = step % 2 == 0 ? 10 : 0;
      control_shift(101);
      control_write(ADDR_SCRATCH, 32'(step * 32'h0101_0101));
      control_expect(ADDR_SCRATCH, 32'(step * 32'h0101_0101), "SCRATCH");
      control_expect(ADDR_ID, id_value, "ID");
    end

    // control traffic beside core traffic
    set_phase("control with traffic");
    u_cfg.late_ps = 20;
    fork
      random_traffic(600, 0, 5, 70, 60);
      for (int i = 0; i < 6; i++) begin
        control_write(ADDR_SCRATCH, 32'(i));
        control_expect(ADDR_SCRATCH, 32'(i), "SCRATCH during traffic");
      end
    join
    drain();
    control_expect(ADDR_DELIVERED, 32'(u_model.presented_count - presented_base), "DELIVERED after traffic");
    u_cfg.late_ps = 0;
  endtask

  // RESETS
  task automatic cfg_reset(int length = CFG_RESET_CYCLES);
    @(posedge cfg_clk);
    #(2500 * 1ps);
    cfg_rst_n = 1'b0;
    repeat (length) @(posedge cfg_clk);
    #(2500 * 1ps);
    cfg_rst_n = 1'b1;
  endtask

  // A control reset lands in each cycle of a SCRATCH write, and the next transfer starts at once.
  task automatic cfg_reset_sweep(int cycles);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] unused;
    bit done;

    for (int k = 0; k < cycles; k++) begin
      old_value = $urandom;
      new_value = ~old_value;
      control_write(ADDR_SCRATCH, old_value);
      fork
        u_cfg.transfer(1, ADDR_SCRATCH, new_value, unused, done);
        begin
          @(negedge cfg_clk);
          repeat (k) @(negedge cfg_clk);
          cfg_reset();
        end
      join
      u_cfg.transfer(0, ADDR_SCRATCH, '0, data, done);
      if (!done) begin
        fail("transfer in the first cycle after the control reset did not complete");
      end
      if (data !== old_value && data !== new_value) begin
        fail($sformatf("SCRATCH reads %h after a write abandoned in cycle %0d, expected %h or %h", data, k, old_value,
                       new_value));
      end
    end
  endtask

  // A core reset lands in each cycle of a control transfer, which must then complete. A reset that
  // falls before the second cfg_clk edge with cfg_req high holds the transfer, which is then performed
  // on the reset registers. A later one leaves either outcome open.
  task automatic core_reset_sweep(int cycles);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] transfer_data;
    bit done;
    bit write;
    bit held;

    u_cfg.ack_limit = 60;
    for (int k = -2; k < cycles; k++) begin
      write = k % 2 == 0;
      old_value = $urandom | 32'h1;
      new_value = ~old_value;
      control_write(ADDR_SCRATCH, old_value);
      request_edges = 0;
      reset_request_edges = 0;
      fork
        u_cfg.transfer(write, ADDR_SCRATCH, new_value, transfer_data, done);
        begin
          if (k < 0) begin
            core_reset(CORE_RESET_CYCLES + 20);
          end else begin
            @(negedge cfg_clk);
            repeat (k) @(negedge cfg_clk);
            core_reset();
          end
        end
      join
      held = reset_request_edges < 2;
      if (!done) begin
        fail($sformatf("control transfer with a core reset in cycle %0d did not complete", k));
      end
      if (!write && held && transfer_data !== 32'h0) begin
        fail($sformatf("read held by a core reset in cycle %0d returned %h, expected the reset value 0", k,
                       transfer_data));
      end
      if (!write && !held && transfer_data !== 32'h0 && transfer_data !== old_value) begin
        fail($sformatf("read with a core reset in cycle %0d returned %h, expected 0 or %h", k, transfer_data,
                       old_value));
      end

      // transfer at once after the core reset, during the quiet period
      control_read(ADDR_SCRATCH, data);
      if (write && held && data !== new_value) begin
        fail($sformatf("SCRATCH reads %h after a write held by a core reset in cycle %0d, expected %h", data, k,
                       new_value));
      end
      if (write && data !== new_value && data !== 32'h0) begin
        fail($sformatf("SCRATCH reads %h after a write with a core reset in cycle %0d", data, k));
      end
      if (!write && data !== 32'h0) begin
        fail($sformatf("SCRATCH reads %h after a core reset, expected 0", data));
      end
      wait_quiet_end();
    end
    u_cfg.ack_limit = 40;
  endtask

  task automatic run_resets();
    int unsigned old_writer;
    int unsigned serial;

    u_lanes.round_trip = 6;
    u_lanes.mask_mode = 1;

    // core reset in mid-traffic, with long round trips before it
    for (int k = 0; k < 6; k++) begin
      set_phase($sformatf("core reset in traffic %0d", k));
      u_lanes.round_trip = k % 2 == 0 ? 44 : 0;
      fork
        random_traffic(300, 0, 6, 75, 60);
        begin
          tick(150 + 37 * k);
          core_reset();
        end
      join
      u_lanes.round_trip = 6;
      wait_quiet_end();
      check_first_accept();
      drain();
      control_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");
      control_expect(ADDR_DROPPED, 32'h0, "DROPPED after a core reset");
      control_expect(ADDR_RESULTS, 32'(u_model.results_applied), "RESULTS after a core reset");
      control_expect(ADDR_DELIVERED, 32'(u_model.presented_count), "DELIVERED after a core reset");
    end

    // a result from before the reset arrives late in the quiet period, while the same register
    // of the same warp has a new instruction waiting
    set_phase("core reset old result");
    for (int k = 0; k < 4; k++) begin
      old_writer = write_reg(0, 5, '1, 48);
      void'(write_reg(1, 6, '1, 40 + k));
      wait_presented(old_writer);
      tick(k);
      core_reset();
      serial = write_reg(0, 5, 32'h0000_FFFF, 6);
      void'(op(0, -1, 5));
      void'(op(1, 6, 6));
      void'(op(1, -1, 6));
      wait_quiet_end();
      check_first_accept();
      drain();
      control_expect(ADDR_RESULTS, 32'(u_model.results_applied), "RESULTS with old results in the quiet period");
      control_expect(ADDR_STATUS, 32'h0, "STATUS with old results in the quiet period");
    end

    // control reset alone, in mid-traffic and in every cycle of a transfer
    set_phase("control reset sweep");
    control_write(ADDR_WAIT_BOUND, 32'd77);
    fork
      random_traffic(800, 0, 5, 75, 60);
      cfg_reset_sweep(12);
    join
    control_expect(ADDR_WAIT_BOUND, 32'd77, "WAIT_BOUND after control resets");
    drain();

    // core reset in every cycle of a transfer, and a transfer in its first cycle afterwards
    set_phase("core reset sweep");
    core_reset_sweep(10);
    control_expect(ADDR_WAIT_BOUND, WAIT_BOUND_RESET, "WAIT_BOUND after a core reset");

    // both resets together in mid-traffic and mid-transfer
    for (int k = 0; k < 4; k++) begin
      logic [31:0] data;
      bit done;

      set_phase($sformatf("both resets %0d", k));
      control_write(ADDR_SCRATCH, 32'hCAFE_0000 + 32'(k));
      fork
        random_traffic(200, 0, 4, 75, 60);
        begin
          tick(60 + 13 * k);
          fork
            core_reset();
            cfg_reset();
            u_cfg.transfer(1, ADDR_WAIT_BOUND, 32'd99, data, done);
          join
          u_cfg.transfer(0, ADDR_SCRATCH, '0, data, done);
          if (!done || data !== 32'h0) begin
            fail($sformatf("SCRATCH reads %h after both resets, expected 0", data));
          end
        end
      join
      wait_quiet_end();
      drain();
      control_value(ADDR_SCRATCH, data);
    end

    // a control reset leaves the core registers alone
    set_phase("control reset keeps registers");
    control_write(ADDR_SCRATCH, 32'h1357_9BDF);
    cfg_reset();
    control_expect(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after a control reset");
    write_all(2);
    read_all(2);
  endtask

  // RANDOM MIX
  task automatic run_random();
    set_phase("random");
    u_lanes.round_trip = 0;
    u_lanes.mask_mode = 1;
    u_source.gap_pct = 10;
    control_write(ADDR_WAIT_BOUND, $urandom_range(1, 100));
    fork
      random_traffic(4000, 0, 12, 70, 65, 10);
      repeat (10) begin
        logic [31:0] unused;

        control_read(4'($urandom_range(15)), unused);
      end
    join
    set_phase("random after reset");
    fork
      random_traffic(3000, 4, 12, 70, 65, 10);
      begin
        tick(400);
        core_reset();
      end
    join
    drain();
    for (int w = 0; w < NUM_WARPS; w++) begin
      read_all(w);
    end
  endtask

  // IDLE RELEASE
  // A release only serves a warp that waits for a slot. Releasing an idle warp while a slot is free,
  // or more idle warps than there are waiting warps, writes dirty lines to the banks and reads them
  // back for nothing, which BANK_WRITES, BANK_READS and the hit latency show.
  task automatic bank_counts(output longint reads, output longint writes);
    control_value(ADDR_BANK_READS, reads);
    control_value(ADDR_BANK_WRITES, writes);
  endtask

  task automatic run_release_idle();
    int unsigned serial;
    longint reads_before;
    longint writes_before;
    longint reads_after;
    longint writes_after;
    longint latency;

    u_lanes.round_trip = 6;

    // warp 0 idle with three dirty lines, one slot free
    set_phase("release idle free slot");
    for (int r = 0; r < 3; r++) begin
      void'(write_reg(0, r));
    end
    drain();
    expect_latency(op(0, -1, 0, 1, 2), LATENCY_HIT, HIT_CYCLES);
    drain();
    bank_counts(reads_before, writes_before);
    void'(op(1, -1));
    drain();
    serial = op(0, -1, 0, 1, 2);
    drain();
    bank_counts(reads_after, writes_after);
    latency = u_model.latency_of(serial);
    $display("release idle: free slot, warp 0 read back after %0d cycles, BANK_READS +%0d, BANK_WRITES +%0d",
             latency, reads_after - reads_before, writes_after - writes_before);
    if (reads_after != reads_before || writes_after != writes_before) begin
      fail($sformatf("BANK_READS +%0d and BANK_WRITES +%0d after warp 1 took a free slot, expected +0 and +0",
                     reads_after - reads_before, writes_after - writes_before));
    end
    if (latency != HIT_CYCLES) begin
      fail($sformatf("warp 0 read of its own lines took %0d cycles, expected %0d (three hits)", latency,
                     HIT_CYCLES));
    end

    // warps 0 and 1 idle with three dirty lines each, one warp waiting
    set_phase("release idle one waiting warp");
    for (int r = 0; r < 3; r++) begin
      void'(write_reg(0, r));
      void'(write_reg(1, 4 + r));
    end
    drain();
    bank_counts(reads_before, writes_before);
    serial = op(5, -1);
    drain();
    bank_counts(reads_after, writes_after);
    $display("release idle: warp 5 waited %0d cycles, BANK_READS +%0d, BANK_WRITES +%0d", u_model.latency_of(serial),
             reads_after - reads_before, writes_after - writes_before);
    if (writes_after - writes_before != 3 || reads_after != reads_before) begin
      fail($sformatf("BANK_WRITES +%0d and BANK_READS +%0d for one waiting warp, expected +3 and +0 (one release)",
                     writes_after - writes_before, reads_after - reads_before));
    end

    // values kept across the release
    void'(op(0, -1, 0, 1, 2));
    void'(op(1, -1, 4, 5, 6));
    drain();
  endtask

  // OPERAND HOLD THROUGH A CORE RESET
  // The operand port holds every output while op_valid is low, also while a core reset clears the
  // pipeline behind it. Instructions of warps 0 and 1 are presented in every cycle when rst_n falls,
  // and every output is compared with the cycle before from the first edge that samples rst_n low
  // until op_valid next rises after the quiet period.
  task automatic hold_watch(int variant);
    logic [63:0] last_tag;
    logic [1023:0] last_src [3];
    logic [1023:0] src [3];
    int edge_count;
    int presented_in_reset;
    int changes;
    int lanes;
    int first_lane;

    // The first sample is taken after the last edge that saw rst_n high.
    wait (!rst_n);
    @(negedge clk);
    last_tag = op_tag;
    last_src = '{op_src0, op_src1, op_src2};
    edge_count = 0;
    presented_in_reset = op_valid ? 1 : 0;
    changes = 0;
    forever begin
      @(negedge clk);
      edge_count++;
      src = '{op_src0, op_src1, op_src2};
      if (op_valid && rst_n) begin
        break;
      end
      if (op_valid) begin
        presented_in_reset++;
        if (edge_count >= 4) begin
          fail($sformatf("op_valid high after clk edge %0d of the reset, expected low from edge 4", edge_count));
        end
      end else begin
        if (op_tag !== last_tag) begin
          changes++;
          fail($sformatf("op_tag changed at clk edge %0d of the reset with op_valid low", edge_count));
        end
        for (int s = 0; s < 3; s++) begin
          if (src[s] !== last_src[s]) begin
            lanes = 0;
            first_lane = -1;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
              if (src[s][32 * lane +: 32] !== last_src[s][32 * lane +: 32]) begin
                lanes++;
                if (first_lane < 0) begin
                  first_lane = lane;
                end
              end
            end
            changes++;
            fail($sformatf("op_src%0d changed in %0d lanes (first lane %0d) at clk edge %0d of the reset %s", s,
                           lanes, first_lane, edge_count, "with op_valid low"));
          end
        end
      end
      last_tag = op_tag;
      last_src = src;
      if (edge_count > CORE_RESET_CYCLES + QUIET_CYCLES + 200) begin
        fail("op_valid did not rise again after the core reset");
        break;
      end
    end
    $display("reset hold: variant %0d, op_valid high in %0d cycles from the reset edge, %0d changes, %s %0d",
             variant, presented_in_reset, changes, "op_valid rose again after clk edge", edge_count);
    if (presented_in_reset == 0) begin
      fail("setup missed the case: nothing was presented as the reset began");
    end
  endtask

  task automatic run_reset_hold();
    bit streaming;
    int warp;

    u_lanes.round_trip = 6;
    set_phase("reset hold setup");
    write_all(0);
    write_all(1);
    drain();

    // variants 0 to 3 hit r1 to r3, variants 4 to 7 read the banks
    for (int variant = 0; variant < 8; variant++) begin
      set_phase($sformatf("reset hold %0d", variant));
      for (int w = 0; w < 2; w++) begin
        for (int r = 1; r <= 3; r++) begin
          void'(write_reg(w, r));
        end
      end
      drain();
      streaming = 1;
      fork
        for (int i = 0; streaming; i++) begin
          wait_room(8);
          warp = i % 2;
          if (variant < 4) begin
            void'(op(warp, -1, 1 + i % 3, 1 + (i + 1) % 3, 1 + (i + 2) % 3));
          end else begin
            void'(op(warp, -1, (4 - warp + i) % 4 + 4 * (i % 7)));
          end
        end
        begin
          tick(40 + variant % 4);
          fork
            begin
              core_reset();
              streaming = 0;
            end
            hold_watch(variant);
          join
        end
      join
      drain();
    end
  endtask

  // RELEASE BESIDE AN EVICTION STREAM
  // Warp 4 sends results back to back, each of which misses and evicts a dirty line to a bank other
  // than the last one, so the eviction bus is busy in nearly every cycle. Warp 8 waits for a slot
  // while warp 0 is idle with three dirty lines. The release of warp 0 must get the eviction bus,
  // and warp 8 must be presented within WAIT_BOUND plus the time to release and issue.
  task automatic run_release_stream();
    localparam int STREAM = 400;
    localparam int JOIN_AFTER = 100;
    localparam int BOUND = 16;
    localparam int ALLOWANCE = 24;               // three write-backs, activation and the hit pipeline
    int unsigned waiter;
    int unsigned last;
    longint reads_before;
    longint writes_before;
    longint reads_after;
    longint writes_after;
    longint start_cycle;
    longint start_ops;
    longint waited;
    instr_record_t record;

    u_lanes.round_trip = 6;
    set_phase("release stream setup");
    control_write(ADDR_WAIT_BOUND, BOUND);
    control_expect(ADDR_WAIT_BOUND, BOUND, "WAIT_BOUND");

    // warp 4 joins while warp 0 has results outstanding, so no release happens here
    void'(write_reg(0, 20));
    void'(op(4, -1));
    void'(write_reg(0, 21));
    void'(write_reg(0, 22));
    drain();
    bank_counts(reads_before, writes_before);

    set_phase("release stream");
    start_cycle = cycle;
    start_ops = op_count;
    for (int k = 1; k <= STREAM; k++) begin
      wait_room(8);
      last = write_reg(4, (k + 3) % 16, '1, $urandom_range(2, 5));
      if (k == JOIN_AFTER) begin
        waiter = op(8, -1);
      end
    end
    wait_presented(last, 4 * STREAM);
    $display("release stream: %0d instructions in %0d cycles", op_count - start_ops, cycle - start_cycle);
    drain();

    record = u_model.record_of(waiter);
    waited = u_model.latency_of(waiter);
    $display("release stream: warp 8 accepted %0d cycles into the stream, presented %0d cycles later, %s %0d",
             record.accepted - start_cycle, waited, "stream ended", u_model.presented_at(last) - record.accepted);
    if (waited < 0 || waited > BOUND + ALLOWANCE) begin
      fail($sformatf("warp 8 presented %0d cycles after acceptance, bound WAIT_BOUND %0d plus %0d", waited, BOUND,
                     ALLOWANCE));
    end
    if (u_model.presented_at(last) - record.accepted <= BOUND + ALLOWANCE) begin
      fail("setup missed the case: the stream ended within the bound");
    end

    // every stream result after the first three evicts one line, and the release writes three
    bank_counts(reads_after, writes_after);
    $display("release stream: BANK_READS +%0d, BANK_WRITES +%0d", reads_after - reads_before,
             writes_after - writes_before);
    if (writes_after - writes_before != STREAM || reads_after != reads_before) begin
      fail($sformatf("BANK_WRITES +%0d and BANK_READS +%0d, expected +%0d and +0", writes_after - writes_before,
                     reads_after - reads_before, STREAM));
    end

    void'(op(0, -1, 20, 21, 22));
    drain();
    control_write(ADDR_WAIT_BOUND, WAIT_BOUND_RESET);
  endtask

  // RUN SELECTION
  initial begin
    int trip;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 200000;
    end
    void'($urandom(seed));
    if ($value$plusargs("round_trip=%d", trip)) begin
      u_lanes.round_trip = trip;
    end

    power_on();
    case (test_name)
      "workload": run_workload();
      "peak": run_peak();
      "partial": run_partial();
      "slots": begin
        run_slots();
        core_reset();
        run_release_idle();
        core_reset();
        run_release_stream();
      end
      "buffers": run_buffers();
      "stress": run_stress();
      "latency": run_latency();
      "hazards": run_hazards();
      "errors": run_errors();
      "control": run_control();
      "resets": begin
        run_resets();
        run_reset_hold();
      end
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    set_phase("end");
    drain();
    finish_run();
  end

endmodule
