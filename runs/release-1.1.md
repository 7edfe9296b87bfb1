# Release 1.1

`make -k -j 4 release` ran on a clean clone of commit 44d76a6, with `build/` empty and linked to a
folder of its own. It runs the four seeds, the bitstream, trains A, B and the failover train, the
full-size relocks, the full-size scenario, line coverage, the gate-level run and the four-state
run. `-k` keeps the other targets going, because `make relock` fails on its four missed cases by
design (below). `.ci/run` ran at the same time on another clean clone of the same commit with an
empty HOME. The whole release took 2 h 5 min of wall time.

The pins and clock constraints are those of release 1.0: `git diff 856cdda 44d76a6 -- constr/` is
empty. The flow scripts differ only by the shared design read of `flow/read.tcl`, which came after
release 1.0 and gives the same netlist.

## Synthesis and place and route

One synthesis (`synth_ecp5 -nowidelut`): 38,356 LUT4 and 4,554 CCU2C, 29,323 FF, 136 DP16KD,
58 distributed RAMs, 2 PLLs, no multipliers. Against release 1.0 that is 4,950 LUT4, 337 CCU2C and
3,979 FF more: the tap re-centring in the 16 link receivers, the word correction in the frame
store and the failover logic of the lanes. Seeds 1 to 4 ran side by side with `--placer static`.
No allow-fail or allow-unconstrained option is used (`scripts/check_flow.py`).

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 98.96 | 80.76 | 202.92 | 139.68 | 282.73 | all pass |
| 2 | 94.84 | 82.64 | 191.94 | 142.11 | 253.55 | all pass |
| 3 | 99.45 | 82.37 | 200.08 | 141.98 | 274.57 | all pass |
| 4 | 89.38 | 79.48 | 183.59 | 140.69 | 266.03 | all pass |

nextpnr reported no hold or minimum-delay violation on any seed. Seed 1 is the committed seed.
The least margin is 2.1% on clk_link (seed 4); on seed 1 it is 13.1%, again on clk_link, where the
worst path is the link domain reset fanning out to the receivers' tap sweep registers. Worst
paths of seed 1:

```
clk_link 10.10 ns  rst_link_n_TRELLIS_FF_Q -> u_link_domain.g_link[3].receiver.sweep_target_TRELLIS_FF_Q_4.CE
clk_lane  4.93 ns  u_core.u_lanes.lane[5].framer.return_valid_TRELLIS_FF_DI -> u_core.u_lanes.lane[5].slots.released_..._TRELLIS_FF_DI.DI
clk_core 12.38 ns  u_core.u_store.slot_restart_TRELLIS_FF_Q -> u_core.u_store.staged_rise_TRELLIS_FF_Q.DI
usb_clk   7.16 ns  u_host.bridge.tx_last_..._TRELLIS_FF_Q -> u_clocking.u_link_start.ready_..._TRELLIS_FF_Q.DI
```

Every FT232H register is in its IOLOGIC, and every FT232H input has its DELAYG of 99 taps. The
bitstream of seed 1 packs with ecppack (1,397,312 bytes, not committed).

![Placement of seed 1](release-1.1/placement.png)

The picture is the routed placement of seed 1, written by `scripts/placement_png.py` in this run:
link domain orange, frame store blue, crossbar red, lanes green, lane serializers dark green, host
purple. The links sit at the sensor edge on the left and the lanes at the output edge on the right.

The placer's own estimate after placement put clk_link at 70.6 to 72.1 MHz and clk_lane at 136.7
to 161.0 MHz on the four seeds, below their targets, in this run and in a trial run of the same
netlist before the release. The routed figures above are the ones that count; the estimate is
pessimistic for this design by about a quarter on clk_link.

## Clock crossings, seed 1

`scripts/crossings.py` on the routed report of seed 1. Every crossing net is a register output
into a register of another clock.

