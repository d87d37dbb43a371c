// Lane slice holding eight lanes of the register file and operand cache.
module rf_slice
  import rf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // SCAN
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS_SLICE-1:0]      scan_in,
  output logic [SCAN_CHAINS_SLICE-1:0]      scan_out,

  // COMMAND BUNDLE
  input  logic [NUM_BANKS-1:0]              cmd_bank_rd,
  input  logic [NUM_BANKS-1:0]              cmd_bank_wr,
  input  logic [NUM_BANKS*ROW_W-1:0]        cmd_bank_row,
  input  logic [NUM_BANKS*BUS_W-1:0]        cmd_bank_dst,
  input  logic                              cmd_evict_valid,
  input  logic [LINE_W-1:0]                 cmd_evict_line,
  input  logic [BANK_W-1:0]                 cmd_evict_bank,
  input  logic [NUM_LINES-1:0]              cmd_line_clear,
  input  logic                              cmd_merge_valid,
  input  logic [LINE_W-1:0]                 cmd_merge_line,
  input  logic                              cmd_wb_push,
  input  logic [NUM_BUSES-1:0]              cmd_fill_valid,
  input  logic [NUM_BUSES*LINE_W-1:0]       cmd_fill_line,
  input  logic                              cmd_op_valid,
  input  logic [NUM_SOURCES-1:0]            cmd_op_src_valid,
  input  logic [NUM_SOURCES*LINE_W-1:0]     cmd_op_line,
  input  logic [NUM_SOURCES-1:0]            cmd_op_bus_valid,
  input  logic [NUM_SOURCES*BUS_W-1:0]      cmd_op_bus,

  // WRITEBACK
  input  logic                              wb_valid,
  input  logic [SLICE_BITS-1:0]             wb_data,
  input  logic [SLICE_LANES-1:0]            wb_mask,

  // OPERANDS
  output logic [SLICE_BITS-1:0]             op_src0,
  output logic [SLICE_BITS-1:0]             op_src1,
  output logic [SLICE_BITS-1:0]             op_src2
);

  logic [SLICE_BITS-1:0]                  head_data;
  logic [SLICE_LANES-1:0]                 head_mask;
  logic [SLICE_BITS-1:0]                  evict_data;
  logic [SLICE_LANES-1:0]                 evict_lanes;
  logic [NUM_LINES-1:0][SLICE_BITS-1:0]   line_data;
  logic [NUM_LINES-1:0][SLICE_LANES-1:0]  line_valid;
  logic [NUM_BUSES-1:0][SLICE_BITS-1:0]   bus_data;
  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]   bank_data;
  logic [NUM_BANKS-1:0][NUM_BUSES-1:0]    bank_bus_load;
  logic [NUM_SOURCES-1:0][SLICE_BITS-1:0] op_src;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // WRITEBACK FIFO
  rf_slice_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wb_valid  (wb_valid),
    .wb_data   (wb_data),
    .wb_mask   (wb_mask),
    .push      (cmd_wb_push),
    .pop       (cmd_merge_valid),
    .head_data (head_data),
    .head_mask (head_mask)
  );

  // CACHE LINES
  rf_slice_lines u_lines (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .merge_valid (cmd_merge_valid),
    .merge_line  (cmd_merge_line),
    .merge_data  (head_data),
    .merge_mask  (head_mask),
    .line_clear  (cmd_line_clear),
    .fill_valid  (cmd_fill_valid),
    .fill_line   (cmd_fill_line),
    .bus_data    (bus_data),
    .evict_line  (cmd_evict_line),
    .evict_data  (evict_data),
    .evict_lanes (evict_lanes),
    .line_data   (line_data),
    .line_valid  (line_valid)
  );

  // BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rf_slice_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read        (cmd_bank_rd[b]),
      .write       (cmd_bank_wr[b]),
      .row         (cmd_bank_row[b*ROW_W +: ROW_W]),
      .target      (cmd_bank_dst[b*BUS_W +: BUS_W]),
      .evict_load  (cmd_evict_valid && cmd_evict_bank == BANK_W'(b)),
      .evict_data  (evict_data),
      .evict_lanes (evict_lanes),
      .read_data   (bank_data[b]),
      .bus_load    (bank_bus_load[b])
    );
  end

  // READ BUSES AND OPERANDS
  // The spine station has no reset and passes on the scheduler's last command as a core reset
  // starts, so the operand registers load only while the slice's reset is high and hold while
  // the reset clears op_valid.
  rf_slice_operand u_operand (
    .clk           (clk),
    .scan_en       (scan_en),
    .bank_data     (bank_data),
    .bank_bus_load (bank_bus_load),
    .bus_data      (bus_data),
    .line_data     (line_data),
    .line_valid    (line_valid),
    .op_valid      (cmd_op_valid && rst_n),
    .op_src_valid  (cmd_op_src_valid),
    .op_line       (cmd_op_line),
    .op_bus_valid  (cmd_op_bus_valid),
    .op_bus        (cmd_op_bus),
    .op_src        (op_src)
  );

  assign op_src0 = op_src[0];
  assign op_src1 = op_src[1];
  assign op_src2 = op_src[2];

endmodule
