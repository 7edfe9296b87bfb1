Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below was shown with a failing case, and the plan was fixed before the RTL. A second
round of cases on the plan, and a review of the revised specification, added rows. The tests and
runs are named as they are in the repository. Where a row says open, it is also in the README's
known issues.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - All 12 read engines start each row at column group 0 and queue on one bank at a time, about
       1.1 reads per cycle, so a copy takes 288 to 309 us against 117 us.
     - high
     - Engine ``e`` starts at column group ``e mod 8`` and walks the banks cyclically, writing
       pieces at their offsets in the slot.
     - Crossbar testbench at ``M = 64`` asserting the copy-time bound (``tb/unit/crossbar``,
       ``sim64``); copy-time assertion on every image of the top-level testbench; full-size run
       (``make full-train``).
   * - R2
     - A word timer that counts time shifts every pixel after a 1-word gap, and 4-word gaps look
       like start-bit errors.
     - high
     - Frames start on rising links and last exactly ``M * M`` slots; an all-zero slot is idle, not
       an error; gaps are bounded by an assumed 1,280 words.
     - Scenario ``tb_gaps`` (gaps 0, 1 and 7); model tests ``aligner_*``.
   * - R3
     - A link dead at train start, or saturated, has no phase to relock to, and a search cannot pick
       among 10 phases.
     - high
     - Training measures each link's delay ``D`` on the test pattern; relock confirms the predicted
       phase; a search result must agree with the stored word offset; a never-trained link stays
       absent (known limitation).
     - Scenarios ``tb_link_lost`` (saturated pixels, rejoin within two frame times) and
       ``tb_untrained``; link unit testbench (``tb/unit/link``); model tests ``lock_*``. A false
       start bit before the train is not exercised: slot timing comes from the trained delay, so
       the idle before slot 0 is not searched.
   * - R4
     - A lane reset resends lane frames with a Gray jump, a core reset overflows the bridges, and a
       core soft reset resets its own acknowledge.
     - high
     - Every crossing resets from both sides and drops ready until both acknowledge; soft resets
       and reset status live in the host domain; the specification states what each domain reset
       discards.
     - Scenarios ``tb_reset_link``, ``tb_reset_core`` and ``tb_reset_lane``: each soft reset alone
       in mid-frame, reads while held, reads queued behind the release, frames bit-exact after it;
       unit testbenches ``tb/unit/lanes``, ``tb/unit/store`` and ``tb/unit/host``. The host domain
       resets only with the board.
   * - R5
     - With skewed links some writers drop frame ``f+2`` and others write it.
     - medium
     - One drop decision per frame for all 16 writers, which pop in lockstep.
     - Murphi models (``make model``); ``tb/unit/store`` drop and release-race tests; scenario
       ``tb_reset_lane_hold`` (lanes held 20 us, two frames dropped, overrun flag checked).
   * - R6
     - Failover at the crossbar leaves up to 8 lane frames stuck in the failed lane's buffer.
     - medium
     - Superseded by S4: the lane map sits before the encoders and switches between lane frames.
     - ``tb/unit/lanes`` map change with a lane frame in flight.
   * - R7
     - The thesis runs the links at half a 695 MHz ADC clock, which this device cannot make.
     - medium
     - The 175 MHz pair feeds a x4 clock multiplier on the board; assumed figure of the ASIC
       budget and a parameter of the ASIC model.
     - *Interface timing budgets*; ASIC model of the top-level testbench.
   * - R8
     - 33 trace events in 3 cycles at each frame boundary lose about 30.
     - medium
     - One entry per frame boundary with link masks, and a 16-entry event FIFO; a lost event is
       counted.
     - ``tb/unit/host`` trace burst with captured plus lost equal to offered; scenario
       ``tb_trace`` reads the window back over the host after a link loss and relock, nothing lost.
   * - R9
     - Full-size simulation, three fault builds and a 46k-LUT synthesis exceed twenty minutes.
     - medium
     - Short frames in CI, full size in a make target, planted faults in parallel, stage times
       recorded.
     - ``runs/ci-times.md``.
   * - R10
     - 1,024 words hold 7 lane frames with their headers, not 8.
     - low
     - Slots of 131 words, 7 per lane.
     - ``tb/unit/lanes`` back-pressure test; ``tb/unit/crossbar``.
   * - R11
     - ``LVDS25`` is not an IO_TYPE that nextpnr knows.
     - low
     - IO_TYPE LVDS, and a constraints check against the pin plan.
     - ``make constraints`` and ``make pack`` in CI; planted constraints fault.

Second round of cases
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - S1
     - A link stuck high in a gap reaches word 4,096 first, becomes the reference, and the 15 good
       links are declared absent.
     - high
     - The frame start no longer follows the earliest link. It needs at least 3 rising eligible
       links, and a link must be IDLE before and after its frame.
     - Model test ``aligner_stuck_high_link``; ``tb/unit/store`` stuck-high tests; scenario
       ``tb_stuck_high``.
   * - S2
     - All lines low for 20 slots in a frame without gaps: every later frame is shifted by 20
       words and marked present.
     - high
     - Frames last ``M * M`` slots counted in time; an IDLE slot inside a frame makes the link
       absent.
     - Model test ``aligner_common_dropout``; ``tb/unit/store`` all-low test; scenario
       ``tb_all_low``.
   * - S3
     - A read of a lane register while PLL B is unlocked blocks the host port, and the soft reset
       write behind it never runs.
     - high
     - The host bridge answers DOMAIN_IN_RESET or TIMEOUT and goes on with the next command.
     - ``tb/unit/host`` lane read in reset followed by a soft reset write; scenarios
       ``tb_reset_link``, ``tb_reset_core`` and ``tb_reset_lane`` read the domain while it is held
       and write a host register behind it.
   * - S4
     - Switching to the spare after the encoders breaks running disparity in about half of all
       takeovers.
     - medium
     - The lane map sits before the encoders and every physical lane has its own encoder.
     - ``tb/unit/lanes`` move of logical lane 3 onto the spare, decoded with a disparity check.
   * - S5
     - 1,330 idle words per gap leave about 0.11 ms for training, which needs more.
     - medium
     - A training limit of 0.5 ms and a gap limit of 1,280 words, with the budget derived in the
       specification.
     - *Readout concentrator specification*, train time budget; sequencer training limit in the
       link unit testbench.

