Verification
============

The reference model defines the pixel order and the lane frame format. It is a C++17 library under
``model/`` with a command-line front end, and the top-level testbench calls it through DPI-C. The
testbench drives the 16 links from ASIC models that answer the sequencer's commands, decodes all
13 lanes from the forwarded lane clock and compares every lane frame byte for byte with the model.

Scenarios
---------

A scenario is a text file in ``tests/cases/`` with one directive per line. ``#`` starts a comment.
Slots are counted from slot 0 of the train, the first word time after START_READOUT. Numbers are
decimal or hexadecimal with ``0x``. A directive that sets a single value may appear once.

======================================================= =============================================
Directive                                               Meaning
======================================================= =============================================
``matrix M``                                            ASIC matrix side, 16 or 64 (default 16)
``frames F``                                            frames per train, 1 to 640 (default 1)
``trains T``                                            trains in the run, 1 to 256 (default 1)
``seed S``                                              pixel seed, 64 bits (default 0)
``lead W``                                              idle words before frame 0 of every train,
                                                        0 to 1,280 (default 8)
``gap W``                                               idle words between frames, default for all,
                                                        0 to 1,280 (default 0)
``frame_period N``                                      ``FRAME_PERIOD`` in slots, 0 to 65,535,
                                                        written before the first train. 0, or a
                                                        value below ``M * M``, measures the
                                                        period (default 0)
``gap_at TRAIN FRAME W``                                idle words before that frame, ``FRAME`` 0
                                                        replaces the lead of that train
``pattern KIND``                                        default pixels: ``random``, ``saturated``,
                                                        ``constant V``
``pattern_at LINK TRAIN FRAME KIND``                    pixels of one link in one frame
``fault LINK TRAIN FIRST LAST KIND``                    slots ``FIRST`` to ``LAST`` of the link:
                                                        ``stuck_low``, ``stuck_high``,
                                                        ``start_error`` (start bit cleared);
                                                        ``LAST`` may be ``end``, the last slot of
                                                        the train
``untrained LINK TRAIN``                                the link sends nothing during that training
``skew LINK TRAIN W``                                   the link's readout arrives ``W`` slots late,
                                                        or early when negative, -31 to 31
``expect_drops``                                        drops are allowed (lane reset scenarios)
``reset DOMAIN TRAIN FRAME [HOLD]``                     soft reset of ``link``, ``core`` or ``lane``
                                                        in the middle of that frame of that train,
                                                        held ``HOLD`` us (default 4)
``reset host TRAIN FRAME``                              host domain reset by the host reset command
                                                        in the middle of that frame, which times
                                                        its own reset, so no ``HOLD``
``usb_clock_stop TRAIN FRAME US [reply]``               the FT232H holds its clock low from the
                                                        middle of that frame for ``US`` us, 0.001
                                                        to 10,000 with up to three decimals; with
                                                        ``reply``, after byte 6 of a reply
``trace TRAIN``                                         the trace is armed before that train and
                                                        read back after it
``phase LINK TRAIN SLOT BITS``                          from that slot on, the link's serial stream
                                                        is delayed by ``BITS`` more bit times, 0 to
                                                        10 in eighths (``5.5``, ``0.375``), until
                                                        the end of the run
``phase all TRAIN SLOT BITS``                           the same move of all 16 links at once
``jitter PS``                                           peak-to-peak random jitter of every ASIC bit
                                                        edge, uniform, 0 to 1,428 ps, default 0
``pattern_errors PPM``                                  random bit errors in the training answer of
                                                        every link, ``PPM`` per million bits, drawn
                                                        from the seed
``pattern_error LINK TRAIN BIT``                        bit ``BIT`` of the link's training answer is
                                                        inverted, counted from its first bit, 0 to
                                                        174,999
``bit_offset LINK TRAIN P``                             the link trains to bit offset ``P``
                                                        (``D mod 10``), 0 to 9
