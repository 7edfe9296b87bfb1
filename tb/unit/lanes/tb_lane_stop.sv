`timescale 1ps/1ps
// Unit testbench of a lane reset asserted while clk_lane is stopped.
module tb_lane_stop;
  localparam int LANES = roc_pkg::LANES;
  localparam int PHYS  = roc_pkg::PHYS_LANES;

  // CLOCKS AND RESETS
  // clk_lane stops low while lane_run is clear and the edge clock keeps running, as with the
  // divider held in reset after PLL B loses lock.
  logic eclk_lane, clk_lane = 1'b0, clk_core = 1'b0;
  logic lane_run = 1'b1;
  logic rst_lane_n = 1'b0, rst_core_n = 1'b0, rst_device_n = 1'b0;

  always begin
    eclk_lane = 1'b1; clk_lane = lane_run; #1667;
    eclk_lane = 1'b0;                      #1667;
    eclk_lane = 1'b1; clk_lane = 1'b0;     #1667;
    eclk_lane = 1'b0;                      #1667;
  end

  always #10007 clk_core = !clk_core;

  // DEVICE UNDER TEST
  logic                        lanes_up;
  logic [LANES-1:0]            slot_ready;
  logic [PHYS-1:0][9:0]        lane_symbol;
  logic                        lane_symbol_enable;
  logic [PHYS-1:0]             lane_pad;
  logic                        lane_clk_pad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        reg_ack, switch_valid, switch_lost;
  logic [31:0]                 reg_rdata, switch_event;
  logic [LANES-1:0]            lane_frame_start;
  /* verilator lint_on UNUSEDSIGNAL */

  roc_lanes #(.M(8)) dut (
    .clk_core, .rst_core_n, .clk_lane, .rst_lane_n, .rst_device_n, .lanes_up, .slot_ready,
    .slot_wr_en('0), .slot_wr_addr('0), .slot_wr_data('0), .slot_commit('0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0), .reg_ack, .reg_rdata,
    .lane_symbol, .lane_symbol_enable, .lane_frame_start, .switch_valid, .switch_event,
    .switch_lost, .switch_ready(1'b1)
  );

  roc_lane_tx tx (.*);

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // PAD ACTIVITY
  int pad_changes = 0;

  always @(lane_pad or lane_clk_pad) pad_changes++;

  initial begin
    int changes;

    repeat (4) @(posedge clk_core);
    rst_core_n   = 1'b1;
    repeat (4) @(negedge clk_lane);
    rst_lane_n   = 1'b1;
    rst_device_n = 1'b1;
    fork
      wait (lanes_up && slot_ready == '1);
      #20us;
    join_any
    disable fork;
    if (!lanes_up || slot_ready != '1) fail("lanes not up after the reset");

    // Lane reset with clk_lane stopped, asserted part way into a cycle
    @(negedge clk_lane);
    lane_run = 1'b0;
    #5_000;
    rst_lane_n = 1'b0;
    #200_000;
    if (lanes_up || slot_ready != '0)
      fail($sformatf("lanes_up %b, slot_ready %b 200 ns into the reset", lanes_up, slot_ready));
    changes = pad_changes;
    #1_000_000;
    if (pad_changes != changes || lane_pad != '0 || lane_clk_pad)
      fail($sformatf("%0d pad changes in 1 us of reset, lane pads %b, clock %b",
                     pad_changes - changes, lane_pad, lane_clk_pad));

    // Clock back, release on it
    lane_run = 1'b1;
    repeat (4) @(negedge clk_lane);
    rst_lane_n = 1'b1;
    fork
      wait (lanes_up && slot_ready == '1);
      #20us;
    join_any
    disable fork;
    if (!lanes_up || slot_ready != '1) fail("lanes not up after the clock returned");
    #1us;
    if (pad_changes == changes) fail("pads still after the reset");

    if (failures == 0) $display("tb_lane_stop PASSED");
    else               $display("tb_lane_stop FAILED, %0d failures", failures);
    $finish;
  end
endmodule
