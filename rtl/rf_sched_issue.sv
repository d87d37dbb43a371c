// Scoreboard, slot round robin and issue register of the scheduler.
module rf_sched_issue
  import rf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // CANDIDATES
  input  logic [ACTIVE_WARPS-1:0]                   slot_issue_ok,
  input  logic [ACTIVE_WARPS-1:0]                   head_valid,
  input  logic [ACTIVE_WARPS-1:0][I_SRC2_VALID:0]   head_fields,
  input  logic [ACTIVE_WARPS-1:0][INSTR_W-1:I_SRC2_VALID+1] head_pass,
  output logic                                      pop_valid,
  output logic [WARP_W-1:0]                         pop_warp,
  output logic [INSTR_W-1:0]                        pop_instr,

  // SCOREBOARD UPDATES
  input  logic                                      complete,
  input  logic                                      merge_valid,
  input  logic [SLOT_W-1:0]                         merge_slot,
  input  logic [REG_W-1:0]                          merge_reg,
  input  logic                                      accept_valid,
  input  logic [SLOT_W-1:0]                         accept_slot,
  input  logic [REG_W-1:0]                          accept_reg,
  input  logic                                      expect_valid,
  input  logic [SLOT_W-1:0]                         expect_slot,
  input  logic [REG_W-1:0]                          expect_reg,
  output logic [ACTIVE_WARPS-1:0][NUM_REGS-1:0]     expected,
  output logic [ACTIVE_WARPS-1:0]                   slot_pending,

  // NEXT AND ISSUE REGISTERS
  output logic                                      next_valid,
  output logic [SLOT_W-1:0]                         next_slot,
  output logic                                      issue_valid,
  output logic [SLOT_W-1:0]                         issue_slot,
  output logic                                      issue_dst_valid,
  output logic [NUM_SOURCES-1:0]                    issue_src_valid,
  output logic [NUM_SOURCES-1:0]                    issue_need,
  output logic [NUM_SOURCES-1:0][BUS_W-1:0]         issue_alias,
  output logic [NUM_SOURCES-1:0][REG_W-1:0]         issue_reg,
  output logic [NUM_SOURCES-1:0][BANK_W-1:0]        issue_bank,
  output logic [NUM_SOURCES-1:0][ROW_W-1:0]         issue_row
);

  function automatic int source_lsb(input int n);
    return (n == 0) ? I_SRC0_LSB : ((n == 1) ? I_SRC1_LSB : I_SRC2_LSB);
  endfunction

  function automatic int source_valid(input int n);
    return (n == 0) ? I_SRC0_VALID : ((n == 1) ? I_SRC1_VALID : I_SRC2_VALID);
  endfunction

  typedef struct packed {
    logic                                 dst_valid;
    logic [NUM_SOURCES-1:0]               src_valid;
    logic [NUM_SOURCES-1:0]               need;
    logic [NUM_SOURCES-1:0][BUS_W-1:0]    alias_of;
    logic [NUM_SOURCES-1:0][REG_W-1:0]    rnum;
    logic [NUM_SOURCES-1:0][BANK_W-1:0]   bank;
    logic [NUM_SOURCES-1:0][ROW_W-1:0]    row;
  } decode_t;

  logic [ACTIVE_WARPS-1:0][NUM_REGS-1:0]  pending;
  logic [ACTIVE_WARPS-1:0]                candidate;
  decode_t [ACTIVE_WARPS-1:0]             decode;
  logic [SLOT_W-1:0]                      last_slot;
  logic [SLOT_W-1:0]                      chosen;
  logic                                   chosen_valid;
  logic                                   take;
  logic                                   load;
  logic [I_SRC2_VALID:0]                  chosen_fields;
  logic                                   chosen_dst_valid;
  logic [REG_W-1:0]                       chosen_dst;
  decode_t                                next_decode;
  decode_t                                issue_decode;
  logic                                   next_clk;

  // SCOREBOARD CHECK AND SOURCE DECODE
  for (genvar s = 0; s < ACTIVE_WARPS; s++) begin : g_slot
    logic [I_SRC2_VALID:0]              instr;
    logic [WARP_W-1:0]                  warp;
    logic [NUM_REGS-1:0]                slot_pending_bits;
    logic [NUM_SOURCES-1:0]             valid;
    logic [NUM_SOURCES-1:0][REG_W-1:0]  rnum;
    logic [NUM_SOURCES-1:0][BANK_W-1:0] bank;
    logic [NUM_SOURCES-1:0][ROW_W-1:0]  row;
    logic                               blocked;
    decode_t                            fields;

    assign instr = head_fields[s];
    assign warp = instr[I_WARP_LSB +: WARP_W];
    assign slot_pending_bits = pending[s];

    always_comb begin
      blocked = instr[I_DST_VALID] && slot_pending_bits[instr[I_DST_LSB +: REG_W]];
      for (int n = 0; n < NUM_SOURCES; n++) begin
        valid[n] = instr[source_valid(n)];
        rnum[n] = instr[source_lsb(n) +: REG_W];
        if (valid[n] && slot_pending_bits[rnum[n]])
          blocked = 1'b1;
      end

      // Sources naming one register share the lookup of the first
      fields.need[0] = valid[0];
      fields.need[1] = valid[1] && !(valid[0] && rnum[1] == rnum[0]);
      fields.need[2] = valid[2] && !(valid[0] && rnum[2] == rnum[0]) && !(valid[1] && rnum[2] == rnum[1]);
      fields.alias_of[0] = BUS_W'(0);
      fields.alias_of[1] = (valid[0] && rnum[1] == rnum[0]) ? BUS_W'(0) : BUS_W'(1);
      fields.alias_of[2] = (valid[0] && rnum[2] == rnum[0]) ? BUS_W'(0)
                           : ((valid[1] && rnum[2] == rnum[1]) ? BUS_W'(1) : BUS_W'(2));
      for (int n = 0; n < NUM_SOURCES; n++) begin
        bank[n] = bank_of(warp, rnum[n]);
        row[n] = row_of(warp, rnum[n]);
      end
      fields.dst_valid = instr[I_DST_VALID];
      fields.src_valid = valid;
      fields.rnum = rnum;
      fields.bank = bank;
      fields.row = row;
    end

    assign candidate[s] = slot_issue_ok[s] && head_valid[s] && !blocked;
    assign decode[s] = fields;
  end

  // ROUND ROBIN
  always_comb begin
    chosen = last_slot;
    chosen_valid = 1'b0;
    for (int i = ACTIVE_WARPS; i >= 1; i--) begin
      logic [SLOT_W:0] slot;
      slot = (SLOT_W+1)'(last_slot) + (SLOT_W+1)'(i);
      if (slot >= (SLOT_W+1)'(ACTIVE_WARPS))
        slot = slot - (SLOT_W+1)'(ACTIVE_WARPS);
      if (candidate[slot[SLOT_W-1:0]]) begin
        chosen = slot[SLOT_W-1:0];
        chosen_valid = 1'b1;
      end
    end
  end

  // The next register takes a selection whenever it is empty, so a pop never waits for
  // the tag stage. The issue register then takes the next register, or the selection itself
  // when the next register is empty, in the cycle in which it is free.
  assign take = chosen_valid && !next_valid;
  assign pop_valid = take;
  assign chosen_fields = head_fields[chosen];
  assign pop_warp = chosen_fields[I_WARP_LSB +: WARP_W];
  assign pop_instr = {head_pass[chosen], chosen_fields};
  assign chosen_dst_valid = chosen_fields[I_DST_VALID];
  assign chosen_dst = chosen_fields[I_DST_LSB +: REG_W];
  assign load = !issue_valid || complete;

  // NEXT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      last_slot <= SLOT_W'(ACTIVE_WARPS - 1);
    end else begin
      next_valid <= !load && (next_valid || take);
      if (take)
        last_slot <= chosen;
    end
  end

  // Loaded on every selection, also when the selection goes straight to the issue register
  rf_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_slot <= chosen;
    next_decode <= decode[chosen];
  end

  // ISSUE REGISTER
  // Plain registers, because the load follows the tag stage's completion late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
    end else if (load) begin
      issue_valid <= next_valid || take;
      issue_slot <= next_valid ? next_slot : chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      issue_decode <= next_valid ? next_decode : decode[chosen];
  end

  assign issue_dst_valid = issue_decode.dst_valid;
  assign issue_src_valid = issue_decode.src_valid;
  assign issue_need = issue_decode.need;
  assign issue_alias = issue_decode.alias_of;
  assign issue_reg = issue_decode.rnum;
  assign issue_bank = issue_decode.bank;
  assign issue_row = issue_decode.row;

  // PENDING AND EXPECTED BITS
  // Pending is set at the pop, clears at the merge and holds back issue. Expected is set
  // from the delivery pipeline two edges after op_valid, clears at acceptance and screens
  // results, so a result that arrives before its instruction has left is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      expected <= '0;
    end else begin
      for (int s = 0; s < ACTIVE_WARPS; s++) begin
        logic [NUM_REGS-1:0] pending_next;
        logic [NUM_REGS-1:0] expected_next;
        pending_next = pending[s];
        expected_next = expected[s];
        for (int r = 0; r < NUM_REGS; r++) begin
          logic pending_set;
          logic expected_set;
          pending_set = take && chosen_dst_valid && chosen == SLOT_W'(s) && chosen_dst == REG_W'(r);
          expected_set = expect_valid && expect_slot == SLOT_W'(s) && expect_reg == REG_W'(r);
          if (pending_set)
            pending_next[r] = 1'b1;
          else if (merge_valid && merge_slot == SLOT_W'(s) && merge_reg == REG_W'(r))
            pending_next[r] = 1'b0;
          if (expected_set)
            expected_next[r] = 1'b1;
          else if (accept_valid && accept_slot == SLOT_W'(s) && accept_reg == REG_W'(r))
            expected_next[r] = 1'b0;
        end
        pending[s] <= pending_next;
        expected[s] <= expected_next;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++)
      slot_pending[s] = |pending[s];
  end

endmodule
