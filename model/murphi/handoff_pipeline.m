-- Frame store handoff pipeline, one rule per core cycle.

const
  TRAINS: 2;
  FRAMES: 3;         -- frames per train
  SLOTS: 2;          -- slots per frame, one RAM word each
  LANE_RESETS: 2;
  LINK_RESETS: 1;

type
  half_t: 0..1;
  train_t: 0..TRAINS-1;
  train_count_t: 0..TRAINS;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  word_t: 0..SLOTS-1;
  word_count_t: 0..SLOTS;

  half_state_t: enum { FREE, WRITING, FULL, READING };
  align_state_t: enum { WAIT_TRAIN, BETWEEN, IN_FRAME, AFTER_END };

  -- slot seen by the aligner: no start or a start by the rule of its state, with or without the
  -- train start bit, or inside a frame a rise that restarts the frame (REOPEN) or ends it and
  -- starts the next one (CUT)
  slot_t: enum { NO_SLOT, GAP, START, REOPEN, CUT, TRAIN_GAP, TRAIN_START };

  -- crossbar control: HOLDING from the take register to the release, HOLD while the lanes are down
  control_t: enum { IDLE, HOLDING, HOLD };

  -- crossbar step in one cycle: a word read at the bank port, or the end of the copy (release
  -- register set for the next cycle)
  action_t: enum { X_NONE, X_READ, X_DONE };

  lanes_t: enum { LANES_KEEP, LANES_DOWN, LANES_UP };

  image_t: record
    train: train_t;
    frame: frame_t;
  end;

  info_t: record
    train: train_t;
    frame: frame_t;
    overrun: boolean;
  end;

var
  -- SLOT REGISTER
  slot_valid: boolean;
  slot_kind: slot_t;

  -- ALIGNER
  align_state: align_state_t;
  trains: train_count_t;           -- trains started
  frames: frame_count_t;           -- frames started in the train
  slot_count: word_t;
  frame_written: boolean;
  frame_half: half_t;
  frame_number: frame_t;
  closing_written: boolean;        -- frame waiting for its check slot
  closing_half: half_t;
  closing_number: frame_t;
  link_resets: 0..LINK_RESETS;

  -- WRITE PIPELINE
  strobe_valid: boolean;           -- bank copy of the write slot
  strobe_half: half_t;
  strobe_word: word_t;
  strobe_image: image_t;
  bank_valid: boolean;             -- bank write register, RAM written at the end of the cycle
  bank_half: half_t;
  bank_word: word_t;
  bank_image: image_t;

  -- FRAME END
  seen_valid: boolean;
  seen_half: half_t;
  seen_present: boolean;           -- some link present, none in a cut frame
  end_valid: boolean;
  end_half: half_t;
  end_present: boolean;

  -- HALF TABLE
  half_state: array [half_t] of half_state_t;
  half_info: array [half_t] of image_t;
  half_present: array [half_t] of boolean;
  write_pointer: half_t;
  read_pointer: half_t;
  reading_half: half_t;
  whole_valid: boolean;
  whole_image: image_t;            -- last image copied whole

  -- CROSSBAR
  control: control_t;
  take_pending: boolean;           -- image_take register
  release_pending: boolean;        -- image_release register
  release_abandon: boolean;        -- image_abandon register
  copy_image: info_t;              -- fields sampled for the take
  copy_half: half_t;               -- fb_rd_half
  copy_present: boolean;           -- the group ports read only present links
  words_read: word_count_t;        -- words read in row order
  read_valid: boolean;             -- read enable register of the bank
  read_half: half_t;
  read_word: word_t;
  lanes_up: boolean;               -- lanes_up_q
  lane_resets: 0..LANE_RESETS;

  -- GHOST STATE
  memory: array [half_t] of array [word_t] of image_t;
  dropped: array [train_t] of array [frame_t] of boolean;
  last_taken_valid: boolean;
  last_taken: image_t;
  last_sent_valid: boolean;
  last_sent: image_t;

-- CHECKS

function before(a: image_t; b: image_t): boolean;
begin
  return a.train < b.train | (a.train = b.train & a.frame < b.frame);
end;

-- Flag as the frame store computes it from the successor of the last whole image.
function flag_of(successor_valid: boolean; successor: image_t; image: image_t): boolean;
begin
  if successor_valid & successor.train = image.train then
    return image.frame != successor.frame + 1;
  end;
  return image.frame != 0;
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
  return align_state = WAIT_TRAIN & trains = TRAINS & !slot_valid
       & !strobe_valid & !bank_valid & !seen_valid & !end_valid
       & control = IDLE & !take_pending & !release_pending & !read_valid
       & lanes_up & half_state[0] = FREE & half_state[1] = FREE;
end;

