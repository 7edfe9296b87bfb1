Top-level testbench
===================

The testbench drives ``roc_top`` from 16 ASIC models and decodes all 13 lanes. Every lane frame is
checked byte for byte against the reference model through DPI-C, and a scoreboard checks that each
expected lane frame arrives once and in order. The bench is written from the specification and the
ports of ``roc_top`` only. It runs under Verilator with ``--timing`` and ends with a line
``N passed, N failed``. Any failure, a time-out or a scenario that cannot be loaded gives a nonzero
exit.

Structure
---------

============================== ===============================================================
File                           Contents
============================== ===============================================================
``tb/top/tb_roc_top.sv``       clocks, reset, DUT, run control, copy time probe, final checks
``tb/top/asic_model.sv``       one pixel ASIC: command decoder, test pattern, readout words
``tb/top/command_check.sv``    command pair at the pins: bit timing, ASIC clock, spacing, train
                               period
``tb/top/lane_receiver.sv``    one lane: sampling, comma alignment, 8b/10b, lane frame checks
``tb/top/ft232h_model.sv``     FT232H FIFO with a 60 MHz CLKOUT that can be offset and wander,
                               and the host command driver
``tb/top/tb_pkg.sv``           8b/10b tables, CRC-32, check counters, scoreboard
``tb/top/selftest/``           loopback bench, lane transmitter and a stand-in for ``roc_top``
``tb/top/build.sh``            Verilator build, ``run.sh`` runs one scenario
``tb/top/gate.sh``             gate-level smoke run on the synthesized netlist
``tb/top/xcheck.sh``           four-state run of the RTL under Icarus (``tb_xcheck.sv``)
``tb/top/strip_parameters.py`` fits black-box parameters to the ``sim/ecp5`` models
``tb/top/tb.mk``               make targets for the project Makefile
============================== ===============================================================

The DUT parameters ``M`` and ``FRAMES`` are fixed at build time, so a build serves every scenario
of that size and the bench stops if the scenario asks for another size. Simulation shortens the
train period to 60,000 link cycles (90,000 at ``M = 64``) and the burst to 200. The training limit
keeps its full 43,750 cycles, because the link training takes about 23,000 and a shorter limit
leaves every link untrained. ``build.sh`` takes other values from ``TRAIN_PERIOD``,
``BURST_CYCLES`` and ``TRAIN_LIMIT_CYCLES`` in the environment. Builds and logs go under
``TB_BUILD_ROOT`` (default ``build/tb``) and the model library under ``TB_MODEL_BUILD`` (default
``build/model``), so two checkouts or two engineers do not share a build folder.

ASIC model
~~~~~~~~~~

Each model takes ``asic_cmd`` as it was 1 ps before every rising edge of ``asic_clk``, which behaves
like a flop without hold time and stays free of races when a transition sits on the edge itself.
The model keeps the value of ``asic_cmd`` before its latest change and the time of that change, so
at the edge it finds the earlier value whether or not the change on the edge has been seen yet. A
command bit lasts one link cycle, two ASIC clock periods, so every bit gives two samples. The first
sample that sees a 1 starts a command. Bit ``k`` is taken from the first of its two samples and the
second must agree. When the command changes on either edge of ``asic_clk``, the first sample lies at
least half a period from both transitions. The model also
checks that the command is defined and that commands are at least 8 bits apart, counted from the
end of one command to the start bit of the next.

The answer starts ``ASIC_LATENCY_BITS`` bit times (37, an assumed figure) after the rising edge that
takes the second sample of the last command bit, for START_TESTPATTERN and START_READOUT alike.
Commands queue, so one that arrives before the previous one has taken effect is kept. Bits leave
MSB first, locked to ``asic_clk``, at ``CLOCK_MULTIPLIER / LINK_DIVIDER`` bits per ASIC clock
period (4 / 2).
START_TESTPATTERN repeats ``roc_model_pattern_word`` until STOP_TESTPATTERN, which takes effect at
the next word boundary. START_READOUT sends ``roc_model_link_word(train, link, slot)`` for every
slot of ``roc_model_train_slots(train)`` and then idles low. A link that ``roc_model_trained``
marks as untrained stays silent during the training before that train.

The output is delayed by a per-link skew and a static phase. The skew is ``link x 2.3 ns``, which
spreads the links over 34.5 ns or 1.2 words. The phase is drawn from ``+asic_seed`` below one bit
time. Verilator evaluates the right-hand side of an intra-assignment delay when the delay ends, so
the model queues its bit transitions and a separate process plays them out. Only changes of the
line are queued, so an idle link costs no simulation events.

Phase moves, jitter and relock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``phase`` line delays every later bit of a link from the start of a readout slot, in eighths of
a bit (357 ps). The line holds its last bit for the added time. ``phase all`` moves all 16 links
at the same slot, as a glitch of the common ASIC clock would. ``jitter P`` adds a uniform random
offset of up to ``P / 2`` ps either way to every edge of every link, drawn from the scenario's
seed with one stream per link. The ASIC models read these lines from the scenario file
themselves, and ``relock_pkg`` parses them once for all. At the start of the run the relock
monitor compares every move and the jitter with what the model parsed
(``roc_model_phase_move``, ``roc_model_phase_eighths``).

The relock monitor (``relock_monitor.sv``) watches the bridge writes of every link in the link
domain. It counts the slots of each train from the entry with the train start flag and records
every link event with its slot. At the train start it reads ``D`` of each link from its word and
bit offset and hands it to the model with ``roc_model_trained_delay``. A realigned entry is
checked against the window of *Link domain*, Relock time:

* its slot lies at most 1,378 slots after the return, which is the latest move or end of a
  ``stuck_low`` fault of that link before it. A link that has not lost lock since its last
  realignment may instead realign within one slot of the first frame start that its ASIC sends
  after the return, because constant pixels that pass at the old phase keep it locked until that
  rise (*Link domain*, Phase ties and rises). A realignment with no move since the one before
  still fails;
* the new ``D`` read 12 link cycles later differs from the old one by the move since the last
  realignment, rounded down or up to whole bits and mapped into -4 to +5 bits, as *Link domain*,
  Re-centring states. The interface note allows the farther of the two only for a move of a
  whole number of bits and a half, so the bench counts every other pick of it and notes it in
  the log. A realignment at a rise from idle fixes bit and word, so the whole move, rounded down
  or up, is allowed as well.

The bench then hands the relock to the model with ``roc_model_relock``. Where every move is whole
and there is no jitter the model follows the search itself and checks the relock against its own.
Otherwise it takes the slot and delay from the design, and the bench checks the scenario's
``expect_link`` and ``expect_relock`` lines at the end of the run with
``roc_model_check_expectations``. When the model follows the search itself, the bench checks
them again at the end of the run, because the model loaded the scenario with trained bit offset 0
and has the design's trained delays only by then.

A case is a link whose signal returns in a train, at the end of a ``stuck_low`` fault or with a
move. A move inside the fault joins the case of its return, because the line is low until then.
The relock time runs from the return to the last locked or realigned event before the link is
present again, and the rejoin time to the first slot of the first frame from which the link is
present to the end of the train. Both come from the design, the events from the bridge writes
and the present masks from the image headers of the core (``image_present``), which every lane
frame header carries. Frames are placed as the ASICs send them, from the scenario's lead, gaps
and skews. A case passes when the link is present from a frame after the return to the end of
the train, at the latest from the first frame that the ASICs start two frame times after the
return, and either relocks within two frame times or rejoins with its bit set in the unconfirmed
mask. A link that never loses lock relocks in 0 us. A case that the train ends too early to judge
is a miss. Every case gives a closing line, for example::

  relock tb_relock_half link 15 train 0: move 5.5 bits at slot 249, realigned at slot 944,
  relock 19.86 us, rejoin 27.29 us in frame 4, two frame times 14.63 us, miss

A miss fails the run at ``M = 64`` only. Two frame times of ``M = 16`` are 512 slots, less than
the 560 slots of one re-centring, so no search can meet them. The short scenarios instead expect
the link from the first frame that starts 705 slots after its return, the decision of a search
that has not relocked on pixel bits, and their closing lines report the miss against 14.63 us.

Word faults and link counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fault LINK TRAIN FIRST LAST word VALUE`` puts the 10-bit line word ``VALUE`` (0 to 0x3FF) in
slots ``FIRST`` to ``LAST`` of the link, in the slot numbering of the other faults, gaps included.
The ASIC models take it through ``roc_model_link_word`` like every other word. A bit error in a
gap is a word with one bit set below the start bit, for example 0x010.

``expect_counts LINK LOCK_LOSSES REALIGNMENTS START_ERRORS`` gives the counters of one link at
the end of the run. Once every readout has ended, the bench selects each listed link with
``SELECT`` and reads ``LINK_LOCK`` and ``LINK_ERRORS`` through the FT232H model. The counters
count from the last link reset, so the directive suits scenarios without one. The bench reads
these numbers in decimal only. ``+plant=link_counts`` expects one start-bit error more on the
first listed link.

Frame numbers and pixel sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ASIC model knows the frame and word of its own layout that it puts on the line
(``frame_sent``, ``word_sent``), and notes when the first word of each frame starts and its last
word ends, the earliest and latest over the 16 links. The frame numbers of the output are checked
against these, never against the frames that the model aligns, because the model follows the same
rules as the core and would agree with a wrong number.

* Frame number. An image is complete one slot after its last slot, so its frame buffer half must
  turn FULL, with the frame number that every lane frame of the image carries, less than half a
  frame time after the ASICs ended their frame of that number, and later than half a frame time
  after they started it. A number one off misses this window by a frame time, with or without
  gaps. The check is timed at FULL rather than at ``image_valid``, because a held lane reset keeps
  the image waiting at the crossbar (``tb_reset_lane_hold`` showed frame 2 8.3 us after its last
  word). The short scenarios and the full-size relocks gave 0.25 to 0.34 us from the end of the
  last word to the header, except where the core restarted a frame late (up to 2.50 us).
* Pixel source. Every lane frame that matched the model is decoded, and for every link present
  in its header the ``M`` pixels of its row must equal the words that its ASIC sent at those
  places of its frame with the header's number. The ASICs send column by column, so pixel ``c``
  of a band 0 row ``r`` is word ``c * M + r``. A link with its bit set in the unconfirmed mask may
  hold other words, because the store sets the bit where it cannot place the link or the frame.
  Any other pixel source fails, so a link one slot off without its unconfirmed bit, or a whole
  image from the wrong frame, is caught in every lane frame where a link is present.

The log gives both counts at the end of the run::

  frame sources: 1120 link rows of present links as their ASICs sent them, 0 of them unconfirmed,
  0 off and unconfirmed
  frame numbers: 5 images full within their ASIC frames, 0.28 to 0.32 us after the last word

Two plants give the checks a wrong input: ``frame_number`` takes the next ASIC frame as the
source of every header and ``pixel_word`` the next ASIC word as the source of every pixel.

Own pixels of the model
~~~~~~~~~~~~~~~~~~~~~~~

A scenario with ``expect_own_pixels`` also checks the model's own images against the ASICs. The
model aligns frames by the same rules as the core and the bench compares the two bit for bit, so a
rule that both follow wrongly shows only there. At the end of the run, after every relock of the
design has been handed in, ``roc_model_check_own_pixels`` takes each image of every train at its
frame number. Every link present with its bit clear in the unconfirmed mask must hold in its
``M * M`` pixels the words that its ASIC sends in the frame of that number, taken from the
scenario's seed and patterns before any fault. A link whose words of that frame a ``fault`` line
changes must not be present and confirmed at all, which also catches a start-bit error that keeps
the value. Absent and flagged links are not judged. Each train gives one check, and every failed
link is printed with its count of wrong pixels, on one line of the log::

  roc_model: own pixels: train 0 frame 2 link 4: 256 of 256 pixels are not those of ASIC frame 2,
  they are its words one later

The model test ``own_pixels_wrong_image`` hands the check images with one link a word late, one
pixel changed, the image of the next frame and a number past the last frame, and expects each to
fail. ``own_pixels_faulted_frames`` does the same for a confirmed link with a start-bit error.
Both failed on a copy of the check without its fault rule and without the compare of word 0.

