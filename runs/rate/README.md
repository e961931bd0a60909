# Full-rate runs and netlist smoke

These runs put the whole engine through Verilator at the specification's rates
(`tests/rate/run.sh`, `make rates`) and run a short case on the synthesized netlist
(`tests/top/netlist_smoke.sh`, `make netlist-smoke`). All used the RTL of commit 725a14c, which
is unchanged up to 7e683c5, on the 15-core build machine while its load average stood at 30 to
39, so wall times are about twice the CPU times.

## Bench

The full-rate bench drives `alphard_top` with the SDRAM model behind the
board traces of the SDRAM timing budget and the USB host model of the top-level testbench. Up to
release 2.0 it was a `--timing` bench (`tests/rate/tb_rate.sv` and `tests/rate/rate_sensor.sv`,
now `tests/top/tb_netlist.sv` for the netlist smoke); since the section *Release 2.1 bench* at the
end, its clocks and models run in a C++ main loop. Its sensors send 640 pixels in every 800-clock line at 25.2 MHz, 480
lines a frame, on a trigger every 1,250,000 core clocks (60 Hz, 525 lines). A sensor idles from
the end of its frame until the next trigger, because the 45 blank lines of the top-level
testbench's sensor would still be running when the next trigger comes.

- The three PCLKs start at 25.2 MHz and drift apart to 100 ppm within 50 ms: the reference rises
  to +100 ppm, the narrow view falls to -100 ppm, and the wide view runs from +100 to -100 ppm.
  The specification gives no PCLK tolerance, so 100 ppm is an assumed figure.
- The views arrive up to two rows apart. Start offsets in rows after the nominal row 0, each
  plus the 300 clocks that the top-level testbench also keeps off the row boundaries:

  | Frame | Reference | Narrow | Wide |
  |---|---|---|---|
  | 0 | -1.0 | +1.0 | +0.3 |
  | 1 | +0.2 | -0.9 | +1.1 |
  | 2 | +1.5 | +0.5 | -0.5 |

  Longer runs repeat the three frames in turn.
- The PLL model gives a 13,334 ps core clock, 125 MHz for the SDRAM and 100 MHz for the bridge.
- The host keeps `TXE_N` low half the time in random stretches of 16 clocks on average, so it
  drains 200 MB/s, the budget's assumed figure. Outside a stall the measured ready share was
  49.7 to 50.6% in every frame period.
- Registers are the production set for the case, `FRAME_PERIOD` 1,250,000, `ROW0_DELAY` 4,500,
  `LINE_PERIOD` 2,381, 64 hypotheses.

The output buffer is the output row FIFO, where the specification measures the latency. A row is
in it when its record is committed, which is the clock in which the header, written last, is
complete. The latency of row `y` runs from the PCLK edge on which the engine's input register
samples the last pixel of reference row `y` to that clock. The bench also logs when the row's last
word reaches the host.

Every row record and trailer is compared word for word with the model's, except header word 5.
`tests/rate/rate.py` computes the model's frames once per case and keeps them under
`build/rate/model/`, keyed by the case, the rig and the model sources (4 min 50 s for the three
full frames). A run longer than the case's frame list repeats its frames with the frame number
changed, after the plan has checked that every view stays live in each of them, which is when a
frame's records depend only on its frame number.

## Three full frames

`tests/rate/run.sh rate_full_h480`: production rig, `floor_boxes` scene. **Pass.** Every record of
the three frames matched the model, no row was dropped, and the counters read after each trailer
(7,101 invalid pixels, none degraded, none dropped) matched the model's frame results.

| Frame | Rows | Dropped | Worst latency to the row FIFO | Row | To the host | SDRAM write | SDRAM read | Of 350 MB/s | Data bus busy | Host ready |
|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 480 | 0 | 1,104.3 us | 1 | 1,124.8 us | 56.2 MB/s | 56.2 MB/s | 32% | 22.5% | 50.1% |
| 1 | 480 | 0 | 1,066.2 us | 1 | 1,086.8 us | 56.2 MB/s | 56.2 MB/s | 32% | 22.5% | 50.0% |
| 2 | 480 | 0 | 1,024.9 us | 1 | 1,045.5 us | 60.0 MB/s | 60.0 MB/s | 34% | 24.0% | 50.0% |

The traffic of a frame is taken over the period from its trigger to the next one. The last
period ends with the run, 50 us after the last trailer, and is therefore short. SDRAM traffic is
the data words moved, and "data bus busy" the share of SDRAM clocks that carry one.

The latency is largest at the top of the frame, where the production rig's reach sets the row
delay, and falls along the frame. With the reference 1.0 row early it was 1,104 us at row 1,
961 us at row 50, 447 us at row 300 and 300 us at row 479. The specification's arithmetic gives
1.175 ms for this rig with the reference three rows early, so the measured figure stays below it.

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.3 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
```

## Host stall

A stall holds `TXE_N` high from a trigger for a whole number of frame periods and then releases
it. The bench logs every decision of the frame writer: a frame gets a ring slot at its row 0 or
is dropped whole. A frame dropped whole must have no record at the host, and `DROPPED_FRAMES`
must count it.

Filling the 68-slot ring at full height needs 68 frames, 1.13 s of simulated time, which is
3.3 hours of CPU at the measured speed and about 7 hours at the machine's load. We therefore ran
a full-height stall that the ring drains and an 8-row stall that fills the ring:

| Case | H | Stall | Result |
|---|---|---|---|
| `rate_stall_h480` | 480 | 10 frame periods (166.7 ms) from trigger 1 | 10 frames stored, all 18 frames exact, pass |
| `rate_stall_h8` | 8 | 72 frame periods of 50,000 clocks from trigger 1 | 68 frames stored, frames 69 to 72 dropped whole, all 84 other frames exact, pass |
| `rate_ring_h480` | 480 | 69 frame periods from trigger 1 | stopped at 34 ms, not run |

In `rate_stall_h480` the ring gained one slot per frame during the stall and nothing reached the
host. After the release the stored frames came out oldest first, whole and equal to the model,
and the ring was empty again after five frame periods:

| Frame period | Slots in use at the trigger | SDRAM write | SDRAM read | Of 350 MB/s | Data bus busy | Host took |
|---|---|---|---|---|---|---|
| 0, before the stall | 0 | 56.2 MB/s | 56.2 MB/s | 32% | 22.5% | 56.2 MB/s |
| 1 to 10, stall | 0 to 9 | 56.2 MB/s | 0.0 MB/s | 16% | 11.2% | 0.0 MB/s |
| 11 to 14 | 10, 8, 6, 4 | 56.2 MB/s | 175.4 to 175.8 MB/s | 66% | 46.3% | 175.5 MB/s |
| 15 | 2 | 56.2 MB/s | 140.8 MB/s | 56% | 39.4% | 141.0 MB/s |
| 16 | 0 | 56.2 MB/s | 56.2 MB/s | 32% | 22.5% | 56.2 MB/s |

The highest SDRAM traffic, 231.8 MB/s while the ring drains, is 66% of the 350 MB/s budget. The
host offered 200 MB/s (`TXE_N` low 50.0% of the clocks) but took 175.5 MB/s. The engine samples
`TXE_N` through its I/O register and decides each write on the sampled value, so it loses about
two clocks at the start of every low stretch, which is 12% of the 16-clock mean stretch. The
drain therefore gains 119 MB/s on the writes, not the 144 MB/s of the budget. The latency to the
row FIFO stayed at 1,025 to 1,104 us through the stall, because the frame writer does not wait on
the host.

```
rate_stall_h480: frames 18, exact 18, dropped whole 0, rows dropped 0
rate_stall_h480: worst latency to the output row FIFO 1104.3 us (limit 1500 us), core clock 13334 ps
rate_stall_h480: ring: at most 11 slots in use, 10 frames of the stall stored, 0 frames still in the ring at the end
rate_stall_h480: host stall 166.7 ms over 10 triggers: 10 frames kept whole, 0 dropped whole (frames - to -), 7 of 7 frames after it exact
rate_stall_h480: PASS (0 failures)
```

A slot is 481 pages at any frame height, so the 8-row frames of `rate_stall_h8` fill exactly the
same ring. At most 68 slots were in use, the first frame to find the ring full (frame 69) was
dropped whole with the three after it, and `DROPPED_FRAMES` read 4 and `STICKY` 0x080 after the
stall. After the release the ring drained in 11 frame periods (7.3 ms) while the host read 171 to
175 MB/s of stored records and new frames kept arriving, and the 15 frames after the stall were
exact with their latency back at 269 to 295 us. At 60 frames/s the 68 slots hold 1.13 s.

```
rate_stall_h8: frames 88, exact 84, dropped whole 4, rows dropped 0
rate_stall_h8: ring: at most 68 slots in use, 68 frames of the stall stored, 0 frames still in the ring at the end
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: PASS (0 failures)
```

`rate_ring_h480` fills the ring at full height. It ran at 47 us/s in wall time beside the other
runs and was stopped after 12 minutes at 34 ms, with frames 1 and 2 stored, because it would have
needed about 8 hours. It stays in `make rates` and has not been run to the end.

The case stops one frame period after its last trigger, two frame periods after the release,
while more than 60 frames are still in the ring: draining 68 full frames at the measured 119 MB/s net
of writes takes about 32 frame periods more. The bench then logs that the last trailer did not
come, and the frame that the host was reading at the end has only its first rows. The check
accepts both only when the final traffic line shows slots in use, and every row that did arrive
must match the model in order. Frames with no record at the end must have been given a ring slot.
We tried the rule on copies of a passing `rate_stall_h8` run whose host records were cut after
the fourth row of the third frame read after the release:

| Copy | Result |
|---|---|
| cut, 5 slots in use at the end | pass, the cut frame read in part at the end |
| one data bit changed in the last row read | fail, the row differs from the model |
| the row before the last one read removed | fail, the frame is incomplete |
| the ring empty at the end | fail, no trailer of the last frame |

## Release runs

`make release` at 91495ec (run 6) stopped in the rate bench's build: the
bench logged dropped frames from the frame ring's `frame_dropped` strobe,
which had gone with the lost-frame count (`Can't find definition of
'frame_dropped'`). Commit 00847f5 logs a drop from the writer's frame state
instead, with no RTL change, and `make rates` with the release's three
cases ran again from a clean checkout of 00847f5 (the RTL of 91495ec).
Simulation took 1,176 s, 1,378 s and 6,047 s beside the place-and-route
runs.

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.3 us (limit 1500 us), core clock 13334 ps
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h480: host stall 166.7 ms over 10 triggers: 10 frames kept whole, 0 dropped whole (frames - to -), 7 of 7 frames after it exact
rate: 3 cases in 6752 s, PASS
```

