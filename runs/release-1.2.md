# Release 1.2

`make -k -j 6 release` ran on a clean clone of commit fa2f1e0, with `build/` empty and linked to a
folder of its own and `TB_RELOCK_JOBS=4`. It runs the four seeds, the bitstream, trains A, B and
the failover train, the full-size relocks, the full-size scenario, the full-size eye scan, line
coverage, the gate-level run and the four-state run. `-k` keeps the other targets going when one
fails. Its relock target stopped at the draw check, because the header of one short scenario that
the draw also writes had been edited by hand, so `make relock` ran again on a clean clone of
15fd5d9, which changes only that header in `scripts/draw_moves.py`. `.ci/run` ran on a clean clone
of f03edd7. The runs shared the machine, at a load of up to 35 on its 15 cores.

The first run of release 1.2, on 521cbf7, is in `release-1.2-first.md`. This run adds the set
frame period of the frame store, the steady-word rule of the receiver at rises and the count of
trace events that wait through a core reset.

The pins and clock constraints are those of release 1.0: `git diff 856cdda fa2f1e0 -- constr/` is
empty. The flow scripts differ from release 1.0 only by the shared design read of `flow/read.tcl`,
as in release 1.1.

## Synthesis and place and route

One synthesis (`synth_ecp5 -nowidelut`): 49,178 LUT4 and 4,973 CCU2C, 33,817 FF, 137 DP16KD,
58 distributed RAMs, 2 PLLs, 53 I/O, no multipliers. Against the first run that is 270 LUT4, 20
CCU2C and 109 FF more, for the frame grid flags and registers of the set period, the steady-word
history of the 16 receivers and the trace drain. Seeds 1 to 4 ran side by side with
`--placer static`. No allow-fail or allow-unconstrained option is used (`scripts/check_flow.py`).

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 98.15 | 74.37 | 173.43 | 141.24 | 276.17 | all pass |
| 2 | 104.77 | 77.32 | 165.45 | 146.43 | 298.33 | all pass |
| 3 | 96.51 | 76.68 | 175.41 | 141.52 | 308.07 | all pass |
| 4 | 100.77 | 75.34 | 163.13 | 138.29 | 324.89 | all pass |

nextpnr reported no hold or minimum-delay violation on any seed. Seed 1 is the committed seed. The
least margin is 8.7%, on clk_lane of seed 4, and clk_link keeps at least 10.3% (seed 3); every
clock keeps more than the 5% aim on every seed. Against the first run clk_link of seed 1 drops
from 105.95 to 98.15 MHz and the least margin from 14.5% to 8.7%. The worst clk_link paths are
still the scan state of one receiver into the CE of its tap sweep registers, and the worst clk_lane
paths the switch record of the lane registers, neither of which changed; the spread between seeds
is of the same size as the change. Worst paths of seed 1:

```
clk_link 10.19 ns  u_link_domain.g_link[11].receiver.scan_state_TRELLIS_FF_Q -> u_link_domain.g_link[11].receiver.sweep_tap_TRELLIS_FF_Q_4.CE
clk_lane  5.77 ns  u_core.u_lanes.registers.record_TRELLIS_FF_Q_177 -> u_core.u_lanes.registers.switch_event_TRELLIS_FF_Q_29.DI
clk_core 13.45 ns  u_core.u_store.grid_force_TRELLIS_FF_Q -> u_core.u_store.staged_rise_TRELLIS_FF_Q.DI
usb_clk   7.08 ns  u_host.bridge.is_write_..._TRELLIS_FF_Q_1 -> rst_core_n_..._TRELLIS_FF_Q.DI
```

The clk_core path now starts at the registered grid flag of the set period (seeds 1 and 2) and
ends at the staged start decision, as the end-of-frame paths of the other seeds do; it keeps 48.7%.
The bitstream of seed 1 packs with ecppack (1,558,829 bytes, not committed).

![Placement of seed 1](release-1.2/placement.png)

The picture is the routed placement of seed 1, written by `scripts/placement_png.py` in this run:
link domain orange, frame store blue, crossbar red, lanes green, lane serializers dark green, host
purple.

## Clock crossings, seed 1

