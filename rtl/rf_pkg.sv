// Sizes and field positions shared by every Sopris-RF module.
package rf_pkg;

  // SIZING
  localparam int ACTIVE_WARPS = 2;               // warp slots with cache lines
  localparam int LINES_PER_WARP = 3;
  localparam int NUM_LINES = LINES_PER_WARP * ACTIVE_WARPS;
  localparam int LINE_W = 4;                     // line number width, covers 4 slots
  localparam int SLOT_W = 2;
  localparam int WB_DEPTH = 12;                  // writeback FIFO entries per slice

  // ARCHITECTURE
  localparam int NUM_WARPS = 16;
  localparam int WARP_W = 4;
  localparam int NUM_REGS = 32;
  localparam int REG_W = 5;
  localparam int NUM_LANES = 32;
  localparam int LANE_BITS = 32;
  localparam int NUM_SLICES = 4;
  localparam int SLICE_LANES = NUM_LANES / NUM_SLICES;
  localparam int SLICE_BITS = SLICE_LANES * LANE_BITS;
  localparam int NUM_BANKS = 4;
  localparam int BANK_W = 2;
  localparam int ROW_W = 7;                      // {warp, reg[4:2]}
  localparam int SRAM_ADDR_W = 6;
  localparam int NUM_SOURCES = 3;
  localparam int NUM_BUSES = 3;
  localparam int BUS_W = 2;
  localparam int INSTR_W = 64;
  localparam int IBUF_DEPTH = 2;                 // instruction buffer entries per warp

  // INSTRUCTION FIELDS
  localparam int I_WARP_LSB = 0;
  localparam int I_DST_LSB = 4;
  localparam int I_DST_VALID = 9;
  localparam int I_SRC0_LSB = 10;
  localparam int I_SRC0_VALID = 15;
  localparam int I_SRC1_LSB = 16;
  localparam int I_SRC1_VALID = 21;
  localparam int I_SRC2_LSB = 22;
  localparam int I_SRC2_VALID = 27;

  // CONTROL PORT
  localparam int CSR_ADDR_W = 4;
  localparam int CSR_DATA_W = 32;
  localparam int SCAN_CHAINS_SLICE = 4;
  localparam int SCAN_CHAINS_SCHED = 4;
  localparam int SCAN_CHAINS_TOP = 23;

  // RESET
  localparam int QUIET_CYCLES = 64;              // results dropped and no capture after core reset
  localparam int WAIT_BOUND_RESET = 64;

  // Bank and row of one warp register.
  function automatic logic [BANK_W-1:0] bank_of(input logic [WARP_W-1:0] warp, input logic [REG_W-1:0] rnum);
    logic [REG_W-1:0] sum;
    sum = rnum + REG_W'(warp);
    return sum[BANK_W-1:0];
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [WARP_W-1:0] warp, input logic [REG_W-1:0] rnum);
    return {warp, rnum[REG_W-1:2]};
  endfunction

endpackage
