# SGM out-of-context timing

The SGM unit was synthesized and placed alone at 100 MHz, a third above the
75 MHz core clock, on the LFE5U-85F, grade 7, CABGA554.

```
yosys -p 'read_slang rtl/alphard_pkg.sv rtl/sgm*.sv --top sgm;
          synth_ecp5 -nowidelut -top sgm -json sgm.json; stat'
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json sgm.json
             --freq 100 --placer static --report sgm_report.json --timing-allow-fail
```

Yosys 0.69 and nextpnr-ecp5 0.11.1, with `TMPDIR=/tmp` and the default seed.
`make -C tests/unit/sgm ooc` runs the same two commands into `build/sgm/ooc/`.

## Runs

| Run | Change | LUT4 | TRELLIS_COMB | FF | EBR | Fmax | Critical path |
|---|---|---|---|---|---|---|---|
| 1 | first complete unit | 17,269 | 21,667 | 12,007 | 64 | 96.3 MHz | `p2` register to the vertical clamp, 5.7 ns of routing |
| 2 | a penalty copy per 8 lanes | 17,256 | 21,654 | 12,277 | 64 | 99.9 MHz | `x` through `3x` and the phase offset to the block RAM address |
| 3 | select folded into the carry chain | 14,373 | 18,771 | 12,277 | 64 | 96.8 MHz | same address path |
| 4 | read address from a register | 14,366 | 18,756 | 12,288 | 64 | 107.5 MHz | horizontal minimum through the restart select to stage C |
| 5 | delay line in LUT RAM (dropped) | 15,252 | 19,642 | 10,564 | 64 | 99.9 MHz | vertical path tree, two levels |
| 6 | minimum copy per 8 lanes, no LUT RAM | 14,376 | 18,766 | 12,360 | 64 | 105.4 MHz | vertical path tree, two levels |
| 4 at 70 | run 4 with 70 hypotheses | 15,772 | 20,590 | 14,111 | 70 | 102.1 MHz | horizontal minimum to stage C |
| 6 at 70 | run 6 with 70 hypotheses | 15,752 | 20,570 | 14,192 | 70 | 112.0 MHz | vertical path tree, two levels |

LUT4 is the nextpnr count before packing (logic LUT4 plus two per CCU2C, plus
LUT RAM in run 5). TRELLIS_COMB is the packed count from the utilisation
report. No run uses a MULT18X18D. The 70-hypothesis runs use a copy of
`alphard_pkg.sv` with `NUM_HYPOTHESES = 70` in `build/sgm/`. Runs 3 and 4
declared the `CCU2C` black box under `ifdef SYNTHESIS`; from run 4 at 70 on
it carries its simulation body instead, which synthesizes to the same cells.

The difference between the two LUT columns is the carry cells that nextpnr
adds at the ends of each chain (2,194 cells in the packed netlist of run 4),
one to start a chain with a constant carry and one to bring a carry out to
the fabric. The unit is made of about 1,100 short chains, so this overhead is
about a quarter of its LUTs.

## Cause and fix

Run 1 did not fail in the loop. The penalty registers of the horizontal and
vertical lanes were merged by synthesis into one register per bit that fed
every lane, and placement put it far from the vertical clamp:

```
clk-to-q  0.46  0.46 Source vertical_paths.penalty_large_TRELLIS_FF_Q_5.Q
routing   5.69  6.15 Net horizontal_path.penalty_large[5] (67,83) -> (116,28)
...
2.70 ns logic, 7.69 ns routing
```

Run 2 gives every group of 8 lanes its own copy. Synthesis merges parallel
copies of one register (checked on a small case), so the copies form a shift
chain. The worst path then became the read
address of the block RAMs, two adders and a select from `x` into 64 address
pins. Run 3 moved five select-then-add steps into hand-instantiated `CCU2C`
cells, which saved 2,883 LUT4 and left the address path on top. Run 4
loads the read address with `3x - 3` from the input port and steps it by 4,
so a register drives the RAM pins, and the unit met 100 MHz:

```
clk-to-q  0.46  0.46 Source horizontal_path.minimum_TRELLIS_FF_Q.Q
routing   1.37  1.83 Net horizontal_path.minimum[0] (120,45) -> (110,47)
logic     0.21  2.03 Source horizontal_path.minimum_LUT4_D_4.F
routing   3.54  5.57 Net horizontal_path.minimum_LUT4_D_4_Z (110,47) -> (123,8)
...
setup     0.00  9.30 Source horizontal_path.level_TRELLIS_FF_Q_574.DI
2.64 ns logic, 6.66 ns routing
```

Its worst path is the loop, from the new minimum through the restart select
and a 3.5 ns broadcast into the normalizing subtraction of stage C. Run 5 put
the vertical delay line (three stages of 576 bits) into LUT RAM. It saved
1,713 FF but cost 886 TRELLIS_COMB, so it was dropped. Run 6 keeps one copy
of the minimum per group of 8 lanes, with the restart applied when the copy
loads, which takes the select and most of the broadcast out of stage C.

