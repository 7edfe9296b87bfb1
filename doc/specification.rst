Readout concentrator specification
==================================

The concentrator receives 16 pixel ASIC links, stores each frame in block RAM and sends it in
image pixel order over twelve 8b/10b lanes with one forwarded clock. This note fixes the link
format, the image order, the lane frame format and the rules for missing links, dropped frames and
resets. The reference model implements it bit for bit, and the testbench compares every lane frame
with the model.

Sizes are given for the full ASIC matrix of 64 x 64 pixels. The RTL, the model and the testbench
take the matrix side ``M`` as a parameter. CI runs ``M = 16``. Where a size depends on ``M`` the
formula is given.

Link format
-----------

Each ASIC sends 10-bit words over one LVDS pair at 350 Mb/s, MSB first. Bit 9 is a start bit and is
always 1, bits 8 to 0 carry the ADC value. The line idles low, so an all-zero word slot is idle.
This follows *Development of the DAQ Front-end for the DSSC Detector at the European XFEL*, section
5.1.3. A frame is ``M * M`` words (4,096) in the ASIC readout order, column by column: word ``w``
carries ASIC column ``w / M`` and ASIC row ``w mod M``. Inside a frame the words follow each other
without gaps. Frames are separated by whole idle words.

The ASICs are driven by four commands of the same thesis, section 5.1.2. Each command is a start
bit of 1 followed by four command bits, MSB first.

=================== ========= ===================================================
Command             Bits      Use
=================== ========= ===================================================
START_BURST         1 0000    start of a train period
START_READOUT       1 0001    the ASICs send their stored frames
START_TESTPATTERN   1 0011    the ASICs repeat the test pattern
STOP_TESTPATTERN    1 0100    the ASICs stop the test pattern and idle
=================== ========= ===================================================

The command pair carries one command bit per 87.5 MHz link cycle (two periods of the 175 MHz ASIC
clock) and idles low. Commands are at least 8 bits apart.

Clock relation
~~~~~~~~~~~~~~

The 175 MHz ASIC clock pair is the reference of the board's clock multiplier, which gives the
ASICs a 700 MHz ADC clock. The links run at half the ADC clock, as in section 5.1.2 of the thesis,
so every link is frequency-locked to the 350 Mb/s capture clock and only its phase is unknown. This
relation is an assumed figure of the ASIC interface budget. The ASIC model takes the ratio as a
parameter.

Test pattern
~~~~~~~~~~~~

After START_TESTPATTERN every ASIC repeats the same 32-word pattern, starting with word 0 on the
same command edge. The thesis names the command but not the pattern, so the pattern is an assumed
figure. Word ``j`` of the pattern is ``{1, v(j)}`` with

* ``v(0) = 0``,
* ``v(j) = 0x1FF - j`` for ``j`` from 1 to 31.

Word 0 is the only word with an all-zero value, so only one bit phase gives a start bit in all 32
words and only one word is pattern word 0.

We assume that the ASIC sends the first bit of a test pattern or of its readout a fixed latency
after the last bit of the command, the same for both commands, and that this latency plus the
link skew is below 32 words (914 ns). Both are assumed figures of the ASIC interface budget.

Link receiver
-------------

Word timing
~~~~~~~~~~~

The link domain runs at 87.5 MHz and captures 4 bits per cycle. A word takes 2.5 cycles, so a word
timer marks 2 word slots in every 5 cycles. The sequencer issues START_TESTPATTERN and
START_READOUT on the same phase of the word timer. Training measures for each link the delay ``D``
in bit times from the issue of START_TESTPATTERN to the start bit of the first pattern word 0 that
follows it, with ``0 <= D < 320``. It is stored as a bit offset ``D mod 10`` and a word offset
``D / 10``, together with the chosen tap. During readout the slot ``k`` of a link starts ``D + 10k``
bit times after the issue of START_READOUT. Slot ``k`` therefore carries the same ASIC word time on
every link, which deskews the links.

Training
~~~~~~~~

Before each train the sequencer sends START_TESTPATTERN, lets every receiver train and then sends
STOP_TESTPATTERN. A receiver sweeps its DELAYF taps and checks 64 words, two whole patterns, at
every tap and every bit phase. A word error is a word that is not a pattern word or whose index
does not follow the word before it. A phase passes a check with at most 15 word errors, and a tap
is good when exactly one phase passes. The receiver sets the centre of the longest run of good
taps with one phase and checks again there. The link is trained when that phase passes again.
``D`` then takes the word offset given by the majority of the 64 words. A failed check at the
centre is repeated, four checks in all. Training of all links ends within the training limit of
0.5 ms. A link that finds no good tap, or fails all four checks at the centre, is untrained for
that train. An untrained link is absent for every frame of the train.

Bit errors in the test pattern are tolerated as follows.

* One bit error causes at most two word errors at the right phase. Any 7 bit errors within one
  check therefore never fail it, and they leave the majority offset exact. A single bit error
  anywhere in the training never leaves a link untrained and never changes its ``D``.
* Random bit errors at a rate of up to 1,000 ppm are tolerated. The table gives the arithmetic
  for one link and one training at that rate.

==================================== ============================================ ============
Quantity                             Derivation                                   Value
==================================== ============================================ ============
Bit errors in one check              640 bits x 1,000 ppm                         0.64 mean
Failed check                         8 or more bit errors in 640 bits             3.8e-7
Link untrained                       four failed checks at the centre             2.1e-26
Tap away from the eye centre         one of 128 sweep checks failed               4.9e-5
==================================== ============================================ ============

