// Top level of the Sopris-RF register file.
module sopris_rf
  import rf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // INSTRUCTIONS
  input  logic                           instr_valid,
  input  logic [INSTR_W-1:0]             instr_data,
  output logic                           instr_ready,

  // RESULTS
  input  logic                           wb_valid,
  input  logic [WARP_W-1:0]              wb_warp,
  input  logic [REG_W-1:0]               wb_reg,
  input  logic [NUM_LANES-1:0]           wb_mask,
  input  logic [NUM_LANES*LANE_BITS-1:0] wb_data,

  // OPERANDS
  output logic                           op_valid,
  output logic [INSTR_W-1:0]             op_tag,
  output logic [NUM_LANES*LANE_BITS-1:0] op_src0,
  output logic [NUM_LANES*LANE_BITS-1:0] op_src1,
  output logic [NUM_LANES*LANE_BITS-1:0] op_src2,

  // CONTROL PORT
  input  logic                           cfg_clk,
  input  logic                           cfg_rst_n,
  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [CSR_ADDR_W-1:0]          cfg_addr,
  input  logic [CSR_DATA_W-1:0]          cfg_wdata,
  output logic                           cfg_ack,
  output logic [CSR_DATA_W-1:0]          cfg_rdata,

  // SCAN
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0]     scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]     scan_out
);

  // RESETS
  logic [NUM_SLICES-1:0] slice_rst_n;
  logic                  sched_rst_n;
  logic                  top_rst_n;
  logic                  cfg_reset_n;

  // WRITEBACK INPUT REGISTER (W0)
  logic                           wb_valid_w0;
  logic [WARP_W-1:0]              wb_warp_w0;
  logic [REG_W-1:0]               wb_reg_w0;
  logic [NUM_LANES-1:0]           wb_mask_w0;
  logic [NUM_LANES*LANE_BITS-1:0] wb_data_w0;

  // COMMAND BUNDLE FROM THE SCHEDULER
  logic [NUM_BANKS-1:0]          cmd_bank_rd;
  logic [NUM_BANKS-1:0]          cmd_bank_wr;
  logic [NUM_BANKS*ROW_W-1:0]    cmd_bank_row;
  logic [NUM_BANKS*BUS_W-1:0]    cmd_bank_dst;
  logic                          cmd_evict_valid;
  logic [LINE_W-1:0]             cmd_evict_line;
  logic [BANK_W-1:0]             cmd_evict_bank;
  logic [NUM_LINES-1:0]          cmd_line_clear;
  logic                          cmd_merge_valid;
  logic [LINE_W-1:0]             cmd_merge_line;
  logic                          cmd_wb_push;
  logic [NUM_BUSES-1:0]          cmd_fill_valid;
  logic [NUM_BUSES*LINE_W-1:0]   cmd_fill_line;
  logic                          cmd_op_valid;
  logic [NUM_SOURCES-1:0]        cmd_op_src_valid;
  logic [NUM_SOURCES*LINE_W-1:0] cmd_op_line;
  logic [NUM_SOURCES-1:0]        cmd_op_bus_valid;
  logic [NUM_SOURCES*BUS_W-1:0]  cmd_op_bus;

  // STATION OUTPUTS PER SLICE
  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]          slice_cmd_bank_rd;
  logic [NUM_SLICES-1:0][NUM_BANKS-1:0]          slice_cmd_bank_wr;
  logic [NUM_SLICES-1:0][NUM_BANKS*ROW_W-1:0]    slice_cmd_bank_row;
  logic [NUM_SLICES-1:0][NUM_BANKS*BUS_W-1:0]    slice_cmd_bank_dst;
  logic [NUM_SLICES-1:0]                         slice_cmd_evict_valid;
  logic [NUM_SLICES-1:0][LINE_W-1:0]             slice_cmd_evict_line;
  logic [NUM_SLICES-1:0][BANK_W-1:0]             slice_cmd_evict_bank;
  logic [NUM_SLICES-1:0][NUM_LINES-1:0]          slice_cmd_line_clear;
  logic [NUM_SLICES-1:0]                         slice_cmd_merge_valid;
  logic [NUM_SLICES-1:0][LINE_W-1:0]             slice_cmd_merge_line;
  logic [NUM_SLICES-1:0]                         slice_cmd_wb_push;
  logic [NUM_SLICES-1:0][NUM_BUSES-1:0]          slice_cmd_fill_valid;
  logic [NUM_SLICES-1:0][NUM_BUSES*LINE_W-1:0]   slice_cmd_fill_line;
  logic [NUM_SLICES-1:0]                         slice_cmd_op_valid;
  logic [NUM_SLICES-1:0][NUM_SOURCES-1:0]        slice_cmd_op_src_valid;
  logic [NUM_SLICES-1:0][NUM_SOURCES*LINE_W-1:0] slice_cmd_op_line;
  logic [NUM_SLICES-1:0][NUM_SOURCES-1:0]        slice_cmd_op_bus_valid;
  logic [NUM_SLICES-1:0][NUM_SOURCES*BUS_W-1:0]  slice_cmd_op_bus;
  logic [NUM_SLICES-1:0]                         slice_wb_valid;
  logic [NUM_SLICES-1:0][SLICE_BITS-1:0]         slice_wb_data;
  logic [NUM_SLICES-1:0][SLICE_LANES-1:0]        slice_wb_mask;

  // OPERANDS PER SLICE
  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] slice_src0;
  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] slice_src1;
  logic [NUM_SLICES-1:0][SLICE_BITS-1:0] slice_src2;

  // CONTROL PORT CROSSING
  logic                  cfg_request;
  logic                  cfg_held_write;
  logic [CSR_ADDR_W-1:0] cfg_held_addr;
  logic [CSR_DATA_W-1:0] cfg_held_wdata;
  logic                  core_ack;
  logic [CSR_DATA_W-1:0] core_rdata;

  // REGISTER BUS
  logic                  csr_valid;
  logic                  csr_write;
  logic [CSR_ADDR_W-1:0] csr_addr;
  logic [CSR_DATA_W-1:0] csr_wdata;
  logic [CSR_DATA_W-1:0] csr_rdata;

  // RESET SYNCHRONIZERS AND DISTRIBUTION
  rf_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .slice_rst_n (slice_rst_n),
    .sched_rst_n (sched_rst_n),
    .top_rst_n   (top_rst_n),
    .cfg_reset_n (cfg_reset_n)
  );

  // WRITEBACK INPUT STAGE
  rf_wb_stage u_wb_stage (
    .clk        (clk),
    .scan_en    (scan_en),
    .wb_valid   (wb_valid),
    .wb_warp    (wb_warp),
    .wb_reg     (wb_reg),
    .wb_mask    (wb_mask),
    .wb_data    (wb_data),
    .wb_valid_q (wb_valid_w0),
    .wb_warp_q  (wb_warp_w0),
    .wb_reg_q   (wb_reg_w0),
    .wb_mask_q  (wb_mask_w0),
    .wb_data_q  (wb_data_w0)
  );

  // SCHEDULER
  rf_sched u_sched (
    .clk              (clk),
    .rst_n            (sched_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .instr_valid      (instr_valid),
    .instr_data       (instr_data),
    .instr_ready      (instr_ready),
    .wb_valid         (wb_valid_w0),
    .wb_warp          (wb_warp_w0),
    .wb_reg           (wb_reg_w0),
    .wb_mask          (wb_mask_w0),
    .op_valid         (op_valid),
    .op_tag           (op_tag),
    .cmd_bank_rd      (cmd_bank_rd),
    .cmd_bank_wr      (cmd_bank_wr),
    .cmd_bank_row     (cmd_bank_row),
    .cmd_bank_dst     (cmd_bank_dst),
    .cmd_evict_valid  (cmd_evict_valid),
    .cmd_evict_line   (cmd_evict_line),
    .cmd_evict_bank   (cmd_evict_bank),
    .cmd_line_clear   (cmd_line_clear),
    .cmd_merge_valid  (cmd_merge_valid),
    .cmd_merge_line   (cmd_merge_line),
    .cmd_wb_push      (cmd_wb_push),
    .cmd_fill_valid   (cmd_fill_valid),
    .cmd_fill_line    (cmd_fill_line),
    .cmd_op_valid     (cmd_op_valid),
    .cmd_op_src_valid (cmd_op_src_valid),
    .cmd_op_line      (cmd_op_line),
    .cmd_op_bus_valid (cmd_op_bus_valid),
    .cmd_op_bus       (cmd_op_bus),
    .csr_valid        (csr_valid),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata)
  );

  // SPINE STATIONS
  rf_station u_station0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .cmd_bank_rd        (cmd_bank_rd),
    .cmd_bank_wr        (cmd_bank_wr),
    .cmd_bank_row       (cmd_bank_row),
    .cmd_bank_dst       (cmd_bank_dst),
    .cmd_evict_valid    (cmd_evict_valid),
    .cmd_evict_line     (cmd_evict_line),
    .cmd_evict_bank     (cmd_evict_bank),
    .cmd_line_clear     (cmd_line_clear),
    .cmd_merge_valid    (cmd_merge_valid),
    .cmd_merge_line     (cmd_merge_line),
    .cmd_wb_push        (cmd_wb_push),
    .cmd_fill_valid     (cmd_fill_valid),
    .cmd_fill_line      (cmd_fill_line),
    .cmd_op_valid       (cmd_op_valid),
    .cmd_op_src_valid   (cmd_op_src_valid),
    .cmd_op_line        (cmd_op_line),
    .cmd_op_bus_valid   (cmd_op_bus_valid),
    .cmd_op_bus         (cmd_op_bus),
    .cmd_bank_rd_q      (slice_cmd_bank_rd[0]),
    .cmd_bank_wr_q      (slice_cmd_bank_wr[0]),
    .cmd_bank_row_q     (slice_cmd_bank_row[0]),
    .cmd_bank_dst_q     (slice_cmd_bank_dst[0]),
    .cmd_evict_valid_q  (slice_cmd_evict_valid[0]),
    .cmd_evict_line_q   (slice_cmd_evict_line[0]),
    .cmd_evict_bank_q   (slice_cmd_evict_bank[0]),
    .cmd_line_clear_q   (slice_cmd_line_clear[0]),
    .cmd_merge_valid_q  (slice_cmd_merge_valid[0]),
    .cmd_merge_line_q   (slice_cmd_merge_line[0]),
    .cmd_wb_push_q      (slice_cmd_wb_push[0]),
    .cmd_fill_valid_q   (slice_cmd_fill_valid[0]),
    .cmd_fill_line_q    (slice_cmd_fill_line[0]),
    .cmd_op_valid_q     (slice_cmd_op_valid[0]),
    .cmd_op_src_valid_q (slice_cmd_op_src_valid[0]),
    .cmd_op_line_q      (slice_cmd_op_line[0]),
    .cmd_op_bus_valid_q (slice_cmd_op_bus_valid[0]),
    .cmd_op_bus_q       (slice_cmd_op_bus[0]),
    .wb_valid           (wb_valid_w0),
    .wb_data            (wb_data_w0[0*SLICE_BITS +: SLICE_BITS]),
    .wb_mask            (wb_mask_w0[0*SLICE_LANES +: SLICE_LANES]),
    .wb_valid_q         (slice_wb_valid[0]),
    .wb_data_q          (slice_wb_data[0]),
    .wb_mask_q          (slice_wb_mask[0])
  );

  rf_station u_station1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .cmd_bank_rd        (cmd_bank_rd),
    .cmd_bank_wr        (cmd_bank_wr),
    .cmd_bank_row       (cmd_bank_row),
    .cmd_bank_dst       (cmd_bank_dst),
    .cmd_evict_valid    (cmd_evict_valid),
    .cmd_evict_line     (cmd_evict_line),
    .cmd_evict_bank     (cmd_evict_bank),
    .cmd_line_clear     (cmd_line_clear),
    .cmd_merge_valid    (cmd_merge_valid),
    .cmd_merge_line     (cmd_merge_line),
    .cmd_wb_push        (cmd_wb_push),
    .cmd_fill_valid     (cmd_fill_valid),
    .cmd_fill_line      (cmd_fill_line),
    .cmd_op_valid       (cmd_op_valid),
    .cmd_op_src_valid   (cmd_op_src_valid),
    .cmd_op_line        (cmd_op_line),
    .cmd_op_bus_valid   (cmd_op_bus_valid),
    .cmd_op_bus         (cmd_op_bus),
    .cmd_bank_rd_q      (slice_cmd_bank_rd[1]),
    .cmd_bank_wr_q      (slice_cmd_bank_wr[1]),
    .cmd_bank_row_q     (slice_cmd_bank_row[1]),
    .cmd_bank_dst_q     (slice_cmd_bank_dst[1]),
    .cmd_evict_valid_q  (slice_cmd_evict_valid[1]),
    .cmd_evict_line_q   (slice_cmd_evict_line[1]),
    .cmd_evict_bank_q   (slice_cmd_evict_bank[1]),
    .cmd_line_clear_q   (slice_cmd_line_clear[1]),
    .cmd_merge_valid_q  (slice_cmd_merge_valid[1]),
    .cmd_merge_line_q   (slice_cmd_merge_line[1]),
    .cmd_wb_push_q      (slice_cmd_wb_push[1]),
    .cmd_fill_valid_q   (slice_cmd_fill_valid[1]),
    .cmd_fill_line_q    (slice_cmd_fill_line[1]),
    .cmd_op_valid_q     (slice_cmd_op_valid[1]),
    .cmd_op_src_valid_q (slice_cmd_op_src_valid[1]),
    .cmd_op_line_q      (slice_cmd_op_line[1]),
    .cmd_op_bus_valid_q (slice_cmd_op_bus_valid[1]),
    .cmd_op_bus_q       (slice_cmd_op_bus[1]),
    .wb_valid           (wb_valid_w0),
    .wb_data            (wb_data_w0[1*SLICE_BITS +: SLICE_BITS]),
    .wb_mask            (wb_mask_w0[1*SLICE_LANES +: SLICE_LANES]),
    .wb_valid_q         (slice_wb_valid[1]),
    .wb_data_q          (slice_wb_data[1]),
    .wb_mask_q          (slice_wb_mask[1])
  );

  rf_station u_station2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .cmd_bank_rd        (cmd_bank_rd),
    .cmd_bank_wr        (cmd_bank_wr),
    .cmd_bank_row       (cmd_bank_row),
    .cmd_bank_dst       (cmd_bank_dst),
    .cmd_evict_valid    (cmd_evict_valid),
    .cmd_evict_line     (cmd_evict_line),
    .cmd_evict_bank     (cmd_evict_bank),
    .cmd_line_clear     (cmd_line_clear),
    .cmd_merge_valid    (cmd_merge_valid),
    .cmd_merge_line     (cmd_merge_line),
    .cmd_wb_push        (cmd_wb_push),
    .cmd_fill_valid     (cmd_fill_valid),
    .cmd_fill_line      (cmd_fill_line),
    .cmd_op_valid       (cmd_op_valid),
    .cmd_op_src_valid   (cmd_op_src_valid),
    .cmd_op_line        (cmd_op_line),
    .cmd_op_bus_valid   (cmd_op_bus_valid),
    .cmd_op_bus         (cmd_op_bus),
    .cmd_bank_rd_q      (slice_cmd_bank_rd[2]),
    .cmd_bank_wr_q      (slice_cmd_bank_wr[2]),
    .cmd_bank_row_q     (slice_cmd_bank_row[2]),
    .cmd_bank_dst_q     (slice_cmd_bank_dst[2]),
    .cmd_evict_valid_q  (slice_cmd_evict_valid[2]),
    .cmd_evict_line_q   (slice_cmd_evict_line[2]),
    .cmd_evict_bank_q   (slice_cmd_evict_bank[2]),
    .cmd_line_clear_q   (slice_cmd_line_clear[2]),
    .cmd_merge_valid_q  (slice_cmd_merge_valid[2]),
    .cmd_merge_line_q   (slice_cmd_merge_line[2]),
    .cmd_wb_push_q      (slice_cmd_wb_push[2]),
    .cmd_fill_valid_q   (slice_cmd_fill_valid[2]),
    .cmd_fill_line_q    (slice_cmd_fill_line[2]),
    .cmd_op_valid_q     (slice_cmd_op_valid[2]),
    .cmd_op_src_valid_q (slice_cmd_op_src_valid[2]),
    .cmd_op_line_q      (slice_cmd_op_line[2]),
    .cmd_op_bus_valid_q (slice_cmd_op_bus_valid[2]),
    .cmd_op_bus_q       (slice_cmd_op_bus[2]),
    .wb_valid           (wb_valid_w0),
    .wb_data            (wb_data_w0[2*SLICE_BITS +: SLICE_BITS]),
    .wb_mask            (wb_mask_w0[2*SLICE_LANES +: SLICE_LANES]),
    .wb_valid_q         (slice_wb_valid[2]),
    .wb_data_q          (slice_wb_data[2]),
    .wb_mask_q          (slice_wb_mask[2])
  );

  rf_station u_station3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .cmd_bank_rd        (cmd_bank_rd),
    .cmd_bank_wr        (cmd_bank_wr),
    .cmd_bank_row       (cmd_bank_row),
    .cmd_bank_dst       (cmd_bank_dst),
    .cmd_evict_valid    (cmd_evict_valid),
    .cmd_evict_line     (cmd_evict_line),
    .cmd_evict_bank     (cmd_evict_bank),
    .cmd_line_clear     (cmd_line_clear),
    .cmd_merge_valid    (cmd_merge_valid),
    .cmd_merge_line     (cmd_merge_line),
    .cmd_wb_push        (cmd_wb_push),
    .cmd_fill_valid     (cmd_fill_valid),
    .cmd_fill_line      (cmd_fill_line),
    .cmd_op_valid       (cmd_op_valid),
    .cmd_op_src_valid   (cmd_op_src_valid),
    .cmd_op_line        (cmd_op_line),
    .cmd_op_bus_valid   (cmd_op_bus_valid),
    .cmd_op_bus         (cmd_op_bus),
    .cmd_bank_rd_q      (slice_cmd_bank_rd[3]),
    .cmd_bank_wr_q      (slice_cmd_bank_wr[3]),
    .cmd_bank_row_q     (slice_cmd_bank_row[3]),
    .cmd_bank_dst_q     (slice_cmd_bank_dst[3]),
    .cmd_evict_valid_q  (slice_cmd_evict_valid[3]),
    .cmd_evict_line_q   (slice_cmd_evict_line[3]),
    .cmd_evict_bank_q   (slice_cmd_evict_bank[3]),
    .cmd_line_clear_q   (slice_cmd_line_clear[3]),
    .cmd_merge_valid_q  (slice_cmd_merge_valid[3]),
    .cmd_merge_line_q   (slice_cmd_merge_line[3]),
    .cmd_wb_push_q      (slice_cmd_wb_push[3]),
    .cmd_fill_valid_q   (slice_cmd_fill_valid[3]),
    .cmd_fill_line_q    (slice_cmd_fill_line[3]),
    .cmd_op_valid_q     (slice_cmd_op_valid[3]),
    .cmd_op_src_valid_q (slice_cmd_op_src_valid[3]),
    .cmd_op_line_q      (slice_cmd_op_line[3]),
    .cmd_op_bus_valid_q (slice_cmd_op_bus_valid[3]),
    .cmd_op_bus_q       (slice_cmd_op_bus[3]),
    .wb_valid           (wb_valid_w0),
    .wb_data            (wb_data_w0[3*SLICE_BITS +: SLICE_BITS]),
    .wb_mask            (wb_mask_w0[3*SLICE_LANES +: SLICE_LANES]),
    .wb_valid_q         (slice_wb_valid[3]),
    .wb_data_q          (slice_wb_data[3]),
    .wb_mask_q          (slice_wb_mask[3])
  );

  // LANE SLICES
  rf_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .cmd_bank_rd      (slice_cmd_bank_rd[0]),
    .cmd_bank_wr      (slice_cmd_bank_wr[0]),
    .cmd_bank_row     (slice_cmd_bank_row[0]),
    .cmd_bank_dst     (slice_cmd_bank_dst[0]),
    .cmd_evict_valid  (slice_cmd_evict_valid[0]),
    .cmd_evict_line   (slice_cmd_evict_line[0]),
    .cmd_evict_bank   (slice_cmd_evict_bank[0]),
    .cmd_line_clear   (slice_cmd_line_clear[0]),
    .cmd_merge_valid  (slice_cmd_merge_valid[0]),
    .cmd_merge_line   (slice_cmd_merge_line[0]),
    .cmd_wb_push      (slice_cmd_wb_push[0]),
    .cmd_fill_valid   (slice_cmd_fill_valid[0]),
    .cmd_fill_line    (slice_cmd_fill_line[0]),
    .cmd_op_valid     (slice_cmd_op_valid[0]),
    .cmd_op_src_valid (slice_cmd_op_src_valid[0]),
    .cmd_op_line      (slice_cmd_op_line[0]),
    .cmd_op_bus_valid (slice_cmd_op_bus_valid[0]),
    .cmd_op_bus       (slice_cmd_op_bus[0]),
    .wb_valid         (slice_wb_valid[0]),
    .wb_data          (slice_wb_data[0]),
    .wb_mask          (slice_wb_mask[0]),
    .op_src0          (slice_src0[0]),
    .op_src1          (slice_src1[0]),
    .op_src2          (slice_src2[0])
  );

  rf_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .cmd_bank_rd      (slice_cmd_bank_rd[1]),
    .cmd_bank_wr      (slice_cmd_bank_wr[1]),
    .cmd_bank_row     (slice_cmd_bank_row[1]),
    .cmd_bank_dst     (slice_cmd_bank_dst[1]),
    .cmd_evict_valid  (slice_cmd_evict_valid[1]),
    .cmd_evict_line   (slice_cmd_evict_line[1]),
    .cmd_evict_bank   (slice_cmd_evict_bank[1]),
    .cmd_line_clear   (slice_cmd_line_clear[1]),
    .cmd_merge_valid  (slice_cmd_merge_valid[1]),
    .cmd_merge_line   (slice_cmd_merge_line[1]),
    .cmd_wb_push      (slice_cmd_wb_push[1]),
    .cmd_fill_valid   (slice_cmd_fill_valid[1]),
    .cmd_fill_line    (slice_cmd_fill_line[1]),
    .cmd_op_valid     (slice_cmd_op_valid[1]),
    .cmd_op_src_valid (slice_cmd_op_src_valid[1]),
    .cmd_op_line      (slice_cmd_op_line[1]),
    .cmd_op_bus_valid (slice_cmd_op_bus_valid[1]),
    .cmd_op_bus       (slice_cmd_op_bus[1]),
    .wb_valid         (slice_wb_valid[1]),
    .wb_data          (slice_wb_data[1]),
    .wb_mask          (slice_wb_mask[1]),
    .op_src0          (slice_src0[1]),
    .op_src1          (slice_src1[1]),
    .op_src2          (slice_src2[1])
  );

  rf_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .cmd_bank_rd      (slice_cmd_bank_rd[2]),
    .cmd_bank_wr      (slice_cmd_bank_wr[2]),
    .cmd_bank_row     (slice_cmd_bank_row[2]),
    .cmd_bank_dst     (slice_cmd_bank_dst[2]),
    .cmd_evict_valid  (slice_cmd_evict_valid[2]),
    .cmd_evict_line   (slice_cmd_evict_line[2]),
    .cmd_evict_bank   (slice_cmd_evict_bank[2]),
    .cmd_line_clear   (slice_cmd_line_clear[2]),
    .cmd_merge_valid  (slice_cmd_merge_valid[2]),
    .cmd_merge_line   (slice_cmd_merge_line[2]),
    .cmd_wb_push      (slice_cmd_wb_push[2]),
    .cmd_fill_valid   (slice_cmd_fill_valid[2]),
    .cmd_fill_line    (slice_cmd_fill_line[2]),
    .cmd_op_valid     (slice_cmd_op_valid[2]),
    .cmd_op_src_valid (slice_cmd_op_src_valid[2]),
    .cmd_op_line      (slice_cmd_op_line[2]),
    .cmd_op_bus_valid (slice_cmd_op_bus_valid[2]),
    .cmd_op_bus       (slice_cmd_op_bus[2]),
    .wb_valid         (slice_wb_valid[2]),
    .wb_data          (slice_wb_data[2]),
    .wb_mask          (slice_wb_mask[2]),
    .op_src0          (slice_src0[2]),
    .op_src1          (slice_src1[2]),
    .op_src2          (slice_src2[2])
  );

  rf_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .cmd_bank_rd      (slice_cmd_bank_rd[3]),
    .cmd_bank_wr      (slice_cmd_bank_wr[3]),
    .cmd_bank_row     (slice_cmd_bank_row[3]),
    .cmd_bank_dst     (slice_cmd_bank_dst[3]),
    .cmd_evict_valid  (slice_cmd_evict_valid[3]),
    .cmd_evict_line   (slice_cmd_evict_line[3]),
    .cmd_evict_bank   (slice_cmd_evict_bank[3]),
    .cmd_line_clear   (slice_cmd_line_clear[3]),
    .cmd_merge_valid  (slice_cmd_merge_valid[3]),
    .cmd_merge_line   (slice_cmd_merge_line[3]),
    .cmd_wb_push      (slice_cmd_wb_push[3]),
    .cmd_fill_valid   (slice_cmd_fill_valid[3]),
    .cmd_fill_line    (slice_cmd_fill_line[3]),
    .cmd_op_valid     (slice_cmd_op_valid[3]),
    .cmd_op_src_valid (slice_cmd_op_src_valid[3]),
    .cmd_op_line      (slice_cmd_op_line[3]),
    .cmd_op_bus_valid (slice_cmd_op_bus_valid[3]),
    .cmd_op_bus       (slice_cmd_op_bus[3]),
    .wb_valid         (slice_wb_valid[3]),
    .wb_data          (slice_wb_data[3]),
    .wb_mask          (slice_wb_mask[3]),
    .op_src0          (slice_src0[3]),
    .op_src1          (slice_src1[3]),
    .op_src2          (slice_src2[3])
  );

  assign op_src0 = slice_src0;
  assign op_src1 = slice_src1;
  assign op_src2 = slice_src2;

  // CONTROL PORT
  rf_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_reset_n (cfg_reset_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .request     (cfg_request),
    .held_write  (cfg_held_write),
    .held_addr   (cfg_held_addr),
    .held_wdata  (cfg_held_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  rf_cfg_bridge u_cfg_bridge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .request    (cfg_request),
    .held_write (cfg_held_write),
    .held_addr  (cfg_held_addr),
    .held_wdata (cfg_held_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .csr_valid  (csr_valid),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched at scan insertion and are open in RTL.
  assign scan_out[22:20] = '0;

endmodule
