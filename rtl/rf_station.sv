// Spine station that registers the command bundle and writeback data for one slice.
module rf_station
  import rf_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,

  // COMMAND BUNDLE FROM THE SCHEDULER
  input  logic [NUM_BANKS-1:0]            cmd_bank_rd,
  input  logic [NUM_BANKS-1:0]            cmd_bank_wr,
  input  logic [NUM_BANKS*ROW_W-1:0]      cmd_bank_row,
  input  logic [NUM_BANKS*BUS_W-1:0]      cmd_bank_dst,
  input  logic                            cmd_evict_valid,
  input  logic [LINE_W-1:0]               cmd_evict_line,
  input  logic [BANK_W-1:0]               cmd_evict_bank,
  input  logic [NUM_LINES-1:0]            cmd_line_clear,
  input  logic                            cmd_merge_valid,
  input  logic [LINE_W-1:0]               cmd_merge_line,
  input  logic                            cmd_wb_push,
  input  logic [NUM_BUSES-1:0]            cmd_fill_valid,
  input  logic [NUM_BUSES*LINE_W-1:0]     cmd_fill_line,
  input  logic                            cmd_op_valid,
  input  logic [NUM_SOURCES-1:0]          cmd_op_src_valid,
  input  logic [NUM_SOURCES*LINE_W-1:0]   cmd_op_line,
  input  logic [NUM_SOURCES-1:0]          cmd_op_bus_valid,
  input  logic [NUM_SOURCES*BUS_W-1:0]    cmd_op_bus,

  // COMMAND BUNDLE TO THE SLICE
  output logic [NUM_BANKS-1:0]            cmd_bank_rd_q,
  output logic [NUM_BANKS-1:0]            cmd_bank_wr_q,
  output logic [NUM_BANKS*ROW_W-1:0]      cmd_bank_row_q,
  output logic [NUM_BANKS*BUS_W-1:0]      cmd_bank_dst_q,
  output logic                            cmd_evict_valid_q,
  output logic [LINE_W-1:0]               cmd_evict_line_q,
  output logic [BANK_W-1:0]               cmd_evict_bank_q,
  output logic [NUM_LINES-1:0]            cmd_line_clear_q,
  output logic                            cmd_merge_valid_q,
  output logic [LINE_W-1:0]               cmd_merge_line_q,
  output logic                            cmd_wb_push_q,
  output logic [NUM_BUSES-1:0]            cmd_fill_valid_q,
  output logic [NUM_BUSES*LINE_W-1:0]     cmd_fill_line_q,
  output logic                            cmd_op_valid_q,
  output logic [NUM_SOURCES-1:0]          cmd_op_src_valid_q,
  output logic [NUM_SOURCES*LINE_W-1:0]   cmd_op_line_q,
  output logic [NUM_SOURCES-1:0]          cmd_op_bus_valid_q,
  output logic [NUM_SOURCES*BUS_W-1:0]    cmd_op_bus_q,

  // WRITEBACK
  input  logic                            wb_valid,
  input  logic [SLICE_BITS-1:0]           wb_data,
  input  logic [SLICE_LANES-1:0]          wb_mask,
  output logic                            wb_valid_q,
  output logic [SLICE_BITS-1:0]           wb_data_q,
  output logic [SLICE_LANES-1:0]          wb_mask_q
);

  logic wb_gated_clk;

  // COMMAND STAGE
  // The four stations register the same bundle and the same valid bit, so these
  // registers are kept to stop synthesis from merging them. No reset is needed: the
  // scheduler clears its valid bits at the first edge of a core reset, so these
  // registers pass on its last command at that edge, and the slices load no operand
  // register while their reset is low.
  (* keep *)
  always_ff @(posedge clk) begin
    cmd_bank_rd_q <= cmd_bank_rd;
    cmd_bank_wr_q <= cmd_bank_wr;
    cmd_bank_row_q <= cmd_bank_row;
    cmd_bank_dst_q <= cmd_bank_dst;
    cmd_evict_valid_q <= cmd_evict_valid;
    cmd_evict_bank_q <= cmd_evict_bank;
    cmd_line_clear_q <= cmd_line_clear;
    cmd_merge_valid_q <= cmd_merge_valid;
    cmd_merge_line_q <= cmd_merge_line;
    cmd_wb_push_q <= cmd_wb_push;
    cmd_fill_valid_q <= cmd_fill_valid;
    cmd_fill_line_q <= cmd_fill_line;
    cmd_op_valid_q <= cmd_op_valid;
    cmd_op_src_valid_q <= cmd_op_src_valid;
    cmd_op_line_q <= cmd_op_line;
    cmd_op_bus_valid_q <= cmd_op_bus_valid;
  end

  // CONSTANT COMMAND BITS
  // The scheduler builds the eviction line by OR-ing the numbers of its NUM_LINES lines, and gives
  // source N the bus of the lookup that serves it, which is lookup N or an earlier one, so the bits
  // above those numbers are always 0. They are tied low here instead of registered, since the
  // scheduler's timing view has no arc to a constant pin and a register behind one is unconstrained.
  function automatic logic [NUM_SOURCES*BUS_W-1:0] op_bus_used();
    logic [NUM_SOURCES*BUS_W-1:0] used;
    for (int n = 0; n < NUM_SOURCES; n++)
      used[n*BUS_W +: BUS_W] = BUS_W'((1 << $clog2(n + 1)) - 1);
    return used;
  endfunction

  localparam logic [LINE_W-1:0] EVICT_LINE_USED = LINE_W'((1 << $clog2(NUM_LINES)) - 1);
  localparam logic [NUM_SOURCES*BUS_W-1:0] OP_BUS_USED = op_bus_used();

  for (genvar i = 0; i < LINE_W; i++) begin : g_evict_line
    if (EVICT_LINE_USED[i]) begin : g_register
      (* keep *)
      always_ff @(posedge clk) begin
        cmd_evict_line_q[i] <= cmd_evict_line[i];
      end
    end else begin : g_tie
      // Tied in a process, because Icarus rejects a continuous assignment to a variable
      // that an always_ff also writes.
      always_comb cmd_evict_line_q[i] = 1'b0;
    end
  end

  for (genvar i = 0; i < NUM_SOURCES*BUS_W; i++) begin : g_op_bus
    if (OP_BUS_USED[i]) begin : g_register
      (* keep *)
      always_ff @(posedge clk) begin
        cmd_op_bus_q[i] <= cmd_op_bus[i];
      end
    end else begin : g_tie
      always_comb cmd_op_bus_q[i] = 1'b0;
    end
  end

  // WRITEBACK STAGE
  (* keep *)
  always_ff @(posedge clk) begin
    wb_valid_q <= wb_valid;
  end

  rf_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (wb_gated_clk)
  );

  always_ff @(posedge wb_gated_clk) begin
    wb_data_q <= wb_data;
    wb_mask_q <= wb_mask;
  end

endmodule
