# Top-level testbench runs

These runs are the Verilator testbench of the whole engine against the Python model
(`tests/top/run.sh`), its line coverage (`tests/top/coverage.sh`), the four-state run in Icarus
(`tests/top/xcheck.sh`) and the smoke case on the synthesized netlist
(`tests/top/netlist_smoke.sh`), all on the 15-core build machine. The thirteen cases, the coverage
and the four-state run below were run at commit 7cb8d20, whose `rtl/` is that of 7e683c5. The
sections from "Frames cut by an sdram or usb reset" on record the earlier runs of the first six
cases and were not repeated except where said.

## CI time (commit de1fc92)

`.ci/run` took 2,144 s on b055c3c, over the twenty-minute aim. Its longest
chain was the top-level bench: three Verilator builds of 130 MB of C++ each
(17 to 20 minutes beside the planted fault's own top-level build) and then
the ring-fill case. Verilator's `-O3` inlines every module, and the default
`OPT_FAST=-Os` took 1,919 CPU-s to compile one build. Commit de1fc92 drops
`-O3` and compiles with `OPT_FAST=-O1`, and `make test` packs as soon as
synthesis is done instead of after every other check.

| Build of the main variant | C++ | compile, CPU-s | `top_dock_h16`, CPU-s |
|---|---|---|---|
| `-O3`, `-Os` (b055c3c) | 130 MB | 1,919 | 98 to 103 |
| `-O3`, `-O1` | 130 MB | 566 | 72 to 116 |
| no `-O3`, `-O1` (de1fc92) | 99 MB | not timed alone | 76 to 85 |

Each run below started from an empty home folder and an empty `build`. The
times are seconds from the start of `make test` to the end of each target's
output, and the load is the median one-minute load average during the run,
our own jobs included.

| Target | b055c3c | de1fc92, run 1 | de1fc92, run 2 |
|---|---|---|---|
| pins-check | 0 | 2 | 1 |
| lint | 86 | 487 | 171 |
| model-test | 112 | 484 | 190 |
| unit | 458 | 1,096 | 520 |
| synth | 508 | 1,335 | 769 |
| mutants | 1,674 | 1,050 | 454 |
| tb | 2,047 | 1,419 | 776 |
| pack | 2,139 | 1,460 | 855 |
| `.ci/run` in all | **2,144** | **1,466** | **861** |
| top-level build, per variant | 1,012 to 1,189 | 712 to 721 | 302 to 307 |
| longest case (`top_ring_full_h16`) | 822 | 527 | 412 |
| load | 13 | 26 | 20 |

All sixteen cases and every other check passed in the three runs. Run 1
shared the machine with a place-and-route run, a synthesis and several
Verilator builds of other branches, and it missed the aim by four minutes.

The chain that now sets the time is synthesis and packing. Yosys needs 530
to 540 CPU-s on one thread and nextpnr about 85 s more, so the run cannot
end sooner than about eleven minutes on an idle machine, and a busy machine
stretches it first. The top-level bench follows it closely (776 s in run 2).
Its vectors (about 50 s in run 2, 160 s in run 1) still run before the builds,
although the build variants depend only on the case files.

## 70 hypotheses: the timing changes after efd1ba7

`make tb` (sixteen cases, `top_dock_h16` and `top_dock_lost_h24` among
them) ran on each RTL change, beside place-and-route runs:

| RTL | Change | Cases |
|---|---|---|
| b11c996 | frame height registered in the sequencer, link word registered | 16 pass, 1,116 s |
| 2de978f | IN FIFO skid stage | 16 pass, 1,121 s |
| 2b53f6e | register reads through two register levels | 16 pass, 1,330 s |
| 0f7fbb6 | IN FIFO output queue, plan compare registered | 16 pass, 1,114 s |

On b11c996 `make coverage` gave 2,891 of 3,074 lines (94.0%), `make
xcheck` passed (16,000 samples, none unknown) and `make netlist-smoke`
passed. On 2b53f6e the four-state run and the netlist smoke passed again;
its first coverage run was stopped by hand and gave no figure, and a second
run on the same RTL (main after 1bcadfb) gave 2,909 of 3,092 lines, 94.1%,
with all sixteen cases passing.

## Release 1.1 (commit 48ff2c3)

`make release` from a clean checkout of commit 48ff2c3 on a machine
prepared by `scripts/install.sh` ran the fourteen cases, the coverage run,
the four-state run and the netlist smoke, all passing.

| Check | Result |
|---|---|
| `make test`, fourteen top-level cases | all pass, `top_truncated_range_h24` among them (544 s for the cases) |
| `make coverage` | 2,838 of 3,020 lines, **94.0%**; `i2c_master.sv` 98.9% |
| `make netlist-smoke` | `netlist_smoke_h8` passes: two frames bit exact, synthesis 173 s, build 473 s, simulation 104 s |
| `make xcheck` | passes: 16,000 samples over 4,000 core clocks, none with an unknown control output |

```
xcheck: 16000 samples over 4000 core clocks from 3000 ns, 0 with unknown control outputs
xcheck: PASS
```

The four-state failure of release 1.0 came from the reset copies, which
were `TRELLIS_FF` instances. The xcheck flow reads yosys's cell library
over the project's, and its `TRELLIS_FF` starts at the cell's set value, so
the copies started at 1 and their loads saw no rising reset edge. The SDRAM
controller's state was then unknown until its first clock, and
``powered_up``, which has no reset and holds its own value, sampled that
unknown state and kept it, and with it the power-up wait, the state, the
command and the byte masks. The copies are now inferred registers with
`keep` on their process, which synthesis keeps as 17 separate flip-flops
and which start unknown like every other register, so the first clocked
reset clears the controller. Commit 814b0e1 still fails (24,000 unknown
reports), and commit 6db5c42 passes.

## Release 1.0 (commit 3deebc5)

`make release` from a clean checkout of commit 3deebc5 ran the thirteen
cases, the coverage run, the four-state run and the netlist smoke beside
the four place-and-route seeds, at a machine load of about 20.

| Check | Result |
|---|---|
| `make test`, thirteen top-level cases | all pass (1,369 s for the cases after 991 s of vectors and builds) |
| `make coverage` | 2,819 of 3,001 lines, **93.9%**; `i2c_master.sv` 98.9% |
| `make netlist-smoke` | `netlist_smoke_h8` passes: two frames bit exact, synthesis 488 s, build 1,221 s, simulation 108 s |
| `make xcheck` | **fails**: 24,000 unknown reports over 16,000 samples, all on SDRAM outputs |

```
[3000 ns] xcheck: sdram_command = 000000001xxxx
[3000 ns] xcheck: sdram_dqm = 000000000xxxx
xcheck: 16000 samples over 4000 core clocks from 3000 ns, 24000 with unknown control outputs
xcheck: FAIL
```

The SDRAM chip select, RAS, CAS, WE and the byte masks stay unknown, while
CKE is known. A probe at 3 us showed the controller's state, command and
masks unknown, its reset copy at 0 and the power-up wait done. The four-state
run first failed at commit 0fa71d9, which gave the frame ring its own copy
of the sdram reset (a `TRELLIS_FF` that starts set). With the ring on
`rst_sdram` directly, the same commit passes (16,000 samples, none
unknown). The copy starts set in simulation, so the controller sees no
rising reset edge; why its clocked reset branch does not clear the state
in the first clocks was not traced. Run 6 (91495ec) failed the same
way. On a copy of f263164 with the three copies and the leaf written as
inferred registers instead of `TRELLIS_FF` cells, the four-state run passes
(16,000 samples, none unknown); that version was not placed and routed,
because synthesis may merge inferred copies back into one net.

Files below 90% line coverage are the carry-chain builders, whose
elaboration functions count as lines that never run (`sgm_chain.sv`
32.1%, `sgm_min_tree.sv` 10.8%, `winner_compare_chain.sv` and
`winner_add_chain.sv` 0%, `winner_argmin.sv` 44.4%), and `cost_sad.sv`
(72.7%), `cost_parabola.sv` (86.7%) and `cost_plan.sv` (86.4%).

## Four-state failure: cause and fix

`tests/top/xcheck.sh` elaborates the RTL in yosys and then reads the yosys
ECP5 cell library with `-overwrite`, so yosys's own `TRELLIS_FF` body
(from its `common_sim.vh`) replaces the project's and `flatten` inlines it.
No `TRELLIS_FF` instance is left in the netlist, and the copy of
`rtl/lib/ecp5_cells.sv` that Icarus also reads is never used for it. Both
bodies start a cell at its set or reset value (`initial Q = srval`).

We traced the failure with a dump of the same netlist over 100 core clocks
and with `sdram_ring` alone in the same flow (both probes were not kept):

1. The reset copies start at 1. The board reset pulse at 1 ps sets them
   again, which is no change, so no load of a copy sees a rising reset
   edge, and the controller's registers stay unknown until the first sdram
   clock edge (6.667 ns, the PLL model runs before lock).
2. At that edge the clocked reset branch clears the state, but
   `powered_up`, which has no reset because it keeps the power-up wait
   across sdram resets, samples the old state, becomes unknown, and holds
   that value, since its only other input is itself.
3. After reset, `S_POWERUP` loads `powerup_count` with
   `powered_up ? 0 : 25000`, and the count, `powerup_done`, the state, the
   command and the byte masks stay unknown for good.

```
6667    ring.ring.controller.powered_up x
6667    ring.ring.controller.state 0
2038667 ring.ring_reset.flop.Q 0
2046667 ring.ring.controller.powerup_count 0xx0000xx0x0x000
2054667 ring.ring.controller.powerup_done x
2062667 ring.ring.controller.state 0xx
```

So the copy's set start value is the cause, and `powered_up` is the
register that keeps the unknown. Silicon starts every register at its
configuration value and has no unknown state, so the fault is in the
four-state run only. The copies are now inferred registers with `keep` on
their process. They start unknown, the reset pulse gives their loads a
rising edge, and the controller is reset before its first clock. Yosys puts
the attribute on the register cell and `opt_merge` leaves kept cells alone,
whereas `keep` on the variable alone does not stop the merge. In a test
design of four copies of one reset, `synth_ecp5` keeps 4 copies with the
attribute and merges them into 1 without it. The synthesized engine has all 17 copies as separate flip-flops
(13 core leaves, the sdram leaf and the ring's three).

Both runs below are `make xcheck` on the full engine. The first took
13 minutes, the second 42 minutes at a machine load of about 40, almost
all of it in the Icarus compile.

| RTL | `make xcheck` |
|---|---|
| 814b0e1, before the fix | FAIL, 24,000 unknown reports in 16,000 samples |
| this section's commit | PASS, 16,000 samples over 4,000 core clocks, none unknown |

`make test` passed on the same RTL (36.6 minutes at that load; all thirteen
top-level cases, every unit bench and every planted fault caught).

## Cases at 7cb8d20

`tests/top/run.sh` with no arguments, Verilator building with all cores as in CI. Every case
passes; `top_ring_full_h16` shows its one listed miss. Other jobs kept the machine's load between
33 and 9 during the run, so the wall times are two to three times the CPU times, and the
simulation CPU time is the figure to plan with.

| Case | H | Frames | Simulation CPU | Wall (loaded) | Result |
|---|---|---|---|---|---|
| `top_smoke_h16` | 16 | 2 | 30 s | 102 s | pass |
| `top_drop_h24` | 24 | 3 | 58 s | 180 s | pass |
| `top_skew_h24` | 24 | 4 | 70 s | 194 s | pass |
| `top_commit_h16` | 16 | 4 | 54 s | 169 s | pass |
| `top_sdram_reset_h16` | 16 | 4 | 55 s | 170 s | pass |
| `top_resets_h16` | 16 | 5 | 64 s | 195 s | pass |
| `top_reach_h48` | 48 | 2 | 76 s | 209 s | pass |
| `top_ring_full_h16` | 16 | 7 | 89 s | 226 s | pass with a listed miss (LED 3) |
| `top_schedule_h16` | 16 | 3 | 43 s | 143 s | pass |
| `top_reset_pairs_h16` | 16 | 7 | 85 s | 221 s | pass |
| `top_reset_edges_h16` | 16 | 7 | 90 s | 222 s | pass |
| `top_i2c_torn_h16` | 16 | 5 | 69 s | 200 s | pass |
| `top_rejoin_h16` | 16 | 5 | 67 s | 201 s | pass |

The run took 522 s: 285 s for the vectors and the two builds side by side (the production design
and the three-slot ring), then 226 s until the last case finished, all thirteen at once. It used
1,795 s of CPU, 851 s of it in the simulations. The six earlier cases took 272 s with one build.
No run was made on an idle machine; from the CPU figures the longest case needs 90 s and the
builds about three minutes, so the testbench would take about five. An earlier run of the thirteen
cases at a load of 32 to 38, with the bench one tidy-up older, took 1,334 s, which together with
the rest of `make test` would break the 20-minute CI budget.

The earlier failure of every case in its first frame with the later `regfile.sv` and
`sequencer.sv` (triggers 1,250,000 clocks apart) no longer occurs: the six first cases passed at
7e683c5 unchanged (254 s at a load of about 20).

## What the new cases showed

**Schedule error.** The wide view with 1,000-PCLK lines slips past three rows late and is lost
with `U = 12` in frames 0 and 1. In frame 0 the reference's reach `b = 1` leaves the wide view a
row of slack, so only the lag rule fires; in frame 1 every reach is 0 and the slot starting in the
same clock finds row 13 missing. `STICKY` read after each trailer (bit 5 wide lost, bit 8
schedule error):

```
C 1501595 0 00000001 0000126f 00000c80 ... 00000020 00000325 ...
C 2537175 0 00000002 0000126f 00000c80 ... 00000120 00000325 ...
```

**Two domains in one word.** sdram and usb: the frame was cut after 5 rows and counted once
(`DROPPED_FRAMES` 1 after the next trailer). core and usb: the read waiting in the bridge through
the usb reset came back with status 1 because the core was still in reset; the next frame was
exact with frame number 1 and `DROPPED_FRAMES` 0. core and sdram: the same, `DROPPED_FRAMES` 0.

**First access after each reset** (`top_reset_edges_h16`, delays from the domain's release to the
first event after it):

| Reset | Event | Delay | Outcome |
|---|---|---|---|
| core, frame 1 | narrow LV rise | 119 ns | frame abandoned, next frame exact |
| sdram, frame 3 | row 0 offered to the output FIFO | 142 ns | frame exact, nothing counted |
| usb, frame 4 | waiting OUT command taken | 60 ns | ID returned with its tag, frame exact |
| wide sensor, frame 5 | wide row 0 LV rise | 99 ns | wide lost with `U = 0`, depth degraded |

The sdram and usb resets fall between a trailer and the next row 0, where nothing may be
discarded or counted. The bridge takes the waiting command six bridge clocks after the release.

**I2C.** On the narrow bus the device acknowledged the write of 0xA7 to register 0x12 and the two
reads (0xA7, and 0x69 from register 0x33); it refused register 0xF5 and nothing answered address
0x11, and both ended with no acknowledge (`I2C_STATUS` bit 30) without changing the device.

**Torn streams.** A 680-pixel line in row 6 ended the narrow view at `U = 6`, a frame of 11 lines
the reference at `U = 11`, an LV pulse before FV the wide view at `U = 0`, and a PCLK stop of
2.5 us in row 5 the wide view at `U = 5`. An extra line after 16 whole rows lost the narrow view
with `U = 16` (`STATUS` 0x329, narrow and wide lost) and left the depth unchanged. A PCLK pause of
1.5 us in row 9 kept the wide view live.

**Largest reach.** With `a = 6`, `b = 35` on every view, `D` is 40 and slot 0 starts at clock
104,859. The wide drop in row 45 left depth rows 3 to 5 with both pairs and degraded 39 rows
(24,960 pixels); the narrow drop in row 24 degraded all 42 rows with a reference window (26,880).

**Full ring.** The host held `TXE_N` high from 20,000 clocks after trigger 0 to 2,000 clocks
after trigger 5. Frames 0 to 2 arrived after the stall, frames 3 and 4 not at all, and
`DROPPED_FRAMES` read 2 from then on; frames 5 and 6 were exact.

**Rejoin.** The reference lost in row 7 (every pixel invalid, since no depth row had seven usable
reference rows) rejoined 2.6 rows late, the narrow lost in row 4 rejoined 0.9 rows early, and the
wide view 3.3 rows late was lost for its frame and rejoined at the next.

## Listed miss: LED 3 and a dropped frame

`top_ring_full_h16` ends with `STICKY` 0x080 (bit 7, frame dropped) and LED 3 dark
(`L 6` at 7,918,505 ns); the interface specification has LED 3 lit for any sticky error. Frame 3
was dropped for the full ring about 31,000 clocks after trigger 3 (at about 4.16 ms), so LED 3
should have been lit from then on. The LED register in `rtl/alphard_top.sv` is set by a schedule
error, a reach error, a lost view and a dropped row, but not by a dropped frame. The other cases
never set bit 7 without bit 6 or a lost view, which hid it. The check stays in, listed in
`tests/top/misses.tsv`.

## Frames cut by an sdram or usb reset

An sdram reset lost the rows that the core had already handed over, in the output row FIFO, on their
way into the SDRAM or in the ring, without counting them. The trailer then arrived with bit 20 clear,
so the host took a frame with missing rows for a complete one. A usb reset did the same with the
records in flight between the ring and the host.

```
note: frame 1: 15 rows arrived, trailer 16 written, 0 dropped
FAIL: frame 1: trailer counts 16 rows written, 15 arrived
```

No count in the core can be exact, because the ring itself is emptied. The engine now ends the frame
at the reset instead. After an sdram reset the frame writer discards every record until a row record
with row 0, and after a usb reset the IN FIFO takes back every record until one. The cut frame never
delivers its trailer, so the host sees it as incomplete, and each cut frame sends one pulse into the
core domain, where `DROPPED_FRAMES` counts it. The counter moved from the sdram domain into the core
domain, because the sdram reset cleared it.

The testbench judges such a frame as cut: no trailer, the rows that did arrive are rows 0 upwards and
equal the model's, `DROPPED_FRAMES` read after every later trailer counts the cut frames since the
last core reset, and the next frame is exact. The core's own frame result (`Q` lines) stands in for
the missing trailer in the `TORN_FRAMES` and `STICKY` checks.

```
note: frame 1: 5 rows arrived before the reset, the core closed the frame with 0 rows dropped, torn 0
note: frame 2: 7 rows arrived before the reset, the core closed the frame with 1 rows dropped, torn 1
F 4718225 0 00000004 000011a8 00000000 00000000 00000001 00000002 000000c0 ...
```

The final read of `top_sdram_reset_h16` shows `TORN_FRAMES` 1, `DROPPED_FRAMES` 2 and `STICKY`
bits 6 and 7. In `top_resets_h16` rows 0 to 3 of frame 3 arrived before the usb reset and
`DROPPED_FRAMES` reads 1.

| Case | Before | After |
|---|---|---|
| `top_sdram_reset_h16` | fail, trailers of frames 1 and 2 count rows that never arrived | pass |
| `top_resets_h16` | pass, frame 3 without row 4 but with a trailer, bit 20 clear | pass, frame 3 cut after row 3, counted |

With the discard removed (the writer and the IN FIFO leaving reset without it) both cases fail:

```
top_sdram_reset_h16: FAIL frame 1: trailer of a frame cut by a reset
top_sdram_reset_h16: FAIL frame 2: DROPPED_FRAMES 0 after the trailer, 1 cut frames before it
top_sdram_reset_h16: FAIL DROPPED_FRAMES 0, 2 frames cut by a reset
top_resets_h16: FAIL frame 3: trailer of a frame cut by a reset
top_resets_h16: FAIL DROPPED_FRAMES 0, 1 frames cut by a reset
```

Out of context at 167 MHz (command of the run record *SDRAM out-of-context timing*), `frame_ring`
with the discard reaches 185.8 MHz with seed 1 and 184.6 MHz with seed 7, against 185.0 and 172.4 MHz
before. Synthesis of `sdram_ring` grows from 1,031 to 1,078 LUT4 and from 1,327 to 1,352 flip-flops,
with the same 6 EBR.

## Fixes during the runs

| Symptom | Cause | Fix | Before | After |
|---|---|---|---|---|
| no record reached the host | bench had no board delay, read capture one clock early for `READ_LATENCY = 6` | bench places the SDRAM budget's traces, 4.5 ns out and 1.5 ns back | 0 of 34 records | 34 of 34 |
| core held in reset for 2 ms | bench compiled the PLL model of `rtl/lib` with a 1 ns default time unit | default time unit of 1 ps | no trigger | pass |
| `STICKY` bit 6 and LED 3 set in every frame | the top level sampled the row FIFO's acceptance in the clock of the request, a clock early | top level takes the acceptance one clock later | 6 of 6 cases fail | 0 |
| `led`, `sdram_command`, `sdram_dqm` unknown in Icarus | reset edge at time zero lost, SDRAM power-up flag (no reset) sampled an unknown state | bench forces the PLL locks high for 1 ps | 60,000 unknown samples | 0 |

Without the board traces the reader checks each page's header one word late and drops every page,
which is the behaviour the SDRAM timing budget predicts for a board shorter than assumed.

## Reset checks

`top_resets_h16`: the core reset in frame 1 answered 1 of 4 back-to-back reads with status 1 and
the rest with the ID; 5 rows of the abandoned frame arrived, no trailer; after the reload the next
frame was exact with frame number 1. The usb reset in frame 3 cut the read response in flight and
one row record (row 4). The read that waited in the bridge through the reset came back with its
own tag and the ID, and no bridge word was taken during the reset. The wide sensor FIFO reset in
row 9 of frame 4 gave exactly the model's frame for a drop in row 9.

The rest of frame 3 is discarded after the usb reset, so it delivers no trailer and counts in
`DROPPED_FRAMES` (above).

## Coverage

`tests/top/coverage.sh` at 7cb8d20, the thirteen cases with `--coverage-line` (1,512 s wall under
the same load, five cases at a time): 2,587 of 2,677 lines of `rtl/`, **96.6%**, above the 90%
release bar. Before the new cases it was 2,499 of 2,620 lines (95.4%) on an earlier `rtl/`.
`i2c_master.sv` went from 65 of 87 lines (74.7%) to 86 of 87 (98.9%); the line left is the default
branch of its symbol case, which no state reaches. Files below 90%:

| File | Lines | Hit | Cover |
|---|---|---|---|
| `rtl/cost_plan.sv` | 125 | 108 | 86.4% |
| `rtl/lib/ecp5_cells.sv` | 14 | 12 | 85.7% |
| `rtl/lib/ecp5_pll.sv` | 24 | 12 | 50.0% |
| `rtl/sgm_min_tree.sv` | 5 | 3 | 60.0% |
| `rtl/winner_argmin.sv` | 23 | 13 | 56.5% |

## Four-state run

`tests/top/xcheck.sh` at 7cb8d20 (the same `rtl/` and `tb_xcheck.sv` as the first run): yosys
elaboration (`proc` only), then Icarus from reset, 4,000 core clocks from 3 us, every control
output sampled four times a core clock. It took 1,164 s under the load above (367 s before).

```
xcheck: 16000 samples over 4000 core clocks from 3000 ns, 0 with unknown control outputs
xcheck: PASS
```

The sensors are idle and the bridge sends nothing, so the run covers the idle engine after reset,
not a frame.

## Netlist smoke

`synth_ecp5 -nowidelut` of the top level took 395 s: 31,227 LUT4, 12,789 CCU2C, 58,509
TRELLIS_FF, 165 DP16KD, 121 TRELLIS_DPR16X4, 89 MULT18X18D, 68 TRELLIS_IO, 2 EHXPLLL. Six
`$_TBUF_` cells stay on the I2C pins, which the pack step will have to handle.

The yosys ECP5 library has no simulation body for MULT18X18D, and Verilator rejects its
TRELLIS_IO (`Unsupported: tristate in top-level IO: 'T'`), so the netlist run uses the two small
models in `tests/top`. With those the Verilator front end accepted the netlist, but the C++
compile of the model at `-Os` was still running after 35 minutes and was stopped. The script now
splits the model and compiles it at `-O1`, and the build finished in 636 s. The simulation of the
smoke case on it was stopped after 3 minutes without a result, so **the netlist smoke has not
passed yet** and stays on the known-issues list. It is a release target, not part of CI. It
passed later, in the release run above.

## Bad input

Each check fails on a bad input. With one bit flipped in `frame0/records.hex` of the smoke case
(the valid bit of pixel 200 in row 8), `scenario.py check` reports:

```
top_smoke_h16: FAIL frame 0 row 8: 1 words differ, first word 108: 09410941, expected 09410141
```

The checks of the new cases were shown failing the same way, on altered copies outside the tree:

| Bad input | Reported |
|---|---|
| `STICKY` bit 8 cleared in the read after trailer 1 of `top_schedule_h16` | `frame 1: STICKY schedule error bit 0 after the trailer, expected 1` |
| extra narrow line removed from the case, bench output kept | `frame 2: STATUS view states [1, 2, 2] after the trailer, expected [1, 1, 2]` |
| core reset bound of 0 to 50 ns in `top_reset_edges_h16` | `frame 1 core reset: first lv1 119.1 ns after the core release, the case needs 0 to 50 ns` |
| only frame 3 listed as dropped in `top_ring_full_h16` | `frame 4: 0 rows and 0 trailers, expected 16 rows and 1 trailer` and four more |
| `DROPPED_FRAMES` read as 2 after trailer 0 and as 1 after trailer 5 of `top_ring_full_h16` | `frame 0: DROPPED_FRAMES 2 after the trailer, expected 0 to 0 ...` and the same for frame 5 |
| PCLK pause of 2.5 us instead of 1.5 us (simulated) | `STATUS view states [1, 1, 2] ... expected [1, 1, 1]`, rows 5 to 12 differ, 14 failures |
| I2C device moved to address 0x12 (simulated) | `I2C write: no acknowledge bit 1` and four more |

## Lost-frame count after a host stall

`top_ring_full_h16` failed on main after the lost-frame count was changed to count the frame
numbers that the trailers taken by the bridge skip. The check expected the count of the frame that
`FRAME_NUMBER` named when the read arrived, but after the host stall the trailers of frames 0 to 2
leave the ring before frame 5's trailer skips the two dropped frames:

```
top_ring_full_h16: FAIL frame 0: DROPPED_FRAMES 0 after the trailer, 2 frames dropped or cut before it
```

The check now accepts the counts between the trailer just received and the latest trailer that
reached the host before the reply, and the case passes.

## Release 2.0 (commit d64e132)

`make release` from a clean checkout of commit d64e132 (70 hypotheses,
the RTL of 2b53f6e) ran the benches of this record side by side with the
place-and-route seeds and the rate cases:

- `make test`: every unit bench (the cost bench at 70 and at 64) and the
  sixteen top-level cases pass (`top: 16 cases in 2284 s, PASS`), among
  them `top_dock_h16` and `top_dock_lost_h24`.
- `make coverage`: the sixteen cases again with line coverage, 2,909 of
  3,092 lines, 94.1%, above the 90% bar (`top: 16 cases in 2802 s, PASS`).
- `make xcheck`: 16,000 samples over 4,000 core clocks, none with an
  unknown control output.
- `make netlist-smoke`: `netlist_smoke_h8`, two frames exact on the
  synthesized netlist.

The first release run (commit 4ecc1d5, the same RTL) gave the same
results for all four before it stopped at its seed summary
(`runs/pnr/README.md`, run 20).

## Check 3 from availability (commit ac3e04e)

The winner takes check 3 from `full_range`, which the cost volume forms,
and the SGM side band carries that bit instead of the 70 avail bits. The
benches ran on ac3e04e's tree while others shared the machine (load 20 to
37 on 15 cores):

- Unit benches, one at a time: cost (every case at 70 and 64, also checking
  `full_range` per pixel; 4,057 of 10,240 pixels of `smoke_h16` lack the
  full range), winner (13 passed, the random volumes now with runs,
  single hypotheses and scatters missing), sgm 708 s, cdc 116 s, rectifier
  77 s, regfile 80 s, sdram 114 s, sequencer 83 s, usb 183 s, all pass.
- `make model-test`: 212 passed in 62 s.
- `tests/top/run.sh` with `TOP_PARALLEL=3 TOP_JOBS=4`: `top: 16 cases in
  3022 s, PASS`, of which 1,893 s were the vectors and the three builds.
- `make lint`: clean at 70 and 64.

The expected rows change where the model's new rule differs from the old
one, which on these short frames is where a partner window meets an
invalid rectified pixel inside the geometric limits: 43 pixels per frame in
`top_smoke_h16`, 174 in `top_dock_h16` and 107 and 101 in the frames of
`top_dock_lost_h24`. The RTL of release 2.0 fails `top_smoke_h16` and
`top_dock_lost_h24` against them, and an RTL copy with `full_range` tied
to 1 fails `top_dock_lost_h24` and `top_truncated_range_h24` (verification
plan, "Top-level cases"):

```
top_smoke_h16: FAIL frame 1: FRAME_NUMBER, INVALID_PIXELS, DEGRADED_PIXELS, DROPPED_ROWS = (2, 4527, 0, 0), expected (2, 4570, 0, 0)
top_dock_lost_h24: FAIL frame 0: FRAME_NUMBER, INVALID_PIXELS, DEGRADED_PIXELS, DROPPED_ROWS = (1, 7900, 10240, 0), expected (1, 8530, 10240, 0)
```

Not run on this commit: coverage, the netlist smoke, the four-state run,
the rate cases and a case built for the new rule (a rig or cropped partner
with a partner dropped and a near surface inside the geometric limits).

## Release 2.1 (commit c1c9ab7)

The release's `make test` passed every bench: nine unit benches and
eighteen top-level cases in 1,573 s of the top-level bench beside the
release's other targets, among them the two new cases:

```
top_rolled_range_h24: PASS (0 failures, 0 listed misses)
top_rearm_h16: PASS (0 failures, 0 listed misses)
top: 18 cases in 1573 s, PASS
```

`make coverage` gave 2,914 of 3,097 lines (94.1%), `make netlist-smoke`
passed with two frames exact, and `make xcheck` found no unknown control
output in 16,000 samples. On the same commit `.ci/run` from a clean clone
with an empty HOME passed in 870 s, beside the release's four
place-and-route seeds and a rate run (load 5 to 25). On commit 98d27f6,
the same RTL and benches before the last records, `make test` alone took
879 s at a load of about 20.

## Two benches on the RTL of dbc1e8b

How two of the checks added for the faults found at the pins of dbc1e8b
fail on that RTL (the rules they check are in the SDRAM unit notes and the
verification plan):

- The SDRAM power-up bench (`tests/unit/sdram/tb_powerup.sv`) fails on
  dbc1e8b in both of its ways. The power-up flag takes the unknown state,
  so the commands are unknown from the fourth clock after the first
  release; after the second reset PRECHARGE ALL comes 4 clocks after the
  release and the controller is ready after 80.
- `top_long_line_h12` (a 641-pixel line) fails on dbc1e8b, which counted
  the row at its 640th pixel, with `U_v = 10` for the wide view. Depth
  row 5 then keeps the wide pair (its word 3 reads `0xd0001`), and
  `INVALID_PIXELS` and `DEGRADED` read 6,355 and 1,920 against 6,914 and
  1,280.

## Release run of commit ba7a74b

`make release` from a clean clone of commit ba7a74b (the four mends of the
faults found at the pins of dbc1e8b, the closure fixes, the four-state run
to the first row record and the 0.500 ns skew), started at 19:40 on a
machine prepared by `scripts/install.sh`. Its `make test` passed every
bench: the unit benches, the SDRAM power-up bench and twenty-two top-level
cases, the four new ones among them:

```
tb_powerup: PASS
top_board_reset_h8: PASS (0 failures, 0 listed misses)
top_output_enable_h8: PASS (0 failures, 0 listed misses)
top_long_line_h12: PASS (0 failures, 0 listed misses)
top_powerup_reset_h8: PASS (0 failures, 0 listed misses)
top: 22 cases in 895 s, PASS
make test: all checks passed
```

The top-level bench took 895 s beside four place-and-route seeds, the rate
runs and the four-state build (load about 20 on 15 cores); its longest case,
`top_ring_full_h16`, simulated in 436 s against the 900 s limit of a case. `make coverage` gave 2,945 of 3,129 lines (94.1%), and
`make netlist-smoke` passed with two frames exact (synthesis 886 s, build
851 s, simulation 208 s).

The four-state run (`make xcheck`, with the shortened power-up wait and
bridge reset delay of the verification plan) reached every stage and found
no unknown control output:

```
xcheck: bridge release 22061 ns, engine ready 24405 ns, trigger 41702 ns, first row 400525 ns, end 421335 ns
xcheck: SDRAM 76 commands, 976 words written, 597 read; host 218 OUT words, 815 IN words, 109 responses, 1 row records, 0 trailers
xcheck: 31524 samples, 0 unknown: core outputs (led, triggers, sensor resets)
xcheck: 31524 samples, 0 unknown: sensor I2C lines
xcheck: 52542 samples, 0 unknown: SDRAM clock, command and masks
xcheck: 76 samples, 0 unknown: SDRAM address with a command
xcheck: 51082 samples, 0 unknown: SDRAM data of an open byte
xcheck: 42034 samples, 0 unknown: USB strobes
xcheck: 951 samples, 0 unknown: USB data and byte enables with WR_N low
xcheck: 31524 samples, 0 unknown: usb_reset_n
xcheck: PASS
xcheck: build 1413 s, run 1167 s
```

The run ends 20 us after the first row record; the frame's trailer is not
reached.

`.ci/run` from a clean clone of commit d8202af (the RTL, benches and
cases of ba7a74b with the guided hold buffer script) with an empty HOME
passed in 947 s, beside five place-and-route runs (load about 8); its
top-level bench took 870 s. At commit 2323a32, the records of run 26 on
the same RTL and benches, it passed in 634 s on an otherwise idle machine
(top-level bench 562 s). At commit 1db3447, documents and records alone on the same RTL and
benches, it passed in 656 s on an otherwise idle machine.

## Not run or not checked

- Frames above 48 rows; the full-height rate runs belong to the release targets.
- The production ring of 68 frames filled; `top_ring_full_h16` uses a ring built with 3 slots.
- A PCLK that stays stopped across a trigger.
- LED 3 after `STICKY` has been cleared; the specification can be read either way.
- The netlist smoke after the new cases.
- The four-state run past the first row record of its frame (no trailer),
  and with a board reset or PLL lock loss during the run.
