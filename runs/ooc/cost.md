# Cost volume out-of-context timing

One pair unit (`pair_cost`) and the whole cost volume (`cost_volume`, two
pair units, the reference rows and the combination) were synthesized and
placed alone at 100 MHz, a third above the 75 MHz core clock, on the
LFE5U-85F, grade 7, CABGA554, with 64 hypotheses.

```
F="rtl/alphard_pkg.sv rtl/cost_pkg.sv rtl/cost_rows.sv rtl/cost_plan.sv rtl/cost_sad.sv
   rtl/cost_parabola.sv rtl/pair_cost.sv rtl/cost_volume.sv"
TMPDIR=/tmp yosys -p "read_slang $F --top pair_cost;
                      synth_ecp5 -nowidelut -top pair_cost -json build/cost/ooc2/pair.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/cost/ooc2/pair.json
             --freq 100 --placer static --report build/cost/ooc2/pair_report.json --timing-allow-fail
```

The whole unit uses `--top cost_volume`. Yosys 0.69 and nextpnr-ecp5 0.11.1,
default seed. LUT is TRELLIS_COMB and FF is TRELLIS_FF from the nextpnr
utilisation report, EBR is DP16KD. Each run used a frozen copy of the RTL, so
runs 5 to 10 measure one step each.

## Runs

| Run | Top | Change | LUT | FF | EBR | MULT18 | Fmax |
|---|---|---|---|---|---|---|---|
| 1 | `pair_cost` | first complete unit | 18,010 | 17,886 | 4 | 0 | 83.8 MHz |
| 2 | `pair_cost` | EBR output retimed, window and interpolation split, plan words in EBR | 17,371 | 19,150 | 10 | 0 | 93.1 MHz |
| 3 | `pair_cost` | plan lane arithmetic registered | 17,365 | 19,162 | 10 | 0 | 90.9 MHz |
| 4 | `pair_cost` | plan next-hypothesis compare registered | 17,381 | 19,171 | 10 | 0 | 94.8 MHz |
| 4 | `cost_volume` | as run 4 | 36,370 | 39,485 | 24 | 0 | 88.8 MHz |
| 5 | `pair_cost` | strobes from registers, row read column and write registered, plan step table | 17,274 | 19,191 | 10 | 1 | 106.4 MHz |
| 5 | `cost_volume` | as run 5 | 36,154 | 39,522 | 24 | 2 | 80.3 MHz |
| 6 | `pair_cost` | `\|t\|u` on a MULT18X18D | 16,073 | 19,191 | 10 | 23 | 93.4 MHz |
| 6 | `cost_volume` | as run 6 | 33,746 | 39,522 | 24 | 46 | 78.0 MHz |
| 7 | `pair_cost` | column histories in EBR, missing count as countdown | 16,050 | 14,053 | 18 | 23 | 108.6 MHz |
| 7 | `cost_volume` | as run 7 | 33,698 | 29,246 | 40 | 46 | 78.1 MHz |
| 8 | `pair_cost` | `no_rw_check` on the row and plan memories, step table, expansion bit registered, no row rotation | 15,618 | 13,622 | 18 | 22 | 114.5 MHz |
| 9 | `pair_cost` | row controls and reference registered inside each pair unit | 15,606 | 13,685 | 18 | 22 | 115.2 MHz |
| 9 | `cost_volume` | as run 9 | 32,729 | 28,398 | 40 | 44 | 76.6 MHz |
| 10 | `pair_cost` | ring fill column without a modulo | 15,606 | 13,685 | 18 | 22 | 115.2 MHz |
| 10 | `cost_volume` | as run 10 | 32,730 | 28,403 | 40 | 44 | not finished |

Runs 1 to 3 are the earlier record. Run 4 is the last change of that record
placed and routed for the first time. Run 8 was not run for `cost_volume`.
Run 10 of `cost_volume` had not finished placement when this record was
written, so its Fmax is open. Its counts are from the packed design and are
final. Run 10 changes only `cost_volume.sv`, so the pair unit is the same
netlist as in run 9 and gives the same result.

At 70 hypotheses (package copy with `NUM_HYPOTHESES = 70`, synthesis only,
run 10 logic) one pair unit counts 9,746 LUT4, 2,649 CCU2C, 14,865 FF,
18 EBR and 24 MULT18X18D.