================================ ================================================ ==============================
Scenario                         Stimulus                                         Expected
================================ ================================================ ==============================
``tb_gapless_idle_boundary``     no gaps, 2 trains. Link 4 low for slots 274 to   links 4 and 5 absent from
                                 276 in train 0, the last two words of frame 0    frame 0 of their train, absent
                                 and the first of frame 1. Link 5 moved 10 bits   or flagged from frame 1, never
                                 at slot 275 in train 1, so that slot is IDLE     one slot off and confirmed
``tb_gapless_common_dropout``    no gaps, no ``frame_period``, all 16 links low   frames 1 and 2 absent or
                                 for slots 529 to 537, from 3 slots before the    flagged, frames 3 and 4 on the
                                 start of frame 2 to 6 slots after it             grid with every link present
================================ ================================================ ==============================

Only these two scenarios switch the check on. We also ran it on every other short scenario of
this RTL with a local switch. It passed in 63 of the 64, among them the listed misses ``tb_gaps``
and ``tb_relock_half``, whose failures are other checks. It failed in the scenario now named
``tb_period_unset_gapless`` for all 16 links of frames 1 to 3, which were then present and
confirmed 60 slots off the ASICs' frames. They are now sent unconfirmed, and the check passes.

Lane receiver
~~~~~~~~~~~~~

Each receiver samples its lane a quarter bit (417 ps) after every edge of ``lane_clk``. The bench
delays ``lane_clk`` once for all 13 receivers, which sample on the edges of that copy
(``SAMPLE_DELAY`` of 0), and the self-test bench keeps the delay inside the receiver. It aligns
on the first K28.5 and then decodes every ten bits, bit ``a`` first. The decoder table is built
from the encoder in ``tb_pkg``, so a code group is accepted only where an encoder at the current
running disparity could have sent it. The running disparity is carried on from the first K28.5
and never taken over from a received code group, so every disparity error is counted, a splice
at a lane switch included, and fails outside reset windows. The lane clock stops while the lane
domain is reset. A pause of more than 20 ns restarts the count of K28.5 of the lane, and the
first K28.5 afterwards must be the one sent at negative disparity, unless the bench holds the
receiver across that point during a lane soft reset.

All 13 receivers check lane frames alike, the spare included. A lane frame runs from SOP (K27.7)
to EOP (K29.7). Every control character other than EOP and every invalid code group between SOP
and EOP is counted as a starved lane outside reset windows, and the count of all lanes must be 0
at the end of the run, so an idle inside a lane frame fails. When the twelfth byte is in, the
header is published with the time of the SOP at the pins, the K28.5 count of the lane since its
reset and the running disparity ahead of the SOP, for the map checks. At EOP the receiver checks:

* The length is ``12 + 9M + 4`` bytes and the CRC-32 computed by the bench matches. A lane frame
  without EOP, with a faulty code group or with a bad CRC passes only where
  ``roc_model_lane_frame_lost`` names it lost. Inside a lane reset window it is tolerated.
* The row is below ``2M``, every flag other than the overrun flag is clear and the sequence number
  (bytes 8 to 10) is ``frame x 2M + row``.
* ``n mod 12`` equals ``roc_model_logical_lane``, and the physical lane equals
  ``roc_model_physical_lane`` after the switches handed to the model. A logical lane with a map
  write not yet handed in has its lane frames checked at the end of the run.
* The present mask equals ``roc_model_present``.
* Every byte equals ``roc_model_lane_frame_byte``, with the overrun flag either clear or set. Which
  of the two must match is decided at the end of the run.

Lane map
~~~~~~~~

``lane_map_check`` runs the ``map_write``, ``map_sweep`` and ``core_reset_at`` directives from the
host sequence, ahead of the reset directives of the same frame. A ``map_write`` is issued
``delay_ns`` after the frame's first slot leaves link 0. The bench keeps its own copy of the map
(target and lane in use of every logical lane) and expects a write to be refused when the value is
above 12 or another logical lane holds it as target or in use.

For every write the bench measures t0, the rise of RD# after the last command byte, and t1, the
CLKOUT edge that takes the reply byte, from the FT232H pins. A refused write must read back REFUSED
in ``LANE_STATUS``, leave ``LANE_MAP`` as it was, and clear with a write of 1. For an accepted write
the bench waits until a lane frame of that logical lane has left the framer after t1 and reads
``SWITCH``. The recorded lane frame must be seen on the new physical lane, must have left the
framer after t0, and the lane frame of that logical lane before it must have left no later than
t1. The time a lane frame left the framer is its SOP at the pins less 417 ps and less the latency
``FRAMER_TO_PIN`` of 135 ns (6 strobes and the serializer). The switch is then handed to the model
with ``roc_model_map_switch``. A lane reset after the write clears the record and starts the lane
on its target, so the first lane frame of the lane on the target is taken instead, and it must lie
in the window or be the first of that lane after the reset. Where a frame holds a write and a
reset, the write is checked after the reset, so that the reset falls while the switch is pending,
and after every such reset all 12 ``LANE_MAP`` registers must read the bench's map. For a traced
train the lane switch entries (0x42) must equal the recorded switches one for one.

A ``map_sweep`` aims each write at the idle after a lane frame of the logical lane that has just
been seen at the pins, 250 ns ahead for the host path, and moves the aim one CLKOUT period per
write across all sweep directives of that lane, centred on the aim. Without ``+usb_ppm`` the sweep
runs CLKOUT 150 ppm fast. The sweep passes only if some switches take the aimed lane frame end and
some the next one, and every switch must pass the window check.

A ``core_reset_at`` waits for a lane frame of the logical lane that another of the same image
follows, and writes ``SOFT_RESET`` so that ``rst_core_n`` falls (205 ns after the write is queued)
at the given symbol of the following lane frame. With ``switch`` the map write is queued first, timed to
reach the lane domain after the idle ahead of that lane frame. The reads behind the release
alternate ``LANE_MAP`` and ``TRACE_PRE`` from the first cycle on. ``LANE_MAP`` must answer OK with
the map every time. After every core reset of a running lane domain the bench takes the last lane
frame of each logical lane of the train as the cut, checks that it left the framer before the
reset reached the lane side (20 ns after ``rst_core_n`` falls) and hands it in with
``roc_model_core_cut``. At the end of the run every lane frame of such a train must have arrived
exactly when the model does not name it lost. The log gives the symbol at which the reset reached
the aimed lane and whether the switch was still pending.

Two probes print the latencies that the windows use, the framer's SOP pulse to the pins and
``rst_core_n`` to the lane hold. No check reads them.

The lane map scenarios use ``M = 16`` and 5 frames and run in CI, except the whole train.

============================== =============================================== ===========================
Scenario                       Stimulus                                        Expected
============================== =============================================== ===========================
``tb_failover_busy``           lane 3 to the spare in frame 1, lane frames     switch in the window, trace
                               waiting, trace armed                            entry 0x42, bit-exact
``tb_failover_idle``           lane 7 to the spare before the first lane frame switch recorded with lane
                                                                               frame 7
``tb_failover_parity``         lane 2 to the spare, back, then lane 9          K28.5 count odd at the
                                                                               first, even at the second
``tb_failover_back``           lane 3 to the spare in frame 1, back in frame 3 both switches in the window
``tb_failover_swap``           lanes 3 and 6 swapped through the spare         three switches, bit-exact
``tb_failover_refused``        spare taken twice, value 13, lane 8 taken,      four writes refused, map
                               lane 8 to lane 3, lane 3 back to its taken lane kept, REFUSED cleared
``tb_failover_sweep``          8 writes of lane 4 across a lane frame end,     both outcomes, every switch
                               CLKOUT 150 ppm fast                             in the window
``tb_failover_reset_lane``     lane soft reset with lane 3's switch pending,   lane 3 on the spare after
                               again in train 1                                both resets
``tb_failover_reset_host``     host reset with lane 3's switch pending, again  map kept, switch recorded
                               in train 1
``tb_core_reset_first``        core reset at symbol 1 of lane 3, switch to the lost lane frames as the
                               spare pending in train 0                        model names them
``tb_core_reset_half``         core reset at symbol 81 of lane 4, switch       as above
                               pending in train 0, lane 7 on lane 4 in train 1
``tb_core_reset_last``         core reset at symbol 162 of lane 5, switch      as above
                               pending in train 0, lane 5 back in train 1
``tb_train_failover``          ``M = 64``, 640 frames without gaps, lane 3 to  bit-exact on all 13 lanes,
                               the spare at frame 200 and back at frame 400,   last EOP in the gap
                               outside CI
============================== =============================================== ===========================

All twelve short scenarios passed on the RTL of the working tree, one build, two runs side by
side on the shared machine.

============================== ======================= ======== =====================================
Scenario                       Result                  Wall     Lane map outcome
============================== ======================= ======== =====================================
``tb_failover_busy``           5626 passed, 0 failed   31 s     switch at lane frame 15, trace entry
``tb_failover_idle``           2095 passed, 0 failed   20 s     switch at lane frame 7, 9.4 us later
``tb_failover_parity``         2220 passed, 0 failed   19 s     spare K28.5 count 16609 (odd, RD+),
                                                                then 17138 (even, RD-)
``tb_failover_back``           2157 passed, 0 failed   23 s     lane frames 15 and 87
``tb_failover_swap``           2220 passed, 0 failed   27 s     lane frames 15, 54 and 87
``tb_failover_refused``        2437 passed, 0 failed   22 s     2 accepted, 4 refused
``tb_failover_sweep``          4302 passed, 0 failed   61 s     3 at the aimed end (-66.7 to -33.3 ns),
                                                                5 one lane frame later (-16.7 to 50 ns)
``tb_failover_reset_lane``     4209 passed, 0 failed   57 s     switch taken at the reset, lane frame
                                                                39 first on the spare
``tb_failover_reset_host``     4984 passed, 0 failed   60 s     switch at lane frame 15
``tb_core_reset_first``        2644 passed, 0 failed   61 s     symbol 15 with the switch, 1 without
``tb_core_reset_half``         2730 passed, 0 failed   53 s     symbol 80 with the switch, 81 without
``tb_core_reset_last``         2730 passed, 0 failed   38 s     symbol 161 with the switch, 162
                                                                without
============================== ======================= ======== =====================================

Every pending switch of the core reset scenarios was still pending at the reset and took effect
with the first lane frame of the lane in train 1. With a pending switch the reset cannot reach
symbol 1, because its write follows the map write over the FT232H, so it reached symbol 15. The
probes gave 133.3 to 136.7 ns from the framer's SOP pulse to the pins and 13.4 to 17.6 ns from
``rst_core_n`` to the lane hold. The twelve scenarios add about 470 s of run time, under three
minutes with ``make -j 3``.

A copy of the RTL with the switch one lane frame late, a logical lane taking its target only on
the second of two idles in a row (``roc_lane_map``, stage 1, ``if (!framer_busy[l])`` changed to
``if (!framer_busy[l] && symbol[l] == IDLE)``), fails ``tb_failover_busy``. ``SWITCH`` then
records lane frame 15 on the old physical lane, the trace holds three switch entries that match
no switch, and lane frames 39 onwards arrive on the spare where the model expects lane 3.

With ``ahead`` after its physical lane, a ``core_reset_at`` writes the switch in the middle of the
lane frame before the aimed one. The switch then waits for the end of that lane frame, and the
reset write follows on its own, so it reaches the aimed symbol within two symbols, symbol 1
included. Two frame times after each core reset the bench reads ``TRACE_LOST``. A switch event lost
in a lane or core reset is counted there, and ``expect_trace_lost TRAIN COUNT`` gives the count
after the core reset of a train (0 without it). A switch event that waits in the lane registers
through a core reset is not lost and must be recorded instead. With ``expect_trace_lost``, the
bench therefore arms the trace as soon as the core answers after the release, stops it two
microseconds later and reads it back. The switch of the reset must then be in exactly one switch
record of its logical and physical lane or counted in ``TRACE_LOST``, never in neither. A switch
whose event reached the trace before ``rst_core_n`` fell was delivered while the trace was idle and
must be in neither.

