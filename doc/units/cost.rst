Cost volume
===========

The cost volume (``rtl/cost_volume.sv``) holds the rectified rows of the
three views, runs one pair cost unit per partner (``rtl/pair_cost.sv``) and
combines the two pair costs into ``C``, ``pair`` and ``avail`` for every
hypothesis. It also computes validity check 1, the reference window test,
and the ``full_range`` bit that decides check 3.
The arithmetic is that of the engine specification, sections Pair cost, Cost
combination and Winner and validity, and is bit exact. A pixel takes 3 clocks
and every width follows from ``NUM_HYPOTHESES``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cost_volume.sv``
     - row schedule, reference rows, reference window, combination
   * - ``pair_cost.sv``
     - partner rows, partner taps, SAD lanes, expansion, interpolation
   * - ``cost_rows.sv``
     - eight rows of one view, one column of 7 rows per read
   * - ``cost_sad.sv``
     - one integer-shift SAD lane
   * - ``cost_chain.sv``
     - carry chain of CCU2C cells with a LUT function per bit
   * - ``cost_parabola.sv``
     - one interpolation lane
   * - ``cost_plan.sv``
     - per-frame controls of a pair unit
   * - ``cost_pkg.sv``
     - lane counts and control word layout

Rows
----

Each view keeps 8 rectified rows, row ``j`` in slot ``j mod 8``. Slots
``2e`` and ``2e+1`` share block RAM ``e`` (1024x18), one 9-bit byte each, so
one read returns a column of all 8 slots from 4 EBRs. The slot of row
``y + 4``, which is being written, is dropped and the other 7 stay in slot
order. Every sum over a column is independent of the row order, and the
reference and the partner use the same order, so the rows need no rotation.
The reference window takes row ``y`` from its column position, which is
fixed for the row. Rows outside the frame and columns outside the image are
masked to invalid, and invalid pixels read as 0. A column is ready 3 clocks
after its read, because the EBR output is registered once before the
selection.

A read and a write of the same word in one clock would leave the read
undefined. The incoming pixel is registered, and where the read meets its
word the write waits in that register until the read column differs. The
partner rows are read on every clock and repeat a column on at most three
consecutive clocks, and writes come every third clock, so a write waits two
clocks at most and never meets the next one. The rows take the read column
and strobe one clock before the read and register them, so the wait is
decided a clock ahead and held in a flip-flop. The block RAM write port and
its byte enables then come straight from registers. Only the partner rows
have this wait. The reference rows are built with ``HOLD_WRITES`` off,
because the row schedule writes every reference column 41 clocks (35 at 64
hypotheses) before it is read (engine specification, section Reference
rows), and their write register loads in every clock. Because the wait or
the schedule already prevents the collision, the row memories carry
``no_rw_check``, which keeps yosys from adding its own bypass logic. The
partner rows deliver inverted values (255 for an invalid pixel), which the
SAD lanes add directly.

Pair unit
---------

Shift ``r`` of a pair unit is the integer shift ``m_min - 1 + r``, where
``m_min`` is the smallest ``m_k(h)``. The narrow unit works on hypotheses in
order, the wide unit in reverse order. In that canonical order ``m`` never
falls and grows by at most one per hypothesis, so both units are the same
hardware with a parameter ``REVERSE``.

The hypotheses of clock phase ``g`` need the shifts from the window offset
``w_g`` of the phase to ``w_g + HL + 1``. Every phase has its own ``L = HL +
2`` SAD lanes' worth of partner columns, so lane ``k`` computes shift ``w_g
+ k`` in phase ``g`` and the lanes deliver the window of the phase directly.
Where the phases' windows overlap, a shift is computed more than once.

The row schedule of ``cost_volume`` decodes every strobe from its next
state, so that each one leaves a register. The phase, the two clear
strobes, the partner read and the reference column reach the pair units one
clock early and are registered again inside each unit, which keeps their
fan-out of several hundred loads local to the unit. The reference rows are
read one clock earlier than the partner rows for the same reason.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
     - 64 hypotheses
     - 70 hypotheses
   * - Interpolation lanes ``HL``
     - ``ceil(NH / 3)``
     - 22
     - 24
   * - SAD lanes ``L``
     - ``HL + 2``
     - 24
     - 26
   * - Hypotheses per clock
     - groups of the three clock phases
     - 22, 21, 21
     - 24, 23, 23

