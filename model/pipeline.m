-- Slice pipeline at one address, fed by the head's booking

const
  BANKS: 2;
  LANES: 1;
  UPDATES: 2;
  AHEAD: 5;

  -- Updates write codes 1 or 2 and a test compares with 0 or 3. That is
  -- enough to give the word several values and to set farther or nearer.
  UPDATE_LOW: 1;
  UPDATE_HIGH: 2;

type
  Bank: 0..BANKS - 1;
  Lane: 0..LANES - 1;
  Code: 0..3;
  Tag: 0..1;
  UpdateId: 0..UPDATES - 1;
  UpdateCount: 0..UPDATES;
  SlotIndex: 1..AHEAD;
  InFlight: 0..2;

  Cell: record
    min_code: Code;
    max_code: Code;
    tag: Tag;
  end;

  BankWord: array [Lane] of Cell;
  Word: array [Bank] of BankWord;
  Mask: array [Bank] of array [Lane] of boolean;
  Rates: array [Bank] of Tag;

  Op: enum { OP_IDLE, OP_TEST, OP_MERGE, OP_CLEAR, OP_SWEEP, OP_WRITE, OP_FILL };
  SlotKind: enum { FREE, UPDATE_READ, UPDATE_WRITE, SWEEP_READ, SWEEP_WRITE };
  Progress: enum { NOT_YET, WAITING, BOOKED, DONE };

  Command: record
    op: Op;
    mask: Mask;
    zmin: Code;
    zmax: Code;
    rate: Rates;
  end;

  Booking: record
    kind: SlotKind;
    id: UpdateId;
  end;

  Result: record
    valid: boolean;
    farther: boolean;
    nearer: boolean;
  end;

var
  -- Head
  calendar: array [SlotIndex] of Booking;
  filled: boolean;
  decode_valid: boolean;
  decode_id: UpdateId;
  updates: array [UpdateId] of Command;
  decoded: UpdateCount;
  sweep: Progress;
  sweep_command: Command;
  test: Progress;
  test_command: Command;

  -- Slice
  command: Command;
  lane: Command;
  merge_enable: array [Bank] of boolean;
  bypass: array [Bank] of boolean;
  retired: Command;
  bank: Word;
  read_data: Word;
  read_stale: array [Bank] of boolean;
  merge: Word;
  result: Result;

  -- Word in the head's order
  shadow: Word;
  expected: Word;
  in_flight: array [Bank] of InFlight;

function IsReadModifyWrite(op: Op): boolean;
begin
  return op = OP_MERGE | op = OP_CLEAR | op = OP_SWEEP;
end;

function IsRead(op: Op): boolean;
begin
  return op = OP_TEST | IsReadModifyWrite(op);
end;

function BankEnabled(c: Command; b: Bank): boolean;
begin
  if c.op = OP_IDLE then
    return false;
  end;
  return exists l: Lane do c.mask[b][l] end;
end;

function Idle(): Command;
var c: Command;
begin
  undefine c;
  c.op := OP_IDLE;
  return c;
end;

function FillWord(): BankWord;
var word: BankWord;
begin
  for l: Lane do
    word[l].min_code := 0;
    word[l].max_code := 3;
    word[l].tag := 0;
  end;
  return word;
end;

function Merged(stored: BankWord; c: Command; b: Bank): BankWord;
var
  word: BankWord;
  widest: Cell;
  stale: boolean;
begin
  word := stored;
  if c.op = OP_SWEEP then
    stale := false;
    widest := stored[0];
    for l: Lane do
      if stored[l].tag != c.rate[b] then
        stale := true;
      end;
      if stored[l].min_code < widest.min_code then
        widest.min_code := stored[l].min_code;
      end;
      if stored[l].max_code > widest.max_code then
        widest.max_code := stored[l].max_code;
      end;
    end;
    widest.tag := c.rate[b];
    if stale then
      for l: Lane do
        word[l] := widest;
      end;
    end;
  else
    for l: Lane do
      if c.mask[b][l] then
        if c.op = OP_CLEAR | stored[l].tag = c.rate[b] then
          word[l].min_code := c.zmin;
          word[l].max_code := c.zmax;
        else
          if c.zmin < stored[l].min_code then
            word[l].min_code := c.zmin;
          end;
          if c.zmax > stored[l].max_code then
            word[l].max_code := c.zmax;
          end;
        end;
        word[l].tag := c.rate[b];
      end;
    end;
  end;
  return word;
end;

function Compare(word: Word; c: Command): Result;
var r: Result;
begin
  r.valid := true;
  r.farther := true;
  r.nearer := true;
  for b: Bank do
    for l: Lane do
      if c.mask[b][l] then
        if c.zmin <= word[b][l].max_code then
          r.farther := false;
        end;
        if c.zmax >= word[b][l].min_code then
          r.nearer := false;
        end;
      end;
    end;
  end;
  return r;
