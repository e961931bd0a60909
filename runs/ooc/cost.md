# Cost volume out-of-context timing

One pair unit (`pair_cost`) and the whole cost volume (`cost_volume`, two
pair units, the reference rows and the combination) were synthesized and
placed alone at 100 MHz, a third above the 75 MHz core clock, on the
LFE5U-85F, grade 7, CABGA554, with 64 hypotheses.

```
yosys -p 'read_slang rtl/alphard_pkg.sv rtl/cost_pkg.sv rtl/cost_rows.sv rtl/cost_plan.sv rtl/cost_sad.sv
          rtl/cost_parabola.sv rtl/pair_cost.sv rtl/cost_volume.sv --top pair_cost;
          synth_ecp5 -nowidelut -top pair_cost -json build/cost/ooc/pair.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/cost/ooc/pair.json
             --freq 100 --placer static --report build/cost/ooc/pair_report.json --timing-allow-fail
```

The whole unit uses `--top cost_volume`. Yosys 0.69 and nextpnr-ecp5 0.11.1,
with `TMPDIR=/tmp`, default seed.

## Runs

| Run | Top | Change | LUT | LUT4 before packing | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|---|---|
| 1 | `pair_cost` | first complete unit | 18,010 | 16,188 | 17,886 | 4 | 0 | 83.8 MHz | row EBR output through the slot rotation to the column register |
| 2 | `pair_cost` | EBR output retimed, window and interpolation split, plan words in EBR | 17,371 | 15,457 | 19,150 | 10 | 0 | 93.1 MHz | plan sequencer, `p` to the lane arithmetic |
| 3 | `pair_cost` | plan lane arithmetic registered | 17,365 | 15,451 | 19,162 | 10 | 0 | 90.9 MHz | plan sequencer, next hypothesis compare to a clock enable |
| 3 | `cost_volume` | as run 3 | 36,336 | 32,272 | 39,467 | 24 | 0 | not finished | |

LUT is TRELLIS_COMB from the nextpnr utilisation report. It is about 1,900
above the LUT4 count before packing because of feed-through LUTs for the
register chains. Run 3 of `pair_cost` counts 10,099 LUT4 and 2,676 CCU2C in
yosys.

The plan budgets 12,000 LUTs per pair unit (design review finding DR8) and
3,000 for the reference rows and combination, 27,000 in all. Run 3 is 17,365
per pair unit and 36,336 for the whole unit, 35% over the plan. The yosys
counts of the parts of one pair unit (LUT4 plus two per CCU2C) are:

| Part | Count | LUT4 each | LUT4 |
|---|---|---|---|
| SAD lane (`cost_sad`) | 23 | 293 | 6,739 |
| interpolation lane (`cost_parabola`) | 22 | 185 | 4,070 |
| plan (`cost_plan`) | 1 | 780 | 780 |
| partner rows (`cost_rows`) | 1 | 376 | 376 |
| ring, shift vector, window, expansion | 1 | | about 3,490 |

With 70 hypotheses (package copy with `NUM_HYPOTHESES = 70`, synthesis only,
run 2 logic) one pair unit counts 11,001 LUT4, 2,912 CCU2C (16,825 LUT4 in
all), 20,816 FF and 10 EBR, with 25 SAD lanes and 24 interpolation lanes.

## Cause and fix

Run 1 started every row column read at the block RAM output, whose
clock-to-out is 5.05 ns, and rotated and masked it in the same clock:

```
clk-to-q   5.05  u_rows.g_block[3].memory.0.0
routing    1.66  -> memory.0.0_DOB8_LUT4_C
...
setup      0.36  u_rows.column_TRELLIS_FF_Q_11
6.65 ns logic and clock-to-out, 5.29 ns routing
```

The RAM word is now registered once before the rotation, which moves the
first cost from 106 to 107 clocks after `depth_start`. The same run showed the
plan's control word leaving a LUT RAM straight into the window shifter with a
fan-out of about 450. The control words now sit in the 6 spare EBRs of the
unit and are registered twice, the window shift takes two clocks and the
interpolation lane four, so the first cost comes 108 clocks after
`depth_start`.

Runs 2 and 3 end in the plan sequencer, which only runs for a few hundred
clocks after a register change. Run 2 went from `p` through the rounding of
`m` and the centre difference into the shift chains (10.74 ns, 4.50 ns logic,
6.23 ns routing). The lane results are now registered and a lane takes two
clocks. Run 3 then went from the hypothesis counter through the 32-bit clamp
compares of the next hypothesis into the clock enable of `p` (11.01 ns, 4.48
ns logic, 6.53 ns routing). Those two results are now registered as well.
That change passes the testbench, but its place and route had not finished
when this record was written, so the Fmax after it is unchecked.

## Not met and not checked

- 100 MHz is not met. The best run is 93.1 MHz (run 2), which is above the
  75 MHz core clock. Every path seen so far after run 1 is in the per-frame
  plan, not in the pixel datapath.
- The LUT count is 35% over the plan. The SAD lanes are 43% of a pair unit.
  Moving the `|t| u` product of each interpolation lane to a MULT18X18D
  would save about 50 LUT4 per lane (about 1,100 per unit) for 22 MULT18 per
  unit, 44 in all, which keeps 42% of the device's MULT18 free with the
  rectifiers and the winner; this was not done because the plan prefers LUT
  shift-add for these small products.
- 39,467 FF for the whole unit is 47% of the device. Of these, about 5,800 per
  pair unit are the 21-clock column histories of the SAD lanes, which could go
  into distributed RAM.
- The whole unit was not timed to the end, only the pair unit.