The per-frame figures equal those of the first runs above to 0.3 us of host
latency: 56.2 to 60.0 MB/s each way over the SDRAM (32 to 34% of the
350 MB/s budget), 231.8 MB/s (66%) at most while the ring drains, and a
worst latency of 1,104.3 us at row 1.

The release run at 3deebc5 (run 7), which adds the register on the way
into the IN FIFO, gave the same summary lines for all three cases, with
simulations of 941 s, 1,057 s and 5,111 s:

```
rate_stall_h480: host stall 166.7 ms over 10 triggers: 10 frames kept whole, 0 dropped whole (frames - to -), 7 of 7 frames after it exact
rate_stall_h480: PASS (0 failures)
rate: 3 cases in 6773 s, PASS
```

### Release 1.1

`make release` from a clean checkout of 48ff2c3 ran the three cases with
the bench built without inlining, side by side, in 557 s, 669 s and
3,368 s. Every case passed.

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.3 us (limit 1500 us), core clock 13334 ps
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: drain over frame periods 73 to 81: host offered 200.2 MB/s and took 185.7 MB/s, 1.01 clocks lost per ready stretch besides the turnarounds of 621 register reads
rate_stall_h8: drain net of 23.5 MB/s of writes: 162.2 MB/s, budget 176.5 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h480: host stall 166.7 ms over 10 triggers: 10 frames kept whole, 0 dropped whole (frames - to -), 7 of 7 frames after it exact
rate_stall_h480: drain over frame periods 11 to 13: host offered 199.9 MB/s and took 187.6 MB/s, 0.98 clocks lost per ready stretch besides the turnarounds of 81 register reads
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.3 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
rate: 3 cases in 3514 s, PASS
```

The SDRAM carries 112.4 to 120.1 MB/s at the frame rate (32 to 34%) and
up to 244.1 MB/s (70%) while the ring drains after the stall, where the
host takes 187.3 to 187.8 MB/s against 175.2 MB/s in release 1.0.

## Host drain with one lost clock per ready stretch

In the runs above the host offered 200 MB/s and the engine took 175.5 MB/s.
The link offered a word only after it had seen `usb_txe_n` low through the
input register, so every ready stretch lost its first two clocks, 12% of the
16-clock mean stretch. Since commit deca6d9 the link offers the oldest word in
every other clock while it sees `usb_txe_n` high, and a ready stretch loses
one clock. The interface specification (section IN rate) shows that no link
whose pins pass their I/O registers can lose less, so the host model's
stretches allow 187.5 MB/s. Taking 195 MB/s of 200 MB/s would need ready
stretches of 40 clocks on average.

For a stall case `rate.py check` now reports the drain: the frame periods
from the release to the last trigger that still finds two frames in the
ring, the rates that the host offered and took in them, and the drain net of
the row writes against the budget's, which is the assumed 200 MB/s less the
writes. It also counts the clocks lost per ready stretch and fails above
1.05. Each register read after a trailer turns the bus to the chip and back,
and the ready share of the 9 clocks that this keeps IN words off the bus is
left out of the count. The USB unit testbench measures those 9 clocks with
`usb_txe_n` held low and fails above them. For this the bench logs the host
model's ready stretches with every trigger.

We ran `RATE_BUILD=<own folder> RATE_JOBS=3 tests/rate/run.sh rate_full_h480
rate_stall_h8 rate_stall_h480` with the RTL and bench of deca6d9 while the
machine's load average stood at 14 to 77, and checked the outputs with the
`rate.py` of this record's commit. The figures before are the run 7 outputs
of 3deebc5 under the same check, which fails them only because they lack the
stretch counts.

| Case | RTL | Drain periods | Host offered | Host took | Lost per ready stretch | Net drain | Budget |
|---|---|---|---|---|---|---|---|
| `rate_stall_h8` | 3deebc5 | 73 to 82 | 200.3 MB/s | 173.8 MB/s | not logged | 150.3 MB/s | 176.5 MB/s |
| `rate_stall_h8` | deca6d9 | 73 to 81 | 199.1 MB/s | 184.6 MB/s | 1.01 | 161.1 MB/s | 176.5 MB/s |
| `rate_stall_h480` | 3deebc5 | 11 to 14 | 199.9 MB/s | 175.2 MB/s | not logged | 119.0 MB/s | 143.8 MB/s |
| `rate_stall_h480` | deca6d9 | 11 to 13 | 200.1 MB/s | 187.8 MB/s | 0.99 | 131.5 MB/s | 143.8 MB/s |

The budget is the assumed 200 MB/s less the row writes of the same periods
(56.2 MB/s at full height, 23.5 MB/s for the 8-row frames at 50,000 clocks).
In `rate_stall_h480` the host took 187.6 to 188.1 MB/s in each of frame
periods 11 to 14, and the ring held 10, 8, 6 and 3 frames at their triggers
instead of 10, 8, 6 and 4. Simulation took 875 s, 967 s and 6,148 s.

```
rate_stall_h8: drain over frame periods 73 to 81: host offered 199.1 MB/s and took 184.6 MB/s, 1.01 clocks lost per ready stretch besides the turnarounds of 621 register reads
rate_stall_h8: drain net of 23.5 MB/s of writes: 161.1 MB/s, budget 176.5 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h8: PASS (0 failures)
rate_stall_h480: host stall 166.7 ms over 10 triggers: 10 frames kept whole, 0 dropped whole (frames - to -), 7 of 7 frames after it exact
rate_stall_h480: drain over frame periods 11 to 13: host offered 200.1 MB/s and took 187.8 MB/s, 0.99 clocks lost per ready stretch besides the turnarounds of 90 register reads
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.5 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h480: PASS (0 failures)
rate: 3 cases in 6566 s, PASS
```

`rate_full_h480` passed as before, with all three frames exact, a worst
latency of 1,104.3 us at row 1, and the rows reaching the host 0.3 us
sooner. In `rate_stall_h8` the ring emptied in the tenth frame period after
the release instead of the eleventh.

With the words taken in the drain periods of the new `rate_stall_h8` output
lowered by one per ready stretch, which is what the old link lost, the check
fails:

```
rate_stall_h8: drain over frame periods 73 to 81: host offered 199.1 MB/s and took 172.1 MB/s, 2.01 clocks lost per ready stretch besides the turnarounds of 621 register reads
rate_stall_h8: FAIL the engine lost 2.01 clocks per ready stretch while the ring drained, at most 1.05 expected
```

The net drain stays below the budget in both stall cases, because the
budget's 200 MB/s assumes that the host's ready stretches are long. The
bench of these runs did not
yet have the host model's check for a refusal of one clock (commit 22b95ab),
and neither `rate_ring_h480` nor the netlist smoke was run again.

## Simulation speed

Verilator 5.046, `-O3`, one thread, the C++ at `-O2`, zero delays not scheduled. The speed is
simulated time per CPU second, as Verilator reports it.

| Model | Case | Simulated | Wall | CPU | Speed | Core clocks per CPU second |
|---|---|---|---|---|---|---|
| RTL | `rate_full_h480` | 49 ms | 1,315 s | 580 s | 85 us/s | 6,400 |
| RTL | `rate_stall_h8` | 59 ms | 1,374 s | 641 s | 92 us/s | 6,900 |
| RTL | `rate_stall_h480` | 299 ms | 3,767 s | 2,924 s | 102 us/s | 7,700 |
| netlist | `netlist_smoke_h8` | 1.75 ms | 351 s | 346 s | 5.0 us/s | 380 |

In 150-second trials on the loaded machine the RTL model ran about 25% slower with the C++ at
the default `-Os`, and about twelve times slower with three threads than with one, so the runs
use one thread each and run side by side instead. A profile of the RTL model shows most of the
time in the design's own clocked and combinational code; the sensor, SDRAM and host models and
the timing scheduler take about 5%.

## Netlist smoke

`tests/top/netlist_smoke.sh` synthesizes the top level with `synth_ecp5 -nowidelut`, writes it
with `write_verilog -noattr`, and simulates it with the cell bodies of the yosys ECP5 library
(`cells_sim.v` where yosys installs it) in the full-rate bench, built with `NETLIST` defined, which
removes the bench's internal probes. The case `netlist_smoke_h8` has 8 rows, two frames and all
views live, with `FRAME_PERIOD` 50,000.

| Step | Figure |
|---|---|
| synthesis | 502 s; 32,790 LUT4, 12,800 CCU2C, 58,616 TRELLIS_FF, 165 DP16KD, 121 TRELLIS_DPR16X4, 89 MULT18X18D, 68 TRELLIS_IO, 2 EHXPLLL, 1 ODDRX1F, 6 `$_TBUF_` |
| Verilator build | 2,522 s with two compile jobs |
| run | 351 s for 1.75 ms |
| result | **pass**, both frames word for word equal to the model, counters and final registers as in the RTL run |

```
netlist_smoke_h8: frames 2, exact 2, dropped whole 0, rows dropped 0
netlist_smoke_h8: PASS (0 failures)
```

The earlier attempt did not finish for two reasons.

- **No block RAM.** The ECP5 library of yosys 0.69 declares DP16KD as a black box with its
  parameters and no body. Verilator leaves the outputs of a black box undriven, so every block RAM
  of the netlist read zero: the staged register set, the raw buffers, the cost rows, the SGM row,
  the row FIFO and the SDRAM ring's crossing.
- **Speed.** The netlist model runs at 5.0 us/s, 17 times slower than the RTL model. The old
  smoke case needed more than 2 ms of simulated time (its two frames of 80,000 clocks alone take
  2.1 ms), so more than 7 minutes, against the 3 minutes it was given. The eight-row case with a
  50,000-clock frame period and no I2C commands needs 1.75 ms.

The same netlist and case built without a block RAM body ran to its deadline in 223 s with no
record at the host and no word written to the SDRAM. Every reach table read zero, so `STICKY`
showed a reach error on all three views, and `FRAME_NUMBER` stayed 0:

```
netlist_smoke_h8: FAIL bench: 3121929 no trailer of the last frame by the deadline
netlist_smoke_h8: FAIL frame 0: 0 rows and 0 trailers, expected rows 0 to 7 in order and then the trailer
netlist_smoke_h8: FAIL FRAME_NUMBER 0 at the end, 2 frames
netlist_smoke_h8: FAIL STICKY 007: reach error, lost view, dropped row or schedule error
```

`tests/top/dp16kd.sv` now models the cell for the configurations that the netlist uses (2, 9, 18
and 36-bit words, the same width on both ports, read before write, no output register, no initial
values), and it stops with an error on an output register or a chip-select decode.

The PLL model and unknown values played no part: the netlist's PLL locked and the SDRAM was ready
at 211 us, as in the RTL run, and Verilator simulates two states only.

MULT18X18D keeps the combinational body of `tests/top/mult18x18d.sv`, which is right for this
netlist because no multiplier has a register parameter set. The C++ of the netlist model is built
with `--output-split` and `-O1`. Verilator makes as many compilation units as compile jobs, so
the build took 636 s with all cores in the earlier attempt and 2,522 s with two here.

## Bad input

Each check is seen to fail. With the valid bit of one depth word flipped in the bench output of
the full run, and with one row's commit moved 1.2 ms later:

```
rate_full_h480: FAIL frame 1 row 200: 1 words differ, first word 108: 08660066, expected 08660866
rate_full_h480: FAIL frame 2 row 300: latency 1567.6 us above 1500 us
```

### Build settings

In the trials below a full-height frame period took about 255 s of CPU with every module inlined,
against 196 s (85 us/s) in the runs above at 725a14c. We did not separate the RTL's growth since
then from the machine's load. The SAD and SGM lanes are built from CCU2C carry cells, so every
core clock evaluates each cell of every lane bit by bit. Inlined, the model's code is 9.9 MB and
each core clock runs through most of it. A profile put 42% of the time in the SGM and 36% in the
cost volume, and about 10% in the scheduler and the bench.

We timed builds of the RTL at 814b0e1 on the start of `rate_full_h480`, from the start to the
second trigger (17.1 ms simulated, a 0.46 ms start-up and one frame period), one core per build.
The load average moved between 4 and 87 during the trials and the CPU time of one build by up to
15% with it, so builds are compared only within one trial (runs started together). The times
come from the line that the bench prints and flushes at every trigger.

| Trial | Load | Build | CPU to the second trigger | Frame periods per wall minute |
|---|---|---|---|---|
| A | 41 to 87 | inlined, C++ `-O2` (the old default) | 260 s | 0.19 |
| A | | inlined, C++ `-O3` | 257 s | 0.19 |
| B | 33 | inlined, `-O2` | 257 s | 0.15 |
| B | | not inlined (`--inline-mult 1`), `-O2` | 210 s | 0.17 |
| C | 33 to 42 | not inlined, `-O2` | 205 s | 0.29 |
| C | | not inlined, `-Os` | 218 s | 0.27 |
| C | | not inlined, `-O2`, profile-guided (trained on 4 frames of 8 rows) | 200 s | 0.30 |
| D | 9 | not inlined, `-O2` | 223 s | 0.28 |
| D | | not inlined, `-O3` | 219 s | 0.28 |
| D | | not inlined, `--x-assign fast --x-initial fast` | 219 s | 0.28 |
| E | 5 | not inlined, `-O2` | 194 s | 0.32 |
| E | | not inlined, `--inline-cfuncs 200` | 189 s | 0.33 |
| E | | not inlined, link-time optimization | 196 s | 0.31 |
| F | 4 to 17 | inlined, `-O2` | 253 s | 0.24 |
| F | | not inlined, `-O2` | 193 s | 0.32 |

Without inlining the model's code shrinks to 6.9 MB and the lanes of one module run through
shared code, which cut the CPU time by 18 to 24% against the inlined build in the same trial. No
other setting moved it by more than 5%, within the spread of one build between trials, so
`tests/rate/run.sh` builds with `--inline-mult 1` and otherwise as before. Without DFG
(`-fno-dfg`) the start-up alone took 36 s against 5 s and the trial was stopped.

Threads were far slower. With two or four threads (inlined build) the model did not reach the
first trigger (0.46 ms) within 100 to 240 s at load averages of 15 to 31, where one thread gets
there in 5 to 21 s. Every time step of any of the bench's clocks (core, SDRAM, bridge, oscillator,
three PCLKs and the delayed SDRAM clock, about 16 steps per core clock) waits for all threads,
and on the shared machine one of them is nearly always descheduled. The runs therefore keep one
thread each and run side by side.

At 190 to 220 s of CPU per frame period the ring fill (72 triggers and one frame period of
deadline, 1.2 s simulated) needs 3.9 to 4.5 hours of CPU. It stays under the five hours after
which `tests/rate/run.sh` fails a case only while it gets about 85% of a core. `rate_full_h480`
and `rate_stall_h8` passed with the new build at e42e6da in 568 s and 696 s, with the same summary
lines as at 00847f5:

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.3 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_stall_h8: frames 88, exact 84, dropped whole 4, rows dropped 0
rate_stall_h8: worst latency to the output row FIFO 294.7 us (limit 1500 us), core clock 13334 ps
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: PASS (0 failures)
```