``expect_link LINK TRAIN FRAME STATE``                  the link is ``present``, ``confirmed``
                                                        (present with its unconfirmed bit clear)
                                                        or ``absent`` in every frame of the train
                                                        from ``FRAME`` up to the next line of that
                                                        link and train
``expect_relock LINK TRAIN FRAME``                      as ``expect_link`` present, and the
                                                        testbench reports the relock time
``map_write TRAIN FRAME LOGICAL PHYSICAL [NS]``         the host writes ``LANE_MAP[LOGICAL]``, 0 to
                                                        15, ``NS`` ns after the slot of that frame
                                                        start, testbench only
``map_sweep TRAIN FRAME LOGICAL COUNT``                 ``COUNT`` writes of 12 and ``LOGICAL``
                                                        stepped across lane frame ends, testbench
                                                        only
``core_reset_at TRAIN FRAME LOGICAL SYMBOL``            core soft reset reaching the lane side at
``[switch PHYSICAL]``                                   symbol 1 to ``18 + 9M`` of a lane frame of
                                                        that logical lane, after a pending write
                                                        of ``PHYSICAL``, testbench only
======================================================= =============================================

Every ASIC sends the same layout. Frame ``f`` of a train starts after the lead and, for every
earlier frame, ``M * M`` words and the gap before the following frame. A train lasts until the last
word of its last frame, plus the largest late skew. A skew shifts the whole readout of one link, so
an early link must not move words before slot 0.

Word ``w`` of frame ``f`` on link ``l`` in train ``t`` is ``{1, v}``. A random pixel is the top 9 bits
of output ``k + 1`` of splitmix64 started at the seed, that is ``mix(S + (k + 1) * 0x9E3779B97F4A7C15)
>> 55`` with ``k = t << 32 | f << 16 | l << 12 | w``. A saturated pixel is 0x1FF.

Faults act on the slots of the link after the skew, in file order, and a later fault wins where two
overlap.

* ``stuck_low`` gives an all-zero word, which the receiver reads as IDLE without losing lock.
* ``stuck_high`` gives an all-one word. A locked receiver reads it as a saturated pixel, and an
  unlocked one relocks on it after four slots.
* ``start_error`` clears bit 9 only. An idle slot stays idle, and a pixel of value 0 becomes an idle
  word.

An untrained link is silent during the training and sends its readout as usual. The receiver has no
word boundary for it, so every slot of an untrained link is LOST and the link is absent for the
whole train.

An unlocked link is LOST in every slot, an all-zero word included, as the receiver notes in *Link
domain* fix it. The window of start-bit errors is cleared at the train start and at every relock,
and only counts while the link is locked. The bridge entry of the slot that completes a loss, a
relock or a search carries the event.

Phase moves and the search
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``phase`` directive delays every bit of the link from the first bit of that slot on. The line
holds its last bit for the added bit times, so a move inside a ``stuck_low`` fault adds zeros. The
delay stays for the rest of the run, and the next training measures it, so the model starts every
train at the trained phase. The moves of one link add up to 100 bits at most, which keeps ``D``
inside the training range.

The model reads each slot of a link as ten bits of this bit stream at the receiver's offset from the
trained phase. It follows the lock rules of the specification and the receiver notes of *Link
domain*, slot by slot:

* A link that lost lock in slot ``L`` predicts in slots ``L+1`` to ``L+64``, re-centres its tap
  for the ``R`` slots given in *Link domain* and then searches for 64 slots. The slot after the
  search decides, ``L+129+R``, and a refused search starts 64 slots of prediction again. A relock
  by prediction in slot ``L+64`` wins over the search. The re-centring of a move of whole bits
  without jitter ends at the stored tap, so the model only counts its slots.
* The search reads all ten phases of the word timer slot, which lie at offsets ``10 v - P`` to
  ``10 v + 9 - P`` from the trained phase ``P``, where ``v`` is the change of the window word since
  training. Start bits are counted up to 8 per phase, and a nonzero word without a start bit kills
  its phase for that search.
