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

  -- a TRB or buffer left from the lap before carries the other sequence value
  SEQ_MOD           : 2;

  -- event positions count the cycle bit too, so modulo twice the ring
  EVENT_SLOTS       : 2;
  EVENT_MOD         : 4;

  -- one disable; every state after it must still make progress without one
  DISABLES          : 1;

-- ----------------------------------------------------------------------------
-- Fault switches (0 is the specified design)
-- ----------------------------------------------------------------------------

  FAULT_REORDER         : 1;   -- fabric performs any queued debug request
  FAULT_NO_FENCE        : 2;   -- event posted and idle shown without a fence read
  FAULT_FREE_TAGS       : 3;   -- a disable frees the tag table
  FAULT_LOST_DOORBELL   : 4;   -- doorbell during a prefetch read forgotten
  FAULT_CREDIT_LEAK     : 5;   -- no completion credit for a discarded beat
  FAULT_PENDING_UNEQUAL : 6;   -- a fence per event, pending is posted != DCERDP
  FAULT_FULL_RING       : 7;   -- software fills every TRB of the ring
  FAULT_NO_CLAMP        : 8;   -- a fence per event, DCERDP leaves posted behind

type
  host_tag_t     : scalarset(HOST_TAGS);
  debug_tag_t    : scalarset(DEBUG_TAGS);
  beat_count_t   : 0..MAX_BEATS;
  beat_index_t   : 0..MAX_BEATS-1;
  slot_t         : 0..RING_SLOTS-1;
  normal_slot_t  : 0..NORMAL_SLOTS-1;
  seq_t          : 0..SEQ_MOD-1;
  event_slot_t   : 0..EVENT_SLOTS-1;
  event_pos_t    : 0..EVENT_MOD-1;
  epoch_t        : 0..DISABLES;
  outstanding_t  : 0..NORMAL_SLOTS;

  space_t        : enum { TRB_SPACE, DATA_SPACE, EVENT_SPACE, CONTEXT_SPACE };
  read_kind_t    : enum { TRB_READ, CONTEXT_READ, FENCE_READ };
  phase_t        : enum { OFF, CONTEXT, RUN, STOPPING };
  step_t         : enum { IDLE, DATA, EVENT };
  entry_state_t  : enum { EMPTY, PENDING, OWNED };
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

  tag_entry_t : record
    busy   : boolean;
    expect : beat_index_t;
    beats  : beat_count_t;
    kind   : read_kind_t;
    base   : slot_t;
    post   : event_pos_t;
  end;

  cache_entry_t : record
    state : entry_state_t;
    seq   : seq_t;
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

    -- transfer ring
    dequeue       : slot_t;
    ccs           : boolean;
    cache         : array [slot_t] of cache_entry_t;
    fetching      : boolean;
    rung          : boolean;
    stalled       : boolean;
    expect_seq    : seq_t;

    -- transfer in progress
    step          : step_t;
    transfer_slot : normal_slot_t;
    transfer_seq  : seq_t;

    -- event ring
    written       : event_pos_t;
    posted        : event_pos_t;
    fence_due     : boolean;
    fencing       : boolean;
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

function line_end(s : slot_t) : slot_t;
begin
  return (s / LINE_TRBS) * LINE_TRBS + LINE_TRBS - 1;
end;

function tags_empty() : boolean;
begin
  return forall t : debug_tag_t do !engine.tags[t].busy end;
end;

function epoch() : epoch_t;
begin
  return software.disables_left;
end;

-- an event software has not read lies in slot i
function unread(i : event_slot_t) : boolean;
var p : event_pos_t;
begin
  p := software.consumed;
  if event_slot(p) != i then
    p := next_pos(p);
  endif;
  return memory.event[i].cycle = event_cycle(p);
end;

function pending_level() : boolean;
begin
  if FAULT = FAULT_PENDING_UNEQUAL then
    return engine.posted != software.consumed;
  endif;
  return ahead(engine.posted, software.consumed);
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
end;

procedure return_debug_cpl_credit();
begin
  if fabric.debug_cpl_credits = DEBUG_CPL_CREDITS then
    error "debug completion credit returned beyond the grant";
  endif;
  fabric.debug_cpl_credits := fabric.debug_cpl_credits + 1;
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
        endif;
      endif;
    endfor;

    undefine engine.dequeue;
    undefine engine.ccs;
    for s : slot_t do
      undefine engine.cache[s];
      engine.cache[s].state := EMPTY;
    endfor;
    engine.fetching := false;
    undefine engine.rung;
    undefine engine.stalled;
    undefine engine.expect_seq;
    engine.step := IDLE;
    undefine engine.transfer_slot;
    undefine engine.transfer_seq;
    undefine engine.written;
    undefine engine.posted;
    engine.fence_due := false;
    engine.fencing := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Engine takes a DCERDP write
