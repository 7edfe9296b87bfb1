Frame buffer half handoff
=========================

Each link owns two halves of frame buffer, and the 16 writers and the crossbar pass them between
each other in a fixed order. The writers pop the speed bridges in lockstep, so one frame state and
one decision per frame serve all 16. We model-checked this handoff in Murphi before writing its
RTL. This note gives the rules the RTL follows, what the two models check, what they found and
what they leave out.

Handoff rules
-------------

The frame store keeps one table for both halves.

======================= ============================================================
Entry                   Contents
======================= ============================================================
half state              FREE, WRITING, FULL or READING, one per half
half image              train, frame number and present mask
write pointer           the half checked at the next frame start
read pointer            the half the crossbar takes next
reading half            the half that ``image_release`` frees
last whole image        train and successor frame number of the last image released
                        without ``image_abandon``, with a valid bit cleared by core reset
======================= ============================================================

In normal operation the table moves as follows.

* At a frame start the half under the write pointer is checked. A FREE half becomes WRITING and
  takes the train and frame number. The write pointer moves to the other half. A half that is not
  FREE leaves the frame without a half. Each restart of a frame without a half checks the half
  under the write pointer again in the same way, and the restarted frame is written there when it
  is FREE. A frame that ends, is cut or is abandoned without a half is dropped there.
* While its half is WRITING, a frame can take a number one lower at the links' fall
  (*Specification*, Fall inside a frame at a return). The half's frame number follows it.
* A frame is complete in the slot after its end, once the presence check of that slot is done.
  The last frame of a train is complete at its own last slot. Two cycles after completion, once
  the last RAM write of the pipelined bank writers is done, the half becomes FULL and its present
  mask is stored. The crossbar sees it on ``image_valid`` when the read pointer points at it.
* ``image_take`` turns the half READING and moves the read pointer. ``image_release`` frees it.
  The image fields are register reads of the half under the read pointer.

The table is read at its registered value. A release is therefore seen by the half check one
cycle later, and a release in the cycle of a frame start or restart leaves that frame without a
half.

When a frame starts in the slot right after the previous frame end, that slot completes the old
frame and claims the other half for the new one. The two table writes go to different halves.

Overrun flag
~~~~~~~~~~~~

``image_overrun`` is computed from the last whole image and the image under the read pointer. It
is set when the image is not the successor of the last whole image of its own train, or is not
frame 0 when its train has no whole image yet. A loss at the end of a train therefore flags no
image of the next train.

The crossbar samples the image fields in the cycle in which it takes, and it may take in the cycle
of a release. A release without ``image_abandon`` in the current cycle is therefore passed straight
to the comparison, ahead of the last whole image register. The flag is then right in every cycle
in which the crossbar can take the image, and it does not depend on how the drop and the abandon
were timed against each other.

Lost frames
~~~~~~~~~~~

A frame can be lost in three ways, and each is counted as a drop.

* The frame finds the half busy at its start and at every restart. It is counted where it ends,
  is cut or is abandoned without a half.
* The link side resets (``bridge_ready`` low), or a train start arrives while a frame is being
  written. The half returns to FREE and becomes the next half written, so the write pointer goes
  back to it. A frame that has ended but waits for its check slot is abandoned by a link reset in
  the same way. A train start in the check slot is a normal check slot and completes the frame. A
  link reset also drops the slot held in the slot register in that cycle, so a frame whose first
  slot meets the reset never starts and is not counted.
* The crossbar abandons the image it copies (``image_abandon`` with ``image_release``). The last
  whole image stays as it was, so the next image of the train is flagged, also when it was FULL
  before the abandon.

When a train start abandons a frame and its own slot starts frame 0 of the new train, that frame
goes straight into the abandoned half, because the registered table shows the half FREE only one
cycle later.

Bridge lockstep
~~~~~~~~~~~~~~~

The 16 train start bits of a popped slot must agree. Simulation checks this with an immediate
assertion, which is left out of synthesis. A mismatch means that the bridges are out of step. The
RTL takes the OR of the bits as the train start.

Models
------

Both models live in ``model/murphi`` and ``make model`` runs them through ``run.sh`` with rumur.
They run at the smallest size at which the requests collide: two halves, two trains of a few
frames, a frame of two words (slots), one link reset and two lane resets. Inside a frame the
environment may choose a rise that restarts the frame or cuts it, any number of times.

The message model (``handoff_messages.m``) has four parties: the writer, the handoff table, the
crossbar and the lanes. They exchange frame start, drop decision, frame end, link abandon, image
queued, take, grant, release, abandon, lane reset and lane up over ordered channels of depth 2. A
message that the receiver's state does not expect is an error. The writer stands for all 16
writers, because they pop in lockstep and share each decision. After the last word of a frame
that is not the last of its train the writer waits for the check slot, where it either completes
the frame or meets a link reset and abandons it. A frame whose decision is a drop runs on without a
half. A restart of a frame with a half writes it again from the first word. A restart of a frame
without a half sends a new frame start with the same number, which the table decides like any
other. A cut sends the frame end with no link present and then the frame start of the next
frame. A frame without a half is dropped where it ends, is cut or meets a link reset.

The pipeline model (``handoff_pipeline.m``) is one rule per core cycle, with the registers of the
RTL. Each cycle the environment chooses the slot in the slot register (no start or a start by the
rule of the aligner state, with or without the train start, or inside a frame a rise that
restarts the frame or cuts it), whether ``bridge_ready`` is high,
whether ``lanes_up`` falls or rises, and one crossbar step (read one word, or end the copy). The
rule reads every register at its value from the start of the cycle and writes the next values: the
slot register, the aligner with its check slot state, the two frame end registers, the bank copy
and bank write registers, the half table with both pointers and the last whole image, the
crossbar's take, release and abandon registers, the bank read enable register and the RAM
contents. The crossbar takes in the first cycle in which it is idle with an image, and a fall of
``lanes_up`` cuts the copy, as in the RTL.

