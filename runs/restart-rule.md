# Restart rule of provisional frames with varying gaps

A train with gaps of 11 words at `M = 16`, every link IDLE in the last slot of frame 2 and a gap
of 16 words before frame 3, lost every frame from 3 to 26 on 5cacc25 (design review L1). Frame 3
was forced at `S + P`, 5 slots before the ASICs' start, and their rise was off the grid, so it
did not restart the frame. Three versions of the restart rule were tried, each checked against
the reference model by hand-worked cases and by sweeps of the aligner, and the second went
through most of a release run before a review found it wrong.

| Commit | Restart of a provisional frame, `P` measured and over `M * M` | Restart number | Result |
|---|---|---|---|
| 5cacc25 | within one slot of `S + n * P` | kept | frames 3 to 26 lost in the case above |
| adac5b4 | where a frame may start: under `P / 2` past a grid slot or in the first gap before one | kept | case above passes; late returns left every later frame one number low, dropouts that start in the gap lost chains of frames, a one-slot first gap opened the window (L2 to L5) |
| 434150a | any rise, for `P` of `M * M + 2` or more | next number from `P / 2` after the provisional start | L2 to L5 gone; returns between `P / 2` and `P / 2 + G` after a start gave every later frame one number high, 8,657 of 301,604 single dropouts (L6) |
| 276df2e | as 434150a | next number from `P / 2` after the grid slot that the provisional start's number stands for | 0 of 301,604 single dropouts with wrong data; 1,508 pair cases remain (L7) |

The single-dropout sweep ran every common dropout of IDLE slots over a 12-frame train at
`M = 16` and gaps of 11 words, by start and end slot, through the model's aligner. A case counts as
wrong data where a frame is sent with a link present and confirmed and pixels not its own, or
with a number other than the ASICs' own.

## The release run of 434150a

`make -k -j 6 release TB_RELOCK_JOBS=4 -o model-test` started on a clean clone of 434150a and was
stopped during the trains, when the second review found L6. Its finished parts:

| Part | Result |
|---|---|
| Seeds 1 to 4 | every clock met; seed 1 clk_link 94.27, clk_core 73.75, clk_lane 161.21, usb_clk 146.76 MHz; least margin 4.5% (clk_lane, seed 2, 156.72 MHz) |
| `make relock` | the 3 runs that fail on release 1.3 fail in the same way, with the same 32 missed cases |
| Gate-level runs | 3,848, 2,136 and 5,298 checks, 0 failed |
| `tb_full`, `tb_full_eye_scan` | 7,384 and 10,892 checks, 0 failed |

The trains were at about frame 330 of 640 with 0 failed when the run was stopped. The release run
of 276df2e is in `release-1.4.md`.

## Out-of-context timing of the frame store

`make -C tb/unit/store timing`, seed 1, against 67 MHz:

| Commit | clk_core (MHz) |
|---|---|
| adac5b4 | 80.65 |
| 434150a | 81.27 |
| 276df2e | 81.50 |

Release 1.3 gave 81.91 MHz on the same run, so the restart logic costs under 1 MHz here.
