// Self-checking top-level testbench of the readout concentrator.
`timescale 1ps/1ps

`ifndef ROC_DUT
`define ROC_DUT roc_top
`endif

// Hierarchy of the frame store to crossbar ports that carry the copy time.
`ifndef ROC_COPY_SCOPE
`define ROC_COPY_SCOPE dut.u_core
`endif

module tb_roc_top
  import tb_pkg::*;
  import roc_model_dpi::*;
#(
  parameter int M = 16,
  parameter int FRAMES = 5,
  parameter int TRAIN_PERIOD = 60000,
  parameter int BURST_CYCLES = 200,
  parameter int TRAIN_LIMIT_CYCLES = 43750,
  parameter int ASIC_LATENCY_BITS = 37,
  parameter realtime LINK_SKEW_STEP = 2300ps, // 34.5 ns across the 16 links, 1.2 words
  // The short frames carry too few words for a whole scan at the full grading and time-out.
  parameter int SCAN_WORDS = M >= 64 ? 64 : 16,
  parameter int SCAN_TIMEOUT = M >= 64 ? 1024 : 64
);

  localparam int LINKS = 16;
  localparam int LANES = 13;
  localparam int ROWS = 2 * M;
  localparam realtime LINK_CYCLE = 11428.57ps;
  localparam realtime FRAME_TIME = M * M * LINK_WORD_TIME;
  localparam realtime LANE_FRAME_TIME = (9 * M + LANE_FRAME_OVERHEAD) * LANE_SYMBOL_TIME;

  // CLOCKS AND RESET
  logic clk_ref;
  logic reset_n = 0;
  realtime reset_released_at;

  initial begin
    clk_ref = 0;
    forever #20ns clk_ref = ~clk_ref;
  end

  // DEVICE UNDER TEST
  logic [LINKS-1:0] link;
  logic             asic_clk;
  logic             asic_cmd;
  logic [LANES-1:0] lane;
  logic             lane_clk;
  logic             usb_clk;
  wire  [7:0]       usb_data;
  logic             usb_rxf_n;
  logic             usb_txe_n;
  logic             usb_rd_n;
  logic             usb_wr_n;
  logic             usb_oe_n;
  logic             usb_siwu_n;
  logic [3:0]       led;

  // A netlist has its parameters fixed by synthesis and no inner hierarchy to probe.
`ifdef TB_GATE_LEVEL
  `ROC_DUT dut (
`else
  `ROC_DUT #(
    .M(M),
    .FRAMES(FRAMES),
    .TRAIN_PERIOD(TRAIN_PERIOD),
    .BURST_CYCLES(BURST_CYCLES),
    .TRAIN_LIMIT_CYCLES(TRAIN_LIMIT_CYCLES)
`ifndef TB_NO_LINK_PROBE
    // the stand-in has no link domain
    , .SCAN_WORDS(SCAN_WORDS),
    .SCAN_TIMEOUT(SCAN_TIMEOUT)
`endif
  ) dut (
`endif
    .clk_ref,
    .reset_n,
    .link,
    .asic_clk,
    .asic_cmd,
    .lane,
    .lane_clk,
    .usb_clk,
    .usb_data,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .usb_siwu_n,
    .led
  );

  // ASICS
  int readouts_done [LINKS];

  for (genvar index = 0; index < LINKS; index++) begin : g_asic
    asic_model #(
      .LINK(index),
      .LATENCY_BITS(ASIC_LATENCY_BITS),
      .SKEW(index * LINK_SKEW_STEP),
      .REPORT(index == 0)
    ) u_asic (
      .asic_clk,
      .asic_cmd,
      .link(link[index]),
      .readouts_done(readouts_done[index])
    );
  end

  // COMMAND PAIR
  command_check #(.LINK_CYCLE(LINK_CYCLE)) u_command (
    .asic_clk,
    .asic_cmd
  );

  // RELOCK MONITOR
  // Link events and delays are probed where the receivers write the speed bridges, which a
  // netlist and the stand-in do not have.
`ifdef TB_GATE_LEVEL
`define TB_NO_LINK_PROBE
`endif
`ifndef TB_NO_LINK_PROBE
  logic [LINKS-1:0] bridge_write;
  logic [17:0]      bridge_data [LINKS];
  logic [4:0]       link_word_offset [LINKS];
  logic [3:0]       link_bit_offset [LINKS];

  for (genvar index = 0; index < LINKS; index++) begin : g_relock_probe
    assign bridge_write[index] = dut.u_link_domain.g_link[index].bridge.wr_en;
    assign bridge_data[index] = dut.u_link_domain.g_link[index].bridge.wr_data;
    assign link_word_offset[index] = dut.u_link_domain.word_offset[index];
    assign link_bit_offset[index] = dut.u_link_domain.bit_offset[index];
  end

  relock_monitor #(.M(M)) u_relock (
    .clk_link(dut.u_link_domain.clk_link),
    .write(bridge_write),
    .entry(bridge_data),
    .word_offset(link_word_offset),
    .bit_offset(link_bit_offset),
    .clk_core(dut.u_core.clk_core),
    .image_valid(dut.u_core.image_valid),
    .image_train(dut.u_core.image_train),
    .image_frame(dut.u_core.image_frame),
    .image_present(dut.u_core.image_present),
    .image_unconfirmed(dut.u_core.image_unconfirmed),
    .half_full(dut.u_core.u_store.end_valid),
    .full_train(dut.u_core.u_store.half_train[dut.u_core.u_store.end_half]),
    .full_frame(dut.u_core.u_store.half_frame[dut.u_core.u_store.end_half]),
    .full_present(dut.u_core.u_store.end_present)
  );

  // EYE SCAN
  eye_scan_check #(.M(M), .SCAN_WORDS(SCAN_WORDS), .SCAN_TIMEOUT(SCAN_TIMEOUT), .LINK_SKEW_STEP(LINK_SKEW_STEP))
    u_eye_scan (
    .clk_link(dut.u_link_domain.clk_link),
    .eclk_link(dut.u_link_domain.eclk_link),
    .asic_clk,
    .bridge_write,
    .entry(bridge_data)
  );
`endif

  // LANES
  // One process delays lane_clk by a quarter bit (417 ps) for all receivers, which then sample on
  // the edges of the delayed copy without a timed process of their own.
  localparam realtime LANE_SAMPLE_DELAY = 417ps;
  logic resynchronize = 0;
  logic receive = 0;
  logic lane_sample_clock = 0;
  event end_of_run;
  int starved [LANES];

  always @(lane_clk) begin
    #(LANE_SAMPLE_DELAY);
    lane_sample_clock = lane_clk;
  end

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane_receiver #(
      .LANE(index),
      .M(M),
      .SPARE(index == LANES - 1),
      .SAMPLE_DELAY(0ps)
    ) u_receiver (
      .lane_clk(lane_sample_clock),
      .lane_data(lane[index]),
      .resynchronize,
      .enable(receive)
    );
    always @(end_of_run) begin
      u_receiver.report();
      starved[index] = u_receiver.starved;
    end
  end

  // HOST
  // The bus contention check needs the enable of the FPGA's data pins, which a netlist hides.
`ifdef TB_GATE_LEVEL
  localparam bit DATA_ENABLE_KNOWN = 0;
`define ROC_USB_DATA_ENABLE 1'b0
`else
  localparam bit DATA_ENABLE_KNOWN = 1;
