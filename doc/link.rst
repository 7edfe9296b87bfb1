Link domain
===========

The link domain receives the 16 ASIC links, trains and locks each of them, runs the train
sequence and writes one speed bridge entry per link and slot. It runs on ``clk_link``
(87.5 MHz) with the I/O cells on ``eclk_link`` (175 MHz), and it ends at the read side of the
bridges in ``clk_core``.

Each link pad feeds a DELAYF in ``USER_DEFINED`` mode and an IDDRX2F, which gives four bits per
link cycle with Q0 as the earliest. ALIGNWD is tied low and all word alignment is done in the
fabric by ``roc_link_receiver``. The sequencer ``roc_link_sequencer`` holds the word timer, the
train sequence and the command serializer. ``roc_link_domain`` holds the I/O cells, the
registers and the bridges.

Receiver
--------

Slot extraction
~~~~~~~~~~~~~~~

The word timer counts five cycles and marks two slots in them. Commands are issued in cycle 0,
the even slot is taken in cycle 4 and the odd slot in cycle 2 of the next group, when all ten
bits of every bit phase have arrived. We keep the last 32 captured bits, and at each slot strobe
a snapshot puts the first bit of bit phase ``p`` at the same place for even and odd slots. All
ten phase words of a slot are therefore plain slices of one register. The ten bits above them
hold the same phases one slot earlier, which a link read one word back uses (see Lock).

Bit times are counted from the capture group seen in the issue cycle of a command. ``D`` is
measured in these units and applied in the same units at the readout, so the latency of the
serializer, the ODDRX2F and the IDDRX2F cancels. It is still part of ``D``. In the unit
testbench this round trip is about 39 bit times, so the ASIC latency and the link skew must stay
below about 28 words instead of the 32 words of the specification.

Training
~~~~~~~~

At START_TESTPATTERN every receiver resets its DELAYF (LOADN) and waits 34 slots, which covers
the latest possible first pattern word. It then visits every ``TAP_STEP``-th tap from 0 to 127.
At each tap it waits 8 cycles after the last MOVE and checks the next 64 slots at all ten bit
phases in parallel. Every phase counts word errors over the check. A word is an error when it is
not a pattern word or when its index does not follow the index of the word before it. A phase
passes with at most 15 word errors, and a tap is good when exactly one phase passes.

* Runs of good taps are broken by a bad tap and by a change of the passing phase, because the
  phase moves by one bit where the sweep crosses a bit boundary.
* The tap is set to the centre of the longest run, the first one on a tie, and the phase ``p`` of
  that run is kept.
* The 64-slot check is repeated at that tap. The link is trained when exactly one phase passes
  and that phase is ``p``. A failed check is repeated at the same tap, and the link is untrained
  after four failed checks.
* During that check every pattern word at phase ``p`` gives a word offset
  ``(slot - index) mod 32``. A majority vote keeps one candidate offset and a count, which a
  matching word raises and any other pattern word lowers. The candidate left at the end is the
  word offset ``w``, and ``D = 10 w + p``.

Decode, compare and count take one cycle each, so a check ends with two flush cycles before it
is graded. The error counters saturate at 16, which makes the pass test a single bit.

The DELAYF steps on the falling edge of MOVE. DIRECTION only changes while MOVE is low, and the
receiver keeps its own tap count, so CFLAG is not used. DIRECTION is set upwards with LOADN at
every START_TESTPATTERN, so every training takes the same number of cycles whatever the last move
was. A sweep of all 128 taps with its check at the centre takes 22,860 link cycles (261 us),
against the training limit of 43,750 cycles. A repeated check adds about 180 cycles, so even
three repeats stay below 23,500 cycles (269 us). A receiver that has not finished at the limit
is untrained.

Bit errors in the pattern
~~~~~~~~~~~~~~~~~~~~~~~~~

The tolerance is specified in *Readout concentrator specification*, Training. It follows from
these properties of the check.

* A bit error changes one word at the passing phase. That word is an error, and when its index
  changed, the next word is one too, so one bit error gives at most two word errors. A check
  therefore passes with any 7 bit errors in its 640 bits.
* In the error-free pattern every wrong phase has at least 63 word errors in any 64 words. A bit
  error removes at most two of them, so a wrong phase would need 24 bit errors in one check to
  pass.
* With at most 15 word errors at least 49 of the 64 words give the right offset, so the vote is
  exact whenever the check passes.
* A bit error moves the word error count of a phase by at most two. Only a tap with 14 to 17
  word errors from jitter, which lies at the edge of the eye, can change its grade. The run then
  changes by one sweep step at that end, and its centre by half a step.

Lock
~~~~

During the readout every slot is read at the stored bit offset and classified as the
specification says. The following points were not fixed by the specification.

* An unlocked link gives LOST in every slot, also for an all-zero word. An untrained link is
  treated the same way.
* The 16-slot error window covers locked slots only. It is cleared when lock is lost and starts
  empty after a relock, so earlier errors cannot drop the link again.
* The prediction runs for the 64 slots after the slot that lost lock. The search then
  re-centres the tap (560 slots, see Re-centring), counts 64 slots and decides on the next one.
  Prediction and search alternate until the link relocks. The prediction is not active during a
  search.
* A relock by prediction is on probation for the 64 slots after its locked event. A start-bit
  error in that time loses lock at once, and the search follows without another prediction.
  Without it, a link that a fractional move leaves on the edge of its eye reads its own start bit
  about half the time and random pixel bits otherwise. It then relocks on four start bits in
  most prediction windows, loses lock a few slots later and does not reach the search.
* A search moves ``D`` to the nearest delay with the surviving phase ``p``, that is ``D + d``
  with ``d`` from -4 to +5 and ``(D + d) mod 10 = p``. The word offset ``w`` changes by one when
  this crosses a word boundary, as one bit later from bit offset 9 does.
