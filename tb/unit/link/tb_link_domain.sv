`timescale 1ps/1ps
// Unit testbench of the link domain with 16 ASIC models and a lockstep bridge reader.
module tb_link_domain #(
  parameter int TAP_STEP     = 4,
  parameter int TRAIN_LIMIT  = 7_000,
  parameter int PERIOD       = 10_000,
  parameter int SCAN_WORDS   = 16,
  parameter int SCAN_TIMEOUT = 256
);

  import roc_pkg::*;
  import tb_link_pkg::*;

  localparam int BURST        = 40;
  localparam int RELOCK_BOUND = 1_378;  // slots from a phase move to the realignment
  localparam int NOTED_RUN    = 16;     // start bits at a noted phase before a relock there
  localparam int ECLK_HALF_PS = 2857;
  localparam int CORE_HALF_PS = 10_000;

  // ---------------------------------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------------------------------
  logic eclk_link, clk_link, clk_core;
  logic rst_link_n, rst_core_n;

  initial begin
    eclk_link = 1'b0;
    forever #(ECLK_HALF_PS) eclk_link = ~eclk_link;
  end

  initial begin
    clk_link = 1'b0;
    forever #(2 * ECLK_HALF_PS) clk_link = ~clk_link;
  end

  initial begin
    clk_core = 1'b0;
    #3_333;
    forever #(CORE_HALF_PS) clk_core = ~clk_core;
  end

  // ---------------------------------------------------------------------------------------
  // DESIGN AND ASIC MODELS
  // ---------------------------------------------------------------------------------------
  logic [LINKS-1:0]              link_pad;
  logic                          asic_clk_pad, asic_cmd_pad;
  logic [LINKS-1:0]              bridge_valid;
  bridge_entry_t [LINKS-1:0]     bridge_entry;
  logic                          bridge_pop;
  logic                          reg_req, reg_write, reg_ack;
  logic [5:0]                    reg_addr;
  logic [31:0]                   reg_wdata, reg_rdata;
  logic [35:0]                   status;

  roc_link_domain #(
    .M                  (M),
    .TRAIN_PERIOD       (PERIOD),
    .BURST_CYCLES       (BURST),
    .TRAIN_LIMIT_CYCLES (TRAIN_LIMIT),
    .NOMINAL_DELAY      (0),
    .TAP_STEP           (TAP_STEP),
    .SCAN_WORDS         (SCAN_WORDS),
    .SCAN_TIMEOUT       (SCAN_TIMEOUT)
  ) dut (
    .eclk_link    (eclk_link),
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .link_gearing_reset (!rst_link_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .link_pad     (link_pad),
    .asic_clk_pad (asic_clk_pad),
    .asic_cmd_pad (asic_cmd_pad),
    .bridge_valid (bridge_valid),
    .bridge_entry (bridge_entry),
    .bridge_pop   (bridge_pop),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .status       (status)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_asic
    tb_asic #(.LINK(link)) asic (
      .asic_clk (asic_clk_pad),
      .asic_cmd (asic_cmd_pad),
      .link_out (link_pad[link])
    );
  end

  // ---------------------------------------------------------------------------------------
  // CHECK BOOKKEEPING
  // ---------------------------------------------------------------------------------------
  int failures;
  int checked_slots;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL %0t: %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------------------------
  // REGISTER ACCESS
  // ---------------------------------------------------------------------------------------
  // Stimulus is driven with nonblocking assignments so that it never races the design clock.
  /* verilator lint_off INITIALDLY */
  task automatic reg_access(input logic write, input logic [5:0] addr,
                            input logic [31:0] data, output logic [31:0] value);
    int cycles;
    @(posedge clk_link);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge clk_link);
    reg_req <= 1'b0;
    cycles = 1;
    while (!reg_ack) begin
      @(posedge clk_link);
      cycles++;
    end
    if (cycles > 16) fail($sformatf("register ack after %0d cycles", cycles));
    value = reg_rdata;
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_write_value(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  // ---------------------------------------------------------------------------------------
  // TRAINING CHECK WINDOWS
  // ---------------------------------------------------------------------------------------
  // Slots are counted from START_TESTPATTERN as the receivers count them, and the first slot
  // of every pattern check is kept, so a pattern bit can be traced to the step that saw it.
  localparam int MAX_CHECKS = 160;   // 128 taps and 4 measurements

  int pattern_slots;
  bit pattern_pending;
  int window_count [LINKS];
  int window_start [LINKS][MAX_CHECKS];
  bit window_measure [LINKS][MAX_CHECKS];

  /* verilator lint_off BLKSEQ */
  always @(posedge clk_link) begin
    if (dut.train_begin) begin
      pattern_pending = 1'b1;
      for (int link = 0; link < LINKS; link++) window_count[link] = 0;
    end else if (dut.slot_strobe) begin
      if (!pattern_pending) begin
        pattern_slots++;
      end else if (!dut.slot_odd) begin
        pattern_slots   = 0;
        pattern_pending = 1'b0;
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  // the counter above may or may not have moved on in this cycle
  /* verilator lint_off BLKSEQ */
  for (genvar link = 0; link < LINKS; link++) begin : g_probe
    always @(posedge clk_link)
      if (dut.g_link[link].receiver.check_step && dut.g_link[link].receiver.check_step_first
          && window_count[link] < MAX_CHECKS) begin
        window_start[link][window_count[link]] = pattern_slots
          - ((pattern_slots - int'(dut.g_link[link].receiver.check_step_slot)) & 31);
        window_measure[link][window_count[link]] = dut.g_link[link].receiver.measuring;
        window_count[link]++;
      end
  end
  /* verilator lint_on BLKSEQ */

  // ---------------------------------------------------------------------------------------
  // SINGLE PATTERN ERRORS
  // ---------------------------------------------------------------------------------------
  // Run k of the sweep puts one error on every link in trains 1 to 3. Train 1 spreads them
  // over the whole training, trains 2 and 3 put them at 3-bit steps over the measurement,
  // which the previous training locates because the sweep takes the same time every train.
  localparam int NOT_PLANNED = -1000;
  localparam int RETRY_LINK  = 9;

  int error_sweep;
  bit error_retry;   // bursts that fail the first measurement, and every one on RETRY_LINK
  bit shift_across;  // the shifted link moves into another word
  int error_runs;
  int calibrated_word [LINKS];     // word offset of the last training, -1 before one
  int measure_first_bit [LINKS];   // first pattern bit of the last measurement
  int planned_offset [LINKS];      // intended offset into the measurement
  int steps_hit [4];               // wait, tap check, between checks, measurement
  int offset_low, offset_high;

  function automatic void plan_errors(int train);
    int order, training_bits;
    for (int link = 0; link < LINKS; link++) begin
      planned_offset[link] = NOT_PLANNED;
      if (train >= TRAINS || calibrated_word[link] < 0) continue;
      if (error_retry && train >= 2) begin
        error_bit[link][train]    = measure_first_bit[link] + 100;
        error_length[link][train] = (link == RETRY_LINK) ? 4000 : 200;
        trains_up[link][train]    = link != RETRY_LINK;
        continue;
      end
      if (error_sweep < 0) continue;
      if (train == 1) begin
        training_bits = measure_first_bit[link] + 640;
        order = error_runs * link + error_sweep;
        error_bit[link][train] = int'(64'(training_bits) * 64'(order) / 64'(16 * error_runs));
      end else begin
        planned_offset[link] = 3 * (32 * error_sweep + 16 * (train - 2) + link) - 12;
        error_bit[link][train] = measure_first_bit[link] + planned_offset[link];
      end
    end
  endfunction

  // The error bit is in pattern word b / 10, which the link sends in slot w + b / 10. Its
  // offset is counted from the first bit of the last measurement.
  function automatic void trace_error(int link, int train);
    int    bit_number, error_slot, step, offset, tap_index;
    string place;
    bit_number = error_bit[link][train];
    if (bit_number < 0 || calibrated_word[link] < 0) return;
    error_slot = calibrated_word[link] + bit_number / 10;
    step       = (window_count[link] == 0 || error_slot < window_start[link][0]) ? 0 : 2;
    offset     = NOT_PLANNED;
    tap_index  = 0;
    for (int i = 0; i < window_count[link]; i++) begin
      if (window_measure[link][i])
        offset = bit_number - 10 * (window_start[link][i] - calibrated_word[link]);
      if (error_slot >= window_start[link][i] && error_slot < window_start[link][i] + 64) begin
        step      = window_measure[link][i] ? 3 : 1;
        tap_index = i;
      end
    end
    steps_hit[step]++;
    if (step == 3) begin
      if (offset < offset_low)  offset_low  = offset;
      if (offset > offset_high) offset_high = offset;
    end
    case (step)
      0:       place = "wait";
      1:       place = $sformatf("tap check %0d", tap_index);
      2:       place = "between checks";
      default: place = $sformatf("measurement bit %0d", offset);
    endcase
    if ($test$plusargs("trace"))
      $display("train %0d link %2d: %0d checks from slot %0d to %0d, error at pattern bit %0d, %s",
               train, link, window_count[link], window_start[link][0],
               window_start[link][window_count[link] > 0 ? window_count[link] - 1 : 0], bit_number,
               place);
    if (planned_offset[link] != NOT_PLANNED && offset != planned_offset[link])
      fail($sformatf("link %0d train %0d: error planned at measurement bit %0d landed at %0d",
                     link, train, planned_offset[link], offset));
  endfunction

  // ---------------------------------------------------------------------------------------
  // TRAINING RESULTS
  // ---------------------------------------------------------------------------------------
  bit shift_done;
  int trained_delay [LINKS];
  int trained_tap [LINKS];
  int reference;        // sample point of link 0 in the first training

  task automatic check_training(input int train);
    logic [31:0] value;
    int offset, measurements;
    for (int link = 0; link < LINKS; link++) begin
      reg_write_value(6'h03, 32'(link));
      reg_read(6'h04, value);
      // without jitter a single error or a repeated check leaves the last result unchanged
      if ((error_sweep >= 0 || error_retry) && value[0] && calibrated_word[link] >= 0
          && (train >= 2 || link != shift_link)
          && (int'(value[14:8]) != trained_tap[link] || int'(value[24:16]) != trained_delay[link]))
        fail($sformatf("link %0d train %0d: tap %0d D %0d after pattern errors, %0d and %0d before",
                       link, train, value[14:8], value[24:16], trained_tap[link], trained_delay[link]));
      trained_tap[link]   = int'(value[14:8]);
      trained_delay[link] = int'(value[24:16]);
      $display("train %0d link %2d: trained %0d tap %3d D %3d skew %6d ps", train, link,
               value[0], trained_tap[link], trained_delay[link], current_skew(link));
      if (value[0] != trains_up[link][train])
        fail($sformatf("link %0d trained %0d, expected %0d", link, value[0], trains_up[link][train]));
      if (value[0] != status[16 + link])
        fail($sformatf("link %0d trained status bit", link));
      // the locked bit follows the readout, which starts during these reads
      if (!value[2] || value[31:25] != '0 || value[15] || value[7:3] != '0)
        fail($sformatf("link %0d status register %08x after training", link, value));
      if (value[0]) begin
        // sample point relative to the skewed stream, the same for every centred link
        offset = trained_delay[link] * BIT_PS - trained_tap[link] * TAP_PS - current_skew(link);
        if (reference < 0 && link == 0) reference = offset;
        if (reference >= 0 && (offset - reference > 600 || reference - offset > 600))
          fail($sformatf("link %0d D %0d tap %0d is %0d ps off the centre of link 0 in the first training",
                         link, trained_delay[link], trained_tap[link], offset - reference));
      end
      trace_error(link, train);
      if (sweep_results[link] != SWEEP_POINTS)
        fail($sformatf("link %0d train %0d: %0d sweep results, expected %0d", link, train,
                       sweep_results[link], SWEEP_POINTS));
      if (line_tap[link] != int'(value[14:8]))
        fail($sformatf("link %0d train %0d: DELAYF at tap %0d, receiver at tap %0d", link, train,
                       line_tap[link], value[14:8]));
      measurements = 0;
      for (int i = 0; i < window_count[link]; i++)
        measurements += int'(window_measure[link][i]);
      if (error_retry && train >= 2 && error_bit[link][train] >= 0
          && measurements != (link == RETRY_LINK ? 4 : 2))
        fail($sformatf("link %0d train %0d: %0d measurements after an error burst", link, train,
                       measurements));
      if (value[0]) begin
        calibrated_word[link] = trained_delay[link] / 10;
        for (int i = window_count[link] - 1; i >= 0; i--)
          if (window_measure[link][i])
            measure_first_bit[link] = 10 * (window_start[link][i] - calibrated_word[link]);
      end
    end
    if (error_ppm != 0) $display("train %0d: %0d pattern bits inverted so far", train, inverted_bits);
    plan_errors(train + 1);
  endtask

  function automatic int current_skew(int link);
    return skew_ps[link] + ((link == shift_link && shift_done) ? shift_eighths * BIT_PS / 8 : 0);
  endfunction

  // ---------------------------------------------------------------------------------------
  // REALIGNMENT PROBES
  // ---------------------------------------------------------------------------------------
  // A search moves the delay to one of the two whole bits around the move, and takes the
  // delay ten bits away when that one lies outside -4 to +5 bits. The link then reads one word
  // early or late.
  int probe_delay [LINKS];
  int probe_tap [LINKS];

  // A relock at a rise keeps the window word, so it may read one word early or late
  // whatever the move.
  function automatic int realigned_slip(int moved, bit at_rise);
    int low, high, target;
    low  = shift_eighths >= 0 ? shift_eighths / 8 : -((7 - shift_eighths) / 8);
    high = shift_eighths >= 0 ? (shift_eighths + 7) / 8 : -(-shift_eighths / 8);
    // a relock at a rise takes the delay nearest the stored one, the later on a tie
    if (at_rise && (moved > 5 || moved < -4))
      fail($sformatf("link %0d relocked at a rise %0d bits from its stored delay", shift_link, moved));
    for (int whole = low; whole <= high; whole++) begin
      target = whole > 5 ? whole - 10 : (whole < -4 ? whole + 10 : whole);
      if (moved == target) return (whole - target) / 10;
      if (at_rise && (moved == whole - 10 || moved == whole || moved == whole + 10))
        return (whole - moved) / 10;
    end
    fail($sformatf("link %0d realigned %0d bits for a move of %0d eighths", shift_link, moved,
                   shift_eighths));
    return 0;
  endfunction

  // Every count of start bits must begin at least ten cycles after the last tap step.
  int since_move [LINKS];

  /* verilator lint_off BLKSEQ */
  for (genvar link = 0; link < LINKS; link++) begin : g_realign_probe
    always @(posedge clk_link) begin
      probe_delay[link] = 10 * int'(dut.g_link[link].receiver.word_offset)
                        + int'(dut.g_link[link].receiver.bit_offset);
      probe_tap[link]   = int'(dut.g_link[link].receiver.tap);
      if (dut.g_link[link].receiver.delay_move) since_move[link] = 0;
      else                                      since_move[link]++;
      if (dut.g_link[link].receiver.tick_1 && dut.g_link[link].receiver.window_1
          && dut.g_link[link].receiver.counting && since_move[link] < 10)
        fail($sformatf("link %0d counts start bits %0d cycles after a tap step", link,
                       since_move[link]));
    end
  end
  /* verilator lint_on BLKSEQ */

  // ---------------------------------------------------------------------------------------
  // SCAN AND SWEEP RESULTS
  // ---------------------------------------------------------------------------------------
  // Every training writes one result per sweep point, in tap order. A scan writes one per tap
  // from 0 to 127, kept here for the eye check. Results are kept as the memory holds them,
  // {measured, words, errors}.
  localparam int SWEEP_POINTS = 127 / TAP_STEP + 1;

  int          sweep_results [LINKS];
  int          scan_results [LINKS];
  logic [24:0] scan_entry [LINKS][128];
  logic [24:0] sweep_entry [LINKS][128];
  bit          busy_at_train [LINKS];    // a scan was running at a training start
  int          scan_timeouts [LINKS];    // taps not measured
  int          line_tap [LINKS];         // tap of the DELAYF model

  function automatic logic [24:0] result_value(logic [3:0] link);
    return {dut.result_measured[link], dut.result_words[link], dut.result_errors[link]};
  endfunction

  /* verilator lint_off BLKSEQ */
  for (genvar link = 0; link < LINKS; link++) begin : g_result_probe
    always @(posedge clk_link) begin
      line_tap[link] = dut.g_link[link].delay_line.tap;
      if (dut.g_link[link].receiver.train_begin) begin
        if (dut.g_link[link].receiver.scan_busy) busy_at_train[link] = 1'b1;
        sweep_results[link] = 0;
      end
      if (dut.scan_start[link]) begin
        scan_results[link]  = 0;
        scan_timeouts[link] = 0;
      end
      if (dut.g_link[link].receiver.scan_busy && !dut.g_link[link].receiver.trained)
        fail($sformatf("link %0d scans without a training result", link));
      if (dut.g_link[link].receiver.result_write) begin
        if (dut.g_link[link].receiver.result_source) begin
          if (int'(dut.g_link[link].receiver.result_tap) != sweep_results[link] * TAP_STEP
              || !dut.g_link[link].receiver.result_measured
              || dut.g_link[link].receiver.result_words != 8'd64
              || dut.g_link[link].receiver.result_errors > 16'd16)
            fail($sformatf("link %0d sweep result %0d: tap %0d words %0d errors %0d measured %0d",
                           link, sweep_results[link], dut.g_link[link].receiver.result_tap,
                           dut.g_link[link].receiver.result_words,
                           dut.g_link[link].receiver.result_errors,
                           dut.g_link[link].receiver.result_measured));
          sweep_entry[link][dut.g_link[link].receiver.result_tap] = result_value(4'(link));
          sweep_results[link]++;
        end else if (scan_results[link] < 128) begin
          if (int'(dut.g_link[link].receiver.result_tap) != scan_results[link])
            fail($sformatf("link %0d scan result %0d at tap %0d", link, scan_results[link],
                           dut.g_link[link].receiver.result_tap));
          scan_entry[link][scan_results[link]] = result_value(4'(link));
          // A tap times out only where the link idles for most of SCAN_TIMEOUT slots.
          if (dut.g_link[link].receiver.result_measured
              != (int'(dut.g_link[link].receiver.result_words) == SCAN_WORDS))
            fail($sformatf("link %0d scan tap %0d: %0d words, measured %0d", link, scan_results[link],
                           dut.g_link[link].receiver.result_words,
                           dut.g_link[link].receiver.result_measured));
          if (!dut.g_link[link].receiver.result_measured) begin
            scan_timeouts[link]++;
            if (slot < readout_words() && gap_words < SCAN_TIMEOUT - SCAN_WORDS)
              fail($sformatf("link %0d scan tap %0d timed out at slot %0d of the readout", link,
                             scan_results[link], slot));
          end
          scan_results[link]++;
          if (scan_results[link] == 128)
            $display("link %0d: last scan result at slot %0d", link, slot);
        end else begin
          fail($sformatf("link %0d: more than 128 scan results", link));
        end
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  // The capture samples on the same grid of ECLK edges as the ASIC clock that launches the
  // bits, so a sample lies (-skew - tap x 25 ps) mod 2,857 ps after the edge that starts its
  // bit. It reads that bit without error when this is more than the late edge of the eye, and
  // the locked phase keeps reading the start bit while the sample stays in the same bit as at
  // the trained tap.
  function automatic bit eye_open(int link, int tap_value);
    longint position, centre;
    position = 64'(1000 * BIT_PS) - 64'(current_skew(link)) - 64'(TAP_PS * tap_value);
    centre   = 64'(1000 * BIT_PS) - 64'(current_skew(link)) - 64'(TAP_PS * trained_tap[link]);
    return position / 64'(BIT_PS) == centre / 64'(BIT_PS)
        && position % 64'(BIT_PS) > 64'(eye_jitter_ps);
  endfunction

  task automatic check_eye(input int link);
    int expect_low, expect_high, low, high, measured, edge_shift;
    expect_low  = -1;
    expect_high = -1;
    low         = -1;
    high        = -1;
    measured    = 0;
    edge_shift  = 0;
    void'($value$plusargs("eye_shift=%d", edge_shift));   // a wrong eye, to see the check fail
    for (int tap_value = 0; tap_value < 128; tap_value++) begin
      if (eye_open(link, tap_value - edge_shift)) begin
        if (expect_low < 0) expect_low = tap_value;
        expect_high = tap_value;
      end
      measured += int'(scan_entry[link][tap_value][24]);
      if (scan_entry[link][tap_value][24] && scan_entry[link][tap_value][15:0] == 0) begin
        if (low < 0) low = tap_value;
        else if (high != tap_value - 1) fail($sformatf("link %0d: zero-error taps not in one run", link));
        high = tap_value;
      end
    end
    $display("link %0d scan: %0d taps measured, zero errors at taps %0d to %0d, eye at %0d to %0d (edge %0d ps late)",
             link, measured, low, high, expect_low, expect_high, eye_jitter_ps);
    if (low < 0 || expect_low < 0 || low - expect_low > 2 || expect_low - low > 2
        || high - expect_high > 2 || expect_high - high > 2)
      fail($sformatf("link %0d: zero-error taps %0d to %0d, eye at %0d to %0d", link, low, high,
                     expect_low, expect_high));
    if (measured != 128) fail($sformatf("link %0d: %0d taps measured", link, measured));
  endtask

  // ---------------------------------------------------------------------------------------
  // SCAN REGISTERS
  // ---------------------------------------------------------------------------------------
  localparam logic [5:0] SCAN_CONTROL = 6'h09;
  localparam logic [5:0] SCAN_STATUS  = 6'h0A;
  localparam logic [5:0] SWEEP_LINK   = 6'h0B;
  localparam logic [5:0] SCAN_INDEX   = 6'h0C;
  localparam logic [5:0] SCAN_DATA    = 6'h0D;

  localparam logic [31:0] STATUS_BUSY       = 32'h0001;
  localparam logic [31:0] STATUS_DONE       = 32'h0002;
  localparam logic [31:0] STATUS_INCOMPLETE = 32'h0004;
  localparam logic [31:0] STATUS_SWEEP      = 32'h0008;
  localparam logic [31:0] STATUS_UNREAD     = 32'h0100;
  localparam logic [31:0] STATUS_REFUSED    = 32'h1_0000;

  localparam int UNTRAINED_LINK = 5;   // not trained in train 0
  localparam int SWEEP_TARGET   = 9;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] status_link(int link);
    return {24'd0, 4'(link), 4'd0};
  endfunction

  task automatic expect_register(input logic [5:0] addr, input logic [31:0] expected,
                                 input string label);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      fail($sformatf("%s: register %02x reads %08x, expected %08x", label, addr, value, expected));
  endtask

  task automatic scan_control(input int link, input bit start, input bit abort);
    reg_write_value(SCAN_CONTROL, {22'd0, abort, start, 4'd0, 4'(link)});
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // A refused START sets only REFUSED, which a write of 0 keeps and a write of 1 clears.
  task automatic expect_refused(input int link, input logic [31:0] prior, input string label);
    scan_control(link, 1'b1, 1'b0);
    expect_register(SCAN_STATUS, prior | STATUS_REFUSED, label);
    reg_write_value(SCAN_STATUS, ~STATUS_REFUSED);
    expect_register(SCAN_STATUS, prior | STATUS_REFUSED, {label, ", after writing 0 to REFUSED"});
    reg_write_value(SCAN_STATUS, STATUS_REFUSED);
    expect_register(SCAN_STATUS, prior, {label, ", after clearing REFUSED"});
  endtask

  // Reads the whole memory from entry 0 through the auto-incrementing index. A scan fills
  // every entry, a sweep every TAP_STEP. Unread stays set until entry 127 is read.
  task automatic expect_memory(input int link, input bit sweep, input string label);
    logic [31:0] value, expected;
    logic [24:0] entry;
    bit          written;
    int          misses;
    misses = 0;
    reg_write_value(SCAN_INDEX, 32'd0);
    for (int index = 0; index < 128; index++) begin
      if (index == 127 && !sweep)
        expect_register(SCAN_STATUS, STATUS_DONE | STATUS_UNREAD | status_link(link),
                        {label, ", before entry 127"});
      reg_read(SCAN_DATA, value);
      written  = !sweep || index % TAP_STEP == 0;
      entry    = sweep ? sweep_entry[link][index] : scan_entry[link][index];
      expected = {1'b1, entry[24], 6'd0, entry[23:0]};
      if (written ? value != expected : value[31]) begin
        misses++;
        if (misses <= 4)
          fail($sformatf("%s: entry %0d reads %08x, expected %s%08x", label, index, value,
                         written ? "" : "unwritten, not ", expected));
      end
    end
    expect_register(SCAN_INDEX, 32'd0, {label, ", index after 128 reads"});
    expect_register(SCAN_STATUS, STATUS_DONE | (sweep ? STATUS_SWEEP : '0) | status_link(link),
                    {label, ", after entry 127"});
    $display("%s: 128 entries of link %0d read, %0d wrong", label, link, misses);
  endtask

  // ---------------------------------------------------------------------------------------
  // BRIDGE READER AND LOCK REFERENCE
  // ---------------------------------------------------------------------------------------
  // The reference applies the lock rules to the word each link sends in slot k. The
  // shifted link is checked loosely from the shift until its realignment.
  logic        reference_locked [LINKS];
  logic [14:0] reference_history [LINKS];
  int          reference_confirm [LINKS];
  int          reference_unlocked [LINKS];
  int        train_index;
  int        slot;
  bit        in_train;
  int        shift_phase;     // 0 before, 1 waiting for the realignment, 2 after
  int        shift_lost_slot, shift_realigned_slot;
  int        shift_slip;      // words the link reads early after its realignment
  int        rise_late_slot;  // 1 when a relock at a rise takes the next word
  int        shift_delay, shift_tap;
  int        events_locked [LINKS], events_lost [LINKS], events_realigned [LINKS];
  int        trains_seen;
  int        scan_phase;      // 0 before, 1 requested, 2 unlocked, 3 realigned
  int        scan_train, scan_lost_slot, scan_realigned_slot;

  function automatic void expect_entry(int link, bridge_entry_t got);
    logic [9:0]  word;
    slot_kind_e  kind;
    link_event_e event_code;
    logic [8:0]  pixel;
    bit          error;
    int          errors;
    if (link == shift_link && train_index == shift_train && shift_phase == 2)
      word = readout_word(link, train_index, slot - shift_slip);
    else
      word = readout_word(link, train_index, slot);
    kind       = KIND_LOST;
    event_code = LINK_EVENT_NONE;
    pixel      = '0;
    error      = word != 0 && !word[9];

    if (got.train_start != (slot == 0))
      fail($sformatf("link %0d slot %0d train start %0d", link, slot, got.train_start));
    if (got.event_code == LINK_EVENT_LOCKED)    events_locked[link]++;
    if (got.event_code == LINK_EVENT_LOST)      events_lost[link]++;
    if (got.event_code == LINK_EVENT_REALIGNED) events_realigned[link]++;

    // the word at the shift itself may decode either way, and so may the word before an
    // earlier shift, whose last bits it overwrites. After a dropout the shift shows at the
    // return.
    if (link == shift_link && train_index == shift_train && slot == shift_slot + dropout_slots) begin
      shift_phase = 1;
      if (got.event_code != LINK_EVENT_REALIGNED) return;
    end
    if (link == shift_link && train_index == shift_train && shift_eighths < 0
        && slot == shift_slot + dropout_slots - 1)
      return;
    // Random pixels can relock the prediction for a few slots, and a fractional move can
    // leave some slots readable before the lock is lost.
    if (link == shift_link && train_index == shift_train && shift_phase == 1) begin
      if (got.kind != KIND_LOST && !shift_random && !shift_quarter && shift_eighths % 8 == 0
          && got.event_code != LINK_EVENT_REALIGNED && !constant_keeps_lock())
        fail($sformatf("link %0d slot %0d kind %0d while realigning", link, slot, got.kind));
      if (got.event_code == LINK_EVENT_LOST && shift_lost_slot < 0) shift_lost_slot = slot;
      if (got.event_code == LINK_EVENT_REALIGNED) begin
        shift_realigned_slot = slot;
        shift_delay = probe_delay[link];
        shift_tap   = probe_tap[link];
        shift_slip  = realigned_slip(shift_delay - trained_delay[link], got.kind == KIND_PIXEL);
        shift_phase = 2;
        reference_locked[link] = 1'b1;
        reference_history[link] = '0;
        // A tie, or a lock kept over the move, ends at the link's own rise with that slot's pixel.
        // A relock at a noted phase after a lock loss gives the pixel of its slot after a pixel.
        if (constant_ties() || constant_relock_in_lock() || constant_relock_after_loss()) begin
          // a relock into the next word gives the rising word in the slot after its own
          rise_late_slot = shift_delay / 10 > trained_delay[link] / 10 ? 1 : 0;
          word = readout_word(link, train_index, slot - shift_slip - rise_late_slot);
          if (got.kind != KIND_PIXEL || got.pixel != word[8:0] || !word[9]
              || (readout_word(link, train_index, slot - shift_slip - rise_late_slot - 1) != 0
                  && !(dropout_slots == 0 && constant_rises_at_move()) && !constant_relock_after_loss()))
            fail($sformatf("link %0d slot %0d: realigned with kind %0d pixel %03x, not at a rise",
                           link, slot, got.kind, got.pixel));
        end
      end
      return;
    end

    // The scanned link is LOST from its lock lost event until a search realigns it at its
    // stored delay.
    if (link == scan_link && train_index == scan_train && scan_phase == 1
        && got.event_code == LINK_EVENT_LOST) begin
      scan_phase     = 2;
      scan_lost_slot = slot;
    end
    if (link == scan_link && train_index == scan_train && scan_phase == 2) begin
      if (got.kind != KIND_LOST || (got.event_code != LINK_EVENT_NONE && slot != scan_lost_slot
                                    && got.event_code != LINK_EVENT_REALIGNED))
        fail($sformatf("link %0d slot %0d: kind %0d event %0d in a scan", link, slot, got.kind,
                       got.event_code));
      if (got.event_code == LINK_EVENT_REALIGNED) begin
        scan_phase          = 3;
        scan_realigned_slot = slot;
        reference_locked[link]  = 1'b1;
        reference_history[link] = '0;
        if (probe_delay[link] != trained_delay[link])
          fail($sformatf("link %0d realigned at D %0d after the scan, trained at %0d", link,
                         probe_delay[link], trained_delay[link]));
      end
      return;
    end

    if (!trains_up[link][train_index]) begin
      kind = KIND_LOST;
    end else if (reference_locked[link]) begin
      errors = $countones(reference_history[link]) + int'(error);
      if (error && errors >= 4) begin
        event_code = LINK_EVENT_LOST;
        reference_locked[link]   = 1'b0;
        reference_history[link]  = '0;
        reference_confirm[link]  = 0;
        reference_unlocked[link] = 0;
      end else begin
        reference_history[link] = {reference_history[link][13:0], error};
        if (word == 0)    kind = KIND_IDLE;
        else if (word[9]) begin kind = KIND_PIXEL; pixel = word[8:0]; end
      end
    end else begin
      if (word[9]) reference_confirm[link]++;
      else         reference_confirm[link] = 0;
      reference_unlocked[link]++;
      if (reference_confirm[link] == 4) begin
        event_code = LINK_EVENT_LOCKED;
        reference_locked[link] = 1'b1;
      end
      if (reference_unlocked[link] >= 64)
        fail($sformatf("link %0d slot %0d: the scenario reached a phase search", link, slot));
    end

    if (got.kind != kind || got.pixel != pixel || got.event_code != event_code
        || got.zero != 3'd0)
      fail($sformatf("link %0d train %0d slot %0d: got kind %0d pixel %03x event %0d, expected kind %0d pixel %03x event %0d",
                     link, train_index, slot, got.kind, got.pixel, got.event_code,
                     kind, pixel, event_code));
  endfunction

  // The bookkeeping is shared with the sequence below and updated in place.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_link_n) begin
      in_train   <= 1'b0;
      bridge_pop <= 1'b0;
    end else begin
      if (bridge_pop && &bridge_valid) begin
        if (bridge_entry[0].train_start) begin
          if (in_train && slot < readout_words())
            fail($sformatf("train start after %0d slots", slot));
          train_index = g_asic[0].asic.readout_count - 1;
          trains_seen++;
          slot = 0;
          in_train <= 1'b1;
          for (int link = 0; link < LINKS; link++) begin
            reference_locked[link]   = trains_up[link][train_index];
            reference_history[link]  = '0;
            reference_confirm[link]  = 0;
            reference_unlocked[link] = 0;
          end
        end
        for (int link = 0; link < LINKS; link++) begin
          if (bridge_entry[link].train_start != bridge_entry[0].train_start)
            fail($sformatf("link %0d train start out of step", link));
        end
        if (bridge_entry[0].train_start || in_train) begin
          if ($test$plusargs("trace") && slot < 16)
            $display("slot %0d link0 kind %0d pixel %03x word %03x next %03x", slot,
                     bridge_entry[0].kind, bridge_entry[0].pixel,
                     readout_word(0, train_index, slot), readout_word(0, train_index, slot + 1));
          for (int link = 0; link < LINKS; link++) expect_entry(link, bridge_entry[link]);
          slot++;
          checked_slots++;
        end else begin
          fail("entry outside a train");
        end
      end
      // the reader takes about four of every five cycles
      bridge_pop <= ($urandom_range(0, 4) != 0);
    end
  end
  /* verilator lint_on BLKSEQ */

  // ---------------------------------------------------------------------------------------
  // COMMAND SPACING
  // ---------------------------------------------------------------------------------------
  // The command bit is read one link cycle at a time, as the ASIC sees it, and the counts
  // are shared with the sequence below.
  int command_bits_left;
  int idle_bits;
  int commands_seen;

  /* verilator lint_off BLKSEQ */
  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      command_bits_left = 0;
      idle_bits         = 8;
    end else if (command_bits_left != 0) begin
      command_bits_left--;
    end else if (dut.command_bit) begin
      if (idle_bits < 8) fail($sformatf("command after %0d idle bits", idle_bits));
      command_bits_left = 4;
      idle_bits         = 0;
      commands_seen++;
    end else begin
      idle_bits++;
    end
  end
  /* verilator lint_on BLKSEQ */

  // ---------------------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------------------
  task automatic wait_training_done();
    int cycles;
    cycles = 0;
    while (!status[32]) @(posedge clk_link);
    while (status[32]) begin
      @(posedge clk_link);
      cycles++;
    end
    $display("training took %0d link cycles, limit %0d", cycles, TRAIN_LIMIT);
    if (cycles >= TRAIN_LIMIT) fail("training reached its limit");
  endtask

  task automatic wait_readout_end();
    while (!status[33]) @(posedge clk_link);
    while (status[33])  @(posedge clk_link);
  endtask

  task automatic wait_for_slot(input int train, input int target);
    while (!(in_train && train_index == train && slot >= target)) @(posedge clk_core);
  endtask

  initial begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] value;  // register words are read whole
    /* verilator lint_on UNUSEDSIGNAL */
    int move, whole, moved_offset, period, search_end, rise_slot, scan_tap, scan_delay;
    bit scan_aborted, scan_registers;
    setup();
    void'($value$plusargs("error_ppm=%d", error_ppm));
    void'($value$plusargs("error_seed=%d", error_seed));
    error_sweep = -1;
    error_runs  = 7;
    void'($value$plusargs("error_sweep=%d", error_sweep));
    void'($value$plusargs("error_runs=%d", error_runs));
    error_retry = $test$plusargs("error_retry");
    shift_across = $test$plusargs("shift_across");
    shift_random = $test$plusargs("random_pixels");
    shift_quarter = $test$plusargs("held_quarter");
    move = 0;
    void'($value$plusargs("move=%d", move));
    void'($value$plusargs("jitter=%d", jitter_ps));
    void'($value$plusargs("shift_link=%d", shift_link));
    // the placement needs tap centres that repeat from train to train
    if (error_sweep >= 0 || error_retry) jitter_ps = 0;
    reference   = -1;
    offset_low  = 1_000_000;
    offset_high = -1_000_000;
    for (int link = 0; link < LINKS; link++) calibrated_word[link] = -1;
    for (int step = 0; step < 4; step++) steps_hit[step] = 0;
    pattern_pending = 1'b0;
    pattern_slots   = 0;
    failures      = 0;
    checked_slots = 0;
    commands_seen = 0;
    shift_done  = 1'b0;
    shift_phase = 0;
    train_index = -1;
    trains_seen = 0;
    slot        = 0;
    in_train    = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    bridge_pop  = 1'b0;
    shift_lost_slot      = -1;
    shift_realigned_slot = -1;
    shift_slip           = 0;
    rise_late_slot       = 0;
    for (int link = 0; link < LINKS; link++) begin
      since_move[link]    = 1000;
      sweep_results[link] = 0;
      scan_results[link]  = 0;
      busy_at_train[link] = 1'b0;
    end
    scan_phase   = 0;
    scan_train   = -1;
    scan_aborted = $test$plusargs("scan_abort_train");
    scan_registers = $test$plusargs("scan_registers");
    period       = 0;
    void'($value$plusargs("period=%d", period));
    rst_link_n  = 1'b0;
    rst_core_n  = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      events_locked[link] = 0;
      events_lost[link] = 0;
      events_realigned[link] = 0;
    end
    repeat (10) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_link);
    rst_link_n <= 1'b1;
    if (period != 0) reg_write_value(6'h01, 32'(period));

    // Scan registers after the reset, and a START refused in the training
    if (scan_registers) begin
      expect_register(SCAN_STATUS, STATUS_INCOMPLETE, "SCAN_STATUS after the reset");
      expect_register(SWEEP_LINK, 32'd0, "SWEEP_LINK after the reset");
      expect_register(SCAN_INDEX, 32'd0, "SCAN_INDEX after the reset");
      while (!status[32]) @(posedge clk_link);
      expect_refused(scan_link, STATUS_INCOMPLETE, "START in a training");
    end

    // TRAIN 0
    wait_training_done();
    // Shift one link by three bits towards a phase that keeps its word offset, with
    // +shift_across into the next word from bit offsets 5 to 9 and into the previous word from
    // 0 to 3, or by +move eighths of a bit. The zero bit is the one that the old phase then
    // reads as its start bit, the later one for a fractional move.
    reg_write_value(6'h03, 32'(shift_link));
    reg_read(6'h04, value);
    if (move != 0) begin
      shift_eighths = move;
    end else if (shift_across) begin
      if (int'(value[24:16]) % 10 >= 5)      shift_eighths = 8 * (10 - int'(value[24:16]) % 10);
      else if (int'(value[24:16]) % 10 <= 3) shift_eighths = -8 * (int'(value[24:16]) % 10 + 1);
      else fail($sformatf("link %0d at bit offset 4 cannot cross a word", shift_link));
    end else begin
      shift_eighths = int'(value[24:16]) % 10 <= 6 ? 24 : -24;
    end
    whole = ((shift_eighths < 0 ? -shift_eighths : shift_eighths) + 7) / 8;
    shift_zero_bit = 4'(shift_eighths > 0 ? whole - 1 : 9 - whole);
    check_training(0);
    shift_done = 1'b1;

    // Scan one link in the readout of train 0, or late enough that the next training aborts it.
    // The register run refuses a START on a link that is not locked and one in a scan, aborts
    // the first scan and lets the second one end.
    if (scan_registers) begin
      expect_register(SCAN_STATUS, STATUS_INCOMPLETE, "SCAN_STATUS after a training without a sweep");
      wait_for_slot(0, 100);
      if (dut.locked[UNTRAINED_LINK]) fail($sformatf("link %0d locked", UNTRAINED_LINK));
      expect_refused(UNTRAINED_LINK, STATUS_INCOMPLETE, "START on a link that is not locked");
      scan_train = 0;
      scan_phase = 1;
      scan_control(scan_link, 1'b1, 1'b0);
      expect_register(SCAN_STATUS, STATUS_BUSY | status_link(scan_link), "SCAN_STATUS in a scan");
      expect_refused(SWEEP_TARGET, STATUS_BUSY | status_link(scan_link), "START in a scan");
      wait_for_slot(0, 400);
      scan_control(scan_link, 1'b0, 1'b1);
      expect_register(SCAN_STATUS, STATUS_INCOMPLETE | status_link(scan_link), "SCAN_STATUS after ABORT");
      while (scan_phase != 3 && slot < 2000) @(posedge clk_core);
      if (scan_phase != 3) fail("the scanned link did not realign after ABORT");
      $display("scan of link %0d aborted at slot 400 after %0d taps, realigned at slot %0d",
               scan_link, scan_results[scan_link], scan_realigned_slot);
      scan_phase = 1;
      scan_control(scan_link, 1'b1, 1'b0);
      expect_register(SCAN_STATUS, STATUS_BUSY | status_link(scan_link), "SCAN_STATUS in the second scan");
      reg_write_value(SWEEP_LINK, 32'h10 | 32'(SWEEP_TARGET));
      expect_register(SWEEP_LINK, 32'h10 | 32'(SWEEP_TARGET), "SWEEP_LINK");
      $display("scan of link %0d started again at slot %0d of train 0", scan_link, slot);
    end else if (scan_link >= 0) begin
      wait_for_slot(0, scan_aborted ? readout_words() - 200 : 100);
      scan_train = 0;
      scan_phase = 1;
      reg_write_value(6'h09, 32'h100 | 32'(scan_link));
      $display("scan of link %0d started at slot %0d of train 0", scan_link, slot);
    end

    wait_readout_end();
    repeat (500) @(posedge clk_link);
    if (shift_phase != 2) begin
      fail("the shifted link did not realign");
    end else begin
      // sample point against the stream, as in the training check
      moved_offset = (shift_delay + 10 * shift_slip) * BIT_PS - shift_tap * TAP_PS - current_skew(shift_link)
                   - (trained_delay[shift_link] * BIT_PS - trained_tap[shift_link] * TAP_PS
                      - skew_ps[shift_link]);
      $display("link %0d shifted %0d/8 bits at slot %0d, jitter %0d ps: lock lost at slot %0d, realigned at slot %0d, %0d slots after the move",
               shift_link, shift_eighths, shift_slot, jitter_ps, shift_lost_slot,
               shift_realigned_slot, shift_realigned_slot - shift_slot);
      $display("link %0d D %0d to %0d, tap %0d to %0d, %0d words early, sample point %0d ps from the trained one",
               shift_link, trained_delay[shift_link], shift_delay, trained_tap[shift_link], shift_tap,
               shift_slip, moved_offset);
      if (shift_realigned_slot - shift_slot > RELOCK_BOUND && !constant_ties() && !constant_relock_in_lock())
        fail($sformatf("realigned %0d slots after the move, bound %0d",
                       shift_realigned_slot - shift_slot, RELOCK_BOUND));
      if (moved_offset > BIT_PS / 2 - 300 || moved_offset < 300 - BIT_PS / 2)
        fail($sformatf("sample point %0d ps from the eye centre", moved_offset));
    end
    // A link that keeps lock over the move relocks at a rise after a steady word, or at the
    // second rise after idle slots. A tie waits for the first rise after the search that found
    // it, which decides 689 slots after the lock was lost.
    if (shift_phase == 2 && constant_relock_in_lock()) begin
      rise_slot = constant_rise_slot();
      $display("link %0d with pixels at %03x: lock lost at slot %0d, rise at slot %0d, relocked at slot %0d",
               shift_link, constant_pixel, shift_lost_slot, rise_slot, shift_realigned_slot);
      if (shift_lost_slot >= 0 || shift_realigned_slot != rise_slot + shift_slip + rise_late_slot)
        fail($sformatf("link %0d relocked at slot %0d, lost at %0d, its rise is at slot %0d", shift_link,
                       shift_realigned_slot, shift_lost_slot, rise_slot + shift_slip + rise_late_slot));
    end else if (constant_relock_after_loss() && shift_phase == 2) begin
      // the return rises in the slot after it when the new start bit falls past bit 9
      rise_slot = shift_slot + dropout_slots
                + ((trained_delay[shift_link] % 10 + (shift_eighths + 7) / 8 >= 10) ? 1 : 0);
      $display("link %0d with pixels at %03x: lock lost at slot %0d, noted rise at slot %0d, relocked at slot %0d",
               shift_link, constant_pixel, shift_lost_slot, rise_slot, shift_realigned_slot);
      if (shift_lost_slot <= rise_slot || shift_lost_slot > rise_slot + NOTED_RUN
          || shift_realigned_slot != rise_slot + NOTED_RUN + 1)
        fail($sformatf("link %0d relocked at slot %0d, lost at %0d, its noted rise is at slot %0d", shift_link,
                       shift_realigned_slot, shift_lost_slot, rise_slot));
    end else if (constant_ties() && shift_phase == 2) begin
      search_end = shift_lost_slot + 689;
      rise_slot  = LEAD;
      while (rise_slot <= search_end) rise_slot += frame_words + gap_words;
      $display("link %0d with pixels at %03x: search ends near slot %0d, rise at slot %0d, relocked at slot %0d",
               shift_link, constant_pixel, search_end, rise_slot, shift_realigned_slot);
      if (rise_slot - search_end < 70 || rise_slot > LEAD + frames * (frame_words + gap_words))
        fail("the frame layout puts no rise clear of the first search");
      if (shift_realigned_slot != rise_slot + shift_slip + rise_late_slot)
        fail($sformatf("link %0d relocked at slot %0d, its rise is at slot %0d", shift_link,
                       shift_realigned_slot, rise_slot + shift_slip + rise_late_slot));
    end

    if (scan_link >= 0 && !scan_aborted) begin
      $display("link %0d scan: lock lost at slot %0d, realigned at slot %0d", scan_link,
               scan_lost_slot, scan_realigned_slot);
      if (scan_results[scan_link] != 128)
        fail($sformatf("link %0d: %0d scan results", scan_link, scan_results[scan_link]));
      else
        check_eye(scan_link);
      if (scan_phase != 3) fail($sformatf("link %0d not realigned after its scan", scan_link));
      expect_register(SCAN_STATUS, STATUS_DONE | STATUS_UNREAD | status_link(scan_link),
                      "SCAN_STATUS after a whole scan");
    end

    for (int link = 0; link < LINKS; link++) begin
      logic [31:0] errors, lock;
      reg_write_value(6'h03, 32'(link));
      reg_read(6'h05, errors);
      reg_read(6'h06, lock);
      if (link == scan_link) begin
        // the scan loses lock once, and the search after a whole scan realigns once
        $display("link %2d: start-bit errors %0d, lock losses %0d, realignments %0d", link,
                 errors[15:0], lock[15:0], lock[31:16]);
        if (lock[15:0] != (scan_registers ? 2 : 1)
            || lock[31:16] != (scan_aborted ? 0 : scan_registers ? 2 : 1))
          fail("counters of the scanned link");
        continue;
      end
      if (link == error_link || link == shift_link || lock != 0)
        $display("link %2d: start-bit errors %0d, lock losses %0d, realignments %0d", link,
                 errors[15:0], lock[15:0], lock[31:16]);
      if (link == error_link && (errors != 6 || lock != 32'h0000_0001))
        fail("counters of the link with start-bit errors");
      if (link == shift_link && ((lock[15:0] == 0) != constant_relock_in_lock() || lock[31:16] != 1
                                 || (lock[15:0] > 1 && !shift_random && !shift_quarter
                                     && shift_eighths % 8 == 0)))
        fail("counters of the shifted link");
      if (link == gap_error_link) begin
        $display("link %2d: start-bit errors %0d, lock losses %0d, realignments %0d after %0d bit errors in a gap, bit offset %0d, rise at phase %0d",
                 link, errors[15:0], lock[15:0], lock[31:16], gap_errors, trained_delay[link] % 10,
                 (trained_delay[link] + 9 - gap_error_bit) % 10);
        if (errors != gap_errors || lock != 0)
          fail($sformatf("counters of link %0d with bit errors in a gap", link));
        continue;
      end
      if (link == lost_start_link) begin
        $display("link %2d: start-bit errors %0d, lock losses %0d, realignments %0d after lost start bits",
                 link, errors[15:0], lock[15:0], lock[31:16]);
        if (errors != lost_start_words * ((frames + 1) / 2)
            || lock != (lost_start_words >= 4 ? 32'((frames + 1) / 2) : 32'd0))
          fail($sformatf("counters of link %0d with lost start bits", link));
        continue;
      end
      if (link != error_link && link != shift_link && (errors != 0 || lock != 0))
        fail($sformatf("counters of link %0d", link));
    end
    if (events_lost[error_link] != 1 || events_locked[error_link] != 1)
      fail("lock events of the link with start-bit errors");
    if (status[15:0] != status[31:16] || status[35:34] != 2'b11)
      fail($sformatf("status %09x after train 0", status));

    // TRAIN 1, cut by a core reset
    wait_training_done();
    scan_tap   = scan_link >= 0 ? trained_tap[scan_link] : 0;
    scan_delay = scan_link >= 0 ? trained_delay[scan_link] : 0;
    check_training(1);
    // without jitter an aborted scan leaves the next training as it was
    if (scan_link >= 0 && scan_aborted) begin
      $display("link %0d: scan aborted by the training after %0d taps, trained at tap %0d D %0d, before at tap %0d D %0d",
               scan_link, scan_results[scan_link], trained_tap[scan_link], trained_delay[scan_link],
               scan_tap, scan_delay);
      if (!busy_at_train[scan_link] || scan_results[scan_link] >= 128)
        fail($sformatf("link %0d: the scan was not running at the training", scan_link));
      $display("link %0d: %0d scanned taps timed out after the readout", scan_link,
               scan_timeouts[scan_link]);
      if (scan_timeouts[scan_link] == 0) fail("no scanned tap timed out after the readout");
      if (trained_tap[scan_link] != scan_tap || trained_delay[scan_link] != scan_delay)
        fail($sformatf("link %0d trained at tap %0d D %0d after an aborted scan, at tap %0d D %0d before",
                       scan_link, trained_tap[scan_link], trained_delay[scan_link], scan_tap,
                       scan_delay));
      expect_register(SCAN_STATUS, STATUS_INCOMPLETE | status_link(scan_link),
                      "SCAN_STATUS after a training start in a scan");
    end
    // The sweep leaves an unread scan alone, and reading entry 127 clears unread.
    if (scan_registers) begin
      expect_register(SCAN_STATUS, STATUS_DONE | STATUS_UNREAD | status_link(scan_link),
                      "SCAN_STATUS after a training with the scan unread");
      reg_write_value(SCAN_INDEX, 32'hFFFF_FFFF);
      expect_register(SCAN_INDEX, 32'h7F, "SCAN_INDEX written with ones");
      expect_memory(scan_link, 1'b0, "scan memory");
    end
    wait_for_slot(1, core_reset_slot);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;
    $display("core reset at slot %0d of train 1", core_reset_slot);

    // TRAIN 2, then a link reset in its idle tail
    wait_training_done();
    check_training(2);
    // The sweep fills the read memory, then a scan runs into the link reset.
    if (scan_registers) begin
      expect_register(SCAN_STATUS, STATUS_DONE | STATUS_SWEEP | status_link(SWEEP_TARGET),
                      "SCAN_STATUS after a training with the sweep on");
      expect_memory(SWEEP_TARGET, 1'b1, "sweep memory");
      wait_for_slot(2, readout_words() - 150);
      scan_train = 2;
      scan_phase = 1;
      scan_control(scan_link, 1'b1, 1'b0);
      expect_register(SCAN_STATUS, STATUS_BUSY | status_link(scan_link), "SCAN_STATUS in the last scan");
      scan_tap   = trained_tap[scan_link];
      scan_delay = trained_delay[scan_link];
    end
    wait_for_slot(2, readout_words());
    @(posedge clk_link);
    rst_link_n <= 1'b0;
    repeat (20) @(posedge clk_link);
    rst_link_n <= 1'b1;
    reg_req    <= 1'b1;
    reg_write  <= 1'b0;
    reg_addr   <= 6'h00;
    @(posedge clk_link);
    reg_req <= 1'b0;
    for (int cycles = 0; cycles < 16 && !reg_ack; cycles++) @(posedge clk_link);
    if (!reg_ack || reg_rdata != 32'd1)
      fail($sformatf("register read in the first cycle after the link reset: ack %0d data %0h",
                     reg_ack, reg_rdata));
    $display("link reset in train 2, register read in the first cycle after it");
    if (scan_registers) begin
      if (dut.scan_busy[scan_link]) fail("the receiver still scans after the link reset");
      expect_register(SCAN_STATUS, STATUS_INCOMPLETE, "SCAN_STATUS after the link reset");
      expect_register(SWEEP_LINK, 32'd0, "SWEEP_LINK after the link reset");
      expect_register(SCAN_INDEX, 32'd0, "SCAN_INDEX after the link reset");
    end
    if (period != 0) reg_write_value(6'h01, 32'(period));

    // TRAIN 3
    wait_training_done();
    check_training(3);
    if (scan_registers && (trained_tap[scan_link] != scan_tap || trained_delay[scan_link] != scan_delay))
      fail($sformatf("link %0d trained at tap %0d D %0d after a scan cut by the link reset, at tap %0d D %0d before",
                     scan_link, trained_tap[scan_link], trained_delay[scan_link], scan_tap, scan_delay));
    wait_for_slot(3, readout_words());

    if (error_sweep >= 0) begin
      $display("single errors: %0d in the wait, %0d in tap checks, %0d between checks, %0d in the measurement at bits %0d to %0d",
               steps_hit[0], steps_hit[1], steps_hit[2], steps_hit[3], offset_low, offset_high);
      if (steps_hit[3] == 0) fail("no single error reached a measurement");
    end
    if (trains_seen != 4) fail($sformatf("%0d train starts seen, expected 4", trains_seen));
    if (commands_seen < 15) fail($sformatf("%0d commands seen", commands_seen));
    $display("%0d commands, %0d slots of 16 links checked, %0d failures", commands_seen,
             checked_slots, failures);
    if (failures != 0) $fatal(1, "tb_link_domain FAILED");
    $display("tb_link_domain PASSED");
    $finish;
  end
  /* verilator lint_on INITIALDLY */

  // watchdog
  /* verilator lint_off ZERODLY */
  initial begin
    int cycles;
    cycles = PERIOD;
    void'($value$plusargs("period=%d", cycles));
    #(64'(5 * cycles) * 64'(4 * ECLK_HALF_PS));
    $fatal(1, "tb_link_domain FAILED: time-out");
  end
  /* verilator lint_on ZERODLY */

endmodule
