# Out-of-context timing of the frame control

We synthesized the sequencer, the register file and one sensor capture alone and placed each
out of context with the static placer. The sequencer and the register file were aimed at
100 MHz (core 75 MHz). The sensor capture was aimed at 34 MHz (sensor 25.2 MHz), which also
reports its core side. Each unit was run as

```
yosys -p 'read_slang rtl/alphard_pkg.sv <rtl/lib files> rtl/<unit>.sv --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json <unit>.json --freq <100 or 34> --placer static --report <unit>_report.json --timing-allow-fail
```

with yosys 0.69 and nextpnr-ecp5 0.11.1, the default seed, under `build/control/ooc/`.

## Results

| Unit | Clock | Target | Fmax | LUT4 | CCU2C | FF | EBR | MULT18 | LUT RAM |
|---|---|---|---|---|---|---|---|---|---|
| `sequencer` | core | 100 MHz | 107.04 MHz | 743 | 315 | 416 | 0 | 0 | 0 |
| `regfile` | core | 100 MHz | 115.39 MHz | 693 | 47 | 3,666 | 5 | 0 | 0 |
| `sensor_capture` | pclk | 34 MHz | 256.02 MHz | 140 | 34 | 178 | 0 | 0 | 4 DPR16X4 |
| `sensor_capture` | core | 34 MHz run | 174.19 MHz | | | | | | |
| `i2c_master` | core | synthesis only | | 81 | 3 | 63 | 0 | 0 | 0 |

The capture figures are for one view, and the image has three. Placed, the sequencer takes
1,559 TRELLIS_COMB and the register file 825.

```
sequencer:      Info: Max frequency for clock 'clk': 107.04 MHz (PASS at 100.00 MHz)
regfile:        Info: Max frequency for clock 'clk': 115.39 MHz (PASS at 100.00 MHz)
sensor_capture: Info: Max frequency for clock 'pclk': 256.02 MHz (PASS at 34.00 MHz)
sensor_capture: Info: Max frequency for clock  'clk': 174.19 MHz (PASS at 34.00 MHz)
```

The sequencer's worst path runs from `nominal_row` through the lag comparison of a view to
the enable of its kept row count (9.34 ns). The register file's worst path starts at the
unregistered output of a staging reach EBR (4.85 ns clock to output) and ends at `bus_rdata`
(8.67 ns).

## What changed on the way

The first sequencer computed `N(0)` from nine multiples of the line period in parallel. Yosys
built four of them in MULT18 blocks, and the registered multiples and differences took 480
flip-flops. We replaced them with at most nine subtractions between the copy and the frame
start, which moved the frame start to 12 clocks after the due clock.

The first register file wrote the staged scalars through a mask chosen by the run-time index,
so no masked bit was removed and the mask became a ROM. It also read the scalars through a
70-way multiplexer. Writing each scalar with its constant mask, and answering reads from a RAM
copy of the staged scalars, removed most of the logic but cost one EBR. The readback mask was
then still computed from the index with a modulo by 18, which made a divider and failed at
73.08 MHz. The mask is now decoded from the address in the decode clock.

| Unit, step | LUT4 | CCU2C | FF | EBR | MULT18 | Fmax |
|---|---|---|---|---|---|---|
| sequencer, parallel multiples | 1,053 | 411 | 750 | 0 | 4 | not placed |
| sequencer, subtraction | 743 | 315 | 416 | 0 | 0 | 107.04 MHz |
| regfile, first | 2,438 | 61 | 4,249 | 4 | 1 | not placed |
| regfile, constant masks | 1,956 | 43 | 3,586 | 4 | 0 | not placed |
| regfile, readback RAM | 698 | 66 | 3,659 | 5 | 0 | 73.08 MHz |
| regfile, mask from the address | 693 | 47 | 3,666 | 5 | 0 | 115.39 MHz |

## Not checked

