-- SIZES

const
  REGISTERS: 3;
  LINES: 2;
  BANKS: 2;
  ROWS: 2;
  GROUPS: 2;
  SOURCES: 2;
  FIFO_DEPTH: 1;
  CHANNEL_DEPTH: 4;
  STAGE: SOURCES;

type
  register_t: 0..REGISTERS-1;
  line_t: scalarset(LINES);
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  group_t: 0..GROUPS-1;
  source_t: 0..SOURCES-1;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  channel_index_t: 0..CHANNEL_DEPTH-1;
  channel_count_t: 0..CHANNEL_DEPTH;

  mask_t: array [group_t] of boolean;
  -- A lane is true while it holds the register's architectural value
  data_t: array [group_t] of boolean;

  -- Read buses are named by source number, and STAGE is the bank's own staging entry
  target_t: 0..SOURCES;

  -- TAG TABLES

  tag_t: record
    valid: boolean;
    reg: register_t;
    dirty: boolean;
    lanes: mask_t;
    fill_pending: boolean;
    pinned: boolean;
  end;

  stage_view_t: enum { VIEW_EMPTY, VIEW_NEEDS_READ, VIEW_READING, VIEW_FULL };

  staging_tag_t: record
    state: stage_view_t;
    row: row_t;
  end;

  source_slot_t: record
    valid: boolean;
    reg: register_t;
    done: boolean;
    line: line_t;
    read: boolean;
  end;

  instruction_t: record
    active: boolean;
    source: array [source_t] of source_slot_t;
    dest_valid: boolean;
    dest: register_t;
  end;

  result_tag_t: record
    reg: register_t;
    mask: mask_t;
  end;

  -- MESSAGES

  kind_t: enum { EVICT, READ, WRITE, FILL, MERGE, OPERANDS };

  message_t: record
    kind: kind_t;
    line: line_t;
    bank: bank_t;
    row: row_t;
    target: target_t;
    reg: register_t;
    allocate: boolean;
    op_line: array [source_t] of line_t;
    op_reg: array [source_t] of register_t;
    op_valid: array [source_t] of boolean;
    op_read: array [source_t] of boolean;
    dest_valid: boolean;
    dest: register_t;
  end;

  -- SLICE STATE

  line_data_t: record
    owner: register_t;
    lanes: mask_t;
    data: data_t;
  end;

  stage_state_t: enum { EMPTY, PARTIAL, COMPLETING, FULL };

  staging_t: record
    state: stage_state_t;
    row: row_t;
    lanes: mask_t;
    data: data_t;
  end;

  port_t: record
    busy: boolean;
    row: row_t;
    target: target_t;
    data: data_t;
  end;

  bus_t: record
    loaded: boolean;
    reg: register_t;
    data: data_t;
  end;

  result_t: record
    reg: register_t;
    mask: mask_t;
  end;

var
  tags: array [line_t] of tag_t;
  staging_tags: array [bank_t] of staging_tag_t;
  instruction: instruction_t;
  pending: array [register_t] of boolean;
  expected: array [register_t] of boolean;
  fifo_tags: array [fifo_index_t] of result_tag_t;
  fifo_tag_count: fifo_count_t;

  channel: array [channel_index_t] of message_t;
  channel_count: channel_count_t;

  lines: array [line_t] of line_data_t;
  staging: array [bank_t] of staging_t;
  ports: array [bank_t] of port_t;
  buses: array [source_t] of bus_t;
  banks: array [bank_t] of array [row_t] of data_t;
  fifo: array [fifo_index_t] of result_t;
  fifo_count: fifo_count_t;

  returning: array [register_t] of boolean;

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

-- A read of a row whose staging entry is not yet written waits
function staged_row(r: register_t): boolean;
begin
  return staging_tags[bank_of(r)].state != VIEW_EMPTY
       & staging_tags[bank_of(r)].row = row_of(r);
end;

function outstanding(): 0..REGISTERS;
var
  count: 0..REGISTERS;
