-- SIZES
const
  CHUNK_COUNT: 2;
  WORD_COUNT: 2;                  -- heap words swept by a pass
  RING_SIZE: 2;
  CHANNEL_DEPTH: 2;
  MAX_CLEARS: 2;                  -- tag clears outstanding on AW/W/B

-- HAZARD SWITCHES
-- Each switch set to its other value removes one protection, and the run must then fail.
  CPU_COPIES_FREED: false;        -- the CPU may load and store a capability to a freed chunk
  RELEASE_WAITS_FOR_PAINTER: true;
  PASS_END_WAITS_FOR_B: true;
  INIT_PASS: true;
  DOUBLE_FREE_CHECK: true;

type
  Chunk: scalarset(CHUNK_COUNT);
  Word: 0..WORD_COUNT-1;
  WordCount: 0..WORD_COUNT;
  Slot: 0..RING_SIZE-1;
  Pointer: 0..2*RING_SIZE-1;      -- slot plus wrap bit
  ClearCount: 0..MAX_CLEARS;
  Depth: 0..CHANNEL_DEPTH;

  Cell: record
    tag: boolean;
    target: Chunk;                -- base of the capability, undefined when untagged
  end;

  MessageKind: enum {
    PAINT_ENTRY, CLEAR_ENTRY, SET_ALL, CLEAR_ALL,                                -- quarantine to painter
    PAINT_DONE, CLEAR_DONE, SET_ALL_DONE, CLEAR_ALL_DONE, PASS_END,  -- to quarantine
    START_PASS,                                                      -- quarantine to sweeper
    PUSH,                                                            -- quarantine to free list
    READ_BEAT, CLEAR_RESPONSE,                                       -- memory to sweeper (R, B)
    TAG_CLEAR                                                        -- sweeper to memory (AW and W)
  };

  Message: record
    kind: MessageKind;
    slot: Slot;
    chunk: Chunk;
    word: Word;
    cell: Cell;
    failed: boolean;
  end;

  Channel: record
    count: Depth;
    entry: array [0..CHANNEL_DEPTH-1] of Message;
  end;

  Phase: enum { INIT_SET, INIT_SWEEP, INIT_CLEAR, READY };
  PainterCommand: enum { NO_COMMAND, PAINT_COMMAND, CLEAR_COMMAND, SET_ALL_COMMAND, CLEAR_ALL_COMMAND };
  Coverage: enum { UNCOVERED, STARTED, COVERED };

  Entry: record
    chunk: Chunk;
    void: boolean;
    painted: boolean;             -- ghost
    coverage: Coverage;           -- ghost: pass that began after the paint
  end;

var
  -- memory and CPU
  memory: array [Word] of Cell;
  register: Cell;
  owned: array [Chunk] of boolean;

  -- free list
  binned: array [Chunk] of boolean;
  releasing: array [Chunk] of boolean;   -- ghost: release begun, push not yet seen

  -- quarantine and epoch
  phase: Phase;
  ring: array [Slot] of Entry;
  tail: Pointer;
  paint: Pointer;
  head: Pointer;
  startMark: Pointer;
  releaseLimit: Pointer;
  epochOdd: boolean;
  painterCommand: PainterCommand;

  -- painter
  bitmap: array [Chunk] of boolean;

  -- sweeper
  sweeping: boolean;
  beatsChecked: WordCount;
  clearsOutstanding: ClearCount;
  passError: boolean;

  -- memory read port
  readActive: boolean;
  readNext: WordCount;

  -- channels
  toPainter: Channel;
  toQuarantine: Channel;
  toSweeper: Channel;
  toFreeList: Channel;
  readData: Channel;
  writeRequest: Channel;
  writeResponse: Channel;

-- CHANNELS
procedure ClearChannel(var channel: Channel);
begin
  channel.count := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    undefine channel.entry[i];
  end;
end;

function Room(channel: Channel): boolean;
begin
  return channel.count < CHANNEL_DEPTH;
end;

