// Pin checker of the ASIC command pair: bit timing, the clock under each command, spacing and train period.
`timescale 1ps/1ps
module command_check
  import tb_pkg::*;
#(
  parameter realtime LINK_CYCLE = 11428.57ps
) (
  input logic asic_clk,
  input logic asic_cmd
);

  // Edges closer than this to a bit boundary count as on it
  localparam realtime TOLERANCE = 200ps;
  localparam realtime GUARD = LINK_CYCLE / 8;
  localparam int RING = 64;

  // ASIC CLOCK RISES
  // A ring of recent rises answers how many came before a given time.
  int rises;
  realtime rise_ring [RING];
  realtime clock_stopped_at = -1us;   // last rise before a pause of the clock

  initial rises = 0;

  always @(posedge asic_clk) begin
    if (rises > 0 && $realtime - rise_ring[(rises - 1) % RING] > LINK_CYCLE)
      clock_stopped_at = rise_ring[(rises - 1) % RING];
    rise_ring[rises % RING] = $realtime;
    rises++;
  end

  function automatic int rises_before(input realtime when);
    int count = rises;
    for (int back = 1; back <= RING && back <= rises; back++)
      if (rise_ring[(rises - back) % RING] >= when) count--;
    return count;
  endfunction

  // COMMAND LINE CHANGES
  typedef struct {
    realtime at;
    logic    value;
  } change_t;

  change_t changes [$];

  always @(asic_cmd) begin
    changes.push_back('{$realtime, asic_cmd});
    if (changes.size() > RING) void'(changes.pop_front());
  end

  function automatic logic level_at(input realtime when);
    logic value = 1'b0;
    foreach (changes[index]) if (changes[index].at <= when) value = changes[index].value;
    return value;
  endfunction

  // COMMANDS
  // A command is judged once its five bits and a quarter cycle have passed.
  typedef struct {
    realtime    start;
    logic [3:0] code;
    int         rises_at_start;
  } command_t;

  command_t commands [$];
  command_t bursts [$];
  int cut;
  event command_done;
  bit busy;
  realtime last_end = -1us;
  int rises_at_end;

  function automatic string command_name(input logic [3:0] code);
    case (code)
      4'b0000: return "START_BURST";
      4'b0001: return "START_READOUT";
      4'b0011: return "START_TESTPATTERN";
      4'b0100: return "STOP_TESTPATTERN";
      default: return $sformatf("1 %04b", code);
    endcase
  endfunction

  always @(posedge asic_cmd) if (!busy) judge($realtime);

  task automatic judge(input realtime start);
    command_t command;
    logic [3:0] code;
    string faults;
    int clock_count;
    realtime offset;
    int boundary;
    realtime edge_at;

    busy = 1;
    command.start = start;
    command.rises_at_start = rises_before(start - GUARD);
    if (last_end >= 0 && command.rises_at_start - rises_at_end < 16)
      faults = $sformatf("%s, %0d ASIC clock periods after the last command, at least 16", faults,
                         command.rises_at_start - rises_at_end);
    // verilator lint_off ZERODLY
    #(5 * LINK_CYCLE + LINK_CYCLE / 4);
    // verilator lint_on ZERODLY

    // every change on a bit boundary
    foreach (changes[index]) begin
      edge_at = changes[index].at;
      if (edge_at <= start || edge_at > start + 5 * LINK_CYCLE + LINK_CYCLE / 4) continue;
      offset = (edge_at - start) / LINK_CYCLE;
      boundary = int'(offset);   // rounds to the nearest
      if ((edge_at - start) - boundary * LINK_CYCLE > TOLERANCE ||
          boundary * LINK_CYCLE - (edge_at - start) > TOLERANCE || boundary < 1 || boundary > 5)
        faults = $sformatf("%s, a %s at %0.2f link cycles", faults, changes[index].value ? "rise" : "fall",
                           offset);
    end

    // two ASIC clock periods in every bit
    for (int position = 0; position < 5; position++) begin
      clock_count = rises_before(start + (position + 1) * LINK_CYCLE - GUARD) -
                    rises_before(start + position * LINK_CYCLE - GUARD);
      if (clock_count != 2)
        faults = $sformatf("%s, %0d ASIC clock rises in bit %0d", faults, clock_count, position);
    end
    if (asic_cmd !== 1'b0) faults = {faults, ", the line is not low after the last bit"};

    for (int position = 1; position < 5; position++)
      code[4 - position] = level_at(start + (position + 0.5) * LINK_CYCLE);
    command.code = code;
    if (code != 4'b0000 && code != 4'b0001 && code != 4'b0011 && code != 4'b0100)
      faults = {faults, ", code not defined"};
    if (faults != "") cut++;
    check(faults == "", $sformatf("command %s at %0.3f us is whole%s", command_name(code), start / 1us,
                                  faults));

    commands.push_back(command);
    if (code == 4'b0000) bursts.push_back(command);
    last_end = start + 5 * LINK_CYCLE;
    rises_at_end = rises_before(last_end - GUARD);
    busy = 0;
    -> command_done;
  endtask

  // TRAIN PERIOD
  // Two ASIC clock rises make one link cycle, so the period is counted in rises of the pin.
  function automatic int burst_period(input int index);
    return (bursts[index].rises_at_start - bursts[index - 1].rises_at_start) / 2;
  endfunction

  // Every period that ends after `from` must be `expected` link cycles. Periods across a link
  // reset are skipped by the caller through `from`.
  function automatic void check_periods(input realtime from, input int expected);
    int counted;
    for (int index = 1; index < bursts.size(); index++) begin
      if (bursts[index].start < from) continue;
      counted++;
      check(burst_period(index) == expected,
            $sformatf("START_BURST at %0.3f us follows the last one by %0d link cycles, PERIOD %0d",
                      bursts[index].start / 1us, burst_period(index), expected));
    end
    check(counted > 0, $sformatf("a whole train period after %0.3f us was seen at the pins", from / 1us));
  endfunction

  function automatic void report();
    for (int index = 1; index < bursts.size(); index++)
      note($sformatf("train period %0d link cycles to the START_BURST at %0.3f us", burst_period(index),
                     bursts[index].start / 1us));
    note($sformatf("%0d commands at the pins, %0d of them cut or malformed", commands.size(), cut));
    check(commands.size() > 0, "commands seen at the pins");
  endfunction

endmodule
