// Simulated board: moves the host byte stream between a TCP connection and the FT232H model.
`timescale 1ps/1ps
module board_bridge
  import tb_pkg::*;
  import lane_test_pkg::*;
#(
  parameter realtime POLL = 500ns   // simulated time between two polls of the socket
);

  import "DPI-C" function int board_listen(input int port);
  import "DPI-C" function int board_accept(input int timeout_ms);
  import "DPI-C" function int board_service();
  import "DPI-C" function int board_next_byte();
  import "DPI-C" function void board_send_byte(input int value);
  import "DPI-C" function longint board_bytes_in();
  import "DPI-C" function longint board_bytes_out();
  import "DPI-C" function void board_close();

  localparam int CONNECTED = 1;
  localparam int CLOSED = 2;

  // LANE DECODER LOG
  // Every lane frame header seen at the pins, so the host tests can follow a lane switch.
  function automatic void write_lane_log(input string path);
    int file = $fopen(path, "w");
    if (file == 0) begin
      check(0, $sformatf("board: cannot write the lane log %s", path));
      return;
    end
    $fdisplay(file, "# physical logical train frame row number sop_us whole");
    foreach (lane_headers[index])
      $fdisplay(file, "%0d %0d %0d %0d %0d %0d %0.4f %0d", lane_headers[index].physical,
                lane_headers[index].number % LOGICAL_LANES, lane_headers[index].train,
                lane_headers[index].frame, lane_headers[index].row, lane_headers[index].number,
                lane_headers[index].sop / 1us, lane_headers[index].whole);
    $fclose(file);
    note($sformatf("board: %0d lane frame headers written to %s", lane_headers.size(), path));
  endfunction

  // LANE TEST PATTERN
  // The bench's own lane test driver is idle on the board, so the receivers take a test from the
  // design's test enables, and an error counts as inserted where the design takes it.
  bit board_on = $test$plusargs("board_port=");
  always @(posedge tb_roc_top.dut.u_core.u_lanes.registers.clk)
    if (board_on)
      for (int lane = 0; lane < PHYSICAL_LANES; lane++) begin
        test_expected[lane] = tb_roc_top.dut.u_core.u_lanes.registers.test_enable[lane];
        if (tb_roc_top.dut.u_core.u_lanes.registers.error_insert[lane] &&
            tb_roc_top.dut.u_core.u_lanes.registers.test_enable[lane])
          tb_roc_top.u_lane_map.errors_inserted[lane]++;
      end

  function automatic void write_test_log(input string path);
    int file = $fopen(path, "w");
    if (file == 0) begin
      check(0, $sformatf("board: cannot write the lane test log %s", path));
      return;
    end
    $fdisplay(file, "# physical starts locks losses errors inserted leaves bits");
    for (int lane = 0; lane < PHYSICAL_LANES; lane++)
      $fdisplay(file, "%0d %0d %0d %0d %0d %0d %0d %0d", lane, pattern_starts[lane], pattern_locks[lane],
                pattern_losses[lane], pattern_errors[lane], tb_roc_top.u_lane_map.errors_inserted[lane],
                leaves[lane], pattern_bits[lane]);
    $fclose(file);
  endfunction

  // CONNECTION
  initial begin
    int port;
    int state;
    int value;
    int wait_seconds = 120;
    string lane_log;
    string test_log;

    if ($value$plusargs("board_port=%d", port)) begin
      void'($value$plusargs("board_wait_s=%d", wait_seconds));
      wait (tb_roc_top.reset_n);
      #2us;
      tb_roc_top.u_host.discard_before(tb_roc_top.reset_released_at);
      port = board_listen(port);
      if (port < 0) $fatal(1, "board: cannot listen on 127.0.0.1");
      $display("board listening on port %0d", port);
      $fflush;

      // The simulation waits for the host, so the first command finds the board just out of reset.
      state = board_accept(wait_seconds * 1000);
      if (state != CONNECTED) $fatal(1, "board: no host connected within %0d s", wait_seconds);
      note("board: host connected");

      do begin
        state = board_service();
        for (value = board_next_byte(); value >= 0; value = board_next_byte()) tb_roc_top.u_host.send(8'(value));
        while (tb_roc_top.u_host.from_device.size() > 0) board_send_byte(int'(tb_roc_top.u_host.from_device.pop_front()));
        if (state == CONNECTED) #(POLL);
      end while (state == CONNECTED);

      note($sformatf("board: connection closed, %0d bytes from the host, %0d bytes to the host, %0d bytes not taken by the FPGA",
                     board_bytes_in(), board_bytes_out(), tb_roc_top.u_host.to_device.size()));
      if ($value$plusargs("board_lane_log=%s", lane_log)) write_lane_log(lane_log);
      if ($value$plusargs("board_test_log=%s", test_log)) write_test_log(test_log);
      -> tb_roc_top.end_of_run;
      #1ps;
      $display("board: bench checks %0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  final board_close();

endmodule
