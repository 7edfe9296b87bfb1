// Encoder unit test against the independent decoder, every code at both disparities.
`timescale 1ns / 1ps
module tb_enc8b10b;
  import lanes_tb_pkg::*;

  localparam int CODES = 259;   // 256 data, K28.5, K27.7, K29.7

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       strobe = 1'b0;
  logic       k = 1'b1;
  logic [7:0] data = roc_pkg::K28_5;
  logic       bypass = 1'b0;
  logic [9:0] pattern = '0;
  logic [9:0] symbol;

  roc_enc8b10b dut (.*);

  always #3.333 clk = !clk;

  function automatic logic [8:0] code(input int index);
    case (index)
      256:     return {1'b1, roc_pkg::K28_5};
      257:     return {1'b1, roc_pkg::K27_7};
      258:     return {1'b1, roc_pkg::K29_7};
      default: return {1'b0, 8'(index)};
    endcase
  endfunction

  initial begin
    logic [8:0] expected[$];
    bit         seen[CODES][2];
    bit         positive = 1'b0;
    int         failures = 0, missing = 0, count = 0, phase = 0;
    decoded_t   decoded;

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // The reset state sends two idles ahead of the first input.
    repeat (2) expected.push_back({1'b1, roc_pkg::K28_5});
    while (count < 40000) begin
      int index;
      bit taken;

      taken = strobe;
      @(posedge clk);
      #1;
      if (taken) begin
        automatic logic [8:0] want  = expected.pop_front();
        automatic bit         prior = positive;
        decoded = decode(symbol, positive);
        positive = decoded.positive;
        if (!decoded.ok || {decoded.k, decoded.value} != want) begin
          if (failures < 10)
            $display("FAIL symbol %0d: %010b %0s %0d:%02x, expected %0d:%02x", count, symbol,
                     decoded.ok ? "decodes to" : ERRORS[decoded.error], decoded.k, decoded.value,
                     want[8], want[7:0]);
          failures++;
        end else if (count > 2) begin
          for (int i = 0; i < CODES; i++) if (code(i) == want) seen[i][prior] = 1'b1;
        end
      end

      // strobe in cycles 0 and 2 of every five
      phase  = (phase + 1) % 5;
      strobe = phase == 0 || phase == 2;
      if (strobe) begin
        index    = $urandom_range(0, CODES - 1);
        {k, data} = code(index);
        expected.push_back(code(index));
        count++;
      end
    end

    for (int i = 0; i < CODES; i++)
      for (int d = 0; d < 2; d++)
        if (!seen[i][d]) missing++;
    if (missing != 0) begin
      $display("FAIL %0d code and disparity pairs not covered", missing);
      failures++;
    end

    if (failures == 0) $display("PASS tb_enc8b10b, %0d symbols", count);
    else               $fatal(1, "FAIL tb_enc8b10b, %0d failures", failures);
    $finish;
  end
endmodule
