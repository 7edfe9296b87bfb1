// Trace capture of core events into 8,192 entries of block RAM, read back over its register port.
module roc_trace (
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  roc_pkg::core_events_t core_events,

  // lane switch events, lane clock
  input  logic                  clk_lane,
  input  logic                  rst_lane_n,
  input  logic                  switch_valid,
  input  logic [31:0]           switch_event,
  input  logic                  switch_lost,
  output logic                  switch_ready,

  // register port, core addresses 0x20 to 0x2F
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [5:0]            reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */ // the widest trace register has 17 bits
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  localparam int ENTRY_BITS  = 72;
  localparam int INDEX_BITS  = 13;
  localparam int ENTRIES     = 1 << INDEX_BITS;
  localparam int BANKS       = 8;
  localparam int BANK_DEPTH  = 1024;
  localparam int FIFO_DEPTH  = 16;
  localparam int KINDS       = 10;

  // EVENT KINDS in entry order
  localparam int KIND_BOUNDARY  = 0;
  localparam int KIND_DROP      = 1;
  localparam int KIND_TAKE      = 2;
  localparam int KIND_RELEASE   = 3;
  localparam int KIND_LOCKED    = 4;
  localparam int KIND_LOST      = 5;
  localparam int KIND_REALIGNED = 6;
  localparam int KIND_COMMIT    = 7;
  localparam int KIND_SWITCH    = 8;
  localparam int KIND_TRIGGER   = 9;

  // SOURCE AND CODE
  localparam logic [7:0] EVENT_FRAME_DROP    = 8'h14;
  localparam logic [7:0] EVENT_HALF_TAKE     = 8'h21;
  localparam logic [7:0] EVENT_HALF_RELEASE  = 8'h22;
  localparam logic [7:0] EVENT_IMAGE_ABANDON = 8'h23;
  localparam logic [7:0] EVENT_LINK_LOCKED   = 8'h31;
  localparam logic [7:0] EVENT_LINK_LOST     = 8'h32;
  localparam logic [7:0] EVENT_LINK_REALIGN  = 8'h33;
  localparam logic [7:0] EVENT_LANE_COMMIT   = 8'h41;
  localparam logic [7:0] EVENT_LANE_SWITCH   = 8'h42;
  localparam logic [7:0] EVENT_HOST_TRIGGER  = 8'hF1;

  // REGISTERS
  localparam logic [5:0] ADDR_CONTROL   = 6'h20;
  localparam logic [5:0] ADDR_STATUS    = 6'h21;
  localparam logic [5:0] ADDR_MATCH     = 6'h22;
  localparam logic [5:0] ADDR_PRE       = 6'h23;
  localparam logic [5:0] ADDR_POST      = 6'h24;
  localparam logic [5:0] ADDR_LENGTH    = 6'h25;
  localparam logic [5:0] ADDR_POSITION  = 6'h26;
  localparam logic [5:0] ADDR_LOST      = 6'h27;
  localparam logic [5:0] ADDR_INDEX     = 6'h28;
  localparam logic [5:0] ADDR_DATA      = 6'h29;
  localparam logic [5:0] ADDR_TIME      = 6'h2A;

  typedef enum logic [1:0] {
    TRACE_IDLE      = 2'd0,
    TRACE_ARMED     = 2'd1,
    TRACE_TRIGGERED = 2'd2,
    TRACE_DONE      = 2'd3
  } trace_state_e;

  typedef struct packed {
    logic [KINDS-1:0] kinds;
    logic             frame_start;
    logic             frame_end;
    logic             image_abandon;
    logic [15:0]      frame_number;
    logic [15:0]      started;
    logic [15:0]      completed;
    logic [15:0]      arb_conflicts;
    logic [15:0]      link_locked;
    logic [15:0]      link_lost;
    logic [15:0]      link_realigned;
    logic [11:0]      lane_commit;
    logic [31:0]      lane_switch;
    logic [31:0]      timestamp;
  } record_t;

  trace_state_e state;
  logic         capturing;
  logic         arm_command;
  logic         trigger_command;
  logic         stop_command;

  assign capturing = state == TRACE_ARMED || state == TRACE_TRIGGERED;

  // TIMESTAMP
  logic [31:0] timestamp;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) timestamp <= '0;
    else             timestamp <= timestamp + 32'd1;
  end

  // LANE SWITCH CROSSING
  // One transfer at a time crosses by a toggle handshake. The data is held on the lane side from
  // the toggle until the core side has taken it, so the core register loads it directly. A
  // transfer is a switch event or a count of events lost in a reset. The lane side offers one
  // with the logical lane field at 0xF after a lane reset, for the events it held.
  localparam int COUNT_BITS = 6;

  typedef struct packed {
    logic [COUNT_BITS-1:0] reset_lost;   // events lost in lane or core resets
    logic                  replaced;     // one event replaced before this one
    logic                  is_event;
    logic [31:0]           lane_switch;
  } transfer_t;

  logic        switch_lane_rst_n, switch_lane_ready, switch_core_rst_n;
  logic        switch_core_alive;
  logic        switch_sent, switch_taken, switch_sent_at_core, switch_taken_at_lane;
  transfer_t   switch_hold;
  transfer_t   switch_arrived_data;
  logic        switch_arrived;

  // The handshake takes the core reset only, so a transfer already handed over still arrives
  // after a lane reset. switch_ready stays low through a lane reset by crossing_up. The core
  // side takes transfers whenever they arrive, so only the lane side waits for the other.
  roc_reset_sync switch_lane_release (.clk(clk_lane), .arst_n(rst_core_n), .rst_n(switch_lane_rst_n));
  roc_reset_sync switch_core_release (.clk(clk_core), .arst_n(rst_core_n), .rst_n(switch_core_rst_n));

  always_ff @(posedge clk_core or negedge switch_core_rst_n)
    if (!switch_core_rst_n) switch_core_alive <= 1'b0;
    else                    switch_core_alive <= 1'b1;

  roc_sync lane_sees_core (
    .clk(clk_lane), .rst_n(switch_lane_rst_n), .d(switch_core_alive), .q(switch_lane_ready)
  );

  // LOSSES IN A CORE RESET
  // A core reset clears both sides of the crossing. The transfer held on the lane side and not
  // yet seen taken is then counted as lost and the count is sent on its own once the crossing
  // is up again. These flops take the lane reset only, and the lane side waits for them before
  // it takes the next event. The held transfer has no reset, because it must outlast both
  // resets: the core side loads it after a lane reset and the count uses it after a core reset.
  logic                  crossing_up;     // crossing reset seen on the lane clock
  logic                  unconfirmed;     // held transfer not yet seen taken
  logic [COUNT_BITS-1:0] crossing_lost;   // waiting to be sent
  logic                  lost_send;
  logic                  event_send;
  logic [COUNT_BITS:0]   held_lost;
  logic [COUNT_BITS:0]   lost_total;

  logic                  lane_alive;

  always_ff @(posedge clk_lane or negedge switch_lane_rst_n)
    if (!switch_lane_rst_n) lane_alive <= 1'b0;
    else                    lane_alive <= 1'b1;

  roc_sync up_sync (
    .clk(clk_lane), .rst_n(rst_lane_n), .d(lane_alive), .q(crossing_up)
  );

  // DRAIN THROUGH A CORE RESET
  // While the core side is down, and for DRAIN_CYCLES after it is seen up again, the lane side
  // takes every transfer offered and adds it to crossing_lost. Events that waited in the lane
  // registers through a core reset would otherwise reach an idle trace and vanish. The tail
  // covers a short reset, in which the lane registers cannot empty their 12 waiting events.
  // crossing_up is low for two cycles after every lane reset, so the drain waits until
  // lane_settled to tell a core reset from a lane reset.
  localparam int DRAIN_CYCLES = 64;

  logic [1:0]                    settle_count;
  logic                          lane_settled;
  logic [$clog2(DRAIN_CYCLES):0] drain_left;
  logic                          drain_ready;
  logic                          drain_take;
  logic [COUNT_BITS:0]           drain_count;
  logic [COUNT_BITS:0]           drain_total;

  assign lane_settled = settle_count == 2'd3;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) begin
      settle_count <= '0;
      drain_left   <= '0;
      drain_ready  <= 1'b0;
    end else begin
      if (!lane_settled) settle_count <= settle_count + 2'd1;
      if (lane_settled && !crossing_up) begin
        drain_left  <= ($clog2(DRAIN_CYCLES)+1)'(DRAIN_CYCLES);
        drain_ready <= 1'b1;
      end else if (drain_left != '0) begin
        drain_left  <= drain_left - 1'b1;
        drain_ready <= drain_left != ($clog2(DRAIN_CYCLES)+1)'(1);
      end
    end

  assign drain_take  = switch_valid && drain_ready;
  assign drain_count = switch_event[31:28] == 4'hF ? {2'b0, switch_event[4:0]} :
                       (COUNT_BITS+1)'(1) + (COUNT_BITS+1)'(switch_lost);
  assign drain_total = {1'b0, crossing_lost} + drain_count;

  // LANE COPIES OF THE HANDSHAKE
  // A core reset clears switch_lane_ready, switch_sent and switch_taken_at_lane at any moment, so
  // the lane logic reads them only through these registers, which the core reset leaves alone. A
  // send is held open by send_recent for the cycle in which sent_copy is still old.
  logic core_ready;
  logic sent_copy;
  logic taken_copy;
  logic send_recent;
  logic transfer_open;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) begin
      core_ready  <= 1'b0;
      sent_copy   <= 1'b0;
      taken_copy  <= 1'b0;
      send_recent <= 1'b0;
    end else begin
      core_ready  <= switch_lane_ready;
      sent_copy   <= switch_sent;
      taken_copy  <= switch_taken_at_lane;
      send_recent <= event_send || lost_send;
    end

  assign transfer_open = sent_copy != taken_copy || send_recent;

  // The free flags are registered and drop in the cycle after a send, to keep the handshake
  // compare off the path from switch_valid into the held transfer.
  logic idle_next, event_free, count_free;

  assign idle_next = crossing_up && core_ready && !transfer_open &&
                     !unconfirmed && !event_send && !lost_send && !drain_ready;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) begin
      event_free <= 1'b0;
      count_free <= 1'b0;
    end else begin
      event_free <= idle_next && crossing_lost == '0;
      count_free <= idle_next && crossing_lost != '0;
    end

  assign switch_ready = event_free && core_ready || drain_ready;
  assign event_send   = switch_valid && event_free && core_ready;
  assign lost_send    = count_free && core_ready;
  assign held_lost    = {1'b0, switch_hold.reset_lost} + (COUNT_BITS+1)'(switch_hold.replaced) +
                        (COUNT_BITS+1)'(switch_hold.is_event);
  assign lost_total   = {1'b0, crossing_lost} + held_lost;

  always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) begin
      unconfirmed   <= 1'b0;
      crossing_lost <= '0;
    end else if (drain_take) begin
      crossing_lost <= drain_total[COUNT_BITS] ? '1 : drain_total[COUNT_BITS-1:0];
    end else if (!crossing_up) begin
      if (unconfirmed) begin
        unconfirmed   <= 1'b0;
        crossing_lost <= lost_total[COUNT_BITS] ? '1 : lost_total[COUNT_BITS-1:0];
      end
    end else if (event_send) begin
      unconfirmed <= 1'b1;
    end else if (lost_send) begin
      unconfirmed   <= 1'b1;
      crossing_lost <= '0;
    end else begin
      unconfirmed <= transfer_open || (unconfirmed && !core_ready);
    end

  always_ff @(posedge clk_lane)
    if (event_send)
      switch_hold <= switch_event[31:28] == 4'hF ?
                     '{reset_lost: COUNT_BITS'(switch_event[4:0]), replaced: 1'b0, is_event: 1'b0,
                       lane_switch: '0} :
                     '{reset_lost: '0, replaced: switch_lost, is_event: 1'b1,
                       lane_switch: switch_event};
    else if (lost_send)
      switch_hold <= '{reset_lost: crossing_lost, replaced: 1'b0, is_event: 1'b0, lane_switch: '0};

  always_ff @(posedge clk_lane or negedge switch_lane_rst_n)
    if (!switch_lane_rst_n)            switch_sent <= 1'b0;
    else if (event_send || lost_send) switch_sent <= !switch_sent;

  roc_sync taken_sync (
    .clk(clk_lane), .rst_n(switch_lane_rst_n), .d(switch_taken), .q(switch_taken_at_lane)
  );
  roc_sync sent_sync (
    .clk(clk_core), .rst_n(switch_core_rst_n), .d(switch_sent), .q(switch_sent_at_core)
  );

  always_ff @(posedge clk_core or negedge switch_core_rst_n)
    if (!switch_core_rst_n) begin
      switch_taken        <= 1'b0;
      switch_arrived      <= 1'b0;
      switch_arrived_data <= '0;
    end else begin
      switch_taken   <= switch_sent_at_core;
      switch_arrived <= switch_sent_at_core != switch_taken;
      if (switch_sent_at_core != switch_taken) switch_arrived_data <= switch_hold;
    end

  // EVENT RECORD
  // One record holds every event of one core cycle, so a frame boundary burst takes one FIFO entry.
  record_t               record;
  logic                  record_switch_lost;   // counted as lost, not stored
  logic [COUNT_BITS-1:0] record_reset_lost;    // counted whatever the capture state

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      record             <= '0;
      record_switch_lost <= 1'b0;
      record_reset_lost  <= '0;
    end else begin
      record_switch_lost           <= switch_arrived && switch_arrived_data.replaced;
      record_reset_lost            <= switch_arrived ? switch_arrived_data.reset_lost : '0;
      record.kinds[KIND_BOUNDARY]  <= core_events.frame_start || core_events.frame_end;
      record.kinds[KIND_DROP]      <= core_events.frame_drop;
      record.kinds[KIND_TAKE]      <= core_events.half_take;
      record.kinds[KIND_RELEASE]   <= core_events.half_release;
      record.kinds[KIND_LOCKED]    <= |core_events.link_locked;
      record.kinds[KIND_LOST]      <= |core_events.link_lost;
      record.kinds[KIND_REALIGNED] <= |core_events.link_realigned;
      record.kinds[KIND_COMMIT]    <= |core_events.lane_frame_commit;
      record.kinds[KIND_SWITCH]    <= switch_arrived && switch_arrived_data.is_event;
      record.kinds[KIND_TRIGGER]   <= 1'b0;
      record.frame_start           <= core_events.frame_start;
      record.frame_end             <= core_events.frame_end;
      record.image_abandon         <= core_events.image_abandon;
      record.frame_number          <= core_events.frame_number;
      record.started               <= core_events.frame_start ? core_events.started : '0;
      record.completed             <= core_events.frame_end ? core_events.completed : '0;
      record.arb_conflicts         <= core_events.arb_conflicts;
      record.link_locked           <= core_events.link_locked;
      record.link_lost             <= core_events.link_lost;
      record.link_realigned        <= core_events.link_realigned;
      record.lane_commit           <= core_events.lane_frame_commit;
      record.lane_switch           <= switch_arrived_data.lane_switch;
      record.timestamp             <= timestamp;
    end
  end

  // EVENT FIFO
  localparam int RECORD_BITS = $bits(record_t);

  logic [RECORD_BITS-1:0] fifo_memory [FIFO_DEPTH];
  logic [4:0]             fifo_write_pointer;
  logic [4:0]             fifo_read_pointer;
  logic                   fifo_clear;
  logic                   fifo_full;
  logic                   fifo_empty;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic                   trigger_pending;
  record_t                push_record;
  record_t                head;
  logic                   offered;
  logic [6:0]             lost_now;

  assign fifo_clear = !capturing || arm_command;
  assign fifo_full  = fifo_write_pointer == {~fifo_read_pointer[4], fifo_read_pointer[3:0]};
  assign fifo_empty = fifo_write_pointer == fifo_read_pointer;

  always_comb begin
    push_record = record;
    push_record.kinds[KIND_TRIGGER] = trigger_pending;
  end

  assign offered   = capturing && !arm_command && |push_record.kinds;
  assign fifo_push = offered && !fifo_full;
  // A switch event that replaced an older one of its lane brings that loss along. Events lost in
  // a lane or core reset are counted in any capture state, because a core reset clears the
  // state in which they were made.
  assign lost_now  = (!offered ? 7'd0 :
                      fifo_full ? 7'($countones(record.kinds[KIND_SWITCH:0])) + 7'(record_switch_lost) :
                      7'(record_switch_lost)) + 7'(record_reset_lost);
  assign head      = fifo_memory[fifo_read_pointer[3:0]];

  always_ff @(posedge clk_core) begin
    if (fifo_push) fifo_memory[fifo_write_pointer[3:0]] <= push_record;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || fifo_clear) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
    end else begin
      if (fifo_push) fifo_write_pointer <= fifo_write_pointer + 5'd1;
      if (fifo_pop)  fifo_read_pointer  <= fifo_read_pointer + 5'd1;
    end
  end

  // A host trigger rides on the next record that gets into the FIFO.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || (state != TRACE_ARMED && !arm_command)) trigger_pending <= 1'b0;
    else if (trigger_command)                                 trigger_pending <= 1'b1;
    else if (arm_command || fifo_push)                        trigger_pending <= 1'b0;
  end

  // SERIALIZER
  logic [KINDS-1:0]      emitted;
  logic [KINDS-1:0]      remaining;
  logic [KINDS-1:0]      select;
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] next_entry;

  assign remaining = head.kinds & ~emitted;
  assign select    = remaining & (~remaining + 1'b1);
  assign fifo_pop  = !fifo_empty && (remaining & ~select) == '0;

  always_comb begin
    logic [7:0]  event_code;
    logic [31:0] payload;

    event_code = '0;
    payload    = '0;
    unique case (1'b1)
      select[KIND_BOUNDARY]: begin
        event_code = {6'b000100, head.frame_end, head.frame_start};
        payload    = {head.completed, head.started};
      end
      select[KIND_DROP]: begin
        event_code = EVENT_FRAME_DROP;
        payload    = {16'd0, head.frame_number};
      end
      select[KIND_TAKE]: begin
        event_code = EVENT_HALF_TAKE;
      end
      select[KIND_RELEASE]: begin
        event_code = head.image_abandon ? EVENT_IMAGE_ABANDON : EVENT_HALF_RELEASE;
        payload    = {16'd0, head.arb_conflicts};
      end
      select[KIND_LOCKED]: begin
        event_code = EVENT_LINK_LOCKED;
        payload    = {16'd0, head.link_locked};
      end
      select[KIND_LOST]: begin
        event_code = EVENT_LINK_LOST;
        payload    = {16'd0, head.link_lost};
      end
      select[KIND_REALIGNED]: begin
        event_code = EVENT_LINK_REALIGN;
        payload    = {16'd0, head.link_realigned};
      end
      select[KIND_COMMIT]: begin
        event_code = EVENT_LANE_COMMIT;
        payload    = {20'd0, head.lane_commit};
      end
      select[KIND_SWITCH]: begin
        event_code = EVENT_LANE_SWITCH;
        payload    = head.lane_switch;
      end
      select[KIND_TRIGGER]: begin
        event_code = EVENT_HOST_TRIGGER;
      end
      default: ;
    endcase
    next_entry = {head.timestamp, event_code, payload};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || fifo_clear) begin
      emitted     <= '0;
      entry_valid <= 1'b0;
      entry       <= '0;
    end else begin
      entry_valid <= !fifo_empty;
      entry       <= next_entry;
      if (fifo_pop)         emitted <= '0;
      else if (!fifo_empty) emitted <= emitted | select;
    end
  end

  // CAPTURE CONTROL
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] window_start;
  logic [INDEX_BITS:0]   window_length;
  logic [INDEX_BITS-1:0] trigger_position;
  logic [INDEX_BITS-1:0] post_left;
  logic                  triggered;
  logic [INDEX_BITS-1:0] pre_count;
  logic [INDEX_BITS-1:0] post_count;
  logic [16:0]           match;
  logic                  write_enable;
  logic                  trigger_hit;
  logic [INDEX_BITS-1:0] keep;
  logic [INDEX_BITS-1:0] post_room;
  logic [INDEX_BITS-1:0] post_limit;

  assign write_enable = entry_valid && capturing && !arm_command && !stop_command;
  assign trigger_hit  = state == TRACE_ARMED &&
                        (entry[39:32] == EVENT_HOST_TRIGGER ||
                         (match[16] && ((entry[39:32] ^ match[7:0]) & match[15:8]) == 8'd0));

  // The trigger entry keeps up to pre_count older entries, and the post count is cut so the
  // window never overwrites them.
  assign keep       = window_length > {1'b0, pre_count} ? pre_count : window_length[INDEX_BITS-1:0];
  assign post_room  = {INDEX_BITS{1'b1}} - keep;
  assign post_limit = post_count < post_room ? post_count : post_room;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state            <= TRACE_IDLE;
      write_index      <= '0;
      window_start     <= '0;
      window_length    <= '0;
      trigger_position <= '0;
      post_left        <= '0;
      triggered        <= 1'b0;
    end else if (arm_command) begin
      state            <= TRACE_ARMED;
      write_index      <= '0;
      window_start     <= '0;
      window_length    <= '0;
      trigger_position <= '0;
      triggered        <= 1'b0;
    end else if (stop_command) begin
      if (capturing) state <= TRACE_DONE;
    end else if (write_enable) begin
      write_index <= write_index + 1'b1;
      if (trigger_hit) begin
        triggered        <= 1'b1;
        trigger_position <= keep;
        window_start     <= write_index - keep;
        window_length    <= {1'b0, keep} + 1'b1;
        post_left        <= post_limit;
        state            <= post_limit == '0 ? TRACE_DONE : TRACE_TRIGGERED;
      end else if (state == TRACE_ARMED) begin
        if (window_length == (INDEX_BITS+1)'(ENTRIES)) window_start  <= window_start + 1'b1;
        else                                           window_length <= window_length + 1'b1;
      end else begin
        window_length <= window_length + 1'b1;
        post_left     <= post_left - 1'b1;
        if (post_left == INDEX_BITS'(1)) state <= TRACE_DONE;
      end
    end
  end

  // LOST EVENTS
  // A clear in the cycle of a loss leaves that loss counted.
  logic [31:0] lost_count;
  logic        lost_clear;
  logic [32:0] lost_sum;

  assign lost_sum = {1'b0, lost_clear ? 32'd0 : lost_count} + {26'd0, lost_now};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) lost_count <= '0;
    else             lost_count <= lost_sum[32] ? '1 : lost_sum[31:0];
  end

  // TRACE MEMORY
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] read_address;
  logic                  read_issue;
  logic [2:0]            read_bank;
  logic [35:0]           bank_low  [BANKS];
  logic [35:0]           bank_high [BANKS];
  logic [ENTRY_BITS-1:0] memory_entry;

  assign read_address = window_start + read_index;
  assign memory_entry = {bank_high[read_bank], bank_low[read_bank]};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;
    assign bank_write = write_enable && write_index[INDEX_BITS-1:10] == 3'(bank);

    roc_sram_2p #(.DEPTH(BANK_DEPTH), .WIDTH(36), .BYTES(4)) ram_low (
      .wr_clk     (clk_core),
      .wr_en      (bank_write),
      .wr_byte_en (4'hF),
      .wr_addr    (write_index[9:0]),
      .wr_data    (entry[35:0]),
      .rd_clk     (clk_core),
      .rd_en      (read_issue),
      .rd_addr    (read_address[9:0]),
      .rd_data    (bank_low[bank])
    );

    roc_sram_2p #(.DEPTH(BANK_DEPTH), .WIDTH(36), .BYTES(4)) ram_high (
      .wr_clk     (clk_core),
      .wr_en      (bank_write),
      .wr_byte_en (4'hF),
      .wr_addr    (write_index[9:0]),
      .wr_data    (entry[71:36]),
      .rd_clk     (clk_core),
      .rd_en      (read_issue),
      .rd_addr    (read_address[9:0]),
      .rd_data    (bank_high[bank])
    );
  end

  // REGISTER PORT
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_FETCH,
    PORT_LOAD
  } port_state_e;

  port_state_e           port_state;
  logic [1:0]            read_word;
  logic [ENTRY_BITS-1:32] entry_hold;  // words 1 and 2 of the entry read last
  logic [31:0]           read_value;
  logic                  port_write;

  assign port_write      = port_state == PORT_IDLE && reg_req && reg_write;
  assign arm_command     = port_write && reg_addr == ADDR_CONTROL && reg_wdata[0];
  assign trigger_command = port_write && reg_addr == ADDR_CONTROL && reg_wdata[1];
  assign stop_command    = port_write && reg_addr == ADDR_CONTROL && reg_wdata[2] && !reg_wdata[0];
  assign lost_clear      = port_write && reg_addr == ADDR_LOST;

  // A read of the entry being written in this cycle waits one cycle, so it returns a whole entry.
  assign read_issue = port_state == PORT_FETCH &&
                      !(write_enable && write_index == read_address);

  always_comb begin
    case (reg_addr)
      ADDR_STATUS:   read_value = {29'd0, triggered, state};
      ADDR_MATCH:    read_value = {15'd0, match};
      ADDR_PRE:      read_value = {19'd0, pre_count};
      ADDR_POST:     read_value = {19'd0, post_count};
      ADDR_LENGTH:   read_value = {18'd0, window_length};
      ADDR_POSITION: read_value = {19'd0, trigger_position};
      ADDR_LOST:     read_value = lost_count;
      ADDR_INDEX:    read_value = {19'd0, read_index};
      ADDR_DATA:     read_value = read_word == 2'd1 ? entry_hold[63:32] : {24'd0, entry_hold[71:64]};
      ADDR_TIME:     read_value = timestamp;
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_state <= PORT_IDLE;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      read_word  <= '0;
      read_index <= '0;
      read_bank  <= '0;
      entry_hold <= '0;
      match      <= '0;
      pre_count  <= INDEX_BITS'(4096);
      post_count <= INDEX_BITS'(4095);
    end else begin
      reg_ack <= 1'b0;

      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !reg_write && reg_addr == ADDR_DATA && read_word == 2'd0) begin
            port_state <= PORT_FETCH;
          end else if (reg_req) begin
            reg_ack   <= 1'b1;
            reg_rdata <= reg_write ? '0 : read_value;
            if (reg_write) begin
              case (reg_addr)
                ADDR_MATCH: match      <= reg_wdata[16:0];
                ADDR_PRE:   pre_count  <= reg_wdata[INDEX_BITS-1:0];
                ADDR_POST:  post_count <= reg_wdata[INDEX_BITS-1:0];
                ADDR_INDEX: begin
                  read_index <= reg_wdata[INDEX_BITS-1:0];
                  read_word  <= '0;
                end
                default: ;
              endcase
            end else if (reg_addr == ADDR_DATA) begin
              read_word <= read_word == 2'd2 ? 2'd0 : read_word + 2'd1;
              if (read_word == 2'd2) read_index <= read_index + 1'b1;
            end
          end
        end

        PORT_FETCH: begin
          if (read_issue) begin
            port_state <= PORT_LOAD;
            read_bank  <= read_address[INDEX_BITS-1:10];
          end
        end

        PORT_LOAD: begin
          port_state <= PORT_IDLE;
          entry_hold <= memory_entry[ENTRY_BITS-1:32];
          reg_ack    <= 1'b1;
          reg_rdata  <= memory_entry[31:0];
          read_word  <= 2'd1;
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

endmodule
