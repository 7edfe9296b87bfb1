// Reorder crossbar that copies image rows from the frame buffers into the lane slots.
module roc_crossbar
  import roc_pkg::*;
#(
  parameter int M = 64
) (
  input  logic                                         clk_core,
  input  logic                                         rst_core_n,

  // IMAGE HANDOFF
  input  logic                                         image_valid,
  input  logic                                         image_half,
  input  logic [15:0]                                  image_train,
  input  logic [15:0]                                  image_frame,
  input  logic [15:0]                                  image_present,
  input  logic [15:0]                                  image_unconfirmed,
  input  logic                                         image_overrun,
  output logic                                         image_take,
  output logic                                         image_release,
  output logic                                         image_abandon,

  // FRAME BUFFER READS
  output logic                                         fb_rd_half,
  output logic [LINKS-1:0][FB_PARTS-1:0]               fb_rd_en,
  output logic [LINKS-1:0][FB_PARTS-1:0][FB_ADDR_BITS-1:0] fb_rd_addr,
  input  logic [LINKS-1:0][FB_PARTS-1:0][35:0]         fb_rd_data,

  // LANE SLOTS
  input  logic                                         lanes_up,
  input  logic [LANES-1:0]                             slot_ready,
  output logic [LANES-1:0]                             slot_wr_en,
  output logic [LANES-1:0][7:0]                        slot_wr_addr,
  output logic [LANES-1:0][35:0]                       slot_wr_data,
  output logic [LANES-1:0]                             slot_commit,

  // TRACE
  output logic [LANES-1:0]                             lane_frame_commit,
  output logic [15:0]                                  arb_conflicts
);

  localparam int ROW_BITS  = $clog2(2 * M);
  localparam int ADDR_BITS = 2 * $clog2(M) - 3;
  localparam int GROUPS    = LINKS / 2;

  // INPUT REGISTERS
  logic             lanes_up_q;
  logic [LANES-1:0] slot_ready_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lanes_up_q   <= 1'b0;
      slot_ready_q <= '0;
    end else begin
      lanes_up_q   <= lanes_up;
      slot_ready_q <= slot_ready;
    end
  end

  // IMAGE CONTROL
  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_SETUP,
    CONTROL_LAUNCH,
    CONTROL_COPY,
    CONTROL_HOLD
  } control_state_e;

  control_state_e control;
  logic [15:0]    train;
  logic [15:0]    frame;
  logic [15:0]    present;
  logic [15:0]    unconfirmed;
  logic           overrun;
  logic [15:0]    frame_bits;      // shifted out MSB first during setup
  logic [3:0]     setup_count;
  logic [1:0]     residue;         // frame mod 3
  logic           start;
  logic           flush;
  logic           all_done;
  logic           holding;         // an image is taken
  logic           cut;
  logic [LANES-1:0] engine_done;

  assign all_done = &engine_done;
  assign holding  = control == CONTROL_SETUP || control == CONTROL_LAUNCH || control == CONTROL_COPY;
  assign cut      = holding && !lanes_up_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      control       <= CONTROL_HOLD;
      image_take    <= 1'b0;
      image_release <= 1'b0;
      image_abandon <= 1'b0;
      start         <= 1'b0;
      flush         <= 1'b1;
    end else begin
      image_take    <= 1'b0;
      image_release <= 1'b0;
      image_abandon <= 1'b0;
      start         <= 1'b0;
      flush         <= 1'b0;

      unique case (control)
        CONTROL_IDLE: begin
          if (!lanes_up_q) begin
            control <= CONTROL_HOLD;
            flush   <= 1'b1;
          end else if (image_valid) begin
            control    <= CONTROL_SETUP;
            image_take <= 1'b1;
          end
        end

        CONTROL_SETUP: begin
          if (setup_count == 4'd15) begin
            control <= CONTROL_LAUNCH;
            start   <= 1'b1;
          end
        end

        CONTROL_LAUNCH: control <= CONTROL_COPY;

        CONTROL_COPY: begin
          if (all_done) begin
            control       <= CONTROL_IDLE;
            image_release <= 1'b1;
          end
        end

        default: begin
          flush <= 1'b1;
          if (lanes_up_q) control <= CONTROL_IDLE;
        end
      endcase

      // A fall of lanes_up cuts the copy in any state that holds an image.
      if (cut) begin
        control       <= CONTROL_HOLD;
        image_release <= 1'b1;
        image_abandon <= 1'b1;
        start         <= 1'b0;
        flush         <= 1'b1;
      end
    end
  end

  // IMAGE FIELDS
  always_ff @(posedge clk_core) begin
    if (control == CONTROL_IDLE) begin
      fb_rd_half  <= image_half;
      train       <= image_train;
      frame       <= image_frame;
      present     <= image_present;
      unconfirmed <= image_unconfirmed;
      overrun     <= image_overrun;
      frame_bits  <= image_frame;
      setup_count <= '0;
      residue     <= '0;
    end else if (control == CONTROL_SETUP) begin
      frame_bits  <= {frame_bits[14:0], 1'b0};
      setup_count <= setup_count + 4'd1;

      // residue = (2 * residue + bit) mod 3
      unique case ({residue, frame_bits[15]})
        3'b000:  residue <= 2'd0;
        3'b001:  residue <= 2'd1;
        3'b010:  residue <= 2'd2;
        3'b011:  residue <= 2'd0;
        3'b100:  residue <= 2'd1;
        default: residue <= 2'd2;
      endcase
    end
  end

  // FIRST ROW OF EACH ENGINE
  // Row 0 goes to lane (frame * 2M) mod 12 = 4 * ((frame * 2^(ROW_BITS-2)) mod 3).
  localparam int SHIFT_RESIDUE = (ROW_BITS % 2 == 0) ? 1 : 2;

  logic [3:0] first_lane;

  always_comb begin
    unique case (2'((32'(residue) * SHIFT_RESIDUE) % 3))
      2'd0:    first_lane = 4'd0;
      2'd1:    first_lane = 4'd4;
      default: first_lane = 4'd8;
    endcase
  end

  // HEADER BUS
  // Words 0 to 2 of the header without the row and its band's unconfirmed mask, in turn, one per
  // cycle.
  logic [1:0]  header_phase;
  logic [31:0] header_common;
  logic [1:0]  header_phase_next;

  assign header_phase_next = header_phase == 2'd2 ? 2'd0 : header_phase + 2'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) header_phase <= '0;
    else             header_phase <= header_phase_next;

    unique case (header_phase_next)
      2'd0:    header_common <= {frame, train};
      2'd1:    header_common <= {present, 7'd0, overrun, 8'd0};
      default: header_common <= {8'd0, 24'(32'(frame) << ROW_BITS)};
    endcase
  end

  // ARBITERS
  logic [LANES-1:0][7:0]        request;
  logic [GROUPS-1:0][LANES-1:0] group_request;
  logic [GROUPS-1:0][LANES-1:0] grant;
  logic [LANES-1:0][7:0]        engine_grant;
  logic [GROUPS-1:0]            conflict;

  for (genvar g = 0; g < GROUPS; g++) begin : g_arbiter
    for (genvar e = 0; e < LANES; e++) begin : g_transpose
      assign group_request[g][e] = request[e][g];
      assign engine_grant[e][g]  = grant[g][e];
    end

    roc_crossbar_arbiter #(.N(LANES)) u_arbiter (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .request    (group_request[g]),
      .grant_q    (grant[g]),
      .conflict_q (conflict[g])
    );
  end

  // COLUMN GROUPS
  logic [LANES-1:0][ADDR_BITS-1:0] engine_address;
  logic [LANES-1:0]                engine_band;
  logic [LANES-1:0]                engine_part;
  logic [GROUPS-1:0][LANES-1:0]    return_next;
  logic [GROUPS-1:0][LANES-1:0]    return_engine;
  logic [GROUPS-1:0][35:0]         return_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0][FB_PARTS-1:0]                   rd_en;
    logic [1:0][FB_PARTS-1:0][FB_ADDR_BITS-1:0] rd_addr;
    logic [1:0][FB_PARTS-1:0][35:0]             rd_data;

    for (genvar b = 0; b < 2; b++) begin : g_band
      assign fb_rd_en[b*GROUPS+g]   = rd_en[b];
      assign fb_rd_addr[b*GROUPS+g] = rd_addr[b];
      assign rd_data[b]             = fb_rd_data[b*GROUPS+g];
    end

    roc_crossbar_group #(.M(M)) u_group (
      .clk              (clk_core),
      .rst_n            (rst_core_n),
      .flush            (flush),
      .lanes_up         (lanes_up_q),
      .grant            (grant[g]),
      .engine_address   (engine_address),
      .engine_band      (engine_band),
      .engine_part      (engine_part),
      .present          ({present[GROUPS+g], present[g]}),
      .rd_en            (rd_en),
      .rd_addr          (rd_addr),
      .rd_data          (rd_data),
      .return_next      (return_next[g]),
      .return_engine    (return_engine[g]),
      .return_data      (return_data[g])
    );
  end

  // ENGINES
  for (genvar e = 0; e < LANES; e++) begin : g_engine
    logic [7:0] engine_return_next;
    logic [7:0] engine_return_select;
    logic [ROW_BITS-1:0] first_row;

    for (genvar g = 0; g < GROUPS; g++) begin : g_select
      assign engine_return_next[g]   = return_next[g][e];
      assign engine_return_select[g] = return_engine[g][e];
    end

    assign first_row = ROW_BITS'((e + LANES - 32'(first_lane)) % LANES);

    roc_crossbar_engine #(.M(M), .ENGINE(e)) u_engine (
      .clk              (clk_core),
      .rst_n            (rst_core_n),
      .flush            (flush),
      .start            (start),
      .first_row        (first_row),
      .header_phase     (header_phase),
      .header_common    (header_common),
      .unconfirmed      (unconfirmed),
      .done             (engine_done[e]),
      .request          (request[e]),
      .grant            (engine_grant[e]),
      .address          (engine_address[e]),
      .band             (engine_band[e]),
      .part             (engine_part[e]),
      .return_next      (engine_return_next),
      .return_select    (engine_return_select),
      .return_data      (return_data),
      .lanes_up         (lanes_up_q),
      .slot_ready       (slot_ready_q[e]),
      .slot_wr_en       (slot_wr_en[e]),
      .slot_wr_addr     (slot_wr_addr[e]),
      .slot_wr_data     (slot_wr_data[e]),
      .slot_commit      (slot_commit[e])
    );
  end

  assign lane_frame_commit = slot_commit;

  // ARBITRATION CONFLICTS
  logic [3:0]  conflict_sum;
  logic [15:0] conflict_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      conflict_sum   <= '0;
      conflict_count <= '0;
      arb_conflicts  <= '0;
    end else begin
      conflict_sum <= 4'($countones(conflict));
      if (image_take) conflict_count <= '0;
      else if (conflict_count > 16'hFFFF - 16'(conflict_sum)) conflict_count <= 16'hFFFF;
      else conflict_count <= conflict_count + 16'(conflict_sum);
      if (cut || (control == CONTROL_COPY && all_done)) arb_conflicts <= conflict_count;
    end
  end

endmodule