Review of the revised specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - T1
     - Links with different ``D`` write different numbers of entries per train, so stale entries
       shift a link by up to 31 slots from the second train on.
     - high
     - Every link writes the same slot count per train, and after a crossing reset writing resumes
       at the next slot 0. An assertion checks that popped train-start bits agree.
     - Link unit testbench (``tb/unit/link``: core reset leaves no entries until the next train);
       every two-train scenario; ``tb/unit/store`` ``lockstep`` target.
   * - T2
     - Without gaps, one slot LOST on every link at a frame start misframes all later frames.
     - high
     - In the first slot after a frame end the next frame starts unless more eligible links are
       IDLE than PIXEL.
     - Model test ``aligner_all_lost_at_frame_start``; ``tb/unit/store`` test (a).
   * - T3
     - A register access to a domain in reset can deadlock the host bridge.
     - high
     - Already handled by the error reply of S3. A lane reset returns the lane map to the
       identity, which the specification now states.
     - ``tb/unit/host``.
   * - T4
     - Eight links stuck low stop every frame start under a majority rule.
     - medium
     - Silent links are not eligible, and a start needs rising links, not a majority.
     - Model tests ``aligner_half_links_stuck_low`` and ``aligner_links_silent_in_gap``; ``tb/unit/store`` tests (b)
       and (c).
   * - T5
     - A link sticking high in mid-frame stays present with wrong pixels.
     - medium
     - A link must be IDLE in the slot after its frame when a gap follows.
     - Model test ``aligner_stuck_high_short_gap``; ``tb/unit/store`` test (d).
   * - T6
     - Two logical lanes can drive one physical lane during a swap.
     - medium
     - A map write to a physical lane that another logical lane uses is refused.
     - ``tb/unit/lanes`` conflicting map write.
   * - T7
     - Drops after a lane reset depend on crossing timing, so an untimed model cannot predict them.
     - medium
     - The overrun flag is derived from frame numbers, so the testbench checks it from what it
       receives.
     - Scenario ``tb_reset_lane_hold``; the scoreboard derives the expected flag from the frames it
       receives.
   * - T8
     - The overrun flag fixed at queue time misses an image abandoned later.
     - low
     - The flag is computed when the crossbar takes the image.
     - ``tb/unit/store`` test (f); Murphi models.
   * - T9
     - A 1-bit slip under pixels above 255 never loses lock.
     - low
     - None. Listed as a known limitation in the specification.
     - None.
   * - T10
     - Back-to-back short frames leave about 1% lane margin.
     - low
     - Links and lanes share one reference, and short scenarios that must not drop use gaps of at
       least 8 words.
     - Short scenarios in CI.

Review of the first landing
---------------------------

The landed design was checked case by case against the release requirements. Rows U1 to U8 are
the faults shown and the fixes made for the release. U5 is partly open and is in the README's
known issues.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - U1
     - FT232H read data change 1.0 ns after CLKOUT at fabric registers that see the clock about
       3 ns later, so input hold fails by 1.0 ns, and output setup has 0.33 ns on a trial route.
     - high
     - Every FT232H input, output and data output enable is registered in its I/O cell, and every
       input passes a 59-tap DELAYG. The PLL route was rejected (it loses lock whenever CLKOUT
       stops).
     - ``check_constraints.py`` (I/O register and delay on every pin); *External interface timing
       budgets*, FT232H; the testbench's FT232H model with data-sheet delays and pin checks.
   * - U2
     - CLKOUT stops on a USB suspend while a core read is in flight. The host domain freezes with
       its request held, and only the board reset recovers it.
     - high
     - A clock-loss watch on ``clk_ref`` resets the host domain, which is released 34 edges after
       CLKOUT returns. SOFT_RESET bit 3 resets it on command after its reply. Both sides of every
       register crossing are held in reset meanwhile.
     - ``tb/unit/host`` clock-stop and reset-command tests; scenarios ``tb_reset_host`` and
       ``tb_usb_clock_stop``.
   * - U3
     - No run shows that a whole train leaves inside the 99.4 ms gap. The 640-frame run stopped at
       image 378, and no train with gaps had run.
     - high
     - The testbench runs 2.6 times faster, and trains A (no gaps) and B (1,280-word gaps, training
       held to its limit) run to the end with an EOP deadline and a no-idle-in-frame check.
     - ``make release`` (``tb-train-a``, ``tb-train-b``).
   * - U4
     - Yosys and nextpnr take the two 18-bit halves of an instantiated PDPW16KD read in opposite
       orders, so every image could leave with its lanes swapped on the device and no simulation
       would show it. The byte-enable polarity was assumed.
     - high
     - The wrapper instantiates DP16KD exactly as Yosys maps an inferred 512 x 36 memory with byte
       enables, and the simulation model follows that form.
     - ``scripts/sram_mapping.py`` in ``make constraints`` (64 of 64 cells match; fails on swapped
       halves, an inverted byte enable or another register mode); store unit tests; gate-level run.
   * - U5
     - A link trained at bit offset 9 returns from a dropout one bit later. The search finds phase
       0 alone, refuses it because its word offset differs, and the link stays absent for the rest
       of the train. A 7-bit move is taken for a 3-bit move the other way.
     - high
     - The search takes the nearest delay with the surviving phase, -4 to +5 bits, and changes the
       word offset when that crosses a word. A move of 6 to 9 bits leaves the link one word off,
       which the core's word correction (F3) removes at the next frame start. Moves within a bit
       of a whole word keep lock and are open.
     - Scenarios ``tb_phase_1``, ``tb_phase_7``, ``tb_phase_refused`` and ``tb_phase_wrap``;
       ``tb/unit/link`` ``sim-across``; ``make relock``; model tests ``lock_search_*``,
       ``aligner_phase_search_*`` and ``correction_*``.
   * - U6
     - One bit error in the 640 bits of the delay measurement leaves a link untrained for all 640
       frames of its train (12% of link trainings at 200 ppm). One error in a sweep check splits
       the eye.
     - high
     - A phase passes with at most 15 word errors, ``D`` comes from a majority vote, and the centre
       check is repeated up to four times. The specification states the tolerance: any 7 bit errors
       per check, and 1,000 ppm at random.
     - ``tb/unit/link`` ``sim-errors`` and ``sim-faults``; scenarios ``tb_pattern_errors`` and
       ``tb_pattern_error_single``.
   * - U7
     - A search left the prediction's count of confirming start bits in place, so fewer than four
       consecutive start bits could relock a link.
     - low
     - The count is cleared when a search starts.
     - No dedicated test. The phase scenarios compare the RTL with the model of the search, which
       clears the count.
   * - U8
     - Three host-domain status flops were fed through inverter LUTs from the link, core and lane
       reset synchronizers, one net at 4.05 ns, and the crossing report counted them without names.
     - medium
     - The resets are sampled uninverted and inverted after the second stage. The report names
       every sink reached through logic and fails on any.
     - ``scripts/crossings.py`` on the release seed (in ``make seeds``).

