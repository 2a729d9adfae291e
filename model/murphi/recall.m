-- ============================================================================
-- recall.m  Recall pipeline, write-back and software access
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and limits
-- ----------------------------------------------------------------------------

const
  SOURCES        : 3;
  SLOTS          : 3;
  STROBE_SPACING : 8;
  DEFER_CYCLES   : 5;

type
  source_t       : 0..SOURCES-1;
  owner_t        : 0..SOURCES;
  slot_t         : 0..SLOTS-1;
  recall_count_t : 0..STROBE_SPACING-1;

  strobe_input_t : enum { NO_STROBE, STROBE, STROBE_FRAME };

var
  -- slot port registers
  strobe_captured  : boolean;
  frame_captured   : boolean;

  -- recall pipeline
  recall_count     : recall_count_t;
  slot_pointer     : slot_t;
  frame_locked     : boolean;
  incoming_source  : source_t;
  recall_frame     : boolean;
  recalled_stale   : boolean;
  slot_start       : boolean;
  slot_load        : boolean;
  writeback        : boolean;

  -- current source
  current_source   : source_t;
  current_valid    : boolean;
  software_written : boolean;
  strobe_error     : boolean;

  -- tables
  schedule         : array [slot_t] of source_t;

  -- phase ownership
  accumulator      : owner_t;
  unconsumed       : array [source_t] of boolean;

-- ----------------------------------------------------------------------------
-- Cycle conditions
-- ----------------------------------------------------------------------------

function strobe_accepted() : boolean;
begin
  return strobe_captured & recall_count = 0;
end;

function strobe_ignored() : boolean;
begin
  return strobe_captured & recall_count != 0;
end;

function access_blocked() : boolean;
begin
  return strobe_accepted() | recall_count > STROBE_SPACING - DEFER_CYCLES;
end;

function next_pointer() : slot_t;
begin
  if frame_captured then
    return 0;
  end;
  return (slot_pointer + 1) % SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

-- No owner: the accumulator holds 8.0 samples and no source.
procedure reset_domain();
begin
  strobe_captured := false;
  undefine frame_captured;

  recall_count := 0;
  slot_pointer := 0;
  frame_locked := false;
  undefine incoming_source;
  undefine recall_frame;
  undefine recalled_stale;
  slot_start := false;
  slot_load := false;
  writeback := false;

  current_source := 0;
  current_valid := false;
  software_written := false;
  strobe_error := false;

  for slot : slot_t do
    schedule[slot] := slot % SOURCES;
  end;

  accumulator := SOURCES;
  for source : source_t do
    unconsumed[source] := false;
  end;
end;

startstate "compute reset"
begin
  reset_domain();
end;

rule "compute reset"
  true
==>
begin
  reset_domain();
end;

-- ----------------------------------------------------------------------------
-- One clk cycle
-- ----------------------------------------------------------------------------

-- Access codes: 0 none, 1 to SOURCES entry write, then one code for each
-- schedule slot and source, and the last code writes 1 to STROBE_ERROR.
ruleset strobe : strobe_input_t; access : 0..SOURCES + SLOTS * SOURCES + 1 do
  rule "clk cycle"
    access = 0 | !access_blocked()
  ==>
  var
    accepted     : boolean;
    ignored      : boolean;
    entry_write  : boolean;
    entry_index  : source_t;
    slot_write   : boolean;
    slot_index   : slot_t;
    slot_source  : source_t;
    status_clear : boolean;
    keep_phase   : boolean;
    starting     : boolean;
  begin
    accepted := strobe_accepted();
    ignored := strobe_ignored();
    starting := slot_start;

    -- decode the access applied in this cycle
    entry_write := access >= 1 & access <= SOURCES;
    slot_write := access > SOURCES & access <= SOURCES + SLOTS * SOURCES;
    status_clear := access = SOURCES + SLOTS * SOURCES + 1;
    if entry_write then
      entry_index := access - 1;
    end;
    if slot_write then
      slot_index := (access - SOURCES - 1) / SOURCES;
      slot_source := (access - SOURCES - 1) % SOURCES;
    end;

    if access != 0 then
      assert frame_locked = current_valid "access sees FRAME_LOCKED and CURRENT_VALID apart";
    end;

    -- edge s+5: slot start, write-back and current source
    if starting then
      assert !(slot_load & writeback & incoming_source = current_source)
             "load and write-back of one entry at one edge";
      if writeback then
        assert accumulator = current_source "write-back of a phase that another source owns";
        assert !unconsumed[current_source] "write-back overwrites a software write not yet recalled";
        assert !entry_write "software write lost under the write-back";
      end;
      if slot_load then
        assert !recalled_stale "recall loads an entry older than the cache";
        accumulator := incoming_source;
        unconsumed[incoming_source] := false;
      end;
      current_source := incoming_source;
      current_valid := current_valid | recall_frame;
      undefine incoming_source;
      undefine recall_frame;
      undefine recalled_stale;
    end;

    -- edge s+4: slot start decision
    if recall_count = STROBE_SPACING - 3 then
      keep_phase := current_valid & incoming_source = current_source & !software_written;
      slot_start := true;
      slot_load := (current_valid | recall_frame) & !keep_phase;
      writeback := current_valid & !software_written;
    else
      slot_start := false;
      slot_load := false;
      writeback := false;
    end;

    -- edge s+2: entry read
    if recall_count = STROBE_SPACING - 1 then
      recalled_stale := false;
    end;

    -- edge s+1: pointer and schedule read
    if accepted then
      assert !starting & recall_count = 0 "recall starts before the previous write-back";
      slot_pointer := next_pointer();
      incoming_source := schedule[next_pointer()];
      recall_frame := frame_captured;
      frame_locked := frame_locked | frame_captured;
      recall_count := STROBE_SPACING - 1;
    elsif recall_count > 0 then
      recall_count := recall_count - 1;
    end;

    -- software access lands at the same edge
    if entry_write then
      unconsumed[entry_index] := true;
      if !isundefined(recalled_stale) then
        if incoming_source = entry_index then
          recalled_stale := true;
        end;
      end;
    end;
    if slot_write then
      schedule[slot_index] := slot_source;
    end;

    -- software mark, cleared by the slot start
    if starting then
      software_written := false;
    elsif entry_write then
      if entry_index = current_source then
        software_written := true;
      end;
    end;

    -- strobe error, set wins over a clear in the same cycle
    if ignored then
      strobe_error := true;
    elsif status_clear then
      strobe_error := false;
    end;

    -- port registers
    strobe_captured := strobe != NO_STROBE;
    if strobe_captured then
      frame_captured := strobe = STROBE_FRAME;
    else
      undefine frame_captured;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "accumulator owned by the current source"
  current_valid -> accumulator = current_source;

invariant "no owner before the first frame"
  !current_valid -> accumulator = SOURCES;

liveness "recall completes"
  recall_count = 0 & !slot_start;

liveness "frame lock can be regained"
  current_valid;
