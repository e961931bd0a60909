Four-path SGM
=============

The SGM unit takes the combined cost ``C(x, y, h)`` of one pixel every 3
clocks and returns the aggregate ``S`` of the four paths for that pixel. The
arithmetic is that of the engine specification, section Aggregation, and is
bit exact. ``S`` is the sum of the four ``L_r`` before normalization.

The left-to-right path has its own ``NH`` lanes (70, or 64 in the build
option) with its loop state in registers. The down-right, down and
down-left paths share a second set of ``NH`` lanes, one
path per clock, and keep the previous row in block RAM. The same lanes add up
the four paths. Nearly all arithmetic sits in hand-built carry chains (see
Carry chains).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``sgm.sv``
     - input register, penalty copies, held cost, side band
   * - ``sgm_horizontal.sv``
     - left-to-right lanes, cost tree, look-ahead minimum
   * - ``sgm_vertical.sv``
     - vertical lanes, previous row, normalizing tree, sum of the four paths
   * - ``sgm_min_tree.sv``
     - pipelined minimum tree with chained compares
   * - ``sgm_chain.sv``
     - carry chain of adds, subtracts and compares, simulation body of ``CCU2C``
   * - ``sgm_pkg.sv``
     - segment kinds and LUT tables of the chains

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
``in_valid`` is high in clock -1. The input register moves on to the next
pixel after clock 2, so a copy of the cost is held for clocks 3 to 5. Each
row gives what is computed in that clock. The vertical column gives the
down-right path, and the down and down-left paths follow one and two clocks
later.

.. list-table::
   :header-rows: 1

   * - Clock
     - Left to right
     - Vertical paths
     - Sum
   * - 0
     - minimum of ``C``, levels 1 and 2
     - read address ``3x - 3``
     -
   * - 1
     - stage A, neighbour term
     - block RAM read
     -
   * - 2
     - stage B, ``H``
     - output register
     -
   * - 3
     - stage C, ``L_0``, ``H`` tree levels 1 and 2, bounds
     - neighbour term and restart
     -
   * - 4
     - tree levels 3 and 4 with the bounds joined
     - path cost ``L_1``
     -
   * - 5
     - new minimum
     - path tree
     - ``L_0 + L_1``
   * - 6 and 7
     -
     - path tree, minimum and minimum plus ``P2``
     - adds ``L_2``, then ``L_3``
   * - 8
     -
     - clamp and normalize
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
* ``L_0(x, d) = C(x, d) + min(A(d) - m(x-1), P2)`` (stage C)
* ``m(x) = min(min_d H(x, d) - m(x-1), P2 + min_d C(x, d))``

The third line follows from the second, because the minimum over ``d``
commutes with the subtraction of ``m(x-1)``. It lets the minimum tree work
on ``H``, which exists one clock before ``L_0(x)``, and finish in clock 5,
which is two clocks after ``L_0(x)``. The loop through the tree therefore
spans two pixels and six registers, and the per-pixel loop holds only the
neighbour term, two compares and selects, and the normalizing subtraction.

The bound enters the tree as a candidate. ``min_d C`` comes from a separate
tree on the input cost, outside any loop, as ``ceil(NH / 64)`` values (one at
64 hypotheses, two at 70). In clock 3 each of them is added to
``m(x-1) + P2`` into an 11-bit register, and these bounds join the
``ceil(NH / 4)`` outputs of the first two ``H`` levels, so that the tree
takes ``NH + ceil(NH / 64)`` inputs and leaves 5 candidates at either
hypothesis count. A bound minus ``m(x-1)`` is ``P2 + min_d C`` itself, so
the last step needs no separate compare with the bound. It compares the 5
candidates with each other in short chains of their own and takes exactly
one. The taken bits, the candidates minus ``m(x-1)`` and the candidates plus
``P2 - m(x-1)`` (registered in clock 4) go to every copy of the minimum,
which gathers ``m(x)`` and ``m(x) + P2`` in two levels of LUTs next to it.
The choice is broadcast rather than the result, which takes the broadcast
out of the last LUT levels of the loop. The LUTs are instantiated with
``keep``, because synthesis would otherwise share them between the copies.