* The search is accepted when exactly one phase survives, unless it needs a move into the previous
  word while the link already reads one word back. The link then reads at the nearest offset with that phase, -4 to +5
  bits from the current one, from the next slot. The decision slot is LOST and carries the
  realigned event. A move into the next word raises ``v`` unless the link reads one word back, and
  a move into the previous word leaves ``v`` alone, as *Link domain*, Lock, describes.
* The count of confirming start bits starts again at every search, because the specification
  asks for consecutive slots of prediction.
* A search that finds two or more phases is a tie. The link stays LOST and searches again without
  a prediction, which would relock it at the old phase on constant pixels. From the slot after the
  tied search, every slot compares the ten phases of this slot with those of the slot before. The
  first slot in which exactly one phase has an all-zero word before and a start bit now relocks
  the link at that phase, by the rules of an accepted search. Its entry is PIXEL with the rising
  word and carries the realigned event. A later search that finds one phase decides as usual,
  and one that finds none ends the tie.

Start bits alone cannot tell a move of ``b`` bits from a move of ``10 - b`` bits the other way in
the next word, so the search takes the nearer one. A move of 1 to 5 bits later rejoins, also
across a word boundary, and a move of 6 to 9 bits later realigns the link one word late. The
word correction at the next frame start takes it one slot late with gaps, and without gaps it
is sent with its unconfirmed bit. The
model does not check the range of ``D``. The testbench's delays and the 100-bit limit on the moves
keep it inside.

Which phases a search sees depends on ``P``, so a scenario whose outcome depends on it must give
``bit_offset``. The model refuses a scenario in which a link searches and its bridge entries differ
between two values of ``P``. The testbench reads ``D`` of every link with a ``bit_offset`` from
``LINK_STATUS`` when the readout of that train starts and checks ``D mod 10`` against it. The
testbench's links train to ``D`` of 72 to 84 bit times (link 0 at 72, link 15 at 84).

With a move that is not a whole number of bits, or with jitter, the model does not follow the
search of a moved link. The testbench hands each relock of the design to
``roc_model_relock``. The link is then LOST from the slot of its move to the relock slot, which
carries the realigned event, and is read at the new delay after it. A relock of a link that kept
lock is the exception. The model's receiver is held at the old delay with its own rise relocks
off. When it keeps lock from the move to the relock slot, lands on the design's delay there and
shows, in that slot or the one before, a rise at the new phase that its own rule would take (a
second rise after idle slots at a noted phase, or a rise after a steady word), the link stays
locked up to that slot and relocks there as at a rise, with the word read at the new phase (PIXEL
for the rising word). A relock on one word after an idle slot is therefore taken as a search. The line counts as moved by
the floor or the ceiling of the moves, whichever the new delay reads aligned. Until a relock is
handed, the model reads such a move as the nearest whole number of bits, a half rounded up. The
train is aligned again when next asked for, and its ``expect_`` lines are checked by
``roc_model_check_expectations`` instead of at load.

An ``expect_link`` line is checked by the model when it loads the scenario. A scenario whose model
disagrees with it does not load, and the testbench compares every lane frame header, the present
and unconfirmed masks included, with the model, so the RTL is held to it as well. The lines of one
link and train, ``expect_relock`` included, must come in rising frame order.

The top-level scenarios of phase moves use matrix 16, 5 frames, a gap of 40 words and two trains.
Every link of the second train is trained again at its new delay and must be present.

===================================== ============================================================
Scenario                              Links and expectation
===================================== ============================================================
``tb_phase_1``                        links 0, 3 and 10 (bit offsets 2, 5, 1) return one bit late
                                      at slot 361, realign by search and are present from the
                                      frame that starts two frame times later
``tb_phase_7``                        links 4 and 11 (bit offsets 6, 2) return seven bits late. Link
                                      4 realigns one word late in its word and link 11 in the
                                      previous word. Both stay absent for the rest of the train
