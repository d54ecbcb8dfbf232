-- Cover pass flow from walker to pixel link, as messages between units

const
  PATHS      : 3;
  DEPTH      : 2;
  BLOCKS_MAX : 3;
  ROWS       : 2;
  VERSIONS   : 3;
  TILES      : 2;

type
  Path    : 0..PATHS-1;
  Count   : 0..PATHS;
  Credit  : 0..DEPTH;
  Left    : 0..BLOCKS_MAX;
  RowLeft : 0..ROWS;
  Version : 0..VERSIONS-1;
  Tile    : 0..TILES-1;
  Phase   : enum { WAITING, WALKING };
  State   : enum { QUEUED, STARTED, FINISHED };

  Block : record
    pass  : Path;
    start : boolean;
    last  : boolean;
  end;

  Row : record
    valid   : boolean;
    pass    : Path;
    start   : boolean;
    last    : boolean;
    empty   : boolean;
  end;

  Beat : record
    valid   : boolean;
    pass    : Path;
    last    : boolean;
    empty   : boolean;
    version : Version;
    tile    : Tile;
  end;

  Paint : record
    valid   : boolean;
    pass    : Path;
    version : Version;
    tile    : Tile;
  end;

  Queue : record
    count : Credit;
    entry : array [Credit] of Block;
  end;

var
  -- software side
  live_version : Version;

  -- walker and top
  path         : Count;
  phase        : Phase;
  blocks_left  : Left;
  first_block  : boolean;
  credits      : Credit;
  next_free    : boolean;
  open_passes  : Count;
  started      : Count;
  finished     : Count;

  -- bank pipeline and coverage FIFO
  bank         : Queue;
  fifo         : Queue;

  -- cover partition
  next_paint   : Paint;
  current      : Paint;
  serializer   : Block;
  rows_left    : RowLeft;
  paint_stage  : Row;
  pixel        : Beat;

  -- cover to walker
  returns      : Credit;
  free_pending : boolean;
  done_count   : Count;
  done_pass    : array [Path] of Path;

  -- per-pass record kept by the checker
  pass_state   : array [Path] of State;
  pass_version : array [Path] of Version;
  pass_tile    : array [Path] of Tile;

-- queues

procedure Push(var queue : Queue; block : Block);
begin
  queue.entry[queue.count] := block;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue : Queue);
begin
  for i : Credit do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure Finish(pass : Path);
begin
  assert pass_state[pass] = STARTED "pass finished twice or before it started";
  pass_state[pass] := FINISHED;
  done_pass[done_count] := pass;
  done_count := done_count + 1;
end;

startstate "after reset"
begin
  live_version := 0;

  path := 0;
  phase := WAITING;
  undefine blocks_left;
  undefine first_block;
  credits := DEPTH;
  next_free := true;
  open_passes := 0;
  started := 0;
  finished := 0;

  bank.count := 0;
  undefine bank.entry;
  fifo.count := 0;
  undefine fifo.entry;

  next_paint.valid := false;
  undefine next_paint.pass;
  undefine next_paint.version;
  undefine next_paint.tile;
  current.valid := false;
  undefine current.pass;
  undefine current.version;
  undefine current.tile;
  undefine serializer;
  rows_left := 0;
  paint_stage.valid := false;
  undefine paint_stage.pass;
  undefine paint_stage.start;
  undefine paint_stage.last;
  undefine paint_stage.empty;
  pixel.valid := false;
  undefine pixel.pass;
  undefine pixel.last;
  undefine pixel.empty;
  undefine pixel.version;
  undefine pixel.tile;

  returns := 0;
  free_pending := false;
  done_count := 0;
  undefine done_pass;

  for p : Path do
    pass_state[p] := QUEUED;
  end;
  undefine pass_version;
  undefine pass_tile;
end;

-- software commits the paint slot

rule "commit slot"
  true
==>
begin
  live_version := (live_version + 1) % VERSIONS;
end;

-- walker

-- The pnt_load reaches the next-pass register two cycles after the walker
-- sends it, and the first block of the pass needs at least six to reach the
-- FIFO, so the load is applied in the same step as the send.
ruleset tile : Tile; blocks : 1..BLOCKS_MAX do
  rule "start pass"
    phase = WAITING & path < PATHS & next_free
  ==>
  begin
    assert !next_paint.valid "pnt_load while the next-pass register is full";
    next_paint.valid := true;
    next_paint.pass := path;
    next_paint.version := live_version;
    next_paint.tile := tile;

    next_free := false;
    open_passes := open_passes + 1;
    started := started + 1;
    pass_state[path] := STARTED;
    pass_version[path] := live_version;
    pass_tile[path] := tile;

    phase := WALKING;
    blocks_left := blocks;
    first_block := true;
  end;
end;

rule "send cover block"
  phase = WALKING & credits > 0
==>
var
  block : Block;