Runs 5 to 7 carry one stray MULT18X18D per plan. The index
`order * LANES + lane` of the step table was mapped to a multiplier, and in
run 6 its path set the Fmax (`u_plan.order` through `MULT18X18D` to
`next_steps_held`, 10.71 ns). From run 8 the table is indexed as a
two-dimensional array and the multiplier is gone, so runs 5 to 7 overstate
MULT18 by one per unit and run 6 understates the Fmax of its own change.

## Cause and fix

Run 4 of the whole unit ended in the partner row write hold. The path went
from the pair unit's read column through the adder `partner_column +
m_min - 1`, the hold compare and into the write enable of the row EBRs:

```
clk-to-q  0.46  u_wide.u_rows.read_x_CCU2C_S1_1_A0_LUT4_Z_D_TRELLIS_FF_Q_1.Q
...
setup     0.36  rect_valid_LUT4_D_2_Z_LUT4_C_Z_LUT4_D_2_Z_TRELLIS_FF_LSR_Q_TRELLIS_FF_Q.LSR
Max frequency for clock 'clk': 88.77 MHz (FAIL at 100.00 MHz)
```

The schedule now decodes every strobe from its next state, the pair unit
forms the read column in a register and the rows register the incoming pixel
before the hold. The first cost still comes 108 clocks after `depth_start`.

In the pair unit the plan still set the limit. The clamped compare of the
next hypothesis was a 32-bit integer compare, and it is now a table built at
elaboration, because whether `p` steps after a lane depends only on the lane.
The expansion bit, an OR over 22 compares, is registered before it enters the
chain, which adds one clock per word to the plan.

Runs 5 to 9 of the whole unit ended in the ring fill, where `(fill + L) mod N`
was built as a divider in front of the partner read column:

```
clk-to-q  0.46  partner_column_next_LUT4_Z_10_D_TRELLIS_FF_Q.Q
...
5.49 ns logic, 7.32 ns routing
```

The fill column is now kept one step ahead and wrapped with one compare.
The phase, the clear strobes, `COST_SHIFT` and the reference column are also
registered inside each pair unit, fed a clock early, so that their fan-out of
several hundred loads no longer crosses between the units.

## Savings

- Interpolation, run 6: the outer product `|t|u` of each lane is on a
  MULT18X18D. It saves about 1,200 LUT per pair unit, 44 MULT18 for the
  whole unit (48 at 70 hypotheses). In synthesis a lane drops from 185 to
  134 LUT4.
- Column histories, run 7: the 21-clock histories of all SAD lanes are one
  delay line of 253 bits in 8 EBRs per pair unit (275 bits, still 8 EBRs, at
  70 hypotheses), 16 EBRs for the whole unit. The unavailable-column count is
  a countdown, so the history holds no flag. About 5,100 FF per pair unit.
- Memory bypass, run 8: yosys had added read-first and transparency
  emulation to the row memories and to the plan's word memory, because it
  cannot see that the write hold (rows) or `ready` (plan) already rules out a
  collision. `no_rw_check` removes it. In synthesis the rows drop from 370 to
  286 LUT4 and the plan from 565 to 383 LUT4 and from 986 to 592 FF.
- Row order, run 8: the rows are no longer rotated into window order. The
  spare slot is dropped with one 2:1 multiplexer per row, about 140 LUT4 per
  row instance, three instances.

## Area and timing, runs 10 to 16

The whole unit had to come down from 32,730 LUTs to the plan's 27,000 by
implementation alone. From run 10 on, the runs use `scripts/ooc.sh`, which
runs the same yosys and nextpnr commands with `--seed`:

```
scripts/ooc.sh cost_volume 100 <seed> $F
```

Run 10 was placed again with it as the baseline. CCU2C is the yosys count
before packing. The commit is the one that holds the measured RTL.

| Run | Commit | Change | LUT | FF | EBR | MULT18 | CCU2C | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| 10 | 7e683c5 | baseline | 32,730 | 28,403 | 40 | 44 | 5,220 | 104.9 MHz | not run | not run |
| 11 | 84307c6 | sums of a lane share carry chains | 28,685 | 28,539 | 40 | 44 | 5,483 | 102.3 MHz | 100.2 MHz | not run |
| 12 | 562f8b3 | partner taps per phase, hand-placed chains, one row write register, `NARROW_BIAS` from main | 22,986 | 26,347 | 40 | 44 | 6,013 | 99.40 MHz | 97.58 MHz | not run |
| 13 | 9ffb051 | row write wait decided a clock ahead, plan expansion terms registered | 23,046 | 26,410 | 40 | 44 | 6,027 | 106.69 MHz | 106.34 MHz | 97.24 MHz |
| 14 | 2760697 | pixel step and reference read window from registers | 23,006 | 26,411 | 40 | 44 | 6,024 | 110.38 MHz | 107.16 MHz | not run |
| 15 | a995e0b | read base and step follow the registered phase | 23,010 | 26,411 | 40 | 44 | 6,019 | 110.63 MHz | 106.86 MHz | 106.30 MHz |
| 16 | 60d3995 | `NARROW_BIAS` added in the narrow interpolation lanes | 23,003 | 26,419 | 40 | 44 | 6,024 | 114.52 MHz | 106.68 MHz | 113.17 MHz |
| 17 | efd72ec | reference rows without the write wait | 22,994 | 26,418 | 40 | 44 | 6,027 | 115.51 MHz | 111.19 MHz | 115.07 MHz |

The packed netlist of run 10 showed where the LUTs went. The packer puts a
feed-in and a feed-out carry cell (two LUTs each) on every carry chain, even
when the last carry is unused, and the unit had 972 chains: 14 per SAD lane
(seven 9-bit differences, the pair sums, the column sum, the delta and the
running sum) and 6 per interpolation lane. These cells alone were 3,884 LUTs.
Another 35 LUTs per SAD lane were a carry-save tree that yosys built for the
four-operand column sum.

Run 11 puts the independent sums of a lane into shared chains, one field per
sum. A bit with the same signal on both operands of an addition (opposite
signals in a subtraction) ends the field below, passes its signal as the
carry into the field above and yields the carry out of the field below as
its sum. Separators must be signals. Yosys (`opt_expr -fine` in
`synth_ecp5`) splits a chain at any bit whose operands are both constant, so
a field that needs a fixed carry in takes its lowest bit from a LUT and
starts one bit higher. A SAD lane keeps three chains: the seven differences
with the last column-sum level on top, the pair sums of one column under the
pair sums of the next, and the history drop under the running sum. The carry
of every negative difference enters one of the column-sum fields, so the
popcount is gone. An interpolation lane keeps two chains, an addition and a
subtraction. The partner ring holds inverted pixels, so that the differences
need no inverters, and the clamp tests bits instead of two compare chains.
The unit drops to 335 chains. Packed, a SAD lane goes from 349 to 282 LUTs
and an interpolation lane from about 166 to 124.

Both seeds of run 11 end in the row write hold, a path that is mostly
routing and did not change:

```
seed 1  u_reference_rows.collision -> u_reference_rows.g_block[2].memory   9.77 ns, 7.42 ns routing
seed 2  u_wide.read_enable -> u_narrow.u_rows.g_block[3].memory            9.98 ns, 7.63 ns routing
```

The seed 2 path starts in the wide unit because yosys merges the two equal
`read_enable` registers of the pair units.

From run 12 the file list also holds the hand-placed chain and the carry
cell's black box:

```
F="rtl/alphard_pkg.sv rtl/sgm_pkg.sv rtl/sgm_chain.sv rtl/cost_pkg.sv rtl/cost_chain.sv
   rtl/cost_rows.sv rtl/cost_plan.sv rtl/cost_sad.sv rtl/cost_parabola.sv rtl/pair_cost.sv
   rtl/cost_volume.sv"