``tb_phase_refused``                  link 8 (bit offset 9) moves one bit into the next word. Link 5
                                      sends 0x100, on which a search finds two phases. Both realign
                                      at their rise from idle at the return and are present from
                                      frame 2, link 5 expected from frame 3 as in release 1.0
``tb_phase_wrap``                     link 8 (bit offset 9) one bit and link 4 (bit offset 6) five
                                      bits into the next word, link 0 (bit offset 2) five bits in
                                      its word. All three rejoin in frame 2
===================================== ============================================================

At ``M = 16`` two frame times are only 512 slots, while a search decides 129 slots after a lock
loss at the earliest and chance relocks by prediction on random pixels delay it further. The
links of ``tb_phase_1`` were picked among those whose model rejoins in time. With the same seed,
link 7 (bit offset 8) realigns 615 slots after its return. The seed of ``tb_phase_wrap`` was
picked the same way. Over seeds 404 to 415, all three links rejoined within two frame times with
9 of the 12.

Pattern errors
~~~~~~~~~~~~~~

Bit ``b`` of the training answer of link ``l`` in train ``t`` is inverted when
``mix(S + (k + 1) * 0x9E3779B97F4A7C15) mod 1,000,000`` is below the rate, with
``k = 1 << 63 | t << 40 | l << 32 | b``, and also when a ``pattern_error`` line names it. The answer
starts with the first bit of pattern word 0 after START_TESTPATTERN. The ASIC model takes the list of
bits from the model, so a scenario gives the same errors in every run.

``tb_pattern_errors`` puts 1,000 ppm on every link in two trains, about 90 errors a link in a
training of 91,000 answer bits. ``tb_pattern_error_single`` inverts one bit on links 2, 7 and 12
in the middle of their delay measurement, the last 64-slot check at the chosen tap. In the
testbench these checks span answer bits 90,233 to 91,317, which moves if the training changes.
Both expect every link to train.

The ``reset``, ``usb_clock_stop`` and ``trace`` directives act on the testbench only. The model
checks their train, frame and domain but computes the same expected lane frames without them, and
the testbench applies the rules of the specification's reset table to what arrives. One reset and
one clock stop per train and frame are allowed. The testbench reads the numbers of these
directives in decimal.

The pattern error directives also act on the testbench only. Readout words are never corrupted,
and the model expects every link to train, so a link that a bit error leaves untrained fails the
comparison.

Slots after the end of the readout are idle, so a frame that started late still closes after
``M * M`` slots, with its links absent past the end. A frame other than the last of the train also
needs the slot after its end for the IDLE check. The sequencer must keep the readout running for
that long.

The model's aligner follows *Specification*, Frame alignment and Word correction, including the
loss of signal, the provisional frame and the frame numbers counted from the slots. It gives each
frame the ASIC frame it was cut from, so a testbench can hold the header's frame number to the
ASICs' own count. That is the ASIC frame whose slots in the scenario's layout overlap the frame
most, the later one of two, with skews and phase moves left out. A frame that overlaps no ASIC
frame, such as a provisional frame that runs inside a gap longer than a frame, has none (-1).

With ``frame_period`` the aligner follows *Set frame period* as well. A frame start forced on the
grid can also fall after the end of the readout, when a train's numbers lag the ASICs' because no
link showed its first frame. The model then goes on through idle slots until the last number of the
train has started and closed, so the testbench must keep the readout running until then.

``roc-model frames FILE`` prints the start slot and present mask of every frame,
``roc-model frame-sources FILE`` its ASIC frame, the start of the provisional frame it restarted
(-1 for none) and its unconfirmed mask, and
``roc-model lane-frames FILE`` every expected lane frame with its logical lane. A bad scenario ends
with a message giving the file and line and a nonzero exit code.

Alignment sweep
---------------