Review of the failover plan
---------------------------

The plan for spare lane failover and the word correction after a search was reviewed in the same
way, from the requirements and the plan alone. The budgets were recomputed and hold: 11 lane frames
of 9.92 us fit the 117.03 us frame, the overhead is 3.2%, the train fits the 99.4 ms gap, and 140
block RAMs are planned. Rows F1 to F5 are the faults shown and the fixes made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - F1
     - With the map behind the encoders, the spare sits at positive disparity after an odd number
       of K28.5 while logical lane 3 reaches its idle at negative disparity, so the first code
       group after the switch is a disparity error about half the time. Failback is the same.
     - high
     - The map sits ahead of 13 encoders, one per physical lane, as the lanes of the first release
       already do. Every physical lane keeps its own running disparity across a change of source.
     - The top-level receivers decode all 13 lanes with a strict decoder that counts disparity
       errors from the lane reset; ``tb_failover_busy``, ``tb_failover_idle``, ``tb_failover_back``,
       ``tb_failover_swap`` and ``tb_failover_parity`` (the spare's K28.5 count odd and even at the
       switch); ``tb/unit/lanes`` ``failover``.
   * - F2
     - A link that returns half a bit off is sampled on the edge of its eye at the stored tap. About
       a quarter of its start bits read wrong, no phase survives a search, and the link stays
       absent until the next training, about 51 ms.
     - high
     - A search first re-centres the tap on live data, 15 points across one bit around the stored
       tap, in a fixed 560 slots. A relock by prediction is on probation for 64 slots, so a link on
       the edge of its eye reaches the search.
     - ``tb/unit/link`` ``sim-moves`` (0.5, -0.5, 1, 5.5 and 6.5 bits with jitter; the receiver
       without re-centring fails the half-bit moves); top-level ``make relock``, 81 moves in eighths
       of a bit from 0 to 10 bits at full size with 100 ps of jitter; ``tb_relock_half``.
   * - F3
     - One clock pair feeds all 16 ASICs, so a glitch moves every link at once. A word correction
       that compares a relocked link with the present links finds none.
     - medium
     - The core reads every link one slot late and corrects a relocked link by one slot at the next
       frame start. With no confirmed link eligible the relocked links start the frame themselves
       and are compared with that start, and after a frame end they must agree in the next slot as
       well. A link domain reset still untrains every link until the next training.
     - ``tb_relock_common``; common moves of all 16 links by 3 and 7 bits with and without gaps in
       ``make relock``; ``tb/unit/store`` correction tests; model tests ``correction_*``. A common
       move whose search is still running at a frame end is open (``miss_relock_common``).
   * - F4
     - A core reset at symbol 300 of 595 clears the slot read pointers, and 12 lanes end a lane frame
       without EOP while the lane domain runs on. A pending switch lands on the cut lane frame.
     - medium
     - Each framer finishes the lane frame whose SOP has left, from its slot, before the slot
       buffer's lane side clears and acknowledges. Slots not started are discarded.
     - ``tb_core_reset_first``, ``tb_core_reset_half`` and ``tb_core_reset_last``, each with and
       without a pending switch, the lost lane frames handed to the model and compared exactly;
       ``tb/unit/lanes`` ``core_reset`` at symbols 1, 81 and 162.
   * - F5
     - A map write crosses the host, core and lane clocks with a latency that varies by about 27 ns,
       so a write near an idle takes effect at lane frame ``n`` on one run and ``n + 12`` on
       another. A model that predicts the switch is flaky, and one that copies it cannot fail.
     - medium
     - The lane domain records the first lane frame on the new lane in ``SWITCH`` and in the trace.
       The testbench checks the record against the window of *Interface*, Where requests meet,
       before the model takes it.
     - ``tb_failover_sweep`` (writes stepped one ``usb_clk`` cycle apart across a lane frame
       boundary with CLKOUT 150 ppm fast; switches land on both sides); planted fault 7, a switch
       one lane frame late, caught by ``tb_failover_busy``.

Release 1.2 review
------------------

