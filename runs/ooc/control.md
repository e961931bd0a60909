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
