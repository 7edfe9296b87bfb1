# Release 1.2, first run

`make -k -j 6 release` ran on a clean clone of commit 521cbf7, with `build/` empty and linked to a
folder of its own and `TB_RELOCK_JOBS=4`. It runs the four seeds, the bitstream, trains A, B and
the failover train, the full-size relocks, the full-size scenario, the full-size eye scan, line
coverage, the gate-level run and the four-state run. `-k` keeps the other targets going when one
fails. `.ci/run` ran at the same time on another clean clone of the same commit with an empty HOME.
Both shared the machine with other runs, at a load of up to 24 on its 15 cores.

The pins and clock constraints are those of release 1.0: `git diff 856cdda 521cbf7 -- constr/` is
empty. The flow scripts differ from release 1.0 only by the shared design read of `flow/read.tcl`,
as in release 1.1.

## Synthesis and place and route

One synthesis (`synth_ecp5 -nowidelut`): 48,908 LUT4 and 4,953 CCU2C, 33,708 FF, 137 DP16KD,
58 distributed RAMs, 2 PLLs, 53 I/O, no multipliers. Against release 1.1 that is 10,552 LUT4, 399
CCU2C, 4,385 FF and one DP16KD more: the eye scan stepping and the rise relock in the 16 link
receivers, the scan memory, the loss-of-signal, grid and numbering rules of the frame store, and
the test pattern generators of the 13 lanes. The placed design fills 76% of the 83,640 LUT sites.
Seeds 1 to 4 ran side by side with `--placer static`. No allow-fail or allow-unconstrained option
is used (`scripts/check_flow.py`).

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 105.95 | 77.57 | 193.31 | 142.09 | 298.15 | all pass |
| 2 | 100.15 | 77.95 | 176.65 | 141.68 | 258.93 | all pass |
| 3 | 103.66 | 81.00 | 183.99 | 142.94 | 296.74 | all pass |
| 4 | 108.87 | 83.26 | 176.62 | 145.41 | 287.85 | all pass |

nextpnr reported no hold or minimum-delay violation on any seed. Seed 1 is the committed seed. The
least margin is 14.5%, on clk_link of seed 2; every clock keeps more than the 5% aim on every seed.
Against release 1.1 the least clk_link margin goes from 2.1% to 14.5%: the link domain reset no
longer reaches the receivers in one net, and no worst path of any seed is a reset. Worst paths of
seed 1:

```
clk_link  9.44 ns  u_link_domain.g_link[4].receiver.scan_state_TRELLIS_FF_Q -> u_link_domain.g_link[4].receiver.sweep_tap_TRELLIS_FF_Q_6.CE
clk_lane  5.17 ns  u_core.u_lanes.map.symbol_TRELLIS_FF_Q_60 -> u_core.u_lanes.map.physical[6].partial_TRELLIS_FF_Q_13.DI
clk_core 12.89 ns  u_core.u_store.count_at_last_TRELLIS_FF_Q -> u_core.u_store.staged_rise_TRELLIS_FF_Q.DI
usb_clk   7.04 ns  u_host.usb_fifo.rx_fifo.read_pointer_TRELLIS_FF_Q_2 -> u_host.bridge.tx_last_..._TRELLIS_FF_Q.CE
```

The worst clk_link paths of the other seeds are also inside one receiver (scan state to the tap
sweep enable on seed 4, the slot start to the stored tap on seed 2, the rise snapshot to the rise
word on seed 3). The bitstream of seed 1 packs with ecppack (1,553,326 bytes, not committed).

![Placement of seed 1](release-1.2-first/placement.png)

The picture is the routed placement of seed 1, written by `scripts/placement_png.py` in this run:
link domain orange, frame store blue, crossbar red, lanes green, lane serializers dark green, host
purple. The link domain now takes more than half of the device.

## Clock crossings, seed 1

`scripts/crossings.py` on the routed report of seed 1. Every crossing net is a register output
into a register of another clock.