* The window flags are picked with a window word, which training sets to ``w``. A move into the
  next word raises the window word, and the next window slot would then give the decision slot
  again, so it is skipped. A move into the previous word leaves the window word alone, and every
  later slot is read from the ten captured bits before its own (read one word back). Every link
  therefore still writes exactly one entry per slot of the window. A move into the next word
  while the link reads one word back only ends the read one word back.
* A move into the previous word while the link reads one word back is refused, and so is a move
  that would take ``w`` below 0 or the window word above 31. Training sets the window word to
  ``w`` again and ends the read one word back.
* The event codes go on the slot where the state changes: lock lost on the fourth error (the
  first in a probation), locked on the fourth confirming slot, realigned on the decision slot
  after the search. These slots are LOST. A relock at a rise carries the realigned event on the
  slot of the relock, with the word read at the new phase (see Phase ties and rises).
* Start-bit errors are counted in every slot of a trained link, locked or not. All counters
  saturate at 65,535.

Re-centring
~~~~~~~~~~~

A move of half a bit, one period of the ASIC's 700 MHz clock, leaves the stored tap on the edge
of the eye, where no phase survives the search. The search therefore first moves the tap to the
eye that the live data shows. It checks 15 points 8 taps apart, from 56 taps below the stored tap
to 56 above, which is one bit less two taps. A point off the line (below tap 0 or above 127) is
checked at the end of the line and fails. At each point the ten phases count start bits over 16
slots, as the search does over 64, and the point passes when exactly one phase shows at least 8
start bits and no start-bit error. Runs of passing points are broken by a failing point and by a
change of the passing phase, as in the training. The tap moves to the centre of the longest run.
Of two runs of one length the one nearer to the stored tap is taken, and of two at the same
distance the first. When no point passes, the tap returns to the stored tap. The search then
counts its 64 slots at the new tap.

The tap moves as in the training, one step on each falling edge of MOVE and two cycles a tap,
and every count starts at least 8 cycles after the last step. Each stage has a fixed length in
slots that covers its longest move, so the re-centring takes 560 slots whatever the stored tap
and the data. A search therefore decides 625 slots after it starts, against 65 in release 1.0.

====================== ================ =========================================================
Stage                  Slots            Covers
====================== ================ =========================================================
First move             52               56 taps down and the settle time, 125 of 130 cycles
Checks                 15 x 16 = 240
Moves between points   14 x 12 = 168    8 taps and the settle time, 29 of 30 cycles
Grade and return       100              from slot 4, 112 taps and the settle time, 237 of 240
                                        cycles
Total                  560              16.0 us at 35 Mword/s
====================== ================ =========================================================

The window reaches less than half a bit to either side of the stored tap, so after a move of
``m`` bits the passing phase at the new tap puts the link at ``D + floor(m)`` or
``D + ceil(m)``, and at exactly ``D + m`` for a whole number of bits. The search maps this into
-4 to +5 bits as before, so a link that needs +6 bits is realigned at -4 and reads one word
early. For a fractional move either neighbour can be taken. It is the nearer one unless the
move is close to half a bit, or the stored tap lies within 56 taps of an end of the line, where
the window is cut and the far eye can give the longer run.

Relock time
~~~~~~~~~~~

The bound runs from the return of a good signal to the decision slot of the search that
realigns the link, for a link that is unlocked at the return or loses lock within 16 slots of it.
In the worst case the signal returns just after a re-centring has begun, and that search fails.

=================================================================== =======
Step                                                                Slots
=================================================================== =======
Rest of the search under way, re-centring and 65 slots              625
Prediction, then a relock on pixel bits lost at the end of its      128
probation
Re-centring, search and decision                                    625
Bound                                                               1,378
=================================================================== =======

The bound is 39.4 us at 35 Mword/s. Two frame times at ``M = 64`` are 8,192 slots (234 us), so a
relock by search stays below a fifth of them. At ``M = 16`` two frame times are only 512 slots,
less than one search, so a relock by search there usually comes later than two frame times.
A link whose phases tie is not bounded by this table. It relocks at its first rise after the
search, which is the next frame start with gaps.

Phase ties and rises
~~~~~~~~~~~~~~~~~~~~

Constant pixels can let more than one phase pass a search. A word ``{1, v}`` with ``n`` set bits
repeats every ten bits, so ``n`` phases read a start bit in every slot and none reads an error
(three for 0x180, ten for 0x1FF). Such a search does not decide, and the link stays LOST with the
phases tied. It then searches again at once, without the prediction (which would relock at the
old phase) and without another re-centring. A search that finds no phase, as inside a long gap,
leaves the tie standing. Only a search with one surviving phase or a rise ends it.

A rise is a slot in which exactly one phase shows an all-zero word in the ten bits before it and
a start bit now. It is read from the direct bits of the window slot, so it needs no count. A tied
link relocks at the phase of its first rise, in that slot, with a realigned event.

A locked link is checked at every rise too. With correct alignment a rise can only show at the
locked phase, both in the direct read and in the read one word back. A rise at any other phase
means that the link has moved under data that kept it locked, as 0x1FF does at every phase, or
that one word faked it. After an idle slot one word is enough: a bit error in a gap shows ten
zeros and a set bit at whatever phase the bit falls, and a start bit sampled as 0 right after an
idle slot shows a rise at a later phase. The top-level testbench showed relocks by one or two bits
on links that had not moved (100 ps of jitter), and a single bit error in a gap realigned a clean
link twice and dropped it from a frame. A locked link therefore relocks, without a lock-lost event,
only as follows.

