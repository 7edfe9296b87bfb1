// Line codes, check counters and scoreboard of the top-level testbench.
`timescale 1ps/1ps
package tb_pkg;
  import roc_model_dpi::*;

  // RATES
  /* verilator lint_off UNUSEDPARAM */
  localparam realtime LINK_WORD_TIME = 28571.43ps;  // 10 bits at 350 Mb/s
  localparam realtime LANE_SYMBOL_TIME = 16666.67ps;  // 10 bits at 600 Mb/s
  localparam realtime CORE_PERIOD = 20000ps;
  localparam int LANE_FRAME_OVERHEAD = 19;  // SOP, header, CRC, EOP, idle
  /* verilator lint_on UNUSEDPARAM */

  // CHECK COUNTERS
  int passed;
  int failed;
  int messages;
  localparam int MESSAGE_LIMIT = 40;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      return;
    end
    failed++;
    messages++;
    if (messages <= MESSAGE_LIMIT)
      $display("%t FAIL %s", $realtime, what);
    else if (messages == MESSAGE_LIMIT + 1)
      $display("%t further failures are counted but not printed", $realtime);
  endfunction

  // Flushed, so a long run can be followed in its log.
  function automatic void note(input string what);
    $display("%t %s", $realtime, what);
    $fflush;
  endfunction

  // 8B/10B CODE TABLES
  // Code groups are held with bit a in bit 9 and bit j in bit 0, the order they leave the wire.
  // Only the negative-disparity column is listed, the positive one is derived from it.
  localparam logic [5:0] CODE_5B6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [5:0] CODE_K28 = 6'b001111;
  localparam logic [3:0] CODE_3B4B [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };
  localparam logic [3:0] CODE_A7 = 4'b0111;
  localparam logic [3:0] CODE_K3B4B [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111
  };

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

  function automatic int ones(input logic [9:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic bit is_control(input logic [7:0] data);
    return data[4:0] == 5'd28 ||
           (data[7:5] == 3'd7 && (data[4:0] == 5'd23 || data[4:0] == 5'd27 ||
                                  data[4:0] == 5'd29 || data[4:0] == 5'd30));
  endfunction

  // Running disparity is 0 for negative and 1 for positive.
  function automatic logic [9:0] encode_8b10b(input logic [7:0] data, input bit control,
                                               input bit disparity_in, output bit disparity_out);
    logic [4:0] x = data[4:0];
    logic [2:0] y = data[7:5];
    logic [5:0] six;
    logic [3:0] four;
    bit disparity = disparity_in;

    six = (control && x == 5'd28) ? CODE_K28 : CODE_5B6B[x];
    if (disparity && (ones({4'b0, six}, 6) != 3 || six == 6'b111000)) six = ~six;
    if (ones({4'b0, six}, 6) != 3) disparity = !disparity;

    if (control)
      four = CODE_K3B4B[y];
    else if (y == 3'd7 && ((!disparity && (x == 17 || x == 18 || x == 20)) ||
                           (disparity && (x == 11 || x == 13 || x == 14))))
      four = CODE_A7;
    else
      four = CODE_3B4B[y];
    if (disparity && (control || ones({6'b0, four}, 4) != 2 || four == 4'b1100)) four = ~four;
    if (ones({6'b0, four}, 4) != 2) disparity = !disparity;

    disparity_out = disparity;
    return {six, four};
  endfunction

  // Decode table indexed by running disparity and code group: valid, control, data, disparity out.
  logic [10:0] decode_table [2][1024];
  bit decode_table_built;

  function automatic void build_decode_table();
    bit disparity_out;
    logic [9:0] code;
    for (int disparity = 0; disparity < 2; disparity++)
      for (int code_index = 0; code_index < 1024; code_index++)
        decode_table[disparity][code_index] = '0;
    for (int disparity = 0; disparity < 2; disparity++)
      for (int symbol = 0; symbol < 512; symbol++) begin
        if (symbol >= 256 && !is_control(symbol[7:0])) continue;
        code = encode_8b10b(symbol[7:0], symbol >= 256, disparity[0], disparity_out);
        decode_table[disparity][code] = {1'b1, symbol >= 256, symbol[7:0], disparity_out};
      end
    decode_table_built = 1;
  endfunction

  typedef enum int { DECODE_OK, DECODE_DISPARITY, DECODE_INVALID } decode_status_e;

  function automatic decode_status_e decode_8b10b(input logic [9:0] code, input bit disparity_in,
                                                  output bit disparity_out, output bit control,
                                                  output logic [7:0] data);
    logic [10:0] entry;
    if (!decode_table_built) build_decode_table();
    entry = decode_table[disparity_in][code];
    if (!entry[10]) entry = decode_table[!disparity_in][code];
    control = entry[9];
    data = entry[8:1];
    disparity_out = entry[10] ? entry[0] : disparity_in;
    if (!entry[10]) return DECODE_INVALID;
    return decode_table[disparity_in][code][10] ? DECODE_OK : DECODE_DISPARITY;
  endfunction

  // CRC-32
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc ^ {24'b0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // SCOREBOARD
  typedef struct {
    int  train;
    int  frame;
    int  row;
    int  lane;
    bit  overrun;
    bit  match_clear;     // bytes equal the model with the overrun flag clear
    bit  match_overrun;   // bytes equal the model with the overrun flag set
    realtime arrival;
  } lane_frame_t;

  lane_frame_t received [$];
  int rows_seen [longint];     // by train, frame and row
  int images_seen [longint];   // lane frames by train and frame
  longint lane_last [int];     // last train and sequence number per lane
  bit reset_window;
  int tolerated;

  function automatic longint row_key(input int train, input int frame, input int row);
    return (longint'(train) << 40) | (longint'(frame) << 20) | longint'(row);
  endfunction

  function automatic longint image_key(input int train, input int frame);
    return (longint'(train) << 20) | longint'(frame);
  endfunction

  // Failures that a declared reset may cause are counted apart instead of failing the run.
  function automatic void check_link(input bit ok, input string what);
    if (!ok && reset_window) begin
      tolerated++;
      note({"inside reset window: ", what});
      return;
    end
    check(ok, what);
  endfunction

  function automatic void record_lane_frame(input lane_frame_t lane_frame, input int sequence_number);
    longint key = row_key(lane_frame.train, lane_frame.frame, lane_frame.row);
    longint order = (longint'(lane_frame.train) << 32) | longint'(sequence_number);

    check(!rows_seen.exists(key), $sformatf("lane frame train %0d frame %0d row %0d arrived once",
                                            lane_frame.train, lane_frame.frame, lane_frame.row));
    if (rows_seen.exists(key)) rows_seen[key]++;
    else rows_seen[key] = 1;

    if (images_seen.exists(image_key(lane_frame.train, lane_frame.frame)))
      images_seen[image_key(lane_frame.train, lane_frame.frame)]++;
    else
      images_seen[image_key(lane_frame.train, lane_frame.frame)] = 1;

    if (lane_last.exists(lane_frame.lane))
      check(order > lane_last[lane_frame.lane],
            $sformatf("lane %0d train %0d sequence %0d after train %0d sequence %0d",
                      lane_frame.lane, lane_frame.train, sequence_number,
                      int'(lane_last[lane_frame.lane] >> 32), int'(lane_last[lane_frame.lane])));
    lane_last[lane_frame.lane] = order;
    received.push_back(lane_frame);
  endfunction

  // TRAIN NUMBERS
  // A core reset restarts the header train number at 0, so a header number can stand for two
  // trains of the model. The latest train whose readout has started is meant.
  int header_train [int];      // by model train, only where it differs
  realtime readout_start [int];
  int readout_latest = -1;

  function automatic void readout_started(input int train);
    readout_start[train] = $realtime;
    readout_latest = train;
  endfunction

  function automatic int header_train_of(input int train);
    return header_train.exists(train) ? header_train[train] : train;
  endfunction

  function automatic int model_train_of(input int header);
    for (int train = readout_latest; train >= 0; train--)
      if (header_train_of(train) == header) return train;
    return header;
  endfunction

  // DOMAIN RESETS
  typedef enum int { DOMAIN_LINK, DOMAIN_CORE, DOMAIN_LANE } domain_e;

  typedef struct {
    domain_e domain;
    int      train;
    int      frame;
    realtime asserted;
    realtime released;
  } domain_reset_t;

  domain_reset_t domain_resets [$];
  string plant;   // a wrong expectation planted on purpose, empty in normal runs

  typedef enum int { IMAGE_WHOLE, IMAGE_WHOLE_OR_NONE, IMAGE_CUT, IMAGE_NONE } image_rule_e;

  function automatic string domain_name(input domain_e domain);
    case (domain)
      DOMAIN_LINK: return "link";
      DOMAIN_CORE: return "core";
      default: return "lane";
    endcase
  endfunction

  // Time at which the last slot of the frame leaves link 0, from the readout start of the model.
  function automatic realtime image_complete_time(input int train, input int frame, input int rows);
    int side = rows / 2;
    if (!readout_start.exists(train)) return 0;
    return readout_start[train] + real'(roc_model_frame_slot(train, frame) + side * side) * LINK_WORD_TIME;
  endfunction

  // What each reset allows for an image of its own train. Three frame times cover the copy and
  // the lane backlog of an image that was complete before the reset.
  function automatic image_rule_e image_rule(input int train, input int frame, input int rows,
                                             input bit expect_drops);
    realtime frame_time = real'((rows / 2) * (rows / 2)) * LINK_WORD_TIME;
    realtime complete = image_complete_time(train, frame, rows);
    image_rule_e rule = expect_drops ? IMAGE_WHOLE_OR_NONE : IMAGE_WHOLE;

    foreach (domain_resets[index]) begin
      domain_reset_t reset = domain_resets[index];
      if (reset.train != train) continue;
      case (reset.domain)
        DOMAIN_LANE:
          if (plant == "no_cut") ;
          else if (complete > reset.asserted - 3 * frame_time && complete <= reset.asserted)
            rule = IMAGE_CUT;
          else if (complete > reset.asserted && complete < reset.released + 3 * frame_time &&
                   rule != IMAGE_CUT)
            rule = IMAGE_WHOLE_OR_NONE;
        DOMAIN_CORE:
          if (complete > reset.asserted) rule = IMAGE_NONE;
          else if (complete > reset.asserted - 3 * frame_time) rule = IMAGE_CUT;
        default:
          if (plant == "link_keep") ;
          else if (complete > reset.asserted + 1us) rule = IMAGE_NONE;
          else if (complete > reset.asserted - 1us) rule = IMAGE_WHOLE_OR_NONE;
      endcase
    end
    return rule;
  endfunction

  // OVERRUN FLAG
  // The flag is set when the frame number does not follow the last image of the train that was
  // copied whole. An image cut by a lane reset may have been copied whole before its lane frames
  // were discarded, so the image after it may carry either flag. Returns 0 clear, 1 set, 2 either.
  function automatic int overrun_rule(input int train, input int frame, input int rows,
                                      input bit expect_drops);
    int count;
    if (frame == 0) return 0;
    count = images_seen.exists(image_key(train, frame - 1)) ? images_seen[image_key(train, frame - 1)] : 0;
    if (count == rows) return 0;
    if (image_rule(train, frame - 1, rows, expect_drops) == IMAGE_CUT) return 2;
    return 1;
  endfunction

  function automatic bit overrun_expected(input int train, input int frame);
    return frame > 0 && !images_seen.exists(image_key(train, frame - 1));
  endfunction

  function automatic void final_checks(input int trains, input int frames, input int rows,
                                       input bit expect_drops);
    int complete;
    int partial;
    int missing;
    int count;
    int flag_of_image [longint];

    for (int train = 0; train < trains; train++)
      for (int frame = 0; frame < frames; frame++) begin
        image_rule_e rule = image_rule(train, frame, rows, expect_drops);
        count = images_seen.exists(image_key(train, frame)) ? images_seen[image_key(train, frame)] : 0;
        if (count == rows) complete++;
        else if (count == 0) missing++;
        else partial++;
        if (domain_resets.size() > 0 && rule != IMAGE_WHOLE)
          note($sformatf("train %0d frame %0d: %0d of %0d rows, allowed %s", train, frame, count, rows,
                         rule == IMAGE_CUT ? "cut" : rule == IMAGE_NONE ? "none" : "whole or none"));
        case (rule)
          IMAGE_WHOLE:
            check(count == rows, $sformatf("train %0d frame %0d complete (%0d of %0d rows)",
                                           train, frame, count, rows));
          IMAGE_WHOLE_OR_NONE:
            check(count == 0 || count == rows,
                  $sformatf("train %0d frame %0d sent whole or not at all (%0d of %0d rows)",
                            train, frame, count, rows));
          IMAGE_NONE:
            check(count == 0, $sformatf("train %0d frame %0d lost after the reset (%0d of %0d rows came)",
                                        train, frame, count, rows));
          default: ;
        endcase
      end

    foreach (received[index]) begin
      lane_frame_t lane_frame = received[index];
      int expected = overrun_rule(lane_frame.train, lane_frame.frame, rows, expect_drops);
      longint key = image_key(lane_frame.train, lane_frame.frame);
      if (plant == "overrun" && expected != 2) expected = 1 - expected;
      if (!lane_frame.match_clear && !lane_frame.match_overrun) continue;
      if (expected != 2)
        check(int'(lane_frame.overrun) == expected,
              $sformatf("train %0d frame %0d row %0d overrun flag %0d, expected %0d",
                        lane_frame.train, lane_frame.frame, lane_frame.row, lane_frame.overrun, expected));
      check(lane_frame.overrun ? lane_frame.match_overrun : lane_frame.match_clear,
            $sformatf("train %0d frame %0d row %0d matches the model with overrun %0d",
                      lane_frame.train, lane_frame.frame, lane_frame.row, lane_frame.overrun));
      if (flag_of_image.exists(key))
        check(flag_of_image[key] == int'(lane_frame.overrun),
              $sformatf("train %0d frame %0d carries one overrun flag in every row", lane_frame.train,
                        lane_frame.frame));
      else
        flag_of_image[key] = int'(lane_frame.overrun);
    end
    if (domain_resets.size() > 0)
      foreach (flag_of_image[key])
        note($sformatf("train %0d frame %0d arrived with overrun flag %0d", int'(key >> 20),
                       int'(key & 64'hFFFFF), flag_of_image[key]));

    note($sformatf("images complete %0d, partial %0d, missing %0d, lane frames %0d",
                   complete, partial, missing, received.size()));
  endfunction

  // LANE FRAMES AT THE PINS
  // One record per lane frame whose header was read, in order of arrival of the header. The SOP
  // time is the sample of its bit a.
  localparam int LOGICAL_LANES = 12;
  localparam int SPARE_LANE = 12;
  localparam realtime LANE_BIT_TIME = 1666.67ps;

  typedef struct {
    int      physical;
    int      train;       // model train
    int      frame;
    int      row;
    int      number;      // lane frame sequence number
    realtime sop;
    int      idles;       // K28.5 on its physical lane since the lane reset, ahead of SOP
    int      idle_run;    // K28.5 right ahead of SOP
    bit      disparity;   // running disparity ahead of SOP
    bit      ended;       // EOP or cut seen
    bit      whole;       // EOP, length, code groups and CRC correct
    bit      tolerated;   // faulty inside a lane reset window
    string   fault;
  } lane_header_t;

  lane_header_t lane_headers [$];

  // The map as the host wrote it, and the logical lanes with a switch not yet handed to the model.
  // Their lane frames are checked against the model at the end of the run.
  int lane_target [LOGICAL_LANES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
  int map_unsettled [LOGICAL_LANES];
  int physical_deferred [$];

  function automatic void check_physical_lane(input int index);
    lane_header_t header = lane_headers[index];
    int expected = roc_model_physical_lane(header.train, header.number);
    check(expected == header.physical,
          $sformatf("train %0d lane frame %0d on physical lane %0d, the model puts it on %0d",
                    header.train, header.number, header.physical, expected));
  endfunction

  // A lane frame without EOP or with a bad CRC passes only where the model names it lost.
  function automatic void check_lost_lane_frame(input int index);
    lane_header_t header = lane_headers[index];
    int lost = roc_model_lane_frame_lost(header.train, header.frame, header.row);
    check(lost == 1, $sformatf("train %0d frame %0d row %0d on lane %0d %s, the model %s", header.train,
                               header.frame, header.row, header.physical, header.fault,
                               lost == 0 ? "expects it whole" : "does not know it"));
  endfunction

  function automatic void check_deferred_lanes();
    foreach (physical_deferred[index]) check_physical_lane(physical_deferred[index]);
    physical_deferred.delete();
  endfunction

  function automatic void summary();
    if (tolerated > 0) note($sformatf("%0d lane faults inside reset windows", tolerated));
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

endpackage
