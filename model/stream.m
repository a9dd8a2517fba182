-- Messages between the update port, the remap and the spine head

const
  IDENTS: 5;
  STEPS: 2;
  FILL_SLOTS: 2;
  HORIZON: 10;
  AHEAD: HORIZON + 2;

  -- Latest booking age of an update or marker in the decode register.
  -- Taken at edge u and booked in cycle u + 12, it is read in slot u + 15,
  -- just ahead of the first window of a primitive taken at u + 10.
  AGE_LIMIT: 12;

  -- Cycles an offered sweep step may wait before it books, which with
  -- upd_ready held low meanwhile is the backlog of updates already taken
  STEP_WAIT_LIMIT: 6;

type
  StepCount: 0..STEPS;
  Age: 0..AGE_LIMIT;
  StepWait: 0..STEP_WAIT_LIMIT;
  Parity: 0..1;
  Ident: 0..IDENTS - 1;
  SlotIndex: 1..AHEAD;
  Position: 2..HORIZON;

  -- FIXED_OFFSET books at +3 and +5 or waits a cycle. AFTER_LAST_READ books
  -- at once in the first of the three slots after the last booked read that
  -- fits, and throttles upd_ready instead.
  Policy: enum { FIXED_OFFSET, AFTER_LAST_READ };

  ItemKind: enum { UPDATE, MARKER };
  Offer: enum { NO_OFFER, OFFER_UPDATE, OFFER_MARKER };
  SlotKind: enum { FREE, HELD, UPDATE_READ, UPDATE_WRITE, SWEEP_READ, SWEEP_WRITE, MARK };
  SweepPhase: enum { SWEEP_IDLE, SWEEP_OFFER, SWEEP_RELEASE, SWEEP_DONE };

  Booking: record
    kind: SlotKind;
    id: Ident;
  end;

  Item: record
    valid: boolean;
    id: Ident;
    kind: ItemKind;
    age: Age;
  end;

  DepthUnit: record
    next_id: Ident;
    valid: boolean;
    kind: ItemKind;
  end;

  Top: record
    ready: boolean;
    port: Item;
    decode: Item;
    calendar: array [SlotIndex] of Booking;
    last_read: Position;
    hold: boolean;
    hold_slot: boolean;
    fill_left: 0..FILL_SLOTS;
    enable: boolean;
    sweep_valid: boolean;
    sweep_step: Ident;
    sweep_ack: boolean;
    step_wait: StepWait;
    next_item: Ident;
    next_booked_step: StepCount;
    next_step: StepCount;
    next_request: Parity;
  end;

  Remap: record
    enable: boolean;
    hold: boolean;
    request_valid: boolean;
    request_id: Parity;
    request_count: Parity;
    phase: SweepPhase;
    sweep_valid: boolean;
    sweep_step: StepCount;
    sweep_ack: boolean;
  end;

var
  policy: Policy;
  depth: DepthUnit;
  top: Top;
  remap: Remap;

procedure ClearItem(var item: Item);
begin
  item.valid := false;
  undefine item.id;
  undefine item.kind;
  undefine item.age;
end;

procedure ClearBooking(var slot: Booking);
begin
  slot.kind := FREE;
  undefine slot.id;
end;

procedure Book(var slot: Booking; kind: SlotKind; id: Ident);
begin
  assert slot.kind = FREE "slot booked twice";
  slot.kind := kind;
  slot.id := id;
end;

function Aged(item: Item): Item;
var result: Item;
begin
  result := item;
  assert item.age < AGE_LIMIT "update or marker booked too late for the ordering rule";
  result.age := item.age + 1;
  return result;
end;

function Fits(slot: Booking; write: Booking; rmw: boolean): boolean;
begin
  return slot.kind = FREE & (!rmw | write.kind = FREE);
end;

