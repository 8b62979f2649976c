-- ----------------------------------------------------------------------
-- deskew_pipeline.m : deskew buffer, round reads and history per cycle
-- ----------------------------------------------------------------------

-- Two lanes on clk_div4, one rule firing per cycle. They form one port
-- of two lanes, or lane 0 is a port of one lane. Sizes are scaled down
-- from the design: 4 words per macro (64), a limit of 7 blocks per lane
-- (120), a stated skew of 3 blocks (88 at 32 Gb/s). The line may run up
-- to LINE_SKEW blocks apart, which only the buffer limit may catch.

const
  LANES     : 2;
  SLOTS     : 4;
  ADDRESSES : 4;
  NUMBERS   : 8;
  LIMIT     : 7;
  PAYLOAD   : 4;
  TAGS      : 8;
  SKEW      : 3;
  LINE_SKEW : 4;
  PATIENCE  : 3;

type
  lane_t    : 0 .. LANES - 1;
  slot_t    : 0 .. SLOTS - 1;
  macro_t   : 0 .. 1;
  address_t : 0 .. ADDRESSES - 1;
  number_t  : 0 .. NUMBERS - 1;
  fill_t    : 0 .. NUMBERS;
  tag_t     : 0 .. TAGS - 1;
  reads_t   : 0 .. 2;
  skew_t    : -LINE_SKEW .. LINE_SKEW;
  phase_t   : enum { WAITING, COLLECTING, ALIGNED };
  event_t   : enum { NONE, DROP, ALIGN };

  -- a payload block, named by its place on the line and its logical lane
  block_t : record
    tag  : tag_t;
    lane : lane_t;
  end;

var
  -- line
  tag      : array [lane_t] of tag_t;
  ahead    : skew_t;
  width    : 1 .. LANES;
  identity : array [lane_t] of lane_t;
  beyond   : boolean;

  -- deskew buffer, payload words and header flops
  memory : array [lane_t] of array [macro_t] of array [address_t] of block_t;

  -- control tables
  phase         : phase_t;
  write_pointer : array [lane_t] of number_t;
  start         : array [lane_t] of number_t;
  occupancy     : array [lane_t] of fill_t;
  read_pointer  : number_t;
  first_round   : boolean;

  -- macro outputs of last cycle's read requests
  read_count  : reads_t;
  lower_macro : array [lane_t] of macro_t;
  read_first  : boolean;
  read_data   : array [lane_t] of array [macro_t] of block_t;

  -- crossbar register
  slot       : array [slot_t] of block_t;
  slot_valid : array [slot_t] of boolean;

  -- descrambler history register
  history : block_t;

  -- reference
  align_tag  : tag_t;
  round_tag  : tag_t;
  next_block : block_t;
  waiting    : 0 .. PATIENCE;

-- ======================================================================
-- Line positions
-- ======================================================================

function advance(t : tag_t; n : 0 .. TAGS) : tag_t;
begin
  return (t + n) % TAGS;
end;

function size(d : -LINE_SKEW - 2 .. LINE_SKEW + 2) : 0 .. LINE_SKEW + 2;
begin
  return (d < 0 ? -d : d);
end;

-- lane block number of this cycle's write slot i
function block_number(l : lane_t; i : 0 .. 1) : number_t;
begin
  return (write_pointer[l] + i) % NUMBERS;
end;

function in_port(l : lane_t) : boolean;
begin
  return l < width;
end;

function next_marker_tag(t : tag_t) : tag_t;
begin
  return ((t + PAYLOAD - 1) / PAYLOAD * PAYLOAD) % TAGS;
end;

function predecessor(b : block_t) : block_t;
var
  p : block_t;
begin
  if b.lane = 0 then
    p.tag := (b.tag + TAGS - 1) % TAGS;
    p.lane := width - 1;
  else
    p.tag := b.tag;
    p.lane := b.lane - 1;
  end;
  return p;
end;

function successor(b : block_t) : block_t;
var
  s : block_t;
begin
  if b.lane = width - 1 then
    s.tag := advance(b.tag, 1);
    s.lane := 0;
  else
    s.tag := b.tag;
    s.lane := b.lane + 1;
  end;
  return s;
end;

-- ======================================================================
-- Drop and realign
-- ======================================================================

procedure clear_control();
begin
  phase := WAITING;
  undefine start;
  for l : lane_t do
    occupancy[l] := 0;
  end;
  undefine read_pointer;
  undefine first_round;
  undefine align_tag;
  undefine round_tag;
  undefine next_block;
end;

