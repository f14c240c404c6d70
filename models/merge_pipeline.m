-- ----------------------------------------------------------------------------
-- merge_pipeline.m : host path pipelines, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  FAULT             : 0;

  HOST_REQ_CREDITS  : 2;
  HOST_CPL_CREDITS  : 1;
  DEBUG_REQ_CREDITS : 2;
  DEBUG_CPL_CREDITS : 1;
  DEBUG_TAGS        : 2;
  DEBUG_BEATS       : 2;
  WINDOW            : 4;

-- ----------------------------------------------------------------------------
-- Fault switches (0 is the specified design)
-- ----------------------------------------------------------------------------

  FAULT_NO_WINDOW     : 1;   -- merge ignores the quarter-slot window
  FAULT_PORT_CHECK    : 2;   -- insertion looks at the west port, not stage 1
  FAULT_TAG7_DIVERT   : 3;   -- divert compares tag[7] only
  FAULT_CREDIT_MASK   : 4;   -- a returned debug credit masks a take in the same cycle

type
  debug_tag_t   : 0..DEBUG_TAGS-1;
  beat_index_t  : 0..DEBUG_BEATS-1;
  beat_count_t  : 0..DEBUG_BEATS;

  slot_kind_t   : enum { NO_REQUEST, HOST_REQUEST, DEBUG_READ, DEBUG_WRITE };
  offer_t       : enum { NO_OFFER, READ_OFFER, WRITE_OFFER };
  -- tag[7] = 0, tag[7:6] = 2'b10, tag[7:6] = 2'b11
  tag_class_t   : enum { TAG_LOW, TAG_HIGH, TAG_DEBUG };
  beat_choice_t : enum { NO_BEAT, LOW_BEAT, HIGH_BEAT, DEBUG_BEAT_0, DEBUG_BEAT_1 };

  request_slot_t : record
    kind   : slot_kind_t;
    tag    : debug_tag_t;
  end;

  beat_slot_t : record
    valid  : boolean;
    class  : tag_class_t;
    tag    : debug_tag_t;
    index  : beat_index_t;
    last   : boolean;
  end;

  beat_mark_t : record
    valid  : boolean;
    class  : tag_class_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- request channel: west input, merge, east output
  stage1          : boolean;
  stage2          : request_slot_t;
  stage3          : request_slot_t;
  debug_left      : boolean;

  -- merge tables
  debug_credits   : 0..DEBUG_REQ_CREDITS;
  credit_in       : boolean;
  offer           : record kind : offer_t; tag : debug_tag_t; end;

  -- host request credits, east to west
  req_credit      : array [1..3] of boolean;

  -- completion channel: east input, divert, west output
  cpl1            : beat_slot_t;
  cpl2            : beat_slot_t;
  cpl3            : beat_slot_t;
  dbg_cpl_credit  : boolean;

  -- host completion credits, west to east
  cpl_credit      : array [1..3] of boolean;

  -- tag table of the engine
  tag_busy        : array [debug_tag_t] of boolean;
  tag_expect      : array [debug_tag_t] of beat_index_t;

  host : record
    credits      : 0..HOST_REQ_CREDITS;
    held         : 0..HOST_CPL_CREDITS;
  end;

  fabric : record
    host_held         : 0..HOST_REQ_CREDITS;
    debug_held        : 0..DEBUG_REQ_CREDITS;
    host_cpl_credits  : 0..HOST_CPL_CREDITS;
    debug_cpl_credits : 0..DEBUG_CPL_CREDITS;
    reads             : array [debug_tag_t] of beat_count_t;
  end;

  -- what each port saw one, two and three edges ago, kept apart from the pipeline
  request_seen    : array [1..3] of boolean;
  beat_seen       : array [1..3] of beat_mark_t;
  req_credit_seen : array [1..3] of boolean;
  cpl_credit_seen : array [1..3] of boolean;
  debug_recent    : array [1..WINDOW-1] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_debug(k : slot_kind_t) : boolean;
begin
  return k = DEBUG_READ | k = DEBUG_WRITE;
end;

function diverted(c : tag_class_t) : boolean;
begin
  if FAULT = FAULT_TAG7_DIVERT then
    return c != TAG_LOW;
  endif;
  return c = TAG_DEBUG;
end;

function count(b : boolean) : 0..1;
begin
  if b then
    return 1;
  endif;
  return 0;
end;

function free_tag_exists() : boolean;
begin
  return exists t : debug_tag_t do !tag_busy[t] end;
end;

function lowest_free_tag() : debug_tag_t;
begin
  for t : debug_tag_t do
    if !tag_busy[t] then
      return t;
    endif;
  endfor;
  error "no free tag";
end;

function empty_request() : request_slot_t;
var r : request_slot_t;
begin
  undefine r;
  r.kind := NO_REQUEST;
  return r;