A scenario can also state the parity of the spare's K28.5 count at each switch onto the spare
with ``expect_spare_parity``, one ``odd`` or ``even`` a switch in any order. The run fails when the
number of switches onto the spare differs or a listed parity is missing. ``tb_failover_parity``
lists ``odd even``. A copy of it without the second failover (``map_write 0 3 9 12``) failed with
``1 switches onto the spare, the scenario expects 2`` and ``switches onto the spare after an odd
K28.5 count: 0, the scenario expects 1``, and a copy that lists ``odd odd`` failed with the count
of odd switches (1 against 2).

Lane test pattern
~~~~~~~~~~~~~~~~~

The directives ``lane_test TRAIN FRAME LANE on|off``, ``lane_error TRAIN FRAME LANE`` and
``lane_test_sweep TRAIN FRAME LOGICAL COUNT`` act in the middle of a frame like a map write. The
bench keeps its own copy of ``LANE_TEST`` and expects a write that sets a lane that is a target or
in use to be refused whole, with REFUSED in ``LANE_STATUS``, ``LANE_TEST`` unchanged and REFUSED
cleared by a write of 1. A map write to a lane in test or still leaving it must be refused as well.

Every lane receiver carries a PRBS-7 checker. Once a test write is accepted, the receiver takes
the first code group that is not 8b/10b as the first symbol of the pattern, which must be
``0000001000`` (bit ``a`` first) from a generator at all ones. The checker hunts until 64 bits in
a row follow x^7 + x^6 + 1, then runs its own generator and counts every bit that differs, so one
inverted bit counts exactly one error. Four errors within 64 bits are taken as a loss of the
pattern, which fails while the test is on. When the test is cleared, the receiver realigns on a
K28.5 at negative running disparity that two more K28.5 follow, and at least 32 K28.5 must come
before the next SOP. Three microseconds after each accepted write the bench checks that a starting
lane is locked on the pattern and that a leaving lane has ended its test. After each
``lane_error`` the lane in test must count exactly one more error, and a lane that is not in test
none. A lane reset must clear ``LANE_TEST``, and a core reset must leave every test running without
a new lock.

A ``lane_test_sweep`` step moves the logical lane to the spare during one of its lane frames,
which is then the last on its own lane, and aims a test write for that lane one CLKOUT period
later than the step before, across the end of that lane frame, with CLKOUT 150 ppm fast. The last
lane frame must arrive whole on the old lane in every step. A refused write must have left the
FT232H before that lane frame left the pins, and an accepted one must not be acted on before it
left the framer. An accepted test is left again and the logical lane goes back before the next
step. The sweep passes only with both outcomes.

============================== =============================================== ===========================
Scenario                       Stimulus                                        Expected
============================== =============================================== ===========================
``tb_lane_test_spare``         spare in test from frame 1 to 4 during full     pattern locked, 2 errors
                               traffic, an error in frames 2 and 3, a test of  counted, lane 5 refused,
                               busy lane 5 and an error for it                 12 lanes bit-exact
``tb_lane_test_sweep``         lane 4 to the spare, test write for lane 4 in   refused before the last
                               one-cycle steps across its last lane frame,     lane frame left, never
                               3 steps in each of 3 trains                     cut, accepted after
``tb_lane_test_failed``        lane 3 to the spare, lane 3 in test with one    map write refused, lane 3
                               error, a move back tried, test left, failback   back after its 32 K28.5
``tb_lane_test_resets``        spare in test through a core reset in frame 1,  test kept by the core
                               a lane reset in frame 3, test again in frame 4  reset, ended by the lane
                                                                               reset
``tb_core_reset_ahead``        core reset at symbol 1 of lane 3 with the       symbol 1 reached,
                               switch written a lane frame ahead, in both      ``TRACE_LOST`` 1 and the
                               directions                                      switch once in all
``tb_trace_lost_core``         as above at symbol 10, about 140 ns after the   ``TRACE_LOST`` 1 and the
                               switch                                          switch once in all
============================== =============================================== ===========================

All five scenarios passed on one short build, and ``tb_core_reset_ahead`` reached symbol 1 in both
trains with the switch still pending at the write of the reset. The test sweep gave four refusals
with the test write decided 45 to 95 ns after the last lane frame of lane 4 left the framer, and
two acceptances at 108 and 118 ns, and no lane frame was cut. The PRBS-7 checker locked at every
start and counted exactly the inserted errors. With ``+plant=lane_error``, ``tb_lane_test_spare``
failed with ``LANE_ERROR of lane 12: 1 bit errors counted, expected 2``.

``tb_trace_lost_core`` passes. The switch takes place 143.3 ns before ``rst_core_n`` falls, and
its event still waits in the lane registers when the reset reaches the lane side. The trace's lane
side takes it during the reset and counts it, so ``TRACE_LOST`` reads 1 after the release and the
trace holds no record of it (*Interface*, Trace capture). Before this drain the event left for the
trace 4.1 us after the fall, as soon as the core was out of its 4 us reset, and arrived 5.4 us
before the bench could arm the trace. The scenario was then a listed miss and failed with
``switch of logical lane 3 to 12 is in 0 trace records and TRACE_LOST counts 0, expected 1 in all``.
The same drain counts the events of both resets of ``tb_core_reset_ahead``, which now expects
``TRACE_LOST`` 1 after each.

Without ``expect_trace_lost`` the read back is not made. Copies of ``tb_core_reset_first``,
``tb_core_reset_half`` and ``tb_core_reset_last`` with ``expect_trace_lost`` added (kept outside the
repository) failed the check before the drain was added. In these three, the pending switch
takes effect only with the next lane frame of its lane, which comes in the next train (674 us after
the write in ``tb_core_reset_first``), so the check window of two microseconds holds no event. The
check does not yet allow for a switch that has not taken place when the trace is stopped.
Switch events lost at a lane reset are not reached by a top-level
scenario.

Eye scan
~~~~~~~~

``eye_scan_check`` runs the ``eye_scan TRAIN FRAME LINK`` and ``eye_scan_abort TRAIN FRAME LINK``
directives from the host sequence. A scan starts in the middle of its frame, or in the middle of
the gap ahead of it when that gap is 1,000 words or longer. A frame number past the last frame
counts on with the frame grid of the train, so ``eye_scan 0 5 L`` starts 100 slots after the last
frame of a 5-frame train. Before the START the bench reads the link's tap and ``D`` and expects
the START to be refused exactly when the link reads not locked. A refused START must set REFUSED
alone, the model must refuse the scan as well, and a write of 1 must clear it. A START that is
taken must read busy, source 0 and its link at once.

The model learns the scan from the design. The bridge entry with the lock loss that follows the
START is its first slot (``roc_model_scan`` with an open end). Its end is the slot after the first
one that the receiver processes in its search again, after the tap is restored, because the
re-centring starts in that slot as it does in the slot of a lock loss. The end is also handed to
the relock monitor as the link's return, so the link must realign with its stored ``D`` within 624
slots of it, and the closing line of the case reports its relock against two frame times.

At the end of each train the bench waits for the scans of that train to end and reads them back:
``SCAN_STATUS``, then ``SCAN_INDEX`` at 0 and one BURST_READ of 128 words of ``SCAN_DATA``.

========================== ================================================================
Ended by                   Expected
========================== ================================================================
itself                     done, unread, source 0, its link, every entry written, unread
                           cleared by the read of entry 127
ABORT or the next training incomplete, not done, not busy, not unread
link soft reset            ``SCAN_STATUS`` 0x4
every read-back            ``SCAN_INDEX`` back at 0, a measured entry graded over
                           ``SCAN_WORDS`` words, an unmeasured one over fewer
========================== ================================================================

The ASIC models set the eye. A bit leaves model ``L`` at the rising edge of ``asic_clk`` plus
``L x 2.3 ns``, its own phase and its moves, and each of its edges carries the jitter of the
scenario, uniform over ``J``. The receiver samples on both edges of ``eclk_link`` through the
DELAYF, 25 ps a tap, so the bench takes one edge of each clock when the scan starts and computes
for every tap which bit the sample falls in and where. The eye is open where the sample is in the
bit that the stored tap samples and at least ``J / 2`` from both of its ends, because a neighbouring
bit at the locked phase reads the wrong start bit. The log shows the scan and the model eye one
above the other, one character a tap (``o`` open, ``x`` errors, ``.`` not measured). The lines
of ``tb_eye_scan_readout``, cut here after tap 63, are::

  |oxoxoooooooooooooooooooooooooooooooooooooooooooooooo............|
  |xxxxxxoooooooooooooooooooooooooooooooooooooooooooooooooooooooooo| model, jitter 500 ps,
  sample 2752 ps into the bit at tap 0

The stored tap must lie inside the model eye, and every measured tap inside it with a tap to
spare must pass. The scanned eye is the run of passing taps from the one nearest the stored tap.
Each of its edges that meets a measured failing tap must lie between one tap inside the model's
edge and ``J / 4`` plus one tap outside it, the tolerance of *Link domain*, Eye scan. An edge that
meets an unmeasured tap, or a model eye that reaches the end of the line, is not judged, and the
log counts both. The plant ``eye_edge`` moves the model eye by a quarter bit. With a scan ended by
the next training, the link must train to the tap and ``D`` that it had before the scan.

The short build grades 16 words at each tap with a time-out of 64 slots (``SCAN_WORDS`` and
``SCAN_TIMEOUT`` of ``tb_roc_top``), because a 5-frame train of ``M = 16`` carries 1,280 words a
link and the idle time after it is about 13,000 slots. With a time-out of 256 slots a scan started
in a readout would still run at the next training. The full-size build keeps 64 and 1,024.

============================== =============================================== ===========================
Scenario                       Stimulus                                        Expected
============================== =============================================== ===========================
``tb_eye_scan_readout``        link 9 from the middle of frame 0, 500 ps of    measured taps open inside
                               jitter                                          the model eye, edges in
                                                                               tolerance, 15 links exact
``tb_eye_scan_gap``            link 9 from the middle of the 1,280-word gap    gap taps not measured,
                               ahead of frame 1                                never open
``tb_eye_scan_after``          link 2 from 100 slots after the last frame      complete, no tap measured
``tb_eye_scan_training``       link 3 from 34 frame times after the last       ended by the training,
                               frame, still running at the next training       same tap and ``D`` after
``tb_eye_scan_reset``          link 12 from frame 1, link soft reset in frame  ``SCAN_STATUS`` 0x4 after
                               2, a second scan ended by ABORT in train 1      the reset, incomplete
                                                                               after the ABORT
``tb_eye_scan_refused``        link 6 held low from slot 300 to 800, START in  refused, REFUSED cleared,
                               frame 1                                         link 6 relocks as before
``tb_full_eye_scan``           ``M = 64``, 4 frames, link 9 from the middle of every edge judged, link 9
                               frame 0, 500 ps of jitter, outside CI           back within two frame
                                                                               times, 15 links exact
============================== =============================================== ===========================

All six short scenarios passed on one build, and ``tb_full_eye_scan`` passed on its own build.

========================== ================================================================
Scenario                   Outcome
========================== ================================================================
``tb_eye_scan_readout``    52 taps measured, eye from tap 4, model from tap 6 (low edge
                           judged), 4,577 checks passed
``tb_eye_scan_gap``        48 taps measured in four groups of 12, the rest timed out in the
                           gaps, high edge at tap 102 against the model's 100
``tb_eye_scan_after``      complete, no tap measured, ``SCAN_STATUS`` 0x122
``tb_eye_scan_training``   45 entries written, none measured, ``SCAN_STATUS`` 0x34, tap 84 and
                           ``D`` 75 before and after
``tb_eye_scan_reset``      0x4 after the link reset, 0xC4 after the ABORT, realigned 624 slots
                           after the search began
``tb_eye_scan_refused``    refused, ``SCAN_STATUS`` 0x10004, cleared by a write of 1
``tb_full_eye_scan``       128 taps measured, eye taps 6 to 101 against the model's 6 to 100
                           (2,400 and 2,375 ps), relock 17.83 us and rejoin in frame 3,
                           512 lane frames bit-exact, 10,854 checks passed
