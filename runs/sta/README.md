# Hold, crossing and interface checks on routed designs

nextpnr 0.11.1 times only setup inside one clock, so three scripts check
the rest from the routed netlist (`--write`) and the SDF (`--sdf`) of one
run. `make sta PNR=folder` runs all three and keeps the reports in
`build/sta/<folder>`. Each script exits 1 on a failed check and 2 when it
cannot run (an SDF line it does not read, a triple out of min:typ:max
order, a cell it does not know, a clock pin without a routed wire, a
missing port).

| Script | Checks |
|---|---|
| `scripts/sta_hold.py` | hold on every same-clock path and between the two phase-related PLL0 outputs |
| `scripts/cdc_report.py` | every path between clocks: synchronized, bounded, and listed in the crossing table of the clock plan |
| `scripts/io_budget.py` | sensor, SDRAM and bridge budgets from the routed I/O delays |

## What the SDF holds

- Cell arcs and checks of the slices, block RAM and multipliers, and
  routed fabric nets, each as a min:typ:max triple whose minimum and
  maximum are the Trellis figures times 1.1 (the nextpnr importer's
  uplift, applied to the minimum too).
- The dedicated routes into the clock buffers: 250 ps from a clock pin,
  150 ps from a PLL output, both five or three pips at the importer's
  flat 50 ps, and the PLL feedback routes.
- Zero for every net below a DCC, because nextpnr gives nets it marks
  global no delay. The routed netlist still lists their pips in its
  ROUTING attribute, minus the spine and branch links that the database
  lacks.
- Fixed figures for the I/O logic (500 ps clock to input register, 100 ps
  setup) and nothing for the I/O buffers.

The hold check rebuilds every clock path below the DCC from ROUTING at
50 ps a pip, gives single-valued clock delays the 5% quantile of the
routed nets' min/max ratio as their early figure (0.641 on run 2),
credits back the shared part of launch and capture clocks, divides
routed minimum wire delays by 1.1, and widens the I/O logic figures to
cover the Trellis ones. The budgets add the Trellis I/O buffer and I/O
register arcs. The derivation is in the clock and reset plan, section
Hold.

## Run 2, seed 1 (netlist of commit dd86e3b)

The routed results of run 2, seed 1 (router1, the only seed of run 2 that
finished) were checked with the scripts of commit 3e0d146:

```
make sta PNR=/var/cache/alphard-build/integ3/pnr1 STA_OUT=build/sta/run2
hold:      RESULT: PASS
crossings: RESULT: FAIL
budgets:   RESULT: FAIL
```

Hold, before and after the routed clock arrivals:

| Check | Paths | Worst slack | Worst path |
|---|---|---|---|
| zero skew, flat 0.1 ns margin | 92,085 | 0.128 ns | flip-flop into a block RAM data input |
| routed clock tree, shared path credited | 92,085 | 0.245 ns | the same path |

```
clock                      pins earliest ns latest ns spread ns
clk_core                  57231       0.256     0.486     0.230
 1. slack   0.245 ns  clk_core -> clk_core  launch clock 0.316, capture clock 0.400,
    shared-path credit 0.108, hold 0.228
83385 paths have launch and capture clocks apart below a spine or branch wire that the
model gives no delay; the worst has 0.245 ns
```

The block RAM clock pin is one pip shorter than a slice clock pin, so the
model puts its clock earlier. Between two slice flip-flops the derived
skew is 0 in one slice, 0.044 ns on one branch, 0.062 ns on one spine,
0.080 ns in one quadrant and 0.098 ns across quadrants. Every clock domain
passes, the worst being `clk_core` at 0.245 ns and the others at 0.300 ns
or more.

The crossing report found 441 paths between asynchronous clocks, all
synchronized and inside their bounds, the smallest slack 3.844 ns
(`ring.rows.lengths.wr_into_rd`, core to sdram). It fails against the
crossing table because the table follows the current RTL: commit dd86e3b
counted dropped frames through a `gray_sync` (`ring.dropped_into_core`),
which the later RTL replaced by the two `pulse_sync` of the table, and it
had no core reset tree. The report therefore names one crossing missing
from the table and three rows not found.
Its first comparison also found four table faults, fixed in the table:
the ring's FIFO read pointer runs usb to sdram as well, the async FIFO
reset bridges of `ring.rows.lengths` and `ring.to_usb.crossing` were not
listed, and yosys merges `ring.ring.core_into_sdram` with the row FIFO's
bridge. The phase-related transfers between `clk_sdram` and `clk_capture`
have 1.363 ns of setup and 2.269 ns of hold slack.

Budgets, worst slack per interface:

| Interface | Worst slack | Path |
|---|---|---|
| sensor 0, 1, 2 | 9.366 ns | setup at the rising PCLK edge |
| SDRAM | 0.285 ns | read capture hold |
| bridge | **-2.595 ns** | input hold |

