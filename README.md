# puffbird-roc

FPGA prototype of a 16-link detector readout concentrator ASIC on an LFE5U-85F-8BG554. Sixteen
pixel ASIC links at 350 Mb/s are trained, aligned and deskewed, each frame of 65,536 pixels is
double-buffered in block RAM, read back in image pixel order through a crossbar, and sent over
twelve framed 8b/10b lanes at 600 Mb/s with a forwarded clock. A thirteenth lane stands by as a
spare and takes over a logical lane on a register write. The concentrator core is written as ASIC source, with its memories, clock gates and dividers
behind wrappers. The FPGA shell around it holds the I/O cells, clocking, link receivers, speed
bridges, trace capture and a 60 MHz FT232H host bridge.

## Status

Release 1.7 is commit `61209c2`. The rows that name `runs/release-1.7.md` come from
`make -k -j 6 release` on a clean checkout of that commit and from `.ci/run` on a clean checkout
of 223078d. The later commits change one RTL comment, the testbench's frame number check for an
image with no link present, the store bench's source of start numbers, let the model's fall rule
use the model's existing number rounding with ctest and the quick sweep unchanged, and add tests,
records and documents; they change no RTL logic and no flow file. Release 1.7 mends three faults of the frame
alignment after a dropout common to every link without `FRAME_PERIOD`: a start at the last span
before a frame is counted unseen now counts half a period from its grid slot, a frame that finds
both halves taken takes a half at its restart and is dropped only where it ends without one, and
a frame at a return that counted a frame unseen takes a number one lower at the links' fall
inside it (*Specification*, Fall inside a frame at a return; design review M20 to M23). One fault
of the same kind is open: a frame that a cut starts on the ASICs' own start while the frame
before the cut one is still being copied is dropped (M25, `tb_dropout_rise_after_fall`), and the
fall rule made one two-dropout case more frequent (M24). The pins and clock constraints are those
of release 1.0 (`856cdda`). There is no ECO script or patch in the tree. Release 1.6 (`ed2ede7`)
is in `runs/release-1.6.md`.