## Full-height ring fill on the release RTL

A first start of `rate_ring_h480` on the RTL of f804318 stopped at trigger
9 of 72 when the shell that started it ended; the bench had reported no
error by then. The run on the release RTL started at 04:22 from a clean
checkout of 48ff2c3 (`RATE_BUILD` outside the checkout), beside the
release run, and reached trigger 37 after 1 hour 55 minutes, about 187 s
of wall time a frame period, so it needs about four hours in all, under
the five hours after which `tests/rate/run.sh` fails a case.

The run ended after 13,288 s of simulation (3.69 hours), failing:

```
rate_ring_h480: plan with 72 frames, model vectors computed in /work/ringrel/build/rate/model/e7fd9ad0c2f84119
rate: vectors and build in 142 s
rate_ring_h480: frames 72, exact 7, dropped whole 2, rows dropped 0
rate_ring_h480: worst latency to the output row FIFO 1104.3 us (limit 1500 us), core clock 13334 ps
rate_ring_h480: ring: at most 68 slots in use, 68 frames of the stall stored, 62 frames still in the ring at the end
rate_ring_h480: host stall 1150.0 ms over 69 triggers: 6 frames kept whole, 1 dropped whole (frames 69 to 69), 0 of 2 frames after it exact
rate_ring_h480: drain over frame periods 70 to 71: host offered 200.1 MB/s and took 187.7 MB/s, 0.98 clocks lost per ready stretch besides the turnarounds of 54 register reads
rate_ring_h480: drain net of 28.1 MB/s of writes: 159.7 MB/s, budget 171.9 MB/s at the assumed 200 MB/s host drain, below the budget
rate_ring_h480: FAIL DROPPED_FRAMES 0, 2 frames dropped whole
rate_ring_h480: FAIL STICKY frame dropped bit 0 with 2 frames dropped
rate_ring_h480: FAIL (2 failures)
rate_ring_h480: simulated in 13288 s
rate: 1 cases in 13432 s, FAIL
```