| From | To | Receiving instance | Kind | Nets | Worst net delay (ns) |
|---|---|---|---|---|---|
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots` | data | 36 | 1.42 |
| clk_core | clk_lane | `u_core.u_lanes.lane[*].slots.core_alive_sync` | data | 12 | 1.70 |
| clk_core | clk_lane | `u_host.trace.switch_crossing.a_sees_b` | data | 1 | 1.19 |
| clk_core | clk_lane | `u_host.trace.taken_sync` | data | 1 | 1.38 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.crossing.a_sees_b` | data | 1 | 0.91 |
| clk_core | clk_link | `u_link_domain.g_link[*].bridge.rd_ptr_sync` | data | 176 | 1.57 |
| clk_core | usb_clk | `registers named after merged nets (driver)` | data | 1 | 0.97 |
| clk_core | usb_clk | `u_clocking.u_link_start` | data | 28 | 1.58 |
| clk_core | usb_clk | `u_host.bridge` | data | 4 | 1.13 |
| clk_core | usb_clk | `u_host.core_crossing.acknowledge_sync` | data | 1 | 1.20 |
| clk_core | usb_clk | `u_host.core_crossing.crossing_reset.a_sees_b` | data | 1 | 1.32 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots` | data | 36 | 1.45 |
| clk_lane | clk_core | `u_core.u_lanes.lane[*].slots.lane_up_sync` | data | 12 | 1.97 |
| clk_lane | clk_core | `u_host.trace` | data | 33 | 2.84 |
| clk_lane | clk_core | `u_host.trace.sent_sync` | data | 1 | 1.20 |
| clk_lane | usb_clk | `registers named after merged nets (driver)` | data | 1 | 1.15 |
| clk_lane | usb_clk | `u_clocking.u_link_start` | data | 28 | 1.50 |
| clk_lane | usb_clk | `u_host.bridge` | data | 4 | 1.36 |
| clk_lane | usb_clk | `u_host.lane_crossing.acknowledge_sync` | data | 1 | 0.94 |
| clk_lane | usb_clk | `u_host.lane_crossing.crossing_reset.a_sees_b` | data | 1 | 1.46 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.crossing.b_sees_a` | data | 1 | 0.91 |
| clk_link | clk_core | `u_link_domain.g_link[*].bridge.wr_ptr_sync` | data | 176 | 1.59 |
| clk_link | usb_clk | `registers named after merged nets (driver)` | data | 1 | 0.94 |
| clk_link | usb_clk | `u_clocking.u_link_start` | data | 28 | 1.53 |
| clk_link | usb_clk | `u_host.bridge` | data | 4 | 1.20 |
| clk_link | usb_clk | `u_host.link_crossing.acknowledge_sync` | data | 1 | 0.96 |
| clk_link | usb_clk | `u_host.link_crossing.crossing_reset.a_sees_b` | data | 1 | 1.06 |
| clk_ref | usb_clk | `u_clocking.u_lane_start (driver)` | data | 1 | 1.17 |
| clk_ref | usb_clk | `u_clocking.u_link_start (driver)` | data | 1 | 0.97 |
| usb_clk | clk_core | `u_host.core_crossing` | data | 20 | 1.38 |
| usb_clk | clk_core | `u_host.core_crossing.crossing_reset.b_sees_a` | data | 1 | 1.12 |
| usb_clk | clk_core | `u_host.core_crossing.request_sync` | data | 1 | 1.05 |
| usb_clk | clk_core | `u_host.trace` | data | 4 | 1.34 |
| usb_clk | clk_lane | `u_host.lane_crossing` | data | 11 | 1.43 |
| usb_clk | clk_lane | `u_host.lane_crossing.crossing_reset.b_sees_a` | data | 1 | 0.91 |
| usb_clk | clk_lane | `u_host.lane_crossing.request_sync` | data | 1 | 1.36 |
| usb_clk | clk_link | `u_host.link_crossing` | data | 39 | 1.39 |
| usb_clk | clk_link | `u_host.link_crossing.crossing_reset.b_sees_a` | data | 1 | 0.79 |
| usb_clk | clk_link | `u_host.link_crossing.request_sync` | data | 1 | 0.91 |
| usb_clk | clk_ref | `u_host.divider_sync` | data | 1 | 0.94 |

