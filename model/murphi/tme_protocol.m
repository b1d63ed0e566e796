-- TME message protocol

const
  CACHES: 2;
  ENTRIES: 2;
  QUEUES: 2;
  TILES: QUEUES;
  SAMPLES: 2;
  REPORT_DEPTH: 1;
  RESETS: 1;

  -- design switches, true in the design
  INVALIDATE_WAITS_FOR_RETIRE: true;
  COMPARE_AT_ENTRY: true;
  RETIRE_COUNT_KEPT_BY_RST: true;

  -- software rule, true for a correct driver
  HOLD_CONTEXT_DURING_UPDATE: true;

type
  CacheId: 0..CACHES-1;
  EntryId: 0..ENTRIES-1;
  TileId: 0..TILES-1;
  QueueId: 0..QUEUES-1;
  Count: 0..SAMPLES;
  Row: 0..CACHES;
  Depth: 0..REPORT_DEPTH;
  Slot: 0..REPORT_DEPTH-1;

  EntryState: enum { ENTRY_INVALID, ENTRY_WALKING, ENTRY_VALID };

  CacheEntry: record
    state: EntryState;
    tile: TileId;
    old: boolean;
  end;

  Report: record
    evict: boolean;
    entry: EntryId;
    tile: TileId;
  end;

  Link: record
    valid: boolean;
    report: Report;
  end;

  ReportQueue: record
    count: Depth;
    slots: array [Slot] of Report;
  end;

  ShadowTag: record
    valid: boolean;
    tile: TileId;
  end;

  CoreState: enum { CORE_RESET, CORE_CLEARING, CORE_RUN };
  PassState: enum { PASS_IDLE, PASS_DRAIN, PASS_SWEEP, PASS_FINISH };

  -- one update per queue: UNMAP, INVALIDATE, FENCE of tile q
  QueueState: enum { QUEUE_IDLE, QUEUE_UNMAP, QUEUE_WRITE, QUEUE_INVALIDATE,
                     QUEUE_PASS, QUEUE_FENCE, QUEUE_DONE };

  Update: record
    state: QueueState;
    target: Count;
  end;

  RangeEntry: record
    valid: boolean;
    in_pass: boolean;
  end;

var
  -- caches
  cache: array [CacheId] of array [EntryId] of CacheEntry;
  link: array [CacheId] of Link;
  retires_owed: array [CacheId] of 0..ENTRIES+1;
  issued: Count;

  -- engine
  core: CoreState;
  clear_row: Row;
  resets_done: 0..RESETS;
  report_queue: array [CacheId] of ReportQueue;
  store: array [CacheId] of array [EntryId] of ShadowTag;
  invalidate_pending: array [CacheId] of array [EntryId] of boolean;
  pass: PassState;
  sweep_row: Row;
  range_queue: array [QueueId] of RangeEntry;
  retire_count: Count;

  -- software and page table
  update: array [QueueId] of Update;
  pte_written: array [TileId] of boolean;
  fenced: array [TileId] of boolean;

function update_open(q: QueueId): boolean;
begin
  return update[q].state = QUEUE_UNMAP
       | update[q].state = QUEUE_WRITE
       | update[q].state = QUEUE_INVALIDATE;
end;

function walk_allowed(k: TileId): boolean;
begin
  if HOLD_CONTEXT_DURING_UPDATE then
    return forall q: QueueId do !update_open(q) end;
  end;
  return !update_open(k);
end;

function in_range(k: TileId): boolean;
begin
  return range_queue[k].valid & range_queue[k].in_pass;
end;

function report_ready(c: CacheId): boolean;
begin
  return core = CORE_RUN & pass != PASS_DRAIN
       & report_queue[c].count < REPORT_DEPTH;
end;

function fill_pending(c: CacheId; e: EntryId; k: TileId): boolean;
begin
  if link[c].valid & !link[c].report.evict
     & link[c].report.entry = e & link[c].report.tile = k then
    return true;
  end;
  return exists i: Slot do
    i < report_queue[c].count & !report_queue[c].slots[i].evict
    & report_queue[c].slots[i].entry = e & report_queue[c].slots[i].tile = k
  end;
end;

function queues_empty(): boolean;
begin
  return forall c: CacheId do report_queue[c].count = 0 end;
end;

function invalidates_empty(): boolean;
begin
  return forall c: CacheId do
    forall e: EntryId do !invalidate_pending[c][e] end
  end;
end;

procedure clear_entry(c: CacheId; e: EntryId);
begin
  cache[c][e].state := ENTRY_INVALID;
  undefine cache[c][e].tile;
  undefine cache[c][e].old;
end;

procedure clear_tag(c: CacheId; e: EntryId);
begin
  store[c][e].valid := false;
  undefine store[c][e].tile;
end;

