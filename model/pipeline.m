-- SIZES

const
  REGISTERS: 4;
  LINES: 2;
  BANKS: 2;
  ROWS: 2;
  GROUPS: 2;
  SOURCES: 2;
  WB_DEPTH: 2;
  STAGE_AGE_LIMIT: 2;                -- 8 in the design
  SEQUENCE: 2;
  INSTRUCTIONS: 3;                   -- instructions in one run of the model
  STALL_LIMIT: 16;                   -- cycles without progress that count as a deadlock

type
  register_t: 0..REGISTERS-1;
  register_or_none_t: 0..REGISTERS;  -- REGISTERS means no register
  line_t: 0..LINES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  group_t: 0..GROUPS-1;
  source_t: 0..SOURCES-1;
  fifo_index_t: 0..WB_DEPTH-1;
  fifo_count_t: 0..WB_DEPTH;
  sequence_t: 0..SEQUENCE-1;
  ahead_t: -1..2;

  mask_t: array [group_t] of boolean;
  taken_t: array [line_t] of boolean;

  -- Slice lane contents against the architectural value
  lane_t: enum { INVALID, CURRENT, STALE };
  lanes_t: array [group_t] of lane_t;

  instruction_t: record
    source: array [source_t] of register_or_none_t;
    dest: register_or_none_t;
    sequence: sequence_t;
  end;

  -- TAG STAGE TABLES

  tag_t: record
    valid: boolean;
    reg: register_t;
    dirty: boolean;
    lanes: mask_t;
  end;

  stage_state_t: enum { EMPTY, NEEDS_READ, READING, FULL };

  staging_tag_t: record
    state: stage_state_t;
    row: row_t;
    hold: 0..2;                      -- cycles before the next step may start
    age: 0..STAGE_AGE_LIMIT;
  end;

  issue_t: record
    valid: boolean;
    instruction: instruction_t;
    done: array [source_t] of boolean;
    line: array [source_t] of line_t;
    read_ahead: array [source_t] of -3..0;  -- edge of the source's bank read, relative to now
    read: array [source_t] of boolean;
  end;

  operand_t: record
    valid: boolean;
    reg: register_t;
    line: line_t;
    from_bus: boolean;
    bus: source_t;
  end;

  delivery_t: record
    valid: boolean;
    operand: array [source_t] of operand_t;
    dest: register_or_none_t;
    sequence: sequence_t;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    reg: register_t;
  end;

  result_tag_t: record
    reg: register_t;
    mask: mask_t;
  end;

  -- COMMAND BUNDLE

  bank_command_t: record
    read: boolean;
    write: boolean;
    row: row_t;
    to_stage: boolean;
    bus: source_t;
  end;

  bundle_t: record
    bank: array [bank_t] of bank_command_t;
    evict_valid: boolean;
    evict_line: line_t;
    evict_bank: bank_t;
    allocate: array [line_t] of boolean;
    owner: array [line_t] of register_t;  -- ghost register of a cleared line
    merge_valid: boolean;
    merge_line: line_t;
    merge_reg: register_t;
    merge_mask: mask_t;
    fill: array [source_t] of fill_t;
    delivery: delivery_t;
  end;

  -- SLICE STATE

  slice_line_t: record
    owner: register_t;
    lanes: lanes_t;
  end;

  slice_stage_t: record
    row: row_t;
    lanes: lanes_t;
  end;

  sram_out_t: record
    valid: boolean;
    row: row_t;
    to_stage: boolean;
    bus: source_t;
    current: mask_t;
  end;

  bus_t: record
    reg: register_t;
    current: mask_t;
  end;

  input_t: record
    valid: boolean;
    active: boolean;                 -- false for a result of the inactive warp
    reg: register_t;
    mask: mask_t;
  end;