``model/tests/sweep_alignment.cc`` drives the model's frame aligner directly, without receivers,
over a grid of common dropouts in trains of 12 frames at ``M = 16`` with ``FRAME_PERIOD`` at 0. We
build the bridge entry kinds ourselves. Every ASIC frame is 256 PIXEL slots, the lead of 12 slots
and the gaps are IDLE, all 16 links are alike, and a dropout makes every link IDLE over a range of
slots while it keeps lock. Idle slots follow the readout until the aligner has closed its last
number, or for four periods. ``P`` is the period of the first gap, and the return is the first
slot after a dropout. Each case is held to four rules:

* I1. A link that is present and confirmed in an image is read from the first slot of the ASIC
  frame of the image's number (``start + select``), and no dropout slot falls in that ASIC frame.
* I2. Image numbers rise, and every ASIC frame is sent unless a dropout covers its first
  ``ceil(P / 2)`` slots.
* I3. Every ASIC frame that starts ``2 * P`` slots or more after the return is sent under its own
  number, on its own start slot and with every link present. Its links are confirmed when a gap of
  at least one word comes before it. With two dropouts, a frame between them counts when its words
  end before the second one starts.
* I4. Without a dropout, I3 holds for every frame of the train.

A dropout lasts 1 to ``2 * P + 1`` slots. The families are:

====== ========================================= ===============================================
Family Gaps in words                             Dropout first slots and lengths
====== ========================================= ===============================================
A      2, 5, 11 or 16 throughout                 every slot from ``P`` slots before the end of
                                                 frame 1 to the end of frame 4, every length
B      5, 9, 11 or 16 after frame 0, then 0,     every slot from ``P`` slots before the end of
       4 less, 5 more or 50 more                 frame 2 to the end of frame 4, every fifth
                                                 length
C      8, 12, 16 or 19, none after frame 2 or 3  every slot from the start of the frame before
                                                 the one without a gap to the end of the frame
                                                 after it, every third length
D      0 or 1 after frames 0 and 1, or 0 to 2,   every second slot from 32 slots before frame 2
       then 0, 9, 10, 16, 34, or 9 once and then to the end of frame 4, every fourth length
       10
E      11 throughout                             one from 1, 11 or 40 slots before frame 2 to 0
                                                 to ``2 * P`` slots after it in steps of 9, and a
                                                 second that starts after it, across the start
                                                 of frame 3, 4 or 5 in the same way in steps of 4
F      every gap set above                       none
====== ========================================= ===============================================

The program prints, for each family and each of its gap sets, the number of cases and the number
failing each rule, then up to five examples per rule, spread over the failing first slots.
``--family`` picks families (such as ``AD``), ``--quick`` takes a coarse subset of about 12,900
cases, and ``--jobs`` runs up to 6 threads. ``--report-case`` prints the records of one train with gaps of 16 words and none after
frame 3, 7 frames, a lead of 2 and every link IDLE from slot 796 to 829.

A self-check runs before the sweep and alone as ``model.sweep_self_check`` in the default ctest
run. It corrupts the records of a clean train and fails unless the rule concerned flags each fault:
an image one slot late, a link read one slot early, a missing image, two swapped numbers, a link
unconfirmed or absent after a gap, and a frame unsent under a dropout one slot short of its first
half period. It also checks that an aligner copied two slots before a dropout gives the records of
a whole run, because the sweep steps the slots before the dropout once for all lengths.

The quick sweep is ``model.sweep_quick`` and takes about 12 s. It is registered for the ``sweep``
configuration only, because the cases that *Known limitations* of the specification lists still
fail it, so ``ctest`` leaves it out and ``ctest -C sweep -L sweep`` runs it. The results of both
sweeps, with the groups of failing cases and the limits that they fall under, are in
``runs/alignment-sweep.md``. The full sweep of about 6.2 million cases runs
outside CI with ``cmake --build build/model --target sweep`` and takes about 16 minutes on 6
threads.

