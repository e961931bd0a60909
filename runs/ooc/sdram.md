# SDRAM out-of-context timing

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

## Cause and fix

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

## Results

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

## Not checked

The runs cover neither `sdram_phy` nor `in_fifo`, the path from the row FIFO
read pointer through `rec_ready` and the controller's write pop, nor the two
6 ns crossings between `clk` and `clk_capture`. nextpnr reports the
cross-domain paths of `row_fifo`, which are synchronizer inputs and were not
judged. The margin at 167 MHz depends on the seed, and between the two last
code changes one seed fell to 166.1 MHz.
