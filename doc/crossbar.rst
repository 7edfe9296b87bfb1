Reorder crossbar
================

The crossbar (``roc_crossbar``) copies one image at a time from a frame buffer half into the lane
slots. Twelve read engines do the copy, one per logical lane. Engine ``e`` copies the rows of the
image whose sequence number ``n = frame * 2M + row`` gives ``n mod 12 = e``, in row order, one lane
frame per slot. The crossbar takes the next image only after it has released the current one. The
ports are those of *Unit boundaries*, sections "Frame store to crossbar" and "Crossbar to lanes",
plus ``image_unconfirmed`` (16 bits, one per link, with ``image_present``), and
``lane_frame_commit`` and ``arb_conflicts`` for the trace.

Schedule
--------

A row of the image is spread over the eight links of its band, one piece of ``M/4`` words per
link (16 at ``M = 64``). All pieces of a row have the same RAM word address, and an engine needs
only its row and its word counter to address any link.

* Engine ``e`` starts every row at column group ``e mod 8`` and walks the groups cyclically.
  Each piece is written at its own offset in the slot (``3 + g * M/4 + word``). The lane sees
  only the complete slot, and the order of the reads does not matter to it.
* Before the first read the engine writes the three header words in three cycles. A shared
  header bus shows the header words without the row, one per cycle in turn, and the engine adds
  its row and, in byte 11, the half of ``image_unconfirmed`` that belongs to the row's band. The
  words therefore reach the slot in any of three orders.
* The engine starts a row only when ``slot_ready`` is high, and it pulses ``slot_commit`` one
  cycle after the last payload word has been written.
* After a commit the engine waits two cycles before it looks at ``slot_ready`` again, to give
  the lanes time to move to the next slot.

The lane of row 0 is ``(frame * 2M) mod 12``. Because ``2M`` is a power of two this is
``4 * ((frame * 2^(log2(2M) - 2)) mod 3)``. We compute ``frame mod 3`` serially during 16 setup
cycles after the take, to avoid a wide divider.

Arbitration
-----------

The four RAMs of a column group (links ``g`` and ``g + 8``, parts 0 and 1) share one round-robin
arbiter and one return register. Each cycle the arbiter grants at most one of the engines that
request its group, starting the search after the last winner. A bank port therefore grants one
engine per cycle at most, and the crossbar reads up to eight words per cycle.

We share the arbiter per column group rather than per RAM to keep the return path small. With one
return register per RAM, every engine would need a 32:1 mux of 36 bits, about 9,000 LUTs for the
twelve engines. With one per column group it needs an 8:1 mux. The cost is that two engines in
different bands or parts cannot read the same column group in the same cycle. This happens only
while the rows in flight straddle a part or band boundary.

``arb_conflicts`` counts, per image, the group cycles in which at least one request lost. It is
loaded with ``image_release`` and saturates at 65,535.

Pipeline
--------

Data return in the order of the grants, so an engine can compute the slot offset of each returned
word from its count of words already written.

====== ================================================================================
Cycle  Step
====== ================================================================================
t      engine requests its group, arbiter registers the grant
t+1    engine advances its word counter, group muxes the granted engine's address
t+2    ``fb_rd_en`` and ``fb_rd_addr`` leave their per-RAM registers
t+5    ``fb_rd_data`` arrives (``FB_READ_LATENCY`` = 3) and is loaded into the group register,
       zero for an absent link
t+6    engine selects its group and loads the slot register
t+7    ``slot_wr_en``, ``slot_wr_addr`` and ``slot_wr_data`` reach the lanes
====== ================================================================================

An engine can issue one read per cycle. It skips one cycle at the end of each piece, because the
grant of the last word is still on the way when the next request is formed. A row of 128 words
therefore takes at least 3 + 8 * 17 = 139 cycles of the engine.

The read of an absent link is not issued. Its tag still runs through the pipeline and the group
register loads zero.

The following points keep the paths short on the fabric:

* the grant, the RAM enables and addresses, the group data and the slot data are all registered;
* each RAM port has its own address register, loaded only when that port reads, so the copies can
  be placed near their RAMs;
* every engine and every group has its own copy of the flush register (kept in synthesis);
* the data registers of the groups and engines sit behind ``roc_clock_gate``, and their enables
  come straight from registers.

Lanes going down
----------------

``lanes_up`` and ``slot_ready`` are registered on entry. When ``lanes_up`` falls while an image is
held, the crossbar pulses ``image_release`` with ``image_abandon`` two cycles after the first low
cycle. From that cycle on there are no slot writes, commits or RAM reads, and the engines and the
return pipeline are flushed. Data of the cut image that return later are dropped. The crossbar then
takes nothing until ``lanes_up`` is high again, and it starts the next image at its first row.

Copy time
---------

A half must be released within one frame time of its frame end, which is 117.03 us or 5,851 core
cycles at ``M = 64``. The copy is limited by the lanes, not by the reads. A lane carries 10 or 11
rows of an image and holds 7 slots, so its last rows wait until the first lane frames have left at
595 symbols (495.8 core cycles) each. The 16,384 reads of an image alone would take at least
2,048 cycles at eight per cycle.

The unit testbench runs the full size with a behavioural frame store (the real bank layout, a
3-cycle read latency and noise on the data bus outside a read) and twelve lane sinks with 7 slots
each that free a slot every 495.8 cycles. Images arrive every 5,851 cycles. It checks every slot
word against a value computed from the image coordinates, and the order of the rows on each lane.

======== ====== ============= =========== ============== =============== ==============
Size     Images Copy, cycles  Copy, us    Bound, cycles  Reads per cycle Conflicts
======== ====== ============= =========== ============== =============== ==============
M = 64   6      2,927-3,543   58.5-70.9   5,851          4.05-5.60       9,560-13,427
M = 16   24     248-265       5.0-5.3     365            3.46-4.16       617-729
======== ====== ============= =========== ============== =============== ==============

Reads per cycle are averaged from the take to the release, and the peak is eight in both runs.
The worst copy at full size is 3,543 cycles, 61% of the bound. Images with absent links read
fewer words, which lowers their read rate.

Resources and timing
--------------------

Out of context at ``M = 64`` (Yosys ``synth_ecp5 -nowidelut``, nextpnr at 67 MHz) the unit takes
6,269 LUT4, 150 carry cells and 2,781 flip-flops, and reaches 158 MHz. The critical path runs from
an engine's request through the round-robin search to the grant register (6 LUT levels). The 64
RAMs are not placed in this run, so the routes to and from them are only covered by the full
design.