The plan for release 1.2 was reviewed in the same way, from the requirements, the whole plan and
the documents of release 1.1, on the relock rule against silent word slips, the reset distribution,
the eye scan, the lane test pattern and the host program. Rows G1 to G5 are the faults shown and
the fixes made. The runs that cover them are in the release 1.2 record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - G1
     - A gapless train stops after a common dropout. With a frame allowed to start after a frame end
       only from a confirmed link, all 16 links dropping for 100 slots in frame 10 leave no confirmed
       link, no rise ever comes, and frames 11 to 639 are lost.
     - high
     - The frame grid is kept. With no confirmed link eligible at a frame end, the next frame starts in
       the first slot after it as a provisional frame, with its unconfirmed links sent present and
       marked. A provisional frame is restarted only at a rise that lies within one slot of the
       period the train has shown, so a gapless train never restarts. Trains with a gap of two
       slots or more after the first frame later lost this condition (row L1).
     - ``tb_relock_full_grid_*`` in ``make relock``: common 100-slot dropouts with moves of 0, 3, 7 and
       10 bits, early and 100 to 700 slots before a frame end, with and without gaps, each header's
       frame number checked against the ASIC model's own frame; ``tb/unit/store`` ``grid`` cases;
       model tests ``correction_gapless_no_restart`` and ``correction_restart_on_grid``. Open: the
       gapless early returns with moves of 0 and 7 bits miss (32 cases), because a stuck-low
       dropout across a frame start keeps lock and the frame starts at the return off the grid.
   * - G2
     - Frame numbers shift silently. With 40-word gaps all links return 7 bits moved 300 slots before
       the end of frame 20 and decide inside frame 21, which never starts. Frame 22's rise starts a
       frame numbered 21, and every later frame is one off with the overrun flag clear.
     - high
     - A provisional frame whose links show idle and a rise is abandoned, and the frame at the rise
       takes its place. Frame numbers advance by the periods that have passed since the last start,
       so a frame that no link showed is still counted.
     - Every scenario checks each header's frame number against the ASIC model's own frame index;
       ``tb_relock_common_late`` and the late ``tb_relock_full_grid_*`` runs; ``tb_gaps_long``;
       ``tb/unit/store`` provisional and numbering cases; ``tb_relock_common_gaps``, the listed miss
       ``miss_relock_common`` of release 1.1, passes since the model takes each link's trained
       phase from the design.
   * - G3
     - A lane test cuts the last lane frame of a lane just failed over. The lane is no longer a target
       but still carries up to 595 symbols of its last lane frame, which PRBS-7 would replace.
     - medium
     - Only a lane that is neither a target nor carrying a lane frame can enter test. Any other request,
       and a map write whose target is in test, is refused with the sticky bit. ``roc-host`` waits for
       the recorded switch before it enables a test.
     - ``tb_lane_test_sweep`` (failover of a busy lane, then the test-enable write stepped one
       ``usb_clk`` cycle apart across its last lane frame: no lane frame cut, refused while the lane
       is in use); ``tb_lane_test_failed``, ``tb_lane_test_spare``, ``tb_lane_test_resets``;
       ``tb/unit/lanes`` ``pattern_sweep``.
   * - G4
     - The eye scan shows a false eye on idle lines and collides with training. After the last frame,
       or inside a 1,280-word gap, every tap counts zero errors and an eye of 128 taps is printed. A
       scan running at a training start steps the DELAYF while the training sweeps it.
     - medium
     - Each tap is graded over a fixed number of non-idle words, with a time-out that marks it not
       measured. A training start or a link reset aborts the scan, restores the tap and marks the
       memory incomplete. The memory carries link, source and a done bit, and a training sweep never
       overwrites an unread scan.
     - ``tb_eye_scan_readout``, ``tb_eye_scan_gap``, ``tb_eye_scan_after``, ``tb_eye_scan_training``
       (the next training gives the same tap and word offset), ``tb_eye_scan_reset`` and
       ``tb_eye_scan_refused``; ``tb_full_eye_scan`` at full size in ``make release``, both edges
       against the ASIC model's eye; ``tb/unit/link`` scan and register runs; the host test of the eye
       scan on the simulated board. Open: the training sweep's eye spans every tap (listed in the host
       tests).
   * - G5
     - Constant bright pixels miss two frame times. With 40-word gaps a link returns 7 bits moved with
       every pixel at 0x180, three phases tie, and the link rejoins a frame late, 236 us against
       234.06 us. A link at 0x1FF stayed absent for the rest of the train.
     - medium
     - A tie, 0x1FF included, is decided at the link's own rise from idle, and the link joins the frame
       that this rise starts. A locked link that shows a rise at another phase after idle slots
       relocks there at a second such rise, or after a lock loss once that phase has read 16 start
       bits (rows J and K below). Only gapless trains keep the constant-value limit.
     - ``tb_relock_full_constant_*`` in ``make relock`` (40- and 1,280-word gaps, moves of 3 and 7 bits,
       pixels 0x000, 0x100, 0x180, 0x1FF and one drawn value); ``tb_relock_constant_40``;
       ``tb/unit/link`` ``sim-constant`` (25 runs). Every case rejoins in the next frame; in the runs
       with 3-bit moves the model holds two links absent in that frame where the design sends them.

Set frame period review
-----------------------

The set frame period (*Specification*, Set frame period) changes the frame alignment, so its rule
text was reviewed in the same way before the release was run again, from the requirements and the
frame alignment sections alone, by working slot-by-slot cases at ``M = 16`` with gaps of 0, 40 and
100 slots. Rows H1 to H5 are the faults shown and what was done.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - H1
     - A common return within one slot of a frame start. Without gaps all links IDLE from slot 200
       to 266 and PIXEL from 267, ASIC frame 1 starting at 266: the start at 266 takes every link
       from raw slot 267 and confirms it, so every later frame is one word late without a mark.
     - high
     - None. The links' data cannot tell this return from a common move of one word, which the
       word correction must follow. Listed in the specification's known limitations for both
       modes.
     - Known limitation; no test claims it.
   * - H2
     - A common move of one word late at a frame boundary costs the rest of the train. The forced
       start at ``S + n * P`` finds the links IDLE and absent, and the rise one slot later was not
       looked at, because a provisional frame looked for its restart only from its second slot.
     - medium
     - A frame forced onto the grid can be restarted from the slot right after its start. The links
       that the forced start took from that slot do not count towards the restart.
     - ``tb_period_word_late``; ``tb/unit/store`` ``periodlate``; model test
       ``correction_period_word_late``.
   * - H3
     - A ``FRAME_PERIOD`` below one frame, or one slot off, loses frames. At 200 with ``M = 16`` and
       no gaps, every grid slot but one falls inside a frame or off the real starts, and every frame
       after the first is lost.
     - low
     - A value below ``M * M`` counts as 0, so the period is measured. The specification states that
       the value must be exact and what a wrong one costs.
     - Model test ``correction_period_rise_off_grid`` (a period below one frame is measured). No
       store case sets a period below one frame.
   * - H4
     - A common dropout across the first frame start of a train. The first frame starts at the
       return, 90 slots late in the example, and the grid of the whole train follows it.
     - medium
     - None in this release. Listed in the specification's known limitations.
     - Known limitation; no test claims it.
   * - H5
     - Two readings of the text: where the restart search of a provisional frame begins, and whether
       the word correction applies at a forced start. They give a lost frame or a kept one, and a
       silent offset or a marked loss.
     - low
     - The text now says that a forced frame is searched from its second slot and that the word
       correction applies at a forced start as at any other.
     - Same tests as H2; ``tb_period_dropout_gapless``, ``tb_period_dropout_gaps``,
       ``tb_period_gap_dropout`` and the ``tb_relock_full_period_*`` set in ``make relock``.

Review of the alignment and receiver changes
--------------------------------------------