* A rise after an idle slot is noted with its phase. For a rise later in the slot than the locked
  phase the idle slot is the slot before the rise. For an earlier rise, whose start bit falls in
  the slot before, it is the slot before that one. The link relocks at the next rise after an
  idle slot at the noted phase, provided that the locked phase has read a pixel since the note.
  A rise after an idle slot at a third phase replaces the note. A rise at the locked phase, any
  rise that is not taken, a realignment and a readout start drop it. A lock loss keeps it (see
  below).
* A rise that does not follow an idle slot relocks at once when it follows a steady word. A later
  rise needs the slot before it to repeat the word before that. This is the late move of a
  constant word that ends in zeros (0x000, 0x100, 0x180), which shows ten zeros and a start bit at
  the move itself. An earlier rise needs the locked phase to have read the same word, not zero,
  in the two slots before the one that holds the new start bit.

Two rises at one phase after idle slots, with a pixel between them, do not come from one word. With
gaps a link that moved under constant pixels shows such a rise at each frame start, so it relocks
at the second frame start after the move, or at the first after its return from a dropout, whose
end is a rise too. A single bit error in a gap is noted and dropped again at the next frame start,
which rises at the locked phase, and two errors in one gap have no pixel between them. The
link counts the start-bit error of the word that holds the bit and stays locked. Start-bit errors
from the first slot of a frame follow the frame's rise as they would in mid-frame: the link loses
lock at the fourth and relocks by prediction.

A move under pixels that read errors at the locked phase, constant or random, loses lock within a
few slots of its rise. The note then outlives the lock loss, and every slot after the note counts
whether the noted phase reads a start bit. When it has read one in each of the 16 slots after the
note, the link relocks at the noted phase in the next slot that reads a start bit there, as at a
rise, with the word read at the noted phase and a realigned event. While that run lasts, the
prediction at the old phase does not relock, and the first slot without a start bit at the noted
phase ends the run. Both the relock and the hold end 48 slots after the note, so an old note, as
constant pixels without gaps can keep, never takes over an unrelated lock loss. The prediction's
end, at the search, drops the note, and so does a relock by prediction. A return from a dropout at another phase is therefore back about 17 slots after its
rise, whatever its pixels, where the search would take up to 1,378. Start-bit errors from the first
slot of a frame break the run within a few slots, because their bits at the noted phase are
random, so the link relocks by prediction at its own phase as in mid-frame. A run of 16 start bits
at a wrong phase needs 17 random bits in a row (one case in 131,072). Moves without gaps, where no
rise follows an idle slot, are left to the search.

The steady word is needed because a link sampled on the edge of its eye, as a half-bit move
leaves it after a relock at its rise, fakes rises inside random pixels. A zero pixel followed by a
start bit sampled as 0 gives ten zeros and a set bit at a later phase, right after a pixel, and an
early sample after a run of zeros gives an earlier rise. The top-level testbench showed such a
link realign 4 bits off 16 slots after its relock, with no move. Random pixels repeat a word in
one slot of 512, so the check rejects nearly every such rise, while the link's start-bit errors
take it through lock loss and the search as usual. A real move under random pixels that happens
to show a rise is also left to the search.

A move under constant pixels without a dropout relocks at the second frame start after it, up to
``2P - 1`` slots later: 8,271 slots with gaps of 40 words and 10,869 with gaps of 1,339 words at
``M = 64``. The link is absent from the frames between.

A link on the edge of its eye can still fake a rise at one phase after the idle slots before two
frame starts in a row, with a pixel read between them, and then relocks one bit off without a move.
With constant pixels whose top bit is set it then stays locked and is sent with wrong pixels for a
frame. A bit error in the last slot of a gap hides the rise of the next frame start at the locked
phase, so its note is not dropped there.

At a relock at a rise the word of the slot is the rising word, and at a relock at a noted phase
after a lock loss it is the word read at that phase. The same rules bring a link back at the end of
a dropout.

The word offset at a relock is the one that puts the new delay (word offset times ten plus bit
phase) nearest to the stored delay, and of two at the same distance the later word. With the
stored bit offset ``b`` and the new phase ``p`` the link keeps its word when ``-5 < p - b <= 5``,
takes the next word when ``p - b <= -5`` and the previous word when ``p - b > 5``. A stored
delay of 77 moved by 2.5 bits therefore relocks at 80, not 70.

====================== =============================== ===============================================
New word               Read after the relock           Entry of the relock slot
====================== =============================== ===============================================
same as read           direct, one word back ends      the word at the new phase (PIXEL at a rise)
next                   direct, window word + 1         the word at the new phase, next slot skipped
previous               one word back                   the word before at the new phase (IDLE at a
                                                       rise), and the rising word in the next slot
====================== =============================== ===============================================

A link that already reads one word back cannot go a further word back, so when the nearest delay
lies there it takes the previous word (the nearest delay that it can read). Its window word never
goes past 31 and its word offset never below 0, so the word is kept in those cases. In the row
"next" the rising word lands one slot after its own, which the frame store's word correction
takes up at the frame start that the rise belongs to, as it does for the whole word offset.

A bit error inside a long idle stretch also looks like a rise. A locked link only notes it. A tied
link relocks on it, reads errors at the next words and takes the normal path of lock loss and
search. Only in a train without gaps can a constant value with no rise keep a
link absent (tied) or locked at a wrong phase until its data change.

The unit testbench runs these cases (``make sim-constant``) on link 3, trained at bit offset 3,
in three frames of 1,000 words with 40- or 1,280-word gaps. The move is 3 or 7 bits late, at slot
20 of frame 0. Its stored delay is 63. A 3-bit move rises at phase 6, later in the slot than the
locked phase. A 7-bit move rises at phase 0, earlier in the slot, and relocks at delay 60, which
is nearer to 63 than the 70 that it moved to.