end;

function empty_beat() : beat_slot_t;
var b : beat_slot_t;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function empty_beat_mark() : beat_mark_t;
var m : beat_mark_t;
begin
  undefine m;
  m.valid := false;
  return m;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  stage1 := false;
  stage2 := empty_request();
  stage3 := empty_request();
  debug_left := false;

  debug_credits := DEBUG_REQ_CREDITS;
  credit_in := false;
  undefine offer;
  offer.kind := NO_OFFER;

  cpl1 := empty_beat();
  cpl2 := empty_beat();
  cpl3 := empty_beat();
  dbg_cpl_credit := false;

  for i : 1..3 do
    req_credit[i] := false;
    cpl_credit[i] := false;
    request_seen[i] := false;
    beat_seen[i] := empty_beat_mark();
    req_credit_seen[i] := false;
    cpl_credit_seen[i] := false;
  endfor;
  for i : 1..WINDOW-1 do
    debug_recent[i] := false;
  endfor;

  for t : debug_tag_t do
    tag_busy[t] := false;
    undefine tag_expect[t];
  endfor;

  host.credits     := HOST_REQ_CREDITS;
  host.held        := 0;

  fabric.host_held         := 0;
  fabric.debug_held        := 0;
  fabric.host_cpl_credits  := HOST_CPL_CREDITS;
  fabric.debug_cpl_credits := DEBUG_CPL_CREDITS;
  for t : debug_tag_t do
    fabric.reads[t] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock edge: inputs of the cycle, then every register loads
-- ----------------------------------------------------------------------------

ruleset host_send : boolean;
        new_offer : offer_t;
        host_credit_back : boolean;
        debug_credit_back : boolean;
        beat : beat_choice_t;
        host_frees : boolean do
rule "clock edge"
  (!host_send | host.credits > 0)
  & (new_offer = NO_OFFER | offer.kind = NO_OFFER)
  & (new_offer != READ_OFFER | free_tag_exists())
  & (!host_credit_back | fabric.host_held > 0)
  & (!debug_credit_back | fabric.debug_held > 0)
  & ((beat != LOW_BEAT & beat != HIGH_BEAT) | fabric.host_cpl_credits > 0)
  & (beat != DEBUG_BEAT_0 | fabric.reads[0] > 0 & fabric.debug_cpl_credits > 0)
  & (beat != DEBUG_BEAT_1 | fabric.reads[1] > 0 & fabric.debug_cpl_credits > 0)
  & (!host_frees | host.held > 0)
