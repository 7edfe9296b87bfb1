# puffbird-roc

FPGA prototype of a 16-link detector readout concentrator ASIC on an LFE5U-85F-8BG554. Sixteen
pixel ASIC links at 350 Mb/s are trained, aligned and deskewed, each frame of 65,536 pixels is
double-buffered in block RAM, read back in image pixel order through a crossbar, and sent over
twelve framed 8b/10b lanes at 600 Mb/s with a forwarded clock. A thirteenth lane stands by as a
spare and takes over a logical lane on a register write. The concentrator core is written as ASIC source, with its memories, clock gates and dividers
behind wrappers. The FPGA shell around it holds the I/O cells, clocking, link receivers, speed
bridges, trace capture and a 60 MHz FT232H host bridge.

## Status

Release 1.1 is commit `44d76a6`. The rows that name `runs/release-1.1.md` come from
`make -k -j 4 release` and from `.ci/run`, each on a clean checkout of that commit. The other rows
name their own record, which gives the commit it ran on. The pins and clock constraints are those
of release 1.0 (`856cdda`). Later commits add the records and merge two duplicated pieces of the
model receiver and of the testbench, with no RTL change; on 5cb5bf6 the model tests, the 37 short
scenarios, the listed misses and `make relock` give the same results (*Release 1.1*, Later
commits).

| Item | Result | Record |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, interface budgets | written, with spare lane failover, the switch window, core resets that finish their lane frames and the word correction after a search; every FT232H margin positive with the data sheet's figures, the ECP5 I/O figures assumed | `doc/`, `runs/ft232h-io.md` |
| Design review | 39 rows; F1 to F5 for release 1.1; F3 and U5 partly open | `doc/design_review.rst` |
| Reference model | 91 ctest cases pass (`make model-test`) | `runs/release-1.1.md` |
| Half handoff models (Murphi) | messages 791,232 states in 7 s, pipeline at the RTL's depth 1,083,895 states in 111 s, no error; three planted faults caught | `runs/handoff-model.md` |
| Unit testbenches | link (re-centring after fractional moves with jitter), frame store (word correction), crossbar, lanes (failover, refused writes, core reset at symbols 1, 81 and 162), host and clocking pass side by side (`make units`) | `runs/release-1.1.md` |
| Top-level scenarios, short frames | 37 of 37 pass bit-exact on all 13 physical lanes with a strict 8b/10b decoder, among them 9 failover scenarios, 3 core resets with and without a pending switch, 2 relock scenarios and 3 host reset cases (`make tb`); 2 listed misses fail as listed (`make misses`) | `runs/release-1.1.md` |
| Whole trains | trains A (no gaps), B (lead and gaps of 1,280 words, training held to 0.5 ms) and a failover train (lane 3 to the spare at frame 200 and back at frame 400) of 640 full-size frames pass: 81,920 lane frames bit-exact each on all 13 lanes, no idle inside a lane frame, copies at most 70.84 us; train B's last EOP 98.920 ms after the train start, 0.480 ms inside the 99.4 ms gap (`make trains`) | `runs/release-1.1.md` |
| Relock at full size | 145 cases drawn by rule (`make relock`): 141 relock and rejoin within two frame times (234 us), relock 18.09 to 19.97 us, rejoin 22.51 to 134.66 us; 4 moves within a bit of a whole word miss | `runs/release-1.1.md`, `runs/release-1.1/relock.md` |
| Full-size frames | 3 frames of 64 x 64 pass bit-exact; copies 58.90 to 70.84 us against the 117.03 us bound | `runs/release-1.1.md` |
| Line coverage of the RTL | 94.4% of 2,390 lines over the short scenarios and the full-size run (`make coverage`) | `runs/release-1.1.md` |
| Gate-level smoke run | `tb_failover_busy` passes bit-exact on the synthesized netlist, 3,820 checks, the switch to the spare in its window (`make gate`) | `runs/release-1.1.md` |
| Four-state run (Icarus) | no X or Z on the lanes, the spare included, lane clock, ASIC clock and command or FT232H outputs, over a short train with a failover, a reset of each domain, a CLKOUT stop and a link retraining: 151,580 and 139,109 checks, 0 failed | `runs/release-1.1.md` |
| Frame buffer RAM mapping | all 64 frame buffer cells equal the DP16KD that Yosys infers for 512 x 36 with byte enables (`make constraints`) | `runs/sram-mapping.md` |
| Synthesis | 38,356 LUT4 and 4,554 CCU2C, 29,323 FF, 136 of 208 block RAMs, 2 of 4 PLLs, 53 I/O, no multipliers | `runs/release-1.1.md` |
| Place and route | every clock met on seeds 1 to 4, no hold violation reported; seed 1: clk_link 98.96, clk_core 80.76, clk_lane 202.92, usb_clk 139.68 MHz; least margin 2.1% (clk_link, seed 4) | `runs/release-1.1.md` |
| Clock crossings | every crossing net a register-to-register net under 2.84 ns; no sink reached through logic | `runs/release-1.1.md` |
| Out-of-context timing | every unit at least a third over its clock; lane side 206.23 MHz against 200 MHz | `runs/ooc-timing.md` |
| Bitstream | packs with ecppack from seed 1 (`make bitstream`) | `runs/release-1.1.md` |
| Planted faults | 7 rows: 6 caught by CI, 1 shown equivalent; row 7 is a lane switch one lane frame late | `tests/faults/faults.csv` |
| CI | green on a clean checkout with an empty HOME in 17 min 41 s on a machine shared with the release runs, 12 stages | `runs/release-1.1.md` |

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: tool check, Verilator `-Wall` lint, `read_slang` parse, model ctest, unit testbenches, the short-frame top-level scenarios, the listed misses, the four-state run, `synth_ecp5` of the whole design, constraints, flow and RAM mapping checks, `nextpnr-ecp5 --pack-only` and the planted faults. Ends with `N passed, N failed` over its stages. |
| `make model` | Murphi models of the frame buffer half handoff (rumur, outside CI). |
| `make pnr SEED=n` | Place and route of the whole design with one seed. |
| `make seeds` | Seeds 1 to 4 side by side, with the crossing table and the placement picture of seed 1. |
| `make trains` | Trains A and B and the failover train, 640 full-size frames each, side by side, about 2 h. |
| `make relock` | Full-size relocks of 145 drawn cases with a table of every case; fails while any case misses. |
| `make full-train` | Full-size frames (64 x 64), one train of 3 frames, bit-exact. |
| `make coverage` | Line coverage of the RTL over every top-level scenario. |
| `make gate`, `make xcheck` | Gate-level smoke run on the synthesized netlist; four-state run in Icarus. |
| `make release` | Everything above outside CI, from a clean checkout: `make -k -j 4 release`. `-k` lets the other targets finish while `make relock` fails on its listed misses. |