procedure drop_report_queue(c: CacheId);
begin
  report_queue[c].count := 0;
  undefine report_queue[c].slots;
end;

startstate "power up"
begin
  for c: CacheId do
    for e: EntryId do
      clear_entry(c, e);
      clear_tag(c, e);
      invalidate_pending[c][e] := false;
    end;
    link[c].valid := false;
    undefine link[c].report;
    retires_owed[c] := 0;
    drop_report_queue(c);
  end;
  issued := 0;
  core := CORE_RUN;
  undefine clear_row;
  resets_done := 0;
  pass := PASS_IDLE;
  undefine sweep_row;
  for q: QueueId do
    range_queue[q].valid := false;
    range_queue[q].in_pass := false;
    update[q].state := QUEUE_IDLE;
    undefine update[q].target;
  end;
  retire_count := 0;
  for k: TileId do
    pte_written[k] := false;
    fenced[k] := false;
  end;
end;

-- Texture caches

ruleset c: CacheId; e: EntryId; k: TileId do
  rule "walk issue"
    cache[c][e].state = ENTRY_INVALID & issued < SAMPLES & walk_allowed(k)
  ==>
  begin
    cache[c][e].state := ENTRY_WALKING;
    cache[c][e].tile := k;
    cache[c][e].old := false;
    issued := issued + 1;
  end;
end;

ruleset c: CacheId; e: EntryId do
  -- The walk read its PTE when it was issued and can return after the PTE changed.
  rule "walk return"
    cache[c][e].state = ENTRY_WALKING & !link[c].valid
  ==>
  begin
    cache[c][e].state := ENTRY_VALID;
    link[c].valid := true;
    link[c].report.evict := false;
    link[c].report.entry := e;
    link[c].report.tile := cache[c][e].tile;
  end;

  rule "evict"
    cache[c][e].state = ENTRY_VALID & !link[c].valid
  ==>
  begin
    link[c].valid := true;
    link[c].report.evict := true;
    link[c].report.entry := e;
    undefine link[c].report.tile;
    clear_entry(c, e);
  end;
end;

ruleset c: CacheId do
  rule "retire"
    retires_owed[c] > 0
  ==>
  begin
    retires_owed[c] := retires_owed[c] - 1;
    assert retire_count < SAMPLES "retire without a sample";
    retire_count := retire_count + 1;
  end;

  rule "invalidate delivered"
    exists e: EntryId do invalidate_pending[c][e] end
  ==>
  begin
    for e: EntryId do
      if invalidate_pending[c][e] then
        switch cache[c][e].state
          case ENTRY_VALID:
            clear_entry(c, e);
          case ENTRY_WALKING:
            -- the walk reports its fill when it returns
          case ENTRY_INVALID:
        else
          error "invalidate in unknown entry state";
        end;
        invalidate_pending[c][e] := false;
      end;
    end;
  end;
end;

-- Report intake and write

ruleset c: CacheId do
  rule "report accepted"
    link[c].valid & report_ready(c)
  ==>
  var r: Report;
  begin
    r := link[c].report;
    if report_queue[c].count = REPORT_DEPTH then
      error "report taken with its queue full";
    end;
    report_queue[c].slots[report_queue[c].count] := r;
    report_queue[c].count := report_queue[c].count + 1;

    if !r.evict then
      if COMPARE_AT_ENTRY & pass = PASS_SWEEP & in_range(r.tile) then
        invalidate_pending[c][r.entry] := true;
      end;
      retires_owed[c] := retires_owed[c] + 1;
    end;

    link[c].valid := false;
    undefine link[c].report;
  end;

  rule "report written"
    core = CORE_RUN & report_queue[c].count > 0
  ==>
  var r: Report;
  begin
    r := report_queue[c].slots[0];
    if r.evict then
      clear_tag(c, r.entry);
    else
      store[c][r.entry].valid := true;
      store[c][r.entry].tile := r.tile;
    end;

    for i: Slot do
      if i + 1 < report_queue[c].count then
        report_queue[c].slots[i] := report_queue[c].slots[i + 1];
      end;
    end;
    report_queue[c].count := report_queue[c].count - 1;
    undefine report_queue[c].slots[report_queue[c].count];
  end;
end;

-- Software

ruleset q: QueueId do
  -- The retire target counts every sample issued before the update is submitted.
  rule "submit update"
    update[q].state = QUEUE_IDLE & core != CORE_RESET
  ==>
  begin
    update[q].state := QUEUE_UNMAP;
    update[q].target := issued;
  end;
end;

-- Sequencer and write link