==>
var port         : boolean;
var port_beat    : beat_slot_t;
var window_free  : boolean;
var take         : boolean;
var merged       : request_slot_t;
var t            : debug_tag_t;
var sampled      : boolean;
begin

  -- --------------------------------------------------------------------------
  -- Neighbours sample this cycle's outputs
  -- --------------------------------------------------------------------------

  -- fabric takes fab_req
  sampled := stage3.kind = HOST_REQUEST;
  if sampled != request_seen[3] then
    error "host request lost, repeated or not 3 cycles late";
  endif;
  if sampled then
    if fabric.host_held = HOST_REQ_CREDITS then
      error "host requests overspend the host-class credits";
    endif;
    fabric.host_held := fabric.host_held + 1;
  endif;

  if is_debug(stage3.kind) then
    if exists i : 1..WINDOW-1 do debug_recent[i] end then
      error "debug request in more than one slot in four";
    endif;
    if fabric.debug_held = DEBUG_REQ_CREDITS then
      error "debug requests overspend the debug-class credits";
    endif;
    fabric.debug_held := fabric.debug_held + 1;
    if stage3.kind = DEBUG_READ then
      if fabric.reads[stage3.tag] != 0 then
        error "debug read on a tag that is still open";
      endif;
      fabric.reads[stage3.tag] := DEBUG_BEATS;
    endif;
  endif;

  -- host controller takes hc_req_credit
  if req_credit[3] != req_credit_seen[3] then
    error "host request credit lost, repeated or not 3 cycles late";
  endif;
  if req_credit[3] then
    if host.credits = HOST_REQ_CREDITS then
      error "host request credit beyond the grant";
    endif;
    host.credits := host.credits + 1;
  endif;

  -- fabric takes fab_cpl_credit and fab_cpl_dbg_credit
  if cpl_credit[3] != cpl_credit_seen[3] then
    error "host completion credit lost, repeated or not 3 cycles late";
  endif;
  if cpl_credit[3] then
    if fabric.host_cpl_credits = HOST_CPL_CREDITS then
      error "host completion credit beyond the grant";
    endif;
    fabric.host_cpl_credits := fabric.host_cpl_credits + 1;
  endif;
  if dbg_cpl_credit then
    if fabric.debug_cpl_credits = DEBUG_CPL_CREDITS then
      error "debug completion credit beyond the grant";
    endif;
    fabric.debug_cpl_credits := fabric.debug_cpl_credits + 1;
  endif;

  -- host controller takes hc_cpl
  if cpl3.valid != beat_seen[3].valid then
    error "host completion lost, repeated or not 3 cycles late";
  endif;
  if cpl3.valid then
    if cpl3.class != beat_seen[3].class then
      error "host completion changed";
    endif;
    if host.held = HOST_CPL_CREDITS then
      error "host completions overspend the host-class credits";
    endif;
    host.held := host.held + 1;
  endif;

  -- engine takes the divert register; a host tag there is dropped as not outstanding
  if cpl2.valid & cpl2.class = TAG_DEBUG then
    t := cpl2.tag;
    if !tag_busy[t] then
      error "debug beat for a tag that is not busy";
    endif;
    if cpl2.index != tag_expect[t] then
      error "debug beat lost or repeated";
    endif;
    if cpl2.last != (cpl2.index = DEBUG_BEATS - 1) then
      error "last flag on the wrong debug beat";
    endif;
    if cpl2.last then
      tag_busy[t] := false;
      undefine tag_expect[t];
    else
      tag_expect[t] := tag_expect[t] + 1;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Inputs driven in this cycle
  -- --------------------------------------------------------------------------

  port := host_send;
  if host_send then
    host.credits := host.credits - 1;
  endif;

  if host_credit_back then
    fabric.host_held := fabric.host_held - 1;
  endif;
  if debug_credit_back then
    fabric.debug_held := fabric.debug_held - 1;
  endif;
  if host_frees then
    host.held := host.held - 1;
  endif;

  port_beat := empty_beat();
  switch beat
  case LOW_BEAT, HIGH_BEAT:
    fabric.host_cpl_credits := fabric.host_cpl_credits - 1;
    port_beat.valid  := true;
    if beat = LOW_BEAT then
      port_beat.class := TAG_LOW;
    else
      port_beat.class := TAG_HIGH;
    endif;
  case DEBUG_BEAT_0, DEBUG_BEAT_1:
    if beat = DEBUG_BEAT_0 then
      t := 0;
    else
      t := 1;
    endif;
    fabric.debug_cpl_credits := fabric.debug_cpl_credits - 1;
    port_beat.valid := true;
    port_beat.class := TAG_DEBUG;
    port_beat.tag   := t;
    port_beat.index := DEBUG_BEATS - fabric.reads[t];
    port_beat.last  := fabric.reads[t] = 1;
    fabric.reads[t] := fabric.reads[t] - 1;
  endswitch;

  -- --------------------------------------------------------------------------
  -- Merge decision from the registers of this cycle
  -- --------------------------------------------------------------------------

  window_free := !is_debug(stage2.kind) & !is_debug(stage3.kind) & !debug_left;
  if FAULT = FAULT_NO_WINDOW then
    window_free := true;
  endif;

  if FAULT = FAULT_PORT_CHECK then
    take := offer.kind != NO_OFFER & debug_credits > 0 & !port & window_free;
  else
    take := offer.kind != NO_OFFER & debug_credits > 0 & !stage1 & window_free;
  endif;

  merged := empty_request();
  if stage1 then
    merged.kind := HOST_REQUEST;
  elsif take then
    if offer.kind = READ_OFFER then
      merged.kind := DEBUG_READ;
      merged.tag  := offer.tag;
    else
      merged.kind := DEBUG_WRITE;
    endif;
  endif;
  if take & !is_debug(merged.kind) then
    error "debug request taken but not placed";
  endif;

  -- --------------------------------------------------------------------------
  -- Clock edge
  -- --------------------------------------------------------------------------

  debug_left := is_debug(stage3.kind);
  for i := WINDOW-1 to 2 by -1 do
    debug_recent[i] := debug_recent[i-1];
  endfor;
  debug_recent[1] := is_debug(stage3.kind);

  stage3 := stage2;
  stage2 := merged;
  stage1 := port;

  if FAULT = FAULT_CREDIT_MASK then
    if credit_in then
      debug_credits := debug_credits + 1;
    elsif take then
      debug_credits := debug_credits - 1;
    endif;
  else
    debug_credits := debug_credits - count(take) + count(credit_in);
  endif;
  credit_in := debug_credit_back;

  if take then
    undefine offer;
    offer.kind := NO_OFFER;
  endif;
  if new_offer != NO_OFFER then
    offer.kind := new_offer;
    if new_offer = READ_OFFER then
      t := lowest_free_tag();
      offer.tag := t;
      tag_busy[t] := true;
      tag_expect[t] := 0;
    endif;
  endif;

  req_credit[3] := req_credit[2];
  req_credit[2] := req_credit[1];
  req_credit[1] := host_credit_back;

  cpl_credit[3] := cpl_credit[2];
  cpl_credit[2] := cpl_credit[1];
  cpl_credit[1] := host_frees;

  dbg_cpl_credit := cpl1.valid & diverted(cpl1.class);
  if cpl2.valid & !diverted(cpl2.class) then
    cpl3 := cpl2;
  else
    cpl3 := empty_beat();
  endif;
  cpl2 := cpl1;
  cpl1 := port_beat;

  -- reference delay lines
  request_seen[3] := request_seen[2];
  request_seen[2] := request_seen[1];
  request_seen[1] := port;

  beat_seen[3] := beat_seen[2];
  beat_seen[2] := beat_seen[1];
  if port_beat.valid & port_beat.class != TAG_DEBUG then
    beat_seen[1].valid  := true;
    beat_seen[1].class  := port_beat.class;
  else
    beat_seen[1] := empty_beat_mark();
  endif;

  req_credit_seen[3] := req_credit_seen[2];
  req_credit_seen[2] := req_credit_seen[1];
  req_credit_seen[1] := host_credit_back;

  cpl_credit_seen[3] := cpl_credit_seen[2];
  cpl_credit_seen[2] := cpl_credit_seen[1];
  cpl_credit_seen[1] := host_frees;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "host request credits are conserved"
  host.credits + count(stage1) + count(stage2.kind = HOST_REQUEST)
  + count(stage3.kind = HOST_REQUEST) + fabric.host_held
  + count(req_credit[1]) + count(req_credit[2]) + count(req_credit[3]) = HOST_REQ_CREDITS;

