// Eye scan driver of the testbench, checked against the eye that the ASIC models set.
`timescale 1ps/1ps
module eye_scan_check
  import tb_pkg::*;
  import roc_model_dpi::*;
  import relock_pkg::*;
#(
  parameter int      M = 16,
  parameter int      SCAN_WORDS = 16,
  parameter int      SCAN_TIMEOUT = 64,
  parameter realtime LINK_SKEW_STEP = 2300ps
) (
  input logic             clk_link,
  input logic             eclk_link,
  input logic             asic_clk,
  input logic [LINKS-1:0] bridge_write,
  input logic [17:0]      entry [LINKS]
);

  localparam int OK = 0;
  localparam int TAPS = 128;
  localparam realtime TAP_TIME = 25ps;
  localparam int LOCK_LOST = 2;
  localparam int REALIGNED = 3;
  localparam int SEARCH_SLOTS = 624;   // re-centring and phase search up to the decision
  localparam int GAP_START = 1000;     // a gap this long takes the scan of the frame after it

  // REGISTERS
  localparam byte unsigned LINK_SELECT = 8'h43;
  localparam byte unsigned LINK_STATUS = 8'h44;
  localparam byte unsigned SCAN_CONTROL = 8'h49;
  localparam byte unsigned SCAN_STATUS = 8'h4A;
  localparam byte unsigned SCAN_INDEX = 8'h4C;
  localparam byte unsigned SCAN_DATA = 8'h4D;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_INCOMPLETE = 2;
  localparam int STATUS_SOURCE = 3;
  localparam int STATUS_UNREAD = 8;
  localparam int STATUS_REFUSED = 16;

  // DIRECTIVES
  typedef struct {
    int      train;
    int      frame;
    int      link;
    bit      abort;
    bit      refused;
    bit      running;
    int      tap;          // stored tap and D before the scan
    int      delay;
    int      loss_slot;    // lock loss of the scan at the bridge, -1 before
    int      end_slot;     // first slot of the search after it, -1 before
    int      realigned;    // slot of the realignment after it, -1 before
    realtime started;
    realtime ended;        // scan_busy of the receiver fell
    bit      by_training;  // ended by the next training
    bit      aborted;
    bit      busy_seen;    // scan_busy of the receiver seen high
    real     phase_ps;     // sample point within the bit at tap 0, see eye_phase
  } scan_t;

  scan_t scans [$];
  int active = -1;         // scan that the bridge watch follows
  int trains;
  int frames;
  int gap;
  string path;
  string plant;

  function automatic int decimal(input string word);
    int value;
    if ($sscanf(word, "%d", value) != 1) begin
      check(0, $sformatf("%s: %s is not a number", path, word));
      return 0;
    end
    return value;
  endfunction

  initial begin
    int file;
    string text;
    string word [4];
    int count;
    void'($value$plusargs("plant=%s", plant));
    if ($value$plusargs("scenario=%s", path)) file = $fopen(path, "r");
    while (file != 0 && $fgets(text, file) != 0) begin
      foreach (word[i]) word[i] = "";
      void'($sscanf(text, "%s %s %s %s", word[0], word[1], word[2], word[3]));
      if (word[0] != "eye_scan" && word[0] != "eye_scan_abort") continue;
      scans.push_back('{decimal(word[1]), decimal(word[2]), decimal(word[3]), word[0] == "eye_scan_abort", 0, 0,
                        -1, -1, -1, -1, -1, 0, -1, 0, 0, 0, 0.0});
    end
    if (file != 0) $fclose(file);
    #1ps;
    trains = roc_model_param("trains");
    frames = roc_model_param("frames");
    gap = roc_model_param("gap");
  end

  // RECEIVER PROBES
  // The slot state is taken at the receiver's own strobe, a cycle ahead of its bridge write.
  logic [LINKS-1:0] strobe;
  logic [LINKS-1:0] searching;
  logic [LINKS-1:0] scanning;
  logic [LINKS-1:0] locked;
  logic [LINKS-1:0] training;
  realtime asic_delay [LINKS];
  event snapshot;

  for (genvar link = 0; link < LINKS; link++) begin : g_probe
    assign strobe[link] = tb_roc_top.dut.u_link_domain.g_link[link].receiver.window_2;
    assign searching[link] = tb_roc_top.dut.u_link_domain.g_link[link].receiver.searching;
    assign scanning[link] = tb_roc_top.dut.u_link_domain.g_link[link].receiver.scan_busy;
    assign locked[link] = tb_roc_top.dut.u_link_domain.g_link[link].receiver.locked;
    assign training[link] = tb_roc_top.dut.u_link_domain.g_link[link].receiver.train_begin;
    always @(snapshot)
      asic_delay[link] = tb_roc_top.g_asic[link].u_asic.phase + tb_roc_top.g_asic[link].u_asic.moved +
                         link * LINK_SKEW_STEP;
  end

  // BRIDGE WATCH
  // The model learns the scan from the lock loss that starts it to the first slot of the search
  // that follows, and the relock monitor takes that slot as the link's return.
  int slot_of [LINKS];
  int train_of [LINKS];
  bit search_seen [LINKS];
  bit scan_seen [LINKS];

  initial foreach (train_of[link]) train_of[link] = -1;

  always @(posedge clk_link) begin
    for (int link = 0; link < LINKS; link++) begin
      if (bridge_write[link]) begin
        if (entry[link][11]) begin
          train_of[link]++;
          slot_of[link] = 0;
        end else begin
          slot_of[link]++;
        end
        if (active >= 0 && scans[active].link == link) bridge_entry(int'(entry[link][14:12]), link);
      end
      if (strobe[link]) begin
        search_seen[link] = searching[link];
        scan_seen[link] = scanning[link];
      end
    end
    if (active >= 0 && scanning[scans[active].link]) scans[active].busy_seen = 1;
    if (active >= 0 && scanning[scans[active].link] && training[scans[active].link]) scans[active].by_training = 1;
    if (active >= 0 && scans[active].busy_seen && !scanning[scans[active].link] && scans[active].ended < 0) begin
      scans[active].ended = $realtime;
      note($sformatf("eye scan of link %0d: receiver done at %0.2f us, %0.2f us after the start",
                     scans[active].link, $realtime / 1us, ($realtime - scans[active].started) / 1us));
    end
  end

  function automatic void bridge_entry(input int code, input int link);
    scan_t scan = scans[active];
    int status;
    if (train_of[link] != scan.train) begin
      // the next training ended the scan
      if (scan.loss_slot >= 0 && scan.end_slot < 0) scans[active].by_training = 1;
      active = -1;
      return;
    end
    // The model keeps no slots past the train and one frame.
    if (slot_of[link] >= roc_model_train_slots(scan.train) + M * M) return;
    if (scan.loss_slot < 0 && code == LOCK_LOST) begin
      scans[active].loss_slot = slot_of[link];
      status = roc_model_scan(scan.train, link, slot_of[link], -1);
      check(status == 0, $sformatf("model takes the eye scan of link %0d from slot %0d", link, slot_of[link]));
    end else if (scan.loss_slot >= 0 && scan.end_slot < 0 && search_seen[link] && !scan_seen[link]) begin
      // The re-centring starts in this slot, as it does in the slot of a lock loss, so the model
      // counts the search from the slot after it.
      scans[active].end_slot = slot_of[link] + 1;
      status = roc_model_scan(scan.train, link, scan.loss_slot, slot_of[link] + 1);
      check(status == 0, $sformatf("model takes the end of the eye scan of link %0d at slot %0d", link,
                                   slot_of[link] + 1));
      returns.push_back('{link, scan.train, slot_of[link] + 1, 0, 0, scan.loss_slot});
    end else if (scan.end_slot >= 0 && scan.realigned < 0 && code == REALIGNED) begin
      scans[active].realigned = slot_of[link];
      note($sformatf("eye scan of link %0d: lock lost at slot %0d, search from slot %0d, realigned at slot %0d",
                     link, scan.loss_slot, scan.end_slot, slot_of[link]));
      check(slot_of[link] - scan.end_slot <= SEARCH_SLOTS,
            $sformatf("link %0d realigned %0d slots after the search began, at most %0d", link,
                      slot_of[link] - scan.end_slot, SEARCH_SLOTS));
    end
  endfunction

  // MODEL EYE
  // A bit leaves ASIC model L at asic_clk + SKEW + phase + moved, and its edges carry jitter
  // uniform in [-J/2, J/2). The IDDRX2F samples on both ECLK edges, and the DELAYF adds 25 ps a
  // tap, so tap t samples the bit at (ECLK - bit start - 25 t) mod UI. The eye is open where that
  // lies in [J/2, UI - J/2).
  task automatic eye_phase(input int index);
    realtime bit_start;
    realtime sample;
    real phase;
    -> snapshot;
    @(posedge asic_clk);
    bit_start = $realtime + asic_delay[scans[index].link];
    @(posedge eclk_link);
    sample = $realtime;
    phase = (sample - bit_start) / 1ps;
    // The plant eye_edge moves the model eye by a quarter bit.
    if (plant == "eye_edge") phase += BIT_TIME / 4 / 1ps;
    phase = phase - $floor(phase / (BIT_TIME / 1ps)) * (BIT_TIME / 1ps);
    scans[index].phase_ps = phase;
  endtask

  // Only the bit that the stored tap samples is the eye, because a neighbouring bit at the locked
  // phase reads the wrong start bit.
  function automatic int bit_at(input real phase_ps, input int tap);
    return int'($floor((phase_ps - real'(tap) * (TAP_TIME / 1ps)) / (BIT_TIME / 1ps)));
  endfunction

  function automatic bit model_open(input real phase_ps, input int tap, input int stored);
    real unit = BIT_TIME / 1ps;
    real phase = phase_ps - real'(tap) * (TAP_TIME / 1ps) - real'(bit_at(phase_ps, tap)) * unit;
    return bit_at(phase_ps, tap) == bit_at(phase_ps, stored) && phase >= real'(jitter_ps) / 2.0 &&
           phase < unit - real'(jitter_ps) / 2.0;
  endfunction

  // HOST ACCESS
  task automatic read(input byte unsigned address, output logic [31:0] value);
    tb_roc_top.u_host.read_register(address, OK, value);
  endtask

  task automatic write(input byte unsigned address, input logic [31:0] value);
    tb_roc_top.u_host.write_register(address, value, OK);
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // A scan in a frame starts in its middle, or in the middle of the gap ahead of it when that gap
  // is long. A frame number past the last one counts on with the frame grid of the train.
  function automatic int start_slot(input int train, input int frame);
    int words = M * M;
    int first;
    int previous_end;
    if (frame >= frames)
      return roc_model_train_slots(train) + 100 + (frame - frames) * (words + gap);
    first = roc_model_frame_slot(train, frame);
    previous_end = frame > 0 ? roc_model_frame_slot(train, frame - 1) + words : first;
    if (first - previous_end >= GAP_START) return (first + previous_end) / 2;
    return first + words / 2;
  endfunction

  // HOST SEQUENCE HOOKS
  task automatic frame_directives(input int train, input int frame);
    foreach (scans[index]) begin
      if (scans[index].train != train || scans[index].frame != frame) continue;
      while (readout_latest < train) #1us;
      wait_until(readout_start[train] + real'(start_slot(train, frame)) * LINK_WORD_TIME);
      if (scans[index].abort) abort_scan(index);
      else start_scan(index);
    end
  endtask

  task automatic start_scan(input int index);
    int link = scans[index].link;
    string name = $sformatf("eye scan of link %0d in train %0d frame %0d", link, scans[index].train,
                            scans[index].frame);
    logic [31:0] previous_status;
    logic [31:0] value;
    logic [31:0] status;
    bit expected_refused;
    string lock_text;
    string outcome;

    write(LINK_SELECT, 32'(link));
    read(LINK_STATUS, value);
    scans[index].tap = int'(value[14:8]);
    scans[index].delay = int'(value[24:16]);
    expected_refused = !value[1];
    read(SCAN_STATUS, previous_status);
    if (previous_status[STATUS_REFUSED]) write(SCAN_STATUS, 32'(1) << STATUS_REFUSED);

    // the bridge watch follows the link from the START on, because its lock loss comes at once
    scans[index].started = $realtime;
    active = index;
    write(SCAN_CONTROL, 32'(link) | 32'h100);
    read(SCAN_STATUS, status);
    scans[index].refused = status[STATUS_REFUSED];
    if (scans[index].refused) active = -1;
    lock_text = value[1] ? "locked" : "not locked";
    outcome = scans[index].refused ? "refused" : "started";
    note($sformatf("%s: %s with the link %s at tap %0d and D = %0d, SCAN_STATUS %08h", name, outcome, lock_text,
                   scans[index].tap, scans[index].delay, status));
    check(scans[index].refused == expected_refused, $sformatf("%s %s, the link reads %s", name, outcome, lock_text));

    if (scans[index].refused) begin
      // the design refuses it, the model too, and nothing else changes
      check(roc_model_scan(scans[index].train, link, slot_of[link] + 1, -1) != 0,
            $sformatf("%s: the model refuses it as well", name));
      check((status & ~(32'(1) << STATUS_REFUSED)) == (previous_status & ~(32'(1) << STATUS_REFUSED)),
            $sformatf("%s: SCAN_STATUS %08h after the refusal, %08h before", name, status, previous_status));
      write(SCAN_STATUS, 32'(1) << STATUS_REFUSED);
      read(SCAN_STATUS, status);
      check(!status[STATUS_REFUSED], $sformatf("%s: REFUSED cleared by writing 1, SCAN_STATUS %08h", name, status));
      return;
    end
    check(status[STATUS_BUSY] && !status[STATUS_DONE] && !status[STATUS_INCOMPLETE] && !status[STATUS_SOURCE] &&
          status[7:4] == 4'(link),
          $sformatf("%s: SCAN_STATUS %08h, busy with source 0 and link %0d", name, status, link));
    scans[index].running = 1;
    eye_phase(index);
  endtask

  task automatic abort_scan(input int index);
    int link = scans[index].link;
    logic [31:0] status;
    realtime deadline;
    foreach (scans[other]) if (scans[other].link == link && scans[other].running) scans[other].aborted = 1;
    write(SCAN_CONTROL, 32'(link) | 32'h200);
    deadline = $realtime + 2us;
    while (scanning[link] && $realtime < deadline) #10ns;
    check(!scanning[link], $sformatf("eye scan of link %0d ends at its ABORT", link));
    read(SCAN_STATUS, status);
    note($sformatf("eye scan ABORT for link %0d: SCAN_STATUS %08h", link, status));
    check(!status[STATUS_BUSY] && !status[STATUS_DONE] && status[STATUS_INCOMPLETE],
          $sformatf("SCAN_STATUS %08h after an ABORT, incomplete and not busy", status));
  endtask

  // At the end of a train the bench waits for the scans of that train to end, by themselves, by
  // an ABORT, by a link reset or by the next training, and reads them back.
  task automatic train_done(input int train);
    foreach (scans[index]) begin
      realtime deadline = $realtime + 2ms;
      if (scans[index].train != train || !scans[index].running) continue;
      while (scans[index].ended < 0 && $realtime < deadline) #1us;
      check(scans[index].ended >= 0, $sformatf("eye scan of link %0d in train %0d ends", scans[index].link, train));
      read_back(index);
    end
  endtask

  task automatic read_back(input int index);
    int link = scans[index].link;
    string name = $sformatf("eye scan of link %0d in train %0d", link, scans[index].train);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] words [$];
    bit complete;
    bit reset = 0;
    int status_code;
    string cause;

    foreach (domain_resets[other])
      if (domain_resets[other].domain == DOMAIN_LINK && domain_resets[other].asserted > scans[index].started &&
          domain_resets[other].asserted <= scans[index].ended + 1us)
        reset = 1;
    read(SCAN_STATUS, status);
    complete = status[STATUS_DONE];
    cause = reset ? "a link reset" : scans[index].by_training ? "the next training" :
            scans[index].aborted ? "ABORT" : "itself";
    note($sformatf("%s: SCAN_STATUS %08h after its end by %s", name, status, cause));
    if (reset) begin
      check(status == 32'h4, $sformatf("%s: SCAN_STATUS %08h after the link reset, incomplete alone", name, status));
    end else if (scans[index].by_training || scans[index].aborted) begin
      check(!status[STATUS_BUSY] && !status[STATUS_DONE] && status[STATUS_INCOMPLETE] && !status[STATUS_UNREAD],
            $sformatf("%s: SCAN_STATUS %08h after %s, incomplete", name, status, cause));
    end else begin
      check(!status[STATUS_BUSY] && status[STATUS_DONE] && !status[STATUS_INCOMPLETE] && status[STATUS_UNREAD] &&
            !status[STATUS_SOURCE] && status[7:4] == 4'(link),
            $sformatf("%s: SCAN_STATUS %08h, done and unread for link %0d", name, status, link));
    end

    write(SCAN_INDEX, 0);
    tb_roc_top.u_host.queue_burst_read(SCAN_DATA, TAPS);
    tb_roc_top.u_host.collect(status_code, words);
    tb_roc_top.u_host.expect_status(status_code, OK, $sformatf("BURST_READ SCAN_DATA x %0d", TAPS));
    read(SCAN_STATUS, status);
    if (complete)
      check(!status[STATUS_UNREAD] && status[STATUS_DONE],
            $sformatf("%s: SCAN_STATUS %08h after reading entry 127, unread cleared", name, status));
    read(SCAN_INDEX, value);
    check(value == 0, $sformatf("%s: SCAN_INDEX reads %0d after 128 reads, wrapped to 0", name, value));
    if (words.size() == TAPS && !reset) judge(index, words, complete);

    // the training after a scan gives the tap and D of the one before it
    if (scans[index].by_training && scans[index].train + 1 < trains) begin
      while (readout_latest <= scans[index].train) #1us;
      write(LINK_SELECT, 32'(link));
      read(LINK_STATUS, value);
      note($sformatf("%s: the next training gives tap %0d and D = %0d, %0d and %0d before the scan", name,
                     value[14:8], value[24:16], scans[index].tap, scans[index].delay));
      check(int'(value[14:8]) == scans[index].tap && int'(value[24:16]) == scans[index].delay,
            $sformatf("%s: the next training gives tap %0d and D = %0d, without the scan %0d and %0d", name,
                      value[14:8], value[24:16], scans[index].tap, scans[index].delay));
    end
  endtask

  // EYE CHECK
  // Every entry must be written. A measured tap graded SCAN_WORDS words, one not measured fewer.
  // The eye is the run of passing taps (measured, no error) around the stored tap. Each of its
  // edges that meets a measured failing tap must lie within the model's edge, one tap inside to
  // a quarter of the jitter plus one tap outside, because SCAN_WORDS words cross few edges deep
  // in the jitter. An edge that meets an unmeasured tap or the end of the line is not judged.
  task automatic judge(input int index, input logic [31:0] words [$], input bit complete);
    int link = scans[index].link;
    string name = $sformatf("eye scan of link %0d in train %0d", link, scans[index].train);
    int measured;
    int written;
    int first = -1;
    int last = -1;
    int model_first = -1;
    int model_last = -1;
    int outside = (jitter_ps + 99) / 100 + 1;
    bit pass [TAPS];
    bit known [TAPS];
    string row;
    string model_row;

    foreach (words[tap]) begin
      known[tap] = words[tap][31] && words[tap][30];
      pass[tap] = known[tap] && words[tap][15:0] == 0;
      if (words[tap][31]) written++;
      if (known[tap]) measured++;
      if (words[tap][31] && words[tap][30])
        check(int'(words[tap][23:16]) == (SCAN_WORDS > 255 ? 255 : SCAN_WORDS),
              $sformatf("%s: tap %0d measured over %0d words, SCAN_WORDS %0d", name, tap, words[tap][23:16],
                        SCAN_WORDS));
      else if (words[tap][31])
        check(int'(words[tap][23:16]) < SCAN_WORDS,
              $sformatf("%s: tap %0d not measured with %0d words graded", name, tap, words[tap][23:16]));
      row = {row, !words[tap][31] ? " " : !known[tap] ? "." : pass[tap] ? "o" : "x"};
    end
    if (complete) check(written == TAPS, $sformatf("%s: %0d of 128 entries written", name, written));
    note($sformatf("%s: %0d entries written, %0d measured, taps 0 to 127 (o open, x errors, . not measured):",
                   name, written, measured));
    $display("  |%s|", row);

    // model eye of the stored tap
    for (int tap = 0; tap < TAPS; tap++)
      model_row = {model_row, model_open(scans[index].phase_ps, tap, scans[index].tap) ? "o" : "x"};
    $display("  |%s| model, jitter %0d ps, sample %0.0f ps into the bit at tap 0", model_row, jitter_ps,
             scans[index].phase_ps);
    check(model_open(scans[index].phase_ps, scans[index].tap, scans[index].tap),
          $sformatf("%s: stored tap %0d inside the model eye", name, scans[index].tap));
    model_first = scans[index].tap;
    while (model_first > 0 && model_open(scans[index].phase_ps, model_first - 1, scans[index].tap)) model_first--;
    model_last = scans[index].tap;
    while (model_last < TAPS - 1 && model_open(scans[index].phase_ps, model_last + 1, scans[index].tap)) model_last++;

    // a measured tap well inside the model eye has no error
    for (int tap = model_first + 1; tap < model_last; tap++)
      if (known[tap])
        check(pass[tap], $sformatf("%s: tap %0d inside the model eye (taps %0d to %0d) has %0d errors", name, tap,
                                   model_first, model_last, words[tap][15:0]));
    if (measured == 0) begin
      note($sformatf("%s: no tap measured, no eye", name));
      return;
    end

    // every run of passing taps that meets the model eye, its edges where a measured tap fails
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!pass[tap] || (tap > 0 && pass[tap - 1])) continue;
      first = tap;
      last = tap;
      while (last < TAPS - 1 && pass[last + 1]) last++;
      if (last < model_first || first > model_last) continue;
      note($sformatf("%s: eye taps %0d to %0d, %0d taps (%0d ps), model taps %0d to %0d (%0d ps)", name, first, last,
                     last - first + 1, 25 * (last - first + 1), model_first, model_last,
                     25 * (model_last - model_first + 1)));
      judge_edge(name, "low", first, first > 0 && known[first - 1], model_first, model_first > 0, -1, outside);
      judge_edge(name, "high", last, last < TAPS - 1 && known[last + 1], model_last, model_last < TAPS - 1, 1,
                 outside);
    end
  endtask

  int edges_judged;
  int edges_open;

  function automatic void judge_edge(input string name, input string side, input int tap, input bit measured,
                               input int model, input bit model_inside, input int outward, input int outside);
    int distance = (tap - model) * outward;   // positive outside the model eye
    string reason;
    if (!measured || !model_inside) begin
      edges_open++;
      reason = !measured ? "the tap beyond it is not measured" : "the model eye reaches the end of the line";
      note($sformatf("%s: %s edge at tap %0d not judged, %s", name, side, tap, reason));
      return;
    end
    edges_judged++;
    check(distance >= -1 && distance <= outside,
          $sformatf("%s: %s edge at tap %0d, model edge at tap %0d, allowed 1 tap inside to %0d outside", name, side,
                    tap, model, outside));
  endfunction

  function automatic void report();
    int started;
    int refused;
    foreach (scans[index]) begin
      if (scans[index].abort) continue;
      if (scans[index].refused) refused++;
      else started++;
    end
    if (scans.size() > 0)
      note($sformatf("eye scan: %0d started, %0d refused, %0d edges judged against the model, %0d not judged",
                     started, refused, edges_judged, edges_open));
    foreach (scans[index])
      if (!scans[index].abort && !scans[index].refused && scans[index].ended < 0)
        check(0, $sformatf("eye scan of link %0d in train %0d read back", scans[index].link, scans[index].train));
  endfunction

endmodule
