`timescale 1ns / 1ps
// Testbench of roc_host over the FT232H port, with all four domains on their own clocks.
module tb_host;
  import roc_pkg::*;

  localparam int TIMEOUT_CYCLES = 255;

  // PROTOCOL CONSTANTS
  localparam byte unsigned READ  = 8'h01;
  localparam byte unsigned WRITE = 8'h02;
  localparam byte unsigned BURST = 8'h03;

  localparam byte unsigned OK          = 8'h00;
  localparam byte unsigned IN_RESET    = 8'h01;
  localparam byte unsigned TIMEOUT     = 8'h02;
  localparam byte unsigned BAD_COMMAND = 8'h03;

  localparam byte unsigned HOST_IDENTITY     = 8'h00;
  localparam byte unsigned HOST_SCRATCH      = 8'h01;
  localparam byte unsigned HOST_SOFT_RESET   = 8'h02;
  localparam byte unsigned HOST_RESET_STATUS = 8'h03;
  localparam byte unsigned HOST_PLL_STATUS   = 8'h04;

  localparam byte unsigned TRACE_CONTROL  = 8'hA0;
  localparam byte unsigned TRACE_STATUS   = 8'hA1;
  localparam byte unsigned TRACE_MATCH    = 8'hA2;
  localparam byte unsigned TRACE_PRE      = 8'hA3;
  localparam byte unsigned TRACE_POST     = 8'hA4;
  localparam byte unsigned TRACE_LENGTH   = 8'hA5;
  localparam byte unsigned TRACE_POSITION = 8'hA6;
  localparam byte unsigned TRACE_LOST     = 8'hA7;
  localparam byte unsigned TRACE_INDEX    = 8'hA8;
  localparam byte unsigned TRACE_DATA     = 8'hA9;

  localparam int LINK = 0;
  localparam int CORE = 1;
  localparam int LANE = 2;

  // CLOCKS
  realtime link_period = 11.428;
  realtime core_period = 20.0;
  realtime lane_period = 6.667;
  bit      lane_clock_run = 1;
  logic    clk_ref = 0;
  logic    clk_link = 0;
  logic    clk_core = 0;
  logic    clk_lane = 0;
  logic    clk_host;

  initial begin
    void'($value$plusargs("link_period=%f", link_period));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("lane_period=%f", lane_period));
    $display("clocks: link %0.3f ns, core %0.3f ns, lane %0.3f ns, host 16.667 ns",
             link_period, core_period, lane_period);
    fork
      forever #20.0 clk_ref = ~clk_ref;
      forever #(link_period / 2.0) clk_link = ~clk_link;
      forever #(core_period / 2.0) clk_core = ~clk_core;
      forever begin
        #(lane_period / 2.0);
        if (lane_clock_run) clk_lane = ~clk_lane;
      end
    join_none
  end

  // RESETS
  // A domain reset is synchronous to its clock, so a stopped clock leaves its reset stuck.
  bit         host_reset_request = 1;
  bit  [2:0]  force_reset = 3'b111;
  logic [1:0] pll_lock = 2'b11;
  logic [1:0] host_reset_sync = '0;
  logic [1:0] link_reset_sync = '0;
  logic [1:0] core_reset_sync = '0;
  logic [1:0] lane_reset_sync = '0;
  logic       rst_host_n;
  logic       rst_link_n;
  logic       rst_core_n;
  logic       rst_lane_n;
  logic       soft_reset_link;
  logic       soft_reset_core;
  logic       soft_reset_lane;
  logic [2:0] reset_request;
  logic [2:0] domain_in_reset;

  assign reset_request   = force_reset | {soft_reset_lane, soft_reset_core, soft_reset_link};
  assign domain_in_reset = reset_request | ~{rst_lane_n, rst_core_n, rst_link_n};

  always @(posedge clk_host) host_reset_sync <= {host_reset_sync[0], !host_reset_request};
  always @(posedge clk_link) link_reset_sync <= {link_reset_sync[0], !reset_request[LINK]};
  always @(posedge clk_core) core_reset_sync <= {core_reset_sync[0], !reset_request[CORE]};
  always @(posedge clk_lane) lane_reset_sync <= {lane_reset_sync[0], !reset_request[LANE]};

  assign rst_host_n = host_reset_sync[1];
  assign rst_link_n = link_reset_sync[1];
  assign rst_core_n = core_reset_sync[1];
  assign rst_lane_n = lane_reset_sync[1];

  // FT232H
  logic [7:0] bus_data;
  logic [7:0] usb_data_out;
  logic [7:0] usb_data_release;
  logic       usb_data_oe;
  logic       usb_rxf_n;
  logic       usb_txe_n;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;
  logic [7:0] usb_data_in;

  assign usb_data_oe = !usb_data_release[0];
  assign usb_data_in = !usb_oe_n ? bus_data : usb_data_oe ? usb_data_out : 8'hFF;

  ft232h_model usb (
    .enable         (rst_host_n),
    .clkout         (clk_host),
    .bus_data       (bus_data),
    .data_from_fpga (usb_data_out),
    .data_oe        (usb_data_oe),
    .rxf_n          (usb_rxf_n),
    .txe_n          (usb_txe_n),
    .rd_n           (usb_rd_n),
    .wr_n           (usb_wr_n),
    .oe_n           (usb_oe_n),
    .siwu_n         (usb_siwu_n)
  );

  // REGISTER PORTS
  logic        link_reg_req, link_reg_write, link_reg_ack;
  logic [5:0]  link_reg_addr;
  logic [31:0] link_reg_wdata, link_reg_rdata;
  logic        core_reg_req, core_reg_write, core_reg_ack;
  logic [5:0]  core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;
  logic        lane_reg_req, lane_reg_write, lane_reg_ack;
  logic [5:0]  lane_reg_addr;
  logic [31:0] lane_reg_wdata, lane_reg_rdata;

  domain_register_model #(.DOMAIN(2'd1)) link_registers (
    .clk (clk_link), .rst_n (rst_link_n), .reg_req (link_reg_req), .reg_write (link_reg_write),
    .reg_addr (link_reg_addr), .reg_wdata (link_reg_wdata), .reg_ack (link_reg_ack),
    .reg_rdata (link_reg_rdata));

  domain_register_model #(.DOMAIN(2'd2), .CORE(1'b1)) core_registers (
    .clk (clk_core), .rst_n (rst_core_n), .reg_req (core_reg_req), .reg_write (core_reg_write),
    .reg_addr (core_reg_addr), .reg_wdata (core_reg_wdata), .reg_ack (core_reg_ack),
    .reg_rdata (core_reg_rdata));

  domain_register_model #(.DOMAIN(2'd3)) lane_registers (
    .clk (clk_lane), .rst_n (rst_lane_n), .reg_req (lane_reg_req), .reg_write (lane_reg_write),
    .reg_addr (lane_reg_addr), .reg_wdata (lane_reg_wdata), .reg_ack (lane_reg_ack),
    .reg_rdata (lane_reg_rdata));

  // DEVICE UNDER TEST
  core_events_t core_events = '0;
  logic [3:0]   led;

  roc_host #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) dut (
    .clk_ref (clk_ref), .reset_n (!host_reset_request),
    .clk_host (clk_host), .rst_host_n (rst_host_n),
    .usb_data_in (usb_data_in), .usb_data_out (usb_data_out), .usb_data_release (usb_data_release),
    .usb_rxf_n (usb_rxf_n), .usb_txe_n (usb_txe_n), .usb_rd_n (usb_rd_n), .usb_wr_n (usb_wr_n),
    .usb_oe_n (usb_oe_n), .usb_siwu_n (usb_siwu_n),
    .soft_reset_link (soft_reset_link), .soft_reset_core (soft_reset_core),
    .soft_reset_lane (soft_reset_lane), .pll_lock (pll_lock), .domain_in_reset (domain_in_reset),
    .clk_link (clk_link), .rst_link_n (rst_link_n),
    .link_reg_req (link_reg_req), .link_reg_write (link_reg_write), .link_reg_addr (link_reg_addr),
    .link_reg_wdata (link_reg_wdata), .link_reg_ack (link_reg_ack), .link_reg_rdata (link_reg_rdata),
    .clk_core (clk_core), .rst_core_n (rst_core_n),
    .core_reg_req (core_reg_req), .core_reg_write (core_reg_write), .core_reg_addr (core_reg_addr),
    .core_reg_wdata (core_reg_wdata), .core_reg_ack (core_reg_ack), .core_reg_rdata (core_reg_rdata),
    .core_events (core_events),
    .clk_lane (clk_lane), .rst_lane_n (rst_lane_n),
    .lane_reg_req (lane_reg_req), .lane_reg_write (lane_reg_write), .lane_reg_addr (lane_reg_addr),
    .lane_reg_wdata (lane_reg_wdata), .lane_reg_ack (lane_reg_ack), .lane_reg_rdata (lane_reg_rdata),
    .led (led)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%t FAIL %s", $realtime, message);
    end
  endfunction

  // HOST SIDE
  task automatic send(input byte unsigned bytes [$]);
    foreach (bytes[i]) usb.to_device.push_back(bytes[i]);
  endtask

  task automatic receive(input int count, output byte unsigned bytes [$]);
    realtime limit;
    limit = $realtime + 10000.0 + 2000.0 * count;
    bytes = {};
    while (bytes.size() < count && $realtime < limit) begin
      while (usb.to_host.size() != 0 && bytes.size() < count) bytes.push_back(usb.to_host.pop_front());
      if (bytes.size() < count) @(posedge clk_host);
    end
    if (bytes.size() < count) begin
      check(0, $sformatf("reply of %0d bytes missing, %0d arrived", count, bytes.size()));
      bytes = {};
    end
  endtask

  task automatic read_register(input byte unsigned addr, output byte unsigned status,
                               output logic [31:0] data);
    byte unsigned reply [$];
    send('{READ, addr});
    receive(5, reply);
    status = reply.size() == 5 ? reply[0] : 8'hFF;
    data   = reply.size() == 5 ? {reply[4], reply[3], reply[2], reply[1]} : '0;
  endtask

  task automatic write_register(input byte unsigned addr, input logic [31:0] data,
                                output byte unsigned status);
    byte unsigned reply [$];
    send('{WRITE, addr, data[7:0], data[15:8], data[23:16], data[31:24]});
    receive(1, reply);
    status = reply.size() == 1 ? reply[0] : 8'hFF;
  endtask

  task automatic burst_read(input byte unsigned addr, input int count,
                            output logic [31:0] words [$], output byte unsigned status);
    byte unsigned reply [$];
    send('{BURST, addr, 8'(count), 8'(count >> 8)});
    receive(4 * count + 1, reply);
    words  = {};
    status = 8'hFF;
    if (reply.size() != 4 * count + 1) return;
    for (int i = 0; i < count; i++)
      words.push_back({reply[4*i+3], reply[4*i+2], reply[4*i+1], reply[4*i]});
    status = reply[4 * count];
  endtask

  task automatic expect_read(input byte unsigned addr, input byte unsigned status_expected,
                             input logic [31:0] data_expected, input string what);
    byte unsigned status;
    logic [31:0]  data;
    read_register(addr, status, data);
    check(status == status_expected, $sformatf("%s: read 0x%02x status %0d, expected %0d",
                                               what, addr, status, status_expected));
    if (status_expected == OK)
      check(data == data_expected, $sformatf("%s: read 0x%02x gave 0x%08x, expected 0x%08x",
                                             what, addr, data, data_expected));
  endtask

  task automatic expect_write(input byte unsigned addr, input logic [31:0] data,
                              input byte unsigned status_expected, input string what);
    byte unsigned status;
    write_register(addr, data, status);
    check(status == status_expected, $sformatf("%s: write 0x%02x status %0d, expected %0d",
                                               what, addr, status, status_expected));
  endtask

  task automatic wait_domain_up(input int domain);
    byte unsigned status;
    logic [31:0]  data;
    int           polls = 0;
    do begin
      read_register(HOST_RESET_STATUS, status, data);
      polls++;
    end while (data[domain] && polls < 200);
    check(!data[domain], $sformatf("domain %0d still in reset", domain));
    // the crossing handshake follows the reset status by a few cycles
    repeat (20) @(posedge clk_host);
  endtask

  function automatic logic [31:0] domain_reset_value(int domain, logic [5:0] addr);
    return {16'hD000 | 16'(domain + 1), 10'd0, addr};
  endfunction

  function automatic byte unsigned domain_address(int domain, logic [5:0] addr);
    return {2'(domain + 1), addr};
  endfunction

  // TRACE EXPECTATIONS
  logic [31:0] core_time;

  always @(posedge clk_core) begin
    if (!rst_core_n) core_time <= '0;
    else             core_time <= core_time + 1;
  end

  typedef logic [71:0] entry_t;

  function automatic void expected_entries(core_events_t e, logic [31:0] stamp, ref entry_t list [$]);
    logic [31:0] t;
    t = stamp;
    if (e.frame_start || e.frame_end)
      list.push_back({t, 6'b000100, e.frame_end, e.frame_start,
                      e.frame_end ? e.completed : 16'd0, e.frame_start ? e.started : 16'd0});
    if (e.frame_drop)        list.push_back({t, 8'h14, 16'd0, e.frame_number});
    if (e.half_take)         list.push_back({t, 8'h21, 32'd0});
    if (e.half_release)      list.push_back({t, e.image_abandon ? 8'h23 : 8'h22, 16'd0, e.arb_conflicts});
    if (|e.link_locked)      list.push_back({t, 8'h31, 16'd0, e.link_locked});
    if (|e.link_lost)        list.push_back({t, 8'h32, 16'd0, e.link_lost});
    if (|e.link_realigned)   list.push_back({t, 8'h33, 16'd0, e.link_realigned});
    if (|e.lane_frame_commit) list.push_back({t, 8'h41, 20'd0, e.lane_frame_commit});
  endfunction

  function automatic core_events_t random_events(int kinds_wanted);
    core_events_t e;
    e = '0;
    if (kinds_wanted[0]) begin
      e.frame_start = 1'($urandom_range(1));
      e.frame_end   = !e.frame_start || 1'($urandom_range(1));
      e.started     = 16'($urandom);
      e.completed   = 16'($urandom);
    end
    if (kinds_wanted[1]) e.frame_drop = 1;
    e.frame_number = 16'($urandom);
    if (kinds_wanted[2]) e.half_take = 1;
    if (kinds_wanted[3]) begin
      e.half_release  = 1;
      e.image_abandon = 1'($urandom_range(1));
    end
    e.arb_conflicts = 16'($urandom);
    if (kinds_wanted[4]) e.link_locked       = 16'($urandom_range(65535, 1));
    if (kinds_wanted[5]) e.link_lost         = 16'($urandom_range(65535, 1));
    if (kinds_wanted[6]) e.link_realigned    = 16'($urandom_range(65535, 1));
    if (kinds_wanted[7]) e.lane_frame_commit = 12'($urandom_range(4095, 1));
    return e;
  endfunction

  // Drives one record per cycle, with gap idle cycles after each, and logs the expected entries.
  task automatic drive_events(input core_events_t records [$], input int gaps [$],
                              ref entry_t list [$], ref int records_driven []);
    foreach (records[i]) begin
      @(posedge clk_core);
      #0.1;
      core_events = records[i];
      expected_entries(records[i], core_time, list);
      records_driven[i] = list.size();
      @(posedge clk_core);
      #0.1;
      core_events = '0;
      repeat (gaps[i]) @(posedge clk_core);
    end
  endtask

  task automatic read_trace(input int first, input int count, output entry_t entries [$],
                            output byte unsigned status);
    logic [31:0]  words [$];
    byte unsigned write_status;
    entries = {};
    write_register(TRACE_INDEX, 32'(first), write_status);
    check(write_status == OK, "trace index write");
    burst_read(TRACE_DATA, 3 * count, words, status);
    if (words.size() != 3 * count) return;
    for (int i = 0; i < count; i++)
      entries.push_back({words[3*i+2][7:0], words[3*i+1], words[3*i]});
  endtask

  task automatic wait_trace_state(input logic [1:0] state);
    byte unsigned status;
    logic [31:0]  data;
    int           polls = 0;
    do begin
      read_register(TRACE_STATUS, status, data);
      polls++;
    end while (data[1:0] != state && polls < 2000);
    check(data[1:0] == state, $sformatf("trace state %0d, expected %0d", data[1:0], state));
  endtask

  // TESTS
  logic [31:0] mirror [3][64];

  task automatic reset_mirror(input int domain);
    for (int a = 0; a < 64; a++) mirror[domain][a] = domain_reset_value(domain, 6'(a));
  endtask

  task automatic test_host_registers();
    logic [31:0] identity;
    identity = 32'h524F_4301;
    if ($test$plusargs("plant_wrong_identity")) identity = 32'h524F_4300;
    expect_read(HOST_IDENTITY, OK, identity, "identity");
    expect_write(HOST_SCRATCH, 32'hCAFE_F00D, OK, "scratch");
    expect_read(HOST_SCRATCH, OK, 32'hCAFE_F00D, "scratch");
    expect_read(HOST_SOFT_RESET, OK, 32'd0, "soft reset value");
    expect_read(HOST_RESET_STATUS, OK, 32'h0000_0F00, "every domain and the host were in reset, none is now");
    expect_write(HOST_RESET_STATUS, 32'h0000_0F00, OK, "clear reset seen");
    expect_read(HOST_RESET_STATUS, OK, 32'd0, "reset seen cleared");
    expect_read(HOST_PLL_STATUS, OK, 32'h0000_0303, "PLLs locked, start-up counted as a loss");
    expect_write(HOST_PLL_STATUS, 32'h0000_0300, OK, "clear PLL loss");
    expect_read(HOST_PLL_STATUS, OK, 32'h0000_0003, "PLLs locked");
    pll_lock[1] = 1'b0;
    repeat (4) @(posedge clk_host);
    pll_lock[1] = 1'b1;
    expect_read(HOST_PLL_STATUS, OK, 32'h0000_0203, "PLL B loss kept");
    expect_write(HOST_PLL_STATUS, 32'h0000_0200, OK, "clear PLL loss");
    expect_read(HOST_PLL_STATUS, OK, 32'h0000_0003, "PLL loss cleared");
  endtask

  task automatic test_bad_command();
    byte unsigned reply [$];
    send('{8'h7F});
    receive(1, reply);
    check(reply.size() == 1 && reply[0] == BAD_COMMAND, "bad command answered");
    expect_read(HOST_SCRATCH, OK, 32'hCAFE_F00D, "command after a bad one");
  endtask

  // Writes and reads every domain, several commands queued at once.
  task automatic test_domain_registers();
    for (int domain = 0; domain < 3; domain++) begin
      logic [5:0]   addresses [$];
      logic [31:0]  values [$];
      byte unsigned reply [$];
      addresses = '{6'h00, 6'h05, 6'h1F, 6'h30, 6'h3F};
      foreach (addresses[i]) begin
        values.push_back($urandom);
        send('{WRITE, domain_address(domain, addresses[i]), values[i][7:0], values[i][15:8],
               values[i][23:16], values[i][31:24]});
      end
      foreach (addresses[i]) send('{READ, domain_address(domain, addresses[i])});
      receive(addresses.size() * 6, reply);
      if (reply.size() != addresses.size() * 6) continue;
      foreach (addresses[i]) begin
        int base;
        check(reply[i] == OK, $sformatf("domain %0d write 0x%02x status %0d", domain, addresses[i], reply[i]));
        base = addresses.size() + 5 * i;
        check(reply[base] == OK, $sformatf("domain %0d read status %0d", domain, reply[base]));
        check({reply[base+4], reply[base+3], reply[base+2], reply[base+1]} == values[i],
              $sformatf("domain %0d read 0x%02x data", domain, addresses[i]));
        mirror[domain][addresses[i]] = values[i];
      end
      expect_read(domain_address(domain, 6'h07), OK, mirror[domain][7], "untouched register");
    end
  endtask

  // SIWU# STROBES
  // The byte count of every strobe is compared with the counts at which replies end. It is taken
  // at the falling edge before the strobe's edge, so a byte taken on that edge counts too.
  bit siwu_watch = 0;
  int siwu_base;
  int siwu_reply_ends [$];
  int siwu_counts [$];

  always @(negedge clk_host) begin
    if (siwu_watch && rst_host_n && !usb_siwu_n) begin
      int  taken;
      bit  at_end;
      taken  = usb.bytes_written - siwu_base + int'(!usb_wr_n && !usb_txe_n);
      at_end = 0;
      foreach (siwu_reply_ends[i]) if (siwu_reply_ends[i] == taken) at_end = 1;
      siwu_counts.push_back(taken);
      check(at_end, $sformatf("SIWU# strobed after byte %0d, inside a reply", taken));
    end
  end

  // READ, BURST_READ of a link register, READ and WRITE queued together, with TXE# high on 40% of
  // the edges. The burst words come through the link crossing one by one, so the send FIFO runs
  // empty inside the burst reply.
  int siwu_rounds = 32;

  task automatic test_siwu_strobe();
    int stall_before;
    int total;
    int errors_before;
    void'($value$plusargs("siwu_rounds=%d", siwu_rounds));
    stall_before  = usb.tx_stall;
    usb.tx_stall  = 40;
    usb.to_host.delete();
    siwu_base     = usb.bytes_written;
    siwu_reply_ends.delete();
    siwu_counts.delete();
    // the reply before the rounds may still be waiting for its strobe
    siwu_reply_ends.push_back(0);
    total         = 0;
    errors_before = errors;
    siwu_watch    = 1;

    for (int round = 0; round < siwu_rounds; round++) begin
      byte unsigned  reply [$];
      logic [5:0]    first_addr;
      logic [5:0]    burst_addr;
      logic [5:0]    second_addr;
      logic [5:0]    write_addr;
      logic [31:0]   write_value;
      int            count;
      int            size;
      int            base;
      bit            strobed;
      first_addr  = 6'($urandom);
      burst_addr  = 6'($urandom);
      second_addr = 6'($urandom);
      write_addr  = 6'($urandom);
      write_value = $urandom;
      count       = $urandom_range(8, 2);
      size        = 5 + 4 * count + 1 + 5 + 1;

      send('{READ, domain_address(LINK, first_addr)});
      send('{BURST, domain_address(LINK, burst_addr), 8'(count), 8'd0});
      send('{READ, domain_address(LINK, second_addr)});
      send('{WRITE, domain_address(LINK, write_addr), write_value[7:0], write_value[15:8],
             write_value[23:16], write_value[31:24]});
      siwu_reply_ends.push_back(total + 5);
      siwu_reply_ends.push_back(total + 5 + 4 * count + 1);
      siwu_reply_ends.push_back(total + 5 + 4 * count + 1 + 5);
      siwu_reply_ends.push_back(total + size);
      receive(size, reply);
      total += size;

      // replies
      if (reply.size() == size) begin
        check(reply[0] == OK && {reply[4], reply[3], reply[2], reply[1]} == mirror[LINK][first_addr],
              $sformatf("round %0d: first read of link 0x%02x", round, first_addr));
        for (int i = 0; i < count; i++)
          check({reply[5+4*i+3], reply[5+4*i+2], reply[5+4*i+1], reply[5+4*i]} == mirror[LINK][burst_addr],
                $sformatf("round %0d: burst word %0d of link 0x%02x", round, i, burst_addr));
        base = 5 + 4 * count;
        check(reply[base] == OK, $sformatf("round %0d: burst status %0d", round, reply[base]));
        check(reply[base+1] == OK &&
              {reply[base+5], reply[base+4], reply[base+3], reply[base+2]} == mirror[LINK][second_addr],
              $sformatf("round %0d: second read of link 0x%02x", round, second_addr));
        check(reply[base+6] == OK, $sformatf("round %0d: write status %0d", round, reply[base+6]));
      end
      mirror[LINK][write_addr] = write_value;

      // strobe after the last reply
      strobed = 0;
      for (int cycle = 0; cycle < 40 && !strobed; cycle++) begin
        @(posedge clk_host);
        foreach (siwu_counts[i]) if (siwu_counts[i] == total) strobed = 1;
      end
      check(strobed, $sformatf("round %0d: no SIWU# strobe after its last reply", round));
    end

    siwu_watch   = 0;
    usb.tx_stall = stall_before;
    $display("SIWU# strobes: %0d rounds, %0d bytes, %0d strobes, %0d errors", siwu_rounds, total,
             siwu_counts.size(), errors - errors_before);
  endtask

  // A read of the lane domain while PLL B is unlocked and its clock is stopped, followed by the
  // soft reset write queued behind it.
  task automatic test_domain_held_in_reset();
    byte unsigned reply [$];
    realtime      start;
    pll_lock[1]    = 1'b0;
    lane_clock_run = 0;
    force_reset[LANE] = 1'b1;
    repeat (4) @(posedge clk_host);
    check(rst_lane_n, "lane reset stuck high with its clock stopped, as intended here");
    start = $realtime;
    send('{READ, domain_address(LANE, 6'h05)});
    send('{WRITE, HOST_SOFT_RESET, 8'h04, 8'h00, 8'h00, 8'h00});
    send('{READ, HOST_SOFT_RESET});
    receive(11, reply);
    if (reply.size() == 11) begin
      check(reply[0] == IN_RESET, $sformatf("lane read in reset gave status %0d", reply[0]));
      check({reply[4], reply[3], reply[2], reply[1]} == 0, "error reply carries zero data");
      check(reply[5] == OK, "soft reset write behind the failed read");
      check(reply[6] == OK && reply[7] == 8'h04, "soft reset reads back");
    end
    check($realtime - start < 3000.0, $sformatf("three commands took %0.0f ns", $realtime - start));
    send('{BURST, domain_address(LANE, 6'h00), 8'd3, 8'd0});
    receive(13, reply);
    if (reply.size() == 13) begin
      check(reply[12] == IN_RESET, "burst of a domain in reset ends with an error");
      foreach (reply[i]) if (i < 12) check(reply[i] == 0, "burst words after an error are zero");
    end
    lane_clock_run = 1;
    pll_lock[1]    = 1'b1;
    force_reset[LANE] = 1'b0;
    repeat (10) @(posedge clk_host);
    expect_read(domain_address(LANE, 6'h05), IN_RESET, 0, "soft reset still set");
    expect_write(HOST_SOFT_RESET, 0, OK, "soft reset release");
    wait_domain_up(LANE);
    reset_mirror(LANE);
    expect_read(domain_address(LANE, 6'h05), OK, mirror[LANE][5], "lane back after its reset");
    expect_write(HOST_RESET_STATUS, 32'h700, OK, "clear reset seen");
    expect_write(HOST_PLL_STATUS, 32'h300, OK, "clear PLL loss");
  endtask

  // A domain whose clock stops without any reset: the access times out and the port goes on.
  task automatic test_silent_clock_stop();
    realtime     start;
    logic [31:0] late_value;
    late_value = 32'h1357_9BDF;
    lane_clock_run = 0;
    repeat (4) @(posedge clk_host);
    start = $realtime;
    expect_write(domain_address(LANE, 6'h09), late_value, TIMEOUT, "write to a stopped lane clock");
    check($realtime - start < (TIMEOUT_CYCLES + 60) * 16.667,
          $sformatf("timeout reply after %0.0f ns", $realtime - start));
    expect_write(HOST_SCRATCH, 32'h0BAD_CAFE, OK, "host write after a timeout");
    expect_read(HOST_SCRATCH, OK, 32'h0BAD_CAFE, "host read after a timeout");
    expect_read(domain_address(LANE, 6'h09), TIMEOUT, 0, "crossing still busy");
    expect_read(domain_address(LINK, 6'h05), OK, mirror[LINK][5], "other domains unaffected");
    lane_clock_run = 1;
    repeat (40) @(posedge clk_host);
    mirror[LANE][9] = late_value;
    expect_read(domain_address(LANE, 6'h09), OK, late_value, "abandoned write took effect late");
  endtask

  // A domain that never acknowledges, cleared by its soft reset.
  task automatic test_hung_domain();
    link_registers.hang = 1;
    expect_read(domain_address(LINK, 6'h02), TIMEOUT, 0, "hung link");
    expect_write(HOST_SCRATCH, 32'h1234_5678, OK, "host write after the hang");
    expect_write(HOST_SOFT_RESET, 32'h1, OK, "soft reset with a request in flight");
    link_registers.hang = 0;
    expect_read(domain_address(LINK, 6'h02), IN_RESET, 0, "link in soft reset");
    expect_write(HOST_SOFT_RESET, 32'h0, OK, "soft reset release");
    wait_domain_up(LINK);
    reset_mirror(LINK);
    expect_read(domain_address(LINK, 6'h02), OK, mirror[LINK][2], "link back after the hang");
  endtask

  // The domain's reset rises while its port holds a request.
  task automatic test_reset_mid_request();
    for (int domain = 0; domain < 3; domain++) begin
      byte unsigned reply [$];
      int           requests_before;
      requests_before = domain == LINK ? link_registers.requests :
                        domain == CORE ? core_registers.requests : lane_registers.requests;
      if (domain == LINK) link_registers.hang = 1;
      if (domain == CORE) core_registers.hang = 1;
      if (domain == LANE) lane_registers.hang = 1;
      send('{READ, domain_address(domain, 6'h11)});
      fork
        begin
          while ((domain == LINK ? link_registers.requests :
                  domain == CORE ? core_registers.requests : lane_registers.requests) == requests_before)
            @(posedge clk_host);
          repeat (3) @(posedge clk_host);
          force_reset[domain] = 1'b1;
        end
      join
      receive(5, reply);
      check(reply.size() == 5 && reply[0] == IN_RESET,
            $sformatf("domain %0d reset mid-request gave status %0d", domain, reply.size() ? reply[0] : -1));
      if (domain == LINK) link_registers.hang = 0;
      if (domain == CORE) core_registers.hang = 0;
      if (domain == LANE) lane_registers.hang = 0;
      repeat (10) @(posedge clk_host);
      force_reset[domain] = 1'b0;
      wait_domain_up(domain);
      reset_mirror(domain);
      expect_read(domain_address(domain, 6'h11), OK, mirror[domain][17], "after reset mid-request");
    end
  endtask

  // Reads queued across the end of a reset: every reply is an error or good data, and over the
  // sweep one access starts in the first host cycle the domain is up.
  int first_start_offset [3];

  task automatic test_first_cycle_after_reset();
    for (int domain = 0; domain < 3; domain++) begin
      int best;
      best = 1000;
      for (int phase = 0; phase < 128 && best != 0; phase++) begin
        byte unsigned reply [$];
        int           up_cycle;
        int           start_cycle;
        int           cycle;
        bit           seen_up;
        force_reset[domain] = 1'b1;
        repeat (30) @(posedge clk_host);
        repeat (40) send('{READ, domain_address(domain, 6'h31)});
        repeat (phase) @(posedge clk_host);
        force_reset[domain] = 1'b0;
        up_cycle    = -1;
        start_cycle = -1;
        seen_up     = 0;
        cycle       = 0;
        while (start_cycle < 0 && cycle < 4000) begin
          @(posedge clk_host);
          #0.1;
          if (!seen_up && !dut.domain_blocked[domain]) begin
            seen_up  = 1;
            up_cycle = cycle;
          end
          if (dut.domain_start[domain]) start_cycle = cycle;
          cycle++;
        end
        receive(200, reply);
        if (reply.size() == 200) begin
          for (int i = 0; i < 40; i++) begin
            logic [31:0] data;
            data = {reply[5*i+4], reply[5*i+3], reply[5*i+2], reply[5*i+1]};
            check(reply[5*i] == IN_RESET || (reply[5*i] == OK && data == mirror[domain][6'h31]),
                  $sformatf("domain %0d phase %0d reply %0d status %0d data 0x%08x",
                            domain, phase, i, reply[5*i], data));
          end
        end
        if (start_cycle >= 0 && up_cycle >= 0 && start_cycle - up_cycle < best)
          best = start_cycle - up_cycle;
      end
      first_start_offset[domain] = best;
      check(best == 0, $sformatf("domain %0d: earliest access started %0d cycles after the domain was up",
                                 domain, best));
    end
  endtask

  // The host reset ends with a command already waiting in the FT232H.
  task automatic test_host_reset();
    byte unsigned reply [$];
    host_reset_request = 1;
    repeat (4) @(posedge clk_host);
    usb.to_host.delete();
    send('{READ, HOST_IDENTITY});
    send('{READ, HOST_SCRATCH});
    host_reset_request = 0;
    receive(10, reply);
    check(reply.size() == 10 && reply[0] == OK && {reply[4], reply[3], reply[2], reply[1]} == 32'h524F_4301,
          "identity read in the first cycle after the host reset");
    check(reply.size() == 10 && reply[5] == OK && {reply[9], reply[8], reply[7], reply[6]} == 0,
          "scratch back to its reset value");
    expect_write(HOST_RESET_STATUS, 32'h700, OK, "clear reset seen");
  endtask

  // HOST DOMAIN RESET CHECKS
  // While the host domain is in reset no register port sees a request, every FT232H control is
  // high and the bus is released.
  logic host_domain_rst_n;
  assign host_domain_rst_n = dut.host_domain_rst_n;

  always @(posedge clk_link) check(!(link_reg_req && !host_domain_rst_n), "link request during a host reset");
  always @(posedge clk_core) check(!(core_reg_req && !host_domain_rst_n), "core request during a host reset");
  always @(posedge clk_lane) check(!(lane_reg_req && !host_domain_rst_n), "lane request during a host reset");

  always @(posedge clk_ref) begin
    if (!host_domain_rst_n)
      check({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} == 4'hF && usb_data_release == 8'hFF,
            "FT232H pins active during a host reset");
    check(usb_data_release == {8{usb_data_release[0]}}, "data pins disagree on the bus direction");
  end

  // Counts host cycles from a rising edge of the host domain reset to the first OE# low.
  task automatic count_to_first_read(output int edges);
    edges = 0;
    do begin
      @(posedge clk_host);
      edges++;
      #0.1;
    end while (usb_oe_n && edges < 1000);
  endtask

  // usb_clk stops in mid-traffic with a core read in flight, and restarts after 2 us. A read
  // already waiting in the FT232H is the first access after the reset.
  int usb_release_edges;
  int usb_first_read_edges;

  task automatic test_usb_clock_stop();
    realtime     stopped_at;
    realtime     asserted_at;
    realtime     returned_at;
    int          requests_before;
    int          edges;
    byte unsigned reply [$];
    logic [31:0] value;
    value = 32'hC0DE_0015;
    expect_write(domain_address(CORE, 6'h15), value, OK, "core register before the stop");
    mirror[CORE][6'h15] = value;
    expect_write(HOST_SCRATCH, 32'h5555_AAAA, OK, "scratch before the stop");
    expect_write(HOST_RESET_STATUS, 32'hF00, OK, "clear reset seen");
    requests_before = core_registers.requests;
    for (int i = 0; i < 30; i++) send('{READ, domain_address(CORE, 6'h15)});
    while (core_registers.requests < requests_before + 3) @(posedge clk_core);
    usb.clock_run = 0;
    stopped_at = usb.last_edge;
    @(negedge host_domain_rst_n);
    asserted_at = $realtime;
    check(asserted_at - stopped_at <= 800.0,
          $sformatf("host reset %0.0f ns after the last usb_clk edge", asserted_at - stopped_at));
    #1;
    check(!dut.link_crossing.host_ready && !dut.core_crossing.host_ready && !dut.lane_crossing.host_ready,
          "crossings up on the host side while usb_clk is stopped");
    #(2000.0 - ($realtime - stopped_at));
    check(!dut.core_crossing.domain_ready, "core side of the crossing up while usb_clk is stopped");
    usb.to_device.delete();
    usb.to_host.delete();
    send('{READ, domain_address(CORE, 6'h15)});
    usb.clock_run = 1;
    @(posedge clk_host);
    returned_at = $realtime;
    wait (!dut.usb_clock_lost);
    edges = 0;
    while (!host_domain_rst_n) begin
      @(posedge clk_host);
      edges++;
      #0.1;
    end
    usb_release_edges = edges;
    check(edges == 34, $sformatf("host reset released %0d edges after the clock was seen", edges));
    check($realtime - returned_at <= 50 * 16.667,
          $sformatf("host reset released %0.0f ns after the clock returned", $realtime - returned_at));
    count_to_first_read(edges);
    usb_first_read_edges = edges;
    check(edges == 17 || (usb.rx_stall != 0 && edges > 17),
          $sformatf("first OE# low %0d edges after the host reset", edges));
    receive(5, reply);
    check(reply.size() == 5 && reply[0] == OK && {reply[4], reply[3], reply[2], reply[1]} == value,
          "first core read after the usb_clk stop");
    expect_read(HOST_SCRATCH, OK, 32'd0, "scratch reset by the usb_clk stop");
    // every sticky bit starts set after a host reset
    expect_read(HOST_RESET_STATUS, OK, 32'h0000_0F00, "host reset seen");
    expect_write(HOST_RESET_STATUS, 32'h800, OK, "clear host reset seen");
    expect_read(HOST_RESET_STATUS, OK, 32'h0000_0700, "host reset seen cleared alone");
    expect_write(HOST_RESET_STATUS, 32'h700, OK, "clear domain reset seen");
    expect_read(domain_address(CORE, 6'h15), OK, value, "core read after the stop");
  endtask

  // A stop shorter than the detection bound only pauses the host domain.
  task automatic test_usb_clock_pause();
    expect_write(HOST_RESET_STATUS, 32'hF00, OK, "clear reset seen");
    send('{READ, HOST_IDENTITY});
    repeat (2) @(posedge clk_host);
    usb.clock_run = 0;
    #400.0;
    usb.clock_run = 1;
    begin
      byte unsigned reply [$];
      receive(5, reply);
      check(reply.size() == 5 && reply[0] == OK && {reply[4], reply[3], reply[2], reply[1]} == 32'h524F_4301,
            "read across a 400 ns pause of usb_clk");
    end
    expect_read(HOST_RESET_STATUS, OK, 32'h0000_0000, "no host reset from a short pause");
  endtask

  // The host reset command with a core soft reset set and reads waiting behind its reply.
  int command_reset_cycles;
  int command_first_read_edges;

  task automatic test_host_reset_command();
    byte unsigned reply [$];
    realtime      siwu_edge;
    realtime      asserted_at;
    int           low_cycles;
    bit           other_soft_reset;
    logic [31:0]  value;
    // the core soft reset returns the core register to its reset value
    value = domain_reset_value(CORE, 6'h02);
    expect_write(domain_address(CORE, 6'h02), 32'hC0DE_0022, OK, "core register before the command");
    expect_write(HOST_SOFT_RESET, 32'h2, OK, "core held by its soft reset");
    reset_mirror(CORE);
    expect_write(HOST_SCRATCH, 32'h1234_5678, OK, "scratch before the command");
    expect_write(HOST_RESET_STATUS, 32'hF00, OK, "clear reset seen");
    other_soft_reset = 0;
    siwu_edge = 0;
    fork
      begin
        send('{WRITE, HOST_SOFT_RESET, 8'h0F, 8'h00, 8'h00, 8'h00});
        receive(1, reply);
        check(reply.size() == 1 && reply[0] == OK, "host reset command answered OK");
        send('{READ, domain_address(CORE, 6'h02)});
        send('{READ, HOST_SCRATCH});
        send('{READ, HOST_SOFT_RESET});
      end
      begin
        while (host_domain_rst_n) begin
          @(posedge clk_host);
          if (soft_reset_link || soft_reset_lane) other_soft_reset = 1;
          if (!usb_siwu_n) siwu_edge = $realtime;
          #0.1;
        end
        asserted_at = $realtime;
        low_cycles = 0;
        while (!host_domain_rst_n) begin
          @(posedge clk_host);
          low_cycles++;
          #0.1;
        end
      end
    join
    command_reset_cycles = low_cycles;
    check(!other_soft_reset, "bits 2:0 of the host reset command were taken");
    check(siwu_edge > 0 && asserted_at - siwu_edge < 17.0,
          $sformatf("host reset %0.1f ns after the SIWU# edge", asserted_at - siwu_edge));
    check(low_cycles == 32, $sformatf("host reset held for %0d cycles", low_cycles));
    count_to_first_read(command_first_read_edges);
    check(command_first_read_edges == 17 || (usb.rx_stall != 0 && command_first_read_edges > 17),
          $sformatf("first OE# low %0d edges after the host reset", command_first_read_edges));
    receive(15, reply);
    check(reply.size() == 15 && reply[0] == OK && {reply[4], reply[3], reply[2], reply[1]} == value,
          "first access after the command is a core read");
    check(reply.size() == 15 && reply[5] == OK && {reply[9], reply[8], reply[7], reply[6]} == 0,
          "scratch reset by the command");
    check(reply.size() == 15 && reply[10] == OK && {reply[14], reply[13], reply[12], reply[11]} == 0,
          "soft resets released by the command");
    expect_read(HOST_RESET_STATUS, OK, 32'h0000_0F00, "host reset seen");
    expect_write(HOST_RESET_STATUS, 32'hF00, OK, "clear reset seen");
  endtask

  // A window around a code match, with several kinds in one cycle.
  task automatic test_trace_window();
    core_events_t records [$];
    int           gaps [$];
    entry_t       list [$];
    int           driven [];
    entry_t       read_back [$];
    byte unsigned status;
    int           trigger;
    int           first;
    records = {};
    for (int i = 0; i < 8; i++) begin
      records.push_back(random_events(i == 1 ? 8'h01 : 1 << i));
      gaps.push_back(2);
    end
    records.push_back(random_events(8'b1111_1101));
    gaps.push_back(12);
    records.push_back(random_events(8'b0000_0010));
    gaps.push_back(3);
    for (int i = 0; i < 6; i++) begin
      records.push_back(random_events(8'b1000_0001));
      gaps.push_back(1);
    end
    driven = new[records.size()];
    expect_write(TRACE_PRE, 5, OK, "pre count");
    expect_write(TRACE_POST, 6, OK, "post count");
    expect_write(TRACE_MATCH, 32'h0001_FF14, OK, "match on frame drop");
    expect_write(TRACE_CONTROL, 1, OK, "arm");
    wait_trace_state(2'd1);
    drive_events(records, gaps, list, driven);
    wait_trace_state(2'd3);
    trigger = driven[9] - 1;
    first   = trigger - 5;
    expect_read(TRACE_LENGTH, OK, 12, "window length");
    expect_read(TRACE_POSITION, OK, 5, "trigger position");
    expect_read(TRACE_LOST, OK, 0, "nothing lost");
    read_trace(0, 12, read_back, status);
    check(status == OK, "trace burst status");
    foreach (read_back[i])
      check(read_back[i] == list[first + i],
            $sformatf("window entry %0d is %018x, expected %018x", i, read_back[i], list[first + i]));
    check(list[trigger][39:32] == 8'h14, "trigger entry is the drop");
  endtask

  // More events than the FIFO holds: the losses are counted and the rest arrive in order.
  task automatic test_trace_burst();
    core_events_t records [$];
    int           gaps [$];
    entry_t       list [$];
    int           driven [];
    entry_t       read_back [$];
    byte unsigned status;
    logic [31:0]  length;
    logic [31:0]  lost;
    int           position;
    for (int i = 0; i < 40; i++) begin
      records.push_back(random_events(8'hFF));
      gaps.push_back(0);
    end
    for (int i = 0; i < 20; i++) begin
      records.push_back(random_events(1 << (i % 8)));
      gaps.push_back(4);
    end
    driven = new[records.size()];
    expect_write(TRACE_PRE, 0, OK, "pre count");
    expect_write(TRACE_POST, 8191, OK, "post count");
    expect_write(TRACE_MATCH, 0, OK, "no match");
    expect_write(TRACE_LOST, 0, OK, "clear lost");
    expect_write(TRACE_CONTROL, 1, OK, "arm");
    expect_write(TRACE_CONTROL, 2, OK, "host trigger");
    wait_trace_state(2'd2);
    drive_events(records, gaps, list, driven);
    repeat (200) @(posedge clk_core);
    expect_write(TRACE_CONTROL, 4, OK, "stop");
    wait_trace_state(2'd3);
    read_register(TRACE_LENGTH, status, length);
    read_register(TRACE_LOST, status, lost);
    $display("trace burst: %0d events offered, %0d captured, %0d lost", list.size(), length - 1, lost);
    check(lost > 0, "the burst overflowed the event FIFO");
    check(length - 1 + lost == list.size(), "every event captured or counted as lost");
    read_trace(0, int'(length), read_back, status);
    check(status == OK && read_back.size() == length, "trace read back");
    if (read_back.size() == 0) return;
    check(read_back[0][39:32] == 8'hF1, "first entry is the host trigger");
    position = 0;
    for (int i = 1; i < read_back.size(); i++) begin
      while (position < list.size() && list[position] != read_back[i]) position++;
      check(position < list.size(), $sformatf("entry %0d out of order or unknown", i));
      position++;
    end
  endtask

  // Reads of the window while the post-trigger capture goes on.
  task automatic test_trace_read_during_capture();
    core_events_t records [$];
    int           gaps [$];
    entry_t       list [$];
    int           driven [];
    int           compared = 0;
    int           passes = 0;
    for (int i = 0; i < 700; i++) begin
      records.push_back(random_events(1 << $urandom_range(7)));
      gaps.push_back(10);
    end
    driven = new[records.size()];
    expect_write(TRACE_PRE, 0, OK, "pre count");
    expect_write(TRACE_POST, 600, OK, "post count");
    expect_write(TRACE_CONTROL, 1, OK, "arm");
    expect_write(TRACE_CONTROL, 2, OK, "host trigger");
    wait_trace_state(2'd2);
    fork
      drive_events(records, gaps, list, driven);
      begin
        byte unsigned status;
        logic [31:0]  length;
        logic [31:0]  state;
        int           done_reads;
        done_reads = 0;
        while (done_reads < 2) begin
          entry_t read_back [$];
          read_register(TRACE_STATUS, status, state);
          if (state[1:0] == 2'd3) done_reads++;
          read_register(TRACE_LENGTH, status, length);
          if (length > 1) begin
            int first;
            int count;
            first = passes * 37 % (int'(length) - 1);
            count = int'(length) - first > 24 ? 24 : int'(length) - first;
            read_trace(first, count, read_back, status);
            foreach (read_back[i]) begin
              int index;
              index = first + i;
              if (index == 0) check(read_back[i][39:32] == 8'hF1, "host trigger entry");
              else check(index - 1 < list.size() && read_back[i] == list[index - 1],
                         $sformatf("entry %0d read during capture", index));
              compared++;
            end
          end
          passes++;
        end
        check(length == 601, $sformatf("final length %0d", length));
      end
    join
    $display("trace read during capture: %0d entries compared in %0d passes", compared, passes);
  endtask

  // SIWU# AT REPLY ENDS
  // Groups of a READ, a BURST_READ of a link register, a READ and a WRITE go out together while
  // TXE# is high on 40% of the edges. Every SIWU# strobe must fall where a reply ends, with the
  // bytes of the whole group taken.
  int          siwu_bytes [$];   // bytes taken before each strobe
  bit          group_watch = 0;

  // SIWU# set at a rising edge is sampled by the FT232H at the next one, so the count at the
  // falling edge between them is what that strobe follows.
  always @(negedge clk_host) if (group_watch && !usb_siwu_n) siwu_bytes.push_back(usb.bytes_written);

  task automatic test_siwu_reply_end();
    int           stall_before;
    int           misplaced = 0;
    int           strobes = 0;
    stall_before = usb.tx_stall;
    usb.tx_stall = 40;
    for (int group = 0; group < 24; group++) begin
      int           count;
      int           start;
      int           ends [$];
      byte unsigned reply [$];
      count = $urandom_range(8, 2);
      repeat (10) @(posedge clk_host);
      start = usb.bytes_written;
      ends  = '{start + 5, start + 5 + 4 * count + 1, start + 5 + 4 * count + 6,
                start + 5 + 4 * count + 7};
      siwu_bytes.delete();
      group_watch = 1;
      send('{READ, domain_address(LINK, 6'h05)});
      send('{BURST, domain_address(LINK, 6'h06), 8'(count), 8'd0});
      send('{READ, domain_address(LINK, 6'h07)});
      send('{WRITE, HOST_SCRATCH, 8'h5A, 8'hA5, 8'h00, 8'h00});
      receive(4 * count + 12, reply);
      repeat (20) @(posedge clk_host);
      group_watch = 0;
      if (reply.size() == 4 * count + 12)
        check(reply[0] == OK && reply[4 * count + 5] == OK && reply[4 * count + 6] == OK &&
              reply[4 * count + 11] == OK, $sformatf("group %0d statuses", group));
      foreach (siwu_bytes[i]) begin
        strobes++;
        if (!(siwu_bytes[i] inside {ends})) begin
          misplaced++;
          check(0, $sformatf("group %0d: SIWU# after byte %0d, inside a reply (burst of %0d)",
                             group, siwu_bytes[i] - start, count));
        end
      end
      check(siwu_bytes.size() != 0 && siwu_bytes[$] == ends[3],
            $sformatf("group %0d: no SIWU# after the last reply", group));
    end
    usb.tx_stall = stall_before;
    $display("SIWU# at reply ends: %0d strobes in 24 groups, %0d inside a reply", strobes, misplaced);
  endtask

  // Run from its own process, which keeps the main sequence within what Verilator splits safely.
  event siwu_start;
  event siwu_done;

  initial forever begin
    @(siwu_start);
    test_siwu_reply_end();
    -> siwu_done;
  end

  // RUN
  initial begin
    if ($test$plusargs("stall")) begin
      usb.rx_stall = 20;
      usb.tx_stall = 20;
    end
    for (int d = 0; d < 3; d++) reset_mirror(d);
    repeat (10) @(posedge clk_host);
    host_reset_request = 0;
    force_reset = '0;
    repeat (40) @(posedge clk_host);

    if ($test$plusargs("siwu_only")) begin
      test_siwu_strobe();
    end else begin
      test_host_registers();
      test_bad_command();
      test_domain_registers();
      test_siwu_strobe();
      -> siwu_start;
      @(siwu_done);
      test_domain_held_in_reset();
      test_silent_clock_stop();
      test_hung_domain();
      test_reset_mid_request();
      test_first_cycle_after_reset();
      test_host_reset();
      test_usb_clock_pause();
      test_usb_clock_stop();
      test_host_reset_command();
      test_trace_window();
      test_trace_burst();
      test_trace_read_during_capture();
    end

    repeat (20) @(posedge clk_host);
    errors += usb.errors + link_registers.errors + core_registers.errors + lane_registers.errors;
    $display("host: %0d checks, %0d errors, FT232H %0d bytes in, %0d out, %0d SIWU strobes",
             checks, errors, usb.bytes_read, usb.bytes_written, usb.siwu_strobes);
    $display("first access after reset, host cycles after up: link %0d, core %0d, lane %0d",
             first_start_offset[LINK], first_start_offset[CORE], first_start_offset[LANE]);
    $display("host reset: usb_clk release %0d edges after the clock was seen, command reset %0d cycles, first OE# %0d and %0d edges after",
             usb_release_edges, command_reset_cycles, usb_first_read_edges, command_first_read_edges);
    if (errors != 0) $fatal(1, "tb_host FAILED");
    $display("tb_host PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_host timed out");
  end

endmodule