Three rules changed after release 1.2: no correction or confirmation at a start in the first slot
after a frame end, a frame forced onto ``S + n * P`` after a frame that no link ended with a PIXEL,
and a relock of a locked link only at a second rise after idle slots at one phase (*Link domain*,
Phase ties and rises). Their rule text was reviewed in the same way, from the requirements and the
frame alignment, word correction, set frame period and phase rise sections alone, by working
slot-by-slot cases at ``M = 16`` with gaps of 0 and 40 words. The review did not read the RTL, the
model or the tests. Rows J1 to J9 are its findings. Where a row names a model run, the case was run
afterwards through ``roc-model frames``; the other cases were worked by hand only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - J1
     - A common dropout that begins in the first slot of a frame. Without gaps and without
       ``FRAME_PERIOD`` the last slot before it is PIXEL, so no frame is forced, and the return
       starts a frame with every link confirmed, off the grid. With gaps of 40 words and a dropout
       from the gap to 100 slots into frame 3, frames 3 and 4 start off the grid with every link
       absent.
     - high
     - None in this release. With ``FRAME_PERIOD`` set both cases stay on the grid: frame 3 is
       forced with no link and frame 4 carries every link. Listed in the README's known issues.
     - Model runs at ``M = 16``: without gaps frame 3 started at slot 888 instead of 788 with every
       link present; with gaps frames 3 and 4 started at 1008 and 1264 with no link; with the
       period set they started at 908 and 1204, frame 4 with every link.
   * - J2
     - Without gaps a common return within one slot of a grid slot restarts or starts the frame
       there and confirms every link, one slot off, also with ``FRAME_PERIOD`` set.
     - high
     - None. This is H1: the return cannot be told from a common move of one word.
     - Model run: a dropout of slots 720 to 1042 with the period set restarted frame 3 at slot 1043,
       one slot before the grid, with every link present. Known limitation H1.
   * - J3
     - Without gaps, with every link already unconfirmed, a one-slot common dropout in the second
       slot of a frame stops the start in its first slot (next raw slot check) and the frame starts
       two slots late at the rise, with every link confirmed.
     - high
     - None in this release; not run. With ``FRAME_PERIOD`` set the frame is forced on the grid and
       the late restart is refused. Listed in the README's known issues.
     - Hand-worked case only.
   * - J4
     - A common dropout across the end of the first frame of a train, before ``P`` is known.
       Without gaps the train follows the return; with gaps ``P`` is measured wrong.
     - high
     - None. This is H4 and the first-frame limit of the specification.
     - Known limitation; ``tb_period_unset_gapless`` (a listed miss until its frames were flagged,
       row M1) and the gapless early cases of ``make relock``.
   * - J5
     - With one link live (``R`` of 1) a single bit error in a gap starts a frame.
     - medium
     - None. The specification's known limitations state it for fewer than 3 eligible links that
       are not LOST.
     - Known limitation.
   * - J6
     - The table of expected relocks and the fault CONFIRM under Phase ties and rises still gave
       the relock on one word after an idle slot.
     - medium
     - The unit runs and the table were brought to the rule of two rises, and the fault CONFIRM was
       replaced by one that the new rule needs.
     - ``tb/unit/link`` ``sim-constant``, ``sim-rise`` and ``sim-faults``.
   * - J7
     - Without gaps a link that moves a whole word early while it keeps lock shows no slot that is
       not PIXEL, so it stays confirmed one slot off.
     - medium
     - None. Listed with the faults that look like legal traffic without gaps.
     - Known limitation; no test claims it.
   * - J8
     - A link on the edge of its eye that loses its start bit after the idle slots of two frame
       starts in a row relocks one bit late at the second. With constant 0x180 it then reads 0x101
       in every slot and is sent present and confirmed with wrong pixels for one frame. A bit error
       in the last slot of a gap also hides the next rise at the locked phase, so that note
       survives the start.
     - low
     - None. Both need the same fault twice in a row at one phase. Listed in the README's known
       issues and in Phase ties and rises.
     - Hand-worked cases only.
   * - J9
     - A move under constant pixels without a dropout relocks at the second frame start after it,
       up to 2P - 1 slots later: 8,271 slots with gaps of 40 words and 10,869 with gaps of 1,339
       words at ``M = 64``, above the 8,192 slots of two frame times. It is not a return of a
       signal, so the relock requirement does not apply, but the figure was not stated.
     - low
     - The figure is given in Phase ties and rises.
     - ``tb_relock_full_constant_*`` in ``make relock`` (returns from a dropout).

The relock at a noted phase after a lock loss was added after rows J1 to J9, because under the
rule of two rises alone the full-size relock runs with constant pixels and with late common moves
failed (``runs/relock-rise-rules.md``). Its rule text was reviewed in the same way, by hand. Rows K1
to K4 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - K1
     - A link on the edge of its eye loses the start bit of a frame's first slot, so phase ``b + 1``
       is noted, and three more start bits within 16 slots, so it loses lock. With pixel bit 8 set
       in the first 17 slots (constant 0x180, or a bright area) phase ``b + 1`` reads a start bit in
       every slot, and the link relocks there, one bit off, without a move.
     - high
     - None in this release. It needs four lost start bits in 16 slots and 17 pixels with bit 8
       set. Listed in the README's known issues with J8.
     - Hand-worked case only.
   * - K2
     - A note never aged. Without gaps and with constant pixels one bit error before the first
       frame left a full run that held off the prediction at an unrelated lock loss much later
       and relocked the link at the noted phase.
     - medium
     - The relock at a noted phase and the hold of the prediction end 48 slots after the note.
     - Hand-worked case; the age is in the RTL and the model, and no run reaches it.
   * - K3
     - With gaps, a return in the last 16 slots of a frame has its run broken by the gap, and the
       link falls to the prediction and the search, up to 1,378 slots. At ``M = 16`` that is more
       than two frame times.
     - medium at ``M = 16``
     - None. At ``M = 64`` the search path stays within two frame times (Relock time).
     - ``make relock`` returns drawn at full size.
   * - K4
     - A relock at a noted phase in mid-frame takes the nearest delay, which can be a word from the
       ASIC's own, with no unconfirmed mark stated in Phase ties and rises.
     - medium
     - None needed. The realigned entry makes the link unconfirmed (*Specification*, Word
       correction), and the next start at its rise corrects the word.
     - ``tb_phase_7_rejoin`` (7-bit move read at the nearest delay); the full-size relock runs.