Run 6 is the committed RTL. Its worst path is no longer in a loop. It is
the first stage of the vertical normalizing tree, two compare-and-select
levels in one clock:

```
clk-to-q  0.46  0.46 Source vertical_paths.path_TRELLIS_FF_Q_458.Q
routing   1.18  1.64 Net vertical[569] (83,8) -> (82,9)
...
setup     0.00  9.49 Source vertical_paths.path_tree.tree[2].node[1]_TRELLIS_FF_Q_29.DI
2.99 ns logic, 6.50 ns routing
```

That tree feeds only the block RAM write, so it can take another register
stage if margin is needed in context. Its latency does not reach the outputs.
Run 6 is 2 MHz below run 4 at the same loop depth, which we take as placement
spread. The same netlist with `--seed 2` and `--seed 3` gives 106.6 MHz
(worst path the horizontal minimum step into the minimum copies, 9.38 ns) and
112.3 MHz (vertical path tree).

## Not done

- Seeds 2 and 3 were run for run 6 only. The unit was not placed in context.
- Hold was not examined separately.
- The chain-end carry cells were not reduced. A carry map that starts chains
  from a spare half cell, and takes compare results from the sum output of a
  spare top half, could save a large part of them.

## Area runs

These runs use `scripts/ooc.sh sgm 100 <seed>` with the unit's files, which is
the flow above with `--seed` given. Run 6 is the starting point, placed again
with seed 1; its seed 2 figure is the one quoted above.

| Run | Commit | Change | TRELLIS_COMB | FF | EBR | MULT18 | CCU2C | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| 6 | 7e683c5 | starting point | 18,766 | 12,360 | 64 | 0 | 5,237 | 112.1 MHz | 106.6 MHz |
| 7 | 2c7f8e7 | lane arithmetic and tree compares in shared carry chains | 14,104 | 11,155 | 64 | 0 | 5,492 | 102.3 MHz | 91.5 MHz (fails) |
| 7b | uncommitted | look-ahead compares in their own chains, AND-OR select | 14,139 | 11,155 | 64 | 0 | 5,526 | 102.3 MHz | 89.5 MHz (fails) |
| 8 | see below | each minimum copy gathers its own result | 14,375 | 11,143 | 64 | 0 | 5,526 | 101.0 MHz | 104.7 MHz |

nextpnr 0.11.1 gives every carry chain a feed-in cell, because a constant
carry input still counts as a net, and a feed-out cell, because the last carry
output always has a net even when nothing reads it. That is 4 TRELLIS_COMB per
chain whatever its length, and the unit had about 1,100 chains. Run 7 builds
the lane arithmetic from `sgm_chain`, which packs several adds, subtracts and
compares into one chain. Between two of them sits a junction half whose LUT4
is 0, so its sum output is the carry out of the segment below and its LUT2
starts the segment above. Each lane of the left-to-right path is now one
chain of 72 halves, and each lane of the vertical paths, with the sum of the
four paths, one of 70. The compares of the three minimum trees form chains too,
one per register stage and 8 stage inputs.

Two changes of arithmetic went with it, both bit exact against the model.
Stage C of the left-to-right path computes `C + min(A - m, P2)` instead of
`min(H - m, C + P2)`, which drops the per-lane `C + P2`. The vertical paths
store `min(Ln, P2)`, so the neighbour term never exceeds P2 and the P2 term
of the recursion drops out of the lane.

Seed 2 fails in the look-ahead loop, from the tree's candidates through the
last compare-and-select step into the minimum copies (10.93 ns, of which
7.6 ns is routing). Synthesis built some of those compares as LUT ripples,
seven LUT levels in all. Seed 1 passes, with the first stage of the `H` tree
on top (9.77 ns).

Run 7b gave each compare of the last look-ahead step its own short chain and
gathered the result with an AND-OR. Seed 2 still failed on the same loop
(11.18 ns), now with four LUT levels after the compares and 8.9 ns of
routing, much of it the broadcast from one central result to the eight
minimum copies:

```
routing  2.27  5.83 Net horizontal_path.final_compare[1].limit.slice[5].carry_cell_S1[0] (111,59) -> (88,55)
...
routing  2.29 11.18 Net horizontal_path.minimum_next[4] (94,55) -> (110,40)
```

Run 8 broadcasts the choice instead of the result. The compares give one
taken bit per candidate and a bit for none, and every copy gathers the taken
difference (or K) in its own two levels of instantiated LUT4s, which carry
`keep` so that synthesis does not share them between copies. Copy 0 also
feeds the look-ahead, which drops the separate minimum register and the
restart selects in front of it. This costs 236 TRELLIS_COMB and moves the
worst path of both seeds to stage C, from a minimum copy into the lanes of
its group:

```
clk-to-q  0.46  0.46 Source horizontal_path.minimum_copy_TRELLIS_FF_Q_50.Q
routing   4.80  5.26 Net horizontal_path.minimum_copy[21] (90,59) -> (118,11)
...
setup     0.00  9.90 Source horizontal_path.level_TRELLIS_FF_Q_271.DI
```

