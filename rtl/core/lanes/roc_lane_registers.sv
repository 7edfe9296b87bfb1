// Lane-domain registers: lane map targets, lane frame counters, switch records and status.
module roc_lane_registers (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               rst_device_n,  // targets only

  input  logic                                               reg_req,
  input  logic                                               reg_write,
  input  logic [5:0]                                         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                        reg_wdata,     // bits 3:0 only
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

  assign taken = switch_valid ? '0 : scan & event_waiting;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (!reset_n) begin
        record_due[l]    <= 1'b0;
        record[l]        <= '0;
        recorded[l]      <= 1'b0;
        event_waiting[l] <= 1'b0;
        event_lost[l]    <= 1'b0;
      end else begin
        if (switched[l]) record_due[l] <= 1'b1;
        if (number_valid[l] && record_due[l]) begin
          record_due[l]    <= 1'b0;
          record[l]        <= {route_number[l], number[l]};
          recorded[l]      <= 1'b1;
          event_waiting[l] <= 1'b1;
          event_lost[l]    <= event_waiting[l] && !taken[l];
        end else if (taken[l]) begin
          event_waiting[l] <= 1'b0;
          event_lost[l]    <= 1'b0;
        end
      end

  // TRACE EVENTS
  // The scan visits one logical lane per cycle and offers a waiting event, so the output
  // needs only a 12-way AND-OR.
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

  always_ff @(posedge clk)
    if (!reset_n) begin
      scan         <= LANES'(1);
      switch_valid <= 1'b0;
      switch_event <= '0;
      switch_lost  <= 1'b0;
    end else begin
      scan <= {scan[LANES-2:0], scan[LANES-1]};
      if (switch_valid && switch_ready) switch_valid <= 1'b0;
      if (taken != '0) begin
        switch_valid <= 1'b1;
        switch_event <= selected_event;
        switch_lost  <= selected_lost;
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

  always_ff @(posedge clk) begin
    if (!rst_n) request <= 1'b0;
    else        request <= reg_req;
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_value <= reg_wdata[3:0];
    request_clear <= reg_wdata[0];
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
  logic [PHYS-1:0]  wanted;
  logic [3:0]       value;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      selected[l]    <= request_addr[3:0] == 4'(l);
      read_map[l]    <= request_addr == 6'(l);
      read_frames[l] <= request_addr == 6'h10 + 6'(l);
      read_switch[l] <= request_addr == 6'h20 + 6'(l);
    end
    read_status  <= request_addr == 6'h30;
    map_write    <= request_write && request_addr[5:4] == 2'd0 && request_addr[3:0] < 4'(LANES);
    status_clear <= request_write && request_addr == 6'h30 && request_clear;
    value_valid  <= request_value < 4'(PHYS);
    wanted       <= PHYS'(1) << request_value;
    value        <= request_value;
  end

  // GATHER BY GROUP
  // Three groups of four logical lanes, each at most two LUT levels deep.
  logic [GROUPS-1:0][PHYS-1:0] claimed_part;   // targets and routes of the other logical lanes
  logic [GROUPS-1:0][31:0]     read_part;

  always_ff @(posedge clk)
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
      claimed_part[g] <= claimed_next;
      read_part[g]    <= read_next;
    end

  // GATHER
  logic        conflict;
  logic [31:0] read_value;
  logic        refused;

  always_ff @(posedge clk) begin
    conflict   <= (wanted & (claimed_part[0] | claimed_part[1] | claimed_part[2])) != '0;
    read_value <= read_part[0] | read_part[1] | read_part[2] | {31'b0, read_status && refused};
  end

  // CHECK AND READ
  // A target that another logical lane holds as its target or still uses is refused, so two
  // logical lanes never share a physical lane, not even while one of them finishes a lane frame.
  logic write_allowed, write_refused, clear_refused;

  always_ff @(posedge clk)
    if (!reset_n) begin
      write_allowed <= 1'b0;
      write_refused <= 1'b0;
      clear_refused <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      write_allowed <= step[2] && map_write && value_valid && !conflict;
      write_refused <= step[2] && map_write && !(value_valid && !conflict);
      clear_refused <= step[2] && status_clear;
      if (step[2]) reg_rdata <= read_value;
    end

  // WRITE AND ACKNOWLEDGE
  // The targets keep their value through lane, core and host resets.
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
