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

## Registered FIFO flags and the reset handshakes

The runs above stopped at 157.48 and 140.21 MHz on the `async_fifo` read
side. The steps below make every flag that leaves a FIFO on the sdram clock
a register, read the row FIFO RAM through its output register, and move the
row FIFO, `gray_sync`, `pulse_sync` and the frame writer's core reset off
reset bridges. Each row was measured with the command above on the RTL of
its commit, adding `rtl/lib/ecp5_cells.sv`, `rtl/lib/reset_handshake.sv`
and, from a034f85, `rtl/lib/block_ram.sv` to the file list.

| Commit | Change | `clk` seed 1 | `clk` seed 2 |
|---|---|---|---|
| 8df6e24 | before (lost-frame count above) | 157.48 MHz | 140.21 MHz |
| 54f0cff | empty compare a clock ahead, in gray code, into a register | 163.80 MHz | 167.95 MHz |
| a034f85 | row FIFO RAM read through the EBR output register | 173.85 MHz | 179.50 MHz |
| c5a243d | reset handshakes in the crossings, core reset into the writer through `sync_bit` | 171.56 MHz | 180.28 MHz |
| bab4eda | `rd_empty` one register | 166.39 MHz | 174.28 MHz |
| 2f38417 | `wr_full` one register | 175.35 MHz | 171.53 MHz |

| Commit | `usb_clk` seed 1, 2 | `core_clk` seed 1, 2 | TRELLIS_COMB, FF (seed 1) |
|---|---|---|---|
| 54f0cff | 153.30, 151.86 MHz | 124.56, 135.41 MHz | 2,448, 1,773 |
| a034f85 | 154.37, 158.45 MHz | 128.17, 131.39 MHz | 2,445, 1,741 |
| c5a243d | 155.01, 157.48 MHz | 125.60, 139.39 MHz | 2,457, 1,756 |
| bab4eda | 157.21, 154.18 MHz | 135.37, 130.84 MHz | 2,472, 1,756 |
| 2f38417 | 156.72, 154.23 MHz | 132.91, 132.77 MHz | 2,525, 1,775 |

Every run has 6 DP16KD. The USB and core clocks clear their own targets of
133 and 100 MHz in every row.

### Cause and fix

* 54f0cff. The empty flag of `async_fifo` came from the gray-to-binary
  copy of the write pointer and a compare. The compare is now made a clock
  ahead in gray code, against both pointers the next clock can hold, and
  the pop selects the result. The worst path moved to the row FIFO RAM,
  whose 5.05 ns clock to output left about 1 ns for the route to the
  staging register:

      clk-to-q  5.05  5.05 Source rows.words.0.1.DOB8
      setup     0.00  6.11 Source rows.staged_word_TRELLIS_FF_Q_17.M

* a034f85. yosys maps no output register into a DP16KD, so `block_ram`
  places the cells by name with `REGMODE_B` set to `OUTREG`, and the row
  FIFO takes the word two clocks after the address. The worst path left the
  RAM. On seed 1 it ran from the length FIFO's reset handshake through the
  closed flag, the pop and the next-pointer adder (5.75 ns, 1.93 ns of
  logic). On seed 2 it is the gray-to-binary chain of the IN FIFO read
  pointer (5.57 ns, a chain of seven LUTs).
* c5a243d. The row FIFO, `gray_sync`, `pulse_sync` and the register
  handshake take the reset handshake of `async_fifo`, and the frame writer
  samples the core reset through a three-flop `sync_bit`, so no flag on the
  sdram clock is cleared by a bridge that asserts off that clock. The timing
  stays within the spread of the seeds, with the IN FIFO gray-to-binary
  chain as the worst path on both.
* bab4eda. `rd_empty` became one register that takes the closed flag a
  clock late. Seed 1 then fell just short of 167 MHz on the write side of
  the IN FIFO, from the write pointer through the used count and `wr_full`
  to the byte enables of its RAM:

      clk-to-q  0.46  0.46 Source to_usb.crossing.wr_bin_TRELLIS_FF_Q_1.Q
      setup     0.23  6.01 Source to_usb.crossing.g_block.mem.0.0.ADA2

