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
  input  logic [INSTR_W-1:0]                    deliver_instr,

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
  output logic [INSTR_W-1:0]                    op_tag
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

  item_t              fresh;
  item_t              later_q;      // delivered at the next edge
  item_t              last_q;       // delivered at the edge after
  item_t              later_next;
  item_t              last_next;
  item_t              now;
  logic [INSTR_W-1:0] later_tag;
  logic [INSTR_W-1:0] last_tag;
  logic [INSTR_W-1:0] now_tag;
  logic [INSTR_W-1:0] out_tag;
  logic [INSTR_W-1:0] out_tag_delay;
  logic               op_valid_delay;
  logic               take_now;
  logic               take_later;
  logic               take_last;
  logic               later_clk;
  logic               last_clk;
  logic               out_clk;
  logic               delay_clk;
  logic               tag_clk;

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

  assign now = take_now ? fresh : later_q;
  assign later_next = take_later ? fresh : last_q;
  assign last_next = take_last ? fresh : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_q <= '0;
      last_q <= '0;
    end else begin
      later_q <= later_next;
      last_q <= last_next;
    end
  end

  // Instruction words of scheduled items
  rf_clock_gate u_later_gate (
    .clk         (clk),
    .enable      (take_later | last_q.valid),
    .test_enable (scan_en),
    .gated_clk   (later_clk)
  );

  always_ff @(posedge later_clk) later_tag <= take_later ? deliver_instr : last_tag;

  rf_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (take_last),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) last_tag <= deliver_instr;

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
      cmd_op_line <= now.line;
      cmd_op_bus_valid <= now.valid ? now.bus_valid : '0;
      cmd_op_bus <= now.bus;
    end
  end

  assign now_tag = take_now ? deliver_instr : later_tag;

  rf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (now.valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) out_tag <= now_tag;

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

  always_ff @(posedge delay_clk) out_tag_delay <= out_tag;

  rf_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (op_valid_delay),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) op_tag <= out_tag_delay;

endmodule
