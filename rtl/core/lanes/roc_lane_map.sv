// Logical to physical lane map between the framers and the encoders.
module roc_lane_map (
  input  logic                                               clk,
  input  logic [roc_pkg::LANES-1:0]                          logical_rst_n,    // one copy per lane
  input  logic [roc_pkg::PHYS_LANES-1:0]                     physical_rst_n,
  input  logic [roc_pkg::LANES-1:0]                          logical_strobe,
  input  logic [roc_pkg::PHYS_LANES-1:0]                     physical_strobe,

  input  logic [roc_pkg::LANES-1:0]                          framer_k,
  input  logic [roc_pkg::LANES-1:0][7:0]                     framer_data,
  input  logic [roc_pkg::LANES-1:0]                          framer_busy,
  input  logic [roc_pkg::LANES-1:0][roc_pkg::PHYS_LANES-1:0] target,   // one-hot per logical lane
  input  logic [roc_pkg::LANES-1:0][3:0]                     target_number,
  output logic [roc_pkg::LANES-1:0][roc_pkg::PHYS_LANES-1:0] route,    // in use, one-hot
  output logic [roc_pkg::LANES-1:0][3:0]                     route_number,
  output logic [roc_pkg::LANES-1:0]                          switched, // route changed

  output logic [roc_pkg::PHYS_LANES-1:0]                     lane_k,
  output logic [roc_pkg::PHYS_LANES-1:0][7:0]                lane_data
);
  localparam int LANES  = roc_pkg::LANES;
  localparam int PHYS   = roc_pkg::PHYS_LANES;
  localparam int GROUPS = 3;
  localparam int GROUP  = LANES / GROUPS;
  localparam logic [8:0] IDLE = {1'b1, roc_pkg::K28_5};

  // STAGE 1: ROUTE AT FRAME BOUNDARIES
  // A logical lane takes its new target on an idle symbol, so a lane frame never
  // spans two physical lanes. A lane reset starts every logical lane on its target.
  logic [LANES-1:0][8:0] symbol;

  for (genvar l = 0; l < LANES; l++) begin : logical
    logic gated_clk, gated_enable;

    roc_clock_gate gate (
      .clk_i   (clk),
      .enable_i(logical_strobe[l] || !logical_rst_n[l]),
      .clk_o   (gated_clk),
      .enable_o(gated_enable)
    );

    // enable outside the reset, as in the encoder
    always_ff @(posedge gated_clk)
      if (gated_enable) begin
        if (!logical_rst_n[l]) begin
          symbol[l]       <= IDLE;
          route[l]        <= target[l];
          route_number[l] <= target_number[l];
        end else begin
          symbol[l] <= {framer_k[l], framer_data[l]};
          if (!framer_busy[l]) begin
            route[l]        <= target[l];
            route_number[l] <= target_number[l];
          end
        end
      end

    always_ff @(posedge clk)
      switched[l] <= logical_strobe[l] && logical_rst_n[l] && !framer_busy[l] &&
                     route_number[l] != target_number[l];
  end

  // STAGES 2 AND 3: SELECT PER PHYSICAL LANE
  for (genvar p = 0; p < PHYS; p++) begin : physical
    logic                  gated_clk, gated_enable;
    logic [GROUPS-1:0][8:0] partial;
    logic [GROUPS-1:0]      hit;
    logic [GROUPS-1:0][8:0] partial_next;
    logic [GROUPS-1:0]      hit_next;
    logic [8:0]             merged;

    roc_clock_gate gate (
      .clk_i   (clk),
      .enable_i(physical_strobe[p] || !physical_rst_n[p]),
      .clk_o   (gated_clk),
      .enable_o(gated_enable)
    );

    always_comb begin
      partial_next = '0;
      hit_next     = '0;
      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < GROUP; i++)
          if (route[g*GROUP + i][p]) begin
            partial_next[g] |= symbol[g*GROUP + i];
            hit_next[g]     = 1'b1;
          end
    end

    assign merged = partial[0] | partial[1] | partial[2];

    always_ff @(posedge gated_clk)
      if (gated_enable) begin
        if (!physical_rst_n[p]) begin
          partial      <= '0;
          hit          <= '0;
          lane_k[p]    <= IDLE[8];
          lane_data[p] <= IDLE[7:0];
        end else begin
          partial <= partial_next;
          hit     <= hit_next;
          {lane_k[p], lane_data[p]} <= |hit ? merged : IDLE;
        end
      end
  end
endmodule