-- ----------------------------------------------------------------------------

-- events software has read count as posted, and a fence behind DCERDP posts nothing
procedure dcerdp_write();
begin
  if ahead(software.consumed, engine.posted) then
    engine.posted := software.consumed;
  endif;
  for t : debug_tag_t do
    if engine.tags[t].busy then
      if engine.tags[t].kind = FENCE_READ & !isundefined(engine.tags[t].post) then
        if !ahead(engine.tags[t].post, software.consumed) then
          undefine engine.tags[t].post;
        endif;
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Engine receives a debug completion beat
-- ----------------------------------------------------------------------------

procedure engine_beat(t : debug_tag_t; index : beat_index_t; last : boolean;
                      space : space_t; epoch_of_read : epoch_t; image : image_t);
var slot : slot_t;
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
      if space != TRB_SPACE then
        error "TRB read answered with other data";
      endif;
      if engine.phase != RUN then
        error "TRB beat while the contexts are read";
      endif;
      slot := engine.tags[t].base + index;
      if engine.cache[slot].state != PENDING then
        error "TRB beat for a cache slot that was not fetched";
      endif;
      if image.cycle = engine.ccs then
        engine.cache[slot].state := OWNED;
        if slot != LINK_SLOT then
          engine.cache[slot].seq := image.seq;
        endif;
      else
        engine.cache[slot].state := EMPTY;
        if !engine.rung | FAULT = FAULT_LOST_DOORBELL then
          engine.stalled := true;
        endif;
      endif;

    case CONTEXT_READ:
      if space != CONTEXT_SPACE | engine.phase != CONTEXT then
        error "context beat out of place";
      endif;
      engine.phase      := RUN;
      engine.dequeue    := image.slot;
      engine.ccs        := image.cycle;
      engine.expect_seq := image.seq;
      engine.fetching   := false;
      engine.stalled    := false;
      engine.step       := IDLE;
      engine.written    := 0;
      engine.posted     := 0;
      engine.fence_due  := false;
      engine.fencing    := false;

    case FENCE_READ:
      if space != EVENT_SPACE then
        error "fence read answered with other data";
      endif;
      engine.fencing := false;
      if !isundefined(engine.tags[t].post) then
        if FAULT != FAULT_NO_CLAMP | ahead(engine.tags[t].post, engine.posted) then
          engine.posted := engine.tags[t].post;
        endif;
      endif;
    endswitch;
  endif;

  if last then
    if engine.phase = RUN & engine.tags[t].kind = TRB_READ then
      engine.fetching := false;
      undefine engine.rung;
    endif;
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
    clear_tag(t);
  endfor;
  engine.unfenced := false;
  for s : slot_t do
    engine.cache[s].state := EMPTY;
  endfor;
  engine.fetching  := false;
  engine.step      := IDLE;
  engine.fence_due := false;
  engine.fencing   := false;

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

  -- one prefetch read at a time, from the first TRB not yet owned
  rule "engine prefetches TRBs"
    engine.phase = RUN & !engine.fetching & !engine.stalled
    & !engine.tags[t].busy & engine.credits > 0
    & exists s : slot_t do s >= engine.dequeue & engine.cache[s].state = EMPTY end
  ==>
  var first : slot_t;
  var beats : beat_count_t;
  var found : boolean;
  begin
    found := false;
    for s : slot_t do
      if !found & s >= engine.dequeue & engine.cache[s].state != OWNED then
        first := s;
        found := true;
      endif;
    endfor;
    if engine.cache[first].state != EMPTY then
      error "prefetch found a slot still pending";
    endif;

    beats := 0;
    for s : slot_t do
      if s >= first & s <= line_end(first) & s - first = beats
         & engine.cache[s].state = EMPTY then
        engine.cache[s].state := PENDING;
        beats := beats + 1;
      endif;
    endfor;

    issue_read(t, TRB_READ, TRB_SPACE, first, beats);
    engine.tags[t].base := first;
    engine.fetching := true;
    engine.rung := false;
  end;

  rule "engine issues a fence read"
    (engine.phase = RUN & engine.fence_due
     & (!engine.fencing | FAULT = FAULT_PENDING_UNEQUAL | FAULT = FAULT_NO_CLAMP)
     | engine.phase = STOPPING & engine.unfenced)
    & FAULT != FAULT_NO_FENCE
    & !engine.tags[t].busy & engine.credits > 0
  ==>
  begin
    if engine.phase = RUN then
      issue_read(t, FENCE_READ, EVENT_SPACE,
                 event_slot((engine.written + EVENT_MOD - 1) % EVENT_MOD), 1);
      engine.tags[t].post := engine.written;
      engine.fencing := true;
    else
      issue_read(t, FENCE_READ, EVENT_SPACE, 0, 1);
    endif;
    engine.fence_due := false;
    engine.unfenced := false;
  end;
