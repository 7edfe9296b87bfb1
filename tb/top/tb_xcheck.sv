// Four-state check that no output of roc_top is unknown after reset, over traffic and resets.
`timescale 1ps/1ps
module tb_xcheck;

  parameter integer M = 16;
  parameter integer FRAMES = 5;
  parameter integer LEAD = 20;             // idle words before frame 0
  parameter integer GAP = 40;              // idle words between frames
  parameter integer LATENCY_BITS = 37;     // command end to first bit, as in the Verilator bench
  parameter integer SETTLE_US = 5;         // reset release to the first check
  parameter integer TIMEOUT_US = 400;

  reg clk_ref = 1'b0;
  reg reset_n = 1'b0;
  reg usb_clk = 1'b0;
  wire [15:0] link;
  wire asic_clk;
  wire asic_cmd;
  wire [12:0] lane;
  wire lane_clk;
  wire [7:0] usb_data;
  wire usb_rd_n;
  wire usb_wr_n;
  wire usb_oe_n;
  wire usb_siwu_n;
  wire [3:0] led;
  reg usb_rxf_n = 1'b1;

  // Undriven, the data bus floats high. Two drivers with different values give X.
  pullup data_pullup [7:0] (usb_data);

  always #20000 clk_ref = ~clk_ref;

  roc_top dut (
    .clk_ref(clk_ref),
    .reset_n(reset_n),
    .link(link),
    .asic_clk(asic_clk),
    .asic_cmd(asic_cmd),
    .lane(lane),
    .lane_clk(lane_clk),
    .usb_clk(usb_clk),
    .usb_data(usb_data),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(1'b0),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n),
    .led(led)
  );

  // CHECK COUNTERS
  integer passed = 0;
  integer failed = 0;
  reg watching = 1'b0;

  task check;
    input ok;
    input [8*80-1:0] what;
    begin
      if (ok === 1'b1) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed <= 20) $display("%0t FAIL %0s", $realtime, what);
      end
    end
  endtask

  // ASIC STAND-IN
  // Every link sends the same stream: the test pattern between START_TESTPATTERN and
  // STOP_TESTPATTERN, and a readout of FRAMES frames of M * M words after START_READOUT. The
  // command changes on the rising edge of asic_clk, so it is sampled on the falling edge.
  localparam integer PATTERN_WORDS = 32;
  localparam integer FRAME_WORDS = M * M;
  localparam integer READOUT_WORDS = LEAD + FRAMES * FRAME_WORDS + (FRAMES - 1) * GAP;
  localparam integer MODE_IDLE = 0;
  localparam integer MODE_PATTERN = 1;
  localparam integer MODE_READOUT = 2;

  reg link_bit = 1'b0;
  assign link = {16{link_bit}};

  integer command_samples = -1;
  reg [3:0] command;
  integer bit_count = 0;
  integer action_at = -1;
  reg [3:0] action;
  integer mode = MODE_IDLE;
  reg stopping = 1'b0;
  integer pattern_index = 0;
  integer slot = 0;
  integer readout_train = -1;
  integer word_position = 10;
  reg [9:0] word = 10'd0;
  reg first_bit;
  reg second_bit;

  always @(negedge asic_clk) begin
    if (command_samples < 0) begin
      if (asic_cmd === 1'b1) command_samples = 1;
    end else begin
      if (command_samples % 2 == 0) command = {command[2:0], asic_cmd};
      command_samples = command_samples + 1;
      if (command_samples == 10) begin
        command_samples = -1;
        if (command != 4'b0000) begin
          action = command;
          action_at = bit_count + LATENCY_BITS;
        end
      end
    end
  end

  function [9:0] readout_word;
    input integer position;
    integer frame;
    integer offset;
    begin
      readout_word = 10'd0;
      if (position >= LEAD) begin
        frame = (position - LEAD) / (FRAME_WORDS + GAP);
        offset = (position - LEAD) % (FRAME_WORDS + GAP);
        if (frame < FRAMES && offset < FRAME_WORDS)
          readout_word = {1'b1, 9'(offset * 37 + frame * 11 + readout_train)};
      end
    end
  endfunction

  task next_bit;
    output value;
    begin
      if (action_at >= 0 && bit_count >= action_at) begin
        action_at = -1;
        case (action)
          4'b0011: begin
            mode = MODE_PATTERN;
            pattern_index = 0;
            stopping = 1'b0;
            word_position = 10;
          end
          4'b0100: stopping = 1'b1;
          4'b0001: begin
            mode = MODE_READOUT;
            readout_train = readout_train + 1;
            slot = 0;
            word_position = 10;
          end
          default: ;
        endcase
      end
      if (word_position == 10) begin
        word_position = 0;
        word = 10'd0;
        if (mode == MODE_PATTERN && stopping) mode = MODE_IDLE;
        if (mode == MODE_READOUT && slot == READOUT_WORDS) mode = MODE_IDLE;
        if (mode == MODE_PATTERN) begin
          word = pattern_index % PATTERN_WORDS == 0 ? 10'h200
                                                    : 10'h200 | (10'h1FF - pattern_index % PATTERN_WORDS);
          pattern_index = pattern_index + 1;
        end else if (mode == MODE_READOUT) begin
          word = readout_word(slot);
          slot = slot + 1;
        end
      end
      value = word[9 - word_position];
      word_position = word_position + 1;
      bit_count = bit_count + 1;
    end
  endtask

  // Two bits per ASIC clock, the first a quarter of a bit after the rising edge.
  always @(posedge asic_clk) begin
    next_bit(first_bit);
    next_bit(second_bit);
    link_bit <= #714 first_bit;
    link_bit <= #3571 second_bit;
  end

  // FT232H STAND-IN
  // Bytes queued by the host are offered on RXF#, and the FT232H drives the bus while OE# is low.
  // Every written byte is taken. Outputs change 1 ns after CLKOUT. With nothing to read the bus
  // carries X, which the bridge must never take in.
  reg [7:0] to_device [0:1023];
  integer sent = 0;
  integer read = 0;
  reg [7:0] replies [0:1023];
  integer received = 0;
  reg drive = 1'b0;
  reg [7:0] drive_data = 8'h00;
  reg stopped = 1'b0;

  assign usb_data = drive ? drive_data : 8'bz;

  always begin
    #8333;
    if (!stopped) usb_clk = ~usb_clk;
  end

  always @(posedge usb_clk) begin
    if (usb_rd_n === 1'b0 && usb_oe_n === 1'b0 && !usb_rxf_n && read < sent) read = read + 1;
    if (usb_wr_n === 1'b0) begin
      replies[received % 1024] = usb_data;
      received = received + 1;
    end
    usb_rxf_n <= #1000 read >= sent;
    drive_data <= #1000 to_device[read % 1024];
  end

  always @(usb_oe_n) drive <= #1000 !usb_oe_n;

  // HOST COMMANDS
  integer expected = 0;
  integer status_at = -1;

  task send;
    input [7:0] value;
    begin
      to_device[sent % 1024] = value;
      sent = sent + 1;
    end
  endtask

  task write_register;
    input [7:0] address;
    input [31:0] value;
    begin
      send(8'h02);
      send(address);
      send(value[7:0]);
      send(value[15:8]);
      send(value[23:16]);
      send(value[31:24]);
      expected = expected + 1;
      status_at = expected - 1;
    end
  endtask

  task read_register;
    input [7:0] address;
    begin
      send(8'h01);
      send(address);
      expected = expected + 5;
      status_at = expected - 5;
    end
  endtask

  // A burst read of count words answers with 4 data bytes a word and then the status.
  task burst_read;
    input [7:0] address;
    input integer count;
    begin
      send(8'h03);
      send(address);
      send(count[7:0]);
      send(count[15:8]);
      expected = expected + 4 * count + 1;
      status_at = expected - 1;
    end
  endtask

  function [31:0] reply_word;
    input integer at;
    reply_word = {replies[(at + 3) % 1024], replies[(at + 2) % 1024], replies[(at + 1) % 1024], replies[at % 1024]};
  endfunction

  integer reply_wait = 200;   // 100 ns steps

  // The reply must come within 20 us, and its status byte must be OK.
  task await_reply;
    input [8*40-1:0] what;
    integer waited;
    begin
      waited = 0;
      while (received < expected && waited < reply_wait) begin
        #100000;
        waited = waited + 1;
      end
      check(received >= expected, {what, " answered"});
      if (received >= expected) check(replies[status_at % 1024] === 8'h00, {what, " answered OK"});
    end
  endtask

  // X AND Z AT EVERY CLOCK EDGE
  integer lane_edges = 0;
  integer asic_edges = 0;
  integer usb_edges = 0;
  integer ref_edges = 0;

  always @(lane_clk) if (watching) begin
    lane_edges = lane_edges + 1;
    check(^{lane, lane_clk} !== 1'bx, "lanes and lane_clk known at a lane_clk edge");
  end

  always @(asic_clk) if (watching) begin
    asic_edges = asic_edges + 1;
    check(^{asic_cmd, asic_clk} !== 1'bx, "asic_cmd and asic_clk known at an asic_clk edge");
  end

  // The data bus is checked while the FT232H leaves it to the FPGA or to the pull-up.
  always @(usb_clk) if (watching) begin
    usb_edges = usb_edges + 1;
    check(^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} !== 1'bx, "FT232H strobes known at a usb_clk edge");
    if (!drive) check(^usb_data !== 1'bx, "data bus known at a usb_clk edge");
  end

  always @(posedge clk_ref) if (watching) begin
    ref_edges = ref_edges + 1;
    check(^led !== 1'bx, "LEDs known");
  end

  // The first failures show every watched output.
  always @(failed)
    if (failed <= 10)
      $display("%0t lane %b lane_clk %b asic_cmd %b asic_clk %b RD# %b WR# %b OE# %b SIWU# %b data %b",
               $realtime, lane, lane_clk, asic_cmd, asic_clk, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_data);

  // LANE FRAMES
  // SOP (K27.7) code groups in a sliding window of each lane, which shows that lane frames flow.
  reg [9:0] lane_window [0:12];
  integer sop_count = 0;
  integer spare_sop_count = 0;
  integer index;

  always @(lane_clk) begin
    #417;
    for (index = 0; index < 13; index = index + 1) begin
      lane_window[index] = {lane_window[index][8:0], lane[index]};
      if (lane_window[index] === 10'b1101101000 || lane_window[index] === 10'b0010010111) begin
        sop_count = sop_count + 1;
        if (index == 12) spare_sop_count = spare_sop_count + 1;
      end
    end
  end

  // RESETS IN MID-TRAFFIC
  localparam [7:0] IDENTITY = 8'h00;
  localparam [7:0] SOFT_RESET = 8'h02;
  localparam [7:0] RESET_STATUS = 8'h03;
  localparam [7:0] SELECT = 8'h43;
  localparam [7:0] LANE_MAP_3 = 8'hC3;

  task wait_for_frame;
    input integer train;
    input integer frame;
    begin
      while (readout_train < train || (readout_train == train &&
             slot < LEAD + frame * (FRAME_WORDS + GAP) + FRAME_WORDS / 2))
        #100000;
    end
  endtask

  // Soft reset of one domain, held 4 us.
  task domain_reset;
    input [31:0] bits;
    input [8*8-1:0] name;
    begin
      $display("%0t %0s soft reset, %0d SOP seen so far", $realtime, name, sop_count);
      write_register(SOFT_RESET, bits);
      await_reply("WRITE SOFT_RESET");
      #4000000;
      write_register(SOFT_RESET, 0);
      await_reply("WRITE SOFT_RESET 0");
    end
  endtask

  task host_reset;
    begin
      $display("%0t host reset, %0d SOP seen so far", $realtime, sop_count);
      write_register(SOFT_RESET, 32'h8);
      await_reply("WRITE SOFT_RESET 8");
      read_register(IDENTITY);
      await_reply("READ IDENTITY after the host reset");
    end
  endtask

  task clock_stop;
    begin
      $display("%0t CLKOUT stopped for 5 us, %0d SOP seen so far", $realtime, sop_count);
      @(negedge usb_clk);
      stopped = 1'b1;
      #5000000;
      stopped = 1'b0;
      read_register(IDENTITY);
      await_reply("READ IDENTITY after the CLKOUT stop");
    end
  endtask

  // FORCED UNKNOWN
  // +force_x=lane, asic_cmd or usb_wr_n puts X on that output for 50 ns, for a negative test.
  // +force_x=scan_data puts X on bit 5 of the eye memory's block RAM output during the scan
  // readback. The conversion flattens the design, so the net has an escaped name.
  reg [8*16-1:0] force_x;

  task force_unknown;
    begin
      if (force_x == "lane") force lane[3] = 1'bx;
      if (force_x == "asic_cmd") force asic_cmd = 1'bx;
      if (force_x == "usb_wr_n") force usb_wr_n = 1'bx;
      if (force_x == "lane" || force_x == "asic_cmd" || force_x == "usb_wr_n")
        $display("%0t X forced on %0s", $realtime, force_x);
      #50000;
      release lane[3];
      release asic_cmd;
      release usb_wr_n;
    end
  endtask

  // LANE TEST
  // Transitions on the spare show that the pattern reaches its pin.
  localparam [7:0] LANE_STATUS = 8'hF0;
  localparam [7:0] LANE_TEST = 8'hF1;
  localparam [7:0] LANE_ERROR = 8'hF2;

  reg lane_testing = 1'b0;
  reg spare_before = 1'b0;
  integer test_edges = 0;
  integer spare_toggles = 0;

  always @(lane_clk) if (lane_testing) begin
    test_edges = test_edges + 1;
    check(^lane !== 1'bx, "spare and the other lanes known during the lane test");
    if (lane[12] !== spare_before) spare_toggles = spare_toggles + 1;
    spare_before = lane[12];
  end

  task lane_test;
    begin
      $display("%0t lane test of the spare, %0d SOP seen so far", $realtime, sop_count);
      lane_testing = 1'b1;
      write_register(LANE_TEST, 32'h1000);
      await_reply("WRITE LANE_TEST");
      read_register(LANE_TEST);
      await_reply("READ LANE_TEST");
      check(reply_word(status_at + 1) === 32'h1000, "LANE_TEST reads the spare alone");
      read_register(LANE_STATUS);
      await_reply("READ LANE_STATUS");
      check(reply_word(status_at + 1) === 32'h0, "LANE_STATUS refused clear after the test write");
      #3000000;
      write_register(LANE_ERROR, 32'h1000);
      await_reply("WRITE LANE_ERROR");
      #3000000;
      write_register(LANE_TEST, 32'h0);
      await_reply("WRITE LANE_TEST 0");

      // LANE_TEST shows the spare until its 32 K28.5 symbols have left
      #1000000;
      read_register(LANE_TEST);
      await_reply("READ LANE_TEST after the clear");
      check(reply_word(status_at + 1) === 32'h0, "LANE_TEST reads 0 after the K28.5 symbols");
      lane_testing = 1'b0;
      $display("%0t lane test ended, %0d lane_clk edges watched, %0d transitions on the spare",
               $realtime, test_edges, spare_toggles);
      check(spare_toggles > 100, "the spare toggles during the lane test");
    end
  endtask

  // EYE SCAN
  // Every tap is visited even though the training sweeps every fourth one, because the scan
  // steps the DELAYF by one tap.
  localparam [7:0] LINK_STATUS = 8'h44;
  localparam [7:0] SCAN_CONTROL = 8'h49;
  localparam [7:0] SCAN_STATUS = 8'h4A;
  localparam [7:0] SCAN_INDEX = 8'h4C;
  localparam [7:0] SCAN_DATA = 8'h4D;
  localparam integer SCAN_LINK = 5;
  localparam integer TAPS = 128;

  reg [31:0] value;
  reg [31:0] scan_entry;
  integer base;
  integer polls;
  integer written;
  integer measured;
  integer unknown;
  integer tap;
  reg [8*TAPS-1:0] eye_row;

  task eye_scan_start;
    begin
      write_register(SELECT, SCAN_LINK);
      await_reply("WRITE SELECT");
      read_register(LINK_STATUS);
      await_reply("READ LINK_STATUS");
      value = reply_word(status_at + 1);
      $display("%0t eye scan of link %0d at tap %0d, LINK_STATUS %08h", $realtime, SCAN_LINK, value[14:8], value);
      check(value[1] === 1'b1, "scanned link locked at the start of the scan");
      write_register(SCAN_CONTROL, 32'h100 | SCAN_LINK);
      await_reply("WRITE SCAN_CONTROL START");
      read_register(SCAN_STATUS);
      await_reply("READ SCAN_STATUS after START");
      value = reply_word(status_at + 1);
      check(value[0] === 1'b1 && value[16] === 1'b0, "scan busy and not refused after START");
    end
  endtask

  task eye_scan_finish;
    begin
      polls = 0;
      value = 32'h1;
      while (value[0] !== 1'b0 && polls < 200) begin
        #1000000;
        read_register(SCAN_STATUS);
        await_reply("READ SCAN_STATUS");
        value = reply_word(status_at + 1);
        polls = polls + 1;
      end
      $display("%0t eye scan ended, SCAN_STATUS %08h", $realtime, value);
      check(^value !== 1'bx, "SCAN_STATUS known");
      check(value[0] === 1'b0 && value[1] === 1'b1 && value[2] === 1'b0 && value[3] === 1'b0 &&
            value[7:4] === SCAN_LINK && value[8] === 1'b1, "scan done, complete and unread");

      write_register(SCAN_INDEX, 0);
      await_reply("WRITE SCAN_INDEX");
      if (force_x == "scan_data") begin
        force dut.\u_link_domain.eye_memory.memory.g_512x36.ram_data [5] = 1'bx;
        $display("%0t X forced on %0s", $realtime, force_x);
      end
      base = expected;
      reply_wait = 2000;
      burst_read(SCAN_DATA, TAPS);
      await_reply("BURST_READ SCAN_DATA");
      reply_wait = 200;
      release dut.\u_link_domain.eye_memory.memory.g_512x36.ram_data [5];
      written = 0;
      measured = 0;
      unknown = 0;
      for (tap = 0; tap < TAPS; tap = tap + 1) begin
        scan_entry = reply_word(base + 4 * tap);
        if (^scan_entry === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 5) $display("%0t FAIL SCAN_DATA entry %0d reads %b", $realtime, tap, scan_entry);
        end
        if (scan_entry[31] === 1'b1) written = written + 1;
        if (scan_entry[31] === 1'b1 && scan_entry[30] === 1'b1) measured = measured + 1;
        eye_row[8 * (TAPS - 1 - tap) +: 8] = ^scan_entry === 1'bx ? "?" : scan_entry[31] !== 1'b1 ? " " :
                                             scan_entry[30] !== 1'b1 ? "." : scan_entry[15:0] == 0 ? "o" : "x";
      end
      $display("eye scan of link %0d: %0d entries written, %0d measured, %0d with X or Z, taps 0 to 127", SCAN_LINK,
               written, measured, unknown);
      $display("(o open, x errors, . not measured, ? unknown):");
      $display("  |%s|", eye_row);
      check(unknown == 0, "every SCAN_DATA entry known");
      check(written == TAPS, "every tap written, although the training sweeps every fourth");
      check(measured > 0, "taps measured");

      read_register(SCAN_STATUS);
      await_reply("READ SCAN_STATUS after the readback");
      value = reply_word(status_at + 1);
      check(value[1] === 1'b1 && value[8] === 1'b0, "scan still done and no longer unread after entry 127");
      read_register(SCAN_INDEX);
      await_reply("READ SCAN_INDEX");
      check(reply_word(status_at + 1) === 32'h0, "SCAN_INDEX wrapped to 0");
    end
  endtask

  // RUN
  // +run=domains: lane reset, host reset, CLKOUT stop and core reset in frames 1 to 4 of train 0.
  // +run=link: link reset in frame 2 of train 0, then the start of the training of train 1.
  // +run=scan: eye scan of one link from the start of the readout of train 0, with a lane test
  // of the spare while it runs.
  reg [8*16-1:0] run;

  initial begin
    if (!$value$plusargs("run=%s", run)) run = "domains";
    if (!$value$plusargs("force_x=%s", force_x)) force_x = "";
    #1000000;
    reset_n = 1'b1;
    #(SETTLE_US * 1000000);
    watching = 1'b1;
    read_register(IDENTITY);
    await_reply("READ IDENTITY");

    if (run == "scan") begin
      while (readout_train < 0 || slot < LEAD) #100000;
      eye_scan_start;
      lane_test;
      eye_scan_finish;
      #5000000;
    end else if (run == "link") begin
      wait_for_frame(0, 2);
      force_unknown;
      domain_reset(32'h1, "link");
      #15000000;
    end else begin
      // logical lane 3 moves to the spare before the lane reset and stays there through it
      wait_for_frame(0, 0);
      write_register(LANE_MAP_3, 32'd12);
      await_reply("WRITE LANE_MAP 3");
      wait_for_frame(0, 1);
      domain_reset(32'h4, "lane");
      wait_for_frame(0, 2);
      force_unknown;
      host_reset;
      wait_for_frame(0, 3);
      clock_stop;
      wait_for_frame(0, 4);
      domain_reset(32'h2, "core");
      #10000000;
      write_register(LANE_MAP_3, 32'd3);
      await_reply("WRITE LANE_MAP 3 back");
    end

    read_register(RESET_STATUS);
    await_reply("READ RESET_STATUS");
    $display("%0s: %0d lane_clk, %0d asic_clk, %0d usb_clk and %0d clk_ref edges checked, %0d SOP code groups on the lanes, %0d on the spare",
             run, lane_edges, asic_edges, usb_edges, ref_edges, sop_count, spare_sop_count);
    check(lane_edges > 0 && asic_edges > 0 && usb_edges > 0, "every clock ran");
    check(sop_count >= 4 * 2 * M, "lane frames were sent");
    if (run == "domains") check(spare_sop_count > 0, "lane frames were sent on the spare lane");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "unknown outputs after reset");
    $finish;
  end

  initial begin
    #(TIMEOUT_US * 1000000.0);
    $display("FAIL run not finished in %0d us, readout train %0d slot %0d", TIMEOUT_US, readout_train, slot);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
