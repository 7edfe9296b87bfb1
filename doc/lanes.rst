Lanes
=====

The lane side of the core (``roc_lanes``) takes finished lane frames from the crossbar, one slot
buffer per logical lane, and turns them into 10-bit code groups for the 13 physical lanes. The
FPGA shell (``roc_lane_tx``) serializes the code groups at 600 Mb/s and forwards the lane clock.
Everything after the slot buffers runs in the 150 MHz lane clock and moves one symbol per lane on
every pulse of the symbol strobe, 2 of every 5 cycles (60 Msymbol/s).

Data path
---------

Each logical lane has its own chain. The lane map joins the 12 chains to the 13 encoders.

============================ ===================================================================
Block                        Function
============================ ===================================================================
``roc_slot_buffer``          1,024 x 36 RAM (``roc_sram_2p``, read latency 2), 7 slots of 131
                             words, slot ``s`` at word ``131 * s``, commit counts in Gray code
``roc_lane_framer``          reads the words of the oldest committed slot, sends SOP, header,
                             payload, CRC, EOP and idles as ``{K, byte}`` symbols
``roc_crc32``                CRC-32 of IEEE 802.3, one byte per strobe in two register stages
``roc_lane_map``             logical to physical lane map, three strobe stages
``roc_enc8b10b``             one per physical lane, three strobe stages
``roc_lane_gearbox``         two code groups into five 4-bit groups for one ODDRX2F
============================ ===================================================================

We keep the crossing simple. The crossbar writes the words of a slot in any order and then pulses
``slot_commit``. The write is registered once in the slot buffer, so the commit count that the lane
side sees changes in the same core cycle as the last RAM write. The count crosses as a 3-bit Gray
code through two flops, and the count of released slots crosses back the same way. The 3-bit
counters tell 0 to 7 slots apart, so ``slot_ready`` is low exactly when 7 slots are committed and
not yet released. A slot is released when its last word has been read into the framer, which is
about 9 symbols before the EOP, so the crossbar may start the next slot while the previous one is
still on the wire.

The framer fetches one group ahead into a staging register: a header word (4 bytes) or a pair of
payload words (72 bits, 9 bytes). It starts a lane frame only when a committed slot is waiting. A
group is staged about 5 cycles after the previous one is taken and is needed 9 cycles later at the
earliest, so a lane frame is never starved.
Payload bytes come out of a 72-bit shift register, which gives the little-endian 9-bit packing of
the specification without a byte multiplexer. The CRC takes each byte on the strobe that sends it
and is complete two cycles later, which is before the next strobe, so the first CRC byte follows
the last payload byte directly.

=================== ================ ================ =====================================
Quantity            ``M = 16``       ``M = 64``       Derivation
=================== ================ ================ =====================================
Slot words          35               131              ``3 + 2M``
Payload bytes       144              576              ``9M``
Lane frame          163 symbols      595 symbols      ``1 + 12 + 9M + 4 + 1``, one idle
Lane frame time     2.717 us         9.917 us         at 60 Msymbol/s
=================== ================ ================ =====================================

With a committed slot waiting, exactly one idle separates two lane frames.

Lane map and encoders
---------------------

The map holds a target physical lane for every logical lane and the physical lane in use (the
route). A logical lane takes its target on its next idle symbol, so a lane frame in flight ends on
its old physical lane and the backlog of the slot buffer follows on the new one. A physical lane
without a source sends K28.5. Every physical lane has its own encoder, which keeps its running
disparity through a change of source, so the first lane frame on the spare is valid without any
resynchronization.

A switch is a change of route. The first stage of the map compares target and route on every
strobe at which the framer output is an idle symbol, and takes the target there. The first lane
frame on the new physical lane is therefore the first one whose SOP leaves the framer on a clock
edge after the edge that writes the target. An idle logical lane switches on the next strobe after
the write. Failover of logical lane 3 is one write of 12 to ``LANE_MAP[3]``, failback a write of 3.
Swapping two lanes goes through the spare, one lane frame boundary at a time (3 to 12, 5 to 3, 3 to
5).

A write that would give one physical lane two sources is refused, that is, a target above 12, a
target of another logical lane, or a physical lane that another logical lane still uses while it
finishes a lane frame. A refused write changes nothing and sets the sticky ``REFUSED`` bit.

