// Result acceptance, the tag copy of the writeback FIFO and result credits.
module rf_sched_wb
  import rf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      quiet,

  // RESULT TAGS
  input  logic                                      wb_valid,
  input  logic [WARP_W-1:0]                         wb_warp,
  input  logic [REG_W-1:0]                          wb_reg,
  input  logic [NUM_LANES-1:0]                      wb_mask,

  // SLOTS AND SCOREBOARD
  input  logic [ACTIVE_WARPS-1:0]                   slot_valid,
  input  logic [ACTIVE_WARPS-1:0][WARP_W-1:0]       slot_warp,
  input  logic [ACTIVE_WARPS-1:0][NUM_REGS-1:0]     expected,
  output logic                                      accept_valid,
  output logic [SLOT_W-1:0]                         accept_slot,
  output logic [REG_W-1:0]                          accept_reg,

  // FIFO HEAD AND CREDITS
  input  logic                                      merge_valid,
  input  logic                                      credit_take,
  output logic                                      head_valid,
  output logic [SLOT_W-1:0]                         head_slot,
  output logic [REG_W-1:0]                          head_reg,
  output logic [NUM_LANES-1:0]                      head_mask,
  output logic                                      credit_free,

  // EVENTS
  output logic                                      drop_inactive,
  output logic                                      drop_unexpected,
  output logic                                      cmd_wb_push
);

  localparam int ENTRY_W = SLOT_W + REG_W + NUM_LANES;
  localparam int COUNT_W = 4;

  logic                                 slot_found;
  logic [SLOT_W-1:0]                    slot_match;
  logic                                 is_expected;
  logic [WB_DEPTH-1:0]                  write_ptr;   // one-hot
  logic [WB_DEPTH-1:0]                  read_ptr;    // one-hot
  logic [COUNT_W-1:0]                   fill_count;
  logic [COUNT_W-1:0]                   outstanding;
  logic [WB_DEPTH-1:0][ENTRY_W-1:0]     entry;
  logic                                 head_many;   // more than one entry
  logic [WB_DEPTH-1:0]                  second_ptr;
  logic [ENTRY_W-1:0]                   second;
  logic [ENTRY_W-1:0]                   incoming;
  logic [ENTRY_W-1:0]                   head_next;
  logic [ENTRY_W-1:0]                   head_q;

  // ACCEPTANCE
  // Both slots are looked up in parallel, so the late result tags never select a slot first.
  logic [ACTIVE_WARPS-1:0] slot_hit;
  logic [ACTIVE_WARPS-1:0] slot_expects;

  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      logic [NUM_REGS-1:0] slot_expected;
      slot_expected = expected[s];
      slot_hit[s] = slot_valid[s] && slot_warp[s] == wb_warp;
      slot_expects[s] = slot_expected[wb_reg];
    end
  end

  always_comb begin
    slot_match = '0;
    for (int s = 0; s < ACTIVE_WARPS; s++)
      if (slot_hit[s])
        slot_match = SLOT_W'(s);
  end

  assign slot_found = |slot_hit;
  assign is_expected = |(slot_hit & slot_expects);
  assign accept_valid = wb_valid && !quiet && is_expected;
  assign accept_slot = slot_match;
  assign accept_reg = wb_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_wb_push <= 1'b0;
      drop_inactive <= 1'b0;
      drop_unexpected <= 1'b0;
    end else begin
      cmd_wb_push <= accept_valid;
      drop_inactive <= wb_valid && !quiet && !slot_found;
      drop_unexpected <= wb_valid && !quiet && slot_found && !is_expected;
    end
  end

  // FIFO POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= WB_DEPTH'(1);
      read_ptr <= WB_DEPTH'(1);
      fill_count <= '0;
      head_valid <= 1'b0;
      head_many <= 1'b0;
    end else begin
      if (accept_valid)
        write_ptr <= {write_ptr[WB_DEPTH-2:0], write_ptr[WB_DEPTH-1]};
      if (merge_valid)
        read_ptr <= {read_ptr[WB_DEPTH-2:0], read_ptr[WB_DEPTH-1]};
      if (accept_valid && !merge_valid) begin
        fill_count <= fill_count + COUNT_W'(1);
        head_valid <= 1'b1;
        head_many <= head_valid;
      end else if (merge_valid && !accept_valid) begin
        fill_count <= fill_count - COUNT_W'(1);
        head_valid <= head_many;
        head_many <= fill_count > COUNT_W'(2);
      end
    end
  end

  // FIFO ENTRIES
  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    rf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept_valid & write_ptr[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) entry_q <= incoming;

    assign entry[e] = entry_q;
  end

  // HEAD
  // The head is kept in its own register so that the tag stage reads it without the entry
  // multiplexer. A merge loads the entry behind it, or the result accepted in the same cycle.
  assign second_ptr = {read_ptr[WB_DEPTH-2:0], read_ptr[WB_DEPTH-1]};
  assign incoming = {slot_match, wb_reg, wb_mask};

  always_comb begin
    second = '0;
    for (int e = 0; e < WB_DEPTH; e++)
      second = second | ({ENTRY_W{second_ptr[e]}} & entry[e]);
  end

  always_comb begin
    if (merge_valid)
      head_next = head_many ? second : incoming;
    else if (!head_valid)
      head_next = incoming;
    else
      head_next = head_q;
  end

  always_ff @(posedge clk) head_q <= head_next;

  assign head_slot = head_q[ENTRY_W-1 -: SLOT_W];
  assign head_reg = head_q[NUM_LANES +: REG_W];
  assign head_mask = head_q[NUM_LANES-1:0];

  // RESULT CREDITS
  // A credit is taken when an instruction with a destination leaves the tag
  // stage and returned at its merge, so the FIFO never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else if (credit_take && !merge_valid)
      outstanding <= outstanding + COUNT_W'(1);
    else if (merge_valid && !credit_take)
      outstanding <= outstanding - COUNT_W'(1);
  end

  assign credit_free = outstanding < COUNT_W'(WB_DEPTH);

endmodule
