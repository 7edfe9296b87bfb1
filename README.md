# puffbird-roc

FPGA prototype of a 16-link detector readout concentrator ASIC on an LFE5U-85F-8BG554. Sixteen
pixel ASIC links at 350 Mb/s are trained, aligned and deskewed, each frame of 65,536 pixels is
double-buffered in block RAM, read back in image pixel order through a crossbar, and sent over
twelve framed 8b/10b lanes at 600 Mb/s with a forwarded clock. A thirteenth lane stands by as a
spare and takes over a logical lane on a register write. The concentrator core is written as ASIC source, with its memories, clock gates and dividers
behind wrappers. The FPGA shell around it holds the I/O cells, clocking, link receivers, speed
bridges, trace capture and a 60 MHz FT232H host bridge.

## Status

Release 1.2 is commit `521cbf7`. The rows that name `runs/release-1.2.md` come from
`make -k -j 6 release` and from `.ci/run`, each on a clean checkout of that commit. The other rows
name their own record. The pins and clock constraints are those of release 1.0 (`856cdda`). Later
commits change the model's relock hand-in, the test lists, the planted-fault rows and the
four-state and gate-level runs, with no RTL change (*Release 1.2*, Later commits).

| Item | Result | Record |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, register table, interface budgets | written, with the loss-of-signal rule, provisional frames on the train's grid, frame numbers by periods, the eye scan and the lane test pattern; one register table (`doc/registers.toml`) checked against the RTL decoding and the interface tables in CI | `doc/` |
| Design review | 44 rows; G1 to G5 for release 1.2, G1 and G4 partly open | `doc/design_review.rst` |
| Reference model | 112 ctest cases pass on 521cbf7, 114 on 118c261 (`make model-test`) | `runs/release-1.2.md` |
| Unit testbenches | link (ties and rises, constant pixels, eye scan stepping, scan registers), frame store (loss of signal, provisional frames, grid, numbering, rise relock), lanes (test pattern, refused writes, trace losses), host and clocking pass (`make units`) | `runs/release-1.2.md` |
| Top-level scenarios, short frames | 54 of 54 in `make tb` pass bit-exact on all 13 lanes, each header's frame number checked against the ASIC model's own frame, among them 6 eye scan, 4 lane test, 2 new CLKOUT-stop and a core reset ahead of a pending switch at symbol 1; 5 listed misses fail as listed (`make misses`); on 118c261 two of them pass and leave the list | `runs/release-1.2.md` |
| Host program | `roc-host` with every command: 10 unit and stand-in cases and 16 simulated-board cases pass in CI (`make host-test`); the FT232H setup only against a stand-in of pyftdi | `doc/roc-host.rst`, `doc/bringup.rst`, `runs/release-1.2.md` |
| Relock at full size | 487 cases drawn by rule (`make relock`): 455 relock and rejoin within two frame times, including the 4 moves that release 1.1 missed; 32 miss (two gapless common dropouts across a frame start); 11 of 39 runs fail other checks | `runs/release-1.2.md`, `runs/release-1.2/relock.md` |
| Full-size frames and eye scan | 3 frames of 64 x 64 pass bit-exact (7,345 checks); a scan of one link during a full-size train, all 128 taps measured, both edges within the ASIC model's eye, the link back in frame 3 and every lane frame bit-exact (10,854 checks) | `runs/release-1.2.md` |
| Whole trains | trains A (no gaps), B (lead and gaps of 1,280 words, training held to 0.5 ms) and a failover train (lane 3 to the spare at frame 200 and back at frame 400) of 640 full-size frames (`make trains`): train A 640 images and 81,920 lane frames bit-exact, 1,476,267 checks, 0 failed, last EOP 75.276 ms after the train start, 24.124 ms inside the 99.4 ms gap; train B 640 images and 81,920 lane frames bit-exact, 1,476,268 checks, 0 failed, last EOP 98.920 ms after the train start, 0.480 ms inside the 99.4 ms gap; the failover train 640 images and 81,920 lane frames bit-exact, 1,476,392 checks, 0 failed, last EOP 75.276 ms after the train start, 24.124 ms inside the 99.4 ms gap | `runs/release-1.2.md` |
| Line coverage of the RTL | 94.1% of 2,866 lines over the short scenarios and the full-size run (`make coverage`) | `runs/release-1.2.md` |
| Gate-level smoke run | `tb_failover_busy` passes bit-exact on the synthesized netlist, 3,820 checks, the switch to the spare at lane frame 15 inside its window (`make gate`); the runs with a lane test and an eye scan that a later commit adds were not run to their end | `runs/release-1.2.md` |
| Four-state run (Icarus) | no X or Z over a short train with a failover, a reset of each domain, a CLKOUT stop and a link retraining: 151,580 and 139,109 checks, 0 failed; no eye scan or lane test in it on 521cbf7; with a01bf6d a third run scans a link and tests the spare lane, 186,216 checks, 0 failed | `runs/release-1.2.md` |
| Synthesis | 48,908 LUT4 and 4,953 CCU2C, 33,708 FF, 137 of 208 block RAMs, 2 of 4 PLLs, 53 I/O, no multipliers | `runs/release-1.2.md` |
| Place and route | every clock met on seeds 1 to 4, no hold violation reported; seed 1: clk_link 105.95, clk_core 77.57, clk_lane 193.31, usb_clk 142.09 MHz; least margin 14.5% (clk_link, seed 2), above the 5% aim on every clock and seed | `runs/release-1.2.md` |
| Clock crossings | every crossing net a register-to-register net under 2.16 ns; no sink reached through logic | `runs/release-1.2.md` |
| Out-of-context timing | every changed unit at least a third over its clock; frame store 81.03 MHz against its 85 MHz aim | `runs/ooc-timing.md` |
| Bitstream | packs with ecppack from seed 1 (`make bitstream`) | `runs/release-1.2.md` |
| Planted faults | 7 rows; on 521cbf7 two rows named moved lines of the store and could not be applied; with the rows moved (4ee4ef4), fault 2 is caught and fault 3 stays equivalent | `tests/faults/faults.csv` |
| CI | on 521cbf7 13 of 14 stages passed in 34 min 41 s, the planted faults failing on two moved rows; on e99d252 all 14 stages passed in 22 min 53 s, each on a clean checkout with an empty HOME on a machine shared with the release runs | `runs/release-1.2.md` |

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: tool check, Verilator `-Wall` lint, `read_slang` parse, model ctest, unit testbenches, the short-frame top-level scenarios, the listed misses, the host program against the simulated board, the register table check, the four-state run, `synth_ecp5` of the whole design, constraints, flow and RAM mapping checks, `nextpnr-ecp5 --pack-only` and the planted faults. Ends with `N passed, N failed` over its stages. |
| `make registers` | Checks the RTL address decoding and the interface tables against `doc/registers.toml`, and shows the check failing on a copy with one address moved. |
| `make host-test` | `roc-host` unit tests, the FT232H stand-in test and every command against the simulated board (`scripts/host_tests.sh`). |
| `make model` | Murphi models of the frame buffer half handoff (rumur, outside CI). |
| `make pnr SEED=n` | Place and route of the whole design with one seed. |
| `make seeds` | Seeds 1 to 4 side by side, with the crossing table and the placement picture of seed 1. |
| `make trains` | Trains A and B and the failover train, 640 full-size frames each, side by side, about 2 h. |
| `make relock` | Full-size relocks of 487 drawn cases with a table of every case; fails while any case or check misses. |
| `make full-train`, `make eye-scan` | Full-size frames (64 x 64), one train of 3 frames, bit-exact; an eye scan of one link during a full-size train. |
| `make coverage` | Line coverage of the RTL over every top-level scenario. |
| `make gate`, `make xcheck` | Gate-level smoke run on the synthesized netlist; four-state run in Icarus. |
| `make release` | Everything above outside CI, from a clean checkout: `make -k -j 6 release`. `-k` lets the other targets finish when one fails. |