============================== ========== ========================================================
Pixels                         Dropout    Expected relock
============================== ========== ========================================================
0x000, 0x100, 0x180            yes        17 slots after the rise at the return, after a lock
                                          loss (noted run)
0x1FF                          yes        next frame start (second rise after idle)
0x000, 0x100, 0x180            no         at the move
0x1FF                          no         second frame start after the move
0x140 (3 bits), 0x104 (7 bits) no         first frame start after the search (tie), after a lock
                                          loss
============================== ========== ========================================================

The return from the dropout is a rise after idle slots, so it is only noted. Of the constant
values only 0x1FF keeps the old phase reading start bits after the move, and it relocks at the
next rise after idle at the noted phase. The other values read start-bit errors at the old phase
and lose lock a few slots after the return. Every word after it has its start bit at the noted
phase, so the link relocks there without a search or a tie. The dropout covers slots 20 to 39.
The return rises in slot 40 for a 3-bit move and in slot 41 for a 7-bit move, whose start bit
falls into the next slot, so the relock is in slot 57 or 58.

Each run checks the slot of the realigned event against the rise in the words sent, the entry of
that slot, the counters (no lock loss where none is expected) and every later entry against the
moved stream. ``make sim-rise`` adds six runs. Link 4 (bit offset 9) with 0x180 pixels moves
2 bits into the next word over a dropout, loses lock and must relock at the noted phase 17 slots
after the rise at the return, at delay 71, not 61. Link 9 loses the start bit of the first word of
every other frame, with pixel bit 8 set so that phase ``b + 1`` rises, in 90 frames with 100 ps of
jitter, and must count 45 start-bit errors and no lock loss or realignment. A third run loses the
start bit in mid-frame instead, after a pixel of 0x000, so that the rise follows a pixel, and must
count the same. A fourth run loses the start bits of the first four words of every other frame in
30 frames, with bit 8 clear in the fifth word so that the noted phase breaks its run there. The
link must count 60 start-bit errors and 15 lock losses, relock by prediction every time and never
realign. In the last two runs link 12 gets a word with only pixel bit 0 set in the middle of the
20-word gap after frame 0, and in the second run another one four slots later. The bit rises at
phase ``b - 1`` in the next slot, earlier than the locked phase. The link must count one or two
start-bit errors, with no lock loss or realignment. Faults planted in a copy of the receiver by
``make sim-faults`` must fail these runs.

============ ============================================== ===================================
Fault        Edit                                           Run that must fail
============ ============================================== ===================================
TIE          a search that finds no phase ends the tie      0x140, 3 bits, 1,280-word gaps
RISE         a locked link ignores every rise               0x1FF, 3 bits, no dropout
NEAREST      no relock into the next word                   link 4, 2 bits over a dropout
LATE         every late rise relocks at once                link 9 with lost start bits
PIXEL        a second rise after idle needs no pixel        link 12 with two bit errors in a
             between the two rises                          gap
STEADY       a later rise after a pixel needs no steady     link 9 with lost start bits in
             word                                           mid-frame
RUN          a slot without a start bit at the noted phase  link 9 with four lost start bits
             does not end the run
KEEP         a lock loss drops the note                     0x000, 3 bits, 40-word gaps,
                                                            dropout
============ ============================================== ===================================

Eye scan stepping
~~~~~~~~~~~~~~~~~

The receiver steps its own DELAYF for a scan and grades each tap. A ``scan_start`` is taken only
from a trained receiver that is not scanning and not at a training start, and it ends the lock
at once (lock-lost event, then LOST in every slot). The tap in use is kept as the stored tap. The
line is loaded to tap 0 (LOADN) and stepped up to 127. At each tap the receiver waits
``SETTLE_CYCLES`` after the last step and then grades the next ``SCAN_WORDS`` non-idle slots at
its locked phase and word offset. A slot with a non-zero word and no start bit is an error. A tap
that sees fewer than ``SCAN_WORDS`` non-idle slots within ``SCAN_TIMEOUT`` slots is written as
not measured with the words it saw. The scanned link never relocks during the scan.

After tap 127, or on ``scan_abort`` or a training start, the tap returns to the stored tap and
the link takes the search path with re-centring, so it relocks within the relock time above and
stays unconfirmed until a frame start. A training start also loads the line to tap 0 for its own
sweep, and a link domain reset clears the scan with the rest of the receiver. The stored tap is
not changed by a scan, so the next training gives the same tap and ``D`` as it would without it.

Each training writes one result per sweep point on the same port, with ``result_source`` set,
the tap, the word errors over the 64 checked words of the passing phase (of phase 0 when none
passes, 16 or more saturate), 64 words and measured set. All result outputs are registered, so
they follow the scan or sweep step by one cycle.

==================== ===== =============================================================
Port                 Dir   Notes
==================== ===== =============================================================
``scan_start``       in    one cycle, ignored unless trained and not busy
``scan_abort``       in    one cycle, ends a busy scan
``scan_busy``        out   from the cycle after ``scan_start`` to the return of the tap
``result_write``     out   one cycle a tap (scan) or a sweep point (training)
``result_source``    out   0 scan, 1 training sweep
``result_tap``       out   [6:0] tap of the result
``result_errors``    out   [15:0] start-bit errors (scan) or word errors (sweep)
``result_words``     out   [7:0] words graded
``result_measured``  out   ``SCAN_WORDS`` words seen before the time-out
==================== ===== =============================================================

``SCAN_WORDS`` (64) and ``SCAN_TIMEOUT`` (1,024 slots) are parameters of ``roc_top``, and the unit
testbench uses 16 and 256. ``SCAN_WORDS`` must be 1 to 255 and not above ``SCAN_TIMEOUT``. A scan
of 128 taps takes about 128 x (``SCAN_WORDS`` + 4) slots on a busy link, 8,700 slots (250 us) at
the default values, and up to 128 x ``SCAN_TIMEOUT`` slots on an idle one.