The bridge budget fails because PLL1's feedback is routed from its output
ahead of the clock buffer, so the global network insertion reaches the
I/O registers uncancelled. With the assumed 0 to 3.0 ns of insertion
beyond the routed model, input hold fails by 2.6 ns and output setup by
0.06 ns; input hold holds for up to 0.405 ns. The unit notes give the
budgets in full (*USB FIFO bridge*, *SDRAM frame ring* and *Frame
control*, each in its interface timing budget section).

The clock plan still gave `clk_capture` 4.0 ns of phase; the RTL and the
routed netlist have 2.0 ns (CPHASE 6, FPHASE 4), and the plan now says so.

## Run 3, seed 2 (netlist of commit b7bc83c)

Seed 2 was the first of run 3 to finish routing (router1, setup not met:
core 67.21 MHz, sdram 103.75 MHz, usb 99.10 MHz). The same command on its
folder:

```
make sta PNR=/var/cache/alphard-build/run3/pnr/seed2 STA_OUT=build/sta/run3-seed2
hold:      RESULT: PASS
crossings: RESULT: FAIL
budgets:   RESULT: FAIL
```

| Check | Run 2, seed 1 | Run 3, seed 2 |
|---|---|---|
| hold paths, worst slack | 92,085, 0.245 ns | 91,988, 0.245 ns |
| crossing paths, smallest bound slack | 441, 3.844 ns | 443, 3.934 ns |
| phase-related setup, hold slack | 1.363 ns, 2.269 ns | 1.003 ns, 2.177 ns |
| crossings missing from the table, rows not found | 1, 3 (older RTL) | 0, 0 |
| sensor, SDRAM, bridge worst budget slack | 9.366, 0.285, -2.595 ns | 9.365, 0.285, -2.595 ns |

