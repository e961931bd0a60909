# Hold and crossing checks on routed units

nextpnr 0.11.1 times only setup inside one clock, so hold and every path
between two clocks are checked by `scripts/sta_hold.py` and
`scripts/cdc_report.py` from the routed netlist (`--write`) and the SDF
(`--sdf`) of the same run. Both scripts exit 1 on a failed check and 2 when
they cannot run (an SDF line they do not read, a netlist cell they do not
know, a net without an interconnect delay, a clock without a period).

## What was run

The full design has not been routed with an SDF. The integration netlist of
the working tree at the time failed in packing:

```
ERROR: Failed to pack flipflop 'sensor0_trigger_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
ERROR: Packing design failed.
```

The three trigger output registers carry the same value, so yosys merges
them into one flip-flop that cannot sit in three I/O cells. The next
integration netlist packs, and its place and route with `--sdf` (seed 1,
into `build/sta/full.sdf` and `build/sta/full_routed.json`) had not finished
when this record was written. After 100 minutes the router still had
41,593 overused wires and was slowing down:

```
Info:     410000 |    77141     320801 |  435   565 |     41593|       6.43    3861.15|
``` No unit had been
routed with an SDF either, so we routed five of the unit owners' netlists
out of context, seed 1, static placer, into `build/sta/ooc/`:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json UNIT.json \
  --freq MHZ --placer static --seed 1 --sdf UNIT.sdf --write UNIT_routed.json \
  --report UNIT_report.json --timing-allow-fail
python3 scripts/sta_hold.py UNIT_routed.json UNIT.sdf
python3 scripts/cdc_report.py UNIT_routed.json UNIT.sdf rtl --clock pclk=25.2 --clock clk=75
```

The crossing report was given the real clock frequencies (sensor 25.2 MHz,
core 75 MHz, usb 100 MHz, sdram 125 MHz), not the out-of-context targets.

| Run | Unit | Target | Hold paths | Worst hold slack | Crossing paths | Crossings |
|---|---|---|---|---|---|---|
| A | `sensor_capture` | 100 MHz | 358 | 0.294 ns | 29 | PASS |
| B | `usb_bridge` | 133 MHz | 1,094 | 0.294 ns | 225 | PASS |
| C | `row_fifo` | 167 MHz | 496 | 0.294 ns | 34 | PASS |
| D | `regfile` | 100 MHz | 7,030 | 0.294 ns | one clock | |
| E | `sgm` | 100 MHz | 15,688 | 0.294 ns | one clock | |

Some lines of the crossing report of run C:

```
kind        instance                                 from -> to                   bits  max ns skew ns bound ns slack ns
async_fifo  lengths.rd_gray_meta                     sdram_clk -> core_clk           5   1.127   0.281    8.000    7.719
async_fifo  lengths.wr_gray_meta                     core_clk -> sdram_clk           5   1.061   0.346   13.333   12.987
gray_sync   read_return.gray_meta                    sdram_clk -> core_clk          12   1.166   0.460    8.000    7.540
reset_sync  read_return.src_into_dst.stages          sdram_clk -> core_clk           3   1.628       -   13.333   11.349
async_fifo word        lengths                             core_clk -> sdram_clk           9   0.945   16.000   15.055
```

The worst hold path is the same in every run: a flip-flop into the M input
of its neighbour in the same slice, 0.379 ns clock to Q and 0.283 ns of
route against 0.268 ns of hold, less the 0.1 ns skew margin.

## Findings

The two-clock test design first read the FIFO free count of the write side
in the read domain. The crossing report failed it with 40 unsynchronized
paths into five bits of `count_seen`, and the count was moved to the write
side. The eight paths of the deliberate raw crossing remain in the
`RAW_CROSSING=1` variant.

| Two-clock test design, `RAW_CROSSING=1` | Unsynchronized paths | Result |
|---|---|---|
| free count read in the read domain | 40 + 8 | FAIL |
| free count used in the write domain | 8 | FAIL |
| same, `RAW_CROSSING=0` | 0 | PASS |

yosys merges reset bridges with the same clock and input, and ABC renames
some synchronizer stages (the second stage of a merged bridge lost both its
name and its `async_reg`). The crossing report therefore takes the module of
a flip-flop from its `src` attribute and accepts a flip-flop as a stage when
its whole `always_ff` block assigns only `async_reg` registers, naming it
after the stage in front of it.

The PLL0 lock bit is read into the status word without a synchronizer
(`regfile`, `A_STATUS`). It is not a register path, so the report cannot see
it, and it is listed in the clock plan.

## Speed

A netlist of 17 copies of the routed `regfile` (62,322 flip-flops, 14,025
LUT cells, 63 MB of SDF) took 43 s and 0.9 GB in `sta_hold.py`. The routed SGM (12,007 flip-flops,
21,667 LUT cells) took 17 s and 0.4 GB.

## Not checked

- The full design, so every crossing of the SDRAM ring, the soft resets and
  the top-level reset bridges (marked "not yet run" in the clock plan).
- The phase-related paths between `clk_sdram` and `clk_capture`. The ring
  cannot be routed out of context, because its I/O registers need pins. The
  scripts time them only on hand-written netlists in the tests.
- Reset bridges whose input is a unit port. Out of context the port has no
  launching register.
- Clock skew and PLL phase error are covered only by the 0.1 ns margin.