The ``eye`` and ``abort`` runs of ``make sim-scan`` cover the receiver side. The testbench also
checks in every run that a result is measured exactly when it has ``SCAN_WORDS`` words, that a
tap times out only where the link idles, and that no receiver scans without a training result.
The ``abort`` run must show at least one tap that timed out after the last frame, and a planted
fault that marks every tap measured fails it.

Train sequence
--------------

The sequencer starts at reset when the enable register is set, which is its reset value.

1. START_BURST is sent and the period counter starts.
2. After ``BURST_CYCLES``, and once no bridge write of the last train is pending,
   START_TESTPATTERN is sent in word timer cycle 0 and training starts.
3. Training ends when every receiver is done, or at ``TRAIN_LIMIT_CYCLES``. STOP_TESTPATTERN
   is sent.
4. START_READOUT is sent in word timer cycle 0. The readout window opens at the next even slot,
   which is slot 0 of the train.
5. The window closes so that the next START_BURST, if the sequencer is still enabled, follows
   the last one by exactly ``PERIOD`` link cycles. A period that has ended before the window
   opens gives a readout of no slots, and START_BURST follows as soon as START_READOUT is sent.

A train under way runs to the end of its period whatever CONTROL holds. With enable 0 the sequencer
is then off (state 0) and sends nothing. Writing 1 while it is off sends START_BURST at once.

Commands are sent MSB first, one bit per link cycle, with at least 8 idle bits after the last bit
of a command. The ASIC clock is an ODDRX2F with the pattern 0101, D0 first, and the command is an
ODDRX2F with the same bit on all four inputs.

A link reset never cuts a command. A command under way is sent whole with the ASIC clock
running, and then both ODDRX2F are held in reset, so the clock and command pair is low until the
reset ends. No command begins in reset, and the first one after it follows 8 idle bits of the
running clock. A board reset or a loss of PLL A lock stops ``clk_link``. The link gearing reset
then clears the serializer and holds the pair low at once, so a command under way is cut there.

Speed bridges
-------------

A link with word offset ``w`` writes its slot ``k`` when the word timer is at slot ``k + w``.
The sequencer keeps the window flag of the last 32 slots in a shift register and each receiver
picks bit ``w``, so every link writes the same slots of the train. The train start flag travels
the same way.

The window only opens at slot 0 if every bridge is up, and any bridge going down ends it for
the rest of the train. A short core reset therefore never leaves a part of a train in some
bridges, and the link side writes nothing more until the next train starts. The bridges are
``roc_async_fifo`` of 1,024 x 18. ``bridge_pop`` is applied only when all 16 are valid.

The crossing blocks in ``rtl/common`` follow the unit boundaries note. ``roc_crossing_reset``
asserts both side resets asynchronously as soon as either domain reset is low, releases each
through ``roc_reset_sync`` and raises a ready two cycles after it sees the other side out of
reset. ``roc_async_fifo`` has these ports.

============= ===== =====================================================
Port          Dir   Notes
============= ===== =====================================================
wr_clk        in
wr_rst_n      in    write domain reset
wr_en         in    ignored while ``wr_ready`` is low
wr_data       in    ``WIDTH`` bits
wr_ready      out   crossing up and not full
rd_clk        in
rd_rst_n      in    read domain reset
rd_en         in    pops the head
rd_valid      out   head present
rd_data       out   head entry
============= ===== =====================================================

Reset and control distribution
------------------------------

The domain reset and the sequencer's controls reach each receiver through registered copies, one
set per receiver, held in ``roc_link_domain`` with keep attributes. No reset or enable net then
spans the domain in one cycle. The net from a source to its 16 copies has a whole cycle and a
fanout of 16, and each copy drives only its own receiver. In release 1.1 the slowest
``clk_link`` path of the whole design on seed 4 (2.1% margin) ran from the domain reset into the
tap sweep registers of the receivers.

The copies have no reset of their own, because synthesis would fold a shared reset term back
onto them. Where the copy of a register would arrive a cycle late, the sequencer gives the value
a cycle early instead, so that the receivers see it exactly as before.

======================== ========================================== ============================
Receiver input           Copy taken from                            At the receiver
======================== ========================================== ============================
``rst_n``                ``rst_link_n``                             one cycle later, at
                                                                    assertion and at release
``slot_strobe``,         sequencer strobes, registered one cycle    exact
``slot_odd``             ahead
``train_begin``,         the sequencer's issue of START_TESTPATTERN exact
``readout_begin``        and START_READOUT
``window_flags[0]``,     copy of the sequencer's gate of the next   exact
``first_flags[0]``       slot, and the strobe
``window_flags[31:1]``,  sequencer shift registers, masked by a     exact in every strobe cycle
``first_flags[31:1]``    copy of the bridges' up flag
``pattern_slot``         sequencer register                         exact in every strobe cycle
``train_end``            sequencer register                         one cycle later
``counter_clear``        register port                              one cycle later
``nominal_word``,        NOMINAL register                           one cycle later
``nominal_bit``
======================== ========================================== ============================

The receivers read the flags and the pattern slot only in strobe cycles. Those registers only
change at a strobe or when a bridge goes down, and strobes are never in adjacent cycles, so a
copy one cycle late holds the same value there. The bridge flag copy repeats the clear of the
shift registers.

