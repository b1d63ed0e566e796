-- TME sweep and report pipeline

const
  BANKS: 2;
  ROWS: 2;
  SLOTS: 1;
  ENTRIES: ROWS * SLOTS;
  REPORT_DEPTH: 2;
  WAIT_DEPTH: 2;

  -- cycles spent stopping intake, and from pass start to completion
  STOP_BOUND: 2 * REPORT_DEPTH + 2;
  PASS_BOUND: 3 * ROWS;

  -- design switches, true in the design
  COMPARE_AT_ENTRY: true;
  SWEEP_READ_AFTER_SLOT: true;
  DRAIN_BEFORE_START: true;
  KEEP_ROW_ON_WRITE: true;

type
  BankId: 0..BANKS-1;
  RowId: 0..ROWS-1;
  SlotId: 0..SLOTS-1;
  EntryId: 0..ENTRIES-1;
  Depth: 0..REPORT_DEPTH;
  QueueSlot: 0..REPORT_DEPTH-1;
  WaitCount: 0..WAIT_DEPTH;
  WaitSlot: 0..WAIT_DEPTH-1;

  -- 0 no report, 1..ENTRIES fill of entry-1, then evicts
  Offer: 0..2 * ENTRIES;
  SecondOffer: 0..(BANKS - 1) * 2 * ENTRIES;

  Report: record
    evict: boolean;
    row: RowId;
    slot: SlotId;
  end;

  Held: record
    valid: boolean;
    report: Report;
  end;

  ReportQueue: record
    count: Depth;
    slots: array [QueueSlot] of Report;
  end;

  Waiting: record
    row: RowId;
    slot: SlotId;
  end;

  WaitQueue: record
    count: WaitCount;
    slots: array [WaitSlot] of Waiting;
  end;

  RowData: array [SlotId] of boolean;

  Stage: record
    valid: boolean;
    row: RowId;
    data: array [BankId] of RowData;
  end;

  Invalidate: record
    valid: boolean;
    row: RowId;
    mask: RowData;
  end;

  PassState: enum { PASS_IDLE, PASS_STOP, PASS_SWEEP, PASS_FINISH };
  BankOp: enum { OP_NONE, OP_SWEEP, OP_SLOT_READ, OP_SLOT_WRITE };

var
  -- banks and their read data
  store: array [BankId] of array [RowId] of RowData;
  bank_data: array [BankId] of RowData;
  last_op: BankOp;
  sweep_row_read: RowId;
  slot_report: array [BankId] of Held;

  -- report intake
  input_register: array [BankId] of Held;
  report_queue: array [BankId] of ReportQueue;
  ready: array [BankId] of boolean;

  -- sweep pipeline
  tag_register: Stage;
  hit_register: Stage;
  wait_queue: array [BankId] of WaitQueue;
  link_output: array [BankId] of Invalidate;

  -- pass control
  range_waiting: boolean;
  range_register: boolean;
  pass: PassState;
  next_row: 0..ROWS;
  slot_since_read: boolean;
  cycles: 0..PASS_BOUND + 1;

  -- texture caches as the engine must see them
  holds: array [BankId] of array [RowId] of RowData;
  owed: array [BankId] of array [RowId] of RowData;

function fill_in_flight(b: BankId; r: RowId; s: SlotId): boolean;
begin
  if input_register[b].valid & !input_register[b].report.evict
     & input_register[b].report.row = r & input_register[b].report.slot = s then
    return true;
  end;
  if slot_report[b].valid & !slot_report[b].report.evict
     & slot_report[b].report.row = r & slot_report[b].report.slot = s then
    return true;
  end;
  return exists i: QueueSlot do
    i < report_queue[b].count & !report_queue[b].slots[i].evict
    & report_queue[b].slots[i].row = r & report_queue[b].slots[i].slot = s
  end;
end;

function intake_empty(): boolean;
begin
  return forall b: BankId do
    !input_register[b].valid & report_queue[b].count = 0 & !slot_report[b].valid
  end;
end;

function sweep_pipeline_empty(): boolean;
begin
  return last_op != OP_SWEEP & !tag_register.valid & !hit_register.valid
    & forall b: BankId do wait_queue[b].count = 0 & !link_output[b].valid end;
end;

function one_if(x: boolean): 0..1;
begin
  if x then
    return 1;
  end;
  return 0;
end;

function any_hit(b: BankId): boolean;
begin
  return exists s: SlotId do hit_register.data[b][s] end;
end;

procedure clear_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.row;
  undefine stage.data;
end;

procedure clear_held(var held: Held);
begin
  held.valid := false;
  undefine held.report;
end;