end;

procedure Book(var slot: Booking; kind: SlotKind);
begin
  assert slot.kind = FREE "slot booked twice";
  slot.kind := kind;
end;

procedure Reset();
begin
  for i: SlotIndex do
    calendar[i].kind := FREE;
    undefine calendar[i].id;
  end;
  filled := false;
  decode_valid := false;
  undefine decode_id;
  undefine updates;
  decoded := 0;
  sweep := NOT_YET;
  undefine sweep_command;
  test := NOT_YET;
  undefine test_command;

  command := Idle();
  lane := Idle();
  retired := Idle();
  for b: Bank do
    merge_enable[b] := false;
    bypass[b] := false;
    in_flight[b] := 0;
  end;
  undefine bank;
  undefine read_data;
  undefine read_stale;
  undefine merge;
  result.valid := false;
  undefine result.farther;
  undefine result.nearer;

  undefine shadow;
  undefine expected;
end;

startstate "reset"
begin
  Reset();
end;

-- Update decode register, from the depth unit
ruleset cleared: boolean; footprint: 0..BANKS; code: UPDATE_LOW..UPDATE_HIGH; rate: Tag do
rule "update decoded"
  filled & !decode_valid & decoded < UPDATES
==>
var c: Command;
begin
  if cleared then
    c.op := OP_CLEAR;
  else
    c.op := OP_MERGE;
  end;
  for b: Bank do
    for l: Lane do
      c.mask[b][l] := footprint = BANKS | footprint = b;
    end;
    c.rate[b] := rate;
  end;
  c.zmin := code;
  c.zmax := code;
  updates[decoded] := c;
  decode_valid := true;
  decode_id := decoded;
  decoded := decoded + 1;
end;
end;

-- Sweep step from the remap, all lanes, a new rate for each bank
ruleset rates: 0..3 do
rule "sweep step offered"
  filled & sweep = NOT_YET
==>
begin
  sweep := WAITING;
  sweep_command.op := OP_SWEEP;
  for b: Bank do
    for l: Lane do
      sweep_command.mask[b][l] := true;
    end;
    sweep_command.rate[b] := (rates >> b) & 1;
  end;
  undefine sweep_command.zmin;
  undefine sweep_command.zmax;
end;
end;

-- Window request from the remap, all lanes of the chosen banks
ruleset banks: 1..3; code: 0..1 do
rule "window request shown"
  filled & test = NOT_YET
==>
begin
  test := WAITING;
  test_command.op := OP_TEST;
  for b: Bank do
    for l: Lane do
      test_command.mask[b][l] := ((banks >> b) & 1) = 1;
    end;
  end;
  test_command.zmin := 3 * code;
  test_command.zmax := 3 * code;
  undefine test_command.rate;
end;
end;

rule "clock edge"
  true
==>
var
  slot: Booking;
  next_command: Command;
  next_calendar: array [SlotIndex] of Booking;
  next_bank: Word;
  next_read: Word;
  next_stale: array [Bank] of boolean;
  next_merge: Word;
  next_result: Result;
  word: Word;
  decode_booked: boolean;