procedure Send(var channel: Channel; message: Message);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.entry[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure Pop(var channel: Channel);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    channel.entry[i] := channel.entry[i+1];
  end;
  undefine channel.entry[CHANNEL_DEPTH-1];
  channel.count := channel.count - 1;
end;

procedure SendKind(var channel: Channel; kind: MessageKind);
var message: Message;
begin
  undefine message;
  message.kind := kind;
  Send(channel, message);
end;

-- RING
function Index(pointer: Pointer): Slot;
begin
  return pointer % RING_SIZE;
end;

function Next(pointer: Pointer): Pointer;
begin
  return (pointer + 1) % (2 * RING_SIZE);
end;

function Occupancy(): 0..RING_SIZE;
begin
  return (tail + 2 * RING_SIZE - head) % (2 * RING_SIZE);
end;

function Between(low: Pointer; pointer: Pointer; high: Pointer): boolean;
begin
  return (pointer + 2 * RING_SIZE - low) % (2 * RING_SIZE) < (high + 2 * RING_SIZE - low) % (2 * RING_SIZE);
end;

-- GHOST CHECKS
function Same(a: Cell; b: Cell): boolean;
begin
  return a.tag = b.tag & (!a.tag | a.target = b.target);
end;

function TaggedCopyExists(chunk: Chunk): boolean;
begin
  return exists w: Word do memory[w].tag & memory[w].target = chunk endexists;
end;

function PaintedBeforePass(chunk: Chunk): boolean;
begin
  if phase = INIT_SWEEP then
    return true;
  end;
  for s: Slot do
    if !isundefined(ring[s].chunk) then
      if ring[s].chunk = chunk & ring[s].painted & !ring[s].void & ring[s].coverage = STARTED then
        return true;
      end;
    end;
  end;
  return false;
end;

function Quarantined(chunk: Chunk): boolean;
begin
  return !owned[chunk] & !binned[chunk] & !releasing[chunk];
end;

function ClearsInFlight(): boolean;
begin
  return writeRequest.count > 0 | writeResponse.count > 0 | clearsOutstanding > 0;
end;

-- RESET
procedure CoreReset();
begin
  for w: Word do
    if !memory[w].tag then
      undefine memory[w].target;
    end;
  end;
  undefine register;
  register.tag := false;
  for c: Chunk do
    owned[c] := false;
    binned[c] := true;
    releasing[c] := false;
    bitmap[c] := false;
  end;
  for s: Slot do
    undefine ring[s];
  end;
  tail := 0;
  paint := 0;
  head := 0;
  startMark := 0;
  releaseLimit := 0;
  epochOdd := false;
  painterCommand := NO_COMMAND;
  sweeping := false;
  beatsChecked := 0;
  clearsOutstanding := 0;
  passError := false;
  readActive := false;
  readNext := 0;
  ClearChannel(toPainter);
  ClearChannel(toQuarantine);
  ClearChannel(toSweeper);
  ClearChannel(toFreeList);
  ClearChannel(readData);
  ClearChannel(writeRequest);
  ClearChannel(writeResponse);

  if INIT_PASS then
    phase := INIT_SET;
    painterCommand := SET_ALL_COMMAND;
    SendKind(toPainter, SET_ALL);
  else
    phase := READY;
  end;
end;

procedure StartPass();
begin
  epochOdd := true;
  startMark := paint;
  for s: Slot do
    if !isundefined(ring[s].chunk) then
      if ring[s].painted & ring[s].coverage = UNCOVERED then
        ring[s].coverage := STARTED;
      end;
    end;
  end;
  SendKind(toSweeper, START_PASS);
end;

startstate "power on"
  for w: Word do
    undefine memory[w];
    memory[w].tag := false;
  end;
  CoreReset();
end;

-- GUARDS
function CanSendPaint(): boolean;
begin
  return phase = READY & painterCommand = NO_COMMAND & paint != tail & Room(toPainter);
end;

function CanSendClear(): boolean;
begin
  if phase != READY | painterCommand != NO_COMMAND | head = releaseLimit | toFreeList.count > 0 then
    return false;
  end;
  if ring[Index(head)].void then
    return false;
  end;
  return !RELEASE_WAITS_FOR_PAINTER | paint = tail;
end;

function CanSkipVoid(): boolean;
begin
  return phase = READY & head != releaseLimit & ring[Index(head)].void;
end;

function CanStartPass(): boolean;
begin
  return phase = READY & !epochOdd & Room(toSweeper);
end;

function PassWanted(): boolean;
begin
  return paint != startMark;
end;

function CanPainterReceive(): boolean;
begin
  return toPainter.count > 0 & Room(toQuarantine);
end;

function CanQuarantineReceive(): boolean;
begin
  return toQuarantine.count > 0 & Room(toPainter) & Room(toSweeper) & Room(toFreeList);
end;

function CanFreeListReceive(): boolean;
begin
  return toFreeList.count > 0;
end;

function CanSweeperStart(): boolean;
begin
  return toSweeper.count > 0;
end;

function CanSweeperCheck(): boolean;
begin
  return readData.count > 0 & Room(writeRequest) & clearsOutstanding < MAX_CLEARS;
end;

function CanSweeperRetire(): boolean;
begin
  return writeResponse.count > 0;
end;

function CanEndPass(): boolean;
begin
  if !sweeping | beatsChecked < WORD_COUNT | !Room(toQuarantine) then
    return false;
  end;
  return !PASS_END_WAITS_FOR_B | (clearsOutstanding = 0 & writeRequest.count = 0);
end;

function CanServeRead(): boolean;
begin
  return readActive & Room(readData);
end;

function CanServeClear(): boolean;
begin
  return writeRequest.count > 0 & Room(writeResponse);
end;

-- CPU
ruleset c: Chunk do
  rule "cpu allocates"
    phase = READY & binned[c]
  ==>
  begin
    assert !TaggedCopyExists(c) "chunk reallocated while a tagged capability to it remains in memory";
    binned[c] := false;
    owned[c] := true;
  end;

  rule "cpu frees"
    phase = READY & owned[c] & Occupancy() < RING_SIZE
  ==>
  begin
    ring[Index(tail)].chunk := c;
    ring[Index(tail)].void := false;
    ring[Index(tail)].painted := false;
    ring[Index(tail)].coverage := UNCOVERED;
    tail := Next(tail);
    owned[c] := false;
    if !CPU_COPIES_FREED & register.tag then
      if register.target = c then
        undefine register;
        register.tag := false;
      end;
    end;
  end;

  -- A second free is only defined while the first one's release has not begun.
  rule "cpu frees again"
    phase = READY & Quarantined(c) & Occupancy() < RING_SIZE
  ==>
  begin
    ring[Index(tail)].chunk := c;
    ring[Index(tail)].void := false;
    ring[Index(tail)].painted := false;
    ring[Index(tail)].coverage := UNCOVERED;
    tail := Next(tail);
  end;
end;

ruleset w: Word do
  ruleset c: Chunk do
    rule "cpu stores its own capability"
      owned[c] & !(memory[w].tag & memory[w].target = c)
    ==>
    begin
      memory[w].tag := true;
      memory[w].target := c;
    end;
  end;

  rule "cpu stores data"
    memory[w].tag
  ==>
  begin
    undefine memory[w].target;
    memory[w].tag := false;
  end;

  rule "cpu loads a capability"
    memory[w].tag & !Same(memory[w], register) & (CPU_COPIES_FREED | owned[memory[w].target])
  ==>
  begin
    register := memory[w];
  end;

  rule "cpu stores the register"
    register.tag & !Same(memory[w], register)
  ==>
  begin
    memory[w] := register;
  end;
end;

rule "core reset"
  true
==>
begin
  CoreReset();
end;

-- QUARANTINE AND EPOCH
rule "quarantine sends paint"
  CanSendPaint()
==>
begin
  painterCommand := PAINT_COMMAND;
  SendKind(toPainter, PAINT_ENTRY);
  toPainter.entry[toPainter.count-1].slot := Index(paint);
end;

rule "quarantine sends release clear"
  CanSendClear()
==>
var chunk: Chunk;
begin
  assert ring[Index(head)].coverage = COVERED "release before a full pass that began after the paint";
  chunk := ring[Index(head)].chunk;
  releasing[chunk] := true;
  painterCommand := CLEAR_COMMAND;
  SendKind(toPainter, CLEAR_ENTRY);
  toPainter.entry[toPainter.count-1].slot := Index(head);
end;

rule "quarantine skips void entry"
  CanSkipVoid()
==>
begin
  undefine ring[Index(head)];
  head := Next(head);
end;

-- Covers both CTRL.AUTO_SWEEP and COMMAND.START_PASS.
rule "quarantine starts pass"
  CanStartPass()
==>
begin
  StartPass();
end;

rule "quarantine receives"
  CanQuarantineReceive()
==>
var message: Message;
var chunk: Chunk;
begin
  message := toQuarantine.entry[0];
  Pop(toQuarantine);
  switch message.kind
  case PAINT_DONE:
    if painterCommand != PAINT_COMMAND | message.slot != Index(paint) then
      error "quarantine: unexpected PAINT_DONE";
    end;
    ring[message.slot].painted := true;
    paint := Next(paint);
    painterCommand := NO_COMMAND;

  case CLEAR_DONE:
    if painterCommand != CLEAR_COMMAND | message.slot != Index(head) then
      error "quarantine: unexpected CLEAR_DONE";
    end;
    chunk := ring[message.slot].chunk;
    SendKind(toFreeList, PUSH);
    toFreeList.entry[toFreeList.count-1].chunk := chunk;
    undefine ring[message.slot];
    head := Next(head);
    painterCommand := NO_COMMAND;

  case SET_ALL_DONE:
    if painterCommand != SET_ALL_COMMAND | phase != INIT_SET then
      error "quarantine: unexpected SET_ALL_DONE";
    end;
    painterCommand := NO_COMMAND;
    phase := INIT_SWEEP;
    StartPass();

  case CLEAR_ALL_DONE:
    if painterCommand != CLEAR_ALL_COMMAND | phase != INIT_CLEAR then
      error "quarantine: unexpected CLEAR_ALL_DONE";
    end;
    painterCommand := NO_COMMAND;
    phase := READY;

  case PASS_END:
    if !epochOdd then
      error "quarantine: unexpected PASS_END";
    end;
    assert !ClearsInFlight() "epoch made even with a tag clear in flight";
    epochOdd := false;
    if phase = INIT_SWEEP then
      -- An initialisation pass with an AXI error is run again.
      if message.failed then
        StartPass();
      else
        phase := INIT_CLEAR;
        painterCommand := CLEAR_ALL_COMMAND;
        SendKind(toPainter, CLEAR_ALL);
      end;
    elsif !message.failed then
      releaseLimit := startMark;
      for s: Slot do
        if !isundefined(ring[s].chunk) then
          if ring[s].coverage = STARTED then
            ring[s].coverage := COVERED;
          end;
        end;
      end;
    else
      for s: Slot do
        if !isundefined(ring[s].chunk) then
          if ring[s].coverage = STARTED then
            ring[s].coverage := UNCOVERED;
          end;
        end;
      end;
    end;

  else
    error "quarantine: unexpected message";
  endswitch;
end;

-- PAINTER
rule "painter receives"
  CanPainterReceive()
==>
var message: Message;
var chunk: Chunk;
begin
  message := toPainter.entry[0];
  Pop(toPainter);
  switch message.kind
  case PAINT_ENTRY:
    chunk := ring[message.slot].chunk;
    if DOUBLE_FREE_CHECK & bitmap[chunk] then
      ring[message.slot].void := true;
    else
      bitmap[chunk] := true;
    end;
    SendKind(toQuarantine, PAINT_DONE);
    toQuarantine.entry[toQuarantine.count-1].slot := message.slot;

  case CLEAR_ENTRY:
    chunk := ring[message.slot].chunk;
    bitmap[chunk] := false;
    SendKind(toQuarantine, CLEAR_DONE);
    toQuarantine.entry[toQuarantine.count-1].slot := message.slot;

  case SET_ALL:
    for c: Chunk do
      bitmap[c] := true;
    end;
    SendKind(toQuarantine, SET_ALL_DONE);

  case CLEAR_ALL:
    for c: Chunk do
      bitmap[c] := false;
    end;
    SendKind(toQuarantine, CLEAR_ALL_DONE);

  else
    error "painter: unexpected message";
  endswitch;
end;

-- FREE LIST
rule "free list receives"
  CanFreeListReceive()
==>
var message: Message;
begin
  message := toFreeList.entry[0];
  Pop(toFreeList);
  switch message.kind
  case PUSH:
    assert !binned[message.chunk] & !owned[message.chunk] "chunk pushed while binned or allocated";
    binned[message.chunk] := true;
    releasing[message.chunk] := false;
  else
    error "free list: unexpected message";
  endswitch;
end;

-- SWEEPER
rule "sweeper receives start"
  CanSweeperStart()
==>
var message: Message;
begin
  message := toSweeper.entry[0];
  Pop(toSweeper);
  switch message.kind
  case START_PASS:
    if sweeping | readActive | readData.count > 0 then
      error "sweeper: START_PASS during a pass";
    end;
    sweeping := true;
    beatsChecked := 0;
    passError := false;
    readActive := true;
    readNext := 0;
  else
    error "sweeper: unexpected message";
  endswitch;
end;

rule "sweeper checks beat"
  CanSweeperCheck()
==>
var message: Message;
var request: Message;
begin
  message := readData.entry[0];
  Pop(readData);
  switch message.kind
  case READ_BEAT:
    if !sweeping then
      error "sweeper: READ_BEAT outside a pass";
    end;
    if message.failed then
      passError := true;
    elsif message.cell.tag then
      if PaintedBeforePass(message.cell.target) then
        assert bitmap[message.cell.target] "painted bit missed by a pass that began after the paint";
      end;
      if bitmap[message.cell.target] then
        undefine request;
        request.kind := TAG_CLEAR;
        request.word := message.word;
        request.cell := message.cell;
        Send(writeRequest, request);
        clearsOutstanding := clearsOutstanding + 1;
      end;
    end;
    beatsChecked := beatsChecked + 1;
  else
    error "sweeper: unexpected message on R";
  endswitch;
end;

rule "sweeper retires clear"
  CanSweeperRetire()
==>
var message: Message;
begin
  message := writeResponse.entry[0];
  Pop(writeResponse);
  switch message.kind
  case CLEAR_RESPONSE:
    if clearsOutstanding = 0 then
      error "sweeper: B response with no clear outstanding";
    end;
    clearsOutstanding := clearsOutstanding - 1;
    if message.failed & sweeping then
      passError := true;
    end;
  else
    error "sweeper: unexpected message on B";
  endswitch;
end;

rule "sweeper ends pass"
  CanEndPass()
==>
var message: Message;
begin
  sweeping := false;
  undefine message;
  message.kind := PASS_END;
  message.failed := passError;
  Send(toQuarantine, message);
  passError := false;
  beatsChecked := 0;
end;

-- TAGGED MEMORY
ruleset failed: boolean do
  rule "memory returns beat"
    CanServeRead()
  ==>
  var message: Message;
  begin
    undefine message;
    message.kind := READ_BEAT;
    message.word := readNext;
    message.failed := failed;
    if !failed then
      message.cell := memory[readNext];
    end;
    Send(readData, message);
    if readNext = WORD_COUNT - 1 then
      readActive := false;
      readNext := 0;
    else
      readNext := readNext + 1;
    end;
  end;

  -- The controller clears the tag only if the word still holds the value that was read.
  rule "memory performs tag clear"
    CanServeClear()
  ==>
  var message: Message;
  var response: Message;
  begin
    message := writeRequest.entry[0];
    Pop(writeRequest);
    switch message.kind
    case TAG_CLEAR:
      if Same(memory[message.word], message.cell) then
        undefine memory[message.word].target;
        memory[message.word].tag := false;
      end;
      undefine response;
      response.kind := CLEAR_RESPONSE;
      response.failed := failed;
      Send(writeResponse, response);
    else
      error "memory: unexpected message on AW/W";
    endswitch;
  end;
end;

-- PROPERTIES
invariant "engine never stuck with work pending"
  (toPainter.count > 0 | toQuarantine.count > 0 | toSweeper.count > 0 | toFreeList.count > 0
   | readData.count > 0 | writeRequest.count > 0 | writeResponse.count > 0
   | sweeping | phase != READY | paint != tail | head != releaseLimit | (!epochOdd & PassWanted()))
  ->
  (CanSendPaint() | CanSendClear() | CanSkipVoid() | (CanStartPass() & PassWanted())
   | CanPainterReceive() | CanQuarantineReceive() | CanFreeListReceive()
   | CanSweeperStart() | CanSweeperCheck() | CanSweeperRetire() | CanEndPass()
   | CanServeRead() | CanServeClear());

invariant "pointers in ring order"
  Between(head, releaseLimit, Next(paint)) & Between(head, paint, Next(tail))
  & Between(head, startMark, Next(paint)) | phase != READY;

liveness "quarantine can drain"
  head = tail;