The targets are reset to the identity only by the device reset (``rst_device_n``). It comes from the
reset pin and power-up, is asserted asynchronously, and is released on ``clk_ref`` and then on
``clk_lane``, because ``clk_lane`` does not run while the pin holds the PLLs in reset. A lane, core or host
reset leaves them, so a failed lane never gets traffic back without a write. During a lane reset
the first map stage loads every route from its target, so each logical lane starts on its target.

The encoder splits the table lookup in two stages (flags from the 5-bit group, then 5-input ROMs)
and applies the running disparity in the third. After a lane reset the disparity is negative and
the first code group is K28.5 at negative disparity. ``lane_symbol`` bit 0 is code bit ``a``.

Switch records
~~~~~~~~~~~~~~

A switch sets a flag of its logical lane. The framer takes the lane frame number ``n`` (header
bytes 8 to 10) from header word 2 when it loads that word, before byte 8 leaves it. The first
number taken after a switch makes the record in ``SWITCH[l]``: ``n``, the physical lane and the
valid bit. A logical lane that switches away and back before its next lane frame still makes a
record.

Every record is also offered to the trace as event 0x42. The events wait in a one-entry buffer per
logical lane, which a scan visits one lane per cycle, and cross to the core clock by a toggle
handshake in ``roc_trace`` (about 80 ns per event). A record that finds its lane's buffer still
full replaces the waiting event and the loss is counted in ``TRACE_LOST`` when the new event
arrives. At one record per lane frame and logical lane this does not happen while the core runs.

A lane reset clears the waiting events and the one offered to the trace. The first cycle of the
reset counts them before the local reset copy clears them, and the count is kept by the device
reset only. After the reset the register block offers the count ahead of any new event, as a
transfer with logical lane 0xF and the count in bits 4:0, and keeps it until the trace takes it.
An event that the trace has already taken is not counted, because it crosses after the reset.
The events lost in the crossing at a core reset, and those that wait here through one, are
counted in ``roc_trace``. It takes every offer from the start of the core reset until 69 lane
cycles after its end (*Interface*, Trace capture).

Test pattern
------------

Each physical lane can send PRBS-7 (x^7 + x^6 + 1) in place of its code groups, so that a
receiver can check the spare before a failover or a failed lane after one. The generator sits
beside the encoder of the physical lane and replaces only the last encoder stage. The encoder is
bypassed, so the pattern has no running disparity and no commas.

* At the start of a test the generator state is all ones. The first generated bit is bit 0 of the
  first pattern group, which is code bit ``a`` and leaves first. Every group carries the next 10
  bits of the sequence, so the first group is 0x040 in ``lane_symbol`` (bits ``a`` to ``j`` 0000001000).
* The pattern register holds the group to be sent next, and its upper seven bits are the
  generator state. An error insertion inverts bit 0 of that group, so the sequence after it is
  unchanged and a receiver counts exactly one bit error.
* On leaving a test the lane sends K28.5 for 32 symbols. The encoder restarts at negative running
  disparity, so the first of them is K28.5 at negative disparity. The lane stays blocked until
  the last of them has left the encoder.

Only a physical lane that no logical lane uses may be put in test. A lane is in use while it is
the target or the route of a logical lane, or while a routed symbol is still in its map or encoder
stages. The last condition covers the lane frame that finishes on a lane after its logical lane
has moved to the spare. A ``LANE_TEST`` write that sets any such lane is refused as a whole, and
a ``LANE_MAP`` write naming a lane in test or leaving it is refused. Both set ``REFUSED``. A
write that only clears lanes is never refused.

The test enables are reset by the lane reset only, so a lane reset ends every test at once and
the encoder starts afresh with K28.5 at negative disparity. A core reset leaves the tests
running. The check of a ``LANE_TEST`` write uses the lanes in use as registered two cycles
earlier. A lane can only become used by a ``LANE_MAP`` write, and requests are serial, so the
delay never lets a test through.

Strobe, resets and clock gates
------------------------------

``roc_clock_divider`` makes the strobe. Every framer and every physical lane gets its own
registered copy of it, which keeps the enable fanout at about 150 flops. The copies run one cycle
behind the divider. The framers, the map stages and the encoders sit behind ``roc_clock_gate``
instances enabled by their copy, where an ASIC would gate the clock. The CRC and the slot read
engine run on every cycle.

The lane reset is copied the same way. Each logical lane has one registered copy for its slot
buffer and its first map stage, each physical lane one for its map stage and its encoder, and
each serializer one for its gearbox and ODDRX2F. The register block keeps its own copy and takes
the direct reset only for the request flag, so that a request in the first cycle after the reset
is not lost. The copies of the slot buffers, the map stages, the encoders and the serializers are
asserted asynchronously with the lane reset and released one cycle after it, so a lane reset
reaches them also while ``clk_lane`` is stopped (PLL B unlocked). The slot buffers then take the
core side down at once, and the lane and lane clock pads go low. The gate of a
map stage or an encoder is open during reset, and its flops test the enable outside the reset,
which keeps the strobe on the CE pins.

