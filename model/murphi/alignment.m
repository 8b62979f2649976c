-- ----------------------------------------------------------------------
-- alignment.m : port alignment and round delivery, two lanes
-- ----------------------------------------------------------------------

-- One port of two lanes. A time step is one clk_div4 cycle, in which
-- every lane's line moves on by one or two blocks. Lengths are scaled
-- down from the design: quiet gap and window 64 cycles, buffer 128
-- blocks with a limit of 120, marker period at least 256 blocks.

const
  LANES     : 2;
  PERIOD    : 14;
  POSITIONS : 28;
  SKEW      : 3;
  GAP       : 4;
  WINDOW    : 4;
  DEPTH     : 5;
  LIMIT     : 5;
  PATIENCE  : 3 * PERIOD;

type
  lane_t     : scalarset(LANES);
  position_t : 0 .. POSITIONS - 1;
  distance_t : 0 .. POSITIONS;
  address_t  : 0 .. DEPTH - 1;
  fill_t     : 0 .. DEPTH;
  identity_t : 0 .. LANES;
  phase_t    : enum { UNALIGNED, QUIET, COLLECT, ALIGNED };
  cause_t    : 1 .. 8;

var
  -- line and lane status
  position    : array [lane_t] of position_t;
  arrived     : array [lane_t] of 0 .. 2;
  enabled     : array [lane_t] of boolean;
  block_lock  : array [lane_t] of boolean;
  marker_lock : array [lane_t] of boolean;
  identity    : array [lane_t] of identity_t;

  -- port
  phase         : phase_t;
  quiet         : 0 .. GAP;
  marker_seen   : boolean;
  window        : 0 .. WINDOW;
  waiting       : 0 .. PATIENCE;
  taken         : array [lane_t] of boolean;
  write_address : array [lane_t] of address_t;
  occupancy     : array [lane_t] of fill_t;
  read_address  : address_t;
  buffer        : array [lane_t] of array [address_t] of position_t;

  -- reference
  expected  : position_t;
  delivered : 0 .. 2;

-- ======================================================================
-- Stream positions
-- ======================================================================

function following(p : position_t) : position_t;
begin
  return (p + 1) % POSITIONS;
end;

function preceding(p : position_t) : position_t;
begin
  return (p + POSITIONS - 1) % POSITIONS;
end;

function is_marker(p : position_t) : boolean;
begin
  return p % PERIOD = 0;
end;

function next_payload(p : position_t) : position_t;
var
  q : position_t;
begin
  q := following(p);
  if is_marker(q) then
    q := following(q);
  end;
  return q;
end;

function distance(a : position_t; b : position_t) : distance_t;
var
  d : distance_t;
begin
  d := (a + POSITIONS - b) % POSITIONS;
  if d > POSITIONS / 2 then
    d := POSITIONS - d;
  end;
  return d;
end;

