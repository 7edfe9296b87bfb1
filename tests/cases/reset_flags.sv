// Ready flags cleared by a far reset and read on the near clock, two wrong and one right.
module reset_flag_pair (
  input  logic clk_near,
  input  logic clk_far,
  input  logic reset_n,
  output logic near_rst_n,
  output logic ready
);

  // DOMAIN RESETS
  logic [1:0] near_stage;
  logic [1:0] far_stage;
  logic       both_n;
  logic [1:0] ready_stage;

  always_ff @(posedge clk_near or negedge reset_n)
    if (!reset_n) near_stage <= '0;
    else          near_stage <= {near_stage[0], 1'b1};

  always_ff @(posedge clk_far or negedge reset_n)
    if (!reset_n) far_stage <= '0;
    else          far_stage <= {far_stage[0], 1'b1};

  assign near_rst_n = near_stage[1];
  assign both_n     = near_stage[1] & far_stage[1];

  // READY
  always_ff @(posedge clk_near or negedge both_n)
    if (!both_n) ready_stage <= '0;
    else         ready_stage <= {ready_stage[0], 1'b1};

  assign ready = ready_stage[1];

endmodule

module reset_flag_logic (
  input  logic       clk_near,
  input  logic       clk_far,
  input  logic       reset_n,
  input  logic       request,
  output logic [1:0] state
);

  logic near_rst_n;
  logic ready;

  reset_flag_pair pair (.clk_near, .clk_far, .reset_n, .near_rst_n, .ready);

  always_ff @(posedge clk_near or negedge near_rst_n)
    if (!near_rst_n) state <= 2'd1;
    else if (state == 2'd1 && (request || !ready)) state <= ready ? 2'd2 : 2'd3;
    else if (state != 2'd1) state <= 2'd1;

endmodule

module reset_flag_split (
  input  logic       clk_near,
  input  logic       clk_far,
  input  logic       reset_n,
  output logic [1:0] seen
);

  logic near_rst_n;
  logic ready;

  reset_flag_pair pair (.clk_near, .clk_far, .reset_n, .near_rst_n, .ready);

  always_ff @(posedge clk_near or negedge near_rst_n)
    if (!near_rst_n) seen[0] <= 1'b0;
    else             seen[0] <= ready;

  always_ff @(posedge clk_near or negedge near_rst_n)
    if (!near_rst_n) seen[1] <= 1'b0;
    else             seen[1] <= ready;

endmodule

module reset_flag_registered (
  input  logic       clk_near,
  input  logic       clk_far,
  input  logic       reset_n,
  input  logic       request,
  output logic [1:0] state
);

  logic near_rst_n;
  logic ready;
  logic ready_seen;

  reset_flag_pair pair (.clk_near, .clk_far, .reset_n, .near_rst_n, .ready);

  always_ff @(posedge clk_near or negedge near_rst_n)
    if (!near_rst_n) ready_seen <= 1'b0;
    else             ready_seen <= ready;

  always_ff @(posedge clk_near or negedge near_rst_n)
    if (!near_rst_n) state <= 2'd1;
    else if (state == 2'd1 && (request || !ready_seen)) state <= ready_seen ? 2'd2 : 2'd3;
    else if (state != 2'd1) state <= 2'd1;

endmodule

module reset_flag_split_bus (
  input  logic       clk_near,
  input  logic       clk_far,
  input  logic       reset_n,
  output logic [1:0] seen
);

  logic near_rst_n;
  logic ready;

  reset_flag_pair pair (.clk_near, .clk_far, .reset_n, .near_rst_n, .ready);

  always_ff @(posedge clk_near or negedge near_rst_n)
    if (!near_rst_n) seen <= '0;
    else             seen <= {ready, ready};

endmodule
