// Active-warp slots, wait queue, draining and release of the scheduler.
module rf_sched_slots
  import rf_pkg::*;
#(
  parameter int SELECT_COPIES = 4
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // WARP STATE
  input  logic [NUM_WARPS-1:0]                  warp_buffered,
  input  logic [NUM_WARPS-1:0]                  warp_held,
  input  logic [15:0]                           wait_bound,

  // SLOT STATE
  input  logic [ACTIVE_WARPS-1:0]               slot_busy,
  input  logic [ACTIVE_WARPS-1:0]               slot_pending,
  input  logic                                  release_clean,
  output logic [ACTIVE_WARPS-1:0]               slot_valid,
  output logic [ACTIVE_WARPS-1:0][WARP_W-1:0]   slot_warp,
  output logic [SELECT_COPIES-1:0][ACTIVE_WARPS-1:0][NUM_WARPS-1:0] slot_warp_hot,  // equal copies
  output logic [ACTIVE_WARPS-1:0]               slot_issue_ok,
  output logic                                  release_valid,
  output logic [SLOT_W-1:0]                     release_slot
);

  localparam int QUEUE_COUNT_W = WARP_W + 1;

  logic [NUM_WARPS-1:0][WARP_W-1:0]             queue;
  logic [WARP_W-1:0]                            queue_head;
  logic [WARP_W-1:0]                            queue_tail;
  logic [QUEUE_COUNT_W-1:0]                     queue_count;
  logic [NUM_WARPS-1:0]                         queued;
  logic [NUM_WARPS-1:0]                         active_warp;
  logic                                         push;
  logic [WARP_W-1:0]                            push_warp;
  logic                                         pop;
  logic [WARP_W-1:0]                            head_warp;
  logic [SLOT_W-1:0]                            free_slot;
  logic                                         free_found;
  logic [15:0]                                  head_wait;
  logic [15:0]                                  bound;
  logic [ACTIVE_WARPS-1:0]                      draining;
  logic [ACTIVE_WARPS*ACTIVE_WARPS-1:0]         older;         // bit s*ACTIVE_WARPS+t: slot s activated before slot t
  logic [ACTIVE_WARPS-1:0]                      oldest;
  logic                                         drain_start;
  logic [ACTIVE_WARPS-1:0]                      releasable;
  logic                                         release_start;
  logic [SLOT_W-1:0]                            release_pick;

  // WAIT QUEUE
  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      active_warp[w] = 1'b0;
      for (int s = 0; s < ACTIVE_WARPS; s++)
        if (slot_valid[s] && slot_warp[s] == WARP_W'(w))
          active_warp[w] = 1'b1;
    end
  end

  // One warp joins per cycle, the lowest number first
  always_comb begin
    push = 1'b0;
    push_warp = '0;
    for (int w = NUM_WARPS - 1; w >= 0; w--) begin
      if (warp_buffered[w] && !active_warp[w] && !queued[w]) begin
        push = 1'b1;
        push_warp = WARP_W'(w);
      end
    end
  end

  assign head_warp = queue[queue_head];

  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int s = ACTIVE_WARPS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_found = 1'b1;
        free_slot = SLOT_W'(s);
      end
    end
  end

  assign pop = free_found && queue_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queued <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + WARP_W'(1);
      if (pop)
        queue_head <= queue_head + WARP_W'(1);
      if (push && !pop)
        queue_count <= queue_count + QUEUE_COUNT_W'(1);
      else if (pop && !push)
        queue_count <= queue_count - QUEUE_COUNT_W'(1);
      for (int w = 0; w < NUM_WARPS; w++) begin
        if (push && push_warp == WARP_W'(w))
          queued[w] <= 1'b1;
        else if (pop && head_warp == WARP_W'(w))
          queued[w] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_tail] <= push_warp;
  end

  // Cycles that the head of the queue has waited since it became the head
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_wait <= '0;
    else if (queue_count == '0 || pop)
      head_wait <= '0;
    else if (head_wait != '1)
      head_wait <= head_wait + 16'd1;
  end

  assign bound = (wait_bound == '0) ? 16'd1 : wait_bound;

  // DRAINING
  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++) begin
      oldest[s] = slot_valid[s];
      for (int t = 0; t < ACTIVE_WARPS; t++)
        if (t != s && slot_valid[t] && !older[s*ACTIVE_WARPS+t])
          oldest[s] = 1'b0;
    end
  end

  assign drain_start = queue_count != '0 && head_wait >= bound && &slot_valid && !(|draining) && !release_valid;

  // RELEASE
  // A draining slot issues nothing and is released even when the queue has emptied meanwhile.
  // An idle warp is released only while every slot is taken: with a slot free, the head of the
  // queue takes that slot instead, and in the cycle in which a freed slot takes the head the
  // queue still counts it.
  for (genvar s = 0; s < ACTIVE_WARPS; s++) begin : g_releasable
    assign releasable[s] = slot_valid[s] && !slot_busy[s] && !slot_pending[s]
                           && (draining[s] || (&slot_valid && queue_count != '0 && !warp_held[slot_warp[s]]));
  end

  always_comb begin
    release_pick = '0;
    for (int s = ACTIVE_WARPS - 1; s >= 0; s--)
      if (releasable[s])
        release_pick = SLOT_W'(s);
  end

  assign release_start = !release_valid && |releasable;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_warp <= '0;
      draining <= '0;
      older <= '0;
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      if (release_valid && release_clean) begin
        release_valid <= 1'b0;
        slot_valid[release_slot] <= 1'b0;
        draining[release_slot] <= 1'b0;
      end else if (release_start) begin
        release_valid <= 1'b1;
        release_slot <= release_pick;
      end
      if (pop) begin
        slot_valid[free_slot] <= 1'b1;
        slot_warp[free_slot] <= head_warp;
        for (int t = 0; t < ACTIVE_WARPS; t++) begin
          if (SLOT_W'(t) != free_slot) begin
            older[t*ACTIVE_WARPS+int'(free_slot)] <= 1'b1;
            older[int'(free_slot)*ACTIVE_WARPS+t] <= 1'b0;
          end
        end
      end
      if (drain_start)
        draining <= oldest;
    end
  end

  // WARP SELECT COPIES
  // Each copy drives one group of head bits, since a single register fanned out to 55 loads and
  // set the worst setup path. The keep attribute stops synthesis from merging the copies.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_warp_hot[c] <= '0;
      else if (pop)
        slot_warp_hot[c][free_slot] <= NUM_WARPS'(1) << head_warp;
    end
  end

  always_comb begin
    for (int s = 0; s < ACTIVE_WARPS; s++)
      slot_issue_ok[s] = slot_valid[s] && !draining[s] && !(release_valid && release_slot == SLOT_W'(s));
  end

endmodule