begin
  count := 0;
  for r: register_t do
    if pending[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_ok(l: line_t): boolean;
begin
  return !tags[l].pinned
       & !tags[l].fill_pending
       & (!tags[l].valid
          | !tags[l].dirty
          | staging_tags[bank_of(tags[l].reg)].state = VIEW_EMPTY);
end;

procedure pop_channel();
begin
  for i: channel_index_t do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

-- SLICE

function head_ready(): boolean;
begin
  return channel_count > 0
       & !(channel[0].kind = READ & ports[channel[0].bank].busy)
       & !(channel[0].kind = FILL & !buses[channel[0].target].loaded)
       & !(channel[0].kind = OPERANDS
           & exists n: source_t do channel[0].op_valid[n] & channel[0].op_read[n] & !buses[n].loaded end);
end;

procedure take_command();
var
  m: message_t;
  b: bank_t;
  l: line_t;
  value: boolean;
  r: register_t;
begin
  m := channel[0];
  pop_channel();

  switch m.kind
  case EVICT:
    b := m.bank;
    if staging[b].state != EMPTY then
      error "eviction into a staging entry that is not empty";
    end;
    if lines[m.line].owner != m.reg | bank_of(m.reg) != b then
      error "eviction of a line that holds another register";
    end;
    staging[b].row := row_of(m.reg);
    staging[b].lanes := lines[m.line].lanes;
    staging[b].data := lines[m.line].data;
    for g: group_t do
      if !lines[m.line].lanes[g] then
        undefine staging[b].data[g];
      end;
    end;
    if full_mask(lines[m.line].lanes) then
      staging[b].state := FULL;
    else
      staging[b].state := PARTIAL;
    end;

  case READ:
    if m.allocate then
      lines[m.line].owner := m.reg;
      for g: group_t do
        lines[m.line].lanes[g] := false;
      end;
      undefine lines[m.line].data;
    end;
    b := m.bank;
    ports[b].busy := true;
    ports[b].row := m.row;
    ports[b].target := m.target;
    ports[b].data := banks[b][m.row];
    if m.target = STAGE then
      if staging[b].state != PARTIAL | staging[b].row != m.row then
        error "completion read for an entry that is not partial";
      end;
      staging[b].state := COMPLETING;
    end;

  case WRITE:
    b := m.bank;
    if staging[b].state != FULL then
      error "write of a staging entry that is not complete";
    end;
    banks[b][staging[b].row] := staging[b].data;
    staging[b].state := EMPTY;
    undefine staging[b].row;
    undefine staging[b].lanes;
    undefine staging[b].data;

  case FILL:
    l := m.line;
    if buses[m.target].reg != m.reg | lines[l].owner != m.reg then
      error "fill from a bus that holds another register";
    end;
    for g: group_t do
      if !lines[l].lanes[g] then
        lines[l].data[g] := buses[m.target].data[g];
        lines[l].lanes[g] := true;
      end;
    end;

  case MERGE:
    l := m.line;
    if fifo_count = 0 then
      error "merge with an empty writeback FIFO";
    end;
    if fifo[0].reg != m.reg then
      error "merge of a result for another register";
    end;
    if m.allocate then
      lines[l].owner := m.reg;
      for g: group_t do
        lines[l].lanes[g] := false;
      end;
      undefine lines[l].data;
    elsif lines[l].owner != m.reg then
      error "merge into a line that holds another register";
    end;
    for g: group_t do
      if fifo[0].mask[g] then
        lines[l].data[g] := true;
        lines[l].lanes[g] := true;
      end;
    end;
    for i: fifo_index_t do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];

  case OPERANDS:
    for n: source_t do
      if m.op_valid[n] then
        l := m.op_line[n];
        if lines[l].owner != m.op_reg[n] then
          error "operand from a line that holds another register";
        end;
        for g: group_t do
          if lines[l].lanes[g] then
            value := lines[l].data[g];
          elsif m.op_read[n] & buses[n].reg = m.op_reg[n] then
            value := buses[n].data[g];
          else
            error "operand lane neither in the line nor on the bus";
          end;
          if !value then
            error "operand lane differs from the architectural value";
          end;
        end;
      end;
    end;
    for n: source_t do
      if m.op_valid[n] & m.op_read[n] then
        buses[n].loaded := false;
        undefine buses[n].reg;
        undefine buses[n].data;
      end;
    end;
    if m.dest_valid then
      returning[m.dest] := true;
    end;
  end;
end;

-- The slice takes every command that is not waiting for read data
procedure drain();
begin
  while head_ready() do
    take_command();
  end;
end;

procedure send(m: message_t);
begin
  if channel_count = CHANNEL_DEPTH then
    error "command channel overflow";
  end;
  channel[channel_count] := m;
  channel_count := channel_count + 1;
  drain();
end;

procedure blank(var m: message_t);
begin
  undefine m;
  m.allocate := false;