A failed sweep check splits a run of good taps, and the centre of the longer part is still in
the eye, so the link is trained with its right ``D`` and a smaller timing margin. The wrong phases
show at least 63 word errors in every 64 words of the error-free pattern, so a wrong phase would
need 24 bit errors in one check to pass.

Lock
~~~~

A trained link starts the train locked. Each slot is classified at the predicted phase.

========= ====================================================================
Kind      Slot contents
========= ====================================================================
IDLE      the link is locked and all ten bits are 0
PIXEL     the link is locked and the start bit is 1
LOST      the link is not locked, an all-zero word included, or the word is not all zero and
          its start bit is 0
========= ====================================================================

A nonzero word with a start bit of 0 is a start-bit error. Lock is lost when 4 of the last 16 slots
were start-bit errors, counting the current one. The error window counts only while the link is
locked and is cleared at the train start and at relock. An unlocked link relocks after 4 consecutive slots
with a start bit of 1 at the predicted phase. An all-zero word while unlocked restarts that count. The
slots up to and including the fourth confirming slot are LOST, and the next slot is classified as
locked. The lock lost event is reported with the fourth error and the locked event with the fourth
confirming slot. Relock by prediction needs no data transitions, so it works when every pixel is saturated.
A relock by prediction is on probation for the next 64 slots. A start-bit error in that time loses
lock at once, and the search follows without another 64 slots of prediction.

When the prediction has not relocked the link within 64 slots, the receiver first re-centres its
tap on the live data over a fixed 560 slots, within one bit around the stored tap (see *Link
domain*, Re-centring). It then searches the ten bit phases over the next 64 slots. A phase
survives when it shows at least 8 start bits and no start-bit error. The search result is
accepted when exactly one phase survives. The link then
relocks at the delay nearest to ``D`` with that phase, from 4 bits earlier to 5 bits later, and a
realignment is counted. This delay may lie in the next or the previous word, and the link still
writes one bridge entry per slot. A move into the previous word is refused when the word offset
is already one below the highest it had in the train, and the new delay must lie within 0 to 319
bit times. Otherwise the receiver returns to prediction. The slot that decides is LOST. A link that has never been trained since power-up
stays absent until the next training. This is a known limitation.

The receiver counts start-bit errors, lock losses and realignments per link.

Speed bridge
------------

Each link writes one entry per slot into its speed bridge, from slot 0 of a train until the
sequencer ends the readout, whatever its lock state. An untrained link uses the nominal delay of
the sequencer's register. All links are frequency-locked, so the bridges fill at the same rate and
the core reads them in lockstep. The bridge is an asynchronous FIFO of 1,024 entries of 18 bits.

========= ===============================================================
Bits      Field
========= ===============================================================
8:0       pixel value, zero unless the kind is PIXEL
10:9      kind: 0 IDLE, 1 PIXEL, 2 LOST
11        train start, set on slot 0 of a train
14:12     link event: 0 none, 1 locked, 2 lock lost, 3 realigned
17:15     zero
========= ===============================================================

Frame alignment
---------------

The core pops all 16 bridges together, one slot at a time. Slot ``k`` of every link then refers to
the same ASIC word time, after the word correction below. The core keeps one frame state for all
links.

* The eligible links are those that were PIXEL in the last slot of the previous frame of the
  train. Before the first frame of a train, and whenever that set is empty, all 16 links are
  eligible.
* In the first slot after a frame end, the next frame starts unless more eligible links are IDLE
  than PIXEL. Frames without a gap therefore follow each other directly, even when every link is
  LOST in that slot.
* In any other slot between frames, slot 0 of a train included, a link rises when it was IDLE in
  the previous slot and is PIXEL now. A frame starts when at least ``R`` eligible links rise, where
  ``R`` is 3, or the number of eligible links that are not LOST in this slot if that is smaller,
  and at least 1. A single bit error or a link stuck high cannot start a frame, and links that
  went silent do not hold a frame back.
* A frame lasts exactly ``M * M`` slots from its start, counted in slots and not in words.
* A link is present in a frame when its kind is PIXEL in every slot of the frame, when it was IDLE
  in the slot before the start if that slot was between frames, and when it is IDLE in the slot
  after the end if no frame starts there. Otherwise the link is absent for that frame. The frame
  is complete after that slot, except the last frame of a train, which is complete at its last
  slot and skips the check after the end.
* After the last frame of the train the core ignores slots until the next train start. Before
  slot 0 of a train every link counts as IDLE and between frames.
* A train start inside a frame, or a link-domain reset, abandons the frame in progress. It counts
  as dropped.

An absent link covers a line stuck low or high, a dropout, a slipped word and a link that is early
or late. A short dropout common to all links makes every link absent for that frame and leaves
the later frames in place. The exceptions are a dropout across one of the first two frame starts
of a train, a return within one slot of a frame start, and a train whose first gap is 0 or 1 words
while its later gaps are not (*Known limitations*). With gaps the next frame start confirms the
links again, and without gaps they are sent with their unconfirmed bits set until the next
train. A relocked link rejoins at the first frame whose first slot finds it locked,
which is within two frame times of its signal returning.

A missing link is sent as zero pixels, and its bit in the present mask is cleared in every lane
frame of that image.
The words that the frame buffer holds for a link absent from a frame are not defined. In a
provisional frame the core writes an unconfirmed link's words as if a restart corrected it in
that slot, which keeps the restart decision off the write path, so they can come from a raw slot
next to the nominal one.

Frame numbers
~~~~~~~~~~~~~