| From | To | Receiving instance | Kind | Nets | Worst net delay (ns) |
|---|---|---|---|---|---|
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots` | data | 36 | 1.52 |
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots.core_alive_sync` | data | 12 | 2.16 |
| clk_core | clk_lane | `u_host.trace.lane_sees_core` | data | 1 | 0.91 |
| clk_core | clk_lane | `u_host.trace.taken_sync` | data | 1 | 1.13 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.crossing.a_sees_b` | data | 16 | 1.61 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.rd_ptr_sync` | data | 176 | 1.54 |
| clk_core | usb_clk | `registers named after merged nets (driver)` | data | 1 | 1.13 |
| clk_core | usb_clk | `u_clocking.u_lane_start` | data | 1 | 1.21 |
| clk_core | usb_clk | `u_clocking.u_link_start` | data | 2 | 1.35 |
| clk_core | usb_clk | `u_host.bridge` | data | 28 | 1.55 |
| clk_core | usb_clk | `u_host.core_crossing (driver)` | data | 1 | 1.34 |
| clk_core | usb_clk | `u_host.core_crossing.acknowledge_sync` | data | 1 | 0.97 |
| clk_core | usb_clk | `u_host.core_crossing.crossing_reset.a_sees_b` | data | 1 | 1.16 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots` | data | 36 | 1.75 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots.lane_up_sync` | data | 12 | 2.10 |
| clk_lane | clk_core | `u_host.trace` | data | 40 | 1.41 |
| clk_lane | clk_core | `u_host.trace.sent_sync` | data | 1 | 1.19 |
| clk_lane | usb_clk | `registers named after merged nets (driver)` | data | 1 | 0.97 |
| clk_lane | usb_clk | `u_clocking.u_lane_start` | data | 1 | 1.62 |
| clk_lane | usb_clk | `u_clocking.u_link_start` | data | 2 | 1.24 |
| clk_lane | usb_clk | `u_host.bridge` | data | 28 | 1.62 |
| clk_lane | usb_clk | `u_host.lane_crossing (driver)` | data | 1 | 1.71 |
| clk_lane | usb_clk | `u_host.lane_crossing.acknowledge_sync` | data | 1 | 0.98 |
| clk_lane | usb_clk | `u_host.lane_crossing.crossing_reset.a_sees_b` | data | 1 | 1.25 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.crossing.b_sees_a` | data | 16 | 1.33 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.wr_ptr_sync` | data | 176 | 1.41 |
| clk_link | usb_clk | `registers named after merged nets (driver)` | data | 1 | 1.17 |
| clk_link | usb_clk | `u_clocking.u_lane_start` | data | 1 | 1.38 |
| clk_link | usb_clk | `u_clocking.u_link_start` | data | 2 | 1.35 |
| clk_link | usb_clk | `u_host.bridge` | data | 28 | 1.53 |
| clk_link | usb_clk | `u_host.link_crossing (driver)` | data | 1 | 1.20 |
| clk_link | usb_clk | `u_host.link_crossing.acknowledge_sync` | data | 1 | 1.15 |
| clk_link | usb_clk | `u_host.link_crossing.crossing_reset.a_sees_b` | data | 1 | 1.16 |
| clk_ref | usb_clk | `u_clocking.u_lane_start (driver)` | data | 1 | 1.01 |
| clk_ref | usb_clk | `u_clocking.u_link_start (driver)` | data | 1 | 0.92 |
| usb_clk | clk_core | `u_host.core_crossing` | data | 24 | 1.49 |
| usb_clk | clk_core | `u_host.core_crossing.crossing_reset.b_sees_a` | data | 1 | 1.20 |
| usb_clk | clk_core | `u_host.core_crossing.request_sync` | data | 1 | 0.94 |
| usb_clk | clk_lane | `u_host.lane_crossing` | data | 20 | 1.61 |
| usb_clk | clk_lane | `u_host.lane_crossing.crossing_reset.b_sees_a` | data | 1 | 0.97 |
| usb_clk | clk_lane | `u_host.lane_crossing.request_sync` | data | 1 | 1.16 |
| usb_clk | clk_link | `u_host.link_crossing` | data | 39 | 1.79 |
| usb_clk | clk_link | `u_host.link_crossing.crossing_reset.b_sees_a` | data | 1 | 0.96 |
| usb_clk | clk_link | `u_host.link_crossing.request_sync` | data | 1 | 1.16 |
| usb_clk | clk_ref | `u_host.divider_sync` | data | 1 | 0.91 |

Sinks in another clock reached through LUT logic: 0.

Worst crossing net: 2.16 ns, against 3.33 ns, the period of the fastest fabric clock.

## Relock at full size

