# Full-device place and route

Each run synthesizes the top level with Yosys 0.69 (`read_slang`, `synth_ecp5
-nowidelut`) and places and routes it with nextpnr-ecp5 0.11.1 (`--85k
--package CABGA554 --speed 7 --placer static`) against
`constraints/alphard.lpf`, with no allow-fail or allow-unconstrained option.
`scripts/pnr_summary.py` makes the tables from nextpnr's JSON report.

## Run 1: first full place and route (commit 18cabf6)

Seeds 1 and 2 finished; seed 3 was still routing after 60 minutes and was
stopped. Every clock was constrained: the LPF gives the oscillator, bridge
clock and sensor clocks, and nextpnr derived 75, 125, 125 and 100 MHz for the
PLL outputs.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| core | 75.0 | 50.85 | 58.54 |
| sdram | 125.0 | 101.56 | 91.52 |
| usb | 100.0 | 101.18 | 100.12 |
| sensors | 25.2 | 87.35 to 106.72 | 163.16 to 240.79 |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 67,343 (80%) | 83,640 |
| TRELLIS_FF | 58,243 (70%) | 83,640 |
| DP16KD (EBR) | 165 (79%) | 208 |
| MULT18X18D | 89 (57%) | 156 |
| I/O | 157 | 365 |
| IOLOGIC and SIOLOGIC | 74 and 61 | 224 and 141 |

Placement took 11 minutes per seed and routing 35 to 40 minutes. The
placement of seed 2 showed the cost volume on the left, the SGM on the
right, the rectifiers at the top left and the winner at the bottom right;
run 2 kept that arrangement.

Worst core paths:

```
seed 1  19.66 ns (2.75 logic, 16.92 routing, 25 steps)
        frame_sequencer.trigger_due ... -> copy_request -> registers.copy_start
        -> staged-write enable -> registers.staging
seed 2  17.08 ns (3.12 logic, 13.97 routing, 37 steps)
        registers.active_we ... -> frame_sequencer.slot_go -> row_start
        -> depth_start -> costs.next_x
```

Worst sdram paths (frame ring and row FIFO):

```
seed 1  9.85 ns  ring.ring.keep_now ... carry chain -> ring.ring.reader
seed 2 10.93 ns  ring.ring.controller.req_length ... -> ring.rows.words (row FIFO RAM)
```

Cause. Every unit had met at least 100 MHz out of context; in the full
device the failing core paths are control strobes that were combinational at
a unit boundary and cross the device: the sequencer's slot and copy strobes,
and the register file's staged-write enable, which reaches several thousand
staging flip-flops. The sdram paths run from the frame ring's request logic
into the row FIFO's read side, which were never timed together out of
context.

Fix. The sequencer's slot outputs and copy request now leave a register, and
the register file applies a staged write one clock after it executes, with
the copy delayed to match (commit after 18cabf6). The frame ring and row FIFO
boundary is taken up in the next run.

## Run 2: registered slot strobes and staged writes (commit dd86e3b)

The netlist of commit dd86e3b, whose sequencer registers its slot strobes
and copy request and whose register file applies staged writes one clock
late. That revision of the copy logic took frame settings from the old set
and failed the top-level testbench; commit 5f3706e restored the copy timing
and keeps the staged-write path off the copy strobe another way, so the
routed timing of run 2 stands for the datapath but not for those few
register-file gates. Seeds 1 to 4 were started together; seed 1 finished
after 80 minutes. Seeds 2 and 3 still had about 260,000 arcs over capacity
after 100 minutes of routing, and seed 4 stalled near 70,000 (70,330 and
then 71,519 over ten minutes), so all three were stopped unfinished. The
router's trouble on three of four seeds is itself a sign of the 80% fill.

| Clock | Target (MHz) | Run 1, seed 1 | Run 1, seed 2 | Run 2, seed 1 |
|---|---|---|---|---|
| core | 75.0 | 50.85 | 58.54 | 73.37 |
| sdram | 125.0 | 101.56 | 91.52 | 91.27 |
| usb | 100.0 | 101.18 | 100.12 | 97.87 |
| sensors | 25.2 | 87.35 and up | 163.16 and up | 189.21 and up |

Utilization is unchanged (67,384 TRELLIS_COMB, 58,345 TRELLIS_FF, 165 EBR,
89 MULT18).

Worst paths of run 2, seed 1:

```
core  13.63 ns (1.92 logic, 11.71 routing, 17 steps)
      rst_core (7.03 ns of routing) -> g_capture[2].capture.crossing.rd_hold
      -> g_capture[2].capture.reset_seen
sdram 10.96 ns (3.77 logic, 7.19 routing, 35 steps)
      ring.to_usb.crossing.wr_bin -> IN FIFO free count -> ring.ring.reader
usb   10.22 ns (1.71 logic, 8.51 routing, 15 steps)
      bridge.link.address -> soft reset decode -> soft_resets request
```

Hold and crossings (`scripts/sta_hold.py`, `scripts/cdc_report.py` on the
routed JSON and SDF of run 2, seed 1): 92,085 hold paths with a worst slack
of 0.128 ns after the 0.1 ns skew margin; every crossing ends in a
recognised synchronizer and meets its bound. Run 1, seed 2 gave the same
worst hold slack over 91,979 paths and 441 crossing paths.

Cause. The core now fails on the synchronized core reset, one net that
reaches every unit and also feeds logic in the sensor FIFOs. The sdram path
compares the IN FIFO's free count, which comes through a subtractor in the
FIFO, in the same clock as the reader's state change. The usb path decodes
the soft reset write straight into registers spread over six domains.

Fix, not yet placed and routed. Each unit takes its own copy of the core
reset from a 13-leaf reset tree; the frame ring compares a registered free
count (one word more is required, because the count can be one clock old);
the soft reset write is registered before it fans out. These changes pass
the unit benches and the top-level testbench; no run has placed them yet.

## Run 3: reset tree, registered IN FIFO room and soft reset write (commit b7bc83c)

The netlist of commit b7bc83c carries run 2's fixes: 32,790 LUT4, 12,800
CCU2C, 58,616 flip-flops, 165 EBR and 89 MULT18 from yosys, 68,944
TRELLIS_COMB (82%) after packing. Seeds 1 to 4 were started together with
router1, and seed 1's placement was routed a second time with router2
(`ROUTER=router2 THREADS=4`). The post-placement estimates were 41 to
48 MHz for the core and 78 to 86 MHz for the bridge clock.

Only seed 2 finished. The others were still routing when the build machine
was replaced, and their results are lost: seed 1 (router1) had 15,176 arcs
over capacity, seed 1 with router2 swung between 5,000 and 7,000 over
capacity at iteration 29, and seeds 3 and 4 stood at 209,000 and 49,000.

| Clock | Target (MHz) | Run 2, seed 1 | Run 3, seed 2 |
|---|---|---|---|
| core | 75.0 | 73.37 | 67.21 |
| sdram | 125.0 | 91.27 | 103.75 |
| usb | 100.0 | 97.87 | 99.10 |

Worst paths of run 3, seed 2:

```
core  14.88 ns (1.50 logic, 13.38 routing)
      frame_sequencer.trigger_due -> copy_request -> registers.copy_start
      -> clock enables of the active register set
sdram ring.rows.wr_pop -> rows.start -> ring.ring.read_next
usb   bridge.link.response_fifo read pointer -> soft_reset_write
      -> IN FIFO read address
```

Cause. The reset tree and the registered room check moved the core and
sdram limits, and the core now fails on the register copy, a strobe that
is decoded in the sequencer and enables every active register across the
device. The sdram path runs from the row FIFO's pop into the ring's next
read, the boundary that the ring's out-of-context run did not include.

Fix. The register file's copy strobe is a register, staged writes stall in
the copy clock, and the sequencer reloads its timer two clocks after the
due clock (commit eb1839a). The row FIFO and IN FIFO flags leave registers
and the frame arbiter takes one registered decision per page (sdram merge,
commit 5f8deda). The hold and crossing checks of this seed are in
`runs/sta/README.md`.