Sinks in another clock reached through LUT logic: 0.

Worst crossing net: 2.84 ns, against 3.33 ns, the period of the fastest fabric clock.

## Simulation

| Run | Result | Wall time |
|---|---|---|
| Train A, 640 full-size frames, no gaps (`tb-train-a`) | 820,267 passed, 0 failed; readout 0.261 ms and last EOP 75.276 ms after the train start | 6,401 s, 12.3 us/s |
| Train B, 640 full-size frames, lead and gaps of 1,280 words, training held to 0.5 ms (`tb-train-b`) | 820,268 passed, 0 failed; readout 0.500 ms and last EOP 98.920 ms after the train start, 0.480 ms inside the 99.4 ms gap | 7,048 s, 14.6 us/s |
| Failover train, 640 full-size frames, no gaps, logical lane 3 to the spare at frame 200 and back at frame 400 (`tb-train-failover`) | 820,392 passed, 0 failed; switches recorded at lane frames 25,479 and 51,075 and checked against their windows; 2,133 lane frames on the spare; last EOP 75.276 ms after the train start | 6,387 s, 12.3 us/s |
| Full-size scenario, 3 frames (`tb_full`) | 4,270 passed, 0 failed; 384 lane frames bit-exact; copies 58.90 to 70.84 us of 117.03 us | 66 s |
| Line coverage, 37 short scenarios and `tb_full` | 2,257 of 2,390 lines, 94.4% | |
| Four-state run (Icarus), domains, with logical lane 3 on the spare through the lane, host and core resets | 151,580 passed, 0 failed; 60 SOP on the spare | |
| Four-state run (Icarus), link retraining | 139,109 passed, 0 failed | |
| Gate-level `tb_failover_busy` on the synthesized netlist | 3,820 passed, 0 failed; the switch to the spare at lane frame 15 inside its window | |

All three trains sent all 640 images whole and every lane frame bit-exact on every physical lane,
with no idle or other non-data symbol between SOP and EOP and no disparity error on any of the 13
lanes. In the failover train the spare had sent an even number of K28.5 at the switch, and its
first lane frame was valid 8b/10b at negative running disparity. Train B's lead of 1,280 words
costs 36 us against the lead of 20 words of release 1.0 (98.884 ms). Closing lines:

```
tb_train_a: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
tb_train_b: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 98.920 ms after the start of train 0, margin 0.480 ms, 0 failed
tb_train_failover: 640 images, 81920 lane frames bit-exact, 0 non-data symbols inside lane frames, copies 58.90 to 70.84 us, last EOP 75.276 ms after the start of train 0, margin 24.124 ms, 0 failed
```

`make -k -j 4 release` ended with `make: Target 'release' not remade because of errors.`, and the
only failed target was `relock`, on its four missed cases.

## Relock at full size

`make relock` ran 13 full-size runs (`M = 64`, 4 frames, 100 ps of jitter) with 145 cases drawn by
`scripts/draw_moves.py`: 81 single-link moves in eighths of a bit from 0 to 10 bits, and common
moves of all 16 links by 3 and 7 bits with gaps of 40 words and without gaps. Every time is from
the return of the signal and is judged against two frame times, 234.06 us. The whole table is in
`release-1.1/relock.md`.

| Cases | Relocked by | Relock time | Rejoin time | Missed |
|---|---|---|---|---|
| 81 single links, 0 to 10 bits | search 74, lock kept 7 | 18.09 to 19.89 us | 22.51 to 134.66 us | 4 |
| 16 links by 3 bits, gaps | search | 18.11 to 19.97 us | 72.86 us | 0 |
| 16 links by 3 bits, no gaps | search | 18.11 to 19.97 us | 51.20 us | 0 |
| 16 links by 7 bits, gaps | search | 18.20 to 19.86 us | 111.49 us | 0 |
| 16 links by 7 bits, no gaps | search, unconfirmed mask set | 18.29 to 19.86 us | 41.11 us | 0 |