The crossing report above named two crossings missing from the
table, the reset bridges inside `ring.usb_drop_into_core`, which the
table did not list. With them added (and the bridges of
`ring_drop_into_core`, which yosys merges into the ring's others) the
report, run again on the same folder, passes: 443 paths, all synchronized and bounded, every one in the
table and every row found. The crossing table of the clock plan now
carries the routed figures of this run. The core reset tree leaves
(`reset_copy`) are new since run 2 and are checked as reset bridges.

The budgets do not change: the model gives the I/O cells the same figures
on every seed, and nextpnr again routed PLL1's feedback through the fabric
ahead of the clock buffer (0.640 to 0.786 ns).

## Bridge clock feedback (test design, commit 59394aa)

Runs 2 and 3 failed the bridge budget because nextpnr routed PLL1's
feedback from its output ahead of the clock buffer it had inserted. The
top level now places the buffer itself (a DCCA) and takes CLKFB from its
output. We routed PLL1 and the bridge pins alone on their real sites
(`tests/sta/bridge_clock.sv`, seed 1) in both forms and followed CLKFB
back through the ROUTING attribute:

```
without the buffer: X125/Y4/CLKFB_PLL <- CLKFB <- JCLKFB3 <- X125/Y5/JCLK0 <- V00B0000 <- V02S0001 <- X125/Y4/JF0 <- JCLKOP_PLL
with the buffer:    X125/Y4/CLKFB_PLL <- CLKFB <- JCLKFB3 <- X125/Y5/JCLK0 <- G_HPBX0000
```

The route with the buffer was the same on seeds 1, 2 and 3, and the
bitstream packs. `scripts/io_budget.py` now follows such a feedback
through the rebuilt clock tree and replaces the assumed insertion by the
assumed branch skew:

```
bridge PLL pll1: pin to PLL input 1.118 to 1.305 ns, feedback 0.357 to 0.550 ns through the clock tree, unmodelled skew between the feedback and the I/O registers -0.500 to 0.500 ns
clock pin to I/O registers 0.760 to 1.498 ns routed
  input hold                                 -0.378 ns   chip output + trace + pad to register - (trace + clock in + insertion + hold)
                                           holds for an unmodelled skew between the feedback and the I/O registers up to 0.122 ns
```

| Path | Without the buffer | With the buffer |
|---|---|---|
| input setup | 1.940 ns | 1.676 ns |
| input hold | -2.595 ns | -0.378 ns |
| output setup | -0.057 ns | 2.160 ns |
| output hold | 4.436 ns | 4.172 ns |
| bus release | 2.254 ns | 4.471 ns |

Without the buffer the test design gives run 2's input hold and output
setup to the picosecond. Input hold still fails at the assumed 0.5 ns
skew. The unit notes give the remaining options (*USB FIFO bridge*,
section Interface timing budget).

## Full device with the buffer (RTL of commit c3e1735, seed 2)

The full device was placed and routed with the buffer (seed 2; seed 1
was stopped after about 25 minutes of routing with 113,000 arcs still
over capacity) and checked with the scripts of commit 94b5b58:

```
make sta PNR=build/pnr/seed2 STA_OUT=build/sta/seed2
hold:      RESULT: PASS
crossings: RESULT: FAIL
budgets:   RESULT: FAIL
```

nextpnr routed CLKFB from the branch of global 6 in the tile below the
PLL (`X125/Y5/G_HPBX0600`, then `JCLK0`, `JCLKFB3`, `CLKFB`), as in the
test design:

```
bridge PLL pll1: pin to PLL input 1.116 to 1.305 ns, feedback 0.351 to 0.550 ns through the clock tree, unmodelled skew between the feedback and the I/O registers -0.500 to 0.500 ns
clock pin to I/O registers 0.753 to 1.504 ns routed
  input hold                                 -0.384 ns   chip output + trace + pad to register - (trace + clock in + insertion + hold)
                                           holds for an unmodelled skew between the feedback and the I/O registers up to 0.116 ns
```

| Check | Run 3, seed 2 | Buffered, seed 2 |
|---|---|---|
| hold paths, worst slack | 91,988, 0.245 ns | 94,100, 0.245 ns |
| crossing paths | 443 | 459 |
| crossings missing from the table, rows not found | 0, 0 | 1, 1 |
| sensor, SDRAM, bridge worst budget slack | 9.365, 0.285, -2.595 ns | 9.365, 0.285, -0.384 ns |
| bridge output setup | -0.057 ns | 2.154 ns |

The crossing report names `ring.to_usb.lost_into_core.src_into_dst`
(a reset bridge, usb to core) as missing from the table and the row
`ring.to_usb.crossing.rd_into_wr` as not found. Both names come from
synthesis, and a netlist synthesized from the main branch without the
buffer has the same cells, so the table needs the same kind of update as
after run 3. It was left as it is here.

nextpnr reached 75.08 MHz on the core, 114.13 MHz on the SDRAM clock
(125 MHz, missed, so nextpnr exited 1), 107.41 MHz on the bridge clock and
201.90 MHz and up on the sensor clocks. ecppack stopped on the I/O logic
of `sdram_we_n` (`no word named 'IOLOGICA.DELAY.DEL_VALUE'`, tile
SPICB0 at R95C18), which the branch this run was made from still placed
there.

## Release runs (runs 6 and 7)

`make sta PNR=<seed folder>` with the committed crossing table, on the
seeds that met every clock: seed 3 of run 6 (commit 91495ec) and seeds 1
and 4 of run 7 (release 1.0, commit 3deebc5).

| Check | Run 6, seed 3 | Run 7, seed 1 | Run 7, seed 4 |
|---|---|---|---|
| hold | PASS, worst 0.246 ns | PASS, worst 0.246 ns | PASS, worst 0.246 ns |
| crossing paths, phase-related paths | 452, 96 | 452, 96 | 452, 96 |
| crossings missing from the table, rows not found | 0, 1 | 0, 0 | 0, 0 |
| phase-related DQ enable, setup and hold slack | -0.248, 2.832 ns | -0.218, 2.658 ns | -0.550, 2.881 ns |
| sensor, SDRAM, bridge worst budget slack | 9.369, 0.285, -0.379 ns | 9.369, 0.285, -0.380 ns | 9.369, 0.285, -0.379 ns |

```
run 7 seed 1
hold:      RESULT: PASS
crossings: RESULT: FAIL
budgets:   RESULT: FAIL
  ring.phy (phase-related, write data and enables, sdram -> capture (falling)): 64 found,
    worst setup slack -0.218 ns, hold slack 2.658 ns, slack -0.218 ns
usb            5         -0.380  input hold
```

About 80,600 hold paths on each seed have launch and capture branches
below a spine or branch wire that the timing model gives no delay; the
worst of them has 0.246 ns, and it is the figure above. The row not found
in run 6 was the IN FIFO's reset bridge, which the reset handshake had
replaced; the table no longer lists it. The DQ enable path runs from the
controller's `dq_drive` register through an inverter to the 32 tristate
registers on the falling capture edge, and commit f263164 feeds them from
a register of the released sense. The bridge input hold is the known
shortfall of the buffered feedback at the assumed branch skew.

The fabric register of `sdram_we_n` was timed by the budget on every seed:
clock to Q 0.379 to 0.460 ns, route 0.559 to 0.794 ns from X18/Y93 to the
pad, commands setup 1.175 ns and hold 2.405 ns.

## One skew between global clock branches (0.5 ns)

The bridge budget assumed 0.5 ns of skew between global clock branches,
while the hold check only reported how much skew the paths below a spine or
branch wire could absorb (0.246 ns on release 1.0). The clock plan now
holds one figure, 0.5 ns, assumed (*Clock and reset plan*, section Skew
between global clock branches), and `scripts/sta_hold.py` and
`scripts/io_budget.py` read it from there. The hold check charges it to
every path whose launch and capture clocks part below such a wire. The
bridge inputs pass a delay line of 45 taps in their I/O cells, which the
budget times at an assumed 25 ps a tap.

`make sta PNR=<seed folder> STA_OUT=build/sta/<run>-<seed>` with the
scripts of this change on the routed designs of release 1.0 (run 7), of
run 8 and of commit db88c56 (below):

| Run | Hold paths below a spine or branch, failing | Worst hold slack | Bridge input hold | SDRAM worst |
|---|---|---|---|---|
| run 7, seed 1 | 82,557, 4,083 | -0.254 ns | -0.380 ns | 0.285 ns |
| run 7, seed 2 | 82,730, 4,027 | -0.254 ns | -0.380 ns | 0.285 ns |
| run 7, seed 3 | 83,084, 3,834 | -0.189 ns | -0.380 ns | 0.285 ns |
| run 7, seed 4 | 82,983, 4,159 | -0.254 ns | -0.379 ns | 0.285 ns |
| run 8, seed 1 | 82,759, 3,970 | -0.255 ns | -0.380 ns | 0.285 ns |
| run 8, seed 2 | 82,862, 3,937 | -0.254 ns | -0.380 ns | 0.285 ns |
| run 8, seed 3 | 82,891, 4,109 | -0.254 ns | -0.380 ns | 0.285 ns |
| run 8, seed 4 | 82,462, 3,943 | -0.254 ns | -0.379 ns | 0.285 ns |
| commit db88c56, seed 1 | 82,474, 3,891 | -0.254 ns | 0.845 ns | 0.285 ns |
| commit db88c56, seed 2 | 82,862, 4,290 | -0.254 ns | 0.845 ns | 0.285 ns |

```
run 7 seed 1
82557 paths have launch and capture clocks apart below a spine or branch wire and are charged
  0.500 ns of skew; 4083 fail, the worst with -0.254 ns
  (costs.u_wide.u_plan.lane_code_chain[1]_TRELLIS_FF_Q_23/CLK -> costs.u_wide.u_plan.memory.0.1/DIB5).
    slack in the model below 0.30 ns: 4, 0.35 ns: 47, 0.40 ns: 693, 0.45 ns: 781, 0.50 ns: 4083, 0.60 ns: 6620
      1252 failing, worst  -0.254 ns  clk_core  costs.u_wide
      1218 failing, worst  -0.254 ns  clk_core  costs.u_narrow
       305 failing, worst  -0.171 ns  clk_core  aggregate.vertical_paths
```

Every failing path goes from a flip-flop straight into the next register.
The clock plan lists them by kind and unit and gives the fix, a LUT4
buffer in each such connection, which the owners of the units must make.
The SDRAM budget already took 0.5 ns of skew between the pin registers,
so its figures do not move. The crossing report is unchanged: it fails on
run 7, seeds 1, 2 and 4, on the phase-related DQ enable setup that commit
f263164 addresses, and passes on run 7, seed 3, on all four seeds of run 8
and on the run below.

### Bridge inputs with the delay line (commit db88c56, seeds 1 and 2)

We placed and routed the design of commit db88c56, whose 34 bridge inputs
pass a `DELAYG` of 45 taps, on seeds 1 and 2 side by side (`make synth`,
`scripts/pnr.sh 1` and `2`, nextpnr 0.11.1, static placer, router1, 41 and
59 minutes). nextpnr packed every
delay line into the input logic of its pin, wrote `DELAY.DEL_VALUE` 45 into
the 34 cells and routed each line's output to its register (INDD to DI,
0.1 ns in the SDF). The SDF has no arc through the line and a clock arc to
INDD, which the hold check now leaves out. ecppack packs the result. Both
seeds missed the core clock, which the input logic does not touch: seed 1
reached 71.69 MHz (sdram 137.01 MHz, usb 114.43 MHz) and seed 2
74.22 MHz (sdram 140.25 MHz, usb 101.47 MHz), against 75 MHz. The
committed seed of release 1.0 had 0.61 MHz of core margin.