The ring held 68 full frames and dropped frames 69 and 70 whole, as
planned, but the case ends one frame period after its last trigger with
62 frames still in the ring. `DROPPED_FRAMES` counts a gap in the frame
numbers only when the bridge takes the trailer after it, so the count and
its sticky bit still read 0, and the frames after the stall have not been
read back. The run stays a listed miss; a longer case that drains the
ring (about 32 more frame periods) is the next step.

### The drained case on the replaced build machine

Commit 6f1f636 lets the case wait up to 24 frame periods after its last
trigger, so the bench ends at the last frame's trailer once the ring has
drained (about 13 frame periods at the host's 187.7 MB/s with no new
frames). The RTL is that of 48ff2c3 (`git diff 48ff2c3 -- rtl tests/models
tests/rate` is empty). It was started alone on the replaced build machine
(15 cores of a 2.0 GHz Xeon) and stopped at trigger 25 of 72, after
9,682 s, at 417 ms of simulated time:

| Run | Machine load | Speed | Frame period | Whole case (about 1.45 s) |
|---|---|---|---|---|
| release RTL, first case (above) | release run beside it | 90 us/s | 187 s | 4.5 h |
| release RTL, drained case | four place-and-route runs beside it for 2.5 h, then idle | 43 us/s overall, 40 us/s when idle | 390 s | about 9.4 h |

The bench had logged no error and every trigger on time by then. The
same binary runs at less than half its earlier speed on this machine, so
the drained case cannot finish within the five hours after which
`tests/rate/run.sh` fails a case, and it was stopped rather than left to
time out. A profile of the running bench (`perf record`, 20 s) puts 26% of
the time in the SAD lanes, 31% in the SGM carry chains, 5% in the
parabola units and 19% in the flattened top level and bench, so no single
unit's simulation body would win back the factor of two that is missing.
The full-height ring fill stays a listed miss.

### Profile-guided build

This is the third attempt at the speed, after threads (slower, see Build
settings) and the build settings above. The RTL is that of cfa6400 and
every figure comes from the Verilator model of `tests/rate/run.sh`, built
with the settings of cfa6400 (the base) or of 59f8905 (profile-guided).
Two builds of 59f8905 gave the same binary, byte for byte, because the
training run is deterministic. The build machine now reports 15 virtual
cores of an AMD EPYC under KVM, with 512 KB of L2 per core and 32 MB of
L3, and the base build runs at 73 to 81 us/s on it, about twice the speed
recorded in the section above.
The guest has no hardware counters (`perf stat` gives no instructions or
cycles), so the repeatable figures come from cachegrind instead.

