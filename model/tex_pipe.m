-- Texture L1 bank and scheduler pipeline, one rule per clock edge

const
  BANKS: 2;
  WAYS: 2;               -- one set per bank
  BLOCKS: 2;             -- block addresses, 0 is the null request
  BANK0_BLOCKS: 2;       -- blocks that quads use in bank 0
  BANK1_BLOCKS: 1;       -- and in bank 1
  QUADS: 4;              -- quads between the front and the filter
  REQ_CREDITS: 2;        -- input buffer entries
  MISS_CREDITS: 1;
  FILTER_CREDITS: 8;
  QUEUE_DEPTH: 3;
  TRACKERS: 2;
  IN_FLIGHT: 4;          -- lines of advanced, unreleased entries
  PARITY_ERRORS: 2;
  NULL_REQUESTS: true;   -- quads may leave a bank out
  RUN_STOPS: false;      -- run may fall between any two clocks
  START_SET: 1;          -- 0 healthy banks, 1 every BIST outcome, 2 bank 0 always refetches
  FORWARD: true;         -- register file read of the row written on the same edge

type
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  block_t: 0..BLOCKS;
  tracker_t: 0..TRACKERS-1;
  pointer_t: 0..2*QUEUE_DEPTH-1;
  quad_t: array [bank_t] of block_t;

  entry_t: record
    null: boolean;
    line: way_t;
    block: block_t;      -- the block the quad asked for, used only by checks
  end;

  slot_entry_t: record
    valid: boolean;
    entry: entry_t;
  end;

  indexed_entry_t: record
    valid: boolean;
    index: pointer_t;
    entry: entry_t;
  end;

  line_t: record
    tag: block_t;
    valid: boolean;
    pending: boolean;
    erred: boolean;
    deleted: boolean;
    refcount: 0..QUEUE_DEPTH;
    parity_seen: 0..2;   -- parity errors since allocation, used only by checks
  end;

  miss_t: record
    valid: boolean;
    line: way_t;
    tag: block_t;
  end;

  half_t: 0..1;

  sample_t: record
    valid: boolean;
    half: half_t;
    index: pointer_t;    -- the entry read, used only by checks
    null: boolean;
    line: way_t;
    data: block_t;
    parity: boolean;     -- parity mismatch on a texel in use
    forced: boolean;
  end;

  output_t: record
    valid: boolean;
    half: half_t;
    index: pointer_t;
    data: block_t;
    fault: boolean;
    forced: boolean;
    line: way_t;
    tag: block_t;
  end;

  capture_t: record
    valid: boolean;
    line: way_t;
    forced: boolean;
  end;

  refetch_t: record
    valid: boolean;
    line: way_t;
    data: block_t;
  end;

  fill_half_t: record
    valid: boolean;
    line: way_t;
    refetch: boolean;
    data: block_t;
  end;

  low_half_t: record
    valid: boolean;
    index: pointer_t;
    data: quad_t;
  end;

  bank_state_t: record
    -- input buffer, entry 0 is the request register
    input_count: 0..REQ_CREDITS;
    input: array [0..REQ_CREDITS-1] of block_t;
    request_credit: boolean;

    -- tags and line state
    lines: array [way_t] of line_t;
    lru: way_t;
    bist_deleted: array [way_t] of boolean;
    always_refetch: array [way_t] of boolean;
    exhausted: boolean;
    miss_credits: 0..MISS_CREDITS;
    miss: miss_t;

    -- queue
    lookup: indexed_entry_t;
    queue: array [0..QUEUE_DEPTH-1] of entry_t;
    write_pointer: pointer_t;
    read_pointer: pointer_t;
    release_pointer: pointer_t;
    head: slot_entry_t;
    next: slot_entry_t;
    queue_read: indexed_entry_t;
    in_flight_count: 0..IN_FLIGHT;
    in_flight: array [0..IN_FLIGHT-1] of entry_t;
    half_read: boolean;  -- first half sampled, second not yet, used only by checks

    -- data side
    sram: array [way_t] of block_t;
    sample: sample_t;
    output: output_t;
    capture: capture_t;

    -- fill and refetch
    fill_low: fill_half_t;
    fill_high: fill_half_t;
    write_due: boolean;
    refetch: refetch_t;
    awaited: boolean;
  end;

  refetch_request_t: record
    valid: boolean;
    line: way_t;
    tag: block_t;
    forced: boolean;     -- used only by checks
  end;

  tracker_state_t: record
    busy: boolean;
    returning: boolean;
    bank: bank_t;
    line: way_t;
    refetch: boolean;
    address: block_t;
  end;

  fill_bus_t: record
    valid: boolean;
    bank: bank_t;
    beat: 0..1;
    line: way_t;
    refetch: boolean;
    data: block_t;
  end;

  state_t: record
    bank: array [bank_t] of bank_state_t;

    -- front
    request_credits: array [bank_t] of 0..REQ_CREDITS;

    -- scheduler, each stage with the half it holds
    advance: boolean;
    advance_half: half_t;
    half_open: boolean;  -- first half advanced, second not yet
    sampled: boolean;
    sampled_half: half_t;
    returned: boolean;
    returned_half: half_t;
    texel_low: low_half_t;
    texel_valid: boolean;
    release: boolean;
    rewind: boolean;
    rewind_refetch: array [bank_t] of boolean;
    refetch_request: array [bank_t] of refetch_request_t;
    filter_credits: 0..FILTER_CREDITS;
    credit_returned: boolean;

    -- miss path
    miss_count: array [bank_t] of 0..MISS_CREDITS;
    misses: array [bank_t] of array [0..MISS_CREDITS-1] of miss_t;
    miss_credit: array [bank_t] of boolean;
    refetch_slot: array [bank_t] of refetch_request_t;
    trackers: array [tracker_t] of tracker_state_t;
    next_bank: bank_t;
    second_beat: boolean;
    second_tracker: tracker_t;
    fill_bus: fill_bus_t;

    -- filter and checks
    at_filter: 0..FILTER_CREDITS;
    issued_count: 0..QUADS;
    issued: array [0..QUADS-1] of quad_t;
    parity_budget: 0..PARITY_ERRORS;
    rewinds: 0..BANKS;   -- rewinds since a quad was last returned
  end;

