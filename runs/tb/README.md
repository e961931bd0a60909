# Top-level testbench runs

These runs are the Verilator testbench of the whole engine against the Python model
(`tests/top/run.sh`), its line coverage (`tests/top/coverage.sh`), the four-state run in Icarus
(`tests/top/xcheck.sh`) and the smoke case on the synthesized netlist
(`tests/top/netlist_smoke.sh`). All were run on the 15-core build machine with the RTL of
`rtl/files.f` as it stood at the top-level commit "Top level: clocks, resets, I/O registers and the
full unit chain" and the commits after it up to the PLL model that honours its reset.

## CI cases

`tests/top/run.sh` with no arguments: 107 s to build, the six cases side by side, 187 s in total
against the 8-minute budget.

| Case | H | Frames | Simulated | Result |
|---|---|---|---|---|
| `top_smoke_h16` | 16 | 2 | 32 s | pass, 34 records word for word |
| `top_drop_h24` | 24 | 3 | 47 s | pass |
| `top_skew_h24` | 24 | 4 | 63 s | pass |
| `top_commit_h16` | 16 | 4 | 50 s | pass |
| `top_sdram_reset_h16` | 16 | 4 | 75 s | **fail**, rows lost without a count (below) |
| `top_resets_h16` | 16 | 5 | 54 s | pass |

Every exact frame matched the model in every word but header word 5, and the counters read after
every trailer matched the model's frame results. Row 0 of every view completed within 5 clocks of
the clock the bench aims for (`K` lines of `bench.out`).

## Rows lost in an sdram reset are not counted

An sdram reset while a row record sits in the output row FIFO, or is on its way into the SDRAM,
loses that row. The row packer has already counted it as written, so the trailer arrives with
bit 20 clear and `DROPPED_ROWS` reads 0, although the host never receives the row. The engine
specification ("Resets") requires rows that arrive during the reset to be dropped, counted and the
frame marked torn, and the interface specification ("Row header and trailer") treats a trailer with
bit 20 clear as a complete frame.

```
note: frame 1: 15 rows arrived, trailer 16 written, 0 dropped
FAIL: frame 1: trailer counts 16 rows written, 15 arrived
note: frame 2: 14 rows arrived, trailer 15 written, 1 dropped
FAIL: frame 2: trailer counts 15 rows written, 14 arrived
```

In frame 1 the reset hit while row 5 was being written (row 5 lost, nothing counted). In frame 2
it hit as row 8 began: row 8 was dropped and counted as it should be, and row 7, complete in the
row FIFO, was lost uncounted. The rows that did arrive were word for word equal to the model
apart from their drop fields, and frame 3 was exact. This stays open; the case fails until the
row FIFO flush is counted as a drop or the row is kept.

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

The lost row 4 of frame 3 is allowed by the specification's reset table ("host packets in flight
are lost"), but its trailer arrives with bit 20 clear, so the host cannot tell that frame from a
complete one. The specification should say whether a usb reset marks the frame.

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
- Host stalls long enough to fill the ring, so `DROPPED_FRAMES` and a dropped frame stay untested.
- A core and a usb reset in one `SOFT_RESET` word, and any reset of two domains together.
- `schedule_error`, which no sensor timing in these cases reaches.
- I2C with an acknowledging device.
- The four-state run with frames or register traffic.