========================== ================================================================

A short scan judges few edges, because the readout of 5 short frames measures at most about 80
taps and the eye of the stored tap is nearly a bit wide. The full-size case judges both. With
``+plant=eye_edge`` the gap scenario failed with ``tap 103 inside the model eye (taps 35 to 127)
has 1 errors`` and six more taps, and the full-size case with ``low edge at tap 6, model edge at
tap 35, allowed 1 tap inside to 6 outside``.

Scoreboard
~~~~~~~~~~

* Every lane frame (train, frame, row) arrives exactly once.
* On each physical lane, the sequence numbers increase within a train.
* Without ``expect_drops`` every frame of every train arrives whole. With it, a frame arrives whole
  or not at all.
* The overrun flag is set when the frame number does not follow the last image of the train that
  arrived whole, and clear otherwise (frame 0 is never flagged). Every row of an image carries the
  same flag, and the bytes must match the model with it.
* Each image copy reported by ``copy_valid`` takes at most one frame time, ``M * M`` words at
  35 Mword/s (7.31 us at ``M = 16``, 117.03 us at ``M = 64``). Without drops there is one copy per
  frame. A copy of an image that turned FULL while the lanes were held by a lane reset has no bound.
* At the end of every run the core status registers are read over the host. ``FRAMES_PER_TRAIN``
  must hold the build's frame count, and ``COPY_LAST`` and ``COPY_MAX`` the last and longest copy
  seen on ``copy_cycles``. Without core or link resets, ``DROPS`` must equal the images that did not
  arrive whole, ``ABANDONS`` must lie between the cut images and the number of lane resets, and
  ``TRAIN``, ``FRAMES`` and ``PRESENT`` must give the last train, every frame start and the model's
  present mask of the last frame.
* The last EOP of every train leaves within the 99.4 ms gap, counted from the train start defined
  under *Whole trains*.

The copy time is read from ``copy_valid`` and ``copy_cycles`` at the hierarchy given by the macro
``ROC_COPY_SCOPE`` (``dut.u_core`` unless defined on the command line) and counted in 20 ns core
cycles.

Failures that a reset can cause (code errors, cut frames, CRC) are counted apart while a reset
window is open. The window is opened by ``+board_reset_us``, which pulses ``reset_n`` at that time,
or by a soft reset of a ``reset`` directive. It closes two frame times and eight lane frames after
the release. Outside a window a cut lane frame is a failure.

Host commands
~~~~~~~~~~~~~

The host side of the FT232H model sends the byte protocol of the interface note and parses every
reply: READ, WRITE and BURST_READ, each checked against the status it must return. Commands can be
queued back to back and their replies are then taken in order. A reply must be complete within
10 us plus 5 us per data word, which covers the 4.27 us TIMEOUT of every access, so a host port
that locks up ends the run with a failure. At the end no reply byte may be left over.

Every run starts with a read of ``IDENTITY`` (0x524F4301), a write and read of ``SCRATCH`` and a
poll of ``RESET_STATUS`` until every domain is out of reset. Flops without a reset value start at 0
in Verilator, so ``usb_wr_n`` is low at the first edges before the host domain is reset, and the
byte taken then is discarded. A byte taken after ``reset_n`` rises without a command is a failure.

Domain resets
~~~~~~~~~~~~~

A ``reset`` directive sets the domain's bit of ``SOFT_RESET`` when link 0 reaches the middle of
that frame, holds it for 4 us and clears it. Each domain is probed at a register with a known
value.

====== ========================= ===================
Domain Probe                     Value
====== ========================= ===================
link   0x41, ``PERIOD``          ``TRAIN_PERIOD``
core   0xA3, ``TRACE_PRE``       4096
lane   0xC5, ``LANE_MAP`` 5      5 in bits 3:0
====== ========================= ===================

While the bit is set, the probe must return DOMAIN_IN_RESET with zero data, ``RESET_STATUS`` must
show the domain in reset, and a write and read of ``SCRATCH`` must work. The write that clears the
bit is queued together with 16 reads of the probe, so the first read starts as soon as the write
is answered and the reads sample the crossing every few host cycles across the end of the reset.
Each read must be OK with the right value or DOMAIN_IN_RESET, no DOMAIN_IN_RESET may follow an OK,
and a further read must be OK. The log lists the replies next to the time at which ``rst_*_n`` of
the domain rose in ``roc_top``. That net only times the log and decides no check. During a lane
reset the lane receivers drop their alignment and find K28.5 again afterwards.

Each image of the train that holds the reset is judged by the time at which its last slot left
link 0, compared with the time the reset was asserted. Three frame times cover the copy and the
lane backlog of an image that was complete before the reset.

====== =============================================== =============================================
Domain Images                                          Allowed
====== =============================================== =============================================
lane   complete within three frame times before it     cut or missing, and the next image may carry
                                                       either overrun flag
lane   complete during it or three frame times after   whole or missing
core   complete within three frame times before it     cut or missing
core   complete after it                               missing, the next train restarts the header
                                                       train number at 0
link   complete more than 1 us before it               whole
link   complete more than 1 us after it                missing, the next train is trained again
                                                       and arrives whole
====== =============================================== =============================================

Every image outside these cases must arrive whole, and every lane frame that arrives must match
the model byte for byte, present mask included. After a core reset the header train number of a
lane frame is mapped to the latest train of the model with that number whose readout has
started. The model's train field is then replaced and its CRC computed again. An image that a lane
reset cut may have been copied whole before its lane frames were discarded, so the flag of the
image after it is not decided.

A link reset restarts the sequencer, which sends START_TESTPATTERN while the ASICs are still in
their readout. The ASIC model ends the readout there and counts it as done. Its command sampler
ignores the pause of ``asic_clk`` during the reset when it measures the clock period.

Host domain resets
~~~~~~~~~~~~~~~~~~

A ``reset host`` directive writes ``SOFT_RESET`` bit 3 when link 0 reaches the middle of that
frame, and a ``usb_clock_stop`` directive holds CLKOUT low from there for the time it gives, in
microseconds with up to three decimals. Before either, the bench writes ``SCRATCH`` and clears the sticky bits of ``RESET_STATUS`` and
``PLL_STATUS``. It then queues a probe of every domain, reads of the five host registers and four
more rounds of probes, which wait in the FT232H until the bridge reads again. The reset net of the
host domain in ``roc_top`` times the checks below, so these directives do not run on a netlist.

================================ ==============================================================
Check                            Expected
================================ ==============================================================
reset by command                 exactly 32 ``usb_clk`` cycles
reset by a CLKOUT stop           asserted at most 0.8 us after the last CLKOUT edge, released
                                 at most 50 cycles after CLKOUT returns
first read of the FT232H         17 or 18 cycles after the reset ends
host registers after the reset   ``RESET_STATUS`` 0x00000F00, ``SCRATCH`` 0, ``SOFT_RESET`` 0,
                                 ``PLL_STATUS`` 0x00000303, ``IDENTITY``
every probe, the first included  OK with its value
================================ ==============================================================

CLKOUT stops after a falling edge, so it stays low for the directive's time plus half a period
(8.3 ns). A stop that holds it low longer than 0.8 us must reset the host domain. A stop shorter
than 0.45 us must not. Then ``SCRATCH`` must keep its value, the sticky bits must stay clear and
every queued command must be answered as if nothing had happened. Between the two bounds either
outcome passes, and the log says which one occurred.

Between the bounds the watch can assert the reset up to 0.25 us after CLKOUT has returned, so a
command that the bridge reads in that time is cut. The host cannot tell, so the bench queues the
probes of such a stop only 0.5 us after CLKOUT returns. With ``phase NS`` after its time, the stop
begins at the falling CLKOUT edge nearest to ``NS`` after a rising edge of ``clk_ref``, which moves
the point of the watch's count at which the loss is seen.

With ``reply`` the bench first sends a BURST_READ of 16 words of ``TRACE_PRE``, and CLKOUT stops at
the falling edge after the sixth of its 65 reply bytes is taken, or after byte ``N`` with
``reply N``, while the bridge still holds the rest and may have an access in flight. After a reset
exactly those bytes must have arrived, each with its value, and the reply to the next command must
follow them directly, so a byte of the cut reply sent after the reset fails the parse of every
later reply. After a pause the whole reply must arrive with the right value in every word.

=========================== ============================================= =========================
Scenario                    Stimulus                                      Expected
=========================== ============================================= =========================
``tb_usb_stop_between``     8 stops of 0.5 to 0.78 us, each at 0, 10, 20  either outcome, every
                            or 30 ns after a ``clk_ref`` rise, 2 trains   probe OK, images whole
``tb_usb_stop_reply_early`` stops inside a reply after bytes 1 to 4, of   the bytes before the stop
                            2, 0.3, 2 and 0.82 us                         kept, images whole
=========================== ============================================= =========================

A host event of the same train that link 0 reaches while a soft reset is still held is served
inside that hold. ``RESET_STATUS`` must then show the held domain before the event. After the
host reset ``SOFT_RESET`` must read 0 and the first probe of the held domain must be OK with its
value, because the soft reset was released through the domain's own synchronizer before the
bridge reads again. The images are judged as under *Domain resets*, with the start of the host
reset as the release. A link reset ends the readout of its train, so a host event meant to come
inside a link reset must be in the same frame.

Trace readback
~~~~~~~~~~~~~~

For a ``trace`` train the bench clears ``TRACE_LOST`` and writes ARM before the train and checks that
``TRACE_STATUS`` is armed. Two frame times after the last image has arrived it writes STOP, reads
``TRACE_LOST`` (must be 0) and ``TRACE_LENGTH``, sets ``TRACE_INDEX`` to 0 and reads the window with
one BURST_READ of three words per entry. It then checks:

* timestamps never decrease;
* one frame end (0x12 or 0x13) per frame that the model closes, and one frame start (0x11 or
  0x13) per frame plus one for every restart of a provisional frame;
* the links completed of the n-th frame end equal the present mask of the model's n-th frame,
  whose number comes from ``roc_model_frame_number``, because a frame that no link showed is
  skipped in the numbers;
* a link lost entry (0x32) names exactly the link that has start-bit errors in the scenario, and a
  later link locked entry (0x31) includes it.

Whole trains
~~~~~~~~~~~~

The train time budget of the specification counts the commands before readout, the training limit,
the frames, their gaps and the drain of the last frame against the 99.4 ms gap between bursts. The
gap begins when the burst ends, which is when the sequencer issues START_TESTPATTERN, so the bench
takes the start bit of that command on ``asic_cmd`` as the train start. A command starts with a rise
of ``asic_cmd`` after more than six idle bits, which no command holds inside it. The bench also
notes the start bit of START_READOUT, and the arrival of the last EOP of the train at the
receivers. At the end of the run it prints both times and the margin to 99.4 ms, and fails the run
when the margin is not positive.

With ``+training_to_limit`` the bench forces the sequencer's ``all_trained_done`` input low. The
links still train, and the sequencer stops the training only at ``TRAIN_LIMIT_CYCLES``, so the
readout starts at the latest time that the specification allows. The bench then checks that
START_READOUT follows the train start by at least the training limit (0.5 ms). A receiver that has
finished its training ignores the end-of-training pulse, so the lane frames do not change.

Every run ends with a closing line before the summary, for example that of ``tb_full``::

  tb_full: 3 images, 384 lane frames bit-exact, 0 non-data symbols inside lane frames,
  copies 58.90 to 70.84 us, last EOP 0.732 ms after the start of train 0, margin 98.668 ms, 0 failed

It counts the images that arrived whole, the lane frames that equal the model with the overrun
flag they carry, the non-data symbols between SOP and EOP outside reset windows, the range of copy
times and the budget of the last train. The example is wrapped here, and the log holds it on one
line.

Scenarios
---------

Every CI scenario uses ``M = 16`` and 5 frames per train, so one build serves them all, except
those of 32 frames, which share a second build (``tb-build-short-long``).

===================== ====================================================== ==============================
Scenario              Stimulus                                               Expected
===================== ====================================================== ==============================
``tb_normal``         2 trains, random pixels, lead 20, gap 40               all links present
``tb_gaps``           gaps of 0, 1 and 7 words, then one of 1,280            all links present, bit-exact
                      (a listed miss, see *Relock sets of release 1.2*)
