// Control and status registers and event counters of the core.
module rf_sched_csr
  import rf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // REGISTER BUS
  input  logic                        csr_valid,
  input  logic                        csr_write,
  input  logic [CSR_ADDR_W-1:0]       csr_addr,
  input  logic [CSR_DATA_W-1:0]       csr_wdata,
  output logic [CSR_DATA_W-1:0]       csr_rdata,

  // EVENTS
  input  logic                        event_delivered,
  input  logic [1:0]                  event_hits,
  input  logic [NUM_BANKS-1:0]        event_bank_reads,
  input  logic [NUM_BANKS-1:0]        event_bank_writes,
  input  logic                        event_result,
  input  logic                        event_drop_inactive,
  input  logic                        event_drop_unexpected,
  input  logic                        event_stall,

  output logic [15:0]                 wait_bound
);

  localparam logic [CSR_ADDR_W-1:0] ADDR_ID = 4'h0;
  localparam logic [CSR_ADDR_W-1:0] ADDR_STATUS = 4'h1;
  localparam logic [CSR_ADDR_W-1:0] ADDR_WAIT_BOUND = 4'h2;
  localparam logic [CSR_ADDR_W-1:0] ADDR_SCRATCH = 4'h3;
  localparam logic [CSR_ADDR_W-1:0] ADDR_FIRST_COUNTER = 4'h4;
  localparam int NUM_COUNTERS = 8;
  localparam int STEP_W = 3;

  localparam logic [CSR_DATA_W-1:0] ID_VALUE = {24'h535201, 8'(ACTIVE_WARPS)};

  // Counter order follows the address map from CYCLES
  localparam int C_CYCLES = 0;
  localparam int C_DELIVERED = 1;
  localparam int C_HITS = 2;
  localparam int C_BANK_READS = 3;
  localparam int C_BANK_WRITES = 4;
  localparam int C_RESULTS = 5;
  localparam int C_DROPPED = 6;
  localparam int C_STALLS = 7;

  logic [NUM_COUNTERS-1:0][STEP_W-1:0]      step;
  logic [NUM_COUNTERS-1:0][CSR_DATA_W-1:0]  counter;
  logic [1:0]                               status;
  logic [CSR_DATA_W-1:0]                    scratch;
  logic                                     write;
  logic                                     read;
  logic [CSR_DATA_W-1:0]                    read_value;

  function automatic logic [STEP_W-1:0] ones(input logic [NUM_BANKS-1:0] bits);
    logic [STEP_W-1:0] sum;
    sum = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      sum = sum + STEP_W'(bits[b]);
    return sum;
  endfunction

  assign write = csr_valid && csr_write;
  assign read = csr_valid && !csr_write;

  // EVENT REGISTERS
  // Events are registered before they count to keep the tag stage's late decisions off the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step[C_CYCLES] <= STEP_W'(1);
      step[C_DELIVERED] <= STEP_W'(event_delivered);
      step[C_HITS] <= STEP_W'(event_hits);
      step[C_BANK_READS] <= ones(event_bank_reads);
      step[C_BANK_WRITES] <= ones(event_bank_writes);
      step[C_RESULTS] <= STEP_W'(event_result);
      step[C_DROPPED] <= STEP_W'(event_drop_inactive | event_drop_unexpected);
      step[C_STALLS] <= STEP_W'(event_stall);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        if (write && csr_addr == ADDR_FIRST_COUNTER + CSR_ADDR_W'(c))
          counter[c] <= '0;
        else
          counter[c] <= counter[c] + CSR_DATA_W'(step[c]);
      end
    end
  end

  // CONTROL REGISTERS
  // A drop in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      wait_bound <= 16'(WAIT_BOUND_RESET);
      scratch <= '0;
    end else begin
      status[0] <= (status[0] && !(write && csr_addr == ADDR_STATUS && csr_wdata[0])) || event_drop_inactive;
      status[1] <= (status[1] && !(write && csr_addr == ADDR_STATUS && csr_wdata[1])) || event_drop_unexpected;
      if (write && csr_addr == ADDR_WAIT_BOUND)
        wait_bound <= csr_wdata[15:0];
      if (write && csr_addr == ADDR_SCRATCH)
        scratch <= csr_wdata;
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (csr_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = {30'd0, status};
      ADDR_WAIT_BOUND: read_value = {16'd0, wait_bound};
      ADDR_SCRATCH:    read_value = scratch;
      default: begin
        for (int c = 0; c < NUM_COUNTERS; c++)
          if (csr_addr == ADDR_FIRST_COUNTER + CSR_ADDR_W'(c))
            read_value = counter[c];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      csr_rdata <= '0;
    else if (read)
      csr_rdata <= read_value;
  end

endmodule
