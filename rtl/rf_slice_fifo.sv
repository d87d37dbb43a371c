// Writeback input register and result FIFO of one slice.
module rf_slice_fifo
  import rf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   wb_valid,
  input  logic [SLICE_BITS-1:0]  wb_data,
  input  logic [SLICE_LANES-1:0] wb_mask,
  input  logic                   push,
  input  logic                   pop,
  output logic [SLICE_BITS-1:0]  head_data,
  output logic [SLICE_LANES-1:0] head_mask
);

  localparam int ENTRY_W = SLICE_LANES + SLICE_BITS;

  logic                              input_clk;
  logic [ENTRY_W-1:0]                input_q;    // {mask, data}
  logic [WB_DEPTH-1:0]               write_ptr;  // one-hot
  logic [WB_DEPTH-1:0]               read_ptr;   // one-hot
  logic [WB_DEPTH-1:0][ENTRY_W-1:0]  entry;
  logic [ENTRY_W-1:0]                head;

  // INPUT REGISTER
  rf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) input_q <= {wb_mask, wb_data};

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= WB_DEPTH'(1);
      read_ptr <= WB_DEPTH'(1);
    end else begin
      if (push)
        write_ptr <= {write_ptr[WB_DEPTH-2:0], write_ptr[WB_DEPTH-1]};
      if (pop)
        read_ptr <= {read_ptr[WB_DEPTH-2:0], read_ptr[WB_DEPTH-1]};
    end
  end

  // ENTRIES
  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    rf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_ptr[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) entry_q <= input_q;

    assign entry[e] = entry_q;
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int e = 0; e < WB_DEPTH; e++)
      head = head | ({ENTRY_W{read_ptr[e]}} & entry[e]);
  end

  assign head_mask = head[ENTRY_W-1 -: SLICE_LANES];
  assign head_data = head[SLICE_BITS-1:0];

endmodule
