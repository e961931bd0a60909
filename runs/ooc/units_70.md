# Every unit out of context at 70 hypotheses

Each unit was synthesized and placed alone with `scripts/ooc.sh <top>
<MHz> <seed> <files>`, yosys 0.69 and nextpnr-ecp5 0.11.1, with a package
copy at `NUM_HYPOTHESES = 70` in the build folder in place of
`rtl/alphard_pkg.sv`. The winner also used a copy of `winner_claims.sv` with
`DELAY = 78`, the validity delay at 70. The mark is a third above the
unit's clock: 100 MHz for the core clock (75 MHz), 133 MHz for the USB
clock and 167 MHz for the sdram clock (125 MHz). `scripts/ooc.sh` constrains
every clock of a unit to the one figure given, so the core and USB sides of
`sdram_ring` and `usb_ooc` were run at the faster mark and are judged
against their own. The file lists are those of the unit records, and
`sensor_capture`, `i2c_master` and `soft_reset` were run with their own file
and `rtl/lib/*.sv`.

Units marked with a commit were changed on the way and have their own
record. The others are the RTL of cfa6400, which the later commits do not
touch. A unit within 1 ns of its mark on seed 1 or 2 was also run on seeds
3 and 4. LUT is TRELLIS_COMB, FF is TRELLIS_FF and EBR is DP16KD from the
nextpnr utilisation report.

| Unit | Commit | Clock, mark | Seed 1 | Seed 2 | Seeds 3, 4 | LUT | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|---|
| `sgm` | 46e3109 | core, 100 MHz | 110.72 | 108.39 | 109.31, 109.59 | 16,216 | 12,953 | 70 | 0 |
| `cost_volume` | 35f9ade | core, 100 MHz | 118.12 | 105.27 | 118.58, 107.74 | 24,942 | 28,616 | 40 | 48 |
| `sequencer` | 1509aa1 | core, 100 MHz | 103.38 | 107.46 | 111.72, 106.61 | 1,545 | 505 | 0 | 0 |
| `sequencer` | b11c996 | core, 100 MHz | 108.50 | 109.54 | | 1,528 | 534 | 0 | 0 |
| `winner` | cfa6400 | core, 100 MHz | 111.26 | 113.96 | | 2,800 | 4,865 | 2 | 4 |
| `row_packer` | cfa6400 | core, 100 MHz | 170.77 | 177.59 | | 763 | 558 | 0 | 0 |
| `rectifier` | cfa6400 | core, 100 MHz | 133.05 | 136.69 | | 2,240 | 1,749 | 16 | 14 |
| `regfile` | cfa6400 | core, 100 MHz | 113.69 | 107.38 | 116.10, 108.91 | 893 | 3,754 | 5 | 0 |
| `regfile` | 958003f | core, 100 MHz | 109.82 | 109.53 | | 911 | 3,786 | 5 | 0 |
| `regfile` | efd1ba7 | core, 100 MHz | 126.98 | 123.44 | | 904 | | 5 | 0 |
| `regfile` | 2b53f6e | core, 100 MHz | 117.99 | 122.43 | | 940 | 3,863 | 5 | 0 |
| `sensor_capture` | cfa6400 | core, 100 MHz | 183.05 | 164.23 | | 294 | 193 | 0 | 0 |
| `sensor_capture` | cfa6400 | pclk, 100 MHz | 249.19 | 260.01 | | | | | |
| `i2c_master` | cfa6400 | core, 100 MHz | 259.74 | 258.46 | | 93 | 63 | 0 | 0 |
| `soft_reset` | cfa6400 | all, 100 MHz | 426.62 | 413.56 | | 61 | 78 | 0 | 0 |
| `usb_ooc` | cfa6400 | usb, 133 MHz | 195.73 | 176.74 | | 501 | 391 | 0 | 0 |
| `usb_ooc` | cfa6400 | core, 100 MHz | 266.45 | 200.20 | | | | | |
| `usb_ooc` | b11c996 | usb, 133 MHz | 175.59 | 187.34 | | 515 | 467 | 0 | 0 |
| `usb_ooc` | b11c996 | core, 100 MHz | 251.07 | 335.91 | | | | | |
| `sdram_ring` | cfa6400 | sdram, 167 MHz | 182.02 | 177.24 | | 2,519 | 1,817 | 6 | 0 |
| `sdram_ring` | cfa6400 | usb, 133 MHz | 155.11 | 155.30 | | | | | |
| `sdram_ring` | cfa6400 | core, 100 MHz | 127.15 | 141.10 | | | | | |