ruleset start_policy: Policy do
startstate "reset"
begin
  policy := start_policy;

  depth.next_id := 0;
  depth.valid := false;
  undefine depth.kind;

  top.ready := false;
  ClearItem(top.port);
  ClearItem(top.decode);
  for i: SlotIndex do
    ClearBooking(top.calendar[i]);
  end;
  top.last_read := 2;
  top.hold := false;
  top.hold_slot := false;
  top.fill_left := FILL_SLOTS;
  top.enable := false;
  top.sweep_valid := false;
  undefine top.sweep_step;
  top.sweep_ack := false;
  top.step_wait := 0;
  top.next_item := 0;
  top.next_booked_step := 0;
  top.next_step := 0;
  top.next_request := 0;

  remap.enable := false;
  remap.hold := false;
  remap.request_valid := false;
  undefine remap.request_id;
  remap.request_count := 0;
  remap.phase := SWEEP_IDLE;
  remap.sweep_valid := false;
  undefine remap.sweep_step;
  remap.sweep_ack := false;
end;
end;

ruleset offer: Offer; show: boolean; credit: boolean; start: boolean do
rule "clock edge"
  true
==>
var
  depth_next: DepthUnit;
  top_next: Top;
  remap_next: Remap;
  slot: Booking;
  taken: boolean;
  transfer: boolean;
  port_moves: boolean;
  decode_booked: boolean;
  sweep_booked: boolean;
  step_waits: boolean;
  sweep_seen: boolean;
  sweep_seen_step: Ident;
  rmw: boolean;
  found: boolean;
  read_at: SlotIndex;
  last_read: Position;
