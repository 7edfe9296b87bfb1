# Half handoff model run

Command, from the repository root:

```
model/murphi/run.sh build/store/murphi
```

The script generates each verifier with `rumur --threads 2`, compiles it with `cc -O2 -mcx16 ... -lpthread` and runs it under a 300 s limit. It exits nonzero when rumur or the compiler is missing, a model fails or a run times out.

```
handoff_messages: passed (776076 states, 2085662 rules fired, 7 s)
handoff_pipeline: passed (304665 states, 3807799 rules fired, 46 s)
```

The message model runs two trains of four frames and the pipeline model two trains of three frames, each with one link reset and two lane resets. Both finish well inside five minutes, so neither was cut down. The liveness property (every run can still complete) was proved for every state.

## Counterexamples

The first versions followed the written rules literally. Five runs failed before the final pair passed.

| Run | Model | Error | States to error |
|---|---|---|---|
| 1 | messages | `writer: unexpected message` | 28 |
| 2 | messages | `handoff: take of a half that is not the next FULL one` | 168 |
| 3 | messages | `overrun flag on the wrong image` | 9,041 |
| 4 | pipeline | `overrun flag on the wrong image` | 25,265 |
| 5 | pipeline | `overrun flag on the wrong image` | 12,329 |

Run 1. A link reset came while the writer waited for its drop decision. The writer went back to waiting for a train start, and the decision that followed claimed a half that nobody wrote or freed. We now let the abandon wait for the decision in the message model. In the RTL the link reset drops the slot held in its cycle, so a frame cannot start in the cycle of a link reset.

Run 2. After a link abandon the write pointer stayed on the other half. The next frame went there, and the crossbar's take arrived for a half that was not under the read pointer. The abandoned half is now the next one written.

Run 3. The trace ends with frame 0 abandoned by a lane reset while frame 1 was already queued with its overrun flag clear:

```
Rule "take" fired.
Rule "handoff receives from crossbar" fired.
Rule "lane reset" fired.
Rule "crossbar receives from lanes" fired.
Rule "lanes up" fired.
Rule "crossbar receives from lanes" fired.
Rule "take" fired.
	Assertion failed: ... overrun flag on the wrong image
```

The flag now stays in the half table and is read at the take. An abandon sets it in the other half when that half holds a later frame (WRITING or FULL), and otherwise sets the pending flag.

Run 4. With the fix of run 3, a lane reset in the cycle whose frame start claimed the other half still saw that half as FREE in the registers. It set the pending flag after the claim had taken and cleared it, so the flag landed one image late:

```
Rule "cycle", slot: TRAIN_START, ready: true, action: X_TAKE, word: 0 fired.
Rule "cycle", slot: GAP, ready: true, action: X_LANE_RESET, word: 0 fired.
...
Rule "cycle", slot: NO_SLOT, ready: true, action: X_TAKE, word: 0 fired.
```

We added a bypass. The half claimed in the same cycle gets the flag.

Run 5. A train start arrived inside a frame and its slot started frame 0 of the new train. The frame start read the old write pointer and the old pending flag, so the new frame went to the wrong half without its flag. That frame now goes straight into the abandoned half and takes the flag.

| | Runs 1 to 5 | Final |
|---|---|---|
| messages | error after 28 to 9,041 states | 776,076 states, no error, 7 s |
| pipeline | error after 12,329 to 25,265 states | 304,665 states, no error, 46 s |

## Checks of the checks

Three planted faults were run against the final pipeline model. Removing the write pointer rollback failed after 18,904 states (`overrun flag on the wrong image`). Leaving the abandoned half WRITING failed the liveness property. Letting a slot in the cycle of a link reset start a frame was not a fault, because the aligner already puts the link reset first, and the model passed as expected.

The five fixes were also removed one at a time from the RTL, and the matching unit tests failed each time.

## Not checked

The models leave out present masks, pixel data, counters, core reset and several crossbar reads in one cycle. They ran at two trains of three or four frames only. The handoff note lists the limits.

## Revised alignment and overrun rules

The frame start, the presence check and the overrun flag changed in the specification. Three parts of the models changed with them:

- A frame that is not the last of its train now waits for the slot after its end before it is complete. The message model has a writer state for that wait, and the pipeline model has the aligner state AFTER_END with a frame end register. A link reset in that slot abandons the frame like a link reset inside it.
- The overrun flag is no longer stored in the half table. The handoff keeps the last image released without abandon and computes the flag at the take. In the pipeline model a release and a take in one cycle pass the released image straight to that computation, as the RTL does.
- The property is the new rule. The flag must be set exactly when the image is not the successor of the last whole image of its train (frame 0 when there is none). A second assertion checks that this is exactly the case in which a frame of the train was dropped or abandoned after that image.

Same command as above:

```
handoff_messages: passed (791232 states, 2129532 rules fired, 6 s)
handoff_pipeline: passed (368215 states, 4600142 rules fired, 37 s)
```