procedure flush_pipeline();
begin
  read_count := 0;
  undefine lower_macro;
  undefine read_first;
  undefine read_data;
  undefine slot;
  for s : slot_t do
    slot_valid[s] := false;
  end;
  undefine history;
end;

-- ======================================================================
-- One clk_div4 cycle
-- ======================================================================

procedure cycle(writes_0 : reads_t; writes_1 : reads_t; event : event_t);
var
  writes        : array [lane_t] of reads_t;
  drop          : boolean;
  counted       : array [lane_t] of reads_t;
  written       : array [lane_t] of array [macro_t] of boolean;
  write_address : array [lane_t] of array [macro_t] of address_t;
  read          : array [lane_t] of array [macro_t] of boolean;
  reads         : reads_t;
  carry         : block_t;
  b             : block_t;
  passed        : boolean;
  n             : number_t;
  m             : macro_t;
  a             : address_t;
  s             : slot_t;
begin
  writes[0] := writes_0;
  writes[1] := writes_1;
  drop := event = DROP;
  passed := false;

  -- take the next marker on every lane
  if event = ALIGN then
    phase := COLLECTING;
    align_tag := next_marker_tag(tag[0]);
    round_tag := align_tag;
    read_pointer := 0;
    first_round := true;
    -- round 0 of logical lane 0 only loads the history
    next_block.tag := (width = 1 ? advance(align_tag, 1) : align_tag);
    next_block.lane := (width = 1 ? 0 : 1);
    beyond := size(ahead) > SKEW;
  end;

  -- write slots of this cycle, at most one even and one odd block
  for l : lane_t do
    counted[l] := 0;
    for k : macro_t do
      written[l][k] := false;
    end;
    for i : 0 .. 1 do
      if i < writes[l] then
        n := block_number(l, i);
        m := n % 2;
        if written[l][m] then
          error "two writes to one macro in a cycle";
        end;
        written[l][m] := true;
        write_address[l][m] := n / 2;

        -- round 0 is the block after the marker the port aligned on
        if phase = COLLECTING & isundefined(start[l]) &
           advance(tag[l], i) = align_tag then
          start[l] := n;
        end;
        if phase != WAITING & !isundefined(start[l]) then
          counted[l] := counted[l] + 1;
        end;
      end;
    end;
  end;

  -- a lane that would hold more than LIMIT blocks drops the port
  if phase != WAITING &
     exists l : lane_t do in_port(l) & occupancy[l] + counted[l] > LIMIT end then
    if !beyond then
      error "buffer limit reached within the stated skew";
    end;
    cover "limit reached beyond the stated skew" true;
    drop := true;
  end;

  -- descrambler: history from the slot before, else the register
  if drop then
    undefine history;
  else
    carry := history;
    for t : slot_t do
      if !isundefined(slot[t].tag) then
        if slot_valid[t] then
          if slot[t] != next_block then
            error "block delivered out of order";
          end;
          if isundefined(carry.tag) then
            error "block descrambled without history";
          end;
          if carry != predecessor(slot[t]) then
            error "block descrambled with another block's history";
          end;
          next_block := successor(next_block);
        else
          if slot[t].tag != align_tag | slot[t].lane != 0 then
            error "block other than the first held back";
          end;
        end;
        passed := true;
        carry := slot[t];
      end;
    end;
    history := carry;
  end;

  -- crossbar register from last cycle's macro outputs
  undefine slot;
  for t : slot_t do
    slot_valid[t] := false;
  end;
  if !drop then
    for h : 0 .. 1 do
      if h < read_count then
        for l : lane_t do
          if in_port(l) then
            m := (lower_macro[l] + h) % 2;
            if isundefined(read_data[l][m].tag) then
              error "crossbar takes a macro output that was not read";
            end;
            s := h * width + identity[l];
            slot[s] := read_data[l][m];
            slot_valid[s] := !(read_first & h = 0 & identity[l] = 0);
          end;
        end;
      end;
    end;
  end;

  -- read scheduler: rounds held by every lane, one read per macro
  undefine read_data;
  undefine lower_macro;
  undefine read_first;
  reads := 0;
  if phase = ALIGNED & !drop then
    if forall l : lane_t do !in_port(l) | occupancy[l] >= 1 end then
      reads := 1;
    end;
    if forall l : lane_t do !in_port(l) | occupancy[l] >= 2 end then
      reads := 2;
    end;
  end;
  for l : lane_t do
    for k : macro_t do
      read[l][k] := false;
    end;
  end;
  for k : 0 .. 1 do
    if k < reads then
      for l : lane_t do
        if in_port(l) then
          n := (start[l] + read_pointer + k) % NUMBERS;
          m := n % 2;
          a := n / 2;
          if read[l][m] then
            error "two reads of one macro in a cycle";
          end;
          read[l][m] := true;
          if written[l][m] & write_address[l][m] = a then
            error "entry read and written in one cycle";
          end;
          b := memory[l][m][a];
          if isundefined(b.tag) then
            error "read of an entry not written since alignment or read before";
          end;
          if b.tag != advance(round_tag, k) | b.lane != identity[l] then
            error "read of an entry not yet written or already overwritten";
          end;
          read_data[l][m] := b;
          undefine memory[l][m][a];
          if k = 0 then
            lower_macro[l] := m;
          end;
        end;
      end;
    end;
  end;
  read_count := reads;
  if reads > 0 then
    read_first := first_round;
    first_round := false;
    read_pointer := (read_pointer + reads) % NUMBERS;
    round_tag := advance(round_tag, reads);
  end;

  -- macro writes and pointer tables
  for l : lane_t do
    for i : 0 .. 1 do
      if i < writes[l] then
        n := block_number(l, i);
        if i + counted[l] >= writes[l] then
          if !drop & !isundefined(memory[l][n % 2][n / 2].tag) then
            error "block written over an unread entry";
          end;
          memory[l][n % 2][n / 2].tag := advance(tag[l], i);
          memory[l][n % 2][n / 2].lane := identity[l];
        else
          -- written before round 0, never to be read
          undefine memory[l][n % 2][n / 2];
        end;
      end;
    end;
    if writes[l] > 0 then
      write_pointer[l] := (block_number(l, writes[l] - 1) + 1) % NUMBERS;
    end;
    tag[l] := advance(tag[l], writes[l]);
    if !drop & in_port(l) then
      occupancy[l] := occupancy[l] + counted[l] - reads;
    end;
  end;

  -- all lanes past their marker
  if phase = COLLECTING &
     forall l : lane_t do !in_port(l) | !isundefined(start[l]) end then
    phase := ALIGNED;
  end;

  if width > 1 then
    ahead := ahead + writes[0] - writes[1];
  end;
  if size(ahead) > SKEW then
    beyond := true;
  end;

  -- bounded progress: a round every lane holds is delivered soon
  if phase = ALIGNED & !drop & !passed &
     (read_count > 0 | exists t : slot_t do !isundefined(slot[t].tag) end |
      forall l : lane_t do !in_port(l) | occupancy[l] > 0 end) then
    if waiting = PATIENCE then
      error "round held by every lane not delivered";
    end;
    waiting := waiting + 1;
  else
    waiting := 0;
  end;

  if drop then
    undefine memory;
    clear_control();
    flush_pipeline();
  end;
