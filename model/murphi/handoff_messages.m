-- Frame buffer half handoff as messages between the writers, the handoff table and the crossbar.

const
  TRAINS: 2;
  FRAMES: 4;         -- frames per train
  WORDS: 2;          -- words per frame
  DEPTH: 2;          -- entries per channel
  LANE_RESETS: 2;
  LINK_RESETS: 1;

type
  half_t: 0..1;
  train_t: 0..TRAINS-1;
  train_count_t: 0..TRAINS;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;

  half_state_t: enum { FREE, WRITING, FULL, READING };

  kind_t: enum {
    FRAME_START,     -- writer to handoff
    FRAME_END,
    LINK_ABANDON,
    DECISION,        -- handoff to writer
    IMAGE_QUEUED,    -- handoff to crossbar
    GRANT,
    TAKE,            -- crossbar to handoff
    RELEASE,
    ABANDON,
    LANE_RESET,      -- lanes to crossbar
    LANE_UP
  };

  message_t: record
    kind: kind_t;
    half: half_t;
    drop: boolean;
    train: train_t;
    frame: frame_t;
    overrun: boolean;
    present: boolean;   -- some link present, none in a cut frame
  end;

  channel_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of message_t;
  end;

  image_t: record
    train: train_t;
    frame: frame_t;
  end;

  info_t: record
    train: train_t;
    frame: frame_t;
    overrun: boolean;
  end;

  -- W_CLOSE waits for the slot after the frame end, which decides the present mask. W_SKIP runs
  -- a frame without a half.
  writer_state_t: enum { W_WAIT_TRAIN, W_BETWEEN, W_DECIDE, W_DECIDE_ABANDON, W_WRITE, W_CLOSE,
                         W_SKIP };
  crossbar_state_t: enum { X_IDLE, X_WAIT_GRANT, X_COPY };

var
  -- CHANNELS
  writer_to_handoff: channel_t;
  handoff_to_writer: channel_t;
  handoff_to_crossbar: channel_t;
  crossbar_to_handoff: channel_t;
  lanes_to_crossbar: channel_t;

  -- HANDOFF TABLE
  half_state: array [half_t] of half_state_t;
  half_info: array [half_t] of image_t;
  half_present: array [half_t] of boolean;
  write_pointer: half_t;
  read_pointer: half_t;
  whole_valid: boolean;             -- an image of whole_image was copied whole
  whole_image: image_t;

  -- WRITER
  writer_state: writer_state_t;
  writer_trains: train_count_t;     -- trains started
  writer_next: frame_count_t;       -- next frame number of the train
  writer_frame: frame_t;
  writer_half: half_t;
  writer_word: word_count_t;
  link_resets: 0..LINK_RESETS;

  -- CROSSBAR
  crossbar_state: crossbar_state_t;
  crossbar_queue: array [0..1] of half_t;
  crossbar_queued: 0..2;
  crossbar_half: half_t;
  crossbar_image: info_t;
  crossbar_present: boolean;        -- the group ports read only present links
  crossbar_word: word_count_t;
  lanes_up: boolean;
  lanes_env_up: boolean;
  lane_resets: 0..LANE_RESETS;

  -- GHOST STATE
  memory: array [half_t] of array [word_t] of image_t;
  dropped: array [train_t] of array [frame_t] of boolean;
  last_taken_valid: boolean;
  last_taken: image_t;
  last_sent_valid: boolean;
  last_sent: image_t;

-- CHANNEL ACCESS

