-- ----------------------------------------------------------------------------
-- messages.m : credit, tag and ring-ownership messages
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  FAULT             : 0;

  HOST_TAGS         : 2;
  DEBUG_TAGS        : 2;
  MAX_BEATS         : 2;
  HOST_REQ_CREDITS  : 1;
  HOST_CPL_CREDITS  : 1;
  DEBUG_REQ_CREDITS : 2;
  DEBUG_CPL_CREDITS : 2;

  RING_SLOTS        : 4;
  LINK_SLOT         : 3;
  NORMAL_SLOTS      : 3;
  LINE_TRBS         : 2;
  CACHE_TRBS        : 4;

  -- a TRB or buffer left from the lap before carries the other sequence value
  SEQ_MOD           : 2;

  -- Event positions count the cycle bit, so modulo twice the segment, which
  -- is also the modulus of the event number (32 for a segment of 16 in the
  -- design). A window of one less than the segment allows more than the
  -- design's 14 of 16.
  EVENT_SLOTS       : 3;
  EVENT_MOD         : 6;
  EVENT_WINDOW      : 2;

  -- one disable; every state after it must still make progress without one
  DISABLES          : 1;

-- ----------------------------------------------------------------------------
-- Fault switches (0 is the design as built)
-- ----------------------------------------------------------------------------

  FAULT_REORDER         : 1;   -- fabric performs any queued debug request
  FAULT_NO_FENCE        : 2;   -- event posted and idle shown without a fence read
  FAULT_FREE_TAGS       : 3;   -- a disable frees the tag table
  FAULT_LOST_DOORBELL   : 4;   -- doorbell flag ignored when a prefetch lands
  FAULT_CREDIT_LEAK     : 5;   -- no completion credit for a discarded beat
  FAULT_PENDING_UNEQUAL : 6;   -- pending is posted != DCERDP
  FAULT_FULL_RING       : 7;   -- software fills every TRB of the ring
  FAULT_NO_WINDOW       : 8;   -- no limit on events written ahead of posted
  FAULT_KEEP_UNOWNED    : 9;   -- an unowned TRB is kept in the cache
  FAULT_STALE_CYCLE     : 10;  -- prefetch toggles its cycle state at the scan
  FAULT_POST_IN_ORDER   : 11;  -- a fence posts only its own event, in order
  FAULT_POST_BACK       : 12;  -- a late fence moves the posted pointer back

  -- 1 holds back an event whose number an open fence still carries, as the
  -- design does; 0 is the earlier design, which PM-13 breaks
  NUMBER_HOLD           : 1;