## Run 4: registered copy strobe and the sdram merge (commit d1add78)

The netlist of commit d1add78 (31,762 LUT4, 12,937 CCU2C, 59,478 flip-flops,
165 EBR, 89 MULT18 from yosys; 68,184 TRELLIS_COMB, 82%, after packing).
Seeds 1 to 4 ran side by side with router1. Placement took 13 to 19
minutes and routing 18 to 40 minutes on seeds 1, 2 and 4. Seed 3 still had
54,000 arcs over capacity after 80 minutes of routing and was stopped.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| core | 75.0 | 67.40 | 66.35 | 70.58 |
| sdram | 125.0 | **134.23** | 89.10 | 98.43 |
| usb | 100.0 | **105.93** | **109.25** | 85.71 |

Seed 1 met the sdram and usb clocks for the first time. Worst paths:

```
sdram seed 2  11.22 ns (0.88 logic, 10.35 routing)
      ring.ring.controller.rst (sdram reset synchronizer at X10/Y13)
      -> 8.74 ns -> ring.rows.pop -> ring.ring.head CE (X116/Y88)
usb   seed 4  11.67 ns (1.71 logic, 9.96 routing, 15 steps)
      bridge.link.address -> SOFT_RESET_ADDR compare -> request -> register request word
usb   seed 2   9.15 ns  ring.to_usb.words (DP16KD, 5.05 ns clock to output) -> tx_word
core  seed 1  14.84 ns (1.29 logic, 13.54 routing)
      costs.u_narrow.u_plan.read_phase -> costs.tick_next -> costs.next_x CE
core  seed 2  15.07 ns (1.71 logic, 13.36 routing)
      registers.clearing ... active_we -> scalar_we -> registers.staging CE (X115/Y74)
core  seed 4  14.17 ns (2.27 logic, 11.90 routing)
      aggregate.horizontal_path.raw_tree -> final compares (X51/Y25)
      -> minimum_copy (X91/Y76)
```

Cause. The sdram paths of seeds 2 and 4 start at the reset synchronizer,
which the placer put 90 columns from the ring it resets. The bridge decoded
its command address in the execute clock, and its small FIFOs formed their
flags through a pointer subtraction. On the core clock each seed fails in a
different unit, and every path is more than 85% routing across half the
device: the cost schedule's tick, the register file's scalar write enable,
and the SGM's horizontal minimum, whose cells spread over 70 by 54 tiles
(the unit spans columns 39 to 109 and rows 29 to 83 on seed 4).

Fix (commit 0fa71d9 and the merges after it). The ring takes its own copy
of the sdram reset (`sdram_reset_leaf`), the bridge decodes the operation
and address as the command word is taken, its FIFOs keep registered flags,
and each scalar staging register is enabled by a registered one-hot hit
and one common go. The cost schedule path is taken up in the cost volume
record. The SGM spread is a placement matter at 82% fill; the cost volume
and SGM area work brings the fill down, and `constraints/floorplan.py`
gives regions for a `--pre-place` run.

The hold and crossing checks ran on seed 4 (`make sta`): hold passed, with
the clock skew taken from the routed clock nets (worst slack 0.245 ns).
The crossing check failed on two table rows (the new `sdram_reset_leaf` is
not in this netlist, and yosys merged `ring.to_usb.crossing.rd_into_wr`
into `ring.to_usb.lost_into_core.src_into_dst`, which the table lacked),
and the bridge budget failed as in run 3 (input hold -2.595 ns).

`ecppack` refused the routed design of seed 1: `no word named
'IOLOGICA.DELAY.DEL_VALUE'`. The register of `sdram_we_n` (pin AD3, tile
MIB_R95C18:SPICB0) was packed into I/O logic, which the Trellis database
does not describe for that tile type. Commit 09de815 keeps that register
in the fabric.

## Run 5: run 4's fixes with the reset handshakes, and the heap placer with a region (commit d470f64)

The netlist of commit d470f64 (the SGM area work, run 4's fixes and the
reset handshakes; 64,019 TRELLIS_COMB, 76%). Seeds 1 to 4 were started
with router1; seeds 2 to 4 were stopped during routing when the cost
volume work landed, so that the release run got the cores. Seed 1 had
25,000 arcs over capacity after 45 minutes of routing and was stopped too.
Its post-placement estimate was 59.41 MHz for the core (run 4: 45 to 51).

The same netlist was placed with the heap placer and the SGM region of
`constraints/floorplan.py` (columns 50 to 112, rows 40 to 92) on seeds 1
and 2. Neither placed:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_2981$CCU2_COMB0' of type
'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The cell is a chain-end carry cell that nextpnr adds to a chain of the SGM.
The first script left those cells out of the region; the second took every
chain-end cell reached from a constrained cell into the region and failed
the same way on seed 2. The region was not tried larger, and the release
flow keeps the static placer without regions.

## Run 6: release run of commit 91495ec

`make release` from a clean checkout of commit 91495ec, which carries the
cost volume and SGM area work, run 4's fixes, the reset handshakes, the
buffered bridge clock and the fabric register of `sdram_we_n`. Yosys gave
21,096 LUT4, 13,929 CCU2C, 56,380 flip-flops, 165 EBR and 89 MULT18;
packed, 53,314 TRELLIS_COMB (63.7%) and 56,115 TRELLIS_FF. Seeds 1 to 4
ran side by side with router1; seed 1 was routed a second time with
router2 (`ROUTER=router2 THREADS=2`, its own build folder).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.0 | **77.48** | **77.66** | **85.79** | not routed |
| sdram | 125.0 | 98.03 | 87.08 | **125.90** | not routed |
| usb | 100.0 | **107.19** | 96.16 | **108.51** | not routed |
| sensors | 25.2 | 136.26 and up | 133.03 and up | 134.21 and up | not routed |

Placement took 11 to 13 minutes and routing 26 to 37 minutes. Seed 3 met
every clock, and its bitstream packed (`ecppack`, exit 0); seeds 1 and 2
packed too, although they miss timing. Seed 4 still had 141,000 arcs over
capacity after 35 minutes of routing and was stopped to give the next run
its cores. The core clock, which every earlier run missed, now closes on
all three routed seeds.

router2 on seed 1's placement did not converge. The arcs over capacity
fell to 4,152 at iteration 13 and then grew to 22,893 at iteration 32,
after about 45 minutes, when the run was stopped. router1 routed the same
placement in 28 minutes, so the flow keeps router1. Run 3's router2 trial
behaved the same way (5,000 to 7,000 over capacity at iteration 29).

Worst sdram paths of the seeds that missed:

```
seed 1  10.20 ns (0.88 logic, 9.32 routing)
        sdram_reset_leaf.flop (X57/Y4) -> 7.53 ns -> ring.ring ... -> ring.ring.head CE (X122/Y83)
seed 2  11.48 ns (1.71 logic, 9.78 routing)
        ring.ring.word_good (frame reader, row 71) -> ring.to_usb.crossing.wr_push
        -> full compare -> ring.to_usb.crossing write side (row 5)
```

Cause. The reset leaf of the ring has only the ring's loads, but the
placer kept it beside its source, 90 columns away, because the net spans
the frame ring at the bottom, the row FIFO's read side and the IN FIFO's
write side at the top, so the driver's position hardly changes its length.
The IN FIFO's write side sits by the bridge at the top, and the frame
reader's word strobe went through the FIFO's write logic in the same
clock. Both paths are placement-dependent, which is why seed 3 and run 4's
seed 1 met the sdram clock and the others did not.

Fix (commit 3deebc5, run 7). Each of the three blocks takes its own reset
copy, and every word into the IN FIFO is registered once on the way, with
one more word of room asked for.

Checks of seed 3 (`make sta`):