Frames are numbered as the ASICs count them, so a frame that no link showed still uses up its
number. Let ``P`` be the number of slots from the start of the first frame of a train to the
start of its second frame, and ``D`` the number of slots since the last frame start. A restarted
provisional frame (below) counts at its restart for both. Every frame start other than a restart
advances the number by ``round(D / P)``, with halves rounded up, and by at least 1. Until the
second frame of the train has started, the number advances by 1. A frame whose number would be
``FRAMES_PER_TRAIN`` or more is not started, and the train ends there as after its last frame.

The core counts the slots since the last start. Each time the count reaches ``P + P/2``, rounded
up, without a start, it adds one frame that was not seen and subtracts ``P``. The numbers follow the ASICs as
long as no gap of a train is longer than the gap after its first frame by half a period or more.
At ``M = 64`` a frame lasts 4,096 slots, so every gap up to the assumed 1,330 words is safe. At
``M = 16`` a frame lasts 256 slots, and gaps that differ by 128 slots or more shift the numbers.
A dropout common to every link across a frame start adds its part inside the frame to the gap
before the return. Where that counts a frame that was not seen, the gap after the ASICs' frame
takes it back (*Fall inside a frame at a return* below).

A dropped frame keeps its number too, so the overrun flag of the next image covers both.

Word correction
~~~~~~~~~~~~~~~

A search sees start bits only, so a link that returns 6 to 9 bits later is realigned 4 to 1 bits
earlier and reads every word one slot late. One that returns 5 to 9 bits earlier reads every word
one slot early. A link can also move by a whole word while it keeps lock. The core corrects both
at the next frame start. It reads the bridges one slot behind the newest entry, so that slot ``k``
of a link can be taken from raw slot ``k`` (nominal), ``k + 1`` (late) or ``k - 1`` (early). A raw
slot ``j`` is a rise when the link is IDLE in raw slot ``j - 1`` and PIXEL in ``j``. A PIXEL entry
that carries the realigned event is also a rise, whatever the entry before it, because the receiver
relocks a locked or tied link only at the link's own rise and holds a tied link LOST up to it. A
relock at a noted phase after a lock loss needs start bits in the 16 slots before it, so with gaps
it never falls in the first slot of a frame.

* A train start confirms every link and reads it at its nominal slot.
* A link becomes unconfirmed with the bridge entry that carries its realigned event, and it is
  read at its nominal slot from that entry on.
* A confirmed link loses its signal in the first slot of a frame in which it is not PIXEL (IDLE or
  LOST). Every slot of the frame counts, up to and including its last slot, except the start slot
  of a frame that starts at a rise. One slot is enough, whether or not the receiver kept lock, so
  the single IDLE slot of a link that moves a whole word late is caught. The link is absent from
  that frame, becomes unconfirmed and is read at its nominal slot from the next slot on.
* At a frame start at a rise, which is a start in a slot between frames other than the first slot
  after a frame end, or the restart of a provisional frame, a confirmed link that does not rise in
  its own slot is absent from that frame. It also becomes unconfirmed and is read at its nominal
  slot from the next slot on, so the next frame start moves it if it rises within one slot.
* While a confirmed link is eligible, unconfirmed links do not count in the start rules. When none
  is, the rules count all eligible links, with one addition. In the first slot after a frame end a
  frame then starts only if no more eligible links are IDLE than PIXEL in that slot and also in the
  next raw slot. A group relocked one word late is still PIXEL in the first slot after its frame
  end, and the second count keeps it from starting a frame there.
* At a frame start in slot ``s`` other than the first slot after a frame end, an unconfirmed link
  with a rise in raw slot ``s``, else ``s - 1``, else ``s + 1``, is read from that raw slot in slot
  ``s`` and moved by the same amount for the slots after it. It is confirmed and counts as IDLE
  before the start and PIXEL in slot ``s``. A restart in the slot right after a start in the first
  slot after a frame end does not take a rise in raw slot ``s - 1``.
  A relock keeps the word that was in the receiver window, so its first entry can land one slot
  early or late. When the correction takes the link from raw slot ``s + 1`` because of that entry,
  the realigned event it carries does not make the link unconfirmed again.
* A frame that starts in the first slot after a frame end, by the rules or forced onto the grid,
  corrects and confirms no link. Without a gap before the start, a link one word off shows no rise
  there, so a rise within one slot of it only ends a dropout. Every unconfirmed link stays
  unconfirmed, is present under the usual rule, is read at its nominal slot and has its bit set in
  the unconfirmed mask of the image.
* At any other start an unconfirmed link that is not corrected stays unconfirmed and is absent
  from that frame.

A link whose words are found one slot off is therefore either corrected or sent with its bit set.
Because a search leaves a link at most one word off, the links that agree with the start are
every link within one slot of it. The bit also marks a frame that the core cannot place after a
common dropout (below), whose words can be many slots off. After a common move of all 16 links the next frame starts on
the moved links, so the later frames of the train move by one slot with them.

A frame that starts in the first slot after a frame end while no confirmed link is eligible is
provisional. It keeps the frame grid through a dropout common to every link. While it runs, from
the slot after its start slot up to its last slot, it gives way to a slot in which the rule for
slots between frames is met. At least ``R`` eligible links must rise there, unconfirmed links
included. The core looks for the rise from the second slot after the start, because a rise in the
slot right after a start in the first slot after a frame end only ends a dropout. A frame forced
onto the grid (below) gives way from the slot right after its start. A provisional frame that
reaches its end without such a rise is an ordinary frame.

The number of a frame stands for a grid slot, the start before it plus ``P`` for every number
that it advanced. A frame that a rise starts by ending the frame before, and with gaps a frame
that starts right after the end of a frame in doubt (below), count instead from the grid slot of
the frame before, because their own start and the one before can lie off the grid.

