-- CONSTANTS

const
  SDU_NUMBERS: 4;
  MAX_LOST: 2;         -- frames begun in one loss of delineation

  -- Deliberately broken variants, selected by make model-broken:
  --   1  a loss of delineation does not set resync
  --   2  a dropped LF=1 end neither closes the SDU nor sets resync
  --   3  a ring write of the handle is accepted while the context is enabled
  --   4  a loss of delineation sets resync only where an SDU is open
  BROKEN: 0;

-- TYPES

type
  sdu_t: 0..SDU_NUMBERS-1;
  position_t: 0..3;
  handle_t: 0..1;
  key_t: 0..1;
  kind_t: enum { HEAD, BODY };
  action_t: enum { DELIVER, DROP, LOSE };

  segment_t: record
    kind: kind_t;
    lf: boolean;
    last: boolean;     -- ends its frame
    key: key_t;
    sdu: sdu_t;        -- reference only
    position: position_t;
    final: boolean;    -- reference only, last segment of the SDU
  end;

  -- ONU side: the stream of segments on one Port-ID
  sender_t: record
    sdu: sdu_t;
    fragment: 0..1;
    position: position_t;
    in_frame: boolean;
    frame_lf: boolean;
    frame_key: key_t;
    lost: 0..MAX_LOST;
    losing: boolean;
  end;

  -- context state held by the block
  context_t: record
    enabled: boolean;
    handle: handle_t;
    sdu_open: boolean;
    err: boolean;
    key: key_t;
    resync: boolean;
    close_pending: boolean;
  end;

  -- packet buffer view of the context's SDU, with reference fields
  buffer_t: record
    sdu_open: boolean;
    handle: handle_t;
    key: key_t;
    contiguous: boolean;
    key_mixed: boolean;
    sdu: sdu_t;
    position: position_t;
    final: boolean;
  end;

  event_t: enum { NONE, GOOD_EOP, OTHER };

var
  sender: sender_t;
  ctx: context_t;
  buffer: buffer_t;
  last_event: event_t;

-- PACKET BUFFER SIDE

procedure buffer_close();
begin
  buffer.sdu_open := false;
  undefine buffer.handle;
  undefine buffer.key;
  undefine buffer.contiguous;
  undefine buffer.key_mixed;
  undefine buffer.sdu;
  undefine buffer.position;
  undefine buffer.final;
end;

procedure emit_sop(seg: segment_t);
begin
  assert !buffer.sdu_open "SOP while the packet buffer holds an open SDU";
  buffer.sdu_open := true;
  buffer.handle := ctx.handle;
  buffer.key := ctx.key;
  buffer.contiguous := seg.position = 0;
  buffer.key_mixed := false;
  buffer.sdu := seg.sdu;
  buffer.position := seg.position;
  buffer.final := seg.final;
  last_event := OTHER;
end;

procedure emit_data(seg: segment_t);
begin
  assert buffer.sdu_open "data word outside an SDU";
  assert buffer.handle = ctx.handle "handle changed inside an SDU";
  buffer.contiguous := buffer.contiguous & seg.sdu = buffer.sdu
                       & seg.position = buffer.position + 1;
  if seg.kind = HEAD & seg.key != buffer.key then
    buffer.key_mixed := true;
  end;
  buffer.sdu := seg.sdu;
  buffer.position := seg.position;
  buffer.final := seg.final;
  last_event := OTHER;
end;

procedure emit_eop(err: boolean);
begin
  assert buffer.sdu_open "EOP outside an SDU";
  cover "error_marked" err & !(buffer.contiguous & buffer.final);
  if !err then
    assert buffer.contiguous & buffer.final "SDU delivered without pb_err but with bytes missing";
    assert !buffer.key_mixed "SDU delivered without pb_err but with two key indices";
    last_event := GOOD_EOP;
  else
    last_event := OTHER;
  end;
  buffer_close();
end;

-- CONTEXT

procedure context_close();
begin
  ctx.sdu_open := false;
  undefine ctx.err;
  undefine ctx.key;
end;

procedure context_deliver(seg: segment_t);
begin
  if !ctx.enabled then
    last_event := OTHER;
    return;
  end;

  -- end the SDU whose LF=1 end was dropped
  if ctx.close_pending then
    emit_eop(true);
    ctx.close_pending := false;
    cover "close_eop" true;
  end;

  if ctx.sdu_open then
    if seg.kind = HEAD & seg.key != ctx.key then
      ctx.err := true;
      cover "key_change" true;
    end;
    ctx.err := ctx.err | ctx.resync;
    ctx.resync := false;
    emit_data(seg);
  elsif seg.kind = HEAD | ctx.resync then
    -- a body segment here lost its header, so resync is set and it passes marked
    ctx.sdu_open := true;
    ctx.err := ctx.resync;
    ctx.resync := false;
    ctx.key := seg.key;
    emit_sop(seg);
    cover "headless_frame" seg.kind = BODY;
  else
    error "body segment on a closed context";
  end;

  if seg.lf & seg.last then
    emit_eop(ctx.err);
    context_close();
  end;
end;

