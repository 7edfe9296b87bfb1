// Lane serializers of the FPGA shell and the forwarded lane clock.
module roc_lane_tx (
  input  logic                                eclk_lane,
  input  logic                                clk_lane,
  input  logic                                rst_lane_n,
  input  logic [roc_pkg::PHYS_LANES-1:0][9:0] lane_symbol,
  input  logic                                lane_symbol_enable,
  output logic [roc_pkg::PHYS_LANES-1:0]      lane_pad,
  output logic                                lane_clk_pad
);
  localparam int PHYS = roc_pkg::PHYS_LANES;

  // DATA LANES
  for (genvar p = 0; p < PHYS; p++) begin : lane
    logic [3:0] group;

    // One registered take and one reset copy per lane, kept apart in synthesis. The code
    // groups hold for at least two cycles, so the extra cycle is safe. All copies leave
    // reset on the same edge, so the lanes and the forwarded clock stay in step. The reset
    // copies are asserted asynchronously, so the pads go low with clk_lane stopped.
    (* keep *) logic take;
    (* keep *) logic reset_copy_n;
    (* keep *) always_ff @(posedge clk_lane or negedge rst_lane_n)
      if (!rst_lane_n) reset_copy_n <= 1'b0;
      else             reset_copy_n <= 1'b1;
    (* keep *) always_ff @(posedge clk_lane)
      if (!reset_copy_n) take <= 1'b0;
      else               take <= lane_symbol_enable;

    roc_lane_gearbox gearbox (
      .clk   (clk_lane),
      .rst_n (reset_copy_n),
      .take  (take),
      .symbol(lane_symbol[p]),
      .group (group)
    );

    ODDRX2F serializer (
      .D0  (group[0]),
      .D1  (group[1]),
      .D2  (group[2]),
      .D3  (group[3]),
      .SCLK(clk_lane),
      .ECLK(eclk_lane),
      .RST (!reset_copy_n),
      .Q   (lane_pad[p])
    );
  end

  // FORWARDED CLOCK
  // Pattern 1010 gives a 300 MHz clock with an edge at every data bit boundary.
  (* keep *) logic clock_reset_n;
  (* keep *) always_ff @(posedge clk_lane or negedge rst_lane_n)
    if (!rst_lane_n) clock_reset_n <= 1'b0;
    else             clock_reset_n <= 1'b1;

  ODDRX2F clock_serializer (
    .D0  (1'b1),
    .D1  (1'b0),
    .D2  (1'b1),
    .D3  (1'b0),
    .SCLK(clk_lane),
    .ECLK(eclk_lane),
    .RST (!clock_reset_n),
    .Q   (lane_clk_pad)
  );
endmodule