ruleset q: QueueId do
  rule "dispatch unmap"
    update[q].state = QUEUE_UNMAP & core != CORE_RESET
  ==>
  begin
    update[q].state := QUEUE_WRITE;
  end;

  rule "pte write accepted"
    update[q].state = QUEUE_WRITE & core != CORE_RESET
  ==>
  begin
    for c: CacheId do
      for e: EntryId do
        if cache[c][e].state != ENTRY_INVALID then
          if cache[c][e].tile = q then
            cache[c][e].old := true;
          end;
        end;
      end;
    end;
    pte_written[q] := true;
    fenced[q] := false;
    update[q].state := QUEUE_INVALIDATE;
  end;

  rule "dispatch invalidate"
    update[q].state = QUEUE_INVALIDATE & core != CORE_RESET
    & (!INVALIDATE_WAITS_FOR_RETIRE | retire_count >= update[q].target)
    & !range_queue[q].valid
  ==>
  begin
    range_queue[q].valid := true;
    range_queue[q].in_pass := false;
    update[q].state := QUEUE_PASS;
  end;

  rule "fence complete"
    update[q].state = QUEUE_FENCE & core != CORE_RESET
    & retire_count >= update[q].target
  ==>
  begin
    fenced[q] := true;
    update[q].state := QUEUE_DONE;
  end;
end;

-- Passes

rule "pass begin"
  core = CORE_RUN & pass = PASS_IDLE
  & exists q: QueueId do range_queue[q].valid end
==>
begin
  for q: QueueId do
    range_queue[q].in_pass := range_queue[q].valid;
  end;
  pass := PASS_DRAIN;
end;

rule "pass start"
  core = CORE_RUN & pass = PASS_DRAIN & queues_empty()
==>
begin
  pass := PASS_SWEEP;
  sweep_row := 0;
end;

rule "sweep row"
  core = CORE_RUN & pass = PASS_SWEEP
==>
begin
  for e: EntryId do
    if store[sweep_row][e].valid then
      if in_range(store[sweep_row][e].tile) then
        invalidate_pending[sweep_row][e] := true;
      end;
    end;
  end;
  sweep_row := sweep_row + 1;
  if sweep_row = CACHES then
    pass := PASS_FINISH;
    undefine sweep_row;
  end;
end;

rule "pass complete"
  core = CORE_RUN & pass = PASS_FINISH & invalidates_empty()
==>
begin
  for q: QueueId do
    if range_queue[q].in_pass then
      if update[q].state != QUEUE_PASS then
        error "pass completes a range that no INVALIDATE is waiting for";
      end;
      update[q].state := QUEUE_FENCE;
      range_queue[q].valid := false;
      range_queue[q].in_pass := false;
      end;
  end;
  pass := PASS_IDLE;
end;

-- Core reset alone

rule "rst_n asserted"
  resets_done < RESETS & core = CORE_RUN
==>
begin
  resets_done := resets_done + 1;
  core := CORE_RESET;
  pass := PASS_IDLE;
  undefine sweep_row;
  for c: CacheId do
    drop_report_queue(c);
    for e: EntryId do
      invalidate_pending[c][e] := false;
    end;
  end;

  -- Commands not yet complete are lost, and the driver submits them again.
  for q: QueueId do
    range_queue[q].valid := false;
    range_queue[q].in_pass := false;
    if update[q].state != QUEUE_DONE then
      update[q].state := QUEUE_IDLE;
      undefine update[q].target;
    end;
  end;

  if !RETIRE_COUNT_KEPT_BY_RST then
    retire_count := 0;
  end;
end;

rule "rst_n released"
  core = CORE_RESET
==>
begin
  core := CORE_CLEARING;
  clear_row := 0;
end;

rule "clear row"
  core = CORE_CLEARING
==>
begin
  for e: EntryId do
    clear_tag(clear_row, e);
    invalidate_pending[clear_row][e] := true;
  end;
  clear_row := clear_row + 1;
  if clear_row = CACHES then
    core := CORE_RUN;
    undefine clear_row;
  end;
end;

-- End of run

rule "all fences posted"
  forall q: QueueId do update[q].state = QUEUE_DONE end
==>
begin
end;

-- Properties

invariant "ownership"
  forall c: CacheId do forall e: EntryId do
    cache[c][e].state = ENTRY_VALID
    ->
    ((store[c][e].valid & store[c][e].tile = cache[c][e].tile)
     | fill_pending(c, e, cache[c][e].tile)
     | invalidate_pending[c][e]
     | core = CORE_RESET
     | (core = CORE_CLEARING & c >= clear_row))
  end end;

invariant "data"
  forall c: CacheId do forall e: EntryId do
    cache[c][e].state = ENTRY_VALID
    ->
    !(cache[c][e].old & fenced[cache[c][e].tile])
  end end;

invariant "order"
  forall q: QueueId do
    (update[q].state = QUEUE_FENCE | update[q].state = QUEUE_DONE)
    -> pte_written[q] & !range_queue[q].valid
  end;