procedure clear_invalidate(var inv: Invalidate);
begin
  inv.valid := false;
  undefine inv.row;
  undefine inv.mask;
end;

startstate "after clear walk"
begin
  for b: BankId do
    for r: RowId do
      for s: SlotId do
        store[b][r][s] := false;
        holds[b][r][s] := false;
        owed[b][r][s] := false;
      end;
    end;
    undefine bank_data[b];
    clear_held(slot_report[b]);
    clear_held(input_register[b]);
    report_queue[b].count := 0;
    undefine report_queue[b].slots;
    ready[b] := true;
    wait_queue[b].count := 0;
    undefine wait_queue[b].slots;
    clear_invalidate(link_output[b]);
  end;
  last_op := OP_NONE;
  undefine sweep_row_read;
  clear_stage(tag_register);
  clear_stage(hit_register);
  range_waiting := false;
  range_register := false;
  pass := PASS_IDLE;
  undefine next_row;
  slot_since_read := false;
  cycles := 0;
end;

rule "range arrives"
  !range_waiting
==>
begin
  range_waiting := true;
end;

ruleset offer0: Offer; offer1: SecondOffer do
  rule "clock"
    true
  ==>
  var
    offer: array [BankId] of Offer;
    accepted: array [BankId] of Held;
    active: boolean;
    op: BankOp;
    any_report: boolean;
    r: Report;
    stopping: boolean;
  begin
    for b: BankId do
      if b = 0 then
        offer[b] := offer0;
      else
        offer[b] := offer1;
      end;
    end;
    active := pass = PASS_SWEEP;

    -- Drop invalidated entries at the caches
    for b: BankId do
      if link_output[b].valid then
        for s: SlotId do
          if link_output[b].mask[s] then
            holds[b][link_output[b].row][s] := false;
            owed[b][link_output[b].row][s] := false;
          end;
        end;
      end;
    end;

    -- Take offered reports where ready was asserted
    for b: BankId do
      clear_held(accepted[b]);
      if ready[b] & offer[b] != 0 then
        accepted[b].valid := true;
        if offer[b] <= ENTRIES then
          accepted[b].report.evict := false;
          accepted[b].report.row := (offer[b] - 1) / SLOTS;
          accepted[b].report.slot := (offer[b] - 1) % SLOTS;
          holds[b][accepted[b].report.row][accepted[b].report.slot] := true;
        else
          accepted[b].report.evict := true;
          accepted[b].report.row := (offer[b] - ENTRIES - 1) / SLOTS;
          accepted[b].report.slot := (offer[b] - ENTRIES - 1) % SLOTS;
          holds[b][accepted[b].report.row][accepted[b].report.slot] := false;
          owed[b][accepted[b].report.row][accepted[b].report.slot] := false;
        end;
      end;
    end;

    -- Advance the hit pipeline to the link output registers
    for b: BankId do
      if hit_register.valid & any_hit(b) then
        link_output[b].valid := true;
        link_output[b].row := hit_register.row;
        link_output[b].mask := hit_register.data[b];
      elsif wait_queue[b].count > 0 then
        link_output[b].valid := true;
        link_output[b].row := wait_queue[b].slots[0].row;
        for s: SlotId do
          link_output[b].mask[s] := s = wait_queue[b].slots[0].slot;
        end;
        for i: WaitSlot do
          if i + 1 < wait_queue[b].count then
            wait_queue[b].slots[i] := wait_queue[b].slots[i + 1];
          end;
        end;
        wait_queue[b].count := wait_queue[b].count - 1;
        undefine wait_queue[b].slots[wait_queue[b].count];
      else
        clear_invalidate(link_output[b]);
      end;
    end;

    -- Compare the tag register with the range registers
    if tag_register.valid then
      hit_register.valid := true;
      hit_register.row := tag_register.row;
      for b: BankId do
        for s: SlotId do
          hit_register.data[b][s] := tag_register.data[b][s] & range_register;
        end;
      end;
    else
      clear_stage(hit_register);
    end;

    -- Register the sweep read data
    if last_op = OP_SWEEP then
      tag_register.valid := true;
      tag_register.row := sweep_row_read;
      tag_register.data := bank_data;
    else
      clear_stage(tag_register);
    end;

    -- Choose the bank operation of this cycle
    any_report := exists b: BankId do report_queue[b].count > 0 end;
    if last_op = OP_SLOT_READ then
      op := OP_SLOT_WRITE;
    elsif any_report & pass != PASS_SWEEP then
      op := OP_SLOT_READ;
    elsif pass = PASS_SWEEP & next_row < ROWS
          & (!any_report | (SWEEP_READ_AFTER_SLOT & slot_since_read)) then
      op := OP_SWEEP;
    elsif any_report then
      op := OP_SLOT_READ;
    else
      op := OP_NONE;
    end;

    -- Operate the banks
    switch op
      case OP_SLOT_WRITE:
        for b: BankId do
          if slot_report[b].valid then
            r := slot_report[b].report;

            -- The bank has no write mask, so the rest of the row comes from the slot read.
            if !KEEP_ROW_ON_WRITE then
              for s: SlotId do
                bank_data[b][s] := false;
              end;
            end;
            bank_data[b][r.slot] := !r.evict;
            store[b][r.row] := bank_data[b];
            clear_held(slot_report[b]);
          end;
        end;
      case OP_SLOT_READ:
        for b: BankId do
          if report_queue[b].count > 0 then
            slot_report[b].valid := true;
            slot_report[b].report := report_queue[b].slots[0];
            bank_data[b] := store[b][slot_report[b].report.row];
            for i: QueueSlot do
              if i + 1 < report_queue[b].count then
                report_queue[b].slots[i] := report_queue[b].slots[i + 1];
              end;
            end;
            report_queue[b].count := report_queue[b].count - 1;
            undefine report_queue[b].slots[report_queue[b].count];
          end;
        end;
        slot_since_read := true;
      case OP_SWEEP:
        for b: BankId do
          bank_data[b] := store[b][next_row];
        end;
        sweep_row_read := next_row;
        next_row := next_row + 1;
        slot_since_read := false;
      case OP_NONE:
    end;
    last_op := op;
    if op != OP_SWEEP then
      undefine sweep_row_read;
    end;

    -- Move held reports into the queues, comparing fills during a pass
    for b: BankId do
      if input_register[b].valid then
        r := input_register[b].report;
        if report_queue[b].count = REPORT_DEPTH then
          error "report queue overflow";
        end;
        report_queue[b].slots[report_queue[b].count] := r;
        report_queue[b].count := report_queue[b].count + 1;
        if !r.evict & active then
          owed[b][r.row][r.slot] := true;
          if COMPARE_AT_ENTRY & range_register then
            if wait_queue[b].count = WAIT_DEPTH then
              error "entry invalidate overflow";
            end;
            wait_queue[b].slots[wait_queue[b].count].row := r.row;
            wait_queue[b].slots[wait_queue[b].count].slot := r.slot;
            wait_queue[b].count := wait_queue[b].count + 1;
          end;
        end;
      end;
    end;

    -- Hold accepted reports in the input registers
    for b: BankId do
      input_register[b] := accepted[b];
    end;

    -- Run the pass
    if pass != PASS_IDLE & cycles <= PASS_BOUND then
      cycles := cycles + 1;
    end;
    switch pass
      case PASS_IDLE:
        if range_waiting then
          pass := PASS_STOP;
          cycles := 0;
        end;
      case PASS_STOP:
        if !DRAIN_BEFORE_START | intake_empty() then
          pass := PASS_SWEEP;
          range_waiting := false;
          range_register := true;
          next_row := 0;
          slot_since_read := false;
          for b: BankId do
            for rr: RowId do
              for s: SlotId do
                owed[b][rr][s] := holds[b][rr][s];
              end;
            end;
          end;
          cycles := 0;
        end;
      case PASS_SWEEP:
        if next_row = ROWS then
          pass := PASS_FINISH;
          undefine next_row;
        end;
      case PASS_FINISH:
        if sweep_pipeline_empty() then
          for b: BankId do
            for rr: RowId do
              for s: SlotId do
                if owed[b][rr][s] then
                  error "pass completed with a cache still holding an in-range tag";
                end;
              end;
            end;
          end;
          pass := PASS_IDLE;
          range_register := false;
          cycles := 0;
        end;
    end;

    -- Register tex_rpt_ready for the next cycle
    -- A report taken at this edge is still counted through ready, because the
    -- pin may feed nothing but its input register.
    stopping := pass = PASS_STOP;
    for b: BankId do
      ready[b] := !(stopping & DRAIN_BEFORE_START)
        & report_queue[b].count + one_if(ready[b]) + 1 <= REPORT_DEPTH
        & wait_queue[b].count + one_if(ready[b]) + 1 <= WAIT_DEPTH;
    end;
  end;
end;

invariant "ownership"
  forall b: BankId do forall r: RowId do forall s: SlotId do
    holds[b][r][s] -> store[b][r][s] | fill_in_flight(b, r, s)
  end end end;

invariant "progress"
  (pass = PASS_STOP -> cycles <= STOP_BOUND)
  & (pass != PASS_STOP -> cycles <= PASS_BOUND);