var
  st: state_t;

-- Pointers

function distance(first: pointer_t; last: pointer_t): 0..2*QUEUE_DEPTH-1;
begin
  return (last + 2*QUEUE_DEPTH - first) % (2*QUEUE_DEPTH);
end;

function step(p: pointer_t; n: 0..2): pointer_t;
begin
  return (p + n) % (2*QUEUE_DEPTH);
end;

-- entry allocated at index i (written to the queue, or in the lookup register)
function allocated(var s: state_t; b: bank_t; i: pointer_t): boolean;
begin
  return distance(s.bank[b].release_pointer, i) < distance(s.bank[b].release_pointer, s.bank[b].write_pointer);
end;

function entry_at(var s: state_t; b: bank_t; i: pointer_t): entry_t;
begin
  if s.bank[b].lookup.valid then
    if s.bank[b].lookup.index = i then
      return s.bank[b].lookup.entry;
    end;
  end;
  return s.bank[b].queue[i % QUEUE_DEPTH];
end;

-- Line state

function usable(var s: state_t; b: bank_t; w: way_t): boolean;
begin
  return !s.bank[b].lines[w].deleted & !s.bank[b].bist_deleted[w];
end;

function other_usable(var s: state_t; b: bank_t; w: way_t): boolean;
begin
  for v: way_t do
    if v != w & usable(s, b, v) then
      return true;
    end;
  end;
  return false;
end;

function victim_ok(var s: state_t; b: bank_t; w: way_t): boolean;
begin
  return usable(s, b, w) & !s.bank[b].lines[w].pending & s.bank[b].lines[w].refcount = 0;
end;

function victim(var s: state_t; b: bank_t): 0..WAYS;
begin
  if victim_ok(s, b, s.bank[b].lru) then
    return s.bank[b].lru;
  end;
  for w: way_t do
    if victim_ok(s, b, w) then
      return w;
    end;
  end;
  return WAYS;
end;

function hit_way(var s: state_t; b: bank_t; block: block_t): 0..WAYS;
begin
  for w: way_t do
    if s.bank[b].lines[w].valid & s.bank[b].lines[w].tag = block then
      return w;
    end;
  end;
  return WAYS;
end;

-- Ready signals, the only combinational bank outputs

function entry_ready(var s: state_t; b: bank_t; e: slot_entry_t): boolean;
begin
  if !e.valid | s.bank[b].awaited then
    return false;
  end;
  return e.entry.null | !s.bank[b].lines[e.entry.line].pending;
end;

function head_ready(var s: state_t; b: bank_t): boolean;
begin
  return entry_ready(s, b, s.bank[b].head);
end;

function next_ready(var s: state_t; b: bank_t): boolean;
begin
  return entry_ready(s, b, s.bank[b].next);
end;

-- the read on this edge takes its data from the SRAM and is parity checked
function reads_sram(var s: state_t; b: bank_t): boolean;
var
  e: entry_t;
begin
  if !s.advance then
    return false;
  end;
  e := s.bank[b].head.entry;
  if e.null then
    return false;
  end;
  if s.bank[b].refetch.valid then
    if s.bank[b].refetch.line = e.line then
      return false;
    end;
  end;
  return !s.bank[b].lines[e.line].deleted & !s.bank[b].always_refetch[e.line];
end;

-- only the second half moves the head on
function head_moves(var s: state_t): boolean;
begin
  return s.advance & s.advance_half = 1;
end;

function fill_block(var s: state_t): boolean;
begin
  return s.fill_bus.valid & s.fill_bus.beat = 1;
end;

function bank_error(var s: state_t): boolean;
begin
  return s.returned & exists b: bank_t do s.bank[b].output.fault end;
end;

-- Candidates for the head and next registers: the registers themselves, the
-- lookup result written on this edge, or the register file read issued on
-- the last edge.
function candidate(var o: state_t; b: bank_t; i: pointer_t): slot_entry_t;
var
  r: slot_entry_t;
begin
  r.valid := false;
  undefine r.entry;
  if !allocated(o, b, i) then
    return r;
  end;
  r.valid := true;
  if o.bank[b].head.valid & o.bank[b].read_pointer = i then
    r.entry := o.bank[b].head.entry;
  elsif o.bank[b].next.valid & step(o.bank[b].read_pointer, 1) = i then
    r.entry := o.bank[b].next.entry;
  elsif o.bank[b].lookup.valid & o.bank[b].lookup.index = i then
    r.entry := o.bank[b].lookup.entry;
  elsif o.bank[b].queue_read.valid & o.bank[b].queue_read.index = i then
    r.entry := o.bank[b].queue_read.entry;
  else
    r.valid := false;
  end;
  return r;
end;

procedure clear_slot(var e: slot_entry_t);
begin
  e.valid := false;
  undefine e.entry;
end;

-- One bank on one clock edge; o is the state before the edge

procedure bank_edge(var o: state_t; var n: state_t; b: bank_t; parity: boolean);
var
  ob: bank_state_t;
  e: entry_t;
  w: 0..WAYS;
  done: boolean;
  allocate: boolean;
  line: way_t;
  r: pointer_t;
  k: 0..REQ_CREDITS;
  f: entry_t;
