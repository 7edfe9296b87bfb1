// Frame store: frame alignment, half handoff and the frame buffers of the 16 links.
module roc_frame_store
  import roc_pkg::*;
#(
  parameter int M      = 64,
  parameter int FRAMES = 640
) (
  input  logic                                          clk_core,
  input  logic                                          rst_core_n,

  // SPEED BRIDGES
  input  logic [LINKS-1:0]                              bridge_valid,
  input  bridge_entry_t [LINKS-1:0]                     bridge_entry,
  output logic                                          bridge_pop,
  input  logic                                          bridge_ready = 1'b1, // link side up

  input  logic [15:0]                                   frames_per_train,
  input  logic [15:0]                                   frame_period = '0, // below M * M measured

  // IMAGES
  output logic                                          image_valid,
  output logic                                          image_half,
  output logic [15:0]                                   image_train,
  output logic [15:0]                                   image_frame,
  output logic [15:0]                                   image_present,
  output logic [15:0]                                   image_unconfirmed,
  output logic                                          image_overrun,
  input  logic                                          image_take,
  input  logic                                          image_release,
  input  logic                                          image_abandon,

  // FRAME BUFFER READS
  input  logic                                          fb_rd_half,
  input  logic [LINKS-1:0][FB_PARTS-1:0]                fb_rd_en,
  input  logic [LINKS-1:0][FB_PARTS-1:0][FB_ADDR_BITS-1:0] fb_rd_addr,
  output logic [LINKS-1:0][FB_PARTS-1:0][35:0]          fb_rd_data,

  output logic                                          copy_valid,
  output logic [19:0]                                   copy_cycles,

  // EVENTS AND STATUS
  output core_events_t                                  core_events,
  output logic [15:0]                                   status_train,
  output logic [31:0]                                   status_frames,
  output logic [31:0]                                   status_drops,
  output logic [31:0]                                   status_abandons,
  output logic [15:0]                                   status_present,
  output logic [15:0]                                   status_unconfirmed
);

  localparam int SIDE_BITS = $clog2(M);
  localparam int SLOT_BITS = 2 * SIDE_BITS;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = '1;

  typedef enum logic [1:0] { FREE, WRITING, FULL, READING } half_state_e;
  typedef enum logic [1:0] { WAIT_TRAIN, BETWEEN, IN_FRAME, AFTER_END } align_state_e;

  // SLOT DELAY LINE
  // Every link is read one slot late, so that a link found one word off can be read from the raw
  // slot after or before its nominal one. A link or core reset clears the line, which drops the
  // slots held in it.
  logic                       slot_valid;
  logic                       slot_clock;
  logic                       slot_load;
  logic                       line_clear;
  bridge_entry_t [LINKS-1:0]  slot_entry;      // raw slot k
  bridge_entry_t [LINKS-1:0]  nominal_entry;   // raw slot k-1, the slot in the aligner
  bridge_entry_t [LINKS-1:0]  early_entry;     // raw slot k-2
  logic [LINKS-1:0]           rise_late;       // PIXEL in raw slot k after IDLE or with a realigned event
  logic [LINKS-1:0]           rise_nominal;    // same one slot earlier
  logic [LINKS-1:0]           rise_early;      // same two slots earlier
  logic [LINKS-1:0]           realigned_late;  // realigned event in raw slot k
  logic [LINKS-1:0]           realigned_now;   // in k-1
  logic [LINKS-1:0]           realigned_before;
  logic [LINKS-1:0]           read_reset;      // train start in k-1 or k-2, realigned event in k-1

  assign bridge_pop = rst_core_n && bridge_ready && &bridge_valid;
  assign line_clear = !rst_core_n || !bridge_ready;

  roc_clock_gate u_slot_gate (
    .clk_i    (clk_core),
    .enable_i (bridge_pop || line_clear),
    .clk_o    (slot_clock),
    .enable_o (slot_load)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) slot_valid <= 1'b0;
    else             slot_valid <= bridge_pop;
  end

  always_ff @(posedge slot_clock) begin
    if (slot_load) begin
      if (line_clear) begin
        slot_entry       <= '0;
        nominal_entry    <= '0;
        early_entry      <= '0;
        rise_late        <= '0;
        rise_nominal     <= '0;
        rise_early       <= '0;
        realigned_late   <= '0;
        realigned_now    <= '0;
        realigned_before <= '0;
        read_reset       <= '0;
      end else begin
        slot_entry       <= bridge_entry;
        nominal_entry    <= slot_entry;
        early_entry      <= nominal_entry;
        rise_nominal     <= rise_late;
        rise_early       <= rise_nominal;
        realigned_now    <= realigned_late;
        realigned_before <= realigned_now;
        read_reset       <= {LINKS{slot_entry[0].train_start || nominal_entry[0].train_start}}
                          | realigned_late;

        // A relock at the link's own rise is a rise whatever the entry before it, which is LOST
        // while the receiver holds a tie.
        for (int link = 0; link < LINKS; link++) begin
          rise_late[link]      <= bridge_entry[link].kind == KIND_PIXEL
                               && (slot_entry[link].kind == KIND_IDLE
                                   || bridge_entry[link].event_code == LINK_EVENT_REALIGNED);
          realigned_late[link] <= bridge_entry[link].event_code == LINK_EVENT_REALIGNED;
        end
      end
    end
  end

  // RAW SLOT KINDS
  logic [2:0][LINKS-1:0] raw_pixel;   // index 0 late, 1 nominal, 2 early
  logic [2:0][LINKS-1:0] raw_idle;
  logic [2:0][LINKS-1:0] raw_counted;
  logic                  slot_restart;
  logic                  restart_before;  // train start in raw slot k-2

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      raw_pixel[0][link]     = slot_entry[link].kind == KIND_PIXEL;
      raw_pixel[1][link]     = nominal_entry[link].kind == KIND_PIXEL;
      raw_pixel[2][link]     = early_entry[link].kind == KIND_PIXEL;
      raw_idle[0][link]      = slot_entry[link].kind == KIND_IDLE;
      raw_idle[1][link]      = nominal_entry[link].kind == KIND_IDLE;
      raw_idle[2][link]      = early_entry[link].kind == KIND_IDLE;
      raw_counted[0][link]   = slot_entry[link].kind != KIND_LOST;
      raw_counted[1][link]   = nominal_entry[link].kind != KIND_LOST;
      raw_counted[2][link]   = early_entry[link].kind != KIND_LOST;
    end
    slot_restart   = nominal_entry[0].train_start;
    restart_before = early_entry[0].train_start;
  end