Stage C subtracts ``m(x-1)`` from ``A`` (10 bits) and, beside it, compares
``A`` with ``m(x-1) + P2``. Where ``A`` is the smaller, the difference is
added to ``C``, otherwise ``P2``. Neither result waits for the other, so the
copies drive two short chains instead of a subtraction followed by a
compare. ``A`` is never stored, because stage B keeps the result of its
compare of ``L(d)`` with the neighbour term, and both stage C segments
choose between the two by themselves. Each group of 8 lanes has its own copy
of ``m`` and of ``m + P2``. Copy 0 also gives them to the look-ahead.

A restart at ``x = 0`` clears the neighbour term in stage A and the minimum
used in stages C and later, and sets the copies of ``m + P2`` to all ones.
This gives ``A = 0``, ``H = C`` and ``L_0 = C``, and the bounds of the
restart pixel are at least 1,023, above every ``H``, so the tree gives
``m = min_d C``. The neighbour term is loaded only in stage A and held to
stage C.

Vertical paths
--------------

The previous row of the three vertical paths is held in one 2048x9 block RAM
per hypothesis (70 blocks), with pixel ``x`` of path ``r`` (0 down-right,
1 down, 2 down-left) at address ``3x + r``. Addresses 1,920 to 2,047 are not
used. A pixel reads ``3x - 3``, ``3x + 1`` and ``3x + 5`` in its clocks 1 to 3
and writes ``3x``, ``3x + 1`` and ``3x + 2`` in its clocks 10 to 12 (9 to 11
at 64 hypotheses). The row is updated in place, which is safe for these
reasons.

* Address ``3x`` is read last by pixel ``x + 1`` in its clock 1, which is
  clock 4 of pixel ``x``, five clocks before the write.
* Addresses ``3x + 1`` and ``3x + 2`` are read by pixels ``x`` and ``x - 1``,
  earlier still.
* No read and write meet on one address in one clock.
* The last write of a row lands 12 clocks after its last pixel, long before
  the first read of the next row.

The row holds ``min(Ln_r, P2)`` instead of ``Ln_r``. This gives the same
path cost, because ``min(Ln(d) clamped, Ln(d±1) clamped + P1)`` equals
``min(Ln(d), Ln(d±1) + P1, P2)`` and never exceeds ``P2``, so the lanes need
no ``P2`` term. Every stored word is at most 256.

At ``y = 0`` every vertical path restarts, at ``x = 0`` the down-right path
and at ``x = 639`` the down-left path. A restart clears both the stored value
and the neighbour term as they are registered, so the stale words read there
are never used and the path cost is ``C``. The normalizing minimum comes from
a second tree, pipelined over three clocks, while the path values wait in a
register delay line. Its last level also gives the minimum plus ``P2``, so
the write stage takes ``min(L, minimum + P2) - minimum`` with one compare
and one subtraction.

The sum of the four paths loads ``L_0 + L_1`` in clock 5 and adds ``L_2`` and
``L_3`` in the next two clocks.

Carry chains
------------

nextpnr gives every carry chain a feed-in cell and a feed-out cell, because a
constant carry input still counts as a net and the last carry output always
has one. That is 4 TRELLIS_COMB per chain whatever its length. The unit
therefore packs several short adds, subtracts and compares into one chain
(``sgm_chain``). Each lane of either path is a single chain, and the
compares of one stage of a minimum tree over 8 of its inputs form another.

A segment works on ``X = select ? first : second`` and an operand.

.. list-table::
   :header-rows: 1

   * - Kind
     - Result
     - Carry out
     - Halves
   * - ``ADD``
     - ``X + operand``
     - bit ``WIDTH``
     - ``WIDTH`` + 1
   * - ``SUBTRACT``
     - ``X - operand``
     - ``X >= operand``
     - ``WIDTH`` + 1
   * - ``GREATER``
     - none, takes ``first``
     - ``first > operand``
     - ``WIDTH``
   * - ``NOT_LESS``
     - none
     - ``X >= operand``
     - ``WIDTH`` + 1

