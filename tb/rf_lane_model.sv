module rf_lane_model
  import rf_tb_pkg::*;
(
  output logic wb_valid,
  output logic [3:0] wb_warp,
  output logic [4:0] wb_reg,
  output logic [31:0] wb_mask,
  output logic [1023:0] wb_data
);

  // MASK POLICIES
  localparam int MASK_FULL = 0;
  localparam int MASK_MIXED = 1;

  result_t pending [$];
  int round_trip;                                // 0 draws from 1 to 40 per result
  int mask_mode;
  longint now;
  longint sent_count;
  int errors;

  initial begin
    round_trip = 6;
    mask_mode = MASK_FULL;
    now = 0;
    sent_count = 0;
    errors = 0;
    wb_valid = 1'b0;
    wb_warp = '0;
    wb_reg = '0;
    wb_mask = '0;
    wb_data = '0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL cycle %0d lane model: %s", now, text);
    end
  endfunction

  function automatic logic [31:0] pick_mask();
    int choice;

    if (mask_mode == MASK_FULL) begin
      return '1;
    end
    choice = $urandom_range(99);
    if (choice < 60) begin
      return '1;
    end else if (choice < 70) begin
      return 32'h0000_FFFF;
    end else if (choice < 80) begin
      return 32'hFFFF_0000;
    end else if (choice < 88) begin
      return $urandom;
    end else if (choice < 96) begin
      return 32'hFF << (8 * $urandom_range(3));
    end
    return '0;
  endfunction

  function automatic void insert(result_t r);
    int i;

    i = pending.size();
    while (i > 0 && pending[i - 1].due > r.due) begin
      i--;
    end
    pending.insert(i, r);
  endfunction

  // SCHEDULING
  function automatic void schedule(longint cycle, instr_record_t record);
    result_t r;
    int trip;

    trip = record.round_trip > 0 ? record.round_trip : round_trip;
    if (trip <= 0) begin
      trip = $urandom_range(1, 40);
    end
    r.due = cycle + trip;
    r.deadline = cycle + MAX_ROUND_TRIP;
    r.kind = RESULT_NORMAL;
    r.generation = record.generation;
    r.serial = serial_of(record.word);
    r.warp = warp_of(record.word);
    r.rnum = dst_of(record.word);
    r.mask = record.mask_given ? record.mask : pick_mask();
    r.data = random_data();
    insert(r);

    if (record.early_result) begin
      send_early(cycle, r.warp, r.rnum);
    end
  endfunction

  function automatic void inject(longint due, int warp, int rnum, logic [31:0] mask);
    result_t r;

    r.due = due;
    r.deadline = -1;
    r.kind = RESULT_STRAY;
    r.generation = -1;
    r.serial = 0;
    r.warp = 4'(warp);
    r.rnum = 5'(rnum);
    r.mask = mask;
    r.data = random_data();
    insert(r);
  endfunction

  // A faulty lane answers for a register before the cycle after its instruction's op_valid. The result
  // leaves exactly at its due cycle, ahead of any other, so that the bench knows where it fell.
  function automatic void send_early(longint due, logic [3:0] warp, logic [4:0] rnum);
    result_t r;

    r.due = due;
    r.deadline = -1;
    r.kind = RESULT_EARLY;
    r.generation = -1;
    r.serial = 0;
    r.warp = warp;
    r.rnum = rnum;
    r.mask = '1;
    r.data = random_data();
    insert(r);
  endfunction

  // Results of an earlier reset generation keep flowing and are marked stale here.
  function automatic void mark_stale(int generation);
    foreach (pending[i]) begin
      if (pending[i].kind == RESULT_NORMAL && pending[i].generation != generation) begin
        pending[i].kind = RESULT_STALE;
      end
    end
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  function automatic int queued_normal();
    int count;

    count = 0;
    foreach (pending[i]) begin
      if (pending[i].kind == RESULT_NORMAL) begin
        count++;
      end
    end
    return count;
  endfunction

  // DRIVE
  function automatic bit step(longint cycle, output result_t sent);
    int pick;

    now = cycle;
    pick = -1;
    foreach (pending[i]) begin
      if (pending[i].due > cycle) begin
        break;
      end
      if (pending[i].kind == RESULT_EARLY) begin
        pick = i;
        break;
      end
      if (pending[i].kind != RESULT_STRAY) begin
        if (pick < 0 || pending[pick].kind == RESULT_STRAY || pending[i].deadline < pending[pick].deadline) begin
          pick = i;
        end
      end else if (pick < 0) begin
        pick = i;
      end
    end

    if (pick < 0) begin
      wb_valid = 1'b0;
      wb_warp = 4'($urandom);
      wb_reg = 5'($urandom);
      wb_mask = $urandom;
      wb_data[31:0] = $urandom;
      return 0;
    end

    sent = pending[pick];
    pending.delete(pick);
    if (sent.kind == RESULT_NORMAL && cycle > sent.deadline) begin
      fail($sformatf("result for warp %0d r%0d sent %0d cycles after its op_valid", sent.warp, sent.rnum,
                     cycle - sent.deadline + MAX_ROUND_TRIP));
    end
    wb_valid = 1'b1;
    wb_warp = sent.warp;
    wb_reg = sent.rnum;
    wb_mask = sent.mask;
    wb_data = sent.data;
    sent_count++;
    return 1;
  endfunction

endmodule
