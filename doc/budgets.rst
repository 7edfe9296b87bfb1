External interface timing budgets
=================================

The board has four timed interfaces: the 16 ASIC links, the ASIC clock and command pairs, the 13
output lanes with their forwarded clock, and the FT232H FIFO. Each budget below is a table in
picoseconds or nanoseconds. A figure marked *assumed* is not yet backed by a data sheet, a board
measurement or a routed report, and must be replaced when it is.

ASIC links
----------

The 175 MHz ASIC clock pair is the reference of the board's clock multiplier, which gives the
ASICs a 700 MHz ADC clock, and the links run at half of it. Every link is therefore
frequency-locked to ``eclk_link`` and only its phase is unknown (an assumed relation, see the
specification, section Clock relation). Each receiver captures its link with IDDRX2F on both
edges of ``eclk_link`` and centres the sampling point in the eye with its own DELAYF during
training, so the static skew of the board and of the ASIC outputs drops out. What remains must fit
in one unit interval until the next training.

================================================ ========= =========
Item                                             ps        Status
================================================ ========= =========
Unit interval at 350 Mb/s                        2,857
ASIC output jitter, peak to peak                 300       assumed
Clock multiplier jitter passed to the links      200       assumed
PLL A jitter on ``eclk_link``, peak to peak      200       assumed
IDDRX2F setup plus hold window                   400       assumed
DELAYF step, half of one 25 ps tap               13        assumed
Drift between trainings (75 ms readout)          200       assumed
Intersymbol interference and crosstalk           300       assumed
Margin                                           1,244
================================================ ========= =========

The margin leaves about 620 ps on each side of the sampling point. The DELAYF range of 128 taps
(3.2 ns at the assumed step) covers more than one unit interval, so training always finds a whole
eye.

ASIC clock and command pairs
----------------------------

Both pairs leave through ODDRX2F on ``eclk_link`` in the same bank, so their skew at the pins is
small. The command carries one bit per 87.5 MHz cycle (11.43 ns, two periods of the ASIC clock).
The clock pair is driven with 0, 1, 0, 1 per link cycle, D0 first, so both rising edges of the
ASIC clock in a command bit lie at least 2.86 ns from a transition, whichever one the ASIC uses.
The first rising edge comes 2.86 ns after the transition that starts the bit and the second
2.86 ns before the transition that ends it.

================================================ ========= =========
Item                                             ns        Status
================================================ ========= =========
Command bit                                      11.43
Transition to nearest rising edge                2.86
ODDRX2F skew between the pairs                   0.16      data sheet figure for GDDRX2 output,
                                                           assumed to hold at 175 MHz
Board skew between the pairs                     0.20      assumed
Jitter of the clock pair, peak to peak           0.20      assumed
ASIC command setup time                          1.00      assumed
ASIC command hold time                           1.00      assumed
Setup margin                                     1.30
Hold margin                                      1.30
================================================ ========= =========

Each margin is the 2.86 ns from a transition to the nearest rising edge less the skews, the jitter
and the setup or hold time (1.56 ns). The setup margin holds at the first edge and the hold margin
at the second. The other two margins are 7.01 ns, setup at the second edge and hold at the first.
The clock pair itself must meet the input requirement of the board's clock multiplier, whose
jitter tolerance is not yet known.

Lanes and lane clock
--------------------

The 13 lanes and ``lane_clk`` leave through ODDRX2F on ``eclk_lane`` at 600 Mb/s. ``lane_clk``
carries the pattern 1, 0, 1, 0 and is edge-aligned with the data, so the receiver delays it by a
quarter of its period or samples with its own recovered phase. The budget is the data valid window
at the receiver around its sampling point.

================================================ ========= =========
Item                                             ps        Status
================================================ ========= =========
Unit interval at 600 Mb/s                        1,667
ODDRX2F clock to data skew, GDDRX2 aligned       320       data sheet figure of +/-160 ps,
                                                           assumed to hold at 300 MHz
Edge clock skew across banks 2 and 3             100       assumed
PLL B jitter on ``eclk_lane``, peak to peak      150       assumed
Board skew between a lane and the lane clock     200       assumed, +/-100 ps
Receiver setup plus hold                         400       assumed
Intersymbol interference                         200       assumed
Margin                                           297
================================================ ========= =========

The margin of about 150 ps on each side is thin, so the receiver should train its own sampling
phase per lane. The lane framing lets it do so, because every lane sends K28.5 commas between
lane frames.

FT232H FIFO
-----------

The FT232H drives ``usb_clk`` (CLKOUT, 60 MHz) and launches RXF#, TXE# and read data on its
rising edge. It samples RD#, WR#, OE#, SIWU# and write data on the next rising edge. ``usb_clk``
enters the FPGA on PCLKT1_0 and reaches every register through the primary clock network.

