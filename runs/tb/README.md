# Top-level testbench runs

These runs are the Verilator testbench of the whole engine against the Python model
(`tests/top/run.sh`), its line coverage (`tests/top/coverage.sh`), the four-state run in Icarus
(`tests/top/xcheck.sh`) and the smoke case on the synthesized netlist
(`tests/top/netlist_smoke.sh`). All were run on the 15-core build machine with the RTL of
`rtl/files.f` as it stood at the top-level commit "Top level: clocks, resets, I/O registers and the
full unit chain" and the commits after it up to the PLL model that honours its reset. The CI cases
were run again after the reset discard below; coverage, the four-state run and the netlist smoke
were not.

## CI cases

`tests/top/run.sh` with no arguments, after the reset discard: 186 s for the vectors and the
build, the six cases side by side, 272 s in total against the 8-minute budget.

| Case | H | Frames | Simulated | Result |
|---|---|---|---|---|
| `top_smoke_h16` | 16 | 2 | 38 s | pass, 34 records word for word |
| `top_drop_h24` | 24 | 3 | 76 s | pass |
| `top_skew_h24` | 24 | 4 | 82 s | pass |
| `top_commit_h16` | 16 | 4 | 67 s | pass |
| `top_sdram_reset_h16` | 16 | 4 | 68 s | pass, frames 1 and 2 cut and counted |
| `top_resets_h16` | 16 | 5 | 82 s | pass, frame 3 cut and counted |

This run used `rtl/regfile.sv` and `rtl/sequencer.sv` as they stood at the top-level testbench
commit. With the versions of the later commit "Register the slot strobes and the staged register
writes" every case fails in its first frame, with or without the reset discard: the triggers come
1,250,000 clocks apart (the reset value of `FRAME_PERIOD`), and frame 0 is computed without the
loaded set (`INVALID_PIXELS` 10,240 against the model's 4,527 in the smoke case). That failure stays
open.

```
top_smoke_h16: FAIL triggers 0 and 1 are 1250000.0 clocks apart, FRAME_PERIOD 80000
top_smoke_h16: FAIL frame 0: FRAME_NUMBER, INVALID_PIXELS, DEGRADED_PIXELS, DROPPED_ROWS = (1, 10240, 0, 0), expected (1, 4527, 0, 0)
```

Every exact frame matched the model in every word but header word 5, and the counters read after
every trailer matched the model's frame results. Row 0 of every view completed within 5 clocks of
the clock the bench aims for (`K` lines of `bench.out`).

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

`tests/top/coverage.sh`, same six cases with `--coverage-line`: 2,499 of 2,620 lines of `rtl/`,
**95.4%**, above the 90% release bar. Files below 90%:

| File | Lines | Hit | Cover |
|---|---|---|---|
| `rtl/cost_plan.sv` | 125 | 108 | 86.4% |
| `rtl/i2c_master.sv` | 87 | 65 | 74.7% |
| `rtl/lib/ecp5_cells.sv` | 14 | 12 | 85.7% |
| `rtl/lib/ecp5_pll.sv` | 24 | 12 | 50.0% |
| `rtl/sgm_min_tree.sv` | 5 | 3 | 60.0% |
| `rtl/winner_argmin.sv` | 23 | 13 | 56.5% |

The I2C master is short of its read data path because no device acknowledges on the bench.

## Four-state run

`tests/top/xcheck.sh`: yosys elaboration (`proc` only), then Icarus from reset, 4,000 core clocks
from 3 us, every control output sampled four times a core clock. The run took 367 s, most of it in
Icarus on the flattened design.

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
passed yet** and stays on the known-issues list. It is a release target, not part of CI.

## Bad input

The check fails on a bad vector. With one bit flipped in `frame0/records.hex` of the smoke case
(the valid bit of pixel 200 in row 8), `scenario.py check` reports:

```
top_smoke_h16: FAIL frame 0 row 8: 1 words differ, first word 108: 09410941, expected 09410141
```

## Not run or not checked

- Frames above 24 rows; the full-height rate runs belong to the release targets.
- Host stalls long enough to fill the ring, so a frame dropped with the ring full stays untested.
- An sdram or usb reset between a trailer and the next row 0 (covered by the unit testbenches only).
- Coverage, the four-state run and the netlist smoke after the reset discard.
- A core and a usb reset in one `SOFT_RESET` word, and any reset of two domains together.
- `schedule_error`, which no sensor timing in these cases reaches.
- I2C with an acknowledging device.
- The four-state run with frames or register traffic.