end;

procedure send_evict(l: line_t);
var
  m: message_t;
begin
  blank(m);
  m.kind := EVICT;
  m.line := l;
  m.bank := bank_of(tags[l].reg);
  m.reg := tags[l].reg;
  send(m);
  staging_tags[m.bank].row := row_of(tags[l].reg);
  if full_mask(tags[l].lanes) then
    staging_tags[m.bank].state := VIEW_FULL;
  else
    staging_tags[m.bank].state := VIEW_NEEDS_READ;
  end;
end;

procedure send_read(b: bank_t; row: row_t; t: target_t; r: register_t);
var
  m: message_t;
begin
  blank(m);
  m.kind := READ;
  m.bank := b;
  m.row := row;
  m.target := t;
  m.reg := r;
  send(m);
end;

-- The line is cleared for its new register in the same command as the read
procedure send_allocating_read(l: line_t; r: register_t; t: target_t);
var
  m: message_t;
begin
  blank(m);
  m.kind := READ;
  m.bank := bank_of(r);
  m.row := row_of(r);
  m.target := t;
  m.reg := r;
  m.line := l;
  m.allocate := true;
  send(m);
end;

procedure send_fill(l: line_t; t: target_t; r: register_t);
var
  m: message_t;
begin
  blank(m);
  m.kind := FILL;
  m.line := l;
  m.target := t;
  m.reg := r;
  send(m);
end;

-- The lanes send nothing while a command or read data is on its way, to bound the interleavings
function quiet(): boolean;
begin
  return channel_count = 0 & forall b: bank_t do !ports[b].busy end;
end;

-- RESET

startstate "reset"
begin
  for l: line_t do
    tags[l].valid := false;
    undefine tags[l].reg;
    tags[l].dirty := false;
    for g: group_t do
      tags[l].lanes[g] := false;
      lines[l].lanes[g] := false;
    end;
    tags[l].fill_pending := false;
    tags[l].pinned := false;
    undefine lines[l].owner;
    undefine lines[l].data;
  end;

  for b: bank_t do
    staging_tags[b].state := VIEW_EMPTY;
    undefine staging_tags[b].row;
    staging[b].state := EMPTY;
    undefine staging[b].row;
    undefine staging[b].lanes;
    undefine staging[b].data;
    ports[b].busy := false;
    undefine ports[b].row;
    undefine ports[b].target;
    undefine ports[b].data;
    for row: row_t do
      for g: group_t do
        banks[b][row][g] := true;
      end;
    end;
  end;

  for n: source_t do
    buses[n].loaded := false;
    undefine buses[n].reg;
    undefine buses[n].data;
  end;

  instruction.active := false;
  undefine instruction.source;
  undefine instruction.dest_valid;
  undefine instruction.dest;

  for r: register_t do
    pending[r] := false;
    expected[r] := false;
    returning[r] := false;
  end;

  undefine fifo_tags;
  fifo_tag_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine channel;
  channel_count := 0;
end;

-- ISSUE

ruleset s0: register_t; s1: 0..REGISTERS; d: 0..REGISTERS do
  rule "issue"
    quiet()
    & !instruction.active
    & s1 > s0
    & !pending[s0]
    & (s1 = REGISTERS | !pending[s1])
    & (d = REGISTERS | (!pending[d] & outstanding() < FIFO_DEPTH))
  ==>
  begin
    instruction.active := true;
    for n: source_t do
      undefine instruction.source[n].line;
      instruction.source[n].done := false;
      instruction.source[n].read := false;
    end;
    instruction.source[0].valid := true;
    instruction.source[0].reg := s0;
    if s1 = REGISTERS then
      instruction.source[1].valid := false;
      undefine instruction.source[1].reg;
      instruction.source[1].done := true;
    else
      instruction.source[1].valid := true;
      instruction.source[1].reg := s1;
    end;
    if d = REGISTERS then
      instruction.dest_valid := false;
      undefine instruction.dest;
    else
      instruction.dest_valid := true;
      instruction.dest := d;
      pending[d] := true;
      expected[d] := true;
    end;
  end;
end;

-- DELIVERY

procedure deliver_when_done();
var
  m: message_t;
