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
  after the search. These slots are LOST.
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
5. The window closes when the period counter reaches the period register. If the sequencer is
   still enabled, the next START_BURST follows.

Commands are sent MSB first, one bit per link cycle, with at least 8 idle bits after the last bit
of a command. The ASIC clock is an ODDRX2F with the pattern 1010, and the command is an ODDRX2F
with the same bit on all four inputs.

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

Registers
---------

The link port decodes ``addr[5:0]``. Every access is acknowledged two cycles after its request.
Unlisted addresses read 0 and ignore writes.

======= ============= ==== ======================== =================================================
Address Name          Type Reset                    Fields
======= ============= ==== ======================== =================================================
0x00    CONTROL       rw   1                        [0] sequencer enable
0x01    PERIOD        rw   ``TRAIN_PERIOD``         [31:0] train period in link cycles
0x02    NOMINAL       rw   ``NOMINAL_DELAY``        [8:0] delay ``D`` of untrained links, 319 at most
0x03    SELECT        rw   0                        [3:0] link shown at 0x04 to 0x06
0x04    LINK_STATUS   ro                            [0] trained, [1] locked, [2] training done,
                                                    [14:8] tap, [24:16] ``D``
0x05    LINK_ERRORS   ro                            [15:0] start-bit errors, a write clears all
                                                    three counters of the link
0x06    LINK_LOCK     ro                            [15:0] lock losses, [31:16] realignments
0x07    SUMMARY       ro                            [15:0] trained, [31:16] locked, one bit a link
0x08    SEQUENCER     ro                            [2:0] state, [4] training, [5] readout,
                                                    [31:16] trains started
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
--out-of-context --placer static``, seed 1). For the whole domain the DELAYF, IDDRX2F and
ODDRX2F are replaced by fabric stand-ins, because a DELAYF cannot be placed without its pad, so
the paths from the I/O tiles into the fabric are not timed here.

================= ============ ============ ============= ====== ====== ======
Run               ``clk_link`` ``clk_core`` ``eclk_link`` LUT4   CCU2C  FF
================= ============ ============ ============= ====== ====== ======
One receiver      167.5 MHz                               1,079  197    673
Link domain       126.0 MHz    161.7 MHz    1,089 MHz     19,556 3,448  12,857
================= ============ ============ ============= ====== ====== ======

The domain uses 16 DP16KD. Counting a CCU2C as two LUTs, one receiver is about 1,470 LUTs. The
word error counters and the vote add about 120 of them and 76 FF to every receiver, the word
offset moves of the phase search about 140 and 41 FF, and the re-centring with the probation
about 220 and 104 FF. The slowest receiver path is still the slot word select into the IDLE test
(5.97 ns). The slowest ``clk_link`` path of the domain (7.94 ns) runs in the sequencer from its
state through the period end into the reset of its settle flag. These figures move by about 10%
from run to run.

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