The flow uses the tools installed on the build machine: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus 13, rumur, CMake and g++ 12. `.ci/run`
installs the Debian packages it needs and pyftdi 0.57.2, and checks the rest before any stage
runs. Stages keep
their results under `build/` and rerun when the content of their inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | Concentrator core: frame store, crossbar, lanes, shared package |
| `rtl/shell` | FPGA shell: top level, clocking, link domain, lane serializers, host bridge and trace |
| `rtl/wrap`, `rtl/common` | Wrappers for SRAM, clock gate and divider; synchronizers and crossings |
| `sim/ecp5` | Our simulation models of the ECP5 primitives used |
| `model` | C++17 reference model, `roc-model` command line, DPI-C shim, Murphi models |
| `host` | `roc-host`, the host program (Python package `roc_host`) |
| `tb` | Top-level testbench (`tb/top`) and unit testbenches (`tb/unit`) |
| `constr`, `flow` | Pin plan, constraints and the synthesis and place-and-route scripts |
| `tests/cases` | Scenarios; `tests/faults` the planted-fault table |
| `doc` | Specification, interface, clocks, pins, budgets, design review and unit notes |
| `runs` | Records of the runs that decided something |

## Known issues

Each item is open or is a limit of what was run.

- A stuck-low dropout of every link across a frame start keeps the links locked, so the store sees
  idle where the frame should start, as in a gap, and starts the frame at the links' return, off
  the train's grid and with the links present and confirmed. The restart position rule covers only
  provisional frames, not starts between frames. The model follows the same rule and agrees, so
  only the testbench's check against the ASIC model's own frames and words sees it. Starting frames
  only on the train's grid once its period is known is the proposed fix and is not built.
- With gaps, a common dropout across the end of frame 0 makes frame 1 provisional, so the period is
  taken as one frame length. No later rise lies on that grid, and the rest of the train starts
  provisionally with its links absent. This follows from the model and the store rules and is
  covered by a model test; no top-level scenario reaches it.
