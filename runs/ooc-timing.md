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
| Frame store | clk_core | 85 | 98.25 | 2,012 + 119 | slot register, eligible look-ahead, staged start |
| Lane side, one run of all 12 lanes | clk_lane | 200 | 218.44 | 6,521 + 624 | lane register gather step, five LUT levels |
| Link receiver, one link | clk_link | 117 | 171.35 | 697 + 147 | not recorded |
| Link domain, 16 links and bridges | clk_link | 117 | 129.85 | 13,574 + 2,657 | not recorded |
| Host bridge | usb_clk | 80 | 153.49 | 2,298 | not recorded |
| Trace capture | clk_core | 67 | 104.87 | in the host figure | not recorded |

Report lines of the final runs:

```
crossbar:      Info: Max frequency for clock 'clk_core': 158.25 MHz (PASS at 67.00 MHz)
frame store:   Info: Max frequency for clock 'clk_core': 98.25 MHz (PASS at 67.00 MHz)
lanes:         Info: Max frequency for clock 'clk_lane': 218.44 MHz (PASS at 200.00 MHz)
link receiver: Info: Max frequency for clock 'clk': 171.35 MHz (PASS at 117.00 MHz)
link domain:   Info: Max frequency for clock  'clk_link': 129.85 MHz (PASS at 117.00 MHz)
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