```

Each of these runs placed a frozen copy of the files at its commit.

Run 12 is the first placement after three unmeasured commits (98ed700
partner taps per phase, 44da09a hand-placed carry chains, c0ede34 one row
write register) and the merge of `NARROW_BIAS`, which adds a saturating
8-bit add per narrow lane in the combination. These steps were not placed
one by one. The unit fell by 5,699 LUTs to 22,986, under the plan, but both
seeds missed 100 MHz.

Seed 2 ended in the wide rows' write wait. The read column register sat
next to the plan, 56 tiles from the row EBRs, and the compare behind it
took eight LUT levels into a byte enable of the block RAM:

```
clk-to-q  0.46  u_wide.read_x_TRELLIS_FF_Q_5.Q
routing   3.49  u_wide.read_x[6] (55,79) -> (54,23)
...
setup     0.23  u_wide.u_rows.g_block[2].memory.0.0.ADA1
2.35 ns logic, 7.90 ns routing        97.58 MHz
```

Seed 1 ended in the plan, where the expansion bit ORs 22 lane terms, each
a compare of `z` against the slot under the stage mask (10.06 ns into the
set input of `expand_bit_held`, 99.40 MHz). That path runs only while the
plan works after a register change, but it is timed like the datapath.

Run 13 fixes both. The rows take the read strobe and column one clock
before the read and register them, so the wait is decided a clock ahead
from the next read and the write port and byte enables of the EBRs leave
flip-flops. The pair unit forms its next read column from its own copies
of the column and the phase base, with the pixel step as the carry in. The
plan registers the 22 lane terms and ORs them in the next clock, which adds
one clock per word (443 clocks for the wide plan at 64 hypotheses, 491 at
70, as printed by the cost bench). Both seeds now end in a wait register,
with 0.63 ns and 0.60 ns of slack:

```
seed 1  phase register -> u_narrow.read_sum -> u_narrow.u_rows.deferred   9.37 ns, 7.06 ns routing
seed 2  tick -> reference_read_next -> u_reference_rows.deferred          9.40 ns
```

The phase register of seed 1 is again a copy that yosys merged across the
units, and its path has two long routes (1.91 and 3.13 ns).

Seed 3 of run 13 missed 100 MHz (97.24 MHz) in the partner read base. The
schedule's next phase, a decode of the phase register, crossed the device
into the base multiplexers of both units:

```
clk-to-q  0.46  phase register (43,20)
routing   2.52, 2.04, 1.88, 2.42 ns through three decode LUTs to (42,81)
setup           u_narrow.base_selected
1.29 ns logic, 8.99 ns routing        97.24 MHz
```

Runs 14 and 15 take the pair unit's controls from registers. The pixel step
of the read sum is registered, the reference read window is compared on
`tick` itself instead of its increment, and the read base and step follow
the unit's registered phase. That phase is one behind the phase of the
next tap clock except at a row start, whose first two clocks no read
follows. Run 15 meets 100 MHz on all three seeds, and all three end in the
combination, where the narrow cost crossed from the narrow unit, took the
bias add and its saturation and then the compare with the wide cost:

```
seed 2  u_narrow.g_lane[2].u_parabola.cost -> bias add -> compare -> cost   9.33 ns (run 14)
```

Run 16 adds the bias inside the narrow unit, in the last clock of each
interpolation lane, where the clamp already is. A negative sum clamps to 0
before the bias is added, so it gives the bias itself, and the lane outputs
`sum < 0 ? bias : min(255, sum + bias)`, as the model does. The wide unit
gets a bias of 0, which synthesis removes. The combination now compares
two registers.

The combination no longer limits any seed of run 16, and the three seeds
end in different places:

```
seed 1  u_narrow.g_lane[19].u_parabola.digits_1 -> add chain -> bias add -> cost  8.73 ns
seed 2  busy_next -> tick_next -> clear strobe compare -> u_wide.clear_sum       9.37 ns
seed 3  tick -> tick_next -> next_x clock enable                                 8.84 ns
```

The seed 1 path enters the addition chain of a lane at the `|t|B` field,
leaves it at the final field and goes on through the bias add. The
separator between the two fields stops that carry logically (both of its
operands are `product[0]`), but the timer follows the carry through it, so
this path is timed longer than any real one. Seeds 2 and 3 end in the row schedule, where the clear strobes and the
output column are decoded from the increment of `tick`, the same cause as
the reference window of run 13.

Run 17 removes the write wait from the reference rows, because the row
schedule writes every reference column 35 clocks before it is read and the
wait could never fire. The reference rows keep their write register. In
synthesis LUT4 goes from 9,533 to 9,512 and CCU2C from 6,024 to 6,027, 15
LUTs fewer counted as LUT4 plus two per CCU2C, and one flip-flop goes. Run
16 was placed again on seed 1 from a copy of the commit before the change
and gave its recorded 23,003 LUTs and 114.52 MHz, so the tools are the same.
Seeds 1 and 3 end in the interpolation lanes as run 16 did on seed 1. Seed
2 ends in a reference pixel register, which yosys shares between the pair
units, routed across the device into a SAD lane of the narrow unit:

```
seed 1  u_narrow.g_lane[14].u_parabola.curvature -> add chain -> cost        8.66 ns
seed 2  u_wide.reference -> u_narrow.g_sad[3].u_sad difference chain         8.99 ns, 5.46 ns routing
seed 3  u_narrow.g_lane[20].u_parabola.digits_1 -> add chain -> cost         8.69 ns
```

One pair unit alone (`scripts/ooc.sh pair_cost 100 1`, the same list
without `cost_volume.sv`) was placed at runs 13 and 16. In run 16 its bias
port is free, as in the narrow unit, so its interpolation lanes carry the
bias add.

| Run | Commit | LUT | FF | EBR | MULT18 | Seed 1 | Worst path |
|---|---|---|---|---|---|---|---|
| 13 | 9ffb051 | 10,492 | 12,714 | 18 | 22 | 143.35 MHz | column history EBR to `old_sum`, 5.05 ns clock to output |
| 16 | 60d3995 | 11,135 | 12,723 | 18 | 22 | 123.33 MHz | `digits_1` through the addition chain and the bias add to `cost`, 8.11 ns |

## Not met and not checked

- Runs 16 and 17 meet the plan (23,003 and 22,994 of 27,000 LUTs) and
  100 MHz on seeds 1 to 3, the slowest at 106.68 and 111.19 MHz. How much of that margin survives in the full
  device, where the unit's EBRs and multipliers compete with the SGM, was
  not checked.
- The three commits between runs 11 and 12 were not placed one by one, so
  their shares of the saving are not known from placement.
- Yosys merges the registered copies of the schedule (phase, read strobe,
  column) that each pair unit keeps, because they have the same input. Their
  fan-out is therefore not local to the units, and the worst path of run 13,
  seed 1, ran through the merged phase register.
- The timer follows a carry through the separator bits of a shared chain,
  which stop it logically, so a path from a low field into a high one is
  timed longer than any real path (seed 1 of run 16). These paths are not
  marked false.
- The fast paths of the plan run only for a few hundred clocks after a
  register change, but they are timed like the datapath. They are not marked
  as multicycle.
- The cost bench runs every case with `NARROW_BIAS` = 12. Counted with the
  model, the bias saturates narrow costs in four of the six 64-hypothesis
  cases and changes which pair supplies the cost in five. Other bias values
  are not in the cost bench.
- The reference rows have no write wait from run 17 on. That no reference
  write meets a read rests on the specification's schedule arithmetic and
  on the cost bench, which feeds the rows with the top-level timing. The
  top-level testbench does not check it. It was checked once at commit
  efd72ec, on the 12 CI cases of the top-level testbench that use the
  production ring, with a monitor added to a copy of the testbench: 0 of
  701,993 reference writes met a read, and each of the 571,389 reads came
  exactly 35 clocks after the write of its column. A trigger cleared and
  set again during a frame is in no top-level case.
- Runs 1 to 9 used the default seed only. The Fmax figures of single runs
  vary by a few percent with placement.
- 70 hypotheses were simulated but not placed.
- Run 10 was not placed on seed 2, and runs 10 to 12 and 14 not on seed 3.

## Output decision at 70 hypotheses

The whole unit was placed with a package copy at `NUM_HYPOTHESES = 70`, with
the file list `F` above (the package replaced by the copy):

```
scripts/ooc.sh cost_volume 100 <seed> $F
```

At cfa6400 seed 2 missed 100 MHz by 1.4 ns. The path is two LUTs long and
almost all routing: the phase register, a decode of it near the narrow
plan, back across the device to the output decision and out again to the
enables of the output registers (`cost_x`, `cost_y`, `row_flags`,
`ref_pixel`, `refwin_ok`, `next_x`):

```
clk-to-q  0.46  0.46 Source phase_next_TRELLIS_FF_DI.Q
routing   3.65  4.11 Net phase_next_TRELLIS_FF_DI_Q[0] (42,83) -> (70,49)
routing   3.50  7.81 Net busy_next_TRELLIS_FF_DI_Q_LUT4_B_D[1] (70,49) -> (42,83)
routing   3.42 11.44 Net busy_next_TRELLIS_FF_DI_Q_LUT4_B_Z[1] (42,83) -> (71,54)
setup     0.00 11.44 Source row_flags_TRELLIS_FF_Q_1.CE
0.88 ns logic, 10.57 ns routing        87.44 MHz
```

Commit 35f9ade decides the output clock a clock ahead, from `busy_next`,
`tick_next` and `phase_next`, into a register (`emit`), and does the same
for the step of the reference window history (`window_step`). Each is
equal, clock for clock, to the decode it replaces, so the output stream is
unchanged. `tests/unit/cost/run.sh` passed before and after (six cases at
64 hypotheses and `cost_nh70_h12` at 70, first cost 108 and 114 clocks
after `depth_start`).

| Seed | Commit | Fmax | TRELLIS_COMB | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|
| 1 | cfa6400 | 110.67 MHz | 24,956 | 28,614 | 40 | 48 |
| 2 | cfa6400 | 87.44 MHz | 24,956 | 28,614 | 40 | 48 |
| 1 | 35f9ade | 118.12 MHz | 24,942 | 28,616 | 40 | 48 |
| 2 | 35f9ade | 105.27 MHz | 24,942 | 28,616 | 40 | 48 |
| 3 | 35f9ade | 118.58 MHz | 24,942 | 28,616 | 40 | 48 |
| 4 | 35f9ade | 107.74 MHz | 24,942 | 28,616 | 40 | 48 |

Seeds 1 and 3 end in an interpolation lane (`curvature` through the
addition chain to `cost`, 8.47 and 8.43 ns), as at 64. Seed 2 ends in the
`cost_shift` register of the narrow unit, which yosys shares with the wide
unit, routed across the device into the clear of a wide SAD lane (9.50 ns,
5.65 ns of it one net), and seed 4 in a reference pixel register shared the
same way (`u_narrow.reference[48]`, 5.30 ns of routing, 9.28 ns). Both are
the merged copies noted above. Their inputs change only at a register
change, but they are timed like the datapath. Seed 2 keeps 0.50 ns of
margin, so seeds 3 and 4 were run. A `keep` attribute on the register does
not stop the merge in yosys 0.69 (checked on a small case), and the
registers were left as they are.

## Registered plan compare

Seed 2 of place-and-route run 21 (RTL of d64e132) missed the core clock at
67.95 MHz on the narrow plan's compare of the active offset with its copy,
which enabled the registers of its sequencer across the pair unit (14.72 ns,
12.39 ns of routing, the last net 1.54 ns into the `position` enable). The
change of 0f7fbb6, applied again in 639ef8b, registers the compare, so the
sequencer's enables come from local registers. Counted on the full
synthesized netlist, the active registers reached the plan's enables through
9 LUT and carry levels at b055c3c; at d95c64f they reach only the compare
register and `ready` (5 and 6 levels into one D input each).

One pair unit alone at 100 MHz (`scripts/ooc.sh pair_cost 100 1`, the list
of run 12 without `cost_volume.sv`), d95c64f: 121.02 MHz, 12,126
TRELLIS_COMB, 13,792 FF, its worst path in an interpolation lane
(`g_lane[15].u_parabola.cost`, 8.26 ns). The plan alone
(`scripts/ooc.sh cost_plan 100 1 rtl/alphard_pkg.sv rtl/cost_pkg.sv
rtl/cost_plan.sv`) gives 153.26 MHz at d95c64f and 153.89 MHz at b055c3c,
because ports are not timed out of context and the compare starts at a
port. The cost bench passes on 639ef8b (eight cases at 70 and seven at 64),
with the plan ready 443 and 491 clocks after reset as before.

A `keep` attribute on the `always_ff` of a register, not on the variable,
does stop yosys 0.69 from merging two copies with the same input (checked on
a small case: six flip-flops became four with it, two without it). An
unmarked third copy is still merged into a marked one.

## Full-range bit (commit ac3e04e)

At ac3e04e the combination also ANDs the avail lanes of each clock phase
and the three phases of a pixel into `full_range`. The unit was placed with
the production package (70 hypotheses) and the file list `F`:

```
scripts/ooc.sh cost_volume 100 <seed> $F
```

| Seed | Commit | Fmax | TRELLIS_COMB | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|
| 1 | 35f9ade (release 2.0) | 118.12 MHz | 24,942 | 28,616 | 40 | 48 |
| 2 | 35f9ade (release 2.0) | 105.27 MHz | 24,942 | 28,616 | 40 | 48 |
| 1 | ac3e04e | 110.35 MHz | 25,000 | 28,618 | 40 | 48 |
| 2 | ac3e04e | 117.63 MHz | 25,000 | 28,618 | 40 | 48 |

The release 2.0 rows are those above; the cost RTL of release 2.0 is that
of 35f9ade. The AND costs 58 LUTs and two flip-flops here, where
`cost_avail` is still a port. In the whole image `cost_avail` has no load
and its 70 registers go. Both seeds end in an interpolation lane of the
narrow unit, not in the new logic, and seed 1 moved by placement alone:

```
seed 1: curvature -> cost of u_narrow.g_lane[14], 9.06 ns, 3.03 ns logic, 6.04 ns routing
seed 2: digits_1 -> cost of u_narrow.g_lane[2], 8.50 ns, 3.12 ns logic, 5.38 ns routing
```

Both keep at least 0.94 ns against the 100 MHz mark. Seeds 3 and 4 were
not run.