| Item | Result | Record |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, register table, interface budgets | written, with the loss-of-signal rule, provisional frames on the train's grid and their restart in trains with gaps, frame numbers by periods and the fall inside a frame at a return, the set frame period, the relock rules at a rise, the eye scan and the lane test pattern; one register table (`doc/registers.toml`) checked against the RTL decoding and the interface tables in CI | `doc/` |
| Design review | 96 rows; M1 to M25 for the alignment after common dropouts, of which M11, M13, M15, M17, M18, M24 and M25 are open; J1, J3, K1 and K3 are open; all open rows are listed below | `doc/design_review.rst` |
| Reference model | 157 ctest cases pass, among them six of the fall inside a frame at a return; the alignment sweep of 6.2 million dropouts on 61209c2 is in `runs/alignment-sweep.md` | `runs/release-1.7.md` |
| Unit testbenches | link (ties and rises, bit errors in a gap, the noted run, constant pixels, eye scan stepping, scan registers, sequencer period), frame store (start without a gap, dropout grid frame, loss of signal, provisional frames, restarts in trains with gaps and their numbers, the number after the gap of a whole frame, the one-slot first gap, the cut at the last span, the half check at a restart, the fall at a return, set frame period), lanes (lane stop, lane unlock, test pattern, trace losses), host (SIWU#, reset paths) and clocking pass (`make units`) | `runs/release-1.7.md` |
| Handoff models | both Murphi models with restarts and cuts of a frame pass every property; seven planted faults caught (`make model`, outside CI, 4 min 14 s) | `runs/handoff-model.md` |
| Top-level scenarios, short frames | 89 of 89 in `make tb` pass bit-exact on all 13 lanes, each header's frame number and every pixel checked, among them 21 common dropouts without `FRAME_PERIOD`; 4 listed misses fail as listed (`make misses`) | `runs/release-1.7.md` |
| Host program | `roc-host` with every command: unit, stand-in and simulated-board cases pass in CI (`make host-test`); the FT232H setup only against a stand-in of pyftdi | `doc/roc-host.rst`, `doc/bringup.rst` |
| Relock at full size | 743 cases (`make relock`): 711 relock and rejoin within two frame times, 32 miss, the two gapless common dropouts across the first frame start without `FRAME_PERIOD`; 3 of 55 runs fail checks | `runs/release-1.7.md` |
| Full-size frames and eye scan | 3 frames of 64 x 64 pass bit-exact (7,384 checks); a scan of one link during a full-size train, all 128 taps measured, both edges within the ASIC model's eye, every lane frame bit-exact (10,892 checks) | `runs/release-1.7.md` |
| Whole trains | trains A, B and the failover train of 640 full-size frames, 81,920 lane frames bit-exact each, 0 failed: 1,476,306, 1,476,307 and 1,476,431 checks; last EOP of train A 75.276 ms, 24.124 ms inside the gap, of train B 98.920 ms, 0.480 ms inside | `runs/release-1.7.md` |
| Line coverage of the RTL | 95.0% of 3,128 lines (`make coverage`) | `runs/release-1.7.md` |
| Gate-level smoke run | on the synthesized netlist (`make gate`): `tb_failover_busy` 3,848 checks, `tb_lane_test_spare` 2,136 checks and `tb_eye_scan_after` 5,298 checks, 0 failed | `runs/release-1.7.md` |
| Four-state run (Icarus) | no X or Z over a short train with a failover, a reset of each domain, a CLKOUT stop, a link retraining, an eye scan and a lane test of the spare: 151,817, 139,101 and 188,587 checks, 0 failed | `runs/release-1.7.md` |
| Synthesis | 50,376 LUT4 and 5,221 CCU2C, 34,228 FF, 137 of 208 block RAMs, 2 of 4 PLLs, 53 I/O, no multipliers | `runs/release-1.7.md` |
| Place and route | every clock met on seeds 1 to 4, no hold violation reported; seed 1: clk_link 99.97, clk_core 74.92, clk_lane 158.73, usb_clk 140.75 MHz; least margin 5.8% (clk_lane, seed 1) | `runs/release-1.7.md` |
| Clock crossings | every crossing net register to register, the worst 3.13 ns against a bound of 3.33 ns | `runs/release-1.7.md` |
| Out-of-context timing | frame store 77.62 MHz against 67 MHz on the RTL of release 1.7; link domain 117.30 MHz | `runs/ooc-timing.md` |
| Bitstream | packs with ecppack from seed 1 | `runs/release-1.7.md` |
| Planted faults | 7 rows in the CI table; 6 caught, fault 3 listed as equivalent; the link unit bench plants 18 faults in the receiver and the store unit bench 44 in the frame store, all caught (`make -C tb/unit/store planted`) | `tests/faults/faults.csv`, `doc/link.rst`, `runs/release-1.7.md` |
| CI | all 16 stages passed in 13 min 53 s on a clean checkout of 223078d with an empty HOME, within the twenty-minute aim, while the store's planted faults shared the machine; on 55abe61 the planted-fault stage had failed on a stale line number in the fault table, which f8c7f39 moves | `runs/release-1.7.md` |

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
| `make relock` | Full-size relocks of 743 drawn cases with a table of every case; fails while any case or check misses. |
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

- A locked link relocks without a lock loss only at a second rise after idle slots at one phase,
  with a pixel between, or after a steady word, and after a lock loss at a noted phase that read 16
  start bits in a row (*Link domain*, Phase ties and rises). The same fault twice can still fake
  it: a link on the edge of its eye that loses its start bit at two frame starts in a row relocks
  one bit late, and with constant pixels whose top bit is set it is then sent present and confirmed
  with wrong pixels for one frame (design review J8, worked by hand, not run). A link on the edge
  that loses four start bits in 16 slots after a frame start, with pixel bit 8 set in those slots,
  relocks one bit late at its noted phase (K1, worked by hand, not run). Seventeen random start bits
  at one wrong phase after a noted rise would relock a link there (one case in 131,072). A bit
  error in the last slot of a gap makes the link absent from the next frame. A return in the last
  16 slots of a frame before a gap falls to the search (K3), which at `M = 16` takes more than two
  frame times.
- The host reset clears the register crossing's request, write, address and data flags at any
  moment, and they reach every domain's register port through decode logic (94 paths that the
  host unit bench's reset path check prints and does not judge). The read side of the link speed bridges has the
  same pattern: a link reset clears `rd_valid`, which reaches the store's pop and slot enable.
- The reset path check of the whole design (`make reset-flags`, in CI) finds 27 groups of flags
  that another domain's reset clears and that reach a register through logic, among them the
  host side of the three register crossings, the lane side of the lanes' core flags, the trace's
  crossing flags and the write side of the link speed bridges. They are listed with their counts
  in `tests/cases/reset_flags_listed.txt`, and the stage fails when the found set differs from the
  list. Each has yet to be judged: some may be safe because the reading domain is held in reset
  with the clearing one.
- `roc_lane_registers` keeps a plain `clk_lane` reset copy, and the 16 receiver reset copies of the
  link domain are plain `clk_link` registers. Nothing is seen to go wrong while those clocks stop.
- The lane stop unit bench checks `lanes_up`, `slot_ready` and the outputs, not the abandoned image
  at the core, which the crossbar bench checks from `lanes_up` falling.
- With `FRAME_PERIOD` at 0 (its reset value) a stuck-low dropout of every link across the second
  frame start of a train keeps the links locked, so the store sees idle where the frame should
  start, as in a gap, and starts the frame at the links' return, off the train's grid. The period
  is not known before that start, so this cannot be told from a gap. In a train without gaps the
  frames after it are sent 60 slots off with every link present and unconfirmed
  (`tb_period_unset_gapless`). Across a later frame start the frame before it ends with no link
  PIXEL, and the next grid slot forces a start as a set period does (*Specification*, Word
  correction). A dropout that begins exactly at a frame boundary without a gap still looks like a
  gap, and the next frame starts at the links' return. With the ASICs' period in `FRAME_PERIOD`
  the frames stay on the grid (*Specification*, Set frame period), and the same draws with the
  register set (`tb_relock_full_period_*`) pass. The bring-up guide sets it. Also without the
  register, a common dropout across the end of frame 0 of a train with gaps makes frame 1
  provisional and the period one frame length (model test only).
- Also with `FRAME_PERIOD` at 0, the sweep of the model's aligner over single and paired common
  dropouts (`runs/alignment-sweep.md`) still finds cases where a frame is sent with every link
  present and confirmed and another frame's words, where a frame whose first half the dropout did
  not cover is not sent, or where the frames two frame times after the return are not yet on their
  ASIC starts. Each group is a limit stated in *Specification*, Known limitations: dropouts across
  the start of the second frame of a train; frames forced through a dropout across two or more
  frame starts when the later gaps are longer than the first; a return near half a period when the
  later gaps are shorter than the first; later gaps of 0 after a first gap, where no gap brings the
  frames back to the ASICs' starts; a first gap of 1 word with later gaps of 0; a common return
  within one slot of a frame start; and a second dropout after a frame that took a lower number
  at the links' fall, which the fall rule of release 1.7 made more frequent (family E: 864 cases
  against 36, design review M24). The review of the rules found four more, run in the model only: a second common
  dropout exactly one frame after the return in a train without gaps, a relock of every link with
  gaps near half a period, links that return one by one, and a common error word in the slot
  before a frame start with gaps of 2 words (design review M11, M13, M15, M17 and M18). Without
  gaps, with every link already unconfirmed, a one-slot common dropout in the second slot of a
  frame starts it two slots late with every link confirmed (J3, worked by hand, not run). A set
  period keeps these on the grid.
