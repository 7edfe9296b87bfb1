Host program
============

``roc-host`` drives the concentrator through its FT232H. It speaks the byte protocol of
*Interface*, Host byte protocol (READ, WRITE and BURST_READ with a status byte per command) and
knows every register by name from the register table. Each command opens the transport, does its
accesses and prints a table for people, or JSON with ``--json``. The program is the Python
package ``roc_host`` in ``host/``. It uses the standard library and pyftdi 0.57.2 only.

We install it with ``python3 -m pip install ./host``, which brings the ``roc-host`` command, or run
it from the checkout as ``python3 -m roc_host`` with ``host`` on ``PYTHONPATH``.

Transports
----------

A transport moves bytes and nothing else. It offers ``write(data)``, ``read(count, timeout_s)``
and ``close()``.

============ ======================================================================================
Transport    Connection
============ ======================================================================================
``ft232h``   The FT232H through pyftdi (``--url``, default ``ftdi://ftdi:232h/1``). The transport
             resets the bit mode, enters 245 synchronous FIFO mode with all eight data pins, sets
             a 2 ms latency timer, 64 KiB transfers and RTS/CTS flow control, and purges both
             buffers. The EEPROM of the FT232H must select the 245 FIFO mode for channel A, or
             the chip will not enter synchronous mode. Replies are awaited for 2 s by default.
``sim``      The simulated board (``--port``). The byte stream is the same as at the FT232H pins.
             Replies are awaited for 60 s by default, because the simulation covers only 15 to
             25 us of board time per second in our runs.
============ ======================================================================================

No FT232H is attached to the machines that run CI. The ``ft232h`` transport is therefore tested
only against a stand-in for pyftdi's ``Ftdi`` object, which checks the order and arguments of the
setup calls and that bytes pass unchanged. Its timing against a real chip is untested.

Commands
--------

A register is named as in the register table (``LANE_MAP_3`` for entry 3 of an array) or given
as a host address. Lanes are numbered as in *Lanes*, logical lanes 0 to 11 and physical lanes 0 to
12 with 12 the spare.

=================================== ==============================================================
Command                             Action
=================================== ==============================================================
``identity``                        reads ``IDENTITY`` and checks it
``status``                          PLL locks, domains in reset, the sequencer, every link's
                                    training, lock, presence in the last frame, tap, word and bit
                                    offset and error counters, the core counters, every logical
                                    lane's target, physical lane in use, lane frame count and last
                                    switch, ``REFUSED`` and the lanes in test
``read R``, ``write R V``           one register access
``burst R N``                       BURST_READ of ``N`` words from one address
``reset link|core|lane``            holds the domain in reset through ``SOFT_RESET``, releases it
                                    and waits until ``RESET_STATUS`` shows it running
``reset host``                      host reset command, then reads ``RESET_STATUS`` bit 11
``train [--restart]``               waits for the next training to end and shows every link's
                                    result. ``--restart`` resets the link domain first, so that
                                    the sequencer starts a train at once
``lane failover L [--to P]``        moves logical lane ``L`` to the spare (or ``P``)
``lane failback L``                 moves logical lane ``L`` back to physical lane ``L``
``lane swap A B``                   exchanges the physical lanes of two logical lanes through a
                                    free lane, in three switches
``trace arm|trigger|stop|status``   trace control, ``arm`` takes ``--pre``, ``--post`` and
                                    ``--match``
``trace dump``                      reads the window with one BURST_READ and decodes every entry
``scan LINKS [--sweep] [--taps]``   eye scan of each link (``all`` for 16), or with ``--sweep``
                                    what the link's next training sweep records, which is not yet
                                    an eye (see Tests)
``lane-test start LANES``           PRBS-7 on the physical lanes named, ``stop`` ends it.
                                    ``status`` lists the lanes in test or still leaving it
``lane-test error LANES``           one bit error in the next symbol of each lane named
``check-registers``                 reads every address, compares each register with its reset
                                    value and access in the table and every unlisted address with 0
``session``                         runs one command a line from standard input on one
                                    connection
=================================== ==============================================================

Each lane map command first waits up to 2 s for the new physical lane to leave a test, then
writes ``LANE_MAP``, reads ``LANE_STATUS`` and, when ``REFUSED`` is set, clears it and fails.
Otherwise it polls ``SWITCH`` of the logical lane until the record names the new physical lane,
and reports the lane frame number ``n`` of the first lane frame on it. A switch is recorded with
the next lane frame of that logical lane, so the command waits up to ``--wait`` seconds (120 by
default) for traffic. A write back to the physical lane in use records nothing, and the command
then reports that no switch took place.

The eye of a link is the widest run of taps whose measured entries show no start-bit error,
bounded by measured taps. Its width is given in taps and in picoseconds at 25 ps per tap. Taps
that timed out (measured = 0) are shown blank and do not end the run, and their number inside the
eye is reported. Where no measured tap with errors lies beyond an end of the run, that edge is
unknown and the width is printed as a lower bound ("at least").

``status`` shows the unconfirmed mask of the last complete frame, read from ``UNCONFIRMED``. The
table marks each link, and the JSON output gives the mask as ``unconfirmed`` of the core and
``unconfirmed_mask`` of the links. A link has its bit set only when it was sent present and
unconfirmed, which happens in trains without gaps (*Specification*, Word correction).

Errors
------

Every reply status other than OK and every failed expectation ends the command with a named error
and a nonzero exit. In a ``session`` the first failure sets the exit code and the later lines
still run.

=============== ==== ===========================================================================
Error           Exit Cause
=============== ==== ===========================================================================
RocError        1    bad arguments or an unknown register name
LinkError       2    the transport gave fewer reply bytes than the command needs
DomainInReset   3    status DOMAIN_IN_RESET
Timeout         4    status TIMEOUT
BadCommand      5    status BAD_COMMAND
UnknownStatus   6    a status byte outside the protocol
Refused         7    ``REFUSED`` set by a lane map or lane test write, or a refused eye scan
WaitTimeout     8    a switch, scan or training not seen within ``--wait``
Mismatch        9    ``IDENTITY``, a register check or a read-back differs from what is expected
ScanIncomplete  10   an eye scan aborted by a training start, a link reset or ABORT, printed
                     with the taps graded before the abort
=============== ==== ===========================================================================

With ``--json`` an error prints ``{"error": NAME, "message": TEXT}``, with the partial result under
``"result"`` for an incomplete scan.

Simulated board
---------------

The simulated board is the top-level testbench with its host sequence replaced by a TCP server.
``tb/top/board_socket.cc`` serves one connection on 127.0.0.1 through DPI-C, and
``tb/top/board_bridge.sv`` moves every byte from the socket into the FT232H model's receive FIFO
and every byte that the FPGA writes back to the socket. The bridge polls the socket every 0.5 us
of simulated time and never blocks there, so the simulation keeps its speed. It waits for the host
only once, at 2 us after reset, so the first command finds the board just out of reset. Closing
the connection ends the run. The bench then writes one line per lane frame header seen at the pins
(physical lane, logical lane, train, frame, row, lane frame number, SOP time) to the file given by
``+board_lane_log``, and prints its own check counts. With ``+board_test_log`` it also writes the
PRBS-7 figures of its lane receivers, one line per physical lane (pattern starts, locks, lock
losses, bit errors, errors inserted, exits through K28.5, bits checked).

The bench's own lane test driver is idle on the board. The bridge therefore follows the design's
test enables to tell the lane receivers which lanes carry PRBS-7, and counts an error as inserted
when the design takes a ``LANE_ERROR`` bit for a lane in test. It does so through hierarchical
references, so a gate-level build has no board.

The scenario ``tests/cases/host_board.scn`` has 64 trains of ``M = 16``, five frames each with 1,000
idle slots between frames, so lane frames leave every 36 us of a readout and trains keep running
while the host talks. Link 5 sends all-zero words for 50 slots of frame 1 in train 1, which a
locked link reads as idle, so it keeps lock and misses that frame. Link 3 loses lock to start-bit
errors in train 2. The bench's own checks against the reference model still run, but a host that moves lanes
or scans a link changes what the model expects, so those counts are printed and not judged.

::

   make tb                                       # builds build/tb/top_m16_f5/tb_roc_top
   build/tb/top_m16_f5/tb_roc_top +scenario=tests/cases/host_board.scn +board_port=0 > board.log &
   grep 'board listening' board.log              # board listening on port 40123
   roc-host --transport sim --port 40123 session < commands.txt

``+board_port=0`` picks a free port. ``+board_wait_s=N`` sets how long the bench waits for the
host (120 s by default).

Tests
-----

``make registers`` (its own CI stage) checks the register table. ``make host-test``
(``scripts/host_tests.sh``, the ``host`` stage of CI) runs the unit tests and three board runs
side by side, each a testbench process on the short-frame build that the ``tb`` stage made. The
first checks the commands on a board just out of reset, the second follows trains 1 to 3 of the
scenario, and the third measures the eye of link 10 in train 0. The tests run with an empty home
directory and use only the loopback address.

================================= ===============================================================
Check                             Expected
================================= ===============================================================
``scripts/registers.py``          the register tables of *Interface*, *Link domain* and *Lanes*
                                  and the host address ranges agree with the register table, the
                                  RTL decodes exactly the listed addresses, ``roc_host``'s copy of
                                  the table is current
Same, TRACE_PRE moved to 0xAB     fails on the RTL check
Protocol and stand-in tests       framing, statuses as named errors, trace decoding, eye width,
                                  FT232H setup sequence, the unconfirmed mask of ``status`` per
                                  link and whole from a scripted ``UNCONFIRMED`` of 0x0120
``check-registers`` after reset   every register holds its reset value, RW registers read back
                                  two patterns, read-only ones ignore a write, unlisted addresses
                                  read 0, and a table entry with a wrong reset value or access
                                  fails
Protocol statuses                 BAD_COMMAND consumes one byte, DOMAIN_IN_RESET while the core
                                  is held, exit code 3 from the command line
Resets and training               each soft reset and the host reset, then a training of all 16
                                  links with ``D`` equal to 10 word offsets plus the bit offset
Lane test                         spare lane in test and an inserted error, a write naming lane 3
                                  refused as a whole, the test stopped. The bench's PRBS-7
                                  checker on the spare saw one pattern start, no lock loss,
                                  exactly the one inserted bit error and one exit through K28.5,
                                  and no other lane left 8b/10b
Link status after the dropout     a trace of train 1 has a frame end without link 5 and ends
                                  with all 16 links, and after its readout every link is locked
                                  with no lock loss or start-bit error, present and confirmed
                                  in the last frame (``UNCONFIRMED`` 0), with 10 frames and no
                                  drop in the core
Trace of train 2                  5 frame starts and 5 frame ends, the first with all 16 links,
                                  every link lost event names link 3, a frame end without link 3,
                                  link 3 locked again later, times in order, none lost
Lane switches                     failover of lane 7, a lane test of physical lane 7 with one
                                  inserted error, failback once the lane has left its test, swap
                                  of 3 and 6 through the spare, then a refused map write
Eye of the training sweep         link 10 in the first training, all 128 taps written and
                                  measured, width in taps and 25 ps per tap
Sweep eye against the ASIC model  listed miss, see below
Eye scan in a readout             link 10 scanned from the start of a readout. Every measured
                                  tap more than two taps from an edge of the ASIC model's eye is
                                  open inside it and shows errors outside. A complete eye holds
                                  the tap in use, is at most a bit plus a tap wide and, with both
                                  edges measured, at least a bit less the jitter and two taps. An
                                  aborted scan (exit code 10) has its taps written in order from
                                  0. The next training gives the same tap and word offset as
                                  before
Lane decoder log                  at the pins every recorded lane frame is the first of its
                                  logical lane on the new physical lane, and the PRBS-7 checker
                                  of lane 7 saw one pattern start, no lock loss, exactly the one
                                  inserted bit error and one exit through K28.5
================================= ===============================================================

The sweep eye is a listed miss. The eye should hold the tap in use and be at most one bit
(2,857 ps) plus a tap wide, and where neither end of the delay line cuts it, at least one bit less
the scenario's jitter and two taps. The training sweep records at each tap the errors of the phase
that passes there, not of the locked phase, so every tap reads error-free and the eye spans all
128 taps (3,200 ps). The sweep therefore does not yet give an eye. The test of the miss passes
while this check fails on its width bound, and fails once the sweep gives a real eye.

The scan check takes the lower edge of the eye from the ASIC model. Its eye is one bit less the
scenario's jitter wide, and training places the tap in use ``t`` at the centre of the eye, or of
the part of it below tap 127 where the line cuts it. The edge therefore lies half an eye below
``t``, or at ``2t - 127`` for a cut eye.

The short-frame build runs the scan with 16 words a tap and a time-out of 64 slots. Its readout
of five frames of ``M = 16`` holds 1,280 pixel words per link, so the scan ends within one readout,
but the taps that fall into the gaps between frames and after the last frame time out. The edges
of the eye are then often unmeasured, and the eye is reported as at least its measured width.
Timeouts of the byte protocol cannot be provoked on the board, because every port answers, so the
TIMEOUT status is checked only against a scripted byte stream.

Examples
--------

The outputs below come from the simulated board. ``host/examples.py`` runs the commands on one
board run and writes their output into this guide and into *Bring-up*, so they are regenerated
rather than edited. The transport options are left out of the command lines.

.. example: identity

::

   $ roc-host identity
   IDENTITY 0x524f4301, version 1

.. example: raw

::

   $ roc-host write SCRATCH 0x12345678
   SCRATCH = 0x12345678
   $ roc-host read SCRATCH
   SCRATCH = 0x12345678
   $ roc-host burst TRACE_PRE 3
       0 0x00001000
       1 0x00001000
       2 0x00001000

.. example: domain-in-reset

::

   $ roc-host write SOFT_RESET 2
   SOFT_RESET = 0x00000002
   $ roc-host read TRAIN
   roc-host: DomainInReset: DomainInReset on READ 0x80
   $ roc-host write SOFT_RESET 0
   SOFT_RESET = 0x00000000

Status after the readout of train 1, in which link 5 missed frame 1. Link 5 is present again
and counts no error, and the core counts from the core reset above.

.. example: status

::

   $ roc-host status
   PLL A locked, lost since clear, PLL B locked, lost since clear
   domains in reset: none, soft reset bits 0x0
   sequencer readout, 2 trains started
   link  trained  locked  present  unconfirmed  tap  word  bit  errors  losses  realigned
   0     yes      yes     yes      no           56   7     2    0       0       0
   1     yes      yes     yes      no           70   7     3    0       0       0
   2     yes      yes     yes      no           77   7     4    0       0       0
   3     yes      yes     yes      no           84   7     5    0       0       0
   4     yes      yes     yes      no           91   7     6    0       0       0
   5     yes      yes     yes      no           34   7     6    0       0       0
   6     yes      yes     yes      no           41   7     7    0       0       0
   7     yes      yes     yes      no           48   7     8    0       0       0
   8     yes      yes     yes      no           56   7     9    0       0       0
   9     yes      yes     yes      no           55   8     0    0       0       0
   10    yes      yes     yes      no           67   8     1    0       0       0
   11    yes      yes     yes      no           75   8     2    0       0       0
   12    yes      yes     yes      no           83   8     2    0       0       0
   13    yes      yes     yes      no           90   8     3    0       0       0
   14    yes      yes     yes      no           33   8     3    0       0       0
   15    yes      yes     yes      no           40   8     4    0       0       0
   core: train 0, 5 frames, 0 dropped, 0 abandoned, present 0xffff, unconfirmed 0x0000, 5 frames a train
   lane  target  in use  lane frames  last switch
   0     0       0       28           -
   1     1       1       28           -
   2     2       2       28           -
   3     3       3       28           -
   4     4       4       26           -
   5     5       5       26           -
   6     6       6       26           -
   7     7       7       26           -
   8     8       8       26           -
   9     9       9       26           -
   10    10      10      26           -
   11    11      11      26           -
   REFUSED clear, lanes in test: none

The trace of train 2, armed before its training:

.. example: trace-arm

::

   $ roc-host trace arm --pre 0 --post 8191
   trace armed, 0 entries, trigger at 0, 0 lost

.. example: trace-dump

::

   $ roc-host trace stop
   trace done, 132 entries, trigger at 0, 0 lost
   $ roc-host trace dump
   trace done, 132 entries, trigger at 0, 0 lost
       0      56811 11 frame start          started 0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15
       1      57176 12 frame end            completed 0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15
       2      57180 21 half take            
       3      57257 41 lane frame commit    lanes 4
       4      57262 41 lane frame commit    lanes 5
       5      57267 41 lane frame commit    lanes 6
       6      57270 41 lane frame commit    lanes 3,9,10
       7      57271 41 lane frame commit    lanes 1,2,7,11
       8      57274 41 lane frame commit    lanes 8
       9      57275 41 lane frame commit    lanes 0
      10      57339 41 lane frame commit    lanes 4
      11      57345 41 lane frame commit    lanes 5
      12      57347 41 lane frame commit    lanes 3,9,10
      13      57348 41 lane frame commit    lanes 1,2,11
      14      57350 41 lane frame commit    lanes 6
      15      57355 41 lane frame commit    lanes 7
      16      57358 41 lane frame commit    lanes 8
      17      57359 41 lane frame commit    lanes 0
      18      57407 41 lane frame commit    lanes 1
      19      57413 41 lane frame commit    lanes 2
   ...
     126      64535 41 lane frame commit    lanes 0
     127      64600 41 lane frame commit    lanes 9,10,11
     128      64601 41 lane frame commit    lanes 1,2,3
     129      64611 41 lane frame commit    lanes 8
     130      64612 41 lane frame commit    lanes 0
     131      64615 22 half release         conflicts 729

Lane switches in the readout of train 3:

.. example: failover

::

   $ roc-host lane failover 7
   logical lane 7 -> physical lane 12: switched, first lane frame 7 on physical lane 12
   $ roc-host lane-test start 7
   lanes in test: 7 (LANE_TEST 0x0080)
   $ roc-host lane-test error 7
   lanes in test: 7 (LANE_TEST 0x0080)
   $ roc-host lane-test stop
   lanes in test: none (LANE_TEST 0x0000)
   $ roc-host lane failback 7
   logical lane 7 -> physical lane 7: switched, first lane frame 43 on physical lane 7
   $ roc-host lane swap 3 6
   logical lane 3 -> physical lane 12: switched, first lane frame 99 on physical lane 12
   logical lane 6 -> physical lane 3: switched, first lane frame 138 on physical lane 3
   logical lane 3 -> physical lane 6: switched, first lane frame 3 on physical lane 6

An eye scan of link 10, started with a readout. Taps in the gaps between frames and after the
last frame time out unmeasured (blank), so the upper edge of the eye is not measured.

.. example: scan

::

   $ roc-host scan 10
   link 10 (scan): eye of at least 90 taps, 2250 ps, taps 19 to 108, 53 of 128 taps measured, 42 unmeasured inside
     |35697              ............              ............              ............              ............                   |

.. example: lane-test

::

   $ roc-host lane-test start 12
   lanes in test: 12 (LANE_TEST 0x1000)
   $ roc-host lane-test error 12
   lanes in test: 12 (LANE_TEST 0x1000)
   $ roc-host lane-test start 3,12
   roc-host: Refused: LANE_TEST 0x1008 refused (a lane is a target or still in use)
   $ roc-host lane-test stop
   lanes in test: none (LANE_TEST 0x0000)
