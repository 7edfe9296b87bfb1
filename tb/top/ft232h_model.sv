// FT232H 245 synchronous FIFO model with a drifting CLKOUT and timing checks at its pins.
`timescale 1ps/1ps
module ft232h_model
  import tb_pkg::*;
#(
  parameter bit DATA_ENABLE_KNOWN = 1   // fpga_drives_data is connected
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n,
  input  logic       fpga_drives_data   // output enable of the FPGA data pins
);

  // DATA SHEET FIGURES
  // FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC data sheet, section FT245
  // Synchronous FIFO Interface Mode Description, table FT245 Synchronous FIFO Interface Signal
  // Timings, t4 to t15. SIWU# has no entry there and is held to the same setup and hold. The board
  // adds no delay and CLKOUT reaches both chips at once. A minimum
  // delay of 0 is played 1 ps after the edge, so that a flop sampling on that edge still sees the
  // old value.
  realtime output_min = 0ps;       // t4, t5, t6, t11
  realtime output_max = 9000ps;
  realtime setup_time = 7500ps;    // t7, t9, t12, t14
  realtime hold_time = 0ps;        // t8, t10, t13, t15
  realtime sample_shift = 0ps;     // moves the setup and hold checks, for negative tests only
  int unsigned delay_state;
  int busy_percent;

  initial begin
    automatic int value;
    if ($value$plusargs("usb_output_min_ps=%d", value)) output_min = value * 1ps;
    if ($value$plusargs("usb_output_max_ps=%d", value)) output_max = value * 1ps;
    if ($value$plusargs("usb_setup_ps=%d", value)) setup_time = value * 1ps;
    if ($value$plusargs("usb_hold_ps=%d", value)) hold_time = value * 1ps;
    if ($value$plusargs("usb_sample_shift_ps=%d", value)) sample_shift = value * 1ps;
    value = 1;
    void'($value$plusargs("usb_delay_seed=%d", value));
    delay_state = value == 0 ? 1 : value;
    void'($value$plusargs("usb_busy_percent=%d", busy_percent));
    if (output_min < 1ps) output_min = 1ps;
    note($sformatf("ft232h: outputs %0.2f to %0.2f ns after CLKOUT, setup %0.2f ns, hold %0.2f ns, TXE# busy %0d%%",
                   output_min / 1ns, output_max / 1ns, setup_time / 1ns, hold_time / 1ns, busy_percent));
  end

  // Each output takes the minimum, the maximum or a delay in between, drawn per edge.
  function automatic int unsigned next_random();
    delay_state ^= delay_state << 13;
    delay_state ^= delay_state >> 17;
    delay_state ^= delay_state << 5;
    return delay_state;
  endfunction

  function automatic realtime output_delay();
    int unsigned draw = next_random();
    case (draw % 3)
      0: return output_min;
      1: return output_max;
      default: return output_min + (output_max - output_min) * real'((draw >> 8) % 1000) / 1000.0;
    endcase
  endfunction

  // CLOCK
  // CLKOUT runs at 60 MHz plus a static offset and an optional slow wander, both in ppm.
  // stop_clock holds it low for a while, as the FT232H does in a USB suspend or reset.
  // stop_clock_in_reply waits for a given number of reply bytes first.
  real offset_ppm;
  real wander_ppm;
  realtime wander_period = 50us;
  realtime stop_for;
  int stop_at_byte = -1;
  int bytes_taken;
  realtime stopped_at = -1us;
  realtime restarted_at = -1us;
  event restarted;

  initial begin
    automatic int offset = 0;
    automatic int wander = 0;
    void'($value$plusargs("usb_ppm=%d", offset));
    void'($value$plusargs("usb_wander_ppm=%d", wander));
    offset_ppm = real'(offset);
    wander_ppm = real'(wander);
    usb_clk = 0;
    forever begin
      automatic real position = ($realtime / wander_period) - $floor($realtime / wander_period);
      automatic real ppm = offset_ppm + wander_ppm * (position < 0.5 ? 4.0 * position - 1.0
                                                                     : 3.0 - 4.0 * position);
      // verilator lint_off ZERODLY
      #(8333.333ps / (1.0 + ppm * 1.0e-6));
      // verilator lint_on ZERODLY
      usb_clk = ~usb_clk;
      if (!usb_clk && stop_for > 0 && bytes_taken >= stop_at_byte) begin
        stopped_at = $realtime;
        // verilator lint_off ZERODLY
        #(stop_for);
        // verilator lint_on ZERODLY
        stop_for = 0;
        restarted_at = $realtime;
        -> restarted;
      end
    end
  end

  task automatic stop_clock(input realtime duration);
    stop_at_byte = -1;
    stop_for = duration;
    @(restarted);
  endtask

  // The stop begins at the falling edge after the edge that takes byte `bytes` from now. The plant
  // reply_resumed takes two more bytes of the cut reply once the clock is back.
  task automatic stop_clock_in_reply(input int bytes, input realtime duration);
    stop_at_byte = bytes_taken + bytes;
    stop_for = duration;
    @(restarted);
    if (plant == "reply_resumed") begin
      from_device.push_back(8'h00);
      from_device.push_back(8'h00);
    end
  endtask

  // FIFO FLAGS
  // Nothing to read and room to write: the bus idles unless the host queues bytes. The FIFO state
  // changes at the edge and reaches the pins after the output delay.
  byte unsigned to_device [$];
  byte unsigned from_device [$];
  realtime last_byte_at;
  logic rxf_state = 1;
  logic txe_state = 0;
  logic [7:0] data_state;
  logic [7:0] data_pins;
  logic drive;
  logic oe_previous_n = 1;
  realtime rxf_delay;
  realtime txe_delay;
  realtime data_delay;
  event rxf_launch;
  event txe_launch;
  event data_launch;

  assign usb_data = drive ? data_pins : 'z;

  // Flops without a reset value start at 0 in a two-state simulator, so the protocol and timing
  // checks start at the first edge at which every strobe is high.
  bit armed;

  // The plants usb_rd_early and usb_wr_in_read show the protocol checks one false strobe.
  bit planted;

  // The FIFO advances at an edge where RD# and RXF# are both low, and the next byte then shows
  // on the bus, so the pop comes before the new bus value. With nothing to read the bus carries
  // junk, which the FPGA must ignore.
  always @(posedge usb_clk) begin
    automatic logic rd_seen = usb_rd_n;
    automatic logic wr_seen = usb_wr_n;
    if (usb_rd_n && usb_wr_n && usb_oe_n && usb_siwu_n) armed = 1;
    if (armed && !planted && $realtime > 100us) begin
      if (plant == "usb_rd_early" && usb_oe_n && oe_previous_n) rd_seen = 0;
      if (plant == "usb_wr_in_read" && !usb_oe_n) wr_seen = 0;
      planted = rd_seen != usb_rd_n || wr_seen != usb_wr_n;
    end

    // protocol
    if (!rd_seen && armed)
      check(!usb_oe_n && !oe_previous_n, "ft232h: RD# low only after OE# was low at the edge before");
    if (!wr_seen && armed) begin
      check(usb_oe_n, "ft232h: WR# low only while OE# is high");
      if (DATA_ENABLE_KNOWN)
        check(fpga_drives_data, "ft232h: WR# low only while the FPGA drives the data bus");
    end

    // FIFO
    if (!usb_rd_n && !usb_oe_n && !usb_rxf_n && to_device.size() > 0) void'(to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) begin
      from_device.push_back(usb_data);
      last_byte_at = $realtime;
      bytes_taken++;
    end
    oe_previous_n = usb_oe_n;

    rxf_state = to_device.size() == 0;
    txe_state = busy_percent > 0 && next_random() % 100 < busy_percent;
    data_state = to_device.size() > 0 ? to_device[0] : 8'(next_random());
    rxf_delay = output_delay();
    txe_delay = output_delay();
    data_delay = output_delay();
    -> rxf_launch;
    -> txe_launch;
    -> data_launch;
  end

  // verilator lint_off ZERODLY
  always begin
    @(rxf_launch);
    #(rxf_delay);
    usb_rxf_n = rxf_state;
  end

  always begin
    @(txe_launch);
    #(txe_delay);
    usb_txe_n = txe_state;
  end

  always begin
    @(data_launch);
    #(data_delay);
    data_pins = data_state;
  end
  // verilator lint_on ZERODLY

  // The data drivers follow OE# at the pin after t6. Their release is taken to need no longer,
  // since the data sheet gives no figure for it, unless +usb_release_ps sets it.
  realtime release_delay = -1ps;

  initial begin
    automatic int value;
    if ($value$plusargs("usb_release_ps=%d", value)) release_delay = value * 1ps;
  end

  always @(usb_oe_n) begin
    // verilator lint_off ZERODLY
    #(usb_oe_n && release_delay >= 0 ? release_delay : output_delay());
    // verilator lint_on ZERODLY
    drive = !usb_oe_n;
  end

  initial begin
    usb_rxf_n = 1;
    usb_txe_n = 0;
    drive = 0;
    data_pins = '0;
  end

  // BUS CONTENTION
  realtime contention_from = -1us;
  int contentions;
  realtime oe_rose_at = -1us;
  realtime turnaround = 1s;   // shortest time from OE# high to the FPGA driving

  always @(posedge usb_oe_n) oe_rose_at = $realtime;
  always @(posedge fpga_drives_data)
    if (armed && oe_rose_at >= 0 && $realtime - oe_rose_at < turnaround) turnaround = $realtime - oe_rose_at;

  always @(drive or fpga_drives_data) begin
    if (drive && fpga_drives_data && contention_from < 0) begin
      contention_from = $realtime;
      contentions++;
      check(0, $sformatf("ft232h: FPGA and FT232H both drive the data bus (OE# %b)", usb_oe_n));
    end
    if (!(drive && fpga_drives_data)) contention_from = -1us;
  end

  // SETUP AND HOLD
  // Every FPGA output is checked at each rising CLKOUT, the data bus while WR# is low.
  typedef enum int { PIN_RD, PIN_WR, PIN_OE, PIN_SIWU, PIN_DATA } pin_e;
  localparam int PINS = 5;
  localparam string PIN_NAMES [PINS] = '{"RD#", "WR#", "OE#", "SIWU#", "data"};
  realtime changed_at [PINS] = '{default: -1us};
  realtime sampled_at = -1us;
  bit data_sampled;
  int timing_checks;
  int timing_failures;

  function automatic void pin_changed(input pin_e pin);
    changed_at[pin] = $realtime;
    if (!armed || sampled_at < 0 || (pin == PIN_DATA && !data_sampled)) return;
    if ($realtime - sampled_at < hold_time) begin
      timing_failures++;
      check(0, $sformatf("ft232h: %s changed %0.3f ns after the CLKOUT edge, hold %0.3f ns",
                         PIN_NAMES[pin], ($realtime - sampled_at) / 1ns, hold_time / 1ns));
    end
  endfunction

  always @(usb_rd_n) pin_changed(PIN_RD);
  always @(usb_wr_n) pin_changed(PIN_WR);
  always @(usb_oe_n) pin_changed(PIN_OE);
  always @(usb_siwu_n) pin_changed(PIN_SIWU);
  always @(usb_data or fpga_drives_data)
    if (DATA_ENABLE_KNOWN ? fpga_drives_data : !drive) pin_changed(PIN_DATA);

  always @(posedge usb_clk) begin
    // verilator lint_off ZERODLY
    if (sample_shift > 0) #(sample_shift);
    // verilator lint_on ZERODLY
    if (armed) begin
      sampled_at = $realtime;
      data_sampled = !usb_wr_n;
      for (int pin = 0; pin < PINS; pin++) begin
        if (pin == PIN_DATA && !data_sampled) continue;
        timing_checks++;
        if (changed_at[pin] >= 0 && $realtime - changed_at[pin] < setup_time) begin
          timing_failures++;
          check(0, $sformatf("ft232h: %s changed %0.3f ns before the CLKOUT edge, setup %0.3f ns",
                             PIN_NAMES[pin], ($realtime - changed_at[pin]) / 1ns, setup_time / 1ns));
        end
      end
    end
  end

  // HOST COMMANDS
  localparam byte unsigned COMMAND_READ = 8'h01;
  localparam byte unsigned COMMAND_WRITE = 8'h02;
  localparam byte unsigned COMMAND_BURST_READ = 8'h03;

  localparam int STATUS_OK = 0;
  localparam int STATUS_DOMAIN_IN_RESET = 1;
  localparam int STATUS_TIMEOUT = 2;
  localparam int STATUS_BAD_COMMAND = 3;
  localparam int STATUS_NO_REPLY = -1;

  typedef struct {
    byte unsigned command;
    int           words;    // data words in the reply
    string        what;
  } pending_t;

  pending_t pending [$];
  int commands;

  function automatic string status_name(input int status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_DOMAIN_IN_RESET: return "DOMAIN_IN_RESET";
      STATUS_TIMEOUT: return "TIMEOUT";
      STATUS_BAD_COMMAND: return "BAD_COMMAND";
      STATUS_NO_REPLY: return "no reply";
      default: return $sformatf("status %02h", status);
    endcase
  endfunction

  function automatic void send_word(input logic [31:0] value);
    for (int i = 0; i < 4; i++) send(value[8 * i +: 8]);
  endfunction

  function automatic void expect_reply(input byte unsigned command, input int words, input string what);
    pending_t entry;
    entry.command = command;
    entry.words = words;
    entry.what = what;
    pending.push_back(entry);
  endfunction

  // Commands may be queued back to back, their replies are then collected in order.
  function automatic void queue_read(input byte unsigned address);
    send(COMMAND_READ);
    send(address);
    expect_reply(COMMAND_READ, 1, $sformatf("READ %02h", address));
  endfunction

  function automatic void queue_write(input byte unsigned address, input logic [31:0] value);
    send(COMMAND_WRITE);
    send(address);
    send_word(value);
    expect_reply(COMMAND_WRITE, 0, $sformatf("WRITE %02h %08h", address, value));
  endfunction

  function automatic void queue_burst_read(input byte unsigned address, input int count);
    send(COMMAND_BURST_READ);
    send(address);
    send(8'(count));
    send(8'(count >> 8));
    expect_reply(COMMAND_BURST_READ, count, $sformatf("BURST_READ %02h x %0d", address, count));
  endfunction

  // A reply later than its bound means the host port locked up, which ends the run.
  task automatic collect(output int status, output logic [31:0] words [$]);
    pending_t command = pending.pop_front();
    int length = 4 * command.words + 1;
    realtime deadline = $realtime + 10us + command.words * 5us;
    logic [31:0] word;

    words.delete();
    while (from_device.size() < length && $realtime < deadline) @(posedge usb_clk);
    commands++;
    if (from_device.size() < length) begin
      status = STATUS_NO_REPLY;
      check(0, $sformatf("host port answers %s within %0.1f us (%0d of %0d bytes)", command.what,
                         (10us + command.words * 5us) / 1us, from_device.size(), length));
      summary();
      $fatal(1, "host port locked up");
    end
    if (command.command == COMMAND_READ) status = int'(from_device.pop_front());
    for (int index = 0; index < command.words; index++) begin
      for (int i = 0; i < 4; i++) word[8 * i +: 8] = from_device.pop_front();
      words.push_back(word);
    end
    if (command.command != COMMAND_READ) status = int'(from_device.pop_front());
  endtask

  // A host domain reset drops the rest of the oldest reply. Its bytes taken so far are the first
  // `taken` in the FIFO, and later replies follow them.
  function automatic void abandon_reply(input int taken, output byte unsigned bytes [$], output int length);
    pending_t command = pending.pop_front();
    length = 4 * command.words + 1;
    bytes.delete();
    for (int index = 0; index < taken && from_device.size() > 0; index++)
      bytes.push_back(from_device.pop_front());
    commands++;
  endfunction

  task automatic expect_status(input int status, input int expected, input string what);
    check(status == expected, $sformatf("%s answered %s, expected %s", what, status_name(status),
                                        status_name(expected)));
  endtask

  task automatic read_register(input byte unsigned address, input int expected,
                               output logic [31:0] value);
    int status;
    logic [31:0] words [$];
    queue_read(address);
    collect(status, words);
    expect_status(status, expected, $sformatf("READ %02h", address));
    value = words[0];
  endtask

  task automatic write_register(input byte unsigned address, input logic [31:0] value,
                                input int expected);
    int status;
    logic [31:0] words [$];
    queue_write(address, value);
    collect(status, words);
    expect_status(status, expected, $sformatf("WRITE %02h %08h", address, value));
  endtask

  task automatic burst_read(input byte unsigned address, input int count, input int expected,
                            output logic [31:0] words [$]);
    int status;
    queue_burst_read(address, count);
    collect(status, words);
    expect_status(status, expected, $sformatf("BURST_READ %02h x %0d", address, count));
  endtask

  // HOST SIDE
  function automatic void send(input byte unsigned value);
    to_device.push_back(value);
  endfunction

  // Flops without a reset value start at 0 in a two-state simulator, so WR# is low at the first
  // edges before the host domain is reset. Bytes taken then are discarded.
  function automatic void discard_before(input realtime release_time);
    if (from_device.size() == 0) return;
    check(last_byte_at < release_time,
          $sformatf("no byte sent without a command, %0d taken up to %0.3f us", from_device.size(),
                    last_byte_at / 1us));
    note($sformatf("host: %0d bytes taken before reset_n rose, discarded", from_device.size()));
    from_device.delete();
  endfunction

  function automatic void report();
    note($sformatf("host: %0d commands answered, %0d bytes left unread, %0d bytes not taken, SIWU %b",
                   commands, from_device.size(), to_device.size(), usb_siwu_n));
    note($sformatf("ft232h: %0d setup and hold checks at the pins, %0d failed, %0d bus contentions",
                   timing_checks, timing_failures, contentions));
    if (!DATA_ENABLE_KNOWN) note("ft232h: data enable of the FPGA not known, bus contention not checked");
    else note($sformatf("ft232h: the FPGA drove the data bus at least %0.2f ns after OE# went high",
                        turnaround / 1ns));
    check(armed && timing_checks > 0, "ft232h: setup and hold of the FPGA outputs were checked");
    check(from_device.size() == 0 && pending.size() == 0 && to_device.size() == 0,
          "host port has no bytes or replies left over");
  endfunction

endmodule