begin
  ob := o.bank[b];

  -- lookup of the request register
  done := false;
  allocate := false;
  n.bank[b].lookup.valid := false;
  undefine n.bank[b].lookup.index;
  undefine n.bank[b].lookup.entry;
  n.bank[b].miss.valid := false;
  undefine n.bank[b].miss.line;
  undefine n.bank[b].miss.tag;
  if ob.input_count > 0 & distance(ob.release_pointer, ob.write_pointer) < QUEUE_DEPTH then
    e.block := ob.input[0];
    e.null := e.block = 0;
    e.line := 0;
    if e.null then
      done := true;
    else
      w := hit_way(o, b, e.block);
      if w < WAYS then
        done := true;
      else
        w := victim(o, b);
        if w < WAYS & ob.miss_credits > 0 then
          done := true;
          allocate := true;
        end;
      end;
      if done then
        e.line := w;
      end;
    end;
  end;
  if done then
    n.bank[b].lookup.valid := true;
    n.bank[b].lookup.index := ob.write_pointer;
    n.bank[b].lookup.entry := e;
    n.bank[b].write_pointer := step(ob.write_pointer, 1);
    if !e.null then
      n.bank[b].lru := (e.line = 0 ? 1 : 0);
      if allocate then
        assert ob.lines[e.line].refcount = 0 & !ob.lines[e.line].pending "victim in use";
        n.bank[b].lines[e.line].tag := e.block;
        n.bank[b].lines[e.line].valid := true;
        n.bank[b].lines[e.line].pending := true;
        n.bank[b].lines[e.line].erred := false;
        n.bank[b].lines[e.line].refcount := 1;
        n.bank[b].lines[e.line].parity_seen := 0;
        n.bank[b].sram[e.line] := 0;
        n.bank[b].miss_credits := ob.miss_credits - 1;
        n.bank[b].miss.valid := true;
        n.bank[b].miss.line := e.line;
        n.bank[b].miss.tag := e.block;
      else
        n.bank[b].lines[e.line].refcount := ob.lines[e.line].refcount + 1;
      end;
    end;
  end;

  -- input buffer
  n.bank[b].request_credit := done;
  if done then
    k := 0;
    while k + 1 < ob.input_count do
      n.bank[b].input[k] := ob.input[k + 1];
      k := k + 1;
    end;
    n.bank[b].input_count := ob.input_count - 1;
    undefine n.bank[b].input[n.bank[b].input_count];
  end;

  if o.miss_credit[b] then
    assert n.bank[b].miss_credits < MISS_CREDITS "miss credit beyond the initial count";
    n.bank[b].miss_credits := n.bank[b].miss_credits + 1;
  end;

  -- queue write of the last lookup
  if ob.lookup.valid then
    assert distance(ob.release_pointer, ob.lookup.index) < QUEUE_DEPTH "queue overwrites an unreleased entry";
    n.bank[b].queue[ob.lookup.index % QUEUE_DEPTH] := ob.lookup.entry;
  end;

  -- release
  if o.release then
    assert !o.rewind "release and rewind together";
    assert ob.in_flight_count > 0 "release with no entry read";
    f := ob.in_flight[0];
    if !f.null then
      assert n.bank[b].lines[f.line].refcount > 0 "release of a line with no reference";
      n.bank[b].lines[f.line].refcount := n.bank[b].lines[f.line].refcount - 1;
    end;
    k := 0;
    while k + 1 < ob.in_flight_count do
      n.bank[b].in_flight[k] := ob.in_flight[k + 1];
      k := k + 1;
    end;
    n.bank[b].in_flight_count := ob.in_flight_count - 1;
    undefine n.bank[b].in_flight[n.bank[b].in_flight_count];
    undefine n.bank[b].queue[ob.release_pointer % QUEUE_DEPTH];
    n.bank[b].release_pointer := step(ob.release_pointer, 1);
    if ob.refetch.valid then
      n.bank[b].refetch.valid := false;
      undefine n.bank[b].refetch.line;
      undefine n.bank[b].refetch.data;
    end;
  end;

  -- SRAM read of one half of the head on an advance edge
  n.bank[b].sample.valid := false;
  undefine n.bank[b].sample.half;
  undefine n.bank[b].sample.index;
  undefine n.bank[b].sample.null;
  undefine n.bank[b].sample.line;
  undefine n.bank[b].sample.data;
  undefine n.bank[b].sample.parity;
  undefine n.bank[b].sample.forced;
  if o.advance then
    assert !o.rewind "advance and rewind together";
    assert !ob.write_due "advance on the fill write edge";
    assert head_ready(o, b) "advance of an entry that is not ready";
    e := ob.head.entry;
    if o.advance_half = 1 then
      assert ob.half_read "second half without its first";
      assert n.bank[b].in_flight_count < IN_FLIGHT "in-flight list overflow";
      n.bank[b].in_flight[n.bank[b].in_flight_count] := e;
      n.bank[b].in_flight_count := n.bank[b].in_flight_count + 1;
      n.bank[b].half_read := false;
    else
      assert !ob.half_read "first half of an entry already half read";
      n.bank[b].half_read := true;
    end;
    n.bank[b].sample.valid := true;
    n.bank[b].sample.half := o.advance_half;
    n.bank[b].sample.index := ob.read_pointer;
    n.bank[b].sample.null := e.null;
    n.bank[b].sample.line := e.line;
    n.bank[b].sample.parity := false;
    n.bank[b].sample.forced := false;
    n.bank[b].sample.data := 0;
    if e.null then
    elsif ob.refetch.valid & ob.refetch.line = e.line then
      n.bank[b].sample.data := ob.refetch.data;
    elsif ob.lines[e.line].deleted | ob.always_refetch[e.line] then
      n.bank[b].sample.forced := true;
    else
      n.bank[b].sample.data := ob.sram[e.line];
      n.bank[b].sample.parity := parity;
    end;
  end;

  -- head, next and the register file read
  if o.rewind then
    n.bank[b].read_pointer := n.bank[b].release_pointer;
    clear_slot(n.bank[b].head);
    clear_slot(n.bank[b].next);
    n.bank[b].in_flight_count := 0;
    undefine n.bank[b].in_flight;
    n.bank[b].half_read := false;
  else
    n.bank[b].read_pointer := step(ob.read_pointer, head_moves(o) ? 1 : 0);
    n.bank[b].head := candidate(o, b, n.bank[b].read_pointer);
    if n.bank[b].head.valid then
      n.bank[b].next := candidate(o, b, step(n.bank[b].read_pointer, 1));
    else
      clear_slot(n.bank[b].next);
    end;
  end;
  r := n.bank[b].read_pointer;
  if n.bank[b].head.valid then
    r := step(r, 1);
    if n.bank[b].next.valid then
      r := step(r, 1);
    end;
  end;
  n.bank[b].queue_read.valid := false;
  undefine n.bank[b].queue_read.index;
  undefine n.bank[b].queue_read.entry;
  if allocated(o, b, r) then
    n.bank[b].queue_read.valid := true;
    n.bank[b].queue_read.index := r;
    if ob.lookup.valid & ob.lookup.index = r then
      -- the register file returns the old row when it is written on the
      -- read edge, so the entry being written is forwarded instead
      if FORWARD then
        n.bank[b].queue_read.entry := ob.lookup.entry;
      else
        n.bank[b].queue_read.entry := ob.queue[r % QUEUE_DEPTH];
      end;
    else
      n.bank[b].queue_read.entry := ob.queue[r % QUEUE_DEPTH];
    end;
  end;

  -- crossbar, parity and the output register
  n.bank[b].output.valid := false;
  undefine n.bank[b].output.half;
  undefine n.bank[b].output.index;
  n.bank[b].output.data := 0;
  n.bank[b].output.fault := false;
  undefine n.bank[b].output.forced;
  undefine n.bank[b].output.line;
  undefine n.bank[b].output.tag;
  if ob.sample.valid then
    n.bank[b].output.valid := true;
    n.bank[b].output.half := ob.sample.half;
    n.bank[b].output.index := ob.sample.index;
    n.bank[b].output.data := ob.sample.data;
    if ob.sample.parity | ob.sample.forced then
      n.bank[b].output.fault := true;
      n.bank[b].output.data := 0;
      n.bank[b].output.forced := ob.sample.forced;
      n.bank[b].output.line := ob.sample.line;
      n.bank[b].output.tag := ob.lines[ob.sample.line].tag;
    end;
  end;

  -- first error since the last rewind; an error registered on the rewind
  -- edge belongs to a squashed quad and is dropped
  if o.rewind then
    n.bank[b].capture.valid := false;
    undefine n.bank[b].capture.line;
    undefine n.bank[b].capture.forced;
  elsif !ob.capture.valid & n.bank[b].output.fault then
    n.bank[b].capture.valid := true;
    n.bank[b].capture.line := n.bank[b].output.line;
    n.bank[b].capture.forced := n.bank[b].output.forced;
  end;

  -- line state on a rewind with refetch
  if o.rewind & o.rewind_refetch[b] then
    assert ob.capture.valid "refetch without a captured error";
    assert ob.capture.line = o.refetch_request[b].line & ob.capture.forced = o.refetch_request[b].forced
      "captured error is not the failing quad's";
    assert !ob.awaited "second refetch while one is awaited";
    assert !ob.refetch.valid "refetch while the refetch register is held";
    n.bank[b].awaited := true;
    line := ob.capture.line;
    if !ob.capture.forced then
      if ob.lines[line].parity_seen < 2 then
        n.bank[b].lines[line].parity_seen := ob.lines[line].parity_seen + 1;
      end;
      if !ob.lines[line].erred then
        n.bank[b].lines[line].erred := true;
      elsif !other_usable(o, b, line) then
        n.bank[b].exhausted := true;
      else
        n.bank[b].lines[line].valid := false;
        n.bank[b].lines[line].deleted := true;
        n.bank[b].sram[line] := 0;
      end;
    end;
  end;

  -- fill register and the line write on the edge after the high half
  n.bank[b].write_due := false;
  if ob.write_due then
    assert ob.fill_low.valid & ob.fill_high.valid "fill write with a half missing";
    assert ob.fill_low.line = ob.fill_high.line & ob.fill_low.refetch = ob.fill_high.refetch &
           ob.fill_low.data = ob.fill_high.data "fill register holds halves of two fills";
    line := ob.fill_high.line;
    if ob.fill_high.refetch then
      assert ob.awaited "refetch fill that the bank does not await";
      assert !o.release "refetch register loaded and freed on one edge";
      n.bank[b].refetch.valid := true;
      n.bank[b].refetch.line := line;
      n.bank[b].refetch.data := ob.fill_high.data;
      n.bank[b].awaited := false;
      if !ob.lines[line].deleted then
        n.bank[b].sram[line] := ob.fill_high.data;
      end;
    else
      assert ob.lines[line].pending "fill for a line that is not pending";
      assert ob.lines[line].tag = ob.fill_high.data "fill for a line that changed its block";
      n.bank[b].sram[line] := ob.fill_high.data;
      n.bank[b].lines[line].pending := false;
    end;
    n.bank[b].fill_low.valid := false;
    undefine n.bank[b].fill_low.line;
    undefine n.bank[b].fill_low.refetch;
    undefine n.bank[b].fill_low.data;
    n.bank[b].fill_high.valid := false;
    undefine n.bank[b].fill_high.line;
    undefine n.bank[b].fill_high.refetch;
    undefine n.bank[b].fill_high.data;
  end;
  if o.fill_bus.valid & o.fill_bus.bank = b then
    if o.fill_bus.beat = 0 then
      n.bank[b].fill_low.valid := true;
      n.bank[b].fill_low.line := o.fill_bus.line;
      n.bank[b].fill_low.refetch := o.fill_bus.refetch;
      n.bank[b].fill_low.data := o.fill_bus.data;
    else
      n.bank[b].fill_high.valid := true;
      n.bank[b].fill_high.line := o.fill_bus.line;
      n.bank[b].fill_high.refetch := o.fill_bus.refetch;
      n.bank[b].fill_high.data := o.fill_bus.data;
      n.bank[b].write_due := true;
    end;
  end;

  -- nothing reads the tag of a deleted line that no entry names, so it is
  -- cleared to keep such states together
  for v: way_t do
    if n.bank[b].lines[v].deleted & n.bank[b].lines[v].refcount = 0 then
      n.bank[b].lines[v].tag := 0;
    end;
  end;