var
  -- CAPTURE AND ISSUE
  buffer_valid: boolean;
  buffer: instruction_t;
  issue: issue_t;
  pending: array [register_t] of boolean;
  expected: array [register_t] of boolean;
  next_sequence: sequence_t;
  captured: 0..INSTRUCTIONS;

  -- TAG STAGE
  tags: array [line_t] of tag_t;
  lru: array [line_t] of line_t;     -- lru[0] is the least recently used
  staging_tags: array [bank_t] of staging_tag_t;
  outstanding: fifo_count_t;
  fifo_tags: array [fifo_index_t] of result_tag_t;
  fifo_count: fifo_count_t;
  last_delivery: ahead_t;

  -- DELIVERY SCHEDULE
  deliveries: array [0..2] of delivery_t;   -- by edge, counted from now
  fills: array [0..2] of array [source_t] of fill_t;

  -- REGISTERS TO THE SLICE
  tag_register: bundle_t;
  spine: bundle_t;

  -- SLICE
  lines: array [line_t] of slice_line_t;
  staging: array [bank_t] of slice_stage_t;
  sram_out: array [bank_t] of sram_out_t;
  buses: array [source_t] of bus_t;
  banks: array [bank_t] of array [row_t] of mask_t;

  -- WRITEBACK AND LANES
  wb_input: input_t;
  returning: array [register_t] of 0..4;  -- 4 at op_valid, 2 when it may be sent, 1 when it must
  arming: array [register_t] of 0..3;     -- cycles until the expected bit is set
  stall: 0..STALL_LIMIT;
  progress: boolean;
  delivered_sequence: sequence_t;

  -- INPUTS OF THE NEXT EDGE
  next_instruction_valid: boolean;
  next_instruction: instruction_t;
  next_input: input_t;

-- FUNCTIONS

function bank_of(r: register_t): bank_t;
begin
  return r % BANKS;
end;

function row_of(r: register_t): row_t;
begin
  return r / BANKS;
end;

function full_mask(m: mask_t): boolean;
begin
  return forall g: group_t do m[g] end;
end;

function cached(r: register_t): boolean;
begin
  return exists l: line_t do tags[l].valid & tags[l].reg = r end;
end;

function hit_line(r: register_t): line_t;
begin
  for l: line_t do
    if tags[l].valid & tags[l].reg = r then
      return l;
    end;
  end;
  error "no line holds the register";
  return 0;
end;

function pinned(l: line_t): boolean;
begin
  if issue.valid then
    for n: source_t do
      if issue.instruction.source[n] != REGISTERS & issue.done[n] & issue.line[n] = l then
        return true;
      end;
    end;
  end;
  for k := 0 to 2 do
    if deliveries[k].valid then
      for n: source_t do
        if deliveries[k].operand[n].valid & deliveries[k].operand[n].line = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function fill_pending(l: line_t): boolean;
begin
  return exists k: 0..2 do exists n: source_t do fills[k][n].valid & fills[k][n].line = l end end;
end;

-- A read of a row whose staging entry is not yet written waits
function staged_row(r: register_t): boolean;
begin
  return staging_tags[bank_of(r)].state != EMPTY
       & staging_tags[bank_of(r)].row = row_of(r);
end;

procedure touch(l: line_t);
var
  position: line_t;
begin
  for i: line_t do
    if lru[i] = l then
      position := i;
    end;
  end;
  for i: line_t do
    if i >= position & i < LINES - 1 then
      lru[i] := lru[i + 1];
    end;
  end;
  lru[LINES - 1] := l;
end;

procedure clear_bundle(var b: bundle_t);
begin
  undefine b;
  for k: bank_t do
    b.bank[k].read := false;
    b.bank[k].write := false;
  end;
  b.evict_valid := false;
  for l: line_t do
    b.allocate[l] := false;
  end;
  b.merge_valid := false;
  for n: source_t do
    b.fill[n].valid := false;
  end;
  b.delivery.valid := false;
end;

