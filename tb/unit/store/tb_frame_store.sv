// Unit testbench of the frame store with a bridge driver and a simple crossbar.
module tb_frame_store;
  import roc_pkg::*;

  parameter int M = 16;

  localparam int FRAME_SLOTS = M * M;
  localparam int RAM_WORDS   = M * M / 8;
  localparam int READ_DELAY  = 1;       // slots popped after a slot before it reaches the aligner
  localparam int START_DELAY = 2;       // cycles from that pop to the frame start decision
  localparam int FULL_DELAY  = 6;       // cycles after that pop for the check slot until FULL is safe

  // DUT PORTS
  logic                                              clk_core = 1'b0;
  logic                                              rst_core_n = 1'b0;
  logic [LINKS-1:0]                                  bridge_valid;
  bridge_entry_t [LINKS-1:0]                         bridge_entry;
  logic                                              bridge_pop;
  logic                                              bridge_ready = 1'b1;
  logic [15:0]                                       frames_per_train = 16'd64;
  logic [15:0]                                       frame_period = 16'd0;
  logic                                              image_valid;
  logic                                              image_half;
  logic [15:0]                                       image_train;
  logic [15:0]                                       image_frame;
  logic [15:0]                                       image_present;
  logic [15:0]                                       image_unconfirmed;
  logic                                              image_overrun;
  logic                                              image_take = 1'b0;
  logic                                              image_release = 1'b0;
  logic                                              image_abandon = 1'b0;
  logic                                              fb_rd_half = 1'b0;
  logic [LINKS-1:0][FB_PARTS-1:0]                    fb_rd_en = '0;
  logic [LINKS-1:0][FB_PARTS-1:0][FB_ADDR_BITS-1:0]  fb_rd_addr = '0;
  logic [LINKS-1:0][FB_PARTS-1:0][35:0]              fb_rd_data;
  logic                                              copy_valid;
  logic [19:0]                                       copy_cycles;
  core_events_t                                      core_events;
  logic [15:0]                                       status_train;
  logic [31:0]                                       status_frames;
  logic [31:0]                                       status_drops;
  logic [31:0]                                       status_abandons;
  logic [15:0]                                       status_present;
  logic [15:0]                                       status_unconfirmed;

  roc_frame_store #(.M(M), .FRAMES(64)) dut (.*);

  always #10ns clk_core = !clk_core;

  // SLOT STREAM
  typedef struct {
    bridge_entry_t [LINKS-1:0] entry;
    bit                        tag;     // triggers a timed crossbar action when popped
  } slot_t;

  typedef struct {
    int        train;
    int        frame;
    int        first;                   // stream index of the first slot, or of the restart
    int        present;
    int        unconfirmed;
    int        late;                    // links whose pixels are one slot later in the stream
    int        early;
    int        loose;                   // absent links whose pixels are not checked
    bit        lost;                    // dropped or abandoned, never sent whole
  } frame_t;

  slot_t  stream[$];
  frame_t frames[$];
  int     head;
  int     errors;
  int     images;
  int     planted;

  function automatic logic [8:0] pixel_value(int train, int frame, int link, int word);
    return 9'((train * 7919 + frame * 104729 + link * 1299709 + word * 40503) >> 3) | 9'd1;
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    slot.tag = 1'b0;
    for (int link = 0; link < LINKS; link++) slot.entry[link] = '0;
    return slot;
  endfunction

  task automatic add_gap(int count, bit train_start = 1'b0);
    for (int index = 0; index < count; index++) begin
      slot_t slot = idle_slot();
      if (train_start && index == 0)
        for (int link = 0; link < LINKS; link++) slot.entry[link].train_start = 1'b1;
      stream.push_back(slot);
    end
  endtask

  // Appends a whole frame of pixels and returns its index in the frame list.
  function automatic int add_frame(int train, int frame, bit train_start = 1'b0);
    frame_t record;
    record.train   = train;
    record.frame   = frame;
    record.first   = stream.size();
    record.present = 16'hFFFF;
    record.unconfirmed = 0;
    record.late    = 0;
    record.early   = 0;
    record.loose   = 0;
    record.lost    = 1'b0;
    for (int word = 0; word < FRAME_SLOTS; word++) begin
      slot_t slot = idle_slot();
      for (int link = 0; link < LINKS; link++) begin
        slot.entry[link].kind  = KIND_PIXEL;
        slot.entry[link].pixel = pixel_value(train, frame, link, word);
        slot.entry[link].train_start = train_start && word == 0;
      end
      stream.push_back(slot);
    end
    frames.push_back(record);
    return frames.size() - 1;
  endfunction

  task automatic set_kind(int index, int link, slot_kind_e kind, logic [8:0] pixel = '0);
    stream[index].entry[link].kind  = kind;
    stream[index].entry[link].pixel = kind == KIND_PIXEL ? pixel : 9'd0;
  endtask

  // Link lost from slot `from`, relocked by a search at `relock` and read `shift` slots late
  // (early when negative) from the next slot up to slot `to`. Train start bits stay in place.
  task automatic relock(int link, int from, int relock, int shift, int to = -1);
    if (to < 0) to = stream.size();
    if (shift > 0) begin
      for (int slot = to - 1; slot > relock; slot--) begin
        stream[slot].entry[link].kind  = stream[slot - shift].entry[link].kind;
        stream[slot].entry[link].pixel = stream[slot - shift].entry[link].pixel;
      end
    end else begin
      for (int slot = relock + 1; slot < to; slot++) begin
        bit available = slot - shift < stream.size();
        stream[slot].entry[link].kind  = available ? stream[slot - shift].entry[link].kind : KIND_IDLE;
        stream[slot].entry[link].pixel = available ? stream[slot - shift].entry[link].pixel : 9'd0;
      end
    end
    for (int slot = from; slot <= relock; slot++) set_kind(slot, link, KIND_LOST);
    stream[relock].entry[link].event_code = LINK_EVENT_REALIGNED;
  endtask

  // EXPECTED LAYOUT
  // Inverse of the stored layout: RAM word back to the ASIC word that was written there.
  function automatic logic [35:0] expected_word(int index, int link, int part, int address);
    logic [35:0] word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      int local_row    = part * (M / 2) + address / (M / 4);
      int local_column = (address % (M / 4)) * 4 + lane;
      int row          = link < 8 ? local_row : M - 1 - local_row;
      int column       = link < 8 ? local_column : M - 1 - local_column;
      int slot         = frames[index].first + column * M + row
                       + (frames[index].late >> link & 1) - (frames[index].early >> link & 1);
      word[9*lane +: 9] = stream[slot].entry[link].pixel;
    end
    return word;
  endfunction

  // BRIDGE DRIVER
  int stall_percent = 25;
  bit pop_tagged;

  always @(negedge clk_core) begin
    automatic bit stall = $urandom_range(99) < stall_percent;
    for (int link = 0; link < LINKS; link++) begin
      bridge_valid[link] = head < stream.size() && !stall && $urandom_range(99) != 0;
      bridge_entry[link] = head < stream.size() ? stream[head].entry[link] : '0;
    end
    pop_tagged = head < stream.size() && stream[head].tag && &bridge_valid && bridge_ready;
  end

  always @(posedge clk_core)
    if (bridge_pop) head <= head + 1;

  // CROSSBAR
  int  take_delay    = 4;
  int  release_delay = 2;
  bit  hold          = 1'b0;          // lanes held, nothing taken
  bit  abandon_now   = 1'b0;          // cut the copy in progress
  int  release_at_tag = -2;           // release relative to the tagged pop, -2 for off
  bit  tag_abandons  = 1'b0;
  bit  take_with_release = 1'b0;     // take the next image in the cycle of a release
  bit  tag_restart   = 1'b0;          // the tagged slot restarts a frame instead of starting one
  int  expected_next;                 // index of the next frame expected at take
  int  last_sent     = -1;            // index of the last frame sent whole

  // An image is flagged unless it follows the last image of its train that was sent whole.
  function automatic bit overrun_expected(int index);
    if (last_sent >= 0 && frames[last_sent].train == frames[index].train)
      return frames[index].frame != frames[last_sent].frame + 1;
    return frames[index].frame != 0;
  endfunction

  task automatic check_take();
    while (expected_next < frames.size() && frames[expected_next].lost) expected_next++;
    if (expected_next >= frames.size()) begin
      $display("ERROR: image train %0d frame %0d taken, none expected", image_train, image_frame);
      errors++;
      return;
    end
    if (image_train != 16'(frames[expected_next].train) || image_frame != 16'(frames[expected_next].frame)
        || image_present != 16'(frames[expected_next].present)
        || image_unconfirmed != 16'(frames[expected_next].unconfirmed)
        || image_overrun != overrun_expected(expected_next)) begin
      $display("ERROR: image train %0d frame %0d present %h unconfirmed %h overrun %0d, expected %0d %0d %h %h %0d",
               image_train, image_frame, image_present, image_unconfirmed, image_overrun,
               frames[expected_next].train, frames[expected_next].frame,
               16'(frames[expected_next].present), 16'(frames[expected_next].unconfirmed),
               overrun_expected(expected_next));
      errors++;
    end
  endtask

  typedef struct { bit valid; int index; int address; } read_t;
  read_t pending[4];
  int    cycle;

  task automatic crossbar_cycle_end();
    @(negedge clk_core);
    #1ns;
    cycle++;
    image_take    = 1'b0;
    image_release = 1'b0;
    image_abandon = 1'b0;
    fb_rd_en      = '0;
    if (pending[(cycle + 1) % 4].valid) begin
      read_t read = pending[(cycle + 1) % 4];
      for (int link = 0; link < LINKS; link++)
        for (int part = 0; part < FB_PARTS; part++) begin
          logic [35:0] expected = expected_word(read.index, link, part, read.address);
          if (frames[read.index].loose >> link & 1) continue;
          if (planted != 0 && read.address == 1 && link == 9 && part == 1) expected ^= 36'h1;
          if (fb_rd_data[link][part] !== expected) begin
            if (errors < 10)
              $display("ERROR: frame %0d link %0d part %0d word %0d read %h, expected %h",
                       frames[read.index].frame, link, part, read.address,
                       fb_rd_data[link][part], expected);
            errors++;
          end
        end
    end
    pending[(cycle + 1) % 4].valid = 1'b0;
  endtask

  task automatic release_image(bit abandon);
    image_release = 1'b1;
    image_abandon = abandon;
    if (abandon) frames[expected_next].lost = 1'b1;
    else         last_sent = expected_next;
    expected_next++;
  endtask

  initial begin : crossbar
    bit cut;
    bit take_now = 1'b0;
    forever begin
      if (!take_now) begin
        crossbar_cycle_end();
        if (!rst_core_n || !image_valid || hold) continue;

        for (int wait_cycle = 0; wait_cycle < take_delay; wait_cycle++) crossbar_cycle_end();
        if (!image_valid || hold) continue;
      end
      take_now = 1'b0;
      check_take();
      image_take = 1'b1;
      fb_rd_half = image_half;
      images++;

      cut = 1'b0;
      for (int address = 0; address < RAM_WORDS && !cut; address++) begin
        crossbar_cycle_end();
        if (abandon_now) begin
          cut = 1'b1;
          abandon_now = 1'b0;
          release_image(1'b1);
        end else begin
          fb_rd_en   = '1;
          fb_rd_addr = {LINKS * FB_PARTS{FB_ADDR_BITS'(address)}};
          pending[cycle % 4] = '{1'b1, expected_next, address};
        end
      end
      if (!cut) begin
        for (int wait_cycle = 0; wait_cycle < FB_READ_LATENCY + 1; wait_cycle++) crossbar_cycle_end();
        if (release_at_tag != -2) begin
          // The pop of the tagged slot is seen at the falling edge of its own cycle.
          while (!pop_tagged && rst_core_n) crossbar_cycle_end();
          repeat (START_DELAY + release_at_tag) crossbar_cycle_end();
          if ((tag_restart ? dut.reopen : dut.start) != (release_at_tag == 0)) begin
            $display("ERROR: release %0d cycles from the frame %s decision", release_at_tag,
                     tag_restart ? "restart" : "start");
            errors++;
          end
          release_image(tag_abandons);
          release_at_tag = -2;
        end else begin
          for (int wait_cycle = 0; wait_cycle < release_delay && !abandon_now; wait_cycle++)
            crossbar_cycle_end();
          while (hold && !abandon_now) crossbar_cycle_end();
          crossbar_cycle_end();
          release_image(abandon_now);
          abandon_now = 1'b0;
        end
      end

      // The overrun flag follows the release combinationally, so it is sampled a little later.
      #1ns;
      take_now = take_with_release && image_valid && !hold;
    end
  end

  // FRAME START EVENTS
  int start_events;

  always @(posedge clk_core)
    if (!rst_core_n)                    start_events <= 0;
    else if (core_events.frame_start)   start_events <= start_events + 1;

  // Stream index of every frame start and restart. The aligner takes a slot two cycles after the
  // pop of the slot that follows it, and the event comes one cycle later.
  int start_slots[$];
  int popped[3];


  // The number register of the frame at each start and restart, and the slot and number of each
  // drop, which the trace reports with the number of the dropped frame.
  int start_frames[$];
  int drop_slots[$];
  int drop_numbers[$];

  always @(posedge clk_core) begin
    if (rst_core_n && core_events.frame_start) begin
      start_slots.push_back(popped[2] - 1);
      start_frames.push_back(int'(dut.frame_number));
    end
    if (rst_core_n && core_events.frame_drop) begin
      drop_slots.push_back(popped[2] - 1);
      drop_numbers.push_back(int'(core_events.frame_number));
    end
    popped[2] = popped[1];
    popped[1] = popped[0];
    popped[0] = bridge_pop ? head : -1;
  end

  function automatic string slot_list(int slots[$]);
    string text = "";
    foreach (slots[index]) text = {text, $sformatf(" %0d", slots[index])};
    return text;
  endfunction

  task automatic check_starts(string name, int expected[$]);
    bit same = start_slots.size() == expected.size();
    foreach (expected[index]) if (same && start_slots[index] != expected[index]) same = 1'b0;
    if (!same) begin
      $display("ERROR: %s: starts at%s, expected%s", name, slot_list(start_slots), slot_list(expected));
      errors++;
    end
  endtask

  // The trace event carries a number for drops only, so the number of each start or restart is
  // the store's number register when the event comes.
  task automatic check_numbers(string name, int expected[$]);
    check_frames(name, expected);
  endtask

  // RUN CONTROL
  task automatic reset_all();
    rst_core_n = 1'b0;
    stream.delete();
    frames.delete();
    head = 0;
    start_slots.delete();
    start_frames.delete();
    drop_slots.delete();
    drop_numbers.delete();
    expected_next = 0;
    last_sent = -1;
    hold = 1'b0;
    abandon_now = 1'b0;
    release_at_tag = -2;
    tag_abandons = 1'b0;
    tag_restart = 1'b0;
    take_with_release = 1'b0;
    bridge_ready = 1'b1;
    repeat (4) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
  endtask

  task automatic drain(string name, int drops, int abandons = 0);
    int timeout = 0;
    while ((head < stream.size() || expected_next < frames.size() || image_valid
            || dut.half_state != '0) && timeout < 400000) begin
      @(posedge clk_core);
      timeout++;
      while (expected_next < frames.size() && frames[expected_next].lost
             && !(dut.half_state != '0 || image_valid)) expected_next++;
    end
    if (timeout >= 400000) begin
      $display("ERROR: %s did not drain (head %0d of %0d, image %0d of %0d)", name, head,
               stream.size(), expected_next, frames.size());
      errors++;
    end
    if (status_drops != 32'(drops) || status_abandons != 32'(abandons)) begin
      $display("ERROR: %s drops %0d abandons %0d, expected %0d %0d", name, status_drops,
               status_abandons, drops, abandons);
      errors++;
    end
    $display("%-24s done, %0d images, drops %0d, errors so far %0d", name, images, status_drops,
             errors);
  endtask

  // Waits until the given frame of the list is complete, which takes the slot after its end.
  task automatic wait_frame_full(int index);
    while (head < frames[index].first + FRAME_SLOTS + 1 + READ_DELAY) @(posedge clk_core);
    repeat (FULL_DELAY) @(posedge clk_core);
  endtask

  // TESTS
  task automatic test_basic(int count);
    int index;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < count; frame++) begin
      index = add_frame(0, frame);
      add_gap(frame % 3);
    end
    add_gap(4);
    drain("basic", 0);
  endtask

  task automatic test_stuck_high();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    frames[index].present = 16'hFFF7;
    add_gap(6);
    // link 3 stuck high through the gap cannot start a frame on its own
    for (int slot = stream.size() - 6; slot < stream.size(); slot++) set_kind(slot, 3, KIND_PIXEL, 9'h1FF);
    index = add_frame(0, 1);
    frames[index].present = 16'hFFF7;
    add_gap(4);
    index = add_frame(0, 2);
    add_gap(4);
    drain("stuck high in gap", 0);
  endtask

  task automatic test_all_low();
    int index;
    reset_all();
    frames_per_train = 16'd12;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 12; frame++) begin
      index = add_frame(0, frame);
      if (frame == 10) begin
        for (int slot = frames[index].first + 100; slot < frames[index].first + 120; slot++)
          for (int link = 0; link < LINKS; link++) set_kind(slot, link, KIND_IDLE);
        frames[index].present = 0;
      end
      // every link lost its signal in frame 10 and nothing confirms it without a gap
      if (frame == 11) frames[index].unconfirmed = 16'hFFFF;
    end
    add_gap(4);
    drain("all low in frame 10", 0);
    frames_per_train = 16'd64;
  endtask

  task automatic test_late_and_lost();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(5);
    // link 5 one slot late, link 12 lost inside the frame, link 1 early
    index = add_frame(0, 1);
    set_kind(frames[index].first, 5, KIND_IDLE);
    set_kind(frames[index].first - 1, 1, KIND_PIXEL, 9'h055);
    for (int slot = frames[index].first + 30; slot < frames[index].first + 40; slot++)
      set_kind(slot, 12, KIND_LOST);
    frames[index].present = 16'hEFDD;
    add_gap(5);
    index = add_frame(0, 2);
    add_gap(4);
    drain("late, early and lost", 0);
  endtask

  task automatic test_drops();
    int index;
    reset_all();
    hold = 1'b1;
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      index = add_frame(0, frame);
      add_gap(frame == 3 ? 100 : 3);
    end
    frames[2].lost = 1'b1;
    frames[3].lost = 1'b1;
    add_gap(4);
    wait_frame_full(3);
    hold = 1'b0;
    drain("drops", 2);
  endtask

  task automatic test_release_race(int offset);
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(3);
    index = add_frame(0, 1);
    add_gap(3);
    index = add_frame(0, 2);
    stream[frames[index].first + READ_DELAY].tag = 1'b1;
    if (offset == 0) frames[index].lost = 1'b1;
    add_gap(3);
    index = add_frame(0, 3);
    add_gap(4);
    release_at_tag = offset;
    drain(offset == 0 ? "release with frame start" : "release one cycle ahead", offset == 0 ? 1 : 0);
  endtask

  // Link reset while the frame start slot is read ahead of the aligner.
  task automatic test_link_reset_at_start();
    int index;
    int first;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(3);
    index = add_frame(0, 1);
    first = frames[index].first;
    frames.delete(index);
    do begin
      @(negedge clk_core);
      #1ns;
    end while (!(bridge_pop && head == first + READ_DELAY));
    @(negedge clk_core);
    bridge_ready = 1'b0;
    stream = stream[0:head - 1];
    repeat (3) @(negedge clk_core);
    bridge_ready = 1'b1;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 3; frame++) begin
      index = add_frame(1, frame);
      add_gap(2);
    end
    drain("link reset at frame start", 0);
  endtask

  // Link reset in the middle of a frame while the other half holds a full image.
  task automatic test_link_reset_mid_frame();
    int index;
    reset_all();
    hold = 1'b1;
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(3);
    index = add_frame(0, 1);
    frames[index].lost = 1'b1;
    while (head < frames[index].first + FRAME_SLOTS / 2) @(posedge clk_core);
    @(negedge clk_core);
    bridge_ready = 1'b0;
    stream = stream[0:head - 1];
    repeat (3) @(negedge clk_core);
    bridge_ready = 1'b1;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 3; frame++) begin
      index = add_frame(1, frame);
      add_gap(2);
    end
    hold = 1'b0;
    drain("link reset mid frame", 1);
  endtask

  // Lane abandon while the next image is already FULL.
  task automatic test_abandon_next_full();
    int index;
    reset_all();
    release_delay = 400;
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(3);
    index = add_frame(0, 1);
    add_gap(60);
    index = add_frame(0, 2);
    add_gap(4);
    wait_frame_full(1);
    abandon_now = 1'b1;
    drain("abandon with next full", 1, 1);
    release_delay = 2;
  endtask

  // Lane abandon in the cycle that claims the other half.
  task automatic test_abandon_at_claim();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(80);
    index = add_frame(0, 1);
    stream[frames[index].first + READ_DELAY].tag = 1'b1;
    add_gap(3);
    index = add_frame(0, 2);
    add_gap(4);
    release_at_tag = 0;
    tag_abandons = 1'b1;
    drain("abandon at claim", 1, 1);
  endtask

  // Train start in the middle of a frame that also starts the next frame.
  task automatic test_train_start_mid_frame();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(3);
    index = add_frame(0, 1);
    frames[index].lost = 1'b1;
    stream = stream[0:frames[index].first + FRAME_SLOTS / 2];
    index = add_frame(1, 0, 1'b1);
    add_gap(3);
    index = add_frame(1, 1);
    add_gap(4);
    drain("train start mid frame", 1);
  endtask

  // Core reset in mid-traffic, with a slot waiting in the first cycle after it ends.
  task automatic test_core_reset();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(3);
    index = add_frame(0, 1);
    while (head < frames[index].first + 120) @(posedge clk_core);
    #1 rst_core_n = 1'b0;
    stream.delete();
    frames.delete();
    head = 0;
    expected_next = 0;
    last_sent = -1;
    add_gap(2, 1'b1);
    index = add_frame(0, 0);
    add_gap(3);
    index = add_frame(0, 1);
    add_gap(4);
    repeat (3) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    drain("core reset", 0);
  endtask

  // Every link LOST for one slot exactly at the start of frame 3, without gaps.
  task automatic test_lost_at_boundary();
    int index;
    reset_all();
    frames_per_train = 16'd6;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      index = add_frame(0, frame);
      if (frame == 3) begin
        for (int link = 0; link < LINKS; link++) set_kind(frames[index].first, link, KIND_LOST);
        frames[index].present = 0;
      end
      if (frame > 3) frames[index].unconfirmed = 16'hFFFF;
    end
    // the last frame of a train skips the check after its end
    add_gap(4);
    set_kind(frames[index].first + FRAME_SLOTS, 0, KIND_PIXEL, 9'h101);
    drain("lost at frame boundary", 0);
    frames_per_train = 16'd64;
  endtask

  // Links 8 to 15 stuck low from the middle of frame 1 on.
  task automatic test_half_stuck_low();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 5; frame++) begin
      index = add_frame(0, frame);
      if (frame >= 1) frames[index].present = 16'h00FF;
      add_gap(4);
    end
    for (int slot = frames[1].first + FRAME_SLOTS / 2; slot < stream.size(); slot++)
      for (int link = 8; link < LINKS; link++) set_kind(slot, link, KIND_IDLE);
    drain("half stuck low", 0);
  endtask

  // Links 8 to 15 go silent inside the gap after frame 1.
  task automatic test_half_silent_in_gap();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 4; frame++) begin
      index = add_frame(0, frame);
      if (frame >= 2) frames[index].present = 16'h00FF;
      add_gap(6);
    end
    for (int slot = frames[1].first + FRAME_SLOTS + 3; slot < stream.size(); slot++)
      for (int link = 8; link < LINKS; link++) set_kind(slot, link, KIND_IDLE);
    drain("half silent in gap", 0);
  endtask

  // Link 6 sticks high in the middle of frame 1 and stays high.
  task automatic test_stuck_high_mid_frame();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 4; frame++) begin
      index = add_frame(0, frame);
      if (frame >= 1) frames[index].present = 16'hFFBF;
      add_gap(5);
    end
    for (int slot = frames[1].first + FRAME_SLOTS / 2; slot < stream.size(); slot++)
      set_kind(slot, 6, KIND_PIXEL, 9'h1FF);
    drain("stuck high mid frame", 0);
  endtask

  // Single PIXEL words between frames start no frame.
  task automatic test_single_word();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    frames[index].present = 16'hFFFB;
    add_gap(8);
    set_kind(frames[index].first + FRAME_SLOTS, 2, KIND_PIXEL, 9'h155);
    index = add_frame(0, 1);
    add_gap(8);
    set_kind(frames[index].first + FRAME_SLOTS + 3, 9, KIND_PIXEL, 9'h0AA);
    index = add_frame(0, 2);
    add_gap(4);
    drain("single word in gap", 0);
  endtask

  // Overrun flags after a drop, after abandons and across a train end.
  task automatic test_overrun_rule();
    int index;
    reset_all();
    frames_per_train = 16'd10;
    hold = 1'b1;
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 10; frame++) begin
      index = add_frame(0, frame);
      add_gap(frame == 3 ? 100 : frame >= 6 ? 40 : 8);
    end
    frames[2].lost = 1'b1;
    frames[3].lost = 1'b1;

    // train 1 starts after a lost last frame and flags nothing
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 3; frame++) begin
      index = add_frame(1, frame);
      add_gap(8);
    end

    // frames 0 and 1 fill both halves, so 2 and 3 are dropped
    wait_frame_full(3);
    hold = 1'b0;

    // frame 6 is cut while frame 7 is FULL, and frame 7 is taken in the same cycle
    while (expected_next < 6) @(posedge clk_core);
    take_with_release = 1'b1;
    release_delay = 4000;
    wait_frame_full(7);
    abandon_now = 1'b1;
    while (expected_next < 7) @(posedge clk_core);

    // frame 8 is taken in the cycle that releases frame 7 whole
    wait_frame_full(8);
    release_delay = 2;
    while (expected_next < 8) @(posedge clk_core);
    take_with_release = 1'b0;

    // frame 9, the last of the train, is cut
    while (expected_next < 9 || !image_take) @(posedge clk_core);
    abandon_now = 1'b1;
    drain("overrun rule", 4, 2);
    frames_per_train = 16'd64;
  endtask

  // One link relocked one word late or early in frame 1, with gaps. It is corrected at the start
  // of frame 2, and the train start of train 1 reads it at its nominal slot again.
  task automatic test_relock_one_word(int link, int shift);
    int index;
    int train_end;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 5; frame++) begin
      index = add_frame(0, frame);
      add_gap(6);
    end
    train_end = stream.size();
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 2; frame++) begin
      index = add_frame(1, frame);
      add_gap(6);
    end
    relock(link, frames[1].first + 60, frames[1].first + 200, shift, train_end);
    frames[1].present = 16'hFFFF & ~(1 << link);
    for (index = 2; index < 5; index++) begin
      if (shift > 0) frames[index].late  = 1 << link;
      else           frames[index].early = 1 << link;
    end
    drain(shift > 0 ? "relock one word late" : "relock one word early", 0);
  endtask

  // A link relocked two words late stays absent and unconfirmed. In train 1 it is one word late
  // without a relock. The train start confirms it, frame 0 finds no rise and unconfirms it again,
  // and frame 1 corrects it.
  task automatic test_relock_two_words();
    int index;
    int train_end;
    int second;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 4; frame++) begin
      index = add_frame(0, frame);
      add_gap(6);
    end
    train_end = stream.size();
    add_gap(4, 1'b1);
    second = stream.size();
    for (int frame = 0; frame < 2; frame++) begin
      index = add_frame(1, frame);
      if (frame == 0) frames[index].present = 16'hFFF7;
      else            frames[index].late    = 16'h0008;
      add_gap(6);
    end
    relock(3, frames[1].first + 60, frames[1].first + 200, 2, train_end);
    for (index = 1; index < 4; index++) frames[index].present = 16'hFFF7;
    for (int slot = stream.size() - 1; slot >= second; slot--) begin
      stream[slot].entry[3].kind  = stream[slot - 1].entry[3].kind;
      stream[slot].entry[3].pixel = stream[slot - 1].entry[3].pixel;
    end
    drain("relock two words late", 0);
  endtask

  // All 16 links relocked one word late or early in frame 1, with gaps. With no confirmed link
  // left, frame 2 starts on the moved links, which are then all present at their nominal slot.
  // One word early the links fill the gap of one slot, so frame 2 follows frame 1 without a gap
  // and sends them flagged. Frame 3 confirms them at its rise.
  task automatic test_common_move(int shift);
    int index;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 5; frame++) begin
      index = add_frame(0, frame);
      add_gap(shift > 0 ? 6 : 1);
    end
    for (int link = 0; link < LINKS; link++)
      relock(link, frames[1].first + 60, frames[1].first + 190 + 3 * link, shift);
    frames[1].present = 0;
    for (index = 2; index < 5; index++) begin
      if (shift > 0) frames[index].late  = 16'hFFFF;
      else           frames[index].early = 16'hFFFF;
    end
    if (shift < 0) frames[2].unconfirmed = 16'hFFFF;
    drain(shift > 0 ? "common move, late" : "common move, early", 0);
    // a frame started too early would be provisional and restart at the rise, seen only here
    if (start_events != int'(status_frames)) begin
      $display("ERROR: %0d start events for %0d frames", start_events, status_frames);
      errors++;
    end
  endtask

  // Without gaps an unconfirmed link that is PIXEL in every slot is present, read at its
  // nominal slot and flagged. With all 16 links moved the frames still follow each other.
  task automatic test_relock_no_gap(bit all_links);
    int index;
    int moved;
    reset_all();
    frames_per_train = 16'd6;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 6; frame++) index = add_frame(0, frame);
    add_gap(4);
    moved = all_links ? 16'hFFFF : 16'h0080;
    for (int link = 0; link < LINKS; link++)
      if (moved >> link & 1) relock(link, frames[1].first + 60, frames[1].first + 200 + link, 1);
    frames[1].present = 16'hFFFF & ~moved;
    for (index = 2; index < 6; index++) frames[index].unconfirmed = moved;
    drain(all_links ? "no gap, all links moved" : "no gap, one link moved", 0);
    frames_per_train = 16'd64;
  endtask

  // A link keeps lock and moves by one word in slot `at` of the stream, up to slot `to`: one word
  // late inserts an IDLE slot, one word early drops the word in that slot.
  task automatic slip(int link, int at, int shift, int to = -1);
    if (to < 0) to = stream.size();
    if (shift > 0) begin
      for (int slot = to - 1; slot > at; slot--) begin
        stream[slot].entry[link].kind  = stream[slot - 1].entry[link].kind;
        stream[slot].entry[link].pixel = stream[slot - 1].entry[link].pixel;
      end
      set_kind(at, link, KIND_IDLE);
    end else begin
      for (int slot = at; slot < to; slot++) begin
        bit available = slot + 1 < stream.size();
        stream[slot].entry[link].kind  = available ? stream[slot + 1].entry[link].kind : KIND_IDLE;
        stream[slot].entry[link].pixel = available ? stream[slot + 1].entry[link].pixel : 9'd0;
      end
    end
  endtask

  // Loss of signal with gaps. A word late shows one IDLE slot in frame 1, a word early shows IDLE
  // in its last slot. Either way the link is unconfirmed and frame 2 corrects it.
  task automatic test_slip_gaps(int link, int shift);
    int index;
    int train_end;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 5; frame++) begin
      index = add_frame(0, frame);
      add_gap(6);
    end
    train_end = stream.size();
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 2; frame++) begin
      index = add_frame(1, frame);
      add_gap(6);
    end
    slip(link, frames[1].first + 100, shift, train_end);
    frames[1].present = 16'hFFFF & ~(1 << link);
    for (index = 2; index < 5; index++) begin
      if (shift > 0) frames[index].late  = 1 << link;
      else           frames[index].early = 1 << link;
    end
    drain(shift > 0 ? "word late, lock kept" : "word early, lock kept", 0);
  endtask

  // Loss of signal without gaps: the link that showed one IDLE slot is sent with its bit set.
  task automatic test_slip_no_gap();
    int index;
    reset_all();
    frames_per_train = 16'd6;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 6; frame++) index = add_frame(0, frame);
    add_gap(4);
    slip(7, frames[1].first + 100, 1);
    frames[1].present = 16'hFF7F;
    for (index = 2; index < 6; index++) frames[index].unconfirmed = 16'h0080;
    drain("word late, no gap", 0);
    frames_per_train = 16'd64;
  endtask

  // Link 4 moves a word late in the gap before frame 1, which it misses. Frame 2 corrects it. It
  // moves back in the gap before frame 3, which it misses too, and frame 4 reads it nominal again.
  task automatic test_rise_missed();
    int index;
    int train_end;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      index = add_frame(0, frame);
      add_gap(6);
    end
    train_end = stream.size();
    add_gap(4);
    slip(4, frames[1].first - 3, 1, train_end);
    slip(4, frames[3].first - 3, -1, train_end);
    frames[1].present = 16'hFFEF;
    frames[2].late    = 16'h0010;
    frames[3].present = 16'hFFEF;
    frames[3].loose   = 16'h0010;  // its start slot is read late
    drain("rise missed at a start", 0);
  endtask

  // All links lost from `from` slots into frame 2 and relocked a word off 10 slots into frame 3,
  // with 40-slot gaps. Frame 3 starts provisional right after frame 2 and ends before any rise.
  // Frame 4 starts provisional after it, and the rise of the ASIC frame 4 restarts it there with
  // its number. Relocked in the gap before frame 3 instead, the links restart frame 3 itself.
  task automatic test_provisional(int from, int shift, bit in_gap = 1'b0);
    int index;
    int first_moved;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      index = add_frame(0, frame);
      add_gap(40);
    end
    for (int link = 0; link < LINKS; link++)
      relock(link, frames[2].first + from, frames[3].first + (in_gap ? -20 : 10), shift);
    frames[2].present = 0;
    first_moved = 3;
    if (!in_gap) begin
      frames[3].present = 0;
      frames[3].loose   = 16'hFFFF;  // starts 40 slots ahead of the ASIC frame
      first_moved       = 4;
    end
    for (index = first_moved; index < 6; index++) begin
      if (shift > 0) frames[index].late  = 16'hFFFF;
      else           frames[index].early = 16'hFFFF;
    end
    drain($sformatf("provisional, lost at %0d%s", from, in_gap ? ", back in gap" : ""), 0);
    if (status_frames != 32'd6 || start_events != 7) begin
      $display("ERROR: %0d frames and %0d start events, expected 6 and 7", status_frames, start_events);
      errors++;
    end
  endtask

  // Every link lost from the end of frame 0 to 35 slots into frame 1, without gaps, and back at a
  // rise 36 slots into it. Frame 1 starts provisional on the grid and the rise is off the grid, so
  // frame 1 runs on with every link absent. The later frames start on the grid with every link
  // present and flagged.
  task automatic test_grid_no_gap();
    int index;
    reset_all();
    frames_per_train = 16'd5;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 5; frame++) begin
      index = add_frame(0, frame);
      if (frame >= 2) frames[index].unconfirmed = 16'hFFFF;
    end
    add_gap(4);
    for (int link = 0; link < LINKS; link++) begin
      for (int slot = frames[1].first - 10; slot < frames[1].first + 35; slot++)
        set_kind(slot, link, KIND_LOST);
      set_kind(frames[1].first + 35, link, KIND_IDLE);
    end
    frames[0].present = 0;
    frames[1].present = 0;
    drain("no gap, back off the grid", 0);
    if (status_frames != 32'd5 || start_events != 5) begin
      $display("ERROR: %0d frames and %0d start events, expected 5 and 5", status_frames, start_events);
      errors++;
    end
    frames_per_train = 16'd64;
  endtask

  // Without gaps, every link lost from the last slot of frame 1 and relocked one word early in the
  // last slot of frame 2. Frame 1 ends with no link PIXEL, so frame 2 starts provisional right
  // after it. The relock is a rise one slot ahead of the grid and half a period or more after the
  // start, so frame 2 ends there with every link absent and frame 3 starts at the rise.
  task automatic test_gapless_last_slot();
    int index;
    int rise;
    reset_all();
    frames_per_train = 16'd5;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 5; frame++) index = add_frame(0, frame);
    add_gap(4);
    rise = frames[2].first + FRAME_SLOTS - 1;
    for (int link = 0; link < LINKS; link++) begin
      for (int slot = rise; slot + 1 < stream.size(); slot++) stream[slot].entry[link] = stream[slot + 1].entry[link];
      for (int slot = frames[1].first + FRAME_SLOTS - 1; slot < rise; slot++) set_kind(slot, link, KIND_LOST);
      stream[rise].entry[link].event_code = LINK_EVENT_REALIGNED;
    end
    frames[1].present = 0;
    frames[2].present = 0;
    frames[2].loose   = 16'hFFFF;
    frames[3].first   = rise;
    frames[4].first   = rise + FRAME_SLOTS;
    drain("no gap, last slot rise", 0);
    check_starts("no gap, last slot rise",
                 '{frames[0].first, frames[1].first, frames[2].first, rise, rise + FRAME_SLOTS});
    check_numbers("no gap, last slot rise", '{0, 1, 2, 3, 4});
    frames_per_train = 16'd64;
  endtask

  // Every link lost from the end of frame 2 into the gap before frame 3, with 40-slot gaps, and
  // relocked `shift` words late. Frame 3 starts provisional right after frame 2. The measured
  // period is 40 slots over a frame, so the rise of every link restarts it wherever it falls, one
  // period after the start of frame 2 or two slots later. The restart comes 40 or 42 slots after
  // the provisional start and keeps number 3. It reads every link at its nominal slot from the
  // rise on, so frame 3, the last of the train, holds the ASIC words with every link present and
  // confirmed. Train 1 reads the links nominal again.
  task automatic test_grid_gaps(int shift);
    int index;
    int train_end;
    reset_all();
    frames_per_train = 16'd4;
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 4; frame++) begin
      index = add_frame(0, frame);
      add_gap(40);
    end
    train_end = stream.size();
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 2; frame++) begin
      index = add_frame(1, frame);
      add_gap(6);
    end
    for (int link = 0; link < LINKS; link++)
      relock(link, frames[2].first + FRAME_SLOTS - 6, frames[3].first - 10, shift, train_end);
    frames[2].present = 0;
    frames[3].first  += shift;
    drain($sformatf("gaps, back %0d off the grid", shift), 0);
    check_starts($sformatf("gaps, back %0d off the grid", shift),
                 '{frames[0].first, frames[1].first, frames[2].first, frames[2].first + FRAME_SLOTS,
                   frames[3].first, frames[4].first, frames[5].first});
    if (status_frames != 32'd6 || start_events != 7) begin
      $display("ERROR: %0d frames and %0d start events, expected 6 and 7", status_frames, start_events);
      errors++;
    end
    frames_per_train = 16'd64;
  endtask

  // Link 6 held LOST from 100 slots into frame 1 and relocked at its own rise, with the realigned
  // event on its first PIXEL entry, `shift` slots after the start of frame 2. It joins frame 2
  // corrected by that amount and stays confirmed, so its realigned event one slot after the start
  // must not undo the correction. Train 1 reads it at its nominal slot again.
  task automatic test_rise_relock(int shift);
    int index;
    int train_end;
    int at;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 5; frame++) begin
      index = add_frame(0, frame);
      add_gap(6);
    end
    train_end = stream.size();
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 2; frame++) begin
      index = add_frame(1, frame);
      add_gap(6);
    end
    at = frames[2].first + shift;
    if (shift > 0) begin
      for (int slot = train_end - 1; slot >= at; slot--) begin
        stream[slot].entry[6].kind  = stream[slot - shift].entry[6].kind;
        stream[slot].entry[6].pixel = stream[slot - shift].entry[6].pixel;
      end
    end else begin
      for (int slot = at; slot < train_end; slot++) begin
        stream[slot].entry[6].kind  = stream[slot - shift].entry[6].kind;
        stream[slot].entry[6].pixel = stream[slot - shift].entry[6].pixel;
      end
    end
    for (int slot = frames[1].first + 100; slot < at; slot++) set_kind(slot, 6, KIND_LOST);
    stream[at].entry[6].event_code = LINK_EVENT_REALIGNED;
    frames[1].present = 16'hFFBF;
    for (index = 2; index < 5; index++) begin
      if (shift > 0) frames[index].late  = 16'h0040;
      if (shift < 0) frames[index].early = 16'h0040;
    end
    drain($sformatf("relock at a rise, %0d", shift), 0);
  endtask

  // Every link silent through frame 3 and its gap: frame 4 is numbered from the slots that passed.
  task automatic test_unseen_frame();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      index = add_frame(0, frame);
      add_gap(6);
    end
    for (int slot = frames[3].first; slot < frames[4].first; slot++)
      for (int link = 0; link < LINKS; link++) set_kind(slot, link, KIND_IDLE);
    frames.delete(3);
    drain("frame not seen", 0);
  endtask

  // A frame numbered past the end of the train is not started. Frame 2 of a train of 3 is not
  // seen, the next one would be frame 3, and train 1 follows as usual.
  task automatic test_unseen_at_end();
    int index;
    int extra;
    reset_all();
    frames_per_train = 16'd3;
    add_gap(8, 1'b1);
    for (int frame = 0; frame < 4; frame++) begin
      index = add_frame(0, frame);
      add_gap(6);
    end
    for (int slot = frames[2].first; slot < frames[3].first; slot++)
      for (int link = 0; link < LINKS; link++) set_kind(slot, link, KIND_IDLE);
    frames.delete(3);
    frames.delete(2);
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 3; frame++) begin
      index = add_frame(1, frame);
      add_gap(6);
    end
    drain("frame past the train end", 0);
    if (status_frames != 32'd5) begin
      $display("ERROR: %0d frames started, expected 5", status_frames);
      errors++;
    end
    frames_per_train = 16'd64;
  endtask

  // FRAME BOUNDARIES WITHOUT A GAP
  // Link 4 is IDLE in the last two slots of frame 0 and the first slot of frame 1, or link 5 moves
  // a word late with its IDLE slot last in frame 0. Either rises within one slot of the start of
  // frame 1, which says nothing about the ASIC frame without a gap. The link stays unconfirmed, is
  // read at its nominal slot and is sent flagged wherever it is PIXEL in every slot.
  task automatic test_boundary_no_gap(bit slipped);
    int index;
    int link;
    reset_all();
    frames_per_train = 16'd6;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 6; frame++) index = add_frame(0, frame);
    add_gap(4);
    link = slipped ? 5 : 4;
    if (slipped) begin
      slip(link, frames[0].first + FRAME_SLOTS - 1, 1);
    end else begin
      set_kind(frames[0].first + FRAME_SLOTS - 2, link, KIND_IDLE);
      set_kind(frames[0].first + FRAME_SLOTS - 1, link, KIND_IDLE);
      set_kind(frames[1].first, link, KIND_IDLE);
    end
    frames[0].present = 16'hFFFF & ~(1 << link);
    if (!slipped) frames[1].present = frames[0].present;
    for (index = slipped ? 1 : 2; index < 6; index++) frames[index].unconfirmed = 1 << link;
    drain(slipped ? "no gap, word late at end" : "no gap, idle at boundary", 0);
    frames_per_train = 16'd64;
  endtask

  // Every link IDLE from 3 slots before frame 2 to 6 slots into it, with the period measured.
  // Frame 1 ends with no link PIXEL, so frame 2 is forced on the grid with every link absent.
  // Without gaps the return off the grid restarts nothing, and the later frames follow with every
  // link flagged. With gaps of 40 slots the return restarts frame 2 with its number, 6 slots after
  // the forced start. Frame 2 then holds the ASIC words from word 6 on and the first 6 slots of the
  // gap, which make every link absent. Frame 3 confirms the links at its rise.
  task automatic test_common_dropout(int gap);
    int index;
    int restarts;
    int starts[$];
    reset_all();
    frames_per_train = 16'd6;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      if (frame > 0) add_gap(gap);
      index = add_frame(0, frame);
      if (gap == 0 && frame >= 3) frames[index].unconfirmed = 16'hFFFF;
    end
    add_gap(gap > 4 ? gap : 4);
    set_all(frames[2].first - gap - 3, frames[2].first + 5, KIND_IDLE);
    frames[1].present = 0;
    frames[2].present = 0;
    restarts = gap >= 2 ? 1 : 0;
    frames[2].first += 6 * restarts;
    foreach (frames[index]) starts.push_back(frames[index].first);
    if (restarts != 0) starts.insert(2, frames[2].first - 6);
    drain(gap == 0 ? "common dropout, no gap" : "common dropout, gaps", 0);
    check_starts(gap == 0 ? "common dropout, no gap" : "common dropout, gaps", starts);
    if (status_frames != 32'd6 || start_events != 6 + restarts) begin
      $display("ERROR: %0d frames and %0d start events, expected 6 and %0d", status_frames,
               start_events, 6 + restarts);
      errors++;
    end
    frames_per_train = 16'd64;
  endtask

  // RESTARTS AND FRAME NUMBERS WITH GAPS
  // One train with gaps of 11 slots, `third` before frame 3 and `later` before frames 4 and 5.
  // The measured period is 267 slots, so a grid slot after frame 2 falls 11 slots into the gap.
  task automatic long_gap_train(int count, int later = 11, int third = 16);
    int index;
    add_gap(8, 1'b1);
    for (int frame = 0; frame < count; frame++) begin
      if (frame > 0) add_gap(frame == 3 ? third : frame == 4 || frame == 5 ? later : 11);
      index = add_frame(0, frame);
    end
    add_gap(11);
  endtask

  task automatic check_frame_count(string name, int count);
    if (status_frames != 32'(count)) begin
      $display("ERROR: %s: %0d frames, expected %0d", name, status_frames, count);
      errors++;
    end
  endtask

  // Every link IDLE in the last slot of frame 2. Frame 2 ends with no link PIXEL, so frame 3 is
  // forced at the grid slot 11 slots into its gap. The rise of every link 5 slots later restarts
  // it at the ASIC start with number 3. Frame 3 and every later frame hold their ASIC words with
  // every link present and confirmed.
  task automatic test_forced_in_gap();
    reset_all();
    frames_per_train = 16'd6;
    long_gap_train(6);
    set_all(frames[2].first + FRAME_SLOTS - 1, frames[2].first + FRAME_SLOTS - 1, KIND_IDLE);
    frames[2].present = 0;
    drain("forced in a longer gap", 0);
    check_starts("forced in a longer gap",
                 '{frames[0].first, frames[1].first, frames[2].first, frames[3].first - 5,
                   frames[3].first, frames[4].first, frames[5].first});
    check_frame_count("forced in a longer gap", 6);
    frames_per_train = 16'd64;
  endtask

  // Every link IDLE from the last slot of frame 2 to `late` slots into frame 3. Frame 3 is forced
  // at the grid slot 11 slots into its gap. A return less than 134 slots after that slot, half
  // the period of 267 rounded up, restarts it, and the gap after ASIC frame 3 makes every link
  // absent. The rise of ASIC frame 4 comes half a period or more after the grid slot, so frame 3
  // ends there and frame 4 starts on the ASICs' frame. From 134 slots on the return itself ends
  // the forced frame, and frame 4 starts at the return and restarts at the rise of ASIC frame 4.
  // Every frame is sent, frame 3 with every link absent, and every frame keeps its own number.
  task automatic test_late_return(int late, int third, int later);
    string name = $sformatf("return %0d late, gaps %0d, %0d", late, third, later);
    int    half = (FRAME_SLOTS + 11 + 1) / 2;
    int    forced;
    int    restart;
    int    first_next;
    reset_all();
    frames_per_train = 16'd8;
    long_gap_train(8, later, third);
    set_all(frames[2].first + FRAME_SLOTS - 1, frames[3].first + late - 1, KIND_IDLE);
    forced      = frames[2].first + FRAME_SLOTS + 11;
    restart     = frames[3].first + late;
    first_next  = restart - forced >= half;
    frames[2].present = 0;
    frames[3].first   = first_next ? forced : restart;
    frames[3].present = 0;
    frames[3].loose   = 16'hFFFF;  // words of a link absent from a frame are not defined
    drain(name, 0);
    check_starts(name, '{frames[0].first, frames[1].first, frames[2].first, forced, restart,
                         frames[4].first, frames[5].first, frames[6].first, frames[7].first});
    check_numbers(name, '{0, 1, 2, 3, 3 + first_next, 4, 5, 6, 7});
    check_frame_count(name, 8);
    frames_per_train = 16'd64;
  endtask

  // The return 40 slots late in a train of 4 frames. The restarted frame 3 is the last of the
  // train, and the rise of ASIC frame 4 would start number 4, past the train, so it does not end
  // frame 3. Frame 3 runs on to its end with every link absent, and train 1 starts as usual.
  task automatic test_restart_past_end();
    int index;
    int restart;
    reset_all();
    frames_per_train = 16'd4;
    long_gap_train(6);
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 2; frame++) begin
      index = add_frame(1, frame);
      add_gap(6);
    end
    set_all(frames[2].first + FRAME_SLOTS - 1, frames[3].first + 39, KIND_IDLE);
    frames[2].present = 0;
    restart = frames[3].first + 40;
    frames[3].first   = restart;
    frames[3].present = 0;
    frames[3].loose   = 16'hFFFF;  // words of a link absent from a frame are not defined
    frames.delete(5);
    frames.delete(4);
    drain("restart past the train end", 0);
    check_starts("restart past the train end",
                 '{frames[0].first, frames[1].first, frames[2].first,
                   frames[2].first + FRAME_SLOTS + 11, restart, frames[4].first, frames[5].first});
    check_frame_count("restart past the train end", 6);
    frames_per_train = 16'd64;
  endtask

  // One train of `count` frames after a train start and 8 idle slots, with `gap` slots before every
  // frame except those listed in `gaps`, which take the gap given there.
  task automatic gap_train(int count, int gap, int gaps[int]);
    int index;
    add_gap(8, 1'b1);
    for (int frame = 0; frame < count; frame++) begin
      if (frame > 0) add_gap(gaps.exists(frame) ? gaps[frame] : gap);
      index = add_frame(0, frame);
    end
    add_gap(gap);
  endtask

  // Gaps of 11 slots and none before frame 4. Every link IDLE from 6 slots before the end of frame 2
  // to 11 slots into frame 3, so frame 3 is forced at its ASIC start and restarted at the return.
  // With no gap after ASIC frame 3 it runs into ASIC frame 4 with every link PIXEL, and frame 4
  // starts right after it, so both frames are sent with every link unconfirmed. The gap after ASIC
  // frame 4 falls inside frame 4, and frame 5 starts on the ASICs' frame, confirmed.
  task automatic test_gap_zero_return();
    int gaps[int];
    int restart;
    reset_all();
    frames_per_train = 16'd7;
    gaps[4] = 0;
    gap_train(7, 11, gaps);
    set_all(frames[2].first + FRAME_SLOTS - 6, frames[3].first + 11, KIND_IDLE);
    restart = frames[3].first + 12;
    frames[2].present = 0;
    frames[3].first       = restart;
    frames[3].unconfirmed = 16'hFFFF;
    frames[3].loose       = 16'hFFFF;  // words 12 on of ASIC frame 3, then ASIC frame 4
    frames[4].first   = restart + FRAME_SLOTS;
    frames[4].present = 0;
    frames[4].loose   = 16'hFFFF;
    drain("no gap after the return", 0);
    check_starts("no gap after the return",
                 '{frames[0].first, frames[1].first, frames[2].first, restart - 12, restart,
                   frames[4].first, frames[5].first, frames[6].first});
    check_numbers("no gap after the return", '{0, 1, 2, 3, 3, 4, 5, 6});
    frames_per_train = 16'd64;
  endtask

  // No gap before frames 1 and 2, 9 slots before frame 3 and 10 before the later ones. Every link
  // IDLE in the last 2 slots of frame 2, so frame 3 is forced one period of 256 slots after frame
  // 2 and the rise of ASIC frame 3 is off that grid. Frame 4 starts provisional right after frame 3.
  // The links fall idle exactly one frame after that rise, so the rise of ASIC frame 4 restarts
  // frame 4 on its start, and every later frame is on its own.
  task automatic test_gap_after_whole_frame();
    int gaps[int];
    int forced;
    reset_all();
    frames_per_train = 16'd8;
    gaps[1] = 0;
    gaps[2] = 0;
    gaps[3] = 9;
    gap_train(8, 10, gaps);
    set_all(frames[2].first + FRAME_SLOTS - 2, frames[2].first + FRAME_SLOTS - 1, KIND_IDLE);
    forced = frames[2].first + FRAME_SLOTS;
    frames[2].present = 0;
    frames[3].first   = forced;
    frames[3].present = 0;
    frames[3].loose   = 16'hFFFF;
    drain("gap after a whole frame", 0);
    check_starts("gap after a whole frame",
                 '{frames[0].first, frames[1].first, frames[2].first, forced, forced + FRAME_SLOTS,
                   frames[4].first, frames[5].first, frames[6].first, frames[7].first});
    check_numbers("gap after a whole frame", '{0, 1, 2, 3, 4, 4, 5, 6, 7});
    frames_per_train = 16'd64;
  endtask

  // Gaps of 12 slots. Every link IDLE from 4 slots into the gap before frame 3 to 46 slots into
  // frame 3. Frame 3 starts at the return as at any rise, and the gap after ASIC frame 3 makes
  // every link absent. The rise of ASIC frame 4 comes half a period or more after the return, so
  // frame 3 ends there and frame 4 starts on its own, present and confirmed.
  task automatic test_return_from_gap();
    int gaps[int];
    int back;
    reset_all();
    frames_per_train = 16'd8;
    gap_train(8, 12, gaps);
    set_all(frames[3].first - 8, frames[3].first + 46, KIND_IDLE);
    back = frames[3].first + 47;
    frames[3].first   = back;
    frames[3].present = 0;
    frames[3].loose   = 16'hFFFF;
    drain("return from a gap", 0);
    check_starts("return from a gap",
                 '{frames[0].first, frames[1].first, frames[2].first, back, frames[4].first,
                   frames[5].first, frames[6].first, frames[7].first});
    check_numbers("return from a gap", '{0, 1, 2, 3, 4, 5, 6, 7});
    frames_per_train = 16'd64;
  endtask

  // Gaps of 11 slots and none before frame 4, with no dropout. Frame 4 follows frame 3 without a
  // gap, but neither frame is in doubt, so both are sent with every link confirmed.
  task automatic test_legal_gap_zero();
    int gaps[int];
    int starts[$];
    reset_all();
    frames_per_train = 16'd7;
    gaps[4] = 0;
    gap_train(7, 11, gaps);
    drain("legal gap of 0", 0);
    foreach (frames[index]) starts.push_back(frames[index].first);
    check_starts("legal gap of 0", starts);
    frames_per_train = 16'd64;
  endtask

  // No gap before frames 1 and 2 and 57 slots before the later ones, so the measured period is one
  // frame. Every link IDLE from 6 slots before the end of frame 2 to 12 slots into frame 3. Frames 3
  // to 5 are forced or start on that grid, which drifts from the ASICs' frames, with every link
  // absent. The links fall idle one frame after their rise at ASIC frame 3, so the rise of ASIC
  // frame 5 restarts frame 5 off the grid and keeps its number.
  task automatic test_longer_later_gaps();
    int gaps[int];
    reset_all();
    frames_per_train = 16'd8;
    gaps[1] = 0;
    gaps[2] = 0;
    gap_train(8, 57, gaps);
    set_all(frames[2].first + FRAME_SLOTS - 6, frames[3].first + 12, KIND_IDLE);
    for (int frame = 2; frame < 5; frame++) begin
      frames[frame].first   = frames[2].first + (frame - 2) * FRAME_SLOTS;
      frames[frame].present = 0;
      frames[frame].loose   = 16'hFFFF;
    end
    drain("longer later gaps", 0);
    check_starts("longer later gaps",
                 '{frames[0].first, frames[1].first, frames[2].first, frames[3].first, frames[4].first,
                   frames[4].first + FRAME_SLOTS, frames[5].first, frames[6].first, frames[7].first});
    check_numbers("longer later gaps", '{0, 1, 2, 3, 4, 5, 5, 6, 7});
    frames_per_train = 16'd64;
  endtask

  // Gaps of 11 slots. Every link IDLE from the last slot of frame 2 to 99 slots into frame 3 and
  // again from 130 to 149. Frame 3 is forced at its ASIC start and restarted at the first return,
  // which keeps its grid slot. The second return is 150 slots after that slot, half the period of
  // 267 or more, so frame 3 ends there and frame 4 starts. The rise of ASIC frame 4 comes 117 slots
  // later and restarts frame 4 on its own.
  task automatic test_second_return();
    int gaps[int];
    int asic;
    reset_all();
    frames_per_train = 16'd8;
    gap_train(8, 11, gaps);
    asic = frames[3].first;
    set_all(frames[2].first + FRAME_SLOTS - 1, asic + 99, KIND_IDLE);
    set_all(asic + 130, asic + 149, KIND_IDLE);
    frames[2].present = 0;
    frames[3].first   = asic + 100;
    frames[3].present = 0;
    frames[3].loose   = 16'hFFFF;
    drain("second return", 0);
    check_starts("second return",
                 '{frames[0].first, frames[1].first, frames[2].first, asic, asic + 100, asic + 150,
                   frames[4].first, frames[5].first, frames[6].first, frames[7].first});
    check_numbers("second return", '{0, 1, 2, 3, 3, 4, 4, 5, 6, 7});
    frames_per_train = 16'd64;
  endtask

  // Gaps of 1 slot, so the period is M * M + 1 and the train is taken as one without gaps. Every
  // link IDLE from 3 slots before frame 2 to 39 slots into it. Frame 1 ends with no link PIXEL, so
  // frame 2 is forced at the grid slot, its ASIC start, with every link absent. The return 40
  // slots into frame 2 is off the grid and restarts nothing, so frame 2 keeps its ASIC words. Frame
  // 3 confirms the links at its rise.
  task automatic test_one_slot_gap();
    int index;
    int starts[$];
    reset_all();
    frames_per_train = 16'd6;
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      if (frame > 0) add_gap(1);
      index = add_frame(0, frame);
      starts.push_back(frames[index].first);
    end
    add_gap(4);
    set_all(frames[2].first - 3, frames[2].first + 39, KIND_IDLE);
    frames[1].present = 0;
    frames[2].present = 0;
    drain("gaps of one slot", 0);
    check_starts("gaps of one slot", starts);
    check_frame_count("gaps of one slot", 6);
    frames_per_train = 16'd64;
  endtask

  // GAP AFTER A WHOLE FRAME AND FRAME NUMBERS
  // No gap before frames 1 and 2 and 9 slots before the later ones, so the period is 256. Every
  // link IDLE from the last slot of the gap before frame 3 to 19 slots into frame 3. Frame 3 starts
  // at the return with number 3 and holds the gap after ASIC frame 3, so every link is absent. The
  // rise of ASIC frame 4 comes 245 slots after that start, half a period or more, so it begins
  // ASIC frame 4. Frame 4 follows frame 3 without a gap, 11 slots into ASIC frame 4, provisional
  // and on the grid. The links fall idle exactly one frame after their rise, so the rise of ASIC
  // frame 5 ends frame 4, which is sent with every link absent, and starts frame 5 with number 5.
  // Frames 5 to 7 hold their own words with every link present and confirmed.
  task automatic test_run_number();
    int gaps[int];
    int asic[$];
    int back;
    reset_all();
    frames_per_train = 16'd8;
    gaps[1] = 0;
    gaps[2] = 0;
    gap_train(8, 9, gaps);
    foreach (frames[index]) asic.push_back(frames[index].first);
    set_all(asic[3] - 1, asic[3] + 19, KIND_IDLE);
    back = asic[3] + 20;
    frames[3].first   = back;
    frames[3].present = 0;
    frames[3].loose   = 16'hFFFF;
    frames[4].first   = back + FRAME_SLOTS;
    frames[4].present = 0;
    frames[4].loose   = 16'hFFFF;
    drain("run ends a frame", 0);
    check_starts("run ends a frame",
                 '{asic[0], asic[1], asic[2], back, back + FRAME_SLOTS, asic[5], asic[6], asic[7]});
    check_numbers("run ends a frame", '{0, 1, 2, 3, 4, 5, 6, 7});
    check_frame_count("run ends a frame", 8);
    frames_per_train = 16'd64;
  endtask

  // Train of the two cases below: 8 frames, no gap before frames 1 and 2, 14 slots before the
  // later ones, every link IDLE in the last 2 slots of frame 2 and frame 3 forced after it.
  task automatic forced_run_train(ref int asic[$]);
    int gaps[int];
    reset_all();
    frames_per_train = 16'd8;
    gaps[1] = 0;
    gaps[2] = 0;
    gap_train(8, 14, gaps);
    foreach (frames[index]) asic.push_back(frames[index].first);
    set_all(asic[2] + FRAME_SLOTS - 2, asic[2] + FRAME_SLOTS - 1, KIND_IDLE);
    frames[2].present = 0;
    frames[3].first   = asic[2] + FRAME_SLOTS;
    frames[3].present = 0;
    frames[3].loose   = 16'hFFFF;
  endtask

  // No gap before frames 1 and 2 and 14 slots before the later ones. Every link IDLE in the last
  // 2 slots of frame 2, so frame 3 is forced 256 slots after frame 2, 14 slots ahead of ASIC frame
  // 3, and the rise of ASIC frame 3 is off that grid. It comes 14 slots after the grid slot of
  // frame 3, less than half a period, so it begins ASIC frame 3. Frame 4 starts provisional right
  // after frame 3, 28 slots ahead of ASIC frame 4. The links fall idle exactly one frame after
  // their rise, so the rise of ASIC frame 4 restarts frame 4 on its start with number 4.
  task automatic test_run_keep();
    int asic[$];
    int forced;
    forced_run_train(asic);
    forced = asic[2] + FRAME_SLOTS;
    drain("run keeps a number", 0);
    check_starts("run keeps a number",
                 '{asic[0], asic[1], asic[2], forced, forced + FRAME_SLOTS, asic[4], asic[5], asic[6],
                   asic[7]});
    check_numbers("run keeps a number", '{0, 1, 2, 3, 4, 4, 5, 6, 7});
    check_frame_count("run keeps a number", 8);
    frames_per_train = 16'd64;
  endtask

  // The stream of the case above up to the restart of frame 4 at its ASIC start, 540 slots after
  // frame 2, with the grid at frame 2 plus whole periods. Every link IDLE 149 slots into frame 4,
  // so their return one slot later is a common rise 178 slots after the grid slot of frame 4, which
  // begins ASIC frame 5. Every link LOST in the last slot of frame 4, IDLE in the slot after it and
  // LOST again up to the slot before one frame after the return, where they fall IDLE up to ASIC
  // frame 6. LOST entries show no rise, so the return stays the last common rise. Frame 4 ends
  // with no link PIXEL, and 384 slots after its restart one frame is counted unseen. Frame 6 is
  // forced at the grid slot 484 slots after the restart. The rise of ASIC frame 6, 56 slots
  // later and off the grid, is the one after the gap that the return began, so it restarts frame 6
  // with number 6. Frame 5 is never sent.
  task automatic test_run_skip();
    int asic[$];
    int forced;
    forced_run_train(asic);
    set_all(asic[4] + 149, asic[4] + 149, KIND_IDLE);
    set_all(asic[4] + FRAME_SLOTS - 1, asic[4] + FRAME_SLOTS - 1, KIND_LOST);
    set_all(asic[4] + FRAME_SLOTS, asic[4] + FRAME_SLOTS, KIND_IDLE);
    set_all(asic[4] + FRAME_SLOTS + 1, asic[4] + 150 + FRAME_SLOTS - 1, KIND_LOST);
    set_all(asic[4] + 150 + FRAME_SLOTS, asic[6] - 1, KIND_IDLE);
    forced = asic[2] + 4 * FRAME_SLOTS;
    frames[4].present = 0;
    frames[4].loose   = 16'hFFFF;
    frames.delete(5);
    drain("run after an unseen frame", 0);
    check_starts("run after an unseen frame",
                 '{asic[0], asic[1], asic[2], asic[2] + FRAME_SLOTS, asic[2] + 2 * FRAME_SLOTS, asic[4],
                   forced, asic[6], asic[7]});
    check_numbers("run after an unseen frame", '{0, 1, 2, 3, 4, 4, 6, 6, 7});
    check_frame_count("run after an unseen frame", 7);
    frames_per_train = 16'd64;
  endtask

  // FALLS AND HALVES AFTER A COMMON DROPOUT
  // One train of `count` frames after a train start and `lead` idle slots, with `gap` slots before
  // every frame except those listed in `gaps`. The ASIC start of every frame goes to `asic`.
  task automatic lead_train(int count, int lead, int gap, int gaps[int], ref int asic[$]);
    int index;
    reset_all();
    frames_per_train = 16'(count);
    add_gap(lead, 1'b1);
    for (int frame = 0; frame < count; frame++) begin
      if (frame > 0) add_gap(gaps.exists(frame) ? gaps[frame] : gap);
      index = add_frame(0, frame);
      asic.push_back(frames[index].first);
    end
    add_gap(gap);
  endtask

  // Frame `index` of the list starts at `first` with every link absent.
  task automatic absent_from(int index, int first);
    frames[index].first   = first;
    frames[index].present = 0;
    frames[index].loose   = 16'hFFFF;
  endtask

  task automatic check_frames(string name, int expected[$]);
    bit same = start_frames.size() == expected.size();
    foreach (expected[index]) if (same && start_frames[index] != expected[index]) same = 1'b0;
    if (!same) begin
      $display("ERROR: %s: frame numbers at the starts%s, expected%s", name, slot_list(start_frames),
               slot_list(expected));
      errors++;
    end
  endtask

  // A frame that ends without a half is dropped at its last slot or at the check slot after it.
  task automatic check_drops(string name, int last_slots[$], int numbers[$]);
    bit same = drop_slots.size() == last_slots.size() && drop_numbers.size() == numbers.size();
    foreach (last_slots[index])
      if (same && (drop_slots[index] < last_slots[index] || drop_slots[index] > last_slots[index] + 1
                   || drop_numbers[index] != numbers[index])) same = 1'b0;
    if (!same) begin
      $display("ERROR: %s: drops at%s numbered%s, expected at or after%s numbered%s", name,
               slot_list(drop_slots), slot_list(drop_numbers), slot_list(last_slots), slot_list(numbers));
      errors++;
    end
  endtask

  // Gaps of 14 slots, so P is 270 and the count adds a frame unseen 405 slots after a start. Every
  // link IDLE in slots 801 to 822 and 1622 to 1756. Frame 3 starts at the first return, 10 slots
  // into ASIC frame 3, and the gap after that frame makes every link absent. Frame 6 starts at the
  // second return, 134 slots into ASIC frame 6 and 404 slots after frame 5, which is the last start
  // before the count adds a frame. Its grid slot, the ASIC start, is 134 slots behind it, so the
  // rise of ASIC frame 7 is half a period or more past that slot. It ends frame 6 with every link
  // absent, and frames 7 to 9 start on their own with their own numbers. With the half of frame 4
  // held until slot 1800, frame 6 finds no half FREE at its start and meets no rise that restarts
  // it, so the cut drops it there under its own number, and frame 7 takes the freed half.
  task automatic test_last_span(bit held);
    string name = held ? "half at the last span, cut without a half" : "half at the last span";
    int gaps[int];
    int asic[$];
    int none[$];
    lead_train(10, 3, 14, gaps, asic);
    set_all(801, 822, KIND_IDLE);
    set_all(1622, 1756, KIND_IDLE);
    absent_from(3, 823);
    absent_from(6, 1757);
    frames[6].lost = held;
    if (held) begin
      stream[1800].tag = 1'b1;
      while (expected_next < 4) @(posedge clk_core);
      release_at_tag = 1;
    end
    drain(name, held ? 1 : 0);
    check_starts(name, '{asic[0], asic[1], asic[2], 823, asic[4], asic[5], 1757, asic[7], asic[8], asic[9]});
    check_frames(name, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9});
    check_frame_count(name, 10);
    if (held) check_drops(name, '{asic[7] - 1}, '{6});
    else      check_drops(name, none, none);
    frames_per_train = 16'd64;
  endtask

  // Gaps of 13 slots, so P is 269. Every link IDLE from slot 798, the last 3 slots of frame 2, to
  // slot 958. Frame 2 ends with no link PIXEL, so frame 3 is forced at its grid slot 814, the ASIC
  // start, and the return 145 slots later ends it and starts frame 4. The crossbar holds the half of
  // frame 2 until the tagged slot, so frame 4 finds no half FREE at its start. The rise of ASIC frame
  // 4 at its grid slot 1083 restarts it and checks the half again. Released before that restart
  // decision, the half takes frame 4, which is written whole. Released in its cycle or later, frame
  // 4 runs without a half to its end and is dropped there under its own number.
  task automatic test_cut_half(int tag_slot, int offset, bit at_restart, bit written);
    string name = $sformatf("cut without a half, release %0d%s", tag_slot, at_restart
                            ? $sformatf(" at restart %0d", offset) : "");
    int gaps[int];
    int asic[$];
    int none[$];
    lead_train(10, 7, 13, gaps, asic);
    set_all(798, 958, KIND_IDLE);
    frames[2].present = 0;
    frames[2].loose   = 16'hFFFF;
    absent_from(3, asic[3]);
    frames[4].lost = !written;
    stream[tag_slot].tag = 1'b1;
    while (expected_next < 2) @(posedge clk_core);
    release_at_tag = offset;
    tag_restart    = at_restart;
    drain(name, written ? 0 : 1);
    check_starts(name, '{asic[0], asic[1], asic[2], asic[3], 959, asic[4], asic[5], asic[6], asic[7],
                         asic[8], asic[9]});
    check_frames(name, '{0, 1, 2, 3, 4, 4, 5, 6, 7, 8, 9});
    check_frame_count(name, 10);
    if (written) check_drops(name, none, none);
    else         check_drops(name, '{asic[4] + FRAME_SLOTS - 1}, '{4});
    frames_per_train = 16'd64;
  endtask

  // The train of the case above, with the half of frame 2 released at slot 990 while frame 4 runs
  // without one. A train start at slot 1001 abandons frame 4, which is dropped there under its
  // own number, and frame 0 of train 1 starts in the same slot and takes the freed half.
  task automatic test_cut_abandon();
    string name = "cut without a half, abandoned";
    int gaps[int];
    int asic[$];
    int index;
    lead_train(10, 7, 13, gaps, asic);
    set_all(798, 958, KIND_IDLE);
    frames[2].present = 0;
    frames[2].loose   = 16'hFFFF;
    absent_from(3, asic[3]);
    stream = stream[0:1000];
    frames = frames[0:4];
    frames[4].lost = 1'b1;
    index = add_frame(1, 0, 1'b1);
    add_gap(13);
    index = add_frame(1, 1);
    add_gap(13);
    stream[990].tag = 1'b1;
    while (expected_next < 2) @(posedge clk_core);
    release_at_tag = 1;
    drain(name, 1);
    check_starts(name, '{asic[0], asic[1], asic[2], asic[3], 959, 1001, frames[6].first});
    check_frames(name, '{0, 1, 2, 3, 4, 0, 1});
    check_drops(name, '{1001}, '{4});
    frames_per_train = 16'd64;
  endtask

  // No gap before frames 1 and 2 and 58 slots before the later ones, so P is 256 and the count adds
  // a frame unseen 384 slots after a start. Every link IDLE in slots 801 to 907, so they return 72
  // slots into ASIC frame 3. Frame 3 was counted unseen there, and the return starts a frame
  // numbered 4. The links fall at the gap after ASIC frame 3, slot 1092. One frame before it lies
  // slot 836, after their last fall before the start and numbered 3 from frame 2, so the frame
  // takes number 3 and is sent with every link absent. It runs on to its end, frame 4 follows it
  // as a provisional frame with every link absent, and frames 5 to 9 start on their own with their
  // own numbers. A second dropout in slots 950 to 960 falls first, one frame after slot 694, which
  // lies before the links' last fall. The first fall decides, so the frame keeps number 4, and the
  // frames after it carry the next number of the ASICs. Frame 5 then ends with no link PIXEL one
  // slot before the grid slot 1420, where frame 6 is forced, and the rise of ASIC frame 5 after the
  // gap after a whole frame restarts it there with number 6. ASIC frame 9 would be number 10.
  task automatic test_fall_gapless(bit first_fall);
    string name = first_fall ? "first fall decides" : "fall without gaps";
    int gaps[int];
    int asic[$];
    gaps[1] = 0;
    gaps[2] = 0;
    lead_train(10, 10, 58, gaps, asic);
    set_all(801, 907, KIND_IDLE);
    absent_from(3, 908);
    absent_from(4, 1164);
    if (first_fall) begin
      set_all(950, 960, KIND_IDLE);
      for (int index = 3; index < 9; index++) frames[index].frame = index + 1;
      frames.delete(9);
    end
    drain(name, 0);
    if (first_fall) begin
      check_starts(name, '{asic[0], asic[1], asic[2], 908, 1164, 1420, asic[5], asic[6], asic[7], asic[8]});
      check_frames(name, '{0, 1, 2, 4, 5, 6, 6, 7, 8, 9});
      check_frame_count(name, 9);
    end else begin
      check_starts(name, '{asic[0], asic[1], asic[2], 908, 1164, asic[5], asic[6], asic[7], asic[8], asic[9]});
      check_frames(name, '{0, 1, 2, 4, 4, 5, 6, 7, 8, 9});
      check_frame_count(name, 10);
    end
    frames_per_train = 16'd64;
  endtask

  // First gap 14 slots and 49 before the later frames, so P is 270 and the count adds a frame
  // unseen 405 slots after a start. Every link IDLE in slots 855 to 990, so they return 101 slots
  // into ASIC frame 3, where frame 3 was counted unseen, and the return starts a frame numbered 4.
  // The links fall at the gap after ASIC frame 3, slot 1146, one frame after its start 890, which
  // lies after their last fall 841 and is numbered 3 from frame 2. The frame takes number 3 and
  // its grid slot moves to 890. The rise of ASIC frame 4 is half a period or more past it, so it
  // ends frame 3, which is sent with every link absent, and frame 4 starts there with number 4.
  // With a second dropout in slots 1295 to 1329, frame 4 counts its grid slot 1160 from the moved
  // grid slot, and the return 170 slots past it ends frame 4 and starts frame 5. The rise of ASIC
  // frame 5, 70 slots past its grid slot, restarts frame 5 with its number.
  task automatic test_fall_cut(bit second);
    string name = second ? "fall, then a cut frame" : "fall in a cut frame";
    int gaps[int];
    int asic[$];
    gaps[1] = 14;
    lead_train(10, 10, 49, gaps, asic);
    set_all(855, 990, KIND_IDLE);
    absent_from(3, 991);
    if (second) begin
      set_all(1295, 1329, KIND_IDLE);
      absent_from(4, asic[4]);
    end
    drain(name, 0);
    if (second) begin
      check_starts(name, '{asic[0], asic[1], asic[2], 991, asic[4], 1330, asic[5], asic[6], asic[7],
                           asic[8], asic[9]});
      check_frames(name, '{0, 1, 2, 4, 4, 5, 5, 6, 7, 8, 9});
    end else begin
      check_starts(name, '{asic[0], asic[1], asic[2], 991, asic[4], asic[5], asic[6], asic[7], asic[8],
                           asic[9]});
      check_frames(name, '{0, 1, 2, 4, 4, 5, 6, 7, 8, 9});
    end
    check_frame_count(name, 10);
    frames_per_train = 16'd64;
  endtask

  // The train of the case above with every link also IDLE in slots 1020 to 1030. The first fall
  // inside the frame that the return starts is then at slot 1020, and one frame before it lies
  // slot 764, before the links' last fall 841 before the start. The frame keeps number 4. The
  // return at 1031 and the rise of ASIC frame 4 are both less than half a period past its grid
  // slot 1125, so each restarts it, and ASIC frame 3 is never sent.
  task automatic test_fall_before();
    string name = "fall before the last fall";
    int gaps[int];
    int asic[$];
    gaps[1] = 14;
    lead_train(10, 10, 49, gaps, asic);
    set_all(855, 990, KIND_IDLE);
    set_all(1020, 1030, KIND_IDLE);
    frames.delete(3);
    drain(name, 0);
    check_starts(name, '{asic[0], asic[1], asic[2], 991, 1031, asic[4], asic[5], asic[6], asic[7],
                         asic[8], asic[9]});
    check_frames(name, '{0, 1, 2, 4, 4, 4, 5, 6, 7, 8, 9});
    check_frame_count(name, 9);
    frames_per_train = 16'd64;
  endtask

  // First gap 40 slots and 96 before the later frames, so P is 296 and the count adds a frame
  // unseen 444 slots after a start. Every link IDLE in slots 1000 to 1103, so they return 94 slots
  // into ASIC frame 3, where frame 3 was counted unseen, and the return starts a frame numbered 4.
  // The links fall at slot 1266, one frame after the ASIC start 1010, so the frame takes number 3,
  // and its grid slot and the grid base move to 1010. It ends at slot 1359 with no link PIXEL,
  // before the rise of ASIC frame 4 at 1362. That rise starts frame 4, which counts its grid slot
  // 1306 from the moved grid slot. A second dropout in slots 1450 to 1499 returns 194 slots past
  // it, which ends frame 4 and starts frame 5, and the rise of ASIC frame 5 restarts frame 5. With
  // every link IDLE in slots 1266 to 1420 instead, the grid slots after the moved base are 1306 and
  // 1602, so no frame is forced, and the return at 1421 starts frame 4. The rise of ASIC frame 5
  // is 408 slots past its grid slot 1306, so it ends frame 4 and starts frame 5.
  task automatic test_fall_next(bit base);
    string name = base ? "fall moves the grid base" : "fall moves the next grid slot";
    int gaps[int];
    int asic[$];
    gaps[1] = 40;
    lead_train(10, 10, 96, gaps, asic);
    set_all(1000, 1103, KIND_IDLE);
    absent_from(3, 1104);
    if (base) begin
      set_all(1266, 1420, KIND_IDLE);
      absent_from(4, 1421);
    end else begin
      set_all(1450, 1499, KIND_IDLE);
      absent_from(4, asic[4]);
    end
    drain(name, 0);
    if (base) begin
      check_starts(name, '{asic[0], asic[1], asic[2], 1104, 1421, asic[5], asic[6], asic[7], asic[8],
                           asic[9]});
      check_frames(name, '{0, 1, 2, 4, 4, 5, 6, 7, 8, 9});
    end else begin
      check_starts(name, '{asic[0], asic[1], asic[2], 1104, asic[4], 1500, asic[5], asic[6], asic[7],
                           asic[8], asic[9]});
      check_frames(name, '{0, 1, 2, 4, 4, 5, 5, 6, 7, 8, 9});
    end
    check_frame_count(name, 10);
    frames_per_train = 16'd64;
  endtask

  // SET FRAME PERIOD
  // Every period case sets FRAMES_PER_TRAIN to the frames it sends, so that no grid slot after
  // the stream forces a frame that never completes.
  task automatic check_period_run(string name, int frames_started, int start_count);
    int last = frames.size() - 1;
    if (status_frames != 32'(frames_started) || start_events != start_count) begin
      $display("ERROR: %s: %0d frames and %0d start events, expected %0d and %0d", name, status_frames,
               start_events, frames_started, start_count);
      errors++;
    end
    if (status_present != 16'(frames[last].present)
        || status_unconfirmed != 16'(frames[last].present & frames[last].unconfirmed)) begin
      $display("ERROR: %s: PRESENT %h UNCONFIRMED %h, expected %h %h", name, status_present,
               status_unconfirmed, 16'(frames[last].present),
               16'(frames[last].present & frames[last].unconfirmed));
      errors++;
    end
    frames_per_train = 16'd64;
    frame_period     = 16'd0;
  endtask

  // Stream of one train with gaps of `gap` slots, with the gap before frame `moved` changed by
  // `shift` slots.
  task automatic period_train(int count, int gap, int moved = -1, int shift = 0);
    int index;
    reset_all();
    frames_per_train = 16'(count);
    frame_period     = 16'(FRAME_SLOTS + gap);
    add_gap(8, 1'b1);
    for (int frame = 0; frame < count; frame++) begin
      if (frame > 0) add_gap(frame == moved ? gap + shift : gap);
      index = add_frame(0, frame);
    end
    add_gap(gap > 4 ? gap : 4);
  endtask

  task automatic set_all(int first, int last, slot_kind_e kind);
    for (int slot = first; slot <= last; slot++)
      for (int link = 0; link < LINKS; link++) set_kind(slot, link, kind, 9'h0C3);
  endtask

  // Every link idle from 10 slots into the gap before frame 2 to 10 slots into it. No link rises
  // at the grid slot, so frame 2 is forced there with every link absent, and the rise 10 slots
  // later does not restart it. Frame 3 confirms the links at its rise.
  task automatic test_period_forced();
    period_train(5, 40);
    set_all(frames[2].first - 30, frames[2].first + 9, KIND_IDLE);
    frames[2].present = 0;
    drain("period, forced in gap", 0);
    check_period_run("period, forced in gap", 5, 5);
  endtask

  // Every link idle from 40 slots before frame 1 to 60 slots into it, without gaps. Frame 1 is
  // forced at the first slot after frame 0, and the return off the grid starts nothing. The links
  // are sent flagged from frame 2 on.
  task automatic test_period_gapless();
    period_train(5, 0);
    set_all(frames[1].first - 40, frames[1].first + 59, KIND_IDLE);
    frames[0].present = 0;
    frames[1].present = 0;
    for (int index = 2; index < 5; index++) frames[index].unconfirmed = 16'hFFFF;
    drain("period, no gap", 0);
    check_period_run("period, no gap", 5, 5);
  endtask

  // Every link PIXEL for three slots after the end of frame 1, 40 slots ahead of the grid. The
  // follow rule is met there but off the grid, so frame 2 starts at its own rise and frame 1 is
  // absent, its links not IDLE after its end.
  task automatic test_period_follow();
    period_train(5, 40);
    set_all(frames[1].first + FRAME_SLOTS, frames[1].first + FRAME_SLOTS + 2, KIND_PIXEL);
    frames[1].present = 0;
    drain("period, follow off grid", 0);
    check_period_run("period, follow off grid", 5, 5);
  endtask

  // Every link rises for two slots 5 slots ahead of frame 2, and for one slot 2 slots ahead of
  // frame 3. Neither rise is within one slot of the grid, so both frames start at their own rise.
  task automatic test_period_rise();
    period_train(5, 40);
    set_all(frames[2].first - 5, frames[2].first - 4, KIND_PIXEL);
    set_all(frames[3].first - 2, frames[3].first - 2, KIND_PIXEL);
    drain("period, rise off grid", 0);
    check_period_run("period, rise off grid", 5, 5);
  endtask

  // Frame 2 and the frames after it one slot early: the rise one slot ahead of the grid starts
  // frame 2 and moves the grid with it.
  task automatic test_period_early();
    period_train(5, 40, 2, -1);
    drain("period, one slot early", 0);
    check_period_run("period, one slot early", 5, 5);
  endtask

  // Frame 2 and the frames after it one slot late. The grid slot finds every link IDLE, so frame
  // 2 is forced there, and the rise one slot later, within one slot of the grid, restarts it with
  // every link present. A restart leaves the grid where it was, so frames 3 and 4 start the same
  // way.
  task automatic test_period_late();
    period_train(5, 40, 2, 1);
    drain("period, one slot late", 0);
    check_period_run("period, one slot late", 5, 8);
  endtask

  // Every link idle through frame 1 and its gap. Frame 1 is forced on the grid with every link
  // absent and keeps its number, so frame 2 is numbered 2. A measured period would number it 1.
  task automatic test_period_numbers();
    period_train(5, 40);
    set_all(frames[1].first, frames[2].first - 1, KIND_IDLE);
    frames[1].present = 0;
    drain("period, silent frame", 0);
    check_period_run("period, silent frame", 5, 5);
  endtask

  // FRAME_PERIOD is cleared in train 0, which keeps its grid. Train 1 measures P again: frame 1
  // unseen starts nothing, and ASIC frames 2 and 3 are numbered 1 and 2.
  task automatic test_period_zero();
    int index;
    int train_end;
    period_train(4, 40);
    set_all(frames[1].first, frames[2].first - 1, KIND_IDLE);
    frames[1].present = 0;
    train_end = stream.size();
    add_gap(4, 1'b1);
    for (int frame = 0; frame < 4; frame++) begin
      if (frame > 0) add_gap(40);
      index = add_frame(1, frame);
    end
    add_gap(40);
    set_all(frames[5].first, frames[6].first - 1, KIND_IDLE);
    frames.delete(5);
    frames[5].frame = 1;
    frames[6].frame = 2;
    while (head < frames[0].first + 20) @(posedge clk_core);
    frame_period = 16'd0;
    drain("period cleared", 0);
    check_period_run("period cleared", 7, 7);
  endtask

  // Train start bits set on part of the links only: the lockstep assertion must fire.
  task automatic test_lockstep();
    int index;
    reset_all();
    add_gap(8, 1'b1);
    index = add_frame(0, 0);
    add_gap(4);
    for (int link = 0; link < 5; link++) stream[stream.size() - 2].entry[link].train_start = 1'b1;
    drain("lockstep", 0);
  endtask

  initial begin
    string only;
    if (!$value$plusargs("plant=%d", planted)) planted = 0;
    if (!$value$plusargs("test=%s", only)) only = "all";
    if (only == "all" || only == "basic")        test_basic(M == 64 ? 3 : 6);
    if (M == 64 && only == "provisional")        test_provisional(FRAME_SLOTS - 600, 1);
    if (M == 16) begin
      if (only == "all" || only == "stuck")      test_stuck_high();
      if (only == "all" || only == "low")        test_all_low();
      if (only == "all" || only == "late")       test_late_and_lost();
      if (only == "all" || only == "drops")      test_drops();
      if (only == "all" || only == "race")       test_release_race(0);
      if (only == "all" || only == "race")       test_release_race(-1);
      if (only == "all" || only == "linkstart")  test_link_reset_at_start();
      if (only == "all" || only == "linkmid")    test_link_reset_mid_frame();
      if (only == "all" || only == "abandon")    test_abandon_next_full();
      if (only == "all" || only == "claim")      test_abandon_at_claim();
      if (only == "all" || only == "trainstart") test_train_start_mid_frame();
      if (only == "all" || only == "reset")      test_core_reset();
      if (only == "all" || only == "boundary")   test_lost_at_boundary();
      if (only == "all" || only == "stucklow")   test_half_stuck_low();
      if (only == "all" || only == "silent")     test_half_silent_in_gap();
      if (only == "all" || only == "stuckmid")   test_stuck_high_mid_frame();
      if (only == "all" || only == "single")     test_single_word();
      if (only == "all" || only == "overrun")    test_overrun_rule();
      if (only == "all" || only == "relock")     test_relock_one_word(5, 1);
      if (only == "all" || only == "relock")     test_relock_one_word(10, -1);
      if (only == "all" || only == "relock")     test_relock_two_words();
      if (only == "all" || only == "common")     test_common_move(1);
      if (only == "all" || only == "common")     test_common_move(-1);
      if (only == "all" || only == "nogap")      test_relock_no_gap(1'b0);
      if (only == "all" || only == "nogap")      test_relock_no_gap(1'b1);
      if (only == "all" || only == "slip")       test_slip_gaps(5, 1);
      if (only == "all" || only == "slip")       test_slip_gaps(9, -1);
      if (only == "all" || only == "slipnogap")  test_slip_no_gap();
      if (only == "all" || only == "missed")     test_rise_missed();
      if (only == "all" || only == "provisional") test_provisional(100, 1);
      if (only == "all" || only == "provisional") test_provisional(100, -1);
      if (only == "all" || only == "provisional") test_provisional(FRAME_SLOTS - 1, 1);
      if (only == "all" || only == "provisional") test_provisional(FRAME_SLOTS - 1, 1, 1'b1);
      if (only == "all" || only == "provisional") test_provisional(FRAME_SLOTS - 1, -1, 1'b1);
      if (only == "all" || only == "grid")       test_grid_no_gap();
      if (only == "all" || only == "gaplesscut") test_gapless_last_slot();
      if (only == "all" || only == "grid")       test_grid_gaps(0);
      if (only == "all" || only == "grid")       test_grid_gaps(2);
      if (only == "all" || only == "riserelock") test_rise_relock(0);
      if (only == "all" || only == "riserelock") test_rise_relock(1);
      if (only == "all" || only == "riserelock") test_rise_relock(-1);
      if (only == "all" || only == "unseen")     test_unseen_frame();
      if (only == "all" || only == "unseen")     test_unseen_at_end();
      if (only == "all" || only == "nogapstart") test_boundary_no_gap(1'b0);
      if (only == "all" || only == "nogapstart") test_boundary_no_gap(1'b1);
      if (only == "all" || only == "dropout")    test_common_dropout(0);
      if (only == "all" || only == "dropout")    test_common_dropout(40);
      if (only == "all" || only == "forcedgap")  test_forced_in_gap();
      if (only == "all" || only == "latereturn") test_late_return(40, 16, 11);
      if (only == "all" || only == "latereturn") test_late_return(133, 11, 11);
      if (only == "all" || only == "latereturn") test_late_return(134, 11, 11);
      if (only == "all" || only == "pastend")    test_restart_past_end();
      if (only == "all" || only == "nogapflag")  test_gap_zero_return();
      if (only == "all" || only == "wholerun")   test_gap_after_whole_frame();
      if (only == "all" || only == "fromgap")    test_return_from_gap();
      if (only == "all" || only == "secondreturn") test_second_return();
      if (only == "all" || only == "legalgap")   test_legal_gap_zero();
      if (only == "all" || only == "latergaps")  test_longer_later_gaps();
      if (only == "all" || only == "onegap")     test_one_slot_gap();
      if (only == "all" || only == "runnumber")  test_run_number();
      if (only == "all" || only == "runkeep")    test_run_keep();
      if (only == "all" || only == "runskip")    test_run_skip();
      if (only == "all" || only == "lastspan")   test_last_span(1'b0);
      if (only == "all" || only == "lastspan")   test_last_span(1'b1);
      if (only == "all" || only == "cuthalf")    test_cut_half(1020, 1, 1'b0, 1'b1);
      if (only == "all" || only == "cuthalf")    test_cut_half(1100, 1, 1'b0, 1'b0);
      if (only == "all" || only == "restartrace") test_cut_half(1083 + READ_DELAY, 0, 1'b1, 1'b0);
      if (only == "all" || only == "restartrace") test_cut_half(1083 + READ_DELAY, -1, 1'b1, 1'b1);
      if (only == "all" || only == "cutabandon") test_cut_abandon();
      if (only == "all" || only == "fallgapless") test_fall_gapless(1'b0);
      if (only == "all" || only == "fallfirst")  test_fall_gapless(1'b1);
      if (only == "all" || only == "fallcut")    test_fall_cut(1'b0);
      if (only == "all" || only == "fallcut")    test_fall_cut(1'b1);
      if (only == "all" || only == "fallbefore") test_fall_before();
      if (only == "all" || only == "fallnext")   test_fall_next(1'b0);
      if (only == "all" || only == "fallbase")   test_fall_next(1'b1);
      if (only == "lockstep")                    test_lockstep();
    end
    if (only == "all" || only == "period" || only == "periodforced") test_period_forced();
    if (only == "all" || only == "period" || only == "periodgapless") test_period_gapless();
    if (only == "all" || only == "period" || only == "periodfollow") test_period_follow();
    if (only == "all" || only == "period" || only == "periodrise")   test_period_rise();
    if (only == "all" || only == "period" || only == "periodearly")  test_period_early();
    if (only == "all" || only == "period" || only == "periodlate")   test_period_late();
    if (only == "all" || only == "period" || only == "periodnumbers") test_period_numbers();
    if (only == "all" || only == "period" || only == "periodzero")   test_period_zero();
    if (errors == 0) $display("PASS M=%0d", M);
    else             $display("FAIL M=%0d, %0d errors", M, errors);
    $finish;
  end

endmodule
