-- =====================================================================
-- edge_exchange.m     Edge relay between two boards and ownership
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  ROW_COUNT        : 1;
  FRAME_COUNT      : 2;
  SUPERFRAME_COUNT : 4;
  QUEUE_DEPTH      : 2;
  TRAINING         : 1;

type
  board_t      : 0..1;
  row_t        : 0..ROW_COUNT-1;
  frame_t      : 0..FRAME_COUNT-1;
  superframe_t : 0..SUPERFRAME_COUNT-1;
  count_t      : 0..SUPERFRAME_COUNT;
  offset_t     : 0..2;
  code_t       : 0..3;

  -- Energy 0 is no hit, 1 a normal hit, 2 and 3 priority hits.
  energy_t : 0..3;

  state_t : enum { NONE, WAITING, QUEUED, SENT, DISCARDED, LATE };

  hit_t : record
    energy : energy_t;
    offset : offset_t;
    state  : state_t;
  end;

  message_t : record
    superframe : superframe_t;
    has_hit    : boolean;
    row        : row_t;
    frame      : frame_t;
    energy     : energy_t;
    code       : code_t;
  end;

  channel_t : record
    count : 0..QUEUE_DEPTH;
    item  : array [0..QUEUE_DEPTH-1] of message_t;
  end;

  halo_t : record
    present : boolean;
    energy  : energy_t;
  end;

  side_t : record
    hits     : array [row_t] of array [frame_t] of hit_t;
    sent     : count_t;
    received : count_t;
    own      : array [frame_t] of code_t;
    early    : array [frame_t] of code_t;
    final    : array [frame_t] of code_t;
    halo     : array [row_t] of array [frame_t] of halo_t;
  end;

var
  placed  : 0..2*ROW_COUNT*FRAME_COUNT;
  side    : array [board_t] of side_t;
  channel : array [board_t] of channel_t;

-- ---------------------------------------------------------------------
-- Timeline
-- ---------------------------------------------------------------------

-- Frame f has its deadline in superframe f + 1 and a hit of it is
-- eligible in superframe f + offset, so offset 2 is relay-late.
-- Superframe TRAINING carries no hit slot.

function deadline(frame : frame_t) : count_t;
begin
  return frame + 1;
end;

function eligible(frame : frame_t; offset : offset_t) : count_t;
begin
  return frame + offset;
end;

function slots(superframe : superframe_t) : 0..1;
begin
  if superframe = TRAINING then return 0; end;
  return 1;
end;

function other(board : board_t) : board_t;
begin
  return 1 - board;
end;

-- ---------------------------------------------------------------------
-- Order and the ownership rule
-- ---------------------------------------------------------------------

-- Board 0 is left of board 1, so its edge column comes first in the
-- position order that breaks energy ties.
function beats(energy_a : energy_t; row_a : row_t; column_a : board_t; frame_a : frame_t;
               energy_b : energy_t; row_b : row_t; column_b : board_t; frame_b : frame_t) : boolean;
begin
  if energy_a != energy_b then return energy_a > energy_b; end;
  if row_a != row_b then return row_a < row_b; end;
  if column_a != column_b then return column_a < column_b; end;
  return frame_a < frame_b;
end;

function adjacent(row_a : row_t; frame_a : frame_t; row_b : row_t; frame_b : frame_t) : boolean;
begin
  return row_a + 1 >= row_b & row_b + 1 >= row_a & frame_a + 1 >= frame_b & frame_b + 1 >= frame_a;
end;

-- Edge hit (row, frame) of the board against a halo hit of the other
-- board, with the board's own code for the edge frame and the code it
-- received for the halo frame.
function edge_wins(board : board_t; row : row_t; frame : frame_t; energy : energy_t;
                   halo_row : row_t; halo_frame : frame_t; halo_energy : energy_t;
                   own : code_t; received : code_t) : boolean;
begin
  if received = 2 & own != 2 then return true; end;
  if own = 2 & received != 2 & halo_energy >= 2 then return false; end;
  return beats(energy, row, board, frame, halo_energy, halo_row, other(board), halo_frame);
end;

-- A seed as the board decides it from its own hits, its halo and its
-- codes. With whole is true the halo is replaced by the other board's
-- actual hits, which gives the decision that full knowledge would give.
function seed(board : board_t; row : row_t; frame : frame_t; whole : boolean) : boolean;
var
  energy : energy_t;
  halo_energy : energy_t;
  present : boolean;