```
make sta PNR=build/pnr/seed1 STA_OUT=build/sta/delay-seed1
hold:      RESULT: FAIL
crossings: RESULT: PASS
budgets:   RESULT: PASS
input delay line 45 taps of 0.025 ns, with the routed arc to the register 0.827 to 1.225 ns
  input setup                                 0.847 ns
  input hold                                  0.845 ns
                                           holds for an unmodelled skew between the feedback and the I/O registers up to 1.345 ns
```

| Bridge path | Release 1.0, run 7, seed 1 | Commit db88c56, seed 1 | Commit db88c56, seed 2 |
|---|---|---|---|
| pad to input register | 1.006 to 1.105 ns | 1.833 to 2.330 ns | 1.833 to 2.330 ns |
| input setup | 1.674 ns | 0.847 ns | 0.848 ns |
| input hold | **-0.380 ns** | 0.845 ns | 0.845 ns |
| skew held by input hold | 0.120 ns | 1.345 ns | 1.345 ns |
| output setup, output hold, bus release | 2.158, 4.170, 4.469 ns | the same | the same |

The hold check fails on both seeds for the same kind of internal paths as
on the release; none of them is in the bridge pins. The bridge PLL's feedback
(0.355 to 0.550 ns), the clock pin to I/O register figure and the count of
hold paths (90,429) are as on the release.

