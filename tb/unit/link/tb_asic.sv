`timescale 1ps/1ps
// Pixel ASIC model: decodes the commands and answers with the test pattern or a readout.
module tb_asic #(
  parameter int LINK = 0
) (
  input  logic asic_clk,
  input  logic asic_cmd,
  output logic link_out
);

  import tb_link_pkg::*;

  localparam int EVENTS = 1024;  // bits in flight on the longest skew

  typedef enum logic [1:0] {MODE_IDLE, MODE_PATTERN, MODE_READOUT} mode_e;

  // ---------------------------------------------------------------------------------------
  // COMMAND DECODE
  // ---------------------------------------------------------------------------------------
  // Each command bit lasts two clock periods. The command is sampled on falling edges,
  // away from its own transitions, and a bit is taken from every second sample.
  logic [7:0]  samples;
  int          sample_count;
  bit          shifted;
  int          pattern_count, readout_count;
  int unsigned bit_time;
  int unsigned action_at;
  mode_e       action_mode;
  bit          action_pending;

  initial begin
    samples        = '0;
    sample_count   = 0;
    shifted        = 1'b0;
    pattern_count  = 0;
    readout_count  = 0;
    bit_time       = 0;
    action_at      = 0;
    action_mode    = MODE_IDLE;
    action_pending = 1'b0;
  end

  // ---------------------------------------------------------------------------------------
  // BIT STREAM
  // ---------------------------------------------------------------------------------------
  // One bit on every clock edge, which is 350 Mb/s from the 175 MHz clock.
  mode_e      mode;
  int         word_index, bit_index, skew_now;
  logic [9:0] word;
  int unsigned random_state;
  bit          random_seeded;

  time         due [EVENTS];
  logic        level [EVENTS];
  int unsigned head, tail;

  initial begin
    mode       = MODE_IDLE;
    word_index = 0;
    bit_index  = 0;
    skew_now   = 0;
    word       = '0;
    head       = 0;
    tail       = 0;
    link_out   = 1'b0;
    random_seeded = 1'b0;
  end

  // Pattern bit errors have their own generator, so the jitter sequence stays the same.
  function automatic bit pattern_flip(int train, int position);
    if (error_bit[LINK][train % TRAINS] >= 0 && position >= error_bit[LINK][train % TRAINS]
        && position < error_bit[LINK][train % TRAINS] + error_length[LINK][train % TRAINS])
      return 1'b1;
    if (error_ppm == 0) return 1'b0;
    if (!random_seeded) begin
      random_state  = (32'h9E37_79B9 * 32'(LINK + 1) ^ 32'(error_seed) * 32'h85EB_CA6B) | 32'd1;
      random_seeded = 1'b1;
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 1_000_000) < 32'(error_ppm);
  endfunction

  /* verilator lint_off BLKSEQ */
  always @(posedge asic_clk or negedge asic_clk) begin
    logic value;
    bit_time = bit_time + 1;

    // command decode
    if (!asic_clk) begin
      if (sample_count != 0 || asic_cmd === 1'b1) begin
        samples      = {samples[6:0], asic_cmd};
        sample_count = sample_count + 1;
      end
      if (sample_count == 10) begin
        sample_count = 0;
        case ({samples[7], samples[5], samples[3], samples[1]})
          4'b0011: begin
            if (answers[LINK][pattern_count % TRAINS]) begin
              action_mode    = MODE_PATTERN;
              action_at      = bit_time + LATENCY_BITS;
              action_pending = 1'b1;
            end
            pattern_count = pattern_count + 1;
          end
          4'b0100: begin
            action_mode    = MODE_IDLE;
            action_at      = bit_time + LATENCY_BITS;
            action_pending = 1'b1;
          end
          4'b0001: begin
            action_mode    = MODE_READOUT;
            action_at      = bit_time + LATENCY_BITS;
            action_pending = 1'b1;
            readout_count  = readout_count + 1;
          end
          default: ;
        endcase
      end
    end

    // a command takes effect a fixed latency after its last bit, even inside a word
    if (action_pending && bit_time >= action_at) begin
      mode           = action_mode;
      word_index     = 0;
      bit_index      = 0;
      action_pending = 1'b0;
    end

    if (bit_index == 0) begin
      if (mode == MODE_READOUT && LINK == shift_link && readout_count - 1 == shift_train
          && word_index >= shift_slot + dropout_slots)
        shifted = 1'b1;
      skew_now = skew_ps[LINK] + (shifted ? shift_eighths * BIT_PS / 8 : 0);
      case (mode)
        MODE_PATTERN: word = pattern_word(word_index);
        MODE_READOUT: word = readout_word(LINK, readout_count - 1, word_index);
        default:      word = '0;
      endcase
    end
    value = (mode == MODE_IDLE) ? 1'b0 : word[9 - bit_index];
    if (mode == MODE_PATTERN && pattern_flip(pattern_count - 1, 10 * word_index + bit_index)) begin
      value = !value;
      inverted_bits = inverted_bits + 1;
    end
    if (mode != MODE_IDLE) begin
      bit_index = bit_index + 1;
      if (bit_index == 10) begin
        bit_index  = 0;
        word_index = word_index + 1;
      end
    end

    if (LINK == scan_link && eye_jitter_ps > 0)
      due[tail % EVENTS] = $time + 64'(skew_now) + ($urandom_range(0, 1) != 0 ? 64'(eye_jitter_ps) : 64'd0);
    else
      due[tail % EVENTS] = $time + 64'(skew_now) + 64'($urandom_range(0, jitter_ps));
    level[tail % EVENTS] = value;
    tail = tail + 1;
  end

  always begin
    wait (head != tail);
    // the wait is skipped rather than made zero
    /* verilator lint_off ZERODLY */
    if (due[head % EVENTS] > $time) #(due[head % EVENTS] - $time);
    /* verilator lint_on ZERODLY */
    link_out = level[head % EVENTS];
    head = head + 1;
  end
  /* verilator lint_on BLKSEQ */

endmodule