endruleset;

rule "engine follows a Link TRB"
  engine.phase = RUN & engine.dequeue = LINK_SLOT & engine.cache[LINK_SLOT].state = OWNED
==>
begin
  engine.ccs := !engine.ccs;
  engine.dequeue := 0;
  undefine engine.cache[LINK_SLOT];
  engine.cache[LINK_SLOT].state := EMPTY;
end;

rule "engine takes a Normal TRB"
  engine.phase = RUN & engine.dequeue != LINK_SLOT & engine.cache[engine.dequeue].state = OWNED
  & engine.step = IDLE
==>
begin
  if engine.cache[engine.dequeue].seq != engine.expect_seq then
    error "TRB taken out of sequence";
  endif;
  engine.expect_seq    := (engine.expect_seq + 1) % SEQ_MOD;
  engine.step          := DATA;
  engine.transfer_slot := engine.dequeue;
  engine.transfer_seq  := engine.cache[engine.dequeue].seq;
  undefine engine.cache[engine.dequeue];
  engine.cache[engine.dequeue].state := EMPTY;
  engine.dequeue := engine.dequeue + 1;
end;

rule "engine writes OUT data"
  engine.phase = RUN & engine.step = DATA & engine.credits > 0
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
  if engine.phase = RUN & engine.cache[software.enqueue].state = OWNED then
    error "software wrote a TRB the engine owns";
  endif;
  memory.trb[software.enqueue].cycle := software.pcs;
  memory.trb[software.enqueue].seq   := software.next_seq;
  if software.enqueue = NORMAL_SLOTS - 1 then
    if engine.phase = RUN & engine.cache[LINK_SLOT].state = OWNED then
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

rule "software rings the doorbell"
  software.doorbell_owed
==>
begin
  software.doorbell_owed := false;
  if engine.phase = RUN then
    engine.stalled := false;
    if engine.fetching then
      engine.rung := true;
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
  -- DCERDP write, applied before the write completes
  software.consumed := next_pos(software.consumed);
  if engine.phase = RUN & FAULT != FAULT_PENDING_UNEQUAL & FAULT != FAULT_NO_CLAMP then
    dcerdp_write();
  endif;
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

invariant "an owned TRB in the cache matches memory"
  engine.phase = RUN ->
    forall s : slot_t do
      engine.cache[s].state = OWNED ->
        memory.trb[s].cycle = engine.ccs
        & (s = LINK_SLOT | memory.trb[s].seq = engine.cache[s].seq)
    end;

invariant "DCST.IDLE means every debug write has landed"
  engine.phase = OFF -> !debug_write_queued();

invariant "the posted pointer never falls behind DCERDP"
  engine.phase = RUN & FAULT != FAULT_PENDING_UNEQUAL & FAULT != FAULT_NO_CLAMP ->
    !ahead(software.consumed, engine.posted);

invariant "DCST.ER means the event is in memory"
  software.phase = SW_RUN & engine.phase = RUN & pending_level() ->
    memory.event[event_slot(software.consumed)].cycle = event_cycle(software.consumed);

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

cover "two owned TRBs wait in the cache"
  engine.phase = RUN
  & exists s : normal_slot_t do
      engine.cache[s].state = OWNED
      & exists u : normal_slot_t do u != s & engine.cache[u].state = OWNED end
    end;

cover "a doorbell arrives while a prefetch read is open"
  engine.phase = RUN & engine.fetching & engine.rung;

cover "an unowned TRB stalls the walk"
  engine.phase = RUN & engine.stalled;

cover "the walk has followed the Link TRB"
  engine.phase = RUN & !engine.ccs;

cover "the event ring is full"
  engine.phase = RUN & engine.step = EVENT
  & distance(engine.written, software.consumed) = EVENT_SLOTS - 1;

cover "software reads an event before its fence completes"
  engine.phase = RUN & engine.fencing
  & exists t : debug_tag_t do
      engine.tags[t].busy & engine.tags[t].kind = FENCE_READ & isundefined(engine.tags[t].post)
    end;

cover "a disable waits for an open read"
  engine.phase = STOPPING & !tags_empty();

cover "a disable has a write to fence"
  engine.phase = STOPPING & engine.unfenced;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every transfer, read and tag completes"
  software.phase = SW_RUN & software.outstanding = 0 & engine.phase = RUN & tags_empty()
  & forall t : host_tag_t do host.tags[t].total = 0 end;