## Skew between global clock branches lowered to 0.300 ns

At 0.5 ns about 4,000 paths a seed failed hold, nearly all of them a
flip-flop into the M input of the next, and closing them would have cost
a LUT a bit. The 0.5 ns rested on the size of the part against the iCE40
figure, which is not what sets the skew of a balanced tree. The clock plan
now assumes 0.300 ns, the typical skew within one clock that FPGA
vendors' methodology guides give for a balanced global network, on top of
the spread of the routed tree (*Clock and reset plan*, section Skew
between global clock branches). The hold report's histogram of slack in
the model gains a step at 0.37 ns, the top of the iCE40 range.

`make sta PNR=<seed folder> STA_OUT=build/sta/<run>-<seed>` with the
scripts of this change on the same routed designs as above (run 7, run 8,
commit db88c56, each on the seeds listed):

| Run | Hold, failing at 0.300 ns | Worst hold slack | Failing at 0.5 ns (histogram) | Bridge input hold | SDRAM worst |
|---|---|---|---|---|---|
| run 7, seed 1 | 4 | -0.054 ns | 4,083 | -0.180 ns | 0.485 ns |
| run 7, seed 2 | 3 | -0.054 ns | 4,027 | -0.180 ns | 0.485 ns |
| run 7, seed 3 | 0 | 0.011 ns | 3,834 | -0.180 ns | 0.485 ns |
| run 7, seed 4 | 3 | -0.054 ns | 4,159 | -0.179 ns | 0.485 ns |
| run 8, seed 1 | 3 | -0.055 ns | 3,970 | -0.180 ns | 0.485 ns |
| run 8, seed 2 | 4 | -0.054 ns | 3,937 | -0.180 ns | 0.485 ns |
| run 8, seed 3 | 4 | -0.054 ns | 4,109 | -0.180 ns | 0.485 ns |
| run 8, seed 4 | 2 | -0.054 ns | 3,943 | -0.179 ns | 0.485 ns |
| commit db88c56, seed 1 | 5 | -0.054 ns | 3,891 | 1.045 ns | 0.485 ns |
| commit db88c56, seed 2 | 4 | -0.054 ns | 4,290 | 1.045 ns | 0.485 ns |

```
run 7 seed 1
82015 paths have launch and capture clocks apart below a spine or branch wire and are charged
  0.300 ns of skew; 4 fail, the worst with -0.054 ns
  (costs.u_wide.u_plan.lane_code_chain[1]_TRELLIS_FF_Q_23/CLK -> costs.u_wide.u_plan.memory.0.1/DIB5).
    slack in the model below 0.30 ns: 4, 0.35 ns: 47, 0.37 ns: 228, 0.40 ns: 693, 0.45 ns: 781, 0.50 ns: 4083, 0.60 ns: 6620
```

The counts at 0.5 ns from the histogram equal those of the runs at
0.5 ns above, seed for seed. Every path that fails at 0.300 ns is a
flip-flop straight into a data input of a block RAM (`DIB`, 0.228 ns
hold), in the `u_plan.memory` blocks of the pair cost units, in
`ring.to_usb.words` and in `registers.readback`. A synthesis step that
puts a LUT4 buffer in front of each such input is the fix, and its routed
figures come from the release run.

The hold check keeps one path for each endpoint and launch clock, its
worst. At 0.300 ns more endpoints have their worst path within one branch,
so fewer are counted below a spine or branch (82,015 on run 7, seed 1,
against 82,557 at 0.5 ns). A count taken from the histogram can therefore
miss such an endpoint, but at 0.5 ns it gives the counts of the runs at
0.5 ns exactly.

Every slack of the bridge and SDRAM budgets that charges the skew rises
by 0.2 ns, setup and hold alike, because the budgets charge it either
way. The bridge inputs with 45 taps keep input setup 1.047 ns and input
hold 1.045 ns on seed 1 of commit db88c56 (1.048 and 1.045 ns on seed 2),
and hold for up to 1.345 ns of skew as before. The crossing report is as
at 0.5 ns: it fails on run 7, seeds 1, 2 and 4, on the DQ enable setup,
and passes on run 7, seed 3, on run 8 and on commit db88c56. The budgets
fail on run 7 and run 8 only for the bridge input hold, since those
designs have no delay line.

## Release 1.1 (runs 10 and 11, RTL of commit 47f91a1)