* 2f38417. `wr_full` is now one register too, compared a clock ahead in
  gray code against the synchronized read pointer. Both seeds pass. The
  worst paths are the next-state compares of the two registered flags:

      clk-to-q  0.46  0.46 Source rows.load_LUT4_Z_D_TRELLIS_FF_Q.Q
      setup     0.00  5.70 Source rows.lengths.rd_pop_LUT4_Z_C_TRELLIS_FF_Q.DI
      clk-to-q  0.46  0.46 Source to_usb.crossing.wr_push_LUT4_Z_D_TRELLIS_FF_Q.Q
      setup     0.00  5.83 Source to_usb.crossing.wr_push_LUT4_Z_D_TRELLIS_FF_Q.DI

### Not checked

The margin at 167 MHz is 0.2 to 0.3 ns on the last commit, and bab4eda
missed by 0.6 MHz on one seed, so a later change can push a seed under the
target. nextpnr reports one path per clock. The free count of `async_fifo`
(`wr_free`) is still a subtraction, which the IN FIFO and the row FIFO
register or use only on the core clock. The phy stand-in, the 6 ns
transfers to `clk_capture` and the full device were not run, and the new
handshake synchronizers have no routed crossing figure.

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

## Reset copies and the registered IN FIFO input

The release run at 91495ec missed the sdram clock in the full device on the
reset net of the ring (seed 1, 7.53 ns of route from the reset leaf) and on
the push from the frame reader into the IN FIFO (seed 2). Commit 3deebc5
gives the row FIFO's read side, the frame ring and the IN FIFO's write side
each a reset copy, and registers every word once on its way into the IN
FIFO, with one more word of room asked for. The same flow, adding
`rtl/lib/reset_copy.sv` to the file list:

| Commit | Seed 1 | Seed 2 | usb clock, seeds 1 and 2 | core clock, seeds 1 and 2 |
|---|---|---|---|---|
| 3deebc5 | 171.26 MHz | 178.51 MHz | 152.60, 154.61 MHz | 117.08, 128.49 MHz |

Every clock is constrained at 167 MHz here, so the usb and core figures
stand against their own marks of 133 and 100 MHz.

## Resets on the set and reset inputs only

In runs 7 and 8 the worst full-device sdram path on seed 1 ran from the
ring's reset copy through two LUTs into the enable of the header words
(`ring.ring.head`). The header words and the IN FIFO input word were
written in the processes with the asynchronous reset but had no reset
value, so synthesis held them during reset by gating their enable with the
reset. They now have processes of their own, and the copies are inferred
registers (see the clock and reset plan). The file list now needs the
cell, RAM and handshake files as well:

    scripts/ooc.sh sdram_ring 167 <seed> rtl/lib/{ecp5_cells,reset_sync,sync_bit,pulse_sync,gray_sync}.sv \
        rtl/lib/{reset_handshake,async_fifo,block_ram,reset_copy}.sv rtl/row_fifo.sv rtl/sdram_ctrl.sv \
        rtl/frame_ring.sv tests/unit/sdram/ooc_phy.sv rtl/in_fifo.sv rtl/sdram_ring.sv

We repeated 3deebc5 with this list and got its recorded figures exactly.

| RTL | `clk`, seed 1 | `clk`, seed 2 | usb clock, seeds 1 and 2 | core clock, seeds 1 and 2 |
|---|---|---|---|---|
| 3deebc5 | 171.26 MHz | 178.51 MHz | 152.60, 154.61 MHz | 117.08, 128.49 MHz |
| this section's commit | 182.02 MHz | 177.24 MHz | 155.11, 155.30 MHz | 127.15, 141.10 MHz |

No reset lies on the worst `clk` path of either seed any more. Seed 1 ends
in the reader's snapshot (`table_more_rows` carry chain into `snap_done`,
5.49 ns with 2.06 ns of logic), and seed 2 in the controller's command
address enable from its write pop decode (5.64 ns, 1.50 ns of logic).
Out of context the ring's copies are free, because their fixed slices only
make sense beside the SDRAM pins, so these runs do not show the placement
half of the change.

## Row FIFO pop in two LUTs, IN FIFO output queue

Seed 2 of place-and-route run 21 (RTL of d64e132) missed the sdram clock at
118.53 MHz. The path ran from the controller's registered write pop through
the writer's `rec_ready` into the row FIFO's pop, and from there through
three more LUTs into the queue registers, with 6.73 of its 8.44 ns in
routing:

    clk-to-q  0.46  0.46 Source ring.ring.controller.wr_pop_TRELLIS_FF_Q.Q
    routing   2.18  2.64 Net ring.ring.close_trailer_..._C[2] (70,93) -> (108,92)
    logic     0.21  4.44 Source ring.rows.pop_LUT4_Z.F
    routing   1.96  6.39 Net ring.rows.pop (111,92) -> (75,93)
    setup     0.00  8.44 Source ring.rows.pop_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_Q.DI