We timed every build on the same stretch of `rate_full_h480`, from the
flushed progress line of trigger 0 to that of trigger 1 (16.67 ms
simulated, rows through the engine, ring and bridge). Each model ran
alone in a directory planned by `tests/rate/rate.py plan`, and the
builds of one round were started together. The load is the one-minute
load average at the start and at the end of a round.

| Round | Load | Build | Speed | Against the base |
|---|---|---|---|---|
| 1 | 6 to 23 | base | 73.4 us/s | |
| 2 | 22 to 23 | base | 77.1 us/s | |
| 2 | | `-march=x86-64-v3` | 75.8 us/s | -2% |
| 3 | 22 to 10 | base | 79.4 us/s | |
| 3 | | profile-guided, trained on the first 180 s (about 10 ms of frame 0) | 86.1 us/s | +8% |
| 4 | 22 to 19 | base | 74.7 us/s | |
| 4 | | profile-guided, trained on 2.7 ms of frame 0 | 78.4 us/s | +5% |
| 4 | | profile-guided (180 s) and `-march=x86-64-v3`, started 2 min later | 77.3 us/s | +3% |
| 5 | 15 to 31 | base | 77.3 us/s | |
| 5 | | profile-guided, trained on 2.7 ms | 75.9 us/s | -2% |
| 6 | 3 to 7 | base | 81.4 us/s | |
| 6 | | 59f8905 (profile-guided, trained on 10 ms) | 91.0 us/s | +12% |
| 7 | 18 to 13 | base | 79.3 us/s | |
| 7 | | 59f8905 | 86.3 us/s | +9% |
| 7 | | C++ at `-O3` | 79.8 us/s | +1% |
| 8 | 12 to 8 | base | 81.4 us/s | |
| 8 | | 59f8905 | 85.2 us/s | +5% |
| 8 | | C++ at `-Os` | 73.8 us/s | -9% |

The gain ranged from -2% to +12% between rounds, so we also ran a
shorter stretch four times in a row, trigger 0 to trigger 1 of the
case cut to a 200,000-clock frame period (2.67 ms simulated), at loads of
20 to 32. Three more rounds tried a trial start-up routine, not kept,
that copies the model's code onto 2 MB pages, because 6.9 MB of code
needs about 1,700 small pages.

| Build | Runs | Mean | Against the base |
|---|---|---|---|
| base | 79.1, 78.0, 79.3, 74.2 us/s | 77.6 us/s | |
| profile-guided, trained 180 s | 85.4, 88.1, 84.6, 91.0 us/s | 87.3 us/s | +12% |
| profile-guided, trained on 2.7 ms (this stretch) | 88.6, 84.8, 84.7, 89.8 us/s | 87.0 us/s | +12% |
| base, second set | 75.3, 71.6, 70.8 us/s | 72.6 us/s | |
| code on 2 MB pages | 73.5, 67.5, 64.3 us/s | 68.4 us/s | -6% |
| profile-guided and code on 2 MB pages | 91.5, 81.3, 69.1 us/s | 80.6 us/s | +11% |

Cachegrind ran the cut case with a 0.8 ms frame period (start-up,
trigger 0 and 0.8 ms of frame 0, 1.31 ms simulated) with a 32 KB level-1
and a 512 KB last-level cache. Both builds wrote the same `bench.out`.

| Build | Instructions | Level-1 instruction misses | Last-level instruction misses |
|---|---|---|---|
| base | 69.17 G | 3.01 G | 2.86 G |
| 59f8905 | 66.80 G | 2.92 G | 2.87 G |

Nearly every instruction fetch that misses level 1 also misses the L2,
so the model streams its code from the L3 at every core clock. The
profile-guided build runs 3.4% fewer instructions and misses level 1
2.9% less often. We put the rest of its gain down to branch prediction
and the layout of the fetched code, which cachegrind does not model. A `perf record` of the base
build (20 s into frame 0) splits the time as follows.

| Part | Share |
|---|---|
| SGM carry chains (`sgm_chain`) | 33.7% |
| SAD lanes (`cost_sad`) | 24.7% |
| engine logic flattened into the top level | 15.8% |
| Verilator's evaluation and trigger code | 11.0% |
| parabola units | 5.1% |
| timing runtime, coroutines and heap | 5.0% |
| rectifiers | 1.1% |
| bench models (sensors, traces, SDRAM, host) | 0.9% |

The 15.8% of the top level is the engine's own logic (aggregation, cost
and winner stages) and not the bench. The SGM lanes do not share code.
Each chain reads its inputs from the parent's arrays at its own index,
so every lane has its own copy of the chain. With `-fno-gate` the
generated C++ grew from 81 MB to 90 MB and was not built.

`tests/rate/run.sh` now compiles the C++ twice. The first build is
instrumented and runs `rate_full_h480` cut to two triggers 750,000
clocks apart (10 ms of frame 0, about 3 minutes), and the second build
is laid out by that profile. The whole build takes 5 to 6.5 minutes with
three jobs. The cases passed with the same summary lines as before
(`RATE_JOBS=3 tests/rate/run.sh rate_stall_h8 rate_full_h480` at
59f8905):

```
rate: vectors and build in 318 s
rate_stall_h8: frames 88, exact 84, dropped whole 4, rows dropped 0
rate_stall_h8: worst latency to the output row FIFO 294.7 us (limit 1500 us), core clock 13334 ps
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: PASS (0 failures)
rate_stall_h8: simulated in 614 s
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.3 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_full_h480: simulated in 545 s
rate: 2 cases in 934 s, PASS
```

Side by side, `rate_full_h480` ran at 91.0 us/s and `rate_stall_h8` at
96.5 us/s over the whole case, at a load average of about 17. A first
build of the same script, before it was committed, passed with the same
lines in 569 s and 649 s. A training run that fails (a plan code the bench
rejects) stops `tests/rate/run.sh` with `rate: FAIL profile-guided build`
and leaves no model.

Other candidates gave nothing or were not timed here:

- `-march=x86-64-v3` was 2% slower alone and added nothing to the
  profile-guided build.
- Code on 2 MB pages was 6% slower, so the page walks of the code are not
  what limits the model.
- `-fno-semantic-interposition` changes nothing, because the model is a
  position-independent executable, whose own functions GCC already treats
  as final.
- C++ at `-O3` was 1% faster, within the spread of a round, and `-Os`
  was 9% slower although it cuts the code only from 6.91 MB to 6.67 MB.
- Link-time optimization and `--x-assign fast --x-initial fast` stayed
  within 5% in the earlier trials and were not repeated, and
  `--x-assign fast` is Verilator's default. `--output-split` changes only
  how the C++ is compiled.
- The bench has no per-clock loop to move onto a change. Its own processes
  take 0.9% and the timing runtime 5%, which holds the coroutine that
  each board trace starts at every change of the SDRAM bus and the delays
  of the sensors and the host model.

Over rounds 6 to 8 the profile-guided build of 59f8905 ran 5 to 12%
faster than the base (85.2 to 91.0 us/s against 79.3 to 81.4 us/s), and
`rate_full_h480` ran at 91.0 us/s over the whole case.

The drained ring fill simulates about 1.45 s, so it needs 80.6 us/s to
end within the five hours after which `tests/rate/run.sh` fails a case.
At 85 to 91 us/s, with load averages up to about 18, it would take 4.4 to
4.7 hours, under the limit by 15 to 35 minutes. The base build needs
4.9 to 5.1 hours at the same loads, on the limit. At the 76 to 78 us/s
that a profile-guided build showed in rounds 4 and 5, with load averages
of 20 to 30, it would take 5.2 to 5.3 hours and fail. The ring fill
itself was not run with this build, and the speed of its stall and
drain periods on this machine is not measured, so the case stays a
listed miss until it has run.