procedure clear_delivery(var d: delivery_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
end;

-- The merged lanes of every other copy of the register become stale
procedure merge_ghost(r: register_t; m: mask_t);
var
  b: bank_t;
begin
  b := bank_of(r);
  for g: group_t do
    if m[g] then
      banks[b][row_of(r)][g] := false;
      for l: line_t do
        if !isundefined(lines[l].owner) & lines[l].owner = r & lines[l].lanes[g] = CURRENT then
          lines[l].lanes[g] := STALE;
        end;
      end;
      if !isundefined(staging[b].row) & staging[b].row = row_of(r) & staging[b].lanes[g] = CURRENT then
        staging[b].lanes[g] := STALE;
      end;
      if sram_out[b].valid & sram_out[b].row = row_of(r) then
        sram_out[b].current[g] := false;
      end;
      for n: source_t do
        if !isundefined(buses[n].reg) & buses[n].reg = r then
          buses[n].current[g] := false;
        end;
      end;
    end;
  end;
end;

-- SLICE EDGE

procedure slice_edge();
var
  c: bundle_t;
  d: delivery_t;
  o: operand_t;
  lane: lane_t;
  line_next: array [line_t] of slice_line_t;
begin
  c := spine;

  -- Output registers
  d := c.delivery;
  if d.valid then
    if d.sequence != delivered_sequence then
      error "operands delivered out of order";
    end;
    delivered_sequence := (delivered_sequence + 1) % SEQUENCE;
    progress := true;
    for n: source_t do
      o := d.operand[n];
      if o.valid then
        if lines[o.line].owner != o.reg then
          error "operand from a line that holds another register";
        end;
        for g: group_t do
          lane := lines[o.line].lanes[g];
          if lane = INVALID then
            if !o.from_bus | buses[o.bus].reg != o.reg then
              error "operand lane neither in the line nor on its bus";
            end;
            if !buses[o.bus].current[g] then
              error "operand lane from the bus is stale";
            end;
          elsif lane = STALE then
            error "operand lane from the line is stale";
          end;
        end;
      end;
    end;
    if d.dest != REGISTERS then
      returning[d.dest] := 4;
      arming[d.dest] := 3;
    end;
  end;

  -- Lines, in the order clear, merge, fill
  line_next := lines;
  for l: line_t do
    if c.allocate[l] then
      line_next[l].owner := c.owner[l];
      for g: group_t do
        line_next[l].lanes[g] := INVALID;
      end;
    end;
  end;
  if c.merge_valid then
    if line_next[c.merge_line].owner != c.merge_reg then
      error "merge into a line that holds another register";
    end;
    for g: group_t do
      if c.merge_mask[g] then
        line_next[c.merge_line].lanes[g] := CURRENT;
      end;
    end;
  end;
  for n: source_t do
    if c.fill[n].valid then
      if buses[n].reg != c.fill[n].reg | line_next[c.fill[n].line].owner != c.fill[n].reg then
        error "fill from a bus that holds another register";
      end;
      for g: group_t do
        if line_next[c.fill[n].line].lanes[g] = INVALID
           & !(c.merge_valid & c.merge_line = c.fill[n].line & c.merge_mask[g]) then
          if buses[n].current[g] then
            line_next[c.fill[n].line].lanes[g] := CURRENT;
          else
            line_next[c.fill[n].line].lanes[g] := STALE;
          end;
        end;
      end;
    end;
  end;

  -- Staging entries, from the lines before this edge
  for b: bank_t do
    if c.bank[b].write then
      if sram_out[b].valid & sram_out[b].to_stage then
        error "staged write before its completion data";
      end;
      for g: group_t do
        if staging[b].lanes[g] = INVALID then
          error "staged write of a lane that is not complete";
        end;
        banks[b][staging[b].row][g] := staging[b].lanes[g] = CURRENT;
      end;
      undefine staging[b];
    end;
    if sram_out[b].valid & sram_out[b].to_stage then
      if isundefined(staging[b].row) | staging[b].row != sram_out[b].row then
        error "completion data for another row";
      end;
      for g: group_t do
        if staging[b].lanes[g] = INVALID then
          if sram_out[b].current[g] then
            staging[b].lanes[g] := CURRENT;
          else
            staging[b].lanes[g] := STALE;
          end;
        end;
      end;
    end;
  end;
  if c.evict_valid then
    if !isundefined(staging[c.evict_bank].row) then
      error "eviction into a staging entry that is in use";
    end;
    if bank_of(lines[c.evict_line].owner) != c.evict_bank then
      error "eviction into the staging entry of another bank";
    end;
    staging[c.evict_bank].row := row_of(lines[c.evict_line].owner);
    staging[c.evict_bank].lanes := lines[c.evict_line].lanes;
  end;
  lines := line_next;

  -- Read buses, from the SRAM read of the previous edge
  -- A bus is read only at the edge after its load, so older contents are dropped from the state
  undefine buses;
  for b: bank_t do
    if sram_out[b].valid & !sram_out[b].to_stage then
      buses[sram_out[b].bus].reg := sram_out[b].row * BANKS + b;
      buses[sram_out[b].bus].current := sram_out[b].current;
    end;
    undefine sram_out[b];
    sram_out[b].valid := false;
  end;

  -- SRAM reads
  for b: bank_t do
    if c.bank[b].read then
      if c.bank[b].write then
        error "bank read and write in one cycle";
      end;
      sram_out[b].valid := true;
      sram_out[b].row := c.bank[b].row;
      sram_out[b].to_stage := c.bank[b].to_stage;
      if !c.bank[b].to_stage then
        sram_out[b].bus := c.bank[b].bus;
      end;
      sram_out[b].current := banks[b][c.bank[b].row];
    end;
  end;
end;

-- TAG STAGE

function victim(taken: taken_t): 0..LINES;
begin
  for i: line_t do
    if !tags[lru[i]].valid & !taken[lru[i]] & !pinned(lru[i]) & !fill_pending(lru[i]) then
      return lru[i];
    end;
  end;
  for i: line_t do
    if !taken[lru[i]] & !pinned(lru[i]) & !fill_pending(lru[i]) then
      return lru[i];
    end;
  end;
  return LINES;
end;

procedure tag_stage(var bundle: bundle_t);
var
  taken: taken_t;
  freed: array [bank_t] of boolean;
  bank_busy: array [bank_t] of boolean;
  stage_first: array [bank_t] of boolean;
  evict_busy: boolean;
  v: 0..LINES;
  r: register_t;
  l: line_t;
  vb: bank_t;
  ok: boolean;
  wait: boolean;
  has_read: boolean;
  all_done: boolean;
  last_read: -3..0;
  d: -1..2;
  delivery: delivery_t;
  credit: boolean;
begin
  for l: line_t do
    taken[l] := false;
  end;
  for b: bank_t do
    bank_busy[b] := false;
    freed[b] := false;
    stage_first[b] := staging_tags[b].age = STAGE_AGE_LIMIT;
  end;
  evict_busy := false;

  -- An instruction with a destination starts its lookups only once a credit is free, because
  -- lines that it pins while it waits for one can block the merge that would free it
  credit := issue.valid & (issue.instruction.dest = REGISTERS | outstanding < WB_DEPTH);

  -- Writeback head
  if fifo_count > 0 then
    r := fifo_tags[0].reg;
    ok := false;
    if cached(r) then
      l := hit_line(r);
      ok := true;
    else
      v := victim(taken);
      if v != LINES then
        l := v;
        if tags[l].valid & tags[l].dirty then
          vb := bank_of(tags[l].reg);
          if staging_tags[vb].state = EMPTY then
            bundle.evict_valid := true;
            bundle.evict_line := l;
            bundle.evict_bank := vb;
            evict_busy := true;
            staging_tags[vb].row := row_of(tags[l].reg);
            staging_tags[vb].hold := 1;
            staging_tags[vb].age := 0;
            if full_mask(tags[l].lanes) then
              staging_tags[vb].state := FULL;
            else
              staging_tags[vb].state := NEEDS_READ;
            end;
            ok := true;
          else
            stage_first[vb] := true;
          end;
        else
          ok := true;
        end;
        if ok then
          bundle.allocate[l] := true;
          bundle.owner[l] := r;
          tags[l].valid := true;
          tags[l].reg := r;
          for g: group_t do
            tags[l].lanes[g] := false;
          end;
        end;
      end;
    end;
    if ok then
      bundle.merge_valid := true;
      bundle.merge_line := l;
      bundle.merge_reg := r;
      bundle.merge_mask := fifo_tags[0].mask;
      tags[l].dirty := true;
      for g: group_t do
        tags[l].lanes[g] := tags[l].lanes[g] | fifo_tags[0].mask[g];
      end;
      taken[l] := true;
      touch(l);
      merge_ghost(r, fifo_tags[0].mask);
      pending[r] := false;
      outstanding := outstanding - 1;
      progress := true;
      for i: fifo_index_t do
        if i + 1 < fifo_count then
          fifo_tags[i] := fifo_tags[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo_tags[fifo_count];
    end;
  end;

  -- Staging steps that go first
  for b: bank_t do
    if stage_first[b] & staging_tags[b].hold = 0 then
      if staging_tags[b].state = NEEDS_READ then
        bundle.bank[b].read := true;
        bundle.bank[b].row := staging_tags[b].row;
        bundle.bank[b].to_stage := true;
        staging_tags[b].state := READING;
        staging_tags[b].hold := 2;
        bank_busy[b] := true;
      elsif staging_tags[b].state = FULL then
        bundle.bank[b].write := true;
        bundle.bank[b].row := staging_tags[b].row;
        staging_tags[b].state := EMPTY;
        undefine staging_tags[b].row;
        staging_tags[b].age := 0;
        bank_busy[b] := true;
        freed[b] := true;
      end;
    end;
  end;

  -- Instruction sources, in source order
  if credit then
    for n: source_t do
      if issue.read[n] & issue.read_ahead[n] > -3 then
        issue.read_ahead[n] := issue.read_ahead[n] - 1;
      end;
    end;
    for n: source_t do
      if issue.instruction.source[n] != REGISTERS & !issue.done[n] then
        r := issue.instruction.source[n];
        wait := true;
        if exists k: source_t do k < n & issue.instruction.source[k] = r end then

          -- A repeated register shares the first lookup
          for k: source_t do
            if k < n & issue.instruction.source[k] = r & issue.done[k] & wait then
              issue.done[n] := true;
              issue.line[n] := issue.line[k];
              issue.read[n] := false;
              wait := false;
            end;
          end;
        elsif cached(r) then
          l := hit_line(r);
          if full_mask(tags[l].lanes) then
            wait := false;
          elsif !bank_busy[bank_of(r)] & !staged_row(r) then
            wait := false;
            bank_busy[bank_of(r)] := true;
            bundle.bank[bank_of(r)].read := true;
            bundle.bank[bank_of(r)].row := row_of(r);
            bundle.bank[bank_of(r)].to_stage := false;
            bundle.bank[bank_of(r)].bus := n;
            issue.read[n] := true;
            issue.read_ahead[n] := 0;
            fills[2][n].valid := true;
            fills[2][n].line := l;
            fills[2][n].reg := r;
            for g: group_t do
              tags[l].lanes[g] := true;
            end;
          end;
          if !wait then
            issue.done[n] := true;
            issue.line[n] := l;
            taken[l] := true;
            touch(l);
          end;
        else
          v := victim(taken);
          if v != LINES & !bank_busy[bank_of(r)] & !staged_row(r) then
            l := v;
            ok := true;
            if tags[l].valid & tags[l].dirty then
              vb := bank_of(tags[l].reg);
              ok := !evict_busy & staging_tags[vb].state = EMPTY & !freed[vb];
            end;
            if ok then
              if tags[l].valid & tags[l].dirty then
                bundle.evict_valid := true;
                bundle.evict_line := l;
                bundle.evict_bank := vb;
                evict_busy := true;
                staging_tags[vb].row := row_of(tags[l].reg);
                staging_tags[vb].hold := 1;
                staging_tags[vb].age := 0;
                if full_mask(tags[l].lanes) then
                  staging_tags[vb].state := FULL;
                else
                  staging_tags[vb].state := NEEDS_READ;
                end;
              end;
              wait := false;
              bank_busy[bank_of(r)] := true;
              bundle.bank[bank_of(r)].read := true;
              bundle.bank[bank_of(r)].row := row_of(r);
              bundle.bank[bank_of(r)].to_stage := false;
              bundle.bank[bank_of(r)].bus := n;
              bundle.allocate[l] := true;
              bundle.owner[l] := r;
              tags[l].valid := true;
              tags[l].reg := r;
              tags[l].dirty := false;
              for g: group_t do
                tags[l].lanes[g] := true;
              end;
              issue.done[n] := true;
              issue.line[n] := l;
              issue.read[n] := true;
              issue.read_ahead[n] := 0;
              fills[2][n].valid := true;
              fills[2][n].line := l;
              fills[2][n].reg := r;
              taken[l] := true;
              touch(l);
            end;
          end;
        end;
      end;
    end;

    -- Completion and delivery edge
    all_done := forall n: source_t do issue.instruction.source[n] = REGISTERS | issue.done[n] end;
    if all_done & (issue.instruction.dest = REGISTERS | outstanding < WB_DEPTH) then
      has_read := false;
      last_read := -3;
      for n: source_t do
        if issue.instruction.source[n] != REGISTERS & issue.read[n] then
          has_read := true;
          if issue.read_ahead[n] > last_read then
            last_read := issue.read_ahead[n];
          end;
        end;
      end;
      d := last_delivery + 1;
      if d < 0 then
        d := 0;
      end;
      if has_read & last_read + 2 > d then
        d := last_read + 2;
      end;
      last_delivery := d;

      clear_delivery(delivery);
      delivery.valid := true;
      delivery.dest := issue.instruction.dest;
      delivery.sequence := issue.instruction.sequence;
      for n: source_t do
        if issue.instruction.source[n] = REGISTERS then
          delivery.operand[n].valid := false;
        else
          delivery.operand[n].valid := true;
          delivery.operand[n].reg := issue.instruction.source[n];
          delivery.operand[n].line := issue.line[n];
          delivery.operand[n].from_bus := false;
          for k: source_t do
            if issue.instruction.source[k] = issue.instruction.source[n]
               & issue.read[k] & issue.read_ahead[k] + 2 = d then
              delivery.operand[n].from_bus := true;
              delivery.operand[n].bus := k;
            end;
          end;
        end;
      end;
      if deliveries[d].valid then
        error "two deliveries in one slot";
      end;
      deliveries[d] := delivery;

      if issue.instruction.dest != REGISTERS then
        outstanding := outstanding + 1;
      end;
      progress := true;
      undefine issue;
      issue.valid := false;
    end;
  end;

  -- Remaining staging steps where the bank has no read
  for b: bank_t do
    if !bank_busy[b] & staging_tags[b].hold = 0 then
      if staging_tags[b].state = NEEDS_READ then
        bundle.bank[b].read := true;
        bundle.bank[b].row := staging_tags[b].row;
        bundle.bank[b].to_stage := true;
        staging_tags[b].state := READING;
        staging_tags[b].hold := 2;
      elsif staging_tags[b].state = FULL then
        bundle.bank[b].write := true;
        bundle.bank[b].row := staging_tags[b].row;
        staging_tags[b].state := EMPTY;
        undefine staging_tags[b].row;
        staging_tags[b].age := 0;
      end;
    end;
  end;
end;

-- CLOCK EDGE

procedure clock_edge();
var
  bundle: bundle_t;
  scoreboard: array [register_t] of boolean;
begin
  progress := false;
  slice_edge();
  spine := tag_register;

  -- Staging timers
  for b: bank_t do
    if staging_tags[b].hold > 0 then
      staging_tags[b].hold := staging_tags[b].hold - 1;
      if staging_tags[b].hold = 0 & staging_tags[b].state = READING then
        staging_tags[b].state := FULL;
      end;
    elsif staging_tags[b].state != EMPTY & staging_tags[b].age < STAGE_AGE_LIMIT then
      staging_tags[b].age := staging_tags[b].age + 1;
    end;
  end;

  -- Tag stage, then the schedule shift
  scoreboard := pending;
  clear_bundle(bundle);
  tag_stage(bundle);

  bundle.delivery := deliveries[0];
  deliveries[0] := deliveries[1];
  deliveries[1] := deliveries[2];
  clear_delivery(deliveries[2]);
  for n: source_t do
    bundle.fill[n] := fills[0][n];
    fills[0][n] := fills[1][n];
    fills[1][n] := fills[2][n];
    clear_fill(fills[2][n]);
  end;
  if last_delivery > -1 then
    last_delivery := last_delivery - 1;
  end;
  tag_register := bundle;

  -- Writeback acceptance from the input register
  if wb_input.valid then
    if wb_input.active & expected[wb_input.reg] then
      if fifo_count = WB_DEPTH then
        error "writeback FIFO overflow";
      end;
      expected[wb_input.reg] := false;
      progress := true;
      fifo_tags[fifo_count].reg := wb_input.reg;
      fifo_tags[fifo_count].mask := wb_input.mask;
      fifo_count := fifo_count + 1;
    end;
  end;
  wb_input := next_input;
  -- The expected bit is set only for a result presented after op_valid, so an early result
  -- is dropped and never takes a FIFO entry without a credit
  for r: register_t do
    if arming[r] = 1 then
      expected[r] := true;
    end;
    if arming[r] > 0 then
      arming[r] := arming[r] - 1;
    end;
    if returning[r] > 1 then
      returning[r] := returning[r] - 1;
    end;
  end;

  -- Issue
  if !issue.valid & buffer_valid
     & (forall n: source_t do buffer.source[n] = REGISTERS | !scoreboard[buffer.source[n]] end)
     & (buffer.dest = REGISTERS | !scoreboard[buffer.dest]) then
    issue.valid := true;
    issue.instruction := buffer;
    progress := true;
    for n: source_t do
      issue.done[n] := false;
      issue.read[n] := false;
    end;
    if buffer.dest != REGISTERS then
      pending[buffer.dest] := true;
    end;
    buffer_valid := false;
    undefine buffer;
  end;

  -- Capture
  if next_instruction_valid then
    if buffer_valid then
      error "capture into a full buffer";
    end;
    buffer_valid := true;
    buffer := next_instruction;
  end;
  undefine next_instruction;
  undefine next_input;

  -- Progress watchdog
  if progress
     | !(buffer_valid | issue.valid | fifo_count > 0 | wb_input.valid
         | exists k: 0..2 do deliveries[k].valid end
         | tag_register.delivery.valid | spine.delivery.valid) then
    stall := 0;
  elsif stall = STALL_LIMIT - 1 then
    error "no progress for STALL_LIMIT cycles";
  else
    stall := stall + 1;
  end;
  progress := false;
end;

-- RESET

startstate "reset"
begin
  buffer_valid := false;
  undefine buffer;
  undefine issue;
  issue.valid := false;
  next_sequence := 0;
  captured := 0;
  stall := 0;
  progress := false;
  delivered_sequence := 0;
  for r: register_t do
    pending[r] := false;
    expected[r] := false;
    returning[r] := 0;
    arming[r] := 0;
  end;
  for l: line_t do
    tags[l].valid := false;
    undefine tags[l].reg;
    tags[l].dirty := false;
    for g: group_t do
      tags[l].lanes[g] := false;
      lines[l].lanes[g] := INVALID;
    end;
    lru[l] := l;
    undefine lines[l].owner;
  end;
  for b: bank_t do
    staging_tags[b].state := EMPTY;
    undefine staging_tags[b].row;
    staging_tags[b].hold := 0;
    staging_tags[b].age := 0;
    undefine staging[b];
    undefine sram_out[b];
    sram_out[b].valid := false;
    for row: row_t do
      for g: group_t do
        banks[b][row][g] := true;
      end;
    end;
  end;
  undefine buses;
  outstanding := 0;
  undefine fifo_tags;
  fifo_count := 0;
  last_delivery := -1;
  for k := 0 to 2 do
    clear_delivery(deliveries[k]);
    for n: source_t do
      clear_fill(fills[k][n]);
    end;
  end;
  clear_bundle(tag_register);
  clear_bundle(spine);
  undefine wb_input;
  wb_input.valid := false;
  next_instruction_valid := false;
  undefine next_instruction;
  undefine next_input;
end;

-- INPUTS

-- An instruction (j = 0 or 1, none for 2) reads register j, then nothing, register j
-- again, register j+1 in the other bank or register j+2 in the same bank (k = 0 to 3).
-- It writes nothing (d = R), its first source, or register 2 or 3.
-- Input w is no result (0), a result with half or all lanes (1 to 2R), a result for a
-- register that expects none (2R+1 to 3R), or a result for the inactive warp (3R+1), for
-- R registers. Results that must be dropped are sent only while every credit is taken.
ruleset j: 0..2; k: 0..3; d: register_or_none_t; w: 0..3*REGISTERS+1 do
  rule "cycle"
    (j = 2 -> (k = 0 & d = REGISTERS))
    & (j != 2 -> (!buffer_valid & captured < INSTRUCTIONS))
    & (d = REGISTERS | d = j | d >= 2)
    & (w < 1 | w > 2*REGISTERS | returning[(w - 1) / 2] = 1 | returning[(w - 1) / 2] = 2)
    & ((exists r: register_t do returning[r] = 1 end) -> (w >= 1 & w <= 2*REGISTERS))
    & (w <= 2*REGISTERS | outstanding = WB_DEPTH)
    & (w <= 2*REGISTERS | w > 3*REGISTERS
       | (!expected[w - 2*REGISTERS - 1] & returning[w - 2*REGISTERS - 1] = 0))
  ==>
  begin
    next_instruction_valid := j != 2;
    if j != 2 then
      next_instruction.source[0] := j;
      if k = 0 then
        next_instruction.source[1] := REGISTERS;
      else
        next_instruction.source[1] := j + k - 1;
      end;
      next_instruction.dest := d;
      next_instruction.sequence := next_sequence;
      next_sequence := (next_sequence + 1) % SEQUENCE;
      captured := captured + 1;
    end;
    next_input.valid := w != 0;
    if w != 0 then
      next_input.active := w != 3*REGISTERS + 1;
      if w <= 2*REGISTERS then
        next_input.reg := (w - 1) / 2;
        returning[next_input.reg] := 0;
        next_input.mask[0] := ((w - 1) % 2) = 1;
        next_input.mask[1] := true;
      elsif w <= 3*REGISTERS then
        next_input.reg := w - 2*REGISTERS - 1;
        next_input.mask[0] := true;
        next_input.mask[1] := true;
      else
        next_input.reg := 0;
        next_input.mask[0] := true;
        next_input.mask[1] := true;
      end;
    end;
    clock_edge();
    next_instruction_valid := false;
  end;
end;

-- OWNERSHIP

invariant "one line per register"
  forall i: line_t do forall j: line_t do
    (i != j & tags[i].valid & tags[j].valid) -> tags[i].reg != tags[j].reg
  end end;

invariant "results in the FIFO have credits"
  fifo_count <= outstanding;