* A rise less than ``P / 2``, rounded up, after the grid slot restarts the frame. The frame starts
  again in that slot, in the same half and with the same number and grid slot, and the word
  correction applies as at any other start. A frame without a half checks for one again
  (*Frame buffers and drop decision*). The restarted frame is not provisional. A restart is not
  counted again in ``FRAMES`` or ``DROPS``, and the trace records it as a frame start event.
* A later rise holds the next frame of the ASICs. The frame ends in the slot before the rise and
  is sent with every link absent, and the next frame starts at the rise as at a start between
  frames. Where that frame's number would be ``FRAMES_PER_TRAIN`` or more, nothing happens and
  the frame runs on.
* In the second frame of a train with ``P`` measured, the rise always restarts the frame and moves
  ``P`` to the restart (below).

Where the rise may fall depends on the gaps. Let ``S`` be the last frame start of the train that
was neither provisional nor a restart, ``D`` the number of slots from ``S`` to the rise and ``n``
equal to ``round(D / P)``, with halves rounded up, and at least 1. A provisional frame is never the
first of its train, so ``P`` is always known. It is taken from the start of the second frame, even
when that start is provisional, and moved to its restart. A restart leaves ``S`` in place.

* When ``P`` is ``M * M`` or ``M * M + 1``, so the train has no gap after its first frame, or
  when ``FRAME_PERIOD`` is set, a provisional frame gives way only to a rise with ``D`` within one
  slot of ``n * P``. Otherwise the return of every link from a common dropout in a train without
  gaps would restart the frame at the return and move every later frame off the ASICs' grid. In a
  train without gaps only a rise in the last slot of a provisional frame, one slot ahead of the
  next frame, can take it.
* Without ``FRAME_PERIOD`` there is one exception. When more eligible links are IDLE than PIXEL
  in a slot exactly ``M * M`` slots after the last slot in which ``R`` of them rose, and not in
  the slot before it, the links have shown a gap after a whole frame, so the train has gaps after
  all. A provisional frame then gives way to the next such rise wherever it falls, because ``P``
  is not the ASICs' period there. A dropout return rarely comes exactly one frame after a rise.
  The number is not taken from ``P`` either. The rise holds the ASIC frame after the one that
  began with the last slot in which ``R`` eligible links rose. That slot began the frame after the
  one being written then when it came between frames or ``P / 2`` or more after the grid slot of
  that frame's number, and that frame otherwise. Where the rise holds the frame now being written, or an
  earlier one, it restarts that frame, which keeps its number. Where it holds a later one, it ends
  the frame as above, and the next frame starts at the rise.
* When ``P`` is measured and at least ``M * M + 2``, the later gaps of the train may be longer or
  shorter than the first (*Frame numbers*), so ``S + n * P`` is not always the ASICs' grid. A
  provisional frame gives way to any rise, and so does a frame in doubt from which every link is
  absent so far, except the second frame of the train. A frame that starts or restarts at the
  return of every link from a common dropout is read off the ASICs' words, but the gap after the
  ASICs' frame falls inside it and makes its links absent, and the ASICs' next rise then ends it
  or restarts it.
* A frame is in doubt when it was forced, restarted or started by a rise that ended the frame
  before, when it started at a rise more than ``P`` slots after the start before it or after a
  frame that ended with no link PIXEL, and when it starts right after the end of a frame in
  doubt. A frame that started on its ASIC start and loses every link inside it is not in doubt,
  so it stays on the grid even when no gap follows it. A measured gap of one slot is taken as no gap, because a common move of one word
  at the end of the first frame gives it.
* In the same trains a frame in doubt that is followed by a frame in the first slot after its
  end is sent with every present link unconfirmed, and so is the frame that follows it. Without
  the gap the core cannot tell the ASICs' frame from one started at the return from a dropout
  inside it. Frames that are not in doubt keep their bits when no gap follows.

A frame that ends with no link PIXEL in its last slot is no legal traffic, because only a dropout
makes a link leave a frame before its end. Once ``P`` is known, the slot at ``S + n * P`` that
follows such an end starts a frame when no frame has started by then, as with a set frame period
(below). This frame is forced and provisional, even when every link is IDLE. When a later gap is
longer than the first, the forced frame starts inside that gap, and with gaps the rise of the
ASICs' frame restarts it.

A dropout common to every link across the start of any frame after the second then leaves the
later frames in place. The frames that it touches are sent with their links absent or flagged,
and only a frame whose first half period the dropout covers is not sent, because its number goes
to the frame at the return. Where the gap after that frame falls inside the frame at the return,
the number comes back to it (*Fall inside a frame at a return* below), and it is sent with every
link absent. With gaps, from the second ASIC frame start after the return on,
every frame is sent on its ASIC start with its links present and confirmed.

Fall inside a frame at a return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame that a rise starts, between frames or by ending the frame before, after the count has
added a frame that was not seen can hold the return of every link from a dropout inside the
ASICs' frame before its number. This happens when the return comes half a period or more after
that ASIC frame's start, or earlier when a later gap is longer than the first. The gap after that
ASIC frame then falls inside the frame, one frame after the ASIC frame began.

A fall is a slot in which more eligible links are IDLE than PIXEL, and not in the slot before.
Let ``F`` be the first fall inside such a frame after its start slot and ``B = F - M * M``. A
restart of the frame before ``F``, or in the slot of ``F``, ends the rule for it, and a fall in
the slot of a cut decides nothing. Otherwise the frame takes a lower number when both of these
hold:

* ``B`` is not before the links' last fall before the frame start. An ASIC frame that began
  earlier would have shown its rise before the dropout.
* A frame start at ``B`` would take a lower number than the frame's by the rule of *Frame
  numbers*, counted from the start before the frame. It is then one lower.

The frame takes the lower number in the slot after ``F``, once the decisions of that slot are
made, and not when it restarts, is cut or has ended there. It keeps its start, and its words and
presence are unchanged. ``B`` becomes the grid slot of its number and ``S``, the base of the
frame grid (*Word correction* above). The next frame start counts its grid slot from there, as a
frame that a rise starts by ending the frame before, and the number of every later start still
counts from the frame's own start. The number of the ASIC frame that the links' last common rise
began (*Word correction*) moves down with the frame's, and a common rise in the slot where the
frame takes the lower number counts from the moved grid slot. The rule does not apply with
``FRAME_PERIOD`` set, to a frame forced onto the grid, or to a frame that starts in the first
slot after a frame end.

The frame is then sent under the number of the ASIC frame that it holds, with every link absent
from the fall on. The ASICs' next rise ends it by the rules of *Word correction*, or the frame
after it takes that ASIC frame, so the frames after the return keep their numbers.

Set frame period
~~~~~~~~~~~~~~~~

The ASICs' frame period can be given in ``FRAME_PERIOD``, in slots from one frame start to the
next. It is taken at the next train start, like ``FRAMES_PER_TRAIN``. At 0, and at any value below
``M * M``, the core measures ``P`` as above. Any other value is ``P`` from slot 0 of the train on,
so the grid is known before the second frame starts, and the core keeps every later frame of the
train on it:

* The first frame of the train starts by the rules above, and ``S`` is its start slot. ``S``
  moves to every later start that is neither provisional nor a restart.
* Any other frame starts only in a slot within one slot of ``S + n * P``, with ``n`` a whole
  number of at least 1. This holds for the first slot after a frame end as for a rise, so a rise
  or a frame end anywhere else starts nothing.
* When no frame has started by the slot at exactly ``S + n * P`` and none is running there, the
  frame starts in that slot as a provisional frame, even when every link is IDLE. Its links are
  present or absent as at a start at a rise, or as at a start in the first slot after a frame end
  where the slot is one, so a link that is IDLE there is absent and becomes unconfirmed. The word
  correction applies as at a start by the rules in the same slot, so none applies in the first
  slot after a frame end. Such a frame can be restarted from the slot right after its start, so a
  common move of a whole word late restarts it there. The links that the start itself took from
  the next raw slot do not count towards that restart, because their rise is already used.
* ``P`` is neither measured nor moved by a restart.

A dropout common to every link then never moves a frame off the grid, across any frame start of
the train after the first, with or without gaps. Links that return inside a frame are absent from
it and come back as after any loss of signal. With gaps the next start confirms them, and without
gaps they are sent with their unconfirmed bits set. The value must be the ASICs' period exactly,
and the gaps of a train must not vary. A period one slot off loses the frames after the first
common dropout, and one two or more slots off loses every frame after the first, with the links
marked absent.

Known limitations
~~~~~~~~~~~~~~~~~

Some faults cannot be told apart from legal traffic, and these are known limitations:

* Without a gap between frames there is no IDLE slot around a frame boundary. A link that moves a
  word early while it keeps lock drops a word and shows no IDLE slot. It stays confirmed and is
  read one slot off without its unconfirmed bit until the last frame of the train, whose last slot
  finds it IDLE. A link stuck high is caught only in the frame where it sticks.
* All lines low from exactly a boundary without a gap look like a gap, since the frame before it
  ends with its links PIXEL. The next frame starts at their return.
* With half or more of the eligible links stuck high across a gap, the next frame starts early in
  the gap, and the stuck links count as present.
* With fewer than 3 eligible links that are not LOST, a single error word in a gap can start a
  frame.
* Without gaps and without ``FRAME_PERIOD``, if more than half of the links go silent exactly at a
  frame boundary, the remaining links are absent from that frame and no later frame of the train
  starts.
* A link whose phase slips by one bit while its pixels stay above 255 keeps reading start bits and
  keeps lock. It is absent from later frames of the train and is trained again before the next.
* Without gaps between frames a relocked link, or one that lost its signal, shows no rise at a
  frame start that could place it, since any rise there only ends a dropout. It stays unconfirmed
  until the next train and is present wherever it is PIXEL in every slot of a frame, with every
  pixel one slot off if it is one word off. The unconfirmed mask marks these lane frames.
* Frame numbers follow the ASICs only while the gaps of a train stay within half a period of the
  gap after its first frame (*Frame numbers* above). A dropout common to every link across a
  frame start adds its part inside the frame to the gap before it, which the links' fall inside
  the frame at the return takes back (*Fall inside a frame at a return* above). After a frame
  whose gap after it is shorter than the first, a return near ``P / 2`` after the ASICs' start
  can take the next number, and the later frames then carry the next frame of the ASICs under
  their number with every link present and confirmed.
* When the later gaps are longer than the first, the frames forced onto the grid through a
  dropout common to every link across two or more frame starts fall behind the ASICs' frames by
  the difference at each forced frame. A return half a period or more after the grid slot of the
  last forced frame then ends it and takes the next number, although it lies inside the ASIC
  frame of that number, and the later frames carry the next frame of the ASICs under their number
  with every link present and confirmed (later gaps 50 words longer than the first at ``M = 16``).
