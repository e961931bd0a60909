Winner and row packer
=====================

The winner takes the aggregate ``S`` of one pixel every third core clock and
returns one depth word per pixel, in ``x`` order, about 78 pixels later. It
finds the winning hypothesis, tests the full range and uniqueness, refines
the winner with the parabola, computes the partner column that the pixel
claims and runs the injective check. The row packer turns the depth words
into row records and closes every frame with a trailer record.

Winner pipeline
---------------

The 70 hypotheses are handled as three groups of 24 lanes, one group per
clock (22 lanes at 64 hypotheses). Group 0 comes straight from the ``sum``
bus in the clock of ``sum_valid``, groups 1 and 2 from registers that are
cleared whenever their group is not due. The lane stream is therefore the OR of three sources and
needs no multiplexer. The two lanes past hypothesis 69 carry the largest
``S`` at the highest index, so they never win.

* ``winner_argmin`` finds the lowest ``S`` of a group with its index and its
  pair bit. It has two-input levels down to three entries and one
  three-input node, one register level each, and the lower index wins a tie.
  A running minimum over the three groups gives ``w``, where a later group
  wins only when strictly lower, and keeps the group and lane of ``w``.
* The lane stream is delayed by eight clocks and scanned again once ``w`` is
  known. In each of the three clocks every lane is compared with
  ``T = floor(UNIQ_RATIO * S(w) / 64)`` and with the exclusion bounds
  ``w - e`` and ``w + e``. The pixel fails uniqueness when an outside lane
  has ``S <= T``, or when ``T >= 2047``, which covers the empty set where
  ``S2 = 2047``. The lane of ``w`` is held as a one-hot, and in the clock of
  its group the lanes one below and one above it give ``S(w-1)`` and
  ``S(w+1)``. At a group boundary the neighbour is the last lane of the
  group before or the first lane of the group after.
* The offset is ``floor((33a + b) / (2a + 2b)) - 8`` with
  ``a = S(w-1) - S(w)`` and ``b = S(w+1) - S(w)``, a quotient of 0 to 16 from
  five non-restoring steps, one per clock. A step subtracts the shifted
  divisor from a remainder at or above zero and adds it to one below zero,
  and the quotient bit is the sign after the step, which gives the bits of
  restoring division. Because ``w`` is the first minimum, ``a >= 1`` for an
  inner winner, so the divisor is never 0 there. The case ``den = 0`` of the
  specification only arises at the ends, where the offset is 0 anyway.
* One MULT18X18D forms ``T`` and another ``s_k * (16 w + off)``. The claim
  ``delta`` gives the column shift ``(delta + 2048) >> 12`` and the residue
  ``((delta >> 8) + 8) mod 16``, which is all the injective check needs of
  ``dsp``.

The comparisons of each argmin level, the 24 threshold comparisons (in
three chains), the five division steps, the two rises ``a`` and ``b``, the
sums ``a + b`` and ``33a + b`` and the claim ``delta`` are built as carry
chains of instantiated ``CCU2C`` cells (``winner_compare_chain``,
``winner_add_chain``). Every operation starts with a half cell that does not
propagate and generates its own carry in, so a chain pays nextpnr's two feed
cells once instead of once per operation, and the half that starts the next
comparison reads out the previous result. The add chain also takes the
select between adding and subtracting into its LUTs. The cell's simulation
body is the one in ``sgm_chain.sv``.

Per-pixel values that outlive a pixel period travel in copies taken every
three clocks, so each copy holds for exactly one period. The schedule is
fixed, counted from ``sum_valid``, and the claim enters the injective check
22 clocks after it.

Full range
~~~~~~~~~~

Check 3 arrives decided. The cost volume ANDs the availability of every
hypothesis into ``full_range``, which comes through the SGM's side band as
``sum_full_range`` in the clock of ``sum_valid``. The bit goes into the pixel
context and joins the claim condition with the window bit. Check 2 needs no
logic, because a winner that is unavailable also clears ``full_range``, so
the lanes carry only the pair bit beside ``S``.

Injective check
---------------