begin
  depth_next := depth;
  top_next := top;
  remap_next := remap;

  -- Slot formed by the head
  slot := top.calendar[1];
  taken := false;
  if top.fill_left > 0 then
    assert slot.kind = FREE "booking in a fill slot";
    assert !remap.request_valid "request shown during the fill";
    top_next.fill_left := top.fill_left - 1;
  elsif policy = FIXED_OFFSET then
    taken := slot.kind = FREE & remap.request_valid;
  else
    taken := !top.hold_slot & remap.request_valid;
    assert !(taken & slot.kind != FREE) "request taken in a booked slot";
  end;

  switch slot.kind
  case UPDATE_READ:
    assert slot.id = top.next_item "update out of port order";
    assert top.calendar[3].kind = UPDATE_WRITE & top.calendar[3].id = slot.id "update read without its write";
    top_next.next_item := (top.next_item + 1) % IDENTS;
  case MARK:
    assert slot.id = top.next_item "marker out of port order";
    top_next.next_item := (top.next_item + 1) % IDENTS;
  case SWEEP_READ:
    assert slot.id = top.next_step "sweep step out of order";
    assert top.calendar[3].kind = SWEEP_WRITE & top.calendar[3].id = slot.id "sweep read without its write";
    top_next.next_step := top.next_step + 1;
  else
  end;

  if taken then
    assert remap.request_id = top.next_request "request taken out of order";
    top_next.next_request := 1 - top.next_request;
  end;

  -- Request register against the registered hold
  if remap.request_valid then
    assert !(taken & remap.hold) "request taken in a held slot and shown again";
    assert !(!taken & !remap.hold) "request lost in a booked slot";
  end;

  if !remap.hold then
    if show & remap.enable then
      remap_next.request_valid := true;
      remap_next.request_id := remap.request_count;
      remap_next.request_count := 1 - remap.request_count;
    else
      remap_next.request_valid := false;
      undefine remap_next.request_id;
    end;
  end;

  remap_next.hold := top.hold;
  remap_next.enable := top.enable;

  -- Calendar moves one slot
  for i := 1 to AHEAD - 1 do
    top_next.calendar[i] := top.calendar[i + 1];
  end;
  ClearBooking(top_next.calendar[AHEAD]);

  -- Sweep offer as the head sees it
  if policy = FIXED_OFFSET then
    sweep_seen := top.sweep_valid;
    if sweep_seen then
      sweep_seen_step := top.sweep_step;
    end;
  else
    sweep_seen := remap.sweep_valid;
    if sweep_seen then
      sweep_seen_step := remap.sweep_step;
    end;
  end;

  if sweep_seen & top.sweep_ack then
    assert sweep_seen_step + 1 = top.next_booked_step "new sweep step offered under the acknowledge";
  end;

  -- Booking, updates before sweep steps
  decode_booked := false;
  sweep_booked := false;
  last_read := top.last_read;

  if policy = FIXED_OFFSET then
    if top.decode.valid then
      assert top.fill_left = 0 "update decoded during the fill";
      rmw := top.decode.kind = UPDATE;
      if Fits(top.calendar[3], top.calendar[5], rmw) then
        decode_booked := true;
        read_at := 3;
      end;
    elsif sweep_seen & !top.sweep_ack then
      rmw := true;
      if Fits(top.calendar[3], top.calendar[5], rmw) then
        sweep_booked := true;
        read_at := 3;
      end;
    end;
  else
    if top.decode.valid then
      rmw := top.decode.kind = UPDATE;
      decode_booked := true;
    elsif sweep_seen & !top.sweep_ack & !top.port.valid & top.last_read = 2 & top.fill_left = 0 then
      rmw := true;
      sweep_booked := true;
    end;
    if decode_booked | sweep_booked then
      found := false;
      for j := 1 to 3 do
        if !found & Fits(top.calendar[top.last_read + j], top.calendar[top.last_read + j + 2], rmw) then
          found := true;
          read_at := top.last_read + j;
        end;
      end;
      assert found "no slot after the last booked read";
      assert read_at + 2 <= HORIZON "booking past the calendar";
      last_read := read_at;
    end;
  end;

  -- Positions after the move are one lower
  if decode_booked then
    if rmw then
      Book(top_next.calendar[read_at - 1], UPDATE_READ, top.decode.id);
      Book(top_next.calendar[read_at + 1], UPDATE_WRITE, top.decode.id);
    else
      Book(top_next.calendar[read_at - 1], MARK, top.decode.id);
    end;
  end;
  -- Sweep step's turn
  step_waits := sweep_seen & !top.sweep_ack & !sweep_booked;
  if step_waits then
    assert top.step_wait < STEP_WAIT_LIMIT "sweep step starved by updates";
    top_next.step_wait := top.step_wait + 1;
  else
    top_next.step_wait := 0;
  end;

  if sweep_booked then
    assert sweep_seen_step = top.next_booked_step "sweep step offered again";
    Book(top_next.calendar[read_at - 1], SWEEP_READ, sweep_seen_step);
    Book(top_next.calendar[read_at + 1], SWEEP_WRITE, sweep_seen_step);
    top_next.next_booked_step := top.next_booked_step + 1;
  end;

  if last_read > 3 then
    top_next.last_read := last_read - 1;
  else
    top_next.last_read := 2;
  end;

  -- Hold two edges ahead of each booked slot, and for verdict credits
  if policy = FIXED_OFFSET then
    if credit & top_next.calendar[2].kind = FREE & top.fill_left = 0 then
      top_next.calendar[2].kind := HELD;
    end;
    top_next.hold := top_next.calendar[2].kind != FREE;
  else
    top_next.hold := top_next.calendar[2].kind != FREE | (credit & top.fill_left = 0);
  end;
  top_next.hold_slot := top.hold;

  -- Sweep handshake, head side
  top_next.sweep_ack := sweep_booked | (top.sweep_ack & sweep_seen);
  top_next.sweep_valid := remap.sweep_valid;
  if remap.sweep_valid then
    top_next.sweep_step := remap.sweep_step;
  else
    undefine top_next.sweep_step;
  end;

  -- Sweep handshake, remap side
  remap_next.sweep_ack := top.sweep_ack;
  switch remap.phase
  case SWEEP_IDLE:
    assert !remap.sweep_ack "acknowledge before any offer";
    if start & remap.enable then
      remap_next.phase := SWEEP_OFFER;
      remap_next.sweep_valid := true;
      remap_next.sweep_step := 0;
    end;
  case SWEEP_OFFER:
    if remap.sweep_ack then
      remap_next.phase := SWEEP_RELEASE;
      remap_next.sweep_valid := false;
    end;
  case SWEEP_RELEASE:
    if !remap.sweep_ack then
      if remap.sweep_step + 1 < STEPS then
        remap_next.phase := SWEEP_OFFER;
        remap_next.sweep_valid := true;
        remap_next.sweep_step := remap.sweep_step + 1;
      else
        remap_next.phase := SWEEP_DONE;
        undefine remap_next.sweep_step;
      end;
    end;
  case SWEEP_DONE:
    assert !remap.sweep_ack "acknowledge after the last step";
  end;

  -- Update port register and decode register
  transfer := depth.valid & top.ready;
  port_moves := top.port.valid & (!top.decode.valid | decode_booked);
  if policy = AFTER_LAST_READ then
    assert !top.decode.valid | decode_booked "decode register not booked at once";
  end;

  if top.decode.valid & !decode_booked then
    top_next.decode := Aged(top.decode);
  elsif top.port.valid then
    top_next.decode := Aged(top.port);
  else
    ClearItem(top_next.decode);
  end;

  if transfer then
    assert !top.port.valid | port_moves "update taken into a full port register";
    top_next.port.valid := true;
    top_next.port.id := depth.next_id;
    top_next.port.kind := depth.kind;
    top_next.port.age := 0;
  elsif port_moves then
    ClearItem(top_next.port);
  elsif top.port.valid then
    top_next.port := Aged(top.port);
  end;

  -- Fill end and update throttle
  top_next.enable := top_next.fill_left = 0;
  if policy = FIXED_OFFSET then
    top_next.ready := top_next.enable & !top_next.port.valid & !step_waits;
  else
    top_next.ready := top.enable & last_read <= 5 & !(transfer & top.port.valid) & !step_waits;
  end;

  -- Depth unit holds an offer until it is taken
  if transfer then
    depth_next.next_id := (depth.next_id + 1) % IDENTS;
    depth_next.valid := false;
    undefine depth_next.kind;
  end;
  if !depth_next.valid then
    switch offer
    case OFFER_UPDATE:
      depth_next.valid := true;
      depth_next.kind := UPDATE;
    case OFFER_MARKER:
      depth_next.valid := true;
      depth_next.kind := MARKER;
    else
    end;
  end;

  depth := depth_next;
  top := top_next;
  remap := remap_next;