``lane_symbol`` changes in the cycle in which ``lane_symbol_enable`` is high, that is, two cycles
after the divider pulse. The lanes are 6 strobes (100 ns) behind the framer output.

Serializer
----------

``roc_lane_tx`` registers ``lane_symbol_enable`` once per lane and takes ``lane_symbol`` on it. A
take that comes two cycles after the previous one closes a pair, so the gearbox needs no divider
phase. The 20 bits of the pair leave as five 4-bit groups, one per ``clk_lane`` cycle, bit ``a`` of
the earlier code group first on ``D0`` of the ODDRX2F. The forwarded clock is an ODDRX2F on the
same edge clock with the pattern 1010, a 300 MHz clock with an edge at every bit boundary. All 14
ODDRX2F are held in reset with the lane domain, so the lane clock stops during a lane reset.

=================== ===== ========== ==============================================
Port                Dir   Clock      Notes
=================== ===== ========== ==============================================
eclk_lane           in               300 MHz edge clock
clk_lane            in               150 MHz, ``eclk_lane`` divided by 2
rst_lane_n          in    clk_lane
lane_symbol         in    clk_lane   13 x 10 bits
lane_symbol_enable  in    clk_lane
lane_pad            out              13 serial lanes, spare last
lane_clk_pad        out              forwarded lane clock
=================== ===== ========== ==============================================

Resets
------

=========== ===============================================================================
Reset       Effect on the lanes
=========== ===============================================================================
device      As a lane reset, and the map targets return to the identity.
lane        Every slot is discarded and the lane frames in flight are cut. ``lanes_up`` and
            ``slot_ready`` fall with the reset and stay low until both sides have seen each
            other again. The targets are kept and every route is loaded from its target. The
            counters, ``SWITCH``, ``LANE_STATUS`` and ``LANE_TEST`` return to 0, which ends every
            test at once. Waiting switch events are counted for ``TRACE_LOST``. The ODDRX2F
            outputs are low, and the first code group afterwards is K28.5 at negative disparity.
core        The core side of every slot buffer is cleared at once. On the lane side each
            framer finishes the lane frame whose SOP has left it, from its slot, and then the
            slots not yet started are discarded. The map, the encoders, the registers, the
            tests and a pending switch keep running, so a pending switch takes the idle after
            the finished lane frame.
host        No effect. A register request in flight is finished by the register block.
=========== ===============================================================================

A cut lane frame lacks bytes or its EOP, so it fails its length or CRC check at the receiver,
which discards it. Its last code group is cut by the low outputs and can read as any code group,
K29.7 included. Writes and commits are ignored while ``lanes_up`` is low.

Core reset
~~~~~~~~~~

A core reset does not reset the lane side of a slot buffer. Each slot buffer runs its own
handshake:

* The core side is reset asynchronously by a core or lane reset, drops ``core_up`` and its
  ``core_alive`` flag.
* The lane side sees ``core_alive`` low through two flops and drops ``lane_up`` on the third
  ``clk_lane`` edge after ``rst_core_n`` falls. This is the edge at which the core reset reaches
  the lane side. From the next strobe on the framer starts no lane frame. A lane frame whose SOP
  left the framer on that edge or earlier is finished, and one that would have started later is
  dropped before its SOP.
* When the framer output is idle again, the lane side clears the framer, its read engine and the
  slot pointers for one cycle, then waits until the core is out of reset and 8 more cycles, and
  raises ``lane_up``.
* The core side comes up when it has seen ``lane_up`` low and then high again, and
  ``slot_ready`` rises when every lane's core side is up (``lanes_up``), because the lanes finish
  their lane frames at different times.

Until then the core side writes nothing into the RAM, so the lane frame being finished reads its
own slot intact. ``lanes_up`` stays low for at least a lane frame time less the part already sent
(up to 9.92 us at ``M = 64``). On each logical lane the lane frames lost are those of the train
that follow the last one whose SOP left the framer by the edge at which the reset reached the lane
side. A second core reset during the drain changes nothing, and a lane reset cuts the drain like
any lane frame.

Registers
---------