DPI-C functions
---------------

The testbench imports the package ``roc_model_dpi`` from ``model/dpi/roc_model_dpi_pkg.sv`` and links
``libroc_model_dpi.a``, which contains the whole model. The model of the last loaded scenario is
held for the whole simulation. Every ``frame`` argument is a frame number as the header carries
it. A number that the core skips or never closes gives -1, so a testbench walks the closed frames
with ``roc_model_frame_number``.

================================================================ =======================================
Function                                                         Returns
================================================================ =======================================
``roc_model_load(path)``                                         0, or nonzero on a bad scenario with a
                                                                 message on stderr
``roc_model_param(name)``                                        ``matrix``, ``frames``, ``trains``,
                                                                 ``lead``, ``gap``, ``expect_drops``,
                                                                 ``seed`` (low 31 bits),
                                                                 ``pattern_errors``, ``jitter``,
                                                                 ``integer_moves``, ``frame_period``
``roc_model_train_slots(train)``                                 slots the ASICs send in that readout
``roc_model_link_word(train, link, slot)``                       10-bit word on the wire, 0 when idle
``roc_model_trained(train, link)``                               1 when the link answers the training
``roc_model_pattern_word(index)``                                test pattern word ``index mod 32``
``roc_model_pattern_error(train, link, index)``                  bit number of the inverted bit
                                                                 ``index`` of the training answer, in
                                                                 rising order, -1 past the last
``roc_model_phase_move(train, link, index)``                     phase move ``index`` in slot order as
                                                                 ``slot << 4 | bits``, -1 past the
                                                                 last
``roc_model_bit_offset(train, link)``                            bit offset of ``bit_offset``, -1 when
                                                                 not given
``roc_model_bridge_entry(train, link, slot)``                    18-bit speed bridge entry
``roc_model_phase_eighths(train, link, index)``                  phase move ``index`` in eighths of a bit
``roc_model_relock(train, link, slot, delay_bits)``              0 when the model takes the design's
                                                                 relock at that slot and delay ``D``
``roc_model_trained_delay(train, link, delay_bits)``             0, ``D`` of the training; without
                                                                 ``bit_offset`` the model takes the
                                                                 link's trained phase from it
``roc_model_move_read(train, link, slot, bits)``                 0 when the model reads the move at that
                                                                 slot as ``bits``, its floor or ceiling,
                                                                 for a link that kept lock through it
``roc_model_map_switch(train, sequence, logical, physical)``     0, or -1 for a switch that gives a
                                                                 physical lane two logical lanes
``roc_model_physical_lane(train, sequence)``                     physical lane 0 to 12 of that lane
                                                                 frame
``roc_model_core_cut(train, logical, last_sequence)``            0, lane frames of that logical lane
                                                                 after ``last_sequence`` are lost
``roc_model_lane_frame_lost(train, frame, row)``                 1 lost, 0 must arrive
``roc_model_check_expectations(train)``                          0 when the frames meet the
                                                                 ``expect_`` lines of that train
``roc_model_frame_count(train)``                                 frames the core closes in that train
``roc_model_frame_slot(train, frame)``                           slot of the frame start
``roc_model_present(train, frame)``                              expected present mask
``roc_model_frame_number(train, index)``                         number of the ``index``-th frame that
                                                                 the core closes, -1 past the last
``roc_model_asic_frame(train, frame)``                           ASIC frame that the frame was cut
                                                                 from, -1 for none
``roc_model_abandoned_slot(train, frame)``                       start slot of the provisional frame
                                                                 that this frame restarted, -1 for none
``roc_model_logical_lane(train, frame, row)``                    ``(frame * 2M + row) mod 12``
``roc_model_lane_frame_length()``                                header, payload and CRC bytes
``roc_model_lane_frame_byte(train, frame, row, overrun, index)`` byte ``index`` of the lane frame, SOP
                                                                 and EOP excluded