end;

-- Scheduler, filter credits and the texel output

procedure back_edge(var o: state_t; var n: state_t; run: boolean);
var
  failed: boolean;
  second: boolean;
  ready: boolean;
  advance: boolean;
  high: boolean;
  gain: 0..2;
begin
  failed := bank_error(o);

  -- advance decision; a second half waits only for a fill write or a rewind
  second := o.half_open;
  if second then
    advance := !fill_block(o) & !o.rewind & !failed;
  else
    if head_moves(o) then
      ready := forall b: bank_t do next_ready(o, b) end;
    else
      ready := forall b: bank_t do head_ready(o, b) end;
    end;
    advance := run & o.filter_credits > 0 & !fill_block(o) & !o.rewind & !failed & ready;
  end;

  n.advance := advance;
  if advance then
    n.advance_half := (second ? 1 : 0);
  else
    undefine n.advance_half;
  end;
  if advance then
    n.half_open := !second;
  else
    n.half_open := second & !failed;
  end;

  -- halves in flight
  n.sampled := o.advance & !failed;
  n.returned := o.sampled & !failed;
  if n.sampled then
    n.sampled_half := o.advance_half;
  else
    undefine n.sampled_half;
  end;
  if n.returned then
    n.returned_half := o.sampled_half;
  else
    undefine n.returned_half;
  end;
  high := o.returned & !failed & o.returned_half = 1;
  n.texel_valid := high;
  n.release := high;
  n.rewind := failed;
  for b: bank_t do
    n.rewind_refetch[b] := failed & o.bank[b].output.fault;
    n.refetch_request[b].valid := n.rewind_refetch[b];
    if n.rewind_refetch[b] then
      n.refetch_request[b].line := o.bank[b].output.line;
      n.refetch_request[b].tag := o.bank[b].output.tag;
      n.refetch_request[b].forced := o.bank[b].output.forced;
    else
      undefine n.refetch_request[b].line;
      undefine n.refetch_request[b].tag;
      undefine n.refetch_request[b].forced;
    end;
  end;

  -- the bank outputs hold the half that the top expects, from one entry
  if o.returned then
    for b: bank_t do
      assert o.bank[b].output.valid & o.bank[b].output.half = o.returned_half
        "bank output is not the half the top expects";
      assert o.bank[b].output.index = o.bank[0].output.index "banks read different entries";
    end;
  end;

  -- every bank can fail the oldest quad once, then it reads the refetch register
  if failed then
    assert o.rewinds < BANKS "replay does not end";
    n.rewinds := o.rewinds + 1;
  end;

  -- low half of the texel register, loaded only by a first half and dropped
  -- with a failing quad
  if failed | high then
    n.texel_low.valid := false;
    undefine n.texel_low.index;
    undefine n.texel_low.data;
  elsif o.returned & o.returned_half = 0 then
    assert !o.texel_low.valid "low half overwritten before its high half";
    n.texel_low.valid := true;
    n.texel_low.index := o.bank[0].output.index;
    for b: bank_t do
      n.texel_low.data[b] := o.bank[b].output.data;
    end;
  end;

  -- the quad on its way to the filter, with its high half and texel_valid
  if high then
    n.rewinds := 0;
    assert o.issued_count > 0 "quad returned that was never sent";
    assert o.texel_low.valid "high half without its low half";
    for b: bank_t do
      assert o.bank[b].output.index = o.texel_low.index "low and high halves of two quads";
      assert o.bank[b].output.index = o.bank[b].release_pointer "quad returned is not the oldest unreleased";
      assert o.texel_low.data[b] = o.issued[0][b] & o.bank[b].output.data = o.issued[0][b]
        "quad returned with wrong data or out of order";
    end;
    for i := 0 to QUADS-2 do
      if i + 1 < o.issued_count then
        n.issued[i] := o.issued[i + 1];
      end;
    end;
    n.issued_count := o.issued_count - 1;
    undefine n.issued[n.issued_count];
    assert o.at_filter < FILTER_CREDITS "filter receives more quads than credits";
    n.at_filter := o.at_filter + 1;
  end;

  -- a first half takes the credit. A squash gives back the failing quad's
  -- credit and that of the younger quad when its first half is in flight.
  gain := 0;
  if failed then
    gain := 1;
    if (o.advance & o.advance_half = 0) | (o.sampled & o.sampled_half = 0) then
      gain := 2;
    end;
  end;
  n.filter_credits := o.filter_credits + (o.credit_returned ? 1 : 0) + gain - (advance & !second ? 1 : 0);

  -- the filter consumes a quad in the clock after it arrives
  n.credit_returned := o.at_filter > 0;
  if o.at_filter > 0 then
    n.at_filter := n.at_filter - 1;
  end;
