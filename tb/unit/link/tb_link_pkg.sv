// Scenario and expected words shared by the ASIC models and the checker.
package tb_link_pkg;

  localparam int TRAINS  = 4;
  localparam int M       = 8;
  localparam int FRAMES  = 14;    // a search takes about 700 slots
  localparam int LEAD    = 6;     // idle words before frame 0
  localparam int GAP     = 5;     // idle words between frames
  localparam int BIT_PS  = 2857;  // 350 Mb/s
  localparam int TAP_PS  = 25;
  localparam int LATENCY_BITS = 20;

  localparam int FRAME_WORDS   = M * M;
  localparam int READOUT_WORDS = LEAD + FRAMES * (FRAME_WORDS + GAP);

  // LINK SETUP
  int skew_ps [roc_pkg::LINKS];
  int jitter_ps;
  bit answers [roc_pkg::LINKS][TRAINS];
  bit trains_up [roc_pkg::LINKS][TRAINS];   // expected training result

  // START-BIT ERRORS, THEN SATURATED PIXELS
  int error_link, error_train, error_first, error_last, saturated_last;

  // PHASE MOVE OF ONE LINK
  // The move is counted in eighths of a bit. A pixel bit is held at 0 so that the old phase
  // sees start-bit errors, unless the pixels are left random. Held in one word of four and set
  // in the others, it lets the old phase relock on it in most prediction windows.
  int shift_link, shift_train, shift_slot, shift_eighths;
  logic [3:0] shift_zero_bit;
  bit shift_random;
  bit shift_quarter;

  // CORE RESET
  int core_reset_slot;

  // BIT ERRORS IN THE TEST PATTERN
  // An error burst is placed by its first bit number in the link's training answer, -1 for
  // none, and is one bit long unless set.
  int error_bit [roc_pkg::LINKS][TRAINS];
  int error_length [roc_pkg::LINKS][TRAINS];
  int error_ppm;
  int error_seed;
  int inverted_bits;   // over all links so far

  function automatic void setup();
    for (int link = 0; link < roc_pkg::LINKS; link++) begin
      skew_ps[link] = 9000 * link + 700 * (link % 3);
      for (int train = 0; train < TRAINS; train++) begin
        answers[link][train]   = 1'b1;
        trains_up[link][train] = 1'b1;
      end
    end
    skew_ps[0]  = 0;
    skew_ps[1]  = 1000;
    skew_ps[2]  = 4300;
    skew_ps[3]  = 14000;
    skew_ps[4]  = 30000;     // more than one word
    skew_ps[6]  = 95000;     // more than three words
    skew_ps[15] = 600000;    // 21 words
    jitter_ps = 500;

    answers[5][0]   = 1'b0;  // untrained in train 0
    trains_up[5][0] = 1'b0;

    error_link     = 2;
    error_train    = 0;
    error_first    = 100;
    error_last     = 105;
    saturated_last = LEAD + 2 * (FRAME_WORDS + GAP) - GAP - 1;  // end of frame 1

    shift_link     = 3;
    shift_train    = 0;
    shift_slot     = 20;
    shift_eighths  = 0;      // set from the trained bit offset
    shift_zero_bit = 4'd0;
    shift_random   = 1'b0;
    shift_quarter  = 1'b0;

    core_reset_slot = 120;

    for (int link = 0; link < roc_pkg::LINKS; link++)
      for (int train = 0; train < TRAINS; train++) begin
        error_bit[link][train]    = -1;
        error_length[link][train] = 1;
      end
    error_ppm  = 0;
    error_seed = 1;
    inverted_bits = 0;
  endfunction

  function automatic logic [8:0] pixel_value(int link, int train, int slot);
    logic [31:0] x;
    x = 32'(link * 7919 + train * 104729 + slot * 31337 + 12345);
    x = x ^ (x >> 13);
    x = x * 32'h5bd1e995;
    x = x ^ (x >> 15);
    return x[8:0];
  endfunction

  // word of a link in readout slot k, MSB first on the wire
  function automatic logic [9:0] readout_word(int link, int train, int slot);
    int         offset, frame, word;
    logic [8:0] pixel;
    if (slot < LEAD) return 10'd0;
    offset = slot - LEAD;
    frame  = offset / (FRAME_WORDS + GAP);
    word   = offset % (FRAME_WORDS + GAP);
    if (frame >= FRAMES || word >= FRAME_WORDS) return 10'd0;

    pixel = pixel_value(link, train, slot);
    if (link == error_link && train == error_train) begin
      if (slot >= error_first && slot <= error_last) return {1'b0, pixel | 9'd1};
      if (slot > error_last && slot <= saturated_last) pixel = 9'h1FF;
    end
    if (link == shift_link && train == shift_train && slot >= shift_slot - 1 && !shift_random)
      pixel[shift_zero_bit] = shift_quarter && pixel_value(link, train + TRAINS, slot) % 4 != 0;
    return {1'b1, pixel};
  endfunction

  function automatic logic [9:0] pattern_word(int index);
    int j;
    j = index % 32;
    return (j == 0) ? 10'h200 : {1'b1, 9'(9'h1FF - j)};
  endfunction

endpackage
