`timescale 1ns / 1ps
// Testbench of roc_trace on its own register port: first cycle after reset, the lost counter and lane switch events lost in resets.
module tb_trace;
  import roc_pkg::*;

  logic         clk_core = 0;
  logic         rst_core_n = 0;
  core_events_t core_events = '0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  always #10 clk_core = ~clk_core;

  // lane side, standing in for the lane registers
  logic         clk_lane = 0;
  logic         rst_lane_n = 0;
  logic         switch_valid = 0;
  logic [31:0]  switch_event = '0;
  logic         switch_lost = 0;
  logic         switch_ready;

  always #3.333 clk_lane = ~clk_lane;

  roc_trace dut (
    .clk_core (clk_core), .rst_core_n (rst_core_n), .core_events (core_events),
    .clk_lane (clk_lane), .rst_lane_n (rst_lane_n), .switch_valid (switch_valid),
    .switch_event (switch_event), .switch_lost (switch_lost), .switch_ready (switch_ready),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata)
  );

  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("%t FAIL %s", $realtime, message);
    end
  endfunction

  task automatic access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int cycles = 0;
    reg_req   = 1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(posedge clk_core);
    #1;
    reg_req = 0;
    while (!reg_ack && cycles < 20) begin
      @(posedge clk_core);
      #1;
      cycles++;
    end
    check(reg_ack, $sformatf("no acknowledge for 0x%02x", addr));
    check(cycles < 16, $sformatf("acknowledge after %0d cycles", cycles + 1));
    rdata = reg_rdata;
  endtask

  // LANE SIDE
  // Offers one transfer and returns once the trace has taken it on the lane clock.
  task automatic offer(input logic [31:0] value);
    int cycles = 0;
    @(negedge clk_lane);
    switch_valid = 1;
    switch_event = value;
    switch_lost  = 0;
    while (!switch_ready && cycles < 2000) begin
      @(negedge clk_lane);
      cycles++;
    end
    @(negedge clk_lane);
    switch_valid = 0;
    check(cycles < 2000, $sformatf("transfer %08x never taken", value));
  endtask

  task automatic wait_ready();
    int cycles = 0;
    @(negedge clk_lane);
    while (!switch_ready && cycles < 2000) begin
      @(negedge clk_lane);
      cycles++;
    end
    check(switch_ready, "lane side never ready again");
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1;
  endtask

  task automatic expect_lost(input int expected, input string after);
    logic [31:0] value;
    repeat (40) @(posedge clk_core);
    #1;
    access(0, 6'h27, 0, value);
    check(value == 32'(expected), $sformatf("TRACE_LOST %0d after %s, expected %0d", value, after, expected));
  endtask

  // Entries of the window with code 0x42.
  task automatic switch_entries(output int count);
    logic [31:0] length, word;
    count = 0;
    access(0, 6'h25, 0, length);
    access(1, 6'h28, 0, word);
    for (int i = 0; i < int'(length); i++) begin
      logic [31:0] words [3];
      for (int w = 0; w < 3; w++) access(0, 6'h29, 0, words[w]);
      if (words[1][7:0] == 8'h42) count++;
    end
  endtask

  logic [31:0] value;
  int          clears = 0;
  int          entries;

  // DRAIN EDGES
  // Lane clock edges since the release of the core reset, and the edge of the last transfer taken.
  localparam int DRAIN_LAST_EDGE = 69;   // last edge at which the drain takes a transfer

  int lane_edges = 0;
  int last_taken_edge = -1;

  always @(posedge clk_lane) begin
    lane_edges++;
    if (switch_valid && switch_ready) last_taken_edge = lane_edges;
  end

  always @(posedge rst_core_n) lane_edges = 0;

  initial begin
    repeat (5) @(posedge clk_core);
    #1;
    rst_core_n = 1;
    rst_lane_n = 1;

    // REGISTER ACCESS IN THE FIRST CYCLE AFTER RESET
    access(1, 6'h23, 32'd7, value);
    access(0, 6'h23, 0, value);
    check(value == 7, "pre count written in the first cycle after reset");
    access(0, 6'h21, 0, value);
    check(value == 0, "idle after reset");

    // PRE COUNT LARGER THAN THE ENTRIES SEEN
    access(1, 6'h24, 32'd2, value);
    access(1, 6'h20, 32'd1, value);
    for (int i = 0; i < 3; i++) begin
      @(posedge clk_core);
      #1;
      core_events.half_take = 1;
      @(posedge clk_core);
      #1;
      core_events.half_take = 0;
    end
    repeat (10) @(posedge clk_core);
    #1;
    access(1, 6'h20, 32'd2, value);
    repeat (10) @(posedge clk_core);
    #1;
    access(0, 6'h26, 0, value);
    check(value == 3, $sformatf("trigger position %0d with 3 entries before the trigger", value));
    access(0, 6'h25, 0, value);
    check(value == 4, $sformatf("length %0d before post entries", value));

    // CLEAR OF THE LOST COUNTER IN A CYCLE WITH A LOSS
    access(1, 6'h24, 32'd8191, value);
    access(1, 6'h20, 32'd3, value);
    repeat (5) @(posedge clk_core);
    #1;
    core_events.half_take         = 1;
    core_events.half_release      = 1;
    core_events.link_lost         = 16'h0001;
    core_events.lane_frame_commit = 12'h001;
    for (int i = 0; i < 60; i++) begin
      logic [3:0] lost_in_cycle;
      lost_in_cycle = dut.lost_now;
      if (lost_in_cycle != 0 && clears < 3) begin
        reg_req   = 1;
        reg_write = 1;
        reg_addr  = 6'h27;
        @(posedge clk_core);
        #1;
        reg_req = 0;
        check(dut.lost_count == 32'(lost_in_cycle),
              $sformatf("lost count %0d after a clear in a cycle losing %0d", dut.lost_count, lost_in_cycle));
        clears++;
      end else begin
        @(posedge clk_core);
        #1;
      end
    end
    core_events = '0;
    check(clears == 3, "clears raced against losses");
    access(0, 6'h27, 0, value);
    check(value > 0, "losses after the last clear counted");

    // LANE SWITCH EVENTS LOST IN RESETS
    // An event taken on the lane side and still in the crossing at a core reset counts one
    // loss after the reset, in any capture state, and the lane side waits until that count
    // has crossed.
    core_events = '0;
    access(1, 6'h20, 32'd1, value);
    access(1, 6'h27, 0, value);
    wait_ready();
    offer(32'h3C00_0123);
    core_reset(3);
    check(!switch_ready || dut.drain_ready, "lane side ready to send while its event is lost");
    expect_lost(1, "an event in the crossing at a core reset");
    wait_ready();

    // an event fully taken before a core reset is not counted
    access(1, 6'h20, 32'd1, value);
    offer(32'h3C00_0124);
    wait_ready();
    repeat (5) @(posedge clk_core);
    switch_entries(entries);
    check(entries == 1, $sformatf("%0d switch entries before the core reset", entries));
    core_reset(3);
    expect_lost(0, "a core reset with nothing in the crossing");

    // an event offered during a core reset is taken at once and counted
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (4) @(negedge clk_lane);
    offer(32'h3C00_0125);
    check(!rst_core_n, "event not taken during the core reset");
    @(negedge clk_core);
    rst_core_n = 1;
    wait_ready();
    expect_lost(1, "an event offered during a core reset");
    switch_entries(entries);
    check(entries == 0, $sformatf("%0d switch entries of an event taken in a core reset", entries));

    // The drain runs on for a fixed number of lane cycles after the release. Events taken up to
    // its last edge are counted, later ones cross and are written.
    begin
      int last_counted = -1;
      int first_written = -1;
      for (int delay = 60; delay < 76; delay++) begin
        int taken_edge;
        core_reset(3);
        fork
          access(1, 6'h20, 32'd1, value);
          begin
            repeat (delay) @(posedge clk_lane);
            offer(32'h3C00_0200 + 32'(delay));
          end
        join
        taken_edge = last_taken_edge;
        wait_ready();
        repeat (40) @(posedge clk_core);
        #1;
        access(0, 6'h27, 0, value);
        switch_entries(entries);
        check(entries + int'(value) == 1,
              $sformatf("event taken %0d lane cycles after a core reset: %0d entries, %0d lost", taken_edge,
                        entries, value));
        if (value == 1) last_counted = taken_edge;
        else if (first_written < 0) first_written = taken_edge;
      end
      $display("drain after a core reset: counted up to %0d lane cycles, written from %0d", last_counted,
               first_written);
      check(last_counted == DRAIN_LAST_EDGE && first_written > last_counted,
            $sformatf("events counted up to lane edge %0d after the release, expected %0d", last_counted,
                      DRAIN_LAST_EDGE));
    end

    // a second core reset before the count has crossed counts the loss once
    offer(32'h3C00_0126);
    core_reset(3);
    repeat (2) @(posedge clk_core);
    core_reset(3);
    expect_lost(1, "two core resets over one lost event");
    wait_ready();

    // a transfer in the crossing at a lane reset still arrives, and the count of 5 that the
    // lane registers send after the reset is added while idle
    access(1, 6'h27, 0, value);
    access(1, 6'h20, 32'd1, value);
    offer(32'h3C00_0127);
    @(negedge clk_lane);
    rst_lane_n = 0;
    repeat (3) @(negedge clk_lane);
    check(!switch_ready, "ready during a lane reset");
    repeat (7) @(negedge clk_lane);
    rst_lane_n = 1;
    expect_lost(0, "a lane reset");
    switch_entries(entries);
    check(entries == 1, $sformatf("%0d switch entries after a lane reset over one transfer", entries));
    wait_ready();
    access(1, 6'h20, 32'd4, value);
    offer(32'hF000_0005);
    expect_lost(5, "a count of 5 from the lane registers while idle");

    // and while armed, where a count makes no entry
    access(1, 6'h20, 32'd1, value);
    offer(32'hF000_0003);
    offer(32'h3C00_0128);
    wait_ready();
    expect_lost(8, "a count of 3 while armed");
    switch_entries(entries);
    check(entries == 1, $sformatf("%0d switch entries with a count and an event", entries));

    if (errors != 0) $fatal(1, "tb_trace FAILED");
    $display("tb_trace PASSED");
    $finish;
  end

endmodule