The lane domain has addresses 0xC0 to 0xFF on the register bus (``l`` is 0 to 11). Unlisted
addresses read 0 and ignore writes.

============= =========== ======= ====================================================================
Address       Name        Access  Contents
============= =========== ======= ====================================================================
0x00 + ``l``  LANE_MAP    RW      3:0 target physical lane, 0 to 12, reset value ``l`` by the device
                                  reset only. 11:8 physical lane in use, read only. Other bits
                                  read 0 and are ignored. A refused write is not done.
0x10 + ``l``  FRAMES      RO      lane frames with EOP sent on logical lane ``l`` since the lane
                                  reset, 32 bits, wrapping
0x20 + ``l``  SWITCH      RO      23:0 ``n`` of the first lane frame after the last switch, 27:24 its
                                  physical lane, 31 set once a switch is recorded. 0 after a lane
                                  reset.
0x30          LANE_STATUS R/W1C   0 ``REFUSED``, set by a refused ``LANE_MAP`` or ``LANE_TEST`` write,
                                  cleared by writing 1 and by a lane reset. Other bits 0.
0x31          LANE_TEST   RW      12:0 one bit per physical lane, spare last. A written 1 puts the
                                  lane in test, a 0 ends its test. Reads the lanes in test or still
                                  sending their 32 K28.5. 0 after a lane reset. A write that sets a
                                  lane in use is refused as a whole.
0x32          LANE_ERROR  W       12:0 inverts bit 0 of the next pattern group of each named lane in
                                  test. Lanes not in test ignore it. Reads 0.
============= =========== ======= ====================================================================

The host drives the port from the far side of the die, so every port input is registered once
before it is decoded. A request then takes one cycle to decode, two to gather the addressed lane's
registers and the physical lanes claimed by the other logical lanes (by groups of four lanes, then
across the groups), and one to check the write. The target, ``REFUSED`` and its clear are written
on the next edge, and ``reg_ack`` is high in the cycle after it, six cycles after ``reg_req``.
Because address and data are held until ``reg_ack``, the input registers need no enable. Every
path from the port to the map targets passes at least two registers of the block.

Requests are serial, so a refusal and a clear of ``REFUSED`` never meet in one cycle. The bit
still gives the refusal precedence. The claimed lanes are sampled three cycles before the write.
A route that leaves a physical lane in those cycles can only make the check stricter, and targets
change only by these requests.

Latencies
---------

These figures are exact in simulation and are what the testbench checks. ``tb/unit/lanes`` measures
each of them.

=================================== ============================================================
Quantity                            Value
=================================== ============================================================
P, framer SOP to its first bit at   20 ``clk_lane`` cycles (133.33 ns) for a SOP on a strobe
the pins                            three cycles after the strobe before, 20.5 cycles (136.67 ns)
                                    for one two cycles after it. The framer SOP is the edge at
                                    which its output becomes K27.7 (``lane_frame_start`` is high in
                                    the following cycle). The bit starts at an edge of the
                                    forwarded clock.
Map write                           the target is written on the 5th ``clk_lane`` edge after the
                                    edge that samples ``reg_req`` high, the edge before
                                    ``reg_ack`` is high
Switch                              the first lane frame whose SOP leaves the framer on an edge
                                    after the edge that writes the target
Core reset reaching the lane side   the 3rd ``clk_lane`` edge after ``rst_core_n`` falls
                                    (13.3 to 20.0 ns), the 4th when the first synchronizer flop
                                    resolves late in hardware (up to 26.7 ns)
=================================== ============================================================

P consists of 6 strobes (15 cycles) from the framer to ``lane_symbol``, the take register and the
gearbox of the serializer, and the ODDRX2F. The gearbox pairs a code group with the one two cycles
later, and a pair leaves in 5 cycles, the first one first, which gives the half cycle between the
two cases.

``lane_frame_start`` pulses for one lane cycle when a framer sends SOP.

Timing
------

The lane clock runs at 150 MHz, and we close the lane side out of context at 200 MHz to keep a
third in hand for the full design. The run covers ``roc_lanes`` with ``M = 64`` and the 13 gearboxes
with the take and reset copies of ``roc_lane_tx`` but without the ODDRX2F (yosys ``synth_ecp5
-nowidelut``, nextpnr-ecp5 ``--85k --package CABGA554 --speed 8 --out-of-context --placer static``,
seed 1, clk_core asked for 67 MHz). ``make timing`` in ``tb/unit/lanes`` runs both runs below
from the wrapper ``lanes_ooc.sv``.