Restarts and cuts follow the registered timing of ``roc_frame_store``. A restart of a frame
without a half (``reopen`` with ``frame_written`` low) reads the half under the write pointer at
its registered value, as a start does, so a release in the same cycle still leaves the frame
without a half. When the half is FREE it turns WRITING with the frame's train and number, the
write pointer moves, and the restart slot is the first word written there (``written_now``,
``half_now``). A restart of a frame with a half leaves the table alone and writes from the first
word again. A cut completes the frame in its own slot with every link absent, so the half turns
FULL two cycles later through the usual end registers. The next frame starts in the same slot and
claims the other half when it is FREE. The crossbar reads no word of a cut frame, because the
group ports read only present links. A cut is possible in every frame but the last of a train.

Both models check the same properties.

============ ===================================================================================
Property     Check
============ ===================================================================================
ownership    a half is written only while WRITING and never read while WRITING (pipeline model:
             never written while FULL or READING, because writes of a frame abandoned by a link
             reset are still in the bank pipeline, and read only while READING)
data         every word the crossbar reads holds the train and frame number of the image taken
             (a cut image is not read, and a half that turns FREE forgets its words, so a word
             not written since is an error when it is read)
order        images are taken in strictly increasing train and frame order
overrun      an image carries the flag exactly when it is not the successor of the last image
             of its train sent whole (frame 0 when there is none), and this holds exactly when a
             frame of the train after the last whole image was dropped or abandoned
table        at most one table write per half and cycle (pipeline model)
progress     from every state a state is reachable in which every train is done, both halves are
             FREE and nothing is in flight (rumur liveness), and no state is stuck
============ ===================================================================================

Results
-------

The run record is in ``runs/handoff-model.md``.

============ ========= ================ ===================== ========
Model        Frames    States           Rules fired           Time
============ ========= ================ ===================== ========
messages     2 x 4     1,787,084        5,868,758             24 s
pipeline     2 x 3     1,652,700        26,495,642            217 s
============ ========= ================ ===================== ========

Most of the pipeline time goes into the liveness proof, which runs on one thread after the
search. The times were taken on a shared machine under load, and ``make model`` took 4 min 14 s
for both.

The models found five faults in the first versions of the rules. Each is now a directed test of
the unit testbench (``tb/unit/store``). The third and fourth concerned an overrun flag stored in
the table. The flag is now computed at the take, which removes both faults, and their tests check
the same cases against the current rule.

============================================ ================================== =====================
Counterexample                               Fix                                Test
============================================ ================================== =====================
a link reset while the frame start decision  the abandon waits for the          link reset at frame
is under way leaves a claimed half WRITING   decision, and in the RTL the link  start
                                             reset drops the slot of its cycle
after a link abandon the write pointer       the abandoned half is the next     link reset mid frame
stays moved, so halves fill out of turn and  one written
the read pointer loses step
the overrun flag travels with the queued     the flag is computed at the take   abandon with next
image, so an abandon after the next image    from the last whole image          full, overrun rule
is queued leaves it unflagged
an abandon in the cycle that claims the      as above                           abandon at claim
other half puts the flag one image late
a train start inside a frame starts frame 0  the new frame takes the abandoned  train start mid
in a half the read pointer does not expect   half directly                      frame
============================================ ================================== =====================

The model of the revised rules had no counterexample, and neither had the models with restarts
and cuts. Their planted faults are listed in the run record. The bypass of a whole release to the
overrun flag is covered by the unit test "overrun rule", which takes an image in the cycle of the
release of the one before.

Left out
--------

* Present masks, pixel values and frame lengths are not modelled. A frame is two slots and a
  RAM word stands for a whole frame.
* The start rules are not modelled. The environment chooses in each slot whether the rule of the
  aligner state starts a frame, so the eligible links, rising links and the presence check are
  covered by the testbench only.
* The restart and cut rules are not modelled either. The environment may restart or cut any frame
  in any slot after its first, so the grid, the provisional and doubtful states and the number
  that a rise holds are covered by the testbench only.
* A frame has two slots, so in the pipeline model a restart or a cut always falls in the last
  slot of the frame, where it takes the place of the frame end. The message model allows both
  after any word.
* Frame numbers only count up by one per start. The skip of a number that the ASICs sent unseen
  and the lower number that a frame takes at the links' fall while its half is WRITING are not
  modelled. The skip changes only the number that the next frame takes, and the lower number
  changes only the number stored with a WRITING half. The overrun flag follows the number read
  at the take, so the models do not check the flag of such frames.
* The models do not count frames, so the drop and abandon counters, the events and the copy time
  are covered by the testbench only.
* The crossbar of the pipeline model reads one word per cycle, in row order, and the port read
  and the column group register are one step. Reads from several engines in one cycle are not
  modelled.
* The crossbar of the pipeline model samples an image in the cycle of a release and takes it in
  the next, as the RTL crossbar does. A take in the cycle of the release, which the frame store
  allows, is covered by the unit test "overrun rule" only.
* The read path is modelled up to the RAM read. The output register after it carries no state of
  the handoff.
* A core reset is not modelled, because it clears the whole table at once.
* The sizes are small. Longer trains add states of the same kinds and were not run beyond four
  frames per train in the message model.
