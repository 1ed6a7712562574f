-- return-buffer slot handshake between CORE_CLK and DCLK

const
  SLOTS: 2;
  ENTRIES: 2;
  EPOCHS: 2;
  HEADERS: 2;

  -- a header is forgotten by the decoder after this many swaps
  MAX_LATE: 1;

  -- the toggles of one slot and direction are seen in the order they were sent
  ORDERED: true;

  -- release_ack waits for the end of a frame being written into the slot
  DEFER_ACK: true;

  RESETS: true;

type
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  epoch_t: 0..EPOCHS-1;
  age_t: 0..MAX_LATE;
  header_t: 0..HEADERS-1;

  entry_state_t: enum { IDLE, PENDING, SENT, DECODED, DONE };
  core_state_t: enum { FREE, OPEN, HELD, RELEASING };
  dec_state_t: enum { CLOSED, ARMED, COMPLETED };
  kind_t: enum { ARM, RELEASE, DONE_OK, DONE_FAIL, RELEASE_ACK };

  message_t: record
    kind: kind_t;
    index: entry_t;
    epoch: epoch_t;
  end;

  channel_t: record
    count: 0..2;
    item: array [0..1] of message_t;
  end;

var
  epoch: epoch_t;

  entry: array [entry_t] of record
    state: entry_state_t;
    slot: slot_t;
  end;

  core: array [slot_t] of record
    state: core_state_t;
    index: entry_t;
    epoch: epoch_t;
  end;

  dec: array [slot_t] of record
    state: dec_state_t;
    index: entry_t;
    epoch: epoch_t;
    release_seen: boolean;
  end;

  to_dec: array [slot_t] of channel_t;
  to_core: array [slot_t] of channel_t;

  core_in_reset: boolean;
  dec_in_reset: boolean;

  -- headers that the decoder has been sent and may still answer
  held: array [header_t] of record
    valid: boolean;
    index: entry_t;
    slot: slot_t;
    epoch: epoch_t;
    age: age_t;
  end;

  frame: record
    active: boolean;
    writing: boolean;
    slot: slot_t;
    index: entry_t;
    epoch: epoch_t;
    decoded: boolean;
    well_formed: boolean;
    live: boolean;
  end;

  -- ghost: the burst that the slot contents belong to, live while its epoch is current
  data: array [slot_t] of record
    valid: boolean;
    index: entry_t;
    live: boolean;
  end;

-- channels