`scripts/crossings.py` on the routed report of seed 1. Every crossing net is a register output
into a register of another clock.

| From | To | Receiving instance | Kind | Nets | Worst net delay (ns) |
|---|---|---|---|---|---|
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots` | data | 36 | 1.95 |
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots.core_alive_sync` | data | 12 | 2.35 |
| clk_core | clk_lane | `u_host.trace.lane_sees_core` | data | 1 | 1.12 |
| clk_core | clk_lane | `u_host.trace.taken_sync` | data | 1 | 1.19 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.crossing.a_sees_b` | data | 16 | 1.62 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.rd_ptr_sync` | data | 176 | 1.75 |
| clk_core | usb_clk | `registers named after merged nets (driver)` | data | 1 | 0.98 |
| clk_core | usb_clk | `u_host.bridge` | data | 2 | 1.13 |
| clk_core | usb_clk | `u_host.core_crossing (driver)` | data | 30 | 1.50 |
| clk_core | usb_clk | `u_host.core_crossing.acknowledge_sync` | data | 1 | 1.17 |
| clk_core | usb_clk | `u_host.core_crossing.crossing_reset.a_sees_b` | data | 1 | 1.16 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots` | data | 36 | 1.96 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots.lane_up_sync` | data | 12 | 2.57 |
| clk_lane | clk_core | `u_host.trace` | data | 40 | 1.80 |
| clk_lane | clk_core | `u_host.trace.sent_sync` | data | 1 | 0.99 |
| clk_lane | usb_clk | `registers named after merged nets (driver)` | data | 1 | 1.16 |
| clk_lane | usb_clk | `u_host.bridge` | data | 2 | 1.20 |
| clk_lane | usb_clk | `u_host.lane_crossing (driver)` | data | 30 | 1.66 |
| clk_lane | usb_clk | `u_host.lane_crossing.acknowledge_sync` | data | 1 | 1.12 |
| clk_lane | usb_clk | `u_host.lane_crossing.crossing_reset.a_sees_b` | data | 1 | 0.94 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.crossing.b_sees_a` | data | 16 | 1.16 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.wr_ptr_sync` | data | 176 | 1.43 |
| clk_link | usb_clk | `registers named after merged nets (driver)` | data | 1 | 0.97 |
| clk_link | usb_clk | `u_host.bridge` | data | 2 | 1.15 |
| clk_link | usb_clk | `u_host.link_crossing (driver)` | data | 30 | 1.27 |
| clk_link | usb_clk | `u_host.link_crossing.acknowledge_sync` | data | 1 | 0.99 |
| clk_link | usb_clk | `u_host.link_crossing.crossing_reset.a_sees_b` | data | 1 | 0.91 |
| clk_ref | usb_clk | `u_clocking.u_lane_start (driver)` | data | 1 | 0.97 |
| clk_ref | usb_clk | `u_clocking.u_link_start (driver)` | data | 1 | 0.93 |
| usb_clk | clk_core | `u_host.core_crossing` | data | 24 | 1.39 |
| usb_clk | clk_core | `u_host.core_crossing.crossing_reset.b_sees_a` | data | 1 | 1.11 |
| usb_clk | clk_core | `u_host.core_crossing.request_sync` | data | 1 | 1.20 |
| usb_clk | clk_lane | `u_host.lane_crossing` | data | 20 | 1.42 |
| usb_clk | clk_lane | `u_host.lane_crossing.crossing_reset.b_sees_a` | data | 1 | 1.12 |
| usb_clk | clk_lane | `u_host.lane_crossing.request_sync` | data | 1 | 1.05 |
| usb_clk | clk_link | `u_host.link_crossing` | data | 39 | 1.38 |
| usb_clk | clk_link | `u_host.link_crossing.crossing_reset.b_sees_a` | data | 1 | 0.91 |
| usb_clk | clk_link | `u_host.link_crossing.request_sync` | data | 1 | 1.18 |
| usb_clk | clk_ref | `u_host.divider_sync` | data | 1 | 0.77 |


Sinks in another clock reached through LUT logic: 0.

Worst crossing net: 2.57 ns, against 3.33 ns, the period of the fastest fabric clock.

