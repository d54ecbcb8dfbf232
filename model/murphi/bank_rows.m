-- Bank pipeline with the row enables and per-row forwarding of release 2.1,
-- one rule firing per clock cycle

const
  BANK_LANES : 32;
  MACROS     : 4;
  WORDS      : 2;
  COUNT_MOD  : 4;
  HALF_ROWS  : BANK_LANES / 8;

  -- The clear writes the tracked word last, so the first block can meet it.
  -- Word 0 reads as the marker OTHER, as in the release 2.0 model.
  TRACKED    : WORDS - 1;
  OTHER      : COUNT_MOD;

  -- At 32 lanes the rows are interchangeable, so only row 0 keeps a count
  -- and rows 1 to 3 of the tracked word hold the marker UNCOUNTED.
  UNCOUNTED  : COUNT_MOD + 1;

  -- Data that nothing has defined: a row before the clear, the output of a
  -- skipped read, a forward row before its first load.
  UNKNOWN    : COUNT_MOD + 2;

  -- 0 is the design. run.sh expects each broken variant to fail:
  --   1  a row hits when the block ahead wrote any row
  --   2  the compare leaves out the word
  --   3  a cover block uses only the rows with a covered lane
  --   4  at 16 lanes a block uses the rows of both halves
  --   5  the clear writes nothing
  --   6  a stencil block always uses row 1
  --   7  no forwarding
  --   8  forwarded rows are not written
  --   9  the compare looks at the forward row, which serves both halves
  --      at 16 lanes
  --  10  a cover block reads only the rows with a covered lane
  VARIANT    : 0;

type
  Macro : 0..MACROS-1;
  Word  : 0..WORDS-1;
  Half  : 0..1;
  Data  : 0..UNKNOWN;
  Op    : enum { STENCIL_OP, COVER_OP, CLEAR_OP };
  Row   : array [Macro] of Data;
  Bits  : array [Macro] of boolean;

  -- covered rows of a stencil half, bit i for row i of the half
  Rows  : 0..(1 << HALF_ROWS) - 1;

  -- 0 is a bubble, 1 to WORDS a stencil block, then a cover block
  Send  : 0..2 * WORDS;

  Slot : record
    valid : boolean;
    op    : Op;
    word  : Word;
    half  : Half;
  end;

var
  clearing   : boolean;
  clear_word : Word;
  s0         : Slot;
  s1         : Slot;
  s2         : Slot;
  s2_covered : Bits;
  s2_write   : Bits;
  s2_hit     : Bits;
  s2_read    : Row;
  forward    : Row;
  memory     : Row;
  reference  : Row;

-- functions

function InHalf(m : Macro; h : Half) : boolean;
begin
  if BANK_LANES = 32 then
    return true;
  end;
  return m / 2 = h;
end;

-- forward row that serves macro m, one half wide at 16 lanes
function Lane(m : Macro) : Macro;
begin
  return m % HALF_ROWS;
end;

function Enabled(m : Macro; h : Half) : boolean;
begin
  return InHalf(m, h) | VARIANT = 4;
end;

function Covered(rows : Rows; m : Macro) : boolean;
begin
  return (rows / (1 << (m % HALF_ROWS))) % 2 = 1;
end;

function Counted(m : Macro) : boolean;
begin
  return BANK_LANES = 16 | m = 0;
end;

function Cleared(word : Word; m : Macro) : Data;
begin
  if word != TRACKED then
    return OTHER;
  end;
  return Counted(m) ? 0 : UNCOUNTED;
end;

function Step(count : Data; down : boolean) : Data;
begin
  if down then
    return (count + COUNT_MOD - 1) % COUNT_MOD;
  end;
  return (count + 1) % COUNT_MOD;
end;

procedure Empty(var slot : Slot);
begin
  slot.valid := false;
  undefine slot.op;
  undefine slot.word;
  undefine slot.half;
end;

function ClearPending() : boolean;
begin
  return clearing | (s2.valid & s2.op = CLEAR_OP);
end;

-- one clock edge

procedure Clock(send : Send; rows : Rows; down : boolean);
var
  used       : Bits;
  hit        : Bits;
  any_write  : boolean;
  next_read  : Row;
  next_hit   : Bits;
  next_write : Bits;
  next_fwd   : Row;
  next_data  : Row;
  old        : Data;
  new        : Data;
