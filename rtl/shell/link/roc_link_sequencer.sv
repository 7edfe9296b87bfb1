// Train sequencer, word timer and ASIC command serializer of the link domain.
module roc_link_sequencer #(
  parameter int BURST_CYCLES       = 52_500,
  parameter int TRAIN_LIMIT_CYCLES = 43_750
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hard_reset,         // clk_ref, board reset or PLL A unlocked

  // registers
  input  logic        enable,
  input  logic [31:0] period,

  // receivers, through a registered copy per receiver
  input  logic        all_trained_done,
  output logic        slot_strobe,
  output logic        slot_odd,
  output logic        strobe_ahead,       // slot_strobe one cycle early
  output logic        odd_ahead,
  output logic [4:0]  pattern_slot,
  output logic        train_begin,
  output logic        train_begin_next,
  output logic        train_end,
  output logic        readout_begin,
  output logic        readout_begin_next,
  output logic        window_gate_next,
  output logic        first_gate_next,
  output logic [30:0] window_shift,
  output logic [30:0] first_shift,

  // speed bridges
  input  logic        bridges_up,

  // ASIC command, one bit per cycle
  output logic        command_bit,
  output logic        pair_enable,        // ASIC clock and command out of reset

  // status
  output logic [2:0]  state_code,
  output logic        training,
  output logic        readout,
  output logic [15:0] train_count
);

  localparam logic [3:0] START_BURST       = 4'b0000;
  localparam logic [3:0] START_READOUT     = 4'b0001;
  localparam logic [3:0] START_TESTPATTERN = 4'b0011;
  localparam logic [3:0] STOP_TESTPATTERN  = 4'b0100;
  localparam int         COMMAND_GAP       = 8;

  // ---------------------------------------------------------------------------------------
  // WORD TIMER
  // ---------------------------------------------------------------------------------------
  // Two slots every five cycles. Commands are issued in phase 0, the even slot is taken in
  // phase 4 and the odd slot in phase 2 of the next group. The strobes are also given a cycle
  // early, so that the copy in each receiver is exact.
  logic [2:0] phase;
  logic [2:0] phase_next, phase_after;

  assign phase_next  = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  assign phase_after = (phase_next == 3'd4) ? 3'd0 : phase_next + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= '0;
      slot_strobe  <= 1'b0;
      slot_odd     <= 1'b0;
      strobe_ahead <= 1'b0;
      odd_ahead    <= 1'b0;
    end else begin
      phase        <= phase_next;
      slot_strobe  <= phase_next == 3'd2 || phase_next == 3'd4;
      slot_odd     <= phase_next == 3'd2;
      strobe_ahead <= phase_after == 3'd2 || phase_after == 3'd4;
      odd_ahead    <= phase_after == 3'd2;
    end
  end

  // ---------------------------------------------------------------------------------------
  // COMMAND SERIALIZER
  // ---------------------------------------------------------------------------------------
  logic       command_issue;
  logic [3:0] command_code;
  logic [3:0] command_shift;
  logic [2:0] command_left;
  logic [3:0] command_gap;
  logic       command_ready;   // at least COMMAND_GAP idle bits since the last command
  logic       command_quiet;     // nothing left to send

  // A command under way is sent whole through a link reset, and none is begun in one. The gap
  // restarts in reset because the ASIC clock stops with the pair, so the ASIC counts the idle
  // bits only from the release.
  always_ff @(posedge clk or posedge hard_reset) begin
    if (hard_reset) begin
      command_bit   <= 1'b0;
      command_shift <= '0;
      command_left  <= '0;
      command_gap   <= '0;
      command_ready <= 1'b0;
    end else if (command_left != 3'd0) begin
      command_bit   <= command_shift[3];
      command_shift <= {command_shift[2:0], 1'b0};
      command_left  <= command_left - 3'd1;
    end else if (command_issue && rst_n) begin
      command_bit   <= 1'b1;
      command_shift <= command_code;
      command_left  <= 3'd4;
      command_gap   <= '0;
      command_ready <= 1'b0;
    end else if (!rst_n) begin
      command_bit   <= 1'b0;
      command_gap   <= '0;
      command_ready <= 1'b0;
    end else begin
      command_bit   <= 1'b0;
      command_ready <= command_gap >= 4'(COMMAND_GAP - 1);
      if (command_gap != 4'hF) command_gap <= command_gap + 4'd1;
    end
  end

  // PAIR ENABLE
  // The ODDRX2F cells send the last clock edge of a bit in the cycle after the next one, so the pair
  // is held only when nothing has been left to send for a whole cycle. A hard reset stops
  // clk_link, so it clears the serializer and the enable asynchronously and cuts any command
  // under way. It is released while the edge clock is stopped, so its release needs no timing.
  logic command_drained;

  assign command_quiet = command_left == 3'd0 && !command_bit;

  always_ff @(posedge clk or posedge hard_reset) begin
    if (hard_reset) begin
      command_drained <= 1'b1;
      pair_enable     <= 1'b0;
    end else begin
      command_drained <= command_quiet;
      pair_enable     <= rst_n || (pair_enable && !(command_quiet && command_drained));
    end
  end

  // ---------------------------------------------------------------------------------------
  // TRAIN SEQUENCE
  // ---------------------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SEQ_OFF,
    SEQ_BURST,
    SEQ_PATTERN,
    SEQ_TRAIN,
    SEQ_STOP,
    SEQ_READOUT_START,
    SEQ_READOUT
  } seq_state_e;

  seq_state_e  state;
  logic [31:0] period_count;
  logic [31:0] step_count;
  logic        pattern_start_pending;
  logic        readout_start_pending;
  logic        readout_open;
  logic        window_gate, first_gate;
  logic        aligned_issue;
  logic        window_now;
  logic        first_now;
  logic        burst_elapsed, limit_reached, period_end, train_settled;
  logic [31:0] period_limit;
  logic        window_drained;
  logic        pattern_issue, readout_issue, limit_stop;

  assign aligned_issue = command_ready && phase == 3'd0;

  // The counter compares are registered, which moves each step by one cycle. They are not
  // cleared at the issue, because the issue came through eight LUT levels into their reset.
  // In the first cycle of a step they still hold the compares of the last one, so the flags
  // of the training are ignored in that cycle. The others are harmless then, because the
  // command port is busy after an issue and the period flag is only read in readout.
  // Training is only judged done a few cycles in, once the receivers have seen the start.
  logic step_fresh;               // first cycle of a step
  logic train_judged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_fresh    <= 1'b0;
      burst_elapsed <= 1'b0;
      limit_reached <= 1'b0;
      train_settled <= 1'b0;
      period_end    <= 1'b0;
    end else begin
      step_fresh    <= (state == SEQ_BURST || state == SEQ_PATTERN) && command_issue;
      burst_elapsed <= step_count >= 32'(BURST_CYCLES);
      limit_reached <= step_count >= 32'(TRAIN_LIMIT_CYCLES);
      train_settled <= step_count >= 32'd4;
      period_end    <= period_count >= period_limit;
    end
    window_drained <= window_shift == '0;
  end

  // The compare is registered and the issue follows period_end by a cycle, so the limit is two
  // below the period. A period below 2 acts as 2.
  always_ff @(posedge clk)
    period_limit <= (period < 32'd2) ? '0 : period - 32'd2;

  assign train_judged = train_settled && !step_fresh;

  always_comb begin
    command_issue = 1'b0;
    command_code  = START_BURST;
    case (state)
      SEQ_BURST:         command_issue = command_ready;
      SEQ_PATTERN: begin
        command_issue = aligned_issue && burst_elapsed && window_drained;
        command_code  = START_TESTPATTERN;
      end
      SEQ_STOP: begin
        command_issue = command_ready;
        command_code  = STOP_TESTPATTERN;
      end
      SEQ_READOUT_START: begin
        command_issue = aligned_issue;
        command_code  = START_READOUT;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= SEQ_OFF;
      period_count <= '0;
      step_count   <= '0;
      train_count  <= '0;
    end else begin
      period_count <= period_count + 32'd1;
      step_count   <= step_count + 32'd1;
      case (state)
        SEQ_OFF:
          if (enable) state <= SEQ_BURST;

        SEQ_BURST:
          if (command_issue) begin
            period_count <= 32'd1;
            step_count   <= 32'd1;
            state        <= SEQ_PATTERN;
          end

        SEQ_PATTERN:
          if (command_issue) begin
            step_count <= 32'd1;
            state      <= SEQ_TRAIN;
          end

        SEQ_TRAIN:
          if (train_judged && (all_trained_done || limit_reached)) state <= SEQ_STOP;

        SEQ_STOP:
          if (command_issue) state <= SEQ_READOUT_START;

        SEQ_READOUT_START:
          if (command_issue) begin
            train_count <= train_count + 16'd1;
            state       <= SEQ_READOUT;
          end

        // A period that has ended before the window opens gives a readout of no slots. The
        // state waits for the pending start to clear, so that the window does not open in
        // the next burst.
        SEQ_READOUT:
          if (period_end && !readout_start_pending) begin
            if (enable) state <= SEQ_BURST;
            else        state <= SEQ_OFF;
          end

        default:
          state <= SEQ_OFF;
      endcase
    end
  end

  assign pattern_issue = state == SEQ_PATTERN && command_issue;
  assign readout_issue = state == SEQ_READOUT_START && command_issue;
  assign limit_stop    = state == SEQ_TRAIN && train_judged && !all_trained_done && limit_reached;

  // receiver controls, one cycle after the event
  assign train_begin_next   = pattern_issue;
  assign readout_begin_next = readout_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_begin   <= 1'b0;
      train_end     <= 1'b0;
      readout_begin <= 1'b0;
    end else begin
      train_begin   <= pattern_issue;
      train_end     <= limit_stop;
      readout_begin <= readout_issue;
    end
  end

  // ---------------------------------------------------------------------------------------
  // SLOT COUNTS
  // ---------------------------------------------------------------------------------------
  // Slot 0 is the first even slot after an issue, so the odd slot taken two cycles after
  // the issue belongs to the time before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_slot          <= '0;
      pattern_start_pending <= 1'b0;
    end else if (pattern_issue) begin
      pattern_slot          <= '0;
      pattern_start_pending <= 1'b1;
    end else if (slot_strobe) begin
      if (pattern_start_pending) begin
        if (!slot_odd) begin
          pattern_start_pending <= 1'b0;
          pattern_slot          <= 5'd1;
        end
      end else begin
        pattern_slot <= pattern_slot + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // READOUT WINDOW
  // ---------------------------------------------------------------------------------------
  // Bit k of the flags belongs to the slot taken k slots ago, so a link with word offset w
  // writes its slot k when the word timer is at slot k + w. The window only opens at slot 0
  // with every bridge up, and a bridge going down ends it for the rest of the train, so all
  // links write the same slots.
  logic pending_next, open_next, slot_even;

  assign slot_even    = slot_strobe && !slot_odd;
  assign pending_next = bridges_up && (readout_issue || (readout_start_pending && !slot_even));
  assign open_next    = bridges_up && !(state == SEQ_READOUT && period_end)
                     && (readout_open || (!readout_issue && readout_start_pending && slot_even));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_start_pending <= 1'b0;
      readout_open          <= 1'b0;
    end else begin
      readout_start_pending <= pending_next;
      readout_open          <= open_next;
    end
  end

  // The gates of the next slot are registered here and in the copy of every receiver. They
  // take the readout state of the slot exactly, but the bridges as they were a cycle before,
  // so a slot that follows a bridge going down by one cycle is still taken. It is not written.
  assign window_gate_next = open_next || (pending_next && !odd_ahead);
  assign first_gate_next  = pending_next && !odd_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_gate <= 1'b0;
      first_gate  <= 1'b0;
    end else begin
      window_gate <= window_gate_next;
      first_gate  <= first_gate_next;
    end
  end

  assign window_now = slot_strobe && window_gate;
  assign first_now  = slot_strobe && first_gate;

  always_ff @(posedge clk) begin
    if (!rst_n || !bridges_up) begin
      window_shift <= '0;
      first_shift  <= '0;
    end else if (slot_strobe) begin
      window_shift <= {window_shift[29:0], window_now};
      first_shift  <= {first_shift[29:0], first_now};
    end
  end

  // ---------------------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------------------
  assign state_code = state;
  assign training   = state == SEQ_TRAIN;
  assign readout    = readout_open;

endmodule