The release RTL puts a LUT4 buffer in front of every block RAM data pin
that a flip-flop drives (`scripts/hold_buffers.py`, 1,680 buffers for
1,941 pins). `make sta` ran on all four seeds of run 10, and `make
release` at commit 48ff2c3 ran it again on seeds 1 and 2 of run 11, whose
routed results equal run 10's, with the same verdicts.

| Seed | Hold paths | Charged 0.3 ns | Worst hold slack | Crossing paths | DQ enable setup | SDRAM | Bridge input hold |
|---|---|---|---|---|---|---|---|
| 1 | 90,500 | 82,259 | 0.017 ns | 438 + 96 | 0.978 ns | 0.485 ns | 1.046 ns |
| 2 | 90,500 | 82,342 | 0.019 ns | 438 + 96 | 0.132 ns | 0.485 ns | 1.045 ns |
| 3 | 90,500 | 82,574 | 0.011 ns | 438 + 96 | 0.205 ns | 0.485 ns | 1.046 ns |
| 4 | 90,500 | 82,170 | 0.011 ns | 438 + 96 | 1.345 ns | 0.485 ns | 1.046 ns |

```
seed 1
82259 paths have launch and capture clocks apart below a spine or branch wire and are charged
  0.300 ns of skew; 0 fail, the worst with 0.017 ns
  (costs.u_wide.u_plan.control_TRELLIS_FF_Q_17/CLK -> costs.u_wide.expand_control_TRELLIS_FF_Q_14/M).
    slack in the model below 0.30 ns: 0, 0.35 ns: 35, 0.37 ns: 288, 0.40 ns: 699, 0.45 ns: 808, 0.50 ns: 4031, 0.60 ns: 6494
438 crossing paths between asynchronous clocks, 96 phase-related
0 crossings not in the table, 0 table rows not found
19 budget paths, 0 with negative slack
```

No path into a block RAM data pin is left among the worst; the worst are
flip-flops into the M input of a neighbour, as before. The hold margin at
the assumed skew is thin: 28 to 58 paths a seed would fail at 0.35 ns and
about 4,000 at 0.5 ns. The DQ enable's setup at the falling capture edge
keeps 0.132 ns on seed 2, also thin.

## 70 hypotheses: run 18, seeds 3 and 4 (RTL of commit 2b53f6e)

`make sta PNR=<run 18>/seed3` and `PNR=<run 18>/seed4`, the committed seed
and the other closing seed, on the routed netlists of place-and-route run
18 (`runs/pnr/README.md`). All three parts pass on both seeds.

| Check | Seed 3 | Seed 4 |
|---|---|---|
| Hold, 96,765 paths | 0 negative; 87,055 paths charged the assumed 0.300 ns branch skew, worst 0.019 ns | 0 negative; 87,183 charged, worst 0.017 ns |
| Crossings | 438 asynchronous and 96 phase-related paths, none missing from the table, no table row unfound | the same |
| DQ enable at the falling capture edge (sdram to capture) | setup slack 0.832 ns, hold 2.662 ns | setup 1.636 ns, hold 2.659 ns |
| SDRAM budget | 0.485 ns (read capture hold) | 0.485 ns |
| Sensor budgets | 9.373 ns | 9.370 ns |
| Bridge budget | 1.044 ns (input setup) | 1.046 ns |

```
hold:      RESULT: PASS
crossings: RESULT: PASS
budgets:   RESULT: PASS
```

The worst hold paths are flip-flop to flip-flop shifts inside the cost
volume's pair units, as at 64 hypotheses (0.011 to 0.019 ns). The assumed
figures are those of the clock and reset plan and the unit budgets.

## Release 2.0: run 21, seeds 3 and 1 (commit d64e132)

`make release-sta` in the `make release` of commit d64e132 checked the
committed seed 3 and seed 1, the first other closing seed of run 21
(`runs/pnr/README.md`). Seed 3's routed netlist is byte-identical to run
18's, and its figures repeat those above. All three parts pass on both
seeds.

| Check | Seed 3 | Seed 1 |
|---|---|---|
| Hold, 96,765 paths | 0 negative; 87,055 paths charged the assumed 0.300 ns branch skew, worst 0.019 ns | 0 negative; 87,544 charged, worst 0.012 ns (register file staging into a rectifier) |
| Crossings | 438 asynchronous and 96 phase-related paths, none missing from the table | the same |
| DQ enable at the falling capture edge (sdram to capture) | setup slack 0.832 ns, hold 2.662 ns | setup 1.346 ns, hold 2.720 ns |
| SDRAM budget | 0.485 ns (read capture hold) | 0.485 ns |
| Sensor budgets | 9.373 ns | 9.371 ns |
| Bridge budget | 1.044 ns (input setup) | 1.046 ns |