## Relock at full size

`make relock` on 15fd5d9 ran 55 full-size runs (`M = 64`, 4 frames, 100 ps of jitter) with 743
cases drawn by `scripts/draw_moves.py`, four at a time, in 794 s: the 487 cases of the first run
unchanged, and 256 link returns of the same 16 common dropouts drawn afresh with `FRAME_PERIOD` set
to `M * M` plus the gap. Every time is from the return of the signal and is judged against two
frame times, 234.06 us. The whole table is in `release-1.2/relock.md`.

| Cases | Passed | Missed | Relocked by | Relock time | Rejoin time |
|---|---|---|---|---|---|
| 81 single links, 0 to 10 bits (release 1.1) | 81 | 0 | realigned 74, lock kept 7 | 0 to 19.37 us | 2.11 to 114.00 us, all in frame 1 |
| 64 common moves by 3 and 7 bits (release 1.1) | 64 | 0 | realigned at the rise | 0.03 to 0.17 us | 41.11 to 111.46 us; without gaps unconfirmed |
| 66 moves of 8 to 12 bits, with and without gaps | 66 | 0 | realigned 52, lock kept 14 | 0 to 54.97 us | 3.60 to 125.63 us; 33 of the 34 without gaps unconfirmed |
| 256 link returns of 16 common dropouts, `FRAME_PERIOD` 0 | 224 | 32 | realigned 128, lock kept 128 | 0 to 0.20 us | 4.80 to 113.97 us; 96 unconfirmed; 32 no rejoin |
| 256 link returns of 16 common dropouts, `FRAME_PERIOD` set | 256 | 0 | realigned 128, lock kept 128 | 0 to 0.17 us | 5.43 to 116.26 us, all in frame 2; 128 unconfirmed (no gaps) |
| 20 constant pixels, 40- and 1,280-word gaps | 20 | 0 | realigned 17, lock kept 3 | 0 to 0.03 us | 117.89 to 153.31 us, all in frame 2 |

The 487 cases of the first run give the same rows as there. The 32 missed cases are still all 16
links of `tb_relock_full_grid_0_no_gaps_early` and `tb_relock_full_grid_7_no_gaps_early`, whose
gapless common dropout across the start of frame 1 starts that frame at the return with every link
present and confirmed. With the ASICs' period in `FRAME_PERIOD` the same dropouts pass:
`tb_relock_full_period_0_no_gaps_early` and `tb_relock_full_period_7_no_gaps_early` force frame 1
onto the grid with every link absent, and every link is back in frame 2, unconfirmed without gaps
and confirmed with them, with every pixel checked against the ASIC model's own frame.

Apart from their cases, 11 of the 55 runs fail checks, the same runs as in the first run with
counts within one of its own. All 16 runs of the new set pass with no failed check.

| Runs | Failed checks | Cause |
|---|---|---|
| `tb_relock_full_02`, `_05`, `_06`, `_09` | 2 or 3 each | a link that did not move realigns by one bit at a rise that bit errors fake, long after any return (`link 6 realigned at slot 2891 with delay 81, 1 from 80, move of 0 bits`) |
| `tb_relock_full_word_gaps_3`, `word_no_gaps_1`, `word_no_gaps_2` | 258 to 264 each | the same false realignment, and then the present masks and lane frames differ from the model |
| `tb_relock_full_constant_40_3`, `constant_1280_3` | 259 and 258 | two links moved 3 bits (0x0B6 and 0x1FF) keep lock and realign at the next rise; the design has them present in frame 2, the model absent |
| `tb_relock_full_grid_0_no_gaps_early`, `grid_7_no_gaps_early` | 2,064 and 658 | frame 1 off the grid without `FRAME_PERIOD`, above |

The steady-word rule of the receiver removes the faked rises inside pixels (`tb_relock_half`,
slot 155), but these false realignments come at a rise after an idle slot, at a frame start, where
a link on the edge of its eye can still take a later rise and realign one bit off. They are the
open item of the receiver in the README.

## Simulation