``tb_gaps_long``      gap of 1,280 words after frame 0 and again before      all links present, bit-exact,
                      frame 4 in train 0, gaps of 7 and then 127 words in    frames 0 to 4 numbered in
                      train 1                                                order
``tb_link_lost``      link 5 stuck low for slots 400 to 450 in frame 1,      link 5 absent in frame 1 only,
                      then saturated pixels                                  so it rejoins within two
                                                                             frame times
``tb_stuck_high``     link 9 stuck high for slots 580 to 620, across the     link 9 absent in frame 2 only
                      gap before frame 2
``tb_all_low``        every link low for slots 600 to 619 inside frame 2,    frame 2 all absent, frame 3
                      no gaps                                                whole and in place
``tb_start_error``    8 start-bit errors on link 3 inside frame 1            lock lost and regained, link 3
                                                                             absent in frame 1 only
``tb_untrained``      link 7 silent in the training of train 1               link 7 absent in train 1
``tb_reset_lane``     lane soft reset in frame 2 of train 0                  images around it cut or
                                                                             dropped, the rest whole
``tb_reset_core``     core soft reset in frame 2 of train 0                  frames 2 to 4 lost, train 1
                                                                             whole with header train 0
``tb_reset_link``     link soft reset in frame 2 of train 0                  frames 2 to 4 lost, train 1
                                                                             trained again and whole
``tb_reset_host``     host reset command in frame 2 of train 0 and frame 3   every image whole, host
                      of train 1                                             registers at reset values
``tb_usb_clock_stop`` CLKOUT stopped for 5 us in train 0 and 20 us in        every image whole, host
                      train 1                                                domain reset and released
                                                                             within its bounds
``tb_host_held``      core soft reset released by the host reset command     SOFT_RESET 0 and every probe
                      in train 0, lane and link soft resets by CLKOUT stops  OK after it, images as for
                      of 2 and 5 us in train 1                               the domain reset
``tb_usb_stop_reply`` CLKOUT stopped for 2 us and 0.82 us after the sixth    the rest of the reply
                      byte of a 65-byte reply                                dropped, every image whole
``tb_usb_stop_short`` CLKOUT stopped for 0.44 us, idle and inside a reply,   no reset at 0.44 us, reset at
                      and for 0.82 us                                        0.82 us, every image whole
``tb_trace``          1 train, 8 start-bit errors on link 3 in frame 1,      lock lost and locked of link
                      trace armed before it                                  3, 5 frame boundaries, no loss
``tb_full``           ``M = 64``, 1 train of 3 frames, outside CI            all links present, copy time
                                                                             within 117.03 us
``tb_train_a``        ``M = 64``, 1 train of 640 frames without gaps,        all links present, no lane
                      the worst lane load, outside CI                        starved, copies within bound
``tb_train_b``        ``M = 64``, 1 train of 640 frames, 1,280 idle words    as ``tb_train_a``, last EOP
                      before every frame, ``+training_to_limit``, outside    within 99.4 ms of the start
                      CI
===================== ====================================================== ==============================

The command pair is checked at the pins in every scenario. Each command must hold each of its five
bits for one link cycle with two ASIC clock periods in it, and 16 ASIC clock periods must pass
between two commands, so a command cut by a reset or one sent too soon after it fails the run.

========================== ================================================= ==========================
Scenario                   Stimulus                                          Expected
========================== ================================================= ==========================
``tb_reset_link_command``  link soft reset in 12 steps of one host cycle,    every command whole, both
                           from 2 host cycles ahead of the START_TESTPATTERN trains whole
                           of train 1 to the end of the idle bits after it
``tb_link_period``         PERIOD written with 31,999 in frame 2 of train 0  START_BURST to START_BURST
                                                                             31,999 link cycles
========================== ================================================= ==========================

The expected masks come from the model. The table gives them so that a run can be read without it.

Three scenarios cover start-bit errors that a locked link must count without a realignment, at a
single bit error in a gap and at the first errors of a frame, where a rise after an idle slot is
only noted (*Link domain*, Phase ties and rises).

============================== ================================================ ============================
Scenario                       Stimulus                                         Expected
============================== ================================================ ============================
``tb_start_error_gap``         one word with a single bit below the start bit   every link present in every
                               in the gap of 30 words before frame              frame, one start-bit error
                               1 + (i / 2) mod 4 of each even link ``i``, bit   on each hit link, no lock
                               i mod 9                                          loss or realignment
``tb_start_error_gap_two``     two such words in every gap of each even link    as above, 8 start-bit errors
                                                                                on each even link
``tb_start_error_frame_start`` 5 to 20 start-bit errors from the first slot of  each link absent from the
                               frame 1, 2 or 3 after a gap of 20 words on links frame of its errors only,
                               0 to 7, the same 100 slots into it on links 8    one lock loss, no
                               to 15                                            realignment, every error
                                                                                counted
============================== ================================================ ============================

They failed on the receiver's earlier rule, which relocked at one rise after an idle slot. In
``tb_start_error_gap`` links 0, 2, 4, 6 and 8 were each realigned twice and counted 3 start-bit
errors, and link 0 was absent from frame 1 (26 failed). The model, with the same rule, refused the
presence lines of the other two. Under the current rules (*Link domain*, Phase ties and rises) all three pass:
``tb_start_error_gap`` with 4,028 checks, ``tb_start_error_gap_two`` with 4,028 and
``tb_start_error_frame_start`` with 4,204, none failed.

Running
-------

=========================================== ==================================================
Command                                     Does
=========================================== ==================================================
``tb/top/run.sh tests/cases/tb_normal.scn`` builds for the scenario size and runs it
``make -f tb/top/tb.mk tb-short -j3``       builds for 5 and 32 frames, runs every ``M = 16`` scenario
``make -f tb/top/tb.mk tb-short-five -j3``  the five-frame scenarios only, as the planted faults run them
``make -f tb/top/tb.mk tb-full``            full-size scenario
``make -f tb/top/tb.mk tb-train-a``         whole train without gaps
``make -f tb/top/tb.mk tb-train-b``         whole train with the largest gaps
``make -f tb/top/tb.mk tb-selftest``        loopback bench of the testbench parts
``make -f tb/top/tb.mk tb-gate``            netlist runs of a failover, a lane test and an eye scan
``make -f tb/top/tb.mk tb-xcheck``          four-state check of the control outputs
``make -f tb/top/tb.mk relock``             full-size relocks, a table of every case
=========================================== ==================================================

Logs go to ``build/tb/logs``, or to ``logs`` under ``TB_BUILD_ROOT``. ``TB_TARGET=standin`` runs
the same bench against the stand-in instead of the RTL. ``run.sh`` prints one line per run with the
summary, the exit code, the wall time and Verilator's simulated time and speed.

The two trains share one build with the real train period of 8,750,000 link cycles (100 ms), so
``make -j 2 -f tb/top/tb.mk tb-train-a tb-train-b`` builds once and runs them side by side on one
core each. Each writes its run line and closing line to ``tb_train_a.result`` or
``tb_train_b.result`` next to its log. Notes are flushed as they are written, so the image copy
lines show the progress of a long run.

The relock target first checks that every scenario file equals the draw of
``scripts/draw_moves.py --check``, builds ``M = 64`` with 4 frames and runs every
``tb_relock_full`` scenario, two at a time (``TB_RELOCK_JOBS``). It writes one row per case to
``relock.result`` next to the logs and fails when a case misses, when a run has failures that its
missed cases do not account for, or when a run gives no closing lines.

============================= ========================================================
Plusarg                       Effect
============================= ========================================================
``+scenario=PATH``            scenario file, required
``+timeout_us=T``             time-out, by default one train period more than the run
``+asic_seed=S``              static link phases
``+asic_drift_ps=A``          triangular phase drift of ``A`` ps over 40 us
``+asic_ber_ppm=R``           random bit errors in the test pattern only
``+usb_ppm=P``                static offset of the host clock
``+usb_wander_ppm=W``         triangular wander of the host clock over 50 us
``+board_reset_us=T``         board reset at ``T`` with a reset window
``+training_to_limit``        training held to ``TRAIN_LIMIT_CYCLES``, see *Whole trains*
``+plant=NAME``               a wrong expectation for a negative check: ``no_cut``,
                              ``train_map``, ``link_keep``, ``trace_link``, ``overrun``,
                              ``train_gap`` (a gap of 0.5 ms), ``no_hold`` (training
                              not held, its check kept), ``eop_starved`` (EOP counted
                              as a non-data symbol), ``usb_stop_long`` (CLKOUT held
                              1 us where the directive asks for less than 0.45 us),
                              ``reply_resumed`` (two bytes of a cut reply arrive
                              after the reset), ``held_kept`` (``SOFT_RESET`` expected
                              to keep its held bit through a host reset),
                              ``relock_delay`` (every realignment expected two bits
                              further), ``frame_number`` and ``pixel_word`` (the
                              next ASIC frame or word taken as the source),
                              ``trace_number`` (each frame end of the trace
                              compared with the next frame of the model),
                              ``lane_error`` (one more PRBS-7 error expected at each
                              ``lane_error``), ``trace_lost`` (one more lost event
                              expected at each core reset), ``eye_edge`` (the model
                              eye moved by a quarter bit), ``link_counts`` (one more
                              start-bit error expected on the first ``expect_counts``
                              link)
============================= ========================================================

Bit errors are limited to the test pattern, because the model does not know about random errors
in readout. Readout errors come from the scenario's ``start_error`` faults instead.

Self-test and stand-in
----------------------

The self-test drives 13 lane receivers from the bench's own framer and encoder and two ASIC models
from a command generator. Its scenario is ``tests/cases/tb_selftest.scn``. It checks the encoder against known code groups and against
``roc_model_encode_symbol`` for all 536 code groups, and the CRC against the check value
0xCBF43926. It then feeds one corrupted input per check and expects each to count a failure.

======================================== ==========================================
Corrupted input                          Caught by
======================================== ==========================================
invalid code group                       8b/10b decoder
K28.5 with the wrong running disparity   disparity check
CRC byte changed                         CRC check and model compare
payload byte changed, CRC recomputed     model compare
lane frame without EOP                   cut frame check
lane frame on the wrong lane             lane map check
wrong sequence number                    header check
data byte on the spare lane              spare lane check
lane frame sent twice                    scoreboard, exactly once
lane frame older than its predecessor    scoreboard, order per lane
overrun flag set without a gap           final check, overrun rule
missing rows                             final check, complete frames
undefined command                        ASIC command decoder
start bit one ASIC clock long            ASIC command decoder, bit stability
commands 2 bits apart                    ASIC command decoder
bit errors in the test pattern           capture comparison of the self-test
======================================== ==========================================

The self-test also times the answer of each ASIC model against the command, with command bits
changing on the rising edge, 100 ps after it and on the falling edge, and checks the readout words
slot by slot.

The stand-in has the ports of ``roc_top``. It sends the commands and then the model's own lane
frames, and pulses ``copy_valid``, so the top-level bench can run end to end before the design is
complete. Its plusargs ``+standin_skip=N``, ``+standin_corrupt=N`` and ``+standin_copy_cycles=C``
drop or corrupt lane frame ``N`` of train 0 or lengthen every copy.

Netlist and four-state runs
---------------------------

``gate.sh`` synthesizes ``roc_top`` through ``synth_ecp5`` with the scenario's sizes and the short
eye scan of the bench (16 words a tap, a time-out of 64 slots). It then builds the bench on the
netlist with the Yosys ECP5 cell library read from its install location. Primitives missing from
that library come from ``sim/ecp5``. The scenarios of one call must share their sizes and run on one
build. ``tb-gate`` runs three of them:

- ``tb_failover_busy``, a failover of a busy lane with the trace read back,
- ``tb_lane_test_spare``, PRBS-7 on the spare with two inserted errors and a refused test of a busy
  lane, judged by the lane receivers at the pins,
- ``tb_eye_scan_after``, an eye scan of link 2 after the last frame of train 0.

