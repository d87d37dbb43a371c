// Tag stage of the scheduler, with line state, LRU, victim choice and result merge.
module rf_sched_tag
  import rf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // ISSUE REGISTER
  input  logic                                      issue_valid,
  input  logic [SLOT_W-1:0]                         issue_slot,
  input  logic [NUM_SOURCES-1:0]                    issue_src_valid,
  input  logic [NUM_SOURCES-1:0]                    issue_need,       // lookup k is a distinct valid source
  input  logic [NUM_SOURCES-1:0][BUS_W-1:0]         issue_alias,      // lookup that serves source N
  input  logic [NUM_SOURCES-1:0][REG_W-1:0]         issue_reg,
  input  logic [NUM_SOURCES-1:0][BANK_W-1:0]        issue_bank,
  input  logic [NUM_SOURCES-1:0][ROW_W-1:0]         issue_row,
  input  logic                                      credit_ok,
  output logic                                      complete,

  // WRITEBACK FIFO HEAD
  input  logic                                      head_valid,
  input  logic [SLOT_W-1:0]                         head_slot,
  input  logic [REG_W-1:0]                          head_reg,
  input  logic [NUM_LANES-1:0]                      head_mask,
  output logic                                      merge_valid,

  // SLOTS
  input  logic [ACTIVE_WARPS-1:0][WARP_W-1:0]       slot_warp,
  input  logic                                      release_valid,
  input  logic [SLOT_W-1:0]                         release_slot,
  output logic                                      release_clean,

  // WRITE STAGING
  input  logic [NUM_BANKS-1:0]                      stage_empty,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]           stage_row,
  input  logic [NUM_BANKS-1:0]                      stage_urgent,
  output logic                                      evict_valid,
  output logic [BANK_W-1:0]                         evict_bank,
  output logic [ROW_W-1:0]                          evict_row,
  output logic                                      evict_full,
  output logic                                      wb_wait_valid,
  output logic [BANK_W-1:0]                         wb_wait_bank,

  // BANK READS
  output logic [NUM_BANKS-1:0]                      read_valid,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]           read_row,
  output logic [NUM_BANKS-1:0][BUS_W-1:0]           read_bus,

  // DELIVERY
  input  logic [1:0]                                sched_offset,     // earliest delivery offset left by the schedule
  input  logic [NUM_LINES-1:0]                      sched_pins,
  input  logic [NUM_LINES-1:0]                      fill_pending,
  output logic [1:0]                                deliver_offset,
  output logic [NUM_SOURCES-1:0][LINE_W-1:0]        deliver_line,
  output logic [NUM_SOURCES-1:0]                    deliver_bus_valid,
  output logic [NUM_SOURCES-1:0][BUS_W-1:0]         deliver_bus,
  output logic [NUM_LINES-1:0]                      deliver_pins,
  output logic [NUM_BUSES-1:0]                      fill_valid,
  output logic [NUM_BUSES-1:0][LINE_W-1:0]          fill_line,

  // EVENTS
  output logic [1:0]                                hit_count,
  output logic                                      stall,

  // COMMAND BUNDLE
  output logic                                      cmd_evict_valid,
  output logic [LINE_W-1:0]                         cmd_evict_line,
  output logic [BANK_W-1:0]                         cmd_evict_bank,
  output logic [NUM_LINES-1:0]                      cmd_line_clear,
  output logic                                      cmd_merge_valid,
  output logic [LINE_W-1:0]                         cmd_merge_line
);

  localparam int WAYS = LINES_PER_WARP;
  localparam int LOOKUPS = NUM_SOURCES;

  // Ways are ordered pairwise: bit 0 is way 0 older than way 1, bit 1 way 0
  // older than way 2, bit 2 way 1 older than way 2.
  function automatic logic way_older(input logic [2:0] older, input int a, input int b);
    logic result;
    result = 1'b0;
    if (a == 0 && b == 1)
      result = older[0];
    else if (a == 0 && b == 2)
      result = older[1];
    else if (a == 1 && b == 2)
      result = older[2];
    else if (a == 1 && b == 0)
      result = !older[0];
    else if (a == 2 && b == 0)
      result = !older[1];
    else if (a == 2 && b == 1)
      result = !older[2];
    return result;
  endfunction

  // Victim of the given rank among eligible ways: invalid ways first, then least recently used.
  function automatic logic [WAYS-1:0] pick_victim(input logic [WAYS-1:0] eligible,
                                                  input logic [WAYS-1:0] valid,
                                                  input logic [2:0]      older,
                                                  input logic [1:0]      rank);
    logic [WAYS-1:0] pick;
    logic [1:0]      ahead;
    logic            earlier;
    for (int i = 0; i < WAYS; i++) begin
      ahead = 2'd0;
      for (int j = 0; j < WAYS; j++) begin
        if (j != i) begin
          earlier = (valid[j] != valid[i]) ? !valid[j] : way_older(older, j, i);
          if (eligible[j] && earlier)
            ahead = ahead + 2'd1;
        end
      end
      pick[i] = eligible[i] && ahead == rank;
    end
    return pick;
  endfunction

  function automatic logic [1:0] way_index(input logic [WAYS-1:0] onehot);
    logic [1:0] position;
    position = 2'd0;
    for (int j = 0; j < WAYS; j++)
      if (onehot[j])
        position = 2'(j);
    return position;
  endfunction

  function automatic logic [LINE_W-1:0] line_number(input logic [SLOT_W-1:0] slot, input logic [1:0] way);
    return LINE_W'(slot) * LINE_W'(WAYS) + LINE_W'(way);
  endfunction

  // LINE STATE
  logic [NUM_LINES-1:0]                  line_valid;
  logic [NUM_LINES-1:0]                  line_dirty;
  logic [NUM_LINES-1:0]                  line_full;       // every lane valid
  logic [NUM_LINES-1:0][REG_W-1:0]       line_reg;
  logic [NUM_LINES-1:0][BANK_W-1:0]      line_bank;
  logic [NUM_LINES-1:0][NUM_LANES-1:0]   line_lanes;      // merged lanes, all valid when the line is full
  logic [ACTIVE_WARPS-1:0][2:0]          lru_older;

  // INSTRUCTION PROGRESS
  logic [LOOKUPS-1:0]                    done_q;
  logic [LOOKUPS-1:0][1:0]               way_q;
  logic [LOOKUPS-1:0]                    read_prev_q;     // read at the previous edge
  logic [WAYS-1:0]                       pin_q;

  // SLOT VIEWS
  logic [WAYS-1:0]                       iv_valid;
  logic [WAYS-1:0]                       iv_dirty;
  logic [WAYS-1:0]                       iv_full;
  logic [WAYS-1:0][REG_W-1:0]            iv_reg;
  logic [WAYS-1:0][BANK_W-1:0]           iv_bank;
  logic [WAYS-1:0]                       iv_blocked;
  logic [WAYS-1:0]                       iv_stage_free;
  logic [2:0]                            iv_older;
  logic [WAYS-1:0]                       wv_valid;
  logic [WAYS-1:0]                       wv_dirty;
  logic [WAYS-1:0][REG_W-1:0]            wv_reg;
  logic [WAYS-1:0][BANK_W-1:0]           wv_bank;
  logic [WAYS-1:0]                       wv_blocked;
  logic [WAYS-1:0]                       wv_stage_free;
  logic [2:0]                            wv_older;
  logic [WARP_W-1:0]                     wv_warp;
  logic [WAYS-1:0]                       rv_valid;
  logic [WAYS-1:0]                       rv_dirty;
  logic [WAYS-1:0][BANK_W-1:0]           rv_bank;
  logic [WAYS-1:0]                       rv_pending;
  logic [WAYS-1:0]                       rv_stage_free;

  // WRITEBACK
  logic [WAYS-1:0]                       wb_hit_way;
  logic                                  wb_hit;
  logic [WAYS-1:0]                       wb_victim;
  logic                                  wb_victim_dirty;
  logic [BANK_W-1:0]                     wb_victim_bank;
  logic [WAYS-1:0]                       wb_way;
  logic                                  wb_evict_request;
  logic                                  wb_evict;
  logic [WAYS-1:0]                       wb_touch_issue;  // writeback way in the issue slot

  // RELEASE
  logic [WAYS-1:0]                       release_dirty;
  logic [WAYS-1:0]                       release_pick;
  logic                                  release_request;
  logic                                  release_evict;

  // LOOKUPS
  logic [LOOKUPS-1:0]                    active;
  logic [LOOKUPS-1:0][WAYS-1:0]          hit_way;
  logic [LOOKUPS-1:0]                    hit;
  logic [LOOKUPS-1:0]                    hit_full;
  logic [LOOKUPS-1:0]                    miss;
  logic [WAYS-1:0]                       hit_any;
  logic [WAYS-1:0]                       eligible;
  logic [LOOKUPS-1:0][1:0]               miss_rank;
  logic [LOOKUPS-1:0][WAYS-1:0]          victim;
  logic [LOOKUPS-1:0]                    victim_found;
  logic [LOOKUPS-1:0]                    victim_dirty;
  logic [LOOKUPS-1:0]                    victim_usable;   // found, and clean or its staging entry free
  logic [LOOKUPS-1:0]                    needs_read;
  logic [LOOKUPS-1:0]                    needs_evict;
  logic [LOOKUPS-1:0]                    row_staged;
  logic [LOOKUPS-1:0]                    wb_conflict;
  logic [LOOKUPS-1:0]                    evict_ok;
  logic [LOOKUPS-1:0]                    ready;
  logic [LOOKUPS-1:0]                    read_request;
  logic [LOOKUPS-1:0]                    bank_ok;
  logic [LOOKUPS-1:0]                    step;
  logic [LOOKUPS-1:0]                    read_now;
  logic [LOOKUPS-1:0]                    alloc;
  logic [LOOKUPS-1:0]                    lookup_evict;
  logic [LOOKUPS-1:0][1:0]               step_way;
  logic [LOOKUPS-1:0][1:0]               lookup_way;
  logic [LOOKUPS-1:0]                    lookup_bus;
  logic [WAYS-1:0]                       step_ways;
  logic [1:0]                            read_offset;
  logic [1:0]                            offset;

  // SLOT VIEWS
  always_comb begin
    iv_valid = '0;
    iv_dirty = '0;
    iv_full = '0;
    iv_reg = '0;
    iv_bank = '0;
    iv_blocked = '0;
    iv_older = '0;
    wv_valid = '0;
    wv_dirty = '0;
    wv_reg = '0;
    wv_bank = '0;
    wv_blocked = '0;
    wv_older = '0;
    wv_warp = '0;
    rv_valid = '0;
    rv_dirty = '0;
    rv_bank = '0;
    rv_pending = '0;
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      for (int j = 0; j < WAYS; j++) begin
        if (issue_slot == SLOT_W'(s)) begin
          iv_valid[j] = line_valid[s*WAYS+j];
          iv_dirty[j] = line_dirty[s*WAYS+j];
          iv_full[j] = line_full[s*WAYS+j];
          iv_reg[j] = line_reg[s*WAYS+j];
          iv_bank[j] = line_bank[s*WAYS+j];
          iv_blocked[j] = sched_pins[s*WAYS+j] | fill_pending[s*WAYS+j];
        end
        if (head_slot == SLOT_W'(s)) begin
          wv_valid[j] = line_valid[s*WAYS+j];
          wv_dirty[j] = line_dirty[s*WAYS+j];
          wv_reg[j] = line_reg[s*WAYS+j];
          wv_bank[j] = line_bank[s*WAYS+j];
          wv_blocked[j] = sched_pins[s*WAYS+j] | fill_pending[s*WAYS+j];
        end
        if (release_slot == SLOT_W'(s)) begin
          rv_valid[j] = line_valid[s*WAYS+j];
          rv_dirty[j] = line_dirty[s*WAYS+j];
          rv_bank[j] = line_bank[s*WAYS+j];
          rv_pending[j] = fill_pending[s*WAYS+j];
        end
      end
      if (issue_slot == SLOT_W'(s))
        iv_older = lru_older[s];
      if (head_slot == SLOT_W'(s)) begin
        wv_older = lru_older[s];
        wv_warp = slot_warp[s];
      end
    end
  end

  // Staging entry of each way's bank, ahead of the victim choice
  always_comb begin
    for (int j = 0; j < WAYS; j++) begin
      iv_stage_free[j] = stage_empty[iv_bank[j]];
      wv_stage_free[j] = stage_empty[wv_bank[j]];
      rv_stage_free[j] = stage_empty[rv_bank[j]];
    end
  end

  // The instruction's own pins block the result victim too
  logic [WAYS-1:0] issue_pins;
  assign issue_pins = (issue_valid && head_slot == issue_slot) ? pin_q : '0;

  // WRITEBACK LOOKUP
  always_comb begin
    for (int j = 0; j < WAYS; j++)
      wb_hit_way[j] = wv_valid[j] && wv_reg[j] == head_reg;
  end

  assign wb_hit = |wb_hit_way;
  assign wb_victim = pick_victim(~wv_blocked & ~issue_pins, wv_valid, wv_older, 2'd0);
  assign wb_victim_dirty = |(wb_victim & wv_valid & wv_dirty);
  assign wb_way = wb_hit ? wb_hit_way : wb_victim;

  always_comb begin
    wb_victim_bank = '0;
    for (int j = 0; j < WAYS; j++)
      wb_victim_bank = wb_victim_bank | (wb_victim[j] ? wv_bank[j] : '0);
  end

  // A miss waits for a free victim and, if the victim is dirty, for its staging entry
  assign wb_evict_request = head_valid && !wb_hit && wb_victim_dirty;
  assign merge_valid = head_valid && (wb_hit || |(wb_victim & (~(wv_valid & wv_dirty) | (wv_stage_free & {WAYS{!release_evict}}))));
  assign wb_evict = merge_valid && !wb_hit && wb_victim_dirty;
  assign wb_wait_valid = wb_evict_request && !(|(wb_victim & wv_stage_free));
  assign wb_wait_bank = wb_victim_bank;

  // The result's way is no victim or lookup for the instruction in this cycle, whether or not it merges
  assign wb_touch_issue = (head_valid && head_slot == issue_slot) ? wb_way : '0;

  // RELEASE EVICTION
  assign release_dirty = rv_valid & rv_dirty & ~rv_pending;
  assign release_pick = release_dirty & ~(release_dirty - 1'b1);
  assign release_request = release_valid && |release_dirty;
  // The release evicts ahead of the result, whose dirty victim waits that cycle, so that a stream
  // of evicting results cannot hold a release and the warp waiting for its slot.
  assign release_evict = release_request && |(release_pick & rv_stage_free);
  assign release_clean = release_valid && !(|(rv_valid & rv_dirty)) && !(|rv_pending);

  // INSTRUCTION LOOKUPS
  assign active = (issue_valid && credit_ok) ? issue_need & ~done_q : '0;

  always_comb begin
    hit_any = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      logic [WAYS-1:0] match;
      for (int j = 0; j < WAYS; j++)
        match[j] = iv_valid[j] && iv_reg[j] == issue_reg[k];
      hit_way[k] = match;
      hit[k] = |hit_way[k];
      hit_full[k] = |(hit_way[k] & iv_full);
      miss[k] = active[k] && !hit[k];
      if (active[k])
        hit_any = hit_any | hit_way[k];
    end
  end

  // Victims for the instruction
  assign eligible = ~pin_q & ~iv_blocked & ~wb_touch_issue & ~hit_any;

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      miss_rank[k] = 2'd0;
      for (int i = 0; i < LOOKUPS; i++)
        if (i < k)
          miss_rank[k] = miss_rank[k] + 2'(miss[i]);
      victim[k] = pick_victim(eligible, iv_valid, iv_older, miss_rank[k]);
      victim_found[k] = |victim[k];
      victim_dirty[k] = |(victim[k] & iv_valid & iv_dirty);
    end
  end

  // Conditions other than the bank
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      needs_read[k] = miss[k] || (active[k] && hit[k] && !hit_full[k]);
      needs_evict[k] = miss[k] && victim_found[k] && victim_dirty[k];
      row_staged[k] = !stage_empty[issue_bank[k]] && stage_row[issue_bank[k]] == issue_row[k];
      wb_conflict[k] = |(hit_way[k] & wb_touch_issue);
      evict_ok[k] = !wb_evict_request && !release_request;
      for (int i = 0; i < LOOKUPS; i++)
        if (i < k && needs_evict[i])
          evict_ok[k] = 1'b0;
      victim_usable[k] = |(victim[k] & (~(iv_valid & iv_dirty) | (iv_stage_free & {WAYS{evict_ok[k]}})));
      ready[k] = active[k] && !wb_conflict[k] && (hit_full[k] || (!row_staged[k] && (hit[k] || victim_usable[k])));
      read_request[k] = ready[k] && needs_read[k];
    end
  end

  // Bank arbitration: urgent staging first, then lookups in source order
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      bank_ok[k] = !stage_urgent[issue_bank[k]];
      for (int i = 0; i < LOOKUPS; i++)
        if (i < k && read_request[i] && issue_bank[i] == issue_bank[k])
          bank_ok[k] = 1'b0;
      step[k] = ready[k] && (!needs_read[k] || bank_ok[k]);
      read_now[k] = step[k] && needs_read[k];
      alloc[k] = step[k] && miss[k];
      lookup_evict[k] = alloc[k] && victim_dirty[k];
      step_way[k] = hit[k] ? way_index(hit_way[k]) : way_index(victim[k]);
      lookup_way[k] = step[k] ? step_way[k] : way_q[k];
    end
  end

  always_comb begin
    step_ways = '0;
    for (int k = 0; k < LOOKUPS; k++)
      if (step[k])
        step_ways[step_way[k]] = 1'b1;
  end

  assign complete = issue_valid && credit_ok && &(~issue_need | done_q | step);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_valid[b] = 1'b0;
      read_row[b] = '0;
      read_bus[b] = '0;
      for (int k = LOOKUPS - 1; k >= 0; k--) begin
        if (read_now[k] && issue_bank[k] == BANK_W'(b)) begin
          read_valid[b] = 1'b1;
          read_row[b] = issue_row[k];
          read_bus[b] = BUS_W'(k);
        end
      end
    end
  end

  // DELIVERY
  // A source read at this edge is delivered two edges later, one read at the
  // previous edge one edge later.
  assign read_offset = (|read_now) ? 2'd2 : ((|read_prev_q) ? 2'd1 : 2'd0);
  assign offset = (read_offset > sched_offset) ? read_offset : sched_offset;
  assign deliver_offset = offset;

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++)
      lookup_bus[k] = (offset == 2'd2 && read_now[k]) || (offset == 2'd1 && read_prev_q[k]);
    for (int n = 0; n < NUM_SOURCES; n++) begin
      deliver_line[n] = line_number(issue_slot, lookup_way[issue_alias[n]]);
      deliver_bus_valid[n] = issue_src_valid[n] && lookup_bus[issue_alias[n]];
      deliver_bus[n] = issue_alias[n];
    end
    deliver_pins = '0;
    for (int j = 0; j < WAYS; j++)
      if (pin_q[j] || step_ways[j])
        deliver_pins[line_number(issue_slot, 2'(j))] = 1'b1;
  end

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      fill_valid[k] = read_now[k];
      fill_line[k] = line_number(issue_slot, step_way[k]);
    end
  end

  // EVICTION
  // At most one source uses the eviction bus: the release first, then the result, then the
  // instruction. At most one lookup evicts in a cycle, so its line is picked without priority.
  logic [LINE_W-1:0]                     evict_line;
  logic [NUM_LINES-1:0]                  evict_pick;
  logic [NUM_LINES-1:0][ROW_W-1:0]       line_row;

  assign evict_valid = wb_evict || release_evict || |lookup_evict;

  logic [WAYS-1:0]                       lookup_victim;

  always_comb begin
    lookup_victim = '0;
    for (int k = 0; k < LOOKUPS; k++)
      if (lookup_evict[k])
        lookup_victim = lookup_victim | victim[k];
  end

  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      for (int j = 0; j < WAYS; j++) begin
        if (release_evict)
          evict_pick[s*WAYS+j] = release_slot == SLOT_W'(s) && release_pick[j];
        else if (wb_evict)
          evict_pick[s*WAYS+j] = head_slot == SLOT_W'(s) && wb_victim[j];
        else
          evict_pick[s*WAYS+j] = issue_slot == SLOT_W'(s) && lookup_victim[j];
        line_row[s*WAYS+j] = row_of(slot_warp[s], line_reg[s*WAYS+j]);
      end
    end
  end

  always_comb begin
    evict_line = '0;
    evict_bank = '0;
    evict_row = '0;
    evict_full = 1'b0;
    for (int l = 0; l < NUM_LINES; l++) begin
      evict_line = evict_line | (evict_pick[l] ? LINE_W'(l) : '0);
      evict_bank = evict_bank | (evict_pick[l] ? line_bank[l] : '0);
      evict_row = evict_row | (evict_pick[l] ? line_row[l] : '0);
      evict_full = evict_full | (evict_pick[l] && line_full[l]);
    end
  end

  // EVENTS
  always_comb begin
    hit_count = 2'd0;
    for (int k = 0; k < LOOKUPS; k++)
      hit_count = hit_count + 2'(step[k] && hit_full[k]);
  end

  assign stall = issue_valid && !complete;

  // LINE UPDATE
  logic [NUM_LINES-1:0]                  wb_line_hit;
  logic [NUM_LINES-1:0]                  wb_line_alloc;
  logic [NUM_LINES-1:0]                  release_line_clean;
  logic [NUM_LINES-1:0]                  release_line_drop;
  logic [NUM_LINES-1:0]                  fill_line_set;
  logic [NUM_LINES-1:0]                  alloc_line;
  logic [NUM_LINES-1:0][REG_W-1:0]       alloc_reg;
  logic [NUM_LINES-1:0][BANK_W-1:0]      alloc_bank;
  logic [BANK_W-1:0]                     wb_bank;

  assign wb_bank = bank_of(wv_warp, head_reg);

  always_comb begin
    for (int l = 0; l < NUM_LINES; l++) begin
      wb_line_hit[l] = 1'b0;
      wb_line_alloc[l] = 1'b0;
      release_line_clean[l] = 1'b0;
      release_line_drop[l] = 1'b0;
      fill_line_set[l] = 1'b0;
      alloc_line[l] = 1'b0;
      alloc_reg[l] = '0;
      alloc_bank[l] = '0;
    end
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      for (int j = 0; j < WAYS; j++) begin
        if (merge_valid && head_slot == SLOT_W'(s) && wb_way[j]) begin
          wb_line_hit[s*WAYS+j] = wb_hit;
          wb_line_alloc[s*WAYS+j] = !wb_hit;
        end
        if (release_slot == SLOT_W'(s)) begin
          release_line_clean[s*WAYS+j] = release_evict && release_pick[j];
          release_line_drop[s*WAYS+j] = release_clean;
        end
        if (issue_slot == SLOT_W'(s)) begin
          for (int k = 0; k < LOOKUPS; k++) begin
            if (read_now[k] && step_way[k] == 2'(j))
              fill_line_set[s*WAYS+j] = 1'b1;
            if (alloc[k] && step_way[k] == 2'(j)) begin
              alloc_line[s*WAYS+j] = 1'b1;
              alloc_reg[s*WAYS+j] = issue_reg[k];
              alloc_bank[s*WAYS+j] = issue_bank[k];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
      line_full <= '0;
    end else begin
      for (int l = 0; l < NUM_LINES; l++) begin
        if (release_line_drop[l]) begin
          line_valid[l] <= 1'b0;
          line_dirty[l] <= 1'b0;
        end else if (wb_line_alloc[l]) begin
          line_valid[l] <= 1'b1;
          line_dirty[l] <= 1'b1;
          line_full[l] <= &head_mask;
        end else if (wb_line_hit[l]) begin
          line_dirty[l] <= 1'b1;
          line_full[l] <= line_full[l] || &(line_lanes[l] | head_mask);
        end else if (release_line_clean[l]) begin
          line_dirty[l] <= 1'b0;
        end else if (alloc_line[l]) begin
          line_valid[l] <= 1'b1;
          line_dirty[l] <= 1'b0;
          line_full[l] <= 1'b1;
        end else if (fill_line_set[l]) begin
          line_full[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LINES; l++) begin
      if (wb_line_alloc[l]) begin
        line_reg[l] <= head_reg;
        line_bank[l] <= wb_bank;
      end else if (alloc_line[l]) begin
        line_reg[l] <= alloc_reg[l];
        line_bank[l] <= alloc_bank[l];
      end
    end
  end

  // A fill or allocation sets only the full bit, so the instruction's late decisions never
  // reach the 32 lane bits of a line. The lanes count only while the line is not full.
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LINES; l++) begin
      if (wb_line_alloc[l])
        line_lanes[l] <= head_mask;
      else if (wb_line_hit[l])
        line_lanes[l] <= line_lanes[l] | head_mask;
    end
  end

  // LRU
  // Touched ways become newer than untouched ones, and keep their order among themselves.
  logic [ACTIVE_WARPS-1:0][WAYS-1:0] touch;

  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      touch[s] = '0;
      if (merge_valid && head_slot == SLOT_W'(s))
        touch[s] = touch[s] | wb_way;
      if (issue_slot == SLOT_W'(s))
        touch[s] = touch[s] | step_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < ACTIVE_WARPS; s++)
        lru_older[s] <= 3'b111;
    end else begin
      for (int s = 0; s < ACTIVE_WARPS; s++) begin
        logic [WAYS-1:0] touched;
        logic [2:0]      order;
        touched = touch[s];
        order = lru_older[s];
        if (touched[0] != touched[1])
          order[0] = touched[1];
        if (touched[0] != touched[2])
          order[1] = touched[2];
        if (touched[1] != touched[2])
          order[2] = touched[2];
        lru_older[s] <= order;
      end
    end
  end

  // PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      read_prev_q <= '0;
      pin_q <= '0;
    end else if (complete) begin
      done_q <= '0;
      read_prev_q <= '0;
      pin_q <= '0;
    end else begin
      done_q <= done_q | step;
      read_prev_q <= read_now;
      pin_q <= pin_q | step_ways;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LOOKUPS; k++)
      if (step[k])
        way_q[k] <= step_way[k];
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_evict_valid <= 1'b0;
      cmd_evict_line <= '0;
      cmd_evict_bank <= '0;
      cmd_line_clear <= '0;
      cmd_merge_valid <= 1'b0;
      cmd_merge_line <= '0;
    end else begin
      cmd_evict_valid <= evict_valid;
      cmd_evict_line <= evict_line;
      cmd_evict_bank <= evict_bank;
      cmd_line_clear <= wb_line_alloc | alloc_line;
      cmd_merge_valid <= merge_valid;
      cmd_merge_line <= merge_valid ? line_number(head_slot, way_index(wb_way)) : '0;
    end
  end

endmodule