The moves of 0.5, 5.5 and 6.5 bits realigned after 18.71, 18.83 and 18.14 us and rejoined after
85.17, 55.14 and 90.57 us. The four misses are the moves of 9.375 (`tb_relock_full_01`, link 14),
10 (`_04`, link 10), 9.875 (`_07`, link 1) and 9.75 bits (`_09`, link 12). Each keeps its start
bits in place one word late, keeps lock, and is never searched or corrected, so it stays absent
to the end of the train. Each of those four runs fails exactly its one case, and every other
check of the 13 runs passes.

## Runs on the way

| Run | Result | What followed |
|---|---|---|
| Seeds 1 to 4 on an earlier working tree | placer estimates failed clk_link and clk_lane on seeds 1 and 3; stopped before routing | the working tree was still changing; the run was stopped and made again on the finished RTL |
| Seeds 1 to 4 on the RTL of 1e499c3 (same as the release) | every clock met on all four seeds, seed 1: clk_link 98.96, clk_core 80.76, clk_lane 202.92, usb_clk 139.68 MHz; crossings 2.84 ns at worst, none through logic | release started on this RTL |
| `make relock` on ba05a7b | 770 failures in `tb_relock_full_01` against one missed case | the model read the 9.375-bit move as 9 bits and searched, while the design kept lock reading it as 10; a link still locked 80 slots after a move within a bit of a whole word is now handed to the model as that word (3cd88d6) |
| `.ci/run` on 98e7cb2 | 11 passed, 1 failed: `tb_relock_half` 24 failures | an intermediate model rule read every move within a bit of a whole word as that word, so the half-bit move of link 0 was expected to keep lock; the rule was replaced by the hand-in above (3cd88d6) |
| gate-level `tb_failover_busy` on the working tree of 3cd88d6 | 3,820 passed, 0 failed, the switch to the spare checked against its window | the gate-level target runs this scenario (44d76a6) |

## Later commits

Commit 5cb5bf6 merges the two lock-loss paths of the model receiver and the two closing paths of
the testbench's domain reset task, and 6ec40db renames one section comment of the lane unit bench.
Neither changes the RTL. On 5cb5bf6, 91 ctest cases, the 37 short scenarios, the two listed misses
and the selftest (43 passed) give the same results as on 44d76a6, and `make relock` gives the same
table, 145 cases with the same 4 missed and identical check counts in all 13 runs.

## CI on a clean checkout

`.ci/run` on a fresh clone of 44d76a6, with an empty HOME and nothing in `build/`, as CI runs it,
while the release runs shared the machine. It installed its Debian packages and passed every stage
in 17 min 41 s of wall time. The closing line was `12 passed, 0 failed`.

| Stage | Result | Seconds |
|---|---|---|
| tools | pass | 1 |
| lint | pass | 11 |
| parse | pass | 9 |
| synth | pass | 750 |
| constraints (pins, flow, RAM mapping) | pass | 12 |
| pack | pass | 21 |
| model-test (91 cases) | pass | 44 |
| tb (37 short scenarios) | pass | 1,010 |
| misses (`miss_phase_7` and `miss_relock_common` fail as listed) | pass | 1 |
| units | pass | 673 |
| xcheck (four-state, two runs) | pass | 665 |
| faults (7 planted rows) | pass | 1,029 |

## Not run

- No board, so no measurement of the FT232H or link timing: the ECP5 I/O figures and the DELAYG
  step in the budget stay assumed.
- nextpnr's hold check does not include clock skew on ECP5 global clocks.
- Out of context, only the changed units were run again, on seed 1 only (`ooc-timing.md`).