Partner taps
~~~~~~~~~~~~

The taps hold ``L`` partner columns (7 pixels and an all-valid bit each) for
the phase of the current clock. After its tap clock a phase moves down by one
place into a two-clock wait and comes back with a new column in the top
place, one pixel further on. The taps and the wait hold ``3L - 2`` columns
and need no multiplexer.

The partner rows are read on every clock, at the column that enters the top
place four clocks later. That is ``x + 3 + m_min - 1 + w_g + L - 1`` for the
pixel ``x`` and phase ``g`` of that tap clock. The plan supplies the three
sums ``m_min - 1 + w_g + L - 1`` as read bases. The unit adds the base of
the coming phase to its own copy of the pixel column, with the pixel step as
the carry in, and the rows register the sum. A phase's columns come
from the reads of its last ``L`` pixels, so a row starts with reads for pixel
``-6 - (L - 1)``, ``3 (L - 1) + 4`` clocks before the first tap clock.

SAD lanes
~~~~~~~~~

A lane pairs the reference column ``x + 3`` with its partner column and forms
the column sum of 7 absolute differences. Each phase keeps its own running
sum over 7 columns, so the column history is 21 clocks deep and the sums
turn in a 3-register loop. The 11-bit column sums of all lanes share one
block RAM delay line, ``11 L`` bits wide and 32 words deep, which is written
every clock and read 19 addresses behind the write. The registered read word
and the old-sum register make up the other two clocks. During the first 21
clocks of a row the old sums read as 0.

A 3-bit count per phase tracks the columns with an invalid or outside
partner pixel. It is set to 7 by such a column and otherwise counts down to
0, and a shift is available when it is 0. This is the same as a zero count of
such columns in the window, without storing a flag per column. The sum is
then shifted right by ``COST_SHIFT`` and saturated to 8 bits. The row starts
at pixel -6 with cleared sums, which gives the history of pixel 0.

The packer adds two carry cells (4 LUTs) at the ends of every carry chain,
so the sums of a lane share three chains, one field per sum:

* the seven differences ``r + ~p + 1`` and, on top, the last level of the
  column sum
* the two pair sums of one column and, on top, the four pair sums of the
  next
* the drop ``old - column`` and, on top, the running sum minus the drop

Between two fields sits a separator bit, which propagates nothing. It
generates the carry into the field above and its sum bit is the carry out of
the field below. A negative difference is kept in ones' complement and its
+1 enters a field of the column sum as the carry. The chains are CCU2C cells
placed by hand (``cost_chain.sv``), because yosys keeps LUT logic in front of
an inferred adder in separate LUTs. With a LUT function per bit, the pair
sums take each difference in ones' complement inside the adder: a bit adds
``(a ^ ~b) + (c ^ d)``, with the bits of two differences on ``a`` and ``c``.
The generate of a CCU2C half is the LUT4 with ``c`` and ``d`` low, so ``b``
takes the not-negative bit of the left difference and ``d`` the negative bit
of the right one.

Triples and expansion
~~~~~~~~~~~~~~~~~~~~~

The lanes of a phase hold the shifts ``w_g`` to ``w_g + L - 1``, so lane
``k``, ``k + 1`` and ``k + 2`` give the triple ``(sad(j-1), sad(j),
sad(j+1))`` around relative centre ``k + 1`` with its combined available bit.

The expansion network then gives lane ``i`` the triple of its centre shift.
Lane ``i`` takes the triple ``z_i`` places below it, where ``z_i`` never falls
and grows by at most one from lane to lane. Stages of 16, 8, 4, 2 and 1
places, largest first, move a triple up where their control bit is set, and
with this order no two lanes ever need the same position with different
data. Stage ``b`` has a control bit for each position ``q >= 2^b``, set when
the lane whose value passes ``q`` has bit ``b`` of ``z`` set, so a stage of
``2^b`` places has ``HL - 2^b`` multiplexers.

Interpolation
~~~~~~~~~~~~~