end;

-- L2 and the miss path

procedure miss_edge(var o: state_t; var n: state_t; l2: 0..TRACKERS);
var
  b: bank_t;
  t: tracker_t;
  found: boolean;
  k: 0..MISS_CREDITS;
  free: 0..TRACKERS;
begin
  -- issue: refetch slots first, then the miss queues in turn
  free := TRACKERS;
  for i: tracker_t do
    if free = TRACKERS & !o.trackers[i].busy then
      free := i;
    end;
  end;
  for c: bank_t do
    n.miss_credit[c] := false;
  end;
  found := false;
  if free < TRACKERS then
    t := free;
    for c: bank_t do
      if !found & o.refetch_slot[c].valid then
        found := true;
        n.trackers[t].busy := true;
        n.trackers[t].returning := false;
        n.trackers[t].bank := c;
        n.trackers[t].line := o.refetch_slot[c].line;
        n.trackers[t].refetch := true;
        n.trackers[t].address := o.refetch_slot[c].tag;
        n.refetch_slot[c].valid := false;
        undefine n.refetch_slot[c].line;
        undefine n.refetch_slot[c].tag;
        undefine n.refetch_slot[c].forced;
      end;
    end;
    for i := 0 to BANKS-1 do
      b := (o.next_bank + i) % BANKS;
      if !found & o.miss_count[b] > 0 then
        found := true;
        n.trackers[t].busy := true;
        n.trackers[t].returning := false;
        n.trackers[t].bank := b;
        n.trackers[t].line := o.misses[b][0].line;
        n.trackers[t].refetch := false;
        n.trackers[t].address := o.misses[b][0].tag;
        k := 0;
        while k + 1 < o.miss_count[b] do
          n.misses[b][k] := o.misses[b][k + 1];
          k := k + 1;
        end;
        n.miss_count[b] := o.miss_count[b] - 1;
        undefine n.misses[b][n.miss_count[b]];
        n.miss_credit[b] := true;
        n.next_bank := (b + 1) % BANKS;
      end;
    end;
  end;

  -- misses and refetches arriving from the banks and the scheduler
  for c: bank_t do
    if o.bank[c].miss.valid then
      assert n.miss_count[c] < MISS_CREDITS "miss queue overflow";
      n.misses[c][n.miss_count[c]] := o.bank[c].miss;
      n.miss_count[c] := n.miss_count[c] + 1;
    end;
    if o.refetch_request[c].valid then
      assert !n.refetch_slot[c].valid "refetch slot overflow";
      n.refetch_slot[c] := o.refetch_request[c];
    end;
  end;

  -- L2 beats, low half first, onto the fill bus
  n.second_beat := false;
  undefine n.second_tracker;
  if o.second_beat then
    t := o.second_tracker;
    n.fill_bus.valid := true;
    n.fill_bus.bank := o.trackers[t].bank;
    n.fill_bus.beat := 1;
    n.fill_bus.line := o.trackers[t].line;
    n.fill_bus.refetch := o.trackers[t].refetch;
    n.fill_bus.data := o.trackers[t].address;
    n.trackers[t].busy := false;
    undefine n.trackers[t].returning;
    undefine n.trackers[t].bank;
    undefine n.trackers[t].line;
    undefine n.trackers[t].refetch;
    undefine n.trackers[t].address;
  elsif l2 > 0 then
    t := l2 - 1;
    n.fill_bus.valid := true;
    n.fill_bus.bank := o.trackers[t].bank;
    n.fill_bus.beat := 0;
    n.fill_bus.line := o.trackers[t].line;
    n.fill_bus.refetch := o.trackers[t].refetch;
    n.fill_bus.data := o.trackers[t].address;
    n.trackers[t].returning := true;
    n.second_beat := true;
    n.second_tracker := t;
  else
    n.fill_bus.valid := false;
    undefine n.fill_bus.bank;
    undefine n.fill_bus.beat;
    undefine n.fill_bus.line;
    undefine n.fill_bus.refetch;
    undefine n.fill_bus.data;
  end;