`make relock` ran 39 full-size runs (`M = 64`, 4 frames, 100 ps of jitter) with 487 cases drawn by
`scripts/draw_moves.py`, in 1,179 s: the 145 cases of release 1.1 unchanged, 66 moves in eighths of
a bit from 8 to 12 bits with and without gaps, 256 link returns of common 100-slot dropouts with
moves of 0, 3, 7 and 10 bits, and 20 links with constant pixels. Every time is from the return of
the signal and is judged against two frame times, 234.06 us. The whole table is in
`release-1.2-first/relock.md`.

| Cases | Passed | Missed | Relocked by | Relock time | Rejoin time |
|---|---|---|---|---|---|
| 81 single links, 0 to 10 bits (release 1.1) | 81 | 0 | realigned 74, lock kept 7 | 0 to 19.37 us | 2.11 to 114.00 us, all in frame 1 |
| 64 common moves by 3 and 7 bits (release 1.1) | 64 | 0 | realigned at the rise | 0.03 to 0.17 us | 41.11 to 111.46 us; without gaps unconfirmed |
| 66 moves of 8 to 12 bits, with and without gaps | 66 | 0 | realigned 52, lock kept 14 | 0 to 54.97 us | 3.60 to 125.63 us; 33 of the 34 without gaps unconfirmed |
| 256 link returns of 16 common dropouts | 224 | 32 | realigned 128, lock kept 128 | 0 to 0.20 us | 4.80 to 113.97 us; 96 unconfirmed; 32 no rejoin |
| 20 constant pixels, 40- and 1,280-word gaps | 20 | 0 | realigned 17, lock kept 3 | 0 to 0.03 us | 117.89 to 153.31 us, all in frame 2 |

Most links now realign at their own rise from idle within a slot or a few of the return, instead of
after the 18 to 20 us search of release 1.1. The one single link at 19.37 us (`tb_relock_full_02`,
link 6, 3.375 bits) realigns 678 slots after its return, and the run flags that realignment as
one bit that no move explains (below).

The four moves that release 1.1 missed (9.375, 9.75, 9.875 and 10 bits) now pass: the link either
realigns at its rise, or keeps lock and rejoins in frame 1. The 32 missed cases are all 16 links of
`tb_relock_full_grid_0_no_gaps_early` and `tb_relock_full_grid_7_no_gaps_early`. In those gapless
runs all links are held low across the start of frame 1 and keep lock, because idle words are not
errors. The store sees idle where frame 1 should start, as in a gap, and starts frame 1 at the
return, off the train's grid, with the links present and confirmed. The model follows the same rule
and agrees; only the check of every pixel against the ASIC model's own frame sees it:

```
FAIL train 0 frame 1 row 8 link N: pixels are not those of ASIC frame 1
```

The grid rule of provisional frames does not cover this, because frame 1 is not provisional there:
it is a start between frames. The returns of 3 and 10 bits pass, because those links realign and
are unconfirmed.

Apart from their cases, 11 of the 39 runs fail checks:

| Runs | Failed checks | Cause |
|---|---|---|
| `tb_relock_full_02`, `_05`, `_06`, `_09` | 2 or 3 each | a link that did not move realigns by one bit at a rise that bit errors fake, long after any return (`link 6 realigned at slot 2891 with delay 81, 1 from 80, move of 0 bits`) |
| `tb_relock_full_word_gaps_3`, `word_no_gaps_1`, `word_no_gaps_2` | 258 to 264 each | the same false realignment, and then the present masks and lane frames differ from the model |
| `tb_relock_full_constant_40_3`, `constant_1280_3` | 258 and 259 | two links moved 3 bits (0x0B6 and 0x1FF) keep lock and realign at the next rise; the design has them present in frame 2, the model absent |
| `tb_relock_full_grid_0_no_gaps_early`, `grid_7_no_gaps_early` | 2,064 and 657 | frame 1 off the grid, above |

The false realignments come from the relock at a rise at another phase: with 100 ps of jitter a
link sampled near the edge of its eye shows a start bit read as 0 after an idle slot, which looks
like a later rise, and a second error confirms it. The link unit bench did not reproduce this with
jitter alone.

## Simulation

