// 8b/10b encoder of one physical lane, three register stages per symbol.
module roc_enc8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       strobe,
  input  logic       k,
  input  logic [7:0] data,
  input  logic       bypass,  // send pattern in place of the code group
  input  logic [9:0] pattern,
  output logic [9:0] symbol   // bit 0 is code bit a, sent first
);
  // 5B/6B CODES, abcdei WITH a AS MSB, FORM FOR NEGATIVE DISPARITY
  localparam logic [5:0] CODE_6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [5:0] CODE_K28 = 6'b001111;

  // 3B/4B CODES, fghj WITH f AS MSB, FORM FOR NEGATIVE DISPARITY
  localparam logic [3:0] CODE_4B [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };
  localparam logic [3:0] CODE_4B_ALTERNATE = 4'b0111;

  typedef struct packed {
    logic [5:0] six_negative;
    logic [5:0] six_positive;
    logic [3:0] four_negative;   // after the 6b block, running disparity negative
    logic [3:0] four_positive;
    logic       six_unbalanced;
    logic       four_unbalanced;
  } lookup_t;

  // Flags that need all five low bits are taken one stage ahead of the tables.
  typedef struct packed {
    logic       control;
    logic [7:0] value;
    logic       k28;                  // K28.y
    logic       alternate_negative;   // x.A7 in place of x.P7 at negative disparity
    logic       alternate_positive;
  } prepared_t;

  function automatic prepared_t prepare(input logic control, input logic [7:0] value);
    prepared_t  result;
    logic [4:0] x;
    x = value[4:0];
    result.control            = control;
    result.value              = value;
    result.k28                = control && x == 5'd28;
    result.alternate_negative = control || x == 5'd17 || x == 5'd18 || x == 5'd20;
    result.alternate_positive = control || x == 5'd11 || x == 5'd13 || x == 5'd14;
    return result;
  endfunction

  // 6B ROM: negative form, positive form, unbalanced, indexed by x
  localparam int SIX_BITS = 13;

  function automatic logic [SIX_BITS-1:0] six_entry(input logic [5:0] six, input logic flips);
    return {six, flips ? ~six : six, $countones(six) != 3};
  endfunction

  function automatic logic [32*SIX_BITS-1:0] six_rom();
    logic [32*SIX_BITS-1:0] rom;
    for (int x = 0; x < 32; x++)
      rom[x*SIX_BITS +: SIX_BITS] = six_entry(CODE_6B[x], $countones(CODE_6B[x]) != 3 || x == 7);
    return rom;
  endfunction

  localparam logic [32*SIX_BITS-1:0] SIX_ROM = six_rom();
  localparam logic [SIX_BITS-1:0]    SIX_K28 = six_entry(CODE_K28, 1'b1);

  // 4B ROMS: one form each, indexed by {control, alternate, y}
  function automatic logic [3:0] four_code(input logic control, input logic alternate,
                                           input logic [2:0] y, input logic positive);
    logic [3:0] four;
    logic       flips;
    four  = CODE_4B[y];
    flips = $countones(four) != 2 || y == 3'd3;

    // K28.y sends the complement of the balanced data forms
    if (control && !flips) four = ~four;
    if (y == 3'd7 && alternate) four = CODE_4B_ALTERNATE;
    return (positive && (flips || control)) ? ~four : four;
  endfunction

  function automatic logic [32*4-1:0] four_rom(input logic positive);
    logic [32*4-1:0] rom;
    for (int index = 0; index < 32; index++)
      rom[index*4 +: 4] = four_code(index[4], index[3], index[2:0], positive);
    return rom;
  endfunction

  localparam logic [32*4-1:0] FOUR_NEGATIVE_ROM = four_rom(1'b0);
  localparam logic [32*4-1:0] FOUR_POSITIVE_ROM = four_rom(1'b1);

  function automatic lookup_t lookup(input prepared_t prepared);
    logic [4:0]          x;
    logic [2:0]          y;
    logic [SIX_BITS-1:0] six;
    lookup_t             result;

    x   = prepared.value[4:0];
    y   = prepared.value[7:5];
    six = prepared.k28 ? SIX_K28 : SIX_ROM[x*SIX_BITS +: SIX_BITS];
    {result.six_negative, result.six_positive, result.six_unbalanced} = six;
    result.four_negative   = FOUR_NEGATIVE_ROM[{prepared.control, prepared.alternate_negative, y}*4 +: 4];
    result.four_positive   = FOUR_POSITIVE_ROM[{prepared.control, prepared.alternate_positive, y}*4 +: 4];
    result.four_unbalanced = $countones(CODE_4B[y]) != 2;
    return result;
  endfunction

  localparam prepared_t IDLE_PREPARED = prepare(1'b1, roc_pkg::K28_5);
  localparam lookup_t   IDLE_LOOKUP   = lookup(IDLE_PREPARED);

  logic      gated_clk, gated_enable;
  prepared_t prepared;
  lookup_t   looked_up;
  logic    disparity;   // 1 while running disparity is positive
  logic    middle;
  logic [5:0] six;
  logic [3:0] four;

  roc_clock_gate gate (
    .clk_i   (clk),
    .enable_i(strobe || !rst_n),
    .clk_o   (gated_clk),
    .enable_o(gated_enable)
  );

  // STAGE 1: FLAGS
  // STAGE 2: TABLE LOOKUP
  // The enable is tested outside the reset. The gate is open during reset, so the result
  // is the same, and this form keeps the strobe on the CE pins instead of in the logic.
  always_ff @(posedge gated_clk)
    if (gated_enable) begin
      if (!rst_n) begin
        prepared  <= IDLE_PREPARED;
        looked_up <= IDLE_LOOKUP;
      end else begin
        prepared  <= prepare(k, data);
        looked_up <= lookup(prepared);
      end
    end

  // STAGE 3: RUNNING DISPARITY
  // A bypassed group leaves the disparity negative, so the first code group after a test
  // pattern starts from negative disparity as after a reset.
  assign middle = disparity ^ looked_up.six_unbalanced;
  assign six    = disparity ? looked_up.six_positive : looked_up.six_negative;
  assign four   = middle ? looked_up.four_positive : looked_up.four_negative;

  always_ff @(posedge gated_clk)
    if (gated_enable) begin
      if (!rst_n) begin
        disparity <= 1'b0;
        symbol    <= '0;
      end else if (bypass) begin
        disparity <= 1'b0;
        symbol    <= pattern;
      end else begin
        disparity <= middle ^ looked_up.four_unbalanced;
        symbol    <= {<<{six, four}};
      end
    end
endmodule