`ifndef SYNTHESIS
  // BRIDGE LOCKSTEP
  // Train start bits that differ between links mean the bridges are out of step.
  logic [LINKS-1:0] slot_train_start;

  always_comb
    for (int link = 0; link < LINKS; link++) slot_train_start[link] = slot_entry[link].train_start;

  always_ff @(posedge clk_core)
    if (rst_core_n && slot_valid)
      assert (slot_train_start == '0 || slot_train_start == '1)
        else $error("frame store: train start bits %b differ between links", slot_train_start);
`endif

  // ALIGNER STATE
  align_state_e           align_state;
  logic [SLOT_BITS-1:0]   slot_count;
  logic                   count_at_last;   // slot_count is LAST_SLOT
  logic [15:0]            frame_next;      // number of the next frame that starts
  logic [15:0]            next_below;      // frame_next - 1, kept as a register off the start path
  logic [15:0]            frame_below;     // frame_number - 1, the same
  logic [15:0]            frame_number;
  logic [15:0]            train_number;
  logic                   train_seen;
  logic [15:0]            train_frames;
  logic                   frame_written;
  logic                   frame_half;
  logic [LINKS-1:0]       present;
  logic [LINKS-1:0]       flagged;         // unconfirmed links of this frame
  logic [LINKS-1:0]       eligible;
  logic [LINKS-1:0]       confirmed;
  logic [LINKS-1:0]       read_late;       // read one raw slot after the nominal one
  logic [LINKS-1:0]       read_early;      // one raw slot before
  logic                   closing_written; // frame waiting for its check slot
  logic                   closing_half;
  logic [LINKS-1:0]       closing_present;
  logic [LINKS-1:0]       closing_flag;
  logic [LINKS-1:0]       eligible_next;
  logic [LINKS-1:0]       kept_next;       // links that stay confirmed after the last slot
  logic                   provisional;     // frame started with no confirmed link eligible
  logic                   provisional_open; // same, while a rise may restart it
  logic                   cut_open;        // past the slots after a start where a rise is ignored
  logic                   present_none;    // every link absent from the frame so far
  logic                   doubtful;        // frame may hold the return from a dropout
  logic                   span_long;       // over one period past the last start
  logic                   frame_left;      // last frame ended with no link PIXEL
  logic                   on_grid;         // slot where a rise may restart a provisional frame
  logic                   full_run;        // the links showed a gap right after a whole frame
  logic [1:0]             run_offset;      // number begun by their last common rise, less the
                                           // frame number, from -1 (or less) to 1
  logic                   span_half;       // half a period or more past the grid slot of the number
  logic                   second_provisional;
  logic                   second_measured; // second frame of a train with a measured period
  logic                   grid_loose;      // measured period two slots or more over a frame
  logic                   restart_open;    // a rise may restart or cut the frame here
  logic                   grid_open;       // a start after the first may be taken here
  logic                   grid_force;      // grid slot that forces a start
  logic                   grid_held;       // last frame ended with no link PIXEL
  logic                   follows_end;     // last slot started a frame right after a frame end
  logic [LINKS-1:0]       forced_corrected; // links that a forced start in the aligner corrects
  logic [LINKS-1:0]       realigned_taken; // late realigned events that a correction took
  logic [LINKS-1:0]       taken_before;    // same, one slot earlier
  logic [2:0][LINKS-1:0]  staged_raw_pixel;

  // LINK READ AHEAD
  // The read state that the slot will meet, from the registers and the train starts, realigned
  // events and losses of signal that the aligner has not yet seen. A loss in the slot before is
  // taken from the raw kind of a link read off its nominal slot, which needs no aligner logic.
  // The changes at a frame start are missed here for one slot, which is always inside that frame
  // and decides only the restart of a forced start. There a link that the start found lost is
  // still read at its old slot, which matters only for a link read off its nominal slot. The
  // aligner may or may not have taken the slot before yet, so a realigned event there is ignored
  // when either of the last two slots took it.
  logic [LINKS-1:0] realigned_past;
  logic [LINKS-1:0] ahead_confirmed;
  logic [LINKS-1:0] ahead_lost_late;
  logic [LINKS-1:0] ahead_lost_early;
  logic [LINKS-1:0] ahead_late;
  logic [LINKS-1:0] ahead_early;
  logic [LINKS-1:0] slot_pixel;
  logic [LINKS-1:0] slot_idle;
  logic [LINKS-1:0] slot_counted;
  logic [LINKS-1:0] slot_rise;

  always_comb begin
    realigned_past  = realigned_before & ~realigned_taken & ~taken_before;
    ahead_confirmed = ({LINKS{slot_restart}}
                       | ((confirmed | {LINKS{restart_before}}) & ~realigned_past))
                    & ~realigned_now;
    ahead_lost_late  = {LINKS{align_state == IN_FRAME}} & read_late & ~staged_raw_pixel[0];
    ahead_lost_early = {LINKS{align_state == IN_FRAME}} & read_early & ~staged_raw_pixel[2];
    ahead_late      = read_late & ~read_reset & ~realigned_past & ~ahead_lost_late;
    ahead_early     = read_early & ~read_reset & ~realigned_past & ~ahead_lost_early;
    for (int link = 0; link < LINKS; link++) begin
      if (ahead_late[link]) begin
        slot_pixel[link]   = raw_pixel[0][link];
        slot_idle[link]    = raw_idle[0][link];
        slot_counted[link] = raw_counted[0][link];
        slot_rise[link]    = rise_late[link];
      end else if (ahead_early[link]) begin
        slot_pixel[link]   = raw_pixel[2][link];
        slot_idle[link]    = raw_idle[2][link];
        slot_counted[link] = raw_counted[2][link];
        slot_rise[link]    = rise_early[link];
      end else begin
        slot_pixel[link]   = raw_pixel[1][link];
        slot_idle[link]    = raw_idle[1][link];
        slot_counted[link] = raw_counted[1][link];
        slot_rise[link]    = rise_nominal[link];
      end
    end
  end

  // START RULE LOOKAHEAD
  // The start rules are evaluated while the slot is still in the delay line, against the aligner
  // state that the slot will meet one cycle later. They are counted both over the confirmed
  // eligible links and over all eligible links, and the second count is used when no confirmed
  // link is eligible. The rise over all eligible links also restarts or ends an open frame.
  //
  // A forced start can be restarted in the very next slot, which this lookahead evaluates before
  // the start has moved the links it corrects. A link corrected one slot late would show its rise
  // again there, so the links that the start may correct are left out of the count.
  logic [LINKS-1:0] eligible_ahead;
  logic [LINKS-1:0] confirmed_ahead;
  logic [LINKS-1:0] rising;
  logic             some_confirmed;
  logic             rise_confirmed;
  logic             follow_confirmed;
  logic             rise_all;
  logic             follow_all;
  logic             rise_ahead;
  logic             follow_ahead;

  always_comb begin
    // Slot 0 of a train follows all-IDLE slots between frames, with every link eligible.
    eligible_ahead  = slot_restart ? '1 : eligible_next;
    confirmed_ahead = (slot_restart ? '1 : eligible_next & kept_next) & ahead_confirmed;
    rising          = slot_restart ? slot_pixel : slot_rise;
    some_confirmed  = confirmed_ahead != '0;

    // Rising links are a subset of the live ones, so an equal count is the smaller threshold.
    rise_confirmed   = rule_rise(confirmed_ahead & rising, confirmed_ahead & slot_counted);
    follow_confirmed = rule_follow(confirmed_ahead & slot_idle, confirmed_ahead & slot_pixel);
    rise_all         = rule_rise(eligible_ahead & rising & ~forced_corrected,
                                 eligible_ahead & slot_counted);

    // Links that are all unconfirmed must also follow in the next raw slot, because a group
    // relocked one word late is still PIXEL in the first slot after its frame end.
    follow_all = rule_follow(eligible_ahead & slot_idle, eligible_ahead & slot_pixel)
              && rule_follow(eligible_ahead & raw_idle[0], eligible_ahead & raw_pixel[0]);

    rise_ahead   = some_confirmed ? rise_confirmed : rise_all;
    follow_ahead = some_confirmed ? follow_confirmed : follow_all;
  end

  function automatic logic rule_rise(logic [LINKS-1:0] rise_set, logic [LINKS-1:0] live_set);
    logic [4:0] rise_count = 5'($countones(rise_set));
    logic [4:0] live_count = 5'($countones(live_set));
    return rise_count != 0 && (rise_count >= 5'd3 || rise_count == live_count);
  endfunction

  // No more IDLE than PIXEL links, counted as pixel + (16 - idle) >= 16 to save the comparator.
  function automatic logic rule_follow(logic [LINKS-1:0] idle_set, logic [LINKS-1:0] pixel_set);
    logic [5:0] balance = 6'($countones({pixel_set, ~idle_set}));
    return balance >= 6'(LINKS);
  endfunction

  // ALIGNER REGISTER
  // The aligner runs one cycle behind the delay line. bridge_ready, frames_per_train and
  // frame_period are delayed with the slot, so a link reset still drops the slot held when it
  // came. The aligner keeps all three raw slots of every link, because a link corrected at a frame
  // start is read from another slot from the next slot on.
  logic                         staged_valid;
  logic                         staged_ready;
  logic [15:0]                  staged_frames;
  logic [15:0]                  staged_period;
  logic [LINKS-1:0]             staged_pixel;     // as read ahead, for the eligible links
  logic                         staged_any_pixel;
  logic                         staged_restart;
  logic                         staged_rise;
  logic                         staged_follow;
  logic                         staged_rise_all;
  logic                         staged_confirmed;   // a confirmed link is eligible
  logic [LINKS-1:0]             staged_realigned;
  logic [LINKS-1:0]             staged_realigned_late;
  logic [2:0][LINKS-1:0]        staged_raw_idle;
  logic [2:0][LINKS-1:0]        staged_raw_rise;
  logic [2:0][LINKS-1:0][8:0]   staged_data;
  link_event_e [LINKS-1:0]      staged_event;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) staged_valid <= 1'b0;
    else             staged_valid <= slot_valid;
    staged_ready  <= bridge_ready;
    staged_frames <= frames_per_train;
    staged_period <= frame_period;
    if (slot_valid) begin
      staged_pixel       <= slot_pixel;
      staged_any_pixel   <= |slot_pixel;
      staged_restart     <= slot_restart;
      staged_rise        <= rise_ahead;
      staged_follow      <= follow_ahead;
      staged_rise_all    <= rise_all;
      staged_confirmed   <= some_confirmed;
      staged_realigned   <= realigned_now;
      staged_realigned_late <= realigned_late;
      staged_raw_pixel   <= raw_pixel;
      staged_raw_idle    <= raw_idle;
      staged_raw_rise    <= {rise_early, rise_nominal, rise_late};
      for (int link = 0; link < LINKS; link++) begin
        staged_data[0][link] <= slot_entry[link].pixel;
        staged_data[1][link] <= nominal_entry[link].pixel;
        staged_data[2][link] <= early_entry[link].pixel;
        staged_event[link]   <= nominal_entry[link].event_code;
      end
    end
  end

  // LINK READ
  // A train start confirms every link and reads it at its nominal slot. A realigned event or a
  // loss of signal then makes its link unconfirmed and reads it at its nominal slot again. An
  // unconfirmed link is compared with a frame start by its rise in the raw slots around it,
  // nominal first, then early. A relock that lands one slot late is such a rise, and its realigned
  // event must then leave the correction that it fed in place.
  //
  // Without a gap before a start, a rise next to it only ends a dropout, so a start right after a
  // frame end corrects no link. A restart in the slot after such a start ignores the rise in that
  // start slot for the same reason.
  logic [LINKS-1:0] realigned_kept;
  logic [LINKS-1:0] confirmed_now;
  logic [LINKS-1:0] late_now;
  logic [LINKS-1:0] early_now;
  logic [LINKS-1:0] pixel_now;
  logic [LINKS-1:0] idle_now;
  logic [LINKS-1:0] rise_now;
  logic [LINKS-1:0] candidate_late;
  logic [LINKS-1:0] candidate_early;
  logic [LINKS-1:0] candidate;
  logic [LINKS-1:0] rise_before;
  logic [LINKS-1:0] data_late;
  logic [LINKS-1:0] data_early;
  logic             correction_open;

  always_comb begin
    realigned_kept  = staged_realigned & ~realigned_taken;
    confirmed_now   = (confirmed | {LINKS{staged_restart}}) & ~realigned_kept;
    late_now        = read_late & ~realigned_kept & ~{LINKS{staged_restart}};
    early_now       = read_early & ~realigned_kept & ~{LINKS{staged_restart}};
    rise_before     = staged_raw_rise[2] & ~{LINKS{follows_end}};
    candidate_early = ~staged_raw_rise[1] & rise_before;
    candidate_late  = ~staged_raw_rise[1] & ~rise_before & staged_raw_rise[0];
    candidate       = staged_raw_rise[1] | staged_raw_rise[0] | rise_before;

    for (int link = 0; link < LINKS; link++) begin
      if (late_now[link]) begin
        pixel_now[link] = staged_raw_pixel[0][link];
        idle_now[link]  = staged_raw_idle[0][link];
        rise_now[link]  = staged_raw_rise[0][link];
      end else if (early_now[link]) begin
        pixel_now[link] = staged_raw_pixel[2][link];
        idle_now[link]  = staged_raw_idle[2][link];
        rise_now[link]  = staged_raw_rise[2][link];
      end else begin
        pixel_now[link] = staged_raw_pixel[1][link];
        idle_now[link]  = staged_raw_idle[1][link];
        rise_now[link]  = staged_raw_rise[1][link];
      end
    end

    // Between frames, and in a provisional frame that a rise may restart, the pixels of an
    // unconfirmed link are read as if it were corrected in this slot, which keeps the start
    // decision off the data path. Such a link was IDLE inside the provisional frame, so it is
    // absent unless the frame restarts here.
    correction_open = (align_state != IN_FRAME && align_state != AFTER_END) || restart_open;
    data_late  = (confirmed_now & late_now) | (~confirmed_now & candidate_late & {LINKS{correction_open}});
    data_early = (confirmed_now & early_now) | (~confirmed_now & candidate_early & {LINKS{correction_open}});

    // Corrections of a possible forced start, for the lookahead
    forced_corrected = {LINKS{staged_valid && grid_force && !staged_restart && align_state == BETWEEN}}
                     & ~confirmed_now & candidate;
  end

  // HALF TABLE
  half_state_e [1:0]      half_state;
  logic [1:0][15:0]       half_train;
  logic [1:0][15:0]       half_frame;
  logic [1:0][LINKS-1:0]  half_present;
  logic [1:0][LINKS-1:0]  half_unconfirmed;
  logic                   write_pointer;
  logic                   read_pointer;
  logic                   reading_half;

  // FRAME DECISIONS
  logic                   slot_active;
  logic                   restart;
  logic                   in_frame;
  logic                   after_end;
  logic                   link_abandon;
  logic                   abandon_half;
  logic [15:0]            frame_count_now;
  logic                   frames_left;
  logic                   start;
  logic                   start_rule;      // rise or follow rule met
  logic                   start_forced;    // grid slot that no rule start takes
  logic                   reopen;
  logic                   reopen_next;     // rise that holds the next frame number
  logic                   rise_restarts;   // a rise here restarts or cuts the frame
  logic                   cut;             // the frame ends at a rise that starts the next one
  logic                   no_gap;          // start right after a frame end with a measured gap
  logic                   provisional_start;
  logic                   frame_begin;
  logic                   correcting;      // start with a gap before it, or reopen
  logic                   skip;            // next slot counts a frame that was not seen
  logic                   renumber;        // the links' fall lowers the frame number by one
  logic                   claim;
  logic                   claim_half;
  logic                   drop;
  logic                   frame_slot;
  logic [SLOT_BITS-1:0]   slot_index;
  logic                   last;
  logic                   count_end;       // last slot by count, a restart there included
  logic                   train_done;
  logic                   written_now;
  logic                   half_now;
  logic [LINKS-1:0]       needed_now;
  logic [LINKS-1:0]       lost_now;
  logic [LINKS-1:0]       present_now;
  logic [LINKS-1:0]       start_present;
  logic [LINKS-1:0]       corrected;
  logic [LINKS-1:0]       flag_now;
  logic                   closing_done;
  logic                   complete;
  logic                   complete_written;
  logic                   complete_half;
  logic [LINKS-1:0]       complete_present;
  logic [LINKS-1:0]       complete_flag;

  always_comb begin
    slot_active = staged_valid && staged_ready;
    restart     = slot_active && staged_restart;
    in_frame    = align_state == IN_FRAME;
    after_end   = align_state == AFTER_END;

    // A link reset, or a train start inside a frame, abandons the frame being written. A frame
    // still waiting for its check slot is abandoned by a link reset only, because a train start
    // in that slot serves as the check.
    link_abandon = ((!staged_ready || restart) && in_frame && frame_written)
                || (!staged_ready && after_end && closing_written);
    abandon_half = after_end ? closing_half : frame_half;

    // Compare before the train start mux, which keeps the mux off the carry chain.
    frame_count_now = restart ? 16'd0 : frame_next;
    train_done      = frame_next >= train_frames;
    frames_left     = restart ? staged_frames != 16'd0 : !train_done;
    // With a set period every start after the first of the train must fall on the grid, and a
    // grid slot that no frame takes starts one anyway.
    start_rule   = (after_end && !restart ? staged_follow
                                          : (restart || align_state == BETWEEN) && staged_rise)
                && (restart || grid_open);
    start_forced = !restart && grid_force && (after_end || align_state == BETWEEN) && !start_rule;
    // A rise inside a provisional frame starts it again in the same half, and with a measured gap
    // so does a rise inside a frame in doubt that every link has left. Half a period or more after
    // the grid slot of the frame's number it holds the next frame of the ASICs, so the frame ends
    // there and the next one starts. A number past the train does neither, and a restart in the
    // second frame keeps the number. A rise off the grid that only the gap after a whole frame
    // allows goes by the links' last common rise instead, because the period is not the ASICs' own
    // there: it holds the frame after the one that rise began, so it keeps the number when that
    // rise began an earlier frame and cuts when it began this one or a later one.
    restart_open  = grid_loose ? provisional_open || (cut_open && doubtful && present_none && !second_measured)
                               : provisional_open && (on_grid || full_run);
    reopen_next   = !second_measured && (full_run && !on_grid && !grid_loose ? !run_offset[1] : span_half);
    rise_restarts = restart_open && staged_rise_all && !(reopen_next && train_done);
    reopen        = slot_active && in_frame && !restart && rise_restarts && !reopen_next;
    cut           = slot_active && in_frame && !restart && rise_restarts && reopen_next;
    start         = (slot_active && frames_left && (start_rule || start_forced)) || cut;
    frame_begin   = start || reopen;
    no_gap        = start && after_end && !restart && grid_loose && doubtful;

    // A frame started by the train start that abandoned the last one goes straight into the
    // abandoned half, which the table shows as FREE only one cycle later. A frame that found no
    // half FREE at its start checks again at each restart. It is dropped where it ends, is cut
    // or is abandoned without a half.
    claim      = (start || (reopen && !frame_written)) && (link_abandon || half_state[write_pointer] == FREE);
    claim_half = link_abandon ? abandon_half : write_pointer;

    provisional_start = start && !restart && ((after_end && !staged_confirmed) || start_forced);

    // A frame never starts in its own last slot, so the last slot is known without the start.
    frame_slot  = start || (slot_active && in_frame && !restart);
    slot_index  = frame_begin ? '0 : slot_count;
    count_end   = slot_active && in_frame && !restart && count_at_last;
    last        = count_end && !rise_restarts;
    written_now = start ? claim : frame_written || claim;
    half_now    = start || claim ? claim_half : frame_half;

    // A confirmed link must rise at a start between frames and at a restart, and be PIXEL at a
    // start right after a frame end and in every other slot of the frame. Failing that, it is
    // absent, loses its confirmation and is read at its nominal slot from the next slot on.
    needed_now = frame_begin && !after_end && !restart ? rise_now : pixel_now;
    lost_now   = {LINKS{frame_slot}} & confirmed_now & ~needed_now;

    // An unconfirmed link with a candidate is corrected and confirmed. In a frame that follows
    // the last without a gap it is present by its own kind and flagged.
    correcting    = (start && !after_end) || reopen;
    corrected     = {LINKS{correcting}} & ~confirmed_now & candidate;
    start_present = (confirmed_now & needed_now)
                  | (~confirmed_now & (after_end ? pixel_now : candidate));
    present_now   = frame_begin ? start_present : present & pixel_now;
    flag_now      = frame_begin ? (~confirmed_now & ~corrected) | {LINKS{no_gap}} : flagged;

    // The last frame of a train is complete at its last slot, a cut one at the cut with every
    // link absent, and any other one slot after its last. Without the gap after it in a train
    // with gaps, a frame can hold the return from a dropout, so its links are flagged.
    closing_done     = slot_active && after_end;
    complete         = closing_done || (last && train_done) || cut;
    complete_written = closing_done ? closing_written : cut ? frame_written : written_now;
    complete_half    = closing_done ? closing_half : cut ? frame_half : half_now;
    complete_present = closing_done ? closing_present & (start ? '1 : idle_now) : cut ? '0 : present_now;
    complete_flag    = closing_done ? closing_flag | {LINKS{no_gap}} : flag_now;
    drop             = (complete && !complete_written)
                    || ((!staged_ready || restart) && in_frame && !frame_written)
                    || (!staged_ready && after_end && !closing_written);

    // State met by the next slot
    eligible_next = eligible;
    kept_next     = '1;
    if (!staged_ready) begin
      eligible_next = '1;
    end else if (slot_active) begin
      if (restart) begin
        eligible_next = '1;
      end else if (count_end) begin
        // A restart in the last slot leaves these sets unused until the end of the restarted
        // frame, so the end test skips the restart to keep the rise off this path.
        eligible_next = staged_any_pixel ? staged_pixel : '1;
        kept_next     = staged_pixel;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !staged_ready) begin
      eligible        <= '1;
      confirmed       <= '1;
      read_late       <= '0;
      read_early      <= '0;
      realigned_taken <= '0;
      taken_before    <= '0;
    end else begin
      eligible <= eligible_next;
      if (slot_active) begin
        confirmed       <= (confirmed_now & ~lost_now) | corrected;
        read_late       <= (late_now & ~lost_now) | (corrected & candidate_late);
        read_early      <= (early_now & ~lost_now) | (corrected & candidate_early);
        realigned_taken <= corrected & candidate_late & staged_realigned_late;
        taken_before    <= realigned_taken;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      align_state      <= WAIT_TRAIN;
      slot_count       <= '0;
      count_at_last    <= 1'b0;
      frame_next       <= '0;
      next_below       <= '1;
      frame_number     <= '0;
      frame_below      <= '1;
      train_number     <= '0;
      train_seen       <= 1'b0;
      train_frames     <= 16'(FRAMES);
      frame_written    <= 1'b0;
      frame_half       <= 1'b0;
      present          <= '0;
      flagged          <= '0;
      provisional      <= 1'b0;
      provisional_open <= 1'b0;
      cut_open         <= 1'b0;
      present_none     <= 1'b0;
      doubtful         <= 1'b0;
      frame_left       <= 1'b0;
      follows_end      <= 1'b0;
      closing_written  <= 1'b0;
      closing_half     <= 1'b0;
      closing_present  <= '0;
      closing_flag     <= '0;
    end else if (!staged_ready) begin
      align_state      <= WAIT_TRAIN;
      frame_written    <= 1'b0;
      provisional      <= 1'b0;
      provisional_open <= 1'b0;
      follows_end      <= 1'b0;
      closing_written  <= 1'b0;
    end else if (slot_active) begin
      follows_end <= start && after_end;

      if (after_end) begin
        closing_written <= 1'b0;
        align_state     <= BETWEEN;
      end

      if (restart) begin
        train_number     <= train_seen ? train_number + 16'd1 : 16'd0;
        train_seen       <= 1'b1;
        train_frames     <= staged_frames;
        frame_next       <= '0;
        next_below       <= '1;
        frame_written    <= 1'b0;
        provisional      <= 1'b0;
        provisional_open <= 1'b0;
        align_state      <= BETWEEN;
      end

      if (start) begin
        frame_next    <= frame_count_now + 16'd1;
        next_below    <= frame_count_now;
        frame_number  <= frame_count_now;
        frame_below   <= restart ? 16'hFFFF : next_below;
        frame_written <= claim;
        frame_half    <= claim_half;
      end else if (skip) begin
        frame_next    <= frame_next + 16'd1;
        next_below    <= frame_next;
      end else if (renumber) begin
        frame_next    <= next_below;
        next_below    <= next_below - 16'd1;
        frame_number  <= frame_below;
        frame_below   <= frame_below - 16'd1;
      end
      if (claim && !start) begin
        frame_written <= 1'b1;
        frame_half    <= claim_half;
      end

      if (frame_slot) begin
        slot_count    <= slot_index + 1'b1;
        count_at_last <= !frame_begin && slot_count == LAST_SLOT - 1'b1;
        present       <= present_now;
        present_none  <= present_now == '0;
        flagged       <= flag_now;
        if (frame_begin) begin
          provisional      <= provisional_start;
          provisional_open <= start_forced;
          cut_open         <= start_forced;
          doubtful         <= reopen || cut || start_forced || (after_end ? doubtful : span_long || frame_left);
        end else begin
          provisional      <= provisional && !last;
          provisional_open <= provisional && !last;
          cut_open         <= !last;
        end
        if (last) frame_left <= !staged_any_pixel;
        if (!last) begin
          align_state <= IN_FRAME;
        end else if (train_done) begin
          align_state <= WAIT_TRAIN;
        end else begin
          align_state     <= AFTER_END;
          closing_written <= written_now;
          closing_half    <= half_now;
          closing_present <= present_now;
          closing_flag    <= flag_now;
        end
      end
    end
  end

  // FRAME NUMBERS
  // The number advances by the frames that the ASICs sent unseen, counted from the slots since the
  // last start against the spacing of the first two frames of the train, or against the set
  // period. The span is the distance that the next slot will have from the last start, less one
  // period per frame counted unseen, and a frame is counted when the next slot is 1.5 periods
  // away, rounded up.
  localparam int SPAN_BITS = 24;

  logic [SPAN_BITS-1:0] span;
  logic [SPAN_BITS-1:0] period;
  logic [SPAN_BITS-1:0] period_half;     // period / 2 rounded up
  logic [SPAN_BITS-1:0] period_last;     // period - 1
  logic [SPAN_BITS-1:0] half_last;       // span one slot before half a period past the grid slot
  logic [SPAN_BITS-1:0] start_half_last;
  logic [SPAN_BITS-1:0] begin_half_last; // half_last of a start
  logic [SPAN_BITS-1:0] fall_half_last;  // half_last of the grid slot one frame before a fall
  logic [SPAN_BITS-1:0] fall_bound;      // slot of the frame below which a fall lowers the number
  logic                 renumbered;      // the frame took a lower number at the links' fall
  logic                 fall_wraps_half; // the slot after a lower number is half a period past its grid slot
  logic                 fall_half_now;   // the slot that lowers the number is half a period past it
  logic [SPAN_BITS-1:0] skip_at;         // span one slot before 1.5 periods
  logic                 period_known;
  logic                 period_fixed;    // set period in force for this train
  logic                 period_given;    // set period at least one frame long

  // A period shorter than a frame cannot be the ASICs' own, and is measured instead.
  assign period_given = staged_period >= 16'(M * M);
  logic                 first_started;   // first frame of the train has started

  // A set period is known before the first start, when the span still counts from the last train.
  assign skip = slot_active && !restart && !frame_begin && period_known && first_started
             && !train_done && span == skip_at;

  // A start stands for the grid slot one period past the last start for every number it takes, and
  // one that a rise starts by ending a frame one period past that frame's grid slot. Half a period
  // is counted from there, which keeps a start off the grid from moving the next number.
  // The bound is kept as a signed distance, because a start or a restart can already be half a
  // period or more past the grid slot when it sets it.
  assign start_half_last = (period_last >> 1) + period - span;
  assign begin_half_last = cut || (after_end && doubtful && grid_loose) || renumbered ? half_last + period - span
                                                                                    : start_half_last;
  assign fall_half_last  = span - SPAN_BITS'(M * M + 1) + (period_last >> 1);
  assign fall_wraps_half = (period_last >> 1) <= SPAN_BITS'(M * M + 1);
  assign fall_half_now   = (period_last >> 1) <= SPAN_BITS'(M * M);

  // The derived bounds lag the period by two cycles, while the span is still near 1.
  always_ff @(posedge clk_core) begin
    period_half <= (period >> 1) + SPAN_BITS'(period[0]);
    skip_at     <= period + period_half - 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !staged_ready) begin
      span               <= '0;
      span_half          <= 1'b0;
      span_long          <= 1'b0;
      half_last          <= '1;
      renumbered         <= 1'b0;
      period             <= '0;
      period_known       <= 1'b0;
      period_fixed       <= 1'b0;
      first_started      <= 1'b0;
      second_provisional <= 1'b0;
      second_measured    <= 1'b0;
    end else if (slot_active) begin
      if (restart) begin
        period_known       <= period_given;
        period_fixed       <= period_given;
        first_started      <= 1'b0;
        second_provisional <= 1'b0;
        second_measured    <= 1'b0;
        if (period_given) period <= SPAN_BITS'(staged_period);
      end

      if (start || restart) renumbered <= 1'b0;
      else if (renumber) renumbered <= 1'b1;

      if (start) begin
        span          <= SPAN_BITS'(1);
        span_half     <= $signed(begin_half_last) <= 0;
        span_long     <= 1'b0;
        half_last     <= begin_half_last;
        first_started <= 1'b1;
        if (first_started && !period_known && !restart) begin
          period             <= span;
          period_known       <= 1'b1;
          second_provisional <= provisional_start;
          second_measured    <= 1'b1;
        end else begin
          second_provisional <= 1'b0;
          second_measured    <= 1'b0;
        end
      end else if (reopen) begin
        // A restart keeps the grid slot of its number, so half a period stays counted from there.
        // The second frame of a train restarts only once, so it never uses the moved bound.
        span               <= SPAN_BITS'(1);
        span_half          <= span_half || span == half_last;
        span_long          <= 1'b0;
        half_last          <= half_last - span;
        second_provisional <= 1'b0;
        if (second_provisional) period <= period + span;
      end else if (skip) begin
        span      <= period_half;
        span_half <= 1'b1;
        span_long <= 1'b1;
      end else if (renumber) begin
        // The grid slot is now one frame before the fall, so the next slot is M * M + 2 past it.
        span      <= span + 1'b1;
        span_half <= fall_wraps_half;
        span_long <= span_long || span == period;
        half_last <= fall_half_last;
      end else if (~&span) begin
        span      <= span + 1'b1;
        span_half <= span_half || span == half_last;
        span_long <= span_long || span == period;
      end
    end
  end

  // FRAME GRID
  // Without a gap after the first frame, or with a set period, a provisional frame restarts only
  // within one slot of a whole number of periods, at least one, from the last start that was
  // neither provisional nor a restart. Otherwise the return of every link from a common dropout
  // would move the frame off the ASICs' grid. With a measured gap of two slots or more the later
  // gaps may differ from it, so any rise restarts the frame. A wrong restart there meets the gap
  // after the ASICs' frame before its own end. The phase is the distance of the next slot from
  // the grid base modulo the period.
  //
  // With a set period the grid also gates every start after the first of the train, and a slot
  // exactly a whole number of periods from the base forces one. Both flags are registered for the
  // next slot to keep them off the start decision path.
  logic [SPAN_BITS-1:0] grid_phase;
  logic [SPAN_BITS-1:0] grid_phase_count;
  logic                 grid_passed;     // a whole period has passed
  logic                 grid_passed_count;
  logic                 grid_wrap;
  logic                 grid_base;
  logic                 grid_period;     // period set or moved, one period from the base
  logic                 grid_point_count; // next slot a whole number of periods from the base
  logic                 on_grid_count;
  logic                 grid_fixed_next; // set period and a first start, for the next slot
  logic                 held_next;
  logic                 fall_wraps;      // period of at most M * M + 2 slots
  logic [SPAN_BITS-1:0] fall_phase;      // phase of the next slot from a grid base moved by a fall
  logic                 fall_on_grid;

  always_ff @(posedge clk_core) begin
    period_last <= period - 1'b1;
    grid_loose  <= period_known && !period_fixed && period > SPAN_BITS'(M * M + 1);
  end

  always_comb begin
    grid_base         = start && !provisional_start;
    grid_period       = (start && first_started && !period_known && !restart)
                     || (reopen && second_provisional);
    grid_wrap         = grid_phase == period_last;
    grid_phase_count  = grid_wrap ? '0 : grid_phase + 1'b1;
    grid_passed_count = grid_passed || grid_wrap;
    grid_point_count  = grid_passed_count && grid_phase_count == '0;
    on_grid_count     = (grid_passed_count && grid_phase_count <= SPAN_BITS'(1))
                     || grid_phase_count == period_last;
    grid_fixed_next   = (restart ? period_given : period_fixed)
                     && (start || (first_started && !restart));

    // A frame that every link left before its end is no legal traffic, so the next grid slot
    // starts a frame as with a set period.
    held_next         = !restart && !start && (last ? period_known && !staged_any_pixel : grid_held);
    fall_wraps        = period <= SPAN_BITS'(M * M + 2);
    fall_phase        = fall_wraps ? SPAN_BITS'(M * M + 2) - period : SPAN_BITS'(M * M + 2);
    fall_on_grid      = (fall_wraps && fall_phase <= SPAN_BITS'(1)) || fall_phase == period_last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !staged_ready) begin
      grid_phase  <= '0;
      grid_passed <= 1'b0;
      on_grid     <= 1'b0;
      grid_open   <= 1'b1;
      grid_force  <= 1'b0;
      grid_held   <= 1'b0;
    end else if (slot_active) begin
      grid_held <= held_next;

      if (grid_base) begin
        grid_phase  <= SPAN_BITS'(1);
        grid_passed <= 1'b0;
        on_grid     <= grid_loose;
        grid_open   <= !grid_fixed_next;
        grid_force  <= 1'b0;
      end else if (grid_period) begin
        grid_phase  <= SPAN_BITS'(1);
        grid_passed <= 1'b1;
        on_grid     <= 1'b1;
        grid_open   <= 1'b1;
        grid_force  <= 1'b0;
      end else if (renumber) begin
        // The grid moves to one frame before the fall, so the next slot is M * M + 2 past its base.
        // A measured period is at least one frame, so that is at most one period past it, and the
        // period is never set here.
        grid_phase  <= fall_phase;
        grid_passed <= fall_wraps;
        on_grid     <= fall_on_grid || grid_loose;
        grid_open   <= 1'b1;
        grid_force  <= held_next && fall_wraps && fall_phase == '0;
      end else begin
        grid_phase  <= grid_phase_count;
        grid_passed <= grid_passed_count;
        on_grid     <= on_grid_count || grid_loose;
        grid_open   <= !grid_fixed_next || on_grid_count;
        grid_force  <= (grid_fixed_next || held_next) && grid_point_count;
      end
    end
  end

  // GAP AFTER A WHOLE FRAME
  // Without a measured gap, a rise off the grid restarts a provisional frame only once the links
  // have fallen idle exactly one frame after their last common rise. That shows a gap which the
  // measured period does not hold, where a dropout return rarely falls one frame after a rise.
  localparam int RUN_BITS = SLOT_BITS + 1;
  localparam logic [RUN_BITS-1:0] RUN_FULL = RUN_BITS'(M * M);

  logic [RUN_BITS-1:0] run_count;      // slots since the last common rise, up to a frame
  logic [LINKS-1:0]    eligible_now;
  logic                common_rise;
  logic                more_idle;
  logic                idle_before;    // more eligible links IDLE than PIXEL in the slot before

  always_comb begin
    eligible_now = staged_restart ? '1 : eligible;
    common_rise  = rule_rise(eligible_now & rise_now, eligible_now & (pixel_now | idle_now));
    more_idle    = !rule_follow(eligible_now & idle_now, eligible_now & pixel_now);
  end

  // The number of the ASIC frame that a common rise begins is the next one between frames and from
  // half a period past the grid slot of the frame's number, else the current one. In the slot
  // that lowers the frame's number the grid slot is the moved one. It is kept
  // against the frame number, so every later start takes off the numbers it advanced, one plus
  // one per frame counted unseen. Only the signs of -1 and below are told apart.
  logic skipped;                       // a frame counted unseen since the last start

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !staged_ready) begin
      run_offset <= 2'b11;
      skipped    <= 1'b0;
    end else if (slot_active) begin
      if (start) skipped <= 1'b0;
      else if (skip) skipped <= 1'b1;
      if (restart)
        run_offset <= common_rise && start ? 2'b00 : 2'b11;
      else if (common_rise)
        run_offset <= frame_begin ? 2'b00 : in_frame ? {1'b0, renumber ? fall_half_now : span_half} : 2'b01;
      else if (start)
        run_offset <= skipped || run_offset[1] ? 2'b11 : run_offset - 1'b1;
    end
  end

  // FALL INSIDE A FRAME AT A RETURN
  // A frame that a rise started after counting a frame that no link showed can hold the return of
  // every link from a dropout inside the ASICs' frame before that number. The gap after that ASIC
  // frame then falls inside it, and the ASIC frame began one frame before the links' fall. The
  // number taken from there is one lower when the fall comes before the frame's slot
  // period / 2 + M * M - D, with D the span at its start, so the frame takes it. Its grid slot and
  // the base of the grid move to one frame before the fall, and the next start counts from that
  // grid slot, as after a cut. The first fall decides, unless the frame restarts or ends at a rise
  // in that slot. The number changes in the slot after the fall, which keeps the count of the
  // fall off the registers it changes, unless the frame restarts, ends or is cut there. The
  // number of the links' last common rise is kept against the frame number, so it moves with the
  // frame.
  logic                renumber_open;  // frame started at a rise after counting a frame unseen
  logic                fall_now;
  logic                fall_seen;
  logic                fall_take;      // the fall lowers the number from the next slot
  logic                renumber_due;   // same, registered for that slot
  logic [RUN_BITS-1:0] fall_age;       // slots since the links' last fall, up to a frame
  logic [RUN_BITS-1:0] fall_low;       // slot of the frame from which a fall may lower the number

  always_comb begin
    fall_now  = more_idle && !idle_before;
    fall_seen = slot_active && in_frame && !restart && renumber_open && fall_now;
    fall_take = fall_seen && !frame_begin && $signed(SPAN_BITS'(slot_count)) < $signed(fall_bound)
             && RUN_BITS'(slot_count) >= fall_low;
    renumber  = renumber_due && slot_active && in_frame && !restart && !frame_begin;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !staged_ready) begin
      renumber_open <= 1'b0;
      renumber_due  <= 1'b0;
      fall_age      <= RUN_FULL;
    end else if (slot_active) begin
      renumber_due <= fall_take;
      if (frame_begin)
        renumber_open <= start && !after_end && !start_forced && !restart && skipped && !period_fixed;
      else if (fall_seen)
        renumber_open <= 1'b0;
      if (restart)
        fall_age <= RUN_FULL;
      else if (fall_now)
        fall_age <= RUN_BITS'(1);
      else if (fall_age != RUN_FULL)
        fall_age <= fall_age + 1'b1;
    end
  end

  // The ASIC frame began one frame before the fall, and not before the links' last fall before
  // the start, because its rise would have started a frame otherwise.
  always_ff @(posedge clk_core) begin
    if (start) begin
      fall_bound <= period_half + SPAN_BITS'(M * M) - span;
      fall_low   <= RUN_FULL - fall_age;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !staged_ready) begin
      run_count   <= RUN_FULL;
      full_run    <= 1'b0;
      idle_before <= 1'b1;
    end else if (slot_active) begin
      idle_before <= more_idle;
      if (common_rise) begin
        run_count <= '0;
        full_run  <= 1'b0;
      end else if (restart) begin
        run_count <= RUN_FULL;
        full_run  <= 1'b0;
      end else if (run_count != RUN_FULL) begin
        run_count <= run_count + 1'b1;
        if (run_count == RUN_FULL - 1'b1 && more_idle && !idle_before && period_known && !period_fixed)
          full_run <= 1'b1;
      end
    end
  end

  // WRITE ADDRESS
  // Band 1 is turned by 180 degrees, which inverts the local row and column.
  logic [SIDE_BITS-1:0]       asic_row;
  logic [SIDE_BITS-1:0]       asic_column;
  logic [1:0][SIDE_BITS-1:0]  local_row;
  logic [1:0][SIDE_BITS-1:0]  local_column;
  logic [1:0][FB_ADDR_BITS-1:0] band_address;
  logic [1:0][1:0]            band_lane;
  logic [1:0][1:0][FB_PARTS-1:0] band_ram;
  logic                       write_strobe;

  always_comb begin
    asic_column     = slot_index[SLOT_BITS-1:SIDE_BITS];
    asic_row        = slot_index[SIDE_BITS-1:0];
    local_row[0]    = asic_row;
    local_column[0] = asic_column;
    local_row[1]    = ~asic_row;
    local_column[1] = ~asic_column;
    for (int band = 0; band < 2; band++) begin
      band_address[band] = FB_ADDR_BITS'({local_row[band][SIDE_BITS-2:0],
                                          local_column[band][SIDE_BITS-1:2]});
      band_lane[band]    = local_column[band][1:0];
      band_ram[band]     = '0;
      band_ram[band][half_now][local_row[band][SIDE_BITS-1]] = 1'b1;
    end
    write_strobe = frame_slot && written_now;
  end

  // FRAME BANKS
  for (genvar link = 0; link < LINKS; link++) begin : g_bank
    localparam int BAND = link / 8;

    // Every bank gets its own registered copy of the write slot, because the banks are spread
    // over the die. The keep stops synthesis from merging the copies back into one net.
    (* keep *) logic                          strobe_copy;
    (* keep *) logic [1:0][FB_PARTS-1:0]      ram_copy;
    (* keep *) logic [FB_ADDR_BITS-1:0]       address_copy;
    (* keep *) logic [1:0]                    lane_copy;
    logic [8:0]                               pixel_copy;

    (* keep *) always_ff @(posedge clk_core) begin
      if (!rst_core_n) strobe_copy <= 1'b0;
      else             strobe_copy <= write_strobe;
      ram_copy     <= band_ram[BAND];
      address_copy <= band_address[BAND];
      lane_copy    <= band_lane[BAND];
      if (data_late[link])       pixel_copy <= staged_data[0][link];
      else if (data_early[link]) pixel_copy <= staged_data[2][link];
      else                       pixel_copy <= staged_data[1][link];
    end

    roc_frame_bank u_bank (
      .clk_core,
      .rst_core_n,
      .write_strobe  (strobe_copy),
      .write_ram     (ram_copy),
      .write_address (address_copy),
      .write_lane    (lane_copy),
      .write_pixel   (pixel_copy),
      .read_half     (fb_rd_half),
      .read_enable   (fb_rd_en[link]),
      .read_address  (fb_rd_addr[link]),
      .read_data     (fb_rd_data[link])
    );
  end

  // FRAME END
  // The half turns FULL two cycles after the frame is complete, which is never before its last
  // RAM write through the bank copies.
  logic             end_seen;
  logic             end_seen_half;
  logic [LINKS-1:0] end_seen_present;
  logic [LINKS-1:0] end_seen_unconfirmed;
  logic             end_valid;
  logic             end_half;
  logic [LINKS-1:0] end_present;
  logic [LINKS-1:0] end_unconfirmed;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      end_seen  <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      end_seen  <= complete && complete_written;
      end_valid <= end_seen;
    end
    end_seen_half        <= complete_half;
    end_seen_present     <= complete_present;
    end_seen_unconfirmed <= complete_present & complete_flag;
    end_half             <= end_seen_half;
    end_present          <= end_seen_present;
    end_unconfirmed      <= end_seen_unconfirmed;
  end

  // HALF HANDOFF
  logic                take_ok;
  logic                release_ok;
  logic                abandon_ok;
  logic                whole_ok;
  half_state_e [1:0]   state_next;
  logic                write_pointer_next;
  logic                read_pointer_next;
  logic                reading_half_next;

  always_comb begin
    image_valid       = half_state[read_pointer] == FULL;
    image_half        = read_pointer;
    image_train       = half_train[read_pointer];
    image_frame       = half_frame[read_pointer];
    image_present     = half_present[read_pointer];
    image_unconfirmed = half_unconfirmed[read_pointer];

    take_ok    = image_take && image_valid;
    release_ok = image_release && half_state[reading_half] == READING;
    abandon_ok = release_ok && image_abandon;
    whole_ok   = release_ok && !image_abandon;

    state_next         = half_state;
    write_pointer_next = write_pointer;
    read_pointer_next  = read_pointer;
    reading_half_next  = reading_half;

    if (end_valid) state_next[end_half] = FULL;

    if (release_ok) state_next[reading_half] = FREE;

    if (take_ok) begin
      state_next[read_pointer] = READING;
      reading_half_next        = read_pointer;
      read_pointer_next        = !read_pointer;
    end

    // The abandoned half is written next, or the read pointer would lose step.
    if (link_abandon) begin
      state_next[abandon_half] = FREE;
      write_pointer_next       = abandon_half;
    end

    if (claim) begin
      state_next[claim_half] = WRITING;
      write_pointer_next     = !claim_half;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      half_state    <= {FREE, FREE};
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      reading_half  <= 1'b0;
    end else begin
      half_state    <= state_next;
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      reading_half  <= reading_half_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (claim) begin
      half_train[claim_half] <= restart ? (train_seen ? train_number + 16'd1 : 16'd0) : train_number;
      half_frame[claim_half] <= start ? frame_count_now : frame_number;
    end else if (renumber && frame_written) begin
      half_frame[frame_half] <= frame_below;
    end
    if (end_valid) begin
      half_present[end_half]     <= end_present;
      half_unconfirmed[end_half] <= end_unconfirmed;
    end
  end

  // OVERRUN FLAG
  // The crossbar may sample the next image in the cycle of a release, so an image copied whole
  // in that cycle already counts.
  logic        whole_valid;
  logic [15:0] whole_train;
  logic [15:0] whole_next;      // successor of the last image copied whole
  logic        successor_valid;
  logic [15:0] successor_train;
  logic [15:0] successor_frame;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      whole_valid <= 1'b0;
    end else if (whole_ok) begin
      whole_valid <= 1'b1;
      whole_train <= half_train[reading_half];
      whole_next  <= half_frame[reading_half] + 16'd1;
    end
  end

  always_comb begin
    successor_valid = whole_ok || whole_valid;
    successor_train = whole_ok ? half_train[reading_half] : whole_train;
    successor_frame = whole_ok ? half_frame[reading_half] + 16'd1 : whole_next;
    if (successor_valid && successor_train == image_train)
      image_overrun = image_frame != successor_frame;
    else
      image_overrun = image_frame != 16'd0;
  end

  // COPY TIME
  logic [1:0][19:0] half_age;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      half_age    <= '0;
      copy_valid  <= 1'b0;
      copy_cycles <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (end_valid && end_half == 1'(half))
          half_age[half] <= '0;
        else if ((half_state[half] == FULL || half_state[half] == READING) && ~&half_age[half])
          half_age[half] <= half_age[half] + 20'd1;
      end
      copy_valid <= release_ok;
      if (release_ok) copy_cycles <= half_age[reading_half];
    end
  end

  // EVENTS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_events <= '0;
    end else begin
      core_events                <= '0;
      core_events.frame_start    <= frame_begin;
      core_events.frame_end      <= complete;
      core_events.frame_drop     <= drop || link_abandon;
      core_events.frame_number   <= frame_number;
      core_events.started        <= frame_begin ? present_now : '0;
      core_events.completed      <= complete ? complete_present : '0;
      core_events.half_take      <= take_ok;
      core_events.half_release   <= release_ok;
      core_events.image_abandon  <= abandon_ok;
      for (int link = 0; link < LINKS; link++) begin
        core_events.link_locked[link]    <= slot_active && staged_event[link] == LINK_EVENT_LOCKED;
        core_events.link_lost[link]      <= slot_active && staged_event[link] == LINK_EVENT_LOST;
        core_events.link_realigned[link] <= slot_active && staged_event[link] == LINK_EVENT_REALIGNED;
      end
    end
  end

  // STATUS
  // The drop count lags by one cycle, which keeps the frame start decision off its carry chain.
  logic [1:0] drop_step;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_frames   <= '0;
      status_drops    <= '0;
      status_abandons <= '0;
      status_present  <= '0;
      status_unconfirmed <= '0;
      drop_step       <= '0;
    end else begin
      if (start)      status_frames   <= status_frames + 32'd1;
      drop_step    <= 2'(drop || link_abandon) + 2'(abandon_ok);
      status_drops <= status_drops + 32'(drop_step);
      if (abandon_ok) status_abandons <= status_abandons + 32'd1;
      if (complete) begin
        status_present     <= complete_present;
        status_unconfirmed <= complete_present & complete_flag;
      end
    end
  end

  assign status_train = train_number;

endmodule
