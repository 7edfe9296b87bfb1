`timescale 1ps/1ps
// Unit testbench of the link domain with 16 ASIC models and a lockstep bridge reader.
module tb_link_domain #(
  parameter int TAP_STEP    = 4,
  parameter int TRAIN_LIMIT = 7_000,
  parameter int PERIOD      = 10_000
);

  import roc_pkg::*;
  import tb_link_pkg::*;

  localparam int BURST        = 40;
  localparam int RELOCK_BOUND = 1_378;  // slots from a phase move to the realignment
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
    .TAP_STEP           (TAP_STEP)
  ) dut (
    .eclk_link    (eclk_link),
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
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

  function automatic int realigned_slip(int moved);
    int low, high, target;
    low  = shift_eighths >= 0 ? shift_eighths / 8 : -((7 - shift_eighths) / 8);
    high = shift_eighths >= 0 ? (shift_eighths + 7) / 8 : -(-shift_eighths / 8);
    for (int whole = low; whole <= high; whole++) begin
      target = whole > 5 ? whole - 10 : (whole < -4 ? whole + 10 : whole);
      if (moved == target) return (whole - target) / 10;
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
  int        shift_delay, shift_tap;
  int        events_locked [LINKS], events_lost [LINKS], events_realigned [LINKS];
  int        trains_seen;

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
    // earlier shift, whose last bits it overwrites
    if (link == shift_link && train_index == shift_train && slot == shift_slot) begin
      shift_phase = 1;
      return;
    end
    if (link == shift_link && train_index == shift_train && shift_eighths < 0 && slot == shift_slot - 1)
      return;
    // Random pixels can relock the prediction for a few slots, and a fractional move can
    // leave some slots readable before the lock is lost.
    if (link == shift_link && train_index == shift_train && shift_phase == 1) begin
      if (got.kind != KIND_LOST && !shift_random && !shift_quarter && shift_eighths % 8 == 0)
        fail($sformatf("link %0d slot %0d kind %0d while realigning", link, slot, got.kind));
      if (got.event_code == LINK_EVENT_LOST && shift_lost_slot < 0) shift_lost_slot = slot;
      if (got.event_code == LINK_EVENT_REALIGNED) begin
        shift_realigned_slot = slot;
        shift_delay = probe_delay[link];
        shift_tap   = probe_tap[link];
        shift_slip  = realigned_slip(shift_delay - trained_delay[link]);
        shift_phase = 2;
        reference_locked[link] = 1'b1;
        reference_history[link] = '0;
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
          if (in_train && slot < READOUT_WORDS)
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
    int move, whole, moved_offset;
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
    for (int link = 0; link < LINKS; link++) since_move[link] = 1000;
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
      if (shift_realigned_slot - shift_slot > RELOCK_BOUND)
        fail($sformatf("realigned %0d slots after the move, bound %0d",
                       shift_realigned_slot - shift_slot, RELOCK_BOUND));
      if (moved_offset > BIT_PS / 2 - 300 || moved_offset < 300 - BIT_PS / 2)
        fail($sformatf("sample point %0d ps from the eye centre", moved_offset));
    end
    for (int link = 0; link < LINKS; link++) begin
      logic [31:0] errors, lock;
      reg_write_value(6'h03, 32'(link));
      reg_read(6'h05, errors);
      reg_read(6'h06, lock);
      if (link == error_link || link == shift_link || lock != 0)
        $display("link %2d: start-bit errors %0d, lock losses %0d, realignments %0d", link,
                 errors[15:0], lock[15:0], lock[31:16]);
      if (link == error_link && (errors != 6 || lock != 32'h0000_0001))
        fail("counters of the link with start-bit errors");
      if (link == shift_link && (lock[15:0] == 0 || lock[31:16] != 1
                                 || (lock[15:0] != 1 && !shift_random && !shift_quarter
                                     && shift_eighths % 8 == 0)))
        fail("counters of the shifted link");
      if (link != error_link && link != shift_link && (errors != 0 || lock != 0))
        fail($sformatf("counters of link %0d", link));
    end
    if (events_lost[error_link] != 1 || events_locked[error_link] != 1)
      fail("lock events of the link with start-bit errors");
    if (status[15:0] != status[31:16] || status[35:34] != 2'b11)
      fail($sformatf("status %09x after train 0", status));

    // TRAIN 1, cut by a core reset
    wait_training_done();
    check_training(1);
    wait_for_slot(1, core_reset_slot);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;
    $display("core reset at slot %0d of train 1", core_reset_slot);

    // TRAIN 2, then a link reset in its idle tail
    wait_training_done();
    check_training(2);
    wait_for_slot(2, READOUT_WORDS);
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

    // TRAIN 3
    wait_training_done();
    check_training(3);
    wait_for_slot(3, READOUT_WORDS);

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
  initial begin
    #(64'(5 * PERIOD) * 64'(4 * ECLK_HALF_PS));
    $fatal(1, "tb_link_domain FAILED: time-out");
  end

endmodule
