// Pixel ASIC link model: command decoder, test pattern and readout from the reference model.
`timescale 1ps/1ps
module asic_model
  import tb_pkg::*;
  import roc_model_dpi::*;
  import relock_pkg::*;
#(
  parameter int      LINK = 0,
  parameter int      CLOCK_MULTIPLIER = 4,         // board multiplier, ASIC clock to ADC clock
  parameter int      LINK_DIVIDER = 2,             // ADC clock to link bit rate
  parameter int      CLOCKS_PER_COMMAND_BIT = 2,
  parameter int      LATENCY_BITS = 37,            // assumed, command end to first bit
  parameter realtime SKEW = 0ps,
  parameter bit      REPORT = 0
) (
  input  logic asic_clk,
  input  logic asic_cmd,
  output logic link,
  output int   readouts_done
);

  localparam int BITS_PER_CLOCK = CLOCK_MULTIPLIER / LINK_DIVIDER;
  localparam int COMMAND_EDGES = 5 * CLOCKS_PER_COMMAND_BIT;

  typedef enum int { MODE_IDLE, MODE_PATTERN, MODE_READOUT } mode_e;

  // OPTIONS
  realtime phase;
  realtime drift_amplitude;
  realtime drift_period = 40us;
  int bit_error_ppm;
  int trains;

  initial begin
    automatic longint unsigned seed = 1;
    automatic int drift_ps = 0;
    automatic string path;
    void'($value$plusargs("asic_seed=%d", seed));
    void'($value$plusargs("asic_drift_ps=%d", drift_ps));
    void'($value$plusargs("asic_ber_ppm=%d", bit_error_ppm));
    seed = (seed * 64'd6364136223846793005 + 64'(LINK) * 64'd1442695040888963407) >> 33;
    phase = 1ps * real'(seed % 64'd2857);
    drift_amplitude = 1ps * real'(drift_ps);
    if ($value$plusargs("scenario=%s", path)) load(path);
    foreach (moves[index]) if (moves[index].link == LINK) link_moves.push_back(moves[index]);
    jitter_state = scenario_seed ^ (64'(LINK) << 48);
    link = 0;
    readouts_done = 0;
    start_edge = -1;
    command_end_edge = -100;
    clock_period = 5714ps;
  end

  // COMMAND DECODER
  // The command is taken as it was 1 ps before each rising edge of asic_clk, like a flop with no
  // hold time, so a transition on the edge itself is seen at the next edge without a race. Every
  // command bit then gives two samples. Bit k is taken from the first and the second must agree.
  // The decoder finds the value before a change on the edge itself whether or not this process
  // has seen the change yet, which saves a timed sampler per link.
  logic command_sample;
  logic command_now = 0;       // asic_cmd as last seen here
  logic command_before = 0;    // its value before the latest change
  realtime command_changed = -1us;

  always @(asic_cmd) begin
    if ($realtime != command_changed) command_before = command_now;
    command_now = asic_cmd;
    command_changed = $realtime;
  end

  function automatic logic command_before_edge();
    if (asic_cmd != command_now) return command_now;
    if (command_changed == $realtime) return command_before;
    return asic_cmd;
  endfunction

  int edge_count;
  int start_edge;
  int command_end_edge;
  logic [3:0] command;
  logic first_sample;
  realtime last_edge;
  realtime clock_period;

  // ACTIONS AND STREAM
  int bit_count;
  int action_bit [$];          // a command takes effect at this bit count
  logic [3:0] action_command [$];
  mode_e mode = MODE_IDLE;
  bit stopping;
  logic [9:0] word;
  int word_position = 10;
  int pattern_index;
  int slot;
  int readout_train = -1;
  int slots_in_train;

  // PHASE MOVES AND PATTERN ERRORS
  // A move delays every later bit, so the line holds its last bit for the added bit times.
  realtime moved;
  move_t link_moves [$];
  int move_index;
  longint unsigned jitter_state;
  int answer_train;
  int answer_bit;
  int error_index;
  int error_bit;               // -1 when none is left

  // FRAME SENT
  // Frame and word of the ASIC's own layout on the line, -1 between frames
  int frame_sent = -1;
  int word_sent = -1;
  int frame_pointer;

  /* verilator lint_off BLKSEQ */
  // A behavioural process: blocking updates keep the decoder and the bit stream in order.
  always @(posedge asic_clk) begin
    // The clock pauses while the link domain is in reset. A pause is not a period.
    if (edge_count > 0 && $realtime - last_edge < 2 * clock_period) clock_period = $realtime - last_edge;
    last_edge = $realtime;
    command_sample = command_before_edge();

    if (start_edge < 0) begin
      if (command_sample && edge_count >= command_end_edge + CLOCKS_PER_COMMAND_BIT) begin
        check(edge_count - command_end_edge >= 8 * CLOCKS_PER_COMMAND_BIT,
              $sformatf("link %0d commands at least 8 bits apart", LINK));
        start_edge = edge_count;
        first_sample = 1;
      end
    end else begin
      automatic int offset = edge_count - start_edge;
      if (offset % CLOCKS_PER_COMMAND_BIT == 0) begin
        first_sample = command_sample;
        if (offset > 0) command = {command[2:0], command_sample};
      end else if (command_sample != first_sample) begin
        check(0, $sformatf("link %0d command bit %0d stable for %0d ASIC clocks", LINK,
                           offset / CLOCKS_PER_COMMAND_BIT, CLOCKS_PER_COMMAND_BIT));
      end
      if (offset == COMMAND_EDGES - 1) begin
        accept_command(command);
        command_end_edge = edge_count;
        start_edge = -1;
      end
    end

    // next_bit comes first because a phase move changes the delay of the bit it returns
    for (int position = 0; position < BITS_PER_CLOCK; position++) begin
      automatic logic value = next_bit();
      if (word_position == 1 && word_sent >= 0)
        frame_edge(readout_train, frame_sent, word_sent, $realtime + position * clock_period / BITS_PER_CLOCK +
                   SKEW + phase + moved + drift());
      if (value != queued) begin
        transitions.push_back('{$realtime + position * clock_period / BITS_PER_CLOCK + SKEW + phase +
                                moved + drift() + jitter_draw(jitter_state), value});
        queued = value;
        -> scheduled;
      end
      bit_count++;
    end
    edge_count++;
  end
  /* verilator lint_on BLKSEQ */

  // TRANSPORT DELAY
  // The skew is longer than a bit, so bits wait in a queue. Verilator evaluates the right-hand
  // side of an intra-assignment delay when the delay ends, which rules out "link <= #delay".
  typedef struct {
    realtime due;
    logic    value;
  } transition_t;

  transition_t transitions [$];
  event scheduled;
  logic queued = 0;   // last value queued, only changes are played out

  initial forever begin
    if (transitions.size() == 0) begin
      @(scheduled);
    end else begin
      // verilator lint_off ZERODLY
      if (transitions[0].due > $realtime) #(transitions[0].due - $realtime);
      // verilator lint_on ZERODLY
      link = transitions[0].value;
      void'(transitions.pop_front());
    end
  end

  // COMMAND PHASE REPORT
  bit phase_reported;

  always begin
    @(posedge asic_cmd);
    if (REPORT && !phase_reported) begin
      automatic realtime since_edge = $realtime - last_edge;
      if (since_edge >= clock_period) since_edge -= clock_period;
      phase_reported = 1;
      note($sformatf("asic_cmd rises %0.0f ps after a rising edge of asic_clk, period %0.0f ps",
                     since_edge / 1ps, clock_period / 1ps));
    end
  end

  function automatic void accept_command(input logic [3:0] value);
    string name;
    case (value)
      4'b0000: name = "START_BURST";
      4'b0001: name = "START_READOUT";
      4'b0011: name = "START_TESTPATTERN";
      4'b0100: name = "STOP_TESTPATTERN";
      default: name = "unknown";
    endcase
    check(name != "unknown", $sformatf("link %0d command 1%b is defined", LINK, value));
    if (REPORT) note($sformatf("ASIC command %s", name));
    if (value == 4'b0000 || name == "unknown") return;
    action_command.push_back(value);
    action_bit.push_back(bit_count + LATENCY_BITS);
  endfunction

  // LINK OUTPUT
  function automatic void start_action();
    logic [3:0] command_now = action_command.pop_front();
    void'(action_bit.pop_front());
    trains = roc_model_param("trains");
    case (command_now)
      4'b0011: begin
        // A link reset restarts the sequencer in the middle of a readout, which ends it.
        if (mode == MODE_READOUT) begin
          readouts_done++;
          if (REPORT) note($sformatf("readout of train %0d ended at slot %0d by START_TESTPATTERN",
                                     readout_train, slot));
        end
        if (readout_train + 1 < trains && roc_model_trained(readout_train + 1, LINK) == 0) begin
          mode = MODE_IDLE;
          note($sformatf("link %0d silent in the training of train %0d", LINK, readout_train + 1));
        end else begin
          mode = MODE_PATTERN;
          pattern_index = 0;
          word_position = 10;
          stopping = 0;
          answer_train = readout_train + 1;
          answer_bit = 0;
          error_index = 0;
          error_bit = roc_model_pattern_error(answer_train, LINK, 0);
        end
      end
      4'b0100: stopping = 1;
      4'b0001: begin
        readout_train++;
        if (REPORT) readout_started(readout_train);
        slot = 0;
        slots_in_train = readout_train < trains ? roc_model_train_slots(readout_train) : 0;
        mode = slots_in_train > 0 ? MODE_READOUT : MODE_IDLE;
        word_position = 10;
        frame_pointer = 0;
        move_index = 0;
        while (move_index < link_moves.size() && link_moves[move_index].train < readout_train) move_index++;
      end
      default: ;
    endcase
  endfunction

  function automatic logic next_bit();
    logic value;
    if (action_bit.size() > 0 && bit_count >= action_bit[0]) start_action();

    if (word_position == 10) begin
      word_position = 0;
      word = '0;
      word_sent = -1;
      frame_sent = -1;
      if (mode == MODE_PATTERN && stopping) mode = MODE_IDLE;
      if (mode == MODE_READOUT && slot == slots_in_train) begin
        mode = MODE_IDLE;
        readouts_done++;
      end
      case (mode)
        MODE_PATTERN: word = 10'(roc_model_pattern_word(pattern_index++));
        MODE_READOUT: begin
          while (move_index < link_moves.size() && link_moves[move_index].train == readout_train &&
                 link_moves[move_index].slot == slot) begin
            moved += link_moves[move_index].eighths * BIT_TIME / EIGHTHS;
            note($sformatf("link %0d delayed by %s bits from slot %0d of train %0d", LINK,
                           bits_text(link_moves[move_index].eighths), slot, readout_train));
            move_index++;
          end
          word_sent = asic_word(readout_train, LINK, slot, frame_pointer);
          if (word_sent >= 0) frame_sent = frame_pointer;
          word = 10'(roc_model_link_word(readout_train, LINK, slot++));
        end
        default: ;
      endcase
    end

    value = word[9 - word_position];
    word_position++;
    if (mode == MODE_PATTERN) begin
      if (answer_bit == error_bit) begin
        value = !value;
        error_bit = roc_model_pattern_error(answer_train, LINK, ++error_index);
      end
      answer_bit++;
    end
    if (mode == MODE_PATTERN && bit_error_ppm > 0 && $urandom_range(999999) < bit_error_ppm)
      value = !value;
    return value;
  endfunction

  function automatic realtime drift();
    real position;
    if (drift_amplitude == 0) return 0;
    position = ($realtime / drift_period) - $floor($realtime / drift_period);
    return drift_amplitude * (position < 0.5 ? 2.0 * position : 2.0 - 2.0 * position);
  endfunction

endmodule