The first half of every segment but the first is a junction whose LUT4 is 0
for its inputs. Its sum output is then the carry out of the segment below, and
its LUT2 starts the carry of its own segment (a constant, or bit 0 of a
``GREATER``). The first segment takes its carry from nextpnr's feed-in cell
and the last gives its carry through the feed-out cell. An odd count gets one
pad half.

nextpnr times every sum output of a chain as if the carry ran through all the
halves below it, and it carries the inputs of a junction on to the junction's
sum output. Two rules follow.

* Segments whose carry feeds another segment in the same clock come first in
  a chain and take only early inputs, and segments fed by a select come
  last.
* A compare whose inputs come from the selects of its own stage is built as
  ``NOT_LESS`` with the operands swapped, because its junction then has no
  inputs. This also keeps the junction's cell free of a loop through the
  select.

Each half computes ``X`` and its XOR with the operand in its LUT4, and its
LUT2 generates the carry from the operand alone. The tables are in
``sgm_pkg.sv``, and ``make -C tests/unit/sgm cells`` checks a chain with
every kind, in simulation and as the synthesized netlist with the library's
``CCU2C`` model.

The penalties reach every lane. Each group of 8 lanes gets its own copy from a
shift chain of registers, which delays a change of ``P1`` or ``P2`` by up to
18 clocks (16 at 64 hypotheses). This is harmless, because the penalties only
change between frames.

Resources and timing
--------------------

Out-of-context runs (see the run record ``runs/ooc/sgm.md``), made with
``scripts/ooc.sh sgm 100 <seed>`` and the unit's files, seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Hypotheses
     - TRELLIS_COMB
     - FF
     - EBR
     - MULT18X18D
     - CCU2C
     - Fmax at 100 MHz target
   * - 64
     - 14,804
     - 11,227
     - 64
     - 0
     - not counted
     - 100.97 and 103.89 MHz
   * - 70
     - 16,216
     - 12,953
     - 70
     - 0
     - not counted
     - 110.72 and 108.39 MHz

Both rows are commit 46e3109, the 70-hypothesis row with a package copy at
70 (seeds 3 and 4 gave 109.31 and 109.59 MHz). Before it, run 8 gave 14,375
TRELLIS_COMB and 101.0 and 104.7 MHz at 64.

The plan budgets about 15,000 LUTs for the unit (16,500 at 70 hypotheses).
At 64 seed 1 ends in the vertical path tree (9.90 ns) and seed 2 in the last
step of the look-ahead, from a candidate to a copy of ``m + P2`` (9.63 ns).
At 70 seed 1 ends in stage C, from a minimum copy (9.03 ns), and seed 2 in
the first stage of the ``H`` tree (9.23 ns). The unit was not placed in
context.

Verification
------------

``make -C tests/unit/sgm`` generates vectors with ``alphard.sgm.aggregate``
of the Python model, builds the testbench with Verilator in ``build/sgm/``,
runs it and then checks the carry chains. The vector set has ten frames of
6 rows at ``W = 640``: random costs with ``(P1, P2)`` of (10, 120),
(255, 256) and (1, 2), random 0 or 255, constant 255 and 0, two ramps, a
valley that moves with ``x`` and ``y``, and the valley with noise. The
testbench drives the exact 3-clock cadence with row gaps of 200 and 257
clocks and changes the penalties between frames. It compares every
``out_sum`` bit for bit and checks ``out_x``, ``out_y``, ``out_side`` and
the 9-clock latency. A missing or short vector file fails the run. Inputs
carry random values between pixels.

The bench runs at the package's 70 hypotheses.
``make -C tests/unit/sgm PACKAGE=<copy> BUILD=<dir>``, with a package copy
from ``scripts/hypothesis_package.sh 64 <dir>``, runs the same check at 64.
