# Winner out-of-context timing

The winner was synthesized and placed alone at 100 MHz, a third above the 75 MHz
core clock, on the LFE5U-85F, grade 7, CABGA554.

```
yosys -p 'read_slang rtl/alphard_pkg.sv rtl/winner_argmin.sv rtl/winner_claims.sv rtl/winner.sv --top winner;
          synth_ecp5 -nowidelut -top winner -json build/winner/ooc/winner.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/winner/ooc/winner.json
             --freq 100 --placer static --report build/winner/ooc/report.json --timing-allow-fail
```

Yosys 0.69 and nextpnr-ecp5 0.11.1, with `TMPDIR=/tmp` and the default seed.

## Runs

| Run | Change | LUT | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|
| 1 | first complete unit | 3,301 | 4,062 | 2 | 3 | 89.4 MHz | claim table output to the agreement limit |
| 2 | memory outputs registered, previous pixel bypassed, lane decoders | 3,068 | 4,157 | 2 | 2 | 108.8 MHz | threshold to the uniqueness hit |
| 3 | comparisons as subtraction borrows | 2,865 | 4,157 | 2 | 2 | 122.9 MHz | neighbour bound to `right_score` |
| 4 | `no_rw_check` on both memories | 2,965 | 4,060 | 2 | 2 | 125.1 MHz | neighbour bound to `left_score` |
| 5 | neighbour lanes decoded a clock ahead | 2,790 | 4,104 | 2 | 2 | 130.0 MHz | exclusion bound to the uniqueness hit |
| 6 | injective check on groups of agreeing claims (R12) | 2,845 | 4,487 | 2 | 2 | 144.2 MHz | winner score through the threshold multiplier |
| 7 | carry chains holding several operations, non-restoring division, neighbours from a held one-hot | 2,488 | 4,473 | 2 | 2 | 115.5 MHz | exclusion bound to the uniqueness hit |

LUT is TRELLIS_COMB from the nextpnr utilisation report. Runs 6 and 7 name
their files in the command (run 7 adds `rtl/sgm_select_add.sv`, which holds
the `CCU2C` simulation body, `rtl/winner_compare_chain.sv` and
`rtl/winner_add_chain.sv`) and were made with `scripts/ooc.sh winner 100 1`
on the same tools. A rerun of run 5's RTL the same way gave 2,790 LUTs and
142.6 MHz, so the LUT counts compare directly and the Fmax of run 5 varies
with the flow's state. Yosys counts 1,568
LUT4 and 456 CCU2C for run 5. Run 1 was made before a one-constant fix of the
neighbour bounds, with the same structure. Between runs 3 and 4 the RTL was
also tidied for lint without a change of logic, which a separate run confirmed
(2,866 LUT, 123.0 MHz).

## Cause and fix

Run 1 read the claim table and went straight on to the holder's slot address
and the age arithmetic. The DP16KD clock-to-out alone is 5 ns:

```
clk-to-q  5.05  5.05 Source claims.claim_table.0.0.DOB0
...
setup     0.00 11.19 Source claims.agree_limit_TRELLIS_FF_Q_1.DI
7.33 ns logic, 3.86 ns routing
```

Both memory outputs now go into fabric registers first. A pixel then needs six
clocks from its table read to its commit, so the next pixel reads before the
previous one has written. The table entry and the holder record of the
previous pixel are taken from its commit registers when the addresses match.
The same run replaced a multiplier that yosys had placed on the group index
and decoded the scan bounds without constant comparators, which the flow
builds from carry chains.

Run 2 showed that a plain `a < b` maps to five CCU2C and about twelve LUT4
inverters. Written as the borrow of a subtraction it takes six CCU2C and no
inverters. This saved about 200 LUTs over the argmin tree and the 22
threshold comparisons of the second scan.

Run 4 removed the read-first emulation that yosys had added to both memories.
Every collision of a read with a write is covered by the bypass, so the
collision result does not matter. The claim logic shrank, but ABC mapped the
neighbour selection about 80 LUTs larger than before, and that selection was
the critical path from run 3 on:

```
clk-to-q  0.46  0.46 Source scan_left_TRELLIS_FF_Q_9.Q
...
setup     0.00  7.99 Source left_score_TRELLIS_FF_Q_8.DI
1.92 ns logic, 6.08 ns routing
```

