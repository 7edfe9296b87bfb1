Interface
=========

The host reaches the concentrator through an FT232H in 245 synchronous FIFO mode. A byte protocol
over the FIFO carries register reads, register writes and burst reads. The host bridge decodes the
register address and serves it either from its own host-domain registers or through a request and
acknowledge handshake into the link, core or lane domain. The trace capture sits in the core
domain and is read through its own registers.

Ports
-----

The ports of ``roc_top``, their direction, IO_TYPE and clock are listed in *Unit boundaries*, Top
level. Their pins, banks and LVDS pairs are in *Pin and bank plan*, which is generated with
``constr/pinplan.csv`` and checked against the device database in CI.

Host byte protocol
------------------

USB FIFO
~~~~~~~~

The bridge runs on the 60 MHz CLKOUT of the FT232H. Every FT232H pin is registered in its I/O
cell, with one tristate register per data pin, and every input passes a fixed input delay before
its register. The timing at the pins is derived in *External interface timing budgets*, FT232H
FIFO.

* A read opens with OE# low for one edge before RD# goes low. A byte is taken at every edge where
  RD# and RXF# are both low, so reads run at one byte per clock.
* A byte to send is driven with WR# low for one edge, and the next edge has WR# high. TXE# of the
  first edge tells whether the byte was taken, and a refused byte is driven again. Writes
  therefore reach 30 MB/s and never reorder bytes.
* The bridge drives the data bus only while OE# is high, and releases it one clock before OE#
  goes low.
* After the last byte of a reply has been taken and nothing else waits to be sent, SIWU# is
  strobed low for one clock so that the FT232H sends the short packet at once.
* Reads give way to writes: reading stops while a reply byte waits and TXE# is low.

Commands
~~~~~~~~

Every command starts with a command byte and an address byte. Data and counts are little-endian.

======= ============ ========================================== ====================================
Byte    Command      Bytes that follow                          Reply
======= ============ ========================================== ====================================
0x01    READ         address                                    status, 4 data bytes
0x02    WRITE        address, 4 data bytes                      status
0x03    BURST_READ   address, 2 count bytes                     4 data bytes per word, then status
======= ============ ========================================== ====================================

Any other command byte is answered with BAD_COMMAND, and only that byte is consumed. The data of a
READ that fails is zero. A BURST_READ reads the same address ``count`` times and is meant for
``TRACE_DATA``. Its reply always has ``4 * count + 1`` bytes. After the first failed word no
further access is made, the remaining words are sent as zero, and the final status is that of the
first failure. A count of 0 is answered with a single OK.

====== ==================== ================================================================
Status Name                 Meaning
====== ==================== ================================================================
0x00   OK                   the access was done
0x01   DOMAIN_IN_RESET      the domain was in reset, held by its soft reset, or its crossing
                            was down, at the start of the access or before it was answered
0x02   TIMEOUT              no answer within 256 host cycles (4.27 us)
0x03   BAD_COMMAND          unknown command byte
====== ==================== ================================================================

Commands are executed one at a time and in order. The next command is read only after the reply
to the previous one has been queued, so replies arrive in command order and the host may send
many commands before reading any reply. A command whose bytes are not all sent simply waits for
them. The protocol has no resynchronisation, so a host that loses count of its bytes must reset
the host domain.

Register accesses
~~~~~~~~~~~~~~~~~

Address bits 7:6 select the domain (0 host, 1 link, 2 core, 3 lane) and bits 5:0 the register in
it. Host-domain accesses are done in one host cycle and always succeed. Any other access goes
through that domain's handshake.

1. If the domain is in reset, has its soft reset bit set, or its crossing is not ready, the access
   ends at once with DOMAIN_IN_RESET.
2. Otherwise the bridge raises the request, which reaches the register port of the domain as a
   one-cycle ``reg_req``. The port must acknowledge within 16 of its cycles.
3. The acknowledge returns to the host clock and the access ends with OK.

