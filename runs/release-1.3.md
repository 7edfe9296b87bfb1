# Release 1.3

`make -k -j 6 release TB_RELOCK_JOBS=4 -o model-test` ran on a clean clone of commit 5063265,
with `build/` empty and linked to a folder of its own and an empty HOME. It runs the four seeds,
the bitstream, trains A, B and the failover train, the full-size relocks, the full-size scenario,
the full-size eye scan, line coverage, the gate-level run and the four-state run. `-o model-test`
skipped the model's ctest stage that every simulation target depends on, because 9 model cases
still described an earlier receiver rule at that commit; the model library was built first with
CMake, and the simulations link it as they always do. Those cases were redrawn in later commits
that change no RTL, model source, testbench or flow file (`git diff 5063265 4c581d1 -- rtl
model/src model/include tb/top flow constr scripts` is empty), and `make model-test` passes
141 of 141 there. `.ci/run` ran on a clean clone of 4c581d1, the same RTL. The runs shared the
machine, at a load of up to 13 on its 15 cores.

This run covers the design faults found at the top level after release 1.2: the frame store's
start without a gap and the grid frame after a frame that no link ended, the train period and the
command cut of the link sequencer, the lane reset copies, the host bridge's SIWU# and crossing
flags, and the receiver's relock rules at a rise (`relock-rise-rules.md`). The pins and clock
constraints are those of release 1.0: `git diff 856cdda 5063265 -- constr/` is empty. There is no
ECO script or patch in the tree.

## Synthesis and place and route

One synthesis (`synth_ecp5 -nowidelut`): 49,601 LUT4 and 5,069 CCU2C, 34,093 FF, 137 DP16KD, 58
distributed RAMs, 2 PLLs, 53 I/O, no multipliers. Against release 1.2 that is 423 LUT4, 96 CCU2C
and 276 FF more, for the changes above.
Seeds 1 to 4 ran side by side with `--placer static`.

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 104.05 | 75.48 | 170.44 | 139.45 | 277.55 | all pass |
| 2 | 105.98 | 76.04 | 172.29 | 137.42 | 289.69 | all pass |
| 3 | 104.41 | 80.53 | 165.76 | 149.97 | 251.51 | all pass |
| 4 | 102.50 | 77.25 | 172.62 | 150.49 | 278.71 | all pass |

nextpnr reported no hold or minimum-delay violation on any seed. Seed 1 is the committed seed. The
least margin is 10.5%, on clk_lane of seed 3, and clk_link keeps at least 17.1% (seed 4); every
clock keeps more than the 5% aim on every seed. An earlier place and route of 45dbdba, before the
receiver change, gave clk_lane 156.42 MHz (4.3%) on seed 1 on the same lane register paths, so
that clock moves by about 10% between placements. Worst paths of seed 1:

```
clk_link  9.61 ns  u_link_domain.g_link[10].receiver.noted_run_TRELLIS_FF_Q_4 -> u_link_domain.g_link[10].receiver.entry_TRELLIS_FF_Q_5.DI
clk_lane  5.87 ns  u_core.u_lanes.registers.switch_event_TRELLIS_FF_Q_24 -> u_host.trace.drain_take_..._TRELLIS_FF_Q.DI
clk_core 13.25 ns  u_core.u_store.in_frame_TRELLIS_FF_Q -> u_core.u_store.staged_rise_TRELLIS_FF_Q.DI
usb_clk   7.17 ns  usb_rxf_n$tr_io$IOL -> usb_rd_n$tr_io$IOL.TXDATA0
```

The clk_link path now starts at the run counter of the noted phase and ends at the bridge entry,
through the relock word select, as the out-of-context run showed (`ooc-timing.md`). The bitstream
of seed 1 packs with ecppack (1,564,440 bytes, not committed).

![Placement of seed 1](release-1.3/placement.png)

The picture is the routed placement of seed 1, written by `scripts/placement_png.py` in this run:
link domain orange, frame store blue, crossbar red, lanes green, lane serializers dark green, host
purple.