* After a frame takes a lower number at the links' fall (*Fall inside a frame at a return*), the
  later numbers count from its own start, which lies after the ASICs' start by the part of the
  dropout inside their frame. A second dropout common to every link across the next ASIC frame
  start then counts one frame too few, and the later frames carry the next frame of the ASICs under
  their number with every link present and confirmed. A second dropout that begins inside the
  frame at the return, before the ASICs' gap, gives a fall that is taken for that gap.
* In a train whose first gap is 1 word and whose later gaps are 0, ``P`` is one slot longer than
  the ASICs' period. A frame forced onto the grid after a common dropout starts one slot late for
  every frame since ``S``, and the frames after it follow it with their links unconfirmed. A
  return within one slot of that late grid slot restarts the frame there, off the ASICs' start,
  with every link confirmed.
* In a train whose first gap is 0 or 1 words, a longer later gap after a frame whose last slot a
  dropout common to every link has hit cannot be told apart from a dropout across a frame start.
  The frame forced onto the grid is not restarted off it and is sent with every link absent. The
  later frames keep that grid until the links fall idle exactly one frame after a common rise,
  which shows a gap, and the next rise then restarts the provisional frame on the ASICs' start.
  Where the later gaps are 0 words no such gap comes, and the frames are sent until the train
  ends with their links present and unconfirmed and their words off by the longer gap.
* In a train with gaps, the return of every link from a dropout common to all of them across a
  frame start cannot be told apart from the start after a longer gap. The frame starts or
  restarts at the return, and the gap after the ASICs' frame falls inside it and makes every link
  absent. A return exactly one gap after the ASICs' start ends that frame right before the next
  ASIC frame, which then follows without a gap and is sent with its links unconfirmed. When the gap
  after the ASICs' frame is 0 words, the frame at the return and the frames after it up to the next
  gap are sent with their links present and unconfirmed, with their words off by the return.
* In the same case, links that rose at the ASICs' start before the others returned are absent from
  a restarted provisional frame, because they show no rise at the restart.
* Without gaps, a second common dropout that begins exactly one frame after the return from a
  first one looks like a gap after a whole frame. The provisional frame then restarts at its
  return, off the grid, and the later frames are sent with every link present and confirmed and
  words off by the difference.
* While every link is LOST, frames follow each other every ``M * M`` slots, because a LOST slot
  counts as neither IDLE nor PIXEL. With long gaps this chain drifts from the ASICs' frames, and
  when every link relocks more than half a period off, the later frames carry the next frame of
  the ASICs under their number (gaps of 127 words at ``M = 16``).
* Links that return one by one, with fewer than ``R`` of them rising in any one slot, start no
  frame, and the ASIC frame in which they return is not sent.
* With gaps of a few words, one error word common to every link in the slot before a frame start
  can start a frame there, one slot early, and that ASIC frame is then not sent (gaps of 2 words
  at ``M = 16``).
* With gaps, one error word common to every link in the first slot after a frame starts a frame
  there, and that frame is sent with every link absent. The later frames are in place.
* With gaps and without ``FRAME_PERIOD``, a dropout common to every link across the end of the
  first frame of a train makes the second frame provisional, and ``P`` is then one frame length,
  shorter than the true period. The links return at the start of the second ASIC frame, which is
  off that grid, so the frame is not restarted. The frames are aligned again only once the links
  have shown a gap after a whole frame, and their numbers can be wrong until the next train.
* A common return from a dropout within one slot of a frame start looks exactly like a common move
  of one word, with or without ``FRAME_PERIOD``. The word correction then reads every link one
  slot off the ASICs' words, without a mark, until the train ends or a gap shows the offset.
* The first frame of a train starts at the first rise after slot 0. A common dropout across that
  start moves the first frame, and with ``FRAME_PERIOD`` set the grid of the whole train, to the
  links' return. Without ``FRAME_PERIOD`` a common dropout of IDLE slots across the start of the
  second frame does the same, because ``P`` is not known before that start, and that frame is sent
  with its links present and confirmed. ``P`` then counts the dropout as a gap, so a train without
  gaps is taken as one with gaps.
* Constant pixels can let two or more receiver phases pass (three for 0x180, ten for 0x1FF), and
  the receiver then holds the link LOST. With gaps the link's own rise from idle decides the tie,
  0x1FF included, and the link joins the frame that this rise starts (*Word correction* above).
  Without gaps there is no rise, so a link that relocks on a constant value stays absent until its
  pixels change enough for a search to find a single phase.

Frame buffers and drop decision
-------------------------------

Each link owns four 512 x 36 block RAMs, two per half. A half holds one frame of that link after the
transpose and the band rotation. A RAM word holds four pixels of one image row in column order,
pixel ``p`` in bits ``9p+8`` to ``9p``. The word address of local row ``r`` and column ``c`` is
``(r mod M/2) * M/4 + c / 4`` in RAM ``r / (M/2)`` of the half, and the pixel uses byte lane
``c mod 4``. The writer writes one 9-bit byte lane per slot.

The two halves are handed between the writers and the crossbar in a fixed order. Each half is
FREE, WRITING, FULL or READING.

1. At each frame start the core checks the half that follows the last one written. If it is FREE,
   the frame is written there and the half becomes WRITING. If not, the frame runs without a half,
   and each restart of it checks the same half again, so the restarted frame is written there
   when it has become FREE. A frame that ends, is cut or is abandoned without a half is dropped
   whole. All 16 writers share these decisions, because they write in lockstep.
2. When the frame is complete the half becomes FULL and the frame is queued for the crossbar with
   its present mask and frame number.