Figures are in MHz. The `soft_reset` row gives the slowest of its six
clock domains. The before figures of the three changed units, at cfa6400,
were 94.72 and 102.06 MHz (`sgm`), 110.67 and 87.44 MHz (`cost_volume`)
and 99.55 and 99.50 MHz (`sequencer`), see `sgm.md`, `cost.md` and
`control.md`.

Every unit now meets its mark on every seed run. The smallest margins are
the sequencer on seed 1 (0.33 ns, the loss test of a live view), the cost
volume on seed 2 (0.50 ns, a `cost_shift` register shared by the two pair
units), the register file on seed 2 (0.69 ns, the staging RAM read-back
into `bus_rdata`, as recorded at 64) and the SGM on seed 2 (0.77 ns, the
first stage of the `H` tree).

At b11c996 the sequencer takes the frame height from registers loaded at
the frame start and the USB link registers each pushed word before its
buffer write (place-and-route run 15's worst core and usb paths). Both
still meet their marks; the sequencer's worst path on both seeds is now the
loss test of a live view into the enables of `view_lost` and
`usable_rows`, 9.22 ns on seed 1.

The winner was not changed. Both seeds end in the first register level of
the argmin, from the registered lane group through a chain of compares
(`rtl/winner_compare_chain.sv`) into `argmin.tree[1]`, with more logic than
routing:

```
clk-to-q  0.46  0.46 Source group1_TRELLIS_FF_Q_55.Q
setup     0.00  8.99 Source argmin.tree[1].node[2]_TRELLIS_FF_Q_54.DI
5.62 ns logic, 3.17 ns routing        111.26 MHz
```

Seed 1 keeps 1.01 ns of margin, so no further seeds were run.

After the last RTL change (35f9ade) `tests/top/run.sh` passed its 14 cases
at 64 hypotheses, and `make lint` and `make synth` passed at 64.

## Not timed

- The whole image (`alphard_top`) and the units in context. Margins here
  leave out the routing between units.
- The I/O cells: `usb_pads`, `sdram_phy` (replaced by
  `tests/unit/sdram/ooc_phy.sv`) and the I/O registers, which nextpnr does
  not pack out of context, and the pin timing.
- `usb_bridge` as a whole. `usb_ooc` covers `usb_link` and `reg_crossing`
  with fabric registers in place of the I/O cells.
- `pair_cost` alone. It was placed only inside `cost_volume`.
- Hold time, and the clock-domain crossings, which the timer does not cover.
- The changed units at 64 hypotheses. Their unit benches ran at 64 and at
  70, but they were placed only at 70.

## Whole image after check 3 from availability (commit ac3e04e)

`make synth pack` on ac3e04e and, for the baseline, on a `git archive` of
release 2.0 (b055c3c) in the same tool state. The baseline reproduces the
release figures of run 21. Unit lines are from `scripts/unit_area.py`.

| Item | b055c3c | ac3e04e | Change |
|---|---|---|---|
| TRELLIS_COMB | 59,369 | 59,098 | -271 |
| TRELLIS_FF | 60,964 | 60,104 | -860 |
| MULT18X18D | 95 | 93 | -2 |
| DP16KD | 171 | 171 | 0 |
| `costs`, TRELLIS_COMB / FF | 25,494 / 28,615 | 25,479 / 28,547 | -15 / -68 |
| `aggregate`, TRELLIS_COMB / FF | 16,843 / 14,311 | 16,846 / 13,689 | +3 / -622 |
| `select`, TRELLIS_COMB / FF | 2,797 / 4,890 | 2,548 / 4,720 | -249 / -170 |

The SGM's side band lost 69 bits in each of its nine registers, the cost
volume its 70 unused avail registers, and the winner its limit terms, two
products and lane avail bits. The control units, whose RTL did not change,
moved by up to 160 TRELLIS_COMB between the two syntheses (`pack` 674 to
834, `frame_sequencer` 1,026 to 1,114, `registers` 1,019 to 956), as
yosys does from one netlist to the next. No place-and-route run was made
on ac3e04e.
