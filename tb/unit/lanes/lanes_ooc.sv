// Lane side for out-of-context timing: roc_lanes and the 13 gearboxes without their ODDRX2F.
module lanes_ooc #(
  parameter int M   = 64,
  parameter bit FAR = 0    // registers in front of the register port and the resets
) (
  input  logic                                       clk_core,
  input  logic                                       rst_core_n,
  input  logic                                       clk_lane,
  input  logic                                       rst_lane_n,
  input  logic                                       rst_device_n,

  output logic                                       lanes_up,
  output logic [roc_pkg::LANES-1:0]                  slot_ready,
  input  logic [roc_pkg::LANES-1:0]                  slot_wr_en,
  input  logic [roc_pkg::LANES-1:0][7:0]             slot_wr_addr,
  input  logic [roc_pkg::LANES-1:0][35:0]            slot_wr_data,
  input  logic [roc_pkg::LANES-1:0]                  slot_commit,

  input  logic                                       reg_req,
  input  logic                                       reg_write,
  input  logic [5:0]                                 reg_addr,
  input  logic [31:0]                                reg_wdata,
  output logic                                       reg_ack,
  output logic [31:0]                                reg_rdata,

  output logic [roc_pkg::PHYS_LANES-1:0][3:0]        lane_group,
  output logic [roc_pkg::LANES-1:0]                  lane_frame_start,
  output logic                                       switch_valid,
  output logic [31:0]                                switch_event,
  output logic                                       switch_lost,
  input  logic                                       switch_ready
);
  localparam int PHYS = roc_pkg::PHYS_LANES;

  // FAR REGISTERS
  // They stand in for the host crossing and the reset synchronizers in the far corner.
  logic        core_reset_n, lane_reset_n, device_reset_n;
  logic        request, request_write, acknowledge;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata, read_data;

  if (FAR) begin : far
    (* keep *) logic [1:0]  resets_core;
    (* keep *) logic [1:0]  resets_lane;
    (* keep *) logic [40:0] port_in;
    (* keep *) logic [32:0] port_out;

    always_ff @(posedge clk_core) resets_core <= {resets_core[0], rst_core_n};
    always_ff @(posedge clk_lane) resets_lane <= {rst_device_n, rst_lane_n};
    always_ff @(posedge clk_lane) port_in <= {reg_req, reg_write, reg_addr, reg_wdata[31:0]};
    always_ff @(posedge clk_lane) port_out <= {acknowledge, read_data};

    assign core_reset_n   = resets_core[1];
    assign lane_reset_n   = resets_lane[0];
    assign device_reset_n = resets_lane[1];
    assign {request, request_write, request_addr, request_wdata} = port_in;
    assign {reg_ack, reg_rdata} = port_out;
  end else begin : near
    assign core_reset_n   = rst_core_n;
    assign lane_reset_n   = rst_lane_n;
    assign device_reset_n = rst_device_n;
    assign {request, request_write, request_addr, request_wdata} =
           {reg_req, reg_write, reg_addr, reg_wdata};
    assign {reg_ack, reg_rdata} = {acknowledge, read_data};
  end

  // LANE SIDE
  logic [PHYS-1:0][9:0] lane_symbol;
  logic                 lane_symbol_enable;

  roc_lanes #(.M(M)) lanes (
    .clk_core, .rst_core_n(core_reset_n), .clk_lane, .rst_lane_n(lane_reset_n),
    .rst_device_n(device_reset_n),
    .lanes_up, .slot_ready, .slot_wr_en, .slot_wr_addr, .slot_wr_data, .slot_commit,
    .reg_req(request), .reg_write(request_write), .reg_addr(request_addr),
    .reg_wdata(request_wdata), .reg_ack(acknowledge), .reg_rdata(read_data),
    .lane_symbol, .lane_symbol_enable, .lane_frame_start,
    .switch_valid, .switch_event, .switch_lost, .switch_ready
  );

  // GEARBOXES, AS IN ROC_LANE_TX
  for (genvar p = 0; p < PHYS; p++) begin : lane
    (* keep *) logic take;
    (* keep *) logic reset_copy_n;
    (* keep *) always_ff @(posedge clk_lane) reset_copy_n <= lane_reset_n;
    (* keep *) always_ff @(posedge clk_lane)
      if (!reset_copy_n) take <= 1'b0;
      else               take <= lane_symbol_enable;

    roc_lane_gearbox gearbox (
      .clk   (clk_lane),
      .rst_n (reset_copy_n),
      .take  (take),
      .symbol(lane_symbol[p]),
      .group (lane_group[p])
    );
  end
endmodule
