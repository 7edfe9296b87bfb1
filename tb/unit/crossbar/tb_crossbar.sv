// Unit testbench of the reorder crossbar with a behavioural frame store and lane sinks.
`timescale 1ns / 1ps

module tb_crossbar;
  import roc_pkg::*;

  parameter int M = 64;

  localparam int ROWS         = 2 * M;
  localparam int PIECE        = M / 4;
  localparam int SLOT_LENGTH  = HEADER_WORDS + ROWS;
  localparam int PART_WORDS   = M * M / 8;
  localparam int FRAME_CYCLES = M * M * 10 / 7;      // 4,096 words at 35 MHz in 50 MHz cycles
  localparam int LANE_SIXTHS  = (19 + 9 * M) * 5;    // lane frame in sixths of a core cycle
  localparam int TRAIN        = 16'h0A5C;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  int   cycle = 0;

  always #10 clk_core = ~clk_core;

  always_ff @(posedge clk_core) cycle <= cycle + 1;

  // DUT
  logic                                             image_valid;
  logic                                             image_half;
  logic [15:0]                                      image_train;
  logic [15:0]                                      image_frame;
  logic [15:0]                                      image_present;
  logic [15:0]                                      image_unconfirmed;
  logic                                             image_overrun;
  logic                                             image_take;
  logic                                             image_release;
  logic                                             image_abandon;
  logic                                             fb_rd_half;
  logic [LINKS-1:0][FB_PARTS-1:0]                   fb_rd_en;
  logic [LINKS-1:0][FB_PARTS-1:0][FB_ADDR_BITS-1:0] fb_rd_addr;
  logic [LINKS-1:0][FB_PARTS-1:0][35:0]             fb_rd_data;
  logic                                             lanes_up;
  logic [LANES-1:0]                                 slot_ready;
  logic [LANES-1:0]                                 slot_wr_en;
  logic [LANES-1:0][7:0]                            slot_wr_addr;
  logic [LANES-1:0][35:0]                           slot_wr_data;
  logic [LANES-1:0]                                 slot_commit;
  logic [LANES-1:0]                                 lane_frame_commit;
  logic [15:0]                                      arb_conflicts;

  roc_crossbar #(.M(M)) dut (.*);

  // SETTINGS
  int images;
  int first_frame;
  int abandon_at;
  int abandon_length;
  int check_bound;
  int lane_sixths;

  initial begin
    if (!$value$plusargs("images=%d", images)) images = 6;
    if (!$value$plusargs("first_frame=%d", first_frame)) first_frame = 0;
    if (!$value$plusargs("abandon_at=%d", abandon_at)) abandon_at = -1;
    if (!$value$plusargs("abandon_length=%d", abandon_length)) abandon_length = 3 * FRAME_CYCLES;
    if (!$value$plusargs("lane_sixths=%d", lane_sixths)) lane_sixths = LANE_SIXTHS;
    check_bound = abandon_at < 0;
    $display("tb_crossbar: M=%0d images=%0d frame=%0d cycles bound=%0d cycles lane frame=%0d/6 cycles",
             M, images, FRAME_CYCLES, FRAME_CYCLES, lane_sixths);
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // PIXELS
  // Inside one image row every pixel differs, because the column is XORed with a per-row value.
  function automatic int row_key(int image, int row);
    return (row * 181 + image * 97 + (image >> 2) * 29) & 511;
  endfunction

  function automatic logic [8:0] pixel(int image, int row, int column);
    return 9'((column ^ row_key(image, row)) & 511);
  endfunction

  function automatic logic [15:0] present_mask(int index);
    unique case (index % 4)
      1:       return 16'hFFFF & ~16'h1008;    // links 3 and 12 absent
      3:       return 16'h7FFE;                // links 0 and 15 absent
      default: return 16'hFFFF;
    endcase
  endfunction

  // Unconfirmed links in both bands, a subset of the present ones
  function automatic logic [15:0] unconfirmed_mask(int index);
    unique case (index % 3)
      1:       return present_mask(index) & 16'h8421;
      2:       return present_mask(index) & 16'h0190;
      default: return 16'h0000;
    endcase
  endfunction

  // FRAME STORE
  typedef enum {HALF_FREE, HALF_WRITING, HALF_FULL, HALF_READING} half_state_e;

  typedef struct {
    int          index;       // frame index in the run, also the pixel seed
    logic        half;
    logic [15:0] frame;
    logic [15:0] present;
    logic [15:0] unconfirmed;
    logic        overrun;
    int          end_cycle;
  } image_t;

  logic [35:0] ram [2][LINKS][FB_PARTS][PART_WORDS];
  half_state_e half_state [2];
  image_t      writing [2];
  image_t      queue [$];
  image_t      current;
  logic        copying = 1'b0;
  logic        last_half = 1'b1;
  logic        overrun_pending = 1'b0;
  int          next_frame = 0;
  int          frame_origin = 40;
  int          drops = 0;
  int          copied = 0;
  int          abandoned = 0;
  int          take_cycle;
  int          reads = 0;
  int          reads_image = 0;
  int          busy_image = 0;          // cycles with at least one read
  int          reads_peak = 0;
  int          absent_reads = 0;
  int          copy_worst = 0;
  int          copy_sum = 0;
  real         rate_sum = 0.0;

  function automatic void fill(logic half, int index, logic [15:0] present);
    for (int link = 0; link < LINKS; link++)
      for (int part = 0; part < FB_PARTS; part++)
        for (int address = 0; address < PART_WORDS; address++)
          ram[half][link][part][address] = {$urandom, $urandom};
    for (int link = 0; link < LINKS; link++) begin
      if (!present[link]) continue;
      for (int r = 0; r < M; r++)
        for (int c = 0; c < M; c++) begin
          int row    = (link / 8) * M + r;
          int column = (link % 8) * M + c;
          int part    = r / (M / 2);
          int address = (r % (M / 2)) * (M / 4) + c / 4;
          ram[half][link][part][address][9*(c%4) +: 9] = pixel(index, row, column);
        end
    end
  endfunction

  function automatic int frame_start(int index);
    return frame_origin + int'((longint'(index) * M * M * 10) / 7);
  endfunction

  // LANE SINKS
  logic [35:0] slot_word [LANES][SLOTS][SLOT_LENGTH];
  logic        slot_written [LANES][SLOTS][SLOT_LENGTH];
  int          write_slot [LANES];
  int          free_slots [LANES];
  int          waiting [LANES];          // committed lane frames not yet sent
  logic        sending [LANES];
  longint      send_end [LANES];
  // Arrays of queues are avoided here because Verilator mishandles them.
  int          lane_rows [LANES][ROWS];
  int          lane_row_count [LANES];
  int          lane_row_next [LANES];
  int          lane_frames = 0;
  int          down_cycle = -100;       // first cycle with lanes_up low
  logic        lanes_state = 1'b0;

  function automatic void clear_lanes();
    for (int l = 0; l < LANES; l++) begin
      write_slot[l] = 0;
      free_slots[l] = SLOTS;
      waiting[l] = 0;
      sending[l] = 1'b0;
      send_end[l] = 0;
      for (int s = 0; s < SLOTS; s++)
        for (int w = 0; w < SLOT_LENGTH; w++) slot_written[l][s][w] = 1'b0;
    end
  endfunction

  function automatic logic [35:0] expected_word(image_t image, int row, int word);
    /* verilator no_inline_task */
    logic [31:0] sequence_number;
    logic [7:0]  band_unconfirmed;
    logic [35:0] value;
    sequence_number  = 32'(image.frame) * ROWS + 32'(row);
    band_unconfirmed = row < M ? image.unconfirmed[7:0] : image.unconfirmed[15:8];
    if (word == 0) return {4'd0, image.frame, 16'(TRAIN)};
    if (word == 1) return {4'd0, image.present, 7'd0, image.overrun, 8'(row)};
    if (word == 2) return {4'd0, band_unconfirmed, sequence_number[23:0]};
    value = '0;
    for (int i = 0; i < 4; i++) begin
      int column = 4 * (word - HEADER_WORDS) + i;
      int link   = (row / M) * 8 + column / M;
      if (image.present[link]) value[9*i +: 9] = pixel(image.index, row, column);
    end
    return value;
  endfunction

  function automatic void check_slot(int lane, int slot);
    int row;
    if (!copying) begin
      fail($sformatf("lane %0d commit without an image", lane));
      return;
    end
    if (lane_row_next[lane] >= lane_row_count[lane]) begin
      fail($sformatf("lane %0d commit beyond its rows", lane));
      return;
    end
    row = lane_rows[lane][lane_row_next[lane]];
    lane_row_next[lane]++;
    if ((int'(current.frame) * ROWS + row) % LANES != lane)
      fail($sformatf("row %0d sent on lane %0d", row, lane));
    for (int w = 0; w < SLOT_LENGTH; w++) begin
      if (!slot_written[lane][slot][w])
        fail($sformatf("lane %0d row %0d word %0d not written", lane, row, w));
      else if (slot_word[lane][slot][w] !== expected_word(current, row, w))
        fail($sformatf("lane %0d row %0d word %0d is %h, expected %h", lane, row, w,
                       slot_word[lane][slot][w], expected_word(current, row, w)));
    end
  endfunction

  // STIMULUS AND CHECKS
  logic [FB_READ_LATENCY:1] pipe_valid [LINKS][FB_PARTS];
  logic [35:0]              pipe_data [LINKS][FB_PARTS][FB_READ_LATENCY:1];

  initial begin
    clear_lanes();
    half_state[0] = HALF_FREE;
    half_state[1] = HALF_FREE;
    for (int l = 0; l < LINKS; l++)
      for (int p = 0; p < FB_PARTS; p++) pipe_valid[l][p] = '0;
    image_valid   = 1'b0;
    image_half    = 1'b0;
    image_train   = 16'(TRAIN);
    image_frame   = '0;
    image_present = '0;
    image_unconfirmed = '0;
    image_overrun = 1'b0;
    lanes_up      = 1'b0;
    slot_ready    = '0;
    fb_rd_data    = '0;
    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (10) @(posedge clk_core);
    lanes_state = 1'b1;
  end

  always @(posedge clk_core) begin
    int reads_now;

    if (rst_core_n) begin
      // FRAME BOUNDARIES
      if (next_frame <= images && cycle == frame_start(next_frame)) begin
        if (next_frame > 0) begin
          automatic logic half = last_half;
          if (half_state[half] == HALF_WRITING) begin
            half_state[half] = HALF_FULL;
            writing[half].end_cycle = cycle;
            queue.push_back(writing[half]);
          end
        end
        if (next_frame < images) begin
          automatic logic half = !last_half;
          if (half_state[half] == HALF_FREE) begin
            half_state[half] = HALF_WRITING;
            writing[half].index   = next_frame;
            writing[half].half    = half;
            writing[half].frame   = 16'(first_frame + next_frame);
            writing[half].present = present_mask(next_frame);
            writing[half].unconfirmed = unconfirmed_mask(next_frame);
            writing[half].overrun = overrun_pending;
            overrun_pending = 1'b0;
            fill(half, next_frame, writing[half].present);
            last_half = half;
          end else begin
            drops++;
            overrun_pending = 1'b1;
            $display("cycle %0d: frame %0d dropped", cycle, first_frame + next_frame);
            if (check_bound) fail("frame dropped");
          end
        end
        next_frame++;
      end

      // TAKE AND RELEASE
      if (image_take) begin
        if (!image_valid || queue.size() == 0) fail("take without a valid image");
        else if (copying) fail("take while copying");
        else if (!lanes_up && cycle > down_cycle + 1) fail("take while lanes are down");
        else begin
          current = queue.pop_front();
          half_state[current.half] = HALF_READING;
          copying = 1'b1;
          take_cycle = cycle;
          reads_image = 0;
          busy_image = 0;
          for (int l = 0; l < LANES; l++) begin
            lane_row_count[l] = 0;
            lane_row_next[l] = 0;
          end
          for (int row = 0; row < ROWS; row++) begin
            automatic int lane = (int'(current.frame) * ROWS + row) % LANES;
            lane_rows[lane][lane_row_count[lane]] = row;
            lane_row_count[lane]++;
          end
        end
      end

      if (image_release) begin
        if (!copying) fail("release without an image");
        else begin
          automatic int  copy = cycle - current.end_cycle;
          automatic real rate = real'(reads_image) / real'(cycle - take_cycle);
          half_state[current.half] = HALF_FREE;
          copying = 1'b0;
          if (image_abandon) begin
            abandoned++;
            $display("cycle %0d: frame %0d abandoned, %0d cycles after the lanes fell",
                     cycle, current.frame, cycle - down_cycle);
            if (cycle - down_cycle > 2) fail("abandon too late");
          end else begin
            for (int l = 0; l < LANES; l++)
              if (lane_row_next[l] != lane_row_count[l])
                fail($sformatf("released with %0d rows of lane %0d missing",
                               lane_row_count[l] - lane_row_next[l], l));
            copied++;
            copy_sum += copy;
            rate_sum += rate;
            if (copy > copy_worst) copy_worst = copy;
            $display("frame %0d: copy %0d cycles = %0.2f us, %0.2f reads per cycle (%0.2f in cycles with reads), %0d conflicts, present %h, unconfirmed %h%s",
                     current.frame, copy, copy * 0.02, rate, real'(reads_image) / real'(busy_image),
                     arb_conflicts, current.present, current.unconfirmed, current.overrun ? ", overrun" : "");
            if ((check_bound || current.end_cycle > abandon_at + abandon_length + FRAME_CYCLES)
                && copy > FRAME_CYCLES)
              fail($sformatf("copy of %0d cycles exceeds the bound of %0d", copy, FRAME_CYCLES));
          end
        end
      end else if (image_abandon) fail("abandon without release");

      // FRAME BUFFER READS
      reads_now = 0;
      for (int l = 0; l < LINKS; l++)
        for (int p = 0; p < FB_PARTS; p++) begin
          for (int s = FB_READ_LATENCY; s > 1; s--) begin
            pipe_valid[l][p][s] = pipe_valid[l][p][s-1];
            pipe_data[l][p][s]  = pipe_data[l][p][s-1];
          end
          pipe_valid[l][p][1] = fb_rd_en[l][p];
          if (fb_rd_en[l][p]) begin
            reads_now++;
            if (!lanes_up && cycle > down_cycle + 1) fail("read while the lanes are down");
            if (!copying) fail("read without an image");
            else if (fb_rd_half != current.half) fail("read of the wrong half");
            else if (!current.present[l]) absent_reads++;
            pipe_data[l][p][1] = ram[fb_rd_half][l][p][fb_rd_addr[l][p]];
          end
          // Data that is not due is replaced by noise.
          fb_rd_data[l][p] <= pipe_valid[l][p][FB_READ_LATENCY] ? pipe_data[l][p][FB_READ_LATENCY]
                                                                 : {$urandom, $urandom};
        end
      reads += reads_now;
      reads_image += reads_now;
      if (reads_now != 0) busy_image++;
      if (reads_now > reads_peak) reads_peak = reads_now;

      // SLOT WRITES AND COMMITS
      for (int l = 0; l < LANES; l++) begin
        automatic logic ignored = !lanes_up;
        if (ignored && (slot_wr_en[l] || slot_commit[l]) && cycle > down_cycle + 1)
          fail($sformatf("lane %0d written while the lanes are down", l));
        if (slot_wr_en[l] && !ignored) begin
          if (!slot_ready[l]) fail($sformatf("lane %0d written without slot_ready", l));
          else if (slot_wr_addr[l] >= SLOT_LENGTH) fail($sformatf("lane %0d address %0d", l, slot_wr_addr[l]));
          else if (slot_written[l][write_slot[l]][slot_wr_addr[l]])
            fail($sformatf("lane %0d word %0d written twice", l, slot_wr_addr[l]));
          else begin
            slot_word[l][write_slot[l]][slot_wr_addr[l]] = slot_wr_data[l];
            slot_written[l][write_slot[l]][slot_wr_addr[l]] = 1'b1;
          end
        end
        if (slot_commit[l] && !ignored) begin
          if (!slot_ready[l]) fail($sformatf("lane %0d commit without slot_ready", l));
          else begin
            check_slot(l, write_slot[l]);
            for (int w = 0; w < SLOT_LENGTH; w++) slot_written[l][write_slot[l]][w] = 1'b0;
            waiting[l]++;
            write_slot[l] = (write_slot[l] + 1) % SLOTS;
            free_slots[l]--;
            lane_frames++;
          end
        end
        if (lane_frame_commit[l] !== slot_commit[l]) fail("lane_frame_commit differs from slot_commit");

        // Lane frames leave back to back at 595 symbols each.
        if (sending[l] && longint'(cycle) * 6 >= send_end[l]) begin
          sending[l] = 1'b0;
          free_slots[l]++;
        end
        if (!sending[l] && waiting[l] != 0) begin
          automatic longint now = longint'(cycle) * 6;
          waiting[l]--;
          send_end[l] = (send_end[l] > now ? send_end[l] : now) + lane_sixths;
          sending[l] = 1'b1;
        end
      end

      // LANES UP AND DOWN
      if (abandon_at >= 0 && cycle == abandon_at) begin
        lanes_state = 1'b0;
        down_cycle = cycle + 1;
        clear_lanes();
        $display("cycle %0d: lanes down", cycle);
      end
      if (abandon_at >= 0 && cycle == abandon_at + abandon_length) begin
        lanes_state = 1'b1;
        $display("cycle %0d: lanes up", cycle);
      end

      // HANDOFF OUTPUTS
      image_valid <= queue.size() != 0;
      if (queue.size() != 0) begin
        image_half    <= queue[0].half;
        image_frame   <= queue[0].frame;
        image_present <= queue[0].present;
        image_unconfirmed <= queue[0].unconfirmed;
        image_overrun <= queue[0].overrun;
      end
      lanes_up <= lanes_state;
      for (int l = 0; l < LANES; l++) slot_ready[l] <= lanes_state && free_slots[l] > 0;
    end
  end

  // END OF RUN
  initial begin
    int limit;
    limit = frame_start(images) + 3 * FRAME_CYCLES + (abandon_at >= 0 ? abandon_length : 0);
    wait (cycle >= limit || (next_frame > images && !copying && queue.size() == 0 && cycle > frame_start(images) + 10));
    if (copying || queue.size() != 0) fail("images still waiting at the end of the run");
    if (copied + drops + abandoned != images)
      fail($sformatf("%0d copied, %0d dropped, %0d abandoned of %0d", copied, drops, abandoned, images));
    if (check_bound && copied < 4) fail("fewer than 4 images copied");
    $display("summary: M=%0d, %0d copied, %0d dropped, %0d abandoned, %0d lane frames",
             M, copied, drops, abandoned, lane_frames);
    if (copied > 0)
      $display("summary: copy worst %0d cycles = %0.2f us, mean %0.1f cycles, bound %0d cycles = %0.2f us",
               copy_worst, copy_worst * 0.02, real'(copy_sum) / copied, FRAME_CYCLES, FRAME_CYCLES * 0.02);
    $display("summary: %0.2f reads per cycle over the copies, peak %0d in one cycle, %0d reads of absent links",
             copied > 0 ? rate_sum / copied : 0.0, reads_peak, absent_reads);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
