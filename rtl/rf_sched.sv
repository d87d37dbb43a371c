// Scheduler partition, which makes every decision of the register file.
module rf_sched
  import rf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // SCAN
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS_SCHED-1:0]      scan_in,
  output logic [SCAN_CHAINS_SCHED-1:0]      scan_out,

  // INSTRUCTIONS
  input  logic                              instr_valid,
  input  logic [INSTR_W-1:0]                instr_data,
  output logic                              instr_ready,

  // RESULT TAGS
  input  logic                              wb_valid,
  input  logic [WARP_W-1:0]                 wb_warp,
  input  logic [REG_W-1:0]                  wb_reg,
  input  logic [NUM_LANES-1:0]              wb_mask,

  // OPERAND PORT
  output logic                              op_valid,
  output logic [INSTR_W-1:0]                op_tag,

  // COMMAND BUNDLE
  output logic [NUM_BANKS-1:0]              cmd_bank_rd,
  output logic [NUM_BANKS-1:0]              cmd_bank_wr,
  output logic [NUM_BANKS*ROW_W-1:0]        cmd_bank_row,
  output logic [NUM_BANKS*BUS_W-1:0]        cmd_bank_dst,
  output logic                              cmd_evict_valid,
  output logic [LINE_W-1:0]                 cmd_evict_line,
  output logic [BANK_W-1:0]                 cmd_evict_bank,
  output logic [NUM_LINES-1:0]              cmd_line_clear,
  output logic                              cmd_merge_valid,
  output logic [LINE_W-1:0]                 cmd_merge_line,
  output logic                              cmd_wb_push,
  output logic [NUM_BUSES-1:0]              cmd_fill_valid,
  output logic [NUM_BUSES*LINE_W-1:0]       cmd_fill_line,
  output logic                              cmd_op_valid,
  output logic [NUM_SOURCES-1:0]            cmd_op_src_valid,
  output logic [NUM_SOURCES*LINE_W-1:0]     cmd_op_line,
  output logic [NUM_SOURCES-1:0]            cmd_op_bus_valid,
  output logic [NUM_SOURCES*BUS_W-1:0]      cmd_op_bus,

  // REGISTER BUS
  input  logic                              csr_valid,
  input  logic                              csr_write,
  input  logic [CSR_ADDR_W-1:0]             csr_addr,
  input  logic [CSR_DATA_W-1:0]             csr_wdata,
  output logic [CSR_DATA_W-1:0]             csr_rdata
);

  // Capture and buffers
  logic                                     quiet;
  logic [ACTIVE_WARPS-1:0]                  head_valid;
  logic [ACTIVE_WARPS-1:0][I_SRC2_VALID:0] head_fields;
  logic [ACTIVE_WARPS-1:0][INSTR_W-1:I_SRC2_VALID+1] head_pass;
  logic                                     pop_valid;
  logic [WARP_W-1:0]                        pop_warp;
  logic [INSTR_W-1:0]                       pop_instr;
  logic [NUM_WARPS-1:0]                     warp_buffered;
  logic [NUM_WARPS-1:0]                     warp_held;

  // Slots
  localparam int SELECT_COPIES = 4;         // warp select copies, about 16 loads each

  logic [ACTIVE_WARPS-1:0]                  slot_valid;
  logic [ACTIVE_WARPS-1:0][WARP_W-1:0]      slot_warp;
  logic [SELECT_COPIES-1:0][ACTIVE_WARPS-1:0][NUM_WARPS-1:0] slot_warp_hot;
  logic [ACTIVE_WARPS-1:0]                  slot_issue_ok;
  logic [ACTIVE_WARPS-1:0]                  slot_busy;
  logic [ACTIVE_WARPS-1:0]                  slot_pending;
  logic [ACTIVE_WARPS-1:0]                  slot_scheduled;
  logic                                     release_valid;
  logic [SLOT_W-1:0]                        release_slot;
  logic                                     release_clean;
  logic [15:0]                              wait_bound;

  // Next and issue registers
  logic                                     next_valid;
  logic [SLOT_W-1:0]                        next_slot;
  logic                                     issue_valid;
  logic [SLOT_W-1:0]                        issue_slot;
  logic                                     issue_dst_valid;
  logic [NUM_SOURCES-1:0]                   issue_src_valid;
  logic [NUM_SOURCES-1:0]                   issue_need;
  logic [NUM_SOURCES-1:0][BUS_W-1:0]        issue_alias;
  logic [NUM_SOURCES-1:0][REG_W-1:0]        issue_reg;
  logic [NUM_SOURCES-1:0][BANK_W-1:0]       issue_bank;
  logic [NUM_SOURCES-1:0][ROW_W-1:0]        issue_row;
  logic [ACTIVE_WARPS-1:0][NUM_REGS-1:0]    expected;
  logic                                     expect_valid;
  logic [SLOT_W-1:0]                        expect_slot;
  logic [REG_W-1:0]                         expect_reg;

  // Writeback
  logic                                     accept_valid;
  logic [SLOT_W-1:0]                        accept_slot;
  logic [REG_W-1:0]                         accept_reg;
  logic                                     head_result;
  logic [SLOT_W-1:0]                        head_slot;
  logic [REG_W-1:0]                         head_reg;
  logic [NUM_LANES-1:0]                     head_mask;
  logic                                     credit_free;
  logic                                     credit_ok;
  logic                                     drop_inactive;
  logic                                     drop_unexpected;

  // Tag stage
  logic                                     complete;
  logic                                     merge_valid;
  logic [NUM_BANKS-1:0]                     stage_empty;
  logic [NUM_BANKS-1:0][ROW_W-1:0]          stage_row;
  logic [NUM_BANKS-1:0]                     stage_urgent;
  logic                                     evict_valid;
  logic [BANK_W-1:0]                        evict_bank;
  logic [ROW_W-1:0]                         evict_row;
  logic                                     evict_full;
  logic                                     wb_wait_valid;
  logic [BANK_W-1:0]                        wb_wait_bank;
  logic [NUM_BANKS-1:0]                     read_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0]          read_row;
  logic [NUM_BANKS-1:0][BUS_W-1:0]          read_bus;
  logic [1:0]                               sched_offset;
  logic [NUM_LINES-1:0]                     sched_pins;
  logic [NUM_LINES-1:0]                     fill_pending;
  logic [1:0]                               deliver_offset;
  logic [NUM_SOURCES-1:0][LINE_W-1:0]       deliver_line;
  logic [NUM_SOURCES-1:0]                   deliver_bus_valid;
  logic [NUM_SOURCES-1:0][BUS_W-1:0]        deliver_bus;
  logic [NUM_LINES-1:0]                     deliver_pins;
  logic [NUM_BUSES-1:0]                     fill_valid;
  logic [NUM_BUSES-1:0][LINE_W-1:0]         fill_line;
  logic [1:0]                               hit_count;
  logic                                     stall;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // CAPTURE
  rf_sched_capture #(
    .SELECT_COPIES (SELECT_COPIES)
  ) u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .instr_valid   (instr_valid),
    .instr_data    (instr_data),
    .instr_ready   (instr_ready),
    .quiet         (quiet),
    .slot_warp     (slot_warp),
    .slot_warp_hot (slot_warp_hot),
    .head_valid    (head_valid),
    .head_fields   (head_fields),
    .head_pass     (head_pass),
    .pop_valid     (pop_valid),
    .pop_warp      (pop_warp),
    .warp_buffered (warp_buffered),
    .warp_held     (warp_held)
  );

  // SLOTS
  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++)
      slot_busy[s] = (next_valid && next_slot == SLOT_W'(s)) || (issue_valid && issue_slot == SLOT_W'(s)) || slot_scheduled[s];
  end

  rf_sched_slots #(
    .SELECT_COPIES (SELECT_COPIES)
  ) u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .warp_buffered (warp_buffered),
    .warp_held     (warp_held),
    .wait_bound    (wait_bound),
    .slot_busy     (slot_busy),
    .slot_pending  (slot_pending),
    .release_clean (release_clean),
    .slot_valid    (slot_valid),
    .slot_warp     (slot_warp),
    .slot_warp_hot (slot_warp_hot),
    .slot_issue_ok (slot_issue_ok),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // ISSUE
  rf_sched_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_issue_ok   (slot_issue_ok),
    .head_valid      (head_valid),
    .head_fields     (head_fields),
    .head_pass       (head_pass),
    .pop_valid       (pop_valid),
    .pop_warp        (pop_warp),
    .pop_instr       (pop_instr),
    .complete        (complete),
    .merge_valid     (merge_valid),
    .merge_slot      (head_slot),
    .merge_reg       (head_reg),
    .accept_valid    (accept_valid),
    .accept_slot     (accept_slot),
    .accept_reg      (accept_reg),
    .expect_valid    (expect_valid),
    .expect_slot     (expect_slot),
    .expect_reg      (expect_reg),
    .expected        (expected),
    .slot_pending    (slot_pending),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_dst_valid (issue_dst_valid),
    .issue_src_valid (issue_src_valid),
    .issue_need      (issue_need),
    .issue_alias     (issue_alias),
    .issue_reg       (issue_reg),
    .issue_bank      (issue_bank),
    .issue_row       (issue_row)
  );

  // WRITEBACK
  rf_sched_wb u_wb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .quiet           (quiet),
    .wb_valid        (wb_valid),
    .wb_warp         (wb_warp),
    .wb_reg          (wb_reg),
    .wb_mask         (wb_mask),
    .slot_valid      (slot_valid),
    .slot_warp       (slot_warp),
    .expected        (expected),
    .accept_valid    (accept_valid),
    .accept_slot     (accept_slot),
    .accept_reg      (accept_reg),
    .merge_valid     (merge_valid),
    .credit_take     (complete && issue_dst_valid),
    .head_valid      (head_result),
    .head_slot       (head_slot),
    .head_reg        (head_reg),
    .head_mask       (head_mask),
    .credit_free     (credit_free),
    .drop_inactive   (drop_inactive),
    .drop_unexpected (drop_unexpected),
    .cmd_wb_push     (cmd_wb_push)
  );

  // An instruction with a destination starts no lookup before a credit is free.
  // Only the tag stage takes credits, and a started instruction then never waits
  // for one while its pinned lines hold up the merge that would return it.
  assign credit_ok = !issue_dst_valid || credit_free;

  // TAG STAGE
  rf_sched_tag u_tag (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_src_valid   (issue_src_valid),
    .issue_need        (issue_need),
    .issue_alias       (issue_alias),
    .issue_reg         (issue_reg),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .credit_ok         (credit_ok),
    .complete          (complete),
    .head_valid        (head_result),
    .head_slot         (head_slot),
    .head_reg          (head_reg),
    .head_mask         (head_mask),
    .merge_valid       (merge_valid),
    .slot_warp         (slot_warp),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .release_clean     (release_clean),
    .stage_empty       (stage_empty),
    .stage_row         (stage_row),
    .stage_urgent      (stage_urgent),
    .evict_valid       (evict_valid),
    .evict_bank        (evict_bank),
    .evict_row         (evict_row),
    .evict_full        (evict_full),
    .wb_wait_valid     (wb_wait_valid),
    .wb_wait_bank      (wb_wait_bank),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_bus          (read_bus),
    .sched_offset      (sched_offset),
    .sched_pins        (sched_pins),
    .fill_pending      (fill_pending),
    .deliver_offset    (deliver_offset),
    .deliver_line      (deliver_line),
    .deliver_bus_valid (deliver_bus_valid),
    .deliver_bus       (deliver_bus),
    .deliver_pins      (deliver_pins),
    .fill_valid        (fill_valid),
    .fill_line         (fill_line),
    .hit_count         (hit_count),
    .stall             (stall),
    .cmd_evict_valid   (cmd_evict_valid),
    .cmd_evict_line    (cmd_evict_line),
    .cmd_evict_bank    (cmd_evict_bank),
    .cmd_line_clear    (cmd_line_clear),
    .cmd_merge_valid   (cmd_merge_valid),
    .cmd_merge_line    (cmd_merge_line)
  );

  // BANKS
  rf_sched_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_bus      (read_bus),
    .evict_valid   (evict_valid),
    .evict_bank    (evict_bank),
    .evict_row     (evict_row),
    .evict_full    (evict_full),
    .wb_wait_valid (wb_wait_valid),
    .wb_wait_bank  (wb_wait_bank),
    .stage_empty   (stage_empty),
    .stage_row     (stage_row),
    .stage_urgent  (stage_urgent),
    .cmd_bank_rd   (cmd_bank_rd),
    .cmd_bank_wr   (cmd_bank_wr),
    .cmd_bank_row  (cmd_bank_row),
    .cmd_bank_dst  (cmd_bank_dst)
  );

  // DELIVERY
  rf_sched_deliver u_deliver (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .complete          (complete),
    .deliver_offset    (deliver_offset),
    .deliver_slot      (issue_slot),
    .deliver_src_valid (issue_src_valid),
    .deliver_line      (deliver_line),
    .deliver_bus_valid (deliver_bus_valid),
    .deliver_bus       (deliver_bus),
    .deliver_pins      (deliver_pins),
    .tag_push          (pop_valid),
    .tag_word          (pop_instr),
    .fill_valid        (fill_valid),
    .fill_line         (fill_line),
    .sched_offset      (sched_offset),
    .sched_pins        (sched_pins),
    .fill_pending      (fill_pending),
    .slot_scheduled    (slot_scheduled),
    .cmd_fill_valid    (cmd_fill_valid),
    .cmd_fill_line     (cmd_fill_line),
    .cmd_op_valid      (cmd_op_valid),
    .cmd_op_src_valid  (cmd_op_src_valid),
    .cmd_op_line       (cmd_op_line),
    .cmd_op_bus_valid  (cmd_op_bus_valid),
    .cmd_op_bus        (cmd_op_bus),
    .op_valid          (op_valid),
    .op_tag            (op_tag),
    .expect_valid      (expect_valid),
    .expect_slot       (expect_slot),
    .expect_reg        (expect_reg)
  );

  // CONTROL REGISTERS
  rf_sched_csr u_csr (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .csr_valid             (csr_valid),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_rdata             (csr_rdata),
    .event_delivered       (op_valid),
    .event_hits            (hit_count),
    .event_bank_reads      (cmd_bank_rd),
    .event_bank_writes     (cmd_bank_wr),
    .event_result          (cmd_wb_push),
    .event_drop_inactive   (drop_inactive),
    .event_drop_unexpected (drop_unexpected),
    .event_stall           (stall),
    .wait_bound            (wait_bound)
  );

endmodule