``roc_model_encode_symbol(value, control, disparity)``           code group in bits 9 to 0, new
                                                                 disparity in bit 10
``roc_model_decode_symbol(symbol, disparity)``                   byte in bits 7 to 0, K in bit 8, new
                                                                 disparity in bit 9
================================================================ =======================================

Every argument and result is an ``int``, except the strings ``path`` and ``name``. Every function
returns -1 when no scenario is loaded or an argument is out of range, except
``roc_model_link_word``, which returns 0 outside the readout. ``roc_model_present`` returns -1 for a
frame that the core never closes. The overrun flag is an argument because drops depend on lane
timing, which the model does not follow. The expected flag follows from the frame numbers of the
images of the train that the crossbar copied whole, by the rule in *Frame buffers and drop
decision* of the specification. The C++ function ``roc::overrun_flags`` gives it for a list of such
numbers.

Bridge entries are computed again from slot 0 when another train or link, or an earlier slot, is
asked for, so a testbench reads one link's slots in rising order. A code group is held as bits 9 to 0 = ``a b c d e i f g h j``, so
it is sent from bit 9 down. A disparity argument or result is 1 for positive running disparity.
``roc_model_encode_symbol`` returns -1 for a control byte without a K code, and
``roc_model_decode_symbol`` for a code group that the encoder would not send at that disparity.

Flags cleared by another domain's reset
---------------------------------------

A register that another domain's reset clears asynchronously falls at any time with respect to
its own clock. Two registers that sample it at the same edge can disagree, and logic in front of a
register can glitch. Such a flag must therefore feed exactly one flip-flop on the reading clock
that the far reset does not clear, and no logic may come before that flip-flop.
``scripts/reset_crossings.py`` checks this rule on the whole design with ``make reset-flags``, which
CI runs. It reads the RTL as ``flow/read.tcl`` does and then runs ``proc``, ``flatten``,
``opt_expr``, ``opt_dff`` and ``opt_clean``, so that sampling is seen bit by bit and synchronous
resets are seen as such.

* An event is a top-level input, a PLL lock output, or a register that changes on its own clock.
  A register takes the events behind its asynchronous clear, including those of every register
  before it in a reset chain.
* Each register with events is followed through logic to the sampling inputs of registers and
  block RAMs. A reader is exposed to an event that is on neither its own clock nor the flag's, and
  that clears the reader neither asynchronously nor through its synchronous reset.
* Each flag bit may reach exactly one exposed register bit, at its data input and with no logic
  between. Anything else is reported with its events and one path to each register.
* Memory writes are not checked, because memory contents are cleared by the pointers in front of
  them. Registers of one clock that read that clock's own domain reset are not checked either,
  because the whole domain enters reset together.

The check is seen to fail on ``tests/cases/reset_flags.sv``, where a ready flag cleared by a far
reset is read through logic (``reset_flag_logic``), by two registers (``reset_flag_split``) and by
two bits of one register (``reset_flag_split_bus``), and to pass on ``reset_flag_registered``, which
registers the flag once. A split sample cannot happen in a simulation at zero delay, so no
testbench shows this fault.

Host unit testbench
-------------------

Besides the tests of each reset and of the clock stop, ``tb/unit/host`` checks the SIWU# strobe.

=============================== ===============================================================
Test                            Check
=============================== ===============================================================
``test_siwu_strobe``            32 rounds of READ, BURST_READ of a link register (count 2 to 8),
                                READ and WRITE queued together, with TXE# high on 40% of the
                                edges. Every SIWU# strobe must come after the last byte of a
                                reply, and one must follow the last reply of each round.
``+siwu_only``                  the same rounds alone, run on seeds 2 to 4 with both clock sets
=============================== ===============================================================

Frame store unit testbench
--------------------------

``tb/unit/store`` drives the 16 bridges of ``roc_frame_store`` from a stream of slots and copies
every image with a simple crossbar, which checks the number, masks, overrun flag and words of each
image. ``make`` there lints the store and runs the default set at ``M = 16`` and three tests at
``M = 64``. ``make planted`` builds a copy of the store for each planted fault and runs the test
named for it, which must fail.

