# Rectifier out-of-context timing

The rectifier was synthesized and placed alone at 100 MHz, a third above the
75 MHz core clock, on the LFE5U-85F, grade 7, CABGA554.

```
yosys -p 'read_slang rtl/alphard_pkg.sv rtl/rectifier.sv rtl/rect_buffer.sv rtl/rect_seed.sv --top rectifier;
          synth_ecp5 -nowidelut -top rectifier -json build/rectifier/ooc/rectifier.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/rectifier/ooc/rectifier.json
             --freq 100 --placer static --seed 1 --report build/rectifier/ooc/report.json --timing-allow-fail
```

Yosys 0.69 and nextpnr-ecp5 0.11.1, with `TMPDIR=/tmp`.

## Runs

| Run | Change | LUT | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|
| 1 | first complete unit | 2,214 | 1,676 | 16 | 14 | 121.3 MHz | `sample` to `row_even`, bilinear row blend |
| 2 | row blend over two clocks | 2,223 | 1,739 | 16 | 14 | 124.8 MHz | row bit select to the ray sum adder |
| 3 | bits of `j` from a shift register | 2,240 | 1,749 | 16 | 14 | 133.1 MHz | `n_product` through the `xn * yn` multiplier |

LUT is TRELLIS_COMB from the nextpnr utilisation report (yosys counts 1,188
LUT4 and 394 CCU2C for run 3). Yosys also puts two delay lines into five
TRELLIS_DPR16X4 LUT RAMs. Run 3 on seeds 2 and 3 gives 136.7 and 146.3 MHz.

## Cause and fix

Run 1 summed the four partial products of the horizontal bilinear blend and
the base in one clock, a chain of three carry chains and three LUT levels:

```
clk-to-q  0.46  0.46 Source sample_TRELLIS_FF_Q_18.Q
...
setup     0.00  8.24 Source row_even_TRELLIS_FF_Q_10.DI
2.99 ns logic, 5.25 ns routing
```

The blend now forms two partial sums in one clock and adds them to the base
in the next. The pixel spends 3 clocks at the stage, so only a token stage was
added and the first pixel moved from 44 to 45 clocks after the row start.

Run 2 was limited by the ray sums during the row set-up, where bit
`bit_index` of `j` was selected by a 10-way multiplexer ahead of the 32-bit
adder (8.01 ns). The bits of `j` now come from a shift register loaded on
`row_start`, so the adder sees a register.

Run 3 ends in a multiplier path, a register, the route to the DSP column, the
MULT18X18D itself and the product register:

```
clk-to-q  0.46  0.46 Source n_product_TRELLIS_FF_Q_10.Q
routing   2.46  2.92 Net n_lane[15] (53,35) -> (53,58)
logic     3.50  6.42 Source xn_MULT18X18D_A9.P31
setup     0.00  7.52 Source xn_yn_TRELLIS_FF_Q_15.M
3.96 ns logic, 3.56 ns routing
```

Every multiplier already has plain registers on both sides, so we stopped
here.

The computed read address into the banked RAM was named as a closure risk.
It takes three register stages (partial slot, slot and column, bank address),
and the address registers drive the DP16KD pins directly. In run 3 the
longest net into any EBR address pin is 2.9 ns, and no path through the
address logic is near the critical one.

## Not checked

The unit was timed alone. Placement next to the rest of the core, hold times
and the 75 MHz in-context figure are left to the full-design runs. The
detailed timing report was read only for the EBR address nets.