Review of the restart rule with varying gaps
--------------------------------------------

A one-slot dropout of every link in the last slot of a frame, followed by a gap longer than the
first, lost the rest of the train (row L1). The fix changed the restart of a provisional frame in a
train with gaps, and with it the grid condition of row G1, which now holds only for trains whose
first gap is 0 or 1 slots and for a set frame period. The changed rule text was reviewed three
times, from the requirements and the specification, and each review ran its cases through the
reference model with a slot-by-slot driver of the aligner and through ``roc-model``, including
sweeps of every single common dropout over a 12-frame train at ``M = 16`` (301,604 cases) and of
pairs of dropouts. The second review also read the RTL's half-period flag by hand, and the others
did not read the RTL. Rows L2 to L9 are their findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - L1
     - With gaps of 11 words at ``M = 16``, every link IDLE in the last slot of frame 2 and a gap of
       16 words before frame 3. Frame 3 is forced at ``S + P``, 5 slots before the ASICs' start,
       with every link absent, and their rise is off the grid, so it does not restart the frame.
       Each later frame starts in the first slot after the one before and slips by one gap, and
       frames 3 to 26 are sent with every link absent, the later ones one number high.
     - high
     - With ``P`` measured and at least ``M * M + 2``, any rise restarts a provisional frame. A wrong
       restart at a dropout return meets the gap after the ASICs' frame before its own end, which
       makes its links absent.
     - ``tb_gap_longer_after_dropout`` and ``tb_gap_much_longer_after_dropout`` (gaps of 16 and 61
       words, 32 frames; both fail on the earlier store); model test
       ``correction_longer_gap_after_dropout``; store unit case of the forced frame restarted at
       the ASICs' start.
   * - L2
     - The first fix allowed a restart only in a window where a frame of the train may start, within
       half a period after a grid slot or in the first gap before one. A restart at a late return
       kept the number of the frame it replaced. The frame after it then restarted on the rise of
       the next ASIC frame under the old number, and every later frame was numbered one low.
     - high
     - A restart ``P / 2`` or more after the start it replaces takes the next number. A restart that
       sets ``P`` keeps it, and one whose number would reach ``FRAMES_PER_TRAIN`` does not take place.
     - Store unit cases of a late return, with restarts 133 and 134 slots after their starts, and of
       a renumbering restart past the train end; model tests of the renumbering.
   * - L3
     - A dropout that starts in the gap and returns more than twice the gap after the ASICs' start
       moves ``S`` to the return. The rises of the later ASIC frames fell outside the window, and
       about ``x / G - 1`` frames were sent with every link absent, 10 frames for a return 100 slots
       late at ``M = 16``.
     - high
     - As L1. Without the window, the next provisional frame restarts at the rise of an ASIC frame.
     - Model sweep of single dropouts: no frame lost after the one crossed and the next.
   * - L4
     - A train without gaps whose links all move one word late at the end of frame 0 measures
       ``P = M * M + 1``, which opened the window, and the return from the gapless dropout of 3
       slots before a start to 6 after it then restarted the frame, with every later frame present
       and confirmed and 6 slots off.
     - high
     - A measured gap of one slot is taken as no gap.
     - Store unit case of a one-slot first gap; model test ``correction_restart_anywhere_with_gaps``.
   * - L5
     - A later gap longer than the first by half a period or more, after a one-slot dropout, left
       the forced frame unrestarted under the window, and frames were lost to the end of the train.
     - medium
     - As L1. The numbers then follow the limit of *Frame numbers*.
     - Model runs of gaps of 145 and 200 words longer.
   * - L6
     - With the renumbering counted from the provisional start itself, a return between ``P / 2`` and
       ``P / 2 + G`` slots after a frame start numbered the frame at the return one high and the
       next restart one high again, so every later frame was numbered one high with another frame's
       pixels, confirmed (8,657 of the 301,604 single dropouts).
     - high
     - A provisional start counts half a period for its restart from the grid slot of the number it
       takes.
     - Model sweep of single dropouts: 0 cases of wrong data after the fix.
   * - L7
     - Two common dropouts across frame starts, the second returning between ``P / 2`` and about
       ``P / 2 + r1`` slots after its start, where ``r1`` is the return of the first, leave every
       later frame one number low, confirmed, with the next frame's pixels (1,508 cases of the pair
       sweep).
     - medium
     - None in this release. Counting the renumbering from the last start that was neither
       provisional nor a restart would remove it and was not tried. Listed in *Known limitations*.
     - Model pair sweep only.
   * - L8
     - A relock of every link at once inside a provisional frame of a train with gaps restarts it
       mid-frame, and the later frames can carry the next ASIC frame under their number.
     - low
     - None. It needs a common dropout and a common relock in one frame. Listed in *Known
       limitations*.
     - Model run only.
   * - L9
     - The new limitations understated the losses: without a first gap the later gaps that are not 0
       drift the frames back onto the ASICs' starts with numbers one high, a return 23 to 133 slots
       after a start loses the next frame with no record, and a common error word in the first gap
       slot costs a frame.
     - low
     - *Known limitations* states each case with its windows at ``M = 16``.
     - ``tb_gap_zero_after_return`` and ``tb_gapless_gap_after_dropout``, listed misses; model runs.

Review of frame alignment after common dropouts
-----------------------------------------------