procedure initialise();
begin
  slot_valid := false;
  undefine slot_kind;

  align_state := WAIT_TRAIN;
  trains := 0;
  frames := 0;
  slot_count := 0;
  frame_written := false;
  undefine frame_half;
  undefine frame_number;
  closing_written := false;
  undefine closing_half;
  undefine closing_number;
  link_resets := 0;

  strobe_valid := false;
  undefine strobe_half;
  undefine strobe_word;
  undefine strobe_image;
  bank_valid := false;
  undefine bank_half;
  undefine bank_word;
  undefine bank_image;

  seen_valid := false;
  undefine seen_half;
  undefine seen_present;
  end_valid := false;
  undefine end_half;
  undefine end_present;

  for half: half_t do
    half_state[half] := FREE;
    undefine half_info[half];
    undefine half_present[half];
  end;
  write_pointer := 0;
  read_pointer := 0;
  undefine reading_half;
  whole_valid := false;
  undefine whole_image;

  control := IDLE;
  take_pending := false;
  release_pending := false;
  undefine release_abandon;
  undefine copy_image;
  undefine copy_half;
  undefine copy_present;
  undefine words_read;
  read_valid := false;
  undefine read_half;
  undefine read_word;
  lanes_up := true;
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

-- ONE CORE CYCLE
-- Every register is read at its value from the start of the cycle. Where a value written in
-- the same cycle is used, the bypass is named. A frame completed in cycle T sets the end
-- register in T+1 and the end valid register in T+2, and the half is FULL from T+3. Its last
-- write slot reaches the bank copy in T+1 and the bank write register in T+2, and the RAM
-- takes it at the end of T+2.
--
-- X_READ stands for the read enable of the column group, which is registered from a port read
-- while lanes_up was high. A copy still HOLDING had lanes_up high in the cycle before, so a read
-- can meet the cut, and the RAM read then falls in the cycle of the abandon.

ruleset slot: slot_t; ready: boolean; action: action_t; lanes: lanes_t do
rule "cycle"
  (ready | link_resets < LINK_RESETS)
  & (slot = NO_SLOT | ready)
  & (action != X_READ | (control = HOLDING & !take_pending & words_read < SLOTS))
  & (action != X_DONE | (control = HOLDING & lanes_up & !take_pending & !read_valid
                         & words_read = SLOTS))
  & (lanes != LANES_DOWN | (lanes_up & lane_resets < LANE_RESETS))
  & (lanes != LANES_UP | !lanes_up)
==>
var
  old_state: array [half_t] of half_state_t;
  old_write_pointer: half_t;
  old_read_pointer: half_t;
  old_align: align_state_t;
  old_control: control_t;
  touched: array [half_t] of boolean;
  slot_active: boolean;
  train_start: boolean;
  reopen: boolean;
  cut: boolean;
  releasing: boolean;
  abandon: boolean;
  successor_valid: boolean;
  successor: image_t;
  taken: image_t;
  link_abandon: boolean;
  abandoned_half: half_t;
  start: boolean;
  claim: boolean;
  claim_half: half_t;
  in_frame: boolean;
  image: info_t;