| Run | Result | Wall time |
|---|---|---|
| Train A, 640 full-size frames, no gaps (`tb-train-a`) | 1,476,267 passed, 0 failed; 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed | 8,138 s |
| Train B, 640 full-size frames, lead and gaps of 1,280 words, training held to 0.5 ms (`tb-train-b`) | 1,476,268 passed, 0 failed; 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.920 ms after the start of train 0, margin 0.480 ms, 0 failed | 8,943 s |
| Failover train, 640 full-size frames, no gaps, logical lane 3 to the spare at frame 200 and back at frame 400 (`tb-train-failover`) | 1,476,392 passed, 0 failed; 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed | 8,152 s |
| Full-size scenario, 3 frames (`tb_full`) | 7,345 passed, 0 failed; 384 lane frames bit-exact; copies 58.90 to 70.84 us of 117.03 us | 98 s |
| Full-size eye scan of link 9 during a train of 4 frames (`tb_full_eye_scan`) | 10,854 passed, 0 failed; 128 taps written and measured, eye taps 6 to 101 (2,400 ps) against the model's 6 to 100 (2,375 ps), both edges judged; the link realigned 17.83 us after the scan ended and rejoined in frame 3, 38.09 us; 512 lane frames bit-exact | 100 s |
| Line coverage, every short scenario of `make tb` and `tb_full` | 2,698 of 2,866 lines, 94.1% | |
| Four-state run (Icarus), domains, with logical lane 3 on the spare through the lane, host and core resets | 151,580 passed, 0 failed | |
| Four-state run (Icarus), link retraining | 139,109 passed, 0 failed | |
| Gate-level `tb_failover_busy` on the synthesized netlist | 3,820 passed, 0 failed; the switch to the spare at lane frame 15 inside its window | 109 s |

The four-state runs are those of release 1.1 and include neither an eye scan nor a lane test on
521cbf7, and the gate-level run is `tb_failover_busy` alone. Commit a01bf6d adds a third four-state
run, which scans link 5 during the readout of a short train and meanwhile puts the spare into the
test pattern with one inserted error. On that commit, with the RTL of 521cbf7, the three runs give
151,580, 139,109 and 186,216 passed checks and 0 failed; forcing X on one bit of the scan memory
output fails 513 checks. A later commit makes the gate-level target run `tb_lane_test_spare` and
`tb_eye_scan_after` on the netlist as well. Its netlist was synthesized, but the Verilator build of
the bench on it did not finish within this release, so those two runs have no result.

All three trains sent all 640 images whole and every lane frame bit-exact on every physical lane,
with no idle or other non-data symbol between SOP and EOP. In the failover train the switches were
recorded at lane frames 25,479 and 51,075 and checked against their windows, and the spare had sent
an even number of K28.5 at the switch. Train B's last EOP is 0.480 ms inside the 99.4 ms gap, as in
release 1.1. The trains ran at 10.9 to 12.8 us of simulated time per second, against 12.3 to 14.6
in release 1.1, because of the load of the other runs.

Closing lines of the full-size runs:

```
tb_full: 3 images, 384 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 0.732 ms after the start of train 0, margin 98.668 ms, 0 failed
eye scan of link 9 in train 0: eye taps 6 to 101, 96 taps (2400 ps), model taps 6 to 100 (2375 ps)
tb_full_eye_scan: 4 images, 512 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 0.849 ms after the start of train 0, margin 98.551 ms, 0 failed
tb_train_b: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.920 ms after the start of train 0, margin 0.480 ms, 0 failed
tb_train_a: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
tb_train_failover: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
```

Line coverage of the files that changed most: link receiver 96.9%, frame store 95.1%, lane
registers 97.0%, trace 85.9%, scan memory 89.9%, link domain 82.3%, 8b/10b encoder 68.8%.

## CI on a clean checkout

`.ci/run` on a fresh clone of 521cbf7, with an empty HOME and nothing in `build/`, while the release
runs shared the machine (load average 16 to 24 on 15 cores). It took 34 min 41 s of wall time and
ended with `13 passed, 1 failed`. The failed stage is the planted faults: rows 2 and 3 name lines of
the frame store that had moved, so the faults could not be applied.

| Stage | Result | Seconds |
|---|---|---|
| tools | pass | 0 |
| lint | pass | 14 |
| parse | pass | 14 |
| synth | pass | 947 |
| constraints | pass | 15 |
| pack | pass | 22 |
| model-test (112 cases) | pass | 54 |
| tb (54 short scenarios, eight at a time) | pass | 1,697 |
| misses (5 listed, each failing for its stated reason) | pass | 318 |
| host (10 unit and stand-in cases, 16 simulated-board cases in three groups) | pass | 230 |
| registers | pass | 1 |
| units | pass | 1,319 |
| xcheck | pass | 841 |
| faults | FAIL | 1,421 |