function held(l : lane_t) : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for a : address_t do
    if !isundefined(buffer[l][a]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function lane_ready(l : lane_t) : boolean;
begin
  return enabled[l] & block_lock[l] & marker_lock[l];
end;

function identities_valid() : boolean;
begin
  return forall l : lane_t do
           identity[l] < LANES &
           forall k : lane_t do k = l | identity[k] != identity[l] end
         end;
end;

-- ======================================================================
-- Port actions
-- ======================================================================

procedure empty_buffers();
begin
  for l : lane_t do
    occupancy[l] := 0;
    undefine write_address[l];
    undefine buffer[l];
  end;
  undefine read_address;
  undefine expected;
end;

procedure wait_for_gap();
begin
  if phase = UNALIGNED then
    waiting := 0;
  end;
  phase := QUIET;
  quiet := 0;
  marker_seen := false;
  undefine window;
  undefine taken;
  empty_buffers();
end;

procedure start_again(cause : cause_t);
begin
  -- Both causes mean the skew exceeded what the lengths allow.
  assert cause != 6 "buffer limit reached within the stated skew";
  assert cause != 8 "markers outside the window within the stated skew";

  wait_for_gap();
end;

procedure drop(cause : cause_t);
begin
  assert cause != 6 "buffer limit reached within the stated skew";

  phase := UNALIGNED;
  undefine waiting;
  undefine quiet;
  undefine marker_seen;
  undefine window;
  undefine taken;
  empty_buffers();
end;

procedure write_block(l : lane_t; p : position_t);
begin
  if occupancy[l] = LIMIT then
    if phase = ALIGNED then
      drop(6);
    else
      start_again(6);
    end;
  else
    if !isundefined(buffer[l][write_address[l]]) then
      error "block written over an unread entry";
    end;
    buffer[l][write_address[l]] := p;
    write_address[l] := (write_address[l] + 1) % DEPTH;
    occupancy[l] := occupancy[l] + 1;
  end;
end;

procedure take_marker(l : lane_t; p : position_t);
begin
  if taken[l] then
    error "second marker on a lane before every lane gave one";
  end;

  -- first marker opens the window
  if !exists k : lane_t do taken[k] end then
    window := 0;
    expected := following(p);
    read_address := 0;
  end;

  taken[l] := true;
  write_address[l] := 0;
  occupancy[l] := 0;

  if forall k : lane_t do taken[k] end then
    phase := ALIGNED;
    undefine waiting;
    undefine window;
    undefine taken;
  end;
end;

procedure receive(l : lane_t; p : position_t);
begin
  if is_marker(p) then
    switch phase
    case QUIET:
      marker_seen := true;
    case COLLECT:
      take_marker(l, p);
    else
      -- removed, numbering runs on
    end;
  else
    switch phase
    case COLLECT:
      if taken[l] then
        write_block(l, p);
      end;
    case ALIGNED:
      write_block(l, p);
    else
      -- discarded
    end;
  end;
end;

procedure read_rounds();
begin
  for i : 1 .. 2 do
    if forall l : lane_t do occupancy[l] > 0 end then
      for l : lane_t do
        if isundefined(buffer[l][read_address]) then
          error "round read from an empty entry";
        end;
        if buffer[l][read_address] != expected then
          error "round holds another block";
        end;
        undefine buffer[l][read_address];
        occupancy[l] := occupancy[l] - 1;
      end;
      read_address := (read_address + 1) % DEPTH;
      expected := next_payload(expected);
      delivered := delivered + 1;
    end;
  end;
end;

procedure lane_lost(l : lane_t; cause : cause_t);
begin
  marker_lock[l] := false;
  undefine identity[l];
  if phase != UNALIGNED then
    drop(cause);
  end;
end;

-- ======================================================================
-- Start
-- ======================================================================

startstate "reset"
begin
  for l : lane_t do
    position[l] := 0;
    arrived[l] := 0;
    enabled[l] := true;
    block_lock[l] := false;
    marker_lock[l] := false;
    undefine identity[l];
  end;
  phase := UNALIGNED;
  undefine waiting;
  undefine quiet;
  undefine marker_seen;
  undefine window;
  undefine taken;
  empty_buffers();
  delivered := 0;
end;

-- ======================================================================
-- Lanes
-- ======================================================================

ruleset l : lane_t do

  rule "block arrives"
    arrived[l] < 2 &
    forall k : lane_t do distance(following(position[l]), position[k]) <= SKEW end
  ==>
  var
    p : position_t;
  begin
    p := position[l];
    position[l] := following(p);
    arrived[l] := arrived[l] + 1;
    if lane_ready(l) then
      receive(l, p);
    end;
  end;

  rule "block lock gained"
    enabled[l] & !block_lock[l]
  ==>
  begin
    block_lock[l] := true;
  end;

  -- lock is taken just after a marker, with any identity
  ruleset id : identity_t do
    rule "marker lock gained"
      enabled[l] & block_lock[l] & !marker_lock[l] &
      is_marker(preceding(position[l]))
    ==>
    begin
      marker_lock[l] := true;
      identity[l] := id;
    end;
  end;

  rule "block lock lost"
    block_lock[l]
  ==>
  begin
    block_lock[l] := false;
    lane_lost(l, 1);
  end;

  rule "marker lock lost"
    marker_lock[l]
  ==>
  begin
    lane_lost(l, 2);
  end;

  rule "lane disabled"
    enabled[l]
  ==>
  begin
    enabled[l] := false;
    block_lock[l] := false;
    lane_lost(l, 3);
  end;

  rule "lane enabled"
    !enabled[l]
  ==>
  begin
    enabled[l] := true;
  end;

end;

-- ======================================================================
-- Port
-- ======================================================================

rule "realign request"
  phase != UNALIGNED
==>
begin
  drop(7);
end;

rule "cycle"
  forall l : lane_t do arrived[l] >= 1 end
==>
begin
  for l : lane_t do
    arrived[l] := 0;
  end;
  delivered := 0;

  -- bounded progress without faults, at any rate
  if phase = QUIET | phase = COLLECT then
    if waiting = PATIENCE then
      error "port not aligned within the bound";
    end;
    waiting := waiting + 1;
  end;

  switch phase
  case UNALIGNED:
    -- duplicated or outside identities keep the port here
    if forall l : lane_t do lane_ready(l) end & identities_valid() then
      wait_for_gap();
    end;

  case QUIET:
    if marker_seen then
      quiet := 0;
    else
      quiet := quiet + 1;
    end;
    marker_seen := false;
    if quiet = GAP then
      phase := COLLECT;
      undefine quiet;
      undefine marker_seen;
      for l : lane_t do
        taken[l] := false;
      end;
    end;

  case COLLECT:
    if exists l : lane_t do taken[l] end then
      if window = WINDOW then
        start_again(8);
      else
        window := window + 1;
      end;
    end;

  case ALIGNED:
    read_rounds();
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "aligned port has every lane enabled and locked"
  phase = ALIGNED -> forall l : lane_t do lane_ready(l) end;

invariant "aligned port has distinct identities inside the port"
  phase = ALIGNED -> identities_valid();

invariant "occupancy matches the buffer"
  forall l : lane_t do occupancy[l] = held(l) end;

liveness "port can align and deliver again"
  delivered > 0;

cover "two rounds in one cycle"
  delivered = 2;

cover "marker taken while the other lane holds blocks"
  phase = COLLECT & exists l : lane_t do occupancy[l] > 0 end;
