-- ============================================================================
-- handshake.m  Register handshake between fabric_clk and clk
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and limits
-- ----------------------------------------------------------------------------

const
  CLK_PER_FABRIC_MIN : 2;
  CLK_PER_FABRIC_MAX : 3;

  STROBE_SPACING     : 8;
  DEFER_CYCLES       : 5;

  RESET_CLK_MIN      : 10;
  RESET_VIEW_MIN     : 4;
  FABRIC_RESET_MIN   : 8;
  RESET_LENGTH_KEPT  : true;

  OKAY_WAIT_LIMIT    : 12;
  WAIT_LIMIT         : 14;

  TAGS               : 4;
  NO_TRANSFER        : 4;

type
  tag_t          : 0..NO_TRANSFER;
  transfer_tag_t : 0..TAGS-1;
  clk_count_t    : 0..CLK_PER_FABRIC_MAX;
  recall_count_t : 0..STROBE_SPACING-1;
  reset_clk_t    : 0..RESET_CLK_MIN;
  reset_view_t   : 0..RESET_VIEW_MIN;
  fabric_reset_t : 0..FABRIC_RESET_MIN;
  wait_t         : 0..WAIT_LIMIT+1;
  apply_count_t  : 0..2;

  fabric_state_t : enum { IDLE, CAPTURE, REQUEST, DONE, ERROR_FIRST, ERROR_SECOND };

  synchronizer_t : record
    first  : boolean;
    second : boolean;
    late   : boolean;
  end;

var
  -- clock interleaving
  clk_since_fabric  : clk_count_t;

  -- reset inputs and synchronizers
  rst_n             : boolean;
  fabric_rst_n      : boolean;
  compute_reset     : synchronizer_t;
  fabric_reset      : synchronizer_t;
  compute_view      : synchronizer_t;
  compute_seen      : synchronizer_t;
  reset_clk_steps   : reset_clk_t;
  reset_view_steps  : reset_view_t;
  fabric_reset_steps : fabric_reset_t;

  -- fabric side
  state             : fabric_state_t;
  transfer_tag      : transfer_tag_t;
  transfer_write    : boolean;
  request           : boolean;
  held_tag          : tag_t;
  held_write        : boolean;
  acknowledge_sync  : synchronizer_t;
  wait_states       : wait_t;

  -- compute side
  request_sync      : synchronizer_t;
  access_pending    : boolean;
  access_tag        : tag_t;
  access_write      : boolean;
  acknowledge       : boolean;
  read_data_tag     : tag_t;
  strobe_captured   : boolean;
  recall_count      : recall_count_t;

  -- transfer record
  applied           : array [transfer_tag_t] of apply_count_t;
  cancelled         : array [transfer_tag_t] of boolean;

-- ----------------------------------------------------------------------------
-- Synchronizer flops
-- ----------------------------------------------------------------------------

-- The first flop takes a new input at the first or the second receiving edge,
-- which stands for a metastable first stage that resolves to the old value.
procedure sync_step(var cell : synchronizer_t; input : boolean; miss : boolean);
begin
  cell.second := cell.first;
  if input != cell.first & miss & !cell.late then
    cell.late := true;
  else
    cell.first := input;
    cell.late := false;
  end;
end;

procedure sync_clear(var cell : synchronizer_t);
begin
  cell.first := false;
  cell.second := false;
  cell.late := false;
end;

function may_miss(cell : synchronizer_t; input : boolean) : boolean;
begin
  return input != cell.first & !cell.late;
end;

-- ----------------------------------------------------------------------------
-- Compute-side conditions
-- ----------------------------------------------------------------------------

function compute_in_reset() : boolean;
begin
  return !compute_reset.second;
end;

function capture_enabled() : boolean;
begin
  return !compute_in_reset() & request_sync.second & !acknowledge & !access_pending;
end;

function strobe_accepted() : boolean;
begin
  return strobe_captured & recall_count = 0;