In run 5 the one-hot lane selects of `w - 1` and `w + 1` are decoded from the
bounds' next values and registered, so the selection starts at registers.
The critical path is now the exclusion mask, seven LUT levels into the
uniqueness flag:

```
clk-to-q  0.46  0.46 Source scan_low_TRELLIS_FF_Q_9.Q
...
setup     0.00  7.70 Source unique_hit_TRELLIS_FF_Q.DI
1.92 ns logic, 5.78 ns routing
```

The same register step would also cut this path, but with 2.3 ns of slack at
100 MHz we stopped here.

## Runs 6 and 7

Run 6 is the fix of the injective check (R12 of the design review). The holder
record carries the residue of its group's first pixel and the distance back
to it, a group is killed through the first pixel's alive flag, and a second
shift register holds each pixel's distance for the output. It added 55 LUTs
and 383 flip-flops, taking the unit further over the plan.

The packed netlist of run 6 showed where the LUTs went. nextpnr adds two
`CCU2C` to every carry chain, one to feed the constant carry in and one that
ends the chain:

```
$nextpnr_CCU2C_14$CCU2_COMB0  A <- $PACKER_VCC.F   FCO -> chain start
$nextpnr_CCU2C_15$CCU2_COMB0  FCI <- chain end     F unused
```

Yosys builds one chain per comparison or addition. In the packed netlist of
run 5, 308 of the 2,790 LUTs are such feed cells, four for each of 77
chains. A comparison of two 11-bit values took 16
LUTs, and LUT4s alone were no cheaper (a test of 8 comparisons gave 128 LUT4
with carries disabled).

