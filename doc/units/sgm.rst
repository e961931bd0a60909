Four-path SGM
=============

The SGM unit (``rtl/sgm.sv`` with ``sgm_horizontal.sv``, ``sgm_vertical.sv``,
``sgm_min_tree.sv`` and ``sgm_select_add.sv``) takes the combined cost
``C(x, y, h)`` of one pixel every 3 clocks and returns the aggregate ``S`` of
the four paths for that pixel. The arithmetic is that of the engine
specification, section Aggregation, and is bit exact. ``S`` is the sum of the
four ``L_r`` before normalization, and the previous-row values kept for the
vertical paths are normalized.

The left-to-right path has its own 64 lanes with its loop state in registers.
The down-right, down and down-left paths share a second set of 64 lanes, one
path per clock, and keep the previous row in block RAM. A third set of 64
adders accumulates the four paths.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``p1``, ``p2``
     - 9 each
     - active penalties, ``1 <= P1 < P2 <= 256``, changed only between frames
   * - ``in_valid``
     - 1
     - one pixel, exactly every 3 clocks within a row, ``x`` ascending from 0
   * - ``in_x``, ``in_y``
     - 10, 9
     - pixel position, ``y = 0`` restarts the vertical paths
   * - ``in_cost``
     - ``NUM_HYPOTHESES * 8``
     - ``C(x, y, h)``, hypothesis 0 in the low bits
   * - ``in_side``
     - ``SIDE_BITS``
     - side band, delayed with the pixel
   * - ``out_valid``, ``out_x``, ``out_y``, ``out_side``
     - 1, 10, 9, ``SIDE_BITS``
     - the pixel, exactly 9 clocks after its ``in_valid``
   * - ``out_sum``
     - ``NUM_HYPOTHESES * 11``
     - ``S(x, y, h)``, valid in the ``out_valid`` clock only

Rows must be separated by at least 200 idle clocks. The unit needs no
frame-level control, because ``x = 0`` and ``y = 0`` carry the restarts.

Schedule
--------

Clock 0 is the first clock in which the pixel sits in the input register, so
``in_valid`` is high in clock -1. Each row gives what is computed in that
clock. The vertical column gives the down-right path, and the down and
down-left paths follow one and two clocks later.

.. list-table::
   :header-rows: 1

   * - Clock
     - Left to right
     - Vertical paths
     - Sum
   * - -1
     -
     - read address ``3x - 3``
     -
   * - 0
     - minimum of ``C``, levels 1 and 2
     - block RAM read
     -
   * - 1
     - stage A, neighbour term
     - output register
     -
   * - 2
     - stage B, ``H``
     - neighbour term
     -
   * - 3
     - stage C, ``L_0``, and ``H`` tree levels 1 and 2
     - smoothness term and restart
     -
   * - 4
     - ``H`` tree levels 3 and 4, bound
     - clamp and cost, ``L_1``
     -
   * - 5
     - new minimum
     - path tree
     - ``L_0 + L_1``
   * - 6 and 7
     -
     - path tree
     - adds ``L_2``, then ``L_3``
   * - 8
     -
     - normalizing subtraction
     - ``out_valid``
   * - 9
     -
     - block RAM write
     -

Left-to-right loop
------------------

The loop runs at one pixel per 3 clocks with three register stages, so every
register of the loop is loaded once per pixel. With ``m(x) = min_d L_0(x, d)``
and ``A(d) = min(L(x-1, d), L(x-1, d±1) + P1)`` the specification's recursion
becomes

* ``H(x, d) = A(d) + C(x, d)`` (stages A and B)
* ``L_0(x, d) = min(H(x, d) - m(x-1), C(x, d) + P2)`` (stage C)
* ``m(x) = min(min_d H(x, d) - m(x-1), P2 + min_d C(x, d))``

The third line follows from the second, because the minimum over ``d``
commutes with the subtraction of ``m(x-1)``. It lets the 63-node minimum
tree work on ``H``, which exists one clock before ``L_0(x)``, and finish in
clock 5, which is two clocks after ``L_0(x)``. The loop through the tree
therefore spans two pixels and six registers, and the per-pixel loop holds
only the neighbour term, two selects and the normalizing subtraction.
``P2 + min_d C`` comes from a separate tree on the input cost, outside any
loop.

A restart at ``x = 0`` clears the neighbour term in stage A and the minimum
used in stages C and later, which gives ``L_0 = C`` and ``m = min_d C``.

Stage C subtracts ``m(x-1)`` in all 64 lanes. Each group of 8 lanes has its
own copy of ``m``, already cleared for a restart.

Vertical paths
--------------