## Clock crossings, seed 1

`scripts/crossings.py` on the routed report of seed 1. Every crossing net is a register output
into a register of another clock.

| From | To | Receiving instance | Kind | Nets | Worst net delay (ns) |
|---|---|---|---|---|---|
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots` | data | 36 | 2.06 |
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots.core_alive_sync` | data | 12 | 2.11 |
| clk_core | clk_lane | `u_host.trace.lane_sees_core` | data | 1 | 0.92 |
| clk_core | clk_lane | `u_host.trace.taken_sync` | data | 1 | 0.91 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.crossing.a_sees_b` | data | 16 | 1.32 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.rd_ptr_sync` | data | 176 | 1.69 |
| clk_core | usb_clk | `registers named after merged nets (driver)` | data | 1 | 1.19 |
| clk_core | usb_clk | `u_host.core_crossing` | data | 32 | 1.63 |
| clk_core | usb_clk | `u_host.core_crossing.acknowledge_sync` | data | 1 | 0.99 |
| clk_core | usb_clk | `u_host.core_crossing.crossing_reset.a_sees_b` | data | 1 | 0.91 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots` | data | 36 | 1.67 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots.lane_up_sync` | data | 12 | 1.92 |
| clk_lane | clk_core | `u_host.trace` | data | 40 | 1.45 |
| clk_lane | clk_core | `u_host.trace.sent_sync` | data | 1 | 0.96 |
| clk_lane | usb_clk | `registers named after merged nets (driver)` | data | 1 | 0.94 |
| clk_lane | usb_clk | `u_host.lane_crossing` | data | 32 | 1.37 |
| clk_lane | usb_clk | `u_host.lane_crossing.acknowledge_sync` | data | 1 | 1.11 |
| clk_lane | usb_clk | `u_host.lane_crossing.crossing_reset.a_sees_b` | data | 1 | 1.11 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.crossing.b_sees_a` | data | 16 | 1.41 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.wr_ptr_sync` | data | 176 | 1.42 |
| clk_link | usb_clk | `registers named after merged nets (driver)` | data | 1 | 1.16 |
| clk_link | usb_clk | `u_host.link_crossing` | data | 32 | 1.43 |
| clk_link | usb_clk | `u_host.link_crossing.acknowledge_sync` | data | 1 | 0.94 |
| clk_link | usb_clk | `u_host.link_crossing.crossing_reset.a_sees_b` | data | 1 | 1.19 |
| clk_ref | clk_link | `u_clocking.u_link_start (driver)` | reset | 2 | 2.77 |
| clk_ref | clk_link | `u_link_domain.sequencer` | reset | 13 | 2.60 |
| clk_ref | usb_clk | `u_clocking.u_lane_start (driver)` | data | 1 | 1.12 |
| clk_ref | usb_clk | `u_clocking.u_link_start (driver)` | data | 1 | 1.12 |
| usb_clk | clk_core | `u_host.core_crossing` | data | 20 | 1.40 |
| usb_clk | clk_core | `u_host.core_crossing.crossing_reset.b_sees_a` | data | 1 | 0.91 |
| usb_clk | clk_core | `u_host.core_crossing.request_sync` | data | 1 | 0.77 |
| usb_clk | clk_core | `u_host.trace` | data | 4 | 1.29 |
| usb_clk | clk_lane | `u_host.lane_crossing` | data | 20 | 1.40 |
| usb_clk | clk_lane | `u_host.lane_crossing.crossing_reset.b_sees_a` | data | 1 | 1.01 |
| usb_clk | clk_lane | `u_host.lane_crossing.request_sync` | data | 1 | 0.92 |
| usb_clk | clk_link | `u_host.link_crossing` | data | 39 | 1.52 |
| usb_clk | clk_link | `u_host.link_crossing.crossing_reset.b_sees_a` | data | 1 | 1.20 |
| usb_clk | clk_link | `u_host.link_crossing.request_sync` | data | 1 | 1.17 |
| usb_clk | clk_ref | `u_host.divider_sync` | data | 1 | 0.92 |

