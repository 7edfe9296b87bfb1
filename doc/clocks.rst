Clock and reset plan
====================

Two PLLs make every internal clock from the 25 MHz board oscillator. PLL A feeds the link edge
clock on the left side and the core clock, and PLL B feeds the lane edge clock on the right side.
Each edge clock is divided by two for its fabric clock. The host clock comes from the FT232H and
has no relation to the others. Every clock domain has its own reset, and every crossing between
domains is synchronized and reset from both sides.

Clocks
------

========== ========= ============================================= ====================================
Clock      Frequency Source                                        Drives
========== ========= ============================================= ====================================
clk_ref    25 MHz    board oscillator, PCLKT0_0 (A12)              both PLLs, reset and start-up logic
eclk_link  175 MHz   PLL A CLKOP through ECLKSYNCB, left side      IDDRX2F of the links, ODDRX2F of the
                                                                   ASIC clock and command
clk_link   87.5 MHz  CLKDIVF /2 of eclk_link                       receivers, word timer, sequencer,
                                                                   write side of the speed bridges
clk_core   50 MHz    PLL A CLKOS                                   core, trace, core registers
eclk_lane  300 MHz   PLL B CLKOP through ECLKSYNCB, right side     ODDRX2F of the 13 lanes and of the
                                                                   lane clock
clk_lane   150 MHz   CLKDIVF /2 of eclk_lane                       framers, CRC, encoders, lane map,
                                                                   gearboxes, lane registers
clk_host   60 MHz    FT232H CLKOUT on ``usb_clk``, PCLKT1_0 (D13)  USB FIFO bridge, host registers
========== ========= ============================================= ====================================

PLL settings
~~~~~~~~~~~~

Both PLLs take feedback from CLKOP, so the VCO runs at 25 MHz x CLKFB_DIV x CLKOP_DIV. The phase
of every output is zero (CPHASE is the divider minus one, FPHASE is 0).

===== ======== ========= ========= ========= ======== ================== ===========
PLL   CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV VCO      CLKOP              CLKOS
===== ======== ========= ========= ========= ======== ================== ===========
A     1        7         4         14        700 MHz  175 MHz, eclk_link 50 MHz, core
B     1        12        2         unused    600 MHz  300 MHz, eclk_lane unused
===== ======== ========= ========= ========= ======== ================== ===========

Both VCOs are inside the 400 to 800 MHz range of the device, and the phase detector runs at
25 MHz. nextpnr places PLL A in the upper left corner and PLL B in the upper right corner, next
to the banks that their edge clocks serve.

Edge clock start-up
-------------------

An IDDRX2F or ODDRX2F moves data between its edge clock and the divided clock, so its internal
divider must start in step with the CLKDIVF. We follow the start-up order of the ECP5 high-speed
I/O guidance: the dividers leave reset while the edge clock is stopped at the ECLKSYNCB, and all of
them see the same first edge when it restarts. ``roc_edge_clock_start`` runs this sequence on
``clk_ref`` once per edge clock.

========= ===== ============= ==================== ====================================
Step      STOP  Divider reset Length               Next when
========= ===== ============= ==================== ====================================
WAIT_LOCK 0     1             64 clk_ref cycles    PLL lock held for the whole step
STOP      1     1             8 clk_ref cycles
RELEASE   1     0             8 clk_ref cycles
START     0     0             8 clk_ref cycles
READY     0     0                                  PLL lock lost, back to WAIT_LOCK
========= ===== ============= ==================== ====================================

Eight reference cycles are 320 ns, far longer than the few edge clock cycles that the ECLKSYNCB
needs to retime STOP. The divider reset also leaves ``roc_clocking`` as ``link_gearing_reset`` and
``lane_gearing_reset`` for the RST inputs of the gearing cells. The link domain takes
``link_gearing_reset`` to clear its command serializer, and with it the ODDRX2F of the ASIC clock
and command, while ``clk_link`` is stopped. The other gearing cells are reset by the domain
reset, which is released after the edge clock has restarted. A cell can then start one edge clock period away from the CLKDIVF. The links absorb
such an offset in training, while a lane would be shifted by two bits against its forwarded clock.

Resets
------

``reset_n`` and the three soft resets assert a domain reset at once. Each domain reset is released
by its own ``roc_reset_sync`` after two cycles of its clock, once everything it depends on is ready.

====== ========= ================================================ ==================================
Domain Clock     Asserted by                                      Released after
====== ========= ================================================ ==================================
ref    clk_ref   ``reset_n``                                      2 clk_ref cycles
host   clk_host  ``reset_n``, ``usb_clk`` lost, host reset        34 clk_host cycles after ``usb_clk``
                 command                                          is seen running, 32 after the command
core   clk_core  ``reset_n``, PLL A unlocked, soft reset core     PLL A lock settled (64 clk_ref
                                                                  cycles), then 2 clk_core cycles
link   clk_link  ``reset_n``, PLL A unlocked, soft reset link     link edge clock READY, then
                                                                  2 clk_link cycles
lane   clk_lane  ``reset_n``, PLL B unlocked, soft reset lane     lane edge clock READY, then
                                                                  2 clk_lane cycles
====== ========= ================================================ ==================================