The timeout counts host cycles from the start of the access, including any wait for an earlier
handshake on the same crossing to finish. Reset status reaches the bridge through the
asynchronous ``domain_in_reset`` inputs as well as through the crossing. A domain whose clock has
stopped, as the lane domain does while PLL B is unlocked, is therefore still answered with
DOMAIN_IN_RESET, and a domain that is neither in reset nor answering is answered with TIMEOUT.
The next command is served normally in both cases.

Register map
------------

Bits outside the listed fields read 0, and writes to them are ignored.

Host registers
~~~~~~~~~~~~~~

Addresses not listed read as 0 and ignore writes.

======= ============== ====== ============ ===========================================================
Address Name           Access Reset        Bits
======= ============== ====== ============ ===========================================================
0x00    IDENTITY       R      0x524F4301
0x01    SCRATCH        RW     0
0x02    SOFT_RESET     RW     0            0 link, 1 core, 2 lane. The domain is held in reset while
                                           its bit is set. 3 host reset, acting when written as 1
                                           and read as 0, see Host reset below.
0x03    RESET_STATUS   R/W1C  0x00000F07   2:0 domain in reset now (link, core, lane). 3 host domain
                                           in reset now, always read as 0. 10:8 domain was in reset
                                           since the bits were last cleared, 11 host domain was
                                           reset since the bit was last cleared, each cleared by
                                           writing 1.
0x04    PLL_STATUS     R/W1C  0x00000300   1:0 PLL A and B locked now. 9:8 lock lost since last
                                           cleared, cleared by writing 1.
======= ============== ====== ============ ===========================================================

The status bits are synchronized into the host clock, so they follow the inputs by two host cycles.
Both sticky fields are set after a host reset, because every domain and both PLLs start out of lock
and in reset, and bit 11 starts set for the same reason. A host reset returns ``SOFT_RESET`` to 0,
which releases every soft reset.

Host reset
~~~~~~~~~~

The host domain (USB FIFO bridge, host registers and the host side of the register crossings) has
three reset sources. Each asserts the reset asynchronously and releases it on a ``usb_clk`` edge.
While the host domain is in reset, RD#, WR#, OE# and SIWU# are high, the data bus is released, and
the link, core and lane register ports see no request. After every host reset the bridge waits 16
``usb_clk`` cycles before it reads the FT232H, so that the register crossings of running domains
are ready before the first command arrives.

==================== ========================================================================
Source               Timing
==================== ========================================================================
Board reset          ``reset_n`` low. The ``usb_clk`` watch starts out in the lost state, so the
                     host domain is released as after a clock loss, on the 34th ``usb_clk``
                     edge after the watch first sees the clock.
Loss of ``usb_clk``  Watched from ``clk_ref``, which sees bit 2 of a free-running 3-bit counter
                     on ``usb_clk``. The clock is lost when that bit has not changed for 16
                     ``clk_ref`` cycles. The reset is asserted at most 20 ``clk_ref`` cycles
                     (0.8 us) after the last ``usb_clk`` edge. A stop shorter than 0.45 us is
                     never seen and only pauses the host domain. When the bit changes again the
                     loss ends, at most 0.25 us after the first returning edge, and the reset
                     is released on the 34th ``usb_clk`` edge after that. The host domain is
                     therefore out of reset at most 50 ``usb_clk`` cycles (0.83 us) after the
                     clock returns.
