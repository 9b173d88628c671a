-- SIZES
const
  ROW_COUNT: 2;                   -- words of the bank
  BEAT_COUNT: 2;                  -- beats in a pass

-- SCHEME SWITCHES
  FORWARD_WHOLE_WORD: true;       -- false forwards (row, mask, set or clear) instead
  FORWARD_NEXT_EDGE: true;        -- forward the write captured at the edge after the read address
  CHECK_EXACT: true;              -- S4 must see the current word, not only the old painted bits

type
  Row: 0..ROW_COUNT-1;
  Bit: 0..1;
  Lane: 0..1;
  Bits: array [Bit] of boolean;
  BeatCount: 0..BEAT_COUNT;
  LaneInput: 0..2*ROW_COUNT;
  PaintInput: 0..6*ROW_COUNT;     -- row, mask 1 to 3, set or clear

  Lookup: record
    valid: boolean;
    row: Row;
    used: array [Lane] of boolean;
    bit: array [Lane] of Bit;
  end;

  PortWrite: record
    valid: boolean;
    row: Row;
    data: Bits;                   -- whole word written
    mask: Bits;
    set: boolean;
  end;

  Beat: record
    valid: boolean;
    used: array [Lane] of boolean;
    row: array [Lane] of Row;
    bit: array [Lane] of Bit;
  end;

var
  bank: array [Row] of Bits;
  required: array [Row] of Bits;  -- ghost: painted before the pass and not cleared since
  beatsLeft: BeatCount;
  lanesPending: 0..2*BEAT_COUNT;  -- ghost: lanes offered and not yet decided

  offer: Beat;                    -- RVALID with its data, waiting for RREADY
  s1: Beat;
  s1LaneOneNext: boolean;         -- bank conflict: lane 0 has gone, lane 1 goes next cycle
  s2: Lookup;
  s3: Lookup;
  s3Data: Bits;                   -- port 1 read data, registered at the end of S3
  s3Capture: PortWrite;           -- port 0 write at the edge that captured the read address
  s4: Lookup;
  s4Word: Bits;
  s4Capture: PortWrite;
  s4Next: PortWrite;              -- port 0 write at the edge that ended S3

-- HELPERS
function PaintRow(paint: PaintInput): Row;
begin
  return (paint - 1) / 6;
end;

function PaintMask(paint: PaintInput): 1..3;
begin
  return (paint - 1) % 3 + 1;
end;

function PaintSet(paint: PaintInput): boolean;
begin
  return ((paint - 1) / 3) % 2 = 1;
end;

