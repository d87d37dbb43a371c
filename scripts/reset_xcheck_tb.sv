// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps
module reset_xcheck_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  always #0.5555 clk = ~clk;
  always #5.003 cfg_clk = ~cfg_clk;

  // STIMULUS
  logic rst_n;
  logic cfg_rst_n;
  logic instr_valid;
  logic [63:0] instr_data;
  logic wb_valid;
  logic [3:0] wb_warp;
  logic [4:0] wb_reg;
  logic [31:0] wb_mask;
  logic [1023:0] wb_data;
  logic cfg_req;
  logic cfg_write;
  logic [3:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic scan_en;
  logic [22:0] scan_in;

  wire instr_ready;
  wire op_valid;
  wire [63:0] op_tag;
  wire [1023:0] op_src0;
  wire [1023:0] op_src1;
  wire [1023:0] op_src2;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [22:0] scan_out;

  sopris_rf dut (.*);

  // CHECK
  integer errors = 0;
  integer checked = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if ($isunknown(instr_ready) || $isunknown(op_valid)) begin
        errors = errors + 1;
        if (errors < 5)
          $display("X on core control output at %0t: instr_ready=%b op_valid=%b", $time, instr_ready, op_valid);
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (checking && $isunknown(cfg_ack)) begin
      errors = errors + 1;
      if (errors < 5)
        $display("X on cfg_ack at %0t", $time);
    end
  end

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    instr_valid = 1'b0;
    instr_data = '0;
    wb_valid = 1'b0;
    wb_warp = '0;
    wb_reg = '0;
    wb_mask = '0;
    wb_data = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Minimum reset lengths: 8 core cycles and 4 control cycles.
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // Reset reaches every partition through two synchronizer and one distribution stage.
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // One read of the ID register and one instruction after the quiet period.
    @(posedge cfg_clk);
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge cfg_clk);
    cfg_req = 1'b0;
    repeat (100) @(posedge clk);
    instr_valid = 1'b1;
    instr_data = 64'h1;
    wait (instr_ready === 1'b1);
    @(posedge clk);
    instr_valid = 1'b0;
    repeat (40) @(posedge clk);

    if (checked < 100)
      $display("XCHECK FAIL: only %0d cycles checked", checked);
    else if (errors != 0)
      $display("XCHECK FAIL: %0d unknown control outputs after reset", errors);
    else
      $display("XCHECK PASS: %0d cycles after reset without an unknown control output", checked);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
