// Calls every function of the model's DPI-C package against a short scenario.
module dpi_test;
  import roc_model_dpi::*;

  string scenario;
  int    errors = 0;
  int    checks = 0;

  // CHECKS
  function automatic void expect_equal(string what, int actual, int expected);
    checks++;
    if (actual != expected) begin
      $display("FAIL %s: %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected);
      errors++;
    end
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] state, logic [7:0] data);
    logic [31:0] next = state ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  initial begin
    int          slot;
    int          length;
    int          pixel;
    logic [31:0] crc;
    logic [31:0] sent;

    if (!$value$plusargs("scenario=%s", scenario)) $fatal(1, "dpi_test: no +scenario= given");

    // SCENARIO
    expect_equal("load of a missing file", int'(roc_model_load({scenario, ".missing"}) != 0), 1);
    expect_equal("load", roc_model_load(scenario), 0);
    expect_equal("matrix", roc_model_param("matrix"), 16);
    expect_equal("frames", roc_model_param("frames"), 4);
    expect_equal("trains", roc_model_param("trains"), 2);
    expect_equal("lead", roc_model_param("lead"), 8);
    expect_equal("expect_drops", roc_model_param("expect_drops"), 0);
    expect_equal("unknown parameter", roc_model_param("colour"), -1);
    expect_equal("train 0 slots", roc_model_train_slots(0), 8 + 4 * 256 + 3 * 5);
    expect_equal("train 1 slots", roc_model_train_slots(1), 8 + 4 * 256 + 2 * 5);

    // LINKS
    expect_equal("lead word", roc_model_link_word(0, 3, 7), 0);
    expect_equal("start bit", roc_model_link_word(0, 3, 8) >> 9, 1);
    expect_equal("after the train", roc_model_link_word(0, 3, 1047), 0);
    expect_equal("trained", roc_model_trained(0, 5), 1);
    expect_equal("pattern word 0", roc_model_pattern_word(0), 'h200);
    expect_equal("pattern word 33", roc_model_pattern_word(33), 'h3FE);
    expect_equal("bridge train start", roc_model_bridge_entry(0, 3, 0), 'h800);
    expect_equal("bridge pixel", roc_model_bridge_entry(0, 3, 8), roc_model_link_word(0, 3, 8));

    // FRAMES
    expect_equal("frame count", roc_model_frame_count(0), 4);
    expect_equal("frame slot", roc_model_frame_slot(0, 1), 269);
    expect_equal("present", roc_model_present(0, 3), 'hFFFF);
    expect_equal("no frame 4", roc_model_present(0, 4), -1);
    expect_equal("frame number", roc_model_frame_number(0, 2), 2);
    expect_equal("no fifth frame", roc_model_frame_number(0, 4), -1);
    expect_equal("ASIC frame", roc_model_asic_frame(1, 3), 3);
    expect_equal("no ASIC frame", roc_model_asic_frame(1, 4), -1);
    expect_equal("not restarted", roc_model_abandoned_slot(0, 1), -1);

    // LANE FRAMES
    expect_equal("logical lane", roc_model_logical_lane(1, 2, 17), 9);
    length = roc_model_lane_frame_length();
    expect_equal("lane frame length", length, 160);
    expect_equal("header row", roc_model_lane_frame_byte(1, 2, 17, 0, 4), 17);
    expect_equal("header sequence", roc_model_lane_frame_byte(1, 2, 17, 0, 8), 81);
    expect_equal("header sequence bits 23:16", roc_model_lane_frame_byte(1, 2, 17, 0, 10), 0);
    expect_equal("header unconfirmed", roc_model_lane_frame_byte(1, 2, 17, 0, 11), 0);
    expect_equal("no overrun", roc_model_lane_frame_byte(1, 2, 17, 0, 5), 0);
    expect_equal("overrun", roc_model_lane_frame_byte(1, 2, 17, 1, 5), 1);
    expect_equal("past the end", roc_model_lane_frame_byte(1, 2, 17, 0, length), -1);

    // Row 17, column 0 is ASIC 8 at word 254
    slot  = roc_model_frame_slot(1, 2) + 254;
    pixel = roc_model_link_word(1, 8, slot) & 'h1FF;
    expect_equal("first pixel", roc_model_lane_frame_byte(1, 2, 17, 0, 12)
                 | ((roc_model_lane_frame_byte(1, 2, 17, 0, 13) & 1) << 8), pixel);

    crc = 32'hFFFFFFFF;
    for (int index = 0; index < length - 4; index++)
      crc = crc_update(crc, 8'(roc_model_lane_frame_byte(1, 2, 17, 1, index)));
    crc = ~crc;
    sent = 0;
    for (int index = 0; index < 4; index++)
      sent |= 32'(roc_model_lane_frame_byte(1, 2, 17, 1, length - 4 + index)) << (8 * index);
    expect_equal("crc", int'(sent), int'(crc));

    // LANE MAP
    expect_equal("identity", roc_model_physical_lane(0, 27), 3);
    expect_equal("failover", roc_model_map_switch(0, 39, 3, 12), 0);
    expect_equal("failover again", roc_model_map_switch(0, 39, 3, 12), 0);
    expect_equal("before the failover", roc_model_physical_lane(0, 27), 3);
    expect_equal("at the failover", roc_model_physical_lane(0, 39), 12);
    expect_equal("next train", roc_model_physical_lane(1, 3), 12);
    expect_equal("spare held", roc_model_map_switch(0, 40, 4, 12), -1);
    expect_equal("lane of another logical lane", roc_model_map_switch(0, 43, 6, 12), -1);
    expect_equal("lane out of range", roc_model_map_switch(0, 44, 8, 13), -1);
    expect_equal("into the freed lane", roc_model_map_switch(0, 41, 5, 3), 0);
    expect_equal("lane 5 before its switch", roc_model_physical_lane(0, 29), 5);
    expect_equal("lane 5 after its switch", roc_model_physical_lane(0, 53), 3);
    expect_equal("freed lane twice", roc_model_map_switch(0, 40, 4, 3), -1);
    expect_equal("swap ends", roc_model_map_switch(0, 63, 3, 5), 0);
    expect_equal("spare free again", roc_model_physical_lane(0, 75), 5);
    expect_equal("physical lane before load", roc_model_physical_lane(-1, 3), -1);

    // CORE CUTS
    expect_equal("cut", roc_model_core_cut(0, 2, 50), 0);
    expect_equal("cut on another lane", roc_model_core_cut(0, 2, 51), -1);
    expect_equal("cut before any", roc_model_core_cut(0, 3, -1), 0);
    expect_equal("last before the cut", roc_model_lane_frame_lost(0, 1, 18), 0);
    expect_equal("after the cut", roc_model_lane_frame_lost(0, 1, 30), 1);
    expect_equal("later frame", roc_model_lane_frame_lost(0, 3, 2), 1);
    expect_equal("uncut lane", roc_model_lane_frame_lost(0, 1, 17), 0);
    expect_equal("lane cut before any", roc_model_lane_frame_lost(0, 0, 3), 1);
    expect_equal("next train", roc_model_lane_frame_lost(1, 1, 30), 0);
    expect_equal("no frame 4", roc_model_lane_frame_lost(0, 4, 0), -1);
    expect_equal("no row 32", roc_model_lane_frame_lost(0, 1, 32), -1);

    // 8B/10B
    expect_equal("encode K28.5", roc_model_encode_symbol('hBC, 1, 0), 'b1_0011111010);
    expect_equal("encode bad control", roc_model_encode_symbol('h01, 1, 0), -1);
    expect_equal("decode K28.5", roc_model_decode_symbol('b1100000101, 1), 'h1BC);
    expect_equal("decode wrong disparity", roc_model_decode_symbol('b1100000101, 0), -1);

    // PHASE MOVES AND PATTERN ERRORS
    if ($value$plusargs("phase_scenario=%s", scenario)) begin
      expect_equal("load phase scenario", roc_model_load(scenario), 0);
      expect_equal("phase move", roc_model_phase_move(0, 3, 0), 361 * 16 + 1);
      expect_equal("no second move", roc_model_phase_move(0, 3, 1), -1);
      expect_equal("no move", roc_model_phase_move(1, 3, 0), -1);
      expect_equal("bit offset", roc_model_bit_offset(0, 10), 1);
      expect_equal("no bit offset", roc_model_bit_offset(0, 9), -1);
      expect_equal("no pattern errors", roc_model_param("pattern_errors"), 0);
      expect_equal("no pattern error", roc_model_pattern_error(0, 3, 0), -1);
    end
    if ($value$plusargs("error_scenario=%s", scenario)) begin
      expect_equal("load error scenario", roc_model_load(scenario), 0);
      expect_equal("pattern error", roc_model_pattern_error(0, 7, 0), 90850);
      expect_equal("one pattern error", roc_model_pattern_error(0, 7, 1), -1);
      expect_equal("pattern error of another link", roc_model_pattern_error(0, 2, 0), 90600);
    end

    // RELOCK TAKEN FROM THE DESIGN
    // Link 5 returns 6.5 bits late at slot 361. On its own the model notes the rise there, loses
    // lock on the errors at the old phase and relocks at the noted phase 17 slots after the rise,
    // so the link is back from frame 2. Trained
    // at D = 73, the design relocks it at slot 1000 with D = 69, one word early, and the core
    // takes its entries one slot later from frame 4 on.
    if ($value$plusargs("relock_scenario=%s", scenario)) begin
      expect_equal("load relock scenario", roc_model_load(scenario), 0);
      expect_equal("jitter", roc_model_param("jitter"), 100);
      expect_equal("fractional move", roc_model_param("integer_moves"), 0);
      expect_equal("move in eighths", roc_model_phase_eighths(0, 5, 0), 52);
      expect_equal("move rounded", roc_model_phase_move(0, 5, 0), 361 * 16 + 7);
      expect_equal("own relock absent at the return", roc_model_present(0, 1), 'hFFDF);
      expect_equal("own relock at the noted phase", roc_model_present(0, 2), 'hFFFF);
      expect_equal("own relock before frame 3", roc_model_present(0, 3), 'hFFFF);
      expect_equal("trained delay off its bit offset", roc_model_trained_delay(0, 5, 74), -1);
      expect_equal("trained delay", roc_model_trained_delay(0, 5, 73), 0);
      expect_equal("relock without a move", roc_model_relock(0, 5, 300, 73), -1);
      expect_equal("relock off the move", roc_model_relock(0, 5, 1000, 71), -1);
      expect_equal("relock", roc_model_relock(0, 5, 1000, 69), 0);
      expect_equal("absent until the relock", roc_model_present(0, 3), 'hFFDF);
      expect_equal("present after it", roc_model_present(0, 4), 'hFFFF);
      expect_equal("confirmed", roc_model_lane_frame_byte(0, 4, 0, 0, 11), 0);
      expect_equal("realigned entry", roc_model_bridge_entry(0, 5, 1000), 'h3400);
      expect_equal("lost entry", roc_model_bridge_entry(0, 5, 999), 'h400);
      expect_equal("expectations", roc_model_check_expectations(0), 0);
      // Image row 0, column 80 is ASIC 5 word 0, pixel 80 of the payload at bit 720
      pixel = roc_model_link_word(0, 5, roc_model_frame_slot(0, 4)) & 'h1FF;
      expect_equal("moved pixel", roc_model_lane_frame_byte(0, 4, 0, 0, 12 + 90)
                   | ((roc_model_lane_frame_byte(0, 4, 0, 0, 12 + 91) & 1) << 8), pixel);
    end

    // EYE SCAN TAKEN FROM THE DESIGN
    // Link 2 of the first scenario is scanned from slot 300 and searches from slot 400 on. The
    // search ends after the last frame starts, so the link is absent from frame 1 on.
    void'($value$plusargs("scenario=%s", scenario));
    expect_equal("load again", roc_model_load(scenario), 0);
    expect_equal("scan running", roc_model_scan(0, 2, 300, -1), 0);
    expect_equal("scan loss entry", roc_model_bridge_entry(0, 2, 300), 'h2400);
    expect_equal("absent in the scan", roc_model_present(0, 1), 'hFFFB);
    expect_equal("second scan of the link", roc_model_scan(0, 2, 350, 380), -1);
    expect_equal("scan end", roc_model_scan(0, 2, 300, 400), 0);
    expect_equal("scan end moved", roc_model_scan(0, 2, 300, 500), -1);
    expect_equal("searching after the scan", roc_model_bridge_entry(0, 2, 400), 'h400);
    expect_equal("absent after the scan", roc_model_present(0, 3), 'hFFFB);

    if (errors != 0) $fatal(1, "dpi_test: %0d of %0d checks failed", errors, checks);
    $display("dpi_test: %0d checks passed", checks);
    $finish;
  end

endmodule
