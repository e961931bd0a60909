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
`placement.png` now shows run 2, which kept that arrangement.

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
