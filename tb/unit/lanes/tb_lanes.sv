// Lane testbench: slots written from the core side, decoded back from the serial pads.
`timescale 1ps / 1ps
module tb_lanes;
  import lanes_tb_pkg::*;

  localparam int M           = 16;
  localparam int LANES       = roc_pkg::LANES;
  localparam int PHYS        = roc_pkg::PHYS_LANES;
  localparam int WORDS       = roc_pkg::HEADER_WORDS + 2 * M;
  localparam int FRAME_BYTES = 12 + 9 * M + 4;
  localparam int FRAME_SYMBOLS = FRAME_BYTES + 2;     // SOP to EOP

  // Figures of the lanes note: pipeline latency P from a framer SOP to the first bit of that SOP
  // at the pins, for a SOP on a strobe three and two cycles after the strobe before, the map
  // write latency in lane cycles from the edge that samples reg_req, and the lane cycle edge
  // after the fall of rst_core_n at which the lane side takes a core reset.
  localparam realtime LANE_PERIOD = 6668ps;
  localparam realtime P_FIRST  = 20.0 * LANE_PERIOD;
  localparam realtime P_SECOND = 20.5 * LANE_PERIOD;
  localparam int      MAP_WRITE_EDGES  = 5;
  localparam int      CORE_RESET_EDGE  = 3;

  // CLOCKS AND RESETS
  logic eclk_lane, clk_lane, clk_core = 1'b0;
  logic rst_lane_n = 1'b0, rst_core_n = 1'b0, rst_device_n = 1'b0;

  always begin
    eclk_lane = 1'b1; clk_lane = 1'b1; #1667;
    eclk_lane = 1'b0;                  #1667;
    eclk_lane = 1'b1; clk_lane = 1'b0; #1667;
    eclk_lane = 1'b0;                  #1667;
  end

  always #10007 clk_core = !clk_core;

  // DEVICE UNDER TEST
  logic                        lanes_up;
  logic [LANES-1:0]            slot_ready, slot_wr_en, slot_commit;
  logic [LANES-1:0][7:0]       slot_wr_addr;
  logic [LANES-1:0][35:0]      slot_wr_data;
  logic                        reg_req = 1'b0, reg_write = 1'b0, reg_ack;
  logic [5:0]                  reg_addr = '0;
  logic [31:0]                 reg_wdata = '0, reg_rdata;
  logic [PHYS-1:0][9:0]        lane_symbol;
  logic                        lane_symbol_enable;
  logic [LANES-1:0]            lane_frame_start;
  logic                        switch_valid, switch_lost, switch_ready;
  logic [31:0]                 switch_event;
  logic [PHYS-1:0]             lane_pad;
  logic                        lane_clk_pad;

  roc_lanes #(.M(M)) dut (.*);

  roc_lane_tx tx (.*);

  // TRACE CAPTURE
  // The switch events cross into the trace, which is read back over its register port.
  logic        trace_req = 1'b0, trace_write = 1'b0, trace_ack;
  logic [5:0]  trace_addr = '0;
  logic [31:0] trace_wdata = '0, trace_rdata;

  roc_trace trace (
    .clk_core, .rst_core_n, .core_events('0),
    .clk_lane, .rst_lane_n, .switch_valid, .switch_event, .switch_lost, .switch_ready,
    .reg_req(trace_req), .reg_write(trace_write), .reg_addr(trace_addr), .reg_wdata(trace_wdata),
    .reg_ack(trace_ack), .reg_rdata(trace_rdata)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    if (failures < 20) $display("FAIL %0t ps: %0s", $time, message);
    failures++;
  endfunction

  // EXPECTED LANE FRAMES
  int           test_id;
  typedef byte unsigned frame_t [FRAME_BYTES];
  frame_t       expected [int];      // key lane * 65536 + number
  int           committed [LANES];   // frames 0 to committed - 1 are in the slots
  int           awaited [LANES];     // next frame number due at a receiver
  bit           may_lose [int];      // committed before a reset
  int           received [LANES];
  int           received_before_reset [LANES];
  int           last_physical [LANES];
  bit [PHYS-1:0] allowed_physical [LANES];
  // Rings with free-running head and tail counts, because Verilator mishandles arrays of
  // queues in processes with delays.
  localparam int RING = 32;
  int           slot_ring [LANES][RING];    // committed, SOP not yet left the framer
  int           slot_head [LANES], slot_tail [LANES];
  bit           must_not_arrive [int];      // discarded by a core reset
  int           map_target [LANES];         // the testbench's own map
  int           previous_physical [LANES];  // physical lane of the last lane frame received
  logic [31:0]  expected_switch [LANES];
  logic [31:0]  trace_ring [LANES][RING];
  int           trace_head [LANES], trace_tail [LANES];
  int           switches_seen [LANES];
  int           spare_disparity_seen [2];
  realtime      sop_ring [LANES][RING];     // framer SOP edges not yet seen at the pins
  bit           sop_second [LANES][RING];   // SOP on a strobe two cycles after the one before
  int           sop_head [LANES], sop_tail [LANES];
  realtime      p_min = 1s, p_max = 0;
  int           p_samples = 0;

  function automatic int key(input int lane, input int number);
    return lane * 65536 + number;
  endfunction

  // CORE SIDE WRITERS
  logic        write_enable [LANES];
  logic [7:0]  write_address [LANES];
  logic [35:0] write_data [LANES];
  logic        commit [LANES];
  bit          writing [LANES];

  for (genvar l = 0; l < LANES; l++) begin : pack
    assign slot_wr_en[l]   = write_enable[l];
    assign slot_wr_addr[l] = write_address[l];
    assign slot_wr_data[l] = write_data[l];
    assign slot_commit[l]  = commit[l];
  end

  initial
    for (int l = 0; l < LANES; l++) begin
      write_enable[l]     = 1'b0;
      write_address[l]    = '0;
      write_data[l]       = '0;
      commit[l]           = 1'b0;
      allowed_physical[l] = PHYS'(1) << l;
      last_physical[l]    = l;
      map_target[l]        = l;
      previous_physical[l] = l;
      expected_switch[l]   = '0;
    end

  // Writes the words of one lane frame in a rotated order and commits it. Returns 0 when
  // lanes_up fell on the way.
  task automatic send_frame(input int lane, output bit done);
    byte unsigned header[12];
    int           pixels[$];
    logic [35:0]  words[WORDS];
    byte unsigned bytes[$];
    frame_t       image;
    int           number = committed[lane];
    int           start = $urandom_range(0, WORDS - 1);

    header[0] = 8'hA5;
    header[1] = 8'(test_id);
    header[2] = 8'(number);
    header[3] = 8'(number >> 8);
    header[4] = 8'(lane);
    for (int i = 5; i < 12; i++) header[i] = 8'($urandom);
    for (int i = 0; i < 3; i++) header[8 + i] = 8'(key(lane, number) >> (8 * i));
    for (int p = 0; p < 8 * M; p++) pixels.push_back($urandom_range(0, 511));
    for (int w = 0; w < 3; w++)
      words[w] = {4'b0, header[4*w+3], header[4*w+2], header[4*w+1], header[4*w]};
    for (int w = 0; w < 2 * M; w++)
      words[3 + w] = {9'(pixels[4*w+3]), 9'(pixels[4*w+2]), 9'(pixels[4*w+1]), 9'(pixels[4*w])};
    frame_bytes(header, pixels, bytes);
    foreach (image[i]) image[i] = bytes[i];

    done = 1'b0;
    do @(negedge clk_core); while (!slot_ready[lane]);

    for (int i = 0; i < WORDS; i++) begin
      if (!lanes_up) begin
        write_enable[lane] = 1'b0;
        return;
      end
      if (!slot_ready[lane]) fail($sformatf("lane %0d slot_ready fell before the commit", lane));
      write_enable[lane]  = 1'b1;
      write_address[lane] = 8'((start + i) % WORDS);
      write_data[lane]    = words[(start + i) % WORDS];
      @(negedge clk_core);
    end
    write_enable[lane] = 1'b0;
    if (!lanes_up) return;
    commit[lane] = 1'b1;
    expected[key(lane, number)] = image;
    committed[lane]++;
    slot_ring[lane][slot_tail[lane] % RING] = number;
    slot_tail[lane]++;
    @(negedge clk_core);
    commit[lane] = 1'b0;
    done = 1'b1;
  endtask

  // Sends frames on one lane while writing is on, or a fixed number when count > 0.
  int active_writers = 0;

  task automatic writer(input int lane, input int count);
    int sent = 0;
    bit done;
    active_writers++;
    while (count > 0 ? sent < count : writing[lane]) begin
      send_frame(lane, done);
      if (done) sent++;
      else      wait (lanes_up);
      repeat ($urandom_range(0, 3)) @(negedge clk_core);
    end
    active_writers--;
  endtask

  // SERIAL RECEIVERS
  localparam logic [9:0] COMMA_NEGATIVE = {<<{10'b0011111010}};
  localparam logic [9:0] COMMA_POSITIVE = {<<{10'b1100000101}};

  logic [9:0]   window [PHYS];
  bit           aligned [PHYS];
  int           bit_count [PHYS];
  bit           positive [PHYS];
  bit           in_frame [PHYS];
  byte unsigned frame [PHYS][FRAME_BYTES + 1];
  int           length [PHYS];
  int           idles [PHYS];
  int           min_idles [PHYS];
  int           max_idles [PHYS];
  int           frames_seen [PHYS];
  int           cut_frames [PHYS];
  bit           disturbed [PHYS];     // a lane reset: resynchronize instead of failing
  bit           cut_allowed;
  bit           check_reset_comma [PHYS];
  int           current_lane [PHYS];
  int           current_sequence [PHYS];
  bit           positive_at_sop [PHYS];
  realtime      bit_edges [PHYS][10];      // edge of each bit in the window, by bit count
  int           bit_index [PHYS];
  realtime      sop_pins [PHYS];

  // TEST PATTERN RECEIVERS
  // A lane expected to enter a test is decoded as usual until a group that is no code group,
  // which must be the first PRBS-7 group and outside a lane frame. The checker then hunts on
  // the received bits, locks after 24 bits that follow the recurrence and from then on
  // compares every bit with its own generator, so one inserted error counts once. After the
  // test is cleared, the first group that differs from the generator in two bits or more must
  // be K28.5 at negative disparity, and at least LEAVE_SYMBOLS idles must pass before a SOP.
  typedef enum {MODE_CODE, MODE_ENTER, MODE_PATTERN} mode_e;
  localparam int LEAVE_SYMBOLS = 32;
  localparam int LOCK_BITS     = 24;

  mode_e        mode [PHYS];
  bit           leave_requested [PHYS];
  bit [6:0]     received_history [PHYS];
  bit [6:0]     generator [PHYS];
  int           hunt_run [PHYS];
  bit           locked [PHYS];
  int           pattern_errors [PHYS];
  int           pattern_bits [PHYS];
  int           tests_started [PHYS];
  int           tests_ended [PHYS];
  int           leave_idles [PHYS];        // idles since the pattern ended, -1 when not counting
  logic [9:0]   pattern_first;

  initial
    for (int p = 0; p < PHYS; p++) begin
      window[p]           = '0;
      aligned[p]          = 1'b0;
      bit_count[p]        = 0;
      positive[p]         = 1'b0;
      in_frame[p]         = 1'b0;
      length[p]           = 0;
      idles[p]            = 0;
      min_idles[p]        = 1 << 30;
      max_idles[p]        = 0;
      frames_seen[p]      = 0;
      cut_frames[p]       = 0;
      disturbed[p]        = 1'b1;
      check_reset_comma[p] = 1'b1;
      current_lane[p]     = -1;
      mode[p]             = MODE_CODE;
      leave_requested[p]  = 1'b0;
      leave_idles[p]      = -1;
    end

  initial pattern_first = prbs7_symbol('1);

  function automatic void pattern_bit(input int p, input bit value, input int position);
    if (locked[p]) begin
      bit expected = prbs7_bit(generator[p]);
      if (value != expected) begin
        pattern_errors[p]++;
        if (position != 0) fail($sformatf("physical lane %0d: pattern error in bit %0d of a group", p, position));
      end
      generator[p] = {generator[p][5:0], expected};
      pattern_bits[p]++;
    end else begin
      if (value == prbs7_bit(received_history[p])) hunt_run[p]++;
      else                                         hunt_run[p] = 0;
      if (hunt_run[p] >= LOCK_BITS) begin
        locked[p]    = 1'b1;
        generator[p] = {received_history[p][5:0], value};
      end
    end
    received_history[p] = {received_history[p][5:0], value};
  endfunction

  // Returns 1 when the group ends the test and is to be decoded as a code group.
  function automatic bit pattern_symbol(input int p, input logic [9:0] symbol);
    if (leave_requested[p] && locked[p]) begin
      if ($countones(prbs7_symbol(generator[p]) ^ symbol) >= 2) begin
        if (symbol != COMMA_NEGATIVE)
          fail($sformatf("physical lane %0d: test pattern ended with %010b, not K28.5 at negative disparity",
                         p, symbol));
        mode[p]            = MODE_CODE;
        leave_requested[p] = 1'b0;
        positive[p]        = 1'b0;
        leave_idles[p]     = 0;
        tests_ended[p]++;
        return 1'b1;
      end
    end
    for (int i = 0; i < 10; i++) pattern_bit(p, symbol[i], i);
    return 1'b0;
  endfunction

  function automatic void cut_frame(input int p, input string why);
    if (!cut_allowed) fail($sformatf("physical lane %0d: frame cut by %0s", p, why));
    cut_frames[p]++;
    in_frame[p] = 1'b0;
    current_lane[p] = -1;
  endfunction

  function automatic void finish_frame(input int p);
    byte unsigned body[$];
    logic [31:0]  crc;
    int           lane, number;

    frames_seen[p]++;
    if (length[p] != FRAME_BYTES) begin
      fail($sformatf("physical lane %0d: frame of %0d bytes", p, length[p]));
      return;
    end
    for (int i = 0; i < FRAME_BYTES - 4; i++) body.push_back(frame[p][i]);
    crc = crc32_bitwise(body);
    if ({frame[p][FRAME_BYTES-1], frame[p][FRAME_BYTES-2], frame[p][FRAME_BYTES-3],
         frame[p][FRAME_BYTES-4]} != crc)
      fail($sformatf("physical lane %0d: CRC error", p));

    lane   = frame[p][4];
    number = {frame[p][3], frame[p][2]};
    if (frame[p][0] != 8'hA5 || frame[p][1] != 8'(test_id) || lane >= LANES ||
        !expected.exists(key(lane, number))) begin
      fail($sformatf("physical lane %0d: unknown frame", p));
      return;
    end
    for (int i = 0; i < FRAME_BYTES; i++)
      if (frame[p][i] != expected[key(lane, number)][i]) begin
        fail($sformatf("lane %0d frame %0d: byte %0d is %02x, expected %02x", lane, number, i,
                       frame[p][i], expected[key(lane, number)][i]));
        break;
      end

    // order, losses and lane map
    if (number < awaited[lane]) fail($sformatf("lane %0d frame %0d out of order", lane, number));
    for (int n = awaited[lane]; n < number; n++)
      if (!may_lose.exists(key(lane, n))) fail($sformatf("lane %0d frame %0d lost", lane, n));
    awaited[lane] = number + 1;
    if (must_not_arrive.exists(key(lane, number)))
      fail($sformatf("lane %0d frame %0d arrived after a core reset discarded it", lane, number));
    if (!allowed_physical[lane][p])
      fail($sformatf("lane %0d frame %0d on physical lane %0d", lane, number, p));

    // first lane frame on a new physical lane: switch record and trace event
    if (p != previous_physical[lane]) begin
      logic [31:0] event_value;
      expected_switch[lane] = {1'b1, 3'b0, 4'(p), 24'(key(lane, number))};
      switches_seen[lane]++;
      if (p == PHYS - 1) spare_disparity_seen[positive_at_sop[p]]++;
      if (trace_head[lane] == trace_tail[lane]) begin
        fail($sformatf("lane %0d frame %0d: no switch event", lane, number));
      end else begin
        event_value = trace_ring[lane][trace_head[lane] % RING];
        trace_head[lane]++;
        if (event_value != {4'(lane), 4'(p), 24'(key(lane, number))})
          fail($sformatf("lane %0d: switch event %08x, expected physical %0d n %06x", lane,
                         event_value, p, key(lane, number)));
      end
      previous_physical[lane] = p;
    end
    last_physical[lane] = p;
    received[lane]++;
  endfunction

  function automatic void take_symbol(input int p, input logic [9:0] symbol);
    realtime framer_edge, latency;
    bit      second;
    decoded_t decoded;

    if (mode[p] == MODE_PATTERN)
      if (!pattern_symbol(p, symbol)) return;
    decoded = decode(symbol, positive[p]);

    // start of a test pattern
    if (mode[p] == MODE_ENTER && !decoded.ok) begin
      if (in_frame[p]) cut_frame(p, "a test pattern");
      if (symbol != pattern_first)
        fail($sformatf("physical lane %0d: first test pattern group %010b, expected %010b", p, symbol,
                       pattern_first));
      mode[p]             = MODE_PATTERN;
      received_history[p] = '0;
      hunt_run[p]         = 0;
      locked[p]           = 1'b0;
      pattern_errors[p]   = 0;
      pattern_bits[p]     = 0;
      tests_started[p]++;
      for (int i = 0; i < 10; i++) pattern_bit(p, symbol[i], i);
      return;
    end
    positive[p] = decoded.positive;

    // idles after a test
    if (leave_idles[p] >= 0 && decoded.ok) begin
      if (decoded.k && decoded.value == roc_pkg::K28_5) begin
        leave_idles[p]++;
      end else begin
        if (leave_idles[p] < LEAVE_SYMBOLS)
          fail($sformatf("physical lane %0d: %0d idles after the test pattern", p, leave_idles[p]));
        leave_idles[p] = -1;
      end
    end

    if (!decoded.ok) begin
      if (disturbed[p]) begin
        aligned[p] = 1'b0;
        if (in_frame[p]) cut_frame(p, "a lane reset");
      end else begin
        fail($sformatf("physical lane %0d: %0s (%010b)", p, ERRORS[decoded.error], symbol));
      end
      return;
    end

    if (!decoded.k) begin
      if (in_frame[p] && length[p] <= FRAME_BYTES) begin
        frame[p][length[p]] = decoded.value;
        length[p]++;
        if (length[p] == 5) begin
          current_lane[p]     = frame[p][4];
          current_sequence[p] = {frame[p][3], frame[p][2]};
          if (current_lane[p] < LANES && sop_head[current_lane[p]] != sop_tail[current_lane[p]]) begin
            framer_edge = sop_ring[current_lane[p]][sop_head[current_lane[p]] % RING];
            second      = sop_second[current_lane[p]][sop_head[current_lane[p]] % RING];
            sop_head[current_lane[p]]++;
            latency     = sop_pins[p] - framer_edge;
            if (latency < p_min) p_min = latency;
            if (latency > p_max) p_max = latency;
            p_samples++;
            if (latency != (second ? P_SECOND : P_FIRST))
              fail($sformatf("physical lane %0d: SOP %.0f ps after the framer", p, latency));
          end
        end
      end else if (in_frame[p]) begin
        fail($sformatf("physical lane %0d: frame too long", p));
      end else begin
        fail($sformatf("physical lane %0d: data outside a frame", p));
      end
      return;
    end

    case (decoded.value)
      roc_pkg::K28_5:
        if (in_frame[p]) cut_frame(p, "an idle");
        else             idles[p]++;
      roc_pkg::K27_7: begin
        if (in_frame[p]) cut_frame(p, "a second SOP");
        if (frames_seen[p] > 0) begin
          if (idles[p] < 1) fail($sformatf("physical lane %0d: no idle between frames", p));
          if (idles[p] < min_idles[p]) min_idles[p] = idles[p];
          if (idles[p] > max_idles[p]) max_idles[p] = idles[p];
        end
        in_frame[p]        = 1'b1;
        length[p]          = 0;
        positive_at_sop[p] = positive[p];
        sop_pins[p]        = bit_edges[p][(bit_index[p] + 1) % 10];
      end
      roc_pkg::K29_7:
        if (!in_frame[p]) begin
          fail($sformatf("physical lane %0d: EOP outside a frame", p));
        end else begin
          in_frame[p] = 1'b0;
          finish_frame(p);
          current_lane[p] = -1;
          idles[p] = 0;
        end
      default:
        fail($sformatf("physical lane %0d: unexpected K code %02x", p, decoded.value));
    endcase
  endfunction

  // The serializers stop in mid-symbol when the lane reset reaches them. The receivers drop
  // the broken group and hunt for a comma only once the serializers run again, because the
  // bits before the stop still hold idles at the old alignment.
  always @(negedge tx.clock_reset_n)
    for (int p = 0; p < PHYS; p++)
      if (disturbed[p]) begin
        aligned[p] = 1'b0;
        window[p]  = '0;
        if (in_frame[p]) cut_frame(p, "a lane reset");
      end

  // Every edge of the forwarded clock starts a bit, sampled near its middle.
  always @(lane_clk_pad) begin
    #800;
    for (int p = 0; p < PHYS; p++) begin
      window[p] = {lane_pad[p], window[p][9:1]};
      bit_index[p] = (bit_index[p] + 1) % 10;
      bit_edges[p][bit_index[p]] = $realtime - 800ps;
      if (!aligned[p]) begin
        if (tx.clock_reset_n && (window[p] == COMMA_NEGATIVE || window[p] == COMMA_POSITIVE)) begin
          // the encoder restarts at negative disparity after a lane reset
          if (check_reset_comma[p] && window[p] != COMMA_NEGATIVE)
            fail($sformatf("physical lane %0d: first idle after reset at positive disparity", p));
          check_reset_comma[p] = 1'b0;
          aligned[p]   = 1'b1;
          bit_count[p] = 0;
          positive[p]  = window[p] == COMMA_NEGATIVE;
          disturbed[p] = 1'b0;
          idles[p]     = 0;
        end
      end else if (++bit_count[p] == 10) begin
        bit_count[p] = 0;
        take_symbol(p, window[p]);
      end
    end
  end

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int cycles = 0;
    @(negedge clk_lane);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk_lane);
    reg_req = 1'b0;
    while (!reg_ack) begin
      if (++cycles > 16) begin
        fail($sformatf("no reg_ack for address %02x", address));
        return;
      end
      @(negedge clk_lane);
    end
    value = reg_rdata;
    @(negedge clk_lane);
    if (reg_ack) fail($sformatf("reg_ack longer than one cycle for address %02x", address));
  endtask

  // CHECKS ON EVERY CORE CYCLE
  int  occupancy_max = 0;
  bit  full_seen = 1'b0;

  always @(negedge clk_core) begin
    if (!lanes_up && slot_ready != '0) fail("slot_ready high while lanes_up is low");
    begin
      automatic logic [2:0] released = dut.lane[0].slots.released_gray_sync;
      automatic int occupancy = 3'(dut.lane[0].slots.committed -
                                   {released[2], ^released[2:1], ^released[2:0]});
      if (lanes_up && occupancy > occupancy_max) occupancy_max = occupancy;
      if (lanes_up && occupancy == 7) begin
        full_seen = 1'b1;
        if (slot_ready[0]) fail("slot_ready high with seven slots in use");
      end
    end
  end

  int frame_starts [LANES];
  always @(posedge clk_lane)
    for (int l = 0; l < LANES; l++)
      if (lane_frame_start[l]) frame_starts[l]++;

  // TRACE EVENTS
  int reported_lost = 0;    // counts of events lost in lane resets, offered to the trace

  always @(posedge clk_lane)
    if (switch_valid && switch_ready) begin
      if (switch_event[31:28] == 4'hF && switch_event[27:5] == '0 && !switch_lost)
        reported_lost += int'(switch_event[4:0]);
      else if (switch_event[31:28] >= 4'(LANES)) fail($sformatf("switch event %08x", switch_event));
      else begin
        trace_ring[switch_event[31:28]][trace_tail[switch_event[31:28]] % RING] = switch_event;
        trace_tail[switch_event[31:28]]++;
      end
      if (switch_lost) fail("switch event lost");
    end

  logic [31:0] switch_log [256];        // every event taken by the trace, in order
  int          switch_count = 0;

  always @(posedge clk_lane)
    if (switch_valid && switch_ready && switch_event[31:28] != 4'hF && switch_count < 256) begin
      switch_log[switch_count] = switch_event;
      switch_count++;
    end

  task automatic trace_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    int cycles = 0;
    @(negedge clk_core);
    trace_req   = 1'b1;
    trace_write = write;
    trace_addr  = address;
    trace_wdata = data;
    @(negedge clk_core);
    trace_req = 1'b0;
    while (!trace_ack && cycles < 16) begin
      @(negedge clk_core);
      cycles++;
    end
    if (!trace_ack) fail($sformatf("no trace acknowledge for %02x", address));
    value = trace_rdata;
  endtask

  // Reads the trace window and compares its lane switch entries with the events taken.
  task automatic check_trace();
    logic [31:0] length, word [3];
    int          seen = 0;
    trace_access(1'b0, 6'h25, '0, length);
    trace_access(1'b1, 6'h28, '0, word[0]);
    for (int i = 0; i < length; i++) begin
      for (int w = 0; w < 3; w++) trace_access(1'b0, 6'h29, '0, word[w]);
      if (word[1][7:0] != 8'h42) begin
        fail($sformatf("trace entry %0d has code %02x", i, word[1][7:0]));
      end else begin
        if (seen >= switch_count || word[0] != switch_log[seen])
          fail($sformatf("trace entry %0d: lane switch %08x, expected %08x", i, word[0],
                         switch_log[seen]));
        seen++;
      end
    end
    trace_access(1'b0, 6'h27, '0, length);
    if (length != 0) fail($sformatf("TRACE_LOST %0d", length));
    if (seen != switch_count || seen == 0)
      fail($sformatf("%0d lane switch entries in the trace, %0d events", seen, switch_count));
    $display("%0d lane switch events in the trace", seen);
  endtask

  // FRAMER SIDE
  // Tracked on the falling edge after each lane clock edge: the strobe edges since the last SOP
  // left a framer (SOP = 1), the strobes applied at the last edges, the slot queues and the edge
  // at which the lane side takes a core reset.
  realtime last_edge;
  int      strobe_index [LANES];
  bit      applied [LANES][10];         // by edge count
  int      edges_seen = 0;
  bit      next_applied [LANES];
  bit      lane_up_before [LANES];
  int      index_at_reset [LANES];
  bit      finishing [LANES];          // lane frame in flight when the core reset came
  realtime core_reset_fall;
  realtime core_reset_taken;
  event    tracked;

  logic [LANES-1:0] lane_side_up;
  for (genvar l = 0; l < LANES; l++) begin : probe
    assign lane_side_up[l] = dut.lane[l].slots.lane_up;
  end

  always @(posedge clk_lane) last_edge = $realtime;

  initial for (int l = 0; l < LANES; l++) lane_up_before[l] = 1'b0;

  always @(negedge clk_lane) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_frame_start[l]) begin
        strobe_index[l] = 1;
        sop_ring[l][sop_tail[l] % RING]   = last_edge;
        sop_second[l][sop_tail[l] % RING] = applied[l][(edges_seen + 7) % 10];   // edge - 2
        sop_tail[l]++;
        if (slot_head[l] == slot_tail[l]) fail($sformatf("lane %0d: SOP without a committed frame", l));
        else                              slot_head[l]++;
      end else if (next_applied[l]) begin
        strobe_index[l]++;
      end
      next_applied[l] = dut.logical_strobe[l];
      applied[l][edges_seen % 10] = next_applied[l];
      if (dut.frame_sent[l]) finishing[l] = 1'b0;
      // the lane side takes a core reset: frames not started are discarded
      if (lane_up_before[l] && !lane_side_up[l] && rst_lane_n) begin
        index_at_reset[l] = strobe_index[l];
        finishing[l]      = dut.framer_busy[l] && !dut.frame_sent[l];
        core_reset_taken  = last_edge;
        for (int i = slot_head[l]; i < slot_tail[l]; i++) begin
          must_not_arrive[key(l, slot_ring[l][i % RING])] = 1'b1;
          may_lose[key(l, slot_ring[l][i % RING])]        = 1'b1;
        end
        slot_head[l] = slot_tail[l];
      end
      lane_up_before[l] = lane_side_up[l];
    end
    edges_seen++;
    -> tracked;
  end

  always @(negedge rst_core_n) core_reset_fall = $realtime;

  // lanes_up only after every lane frame in flight has its EOP
  always @(posedge lanes_up)
    for (int l = 0; l < LANES; l++)
      if (finishing[l]) fail($sformatf("lanes_up before lane %0d finished its lane frame", l));

  // strobe edges from the one after the current edge up to depth edges ahead, period 5
  function automatic int strobes_ahead(input int l, input int depth);
    int count = 0, newest = edges_seen - 1;   // entry of the edge after the current one
    for (int k = 1; k <= depth; k++)
      count += k == 1 ? applied[l][newest % 10] : applied[l][(newest + k - 6) % 10];
    return count;
  endfunction

  // RESETS AND WAITS
  task automatic reset_all();
    rst_lane_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_lane) rst_lane_n = 1'b1;
    rst_device_n = 1'b1;
    wait (lanes_up);
  endtask

  task automatic drain(input int limit_us);
    bit pending;
    int elapsed = 0;
    do begin
      #1us;
      elapsed++;
      pending = 1'b0;
      for (int l = 0; l < LANES; l++)
        for (int n = awaited[l]; n < committed[l]; n++)
          if (!may_lose.exists(key(l, n))) pending = 1'b1;
    end while (pending && elapsed < limit_us);
    if (pending) fail("committed frames not received");
    #2us;
  endtask

  task automatic drain_lane(input int lane);
    wait (awaited[lane] == committed[lane]);
    #2us;
  endtask

  task automatic mark_in_flight();
    for (int l = 0; l < LANES; l++)
      for (int n = awaited[l]; n < committed[l]; n++) may_lose[key(l, n)] = 1'b1;
  endtask

  task automatic wait_mid_frame(input int p);
    wait (in_frame[p] && length[p] > 40);
  endtask

  task automatic start_writers();
    for (int l = 0; l < LANES; l++) begin
      automatic int lane = l;
      writing[lane] = 1'b1;
      fork writer(lane, 0); join_none
    end
  endtask

  task automatic stop_writers();
    for (int l = 0; l < LANES; l++) writing[l] = 1'b0;
    wait (active_writers == 0);
  endtask

  // TESTS
  task automatic test_normal();
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      automatic int lane = l;
      fork writer(lane, 8); join_none
    end
    #1us;
    wait (active_writers == 0);
    drain(60);
    for (int l = 0; l < LANES; l++) begin
      if (received[l] != 8) fail($sformatf("lane %0d: %0d frames received", l, received[l]));
      if (frame_starts[l] != 8) fail($sformatf("lane %0d: %0d frame start pulses", l, frame_starts[l]));
      register_access(1'b0, 6'h10 + 6'(l), '0, value);
      if (value != 8) fail($sformatf("lane %0d: frame counter %0d", l, value));
      register_access(1'b0, 6'(l), '0, value);
      if (value != {20'b0, 4'(l), 4'b0, 4'(l)}) fail($sformatf("lane %0d: map register %08x", l, value));
    end
    for (int l = 0; l < LANES; l++) check_switch_register(l);
    register_access(1'b0, 6'h30, '0, value);
    if (value != 0) fail($sformatf("LANE_STATUS %08x", value));
    if (frames_seen[PHYS-1] != 0) fail("spare lane sent a frame");
    if (!aligned[PHYS-1]) fail("spare lane not sending idles");
  endtask

  task automatic test_backpressure();
    fork writer(0, 20); join_none
    #1us;
    wait (active_writers == 0);
    drain(80);
    if (received[0] != 20) fail($sformatf("%0d frames received", received[0]));
    if (!full_seen || occupancy_max != 7) fail($sformatf("slot use peaked at %0d", occupancy_max));
    if (min_idles[0] != 1 || max_idles[0] != 1)
      fail($sformatf("idles between queued frames %0d to %0d", min_idles[0], max_idles[0]));
  endtask

  task automatic test_lane_reset();
    logic [31:0] value;
    int          cuts;
    start_writers();
    #10us;
    wait_mid_frame(3);
    cuts = cut_frames[3];

    received_before_reset = received;
    begin_lane_reset(1'b0);
    repeat (6) @(negedge clk_core);
    if (lanes_up) fail("lanes_up high during a lane reset");
    repeat (40) @(negedge clk_lane);
    if (lanes_up) fail("lanes_up high during a lane reset");

    // register access in the first cycle after the reset
    rst_lane_n = 1'b1;
    reg_req    = 1'b1;
    reg_write  = 1'b0;
    reg_addr   = 6'h03;
    @(negedge clk_lane);
    reg_req = 1'b0;
    wait (reg_ack);
    if (reg_rdata != 32'h0303) fail($sformatf("map register after reset %08x", reg_rdata));
    @(negedge clk_core);
    if (slot_ready != '0) fail("slot_ready high in the first core cycle after the reset");

    wait (lanes_up);
    #10us;
    stop_writers();
    drain(60);
    cut_allowed = 1'b0;
    if (cut_frames[3] == cuts) fail("frame in flight on lane 3 was not cut");
    register_access(1'b0, 6'h13, '0, value);
    if (value != 32'(received[3] - received_before_reset[3]))
      fail($sformatf("lane 3 frame counter %0d after the reset", value));
  endtask

  // Asserts the lane reset, and the device reset with it when device is set, as the reset pin
  // does. Every slot is discarded, so the queues restart, and the map starts on its targets.
  task automatic begin_lane_reset(input bit device);
    @(negedge clk_lane);
    cut_allowed = 1'b1;
    for (int p = 0; p < PHYS; p++) begin
      disturbed[p]         = 1'b1;
      check_reset_comma[p] = 1'b1;
    end
    mark_in_flight();
    rst_lane_n = 1'b0;
    if (device) rst_device_n = 1'b0;
    for (int p = 0; p < PHYS; p++) begin
      mode[p]            = MODE_CODE;
      leave_requested[p] = 1'b0;
      leave_idles[p]     = -1;
    end
    #1;
    wait (!lanes_up);
    mark_in_flight();
    for (int l = 0; l < LANES; l++) begin
      slot_head[l]  = slot_tail[l];
      sop_head[l]   = sop_tail[l];
      trace_head[l] = trace_tail[l];
      expected_switch[l] = '0;
      if (device) map_target[l] = l;
      previous_physical[l] = map_target[l];
      allowed_physical[l]  = PHYS'(1) << map_target[l];
    end
  endtask

  // Ends a lane reset with a register read in the first cycle after it.
  task automatic end_lane_reset(input logic [5:0] address, input logic [31:0] expected_value);
    @(negedge clk_lane);
    rst_lane_n   = 1'b1;
    rst_device_n = 1'b1;
    reg_req      = 1'b1;
    reg_write    = 1'b0;
    reg_addr     = address;
    @(negedge clk_lane);
    reg_req = 1'b0;
    wait (reg_ack);
    if (reg_rdata != expected_value)
      fail($sformatf("register %02x after the lane reset %08x, expected %08x", address, reg_rdata,
                     expected_value));
    @(negedge clk_core);
    if (slot_ready != '0) fail("slot_ready high in the first core cycle after the reset");
    wait (lanes_up);
    cut_allowed = 1'b0;
  endtask

  // Core reset in mid-traffic with a register read in the first lane cycle after it.
  task automatic core_reset_pulse(input int core_cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    if (lanes_up) fail("lanes_up high during a core reset");
    repeat (core_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_core);
    if (slot_ready != '0) fail("slot_ready high in the first core cycle after the reset");
    wait (lanes_up);
  endtask

  function automatic logic [31:0] map_value(input int lane);
    return {20'b0, 4'(dut.route_number[lane]), 4'b0, 4'(map_target[lane])};
  endfunction

  // Writes a target and checks the refused bit against the testbench's own map.
  task automatic map_write(input int lane, input int physical, input bit expect_refused);
    logic [31:0] value;
    bit          refused_before;
    register_access(1'b0, 6'h30, '0, value);
    refused_before = value[0];
    register_access(1'b1, 6'(lane), 32'(physical), value);
    register_access(1'b0, 6'h30, '0, value);
    if (value[0] != (refused_before || expect_refused))
      fail($sformatf("LANE_MAP[%0d] = %0d: REFUSED %0d, expected %0d", lane, physical, value[0],
                     refused_before || expect_refused));
    if (!expect_refused) map_target[lane] = physical;
    register_access(1'b0, 6'(lane), '0, value);
    if (value[3:0] != 4'(map_target[lane]))
      fail($sformatf("LANE_MAP[%0d] target %0d, expected %0d", lane, value[3:0], map_target[lane]));
  endtask

  task automatic check_switch_register(input int lane);
    logic [31:0] value;
    register_access(1'b0, 6'h20 + 6'(lane), '0, value);
    if (value != expected_switch[lane])
      fail($sformatf("SWITCH[%0d] %08x, expected %08x", lane, value, expected_switch[lane]));
  endtask

  // Moves a logical lane to a physical lane and waits for its first lane frame there.
  task automatic switch_lane(input int lane, input int physical);
    int switches = switches_seen[lane];
    allowed_physical[lane] = (PHYS'(1) << physical) | (PHYS'(1) << last_physical[lane]);
    map_write(lane, physical, 1'b0);
    wait (switches_seen[lane] > switches);
    allowed_physical[lane] = PHYS'(1) << physical;
    check_switch_register(lane);
  endtask

  // Core reset timed so that the lane side takes it while the framer of lane sends symbol, with
  // a map write of that lane to the spare landing on the same edge when with_switch is set.
  task automatic core_reset_at(input int lane, input int symbol, input bit with_switch);
    int target   = symbol == 1 ? FRAME_SYMBOLS + 2 : symbol;   // SOP after EOP and one idle
    int depth    = with_switch ? MAP_WRITE_EDGES + 1 : CORE_RESET_EDGE;
    int switches = switches_seen[lane];
    int limit    = 0;
    do begin
      @(tracked);
      if (++limit > 100_000) begin
        fail("core reset target never predicted");
        return;
      end
    end while (edges_seen < 10 || strobe_index[lane] > target ||
               strobe_index[lane] + strobes_ahead(lane, depth) != target);

    if (with_switch) begin
      allowed_physical[lane] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << last_physical[lane]);
      map_target[lane] = PHYS - 1;
      reg_req   = 1'b1;
      reg_write = 1'b1;
      reg_addr  = 6'(lane);
      reg_wdata = PHYS - 1;
      @(negedge clk_lane);
      reg_req = 1'b0;
      repeat (depth - CORE_RESET_EDGE - 1) @(negedge clk_lane);
    end
    rst_core_n = 1'b0;
    wait (!lane_side_up[lane]);
    @(tracked);
    if ((core_reset_taken - core_reset_fall) / LANE_PERIOD > CORE_RESET_EDGE ||
        (core_reset_taken - core_reset_fall) / LANE_PERIOD <= CORE_RESET_EDGE - 1)
      fail($sformatf("core reset taken %0t ps after rst_core_n fell", core_reset_taken - core_reset_fall));
    if (index_at_reset[lane] != symbol)
      fail($sformatf("core reset taken at symbol %0d, expected %0d", index_at_reset[lane], symbol));
    if (with_switch && (dut.route_number[lane] != 4'(lane) || dut.target_number[lane] != 4'(PHYS - 1)))
      fail("map write not pending when the core reset was taken");
    $display("core reset at symbol %0d of lane %0d%0s, %.0f ps after rst_core_n", index_at_reset[lane],
             lane, with_switch ? " with a pending switch" : "", core_reset_taken - core_reset_fall);

    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    if (with_switch) begin
      wait (lanes_up);
      if (dut.route_number[lane] != 4'(PHYS - 1)) fail("switch did not take the idle after the reset");
      wait (switches_seen[lane] > switches);
      allowed_physical[lane] = PHYS'(1) << (PHYS - 1);
      check_switch_register(lane);
      switch_lane(lane, lane);
    end else begin
      wait (lanes_up);
      #10us;
    end
  endtask

  int core_symbols [3] = '{1, (FRAME_SYMBOLS + 1) / 2, FRAME_SYMBOLS};

  task automatic test_core_reset();
    int lane = 0;
    start_writers();
    #10us;
    foreach (core_symbols[i])
      for (int with_switch = 0; with_switch < 2; with_switch++) begin
        lane = (lane + 5) % LANES;
        core_reset_at(lane, core_symbols[i], with_switch != 0);
        #5us;
      end
    stop_writers();
    drain(60);
  endtask

  // Failover and failback of a busy lane, repeated at random points so that the spare starts
  // at either running disparity, then an idle lane, then a swap of two lanes through the spare.
  task automatic test_failover();
    logic [31:0] value;
    trace_access(1'b1, 6'h20, 32'h1, value);
    start_writers();
    #10us;
    for (int i = 0; i < 8; i++) begin
      #($urandom_range(1000, 9000) * 1ns);
      switch_lane(3, PHYS - 1);
      #($urandom_range(1000, 9000) * 1ns);
      switch_lane(3, 3);
    end
    if (spare_disparity_seen[0] == 0 || spare_disparity_seen[1] == 0)
      fail($sformatf("spare took over at one disparity only (%p)", spare_disparity_seen));
    $display("spare took over %0d times at negative, %0d at positive disparity",
             spare_disparity_seen[0], spare_disparity_seen[1]);

    // idle lane: the switch is at once and recorded with the next lane frame
    writing[7] = 1'b0;
    wait (active_writers == LANES - 1);
    drain_lane(7);
    map_write(7, PHYS - 1, 1'b0);
    register_access(1'b0, 6'h07, '0, value);
    if (value[11:8] != 4'(PHYS - 1)) fail("idle lane did not switch at once");
    allowed_physical[7] = PHYS'(1) << (PHYS - 1);
    fork writer(7, 3); join_none
    wait (switches_seen[7] == 1);
    check_switch_register(7);
    wait (active_writers == LANES - 1);
    drain_lane(7);
    map_write(7, 7, 1'b0);
    register_access(1'b0, 6'h07, '0, value);
    if (value[11:8] != 4'd7) fail("idle lane did not fail back at once");
    allowed_physical[7] = PHYS'(1) << 7;
    fork writer(7, 3); join_none
    wait (switches_seen[7] == 2);
    check_switch_register(7);

    // swap of lanes 3 and 5 through the spare
    switch_lane(3, PHYS - 1);
    switch_lane(5, 3);
    switch_lane(3, 5);
    #10us;
    stop_writers();
    drain(60);
    if (frames_seen[PHYS - 1] == 0) fail("no lane frame on the spare");
    check_trace();
  endtask

  logic [5:0] unmapped [9] = '{6'h0C, 6'h0F, 6'h1C, 6'h1F, 6'h2C, 6'h2F, 6'h33, 6'h3E, 6'h3F};

  // Refused writes, the sticky bit and its clear, unmapped addresses and the write latency.
  task automatic test_refused();
    logic [31:0] value;
    int          edges;
    start_writers();
    #5us;

    map_write(2, 13, 1'b1);
    map_write(2, 15, 1'b1);
    register_access(1'b1, 6'h30, 32'h0, value);
    register_access(1'b0, 6'h30, '0, value);
    if (value != 32'h1) fail($sformatf("LANE_STATUS %08x after a write of 0", value));
    register_access(1'b1, 6'h30, 32'h1, value);
    register_access(1'b0, 6'h30, '0, value);
    if (value != 32'h0) fail($sformatf("LANE_STATUS %08x after a write of 1", value));

    // a physical lane still in use by a lane frame in flight, then another lane's target
    wait_mid_frame(3);
    allowed_physical[3] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 3);
    map_write(3, PHYS - 1, 1'b0);
    if (dut.route_number[3] == 4'd3) map_write(4, 3, 1'b1);
    else                             fail("lane 3 left physical lane 3 in mid-frame");
    map_write(5, PHYS - 1, 1'b1);
    wait (last_physical[3] == PHYS - 1);
    allowed_physical[3] = PHYS'(1) << (PHYS - 1);
    wait_mid_frame(PHYS - 1);
    allowed_physical[3] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 3);
    map_write(3, 3, 1'b0);
    wait_mid_frame(PHYS - 1);
    if (dut.route_number[3] == 4'(PHYS - 1)) map_write(6, PHYS - 1, 1'b1);
    else                                     fail("lane 3 left the spare in mid-frame");
    wait (last_physical[3] == 3);
    allowed_physical[3] = PHYS'(1) << 3;
    map_write(1, 1, 1'b0);

    // latency from the edge that samples reg_req to the target write
    @(negedge clk_lane);
    reg_req = 1'b1; reg_write = 1'b1; reg_addr = 6'h09; reg_wdata = PHYS - 1;
    @(negedge clk_lane);
    reg_req = 1'b0;
    edges = 1;
    while (dut.target_number[9] != 4'(PHYS - 1) && edges < 20) begin
      @(negedge clk_lane);
      edges++;
    end
    if (edges - 1 != MAP_WRITE_EDGES)
      fail($sformatf("target written %0d edges after reg_req was sampled", edges - 1));
    if (!reg_ack) fail("target written without reg_ack in the same cycle");
    map_target[9] = PHYS - 1;
    allowed_physical[9] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 9);
    wait (switches_seen[9] == 1);
    allowed_physical[9] = PHYS'(1) << (PHYS - 1);
    check_switch_register(9);

    // unmapped addresses read 0 and ignore writes
    register_access(1'b1, 6'h30, 32'h1, value);
    foreach (unmapped[i]) begin
      register_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value);
      register_access(1'b0, unmapped[i], '0, value);
      if (value != 0) fail($sformatf("address %02x reads %08x", unmapped[i], value));
    end
    register_access(1'b0, 6'h30, '0, value);
    if (value != 0) fail("unmapped write set REFUSED");
    stop_writers();
    drain(60);
  endtask

  // The map survives lane and core resets and returns to the identity only on a device reset.
  task automatic test_persist();
    logic [31:0] value;
    start_writers();
    #5us;
    switch_lane(3, PHYS - 1);
    map_write(6, PHYS - 1, 1'b1);

    // lane reset: targets kept, the lane starts on its target, SWITCH and REFUSED cleared
    begin_lane_reset(1'b0);
    repeat (40) @(negedge clk_lane);
    end_lane_reset(6'h03, {20'b0, 4'(PHYS - 1), 4'b0, 4'(PHYS - 1)});
    check_switch_register(3);
    register_access(1'b0, 6'h30, '0, value);
    if (value != 0) fail("REFUSED kept through a lane reset");
    #10us;
    if (last_physical[3] != PHYS - 1) fail("lane 3 not on the spare after the lane reset");

    // core reset: map, SWITCH and REFUSED kept
    map_write(6, PHYS - 1, 1'b1);
    switch_lane(3, 3);
    switch_lane(3, PHYS - 1);
    core_reset_pulse(10);
    register_access(1'b0, 6'h03, '0, value);
    if (value != {20'b0, 4'(PHYS - 1), 4'b0, 4'(PHYS - 1)}) fail($sformatf("LANE_MAP[3] %08x after a core reset", value));
    check_switch_register(3);
    register_access(1'b0, 6'h30, '0, value);
    if (value != 1) fail("REFUSED lost in a core reset");
    #10us;
    if (last_physical[3] != PHYS - 1) fail("lane 3 not on the spare after the core reset");

    // device reset: identity
    begin_lane_reset(1'b1);
    repeat (40) @(negedge clk_lane);
    end_lane_reset(6'h03, 32'h0303);
    #10us;
    stop_writers();
    drain(60);
    if (last_physical[3] != 3) fail("lane 3 not back on its own lane after the device reset");
  endtask

  task automatic test_map_change();
    logic [31:0] value;
    int          number;
    start_writers();
    #10us;
    wait_mid_frame(3);
    number = current_sequence[3];
    allowed_physical[3] = 13'h1008;   // physical 3 until the switch, then the spare

    register_access(1'b1, 6'h03, 32'd12, value);
    register_access(1'b0, 6'h03, '0, value);
    if (value[3:0] != 4'd12) fail($sformatf("map target %0d", value[3:0]));
    if (value[11:8] != 4'd3) fail("route changed in mid-frame");

    // a target in use is refused
    register_access(1'b1, 6'h05, 32'd12, value);
    register_access(1'b0, 6'h05, '0, value);
    if (value[3:0] != 4'd5) fail("second logical lane mapped onto the spare");

    wait (last_physical[3] == 12);
    if (awaited[3] <= number) fail("frame in flight did not finish on physical lane 3");
    allowed_physical[3] = 13'h1000;
    register_access(1'b0, 6'h03, '0, value);
    if (value[11:8] != 4'd12) fail($sformatf("route %0d after the switch", value[11:8]));
    #15us;
    if (frames_seen[3] == 0 || received[3] < 3) fail("too few frames around the switch");

    // and back
    wait_mid_frame(PHYS - 1);
    allowed_physical[3] = 13'h1008;
    register_access(1'b1, 6'h03, 32'd3, value);
    wait (last_physical[3] == 3);
    allowed_physical[3] = 13'h0008;
    #10us;
    stop_writers();
    drain(60);
  endtask

  // TEST PATTERN
  logic [PHYS-1:0] test_expected = '0;   // lanes put in test by the testbench
  int              leave_checks = 0;
  realtime         eop_edges [PHYS][$];  // edges at which an EOP reached lane_symbol

  // The leave sequence is counted at the encoder: from the strobe that sends the last pattern
  // group, LEAVE_SYMBOLS strobes until the lane is free again.
  for (genvar p = 0; p < PHYS; p++) begin : leave_watch
    bit was_testing = 1'b0, strobe_before = 1'b0, counting = 1'b0;
    int count = 0;
    always @(negedge clk_lane) begin
      if (counting && strobe_before) count++;
      if (!dut.physical_reset_n[p] || dut.encoder[p].testing) counting = 1'b0;
      if (was_testing && !dut.encoder[p].testing && dut.test_busy[p] && dut.physical_reset_n[p]) begin
        counting = 1'b1;
        count    = 0;
      end
      if (counting && !dut.test_busy[p]) begin
        counting = 1'b0;
        leave_checks++;
        if (count != LEAVE_SYMBOLS)
          fail($sformatf("physical lane %0d free %0d strobes after its last test group", p, count));
      end
      was_testing   = dut.encoder[p].testing;
      strobe_before = dut.physical_strobe[p];
    end

    always @(negedge clk_lane)
      if (lane_symbol_enable) begin
        decoded_t low, high;
        low  = decode(lane_symbol[p], 1'b0);
        high = decode(lane_symbol[p], 1'b1);
        if ((low.ok && low.k && low.value == roc_pkg::K29_7) ||
            (high.ok && high.k && high.value == roc_pkg::K29_7))
          eop_edges[p].push_back(last_edge);
      end
  end

  function automatic logic [PHYS-1:0] leaving_lanes();
    logic [PHYS-1:0] lanes = '0;
    for (int p = 0; p < PHYS; p++) lanes[p] = leave_requested[p];
    return lanes;
  endfunction

  // Writes LANE_TEST and checks REFUSED and the read-back. Lanes newly named are decoded as
  // entering a test, lanes cleared as leaving it.
  task automatic lane_test_write(input logic [PHYS-1:0] lanes, input bit expect_refused);
    logic [31:0]     value;
    bit              refused_before;
    logic [PHYS-1:0] reading;
    register_access(1'b0, 6'h30, '0, value);
    refused_before = value[0];
    for (int p = 0; p < PHYS; p++)
      if (lanes[p] && !test_expected[p]) mode[p] = MODE_ENTER;
    register_access(1'b1, 6'h31, 32'(lanes), value);
    register_access(1'b0, 6'h30, '0, value);
    if (value[0] != (refused_before || expect_refused))
      fail($sformatf("LANE_TEST = %04x: REFUSED %0d, expected %0d", lanes, value[0],
                     refused_before || expect_refused));
    if (value[0] && !refused_before && !expect_refused) expect_refused = 1'b1;
    for (int p = 0; p < PHYS; p++) begin
      if (expect_refused && mode[p] == MODE_ENTER) mode[p] = MODE_CODE;
      if (!expect_refused && test_expected[p] && !lanes[p]) leave_requested[p] = 1'b1;
    end
    if (!expect_refused) test_expected = lanes;
    reading = test_expected | leaving_lanes();
    register_access(1'b0, 6'h31, '0, value);
    if (value != 32'(reading)) fail($sformatf("LANE_TEST reads %04x, expected %04x", value, reading));
  endtask

  task automatic wait_locked(input int p);
    int waited = 0;
    while (!(mode[p] == MODE_PATTERN && locked[p])) begin
      #100ns;
      if (++waited > 100) begin
        fail($sformatf("physical lane %0d: no test pattern locked", p));
        return;
      end
    end
  endtask

  // Polls LANE_TEST until the lane has left its test.
  task automatic wait_left(input int p);
    logic [31:0] value;
    int          reads = 0;
    do begin
      register_access(1'b0, 6'h31, '0, value);
      if (++reads > 100) begin
        fail($sformatf("physical lane %0d never left its test", p));
        return;
      end
    end while (value[p]);
    if (mode[p] != MODE_CODE) fail($sformatf("physical lane %0d free before its pattern ended", p));
  endtask

  task automatic insert_errors(input int p, input logic [PHYS-1:0] lanes, input int count);
    logic [31:0] value;
    int          errors_before = pattern_errors[p];
    for (int i = 1; i <= count; i++) begin
      register_access(1'b1, 6'h32, 32'(lanes), value);
      #300ns;
      if (pattern_errors[p] != errors_before + i)
        fail($sformatf("physical lane %0d: %0d errors counted after %0d inserted", p,
                       pattern_errors[p] - errors_before, i));
    end
    register_access(1'b0, 6'h32, '0, value);
    if (value != 0) fail($sformatf("LANE_ERROR reads %08x", value));
  endtask

  task automatic clear_refused();
    logic [31:0] value;
    register_access(1'b1, 6'h30, 32'h1, value);
  endtask

  // The spare in test while the 12 lanes carry traffic, a core reset that leaves the test
  // running, the leave sequence and a failover onto the spare afterwards, and a lane reset
  // that ends a test.
  task automatic test_pattern_spare();
    logic [31:0] value;
    start_writers();
    #5us;
    lane_test_write(13'h1000, 1'b0);
    wait_locked(PHYS - 1);
    #3us;
    if (pattern_errors[PHYS - 1] != 0)
      fail($sformatf("%0d errors on the spare without insertion", pattern_errors[PHYS - 1]));

    // errors, with lane 3 named too, which is not in test and must stay clean
    insert_errors(PHYS - 1, 13'h1008, 4);

    // map writes onto a lane in test
    map_write(5, PHYS - 1, 1'b1);
    map_write(3, PHYS - 1, 1'b1);
    clear_refused();

    // a core reset does not touch the test
    core_reset_pulse(10);
    register_access(1'b0, 6'h31, '0, value);
    if (value != 32'h1000) fail($sformatf("LANE_TEST %08x after a core reset", value));
    #3us;
    if (mode[PHYS - 1] != MODE_PATTERN || pattern_errors[PHYS - 1] != 4)
      fail($sformatf("spare test after the core reset: %0d errors", pattern_errors[PHYS - 1]));

    // leave, a map write while leaving, then failover onto the spare
    lane_test_write('0, 1'b0);
    if (!dut.test_busy[PHYS - 1]) fail("spare left its test before the map write");
    map_write(3, PHYS - 1, 1'b1);
    wait_left(PHYS - 1);
    clear_refused();
    switch_lane(3, PHYS - 1);
    #5us;
    switch_lane(3, 3);

    // a lane reset ends the test at once
    lane_test_write(13'h1000, 1'b0);
    wait_locked(PHYS - 1);
    begin_lane_reset(1'b0);
    test_expected = '0;
    repeat (40) @(negedge clk_lane);
    if (dut.test_busy != '0) fail("test running during a lane reset");
    end_lane_reset(6'h31, 32'h0);
    #5us;
    map_write(5, PHYS - 1, 1'b0);
    map_write(5, 5, 1'b0);
    stop_writers();
    drain(60);
    if (tests_started[PHYS - 1] != 2 || tests_ended[PHYS - 1] != 1)
      fail($sformatf("spare: %0d tests started, %0d ended", tests_started[PHYS - 1], tests_ended[PHYS - 1]));
    if (leave_checks != 1) fail($sformatf("%0d leave sequences counted", leave_checks));
  endtask

  // Refusals on targets and as a whole, a failed lane tested after its last lane frame has
  // left, a failback onto the lane in test and leaving it, then the failback.
  task automatic test_pattern_failed();
    start_writers();
    #5us;
    lane_test_write(13'h0020, 1'b1);
    lane_test_write(13'h1020, 1'b1);
    if (dut.test_busy != '0) fail("a refused test started");
    clear_refused();

    wait_mid_frame(3);
    allowed_physical[3] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 3);
    map_write(3, PHYS - 1, 1'b0);
    if (dut.route_number[3] != 4'd3) fail("lane 3 left physical lane 3 in mid-frame");
    lane_test_write(13'h0008, 1'b1);
    wait (last_physical[3] == PHYS - 1);
    allowed_physical[3] = PHYS'(1) << (PHYS - 1);
    clear_refused();

    lane_test_write(13'h0008, 1'b0);
    wait_locked(3);
    insert_errors(3, 13'h0008, 3);
    map_write(3, 3, 1'b1);
    clear_refused();
    lane_test_write('0, 1'b0);
    map_write(3, 3, 1'b1);
    wait_left(3);
    clear_refused();
    switch_lane(3, 3);
    #5us;
    stop_writers();
    drain(60);
    if (tests_started[3] != 1 || tests_ended[3] != 1 || leave_checks != 1)
      fail($sformatf("lane 3: %0d tests started, %0d ended, %0d leave sequences", tests_started[3],
                     tests_ended[3], leave_checks));
  endtask

  // A test of physical lane 3 written in one-cycle steps across the last lane frame of logical
  // lane 3 on it, after a write that moves the lane to the spare in the same lane frame. The
  // write must be refused when reg_req is sampled before the EOP of that lane frame reaches
  // lane_symbol and accepted from that edge on, and no lane frame is ever cut.
  localparam int SWEEP_FIRST = 12;
  localparam int SWEEP_LAST  = 3 * FRAME_SYMBOLS + 16;   // cycles after the SOP, past the EOP at lane_symbol

  task automatic test_pattern_sweep();
    logic [31:0] value;
    int          accepted = 0, refused = 0, first_accepted = -1;
    start_writers();
    #5us;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      realtime sop_edge, request_edge, eop_edge;
      bit      was_refused, expect_refused;

      // the lane frame that will be the last one on physical lane 3
      do @(negedge clk_lane); while (!lane_frame_start[3]);
      sop_edge = last_edge;
      allowed_physical[3] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 3);
      mode[3] = MODE_ENTER;
      for (int cycle = 1; cycle <= offset; cycle++) begin
        if (cycle == 1) begin
          reg_req = 1'b1; reg_write = 1'b1; reg_addr = 6'h03; reg_wdata = PHYS - 1;
        end else if (cycle == offset) begin
          reg_req = 1'b1; reg_write = 1'b1; reg_addr = 6'h31; reg_wdata = 32'h0008;
        end else begin
          reg_req = 1'b0;
        end
        @(negedge clk_lane);
      end
      request_edge = last_edge;
      reg_req = 1'b0;
      wait (reg_ack);
      @(negedge clk_lane);
      map_target[3] = PHYS - 1;
      register_access(1'b0, 6'h30, '0, value);
      was_refused = value[0];

      // the EOP of that lane frame at lane_symbol
      wait (last_physical[3] == PHYS - 1);
      allowed_physical[3] = PHYS'(1) << (PHYS - 1);
      eop_edge = 0;
      foreach (eop_edges[3][i])
        if (eop_edge == 0 && eop_edges[3][i] > sop_edge + 20 * LANE_PERIOD) eop_edge = eop_edges[3][i];
      eop_edges[3].delete();
      expect_refused = request_edge < eop_edge;
      if (eop_edge == 0 || was_refused != expect_refused)
        fail($sformatf("test write %0d cycles after the SOP, %.0f ps from the EOP at lane_symbol: %0s",
                       offset, request_edge - eop_edge, was_refused ? "refused" : "accepted"));

      if (was_refused) begin
        refused++;
        mode[3] = MODE_CODE;
        clear_refused();
      end else begin
        accepted++;
        if (first_accepted < 0) first_accepted = offset;
        test_expected = 13'h0008;
        wait_locked(3);
        lane_test_write('0, 1'b0);
        wait_left(3);
      end
      allowed_physical[3] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 3);
      map_write(3, 3, 1'b0);
      wait (last_physical[3] == 3);
      allowed_physical[3] = PHYS'(1) << 3;
    end
    stop_writers();
    drain(60);
    $display("test writes: %0d refused, %0d accepted, the first accepted %0d cycles after the SOP",
             refused, accepted, first_accepted);
    if (refused == 0 || accepted == 0) fail("the sweep did not reach both outcomes");
    if (tests_started[3] != accepted || tests_ended[3] != accepted)
      fail($sformatf("%0d tests started and %0d ended for %0d accepted", tests_started[3], tests_ended[3],
                     accepted));
  endtask

  // SWITCH EVENTS LOST IN LANE RESETS
  // Every record made is either an entry of the trace or counted in TRACE_LOST. A lane reset
  // is placed one cycle later on each round after the record of a switch, across the scan,
  // the output register and the crossing.
  int events_made = 0;

  always @(negedge clk_lane)
    for (int l = 0; l < LANES; l++)
      if (dut.registers.reset_n && dut.number_valid[l] && dut.registers.record_due[l]) events_made++;

  task automatic test_trace_reset();
    logic [31:0] value, length, word [3];
    int          entries = 0, lost;
    trace_access(1'b1, 6'h27, '0, value);
    trace_access(1'b1, 6'h20, 32'h1, value);
    start_writers();
    #5us;
    for (int delay = 0; delay < 48; delay++) begin
      int made = events_made;
      allowed_physical[3] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 3);
      map_write(3, map_target[3] == 3 ? PHYS - 1 : 3, 1'b0);
      while (events_made == made) @(negedge clk_lane);
      repeat (delay) @(negedge clk_lane);
      begin_lane_reset(1'b0);
      repeat (20) @(negedge clk_lane);
      end_lane_reset(6'h03, {20'b0, 4'(map_target[3]), 4'b0, 4'(map_target[3])});
      #3us;
    end
    stop_writers();
    drain(60);

    trace_access(1'b1, 6'h20, 32'h4, value);
    trace_access(1'b0, 6'h27, '0, value);
    lost = int'(value);
    trace_access(1'b0, 6'h25, '0, length);
    trace_access(1'b1, 6'h28, '0, word[0]);
    for (int i = 0; i < int'(length); i++) begin
      for (int w = 0; w < 3; w++) trace_access(1'b0, 6'h29, '0, word[w]);
      if (word[1][7:0] == 8'h42) entries++;
    end
    $display("%0d switch records, %0d trace entries, TRACE_LOST %0d, %0d counted by the lane side",
             events_made, entries, lost, reported_lost);
    if (entries + lost != events_made)
      fail($sformatf("%0d records made, %0d entries and %0d lost", events_made, entries, lost));
    if (lost == 0 || reported_lost != lost) fail("no loss counted, or counts that did not all arrive");
  endtask

  // SWITCH EVENTS WAITING AT A CORE RESET
  // Every record made is an entry of the trace, a loss in TRACE_LOST, or reached the core side
  // before the reset, which takes the capture with it. The core reset is placed one lane cycle
  // later on each round after the record, with 20 and 2 core cycles in turn. The trace is armed
  // again 1 us after the reset, about when a host first reaches the core.
  int arrived_armed = 0;       // at the core side of the trace while capturing
  int arrived_idle = 0;        // while idle or done
  int armed_at_reset = 0;

  always @(posedge clk_core)
    if (rst_core_n && trace.switch_arrived && trace.switch_arrived_data.is_event) begin
      if (trace.capturing) arrived_armed++;
      else                 arrived_idle++;
    end

  always @(negedge rst_core_n) armed_at_reset = arrived_armed;

  task automatic test_trace_core();
    logic [31:0] value, length, word [3];
    int          rounds_lost = 0, rounds_before = 0, rounds_written = 0;
    trace_access(1'b1, 6'h20, 32'h1, value);
    start_writers();
    #5us;
    for (int delay = 0; delay < 48; delay++) begin
      int made = events_made;
      int armed = arrived_armed;
      int idle = arrived_idle;
      int entries = 0;
      int early;
      allowed_physical[3] = (PHYS'(1) << (PHYS - 1)) | (PHYS'(1) << 3);
      map_write(3, map_target[3] == 3 ? PHYS - 1 : 3, 1'b0);
      while (events_made == made) @(negedge clk_lane);
      repeat (delay) @(negedge clk_lane);

      @(negedge clk_core);
      rst_core_n = 1'b0;
      repeat (delay % 2 == 0 ? 20 : 2) @(negedge clk_core);
      rst_core_n = 1'b1;
      #1us;
      trace_access(1'b1, 6'h20, 32'h1, value);
      wait (lanes_up);
      #3us;

      trace_access(1'b1, 6'h20, 32'h4, value);
      trace_access(1'b0, 6'h27, '0, value);
      trace_access(1'b0, 6'h25, '0, length);
      trace_access(1'b1, 6'h28, '0, word[0]);
      for (int i = 0; i < int'(length); i++) begin
        for (int w = 0; w < 3; w++) trace_access(1'b0, 6'h29, '0, word[w]);
        if (word[1][7:0] == 8'h42) entries++;
      end
      early = armed_at_reset - armed;
      if (events_made - made != early + entries + int'(value) || arrived_idle != idle)
        fail($sformatf("core reset %0d lane cycles after the record: %0d made, %0d reached the trace before the reset, %0d written and %0d lost after it, %0d reached the idle trace",
                       delay, events_made - made, early, entries, value, arrived_idle - idle));
      rounds_lost += int'(value);
      rounds_before += early;
      rounds_written += entries;
      trace_access(1'b1, 6'h20, 32'h1, value);
    end
    stop_writers();
    drain(60);
    $display("%0d switch records: %0d reached the trace before a core reset, %0d written and %0d counted after it",
             events_made, rounds_before, rounds_written, rounds_lost);
    if (rounds_lost == 0 || rounds_before == 0) fail("the sweep did not reach both a loss and an event taken before the reset");
  endtask

  // MAIN
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "pattern_sweep") #20ms;
    else                                                            #2ms;
    $fatal(1, "FAIL tb_lanes time-out, %0d failures", failures);
  end

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "normal";
    test_id = name.len();
    reset_all();
    #2us;

    case (name)
      "normal":       test_normal();
      "backpressure": test_backpressure();
      "lane_reset":   test_lane_reset();
      "core_reset":   test_core_reset();
      "map_change":   test_map_change();
      "failover":     test_failover();
      "refused":      test_refused();
      "persist":      test_persist();
      "pattern_spare":  test_pattern_spare();
      "pattern_failed": test_pattern_failed();
      "pattern_sweep":  test_pattern_sweep();
      "trace_reset":    test_trace_reset();
      "trace_core":     test_trace_core();
      default:        fail({"unknown test ", name});
    endcase

    for (int p = 0; p < PHYS; p++)
      if (!aligned[p]) fail($sformatf("physical lane %0d never aligned", p));
    $display("committed %p", committed);
    $display("received  %p", received);
    $display("frames per physical lane %p, cut %p", frames_seen, cut_frames);
    $display("P from %.0f to %.0f ps over %0d lane frames", p_min, p_max, p_samples);
    if (p_samples == 0) fail("no SOP latency measured");
    if (failures == 0) $display("PASS tb_lanes %0s", name);
    else               $fatal(1, "FAIL tb_lanes %0s, %0d failures", name, failures);
    $finish;
  end
endmodule
