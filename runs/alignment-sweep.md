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

| Family | Cases | 809b5b2 (release 1.4 rules) I1 / I2 / I3 | 0813553 I1 / I2 / I3 | 245d604 I1 / I2 / I3 | 61209c2 I1 / I2 / I3 |
|---|---|---|---|---|---|
| A, constant gaps | 2,492 | 84 / 966 / 84 | 81 / 81 / 81 | 81 / 81 / 81 | 81 / 81 / 81 |
| B, later gaps differ | 2,593 | 766 / 740 / 767 | 74 / 42 / 527 | 74 / 42 / 527 | 31 / 0 / 484 |
| C, one gap of 0 | 2,280 | 450 / 854 / 95 | 52 / 52 / 53 | 52 / 52 / 53 | 52 / 52 / 53 |
| D, first gap 0 or 1 | 3,068 | 6 / 2 / 1,753 | 6 / 4 / 156 | 4 / 2 / 154 | 4 / 0 / 154 |
| E, two dropouts | 2,385 | 369 / 1,116 / 369 | 0 / 0 / 0 | 0 / 0 / 0 | 4 / 4 / 4 |
| F, no dropout (I4) | 51 | 0 | 0 | 0 | 0 |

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

| Family | Cases | 809b5b2 I1 / I2 / I3 | 0813553 I1 / I2 / I3 | 245d604 I1 / I2 / I3 | 61209c2 I1 / I2 / I3 |
|---|---|---|---|---|---|
| A | 2,243,896 | 21,291 / 849,400 / 21,291 | 18,135 / 18,135 / 18,135 | 18,135 / 18,135 / 18,135 | 18,135 / 18,135 / 18,135 |
| B | 1,402,562 | 422,523 / 399,967 / 423,321 | 35,049 / 16,575 / 287,989 | 35,049 / 16,575 / 287,989 | 18,342 / 0 / 271,282 |
| C | 1,128,936 | 203,586 / 405,504 / 21,074 | 649 / 649 / 650 | 649 / 649 / 650 | 649 / 649 / 650 |
| D | 1,218,018 | 3,943 / 4,553 / 770,056 | 11,210 / 12,444 / 77,115 | 2,892 / 4,009 / 68,702 | 2,678 / 0 / 68,488 |
| E | 176,076 | 30,946 / 94,278 / 30,946 | 36 / 0 / 36 | 36 / 0 / 36 | 864 / 848 / 864 |
| F | 51 | 0 (I4) | 0 (I4) | 0 (I4) | 0 (I4) |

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

## The mends of release 1.7

On 61209c2 a frame that a rise starts after counting a frame unseen takes a number one lower
when the links fall inside it one frame after a slot that lies after their last fall before its
start (*Specification*, Fall inside a frame at a return). The full sweep ran on 3 threads in
about 30 minutes while the release 1.7 run and other jobs shared the machine. The 52da9d5 column
of the text below is the same program on the first version of the rule, which counted a common
rise in the slot that lowers the number against the old grid slot.

- B falls from 35,049 / 16,575 / 287,989 to 18,342 / 0 / 271,282. Every I1 case left is in a set
  with later gaps 50 words longer than the first (4,800, 4,800, 4,428 and 4,284 cases), except 30
  in the sets of later gaps of 0. A listed case of gaps 5 then 55 (`P` = 261) has every link low
  from 173 slots into frame 4 to 31 slots into frame 6: the frames forced at 1,467 and 1,728 lie
  50 and 100 slots ahead of the ASICs' frames 5 and 6, the return at 1,860 is 132 slots after
  the last grid slot, and the frame it starts takes number 7 for ASIC frame 6 (*Known
  limitations*, frames forced through a dropout across two or more frame starts).
- D falls to 2,678 / 0 / 68,488. The 294 cases of later gaps of 34 words are gone; each of the
  five sets with gaps of 0 before frames 1 to 3 keeps the 80 returns within one slot of a frame
  start, and the sets without gaps (985) and of a gap of 1 then 0 (1,293) are unchanged.
  On 52da9d5, D was 2,838 / 160 / 68,648: 32 cases in each set with a gap of 1 before frames 1 to
  3 and later gaps of 9 to 34 words, a dropout across the start of frame 2 that ends 128 slots
  into it. The rise of ASIC frame 3 came in the slot that lowered the number and was counted
  against the old grid slot; 61209c2 counts it from the moved one.
- E rises from 36 / 0 / 36 to 864 / 848 / 864, all with gaps of 11 words: a first dropout across
  the start of frame 2, a return inside ASIC frame 2 or 3 and a second dropout from the last slot
  of the next gap across a whole frame start. The frame at the return takes its lower number at
  the ASICs' gap, but later numbers count from its own start, which lies up to 234 slots after the
  ASICs' start, so the start after the second dropout counts one frame too few (*Known
  limitations*). The quick sweep's four E cases are second dropouts that begin inside the frame
  at the return before the ASICs' gap, whose fall is taken for the gap.
- A, C and F are unchanged.