The receiver's copy of the reset also resets its IDDRX2F and the write side of its speed bridge.
The sequencer, the register port and the eye scan control stay on ``rst_link_n``, so an access
in the first cycle after a reset is taken exactly as before. The ODDRX2F of the ASIC clock and
command follow the serializer (Train sequence). A receiver therefore runs one cycle into a reset. Nothing that it gives in that cycle is
taken, because the bridges' up flag and the eye scan control are already reset. A reset must
last two cycles for the receivers to show their reset values at its release, which every reset
source of the design does.

The sequencer registers the gate of the next slot, so that the receivers can copy it. The gate
takes the readout state of the slot exactly, but the bridges' up flag of the cycle before. When
a bridge goes down in the cycle before a slot, the receivers still take that slot, and it is not
written because the bridge is down. This is the one change in behaviour that we expect. The unit
runs of the receiver (``make all`` in ``tb/unit/link``) check every bridge entry against the lock
reference with the copies in place.

Eye scan
--------

The eye scan control and its memory are in ``roc_eye_memory``. A write of SCAN_CONTROL acts in
the cycle after the write, so that the lock flag of the named link can be selected in a cycle of
its own. A START is taken when the link is locked, the sequencer is not in training and no scan
is busy, and a one-cycle ``scan_start`` goes to that receiver. Any other START sets REFUSED and changes nothing else. ABORT sends
``scan_abort`` to the receiver under scan. A training start ends a scan in the domain without an
abort, because the receiver leaves the scan by itself. The receiver under scan writes LOST to its
bridge from its lock-lost event until it realigns after the scan, so the core flags the link
missing in the frame headers as it does for any lost link.

The memory takes the results of one link, the link of the memory, through a registered select.
A scan stores results with source 0 while it is busy, and a training sweep stores results with
source 1 while it fills. The memory is one DP16KD (``roc_sram_2p``, 512 x 36, of which 128 x 25
are used). The written flags are 128 registers, so a new scan or sweep clears them in one cycle.
The clear is registered and lands in the cycle after the start, long before the first result.
The block RAM reads the entry at SCAN_INDEX in every cycle, and a read of SCAN_DATA takes it in
the cycle after the request and advances the index in the same cycle.

================================================== ==================================================
Event                                              SCAN_STATUS and memory
================================================== ==================================================
START taken for link ``L``                         busy, source 0, link ``L``, done and incomplete
                                                   cleared, written flags cleared
Result of tap 127 stored                           busy cleared, done and unread set
ABORT, or a training start, while busy             busy cleared, incomplete set
Receiver's ``scan_busy`` low 7 cycles after START  busy cleared, incomplete set
or later, while busy
Training start with SWEEP_LINK enabled, unread     source 1, link from SWEEP_LINK, done and
clear and no scan completing in that cycle         incomplete cleared, written flags cleared
Result of the last sweep point stored              done set
Readout start or training start while the sweep    incomplete set
still fills
Read of SCAN_DATA at index 127                     unread cleared, unless a scan completes in that
                                                   cycle
START refused                                      REFUSED set
Link domain reset                                  incomplete set, all else 0
================================================== ==================================================

The last sweep point is the highest multiple of ``TAP_STEP`` up to 127. The busy flag of the
link of the memory is taken through two registers, one more than its results, because the
receiver registers its results and not its busy flag. A receiver must therefore raise
``scan_busy`` within five cycles of ``scan_start`` and hold it until the cycle before its last
``result_write``. Only a complete scan sets unread, so the sweep of the next training overwrites
a scan that was aborted, also by that training's own start.

The unit testbench runs three scans (``make sim-scan``), with ``SCAN_WORDS`` 16 and
``SCAN_TIMEOUT`` 256:

* ``eye`` scans link 3 in the readout, with the late edges of its bits 1,000 ps late. The taps
  without errors must match the eye of the ASIC model within two taps, every tap must be
  measured, and the link must be LOST in every bridge entry from its lock-lost event until it
  realigns at its trained ``D``.
* ``abort`` starts a scan 200 slots before the end of the readout, so that the next training
  aborts it. SCAN_STATUS must then read incomplete, and the training must give the same tap and
  ``D`` as the one before it (jitter off).
* ``registers`` takes link 7 through the table above, all but the rows of a receiver that drops
  its busy flag early and of a sweep cut short. It reads the reset values,
  starts refused in a training, on an untrained link and in a scan, REFUSED kept by a write of 0
  and cleared by a write of 1, an ABORT, a whole scan read back through the auto-incrementing
  index with unread checked before and after entry 127, a training that must leave the unread
  scan alone, the sweep of link 9 in the next training read back with the written flags, and a
  scan cut by a link reset, after which the registers read their reset values and the next
  training repeats the tap and ``D``.

Each of three faults planted by hand in a copy of ``roc_eye_memory`` fails the ``registers``
run: unread cleared at entry 126, a sweep that ignores unread, and a START taken on a link that
is not locked. A START taken in a training cannot be told apart, because every receiver drops
its lock at the training start.

A scanned eye is judged against the eye that the line leaves open, where no edge can fall with a
peak-to-peak jitter ``J``. Each edge of the run of passing taps around the stored tap must lie
between one tap inside that eye and ``J / 4`` plus one tap outside it. The outer allowance is
needed because a tap is graded over ``SCAN_WORDS`` words, and only about half of their start bits
have an edge next to them, so a tap a little way into the jitter can pass by chance. With
16 words and ``J = 500 ps``, an edge seven taps outside (eight start-bit edges per tap, each
wrong with the probability that the jitter reaches past the sample) has a probability of about
2e-6.

Registers
---------

The link port decodes ``addr[5:0]``. Every access is acknowledged two cycles after its request.
Unlisted addresses read 0 and ignore writes.

======= ============= ==== ======================== =================================================
Address Name          Type Reset                    Fields
======= ============= ==== ======================== =================================================
0x00    CONTROL       rw   1                        [0] sequencer enable
0x01    PERIOD        rw   ``TRAIN_PERIOD``         [31:0] train period in link cycles between
                                                    START_BURST issues, below 2 acts as 2