Sinks in another clock reached through LUT logic: 0.

Worst crossing net: 2.77 ns, against a bound of 3.33 ns, the period of eclk_lane.

## Relock at full size

`make relock` ran 55 full-size runs (`M = 64`, 4 frames, 100 ps of jitter) with the 743 cases
drawn by `scripts/draw_moves.py`, four at a time, in 1,640 s. Every time is from the return of the
signal and is judged against two frame times, 234.06 us. The whole table is in
`release-1.3/relock.md`.

| Cases | Passed | Missed | Relocked by | Relock time | Rejoin time |
|---|---|---|---|---|---|
| 81 single links, 0 to 10 bits | 81 | 0 | realigned 74, lock kept 7 | 0 to 18.80 us | 2.11 to 114.00 us, all in frame 1 |
| 64 common moves by 3 and 7 bits | 64 | 0 | realigned 64 | 0.49 to 0.69 us | 41.11 to 111.46 us, all in frame 1; 32 without gaps unconfirmed |
| 66 moves of 8 to 12 bits, with and without gaps | 66 | 0 | realigned 52, lock kept 14 | 0 to 19.86 us | 3.60 to 125.63 us; 33 unconfirmed |
| 256 link returns of 16 common dropouts, `FRAME_PERIOD` 0 | 224 | 32 | realigned 128, lock kept 128 | 0 to 0.51 us | 4.80 to 113.97 us; 96 unconfirmed; 32 no rejoin |
| 256 link returns of 16 common dropouts, `FRAME_PERIOD` set | 256 | 0 | realigned 128, lock kept 128 | 0 to 0.51 us | 5.43 to 116.26 us, all in frame 2; 128 unconfirmed |
| 20 constant pixels, 40- and 1,280-word gaps | 20 | 0 | realigned 14, lock kept 6 | 0 to 0.51 us | 117.89 to 153.31 us, all in frame 2 |

The 32 missed cases are, as in release 1.2, all 16 links of `tb_relock_full_grid_0_no_gaps_early`
and `tb_relock_full_grid_7_no_gaps_early`, whose gapless common dropout across the start of frame
1 starts that frame at the return without `FRAME_PERIOD`. The same dropouts with the period set
pass. Common moves now relock 0.49 to 0.69 us after the return, against 0.03 to 0.17 us in release
1.2, because each link waits for 16 start bits at its noted phase after the lock loss.

Apart from their cases, 3 of the 55 runs fail checks, against 11 in release 1.2:

| Run | Failed checks | Cause |
|---|---|---|
| `tb_relock_full_grid_0_no_gaps_early`, `grid_7_no_gaps_early` | 2,064 and 530 | frame 1 off the grid without `FRAME_PERIOD`, above |
| `tb_relock_full_word_no_gaps_2` | 3 | link 3, moved 8.625 bits, relocks at its noted phase on the edge of its eye, then a search moves it one bit with no move between, which the relock monitor and the model refuse (`relock-rise-rules.md`) |

The false realignments of unmoved links under jitter (`tb_relock_full_02`, `_05`, `_06`, `_09` and
three word runs in release 1.2) are gone, and so are the two constant-pixel runs whose model held
links absent.

## Simulation