```
hold:      RESULT: PASS    (worst 0.246 ns, skew from the routed clock nets)
crossings: RESULT: FAIL
budgets:   RESULT: FAIL
```

- Hold: no path below zero; 80,613 paths have launch and capture branches
  below a spine or branch wire that the model gives no delay, and the
  worst of them has 0.246 ns.
- Crossings: 452 paths, every one synchronized, none missing from the
  table. The check failed on one stale row (`ring.to_usb.crossing.rd_into_wr`,
  a reset bridge that the handshake replaced, since removed from the table)
  and on the phase-related write enables: from the controller's `dq_drive`
  register through an inverter to the 32 DQ tristate registers on the
  falling capture edge, setup slack -0.248 ns.
- Budgets: the SDRAM budget holds (worst 0.285 ns, read capture hold); the
  fabric register of `sdram_we_n` at X18/Y93 gives commands setup 1.175 ns.
  The bridge budget fails on input hold, -0.379 ns at the assumed 0.5 ns
  branch skew.

## Run 7: release 1.0 (commit 3deebc5)

`make release` from a clean checkout of commit 3deebc5, which adds reset
copies for the three SDRAM-side blocks and the registered IN FIFO input to
run 6's netlist. Yosys gave 21,089 LUT4, 13,935 CCU2C, 56,422 flip-flops,
165 EBR and 89 MULT18; packed, 53,311 TRELLIS_COMB (63.7%) and 56,157
TRELLIS_FF. Seeds 1 to 4 ran side by side with router1, static placer, no
allow-fail option. Placement took 11 to 14 minutes and routing 17 to 27
minutes.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.0 | **75.61** | **88.75** | 68.20 | **83.17** |
| sdram | 125.0 | **125.27** | **143.97** | **141.84** | **133.64** |
| usb | 100.0 | **103.33** | **107.68** | **108.23** | **104.82** |
| sensors | 25.2 | 179.76 and up | 174.03 and up | 157.31 and up | 151.13 and up |

Seeds 1, 2 and 4 meet every clock (nextpnr exit status 0), so the
committed seed (1) and two of the three others meet the bar. Every seed's
bitstream packs (`ecppack`, exit 0; not committed).

```
seed 1  Info: Max frequency for clock '$glbnet$clk_sdram': 125.27 MHz (PASS at 125.00 MHz)
        Info: Max frequency for clock    'clk_usb_global': 103.33 MHz (PASS at 100.00 MHz)
        Info: Max frequency for clock  '$glbnet$clk_core': 75.61 MHz (PASS at 75.00 MHz)
seed 3  ERROR: Max frequency for clock '$glbnet$clk_core': 68.20 MHz (FAIL at 75.00 MHz)
```

Worst paths of seed 1:

```
sdram  7.98 ns (0.88 logic, 7.11 routing)
       ring.ring_reset.flop (X81/Y26) -> 5.37 ns -> ring.ring ... -> ring.ring.head CE (X118/Y86)
usb    9.68 ns (6.09 logic, 3.59 routing, 13 steps)
       ring.to_usb.words (DP16KD, 5.05 ns clock to output) -> usb_last -> record output register
core  13.23 ns (5.00 logic, 8.23 routing, 15 steps)
       registers.active (FRAME_HEIGHT) -> MULT18X18D (height x 640) -> depth_seen (LED 2)
```

The core paths of seeds 1 and 3 end in LED 2's compare of the invalid
count with `frame_height * 640`, a multiplier on a static register. The
ring's reset copy still sits 40 columns from the ring on seed 1, which
leaves the sdram clock 0.27 MHz of margin. Both are listed in the README's
known issues.

Checks of seeds 1 and 4 (`make sta` with the crossing table of the
committed clock plan):

| Check | Seed 1 | Seed 4 |
|---|---|---|
| hold, worst slack | 0.246 ns, PASS | 0.246 ns, PASS |
| crossing paths, all synchronized and in the table | 452, yes | 452, yes |
| phase-related DQ enable, setup slack | **-0.218 ns** | **-0.550 ns** |
| SDRAM budget, worst slack | 0.285 ns (read capture hold) | 0.285 ns |
| `sdram_we_n` fabric register, commands setup | 1.175 ns | 1.175 ns |
| bridge budget, input hold | **-0.380 ns** | **-0.379 ns** |

The phase-related failure is the controller's `dq_drive`, inverted in a
LUT on its way to the 32 tristate registers clocked on the falling edge of
`clk_capture`. Commit f263164 makes the released sense a register of its
own (run 8). The bridge input hold rests on the assumed 0.5 ns skew
between global branches.

## Run 8: DQ release register (commit f263164)

The release's crossing check failed only on the DQ enable at the falling
capture edge. Commit f263164 gives the controller a `dq_release` register
that feeds the 32 DQ tristate registers directly, in place of `dq_drive`
and an inverter. Seeds 1 to 4 of its netlist (21,114 LUT4, 13,931 CCU2C;
53,324 TRELLIS_COMB packed) ran side by side with router1. `make test`
passed on commit 33f7dbd, which carries this RTL (`.ci/run` from a clean
clone with an empty HOME, 11 min 20 s), but the rest of `make release` was
not repeated.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.0 | **90.89** | **89.98** | **83.41** | **79.27** |
| sdram | 125.0 | 114.63 | **131.08** | **136.80** | **128.77** |
| usb | 100.0 | **109.35** | **109.70** | **107.37** | **115.22** |

Seeds 2, 3 and 4 meet every clock, and every seed packs. Seed 1, the
committed seed, routed in 48 minutes and misses the sdram clock on the
frame ring's reset copy, placed at X69/Y20, 50 columns and 67 rows from
the ring:

```
sdram seed 1  8.72 ns (0.88 logic, 7.85 routing)
              ring.ring_reset.flop (X69/Y20) -> 6.35 ns -> ring.ring.writer ... -> ring.ring.head CE (X121/Y81)
```

So this commit does not meet the bar on the committed seed, and the
release stands on run 7. Run 7's seed 1 met the sdram clock by 0.27 MHz on
the same path. The placer keeps a reset copy beside its source, as it did
with the single leaf in run 6; fixing the ring's copy beside the ring (a
`BEL` attribute, as for `sdram_we_n`) is the next step and has not been
run.

`make sta` on seeds 3 and 4: hold passes (90,429 paths, worst 0.246 ns),
and the crossing check now passes, with 452 paths synchronized and listed
and the DQ enable at the falling capture edge 0.606 and 0.737 ns inside
setup:

```
clk_sdram -> clk_capture               64   4.983       0.737      2.742
    worst setup at ring.phy.g_dq[28].pad$IOL/TSDATA0
        0.000  ring.ring.controller.dq_release_TRELLIS_FF_Q/CLK
crossings: RESULT: PASS
```

The budgets still fail only on the bridge input hold (-0.380 and
-0.379 ns at the assumed branch skew).

## Run 9: resets on the set inputs, fixed ring copies and LED 2's product (commit 3983619)

Commit 6db5c42 writes the reset copies as inferred registers marked
`keep`, presets every copy from its parent rather than from the
asynchronous sources, fixes the row FIFO's and the ring's copies at
`X84/Y88` and `X108/Y88`, and moves the frame ring's header words and IN
FIFO input word out of the reset process. Commit 3983619 registers LED 2's
`frame_height * 640` a clock ahead of its compare. Yosys gave 21,068 LUT4,
13,931 CCU2C, 56,434 flip-flops, 165 EBR and 89 MULT18; packed, 53,290
TRELLIS_COMB (63.7%). Only seeds 1 and 2 ran, side by side with router1
and the static placer, at a machine load of about 40. Placement took about
30 minutes.

Flip-flops whose enable or data logic contains a reset, by
`scripts/reset_cones.py` on the synthesized netlist:

| Flip-flops | Release 1.0 (3deebc5) | Commit 3983619 |
|---|---|---|
| frame ring header words and IN FIFO input word, enable | 160 | 0 |
| I/O registers with the inverted reset as enable (bridge 110, sensors 36) | 146 | 146 |
| synchronizers that sample a reset as data | 5 | 5 |
| total | 311 | 151 |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Run 7 seed 1 | Run 7 seed 2 |
|---|---|---|---|---|---|
| core | 75.0 | **76.05** | 63.35 | **75.61** | **88.75** |
| sdram | 125.0 | **141.12** | **141.92** | **125.27** | **143.97** |
| usb | 100.0 | **105.78** | **100.24** | **103.33** | **107.68** |
| sensors | 25.2 | 181.92 and up | 153.89 and up | 179.76 and up | 174.03 and up |

Seed 1, the committed seed, meets every clock (nextpnr exit status 0) and
its sdram margin grows from 0.27 to 16.12 MHz. Seed 1 routed in about 50
minutes after placement, seed 2 in about 25. Both bitstreams pack
(`ecppack`, exit 0; not committed). Worst paths of seed 1:

```
seed 1  sdram  7.09 ns (1.71 logic, 5.38 routing)
              ring.to_usb.crossing.wr_push -> read pointer compare -> wr_push (IN FIFO write side, X67/Y20)
        core  13.15 ns (5.48 logic, 7.67 routing)
              registers.g_staging[2] (DP16KD, 4.85 ns clock to output) -> readback multiplexer -> registers.bus_rdata
        usb    9.45 ns (5.88 logic, 3.58 routing)
              ring.to_usb.words (DP16KD, 5.05 ns clock to output) -> usb_last -> record output register
```

Seed 2 meets the sdram and usb clocks and misses the core clock, so the
bar (the committed seed and one other) is not shown by this run. Its worst
core paths all end in the register file's write enables, from the bus
address of the register crossing through the request decode, with 13.45 ns
of routing across 57 rows of the die:

```
seed 2  core  15.79 ns (2.33 logic, 13.45 routing)
              bridge.crossing.bus_addr (X76/Y7) -> registers.next_req ... (X68/Y69) -> registers.scalar_we (X48/Y12)
        sdram  7.05 ns (1.50 logic, 5.55 routing)
              ring.ring.controller write pop decode -> ring.ring.controller.cmd_addr CE
        usb    9.98 ns (5.88 logic, 4.10 routing)
              ring.to_usb.words (DP16KD, 5.05 ns clock to output) -> usb_last -> record output register
```

The same decode had 1.3 to 2.2 ns of slack on seeds 1 and 3 of run 7.
This change does not touch it, and the miss comes from the placement of
the decode 50 rows from both its source and its loads. No reset lies
on the worst path of any clock, and LED 2's compare is gone from the core
list. The copies sit at their fixed slices, and the ring's 361 loads now
span rows 67 to 93 on seed 1 and 78 to 93 on seed 2 (the copy of run 7
seed 1 reached rows 26 to 93 from X81/Y26).

`make sta` on seed 2: hold passes (90,423 paths, none negative), the
crossing check passes with 438 asynchronous and 96 phase-related paths and
no table row missing, and the budgets fail only on the known bridge input
hold (-0.379 ns at the assumed branch skew).

Seeds 3 and 4 were not run, and neither was the rest of `make release`.

## Run 10: the release 1.1 RTL (commit 47f91a1)

This run adds to run 9 the truncated-range check of the winner, the
reference rows without their write wait, the 45-tap delay lines on the
bridge inputs, the USB link that loses one clock per ready stretch, and
the LUT4 buffers that `scripts/hold_buffers.py` puts between every
flip-flop and the block RAM data pins it drives (1,680 buffers in front of
1,941 pins). Yosys gave 21,089 LUT4 before the buffers; packed, the design
takes 55,165 TRELLIS_COMB (66.0%), 56,248 flip-flops, 165 EBR and 91
MULT18. All four seeds ran side by side (`make seeds`) at a machine load of
15 to 30 and finished 26 minutes after synthesis.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.0 | **78.60** | **83.44** | **84.18** | **77.31** |
| sdram | 125.0 | **153.05** | **140.86** | **136.35** | **149.97** |
| usb | 100.0 | **106.08** | **107.41** | **112.80** | **108.00** |
| sensors | 25.2 | 184.71 and up | 149.79 and up | 171.97 and up | 147.10 and up |

Every seed meets every clock (nextpnr exit status 0) for the first time.
The worst path of each clock, by `scripts/pnr_summary.py`:

```
seed 1  core   12.72 ns (10.81 routing)  registers.readback_addr -> registers.bus_rdata
        sdram   6.53 ns  (5.45 routing)  ring.ring.room_trailer -> ring.ring.reader
        usb     9.43 ns  (3.55 routing)  ring.to_usb.words (DP16KD) -> usb_last
seed 2  core   11.98 ns  (6.30 routing)  registers.g_staging[0] (DP16KD) -> registers.bus_rdata
        sdram   7.10 ns  (5.39 routing)  ring.ring.writer -> ring.ring.close_trailer
        usb     9.31 ns  (3.43 routing)  ring.to_usb.words (DP16KD) -> usb_last
seed 3  core   11.88 ns  (9.55 routing)  registers.next_req -> registers.scalar_we
        sdram   7.33 ns  (5.83 routing)  ring.ring.read_armed -> ring.ring.close_trailer enable
        usb     8.86 ns  (3.40 routing)  ring.to_usb.words (DP16KD) -> bridge.link.tx_word
seed 4  core   12.93 ns (10.60 routing)  registers.next_req -> registers.scalar_we
        sdram   6.67 ns  (5.58 routing)  ring.ring.room_trailer -> ring.ring.reader
        usb     9.26 ns  (3.38 routing)  ring.to_usb.words (DP16KD) -> usb_last
```

No reset and no product of static registers lies on the worst path of any
clock. The core clock is now set by the register file, whose staging
registers sit beside the units they serve, so its decode and readback
paths cross much of the die (10.6 ns of routing on seed 4, which keeps
2.31 MHz of margin).

`make sta` passes on all four seeds: hold with no negative slack over
90,500 paths (worst 0.011 to 0.019 ns after charging 0.3 ns of branch skew
on about 82,300 paths), 438 asynchronous and 96 phase-related crossing
paths with no table row missing (DQ enable setup 0.978 ns on seed 1), and
every interface budget (SDRAM 0.485 ns, sensors 9.369 ns, bridge input hold
1.046 ns on seed 1).

## Run 11: release 1.1 (commit 48ff2c3)

`make release` from a clean checkout of commit 48ff2c3, on a machine
prepared by `scripts/install.sh`, placed and routed the same netlist as
run 10 (the RTL did not change between the two commits). Every clock
figure of seeds 1 to 4 equals run 10's to the hundredth of a MHz, every
seed meets every clock, the seed summary passes (committed seed 1 and three
others), and every routed seed packs (`ecppack` exit 0, not committed).
`make release-sta` passed on seeds 1 and 2.

## Run 12: a 70-hypothesis trial on the release 1.1 RTL (commit 6f1f636 with two RTL lines changed)

We placed and routed the release RTL with `NUM_HYPOTHESES = 70` in the
package and the winner's output delay taken from the hypothesis count
(`DELAY = NUM_HYPOTHESES + 8`, 78 pixels, with the claim ages grouped by
`(DELAY - 1) / 16 + 1`, still five groups). These two changes are not on
main. `make seeds` ran twice on the same netlist; the second synthesis
differs from the first only in source-line attributes, and seed 3 repeated
its figures to the hundredth of a MHz.

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | 70.10 | 125.19 | 97.45 | core and usb missed |
| 2 | not routed | | | router stopped at the 9,000 s limit, not converged |
| 3 | 82.31 (+7.31) | 132.68 (+7.68) | 113.17 (+13.17) | every clock met |
| 4 | 77.60 (+2.60) | 146.09 (+21.09) | 112.73 (+12.73) | every clock met |

