# Alignment sweep of common dropouts

`sweep_alignment` drives the model's frame aligner over common dropouts without `FRAME_PERIOD`,
in 12-frame trains at `M = 16`, and holds every case to three conditions taken from the
requirements: no link present and confirmed with words other than those of its frame number
(I1), every frame sent unless the dropout covers its first half period (I2), and every frame from
two frame times after the return on its ASIC start, present, and confirmed where a gap comes
before it (I3). Family F, without a dropout, checks that legal traffic stays right (I4). The
families and the program are described in *Verification*, Alignment sweep.

The first model runs of the new rules, on 30a7991, still failed many cases, and each group led to a
change before the release run (design review M5 to M8): only frames in doubt give way once every
link has left them, a frame that a rise cuts in counts from the grid slot of the frame it ends,
every other start from the start before it, and a start after a frame that no link ended is in
doubt. The design review's own cases then led to flagging only frames in doubt for a missing gap
and to keeping the number at a restart that only the gap after a whole frame allows (M14, M16).

## Quick sweep, failing cases per condition

| Family | Cases | 809b5b2 (release 1.4 rules) I1 / I2 / I3 | 0813553 I1 / I2 / I3 | 245d604 I1 / I2 / I3 |
|---|---|---|---|---|
| A, constant gaps | 2,492 | 84 / 966 / 84 | 81 / 81 / 81 | 81 / 81 / 81 |
| B, later gaps differ | 2,593 | 766 / 740 / 767 | 74 / 42 / 527 | 74 / 42 / 527 |
| C, one gap of 0 | 2,280 | 450 / 854 / 95 | 52 / 52 / 53 | 52 / 52 / 53 |
| D, first gap 0 or 1 | 3,068 | 6 / 2 / 1,753 | 6 / 4 / 156 | 4 / 2 / 154 |
| E, two dropouts | 2,385 | 369 / 1,116 / 369 | 0 / 0 / 0 | 0 / 0 / 0 |
| F, no dropout (I4) | 51 | 0 | 0 | 0 |

The 809b5b2 column is the same program run on the model of release 1.4, the
0813553 column the model of release 1.5 and the 245d604 column that of release 1.6, where a
restart that only the gap after a whole frame allows takes its number from the links' last common
rise (design review M19). Every case that still fails falls under a limit that
*Known limitations* states:

- A and C: every failing case crosses the start of frame 1, the second frame of the train, where
  `P` is not yet known.
- B with later gaps of 0 (I3 only): no gap follows the dropout, so the frames stay off the ASICs'
  starts by the return, flagged.
- B with later gaps 50 words longer than the first: the return adds its part inside the frame to
  the gap, and returns near `P / 2 - 50` take the next number.
- D with a first gap of 1 and later gaps of 0: `P` is one slot long, and frames forced after the
  dropout lie one slot late for each frame since `S`, flagged, or are restarted there confirmed.
- D, the rest: a return within one slot of a frame start in a train without gaps, and returns near
  `P / 2 - 34` with later gaps of 34 words after a first gap of 0 or 1.

## Full sweep

The full sweep of 6,169,539 cases on 0813553 ran on 3 threads in 38 min 9 s, and on 245d604 in
38 min 46 s while the release 1.6 run shared the machine. The release 1.4 column is the same
program on 809b5b2.

| Family | Cases | 809b5b2 I1 / I2 / I3 | 0813553 I1 / I2 / I3 | 245d604 I1 / I2 / I3 |
|---|---|---|---|---|
| A | 2,243,896 | 21,291 / 849,400 / 21,291 | 18,135 / 18,135 / 18,135 | 18,135 / 18,135 / 18,135 |
| B | 1,402,562 | 422,523 / 399,967 / 423,321 | 35,049 / 16,575 / 287,989 | 35,049 / 16,575 / 287,989 |
| C | 1,128,936 | 203,586 / 405,504 / 21,074 | 649 / 649 / 650 | 649 / 649 / 650 |
| D | 1,218,018 | 3,943 / 4,553 / 770,056 | 11,210 / 12,444 / 77,115 | 2,892 / 4,009 / 68,702 |
| E | 176,076 | 30,946 / 94,278 / 30,946 | 36 / 0 / 36 | 36 / 0 / 36 |
| F | 51 | 0 (I4) | 0 (I4) | 0 (I4) |

The A and C cases are those across the second frame start. B's I3 cases are mostly those of later
gaps of 0. Family D got worse in I1: with a first gap of 0 and later gaps of 9 to 16 words, about
500 cases per gap set, dropouts from the gap before a start to some 20 slots into it, number every
later frame one low, confirmed (design review M19). The restart that the gap after a whole frame
allows kept the number of the frame it replaces, which is one low there.

On 245d604 such a restart takes its number from the links' last common rise. Family D falls to
2,892 / 4,009 / 68,702, with no I1 case in the sets of gaps 0 or 1 before frames 1 and 2, or of 1
before frames 1 to 3, with later gaps of 9, 10 or 16 words; every other family is unchanged. Of
the 2,892 I1 cases, 985 have no gaps and 1,293 gaps of 1 and then 0 (the limits of a return within
one slot of a frame start and of a one-slot first gap), 294 later gaps of 34 words (returns near
`P / 2 - 34`), and 320 fall 80 each in the four other sets with gaps of 0 before frames 1 to 3.
The two of those with later gaps of 9 and 16 words were listed case by case with a copy of the
program, not committed, that prints every failing group: all 80 of each are returns within one
slot of a frame start.
