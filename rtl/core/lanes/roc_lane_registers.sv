// Lane-domain registers: lane map targets, lane frame counters, switch records, test pattern and status.
module roc_lane_registers (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               rst_device_n,  // targets only

  input  logic                                               reg_req,
  input  logic                                               reg_write,
  input  logic [5:0]                                         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                        reg_wdata,     // bits 12:0 only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                               reg_ack,
  output logic [31:0]                                        reg_rdata,

  input  logic [roc_pkg::LANES-1:0]                          frame_sent,
  input  logic [roc_pkg::LANES-1:0][roc_pkg::PHYS_LANES-1:0] route,
  input  logic [roc_pkg::LANES-1:0][3:0]                     route_number,
  input  logic [roc_pkg::LANES-1:0]                          switched,
  input  logic [roc_pkg::LANES-1:0]                          number_valid,
  input  logic [roc_pkg::LANES-1:0][23:0]                    number,
  output logic [roc_pkg::LANES-1:0][roc_pkg::PHYS_LANES-1:0] target,
  output logic [roc_pkg::LANES-1:0][3:0]                     target_number,

  // TEST PATTERN, BY PHYSICAL LANE
  input  logic [roc_pkg::PHYS_LANES-1:0]                     carrying,      // routed symbol in the pipeline
  input  logic [roc_pkg::PHYS_LANES-1:0]                     test_busy,     // in test or leaving it
  output logic [roc_pkg::PHYS_LANES-1:0]                     test_enable,
  output logic [roc_pkg::PHYS_LANES-1:0]                     error_insert,

  // SWITCH EVENTS FOR THE TRACE
  output logic                                               switch_valid,
  output logic [31:0]                                        switch_event,
  output logic                                               switch_lost,   // one before it was lost
  input  logic                                               switch_ready
);
  localparam int LANES  = roc_pkg::LANES;
  localparam int PHYS   = roc_pkg::PHYS_LANES;
  localparam int GROUPS = 3;
  localparam int GROUP  = LANES / GROUPS;

  // LOCAL RESET
  // Only the request flag takes the lane reset directly, so that a request in the first
  // cycle after the reset is kept. The rest runs from a local copy one cycle behind.
  (* keep *) logic reset_n;
  (* keep *) always_ff @(posedge clk) reset_n <= rst_n;

  // FRAME COUNTERS
  logic [LANES-1:0][31:0] frames;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (!reset_n)           frames[l] <= '0;
      else if (frame_sent[l]) frames[l] <= frames[l] + 1'b1;

  // SWITCH RECORDS
  // A switch is recorded with the lane frame number of the next lane frame of that logical
  // lane, which is the first one on its new physical lane.
  logic [LANES-1:0]       record_due;
  logic [LANES-1:0][27:0] record;        // 27:24 physical lane, 23:0 lane frame number
  logic [LANES-1:0]       recorded;
  logic [LANES-1:0]       event_waiting;
  logic [LANES-1:0]       event_lost;
  logic [LANES-1:0]       scan;          // one-hot, the lane offered to the trace next
  logic [LANES-1:0]       taken;
  logic                   scan_hit;       // an event waits at the lane of the scan
  logic                   report_armed;   // a count is offered next, ahead of the events
  logic                   event_load;

  assign event_load = !switch_valid && !report_armed && scan_hit;
  assign taken      = event_load ? scan : '0;

  // The flag is cleared through its data input. As a clear on LSR it had shared one LUT with
  // the record enables, which pulled that LUT away from the flop (far run, 5.03 ns).
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (!reset_n) record_due[l] <= 1'b0;
      else          record_due[l] <= (switched[l] || record_due[l]) && !(number_valid[l] && record_due[l]);

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (!reset_n) begin
        record[l]        <= '0;
        recorded[l]      <= 1'b0;
        event_waiting[l] <= 1'b0;
        event_lost[l]    <= 1'b0;
      end else begin
        if (number_valid[l] && record_due[l]) begin
          record[l]        <= {route_number[l], number[l]};
          recorded[l]      <= 1'b1;
          event_waiting[l] <= 1'b1;
          event_lost[l]    <= event_waiting[l] && !taken[l];
        end else if (taken[l]) begin
          event_waiting[l] <= 1'b0;
          event_lost[l]    <= 1'b0;
        end
      end

  // EVENTS LOST IN A LANE RESET
  // The local reset follows the lane reset by one cycle, so the first cycle of a lane reset
  // still sees every event waiting here and the one offered to the trace. A transfer that the
  // trace has taken still arrives, because its handshake takes the core reset only. The count
  // is kept through the reset by the device reset only and is offered to the trace afterwards
  // as a transfer with logical lane 0xF.
  logic             reset_first;
  logic             switch_report;     // the offered transfer is a count
  logic [3:0][2:0]  lost_part;         // by groups of four
  logic [4:0]       lost_sum;
  logic [1:0]       lost_stage;
  logic [4:0]       lost_pending;
  logic [5:0]       lost_next;

  assign reset_first = !rst_n && reset_n;
  assign lost_next   = {1'b0, lost_pending} + {1'b0, lost_sum};

  always_ff @(posedge clk)
    if (!rst_device_n) begin
      lost_part    <= '0;
      lost_sum     <= '0;
      lost_stage   <= '0;
      lost_pending <= '0;
    end else begin
      for (int g = 0; g < 3; g++)
        lost_part[g] <= reset_first ? 3'($countones(event_waiting[g*GROUP +: GROUP])) : 3'd0;
      lost_part[3] <= reset_first ? 3'(switch_valid && !switch_report) : 3'd0;
      lost_sum     <= 5'(lost_part[0]) + 5'(lost_part[1]) + 5'(lost_part[2]) + 5'(lost_part[3]);
      lost_stage   <= {lost_stage[0], reset_first};
      if (switch_valid && switch_ready && switch_report && reset_n) lost_pending <= lost_sum;
      else                                                          lost_pending <= lost_next[5] ? '1 : lost_next[4:0];
    end

  // TRACE EVENTS
  // The scan visits one logical lane per cycle and offers a waiting event, so the output
  // needs only a 12-way AND-OR. Whether an event waits at the lane of the scan is registered
  // a cycle ahead. An event that arrives in that cycle waits for the next round, and a
  // waiting event leaves only when taken, so the flag is never set for an empty lane.
  logic [31:0] selected_event;
  logic        selected_lost;

  always_comb begin
    selected_event = '0;
    selected_lost  = 1'b0;
    for (int l = 0; l < LANES; l++)
      if (scan[l]) begin
        selected_event |= {4'(l), record[l]};
        selected_lost  |= event_lost[l];
      end
  end

  // The count is armed one cycle ahead, so that it stays off the path from the scan.
  always_ff @(posedge clk)
    if (!reset_n) report_armed <= 1'b0;
    else          report_armed <= lost_pending != '0 && lost_stage == '0 && !(switch_valid && switch_report);

  always_ff @(posedge clk)
    if (!reset_n) begin
      scan          <= LANES'(1);
      scan_hit      <= 1'b0;
      switch_valid  <= 1'b0;
      switch_event  <= '0;
      switch_lost   <= 1'b0;
      switch_report <= 1'b0;
    end else begin
      scan     <= {scan[LANES-2:0], scan[LANES-1]};
      scan_hit <= ({scan[LANES-2:0], scan[LANES-1]} & event_waiting) != '0;
      if (switch_valid && switch_ready) switch_valid <= 1'b0;
      if (!switch_valid && report_armed) begin
        switch_valid  <= 1'b1;
        switch_event  <= {4'hF, 23'd0, lost_pending};
        switch_lost   <= 1'b0;
        switch_report <= 1'b1;
      end else if (event_load) begin
        switch_valid  <= 1'b1;
        switch_event  <= selected_event;
        switch_lost   <= selected_lost;
        switch_report <= 1'b0;
      end
    end

  // PORT REGISTERS
  // Every port input is registered before it is decoded. The host drives the port from
  // the far side of the die, and address and data are held until reg_ack.
  logic       request;
  logic       request_write;
  logic [5:0] request_addr;
  logic [3:0] request_value;
  logic       request_clear;
  logic [PHYS-1:0] request_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) request <= 1'b0;
    else        request <= reg_req;
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_value <= reg_wdata[3:0];
    request_clear <= reg_wdata[0];
    request_lanes <= reg_wdata[PHYS-1:0];
  end

  // REQUEST STEPS
  // step[0] decoded, step[1] gathered by group, step[2] gathered, step[3] checked. The map
  // is written and the request acknowledged on the cycle after step[3].
  logic [3:0] step;

  always_ff @(posedge clk)
    if (!reset_n) step <= '0;
    else          step <= {step[2:0], request};

  // DECODE
  logic [LANES-1:0] selected, read_map, read_frames, read_switch;
  logic             read_status, map_write, value_valid, status_clear;
  logic             read_test, test_write, error_write;
  logic [PHYS-1:0]  wanted;
  logic [PHYS-1:0]  lanes_named;
  logic [3:0]       value;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      selected[l]    <= request_addr[3:0] == 4'(l);
      read_map[l]    <= request_addr == 6'(l);
      read_frames[l] <= request_addr == 6'h10 + 6'(l);
      read_switch[l] <= request_addr == 6'h20 + 6'(l);
    end
    read_status  <= request_addr == 6'h30;
    read_test    <= request_addr == 6'h31;
    test_write   <= request_write && request_addr == 6'h31;
    error_write  <= request_write && request_addr == 6'h32;
    lanes_named  <= request_lanes;
    map_write    <= request_write && request_addr[5:4] == 2'd0 && request_addr[3:0] < 4'(LANES);
    status_clear <= request_write && request_addr == 6'h30 && request_clear;
    value_valid  <= request_value < 4'(PHYS);
    wanted       <= PHYS'(1) << request_value;
    value        <= request_value;
  end

  // PHYSICAL LANES IN USE
  // A lane is in use while a logical lane names it as target or route, or while a routed
  // symbol is still in its map or encoder stages. The vector runs freely two cycles behind,
  // which only makes the test check stricter, because a lane becomes used only by a map write.
  logic [GROUPS-1:0][PHYS-1:0] owned_part;
  logic [PHYS-1:0]             in_use;
  logic [PHYS-1:0]             blocked;   // in test or leaving it, no target

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [PHYS-1:0] owned_next;
      owned_next = '0;
      for (int i = 0; i < GROUP; i++) owned_next |= target[g*GROUP + i] | route[g*GROUP + i];
      owned_part[g] <= owned_next;
    end
    in_use  <= owned_part[0] | owned_part[1] | owned_part[2] | carrying;
    blocked <= test_enable | test_busy;
  end

  // GATHER BY GROUP
  // Three groups of four logical lanes, each at most two LUT levels deep.
  logic [GROUPS-1:0][PHYS-1:0] claimed_part;   // targets and routes of the other logical lanes
  logic [GROUPS-1:0][31:0]     read_part;
  logic [PHYS-1:0]             test_hit;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [PHYS-1:0] claimed_next;
      logic [31:0]     read_next;
      claimed_next = '0;
      read_next    = '0;
      for (int i = 0; i < GROUP; i++) begin
        int l;
        l = g * GROUP + i;
        if (!selected[l]) claimed_next |= target[l] | route[l];
        if (read_map[l])    read_next |= {20'b0, route_number[l], 4'b0, target_number[l]};
        if (read_frames[l]) read_next |= frames[l];
        if (read_switch[l]) read_next |= {recorded[l], 3'b0, record[l]};
      end
      if (g == 0) begin
        claimed_next |= blocked;
        if (read_test) read_next |= 32'(blocked);
      end
      claimed_part[g] <= claimed_next;
      read_part[g]    <= read_next;
    end
    test_hit <= lanes_named & in_use;
  end

  // GATHER
  logic        conflict;
  logic        test_conflict;
  logic [31:0] read_value;
  logic        refused;

  always_ff @(posedge clk) begin
    conflict      <= (wanted & (claimed_part[0] | claimed_part[1] | claimed_part[2])) != '0;
    test_conflict <= test_hit != '0;
    read_value    <= read_part[0] | read_part[1] | read_part[2] | {31'b0, read_status && refused};
  end

  // CHECK AND READ
  // A target that another logical lane holds as its target or still uses, or that is in test,
  // is refused, so two sources never share a physical lane, not even while one of them finishes
  // a lane frame. A test that names a lane in use is refused as a whole.
  logic            write_allowed, write_refused, clear_refused, test_allowed;
  logic [PHYS-1:0] test_lanes;

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_allowed <= 1'b0;
      write_refused <= 1'b0;
      clear_refused <= 1'b0;
      test_allowed  <= 1'b0;
      test_lanes    <= '0;
      error_insert  <= '0;
      reg_rdata     <= '0;
    end else begin
      write_allowed <= step[2] && map_write && value_valid && !conflict;
      write_refused <= step[2] && ((map_write && !(value_valid && !conflict)) ||
                                   (test_write && test_conflict));
      clear_refused <= step[2] && status_clear;
      test_allowed  <= step[2] && test_write && !test_conflict;
      test_lanes    <= lanes_named;
      error_insert  <= step[2] && error_write ? lanes_named : '0;
      if (step[2]) reg_rdata <= read_value;
    end

  // WRITE AND ACKNOWLEDGE
  // The targets keep their value through lane, core and host resets. A lane reset ends every test.
  always_ff @(posedge clk)
    if (!rst_device_n) begin
      for (int l = 0; l < LANES; l++) begin
        target[l]        <= PHYS'(1) << l;
        target_number[l] <= 4'(l);
      end
    end else begin
      for (int l = 0; l < LANES; l++)
        if (write_allowed && selected[l]) begin
          target[l]        <= wanted;
          target_number[l] <= value;
        end
    end

  always_ff @(posedge clk)
    if (!reset_n)          test_enable <= '0;
    else if (test_allowed) test_enable <= test_lanes;

  // A refusal in the cycle of a clearing write keeps the bit set.
  always_ff @(posedge clk)
    if (!reset_n) begin
      reg_ack <= 1'b0;
      refused <= 1'b0;
    end else begin
      reg_ack <= step[3];
      refused <= write_refused || (refused && !clear_refused);
    end
endmodule