type
  host_tag_t     : scalarset(HOST_TAGS);
  debug_tag_t    : scalarset(DEBUG_TAGS);
  beat_count_t   : 0..MAX_BEATS;
  beat_index_t   : 0..MAX_BEATS-1;
  slot_t         : 0..RING_SLOTS-1;
  normal_slot_t  : 0..NORMAL_SLOTS-1;
  seq_t          : 0..SEQ_MOD-1;
  cache_index_t  : 0..CACHE_TRBS-1;
  cache_count_t  : 0..CACHE_TRBS;
  event_slot_t   : 0..EVENT_SLOTS-1;
  event_pos_t    : 0..EVENT_MOD-1;
  epoch_t        : 0..DISABLES;
  outstanding_t  : 0..NORMAL_SLOTS;

  space_t        : enum { TRB_SPACE, DATA_SPACE, EVENT_SPACE, CONTEXT_SPACE };
  read_kind_t    : enum { TRB_READ, CONTEXT_READ, FENCE_READ };
  phase_t        : enum { OFF, CONTEXT, RUN, STOPPING };
  step_t         : enum { IDLE, DATA, EVENT };
  sw_phase_t     : enum { SW_RUN, SW_WAIT_IDLE };

  -- memory contents carried by a read beat
  image_t : record
    cycle : boolean;
    slot  : slot_t;
    seq   : seq_t;
  end;

  request_t : record
    write : boolean;
    space : space_t;
    index : slot_t;
    beats : beat_count_t;
    tag   : debug_tag_t;
    image : image_t;
    epoch : epoch_t;
  end;

  host_request_t : record
    tag   : host_tag_t;
    beats : beat_count_t;
  end;

  host_read_t : record
    remaining : beat_count_t;
    sent      : beat_index_t;
  end;

  debug_read_t : record
    remaining : beat_count_t;
    sent      : beat_index_t;
    space     : space_t;
    index     : slot_t;
    epoch     : epoch_t;
    image     : array [beat_index_t] of image_t;
  end;

  -- older and covered are the model's own record of fence order
  tag_entry_t : record
    busy    : boolean;
    expect  : beat_index_t;
    beats   : beat_count_t;
    kind    : read_kind_t;
    base    : slot_t;
    post    : event_pos_t;
    older   : array [debug_tag_t] of boolean;
    covered : boolean;
  end;

  cache_entry_t : record
    slot : slot_t;
    seq  : seq_t;
  end;

  host_tag_entry_t : record
    total    : beat_count_t;
    received : beat_index_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory : record
    trb     : array [slot_t] of record cycle : boolean; seq : seq_t; end;
    data    : array [normal_slot_t] of seq_t;
    event   : array [event_slot_t] of image_t;
    context : image_t;
  end;

  fabric : record
    host_queue        : array [0..HOST_REQ_CREDITS-1] of host_request_t;
    host_count        : 0..HOST_REQ_CREDITS;
    host_reads        : array [host_tag_t] of host_read_t;
    debug_queue       : array [0..DEBUG_REQ_CREDITS-1] of request_t;
    debug_count       : 0..DEBUG_REQ_CREDITS;
    debug_reads       : array [debug_tag_t] of debug_read_t;
    host_cpl_credits  : 0..HOST_CPL_CREDITS;
    debug_cpl_credits : 0..DEBUG_CPL_CREDITS;
  end;

  host : record
    credits : 0..HOST_REQ_CREDITS;
    tags    : array [host_tag_t] of host_tag_entry_t;
  end;

  engine : record
    dce           : boolean;
    phase         : phase_t;
    credits       : 0..DEBUG_REQ_CREDITS;
    tags          : array [debug_tag_t] of tag_entry_t;
    unfenced      : boolean;

    -- prefetch
    fetch_slot    : slot_t;
    fetch_cycle   : boolean;
    fetching      : boolean;
    stopped       : boolean;
    doorbell_flag : boolean;
    cut           : boolean;
    cut_link      : boolean;

    -- TRB cache in arrival order, head at 0
    cache         : array [cache_index_t] of cache_entry_t;
    cached        : cache_count_t;

    -- cycle state of the TRB at the head of the cache, and its sequence
    ccs           : boolean;
    expect_seq    : seq_t;

    -- transfer in progress
    step          : step_t;
    transfer_slot : normal_slot_t;
    transfer_seq  : seq_t;

    -- event ring; a position is also the event number
    written       : event_pos_t;
    posted        : event_pos_t;
    fence_due     : boolean;

    -- events that completed fences have shown to be in memory
    fenced        : event_pos_t;
  end;

  software : record
    phase         : sw_phase_t;
    enqueue       : normal_slot_t;
    pcs           : boolean;
    next_seq      : seq_t;
    outstanding   : outstanding_t;
    doorbell_owed : boolean;
    oldest_slot   : normal_slot_t;
    consumed      : event_pos_t;
    expect_seq    : seq_t;
    disables_left : epoch_t;
  end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function event_slot(p : event_pos_t) : event_slot_t;
begin
  return p % EVENT_SLOTS;
end;

-- cycle state of an event position; the first lap uses 1
function event_cycle(p : event_pos_t) : boolean;
begin
  return (p / EVENT_SLOTS) % 2 = 0;
end;

function next_pos(p : event_pos_t) : event_pos_t;
begin
  return (p + 1) % EVENT_MOD;
end;

function distance(a : event_pos_t; b : event_pos_t) : event_pos_t;
begin
  return (a + EVENT_MOD - b) % EVENT_MOD;
end;

