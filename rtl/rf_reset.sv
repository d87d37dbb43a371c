// Reset synchronizers for both clocks and the core reset distribution.
module rf_reset
  import rf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  output logic [NUM_SLICES-1:0] slice_rst_n,
  output logic                  sched_rst_n,
  output logic                  top_rst_n,
  output logic                  cfg_reset_n
);

  logic core_reset_n;

  // SYNCHRONIZERS
  rf_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  rf_sync u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  // DISTRIBUTION REGISTERS
  // Kept apart, because synthesis merges identical registers and each partition
  // needs its own driver.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[k] <= core_reset_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sched_rst_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n <= core_reset_n;
  end

endmodule