| Run | Result | Wall time |
|---|---|---|
| Train A, 640 full-size frames, no gaps (`tb-train-a`) | 1,476,300 passed, 0 failed; 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms | 7,421 s |
| Train B, 640 full-size frames, lead and gaps of 1,280 words, training held to 0.5 ms (`tb-train-b`) | 1,476,301 passed, 0 failed; 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.920 ms after the start of train 0, margin 0.480 ms | 8,199 s |
| Failover train, 640 full-size frames, no gaps, logical lane 3 to the spare at frame 200 and back at frame 400 (`tb-train-failover`) | 1,476,425 passed, 0 failed; 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms | 7,350 s |
| Full-size scenario, 3 frames (`tb_full`) | 7,378 passed, 0 failed; 384 lane frames bit-exact; copies 58.90 to 70.84 us of 117.03 us | 75 s |
| Full-size eye scan of link 9 during a train of 4 frames (`tb_full_eye_scan`) | 10,887 passed, 0 failed; 128 taps written and measured, eye taps 6 to 101 (2,400 ps) against the model's 6 to 100 (2,375 ps), both edges judged; the link realigned 17.83 us after the scan ended and rejoined in frame 3, 38.09 us; 512 lane frames bit-exact | 79 s |
| Line coverage, every short scenario of `make tb` and `tb_full` | 2,758 of 2,916 lines, 94.6% | |
| Four-state run (Icarus), domains, with logical lane 3 on the spare through the lane, host and core resets | 151,580 passed, 0 failed | |
| Four-state run (Icarus), link retraining | 139,109 passed, 0 failed | |
| Four-state run (Icarus), an eye scan of link 5 during the readout and the spare in the test pattern with one inserted error | 186,216 passed, 0 failed | |
| Gate-level `tb_failover_busy` on the synthesized netlist | 3,843 passed, 0 failed; the switch to the spare inside its window | |
| Gate-level `tb_lane_test_spare` | 2,131 passed, 0 failed; the PRBS-7 checker locked on the spare and counted the inserted errors | |
| Gate-level `tb_eye_scan_after` | 5,299 passed, 0 failed; a scan of link 2 after the last frame, 128 taps written, none measured, the next training giving the same tap and word offset | |

The gate-level build now compiles with eight jobs at `-O1` (a573f6e). On 222f71f, the RTL of the
first run, the same three scenarios passed with 3,820, 2,108 and 5,276 checks, the first time the
last two ran to their end; that build took 17 minutes under load against 45 minutes before.

All three trains sent all 640 images whole and every lane frame bit-exact on every physical lane,
with no idle or other non-data symbol between SOP and EOP. In the failover train the switches were
recorded at lane frames 25,479 and 51,075 and checked against their windows, and the spare had sent
an even number of K28.5 at the switch. Train B's last EOP is 0.480 ms inside the 99.4 ms gap, as in
the first run. The trains ran at 11.3 to 13.3 us of simulated time per second while the other runs
shared the machine. None of the three sets `FRAME_PERIOD`, so they run with the measured period.

Closing lines of the full-size runs:

```
tb_full: 3 images, 384 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 0.732 ms after the start of train 0, margin 98.668 ms, 0 failed
eye scan of link 9 in train 0: eye taps 6 to 101, 96 taps (2400 ps), model taps 6 to 100 (2375 ps)
tb_full_eye_scan: 4 images, 512 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 0.849 ms after the start of train 0, margin 98.551 ms, 0 failed
tb_train_a: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
tb_train_b: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.920 ms after the start of train 0, margin 0.480 ms, 0 failed
tb_train_failover: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
```

Line coverage of the files that changed most: frame store 96.8%, link receiver 96.9%, trace
88.0%, scan memory 89.9%, link domain 82.3%, core 94.6%.

## CI on a clean checkout

`.ci/run` on a fresh clone of f03edd7, with an empty HOME and nothing in `build/`, while the release
runs shared the machine. It passed every stage in 18 min 44 s of wall time, with the closing line
`15 passed, 0 failed`.