Each lane evaluates ``C = clamp(c0 + (|t| (16A + |t|B) + 256) >> 9)``. A
negative ``t`` negates ``A`` only, and ``B`` is the same for both orders of
the outer costs, so ``16A`` is taken in ones' complement and the missing 1
enters ``u = 16A + |t|B`` as a carry. The inner product ``|t|B`` uses ``|t| =
4e + f`` with ``e`` in 0 to 2 and ``f`` in -1 to 2 and one adder. The outer
product ``|t|u`` (``u`` 15 bits signed, ``|u| <= 8160``) is on one MULT18X18D
per lane, and its bits 17 to 8 are exact because ``|t|u <= 65280``. With
``product = |t|u >> 8`` the result is ``c0 + (product >>> 1) + product[0]``.
The lane takes 4 clocks and its sums share two carry chains, separated as in
the SAD lanes: an inferred addition (``plus + minus``, ``|t|B``, the result)
and a hand-placed subtraction (``A``, ``B``, ``u``), which takes ``16A`` in
ones' complement inside its LUTs. The separators of the inferred chain are
signals, because ``opt_expr -fine`` in ``synth_ecp5`` splits an inferred
chain at any bit with two constant operands.

The last clock of a lane also adds the pair unit's bias port, which is
``NARROW_BIAS`` for the narrow unit and 0 for the wide one. The specification
adds the bias to the clamped cost, so a negative sum gives the bias itself
and the lane delivers ``sum < 0 ? bias : min(255, sum + bias)``. Doing this
next to the clamp keeps the add out of the combination clock.

Per-frame plan
~~~~~~~~~~~~~~

``cost_plan`` derives one control word per phase from ``o_k`` and ``s_k``:
the ``{t < 0, e, f}`` code of every lane and the expansion bits. It walks the
lanes in order of canonical hypothesis with ``p`` stepped by ``s_k``, two
clocks a lane (the wide unit first steps ``p`` back by ``s_k (NH - 1)``),
then forms the lane terms of each expansion bit in one clock and their OR
in the next, and registers the bit before it enters the word. Whether ``p``
steps after a lane depends only on the lane, so it comes from a table built
at elaboration. The three words go into 6 EBRs of
the unit, and the read base of each phase, from the window offset, goes
into a register. A word written while the datapath reads another can only
happen while ``ready`` is low, so this memory also carries ``no_rw_check``.
The plan restarts whenever the offset or step register differs from the one
it was made with, and ``ready`` is low until it is done. The compare is
registered before the sequencer acts on it, because its result enables every
register of the sequencer, so a plan after a register change starts one clock
later than the plan after a reset. The last store of a plan still takes the
compare itself, so ``ready`` never rises on a plan whose inputs have changed.
The cost bench measures the clocks from a reset.

.. list-table::
   :header-rows: 1

   * - Plan
     - Clocks after a register change
   * - narrow, 64 hypotheses
     - 380
   * - wide, 64 hypotheses
     - 443
   * - wide, 70 hypotheses
     - 491

The registers change only at a trigger, at least 4 row slots before the
first depth row, so the plan is always ready in time. ``ready`` is internal,
because the unit's port list has no place for it. The testbench checks it
before the first row.

Combination and output
----------------------

Each pair unit delivers its lanes 12 clocks after the tap clock, one phase
group per clock. The wide unit's lane ``i`` of phase ``g`` carries canonical
hypothesis ``NH - a_g - HL + i``, where ``a_g`` is the first hypothesis of
group ``g``, so both units deliver the same group in the same clock, the
wide one reversed. The narrow costs arrive with ``NARROW_BIAS`` already
added (see Interpolation). The combination takes the lower available cost,
prefers the narrow pair on a tie and gives 255 where neither is available. A
pair that the row marks unusable is never available.

In the same clock the ``avail`` lanes of the group are ANDed. Group 0
starts a running bit, group 1 adds to it, and group 2, the last group of a
pixel, writes ``full_range`` together with its own lanes, one clock before
``cost_valid``. The output stays ``cost_avail`` per hypothesis for the
testbench, and the top level takes only ``full_range``.

.. list-table::
   :header-rows: 1

   * - Event
     - Clocks after ``depth_start``, 64 hypotheses
     - 70 hypotheses
   * - first ``cost_valid`` (x = 0)
     - 108
     - 114
   * - last ``cost_valid`` (x = 639)
     - 2,025
     - 2,031

The reference window test is the AND of 7 all-valid column bits of the
reference, ``3 <= x <= W - 4``, ``3 <= y <= H - 4`` and the row's reference
usable flag.

