# SDRAM out-of-context timing

## Controller, ring and both FIFOs together

The full-device run 2 missed the sdram clock at 91.27 MHz. Its worst path
(10.96 ns, 35 logic steps, 7.19 ns of routing) ran from the IN FIFO write
pointer through the free count into the reader, and run 1 had shown the
reader's header compare and the path from the controller's request length
into the row FIFO RAM address. None of these paths existed in the earlier
runs below, which timed `frame_ring` and `row_fifo` each alone, so we now
time `sdram_ring` as one block: controller, ring, row FIFO and IN FIFO.

    scripts/ooc.sh sdram_ring 167 <seed> rtl/lib/{reset_sync,sync_bit,pulse_sync,gray_sync,async_fifo}.sv \
        rtl/row_fifo.sv rtl/sdram_ctrl.sv rtl/frame_ring.sv tests/unit/sdram/ooc_phy.sv \
        rtl/in_fifo.sv rtl/sdram_ring.sv

nextpnr cannot place I/O logic out of context, so `tests/unit/sdram/ooc_phy.sv`
stands in for `sdram_phy`, with the same register stages in the fabric and
without the tristate buffer. `scripts/ooc.sh` constrains every clock to
167 MHz. We judge `clk` against that figure, a third above 125 MHz, and the
core and USB sides against 100 and 133 MHz, a third above their own clocks.

### Cause and fix

The decisions of the ring took their inputs straight from other blocks'
combinational outputs, so each long path crossed a block boundary:

* The reader's room check started at the IN FIFO's free count, two
  subtractors behind the write pointer. `in_fifo` now registers the free
  count and the full flag, and the reader asks for four words more than the
  record, which covers the clocks by which the count is late.
* The header check compared the SDRAM word with the slot's frame number in
  the clock the previous word was forwarded. Words now go to the IN FIFO two
  clocks behind the SDRAM, and word 0 and word 1 are compared into registers
  as they arrive.
* The row FIFO read address followed `rd_ready`, which came from the
  controller's write pop through the writer. A queue of eight words now
  sits between the RAM and the writer. The RAM is read at a registered
  pointer whenever an entry is unclaimed, its output goes into a register
  next to it, and `rd_valid`, `rd_first` and `rd_last` are registers.
* The choice between writer and reader went straight to the controller. The
  arbiter now takes one decision per page into request registers.
* The controller's write pop, a decode of its state, ran through the writer
  into the row FIFO queue counters. It is now a register set a clock ahead
  from the next state, and the unit testbench checks it against the decode
  in every clock.
* The refresh counter's wrap compare fed the owed count and `refresh_due`
  in one clock (eight logic levels). The interval counter now runs down and
  raises a registered tick.
* In the IN FIFO, the crossing RAM output fed the header decode and the
  record buffer pointers. A copy stage now registers it, and `usb_valid` and
  the read pointer increment are registers.

### Results

Before is commit 7e683c5, after is the RTL of the commit that adds this
section. Core and USB targets are 100 and 133 MHz.

| Clock | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| `clk` (sdram) | 127.28 MHz | 137.99 MHz | 159.11 MHz | 151.88 MHz |
| `usb_clk` | 119.16 MHz | 120.05 MHz | 150.22 MHz | 149.59 MHz |
| `core_clk` | 136.26 MHz | 126.15 MHz | 125.20 MHz | 122.77 MHz |

From the seed 1 report after the change:

    Warning: Max frequency for clock     'usb_clk': 150.22 MHz (FAIL at 167.00 MHz)
    Warning: Max frequency for clock    'core_clk': 125.20 MHz (FAIL at 167.00 MHz)
    Warning: Max frequency for clock         'clk': 159.11 MHz (FAIL at 167.00 MHz)

The block grows from 2,075 to 2,155 TRELLIS_COMB and from 1,319 to 1,512
flip-flops, with the same 6 EBR (seed 1 placement reports).

On both seeds the worst `clk` path (6.28 and 6.58 ns, 2.3 ns of logic) now
lies inside the row FIFO's record-length `async_fifo`: its read pointer, the
empty compare, the pop, the next-pointer multiplexer and its gray code. The
worst `usb_clk` path is the same structure in the IN FIFO crossing. Neither
is in the ring, and the library FIFO is not changed here.

To see what lies behind them we repeated both seeds with a copy of
`async_fifo` whose empty flag is a register. That copy is not part of the
design. `clk` then reached 165.67 and 162.92 MHz, and on both seeds the
worst path is the row FIFO RAM output into the register placed next to it:

    clk-to-q  5.05  5.05 Source rows.words.0.1.DOB2
    setup     0.00  6.04 Source rows.staged_word_TRELLIS_FF_Q_22.M

The block RAM's clock to output is 5.05 ns in nextpnr's model, so a RAM read
without the output register cannot reach 167 MHz with any route. At 125 MHz
it leaves 2.9 ns. Our own `clk` paths therefore end at that floor, and the
`async_fifo` read side sets the figure until it registers its empty flag.

### Not checked

The sdram clock misses 167 MHz on both seeds, by 8 to 15 MHz, on the library
FIFO path above. nextpnr reports one path per clock, so the paths behind the
worst one are known only to be shorter. The phy stand-in is not the placed
I/O logic, and the 6 ns transfers between `clk` and `clk_capture` are checked
only in the full device. The change has not been placed and routed in the
full device.

