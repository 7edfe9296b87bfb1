// Lane deserializer, 8b/10b decoder and lane frame checker of the testbench.
`timescale 1ps/1ps

// LANE TEST PATTERN STATE
// Shared by the receivers and the host driver in lane_map_check.
package lane_test_pkg;

  localparam int PHYSICAL_LANES = 13;
  localparam int LEAVE_SYMBOLS = 32;       // K28.5 after a test before a lane frame
  localparam int PATTERN_LOCK_BITS = 64;   // bits that follow PRBS-7 before the checker locks
  localparam int PATTERN_LOSS_ERRORS = 4;  // errors within PATTERN_LOSS_WINDOW bits lose the lock
  localparam int PATTERN_LOSS_WINDOW = 64;

  // Set by the driver from an accepted LANE_TEST write until the write that clears it or a lane
  // reset. The receiver then takes the first code group that is not 8b/10b as the pattern start.
  bit test_expected [PHYSICAL_LANES];

  // RECEIVER FIGURES
  bit pattern_locked [PHYSICAL_LANES];
  int pattern_locks [PHYSICAL_LANES];      // lock gained
  int pattern_losses [PHYSICAL_LANES];     // lock lost while the test was expected
  longint pattern_bits [PHYSICAL_LANES];   // bits checked while locked
  int pattern_errors [PHYSICAL_LANES];     // bits that differ from the generator
  int pattern_starts [PHYSICAL_LANES];     // first non-8b/10b code group after a test write
  int leaves [PHYSICAL_LANES];             // K28.5 at negative disparity found after a test
  int leave_short [PHYSICAL_LANES];        // lane frames that followed a test too soon

  // PRBS-7, x^7 + x^6 + 1, so every bit is the sum of the bits 6 and 7 before it
  function automatic logic prbs_next(input logic [6:0] history);   // bit 0 the latest
    return history[5] ^ history[6];
  endfunction

endpackage

module lane_receiver
  import tb_pkg::*;
  import roc_model_dpi::*;
  import lane_test_pkg::*;
#(
  parameter int      LANE = 0,
  parameter int      M = 16,
  parameter bit      SPARE = 0,
  parameter realtime SAMPLE_DELAY = 417ps  // a quarter bit after each lane_clk edge
) (
  input logic lane_clk,
  input logic lane_data,
  input logic resynchronize,   // drop alignment, used around resets
  input logic enable
);

  localparam int ROWS = 2 * M;
  localparam int FRAME_BYTES = 12 + 9 * M + 4;

  // SAMPLING
  // The running disparity is carried from the first K28.5 after the lane reset and never taken
  // from a received code group, so every disparity error is counted, also one at a splice.
  localparam realtime CLOCK_PAUSE = 20ns;   // the lane clock stops while the lane domain is reset
  logic [9:0] window;
  int bit_phase;
  bit aligned;
  bit disparity;
  bit from_reset = 1;   // the next K28.5 is the first after a lane reset
  realtime last_edge = -1ns;
  int code_errors;
  int disparity_errors;
  int idles;       // K28.5 since the lane reset
  int idle_run;    // K28.5 since the last other symbol
  int others;
  int lane_frames;
  int starved;   // non-data symbols between SOP and EOP outside reset windows
  int restarts;

  // LANE FRAME STATE
  bit in_frame;
  logic [7:0] frame_bytes [$];
  int frame_faults;
  int header_index = -1;   // record in lane_headers of the lane frame in progress
  realtime sop_time;
  int sop_idles;
  int sop_idle_run;
  bit sop_disparity;

  // TEST PATTERN
  // Watch: a test write was accepted and 8b/10b goes on up to the first code group that is not
  // 8b/10b, where PRBS-7 starts. Hunt and locked: every bit goes to the PRBS-7 checker, which runs
  // its own generator once locked, so a single wrong bit counts one error. Once the test is no
  // longer expected, a K28.5 at negative disparity that two more K28.5 follow ends it.
  typedef enum int { PATTERN_OFF, PATTERN_WATCH, PATTERN_HUNT, PATTERN_LOCKED } pattern_e;
  localparam logic [9:0] PATTERN_FIRST = 10'b0000001000;   // first 10 bits from all ones, bit a left
  localparam int ERROR_DELAY = 40;   // bits, so that the K28.5 ending a test are not errors
  pattern_e pattern_state = PATTERN_OFF;
  logic [6:0] received_history;
  logic [6:0] generator;
  int pattern_run;
  longint pattern_bit_count;
  longint error_at [$];        // errors not yet counted
  longint recent_errors [$];   // errors within the loss window
  bit confirming;              // aligned on a K28.5 after a test, not yet confirmed
  int confirm_idles;
  int leave_idles = -1;        // K28.5 since a test ended, -1 when none is open

  function automatic void pattern_reset();
    pattern_state = PATTERN_OFF;
    pattern_locked[LANE] = 0;
    confirming = 0;
    error_at.delete();
    recent_errors.delete();
  endfunction

  function automatic void pattern_bit(input logic value);
    logic expected;
    pattern_bit_count++;
    while (error_at.size() > 0 && error_at[0] + longint'(ERROR_DELAY) <= pattern_bit_count) begin
      void'(error_at.pop_front());
      pattern_errors[LANE]++;
    end
    if (pattern_state == PATTERN_HUNT) begin
      pattern_run = prbs_next(received_history) == value ? pattern_run + 1 : 0;
      received_history = {received_history[5:0], value};
      if (pattern_run >= PATTERN_LOCK_BITS) begin
        pattern_state = PATTERN_LOCKED;
        pattern_locked[LANE] = 1;
        pattern_locks[LANE]++;
        generator = received_history;
        recent_errors.delete();
      end
      return;
    end

    expected = prbs_next(generator);
    generator = {generator[5:0], expected};
    received_history = {received_history[5:0], value};
    pattern_bits[LANE]++;
    if (value != expected) begin
      error_at.push_back(pattern_bit_count);
      recent_errors.push_back(pattern_bit_count);
    end
    while (recent_errors.size() > 0 && recent_errors[0] + longint'(PATTERN_LOSS_WINDOW) <= pattern_bit_count)
      void'(recent_errors.pop_front());

    // A burst is a loss of the pattern, not bit errors.
    if (recent_errors.size() >= PATTERN_LOSS_ERRORS) begin
      while (error_at.size() > 0 && error_at[error_at.size() - 1] >= recent_errors[0]) void'(error_at.pop_back());
      recent_errors.delete();
      pattern_state = PATTERN_HUNT;
      pattern_run = 0;
      pattern_locked[LANE] = 0;
      if (test_expected[LANE]) begin
        pattern_losses[LANE]++;
        check_link(0, $sformatf("lane %0d lost the PRBS-7 lock during its test", LANE));
      end
    end
  endfunction

  // A bench that delays lane_clk itself sets SAMPLE_DELAY to 0, which saves one timed process
  // per lane.
  if (SAMPLE_DELAY > 0) begin : g_delayed
    always @(lane_clk) begin
      #(SAMPLE_DELAY);
      sample();
    end
  end else begin : g_direct
    always @(lane_clk) sample();
  end

  task automatic sample();
    if (last_edge >= 0 && $realtime - last_edge > CLOCK_PAUSE) begin
      if (in_frame) cut_frame("cut by a lane clock stop");
      if (LANE == 0) note($sformatf("lane clock stopped for %0.3f us", ($realtime - last_edge) / 1us));
      restarts++;
      aligned = 0;
      from_reset = 1;
      idles = 0;
      pattern_reset();
      leave_idles = -1;
    end
    last_edge = $realtime;
    if (resynchronize || !enable) begin
      if (in_frame) cut_frame("cut by a realignment");
      aligned = 0;
      pattern_reset();
      // the first K28.5 after the reset may pass while the bench holds the receiver
      if (resynchronize) from_reset = 0;
    end else begin
      window = {window[8:0], lane_data};
      if (pattern_state == PATTERN_OFF && test_expected[LANE]) pattern_state = PATTERN_WATCH;
      if (pattern_state == PATTERN_WATCH && !test_expected[LANE]) pattern_state = PATTERN_OFF;
      if (pattern_state == PATTERN_HUNT || pattern_state == PATTERN_LOCKED) begin
        pattern_bit(lane_data);
        if (!confirming && !test_expected[LANE] && window == COMMA_NEGATIVE) begin
          confirming = 1;
          confirm_idles = 1;
          aligned = 1;
          bit_phase = 0;
          disparity = 1;
        end else if (confirming) begin
          bit_phase++;
          if (bit_phase == 10) begin
            bit_phase = 0;
            confirm_group(window);
          end
        end
        return;
      end
      if (!aligned) begin
        if (window == COMMA_NEGATIVE || window == COMMA_POSITIVE) begin
          if (from_reset) begin
            check_link(window == COMMA_NEGATIVE,
                       $sformatf("lane %0d first K28.5 after the lane reset at negative disparity", LANE));
            idles = 0;
          end
          from_reset = 0;
          aligned = 1;
          bit_phase = 0;
          disparity = window == COMMA_NEGATIVE;
          idles++;
          idle_run = 1;
        end
      end else if (++bit_phase == 10) begin
        bit_phase = 0;
        code_group(window);
      end
    end
  endtask

  // A lane frame that ends without a good EOP. Outside a lane reset window it passes only where
  // the model names it lost.
  function automatic void cut_frame(input string why);
    string what = $sformatf("lane %0d lane frame %s after %0d bytes", LANE, why, frame_bytes.size());
    in_frame = 0;
    frame_bytes.delete();
    if (header_index >= 0) begin
      lane_headers[header_index].ended = 1;
      lane_headers[header_index].tolerated = reset_window;
      lane_headers[header_index].fault = why;
    end
    if (header_index < 0 || reset_window) check_link(0, what);
    else check_lost_lane_frame(header_index);
    header_index = -1;
  endfunction

  // The end of a test is taken once three K28.5 follow each other from negative disparity, because
  // PRBS-7 can hold a single K28.5.
  task automatic confirm_group(input logic [9:0] code);
    bit control;
    logic [7:0] data;
    bit disparity_next;
    decode_status_e status = decode_8b10b(code, disparity, disparity_next, control, data);
    if (status != DECODE_OK || !control || data != K28_5) begin
      confirming = 0;
      aligned = 0;
      return;
    end
    disparity = disparity_next;
    if (++confirm_idles < 3) return;
    pattern_reset();
    leaves[LANE]++;
    idles = confirm_idles;
    idle_run = confirm_idles;
    leave_idles = confirm_idles;
    from_reset = 0;
  endtask

  // CODE GROUPS
  task automatic code_group(input logic [9:0] code);
    bit control;
    logic [7:0] data;
    bit disparity_next;
    decode_status_e status = decode_8b10b(code, disparity, disparity_next, control, data);

    bit disparity_before = disparity;

    // the first code group that is not 8b/10b starts the test pattern
    if (pattern_state == PATTERN_WATCH &&
        (status != DECODE_OK || (control && data != K28_5 && data != K27_7 && data != K29_7) ||
         (!control && !in_frame))) begin
      if (in_frame) cut_frame("cut by the test pattern");
      check(code == PATTERN_FIRST, $sformatf("lane %0d test pattern starts with %b, from a generator at all ones %b",
                                             LANE, code, PATTERN_FIRST));
      pattern_starts[LANE]++;
      pattern_state = PATTERN_HUNT;
      pattern_run = 0;
      received_history = '0;
      for (int i = 9; i >= 0; i--) pattern_bit(code[i]);
      aligned = 0;
      return;
    end

    // An invalid code group gives no disparity. A disparity error is counted and the running
    // disparity goes on as the code group's own, as a transmitter at the other disparity sent it.
    disparity = disparity_next;
    if (in_frame && !reset_window && (status != DECODE_OK || (control && (data != K29_7 || plant == "eop_starved"))))
      starved++;

    if (status != DECODE_OK) begin
      code_errors++;
      if (status == DECODE_DISPARITY) disparity_errors++;
      if (in_frame) frame_faults++;
      idle_run = 0;
      check_link(0, $sformatf("lane %0d code group %b %s", LANE, code,
                              status == DECODE_DISPARITY ? "has the wrong disparity" : "is invalid"));
      return;
    end

    if (control && data == K27_7) begin
      if (leave_idles >= 0) begin
        if (leave_idles < LEAVE_SYMBOLS) leave_short[LANE]++;
        check(leave_idles >= LEAVE_SYMBOLS, $sformatf("lane %0d sent %0d K28.5 after its test before a lane frame, at least %0d",
                                                      LANE, leave_idles, LEAVE_SYMBOLS));
        leave_idles = -1;
      end
      if (in_frame) cut_frame("cut by an SOP");
      in_frame = 1;
      frame_faults = 0;
      frame_bytes.delete();
      sop_time = $realtime - 9 * LANE_BIT_TIME;
      sop_idles = idles;
      sop_idle_run = idle_run;
      sop_disparity = disparity_before;
      idle_run = 0;
    end else if (control && data == K29_7) begin
      if (in_frame) finish_frame();
      else check_link(0, $sformatf("lane %0d EOP outside a lane frame", LANE));
      in_frame = 0;
      header_index = -1;
    end else if (control && data == K28_5) begin
      idles++;
      idle_run++;
      if (leave_idles >= 0) leave_idles++;
      if (in_frame) cut_frame("cut by an idle");
    end else if (control) begin
      others++;
      idle_run = 0;
      check_link(0, $sformatf("lane %0d unexpected control character K %02h", LANE, data));
    end else if (in_frame) begin
      frame_bytes.push_back(data);
      if (frame_bytes.size() == 12) header_seen();
      if (frame_bytes.size() > FRAME_BYTES) frame_faults++;
    end else begin
      others++;
      idle_run = 0;
      check_link(0, $sformatf("lane %0d data byte %02h outside a lane frame", LANE, data));
    end
  endtask

  // The header is published as soon as it is in, for the map checks that time host writes.
  function automatic void header_seen();
    lane_header_t header;
    header.physical = LANE;
    header.train = model_train_of(field(0, 2));
    header.frame = field(2, 2);
    header.row = field(4, 1);
    header.number = field(8, 3);
    header.sop = sop_time;
    header.idles = sop_idles;
    header.idle_run = sop_idle_run;
    header.disparity = sop_disparity;
    lane_headers.push_back(header);
    header_index = lane_headers.size() - 1;
  endfunction

  // LANE FRAME CHECKS
  function automatic int field(input int first, input int count);
    int value = 0;
    for (int i = count - 1; i >= 0; i--) value = (value << 8) | int'(frame_bytes[first + i]);
    return value;
  endfunction

  task automatic finish_frame();
    logic [31:0] crc = '1;
    int train, frame, row, flags, present, sequence_number;
    int model_train;
    int header;
    logic [31:0] crc_clear = '1;
    logic [31:0] crc_overrun = '1;
    byte unsigned expected_clear [FRAME_BYTES];
    byte unsigned expected_overrun [FRAME_BYTES];
    bit match_clear = 1;
    bit match_overrun = 1;
    int first_mismatch = -1;
    lane_frame_t record;

    lane_frames++;
    if (frame_bytes.size() != FRAME_BYTES || frame_faults != 0) begin
      cut_frame($sformatf("of %0d bytes with %0d faulty code groups", frame_bytes.size(), frame_faults));
      return;
    end

    for (int i = 0; i < FRAME_BYTES - 4; i++) crc = crc32_byte(crc, frame_bytes[i]);
    crc = ~crc;
    if (crc != 32'(field(FRAME_BYTES - 4, 4))) begin
      cut_frame($sformatf("with CRC %08h, computed %08h,", field(FRAME_BYTES - 4, 4), crc));
      return;
    end

    // header
    train = field(0, 2);
    frame = field(2, 2);
    row = field(4, 1);
    flags = field(5, 1);
    present = field(6, 2);
    sequence_number = field(8, 3);
    model_train = model_train_of(train);
    check(row < ROWS && (flags & ~1) == 0 && sequence_number == frame * ROWS + row,
          $sformatf("lane %0d header train %0d frame %0d row %0d flags %02h sequence %0d",
                    LANE, train, frame, row, flags, sequence_number));
    check(roc_model_logical_lane(model_train, frame, row) == sequence_number % LOGICAL_LANES,
          $sformatf("lane frame %0d of train %0d on logical lane %0d, the model gives %0d", sequence_number,
                    train, sequence_number % LOGICAL_LANES, roc_model_logical_lane(model_train, frame, row)));
    lane_headers[header_index].ended = 1;
    lane_headers[header_index].whole = 1;
    if (map_unsettled[sequence_number % LOGICAL_LANES] == 0) check_physical_lane(header_index);
    else physical_deferred.push_back(header_index);
    check(present == (roc_model_present(model_train, frame) & 32'hFFFF),
          $sformatf("train %0d frame %0d present mask %04h, expected %04h", train, frame, present,
                    roc_model_present(model_train, frame)));

    // expected bytes
    // After a core reset the header carries the restarted train number, so the model's train
    // field is replaced and its CRC computed again.
    for (int i = 0; i < FRAME_BYTES; i++) begin
      expected_clear[i] = 8'(roc_model_lane_frame_byte(model_train, frame, row, 0, i));
      expected_overrun[i] = 8'(roc_model_lane_frame_byte(model_train, frame, row, 1, i));
    end
    header = header_train_of(model_train);
    if (plant == "train_map") header = model_train;
    if (header != model_train) begin
      expected_clear[0] = 8'(header);
      expected_clear[1] = 8'(header >> 8);
      expected_overrun[0] = 8'(header);
      expected_overrun[1] = 8'(header >> 8);
      for (int i = 0; i < FRAME_BYTES - 4; i++) begin
        crc_clear = crc32_byte(crc_clear, expected_clear[i]);
        crc_overrun = crc32_byte(crc_overrun, expected_overrun[i]);
      end
      for (int i = 0; i < 4; i++) begin
        expected_clear[FRAME_BYTES - 4 + i] = 8'(~crc_clear >> (8 * i));
        expected_overrun[FRAME_BYTES - 4 + i] = 8'(~crc_overrun >> (8 * i));
      end
    end

    // bytes against the model
    for (int i = 0; i < FRAME_BYTES; i++) begin
      if (frame_bytes[i] != expected_clear[i]) match_clear = 0;
      if (frame_bytes[i] != expected_overrun[i]) match_overrun = 0;
      if (!match_clear && !match_overrun && first_mismatch < 0) first_mismatch = i;
    end
    check(match_clear || match_overrun,
          $sformatf("train %0d frame %0d row %0d lane %0d differs from the model at byte %0d",
                    train, frame, row, LANE, first_mismatch));

    record.train = model_train;
    record.frame = frame;
    record.row = row;
    record.lane = LANE;
    record.overrun = flags[0];
    record.match_clear = match_clear;
    record.match_overrun = match_overrun;
    record.arrival = $realtime;
    record_lane_frame(record, sequence_number);
  endtask

  // END OF RUN
  function automatic void report();
    if (test_expected[LANE])
      check(pattern_locked[LANE] || !enable, $sformatf("lane %0d in test at the end, locked on PRBS-7", LANE));
    else
      check(aligned || !enable, $sformatf("lane %0d aligned to K28.5", LANE));
    note($sformatf("lane %0d%s: %0d lane frames, %0d idles since the lane reset, %0d code errors of which %0d disparity errors, %0d non-data symbols inside lane frames, %0d restarts",
                   LANE, SPARE ? " (spare)" : "", lane_frames, idles, code_errors, disparity_errors,
                   starved, restarts));
    if (pattern_starts[LANE] > 0)
      note($sformatf("lane %0d test pattern: %0d starts, %0d locks, %0d bits checked, %0d bit errors, %0d ends",
                     LANE, pattern_starts[LANE], pattern_locks[LANE], pattern_bits[LANE], pattern_errors[LANE],
                     leaves[LANE]));
  endfunction

endmodule