Seed 1's worst core path runs from the bridge's register crossing into the
register file's write decode (14.26 ns, 11.93 ns of it routing); seed 3's
and seed 4's worst core paths are register file reads into the sequencer and
a capture, the same family as in run 10. The image packs to 58,778
TRELLIS_COMB, 60,579 flip-flops, 171 EBR and 95 MULT18.

| Unit (`scripts/unit_area.py`) | 70 hypotheses | Release 1.1 | Growth |
|---|---|---|---|
| cost volume | 25,483, 40 EBR, 48 MULT18 | 23,451, 40 EBR, 44 MULT18 | 24 instead of 22 lanes per clock phase in each pair unit |
| SGM | 16,427, 70 EBR | 14,950, 64 EBR | one lane and one previous-row EBR per hypothesis, a seventh minimum level |
| winner | 2,812, 2 EBR, 4 MULT18 | 2,666 | seventh argmin level, longer claim delay |
| rectifiers | 2,181 to 2,216 each | 2,162 to 2,265 | none |
| SDRAM ring | 2,582 | 2,585 | none |

`make sta` on seed 3 passed hold (95,973 paths, worst 0.022 ns at the 0.3 ns
branch skew), the crossing table (no crossing missing from the table) and
every interface budget. The committed seed stays 1, so this run does not
meet the sign-off's rule as it stands; seeds 3 and 4 are the candidates for
the 70-hypothesis image once its RTL matches the model (see the rate record).

## Run 13: 70 hypotheses on main (RTL of commit a8de1f4)

The first full run of the 70-hypothesis image on main, with the units'
timing changes (SGM bound in the minimum tree, cost volume output clock a
clock ahead, registered sequencer compare). `make seeds` from
`build/synth` of a8de1f4: 59,266 TRELLIS_COMB, 60,702 flip-flops, 171 EBR,
95 MULT18.

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | 68.32 | 120.25 | 97.73 | three clocks missed |
| 2 | | | | stopped by hand after 77 min with 293 overused wires, to free a core for run 14 |
| 3 | 75.97 (+0.97) | 142.05 | 99.71 | usb missed by 0.03 ns |
| 4 | 63.95 | 150.88 | 113.42 | core missed |

The worst core path of seeds 1 and 4 is the same: an I2C master's read
data through the register file's read multiplexer into `bus_rdata`, 15.64
ns on seed 4 with 13.72 ns of routing across the device
(`(46,17) -> (71,57) -> (92,81) -> (51,24)`):

```
Info:   clk-to-q  0.46  0.46 Source g_i2c[1].i2c.read_data_LUT4_B_D_TRELLIS_FF_Q.Q
Info:    routing  3.92  4.38 Net registers.readback_addr_LUT4_Z_6_C[2] (46,17) -> (71,57)
Info:    routing  5.33  14.66 Net registers.readback.0.0_DOB6_..._D[2] (92,83) -> (51,24)
Info:      setup  0.00  15.64 Source registers.bus_rdata_TRELLIS_FF_Q_6.DI
Info: 1.92 ns logic, 13.72 ns routing
```

Commit 958003f registers the read data of every register read for one
clock before `bus_rdata` takes it, so a read answers one clock later and
the multiplexer of status and counter sources ends in a register of its
own. Run 14 places that RTL.

Seed 3's usb miss runs from the IN FIFO's lost-frame counter through the
nonzero test of its pending count to the enable of the counter's gray
register, which the placer put by the core side (6.02 ns of the 10.03 ns
route). Seed 1's usb path starts at the IN FIFO's buffer RAM output
(5.05 ns clock to output) and runs into the bridge's response FIFO. Seed
1's sdram path runs from the ring's read arming through the controller's
ready into a row FIFO enable, spread over 38 columns of the bottom edge.

## Run 14: registered read data (RTL of commit 958003f)