- The relock at a rise at another phase (receiver, *Link domain*, Phase ties and rises) waits for a
  confirming start-bit error when the rise comes late after an idle slot. Until then pixels read
  at the old phase pass as PIXEL, and an unrelated start-bit error while a rise is noted relocks
  wrongly. A rise that does not follow an idle slot is taken only after a steady word, so a link on
  the edge of its eye no longer realigns at rises that its bit errors fake inside its pixels. After
  an idle slot, at a frame start, they still can. `tb_relock_half` is listed: its link 0 realigns
  half a bit off after the move, loses lock at that edge and is realigned by a search at the other
  neighbour of the move (delay 72 at slot 807), which the relock monitor and the model refuse as a
  realignment without a move. It rejoins in frame 3.
- `make relock` fails: besides its 32 missed cases (first item), 7 of its 39 runs fail because a
  link that did not move realigns by one bit at a rise that bit errors fake under 100 ps of jitter,
  long after any return, and 2 runs because the model holds two links with constant pixels, moved
  3 bits with lock kept, absent in the frame where the design realigns them and sends them.
- On 521cbf7 `tb_relock_common` and `miss_relock_common` were listed, because the model refused
  the design's relocks one to four slots from its own. Since 118c261 the model takes each link's
  trained phase from the design and both pass (the second renamed `tb_relock_common_gaps`). The
  model's tolerance of one slot is covered only by a ctest case.
- `tb_gaps` is listed: its 1,280-word gap before frame 4 of train 1 is longer than the gap after the
  first frame by more than half a period at `M = 16`, so the frame numbers jump by six and the
  readout ends after frame 3. This is the limit of the frame numbering (*Specification*, Frame
  numbers). `tb_gaps_long` covers long gaps within the limit.
- A core reset drains the lane switch events into `TRACE_LOST` until 69 lane cycles after it
  ends, so an event made in that time is counted although it did not wait at the reset. No
  top-level scenario reaches a lane reset with an event waiting; the lanes unit bench does
  (`trace_reset`).
- The training sweep records at each tap the errors of whichever phase passes there, not of the
  phase it finally takes, so its eye spans all 128 taps. The host test of the sweep eye is a listed
  miss. The eye scan itself grades at the locked phase and is checked against the ASIC model.
- In short frames a scan measures at most about 80 taps in one readout, so each short scenario
  judges one edge of the eye; the full-size scan judges both. Every link's eye width comes from the
  one jitter value of its scenario.
- The FT232H transport was run only against a stand-in of pyftdi's device object, and the TIMEOUT
  status only against a scripted byte stream. In the simulated-board runs the host moves lanes,
  scans links and resets domains that the scenario does not know of, so the testbench's own model
  checks report failures that are printed and not judged; the host tests judge their own results.
- After a CLKOUT stop the host-domain reset can start up to about 0.2 us after the clock returns,
  and a command read in that window is cut. The host waits 0.5 us (*Interface*).
- The gate-level target runs a lane test of the spare and an eye scan after the last frame since
  cc195be, but that build did not finish within the release, so the only gate-level result is
  `tb_failover_busy`. At gate level an eye scan runs only after the last frame of a train, where
  every tap times out, because the eye scan check reads receiver nets that the flat netlist lacks.
  The eye itself is graded on the RTL only.
- The relock table of `make relock` and the whole trains ran on 521cbf7, before the model change of
  118c261; they were not run again on it.
- Out of context the frame store reaches 81.03 MHz, above the 67 MHz floor and below its 85 MHz
  aim. The link domain was last timed out of context before the final receiver change, which was
  timed alone. The host bridge run stops in packing on the DELAYG of the FT232H inputs, so only the
  trace was timed there.
- The re-centring needs start bits, so a re-centring in the lead of a train keeps the stored tap.
  A point where two phases pass splits a run, and near an end of the delay line the window is cut.
- A link left very close to the edge of its eye after a move may pass the 64-slot probation and
  stay locked with wrong pixel bits until it loses lock.
- The lane switch event crosses to the trace with one waiting event per logical lane. A record
  that replaces a waiting one counts one loss in `TRACE_LOST`. An idle lane that switches away and
  back before its next lane frame still records a switch.
- After a core reset each slot buffer waits for every lane's framer (`lanes_up`), which puts one
  more LUT level on the 50 MHz path from the lanes to the crossbar.
- In `tb_host_held` the lane soft reset is released by a CLKOUT stop, not by the host reset command.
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
  like legal traffic without gaps, constant pixels in trains without gaps, half the links stuck
  high, frame numbers after gaps that differ by half a period or more).
- The whole design is 48,908 LUT4 and 4,953 carry cells against the estimate of 46,000 in the
  requirements' resource table, and fills 76% of the device's LUT sites. The eye scan and the rise
  relock make a link receiver about 1,600 LUT-equivalents against 800 in that table.
- CI ran 22 min 53 s on a machine shared with the whole trains, against its aim of twenty minutes.
  The planted faults (five short-frame builds and runs) and the short-frame testbench are its
  longest stages.