procedure context_drop(seg: segment_t);
begin
  last_event := OTHER;
  if !ctx.enabled then
    return;
  end;

  if seg.lf & seg.last then
    if BROKEN = 2 then
      return;
    end;
    -- the SDU boundary is known, so the next frame starts clean
    if ctx.sdu_open then
      context_close();
      ctx.close_pending := true;
    end;
    ctx.resync := false;
  else
    ctx.resync := true;
  end;
end;

procedure context_resync();
begin
  if ctx.enabled & BROKEN != 1 & (BROKEN != 4 | ctx.sdu_open) then
    ctx.resync := true;
  end;
  last_event := OTHER;
end;

procedure context_reset();
begin
  context_close();
  ctx.close_pending := false;
  ctx.resync := ctx.enabled;
  buffer_close();
  last_event := OTHER;
end;

-- SENDER

procedure sender_next(lf: boolean; last: boolean; key: key_t; var seg: segment_t);
begin
  if sender.in_frame then
    seg.kind := BODY;
    seg.lf := sender.frame_lf;
    seg.key := sender.frame_key;
  else
    seg.kind := HEAD;
    seg.lf := lf;
    seg.key := key;
    sender.frame_lf := lf;
    sender.frame_key := key;
  end;
  seg.last := last;
  seg.sdu := sender.sdu;
  seg.position := sender.position;
  seg.final := seg.lf & last;

  if !last then
    sender.in_frame := true;
    sender.position := sender.position + 1;
  elsif !seg.lf then
    sender.in_frame := false;
    undefine sender.frame_lf;
    undefine sender.frame_key;
    sender.fragment := 1;
    sender.position := sender.position + 1;
  else
    sender.in_frame := false;
    undefine sender.frame_lf;
    undefine sender.frame_key;
    sender.fragment := 0;
    sender.position := 0;
    sender.sdu := (sender.sdu + 1) % SDU_NUMBERS;
  end;
end;

-- Two fragments of at most two segments each, so the position fits in 0..3.
function sender_allows(lf: boolean; last: boolean; key: key_t): boolean;
begin
  if sender.in_frame then
    return !lf & key = 0 & last;
  else
    return (sender.fragment = 0 | lf);
  end;
end;

-- START

startstate "enabled, idle"
begin
  sender.sdu := 0;
  sender.fragment := 0;
  sender.position := 0;
  sender.in_frame := false;
  undefine sender.frame_lf;
  undefine sender.frame_key;
  sender.lost := 0;
  sender.losing := false;

  ctx.enabled := true;
  ctx.handle := 0;
  ctx.sdu_open := false;
  undefine ctx.err;
  undefine ctx.key;
  ctx.resync := false;
  ctx.close_pending := false;

  buffer_close();
  last_event := NONE;
end;

-- SEGMENTS

ruleset lf: boolean; last: boolean; key: key_t; action: action_t do
  rule "segment"
    sender_allows(lf, last, key)
    & (action = LOSE) = sender.losing
    & (action != LOSE | sender.lost < MAX_LOST | sender.in_frame)
  ==>
  var seg: segment_t;
  begin
    sender_next(lf, last, key, seg);
    switch action
    case DELIVER:
      context_deliver(seg);
    case DROP:
      context_drop(seg);
    case LOSE:
      if seg.kind = HEAD then
        sender.lost := sender.lost + 1;
      end;
    end;
  end;
end;

-- LOSS AND RESET

-- An uncorrectable header or a short burst loses the rest of the burst, and
-- the block cannot tell which Port-IDs it carried.
rule "loss of delineation"
  !sender.losing
==>
begin
  context_resync();
  sender.losing := true;
  sender.lost := 0;
end;

rule "next burst"
  sender.losing & !sender.in_frame
==>
begin
  sender.losing := false;
  sender.lost := 0;
end;

rule "core reset"
  !sender.losing
==>
begin
  context_reset();
  sender.losing := true;
  sender.lost := 0;
end;

-- REGISTER RING

rule "ring disable"
  ctx.enabled
==>
begin
  if ctx.sdu_open | ctx.close_pending then
    emit_eop(true);
    cover "disable_closes" true;
  end;
  context_close();
  ctx.close_pending := false;
  ctx.enabled := false;
  ctx.resync := false;
  last_event := OTHER;
end;

rule "ring enable"
  !ctx.enabled
==>
begin
  ctx.enabled := true;
  ctx.resync := true;
  last_event := OTHER;
end;

-- The handle is written only while the context is disabled, and any other
-- write gets the error answer, so that an open SDU keeps one handle.
ruleset handle: handle_t do
  rule "ring write handle"
    handle != ctx.handle
  ==>
  begin
    if !ctx.enabled | BROKEN = 3 then
      ctx.handle := handle;
    end;
    last_event := OTHER;
  end;
end;

-- PROPERTIES

invariant "packet buffer SDU open while the context holds one"
  (ctx.sdu_open | ctx.close_pending) -> buffer.sdu_open;

invariant "no SDU left open in the packet buffer by the context"
  buffer.sdu_open -> (ctx.sdu_open | ctx.close_pending);

invariant "close pending only on a closed context"
  ctx.close_pending -> !ctx.sdu_open;

liveness "a good SDU can always be delivered again"
  last_event = GOOD_EOP;