begin
  energy := side[board].hits[row][frame].energy;
  if energy < 2 then return false; end;
  for r : row_t do
    for f : frame_t do
      if adjacent(row, frame, r, f) & !(r = row & f = frame) then
        if !beats(energy, row, board, frame, side[board].hits[r][f].energy, r, board, f) then
          return false;
        end;
      end;
    end;
  end;
  for r : row_t do
    for f : frame_t do
      if whole then
        halo_energy := side[other(board)].hits[r][f].energy;
        present := halo_energy > 0;
      else
        present := side[board].halo[r][f].present;
        if present then halo_energy := side[board].halo[r][f].energy; end;
      end;
      if present & adjacent(row, frame, r, f) then
        if !edge_wins(board, row, frame, energy, r, f, halo_energy,
                      side[board].own[frame], side[board].early[f]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- The possible-duplicate flag of an edge seed of frame f.
function flagged(board : board_t; frame : frame_t) : boolean;
begin
  for f : frame_t do
    if f + 1 >= frame & frame + 1 >= f then
      if side[board].final[f] = 3 then return true; end;
      if side[board].own[frame] = 2 & side[board].early[f] = 2 then return true; end;
    end;
  end;
  return false;
end;

-- ---------------------------------------------------------------------
-- Relay at the sender
-- ---------------------------------------------------------------------

procedure compose(board : board_t);
var
  superframe : superframe_t;
  room : 0..1;
  taken : boolean;
  message : message_t;
  remains : array [0..1] of boolean;
  late : boolean;
begin
  superframe := side[board].sent;
  undefine message;
  message.superframe := superframe;
  message.has_hit := false;

  -- hits that become eligible, relay-late ones dropped
  for r : row_t do
    for f : frame_t do
      if side[board].hits[r][f].energy > 0 & side[board].hits[r][f].state = WAITING
         & eligible(f, side[board].hits[r][f].offset) <= superframe then
        if eligible(f, side[board].hits[r][f].offset) > deadline(f) then
          side[board].hits[r][f].state := LATE;
        else
          side[board].hits[r][f].state := QUEUED;
        end;
      end;
    end;
  end;

  -- deadline discards
  for r : row_t do
    for f : frame_t do
      if side[board].hits[r][f].state = QUEUED & deadline(f) < superframe then
        side[board].hits[r][f].state := DISCARDED;
      end;
    end;
  end;

  -- one hit slot, priority first, oldest eligibility first
  room := slots(superframe);
  for priority : 0..1 do
    for offset : 0..SUPERFRAME_COUNT-1 do
      for r : row_t do
        for f : frame_t do
          taken := false;
          if room > 0 & side[board].hits[r][f].state = QUEUED
             & eligible(f, side[board].hits[r][f].offset) = offset
             & (side[board].hits[r][f].energy >= 2) = (priority = 0) then
            side[board].hits[r][f].state := SENT;
            message.has_hit := true;
            message.row := r;
            message.frame := f;
            message.energy := side[board].hits[r][f].energy;
            room := 0;
          end;
        end;
      end;
    end;
  end;

  -- code of the frame whose deadline this is, all 3 after a relay-late
  -- hit of the frame before
  late := false;
  for r : row_t do
    for f : frame_t do
      if deadline(f) + 1 = superframe & side[board].hits[r][f].state = LATE then
        late := true;
      end;
    end;
  end;
  if superframe >= 1 & superframe - 1 <= FRAME_COUNT - 1 then
    remains[0] := false;
    remains[1] := false;
    for r : row_t do
      if side[board].hits[r][superframe - 1].state = QUEUED
         | side[board].hits[r][superframe - 1].state = DISCARDED then
        remains[side[board].hits[r][superframe - 1].energy >= 2 ? 1 : 0] := true;
      end;
    end;
    if late then
      message.code := 3;
    elsif remains[1] then
      message.code := 2;
    elsif remains[0] then
      message.code := 1;
    else
      message.code := 0;
    end;
    side[board].own[superframe - 1] := message.code;
  elsif late then
    message.code := 3;
  else
    message.code := 0;
  end;

  if !message.has_hit then
    undefine message.row;
    undefine message.frame;
    undefine message.energy;
  end;

  assert channel[board].count < QUEUE_DEPTH "relay channel overflow";
  channel[board].item[channel[board].count] := message;
  channel[board].count := channel[board].count + 1;
  side[board].sent := superframe + 1;
end;

-- ---------------------------------------------------------------------
-- Receiver
-- ---------------------------------------------------------------------

procedure receive(board : board_t);
var
  message : message_t;
  superframe : superframe_t;
begin
  message := channel[other(board)].item[0];
  for index : 0..QUEUE_DEPTH-2 do
    channel[other(board)].item[index] := channel[other(board)].item[index + 1];
  end;
  undefine channel[other(board)].item[QUEUE_DEPTH - 1];
  channel[other(board)].count := channel[other(board)].count - 1;

  superframe := side[board].received;
  if message.superframe != superframe then
    error "superframe out of order";
  end;

  if message.has_hit then
    if deadline(message.frame) < superframe | eligible(message.frame, 0) > superframe then
      error "hit outside its frame's relay span";
    end;
    if side[board].halo[message.row][message.frame].present then
      error "second hit of a halo tower in a frame";
    end;
    side[board].halo[message.row][message.frame].present := true;
    side[board].halo[message.row][message.frame].energy := message.energy;
  end;

  if superframe >= 1 & superframe - 1 <= FRAME_COUNT - 1 then
    side[board].early[superframe - 1] := message.code;
  end;
  if superframe >= 2 & superframe - 2 <= FRAME_COUNT - 1 then
    if message.code = 3 then
      side[board].final[superframe - 2] := 3;
    else
      side[board].final[superframe - 2] := side[board].early[superframe - 2];
    end;
  end;
  side[board].received := superframe + 1;
end;

-- ---------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------

startstate
begin
  placed := 0;
  for b : board_t do
    for r : row_t do
      for f : frame_t do
        undefine side[b].hits[r][f];
        side[b].halo[r][f].present := false;
        undefine side[b].halo[r][f].energy;
      end;
    end;
    for f : frame_t do
      undefine side[b].own[f];
      undefine side[b].early[f];
      undefine side[b].final[f];
    end;
    side[b].sent := 0;
    side[b].received := 0;
    channel[b].count := 0;
    undefine channel[b].item;
  end;
end;

-- ---------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------

-- Edge hits are placed one at a time, each with its energy and the
-- superframe in which it becomes eligible.
ruleset energy : energy_t; offset : offset_t do
  rule "place edge hit"
    placed < 2 * ROW_COUNT * FRAME_COUNT & (energy > 0 | offset = 0)
  ==>
  var
    b : board_t;
    r : row_t;
    f : frame_t;
  begin
    b := placed / (ROW_COUNT * FRAME_COUNT);
    r := (placed / FRAME_COUNT) % ROW_COUNT;
    f := placed % FRAME_COUNT;
    side[b].hits[r][f].energy := energy;
    if energy > 0 then
      side[b].hits[r][f].offset := offset;
      side[b].hits[r][f].state := WAITING;
    else
      side[b].hits[r][f].state := NONE;
    end;
    placed := placed + 1;
  end;
end;

ruleset board : board_t do
  rule "compose superframe"
    placed = 2 * ROW_COUNT * FRAME_COUNT & side[board].sent < SUPERFRAME_COUNT
    & channel[board].count < QUEUE_DEPTH
  ==>
  begin
    compose(board);
  end;

  rule "receive superframe"
    channel[other(board)].count > 0
  ==>
  begin
    receive(board);
  end;
end;

-- The run ends once both boards have received every superframe. The
-- verifier is built to report only states without any enabled rule.
rule "run complete"
  side[0].received = SUPERFRAME_COUNT & side[1].received = SUPERFRAME_COUNT
==>
begin
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "each seed decided as with full knowledge"
  forall b : board_t do forall r : row_t do forall f : frame_t do
    (side[0].received = SUPERFRAME_COUNT & side[1].received = SUPERFRAME_COUNT)
    -> (flagged(b, f) | seed(b, r, f, false) = seed(b, r, f, true))
  end end end;

invariant "no two adjacent seeds across the edge"
  forall r : row_t do forall f : frame_t do forall r2 : row_t do forall f2 : frame_t do
    (side[0].received = SUPERFRAME_COUNT & side[1].received = SUPERFRAME_COUNT
     & adjacent(r, f, r2, f2) & !flagged(0, f) & !flagged(1, f2))
    -> !(seed(0, r, f, false) & seed(1, r2, f2, false))
  end end end end;

invariant "every relayed hit reaches the halo and no other"
  forall b : board_t do forall r : row_t do forall f : frame_t do
    side[other(b)].received = SUPERFRAME_COUNT
    -> (side[other(b)].halo[r][f].present
        = (side[b].hits[r][f].energy > 0 & side[b].hits[r][f].state = SENT))
  end end end;