### After the lost-frame count

The next change counts lost frames in the IN FIFO from the trailers that the
bridge takes, writes skip marks for rows that never arrived and carries a
3-bit core reset epoch with every word. Its first run put the record buffer
RAM output straight into the trailer decode (`usb_clk` 112.50 and
110.05 MHz), so the popped word is now registered first, and the gap from the
last frame number takes two clocks. The same command then gave:

| Clock | Seed 1 | Seed 2 |
|---|---|---|
| `clk` (sdram) | 157.48 MHz | 140.21 MHz |
| `usb_clk` | 147.56 MHz | 154.77 MHz |
| `core_clk` | 132.73 MHz | 119.85 MHz |

with 2,408 TRELLIS_COMB, 1,748 flip-flops and 6 EBR (seed 1). Every worst
path is again inside an `async_fifo` read side. On seed 2 the `clk` path
starts at the core reset bridge, which yosys shares between the writer and
the record-length FIFO, and spends 4.99 of its 7.13 ns in routing:

    clk-to-q  0.46  0.46 Source ring.core_flush_TRELLIS_FF_Q.Q
    setup     0.00  7.13 Source rows.lengths.rd_next_..._TRELLIS_FF_Q.DI

Seed 2 of `clk` moved from 151.88 to 140.21 MHz on a path that the change did
not touch, so we read it as placement spread. The sdram clock now misses
167 MHz by 10 to 27 MHz, still on the library FIFO.

## Earlier runs, each unit alone

Two units were placed and routed out of context at 167 MHz, a third above the
125 MHz sdram clock: `frame_ring` (which contains `sdram_ctrl`) and
`row_fifo`. Each was synthesized with

    yosys -p 'read_slang <files> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json'

and routed with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json <unit>.json \
      --freq 167 --placer static --seed <1 or 7> --report <unit>_report.json --timing-allow-fail

The files were `rtl/lib/reset_sync.sv rtl/sdram_ctrl.sv rtl/frame_ring.sv` for
`frame_ring` and `rtl/lib/{reset_sync,sync_bit,gray_sync,async_fifo}.sv
rtl/row_fifo.sv` for `row_fifo`. Both clocks of `row_fifo` were constrained
to 167 MHz, although the core side only needs 100 MHz.

### Cause and fix

The first `frame_ring` run closed at 104 MHz. The reader decided on the slot
table combinationally, so the LUT RAM read, the page compare, the slot release
and the slot counter formed one path, and the writer's 32-bit frame compare
drove the write enable of the slot table. We now register the tail slot in two
stages (table read, then compares) and let the reader wait two clocks after it
moves, register the header compares in a separate writer state, write the slot
table one clock after the decision while the slot still counts as live, and
register both page addresses a clock before each request. Yosys had mapped
the frame-number table to an EBR, whose 5 ns clock-to-out could not feed
logic at 6 ns, so the table is now forced to LUT RAM. In the controller every
wait counter got a registered zero flag, and the 200 us power-up count moved
to its own counter.

In `row_fifo` the sdram side path ran from the descriptor FIFO flags through
the record start and an adder into the EBR read address. The next record
length now waits in a register, the stream flags are registers, and the read
address is a multiplexer between two registered pointers. `async_fifo` got
the same registered increment.

The first `row_fifo` run with the default seed did not finish. The static
placer repeated the same penalty for over an hour and the job was stopped.
The later runs finished in a few minutes with both seeds.

### Results

| Unit, clock | First run | Final, seed 1 | Final, seed 7 |
|---|---|---|---|
| `frame_ring`, clk | 104.2 MHz | 185.0 MHz | 172.4 MHz |
| `row_fifo`, sdram_clk | 142.1 MHz (seed 7) | 173.0 MHz | 175.1 MHz |
| `row_fifo`, core_clk | 135.9 MHz (seed 7) | 127.8 MHz | 129.9 MHz |

From the final `frame_ring` report (seed 1):

    Info: Max frequency for clock 'clk': 184.98 MHz (PASS at 167.00 MHz)
    Info:     Total LUT4s:      1367/83640     1%
    Info:      Total DFFs:       711/83640     0%

and from the final `row_fifo` report (seed 1):

    Info: Max frequency for clock 'sdram_clk': 172.98 MHz (PASS at 167.00 MHz)
    Warning: Max frequency for clock  'core_clk': 127.80 MHz (FAIL at 167.00 MHz)
    Info: 	              DP16KD:       4/    208     1%

The core side of `row_fifo` fails 167 MHz but clears its own target of
100 MHz. The worst `frame_ring` path in both final runs goes from the reader's
snapshot registers through the slot release into the slot counter, with about
2.2 ns of logic and 3.8 ns of routing.

### Not checked

The runs cover neither `sdram_phy` nor `in_fifo`, the path from the row FIFO
read pointer through `rec_ready` and the controller's write pop, nor the two
6 ns crossings between `clk` and `clk_capture`. nextpnr reports the
cross-domain paths of `row_fifo`, which are synchronizer inputs and were not
judged. The margin at 167 MHz depends on the seed, and between the two last
code changes one seed fell to 166.1 MHz.