Without ``FRAME_PERIOD``, a dropout of every link across a frame start could leave a frame sent
with every link present and confirmed and the words of another slot, lose a frame whose words
arrived intact, or number every later frame one off, and in a train whose first gap is 0 it lost
the rest of the train (rows M1 to M4). The fix turned the restart of provisional frames into rules
for frames in doubt (*Specification*, Word correction). The rules were checked in two ways. A sweep
of the model's aligner (``sweep_alignment``, *Verification*) holds every case to three conditions:
no link present and confirmed with words other than those of its number, every frame sent except
one whose first half period the dropout covers, and every frame from two frame times after the
return on its start, present, and confirmed where a gap comes before it. Rows M5 to M8 are what it
found in the first versions. A review from the requirements and the rule text alone, which ran
about 100,000 cases of its own through the model of the first version and did not read the RTL or
the aligner, gave rows M9 to M18.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - M1
     - Gaps of 16 words and none after frame 3, every link low from the last 6 slots of frame 2 to
       12 slots into frame 3. The return restarts the forced frame 3, which runs into ASIC frame 4
       without a gap and is sent with every link present and confirmed and every word 12 slots off.
     - high
     - With gaps, a frame in doubt that a frame follows without a gap, and that frame, are sent with
       every present link unconfirmed.
     - ``tb_dropout_return_in_frame``, ``tb_dropout_return_in_frame_gap_9``,
       ``tb_gap_zero_after_return``; store case of a return without a gap after it, planted fault
       ``nogapflag``.
   * - M2
     - A return later than the gap after the ASICs' frame: the restarted frame ran into the next
       ASIC frame, which was then not sent, and with later gaps shorter than the first every later
       frame carried the next frame of the ASICs under its number, confirmed.
     - high
     - A rise half a period or more after the grid slot of the frame's number ends the frame, which
       is sent with every link absent, and starts the next one. With gaps a frame in doubt gives
       way to a rise once every link has left it. A restart keeps the grid slot of its number.
     - ``tb_dropout_late_even_gaps``, ``tb_dropout_late_shorter_gaps`` and its two variants,
       ``tb_dropout_from_gap_late`` and ``tb_dropout_from_gap_late_20``; store cases of late
       returns, a return from a gap and a second return; planted faults ``absentopen``,
       ``cutpresent``, ``restartbound`` and ``renumber``; model test
       ``correction_late_return_numbers``.
   * - M3
     - First gap 0, 9 words after frame 2, then 10; every link low in the last 2 slots of frame 2.
       The frame forced one frame length after frame 2 is not restarted off the grid, and every
       later frame is sent with every link absent.
     - high
     - Without a measured gap, a rise anywhere restarts a provisional frame once the links have
       fallen idle exactly one frame after their last common rise.
     - ``tb_dropout_first_gap_zero``, ``tb_dropout_first_gap_one``; store case of a gap after a
       whole frame, planted fault ``wholerun``.
   * - M4
     - The frame restarted at a return and ended by the ASICs' next rise counted the next restart's
       half period from its own start, off the grid (row L7).
     - medium
     - Every start counts its grid slot from the start before it, a cut from the frame it ends.
     - Sweep family E, pairs of dropouts.
   * - M5
     - The first version opened every frame that all links had left. A one-slot dropout inside a
       frame on its ASIC start, in a train whose later gaps are 0, then restarted the frame at the
       return and moved every later frame off the grid.
     - high
     - Only a frame in doubt gives way once every link has left it.
     - Sweep family B.
   * - M6
     - A return exactly half a period after a forced start with an even ``P`` took the next number
       at the return and again at the ASICs' next rise, so every later frame was one number high.
     - high
     - A frame that a rise starts by ending the one before counts from the grid slot of that frame
       plus ``P``.
     - Sweep family A, gaps of 2 words.
   * - M7
     - A return after a frame that no link ended, 258 slots after a forced start that was itself
       off the grid, was not in doubt by the one-period test and kept a wrong number to the end of
       the train.
     - high
     - A start at a rise after a frame that ended with no link PIXEL is in doubt.
     - Sweep family E.
   * - M8
     - With gaps, a frame that follows a frame in doubt without a gap counted its grid slot from the
       start before it, which lay off the grid, and a return 131 slots into a frame with no gap after
       it numbered the later frames one high. Counting from the grid slot in trains without a
       measured gap made first-gap-0 trains with later gaps of 34 words worse.
     - medium
     - With gaps, such a frame counts from the grid slot of the frame before plus ``P``.
     - Sweep families C and D.
   * - M9
     - Gaps of 8 words, every link low in one slot. The return, exactly half a period after the
       frame start, took the next number at the return and again at the ASICs' rise, so images 4
       to 9 held ASIC frames 3 to 8, confirmed.
     - high
     - As M6 and M4.
     - Model run of the review's case: every frame right.
   * - M10
     - Two short dropouts in successive frames, neither across a frame start, with gaps of 8: the
       frame restarted at the first return kept that off-grid slot, and the second return took the
       next number.
     - high
     - Only frames in doubt give way once every link has left them (M5).
     - Model run of the review's case: every frame right.
   * - M11
     - Without gaps, a dropout of every link from 3 slots before a start to 1 after it and a second
       one-slot dropout exactly one frame after the return. The second looks like a gap after a
       whole frame, and the later frames start 3 slots late, confirmed.
     - medium
     - None. It needs two common dropouts one frame apart. Listed in *Known limitations*.
     - Model run only.
   * - M12
     - A dropout that starts in the gap, returns under half a period, with later gaps shorter than
       the first: every later image held the next ASIC frame, confirmed.
     - high
     - As M4.
     - Model run of the review's case: every frame right.
   * - M13
     - One later gap longer than the first within *Frame numbers* and a late return: the return
       takes the next number and the ASIC frame is not sent.
     - medium
     - None. A dropout adds its part inside the frame to the gap, which the numbering limit of
       *Frame numbers* covers. Stated in *Known limitations*.
     - Model run and sweep family B.
   * - M14
     - First gap 0, later gaps of 57 words: the frames forced every 256 slots drift, and the restart
       after the gap shows took the next number, so images 6 to 11 held ASIC frames 5 to 10.
     - high
     - A restart off the grid that only the gap after a whole frame allows keeps its number where
       the rise holds the frame being written (narrowed by M19).
     - Store case of longer later gaps, planted fault ``gaponly``; model run of the review's case.
   * - M15
     - Every link relocks with gaps of 127 words: frames chain every 256 slots while the links are
       LOST, and images 8 to 11 held ASIC frames 7 to 10. The same on release 1.4.
     - medium
     - None. Listed in *Known limitations*.
     - Model run only.
   * - M16
     - Legal traffic with gaps of 8 words and none before frame 6: frames 5 and 6 were flagged by
       the first version of M1, although frame 5 has a gap before it.
     - medium
     - Only frames in doubt are flagged for a missing gap.
     - Store case of a legal gap of 0, planted fault ``nogapdoubt``; sweep family F.
   * - M17
     - Links that return one by one with fewer than 3 rising in any slot start no frame, and that
       ASIC frame is not sent. The same on release 1.4.
     - low
     - None. Listed in *Known limitations*.
     - Model run only.
   * - M18
     - With gaps of 2 words, one common error word in the slot before a frame start loses that frame;
       a late return before a long last gap leaves the last frame unclosed in the model. Both the
       same on release 1.4.
     - low
     - The first is listed in *Known limitations*; the second joins the known issue of frames that
       the model completes after the readout ends.
     - Model runs only.
   * - M19
     - Found by the full sweep of release 1.5. First gap 0, later gaps of 9 words, every link low
       from the last gap slot before frame 3 to 19 slots into it: the restart that the gap after a
       whole frame allows kept its number (M14), one low here, and every later image held the next
       ASIC frame, confirmed. The full sweep of release 1.5 counts 11,210 cases with a confirmed
       link off its words in family D, against 3,943 on release 1.4.
     - high
     - Such a rise holds the ASIC frame after the one that began with the links' last common rise.
       It restarts the frame and keeps the number where that is the frame being written, and ends
       the frame and starts the next one where it is a later one.
     - ``tb_dropout_first_gap_zero_early_return``, which was a listed miss and now passes; store
       cases ``runnumber``, ``runkeep`` and ``runskip`` with planted faults ``runkeep``, ``runcut``
       and ``runskip``; model test of the same three trains. Full sweep family D: 2,892 cases with
       a confirmed link off its words against 11,210, none in the sets of gaps 0 or 1 before frames
       1 and 2, or of 1 before frames 1 to 3, with later gaps of 9, 10 or 16 words. With gaps of 0 before frames 1 to
       3 each set keeps 80; those of later gaps of 9 and 16 words were listed one by one, and all
       are returns within one slot of a frame start (*Known limitations*).

   * - M20
     - Found at the pins of ``roc_top`` on release 1.6, short-frame build. Gaps of 14 words, every
       link low in slots 801 to 822 and 1622 to 1756: the start at the return came
       ``P + (P - 1) / 2`` slots after the start before it, the last span before the count adds a
       frame unseen, which set the half-period bound to 0, and a bound set by equality was never
       met. Every later rise restarted the frame under its number, and images 6 to 8 held ASIC
       frames 7 to 9, confirmed. The same with gaps of 11 words.
     - high
     - A start sets ``span_half`` when its bound is already reached, and a restart keeps it once
       set.
     - ``tb_dropout_half_at_last_span`` and ``tb_dropout_half_at_last_span_11`` (860 failed checks
       each on c87d3b9, pass now); store cases of the cut at the last span with planted fault
       ``halfstart``.
   * - M21
     - Found in the same way. Gaps of 13 words, every link low from the last 3 slots of frame 2 to
       145 slots into frame 3: the rise at the return ended the forced frame 3 while frame 2 was
       still being copied, so the frame it started found both halves taken and was dropped at its
       start, and the ASICs' rise restarted it without a half. Frame 4 was never sent.
     - high
     - A frame that finds no half FREE runs without one, takes the half at a restart, and is
       dropped where it ends, is cut or is abandoned without a half (*Specification*, Frame buffers
       and drop decision; *Frame buffer half handoff*).
     - ``tb_dropout_cut_halves_taken`` and ``tb_dropout_cut_halves_taken_longer``; store cases of
       the half check at a restart with planted faults ``halfcheck`` and ``dropstart``; both Murphi
       models with restarts and cuts, seven planted faults (``runs/handoff-model.md``). Narrowed by
       M25.
   * - M22
     - Found in the same way. No gap after frames 0 and 1, then 58 words, every link low from 35
       slots before frame 3 to 72 slots into it: the return came 1.5 periods after the start of
       frame 2, so the count added frame 3 unseen and the frame at the return, which held ASIC
       frame 3, took number 4. Images 6 to 9 held ASIC frames 5 to 8, confirmed. A listed limit
       before (later gaps longer by ``x``, returns near ``P / 2 - x``).
     - high
     - A frame that a rise starts after counting a frame unseen takes a number one lower at the
       links' fall inside it, with its grid slot and the grid base one frame before the fall
       (*Specification*, Fall inside a frame at a return). The fall is registered and the number
       changes in the slot after it, which keeps the store at 77.62 MHz out of context.
     - ``tb_dropout_longer_gaps_58`` and ``tb_dropout_longer_gaps_49``; model tests
       ``aligner_fall_at_return_*``; store cases of the fall with planted faults ``norenumber``,
       ``fallbound``, ``fallgrid``, ``fallbase``, ``fallnext`` and ``fallfirst``. Full sweep family B:
       18,342 cases with a confirmed link off its words against 35,049, and none with a frame not
       sent against 16,575. The cases left lie behind forced frames of two or more frame starts
       (*Known limitations*).
   * - M23
     - Found by the full sweep of 52da9d5, the first version of M22: 160 cases in family D, a gap of
       1 word before frames 1 to 3 and later gaps of 9 to 34 words, a dropout from the start of
       frame 2 to 128 slots into it. The ASICs' frame 3 rose in the slot that lowered the number
       and was counted against the old grid slot; every later frame was one low.
     - high
     - A common rise in that slot counts from the moved grid slot.
     - Model test ``aligner_fall_at_return_rise_at_lower_number`` (fails on the model of 52da9d5);
       full sweep family D 2,678 / 0 / 68,488 against 2,838 / 160 / 68,648;
       ``tb_dropout_rise_after_fall``, a listed miss for M25.
   * - M24
     - Found by the full sweep of 61209c2. Family E rises from 36 to 864 cases with a confirmed link
       off its words, all with gaps of 11 words: after the frame at the first return takes its
       lower number, later numbers count from its own start, and a second dropout across the next
       ASIC frame start counts one frame too few. A second dropout that begins inside the frame at
       the return before the ASICs' gap gives a fall that is taken for the gap.
     - medium
     - None. Listed in *Known limitations*.
     - Full sweep only.
   * - M25
     - Found by ``tb_dropout_rise_after_fall`` on 61209c2. The frame at the return ends 129 slots
       after the ASICs' frame 2, frame 3 is cut at the ASICs' rise of frame 4 while frame 2 is still
       copied, and the frame that the cut starts on the ASICs' own start finds no half FREE. No
       rise restarts it, and it is dropped (``DROPS`` reads 1); the model sends it.
     - high
     - None yet. A cut frame has no link present, so its image needs no RAM words; a mend would let
       it leave its half to the next frame.
     - ``tb_dropout_rise_after_fall``, a listed miss (4 failed checks).