Commit d95c64f cuts the LUTs between `wr_pop` and the queue from five to two:

* The writer keeps a register `feeding` for the burst clocks that take words
  from the row FIFO (`W_BURST`, past the header, page not broken), set from
  the next values of the three, and a kept decode of its other taking
  states. `rec_ready` is then one LUT of `wr_pop`.
* Each register that the pop moves (count, valid, first, last, head and next
  pointers) selects between two values prepared from registers alone. A
  `keep` on those values stops synthesis from folding the pop back into
  their logic.
* The fetch credit comes back from the pop a clock later, so the pop reaches
  no fetch logic. A popped entry is refilled five clocks after the pop
  instead of four, inside the eight entries, so a word per clock still
  passes.

The IN FIFO change of 0f7fbb6, taken back in 2523924 and applied again in
639ef8b, replaces the skid stage (72 flip-flops on one enable from the
bridge's ready) with a two-entry register queue, whose count, read select
and `usb_valid` are the only registers the ready reaches.

LUT levels counted on the full synthesized netlist, and `sdram_ring` out of
context at 167 MHz (seed 1, file list of the previous section):

| RTL | LUTs, `wr_pop` to row FIFO | LUTs, bridge `tx_tail` to IN FIFO | `clk` | usb clock | core clock | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|---|
| b055c3c (release 2.0) | 6 | 8, into a 72-bit enable | 173.88 MHz | 139.06 MHz | 122.09 MHz | 2,585 | 1,892 |
| d95c64f | 2 | 8, into four flip-flops | 172.71 MHz | 140.71 MHz | 122.32 MHz | 2,609 | 1,825 |

Out of context the pop's route is short, so neither run's worst `clk` path
is on it: b055c3c ends in the reader's snapshot (`snap_done`) and d95c64f in
the reader's frame check (`frame_good`, 5.79 ns from `dq_read`). The
figures stay a quarter to a third above every clock. The SDRAM bench passes
on d95c64f and checks `feeding` against the writer's decode in every clock;
the check fails when `feeding` ignores the page end. The bench never reaches
a broken page that is followed by good words, so a `feeding` that ignores a
broken page passes it. Only one seed was placed, and the full-device effect
rests on seed 2 of the next run.

## Registered request ready

Run 23 placed the controller's 308 cells at a median column of 38, between
its command pins (columns 4 to 18) and its address, bank and clock pins
(columns 107 to 126), with the ring at column 116. The worst sdram path of
seed 1 (9.84 ns, 8.34 ns of routing) ran from the ring's `read_armed` at
X104 through the controller's ready decode at X37 and back to the row FIFO
side at X111. The ready (`req_ready`) was a combinational decode of the
controller's state, and synthesis folded it into the ring's grant and
request logic. It is now a register of the controller, set from the next
values of the state, the wait and tRC flags and the owed refresh count, so
it is high in exactly the same clocks as before. The ring's grants start
from that flip-flop, and no path runs from the ring into the controller's
logic and back.

Out of context (file list of the previous sections, 167 MHz), before is the
RTL of main at dbc1e8b and after the commit that adds this section:

| RTL | `clk`, seed 1 | `clk`, seed 2 | usb clock, seeds 1 and 2 | core clock, seeds 1 and 2 | TRELLIS_COMB, FF (seed 1) |
|---|---|---|---|---|---|
| dbc1e8b | 172.71 MHz | 182.02 MHz | 140.71, 135.48 MHz | 122.32, 125.44 MHz | 2,609, 1,825 |
| this section's commit | 180.41 MHz | 177.71 MHz | 135.80, 137.72 MHz | 127.93, 125.82 MHz | 2,616, 1,826 |

Seed 1 of dbc1e8b repeats the d95c64f figures exactly. After the change the
worst `clk` path of both seeds ends at the new register, from the
controller's state through the next-value decode (5.54 and 5.63 ns, four
and five LUTs), all inside the controller. Out of context the ring and the
controller sit together, so the figures cannot show the full-device
crossing; only a full place and route can.