Two block RAMs hold the check.

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Content
   * - claim table
     - 2048 x 7 (one DP16KD)
     - slot of the current holder, addressed by ``{pair, column mod 1024}``
   * - slot store
     - 256 x 32 (one DP16KD)
     - two words per pixel slot (``x mod 128``): the holder record (claimed,
       pair, column, ``S(w)``, and the residue of the group's first pixel with
       the distance back to it) and the result (row, degraded flag, inverse
       depth, pair, reference pixel)

The columns of one partner span less than 1024 for any legal offset, so the
table needs no aliasing check. It is never cleared. An entry counts only when
the slot it points to holds a pixel of the current row (at most 127 pixels
back and not left of ``x = 0``) that claimed the same column of the same
partner. Any such pixel went through the entry in this row and rewrote it, so
a stale entry can never pass. This replaces the per-row clearing and also
copes with register sets that change between frames and with reset.

The holder of an entry is the pixel of its group with the lowest ``S(w)``
(the earlier one on a tie). Its record carries the residue ``r_f`` of the
group's first pixel and the distance ``d`` from the holder back to it. For a
new claim on the column the disparity difference to the first pixel is
``16 * (age + d) - r + r_f``, where ``age`` is the distance to the holder and
``r`` the new residue. It is always positive, so the tolerance test is one
comparison of ``INJ_TOL + r - 16 * age`` with the 9-bit value
``{d, r_f}``. A pixel that joins the group and has the lower ``S(w)`` becomes
the holder and carries ``r_f`` and its own distance ``age + d`` on.

A pixel reads its table entry, then its holder's slot, decides and commits
(table write, holder word write, alive flag) six clocks after it entered. Both
memory outputs are registered in the fabric because the DP16KD clock-to-out
is about 5 ns. The next pixel reads the table before the previous one has
written it, so the table entry and the holder record of the previous pixel
are bypassed from its commit registers.

A pixel that loses a conflict is simply not made alive. A group that loses
is killed through its first pixel in a 94-bit alive shift register, in
which bit ``i`` holds the pixel ``i + 1`` places behind the newest one. A
second shift register holds, for each of the ``NH + 8 = 78`` pixels in
flight, its distance back to the first pixel of its group (0 for a first
pixel). Every commit shifts both and reads out the pixel 78 places back
together with its result word, and that pixel is valid when the alive bit of
its group's first pixel, up to 16 places further back, is set. Claims on one
column come at most ``NH + 1 = 71`` pixels apart, so the outgoing pixel is
final. At 64 hypotheses the delay is 72 pixels and the alive register 88
bits.

A kill names the age of the group's first pixel as two one-hot codes, its
low four bits and ``age / 16`` over ``(NH + 7) / 16 + 1`` groups, five at
either count. The 128 pixel slots must cover the delay and the 16 places
behind it, and elaboration stops with an error when a hypothesis count
breaks this (at ``NH = 105`` and above).

Row end
~~~~~~~

After the commit of ``x = 639`` the delay empties at one pixel per clock, 78
clocks plus a few of pipeline. The next row must therefore not reach the
check earlier than about 86 clocks after the last pixel of a row. With the
specification's row slot it arrives at least 200 clocks later.

Assumptions
~~~~~~~~~~~

* Within a row ``sum_valid`` comes exactly every third clock with ``x`` from
  0 to 639.
* ``STEP_NARROW`` and ``STEP_WIDE`` are at most 256, as the specification
  requires. Larger steps could put a holder more than 77 pixels back
  (``NH + 7``), and its kill would be lost.
* Check 1 is taken from ``sum_refwin_ok`` alone, which already includes the
  usability of the reference rows. The degraded bit comes from the row flags.
* ``sum_full_range`` already includes the usability of both pairs for the
  row, so ``sum_row_flags`` bits 1 and 2 serve only the degraded bit.

Row packer
----------

Depth words enter a two-stage pipeline, so the record's acceptance is known
before its first write. The first pixel of a row asserts ``rec_begin`` when
the frame's output enable is high, and ``rec_accept`` is sampled in the
following clock. Depth words are written in the clock after every odd pixel
and reference words one clock later, a slot that is always free. This takes a
pixel every clock, as the winner sends the tail of a row. When the last pixel
is in, the eight header words follow with the row's invalid count, the last
of them together with ``rec_commit`` and ``rec_length = 488``. Word 5 is
``clocks_since_trigger`` in the clock the record was accepted.