| Model | Before | After |
|---|---|---|
| messages | 776,076 states, 7 s | 791,232 states, 6 s |
| pipeline | 304,665 states, 46 s | 368,215 states, 37 s |

Both still run the same sizes (two trains of four and of three frames) well inside five minutes, so neither was cut down. No counterexample came up.

### Checks of the checks

Four faults were planted in copies of the models, and each made the run fail.

| Planted fault | Model | Result |
|---|---|---|
| no bypass of a whole release to the flag | pipeline | `overrun flag on the wrong image` after 17,543 states |
| link reset in the check slot does not free the half | pipeline | liveness `run completes` violated |
| flag compared without the train number | messages | `overrun flag on the wrong image` after 17,536 states |
| an abandoned release also counts as whole | messages | `overrun flag on the wrong image` after 3,254 states |

The start rules themselves (eligible links, rising links, the presence check) are not in the models. They are covered by the unit testbench.

## Pipeline model at the depth of the RTL

The frame store now stages the frame end in two registers (`end_seen`, `end_valid`), so a half turns FULL two cycles after its frame is complete, the same edge at which the bank write registers put the last slot into the RAM. The pipeline model still had a single end register and a single write stage, and its crossbar took an image in the cycle in which it sampled it. We rebuilt the model on the RTL's registers, cycle by cycle, with T the cycle in which the aligner completes a frame.

| Cycle | RTL | Model |
|---|---|---|
| T | `complete` in the check slot, or in the last slot of the last frame of a train, whose write strobe is set in the same cycle | aligner sets `seen_valid` and `strobe_valid` |
| T+1 | `end_seen`, per-bank `strobe_copy`, half still WRITING | `end_valid`, `bank_valid` |
| T+2 | `end_valid` writes FULL, bank `ram_write` high, RAM written at the end of the cycle | FULL written, RAM write checked against the state of that cycle |
| T+3 | `image_valid`, the crossbar in IDLE samples train, frame and `image_overrun` | sample, with the flag and order checks |
| T+4 | `image_take`, `take_ok` turns the half READING and moves the read pointer | `take_pending`, fields and flag must still match the sample |
| later | group `fb_rd_en`, bank `enable_early`, RAM read at the end of that cycle | `X_READ`, `read_valid`, RAM read checked |
| release | `image_release` the cycle after COPY ends, FREE one cycle later, seen by the drop decision the cycle after | `X_DONE`, `release_pending` |
| cut | a fall of `lanes_up_q` while an image is held, release with `image_abandon` one cycle later | automatic in the model, in the take cycle too |

Between T and T+3 the half is WRITING. A frame start in that time whose write pointer points at it drops, as it did when the half was FULL. A release or a take only touches the other half, the overrun flag reads the half under the read pointer, and a link reset can only abandon the next frame, which also sits in the other half. The end registers are cleared by the core reset alone, so a completed frame always turns FULL.

Three parts of the model were decided against the RTL rather than carried over:

- A frame abandoned by a link reset still has up to two writes in the bank pipeline, and they land in a FREE half or in the half that its successor has just claimed. The ownership check is therefore "never written while FULL or READING". The data check at every RAM read shows that these stale words are overwritten before the image is taken.
- The crossbar takes in the first cycle in which it is IDLE with `lanes_up_q` high and `image_valid` set, as the RTL does. The copy itself still takes any number of cycles, so the drops that a slow copy causes remain. A read at the group port counts once `lanes_up_q` was high in the cycle before, so the last RAM read of a cut copy falls in the cycle of the abandon.
- Words are read in row order, and the port read and the group register are one step of the model. Any order of two words was allowed before.

### Runs

The first version (free take delay, any word order, the group register as its own stage) explored about 1.9 million states in 100 s without an error, but rumur was still proving the liveness property when the 300 s limit ended the run. A take in the first possible cycle left about 1.87 million states and also timed out. With row order and the group register folded into the read step the model passes:

```
model/murphi/run.sh build/h-murphi
handoff_messages: passed (791232 states, 2129532 rules fired, 7 s)
handoff_pipeline: passed (1083895 states, 12324482 rules fired, 111 s)
```

The model is that of commit abeac83. The release commit 856cdda does not change it.

| Model | Before | After |
|---|---|---|
| messages | 791,232 states, 2,129,532 rules, 7 s | unchanged |
| pipeline | 368,215 states, 4,600,142 rules, 42 s | 1,083,895 states, 12,324,482 rules, 111 s |

Both still run two trains (of four frames and of three frames) with one link reset and two lane resets. The liveness property was proved for every state, and no counterexample came up, so no new test follows from this run.

### Checks of the checks

Three faults were planted in copies of the new pipeline model, and each made the run fail.

| Planted fault | Result |
|---|---|
| FULL one cycle after completion (`end_seen` stage removed) | `half written while FULL or READING` after 154,787 states, trace of 13 cycles |
| a cut frees the half in its own cycle instead of through the release register | `half read while not READING` after 50,868 states |
| no bypass of a whole release to the overrun flag | `overrun flag on the wrong image` after 19,048 states |