Out of context the input ports are not timed, so a second run puts registers in front of the
register port and the three resets and behind ``reg_ack`` and ``reg_rdata``, and pins them to the
lower left corner of the die (columns 2 to 13, rows 83 to 92). These stand in for the host crossing
and the reset synchronizers. The switch event port is not registered in either run.

==================== ==================== ==================== =====================
Result               Lane side            With far registers   Target
==================== ==================== ==================== =====================
clk_lane             216.45 MHz           203.17 MHz           200 MHz
clk_core             183.45 MHz           179.89 MHz           50 MHz
LUT4 + CCU2C         8,250 + 669          8,262 + 669
TRELLIS_FF           8,355                8,432
DP16KD               24                   24
==================== ==================== ==================== =====================

Failover, the switch records and the core reset handshake added about 800 LUT4 and 1,100
flip-flops to the figures of the first release (6,521 + 624 and 6,753). The test pattern and the
count of events lost in a lane reset added about 950 LUT4 and 460 flip-flops more (7,307 + 624
and 7,891 before).

The changes that were needed:

* The encoder lookup was split into a flag stage and 5-input ROMs. Written as one function of the
  symbol it mapped to six LUT levels.
* The copies of the strobe are kept apart with ``keep`` attributes. Without them synthesis merges
  them into one register, and the enable then reaches every framer and encoder across the die.
* Every slot buffer gets its own registered copy of both resets. The 12 crossing resets are
  otherwise identical, get merged into one, and their asynchronous reset net spans all lanes.
* The register port is registered on entry and the map write is checked over several cycles. In the
  full design the host's request register reached the CE of the map targets through eight LUT
  levels across the die (8.28 ns).
* The map stages, the encoders and the serializers take the lane reset from per-lane copies. The
  inverted lane reset had been one net of 2,281 loads with an arrival of 6.62 ns in the full design.
* The encoder and map flops test the strobe outside the reset, and the strobe copies have no
  reset. Both forms had put the strobe into LUTs ahead of the data inputs (5.02 ns).

* The gather of the register block takes two cycles, by groups of four logical lanes and then
  across the groups, and the conflict of the wanted lane is formed in the second. As one step it
  had been five LUT levels from the decoded lane to the claimed lanes (4.69 ns).
* The framer takes its first group and clears its CRC without looking at the hold of a core reset,
  because the clear after the hold discards both. With the hold in those terms the framer was the
  worst path at 208.55 MHz (four LUT levels, 4.80 ns).
* ``slot_waiting`` is registered, computed from the release count of the next cycle. The far run
  had stopped at 197.36 MHz on the path from the release count through the Gray decode and the
  compare into the read address enable of the framer (five LUT levels, 5.07 ns).

* ``record_due`` is cleared through its data input. As a clear on LSR it shared a LUT with the
  28 record enables, which was placed far from the flop, and the far run stopped at 198.61 MHz
  (5.03 ns, 3.99 ns of it routing).

The worst path of the lane side run now goes from a recorded switch into the switch event
register (4.62 ns), and that of the far run from the lane up flag of a slot buffer through the
symbol and CRC enables of a framer (five LUT levels, 4.92 ns). The runs were done with seed 1
only, and the far run keeps only 1.6% over its target.

Verification
------------

The unit tests are in ``tb/unit/lanes`` and run with ``make`` there (Verilator). ``make planted``
builds ten faulty copies and passes only when the tests catch each: a CRC polynomial with one bit
changed (``crc``), a wrong 5b/6b code for D.5 (``enc``), framers that are not held by a core reset
(``core_reset``), a map check that ignores physical lanes still in use (``refused``), switch
records that name the lane frame after the first one on the new lane (``failover``), a wrong trace
code for the switch event (``failover``), a PRBS tap at x^5 in place of x^6 (``pattern_spare``), a
test check that ignores symbols still in the map and encoder stages (``pattern_sweep``), a lane
reset that does not count the waiting events (``trace_reset``) and a trace that does not drain the
waiting events at a core reset (``trace_core``).

=================== ==================================================================================
Test                Checks
=================== ==================================================================================
``crc``             check value 0xCBF43926 over ``123456789``, 200 random messages against a bitwise CRC
``enc``             40,000 random symbols through an independent decoder with disparity and x.A7
                    checks, all 256 data codes and K28.5, K27.7, K29.7 at both disparities
``lanes normal``    8 lane frames on each of the 12 lanes written from the core side, decoded from the
                    serial pads, checked for disparity, SOP, EOP, CRC and every byte against an
                    independent packing. Counters, map registers and idle spare.