0x02    NOMINAL       rw   ``NOMINAL_DELAY``        [8:0] delay ``D`` of untrained links, a value
                                                    above 319 is taken as 319
0x03    SELECT        rw   0                        [3:0] link shown at 0x04 to 0x06
0x04    LINK_STATUS   ro                            [0] trained, [1] locked, [2] training done,
                                                    [14:8] tap, [24:16] ``D``
0x05    LINK_ERRORS   ro                            [15:0] start-bit errors, a write clears all
                                                    three counters of the link
0x06    LINK_LOCK     ro                            [15:0] lock losses, [31:16] realignments
0x07    SUMMARY       ro                            [15:0] trained, [31:16] locked, one bit a link
0x08    SEQUENCER     ro                            [2:0] state, [4] training, [5] readout,
                                                    [31:16] START_READOUT commands sent since the
                                                    link domain reset, wrapping
0x09    SCAN_CONTROL  wo                            [3:0] link, [8] START, [9] ABORT, each acting
                                                    when written as 1, reads 0
0x0A    SCAN_STATUS   ro,  incomplete set, all      [0] busy, [1] done, [2] incomplete, [3] source
                      w1c  else 0                   (1 training sweep), [7:4] link of the memory,
                                                    [8] unread, [16] REFUSED, cleared by writing 1
0x0B    SWEEP_LINK    rw   0                        [3:0] link of the training sweep, [4] enable
0x0C    SCAN_INDEX    rw   0                        [6:0] entry read next at 0x0D
0x0D    SCAN_DATA     ro                            [15:0] start-bit errors, [23:16] non-idle words
                                                    graded, [30] measured, [31] written in this
                                                    scan or sweep. Each read advances SCAN_INDEX
                                                    by one, 127 wraps to 0
======= ============= ==== ======================== =================================================

The sequencer states are 0 off, 1 burst, 2 burst wait and test pattern, 3 training, 4 stop,
5 readout start and 6 readout.

Status and parameters
---------------------

``status`` is registered in ``clk_link``.

======== ==================================
Bits     Meaning
======== ==================================
15:0     locked, one bit a link
31:16    trained, one bit a link
32       training
33       readout window open
34       all bridges up
35       sequencer enable
======== ==================================

==================== ============ =====================================================
Parameter            Default      Notes
==================== ============ =====================================================
M                    64           matrix side, not used by the link domain
TRAIN_PERIOD         8,750,000    100 ms
BURST_CYCLES         52,500       0.6 ms between START_BURST and START_TESTPATTERN
TRAIN_LIMIT_CYCLES   43,750       0.5 ms
NOMINAL_DELAY        0            reset value of the NOMINAL register
TAP_STEP             1            taps between sweep points, 4 in the unit testbench
SCAN_WORDS           64           non-idle words graded at each tap of a scan
SCAN_TIMEOUT         1,024        slots at one tap before it is stored not measured
==================== ============ =====================================================

Verification
------------

The unit testbench in ``tb/unit/link`` drives all 16 links from its own ASIC model, which
decodes the commands, answers with the test pattern or a readout of 14 frames of ``M = 8``, and
adds the link skew and up to 500 ps of jitter on every bit. The readout is long enough for a
search with its re-centring and the slots after it. A lockstep reader pops the bridges
and compares every entry with a reference of the lock rules. It runs four trains.

======================================================== =========================================
Case                                                     Result
======================================================== =========================================
Skews of 0 to 600 ns (21 words) on 16 links              trained, tap and ``D`` within 600 ps of
                                                         the centre found on link 0
One link silent during training 0                        untrained, LOST in every slot
Six start-bit errors, then saturated pixels              lock lost on the fourth error, relocked
                                                         four slots after the last one
Link moved by 3 bits in the readout                      lock lost, realigned 689 slots later,
                                                         then exact data
Link moved across a word boundary: link 4 one bit later  lock lost, realigned 689 slots later
from bit offset 9, link 6 two bits earlier from bit      with the new word offset, then exact
offset 1 (``make sim-across``)                           data in lockstep with the other links
Link 3 moved by 0.5, -0.5, 1, 5.5 and 6.5 bits with a    realigned within the relock bound with
pixel bit held at 0, 1 bit with that bit held in one     ``D + floor(m)`` or ``D + ceil(m)``, the
word of four, 2.375 bits with 100 ps jitter, 0.5 bits    sample point within 1,128 ps of the
with random pixels, and -0.5 bits with random pixels     trained one, then exact data
and 1,000 ps jitter (``make sim-moves``)
Core reset in the readout of train 1                     no entry until the next train start
Link reset after train 2, register read in the first     read acknowledged with the reset value,
cycle after it                                           train 3 exact
All 128 taps, real training limit                        22,860 cycles of 43,750
One bit error on every link in trains 1 to 3, seven      trained, tap and ``D`` as in the training
runs: over the wait and the tap checks in train 1, at    before
3-bit steps from bit -12 to 657 of the measurement in
trains 2 and 3 (jitter off)
Bursts of 200 bit errors in the first measurement of     trained at the second check, tap and
trains 2 and 3, and of 4,000 bits on link 9              ``D`` as before; link 9 untrained after
                                                         four checks
Random bit errors at 1,000 ppm in every training, six    trained, tap and ``D`` within 600 ps of
seeds                                                    the centre of link 0 in train 0
======================================================== =========================================

The moves give these results. Slots count from the readout start and the move is at slot 20.
The sample point is ``D x 2,857 ps - tap x 25 ps - skew`` after the realignment, against the
same before the move. A link that is realigned one word early is compared with the pixels one
slot later.