procedure send(var channel: channel_t; message: message_t);
begin
  assert channel.count < DEPTH "channel overflow";
  channel.entry[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entry[channel.count];
end;

procedure send_kind(var channel: channel_t; kind: kind_t);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  send(channel, message);
end;

procedure send_half(var channel: channel_t; kind: kind_t; half: half_t);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  message.half := half;
  send(channel, message);
end;

-- CHECKS

function before(a: image_t; b: image_t): boolean;
begin
  return a.train < b.train | (a.train = b.train & a.frame < b.frame);
end;

-- The overrun flag is set unless the image follows the last image of its train sent whole, or
-- is frame 0 when none was.
function overrun_expected(image: image_t): boolean;
begin
  if last_sent_valid & last_sent.train = image.train then
    return image.frame != last_sent.frame + 1;
  end;
  return image.frame != 0;
end;

-- A frame of the same train was dropped or abandoned after the last image sent whole.
function loss_before(image: image_t): boolean;
begin
  for frame: frame_t do
    if frame < image.frame & dropped[image.train][frame] then
      if !last_sent_valid | last_sent.train != image.train | last_sent.frame < frame then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Losses up to the last image sent whole are never looked at again, because images are taken
-- in order. They are cleared, so states that differ only in them are counted once.
procedure forget_losses();
begin
  for train: train_t do
    for frame: frame_t do
      if train < last_sent.train | (train = last_sent.train & frame <= last_sent.frame) then
        dropped[train][frame] := false;
      end;
    end;
  end;
end;

procedure check_take(image: info_t);
var taken: image_t;
begin
  taken.train := image.train;
  taken.frame := image.frame;
  if last_taken_valid then
    assert before(last_taken, taken) "images out of frame order";
  end;
  assert image.overrun = overrun_expected(taken) "overrun flag on the wrong image";
  assert image.overrun = loss_before(taken) "overrun flag without a loss in the train";
  last_taken := taken;
  last_taken_valid := true;
end;

function everything_done(): boolean;
begin
  return writer_state = W_WAIT_TRAIN & writer_trains = TRAINS
       & writer_to_handoff.count = 0 & handoff_to_writer.count = 0
       & handoff_to_crossbar.count = 0 & crossbar_to_handoff.count = 0
       & lanes_to_crossbar.count = 0
       & crossbar_state = X_IDLE & crossbar_queued = 0
       & half_state[0] = FREE & half_state[1] = FREE;
end;

procedure initialise();
begin
  undefine writer_to_handoff;
  undefine handoff_to_writer;
  undefine handoff_to_crossbar;
  undefine crossbar_to_handoff;
  undefine lanes_to_crossbar;
  writer_to_handoff.count := 0;
  handoff_to_writer.count := 0;
  handoff_to_crossbar.count := 0;
  crossbar_to_handoff.count := 0;
  lanes_to_crossbar.count := 0;

  for half: half_t do
    half_state[half] := FREE;
    undefine half_info[half];
    undefine half_present[half];
  end;
  write_pointer := 0;
  read_pointer := 0;
  whole_valid := false;
  undefine whole_image;

  writer_state := W_WAIT_TRAIN;
  writer_trains := 0;
  writer_next := 0;
  undefine writer_frame;
  undefine writer_half;
  writer_word := 0;
  link_resets := 0;

  crossbar_state := X_IDLE;
  undefine crossbar_queue;
  crossbar_queued := 0;
  undefine crossbar_half;
  undefine crossbar_image;
  undefine crossbar_present;
  crossbar_word := 0;
  lanes_up := true;
  lanes_env_up := true;
  lane_resets := 0;

  undefine memory;
  for train: train_t do
    for frame: frame_t do
      dropped[train][frame] := false;
    end;
  end;
  last_taken_valid := false;
  undefine last_taken;
  last_sent_valid := false;
  undefine last_sent;
end;

startstate "reset"
begin
  initialise();
end;

-- WRITER

rule "train start"
  writer_state = W_WAIT_TRAIN & writer_trains < TRAINS
==>
begin
  writer_trains := writer_trains + 1;
  writer_next := 0;
  writer_state := W_BETWEEN;
end;

procedure send_start();
var message: message_t;
begin
  undefine message;
  message.kind := FRAME_START;
  message.train := writer_trains - 1;
  message.frame := writer_frame;
  send(writer_to_handoff, message);
  writer_state := W_DECIDE;
end;

procedure send_end(half: half_t; present: boolean);
var message: message_t;
begin
  undefine message;
  message.kind := FRAME_END;
  message.half := half;
  message.present := present;
  send(writer_to_handoff, message);
end;

rule "frame start"
  writer_state = W_BETWEEN & writer_next < FRAMES
==>
begin
  writer_frame := writer_next;
  writer_next := writer_next + 1;
  send_start();
end;

rule "writer receives"
  handoff_to_writer.count > 0
==>
var message: message_t;
begin
  message := handoff_to_writer.entry[0];
  pop(handoff_to_writer);
  if message.kind != DECISION
   | (writer_state != W_DECIDE & writer_state != W_DECIDE_ABANDON) then
    error "writer: unexpected message";
  end;
  if writer_state = W_DECIDE_ABANDON then
    -- a link reset came while the decision was on its way
    if !message.drop then
      send_half(writer_to_handoff, LINK_ABANDON, message.half);
    end;
    dropped[writer_trains - 1][writer_frame] := true;
    undefine writer_frame;
    writer_state := W_WAIT_TRAIN;
  elsif message.drop then
    writer_state := W_SKIP;
  else
    writer_half := message.half;
    writer_word := 0;
    writer_state := W_WRITE;
  end;
end;

procedure writer_frame_done();
begin
  undefine writer_frame;
  undefine writer_half;
  writer_word := 0;
  if writer_next = FRAMES then
    writer_state := W_WAIT_TRAIN;
  else
    writer_state := W_BETWEEN;
  end;
end;

rule "write word"
  writer_state = W_WRITE & writer_word < WORDS
==>
begin
  assert half_state[writer_half] != READING & half_state[writer_half] != FULL
    "half written while READING or FULL";
  memory[writer_half][writer_word].train := writer_trains - 1;
  memory[writer_half][writer_word].frame := writer_frame;
  writer_word := writer_word + 1;
end;

-- The last frame of a train is complete at its last slot, any other one a slot later.
rule "frame end"
  writer_state = W_WRITE & writer_word = WORDS
==>
begin
  if writer_next = FRAMES then
    send_end(writer_half, true);
    writer_frame_done();
  else
    writer_state := W_CLOSE;
  end;
end;

rule "frame complete"
  writer_state = W_CLOSE
==>
begin
  send_end(writer_half, true);
  writer_frame_done();
end;

rule "dropped frame end"
  writer_state = W_SKIP
==>
begin
  dropped[writer_trains - 1][writer_frame] := true;
  writer_frame_done();
end;

-- A rise inside a frame restarts it with the same number. A frame with a half writes it again
-- from the first word, and one without a half checks the half under the write pointer again.
rule "frame restart"
  ((writer_state = W_WRITE & writer_word > 0) | writer_state = W_SKIP)
  & writer_to_handoff.count < DEPTH
==>
begin
  if writer_state = W_WRITE then
    writer_word := 0;
  else
    send_start();
  end;
end;

-- A cut ends the frame with every link absent and starts the next one in the same slot.
rule "frame cut"
  ((writer_state = W_WRITE & writer_word > 0) | writer_state = W_SKIP)
  & writer_next < FRAMES & writer_to_handoff.count = 0
==>
begin
  if writer_state = W_WRITE then
    send_end(writer_half, false);
  else
    dropped[writer_trains - 1][writer_frame] := true;
  end;
  undefine writer_half;
  writer_word := 0;
  writer_frame := writer_next;
  writer_next := writer_next + 1;
  send_start();
end;

rule "link reset"
  link_resets < LINK_RESETS & writer_state != W_WAIT_TRAIN
  & writer_state != W_DECIDE_ABANDON & writer_to_handoff.count < DEPTH
==>
begin
  link_resets := link_resets + 1;
  if writer_state = W_DECIDE then
    writer_state := W_DECIDE_ABANDON;
  else
    if writer_state = W_WRITE | writer_state = W_CLOSE then
      send_half(writer_to_handoff, LINK_ABANDON, writer_half);
      dropped[writer_trains - 1][writer_frame] := true;
    elsif writer_state = W_SKIP then
      dropped[writer_trains - 1][writer_frame] := true;
    end;
    undefine writer_frame;
    undefine writer_half;
    writer_word := 0;
    writer_state := W_WAIT_TRAIN;
  end;
end;

-- HANDOFF

rule "handoff receives from writer"
  writer_to_handoff.count > 0
==>
var message: message_t;
    reply: message_t;
begin
  message := writer_to_handoff.entry[0];
  pop(writer_to_handoff);
  switch message.kind
  case FRAME_START:
    undefine reply;
    reply.kind := DECISION;
    if half_state[write_pointer] = FREE then
      half_state[write_pointer] := WRITING;
      half_info[write_pointer].train := message.train;
      half_info[write_pointer].frame := message.frame;
      reply.drop := false;
      reply.half := write_pointer;
      write_pointer := 1 - write_pointer;
    else
      reply.drop := true;
    end;
    send(handoff_to_writer, reply);
  case FRAME_END:
    if half_state[message.half] != WRITING then
      error "handoff: frame end for a half that is not WRITING";
    end;
    half_state[message.half] := FULL;
    half_present[message.half] := message.present;
    send_half(handoff_to_crossbar, IMAGE_QUEUED, message.half);
  case LINK_ABANDON:
    if half_state[message.half] != WRITING then
      error "handoff: link abandon for a half that is not WRITING";
    end;
    -- the abandoned half is written next, or the read pointer loses step
    half_state[message.half] := FREE;
    undefine half_info[message.half];
    undefine half_present[message.half];
    undefine memory[message.half];
    write_pointer := message.half;
  else
    error "handoff: unexpected message from writer";
  end;
end;

rule "handoff receives from crossbar"
  crossbar_to_handoff.count > 0 & handoff_to_crossbar.count < DEPTH
==>
var message: message_t;
    reply: message_t;
begin
  message := crossbar_to_handoff.entry[0];
  pop(crossbar_to_handoff);
  switch message.kind
  case TAKE:
    if half_state[message.half] != FULL | message.half != read_pointer then
      error "handoff: take of a half that is not the next FULL one";
    end;
    half_state[message.half] := READING;
    read_pointer := 1 - read_pointer;
    undefine reply;
    reply.kind := GRANT;
    reply.half := message.half;
    reply.train := half_info[message.half].train;
    reply.frame := half_info[message.half].frame;
    reply.present := half_present[message.half];
    if whole_valid & whole_image.train = reply.train then
      reply.overrun := reply.frame != whole_image.frame + 1;
    else
      reply.overrun := reply.frame != 0;
    end;
    send(handoff_to_crossbar, reply);
  case RELEASE, ABANDON:
    if half_state[message.half] != READING then
      error "handoff: release of a half that is not READING";
    end;
    if message.kind = RELEASE then
      whole_valid := true;
      whole_image.train := half_info[message.half].train;
      whole_image.frame := half_info[message.half].frame;
    end;
    half_state[message.half] := FREE;
    undefine half_info[message.half];
    undefine half_present[message.half];
    undefine memory[message.half];
  else
    error "handoff: unexpected message from crossbar";
  end;
end;

-- CROSSBAR

rule "crossbar receives from handoff"
  handoff_to_crossbar.count > 0
==>
var message: message_t;
begin
  message := handoff_to_crossbar.entry[0];
  pop(handoff_to_crossbar);
  switch message.kind
  case IMAGE_QUEUED:
    if crossbar_queued = 2 then
      error "crossbar: a third image queued";
    end;
    crossbar_queue[crossbar_queued] := message.half;
    crossbar_queued := crossbar_queued + 1;
  case GRANT:
    if crossbar_state != X_WAIT_GRANT | message.half != crossbar_half then
      error "crossbar: unexpected grant";
    end;
    crossbar_image.train := message.train;
    crossbar_image.frame := message.frame;
    crossbar_image.overrun := message.overrun;
    crossbar_present := message.present;
    check_take(crossbar_image);
    crossbar_word := 0;
    crossbar_state := X_COPY;
  else
    error "crossbar: unexpected message from handoff";
  end;
end;

rule "take"
  crossbar_state = X_IDLE & lanes_up & crossbar_queued > 0
  & crossbar_to_handoff.count < DEPTH
==>
begin
  crossbar_half := crossbar_queue[0];
  if crossbar_queued = 2 then
    crossbar_queue[0] := crossbar_queue[1];
  else
    undefine crossbar_queue[0];
  end;
  undefine crossbar_queue[1];
  crossbar_queued := crossbar_queued - 1;
  send_half(crossbar_to_handoff, TAKE, crossbar_half);
  crossbar_state := X_WAIT_GRANT;
end;

rule "read word"
  crossbar_state = X_COPY & lanes_up & crossbar_word < WORDS
==>
begin
  assert half_state[crossbar_half] != WRITING "half read while WRITING";
  -- The group ports of a cut frame read nothing, because every link is absent from it.
  if crossbar_present then
    assert memory[crossbar_half][crossbar_word].train = crossbar_image.train
         & memory[crossbar_half][crossbar_word].frame = crossbar_image.frame
      "crossbar copied another frame";
  end;
  crossbar_word := crossbar_word + 1;
end;

rule "release"
  crossbar_state = X_COPY & crossbar_word = WORDS
  & crossbar_to_handoff.count < DEPTH
==>
begin
  send_half(crossbar_to_handoff, RELEASE, crossbar_half);
  last_sent.train := crossbar_image.train;
  last_sent.frame := crossbar_image.frame;
  last_sent_valid := true;
  forget_losses();
  undefine crossbar_half;
  undefine crossbar_image;
  undefine crossbar_present;
  crossbar_word := 0;
  crossbar_state := X_IDLE;
end;

rule "crossbar receives from lanes"
  lanes_to_crossbar.count > 0 & crossbar_to_handoff.count < DEPTH
  & crossbar_state != X_WAIT_GRANT
==>
var message: message_t;
begin
  message := lanes_to_crossbar.entry[0];
  pop(lanes_to_crossbar);
  switch message.kind
  case LANE_RESET:
    if !lanes_up then
      error "crossbar: lane reset while down";
    end;
    lanes_up := false;
    if crossbar_state = X_COPY then
      send_half(crossbar_to_handoff, ABANDON, crossbar_half);
      dropped[crossbar_image.train][crossbar_image.frame] := true;
      undefine crossbar_half;
      undefine crossbar_image;
      undefine crossbar_present;
      crossbar_word := 0;
      crossbar_state := X_IDLE;
    end;
  case LANE_UP:
    if lanes_up then
      error "crossbar: lane up while up";
    end;
    lanes_up := true;
  else
    error "crossbar: unexpected message from lanes";
  end;
end;

-- LANES

rule "lane reset"
  lanes_env_up & lane_resets < LANE_RESETS & lanes_to_crossbar.count = 0
==>
begin
  lane_resets := lane_resets + 1;
  lanes_env_up := false;
  send_kind(lanes_to_crossbar, LANE_RESET);
end;

rule "lanes up"
  !lanes_env_up & lanes_to_crossbar.count = 0
==>
begin
  lanes_env_up := true;
  send_kind(lanes_to_crossbar, LANE_UP);
end;

-- END OF RUN

rule "next run"
  everything_done()
==>
begin
  initialise();
end;

liveness "run completes" everything_done();
