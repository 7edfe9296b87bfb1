// Eye scan control and the scan memory of the link domain.
module roc_eye_memory
  import roc_pkg::*;
#(
  parameter int TAP_STEP = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // register port, decoded by the domain
  input  logic                      reg_write_strobe,
  input  logic                      reg_read_pending,
  input  logic [5:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               scan_status,
  output logic [31:0]               sweep_link,
  output logic [31:0]               scan_index,
  output logic [31:0]               scan_data,       // valid in the cycle after the request

  // sequencer
  input  logic                      training,
  input  logic                      train_begin,
  input  logic                      readout_begin,

  // receivers
  input  logic [LINKS-1:0]          locked,
  output logic [LINKS-1:0]          scan_start,
  output logic [LINKS-1:0]          scan_abort,
  input  logic [LINKS-1:0]          scan_busy,
  input  logic [LINKS-1:0]          result_write,
  input  logic [LINKS-1:0]          result_source,
  input  logic [6:0]                result_tap [LINKS],
  input  logic [15:0]               result_errors [LINKS],
  input  logic [7:0]                result_words [LINKS],
  input  logic [LINKS-1:0]          result_measured
);

  localparam logic [5:0] REG_SCAN_CONTROL = 6'h09;
  localparam logic [5:0] REG_SCAN_STATUS  = 6'h0A;
  localparam logic [5:0] REG_SWEEP_LINK   = 6'h0B;
  localparam logic [5:0] REG_SCAN_INDEX   = 6'h0C;
  localparam logic [5:0] REG_SCAN_DATA    = 6'h0D;

  localparam int        ENTRIES    = 128;
  localparam logic [6:0] LAST_SCAN  = 7'(ENTRIES - 1);
  localparam logic [6:0] LAST_SWEEP = 7'((ENTRIES - 1) / TAP_STEP * TAP_STEP);

  if (TAP_STEP < 1 || TAP_STEP > 127) begin : g_bad_step
    $fatal(1, "roc_eye_memory: TAP_STEP must lie in 1 to 127");
  end

  // ---------------------------------------------------------------------------------------
  // SELECTED RESULT
  // ---------------------------------------------------------------------------------------
  // Only the link of the memory is taken, through one registered select like the status
  // registers. The receivers register their results but not their busy flag, so the busy flag
  // is taken through one more register to be seen in the same cycle as the results.
  logic [3:0]  memory_link;
  logic        memory_source;     // 0 scan, 1 training sweep
  logic        taken_write, taken_source, taken_measured;
  logic        busy_early, taken_busy;
  logic [6:0]  taken_tap;
  logic [15:0] taken_errors;
  logic [7:0]  taken_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_write <= 1'b0;
      busy_early  <= 1'b0;
      taken_busy  <= 1'b0;
    end else begin
      taken_write <= result_write[memory_link];
      busy_early  <= scan_busy[memory_link];
      taken_busy  <= busy_early;
    end
    taken_source   <= result_source[memory_link];
    taken_tap      <= result_tap[memory_link];
    taken_errors   <= result_errors[memory_link];
    taken_words    <= result_words[memory_link];
    taken_measured <= result_measured[memory_link];
  end

  // ---------------------------------------------------------------------------------------
  // SCAN CONTROL
  // ---------------------------------------------------------------------------------------
  logic       scanning;           // busy
  logic       filling;            // training sweep into the memory
  logic       done, incomplete, unread, refused;
  logic [2:0] scan_age;           // cycles since the start, saturating
  logic [3:0] sweep_select;
  logic       sweep_enable;
  logic [6:0] index;
  logic       store;
  logic       store_last;
  logic       scan_complete, fill_begin;
  logic       control_write, status_write, data_read;
  logic       start_request, abort_request, start_accept;
  logic [3:0] request_link;
  logic       request_locked;

  assign control_write = reg_write_strobe && reg_addr == REG_SCAN_CONTROL;
  assign status_write  = reg_write_strobe && reg_addr == REG_SCAN_STATUS;
  assign data_read     = reg_read_pending && reg_addr == REG_SCAN_DATA;

  // SCAN_CONTROL acts a cycle after its write. The lock flags come from all 16 receivers, and
  // selecting one in the cycle of the write put the start decision on an 8 ns path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      start_request <= control_write && reg_wdata[8];
      abort_request <= control_write && reg_wdata[9];
    end
    request_link   <= reg_wdata[3:0];
    request_locked <= locked[reg_wdata[3:0]];
  end

  assign start_accept = start_request && !scanning && !training && request_locked;

  assign store      = taken_write && taken_source == memory_source
                   && ((scanning && !memory_source) || (filling && memory_source));
  assign store_last = taken_tap == (memory_source ? LAST_SWEEP : LAST_SCAN);

  // A scan that completes in the cycle of a training start is kept.
  assign scan_complete = store && store_last && !memory_source;
  assign fill_begin    = train_begin && sweep_enable && !unread && !scan_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning      <= 1'b0;
      filling       <= 1'b0;
      done          <= 1'b0;
      incomplete    <= 1'b1;
      unread        <= 1'b0;
      refused       <= 1'b0;
      memory_link   <= '0;
      memory_source <= 1'b0;
      scan_age      <= '0;
      scan_start    <= '0;
      scan_abort    <= '0;
    end else begin
      scan_start <= '0;
      scan_abort <= '0;
      if (scan_age != 3'd7) scan_age <= scan_age + 3'd1;

      // end of a scan or a sweep
      if (store && store_last) begin
        scanning <= 1'b0;
        filling  <= 1'b0;
        done     <= 1'b1;
        if (!memory_source) unread <= 1'b1;
      end else if (scanning && (train_begin || abort_request
                                || (scan_age == 3'd7 && !taken_busy))) begin
        // The receiver leaves the scan by itself at a training start, and one that
        // dropped its busy flag before the last tap has left it too.
        scanning   <= 1'b0;
        incomplete <= 1'b1;
        scan_abort[memory_link] <= abort_request;
      end else if (filling && (train_begin || readout_begin)) begin
        filling    <= 1'b0;
        incomplete <= 1'b1;
      end

      if (data_read && index == LAST_SCAN && !scan_complete) unread <= 1'b0;

      // a training start may hand the memory to its sweep
      if (fill_begin) begin
        filling       <= 1'b1;
        done          <= 1'b0;
        incomplete    <= 1'b0;
        memory_link   <= sweep_select;
        memory_source <= 1'b1;
      end

      if (start_accept) begin
        scanning      <= 1'b1;
        done          <= 1'b0;
        incomplete    <= 1'b0;
        memory_link   <= request_link;
        memory_source <= 1'b0;
        scan_age      <= '0;
        scan_start[request_link] <= 1'b1;
      end else if (start_request) begin
        refused <= 1'b1;
      end

      if (status_write && reg_wdata[16]) refused <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // REGISTERS
  // ---------------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_select <= '0;
      sweep_enable <= 1'b0;
      index        <= '0;
    end else begin
      if (reg_write_strobe && reg_addr == REG_SWEEP_LINK) begin
        sweep_select <= reg_wdata[3:0];
        sweep_enable <= reg_wdata[4];
      end
      if (reg_write_strobe && reg_addr == REG_SCAN_INDEX) index <= reg_wdata[6:0];
      else if (data_read)                                  index <= index + 7'd1;
    end
  end

  assign scan_status = {15'd0, refused, 7'd0, unread, memory_link, memory_source, incomplete,
                        done, scanning};
  assign sweep_link  = {27'd0, sweep_enable, sweep_select};
  assign scan_index  = {25'd0, index};

  // ---------------------------------------------------------------------------------------
  // MEMORY
  // ---------------------------------------------------------------------------------------
  // The written flags are registers, so a new scan or sweep clears them in one cycle. The clear
  // is registered to keep the lock select and the start decision off the reset of 128 flags.
  // It lands a cycle after the start, long before the first result of a scan or a sweep.
  logic [ENTRIES-1:0] written;
  logic               written_read;
  logic [35:0]        memory_read;
  logic               memory_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) memory_clear <= 1'b0;
    else        memory_clear <= start_accept || fill_begin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || memory_clear) written <= '0;
    else if (store)             written[taken_tap] <= 1'b1;
    written_read <= written[index];
  end

  roc_sram_2p #(
    .DEPTH (512),
    .WIDTH (36),
    .BYTES (1)
  ) memory (
    .wr_clk     (clk),
    .wr_en      (store),
    .wr_byte_en (1'b1),
    .wr_addr    ({2'b00, taken_tap}),
    .wr_data    ({11'd0, taken_measured, taken_words, taken_errors}),
    .rd_clk     (clk),
    .rd_en      (1'b1),
    .rd_addr    ({2'b00, index}),
    .rd_data    (memory_read)
  );

  assign scan_data = {written_read, memory_read[24], 6'd0, memory_read[23:0]};

  logic unused;
  assign unused = &{1'b0, memory_read[35:25], reg_wdata[31:17], reg_wdata[15:10], reg_wdata[7]};

endmodule
