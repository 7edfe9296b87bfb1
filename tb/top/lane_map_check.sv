// Lane map writes, switch windows and core resets of the top-level testbench.
`timescale 1ps/1ps
module lane_map_check
  import tb_pkg::*;
  import roc_model_dpi::*;
  import lane_test_pkg::*;
#(
  parameter int M = 16,
  parameter int FRAMES = 5,
  parameter realtime FRAMER_TO_PIN = 135ns,      // SOP from the framer output to the lane pins
  parameter realtime FRAMER_TO_PIN_MIN = 133.33ns,
  parameter realtime FRAMER_TO_PIN_MAX = 136.67ns,
  parameter realtime CORE_RESET_REACH = 20ns,    // rst_core_n fall to the lane side, at most
  parameter realtime SAMPLE_OFFSET = 417ps       // receivers sample this long after a bit starts
) (
  input logic usb_clk,
  input logic usb_rd_n,
  input logic usb_wr_n,
  input logic usb_oe_n,
  input logic usb_rxf_n,
  input logic usb_txe_n,
  input logic rst_core_n,   // times the core cut only
  input logic rst_lane_n
);

  localparam int ROWS = 2 * M;
  localparam int FRAME_SYMBOLS = 18 + 9 * M;   // SOP to EOP
  localparam realtime LANE_FRAME_PERIOD = (FRAME_SYMBOLS + 1) * LANE_SYMBOL_TIME;
  localparam realtime FRAME_TIME = M * M * LINK_WORD_TIME;

  // Bench estimates of the host path, used only to aim writes. Every outcome is measured.
  localparam realtime WRITE_TO_LANE = 250ns;        // queued write to target in the lane domain
  localparam realtime WRITE_TO_CORE_RESET = 205ns;  // queued SOFT_RESET write to rst_core_n fall
  localparam real SWEEP_USB_PPM = 150.0;            // CLKOUT offset of a sweep without +usb_ppm

  // REGISTERS
  localparam byte unsigned SOFT_RESET = 8'h02;
  localparam byte unsigned TRACE_CONTROL = 8'hA0;
  localparam byte unsigned TRACE_PRE = 8'hA3;
  localparam byte unsigned TRACE_LENGTH = 8'hA5;
  localparam byte unsigned TRACE_LOST = 8'hA7;
  localparam byte unsigned TRACE_INDEX = 8'hA8;
  localparam byte unsigned TRACE_DATA = 8'hA9;
  localparam realtime TRACE_LOST_SETTLE = 2us;
  localparam byte unsigned LANE_MAP = 8'hC0;
  localparam byte unsigned LANE_SWITCH = 8'hE0;
  localparam byte unsigned LANE_STATUS = 8'hF0;
  localparam int OK = 0;
  localparam int DOMAIN_IN_RESET = 1;

  // HOST PINS
  // A byte moves where the FT232H model moves it: RD#, OE# and RXF# low, or WR# and TXE# low.
  int bytes_read;
  int bytes_written;
  realtime read_at [$];
  realtime written_at [$];
  realtime rd_rose_at = -1us;
  int lane_resets;
  realtime core_falls [$];

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_oe_n && !usb_rxf_n) begin
      bytes_read++;
      read_at.push_back($realtime);
    end
    if (!usb_wr_n && !usb_txe_n) begin
      bytes_written++;
      written_at.push_back($realtime);
    end
  end

  always @(posedge usb_rd_n) rd_rose_at = $realtime;
  realtime lane_releases [$];

  always @(negedge rst_lane_n) lane_resets++;
  always @(posedge rst_lane_n) lane_releases.push_back($realtime);
  always @(negedge rst_core_n) if (rst_lane_n) core_falls.push_back($realtime);

  // DIRECTIVES
  typedef enum int { MAP_WRITE, MAP_SWEEP, CORE_RESET_AT, TEST_ON, TEST_OFF, TEST_ERROR, TEST_SWEEP } directive_e;

  typedef struct {
    directive_e kind;
    int train;
    int frame;
    int logical;
    int value;      // physical lane, write count or symbol
    int delay_ns;
    int physical;   // core_reset_at switch, -1 for none
    bit ahead;      // core_reset_at switch written while the lane frame before is in flight
  } directive_t;

  directive_t directives [$];
  string reset_domain_in_frame [longint];
  int trace_lost_expected [int];   // TRACE_LOST after the core reset of a train
  bit reset_in_frame [longint];
  string path;

  function automatic int decimal(input string word);
    int value = word.atoi();
    if ($sformatf("%0d", value) != word)
      abort_run($sformatf("%s: the testbench reads lane map numbers in decimal only, not %s", path, word));
    return value;
  endfunction

  function automatic void abort_run(input string what);
    check(0, what);
    summary();
    $fatal(1, "%s", what);
  endfunction

  function automatic void read_directives();
    int file;
    string text;
    string word [8];
    int count;
    directive_t entry;
    if (!$value$plusargs("scenario=%s", path)) return;
    file = $fopen(path, "r");
    if (file == 0) return;
    while ($fgets(text, file) != 0) begin
      for (int i = 0; i < text.len(); i++)
        if (text[i] == "#") begin
          text = i == 0 ? "" : text.substr(0, i - 1);
          break;
        end
      foreach (word[i]) word[i] = "";
      // The simulator's $sscanf gives -1 when a line has fewer words than the format, so they are
      // counted here.
      void'($sscanf(text, "%s %s %s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4],
                    word[5], word[6], word[7]));
      count = 0;
      foreach (word[i]) if (word[i] != "") count = i + 1;
      if (count < 1) continue;
      entry = '{MAP_WRITE, 0, 0, 0, 0, 0, -1, 0};
      if (word[0] == "map_write" && count >= 5) begin
        entry.kind = MAP_WRITE;
        entry.value = decimal(word[4]);
        if (count >= 6) entry.delay_ns = decimal(word[5]);
      end else if (word[0] == "map_sweep" && count == 5) begin
        entry.kind = MAP_SWEEP;
        entry.value = decimal(word[4]);
      end else if (word[0] == "core_reset_at" && count >= 5) begin
        entry.kind = CORE_RESET_AT;
        entry.value = decimal(word[4]);
        if (count >= 7) entry.physical = decimal(word[6]);
        entry.ahead = count == 8 && word[7] == "ahead";
      end else if (word[0] == "lane_test" && count == 5) begin
        entry.kind = word[4] == "on" ? TEST_ON : TEST_OFF;
        entry.value = decimal(word[3]);
      end else if (word[0] == "lane_error" && count == 4) begin
        entry.kind = TEST_ERROR;
        entry.value = decimal(word[3]);
      end else if (word[0] == "lane_test_sweep" && count == 5) begin
        entry.kind = TEST_SWEEP;
        entry.value = decimal(word[4]);
      end else if (word[0] == "expect_trace_lost" && count == 3) begin
        trace_lost_expected[decimal(word[1])] = decimal(word[2]);
        continue;
      end else if (word[0] == "expect_spare_parity") begin
        for (int i = 1; i < count; i++) spare_parity_expected.push_back(word[i] == "odd");
        continue;
      end else begin
        if (word[0] == "reset" && count >= 4 && word[1] != "host") begin
          reset_in_frame[(longint'(decimal(word[2])) << 20) | longint'(decimal(word[3]))] = 1;
          reset_domain_in_frame[(longint'(decimal(word[2])) << 20) | longint'(decimal(word[3]))] = word[1];
        end
        continue;
      end
      entry.train = decimal(word[1]);
      entry.frame = decimal(word[2]);
      entry.logical = decimal(word[3]);
      directives.push_back(entry);
    end
    $fclose(file);
  endfunction

  // A core reset restarts the header train number and loses images, as a reset directive does.
  initial begin
    #1ps;
    read_directives();
    foreach (directives[index])
      if (directives[index].kind == CORE_RESET_AT) begin
        tb_roc_top.may_lose = 1;
        for (int train = directives[index].train + 1; train < tb_roc_top.trains; train++)
          header_train[train] = train - directives[index].train - 1;
      end
      else if (directives[index].kind == TEST_SWEEP) begin
        test_sweep_total[directives[index].logical] += directives[index].value;
        if (!$test$plusargs("usb_ppm=")) tb_roc_top.u_host.offset_ppm = SWEEP_USB_PPM;
      end
      else if (directives[index].kind == MAP_SWEEP) begin
        sweep_total[directives[index].logical] += directives[index].value;
        if (!$test$plusargs("usb_ppm=")) tb_roc_top.u_host.offset_ppm = SWEEP_USB_PPM;
      end
  end

  // TIMES
  function automatic realtime framer_time(input realtime pin_time);
    return pin_time - SAMPLE_OFFSET - FRAMER_TO_PIN;
  endfunction

  // The gearbox pairing gives P two values, so the windows take the bound that can only widen them
  function automatic realtime framer_earliest(input realtime pin_time);
    return pin_time - SAMPLE_OFFSET - FRAMER_TO_PIN_MAX;
  endfunction

  function automatic realtime framer_latest(input realtime pin_time);
    return pin_time - SAMPLE_OFFSET - FRAMER_TO_PIN_MIN;
  endfunction

  function automatic int logical_of(input int index);
    return lane_headers[index].number % LOGICAL_LANES;
  endfunction

  // First lane frame of a logical lane that left the framer after a time, from the headers seen
  // from index `from` on, -1 if none yet.
  function automatic int first_after(input int logical, input realtime after, input int from = 0);
    for (int index = from; index < lane_headers.size(); index++)
      if (logical_of(index) == logical && framer_time(lane_headers[index].sop) > after) return index;
    return -1;
  endfunction

  // The lane frame of a logical lane sent before a given one, -1 if none
  function automatic int previous_of(input int index);
    int logical = logical_of(index);
    int found = -1;
    for (int other = 0; other < lane_headers.size(); other++)
      if (other != index && logical_of(other) == logical && lane_headers[other].sop < lane_headers[index].sop &&
          (found < 0 || lane_headers[other].sop > lane_headers[found].sop))
        found = other;
    return found;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic wait_for_readout(input int train);
    while (readout_latest < train) #1us;
  endtask

  function automatic realtime slot_time(input int train, input int slot);
    return readout_start[train] + real'(slot) * LINK_WORD_TIME;
  endfunction

  // Next header of a logical lane that arrives from now on
  task automatic next_header(input int logical, output int index);
    int from = lane_headers.size();
    realtime deadline = $realtime + 4 * FRAME_TIME;
    index = -1;
    while (index < 0 && $realtime < deadline) begin
      #5ns;
      for (int other = from; other < lane_headers.size(); other++)
        if (logical_of(other) == logical) begin
          index = other;
          break;
        end
    end
  endtask

  // HOST ACCESS
  // Every access waits until the FT232H is idle, so the byte counts give the pin times of its
  // own command and reply.
  task automatic host_idle();
    while (tb_roc_top.u_host.pending.size() != 0 || tb_roc_top.u_host.to_device.size() != 0) #10ns;
    @(posedge usb_clk);
    #1ps;
  endtask

  task automatic read(input byte unsigned address, input int expected, output logic [31:0] value);
    tb_roc_top.u_host.read_register(address, expected, value);
  endtask

  task automatic write(input byte unsigned address, input logic [31:0] value, input int expected);
    tb_roc_top.u_host.write_register(address, value, expected);
  endtask

  // MAP WRITES
  // t0 is the rise of RD# after the last command byte, t1 the edge that takes the reply byte.
  typedef struct {
    int          logical;
    int          physical;
    bit          refused;
    int          read_base;     // bytes moved ahead of the command
    int          written_base;
    realtime     t0;
    realtime     t1;
    logic [31:0] previous_record;        // SWITCH ahead of the write
    int          lane_resets;   // lane resets counted at the write
    string       origin;
  } map_write_t;

  typedef struct {
    int train;
    int logical;
    int physical;
    int number;
    int header;        // index in lane_headers
  } switch_t;

  map_write_t unsettled [$];
  switch_t switches [$];
  int lane_route [LOGICAL_LANES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
  logic [31:0] switch_value [LOGICAL_LANES];   // SWITCH as last read
  int writes_accepted;
  int writes_refused;
  int spare_switches [2];   // by parity of the spare's K28.5 count
  bit spare_parity_seen [$];       // at each switch onto the spare, 1 odd
  bit spare_parity_expected [$];   // from expect_spare_parity

  // A lane in test or leaving it is claimed as well.
  function automatic bit claimed(input int logical, input int physical);
    for (int other = 0; other < LOGICAL_LANES; other++)
      if (other != logical && (lane_target[other] == physical || lane_route[other] == physical)) return 1;
    if (physical >= 0 && physical < PHYSICAL_LANES && (test_mask[physical] || $realtime < leaving_until[physical]))
      return 1;
    return 0;
  endfunction

  task automatic map_write_queue(input int logical, input int physical, input string origin,
                                 output map_write_t entry);
    entry.logical = logical;
    entry.physical = physical;
    entry.refused = physical > 12 || claimed(logical, physical);
    entry.origin = origin;
    entry.previous_record = switch_value[logical];
    entry.lane_resets = lane_resets;
    host_idle();
    entry.read_base = bytes_read;
    entry.written_base = bytes_written;
    tb_roc_top.u_host.queue_write(LANE_MAP + 8'(logical), 32'(physical));
    while (bytes_read < entry.read_base + 6) #1ns;
  endtask

  task automatic map_write_finish(inout map_write_t entry);
    int status;
    logic [31:0] words [$];
    while (rd_rose_at < read_at[entry.read_base + 5] || !usb_rd_n) #1ns;
    entry.t0 = rd_rose_at;
    tb_roc_top.u_host.collect(status, words);
    tb_roc_top.u_host.expect_status(status, OK, $sformatf("WRITE LANE_MAP %0d", entry.logical));
    entry.t1 = written_at.size() > entry.written_base ? written_at[entry.written_base] : $realtime;
    note($sformatf("%s: LANE_MAP %0d = %0d, t0 %0.3f us, t1 %0.3f us (%0.0f ns), %s by the bench's map",
                   entry.origin, entry.logical, entry.physical, entry.t0 / 1us, entry.t1 / 1us,
                   (entry.t1 - entry.t0) / 1ns, entry.refused ? "refused" : "accepted"));
    if (!entry.refused) begin
      lane_target[entry.logical] = entry.physical;
      map_unsettled[entry.logical]++;
    end
    unsettled.push_back(entry);
  endtask

  task automatic map_write(input int logical, input int physical, input string origin);
    map_write_t entry;
    map_write_queue(logical, physical, origin, entry);
    map_write_finish(entry);
  endtask

  task automatic settle_all();
    while (unsettled.size() > 0) settle(unsettled.pop_front());
  endtask

  task automatic settle(input map_write_t entry);
    logic [31:0] value;
    logic [31:0] record;
    int upper = -1;
    int index = -1;
    int previous;
    int number;
    int train;
    bit after_reset = lane_resets != entry.lane_resets;
    realtime deadline;
    string where = $sformatf("%s: LANE_MAP %0d = %0d", entry.origin, entry.logical, entry.physical);

    // refused: sticky bit, map unchanged, cleared by writing 1
    if (entry.refused) begin
      read(LANE_STATUS, OK, value);
      check(value == 1, $sformatf("%s: LANE_STATUS reads %08h, REFUSED set", where, value));
      read(LANE_MAP + 8'(entry.logical), OK, value);
      check(int'(value[3:0]) == lane_target[entry.logical] && int'(value[11:8]) == lane_route[entry.logical],
            $sformatf("%s refused: LANE_MAP reads %08h, target %0d in use %0d kept", where, value,
                      lane_target[entry.logical], lane_route[entry.logical]));
      write(LANE_STATUS, 1, OK);
      read(LANE_STATUS, OK, value);
      check(value == 0, $sformatf("%s: LANE_STATUS reads %08h after writing 1", where, value));
      writes_refused++;
      return;
    end
    read(LANE_STATUS, OK, value);
    check(value == 0, $sformatf("%s: LANE_STATUS reads %08h, not refused", where, value));
    read(LANE_MAP + 8'(entry.logical), OK, value);
    check(int'(value[3:0]) == entry.physical, $sformatf("%s: LANE_MAP reads %08h", where, value));
    writes_accepted++;

    // The record is made when the first lane frame leaves on the new lane, which is at the
    // latest the first lane frame that left the framer after t1.
    deadline = $realtime + 3 * tb_roc_top.TRAIN_PERIOD * 11428.57ps;
    while ($realtime < deadline) begin
      upper = first_after(entry.logical, entry.t1);
      if (upper >= 0 || (tb_roc_top.readouts_finished() && $realtime > lane_headers_quiet() + 4 * FRAME_TIME))
        break;
      #1us;
    end
    #(2 * LANE_SYMBOL_TIME);
    read(LANE_SWITCH + 8'(entry.logical), OK, record);
    switch_value[entry.logical] = record;

    // A switch is recorded with the next lane frame, so without one there is nothing to record.
    if (first_after(entry.logical, entry.t0) < 0) begin
      check(record == entry.previous_record,
            $sformatf("%s: no lane frame of the lane after the write, SWITCH reads %08h, before %08h",
                      where, record, entry.previous_record));
      note($sformatf("%s: no lane frame of the lane after the write, no switch to check", where));
      map_unsettled[entry.logical]--;
      lane_route[entry.logical] = entry.physical;
      return;
    end

    if (after_reset && !(record[31] && int'(record[27:24]) == entry.physical && record != entry.previous_record)) begin
      // A lane reset clears the record and starts the lane on its target.
      index = -1;
      for (int other = 0; other < lane_headers.size(); other++)
        if (logical_of(other) == entry.logical && framer_time(lane_headers[other].sop) > entry.t0 &&
            lane_headers[other].physical == entry.physical) begin
          index = other;
          break;
        end
      check(index >= 0, $sformatf("%s: a lane frame on the new lane after the lane reset", where));
      if (index < 0) return;
      number = lane_headers[index].number;
      check(in_window(entry, index) || first_after_reset(index),
            $sformatf("%s: lane frame %0d is inside the write window or the first of the lane after the lane reset",
                      where, number));
      note($sformatf("%s: lane reset after the write, SWITCH %08h, lane frame %0d of train %0d first on lane %0d",
                     where, record, number, lane_headers[index].train, entry.physical));
    end else begin
      check(record[31] && int'(record[27:24]) == entry.physical && record != entry.previous_record,
            $sformatf("%s: SWITCH reads %08h, before the write %08h", where, record, entry.previous_record));
      if (!record[31] || int'(record[27:24]) != entry.physical) return;
      number = int'(record[23:0]);
      for (int other = lane_headers.size() - 1; other >= 0; other--)
        if (logical_of(other) == entry.logical && lane_headers[other].number == number &&
            framer_time(lane_headers[other].sop) > entry.t0 - 20 * LANE_FRAME_PERIOD) begin
          index = other;
          break;
        end
      check(index >= 0, $sformatf("%s: recorded lane frame %0d seen at the pins", where, number));
      if (index < 0) return;

      // window of the interface note
      previous = previous_of(index);
      check(framer_latest(lane_headers[index].sop) > entry.t0 &&
            (previous < 0 || framer_earliest(lane_headers[previous].sop) <= entry.t1),
            $sformatf("%s: recorded lane frame %0d left the framer at %0.3f us, window t0 %0.3f us to t1 %0.3f us, the lane frame before at %0.3f us",
                      where, number, framer_time(lane_headers[index].sop) / 1us, entry.t0 / 1us,
                      entry.t1 / 1us, previous < 0 ? 0.0 : framer_time(lane_headers[previous].sop) / 1us));
      check(lane_headers[index].physical == entry.physical,
            $sformatf("%s: recorded lane frame %0d arrived on physical lane %0d", where, number,
                      lane_headers[index].physical));
    end

    train = lane_headers[index].train;
    check(roc_model_map_switch(train, number, entry.logical, entry.physical) == 0,
          $sformatf("%s: model takes the switch at lane frame %0d of train %0d", where, number, train));
    lane_route[entry.logical] = entry.physical;
    map_unsettled[entry.logical]--;
    switches.push_back('{train, entry.logical, entry.physical, number, index});
    note($sformatf("%s: switch at lane frame %0d of train %0d, its SOP left the framer %0.3f us after t0 and %0.3f us after t1",
                   where, number, train, (framer_time(lane_headers[index].sop) - entry.t0) / 1us,
                   (framer_time(lane_headers[index].sop) - entry.t1) / 1us));
    if (entry.physical == SPARE_LANE) begin
      string parity = lane_headers[index].idles % 2 == 1 ? "odd" : "even";
      string disparity = lane_headers[index].disparity ? "positive" : "negative";
      spare_switches[lane_headers[index].idles % 2]++;
      spare_parity_seen.push_back(lane_headers[index].idles % 2 == 1);
      note($sformatf("%s: spare lane had sent %0d K28.5 since its reset, %s, %0d right ahead of SOP, running disparity %s",
                     where, lane_headers[index].idles, parity, lane_headers[index].idle_run, disparity));
    end
  endtask

  function automatic bit in_window(input map_write_t entry, input int index);
    int previous = previous_of(index);
    return framer_latest(lane_headers[index].sop) > entry.t0 &&
           (previous < 0 || framer_earliest(lane_headers[previous].sop) <= entry.t1);
  endfunction

  // No other lane frame of the logical lane since the last lane reset ended
  function automatic bit first_after_reset(input int index);
    realtime released = -1us;
    foreach (lane_releases[reset])
      if (lane_releases[reset] < lane_headers[index].sop) released = lane_releases[reset];
    if (released < 0) return 0;
    foreach (lane_headers[other])
      if (other != index && logical_of(other) == logical_of(index) && lane_headers[other].sop > released &&
          lane_headers[other].sop < lane_headers[index].sop)
        return 0;
    return 1;
  endfunction

  function automatic realtime lane_headers_quiet();
    return lane_headers.size() == 0 ? 0 : lane_headers[lane_headers.size() - 1].sop;
  endfunction

  // The map as the bench wrote it, after every reset
  task automatic check_map_registers(input string after);
    logic [31:0] value;
    for (int logical = 0; logical < LOGICAL_LANES; logical++) begin
      read(LANE_MAP + 8'(logical), OK, value);
      check(int'(value[3:0]) == lane_target[logical] && int'(value[11:8]) == lane_route[logical],
            $sformatf("LANE_MAP %0d reads %08h %s, target %0d in use %0d", logical, value, after,
                      lane_target[logical], lane_route[logical]));
    end
  endtask

  // SWEEP
  // Each write is aimed at the idle after a lane frame of the logical lane that another of the same
  // image follows, one CLKOUT period later than the write before, so the writes cross the lane
  // frame boundary.
  // The sweeps of one logical lane form one sweep, so that two directives of 6 writes step
  // through 12 periods.
  int sweep_total [LOGICAL_LANES];
  int sweep_done [LOGICAL_LANES];
  int sweep_sides [LOGICAL_LANES][2];

  task automatic map_sweep(input int logical, input int count);
    realtime period = 16666.67ps / (1.0 + tb_roc_top.u_host.offset_ppm * 1.0e-6);
    int index;
    int target;
    int recorded;
    realtime boundary;
    realtime issue;
    realtime offset;
    for (int step = 0; step < count; step++) begin
      int physical = step % 2 == 0 ? SPARE_LANE : logical;
      do next_header(logical, index);
      while (index >= 0 && lane_headers[index].number % ROWS + LOGICAL_LANES >= ROWS);
      if (index < 0) begin
        check(0, $sformatf("map sweep of lane %0d: no lane frame to aim write %0d at", logical, step));
        return;
      end
      boundary = framer_time(lane_headers[index].sop) + FRAME_SYMBOLS * LANE_SYMBOL_TIME;
      offset = real'(sweep_done[logical] - sweep_total[logical] / 2) * period;
      issue = boundary - WRITE_TO_LANE + offset;
      sweep_done[logical]++;
      wait_until(issue - 40ns);
      host_idle();
      wait_until(issue);
      map_write(logical, physical, $sformatf("map sweep %0d of %0d", step + 1, count));
      settle_all();
      recorded = switches.size() > 0 ? switches[switches.size() - 1].number : -1;
      target = lane_headers[index].number + LOGICAL_LANES;
      if (recorded == target) sweep_sides[logical][0]++;
      else if (recorded > target) sweep_sides[logical][1]++;
      note($sformatf("map sweep %0d: write %0.1f ns from the aim, lane frame %0d ends at %0.3f us, switch at %0d, %s",
                     step + 1, offset / 1ns, lane_headers[index].number, boundary / 1us, recorded,
                     recorded == target ? "at its end" : recorded > target ? "one lane frame later" : "early"));
    end
  endtask

  // CORE RESET AT A SYMBOL
  typedef struct {
    int train;
    int logical;
    int symbol;
    int reached;      // symbol of the lane frame in flight when the reset reached the lane side
    int pending;      // lane frame of a pending switch, -1 without one
    bit ahead;        // switch written while the lane frame before was in flight
  } core_reset_t;
  localparam int REACH_TOLERANCE = 2;   // symbols, host path estimates against the measured reach

  core_reset_t core_resets [$];
  int core_cut [int][LOGICAL_LANES];

  task automatic core_reset_at(input directive_t request);
    int index;
    int status;
    int first_ok = -1;
    int falls = core_falls.size();
    realtime aimed;
    realtime reach;
    realtime issue;
    realtime asserted;
    map_write_t pending;
    logic [31:0] value;
    logic [31:0] words [$];
    domain_reset_t record;
    string replies;
    string name = $sformatf("core reset at symbol %0d of lane %0d", request.value, request.logical);
    bit traced_reset;

    // Aim at the lane frame after next of the logical lane. A pending switch is written after
    // the idle ahead of that lane frame and before the reset reaches it.
    do next_header(request.logical, index);
    while (index >= 0 && lane_headers[index].number % ROWS + LOGICAL_LANES >= ROWS);
    if (index < 0) begin
      check(0, $sformatf("%s: no lane frame to aim at", name));
      return;
    end
    aimed = framer_time(lane_headers[index].sop) + LANE_FRAME_PERIOD;
    core_resets.push_back('{request.train, request.logical, request.value, -1, -1, request.ahead});
    reach = aimed + (request.value - 1) * LANE_SYMBOL_TIME + (request.ahead ? LANE_SYMBOL_TIME / 2 : 0);
    issue = reach - CORE_RESET_REACH - WRITE_TO_CORE_RESET;
    // Ahead, the write lands in the middle of the lane frame before the aimed one, and the switch
    // waits for its end, so the reset write can follow on its own and reach symbol 1.
    if (request.physical >= 0 && request.ahead) begin
      wait_until(aimed - LANE_FRAME_PERIOD / 2 - WRITE_TO_LANE - 40ns);
      host_idle();
      wait_until(aimed - LANE_FRAME_PERIOD / 2 - WRITE_TO_LANE);
      map_write(request.logical, request.physical, $sformatf("%s, switch written ahead", name));
      check($realtime < issue - 40ns, $sformatf("%s: switch written ahead before the reset write at %0.3f us",
                                                name, issue / 1us));
      wait_until(issue - 40ns);
      host_idle();
    end else if (request.physical >= 0) begin
      realtime arrival = request.value == 1 ? aimed - LANE_SYMBOL_TIME / 2
                                            : aimed + (request.value / 2) * LANE_SYMBOL_TIME;
      wait_until(arrival - WRITE_TO_LANE - 40ns);
      host_idle();
      wait_until(arrival - WRITE_TO_LANE);
      map_write_queue(request.logical, request.physical, $sformatf("%s, pending switch", name), pending);
    end else begin
      wait_until(issue - 40ns);
      host_idle();
    end
    wait_until(issue);

    asserted = $realtime;
    note($sformatf("%s in train %0d frame %0d, aimed at %0.3f us", name, request.train, request.frame,
                   reach / 1us));
    tb_roc_top.u_host.queue_write(SOFT_RESET, 32'(1) << int'(DOMAIN_CORE));
    if (request.physical >= 0 && !request.ahead) map_write_finish(pending);
    tb_roc_top.u_host.collect(status, words);
    tb_roc_top.u_host.expect_status(status, OK, "WRITE SOFT_RESET core");

    // held: the core refuses, the lanes answer with the map
    read(TRACE_PRE, DOMAIN_IN_RESET, value);
    read(LANE_MAP + 8'(request.logical), OK, value);
    check(int'(value[3:0]) == lane_target[request.logical],
          $sformatf("LANE_MAP %0d reads %08h during the %s", request.logical, value, name));
    while ($realtime < asserted + 4us) @(posedge usb_clk);

    // release, then the lane map and the core probe alternately from the first cycle on
    tb_roc_top.u_host.queue_write(SOFT_RESET, 0);
    for (int read_index = 0; read_index < 16; read_index++)
      tb_roc_top.u_host.queue_read(read_index % 2 == 0 ? LANE_MAP + 8'(request.logical) : TRACE_PRE);
    tb_roc_top.u_host.collect(status, words);
    tb_roc_top.u_host.expect_status(status, OK, "WRITE SOFT_RESET 0");
    record.released = $realtime;
    for (int read_index = 0; read_index < 16; read_index++) begin
      tb_roc_top.u_host.collect(status, words);
      if (read_index % 2 == 0) begin
        tb_roc_top.u_host.expect_status(status, OK, $sformatf("LANE_MAP read %0d after the %s", read_index, name));
        check(int'(words[0][3:0]) == lane_target[request.logical],
              $sformatf("LANE_MAP %0d reads %08h after the %s", request.logical, words[0], name));
        replies = {replies, read_index == 0 ? "" : " ", "map"};
        continue;
      end
      replies = {replies, " ", status == OK ? "OK" : status == DOMAIN_IN_RESET ? "DIR" : "BAD"};
      if (status == OK && first_ok < 0) first_ok = read_index;
      check(status == OK || status == DOMAIN_IN_RESET,
            $sformatf("TRACE_PRE read %0d after the %s answered %0d", read_index, name, status));
      check(status != DOMAIN_IN_RESET || first_ok < 0,
            $sformatf("TRACE_PRE read %0d after the %s answered DOMAIN_IN_RESET after an OK", read_index, name));
      if (status == OK) check(words[0] == 4096, $sformatf("TRACE_PRE reads %08h after the %s", words[0], name));
    end
    note($sformatf("%s: replies behind the release: %s", name, replies));
    read(TRACE_PRE, OK, value);

    // A core reset leaves the trace idle, so it is armed again as soon as the core answers.
    traced_reset = request.physical >= 0 && trace_lost_expected.exists(request.train);
    if (traced_reset) begin
      write(TRACE_CONTROL, 1, OK);
      armed_at = $realtime;
    end

    // Switch events waiting at the reset are counted in TRACE_LOST once the crossing is back.
    #(TRACE_LOST_SETTLE);
    if (traced_reset) write(TRACE_CONTROL, 4, OK);
    read(TRACE_LOST, OK, value);
    begin
      int expected = trace_lost_expected.exists(request.train) ? trace_lost_expected[request.train] : 0;
      string crossing = held_at_reset ? "holding a transfer" : "idle";
      if (plant == "trace_lost") expected++;
      check(int'(value) == expected, $sformatf("TRACE_LOST reads %0d after the %s, expected %0d", value, name,
                                               expected));
      note($sformatf("%s: TRACE_LOST %0d, switch of logical lane %0d %0.1f ns and last event sent to the trace %0.1f ns before rst_core_n fell, trace crossing %s",
                     name, value, request.logical, (core_falls[$] - switched_at[request.logical]) / 1ns,
                     (core_falls[$] - event_sent_at) / 1ns, crossing));
    end
    if (traced_reset) trace_after_reset(request, name, int'(value));
    record.domain = DOMAIN_CORE;
    record.train = request.train;
    record.frame = request.frame;
    record.asserted = asserted;
    domain_resets.push_back(record);
    if (request.physical >= 0) settle_all();

    check(core_falls.size() > falls, $sformatf("%s: rst_core_n fell", name));
  endtask

  // CORE CUTS
  // After every core reset the last lane frame of each logical lane that arrived is the cut. It
  // must have left the framer before the reset can have reached the lane side, and the model
  // then names the lost lane frames.
  int cuts_handed;
  bit cut_trains [int];

  // The copy registers restart with the core, so the bench's figures restart too.
  always @(negedge rst_core_n)
    if (rst_lane_n && readout_latest >= 0) begin
      tb_roc_top.copy_last_cycles = 0;
      tb_roc_top.copy_longest_cycles = 0;
    end

  always @(negedge rst_core_n)
    if (rst_lane_n && readout_latest >= 0)
      fork
        hand_in_cut($realtime);
      join_none

  task automatic hand_in_cut(input realtime fall);
    int train = readout_latest;
    int last [LOGICAL_LANES];
    int last_index [LOGICAL_LANES];
    realtime bound = fall + CORE_RESET_REACH;
    string cuts;
    #(3 * LANE_FRAME_PERIOD + FRAMER_TO_PIN + 1us);
    foreach (last[logical]) begin
      last[logical] = -1;
      last_index[logical] = -1;
    end
    foreach (lane_headers[index])
      if (lane_headers[index].train == train && lane_headers[index].number > last[logical_of(index)]) begin
        last[logical_of(index)] = lane_headers[index].number;
        last_index[logical_of(index)] = index;
      end
    foreach (last[logical]) begin
      if (last_index[logical] >= 0)
        check(framer_earliest(lane_headers[last_index[logical]].sop) < bound,
              $sformatf("core reset at %0.3f us: lane frame %0d of lane %0d left the framer at %0.3f us, after the reset reached the lanes at %0.3f us at the latest",
                        fall / 1us, last[logical], logical, framer_time(lane_headers[last_index[logical]].sop) / 1us,
                        bound / 1us));
      check(roc_model_core_cut(train, logical, last[logical]) == 0,
            $sformatf("model takes the core cut of lane %0d after lane frame %0d of train %0d", logical,
                      last[logical], train));
      cuts = {cuts, $sformatf(" %0d", last[logical])};
    end
    cut_trains[train] = 1;
    cuts_handed++;
    note($sformatf("core reset at %0.3f us in train %0d: last lane frame per logical lane%s", fall / 1us,
                   train, cuts));
    foreach (core_resets[index])
      if (core_resets[index].train == train && core_resets[index].reached < 0 &&
          last_index[core_resets[index].logical] >= 0) begin
        realtime sop = framer_time(lane_headers[last_index[core_resets[index].logical]].sop);
        core_resets[index].reached = int'($floor((bound - sop) / LANE_SYMBOL_TIME)) + 1;
        note($sformatf("core reset aimed at symbol %0d of lane %0d reached it at symbol %0d of lane frame %0d at the latest",
                       core_resets[index].symbol, core_resets[index].logical, core_resets[index].reached,
                       last[core_resets[index].logical]));
        // A switch written ahead leaves the reset write alone, so it reaches its symbol.
        if (core_resets[index].ahead)
          check(core_resets[index].reached >= core_resets[index].symbol - REACH_TOLERANCE &&
                core_resets[index].reached <= core_resets[index].symbol + REACH_TOLERANCE,
                $sformatf("core reset with a switch written ahead reached symbol %0d of lane %0d, aimed at %0d",
                          core_resets[index].reached, core_resets[index].logical, core_resets[index].symbol));
      end
  endtask

  // LATENCY PROBES
  // The framer's SOP pulse and the lane hold of logical lane 0 are probed only to print the
  // latencies that the windows use. No check depends on them.
  realtime test_decided_at;
  realtime switched_at [LOGICAL_LANES];
  realtime event_sent_at;
  realtime armed_at;
  realtime switch_traced_at = -1;
  realtime traced_before_reset = -1;
  bit held_at_reset;
`ifndef TB_GATE_LEVEL
`ifndef TB_NO_LINK_PROBE
  realtime framer_starts [LOGICAL_LANES][$];
  realtime hold_rises [$];
  logic [LOGICAL_LANES-1:0] framer_start_pulse;
  logic lane_hold_probe;

  assign framer_start_pulse = tb_roc_top.dut.u_core.u_lanes.lane_frame_start;
  assign lane_hold_probe = tb_roc_top.dut.u_core.u_lanes.lane[0].lane_hold;

  for (genvar logical = 0; logical < LOGICAL_LANES; logical++) begin : g_framer_probe
    always @(posedge framer_start_pulse[logical]) framer_starts[logical].push_back($realtime);
  end

  always @(posedge lane_hold_probe) hold_rises.push_back($realtime);

  // decision on a LANE_TEST write, for the test sweep notes
  logic test_decided_probe;

  assign test_decided_probe = tb_roc_top.dut.u_core.u_lanes.registers.test_allowed ||
                              tb_roc_top.dut.u_core.u_lanes.registers.write_refused;

  always @(posedge test_decided_probe) test_decided_at = $realtime;

  // switch events of the lanes and the trace crossing holding one, for the core reset notes
  logic [LOGICAL_LANES-1:0] switched_probe;
  logic crossing_unconfirmed;

  assign switched_probe = tb_roc_top.dut.u_core.u_lanes.switched;
  assign crossing_unconfirmed = tb_roc_top.dut.u_host.trace.unconfirmed;

  for (genvar logical = 0; logical < LOGICAL_LANES; logical++) begin : g_switch_probe
    always @(posedge switched_probe[logical]) switched_at[logical] = $realtime;
  end

  always @(negedge rst_core_n) begin
    held_at_reset = crossing_unconfirmed;
    traced_before_reset = switch_traced_at;
    switch_traced_at = -1;
  end

  logic event_sent_probe;
  assign event_sent_probe = tb_roc_top.dut.u_host.trace.event_send;
  always @(posedge event_sent_probe) event_sent_at = $realtime;

  logic switch_arrived_probe;
  assign switch_arrived_probe = tb_roc_top.dut.u_host.trace.switch_arrived &&
                                tb_roc_top.dut.u_host.trace.switch_arrived_data.is_event;
  always @(posedge switch_arrived_probe) switch_traced_at = $realtime;

  function automatic void report_latencies();
    realtime shortest = 1s;
    realtime longest = 0;
    int position [LOGICAL_LANES];
    foreach (lane_headers[index]) begin
      int logical = logical_of(index);
      realtime pin = lane_headers[index].sop - SAMPLE_OFFSET;
      while (position[logical] + 1 < framer_starts[logical].size() &&
             framer_starts[logical][position[logical] + 1] <= pin)
        position[logical]++;
      if (position[logical] < framer_starts[logical].size() && framer_starts[logical][position[logical]] <= pin) begin
        realtime latency = pin - framer_starts[logical][position[logical]];
        if (latency < shortest) shortest = latency;
        if (latency > longest) longest = latency;
      end
    end
    if (longest > 0)
      note($sformatf("probe: SOP reaches the pins %0.3f to %0.3f ns after the framer's SOP pulse, the bench takes %0.3f ns",
                     shortest / 1ns, longest / 1ns, FRAMER_TO_PIN / 1ns));
    foreach (core_falls[index])
      foreach (hold_rises[rise])
        if (hold_rises[rise] >= core_falls[index] && hold_rises[rise] < core_falls[index] + 1us)
          note($sformatf("probe: lane hold of logical lane 0 %0.3f ns after rst_core_n fell, the bench allows %0.3f ns",
                         (hold_rises[rise] - core_falls[index]) / 1ns, CORE_RESET_REACH / 1ns));
  endfunction
`else
  function automatic void report_latencies();
  endfunction