| Run | Result |
|---|---|
| Train A, 640 full-size frames, no gaps (`tb-train-a`) | 1,476,306 passed, 0 failed; 640 images, 81,920 lane frames bit-exact; last EOP 75.276 ms after the train start, 24.124 ms inside the gap |
| Train B, 640 full-size frames, lead and gaps of 1,280 words, training held to 0.5 ms (`tb-train-b`) | 1,476,307 passed, 0 failed; 640 images, 81,920 lane frames bit-exact; last EOP 98.920 ms, 0.480 ms inside the gap |
| Failover train, 640 full-size frames, logical lane 3 to the spare at frame 200 and back at frame 400 (`tb-train-failover`) | 1,476,431 passed, 0 failed; 640 images, 81,920 lane frames bit-exact; switches at lane frames 25,479 and 51,075, the spare after an even K28.5 count |
| Full-size scenario, 3 frames (`tb_full`) | 7,384 passed, 0 failed; 384 lane frames bit-exact; copies 58.90 to 70.84 us of 117.03 us |
| Full-size eye scan of link 9 during a train of 4 frames (`tb_full_eye_scan`) | 10,892 passed, 0 failed; 128 taps written and measured, eye taps 6 to 101 (2,400 ps), model taps 6 to 100; link back after the scan and every lane frame bit-exact |
| Line coverage, every short scenario of `make tb` and `tb_full` | 2,839 of 2,998 lines, 94.7%; link receiver 96.9%, frame store 96.6%, link sequencer 98.1% |
| Four-state run (Icarus), domains, with logical lane 3 on the spare through the lane, host and core resets | 151,817 passed, 0 failed |
| Four-state run (Icarus), link retraining | 139,101 passed, 0 failed |
| Four-state run (Icarus), an eye scan of link 5 during the readout and the spare in the test pattern with one inserted error | 188,587 passed, 0 failed |
| Gate-level `tb_failover_busy` on the synthesized netlist | 3,848 passed, 0 failed |
| Gate-level `tb_lane_test_spare` | 2,136 passed, 0 failed |
| Gate-level `tb_eye_scan_after` | 5,298 passed, 0 failed |

The trains took 7,631 to 8,329 s of wall time at 10.5 to 12.9 us of simulated time per second.
`make release` ended with exit code 2, from `make relock`, which fails while any check fails
(above); every other target passed. Closing lines:

```
tb_train_a: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
tb_train_b: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.920 ms after the start of train 0, margin 0.480 ms, 0 failed
tb_train_failover: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
tb_full: 3 images, 384 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 0.732 ms after the start of train 0, margin 98.668 ms, 0 failed
eye scan of link 9 in train 0: eye taps 6 to 101, 96 taps (2400 ps), model taps 6 to 100 (2375 ps)
```

## Short scenarios, units and CI

On 5063265 in a working tree, `make tb` passed all 68 short scenarios, the three start-bit error
scenarios among them (4,028, 4,028 and 4,204 checks), and `make misses` showed the three listed
misses failing as listed: `miss_period_unset_gapless`, `tb_gaps` and `tb_relock_half`. The link unit
bench (`make -C tb/unit/link all`) passed on 4c581d1 with its new runs of bit errors in a gap and
of the noted run. Its 18 planted receiver faults (`sim-faults`) ran on the same RTL in three calls,
because the target stops at the first fault not caught. 16 were caught. RANK was not caught by
`half_wide`, which picks the same tap with and without it, and was not caught on 45dbdba either.
PROBATION was not caught by `one_quarter`: with it the link relocks at its noted phase after a
further lock loss, at delay 64 by slot 96, where the receiver as built searches and relocks at slot
669, and the run checks only the final delay.

```
fault RANK: not caught
fault PROBATION: not caught
fault PIXEL: caught, FAIL 76213333: link 12 train 0 slot 85: got kind 1 pixel 000 event 3, expected kind 0 pixel 000 event 0
fault RUN: caught, FAIL 73973333: link 9 train 0 slot 13: got kind 2 pixel 000 event 0, expected kind 2 pixel 000 event 1
fault KEEP: caught, FAIL 94733333: link 3 slot 732: realigned with kind 2 pixel 000, not at a rise
```

`.ci/run` on a fresh clone of 4c581d1, with an empty HOME and nothing in `build/`, passed all 16
stages in 23 min 20 s of wall time while the trains and the seeds of this release shared the
machine, over the twenty-minute aim. The same stages took 9 min 1 s on 1e6e715 on a quieter
machine (`ci-after-1.2.md`).

```
ci: units passed in 1389 s
ci: tb passed in 1031 s
ci: synth passed in 1041 s
16 passed, 0 failed
```
