`timescale 1ps/1ps
// Lane reset from an unlock of PLL B in traffic, through the clocking block, the lanes and their serializers.
module tb_lane_unlock;

  localparam int LANES = roc_pkg::LANES;
  localparam int PHYS  = roc_pkg::PHYS_LANES;
  localparam int M     = 16;
  localparam int WORDS = roc_pkg::HEADER_WORDS + 2 * M;
  localparam realtime REF_HALF    = 20000.0;   // 25 MHz
  localparam realtime HOST_HALF   = 8333.0;    // 60 MHz
  localparam realtime UNLOCK_TIME = 10us;
  localparam realtime REACTION    = 1us;
  localparam realtime RETURN_TIME = 200us;

  logic clk_ref = 1'b0;
  logic clk_host = 1'b0;
  logic reset_n = 1'b0;

  always #(REF_HALF)  clk_ref  = ~clk_ref;
  always #(HOST_HALF) clk_host = ~clk_host;

  // CLOCKING
  /* verilator lint_off UNUSEDSIGNAL */
  logic       eclk_link, clk_link, clk_core, eclk_lane, clk_lane;
  logic       link_gearing_reset, lane_gearing_reset;
  logic       rst_link_n, rst_core_n, rst_lane_n, rst_host_n;
  logic [2:0] domain_in_reset;
  logic [1:0] pll_lock;
  /* verilator lint_on UNUSEDSIGNAL */

  roc_clocking clock_block (
    .clk_ref, .reset_n, .clk_host,
    .eclk_link, .clk_link, .clk_core, .eclk_lane, .clk_lane,
    .link_gearing_reset, .lane_gearing_reset,
    .rst_link_n, .rst_core_n, .rst_lane_n, .rst_host_n,
    .soft_reset(3'b000), .domain_in_reset, .pll_lock
  );

  // DEVICE RESET OF THE LANE MAP, AS IN THE TOP LEVEL
  logic device_reset_n, rst_device_n;

  roc_reset_sync device_reset (.clk(clk_ref), .arst_n(reset_n), .rst_n(device_reset_n));
  roc_reset_sync lane_device_reset (.clk(clk_lane), .arst_n(device_reset_n), .rst_n(rst_device_n));

  // LANES AND SERIALIZERS
  logic                   lanes_up;
  logic [LANES-1:0]       slot_ready;
  logic [LANES-1:0]       slot_wr_en = '0;
  logic [LANES-1:0]       slot_commit = '0;
  logic [LANES-1:0][7:0]  slot_wr_addr = '0;
  logic [LANES-1:0][35:0] slot_wr_data = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [PHYS-1:0][9:0]   lane_symbol;
  logic                   lane_symbol_enable;
  logic [LANES-1:0]       lane_frame_start;
  logic                   switch_valid, switch_lost;
  logic [31:0]            switch_event;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PHYS-1:0]        lane_pad;
  logic                   lane_clk_pad;

  roc_lanes #(.M(M)) lanes (
    .clk_core, .rst_core_n, .clk_lane, .rst_lane_n, .rst_device_n,
    .lanes_up, .slot_ready, .slot_wr_en, .slot_wr_addr, .slot_wr_data, .slot_commit,
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(6'd0), .reg_wdata(32'd0), .reg_ack, .reg_rdata,
    .lane_symbol, .lane_symbol_enable, .lane_frame_start,
    .switch_valid, .switch_event, .switch_lost, .switch_ready(1'b1)
  );

  roc_lane_tx tx (
    .eclk_lane, .clk_lane, .rst_lane_n, .lane_symbol, .lane_symbol_enable, .lane_pad, .lane_clk_pad
  );

  int failures = 0;

  task automatic fail(input string message);
    $display("FAIL %0t ps: %s", $time, message);
    failures++;
  endtask

  // CORE SIDE WRITERS
  // Each lane writes and commits lane frames whenever its slot is ready, as the crossbar does.
  int commits [LANES];
  int commits_in_unlock;
  bit unlocked;

  for (genvar l = 0; l < LANES; l++) begin : writer
    initial begin
      commits[l] = 0;
      forever begin
        @(negedge clk_core);
        if (!lanes_up || !slot_ready[l]) continue;
        for (int word = 0; word < WORDS && lanes_up && slot_ready[l]; word++) begin
          slot_wr_en[l]   = 1'b1;
          slot_wr_addr[l] = 8'(word);
          slot_wr_data[l] = {4'(l), 32'(commits[l] * WORDS + word)};
          @(negedge clk_core);
        end
        slot_wr_en[l] = 1'b0;
        if (!lanes_up || !slot_ready[l]) continue;
        slot_commit[l] = 1'b1;
        @(negedge clk_core);
        slot_commit[l] = 1'b0;
        commits[l]++;
        if (unlocked) commits_in_unlock++;
      end
    end
  end

  // PAD ACTIVITY
  int toggles;

  always @(lane_pad or lane_clk_pad) toggles++;

  // SEQUENCE
  realtime unlock_at;
  realtime reset_at;
  realtime down_at;
  int toggles_at_reaction;
  int commits_before;
  int up_cycles;

  initial begin
    #(1us);
    reset_n = 1'b1;
    fork
      wait (rst_lane_n && rst_core_n && lanes_up && pll_lock == 2'b11);
      #(200us);
    join_any
    disable fork;
    if (!(rst_lane_n && rst_core_n && lanes_up)) fail("lanes not up after the start-up");

    // traffic, with the pads seen to toggle
    #(20us);
    for (int l = 0; l < LANES; l++) commits_before += commits[l];
    if (commits_before < LANES || toggles < 1000)
      fail($sformatf("no traffic before the unlock, %0d commits, %0d pad toggles", commits_before, toggles));

    // PLL B unlocked
    unlock_at = $realtime;
    force clock_block.lane_pll_lock = 1'b0;
    unlocked = 1'b1;
    reset_at = -1us;
    down_at = -1us;
    while ($realtime < unlock_at + REACTION) begin
      @(posedge clk_ref);
      if (!rst_lane_n && reset_at < 0) reset_at = $realtime;
      if (!lanes_up && slot_ready == '0 && down_at < 0) down_at = $realtime;
    end
    if (rst_lane_n) fail("rst_lane_n still high 1 us after PLL B unlocked");
    if (lanes_up || slot_ready != '0)
      fail($sformatf("1 us after PLL B unlocked lanes_up is %b and slot_ready %b", lanes_up, slot_ready));
    if (lane_pad != '0 || lane_clk_pad) fail($sformatf("lane pads %b and lane clock %b not low", lane_pad, lane_clk_pad));
    $display("PLL B unlocked at %0.3f us: rst_lane_n low %0.3f us later, lanes down %0.3f us later",
             unlock_at / 1us, reset_at >= 0 ? (reset_at - unlock_at) / 1us : -1.0,
             down_at >= 0 ? (down_at - unlock_at) / 1us : -1.0);

    // held down for the rest of the unlock
    toggles_at_reaction = toggles;
    commits_in_unlock = 0;
    up_cycles = 0;
    while ($realtime < unlock_at + UNLOCK_TIME) begin
      @(posedge clk_ref);
      if (lanes_up || slot_ready != '0) up_cycles++;
    end
    if (up_cycles != 0) fail($sformatf("lanes_up or a slot_ready high in %0d clk_ref cycles of the unlock", up_cycles));
    if (toggles != toggles_at_reaction)
      fail($sformatf("%0d pad toggles during the unlock", toggles - toggles_at_reaction));
    if (commits_in_unlock != 0) fail($sformatf("%0d slot commits during the unlock", commits_in_unlock));
    release clock_block.lane_pll_lock;
    unlocked = 1'b0;

    // back up, and traffic again
    fork
      wait (rst_lane_n && lanes_up && slot_ready != '0);
      #(RETURN_TIME);
    join_any
    disable fork;
    if (!(rst_lane_n && lanes_up)) fail("lanes not back up after PLL B locked again");
    toggles_at_reaction = toggles;
    #(20us);
    if (toggles - toggles_at_reaction < 1000) fail("no pad toggles after the lanes came back");

    if (failures != 0) $fatal(1, "tb_lane_unlock FAILED with %0d failures", failures);
    $display("tb_lane_unlock PASSED");
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "tb_lane_unlock FAILED: time-out");
  end

endmodule
