// Writeback input register at the west edge.
module rf_wb_stage
  import rf_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             wb_valid,
  input  logic [WARP_W-1:0]                wb_warp,
  input  logic [REG_W-1:0]                 wb_reg,
  input  logic [NUM_LANES-1:0]             wb_mask,
  input  logic [NUM_LANES*LANE_BITS-1:0]   wb_data,
  output logic                             wb_valid_q,
  output logic [WARP_W-1:0]                wb_warp_q,
  output logic [REG_W-1:0]                 wb_reg_q,
  output logic [NUM_LANES-1:0]             wb_mask_q,
  output logic [NUM_LANES*LANE_BITS-1:0]   wb_data_q
);

  // RESULT TAG
  always_ff @(posedge clk) begin
    wb_valid_q <= wb_valid;
    wb_warp_q <= wb_warp;
    wb_reg_q <= wb_reg;
  end

  // DATA AND MASK PER SLICE
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    logic                   gated_clk;
    logic [SLICE_LANES-1:0] mask_q;
    logic [SLICE_BITS-1:0]  data_q;

    rf_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      mask_q <= wb_mask[k*SLICE_LANES +: SLICE_LANES];
      data_q <= wb_data[k*SLICE_BITS +: SLICE_BITS];
    end

    assign wb_mask_q[k*SLICE_LANES +: SLICE_LANES] = mask_q;
    assign wb_data_q[k*SLICE_BITS +: SLICE_BITS] = data_q;
  end

endmodule