Only one seed was run per unit, and no run placed the units together or in the full image.
The register file's active outputs fan out to the rectifiers and the pair units, which an
out-of-context run does not see. The timer does not cover the crossings of the capture. They
use the `rtl/lib` modules and are listed in the frame control note.

## Register file at the release RTL

The register file enables each scalar staging register with a registered
one-hot hit and one common go (commit 0fa71d9), after run 4 of the full
device failed on the decoded write enable. `scripts/ooc.sh regfile 100
<seed> rtl/alphard_pkg.sv rtl/regfile.sv` at commit 91495ec:

| Seed | TRELLIS_COMB | FF | EBR | Fmax |
|---|---|---|---|---|
| 1 | 902 | 3,754 | 5 | 105.61 MHz |
| 2 | 902 | 3,754 | 5 | 107.89 MHz |

Both seeds end in the register read-back, from the staging RAM output
(4.85 ns clock to output, no output register) through the read multiplexer
into `bus_rdata`. That path serves only register reads and meets 100 MHz
with 0.5 ns to spare, so it was left as it is.

## Sequencer at 70 hypotheses

The sequencer does not depend on the hypothesis count, but it was placed
again with a package copy at `NUM_HYPOTHESES = 70`, as every unit was:

    scripts/ooc.sh sequencer 100 <seed> <package copy> rtl/lib/*.sv rtl/sequencer.sv

At cfa6400 both seeds missed 100 MHz by a few hundredths of a nanosecond.
The worst path ran from `nominal_row` through the 12-bit comparison
`N >= s + D(s)` into `slot_go`, which enables the slot counters, the view
states and the usable row history:

```
clk-to-q  0.46  0.46 Source nominal_row_TRELLIS_FF_Q.Q
...                  rtl/sequencer.sv:207 (slot_go)
setup     0.00 10.05 Source rows_present_..._TRELLIS_FF_Q_1.CE
3.46 ns logic, 6.57 ns routing
```

Commit 1509aa1 registers the comparison. It is formed from the next value
of `nominal_row`, so the flag is never a clock late, but it needs one clock
after `slot_target` is written, and the fetch waits for it (six clocks
instead of five). The lead and lag limits `N + 3` and `N - 3` and the two
start tests of a waiting view are registered from the next `nominal_row` in
the same way. The next worst path is then the view state of a live view,
from a comparison of `C_v` to the enable of `usable_rows` (9.67 ns on seed
1, 2.56 ns of logic).

| Seed | Commit | Fmax | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|
| 1 | cfa6400 | 99.55 MHz | 1,519 | 479 | 0 |
| 2 | cfa6400 | 99.50 MHz | 1,519 | 479 | 0 |
| 1 | 1509aa1 | 103.38 MHz | 1,545 | 505 | 0 |
| 2 | 1509aa1 | 107.46 MHz | 1,545 | 505 | 0 |
| 3 | 1509aa1 | 111.72 MHz | 1,545 | 505 | 0 |
| 4 | 1509aa1 | 106.61 MHz | 1,545 | 505 | 0 |

The longer fetch fits the schedule for the reasons in the frame control
note. Every slot after slot 0 waits 2,160 clocks, and slot 0 waits for
`N >= D(0) >= 5`, at least four line periods. No bench case reaches the
point where the fetch sets the start of a slot. A copy of the sequencer
with a monitor, run in `tests/unit/sequencer/run.sh`, saw no slot start in
the first clock of `reach_ready` and no clock in which only the fetch held
a slot back, and slot 0 started more than 28,000 clocks after its fetch.
Every top-level case uses `ROW0_DELAY` = 12,000, far above the 480 clocks
below which slot 0 can wait for the copy sweep. The sequencer bench passed
with the package at 64 and at 70 (15 frames, 0 errors).

Seed 1 keeps 0.33 ns of margin, so seeds 3 and 4 were run as well. The
live view's loss test was not pipelined.