- With `FRAME_PERIOD` set, a common return within one slot of a frame start cannot be told from a
  common move of one word and is read one slot off without a mark, and a common dropout across the
  first frame start of a train moves the grid of the whole train (design review H1 and H4, listed in
  the specification). After a common move of one word late in a train with gaps every later frame
  is forced onto the grid and restarted one slot later: the data are right, and the trace shows two
  frame starts per frame.
- A frame forced onto the grid after the ASICs' last frame, by a set period or after a frame that
  no link ended, which happens when the store's count lags theirs, completes in the model as if slots went on. The core gets no slots once the
  sequencer ends the readout, so the two agree only while the readout window covers that frame.
  No scenario reaches it at the end of a readout.
- A common move of a whole word inside a frame while the links keep lock shows an IDLE slot on
  only some links. Those lose their signal and are corrected one slot late at the next start,
  which the other links then restart, so they stay absent for the rest of the train (model run of
  a scenario with `phase all 0 450 10`, both with and without `FRAME_PERIOD`; not a test).
- The store's unit bench has no case with unconfirmed links one word late at a forced start, so a
  fault in the mask that keeps them out of the restart count would not be caught there. No store
  case sets a `FRAME_PERIOD` below one frame; the model test does. `roc-host status` does not show
  `FRAME_PERIOD`; `roc-host read FRAME_PERIOD` does.
