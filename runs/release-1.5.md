# Release 1.5

`make -k -j 6 release TB_RELOCK_JOBS=4` ran on a clean clone of commit 0813553, with `build/`
empty and linked to a folder of its own and an empty HOME, from 09:13 to about 11:55 UTC. It ran
the four seeds, the bitstream, trains A, B and the failover train, the full-size relocks, the
full-size scenario and eye scan, line coverage, the gate-level run and the four-state run. The
runs shared the machine with the CI check, the short scenarios and the alignment sweep.

This run covers the frame alignment rules for common dropouts without `FRAME_PERIOD`
(*Specification*, Word correction; design review M1 to M18; `alignment-sweep.md`): a rise half a
period after the grid slot of a frame's number ends the frame and starts the next, frames in doubt
give way to a rise once every link has left them, a frame in doubt followed without a gap is
flagged, and the links' gap after a whole frame restarts a provisional frame in trains without a
measured gap. The later commits change no RTL, model source or flow file; they add a listed miss,
records, documents and a fixed planted-fault pattern of the store bench. The pins and clock
constraints are those of release 1.0. There is no ECO script or patch in the tree.

## Synthesis and place and route

Synthesis: 50,061 LUT4 and 5,133 CCU2C, 34,140 FF, 137 DP16KD, that is 347 LUT4, 40 CCU2C and 21
FF more than release 1.4.

| Seed | clk_link | clk_core | clk_lane | usb_clk | clk_ref | Result |
|---|---|---|---|---|---|---|
| Target (MHz) | 87.50 | 50.00 | 150.01 | 60.00 | 25.00 | |
| 1 | 106.71 | 72.87 | 163.37 | 125.38 | 273.30 | all pass |
| 2 | 102.75 | 72.60 | 166.03 | 130.74 | 268.82 | all pass |
| 3 | 105.73 | 75.96 | 168.61 | 140.96 | 287.19 | all pass |
| 4 | 103.41 | 77.14 | 152.28 | 141.36 | 291.46 | all pass |

Every clock meets on all four seeds. The least margin is 1.5%, clk_lane of seed 4, below the 5% aim;
the lane logic did not change, and its figure moves by about 10% between placements (release
1.4: 157.85 MHz on seed 3). The bitstream of seed 1 packs (1,572,510 bytes, not committed).
Out of context the frame store reaches 78.88 MHz against 67 MHz (commit aad7c79; the later rule
changes were not timed alone).

![Placement of seed 1](release-1.5/placement.png)

The routed placement of seed 1, written by `scripts/placement_png.py` in this run.

## Clock crossings, seed 1

`scripts/crossings.py` lists every crossing net as register to register. Worst crossing net:
2.43 ns against a bound of 3.33 ns, the period of eclk_lane (3.05 ns in release 1.4).

## Relock at full size

743 cases, 32 missed, the same 3 of 55 runs failing as in release 1.4:
`tb_relock_full_grid_0_no_gaps_early` (16 failed checks, 2,064 in release 1.4),
`tb_relock_full_grid_7_no_gaps_early` (530) and `tb_relock_full_word_no_gaps_2` (3). The case
table was not compared row by row with release 1.4 in this record.

## Simulation

| Run | Result |
|---|---|
| Train A, 640 frames, no gaps | 1,476,306 passed, 0 failed; 81,920 lane frames bit-exact; last EOP 75.276 ms, 24.124 ms inside the gap; 8,993 s |
| Train B, lead and gaps of 1,280 words | 1,476,307 passed, 0 failed; last EOP 98.920 ms, 0.480 ms inside the gap; 9,627 s |
| Failover train | 1,476,431 passed, 0 failed; 8,805 s |
| `tb_full` | 7,384 passed, 0 failed |
| `tb_full_eye_scan` | 10,892 passed, 0 failed |
| Line coverage | 2,892 of 3,052 lines, 94.8% |
| Four-state runs | 151,817, 139,101 and 188,587 passed, 0 failed |
| Gate level | `tb_failover_busy` 3,848, `tb_lane_test_spare` 2,136, `tb_eye_scan_after` 5,298 passed, 0 failed |

`make release` ended with exit code 2, from `make relock` (above); every other target passed.

## Short scenarios, units and CI

On 0813553 in a working tree: model ctest 149 of 149, all 82 short scenarios pass, the listed
misses fail as listed. The store unit bench passes at `M = 16` and `M = 64`; its 32 planted faults
were run, and all are caught after the pattern of `absentopen` was fixed to the text of 0813553
and that fault run again. `.ci/run` on a clean clone of c97fd3e with an empty HOME passed all 16
stages in 33 min 28 s while this release shared the machine, over the twenty-minute aim
(units 1,882 s, tb 1,603 s, synth 1,406 s).

## Not done

The full sweep, run during this release, found a class in trains without a first gap that the
rules of 0813553 number one low (design review M19, listed miss
`tb_dropout_first_gap_zero_early_return`). A model copy with the rule that removes it was swept;
the design change and its run were left for the next release.
