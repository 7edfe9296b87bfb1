# Release 1.4

`make -k -j 6 release TB_RELOCK_JOBS=4 -o model-test` ran on a clean clone of commit 276df2e,
with `build/` empty and linked to a folder of its own and an empty HOME. It runs the four seeds,
the bitstream, trains A, B and the failover train, the full-size relocks, the full-size scenario,
the full-size eye scan, line coverage, the gate-level run and the four-state run. `-o model-test`
skipped the model's ctest stage, because two model cases still described the earlier restart rule
at that commit; the model library was built first with CMake, and the simulations link it as they
always do. Those cases were rewritten in later commits that change no RTL, model source or flow
file, and `make model-test` passes 149 of 149 there. The later commits also add scenarios, a
32-frame short build and store unit cases (below). The runs shared the machine with a second
release run, the CI check and the reviews, at a load of up to 21 on its 15 cores.

This run covers one change of the frame store and the model: with the period measured and at
least two slots over a frame, any rise restarts a provisional frame, and a restart half a period
or more after the grid slot of the provisional start's number takes the next number
(`restart-rule.md`, design review L1 to L9). The pins and clock constraints are those of release
1.0: `git diff 856cdda 276df2e -- constr/` is empty. There is no ECO script or patch in the tree.

## Synthesis and place and route

One synthesis (`synth_ecp5 -nowidelut`): 49,714 LUT4 and 5,093 CCU2C, 34,119 FF, 137 DP16KD, 2
PLLs, 53 I/O, no multipliers. Against release 1.3 that is 113 LUT4, 24 CCU2C and 26 FF more, for
the restart number and the loose grid flag. Seeds 1 to 4 ran side by side with `--placer static`.

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 101.68 | 73.53 | 179.79 | 152.79 | 256.02 | all pass |
| 2 | 105.33 | 79.57 | 177.27 | 135.21 | 272.85 | all pass |
| 3 | 97.58 | 71.46 | 157.85 | 152.04 | 244.38 | all pass |
| 4 | 98.87 | 73.59 | 174.43 | 150.65 | 293.51 | all pass |

nextpnr reported no hold or minimum-delay violation on any seed. Seed 1 is the committed seed. The
least margin is 5.2%, on clk_lane of seed 3, just above the 5% aim; clk_link keeps at least 11.5%
(seed 3). The lane clock moved by about 10% between placements in release 1.3 as well, and the
stopped run of 434150a, whose lane logic is the same, gave 156.72 MHz (4.5%) on seed 2
(`restart-rule.md`). Worst paths of seed 1:

```
clk_link  9.84 ns  u_link_domain.g_link[13].receiver.scan_state_TRELLIS_FF_Q_1 -> u_link_domain.g_link[13].receiver.sweep_tap_TRELLIS_FF_Q_4.CE
clk_lane  5.56 ns  u_core.u_lanes.registers.switch_event_TRELLIS_FF_Q_27 -> u_host.trace.drain_take_..._TRELLIS_FF_Q.DI
clk_core 13.60 ns  u_core.u_store.count_at_last_TRELLIS_FF_Q -> u_core.u_store.staged_follow_TRELLIS_FF_Q.DI
usb_clk   6.55 ns  u_host.bridge.address_TRELLIS_FF_Q -> u_host.bridge.reply_TRELLIS_FF_Q_6.DI
```

The clk_core path is the frame store's end-of-frame count into the staged follow rule, as in
release 1.3; the restart logic is not on it. The bitstream of seed 1 packs with ecppack (1,570,534
bytes, not committed).

![Placement of seed 1](release-1.4/placement.png)

The picture is the routed placement of seed 1, written by `scripts/placement_png.py` in this run:
link domain orange, frame store blue, crossbar red, lanes green, lane serializers dark green, host
purple.

## Clock crossings, seed 1

`scripts/crossings.py` on the routed report of seed 1 lists 39 crossing groups, every net a
register output into a register of another clock. They are those of release 1.3, except that the
4 usb_clk nets into the trace now land on registers that synthesis named after the trace RAM
(`u_host.trace.g_bank[*].ram_high`). Sinks in another clock
reached through LUT logic: 0. The worst nets:

| From | To | Receiving instance | Nets | Worst net delay (ns) |
|---|---|---|---|---|
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.rd_ptr_sync` | 176 | 3.05 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots` | 36 | 2.18 |
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots.core_alive_sync` | 12 | 2.07 |

Worst crossing net: 3.05 ns, against a bound of 3.33 ns, the period of eclk_lane. It was 1.69 ns
on the same net in release 1.3; the bound holds with 0.28 ns to spare.

## Relock at full size

`make relock` ran the 55 full-size runs with the 743 drawn cases, four at a time, in 1,673 s.
Every case row is the same as in release 1.3 (`release-1.4/relock.md`): 711 pass and 32 miss, all
16 links of `tb_relock_full_grid_0_no_gaps_early` and `grid_7_no_gaps_early`, whose gapless common
dropout across the start of frame 1 starts that frame at the return without `FRAME_PERIOD`. The
same 3 of the 55 runs fail checks: those two (2,064 and 530 failed checks) and
`tb_relock_full_word_no_gaps_2` (3), for the reasons given in release 1.3.

## Simulation

| Run | Result |
|---|---|
| Train A, 640 full-size frames, no gaps (`tb-train-a`) | 1,476,306 passed, 0 failed; 640 images, 81,920 lane frames bit-exact; last EOP 75.276 ms after the train start, 24.124 ms inside the gap |
| Train B, 640 full-size frames, lead and gaps of 1,280 words, training held to 0.5 ms (`tb-train-b`) | 1,476,307 passed, 0 failed; 640 images, 81,920 lane frames bit-exact; last EOP 98.920 ms, 0.480 ms inside the gap |
| Failover train, 640 full-size frames, logical lane 3 to the spare at frame 200 and back at frame 400 (`tb-train-failover`) | 1,476,431 passed, 0 failed; 640 images, 81,920 lane frames bit-exact; switches at lane frames 25,479 and 51,075, the spare after an even K28.5 count |
| Full-size scenario, 3 frames (`tb_full`) | 7,384 passed, 0 failed; 384 lane frames bit-exact; copies 58.90 to 70.84 us of 117.03 us |
| Full-size eye scan of link 9 during a train of 4 frames (`tb_full_eye_scan`) | 10,892 passed, 0 failed; eye taps 6 to 101 (2,400 ps), model taps 6 to 100; every lane frame bit-exact |
| Line coverage, every short scenario of `make tb` at 276df2e and `tb_full` | 2,851 of 3,011 lines, 94.7%; frame store 96.5%, link receiver 96.9%, link sequencer 98.1% |
| Four-state run (Icarus), domains, with logical lane 3 on the spare through the lane, host and core resets | 151,817 passed, 0 failed |
| Four-state run (Icarus), link retraining | 139,101 passed, 0 failed |
| Four-state run (Icarus), an eye scan during the readout and the spare in the test pattern | 188,587 passed, 0 failed |
| Gate-level `tb_failover_busy` on the synthesized netlist | 3,848 passed, 0 failed |
| Gate-level `tb_lane_test_spare` | 2,136 passed, 0 failed |
| Gate-level `tb_eye_scan_after` | 5,298 passed, 0 failed |

The trains took 7,888 to 8,550 s of wall time at 10.5 to 12.7 us of simulated time per second.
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

The model cases, scenarios and unit cases of the new rule were written after 276df2e, and ran on
later commits whose RTL is that of 276df2e. On b560d2d in a working tree, `make model-test` passed
149 of 149 cases, `make tb` passed all 70 short scenarios, the two 32-frame longer-gap scenarios
among them (18,707 checks each), and `make misses` showed the five listed misses failing as
listed: `miss_period_unset_gapless`, `tb_gaps`, `tb_relock_half`, and the two new ones of the
restart rule's known limitations, `tb_gapless_gap_after_dropout` and `tb_gap_zero_after_return`.
The longer-gap scenarios fail on the store of 5cacc25 (`doc/testbench.rst`). The store unit bench
(`make -C tb/unit/store all`) passed at `M = 16` and `M = 64`, and its 24 planted faults, 5 of
them new for the restart rule, were each caught (`make -k -j 4 -C tb/unit/store planted`, exit
0). The CI table's tb faults now run on the five-frame scenarios only, and its row 2 names line
848 of the frame store, to which the restart logic moved that line. The link unit bench's
planted receiver faults were not run again, since the receiver did not change.

`.ci/run` on a fresh clone of b560d2d, with an empty HOME and nothing in `build/`, passed all 16
stages in 25 min 24 s of wall time, while the trains of this run and the store's planted faults
shared the machine, over the twenty-minute aim.

```
ci: units passed in 1491 s
ci: tb passed in 1227 s
ci: synth passed in 1034 s
16 passed, 0 failed
```