end;

function access_blocked() : boolean;
begin
  return strobe_accepted() | recall_count > STROBE_SPACING - DEFER_CYCLES;
end;

function apply_enabled() : boolean;
begin
  return !compute_in_reset() & access_pending & !access_blocked();
end;

-- ----------------------------------------------------------------------------
-- Fabric-side conditions
-- ----------------------------------------------------------------------------

function fabric_in_reset() : boolean;
begin
  return !fabric_reset.second;
end;

function fabric_ready() : boolean;
begin
  return state = IDLE | state = DONE | state = ERROR_SECOND;
end;

function launch_enabled() : boolean;
begin
  return state = REQUEST & compute_seen.second & !request & !acknowledge_sync.second;
end;

function finish_enabled() : boolean;
begin
  return state = REQUEST & request & acknowledge_sync.second;
end;

function handshake_idle() : boolean;
begin
  return fabric_ready() & !request & !acknowledge & !access_pending
       & !request_sync.first & !request_sync.second
       & !acknowledge_sync.first & !acknowledge_sync.second;
end;

-- ----------------------------------------------------------------------------
-- Transfer tags
-- ----------------------------------------------------------------------------

function tag_in_use(tag : transfer_tag_t) : boolean;
begin
  if !isundefined(transfer_tag) then
    if transfer_tag = tag then
      return true;
    end;
  end;
  if !isundefined(access_tag) then
    if access_tag = tag then
      return true;
    end;
  end;
  return held_tag = tag | read_data_tag = tag;
end;

-- Take the lowest free tag so that equal histories give equal states
function free_tag() : transfer_tag_t;
begin
  for tag : transfer_tag_t do
    if !tag_in_use(tag) then
      return tag;
    end;
  end;
  error "no free transfer tag";
  return 0;
end;

procedure clear_free_tags();
begin
  for tag : transfer_tag_t do
    if !tag_in_use(tag) then
      applied[tag] := 0;
      cancelled[tag] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- Both resets are asserted at the start, so every flop starts cleared except
-- the held registers, which have no reset.
startstate "both resets asserted"
begin
  clk_since_fabric := 0;

  rst_n := false;
  fabric_rst_n := false;
  sync_clear(compute_reset);
  sync_clear(fabric_reset);
  sync_clear(compute_view);
  sync_clear(compute_seen);
  reset_clk_steps := 0;
  reset_view_steps := 0;
  fabric_reset_steps := 0;

  state := IDLE;
  undefine transfer_tag;
  undefine transfer_write;
  request := false;
  held_tag := NO_TRANSFER;
  held_write := false;
  sync_clear(acknowledge_sync);
  undefine wait_states;

  sync_clear(request_sync);
  access_pending := false;
  undefine access_tag;
  undefine access_write;
  acknowledge := false;
  read_data_tag := NO_TRANSFER;
  strobe_captured := false;
  recall_count := 0;

  for t : transfer_tag_t do
    applied[t] := 0;
    cancelled[t] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- An access that has not been applied when the compute reset is asserted must
-- never be applied later, because the transfer ends with ERROR.
rule "rst_n asserted"
  rst_n
==>
begin
  rst_n := false;
  sync_clear(compute_reset);
  sync_clear(compute_view);
  reset_clk_steps := 0;
  reset_view_steps := 0;
  for tag : transfer_tag_t do
    if applied[tag] = 0 & tag_in_use(tag) then
      cancelled[tag] := true;
    end;
  end;
end;

rule "rst_n released"
  !rst_n
  & (!RESET_LENGTH_KEPT
     | (reset_clk_steps = RESET_CLK_MIN & reset_view_steps = RESET_VIEW_MIN))
==>
begin
  rst_n := true;
  undefine reset_clk_steps;
  undefine reset_view_steps;
end;

rule "fabric_rst_n asserted"
  fabric_rst_n
