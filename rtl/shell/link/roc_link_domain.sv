// Link domain: 16 receivers, train sequencer, ASIC clock and command, speed bridges.
module roc_link_domain
  import roc_pkg::*;
#(
  parameter int M                  = 64,
  parameter int TRAIN_PERIOD       = 8_750_000,  // 100 ms
  parameter int BURST_CYCLES       = 52_500,     // 0.6 ms
  parameter int TRAIN_LIMIT_CYCLES = 43_750,     // 0.5 ms
  parameter int NOMINAL_DELAY      = 0,
  parameter int TAP_STEP           = 1,
  parameter int SCAN_WORDS         = 64,
  parameter int SCAN_TIMEOUT       = 1_024       // slots
) (
  // clocks and resets
  input  logic                         eclk_link,
  input  logic                         clk_link,
  input  logic                         rst_link_n,
  input  logic                         link_gearing_reset, // clk_ref, clock stopped
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  // pads
  input  logic [LINKS-1:0]             link_pad,
  output logic                         asic_clk_pad,
  output logic                         asic_cmd_pad,

  // speed bridges, clk_core
  output logic [LINKS-1:0]             bridge_valid,
  output bridge_entry_t [LINKS-1:0]    bridge_entry,
  input  logic                         bridge_pop,

  // registers, clk_link
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [5:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  // status, clk_link
  output logic [35:0]                  status
);

  // The frame size is handled in the core, the parameter keeps the unit interfaces alike.
  if (M < 2) begin : g_bad_matrix
    $fatal(1, "roc_link_domain: M must be at least 2");
  end

  localparam logic [5:0] REG_CONTROL     = 6'h00;
  localparam logic [5:0] REG_PERIOD      = 6'h01;
  localparam logic [5:0] REG_NOMINAL     = 6'h02;
  localparam logic [5:0] REG_SELECT      = 6'h03;
  localparam logic [5:0] REG_LINK_STATUS = 6'h04;
  localparam logic [5:0] REG_LINK_ERRORS = 6'h05;
  localparam logic [5:0] REG_LINK_LOCK   = 6'h06;
  localparam logic [5:0] REG_SUMMARY     = 6'h07;
  localparam logic [5:0] REG_SEQUENCER   = 6'h08;
  localparam logic [5:0] REG_SCAN_STATUS = 6'h0A;
  localparam logic [5:0] REG_SWEEP_LINK  = 6'h0B;
  localparam logic [5:0] REG_SCAN_INDEX  = 6'h0C;
  localparam logic [5:0] REG_SCAN_DATA   = 6'h0D;

  // ---------------------------------------------------------------------------------------
  // REGISTERS
  // ---------------------------------------------------------------------------------------
  logic        sequencer_enable;
  logic [31:0] period;
  logic [8:0]  nominal_delay;
  logic [4:0]  nominal_word;
  logic [3:0]  nominal_bit;
  logic [3:0]  link_select;
  logic [LINKS-1:0] counter_clear;

  // per-link results
  logic [LINKS-1:0] train_done, trained, locked;
  logic [6:0]       tap [LINKS];
  logic [4:0]       word_offset [LINKS];
  logic [3:0]       bit_offset [LINKS];
  logic [15:0]      start_errors [LINKS];
  logic [15:0]      lock_losses [LINKS];
  logic [15:0]      realignments [LINKS];

  // eye scan
  logic [LINKS-1:0] scan_start, scan_abort, scan_busy;
  logic [LINKS-1:0] result_write, result_source, result_measured;
  logic [6:0]       result_tap [LINKS];
  logic [15:0]      result_errors [LINKS];
  logic [7:0]       result_words [LINKS];
  logic [31:0]      scan_status, sweep_link, scan_index, scan_data;

  // sequencer status
  logic [2:0]  state_code;
  logic        training, readout;
  logic [15:0] train_count;

  // Word and bit of the nominal delay, floor(x * 205 / 2048) = floor(x / 10) for x < 1029.
  // They settle two cycles after a write, long before the next readout.
  logic [17:0] nominal_scaled;
  logic [4:0]  nominal_quotient;

  assign nominal_scaled = (18'(nominal_delay) << 7) + (18'(nominal_delay) << 6)
                        + (18'(nominal_delay) << 3) + (18'(nominal_delay) << 2)
                        + 18'(nominal_delay);

  always_ff @(posedge clk_link) begin
    nominal_quotient <= 5'(nominal_scaled >> 11);
    nominal_word     <= nominal_quotient;
    nominal_bit      <= 4'(nominal_delay - (9'(nominal_quotient) << 3) - (9'(nominal_quotient) << 1));
  end

  logic reg_write_strobe;
  assign reg_write_strobe = reg_req && reg_write;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      sequencer_enable <= 1'b1;
      period           <= 32'(TRAIN_PERIOD);
      nominal_delay    <= 9'(NOMINAL_DELAY);
      link_select      <= '0;
      counter_clear    <= '0;
    end else begin
      counter_clear <= '0;
      if (reg_write_strobe) begin
        case (reg_addr)
          REG_CONTROL:     sequencer_enable <= reg_wdata[0];
          REG_PERIOD:      period           <= reg_wdata;
          REG_NOMINAL:     nominal_delay    <= (reg_wdata[8:0] < 9'd320) ? reg_wdata[8:0] : 9'd319;
          REG_SELECT:      link_select      <= reg_wdata[3:0];
          REG_LINK_ERRORS: counter_clear[link_select] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // The selected link is registered, and every access is acknowledged two cycles after its
  // request, so a read always sees the select written by the access before it. D is formed
  // one cycle after the select, which is still before the next request can be read.
  logic [4:0]  selected_word;
  logic [3:0]  selected_bit;
  logic [8:0]  selected_delay;
  logic [6:0]  selected_tap;
  logic [2:0]  selected_flags;
  logic [15:0] selected_errors, selected_losses, selected_realignments;

  always_ff @(posedge clk_link) begin
    selected_word         <= word_offset[link_select];
    selected_bit          <= bit_offset[link_select];
    selected_delay        <= (9'(selected_word) << 3) + (9'(selected_word) << 1) + 9'(selected_bit);
    selected_tap          <= tap[link_select];
    selected_flags        <= {train_done[link_select], locked[link_select], trained[link_select]};
    selected_errors       <= start_errors[link_select];
    selected_losses       <= lock_losses[link_select];
    selected_realignments <= realignments[link_select];
  end

  logic reg_pending;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      reg_pending <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      reg_pending <= reg_req;
      reg_ack     <= reg_pending;
      reg_rdata   <= '0;
      if (reg_pending && !reg_write) begin
        case (reg_addr)
          REG_CONTROL:     reg_rdata <= {31'd0, sequencer_enable};
          REG_PERIOD:      reg_rdata <= period;
          REG_NOMINAL:     reg_rdata <= {23'd0, nominal_delay};
          REG_SELECT:      reg_rdata <= {28'd0, link_select};
          REG_LINK_STATUS: reg_rdata <= {7'd0, selected_delay, 1'b0, selected_tap, 5'd0,
                                         selected_flags};
          REG_LINK_ERRORS: reg_rdata <= {16'd0, selected_errors};
          REG_LINK_LOCK:   reg_rdata <= {selected_realignments, selected_losses};
          REG_SUMMARY:     reg_rdata <= {locked, trained};
          REG_SEQUENCER:   reg_rdata <= {train_count, 8'd0, 2'd0, readout, training,
                                         1'b0, state_code};
          REG_SCAN_STATUS: reg_rdata <= scan_status;
          REG_SWEEP_LINK:  reg_rdata <= sweep_link;
          REG_SCAN_INDEX:  reg_rdata <= scan_index;
          REG_SCAN_DATA:   reg_rdata <= scan_data;
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // SEQUENCER
  // ---------------------------------------------------------------------------------------
  logic        strobe_ahead, odd_ahead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        slot_strobe, slot_odd;        // word timer, probed by the unit testbench
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  pattern_slot;
  logic        train_begin, train_end, readout_begin;
  logic        train_begin_next, readout_begin_next;
  logic        window_gate_next, first_gate_next;
  logic [30:0] window_shift, first_shift;
  logic        bridges_up;
  logic        command_bit;
  logic        pair_enable;

  roc_link_sequencer #(
    .BURST_CYCLES       (BURST_CYCLES),
    .TRAIN_LIMIT_CYCLES (TRAIN_LIMIT_CYCLES)
  ) sequencer (
    .clk              (clk_link),
    .rst_n            (rst_link_n),
    .hard_reset       (link_gearing_reset),
    .enable           (sequencer_enable),
    .period           (period),
    .all_trained_done (&train_done),
    .slot_strobe        (slot_strobe),
    .slot_odd           (slot_odd),
    .strobe_ahead       (strobe_ahead),
    .odd_ahead          (odd_ahead),
    .pattern_slot       (pattern_slot),
    .train_begin        (train_begin),
    .train_begin_next   (train_begin_next),
    .train_end          (train_end),
    .readout_begin      (readout_begin),
    .readout_begin_next (readout_begin_next),
    .window_gate_next   (window_gate_next),
    .first_gate_next    (first_gate_next),
    .window_shift       (window_shift),
    .first_shift        (first_shift),
    .bridges_up       (bridges_up),
    .command_bit      (command_bit),
    .pair_enable      (pair_enable),
    .state_code       (state_code),
    .training         (training),
    .readout          (readout),
    .train_count      (train_count)
  );

  // ---------------------------------------------------------------------------------------
  // ASIC CLOCK AND COMMAND
  // ---------------------------------------------------------------------------------------
  // The clock starts each command bit low, so its rising edges fall a bit time after the command
  // changes. The ASIC then samples with a bit time of setup and three of hold.
  ODDRX2F asic_clock_out (
    .SCLK (clk_link),
    .ECLK (eclk_link),
    .RST  (!pair_enable),
    .D0   (1'b0),
    .D1   (1'b1),
    .D2   (1'b0),
    .D3   (1'b1),
    .Q    (asic_clk_pad)
  );

  ODDRX2F asic_command_out (
    .SCLK (clk_link),
    .ECLK (eclk_link),
    .RST  (!pair_enable),
    .D0   (command_bit),
    .D1   (command_bit),
    .D2   (command_bit),
    .D3   (command_bit),
    .Q    (asic_cmd_pad)
  );

  // ---------------------------------------------------------------------------------------
  // LINKS
  // ---------------------------------------------------------------------------------------
  logic [LINKS-1:0] entry_write;
  logic [LINKS-1:0] wr_ready;
  bridge_entry_t    entry [LINKS];

  // A bridge that goes down is cleared by its own reset, so acting a cycle late is safe.
  always_ff @(posedge clk_link)
    if (!rst_link_n) bridges_up <= 1'b0;
    else             bridges_up <= &wr_ready;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic       delayed;
    logic       delay_loadn, delay_move, delay_direction;
    logic [3:0] capture;

    // RECEIVER COPIES
    // Every receiver gets its own registered copy of the reset and the sequencer controls, so
    // that no reset or enable net spans the domain in one cycle. The copies carry keep
    // attributes because synthesis would otherwise merge them into one net, and they have no
    // reset, which would fold a shared term back onto them. Strobes, train and readout starts
    // and the window gates are copied from their values a cycle early and arrive exactly as
    // before. The reset, the train end, the counter clear and the nominal delay arrive one
    // cycle later at every receiver.
    (* keep *) logic        reset_n;
    (* keep *) logic        strobe, odd, begin_train, end_train, begin_readout;
    (* keep *) logic [4:0]  slot;
    (* keep *) logic        window_gate, first_gate, bridges_open;
    (* keep *) logic [30:0] window_past, first_past;
    (* keep *) logic [4:0]  word;
    (* keep *) logic [3:0]  bit_phase;
    (* keep *) logic        clear;

    (* keep *) always_ff @(posedge clk_link) begin
      reset_n       <= rst_link_n;
      strobe        <= strobe_ahead;
      odd           <= odd_ahead;
      begin_train   <= train_begin_next;
      end_train     <= train_end;
      begin_readout <= readout_begin_next;
      slot          <= pattern_slot;
      window_gate   <= window_gate_next;
      first_gate    <= first_gate_next;
      bridges_open  <= bridges_up;
      window_past   <= window_shift;
      first_past    <= first_shift;
      word          <= nominal_word;
      bit_phase     <= nominal_bit;
      clear         <= counter_clear[link];
    end

    // The pattern slot and the shifted flags only change after a strobe and are read in the
    // strobe cycles, so a copy one cycle late is exact there. A bridge going down clears the
    // sequencer flags in the cycle after it, which the open bit repeats.
    logic [31:0] link_window_flags, link_first_flags;

    assign link_window_flags = {window_past & {31{bridges_open}}, strobe && window_gate};
    assign link_first_flags  = {first_past & {31{bridges_open}}, strobe && first_gate};

    // CFLAG is not needed because the receiver keeps its own tap count.
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay_line (
      .A         (link_pad[link]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F gearbox (
      .D       (delayed),
      .SCLK    (clk_link),
      .ECLK    (eclk_link),
      .RST     (!reset_n),
      .ALIGNWD (1'b0),
      .Q0      (capture[3]),
      .Q1      (capture[2]),
      .Q2      (capture[1]),
      .Q3      (capture[0])
    );

    roc_link_receiver #(
      .TAP_STEP     (TAP_STEP),
      .SCAN_WORDS   (SCAN_WORDS),
      .SCAN_TIMEOUT (SCAN_TIMEOUT)
    ) receiver (
      .clk             (clk_link),
      .rst_n           (reset_n),
      .capture         (capture),
      .delay_loadn     (delay_loadn),
      .delay_move      (delay_move),
      .delay_direction (delay_direction),
      .slot_strobe     (strobe),
      .slot_odd        (odd),
      .pattern_slot    (slot),
      .train_begin     (begin_train),
      .train_end       (end_train),
      .readout_begin   (begin_readout),
      .window_flags    (link_window_flags),
      .first_flags     (link_first_flags),
      .nominal_word    (word),
      .nominal_bit     (bit_phase),
      .counter_clear   (clear),
      .scan_start      (scan_start[link]),
      .scan_abort      (scan_abort[link]),
      .scan_busy       (scan_busy[link]),
      .result_write    (result_write[link]),
      .result_source   (result_source[link]),
      .result_tap      (result_tap[link]),
      .result_errors   (result_errors[link]),
      .result_words    (result_words[link]),
      .result_measured (result_measured[link]),
      .train_done      (train_done[link]),
      .trained         (trained[link]),
      .locked          (locked[link]),
      .tap             (tap[link]),
      .word_offset     (word_offset[link]),
      .bit_offset      (bit_offset[link]),
      .start_errors    (start_errors[link]),
      .lock_losses     (lock_losses[link]),
      .realignments    (realignments[link]),
      .entry_write     (entry_write[link]),
      .entry           (entry[link])
    );

    // SPEED BRIDGE
    roc_async_fifo #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (1024)
    ) bridge (
      .wr_clk   (clk_link),
      .wr_rst_n (reset_n),
      .wr_en    (entry_write[link] && bridges_up),
      .wr_data  (entry[link]),
      .wr_ready (wr_ready[link]),
      .rd_clk   (clk_core),
      .rd_rst_n (rst_core_n),
      .rd_en    (bridge_pop && (&bridge_valid)),
      .rd_valid (bridge_valid[link]),
      .rd_data  (bridge_entry[link])
    );
  end

  // ---------------------------------------------------------------------------------------
  // EYE SCAN
  // ---------------------------------------------------------------------------------------
  roc_eye_memory #(
    .TAP_STEP (TAP_STEP)
  ) eye_memory (
    .clk              (clk_link),
    .rst_n            (rst_link_n),
    .reg_write_strobe (reg_write_strobe),
    .reg_read_pending (reg_pending && !reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .scan_status      (scan_status),
    .sweep_link       (sweep_link),
    .scan_index       (scan_index),
    .scan_data        (scan_data),
    .training         (training),
    .train_begin      (train_begin),
    .readout_begin    (readout_begin),
    .locked           (locked),
    .scan_start       (scan_start),
    .scan_abort       (scan_abort),
    .scan_busy        (scan_busy),
    .result_write     (result_write),
    .result_source    (result_source),
    .result_tap       (result_tap),
    .result_errors    (result_errors),
    .result_words     (result_words),
    .result_measured  (result_measured)
  );

  // ---------------------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------------------
  always_ff @(posedge clk_link) begin
    status <= {sequencer_enable, bridges_up, readout, training, trained, locked};
  end

endmodule