end;

-- Reset

procedure reset_all();
begin
  for b: bank_t do
    undefine st.bank[b];
    st.bank[b].input_count := 0;
    st.bank[b].request_credit := false;
    for w: way_t do
      st.bank[b].lines[w].tag := 0;
      st.bank[b].lines[w].valid := false;
      st.bank[b].lines[w].pending := false;
      st.bank[b].lines[w].erred := false;
      st.bank[b].lines[w].deleted := false;
      st.bank[b].lines[w].refcount := 0;
      st.bank[b].lines[w].parity_seen := 0;
      st.bank[b].bist_deleted[w] := false;
      st.bank[b].always_refetch[w] := false;
      st.bank[b].sram[w] := 0;
    end;
    st.bank[b].lru := 0;
    st.bank[b].exhausted := false;
    st.bank[b].miss_credits := MISS_CREDITS;
    st.bank[b].miss.valid := false;
    st.bank[b].lookup.valid := false;
    st.bank[b].write_pointer := 0;
    st.bank[b].read_pointer := 0;
    st.bank[b].release_pointer := 0;
    st.bank[b].head.valid := false;
    st.bank[b].next.valid := false;
    st.bank[b].queue_read.valid := false;
    st.bank[b].in_flight_count := 0;
    st.bank[b].half_read := false;
    st.bank[b].sample.valid := false;
    st.bank[b].output.valid := false;
    st.bank[b].output.data := 0;
    st.bank[b].output.fault := false;
    st.bank[b].capture.valid := false;
    st.bank[b].fill_low.valid := false;
    st.bank[b].fill_high.valid := false;
    st.bank[b].write_due := false;
    st.bank[b].refetch.valid := false;
    st.bank[b].awaited := false;

    st.request_credits[b] := REQ_CREDITS;
    st.rewind_refetch[b] := false;
    undefine st.refetch_request[b];
    st.refetch_request[b].valid := false;
    st.miss_count[b] := 0;
    undefine st.misses[b];
    st.miss_credit[b] := false;
    undefine st.refetch_slot[b];
    st.refetch_slot[b].valid := false;
  end;
  st.advance := false;
  st.half_open := false;
  st.sampled := false;
  st.returned := false;
  st.texel_low.valid := false;
  st.texel_valid := false;
  st.release := false;
  st.rewind := false;
  st.filter_credits := FILTER_CREDITS;
  st.credit_returned := false;
  for t: tracker_t do
    undefine st.trackers[t];
    st.trackers[t].busy := false;
  end;
  st.next_bank := 0;
  st.second_beat := false;
  undefine st.second_tracker;
  undefine st.fill_bus;
  st.fill_bus.valid := false;
  st.at_filter := 0;
  st.issued_count := 0;
  undefine st.issued;
  st.parity_budget := PARITY_ERRORS;
  st.rewinds := 0;
