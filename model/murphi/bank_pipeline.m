-- Bank read-modify-write pipeline (S0 to S3), one rule firing per clock cycle

const
  BANK_LANES : 32;
  MACROS     : 4;
  WORDS      : 2;
  COUNT_MOD  : 4;

  -- Only word 0 keeps real counts. Word 1 reads as the marker OTHER, so a
  -- block that picks up the other word's data is caught without storing it.
  TRACKED    : 0;
  OTHER      : COUNT_MOD;

type
  Macro : 0..MACROS-1;
  Word  : 0..WORDS-1;
  Half  : 0..1;
  Data  : 0..COUNT_MOD;
  Op    : enum { STENCIL_OP, COVER_OP };
  Row   : array [Macro] of Data;
  Bits  : array [Macro] of boolean;
  Mask  : 0..15;

  Slot : record
    valid : boolean;
    op    : Op;
    word  : Word;
    half  : Half;
  end;

var
  s0        : Slot;
  s1        : Slot;
  s2        : Slot;
  s2_hit    : boolean;
  s2_read   : Row;
  forward   : Row;
  s3        : Slot;
  s3_bits   : Bits;
  s3_expect : Bits;
  memory    : Row;
  reference : Row;

-- helpers

function InHalf(m : Macro; h : Half) : boolean;
begin
  if BANK_LANES = 32 then
    return true;
  end;
  return m / 2 = h;
end;

-- At 16 lanes the forward register is one half wide, so both halves use
-- entries 0 and 1.
function Lane(m : Macro) : Macro;
begin
  if BANK_LANES = 32 then
    return m;
  end;
  return m % 2;
end;

function Step(count : Data; down : boolean) : Data;
begin
  if down then
    return (count + COUNT_MOD - 1) % COUNT_MOD;
  end;
  return (count + 1) % COUNT_MOD;
end;

function Inside(count : Data; even_odd : boolean) : boolean;
begin
  if even_odd then
    return count % 2 = 1;
  end;
  return count != 0;
end;

procedure Empty(var slot : Slot);
begin
  slot.valid := false;
  undefine slot.op;
  undefine slot.word;
  undefine slot.half;
end;

-- one clock edge

procedure Clock(issue : boolean; op : Op; word : Word; down : boolean; even_odd : boolean; mask : Mask);
var
  old       : Data;
  next_read : Row;
  next_hit  : boolean;
  next_fwd  : Row;
begin
  -- S1: macro read and address compare
  undefine next_read;
  next_hit := false;
  if s1.valid then
    for m : Macro do
      if InHalf(m, s1.half) then
        -- the macro returns the old word when S2 writes it on this same edge
        next_read[m] := (s1.word = TRACKED) ? memory[m] : OTHER;
      end;
    end;
    next_hit := s2.valid & s2.word = s1.word & (BANK_LANES = 32 | s2.half = s1.half);
  end;

  -- S2: select, modify, write
  undefine next_fwd;
  undefine s3_bits;
  undefine s3_expect;
  if s2.valid then
    for m : Macro do
      if InHalf(m, s2.half) then
        old := s2_hit ? forward[Lane(m)] : s2_read[m];

        if s2.word = TRACKED then
          assert old = reference[m] "read differs from reference";

          if s2.op = STENCIL_OP then
            if (mask / (1 << m)) % 2 = 1 then
              old := Step(old, down);
              reference[m] := Step(reference[m], down);
            end;
          else
            s3_bits[m] := Inside(old, even_odd);
            s3_expect[m] := Inside(reference[m], even_odd);
            old := 0;
            reference[m] := 0;
          end;

          memory[m] := old;
        else
          assert old = OTHER "block read the tracked word's counts";
        end;

        next_fwd[Lane(m)] := old;
      end;
    end;
  end;

  -- S3: cover result to the cov_ outputs
  if s2.valid & s2.op = COVER_OP then
    s3 := s2;
  else
    Empty(s3);
  end;

  -- advance
  s2 := s1;
  s2_hit := next_hit;
  s2_read := next_read;
  forward := next_fwd;
  s1 := s0;

  -- S0: at 16 lanes the broadcast word is held for its second half
  if BANK_LANES = 16 & s0.valid & s0.half = 0 then
    s0.half := 1;
  elsif issue then
    s0.valid := true;
    s0.op := op;
    s0.word := word;
    s0.half := 0;
  else
    Empty(s0);
  end;
end;

startstate "after clear"
begin
  Empty(s0);
  Empty(s1);
  Empty(s2);
  Empty(s3);
  s2_hit := false;
  undefine s2_read;
  undefine forward;
  undefine s3_bits;
  undefine s3_expect;
  for m : Macro do
    memory[m] := 0;
    reference[m] := 0;
  end;
end;

-- walker stream

function StencilInS2() : boolean;
begin
  return s2.valid & s2.word = TRACKED & s2.op = STENCIL_OP;
end;

function CoverInS2() : boolean;
begin
  return s2.valid & s2.word = TRACKED & s2.op = COVER_OP;
end;

function Fits(mask : Mask) : boolean;
begin
  return forall m : Macro do
    (mask / (1 << m)) % 2 = 1 -> InHalf(m, s2.half)
  end;
end;

function Ready() : boolean;
begin
  return !(BANK_LANES = 16 & s0.valid & s0.half = 0);
end;

-- Sign, cover mask and fill rule of a block are drawn when it leaves S2,
-- the only stage that uses them. The two halves of a 16-lane block draw
-- them apart, which only widens the stream.

ruleset down : boolean; mask : Mask do
  rule "bubble, stencil leaves S2"
    StencilInS2() & Fits(mask)
  ==>
  begin
    Clock(false, STENCIL_OP, 0, down, false, mask);
  end;

  ruleset op : Op; word : Word do
    rule "broadcast, stencil leaves S2"
      Ready() & StencilInS2() & Fits(mask)
    ==>
    begin
      Clock(true, op, word, down, false, mask);
    end;
  end;
end;

ruleset even_odd : boolean do
  rule "bubble, cover leaves S2"
    CoverInS2()
  ==>
  begin
    Clock(false, STENCIL_OP, 0, false, even_odd, 0);
  end;

  ruleset op : Op; word : Word do
    rule "broadcast, cover leaves S2"
      Ready() & CoverInS2()
    ==>
    begin
      Clock(true, op, word, false, even_odd, 0);
    end;
  end;
end;

rule "bubble"
  !StencilInS2() & !CoverInS2()
==>
begin
  Clock(false, STENCIL_OP, 0, false, false, 0);
end;

ruleset op : Op; word : Word do
  rule "broadcast"
    Ready() & !StencilInS2() & !CoverInS2()
  ==>
  begin
    Clock(true, op, word, false, false, 0);
  end;
end;

-- checks

invariant "cover result equals reference resolve"
  s3.valid & s3.word = TRACKED ->
    forall m : Macro do
      InHalf(m, s3.half) -> s3_bits[m] = s3_expect[m]
    end;

invariant "macro contents equal reference"
  memory = reference;