Placement pulls each copy toward the compares that feed its LUTs rather than
toward its lanes, so the margin of seed 1 is small (0.1 ns).

## Horizontal loop at 70 hypotheses

The runs below use a package copy with `NUM_HYPOTHESES = 70` and
`scripts/ooc.sh sgm 100 <seed> <package copy> rtl/sgm_pkg.sv rtl/sgm.sv
rtl/sgm_chain.sv rtl/sgm_horizontal.sv rtl/sgm_min_tree.sv
rtl/sgm_vertical.sv`. At cfa6400 seed 1 missed 100 MHz in stage C. The
minimum copy of a group sat in the middle of the device, next to the
compares that feed its LUTs, and its broadcast took half the clock before
the subtraction, the compare of the difference with `P2` and the final add:

```
clk-to-q  0.46  0.46 Source horizontal_path.minimum_copy_TRELLIS_FF_Q_28.Q
routing   5.42  5.88 Net horizontal_path.minimum_copy[58] (83,61) -> (118,6)
...
setup     0.00 10.56 Source horizontal_path.level_TRELLIS_FF_Q_573.DI
3.10 ns logic, 7.43 ns routing        94.72 MHz
```

At 70 the last step of the look-ahead had grown to 5 tree outputs, each
compared with the other four and with the bound, and stage C still ran a
subtraction, a compare on its result and an add through one chain.

Commit 46e3109 changes three things, all bit exact with the model.

* The bound `K + m(x - 1)` enters the tree after its first two levels as
  one candidate per output of the cost tree (two at 70), formed in clock 3
  from `min C` and a registered `m(x - 1) + P2`. The tree then takes
  `NH + ceil(NH / 64)` inputs and leaves 5 candidates at 64 and at 70, and
  the five limit compares and the `none` term of the last step are gone. A
  taken bound gives `K` itself as its difference.
* Each group keeps a copy of `m + P2` beside its copy of `m`, gathered from
  the taken candidate plus `P2 - m(x - 1)`, which is registered a clock
  before. Stage C compares `A` with `m + P2` in its own segment instead of
  comparing `A - m` with `P2`, so the add waits for two short segments in
  parallel rather than for two in series.
* A restart sets the `m + P2` copies to all ones. Stage C then takes
  `A - m = 0`, and the bounds of the restart pixel are at least 1,023, above
  any `H`, so the tree gives `min C` without a separate restart select.

| Seed | Commit | Fmax | TRELLIS_COMB | FF | EBR | Worst path |
|---|---|---|---|---|---|---|
| 1 | cfa6400 | 94.72 MHz | 15,797 | 12,858 | 70 | minimum copy to stage C, 10.56 ns |
| 2 | cfa6400 | 102.06 MHz | 15,797 | 12,858 | 70 | minimum copy to stage C, 9.80 ns |
| 1 | 46e3109 | 110.72 MHz | 16,216 | 12,953 | 70 | minimum copy to stage C, 9.03 ns |
| 2 | 46e3109 | 108.39 MHz | 16,216 | 12,953 | 70 | `raw` into the first `H` tree stage, 9.23 ns |
| 3 | 46e3109 | 109.31 MHz | 16,216 | 12,953 | 70 | vertical path tree, 9.15 ns |
| 4 | 46e3109 | 109.59 MHz | 16,216 | 12,953 | 70 | vertical path tree, 9.12 ns |

The change costs 419 TRELLIS_COMB and 95 flip-flops, most of them the
second copy and its gather LUTs. No seed now ends
in the last step of the look-ahead. Seed 1 still ends in the broadcast of a
copy (5.16 ns of routing from (80,30) to (118,83)), because placement keeps
pulling the copies toward the compares that feed their LUTs.

We also tried stage C at the top of each lane's chain, above the stage A and
B adds, so that its sums are not timed through the carries of the other
stages. Seeds 1 and 2 gave 101.00 and 91.80 MHz, with the last step of the
look-ahead on top (candidate to a copy, 10.89 ns, 8.80 ns of routing), so
that order was not kept.

Both versions passed `make -C tests/unit/sgm` with the package at 64 and at
70 (38,400 pixels of 10 frames, all aggregates equal, and the carry-chain
check). A copy with the restart setting the `m + P2` copies to 0 instead
failed the bench (17,520 of 38,400 pixels differ). Every seed keeps less
than 1 ns of margin (0.77 ns on seed 2), which is why four seeds were run.

At 64 hypotheses 46e3109 gives 100.97 and 103.89 MHz on seeds 1 and 2
(14,804 TRELLIS_COMB, 11,227 FF, 64 EBR), against 101.0 and 104.7 MHz for
run 8. Seed 1 ends in the vertical path tree (9.90 ns), which is outside any
loop and can take another register stage, and seed 2 in the last step of
the look-ahead (candidate to a copy of `m + P2`, 9.63 ns, 4.23 ns of it one
net). The unit was not placed in context.
