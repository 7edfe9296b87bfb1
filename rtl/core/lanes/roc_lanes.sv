// Lane side of the concentrator core: slot buffers, framers, lane map, encoders and test pattern.
module roc_lanes #(
  parameter int M             = 64,
  parameter int LEAVE_SYMBOLS = 32
) (
  input  logic                                       clk_core,
  input  logic                                       rst_core_n,
  input  logic                                       clk_lane,
  input  logic                                       rst_lane_n,
  input  logic                                       rst_device_n,    // clk_lane, map targets only

  // CROSSBAR TO LANES, CORE CLOCK
  output logic                                       lanes_up,
  output logic [roc_pkg::LANES-1:0]                  slot_ready,
  input  logic [roc_pkg::LANES-1:0]                  slot_wr_en,
  input  logic [roc_pkg::LANES-1:0][7:0]             slot_wr_addr,
  input  logic [roc_pkg::LANES-1:0][35:0]            slot_wr_data,
  input  logic [roc_pkg::LANES-1:0]                  slot_commit,

  // REGISTER PORT, LANE CLOCK
  input  logic                                       reg_req,
  input  logic                                       reg_write,
  input  logic [5:0]                                 reg_addr,
  input  logic [31:0]                                reg_wdata,
  output logic                                       reg_ack,
  output logic [31:0]                                reg_rdata,

  // CODE GROUPS AND TRACE, LANE CLOCK
  output logic [roc_pkg::PHYS_LANES-1:0][9:0]        lane_symbol,
  output logic                                       lane_symbol_enable,
  output logic [roc_pkg::LANES-1:0]                  lane_frame_start,
  output logic                                       switch_valid,
  output logic [31:0]                                switch_event,
  output logic                                       switch_lost,
  input  logic                                       switch_ready
);
  localparam int LANES = roc_pkg::LANES;
  localparam int PHYS  = roc_pkg::PHYS_LANES;

  // SYMBOL STROBE
  // Every group gets its own registered copy of the strobe to keep the enable fanout low.
  // The copies run one cycle behind the divider. They carry keep attributes because
  // synthesis would otherwise merge them back into one net.
  logic             symbol_strobe;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             divided_clk;   // groups are gated from clk_lane with their own strobe copy
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0] logical_strobe;
  logic [PHYS-1:0]  physical_strobe;
  logic             output_strobe;

  roc_clock_divider #(
    .PULSES(2),
    .PERIOD(5)
  ) divider (
    .clk_i   (clk_lane),
    .rst_ni  (rst_lane_n),
    .clk_o   (divided_clk),
    .enable_o(symbol_strobe)
  );

  // The copies have no reset. A reset term would be folded into one LUT shared by all
  // copies, because the keep attribute stops it from moving onto the LSR pins. The divider
  // holds its pulse high during reset and every group behind a copy is held in reset
  // itself, so the copies are defined and carry the same pulses from the first cycle on.
  for (genvar l = 0; l < LANES; l++) begin : logical_copy
    (* keep *) logic copy;
    (* keep *) always_ff @(posedge clk_lane) copy <= symbol_strobe;
    assign logical_strobe[l] = copy;
  end

  // Every physical lane also gets its own copy of the lane reset for its map stage and
  // encoder. One reset net over all lanes had spanned the die in the full design. The lane
  // reset copies are asserted asynchronously, so a lane reset reaches them with clk_lane
  // stopped, and released on clk_lane one cycle after rst_lane_n.
  logic [PHYS-1:0]  physical_reset_n;

  for (genvar p = 0; p < PHYS; p++) begin : physical_copy
    (* keep *) logic copy;
    (* keep *) logic reset_copy_n;
    (* keep *) always_ff @(posedge clk_lane) copy <= symbol_strobe;
    (* keep *) always_ff @(posedge clk_lane or negedge rst_lane_n)
      if (!rst_lane_n) reset_copy_n <= 1'b0;
      else             reset_copy_n <= 1'b1;
    assign physical_strobe[p]  = copy;
    assign physical_reset_n[p] = reset_copy_n;
  end

  always_ff @(posedge clk_lane)
    if (!rst_lane_n) begin
      output_strobe      <= 1'b0;
      lane_symbol_enable <= 1'b0;
    end else begin
      output_strobe      <= symbol_strobe;
      lane_symbol_enable <= output_strobe;
    end

  // SLOT BUFFERS AND FRAMERS
  logic [LANES-1:0]       core_up;
  logic [LANES-1:0]       logical_reset_n;
  logic [LANES-1:0]       framer_k, framer_busy, frame_sent, number_valid;
  logic [LANES-1:0][7:0]  framer_data;
  logic [LANES-1:0][23:0] number;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        lane_rst_n, lane_hold, framer_quiet, slot_waiting, slot_release, read_enable;
    logic        core_reset_copy, lane_reset_copy;
    logic [9:0]  slot_base, read_address;
    logic [35:0] read_data;

    // Each slot buffer gets its own copy of the two resets, so that its crossing stays
    // local instead of being merged with the other eleven into one reset tree. The lane
    // copy also resets the first map stage of this lane. Both copies are asserted
    // asynchronously, so a reset reaches the slot buffer even with its own clock stopped.
    (* keep *) always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) core_reset_copy <= 1'b0;
      else             core_reset_copy <= 1'b1;
    (* keep *) always_ff @(posedge clk_lane or negedge rst_lane_n)
      if (!rst_lane_n) lane_reset_copy <= 1'b0;
      else             lane_reset_copy <= 1'b1;
    assign logical_reset_n[l] = lane_reset_copy;

    roc_slot_buffer #(
      .OUTREG(1)
    ) slots (
      .clk_core    (clk_core),
      .rst_core_n  (core_reset_copy),
      .clk_lane    (clk_lane),
      .rst_lane_n  (lane_reset_copy),
      .core_up     (core_up[l]),
      .lanes_up    (lanes_up),
      .slot_ready  (slot_ready[l]),
      .slot_wr_en  (slot_wr_en[l]),
      .slot_wr_addr(slot_wr_addr[l]),
      .slot_wr_data(slot_wr_data[l]),
      .slot_commit (slot_commit[l]),
      .lane_rst_n  (lane_rst_n),
      .lane_hold   (lane_hold),
      .framer_quiet(framer_quiet),
      .slot_waiting(slot_waiting),
      .slot_base   (slot_base),
      .slot_release(slot_release),
      .read_enable (read_enable),
      .read_address(read_address),
      .read_data   (read_data)
    );

    roc_lane_framer #(
      .M           (M),
      .READ_LATENCY(2)
    ) framer (
      .clk         (clk_lane),
      .rst_n       (lane_rst_n),
      .strobe      (logical_strobe[l]),
      .hold        (lane_hold),
      .slot_waiting(slot_waiting),
      .slot_base   (slot_base),
      .slot_release(slot_release),
      .read_enable (read_enable),
      .read_address(read_address),
      .read_data   (read_data),
      .symbol_k    (framer_k[l]),
      .symbol_data (framer_data[l]),
      .symbol_busy (framer_busy[l]),
      .quiet       (framer_quiet),
      .frame_start (lane_frame_start[l]),
      .frame_sent  (frame_sent[l]),
      .number_valid(number_valid[l]),
      .number      (number[l])
    );
  end

  assign lanes_up = &core_up;

  // LANE MAP AND REGISTERS
  logic [LANES-1:0][PHYS-1:0] target, route;
  logic [LANES-1:0][3:0]      target_number, route_number;
  logic [LANES-1:0]           switched;
  logic [PHYS-1:0]            lane_k;
  logic [PHYS-1:0][7:0]       lane_data;
  logic [PHYS-1:0]            carrying, test_busy, test_enable, error_insert;

  roc_lane_registers registers (
    .clk          (clk_lane),
    .rst_n        (rst_lane_n),
    .rst_device_n (rst_device_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .frame_sent   (frame_sent),
    .route        (route),
    .route_number (route_number),
    .switched     (switched),
    .number_valid (number_valid),
    .number       (number),
    .target       (target),
    .target_number(target_number),
    .carrying     (carrying),
    .test_busy    (test_busy),
    .test_enable  (test_enable),
    .error_insert (error_insert),
    .switch_valid (switch_valid),
    .switch_event (switch_event),
    .switch_lost  (switch_lost),
    .switch_ready (switch_ready)
  );

  roc_lane_map map (
    .clk            (clk_lane),
    .logical_rst_n  (logical_reset_n),
    .physical_rst_n (physical_reset_n),
    .logical_strobe (logical_strobe),
    .physical_strobe(physical_strobe),
    .framer_k       (framer_k),
    .framer_data    (framer_data),
    .framer_busy    (framer_busy),
    .target         (target),
    .target_number  (target_number),
    .route          (route),
    .route_number   (route_number),
    .switched       (switched),
    .lane_k         (lane_k),
    .lane_data      (lane_data)
  );

  // TEST PATTERN AND ENCODERS
  // PRBS-7, each bit the XOR of the bits sent six and seven places before it. The pattern
  // register holds the next code group, and its last seven bits are the generator state, so
  // an error is inserted by inverting bit 0 without disturbing the sequence.
  function automatic logic [9:0] prbs_next(input logic [6:0] state);   // last seven bits sent
    logic [16:0] bits;
    bits[6:0] = state;
    for (int i = 7; i < 17; i++) bits[i] = bits[i-6] ^ bits[i-7];
    return bits[16:7];
  endfunction

  localparam logic [9:0] PRBS_FIRST = prbs_next('1);
  localparam int         LEAVE_BITS = $clog2(LEAVE_SYMBOLS + 1);

  for (genvar p = 0; p < PHYS; p++) begin : encoder
    logic                  routed;
    logic [3:0]            history;       // routed, one to four strobes back
    (* keep *) logic       enable_copy;
    (* keep *) logic       error_copy;
    logic                  testing;
    logic [LEAVE_BITS-1:0] leaving;       // K28.5 still to send after a test
    logic [9:0]            pattern;

    always_comb begin
      routed = 1'b0;
      for (int l = 0; l < LANES; l++) routed |= route[l][p];
    end

    // A routed symbol passes two map and two encoder stages after the route before it reaches
    // the last encoder stage, which is the only one that the pattern replaces.
    always_ff @(posedge clk_lane)
      if (!physical_reset_n[p])       history <= '0;
      else if (physical_strobe[p])    history <= {history[2:0], routed};

    assign carrying[p]  = |history;
    assign test_busy[p] = testing || leaving != '0;

    always_ff @(posedge clk_lane)
      if (!physical_reset_n[p]) begin
        enable_copy <= 1'b0;
        error_copy  <= 1'b0;
        testing     <= 1'b0;
        leaving     <= '0;
        pattern     <= PRBS_FIRST;
      end else begin
        enable_copy <= test_enable[p];
        error_copy  <= error_insert[p];
        if (physical_strobe[p]) begin
          if (enable_copy) begin
            testing <= 1'b1;
            leaving <= '0;
          end else if (testing) begin
            testing <= 1'b0;
            leaving <= LEAVE_BITS'(LEAVE_SYMBOLS);
          end else if (leaving != '0) begin
            leaving <= leaving - 1'b1;
          end
          pattern <= testing ? prbs_next(pattern[9:3]) ^ {9'b0, error_copy} : PRBS_FIRST;
        end else if (error_copy && testing) begin
          pattern[0] <= !pattern[0];
        end
      end

    roc_enc8b10b encode (
      .clk    (clk_lane),
      .rst_n  (physical_reset_n[p]),
      .strobe (physical_strobe[p]),
      .k      (lane_k[p]),
      .data   (lane_data[p]),
      .bypass (testing),
      .pattern(pattern),
      .symbol (lane_symbol[p])
    );
  end
endmodule