invariant "debug request credits are conserved"
  debug_credits + count(credit_in) + count(is_debug(stage2.kind))
  + count(is_debug(stage3.kind)) + fabric.debug_held = DEBUG_REQ_CREDITS;

invariant "host completion credits are conserved"
  fabric.host_cpl_credits
  + count(cpl1.valid & cpl1.class != TAG_DEBUG) + count(cpl2.valid & cpl2.class != TAG_DEBUG)
  + count(cpl3.valid) + host.held
  + count(cpl_credit[1]) + count(cpl_credit[2]) + count(cpl_credit[3]) = HOST_CPL_CREDITS;

invariant "debug completion credits are conserved"
  fabric.debug_cpl_credits
  + count(cpl1.valid & cpl1.class = TAG_DEBUG)
  + count(dbg_cpl_credit) = DEBUG_CPL_CREDITS;

invariant "a busy tag has its read in the pipe, the fabric or the divert path"
  forall t : debug_tag_t do
    tag_busy[t] ->
      (offer.kind = READ_OFFER & offer.tag = t)
      | (stage2.kind = DEBUG_READ & stage2.tag = t)
      | (stage3.kind = DEBUG_READ & stage3.tag = t)
      | fabric.reads[t] > 0
      | (cpl1.valid & cpl1.class = TAG_DEBUG & cpl1.tag = t)
      | (cpl2.valid & cpl2.class = TAG_DEBUG & cpl2.tag = t)
  end;

-- ----------------------------------------------------------------------------
-- Cases the search must reach
-- ----------------------------------------------------------------------------

cover "a debug offer waits for the window alone"
  offer.kind != NO_OFFER & debug_credits > 0 & !stage1
  & (is_debug(stage2.kind) | is_debug(stage3.kind) | debug_left);

cover "a debug offer waits for a host request alone"
  offer.kind != NO_OFFER & debug_credits > 0 & stage1
  & !is_debug(stage2.kind) & !is_debug(stage3.kind) & !debug_left;

cover "a debug offer waits for a credit alone"
  offer.kind != NO_OFFER & debug_credits = 0 & !stage1
  & !is_debug(stage2.kind) & !is_debug(stage3.kind) & !debug_left;

cover "a debug credit arrives in the cycle of a take"
  credit_in & offer.kind != NO_OFFER & debug_credits > 0 & !stage1
  & !is_debug(stage2.kind) & !is_debug(stage3.kind) & !debug_left;

-- the fabric took a debug request two edges ago and takes the next in two more
cover "debug requests at the full quarter rate"
  is_debug(stage2.kind) & debug_recent[WINDOW-1];

cover "host requests in consecutive slots"
  stage1 & stage2.kind = HOST_REQUEST;

cover "host and debug beats follow each other"
  cpl1.valid & cpl2.valid & (cpl1.class = TAG_DEBUG) != (cpl2.class = TAG_DEBUG);

cover "a tag[7:6] = 2'b10 beat passes the divert stage"
  cpl2.valid & cpl2.class = TAG_HIGH;

cover "beats of two debug reads interleave"
  fabric.reads[0] = 1 & fabric.reads[1] = 1;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every debug request is taken and every debug read completes"
  offer.kind = NO_OFFER & forall t : debug_tag_t do !tag_busy[t] end;