end;

-- BIST results survive reset, so a bank may start with ways out of service.
-- With both ways failed, way 0 is deleted and way 1 always refetches.

ruleset bist0: 0..2; bist1: 0..2 do
  startstate "after memory test"
    assume START_SET = 1 | (START_SET = 0 & bist0 = 0 & bist1 = 0) |
           (START_SET = 2 & bist0 = 2 & bist1 = 0);
    reset_all();
    if bist0 >= 1 then st.bank[0].bist_deleted[0] := true; end;
    if bist0 = 2 then st.bank[0].always_refetch[1] := true; end;
    if bist1 >= 1 then st.bank[1].bist_deleted[0] := true; end;
    if bist1 = 2 then st.bank[1].always_refetch[1] := true; end;
  end;
end;

-- One clock edge. The environment chooses whether a quad arrives, whether
-- the SRAM read on this edge fails parity in each bank, whether L2 starts a
-- fill, and whether run is high.

function front_can_send(var s: state_t): boolean;
begin
  return s.issued_count < QUADS & forall b: bank_t do s.request_credits[b] > 0 end;
end;

function l2_can_start(var s: state_t; t: tracker_t): boolean;
begin
  return !s.second_beat & s.trackers[t].busy & !s.trackers[t].returning;
end;

ruleset q0: 0..BANK0_BLOCKS; q1: 0..BANK1_BLOCKS; fail0: boolean; fail1: boolean; l2: 0..TRACKERS;
        run: boolean do
  rule "clock"
    ((q0 = 0 & q1 = 0) | (front_can_send(st) & (NULL_REQUESTS | (q0 != 0 & q1 != 0)))) &
    (run | RUN_STOPS) &
    (!fail0 | reads_sram(st, 0)) & (!fail1 | reads_sram(st, 1)) &
    (fail0 ? 1 : 0) + (fail1 ? 1 : 0) <= st.parity_budget &
    (l2 = 0 | l2_can_start(st, l2 - 1))
  ==>
  var
    o: state_t;
    n: state_t;
    accept: boolean;
    q: quad_t;
  begin
    o := st;
    n := st;

    bank_edge(o, n, 0, fail0);
    bank_edge(o, n, 1, fail1);
    back_edge(o, n, run);
    miss_edge(o, n, l2);

    -- front, every bank takes the quad on the same edge
    accept := q0 != 0 | q1 != 0;
    q[0] := q0;
    q[1] := q1;
    for b: bank_t do
      if accept then
        assert n.bank[b].input_count < REQ_CREDITS "request without room in the input buffer";
        n.bank[b].input[n.bank[b].input_count] := q[b];
        n.bank[b].input_count := n.bank[b].input_count + 1;
      end;
      n.request_credits[b] := o.request_credits[b] - (accept ? 1 : 0) + (o.bank[b].request_credit ? 1 : 0);
    end;
    if accept then
      n.issued[n.issued_count] := q;
      n.issued_count := n.issued_count + 1;
    end;
    n.parity_budget := o.parity_budget - (fail0 ? 1 : 0) - (fail1 ? 1 : 0);
    st := n;
  end;
end;

-- Queue

function references(var s: state_t; b: bank_t; w: way_t): 0..2*QUEUE_DEPTH;
var
  n: 0..2*QUEUE_DEPTH;
  e: entry_t;
  i: pointer_t;
begin
  n := 0;
  i := s.bank[b].release_pointer;
  while i != s.bank[b].write_pointer do
    e := entry_at(s, b, i);
    if !e.null & e.line = w then
      n := n + 1;
    end;
    i := step(i, 1);
  end;
  return n;
end;

function blocks_held(var s: state_t; b: bank_t): boolean;
var
  e: entry_t;
  i: pointer_t;
begin
  i := s.bank[b].release_pointer;
  while i != s.bank[b].write_pointer do
    e := entry_at(s, b, i);
    if !e.null then
      if s.bank[b].lines[e.line].tag != e.block then
        return false;
      end;
    end;
    i := step(i, 1);
  end;
  return true;
end;

invariant "a queued entry's line still holds its block"
  forall b: bank_t do blocks_held(st, b) end;

invariant "reference count equals the queued entries that name the line"
  forall b: bank_t do forall w: way_t do
    st.bank[b].lines[w].refcount = references(st, b, w)
  end end;

invariant "pointers in order"
  forall b: bank_t do
    distance(st.bank[b].release_pointer, st.bank[b].read_pointer) <=
      distance(st.bank[b].release_pointer, st.bank[b].write_pointer) &
    distance(st.bank[b].release_pointer, st.bank[b].write_pointer) <= QUEUE_DEPTH
  end;

function head_and_next_ok(var s: state_t; b: bank_t): boolean;
var
  e: entry_t;
  i: pointer_t;
begin
  i := s.bank[b].read_pointer;
  if s.bank[b].head.valid then
    if !allocated(s, b, i) then
      return false;
    end;
    e := entry_at(s, b, i);
    if s.bank[b].head.entry != e then
      return false;
    end;
  end;
  if s.bank[b].next.valid then
    i := step(i, 1);
    if !s.bank[b].head.valid | !allocated(s, b, i) then
      return false;
    end;
    e := entry_at(s, b, i);
    if s.bank[b].next.entry != e then
      return false;
    end;
  end;
  return true;
end;

invariant "head and next hold the two oldest unread entries"
  forall b: bank_t do head_and_next_ok(st, b) end;

