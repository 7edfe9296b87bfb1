// Lane framer of one logical lane, from committed slot words to a byte and K-code stream.
module roc_lane_framer #(
  parameter int M            = 64,
  parameter int READ_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,           // asynchronous, from the slot buffer crossing
  input  logic        strobe,
  input  logic        hold,            // start no further lane frame

  // SLOT BUFFER READ SIDE
  input  logic        slot_waiting,
  input  logic [9:0]  slot_base,
  output logic        slot_release,
  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [35:0] read_data,

  // SYMBOL STREAM
  output logic        symbol_k,
  output logic [7:0]  symbol_data,
  output logic        symbol_busy,     // SOP up to and including EOP
  output logic        quiet,           // idle at the output and no lane frame started
  output logic        frame_start,
  output logic        frame_sent,
  output logic        number_valid,
  output logic [23:0] number           // header bytes 8 to 10, valid with number_valid
);
  localparam int WORDS  = roc_pkg::HEADER_WORDS + 2 * M;
  localparam int GROUPS = roc_pkg::HEADER_WORDS + M;   // header words, then word pairs of 9 bytes

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_DATA,
    PHASE_CHECK,
    PHASE_CHECK_REST,
    PHASE_END
  } phase_e;

  phase_e      phase;
  logic        take;

  // READ ENGINE
  // Groups are fetched one ahead of the symbol path into a single staging pair.
  logic        fetching;
  logic        group_open;
  logic        issue_high;
  logic [7:0]  word_index;
  logic        staged_valid;
  logic [35:0] staged_low, staged_high;
  logic [READ_LATENCY-1:0] return_valid, return_high, return_complete, return_last;
  logic        word_header, word_last, capture;

  assign word_header  = word_index < 8'(roc_pkg::HEADER_WORDS);
  assign word_last    = word_index == 8'(WORDS - 1);
  assign read_enable  = fetching && (issue_high || (!staged_valid && !group_open));
  assign capture      = return_valid[READ_LATENCY-1];
  assign slot_release = capture && return_last[READ_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetching        <= 1'b0;
      group_open      <= 1'b0;
      issue_high      <= 1'b0;
      word_index      <= '0;
      read_address    <= '0;
      staged_valid    <= 1'b0;
      staged_low      <= '0;
      staged_high     <= '0;
      return_valid    <= '0;
      return_high     <= '0;
      return_complete <= '0;
      return_last     <= '0;
    end else begin
      // slot start
      if (!fetching && slot_waiting) begin
        fetching     <= 1'b1;
        word_index   <= '0;
        read_address <= slot_base;
      end

      // read issue
      if (read_enable) begin
        word_index   <= word_index + 1'b1;
        read_address <= read_address + 1'b1;
        group_open   <= 1'b1;
        issue_high   <= !word_header && !issue_high;
      end
      for (int i = READ_LATENCY - 1; i > 0; i--) begin
        return_valid[i]    <= return_valid[i-1];
        return_high[i]     <= return_high[i-1];
        return_complete[i] <= return_complete[i-1];
        return_last[i]     <= return_last[i-1];
      end
      return_valid[0]    <= read_enable;
      return_high[0]     <= issue_high;
      return_complete[0] <= word_header || issue_high;
      return_last[0]     <= word_last;

      // read return
      if (capture) begin
        if (return_high[READ_LATENCY-1]) staged_high <= read_data;
        else                              staged_low  <= read_data;
        if (return_complete[READ_LATENCY-1]) begin
          staged_valid <= 1'b1;
          group_open   <= 1'b0;
        end
        if (return_last[READ_LATENCY-1]) fetching <= 1'b0;
      end
      if (take) staged_valid <= 1'b0;
    end

  // SYMBOL PATH
  logic        gated_clk, gated_enable;
  logic [71:0] byte_shift;
  logic [8:0]  remaining;      // one-hot, bit 0 marks the last byte of the group
  logic [7:0]  group;
  logic        group_last;     // the group being sent is the last of the slot
  logic        next_header;    // the group loaded next is a header word
  logic [31:0] crc;
  logic        crc_clear, crc_valid;

  roc_clock_gate gate (
    .clk_i   (clk),
    .enable_i(strobe),
    .clk_o   (gated_clk),
    .enable_o(gated_enable)
  );

  // A held framer still takes its first group, which the clear after the hold discards.
  assign take  = strobe && (phase == PHASE_START ||
                            (phase == PHASE_DATA && remaining[0] && !group_last));
  assign quiet = phase == PHASE_IDLE && !symbol_busy;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      phase       <= PHASE_IDLE;
      symbol_k    <= 1'b1;
      symbol_data <= roc_pkg::K28_5;
      symbol_busy <= 1'b0;
      byte_shift  <= '0;
      remaining   <= '0;
      group       <= '0;
      group_last  <= 1'b0;
      next_header <= 1'b1;
    end else if (gated_enable) begin
      symbol_busy <= phase != PHASE_IDLE && !(phase == PHASE_START && hold);
      unique case (phase)
        PHASE_IDLE: begin
          symbol_k    <= 1'b1;
          symbol_data <= roc_pkg::K28_5;
          if (staged_valid && !hold) phase <= PHASE_START;
        end

        // A hold that arrives before the SOP has left drops the lane frame.
        PHASE_START: begin
          if (hold) begin
            symbol_k    <= 1'b1;
            symbol_data <= roc_pkg::K28_5;
            phase       <= PHASE_IDLE;
          end else begin
            symbol_k    <= 1'b1;
            symbol_data <= roc_pkg::K27_7;
            byte_shift  <= {staged_high, staged_low};
            remaining   <= 9'b000001000;
            group       <= '0;
            group_last  <= 1'b0;
            next_header <= 1'b1;
            phase       <= PHASE_DATA;
          end
        end

        PHASE_DATA: begin
          symbol_k    <= 1'b0;
          symbol_data <= byte_shift[7:0];
          byte_shift  <= byte_shift >> 8;
          remaining   <= remaining >> 1;
          if (remaining[0]) begin
            if (group_last) begin
              phase <= PHASE_CHECK;
            end else begin
              byte_shift  <= {staged_high, staged_low};
              remaining   <= next_header ? 9'b000001000 : 9'b100000000;
              group       <= group + 1'b1;
              group_last  <= group == 8'(GROUPS - 2);
              next_header <= group < 8'(roc_pkg::HEADER_WORDS - 2);
            end
          end
        end

        PHASE_CHECK: begin
          symbol_k    <= 1'b0;
          symbol_data <= crc[7:0];
          byte_shift  <= 72'(crc[31:8]);
          remaining   <= 9'b000000100;
          phase       <= PHASE_CHECK_REST;
        end

        PHASE_CHECK_REST: begin
          symbol_k    <= 1'b0;
          symbol_data <= byte_shift[7:0];
          byte_shift  <= byte_shift >> 8;
          remaining   <= remaining >> 1;
          if (remaining[0]) phase <= PHASE_END;
        end

        PHASE_END: begin
          symbol_k    <= 1'b1;
          symbol_data <= roc_pkg::K29_7;
          phase       <= PHASE_IDLE;
        end

        default: phase <= PHASE_IDLE;
      endcase
    end

  // CRC
  // The byte enters the CRC on the strobe that sends it and the result is complete two
  // cycles later, before the next strobe.
  assign crc_clear = strobe && phase == PHASE_START;
  assign crc_valid = strobe && phase == PHASE_DATA;

  roc_crc32 checksum (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (crc_clear),
    .data_valid(crc_valid),
    .data      (byte_shift[7:0]),
    .crc       (crc)
  );

  // TRACE PULSES AND LANE FRAME NUMBER
  // Header word 2 is the staged group when the second header word finishes.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_start  <= 1'b0;
      frame_sent   <= 1'b0;
      number_valid <= 1'b0;
      number       <= '0;
    end else begin
      frame_start  <= strobe && phase == PHASE_START && !hold;
      frame_sent   <= strobe && phase == PHASE_END;
      number_valid <= strobe && phase == PHASE_DATA && remaining[0] && group == 8'd1;
      if (strobe && phase == PHASE_DATA && remaining[0] && group == 8'd1)
        number <= staged_low[23:0];
    end
endmodule
