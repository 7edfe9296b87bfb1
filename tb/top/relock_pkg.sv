// Phase moves and jitter of the scenario, read by the ASIC models and the relock monitor.
`timescale 1ps/1ps
package relock_pkg;

  localparam int LINKS = 16;
  localparam int EIGHTHS = 8;                   // move steps per bit
  localparam realtime BIT_TIME = 2857.142857ps; // 350 Mb/s

  typedef struct {
    int link;
    int train;
    int slot;
    int eighths;   // delay added from this slot on
    int line;
    int first;     // first slot of the dropout that ends here, -1 for a move
  } move_t;

  move_t moves [$];
  move_t returns [$];   // end of each stuck_low fault, eighths 0
  int jitter_ps;
  longint unsigned scenario_seed;
  bit loaded;
  string load_error;

  // FRAME LAYOUT OF THE ASICS
  // Frames as the ASICs send them, from the scenario's lead, gaps and skews. The checks of frame
  // numbers and pixel sources use this layout, never the frames that the model aligns.
  int matrix = 16;
  int frame_count = 1;
  int train_count = 1;
  int lead = 8;
  int gap = 0;
  int gap_at [longint];     // by train and frame
  int skew_at [longint];    // by train and link, in words
  int starts [int][$];      // first slot of every frame, by train
  realtime asic_first [longint];   // first bit of the frame on the earliest link
  realtime asic_last [longint];    // end of its last word on the latest link

  // SCENARIO READER
  // The reference model parses the same lines. Here only phase and jitter are read, decimal only,
  // because the ASIC models need moves in eighths of a bit and the jitter before the first bit.
  function automatic bit whole_number(input string word, output int value);
    if (word.len() == 0) return 0;
    for (int index = 0; index < word.len(); index++)
      if (word[index] < "0" || word[index] > "9") return 0;
    value = word.atoi();
    return 1;
  endfunction

  // "5", "5.5" or "0.375", a whole number of eighths
  function automatic bit eighths_of(input string word, output int value);
    int point = -1;
    int whole;
    int fraction;
    int scale = 1;
    for (int index = 0; index < word.len(); index++) if (word[index] == ".") point = index;
    if (point < 0) begin
      if (!whole_number(word, whole)) return 0;
      value = whole * EIGHTHS;
      return 1;
    end
    if (point == 0 || point == word.len() - 1) return 0;
    if (!whole_number(word.substr(0, point - 1), whole)) return 0;
    if (!whole_number(word.substr(point + 1, word.len() - 1), fraction)) return 0;
    if (word.len() - point - 1 > 6) return 0;
    for (int digit = point + 1; digit < word.len(); digit++) scale *= 10;
    if ((fraction * EIGHTHS) % scale != 0) return 0;
    value = whole * EIGHTHS + fraction * EIGHTHS / scale;
    return 1;
  endfunction

  function automatic bit signed_number(input string word, output int value);
    if (word.len() > 1 && word[0] == "-") begin
      if (!whole_number(word.substr(1, word.len() - 1), value)) return 0;
      value = -value;
      return 1;
    end
    return whole_number(word, value);
  endfunction

  function automatic longint layout_key(input int train, input int index);
    return (longint'(train) << 20) | longint'(index);
  endfunction

  // $sscanf of Verilator returns -1 when the line has fewer words than the format
  function automatic void split(input string text, output string words [$]);
    int first = -1;
    words = {};
    for (int index = 0; index <= text.len(); index++) begin
      automatic bit space = index == text.len() || text[index] inside {" ", "\t", "\n", "\r"};
      if (!space && first < 0) first = index;
      if (space && first >= 0) begin
        words.push_back(text.substr(first, index - 1));
        first = -1;
      end
    end
  endfunction

  function automatic void load(input string path);
    int file;
    int line;
    string text;
    string words [$];
    int count;
    int link;
    int value;
    int train;
    int index;
    move_t move;
    if (loaded) return;
    loaded = 1;
    file = $fopen(path, "r");
    if (file == 0) begin
      load_error = $sformatf("cannot open scenario %s", path);
      return;
    end
    while ($fgets(text, file) != 0) begin
      line++;
      for (int index = 0; index < text.len(); index++)
        if (text[index] == "#") begin
          text = index == 0 ? "" : text.substr(0, index - 1);
          break;
        end
      split(text, words);
      count = words.size();
      if (count == 0) continue;
      if (words[0] == "seed" && count == 2) begin
        scenario_seed = 64'(words[1].len() > 2 && words[1].substr(0, 1) == "0x" ?
                            words[1].substr(2, words[1].len() - 1).atohex() : words[1].atoi());
      end else if (words[0] inside {"matrix", "frames", "trains", "lead", "gap"} && count == 2) begin
        if (!whole_number(words[1], value)) begin
          load_error = $sformatf("%s:%0d: the testbench reads %s in decimal only", path, line, words[0]);
          continue;
        end
        case (words[0])
          "matrix": matrix = value;
          "frames": frame_count = value;
          "trains": train_count = value;
          "lead": lead = value;
          default: gap = value;
        endcase
      end else if (words[0] inside {"gap_at", "skew"} && count == 4) begin
        if (!whole_number(words[1], index) || !whole_number(words[2], train) || !signed_number(words[3], value)) begin
          load_error = $sformatf("%s:%0d: the testbench reads %s in decimal only", path, line, words[0]);
          continue;
        end
        // gap_at names the train first, skew the link
        if (words[0] == "gap_at") gap_at[layout_key(index, train)] = value;
        else skew_at[layout_key(train, index)] = value;
      end else if (words[0] == "jitter") begin
        if (count != 2 || !whole_number(words[1], jitter_ps))
          load_error = $sformatf("%s:%0d: jitter takes picoseconds in decimal", path, line);
      end else if (words[0] == "fault" && count == 6 && words[5] == "stuck_low" && words[4] != "end") begin
        if (!whole_number(words[1], move.link) || !whole_number(words[2], move.train) ||
            !whole_number(words[4], move.slot)) begin
          load_error = $sformatf("%s:%0d: the testbench reads fault numbers in decimal only", path, line);
          continue;
        end
        if (!whole_number(words[3], move.first)) begin
          load_error = $sformatf("%s:%0d: the testbench reads fault numbers in decimal only", path, line);
          continue;
        end
        move.slot++;
        move.eighths = 0;
        move.line = line;
        returns.push_back(move);
      end else if (words[0] == "phase") begin
        if (count != 5 || !whole_number(words[2], move.train) || !whole_number(words[3], move.slot) ||
            !eighths_of(words[4], move.eighths) || move.eighths == 0) begin
          load_error = $sformatf("%s:%0d: phase takes a link or all, train, slot and bits in eighths", path, line);
          continue;
        end
        move.line = line;
        move.first = -1;
        if (words[1] == "all") begin
          for (int index = 0; index < LINKS; index++) begin
            move.link = index;
            moves.push_back(move);
          end
        end else if (whole_number(words[1], link) && link < LINKS) begin
          move.link = link;
          moves.push_back(move);
        end else begin
          load_error = $sformatf("%s:%0d: phase link %s", path, line, words[1]);
        end
      end
    end
    $fclose(file);
    moves.sort(item) with (64'(item.train) * 64'h1_0000_0000 + 64'(item.slot));
    for (int train = 0; train < train_count; train++) begin
      automatic int slot = 0;
      for (int frame = 0; frame < frame_count; frame++) begin
        if (gap_at.exists(layout_key(train, frame))) slot += gap_at[layout_key(train, frame)];
        else slot += frame == 0 ? lead : gap;
        starts[train].push_back(slot);
        slot += matrix * matrix;
      end
    end
  endfunction

  function automatic int asic_frame_slot(input int train, input int frame);
    if (!starts.exists(train) || frame < 0 || frame >= starts[train].size()) return -1;
    return starts[train][frame];
  endfunction

  function automatic int skew_of(input int train, input int link);
    return skew_at.exists(layout_key(train, link)) ? skew_at[layout_key(train, link)] : 0;
  endfunction

  // Word of the frame that the link sends in this slot, or -1 between frames. The frame index
  // only moves forward, so a readout walks the layout once.
  function automatic int asic_word(input int train, input int link, input int slot, inout int frame);
    int sent = slot - skew_of(train, link);
    if (!starts.exists(train)) return -1;
    while (frame < starts[train].size() && sent >= starts[train][frame] + matrix * matrix) frame++;
    if (frame >= starts[train].size() || sent < starts[train][frame]) return -1;
    return sent - starts[train][frame];
  endfunction

  // First and last word of a frame on the line of one link
  function automatic void frame_edge(input int train, input int frame, input int word, input realtime at);
    longint key = layout_key(train, frame);
    if (word == 0 && (!asic_first.exists(key) || at < asic_first[key])) asic_first[key] = at;
    if (word == matrix * matrix - 1 && (!asic_last.exists(key) || at + 10 * BIT_TIME > asic_last[key]))
      asic_last[key] = at + 10 * BIT_TIME;
  endfunction

  // The model follows the search itself only for whole-bit moves without jitter.
  function automatic bit design_relocks();
    if (jitter_ps > 0) return 1;
    foreach (moves[index]) if (moves[index].eighths % EIGHTHS != 0) return 1;
    return 0;
  endfunction

  function automatic string bits_text(input int eighths);
    string text = $sformatf("%0d", eighths / EIGHTHS);
    case (eighths % EIGHTHS)
      1: text = {text, ".125"};
      2: text = {text, ".25"};
      3: text = {text, ".375"};
      4: text = {text, ".5"};
      5: text = {text, ".625"};
      6: text = {text, ".75"};
      7: text = {text, ".875"};
      default: ;
    endcase
    return text;
  endfunction

  // JITTER
  // splitmix64, one stream per link drawn from the scenario seed
  function automatic longint unsigned mix(inout longint unsigned state);
    longint unsigned value;
    state += 64'h9E37_79B9_7F4A_7C15;
    value = state;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // uniform in [-jitter / 2, jitter / 2)
  function automatic realtime jitter_draw(inout longint unsigned state);
    real unit;
    if (jitter_ps == 0) return 0;
    unit = real'(mix(state) >> 11) / 9007199254740992.0;
    return (unit - 0.5) * real'(jitter_ps) * 1ps;
  endfunction

endpackage