end;
end;

function Settled(): boolean;
begin
  return !depth.valid & !top.port.valid & !top.decode.valid
    & top.next_step = STEPS & remap.phase = SWEEP_DONE
    & !top.sweep_ack & !top.sweep_valid
    & forall i: SlotIndex do top.calendar[i].kind = FREE | top.calendar[i].kind = HELD end;
end;

-- Identities count modulo IDENTS, so fewer than IDENTS may be in flight
function InFlight(): 0..AHEAD + 2;
var count: 0..AHEAD + 2;
begin
  count := 0;
  if top.port.valid then
    count := count + 1;
  end;
  if top.decode.valid then
    count := count + 1;
  end;
  for i: SlotIndex do
    if top.calendar[i].kind = UPDATE_READ | top.calendar[i].kind = MARK then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "fewer updates in flight than identities"
  InFlight() < IDENTS;

invariant "sweep reads follow their bookings"
  top.next_step <= top.next_booked_step;

liveness "stream settles"
  Settled();

cover "request waits out a booked slot"
  remap.request_valid & remap.hold & top.calendar[1].kind != HELD & top.calendar[1].kind != FREE;

cover "update read beside a sweep read"
  top.calendar[1].kind = SWEEP_READ & top.calendar[2].kind = UPDATE_READ;

cover "marker between a read and its write"
  top.calendar[1].kind = UPDATE_READ & top.calendar[2].kind = MARK;

cover "update waits for a free slot"
  policy = FIXED_OFFSET & top.decode.valid & top.decode.age = 3;

cover "update read six slots ahead"
  policy = AFTER_LAST_READ & top.calendar[5].kind = UPDATE_READ;