Host reset command   WRITE of a value with bit 3 set to ``SOFT_RESET``. Bits 2:0 of that write
                     are ignored. The OK reply is sent, and from that write on the bridge reads
                     no further byte from the FT232H and executes nothing. Once the reply byte
                     has been taken (WR# and TXE# low at one edge) and SIWU# has been strobed,
                     the host domain enters reset at the next edge and stays in reset for
                     exactly 32 ``usb_clk`` cycles.
==================== ========================================================================

A host that waits for the OK reply of the host reset command before it sends anything else loses
no byte, because the FT232H keeps every later byte until the bridge reads again. Bytes that were
sent before the reply and already read by the bridge are lost, while those still in the FT232H
are read after the reset, so a host that does not wait can lose count of its bytes. The loss of
``usb_clk`` abandons whatever the bridge held, including reply bytes not yet taken by the
FT232H.

After a CLKOUT stop the host waits 0.5 us from the return of the clock before it sends its next
command. A stop between 0.45 and 0.8 us can still be seen as a loss up to 0.25 us after the clock
returns, and a command that the bridge reads in that time is cut without a reply. Bytes sent after
the wait stay in the FT232H until the bridge reads again.

Link, core and lane registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core addresses 0x20 to 0x2F (host addresses 0xA0 to 0xAF) belong to the trace capture and never
reach the core register port. The rest of the core space and the link and lane spaces are decoded
by the units in those domains. Every address of those ports must be acknowledged, with zero data
where nothing is mapped.

=============== ====== ===================================================================
Host addresses  Domain Registers
=============== ====== ===================================================================
0x40 to 0x4D    link   sequencer control and period, nominal delay, per-link status and error
                       counters through a link select, eye scan, listed in *Link domain*,
                       Registers
0x80 to 0x89    core   frame and copy status below
0xA0 to 0xAA    core   trace capture below
0xC0 to 0xF2    lane   lane map, lane frame counters, switch records, lane status and lane test
                       pattern, listed in *Lanes*, Registers
=============== ====== ===================================================================

Core registers are in the core clock and are acknowledged one cycle after the request.

======= ================= ====== ========== =============================================================
Address Name              Access Reset      Bits
======= ================= ====== ========== =============================================================
0x80    TRAIN             R      0          15:0 train number of the frame store, from 0 after a core reset
0x81    FRAMES            R      0          frame starts since the core reset, dropped frames included
0x82    DROPS             R      0          frames lost for any reason: drop decision, link reset, train start, lane reset
0x83    ABANDONS          R      0          images abandoned by a lane reset, also counted in ``DROPS``
0x84    PRESENT           R      0          15:0 present mask of the last complete frame
0x85    COPY_LAST         R      0          19:0 core cycles from FULL to release of the last image
0x86    COPY_MAX          R, W   0          19:0 longest copy since the last write, any write clears
0x87    FRAMES_PER_TRAIN  RW     ``FRAMES`` 15:0 frames per train, taken at the next train start
0x88    FRAME_PERIOD      RW     0          15:0 frame period in slots, taken at the next train start; 0 or a value below
                                            ``M * M`` measures it in each train (*Specification*, Set frame period)
0x89    UNCONFIRMED       R      0          15:0 unconfirmed mask of the last complete frame
======= ================= ====== ========== =============================================================

Trace registers
~~~~~~~~~~~~~~~

======= ================= ====== ====== =================================================================
Address Name              Access Reset  Bits
======= ================= ====== ====== =================================================================
0xA0    TRACE_CONTROL     W      0      0 ARM, 1 TRIGGER, 2 STOP, each acting when written as 1. Reads 0.
0xA1    TRACE_STATUS      R      0      1:0 state (0 idle, 1 armed, 2 triggered, 3 done). 2 triggered.
0xA2    TRACE_MATCH       RW     0      7:0 source and code to match, 15:8 mask, 16 enable.
0xA3    TRACE_PRE         RW     4096   12:0 entries kept before the trigger entry.
0xA4    TRACE_POST        RW     4095   12:0 entries written after the trigger entry.
0xA5    TRACE_LENGTH      R      0      13:0 entries in the window.
0xA6    TRACE_POSITION    R      0      12:0 window index of the trigger entry.
0xA7    TRACE_LOST        R, W   0      Events lost since last cleared, saturating. Any write clears.
0xA8    TRACE_INDEX       RW     0      12:0 window index of the next entry read. A write restarts at
                                        word 0 of that entry.
0xA9    TRACE_DATA        R             Words 0, 1 and 2 of the entry at ``TRACE_INDEX`` in turn. The
                                        index advances after word 2.
0xAA    TRACE_TIME        R      0      Current timestamp.
======= ================= ====== ====== =================================================================

Trace capture
-------------

Each entry has 72 bits. The timestamp counts core cycles from the end of the last core reset, with
0 in the first cycle after it, and is the cycle in which the event was present on
``core_events``.

======= ==================================
Bits    Field
======= ==================================
71:40   timestamp
39:36   source
35:32   code
31:0    payload
======= ==================================

``TRACE_DATA`` returns bits 31:0 as word 0, bits 63:32 as word 1, and bits 71:64 in the low byte of
word 2.

====== ======================== ======================================================
Code   Event                    Payload
====== ======================== ======================================================
0x11   frame start              15:0 links present in the first slot of the frame
0x12   frame end                31:16 links completed
0x13   frame end and start      31:16 links completed, 15:0 links present in the first slot of
                                the frame
0x14   frame drop               15:0 frame number
0x21   half take
0x22   half release             15:0 arbitration conflicts of the image
0x23   image abandon            15:0 arbitration conflicts, the release that cut it
0x31   link locked              15:0 links
0x32   link lost                15:0 links
0x33   link realigned           15:0 links
0x41   lane frame commit        11:0 logical lanes
0x42   lane switch              31:28 logical lane, 27:24 physical lane, 23:0 ``n`` of
                                the first lane frame on it, as in ``SWITCH``
0xF1   host trigger
====== ======================== ======================================================

The code column gives bits 39:32, so the high digit is the source (1 frame store, 2 crossbar,
3 links, 4 lanes, F trace). Events of one core cycle share one timestamp and are written in the
order of this table. A frame boundary is always one entry, so the 33 boundary events of a frame
take one entry, and each link mask of a cycle is one entry.

Capture
~~~~~~~

The event FIFO holds 16 records, where a record is every event of one core cycle, up to 8 entries.
The writer takes one entry per core cycle from the oldest record into the trace memory of 8,192
entries (16 RAMs of 1,024 x 36). Bursts are absorbed as long as the events average less than one
entry per core cycle over the FIFO depth. When a cycle with events finds the FIFO full, all its
entries are lost and added to ``TRACE_LOST``.

* ARM clears the memory pointers and the window and enters the armed state. Events are captured
  from the cycle of the ARM write on. The window holds every entry written, up to the last 8,192.
* The trigger entry is the first entry written while armed that is a host trigger or matches
  ``TRACE_MATCH`` (``(source_code ^ value) & mask == 0`` with enable set). A TRIGGER command adds
  a host trigger entry after the other entries of the next core cycle, and waits while the FIFO is
  full.
* At the trigger the window keeps ``min(TRACE_PRE, entries held)`` older entries, and the post
  count is cut to ``min(TRACE_POST, 8191 - kept)`` so that the window never overwrites itself.
  When the post count is reached, the state becomes done.
* STOP ends an armed or triggered capture at once, with the window as it stands.
* The window index runs from 0, the oldest entry kept, to ``TRACE_LENGTH - 1``.

Events are not captured while idle or done, and those are not counted as lost. The one exception
is the drain of the lane switch events at a core reset, described below.

Lane switch events are made in the lane clock. They cross to the core clock one at a time and take
the timestamp of the core cycle in which they arrive, within 0.2 us of the record. Each logical
lane holds one waiting event, and a record that replaces a waiting one of its lane counts one loss
in ``TRACE_LOST`` when the new event arrives.

Events that a lane or core reset takes off the path are counted in ``TRACE_LOST`` in any capture
state, once both domains run again.

* A lane reset loses the events waiting in the lane registers and the one offered to the trace.
  The lane registers keep their count through the reset and send it afterwards as a transfer of
  its own (logical lane field 0xF), which makes no entry.
* An event that the trace has taken before a lane reset still crosses and is written as usual,
  because the handshake takes the core reset only.
* A core reset loses the event in the crossing, and the trace's lane side counts it.
* A core reset also drains the lane registers. From the start of the core reset until the 69th
  rising edge of the lane clock after it ends (460 ns), the trace's lane side takes every
  transfer offered to it. Each event counts one loss, or two when it replaced a waiting one, and
  a count from the lane registers is added as it stands. The sum crosses as one count after the
  drain, before the next event. Events offered after the drain cross and are written as usual.

We drain rather than keep the waiting events, because a kept event would reach the trace as soon
as the core reset ends. The trace is then still idle from the reset, and the host can arm it only
once the core answers, so the event would be neither written nor counted. Note the following
about the drain:

* The end of the drain is exact in simulation. On the board it can move by one lane cycle,
  because the end of the core reset is synchronized into the lane clock.
* An event made during the drain is counted too, even though it did not wait at the reset.
* The drain lasts at least 66 lane cycles, even after a core reset of one core cycle. The lane
  registers offer all 12 waiting events within two rounds of their scan (24 lane cycles) when
  each is taken at once.

A core reset clears ``TRACE_LOST``, so the count read after it holds the losses of that reset and
later ones.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two host commands back to back
     - Strictly in order. The second access starts after the first has its reply queued, so a
       read after a write to the same register returns the written value.
   * - Write of 1 to a sticky status bit in the cycle in which the hardware sets it
     - The hardware wins and the bit stays set.
   * - Write to ``TRACE_LOST`` in a cycle that loses events
     - The counter holds the losses of that cycle. No loss goes uncounted.
   * - Lane or core reset while a lane switch event waits or crosses
     - Counted in ``TRACE_LOST`` unless the core side has taken it, and never both written and
       counted. One that the core side has taken when a core reset comes is lost with the
       capture, like any other entry.
   * - Read of ``TRACE_LOST`` or ``TRACE_LENGTH`` in a cycle that updates it
     - Returns the value before that cycle's update.
   * - Trace read while triggered or done
     - Entries below ``TRACE_LENGTH`` are final and are read exactly as captured.
       ``TRACE_LENGTH`` grows by one per entry written.
   * - Trace read while armed
     - The window slides once 8,192 entries are held, so an index may name a newer entry by the
       time it is read. Which entry is read is free, but it is always whole.
   * - Trace read of the entry being written in the same cycle
     - The read waits one cycle and returns the new entry.
   * - Words of one entry
     - Word 0 fetches the entry and words 1 and 2 come from the same fetch, so they never mix
       two entries.
   * - ARM with TRIGGER in one write
     - Armed, and a host trigger entry follows.
   * - ARM with STOP in one write
     - ARM wins.
   * - STOP in the cycle an entry is written
     - The entry is not written.
   * - Host trigger and a code match pending
     - The first qualifying entry written is the trigger.
   * - Soft reset write while a request to that domain is in flight
     - Commands are serial, so the request in flight is one abandoned by a TIMEOUT. The soft
       reset write is always answered OK, later accesses to the domain get DOMAIN_IN_RESET at
       once, and the domain reset clears both sides of the crossing. The abandoned access may or
       may not have been done before the reset.
   * - Domain reset while an access waits
     - DOMAIN_IN_RESET, unless the acknowledge arrived in the same host cycle, which gives OK.
       The bridge takes the acknowledge and the ready of each crossing through one register each
       in the host clock, so an acknowledge has arrived once that register holds it, which needs
       the crossing to keep it up to the next host clock edge. A write answered DOMAIN_IN_RESET
       may have been done before the reset.
   * - Access after a TIMEOUT on the same domain
     - The old handshake is still outstanding and finishes exactly as issued, so a timed-out
       write can take effect later. Its answer is dropped. Until then accesses to that domain end
       with TIMEOUT, and once it finishes or the domain resets they are served again.
   * - Write to ``COPY_MAX`` in the cycle in which a copy ends
     - The new copy time is kept, so no copy is lost from the maximum.
   * - Read of a counter (``FRAMES``, ``DROPS``, link error counters, lane ``FRAMES``) in the
       cycle in which it counts
     - Returns the value before that cycle's count. The count is never lost.
   * - Write that clears the link error counters in the cycle in which one of them counts
     - The clear wins and that count is lost. The counters are statistics, not a record.
   * - Write to ``FRAMES_PER_TRAIN`` or ``FRAME_PERIOD`` during a train
     - Takes effect at the next train start, so a train never changes length or grid. A write
       between START_READOUT and slot 0 of that train reaching the core may take effect in that
       train or the next.
   * - Frame start or restart in the cycle in which the crossbar releases the half it needs
     - The frame runs without a half and is dropped where it ends, unless a later restart finds
       the half FREE. The half check reads the half states at their registered value, so it sees
       the release one cycle later.
   * - Take of an image in the cycle of the release of the one before
     - Allowed. The overrun flag of the taken image already counts the released one.
   * - Lane map write while the logical lane has a lane frame in flight
     - The lane frame ends on its old physical lane and the new target takes effect at the next
       idle of that logical lane. A write naming a physical lane that another logical lane holds
       or is still leaving is not done and sets ``REFUSED``.
   * - Lane map write near the end of a lane frame (F5)
     - The target is written in the lane domain between the last byte of the WRITE command read
       from the FT232H and its status byte, 6 lane cycles after ``reg_req``. The first lane frame
       on the new physical lane is the first one whose SOP leaves the framer after that write, so
       it is no earlier than the first whose SOP leaves after the command's last byte and no later
       than the first whose SOP leaves after the status byte. At the pins a SOP follows the framer
       by P (*Lanes*, Latencies). ``SWITCH`` and event 0x42 name the lane frame taken.
   * - Lane map write of an idle logical lane
     - The route changes at once, which a read of bits 11:8 after the OK shows. The switch is
       recorded with the next lane frame of that logical lane.
   * - Lane map write back to the physical lane in use before the switch took effect
     - Allowed. No switch happens and nothing is recorded.
   * - ``LANE_STATUS`` write of 1 in the cycle of a refused write
     - Cannot happen, because requests are serial. The hardware would win.
   * - Lane map write during a core reset
     - Done as usual, since the lane domain runs on. A switch that is pending when the core reset
       reaches the lane side takes the idle after the lane frame being finished.
   * - Lane map access in the first cycle after a lane, core or host reset
     - Served normally. The targets are those before the reset.
   * - Access in the first cycle after a domain reset ends
     - Served normally once the crossing is ready. The register port never sees a request while
       its domain is in reset.
   * - Host reset, by command or by the loss of ``usb_clk``, while a register request is in
       flight
     - The request is abandoned and gets no reply. The register port finishes it on its own, so a
       write may or may not take effect. Its acknowledge is dropped because the far side of the
       crossing is held in reset for at least 32 host cycles, longer than the 16 cycles the port
       may take. Bytes already read from the FT232H and not yet executed are lost.
   * - Host reset while a ``TRACE_DATA`` read is in flight
     - The read may have advanced ``TRACE_INDEX``. The capture itself goes on unchanged, so the host
       writes ``TRACE_INDEX`` again before it reads the window.
   * - Access in the first cycle after a host reset ends
     - No command can be read in that cycle. The bridge starts reading the FT232H 16 host cycles
       after the reset ends, and the first command is then served normally, a remote access with
       OK when its domain is running.
   * - Write of 1 to ``RESET_STATUS`` bit 11 in the cycle after a host reset
     - Bit 11 is cleared. It is set only by a host reset, so no later reset can be missed.