==>
begin
  fabric_rst_n := false;
  sync_clear(fabric_reset);
  fabric_reset_steps := 0;
end;

rule "fabric_rst_n released"
  !fabric_rst_n
  & (!RESET_LENGTH_KEPT | fabric_reset_steps = FABRIC_RESET_MIN)
==>
begin
  fabric_rst_n := true;
  undefine fabric_reset_steps;
end;

-- ----------------------------------------------------------------------------
-- Compute clock edge
-- ----------------------------------------------------------------------------

ruleset strobe : boolean; request_miss : boolean; reset_miss : boolean do
  rule "clk edge"
    clk_since_fabric < CLK_PER_FABRIC_MAX
    & (!strobe | (recall_count <= 1 & !strobe_accepted()))
    & (!request_miss | may_miss(request_sync, request))
    & (!reset_miss | (rst_n & may_miss(compute_reset, true)))
  ==>
  var
    capture : boolean;
    apply   : boolean;
  begin
    clk_since_fabric := clk_since_fabric + 1;

    if !rst_n then
      if reset_clk_steps < RESET_CLK_MIN then
        reset_clk_steps := reset_clk_steps + 1;
      end;
    end;

    -- synchronous reset of the domain
    if compute_in_reset() then
      sync_clear(request_sync);
      access_pending := false;
      undefine access_tag;
      undefine access_write;
      acknowledge := false;
      -- read_data has no reset
      strobe_captured := false;
      recall_count := 0;
    else
      capture := capture_enabled();
      apply := apply_enabled();

      -- access capture and apply
      if apply then
        assert !acknowledge "access applied while the acknowledge is high";
        assert access_tag != NO_TRANSFER "access applied from held registers never loaded";
        assert !cancelled[access_tag] "access applied after a compute reset that ended its transfer";
        assert applied[access_tag] = 0 "access applied twice";
        applied[access_tag] := applied[access_tag] + 1;
        if !access_write then
          if !fabric_in_reset() & finish_enabled() then
            assert transfer_write "read data changes while the fabric side samples it";
          end;
          read_data_tag := access_tag;
        end;
      end;

      if capture then
        access_pending := true;
        access_tag := held_tag;
        access_write := held_write;
      elsif apply then
        access_pending := false;
        undefine access_tag;
        undefine access_write;
      end;

      if apply then
        acknowledge := true;
      elsif !request_sync.second then
        acknowledge := false;
      end;

      sync_step(request_sync, request, request_miss);

      -- strobe port register and recall window
      if strobe_accepted() then
        recall_count := STROBE_SPACING - 1;
      elsif recall_count > 0 then
        recall_count := recall_count - 1;
      end;
      strobe_captured := strobe;
    end;

    if rst_n then
      sync_step(compute_reset, true, reset_miss);
    else
      sync_clear(compute_reset);
    end;

    clear_free_tags();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric clock edge
-- ----------------------------------------------------------------------------