procedure ClearLookup(var lookup: Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure ClearWrite(var write: PortWrite);
begin
  undefine write;
  write.valid := false;
end;

procedure ApplyForward(var word: Bits; write: PortWrite; row: Row);
begin
  if write.valid then
    if write.row = row then
      if FORWARD_WHOLE_WORD then
        word := write.data;
      else
        for b: Bit do
          if write.mask[b] then
            word[b] := write.set;
          end;
        end;
      end;
    end;
  end;
end;

function Conflict(beat: Beat): boolean;
begin
  return beat.valid & beat.used[0] & beat.used[1] & beat.row[0] != beat.row[1];
end;

-- Once every lane is decided, later writes cannot matter, so the pass stops there.
function PassDone(): boolean;
begin
  return beatsLeft = 0 & !offer.valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid;
end;

-- S4 decision, made in the cycle before the edge.
procedure CheckDecision();
var word: Bits;
begin
  if s4.valid then
    word := s4Word;
    ApplyForward(word, s4Capture, s4.row);
    if FORWARD_NEXT_EDGE then
      ApplyForward(word, s4Next, s4.row);
    end;
    for l: Lane do
      if s4.used[l] then
        lanesPending := lanesPending - 1;
        assert !required[s4.row][s4.bit[l]] | word[s4.bit[l]] "bit painted before the pass was missed";
        if CHECK_EXACT then
          assert word[s4.bit[l]] = bank[s4.row][s4.bit[l]] "S4 does not see the current bitmap word";
        end;
      end;
    end;
  end;
end;

ruleset r0b0: boolean; r0b1: boolean; r1b0: boolean; r1b1: boolean do
  startstate "pass begins"
    bank[0][0] := r0b0;
    bank[0][1] := r0b1;
    bank[1][0] := r1b0;
    bank[1][1] := r1b1;
    required := bank;
    beatsLeft := BEAT_COUNT;
    lanesPending := 0;
    undefine offer;
    offer.valid := false;
    undefine s1;
    s1.valid := false;
    s1LaneOneNext := false;
    ClearLookup(s2);
    ClearLookup(s3);
    ClearLookup(s4);
    undefine s3Data;
    undefine s4Word;
    ClearWrite(s3Capture);
    ClearWrite(s4Capture);
    ClearWrite(s4Next);
  end;
end;

-- R BEAT
-- A lane input is 0 when the lane holds no tagged capability into the heap, else granule plus 1.
-- A beat with lane 1 alone behaves as one with lane 0 alone, so it is left out. Only the
-- first beat uses both lanes, which keeps the run under five minutes.
ruleset lane0: LaneInput; lane1: LaneInput do
  rule "beat offered"
    !offer.valid & beatsLeft > 0 & lane0 != 0 & (beatsLeft = BEAT_COUNT | lane1 = 0)
  ==>
  begin
    offer.valid := true;
    offer.used[0] := lane0 != 0;
    offer.used[1] := lane1 != 0;
    if lane0 != 0 then
      offer.row[0] := (lane0 - 1) / 2;
      offer.bit[0] := (lane0 - 1) % 2;
    end;
    if lane1 != 0 then
      offer.row[1] := (lane1 - 1) / 2;
      offer.bit[1] := (lane1 - 1) % 2;
    end;
    beatsLeft := beatsLeft - 1;
    lanesPending := lanesPending + (lane0 != 0 ? 1 : 0) + (lane1 != 0 ? 1 : 0);
  end;
end;

-- CLOCK EDGE
-- Inputs: the painter write (0 for none), and the port 1 read data when that read meets a
-- port 0 write to the same word at its capture edge.
ruleset paint: PaintInput do
ruleset junk: 0..3 do
  rule "clock edge"
    (junk = 0 | s2.valid & paint != 0 & (paint - 1) / 6 = s2.row) & !PassDone()
  ==>
  var write: PortWrite;
  var next2: Lookup;
  var writeValid: boolean;
  var writeRow: Row;
  begin
    CheckDecision();

    -- painter port 0 write captured at this edge
    writeValid := paint != 0;
    if writeValid then
      writeRow := PaintRow(paint);
    end;
    undefine write;
    write.valid := writeValid;
    if writeValid then
      write.row := writeRow;
      write.set := PaintSet(paint);
      write.mask[0] := PaintMask(paint) % 2 = 1;
      write.mask[1] := PaintMask(paint) >= 2;
      write.data := bank[writeRow];
      for b: Bit do
        if write.mask[b] then
          write.data[b] := write.set;
        end;
      end;
    end;

    -- S3 to S4
    s4 := s3;
    s4Word := s3Data;
    s4Capture := s3Capture;
    s4Next := write;
    if !FORWARD_NEXT_EDGE then
      ClearWrite(s4Next);
    end;
    if !s4.valid then
      undefine s4Word;
      ClearWrite(s4Capture);
      ClearWrite(s4Next);
    end;

    -- S2 to S3: port 1 captures the read address at this edge
    s3 := s2;
    s3Capture := write;
    if s2.valid then
      if writeValid & writeRow = s2.row then
        s3Data[0] := junk % 2 = 1;
        s3Data[1] := junk >= 2;
      else
        s3Data := bank[s2.row];
      end;
    else
      undefine s3Data;
      ClearWrite(s3Capture);
    end;

    -- S1 to S2, with the bank-conflict stall
    ClearLookup(next2);
    if s1.valid then
      next2.valid := true;
      if Conflict(s1) then
        if !s1LaneOneNext then
          next2.row := s1.row[0];
          next2.used[0] := true;
          next2.bit[0] := s1.bit[0];
          next2.used[1] := false;
        else
          next2.row := s1.row[1];
          next2.used[0] := false;
          next2.used[1] := true;
          next2.bit[1] := s1.bit[1];
        end;
      else
        for l: Lane do
          next2.used[l] := s1.used[l];
          if s1.used[l] then
            next2.row := s1.row[l];
            next2.bit[l] := s1.bit[l];
          end;
        end;
      end;
    end;
    s2 := next2;

    -- new beat into S1
    if Conflict(s1) & !s1LaneOneNext then
      s1LaneOneNext := true;
    else
      s1LaneOneNext := false;
      s1 := offer;
      undefine offer;
      offer.valid := false;
    end;

    -- port 0 write takes effect
    if writeValid then
      bank[writeRow] := write.data;
      for b: Bit do
        if !write.data[b] then
          required[writeRow][b] := false;
        end;
      end;
    end;

    if FORWARD_WHOLE_WORD then
      if s3Capture.valid then undefine s3Capture.mask; undefine s3Capture.set; end;
      if s4Capture.valid then undefine s4Capture.mask; undefine s4Capture.set; end;
      if s4Next.valid then undefine s4Next.mask; undefine s4Next.set; end;
    else
      if s3Capture.valid then undefine s3Capture.data; end;
      if s4Capture.valid then undefine s4Capture.data; end;
      if s4Next.valid then undefine s4Next.data; end;
    end;
  end;
end;
end;

invariant "every lane is decided exactly once"
  PassDone() -> lanesPending = 0;
