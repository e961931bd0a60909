# USB bridge, out of context at 133 MHz

The run times `usb_link` and `reg_crossing` inside `tests/unit/usb/usb_ooc.sv`, which puts plain fabric registers where the I/O cells sit, because nextpnr packs no IOLOGIC out of context. Both clocks were constrained at 133 MHz, so the core side is timed a third above its own target as well.

```
yosys -p 'read_slang rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv rtl/usb_fifo.sv rtl/usb_link.sv rtl/reg_crossing.sv tests/unit/usb/usb_ooc.sv --top usb_ooc; synth_ecp5 -nowidelut -top usb_ooc -json usb.json'
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json usb.json --freq 133 --placer static --report usb_report.json --timing-allow-fail
```

The first run passed with little margin. Its critical path ran from the OUT FIFO read pointer through the free-word count and its comparison into the `usb_rd_n` register, which in the full design sits in IOLOGIC at the edge of the die, so the routing there will be longer than out of context. The read and turnaround decisions now use two flags registered from the free count one clock earlier (at least 4 and at least 9 free words). A flag one clock old can miss at most one word that arrived since, so a read still finds the three free words it needs. The testbench passed before and after the change.

```
before: Info: Max frequency for clock      'clk': 135.26 MHz (PASS at 133.00 MHz)
after:  Info: Max frequency for clock      'clk': 154.63 MHz (PASS at 133.00 MHz)
after:  Info: Max frequency for clock 'core_clk': 259.54 MHz (PASS at 133.00 MHz)
after:  Info: Max delay posedge core_clk -> posedge clk     : 3.32 ns
```

| | before | after |
|---|---|---|
| usb clock Fmax | 135.26 MHz | 154.63 MHz |
| core clock Fmax | 285.06 MHz | 259.54 MHz |
| TRELLIS_COMB | 485 | 490 |
| TRELLIS_FF | 376 | 378 |
| TRELLIS_RAMW (LUT RAM) | 31 | 31 |
| DP16KD, MULT18X18D | 0, 0 | 0, 0 |

The 3.32 ns path from core to usb is the acknowledge data, which the usb side reads only after the synchronized `ack`, so it is bounded by one usb clock (10 ns) and not by the single-clock timing above.

Not covered by this run: the I/O cells and the pin timing, which nextpnr does not time (see the interface timing budget of the USB bridge note), and `soft_reset` (60 LUT4 and 78 flip-flops after synthesis, not placed). The IOLOGIC packing was checked separately by placing `usb_pads` on the committed pins with a small loopback top: 36 tristate, 39 output and 34 input registers were packed, and nextpnr stops with an error for any register marked `syn_useioff` that it cannot pack.

## Bridge at the release RTL

The bridge decodes the operation and address as the command word is taken,
and its small FIFOs keep registered flags (commit 0fa71d9), after run 4 of
the full device failed on the address compare in the execute clock. The
same top (`tests/unit/usb/usb_ooc.sv`, now with `rtl/lib/reset_handshake.sv`
in the file list) at commit 91495ec, `scripts/ooc.sh usb_ooc 133 <seed>`:

| Seed | TRELLIS_COMB | FF | usb clock | core clock |
|---|---|---|---|---|
| 1 | 503 | 391 | 179.18 MHz | 213.13 MHz |
| 2 | 503 | 391 | 184.43 MHz | 251.07 MHz |

## Bridge with the every-other-clock IN offer

Commit deca6d9 offers the oldest IN word in every other clock while
`usb_txe_n` is seen high and replays a refused word from the head in the
clock of the refusal, so `usb_txe_n` now also selects the pointer of the
word on `data_next` (a 2:1 choice of pointer ahead of the 4:1 word
multiplexer). Same top and command at 133 MHz, on a machine with a load
average of about 14:

```
scripts/ooc.sh usb_ooc 133 <seed> rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv rtl/lib/reset_handshake.sv rtl/usb_fifo.sv rtl/usb_link.sv rtl/reg_crossing.sv tests/unit/usb/usb_ooc.sv
seed 1: Info: Max frequency for clock      'clk': 195.73 MHz (PASS at 133.00 MHz)
seed 2: Info: Max frequency for clock      'clk': 176.74 MHz (PASS at 133.00 MHz)
```

| Seed | TRELLIS_COMB | FF | usb clock | core clock |
|---|---|---|---|---|
| 1 | 501 | 391 | 195.73 MHz | 266.45 MHz |
| 2 | 501 | 391 | 176.74 MHz | 200.20 MHz |

Against 179.18 and 184.43 MHz at 91495ec, the usb clock moved by the seed
more than by the change. The worst usb path of seed 2 (5.66 ns, 4.37 ns of
it routing) runs from the response FIFO's fill count through the crossing's
acknowledge into the response FIFO's write data, which the change does not
touch. As before, the I/O cells and the pin timing are not covered here.

## Copy of the write decision for WR_N

Run 23 seed 1 missed the usb clock at 92.81 MHz on the link's write decision
(10.77 ns, 8.86 ns of routing): from the bridge at X116 through two LUTs at
X54 and back. `write_launch` reads `usb_txe_n` and `usb_rxf_n` from their
pin registers (columns 9 and 10 of the top, near X54) and drives both the
`usb_wr_n` pin register and the buffer's launch pointer beside the buffer,
so wherever the placer put it one path crossed the device twice. The pin
now takes a copy built from kept flip-flops of its own (bus direction, read
half flag, words waiting, two-clock flight), which equal the originals in
every clock. Each path can then cross once: the original stays with the
pointers and the copy beside the pins.

Same top and command at 133 MHz; before is the RTL of main at dbc1e8b.

| RTL | usb clock, seed 1 | usb clock, seed 2 | core clock, seeds 1 and 2 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| dbc1e8b | 175.59 MHz | 187.34 MHz | 251.07, 335.91 MHz | 515 | 467 |
| this section's commit | 180.90 MHz | 175.72 MHz | 249.07, 250.94 MHz | 519 | 471 |

The stand-in top puts fabric registers where the I/O cells sit and places
them freely, so the pin geometry that made the path is absent here and the
figures only show that the copy costs nothing out of context. The worst
usb path of seed 2 after the change (5.69 ns) ends at the copy's
words-waiting flip-flop, whose next value follows the original decision
and the launch pointer. In the full device that flip-flop can sit beside
the buffer. The unit testbench compares the copy with the original in
every clock.