ruleset start : 0..2; acknowledge_miss : boolean; reset_miss : boolean; view_miss : boolean;
        seen_miss : boolean do
  rule "fabric_clk edge"
    clk_since_fabric >= CLK_PER_FABRIC_MIN
    & (start = 0 | (!fabric_in_reset() & fabric_ready()))
    & (!acknowledge_miss | may_miss(acknowledge_sync, acknowledge))
    & (!reset_miss | (fabric_rst_n & may_miss(fabric_reset, true)))
    & (!view_miss | (rst_n & may_miss(compute_view, true)))
    -- the view falls asynchronously and rises at a fabric_clk edge, so only
    -- its fall can be missed by the first stage of compute_seen
    & (!seen_miss | (!compute_view.second & may_miss(compute_seen, false)))
  ==>
  var
    launch     : boolean;
    finish     : boolean;
    next_state : fabric_state_t;
  begin
    clk_since_fabric := 0;

    if !rst_n then
      if reset_view_steps < RESET_VIEW_MIN then
        reset_view_steps := reset_view_steps + 1;
      end;
    end;
    if !fabric_rst_n then
      if fabric_reset_steps < FABRIC_RESET_MIN then
        fabric_reset_steps := fabric_reset_steps + 1;
      end;
    end;

    -- synchronous reset of the domain, held registers kept
    if fabric_in_reset() then
      state := IDLE;
      undefine transfer_tag;
      undefine transfer_write;
      request := false;
      sync_clear(acknowledge_sync);
      undefine wait_states;
    else
      launch := launch_enabled();
      finish := finish_enabled();

      -- held registers
      if launch then
        assert !capture_enabled() "held registers change while the compute side samples them";
        assert !acknowledge & !access_pending & !request_sync.second & !acknowledge_sync.first
               "request raised while the previous handshake is still open";
        held_tag := transfer_tag;
        held_write := transfer_write;
      end;

      -- request flop
      if !compute_seen.second then
        request := false;
      elsif launch then
        request := true;
      elsif finish then
        request := false;
      end;

      -- transfer state
      next_state := state;
      switch state
      case IDLE, DONE, ERROR_SECOND:
        if start != 0 & !compute_seen.second then
          next_state := ERROR_FIRST;
        elsif start != 0 then
          next_state := CAPTURE;
        else
          next_state := IDLE;
        end;
      case CAPTURE:
        if !compute_seen.second then
          next_state := ERROR_FIRST;
        else
          next_state := REQUEST;
        end;
      case REQUEST:
        if !compute_seen.second then
          next_state := ERROR_FIRST;
        elsif finish then
          next_state := DONE;
        end;
      case ERROR_FIRST:
        next_state := ERROR_SECOND;
      end;

      -- wait states and transfer tag
      if state = CAPTURE | state = REQUEST | state = ERROR_FIRST then
        wait_states := wait_states + 1;
        assert wait_states <= WAIT_LIMIT "transfer exceeds the wait-state limit";
      end;

      -- OKAY response. The view of the compute reset reaches the slave's
      -- decisions through compute_seen, 2 or 3 fabric edges after rst_n
      -- falls, so an access acknowledged before then ends with OKAY.
      if finish & compute_seen.second then
        if !rst_n then
          assert reset_view_steps <= 3 "OKAY more than 3 fabric edges into a compute reset";
        else
          assert !compute_in_reset() "OKAY while the compute domain leaves reset";
        end;
        assert applied[transfer_tag] = 1 "OKAY for an access that was not applied";
        assert wait_states <= OKAY_WAIT_LIMIT "OKAY exceeds its wait-state limit";
        if !transfer_write then
          assert read_data_tag = transfer_tag "read data of another access returned";
        end;
      end;

      if fabric_ready() & next_state = CAPTURE then
        transfer_tag := free_tag();
        transfer_write := start = 2;
        applied[transfer_tag] := 0;
        cancelled[transfer_tag] := false;
        wait_states := 0;
      elsif fabric_ready() & next_state = ERROR_FIRST then
        wait_states := 0;
      elsif next_state != CAPTURE & next_state != REQUEST then
        undefine transfer_tag;
        undefine transfer_write;
        if next_state != ERROR_FIRST then
          undefine wait_states;
        end;
      end;

      state := next_state;
      sync_step(acknowledge_sync, acknowledge, acknowledge_miss);
    end;

    if fabric_rst_n then
      sync_step(fabric_reset, true, reset_miss);
    else
      sync_clear(fabric_reset);
    end;
    -- compute_seen has no reset and samples the view before this edge
    sync_step(compute_seen, compute_view.second, seen_miss);
    if rst_n then
      sync_step(compute_view, true, view_miss);
    else
      sync_clear(compute_view);
    end;

    clear_free_tags();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "handshake returns to idle"
  handshake_idle();