The netlist is flat, so the copy time probe, the relock monitor, the latency notes of the lane
checks and the eye scan check are left out. The eye scan check also tells the model which slots a
scan took, and it reads them from the receiver nets. At gate level a driver that ``gate.sh`` writes
and binds into the bench takes its place. It runs only the scans after the last frame of a train,
for which the model needs no slots, and checks them through the registers. The START must be
accepted on a locked link, and the scan must end done and unread with all 128 entries written and
none measured. Reading entry 127 must clear unread, and the next training must give the tap and
delay of the one before. Any other ``eye_scan`` or ``eye_scan_abort`` line is a failed check at gate
level, so a scan in traffic is never passed over in silence. The eye itself, which only a scan in
traffic grades, is therefore checked on the RTL alone.

``xcheck.sh`` converts the RTL with ``read_slang`` and ``write_verilog``. The device primitives stay
black boxes with the parameters of their ``sim/ecp5`` models, and ``strip_parameters.py`` removes
the constants that the conversion lists as parameters but the models do not declare. The train is
shortened, the receivers train on every fourth tap (``TAP_STEP`` 4), and the eye scan grades 4 words
a tap with a time-out of 16 slots. Icarus runs ``tb_xcheck`` three times side by side on one build.
An X or Z on any output at an edge of its clock is a failure, and so is a clock that never ran.

======= ======================================================================================
Run     Actions
======= ======================================================================================
domains lane 3 moved to the spare, then lane, host and core resets and a CLKOUT stop in frames
        1 to 4 of train 0
link    link reset in frame 2 of train 0, then the start of the training of train 1
scan    eye scan of link 5 from the start of the readout of train 0, with a lane test of the
        spare while it runs
======= ======================================================================================

In the scan run the 128 ``SCAN_DATA`` entries are read in one burst, and an X or Z in any of them
is a failure. The scan must end done, complete and unread, with every entry written. The training
visits every fourth tap only, but the scan steps the DELAYF one tap at a time, so it still writes
all 128 entries. At 4 words a tap the whole line is scanned inside the readout of one short train
and ends before the next training, which would abort it. The lane test sets ``LANE_TEST`` for the
spare, inserts one error with ``LANE_ERROR`` and clears the test. Every lane is checked at each
``lane_clk`` edge while it runs, and the spare must toggle. ``LANE_TEST`` is read back 1 us after
the clear, because it still shows a lane that is sending its 32 K28.5 symbols.

The new checks were seen to fail. With ``+force_x=scan_data`` the scan run puts X on bit 5 of the
eye memory's block RAM output during the readback. All 128 entries then read with X, and the run
ends with 513 failed checks, the data bus check at the ``usb_clk`` edges among them. Reading
``LANE_TEST`` at once after the clear failed as well, which is how its K28.5 tail was found.

Results
-------

We ran every scenario on the RTL of ``flow/files.f`` with the ``sim/ecp5`` models. Each CI scenario
simulates up to 1.05 ms in under a minute (see *Simulation speed*). The counts below are from the
run with the host commands.

============================ ============================ ===================== =================
Run                          Checks                       Lane frames           Longest copy
============================ ============================ ===================== =================
7 CI scenarios, ``M = 16``   3483 passed, 0 failed each   320 each, bit-exact   5.20 us of 7.31
``tb_reset_lane``            3197 passed, 0 failed        289, bit-exact        5.28 us of 7.31
``tb_reset_core``            2378 passed, 0 failed        204, bit-exact        5.20 us of 7.31
``tb_reset_link``            2581 passed, 0 failed        224, bit-exact        5.20 us of 7.31
``tb_trace``                 1911 passed, 0 failed        160, bit-exact        5.20 us of 7.31
``tb_full``, ``M = 64``      3595 passed, 0 failed        384, bit-exact        70.84 us of 117.03
``tb_train_a``, ``M = 64``   820003 passed, 0 failed      81920, bit-exact      70.84 us of 117.03
``tb_train_b``, ``M = 64``   820004 passed, 0 failed      81920, bit-exact      70.84 us of 117.03
``xcheck.sh``, three runs    476905 passed, 0 failed
``selftest``                 43 passed, 0 failed          30 faults, all caught
============================ ============================ ===================== =================

The replies to the reads queued behind the release of each soft reset were:

====== ======================================= ==========================================================
Reset  Replies                                 Images of train 0
====== ======================================= ==========================================================
lane   16 x OK                                 frame 1 cut (1 of 32 rows), frame 2 with the overrun flag
core   DOMAIN_IN_RESET, then 15 x OK           frame 1 cut (12 of 32 rows), frames 2 to 4 lost
link   DOMAIN_IN_RESET, then 15 x OK           frames 2 to 4 lost
====== ======================================= ==========================================================

In all three the probe returned DOMAIN_IN_RESET while the soft reset was held, and train 1 arrived
whole. After the core reset its lane frames carried train number 0. The trace held 135 entries
with no loss, and link 3 was traced as lost and locked again 0.22 us later in core time.

Each new scenario fails with a planted wrong expectation:

================= ================= ==================================================================
Scenario          ``+plant=``       Result
================= ================= ==================================================================
``tb_reset_lane`` ``no_cut``        1 failed, frame 1 of train 0 sent in part (1 of 32 rows)
``tb_reset_core`` ``train_map``     160 failed, train 1 lane frames differ from the model at byte 0
``tb_reset_link`` ``link_keep``     3 failed, frames 2 to 4 of train 0 missing
``tb_trace``      ``trace_link``    2 failed, link lost entry names link 3, no locked entry of link 4
================= ================= ==================================================================

The host domain resets ran on the RTL of commit ``fc422e2`` with the bench of this note, one
scenario at a time. Every image that the rules require arrived whole, every lane frame was
bit-exact, and the first read of the FT232H came 17.0 cycles after every host reset ended.

===================== ======================== ============ ===================================================== ========
Scenario              Checks                   Lane frames  Host domain                                           Wall
===================== ======================== ============ ===================================================== ========
``tb_reset_host``     4449 passed, 0 failed    320          32.00 cycles in reset, twice                          47 s
``tb_usb_clock_stop`` 4431 passed, 0 failed    320          reset 0.668 and 0.685 us after the last edge,         52 s
                                                            released 40.5 and 41.5 cycles after CLKOUT returned
``tb_host_held``      2498 passed, 0 failed    74           core released by the command, lanes and links by      54 s
                                                            stops (reset after 0.702 and 0.746 us), each held
                                                            domain out of reset 13 to 27 ns after the host reset
``tb_usb_stop_reply`` 2737 passed, 0 failed    160          reset 0.718 and 0.712 us after the last edge, 6 of    21 s
                                                            65 reply bytes taken, the rest dropped
``tb_usb_stop_short`` 3207 passed, 0 failed    160          not reset by 0.44 us, idle or in a reply, reset       20 s
                                                            0.732 us after the last edge by 0.82 us
===================== ======================== ============ ===================================================== ========

``tb_usb_stop_short`` and ``tb_usb_stop_reply`` also pass with ``+usb_ppm=200 +usb_wander_ppm=50
+usb_busy_percent=20`` (3433 and 2878 checks), with the resets 0.692 to 0.740 us after the last
edge. Each of these checks fails when its condition is planted:

===================== ================= ==========================================================
Scenario              ``+plant=``       Result
===================== ================= ==========================================================
``tb_usb_stop_short`` ``usb_stop_long`` 2 failed, host domain reset by both stops below 0.45 us
``tb_usb_stop_reply`` ``reply_resumed`` 45 failed, the replies after both stops misread
``tb_host_held``      ``held_kept``     3 failed, ``SOFT_RESET`` reads 0 after each host reset
===================== ================= ==========================================================

``tb_link_lost`` also passes with ``+asic_seed=5 +asic_drift_ps=20 +usb_ppm=200
+usb_wander_ppm=50``. With ``+asic_ber_ppm=200`` in the test pattern one link per train came out
absent, which the model does not predict, so this option is not used in CI. The netlist of ``tb-gate``
was synthesized with the eye scan parameters above, but its Verilator build had not finished when
this note was written, so no netlist result is given and the gate-level eye scan driver has been
linted against the bench but not yet run.

The two whole trains ran side by side on the RTL of commit ``db33c79`` with the bench of this
note. Both sent all 640 images whole and every lane frame bit-exact, and no lane sent an idle or
any other non-data symbol between SOP and EOP. The copies took 58.90 to 70.84 us in both, in the
same cycle of three frames as in ``tb_full``.

=============== ======================== =================== ================== ===============
Train           Readout after the start  Last EOP            Margin to 99.4 ms  Wall time
=============== ======================== =================== ================== ===============
``tb_train_a``  0.261 ms                 75.276 ms           24.124 ms          4,776 s
``tb_train_b``  0.500 ms, held           98.884 ms           0.516 ms           5,191 s
=============== ======================== =================== ================== ===============

Train B takes 98.88 ms of the 98.90 ms that the specification's train time budget adds up, so the
budget holds within rounding and a whole train with the largest gaps leaves 0.52 ms before the
next burst.

::

  tb_train_a: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
  tb_train_b: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.884 ms after the start of train 0, margin 0.516 ms, 0 failed

The runs above used a lead of 20 words. ``tb_train_b`` now has the largest lead of 1,280 words as
well as the largest gaps, and was run again on the RTL of commit ``fc422e2``, alone on one core of
the loaded machine. It gave 820,211 checks passed and 0 failed in 7,133 s (13.95 us/s). The
readout started 0.500 ms after the train start and the last EOP left 98.920 ms after it, so the
lead costs 36 us and 0.480 ms of the 99.4 ms gap is left.

::

  tb_train_b: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.920 ms after the start of train 0, margin 0.480 ms, 0 failed

Relock at full size
~~~~~~~~~~~~~~~~~~~

``scripts/draw_moves.py`` draws every move before the run from one splitmix64 stream with a fixed
seed. The 81 moves from 0 to 10 bits in eighths are shuffled and dealt to nine runs of nine links,
each link drawn without repeat. Every moved link loses its signal for 100 slots at a slot drawn
in frame 0 and returns with its move. The four common runs drop all 16 links for 100 slots and
return them 3 or 7 bits later, with gaps of 40 words or none. Every run has ``M = 64``, 4 frames,
random pixels and 100 ps of jitter. Each run simulates 1.02 ms in 64 to 80 s of wall time, and
the 13 runs take 513 s two at a time on the shared machine. Two runs of the target, on the
working trees of two points of this release, gave the same table.

=============================== ===== ========================= =================== ================== ======
Runs                            Cases Relocked by               Relock time         Rejoin time        Missed
=============================== ===== ========================= =================== ================== ======
nine runs, moves 0 to 10 bits   81    search 74, lock kept 7    18.09 to 19.89 us   22.51 to 134.66 us 4
common 3 bits, gaps or none     32    search                    18.11 to 19.97 us   51.20 to 72.86 us  0
common 7 bits, gaps or none     32    search                    18.20 to 19.86 us   41.11 to 111.49 us 0
=============================== ===== ========================= =================== ================== ======

Every time is against two frame times, 234.06 us. The four missed cases are the moves of 9.375,
9.75, 9.875 and 10 bits. The stored sampling point then reads every word one whole word late and
without a start-bit error, so the link keeps lock, the search never runs and no word correction
follows. Such a link stays absent to the end of the train. The moves of 0, 0.125 and 0.25 bits
keep lock too, and those links are present again in the next frame. Without gaps every link of a
common move rejoins with its bit set in the unconfirmed mask.

The model reads a fractional move as the nearest whole bit until the design shows how it read it.
A relock by a search is handed in as above. A link that has not lost lock 80 slots after a move
within a bit of a whole word kept its start bits in place, and the monitor hands the model that
whole word with ``roc_model_move_read``. Without this hand-in the model searched and corrected
link 14 of ``tb_relock_full_01`` after its move of 9.375 bits, while the design kept it one word
late, and 769 checks of that run failed on the present mask. In nine of the 55 realignments
after a fractional move other than a half bit the search took the farther neighbour, which
*Link domain*, Re-centring, allows for any fractional move. They were links 4, 5, 6, 13 and 14,
and the data stayed bit-exact.