end;

-- ======================================================================
-- Start
-- ======================================================================

-- The port is either both lanes or lane 0 alone. In the port of two,
-- lane 1 carries logical lane 0, so the crossbar has to swap, and its
-- block count starts at any offset from lane 0's.
ruleset lanes : 1 .. LANES; offset : number_t do
  startstate "reset"
  begin
    width := lanes;
    for l : lane_t do
      tag[l] := 0;
      identity[l] := (width = 1 ? l : 1 - l);
      write_pointer[l] := (l = 0 | width = 1 ? 0 : offset);
    end;
    ahead := 0;
    beyond := false;
    undefine memory;
    clear_control();
    flush_pipeline();
    waiting := 0;
  end;
end;

-- ======================================================================
-- Cycle
-- ======================================================================

ruleset writes_0 : reads_t; writes_1 : reads_t; event : event_t do
  rule "cycle"
    (event != DROP | phase != WAITING) &
    (event != ALIGN |
     phase = WAITING &
     (width = 1 |
      size(ahead) <= SKEW & next_marker_tag(tag[0]) = next_marker_tag(tag[1]))) &
    (width = 1 ? writes_1 = 0 : size(ahead + writes_0 - writes_1) <= LINE_SKEW)
  ==>
  begin
    cycle(writes_0, writes_1, event);
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "occupancy matches the pointers"
  phase = WAITING |
  forall l : lane_t do
    isundefined(start[l]) |
    occupancy[l] = (write_pointer[l] + 2 * NUMBERS - start[l] - read_pointer) % NUMBERS |
    occupancy[l] = NUMBERS
  end;

cover "two rounds delivered in one cycle"
  width = 2 & slot_valid[0] & slot_valid[SLOTS - 1];

cover "two rounds of a one-lane port in one cycle"
  width = 1 & slot_valid[0] & slot_valid[1];

liveness "port can align and deliver again"
  exists t : slot_t do slot_valid[t] end;