Every FT232H pin is registered in its own I/O cell: the input registers of the data bus, RXF# and
TXE#, the output registers of the data bus, RD#, WR#, OE# and SIWU#, and one tristate register per
data pin. Each input passes a DELAYG of 99 taps before its register: the 59 taps that nextpnr
uses for the SCLK_ZEROHOLD mode, and 40 more, because the FT232H may change its outputs 0 ns after
its clock edge. The FPGA side of the budget is given by the I/O register figures of *ECP5 and
ECP5-5G Family Data Sheet*, section External Switching Characteristics, General I/O Pin Parameters
using the primary clock without PLL, speed grade 8. They are taken from the clock pin to the data
pin, so the clock insertion delay and the routing inside the FPGA are part of them and no routed
figure is needed. We could not open that data sheet here, so its figures and the delay step stay
marked assumed. The FT232H figures are read from *FT232H Single Channel Hi-Speed USB to
Multipurpose UART/FIFO IC* data sheet, version 2.1, Table 4.1, FT245 Synchronous FIFO Interface
Signal Timings (t4 to t15).

================================================ ========= =========
Figure                                           ns        Status
================================================ ========= =========
Clock period (t1)                                16.67     data sheet
FT232H clock to RXF#, TXE#, read data; OE# to    0.00 to   data sheet, t4, t5, t6, t11
read data (t4, t5, t6, t11)                      9.00
FT232H setup time of OE#, RD#, WR#, write data   7.50      data sheet, t7, t9, t12, t14;
(t7, t9, t12, t14)                                         SIWU# taken the same
FT232H hold time of the same (t8, t10, t13, t15) 0.00      data sheet
FT232H OE# high to data released                 9.00      assumed, no figure in the table,
                                                           taken as the turn-on time t6
FPGA tCO, PIO output register, maximum           5.40      assumed, ECP5 data sheet
FPGA tCO, PIO output register, minimum           1.00      assumed, the data sheet gives
                                                           no minimum
FPGA tSU, PIO input register                     0.00      assumed, ECP5 data sheet
FPGA tH, PIO input register                      2.70      assumed, ECP5 data sheet
FPGA tSU_DEL, input register with input delay    1.20      assumed, ECP5 data sheet
FPGA tH_DEL, input register with input delay     0.00      assumed, ECP5 data sheet
DELAYG step                                      0.025     assumed
40 added delay taps                              1.00      40 x 0.025, assumed
CLKOUT board delay to the FPGA                   0.50      assumed
Board delay of every other signal                0.50      assumed
================================================ ========= =========

A CLKOUT edge reaches the FPGA clock pin 0.50 ns after it leaves the FT232H. Inputs are referred
to the FPGA clock pin and outputs to the FT232H clock pin. Each turnaround is taken at the pin
where it is tightest. The 40 added taps move the input window later by 1.00 ns, which adds to the
setup requirement and takes from the hold requirement.

================================================ ========= =========
Path                                             Margin ns Derivation
================================================ ========= =========
Output setup (FPGA to FT232H)                    2.77      16.67 - (0.50 + 5.40 + 0.50) - 7.50
Output hold                                      2.00      0.50 + 1.00 + 0.50 - 0.00
Input setup, with the input delay                5.47      16.67 - (9.00 + 0.50 - 0.50) - (1.20
                                                           + 1.00)
Input hold, with the input delay                 1.00      (0.00 + 0.50 - 0.50) - (0.00 - 1.00)
Input hold, zero-hold delay only                 0.00      (0.00 + 0.50 - 0.50) - 0.00
Input hold, without the input delay              -2.70     (0.00 + 0.50 - 0.50) - 2.70
Turnaround, FPGA released before FT232H drives   12.27     (16.67 + 1.00 + 0.50) - (5.40 + 0.50)
Turnaround, FT232H released before FPGA drives   2.27      (16.67 + 1.00) - (5.40 + 0.50 + 9.00
                                                           + 0.50)
================================================ ========= =========

The input hold needs the input delay, so every input goes through its DELAYG. Both turnarounds
leave one whole clock between the two drivers. After a write the bridge releases the bus at one
edge and lowers OE# at the next, and the FT232H may drive from the moment it sees OE# low, so the
FPGA must have let go within a clock and the output tCO. After a read OE# rises at one edge and
the bridge drives from the next, so the FT232H must let go within a clock less OE# tCO and the
board. The tristate register releases with the output register's tCO, which we assume for the
time to high impedance as well.

nextpnr does not check the I/O cells against external figures, so the margins rest on the
placement alone. ``scripts/check_constraints.py`` fails unless every FT232H pin has its register
with ``syn_useioff``, alone on its pin, and every input its DELAYG of 99 taps, and nextpnr stops
with an error when such a register cannot be packed into its IOLOGIC. The packing of the release
run is recorded in *FT232H I/O registers* under ``runs/``.

A third PLL that regenerates ``usb_clk`` with its insertion delay cancelled was the other way to
close this budget. We did not take it. The I/O registers close every margin without it, and
their figures do not change from one route to the next. A PLL would lose lock whenever the
FT232H stops CLKOUT during a USB suspend or reset, so the host domain would have to wait for the
PLL to lock again after every stop, and the fabric registers behind it would still depend on
routed delays. It would also take the third of the four PLLs.