`ifndef ROC_USB_DATA_ENABLE
`define ROC_USB_DATA_ENABLE dut.usb_data_oe
`endif
`endif

  ft232h_model #(.DATA_ENABLE_KNOWN(DATA_ENABLE_KNOWN)) u_host (
    .usb_clk,
    .usb_data,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .usb_siwu_n,
    .fpga_drives_data(`ROC_USB_DATA_ENABLE)
  );

  // SIMULATED BOARD
  // With +board_port=N a host program drives the FT232H model over TCP instead of the bench.
`ifdef TB_GATE_LEVEL
  bit board_mode = 0;
`else
  board_bridge u_board ();
  bit board_mode = $test$plusargs("board_port=");
`endif

  // LANE MAP
  // The core reset net only times the window of the core cut.
  lane_map_check #(.M(M), .FRAMES(FRAMES)) u_lane_map (
    .usb_clk,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .usb_rxf_n,
    .usb_txe_n,
`ifdef TB_GATE_LEVEL
    .rst_core_n(1'b1),
    .rst_lane_n(1'b1)
`else
    .rst_core_n(dut.rst_core_n),
    .rst_lane_n(dut.rst_lane_n)
`endif
  );

  // COPY TIME
  // The bound is one frame time, M * M words at 35 Mword/s.
  realtime copy_bound = FRAME_TIME;
  realtime copy_longest;
  realtime copy_shortest;
  int copy_count;
  int copy_last_cycles;
  int copy_longest_cycles;
  realtime lane_held_from = -1us;
  realtime lane_held_until = -1us;

`ifndef TB_GATE_LEVEL
  always begin
    automatic realtime copy_time;
    @(posedge `ROC_COPY_SCOPE.copy_valid);
    #1ps;
    copy_time = real'(`ROC_COPY_SCOPE.copy_cycles) * CORE_PERIOD;
    copy_count++;
    if (copy_time > copy_longest) copy_longest = copy_time;
    if (copy_count == 1 || copy_time < copy_shortest) copy_shortest = copy_time;
    copy_last_cycles = int'(`ROC_COPY_SCOPE.copy_cycles);
    if (copy_last_cycles > copy_longest_cycles) copy_longest_cycles = copy_last_cycles;
    note($sformatf("image copy %0d: %0d core cycles, %0.2f us", copy_count,
                   `ROC_COPY_SCOPE.copy_cycles, copy_time / 1us));
    // An image that turned FULL while the lanes were held waits for them, so its copy has no bound.
    if ($realtime - copy_time < lane_held_until && $realtime > lane_held_from)
      note($sformatf("copy %0d waited for a lane reset, bound not applied", copy_count));
    else
      check(copy_time <= copy_bound,
            $sformatf("copy %0d takes %0.2f us, bound %0.2f us", copy_count, copy_time / 1us,
                      copy_bound / 1us));
  end
`endif

  // TRAIN TIME BUDGET
  // A train starts with the start bit of its START_TESTPATTERN, which ends the burst, and its last
  // EOP must have left within the 99.4 ms gap. A command starts with a rise of asic_cmd after a
  // longer low stretch than any command holds.
  localparam realtime TRAIN_GAP = 99.4ms;
  realtime command_rise;
  realtime command_fall;
  realtime train_start [int];
  realtime readout_command [int];
  realtime last_eop [int];
  bit training_to_limit;

  always @(posedge asic_cmd) if ($realtime - command_fall > 6 * LINK_CYCLE) command_rise = $realtime;
  always @(negedge asic_cmd) command_fall = $realtime;

  always @(g_asic[0].u_asic.command_end_edge)
    case (g_asic[0].u_asic.command)
      4'b0011: train_start[g_asic[0].u_asic.readout_train + 1] = command_rise;
      4'b0001: readout_command[g_asic[0].u_asic.readout_train + 1] = command_rise;
      default: ;
    endcase

  // +training_to_limit hides the end of training from the sequencer, so every readout starts when
  // the training limit has elapsed, the latest that the specification allows.
`ifndef TB_GATE_LEVEL
  initial begin
    automatic string planted;
    void'($value$plusargs("plant=%s", planted));
    training_to_limit = $test$plusargs("training_to_limit");
    if (training_to_limit && planted != "no_hold") force dut.u_link_domain.sequencer.all_trained_done = 1'b0;
  end
`endif

  function automatic void check_train_times();
    realtime gap = plant == "train_gap" ? 0.5ms : TRAIN_GAP;
    foreach (received[index])
      if (!last_eop.exists(received[index].train) || received[index].arrival > last_eop[received[index].train])
        last_eop[received[index].train] = received[index].arrival;
    foreach (last_eop[train]) begin
      if (!train_start.exists(train)) continue;
      if (!readout_command.exists(train)) readout_command[train] = train_start[train];
      note($sformatf("train %0d: readout %0.3f ms and last EOP %0.3f ms after the train start, %0.3f ms of the gap left",
                     train, (readout_command[train] - train_start[train]) / 1ms,
                     (last_eop[train] - train_start[train]) / 1ms,
                     (TRAIN_GAP - (last_eop[train] - train_start[train])) / 1ms));
      check(last_eop[train] - train_start[train] < gap,
            $sformatf("train %0d leaves %0.3f ms after its start, within the %0.1f ms gap", train,
                      (last_eop[train] - train_start[train]) / 1ms, gap / 1ms));
      if (training_to_limit)
        check(readout_command[train] - train_start[train] >= TRAIN_LIMIT_CYCLES * LINK_CYCLE,
              $sformatf("train %0d readout starts %0.3f ms after its start, after the training limit",
                        train, (readout_command[train] - train_start[train]) / 1ms));
    end
  endfunction

  // CLOSING LINE
  string scenario_name;

  function automatic void closing_line();
    int exact;
    int interruptions;
    int last = -1;
    string budget;
    foreach (received[index])
      if (received[index].overrun ? received[index].match_overrun : received[index].match_clear) exact++;
    foreach (starved[lane_index]) interruptions += starved[lane_index];
    check(interruptions == 0,
          $sformatf("%0d non-data symbols between SOP and EOP outside reset windows", interruptions));
    foreach (last_eop[train]) if (train_start.exists(train)) last = train;
    if (last >= 0)
      budget = $sformatf(", last EOP %0.3f ms after the start of train %0d, margin %0.3f ms",
                         (last_eop[last] - train_start[last]) / 1ms, last,
                         (TRAIN_GAP - (last_eop[last] - train_start[last])) / 1ms);
    $display("%s: %0d images, %0d lane frames bit-exact, %0d non-data symbols inside lane frames, copies %0.2f to %0.2f us%s, %0d failed",
             scenario_name, images_received(1), exact, interruptions, copy_shortest / 1us, copy_longest / 1us,
             budget, failed);
  endfunction

  // BOARD RESET DURING TRAFFIC
  // +board_reset_us=T pulses reset_n at T and opens a reset window until the lanes are back.
  realtime board_reset_at;

  initial begin
    automatic int at_us = 0;
    if ($value$plusargs("board_reset_us=%d", at_us) && at_us > 0) begin
      board_reset_at = at_us * 1us;
      // verilator lint_off ZERODLY
      #(board_reset_at);
      // verilator lint_on ZERODLY
      reset_window = 1;
      note("board reset asserted");
      reset_n = 0;
      resynchronize = 1;
      #2us;
      reset_n = 1;
      resynchronize = 0;
      #(2 * FRAME_TIME + 8 * LANE_FRAME_TIME);
      reset_window = 0;
    end
  end

  // HOST DIRECTIVES
  // The model checks the syntax of reset and trace lines when it loads the scenario. The bench
  // reads them again here and takes decimal numbers only.
  typedef struct {
    domain_e domain;
    int      train;
    int      frame;
    realtime hold;
  } reset_request_t;

  reset_request_t reset_requests [$];
  localparam realtime RESET_HOLD = 4us;  // unless the directive gives a hold

  // A host reset or a stop of CLKOUT, which must leave the lane frames untouched. A stop with
  // `reply` begins while the bridge sends a reply.
  typedef struct {
    bit      clock_stop;
    int      train;
    int      frame;
    realtime stop;
    bit      reply;
    bit      done;   // served while a soft reset was held
    int      reply_byte;   // reply bytes taken before a stop in a reply
    int      phase_ns;     // last CLKOUT edge this long after a clk_ref rise, -1 for any
  } host_event_t;

  host_event_t host_events [$];
  bit trace_train [int];
  int frame_period;   // FRAME_PERIOD written before the first train, 0 when not given
  bit core_reset_given;

  function automatic int directive_number(input string word, input string path);
    int value = word.atoi();
    if ($sformatf("%0d", value) != word)
      abort($sformatf("%s: the testbench reads reset and trace numbers in decimal only, not %s", path, word));
    return value;
  endfunction

  // Microseconds, whole or with up to three decimals
  function automatic realtime directive_time(input string word, input string path);
    int point = -1;
    int fraction = 0;
    for (int index = 0; index < word.len(); index++) if (word[index] == "." && point < 0) point = index;
    if (point < 0) return directive_number(word, path) * 1us;
    if (point == 0 || word.len() - point - 1 < 1 || word.len() - point - 1 > 3)
      abort($sformatf("%s: the testbench reads times with up to three decimals, not %s", path, word));
    for (int index = point + 1; index < point + 4; index++) begin
      if (index < word.len() && (word[index] < "0" || word[index] > "9"))
        abort($sformatf("%s: bad time %s", path, word));
      fraction = fraction * 10 + (index < word.len() ? int'(word[index]) - int'("0") : 0);
    end
    return directive_number(word.substr(0, point - 1), path) * 1us + fraction * 1ns;
  endfunction

  // usb_clock_stop TRAIN FRAME US [reply [BYTE]] [phase NS]
  function automatic host_event_t clock_stop_event(input string text, input string path);
    string word [8];
    int count;
    int next = 4;
    host_event_t event_entry = '{1, 0, 0, 0, 0, 0, REPLY_STOP_BYTE, -1};
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "#") begin
        text = i == 0 ? "" : text.substr(0, i - 1);
        break;
      end
    void'($sscanf(text, "%s %s %s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5],
                  word[6], word[7]));
    foreach (word[i]) if (word[i] != "") count = i + 1;
    event_entry.train = directive_number(word[1], path);
    event_entry.frame = directive_number(word[2], path);
    event_entry.stop = directive_time(word[3], path);
    if (next < count && word[next] == "reply") begin
      event_entry.reply = 1;
      next++;
      if (next < count && word[next] != "phase") event_entry.reply_byte = directive_number(word[next++], path);
    end
    if (next + 1 < count && word[next] == "phase") begin
      event_entry.phase_ns = directive_number(word[next + 1], path);
      next += 2;
    end
    if (next != count) abort($sformatf("%s: usb_clock_stop ends with [reply [BYTE]] [phase NS], not %s", path, word[next]));
    return event_entry;
  endfunction

  function automatic void read_host_directives(input string path);
    int file = $fopen(path, "r");
    string text;
    string directive;
    string first;
    string second;
    string third;
    string fourth;
    reset_request_t request;
    if (file == 0) abort($sformatf("cannot open scenario %s", path));
    while ($fgets(text, file) != 0) begin
      if ($sscanf(text, "%s", directive) != 1) continue;
      if (directive == "reset" && $sscanf(text, "%s %s %s %s", directive, first, second, third) == 4 &&
          first == "host") begin
        host_events.push_back('{0, directive_number(second, path), directive_number(third, path), 0, 0, 0, 0, -1});
      end else if (directive == "usb_clock_stop" &&
                   $sscanf(text, "%s %s %s %s", directive, first, second, third) == 4) begin
        host_events.push_back(clock_stop_event(text, path));
      end else if (directive == "reset" && $sscanf(text, "%s %s %s %s", directive, first, second, third) == 4) begin
        request.domain = first == "link" ? DOMAIN_LINK : first == "core" ? DOMAIN_CORE : DOMAIN_LANE;
        request.train = directive_number(second, path);
        request.frame = directive_number(third, path);
        request.hold = RESET_HOLD;
        if ($sscanf(text, "%s %s %s %s %s", directive, first, second, third, fourth) == 5)
          request.hold = directive_number(fourth, path) * 1us;
        reset_requests.push_back(request);
      end else if (directive == "trace" && $sscanf(text, "%s %s", directive, first) == 2) begin
        trace_train[directive_number(first, path)] = 1;
      end else if (directive == "frame_period" && $sscanf(text, "%s %s", directive, first) == 2) begin
        frame_period = directive_number(first, path);
      end
      if (directive == "core_reset_at" || (directive == "reset" && $sscanf(text, "%s %s", directive, first) == 2 &&
                                           first == "core"))
        core_reset_given = 1;
    end
    $fclose(file);
    // A core reset clears FRAME_PERIOD, which the bench writes once only.
    if (frame_period != 0 && core_reset_given)
      abort($sformatf("%s: the testbench writes frame_period once and takes no core reset with it", path));
    reset_requests.sort(item) with (item.train * 1024 + item.frame);
    host_events.sort(item) with (item.train * 1024 + item.frame);
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") note($sformatf("planted wrong expectation: %s", plant));
  endfunction

  // HOST REGISTERS
  localparam byte unsigned IDENTITY = 8'h00;
  localparam byte unsigned SCRATCH = 8'h01;
  localparam byte unsigned SOFT_RESET = 8'h02;
  localparam byte unsigned RESET_STATUS = 8'h03;
  localparam byte unsigned LINK_PERIOD = 8'h41;
  localparam byte unsigned TRACE_CONTROL = 8'hA0;
  localparam byte unsigned TRACE_STATUS = 8'hA1;
  localparam byte unsigned TRACE_PRE = 8'hA3;
  localparam byte unsigned TRACE_LENGTH = 8'hA5;
  localparam byte unsigned TRACE_LOST = 8'hA7;
  localparam byte unsigned TRACE_INDEX = 8'hA8;
  localparam byte unsigned TRACE_DATA = 8'hA9;
  localparam byte unsigned LANE_MAP_5 = 8'hC5;
  localparam byte unsigned CORE_FRAME_PERIOD = 8'h88;
  localparam int OK = 0;
  localparam int DOMAIN_IN_RESET = 1;

  // One register per domain with a known value: the link PERIOD, TRACE_PRE and LANE_MAP 5.
  function automatic byte unsigned probe_address(input domain_e domain);
    case (domain)
      DOMAIN_LINK: return LINK_PERIOD;
      DOMAIN_CORE: return TRACE_PRE;
      default: return LANE_MAP_5;
    endcase
  endfunction

  function automatic bit probe_value_ok(input domain_e domain, input logic [31:0] value);
    case (domain)
      DOMAIN_LINK: return value == 32'(TRAIN_PERIOD);
      DOMAIN_CORE: return value == 32'd4096;
      default: return value[3:0] == 4'(lane_target[5]);
    endcase
  endfunction

  // DOMAIN RESET NETS
  // Read only to time the log, never to decide a check.
  realtime domain_reset_end [3];

`ifndef TB_GATE_LEVEL
  always @(posedge dut.rst_link_n) domain_reset_end[DOMAIN_LINK] = $realtime;
  always @(posedge dut.rst_core_n) domain_reset_end[DOMAIN_CORE] = $realtime;
  always @(posedge dut.rst_lane_n) begin
    domain_reset_end[DOMAIN_LANE] = $realtime;
    if (lane_held_from >= 0) lane_held_until = $realtime + 1us;
  end
`endif

  // DOMAIN RESET IN MID-TRAFFIC
  localparam int SWEEP_READS = 16;

  function automatic bit slot_reached(input int train, input int slot);
    return g_asic[0].u_asic.readout_train > train ||
           (g_asic[0].u_asic.readout_train == train && g_asic[0].u_asic.slot >= slot);
  endfunction

  task automatic wait_for_slot(input int train, input int slot);
    while (!slot_reached(train, slot)) #100ns;
  endtask

  task automatic domain_reset(input reset_request_t request);
    domain_reset_t record;
    string name = domain_name(request.domain);
    byte unsigned address = probe_address(request.domain);
    logic [31:0] value;
    logic [31:0] words [$];
    int status;
    int first_ok = -1;
    string replies;
    int host_index = -1;
    int host_slot;
    realtime host_reset_at;

    // assert in the middle of the frame
    wait_for_slot(request.train, roc_model_frame_slot(request.train, request.frame) + M * M / 2);
    record.domain = request.domain;
    record.train = request.train;
    record.frame = request.frame;
    record.asserted = $realtime;
    // A core or link reset leaves every lane frame whole.
    reset_window = request.domain == DOMAIN_LANE;
    note($sformatf("%s soft reset in train %0d frame %0d", name, request.train, request.frame));
    if (request.domain == DOMAIN_LANE) begin
      resynchronize = 1;
      lane_held_from = $realtime;
    end
    u_host.write_register(SOFT_RESET, 32'(1) << int'(request.domain), OK);

    // held: the domain refuses, the host domain works
    u_host.read_register(address, DOMAIN_IN_RESET, value);
    check(value == 0, $sformatf("failed READ %02h returns zero data, got %08h", address, value));
    u_host.read_register(RESET_STATUS, OK, value);
    check(value[int'(request.domain)] == 1'b1,
          $sformatf("RESET_STATUS %08h shows the %s domain in reset", value, name));
    u_host.write_register(SCRATCH, 32'hA5C3_0000 | 32'(request.frame), OK);
    u_host.read_register(SCRATCH, OK, value);
    check(value == (32'hA5C3_0000 | 32'(request.frame)),
          $sformatf("SCRATCH reads %08h during the %s reset", value, name));

    // A host event of this train that comes before the end of the hold releases the soft reset
    foreach (host_events[index])
      if (host_index < 0 && !host_events[index].done && host_events[index].train == request.train &&
          host_events[index].frame >= request.frame)
        host_index = index;
    if (host_index >= 0)
      host_slot = roc_model_frame_slot(request.train, host_events[host_index].frame) + M * M / 2;
    while ($realtime < record.asserted + request.hold && !(host_index >= 0 && slot_reached(request.train, host_slot)))
      @(posedge usb_clk);
    if (host_index >= 0 && slot_reached(request.train, host_slot)) begin
      host_events[host_index].done = 1;
      host_domain_reset(host_events[host_index], 3'(1) << int'(request.domain), host_reset_at);
      if (host_reset_at >= 0) begin
        record.released = host_reset_at;
        note($sformatf("%s reset released by the host domain reset at %0.3f us, domain reset ended at %0.3f us",
                       name, host_reset_at / 1us, domain_reset_end[request.domain] / 1us));
        close_reset(record);
        return;
      end
    end

    // release and read back to back
    while ($realtime < record.asserted + request.hold) @(posedge usb_clk);
    u_host.queue_write(SOFT_RESET, 0);
    for (int read = 0; read < SWEEP_READS; read++) u_host.queue_read(address);
    u_host.collect(status, words);
    u_host.expect_status(status, OK, "WRITE SOFT_RESET 0");
    record.released = $realtime;
    if (request.domain == DOMAIN_LANE) resynchronize = 0;
    for (int read = 0; read < SWEEP_READS; read++) begin
      u_host.collect(status, words);
      replies = {replies, read == 0 ? "" : " ", status == OK ? "OK" : status == DOMAIN_IN_RESET ? "DIR" : "BAD"};
      if (status == OK && first_ok < 0) first_ok = read;
      check(status == OK || status == DOMAIN_IN_RESET,
            $sformatf("read %0d after the %s reset answered %s", read, name, u_host.status_name(status)));
      check(status != DOMAIN_IN_RESET || first_ok < 0,
            $sformatf("read %0d after the %s reset answered DOMAIN_IN_RESET after an OK", read, name));
      if (status == OK)
        check(probe_value_ok(request.domain, words[0]),
              $sformatf("READ %02h after the %s reset returns %08h", address, name, words[0]));
      else
        check(words[0] == 0, $sformatf("failed READ %02h returns zero data, got %08h", address, words[0]));
    end
    note($sformatf("%s reset: domain reset ended at %0.3f us, reads queued behind the release: %s",
                   name, domain_reset_end[request.domain] / 1us, replies));
    u_host.read_register(address, OK, value);
    check(probe_value_ok(request.domain, value),
          $sformatf("READ %02h after the %s reset returns %08h", address, name, value));
    close_reset(record);
  endtask

  // The window covers the drain of the lanes and the next frame start.
  task automatic close_reset(input domain_reset_t record);
    domain_resets.push_back(record);
    fork
      begin
        #(2 * FRAME_TIME + 8 * LANE_FRAME_TIME);
        reset_window = 0;
      end
    join_none
  endtask

  // HOST DOMAIN RESET IN MID-TRAFFIC
  // The host domain resets itself after the reply to a write of SOFT_RESET bit 3, and is held in
  // reset while CLKOUT is stopped. Its reset net times the checks of the interface note's figures.
`ifndef ROC_HOST_RESET
`define ROC_HOST_RESET dut.u_host.host_domain_rst_n
`endif
  localparam byte unsigned PLL_STATUS = 8'h04;
  localparam logic [31:0] HOST_RESET = 32'h0000_0008;
  localparam int HOST_SWEEP_READS = 4;
  localparam realtime USB_PERIOD = 16666.67ps;
  localparam int HOST_RESET_CYCLES = 32;       // reset by command
  localparam int HOST_SETTLE_CYCLES = 16;      // no read of the FT232H after any host reset
  localparam realtime CLOCK_LOSS_BOUND = 0.8us;
  localparam realtime CLOCK_UNSEEN_BOUND = 0.45us;
  localparam realtime CLOCK_RETURN_SEEN = 0.5us;
  localparam int CLOCK_RETURN_CYCLES = 50;
  localparam int REPLY_WORDS = 16;             // BURST_READ of TRACE_PRE, the slowest port
  localparam int REPLY_STOP_BYTE = 6;          // inside the second word
  realtime host_reset_began = -1us;
  realtime host_reset_ended = -1us;
  realtime first_open_after = -1us;

`ifndef TB_GATE_LEVEL
  always @(negedge `ROC_HOST_RESET) host_reset_began = $realtime;
  always @(posedge `ROC_HOST_RESET) host_reset_ended = $realtime;
`endif
  always @(negedge usb_oe_n) if (first_open_after < host_reset_ended) first_open_after = $realtime;

  task automatic expect_probe(input domain_e domain, input int status, input int expected,
                              input logic [31:0] value, input string after);
    u_host.expect_status(status, expected, $sformatf("%s probe %s", domain_name(domain), after));
    if (status == OK)
      check(probe_value_ok(domain, value),
            $sformatf("%s probe %s returns %08h", domain_name(domain), after, value));
    else
      check(value == 0, $sformatf("%s probe %s returns %08h, zero when refused", domain_name(domain),
                                  after, value));
  endtask

  // CLKOUT STOP AT A CLK_REF PHASE
  // The stop begins at a falling CLKOUT edge, which is picked within a quarter CLKOUT period of the
  // wanted time after a rising clk_ref edge. The watch of the clock loss samples on clk_ref, so the
  // phase moves the detection by up to one clk_ref cycle.
  localparam realtime CLK_REF_PERIOD = 40ns;
  localparam realtime CLK_REF_FIRST_RISE = 20ns;

  function automatic realtime clk_ref_phase(input realtime when);
    real cycles = (when - CLK_REF_FIRST_RISE) / CLK_REF_PERIOD;
    return (cycles - $floor(cycles)) * CLK_REF_PERIOD;
  endfunction

  task automatic stop_clock_at_phase(input realtime phase, input realtime duration);
    realtime distance;
    do begin
      @(posedge usb_clk);
      distance = clk_ref_phase($realtime + USB_PERIOD / 2) - phase;
      if (distance > CLK_REF_PERIOD / 2) distance -= CLK_REF_PERIOD;
      if (distance < -CLK_REF_PERIOD / 2) distance += CLK_REF_PERIOD;
    end while (distance > USB_PERIOD / 4 || distance < -USB_PERIOD / 4);
    u_host.stop_clock(duration);
    note($sformatf("CLKOUT stopped %0.2f ns after a rising edge of clk_ref, asked for %0.0f ns",
                   clk_ref_phase(u_host.stopped_at) / 1ns, phase / 1ns));
  endtask

  // The soft resets in `held` are set when the event comes, and `reset_at` returns the start of
  // the host domain reset, or -1 us without one. The CLKOUT stops of the interface note's bounds
  // are counted from the last falling edge, so they include the half period before the stop.
  function automatic void queue_probes();
    for (int domain = 0; domain < 3; domain++) u_host.queue_read(probe_address(domain_e'(domain)));
    u_host.queue_read(RESET_STATUS);
    u_host.queue_read(SCRATCH);
    u_host.queue_read(SOFT_RESET);
    u_host.queue_read(PLL_STATUS);
    u_host.queue_read(IDENTITY);
    for (int read = 0; read < HOST_SWEEP_READS; read++)
      for (int domain = 0; domain < 3; domain++) u_host.queue_read(probe_address(domain_e'(domain)));
  endfunction

  task automatic host_domain_reset(input host_event_t request, input logic [2:0] held,
                                   output realtime reset_at);
    string name = request.clock_stop ? $sformatf("CLKOUT stop of %0.3f us", request.stop / 1us) : "host reset";
    string after;
    logic [31:0] value;
    logic [31:0] words [$];
    byte unsigned cut [$];
    int status;
    int length;
    realtime asserted;
    realtime deadline;
    realtime low = request.stop + USB_PERIOD / 2;
    realtime played = request.stop;
    real cycles;
    bit reset;
    bit between;

`ifdef TB_GATE_LEVEL
    abort("host domain resets need the host reset net of roc_top, which a netlist hides");
`endif
    if (request.reply) name = {name, " in a reply"};
    after = {"after the ", name};
    wait_for_slot(request.train, roc_model_frame_slot(request.train, request.frame) + M * M / 2);
    if (held == 0) note($sformatf("%s in train %0d frame %0d", name, request.train, request.frame));
    else note($sformatf("%s in train %0d frame %0d, soft reset %03b held", name, request.train, request.frame, held));

    // registers away from their reset values
    u_host.write_register(SCRATCH, 32'h5A00_0000 | 32'(request.frame), OK);
    u_host.write_register(RESET_STATUS, 32'h0000_0F00, OK);
    u_host.write_register(PLL_STATUS, 32'h0000_0300, OK);
    u_host.read_register(RESET_STATUS, OK, value);
    check(value[11:8] == {1'b0, held} && value[3:0] == {1'b0, held},
          $sformatf("RESET_STATUS %08h before the %s, soft reset %03b held", value, name, held));
    asserted = $realtime;

    // reset, with the next commands waiting in the FT232H for its end
    // The plant usb_stop_long stops CLKOUT for 1 us where the directive asks for less than 0.45 us.
    if (plant == "usb_stop_long" && low < CLOCK_UNSEEN_BOUND) played = 1us;
    if (request.clock_stop) begin
      if (request.reply) u_host.queue_burst_read(TRACE_PRE, REPLY_WORDS);
      fork
        if (request.reply) u_host.stop_clock_in_reply(request.reply_byte, played);
        else if (request.phase_ns >= 0) stop_clock_at_phase(request.phase_ns * 1ns, played);
        else u_host.stop_clock(played);
      join_none
      deadline = $realtime + 20us;
      while (u_host.stopped_at < asserted && $realtime < deadline) #10ns;
      check(u_host.stopped_at >= asserted, $sformatf("CLKOUT stopped for the %s", name));
    end else begin
      u_host.write_register(SOFT_RESET, HOST_RESET, OK);
    end
    if (held[DOMAIN_LANE]) resynchronize = 0;
    between = request.clock_stop && low >= CLOCK_UNSEEN_BOUND && low <= CLOCK_LOSS_BOUND;
    if (!between) queue_probes();

    // reset or pause
    // The watch sees the returning clock within 0.25 us, so a loss not seen by then never is.
    // Between the bounds the reset can begin after CLKOUT has returned and drop bytes that the
    // bridge has read by then, so the probes are only sent once the watch has seen the return.
    if (request.clock_stop) begin
      deadline = $realtime + request.stop + 100us;
      while (u_host.restarted_at < asserted && $realtime < deadline) #10ns;
      while ($realtime < u_host.restarted_at + CLOCK_RETURN_SEEN) #10ns;
      if (between) queue_probes();
    end else begin
      deadline = $realtime + 100us;
      while (host_reset_began < asserted && $realtime < deadline) #100ns;
    end
    reset = host_reset_began >= asserted;
    reset_at = reset ? host_reset_began : -1us;
    deadline = $realtime + 100us;
    while (reset && host_reset_ended < host_reset_began && $realtime < deadline) #100ns;
    if (!request.clock_stop || low > CLOCK_LOSS_BOUND)
      check(reset && host_reset_ended > host_reset_began,
            $sformatf("host domain reset asserted and released %s", after));
    else if (low < CLOCK_UNSEEN_BOUND || plant == "between_kept")
      check(!reset, $sformatf("host domain keeps running through the %s, CLKOUT low %0.3f us", name,
                              low / 1us));
    else
      note($sformatf("%s: CLKOUT low %0.3f us, between the bounds, host domain %s", name, low / 1us,
                     reset ? "reset" : "not reset"));
    if (reset && request.clock_stop) begin
      cycles = (host_reset_ended - u_host.restarted_at) / USB_PERIOD;
      note($sformatf("%s: CLKOUT low from %0.3f us, host reset %0.3f us later, CLKOUT back at %0.3f us, released %0.1f cycles later",
                     name, u_host.stopped_at / 1us, (host_reset_began - u_host.stopped_at) / 1us,
                     u_host.restarted_at / 1us, cycles));
      check(host_reset_began > u_host.stopped_at && host_reset_began <= u_host.stopped_at + CLOCK_LOSS_BOUND,
            $sformatf("host domain reset %0.3f us after the last CLKOUT edge, bound %0.2f us",
                      (host_reset_began - u_host.stopped_at) / 1us, CLOCK_LOSS_BOUND / 1us));
      check(host_reset_ended > u_host.restarted_at && cycles <= CLOCK_RETURN_CYCLES,
            $sformatf("host domain released %0.1f cycles after CLKOUT returned, bound %0d", cycles,
                      CLOCK_RETURN_CYCLES));
    end else if (reset) begin
      cycles = (host_reset_ended - host_reset_began) / USB_PERIOD;
      note($sformatf("%s: from %0.3f to %0.3f us, %0.2f cycles", name, host_reset_began / 1us,
                     host_reset_ended / 1us, cycles));
      check(cycles > HOST_RESET_CYCLES - 0.5 && cycles < HOST_RESET_CYCLES + 0.5,
            $sformatf("host reset command holds the host domain %0.2f cycles, expected %0d", cycles,
                      HOST_RESET_CYCLES));
    end else if (request.clock_stop) begin
      note($sformatf("%s: CLKOUT low from %0.3f to %0.3f us, no host reset", name,
                     u_host.stopped_at / 1us, u_host.restarted_at / 1us));
    end

    // reply in flight, dropped by a reset or finished after a pause
    if (request.reply && reset) begin
      u_host.abandon_reply(request.reply_byte, cut, length);
      note($sformatf("%s: %0d of %0d reply bytes taken before the stop, the rest dropped", name,
                     cut.size(), length));
      check(cut.size() == request.reply_byte && length > request.reply_byte,
            $sformatf("%s: %0d of %0d reply bytes taken before the stop, expected %0d", name,
                      cut.size(), length, request.reply_byte));
      // every word reads TRACE_PRE, so each byte taken is known
      foreach (cut[index])
        check(cut[index] == 8'(32'd4096 >> (8 * (index % 4))),
              $sformatf("%s: byte %0d of the cut reply %02h", name, index, cut[index]));
      if (cut.size() >= 4)
        check(probe_value_ok(DOMAIN_CORE, {cut[3], cut[2], cut[1], cut[0]}),
              $sformatf("%s: first word of the cut reply %02h%02h%02h%02h", name, cut[3], cut[2],
                        cut[1], cut[0]));
    end else if (request.reply) begin
      u_host.collect(status, words);
      u_host.expect_status(status, OK, $sformatf("BURST_READ %02h x %0d across the %s", TRACE_PRE,
                                                 REPLY_WORDS, name));
      foreach (words[index])
        check(probe_value_ok(DOMAIN_CORE, words[index]),
              $sformatf("word %0d of the reply across the %s reads %08h", index, name, words[index]));
    end

    // the first command waited through the settling time and is served normally
    for (int domain = 0; domain < 3; domain++) begin
      u_host.collect(status, words);
      expect_probe(domain_e'(domain), status, !reset && held[domain] ? DOMAIN_IN_RESET : OK, words[0],
                   {"first ", after});
    end
    if (reset) begin
      cycles = (first_open_after - host_reset_ended) / USB_PERIOD;
      note($sformatf("%s: first OE# %0.1f cycles after the host domain reset ended", name, cycles));
      check(first_open_after > host_reset_ended && cycles > HOST_SETTLE_CYCLES && cycles < HOST_SETTLE_CYCLES + 3,
            $sformatf("first read of the waiting command %0.1f cycles after the host reset ended, expected %0d to %0d",
                      cycles, HOST_SETTLE_CYCLES + 1, HOST_SETTLE_CYCLES + 2));
    end

    // host registers at their reset values, or kept through a pause
    u_host.collect(status, words);
    u_host.expect_status(status, OK, {"READ RESET_STATUS ", after});
    check(words[0] == (reset ? 32'h0000_0F00 : {20'd0, 1'b0, held, 5'd0, held}),
          $sformatf("RESET_STATUS reads %08h %s", words[0], after));
    u_host.collect(status, words);
    u_host.expect_status(status, OK, {"READ SCRATCH ", after});
    check(words[0] == (reset ? 0 : 32'h5A00_0000 | 32'(request.frame)),
          $sformatf("SCRATCH reads %08h %s", words[0], after));
    u_host.collect(status, words);
    u_host.expect_status(status, OK, {"READ SOFT_RESET ", after});
    check(words[0] == (reset && plant != "held_kept" ? 0 : 32'(held)),
          $sformatf("SOFT_RESET reads %08h %s", words[0], after));
    u_host.collect(status, words);
    u_host.expect_status(status, OK, {"READ PLL_STATUS ", after});
    check(words[0] == (reset ? 32'h0000_0303 : 32'h0000_0003),
          $sformatf("PLL_STATUS reads %08h %s", words[0], after));
    u_host.collect(status, words);
    u_host.expect_status(status, OK, {"READ IDENTITY ", after});
    check(words[0] == 32'h524F_4301, $sformatf("IDENTITY reads %08h %s", words[0], after));

    // the crossings stay up
    for (int read = 0; read < HOST_SWEEP_READS; read++)
      for (int domain = 0; domain < 3; domain++) begin
        u_host.collect(status, words);
        expect_probe(domain_e'(domain), status, !reset && held[domain] ? DOMAIN_IN_RESET : OK, words[0],
                     after);
      end

    // the sticky bits clear by writing 1
    u_host.write_register(RESET_STATUS, 32'h0000_0F00, OK);
    u_host.read_register(RESET_STATUS, OK, value);
    check(value[11:8] == (reset ? 4'd0 : {1'b0, held}),
          $sformatf("RESET_STATUS %08h after clearing its sticky bits", value));
  endtask

  // TRACE
  // The window is armed before the train and read back over the host once its lane frames are in.
  task automatic trace_arm();
    logic [31:0] value;
    u_host.write_register(TRACE_LOST, 0, OK);
    u_host.write_register(TRACE_CONTROL, 1, OK);
    u_host.read_register(TRACE_STATUS, OK, value);
    check(value[1:0] == 2'd1, $sformatf("TRACE_STATUS %08h armed", value));
    note("trace armed");
  endtask

  task automatic trace_readout(input int train);
    logic [31:0] value;
    logic [31:0] words [$];
    int length;
    int lost;
    int fault_link = -1;
    int frame_starts;
    int frame_ends;
    int closed;
    int restarts;
    realtime lost_at = -1;
    realtime locked_at = -1;
    longint last_time = -1;
    int last = roc_model_frame_number(train, roc_model_frame_count(train) - 1);

    while (!(images_seen.exists(image_key(train, last)) &&
             images_seen[image_key(train, last)] == ROWS) && readouts_done[0] <= train)
      #1us;
    #(2 * FRAME_TIME);
    u_host.write_register(TRACE_CONTROL, 4, OK);
    u_host.read_register(TRACE_STATUS, OK, value);
    note($sformatf("trace stopped, TRACE_STATUS %08h", value));
    u_host.read_register(TRACE_LOST, OK, value);
    lost = int'(value);
    check(lost == 0, $sformatf("TRACE_LOST is %0d", lost));
    u_host.read_register(TRACE_LENGTH, OK, value);
    length = int'(value[13:0]);
    check(length > 0 && length <= 8192, $sformatf("TRACE_LENGTH %0d", length));
    u_host.write_register(TRACE_INDEX, 0, OK);
    u_host.burst_read(TRACE_DATA, 3 * length, OK, words);

    // the link with start-bit errors is the one expected to lose lock
    for (int link_index = 0; link_index < LINKS; link_index++)
      for (int slot = 0; slot < roc_model_train_slots(train) && fault_link < 0; slot++) begin
        int word = roc_model_link_word(train, link_index, slot);
        if (word != 0 && word < 512) fault_link = link_index;
      end
    if (plant == "trace_link") fault_link = (fault_link + 1) % LINKS;

    for (int entry = 0; entry < length && 3 * entry + 2 < words.size(); entry++) begin
      logic [31:0] payload = words[3 * entry];
      logic [7:0] code = words[3 * entry + 1][7:0];
      longint stamp = longint'({words[3 * entry + 2][7:0], words[3 * entry + 1][31:8]});
      realtime at = real'(stamp) * CORE_PERIOD;
      u_lane_map.trace_entry(code, payload);
      check(stamp >= last_time, $sformatf("trace entry %0d time %0d after %0d", entry, stamp, last_time));
      last_time = stamp;
      if (code == 8'h11 || code == 8'h13) begin
        check(payload[15:0] != 0, $sformatf("trace entry %0d frame start with links %04h", entry, payload[15:0]));
        frame_starts++;
      end
      // A frame that no link showed is skipped in the numbers, so the n-th end is looked up by index.
      if (code == 8'h12 || code == 8'h13) begin
        int number = roc_model_frame_number(train, plant == "trace_number" ? frame_ends + 1 : frame_ends);
        int expected = roc_model_present(train, number);
        check(number >= 0 && payload[31:16] == 16'(expected),
              $sformatf("trace entry %0d frame end %0d (frame %0d) with links %04h, present %04h", entry,
                        frame_ends, number, payload[31:16], 16'(expected)));
        frame_ends++;
      end
      if (code == 8'h32) begin
        check(fault_link >= 0 && payload[15:0] == 16'(1 << fault_link),
              $sformatf("trace entry %0d link lost %04h", entry, payload[15:0]));
        if (lost_at < 0) lost_at = at;
      end
      if (code == 8'h31 && fault_link >= 0 && payload[fault_link] && lost_at >= 0 && locked_at < 0)
        locked_at = at;
    end
    // a restart of a provisional frame is traced as a second start of the same frame
    closed = roc_model_frame_count(train);
    for (int index = 0; index < closed; index++)
      if (roc_model_abandoned_slot(train, roc_model_frame_number(train, index)) >= 0) restarts++;
    check(frame_starts == closed + restarts && frame_ends == closed,
          $sformatf("trace holds %0d frame starts and %0d frame ends, the model has %0d frames and %0d restarts",
                    frame_starts, frame_ends, closed, restarts));
    check(lost_at >= 0, $sformatf("trace holds a link lost entry of link %0d", fault_link));
    check(locked_at >= 0, $sformatf("trace holds a link locked entry of link %0d after the loss", fault_link));
    u_lane_map.trace_done(train);
    note($sformatf("trace: %0d entries, %0d lost, link %0d lost at %0.2f us and locked at %0.2f us of core time",
                   length, lost, fault_link, lost_at / 1us, locked_at / 1us));
  endtask

  // TRAINED BIT OFFSETS
  // The outcome of a phase search depends on the bit offset found by the training, so a scenario
  // that relies on it gives the offset and the receiver's D must agree.
  localparam byte unsigned LINK_SELECT = 8'h43;
  localparam byte unsigned LINK_STATUS = 8'h44;

  task automatic check_bit_offsets(input int train);
    logic [31:0] value;
    for (int index = 0; index < LINKS; index++) begin
      automatic int expected = roc_model_bit_offset(train, index);
      if (expected < 0) continue;
      wait_for_slot(train, 0);
      u_host.write_register(LINK_SELECT, 32'(index), OK);
      u_host.read_register(LINK_STATUS, OK, value);
      check(int'(value[24:16]) % 10 == expected,
            $sformatf("link %0d of train %0d trained to D = %0d, the scenario gives bit offset %0d", index,
                      train, value[24:16], expected));
    end
  endtask

  // LINK COUNTERS
  // Each expect_counts line of the scenario gives the lock losses, realignments and start-bit
  // errors that LINK_LOCK and LINK_ERRORS of one link hold once every readout has ended.
  localparam byte unsigned LINK_ERRORS = 8'h45;
  localparam byte unsigned LINK_LOCK = 8'h46;

  typedef struct {
    int link;
    int lock_losses;
    int realignments;
    int start_errors;
  } link_counts_t;

  link_counts_t expected_counts [$];

  function automatic int counts_number(input string word, input string path);
    int value = word.atoi();
    if ($sformatf("%0d", value) != word)
      abort($sformatf("%s: the testbench reads expect_counts numbers in decimal only, not %s", path, word));
    return value;
  endfunction

  initial begin
    automatic string path;
    automatic string text;
    automatic string word [5];
    automatic int file;
    if ($value$plusargs("scenario=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) abort($sformatf("cannot open scenario %s", path));
      while ($fgets(text, file) != 0) begin
        foreach (word[index]) word[index] = "";
        void'($sscanf(text, "%s %s %s %s %s", word[0], word[1], word[2], word[3], word[4]));
        if (word[0] == "expect_counts")
          expected_counts.push_back('{counts_number(word[1], path), counts_number(word[2], path),
                                      counts_number(word[3], path), counts_number(word[4], path)});
      end
      $fclose(file);
    end
  end

  task automatic check_link_counts();
    logic [31:0] lock;
    logic [31:0] errors;
    foreach (expected_counts[index]) begin
      automatic link_counts_t expected = expected_counts[index];
      u_host.write_register(LINK_SELECT, 32'(expected.link), OK);
      u_host.read_register(LINK_LOCK, OK, lock);
      u_host.read_register(LINK_ERRORS, OK, errors);
      if (plant == "link_counts" && index == 0) errors++;
      check(int'(lock[15:0]) == expected.lock_losses && int'(lock[31:16]) == expected.realignments &&
            int'(errors[15:0]) == expected.start_errors,
            $sformatf("link %0d counts %0d lock losses, %0d realignments and %0d start-bit errors, expected %0d, %0d and %0d",
                      expected.link, lock[15:0], lock[31:16], errors[15:0], expected.lock_losses,
                      expected.realignments, expected.start_errors));
    end
    if (expected_counts.size() > 0) note($sformatf("counters of %0d links read", expected_counts.size()));

    // The model aligned the scenario with trained bit offset 0 when it loaded it. It has the
    // design's trained delays by now, so expect_link and expect_relock are checked again here,
    // unless the relock monitor checks them with the relocks taken from the design.
`ifndef TB_NO_LINK_PROBE
    if (!relock_pkg::design_relocks())
      for (int train = 0; train < trains; train++)
        check(roc_model_check_expectations(train) == 0,
              $sformatf("train %0d meets the expectations of the scenario with the trained delays", train));
`endif
  endtask

  // TRAIN PERIOD AND LINK RESETS ACROSS A COMMAND
  // link_period TRAIN FRAME CYCLES writes PERIOD in the middle of that frame, and every
  // START_BURST after it must follow the one before by CYCLES link cycles. link_reset_sweep
  // TRAIN STEPS writes the link soft reset in STEPS steps of one host cycle across the
  // START_TESTPATTERN of that train. The reset net only aims the steps and times the log.
  int period_train = -1;
  int period_frame;
  int period_cycles;
  realtime period_written_at = -1us;
  int sweep_train = -1;
  int sweep_steps;
  realtime link_reset_fell = -1us;

`ifndef TB_GATE_LEVEL
  always @(negedge dut.rst_link_n) link_reset_fell = $realtime;
`endif

  function automatic void read_command_directives(input string path);
    int file = $fopen(path, "r");
    string text;
    string directive;
    string first;
    string second;
    string third;
    bit link_reset = 0;
    if (file == 0) abort($sformatf("cannot open scenario %s", path));
    while ($fgets(text, file) != 0) begin
      if ($sscanf(text, "%s", directive) != 1) continue;
      if (directive == "link_period" && $sscanf(text, "%s %s %s %s", directive, first, second, third) == 4) begin
        period_train = directive_number(first, path);
        period_frame = directive_number(second, path);
        period_cycles = directive_number(third, path);
      end else if (directive == "link_reset_sweep" && $sscanf(text, "%s %s %s", directive, first, second) == 3) begin
        sweep_train = directive_number(first, path);
        sweep_steps = directive_number(second, path);
      end else if (directive == "reset" && $sscanf(text, "%s %s", directive, first) == 2 && first == "link") begin
        link_reset = 1;
      end
    end
    $fclose(file);
    // A link reset returns PERIOD to TRAIN_PERIOD, and the domain probe expects that value.
    if (period_train >= 0 && (link_reset || sweep_train >= 0))
      abort($sformatf("%s: the testbench takes no link reset with link_period", path));
`ifdef TB_GATE_LEVEL
    if (sweep_train >= 0) abort("link_reset_sweep needs the link reset net of roc_top, which a netlist hides");
`endif
  endfunction

  task automatic write_link_period(input int train, input int frame);
    if (train != period_train || frame != period_frame) return;
    wait_for_slot(train, roc_model_frame_slot(train, frame) + M * M / 2);
    u_host.write_register(LINK_PERIOD, 32'(period_cycles), OK);
    period_written_at = $realtime;
    note($sformatf("PERIOD written with %0d in train %0d frame %0d", period_cycles, train, frame));
  endtask

  task automatic wait_for_command(input logic [3:0] code, input int seen, output realtime start);
    realtime deadline = $realtime + 50us;
    int index = seen;
    start = -1us;
    while (start < 0 && $realtime < deadline) begin
      #10ns;
      for (; index < u_command.commands.size(); index++)
        if (start < 0 && u_command.commands[index].code == code) start = u_command.commands[index].start;
    end
    if (start < 0) abort($sformatf("no command 1 %04b at the pins within 50 us", code));
  endtask

  task automatic link_reset_sweep(input int train);
    realtime issued;
    realtime latency;
    realtime burst_at;
    realtime pattern_at;
    realtime pattern_delay;
    realtime aim;
    realtime first_offset;
    realtime offset;
    int seen;
    string heard;

    if (train != sweep_train) return;
    while (readouts_done[0] < train) #1us;

    // first reset, which gives the delay from a WRITE to the reset
    @(posedge usb_clk);
    issued = $realtime;
    u_host.write_register(SOFT_RESET, 32'h1, OK);
    latency = link_reset_fell - issued;
    check(link_reset_fell > issued, "link reset asserted by the first WRITE of the sweep");
    seen = u_command.commands.size();
    u_host.write_register(SOFT_RESET, 32'h0, OK);
    wait_for_command(4'b0000, seen, burst_at);
    wait_for_command(4'b0011, seen, pattern_at);
    pattern_delay = pattern_at - burst_at;
    note($sformatf("link reset sweep in train %0d: WRITE to reset %0.2f ns, START_TESTPATTERN %0.2f ns after START_BURST",
                   train, latency / 1ns, pattern_delay / 1ns));

    // steps of one host cycle from two cycles ahead of the command, each aimed at the
    // START_BURST that follows the release of the reset before
    u_host.write_register(SOFT_RESET, 32'h1, OK);
    seen = u_command.commands.size();
    u_host.write_register(SOFT_RESET, 32'h0, OK);
    for (int step = 0; step < sweep_steps; step++) begin
      wait_for_command(4'b0000, seen, burst_at);
      aim = burst_at + pattern_delay + (step - 2) * USB_PERIOD - latency;
      check($realtime < aim, $sformatf("step %0d of the sweep aimed in time", step));
      while ($realtime < aim) @(posedge usb_clk);
      issued = $realtime;
      u_host.write_register(SOFT_RESET, 32'h1, OK);
      offset = link_reset_fell - (burst_at + pattern_delay);
      if (step == 0) first_offset = offset;
      heard = "";
      for (int index = seen; index < u_command.commands.size(); index++)
        heard = $sformatf("%s %s at %0.2f ns", heard, u_command.command_name(u_command.commands[index].code),
                          (u_command.commands[index].start - burst_at) / 1ns);
      note($sformatf("step %0d: link reset %0.2f ns after the START_TESTPATTERN is due, commands from the START_BURST on:%s",
                     step, offset / 1ns, heard));
      check(link_reset_fell > issued, $sformatf("link reset asserted in step %0d of the sweep", step));
      seen = u_command.commands.size();
      u_host.write_register(SOFT_RESET, 32'h0, OK);
    end
    check(first_offset < 0 && offset > 5 * LINK_CYCLE,
          $sformatf("the sweep spans the command, from %0.2f to %0.2f ns", first_offset / 1ns, offset / 1ns));
  endtask

  function automatic void command_checks();
    u_command.report();
    if (period_train >= 0) begin
      check(period_written_at >= 0, "PERIOD written");
      u_command.check_periods(period_written_at, period_cycles);
    end
  endfunction

  // HOST SEQUENCE
  bit host_done;

  initial begin
    logic [31:0] value;
    int polls;
    realtime host_reset_at;

    wait (reset_n && !board_mode);
    #2us;
    u_host.discard_before(reset_released_at);
    u_host.read_register(IDENTITY, OK, value);
    check(value == 32'h524F_4301, $sformatf("IDENTITY reads %08h", value));
    u_host.write_register(SCRATCH, 32'h1234_5678, OK);
    u_host.read_register(SCRATCH, OK, value);
    check(value == 32'h1234_5678, $sformatf("SCRATCH reads %08h", value));

    do begin
      u_host.read_register(RESET_STATUS, OK, value);
      if (value[2:0] != 0) #1us;
      polls++;
    end while (value[2:0] != 0 && polls < 200);
    check(value[2:0] == 0, $sformatf("every domain out of reset, RESET_STATUS %08h", value));

    // frame period, taken at the first train start
    if (frame_period != 0) u_host.write_register(CORE_FRAME_PERIOD, 32'(frame_period), OK);
    u_host.read_register(CORE_FRAME_PERIOD, OK, value);
    check(value == 32'(frame_period), $sformatf("FRAME_PERIOD reads %0d, expected %0d", value, frame_period));
    check(!train_start.exists(0), "FRAME_PERIOD set before the first train start");

    for (int train = 0; train < trains; train++) begin
      link_reset_sweep(train);
      check_bit_offsets(train);
      if (trace_train.exists(train)) begin
        while (readouts_done[0] < train) #1us;
        trace_arm();
      end
      for (int frame = 0; frame < 1024; frame++) begin
        u_lane_map.frame_directives(train, frame);
`ifndef TB_NO_LINK_PROBE
        u_eye_scan.frame_directives(train, frame);
`endif
        write_link_period(train, frame);
        foreach (reset_requests[index])
          if (reset_requests[index].train == train && reset_requests[index].frame == frame)
            domain_reset(reset_requests[index]);
        foreach (host_events[index])
          if (host_events[index].train == train && host_events[index].frame == frame &&
              !host_events[index].done)
            host_domain_reset(host_events[index], 3'b000, host_reset_at);
        u_lane_map.frame_done(train, frame);
      end
      if (trace_train.exists(train)) trace_readout(train);
`ifndef TB_NO_LINK_PROBE
      u_eye_scan.train_done(train);
`endif
    end

    // the last copy is released before its last lane frame leaves
    while (!readouts_finished() || (!may_lose && lane_frames_received() < trains * frames * ROWS))
      #1us;
    #(may_lose ? 3 * FRAME_TIME : 8 * LANE_FRAME_TIME);
    check_core_registers();
    check_link_counts();
    host_done = 1;
  end

  // CORE STATUS REGISTERS
  localparam byte unsigned CORE_TRAIN = 8'h80;
  localparam byte unsigned CORE_FRAMES = 8'h81;
  localparam byte unsigned CORE_DROPS = 8'h82;
  localparam byte unsigned CORE_ABANDONS = 8'h83;
  localparam byte unsigned CORE_PRESENT = 8'h84;
  localparam byte unsigned CORE_COPY_LAST = 8'h85;
  localparam byte unsigned CORE_COPY_MAX = 8'h86;
  localparam byte unsigned CORE_FRAMES_PER_TRAIN = 8'h87;
  localparam byte unsigned CORE_UNCONFIRMED = 8'h89;

  // Unconfirmed mask of a frame, from the band bytes of its rows 0 and M
  function automatic int model_unconfirmed(input int train, input int frame);
    int low = roc_model_lane_frame_byte(train, frame, 0, 0, 11);
    int high = roc_model_lane_frame_byte(train, frame, M, 0, 11);
    return low < 0 || high < 0 ? -1 : low | (high << 8);
  endfunction

  function automatic int images_received(input bit whole);
    int rows_of [longint];
    int count;
    foreach (received[index]) rows_of[image_key(received[index].train, received[index].frame)]++;
    foreach (rows_of[key]) if ((rows_of[key] == ROWS) == whole) count++;
    return count;
  endfunction

  task automatic check_core_registers();
    logic [31:0] value;
    bit lane_resets_only = 1;
    foreach (reset_requests[index])
      if (reset_requests[index].domain != DOMAIN_LANE) lane_resets_only = 0;
    if (u_lane_map.core_resets.size() > 0) lane_resets_only = 0;

    u_host.read_register(CORE_FRAMES_PER_TRAIN, OK, value);
    check(value == 32'(frames), $sformatf("FRAMES_PER_TRAIN reads %0d, expected %0d", value, frames));
`ifndef TB_GATE_LEVEL
    u_host.read_register(CORE_COPY_LAST, OK, value);
    check(value == 32'(copy_last_cycles),
          $sformatf("COPY_LAST reads %0d, the last copy took %0d cycles", value, copy_last_cycles));
    u_host.read_register(CORE_COPY_MAX, OK, value);
    check(value == 32'(copy_longest_cycles),
          $sformatf("COPY_MAX reads %0d, the longest copy took %0d cycles", value, copy_longest_cycles));
`endif
    if (!lane_resets_only) return;

    // without core or link resets every lost image is counted
    u_host.read_register(CORE_DROPS, OK, value);
    check(value == 32'(trains * frames - images_received(1)),
          $sformatf("DROPS reads %0d, %0d of %0d images arrived whole", value, images_received(1),
                    trains * frames));
    u_host.read_register(CORE_ABANDONS, OK, value);
    // a lane reset abandons the image in copy, if there is one, and every cut image was abandoned
    check(value <= 32'(reset_requests.size()) && value >= 32'(images_received(0)),
          $sformatf("ABANDONS reads %0d after %0d lane resets and %0d cut images", value,
                    reset_requests.size(), images_received(0)));
    u_host.read_register(CORE_TRAIN, OK, value);
    check(value == 32'(trains - 1), $sformatf("TRAIN reads %0d, expected %0d", value, trains - 1));
    u_host.read_register(CORE_FRAMES, OK, value);
    if (plant == "core_frames") value++;
    check(value == 32'(trains * frames), $sformatf("FRAMES reads %0d, expected %0d", value, trains * frames));
    u_host.read_register(CORE_PRESENT, OK, value);
    check(value == 32'(roc_model_present(trains - 1, frames - 1)),
          $sformatf("PRESENT reads %04h, the model gives %04h", value, roc_model_present(trains - 1, frames - 1)));
    u_host.read_register(CORE_UNCONFIRMED, OK, value);
    check(value == 32'(model_unconfirmed(trains - 1, frames - 1)),
          $sformatf("UNCONFIRMED reads %04h, the model gives %04h", value, model_unconfirmed(trains - 1, frames - 1)));
  endtask

  // RUN
  bit may_lose;   // drops or resets can lose images
  int trains;
  int frames;
  bit expect_drops;
  realtime timeout;

  function automatic int lane_frames_received();
    return received.size();
  endfunction

  function automatic bit readouts_finished();
    foreach (readouts_done[index]) if (readouts_done[index] < trains) return 0;
    return 1;
  endfunction

  function automatic void abort(input string what);
    check(0, what);
    summary();
    $fatal(1, "%s", what);
  endfunction

  task automatic finish_run(input bit timed_out);
    -> end_of_run;
    #1ps;
    u_host.report();
    note($sformatf("status LEDs %b", led));
    check(!timed_out, $sformatf("run ended within %0.1f us", timeout / 1us));
    final_checks(trains, frames, ROWS, expect_drops);
`ifndef TB_GATE_LEVEL
    if (!may_lose)
      check(copy_count == trains * frames,
            $sformatf("%0d image copies reported, expected %0d", copy_count, trains * frames));
    note($sformatf("longest copy %0.2f us of %0.2f us", copy_longest / 1us, copy_bound / 1us));
`else
    note("copy time not checked in this build");
`endif
    check_train_times();
    command_checks();
`ifndef TB_NO_LINK_PROBE
    u_eye_scan.report();
    u_relock.report(scenario_name);
`endif

    // OWN PIXELS
    // The model's images are checked after the relocks of the design have been handed in
    if (roc_model_param("expect_own_pixels") == 1)
      for (int train = 0; train < trains; train++)
        check(roc_model_check_own_pixels(train) == 0,
              $sformatf("train %0d: every present, confirmed link of the model carries its ASIC's words", train));
    closing_line();
    summary();
    if (failed > 0 || passed == 0) $fatal(1, "top-level testbench failed");
    $finish;
  endtask

  initial begin
    string path;
    realtime settled;
    int timeout_us;

    if (!$value$plusargs("scenario=%s", path)) abort("no +scenario=PATH given");
    scenario_name = path;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") begin
        scenario_name = path.substr(i + 1, path.len() - 1);
        break;
      end
    if (scenario_name.len() > 4 && scenario_name.substr(scenario_name.len() - 4, scenario_name.len() - 1) == ".scn")
      scenario_name = scenario_name.substr(0, scenario_name.len() - 5);
    if (roc_model_load(path) != 0) abort($sformatf("cannot load scenario %s", path));
    read_host_directives(path);
    read_command_directives(path);
    trains = roc_model_param("trains");
    frames = roc_model_param("frames");
    expect_drops = roc_model_param("expect_drops") != 0;
    may_lose = expect_drops || reset_requests.size() > 0;
    foreach (reset_requests[index])
      if (reset_requests[index].domain == DOMAIN_CORE)
        for (int train = reset_requests[index].train + 1; train < trains; train++)
          header_train[train] = train - reset_requests[index].train - 1;
    note($sformatf("scenario %s: matrix %0d, %0d trains of %0d frames, expect_drops %0d", path,
                   roc_model_param("matrix"), trains, frames, expect_drops));
    if (roc_model_param("matrix") != M || frames != FRAMES)
      abort($sformatf("scenario needs M = %0d and FRAMES = %0d, the build has %0d and %0d",
                      roc_model_param("matrix"), frames, M, FRAMES));
    check(roc_model_lane_frame_length() == 12 + 9 * M + 4, "lane frame length of the model");

    timeout = (trains + 1) * TRAIN_PERIOD * LINK_CYCLE + 200us;
    if ($value$plusargs("timeout_us=%d", timeout_us)) timeout = timeout_us * 1us;

    #1us;
    reset_n = 1;
    reset_released_at = $realtime;
    receive = 1;

    // Without drops every lane frame must arrive, with drops the last readout plus a drain ends it.
    forever begin
      #1us;
      if ($realtime > timeout) finish_run(1);
      if (!readouts_finished() || !host_done) continue;
      if (!may_lose && lane_frames_received() < trains * frames * ROWS) continue;
      if (settled == 0) settled = $realtime + (may_lose ? 3 * FRAME_TIME : 0) + 8 * LANE_FRAME_TIME;
      if ($realtime >= settled) finish_run(0);
    end
  end

endmodule
