// Operand cache lines of one slice with their lane-valid bits.
module rf_slice_lines
  import rf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  merge_valid,
  input  logic [LINE_W-1:0]                     merge_line,
  input  logic [SLICE_BITS-1:0]                 merge_data,
  input  logic [SLICE_LANES-1:0]                merge_mask,
  input  logic [NUM_LINES-1:0]                  line_clear,
  input  logic [NUM_BUSES-1:0]                  fill_valid,
  input  logic [NUM_BUSES*LINE_W-1:0]           fill_line,
  input  logic [NUM_BUSES-1:0][SLICE_BITS-1:0]  bus_data,
  input  logic [LINE_W-1:0]                     evict_line,
  output logic [SLICE_BITS-1:0]                 evict_data,
  output logic [SLICE_LANES-1:0]                evict_lanes,
  output logic [NUM_LINES-1:0][SLICE_BITS-1:0]  line_data,
  output logic [NUM_LINES-1:0][SLICE_LANES-1:0] line_valid
);

  logic [NUM_LINES-1:0][SLICE_LANES-1:0] held_valid;
  logic [NUM_LINES-1:0]                  evict_hit;

  // LINES
  for (genvar i = 0; i < NUM_LINES; i++) begin : g_line
    logic                   merge_hit;
    logic [NUM_BUSES-1:0]   fill_hit;
    logic [NUM_BUSES-1:0]   fill_select;
    logic                   fill;
    logic [SLICE_LANES-1:0] base_valid;
    logic [SLICE_LANES-1:0] merge_lanes;
    logic [SLICE_LANES-1:0] fill_lanes;
    logic [SLICE_BITS-1:0]  data_q;
    logic [SLICE_LANES-1:0] valid_q;

    // Command decode
    assign merge_hit = merge_valid && merge_line == LINE_W'(i);

    for (genvar k = 0; k < NUM_BUSES; k++) begin : g_fill_hit
      assign fill_hit[k] = fill_valid[k] && fill_line[k*LINE_W +: LINE_W] == LINE_W'(i);
    end

    assign fill = |fill_hit;

    // Lowest bus wins if two fills name this line
    assign fill_select[0] = fill_hit[0];
    assign fill_select[1] = fill_hit[1] & ~fill_hit[0];
    assign fill_select[2] = fill_hit[2] & ~fill_hit[1] & ~fill_hit[0];

    // Lane selects
    // A clear at the same edge counts before the merge and the fill, so a fill after a clear writes every unmerged lane.
    assign base_valid = line_clear[i] ? '0 : valid_q;
    assign merge_lanes = merge_hit ? merge_mask : '0;
    assign fill_lanes = fill ? ~base_valid & ~merge_lanes : '0;

    // Lane data
    for (genvar j = 0; j < SLICE_LANES; j++) begin : g_lane
      logic [LANE_BITS-1:0] lane_next;
      logic                 lane_clk;
      logic [LANE_BITS-1:0] lane_q;

      assign lane_next = ({LANE_BITS{merge_lanes[j]}} & merge_data[j*LANE_BITS +: LANE_BITS])
                       | ({LANE_BITS{fill_lanes[j] & fill_select[0]}} & bus_data[0][j*LANE_BITS +: LANE_BITS])
                       | ({LANE_BITS{fill_lanes[j] & fill_select[1]}} & bus_data[1][j*LANE_BITS +: LANE_BITS])
                       | ({LANE_BITS{fill_lanes[j] & fill_select[2]}} & bus_data[2][j*LANE_BITS +: LANE_BITS]);

      rf_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (merge_lanes[j] | fill_lanes[j]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) lane_q <= lane_next;

      assign data_q[j*LANE_BITS +: LANE_BITS] = lane_q;
    end

    // Lane-valid bits
    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= '0;
      else
        valid_q <= fill ? '1 : base_valid | merge_lanes;
    end

    // Give the operand select the valid bits after a clear at its own edge, to keep the lanes of a victim out of the output registers.
    assign line_data[i] = data_q;
    assign line_valid[i] = base_valid;
    assign held_valid[i] = valid_q;
  end

  // EVICTION BUS
  // An eviction copies the line as it was before the edge, ahead of a clear, merge or fill at that edge.
  for (genvar i = 0; i < NUM_LINES; i++) begin : g_evict_hit
    assign evict_hit[i] = evict_line == LINE_W'(i);
  end

  always_comb begin
    evict_data = '0;
    evict_lanes = '0;
    for (int i = 0; i < NUM_LINES; i++) begin
      evict_data = evict_data | ({SLICE_BITS{evict_hit[i]}} & line_data[i]);
      evict_lanes = evict_lanes | ({SLICE_LANES{evict_hit[i]}} & held_valid[i]);
    end
  end

endmodule
