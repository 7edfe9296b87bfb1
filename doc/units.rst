Unit boundaries
===============

The design is split into the concentrator core, written as ASIC source, and the FPGA shell around
it. This note gives the ports between units. Data formats are in the specification, and shared
constants and types are in ``rtl/core/roc_pkg.sv``. All resets are active low and synchronous to
the clock named with the port. Every ``_n`` reset is already synchronized by the clocking block.

Hierarchy
---------

======================= ==================== ================================================
Module                  Domain               Contains
======================= ==================== ================================================
``roc_top``             all                  clocking, pads, the units below
``roc_clocking``        ref, all             PLL A and B, edge clocks, dividers, resets
``roc_link_domain``     link, core           16 receivers, word timer, sequencer, ASIC command
                                             and clock, 16 speed bridges
``roc_core``            core, lane           frame alignment, buffers, crossbar, lanes
``roc_frame_store``     core                 aligner, half handoff, 16 writers, 64 RAMs
``roc_crossbar``        core                 12 read engines, per-bank arbiters, read muxes
``roc_lanes``           core, lane           12 slot buffers, framers, lane map, 13 encoders
``roc_lane_tx``         lane                 13 gearboxes and ODDRX2F, lane clock
``roc_host``            host, core, others   USB FIFO bridge, register bus, trace capture
======================= ==================== ================================================

Wrappers
--------

The core instantiates memories, clock gates and dividers only through these wrappers. Their FPGA
versions are in ``rtl/wrap``.

``roc_sram_2p #(DEPTH, WIDTH, BYTES, OUTREG)`` is a simple dual-port RAM with a write port and a
read port on separate clocks. A byte enable covers ``WIDTH / BYTES`` bits. Read data appear one
cycle after ``rd_en``, or two with ``OUTREG = 1``, and hold while ``rd_en`` is low. The FPGA
version supports 512 x 36 with 4 byte lanes (one DP16KD in its 36-bit mode, connected as Yosys
connects an inferred memory of that shape), 1,024 x 18 (one DP16KD) and 1,024 x 36 (two DP16KD).

============== ===== ==========================================
Port           Dir   Notes
============== ===== ==========================================
wr_clk         in
wr_en          in
wr_byte_en     in    ``BYTES`` bits
wr_addr        in    ``$clog2(DEPTH)`` bits
wr_data        in    ``WIDTH`` bits
rd_clk         in
rd_en          in
rd_addr        in
rd_data        out
============== ===== ==========================================

``roc_clock_gate`` has ports ``clk_i``, ``enable_i``, ``clk_o`` and ``enable_o``. Logic behind it
is written ``always_ff @(posedge clk_o) if (enable_o)``. On the FPGA ``clk_o`` is ``clk_i`` and
``enable_o`` is ``enable_i``, so the gate becomes a clock enable.

``roc_clock_divider #(PULSES, PERIOD)`` has ports ``clk_i``, ``rst_ni``, ``clk_o`` and
``enable_o``. On the FPGA ``clk_o`` is ``clk_i`` and ``enable_o`` is high in ``PULSES`` of every
``PERIOD`` cycles. The lane symbol strobe is ``PULSES = 2``, ``PERIOD = 5``, high in cycles 0 and 2
of each period, counted from reset release.

Common blocks
-------------

``roc_crossing_reset`` gives each side of a clock crossing its own reset and ready.

============== ===== ====================================================================
Port           Dir   Notes
============== ===== ====================================================================
clk_a, rst_a_n in    side A clock and domain reset
clk_b, rst_b_n in    side B clock and domain reset
a_rst_n        out   clk_a, resets side A of the crossing while either domain is in reset
a_ready        out   clk_a, side A may transfer
b_rst_n        out   clk_b
b_ready        out   clk_b
============== ===== ====================================================================

A reset of either domain drops both readies and clears both sides of the crossing. A ready rises
only when both sides are out of reset and each has seen the other leave reset.

``roc_async_fifo #(WIDTH, DEPTH)`` is a Gray-pointer FIFO built on ``roc_sram_2p`` and
``roc_crossing_reset``. Its read side shows the head entry (``rd_valid``, ``rd_data``) and
``rd_en`` pops it. ``wr_ready`` is low when full or when the crossing is down.

Link domain to core
-------------------

``roc_link_domain`` ends at the read side of the speed bridges, in the core clock.