The cases below cover the cut at the last span, the half check at a restart and the fall inside a
frame at a return (*Specification*, Word correction, Fall inside a frame at a return, Frame buffers
and drop decision). Slots count from the train start, and every link is IDLE in the dropout slots.
The frame number at each start and restart is read from the store's number register, and each
drop from its drop event.

=============== ======================================================================= ===========
``+test=``      Train and check                                                         Plants
=============== ======================================================================= ===========
``lastspan``    Gaps of 14, lead 3, dropouts 801 to 822 and 1622 to 1756. Frame 6       halfstart
                starts at the return 404 slots after frame 5, and the rise of ASIC
                frame 7 ends it, so frames 7 to 9 keep their starts and numbers. With
                the half of frame 4 held to slot 1800, the cut drops frame 6 with
                number 6.
``cuthalf``     Gaps of 13, lead 7, dropout 798 to 958. Frame 4, started by the cut     halfcheck,
                while frame 2 is copied, takes the half at its restart at 1083 and is   dropstart
                written whole with DROPS at 0. Released after the restart, frame 4 is
                dropped at its end with number 4.
``restartrace`` The same train with the release in the cycle of the restart, which
                drops frame 4 at its end, or one cycle ahead, which writes it.
``cutabandon``  The same train, released at 990, with a train start at 1001. Frame 4
                is dropped there with number 4, and frame 0 of train 1 is written.
``fallgapless`` Gaps of 0, 0 then 58, lead 10, dropout 801 to 907. The return starts
                number 4, the fall at 1092 lowers it to 3, and frames 5 to 9 carry the
                ASICs' numbers.
``fallfirst``   The same train with a second dropout 950 to 960. Its fall comes first,  fallfirst
                one frame after slot 694, before the last fall 778, so the frame keeps
                number 4 and the later frames carry the next ASIC number.
``fallcut``     First gap 14 then 49, lead 10, dropout 855 to 990. The frame at the     norenumber,
                return takes number 3 at the fall, and the rise of ASIC frame 4 cuts    fallgrid
                it, so frame 3 is sent. With a dropout 1295 to 1329, frame 4 counts its
                grid slot from the moved one, and the return at 1330 cuts it.
``fallbefore``  The same train with a dropout 1020 to 1030. One frame before its fall   fallbound
                lies before the last fall 841, so the number stays 4, and the return at
                1031 and the rise of ASIC frame 4 both restart the frame.
``fallnext``    First gap 40 then 96, lead 10, dropouts 1000 to 1103 and 1450 to 1499.  fallnext
                The frame at the return takes number 3 and ends by itself. Frame 4
                starts at the rise at 1362 and counts its grid slot 1306 from the moved
                one, so the return at 1500 cuts it.
``fallbase``    The same train with dropouts 1000 to 1103 and 1266 to 1420. The grid    fallbase
                base moves to 1010, so no frame is forced at 1400, and the return at
                1421 starts frame 4.
=============== ======================================================================= ===========

On the store of c87d3b9, before these rules, twelve of the fourteen cases fail. ``fallfirst`` and
``fallbefore`` pass there, because no fall lowers the number in them, and they serve the plants.
Each plant in the table is caught by its case.

The trace event of the store carries a frame number for drops only: the number of the frame
that is dropped, which is the number register of the store when the event is made. The bench
takes the number of each start and restart from that register in the cycle of the start event
(``check_numbers``). It took it from the event before, which after the mends gave the number of
the frame before and failed twelve older cases; those pass again, and the thirteen planted faults
that run them were run again and are caught.

No case covers a restart that keeps the half bound already reached, a fall in a slot that restarts
or cuts the frame, or the exclusion of a set period, a forced frame and a start right after a frame
end from the fall rule.
