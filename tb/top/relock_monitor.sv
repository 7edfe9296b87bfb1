// Relock monitor: link events at the speed bridges, relock window and hand-off to the model.
`timescale 1ps/1ps
module relock_monitor
  import tb_pkg::*;
  import roc_model_dpi::*;
  import relock_pkg::*;
#(
  parameter int M = 16,
  parameter int RELOCK_BOUND_SLOTS = 1378  // return to the decision of the realigning search
) (
  input logic             clk_link,
  input logic [LINKS-1:0] write,
  input logic [17:0]      entry [LINKS],
  input logic [4:0]       word_offset [LINKS],
  input logic [3:0]       bit_offset [LINKS],

  // image headers, clk_core
  input logic             clk_core,
  input logic             image_valid,
  input logic [15:0]      image_train,
  input logic [15:0]      image_frame,
  input logic [15:0]      image_present,
  input logic [15:0]      image_unconfirmed,
  input logic             half_full,      // a frame buffer half turns FULL
  input logic [15:0]      full_train,
  input logic [15:0]      full_frame,
  input logic [15:0]      full_present    // links present in that frame
);

  localparam int LOCKED = 1;
  localparam int LOCK_LOST = 2;
  localparam int REALIGNED = 3;
  localparam int SAMPLE_CYCLES = 12;   // new delay settled after the realigned entry
  localparam int KEEP_SLOTS = 80;      // a link still locked this long after a move kept lock
  localparam int TWO_FRAMES = 2 * M * M;
  localparam int FULL_MATRIX = 64;     // two frame times fail a case at full size only

  typedef struct {
    int train;
    int link;
    int slot;
    int code;
    int delay_before;
    int delay_after;
  } link_event_t;

  link_event_t events [$];
  int train_of [LINKS];
  int slot_of [LINKS];
  int delay_of [LINKS];          // at the train start and after each realignment
  int pending [LINKS];           // event waiting for its new delay, -1 when none
  int countdown [LINKS];
  bit hand_off;
  int handed;
  int far_neighbours;
  bit planted_delay;   // +plant=relock_delay expects two bits more at every realignment
  int frame_shift;     // +plant=frame_number takes the next ASIC frame as the source of every header
  int word_shift;      // +plant=pixel_word takes the next ASIC word as the source of every pixel

  initial begin
    string path;
    if ($value$plusargs("scenario=%s", path)) load(path);
    if (load_error != "") begin
      check(0, load_error);
      summary();
      $fatal(1, "%s", load_error);
    end
    hand_off = design_relocks();
    if ($value$plusargs("plant=%s", path)) begin
      planted_delay = path == "relock_delay";
      frame_shift = path == "frame_number" ? 1 : 0;
      word_shift = path == "pixel_word" ? 1 : 0;
    end
    foreach (train_of[link]) begin
      train_of[link] = -1;
      pending[link] = -1;
    end

    // the model has loaded the scenario by now
    #1ps;
    compare_moves();
    if (hand_off) note("the model takes its relocks from the design");
  end

  // The ASIC models read the moves from the scenario file, the model parses them itself.
  function automatic void compare_moves();
    int trains = roc_model_param("trains");
    int listed;
    int index;
    int slot;
    check(roc_model_param("jitter") == jitter_ps,
          $sformatf("jitter of %0d ps in the ASIC models, %0d ps in the model", jitter_ps, roc_model_param("jitter")));
    for (int train = 0; train < trains; train++)
      for (int link = 0; link < LINKS; link++) begin
        index = 0;
        foreach (moves[move])
          if (moves[move].train == train && moves[move].link == link) begin
            slot = roc_model_phase_move(train, link, index) >> 4;
            check(slot == moves[move].slot && roc_model_phase_eighths(train, link, index) == moves[move].eighths,
                  $sformatf("move %0d of link %0d in train %0d: %s bits at slot %0d, the model has %0d eighths at slot %0d",
                            index, link, train, bits_text(moves[move].eighths), moves[move].slot,
                            roc_model_phase_eighths(train, link, index), slot));
            index++;
            listed++;
          end
        check(roc_model_phase_move(train, link, index) < 0,
              $sformatf("the model has more than %0d moves of link %0d in train %0d", index, link, train));
      end
    note($sformatf("%0d phase moves, jitter %0d ps", listed, jitter_ps));
  endfunction

  function automatic int delay(input int link);
    return 10 * int'(word_offset[link]) + int'(bit_offset[link]);
  endfunction

  // BRIDGE WRITES
  always @(posedge clk_link) begin
    for (int link = 0; link < LINKS; link++) begin
      if (pending[link] >= 0) countdown[link]--;
      if (pending[link] >= 0 && countdown[link] == 0) begin
        events[pending[link]].delay_after = delay(link);
        delay_of[link] = delay(link);
        relocked(pending[link]);
        pending[link] = -1;
      end
      if (write[link]) begin
        automatic int code = int'(entry[link][14:12]);
        if (entry[link][11]) begin
          train_of[link]++;
          slot_of[link] = 0;
          delay_of[link] = delay(link);
          if (roc_model_trained(train_of[link], link) == 1)
            check(roc_model_trained_delay(train_of[link], link, delay_of[link]) == 0,
                  $sformatf("model takes delay %0d of link %0d in train %0d", delay_of[link], link, train_of[link]));
        end else begin
          slot_of[link]++;
        end
        if (hand_off && train_of[link] >= 0) kept_lock(link);
        if (code != 0 && train_of[link] >= 0) begin
          events.push_back('{train_of[link], link, slot_of[link], code, delay_of[link], -1});
          if (code == REALIGNED) begin
            pending[link] = events.size() - 1;
            countdown[link] = SAMPLE_CYCLES;
          end
        end
      end
    end
  end

  // MOVES THROUGH WHICH LOCK WAS KEPT
  // A move that keeps the start bits in place, within a bit of a whole word, may keep lock. The
  // model cannot tell on which side of the bit the stored sampling point reads it, so a link
  // that has not lost lock 80 slots after its move hands the whole word to the model.
  function automatic void kept_lock(input int link);
    int low;
    int high;
    int bits;
    bit lost;
    foreach (moves[move]) begin
      if (moves[move].link != link || moves[move].train != train_of[link] ||
          moves[move].slot + KEEP_SLOTS != slot_of[link])
        continue;
      lost = 0;
      foreach (events[index])
        if (events[index].link == link && events[index].train == train_of[link] &&
            events[index].slot >= moves[move].slot && events[index].code == LOCK_LOST)
          lost = 1;
      low = moves[move].eighths / EIGHTHS;
      high = (moves[move].eighths + EIGHTHS - 1) / EIGHTHS;
      bits = low % 10 == 0 ? low : high % 10 == 0 ? high : -1;
      if (lost || bits < 0) continue;
      note($sformatf("link %0d train %0d kept lock through its move of %s bits at slot %0d, read as %0d bits",
                     link, train_of[link], bits_text(moves[move].eighths), moves[move].slot, bits));
      check(roc_model_move_read(train_of[link], link, moves[move].slot, bits) == 0,
            $sformatf("model takes the move of link %0d at slot %0d as %0d bits", link, moves[move].slot, bits));
    end
  endfunction

  // IMAGES OF THE DESIGN
  // Present and unconfirmed masks of every image, as its lane frame headers carry them
  logic [31:0] image_masks [longint];

  always @(posedge clk_core)
    if (image_valid && !image_masks.exists(image_key(int'(image_train), int'(image_frame))))
      image_masks[image_key(int'(image_train), int'(image_frame))] = {image_unconfirmed, image_present};

  // The header waits at the crossbar while a lane reset is held, so the number is timed when the
  // half turns FULL.
  always @(posedge clk_core)
    if (half_full) check_frame_number(int'(full_train), int'(full_frame), full_present == '0);

  function automatic bit design_present(input int train, input int frame, input int link);
    if (!image_masks.exists(image_key(train, frame))) return 0;
    return image_masks[image_key(train, frame)][link];
  endfunction

  function automatic bit design_unconfirmed(input int train, input int frame, input int link);
    if (!image_masks.exists(image_key(train, frame))) return 0;
    return image_masks[image_key(train, frame)][16 + link];
  endfunction

  // FRAME NUMBERS
  // An image is complete one slot after its last slot, so its half turns FULL less than half a
  // frame time after the ASICs sent the last word of their frame of that number, and not before
  // they sent half of it. A number one off misses this window by a frame time. An image without a
  // present link holds no ASIC word, and its frame can end off the ASICs' frame: a frame that the
  // next frame's rise cuts is complete at the cut, before the ASICs have sent the rest of their
  // frame, and a frame started at a return ends up to a frame after theirs. Such an image needs
  // only that the ASICs have started its frame.
  localparam realtime HALF_FRAME = M * M / 2 * LINK_WORD_TIME;
  int numbered;
  realtime latency_low;
  realtime latency_high;

  function automatic void check_frame_number(input int header_train, input int frame, input bit none_present);
    int train = model_train_of(header_train);
    longint key = layout_key(train, frame + frame_shift);
    realtime latency;
    if (none_present) begin
      check(asic_first.exists(key),
            $sformatf("image train %0d frame %0d full at %0.2f us with no link present, the ASICs have started frame %0d of train %0d",
                      header_train, frame, $realtime / 1us, frame + frame_shift, train));
      return;
    end
    if (!asic_first.exists(key) || !asic_last.exists(key)) begin
      check(0, $sformatf("image train %0d frame %0d full at %0.2f us, the ASICs have not sent frame %0d of train %0d",
                         header_train, frame, $realtime / 1us, frame + frame_shift, train));
      return;
    end
    latency = $realtime - asic_last[key];
    check($realtime > asic_first[key] + HALF_FRAME && latency < HALF_FRAME,
          $sformatf("image train %0d frame %0d full at %0.2f us, the ASICs sent frame %0d from %0.2f to %0.2f us",
                    header_train, frame, $realtime / 1us, frame + frame_shift, asic_first[key] / 1us,
                    asic_last[key] / 1us));
    if (numbered == 0 || latency < latency_low) latency_low = latency;
    if (numbered == 0 || latency > latency_high) latency_high = latency;
    numbered++;
  endfunction

  // FRAME SOURCES
  // Every pixel of a present link must be the word that its ASIC sent at that place of the frame
  // with the header's number. A link with its unconfirmed bit set may carry other words, because
  // the core sets the bit where it cannot tell. The ASICs send their words column by column.
  localparam int SHIFTS [3] = '{0, -1, 1};   // ASIC word taken for a pixel, relative to its own
  // A string ternary of two lengths comes out padded with a space in Verilator.
  string direction [2] = '{"early", "late"};
  int rows_exact;
  int rows_marked_exact;
  int rows_marked_off;

  function automatic int payload_pixel(input byte unsigned payload [], input int pixel);
    int bit_index = 9 * pixel;
    int pair = int'(payload[bit_index / 8]) | (int'(payload[bit_index / 8 + 1]) << 8);
    return (pair >> (bit_index % 8)) & 'h1FF;
  endfunction

  function automatic void check_sources();
    byte unsigned payload [];
    int train;
    int frame;
    int row;
    int band;
    int asic_row;
    int start;
    int present;
    int marked;
    int link;
    int found;
    int column;
    int expected;
    bit match;
    payload = new[9 * M];
    foreach (received[index]) begin
      if (!(received[index].overrun ? received[index].match_overrun : received[index].match_clear)) continue;
      train = received[index].train;
      frame = received[index].frame;
      row = received[index].row;
      band = row / M;
      asic_row = band == 0 ? row : 2 * M - 1 - row;
      start = asic_frame_slot(train, frame + frame_shift);
      if (start < 0) begin
        check(0, $sformatf("train %0d frame %0d row %0d: the ASICs send no frame %0d", train, frame, row,
                           frame + frame_shift));
        continue;
      end
      present = roc_model_lane_frame_byte(train, frame, row, int'(received[index].overrun), 6) |
                (roc_model_lane_frame_byte(train, frame, row, int'(received[index].overrun), 7) << 8);
      marked = roc_model_lane_frame_byte(train, frame, row, int'(received[index].overrun), 11);
      if (((present >> (8 * band)) & 'hFF) == 0) continue;
      foreach (payload[byte_index])
        payload[byte_index] = 8'(roc_model_lane_frame_byte(train, frame, row, int'(received[index].overrun),
                                                          12 + byte_index));
      for (int group = 0; group < 8; group++) begin
        link = 8 * band + group;
        if (!present[link]) continue;
        found = 2;
        for (int shift = 0; shift < 3; shift++) begin
          match = 1;
          for (int image_column = 0; image_column < M && match; image_column++) begin
            column = band == 0 ? image_column : M - 1 - image_column;
            expected = roc_model_link_word(train, link, start + skew_of(train, link) + column * M + asic_row +
                                           word_shift + SHIFTS[shift]) & 'h1FF;
            if (payload_pixel(payload, group * M + image_column) != expected) match = 0;
          end
          if (match) begin
            found = SHIFTS[shift];
            break;
          end
        end
        if (found == 0 && marked[group]) rows_marked_exact++;
        else if (found == 0) rows_exact++;
        else if (marked[group]) rows_marked_off++;
        check(found == 0 || marked[group],
              $sformatf("train %0d frame %0d row %0d link %0d: %s", train, frame, row, link,
                        found == 2 ? $sformatf("pixels are not those of ASIC frame %0d", frame + frame_shift) :
                        $sformatf("pixels one word %s without the unconfirmed bit", direction[found < 0])));
      end
    end
    note($sformatf("frame sources: %0d link rows of present links as their ASICs sent them, %0d of them unconfirmed, %0d off and unconfirmed",
                   rows_exact + rows_marked_exact, rows_marked_exact, rows_marked_off));
  endfunction

  // RELOCK WINDOW
  // The search keeps the phase nearest to the stored delay, 4 bits earlier to 5 bits later. After
  // a fractional move the re-centred tap may lie in either neighbouring bit, because the window
  // is cut where the stored tap is near an end of the line. Every pick of the far neighbour is
  // counted, since the interface note allows it at a half bit only. A realignment at a rise from
  // idle fixes bit and word, so there the whole move is allowed as well.
  function automatic int nearest(input int bits);
    int phase = ((bits % 10) + 10) % 10;
    return phase > 5 ? phase - 10 : phase;
  endfunction

  function automatic void relocked(input int index);
    link_event_t found = events[index];
    int moved;
    int returned = -1;
    int change = found.delay_after - found.delay_before;
    int low;
    int high;
    int previous = -1;
    int status;
    int rise = -1;
    bit lost;
    string far;

    // moves since the link's last realignment in this train
    foreach (events[other])
      if (other < index && events[other].link == found.link && events[other].train == found.train &&
          events[other].code == REALIGNED)
        previous = events[other].slot;
    foreach (moves[move])
      if (moves[move].link == found.link && moves[move].train == found.train &&
          moves[move].slot > previous && moves[move].slot <= found.slot) begin
        moved += moves[move].eighths;
        returned = moves[move].slot;
      end
    foreach (returns[fault])
      if (returns[fault].link == found.link && returns[fault].train == found.train &&
          returns[fault].slot > previous && returns[fault].slot <= found.slot && returns[fault].slot > returned)
        returned = returns[fault].slot;

    if (planted_delay) moved += 2 * EIGHTHS;
    low = nearest(moved / EIGHTHS);
    high = nearest((moved + EIGHTHS - 1) / EIGHTHS);
    if (change != nearest((moved + EIGHTHS / 2) / EIGHTHS) && moved % EIGHTHS != EIGHTHS / 2 &&
        change != (moved + EIGHTHS / 2) / EIGHTHS) begin
      far_neighbours++;
      far = ", the far neighbour";
    end
    note($sformatf("link %0d train %0d realigned at slot %0d, delay %0d to %0d, moved %s bits since slot %0d%s",
                   found.link, found.train, found.slot, found.delay_before, found.delay_after, bits_text(moved),
                   returned, far));
    check(change == low || change == high || change == moved / EIGHTHS || change == (moved + EIGHTHS - 1) / EIGHTHS,
          $sformatf("link %0d realigned at slot %0d with delay %0d, %0d from %0d, move of %s bits allows %0d or %0d, or %0d or %0d at a rise",
                    found.link, found.slot, found.delay_after, change, found.delay_before, bits_text(moved),
                    low, high, moved / EIGHTHS, (moved + EIGHTHS - 1) / EIGHTHS));

    // A link that kept lock since its return, with constant pixels whose phases all pass, can
    // realign only at its next rise, the next frame start that its ASIC sends. That slot, or one
    // on either side of it, is allowed beyond the bound.
    foreach (events[other])
      if (events[other].link == found.link && events[other].train == found.train && events[other].slot > previous &&
          events[other].slot <= found.slot && events[other].code == LOCK_LOST)
        lost = 1;
    for (int frame = frame_count - 1; frame >= 0; frame--)
      if (asic_frame_slot(found.train, frame) >= 0 &&
          asic_frame_slot(found.train, frame) + skew_of(found.train, found.link) > returned)
        rise = asic_frame_slot(found.train, frame) + skew_of(found.train, found.link);
    check(returned >= 0 && (found.slot - returned <= RELOCK_BOUND_SLOTS ||
                            (!lost && rise >= 0 && found.slot >= rise - 1 && found.slot <= rise + 1)),
          $sformatf("link %0d realigned at slot %0d, %0d slots after its return at slot %0d, bound %0d",
                    found.link, found.slot, found.slot - returned, returned, RELOCK_BOUND_SLOTS));
    // where the model follows the search itself, it checks the relock against its own
    status = roc_model_relock(found.train, found.link, found.slot, found.delay_after);
    check(status == 0, $sformatf("model takes the relock of link %0d at slot %0d, delay %0d", found.link,
                                 found.slot, found.delay_after));
    handed++;
  endfunction

  // CASES
  // A case is a link whose signal returns, from a stuck_low fault or with a phase move, inside
  // the train. It passes when the link is present from a frame after the return to the end of
  // the train, at the latest from the first frame that the ASICs start two frame times after the
  // return, and either relocks within two frame times or rejoins with its unconfirmed bit. Short
  // frames are reported against their own two frame times, which a search with its fixed
  // re-centring cannot meet, and the scenario's expectations decide there.
  function automatic real slot_us(input int slots);
    return real'(slots) * LINK_WORD_TIME / 1us;
  endfunction

  function automatic void report(input string scenario);
    move_t cases [$];
    bit found;
    check_sources();
    note($sformatf("frame numbers: %0d images full within their ASIC frames, %0.2f to %0.2f us after the last word",
                   numbered, latency_low / 1us, latency_high / 1us));
    foreach (returns[index]) cases.push_back(returns[index]);
    // A move inside a dropout shows at the return, so it joins that case.
    foreach (moves[index]) begin
      found = 0;
      foreach (cases[other])
        if (cases[other].link == moves[index].link && cases[other].train == moves[index].train && !found &&
            (cases[other].first >= 0 ? moves[index].slot >= cases[other].first && moves[index].slot <= cases[other].slot
                                     : cases[other].slot == moves[index].slot)) begin
          cases[other].eighths += moves[index].eighths;
          found = 1;
        end
      if (!found) cases.push_back(moves[index]);
    end
    cases.sort(item) with (64'(item.train) * 64'h1_0000_0000 + 64'(item.slot) * 64 + 64'(item.link));
    foreach (cases[index]) report_case(scenario, cases[index]);
    note($sformatf("%0d relocks handed to the model, %0d of them at the far neighbour of a fractional move",
                   handed, far_neighbours));

    // expect_link and expect_relock of a train with relocks from the design
    if (hand_off)
      for (int train = 0; train < roc_model_param("trains"); train++)
        check(roc_model_check_expectations(train) == 0,
              $sformatf("train %0d meets the expectations of the scenario", train));
  endfunction

  function automatic void report_case(input string scenario, input move_t found);
    int frames = frame_count;
    int required = -1;
    int rejoin = -1;
    int relock = -1;
    int relock_code;
    bit lost;
    bit pass;
    bit unconfirmed;
    string relock_text;
    string rejoin_text;
    string verdict;

    if (found.slot >= roc_model_train_slots(found.train)) return;
    for (int frame = frames - 1; frame >= 0; frame--)
      if (asic_frame_slot(found.train, frame) >= found.slot + TWO_FRAMES) required = frame;
    for (int frame = frames - 1; frame >= 0; frame--) begin
      if (asic_frame_slot(found.train, frame) <= found.slot) break;
      if (!design_present(found.train, frame, found.link)) break;
      rejoin = frame;
    end
    foreach (events[index])
      if (events[index].link == found.link && events[index].train == found.train &&
          events[index].slot >= found.slot &&
          (rejoin < 0 || events[index].slot < asic_frame_slot(found.train, rejoin))) begin
        if (events[index].code == LOCK_LOST) lost = 1;
        if (events[index].code == LOCKED || events[index].code == REALIGNED) begin
          relock = events[index].slot;
          relock_code = events[index].code;
        end
      end

    if (relock >= 0)
      relock_text = $sformatf("%s at slot %0d, relock %0.2f us", relock_code == REALIGNED ? "realigned" : "locked",
                              relock, slot_us(relock - found.slot));
    else if (!lost)
      relock_text = "lock kept, relock 0.00 us";
    else
      relock_text = "no relock";
    if (rejoin >= 0) begin
      unconfirmed = design_unconfirmed(found.train, rejoin, found.link);
      rejoin_text = $sformatf("rejoin %0.2f us in frame %0d", slot_us(asic_frame_slot(found.train, rejoin) - found.slot),
                              rejoin);
      if (unconfirmed) rejoin_text = {rejoin_text, " unconfirmed"};
    end else begin
      rejoin_text = "no rejoin";
    end
    // A link that has not relocked in time passes only while it is sent with its unconfirmed bit.
    pass = rejoin >= 0 && (required < 0 || rejoin <= required) &&
           ((relock < 0 ? !lost : relock - found.slot <= TWO_FRAMES) || unconfirmed);
    verdict = pass ? "pass" : "miss";
    if (!pass && rejoin < 0 && required < 0) verdict = "miss, the train ends before two frame times";
    $display("relock %s link %0d train %0d: move %s bits at slot %0d, %s, %s, two frame times %0.2f us, %s",
             scenario, found.link, found.train, bits_text(found.eighths), found.slot, relock_text, rejoin_text,
             slot_us(TWO_FRAMES), verdict);
    if (M == FULL_MATRIX)
      check(pass, $sformatf("link %0d of train %0d relocks and rejoins within two frame times of its return at slot %0d",
                            found.link, found.train, found.slot));
  endfunction

endmodule
