// Concentrator core: frame store, reorder crossbar and lanes.
module roc_core
  import roc_pkg::*;
#(
  parameter int M      = 64,
  parameter int FRAMES = 640
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         clk_lane,
  input  logic                         rst_lane_n,
  input  logic                         rst_lane_device_n,  // clk_lane, lane map targets only

  // SPEED BRIDGES
  input  logic [LINKS-1:0]             bridge_valid,
  input  bridge_entry_t [LINKS-1:0]    bridge_entry,
  output logic                         bridge_pop,

  // LANES
  output logic [PHYS_LANES-1:0][9:0]   lane_symbol,
  output logic                         lane_symbol_enable,

  // CORE REGISTERS
  input  logic                         core_reg_req,
  input  logic                         core_reg_write,
  input  logic [5:0]                   core_reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  core_reg_wdata,  // 15:0 of the two writable registers
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         core_reg_ack,
  output logic [31:0]                  core_reg_rdata,

  // LANE REGISTERS
  input  logic                         lane_reg_req,
  input  logic                         lane_reg_write,
  input  logic [5:0]                   lane_reg_addr,
  input  logic [31:0]                  lane_reg_wdata,
  output logic                         lane_reg_ack,
  output logic [31:0]                  lane_reg_rdata,

  // LANE SWITCH EVENTS, LANE CLOCK
  output logic                         lane_switch_valid,
  output logic [31:0]                  lane_switch_event,
  output logic                         lane_switch_lost,
  input  logic                         lane_switch_ready,

  output core_events_t                 core_events
);

  // IMAGE HANDOFF
  logic        image_valid;
  logic        image_half;
  logic [15:0] image_train;
  logic [15:0] image_frame;
  logic [15:0] image_present;
  logic [15:0] image_unconfirmed;
  logic        image_overrun;
  logic        image_take;
  logic        image_release;
  logic        image_abandon;

  // FRAME BUFFER READS
  logic                                  fb_rd_half;
  logic [LINKS-1:0][FB_PARTS-1:0]        fb_rd_en;
  logic [LINKS-1:0][FB_PARTS-1:0][8:0]   fb_rd_addr;
  logic [LINKS-1:0][FB_PARTS-1:0][35:0]  fb_rd_data;

  // COPY TIME
  logic        copy_valid;
  logic [19:0] copy_cycles;

  // SLOTS
  logic                   lanes_up;
  logic [LANES-1:0]       slot_ready;
  logic [LANES-1:0]       slot_wr_en;
  logic [LANES-1:0][7:0]  slot_wr_addr;
  logic [LANES-1:0][35:0] slot_wr_data;
  logic [LANES-1:0]       slot_commit;

  // STATUS
  logic [15:0]  status_train;
  logic [31:0]  status_frames;
  logic [31:0]  status_drops;
  logic [31:0]  status_abandons;
  logic [15:0]  status_present;
  logic [15:0]  status_unconfirmed;
  logic [15:0]  frames_per_train;
  logic [15:0]  frame_period;

  core_events_t     store_events;
  logic [LANES-1:0] lane_frame_commit;
  // Lane frame starts are in the lane domain and the trace records the core-side commits instead.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_frame_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      arb_conflicts;

  roc_frame_store #(.M(M), .FRAMES(FRAMES)) u_store (
    .clk_core, .rst_core_n,
    .bridge_valid, .bridge_entry, .bridge_pop,
    .frames_per_train, .frame_period,
    .image_valid, .image_half, .image_train, .image_frame, .image_present, .image_unconfirmed,
    .image_overrun,
    .image_take, .image_release, .image_abandon,
    .fb_rd_half, .fb_rd_en, .fb_rd_addr, .fb_rd_data,
    .copy_valid, .copy_cycles,
    .core_events(store_events),
    .status_train, .status_frames, .status_drops, .status_abandons, .status_present,
    .status_unconfirmed
  );

  roc_crossbar #(.M(M)) u_crossbar (
    .clk_core, .rst_core_n,
    .image_valid, .image_half, .image_train, .image_frame, .image_present, .image_unconfirmed,
    .image_overrun,
    .image_take, .image_release, .image_abandon,
    .fb_rd_half, .fb_rd_en, .fb_rd_addr, .fb_rd_data,
    .lanes_up, .slot_ready, .slot_wr_en, .slot_wr_addr, .slot_wr_data, .slot_commit,
    .lane_frame_commit, .arb_conflicts
  );

  roc_lanes #(.M(M)) u_lanes (
    .clk_core, .rst_core_n, .clk_lane, .rst_lane_n, .rst_device_n(rst_lane_device_n),
    .lanes_up, .slot_ready, .slot_wr_en, .slot_wr_addr, .slot_wr_data, .slot_commit,
    .lane_symbol, .lane_symbol_enable,
    .reg_req(lane_reg_req), .reg_write(lane_reg_write), .reg_addr(lane_reg_addr),
    .reg_wdata(lane_reg_wdata), .reg_ack(lane_reg_ack), .reg_rdata(lane_reg_rdata),
    .lane_frame_start,
    .switch_valid(lane_switch_valid), .switch_event(lane_switch_event),
    .switch_lost(lane_switch_lost), .switch_ready(lane_switch_ready)
  );

  // EVENTS
  always_comb begin
    core_events                   = store_events;
    core_events.lane_frame_commit = lane_frame_commit;
    core_events.arb_conflicts     = arb_conflicts;
  end

  // COPY TIME STATISTICS
  logic [19:0] copy_last;
  logic [19:0] copy_max;
  logic        clear_copy_max;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      copy_last <= '0;
      copy_max  <= '0;
    end else begin
      if (copy_valid) copy_last <= copy_cycles;
      // A clear and a new copy in the same cycle keep the new copy.
      if (copy_valid && (clear_copy_max || copy_cycles > copy_max)) copy_max <= copy_cycles;
      else if (clear_copy_max)                                      copy_max <= '0;
    end
  end

  // CORE REGISTERS
  assign clear_copy_max = core_reg_req && core_reg_write && core_reg_addr == 6'h06;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reg_ack     <= 1'b0;
      core_reg_rdata   <= '0;
      frames_per_train <= 16'(FRAMES);
      frame_period     <= '0;
    end else begin
      core_reg_ack <= core_reg_req;
      if (core_reg_req && core_reg_write && core_reg_addr == 6'h07)
        frames_per_train <= core_reg_wdata[15:0];  // upper bits are ignored
      if (core_reg_req && core_reg_write && core_reg_addr == 6'h08)
        frame_period <= core_reg_wdata[15:0];
      if (core_reg_req) begin
        unique case (core_reg_addr)
          6'h00:   core_reg_rdata <= {16'd0, status_train};
          6'h01:   core_reg_rdata <= status_frames;
          6'h02:   core_reg_rdata <= status_drops;
          6'h03:   core_reg_rdata <= status_abandons;
          6'h04:   core_reg_rdata <= {16'd0, status_present};
          6'h05:   core_reg_rdata <= {12'd0, copy_last};
          6'h06:   core_reg_rdata <= {12'd0, copy_max};
          6'h07:   core_reg_rdata <= {16'd0, frames_per_train};
          6'h08:   core_reg_rdata <= {16'd0, frame_period};
          6'h09:   core_reg_rdata <= {16'd0, status_unconfirmed};
          default: core_reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