- `tb_relock_half` is listed: its link 0, half a bit off after its return, is absent from frame 1
  in the design while the model holds it present, and a search realigns it at slot 786. The cause
  of the difference was not traced.
- `make relock` fails: besides its 32 missed cases without `FRAME_PERIOD` (the `FRAME_PERIOD` item
  above), `tb_relock_full_word_no_gaps_2` fails 3 checks. Its link 3, moved 8.625 bits, relocks at
  its noted phase on the edge of its eye, loses lock, and a search moves it one bit with no move in
  between, which the relock monitor and the model refuse. The link is back within two frame times.
- The model accepts a design relock one slot from its own and moves its own there. That tolerance
  is covered only by a ctest case. The relock monitor allows a realignment past the search bound
  only for a link without a lock loss at the first frame start after its return; it does not check
  that the pixels are constant.
- The planted fault RANK of the link unit bench (the re-centring ranks runs by distance instead of
  length) is not caught by its run, `half_wide`, which picks the same tap with or without it; this
  was seen on 45dbdba as well. PROBATION (no probation after a relock by prediction) is not caught
  either on the current receiver: in its run, `one_quarter`, the link then relocks at its noted
  phase after a further lock loss, at the right delay, and the run checks only that outcome.
  `sim-faults` stops at the first fault not caught, so the faults after them in its list were run
  separately (`runs/release-1.3.md`).
- The model's planted-fault target (`mutants`, outside CI) has six rows whose text is no longer
  found exactly once in `model.cc` and `aligner.cc`, so it fails until they are redrawn.
- `tb_gaps` is listed: its 1,280-word gap before frame 4 of train 1 is longer than the gap after the
  first frame by more than half a period at `M = 16`, so the frame numbers jump by six and the
  readout ends after frame 3. This is the limit of the frame numbering (*Specification*, Frame
  numbers). `tb_gaps_long` covers long gaps within the limit.
- `tb_gapless_gap_after_dropout` is listed: in a train without a first gap, every link IDLE in the
  last slot of a frame and a longer gap after it leave the later frames on the grid, 16 slots
  ahead of the ASICs' frames, with every link present and unconfirmed (*Specification*, Known
  limitations). The testbench wants an image with a present link full after the ASICs have sent
  its frame, so frame 4 fails there. Its model lines and own-pixel check pass.
- `tb_dropout_rise_after_fall` is listed: gaps of 1 word to frame 3, then 9, and every link IDLE
  from the start of frame 2 to 128 slots into it. The frame at the return takes number 2 at the
  fall and ends 129 slots after the ASICs' frame 2. Frame 3 after it is cut at the ASICs' rise of
  frame 4 while frame 2 is still being copied, so frame 4 finds no half FREE and, started on its
  own ASIC start, is never restarted. The design drops it (`DROPS` reads 1) and the model sends
  it, so the train has 31 images. This is a design fault: the cause of the lost frame at a cut
  while both halves are taken is mended only where a rise restarts the frame that the cut
  starts (design review M25).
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
- At gate level an eye scan runs only after the last frame of a train, where every tap times out,
  because the eye scan check reads receiver nets that the flat netlist lacks. The eye itself is
  graded on the RTL only.
- Out of context the frame store reaches 79.73 MHz, 59% over its 50 MHz clock. The link domain reaches 117.30 MHz, 34% over its clock,
  with the note's run and age of the receiver in front of its realignment. The host bridge run
  stops in packing on the DELAYG of the FT232H inputs, so only the trace was timed there.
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
- The whole design (LUT4 and carry cells in the status table) is above the estimate of 46,000 LUTs
  in the requirements' resource table, and fills 78% of the device's LUT sites. The eye scan and the rise
  relock make a link receiver about 1,600 LUT-equivalents against 800 in that table.
- CI runs over its twenty-minute aim when the release runs share the machine (status table). The
  unit testbenches, the synthesis and the short scenarios are its longest stages and run side by
  side.