## Release 2.0 (commit d64e132)

`make release` from a clean checkout of commit d64e132 (RTL of 2b53f6e,
70 hypotheses) ran `make rates` with the three release cases beside the
place-and-route seeds and the top-level benches. Build and vectors 1,434
s; the cases ran in 1,585 s, 1,705 s and 7,051 s.

```
rate_full_h480: worst latency to the output row FIFO 1104.5 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_stall_h8: drain over frame periods 73 to 81: host offered 200.2 MB/s and took 185.7 MB/s, 1.01 clocks lost per ready stretch besides the turnarounds of 621 register reads
rate_stall_h8: drain net of 23.5 MB/s of writes: 162.3 MB/s, budget 176.5 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h8: PASS (0 failures)
rate_stall_h480: drain over frame periods 11 to 13: host offered 200.1 MB/s and took 187.8 MB/s, 0.99 clocks lost per ready stretch besides the turnarounds of 90 register reads
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.5 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h480: PASS (0 failures)
rate: 3 cases in 8492 s, PASS
```

Every frame of the three cases is exact (three of `rate_full_h480`, 84 of
88 of `rate_stall_h8` with 4 dropped whole and counted, 18 of
`rate_stall_h480`). The first release run (commit 4ecc1d5, the same RTL)
gave the same summary lines (`rate_stall_h480` in 7,368 s). The host
drain stays below the budget (known issue 1).

## Full-height ring fill at 70 (RTL of 2b53f6e)

`RATE_BUILD=<outside the checkout> RATE_JOBS=3 tests/rate/run.sh
rate_ring_h480` ran on a clean checkout of commit 4ecc1d5 (70 hypotheses,
the RTL of 2b53f6e and the release 2.0 RTL) beside both release 2.0 runs,
with load averages of 5 to 23. The vectors and the profile-guided build
took 833 s. The bench logged no error and every trigger on time up to
trigger 47 of 72 (783.8 ms simulated), where `tests/rate/run.sh` stopped
the case at its five-hour limit, about 44 us/s over the run:

```
[783826436 ns] tb_rate: trigger 47 of 72
rate_ring_h480: FAIL simulation exit 124 after 18000 s
rate: 1 cases in 18833 s, FAIL
```

The stall had not ended, so neither the ring's full state nor its drain
was reached. The full-height ring fill stays a listed miss at 70. The
case needs about 1.45 s simulated, 80.6 us/s over five hours, which this
run did not reach beside the release; the drain's slowdown on the release
1.1 RTL (above) is not explained yet.

## Not run or not checked

- The latency on the netlist: the netlist run has no internal probes.
- Resets, dropped or torn sensor streams at full rate; the top-level testbench covers them on
  short frames.
- PCLK offsets beyond 100 ppm, and any sensor timing other than 800 by 525.
- `rate_ring_h480` with the profile-guided build (see Profile-guided build).

## 70 hypotheses (trial, not the release RTL)

The RTL of place-and-route run 12 (the release RTL with the package at 70
and the winner's delay from the hypothesis count, with the bench's
version check following the package) ran the three release cases with
`"hypotheses": 70` in the case files, against the model of 6f1f636. The
cases took 1,208 s, 1,283 s and 6,983 s side by side.

```
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: PASS (0 failures)
rate_full_h480: frames 3, exact 0, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.4 us (limit 1500 us), core clock 13334 ps
rate_full_h480: FAIL frame 0 row 174: 4 words differ, first word 4: 0000001e, expected 0000001d
rate_full_h480: FAIL frame 0 trailer: 1 words differ, first word 5: 00001c00, expected 00001bfa
rate_full_h480: FAIL frame 0: INVALID, DEGRADED, DROPPED_ROWS = (7168, 0, 0), expected (7162, 0, 0)
rate_stall_h480: host stall 166.7 ms over 10 triggers: 0 frames kept whole, 0 dropped whole (frames - to -), 0 of 7 frames after it exact
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.3 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
```

The 8-row frames match the model. At full height the RTL marks six more
pixels invalid than the model in every frame, in rows 174, 175, 205 and
245, the same pixels in all three frames of `floor_boxes`, so the
mismatch depends on the scene and not on timing. The latency and the
drain figures equal those at 64. The cause was not traced in this run;
the claim logic, whose delay changed, and the range limits at 70 are the
first suspects in the RTL. In the model, a multi-frame run starts from the
reset register set and so computes at 64 hypotheses whatever the case
names, which would also explain a few more pixels invalid in the RTL at
the range limits. The 70-hypothesis image is not bit exact until the
cause is found.

### The same trial against the corrected model

The model's multi-frame session now keeps the case's hypothesis count
(cfa6400, with a model test that fails on the old session). The same
trial RTL (package at 70, winner delay 78, version check 0x0146, cases
with `"hypotheses": 70`) ran `rate_full_h480` and `rate_stall_h8` again
against that model on the build machine, now an AMD EPYC with 15 cores,
beside other jobs (load about 18):

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.4 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: PASS (0 failures)
```

Every full-height frame is now exact, so the six pixels of the earlier
trial were the model's, which had run at 64 hypotheses. `rate_full_h480`
simulated 49 ms in 696 s (71 us/s). `rate_stall_h480` was not run on the
trial RTL.

## Release 2.0 candidate: 70 hypotheses on main

`RATE_JOBS=3 tests/rate/run.sh rate_full_h480 rate_stall_h8 rate_stall_h480`
ran on a clean worktree of commit 6c2968c, whose RTL is that of a8de1f4:
the package at 70, the winner's delay of 78 pixels and the units'
timing changes, before the register file's registered read data of
958003f. The cases take the model's default of 70 hypotheses, and the
bench checks the version word 0x0146 from the package. The profile-guided
build and the vectors took 449 s, and the three cases ran side by side
beside four place-and-route runs and the ring fill.

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.4 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: PASS (0 failures)
rate_stall_h480: frames 18, exact 18, dropped whole 0, rows dropped 0
rate_stall_h480: host stall 166.7 ms over 10 triggers: 10 frames kept whole, 0 dropped whole (frames - to -), 7 of 7 frames after it exact
rate_stall_h480: drain over frame periods 11 to 13: host offered 199.9 MB/s and took 187.6 MB/s, 0.98 clocks lost per ready stretch besides the turnarounds of 81 register reads
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.3 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h480: PASS (0 failures)
rate: 3 cases in 4293 s, PASS
```

| Case | Simulated in | Worst latency | SDRAM at the frame rate |
|---|---|---|---|
| `rate_full_h480` | 613 s | 1,104.4 us (limit 1,500 us) | 112.4 to 120.1 MB/s (32 to 34% of 350 MB/s) |
| `rate_stall_h8` | 726 s | 294.9 us | |
| `rate_stall_h480` | 3,841 s | 1,104.5 us | |

The latency, bandwidth and drain figures equal those at 64 hypotheses,
because the validity delay grows by only 18 clocks and the depth word
does not change. The host drain stays below the budget (known issue 1).
Not run at 70: the full-height ring fill, and any case on the RTL of
958003f.

## 70 hypotheses on the RTL of b11c996