```
    fault 2: NOT APPLIED
    faults: row 2: line 556 of rtl/core/store/roc_frame_store.sv no longer matches
    fault 3: NOT APPLIED
    faults: row 3: line 144 of rtl/core/store/roc_frame_store.sv no longer matches
```

Commit 4ee4ef4 moves the two rows to the lines where they now stand. On a clone with only those two
rows, fault 2 is caught by the short scenarios and fault 3 is not caught and stays listed as
equivalent, as in release 1.1.

The tb stage spends about 17 minutes of its 28 building the short-frame testbench on the loaded
machine; the scenarios then run in about 10 minutes.

`.ci/run` ran again on a fresh clone of e99d252, which holds every later commit below, with an empty
HOME, while the whole trains still shared the machine. It passed every stage in 22 min 53 s of wall
time, with the closing line `14 passed, 0 failed`: synth 614 s, model-test 37 s, tb 1,085 s, misses
149 s (3 listed), host 164 s, units 815 s, xcheck 481 s (three runs), faults 1,368 s (fault 2
caught, fault 3 equivalent).

## Runs on the way

| Run | Result | What followed |
|---|---|---|
| Seeds 1 to 4 on the working tree of about 12:10, before the last receiver and store changes | every clock met on all four seeds; least margins clk_link 16.3%, clk_lane 10.8% (seed 4), clk_core 51.6%, usb_clk 136.8% | the per-receiver reset copies were kept |
| Link domain out of context with the eye scan memory | 115.71 MHz against 117 (registered reset), 110.02 (reset from a port) | scan results registered in the receiver, sequencer step flags no longer cleared by the command issue: 129.12 and 124.52 MHz on seeds 1 and 2 (`ooc-timing.md`) |
| `make relock` on the working tree of about 12:30 | 487 cases, 455 passed, 32 missed; a realignment one word short (delay 77 to 70 after a 2.5-bit move); false realignments of unmoved links with jitter; gapless common dropouts across a frame start restarted frame 1 at the return, 36 slots late, with every link present | the word at a relock is the one nearest the stored delay; a late rise after idle waits for a confirming error; a provisional frame restarts only on the train's grid; the gapless start between frames is still open (above) |
| Short scenarios on the working tree of 14:01 | 54 of 56 passed; `tb_relock_common` and `tb_relock_half` failed | both listed; `tb_relock_common` passes again on 118c261 (below) |
| Store out of context | 78.82 MHz, then 85.03, then 81.03 MHz after the rise rule | left at 81.03 MHz, above the 67 MHz floor and below the 85 MHz aim |
| Receiver out of context | 115.38 MHz on the first form of the rise confirmation | the relock decision is registered: 141.56 MHz |

## Later commits

Commit 118c261 changes the model only. Without `bit_offset` in a scenario the model assumed trained
phase 0, so its own relocks at a rise landed one to four slots from the design's and it refused
them. It now takes each link's trained phase from the delay the testbench hands in, and accepts a
design relock one slot from its own. On a short-frame build of that commit `tb_relock_common` and
the common move with gaps (renamed `tb_relock_common_gaps`) pass with 3,125 checks each, so both
leave the list of misses, and 54 other short scenarios pass with 0 failed; `tb_relock_half`,
`tb_gaps` and `miss_trace_lost_core` still fail as listed. 114 ctest cases pass. `make relock` and
the trains were not run again on it. Commit 4ee4ef4 corrects the planted-fault rows (above).
Commit a01bf6d adds the four-state run with an eye scan and a lane test, and cc195be the gate-level
runs of the same (Simulation, above). None of these commits changes the RTL.

## Not run

- No board, so no measurement of the FT232H or link timing: the ECP5 I/O figures and the DELAYG
  step in the budget stay assumed. The FT232H transport of `roc-host` ran only against a stand-in
  of the pyftdi device object.
- nextpnr's hold check does not include clock skew on ECP5 global clocks.
- Out of context, the changed units ran on seed 1 only, except the link domain (seeds 1 and 2).
