// Instruction capture, skid register and per-warp instruction buffers.
module rf_sched_capture
  import rf_pkg::*;
#(
  parameter int SELECT_COPIES = 4
)
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // INSTRUCTION PORT
  input  logic                                      instr_valid,
  input  logic [INSTR_W-1:0]                        instr_data,
  output logic                                      instr_ready,
  output logic                                      quiet,

  // SLOT HEADS
  input  logic [ACTIVE_WARPS-1:0][WARP_W-1:0]       slot_warp,
  input  logic [SELECT_COPIES-1:0][ACTIVE_WARPS-1:0][NUM_WARPS-1:0] slot_warp_hot,
  output logic [ACTIVE_WARPS-1:0]                   head_valid,
  output logic [ACTIVE_WARPS-1:0][I_SRC2_VALID:0]   head_fields,     // decoded fields of each slot's head
  output logic [ACTIVE_WARPS-1:0][INSTR_W-1:I_SRC2_VALID+1] head_pass,  // pass-through bits of each slot's head
  input  logic                                      pop_valid,
  input  logic [WARP_W-1:0]                         pop_warp,

  // WARP STATE
  output logic [NUM_WARPS-1:0]                      warp_buffered,
  output logic [NUM_WARPS-1:0]                      warp_held
);

  localparam int QUIET_W = 7;
  localparam int ENTRY_W = INSTR_W - WARP_W;     // the warp number is the buffer's own
  localparam int PASS_LSB = I_SRC2_VALID + 1;
  localparam int GROUP_W = (ENTRY_W + SELECT_COPIES - 1) / SELECT_COPIES;  // head bits per select copy

  logic [QUIET_W-1:0]                   quiet_count;
  logic [QUIET_W-1:0]                   quiet_next;
  logic                                 accept;
  logic                                 capture_valid;
  logic [INSTR_W-1:0]                   capture_instr;
  logic                                 skid_valid;
  logic [INSTR_W-1:0]                   skid_instr;
  logic [ENTRY_W-1:0]                   front_entry;
  logic [NUM_WARPS-1:0]                 front_match;
  logic                                 drain;
  logic                                 held_drain;
  logic                                 capture_valid_next;
  logic                                 skid_valid_next;
  logic                                 capture_load;
  logic                                 capture_from_skid;
  logic                                 skid_load;
  logic                                 skid_clk;
  logic [NUM_WARPS-1:0][1:0]            count;
  logic [NUM_WARPS-1:0]                 push;
  logic [NUM_WARPS-1:0]                 pop;
  logic [NUM_WARPS-1:0][ENTRY_W-1:0]    head_entry;

  // QUIET PERIOD
  assign quiet_next = (quiet_count != '0) ? quiet_count - QUIET_W'(1) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_count <= QUIET_W'(QUIET_CYCLES);
    else
      quiet_count <= quiet_next;
  end

  assign quiet = quiet_count != '0;

  // CAPTURE ORDER
  // The capture register holds the oldest instruction and the skid register the one behind it.
  assign accept = instr_valid && instr_ready;
  assign front_entry = capture_valid ? capture_instr[INSTR_W-1:WARP_W] : instr_data[INSTR_W-1:WARP_W];

  // Decoded per warp so that the port's late inputs reach the buffer gates without a count mux
  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      if (capture_valid)
        front_match[w] = capture_instr[I_WARP_LSB +: WARP_W] == WARP_W'(w);
      else
        front_match[w] = accept && instr_data[I_WARP_LSB +: WARP_W] == WARP_W'(w);
      push[w] = front_match[w] && count[w] != 2'd2;
    end
  end

  assign drain = |push;

  // The same drain decision from registered state alone, for a held instruction. It keeps the
  // port's inputs off the capture register's select.
  always_comb begin
    held_drain = 1'b0;
    for (int w = 0; w < NUM_WARPS; w++)
      if (capture_instr[I_WARP_LSB +: WARP_W] == WARP_W'(w) && count[w] != 2'd2)
        held_drain = 1'b1;
  end

  // The capture register's content counts only while capture_valid is high. It therefore loads
  // the port's data on every cycle while it is empty and whenever its instruction drains, so that
  // its load and select come from registered state alone. Loaded only on an accepted instruction,
  // its load had followed the late instr_valid through the drain decision and missed setup by
  // 35.0 ps at sign-off (runs/route-03-third-pass.rst). The skid register is only ever full
  // behind a full capture register.
  assign capture_load = !capture_valid || held_drain;
  assign capture_from_skid = skid_valid;

  always_comb begin
    skid_load = 1'b0;
    capture_valid_next = capture_valid;
    skid_valid_next = skid_valid;
    if (capture_valid) begin
      if (held_drain) begin
        capture_valid_next = skid_valid || accept;
        skid_valid_next = 1'b0;
      end else if (accept) begin
        skid_valid_next = 1'b1;
        skid_load = 1'b1;
      end
    end else if (accept && !drain) begin
      capture_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
      instr_ready <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      skid_valid <= skid_valid_next;
      instr_ready <= !skid_valid_next && quiet_next == '0;
    end
  end

  // A load enable rather than a clock gate, whose clock pin would arrive well ahead of its registers
  always_ff @(posedge clk)
    if (capture_load)
      capture_instr <= capture_from_skid ? skid_instr : instr_data;

  rf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) skid_instr <= instr_data;

  // BUFFER COUNTS
  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++)
      pop[w] = pop_valid && pop_warp == WARP_W'(w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int w = 0; w < NUM_WARPS; w++) begin
        if (push[w] && !pop[w])
          count[w] <= count[w] + 2'd1;
        else if (pop[w] && !push[w])
          count[w] <= count[w] - 2'd1;
      end
    end
  end

  // BUFFER ENTRIES
  // Entry 0 is always the head and is read without a pointer. A pop moves
  // entry 1 forward, and a push goes to the first entry left free.
  for (genvar w = 0; w < NUM_WARPS; w++) begin : g_warp
    logic               head_load;
    logic               next_load;
    logic [ENTRY_W-1:0] head_q;
    logic [ENTRY_W-1:0] next_q;

    assign head_load = (push[w] && (count[w] == 2'd0 || (count[w] == 2'd1 && pop[w]))) || (pop[w] && count[w] == 2'd2);
    assign next_load = push[w] && count[w] == 2'd1;

    // The loads depend on the late pop and push, so the entries take a load enable instead of
    // a clock gate, whose clock pin arrives well ahead of its registers.
    always_ff @(posedge clk)
      if (head_load)
        head_q <= (count[w] == 2'd2) ? next_q : front_entry;

    // Loaded on every push behind a single entry, whether or not that entry leaves
    always_ff @(posedge clk)
      if (next_load)
        next_q <= front_entry;

    assign head_entry[w] = head_q;
  end

  // SLOT HEADS
  // Select copy c drives head bits from c * GROUP_W up, and the last copy also the buffered flag.
  for (genvar s = 0; s < ACTIVE_WARPS; s++) begin : g_slot_head
    logic [ENTRY_W-1:0] entry;
    logic               buffered;

    for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_group
      localparam int LSB = c * GROUP_W;
      localparam int WIDTH = (ENTRY_W - LSB < GROUP_W) ? ENTRY_W - LSB : GROUP_W;
      logic [WIDTH-1:0] bits;

      always_comb begin
        bits = '0;
        for (int w = 0; w < NUM_WARPS; w++)
          if (slot_warp_hot[c][s][w])
            bits = bits | WIDTH'(head_entry[w] >> LSB);
      end

      assign entry[LSB +: WIDTH] = bits;
    end

    always_comb begin
      buffered = 1'b0;
      for (int w = 0; w < NUM_WARPS; w++)
        if (slot_warp_hot[SELECT_COPIES-1][s][w])
          buffered = buffered | (count[w] != 2'd0);
    end

    assign head_valid[s] = buffered;
    assign head_fields[s] = {entry[PASS_LSB-WARP_W-1:0], slot_warp[s]};
    assign head_pass[s] = entry[ENTRY_W-1:PASS_LSB-WARP_W];
  end

  // WARP STATE
  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      warp_buffered[w] = count[w] != 2'd0;
      warp_held[w] = warp_buffered[w]
                     || (capture_valid && capture_instr[I_WARP_LSB +: WARP_W] == WARP_W'(w))
                     || (skid_valid && skid_instr[I_WARP_LSB +: WARP_W] == WARP_W'(w));
    end
  end

endmodule