The flow uses the tools installed on the build machine: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus 13, rumur, CMake and g++ 12. `.ci/run`
installs the Debian packages it needs and checks the rest before any stage runs. Stages keep
their results under `build/` and rerun when the content of their inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | Concentrator core: frame store, crossbar, lanes, shared package |
| `rtl/shell` | FPGA shell: top level, clocking, link domain, lane serializers, host bridge and trace |
| `rtl/wrap`, `rtl/common` | Wrappers for SRAM, clock gate and divider; synchronizers and crossings |
| `sim/ecp5` | Our simulation models of the ECP5 primitives used |
| `model` | C++17 reference model, `roc-model` command line, DPI-C shim, Murphi models |
| `tb` | Top-level testbench (`tb/top`) and unit testbenches (`tb/unit`) |
| `constr`, `flow` | Pin plan, constraints and the synthesis and place-and-route scripts |
| `tests/cases` | Scenarios; `tests/faults` the planted-fault table |
| `doc` | Specification, interface, clocks, pins, budgets, design review and unit notes |
| `runs` | Records of the runs that decided something |

## Known issues

Each item is open or is a limit of what was run.

- A link whose phase moves to within a bit of a whole word, 9.375 to 10 bits in the drawn cases,
  keeps its start bits in place and keeps lock one word late. No search runs, so the link is not
  marked unconfirmed and the word correction does not act. With gaps it is absent to the end of
  the train; without gaps it would be present with every pixel one slot late and no mark in the
  unconfirmed mask. These are the 4 missed cases of the 145 in `make relock`, which therefore
  exits with a failure. Extending the correction at a frame start to confirmed links whose rise
  is one slot off is the proposed fix and is not built.
