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
placement of seed 2 is `placement_first.png` (cost volume purple on the
left, SGM red on the right, rectifiers teal at the top left, winner pale
green at the bottom right).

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