The previous row of the three vertical paths is held in one 2048x9 block RAM
per hypothesis (64 blocks), with pixel ``x`` of path ``r`` (0 down-right,
1 down, 2 down-left) at address ``3x + r``. Addresses 1,920 to 2,047 are not
used. A pixel reads ``3x - 3``, ``3x + 1`` and ``3x + 5`` on three successive
clocks and writes ``3x``, ``3x + 1`` and ``3x + 2`` nine clocks after each
read (ten at 70 hypotheses). The row is updated in place, which is safe for these reasons.

* Address ``3x`` is read last by pixel ``x + 1`` in its clock 0, which is
  clock 3 of pixel ``x``, six clocks before the write.
* Addresses ``3x + 1`` and ``3x + 2`` are read by pixels ``x`` and ``x - 1``,
  earlier still.
* No read and write meet on one address in one clock.
* The last write of a row lands 12 clocks after its last pixel, long before
  the first read of the next row.

At ``y = 0`` every vertical path restarts, at ``x = 0`` the down-right path
and at ``x = 639`` the down-left path, so the stale words read there are
never used. Values are stored normalized, so no minima are stored. The
normalizing minimum comes from a second 63-node tree, pipelined over three
clocks, while the path values wait in a register delay line.

Carry-chain details
-------------------

Yosys puts a two-way select in front of an adder into separate LUTs. Five
places in the unit (both neighbour terms, stage B, the vertical clamp with the
cost, and the accumulator) select and then add. ``sgm_select_add`` builds
these from hand-instantiated ``CCU2C`` cells whose LUT4 computes the select and the
XOR with the addend, which saves about 2,900 LUTs. The module carries a
simulation body of ``CCU2C``, so the unit testbench runs the same cell
function, and ``make -C tests/unit/sgm cells`` simulates the synthesized cell
against the plain expression.

The penalties reach every lane. Each group of 8 lanes gets its own copy from
a shift chain of registers, which delays a change of ``P1`` or ``P2`` by up
to 16 clocks (18 at 70 hypotheses). This is harmless, because the penalties
only change between frames.

Resources and timing
--------------------

Out-of-context run 6 (see the run record ``runs/ooc/sgm.md``):

.. list-table::
   :header-rows: 1

   * - Hypotheses
     - LUT4 (logic and carry)
     - TRELLIS_COMB
     - FF
     - EBR
     - MULT18X18D
     - Fmax at 100 MHz target
   * - 64
     - 14,376
     - 18,766
     - 12,360
     - 64
     - 0
     - 105.4 MHz
   * - 70
     - 15,752
     - 20,570
     - 14,192
     - 70
     - 0
     - 112.0 MHz

The plan budgets about 15,000 LUTs for the unit (16,500 at 70 hypotheses).
The LUT4 counts are inside that budget, but the packed TRELLIS_COMB counts are
not.

The LUT4 figure is the nextpnr count before packing (yosys LUT4 plus two per
CCU2C). TRELLIS_COMB also counts the carry cells that nextpnr adds at the
ends of a chain, one to start a chain with a constant carry and one to bring a
carry out to the fabric. The unit has about 1,100 short chains (every compare,
add and subtract), and the packed netlist of run 4 holds 2,194 such cells, or
4,388 LUT positions.

The commands were

::

   make -C tests/unit/sgm ooc

which runs::

   yosys -p 'read_slang rtl/alphard_pkg.sv rtl/sgm*.sv --top sgm;
             synth_ecp5 -nowidelut -top sgm -json sgm.json'
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json sgm.json
                --freq 100 --placer static --report sgm_report.json --timing-allow-fail

The 70-hypothesis figures come from the same commands with
``NUM_HYPOTHESES = 70`` in a copy of the package. The worst path of run 6 is
the first stage of the vertical normalizing tree (9.49 ns), which feeds only
the block RAM write. The left-to-right loop is no longer the worst path.
Seeds 2 and 3 give 106.6 and 112.3 MHz. The unit was not placed in context.

Verification
------------

``make -C tests/unit/sgm`` generates vectors with ``alphard.sgm.aggregate``
of the Python model, builds the testbench with Verilator in ``build/sgm/``,
runs it and then checks the carry cells. The vector set has ten frames of
6 rows at ``W = 640``: random costs with ``(P1, P2)`` of (10, 120),
(255, 256) and (1, 2), random 0 or 255, constant 255 and 0, two ramps, a
valley that moves with ``x`` and ``y``, and the valley with noise. The
testbench drives the exact 3-clock cadence with row gaps of 200 and 257
clocks and changes the penalties between frames. It compares every
``out_sum`` bit for bit and checks ``out_x``, ``out_y``, ``out_side`` and
the 9-clock latency. A missing or short vector file fails the run. Inputs
carry random values between pixels.

``make -C tests/unit/sgm PACKAGE=<copy with 70 hypotheses> BUILD=<dir>``
runs the same check at 70 hypotheses.