begin
  if forall n: source_t do instruction.source[n].done end then
    blank(m);
    m.kind := OPERANDS;
    for n: source_t do
      m.op_valid[n] := instruction.source[n].valid;
      if instruction.source[n].valid then
        m.op_line[n] := instruction.source[n].line;
        m.op_reg[n] := instruction.source[n].reg;
        m.op_read[n] := instruction.source[n].read;
        tags[instruction.source[n].line].pinned := false;
        tags[instruction.source[n].line].fill_pending := false;
      else
        m.op_read[n] := false;
      end;
    end;
    m.dest_valid := instruction.dest_valid;
    if instruction.dest_valid then
      m.dest := instruction.dest;
    end;
    send(m);
    instruction.active := false;
    undefine instruction.source;
    undefine instruction.dest_valid;
    undefine instruction.dest;
  end;
end;

-- SOURCE LOOKUP

function source_waits(n: source_t): boolean;
begin
  return instruction.active
       & instruction.source[n].valid
       & !instruction.source[n].done;
end;

function cached(r: register_t): boolean;
begin
  return exists l: line_t do tags[l].valid & tags[l].reg = r end;
end;

ruleset n: source_t; l: line_t do
  rule "source hits a complete line"
    source_waits(n)
    & tags[l].valid
    & tags[l].reg = instruction.source[n].reg
    & full_mask(tags[l].lanes)
    & channel_count < CHANNEL_DEPTH
  ==>
  begin
    tags[l].pinned := true;
    instruction.source[n].done := true;
    instruction.source[n].line := l;
    instruction.source[n].read := false;
    deliver_when_done();
  end;

  rule "source hits a partial line"
    source_waits(n)
    & tags[l].valid
    & tags[l].reg = instruction.source[n].reg
    & !full_mask(tags[l].lanes)
    & !staged_row(instruction.source[n].reg)
    & channel_count + 3 <= CHANNEL_DEPTH
  ==>
  var
    r: register_t;
  begin
    r := instruction.source[n].reg;
    send_read(bank_of(r), row_of(r), n, r);
    send_fill(l, n, r);
    for g: group_t do
      tags[l].lanes[g] := true;
    end;
    tags[l].fill_pending := true;
    tags[l].pinned := true;
    instruction.source[n].done := true;
    instruction.source[n].line := l;
    instruction.source[n].read := true;
    deliver_when_done();
  end;

  rule "source misses"
    source_waits(n)
    & !cached(instruction.source[n].reg)
    & victim_ok(l)
    & !staged_row(instruction.source[n].reg)
    & channel_count + 4 <= CHANNEL_DEPTH
  ==>
  var
    r: register_t;
  begin
    r := instruction.source[n].reg;
    if tags[l].valid & tags[l].dirty then
      send_evict(l);
    end;

    -- The entry loaded just above counts for the wait too
    assert !staged_row(r) "victim evicted for a source that must wait";

    send_allocating_read(l, r, n);
    send_fill(l, n, r);
    tags[l].valid := true;
    tags[l].reg := r;
    tags[l].dirty := false;
    for g: group_t do
      tags[l].lanes[g] := true;
    end;
    tags[l].fill_pending := true;
    tags[l].pinned := true;
    instruction.source[n].done := true;
    instruction.source[n].line := l;
    instruction.source[n].read := true;
    deliver_when_done();
  end;
end;

-- WRITEBACK ACCEPTANCE

ruleset r: register_t; m0: boolean; m1: boolean do
  rule "result arrives"
    quiet()
    & returning[r]
  ==>
  begin
    assert expected[r] "result for a register that is not expected";
    assert fifo_count < FIFO_DEPTH "writeback FIFO overflow";
    returning[r] := false;
    expected[r] := false;
    fifo_tags[fifo_tag_count].reg := r;
    fifo_tags[fifo_tag_count].mask[0] := m0;
    fifo_tags[fifo_tag_count].mask[1] := m1;
    fifo_tag_count := fifo_tag_count + 1;
    fifo[fifo_count].reg := r;
    fifo[fifo_count].mask := fifo_tags[fifo_tag_count - 1].mask;
    fifo_count := fifo_count + 1;
  end;
end;

-- WRITEBACK MERGE