Run 7 puts several operations into one chain of instantiated `CCU2C`. Each
operation starts with a half cell that does not propagate and generates its
own carry in, and for comparisons that half also passes the previous result
to its sum output. Eight comparisons in one chain took 104 LUTs instead of
130. The argmin levels, the threshold comparisons (three chains; two chains
of 11 gave 106.3 MHz with the chain's carry on the critical path), the
division, the rises and the claim `delta` now use such chains. The division
became non-restoring, which yields the same quotient bits: the add or
subtract select sits in the chain's LUTs, so the five remainder multiplexers
are gone. The neighbours `S(w-1)` and `S(w+1)` are picked by the winner's
lane held as a one-hot from the clock it is known, which removed the two
bound counters and lane decoders of run 5. The all-fail test of the
threshold became two bit tests instead of a chain, and the kill of the claim
check is predecoded at the decision.

| Step (packed LUTs, not routed unless given) | LUT |
|---|---|
| run 6 | 2,845 |
| chains for argmin, threshold, division and `delta` (routed, 117.2 MHz) | 2,626 |
| neighbours from the held one-hot | 2,531 |
| rises and setup in chains, kill predecode, bit tests | 2,484 |
| division registers trimmed (routed, two threshold chains, 106.3 MHz) | 2,470 |
| three threshold chains, run 7 | 2,488 |

The critical path of run 7 is again the exclusion mask into the uniqueness
flag:

```
clk-to-q  0.46  0.46 Source scan_low_TRELLIS_FF_Q_8.Q
...
Sink unique_hit_TRELLIS_FF_Q.DI
2.33 ns logic, 6.32 ns routing
```

The RTL of runs 6 and 7 and the two-chain version before run 7 passed
`tests/unit/winner/run.sh` (13 passed, 0 failed, bit exact with the model,
including the register set that forms groups of claims). The intermediate
steps were only synthesized.

## Results against the plan

| Run | LUT | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|
| 5 (before) | 2,790 | 4,104 | 2 | 2 | 130.0 MHz |
| 6 (R12) | 2,845 | 4,487 | 2 | 2 | 144.2 MHz |
| 7 (after) | 2,488 | 4,473 | 2 | 2 | 115.5 MHz |

The plan gives the unit 2,500 LUTs, 2 EBR and 4 MULT18X18D. Run 7 uses 2,488
LUTs, 2 EBR and 2 MULT18X18D and reaches 115.5 MHz, above the 100 MHz out of
context target. Of the 4,473 flip-flops, 1,936 form the eight-clock lane
delay of the second scan, kept in flip-flops because LUT RAM would cost about
250 LUTs, and 360 hold the distances of the claim check.

The row packer alone, run the same way, takes 763 LUTs and 558 FFs and reaches
168.1 MHz (run 5, not rerun).

## Run 8: range limits

Check 3 of the specification (a pixel is invalid where no usable pair reaches
every hypothesis) added four per-frame terms and a per-pixel test to the
unit. Both versions below passed `tests/unit/winner/run.sh` (13 passed, 0
failed). Each was made with `scripts/ooc.sh winner 100 1` on the files of the
unit bench (`rtl/alphard_pkg.sv rtl/sgm_pkg.sv rtl/sgm_chain.sv
rtl/winner_compare_chain.sv rtl/winner_add_chain.sv rtl/winner_argmin.sv
rtl/winner_claims.sv rtl/winner.sv`), with a rerun of run 7 the same way as
the reference.

| Run | Change | LUT | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|
| 7 (rerun) | none | 2,488 | 4,473 | 2 | 2 | 115.5 MHz |
| 8a | limits `x_lo`, `x_hi` per pair, clamped, four comparisons in one chain | 2,674 | 4,548 | 2 | 4 | 111.1 MHz |
| 8 | terms `m - 4` and `m - (W - 4)` folded into the rounding, four sign tests in one add chain | 2,659 | 4,553 | 2 | 4 | 117.0 MHz |

The products `(NH - 1) s_k` went to two MULT18X18D, which brings the unit to
the plan's four. The rest is yosys arithmetic for the two three-operand
terms (about 34 `CCU2C` for the four terms) and the per-pixel chain of four
11-bit segments (24 `CCU2C`). Folding the constants into the rounding took
the clamps and negations out but saved only 15 LUTs. The critical path of
run 8 is an argmin level, not the new logic:

```
clk-to-q  0.46  0.46 Source group1_TRELLIS_FF_Q_5.Q
...
setup     0.00  8.55 Source argmin.tree[1].node[10]_TRELLIS_FF_Q_2.DI
5.76 ns logic, 2.79 ns routing
```

Run 8 is 159 LUTs (6%) over the plan's 2,500. Deriving the limits in the pair
cost units' plans, which already hold `m` of the first hypothesis, would save
the three-operand terms and the two products, about 60 LUTs, at the cost of
eight new 10-bit ports through the cost volume and the top level. We kept
the limits in the winner, where the unit bench checks them bit for bit.

## Run 9: check 3 from the full-range bit

At ac3e04e the winner takes check 3 from `sum_full_range`, one bit formed
in the cost volume, and drops the range limit terms, their two products
and the avail bit of every lane. Release 2.0 (b055c3c) was placed again
beside it with the same command, yosys 0.69 and nextpnr-ecp5 0.11.1, and
reproduced the figures of `units_70.md` exactly:

```
scripts/ooc.sh winner 100 <seed> rtl/alphard_pkg.sv rtl/sgm_pkg.sv rtl/sgm_chain.sv \
    rtl/winner_compare_chain.sv rtl/winner_add_chain.sv rtl/winner_argmin.sv rtl/winner_claims.sv rtl/winner.sv
```

| Commit | LUT | FF | EBR | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| b055c3c (release 2.0) | 2,800 | 4,865 | 2 | 4 | 111.26 MHz | 113.96 MHz |
| ac3e04e | 2,544 | 4,694 | 2 | 2 | 111.51 MHz | 111.41 MHz |

Both seeds keep more than 0.9 ns against the 100 MHz mark, a third above
the 75 MHz core clock. Seed 1 ends in the exclusion bound of the second
scan and seed 2 in the first argmin level, as before:

```
clk-to-q  0.46  0.46 Source scan_above_TRELLIS_FF_Q_7.Q
setup     0.00  8.97 Source unique_hit_TRELLIS_FF_Q.DI
2.33 ns logic, 6.64 ns routing        111.51 MHz

clk-to-q  0.46  0.46 Source group1_TRELLIS_FF_Q.Q
setup     0.00  8.98 Source argmin.tree[1].node[2]_TRELLIS_FF_Q_50.DI
6.07 ns logic, 2.90 ns routing        111.41 MHz
```

The unit is 44 LUTs over the plan's 2,500, against 300 in release 2.0.

## Not checked

The unit was timed alone at one seed. Placement next to the SGM, hold times
and other seeds were not run. The 12-LUT margin to the plan holds for these
tools; another yosys or nextpnr version can pack differently.