3. The crossbar takes FULL halves in order, marks them READING and releases them to FREE when all
   image rows have been written into lane slots.

An abandoned frame returns its half to FREE, and that half is written next. The full table of
the handoff, and what its Murphi models check, are in *Frame buffer half handoff*.

A release is seen by the half check one core cycle later. A release and a frame start or restart
in the same cycle therefore leave the frame without a half. A dropped frame is counted and traced
in the slot where it ends without a half, and its frame number is skipped. A frame cut by the
rise of the next one (*Word correction*) can end while the frame before it is still being copied,
and the frame that the cut starts then finds no half FREE. It runs without one until the ASICs'
rise restarts it, and takes the half there once the copy has freed it.

The overrun flag of an image is set when its frame number is not the one that follows the last
image of the same train that was copied whole, or frame 0 when none was. It is computed when the
crossbar takes the image, so it covers drops and abandoned images alike and does not depend on
crossing timing. A loss at the end of a train is counted and traced but flagged in no image.
Under the rates of this note a drop should only happen when the lanes are held by a lane reset,
or when a frame that a cut started without a half is cut in turn before a rise restarts it. This
version also drops the frame that a cut on the ASICs' own start begins while the frame before the
cut one is still being copied. That follows a frame that started at the return from a common
dropout and so ended up to a frame after the ASICs' frame: gaps of 1 word before frames 1 to 3,
then 9, every link low from the start of frame 2 to 128 slots into it, at ``M = 16``. It is an
open fault (*Design review*, M25).

Image order
-----------

The image has ``2M`` rows of ``8M`` columns (128 x 512). ASIC ``a`` sits in band ``b = a / 8`` and
column group ``g = a mod 8``. For ASIC row ``r`` and column ``c``:

* band 0 is upright: image row ``r``, image column ``g*M + c``;
* band 1 is rotated by 180 degrees in place: image row ``M + (M-1-r)``, image column
  ``g*M + (M-1-c)``.

The pixel index is ``row * 8M + column``. The stored local row and column are the image row
``mod M`` and the image column ``mod M``, so the crossbar reads rows without further mapping.

Examples for ``M = 64``:

=========== ====== ============= ===========
ASIC, word  r, c   Image row     Image column
=========== ====== ============= ===========
0, 0        0, 0   0             0
0, 65       1, 1   1             1
3, 4095     63, 63 63            255
8, 0        0, 0   127           63
15, 130     2, 2   125           509
=========== ====== ============= ===========

Lane frames
-----------

Each image row is one lane frame. Its sequence number in the train is ``n = frame * 2M + row``, and
it is sent on logical lane ``n mod 12``. A lane frame is sent only when all its words are in its
slot, so a lane is never starved inside a lane frame.

======== =========================== ==========================================
Symbols  Content                     Notes
======== =========================== ==========================================
1        SOP, K27.7                  
12       header                      fields below, little-endian
576      payload                     ``9 * 8M / 8`` bytes
4        CRC-32                      least significant byte first
1        EOP, K29.7                  
>= 1     idle, K28.5                 between lane frames
======== =========================== ==========================================

======== ====================================================================
Bytes    Header field
======== ====================================================================
0-1      train number, counted from 0 after a core reset
2-3      frame number in the train, 0 to 639, skipping dropped frames
4        image row
5        flags: bit 0 overrun, bit 1 test pattern, always 0, because only readout words are
         framed, others 0
6-7      link present mask, bit ``a`` for ASIC ``a``
8-10     lane frame sequence number ``n``
11       unconfirmed mask of the row's band ``b`` (rows ``bM`` to ``bM + M - 1``), bit ``i``
         for ASIC ``8b + i``
======== ====================================================================

The payload is the row's ``8M`` pixels in column order, packed little-endian: pixel ``p`` occupies
bits ``9p`` to ``9p+8`` of the payload, and byte ``k`` holds bits ``8k`` to ``8k+7``. The CRC is
CRC-32 of IEEE 802.3 over the header and the payload: polynomial 0x04C11DB7, reflected input and
output, initial value and final XOR 0xFFFFFFFF. Its check value for the ASCII string ``123456789``
is 0xCBF43926.

Each 10-bit code group is sent bit ``a`` first. The encoder of every physical lane starts with
negative running disparity after reset.

The slot of a lane frame holds ``3 + 2M`` words of 36 bits: the three header words, each carrying
four header bytes in bits 31 to 0, byte 0 lowest, then the payload words of four pixels each.

Lane map
--------

A logical-to-physical lane map sits between the framers' byte streams and the 8b/10b encoders.
Each of the 13 physical lanes, the spare included, has its own encoder, so a lane that changes
source keeps a valid running disparity. A physical lane without a source sends idles. The host
writes a target physical lane for each logical lane in ``LANE_MAP`` (*Interface*, Register map).
Failover of logical lane ``l`` is a write of 12, failback a write of ``l``, and two lanes are
swapped through the spare, one write at a time.

A switch is a change of the physical lane in use by a logical lane. It takes effect at the first
idle between that logical lane's lane frames after the target is written in the lane domain, so a
lane frame in flight ends on its old physical lane and no lane frame is cut, repeated or
reordered. A logical lane without a lane frame in flight switches at once. The first lane frame
sent on the new physical lane is the first one whose SOP leaves the framer after the target is
written. Its sequence number ``n`` is recorded in ``SWITCH`` and in the trace (event 0x42). The
window in which a write lands is given in *Interface*, Where requests meet, and the pipeline
latency from the framer to the pins in *Lanes*, Latencies.