After depth row ``H - 1`` the trailer is formed. ``frame_done`` and the frame
results change in the clock when the trailer's acceptance is known, or when
it is formed with output disabled.

.. list-table:: Special cases
   :header-rows: 1

   * - Case
     - Outcome
   * - row with ``rec_accept`` low
     - not written, counted in ``frame_dropped_rows``, torn set for the later
       headers and the trailer
   * - frame triggered with ``output_enable`` low
     - no row or trailer written, rows not counted as dropped or written,
       frame results updated
   * - trailer with ``rec_accept`` low
     - not written, ``frame_torn`` set in the frame results
   * - any row
     - its invalid and degraded pixels count in the frame totals, written or not

``frame_number``, ``active_sequence``, ``frame_height`` and
``output_enable`` are sampled one clock after ``frame_start`` and hold for
every row and the trailer of the frame. The header needs about 12 clocks
after the last pixel, far inside the row gap.

Verification
------------

``tests/unit/winner/run.sh`` writes the model vectors of ``smoke_h16``,
``drop_h24`` and ``commit_h16``, five random volumes from ``gen.py`` and the
packer cases from ``gen_packer.py`` into ``build/winner/``, builds both
testbenches in Verilator and runs them. It prints ``N passed, M failed`` and
exits nonzero on any mismatch or missing file.

* ``tb_winner`` drives one vector set with the smallest row gap of 200
  clocks or a random longer one, checks the output order and compares every
  depth word and reference pixel.
* ``gen.py`` builds volumes with wandering winners, few distinct minima and
  probes at the exclusion boundary, takes the expected words from
  ``alphard.winner.select`` and replays the claim tables to count the cases.
  It fails when ties, winners at either end, ``den = 0`` at the ends,
  ``den = 1``, offsets of -8 and 8, uniqueness decided on the exclusion
  boundary or by equality, agreements (also at exactly ``INJ_TOL``),
  conflicts won, lost and lost on equal ``S``, groups of two or more killed
  by one conflict, claims that agree only with a later pixel of a group,
  and pixels rejected by check 3 alone do not all occur. The last count is
  also split by pixels that miss only hypothesis 0, only hypothesis
  ``NH - 1``, or a single hypothesis of each of the three lane groups.
  A quarter of the pixels miss part of the range: a run at either end as at
  an image edge, one hypothesis anywhere, a scatter, or the winner itself.
  The testbench drives ``sum_full_range`` as the AND of the pixel's
  ``avail`` vector.
  Its register sets include the model's, a step of 1 with extreme offsets,
  a step of 256 with a wide tolerance and zero offsets, and random ones, and
  ramps of the winner by one step per pixel put several pixels on one
  column. The row flags are random per row, so rows with one pair, both
  and none occur in every set.
* ``tb_row_packer`` models the row FIFO, checks that every word of a
  committed record was written once, compares the records with the model's
  (word 5 of a row header left out, word 7 checked against the others) and
  compares the frame results. Its cases are the model's frames (one with
  degraded rows, one with four frames and register commits), a refused row
  whose expected records come from ``alphard.frame.records`` and are checked
  against the specification's rules applied by ``gen_packer.py``, and a
  frame with a disabled row followed by one with a refused trailer.

Resources
---------

The winner at commit ac3e04e and the row packer at run 5 of the
out-of-context record, each unit alone at 100 MHz, seed 1:

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - EBR
     - MULT18X18D
     - Fmax
   * - ``winner``
     - 2,544
     - 4,694
     - 2
     - 2
     - 111.5 MHz
   * - ``row_packer``
     - 763
     - 558
     - 0
     - 0
     - 168.1 MHz

Taking check 3 from ``full_range`` removed the range limit terms, their two
MULT18X18D and the avail bit of every lane, 256 LUTs and 171 flip-flops
against release 2.0 (2,800 LUTs and 4,865 flip-flops on the same tools),
which leaves the winner 44 LUTs over the plan's 2,500 at 70 hypotheses.
The eight-clock lane delay of the second scan
takes most of its flip-flops. It is kept in flip-flops because a LUT RAM
would cost about 250 LUTs.
