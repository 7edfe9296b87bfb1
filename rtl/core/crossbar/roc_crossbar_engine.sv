// Read engine that copies the rows of one logical lane into its lane slots.
module roc_crossbar_engine
  import roc_pkg::*;
#(
  parameter int M      = 64,
  parameter int ENGINE = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,

  // IMAGE
  input  logic                        start,
  input  logic [$clog2(2*M)-1:0]      first_row,
  input  logic [1:0]                  header_phase,
  input  logic [31:0]                 header_common,
  input  logic [15:0]                 unconfirmed,
  output logic                        done,

  // ARBITERS AND BANK PORTS
  output logic [7:0]                  request,
  input  logic [7:0]                  grant,
  output logic [2*$clog2(M)-4:0]      address,
  output logic                        band,
  output logic                        part,

  // RETURN FROM COLUMN GROUPS
  input  logic [7:0]                  return_next,
  input  logic [7:0]                  return_select,
  input  logic [7:0][35:0]            return_data,

  // LANE SLOT
  input  logic                        lanes_up,
  input  logic                        slot_ready,
  output logic                        slot_wr_en,
  output logic [7:0]                  slot_wr_addr,
  output logic [35:0]                 slot_wr_data,
  output logic                        slot_commit
);

  localparam int ROWS      = 2 * M;
  localparam int ROW_BITS  = $clog2(ROWS);
  localparam int PIECE     = M / 4;
  localparam int WORD_BITS = $clog2(PIECE);
  localparam int LOG_M     = $clog2(M);
  localparam int SETTLE    = 2;  // cycles after a commit before slot_ready is trusted

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_HEADER,
    ENGINE_READ,
    ENGINE_DRAIN,
    ENGINE_COMMIT,
    ENGINE_SETTLE
  } engine_state_e;

  engine_state_e        state;
  logic [ROW_BITS:0]    row;
  logic [1:0]           header_count;
  logic [7:0]           group;         // one-hot column group of the current piece
  logic [2:0]           piece;
  logic [WORD_BITS-1:0] word;
  logic                 word_last;
  logic                 reading;
  logic [ROW_BITS:0]    written;       // payload words in the slot
  logic [1:0]           settle_count;
  logic                 granted;

  // LOCAL CLEAR
  // Every engine and column group keeps its own copy of the flush, so that no single net
  // reaches the whole crossbar. The keep stops synthesis from merging the copies.
  logic clear;

  (* keep *) always_ff @(posedge clk) clear <= !rst_n || flush;

  assign done    = state == ENGINE_IDLE;
  assign granted = |grant;
  assign band    = row[LOG_M];
  assign part    = row[LOG_M-1];
  assign address = {row[LOG_M-2:0], word};

  // REQUESTS
  // A grant seen now is for the current word, so the last word of a piece is not requested
  // again while its grant is on the way. This costs one idle cycle per piece.
  assign request = group & {8{reading}} & ~(grant & {8{word_last}});

  // ROW SEQUENCE
  localparam logic [7:0] START_GROUP = 8'(1 << (ENGINE % 8));

  logic [ROW_BITS:0] next_row;

  assign next_row = row + (ROW_BITS + 1)'(LANES);

  always_ff @(posedge clk) begin
    if (clear) begin
      state   <= ENGINE_IDLE;
      reading <= 1'b0;
    end else begin
      unique case (state)
        ENGINE_IDLE: begin
          if (start) state <= ENGINE_WAIT;
        end

        ENGINE_WAIT: begin
          if (slot_ready) state <= ENGINE_HEADER;
        end

        ENGINE_HEADER: begin
          if (header_count == 2'd2) begin
            state   <= ENGINE_READ;
            reading <= 1'b1;
          end
        end

        ENGINE_READ: begin
          if (granted && word_last && piece == 3'd7) begin
            state   <= ENGINE_DRAIN;
            reading <= 1'b0;
          end
        end

        ENGINE_DRAIN: begin
          if (written == (ROW_BITS + 1)'(ROWS)) state <= ENGINE_COMMIT;
        end

        ENGINE_COMMIT: begin
          state <= next_row >= (ROW_BITS + 1)'(ROWS) ? ENGINE_IDLE : ENGINE_SETTLE;
        end

        ENGINE_SETTLE: begin
          if (settle_count == 2'd0) state <= ENGINE_WAIT;
        end

        default: state <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_IDLE && start) row <= (ROW_BITS + 1)'(first_row);
    if (state == ENGINE_COMMIT)        row <= next_row;

    if (state == ENGINE_COMMIT) settle_count <= 2'(SETTLE - 1);
    else if (settle_count != 2'd0) settle_count <= settle_count - 2'd1;

    if (state == ENGINE_WAIT) header_count <= 2'd0;
    else if (state == ENGINE_HEADER) header_count <= header_count + 2'd1;
  end

  // PIECE WALK
  always_ff @(posedge clk) begin
    if (state == ENGINE_WAIT) begin
      group     <= START_GROUP;
      piece     <= '0;
      word      <= '0;
      word_last <= PIECE == 1;
    end else if (state == ENGINE_READ && granted) begin
      if (word_last) begin
        group     <= {group[6:0], group[7]};
        piece     <= piece + 3'd1;
        word      <= '0;
        word_last <= PIECE == 1;
      end else begin
        word      <= word + 1'b1;
        word_last <= word == WORD_BITS'(PIECE - 2);
      end
    end
  end

  // HEADER WORDS
  // The header word on the shared bus rotates every cycle, so three cycles in the header state
  // write all three words in some order. Only the row, in words 1 and 2, and the unconfirmed
  // mask of the row's band, in byte 11, are added here, which saves a three-way mux per bit in
  // every engine.
  logic        in_header;
  logic [7:0]  band_unconfirmed;
  logic [31:0] header;

  assign in_header        = state == ENGINE_HEADER;
  assign band_unconfirmed = band ? unconfirmed[15:8] : unconfirmed[7:0];
  assign header           = header_common
                          | (header_phase == 2'd0 ? '0 : 32'(row[ROW_BITS-1:0]))
                          | (header_phase == 2'd2 ? {band_unconfirmed, 24'd0} : '0);

  // SLOT WRITE PORT
  // Data return in the order of the grants, so the slot offset follows from the count of words
  // already written. Payload and header never meet, so their data are simply ORed.
  logic        payload_valid;
  logic [2:0]  payload_group;
  logic [7:0]  payload_addr;
  logic [35:0] payload_data;

  assign payload_group = 3'(ENGINE % 8) + written[ROW_BITS-1:WORD_BITS];
  assign payload_addr  = 8'(HEADER_WORDS) + 8'({payload_group, written[WORD_BITS-1:0]});

  always_comb begin
    payload_data = '0;
    for (int g = 0; g < 8; g++) payload_data |= return_data[g] & {36{return_select[g]}};
  end

  // The select of the data path comes one cycle early from the tag line, so the gate enable
  // is a register rather than the OR of eight selects.
  always_ff @(posedge clk) begin
    if (clear) payload_valid <= 1'b0;
    else       payload_valid <= |return_next;
  end

  logic slot_clk;
  logic slot_load;

  roc_clock_gate u_slot_gate (
    .clk_i    (clk),
    .enable_i (payload_valid || in_header),
    .clk_o    (slot_clk),
    .enable_o (slot_load)
  );

  always_ff @(posedge slot_clk) begin
    if (slot_load) begin
      slot_wr_addr <= payload_valid ? payload_addr : 8'(header_phase);
      slot_wr_data <= payload_data | {4'd0, header & {32{in_header}}};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_wr_en  <= 1'b0;
      slot_commit <= 1'b0;
      written     <= '0;
    end else begin
      slot_wr_en  <= lanes_up && (payload_valid || in_header);
      slot_commit <= lanes_up && state == ENGINE_DRAIN && written == (ROW_BITS + 1)'(ROWS);
      if (state == ENGINE_WAIT) written <= '0;
      else if (payload_valid)   written <= written + 1'b1;
    end
  end

endmodule