================ ===== ===================== =================================================
Port             Dir   Clock                 Notes
================ ===== ===================== =================================================
bridge_valid     out   clk_core              16 bits, head entry present
bridge_entry     out   clk_core              16 x ``bridge_entry_t``
bridge_pop       in    clk_core              pops all 16, only when all are valid
================ ===== ===================== =================================================

Core to lanes
-------------

``roc_core`` ends at the 10-bit code groups of the 13 physical lanes. ``lane_symbol`` changes only
in a cycle with ``lane_symbol_enable`` high, which is the lane symbol strobe.

Frame store to crossbar
-----------------------

Images are handed over in order, one at a time.

================= ===== ==================================================================
Port              Dir   Notes
================= ===== ==================================================================
image_valid       out   a FULL half waits for the crossbar
image_half        out   its half
image_train       out   16 bits
image_frame       out   16 bits
image_present     out   16-bit present mask
image_unconfirmed out   16-bit mask of present links not yet confirmed after a search
image_overrun     out   overrun flag for every lane frame of the image
image_take        in    pulse, FULL to READING
image_release     in    pulse, READING to FREE
image_abandon     in    pulse with ``image_release`` when a lane reset cut the copy
fb_rd_half        in    half being read
fb_rd_en          in    16 x 2, per link and RAM of the half
fb_rd_addr        in    16 x 2 x 9 bits
fb_rd_data        out   16 x 2 x 36 bits, ``FB_READ_LATENCY`` cycles after ``fb_rd_en``
copy_valid        out   pulse at each release
copy_cycles       out   core cycles from the frame end to the release
================= ===== ==================================================================

Crossbar to lanes
-----------------

One set per logical lane, in the core clock.

================ ===== ==================================================================
Port             Dir   Notes
================ ===== ==================================================================
lanes_up         out   lane side out of reset and acknowledged; a fall cuts the image
slot_ready       out   12 bits, the lane's current write slot is free; stays high until
                       ``slot_commit`` unless ``lanes_up`` falls
slot_wr_en       in    12 bits
slot_wr_addr     in    12 x 8 bits, word in the slot, header words 0 to 2
slot_wr_data     in    12 x 36 bits
slot_commit      in    12 bits, pulse after the last write of a slot
================ ===== ==================================================================

Register ports
--------------

Registers are 32 bits wide. The host bridge owns the address decode and reaches each domain
through a register port in that domain's clock. ``addr[7:6]`` selects the domain (0 host, 1 link,
2 core, 3 lane), and the port carries ``addr[5:0]``.

================ ===== ==================================================================
Port             Dir   Notes
================ ===== ==================================================================
reg_req          in    one-cycle pulse, address and data held until ``reg_ack``
reg_write        in
reg_addr         in    6 bits
reg_wdata        in    32 bits
reg_ack          out   one-cycle pulse within 16 cycles of ``reg_req``
reg_rdata        out   valid with ``reg_ack``
================ ===== ==================================================================

Top level
---------

``roc_top`` has the parameters ``M`` (64), ``FRAMES`` (640 frames per train), ``TRAIN_PERIOD``
(8,750,000 link cycles, 100 ms), ``BURST_CYCLES`` (52,500, 0.6 ms) and ``TRAIN_LIMIT_CYCLES``
(43,750, 0.5 ms). Simulation shortens the last three.

============== ===== ================ =================================================
Port           Dir   IO_TYPE          Notes
============== ===== ================ =================================================
clk_ref        in    LVCMOS33         25 MHz board oscillator
reset_n        in    LVCMOS33         board reset, low active
link[15:0]     in    LVDS             ASIC data links, 350 Mb/s
asic_clk       out   LVDS             175 MHz ASIC clock pair
asic_cmd       out   LVDS             ASIC command pair
lane[12:0]     out   LVDS             600 Mb/s lanes, 12 is the spare
lane_clk       out   LVDS             300 MHz forwarded lane clock, edge-aligned
usb_clk        in    LVCMOS33         60 MHz CLKOUT of the FT232H
usb_data[7:0]  inout LVCMOS33
usb_rxf_n      in    LVCMOS33
usb_txe_n      in    LVCMOS33
usb_rd_n       out   LVCMOS33
usb_wr_n       out   LVCMOS33
usb_oe_n       out   LVCMOS33
usb_siwu_n     out   LVCMOS33
led[3:0]       out   LVCMOS33         status
============== ===== ================ =================================================

An LVDS port names the true pin of its pair. The complement pin is implied.
