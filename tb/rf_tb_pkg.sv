package rf_tb_pkg;

  // ARCHITECTURE
  localparam int NUM_WARPS = 16;
  localparam int NUM_REGS = 32;
  localparam int NUM_LANES = 32;
  localparam int NUM_SLICES = 4;
  localparam int RESULT_CREDITS = 12;
  localparam int MAX_ROUND_TRIP = 48;
  localparam int QUIET_CYCLES = 64;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int MAX_SERIAL = 65535;

  // LATENCY
  localparam int HIT_CYCLES = 4;                 // acceptance edge to op_valid cycle
  localparam int MISS_CYCLES = 6;
  localparam int HIT_LIMIT = 6;
  localparam int MISS_LIMIT = 8;

  // CONTROL REGISTERS
  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_WAIT_BOUND = 4'h2;
  localparam logic [3:0] ADDR_SCRATCH = 4'h3;
  localparam logic [3:0] ADDR_CYCLES = 4'h4;
  localparam logic [3:0] ADDR_DELIVERED = 4'h5;
  localparam logic [3:0] ADDR_HITS = 4'h6;
  localparam logic [3:0] ADDR_BANK_READS = 4'h7;
  localparam logic [3:0] ADDR_BANK_WRITES = 4'h8;
  localparam logic [3:0] ADDR_RESULTS = 4'h9;
  localparam logic [3:0] ADDR_DROPPED = 4'hA;
  localparam logic [3:0] ADDR_STALLS = 4'hB;
  localparam logic [23:0] ID_PREFIX = 24'h53_5201;  // bits 7:0 give ACTIVE_WARPS
  localparam logic [31:0] WAIT_BOUND_RESET = 32'd64;

  typedef enum int {
    LATENCY_NONE,
    LATENCY_HIT,
    LATENCY_MISS
  } latency_class_t;

  typedef enum int {
    RESULT_NORMAL,
    RESULT_STRAY,
    RESULT_STALE,
    RESULT_EARLY                                 // sent before the cycle after its instruction's op_valid
  } result_kind_t;

  typedef struct {
    logic [63:0] word;
    longint accepted;
    longint presented;
    int generation;
    latency_class_t latency_class;
    int latency_limit;                           // 0 leaves the latency unchecked
    int round_trip;                              // 0 takes the lane model's setting
    bit mask_given;
    logic [31:0] mask;
    bit early_result;                            // a faulty lane also answers in the op_valid cycle
  } instr_record_t;

  typedef struct {
    longint due;
    longint deadline;
    result_kind_t kind;
    int generation;
    int unsigned serial;
    logic [3:0] warp;
    logic [4:0] rnum;
    logic [31:0] mask;
    logic [1023:0] data;
  } result_t;

  // INSTRUCTION FIELDS
  function automatic logic [3:0] warp_of(logic [63:0] word);
    return word[3:0];
  endfunction

  function automatic bit dst_valid_of(logic [63:0] word);
    return word[9];
  endfunction

  function automatic logic [4:0] dst_of(logic [63:0] word);
    return word[8:4];
  endfunction

  function automatic bit src_valid_of(logic [63:0] word, int s);
    return word[15 + 6 * s];
  endfunction

  function automatic logic [4:0] src_of(logic [63:0] word, int s);
    return word[10 + 6 * s +: 5];
  endfunction

  // The serial fills only the low 16 pass-through bits, and the rest are random, so that every tag bit toggles.
  function automatic int unsigned serial_of(logic [63:0] word);
    return word[43:28];
  endfunction

  function automatic logic [63:0] make_word(int unsigned serial, int warp, bit dst_valid, int dst,
                                            bit [2:0] src_valid, int src0, int src1, int src2);
    logic [63:0] word;

    word = '0;
    word[63:44] = 20'($urandom);
    word[43:28] = 16'(serial);
    word[3:0] = 4'(warp);
    word[8:4] = 5'(dst);
    word[9] = dst_valid;
    word[14:10] = 5'(src0);
    word[15] = src_valid[0];
    word[20:16] = 5'(src1);
    word[21] = src_valid[1];
    word[26:22] = 5'(src2);
    word[27] = src_valid[2];
    return word;
  endfunction

  function automatic int bank_of(int warp, int rnum);
    return (rnum + warp) % 4;
  endfunction

  function automatic logic [1023:0] random_data();
    logic [1023:0] data;

    for (int i = 0; i < 32; i++) begin
      data[32 * i +: 32] = $urandom;
    end
    return data;
  endfunction

endpackage