`endif
`else
  function automatic void report_latencies();
  endfunction
`endif

  // HOST SEQUENCE HOOKS
  // Map writes in a frame with a reset are checked after the reset, so that the reset can fall
  // while the switch is pending.
  task automatic frame_directives(input int train, input int frame);
    foreach (directives[index]) begin
      directive_t entry = directives[index];
      if (entry.train != train || entry.frame != frame) continue;
      wait_for_readout(train);
      wait_until(slot_time(train, roc_model_frame_slot(train, frame)) + entry.delay_ns * 1ns);
      case (entry.kind)
        MAP_WRITE: begin
          map_write(entry.logical, entry.value, $sformatf("train %0d frame %0d", train, frame));
          if (!reset_in_frame.exists((longint'(train) << 20) | longint'(frame))) settle_all();
        end
        MAP_SWEEP: map_sweep(entry.logical, entry.value);
        TEST_ON: lane_test_set(test_mask | PHYSICAL_LANES'(1) << entry.value, $sformatf("train %0d frame %0d", train, frame));
        TEST_OFF: lane_test_set(test_mask & ~(PHYSICAL_LANES'(1) << entry.value), $sformatf("train %0d frame %0d", train, frame));
        TEST_ERROR: lane_error(entry.value);
        TEST_SWEEP: lane_test_sweep(entry.logical, entry.value);
        default: core_reset_at(entry);
      endcase
    end
    foreach (test_locks_before[lane]) test_locks_before[lane] = pattern_locks[lane];
  endtask

  task automatic frame_done(input int train, input int frame);
    longint key = (longint'(train) << 20) | longint'(frame);
    if (unsettled.size() > 0) settle_all();
    if (reset_in_frame.exists(key) && (writes_accepted + writes_refused) > 0)
      check_map_registers($sformatf("after the reset in train %0d frame %0d", train, frame));
    if (reset_in_frame.exists(key) && tests_written > 0) lane_test_after_reset(reset_domain_in_frame[key]);
  endtask

  // LANE TEST PATTERN
  // The bench keeps LANE_TEST as written. A test write is refused when it sets the bit of a lane
  // that is a target or in use. The receiver of every lane named is told before the write, so that
  // it takes the first code group that is not 8b/10b as the pattern start, and told again after a
  // refusal.
  localparam byte unsigned LANE_TEST = 8'hF1;
  localparam byte unsigned LANE_ERROR = 8'hF2;
  localparam realtime LEAVE_TIME = (LEAVE_SYMBOLS + 30) * LANE_SYMBOL_TIME;   // leave and write path
  localparam realtime PATTERN_SETTLE = 3us;
  localparam realtime TEST_AIM = 50ns;   // write at the lane domain after the EOP leaves the framer

  logic [PHYSICAL_LANES-1:0] test_mask;
  realtime leaving_until [PHYSICAL_LANES];
  int errors_inserted [PHYSICAL_LANES];
  int test_locks_before [PHYSICAL_LANES];
  int tests_written;
  int tests_refused;

  function automatic bit lane_in_use(input int physical);
    for (int logical = 0; logical < LOGICAL_LANES; logical++)
      if (lane_target[logical] == physical || lane_route[logical] == physical) return 1;
    return 0;
  endfunction

  always @(negedge rst_lane_n) begin
    test_mask = '0;
    foreach (test_expected[lane]) test_expected[lane] = 0;
    foreach (leaving_until[lane]) leaving_until[lane] = 0;
  end

  // t0 and t1 as for a map write
  task automatic test_write_timed(input logic [PHYSICAL_LANES-1:0] mask, output realtime t0, output realtime t1);
    int status;
    logic [31:0] words [$];
    int read_base;
    int written_base;
    host_idle();
    read_base = bytes_read;
    written_base = bytes_written;
    tb_roc_top.u_host.queue_write(LANE_TEST, 32'(mask));
    while (bytes_read < read_base + 6) #1ns;
    while (rd_rose_at < read_at[read_base + 5] || !usb_rd_n) #1ns;
    t0 = rd_rose_at;
    tb_roc_top.u_host.collect(status, words);
    tb_roc_top.u_host.expect_status(status, OK, $sformatf("WRITE LANE_TEST %04h", mask));
    t1 = written_at.size() > written_base ? written_at[written_base] : $realtime;
  endtask

  // Writes LANE_TEST and returns whether it was refused. With `judged` the bench's map decides the
  // refusal, otherwise the caller does.
  task automatic lane_test_write(input logic [PHYSICAL_LANES-1:0] mask, input string origin, input bit judged,
                                 output bit refused, output realtime t0, output realtime t1);
    logic [31:0] value;
    logic [PHYSICAL_LANES-1:0] starting = mask & ~test_mask;
    logic [PHYSICAL_LANES-1:0] ending = test_mask & ~mask;
    bit expected = 0;
    for (int lane = 0; lane < PHYSICAL_LANES; lane++) if (starting[lane] && lane_in_use(lane)) expected = 1;
    for (int lane = 0; lane < PHYSICAL_LANES; lane++) begin
      if (starting[lane]) test_expected[lane] = 1;
      if (ending[lane]) test_expected[lane] = 0;
    end
    tests_written++;
    test_write_timed(mask, t0, t1);
    read(LANE_STATUS, OK, value);
    refused = value[0];
    if (judged)
      check(refused == expected, $sformatf("%s: LANE_TEST %04h %s, the bench's map %s it", origin, mask,
                                           refused ? "refused" : "accepted", expected ? "refuses" : "accepts"));
    if (refused) begin
      tests_refused++;
      foreach (test_expected[lane]) test_expected[lane] = test_mask[lane];
      read(LANE_TEST, OK, value);
      check(value[PHYSICAL_LANES-1:0] == test_mask,
            $sformatf("%s: LANE_TEST reads %04h after the refused write, %04h kept", origin, value, test_mask));
      write(LANE_STATUS, 1, OK);
      read(LANE_STATUS, OK, value);
      check(value == 0, $sformatf("%s: LANE_STATUS reads %08h after writing 1", origin, value));
      note($sformatf("%s: LANE_TEST %04h refused", origin, mask));
      return;
    end
    for (int lane = 0; lane < PHYSICAL_LANES; lane++)
      if (ending[lane]) leaving_until[lane] = $realtime + LEAVE_TIME;
    test_mask = mask;

    // read back: lanes in test, and those still leaving
    read(LANE_TEST, OK, value);
    check((value[PHYSICAL_LANES-1:0] & ~ending) == mask && value[31:PHYSICAL_LANES] == 0,
          $sformatf("%s: LANE_TEST reads %04h after writing %04h", origin, value, mask));
    note($sformatf("%s: LANE_TEST %04h accepted, %04h leaving at the read", origin, mask,
                   value[PHYSICAL_LANES-1:0] & ending));
  endtask

  task automatic lane_test_set(input logic [PHYSICAL_LANES-1:0] mask, input string origin);
    bit refused;
    realtime t0;
    realtime t1;
    logic [PHYSICAL_LANES-1:0] starting = mask & ~test_mask;
    logic [PHYSICAL_LANES-1:0] ending = test_mask & ~mask;
    int starts [PHYSICAL_LANES];
    int ends [PHYSICAL_LANES];
    logic [31:0] value;
    foreach (starts[lane]) starts[lane] = pattern_starts[lane];
    foreach (ends[lane]) ends[lane] = leaves[lane];
    lane_test_write(mask, origin, 1, refused, t0, t1);
    if (refused) return;
    #(PATTERN_SETTLE);
    for (int lane = 0; lane < PHYSICAL_LANES; lane++) begin
      if (starting[lane])
        check(pattern_starts[lane] == starts[lane] + 1 && pattern_locked[lane],
              $sformatf("%s: lane %0d sends PRBS-7 and the receiver locked", origin, lane));
      if (ending[lane])
        check(!pattern_locked[lane] && leaves[lane] == ends[lane] + 1,
              $sformatf("%s: lane %0d left its test with K28.5 from negative disparity", origin, lane));
    end
    read(LANE_TEST, OK, value);
    check(value[PHYSICAL_LANES-1:0] == mask, $sformatf("%s: LANE_TEST reads %04h once the leaving lanes are done",
                                                       origin, value));
  endtask

  // One bit error in the next PRBS symbol of a lane in test, none elsewhere
  task automatic lane_error(input int lane);
    logic [31:0] value;
    int counted = pattern_errors[lane];
    int expected = test_mask[lane] ? 1 : 0;
    write(LANE_ERROR, 32'(1) << lane, OK);
    errors_inserted[lane] += expected;
    #(PATTERN_SETTLE);
    if (plant == "lane_error") expected++;
    check(pattern_errors[lane] - counted == expected,
          $sformatf("LANE_ERROR of lane %0d: %0d bit errors counted, expected %0d", lane, pattern_errors[lane] - counted,
                    expected));
    read(LANE_ERROR, OK, value);
    check(value == 0, $sformatf("LANE_ERROR reads %08h", value));
    note($sformatf("LANE_ERROR of lane %0d%s: %0d bit errors counted", lane, test_mask[lane] ? " in test" : "",
                   pattern_errors[lane] - counted));
  endtask

  // A lane reset ends every test at once. A core reset leaves them running without a new lock.
  task automatic lane_test_after_reset(input string domain);
    logic [31:0] value;
    read(LANE_TEST, OK, value);
    check(value[PHYSICAL_LANES-1:0] == test_mask,
          $sformatf("LANE_TEST reads %04h after the %s reset, expected %04h", value, domain, test_mask));
    if (domain == "core")
      for (int lane = 0; lane < PHYSICAL_LANES; lane++)
        if (test_mask[lane])
          check(pattern_locked[lane] && pattern_locks[lane] == test_locks_before[lane],
                $sformatf("lane %0d keeps its PRBS-7 lock through the core reset (%0d locks before, %0d after)",
                          lane, test_locks_before[lane], pattern_locks[lane]));
  endtask

  // TEST SWEEP
  // Each step moves the logical lane to the spare during the first of its lane frames in an image,
  // which is then the last on its own lane, and aims a test write for that lane at the end of it,
  // one CLKOUT period later than the step before. An accepted test is left again, and the lane
  // goes back to its own lane before the next step.
  int test_sweep_total [LOGICAL_LANES];
  int test_sweep_done [LOGICAL_LANES];
  int test_sweep_sides [LOGICAL_LANES][2];   // refused, accepted

  task automatic lane_test_sweep(input int logical, input int count);
    realtime period = 16666.67ps / (1.0 + tb_roc_top.u_host.offset_ppm * 1.0e-6);
    for (int step = 0; step < count; step++) begin
      int own = lane_route[logical];
      int index;
      bit refused;
      realtime t0;
      realtime t1;
      realtime framer_end;
      realtime pin_end;
      realtime offset;
      realtime deadline;
      string origin = $sformatf("lane test sweep %0d of lane %0d", test_sweep_done[logical] + 1, logical);

      do next_header(logical, index);
      while (index >= 0 && lane_headers[index].number % ROWS != logical);
      if (index < 0 || own == SPARE_LANE) begin
        check(0, $sformatf("%s: no lane frame to aim at on its own lane", origin));
        return;
      end
      map_write(logical, SPARE_LANE, {origin, ", failover"});
      framer_end = framer_time(lane_headers[index].sop) + FRAME_SYMBOLS * LANE_SYMBOL_TIME;
      pin_end = lane_headers[index].sop - SAMPLE_OFFSET + (FRAME_SYMBOLS + 1) * LANE_SYMBOL_TIME;
      offset = real'(test_sweep_done[logical] - test_sweep_total[logical] / 2) * period;
      test_sweep_done[logical]++;
      wait_until(framer_end + TEST_AIM - WRITE_TO_LANE + offset - 40ns);
      host_idle();
      wait_until(framer_end + TEST_AIM - WRITE_TO_LANE + offset);
      lane_test_write(test_mask | PHYSICAL_LANES'(1) << own, origin, 0, refused, t0, t1);

      // the last lane frame on the old lane is whole
      deadline = $realtime + 10us;
      while (!lane_headers[index].ended && $realtime < deadline) #10ns;
      check(lane_headers[index].whole && lane_headers[index].physical == own,
            $sformatf("%s: lane frame %0d on lane %0d whole, not cut by the test (%s)", origin,
                      lane_headers[index].number, own, lane_headers[index].fault));
      if (refused) begin
        test_sweep_sides[logical][0]++;
        check(t0 < pin_end, $sformatf("%s: refused, written at %0.3f us, after the last lane frame had left the pins at %0.3f us",
                                      origin, t0 / 1us, pin_end / 1us));
      end else begin
        test_sweep_sides[logical][1]++;
        check(t1 > framer_end - (FRAMER_TO_PIN_MAX - FRAMER_TO_PIN), $sformatf("%s: accepted by %0.3f us, before the last lane frame left the framer at %0.3f us",
                                            origin, t1 / 1us, framer_end / 1us));
      end
      note($sformatf("%s: test write %0.1f ns from the aim, t0 %0.1f ns and t1 %0.1f ns after the EOP of lane frame %0d left the framer at %0.3f us, %s",
                     origin, offset / 1ns, (t0 - framer_end) / 1ns, (t1 - framer_end) / 1ns,
                     lane_headers[index].number, framer_end / 1us, refused ? "refused" : "accepted"));
      note($sformatf("%s: the test write was decided in the lane domain %0.1f ns after that EOP", origin,
                     (test_decided_at - framer_end) / 1ns));
      settle_all();
      if (!refused) begin
        #(PATTERN_SETTLE);
        check(pattern_locked[own], $sformatf("%s: lane %0d sends PRBS-7", origin, own));
        lane_test_set(test_mask & ~(PHYSICAL_LANES'(1) << own), {origin, ", test left"});
      end
      map_write(logical, own, {origin, ", failback"});
      settle_all();
    end
  endtask

  // TRACE
  typedef struct {
    int logical;
    int physical;
    int number;
  } trace_switch_t;

  trace_switch_t traced [$];

  function automatic void trace_entry(input logic [7:0] code, input logic [31:0] payload);
    if (code == 8'h42) traced.push_back('{int'(payload[31:28]), int'(payload[27:24]), int'(payload[23:0])});
  endfunction

  // Every switch event around a core reset is either a trace record or counted in TRACE_LOST.
  task automatic trace_after_reset(input directive_t request, input string name, input int lost);
    logic [31:0] value;
    logic [31:0] words [$];
    int length;
    int found;
    int expected = 1;
    string arrival = "not probed";

    read(TRACE_LENGTH, OK, value);
    length = int'(value[13:0]);
    if (length > 0) begin
      write(TRACE_INDEX, 0, OK);
      tb_roc_top.u_host.burst_read(TRACE_DATA, 3 * length, OK, words);
    end
    for (int entry = 0; entry < length && 3 * entry + 2 < words.size(); entry++) begin
      logic [31:0] payload = words[3 * entry];
      if (words[3 * entry + 1][7:0] == 8'h42 && int'(payload[31:28]) == request.logical &&
          int'(payload[27:24]) == request.physical)
        found++;
    end
    // A switch that reached the trace before the reset fell is outside the check.
    if (traced_before_reset >= 0 && traced_before_reset >= switched_at[request.logical]) begin
      expected = 0;
      arrival = $sformatf("%0.1f ns before rst_core_n fell", (core_falls[$] - traced_before_reset) / 1ns);
    end else if (switch_traced_at >= armed_at)
      arrival = $sformatf("%0.1f ns after the trace was armed", (switch_traced_at - armed_at) / 1ns);
    else if (switch_traced_at >= 0)
      arrival = $sformatf("%0.1f ns before the trace was armed", (armed_at - switch_traced_at) / 1ns);
    check(found + lost == expected,
          $sformatf("%s: switch of logical lane %0d to %0d is in %0d trace records and TRACE_LOST counts %0d, expected %0d in all (switch event reached the trace %s)",
                    name, request.logical, request.physical, found, lost, expected, arrival));
    note($sformatf("%s: trace after the release holds %0d entries, %0d of them the switch of logical lane %0d, switch event reached the trace %s",
                   name, length, found, request.logical, arrival));
  endtask

  function automatic void trace_done(input int train);
    int found;
    foreach (switches[index]) begin
      if (switches[index].train != train) continue;
      found = 0;
      foreach (traced[entry])
        if (traced[entry].logical == switches[index].logical && traced[entry].physical == switches[index].physical &&
            traced[entry].number == switches[index].number)
          found++;
      check(found == 1, $sformatf("trace holds %0d lane switch entries of lane %0d to %0d at lane frame %0d",
                                  found, switches[index].logical, switches[index].physical,
                                  switches[index].number));
    end
    foreach (traced[entry]) begin
      found = 0;
      foreach (switches[index])
        if (switches[index].train == train && traced[entry].logical == switches[index].logical &&
            traced[entry].physical == switches[index].physical && traced[entry].number == switches[index].number)
          found++;
      check(found == 1, $sformatf("trace lane switch entry of lane %0d to %0d at lane frame %0d matches a recorded switch",
                                  traced[entry].logical, traced[entry].physical, traced[entry].number));
    end
    note($sformatf("trace: %0d lane switch entries", traced.size()));
    traced.delete();
  endfunction

  // END OF RUN
  // Every lane frame of a train with a core cut arrives exactly when the model does not name it
  // lost.
  always @(tb_roc_top.end_of_run) final_checks();

  task automatic final_checks();
    int lost_count;
    int arrived;
    report_latencies();
    check_deferred_lanes();
    foreach (map_unsettled[logical])
      check(map_unsettled[logical] == 0, $sformatf("map writes of lane %0d handed to the model", logical));
    foreach (cut_trains[train]) begin
      lost_count = 0;
      arrived = 0;
      for (int frame = 0; frame < FRAMES; frame++)
        for (int row = 0; row < ROWS; row++) begin
          int lost = roc_model_lane_frame_lost(train, frame, row);
          bit seen = rows_seen.exists(row_key(train, frame, row));
          if (lost == 1) lost_count++;
          if (seen) arrived++;
          check(lost == (seen ? 0 : 1),
                $sformatf("train %0d frame %0d row %0d %s, the model names it %s", train, frame, row,
                          seen ? "arrived" : "is missing", lost == 1 ? "lost" : lost == 0 ? "sent" : "unknown"));
        end
      note($sformatf("train %0d after the core cut: %0d lane frames arrived, %0d named lost by the model",
                     train, arrived, lost_count));
    end
    foreach (sweep_total[logical])
      if (sweep_total[logical] > 0)
        check(sweep_sides[logical][0] > 0 && sweep_sides[logical][1] > 0,
              $sformatf("map sweep of lane %0d with CLKOUT at %0.0f ppm: %0d switches at the aimed lane frame end, %0d one lane frame later",
                        logical, tb_roc_top.u_host.offset_ppm, sweep_sides[logical][0], sweep_sides[logical][1]));
    // A switch onto the spare that never came leaves its parity unchecked, so it fails.
    if (spare_parity_expected.size() > 0) begin
      string seen_text;
      string expected_text;
      foreach (spare_parity_seen[index]) seen_text = {seen_text, spare_parity_seen[index] ? " odd" : " even"};
      foreach (spare_parity_expected[index])
        expected_text = {expected_text, spare_parity_expected[index] ? " odd" : " even"};
      check(spare_parity_seen.size() == spare_parity_expected.size(),
            $sformatf("%0d switches onto the spare, the scenario expects %0d", spare_parity_seen.size(),
                      spare_parity_expected.size()));
      check(spare_parity_seen.sum() with (int'(item)) == spare_parity_expected.sum() with (int'(item)),
            $sformatf("switches onto the spare after an odd K28.5 count: %0d, the scenario expects %0d",
                      spare_parity_seen.sum() with (int'(item)), spare_parity_expected.sum() with (int'(item))));
      note($sformatf("spare K28.5 count parity at its switches:%s, expected%s", seen_text, expected_text));
    end
    foreach (test_sweep_total[logical])
      if (test_sweep_total[logical] > 0)
        check(test_sweep_sides[logical][0] > 0 && test_sweep_sides[logical][1] > 0,
              $sformatf("lane test sweep of lane %0d: %0d test writes refused while in use, %0d accepted after",
                        logical, test_sweep_sides[logical][0], test_sweep_sides[logical][1]));
    for (int lane = 0; lane < PHYSICAL_LANES; lane++)
      if (errors_inserted[lane] > 0 || pattern_errors[lane] > 0)
        check(pattern_errors[lane] == errors_inserted[lane],
              $sformatf("lane %0d: %0d PRBS-7 bit errors counted, %0d inserted", lane, pattern_errors[lane],
                        errors_inserted[lane]));
    if (tests_written > 0)
      note($sformatf("lane test: %0d writes, %0d refused", tests_written, tests_refused));
    foreach (core_resets[index])
      check(core_resets[index].reached >= 0,
            $sformatf("core reset aimed at symbol %0d of lane %0d placed", core_resets[index].symbol,
                      core_resets[index].logical));
    if (writes_accepted + writes_refused > 0 || cuts_handed > 0)
      note($sformatf("lane map: %0d writes accepted, %0d refused, %0d switches, %0d onto the spare after an even and %0d after an odd K28.5 count, %0d core cuts",
                     writes_accepted, writes_refused, switches.size(), spare_switches[0], spare_switches[1],
                     cuts_handed));
  endtask

endmodule
