// Host side of the shell: USB FIFO bridge, register crossings, host registers and trace capture.
module roc_host #(
  parameter int TIMEOUT_CYCLES = 255,
  parameter int LOST_CYCLES    = 16,   // clk_ref cycles without a usb_clk edge
  parameter int HOLD_CYCLES    = 32    // host reset length in usb_clk cycles
) (
  input  logic                  clk_ref,
  input  logic                  reset_n,          // board reset, asynchronous
  input  logic                  clk_host,
  input  logic                  rst_host_n,       // board reset released in clk_host

  // FT232H, the pad buffers are in roc_top
  input  logic [7:0]            usb_data_in,
  output logic [7:0]            usb_data_out,
  output logic [7:0]            usb_data_release,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,
  output logic                  usb_siwu_n,

  // resets and status
  output logic                  soft_reset_link,
  output logic                  soft_reset_core,
  output logic                  soft_reset_lane,
  input  logic [1:0]            pll_lock,         // asynchronous, A and B
  input  logic [2:0]            domain_in_reset,  // asynchronous, link core lane

  // link register port
  input  logic                  clk_link,
  input  logic                  rst_link_n,
  output logic                  link_reg_req,
  output logic                  link_reg_write,
  output logic [5:0]            link_reg_addr,
  output logic [31:0]           link_reg_wdata,
  input  logic                  link_reg_ack,
  input  logic [31:0]           link_reg_rdata,

  // core register port, core addresses 0x20 to 0x2F stay inside for the trace
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  output logic                  core_reg_req,
  output logic                  core_reg_write,
  output logic [5:0]            core_reg_addr,
  output logic [31:0]           core_reg_wdata,
  input  logic                  core_reg_ack,
  input  logic [31:0]           core_reg_rdata,
  input  roc_pkg::core_events_t core_events,

  // lane register port
  input  logic                  clk_lane,
  input  logic                  rst_lane_n,
  output logic                  lane_reg_req,
  output logic                  lane_reg_write,
  output logic [5:0]            lane_reg_addr,
  output logic [31:0]           lane_reg_wdata,
  input  logic                  lane_reg_ack,
  input  logic [31:0]           lane_reg_rdata,
  input  logic                  lane_switch_valid,
  input  logic [31:0]           lane_switch_event,
  input  logic                  lane_switch_lost,
  output logic                  lane_switch_ready,

  output logic [3:0]            led
);

  // USB CLOCK WATCH
  // Bit 2 of a free-running counter changes every 4 host cycles, slowly enough for clk_ref to
  // see each change. The counter is reset only by the board reset.
  logic [2:0] usb_divider;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) usb_divider <= '0;
    else             usb_divider <= usb_divider + 3'd1;
  end

  logic                           rst_ref_n;
  logic                           divider_seen;
  logic                           divider_last;
  logic [$clog2(LOST_CYCLES)-1:0] silent_cycles;
  logic                           usb_clock_lost;

  roc_reset_sync ref_reset (.clk(clk_ref), .arst_n(reset_n), .rst_n(rst_ref_n));

  roc_sync divider_sync (
    .clk   (clk_ref),
    .rst_n (rst_ref_n),
    .d     (usb_divider[2]),
    .q     (divider_seen)
  );

  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      divider_last   <= 1'b0;
      silent_cycles  <= '0;
      usb_clock_lost <= 1'b1;
    end else begin
      divider_last <= divider_seen;
      if (divider_seen != divider_last) begin
        silent_cycles  <= '0;
        usb_clock_lost <= 1'b0;
      end else if (silent_cycles == ($clog2(LOST_CYCLES))'(LOST_CYCLES - 1)) begin
        usb_clock_lost <= 1'b1;
      end else begin
        silent_cycles <= silent_cycles + 1'b1;
      end
    end
  end

  // HOST DOMAIN RESET
  // The board reset and the clock loss assert the reset at once, even with usb_clk stopped, and
  // release it HOLD_CYCLES + 2 edges after both have gone. The host reset command asserts it at
  // a clock edge for exactly HOLD_CYCLES cycles.
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES);

  logic                 clock_release_n;
  logic                 host_reset_fire;
  logic [HOLD_BITS-1:0] hold_count;
  logic                 host_domain_rst_n;

  roc_reset_sync clock_release (
    .clk    (clk_host),
    .arst_n (rst_host_n && !usb_clock_lost),
    .rst_n  (clock_release_n)
  );

  always_ff @(posedge clk_host or negedge clock_release_n) begin
    if (!clock_release_n) begin
      hold_count        <= HOLD_BITS'(HOLD_CYCLES - 1);
      host_domain_rst_n <= 1'b0;
    end else if (host_reset_fire) begin
      hold_count        <= HOLD_BITS'(HOLD_CYCLES - 1);
      host_domain_rst_n <= 1'b0;
    end else if (hold_count != 0) begin
      hold_count <= hold_count - 1'b1;
    end else begin
      host_domain_rst_n <= 1'b1;
    end
  end

  // USB FIFO
  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_ready;
  logic       tx_valid;
  logic [7:0] tx_data;
  logic       tx_last;
  logic       tx_ready;

  logic usb_idle;
  logic host_reset_pending;
  logic bridge_rx_ready;

  roc_usb_fifo usb_fifo (
    .clk_host         (clk_host),
    .rst_host_n       (host_domain_rst_n),
    .usb_data_in      (usb_data_in),
    .usb_data_out     (usb_data_out),
    .usb_data_release (usb_data_release),
    .hold             (host_reset_pending),
    .idle             (usb_idle),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_ready     (rx_ready),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_last      (tx_last),
    .tx_ready     (tx_ready)
  );

  // The command is taken from the FIFO once the reply has been taken by the FT232H and SIWU#
  // has been strobed. No byte is executed after the command.
  assign rx_ready        = bridge_rx_ready && !host_reset_pending;
  assign host_reset_fire = host_reset_pending && !tx_valid && usb_idle;

  // STATUS SYNCHRONIZERS
  logic [2:0] in_reset;
  logic [1:0] locked;

  roc_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) in_reset_sync (
    .clk   (clk_host),
    .rst_n (host_domain_rst_n),
    .d     (domain_in_reset),
    .q     (in_reset)
  );

  roc_sync #(.WIDTH(2)) lock_sync (
    .clk   (clk_host),
    .rst_n (host_domain_rst_n),
    .d     (pll_lock),
    .q     (locked)
  );

  // HOST REGISTERS
  logic        local_write;
  logic [5:0]  local_addr;
  logic [31:0] local_wdata;
  logic [31:0] local_rdata;
  logic [2:0]  soft_reset;

  roc_host_registers host_registers (
    .clk_host           (clk_host),
    .rst_host_n         (host_domain_rst_n),
    .access_write       (local_write),
    .access_addr     (local_addr),
    .access_wdata    (local_wdata),
    .access_rdata    (local_rdata),
    .domain_in_reset (in_reset),
    .pll_lock           (locked),
    .soft_reset         (soft_reset),
    .host_reset_pending (host_reset_pending)
  );

  assign soft_reset_link = soft_reset[0];
  assign soft_reset_core = soft_reset[1];
  assign soft_reset_lane = soft_reset[2];

  // BRIDGE
  logic [2:0]  domain_ready;
  logic [2:0]  domain_blocked;
  logic [2:0]  domain_free;
  logic [2:0]  domain_start;
  logic        domain_write;
  logic [5:0]  domain_addr;
  logic [31:0] domain_wdata;
  logic [2:0]  domain_done;
  logic [31:0] domain_rdata [3];

  // A soft reset blocks its domain at once, before the clocking block has asserted the reset.
  assign domain_blocked = in_reset | soft_reset | ~domain_ready;

  roc_host_bridge #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) bridge (
    .clk_host       (clk_host),
    .rst_host_n     (host_domain_rst_n),
    .rx_valid       (rx_valid && !host_reset_pending),
    .rx_data        (rx_data),
    .rx_ready       (bridge_rx_ready),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready),
    .local_write    (local_write),
    .local_addr     (local_addr),
    .local_wdata    (local_wdata),
    .local_rdata    (local_rdata),
    .domain_blocked (domain_blocked),
    .domain_free    (domain_free),
    .domain_start   (domain_start),
    .domain_write   (domain_write),
    .domain_addr    (domain_addr),
    .domain_wdata   (domain_wdata),
    .domain_done    (domain_done),
    .domain_rdata   (domain_rdata)
  );

  // LINK CROSSING
  roc_register_crossing link_crossing (
    .clk_host     (clk_host),
    .rst_host_n   (host_domain_rst_n),
    .clk_domain   (clk_link),
    .rst_domain_n (rst_link_n),
    .host_start   (domain_start[0]),
    .host_write   (domain_write),
    .host_addr    (domain_addr),
    .host_wdata   (domain_wdata),
    .host_ready   (domain_ready[0]),
    .host_free    (domain_free[0]),
    .host_done    (domain_done[0]),
    .host_rdata   (domain_rdata[0]),
    .reg_req      (link_reg_req),
    .reg_write    (link_reg_write),
    .reg_addr     (link_reg_addr),
    .reg_wdata    (link_reg_wdata),
    .reg_ack      (link_reg_ack),
    .reg_rdata    (link_reg_rdata)
  );

  // CORE CROSSING
  logic        core_master_req;
  logic        core_master_write;
  logic [5:0]  core_master_addr;
  logic [31:0] core_master_wdata;
  logic        core_master_ack;
  logic [31:0] core_master_rdata;

  roc_register_crossing core_crossing (
    .clk_host     (clk_host),
    .rst_host_n   (host_domain_rst_n),
    .clk_domain   (clk_core),
    .rst_domain_n (rst_core_n),
    .host_start   (domain_start[1]),
    .host_write   (domain_write),
    .host_addr    (domain_addr),
    .host_wdata   (domain_wdata),
    .host_ready   (domain_ready[1]),
    .host_free    (domain_free[1]),
    .host_done    (domain_done[1]),
    .host_rdata   (domain_rdata[1]),
    .reg_req      (core_master_req),
    .reg_write    (core_master_write),
    .reg_addr     (core_master_addr),
    .reg_wdata    (core_master_wdata),
    .reg_ack      (core_master_ack),
    .reg_rdata    (core_master_rdata)
  );

  // TRACE AND CORE PORT SPLIT
  logic        trace_select;
  logic        trace_reg_ack;
  logic [31:0] trace_reg_rdata;

  assign trace_select      = core_master_addr[5:4] == 2'b10;
  assign core_reg_req      = core_master_req && !trace_select;
  assign core_reg_write    = core_master_write;
  assign core_reg_addr     = core_master_addr;
  assign core_reg_wdata    = core_master_wdata;
  assign core_master_ack   = trace_reg_ack || core_reg_ack;
  assign core_master_rdata = trace_reg_ack ? trace_reg_rdata : core_reg_rdata;

  roc_trace trace (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .core_events (core_events),
    .clk_lane    (clk_lane),
    .rst_lane_n  (rst_lane_n),
    .switch_valid(lane_switch_valid),
    .switch_event(lane_switch_event),
    .switch_lost (lane_switch_lost),
    .switch_ready(lane_switch_ready),
    .reg_req     (core_master_req && trace_select),
    .reg_write   (core_master_write),
    .reg_addr    (core_master_addr),
    .reg_wdata   (core_master_wdata),
    .reg_ack     (trace_reg_ack),
    .reg_rdata   (trace_reg_rdata)
  );

  // LANE CROSSING
  roc_register_crossing lane_crossing (
    .clk_host     (clk_host),
    .rst_host_n   (host_domain_rst_n),
    .clk_domain   (clk_lane),
    .rst_domain_n (rst_lane_n),
    .host_start   (domain_start[2]),
    .host_write   (domain_write),
    .host_addr    (domain_addr),
    .host_wdata   (domain_wdata),
    .host_ready   (domain_ready[2]),
    .host_free    (domain_free[2]),
    .host_done    (domain_done[2]),
    .host_rdata   (domain_rdata[2]),
    .reg_req      (lane_reg_req),
    .reg_write    (lane_reg_write),
    .reg_addr     (lane_reg_addr),
    .reg_wdata    (lane_reg_wdata),
    .reg_ack      (lane_reg_ack),
    .reg_rdata    (lane_reg_rdata)
  );

  // STATUS LEDS
  logic [24:0] heartbeat;

  always_ff @(posedge clk_host or negedge host_domain_rst_n) begin
    if (!host_domain_rst_n) heartbeat <= '0;
    else             heartbeat <= heartbeat + 25'd1;
  end

  assign led = {heartbeat[24], |in_reset, locked};

endmodule
