Bring-up
========

This note is the first-power sequence of a board with the concentrator, done with ``roc-host``
over the FT232H. Each step reads what the step before set up, so we stop at the first step that
fails. The outputs shown come from the simulated board (*Host program*, Simulated board), which
runs the short-frame build with five frames of ``M = 16`` and a train period of 60,000 link cycles.
They are not typed in. ``host/examples.py`` runs the commands on one board run and writes their
output into this note, so a change of the design or of ``roc-host`` is followed by running it
again. On the board the table's own values apply (``TRAIN_PERIOD`` 8,750,000 and ``FRAMES`` 640).

Before power
------------

* The FT232H EEPROM must select the 245 FIFO mode for channel A. A new FT232H starts in UART mode,
  and the transport cannot then enter synchronous FIFO mode.
* The sensor connector carries all 16 links and the ASIC clock and command pairs, and the output
  connector the 13 lanes and the forwarded clock (*Pin and bank plan*).
* ``reset_n`` is held low until the supplies are up. Its release starts the PLLs and, through them,
  every domain reset.

Host port and registers
-----------------------

The host domain runs on CLKOUT of the FT232H alone, so it answers before any PLL locks.
``identity`` proves the FIFO path in both directions.

.. example: identity

::

   $ roc-host identity
   IDENTITY 0x524f4301, version 1

``check-registers`` then reads all 256 addresses once the domains are out of reset. Every register
must hold its reset value, read-write registers must read back two patterns, read-only ones must
ignore a write and unlisted addresses must read 0. On the board it is run with no parameters,
since the table's defaults are the full-size values.

.. example: registers

::

   $ roc-host check-registers --parameter TRAIN_PERIOD=60000 --parameter FRAMES=5
   address  name              check     read        reset       result
   0x00     IDENTITY          value     0x524f4301  0x524f4301  ok
   0x01     SCRATCH           write     0x00000000  0x00000000  ok
   0x02     SOFT_RESET        value     0x00000000  0x00000000  ok
   0x03     RESET_STATUS      status    0x00000f00              ok
   0x04     PLL_STATUS        status    0x00000303              ok
   0x40     CONTROL           value     0x00000001  0x00000001  ok
   0x41     PERIOD            value     0x0000ea60  0x0000ea60  ok
   0x42     NOMINAL           write     0x00000000  0x00000000  ok
   0x43     SELECT            write     0x00000000  0x00000000  ok
   0x44     LINK_STATUS       status    0x00001400              ok
   0x45     LINK_ERRORS       status    0x00000000              ok
   0x46     LINK_LOCK         status    0x00000000              ok
   ...
   0xfd     0xfd              unlisted  0x00000000  0x00000000  ok
   0xfe     0xfe              unlisted  0x00000000  0x00000000  ok
   0xff     0xff              unlisted  0x00000000  0x00000000  ok
   256 passed, 0 failed

A DOMAIN_IN_RESET answer from every link, core or lane address means that PLL A or B is not
locked (``status`` shows which) or that ``SOFT_RESET`` holds the domain.

.. example: domain-in-reset

::

   $ roc-host write SOFT_RESET 2
   SOFT_RESET = 0x00000002
   $ roc-host read TRAIN
   roc-host: DomainInReset: DomainInReset on READ 0x80
   $ roc-host write SOFT_RESET 0
   SOFT_RESET = 0x00000000

Links
-----

The sequencer starts the first train as soon as the link domain leaves reset. ``train`` waits for
the end of a training and lists every link. Each link must be trained and locked. The delay ``D``
(word offset times 10 plus bit offset) of the links differs by the skew of their cables and ASICs.
``status`` after the first readouts must show every link locked and present, with no lock loss
and no start-bit error.

Where the ASICs' gaps between frames are fixed, their frame period goes into ``FRAME_PERIOD``
before the next train (``roc-host write FRAME_PERIOD 4136`` for 4,096 pixels and 40 idle words).
The core then keeps every frame of a train on the ASICs' grid through a dropout of all links
(*Specification*, Set frame period). The value must be exact, so we read it off the trace of a
train without it, as the distance between two frame starts.

.. example: train

::

   $ roc-host train --restart
   PLL A locked, PLL B locked
   domains in reset: none, soft reset bits 0x0
   sequencer readout, 1 trains started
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
   10    yes      yes     no       no           67   8     1    0       0       0
   11    yes      yes     yes      no           75   8     2    0       0       0
   12    yes      yes     yes      no           83   8     2    0       0       0
   13    yes      yes     yes      no           90   8     3    0       0       0
   14    yes      yes     yes      no           33   8     3    0       0       0
   15    yes      yes     yes      no           40   8     4    0       0       0
   core: not read
   lanes: not read

In the simulated train 1, link 5 sends all-zero words for 50 slots of frame 1. A locked link reads
them as idle words, so it keeps lock, counts no error and is present again from the next frame.
The dropout shows only in the trace, as a frame end without the link (see Trace below).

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

The eye of each link is then measured with ``scan``. The receiver grades a tap on pixel words
only, so a scan must run while the ASICs read out, and the link is missing from every frame until
the scan ends. At full size a frame brings 4,096 words per link, so the 128 taps of 64 words take
about two frames. The short-frame build grades 16 words a tap and gives up after 64 slots, so its
scan below ends within one readout, but the taps after the last frame time out and leave the upper
edge of the eye unmeasured.
``scan --sweep`` is not used for bring-up, because the training sweep grades each tap at the phase
that passes there and so shows every tap open (*Host program*, Tests).

.. example: scan

::

   $ roc-host scan 10
   link 10 (scan): eye of at least 90 taps, 2250 ps, taps 19 to 108, 53 of 128 taps measured, 42 unmeasured inside
     |35697              ............              ............              ............              ............                   |

Lanes
-----

At first every logical lane is mapped to its own physical lane and the spare (lane 12) is idle.
Only a lane that no logical lane targets or still uses can be put in test, so we walk the PRBS-7
test through the lanes via the spare:

1. ``lane-test start 12``, check the spare at the receiver, insert an error with
   ``lane-test error 12`` and see it counted, then ``lane-test stop``.
2. ``lane failover L`` moves logical lane ``L`` to the spare, and ``lane-test start L`` tests its
   own physical lane in the same way.
3. ``lane-test stop`` and ``lane failback L`` return the lane.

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

A refused request sets ``REFUSED``. The commands clear it and report the error, so the next step
starts clean.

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

Trace
-----

Finally the trace capture confirms that frames start and end with every link and that no event is
lost. We arm it before a train and stop it after the readout.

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
