// Read buses and operand output registers of one slice.
module rf_slice_operand
  import rf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic [NUM_BANKS-1:0][SLICE_BITS-1:0]  bank_data,
  input  logic [NUM_BANKS-1:0][NUM_BUSES-1:0]   bank_bus_load,
  output logic [NUM_BUSES-1:0][SLICE_BITS-1:0]  bus_data,
  input  logic [NUM_LINES-1:0][SLICE_BITS-1:0]  line_data,
  input  logic [NUM_LINES-1:0][SLICE_LANES-1:0] line_valid,
  input  logic                                  op_valid,
  input  logic [NUM_SOURCES-1:0]                op_src_valid,
  input  logic [NUM_SOURCES*LINE_W-1:0]         op_line,
  input  logic [NUM_SOURCES-1:0]                op_bus_valid,
  input  logic [NUM_SOURCES*BUS_W-1:0]          op_bus,
  output logic [NUM_SOURCES-1:0][SLICE_BITS-1:0] op_src
);

  // READ BUSES
  for (genvar k = 0; k < NUM_BUSES; k++) begin : g_bus
    logic [NUM_BANKS-1:0]                 bank_load;
    logic [NUM_BANKS-1:0][SLICE_BITS-1:0] bank_term;
    logic [SLICE_BITS-1:0]                bus_next;
    logic                                 bus_clk;
    logic [SLICE_BITS-1:0]                bus_q;

    // At most one bank drives a bus, so an AND-OR replaces the mux
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_term
      assign bank_load[b] = bank_bus_load[b][k];
      assign bank_term[b] = {SLICE_BITS{bank_load[b]}} & bank_data[b];
    end

    always_comb begin
      bus_next = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        bus_next = bus_next | bank_term[b];
    end

    rf_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (|bank_load),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) bus_q <= bus_next;

    assign bus_data[k] = bus_q;
  end

  // OPERAND SELECT
  for (genvar n = 0; n < NUM_SOURCES; n++) begin : g_source
    logic [NUM_LINES-1:0]   line_hit;
    logic [NUM_BUSES-1:0]   bus_hit;
    logic [SLICE_LANES-1:0] source_valid;
    logic [SLICE_LANES-1:0] bus_lanes;
    logic [SLICE_BITS-1:0]  source_next;
    logic                   source_clk;
    logic [SLICE_BITS-1:0]  source_q;

    // One-hot selects, since the kit has no multiplexer cell
    for (genvar i = 0; i < NUM_LINES; i++) begin : g_line_hit
      assign line_hit[i] = op_line[n*LINE_W +: LINE_W] == LINE_W'(i);
    end

    for (genvar k = 0; k < NUM_BUSES; k++) begin : g_bus_hit
      assign bus_hit[k] = op_bus[n*BUS_W +: BUS_W] == BUS_W'(k);
    end

    always_comb begin
      source_valid = '0;
      for (int i = 0; i < NUM_LINES; i++)
        source_valid = source_valid | ({SLICE_LANES{line_hit[i]}} & line_valid[i]);
    end

    // Bus lanes only where the line lane is invalid
    assign bus_lanes = op_bus_valid[n] ? ~source_valid : '0;

    for (genvar j = 0; j < SLICE_LANES; j++) begin : g_lane
      logic [NUM_LINES-1:0]                line_select;
      logic [NUM_BUSES-1:0]                bus_select;
      logic [NUM_LINES-1:0][LANE_BITS-1:0] line_lane;
      logic [NUM_BUSES-1:0][LANE_BITS-1:0] bus_lane;
      logic [LANE_BITS-1:0]                lane_next;

      assign line_select = bus_lanes[j] ? '0 : line_hit;
      assign bus_select = bus_lanes[j] ? bus_hit : '0;

      for (genvar i = 0; i < NUM_LINES; i++) begin : g_line_lane
        assign line_lane[i] = line_data[i][j*LANE_BITS +: LANE_BITS];
      end

      for (genvar k = 0; k < NUM_BUSES; k++) begin : g_bus_lane
        assign bus_lane[k] = bus_data[k][j*LANE_BITS +: LANE_BITS];
      end

      always_comb begin
        lane_next = '0;
        for (int i = 0; i < NUM_LINES; i++)
          lane_next = lane_next | ({LANE_BITS{line_select[i]}} & line_lane[i]);
        for (int k = 0; k < NUM_BUSES; k++)
          lane_next = lane_next | ({LANE_BITS{bus_select[k]}} & bus_lane[k]);
      end

      assign source_next[j*LANE_BITS +: LANE_BITS] = lane_next;
    end

    // Output register
    rf_clock_gate u_source_gate (
      .clk         (clk),
      .enable      (op_valid & op_src_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    always_ff @(posedge source_clk) source_q <= source_next;

    assign op_src[n] = source_q;
  end

endmodule
