// Reference functions of the lane testbenches, written apart from the RTL.
package lanes_tb_pkg;

  // CRC-32, ONE BIT AT A TIME
  function automatic logic [31:0] crc32_bitwise(input byte unsigned bytes[$]);
    logic [31:0] crc = '1;
    foreach (bytes[i])
      for (int b = 0; b < 8; b++) begin
        logic feedback = crc[0] ^ bytes[i][b];
        crc = crc >> 1;
        if (feedback) crc ^= 32'hEDB88320;
      end
    return ~crc;
  endfunction

  // LANE FRAME BYTES
  // Header bytes, then pixels packed bit by bit, then the CRC, least significant byte first.
  function automatic void frame_bytes(input byte unsigned header[12], input int pixels[$],
                                      output byte unsigned bytes[$]);
    int bits[$];
    bytes = {};
    foreach (header[i]) bytes.push_back(header[i]);
    foreach (pixels[p])
      for (int b = 0; b < 9; b++) bits.push_back((pixels[p] >> b) & 1);
    for (int k = 0; k < bits.size() / 8; k++) begin
      byte unsigned value = 0;
      for (int b = 0; b < 8; b++) value |= byte'(bits[8*k + b] << b);
      bytes.push_back(value);
    end
    begin
      logic [31:0] crc = crc32_bitwise(bytes);
      for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    end
  endfunction

  // 8B/10B DECODER
  // Tables list both columns of the standard code tables, abcdei and fghj with a and f
  // written first. Disparity is checked by counting ones, not by the tables.
  function automatic int decode_6b(input logic [5:0] code);
    case (code)
      6'b100111, 6'b011000: return 0;
      6'b011101, 6'b100010: return 1;
      6'b101101, 6'b010010: return 2;
      6'b110001:            return 3;
      6'b110101, 6'b001010: return 4;
      6'b101001:            return 5;
      6'b011001:            return 6;
      6'b111000, 6'b000111: return 7;
      6'b111001, 6'b000110: return 8;
      6'b100101:            return 9;
      6'b010101:            return 10;
      6'b110100:            return 11;
      6'b001101:            return 12;
      6'b101100:            return 13;
      6'b011100:            return 14;
      6'b010111, 6'b101000: return 15;
      6'b011011, 6'b100100: return 16;
      6'b100011:            return 17;
      6'b010011:            return 18;
      6'b110010:            return 19;
      6'b001011:            return 20;
      6'b101010:            return 21;
      6'b011010:            return 22;
      6'b111010, 6'b000101: return 23;
      6'b110011, 6'b001100: return 24;
      6'b100110:            return 25;
      6'b010110:            return 26;
      6'b110110, 6'b001001: return 27;
      6'b001110:            return 28;
      6'b101110, 6'b010001: return 29;
      6'b011110, 6'b100001: return 30;
      6'b101011, 6'b010100: return 31;
      default:              return -1;
    endcase
  endfunction

  function automatic int decode_4b(input logic [3:0] code);
    case (code)
      4'b1011, 4'b0100: return 0;
      4'b1001:          return 1;
      4'b0101:          return 2;
      4'b1100, 4'b0011: return 3;
      4'b1101, 4'b0010: return 4;
      4'b1010:          return 5;
      4'b0110:          return 6;
      4'b1110, 4'b0001: return 7;
      4'b0111, 4'b1000: return 7;   // alternate
      default:          return -1;
    endcase
  endfunction

  // Returns the K code byte, or -1 when the group is no control character.
  function automatic int decode_k(input logic [9:0] group);
    case (group)
      10'b0011110100, 10'b1100001011: return 8'h1C;
      10'b0011111001, 10'b1100000110: return 8'h3C;
      10'b0011110101, 10'b1100001010: return 8'h5C;
      10'b0011110011, 10'b1100001100: return 8'h7C;
      10'b0011110010, 10'b1100001101: return 8'h9C;
      10'b0011111010, 10'b1100000101: return 8'hBC;
      10'b0011110110, 10'b1100001001: return 8'hDC;
      10'b0011111000, 10'b1100000111: return 8'hFC;
      10'b1110101000, 10'b0001010111: return 8'hF7;
      10'b1101101000, 10'b0010010111: return 8'hFB;
      10'b1011101000, 10'b0100010111: return 8'hFD;
      10'b0111101000, 10'b1000010111: return 8'hFE;
      default:                        return -1;
    endcase
  endfunction

  typedef struct packed {
    logic       ok;
    logic       k;
    logic       positive;     // running disparity after the group
    logic [7:0] value;
    logic [3:0] error;
  } decoded_t;

  localparam string ERRORS [11] = '{
    "", "6b block +2 at positive disparity", "6b block -2 at negative disparity",
    "6b block disparity", "111000 at positive disparity", "000111 at negative disparity",
    "4b block +2 at positive disparity", "4b block -2 at negative disparity",
    "4b block disparity", "0011 or 1100 at the wrong disparity", "not a valid code group"
  };

  // Symbol bit 0 is code bit a, positive is the running disparity before the group.
  function automatic decoded_t decode(input logic [9:0] symbol, input bit positive);
    logic [9:0] group;     // abcdei fghj, a first
    logic [5:0] six;
    logic [3:0] four;
    int         ones6, ones4, x, y, k;
    bit         middle;
    decoded_t   result;

    group = {<<{symbol}};
    six   = group[9:4];
    four  = group[3:0];
    ones6 = $countones(six);
    ones4 = $countones(four);
    result = '0;

    // running disparity
    if (ones6 == 4 && positive)  begin result.error = 1; return result; end
    if (ones6 == 2 && !positive) begin result.error = 2; return result; end
    if (ones6 != 2 && ones6 != 3 && ones6 != 4) begin result.error = 3; return result; end
    if (six == 6'b111000 && positive)  begin result.error = 4; return result; end
    if (six == 6'b000111 && !positive) begin result.error = 5; return result; end
    middle = ones6 == 3 ? positive : !positive;
    if (ones4 == 3 && middle)  begin result.error = 6; return result; end
    if (ones4 == 1 && !middle) begin result.error = 7; return result; end
    if (ones4 != 1 && ones4 != 2 && ones4 != 3) begin result.error = 8; return result; end
    if (four == 4'b1100 && middle)  begin result.error = 9; return result; end
    if (four == 4'b0011 && !middle) begin result.error = 9; return result; end
    result.positive = ones4 == 2 ? middle : !middle;

    // control characters
    k = decode_k(group);
    if (k >= 0) begin
      result.ok    = 1'b1;
      result.k     = 1'b1;
      result.value = byte'(k);
      return result;
    end

    // data characters, with the x.A7 rule checked both ways
    x = decode_6b(six);
    y = decode_4b(four);
    if (x < 0 || y < 0) begin result.error = 10; return result; end
    if (y == 7) begin
      bit alternate = four == 4'b0111 || four == 4'b1000;
      bit needed    = (!middle && (x == 17 || x == 18 || x == 20)) ||
                      (middle && (x == 11 || x == 13 || x == 14));
      if (alternate != needed) begin result.error = 10; return result; end
    end
    result.ok    = 1'b1;
    result.k     = 1'b0;
    result.value = byte'(y << 5 | x);
    return result;
  endfunction

  // PRBS-7
  // x^7 + x^6 + 1 as a recurrence: every bit is the XOR of the bits six and seven places
  // before it. history[0] is the latest bit.
  function automatic bit prbs7_bit(input bit [6:0] history);
    return history[5] ^ history[6];
  endfunction

  // The next ten bits in sending order after a history.
  function automatic logic [9:0] prbs7_symbol(input bit [6:0] history);
    logic [9:0] symbol;
    bit [6:0]   state = history;
    for (int i = 0; i < 10; i++) begin
      symbol[i] = prbs7_bit(state);
      state     = {state[5:0], symbol[i]};
    end
    return symbol;
  endfunction

endpackage