```
hold:      RESULT: PASS
crossings: RESULT: PASS
budgets:   RESULT: PASS
reports in build/sta/seed1
release-sta: PASS on seed3 and seed1
make release: every target passed
```

## Hold guard band sizing: run 21, all four seeds (commit d64e132)

The hold check of this change lists every path within 0.3 ns of failing
after the branch skew, with its launching flip-flop, the driver of the
endpoint net and its setup slack. We ran it on the four seeds of run 21
(`sta_hold.py ... --band 0 --json`, about 82 s a seed) and sized the band
with `scripts/hold_band.py` against run 21's synthesized netlist. The
table and the decision (no band, because none of 0.02 ns or more fits
in 1,000 TRELLIS_COMB) are in the clock and reset plan, section Hold
guard band.

| Seed | Worst after skew | Short of 0.05 ns (0.35 ns) | 0.10 ns (0.40 ns) | 0.20 ns (0.50 ns) |
|---|---|---|---|---|
| 1 | 0.012 ns | 51 | 731 | 3,779 |
| 2 | 0.012 ns | 45 | 741 | 3,701 |
| 3 | 0.019 ns | 34 | 689 | 3,485 |
| 4 | 0.017 ns | 39 | 673 | 3,882 |

The short links repeat from seed to seed only by chance (1 of 168 at
0.05 ns on more than one seed). The band rule was seen to fail once, on
seed 3 at a 0.05 ns band, where those links have no buffer:

```
34 paths keep less than the guard band of 0.050 ns after the skew, the worst with 0.019 ns.
    paths short of a band after the skew (slack in the model below the skew plus the band): 0.05 ns (0.35 ns): 34, 0.10 ns (0.40 ns): 689, 0.20 ns (0.50 ns): 3485
96765 hold paths, 0 with negative slack, 34 short of the band, 81.7 s
RESULT: FAIL
```

At the plan's band of 0.000 ns the four seeds pass as before. The other
two parts of `make sta` were not run again.

## Tests

`tests/sta` runs in CI within `make model-test`: 63 tests (six of them for the place-and-route seed summary and eleven
for the hold guard band) in about 10 s,
or about a minute on a fresh checkout, where yosys and nextpnr first build
the four routed test designs. Each check is seen to fail on a bad input:

| Check | Bad input | Result |
|---|---|---|
| hold | hold time of one flip-flop raised to 3 ns in a routed SDF | exit 1, slack below -2 ns |
| hold | ten extra pips in front of one flip-flop's clock | exit 1, that path negative |
| hold | a clock pin missing from ROUTING, a triple out of order, an unknown SDF construct or cell | exit 2 |
| crossings | a raw crossing in the two-clock design | exit 1, 8 unsynchronized paths |
| crossings | logic in front of a data synchronizer | exit 1 |
| crossings | the `level_sync` row taken out of the table | exit 1, crossing missing from the table |
| crossings | a table row with no routed crossing | exit 1 (exit 0 with `--partial`) |
| crossings | bounds exceeded by a short period | exit 1 |
| budgets | sensor clocks at 60 MHz | exit 1, setup negative |
| hold | a path below a spine or branch wire with 0.20 ns in the model (a 150 ps route), at the plan's skew | exit 1, that path at the model's slack less the skew |
| hold, budgets | the plan's skew row missing or unreadable | exit 2 |
| hold | a path 0.035 ns above the skew against a 0.05 ns band in the plan | exit 1, one path short of the band |
| hold | the plan's guard band row missing | exit 2 |
| band sizing | a hold report without its list of links, seeds at two skews | exit 2 |
| hold buffers | a register pair line without its sink | exit 1, no netlist written |
| budgets | bridge design with CLKFB ahead of the buffer | exit 1, input hold below -1 ns |
| budgets | the routed bridge design with its delay lines set to no taps | exit 1, input hold negative |
| budgets | a missing port, an unread SDF line | exit 2 |
| seed summary | a seed without a report that crashed, or timed out without a log, or has no status; the committed seed timed out; no other closing seed | exit 1 |

A plan with another skew moves both the hold check and the bridge budget,
which shows that they read one figure.

## Earlier runs

Before the full design had an SDF, five units were routed out of context
(seed 1, static placer) and checked with zero clock skew and a flat
0.1 ns margin. Every one passed; the worst hold path was the same
flip-flop-to-neighbour M path in each (0.294 ns).

| Run | Unit | Hold paths | Crossing paths |
|---|---|---|---|
| A | `sensor_capture` | 358 | 29 |
| B | `usb_bridge` | 1,094 | 225 |
| C | `row_fifo` | 496 | 34 |
| D | `regfile` | 7,030 | one clock |
| E | `sgm` | 15,688 | one clock |