begin
  old_state := half_state;
  old_write_pointer := write_pointer;
  old_read_pointer := read_pointer;
  old_align := align_state;
  old_control := control;
  touched[0] := false;
  touched[1] := false;

  -- RAM READ PORT
  if read_valid then
    assert old_state[read_half] = READING "half read while not READING";
    assert memory[read_half][read_word].train = copy_image.train
         & memory[read_half][read_word].frame = copy_image.frame
      "crossbar copied another frame";
    read_valid := false;
    undefine read_half;
    undefine read_word;
  end;

  -- RAM WRITE PORT
  -- A frame abandoned by a link reset still has writes in the pipeline, which land in a FREE
  -- half or in the half its successor has claimed. A half that turns FREE forgets its words, and
  -- rumur stops at a read of a word that was not written since.
  if bank_valid then
    assert old_state[bank_half] != FULL & old_state[bank_half] != READING
      "half written while FULL or READING";
    memory[bank_half][bank_word] := bank_image;
  end;
  bank_valid := strobe_valid;
  if strobe_valid then
    bank_half := strobe_half;
    bank_word := strobe_word;
    bank_image := strobe_image;
  else
    undefine bank_half;
    undefine bank_word;
    undefine bank_image;
  end;
  strobe_valid := false;
  undefine strobe_half;
  undefine strobe_word;
  undefine strobe_image;

  -- FRAME END
  if end_valid then
    assert old_state[end_half] = WRITING "frame end for a half that is not WRITING";
    half_state[end_half] := FULL;
    half_present[end_half] := end_present;
    touched[end_half] := true;
  end;
  end_valid := seen_valid;
  if seen_valid then
    end_half := seen_half;
    end_present := seen_present;
  else
    undefine end_half;
    undefine end_present;
  end;
  seen_valid := false;
  undefine seen_half;
  undefine seen_present;

  -- RELEASE
  -- The overrun flag of an image sampled in the cycle of a whole release already counts that
  -- release.
  releasing := release_pending;
  abandon := releasing & release_abandon;
  release_pending := false;
  undefine release_abandon;
  successor_valid := whole_valid;
  successor := whole_image;
  if releasing then
    assert old_state[reading_half] = READING "release of a half that is not READING";
    assert !touched[reading_half] "two table writes to one half";
    half_state[reading_half] := FREE;
    touched[reading_half] := true;
    if abandon then
      dropped[copy_image.train][copy_image.frame] := true;
    else
      whole_valid := true;
      whole_image := half_info[reading_half];
      successor_valid := true;
      successor := half_info[reading_half];
      last_sent.train := copy_image.train;
      last_sent.frame := copy_image.frame;
      last_sent_valid := true;
      forget_losses();
    end;
    undefine half_info[reading_half];
    undefine memory[reading_half];
    undefine half_present[reading_half];
    undefine reading_half;
    undefine copy_image;
    undefine copy_half;
    undefine copy_present;
    undefine words_read;
  end;

  -- TAKE
  -- The crossbar sampled the fields in the cycle before its take register is set. Nothing may
  -- change them in between.
  if take_pending then
    assert old_state[old_read_pointer] = FULL "take of a half that is not FULL";
    assert copy_half = old_read_pointer
         & half_info[old_read_pointer].train = copy_image.train
         & half_info[old_read_pointer].frame = copy_image.frame
         & half_present[old_read_pointer] = copy_present
      "image fields changed between sample and take";
    taken := half_info[old_read_pointer];
    assert flag_of(successor_valid, successor, taken) = copy_image.overrun
      "overrun flag changed between sample and take";
    assert !touched[old_read_pointer] "two table writes to one half";
    half_state[old_read_pointer] := READING;
    touched[old_read_pointer] := true;
    reading_half := old_read_pointer;
    read_pointer := 1 - old_read_pointer;
    take_pending := false;
  end;

  -- CROSSBAR CONTROL
  -- A fall of lanes_up cuts the copy in any cycle that holds an image, the take cycle included.
  if old_control = HOLDING & !lanes_up then
    release_pending := true;
    release_abandon := true;
    control := HOLD;
  elsif action = X_DONE then
    release_pending := true;
    release_abandon := false;
    control := IDLE;
  elsif old_control = IDLE & !lanes_up then
    control := HOLD;
  elsif old_control = HOLD & lanes_up then
    control := IDLE;
  end;

  -- The crossbar takes in the first cycle that finds it IDLE with an image.
  if old_control = IDLE & lanes_up & old_state[old_read_pointer] = FULL then
    image.train := half_info[old_read_pointer].train;
    image.frame := half_info[old_read_pointer].frame;
    image.overrun := flag_of(successor_valid, successor, half_info[old_read_pointer]);
    check_take(image);
    copy_image := image;
    copy_half := old_read_pointer;
    copy_present := half_present[old_read_pointer];
    words_read := 0;
    take_pending := true;
    control := HOLDING;
  end;

  -- The group ports of a cut frame read nothing, because every link is absent from it.
  if action = X_READ then
    if copy_present then
      read_valid := true;
      read_half := copy_half;
      read_word := words_read;
    end;
    words_read := words_read + 1;
  end;

  if lanes = LANES_DOWN then
    lanes_up := false;
    lane_resets := lane_resets + 1;
  elsif lanes = LANES_UP then
    lanes_up := true;
  end;

  -- ALIGNER
  -- A link reset drops the slot of its cycle and abandons a frame that is written or waits for
  -- its check slot. A train start in the middle of a frame abandons it like a link reset and
  -- may start the next frame in the same slot. A train start in the check slot completes the
  -- frame before it. A frame without a half is dropped where it is abandoned or ends.
  slot_active := slot_valid & ready;
  train_start := slot_active & (slot_kind = TRAIN_GAP | slot_kind = TRAIN_START);
  link_abandon := ((!ready | train_start) & old_align = IN_FRAME & frame_written)
                | (!ready & old_align = AFTER_END & closing_written);
  if (!ready | train_start) & old_align = IN_FRAME & !frame_written then
    dropped[trains - 1][frame_number] := true;
  end;
  if !ready & old_align = AFTER_END & !closing_written then
    dropped[trains - 1][closing_number] := true;
  end;
  undefine abandoned_half;
  if link_abandon then
    if old_align = AFTER_END then
      abandoned_half := closing_half;
      dropped[trains - 1][closing_number] := true;
    else
      abandoned_half := frame_half;
      dropped[trains - 1][frame_number] := true;
    end;
    assert !touched[abandoned_half] "two table writes to one half";
    half_state[abandoned_half] := FREE;
    touched[abandoned_half] := true;
    undefine half_info[abandoned_half];
    undefine memory[abandoned_half];
    write_pointer := abandoned_half;
  end;

  -- check slot
  if slot_active & old_align = AFTER_END then
    if closing_written then
      seen_valid := true;
      seen_half := closing_half;
      seen_present := true;
    else
      dropped[trains - 1][closing_number] := true;
    end;
    align_state := BETWEEN;
  end;
  if old_align = AFTER_END & (slot_active | !ready) then
    closing_written := false;
    undefine closing_half;
    undefine closing_number;
  end;

  in_frame := old_align = IN_FRAME;
  if !ready then
    link_resets := link_resets + 1;
    align_state := WAIT_TRAIN;
    in_frame := false;
  elsif train_start then
    in_frame := false;
    if trains < TRAINS then
      trains := trains + 1;
      frames := 0;
      align_state := BETWEEN;
    else
      align_state := WAIT_TRAIN;
    end;
  end;
  if !in_frame then
    frame_written := false;
    undefine frame_half;
    undefine frame_number;
    slot_count := 0;
  end;

  -- rise inside a frame
  -- A cut completes the frame in its own slot with every link absent, as the last slot of a
  -- train does, and the next frame starts in the same slot.
  reopen := slot_active & in_frame & slot_kind = REOPEN;
  cut := slot_active & in_frame & slot_kind = CUT & frames < FRAMES;
  if cut then
    if frame_written then
      seen_valid := true;
      seen_half := frame_half;
      seen_present := false;
    else
      dropped[trains - 1][frame_number] := true;
    end;
    frame_written := false;
    undefine frame_half;
    undefine frame_number;
  end;

  -- drop decision
  -- A frame without a half checks the half under the write pointer again at each restart.
  start := (slot_active & align_state = BETWEEN & (slot_kind = START | slot_kind = TRAIN_START)
            & frames < FRAMES)
         | cut;
  claim := false;
  undefine claim_half;
  if start then
    frame_number := frames;
    frames := frames + 1;
  end;
  if start | (reopen & !frame_written) then
    -- A frame started by the train start that abandoned the last one goes straight into the
    -- abandoned half, which the registers show as FREE only a cycle later.
    if link_abandon then
      claim := true;
      claim_half := abandoned_half;
    elsif old_state[old_write_pointer] = FREE then
      claim := true;
      claim_half := old_write_pointer;
      assert !touched[claim_half] "two table writes to one half";
    end;
    if claim then
      half_state[claim_half] := WRITING;
      touched[claim_half] := true;
      half_info[claim_half].train := trains - 1;
      half_info[claim_half].frame := frame_number;
      frame_written := true;
      frame_half := claim_half;
      write_pointer := 1 - claim_half;
    else
      frame_written := false;
    end;
  end;
  if start | reopen then
    in_frame := true;
    align_state := IN_FRAME;
    slot_count := 0;
  elsif slot_active & in_frame then
    slot_count := slot_count + 1;
  end;

  -- The last frame of a train is complete at its last slot, any other one at the check slot.
  if slot_active & in_frame then
    if frame_written then
      strobe_valid := true;
      strobe_half := frame_half;
      strobe_word := slot_count;
      strobe_image.train := trains - 1;
      strobe_image.frame := frame_number;
    end;
    if slot_count = SLOTS - 1 then
      if frames = FRAMES then
        if frame_written then
          seen_valid := true;
          seen_half := frame_half;
          seen_present := true;
        else
          dropped[trains - 1][frame_number] := true;
        end;
        align_state := WAIT_TRAIN;
      else
        closing_written := frame_written;
        if frame_written then
          closing_half := frame_half;
        end;
        closing_number := frame_number;
        align_state := AFTER_END;
      end;
      frame_written := false;
      undefine frame_half;
      undefine frame_number;
      slot_count := 0;
    end;
  end;

  -- NEXT SLOT
  -- A slot whose start or rise the aligner state ignores is stored as GAP, so equal states are
  -- not counted twice. A start counts between frames and in the check slot, a restart inside a
  -- frame, and a cut inside a frame that is not the last of its train.
  if slot = NO_SLOT then
    slot_valid := false;
    undefine slot_kind;
  else
    slot_valid := true;
    slot_kind := slot;
    if slot = START & align_state != BETWEEN & align_state != AFTER_END then
      slot_kind := GAP;
    elsif (slot = REOPEN | slot = CUT) & align_state != IN_FRAME then
      slot_kind := GAP;
    elsif slot = CUT & frames = FRAMES then
      slot_kind := GAP;
    end;
  end;
end;
end;

-- END OF RUN

rule "next run"
  everything_done()
==>
begin
  initialise();
end;

liveness "run completes" everything_done();
