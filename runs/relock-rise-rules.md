# Relock runs that chose the receiver's rise rules

A single bit error in a gap, or start-bit errors from the first slot of a frame, realigned a clean
locked link and dropped it from a frame, because the receiver relocked at one rise after an idle
slot. Three full runs of `make relock` (55 runs, 743 cases, `M = 64`, 100 ps of jitter) decided
the rule that replaced it. Each ran four at a time on a clean build.

| Run | RTL | Rule for a locked link at a rise at another phase |
|---|---|---|
| A | 45dbdba | relock at once after two idle slots (earlier rise), or at the next start-bit error after a noted later rise |
| B | d9b8eb9 | a rise after an idle slot is only noted; relock at a second such rise at its phase with a pixel between |
| C | 5063265 | as B, and after a lock loss a relock at the noted phase once it has read 16 start bits in a row, within 48 slots of the note |

Runs with failed checks (checks passed and failed):

| Run | A | B | C |
|---|---|---|---|
| `tb_relock_full_02`, `_05`, `_06`, `_09` | 2 or 3 failed each | pass | pass |
| `tb_relock_full_word_gaps_3`, `word_no_gaps_1` | 258 each | pass | pass |
| `tb_relock_full_word_no_gaps_2` | 264 | pass | 8,976 / 3 |
| `tb_relock_full_constant_40_3`, `_40_7`, `_1280_3`, `_1280_7` | pass | 260 to 263 each | pass |
| `tb_relock_full_grid_3_gaps_late`, `grid_7_gaps_late` | pass | 1 each | pass |
| `tb_relock_full_grid_0_no_gaps_early` | 2,064 | 2,064 | 2,064 |
| `tb_relock_full_grid_7_no_gaps_early` | 2,000 | 21 (ran out of time) | 530 |
| Runs failing checks | 9 | 8 | 3 |

Run A's failures in the first two rows are links that did not move and realigned one bit off at
a rise that bit errors fake after an idle slot. Rule B removed them, and the short scenarios
`tb_start_error_gap`, `tb_start_error_gap_two` and `tb_start_error_frame_start` passed. It sent
every return at another phase whose old phase reads errors through the lock loss and the search.
With constant 0x100 or 0x180 the search then ties and waits for the next rise, so links came back a
frame late (236.06 us against 234.06 us) and the relock monitor's bound of 1,378 slots failed.
After late common moves every link was LOST at a frame end and the next frame started early:

```
FAIL link 8 realigned at slot 8293, 4127 slots after its return at slot 4166, bound 1378
FAIL image train 0 frame 2 full at 624.36 us, the ASICs have not sent frame 2 of train 0
```

Rule C keeps B's protection, because start-bit errors or a bit error in a gap break the run within
a few slots, and brings returns back 17 slots after their rise whatever their pixels. Its 743 cases
give the table of `release-1.3.md`: 711 pass and the same 32 gapless early cases without
`FRAME_PERIOD` miss as in release 1.2. Its one new failure, in `tb_relock_full_word_no_gaps_2`, is
link 3, moved 8.625 bits. It relocked at its noted phase 18 slots after the return at delay 74, on
the edge of its eye, then lost lock and a search took it to delay 73 at slot 3942. The relock
monitor and the model refuse that second relock, since no move came between:

```
FAIL link 3 realigned at slot 3942 with delay 73, -1 from 74, move of 0 bits allows 0 or 0, or 0 or 0 at a rise
FAIL model takes the relock of link 3 at slot 3942, delay 73
```

The link was back in frame 1, unconfirmed, within two frame times. The same kind of case with
half-bit moves is the listed miss `tb_relock_half`.