The two-clock test design first read the FIFO free count of the write
side in the read domain, and the crossing report failed it with 40
unsynchronized paths; the count moved to the write side. yosys merges
reset bridges with one clock and one input and ABC renames some
synchronizer stages, so the report takes the module of a flip-flop from
its `src` attribute and accepts a flip-flop whose whole `always_ff` block
assigns only `async_reg` registers as a stage.

## Release 2.1 candidate (commit c1c9ab7, run 23)

`release-sta` did not run, because no seed of run 23 meets every clock.
`make sta` was run by hand on the two routed seeds, with the clock plan's
guard band of 0.000 ns:

| Seed | Hold paths | Worst after skew | Below 0.35 / 0.40 / 0.50 ns | Crossings | Budgets |
|---|---|---|---|---|---|
| 1 | 95,704 | 0.011 ns | 37 / 765 / 3,892 | **fail**: DQ write data and enables -0.167 ns setup at the falling capture edge | pass |
| 2 | 95,704 | 0.013 ns | 49 / 718 / 3,330 | pass | pass |

```
seed1 hold: 86507 paths ... charged 0.300 ns of skew; 0 fail, the worst with 0.011 ns
seed1 crossings: ring.phy (phase-related, write data and enables, sdram -> capture (falling)): 64 found, worst setup slack -0.167 ns
seed2 hold: 86076 paths ... charged 0.300 ns of skew; 0 fail, the worst with 0.013 ns
```

The counts below 0.35 ns (37 and 49) sit in the range of run 21's seeds
(34 to 51), as the band sizing expects of a new placement. The DQ enable
path misses on seed 1, the seed on which the SDRAM controller was placed
between its two pin groups (`runs/pnr/README.md`, run 23).

## Release 2.1 candidate (commit ba7a74b, runs 25 and 26) at 0.500 ns

The clock plan's skew between global clock branches is 0.500 ns again.
`release-sta` in the `make release` of ba7a74b ran `make sta` on the
committed seed 3 of run 25 and stopped at its hold failure; the hold check
alone (`scripts/sta_hold.py`, commit d8202af, the same check) ran on every
seed as soon as it had routed:

| Run, seed | Hold paths | Charged the skew | Failing | Worst | Crossings | Budgets |
|---|---|---|---|---|---|---|
| 25, 1 | 95,716 | 87,002 | 3,691 | -0.189 ns | not run | not run |
| 25, 2 | 95,716 | 87,362 | 3,629 | -0.183 ns | not run | not run |
| 25, 3 (committed) | 95,716 | 87,427 | 3,647 | -0.183 ns | pass | pass |
| 25, 4 | 95,716 | 87,696 | 3,683 | -0.183 ns | not run | not run |
| 26, 1 (4,900 buffers, d8202af) | 95,716 | 87,019 | 1,217 | -0.161 ns | not run | not run |
| 26, 1 (6,757 buffers, joined reports, 992d926) | 95,716 | 87,035 | 528 | -0.136 ns | not run | not run |
| 26, 2 (4,944 buffers, d8202af) | 95,716 | 87,370 | 1,244 | -0.179 ns | pass | pass |
| 26, 3 (4,802 buffers, d8202af) | 95,716 | 87,446 | 1,264 | -0.171 ns | pass | pass |

```
seed 3: 87427 paths have launch and capture clocks apart below a spine or branch wire and are charged 0.500 ns of skew; 3647 fail, the worst with -0.183 ns
seed 3 crossings: 441 crossing paths between asynchronous clocks, 96 phase-related; 0 crossings not in the table, 0 table rows not found: PASS
seed 3 budgets: sdram 0.285 ns (read capture hold), sensors 9.369 ns, usb 0.846 ns (input hold): PASS
```

On seed 3 the new crossing of the numbering epoch (`sync_bit` per bit,
usb to sdram) routes in 1.372 to 1.741 ns against 8 ns, and the DQ write
data and enables keep 0.878 ns of setup at the falling capture edge.
Almost every failing path is a direct flip-flop link into the M input of
another flip-flop whose clock parts from the launch's below a branch; the
rest are LUT RAM write paths, clock enables and two block RAM addresses
(`runs/pnr/README.md`, runs 25 and 26).

## Not checked

- Spine and branch wire delay. No model on this machine has it. The hold
  check and the budgets charge the assumed skew between global clock
  branches of the clock plan, and the budgets carry an assumed
  insertion (0 to 3.0 ns) where a clock meets an outside clock. Setup is
  signed off by nextpnr, which gives the global network no delay, so the
  skew is not charged on setup.
- The input delay line of the bridge inputs has no timing arc in any model;
  its step is taken as 25 ps a tap (assumed).
- PLL output phase error and the PLL's static alignment error, taken as
  0.1 ns (assumed).
- The budgets of the bridge and SDRAM rest on assumed part figures, and
  every port of one interface comes out with the same routed figure.
- Asynchronous inputs (`reset_n`, I2C lines, PLL lock) have no register
  path and are listed in the crossing table from the RTL.
