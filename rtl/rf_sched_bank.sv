// Write staging state and bank commands of the scheduler.
module rf_sched_bank
  import rf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // SOURCE READS FROM THE TAG STAGE
  input  logic [NUM_BANKS-1:0]                  read_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]       read_row,
  input  logic [NUM_BANKS-1:0][BUS_W-1:0]       read_bus,

  // EVICTION
  input  logic                                  evict_valid,
  input  logic [BANK_W-1:0]                     evict_bank,
  input  logic [ROW_W-1:0]                      evict_row,
  input  logic                                  evict_full,
  input  logic                                  wb_wait_valid,
  input  logic [BANK_W-1:0]                     wb_wait_bank,

  // STAGING STATE
  output logic [NUM_BANKS-1:0]                  stage_empty,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]       stage_row,
  output logic [NUM_BANKS-1:0]                  stage_urgent,

  // COMMAND BUNDLE
  output logic [NUM_BANKS-1:0]                  cmd_bank_rd,
  output logic [NUM_BANKS-1:0]                  cmd_bank_wr,
  output logic [NUM_BANKS*ROW_W-1:0]            cmd_bank_row,
  output logic [NUM_BANKS*BUS_W-1:0]            cmd_bank_dst
);

  localparam logic [BUS_W-1:0] TARGET_STAGE = BUS_W'(NUM_BUSES);
  localparam int AGE_W = 4;
  localparam logic [AGE_W-1:0] AGE_LIMIT = AGE_W'(8);

  typedef enum logic [1:0] {
    STAGE_EMPTY,
    STAGE_NEEDS_READ,
    STAGE_READING,
    STAGE_FULL
  } stage_state_t;

  stage_state_t [NUM_BANKS-1:0]      state;
  logic [NUM_BANKS-1:0][AGE_W-1:0]   age;
  logic                              wait_q;
  logic [BANK_W-1:0]                 wait_bank_q;
  logic [NUM_BANKS-1:0]              step_request;
  logic [NUM_BANKS-1:0]              step;
  logic [NUM_BANKS-1:0]              completion_read;
  logic [NUM_BANKS-1:0]              write;
  logic [NUM_BANKS-1:0]              load;

  // PRIORITY
  // A waiting result is known only late in the cycle and raises its entry's priority from the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      wait_q <= 1'b0;
    else
      wait_q <= wb_wait_valid;
  end

  always_ff @(posedge clk) wait_bank_q <= wb_wait_bank;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      stage_empty[b] = state[b] == STAGE_EMPTY;
      step_request[b] = state[b] == STAGE_NEEDS_READ || state[b] == STAGE_FULL;
      stage_urgent[b] = step_request[b] && ((wait_q && wait_bank_q == BANK_W'(b)) || age[b] == AGE_LIMIT);
    end
  end

  // ARBITRATION
  // The tag stage keeps source reads off urgent banks, and an entry takes its bank in any cycle without a source read.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      step[b] = step_request[b] && !read_valid[b];
      completion_read[b] = step[b] && state[b] == STAGE_NEEDS_READ;
      write[b] = step[b] && state[b] == STAGE_FULL;
      load[b] = evict_valid && evict_bank == BANK_W'(b);
    end
  end

  // STAGING ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {NUM_BANKS{STAGE_EMPTY}};
      age <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (load[b]) begin
          state[b] <= evict_full ? STAGE_FULL : STAGE_NEEDS_READ;
          age[b] <= '0;
        end else begin
          if (write[b])
            state[b] <= STAGE_EMPTY;
          else if (completion_read[b])
            state[b] <= STAGE_READING;
          else if (state[b] == STAGE_READING)
            state[b] <= STAGE_FULL;
          if (write[b])
            age[b] <= '0;
          else if (!stage_empty[b] && age[b] != AGE_LIMIT)
            age[b] <= age[b] + AGE_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_row <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++)
        if (load[b])
          stage_row[b] <= evict_row;
    end
  end

  // BANK COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_bank_rd <= '0;
      cmd_bank_wr <= '0;
      cmd_bank_row <= '0;
      cmd_bank_dst <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        cmd_bank_rd[b] <= read_valid[b] || completion_read[b];
        cmd_bank_wr[b] <= write[b];
        cmd_bank_row[b*ROW_W +: ROW_W] <= read_valid[b] ? read_row[b] : stage_row[b];
        cmd_bank_dst[b*BUS_W +: BUS_W] <= read_valid[b] ? read_bus[b] : TARGET_STAGE;
      end
    end
  end

endmodule
