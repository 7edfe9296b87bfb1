// FPGA top level of the readout concentrator prototype.
module roc_top
  import roc_pkg::*;
#(
  parameter int M                  = 64,
  parameter int FRAMES             = 640,
  parameter int TRAIN_PERIOD       = 8_750_000,  // link cycles, 100 ms
  parameter int BURST_CYCLES       = 52_500,     // 0.6 ms
  parameter int TRAIN_LIMIT_CYCLES = 43_750,     // 0.5 ms
  parameter int SCAN_WORDS         = 64,         // non-idle words graded at each tap
  parameter int SCAN_TIMEOUT       = 1_024       // slots
) (
  // BOARD
  input  logic              clk_ref,
  input  logic              reset_n,
  output logic [3:0]        led,

  // ASICS
  input  logic [LINKS-1:0]  link,
  output logic              asic_clk,
  output logic              asic_cmd,

  // LANES
  output logic [PHYS_LANES-1:0] lane,
  output logic              lane_clk,

  // FT232H
  input  logic              usb_clk,
  inout  wire  [7:0]        usb_data,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_siwu_n
);

  // CLOCKS AND RESETS
  logic       eclk_link, clk_link, clk_core, eclk_lane, clk_lane, clk_host;
  // The lane units still reset their gearing cells from the lane reset.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       link_gearing_reset, lane_gearing_reset;
  /* verilator lint_on UNUSEDSIGNAL */
  // Domain resets also drive the asynchronous assertion of the crossing resets.
  /* verilator lint_off SYNCASYNCNET */
  logic       rst_link_n, rst_core_n, rst_lane_n, rst_host_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [2:0] soft_reset;
  logic [2:0] domain_in_reset;
  logic [1:0] pll_lock;

  assign clk_host = usb_clk;

  // DEVICE RESET OF THE LANE MAP
  // Only the reset pin and power-up return the lane map targets to the identity. The lane
  // domain reset also follows PLL B and the soft reset, which the targets must survive. The pin
  // is taken on clk_ref first, because clk_lane does not run while the pin holds the PLLs in
  // reset, and the lane copy is asserted by that stage.
  logic device_reset_n, rst_lane_device_n;

  roc_reset_sync u_device_reset (
    .clk   (clk_ref),
    .arst_n(reset_n),
    .rst_n (device_reset_n)
  );

  roc_reset_sync u_lane_device_reset (
    .clk   (clk_lane),
    .arst_n(device_reset_n),
    .rst_n (rst_lane_device_n)
  );

  roc_clocking u_clocking (
    .clk_ref,
    .reset_n,
    .clk_host,
    .eclk_link,
    .clk_link,
    .clk_core,
    .eclk_lane,
    .clk_lane,
    .link_gearing_reset,
    .lane_gearing_reset,
    .rst_link_n,
    .rst_core_n,
    .rst_lane_n,
    .rst_host_n,
    .soft_reset,
    .domain_in_reset,
    .pll_lock
  );

  // REGISTER PORTS
  logic        link_reg_req, link_reg_write, link_reg_ack;
  logic [5:0]  link_reg_addr;
  logic [31:0] link_reg_wdata, link_reg_rdata;
  logic        core_reg_req, core_reg_write, core_reg_ack;
  logic [5:0]  core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;
  logic        lane_reg_req, lane_reg_write, lane_reg_ack;
  logic [5:0]  lane_reg_addr;
  logic [31:0] lane_reg_wdata, lane_reg_rdata;

  // LINK DOMAIN
  logic          [LINKS-1:0] bridge_valid;
  bridge_entry_t [LINKS-1:0] bridge_entry;
  logic                      bridge_pop;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] link_status;   // not read by the host yet
  /* verilator lint_on UNUSEDSIGNAL */

  roc_link_domain #(
    .M                  (M),
    .TRAIN_PERIOD       (TRAIN_PERIOD),
    .BURST_CYCLES       (BURST_CYCLES),
    .TRAIN_LIMIT_CYCLES (TRAIN_LIMIT_CYCLES),
    .SCAN_WORDS         (SCAN_WORDS),
    .SCAN_TIMEOUT       (SCAN_TIMEOUT)
  ) u_link_domain (
    .eclk_link,
    .clk_link,
    .rst_link_n,
    .link_gearing_reset,
    .clk_core,
    .rst_core_n,
    .link_pad       (link),
    .asic_clk_pad   (asic_clk),
    .asic_cmd_pad   (asic_cmd),
    .bridge_valid,
    .bridge_entry,
    .bridge_pop,
    .reg_req        (link_reg_req),
    .reg_write      (link_reg_write),
    .reg_addr       (link_reg_addr),
    .reg_wdata      (link_reg_wdata),
    .reg_ack        (link_reg_ack),
    .reg_rdata      (link_reg_rdata),
    .status         (link_status)
  );

  // CORE
  logic [PHYS_LANES-1:0][9:0] lane_symbol;
  logic                       lane_symbol_enable;
  core_events_t               core_events;
  logic                       lane_switch_valid, lane_switch_lost, lane_switch_ready;
  logic [31:0]                lane_switch_event;

  roc_core #(
    .M      (M),
    .FRAMES (FRAMES)
  ) u_core (
    .clk_core,
    .rst_core_n,
    .clk_lane,
    .rst_lane_n,
    .rst_lane_device_n,
    .bridge_valid,
    .bridge_entry,
    .bridge_pop,
    .lane_symbol,
    .lane_symbol_enable,
    .core_reg_req,
    .core_reg_write,
    .core_reg_addr,
    .core_reg_wdata,
    .core_reg_ack,
    .core_reg_rdata,
    .lane_reg_req,
    .lane_reg_write,
    .lane_reg_addr,
    .lane_reg_wdata,
    .lane_reg_ack,
    .lane_reg_rdata,
    .lane_switch_valid,
    .lane_switch_event,
    .lane_switch_lost,
    .lane_switch_ready,
    .core_events
  );

  // LANE TRANSMITTERS
  // All 13 lanes are serialized, so the spare sends idles from reset.
  roc_lane_tx u_lane_tx (
    .eclk_lane,
    .clk_lane,
    .rst_lane_n,
    .lane_symbol,
    .lane_symbol_enable,
    .lane_pad           (lane),
    .lane_clk_pad       (lane_clk)
  );

  // HOST
  // Each data pin has its own buffer, so that the tristate register of the pin drives its T
  // input directly. A tristate written in RTL puts an inverter in that path and keeps the
  // register out of the I/O cell.
  logic [7:0] usb_data_in;
  logic [7:0] usb_data_out;
  logic [7:0] usb_data_release;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       usb_data_oe;        // probed by the top-level testbench
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 8; i++) begin : usb_data_pad
    BB buffer (
      .I (usb_data_out[i]),
      .T (usb_data_release[i]),
      .O (usb_data_in[i]),
      .B (usb_data[i])
    );
  end

  assign usb_data_oe = !usb_data_release[0];

  roc_host u_host (
    .clk_ref,
    .reset_n,
    .clk_host,
    .rst_host_n,
    .usb_data_in,
    .usb_data_out,
    .usb_data_release,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .usb_siwu_n,
    .soft_reset_link    (soft_reset[0]),
    .soft_reset_core    (soft_reset[1]),
    .soft_reset_lane    (soft_reset[2]),
    .pll_lock,
    .domain_in_reset,
    .clk_link,
    .rst_link_n,
    .link_reg_req,
    .link_reg_write,
    .link_reg_addr,
    .link_reg_wdata,
    .link_reg_ack,
    .link_reg_rdata,
    .clk_core,
    .rst_core_n,
    .core_reg_req,
    .core_reg_write,
    .core_reg_addr,
    .core_reg_wdata,
    .core_reg_ack,
    .core_reg_rdata,
    .core_events,
    .clk_lane,
    .rst_lane_n,
    .lane_reg_req,
    .lane_reg_write,
    .lane_reg_addr,
    .lane_reg_wdata,
    .lane_reg_ack,
    .lane_reg_rdata,
    .lane_switch_valid,
    .lane_switch_event,
    .lane_switch_lost,
    .lane_switch_ready,
    .led
  );

endmodule