========= ========== ====== ==== ========= ===== ============ ========= ============
Move      Pixels     Jitter Lost Realigned After D            Tap       Sample point
(bits)               (ps)                  move
========= ========== ====== ==== ========= ===== ============ ========= ============
0.5       bit 0 held 500    29   661       641   63 to 63     58 to 22  -528 ps
-0.5      bit 8 held 500    29   682       662   63 to 62     58 to 26  -629 ps
1         bit 0 held 500    23   712       692   63 to 64     58 to 54  +100 ps
1         bit 0 held 500    36   669       649   63 to 64     58 to 78  -500 ps
          in 1 of 4
5.5       bit 5 held 500    27   677       657   63 to 68     58 to 26  -628 ps
6.5       bit 6 held 500    24   690       670   63 to 59,    58 to 26  -628 ps
                                                 word early
2.375     random     100    26   695       675   63 to 65     66 to 42  -471 ps
0.5       random     500    36   667       647   63 to 63     58 to 26  -628 ps
-0.5      random     1,000  47   678       658   63 to 63     48 to 88  +428 ps
========= ========== ====== ==== ========= ===== ============ ========= ============

In the one-bit move with the bit held in one word of four, the old phase read that bit as 1 in
all 16 words of one point, two phases passed there, and the eye split into two runs. The tap
therefore moved 20 taps off the centre of the eye, still inside it.

The receiver of release 1.0, run on the same testbench, never realigns after the moves of 0.5,
-0.5 and 5.5 bits with a held bit, nor after 0.5 bits with random pixels. It realigns after 1 and
3 bits at its stored tap, and after 2.375 bits with its sample point 1,071 ps from the trained
one.

``make sim-errors`` runs the single errors and the random errors, ``make sim-across`` the moves
across a word boundary, ``make sim-moves`` the fractional moves, and ``make sim-faults`` plants
nine faults in a copy of the receiver.
Among them an error-free pass test and a vote replaced by the offset of the last word are caught
by the single errors. A receiver without the skipped slot, or without the read one word back,
fails ``sim-across`` at the first slot after the realignment. A search that keeps the stored tap
never realigns after half a bit, and one that takes the run nearest to the stored tap before the
longest one settles on a single passing point at the edge of the eye with 1,000 ps of jitter.
One without the probation stays in the prediction after the one-bit move whose old phase reads a
bit that is 1 in three words of four, because it relocks on it in nearly every prediction window.

We place and route out of context at 117 MHz, which is 87.5 MHz with a third of margin
(yosys ``synth_ecp5 -nowidelut``, nextpnr-ecp5 ``--85k --package CABGA554 --speed 8
--out-of-context --placer static``, seed 1, and seed 2 for the domain). For the whole domain the DELAYF, IDDRX2F and
ODDRX2F are replaced by fabric stand-ins, because a DELAYF cannot be placed without its pad, so
the paths from the I/O tiles into the fabric are not timed here. The domain's top
(``roc_link_domain_ooc``) registers the reset, so that its distribution is timed.

==================== ============ ============ ============= ====== ====== ======
Run                  ``clk_link`` ``clk_core`` ``eclk_link`` LUT4   CCU2C  FF
==================== ============ ============ ============= ====== ====== ======
One receiver         147.4 MHz                               1,389  211    751
Link domain, seed 1  129.1 MHz    161.7 MHz    800.0 MHz     25,496 3,705  16,033
Link domain, seed 2  124.5 MHz    169.3 MHz    843.2 MHz     25,496 3,705  16,033
==================== ============ ============ ============= ====== ====== ======

The receivers register their scan results before the 16-to-1 select of the scan memory, and the
sequencer's step flags are not cleared by the command issue, because both had put the domain
below 117 MHz. The slowest ``clk_link`` paths are now inside a receiver's scan logic (7.75 ns on
seed 1 and 8.03 ns on seed 2, listed in the out-of-context run record).

The domain uses 17 DP16KD, one of them the scan memory. Counting a CCU2C as two LUTs, one receiver is about 1,470 LUTs. The
word error counters and the vote add about 120 of them and 76 FF to every receiver, the word
offset moves of the phase search about 140 and 41 FF, and the re-centring with the probation
about 220 and 104 FF. The slowest receiver path is still the slot word select into the IDLE test
(5.97 ns). These figures move by about 10% from run to run.

Limitations
-----------

* The I/O round trip is part of ``D``, which shortens the ASIC latency budget by about 4 words.
* A bridge that fills because the core stopped popping closes the window for the rest of the
  train, but the bridges then hold different counts of that train. The core must pop whenever
  all 16 are valid.
* A link that has never been trained stays absent until the next training.
* A search sees start bits only. A move of ``b`` bits later, with ``b`` from 6 to 9, looks like
  a move of ``10 - b`` bits earlier, and the link is realigned one word late. With gaps between
  frames it then fails the IDLE check of every frame and stays absent until the next training.
  Without gaps its pixels are one slot off while it is present.
* After a phase move the prediction reads random pixel bits as start bits and can relock on four
  of them. The probation sends such a link to the search after its first start-bit error. A
  relock that shows no start-bit error for 64 slots is kept. A link that a move leaves so close
  to the edge of its eye that it reads fewer than about one start bit in 50 wrong can pass the
  probation, and it then stays locked with wrong pixel bits until it loses lock.
* A re-centring point needs pixels with start bits. Points that fall in the idle words between
  frames fail, a gap of 9 or more idle words can split the eye into two runs, and a whole
  re-centring in the lead of a train finds no point and returns to the stored tap. Saturated
  pixels let every phase pass, so no point passes either. The search then fails as before.
* One receiver is above the 800 LUTs per link of the resource plan.