procedure pop_fifo_tags();
begin
  for i: fifo_index_t do
    if i + 1 < fifo_tag_count then
      fifo_tags[i] := fifo_tags[i + 1];
    end;
  end;
  fifo_tag_count := fifo_tag_count - 1;
  undefine fifo_tags[fifo_tag_count];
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
        if !isundefined(lines[l].owner) & lines[l].owner = r & lines[l].lanes[g] then
          lines[l].data[g] := false;
        end;
      end;
      if staging[b].state != EMPTY & staging[b].row = row_of(r) & staging[b].lanes[g] then
        staging[b].data[g] := false;
      end;
      if ports[b].busy & ports[b].row = row_of(r) then
        ports[b].data[g] := false;
      end;
      for n: source_t do
        if buses[n].loaded & buses[n].reg = r then
          buses[n].data[g] := false;
        end;
      end;
    end;
  end;
  pending[r] := false;
end;

ruleset l: line_t do
  rule "result hits"
    fifo_tag_count > 0
    & channel_count < CHANNEL_DEPTH
    & tags[l].valid
    & tags[l].reg = fifo_tags[0].reg
  ==>
  var
    m: message_t;
  begin
    merge_ghost(fifo_tags[0].reg, fifo_tags[0].mask);
    blank(m);
    m.kind := MERGE;
    m.line := l;
    m.reg := fifo_tags[0].reg;
    send(m);
    tags[l].dirty := true;
    for g: group_t do
      tags[l].lanes[g] := tags[l].lanes[g] | fifo_tags[0].mask[g];
    end;
    pop_fifo_tags();
  end;
end;

ruleset v: line_t do
  rule "result misses"
    fifo_tag_count > 0
    & channel_count + 2 <= CHANNEL_DEPTH
    & victim_ok(v)
    & !cached(fifo_tags[0].reg)
  ==>
  var
    m: message_t;
  begin
    merge_ghost(fifo_tags[0].reg, fifo_tags[0].mask);
    if tags[v].valid & tags[v].dirty then
      send_evict(v);
    end;
    blank(m);
    m.kind := MERGE;
    m.line := v;
    m.reg := fifo_tags[0].reg;
    m.allocate := true;
    send(m);
    tags[v].valid := true;
    tags[v].reg := fifo_tags[0].reg;
    tags[v].dirty := true;
    tags[v].lanes := fifo_tags[0].mask;
    pop_fifo_tags();
  end;
end;

-- STAGING STEPS

ruleset b: bank_t do
  rule "completion read"
    staging_tags[b].state = VIEW_NEEDS_READ
    & channel_count < CHANNEL_DEPTH
  ==>
  begin
    send_read(b, staging_tags[b].row, STAGE, 0);
    staging_tags[b].state := VIEW_READING;
  end;

  rule "staged write"
    staging_tags[b].state = VIEW_FULL
    & channel_count < CHANNEL_DEPTH
  ==>
  var
    m: message_t;
  begin
    blank(m);
    m.kind := WRITE;
    m.bank := b;
    send(m);
    staging_tags[b].state := VIEW_EMPTY;
    undefine staging_tags[b].row;
  end;
end;

-- SRAM read data, one step after the read
ruleset b: bank_t do
  rule "read data returns"
    ports[b].busy
  ==>
  var
    n: source_t;
  begin
    if ports[b].target = STAGE then
      if staging[b].state != COMPLETING | staging[b].row != ports[b].row then
        error "completion data for an entry that is not completing";
      end;
      for g: group_t do
        if !staging[b].lanes[g] then
          staging[b].data[g] := ports[b].data[g];
          staging[b].lanes[g] := true;
        end;
      end;
      staging[b].state := FULL;
      staging_tags[b].state := VIEW_FULL;
    else
      n := ports[b].target;
      if buses[n].loaded then
        error "read data onto a bus that is still in use";
      end;
      buses[n].loaded := true;
      buses[n].reg := ports[b].row * BANKS + b;
      buses[n].data := ports[b].data;
    end;
    ports[b].busy := false;
    undefine ports[b].row;
    undefine ports[b].target;
    undefine ports[b].data;
    drain();
  end;
end;

-- OWNERSHIP

invariant "one line per register"
  forall i: line_t do forall j: line_t do
    (i != j & tags[i].valid & tags[j].valid) -> tags[i].reg != tags[j].reg
  end end;

invariant "pending results fit the FIFO"
  outstanding() <= FIFO_DEPTH;

invariant "tag and data FIFOs agree"
  fifo_tag_count <= fifo_count
  & forall i: fifo_index_t do
      i < fifo_tag_count -> fifo_tags[i].reg = fifo[fifo_count - fifo_tag_count + i].reg
    end;

-- DEADLOCK

liveness "drains"
  !instruction.active & fifo_count = 0 & channel_count = 0;