-- a lies ahead of b by less than half the position range
function ahead(a : event_pos_t; b : event_pos_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < EVENT_MOD / 2;
end;

function next_normal(s : normal_slot_t) : normal_slot_t;
begin
  return (s + 1) % NORMAL_SLOTS;
end;

function line_beats(s : slot_t) : beat_count_t;
begin
  return LINE_TRBS - s % LINE_TRBS;
end;

function tags_empty() : boolean;
begin
  return forall t : debug_tag_t do !engine.tags[t].busy end;
end;

function fence_open(t : debug_tag_t) : boolean;
begin
  return engine.tags[t].busy & !isundefined(engine.tags[t].kind)
         & engine.tags[t].kind = FENCE_READ & !isundefined(engine.tags[t].post);
end;

function epoch() : epoch_t;
begin
  return software.disables_left;
end;

-- cycle state of the lap that cache entry i belongs to
function entry_cycle(i : cache_index_t) : boolean;
var c : boolean;
begin
  c := engine.ccs;
  for j : cache_index_t do
    if j < i & engine.cache[j].slot = LINK_SLOT then
      c := !c;
    endif;
  endfor;
  return c;
end;

function cache_holds(s : slot_t) : boolean;
begin
  return exists i : cache_index_t do i < engine.cached & engine.cache[i].slot = s end;
end;

-- an event software has not read lies in slot i
function unread(i : event_slot_t) : boolean;
var p : event_pos_t;
begin
  p := software.consumed;
  while event_slot(p) != i do
    p := next_pos(p);
  endwhile;
  return memory.event[i].cycle = event_cycle(p);
end;

-- DCERDP lies outside the posted pointer up to the enqueue position
function pending_level() : boolean;
var dequeue_distance : event_slot_t;
var enqueue_distance : event_slot_t;
begin
  if FAULT = FAULT_PENDING_UNEQUAL then
    return event_slot(engine.posted) != event_slot(software.consumed);
  endif;
  dequeue_distance := distance(software.consumed, engine.posted) % EVENT_SLOTS;
  enqueue_distance := distance(engine.written, engine.posted) % EVENT_SLOTS;
  return dequeue_distance > enqueue_distance;
end;

function debug_write_queued() : boolean;
begin
  return exists i : 0..DEBUG_REQ_CREDITS-1 do
    i < fabric.debug_count & fabric.debug_queue[i].write
  end;
end;

procedure clear_tag(t : debug_tag_t);
begin
  undefine engine.tags[t];
  engine.tags[t].busy := false;
  for u : debug_tag_t do
    if engine.tags[u].busy & !isundefined(engine.tags[u].older[t]) then
      engine.tags[u].older[t] := false;
    endif;
  endfor;
end;

procedure return_debug_cpl_credit();
begin
  if fabric.debug_cpl_credits = DEBUG_CPL_CREDITS then
    error "debug completion credit returned beyond the grant";
  endif;
  fabric.debug_cpl_credits := fabric.debug_cpl_credits + 1;
end;

procedure cache_pop();
begin
  for i : cache_index_t do
    if i + 1 < CACHE_TRBS then
      engine.cache[i] := engine.cache[i+1];
    endif;
  endfor;
  undefine engine.cache[CACHE_TRBS-1];
  engine.cached := engine.cached - 1;
end;

-- ----------------------------------------------------------------------------
-- Engine requests
-- ----------------------------------------------------------------------------

procedure send_debug(r : request_t);
begin
  if engine.credits = 0 then
    error "debug request sent without a credit";
  endif;
  if fabric.debug_count = DEBUG_REQ_CREDITS then
    error "fabric debug queue overrun";
  endif;
  engine.credits := engine.credits - 1;
  fabric.debug_queue[fabric.debug_count] := r;
  fabric.debug_count := fabric.debug_count + 1;
end;

procedure issue_read(t : debug_tag_t; kind : read_kind_t; space : space_t;
                     index : slot_t; beats : beat_count_t);
var r : request_t;
begin
  undefine r;
  r.write := false;
  r.space := space;
  if space = TRB_SPACE | space = EVENT_SPACE then
    r.index := index;
  endif;
  r.beats := beats;
  r.tag   := t;
  r.epoch := epoch();
  send_debug(r);

  undefine engine.tags[t];
  engine.tags[t].busy   := true;
  engine.tags[t].expect := 0;
  engine.tags[t].beats  := beats;
  engine.tags[t].kind   := kind;
end;

procedure issue_write(space : space_t; index : slot_t; image : image_t);
var r : request_t;
begin
  undefine r;
  r.write := true;
  r.space := space;
  r.index := index;
  r.image := image;
  r.epoch := epoch();
  send_debug(r);
  engine.unfenced := true;
end;

-- ----------------------------------------------------------------------------
-- Engine disable
-- ----------------------------------------------------------------------------

procedure engine_disable();
begin
  engine.dce := false;
  if engine.phase = CONTEXT | engine.phase = RUN then
    engine.phase := STOPPING;

    -- busy tags keep only their beat count
    for t : debug_tag_t do
      if engine.tags[t].busy then
        if FAULT = FAULT_FREE_TAGS then
          clear_tag(t);
        else
          undefine engine.tags[t].kind;
          undefine engine.tags[t].base;
          undefine engine.tags[t].post;
          undefine engine.tags[t].older;
          undefine engine.tags[t].covered;
        endif;
      endif;
    endfor;

    undefine engine.fetch_slot;
    undefine engine.fetch_cycle;
    engine.fetching := false;
    undefine engine.stopped;
    undefine engine.doorbell_flag;
    undefine engine.cut;
    undefine engine.cut_link;
    undefine engine.cache;
    engine.cached := 0;
    undefine engine.ccs;
    undefine engine.expect_seq;
    engine.step := IDLE;
    undefine engine.transfer_slot;
    undefine engine.transfer_seq;
    undefine engine.written;
    undefine engine.posted;
    undefine engine.fenced;
    engine.fence_due := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Engine receives a debug completion beat
-- ----------------------------------------------------------------------------

procedure trb_beat(t : debug_tag_t; index : beat_index_t; image : image_t);
var slot  : slot_t;
var owned : boolean;
begin
  slot := engine.tags[t].base + index;

  -- judged against the prefetch's own cycle state, Link toggles included
  if !engine.cut then
    owned := image.cycle = engine.fetch_cycle;
    if owned | FAULT = FAULT_KEEP_UNOWNED then
      if engine.cached = CACHE_TRBS then
        error "TRB cache overrun";
      endif;
      undefine engine.cache[engine.cached];
      engine.cache[engine.cached].slot := slot;
      if slot != LINK_SLOT & !isundefined(image.seq) then
        engine.cache[engine.cached].seq := image.seq;
      endif;
      engine.cached := engine.cached + 1;
    endif;

    if !owned then
      engine.cut := true;
    elsif slot = LINK_SLOT then
      engine.cut        := true;
      engine.cut_link   := true;
      engine.fetch_slot := 0;
    else
      engine.fetch_slot := slot + 1;
    endif;
  endif;
end;

procedure trb_landed();
begin
  engine.fetching := false;
  if engine.cut_link & FAULT != FAULT_STALE_CYCLE then
    engine.fetch_cycle := !engine.fetch_cycle;
  endif;
  engine.stopped := engine.cut & !engine.cut_link
                    & (!engine.doorbell_flag | FAULT = FAULT_LOST_DOORBELL);
  engine.doorbell_flag := false;
  undefine engine.cut;
  undefine engine.cut_link;
end;

-- A completed fence posts every event up to its own, judged by event number
-- as the design does. The model's own record of fence order moves fenced.
procedure fence_done(t : debug_tag_t);
var step : event_pos_t;
var open : event_pos_t;
begin
  if !engine.tags[t].covered then
    engine.fenced := engine.tags[t].post;
    for u : debug_tag_t do
      if u != t & engine.tags[t].older[u] then
        engine.tags[u].covered := true;
      endif;
    endfor;
  endif;

  step := distance(engine.tags[t].post, engine.posted);
  open := distance(engine.written, engine.posted);
  switch FAULT
  case FAULT_POST_IN_ORDER:
    if step = 1 & open >= 1 then
      engine.posted := engine.tags[t].post;
    endif;
  case FAULT_POST_BACK:
    engine.posted := engine.tags[t].post;
  else
    if step != 0 & step <= open then
      engine.posted := engine.tags[t].post;
    endif;
  endswitch;
end;

procedure engine_beat(t : debug_tag_t; index : beat_index_t; last : boolean;
                      space : space_t; epoch_of_read : epoch_t; image : image_t);
begin
  if !engine.tags[t].busy then
    error "debug beat for a tag that is not busy";
  endif;
  if index != engine.tags[t].expect then
    error "debug beat out of order";
  endif;
  if last != (engine.tags[t].expect + 1 = engine.tags[t].beats) then
    error "last flag on the wrong debug beat";
  endif;

  if FAULT != FAULT_CREDIT_LEAK | engine.phase != STOPPING then
    return_debug_cpl_credit();
  endif;

  if engine.phase = CONTEXT | engine.phase = RUN then
    if epoch_of_read != epoch() then
      error "beat of a read issued before the disable taken as data";
    endif;

    switch engine.tags[t].kind
    case TRB_READ:
      if space != TRB_SPACE | engine.phase != RUN then
        error "TRB beat out of place";
      endif;
      trb_beat(t, index, image);
      if last then
        trb_landed();
      endif;

    case CONTEXT_READ:
      if space != CONTEXT_SPACE | engine.phase != CONTEXT then
        error "context beat out of place";
      endif;
      engine.phase         := RUN;
      engine.fetch_slot    := image.slot;
      engine.fetch_cycle   := image.cycle;
      engine.fetching      := false;
      engine.stopped       := false;
      engine.doorbell_flag := false;
      engine.cached        := 0;
      engine.ccs           := image.cycle;
      engine.expect_seq    := image.seq;
      engine.step          := IDLE;
      engine.written       := 0;
      engine.posted        := 0;
      engine.fenced        := 0;
      engine.fence_due     := false;

    case FENCE_READ:
      if space != EVENT_SPACE then
        error "fence read answered with other data";
      endif;
      if !isundefined(engine.tags[t].post) then
        fence_done(t);
      endif;
    endswitch;
  endif;

  if last then
    clear_tag(t);
  else
    engine.tags[t].expect := engine.tags[t].expect + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine memory;
  for s : slot_t do
    memory.trb[s].cycle := false;
  endfor;
  for i : event_slot_t do
    memory.event[i].cycle := false;
  endfor;
  memory.context.slot  := 0;
  memory.context.cycle := true;
  memory.context.seq   := 0;

  undefine fabric;
  fabric.host_count := 0;
  fabric.debug_count := 0;
  for t : host_tag_t do
    fabric.host_reads[t].remaining := 0;
  endfor;
  for t : debug_tag_t do
    fabric.debug_reads[t].remaining := 0;
  endfor;
  fabric.host_cpl_credits  := HOST_CPL_CREDITS;
  fabric.debug_cpl_credits := DEBUG_CPL_CREDITS;

  undefine host;
  host.credits := HOST_REQ_CREDITS;
  for t : host_tag_t do
    host.tags[t].total := 0;
  endfor;

  undefine engine;
  engine.dce      := true;
  engine.phase    := OFF;
  engine.credits  := DEBUG_REQ_CREDITS;
  for t : debug_tag_t do
    engine.tags[t].busy := false;
  endfor;
  engine.unfenced  := false;
  engine.fetching  := false;
  engine.cached    := 0;
  engine.step      := IDLE;
  engine.fence_due := false;

  undefine software;
  software.phase         := SW_RUN;
  software.enqueue       := 0;
  software.pcs           := true;
  software.next_seq      := 0;
  software.outstanding   := 0;
  software.doorbell_owed := false;
  software.oldest_slot   := 0;
  software.consumed      := 0;
  software.expect_seq    := 0;
  software.disables_left := DISABLES;
end;

-- ----------------------------------------------------------------------------
-- Host controller
-- ----------------------------------------------------------------------------

-- host reads are all MAX_BEATS long; the engine's own reads cover one beat
ruleset t : host_tag_t do
  rule "host issues a read"
    host.tags[t].total = 0 & host.credits > 0
  ==>
  begin
    if fabric.host_count = HOST_REQ_CREDITS then
      error "fabric host queue overrun";
    endif;
    host.credits := host.credits - 1;
    fabric.host_queue[fabric.host_count].tag   := t;
    fabric.host_queue[fabric.host_count].beats := MAX_BEATS;
    fabric.host_count := fabric.host_count + 1;
    host.tags[t].total    := MAX_BEATS;
    host.tags[t].received := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

rule "fabric performs a host request"
  fabric.host_count > 0
==>
var t : host_tag_t;
begin
  t := fabric.host_queue[0].tag;
  if fabric.host_reads[t].remaining != 0 then
    error "host tag reused while its read is open";
  endif;
  fabric.host_reads[t].remaining := fabric.host_queue[0].beats;
  fabric.host_reads[t].sent      := 0;

  for i : 0..HOST_REQ_CREDITS-1 do
    if i + 1 < HOST_REQ_CREDITS then
      fabric.host_queue[i] := fabric.host_queue[i+1];
    endif;
  endfor;
  undefine fabric.host_queue[HOST_REQ_CREDITS-1];
  fabric.host_count := fabric.host_count - 1;

  if host.credits = HOST_REQ_CREDITS then
    error "host request credit returned beyond the grant";
  endif;
  host.credits := host.credits + 1;
end;

-- in-order service, or any queued request where the fault allows it
ruleset i : 0..DEBUG_REQ_CREDITS-1 do
  rule "fabric performs a debug request"
    i < fabric.debug_count & (i = 0 | FAULT = FAULT_REORDER)
  ==>
  var r : request_t;
  var image : image_t;
  begin
    r := fabric.debug_queue[i];
    for j : 0..DEBUG_REQ_CREDITS-1 do
      if j >= i & j + 1 < DEBUG_REQ_CREDITS then
        fabric.debug_queue[j] := fabric.debug_queue[j+1];
      endif;
    endfor;
    undefine fabric.debug_queue[DEBUG_REQ_CREDITS-1];
    fabric.debug_count := fabric.debug_count - 1;

    if r.write then
      switch r.space
      case DATA_SPACE:
        memory.data[r.index] := r.image.seq;
      case EVENT_SPACE:
        if unread(r.index) then
          error "event written over an event software has not read";
        endif;
        memory.event[r.index] := r.image;
      else
        error "debug write to a read-only space";
      endswitch;
    else
      if fabric.debug_reads[r.tag].remaining != 0 then
        error "debug tag reused while its read is open";
      endif;
      undefine fabric.debug_reads[r.tag];
      fabric.debug_reads[r.tag].remaining := r.beats;
      fabric.debug_reads[r.tag].sent      := 0;
      fabric.debug_reads[r.tag].space     := r.space;
      fabric.debug_reads[r.tag].epoch     := r.epoch;
      switch r.space
      case TRB_SPACE:
        fabric.debug_reads[r.tag].index := r.index;
        for b : beat_index_t do
          if b < r.beats then
            undefine image;
            image.cycle := memory.trb[r.index + b].cycle;
            if r.index + b != LINK_SLOT & !isundefined(memory.trb[r.index + b].seq) then
              image.seq := memory.trb[r.index + b].seq;
            endif;
            fabric.debug_reads[r.tag].image[b] := image;
          endif;
        endfor;
      case CONTEXT_SPACE:
        fabric.debug_reads[r.tag].image[0] := memory.context;
      case EVENT_SPACE:
        fabric.debug_reads[r.tag].index := r.index;
      else
        error "debug read of a write-only space";
      endswitch;
    endif;

    if engine.credits = DEBUG_REQ_CREDITS then
      error "debug request credit returned beyond the grant";
    endif;
    engine.credits := engine.credits + 1;
  end;
endruleset;

ruleset t : host_tag_t do
  rule "fabric sends a host beat"
    fabric.host_reads[t].remaining > 0 & fabric.host_cpl_credits > 0
  ==>
  var index : beat_index_t;
  var last  : boolean;
  begin
    fabric.host_cpl_credits := fabric.host_cpl_credits - 1;
    index := fabric.host_reads[t].sent;
    last  := fabric.host_reads[t].remaining = 1;
    fabric.host_reads[t].remaining := fabric.host_reads[t].remaining - 1;
    if last then
      undefine fabric.host_reads[t].sent;
    else
      fabric.host_reads[t].sent := index + 1;
    endif;

    -- divert stage passes host-class beats; the host controller takes it
    if host.tags[t].total = 0 then
      error "host beat for a tag the host controller has not issued";
    endif;
    if index != host.tags[t].received then
      error "host beat out of order";
    endif;
    if last != (host.tags[t].received + 1 = host.tags[t].total) then
      error "last flag on the wrong host beat";
    endif;
    if last then
      host.tags[t].total := 0;
      undefine host.tags[t].received;
    else
      host.tags[t].received := index + 1;
    endif;

    if fabric.host_cpl_credits = HOST_CPL_CREDITS then
      error "host completion credit returned beyond the grant";
    endif;
    fabric.host_cpl_credits := fabric.host_cpl_credits + 1;
  end;
endruleset;

-- beats of different reads interleave, so fences complete in any order
ruleset t : debug_tag_t do
  rule "fabric sends a debug beat"
    fabric.debug_reads[t].remaining > 0 & fabric.debug_cpl_credits > 0
  ==>
  var index : beat_index_t;
  var last  : boolean;
  var image : image_t;
  begin
    fabric.debug_cpl_credits := fabric.debug_cpl_credits - 1;
    index := fabric.debug_reads[t].sent;
    last  := fabric.debug_reads[t].remaining = 1;
    image := fabric.debug_reads[t].image[index];
    engine_beat(t, index, last, fabric.debug_reads[t].space,
                fabric.debug_reads[t].epoch, image);
    if last then
      undefine fabric.debug_reads[t];
      fabric.debug_reads[t].remaining := 0;
    else
      fabric.debug_reads[t].remaining := fabric.debug_reads[t].remaining - 1;
      fabric.debug_reads[t].sent := index + 1;
      undefine fabric.debug_reads[t].image[index];
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

ruleset t : debug_tag_t do
  rule "engine reads the context"
    engine.phase = OFF & engine.dce & tags_empty() & !engine.unfenced
    & !engine.tags[t].busy & engine.credits > 0
  ==>
  begin
    issue_read(t, CONTEXT_READ, CONTEXT_SPACE, 0, 1);
    engine.phase := CONTEXT;
  end;

  -- one read a ring, up to the end of the line, while the cache has room
  rule "engine prefetches TRBs"
    engine.phase = RUN & !engine.fetching & !engine.stopped
    & engine.cached + line_beats(engine.fetch_slot) <= CACHE_TRBS
    & !engine.tags[t].busy & engine.credits > 0
  ==>
  begin
    issue_read(t, TRB_READ, TRB_SPACE, engine.fetch_slot, line_beats(engine.fetch_slot));
    engine.tags[t].base  := engine.fetch_slot;
    engine.fetching      := true;
    engine.doorbell_flag := false;
    engine.cut           := false;
    engine.cut_link      := false;
  end;

  rule "engine issues a fence read"
    (engine.phase = RUN & engine.fence_due | engine.phase = STOPPING & engine.unfenced)
    & FAULT != FAULT_NO_FENCE
    & !engine.tags[t].busy & engine.credits > 0
  ==>
  var older : array [debug_tag_t] of boolean;
  begin
    for u : debug_tag_t do
      older[u] := u != t & fence_open(u);
    endfor;
    if engine.phase = RUN then
      issue_read(t, FENCE_READ, EVENT_SPACE,
                 event_slot((engine.written + EVENT_MOD - 1) % EVENT_MOD), 1);
      engine.tags[t].post    := engine.written;
      engine.tags[t].older   := older;
      engine.tags[t].covered := false;
    else
      issue_read(t, FENCE_READ, EVENT_SPACE, 0, 1);
    endif;
    engine.fence_due := false;
    engine.unfenced := false;
  end;
endruleset;

rule "engine follows a Link TRB"
  engine.phase = RUN & engine.cached > 0 & engine.cache[0].slot = LINK_SLOT
==>
begin
  cache_pop();
  engine.ccs := !engine.ccs;
  if FAULT = FAULT_STALE_CYCLE then
    engine.fetch_cycle := !engine.fetch_cycle;
  endif;
end;

rule "engine takes a Normal TRB"
  engine.phase = RUN & engine.cached > 0 & engine.cache[0].slot != LINK_SLOT
  & engine.step = IDLE
==>
var slot : normal_slot_t;
begin
  slot := engine.cache[0].slot;
  if isundefined(engine.cache[0].seq) then
    error "TRB taken out of sequence";
  endif;
  if engine.cache[0].seq != engine.expect_seq then
    error "TRB taken out of sequence";
  endif;
  engine.expect_seq    := (engine.expect_seq + 1) % SEQ_MOD;
  engine.step          := DATA;
  engine.transfer_slot := slot;
  engine.transfer_seq  := engine.cache[0].seq;
  cache_pop();

  -- no later read depends on the sequence of a TRB the engine has taken
  undefine memory.trb[slot].seq;
end;

-- the write lane is busy until the last event's fence is issued
rule "engine writes OUT data"
  engine.phase = RUN & engine.step = DATA & engine.credits > 0 & !engine.fence_due
==>
var image : image_t;
begin
  undefine image;
  image.seq := engine.transfer_seq;
  issue_write(DATA_SPACE, engine.transfer_slot, image);
  engine.step := EVENT;
end;

rule "engine writes a transfer event"
  engine.phase = RUN & engine.step = EVENT & engine.credits > 0 & !engine.fence_due
  & distance(engine.written, software.consumed) < EVENT_SLOTS - 1
  & (distance(engine.written, engine.posted) < EVENT_WINDOW | FAULT = FAULT_NO_WINDOW)
  & (NUMBER_HOLD = 0
     | forall u : debug_tag_t do
         fence_open(u) -> next_pos(engine.written) != engine.tags[u].post
       end)
==>
var image : image_t;
begin
  image.cycle := event_cycle(engine.written);
  image.slot  := engine.transfer_slot;
  image.seq   := engine.transfer_seq;
  issue_write(EVENT_SPACE, event_slot(engine.written), image);
  engine.written := next_pos(engine.written);
  if FAULT = FAULT_NO_FENCE then
    engine.posted := engine.written;
  else
    engine.fence_due := true;
  endif;
  engine.step := IDLE;
  undefine engine.transfer_slot;
  undefine engine.transfer_seq;
end;

rule "engine stops"
  engine.phase = STOPPING & tags_empty() & (!engine.unfenced | FAULT = FAULT_NO_FENCE)
==>
begin
  engine.phase := OFF;
  engine.unfenced := false;
end;

-- ----------------------------------------------------------------------------
-- Software
-- ----------------------------------------------------------------------------

rule "software produces a TRB"
  software.phase = SW_RUN
  & (software.outstanding < NORMAL_SLOTS - 1
     | FAULT = FAULT_FULL_RING & software.outstanding < NORMAL_SLOTS)
==>
begin
  if engine.phase = RUN & cache_holds(software.enqueue) then
    error "software wrote a TRB the engine owns";
  endif;
  memory.trb[software.enqueue].cycle := software.pcs;
  memory.trb[software.enqueue].seq   := software.next_seq;
  if software.enqueue = NORMAL_SLOTS - 1 then
    if engine.phase = RUN & cache_holds(LINK_SLOT) then
      error "software wrote a Link TRB the engine owns";
    endif;
    memory.trb[LINK_SLOT].cycle := software.pcs;
    software.pcs := !software.pcs;
  endif;
  software.enqueue := next_normal(software.enqueue);
  software.next_seq := (software.next_seq + 1) % SEQ_MOD;
  software.outstanding := software.outstanding + 1;
  software.doorbell_owed := true;
end;

-- a doorbell restarts a stopped prefetch and flags the one in flight
rule "software rings the doorbell"
  software.doorbell_owed
==>
begin
  software.doorbell_owed := false;
  if engine.phase = RUN then
    engine.stopped := false;
    if engine.fetching then
      engine.doorbell_flag := true;
    endif;
  endif;
end;

rule "software reads an event"
  software.phase = SW_RUN
  & memory.event[event_slot(software.consumed)].cycle = event_cycle(software.consumed)
==>
var image : image_t;
begin
  image := memory.event[event_slot(software.consumed)];
  if software.outstanding = 0 then
    error "event for a transfer software did not queue";
  endif;
  if image.slot != software.oldest_slot | image.seq != software.expect_seq then
    error "transfer event out of order";
  endif;
  if isundefined(memory.data[image.slot]) then
    error "transfer event visible before its data";
  endif;
  if memory.data[image.slot] != image.seq then
    error "transfer event visible before its data";
  endif;
  software.outstanding := software.outstanding - 1;
  software.oldest_slot := next_normal(software.oldest_slot);
  software.expect_seq  := (software.expect_seq + 1) % SEQ_MOD;

  -- the event and its buffer are done with; only the cycle bit still counts
  undefine memory.event[event_slot(software.consumed)].slot;
  undefine memory.event[event_slot(software.consumed)].seq;
  undefine memory.data[image.slot];

  -- DCERDP write, applied before the write completes
  software.consumed := next_pos(software.consumed);
end;

rule "software clears DCE"
  software.phase = SW_RUN & software.disables_left > 0
==>
begin
  software.phase := SW_WAIT_IDLE;
  software.disables_left := software.disables_left - 1;
  software.doorbell_owed := false;
  engine_disable();
end;

-- software waits for DCST.IDLE, then rebuilds the rings and sets DCE
rule "software enables again"
  software.phase = SW_WAIT_IDLE & engine.phase = OFF
==>
begin
  for i : event_slot_t do
    undefine memory.event[i];
    memory.event[i].cycle := false;
  endfor;
  undefine memory.data;
  memory.context.slot  := software.enqueue;
  memory.context.cycle := software.pcs;
  memory.context.seq   := software.next_seq;
  software.outstanding := 0;
  software.oldest_slot := software.enqueue;
  software.expect_seq  := software.next_seq;
  software.consumed    := 0;
  software.phase       := SW_RUN;
  engine.dce := true;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "host request credits are conserved"
  host.credits + fabric.host_count = HOST_REQ_CREDITS;

invariant "debug request credits are conserved"
  engine.credits + fabric.debug_count = DEBUG_REQ_CREDITS;

-- a completion credit goes back in the same step as its beat
invariant "every host beat returns its completion credit"
  fabric.host_cpl_credits = HOST_CPL_CREDITS;

invariant "every debug beat returns its completion credit"
  fabric.debug_cpl_credits = DEBUG_CPL_CREDITS;

invariant "a busy debug tag has exactly one read in the fabric"
  forall t : debug_tag_t do
    engine.tags[t].busy =
      (fabric.debug_reads[t].remaining > 0
       | exists i : 0..DEBUG_REQ_CREDITS-1 do
           i < fabric.debug_count & !fabric.debug_queue[i].write
           & fabric.debug_queue[i].tag = t
         end)
  end;

-- the lap of each entry follows from the Link TRBs ahead of it
invariant "no unowned TRB is kept in the cache"
  engine.phase = RUN ->
    forall i : cache_index_t do
      i < engine.cached ->
        memory.trb[engine.cache[i].slot].cycle = entry_cycle(i)
        & (engine.cache[i].slot = LINK_SLOT
           | !isundefined(engine.cache[i].seq)
             & !isundefined(memory.trb[engine.cache[i].slot].seq)
             & memory.trb[engine.cache[i].slot].seq = engine.cache[i].seq)
    end;

invariant "DCST.IDLE means every debug write has landed"
  engine.phase = OFF -> !debug_write_queued();

invariant "no event is posted before its fence completes"
  engine.phase = RUN -> !ahead(engine.posted, engine.fenced);

invariant "DCST.ER means the event is in memory"
  software.phase = SW_RUN & engine.phase = RUN & pending_level() ->
    memory.event[event_slot(software.consumed)].cycle = event_cycle(software.consumed);

invariant "a fenced event that software has not read raises DCST.ER"
  software.phase = SW_RUN & engine.phase = RUN & ahead(engine.fenced, software.consumed) ->
    pending_level();

-- ----------------------------------------------------------------------------
-- Cases the search must reach
-- ----------------------------------------------------------------------------

cover "beats of two debug reads interleave"
  exists t : debug_tag_t do
    fabric.debug_reads[t].remaining > 0 & fabric.debug_reads[t].sent > 0
    & exists u : debug_tag_t do u != t & fabric.debug_reads[u].remaining > 0 end
  end;

cover "host and debug reads are open together"
  (exists t : host_tag_t do fabric.host_reads[t].remaining > 0 end)
  & (exists t : debug_tag_t do fabric.debug_reads[t].remaining > 0 end);

cover "the cache holds the end of one lap and the start of the next"
  engine.phase = RUN & engine.cached = 3 & engine.cache[1].slot = LINK_SLOT;

cover "the prefetch passes the Link TRB of the second lap"
  engine.phase = RUN
  & exists i : cache_index_t do
      i + 1 < engine.cached & !entry_cycle(i) & engine.cache[i].slot = LINK_SLOT
    end;

cover "the prefetch reads past a Link TRB the walk has not reached"
  engine.phase = RUN & engine.fetching & cache_holds(LINK_SLOT);

cover "the prefetch waits for room in the cache"
  engine.phase = RUN & !engine.fetching & !engine.stopped
  & engine.cached + line_beats(engine.fetch_slot) > CACHE_TRBS;

cover "a doorbell arrives while a prefetch read is open"
  engine.phase = RUN & engine.fetching & engine.doorbell_flag;

cover "an unowned TRB stops the prefetch"
  engine.phase = RUN & engine.stopped;

-- with a window of one, fences are in order
cover "every tag holds an event fence"
  EVENT_WINDOW < 2 | forall t : debug_tag_t do fence_open(t) end;

cover "a fence completes after a later one"
  EVENT_WINDOW < 2 | exists t : debug_tag_t do fence_open(t) & engine.tags[t].covered end;

cover "events are written up to the window"
  engine.phase = RUN & distance(engine.written, engine.posted) = EVENT_WINDOW;

-- software has at most NORMAL_SLOTS - 1 events unread
cover "the event ring is full"
  EVENT_SLOTS > NORMAL_SLOTS - 1
  | engine.phase = RUN & engine.step = EVENT
  & distance(engine.written, software.consumed) = EVENT_SLOTS - 1;

cover "software reads an event before its fence completes"
  engine.phase = RUN & ahead(software.consumed, engine.posted);

cover "a disable waits for an open read"
  engine.phase = STOPPING & !tags_empty();

cover "a disable has a write to fence"
  engine.phase = STOPPING & engine.unfenced;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every transfer, read and tag completes"
  software.phase = SW_RUN & software.outstanding = 0 & engine.phase = RUN & tags_empty()
  & engine.posted = engine.written
  & forall t : host_tag_t do host.tags[t].total = 0 end;