function pending(c: channel_t; k: kind_t): boolean;
begin
  for i: 0..1 do
    if i < c.count then
      if c.item[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure send(var c: channel_t; k: kind_t);
begin
  -- a second toggle before the first is seen would cancel it
  assert !pending(c, k) "toggle sent twice before it was seen";
  c.item[c.count].kind := k;
  c.count := c.count + 1;
end;

-- the DEC side reads the slot's index and epoch registers when the arm toggle arrives
procedure send_arm(var c: channel_t; index: entry_t; e: epoch_t);
begin
  c.item[c.count].index := index;
  c.item[c.count].epoch := e;
  send(c, ARM);
end;

procedure take(var c: channel_t; i: 0..1);
begin
  if i = 0 & c.count = 2 then
    c.item[0] := c.item[1];
  end;
  undefine c.item[c.count - 1];
  c.count := c.count - 1;
end;

procedure empty(var c: channel_t);
begin
  c.count := 0;
  undefine c.item;
end;

-- core side

procedure forget_data(s: slot_t);
begin
  data[s].valid := false;
  undefine data[s].index;
  undefine data[s].live;
end;

procedure free_slot(s: slot_t);
begin
  core[s].state := FREE;
  undefine core[s].index;
  undefine core[s].epoch;
  forget_data(s);
end;

-- the DEC side is closed and can't be armed during a reset, so no ack is needed
procedure release_slot(s: slot_t);
begin
  if core_in_reset then
    free_slot(s);
  else
    core[s].state := RELEASING;
    send(to_dec[s], RELEASE);
  end;
end;

procedure close_dec(s: slot_t);
begin
  dec[s].state := CLOSED;
  dec[s].release_seen := false;
  undefine dec[s].index;
  undefine dec[s].epoch;
end;

procedure end_frame();
begin
  frame.active := false;
  frame.writing := false;
  undefine frame.slot;
  undefine frame.index;
  undefine frame.epoch;
  undefine frame.decoded;
  undefine frame.well_formed;
  undefine frame.live;
end;

procedure enter_reset(core_too: boolean);
begin
  core_in_reset := true;
  dec_in_reset := true;

  for s: slot_t do
    empty(to_dec[s]);
    empty(to_core[s]);
    close_dec(s);
  end;

  if frame.writing then
    forget_data(frame.slot);
  end;
  if frame.active then
    end_frame();
  end;

  -- slots waiting for a frame go back, decoded ones are kept
  for s: slot_t do
    if core[s].state = OPEN | core[s].state = RELEASING then
      free_slot(s);
    end;
    if core[s].state = HELD & core_too then
      free_slot(s);
    end;
  end;

  for e: entry_t do
    if entry[e].state = SENT then
      entry[e].state := PENDING;
      undefine entry[e].slot;
    end;
    if core_too then
      entry[e].state := IDLE;
      undefine entry[e].slot;
    end;
  end;
end;

startstate
begin
  epoch := 0;
  for e: entry_t do
    entry[e].state := IDLE;
    undefine entry[e].slot;
  end;
  for s: slot_t do
    core[s].state := FREE;
    undefine core[s].index;
    undefine core[s].epoch;
    close_dec(s);
    empty(to_dec[s]);
    empty(to_core[s]);
    forget_data(s);
  end;
  for h: header_t do
    held[h].valid := false;
    undefine held[h].index;
    undefine held[h].slot;
    undefine held[h].epoch;
    undefine held[h].age;
  end;
  end_frame();
  core_in_reset := false;
  dec_in_reset := false;
end;

-- host and scheduler

ruleset e: entry_t do
  rule "host sets entry valid"
    entry[e].state = IDLE & !core_in_reset
  ==>
  begin
    entry[e].state := PENDING;
  end;
end;

ruleset e: entry_t; s: slot_t do
  rule "send burst and arm slot"
    entry[e].state = PENDING & core[s].state = FREE & !core_in_reset
    & forall f: slot_t do f < s -> core[f].state != FREE end
  ==>
  var
    stored: boolean;
  begin
    entry[e].state := SENT;
    entry[e].slot := s;
    core[s].state := OPEN;
    core[s].index := e;
    core[s].epoch := epoch;
    send_arm(to_dec[s], e, epoch);

    -- the decoder drops the header if it has no room
    stored := false;
    for h: header_t do
      if !held[h].valid & !stored then
        stored := true;
        held[h].valid := true;
        held[h].index := e;
        held[h].slot := s;
        held[h].epoch := epoch;
        held[h].age := 0;
      end;
    end;
  end;
end;

ruleset e: entry_t do
  rule "last replica cancelled"
    entry[e].state = DECODED
  ==>
  begin
    entry[e].state := DONE;
    release_slot(entry[e].slot);
    undefine entry[e].slot;
  end;
end;

rule "block swap"
  true
==>
begin
  epoch := (epoch + 1) % EPOCHS;

  for e: entry_t do
    entry[e].state := IDLE;
    undefine entry[e].slot;
  end;

  for s: slot_t do
    if core[s].state = OPEN | core[s].state = HELD then
      release_slot(s);
    end;
    if data[s].valid then
      data[s].live := false;
    end;
  end;

  for h: header_t do
    if held[h].valid then
      if held[h].age = MAX_LATE then
        held[h].valid := false;
        undefine held[h].index;
        undefine held[h].slot;
        undefine held[h].epoch;
        undefine held[h].age;
      else
        held[h].age := held[h].age + 1;
      end;
    end;
  end;

  if frame.writing then
    frame.live := false;
  end;
end;

-- core side receives

ruleset s: slot_t; i: 0..1 do
  rule "core receives from DEC"
    !core_in_reset & i < to_core[s].count & (i = 0 | !ORDERED)
  ==>
  var
    m: message_t;
  begin
    m := to_core[s].item[i];
    take(to_core[s], i);

    switch m.kind
    case RELEASE_ACK:
      assert core[s].state = RELEASING "release_ack for a slot that is not being released";
      free_slot(s);

    case DONE_OK, DONE_FAIL:
      assert core[s].state = OPEN | core[s].state = RELEASING "done for a slot that is not open";

      -- re-check of index and epoch at completion
      if core[s].state = OPEN
       & entry[core[s].index].state = SENT & entry[core[s].index].slot = s
       & core[s].epoch = epoch then
        assert data[s].valid & data[s].index = core[s].index & data[s].live
          "frame credited to a burst it was not sent for";
        if m.kind = DONE_OK then
          entry[core[s].index].state := DECODED;
          core[s].state := HELD;
        else
          entry[core[s].index].state := PENDING;
          undefine entry[core[s].index].slot;
          release_slot(s);
        end;
      end;

    else
      error "unexpected message at the core side";
    end;
  end;
end;

-- DCLK side receives

ruleset s: slot_t; i: 0..1 do
  rule "DEC receives from core"
    !dec_in_reset & i < to_dec[s].count & (i = 0 | !ORDERED)
  ==>
  var
    m: message_t;
  begin
    m := to_dec[s].item[i];
    take(to_dec[s], i);

    switch m.kind
    case ARM:
      assert dec[s].state = CLOSED "arm for a slot that is already open";
      assert core[s].state != FREE & core[s].index = m.index & core[s].epoch = m.epoch
        "slot index and epoch changed before the DEC side read them";
      dec[s].state := ARMED;
      dec[s].index := m.index;
      dec[s].epoch := m.epoch;

    case RELEASE:
      -- after a DEC reset a kept slot is already closed here
      if DEFER_ACK & frame.writing & frame.slot = s then
        dec[s].release_seen := true;
      else
        close_dec(s);
        send(to_core[s], RELEASE_ACK);
      end;

    else
      error "unexpected message at the DEC side";
    end;
  end;
end;

-- decoder and frame checker

ruleset h: header_t; decoded: boolean; keep: boolean do
  rule "decoder starts a frame"
    held[h].valid & !frame.active
  ==>
  var
    s: slot_t;
  begin
    s := held[h].slot;
    frame.active := true;

    -- header check, and nothing is written for a frame that fails it
    if !dec_in_reset & dec[s].state = ARMED & !dec[s].release_seen
     & dec[s].index = held[h].index & dec[s].epoch = held[h].epoch then
      assert core[s].state != HELD "frame written into a slot holding decoded bits";
      frame.writing := true;
      frame.slot := s;
      frame.index := held[h].index;
      frame.epoch := held[h].epoch;
      frame.decoded := decoded;
      frame.well_formed := true;
      frame.live := held[h].age = 0;
      forget_data(s);
    end;

    if !keep then
      held[h].valid := false;
      undefine held[h].index;
      undefine held[h].slot;
      undefine held[h].epoch;
      undefine held[h].age;
    end;
  end;
end;

-- a malformed frame, or the rest of a frame cut by a DEC reset, may carry any header
ruleset s: slot_t do
  rule "decoder sends a malformed frame"
    !frame.active
  ==>
  begin
    frame.active := true;
    if !dec_in_reset & dec[s].state = ARMED & !dec[s].release_seen then
      assert core[s].state != HELD "frame written into a slot holding decoded bits";
      frame.writing := true;
      frame.slot := s;
      frame.index := dec[s].index;
      frame.epoch := dec[s].epoch;
      frame.decoded := true;
      frame.well_formed := false;
      frame.live := false;
      forget_data(s);
    end;
  end;
end;

rule "decoder ends the frame"
  frame.active
==>
var
  s: slot_t;
begin
  if frame.writing then
    s := frame.slot;
    if frame.well_formed & !dec[s].release_seen then
      assert core[s].state = RELEASING | core[s].state = OPEN & core[s].index = frame.index & frame.live
        "slot completed by a frame for another entry";
      data[s].valid := true;
      data[s].index := frame.index;
      data[s].live := frame.live;
      dec[s].state := COMPLETED;
      if frame.decoded then
        send(to_core[s], DONE_OK);
      else
        send(to_core[s], DONE_FAIL);
      end;
    end;

    if dec[s].release_seen then
      close_dec(s);
      send(to_core[s], RELEASE_ACK);
    end;
  end;

  end_frame();
end;

-- resets of the DEC path and of the core datapath

ruleset core_too: boolean do
  rule "reset asserted"
    RESETS & !core_in_reset & !dec_in_reset
  ==>
  begin
    enter_reset(core_too);
  end;
end;

rule "core side leaves reset"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "DEC side leaves reset"
  dec_in_reset
==>
begin
  dec_in_reset := false;
end;

-- properties

invariant "a closed core slot has no open DEC slot"
  forall s: slot_t do
    core[s].state = FREE & to_dec[s].count = 0 & to_core[s].count = 0
    -> dec[s].state = CLOSED
  end;

invariant "a release is never lost"
  forall s: slot_t do
    core[s].state = RELEASING
    -> pending(to_dec[s], RELEASE) | pending(to_core[s], RELEASE_ACK) | dec[s].release_seen
  end;

invariant "decoded bits are kept until the slot is released"
  forall s: slot_t do
    core[s].state = HELD
    -> data[s].valid & data[s].index = core[s].index & data[s].live
       & !(frame.writing & frame.slot = s)
  end;

invariant "entry and slot agree"
  forall e: entry_t do
    (entry[e].state = SENT -> core[entry[e].slot].state = OPEN & core[entry[e].slot].index = e)
    & (entry[e].state = DECODED -> core[entry[e].slot].state = HELD & core[entry[e].slot].index = e)
  end;

liveness "every slot is released again"
  forall s: slot_t do
    core[s].state = FREE & dec[s].state = CLOSED & to_dec[s].count = 0 & to_core[s].count = 0
  end;