The register file's read data is registered before `bus_rdata`. `make
seeds` from a synthesis of 958003f: 59,265 TRELLIS_COMB, 60,734
flip-flops, 171 EBR, 95 MULT18.

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | 70.82 | 151.19 | 95.24 | core and usb missed |
| 2 | 70.73 | 126.12 | 92.11 | core and usb missed |
| 3 | 76.88 (+1.88) | 137.36 (+12.36) | 110.96 (+10.96) | every clock met |
| 4 | | | | stopped by hand with 2,279 arcs left to route, to free a core for run 15 |

The read multiplexer left the worst paths. The core clock is now set by
the register file's address decode: the bridge's request address through
`decode` (its offset subtractions and index compares) into the one-hot
write hits of the staged scalars, 14.12 ns on seed 1 with 11.79 ns of
routing. The usb clock is set on both seeds by the IN FIFO's lost-frame
counter enable of run 13 (10.50 ns on seed 1, 9.42 ns of it routing):

```
Info:   clk-to-q  0.46  0.46 Source registers.next_req_LUT4_Z_22_B_TRELLIS_FF_Q.Q
Info:      setup  0.00  14.12 Source registers.scalar_we_LUT4_Z_18_C_TRELLIS_FF_Q.DI
Info: 2.33 ns logic, 11.79 ns routing
Info:   clk-to-q  0.46  0.46 Source ring.to_usb.lost_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.50 Source ring.to_usb.lost_LUT4_D_Z_LUT4_Z_7_D_TRELLIS_FF_Q.CE
Info: 1.08 ns logic, 9.42 ns routing
```

Both are fixed at their cause for run 15. Each scalar's write hit compares
the request address with that scalar's own address, a constant from
`scalar_address`, the inverse of `decode` (an elaboration check fails
when the two disagree, seen with 0x021C changed to 0x0218). The lost-frame
counter's enable comes from a registered nonzero flag of the pending
count, computed from the count's next value, so the count is unchanged
clock for clock.

## Run 15: address-compare write hits and the lost-count enable (RTL of commit efd1ba7)

`make seeds` from a synthesis of efd1ba7: 59,279 TRELLIS_COMB, 60,735
flip-flops, 171 EBR, 95 MULT18. The four seeds ran beside the ring-fill
case. At the stop only seed 2 had finished:

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | | | | still routing after 100 min (40,237 arcs left, overuse falling) |
| 2 | 68.95 | 137.42 | 94.40 | core and usb missed |
| 3 | | | | still routing after 100 min (31,067 arcs left) |
| 4 | | | | still routing after 100 min (44,001 arcs left) |

The register file's decode and the lost-frame enable left the worst paths
of seed 2. Its core clock is now set by a path from an active register of
the register file through the sequencer's slot logic into a rectifier's
error flag, 14.50 ns with most of it routing across the left third of the
device. Its usb clock is set by the IN FIFO's buffer RAM output (4.85 ns
clock to output) into the bridge's transmit word RAM, 10.59 ns, the family
run 13's seed 1 showed:

```
Info:   clk-to-q  4.85  4.85 Source ring.to_usb.words.0.0.DOA3
Info:      setup  0.00  10.59 Source bridge.link.tx_word.0.0$DPRAM_COMB3.WD
Info: 5.27 ns logic, 5.32 ns routing
```

The next steps are a register on the IN FIFO's read data before the bridge
and the floorplan for the static placer. No seed of the current RTL has
met every clock, so the committed seed stays 1 and `make sta` was not run
at 70 on main.

## Run 16: frame height registered in the sequencer, link word registered (RTL of commit b11c996)

The sequencer takes the frame height and its two derived figures from
registers loaded at the frame start, and the USB link registers each pushed
word before writing its buffer (run 15's worst core and usb paths). One
synthesis of b11c996 was placed two ways, side by side.

Without regions (`make seeds` flow, static placer), seeds 1 to 4, and later
seeds 5 to 8 on the cores the floorplan trial freed:

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 2 | 78.15 (+3.15) | 128.49 (+3.49) | 91.47 | usb missed |
| 3 | 63.50 | 134.66 (+9.66) | 98.73 | core and usb missed |
| 1, 4 | | | | stopped by hand after 100 min of routing (34,036 and 23,558 arcs over capacity), once seeds 2 and 3 had shown the next two causes |
| 5 to 8 | | | | stopped by hand during routing, for run 17 |

The sequencer's compares left the worst paths: seed 2 meets the core clock,
its worst core path now a nominal-row compare of the slot logic, 12.80 ns.
Two causes remain. The usb clock is set on seed 2 by the IN FIFO's record
buffer RAM output (5.05 ns clock to output) through `record_last` into the
link's source logic, 10.93 ns, and seed 3's core clock by the register
file's read multiplexer: the request index goes out to the counter sources
by the row packer and comes back to the read data register, 15.75 ns with
14.04 ns of routing:

```
Info:   clk-to-q  5.05  5.05 Source ring.to_usb.words.0.0.DOB14
Info:    routing  2.66  9.33 Net record_last (117,12) -> (80,5)
Info: 5.88 ns logic, 5.05 ns routing
Info:   clk-to-q  0.46  0.46 Source registers.readback_addr_LUT4_Z_2_C_TRELLIS_FF_Q_1.Q
Info:    routing  5.09  5.55 Net registers.read_word_held_..._B[2] ... -> (76,81)
Info:    routing  5.55 14.77 Net g_sensor_control[1].release_reg.d_LUT4_A_D[3] (98,83) -> (44,30)
Info: 1.71 ns logic, 14.04 ns routing
```

Commit 2de978f gives the IN FIFO a two-register skid stage at its output
(run 17), and the register file's read data then passes two register
levels, the groups of sources first (run 18).

With regions (`PREPLACE=constraints/floorplan.py`, the SGM in columns 72
to 124 and rows 2 to 75, the cost volume in columns 2 to 78 and rows 18 to
93), seeds 1 to 4: **no seed placed.** The static placer's spreading does
not see the regions, and its overlap stopped falling at 11.1 to 11.9% of
the flip-flops (the unconstrained seeds went below 10% and on). Each seed
then sat in its strict legaliser ("Strict legalising 63144 cells") for 39
minutes without a line of progress and was stopped. nextpnr's static placer
tests a region only in that legaliser, which searches at random around each
cell's unconstrained position with a slowly growing radius, so every cell
that the spreading left outside its region is a long search. This is the
floorplan attempt for the static placer; with the heap placer the SGM
region did not legalize in run 5 either.

## Run 17: IN FIFO skid stage (RTL of commit 2de978f)

`make seeds` flow from a synthesis of 2de978f (59,330 TRELLIS_COMB), seeds
1 to 4 beside run 18 and the rate cases.

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | 68.37 | 165.45 (+40.45) | 84.26 | core and usb missed |
| 2 to 4 | | | | stopped by hand after 80 min of routing (36,247, 21,188 and 20,883 arcs over capacity), once seed 1 had shown the skid stage's flaw and run 18 carried the read-data fix |

Seed 1's core clock is the register file's read multiplexer of run 16's
seed 3 (14.63 ns, 13.13 ns of routing), which run 18 addresses. Its usb
clock shows a flaw of the skid stage: the bridge's ready (from the link's
buffer pointers) decides whether the RAM word goes to the output register
or the spare one, so it enables 72 flip-flops on both sides of the stage,
and the placer put that enable by the RAM, 58 columns from the link
(11.87 ns, 10.16 ns of routing):

```
Info:   clk-to-q  0.46  0.46 Source bridge.link.tx_tail_TRELLIS_FF_Q_2.Q
Info:    routing  3.57  7.93 Net ring.to_usb.pop_..._Z[1] (99,7) -> (41,16)
Info:    routing  3.73 11.87 Net ring.to_usb.out_free (41,16) -> (98,5)
Info: 1.71 ns logic, 10.16 ns routing
```

Commit 0f7fbb6 made the IN FIFO's output a two-entry register queue: the
RAM is read into it by write select while it holds fewer than two words,
and the bridge's ready reaches only the queue's count and read select, four
flip-flops. That change was taken back when run 18 closed without it (see
run 19).

## Run 18: two-level register reads (RTL of commit 2b53f6e)

`make seeds` flow from a synthesis of 2b53f6e (59,369 TRELLIS_COMB, 60,964
flip-flops, 171 EBR, 95 MULT18), seeds 1 to 4.

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | | | | not converged at the 9,000 s limit (30,534 arcs over capacity) |
| 2 | 67.95 | 118.53 | 104.81 (+4.81) | core and sdram missed |
| 3 | 76.86 (+1.86) | 145.52 (+20.52) | 105.73 (+5.73) | **every clock met** |
| 4 | 77.56 (+2.56) | 161.84 (+36.84) | 107.48 (+7.48) | **every clock met** |

Sensor clocks (25.2 MHz) are above 108 MHz on seeds 3 and 4. Both seeds
pack (`ecppack` exit 0, not committed). The seed summary with seed 3
committed passes: seeds 3 and 4 meet every clock. Worst paths of seed 3:
core 13.01 ns from the cost volume's phase counter to its emit strobe
(11.93 ns routing), sdram 6.87 ns from the ring's write request into the
controller's bank address, usb 9.46 ns from the IN FIFO's flush
synchronizer into the crossing's read pointer. Seed 4's core path runs
from the SGM's output strobe into the winner's first argmin level
(12.89 ns, 7.58 ns routing).

The register read path left the worst paths of seed 2. Its core clock is
set by the narrow pair unit's plan sequencer: the active offset through the
compare with the plan's copy (`changed`) into the enables of the
sequencer's registers, which the placer spread from row 24 to row 74
(14.72 ns, 12.39 ns of routing). Its sdram clock is set by the controller's
write-data pop through the row FIFO's read side, spread from column 70 to
column 115 of the bottom edge (8.44 ns, 6.73 ns of routing):

```
Info:   clk-to-q  0.46  0.46 Source registers.active_TRELLIS_FF_Q_50.Q
Info:    routing  3.80  8.99 Net costs.u_narrow.u_plan.next_steps_..._D[1] (49,72) -> (23,24)
Info:    routing  3.38 12.97 Net costs.u_narrow.u_plan.order_..._Z[1] (23,24) -> (46,57)
Info:      setup  0.00 14.72 Source costs.u_narrow.u_plan.center_shift_CCU2C_S1_2_B0_TRELLIS_FF_Q.CE
Info: 2.33 ns logic, 12.39 ns routing
Info:   clk-to-q  0.46  0.46 Source ring.ring.controller.wr_pop_TRELLIS_FF_Q.Q
Info:    routing  1.96  6.39 Net ring.rows.pop (111,92) -> (75,93)
Info: 1.71 ns logic, 6.73 ns routing
```

Commit 0f7fbb6 registered the plan's compare before the idle state acts on
it, so that a change starts the plan, and clears ready, one clock later,
thousands of clocks before a row uses it; it was taken back with the
queue (run 19). The row FIFO's read side
is not changed yet: the sdram clock met on every other finished seed of
runs 16 to 18 (128.49 to 165.45 MHz).

## Run 19: IN FIFO queue and registered plan compare (RTL of commit 0f7fbb6), stopped

Seeds 1 to 4 of 0f7fbb6 were started at the same time as the last hour of
run 18. When seeds 3 and 4 of run 18 met every clock, run 19 was stopped in
its first minutes of routing (131,870 to 227,406 arcs over capacity), and
main went back to the RTL of 2b53f6e (commit 1bcadfb), so that the
committed RTL is the one with a closing pair of seeds. The queue and the
plan compare passed every bench and the sixteen top-level cases; they wait
for a run of their own, and the paths they address (run 17's seed 1 usb
path, run 18's seed 2 core path) stay listed.

## Run 20: first release 2.0 run (commit 4ecc1d5, RTL of 2b53f6e)

`make release` from a clean checkout of commit 4ecc1d5. Synthesis gave the
netlist of run 18 (the RTL is that of 2b53f6e), and seeds 2 to 4 repeated
run 18's figures to the hundredth of a MHz, as nextpnr is deterministic for
one netlist and seed:

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | | | | stopped at the 9,000 s limit after 6,469 s of routing, 1,139 arcs still to route (run 18: 30,534 over capacity) |
| 2 | 67.95 | 118.53 | 104.81 (+4.81) | core and sdram missed |
| 3 | 76.86 (+1.86) | 145.52 (+20.52) | 105.73 (+5.73) | **every clock met** |
| 4 | 77.56 (+2.56) | 161.84 (+36.84) | 107.48 (+7.48) | **every clock met** |

Seeds 2 to 4 pack (`ecppack` exit 0, not committed), with no nextpnr
warning. The seed summary found seeds 3 and 4 closing but exited 1,
because seed 1 had no report: it treated a seed stopped at the time limit
like a crashed one. `make seeds` failed and `make release` stopped before
`make release-sta`. Every other target of the run passed: `make test`,
`make accuracy` (bars met), `make rates` (the three release cases, among
them `rate_stall_h480` in 7,368 s), `make netlist-smoke`, `make coverage`
(94.1%) and `make xcheck`.

Fix (d64e132): the summary reports a seed that `timeout` stopped (exit
status 124, with its log) as not converged, never as closing, and still
fails on a crash, a missing status or a time-out without a log; the
verdict is unchanged (the committed seed and one other meet every clock).
Six tests of the summary are in `tests/sta/test_pnr_summary.py`, two of
which fail on the old script.

## Run 21: release 2.0 (commit d64e132, RTL of 2b53f6e)

`make release` from a clean checkout of commit d64e132 on a machine
prepared by `scripts/install.sh`. The netlist is that of runs 18 and 20,
and seeds 3 and 4 routed to a `routed.json` byte-identical to run 18's
(same MD5).

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | 79.78 (+4.78) | 133.89 (+8.89) | 101.93 (+1.93) | **every clock met**, routed in 6,153 s, just inside the 9,000 s limit |
| 2 | 67.95 | 118.53 | 104.81 (+4.81) | core and sdram missed |
| 3 | 76.86 (+1.86) | 145.52 (+20.52) | 105.73 (+5.73) | **every clock met** |
| 4 | 77.56 (+2.56) | 161.84 (+36.84) | 107.48 (+7.48) | **every clock met** |

Seed 1, which the limit stopped in runs 18 and 20 (the latter with 1,139
arcs still to route), converged this time on a less loaded machine; its
worst paths are core 12.53 ns from the SGM's output strobe into the
winner's first argmin level (7.60 ns routing), sdram 7.47 ns inside the
ring's crossing write side, and usb 9.81 ns from the link's buffer tail
to the ring's epoch register (8.10 ns routing). The seed summary with
seed 3 committed passed (seeds 1, 3 and 4 meet every clock), with no
allow-fail or allow-unconstrained option. All four seeds pack (`ecppack`
exit 0, not committed). `make release-sta` passed on seeds 3 and 1
(`runs/sta/README.md`). The worst paths are those of run 18. The
floorplan table is seed 3 of run 18, the same routed netlist.

`git diff 48ff2c3 d64e132 -- constraints/alphard.lpf` is empty: no
`LOCATE`, `IOBUF` or `FREQUENCY` line differs from release 1.1.

## Run 22: release 2.1 RTL ahead of the release (commit d309595), stopped

The four seeds of the release 2.1 netlist were started from commit d309595
to learn the closure early, and stopped during placement after 22 minutes
when `make release` of commit c1c9ab7, the same RTL and hold buffer step,
started. Nothing was decided by it.

## Run 23: release 2.1 candidate (commit c1c9ab7)

`make release` from a clean checkout of commit c1c9ab7 on a machine
prepared by `scripts/install.sh`, 20:50 to 23:27 (2 h 37 min, exit status
2). The seed summary failed, so `release-sta` did not run:

```
Seeds meeting every clock: none. Committed seed3 does NOT meet every clock; 0 other seed(s) meet every clock: FAIL.
make[1]: *** [Makefile:85: seeds] Error 1
```

 The RTL differs from release 2.0 by the
availability bit of check 3, the trigger timer, the IN FIFO output queue
and registered plan compare, the row FIFO pop and the kept phase copies.
The netlist packs to 59,181 TRELLIS_COMB, 188 fewer than release 2.0. The
run does not close.

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Result |
|---|---|---|---|---|
| 1 | 81.70 (+6.70) | 101.66 | 92.81 | sdram and usb missed, routed in 2,600 s |
| 2 | 69.38 | 144.01 (+19.01) | 115.61 (+15.61) | core missed, routed in 4,758 s |
| 3 | | | | stopped at the 9,000 s limit with 22,862 arcs still to route (7,043 s of routing) |
| 4 | | | | stopped at the 9,000 s limit with 48,545 arcs still to route (6,849 s of routing) |

The worst path of each clock on the routed seeds:

| Seed | Clock | Path | Delay | Routing |
|---|---|---|---|---|
| 1 | core | SGM output strobe (`aggregate.out_valid`) into the winner's second argmin level | 12.24 ns | 6.42 ns |
| 1 | sdram | ring `read_armed` at X104 through the SDRAM controller's `ready` logic at X37 and back to the row FIFO pop enable at X111 | 9.84 ns | 8.34 ns |
| 1 | usb | the link's `write_launch` loop, bridge at X116 through two LUTs at X54 and back | 10.77 ns | 8.86 ns |
| 2 | core | `rst_system` into the enable inverter of the pad registers at X6/Y81 and on to the `usb_reset_n` pad at X49/Y0 | 14.41 ns | 13.65 ns |
| 2 | sdram | ring `req_write` into the controller's command address enables | 6.94 ns | 5.65 ns |
| 2 | usb | link buffer tail into the ring's IN FIFO pop | 8.65 ns | 6.32 ns |

The causes differ from release 2.0's. The row FIFO pop path of run 21's
seed 2 (118.53 MHz) and the plan compare (67.95 MHz) are gone, and the
committed seed's phase path no longer appears, but each seed shows another
path placed across the device:

* On seed 1 the SDRAM controller's 308 cells sit at a median column of 38,
  between its command pins (`sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n` and
  `sdram_we_n` at columns 4 to 18 of the bottom edge, bank 8) and its
  address, bank and clock pins (columns 107 to 126), while the ring and
  row FIFO sit at a median column of 116 and 71. The handshake between them crosses
  the device twice in one sdram clock. The bridge's link logic is split
  the same way (33 of its 611 cells below column 80).
* On seed 2 the synthesized netlist has one `~rst` inverter for the
  enables of four pad registers (`sensor0_reset_n` to `sensor2_reset_n` on
  the left edge and `usb_reset_n` at the top), so it was placed between
  them and the core path from the reset register to the top pad crosses
  the device twice. The cause is in `io_register`, whose enable follows the
  reset; synthesis merges the equal inverters of its instances.

Fixes for these two causes (a registered handshake between the ring and
the controller, or the controller's logic kept by the ring, and one
inverter per pad register) are not made, and seeds 3 and 4 gave no
result, so none of the three attempts that the closure aim allows has been
spent on them. `make sta` on seeds 1 and 2 (`runs/sta/README.md`): hold
passes on both with 0.011 and 0.013 ns after the skew, budgets pass, and
the crossings pass on seed 2 and fail on seed 1, whose DQ write data and
enables miss setup at the falling capture edge by 0.167 ns. All routed
seeds pack (`ecppack` exit 0, not committed). No placement picture is
committed for this run, because no seed closes.

`git diff d64e132 c1c9ab7 -- constraints/alphard.lpf` is empty: no
`LOCATE`, `IOBUF` or `FREQUENCY` line differs from release 2.0.


## Run 24: commit dbc1e8b, seed 1 only, stopped

`make seeds` on commit dbc1e8b (the RTL of the release 2.1 candidate) to
have a routed seed for the hold buffers chosen after placement. Seed 1
routed with the same figures as run 23's seed 1 (core 81.70, sdram 101.66,
usb 92.81 MHz), which shows that the same netlist and seed give the same
placement and route. Seeds 2 to 4 were stopped while routing, beside test
runs that loaded the machine to 40 to 60 processes on 15 cores. The hold
check of seed 1 at the restored 0.500 ns skew (clock and reset plan, "Hold
buffers after placement") fails on 3,892 paths, the worst with -0.189 ns.

Two runs of seeds 1 and 3 with the model-based hold buffers (11,634 and
about 11,200 buffers) were stopped while routing: after 2,894 s of routing
seed 1 still had 18,000 arcs to route, and seed 3 57,800 after 5,188 s.
The model chooses about three links for every one that fails, so the
buffers are now taken from the hold report of a routed run of the same
seed instead (run 25).

## Run 25: commit ba7a74b (the four mends, the closure fixes and the 0.500 ns skew)

`make release` from a clean checkout of commit ba7a74b on a machine
prepared by `scripts/install.sh`, started at 19:40. Its RTL adds to the
release 2.1 candidate the four mends of the faults found at the pins of
dbc1e8b and the three closure fixes of run 23's paths: one enable inverter
kept per I/O register (a9fdb33), a registered request ready in the SDRAM
controller (b60c40c) and a pad copy of the link's write decision
(f506166). The netlist packs to 59,186 TRELLIS_COMB and 60,056 flip-flops.
Every seed meets every clock, with no allow-fail option:

```
Seeds meeting every clock: seed1, seed2, seed3, seed4. Committed seed3 meets every clock; 3 other seed(s) meet every clock: PASS.
```

| Seed | core (75 MHz) | sdram (125 MHz) | usb (100 MHz) | Routing |
|---|---|---|---|---|
| 1 | 85.46 (+10.46) | 139.84 (+14.84) | 109.39 (+9.39) | 2,327 s |
| 2 | 79.41 (+4.41) | 144.36 (+19.36) | 118.50 (+18.50) | 6,208 s |
| 3 (committed) | 81.57 (+6.57) | 150.11 (+25.11) | 118.53 (+18.53) | 6,154 s |
| 4 | 82.96 (+7.96) | 151.42 (+26.42) | 115.26 (+15.26) | 6,924 s |

The committed seed is above each clock by more than 3% (77.25, 128.75 and
103.0 MHz). The sensor clocks are above 122 MHz on every seed. The three
paths that set run 23's clocks no longer appear: the worst sdram path is
now inside the ring (seed 3: `room_trailer` to `reader`, 6.66 ns, or the
IN FIFO's write-side gray count), the worst usb path runs from the IN
FIFO's word memory into its output queue (8.44 ns, 3.18 ns of routing),
and the worst core path is in the frame sequencer's slot and row compare
(12.26 ns on seed 3) or from the register file's active set into the cost
volume (seed 4). Routing took 39 to 115 minutes a seed; seeds 2 to 4 ran
beside the release's test, rate and four-state builds until about 20:30.

Hold at the plan's 0.500 ns skew fails on every seed (hold check only,
`scripts/sta_hold.py` on each routed seed as soon as it finished):

| Seed | Paths below a branch | Failing at 0.500 ns | Worst | Links below 0.030 ns |
|---|---|---|---|---|
| 1 | 87,002 | 3,691 | -0.189 ns | 4,919 |
| 2 | 87,362 | 3,629 | -0.183 ns | 4,985 |
| 3 | 87,427 | 3,647 | -0.183 ns | 4,829 |
| 4 | 87,696 | 3,683 | -0.183 ns | 5,007 |

Each seed has 95,716 hold paths. `release-sta` ran `make sta` on seed 3:
hold fails as above, the crossings pass (441 asynchronous and 96
phase-related paths, every one in the table; the new numbering epoch
crossing routes in 1.741 ns against 8 ns; DQ write data and enables keep
0.878 ns of setup at the falling capture edge) and the budgets pass at the
0.500 ns skew (SDRAM read capture hold 0.285 ns, bridge input hold 0.846
ns, sensors 9.369 ns). So `make release` ended with exit status 2:

```
hold:      RESULT: FAIL
crossings: RESULT: PASS
budgets:   RESULT: PASS
make: *** [Makefile:151: release] Error 2
```

All four seeds pack (`ecppack` exit 0, not committed). `placement.png`
shows the committed seed 3, with its legend in `placement_legend.txt`
(`scripts/place_png.py`): the cost volume on the left, the SGM on the
right, the rectifiers at the top left and the ring at the bottom right.

Each closing seed was therefore routed again with the hold buffers chosen
from its own hold report (run 26).

## Run 26: run 25's seeds routed again with hold buffers (scripts of d8202af and 992d926)

Each closing seed of run 25 was placed and routed again from the same
netlist (`build/synth/alphard_top.json` of the release) with
`HOLD_ECO=1 HOLD_ECO_GUIDE=<its hold report> scripts/pnr.sh N`, the steps
of `make hold-eco`, started by hand on the release's build as each seed
finished. The placement repeats run 25's, and `scripts/hold_eco.py`
buffers the links that the report finds below 0.030 ns before routing.

| Seed | Script | Buffers (into DI, routed) | core / sdram / usb MHz | Hold at 0.500 ns | Routing |
|---|---|---|---|---|---|
| 1 | ab083e7 (four tiles) | 4,858 (1,336, 3,522), 42 links without a free LUT | 85.92 / 137.89 / 107.02 | 1,228 fail, worst -0.180 ns | 4,033 s |
| 1 | d8202af (twelve tiles) | 4,900 (1,333, 3,567) | 84.98 / 140.41 / 109.18 | 1,217 fail, worst -0.161 ns | 3,223 s |
| 1 | 992d926, reports of run 25 and of the line above joined | 6,757 (1,708, 5,049) | 85.01 / 139.84 / 109.22 | 528 fail, worst -0.136 ns | 3,396 s |
| 2 | d8202af | 4,944 (1,374, 3,570), 1 without a free LUT | 81.05 / 141.08 / 120.93 | 1,244 fail, worst -0.179 ns | 6,868 s |
| 3 (committed) | d8202af | 4,802 (1,378, 3,424) | 77.24 / 150.13 / 117.07 | 1,264 fail, worst -0.171 ns | 7,083 s |
| 4 | d8202af | 4,985 (1,368, 3,617) | | stopped at the 9,000 s limit with 13,058 arcs still to route | 7,547 s when stopped |

Every routed run meets every clock and packs. No failing path passes
through a buffer: on seed 1 (d8202af) 1,199 of the 1,217 are direct links
into M, 12 LUT RAM write addresses, 5 clock enables and one block RAM
address, and every one kept 0.030 ns or more on run 25, 367 of them more
than 0.3 ns. The router leads fewer links round a detour once the buffers
take room, so the next route has short links that the last one did not.
Joining the reports of the runs with and without buffers cut the count by
a factor of about 2.3 in one more round. On seeds 2 and 3 `make sta` passes the
crossings (DQ write data and enables 0.983 and 0.878 ns of setup) and the
budgets (SDRAM read capture hold 0.285 ns, bridge input hold 0.846 ns)
and fails hold. The committed seed 3 with buffers meets the core clock at
77.24 MHz, 0.01 MHz short of the committed seed's 3% aim (77.25 MHz). The runs ran five at a time on 15 cores. The rounds that could close
hold at this rate (about three more) were not run; the seeds other than 1
routed more slowly with buffers than without. The seed summary of these
runs (`scripts/pnr_summary.py` on `build/pnr-eco`, committed seed 3):

```
Seeds meeting every clock: seed1, seed2, seed3. Committed seed3 meets every clock; 2 other seed(s) meet every clock: PASS.
```