The output clock and the step of the reference window history are decided
a clock ahead, from the next state of the row schedule, and registered. The
enables of the output registers, whose fan-out spans both pair units, then
leave flip-flops and carry no decode of ``tick`` or ``phase``.

Resources
---------

The out-of-context runs are recorded in ``runs/ooc/cost.md``. The figures
below are at 64 hypotheses (the release 1 image), with LUT as the nextpnr
TRELLIS_COMB count, and the plan column is the architecture's budget. The pair unit was placed alone
on seed 1 in run 16 (commit 60d3995), with its bias port free as in the
narrow unit, and the whole unit on seeds 1 to 3 in run 17 (commit
efd72ec).

.. list-table::
   :header-rows: 1

   * - Block
     - Run
     - LUT, plan
     - LUT, run
     - FF
     - EBR
     - MULT18X18D
     - Fmax at 100 MHz
   * - one pair unit
     - 16
     - 12,000
     - 11,135
     - 12,723
     - 18
     - 22
     - 123.33 MHz
   * - whole cost volume
     - 17
     - 27,000
     - 22,994
     - 26,418
     - 40
     - 44
     - 115.51, 111.19 and 115.07 MHz

In synthesis (LUT4 plus two per CCU2C) the narrow pair unit counts 10,485.
The 24 SAD lanes take 4,968, about 207 each, the 22 interpolation lanes
2,838 (129 each, of which the bias takes 26), the plan 498, the partner rows
115, and the taps, triples, expansion and history read 2,066. Packing adds
650 LUTs, most of them carry cells at the ends of chains. In the wide unit
the bias is 0 and its logic is removed.

Every pair unit uses 4 EBRs for its rows, 6 for its control words
(``CONTROL_BITS`` is 209 at 70 hypotheses and 189 at 64, under 6 x 36) and
8 for the column histories (286 bits at 70 hypotheses and 264 at 64, under
8 x 36). The reference rows take 4 EBRs. The whole unit uses 40 EBRs at
either count, 16 more than before the histories moved, and 48 MULT18X18D
(44 at 64 hypotheses).

Verification
------------

``tests/unit/cost/run.sh`` writes the vector sets with the model, builds the
testbench with the package at 70 hypotheses and with a copy at 64 written by
``scripts/hypothesis_package.sh``, runs every case at both counts (the
``cost_nh70_h12`` case only at 70), and compares
``cost.hex``, ``pair.hex``, ``avail.hex`` and ``refwin.hex`` bit for bit for
every pixel, and ``full_range`` with the AND of the pixel's ``avail`` line, fed with the slot cadence of the schedule (2,160 clocks) and
the rectifier timing of the top level (pixel ``x`` at clock ``45 + 3x`` after
``depth_start``). It also checks the stream timing of every row, and that no
partner row write arrives while an earlier one waits, which would lose it.
It prints the number of clocks with a waiting write per partner unit, the
number of pixels without the full range, and the lead from the write of a
reference column to its read. A missing vector
file, any mismatch, a lost write or a reference write that meets a read
fails the run. The reference check was seen to fail once, with the
rectifier output moved to clock ``80 + 3x`` (``+rect_delay=80``), where it
stops at the first column.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - ``smoke_h16``
     - calibrated rig, narrow ``s`` = 1/4, wide ``s`` = 1 at ``t`` = -8
   * - ``drop_h24``
     - wide view lost at row 12, single-pair rows
   * - ``cost_unit_step_h12``
     - ``s`` = 1 for both pairs, narrow ``t`` = -8, wide ``t`` = +8
   * - ``cost_third_step_h12``
     - ``s`` = 85/256 for both pairs, ``t`` from -8 to +8
   * - ``cost_small_step_h12``
     - narrow ``s`` = 1/256 at offset -125 px, wide ``s`` = 2/3 at +125 px
   * - ``cost_collision_h12``
     - small steps near zero offset, narrow ``s`` = 1/256 at 1 px, wide
       ``s`` = 1/128 at 1.6 px
   * - ``cost_partner_wait_h12``
     - partner reads meet the row writes, narrow ``s`` = 1/256 at -10 px,
       wide ``s`` = 1/128 at -9.4 px, 15,360 clocks of waiting writes per
       partner
   * - ``cost_nh70_h12``
     - 70 hypotheses, narrow ``s`` = 1 at ``t`` = +8, wide ``s`` = 77/256

The cases of this unit are ``tests/cases/cost_*.json``.
