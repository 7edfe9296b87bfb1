// Slot buffer of one logical lane, the crossing from the core clock to the lane clock.
module roc_slot_buffer #(
  parameter int OUTREG = 1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_lane,
  input  logic        rst_lane_n,

  // CORE SIDE
  output logic        core_up,
  input  logic        lanes_up,        // every lane's core_up
  output logic        slot_ready,
  input  logic        slot_wr_en,
  input  logic [7:0]  slot_wr_addr,
  input  logic [35:0] slot_wr_data,
  input  logic        slot_commit,

  // LANE SIDE
  output logic        lane_rst_n,      // framer reset, asynchronous like the core side
  output logic        lane_hold,       // no new lane frame while the lane side is not up
  input  logic        framer_quiet,
  output logic        slot_waiting,
  output logic [9:0]  slot_base,
  input  logic        slot_release,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [35:0] read_data
);
  localparam int SLOTS = roc_pkg::SLOTS;
  localparam logic [9:0] STRIDE = 10'(roc_pkg::SLOT_WORDS);
  localparam logic [9:0] LAST_BASE = 10'((roc_pkg::SLOTS - 1) * roc_pkg::SLOT_WORDS);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // CORE SIDE RESET AND READY
  // Either domain reset clears the core side at once. The core side comes up only after the
  // lane side has been seen down and up again, so a lane side that is still finishing a lane
  // frame from the old slots holds slot_ready low. The synchronizer resets to 1 for that reason.
  logic both_n, core_rst_n, core_alive, lane_up, lane_up_at_core, lane_seen_down;

  assign both_n = rst_core_n & rst_lane_n;

  roc_reset_sync core_release (.clk(clk_core), .arst_n(both_n), .rst_n(core_rst_n));

  roc_sync #(.RESET_VALUE(1'b1)) lane_up_sync (
    .clk(clk_core), .rst_n(core_rst_n), .d(lane_up), .q(lane_up_at_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      core_alive     <= 1'b0;
      lane_seen_down <= 1'b0;
      core_up        <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (!lane_up_at_core) lane_seen_down <= 1'b1;
      core_up <= lane_seen_down && lane_up_at_core;
    end

  // LANE SIDE RESET AND READY
  // A core reset does not reset the lane side. The lane side stops taking slots, lets the framer
  // finish a lane frame whose SOP has left, then clears the framer and its slot pointers and
  // waits for the core side. The settle count keeps the cleared release count ahead of lane_up
  // at the core side, whose two synchronizers may differ by one core cycle.
  typedef enum logic [1:0] {
    LANE_WAIT,
    LANE_UP,
    LANE_DRAIN,
    LANE_CLEAR
  } lane_state_e;

  lane_state_e lane_state;
  logic        lane_side_rst_n, core_alive_at_lane, clear_n;
  logic [2:0]  settle;

  roc_reset_sync lane_release (.clk(clk_lane), .arst_n(rst_lane_n), .rst_n(lane_side_rst_n));
  roc_reset_sync framer_release (.clk(clk_lane), .arst_n(lane_side_rst_n & clear_n), .rst_n(lane_rst_n));

  roc_sync core_alive_sync (
    .clk(clk_lane), .rst_n(lane_side_rst_n), .d(core_alive), .q(core_alive_at_lane)
  );

  always_ff @(posedge clk_lane or negedge lane_side_rst_n)
    if (!lane_side_rst_n) begin
      lane_state <= LANE_WAIT;
      lane_up    <= 1'b0;
      clear_n    <= 1'b1;
      settle     <= '0;
    end else begin
      unique case (lane_state)
        LANE_UP:
          if (!core_alive_at_lane) begin
            lane_state <= LANE_DRAIN;
            lane_up    <= 1'b0;
          end

        LANE_DRAIN:
          if (framer_quiet) begin
            lane_state <= LANE_CLEAR;
            clear_n    <= 1'b0;
          end

        // one cycle is enough for the asynchronous assertion
        LANE_CLEAR: begin
          lane_state <= LANE_WAIT;
          clear_n    <= 1'b1;
        end

        // the settle count also covers the release of lane_rst_n
        default: begin
          if (!core_alive_at_lane) begin
            settle <= '0;
          end else if (settle != '1) begin
            settle <= settle + 1'b1;
          end else begin
            lane_state <= LANE_UP;
            lane_up    <= 1'b1;
            settle     <= '0;
          end
        end
      endcase
    end

  assign lane_hold = !lane_up;

  // CORE SIDE
  logic [2:0]  released, released_gray;   // lane side registers
  logic [2:0]  committed, committed_gray;
  logic [2:0]  released_gray_meta, released_gray_sync;
  logic [9:0]  write_base;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [35:0] write_data;
  logic        accept_commit;

  // Lanes finish their lane frames after a core reset at different times, so each slot buffer
  // waits for all of them and the crossbar sees one common start.
  assign slot_ready    = lanes_up && (committed - from_gray(released_gray_sync)) != 3'(SLOTS);
  assign accept_commit = slot_commit && slot_ready;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      committed          <= '0;
      committed_gray     <= '0;
      released_gray_meta <= '0;
      released_gray_sync <= '0;
      write_base         <= '0;
      write_enable       <= 1'b0;
      write_address      <= '0;
      write_data         <= '0;
    end else begin
      released_gray_meta <= released_gray;
      released_gray_sync <= released_gray_meta;

      // Writes are registered once, so the count the lane side sees is published one
      // cycle after the commit, together with the last write.
      write_enable   <= slot_wr_en && lanes_up;
      write_address  <= write_base + 10'(slot_wr_addr);
      write_data     <= slot_wr_data;
      committed_gray <= to_gray(committed);

      if (accept_commit) begin
        committed  <= committed + 1'b1;
        write_base <= write_base == LAST_BASE ? '0 : write_base + STRIDE;
      end
    end

  roc_sram_2p #(
    .DEPTH (1024),
    .WIDTH (36),
    .BYTES (4),
    .OUTREG(OUTREG)
  ) ram (
    .wr_clk    (clk_core),
    .wr_en     (write_enable),
    .wr_byte_en(4'hF),
    .wr_addr   (write_address),
    .wr_data   (write_data),
    .rd_clk    (clk_lane),
    .rd_en     (read_enable),
    .rd_addr   (read_address),
    .rd_data   (read_data)
  );

  // LANE SIDE
  // slot_waiting is registered from the release count of the next cycle, so a slot released
  // in this cycle is never taken for a waiting one.
  logic [2:0] committed_gray_meta, committed_gray_sync, released_next;

  assign released_next = released + 3'(slot_release);

  always_ff @(posedge clk_lane or negedge lane_rst_n)
    if (!lane_rst_n) begin
      committed_gray_meta <= '0;
      committed_gray_sync <= '0;
      released            <= '0;
      released_gray       <= '0;
      slot_base           <= '0;
      slot_waiting        <= 1'b0;
    end else begin
      committed_gray_meta <= committed_gray;
      committed_gray_sync <= committed_gray_meta;
      released_gray       <= to_gray(released);
      slot_waiting        <= lane_up && from_gray(committed_gray_sync) != released_next;
      if (slot_release) begin
        released  <= released + 1'b1;
        slot_base <= slot_base == LAST_BASE ? '0 : slot_base + STRIDE;
      end
    end
endmodule
