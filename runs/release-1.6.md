# Release 1.6

`make -k -j 6 release TB_RELOCK_JOBS=4` ran on a clean clone of commit ed2ede7, with `build/`
empty and linked to a folder of its own and an empty HOME, from 15:22 to 17:43 UTC. It ran
the four seeds, the bitstream, trains A, B and the failover train, the full-size relocks, the
full-size scenario and eye scan, line coverage, the gate-level run and the four-state run. The
runs shared the machine with the short scenarios, the full alignment sweep, the store's planted
faults and the CI check.

This run covers one change to the alignment rules without `FRAME_PERIOD` (*Specification*, Word
correction; design review M19): a restart off the grid that only the links' gap after a whole
frame allows takes its number from the links' last common rise. It keeps the number where that
rise began the frame before the one being written, and otherwise ends the frame with every link
absent and starts the next one at the rise. Before, it always kept the number, which in trains
without a first gap left every later frame one number low with every link confirmed. The later
commits change RTL comments only (the bound `half_last` counts from the grid slot, and the
comments on this rule said keep and cut the wrong way round), compute the model's number of the
last common rise only where it is stored, with ctest, the quick sweep and the 83 short scenarios
unchanged, and add tests, scripts, records and documents; no RTL logic or flow file. The pins
and clock constraints are those of release 1.0. There is no ECO script or patch in the tree.

## Synthesis and place and route

Synthesis: 50,051 LUT4 and 5,134 CCU2C, 34,143 FF, 137 DP16KD, that is 10 LUT4 fewer, 1 CCU2C
and 3 FF more than release 1.5.

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 106.08 | 74.25 | 176.96 | 146.22 | 258.13 | all pass |
| 2 | 102.67 | 82.68 | 160.90 | 132.38 | 265.04 | all pass |
| 3 | 103.39 | 72.51 | 165.13 | 143.99 | 260.21 | all pass |
| 4 | 107.25 | 74.22 | 174.28 | 138.06 | 294.20 | all pass |

Every clock meets on all four seeds, and no log reports a hold violation. The least margin is
7.3%, clk_lane of seed 2, above the 5% aim; the lane logic did not change, and its figure moved
from 152.28 to 174.28 MHz on seed 4 between this placement and that of release 1.5. The bitstream
of seed 1 packs (1,572,658 bytes, not committed). Out of context the frame store reaches
79.73 MHz against 67 MHz on the RTL of this release (`ooc-timing.md`).

![Placement of seed 1](release-1.6/placement.png)

The routed placement of seed 1, written by `scripts/placement_png.py` in this run.

```
seed 1: Info: Max frequency for clock '$glbnet$clk_link': 106.08 MHz (PASS at 87.50 MHz)
seed 1: Info: Max frequency for clock '$glbnet$clk_lane': 176.96 MHz (PASS at 150.01 MHz)
seed 1: Info: Max frequency for clock '$glbnet$clk_core': 74.25 MHz (PASS at 50.00 MHz)
seed 2: Info: Max frequency for clock '$glbnet$clk_lane': 160.90 MHz (PASS at 150.01 MHz)
```

## Clock crossings, seed 1

`scripts/crossings.py` lists every crossing net as register to register, and no sink in another
clock is reached through LUT logic. Worst crossing net: 2.31 ns against a bound of 3.33 ns, the
period of eclk_lane (2.43 ns in release 1.5).

## Relock at full size

743 cases, 32 missed, the same 3 of 55 runs failing with the same counts as in release 1.5:
`tb_relock_full_grid_0_no_gaps_early` (16 failed checks), `tb_relock_full_grid_7_no_gaps_early`
(530) and `tb_relock_full_word_no_gaps_2` (3). The missed cases are 16 in each of the two
gapless `grid` runs of an early common dropout. The case table was not compared row by row with
release 1.5.

## Simulation

| Run | Result |
|---|---|
| Train A, 640 frames, no gaps | 1,476,306 passed, 0 failed; 81,920 lane frames bit-exact; last EOP 75.276 ms, 24.124 ms inside the gap; 7,281 s |
| Train B, lead and gaps of 1,280 words | 1,476,307 passed, 0 failed; last EOP 98.920 ms, 0.480 ms inside the gap; 7,831 s |
| Failover train | 1,476,431 passed, 0 failed; 7,250 s |
| `tb_full` | 7,384 passed, 0 failed |
| `tb_full_eye_scan` | 10,892 passed, 0 failed |
| Line coverage | 2,905 of 3,065 lines, 94.8% |
| Four-state runs | 151,817, 139,101 and 188,587 passed, 0 failed |
| Gate level | `tb_failover_busy` 3,848, `tb_lane_test_spare` 2,136, `tb_eye_scan_after` 5,298 passed, 0 failed |

`make release` ended with exit code 2, from `make relock` (above); every other target passed.

## Short scenarios, units and CI

On 245d604 in a working tree: all 83 short scenarios pass, among them
`tb_dropout_first_gap_zero_early_return` (18,451 checks), which failed 6,943 checks on release 1.5
and was a listed miss; the three other listed misses fail as listed. The model ctest passes 150 of
150, and 151 with the model test of the new rule. The store unit bench passes at `M = 16` and
`M = 64` with its three new cases of the rule; all 35 of its planted faults were run
(`make -C tb/unit/store planted -k -j 3` on the tree of e345f60, exit 0) and all are caught.
`.ci/run` on a clean clone of e345f60 with an empty HOME passed all 16 stages in 29 min 48 s
while this release, the sweep and the store's planted faults shared the machine, over the twenty-minute aim (units 1,596 s, synth 1,188 s, xcheck 1,161 s,
tb 1,036 s after a tb-build of 645 s that now holds both builds). On 28c358f, with the machine otherwise idle, it passed all 16
stages in 19 min 54 s (units 1,016 s, tb 841 s after a tb-build of 294 s, synth 660 s). On 3e296d6, the
last commit of this record, with the machine idle, it passed all 16 stages in 18 min 38 s.

The CI run of 42f479e, the last commit of release 1.5, failed in the listed-miss stage: the new 32-frame miss ran
beside `make tb` before its build existed. The 32-frame build now comes before both stages, and
`scripts/misses.sh` names a build it needs and fails when that build is missing.

## Full alignment sweep

On 245d604 the full sweep (`alignment-sweep.md`) gives family D 2,892 / 4,009 / 68,702 cases
failing I1 / I2 / I3, against 11,210 / 12,444 / 77,115 on release 1.5, and leaves every other
family unchanged.