begin
  assert bank.count < DEPTH "more cover blocks in the bank than credits";
  block.pass := path;
  block.start := first_block;
  block.last := blocks_left = 1;
  Push(bank, block);
  credits := credits - 1;

  blocks_left := blocks_left - 1;
  first_block := false;
  if blocks_left = 0 then
    phase := WAITING;
    undefine blocks_left;
    undefine first_block;
    path := path + 1;
  end;
end;

-- A path whose box is empty walks nothing and leaves the paint alone. It
-- waits until the walker has seen every earlier pass finish.
rule "empty path"
  phase = WAITING & path < PATHS & open_passes = 0
==>
begin
  started := started + 1;
  finished := finished + 1;
  pass_state[path] := FINISHED;
  path := path + 1;
end;

-- bank pipeline into the FIFO

rule "block reaches FIFO"
  bank.count > 0
==>
begin
  assert fifo.count < DEPTH "FIFO push without space";
  Push(fifo, bank.entry[0]);
  Pop(bank);
end;

-- cover partition

rule "take FIFO entry"
  fifo.count > 0 & rows_left = 0
==>
begin
  serializer := fifo.entry[0];
  rows_left := ROWS;
  Pop(fifo);
  returns := returns + 1;
end;

ruleset empty : boolean do
  rule "row to paint stage"
    rows_left > 0 & !paint_stage.valid
  ==>
  begin
    paint_stage.valid := true;
    paint_stage.pass := serializer.pass;
    paint_stage.start := serializer.start & rows_left = ROWS;
    paint_stage.last := serializer.last & rows_left = 1;
    paint_stage.empty := empty;
    rows_left := rows_left - 1;
    if rows_left = 0 then
      undefine serializer;
    end;
  end;
end;

-- The paint switches when the first row of the pass reaches the stage
-- that reads the paint, not when its block leaves the FIFO, because rows
-- of the previous pass can still be waiting in that stage.
rule "paint row"
  paint_stage.valid & !pixel.valid
==>
begin
  if paint_stage.start then
    assert next_paint.valid "pass start with no next-pass paint loaded";
    assert next_paint.pass = paint_stage.pass "pass start meets another pass's paint";
    current := next_paint;
    next_paint.valid := false;
    undefine next_paint.pass;
    undefine next_paint.version;
    undefine next_paint.tile;
    assert !free_pending "second next-free before the first was seen";
    free_pending := true;
  end;

  pixel.valid := true;
  pixel.pass := paint_stage.pass;
  pixel.last := paint_stage.last;
  pixel.empty := paint_stage.empty;
  pixel.version := current.version;
  pixel.tile := current.tile;

  paint_stage.valid := false;
  undefine paint_stage.pass;
  undefine paint_stage.start;
  undefine paint_stage.last;
  undefine paint_stage.empty;
end;

-- pixel link; the beat waits here for as long as pix_ready is low

procedure Retire();
begin
  if pixel.last then
    Finish(pixel.pass);
  end;
  pixel.valid := false;
  undefine pixel.pass;
  undefine pixel.last;
  undefine pixel.empty;
  undefine pixel.version;
  undefine pixel.tile;
end;

rule "beat taken"
  pixel.valid & !pixel.empty
==>
begin
  assert pass_state[pixel.pass] = STARTED "beat of a pass that is not open";
  assert pixel.version = pass_version[pixel.pass] "beat carries another pass's paint";
  assert pixel.tile = pass_tile[pixel.pass] "beat carries another pass's tile";
  Retire();
end;

rule "empty row dropped"
  pixel.valid & pixel.empty
==>
begin
  Retire();
end;

-- returns to the walker

rule "credit returned"
  returns > 0
==>
begin
  assert credits < DEPTH "credit beyond the maximum";
  credits := credits + 1;
  returns := returns - 1;
end;

rule "next-pass register free"
  free_pending
==>
begin
  assert !next_free "next-free while the walker still holds it";
  next_free := true;
  free_pending := false;
end;

rule "pass done seen"
  done_count > 0
==>
begin
  assert done_pass[0] = started - open_passes "pass finished out of order";
  open_passes := open_passes - 1;
  finished := finished + 1;
  for i : Path do
    if i + 1 < done_count then
      done_pass[i] := done_pass[i + 1];
    end;
  end;
  done_count := done_count - 1;
  undefine done_pass[done_count];
end;

-- checks

invariant "credits are conserved"
  credits + returns + bank.count + fifo.count = DEPTH;

invariant "passes start in order"
  forall p : Path do
    (pass_state[p] != QUEUED) = (p < started)
  end;

invariant "passes finish in order"
  forall p : Path do
    pass_state[p] = FINISHED -> forall q : Path do q < p -> pass_state[q] = FINISHED end
  end;

invariant "counters agree with passes"
  finished <= started & started - finished = open_passes & started <= path + 1;

liveness "every path finishes"
  finished = PATHS;
