// Control port handshake on cfg_clk.
module rf_cfg_port
  import rf_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_reset_n,   // synchronized

  // HOST SIDE
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CSR_ADDR_W-1:0] cfg_addr,
  input  logic [CSR_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CSR_DATA_W-1:0] cfg_rdata,

  // CORE SIDE
  output logic                  request,
  output logic                  held_write,
  output logic [CSR_ADDR_W-1:0] held_addr,
  output logic [CSR_DATA_W-1:0] held_wdata,
  input  logic                  core_ack,
  input  logic [CSR_DATA_W-1:0] core_rdata
);

  logic req_q;
  logic ack_sync;
  logic draining;   // read data taken, waiting for the core to drop its acknowledge
  logic ack_q;
  logic idle;

  assign idle = !request && !draining && !ack_q;

  // INPUT REGISTERS
  // The fields load only while idle, so they stay fixed from the edge that
  // raises the request until the transfer ends.
  always_ff @(posedge cfg_clk) begin
    req_q <= cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    if (idle) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // ACKNOWLEDGE FROM THE CORE
  rf_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // HANDSHAKE
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
      draining <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (idle && req_q && !ack_sync)
        request <= 1'b1;
      else if (request && ack_sync)
        request <= 1'b0;

      if (request && ack_sync)
        draining <= 1'b1;
      else if (!ack_sync)
        draining <= 1'b0;

      if (draining && !ack_sync)
        ack_q <= 1'b1;
      else if (!req_q)
        ack_q <= 1'b0;
    end
  end

  // READ DATA
  // Qualified by the synchronized acknowledge. The core holds its read data from
  // its acknowledge until the next request.
  always_ff @(posedge cfg_clk) begin
    if (request && ack_sync)
      cfg_rdata <= core_rdata;
  end

  // ACKNOWLEDGE TO THE HOST
  // Gated with the synchronized reset, so that the acknowledge falls one cycle
  // before the handshake registers clear.
  assign cfg_ack = ack_q && cfg_reset_n;

endmodule