``backpressure``    20 queued lane frames on one lane, slot use reaches 7 with ``slot_ready`` low,
                    exactly one idle between lane frames
``lane_reset``      lane reset in mid-frame, the cut frame is discarded, ``lanes_up`` low during the
                    reset, a register read in the first cycle after it, later frames correct
``core_reset``      core resets that reach the lane side while a framer sends symbol 1, 81 and 162
                    of a lane frame, each with and without a map write to the spare landing on that
                    edge. No cut lane frame, the lane frame in flight arrives whole, every committed
                    lane frame not started never arrives, ``lanes_up`` only after the EOP, a pending
                    switch taken in the drain and recorded with the first lane frame afterwards
``map_change``      logical lane 3 moved onto the spare in mid-frame and back, the frame in flight ends
                    on lane 3, no lane frame lost, a conflicting write refused
``failover``        8 failovers and failbacks of busy logical lane 3 at random points, with the spare
                    starting both at positive and at negative disparity, failover and failback of
                    idle logical lane 7, a swap of lanes 3 and 5 through the spare
``refused``         values 13 and 15, another lane's target, a physical lane still in use by a lane
                    frame in flight, ``REFUSED`` kept by a write of 0 and cleared by a write of 1,
                    unmapped addresses, the map write latency
``persist``         targets kept through a lane reset (the lane starts on the spare) and a core reset,
                    ``SWITCH`` and ``REFUSED`` cleared by the lane reset only, identity after a device
                    reset, a read in the first cycle after each lane reset
``pattern_spare``   the spare in test while the 12 lanes carry traffic, no bit error in 3 us, 4 error
                    insertions counted one each (lane 3, not in test, named too and left clean), map
                    writes onto the lane in test and while it sends its K28.5 refused, the test kept
                    through a core reset, failover onto the spare after the test, a lane reset that
                    ends a test at once
``pattern_failed``  tests of a target and of a set with one target refused as a whole, a test of
                    lane 3 refused while its last lane frame is still on it and accepted after the
                    failover, 3 error insertions, a failback onto the lane in test refused, then
                    accepted after it has left
``pattern_sweep``   a test of lane 3 written 12 to ``3 * 163 + 16`` cycles after the SOP of the
                    lane frame that a map write in the same lane frame makes its last, in one-cycle
                    steps. Refused exactly when ``reg_req`` is sampled before the EOP of that lane
                    frame reaches ``lane_symbol``, no lane frame cut
``trace_reset``     48 lane resets placed 0 to 47 cycles after the record of a switch, across the
                    scan, the offer and the crossing, with the trace armed. Every record is an entry
                    or counted in ``TRACE_LOST``, every count sent arrives
``trace_core``      48 core resets of 20 and 2 core cycles in turn, placed 0 to 47 cycles after the
                    record of a switch, the trace armed again 1 us after each. Every record is an
                    entry, a loss in ``TRACE_LOST`` or reached the trace before the reset, and none
                    reaches the trace while it is idle
=================== ==================================================================================

The tests run with ``M = 16``. The receivers in the testbench align on K28.5 at negative
disparity after a reset and then check the disparity of every code group on all 13 lanes. Every
lane frame is checked against its slot, its physical lane and its order, every first lane frame on
a new physical lane against ``SWITCH`` and the switch event, and every SOP at the pins against P.
Every register access checks that ``reg_ack`` comes within 16 cycles and lasts one cycle. The
switch events are taken with a random ready in ``failover`` and ``core_reset``. A host reset does
not reach the lane side and is not run here.

The receivers check a lane in test against their own PRBS-7 generator. The first pattern group
must be the one of the all-ones state and must come outside a lane frame. The receiver locks after
24 bits that follow the recurrence and from then on compares every bit, so an inserted error
counts once and must fall in bit 0 of a group. After the test is cleared, the first group that
differs from the generator in two bits or more must be K28.5 at negative disparity, and at least
32 idles must pass before the next SOP. A probe in the encoder checks that the lane is free
exactly 32 strobes after its last pattern group.

The events lost in resets of the core domain are tested in ``tb/unit/host/tb_trace.sv`` with a
stand-in for the lane registers: an event in the crossing at a core reset counts one loss, an event
taken before the reset none, an event offered during the reset is taken and counted, events taken
up to the 69th lane clock edge after the reset are counted and later ones written, two core resets
over one event count it once, an event in the crossing at a lane reset arrives, and counts from
the lane side are added while idle and while armed without making an entry.