`make rates RATE_CASES="rate_full_h480 rate_stall_h8 rate_stall_h480"
RATE_JOBS=3` on main at b11c996 (frame height registered in the
sequencer, each pushed word registered in the USB link), beside eight
place-and-route runs and the top-level cases. Build and vectors 760 s.

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.5 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: drain over frame periods 73 to 81: host offered 200.2 MB/s and took 185.7 MB/s, 1.01 clocks lost per ready stretch besides the turnarounds of 621 register reads
rate_stall_h8: PASS (0 failures)
rate_stall_h480: frames 18, exact 18, dropped whole 0, rows dropped 0
rate_stall_h480: host stall 166.7 ms over 10 triggers: 10 frames kept whole, 0 dropped whole (frames - to -), 7 of 7 frames after it exact
rate_stall_h480: drain over frame periods 11 to 13: host offered 200.1 MB/s and took 187.8 MB/s, 0.99 clocks lost per ready stretch besides the turnarounds of 90 register reads
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.5 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h480: PASS (0 failures)
rate: 3 cases in 8747 s, PASS
```

The cases took 991, 1,112 and 7,980 s on the loaded machine. The link's
registered buffer write costs no drain: 187.8 MB/s taken of 200.1 offered,
against 187.6 of 199.9 on a8de1f4. The RTL changed again after this run
(IN FIFO skid stage at 2de978f, two-level register reads at 2b53f6e).

## 70 hypotheses on the RTL of 2b53f6e

`RATE_JOBS=3 tests/rate/run.sh rate_full_h480 rate_stall_h8
rate_stall_h480` on main at 2b53f6e (IN FIFO skid stage, two-level
register reads). `rate_full_h480` (1,149 s) and `rate_stall_h8` (1,328 s)
finished, and their checks (`tests/rate/rate.py check`) were run by hand
after `rate_stall_h480` was stopped at trigger 10 of 18 to free its core
for the next RTL:

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.5 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: drain over frame periods 73 to 81: host offered 200.2 MB/s and took 185.7 MB/s, 1.01 clocks lost per ready stretch besides the turnarounds of 621 register reads
rate_stall_h8: PASS (0 failures)
```

## Ring fill on the AMD EPYC build machine (release 1.1 RTL)

`RATE_BUILD=... nice -n -10 tests/rate/run.sh rate_ring_h480` ran on a
worktree of cfa6400, whose RTL, SDRAM and host models and rate bench equal
those of release 1.1 (48ff2c3) apart from the case's drain wait of
6f1f636, with the build of that commit (before the profile-guided build).
The build machine is now a 15-core AMD EPYC. The bench ran beside
other work: two sets of four place-and-route runs, the
rate cases at 70, coverage and two `.ci/run` checks.

| Stretch | Simulated | Wall time | Speed |
|---|---|---|---|
| triggers 1 to 71 (the stall, frames computed every period) | 1,184 ms | 4 h 12 min | 71 to 93 us/s, 78 us/s overall |
| trigger 71 to the limit (the host draining 68 frames) | under 17 ms | 48 min | under 6 us/s |

The bench logged no error and every trigger on time up to trigger 71, and
the host was taking records (the bench's output file grew) when
`tests/rate/run.sh` stopped the case at its five-hour limit:

```
rate_ring_h480: FAIL simulation exit 124 after 18000 s
rate: 1 cases in 18197 s, FAIL
```
 Once the host
drains the ring, the USB host model and the bridge run at every clock and
the bench slows by more than a factor of ten, so the drain of about 13
frame periods alone would need several hours more. The profile-guided
build (third attempt, above) gains 5 to 12% and does not change this. The
full-height ring fill stays a listed miss after three attempts: threads,
the single-thread build without inlining, and the profile-guided build.

## Release 2.1 bench: clocks and models in C++

Verilator refuses `--savable` together with `--timing`, so the full-height
ring fill could not be split at a saved state. Since commit d1d54ea the
Verilator model of the rate bench holds only the RTL of `rtl/files.f`, a
thin top (`tests/rate/tb_rate.sv`) and a bench PLL cell
(`tests/rate/rate_pll.sv`) in place of the simulation body in `rtl/lib`,
which makes its clocks with delays. Clocks, PCLK drift, sensors, board
traces, the SDRAM model, the USB host and the register sequence run in
`tests/rate/rate_main.cpp`, and the model is built without `--timing` and
with `--savable`. The bench writes the same `bench.out`, so `rate.py` is
unchanged apart from the split triggers. The release 2.0 bench stays as
`tests/top/tb_netlist.sv` for the netlist smoke.

Differences from the release 2.0 bench:

- The SDRAM contents are a flat 64 MB array instead of an associative array.
- The host model draws its `TXE_N` stretches from its own generator (same
  bounds, mean 16 clocks), so the ready stretches differ from run to run of
  the two benches, not within one bench.
- The oscillator input is not toggled, because the PLL cell takes its
  clocks from the main loop and nothing else uses it.
- Model outputs that feed only flip-flops (sensor pixels, host pins, SDRAM
  read data) are applied at their time and taken up by the next evaluation.
  The model is evaluated at every rising edge and at the falling edge of
  the read-capture clock, about 8 times a core clock against about 16 time
  steps in the timing bench.

### Speed and profile

A `perf record` of `rate_full_h480` on the new bench (30 s in frame 1)
puts about 95% of the time in the engine's own code (35% in the SAD
lanes, 36% in the SGM chains), 4% in Verilator's evaluation and trigger
code and 0.9% in the bench. The release 2.0 bench had 5% in the timing
runtime and 0.9% in its models, so moving the clocks into C++ gains little.
On the same frame (trigger 0 to trigger 1 of `rate_full_h480` and of
`rate_ring_h480`, both profile-guided, run side by side at load averages
of 20 to 36):

| Bench | Frame 0 (16.67 ms) | Speed per CPU second |
|---|---|---|
| release 2.0 (`--timing`, binary of the release 2.0 ring run) | about 440 s of CPU | 38.9 us/s |
| C++ main loop (d1d54ea) | about 430 s of CPU | 39.4 us/s |

The two benches run at the same speed within the spread of a trial. The
wall-clock speed follows the share of a core that the machine gives each
run: the kernel reported 45% CPU pressure over five minutes during these
runs, and one bench ran at 27 to 45 us/s of wall time beside the others,
against 71 to 93 us/s in the quieter release 1.1 runs.

### The slow drain of release 1.1

We could not reproduce the drain below 6 us/s, so its cause is not found.
What was tried:

- `rate_ring_h8` (new case) has the structure of the ring fill at 8 rows: a
  69-period stall from trigger 1, the ring full at 68 slots, a frame dropped
  whole, and the drain after the last trigger with the 24-period deadline.
  On the release 2.0 binary it ran at 33 us/s of wall time before and after
  the last trigger (about 0.65 ms of simulated time every 20 s in both)
  and passed in 1,612 s (53 ms, 40.7 us per CPU second).
- The drains of `rate_stall_h480` and `rate_stall_h8` never slowed.
- `rate_ring_h8` on the new bench (not profile-guided) passed with the same
  summary, at about 66 us per CPU second from trigger 65 to 71 and about
  80 us per CPU second in the drain after it, where the engine is idle.
