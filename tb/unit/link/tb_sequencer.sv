`timescale 1ps/1ps
// Unit testbench of the train period and of the ASIC command pair through link resets.
module tb_sequencer;

  import roc_pkg::*;

  localparam int PERIOD       = 1_000;
  localparam int BURST        = 40;
  localparam int TRAIN_LIMIT  = 200;
  localparam int ECLK_HALF_PS = 2857;
  localparam int CYCLE_PS     = 4 * ECLK_HALF_PS;
  localparam int CORE_HALF_PS = 10_000;

  // ---------------------------------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------------------------------
  // clk_link stops low while link_run is clear and the edge clock keeps running, as with the
  // divider held in reset.
  logic eclk_link, clk_link, clk_core;
  logic link_run;
  logic rst_link_n, rst_core_n, gearing_reset;

  initial begin
    eclk_link = 1'b0;
    forever #(ECLK_HALF_PS) eclk_link = ~eclk_link;
  end

  initial begin
    clk_link = 1'b0;
    forever #(2 * ECLK_HALF_PS) if (link_run || clk_link) clk_link = ~clk_link;
  end

  initial begin
    clk_core = 1'b0;
    #3_333;
    forever #(CORE_HALF_PS) clk_core = ~clk_core;
  end

  // ---------------------------------------------------------------------------------------
  // DESIGN
  // ---------------------------------------------------------------------------------------
  logic                      asic_clk_pad, asic_cmd_pad;
  logic [LINKS-1:0]          bridge_valid;
  logic                      reg_req, reg_write, reg_ack;
  logic [5:0]                reg_addr;
  logic [31:0]               reg_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  bridge_entry_t [LINKS-1:0] bridge_entry;
  logic [31:0]               reg_rdata;
  logic [35:0]               status;
  /* verilator lint_on UNUSEDSIGNAL */

  roc_link_domain #(
    .M                  (8),
    .TRAIN_PERIOD       (PERIOD),
    .BURST_CYCLES       (BURST),
    .TRAIN_LIMIT_CYCLES (TRAIN_LIMIT)
  ) dut (
    .eclk_link          (eclk_link),
    .clk_link           (clk_link),
    .rst_link_n         (rst_link_n),
    .link_gearing_reset (gearing_reset),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .link_pad           ('0),
    .asic_clk_pad       (asic_clk_pad),
    .asic_cmd_pad       (asic_cmd_pad),
    .bridge_valid       (bridge_valid),
    .bridge_entry       (bridge_entry),
    .bridge_pop         (&bridge_valid),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .status             (status)
  );

  int failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL %0t: %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------------------------
  // COMMAND DECODER AT THE PINS
  // ---------------------------------------------------------------------------------------
  // Two rising clock edges per bit, both samples must agree. A command whose clock stops
  // before its last bit is cut, and a start less than 8 bits after the last command is early.
  int          edge_count;
  int          command_edges;     // samples taken of the command under way, 0 when idle
  int          command_end_edge;
  logic [9:0]  command_samples;
  realtime     last_edge;
  int          commands, bursts, cut_commands, early_commands;
  realtime     burst_time [$];
  logic [3:0]  last_code;

  initial begin
    edge_count       = 0;
    command_edges    = 0;
    command_end_edge = -100;
    command_samples  = '0;
    last_edge        = 0;
    commands         = 0;
    bursts           = 0;
    cut_commands     = 0;
    early_commands   = 0;
    last_code        = '0;
  end

  always @(posedge asic_clk_pad) begin
    edge_count++;
    last_edge = $realtime;
    if (command_edges == 0 && asic_cmd_pad) begin
      if (edge_count - command_end_edge < 16) early_commands++;
      command_edges   = 1;
      command_samples = 10'b1;
      burst_time.push_back($realtime);
    end else if (command_edges != 0) begin
      command_samples = {command_samples[8:0], asic_cmd_pad};
      command_edges++;
      if (command_edges == 10) begin
        for (int b = 0; b < 5; b++)
          if (command_samples[2 * b] != command_samples[2 * b + 1])
            fail($sformatf("command bit %0d unstable, samples %b", 4 - b, command_samples));
        last_code = {command_samples[7], command_samples[5], command_samples[3],
                     command_samples[1]};
        if (!(last_code inside {4'b0000, 4'b0001, 4'b0011, 4'b0100}))
          fail($sformatf("unknown command %b", last_code));
        if (last_code != 4'b0000) void'(burst_time.pop_back());
        else                      bursts++;
        commands++;
        command_edges    = 0;
        command_end_edge = edge_count;
      end
    end
  end

  // the clock stops inside a command
  string case_name = "";

  always @(posedge eclk_link)
    if (command_edges != 0 && $realtime - last_edge > 2.5 * CYCLE_PS) begin
      cut_commands++;
      if (cut_commands <= 10) $display("%0t cut after %0d samples, %s", $time, command_edges, case_name);
      command_edges    = 0;
      command_end_edge = edge_count;
      void'(burst_time.pop_back());
    end

  // ---------------------------------------------------------------------------------------
  // REGISTER ACCESS
  // ---------------------------------------------------------------------------------------
  /* verilator lint_off INITIALDLY */
  task automatic reg_write_value(input logic [5:0] addr, input logic [31:0] data);
    @(posedge clk_link);
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge clk_link);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge clk_link);
  endtask

  // ---------------------------------------------------------------------------------------
  // PERIOD AT THE PINS
  // ---------------------------------------------------------------------------------------
  // Waits for three more START_BURST and gives the last interval in link cycles.
  task automatic burst_interval(output int cycles);
    int start;
    realtime delta;
    start = bursts;
    while (bursts < start + 3) @(posedge clk_link);
    delta  = burst_time[burst_time.size() - 1] - burst_time[burst_time.size() - 2];
    cycles = int'(delta / CYCLE_PS);
    if (real'(cycles) * CYCLE_PS != delta) fail($sformatf("burst interval %0.0f ps", delta));
  endtask

  // Design signals are probed at the falling edge, clear of their updates.
  function automatic logic issue(input logic [3:0] code);
    return dut.sequencer.command_issue && dut.sequencer.rst_n && dut.sequencer.command_code == code;
  endfunction

  // Link cycles from the START_BURST issue to the START_TESTPATTERN issue.
  task automatic pattern_distance(output int cycles);
    do @(negedge clk_link); while (!issue(4'b0000));
    cycles = 0;
    do begin
      @(negedge clk_link);
      cycles++;
    end while (!issue(4'b0011));
  endtask

  // Soft reset asserted at an offset in cycles from the START_TESTPATTERN issue and part way
  // into that cycle, released on a clock edge like the output of roc_reset_sync.
  task automatic soft_reset(input int distance, input int offset, input int phase_ps,
                            input int cycles);
    case_name = $sformatf("offset %0d phase %0d length %0d", offset, phase_ps, cycles);
    do @(negedge clk_link); while (!issue(4'b0000));
    repeat (distance + offset) @(negedge clk_link);
    #(phase_ps);
    rst_link_n = 1'b0;
    repeat (cycles) @(posedge clk_link);
    if (cycles >= 12) begin
      int edges_before;
      edges_before = edge_count;
      repeat (4) @(posedge clk_link);
      if (edge_count != edges_before || asic_cmd_pad || asic_clk_pad)
        fail($sformatf("pair not held low %0d cycles into a soft reset", cycles));
    end
    rst_link_n <= 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------------------
  initial begin
    int cycles, short_period [3];
    int cut_before, commands_before;
    int distance;
    int lengths [3] = '{2, 3, 20};

    failures      = 0;
    link_run      = 1'b1;
    gearing_reset = 1'b1;
    rst_link_n    = 1'b0;
    rst_core_n    = 1'b0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    repeat (10) @(posedge clk_core);
    rst_core_n <= 1'b1;
    gearing_reset = 1'b0;
    repeat (4) @(posedge clk_link);
    rst_link_n <= 1'b1;

    // The period runs can be left out to reach the command runs on a design that hangs at a
    // short period.
    if (!$test$plusargs("commands_only")) begin
      // Period at reset and written in the readout
      burst_interval(cycles);
      if (cycles != PERIOD) fail($sformatf("period %0d at the pins, %0d expected", cycles, PERIOD));
      else                  $display("period %0d at the pins", cycles);

      for (int p = 0; p < 2; p++) begin
        int written;
        written = (p == 0) ? 1_237 : 2_001;
        reg_write_value(6'h01, 32'(written));
        burst_interval(cycles);
        if (cycles != written) fail($sformatf("period %0d at the pins, %0d written", cycles, written));
        else                   $display("period %0d at the pins", cycles);
      end

      // A period below 2 acts as 2
      for (int p = 0; p < 3; p++) begin
        reg_write_value(6'h01, 32'(p));
        burst_interval(short_period[p]);
      end
      if (short_period[0] != short_period[2] || short_period[1] != short_period[2])
        fail($sformatf("periods 0, 1 and 2 give %0d, %0d and %0d cycles", short_period[0],
                       short_period[1], short_period[2]));
      else
        $display("periods 0, 1 and 2 give %0d cycles", short_period[2]);
      reg_write_value(6'h01, 32'(PERIOD));
      burst_interval(cycles);
    end

    // Soft resets across START_TESTPATTERN
    soft_reset(0, 0, 1_000, 20);
    pattern_distance(distance);
    for (int offset = -4; offset <= 7; offset++)
      for (int phase = 0; phase < 6; phase++)
        for (int length = 0; length < 3; length++)
          soft_reset(distance, offset, 1_000 + phase * 2_000, lengths[length]);
    repeat (2 * BURST) @(posedge clk_link);
    if (cut_commands != 0 || early_commands != 0)
      fail($sformatf("soft resets: %0d commands cut, %0d early", cut_commands, early_commands));
    $display("soft resets: %0d commands, %0d START_BURST, %0d cut, %0d early", commands, bursts,
             cut_commands, early_commands);

    // Hard reset in a command, with clk_link stopped
    case_name       = "hard reset";
    cut_before      = cut_commands;
    commands_before = commands;
    do @(negedge clk_link); while (!issue(4'b0011));
    repeat (4) @(posedge clk_link);
    #(1_000);
    link_run      = 1'b0;
    rst_link_n    = 1'b0;
    gearing_reset = 1'b1;
    repeat (4) @(posedge eclk_link);
    begin
      int edges_before;
      edges_before = edge_count;
      repeat (100) @(posedge eclk_link);
      if (edge_count != edges_before || asic_cmd_pad || asic_clk_pad)
        fail("pair not held low with clk_link stopped");
    end
    gearing_reset = 1'b0;
    repeat (8) @(posedge eclk_link);
    link_run = 1'b1;
    repeat (4) @(posedge clk_link);
    rst_link_n <= 1'b1;
    burst_interval(cycles);
    if (cut_commands != cut_before + 1)
      fail($sformatf("hard reset cut %0d commands, 1 expected", cut_commands - cut_before));
    if (early_commands != 0) fail($sformatf("%0d commands early after a hard reset", early_commands));
    $display("hard reset: %0d commands cut, %0d whole commands after it", cut_commands - cut_before,
             commands - commands_before);

    if (failures == 0) $display("tb_sequencer PASSED");
    else               $display("tb_sequencer FAILED, %0d failures", failures);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    fail($sformatf("time-out, sequencer state %0d, window %b, %0d START_BURST", dut.sequencer.state,
                   dut.sequencer.readout_open, bursts));
    $display("tb_sequencer FAILED, %0d failures", failures);
    $finish;
  end

  /* verilator lint_on INITIALDLY */

endmodule
