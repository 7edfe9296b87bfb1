# Release 1.7

`make -k -j 6 release TB_RELOCK_JOBS=4` ran on a clean clone of commit 61209c2, with `build/`
empty and linked to a folder of its own and an empty HOME, from 01:55 to 03:29 UTC. It ran the four seeds,
the bitstream, trains A, B and the failover train, the full-size relocks, the full-size scenario
and eye scan, line coverage, the gate-level run and the four-state run. The runs shared the
machine with the short scenarios, the full alignment sweep, the store's planted faults, the
handoff models and the CI check. An earlier run of the same target on 4569de4 was stopped during
its line coverage, because the full sweep of that RTL found the fault of design review M23.

This run covers four changes to the frame alignment after a dropout common to every link without
`FRAME_PERIOD` (design review M20 to M23):

- a start at the last span before the count adds a frame unseen sets its half-period bound when it
  is already reached, so the ASICs' next rise ends the frame instead of restarting it (M20);
- a frame that finds no half FREE takes one at a restart and is dropped only where it ends, is cut
  or is abandoned without a half (M21; *Specification*, Frame buffers and drop decision);
- a frame that a rise starts after counting a frame unseen takes a number one lower at the links'
  fall inside it, with its grid slot and the grid base one frame before the fall (M22;
  *Specification*, Fall inside a frame at a return);
- a common rise in the slot that lowers the number counts from the moved grid slot (M23).

The later commits change one RTL comment, the testbench's frame number check for images with no
link present, the store bench's source of start numbers, let the model's fall rule use the
model's existing number rounding (ctest and the quick sweep unchanged), and add tests, records and
documents; no RTL logic or flow file. The pins and clock constraints are those of release 1.0. There is no ECO
script or patch in the tree.

## Synthesis and place and route

Synthesis: 50,376 LUT4 and 5,221 CCU2C, 34,228 FF, 137 DP16KD, that is 325 LUT4, 87 CCU2C and
85 FF more than release 1.6.

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 99.97 | 74.92 | 158.73 | 140.75 | 268.24 | all pass |
| 2 | 106.20 | 76.38 | 167.42 | 137.74 | 259.88 | all pass |
| 3 | 100.53 | 76.01 | 166.78 | 130.48 | 238.21 | all pass |
| 4 | 103.76 | 71.27 | 167.45 | 133.05 | 243.19 | all pass |

Every clock meets on all four seeds, and no log reports a hold violation. The least margin is
5.8%, clk_lane of seed 1, above the 5% aim but below the 7.3% of release 1.6; the lane logic did
not change, and its figure moves by some 10% between placements (176.96 MHz on seed 1 of release
1.6). The bitstream of seed 1 packs (1,578,662 bytes, not committed). Out of context the frame
store reaches 77.62 MHz against 67 MHz on the RTL of this release (`ooc-timing.md` records the
runs of 52da9d5 on the way).

![Placement of seed 1](release-1.7/placement.png)

The routed placement of seed 1, written by `scripts/placement_png.py` in this run.

```
seed 1: Info: Max frequency for clock '$glbnet$clk_link': 99.97 MHz (PASS at 87.50 MHz)
seed 1: Info: Max frequency for clock '$glbnet$clk_lane': 158.73 MHz (PASS at 150.01 MHz)
seed 1: Info: Max frequency for clock '$glbnet$clk_core': 74.92 MHz (PASS at 50.00 MHz)
seed 4: Info: Max frequency for clock '$glbnet$clk_core': 71.27 MHz (PASS at 50.00 MHz)
```

## Clock crossings, seed 1

`scripts/crossings.py` lists every crossing net as register to register, and no sink in another
clock is reached through LUT logic. Worst crossing net: 3.13 ns against a bound of 3.33 ns, the
period of eclk_lane, into `u_core.u_lanes.lane[*].slots.core_alive_sync` (clk_core to clk_lane);
2.31 ns in release 1.6. The check passes with 0.20 ns to spare; the synchronizer inputs carry no
placement constraint, and this figure follows the placement.

## Relock at full size

743 cases, 32 missed, the same 3 of 55 runs failing with the same counts as in release 1.6:
`tb_relock_full_grid_0_no_gaps_early` (16 failed checks), `tb_relock_full_grid_7_no_gaps_early`
(530) and `tb_relock_full_word_no_gaps_2` (3). The case table was not compared row by row with
release 1.6.

## Simulation

| Run | Result |
|---|---|
| Train A, 640 frames, no gaps | 1,476,306 passed, 0 failed; 81,920 lane frames bit-exact; last EOP 75.276 ms, 24.124 ms inside the gap; 4,771 s |
| Train B, lead and gaps of 1,280 words | 1,476,307 passed, 0 failed; last EOP 98.920 ms, 0.480 ms inside the gap; 5,242 s |
| Failover train | 1,476,431 passed, 0 failed; 4,743 s |
| `tb_full` | 7,384 passed, 0 failed |
| `tb_full_eye_scan` | 10,892 passed, 0 failed |
| Line coverage | 2,973 of 3,128 lines, 95.0% |
| Four-state runs | 151,817, 139,101 and 188,587 passed, 0 failed |
| Gate level | `tb_failover_busy` 3,848, `tb_lane_test_spare` 2,136, `tb_eye_scan_after` 5,298 passed, 0 failed |

`make release` ended with exit code 2, from `make relock` (above); every other target passed.

## Short scenarios, units, models and CI

On 344077d in a working tree: all 89 short scenarios pass, among them the six new ones of the
three cases (18,451, 18,451, 18,451, 18,451, 18,451 and 18,707 checks; on c87d3b9 they failed
860, 860, 3, 3, 6,687 and 3 checks, `doc/testbench.rst`); the four listed misses fail as listed,
`tb_dropout_rise_after_fall` among them for the open fault M25. The frame number check for an
image with no link present was seen to fail on a copy that asked for the next ASIC frame (in
`tb_dropout_cut_halves_taken`). The model ctest passes 157 of 157. The store unit bench passes at
`M = 16` and `M = 64` with its 14 new cases; its 9 new planted faults and the 13 older ones that
the default set runs were run on the final bench and are caught, and `make -C tb/unit/store
planted -k -j 2` on the tree before the bench took its start numbers from the number register
caught all 43. Both Murphi models of the handoff, with restarts and cuts, pass every property
(`handoff-model.md`, `make model` 4 min 14 s). `.ci/run` on a clean clone of 55abe61 with an empty HOME passed 15 of 16 stages in 14 min 14 s
while this release shared the machine. The planted-fault stage failed: row 2 of the fault table
named line 952 of the frame store, which the mends had moved to 1070. The next commit moves the
row, and on a clean clone of 223078d, with an empty HOME, `.ci/run` passed all 16 stages in
13 min 53 s (units 710 s, tb 582 s after a tb-build of 216 s, synth 557 s, faults 368 s) while the
store's planted faults shared the machine. The commit after it changes only this record and the
README.

## Full alignment sweep

On 61209c2 the full sweep (`alignment-sweep.md`) gives family B 18,342 / 0 / 271,282 cases failing
I1 / I2 / I3 against 35,049 / 16,575 / 287,989 on release 1.6, family D 2,678 / 0 / 68,488 against
2,892 / 4,009 / 68,702, and family E 864 / 848 / 864 against 36 / 0 / 36 (design review M24, open);
A, C and F are unchanged.