| Stage | Result | Seconds |
|---|---|---|
| tools | pass | 1 |
| lint | pass | 12 |
| parse | pass | 15 |
| synth | pass | 907 |
| constraints | pass | 16 |
| pack | pass | 17 |
| model-test (123 cases) | pass | 61 |
| tb-build (short-frame testbench) | pass | 237 |
| tb (61 short scenarios, eight at a time) | pass | 818 |
| misses (3 listed, each failing for its stated reason) | pass | 251 |
| host (12 unit and stand-in cases, 16 simulated-board cases in three groups) | pass | 240 |
| registers | pass | 0 |
| units | pass | 1,082 |
| xcheck (three runs) | pass | 745 |
| faults (6 caught, fault 3 equivalent and not run) | pass | 664 |

Three changes brought it from 22 min 53 s (first run) to this. The main process of `tb_roc_top`
is one coroutine of about 90,000 lines of C++, which g++ took nine minutes to compile at `-O2`;
short-frame builds now compile that file at `-O0` in under a minute, and `tb_normal` runs 8% slower
with it (69.4 s against 64.3 s). The build is a stage of its own, after which the short scenarios,
the misses and the host tests run side by side. The equivalent planted fault, which cannot be
caught, ran the whole short suite for 23 minutes and was the last stage to end; its copy is still
made, which shows that its line is there, but its checks are not run.

## Runs on the way

| Run | Result | What followed |
|---|---|---|
| Design review of the set frame period rule, from the requirements and the frame alignment sections | four faults and two ambiguities shown by slot-by-slot cases (H1 to H5) | forced frames restartable from their second slot, periods below one frame measured, the two limits listed |
| Short `tb_period_*` scenarios and the period set on the working tree of 18:17 and 18:39 | all pass; the gapless case without the register fails as the listed miss | the set was added to `make relock` |
| `make relock` in the release run on fa2f1e0 | stopped at the draw check: `tests/cases/tb_relock_half.scn differs from the draw` | the draw takes the new header (15fd5d9) and `make relock` ran on a clean clone of it |
| Link domain out of context on 222f71f | 116.28 MHz against 117 | after the receiver change 123.90 MHz (`ooc-timing.md`) |
| `.ci/run` stages on a snapshot of the working tree without `.git` | 13 of 14 passed; the planted faults need `git ls-files` | CI on a clean clone (above) |

## Not run

- No board, so no measurement of the FT232H or link timing: the ECP5 I/O figures and the DELAYG
  step in the budget stay assumed. The FT232H transport of `roc-host` ran only against a stand-in
  of the pyftdi device object.
- nextpnr's hold check does not include clock skew on ECP5 global clocks.
- Out of context, the changed units ran on seed 1 only.

## Later commits

Commit 15fd5d9 corrects the header that `scripts/draw_moves.py` writes for `tb_relock_half`, so
that the draw check of `make relock` passes; `make relock` above ran on it. Commit f03edd7 changes
the short-frame testbench build and the order of the CI stages (CI on a clean checkout, above).
Neither changes the RTL or the model.

Commit c579585 changes the model's relock hand-in and the relock monitor, with no RTL change. The
model built every design relock under jitter as a search, with the link LOST up to the relock
slot, so the two links of `tb_relock_full_constant_40_3` and `constant_1280_3` that keep lock after
their 3-bit move and relock at the rise of the frame 2 start had no rise there and were absent
where the design sends them. The monitor bounded every realignment by the search time. On a clean
clone of c579585, `make relock` (four at a time, 917 s) gave the same 743 rows, 32 missed, and 9
of the 55 runs fail checks: the two constant runs now pass with 0 failed, and
`tb_relock_full_grid_7_no_gaps_early` fails 2,000 checks instead of 658, because the model now
starts frame 1 at the return as the design does and only the pixel source checks fail, as in
`grid_0`. The false realignments of `tb_relock_full_02`, `_05`, `_06`, `_09` and the three word
runs fail as before. `.ci/run` on a clean clone of c579585 passed all 15 stages in 16 min 23 s,
with 124 ctest cases. The whole trains, which move no link, were not run again on it. The commits
after it add this record and the README, and one takes the model receiver's rise phase from the
value it already computes for the slot, with the relock condition written as the RTL writes it
(no change of behaviour: 124 ctest cases, five short relock scenarios and the three listed misses
as before).
