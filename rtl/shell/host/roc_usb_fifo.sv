// FT232H 245 synchronous FIFO port, turned into a received and a sent byte stream.
module roc_usb_fifo #(
  parameter int SETTLE_CYCLES = 16
) (
  input  logic       clk_host,
  input  logic       rst_host_n,

  // FT232H, every pin registered in its I/O cell
  input  logic [7:0] usb_data_in,       // from the pad buffer
  output logic [7:0] usb_data_out,
  output logic [7:0] usb_data_release,  // tristate control of each pin, high releases
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // host reset command
  input  logic       hold,              // read no further byte
  output logic       idle,              // nothing left to send and SIWU# strobed

  // received bytes
  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic       rx_ready,

  // bytes to send, tx_last marks the end of a reply
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready
);

  localparam int RX_DEPTH = 8;
  localparam int TX_DEPTH = 16;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_OPEN,
    BUS_READ,
    BUS_DRIVE,
    BUS_CHECK
  } bus_state_e;

  bus_state_e bus_state;

  // INPUT DELAYS
  // nextpnr takes DEL_VALUE over DEL_MODE, and read_slang always passes DEL_VALUE, so the delay is
  // set as a value. The 59 taps that nextpnr gives SCLK_ZEROHOLD leave no hold margin against the
  // FT232H's minimum clock to output of 0 ns, so 40 taps more are added.
  localparam int INPUT_DELAY_TAPS = 99;

  logic [9:0] pins;
  logic [9:0] pins_delayed;

  assign pins = {usb_txe_n, usb_rxf_n, usb_data_in};

  for (genvar i = 0; i < 10; i++) begin : input_delay
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (INPUT_DELAY_TAPS)
    ) delay (
      .A (pins[i]),
      .Z (pins_delayed[i])
    );
  end

  // INPUT REGISTERS
  // These and the output registers below are placed in the I/O cells. Each is kept apart so that
  // Yosys never merges it with a fabric copy, and none has a clock enable, because the input,
  // output and tristate registers of one pin share a single CE in the IOLOGIC.
  (* syn_useioff *) logic [7:0] data_sampled;
  (* syn_useioff *) logic       rxf_sampled_n;
  (* syn_useioff *) logic       txe_sampled_n;
  logic                         read_strobed;   // RD# was low at the last edge
  logic                         write_strobed;  // WR# was low at the last edge

  (* keep *)
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      data_sampled  <= '0;
      rxf_sampled_n <= 1'b1;
      txe_sampled_n <= 1'b1;
    end else begin
      data_sampled  <= pins_delayed[7:0];
      rxf_sampled_n <= pins_delayed[8];
      txe_sampled_n <= pins_delayed[9];
    end
  end

  // RECEIVE FIFO
  logic                      rx_push;
  logic [$clog2(RX_DEPTH):0] rx_count;
  logic                      rx_room;
  logic [7:0]                rx_second_unused;

  assign rx_push = read_strobed && !rxf_sampled_n;

  // RD# acts two edges after this decision, so room is kept for the byte being pushed and two more.
  assign rx_room = rx_count <= ($clog2(RX_DEPTH)+1)'(RX_DEPTH - 3);

  roc_host_fifo #(.WIDTH(8), .DEPTH(RX_DEPTH)) rx_fifo (
    .clk       (clk_host),
    .rst_n     (rst_host_n),
    .clear     (1'b0),
    .push      (rx_push),
    .push_data (data_sampled),
    .pop       (rx_valid && rx_ready),
    .head      (rx_data),
    .second    (rx_second_unused),
    .count     (rx_count)
  );

  assign rx_valid = rx_count != 0;

  // SEND FIFO
  logic                      tx_pop;
  logic [8:0]                tx_head;
  /* verilator lint_off UNUSEDSIGNAL */ // the last flag is taken from the head only
  logic [8:0]                tx_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [$clog2(TX_DEPTH):0] tx_count;

  assign tx_ready = tx_count < ($clog2(TX_DEPTH)+1)'(TX_DEPTH);

  roc_host_fifo #(.WIDTH(9), .DEPTH(TX_DEPTH)) tx_fifo (
    .clk       (clk_host),
    .rst_n     (rst_host_n),
    .clear     (1'b0),
    .push      (tx_valid && tx_ready),
    .push_data ({tx_last, tx_data}),
    .pop       (tx_pop),
    .head      (tx_head),
    .second    (tx_second),
    .count     (tx_count)
  );

  // START-UP DELAY
  // After a reset the bus waits until the register crossings of the running domains are up.
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settled;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n)  settle_count <= '0;
    else if (!settled) settle_count <= settle_count + 1'b1;
  end

  assign settled = settle_count == SETTLE_BITS'(SETTLE_CYCLES);

  // BUS CONTROL
  // The state and the fabric copies below decide the next value of every pin. A written byte is
  // driven for one edge and checked on the next, so that a byte refused by TXE# is driven again
  // and never overtaken.
  logic write_taken;
  logic flush_pending;
  logic reading;          // fabric copy of RD#, low
  logic writing;          // fabric copy of WR#, low
  logic bus_driven;       // fabric copy of the data output enable
  logic read_open;        // fabric copy of OE#, low
  logic siwu_strobe;      // fabric copy of SIWU#, low

  bus_state_e bus_next;
  logic       reading_next;
  logic       writing_next;
  logic       open_next;
  logic       driven_next;
  logic       strobe_next;
  logic       flush_next;
  logic [7:0] data_next;

  assign write_taken = write_strobed && !txe_sampled_n;
  assign tx_pop      = bus_state == BUS_CHECK && write_taken;
  assign data_next   = tx_pop ? tx_second[7:0] : tx_head[7:0];

  always_comb begin
    bus_next     = bus_state;
    writing_next = 1'b0;
    open_next    = read_open;
    driven_next  = bus_driven;
    strobe_next  = 1'b0;
    flush_next   = flush_pending;

    case (bus_state)
      BUS_IDLE: begin
        if (!settled) begin
          bus_next = BUS_IDLE;
        end else if (tx_count != 0 && !txe_sampled_n) begin
          bus_next     = BUS_DRIVE;
          driven_next  = 1'b1;
          writing_next = 1'b1;
        end else if (!rxf_sampled_n && rx_room && !hold) begin
          bus_next  = BUS_OPEN;
          open_next = 1'b1;
        end else if (flush_pending && tx_count == 0) begin
          strobe_next = 1'b1;
          flush_next  = 1'b0;
        end
      end

      // OE# is low for one edge before RD#
      BUS_OPEN: begin
        if (hold) begin
          bus_next  = BUS_IDLE;
          open_next = 1'b0;
        end else begin
          bus_next = BUS_READ;
        end
      end

      BUS_READ: begin
        if (rxf_sampled_n || !rx_room || hold || (tx_count != 0 && !txe_sampled_n)) begin
          bus_next  = BUS_IDLE;
          open_next = 1'b0;
        end
      end

      BUS_DRIVE: bus_next = BUS_CHECK;

      // Every taken byte sets or clears the pending flush, so a strobe held back by queued
      // bytes never fires inside the next reply.
      BUS_CHECK: begin
        if (write_taken) begin
          flush_next = tx_head[8];
          if (tx_count > 1 && !txe_sampled_n) begin
            bus_next     = BUS_DRIVE;
            writing_next = 1'b1;
          end else begin
            bus_next    = BUS_IDLE;
            driven_next = 1'b0;
          end
        end else if (!txe_sampled_n) begin
          bus_next     = BUS_DRIVE;
          writing_next = 1'b1;
        end else begin
          bus_next    = BUS_IDLE;
          driven_next = 1'b0;
        end
      end

      default: bus_next = BUS_IDLE;
    endcase

    reading_next = bus_next == BUS_READ;
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      bus_state     <= BUS_IDLE;
      flush_pending <= 1'b0;
      bus_driven    <= 1'b0;
      read_open     <= 1'b0;
      siwu_strobe   <= 1'b0;
      reading       <= 1'b0;
      writing       <= 1'b0;
      read_strobed  <= 1'b0;
      write_strobed <= 1'b0;
    end else begin
      bus_state     <= bus_next;
      flush_pending <= flush_next;
      bus_driven    <= driven_next;
      read_open     <= open_next;
      siwu_strobe   <= strobe_next;
      reading       <= reading_next;
      writing       <= writing_next;
      read_strobed  <= reading;
      write_strobed <= writing;
    end
  end

  assign idle = bus_state == BUS_IDLE && tx_count == 0 && !flush_pending && !siwu_strobe;

  // OUTPUT REGISTERS
  (* syn_useioff *) logic [7:0] data_out;
  (* syn_useioff *) logic [7:0] data_release;
  (* syn_useioff *) logic       rd_n;
  (* syn_useioff *) logic       wr_n;
  (* syn_useioff *) logic       oe_n;
  (* syn_useioff *) logic       siwu_n;

  for (genvar i = 0; i < 8; i++) begin : data_pin
    (* keep *)
    always_ff @(posedge clk_host or negedge rst_host_n) begin
      if (!rst_host_n) begin
        data_out[i]     <= 1'b0;
        data_release[i] <= 1'b1;
      end else begin
        data_out[i]     <= data_next[i];
        data_release[i] <= !driven_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      rd_n   <= 1'b1;
      wr_n   <= 1'b1;
      oe_n   <= 1'b1;
      siwu_n <= 1'b1;
    end else begin
      rd_n   <= !reading_next;
      wr_n   <= !writing_next;
      oe_n   <= !open_next;
      siwu_n <= !strobe_next;
    end
  end

  assign usb_data_out     = data_out;
  assign usb_data_release = data_release;
  assign usb_rd_n         = rd_n;
  assign usb_wr_n         = wr_n;
  assign usb_oe_n         = oe_n;
  assign usb_siwu_n       = siwu_n;

endmodule
