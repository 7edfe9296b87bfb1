// Fabric side of one link receiver: word extraction, tap training, lock and counters.
module roc_link_receiver
  import roc_pkg::*;
#(
  parameter int TAP_STEP      = 1,   // taps between sweep points
  parameter int CHECK_WORDS   = 64,  // two whole test patterns
  parameter int SETTLE_CYCLES = 8,
  parameter int SCAN_WORDS    = 64,
  parameter int SCAN_TIMEOUT  = 1024
) (
  input  logic          clk,
  input  logic          rst_n,

  // capture, bit 3 is the earliest
  input  logic [3:0]    capture,

  // delay line
  output logic          delay_loadn,
  output logic          delay_move,
  output logic          delay_direction,

  // word timer and sequencer
  input  logic          slot_strobe,
  input  logic          slot_odd,
  input  logic [4:0]    pattern_slot,
  input  logic          train_begin,
  input  logic          train_end,
  input  logic          readout_begin,
  input  logic [31:0]   window_flags,
  input  logic [31:0]   first_flags,
  input  logic [4:0]    nominal_word,
  input  logic [3:0]    nominal_bit,
  input  logic          counter_clear,

  // eye scan
  input  logic          scan_start,
  input  logic          scan_abort,
  output logic          scan_busy,
  output logic          result_write,
  output logic          result_source,    // 0 scan, 1 training sweep
  output logic [6:0]    result_tap,
  output logic [15:0]   result_errors,
  output logic [7:0]    result_words,
  output logic          result_measured,

  // results
  output logic          train_done,
  output logic          trained,
  output logic          locked,
  output logic [6:0]    tap,
  output logic [4:0]    word_offset,
  output logic [3:0]    bit_offset,
  output logic [15:0]   start_errors,
  output logic [15:0]   lock_losses,
  output logic [15:0]   realignments,

  // speed bridge
  output logic          entry_write,
  output bridge_entry_t entry
);

  localparam int PHASES     = 10;
  localparam int LAST_TAP   = 127;
  localparam int WAIT_SLOTS = 34;  // longest delay of the first pattern word, plus margin
  localparam logic [4:0] NOTED_RUN = 5'd16;  // start bits that relock an unlocked link at a note
  localparam logic [5:0] NOTED_AGE = 6'd48;  // slots after the note in which that relock is taken

  // ---------------------------------------------------------------------------------------
  // CAPTURE AND SLOT EXTRACTION
  // ---------------------------------------------------------------------------------------
  // The history holds the last 32 captured bits, newest in bit 0. An even slot is taken
  // four cycles after the capture of its first bit and an odd slot five cycles after, so the
  // snapshot shifts even slots by two and puts bit phase p at index 21 - p for both. The ten
  // bits above are the same phase one slot earlier, which a link read one word back uses.
  logic [31:0] history;
  logic [31:0] snapshot;
  logic [4:0]  snapshot_slot;
  logic        tick_1;
  logic        window_1, window_2;
  logic        first_1, first_2;
  logic [4:0]  active_word;
  logic [3:0]  active_bit;
  logic        realign;          // from the phase search or a rise
  logic        realign_rise;     // at a rise from idle
  logic        rise_moved, rise_up, rise_down;
  logic        slot_start, slot_error;
  logic [3:0]  realign_phase;
  logic        search_up;        // into the next word
  logic        search_down;      // into the previous word
  logic [3:0]  survivor_phase;
  logic [4:0]  window_word;      // word offset of the window flags
  logic        word_back;        // slot read from the previous slot's bits
  logic        skip_slot;        // next window slot repeats the last one

  // The offsets in use are registered, which keeps the shared nominal delay off the slot
  // path. A realignment loads its new phase here in the same cycle as the bit offset.
  always_ff @(posedge clk) begin
    active_word <= trained ? window_word : nominal_word;
    if (window_2 && realign) active_bit <= realign_phase;
    else                     active_bit <= trained ? bit_offset : nominal_bit;
  end

  always_ff @(posedge clk) begin
    history <= {history[27:0], capture};
    if (slot_strobe) begin
      snapshot      <= slot_odd ? history : {history[29:0], 2'b00};
      snapshot_slot <= pattern_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_1   <= 1'b0;
      window_1 <= 1'b0;
      window_2 <= 1'b0;
      first_1  <= 1'b0;
      first_2  <= 1'b0;
    end else begin
      tick_1   <= slot_strobe;
      window_1 <= slot_strobe && window_flags[active_word];
      window_2 <= tick_1 && window_1 && !skip_slot;
      first_1  <= slot_strobe && first_flags[active_word];
      first_2  <= first_1;
    end
  end

  // predicted slot word
  logic [9:0] slot_word, slot_word_next;
  logic       slot_zero;
  logic       slot_same, last_same;   // word repeats the slot before, now and one slot back
  logic       last_zero;              // the slot before the last was idle

  assign slot_word_next = word_back ? snapshot[31 - active_bit -: 10] : snapshot[21 - active_bit -: 10];

  always_ff @(posedge clk)
    if (tick_1) begin
      slot_word <= slot_word_next;
      slot_zero <= slot_word_next == 10'd0;
      slot_same <= slot_word_next == slot_word;
      last_same <= slot_same;
      last_zero <= slot_zero;
    end

  // rise from idle at every phase of this slot
  logic [9:0] rise_phases;

  for (genvar phase = 0; phase < 10; phase++) begin : g_rise
    assign rise_phases[phase] = snapshot[31-phase -: 10] == 10'd0 && snapshot[21-phase];
  end

  // ---------------------------------------------------------------------------------------
  // PHASE CHECKERS
  // ---------------------------------------------------------------------------------------
  // Every bit phase has a pattern checker for training and a start-bit counter for the
  // phase search. Word j of the pattern is {1, 0x1FF - j} and word 0 is {1, 0}, so the
  // pattern index is the inverted low five bits. A word is an error when it is not a pattern
  // word or does not follow the word before it, so one bit error gives at most two.
  logic [PHASES-1:0]   check_pass;
  logic [5*PHASES-1:0] phase_errors;
  logic [PHASES-1:0]   decoded_valids;
  logic [5*PHASES-1:0] decoded_indices;
  logic                check_run, check_first;
  logic                check_step, check_step_first;
  logic [4:0]          check_step_slot;
  logic                count_step, count_first;
  logic                counting, count_restart;
  logic                search_done;
  logic [PHASES-1:0]   survivors;

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    logic [9:0] word;
    logic       valid;
    logic [4:0] index, last_index;
    logic       word_error;
    logic [4:0] errors;          // saturates at 16
    logic [3:0] starts;
    logic       start_error;

    assign word  = snapshot[21-phase -: 10];
    assign valid = word[9] && (word[8:0] == 9'd0 || (word[8:5] == 4'hF && word[4:0] != 5'h1F));
    assign index = (word[8:0] == 9'd0) ? 5'd0 : ~word[4:0];

    // decode, compare, then count, one cycle each
    logic       decoded_valid;
    logic [4:0] decoded_index;

    always_ff @(posedge clk) begin
      if (tick_1) begin
        decoded_valid <= valid;
        decoded_index <= index;
      end
      if (check_step) begin
        word_error <= !decoded_valid || (!check_step_first && decoded_index != last_index + 5'd1);
        last_index <= decoded_index;
      end
      if (count_step) begin
        if (count_first)                   errors <= {4'd0, word_error};
        else if (word_error && !errors[4]) errors <= errors + 5'd1;
      end
    end

    // the first slot of a count overwrites the last result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        starts      <= '0;
        start_error <= 1'b0;
      end else if (tick_1 && window_1 && counting) begin
        if (count_restart) begin
          start_error <= word != 10'd0 && !word[9];
          starts      <= {3'd0, word[9]};
        end else begin
          if (word != 10'd0 && !word[9]) start_error <= 1'b1;
          if (word[9] && !starts[3])     starts <= starts + 4'd1;
        end
      end
    end

    assign check_pass[phase]             = !errors[4];
    assign phase_errors[5*phase +: 5]    = errors;
    assign decoded_valids[phase]         = decoded_valid;
    assign decoded_indices[5*phase +: 5] = decoded_index;
    assign survivors[phase]              = starts[3] && !start_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_step <= 1'b0;
      count_step <= 1'b0;
    end else begin
      check_step <= tick_1 && check_run;
      count_step <= check_step;
    end
    check_step_first <= check_first;
    check_step_slot  <= snapshot_slot;
    count_first      <= check_step_first;
  end

  function automatic logic more_than_one(logic [PHASES-1:0] bits);
    logic seen, multiple;
    seen     = 1'b0;
    multiple = 1'b0;
    for (int i = 0; i < PHASES; i++) begin
      multiple = multiple | (seen & bits[i]);
      seen     = seen | bits[i];
    end
    return multiple;
  endfunction

  // exactly one passing phase
  logic       check_unique;
  logic [3:0] check_phase;

  always_comb begin
    check_unique = check_pass != '0 && !more_than_one(check_pass);
    check_phase  = '0;
    for (int phase = 0; phase < PHASES; phase++)
      if (check_pass[phase]) check_phase = 4'(phase);
  end

  // ---------------------------------------------------------------------------------------
  // WORD OFFSET VOTE
  // ---------------------------------------------------------------------------------------
  // Each pattern word at the phase of the best run gives a word offset, slot minus index. The
  // running vote ends on the offset that more than half of the words give, which a passing
  // check always has, so a bit error in any one word cannot move D.
  logic [3:0] best_phase;
  logic       vote_valid;
  logic [4:0] vote_index, vote_slot, vote_offset;
  logic [6:0] vote_count;

  always_ff @(posedge clk) begin
    if (check_step) begin
      vote_valid <= decoded_valids[best_phase];
      vote_index <= decoded_indices[5*best_phase +: 5];
      vote_slot  <= check_step_slot;
    end
    if (count_step) begin
      if (count_first || vote_count == 7'd0) begin
        vote_offset <= vote_slot - vote_index;
        vote_count  <= {6'd0, vote_valid};
      end else if (vote_valid) begin
        if (vote_slot - vote_index == vote_offset) vote_count <= vote_count + 7'd1;
        else                                       vote_count <= vote_count - 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // TAP CONTROL
  // ---------------------------------------------------------------------------------------
  // DIRECTION only changes while MOVE is low, and the DELAYF steps on the falling edge.
  logic [6:0] tap_target;
  logic       tap_moving;
  logic [6:0] sweep_target;        // from the re-centring
  logic       sweep_target_write;
  logic [6:0] scan_target;         // from the eye scan
  logic       scan_target_write;
  logic       scan_launch, scan_resume;

  assign tap_moving = delay_move || tap != tap_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_loadn     <= 1'b1;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      tap             <= '0;
    end else begin
      delay_loadn <= !(train_begin || scan_launch);
      // The sweep starts upwards after every reset of the line, so each training takes the
      // same number of cycles whatever the last move was. A scan starts the same way.
      if (train_begin || scan_launch) begin
        delay_move      <= 1'b0;
        delay_direction <= 1'b0;
        tap             <= '0;
      end else if (delay_move) begin
        delay_move <= 1'b0;
        tap        <= delay_direction ? tap - 7'd1 : tap + 7'd1;
      end else if (tap != tap_target) begin
        if (delay_direction == (tap_target < tap)) delay_move <= 1'b1;
        delay_direction <= tap_target < tap;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // TRAINING
  // ---------------------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TRAIN_IDLE,
    TRAIN_WAIT,
    TRAIN_MOVE,
    TRAIN_SETTLE,
    TRAIN_CHECK,
    TRAIN_FLUSH,
    TRAIN_COUNT,
    TRAIN_GRADE,
    TRAIN_SCORE,
    TRAIN_BEST,
    TRAIN_CENTRE,
    TRAIN_DONE
  } train_state_e;

  train_state_e train_state;
  logic         measuring;
  logic [6:0]   wait_count;
  logic [6:0]   word_count;
  logic         check_armed;
  logic [6:0]   run_start, run_length, best_start, best_length;
  logic [3:0]   run_phase;
  logic [1:0]   attempts;
  logic         score_unique;
  logic [3:0]   score_phase;
  logic [7:0]   next_tap;

  assign check_run   = train_state == TRAIN_CHECK && check_armed;
  assign check_first = word_count == 7'd0;
  assign next_tap    = {1'b0, tap} + 8'(TAP_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_state <= TRAIN_IDLE;
      train_done  <= 1'b0;
      trained     <= 1'b0;
      measuring   <= 1'b0;
      tap_target  <= '0;
      word_offset <= '0;
      window_word <= '0;
      bit_offset  <= '0;
      wait_count  <= '0;
      word_count  <= '0;
      check_armed <= 1'b0;
      run_start   <= '0;
      run_length  <= '0;
      run_phase   <= '0;
      best_start  <= '0;
      best_length <= '0;
      best_phase  <= '0;
      attempts    <= '0;
    end else if (train_begin) begin
      train_state <= TRAIN_WAIT;
      train_done  <= 1'b0;
      trained     <= 1'b0;
      measuring   <= 1'b0;
      tap_target  <= '0;
      wait_count  <= '0;
      run_length  <= '0;
      best_length <= '0;
    end else if (train_end && train_state != TRAIN_IDLE && train_state != TRAIN_DONE) begin
      train_state <= TRAIN_DONE;
      train_done  <= 1'b1;
    end else begin
      case (train_state)
        TRAIN_WAIT:
          if (tick_1) begin
            wait_count <= wait_count + 7'd1;
            if (wait_count == 7'(WAIT_SLOTS - 1)) train_state <= TRAIN_MOVE;
          end

        TRAIN_MOVE:
          if (!tap_moving) begin
            wait_count  <= '0;
            train_state <= TRAIN_SETTLE;
          end

        TRAIN_SETTLE: begin
          wait_count <= wait_count + 7'd1;
          if (wait_count == 7'(SETTLE_CYCLES - 1)) begin
            word_count  <= '0;
            check_armed <= 1'b0;
            train_state <= TRAIN_CHECK;
          end
        end

        // the first word counted is taken after the settle time
        TRAIN_CHECK: begin
          if (slot_strobe) check_armed <= 1'b1;
          if (tick_1 && check_armed) begin
            word_count <= word_count + 7'd1;
            if (word_count == 7'(CHECK_WORDS - 1)) train_state <= TRAIN_FLUSH;
          end
        end

        TRAIN_FLUSH:
          train_state <= TRAIN_COUNT;

        TRAIN_COUNT:
          train_state <= TRAIN_GRADE;

        TRAIN_GRADE: begin
          score_unique <= check_unique;
          score_phase  <= check_phase;
          train_state  <= TRAIN_SCORE;
        end

        TRAIN_SCORE:
          // a failed measurement is repeated at the same tap
          if (measuring) begin
            if (score_unique && score_phase == best_phase) begin
              trained     <= 1'b1;
              word_offset <= vote_offset;
              window_word <= vote_offset;
              bit_offset  <= score_phase;
              train_done  <= 1'b1;
              train_state <= TRAIN_DONE;
            end else if (attempts != 2'd3) begin
              attempts    <= attempts + 2'd1;
              train_state <= TRAIN_MOVE;
            end else begin
              train_done  <= 1'b1;
              train_state <= TRAIN_DONE;
            end
          end else begin
            // runs of good taps are broken by a phase change
            if (!score_unique) begin
              run_length <= '0;
            end else if (run_length != 7'd0 && run_phase == score_phase) begin
              run_length <= run_length + 7'd1;
            end else begin
              run_length <= 7'd1;
              run_start  <= tap;
            end
            run_phase   <= score_phase;
            train_state <= TRAIN_BEST;
          end

        TRAIN_BEST: begin
          if (run_length > best_length) begin
            best_length <= run_length;
            best_start  <= run_start;
            best_phase  <= run_phase;
          end
          if (next_tap <= 8'(LAST_TAP)) begin
            tap_target  <= next_tap[6:0];
            train_state <= TRAIN_MOVE;
          end else begin
            train_state <= TRAIN_CENTRE;
          end
        end

        TRAIN_CENTRE:
          if (best_length == 7'd0) begin
            train_done  <= 1'b1;
            train_state <= TRAIN_DONE;
          end else begin
            tap_target  <= best_start + 7'(((32'(best_length) - 1) * TAP_STEP) / 2);
            measuring   <= 1'b1;
            attempts    <= '0;
            train_state <= TRAIN_MOVE;
          end

        default: ;
      endcase

      if (sweep_target_write) tap_target <= sweep_target;
      if (scan_launch)        tap_target <= '0;
      if (scan_target_write)  tap_target <= scan_target;
    end

    // a search result moves the bit phase, and the word offset when it crosses a word
    if (rst_n && !train_begin && window_2 && realign) begin
      bit_offset <= realign_phase;
      if (realign_rise) begin
        if (rise_up) begin
          window_word <= window_word + 5'd1;
          word_offset <= window_word + 5'd1;
        end else if (rise_down) begin
          word_offset <= window_word - 5'd1;
        end else begin
          word_offset <= window_word;
        end
      end else begin
        if (search_up && !word_back) window_word <= window_word + 5'd1;
        if (search_up)               word_offset <= word_offset + 5'd1;
        else if (search_down)        word_offset <= word_offset - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // PHASE SEARCH
  // ---------------------------------------------------------------------------------------
  // The surviving phase moves the delay by -4 to +5 bits, the nearest delay with that phase.
  // Phases that carry it into the next or the previous word are kept ready, so only the
  // survivors are on the slot path.
  logic              survivor_unique, survivor_up, survivor_down;
  logic [PHASES-1:0] up_phases, down_phases;
  logic              up_blocked, down_blocked;

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < PHASES; phase++) begin
      up_phases[phase]   <= int'(bit_offset) - phase >= 5;
      down_phases[phase] <= phase - int'(bit_offset) >= 6;
    end
    up_blocked   <= !word_back && window_word == 5'd31;
    down_blocked <= word_back || word_offset == 5'd0;
  end

  always_comb begin
    survivor_unique = survivors != '0 && !more_than_one(survivors);
    survivor_up     = (survivors & up_phases) != '0;
    survivor_down   = (survivors & down_phases) != '0;
  end

  // The search counts 64 slots and decides on the next one, so the result is registered.
  logic search_accept, search_tie;
  logic sweep_pass;

  always_ff @(posedge clk) begin
    sweep_pass     <= survivor_unique;
    search_accept  <= survivor_unique && !(survivor_up && up_blocked)
                                      && !(survivor_down && down_blocked);
    search_tie     <= more_than_one(survivors);
    search_up      <= survivor_up;
    search_down    <= survivor_down;
    survivor_phase <= '0;
    for (int phase = 0; phase < PHASES; phase++)
      if (survivors[phase]) survivor_phase <= 4'(phase);
  end

  // A tied link relocks where exactly one phase rises from an idle word. A locked link that
  // rises at another phase has moved under data that kept it locked (0x1FF reads a start bit at
  // every phase), so it relocks there too. With correct alignment a rise can only show at the
  // locked phase, in both the direct and the one word back read.
  //
  // One word can fake a rise after an idle slot: a bit error in a gap, or a start bit lost at
  // the locked phase. Such a rise is only noted. The link relocks at the next rise after an
  // idle slot at the noted phase, once the locked phase has read a pixel since the note. A rise
  // at any other phase drops the note or replaces it. A link that loses lock after a note
  // relocks at the noted phase when that phase has read a start bit in every one of the
  // NOTED_RUN slots after the note, and it holds off the prediction while that run lasts. Both
  // end NOTED_AGE slots after the note, so an old note cannot take over an unrelated lock loss.
  //
  // A link sampled on the edge also fakes rises inside random data, so a rise that does not
  // follow an idle slot must follow a steady word. A later rise needs the slot before to
  // repeat its own predecessor (constant pixels), and an earlier rise, whose start bit falls
  // in the slot before, needs the two slots before that to match.
  logic       rise_unique, rise_now, rise_notable;
  logic [3:0] rise_phase;
  logic [8:0] rise_pixel;
  logic       rise_later, rise_earlier;   // over half a word from the stored delay
  logic [9:0] later_phases;               // after the locked phase in the slot
  logic       searching, gain_lock;       // lock state, used by the note
  logic       noted, noted_pixel;
  logic [3:0] noted_phase;
  logic       noted_later, noted_earlier;
  logic       noted_start, noted_broken, noted_relock, noted_alive;
  logic [4:0] noted_run;                  // start bits at the noted phase since the note
  logic [5:0] noted_age;                  // slots since the note
  logic [9:0] noted_word, noted_word_back;
  logic       rise_other, rise_after_idle;

  always_comb
    for (int phase = 0; phase < PHASES; phase++) later_phases[phase] = phase > int'(bit_offset);

  // The slot word still holds the slot before here.
  assign rise_other      = rise_phases != '0 && !more_than_one(rise_phases) && !rise_phases[bit_offset];
  assign rise_after_idle = (rise_phases & later_phases) != '0 ? slot_zero : last_zero;

  always_ff @(posedge clk)
    if (tick_1) begin
      rise_unique  <= rise_phases != '0 && !more_than_one(rise_phases);
      rise_now     <= rise_other
                   && (rise_after_idle ? noted && noted_pixel && rise_phases[noted_phase]
                                       : (rise_phases & later_phases) != '0 ? slot_same : last_same);
      rise_notable <= rise_other && rise_after_idle;
      noted_start     <= snapshot[21 - noted_phase];
      noted_word      <= snapshot[21 - noted_phase -: 10];
      noted_word_back <= snapshot[31 - noted_phase -: 10];
      for (int phase = 0; phase < PHASES; phase++)
        if (rise_phases[phase]) begin
          rise_phase   <= 4'(phase);
          rise_pixel   <= snapshot[20-phase -: 9];
          rise_later   <= phase - int'(bit_offset) <= -5;
          rise_earlier <= phase - int'(bit_offset) >= 6;
        end
    end

  assign rise_moved   = rise_now;
  assign noted_alive  = noted && !noted_broken && noted_age < NOTED_AGE;
  assign noted_relock = !locked && noted_alive && noted_run == NOTED_RUN && noted_start;

  // The note outlives a lock loss into the prediction, which it may end.
  always_ff @(posedge clk) begin
    if (!rst_n || train_begin || readout_begin || scan_launch || searching || !trained
        || (window_2 && (realign || gain_lock))) begin
      noted        <= 1'b0;
      noted_pixel  <= 1'b0;
      noted_broken <= 1'b0;
      noted_run    <= '0;
      noted_age    <= '0;
    end else if (window_2 && !scan_busy && locked && rise_unique) begin
      noted         <= rise_notable;
      noted_phase   <= rise_phase;
      noted_later   <= rise_later;
      noted_earlier <= rise_earlier;
      noted_pixel   <= 1'b0;
      noted_broken  <= 1'b0;
      noted_run     <= '0;
      noted_age     <= '0;
    end else if (window_2 && !scan_busy) begin
      if (noted_age != NOTED_AGE)       noted_age    <= noted_age + 6'd1;
      if (locked && slot_start) noted_pixel <= 1'b1;
      if (!noted_start)                 noted_broken <= 1'b1;
      else if (noted_run != NOTED_RUN)  noted_run    <= noted_run + 5'd1;
    end
  end

  // The new delay is the one nearest the stored delay, the later word on a tie. A link read one
  // word back cannot go a further word back, so it takes the nearest delay it can read.
  logic       relock_later, relock_earlier;
  logic [9:0] relock_word;

  assign relock_later   = noted_relock ? noted_later : rise_later;
  assign relock_earlier = noted_relock ? noted_earlier : rise_earlier;
  assign rise_up        = relock_later && !word_back && window_word != 5'd31;
  assign rise_down      = word_back ? !relock_later : relock_earlier && word_offset != 5'd0;

  always_comb begin
    if (noted_relock)   relock_word = rise_down ? noted_word_back : noted_word;
    else if (rise_down) relock_word = 10'd0;
    else                relock_word = {1'b1, rise_pixel};
  end

  assign realign_phase = !realign_rise ? survivor_phase : noted_relock ? noted_phase : rise_phase;

  // A move into the next word raises the window word, and the next window slot would give the
  // decision slot again, so it is skipped. A move into the previous word reads every later slot
  // from the bits of the slot before, which keeps one bridge entry per slot. Another move into
  // the previous word is refused until a move into the next word ends the read one word back.
  always_ff @(posedge clk) begin
    if (!rst_n || train_begin) begin
      word_back <= 1'b0;
      skip_slot <= 1'b0;
    end else if (window_2 && trained && realign) begin
      word_back <= realign_rise ? rise_down : search_down || (word_back && !search_up);
      skip_slot <= realign_rise ? rise_up : search_up && !word_back;
    end else if (tick_1 && window_1) begin
      skip_slot <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // TAP RE-CENTRING
  // ---------------------------------------------------------------------------------------
  // A search first checks 15 taps, 8 apart and centred on the stored tap, and moves to the
  // centre of the longest passing run. Points off the line are checked at its end and fail.
  // Each stage lasts a fixed number of slots that covers its longest move and the settle
  // time, so the re-centring always takes 560 slots.
  localparam int SWEEP_POINTS   = 15;
  localparam int SWEEP_STEP     = 8;
  localparam int STORED_POINT   = 7;
  localparam int LEAD_SLOTS     = 52;   // 56 taps down and settle
  localparam int STEP_SLOTS     = 12;   // 8 taps up and settle
  localparam int POINT_SLOTS    = 16;
  localparam int RETURN_SLOTS   = 100;  // grade, then 112 taps and settle
  localparam int RETURN_START   = 4;

  // A move of n taps ends 2n + 4 cycles after its slot, and a slot is 2.5 cycles.
  if (5 * LEAD_SLOTS / 2 < 2 * STORED_POINT * SWEEP_STEP + 5 + SETTLE_CYCLES
      || 5 * STEP_SLOTS / 2 < 2 * SWEEP_STEP + 5 + SETTLE_CYCLES
      || 5 * (RETURN_SLOTS - RETURN_START) / 2 < 4 * STORED_POINT * SWEEP_STEP + 5 + SETTLE_CYCLES)
  begin : g_bad_budget
    $fatal(1, "roc_link_receiver: a re-centring stage is too short for its move");
  end

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_MOVE,
    SWEEP_CHECK,
    SWEEP_RETURN
  } sweep_state_e;

  sweep_state_e sweep_state;
  logic         slot_update;
  logic         sweep_begin, sweep_check, sweep_check_begin, sweep_last;
  logic [6:0]   sweep_slots;
  logic [3:0]   sweep_point;
  logic [8:0]   sweep_tap;       // two's complement, may lie off the line
  logic [8:0]   next_sweep_tap;
  logic         point_on_line;
  logic [6:0]   stored_tap, centre_tap;
  logic         grade, grade_on_line, span_end;
  logic [3:0]   grade_point;

  assign slot_update       = window_2 && trained;
  assign next_sweep_tap    = sweep_tap + 9'(SWEEP_STEP);
  assign sweep_check_begin = sweep_state == SWEEP_MOVE
                          && sweep_slots == (sweep_point == 4'd0 ? 7'(LEAD_SLOTS - 1) : 7'(STEP_SLOTS - 1));
  assign sweep_last        = sweep_state == SWEEP_RETURN && sweep_slots == 7'(RETURN_SLOTS - 1);

  function automatic logic [6:0] line_tap(logic [8:0] position);
    if (position[8])      return 7'd0;
    else if (position[7]) return 7'(LAST_TAP);
    else                  return position[6:0];
  endfunction

  always_ff @(posedge clk) begin
    sweep_target_write <= 1'b0;
    grade              <= 1'b0;
    span_end           <= 1'b0;
    if (scan_launch && sweep_state == SWEEP_IDLE) stored_tap <= tap;
    if (!rst_n || train_begin || readout_begin || scan_busy) begin
      sweep_state <= SWEEP_IDLE;
      sweep_check <= 1'b0;
      sweep_slots <= '0;
      sweep_point <= '0;
    end else if (slot_update) begin
      sweep_slots <= sweep_slots + 7'd1;
      case (sweep_state)
        SWEEP_IDLE:
          if (sweep_begin) begin
            stored_tap         <= tap;
            sweep_tap          <= {2'b00, tap} - 9'(STORED_POINT * SWEEP_STEP);
            sweep_target       <= line_tap({2'b00, tap} - 9'(STORED_POINT * SWEEP_STEP));
            sweep_target_write <= 1'b1;
            point_on_line      <= tap >= 7'(STORED_POINT * SWEEP_STEP);
            sweep_point        <= '0;
            sweep_slots        <= '0;
            sweep_state        <= SWEEP_MOVE;
          end

        // the check before is graded in the first slot of a move
        SWEEP_MOVE: begin
          if (sweep_slots == 7'd0 && sweep_point != 4'd0) grade <= 1'b1;
          if (sweep_check_begin) begin
            sweep_slots <= '0;
            sweep_check <= 1'b1;
            sweep_state <= SWEEP_CHECK;
          end
        end

        SWEEP_CHECK:
          if (sweep_slots == 7'(POINT_SLOTS - 1)) begin
            sweep_slots   <= '0;
            sweep_check   <= 1'b0;
            grade_point   <= sweep_point;
            grade_on_line <= point_on_line;
            if (sweep_point == 4'(SWEEP_POINTS - 1)) begin
              sweep_state <= SWEEP_RETURN;
            end else begin
              sweep_point        <= sweep_point + 4'd1;
              sweep_tap          <= next_sweep_tap;
              sweep_target       <= line_tap(next_sweep_tap);
              sweep_target_write <= 1'b1;
              point_on_line      <= next_sweep_tap[8:7] == 2'b00;
              sweep_state        <= SWEEP_MOVE;
            end
          end

        // last grade, end of the last run, then the move to the centre
        SWEEP_RETURN: begin
          if (sweep_slots == 7'd0) grade <= 1'b1;
          if (sweep_slots == 7'd1) span_end <= 1'b1;
          if (sweep_slots == 7'(RETURN_START)) begin
            sweep_target       <= centre_tap;
            sweep_target_write <= 1'b1;
          end
          if (sweep_last) sweep_state <= SWEEP_IDLE;
        end

        default: ;
      endcase
    end
  end

  // A run is a row of passing points with one phase. Of two runs of one length the one
  // nearer to the stored point wins, and of two at the same distance the first. Data that
  // let two phases pass at some point (constant pixels) cannot place the eye, and the points
  // that pass then lie on its edges where jitter breaks the tie, so the tap stays.
  logic       span_open, candidate_valid, chosen_found, candidate_better, sweep_tied;
  logic [3:0] span_first, span_last, span_phase;
  logic [3:0] candidate_first, candidate_last, candidate_distance, candidate_length;
  logic [3:0] chosen_first, chosen_last, chosen_distance, chosen_length;
  logic       grade_pass;

  assign grade_pass = grade_on_line && sweep_pass;

  always_comb begin
    if (candidate_first > 4'(STORED_POINT))     candidate_distance = candidate_first - 4'(STORED_POINT);
    else if (candidate_last < 4'(STORED_POINT)) candidate_distance = 4'(STORED_POINT) - candidate_last;
    else                                        candidate_distance = 4'd0;
    candidate_length = candidate_last - candidate_first;
    candidate_better = !chosen_found || candidate_length > chosen_length
                    || (candidate_length == chosen_length && candidate_distance < chosen_distance);
  end

  always_ff @(posedge clk) begin
    candidate_valid <= 1'b0;
    if (sweep_state == SWEEP_IDLE) begin
      span_open    <= 1'b0;
      chosen_found <= 1'b0;
      sweep_tied   <= 1'b0;
    end else begin
      if (grade && grade_on_line && search_tie) sweep_tied <= 1'b1;
      if (grade && grade_pass && span_open && survivor_phase == span_phase) begin
        span_last <= grade_point;
      end else if (grade || span_end) begin
        candidate_valid <= span_open;
        candidate_first <= span_first;
        candidate_last  <= span_last;
        span_open       <= grade && grade_pass;
        span_first      <= grade_point;
        span_last       <= grade_point;
        span_phase      <= survivor_phase;
      end
      if (candidate_valid && candidate_better) begin
        chosen_found    <= 1'b1;
        chosen_first    <= candidate_first;
        chosen_last     <= candidate_last;
        chosen_distance <= candidate_distance;
        chosen_length   <= candidate_length;
      end
    end
  end

  // centre of the chosen run, or the stored tap when no point passed or one tied
  logic [4:0] chosen_sum;
  logic [6:0] chosen_centre;

  assign chosen_sum    = {1'b0, chosen_first} + {1'b0, chosen_last};
  assign chosen_centre = stored_tap + {chosen_sum, 2'b00} - 7'(STORED_POINT * SWEEP_STEP);

  always_ff @(posedge clk)
    centre_tap <= chosen_found && !sweep_tied ? chosen_centre : stored_tap;

  // A count starts on the first slot after its stage begins.
  always_ff @(posedge clk) begin
    if (!rst_n)                                                count_restart <= 1'b0;
    else if (slot_update && (sweep_check_begin || sweep_last || search_done)) count_restart <= 1'b1;
    else if (tick_1 && window_1)                               count_restart <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------
  // LOCK
  // ---------------------------------------------------------------------------------------
  logic [14:0] error_history;     // previous 15 slots while locked
  logic [3:0]  error_count;
  logic [1:0]  confirm_count;
  logic [6:0]  unlocked_slots;
  slot_kind_e  kind;
  link_event_e event_code;
  logic        lose_lock;
  logic        recentring, search_full;
  logic        probation;         // after a relock by prediction
  logic [5:0]  probation_slots;
  logic        tied;              // searches that end on two or more phases
  logic        scan_loss;         // lock lost event of a scan start

  assign slot_start  = slot_word[9];
  assign slot_error  = !slot_zero && !slot_start;
  assign search_full = unlocked_slots[6];
  assign search_done = searching && !recentring && search_full;
  assign counting    = sweep_check || (searching && !recentring && !search_full);
  assign sweep_begin = (locked && lose_lock && probation)
                    || (!locked && !searching && !gain_lock && unlocked_slots == 7'd63)
                    || (searching && recentring && sweep_state == SWEEP_IDLE);

  slot_kind_e relock_kind;

  always_comb begin
    if (relock_word == 10'd0) relock_kind = KIND_IDLE;
    else if (relock_word[9])  relock_kind = KIND_PIXEL;
    else                      relock_kind = KIND_LOST;
  end

  always_comb begin
    lose_lock    = 1'b0;
    gain_lock    = 1'b0;
    realign      = 1'b0;
    realign_rise = 1'b0;
    kind         = KIND_LOST;
    event_code   = LINK_EVENT_NONE;
    if (trained) begin
      if (scan_loss) begin
        lose_lock  = 1'b1;
        event_code = LINK_EVENT_LOST;
      end else if (scan_busy) begin
        kind = KIND_LOST;
      end else if (locked) begin
        // A locked link never holds more than three errors in its window. Any error soon
        // after a relock by prediction means that it relocked on pixel bits.
        if (rise_moved) begin
          realign      = 1'b1;
          realign_rise = 1'b1;
          kind         = relock_kind;
          event_code   = LINK_EVENT_REALIGNED;
        end else if (slot_error && (error_count == 4'd3 || probation)) begin
          lose_lock  = 1'b1;
          event_code = LINK_EVENT_LOST;
        end else if (slot_zero) begin
          kind = KIND_IDLE;
        end else if (slot_start) begin
          kind = KIND_PIXEL;
        end
      end else if (searching) begin
        if (tied && rise_unique) begin
          realign      = 1'b1;
          realign_rise = 1'b1;
          kind         = relock_kind;
          event_code   = LINK_EVENT_REALIGNED;
        end else if (search_done && search_accept) begin
          realign    = 1'b1;
          event_code = LINK_EVENT_REALIGNED;
        end
      end else if (noted_relock) begin
        realign      = 1'b1;
        realign_rise = 1'b1;
        kind         = relock_kind;
        event_code   = LINK_EVENT_REALIGNED;
      end else if (slot_start && confirm_count == 2'd3 && !noted_alive) begin
        gain_lock  = 1'b1;
        event_code = LINK_EVENT_LOCKED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || train_begin)                scan_loss <= 1'b0;
    else if (scan_launch)                     scan_loss <= locked && !(window_2 && lose_lock);
    else if (window_2 && trained)             scan_loss <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || train_begin || scan_launch) begin
      locked         <= 1'b0;
      searching      <= 1'b0;
      recentring     <= 1'b0;
      tied           <= 1'b0;
      probation      <= 1'b0;
      probation_slots <= '0;
      confirm_count  <= '0;
      unlocked_slots <= '0;
      error_history  <= '0;
      error_count    <= '0;
    end else if (scan_resume) begin
      searching      <= 1'b1;
      recentring     <= 1'b1;
      unlocked_slots <= '0;
    end else if (readout_begin && !scan_busy) begin
      locked         <= trained;
      searching      <= 1'b0;
      recentring     <= 1'b0;
      tied           <= 1'b0;
      probation      <= 1'b0;
      probation_slots <= '0;
      confirm_count  <= '0;
      unlocked_slots <= '0;
      error_history  <= '0;
      error_count    <= '0;
    end else if (window_2 && trained && !scan_busy) begin
      if (locked) begin
        if (lose_lock) begin
          locked        <= 1'b0;
          error_history <= '0;
          error_count   <= '0;
          searching     <= probation;
          recentring    <= probation;
        end else if (realign) begin
          error_history <= '0;
          error_count   <= '0;
        end else begin
          error_history <= {error_history[13:0], slot_error};
          error_count   <= error_count + {3'd0, slot_error} - {3'd0, error_history[14]};
        end
        probation_slots <= probation_slots + 6'd1;
        if (lose_lock || realign || probation_slots == 6'd63) probation <= 1'b0;
        confirm_count  <= '0;
        unlocked_slots <= '0;
      end else if (searching && recentring) begin
        if (sweep_last) recentring <= 1'b0;
      end else if (searching) begin
        // A tie repeats the search and waits for the rise. A search that finds no phase,
        // as inside a long gap, leaves it standing.
        unlocked_slots <= unlocked_slots + 7'd1;
        if (realign) begin
          unlocked_slots <= '0;
          searching      <= 1'b0;
          tied           <= 1'b0;
          locked         <= 1'b1;
        end else if (search_done) begin
          unlocked_slots <= '0;
          searching      <= search_tie || tied;
          tied           <= search_tie || tied;
        end
      end else begin
        unlocked_slots <= unlocked_slots + 7'd1;
        confirm_count  <= slot_start ? confirm_count + 2'd1 : 2'd0;
        if (realign) begin
          locked         <= 1'b1;
          unlocked_slots <= '0;
          confirm_count  <= '0;
        end else if (gain_lock) begin
          locked          <= 1'b1;
          probation       <= 1'b1;
          probation_slots <= '0;
        end else if (unlocked_slots == 7'd63) begin
          searching      <= 1'b1;
          recentring     <= 1'b1;
          unlocked_slots <= '0;
          confirm_count  <= '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // COUNTERS
  // ---------------------------------------------------------------------------------------
  // The counters are placed away from the lock logic, so they count registered pulses.
  logic error_pulse, loss_pulse, realign_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulse   <= 1'b0;
      loss_pulse    <= 1'b0;
      realign_pulse <= 1'b0;
    end else begin
      error_pulse   <= window_2 && trained && slot_error && !scan_busy;
      loss_pulse    <= window_2 && trained && lose_lock;
      realign_pulse <= window_2 && trained && realign;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      start_errors <= '0;
      lock_losses  <= '0;
      realignments <= '0;
    end else begin
      if (error_pulse   && start_errors != 16'hFFFF) start_errors <= start_errors + 16'd1;
      if (loss_pulse    && lock_losses  != 16'hFFFF) lock_losses  <= lock_losses + 16'd1;
      if (realign_pulse && realignments != 16'hFFFF) realignments <= realignments + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------------------
  // EYE SCAN
  // ---------------------------------------------------------------------------------------
  // A scan loads the line to tap 0 and steps it up to 127. At each tap it settles, then
  // grades SCAN_WORDS non-idle words at the locked phase or gives up after SCAN_TIMEOUT
  // slots. At the end or on an abort the stored tap is restored and the link searches.
  // The training writes one result per sweep point through the same counters.
  localparam int SCAN_COUNT_BITS = $clog2(SCAN_TIMEOUT + SETTLE_CYCLES + 1);

  if (SCAN_WORDS < 1 || SCAN_WORDS > 255 || SCAN_TIMEOUT < SCAN_WORDS) begin : g_bad_scan
    $fatal(1, "roc_link_receiver: SCAN_WORDS must be 1 to 255 and at most SCAN_TIMEOUT");
  end

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_MOVE,
    SCAN_SETTLE,
    SCAN_GRADE,
    SCAN_WRITE,
    SCAN_RETURN
  } scan_state_e;

  scan_state_e                scan_state;
  logic [SCAN_COUNT_BITS-1:0] scan_count;
  logic [7:0]                 scan_words, scan_errors;
  logic                       scan_measured;
  logic                       scan_armed, scan_step;
  logic                       scan_words_full, scan_slots_full;

  assign scan_busy         = scan_state != SCAN_IDLE;
  assign scan_launch       = scan_start && trained && !scan_busy && !train_begin;
  assign scan_resume       = scan_state == SCAN_RETURN && !tap_moving;
  assign scan_target_write = (scan_state == SCAN_WRITE)
                          || (scan_abort && scan_busy && scan_state != SCAN_RETURN);
  assign scan_target       = (scan_state == SCAN_WRITE && tap != 7'(LAST_TAP) && !scan_abort)
                           ? tap + 7'd1 : stored_tap;
  assign scan_words_full   = !slot_zero && scan_words == 8'(SCAN_WORDS - 1);
  assign scan_slots_full   = scan_count == SCAN_COUNT_BITS'(SCAN_TIMEOUT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) scan_step <= 1'b0;
    else        scan_step <= tick_1 && scan_armed && scan_state == SCAN_GRADE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || train_begin) begin
      scan_state <= SCAN_IDLE;
      scan_armed <= 1'b0;
    end else if (scan_launch) begin
      scan_state <= SCAN_MOVE;
    end else if (scan_abort && scan_busy && scan_state != SCAN_RETURN) begin
      scan_state <= SCAN_RETURN;
    end else begin
      case (scan_state)
        SCAN_MOVE:
          if (!tap_moving) begin
            scan_count <= '0;
            scan_state <= SCAN_SETTLE;
          end

        SCAN_SETTLE: begin
          scan_count <= scan_count + 1'b1;
          if (scan_count == SCAN_COUNT_BITS'(SETTLE_CYCLES - 1)) begin
            scan_count  <= '0;
            scan_words  <= '0;
            scan_errors <= '0;
            scan_armed  <= 1'b0;
            scan_state  <= SCAN_GRADE;
          end
        end

        // the first word graded is taken after the settle time
        SCAN_GRADE: begin
          if (slot_strobe) scan_armed <= 1'b1;
          if (scan_step) begin
            scan_count <= scan_count + 1'b1;
            if (!slot_zero) scan_words <= scan_words + 8'd1;
            if (!slot_zero && !slot_start) scan_errors <= scan_errors + 8'd1;
            if (scan_words_full || scan_slots_full) begin
              scan_measured <= scan_words_full;
              scan_armed    <= 1'b0;
              scan_state    <= SCAN_WRITE;
            end
          end
        end

        SCAN_WRITE:
          scan_state <= tap == 7'(LAST_TAP) ? SCAN_RETURN : SCAN_MOVE;

        SCAN_RETURN:
          if (!tap_moving) scan_state <= SCAN_IDLE;

        default: ;
      endcase
    end

    // sweep point of the training, at the phase that passes
    if (train_state == TRAIN_GRADE && !measuring) begin
      scan_errors   <= {3'd0, phase_errors[5*check_phase +: 5]};
      scan_words    <= 8'(CHECK_WORDS);
      scan_measured <= 1'b1;
    end
  end

  // The results are registered because the domain selects them from all 16 receivers.
  always_ff @(posedge clk) begin
    if (!rst_n) result_write <= 1'b0;
    else        result_write <= scan_state == SCAN_WRITE || (train_state == TRAIN_SCORE && !measuring);
    result_source   <= !scan_busy;
    result_tap      <= tap;
    result_errors   <= {8'd0, scan_errors};
    result_words    <= scan_words;
    result_measured <= scan_measured;
  end

  // ---------------------------------------------------------------------------------------
  // BRIDGE ENTRY
  // ---------------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) entry_write <= 1'b0;
    else        entry_write <= window_2;
    entry.zero        <= '0;
    entry.event_code  <= event_code;
    entry.train_start <= first_2;
    entry.kind        <= kind;
    if (kind != KIND_PIXEL) entry.pixel <= 9'd0;
    else if (realign_rise)  entry.pixel <= relock_word[8:0];
    else                    entry.pixel <= slot_word[8:0];
  end

endmodule
