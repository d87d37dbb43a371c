// One register bank of a slice with its write staging entry.
module rf_slice_bank
  import rf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         read,
  input  logic                         write,
  input  logic [ROW_W-1:0]             row,
  input  logic [BUS_W-1:0]             target,
  input  logic                         evict_load,
  input  logic [SLICE_BITS-1:0]        evict_data,
  input  logic [SLICE_LANES-1:0]       evict_lanes,
  output logic [SLICE_BITS-1:0]        read_data,
  output logic [NUM_BUSES-1:0]         bus_load
);

  localparam logic [BUS_W-1:0] TARGET_STAGE = BUS_W'(NUM_BUSES);

  logic                   access;
  logic [SLICE_BITS-1:0]  rdata_low;
  logic [SLICE_BITS-1:0]  rdata_high;
  logic                   read_pending;
  logic [BUS_W-1:0]       target_q;
  logic                   high_q;           // row bit 6 of the pending read
  logic                   complete;
  logic [SLICE_BITS-1:0]  stage_data;
  logic [SLICE_LANES-1:0] stage_lanes;

  // SRAM PAIR
  assign access = read | write;

  rf_sram u_sram0 (
    .clk   (clk),
    .ce    (access & ~row[ROW_W-1]),
    .we    (write),
    .addr  (row[SRAM_ADDR_W-1:0]),
    .wdata (stage_data),
    .rdata (rdata_low)
  );

  rf_sram u_sram1 (
    .clk   (clk),
    .ce    (access & row[ROW_W-1]),
    .we    (write),
    .addr  (row[SRAM_ADDR_W-1:0]),
    .wdata (stage_data),
    .rdata (rdata_high)
  );

  // READ COMMAND PIPELINE
  // A write wins over a read in the same cycle, and no data is returned for that read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read & ~write;
  end

  always_ff @(posedge clk) begin
    target_q <= target;
    high_q <= row[ROW_W-1];
  end

  // READ DATA
  assign read_data = high_q ? rdata_high : rdata_low;

  for (genvar k = 0; k < NUM_BUSES; k++) begin : g_bus_load
    assign bus_load[k] = read_pending && target_q == BUS_W'(k);
  end

  assign complete = read_pending && target_q == TARGET_STAGE;

  // WRITE STAGING ENTRY
  // Clock a lane on an eviction, or on a completion only while it is invalid, to avoid a hold path on every bit.
  for (genvar j = 0; j < SLICE_LANES; j++) begin : g_stage_lane
    logic                 lane_clk;
    logic [LANE_BITS-1:0] lane_next;
    logic                 valid_next;
    logic [LANE_BITS-1:0] lane_q;
    logic                 valid_q;

    // An eviction wins over a completion that returns at the same edge
    assign lane_next = evict_load ? evict_data[j*LANE_BITS +: LANE_BITS] : read_data[j*LANE_BITS +: LANE_BITS];
    assign valid_next = evict_load ? evict_lanes[j] : 1'b1;

    rf_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (evict_load | (complete & ~stage_lanes[j])),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= lane_next;
      valid_q <= valid_next;
    end

    assign stage_data[j*LANE_BITS +: LANE_BITS] = lane_q;
    assign stage_lanes[j] = valid_q;
  end

endmodule
