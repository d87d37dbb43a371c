// Core side of the control port, driving the csr bus.
module rf_cfg_bridge
  import rf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTROL PORT
  input  logic                  request,
  input  logic                  held_write,
  input  logic [CSR_ADDR_W-1:0] held_addr,
  input  logic [CSR_DATA_W-1:0] held_wdata,
  output logic                  core_ack,
  output logic [CSR_DATA_W-1:0] core_rdata,

  // REGISTER BUS
  output logic                  csr_valid,
  output logic                  csr_write,
  output logic [CSR_ADDR_W-1:0] csr_addr,
  output logic [CSR_DATA_W-1:0] csr_wdata,
  input  logic [CSR_DATA_W-1:0] csr_rdata
);

  localparam int RESTART_WAIT_W = 5;

  logic                      req_sync;
  logic                      read_pending;   // csr_rdata is valid in this cycle
  logic [RESTART_WAIT_W-1:0] restart_wait;
  logic                      restart_ready;
  logic                      start;

  // REQUEST FROM THE CONTROL PORT
  rf_sync u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (req_sync)
  );

  // RESTART AFTER CORE RESET
  // Wait 31 cycles after a core reset before the next access. A reset drops the
  // acknowledge while the cfg side may still see it high for two cfg_clk cycles
  // and take the read data, so those data must not change in that time.
  assign restart_ready = &restart_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      restart_wait <= '0;
    else if (!restart_ready)
      restart_wait <= restart_wait + 1'b1;
  end

  // ACCESS SEQUENCE
  assign start = req_sync && !core_ack && !csr_valid && !read_pending && restart_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_valid <= 1'b0;
      read_pending <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      csr_valid <= start;
      read_pending <= csr_valid;

      if (read_pending)
        core_ack <= req_sync;
      else if (!req_sync)
        core_ack <= 1'b0;
    end
  end

  // FIELDS AND READ DATA
  // The fields are stable while the synchronized request is high, so start
  // qualifies their capture.
  always_ff @(posedge clk) begin
    if (start) begin
      csr_write <= held_write;
      csr_addr <= held_addr;
      csr_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      core_rdata <= csr_rdata;
  end

endmodule
