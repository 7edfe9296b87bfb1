// Scenario and expected words shared by the ASIC models and the checker.
package tb_link_pkg;

  localparam int TRAINS  = 4;
  localparam int M       = 8;
  localparam int LEAD    = 6;     // idle words before frame 0
  localparam int BIT_PS  = 2857;  // 350 Mb/s
  localparam int TAP_PS  = 25;
  localparam int LATENCY_BITS = 20;

  // FRAME LAYOUT
  // By default 14 frames of M x M words with 5 idle words between them, so that the readout
  // covers a search (about 700 slots). +frames, +frame_words and +gap_words change it.
  int frames, frame_words, gap_words;

  function automatic int readout_words();
    return LEAD + frames * (frame_words + gap_words);
  endfunction

  // LINK SETUP
  int skew_ps [roc_pkg::LINKS];
  int jitter_ps;
  bit answers [roc_pkg::LINKS][TRAINS];
  bit trains_up [roc_pkg::LINKS][TRAINS];   // expected training result

  // START-BIT ERRORS, THEN SATURATED PIXELS
  int error_link, error_train, error_first, error_last, saturated_last;

  // A link that loses the start bit of the first word of every other frame in train 0, with
  // pixel bit 8 set so that the next phase seems to rise from idle
  int lost_start_link;
  bit lost_start_inside;   // the lost start bit follows a zero pixel in mid-frame
  int lost_start_words;    // words that lose their start bit at a frame start

  // BIT ERRORS IN A GAP
  // A clean link gets one or two words with a single set bit below the start bit in the gap
  // after frame 0 of train 0, in the middle of the gap and four slots later.
  int gap_error_link;
  int gap_errors;
  int gap_error_bit;       // pixel bit that is set, 0 to 8

  // PHASE MOVE OF ONE LINK
  // The move is counted in eighths of a bit. A pixel bit is held at 0 so that the old phase
  // sees start-bit errors, unless the pixels are left random. Held in one word of four and set
  // in the others, it lets the old phase relock on it in most prediction windows.
  int shift_link, shift_train, shift_slot, shift_eighths;
  logic [3:0] shift_zero_bit;
  bit shift_random;
  bit shift_quarter;

  // CONSTANT PIXELS AND A DROPOUT
  // The shifted link can send one pixel value in every word of its train, and fall silent
  // for some slots from the move on.
  int constant_pixel;   // -1 for the usual pixels
  int dropout_slots;

  // EYE SCAN
  // The scanned link sends pixels with bit 0 low, so that every start bit follows a 0, and its
  // edges come either on time or eye_jitter_ps late. The eye is then sharp at both ends.
  int scan_link;
  int eye_jitter_ps;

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
    saturated_last = LEAD + 2 * (frame_words + gap_words) - gap_words - 1;  // end of frame 1

    shift_link     = 3;
    shift_train    = 0;
    shift_slot     = 20;
    shift_eighths  = 0;      // set from the trained bit offset
    shift_zero_bit = 4'd0;
    shift_random   = 1'b0;
    shift_quarter  = 1'b0;

    frames      = 14;
    frame_words = M * M;
    gap_words   = 5;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("frame_words=%d", frame_words));
    void'($value$plusargs("gap_words=%d", gap_words));
    constant_pixel = -1;
    dropout_slots  = 0;
    void'($value$plusargs("constant=%h", constant_pixel));
    void'($value$plusargs("dropout=%d", dropout_slots));
    scan_link     = -1;
    eye_jitter_ps = 0;
    void'($value$plusargs("scan_link=%d", scan_link));
    void'($value$plusargs("eye_jitter=%d", eye_jitter_ps));
    lost_start_link = -1;
    void'($value$plusargs("lost_start=%d", lost_start_link));
    lost_start_inside = $test$plusargs("lost_start_inside");
    lost_start_words  = 1;
    void'($value$plusargs("lost_start_words=%d", lost_start_words));
    gap_error_link = -1;
    gap_errors     = 1;
    gap_error_bit  = 0;
    void'($value$plusargs("gap_error=%d", gap_error_link));
    void'($value$plusargs("gap_errors=%d", gap_errors));
    void'($value$plusargs("gap_error_bit=%d", gap_error_bit));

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
    frame  = offset / (frame_words + gap_words);
    word   = offset % (frame_words + gap_words);
    if (link == gap_error_link && train == 0 && frame == 0
        && (word == frame_words + gap_words / 2 || (gap_errors > 1 && word == frame_words + gap_words / 2 + 4)))
      return {1'b0, 9'(1 << gap_error_bit)};
    if (frame >= frames || word >= frame_words) return 10'd0;
    if (link == shift_link && train == shift_train && slot >= shift_slot
        && slot < shift_slot + dropout_slots)
      return 10'd0;
    if (link == shift_link && train == shift_train && constant_pixel >= 0)
      return {1'b1, 9'(constant_pixel)};

    pixel = pixel_value(link, train, slot);
    if (link == scan_link) pixel[0] = 1'b0;
    if (link == lost_start_link && train == 0 && frame % 2 == 0) begin
      if (lost_start_inside && word == frame_words / 2 - 1) return 10'h200;
      if (lost_start_inside ? word == frame_words / 2 : word < lost_start_words) return {2'b01, pixel[7:0]};
      // Bit 8 is clear in the word after four lost start bits, so the rise noted at the first
      // one reads no start bit there and the prediction relocks at the link's own phase.
      if (!lost_start_inside && lost_start_words >= 4 && word == lost_start_words) pixel[8] = 1'b0;
    end
    if (link == error_link && train == error_train) begin
      if (slot >= error_first && slot <= error_last) return {1'b0, pixel | 9'd1};
      if (slot > error_last && slot <= saturated_last) pixel = 9'h1FF;
    end
    if (link == shift_link && train == shift_train && slot >= shift_slot - 1 && !shift_random)
      pixel[shift_zero_bit] = shift_quarter && pixel_value(link, train + TRAINS, slot) % 4 != 0;
    return {1'b1, pixel};
  endfunction

  // RELOCK WITH CONSTANT PIXELS
  // After a late move of m bits the old phase reads bit m-1 of the word before as its start
  // bit, so a constant word with that bit set keeps the link locked until its rise. A word
  // with more than one set bit lets that many phases pass a search, which then ties.
  function automatic bit constant_keeps_lock();
    logic [9:0] word;
    int         bits;
    word = {1'b1, 9'(constant_pixel)};
    bits = (shift_eighths + 7) / 8;
    return constant_pixel >= 0 && bits >= 1 && bits <= 9 && word[bits-1];
  endfunction

  function automatic bit constant_ties();
    return constant_pixel >= 0 && $countones({1'b1, 9'(constant_pixel)}) > 1;
  endfunction

  // The line holds the last bit of the word before a late move, so a word ending in at least
  // 10 - m zeros shows a rise from idle at the move itself.
  function automatic bit constant_rises_at_move();
    logic [9:0] word;
    int         zeros, bits;
    word  = {1'b1, 9'(constant_pixel)};
    bits  = (shift_eighths + 7) / 8;
    zeros = 0;
    while (zeros < 9 && !word[zeros]) zeros++;
    return constant_pixel >= 0 && zeros > 0 && zeros + bits >= 10;
  endfunction

  // The link keeps lock over the move and relocks at a rise with no lock loss. A rise at the move
  // follows a pixel and relocks there. A rise after idle slots, at the return from a dropout or at
  // a frame start, is only noted, and the next one relocks. A word that loses lock at the old
  // phase without a dropout goes through the search.
  function automatic bit constant_relock_in_lock();
    return constant_pixel >= 0
        && (constant_keeps_lock() || (dropout_slots == 0 && constant_rises_at_move()));
  endfunction

  // After a dropout a word that loses lock at the old phase relocks at the phase noted at the
  // return, once that phase has read a start bit in each of the NOTED_RUN slots after the rise.
  function automatic bit constant_relock_after_loss();
    return constant_pixel >= 0 && dropout_slots > 0 && !constant_keeps_lock();
  endfunction

  function automatic int constant_rise_slot();
    if (dropout_slots == 0 && constant_rises_at_move()) return shift_slot;
    return first_rise(shift_link, shift_train, first_rise(shift_link, shift_train, shift_slot));
  endfunction

  // first rise from idle after a slot, in the words as sent
  function automatic int first_rise(int link, int train, int after);
    for (int slot = after + 1; slot < readout_words(); slot++)
      if (readout_word(link, train, slot) >= 10'h200 && readout_word(link, train, slot - 1) == 10'd0)
        return slot;
    return -1;
  endfunction

  function automatic logic [9:0] pattern_word(int index);
    int j;
    j = index % 32;
    return (j == 0) ? 10'h200 : {1'b1, 9'(9'h1FF - j)};
  endfunction

endpackage
