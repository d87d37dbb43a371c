module rf_cfg_host (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic cfg_req,
  output logic cfg_write,
  output logic [3:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam int RESET_GRACE = 3;                // cfg_clk edges for the reset synchronizer

  int late_ps;                                   // fields settle this long before req is first sampled
  int ack_limit;                                 // cfg_clk cycles allowed for each handshake phase
  bit busy;
  int reset_low;
  longint transfers;
  int errors;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    late_ps = 0;
    ack_limit = 40;
    busy = 0;
    reset_low = 0;
    transfers = 0;
    errors = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL %0t control port: %s", $realtime, text);
    end
  endfunction

  // HANDSHAKE MONITOR
  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reset_low++;
      if (reset_low > RESET_GRACE && cfg_ack) begin
        fail("cfg_ack high while cfg_rst_n is low");
      end
    end else begin
      reset_low = 0;
      if (!busy && cfg_ack) begin
        fail("cfg_ack high with no transfer in progress");
      end
    end
  end

  // Garbage on the fields until they settle, so that a block that samples them early reads it.
  task automatic drive_late(bit write, logic [3:0] addr, logic [31:0] wdata);
    int remaining_ps;

    remaining_ps = 5000 - late_ps;
    while (remaining_ps > 0) begin
      cfg_write = 1'($urandom);
      cfg_addr = 4'($urandom);
      cfg_wdata = $urandom;
      #((remaining_ps > 700 ? 700 : remaining_ps) * 1ps);
      remaining_ps -= 700;
    end
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
  endtask

  // TRANSFER
  // Starts at the next falling edge of cfg_clk. Returns done = 0 when a control reset abandons it.
  task automatic transfer(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
    int cycles;

    done = 0;
    rdata = '0;
    @(negedge cfg_clk);
    busy = 1;
    cfg_req = 1'b1;
    if (late_ps > 0) begin
      drive_late(write, addr, wdata);
    end else begin
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = wdata;
    end

    // request phase
    cycles = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        busy = 0;
        return;
      end
      if (cfg_ack) begin
        break;
      end
      cycles++;
      if (cycles > ack_limit) begin
        fail($sformatf("no cfg_ack within %0d cycles for %s of address %0h", ack_limit, write ? "write" : "read",
                       addr));
        cfg_req = 1'b0;
        busy = 0;
        return;
      end
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 4'($urandom);
    cfg_wdata = $urandom;

    // release phase
    cycles = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        busy = 0;
        done = 1;
        return;
      end
      if (!cfg_ack) begin
        break;
      end
      if (!write && cfg_rdata !== rdata) begin
        fail($sformatf("cfg_rdata of address %0h changed while cfg_ack was high", addr));
      end
      cycles++;
      if (cycles > ack_limit) begin
        fail($sformatf("cfg_ack stayed high %0d cycles after cfg_req fell", ack_limit));
        busy = 0;
        return;
      end
    end
    busy = 0;
    done = 1;
    transfers++;
  endtask

endmodule