- The generated C++ of the release 2.0 bench waits on static triggers
  (`last_trailer`, the host's record count) and reads the associative
  memory with `exists` and `at`, without a copy.
- The associative memory, timed alone with Verilator's `VlAssocArray` and
  filled as the full ring fills it (68 slots of 481 pages, 488 words a
  page, 16.0 million entries, 750 MB), takes 1,056 ns a write and 651 ns a
  read. At the host's 47 words per simulated microsecond that is 31 us of
  CPU per simulated microsecond, against about 25 ms that the engine takes,
  so the memory cannot slow the drain by any measurable amount.

The new bench has neither the associative array nor the timing scheduler,
so whatever the release 1.1 drain met in them is gone. The ring fill below
reaches its drain in its fifth process, where `monitor.log` in the case
folder gives the speed of that phase.

### Cases on the new bench

`RATE_BUILD=<own folder> RATE_JOBS=4 tests/rate/run.sh rate_full_h480
rate_stall_h8 rate_stall_h480` at d1d54ea (RTL of release 2.0, 2b53f6e),
whose main program differed only in how it reads its save and restore
arguments, which these cases do not use. Vectors and the profile-guided
build took 709 s.

| Case | Release 2.0 bench (d64e132 release run) | New bench |
|---|---|---|
| `rate_full_h480` | pass, 1,585 s | pass, 1,375 s (49.4 ms, 35.9 us/s of wall time) |
| `rate_stall_h8` | pass, 1,705 s | pass, 1,506 s (59.1 ms, 39.2 us/s) |
| `rate_stall_h480` | pass, 7,051 s | running: 167.1 ms of about 299 ms after 4,300 s (38.9 us/s), not yet judged |

```
rate_full_h480: frames 3, exact 3, dropped whole 0, rows dropped 0
rate_full_h480: worst latency to the output row FIFO 1104.4 us (limit 1500 us), core clock 13334 ps
rate_full_h480: PASS (0 failures)
rate_stall_h8: host stall 48.0 ms over 72 triggers: 68 frames kept whole, 4 dropped whole (frames 69 to 72), 15 of 15 frames after it exact
rate_stall_h8: drain over frame periods 73 to 81: host offered 200.8 MB/s and took 186.3 MB/s, 1.01 clocks lost per ready stretch besides the turnarounds of 621 register reads
rate_stall_h8: drain net of 23.5 MB/s of writes: 162.9 MB/s, budget 176.5 MB/s at the assumed 200 MB/s host drain, below the budget
rate_stall_h8: PASS (0 failures)
```

The SDRAM traffic of `rate_full_h480` is that of release 2.0 to the
tenth (56.2, 56.2 and 60.0 MB/s each way, 32 to 34% of 350 MB/s). The
worst latency is 0.1 us lower, and the host latency moves by up to 1 us,
because the PCLK edges are rounded to the picosecond in a different order
and the host's ready stretches differ.

### Save and restore

An 8-row case (`rate_stall_h8` cut to 12 frames with a 5-period stall) ran
once whole and once as two processes split at trigger 6. The state file is
67.5 MB (the 64 MB SDRAM array and 0.4 MB of model and bench state), and
the two `bench.out` files are identical byte for byte. `rate_ring_h480`
now names split triggers 18, 36, 54 and 71, so `make rates` runs it as five
processes of at most 18 frame periods each, each under the five-hour
limit; `RATE_SPLIT` overrides the list.

### Bad input

With the expected trigger width of the plan set to 74 clocks in a copy of
the cut case, the new bench logged the width at every trigger and the check
failed; with one header word of row 200 of frame 1 changed in a copy of the
new `rate_full_h480` output, the check failed on that row:

```
probe_sr: FAIL bench: trigger 75 clocks wide, expected 74
rate_full_h480: FAIL frame 1 row 200: header XOR a01208cd, words 0 to 6 give a01200cd
```

The SDRAM model's timing checks and the host model's protocol checks were
then seen to fail in two copies of the bench of commit c1c9ab7, built
without the profile step and run on `rate_stall_h8`. With the model's tRCD
raised from 15 to 25 ns the model stopped at the first column command
that the controller issues 15 ns after its row activation, and with the host expecting byte
enables 7 instead of F every IN word was refused, no register read was
answered and the check failed:

```
%Fatal: sdram_model: tRCD at 796911.2 ns (cycle 99613)
11325000 host: byte enables f on an IN word
rate_stall_h8: FAIL (799 failures)
```

### Full-height ring fill on the new bench

`RATE_BUILD=<own folder> RATE_JOBS=2 RATE_SPLIT="18 36 54 71"
tests/rate/run.sh rate_ring_h480` started at d1d54ea (RTL of release 2.0)
beside the three cases above. The profile-guided build took 1,071 s. The
first process reached trigger 2 (33.8 ms) after 15 minutes and trigger 6
(100.5 ms) after 43 minutes, 38.8 us/s of wall time at about 96% of a core
(40 us per CPU second). At that speed each of the five processes needs 2.2
to 2.6 hours and the whole case (about 1.5 s simulated) about 11 hours. The
case has not finished at the time of this record and is not judged here.
It was stopped at trigger 8 of 72 (133.8 ms) at 20:20, with no bench
error, when the RTL moved on.

### Release 2.1 candidate (commit c1c9ab7)

`make rates` in the `make release` of c1c9ab7 ran the three short cases on
the C++ bench side by side with the release's other targets:

| Case | Result | Wall time | Release 2.0 (timing bench) |
|---|---|---|---|
| `rate_full_h480` | pass, 3 frames exact, worst latency 1,104.4 us | 972 s | 1,104.5 us, 1,585 s |
| `rate_stall_h8` | pass, 68 frames kept, 4 dropped whole and counted, 15 after it exact, host took 186.3 of 200.8 MB/s | 1,054 s | 1,705 s |
| `rate_stall_h480` | pass, 10 frames kept, 7 after exact, host took 187.8 of 200.1 MB/s, 131.6 MB/s net against 143.8 | 5,956 s | 187.8 MB/s, 7,051 s |

```
rate_full_h480: worst latency to the output row FIFO 1104.4 us (limit 1500 us), core clock 13334 ps
rate_stall_h480: drain over frame periods 11 to 13: host offered 200.1 MB/s and took 187.8 MB/s, 0.99 clocks lost per ready stretch besides the turnarounds of 90 register reads
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.6 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
```

The ring fill ran beside the release from commit 98d27f6, whose RTL,
benches and cases are those of c1c9ab7:
`RATE_BUILD=<own folder> RATE_JOBS=4 tests/rate/run.sh rate_ring_h480`.
The build took 694 s. The first process saved its state at trigger 18
(283.8 ms) after about 1 h 40 min, the second restored it and went on, and
at 23:22 the case stood at trigger 28 of 72 (467.1 ms), still in the stall
and with no bench error, at about 47 us of simulated time per second.
At that speed the five processes need about 9 hours, so the case had not
finished, and it is not judged, when this record was written. The slow
drain of release 1.1 has therefore still not been reached on the new
bench. The bench spends 95% of its time in the engine's RTL, which the case
keeps, so the next attempt is the same chain of five processes left to run
to its end.


### Release run of commit ba7a74b

`make rates` in the `make release` of ba7a74b (the four mends of the faults
found at the pins of dbc1e8b and the closure fixes) ran the three short
cases on the C++ bench beside the release's other targets; the build took
1,264 s.

| Case | Result | Wall time |
|---|---|---|
| `rate_full_h480` | pass, 3 frames exact, worst latency 1,104.4 us | 828 s |
| `rate_stall_h8` | pass, 84 of 88 frames exact, 4 dropped whole (frames 69 to 72) and counted, 15 after it exact, host took 186.3 of 200.8 MB/s | 894 s |
| `rate_stall_h480` | pass, 10 frames kept, 7 after exact, host took 187.8 of 200.1 MB/s, 131.6 MB/s net against 143.8 | 5,224 s |

```
rate_stall_h480: drain net of 56.2 MB/s of writes: 131.6 MB/s, budget 143.8 MB/s at the assumed 200 MB/s host drain, below the budget
rate: 3 cases in 6494 s, PASS
```

The figures equal those of the release 2.1 candidate. The ring fill
(`rate_ring_h480`) was not run on this RTL.