In the first trace the last frame of the first train completes at its last slot in cycle 11. With a single end register its half is FULL from cycle 13, while the bank write register still holds that slot and writes the RAM at the end of cycle 13.

### Not checked

The crossbar of the model never takes in the cycle of a release, because the RTL crossbar samples in that cycle and takes in the next. The frame store port allows both in one cycle, and that case is covered by the unit test "overrun rule" only. Reads from several engines in one cycle, the present mask written with the FULL state, and the copy time counter are not modelled.

## Restarts and cuts

A frame that finds its half busy at the start now runs without a half, and each restart of it checks the half under the write pointer again. A frame without a half is dropped where it ends, is cut or is abandoned, no longer at its start. Both models gained the two rises inside a frame that the aligner can take:

- a restart, which keeps the frame number and writes from the first word again, or claims the half under the write pointer when the frame has none and that half is FREE at its registered value;
- a cut, which completes the frame in its own slot with every link absent and starts the next frame in the same slot.

The pipeline model also carries a present bit through the end registers into the half table, because the crossbar group ports read no word of a cut frame. The message model carries it on the frame end and the grant.

### Runs

The first pipeline model with restarts and cuts found no error, but it was far too large:

```
5282846 states, 80505301 rules fired in 573s.
```

That run used four threads, and the search took 99 s of it. The rest was the liveness proof, which runs on one thread. Three changes cut the state count without removing a behaviour:

- A slot whose start or rise the aligner state ignores is stored as GAP (a start inside a frame, a restart or cut outside one, a cut in the last frame of a train). This left 4.47 million states, and the liveness proof was still far from done after six minutes, so that run was stopped.
- A half that turns FREE forgets its RAM words in the model. Stale writes of an abandoned frame still land there, and rumur stops at any read of a word that was not written since, which is a stricter data check than the comparison with an older frame.
- The loss record of the frames up to the last image sent whole is cleared at each whole release, because the order check guarantees that no later take looks at them.

```
model/murphi/run.sh build/murphi
handoff_messages: passed (1787084 states, 5868758 rules fired, 24 s)
handoff_pipeline: passed (1652700 states, 26495642 rules fired, 217 s)
```

| Model | Before | After |
|---|---|---|
| messages | 791,232 states, 2,129,532 rules, 6 s | 1,787,084 states, 5,868,758 rules, 24 s |
| pipeline | 1,083,895 states, 12,324,482 rules, 91 s | 1,652,700 states, 26,495,642 rules, 217 s |
| `make model` | 1 min 48 s | 4 min 14 s |

Both columns were measured on the same shared machine, with a load average of about 20 on 15 cores from other jobs, so both times are high. A second run of `make model` at a load average that rose from 40 to 76 gave the same counts in 20 s and 226 s (4 min 17 s in all). The sizes are unchanged (two trains of four and of three frames, one link reset, two lane resets). The pipeline model stays under the five-minute limit, but with less margin than before. No counterexample came up, and the liveness property was proved for every state, so no new test follows from this run.

### Checks of the checks

Seven faults were planted in copies of the models, each run with one thread and a 600 s limit.

| Planted fault | Model | Result |
|---|---|---|
| a restart without a half claims the half under the write pointer without checking FREE | pipeline | `two table writes to one half` after 7,421 states |
| a cut of a frame without a half is not recorded as a drop | pipeline | `overrun flag without a loss in the train` after 695,812 states, trace of 13 cycles |
| a cut frame keeps its links present | pipeline | read of an undefined RAM word after 245,682 states |
| a restart of a frame with a half claims again | pipeline | liveness `run completes` violated after 1,972,305 states in 558 s, trace of 14 cycles; at two frames per train and one lane reset after 184,475 states in 47 s, trace of 7 cycles |
| a restart without a half writes the half under the write pointer without asking the table | messages | `half written while READING or FULL` after 1,994 states |
| a frame without a half that ends is not recorded as a drop | messages | `overrun flag without a loss in the train` after 769,221 states |
| a cut frame is queued with its links present | messages | read of an undefined RAM word after 664 states |

The fourth fault leaves the first half WRITING with no frame to end it, so no safety check fires and only the liveness proof can see it. At full size the proof crawled for about seven minutes through its last 810,000 states before it reported the violation, which is past the 300 s limit of `run.sh`. There a fault of this kind shows as a time-out, which `run.sh` also reports as a failure, and the smaller run gives the trace in under a minute.

In the trace of the second fault, frame 0 of train 1 starts in the cycle in which a lane reset abandons the copy of half 0. The registered table still shows that half READING, so the frame runs without a half. It is cut in the next slot, and frame 1 claims half 0, which is FREE by then. The crossbar later takes frame 1 with the overrun flag set, while the loss record of train 1 is empty.

### Not checked

The environment restarts and cuts frames freely, so the rules that allow a rise (the grid, the provisional and doubtful states, the number a rise holds) are not in the models. A frame has two slots, so the pipeline model only restarts or cuts a frame in its last slot. The skip of frame numbers and the lower number that a frame takes at the links' fall while its half is WRITING are not modelled.