The short scenarios take their links, seeds and return slots from the same script. Each passes
bit-exact with its expectations, and each of its cases misses two frame times of ``M = 16``.

====================== ========================= ================== ================= ===========
Scenario               Links and moves           Relock time        Rejoin time       14.63 us
====================== ========================= ================== ================= ===========
``tb_phase_1``         0, 7, 8 by 1 bit          18.40 to 19.86 us  24.09 us          miss
``tb_phase_wrap``      8 by 1, 6 and 12 by 5     18.26 to 19.34 us  24.09 us          miss
``tb_relock_half``     0.5, 5.5, 6.5 bits        18.51 to 19.86 us  19.91 to 27.29 us miss
``tb_relock_common``   all 16 by 7, no gaps      18.11 to 19.83 us  18.89 to 26.20 us miss
====================== ========================= ================== ================= ===========

``tb_relock_common_gaps`` is the common 7-bit move with gaps of 40 words. In release 1.1 every
link was still searching when frame 0 ended, the core started the next frame inside the gap, and
no link was present again in the train (it was then the listed miss ``miss_relock_common``). Now
each link notes its rise at the return, loses lock on the errors at its old phase and relocks at
the noted phase 17 slots after the rise, so it is present from frame 1 and the scenario passes.

Relock sets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same script draws three more full-size sets after the 145 cases above, from the same stream,
so the files of release 1.1 stay as they were. Every run has ``M = 64``, 4 frames, random pixels
and 100 ps of jitter unless the table says otherwise.

================================== ======================================================= ===========================
Scenarios                          Stimulus                                                Passes when
================================== ======================================================= ===========================
``tb_relock_full_word_*``          the 33 moves of 8 to 12 bits in eighths, gaps of 40     relocked within two frame
                                   words or none, dealt to three runs per spacing of       times or sent with its
                                   11 links, each dropped for 100 slots in frame 0         unconfirmed bit, never one
                                                                                           slot off without it
``tb_relock_full_grid_*``          all 16 links dropped for 100 slots in frame 1 and moved every later frame bit-exact
                                   0, 3, 7 or 10 bits, returning 10 to 400 slots after its and numbered as the ASICs'
                                   start (early) or 100 to 700 slots before its end        frame, every link back
                                   (late), gaps of 40 words or none                        within 234.06 us
``tb_relock_full_constant_*``      five links with every pixel at 0x180, 0x1FF, 0x000,     each link present from
                                   0x100 and one drawn value, returning 3 or 7 bits later  frame 2, bit-exact
                                   10 slots after the start of frame 1, gaps of 40 or
                                   1,280 words
================================== ======================================================= ===========================

A ``phase`` line moves a link by at most 10 bits, so a move of more than 10 bits puts the rest in
the last slot of the dropout, where the line is low and only the sum shows at the return. The
frame number and the pixel source of every lane frame are checked as described above, so a link
one slot off without its unconfirmed bit, or a frame numbered one off after a common dropout,
fails the run even where the model agrees with the design.

The short versions run in ``make tb``:

=========================== ==================================================================
Scenario                    Stimulus
=========================== ==================================================================
``tb_relock_word_gaps``     five links drawn with moves of 8 to 12 bits, gaps of 40 words
``tb_relock_word_no_gaps``  the same without gaps
``tb_relock_common_late``   all 16 links moved 10 bits, 100 to 200 slots before the end of
                            frame 1, gaps of 40 words
``tb_relock_tie``           link 5 at 0x100 moved 1 bit, tied until its rise from idle
``tb_relock_constant_40``   five links with constant pixels moved 7 bits, 10 slots after the
                            start of frame 1, gaps of 40 words
``tb_phase_7_rejoin``       links 4 and 11 moved 7 bits at their return from a dropout, present
                            from frame 3, two frame times after the return
=========================== ==================================================================

A scenario named in the known-issues list of ``scripts/misses.sh`` leaves ``make tb`` and runs
in ``make misses``, where it must fail with the reason on its ``# Expected failure:`` line.
A link that returns from a dropout at another phase with pixels that read errors at its old phase
loses lock and relocks at the phase of its rise 17 slots after it, so ``tb_phase_7_rejoin`` and
``tb_phase_refused`` (link 5 present from frame 3, as in release 1.0) pass without a search. A
return under 0x1FF keeps lock and relocks at the next frame start, so ``tb_relock_constant_40``
passes as well. The model takes each link's trained phase from the delay the design trained, so its
relocks land in the design's slots. It accepts a design relock one slot from its own and moves its
own there; two slots or more are refused. ``tb_relock_half`` is listed: its link 0, half a bit off
after the return, is absent from frame 1 in the design while the model holds it present, and a
search realigns it at slot 786.
``tb_gaps`` is listed because its gap of 1,280 words in train 1 lies beyond the limit of the frame
numbers that the specification states (*Frame numbers*), so the readout ends after frame 3.
``tb_gaps_long`` covers long gaps within that limit.

There is no short version with gaps of 1,280 words. A search after a return early in a frame of
``M = 16`` ends in the gap and finds no phase, and the next one ends in the gap again, so the
link would not come back before the train ends. At full size the search ends inside the frame.

``make relock`` ran the 39 full-size runs on the working tree of this release (RTL and model as of
11:24 UTC on the day of the run), three at a time, in 41 minutes on the loaded machine. It gave
487 cases, 455 passed and 32 missed:

================================== ===== ====== ================== ==================== ============
Runs                               Cases Missed Relock time        Runs with failures   Failed per run
================================== ===== ====== ================== ==================== ============
release 1.1 drawn, moves 0 to 10   81    0      0 to 19.40 us      9 of 9               2 to 265
release 1.1 common 3 and 7 bits    64    0      0 to 0.03 us       4 of 4               10 to 394
word moves 8 to 12 bits            66    0      0 to 54.97 us      3 of 6               0 to 389
grid 0, 3, 7 and 10 bits           256   32     0 to 0.03 us       9 of 16              0 to 2,064
constant pixels                    20    0      0 to 0.03 us       4 of 4               2 to 519
================================== ===== ====== ================== ==================== ============

The receiver now realigns a link at its rise from idle when the data return, so most relocks
take 0 or 1 slot and the four moves of 9.375 to 10 bits that release 1.1 missed pass. The failed
checks have four causes:

* The model does not follow a realignment at the return and refuses it ("no phase move since the
  relock before"), and the present masks and lane frames then differ from the design.
* Where the move carries the stored bit offset past a word boundary (``D`` of 77 to 79 moved 2 to
  3 bits), the realignment lands one word short, for example ``D`` 77 to 70 for 2.5 bits.
* A few links with 100 ps of jitter realign again later without any move, by one or two bits.
* Without gaps, a common dropout across the start of frame 1 (``grid_0`` and ``grid_7``, early)
  makes the core restart frame 1 at the return, 36 slots late. Frames 1 and 2 then carry pixels
  that are not those of the ASICs' frames, with every link present and confirmed, and frame 3 is
  lost at the train end. The model agrees with the design, so only the pixel source check sees
  it. These are the 32 missed cases.

That build had the relock monitor from before the rise allowance above, so the failed checks also
count every realignment by the whole move, for example 7 bits for a move of 7 bits, which is now
allowed. The release run of ``make relock``, with the set below, is in the release 1.2 record: the
487 cases give the same rows, and 11 of its 55 runs fail checks for the first, third and fourth
causes above.

Set frame period
~~~~~~~~~~~~~~~~

A scenario gives the ASICs' frame period with ``frame_period N``, and the model uses ``P = N`` in
every train. The bench reads the same line, writes ``FRAME_PERIOD`` once every domain is out of
reset and reads it back before the first train starts. Every scenario reads the register, so one
without the line checks its reset value of 0. A core reset clears the register and the bench
writes it only once, so a scenario with both ``frame_period`` and a core reset is refused at load.
At the end of the run ``UNCONFIRMED`` is read where ``PRESENT`` is, and must equal the unconfirmed
bytes of rows 0 and ``M`` of the model's last frame.

Each short scenario disturbs all 16 links at once near a frame start. The checks of frame numbers
and pixel sources above then fail any frame that starts off the ASICs' grid.

================================ ================================================= ==============================
Scenario                         Stimulus                                          Expected
================================ ================================================= ==============================
``tb_period_dropout_gapless``    no gaps, ``frame_period 256``, all 16 links low   frames start at 20, 276, 532,
                                 for slots 236 to 335, 40 slots before frame 1 to  788 and 1044, no link in
                                 60 slots into it, back in place                   frames 0 and 1, every link
                                                                                   flagged from frame 2
``tb_period_dropout_gaps``       gaps of 40 words, ``frame_period 296``, all 16    frames start at 20, 316, 612,
                                 links low for slots 266 to 365, from 10 slots     908 and 1204, no link in
                                 before the end of frame 0, back 7 bits later      frames 0 and 1, every link
                                                                                   confirmed from frame 2
``tb_period_gap_dropout``        gaps of 100 words, ``frame_period 356``, all 16   frame 1 forced at slot 376
                                 links low for slots 286 to 385, from inside the   with no link, no restart at
                                 gap to 10 slots after the start of frame 1        the return, every link
                                                                                   confirmed from frame 2
``tb_period_word_late``          gaps of 40 words, ``frame_period 296``, all 16    frames 2 to 4 forced on the
                                 links moved 10 bits at slot 590, in the gap       grid and restarted one slot
                                 before frame 2                                    later, every link present
``tb_period_unset_gapless``      ``tb_period_dropout_gapless`` without             frames 1 to 3 60 slots off,
                                 ``frame_period``                                  every link flagged
================================ ================================================= ==============================

All four ``tb_period`` scenarios passed on one short build of the working tree, with the RTL and
model of the set period as of 18:39 UTC on the day of the run, and with the same counts on an
earlier build of 18:17 UTC. The model gave the start slots in the table, and the design matched it
bit for bit:

================================ ============= ====== ====================================================
Scenario                         Checks passed Failed Frame sources
================================ ============= ====== ====================================================
``tb_period_dropout_gapless``    2,849         0      768 link rows as sent, all 768 unconfirmed
``tb_period_dropout_gaps``       2,913         0      768 link rows as sent, none unconfirmed
``tb_period_gap_dropout``        3,105         0      1,024 link rows as sent, none unconfirmed
``tb_period_word_late``          3,377         0      1,280 link rows as sent, none unconfirmed
================================ ============= ====== ====================================================

``tb_period_unset_gapless`` is the shift that the set period removes. Every link is IDLE in the
first slot after frame 0, so frame 1 cannot follow it, and ``P`` is not known before the second
start. The return 60 slots into frame 1 starts it there, and frames 1 to 3 carry every link
present, 60 slots off the ASICs' frames. Frame 0 ended with no link PIXEL, so frame 1 is in doubt,
and the frames after it follow without a gap while ``P`` counts the dropout as one, so all three
are sent unconfirmed (*Specification*, Word correction). On the store before that rule they were
sent confirmed, and 768 pixel source checks failed, as many as those frames have link rows; the
scenario was then a listed miss named ``miss_period_unset_gapless``. It now passes with 2,845
checks.

In ``tb_period_word_late`` the model and the design restart each forced frame at the rise one
slot after the grid slot, so the move costs no frame, as *Set frame period* in the specification
allows (design review H2). A restart leaves the grid base in place, so every later frame is forced
and restarted in the same way. The unit testbench of the store expects the restart as well
(``+test=periodlate``).

The draw adds one more full-size set after the sets above, so the earlier files stay as they were:

================================== ======================================================= ===========================
Scenarios                          Stimulus                                                Passes when
================================== ======================================================= ===========================
``tb_relock_full_period_*``        the 16 cases of ``tb_relock_full_grid_*`` drawn afresh, every later frame bit-exact
                                   with ``frame_period`` at ``M * M`` plus the gap (4,136  and numbered as the ASICs'
                                   or 4,096 slots)                                         frame, every link back
                                                                                           within 234.06 us
================================== ======================================================= ===========================

We first ran the 16 runs of the set, three at a time, on one build of the working tree as of
18:20 UTC, with ``tb/top/run.sh``. ``make relock`` of the release run then ran them with every
older set. Both times every run passed with no failed check, and all 256 cases passed:

======================== ===== ====== ============ ================== ========================================
Runs                     Cases Missed Relock time  Rejoin             Frame sources
======================== ===== ====== ============ ================== ========================================
gaps of 40 words         128   0      0 to 0.17 us frame 2, confirmed  every link row as sent
no gaps, moves 0 and 3   64    0      0 to 0.17 us frame 2, flagged    every link row as sent
no gaps, moves 7 and 10  64    0      0 to 0.14 us frame 2, flagged    frames 2 and 3 one slot off and flagged
======================== ===== ====== ============ ================== ========================================

The rejoin came 5.43 to 116.26 us after the return. The gapless runs of 0 and 7 bits returning
early are those that missed in ``tb_relock_full_grid_*``, where frame 1 restarted at the return.
Without gaps a link moved by 7 or 10 bits is one word off until the next train, as stated in
*Known limitations*, and it is sent with its unconfirmed bit set.

Common dropouts without a set period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These scenarios send every link 0x000 over a range of slots while the links keep lock, without
``frame_period``, and run 32 frames, so a slip of the frame numbers over the train would show.
Each checks its own pixels, and the bench wants every frame whole because none sets
``expect_drops``. Every scenario but the gapless one also gives ``expect_link`` lines that want
every link present and confirmed from the first ASIC frame that starts two frame times after the
return. The slots are those of the ASICs' frames.

=========================================== ============================================ ==============================
Scenario                                    Stimulus                                     Expected
=========================================== ============================================ ==============================
``tb_gap_longer_after_dropout``             gaps of 11 words, 16 before frame 3, lead    frame 2 with no link, frames 3
                                            12, slot 801 low                             to 31 at the ASICs' starts,
                                                                                         every link confirmed
``tb_gap_much_longer_after_dropout``        as above with 61 words before frame 3        as above, frame 3 at slot 863
``tb_dropout_return_in_frame``              gaps of 16 words, none before frame 4, low   frame 3 at the return, flagged,
                                            796 to 829, 12 slots into frame 3            frame 4 with no link
``tb_dropout_return_in_frame_gap_9``        gaps of 9 words, none before frame 4, low    as above
                                            813 to 840, 16 slots into frame 3
``tb_gap_zero_after_return``                gaps of 11 words, none before frame 4, low   as above, 5 frames
                                            795 to 820, 8 slots into frame 3
``tb_dropout_late_even_gaps``               gaps of 12 words, low 801 to 854, 41 slots   frame 3 with no link, frame 4
                                            into frame 3                                 on its start
``tb_dropout_from_gap_late``                gaps of 12 words, low 806 to 860, from the   as above
                                            gap to 47 slots into frame 3
``tb_dropout_from_gap_late_20``             gaps of 20 words, low 829 to 933, from the   as above
                                            gap to 90 slots into frame 3
``tb_dropout_late_shorter_gaps``            gaps of 9 words to frame 3, then 5, low 792  as above
                                            to 931, 130 slots into frame 3
``tb_dropout_late_shorter_gaps_8``          gaps of 8 words to frame 3, then 5, low 789  as above
                                            to 916, 119 slots into frame 3
``tb_dropout_late_shorter_gaps_14``         gaps of 14 words to frame 3, then 3, low 798  as above
                                            to 883, 70 slots into frame 3
``tb_dropout_first_gap_zero``               no gap after frames 0 and 1, 9 words after   frames 2 and 3 with no link,
                                            frame 2, then 10; slots 775 and 776 low      frame 4 restarted on its start
``tb_dropout_first_gap_one``                gaps of 1 word after frames 0 and 1, 12      as above
                                            after frame 2, then 7; slots 772 to 774 low
``tb_dropout_first_gap_zero_early_return``  no gap after frames 0 and 1, then 9 words;    frame 3 at the return with no
                                            slots 788 to 808 low, 20 slots into frame 3  link, frame 4 ended at the
                                                                                         ASICs' frame 5, later frames
                                                                                         on their own
``tb_gapless_gap_after_dropout``            no gap after frames 0 and 1, 16 words        frames 2 and 3 with no link,
                                            before frame 3, then none; slot 787 low,     frame 4 16 slots ahead of the
                                            5 frames                                     ASICs, every link flagged
``tb_dropout_half_at_last_span``            gaps of 14 words, low 801 to 822 and 1622    frames 3 and 6 at the returns
                                            to 1756, 134 slots into frame 6              with no link, frames 4 and 7
                                                                                         on their starts
``tb_dropout_half_at_last_span_11``         gaps of 11 words, low 797 to 806 and 1600    as above
                                            to 1736, 133 slots into frame 6
``tb_dropout_cut_halves_taken``             gaps of 13 words, low 798 to 958, from the   frames 2 and 3 with no link,
                                            end of frame 2 to 145 slots into frame 3     frame 4 started at the return
                                                                                         without a half, restarted on
                                                                                         its start in a half
``tb_dropout_cut_halves_taken_longer``      gap of 13 words, then 60, low 839 to 992,    as above
                                            from the end of frame 2 to 90 slots into
                                            frame 3
``tb_dropout_longer_gaps_58``               no gap after frames 0 and 1, then 58 words;  frame 3 at the return with no
                                            low 801 to 907, 72 slots into frame 3        link, renumbered at the fall,
                                                                                         frame 4 with no link, later
                                                                                         frames on their starts
``tb_dropout_longer_gaps_49``               gap of 14 words, then 49, low 855 to 990,    frame 3 at the return with no
                                            101 slots into frame 3                       link, renumbered at the fall
                                                                                         and cut by the rise of frame 4
``tb_dropout_rise_after_fall``              gaps of 1 word after frames 0 to 2, then 9;  frame 2 at the return with no
                                            low 524 to 652, 129 slots into frame 2       link, renumbered at the fall,
                                                                                         frame 3 with no link, ended
                                                                                         by the rise of frame 4
=========================================== ============================================ ==============================

On the store before the rules of the frame that a rise ends (*Specification*, Word correction),
the two scenarios of a return without a gap after it failed 257 checks, the frame at the return
carrying the words 12 or 16 on of every link with every link confirmed. The late returns lost
frame 4, and ``tb_dropout_late_shorter_gaps`` numbered every later frame one low, failing 6,944
checks. The two scenarios without a first gap did not load, because the model had every link
absent up to the end of the train. ``tb_gap_zero_after_return`` and
``tb_gapless_gap_after_dropout`` were listed misses then. The bench accepted an unconfirmed link
one slot off at most, and it now accepts any words in a link with its unconfirmed bit set,
because the store sets the bit where it cannot place a frame.

``tb_dropout_first_gap_zero_early_return`` failed 6,943 of 18,183 checks on the store of release
1.5, from image 4 on, which held ASIC frame 5 with every link confirmed, and frame 31 was not
sent: the restart after the gap of a whole frame kept the number of the frame it replaced. With
the number taken from the links' last common rise (*Specification*, Word correction) it passes
with 18,451 checks.

The six scenarios after it cover three later changes to the store and the model. On the store and
model of c87d3b9, run with this bench, ``tb_dropout_half_at_last_span`` and its 11-word variant
failed 860 checks each, because the rise of the ASICs' frame 7 restarted frame 6 instead of ending
it, so frame 6 was completed a frame late with every link present and 31 images were sent. Both
``tb_dropout_cut_halves_taken`` scenarios failed 3 checks, because frame 4 found no half FREE after
the cut and was dropped. ``tb_dropout_longer_gaps_49`` failed 3 checks with frame 3 not sent, and
``tb_dropout_longer_gaps_58`` did not load, because the model had link 0 absent from frame 5
against its ``expect_link`` lines. Without those lines it failed 6,687 of 17,927 checks, with
frame 3 not sent and every frame from the return on numbered one high. With the half period kept at a restart, a half taken at
a restart (*Specification*, Frame buffers and drop decision) and the fall inside a frame at a
return (*Specification*, Fall inside a frame at a return), all six pass, with 18,451 checks each
and 18,707 for ``tb_dropout_longer_gaps_49``.

``tb_dropout_rise_after_fall`` has the ASICs' frame 3 rise in the slot where the frame at the
return takes number 2. On the store and model of 52da9d5, run with this bench, it failed 7,201 of
18,183 checks: the rise was counted against the old grid slot, frame 3 restarted at the ASICs'
frame 4, every later frame carried the ASICs' next frame and frame 31 was not sent. With the rise
counted from the moved grid slot (*Specification*, Fall inside a frame at a return) the numbers
follow the ASICs, but it still fails 4 of 17,927 checks and is a listed miss. Frame 2 turns FULL
3.99 us after the ASICs' last word of frame 2, past the half frame time of the frame number
check. Frame 4 starts at the cut of frame 3 while frame 2 is still being copied, finds no half
FREE and is dropped, so 31 images arrive and the run waits out its time.

Simulation speed
~~~~~~~~~~~~~~~~

Before changing the bench we measured where the time went. A run of ``tb_full`` stopped at 450 us
went through 4.25 million time steps, 9,450 per simulated microsecond, and computed Verilator's
active-region triggers 16.8 million times. The scheduler took most of the time
(``eval_act`` 17%, the trigger computation 12%, coroutine and trigger queues about 15%). The
reference model took about 20%, ``roc::pack_pixels`` alone 10%. The receivers ask for every byte of
a lane frame with the overrun flag clear and then set, and the DPI shim kept a single lane frame,
so it built the whole lane frame again for every byte, 1,184 times per lane frame. This cost
falls on the readout only, which is why 30 frames ran at 6.7 us/s against 10 us/s for the 3 frames
of ``tb_full``, whose training takes a third of the run. The speed does not fall with the frame
number itself, because a word of the model costs the same in every frame.

We made these changes, which leave every check and the stimulus as they were:

* The DPI shim keeps one lane frame per overrun value. ``pack_pixels`` ran 120 times in the
  450 us instead of 71,040.
* The ASIC model queues only changes of its line, and finds the command value before the clock
  edge without a timed sampler of its own.
* One process delays ``lane_clk`` for all 13 receivers, instead of a timed process per lane.
* The generated C++ is compiled with ``-O2`` instead of ``-Os``. Four runs of ``tb_full`` side by
  side gave 43.7 s against 46.4 s on average, with a spread of about 10 s on the loaded machine.

The same 450 us then took 2.66 million time steps (5,920 per microsecond) and 12.3 million
trigger computations. Most of the remaining time steps come from the 16 links and their DELAYF
models, because every link has its own skew and phase. Two threads (``--threads 2``) ran
``tb_full`` in 45.1 s of wall time against 35.4 s on one thread, and a build with GCC profile
feedback was no faster (42.1 s against 40.1 s side by side), so neither is used. The machine was
shared, with a load average of 7 to 12 on 15 cores, so single figures vary by about 15%.

====================== =========== ======================== ========================
Run                    Simulated   Before                   After
====================== =========== ======================== ========================
``tb_full``            905 us      90.7 s, 9.98 us/s        35.4 s, 25.6 us/s
30 full-size frames    4.0 ms      612.9 s, 6.68 us/s       273.9 s, 14.8 us/s
each short scenario    0.5-1 ms    about 100 s              20 to 47 s
``tb_train_a``         75.45 ms    ended at image 378,      4,776 s, 15.9 us/s
                                   about 5 us/s
``tb_train_b``         99.06 ms    not run                  5,191 s, 19.2 us/s
====================== =========== ======================== ========================

The trains ran at 12 to 20 us/s over one-minute windows, following the load of the machine, and
the last hour of train A was as fast as its first minutes. Train B is faster per simulated
microsecond because its links idle in the gaps.

Not covered yet
---------------

* A board reset in mid-traffic has no CI scenario. ``+board_reset_us`` exists.
* The lane reset of ``tb_reset_lane`` cuts one image, but no later frame is dropped, because the
  4 us hold is shorter than a frame time. A drop in the halves is not reached in CI.
* TIMEOUT and BAD_COMMAND replies are not provoked, and the trace trigger and window limits are
  not exercised.