function in_flight_ok(var s: state_t; b: bank_t): boolean;
var
  e: entry_t;
  i: pointer_t;
begin
  if s.bank[b].in_flight_count != distance(s.bank[b].release_pointer, s.bank[b].read_pointer) then
    return false;
  end;
  i := s.bank[b].release_pointer;
  for k := 0 to IN_FLIGHT-1 do
    if k < s.bank[b].in_flight_count then
      e := entry_at(s, b, i);
      if s.bank[b].in_flight[k] != e then
        return false;
      end;
      i := step(i, 1);
    end;
  end;
  return true;
end;

invariant "the in-flight list holds the entries read and not released"
  forall b: bank_t do in_flight_ok(st, b) end;

-- Misses and refetches

function misses_for(var s: state_t; b: bank_t; w: way_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  if s.bank[b].miss.valid then
    if s.bank[b].miss.line = w then n := n + 1; end;
  end;
  for i := 0 to MISS_CREDITS-1 do
    if i < s.miss_count[b] then
      if s.misses[b][i].line = w then n := n + 1; end;
    end;
  end;
  for t: tracker_t do
    if s.trackers[t].busy then
      if s.trackers[t].bank = b & s.trackers[t].line = w & !s.trackers[t].refetch then n := n + 1; end;
    end;
  end;
  if s.fill_bus.valid then
    if s.fill_bus.beat = 1 & s.fill_bus.bank = b & s.fill_bus.line = w & !s.fill_bus.refetch then n := n + 1; end;
  end;
  if s.bank[b].write_due then
    if s.bank[b].fill_high.line = w & !s.bank[b].fill_high.refetch then n := n + 1; end;
  end;
  return n;
end;

invariant "a pending line has exactly one miss outstanding"
  forall b: bank_t do forall w: way_t do
    st.bank[b].lines[w].pending ? misses_for(st, b, w) = 1 : misses_for(st, b, w) = 0
  end end;

invariant "a pending line is referenced"
  forall b: bank_t do forall w: way_t do
    st.bank[b].lines[w].pending -> st.bank[b].lines[w].refcount > 0
  end end;

function refetches_for(var s: state_t; b: bank_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  if s.refetch_request[b].valid then n := n + 1; end;
  if s.refetch_slot[b].valid then n := n + 1; end;
  for t: tracker_t do
    if s.trackers[t].busy then
      if s.trackers[t].bank = b & s.trackers[t].refetch then n := n + 1; end;
    end;
  end;
  if s.fill_bus.valid then
    if s.fill_bus.beat = 1 & s.fill_bus.bank = b & s.fill_bus.refetch then n := n + 1; end;
  end;
  if s.bank[b].write_due then
    if s.bank[b].fill_high.refetch then n := n + 1; end;
  end;
  return n;
end;

invariant "an awaited refetch is outstanding exactly once"
  forall b: bank_t do
    (st.bank[b].awaited | st.rewind_refetch[b]) ? refetches_for(st, b) = 1 : refetches_for(st, b) = 0
  end;

invariant "the refetch register holds its line's block"
  forall b: bank_t do
    st.bank[b].refetch.valid -> st.bank[b].lines[st.bank[b].refetch.line].tag = st.bank[b].refetch.data
  end;

-- Line delete

invariant "no block in two valid lines"
  forall b: bank_t do
    !(st.bank[b].lines[0].valid & st.bank[b].lines[1].valid & st.bank[b].lines[0].tag = st.bank[b].lines[1].tag)
  end;

invariant "a set keeps a usable way"
  forall b: bank_t do exists w: way_t do usable(st, b, w) end end;

invariant "a deleted line is not valid or pending"
  forall b: bank_t do forall w: way_t do
    st.bank[b].lines[w].deleted -> (!st.bank[b].lines[w].valid & !st.bank[b].lines[w].pending)
  end end;

invariant "a line with a parity error is erred"
  forall b: bank_t do forall w: way_t do
    st.bank[b].lines[w].parity_seen >= 1 -> st.bank[b].lines[w].erred
  end end;

invariant "a repeat parity error deletes the line unless it is the last usable way"
  forall b: bank_t do forall w: way_t do
    st.bank[b].lines[w].parity_seen = 2 -> (st.bank[b].lines[w].deleted | st.bank[b].exhausted)
  end end;

-- Credits

invariant "request credits are conserved"
  forall b: bank_t do
    st.request_credits[b] + st.bank[b].input_count +
      (st.bank[b].request_credit ? 1 : 0) = REQ_CREDITS
  end;

invariant "miss credits are conserved"
  forall b: bank_t do
    st.bank[b].miss_credits + (st.bank[b].miss.valid ? 1 : 0) + st.miss_count[b] +
      (st.miss_credit[b] ? 1 : 0) = MISS_CREDITS
  end;

-- a quad holds its credit from its first half until the filter has it
function quads_in_flight(var s: state_t): 0..4;
var
  n: 0..4;
begin
  n := (s.half_open ? 1 : 0);
  if s.advance then
    if s.advance_half = 1 then n := n + 1; end;
  end;
  if s.sampled then
    if s.sampled_half = 1 then n := n + 1; end;
  end;
  if s.returned then
    if s.returned_half = 1 then n := n + 1; end;
  end;
  return n;
end;

invariant "filter credits are conserved"
  st.filter_credits + quads_in_flight(st) + st.at_filter + (st.credit_returned ? 1 : 0) = FILTER_CREDITS;

-- Halves

invariant "an idle cache has no half-read entry"
  (!st.advance & !st.sampled & !st.returned & !st.rewind & !st.release) ->
    (!st.half_open & forall b: bank_t do !st.bank[b].half_read end);

invariant "a half-read entry is the head of every bank"
  forall b: bank_t do
    st.bank[b].half_read -> (st.bank[b].head.valid & st.bank[0].half_read)
  end;