- A common move of all 16 links whose searches still run when a frame ends makes the next frame
  start in the first slot after it, inside the gap, by the rule that lets frames without gaps
  follow each other through a common dropout. No link is present again in that train. At full
  size this happens whenever the links return less than about 705 slots before a frame end. The
  listed miss `miss_relock_common` states it; the drawn common runs of `make relock` return early
  in frame 0 and do not meet it.
- In short frames (`M = 16`) no relock by a search meets two frame times, 512 slots, because the
  tap re-centring alone takes 560. The short scenarios expect each link from the first frame
  after its relock, and the requirement is judged at full size. `miss_phase_7` is listed with this
  cause; the seven-bit move itself is corrected (`tb_phase_7`).
- The re-centring needs start bits. Points that fall in idle words fail, so a re-centring in the
  lead of a train keeps the stored tap, and saturated or constant pixels can make every point
  fail. Link 5 of `tb_phase_refused`, with every pixel at 0x100, is no longer realigned in train 0.
  A point where two phases pass splits a run, and near an end of the delay line the window is cut.
  After any fractional move the search may take the farther of the two neighbouring delays (9 of
  55 in `make relock`, all bit-exact).
- A link left very close to the edge of its eye after a move may pass the 64-slot probation and
  stay locked with wrong pixel bits until it loses lock.
- A core reset with a pending switch could not be placed at symbol 1 of a lane frame, because its
  SOFT_RESET write follows the LANE_MAP write over the FT232H; it reached symbol 15. Without a
  switch it reached symbol 1.
- `tb_failover_parity` shows the spare's K28.5 count odd and even at the two switches in its log,
  but the bench does not fail when one parity is missing.
- The lane switch event crosses to the trace with one waiting event per logical lane. A record
  that replaces a waiting one counts one loss in `TRACE_LOST`, and events waiting at a lane or
  core reset are lost without a count. An idle lane that switches away and back before its next
  lane frame still records a switch.
- After a core reset each slot buffer waits for every lane's framer (`lanes_up`), which puts one
  more LUT level on the 50 MHz path from the lanes to the crossbar.
- Host domain cases: no CLKOUT stop between the 0.45 and 0.8 us bounds was run, each bound was
  tried at one or two clock phases, and a stop inside a reply always starts after byte 6. In
  `tb_host_held` the lane soft reset is released by a CLKOUT stop, not by the host reset command.
- The ECP5 I/O register figures and the DELAYG step in the FT232H budget are assumed, because the
  ECP5 data sheet could not be read here. The FT232H data sheet gives no time for releasing the
  bus after OE# rises; it is taken as the 9 ns turn-on time. The testbench models the FPGA side of
  the FT232H pins as ideal, so its pin checks do not cover the FPGA's clock to output.
- The training tolerance of 1,000 ppm assumes independent bit errors. Bursts are covered only by
  the link unit testbench's burst run.
- The four-state run trains the links on every fourth DELAYF tap, not on every tap as the design
  does, to keep it short.
- The gate-level run and the RTL runs both use our DP16KD model, because the installed Yosys
  library has DP16KD only as a black box. The half order rests on the cell comparison with Yosys's
  own mapping, not on a bitstream readback or a board.
- nextpnr checks hold with zero clock-network delay on ECP5 global clocks, so clock skew is not in
  its hold figure.
- The frame alignment rules have the known limitations listed in the specification (faults that look
  like legal traffic without gaps, a one-bit slip under bright pixels, half the links stuck high).
- Lane logic is about 7,300 LUT4 plus 624 carry cells, and a link receiver about 1,470
  LUT-equivalents with the re-centring, against 7,200 and 800 in the requirements' resource table.
  The whole design is 38,356 LUT4 and 4,554 carry cells against the estimate of 46,000.
- Out-of-context runs were made on seed 1 only, and the link domain run used fabric stand-ins for
  its I/O cells; those figures move by about 10% from run to run. clk_link keeps 2.1% to 13.7% over
  the four seeds of the release, and its worst path is the link domain reset fanning out to the
  receivers.
