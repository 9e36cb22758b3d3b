-- scheduler lookup pipeline, cycle by cycle

const
  LANES: 2;
  CHANNELS: 3;
  WRITE_DEPTH: 3;

  -- rules the specification does not state; false gives the pipeline without them
  WRITE_BYPASS: true;

type
  lane_t: 0 .. LANES - 1;
  channel_t: scalarset(CHANNELS);
  place_t: enum { MEMORY, LANE, LOADING, WRITE_BACK };
  move_t: enum { IDLE, LOAD, UNLOAD };

  row_t: record
    place: place_t;
    lane: lane_t;
  end;

  stage_t: record
    valid: boolean;
    channel: channel_t;
    last: boolean;
    row: row_t;
  end;

  write_t: record
    channel: channel_t;
    row: row_t;
  end;

var
  -- source
  source_open: array [channel_t] of boolean;

  -- descriptor table rows (SRAM) and pending writes
  descriptor: array [channel_t] of row_t;
  write_count: 0 .. WRITE_DEPTH;
  write_queue: array [0 .. WRITE_DEPTH - 1] of write_t;

  -- lookup pipeline: S1 waits for the SRAM word, S2 decides
  stage1: stage_t;
  stage2: stage_t;

  -- scheduler flops
  lane_channel: array [lane_t] of channel_t;
  lane_open: array [lane_t] of boolean;
  move: move_t;
  move_channel: channel_t;
  move_lane: lane_t;

function row_equal(first: row_t; second: row_t): boolean;
begin
  if first.place != second.place then
    return false;
  end;
  if first.place = LANE | first.place = LOADING then
    return first.lane = second.lane;
  end;
  return true;
end;

procedure set_row(var row: row_t; place: place_t; lane: lane_t);
begin
  row.place := place;
  if place = LANE | place = LOADING then
    row.lane := lane;
  else
    undefine row.lane;
  end;
end;

procedure queue_write(channel: channel_t; place: place_t; lane: lane_t);
begin
  assert write_count < WRITE_DEPTH "descriptor write queue overflow";
  write_queue[write_count].channel := channel;
  set_row(write_queue[write_count].row, place, lane);
  write_count := write_count + 1;
end;

function open_packets(): 0 .. CHANNELS;
var count: 0 .. CHANNELS;
begin
  count := 0;
  for channel: channel_t do
    if source_open[channel] then
      count := count + 1;
    end;
  end;
  return count;
end;

function bound(channel: channel_t): boolean;
begin
  return exists lane: lane_t do
    !isundefined(lane_channel[lane]) & lane_channel[lane] = channel
  end;
end;

startstate
begin
  for channel: channel_t do
    source_open[channel] := false;
    set_row(descriptor[channel], MEMORY, 0);
  end;
  write_count := 0;
  undefine write_queue;
  stage1.valid := false;
  undefine stage1.channel;
  undefine stage1.last;
  undefine stage1.row;
  stage2 := stage1;
  for lane: lane_t do
    undefine lane_channel[lane];
    lane_open[lane] := false;
  end;
  move := IDLE;
  undefine move_channel;
  undefine move_lane;
end;

-- one core_clk cycle; the parameters are the inputs of the cycle
ruleset in_valid: boolean; in_channel: channel_t; in_last: boolean;
        move_done: boolean; pick: lane_t do
  rule "cycle"
    in_valid -> (source_open[in_channel] | open_packets() < LANES)
  ==>
  var port_write: boolean;
      channel: channel_t;
      lane: lane_t;
      write: write_t;
      moving: move_t;
  begin
    -- descriptor port: a pending write goes first
    port_write := write_count > 0;
    if port_write then
      write := write_queue[0];
      for index: 0 .. WRITE_DEPTH - 1 do
        if index + 1 < write_count then
          write_queue[index] := write_queue[index + 1];
        end;
      end;
      undefine write_queue[write_count - 1];
      write_count := write_count - 1;
    end;

    -- S2 decides on its registered row, or on a newer write still queued
    moving := move;
    if stage2.valid then
      channel := stage2.channel;
      if WRITE_BYPASS then
        if port_write & write.channel = channel then
          stage2.row := write.row;
        end;
        for index: 0 .. WRITE_DEPTH - 1 do
          if index < write_count & write_queue[index].channel = channel then
            stage2.row := write_queue[index].row;
          end;
        end;
      end;
      if stage2.row.place = LANE then
        lane := stage2.row.lane;
        assert !isundefined(lane_channel[lane]) & lane_channel[lane] = channel
          "bytes sent to a lane that holds another channel";
        lane_open[lane] := !stage2.last;
        stage2.valid := false;
        undefine stage2.channel;
        undefine stage2.last;
        undefine stage2.row;
      else
        if stage2.row.place = MEMORY & move = IDLE
          & (isundefined(lane_channel[pick])
             | (!lane_open[pick]
                & !exists other: lane_t do isundefined(lane_channel[other]) end)) then
          assert !bound(channel) "a bound channel is loaded again";
          move := LOAD;
          move_channel := channel;
          move_lane := pick;
          queue_write(channel, LOADING, pick);
        end;
      end;
    end;

    -- context moves end
    if move_done & moving = LOAD & !lane_open[move_lane] then
      lane := move_lane;
      channel := move_channel;
      queue_write(channel, LANE, lane);
      if isundefined(lane_channel[lane]) then
        move := IDLE;
        undefine move_channel;
      else
        queue_write(lane_channel[lane], WRITE_BACK, 0);
        move := UNLOAD;
        move_channel := lane_channel[lane];
      end;
      lane_channel[lane] := channel;
      undefine move_lane;
    elsif move_done & moving = UNLOAD then
      queue_write(move_channel, MEMORY, 0);
      move := IDLE;
      undefine move_channel;
    end;

    -- S1 moves on when S2 is free
    if !stage2.valid & stage1.valid then
      stage2 := stage1;
      stage1.valid := false;
      undefine stage1.channel;
      undefine stage1.last;
      undefine stage1.row;
    end;

    -- ingress takes a beat and reads its row
    if in_valid & !stage1.valid & !port_write then
      stage1.valid := true;
      stage1.channel := in_channel;
      stage1.last := in_last;
      stage1.row := descriptor[in_channel];
      source_open[in_channel] := !in_last;
    end;

    -- the write lands at the end of the cycle
    if port_write then
      descriptor[write.channel] := write.row;
      if WRITE_BYPASS then
        if stage1.valid & stage1.channel = write.channel then
          stage1.row := write.row;
        end;
        if stage2.valid & stage2.channel = write.channel then
          stage2.row := write.row;
        end;
      end;
    end;
  end;
end;

-- ownership
invariant "a channel is bound to at most one lane"
  forall first: lane_t do forall second: lane_t do
    (first != second & !isundefined(lane_channel[first]) & !isundefined(lane_channel[second]))
      -> lane_channel[first] != lane_channel[second]
  end end;

invariant "a moving channel is not bound"
  move != IDLE -> !bound(move_channel);

invariant "settled rows match the bindings"
  write_count = 0
  -> forall channel: channel_t do
       (bound(channel) -> descriptor[channel].place = LANE
                          & lane_channel[descriptor[channel].lane] = channel)
       & (descriptor[channel].place = LANE -> bound(channel))
     end;

-- progress
liveness "the decision stage drains"
  !stage2.valid;