begin
  -- S1: row tests, macro reads and forward compare
  any_write := exists m : Macro do s2_write[m] end;

  -- The compare leaves out the row's own use, which keeps the lane tests
  -- off the hit path. A hit on a skipped row is neither read nor written.
  for m : Macro do
    used[m] := s1.valid & Enabled(m, s1.half)
             & ((s1.op = COVER_OP & VARIANT != 3) | Covered(rows, m) | (VARIANT = 6 & m = 1));

    hit[m] := false;
    if s1.valid & s2.valid & (s2.word = s1.word | VARIANT = 2) then
      if VARIANT = 1 then
        hit[m] := Enabled(m, s1.half) & any_write;
      elsif VARIANT = 7 then
        hit[m] := false;
      elsif VARIANT = 9 then
        hit[m] := Enabled(m, s1.half) & exists k : Macro do Lane(k) = Lane(m) & s2_write[k] end;
      else
        hit[m] := Enabled(m, s1.half) & s2_write[m];
      end;
    end;

    assert BANK_LANES = 32 | !(used[m] & hit[m]) "row forwarded at 16 lanes";
    assert !(used[m] & hit[m]) | (s2_write[m] & s2.word = s1.word)
      "row forwarded that the block ahead did not write";

    -- the macro returns the old word when S2 writes it on this same edge
    if used[m] & !hit[m] & (VARIANT != 10 | Covered(rows, m)) then
      next_read[m] := (s1.word = TRACKED) ? memory[m] : OTHER;
    else
      next_read[m] := UNKNOWN;
    end;

    if VARIANT = 8 then
      next_write[m] := clearing | (used[m] & !hit[m]);
    else
      next_write[m] := clearing | used[m];
    end;
  end;

  for e : Macro do
    next_hit[e] := exists m : Macro do Lane(m) = e & hit[m] end;
  end;

  -- S2: select and modify the rows of the half
  undefine next_data;
  if s2.valid & s2.op = CLEAR_OP then
    for m : Macro do
      next_data[Lane(m)] := Cleared(s2.word, m);
    end;
  elsif s2.valid then
    for m : Macro do
      if InHalf(m, s2.half) then
        old := s2_hit[Lane(m)] ? forward[Lane(m)] : s2_read[m];
        new := old;

        if s2_write[m] then
          assert old != UNKNOWN "undefined row data taken";
          if s2.word = TRACKED then
            assert old = reference[m] "read differs from reference";
          else
            assert old = OTHER "block read the tracked word's counts";
          end;
        end;

        if s2.word = TRACKED & Counted(m) then
          if s2.op = COVER_OP then
            new := 0;
            reference[m] := 0;
          elsif s2_covered[m] then
            new := Step(old, down);
            reference[m] := Step(reference[m], down);
          end;
        end;

        next_data[Lane(m)] := new;
      end;
    end;
  end;

  -- S2: write the macros and load the forward rows
  next_fwd := forward;
  for m : Macro do
    if s2_write[m] then
      assert s2.op = CLEAR_OP
           | (InHalf(m, s2.half) & (s2.op = COVER_OP | s2_covered[m]))
        "skipped row written";
      if s2.word = TRACKED then
        memory[m] := next_data[Lane(m)];
      end;
      next_fwd[Lane(m)] := next_data[Lane(m)];
    end;
  end;

  -- advance
  if clearing then
    s2.valid := true;
    s2.op := CLEAR_OP;
    s2.word := clear_word;
    undefine s2.half;
    undefine s2_covered;
    for m : Macro do
      s2_write[m] := VARIANT != 5;
      s2_hit[m] := false;
      s2_read[m] := UNKNOWN;
    end;
  else
    s2 := s1;
    undefine s2_covered;
    if s1.valid & s1.op = STENCIL_OP then
      for m : Macro do
        s2_covered[m] := InHalf(m, s1.half) & Covered(rows, m);
      end;
    end;
    s2_write := next_write;
    s2_hit := next_hit;
    s2_read := next_read;
  end;
  forward := next_fwd;

  if clearing then
    Empty(s1);
  else
    s1 := s0;
  end;

  -- S0: at 16 lanes the broadcast word is held for its second half
  if BANK_LANES = 16 & s0.valid & s0.half = 0 & !clearing then
    s0.half := 1;
  elsif send != 0 then
    s0.valid := true;
    s0.op := (send > WORDS) ? COVER_OP : STENCIL_OP;
    s0.word := (send - 1) % WORDS;
    s0.half := 0;
  else
    Empty(s0);
  end;

  -- post-reset clear, one word a cycle
  if clearing then
    if clear_word = WORDS - 1 then
      clearing := false;
      undefine clear_word;
    else
      clear_word := clear_word + 1;
    end;
  end;
end;

startstate "reset released"
begin
  clearing := true;
  clear_word := 0;
  Empty(s0);
  Empty(s1);
  Empty(s2);
  undefine s2_covered;
  for m : Macro do
    s2_write[m] := false;
    s2_hit[m] := false;
    s2_read[m] := UNKNOWN;
    forward[m] := UNKNOWN;
    memory[m] := UNKNOWN;
    reference[m] := Cleared(TRACKED, m);
  end;
end;

-- walker stream

-- The first block may be broadcast at the edge that ends the clear, which
-- is earlier than the walker can send it.
function MaySend() : boolean;
begin
  return (!clearing | clear_word = WORDS - 1)
       & !(BANK_LANES = 16 & s0.valid & s0.half = 0);
end;

function StencilInS1() : boolean;
begin
  return s1.valid & s1.op = STENCIL_OP;
end;

function CountedStencilInS2() : boolean;
begin
  return s2.valid & s2.op = STENCIL_OP & s2.word = TRACKED
       & exists m : Macro do Counted(m) & s2_covered[m] end;
end;

-- A stencil block's covered rows are drawn at the edge that ends its S1
-- cycle, and its sign at the edge that ends S2. A choice that changes
-- nothing is held at 0 or false.
ruleset send : Send; rows : Rows; down : boolean do
  rule "clock"
    (send = 0 | MaySend())
    & (rows = 0 | StencilInS1())
    & (!down | CountedStencilInS2())
  ==>
  begin
    Clock(send, rows, down);
  end;
end;

-- checks

invariant "macro contents equal reference"
  forall m : Macro do
    (memory[m] = UNKNOWN) ? ClearPending() : (memory[m] = reference[m])
  end;