A write is refused when its value is above 12 or when another logical lane holds that physical
lane as its target or still uses it. A refused write changes nothing and sets the sticky
``REFUSED`` bit. The map is the identity after the device reset (reset pin or power-up) only.
Lane, core and host resets keep the targets, and after a lane reset every logical lane starts on
its target. Lane frames that left on a failed lane before the switch are lost at the receiver.

Resets
------

Each clock domain has its own reset. No port accepts a transfer while the logic behind it is in
reset: every crossing drops its ready on both sides and holds it low until both sides are out of
reset and have acknowledged.

========== ==================================================================================
Domain     Effect of a reset of this domain alone
========== ==================================================================================
link       Training, lock state and error counters are cleared and every link is untrained
           until the next training. The speed bridges are emptied. The core abandons the frame
           in progress as dropped and waits for the next train start.
core       Frame buffers, the half states, the crossbar and the core side of the lane slots are
           cleared, and the train counter restarts at 0. The speed bridges are emptied and the
           link domain discards entries until the core is back. On the lane side each logical
           lane finishes the lane frame whose SOP has left its framer when the reset reaches the
           lane side (*Lanes*, Latencies), from its slot, and the slots not yet started are discarded. No lane frame
           is cut. The lost lane frames of each logical lane are those of the train after the
           last one so started. The map, the encoders and a pending switch keep running, and
           ``slot_ready`` stays low until every framer is idle and both sides have seen each
           other again. The core waits for the next train start.
lane       Every lane's slots are discarded and lane frames in flight are cut. The image being
           copied is abandoned and counted as dropped. Images completed while the lanes are in
           reset wait in their halves, so later frames drop as in the drop rule. The lane map
           keeps its targets and every logical lane starts on its target, so a failover stays in
           place. ``SWITCH`` and ``LANE_STATUS`` are cleared.
host       The USB FIFO bridge, the host-domain registers and the host side of the three register
           crossings return to their reset values. The soft resets return to 0, so a domain held
           by its soft reset is released through its own reset synchronizer. Bytes read from the
           FT232H and not yet executed are discarded, and a register request in flight is
           abandoned. The far side of every register crossing is held in reset with the host side,
           so the link, core and lane register ports see no request and any late acknowledge is
           dropped. The link, core and lane domains keep running, the trace keeps capturing and
           frames keep flowing.
========== ==================================================================================

The host domain is reset by the board reset, by the loss of ``usb_clk`` and by the host reset
command. The timing of each is given in *Interface*, Host reset. Its reset is asserted
asynchronously, so the host domain enters reset even when ``usb_clk`` has stopped, and it is
released on an edge of ``usb_clk``. A register request abandoned by a host reset is finished by
the register port on its own within its 16 cycles. Every host reset lasts at least 32
``usb_clk`` cycles (533 ns), longer than 16 cycles of the slowest far clock (``clk_core``,
320 ns), so the crossing is back up only after the port is idle again. A write abandoned this way
may or may not have been done.

A cut lane frame lacks bytes or its EOP, so it fails its length or CRC check at the receiver,
which discards it. Its last code group is cut by the low outputs and can read as any code group,
K29.7 included.

Rates and sizes
---------------

============================ ============================================ ==================
Quantity                     Derivation                                   Value
============================ ============================================ ==================
Link word rate               350 Mb/s / 10 bits                           35.0 Mword/s
Payload in                   16 x 35.0 M x 9 bits                         5.04 Gb/s
Frame time                   4,096 words / 35.0 M                         117.03 us
Frames of a train            640 x 117.03 us                              74.90 ms
Core slots                   35.0 M / 50 MHz                              0.70 per cycle
Lane frame                   1 + 12 + 576 + 4 + 1 + 1 symbols at 60 M/s   595 symbols, 9.917 us
Lane frames per image        2M rows                                      128
Worst lane load              11 lane frames x 9.917 us                    109.08 us (93.2%)
Lane payload capacity        12 x 600 Mb/s x 8/10                         5.76 Gb/s
Overhead per lane frame      19 of 595 symbols                            3.2%
Slot buffer                  7 slots of 131 words of 36 bits              917 of 1,024 words
Speed bridge                 1,024 entries / 35.0 M                       29.3 us
============================ ============================================ ==================

Frame buffer and crossbar timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A half must be released before the frame after next starts, so the crossbar copy of a frame must
end within one frame time of its completion. The copy time bound is 117.03 us at ``M = 64``. The
lanes send 128 lane frames in 109.08 us at most, and 7 slots per lane let the crossbar run ahead of
them by up to 7 lane frames.

For ``M = 16`` a frame takes 7.31 us and a lane frame 163 symbols (2.72 us). The 32 lane frames of
an image put 2 or 3 on each lane, 2.67 on average, which is 7.25 us against the frame time. Back-to-back
short frames therefore load the lanes to 99% on average and up to 8.15 us in a single frame, which
the 7 slots per lane absorb. The lanes and the links share the 25 MHz reference, so this margin of
about 1% holds without drift. Short-frame scenarios that must not drop keep a gap of at least 8
idle words.

Train time budget
~~~~~~~~~~~~~~~~~

The train must leave the board within the 99.4 ms gap between trains (thesis section 2.2.2).

========================================= ==========
Item                                      Time
========================================= ==========
Commands before readout                   0.01 ms
Training limit                            0.50 ms
640 frames                                74.90 ms
Drain of the last frame                   0.12 ms
Idle gaps, 639 x 1,280 words x 28.57 ns   23.37 ms
Total                                     98.90 ms
========================================= ==========

The gap between frames is therefore bounded by an assumed 1,280 idle words, which leaves 0.5 ms of
margin.
