module rf_instr_source (
  output logic instr_valid,
  output logic [63:0] instr_data
);

  logic [63:0] queue [$];
  int unsigned serials [$];
  int unsigned current;
  bit ready_seen;
  int gap_pct;                                   // chance of an idle cycle between transfers
  bit paused;
  longint waiting_cycles;                        // cycles the current transfer has been held

  initial begin
    instr_valid = 1'b0;
    instr_data = '0;
    current = 0;
    ready_seen = 1'b0;
    gap_pct = 0;
    paused = 0;
    waiting_cycles = 0;
  end

  function automatic void push(int unsigned serial, logic [63:0] word);
    serials.push_back(serial);
    queue.push_back(word);
  endfunction

  function automatic int queued();
    return queue.size() + (instr_valid ? 1 : 0);
  endfunction

  function automatic void flush();
    queue.delete();
    serials.delete();
  endfunction

  // Returns the serial accepted at the edge just passed, or 0.
  function automatic int unsigned step(logic ready);
    int unsigned accepted;

    accepted = 0;
    if (instr_valid && ready_seen) begin
      accepted = current;
      instr_valid = 1'b0;
    end

    if (instr_valid) begin
      waiting_cycles++;
    end else if (queue.size() > 0 && !paused && $urandom_range(99) >= gap_pct) begin
      instr_valid = 1'b1;
      instr_data = queue.pop_front();
      current = serials.pop_front();
      waiting_cycles = 0;
    end else begin
      instr_data = {$urandom, $urandom};
    end

    ready_seen = ready;
    return accepted;
  endfunction

endmodule