begin
  -- Head forms the slot
  slot := calendar[1];
  if !filled then
    next_command := Idle();
    next_command.op := OP_FILL;
    for b: Bank do
      for l: Lane do
        next_command.mask[b][l] := true;
      end;
      shadow[b] := FillWord();
    end;
    filled := true;
  else
    switch slot.kind
    case UPDATE_READ:
      assert calendar[3].kind = UPDATE_WRITE & calendar[3].id = slot.id "update read without its write";
      next_command := updates[slot.id];
    case SWEEP_READ:
      assert calendar[3].kind = SWEEP_WRITE "sweep read without its write";
      next_command := sweep_command;
    case UPDATE_WRITE:
      next_command := Idle();
      next_command.op := OP_WRITE;
      next_command.mask := updates[slot.id].mask;
      undefine updates[slot.id];
    case SWEEP_WRITE:
      next_command := Idle();
      next_command.op := OP_WRITE;
      next_command.mask := sweep_command.mask;
      undefine sweep_command;
      sweep := DONE;
    case FREE:
      if test = WAITING then
        next_command := test_command;
        undefine test_command;
        test := DONE;
        expected := shadow;
      else
        next_command := Idle();
      end;
    end;
    if IsReadModifyWrite(next_command.op) then
      for b: Bank do
        if BankEnabled(next_command, b) then
          shadow[b] := Merged(shadow[b], next_command, b);
        end;
      end;
    end;
  end;

  -- Calendar moves, then books at +3 and +5 with updates first
  for i := 1 to AHEAD - 1 do
    next_calendar[i] := calendar[i + 1];
  end;
  next_calendar[AHEAD].kind := FREE;
  undefine next_calendar[AHEAD].id;

  decode_booked := false;
  if decode_valid & calendar[3].kind = FREE & calendar[5].kind = FREE then
    Book(next_calendar[2], UPDATE_READ);
    next_calendar[2].id := decode_id;
    Book(next_calendar[4], UPDATE_WRITE);
    next_calendar[4].id := decode_id;
    decode_valid := false;
    undefine decode_id;
    decode_booked := true;
  end;
  if !decode_booked & sweep = WAITING & calendar[3].kind = FREE & calendar[5].kind = FREE then
    Book(next_calendar[2], SWEEP_READ);
    Book(next_calendar[4], SWEEP_WRITE);
    sweep := BOOKED;
  end;
  calendar := next_calendar;

  -- WRITE exactly two slots after each read-modify-write
  if IsReadModifyWrite(retired.op) then
    assert command.op = OP_WRITE & command.mask = retired.mask "read-modify-write without its WRITE";
  end;
  if command.op = OP_WRITE then
    assert IsReadModifyWrite(retired.op) "WRITE without a read-modify-write";
  end;

  -- Bank access
  next_bank := bank;
  next_merge := merge;
  undefine next_read;
  undefine next_stale;
  for b: Bank do
    if BankEnabled(command, b) then
      switch command.op
      case OP_WRITE:
        assert in_flight[b] > 0 "WRITE with no merge in flight";
        for l: Lane do
          assert !isundefined(merge[b][l].tag) "WRITE of an empty merge register";
        end;
        next_bank[b] := merge[b];
        undefine next_merge[b];
        in_flight[b] := in_flight[b] - 1;
      case OP_FILL:
        next_bank[b] := FillWord();
      case OP_TEST, OP_MERGE, OP_CLEAR, OP_SWEEP:
        next_read[b] := bank[b];
        next_stale[b] := in_flight[b] > 0;
        if IsReadModifyWrite(command.op) then
          in_flight[b] := in_flight[b] + 1;
        end;
      else
      end;
    end;
  end;

  -- Compare or merge, with the one-cycle bypass
  undefine word;
  for b: Bank do
    if IsRead(lane.op) & BankEnabled(lane, b) then
      if bypass[b] then
        word[b] := merge[b];
      else
        assert !read_stale[b] "read of a word with a merge in flight";
        word[b] := read_data[b];
      end;
    end;
  end;

  next_result.valid := false;
  undefine next_result.farther;
  undefine next_result.nearer;
  if lane.op = OP_TEST then
    for b: Bank do
      if BankEnabled(lane, b) then
        assert word[b] = expected[b] "TEST saw a word other than the head's order gives";
      end;
    end;
    next_result := Compare(word, lane);
  end;

  for b: Bank do
    if merge_enable[b] then
      next_merge[b] := Merged(word[b], lane, b);
    end;
  end;

  -- Result register
  if result.valid then
    assert result = Compare(expected, retired) "result differs from the head's order";
    undefine expected;
  end;

  -- Registers
  for b: Bank do
    bypass[b] := merge_enable[b];
    merge_enable[b] := IsReadModifyWrite(command.op) & BankEnabled(command, b);
  end;
  retired := lane;
  if retired.op != OP_TEST then
    undefine retired.zmin;
    undefine retired.zmax;
    undefine retired.rate;
  end;
  lane := command;
  command := next_command;
  bank := next_bank;
  read_data := next_read;
  read_stale := next_stale;
  merge := next_merge;
  result := next_result;
end;

function Settled(): boolean;
begin
  return filled & decoded = UPDATES & !decode_valid & sweep = DONE & test = DONE
    & command.op = OP_IDLE & lane.op = OP_IDLE & retired.op = OP_IDLE & !result.valid
    & forall i: SlotIndex do calendar[i].kind = FREE end;
end;

-- Start again once settled, so that the end of a run is not taken for a deadlock
rule "restart"
  Settled()
==>
begin
  Reset();
end;

invariant "every update lands"
  Settled() -> bank = shadow;

cover "test in the slot after an update read"
  lane.op = OP_TEST & IsReadModifyWrite(retired.op) & retired.op != OP_SWEEP;

cover "test in the slot after the sweep read"
  lane.op = OP_TEST & retired.op = OP_SWEEP;

cover "update read in the slot after the sweep read"
  IsReadModifyWrite(lane.op) & lane.op != OP_SWEEP & retired.op = OP_SWEEP;

cover "two update reads on consecutive slots"
  lane.op != OP_SWEEP & IsReadModifyWrite(lane.op) & retired.op != OP_SWEEP & IsReadModifyWrite(retired.op);

cover "bypass of one bank only"
  lane.op = OP_TEST & bypass[0] != bypass[1];