A ref reset also resets both PLLs. After power-up the host leaves reset first, then the core when
PLL A has settled, then the link and lane domains when their edge clocks have been aligned
(about 24 reference cycles later). The soft resets are registers in the host domain, so a core or
lane reset never resets the bus that issued it. The host domain resets itself on the host reset
command once the reply has left, and it is held in reset while ``usb_clk`` is stopped, as given
in *Interface*, Host reset. ``roc_clocking`` releases only the board reset into ``clk_host``, and
``roc_host`` adds the other two sources. A clock that has stopped cannot clock a synchronizer, so
both sources assert the host reset asynchronously from flip-flops, and only the release waits for
``usb_clk``.

The reset requests are AND gates of flip-flop outputs (``reset_n`` apart). Such a gate can only
pulse low, and only when one of its inputs asserts a reset, so the domain is entering reset anyway.

Crossing resets
~~~~~~~~~~~~~~~

Every crossing is reset from both sides by ``roc_crossing_reset``. A reset of either domain
asserts the crossing reset of both sides at once, and each side releases it in its own clock.
Each side then raises its ready only when it has seen the other side leave reset, so no port
accepts a transfer while the logic behind it is in reset, and both pointers or handshake states
start together.

Status to the host
~~~~~~~~~~~~~~~~~~

``roc_clocking`` reports in ``clk_host``, through two flip-flops each:

============================ ==========================================================
Output                       Meaning
============================ ==========================================================
``pll_lock[0]``              PLL A locked and settled
``pll_lock[1]``              PLL B locked and settled
``domain_in_reset[0]``       link domain in reset
``domain_in_reset[1]``       core domain in reset
``domain_in_reset[2]``       lane domain in reset
============================ ==========================================================

Clock domain crossings
----------------------

Clocks from one PLL are treated as unrelated, so every crossing below has a synchronizer even
where the frequencies are locked.

============================== ================== ================================================
Crossing                       From, to           Synchronizer
============================== ================== ================================================
Speed bridges, 16              clk_link, clk_core ``roc_async_fifo``, Gray pointers through two
                                                  flip-flops, ``roc_crossing_reset``
Lane slot buffers, 12          clk_core, clk_lane ``roc_slot_buffer``, Gray slot counters through
                                                  two flip-flops. Its own reset handshake lets the
                                                  lane side finish a lane frame after a core
                                                  reset: ``core_alive`` and ``lane_up`` through two
                                                  flip-flops each (*Lanes*, Resets)
Link register port             clk_host, clk_link ``roc_register_crossing``, request and
                                                  acknowledge through two flip-flops, address
                                                  and data held until acknowledged
Core register port, trace      clk_host, clk_core same, the trace is read through this port
Lane register port             clk_host, clk_lane same
Link events                    clk_link, clk_core carried in the speed bridge entries
Core events into the trace     clk_core           none, the trace runs on clk_core
Lane switch events             clk_lane, clk_core toggle request and acknowledge through two
                                                  flip-flops, the event word held until taken
Gearing cells                  eclk, clk_link or  inside each IDDRX2F and ODDRX2F, aligned by the
                               clk_lane           edge clock start-up
Soft resets                    clk_host, domains  asynchronous assertion, release through
                                                  ``roc_reset_sync`` in the target clock
Board reset                    pad, every domain  ``roc_reset_sync`` per domain
Device reset of the lane map   pad, clk_ref,      ``roc_reset_sync`` on clk_ref, then on clk_lane,
                               clk_lane           so that it asserts while clk_lane is stopped
Reset requests                 clk_ref, domains   asynchronous assertion, release through
                                                  ``roc_reset_sync`` in the target clock
``usb_clk`` watch              clk_host, clk_ref  bit 2 of a 3-bit counter through two flip-flops,
                                                  changes at most every 4 host cycles (67 ns)
Host clock loss                clk_ref, clk_host  asynchronous assertion, release through
                                                  ``roc_reset_sync`` in clk_host
PLL lock                       PLL, clk_ref       two flip-flops in ``roc_edge_clock_start``
Edge clock STOP                clk_ref, eclk      retimed inside the ECLKSYNCB
Divider and gearing reset      clk_ref, eclk,     released only while the edge clock is stopped
                               clk_link
Status to the host             clk_ref and        two flip-flops in ``roc_clocking`` and two more
                               domains, clk_host  in ``roc_host``
Crossing resets                either side        ``roc_crossing_reset``, see above
============================== ================== ================================================

Timing of the crossings
~~~~~~~~~~~~~~~~~~~~~~~

nextpnr does not honour ``set_false_path``, and it does not time a path between two clock domains
against either clock. Each crossing path is therefore bounded by its routed delay instead. A Gray
pointer or a held handshake word is safe when that delay stays below the period of the receiving
clock, so that a value is never sampled across two changes of its source.
``scripts/crossings.py`` lists every net from a register on one clock to a register on another in
the routed design, grouped by the receiving synchronizer, with its worst delay, and fails if any
exceeds a bound of 3.33 ns. The bound is the period of ``eclk_lane`` and half the 6.67 ns period
of ``clk_lane``, the fastest fabric clock, so it holds for every receiving clock with room to spare.
The table and its worst net are in the record of the release place and route.
