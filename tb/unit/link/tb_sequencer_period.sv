`timescale 1ps/1ps
// Train period of the link sequencer, counted between START_BURST commands on its command bit.
module tb_sequencer_period;

  localparam int BURST       = 40;
  localparam int TRAIN_LIMIT = 200;
  localparam int HALF_PS     = 5714;
  localparam int GAP_BITS    = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] period = 32'd1000;
  logic command_bit;

  always #(HALF_PS) clk = ~clk;

  /* verilator lint_off PINCONNECTEMPTY */
  roc_link_sequencer #(
    .BURST_CYCLES       (BURST),
    .TRAIN_LIMIT_CYCLES (TRAIN_LIMIT)
  ) dut (
    .clk, .rst_n,
    .enable             (1'b1),
    .period,
    .all_trained_done   (1'b0),
    .slot_strobe        (),
    .slot_odd           (),
    .strobe_ahead       (),
    .odd_ahead          (),
    .pattern_slot       (),
    .train_begin        (),
    .train_begin_next   (),
    .train_end          (),
    .readout_begin      (),
    .readout_begin_next (),
    .window_gate_next   (),
    .first_gate_next    (),
    .window_shift       (),
    .first_shift        (),
    .bridges_up         (1'b1),
    .command_bit,
    .state_code         (),
    .training           (),
    .readout            (),
    .train_count        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %0t: %s", $time, message);
  endfunction

  // COMMAND DECODE
  // One command bit per cycle, read as the ASIC reads it.
  int cycle;
  int bits_left;
  int command_start;
  int command_end = -100;
  logic [3:0] code;
  int burst_starts [$];
  int readout_ends [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      bits_left = 0;
      command_end = -100;
    end else if (bits_left > 0) begin
      code = {code[2:0], command_bit};
      bits_left--;
      if (bits_left == 0) begin
        command_end = cycle;
        if (code == 4'b0000) burst_starts.push_back(command_start);
        if (code == 4'b0001) readout_ends.push_back(cycle);
      end
    end else if (command_bit) begin
      if (cycle - command_end <= GAP_BITS)
        fail($sformatf("command after %0d idle bits", cycle - command_end - 1));
      command_start = cycle;
      bits_left = 4;
    end
    cycle++;
  end

  // CASES
  // The specification gives no least PERIOD. A period shorter than the sequence must still let
  // the trains follow each other, and a longer one must be exact.
  task automatic run_period(input int value);
    int deadline;
    rst_n <= 1'b0;
    period <= 32'(value);
    repeat (4) @(posedge clk);
    burst_starts.delete();
    readout_ends.delete();
    rst_n <= 1'b1;
    deadline = cycle + 4 * (value + 2 * (BURST + TRAIN_LIMIT));
    while (burst_starts.size() < 4 && cycle < deadline) @(posedge clk);
    if (burst_starts.size() < 4) begin
      fail($sformatf("PERIOD %0d: %0d START_BURST commands before the time-out", value, burst_starts.size()));
      return;
    end
    for (int index = 1; index < 4; index++) begin
      automatic int length = burst_starts[index] - burst_starts[index - 1];
      automatic int after_readout = burst_starts[index] - readout_ends[index - 1];
      $display("PERIOD %0d: START_BURST %0d cycles after the last, %0d after START_READOUT ended", value,
               length, after_readout);
      if (value > 2 * (BURST + TRAIN_LIMIT) && length != value)
        fail($sformatf("PERIOD %0d: START_BURST to START_BURST %0d link cycles", value, length));
    end
  endtask

  initial begin
    run_period(1000);
    run_period(1001);
    run_period(2);
    run_period(3);
    run_period(4567);
    if (failures != 0) $fatal(1, "tb_sequencer_period FAILED");
    $display("tb_sequencer_period PASSED");
    $finish;
  end

endmodule
