// Delivery schedule, fill commands and the operand tag path of the scheduler.
module rf_sched_deliver
  import rf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // COMPLETED INSTRUCTION
  input  logic                                  complete,
  input  logic [1:0]                            deliver_offset,
  input  logic [SLOT_W-1:0]                     deliver_slot,
  input  logic [NUM_SOURCES-1:0]                deliver_src_valid,
  input  logic [NUM_SOURCES-1:0][LINE_W-1:0]    deliver_line,
  input  logic [NUM_SOURCES-1:0]                deliver_bus_valid,
  input  logic [NUM_SOURCES-1:0][BUS_W-1:0]     deliver_bus,
  input  logic [NUM_LINES-1:0]                  deliver_pins,

  // INSTRUCTION WORDS IN ISSUE ORDER
  input  logic                                  tag_push,
  input  logic [INSTR_W-1:0]                    tag_word,

  // READS OF THIS CYCLE
  input  logic [NUM_BUSES-1:0]                  fill_valid,
  input  logic [NUM_BUSES-1:0][LINE_W-1:0]      fill_line,

  // STATE FOR THE TAG STAGE
  output logic [1:0]                            sched_offset,
  output logic [NUM_LINES-1:0]                  sched_pins,
  output logic [NUM_LINES-1:0]                  fill_pending,
  output logic [ACTIVE_WARPS-1:0]               slot_scheduled,

  // COMMAND BUNDLE
  output logic [NUM_BUSES-1:0]                  cmd_fill_valid,
  output logic [NUM_BUSES*LINE_W-1:0]           cmd_fill_line,
  output logic                                  cmd_op_valid,
  output logic [NUM_SOURCES-1:0]                cmd_op_src_valid,
  output logic [NUM_SOURCES*LINE_W-1:0]         cmd_op_line,
  output logic [NUM_SOURCES-1:0]                cmd_op_bus_valid,
  output logic [NUM_SOURCES*BUS_W-1:0]          cmd_op_bus,

  // OPERAND PORT
  output logic                                  op_valid,
  output logic [INSTR_W-1:0]                    op_tag,

  // DESTINATION OF THE DELIVERED INSTRUCTION
  output logic                                  expect_valid,
  output logic [SLOT_W-1:0]                     expect_slot,
  output logic [REG_W-1:0]                      expect_reg
);

  typedef struct packed {
    logic                                 valid;
    logic [SLOT_W-1:0]                    slot;
    logic [NUM_SOURCES-1:0]               src_valid;
    logic [NUM_SOURCES-1:0][LINE_W-1:0]   line;
    logic [NUM_SOURCES-1:0]               bus_valid;
    logic [NUM_SOURCES-1:0][BUS_W-1:0]    bus;
    logic [NUM_LINES-1:0]                 pins;
  } item_t;

  // Instructions between the pop and the operand tag register: the next and issue registers,
  // two scheduled positions and the delivery command.
  localparam int TAG_DEPTH = 5;

  item_t                               fresh;
  item_t                               later_q;      // delivered at the next edge
  item_t                               last_q;       // delivered at the edge after
  item_t                               later_next;
  item_t                               last_next;
  item_t                               now;
  logic [TAG_DEPTH-1:0]                tag_write_ptr;   // one-hot
  logic [TAG_DEPTH-1:0]                tag_read_ptr;    // one-hot
  logic [TAG_DEPTH-1:0][INSTR_W-1:0]   tag_entry;
  logic [INSTR_W-1:0]                  tag_head;
  logic [INSTR_W-1:0]                  out_tag_delay;
  logic                                op_valid_delay;
  logic [SLOT_W-1:0]                   command_slot;
  logic [SLOT_W-1:0]                   delay_slot;
  logic [SLOT_W-1:0]                   op_slot;
  logic                                take_now;
  logic                                take_later;
  logic                                take_last;
  logic                                delay_clk;
  logic                                tag_clk;

  // NEW ITEM
  always_comb begin
    fresh.valid = 1'b1;
    fresh.slot = deliver_slot;
    fresh.src_valid = deliver_src_valid;
    fresh.line = deliver_line;
    fresh.bus_valid = deliver_bus_valid;
    fresh.bus = deliver_bus;
    fresh.pins = deliver_pins;
  end

  assign take_now = complete && deliver_offset == 2'd0;
  assign take_later = complete && deliver_offset == 2'd1;
  assign take_last = complete && deliver_offset == 2'd2;

  // SCHEDULE
  // The tag stage never gives an offset below an occupied position, and a new
  // item never meets an older one in the same position.
  assign sched_offset = last_q.valid ? 2'd2 : (later_q.valid ? 2'd1 : 2'd0);
  assign sched_pins = (later_q.valid ? later_q.pins : '0) | (last_q.valid ? last_q.pins : '0);

  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++)
      slot_scheduled[s] = (later_q.valid && later_q.slot == SLOT_W'(s)) || (last_q.valid && last_q.slot == SLOT_W'(s));
  end

  // An occupied position is never given a new item, so the data are chosen by the registered
  // valid bits and only the valid bits wait for the completion.
  always_comb begin
    now = later_q.valid ? later_q : fresh;
    now.valid = later_q.valid || take_now;
    later_next = last_q.valid ? last_q : fresh;
    later_next.valid = last_q.valid || take_later;
    last_next = fresh;
    last_next.valid = take_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_q <= '0;
      last_q <= '0;
    end else begin
      later_q <= later_next;
      last_q <= last_next;
    end
  end

  // DELIVERY COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op_valid <= 1'b0;
      cmd_op_src_valid <= '0;
      cmd_op_line <= '0;
      cmd_op_bus_valid <= '0;
      cmd_op_bus <= '0;
    end else begin
      cmd_op_valid <= now.valid;
      cmd_op_src_valid <= now.valid ? now.src_valid : '0;
      cmd_op_line <= now.valid ? now.line : '0;
      cmd_op_bus_valid <= now.valid ? now.bus_valid : '0;
      cmd_op_bus <= now.valid ? now.bus : '0;
    end
  end

  // FILL COMMANDS
  // A read at tag edge e loads its read bus at e+3, so its fill leaves at e+2.
  logic [NUM_BUSES-1:0]              fill_valid_q1;
  logic [NUM_BUSES-1:0][LINE_W-1:0]  fill_line_q1;
  logic [NUM_BUSES-1:0]              fill_valid_q2;
  logic [NUM_BUSES-1:0][LINE_W-1:0]  fill_line_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q1 <= '0;
      fill_valid_q2 <= '0;
      cmd_fill_valid <= '0;
      fill_line_q1 <= '0;
      fill_line_q2 <= '0;
      cmd_fill_line <= '0;
    end else begin
      fill_valid_q1 <= fill_valid;
      fill_valid_q2 <= fill_valid_q1;
      cmd_fill_valid <= fill_valid_q2;
      fill_line_q1 <= fill_line;
      fill_line_q2 <= fill_line_q1;
      cmd_fill_line <= fill_line_q2;
    end
  end

  // Lines with a fill still behind the tag register are no victims
  always_comb begin
    fill_pending = '0;
    for (int l = 0; l < NUM_LINES; l++)
      for (int k = 0; k < NUM_BUSES; k++)
        if ((fill_valid_q1[k] && fill_line_q1[k] == LINE_W'(l)) || (fill_valid_q2[k] && fill_line_q2[k] == LINE_W'(l)))
          fill_pending[l] = 1'b1;
  end

  // TAG QUEUE
  // Instructions complete and leave in the order of their pops, so the words wait in a queue
  // written at the pop and read at the delivery command. No late decision of the tag stage
  // reaches these registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_ptr <= TAG_DEPTH'(1);
      tag_read_ptr <= TAG_DEPTH'(1);
    end else begin
      if (tag_push)
        tag_write_ptr <= {tag_write_ptr[TAG_DEPTH-2:0], tag_write_ptr[TAG_DEPTH-1]};
      if (cmd_op_valid)
        tag_read_ptr <= {tag_read_ptr[TAG_DEPTH-2:0], tag_read_ptr[TAG_DEPTH-1]};
    end
  end

  for (genvar e = 0; e < TAG_DEPTH; e++) begin : g_tag
    logic [INSTR_W-1:0] entry_q;

    // A load enable, because tag_push is the late pop of the issue stage
    always_ff @(posedge clk)
      if (tag_push && tag_write_ptr[e])
        entry_q <= tag_word;

    assign tag_entry[e] = entry_q;
  end

  always_comb begin
    tag_head = '0;
    for (int e = 0; e < TAG_DEPTH; e++)
      tag_head = tag_head | ({INSTR_W{tag_read_ptr[e]}} & tag_entry[e]);
  end

  // OPERAND PORT
  // Two registers here match the spine station and the slices' output registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_delay <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      op_valid_delay <= cmd_op_valid;
      op_valid <= op_valid_delay;
    end
  end

  rf_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (cmd_op_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) out_tag_delay <= tag_head;

  // The tag holds while the reset clears op_valid, as the operand port requires of every output
  // with op_valid low.
  rf_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (op_valid_delay && rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) op_tag <= out_tag_delay;

  // RESULT WINDOW
  // The destination is handed to the scoreboard one edge after op_valid, and its expected
  // bit is set at the edge after that. A result presented in the op_valid cycle or earlier
  // is therefore dropped, because the lanes may not answer before the next cycle.
  always_ff @(posedge clk) begin
    command_slot <= now.slot;
    delay_slot <= command_slot;
    op_slot <= delay_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
      expect_slot <= '0;
      expect_reg <= '0;
    end else begin
      expect_valid <= op_valid && op_tag[I_DST_VALID];
      expect_slot <= op_slot;
      expect_reg <= op_tag[I_DST_LSB +: REG_W];
    end
  end

endmodule
