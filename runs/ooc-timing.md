# Out-of-context timing of the units

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`, seed 1, against
a clock about a third faster than its own, because the full device takes that margin back. The
targets in the requirements' style are 67 MHz for the 50 MHz core units, 200 MHz for the 150 MHz
lane unit, 117 MHz for the 87.5 MHz link domain and 80 MHz for the 60 MHz host bridge. Each unit's
Makefile under `tb/unit` reproduces its run (`make timing`, `make ooc`, or the lane timing script
in the unit note).

| Unit | Clock | Target (MHz) | Achieved (MHz) | LUT4 + CCU2C | Worst path after the last fix |
|---|---|---|---|---|---|
| Reorder crossbar (`M = 64`) | clk_core | 67 | 158.25 | 6,269 + 150 | engine request, round-robin search, grant register |
| Frame store | clk_core | 85 | 81.03 | 3,840 + 208 | link reset through the in-frame state and the end-of-frame eligible set to the staged start, below the 85 MHz aim and above the 67 MHz floor |
| Lane side, one run of all 12 lanes | clk_lane | 200 | 218.44 | 6,521 + 624 | lane register gather step, five LUT levels |
| Link receiver, one link | clk_link | 117 | 141.56 | 1,618 + 214 | snapshot through the rise phase compare to the registered word choice at a rise |
| Link domain, 16 links and bridges | clk_link | 117 | 129.12 | 25,496 + 3,705 | scan state of one receiver to its `sweep_tap` CE; timed before the last receiver change (rise confirmation and word choice), which was timed alone only |
| Host bridge | usb_clk | 80 | 153.49 | 2,298 | not recorded |
| Trace capture | clk_core | 67 | 104.87 | in the host figure | not recorded |

Report lines of the final runs:

```
crossbar:      Info: Max frequency for clock 'clk_core': 158.25 MHz (PASS at 67.00 MHz)
frame store:   Info: Max frequency for clock 'clk_core': 81.03 MHz (PASS at 67.00 MHz)
lanes:         Info: Max frequency for clock 'clk_lane': 218.44 MHz (PASS at 200.00 MHz)
link receiver: Info: Max frequency for clock 'clk': 141.56 MHz (PASS at 117.00 MHz)
link domain:   Info: Max frequency for clock  'clk_link': 129.12 MHz (PASS at 117.00 MHz)
host:          Info: Max frequency for clock 'clk_host': 153.49 MHz (PASS at 80.00 MHz)
trace:         Info: Max frequency for clock 'clk_core': 104.87 MHz (PASS at 67.00 MHz)
```

Units that missed on the way and what fixed them:

| Unit | Before (MHz) | After (MHz) | Cause and fix |
|---|---|---|---|
| Frame store | 57.24 | 71.07 | New frame start rules; end-of-train test from registers, drop counter one cycle late |
| Frame store | 71.07 | 98.25 | Start decision fanned out to 16 banks; staged decision, kept strobe copy per bank |
| Lane side | 160.98 | 192.42 | Synthesis merged 25 strobe copies into one net; copies kept |
| Lane side | 192.42 | 203.96 | 12 crossing resets merged into one die-wide net; registered copy per slot buffer |
| Lane side | 203.96 | 218.44 | Register port registered on entry, map write checked over several cycles |
| Link receiver | 85.3 | 171.35 | Score step split over cycles, a multiply by 10 that mapped to a multiplier removed |

The link domain run uses fabric stand-ins for DELAYF and IDDRX2F, because nextpnr cannot place them
without their pads out of context. The paths from the I/O tiles into the fabric were timed only in
the full-design runs. Only seed 1 was run out of context.

## Link domain after the error-tolerant training

The training change of commit c1ff70d (error counts per phase, majority vote of the word offset,
repeated centre check) was timed again out of context, seed 1, against 117 MHz. The old receiver was run again on
the same machine for comparison and gave 180.15 MHz, not the 171.35 MHz of the row above, which
therefore varies from run to run by more than the change.

| Unit | LUT4 + CCU2C | FF | Achieved (MHz) |
|---|---|---|---|
| Link receiver, old RTL, run again | 697 + 147 | 452 | 180.15 |
| Link receiver, new | 742 + 185 | 528 | 180.15 |
| Link domain, 16 links and bridges, new | 14,270 + 3,285 | 10,537 | 126.0 |

The slowest link domain path is still the sequencer's window flag into a receiver, not the new
training logic. Each receiver grows by about 120 LUT-equivalents and 76 FF.

## Link receiver after the word move of the phase search

The search that moves the word offset adds a 20-to-1 slot word select and the window word to each
receiver (commit 856cdda). Out of context at 117 MHz, seed 1, against its parent 86ffa53 run on the
same day:

| Unit | Before | After |
|---|---|---|
| Link receiver | 164.9 MHz, 744 LUT4 + 185 CCU2C, 528 FF | 171.2 MHz, 900 LUT4 + 177 CCU2C, 569 FF |
| Link domain, 16 links and bridges | clk_link 133.3 MHz | clk_link 132.0 MHz |

The slowest clk_link path of the link domain is the register read of `D` in both runs (7.50 and
7.57 ns). Nearly the same receiver RTL gave 164.9 MHz here and 180.15 MHz in the run above, so these
figures move by about 10% between runs.

## Release 1.1 units

The units that release 1.1 changed were timed again out of context in the same way, seed 1, on the
working tree that became commits 8f75863 (link receiver) and 1e499c3 (frame store, lanes). The
crossbar and host were not run again; the crossbar gains about 8 LUTs per engine for the header
mask, and the host only passes the lane switch event to the trace.

| Unit | Clock | Target (MHz) | Before (MHz) | After (MHz) | LUT4 + CCU2C, after | Worst path after |
|---|---|---|---|---|---|---|
| Link receiver, one link | clk_link | 117 | 180.15 | 167.45 | 1,079 + 197 | slot word select, as before |
| Link domain, 16 links and bridges | clk_link | 117 | 126.0 | 125.98 | 19,556 + 3,448 | sequencer, 7.94 ns |
| Frame store | clk_core | 67 | 98.84 | 85.50 | 3,473 + 136 | train start of raw slot k-2 through the read select and eligible count to the start decision |
| Lane side | clk_lane | 200 | 218.44 | 206.23 | 7,307 + 624 | framer symbol and CRC enables, 4 LUT levels, 4.85 ns |
| Lane side with far registers | clk_lane | 200 | 213.36 | 211.86 | 7,593 + 624 | switch event scan, 3 levels, 4.72 ns |

The lane side needed two fixes on the way. The hold of the framers during a core reset had put
four LUT levels into the framer (208.55 MHz); the framer now ignores the hold when it takes its
first group and clears its CRC. The run with far registers stopped at 197.36 MHz on
`slot_waiting` into the framer's read engine, which is now registered. The frame store went from
82.01 to 85.50 MHz when the realigned flags were registered at the pop. The re-centring adds about
380 LUT4 per link receiver, which is 1,470 LUT equivalents per link against 800 in the resource
table of the requirements.

## Link receiver in release 1.2

The receiver with the eye scan stepping, the tie rule and the relock at a rise was timed out of
context in the same way (`make timing` in `tb/unit/link`, receiver only), seed 1, against
117 MHz. The receiver of commit d5f8afc was run again on the same day for comparison and
repeated the release 1.1 figure exactly.

| Unit | Before (MHz) | After (MHz) | LUT4 + CCU2C, FF after | Worst path after |
|---|---|---|---|---|
| Link receiver, one link | 167.45 | 144.28 | 1,396 + 211, 725 FF | scan state through the scan lock loss and the grade enable to the re-centring target CE, 6.93 ns |

```
before: Info: Max frequency for clock 'clk': 167.45 MHz (PASS at 117.00 MHz)
after:  Info: Max frequency for clock 'clk': 144.28 MHz (PASS at 117.00 MHz)
```

The release 1.2 changes add 317 LUT4, 14 CCU2C and 52 FF to each receiver. The new worst path is the scan's hold
of the lock state, which reaches the re-centring controls through eight LUT levels. It keeps 23%
over the target, so it was left as it is. The run uses the default `SCAN_WORDS` and
`SCAN_TIMEOUT` (64 and 1,024).

## Release 1.2 lane test pattern and trace losses

The lane side with the test pattern generator and the count of switch events lost in a lane
reset, and the trace capture with the count of events lost in a core reset, were timed out of
context in the same way, seed 1, on the working tree. The trace run now also asks 200 MHz of
`clk_lane`, because the lane half of its switch crossing grew from a toggle to a small state
machine. The earlier trace run constrained `clk_core` only. The before column is the last
recorded figure.

| Unit | Clock | Target (MHz) | Before (MHz) | After (MHz) | LUT4 + CCU2C, after | Worst path after |
|---|---|---|---|---|---|---|
| Lane side | clk_lane | 200 | 206.23 | 216.45 | 8,250 + 669 | recorded switch into the switch event register, 4.62 ns |
| Lane side with far registers | clk_lane | 200 | 211.86 | 203.17 | 8,262 + 669 | lane up of a slot buffer through the framer symbol and CRC enables, 5 LUT levels, 4.92 ns |
| Trace capture | clk_core | 67 | 104.87 | 113.26 | 1,158 + 119 | not recorded |
| Trace capture | clk_lane | 200 | not timed | 231.86 | in the row above | crossing ready through the send into the held transfer, 4.31 ns |

Two runs missed on the way:

- The trace's lane side gave 184.95 MHz. The ready of the switch port compared the toggles,
  the confirmation and the count in one cone, and `switch_valid` then chose the held transfer
  through three more LUTs (5.41 ns). The free flags are now registered and drop in the cycle
  after a send, and only the crossing's own ready stays direct, because a core reset must stop a
  send at once.
- The lane side with far registers gave 198.61 MHz. The clear of `record_due` had been mapped
  to its LSR through a LUT shared with the 28 record enables, and that LUT was placed 10 columns
  and 21 rows away from the flop (5.03 ns, 3.99 ns of it routing). The flag is now cleared
  through its data input.

```
lanes near:  Info: Max frequency for clock 'clk_lane': 216.45 MHz (PASS at 200.00 MHz)
lanes far:   Info: Max frequency for clock 'clk_lane': 203.17 MHz (PASS at 200.00 MHz)
trace:       Info: Max frequency for clock 'clk_core': 113.26 MHz (PASS at 67.00 MHz)
trace:       Info: Max frequency for clock 'clk_lane': 231.86 MHz (PASS at 200.00 MHz)
```

The host bridge run (`make ooc` in `tb/unit/host`) stops in packing on the DELAYG of the FT232H
inputs, which nextpnr cannot place out of context without their pads, so only the trace was run
there. Only seed 1 was run, and the far run keeps only 1.6% over its target.

## Link domain reset distribution and eye scan in release 1.2

In the release 1.1 full-design runs the worst `clk_link` path ran from the link domain reset
into a receiver's tap sweep register, with 2.1% margin on seed 4:

```
clk_link 10.10 ns  rst_link_n_TRELLIS_FF_Q -> u_link_domain.g_link[3].receiver.sweep_target_TRELLIS_FF_Q_4.CE
```

The out-of-context domain runs never showed this path, because there the reset is a port, which
nextpnr does not time as a register path. The domain run now has a top that registers the reset
as `roc_clocking` does (`roc_link_domain_ooc`), and nextpnr writes a report with the routed delay
of every net. `net_span.py` lists the `clk_link` nets of that report that reach more than one
receiver. With the registered reset the release 1.1 domain shows the cause: the reset reaches
1,713 endpoints in all 16 receivers through one inverter and one net. Synthesis had also merged
registers that are equal in every receiver into single nets across the domain (the word timer
tick with 1,136 endpoints, the release stages of the 16 bridge reset crossings with 867).

The reset and the sequencer controls now reach each receiver through its own registered copy
with a keep attribute (link domain note, section Reset and control distribution). The before
runs use the link RTL of commit d5f8afc, the after runs the working tree with the release 1.2
receiver and the eye scan memory. All runs used seed 1, `--threads 1`, fabric stand-ins for the
I/O cells and 117 MHz. `make timing` in `tb/unit/link` repeats the run with the registered reset
without the thread option.

| Run | Reset | clk_link (MHz) | Nets that reach 2 or more receivers | Largest of them | Worst clk_link path |
|---|---|---|---|---|---|
| Before | port | 125.98 | 11 | word timer tick, 1,136 endpoints, 4.76 ns | sequencer state into the settle flag reset, 7.94 ns |
| Before | registered | 121.95 | 13 | reset, 1,713 endpoints, 5.20 ns | link select through the `D` read, 14 levels with the carry chain, 8.20 ns |
| After, first | port | 118.48 | 86 | readout start to its copies, 33 endpoints | lock flag of link 10 through the START decision to the clear of the 128 written flags, 8.44 ns |
| After, first | registered | 126.10 | 87 | readout start to its copies, 33 endpoints | receiver scan grading into the scan state enable, 7.93 ns |
| After, clear registered | port | 120.06 | 86 | readout start to its copies, 33 endpoints | receiver scan grading into the scan state enable, 8.33 ns |
| After, clear registered | registered | 110.08 | 87 | readout start to its copies, 33 endpoints | lock flag of link 5 through the START decision to the `scan_start` flag of link 0, 9.08 ns |
| After, SCAN_CONTROL registered | port | 110.02 (miss) | 86 | readout start to its copies, 33 endpoints | sequencer word timer phase through the command issue and the period restart to the reset of `train_settled`, 8 levels, 9.09 ns |
| After, SCAN_CONTROL registered | registered | 115.71 (miss) | 87 | readout start to its copies, 33 endpoints | scan state of receiver 9 through its `result_source` and the 16-to-1 result select into the scan memory, 8.64 ns |

Report lines of the last runs, with the reset registered unless noted:

```
before: Info: Max frequency for clock  'clk_link': 121.95 MHz (PASS at 117.00 MHz)
after:  ERROR: Max frequency for clock  'clk_link': 115.71 MHz (FAIL at 117.00 MHz)
after, reset from a port: ERROR: Max frequency for clock  'clk_link': 110.02 MHz (FAIL at 117.00 MHz)
```

After the change the reset register drives the 16 copies (16 endpoints, 2.61 ns in the first
registered run) and 174 endpoints in the sequencer, the register port and the eye scan control
(2.71 ns in the last one). Each copy drives only its own receiver and bridge (at most 100
endpoints, 5.15 ns). The nets that still reach all 16 receivers are the ones from a sequencer
register or gate to its 16 copies, with one endpoint in each receiver. The reset is no longer on
the worst path of any after run.

The eye scan control missed twice on the way. Its START decision selected the lock flag of the
named link from all 16 receivers in the cycle of the write. It first drove the reset of the 128
written flags, and then, with that clear registered, the `scan_start` flags, which the placer
puts next to their receivers. SCAN_CONTROL now acts a cycle after its write, with the lock flag
selected into a register of its own.

The last RTL misses 117 MHz in both runs, so the link domain target is not met out of context.
Neither worst path is the reset. The first runs through the sequencer's command issue into the
clear of its step flags, the path that was already the worst of the release 1.1 domain (7.94 ns
then, 9.09 ns now with routing hops of 1.50 and 1.77 ns). The start of the test pattern on that
path now also feeds the 16 copies of the receivers' train start. The
second runs from a receiver's scan state through its combinational `result_source` into the
result select of the scan memory. Both were then fixed (next section).

The release 1.2 domain has 17 DP16KD (one for the scan memory), 25,631 LUT4, 3,705 CCU2C and
15,615 FF after synthesis, against 19,591, 3,448 and 12,858 before, most of it the receivers'
scan logic. Only seed 1 was run. Two runs of one RTL that differ only in the reset register moved by up to 9% (126.10
and 118.48 MHz for the first after RTL, 120.06 and 110.08 MHz for the second).

## Link domain with registered scan results and step flags

Two changes close the two misses above:

- Each receiver registers its result outputs (`result_write`, `result_source`, `result_tap`,
  `result_errors`, `result_words`, `result_measured`), so the 16-to-1 select of the scan memory
  starts at a register. The memory takes the busy flag of its link through one more register to
  keep it in step with the results.
- The sequencer no longer clears its step flags (`burst_elapsed`, `limit_reached`,
  `train_settled`) and `period_end` with the command issue. They follow their counters one cycle
  late, and the end of training ignores them in the first cycle of a step, when they still hold
  the compares of the step before.

The run used the registered reset top, seeds 1 and 2 placed and routed side by side from one
synthesis, `--threads 1`, fabric stand-ins for the I/O cells and 117 MHz.

| Seed | clk_link (MHz) | clk_core (MHz) | eclk_link (MHz) | Worst clk_link path |
|---|---|---|---|---|
| 1 | 129.12 | 161.66 | 800.00 | scan state of receiver 12 through the scan lock loss, the search and re-centring terms and the grade enable to the CE of `sweep_tap`, 9 LUT levels, 7.75 ns |
| 2 | 124.52 | 169.26 | 843.17 | `slot_zero` of receiver 1 through the full test of the scan word count to the CE of `scan_state`, 8 LUT levels, 8.03 ns (3.76 ns of it in two routing hops) |

```
seed 1: Info: Max frequency for clock  'clk_link': 129.12 MHz (PASS at 117.00 MHz)
seed 2: Info: Max frequency for clock  'clk_link': 124.52 MHz (PASS at 117.00 MHz)
```

| Run | Reset | Seed | clk_link before (MHz) | clk_link after (MHz) |
|---|---|---|---|---|
| Link domain, 16 links and bridges | registered | 1 | 115.71 (miss) | 129.12 |
| Link domain, 16 links and bridges | registered | 2 | not run | 124.52 |
| Link domain, 16 links and bridges | port | 1 | 110.02 (miss) | 130.26 |

The run with the reset from a port (same RTL, its own synthesis, seed 1) ends on the reset copy
of receiver 13 into the CE of its `sweep_target` (6 LUT levels, 7.68 ns). That is the endpoint of
the release 1.1 reset path, now driven by the receiver's own copy.

Synthesis gives 25,496 LUT4, 3,705 CCU2C, 16,033 FF and 17 DP16KD, against 25,631, 3,705 and
15,615 FF before. The result registers add 26 FF per receiver. The receiver alone (seed 1, same
flow) gives 147.36 MHz with 1,389 LUT4, 211 CCU2C and 751 FF, against 144.28 MHz and 725 FF in
the release 1.2 receiver row above. Its worst path is that of the domain on seed 1, the scan state
into the CE of `sweep_tap` (8 LUT levels, 6.79 ns).

Both worst paths now lie inside one receiver, in the scan logic of the release 1.2 receiver,
and neither reaches the domain's shared nets. They keep 6% (seed 2) and 10% (seed 1) over the target and were
left as they are. nextpnr reports only the worst path of each clock, so other paths above
7.5 ns could not be listed. Of the nets that reach all 16 receivers, the longest are the
sequencer's `window_gate_next` (6.57 ns to its farthest copy on seed 1), `readout_begin_next`
(6.03 ns) and `train_begin_next` (5.71 ns), each driven by a LUT. They are the next candidates
if the margin shrinks in the full design.

A copy of the sequencer without the first-cycle guard of the step flags fails the default unit
run (build with the guard removed, default arguments). The second training ends after one
cycle on the stale limit flag (`training took 1 link cycles, limit 7000`), no link is trained,
and the testbench reports `got kind 2 ... expected kind 0` at slot 0 of train 1 and stops on a
time-out. The unmodified RTL trains in 6,290 cycles there.

## Units changed after the first release 1.2 run

Seed 1, the same flow and targets. The link domain of 222f71f (the receiver of the first release
1.2 run, whose last rise changes had been timed alone only) was run once more before the receiver
change of 8944154, and each changed unit after it.

| Unit | Commit | Target (MHz) | Achieved (MHz) | Size | Worst path |
|---|---|---|---|---|---|
| Link domain, 16 links and bridges | 222f71f | 117 | 116.28 (32.9% over 87.5 MHz) | | slot start of receiver 5 through the rise snapshot and `rise_unique` into the search accept and `window_2` |
| Link receiver, one link | 222f71f | 117 | 141.56 | | `up_phases` compare into `rise_later` |
| Link receiver, one link | 8944154 | 117 | 136.54 | 2,073 LUT4, 783 FF | scan state |
| Link domain, 16 links and bridges | 8944154 | 117 | 123.90 | | scan state to the `sweep_target` CE of one receiver |
| Frame store (`M = 64`) | d29654b | 67, aim 85 | 80.89 | 143 LUT4 and 35 FF more than 81.03 MHz run | `slot_active` through `count_end` and `eligible_next` into the lookahead counters, as before |
| Trace capture | fa2f1e0 | 67 / 200 | clk_core 110.57, clk_lane 252.97 | | not recorded |

```
link domain 222f71f: ERROR: Max frequency for clock  'clk_link': 116.28 MHz (FAIL at 117.00 MHz)
```

The link domain at 222f71f sits 0.4 MHz under the third and 6.9 MHz over it after the receiver
change. Both lie inside the run-to-run spread of about 10% seen above. The frame store keeps 62%
over its 50 MHz clock and stays below the 85 MHz that the store reached before the release 1.2
rules. The set frame period adds only registered flags, so its worst path is unchanged.

## Link domain and frame store after the design bug fixes

The receiver's relock rules (two rises after idle slots at one phase, and the relock at a noted
phase after a lock loss) and the frame store's start rules without a gap and forced grid frame were
timed again out of context, seed 1, with `make -C tb/unit/link timing` and
`make -C tb/unit/store timing`. The receiver ran twice: on d9b8eb9, with the rule of two rises
alone, and on 5063265, the RTL of the release run. nextpnr prints a figure after placement and one
after routing; the routed figure is in the table.

| Unit | Target (MHz) | Release 1.2 (MHz) | Two rises, d9b8eb9 (MHz) | 5063265 (MHz) |
|---|---|---|---|---|
| Link receiver, one link | 117 | 141.56 | 143.23 | 125.60 |
| Link domain, 16 links and bridges | 117 | 123.90 | 121.86 | 117.30 |
| Frame store | 85 aim, 67 floor | 81.03 | 81.91 | same RTL |

```
link receiver: Info: Max frequency for clock 'clk': 125.60 MHz (PASS at 117.00 MHz)
link domain:   Info: Max frequency for clock  'clk_link': 117.30 MHz (PASS at 117.00 MHz)
frame store:   Info: Max frequency for clock 'clk_core': 81.91 MHz (PASS at 67.00 MHz)
```

The worst link domain path of 5063265 runs from the `noted` flag of link 3 through the run's
broken and age checks into the realignment and the CE of `point_on_line` (8.53 ns, 2.02 ns of
logic). The relock at a noted phase put the note's state in front of the realignment, which the
search and re-centring enables also read. The link domain keeps 34% over its 87.5 MHz clock, just
over a third, and the frame store 64% over 50 MHz. The frame store is still below the 85 MHz aim it
met before the release 1.2 rules. The placement estimates were below the target (94.28 MHz for the
link domain), and routing recovered them.

## Frame store with the alignment rules of release 1.6

`make -C tb/unit/store timing` on the working tree of 01a73f8 (the RTL of release 1.6 plus one
comment), seed 1, `M = 64`: 4,472 LUT4, 285 CCU2C and 4,754 FF. Release 1.5 (78.88 MHz on aad7c79)
was the last earlier figure; the rules of 0813553 were not timed alone.

```
frame store:   Info: Max frequency for clock 'clk_core': 79.73 MHz (PASS at 67.00 MHz)
```

The placement estimate was 75.80 MHz. The worst routed path (12.54 ns) runs from `staged_restart`
through the eligible set and a carry chain of the rise count, which decides a common rise, into
the enable of `run_offset`, the number that the links' last common rise began (net names as
synthesis gave them). The store keeps 59% over its
50 MHz clock, above the 67 MHz floor and below the 85 MHz aim.

## Frame store with the mends of release 1.7

`make -C tb/unit/store timing`, seed 1, `M = 64`, against 67 MHz, on the working tree while the
three mends of release 1.7 were written. The fourth run is the RTL of commit 52da9d5 (4,742 LUT4,
372 CCU2C and 4,839 FF), the fifth that of 61209c2, the RTL of release 1.7.

| Run | clk_core (MHz) | Worst routed path | Change that followed |
|---|---|---|---|
| First version: the lower number taken in the slot of the fall, gated by the slot's start | 72.44 | start decision through `frame_begin` into the enable of `frame_number` | the gate by the start moved onto the registers' own priority |
| Gate moved | 67.92 | start decision through `frame_begin` into a carry chain that synthesis shared between `frame_next + 1` and `frame_next - 1`, into `half_frame` | `frame_number - 1` and `frame_next - 1` kept as registers |
| Registers for the numbers one lower | 64.61 (miss) | receiver kinds through the IDLE-against-PIXEL count of the fall, a carry chain, into the enables of `half_frame` and the frame numbers | the fall registered, and the number lowered in the slot after it |
| Fall registered (52da9d5) | 76.91 | `staged_restart` through the eligible set and the rise count into the enable of `run_count`, as in release 1.6, 13.00 ns | none |
| Common rise in the slot of a lower number counted from the moved grid slot (61209c2, release 1.7) | 77.62 | the same path into the enable of `run_count`, 12.88 ns; 4,731 LUT4, 369 CCU2C, 4,839 FF | none |

```
frame store, 52da9d5:   Info: Max frequency for clock 'clk_core': 76.91 MHz (PASS at 67.00 MHz)
frame store, 61209c2:   Info: Max frequency for clock 'clk_core': 77.62 MHz (PASS at 67.00 MHz)
```

The placement estimates were 75.10 and 72.76 MHz. On the RTL of release 1.7 the store keeps 55%
over its 50 MHz clock, above the 67 MHz floor and below both the 85 MHz aim and the 79.73 MHz of
release 1.6. The specification
takes the lower number in the slot after the fall because of the third run.
