Design review
=============

The plan was reviewed before design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. Each finding
below has its failing case, severity, the fix or the reason for none, and the
test or run that covers it. A second review of the plan added R1 to R6, and a
review of the changed architecture in the engine specification added R7 to
R14. R15 was added with the change of the lost-frame count, R16 to R18
came from the verification of the full design, and R19 to R28 from reading
release 1.0 and the commits after it. The review of the 70-hypothesis
change has its own table (N1 to N5) below, and release 2.1 has two (R29
to R34 from reading release 2.0, H1 to H3 from the review of its plan).
R35 to R40 come from testing the top level at its pins. The README names
what has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR1
     - With ``b = 34`` the wide PCLK stops inside raw row 300. Depth rows 262 to
       296 still used the wide pair because only their window rows were checked,
       and read stale raw rows: about 22,400 wrong pixels marked valid.
     - high
     - Usability is decided from raw rows through ``U_v`` and the per-row reach
       (engine specification, "Usability").
     - Model test of a mid-frame drop; top-level cases ``drop_h24`` and
       ``top_reach_h48`` (``b = 35``). Status in the README.
   * - DR2
     - A wide partner 4 lines early made the on-time views "more than 3 rows
       behind the most advanced sensor", so every frame was invalid.
     - high
     - Each view is judged against the nominal row position from the trigger
       timer (engine specification, "Sensor capture and view state").
     - Sequencer bench: partner 4 rows early, partner 4 rows late, reference
       early; only the faulty view is lost.
   * - DR3
     - ``s_n = 1/3`` and a narrow-only plane at a half-pixel phase: linear
       interpolation made three hypotheses equal and the uniqueness test
       rejected 61% of the plane.
     - high
     - Parabolic interpolation through the SADs at ``m - 1``, ``m``, ``m + 1``
       and an exclusion of one partner pixel for the winning pair.
     - Accuracy scene with a narrow-only plane at half-pixel phase, reported
       alone.
   * - DR4
     - Calibration written as separate commands across a frame start mixed two
       sets for a whole frame.
     - medium
     - Staging copy of every pipeline register, one commit applied at the
       trigger, set sequence number in every row header.
     - Register file bench: write during the copy, commit during the copy;
       top-level case with a commit between frames.
   * - DR5
     - A short usb reset let the next request sample a stale acknowledge and
       return the previous request's data.
     - medium
     - The handshake follows the FIFO reset rule on both sides, and responses
       carry tags.
     - Bridge bench: usb alone and core alone reset during an access, then an
       access in the first cycle after each reset, and 64 resets of either
       side at any clock phase in a stream of reads, with every handshake
       flag checked to change only on its own clock.
   * - DR6
     - An sdram reset made the row FIFO refuse, the pipeline stalled, and the
       sensors overwrote raw rows still in use.
     - medium
     - The winner never waits. Rows are dropped whole, counted and the frame
       marked torn; the writer abandons a partial record after a flush.
     - SDRAM bench: sdram alone and core alone reset mid-traffic.
   * - DR7
     - ``s_w = 1`` and a plane at 20.5 steps: integer winners 20 and 21 of
       neighbours claimed one column and one correct pixel was rejected.
     - medium
     - The claim uses the subpixel result.
     - Accuracy scene with a plane between hypothesis steps.
   * - DR8
     - The pair units had no network from integer shifts to hypotheses; plain
       multiplexers cost about 22,800 LUTs per unit.
     - medium
     - Fixed step sign per unit, 8-bit SADs before a one-directional expansion
       network with per-frame controls, budget 12,000 LUTs.
     - Out-of-context run of one pair unit against the budget.
   * - DR9
     - Two 64-lane recursion units and two minimum trees need 14,200 to 15,500
       LUTs against 11,000.
     - medium
     - SGM budget 15,000 LUTs, device plan 60,300 LUTs (72%).
     - Out-of-context run of the SGM; utilization of the first full place and
       route.
   * - DR10
     - ``f = 457 px``, ``k1 = -0.10`` and a 1 degree roll need a frame-wide
       ``a + b = 47`` though each row spans about 19 raw rows.
     - medium
     - Reach per row from calibration.
     - Calibration tool test with that lens; model and top-level cases use it.
   * - DR11
     - The row start rule never fired for the last ``b + 1`` rows, and the
       sticky reach error was set by ordinary corners.
     - low
     - Row slots are paced by the trigger timer, so the last rows start like any
       other; the error bit is set only outside the promised reach.
     - Bottom rows of every top-level case; reach error stays clear with a
       valid calibration.
   * - R1
     - Reference ``a = 20, b = 4`` and narrow ``a = 4, b = 20``: row ``y`` waits
       for narrow row ``y + 21``, by which time the reference has overwritten
       rows ``y - 20`` and ``y - 19`` of a 40-row buffer.
     - high
     - 50 row slots, row slots paced by ``D(s) = max b + 5`` over all views,
       and the calibration tool checks every view's ``a`` against the
       simulated schedule.
     - Calibration tool refusal test with unequal reaches.
   * - R2
     - A reference window of filler pixels at a corner matched a dark patch and
       gave valid depth for a point the reference never saw.
     - high
     - A valid bit travels with every rectified pixel. An invalid reference
       pixel in the window rejects the depth; an invalid partner pixel makes
       that SAD unavailable.
     - Cost unit bench and model tests with invalid corners.
   * - R3
     - ``S`` summed normalized path costs, so ``S(w) = 0`` wherever the paths
       agreed and the uniqueness ratio passed everything.
     - high
     - ``S`` is the sum of the path costs before normalization.
     - SGM bench against the model; model uniqueness test.
   * - R4
     - A wall at 10.5 px wide disparity: neighbours rounded to one partner column
       and one was rejected, about 25% invalid.
     - high
     - Claims conflict only when their disparities differ by more than
       ``INJ_TOL`` (1.5 partner pixels by default); equal ``S`` keeps the
       earlier pixel.
     - Accuracy scenes with a half-pixel wall and an oblique wall; winner bench
       with agreements and conflicts.
   * - R5
     - Live views 3 rows ahead and 3 behind are 6 rows apart, more than the
       buffer allowed, so a late partner let the reference overwrite rows
       still in use.
     - high
     - The raw-buffer condition counts a view 3 rows ahead of the nominal
       position against a schedule that waits for a view 3 rows behind.
     - Calibration tool schedule check; sequencer bench with skew.
   * - R6
     - The torn mark was written into a header the host had already read, and
       a dropped row's page still held an older frame's row.
     - medium
     - Rows dropped so far in every header, a frame trailer with the final
       status, and the reader skips pages of another frame.
     - SDRAM bench with dropped rows; top-level case with a forced drop.
   * - R7
     - Out-of-context counts of the cost stage (36,372 LUTs, one pair unit
       17,392) and the SGM (18,771) bring the device to about 73,000 LUTs
       (87%) against the plan's 60,300 (72%), and about 93% at 70
       hypotheses.
     - high
     - Fixed by implementation. The column histories moved to EBR, the
       interpolation products to MULT18, and the sums of the cost volume and
       the SGM into shared carry chains, which pay nextpnr's two chain-end
       cells once per chain instead of once per sum. Packed in context at
       commit 91495ec the cost volume takes 22,570 TRELLIS_COMB, the SGM
       14,374 and the device 53,314 of 83,640 (63.7%).
     - Out-of-context runs of each unit (cost volume 23,003, one pair unit
       11,135, SGM 14,375) and the packed full design (``make test``,
       ``build/synth/area.txt``).
   * - R8
     - A core soft reset also held the USB bridge chip in reset for 1 ms and
       cleared ``SENSOR_CONTROL``, so the host could not reach the engine and
       every sensor lost its set-up.
     - medium
     - ``usb_reset_n`` and ``SENSOR_CONTROL`` follow the board reset and PLL
       lock only.
     - Top-level case with a core soft reset mid-frame and an access in the
       first cycle after it.
   * - R9
     - A pincushion lens (``k1 = +0.05``) was refused because ``j - a(j)`` fell
       at row 3, though its monotone envelope fits easily (29 of 50 rows).
     - medium
     - The calibration tool widens the reach to its monotone envelope before
       the checks.
     - Calibration tool test with that lens.
   * - R10
     - After a board reset the SDRAM still holds an older session's pages; a
       dropped row of the new frame 5 could be replaced by the old frame 5's
       row.
     - low
     - The frame writer gives every row page that a frame skips a skip mark,
       so the reader only sends pages written for the frame that holds the
       slot (engine specification, Output rows).
     - SDRAM unit testbench phase 12: two board resets, frame 1 twice, the
       second time without row 2. Before the fix the old row 2 arrived
       (``unexpected record frame 1 row 2``). Model tests of the ring. No
       top-level case.
   * - R11
     - A view declared lost by the lead or lag rule can end with ``U_v`` one
       row different between the model and the RTL when a row completes
       within the crossing delay of a nominal step.
     - low
     - None in the arithmetic. The bit-exact cases keep every row completion
       at least 16 core clocks from a nominal step, and the known issues list
       the limit.
     - Sequencer bench cases.
   * - R12
     - Three claims on one column: A agrees with B, B replaces A in the
       entry, C conflicts with B and invalidates it, and A and C, 2.8 partner
       pixels apart, both stay valid.
     - low
     - Fixed. An entry holds a group of agreeing claims with the disparity
       of its first pixel and the group's lowest ``S``. A claim joins only
       when it agrees with the first pixel, and so with the whole group, and
       a conflicting claim that wins invalidates the whole group (engine
       specification, "Injective check"). Rate and single pass are kept.
     - Model unit tests of the case and of a chain without replacement.
       Winner bench sets with 18 group kills and 36 claims that agree only
       with a later pixel of a group, which the previous RTL fails.
   * - R13
     - ``s_k = 1/256`` gives ``EXCL_k = 256``, which the 8-bit register stores
       as 0.
     - low
     - The calibration tool clamps ``EXCL_k`` to 255, which behaves the same
       for any ``NH`` up to 256.
     - Calibration tool test.
   * - R14
     - The frame-end check ignored the 12 clocks by which the register copy
       precedes the trigger and the trailer's own latency.
     - low
     - The calibration tool requires the last row and the trailer to leave
       before the copy.
     - Calibration tool test.
   * - R15
     - Frames lost by resets were counted wrongly: an sdram reset with two
       whole frames in the ring counted none, a usb reset while a trailer
       waited in the bridge counted nothing, and a frame dropped with the
       ring full and then cut by an sdram reset counted twice.
     - medium
     - ``DROPPED_FRAMES`` counts the frame numbers that the trailers taken by
       the bridge skip, within the numbering since the core reset
       (interface specification, Lost frames).
     - SDRAM unit testbench phases 9 to 11, which failed before the fix
       (counts 0, 2 and 0 against 2, 4 and 1); model tests of the count;
       top-level cases ``top_sdram_reset_h16`` and ``top_resets_h16``.
   * - R16
     - After a reset of one side alone, the async FIFO's full and empty
       flags rose asynchronously in the other side's clock and could be
       sampled inside its setup window, and the other port could accept a
       transfer while the logic behind it was in reset.
     - medium
     - Fixed. A four-phase handshake of two ``sync_bit`` synchronizers per
       side closes both ports in their own clocks and opens them only after
       both sides have cleared their pointers (clock and reset plan,
       "Asynchronous FIFO reset"). ``gray_sync``, ``pulse_sync``, the
       register handshake and the row FIFO use the same handshake, and the
       frame writer takes the core reset through a ``sync_bit``.
     - CDC bench, which resets each side alone in mid-traffic and accesses
       the other side in the first cycle after the reset ends; the previous
       async FIFO fails it with 6,733 errors, and the previous ``gray_sync``
       and ``pulse_sync`` with 1,209 and 13 clock-free changes (seed 1).
       Bridge bench, which the previous register handshake fails with 27
       such changes, and SDRAM bench, which the previous row FIFO fails
       with 3. Top-level case ``top_reset_edges_h16``. Crossing report rows
       for every handshake synchronizer, not yet run on a routed design.
   * - R17
     - A weakly textured floor (texture contrast 0.12) fell to 82.44% within
       one step, because the narrow pair's flat cost curve won the
       combination over the wide pair's sharper one.
     - high
     - ``NARROW_BIAS`` (default 12) is added to the narrow pair's cost
       before the lower of the two is kept, in one pass (engine
       specification, "Cost combination").
     - Field scene ``weak_floor`` of ``make accuracy`` (96.56% within one
       step) beside the proof scenes, which keep both bars; cost unit bench
       with the bias. The narrow-only strip (49.83%) and a weak floor with
       the wide view lost (77.2%) stay below 95% and are listed.
   * - R18
     - The top level lacked cases for the largest reach, a full ring,
       ``schedule_error``, resets of two domains together, an I2C device
       that acknowledges, a view rejoining and a torn stream; the netlist
       smoke test had not finished and no run showed the full rates.
     - medium
     - Thirteen top-level cases against the model, a smoke case on the
       synthesized netlist, and full-rate Verilator runs outside CI.
     - ``top_reach_h48``, ``top_ring_full_h16``, ``top_schedule_h16``,
       ``top_reset_pairs_h16``, ``top_reset_edges_h16``,
       ``top_i2c_torn_h16``, ``top_rejoin_h16`` (``runs/tb/README.md``);
       ``make netlist-smoke`` and ``make rates`` (``runs/rate/README.md``).
   * - R19
     - No commit met every bar of the sign-off at once. Release 1.0
       (3deebc5) failed the four-state run, its DQ enable missed setup at
       the falling capture edge by 0.218 and 0.550 ns, and bridge input
       hold was -0.380 ns; at f263164 the DQ enable passed but the committed
       seed missed the sdram clock (114.63 MHz).
     - high
     - Release 1.1 is cut from one commit whose ``make release`` passes
       whole. ``make release`` now also runs ``make sta`` on the committed
       seed and on the first other seed that meets every clock, and the
       seed summary fails unless the committed seed and one other meet
       every clock.
     - ``make release`` of release 1.1 (README status table,
       ``runs/pnr/README.md``, ``runs/sta/README.md``).
   * - R20
     - The four-state run showed the SDRAM command and byte masks unknown
       after reset. The reset copies were ``TRELLIS_FF`` instances whose
       simulation body starts set, so their loads saw no rising reset edge
       and the controller sampled an unknown power-up state at its first
       clock and held it.
     - high
     - The copies are inferred registers marked ``keep``, which synthesis
       keeps apart (17 flip-flops) and which start unknown in simulation
       like every other register (clock and reset plan, "Reset tree").
     - ``make xcheck`` passes on the release and fails on 3deebc5
       (``runs/tb/README.md``).
   * - R21
     - The worst sdram path of release 1.0 seed 1 and run 8 seed 1 ran from
       the ring's reset copy, placed beside its parent 40 to 70 columns
       away, through logic into the clock enable of the ring's header
       registers.
     - medium
     - The header words and the IN FIFO input word carry no reset, so no
       reset reaches an enable of the frame ring (``scripts/reset_cones.py``:
       160 flip-flops of the ring to 0), and the ring's two copies are
       preset by their parent and fixed among their loads by a ``BEL``
       attribute.
     - ``sdram_ring`` out of context 182.02 and 177.24 MHz against the 167 MHz
       mark (``runs/ooc/sdram.md``); the worst path of each clock on every
       seed of the release run (``runs/pnr/README.md``).
   * - R22
     - The worst core path of release 1.0 seeds 1 and 3 multiplied the
       static ``FRAME_HEIGHT`` register by 640 through a MULT18 in the same
       clock as LED 2's compare.
     - low
     - The product is registered a clock ahead of the compare.
     - Worst core paths of the release run (``runs/pnr/README.md``).
   * - R23
     - The bridge budget assumed 0.5 ns between global clock branches while
       the internal hold check accepted 0.246 ns on paths whose clocks part
       below a spine or branch wire, and bridge input hold was -0.380 ns.
     - medium
     - One assumed figure, 0.3 ns, in the clock and reset plan ("Skew
       between global clock branches"), read by the hold check and both
       budgets. The 34 bridge inputs pass a 45-tap input delay line, and a
       LUT4 buffer sits between every flip-flop and the block RAM data pins
       it drives (the only class below 0.3 ns of hold slack in runs 7 and 8).
     - ``tests/sta`` (charged skew, missing figure, delay line taken away,
       unbuffered RAM input); ``make sta`` on two seeds of the release run.
   * - R24
     - With the host offering 200 MB/s the engine took 175.5 MB/s, because
       it offered a word only after seeing ``usb_txe_n`` low and so lost two
       clocks at the start of every ready stretch.
     - medium
     - The link offers its oldest word in every other clock while
       ``usb_txe_n`` is seen high and replays a refused word, losing one
       clock per ready stretch. The interface specification (section IN
       rate) shows from the chip's protocol that no link with registered
       pins can lose less, so 195 MB/s needs ready stretches of 40 clocks;
       the assumed host's 16-clock stretches give 187.5 MB/s.
     - USB unit bench (order, no loss or duplicate, one-clock stretches,
       resets); ``rate_stall_h480`` reports the drain after a stall against
       the budget (``runs/rate/README.md``).
   * - R25
     - No bench case made a reference row write wait in the cost volume.
     - low
     - The wait cannot fire: every reference column is written 35 clocks
       before it is read (engine specification, "Reference rows"), so the
       reference rows lose the wait; the partner rows keep theirs.
     - Cost bench checks the reference lead on every row and fails when the
       rectified rows come 80 clocks late; ``cost_partner_wait_h12`` makes
       partner writes wait.
   * - R26
     - The full-height ring fill (``rate_ring_h480``) had never run; it
       needed over six hours of wall time.
     - medium
     - The rate bench is built without module inlining, and the stall case
       may end with frames left in the ring.
     - ``rate_ring_h480`` on the release RTL (``runs/rate/README.md``).
   * - R27
     - A clean-checkout ``make release`` on a machine where CI had not run
       stopped in ``model-test`` (no pytest), and the README named no install
       step.
     - low
     - ``scripts/install.sh`` installs and checks what the flow uses; the
       README names it and CI calls it.
     - ``make release`` of release 1.1 from a clean checkout on a machine
       prepared by it.
   * - R28
     - With one partner lost, a near object in the remaining pair's edge
       band was reported valid and far (N1 below, also in the 64-hypothesis
       image).
     - high
     - See N1.
     - See N1.

Review of the 70-hypothesis change
----------------------------------

The planned change of the range from 64 to 70 hypotheses was reviewed the
same way. N1 and N2 stand against the design and N3 to N5 against the
plan's text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - N1
     - Narrow partner lost, ``o_w = 0``, ``|s_w| = 1``: at ``x = 20`` on a
       surface at ``h = 66`` the wide column leaves the image for the high
       hypotheses, which cost 255, so the argmin picks a false far match and
       no validity rule fires. The band is 64 columns at 64 hypotheses with
       zero offset and a unit step, 69 with the production calibration and
       75 at 70 hypotheses.
     - high
     - Check 3 of the winner: a pixel is invalid when no usable pair
       reaches every hypothesis at its column, counted with the invalid
       pixels. Built at both hypothesis counts as two column limits per
       pair, and since release 2.1 decided from the availability of every
       hypothesis (engine specification, "Full range").
     - ``model/tests/test_range.py`` (both partners lost, at 64 and 70 in
       the model), top-level case ``top_truncated_range_h24`` (at 70 since
       commit 1fe50ef, at 64 in release 1.1), the winner bench, and the
       degraded scenes ``accuracy_narrow_lost`` and ``accuracy_wide_lost``
       with their edge bands in ``make accuracy`` (70) and ``make
       accuracy-64``. At 70, ``dock_narrow_lost`` of ``make accuracy`` in the model
       (every band pixel invalid), and the top-level cases
       ``top_dock_lost_h24`` (narrow view dropped in row 12 with the dock
       face in the wide pair's band; fails on an RTL copy without the range
       compare, verification plan, "Top-level cases") and ``top_dock_h16``
       (all views live, the narrow pair carries the band), with
       ``model/tests/test_dock.py``; all of them pass in the ``make
       release`` of release 2.0 (commit d64e132).
   * - N2
     - A docking face at hypotheses 64 to 69 is largely invalid, because a
       winner at 69 is rejected by the end-of-range rule.
     - medium
     - The measurable range at 70 is 0.5 to 68.5 steps, and the docking
       scene's face lies at 64 to 68 steps.
     - Docking scenes of ``make accuracy`` at 70 through the model (commit
       055135a): the dock at 2.53% invalid and 99.03% within one step, its
       face beyond 62.5 steps 0.33% and 99.49% (``runs/accuracy/README.md``).
       In the RTL at 70, ``top_dock_h16`` matches the model bit for bit with
       about 1,300 valid winners per frame at hypotheses 64 to 68. Both
       pass again in the ``make release`` of release 2.0 (commit d64e132).
   * - N3
     - The plan's text sized the raw buffer for 3 rows of skew, not the 6
       that the loss rule allows.
     - low
     - None in the design. The specification paces slots from the nominal
       row with the largest ``b`` plus 5 and holds 50 rows, and the
       calibration tool checks the exact buffer condition.
     - The calibration tool's refusal test with unequal reaches and
       ``top_reach_h48``, both at 70 in the ``make test`` of release 2.0
       (commit d64e132).
   * - N4
     - The plan quoted two slot figures, and the latency and frame-period
       arithmetic assumed the 64-hypothesis validity delay (72 pixels)
       where 70 hypotheses need 78.
     - low
     - One slot figure, 2,160 clocks. The latency and frame-period
       derivations and the calibration tool's schedule check take the
       validity delay from the hypothesis count, ``NH + 8`` pixels
       (engine specification, "Hypothesis count").
     - ``model/tests/test_hypotheses.py``: a register set at the 1.5 ms
       limit at 64 is refused at 70. The winner's output delay in the RTL
       is ``NUM_HYPOTHESES + 8`` pixels, and the winner bench, the top-level
       cases and ``rate_full_h480`` at 70 match the model with it
       (``runs/rate/README.md``, "Release 2.0 candidate: 70 hypotheses on
       main", and the rate runs of release 2.0, commit d64e132).
   * - N5
     - The plan's MULT18 column summed to 134, over its own cap of 132, and
       its LUT column to 59,800, not 60,300.
     - low
     - At most 44 MULT18 per pair unit at either hypothesis count, the rest
       in LUTs; the LUT total corrected.
     - Per-unit utilization table of release 2.0 in the README (``make
       pack`` of commit 2b53f6e, the release's netlist, and run 21): 95
       MULT18 in all, 48 of them in the cost volume, 24 per pair unit.

Review of release 2.1
---------------------

Release 2.0 was read again as a robot maker would use it, and the plan of
release 2.1 was reviewed by working its cases through the RTL and the run
records. R29 to R34 come from reading release 2.0, H1 to H3 from the review
of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R29
     - Check 3 compared the column with geometric limits only. Inside them a
       partner window that met a rectified pixel made invalid by distortion
       or a cropped partner image left that hypothesis unavailable, and
       with the other partner lost the argmin could pick a far false match
       that stayed valid: a near object read as far.
     - high
     - A pixel is invalid when any hypothesis of the range is unavailable
       (engine specification, "Full range"). The cost volume ANDs the
       availability of its lanes and clock phases into one bit, which
       travels beside the SGM to the winner in place of the 70
       per-hypothesis bits. The calibration tool keeps the geometric limits
       to predict the lost-partner bands.
     - ``model/tests/test_full_range.py`` and the top-level case
       ``top_rolled_range_h24`` (wide view rolled by 2 degrees, narrow view
       lost in frame 0, a panel at 62 steps), each with checks that do not
       use the model's validity; both fail on release 2.0 (669 valid pixels
       missing a hypothesis, 35 panel pixels read far). Both pass in the
       ``make release`` of commit c1c9ab7, where ``make accuracy`` at 70
       gives the figures of release 2.0 (99.47% within one step, 2.32%
       invalid, dock 99.03% and 2.53%, the degraded scenes unchanged), so
       the rule adds no invalid pixel with the production rig at full
       height.
   * - R30
     - Clearing and setting ``CONTROL`` bit 0 during a frame fired a
       trigger at once (see H1).
     - high
     - See H1.
     - See H1.
   * - R31
     - The full-height ring fill had never passed at 64 or 70 hypotheses
       (see H2).
     - high
     - See H2.
     - See H2.
   * - R32
     - The committed seed kept 1.86 MHz of core margin, seed 2 missed core
       (67.95 MHz, the plan compare into its sequencer's enables) and sdram
       (118.53 MHz, the write pop through the row FIFO's read side), and
       the IN FIFO queue and registered plan compare of an earlier commit
       had no finished run.
     - medium
     - The IN FIFO output queue and the registered plan compare are back.
       The frame writer keeps a registered burst feed flag and the row FIFO
       prepares each register's two next values, so the pop passes 2 LUTs
       instead of 6. Synthesis had merged the phase flip-flops of the cost
       volume and both pair units, whose single copy set the committed
       seed's core path; each keeps its own.
     - Place-and-route run 23 (commit c1c9ab7, ``runs/pnr/README.md``):
       none of the fixed paths sets a clock on the routed seeds 1 and 2,
       but no seed closes (new paths across the device on seeds 1 and 2,
       seeds 3 and 4 stopped at the limit). With those paths fixed at
       their cause (one enable inverter per I/O register, a registered
       SDRAM request ready, the bridge's own copy of the write decision),
       run 25 (commit ba7a74b) meets every clock on all four seeds, the
       committed seed 3 with 6.57 MHz of core margin.
   * - R33
     - Hold rests on the assumed 0.3 ns branch skew with 0.011 to
       0.019 ns to spare (see H3).
     - medium
     - See H3.
     - See H3.
   * - R34
     - ``.ci/run`` took 14 to 26 minutes on the build machine, against an
       aim of twenty.
     - low
     - The top-level models compile at ``-O1`` without ``-O3`` inlining
       (a third of the build time, the same simulation speed), and every
       check of ``make test`` starts at once, so packing follows synthesis
       directly.
     - ``.ci/run`` from a clean clone of commit c1c9ab7 with an empty
       HOME: 870 s beside a place-and-route run (``runs/tb/README.md``);
       947 s at commit d8202af beside five place-and-route runs.

The review of the plan of release 2.1 found three faults, which were
checked against the RTL and the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - Frame 10 runs with the narrow view lost. During depth row 200 the
       host clears ``CONTROL`` bit 0, stages a new ``OFFSET_WIDE`` with
       ``COMMIT`` and sets bit 0 again. The idle trigger timer fired at
       once: the set was copied under row 200, the rows in flight left as
       frame 11, whose trailer counted 481 rows and frame 10's degraded
       pixels, and the sensors, triggered mid-frame, were declared lost.
     - high
     - The trigger timer keeps counting while bit 0 is clear, so a trigger
       enabled again fires no earlier than ``FRAME_PERIOD`` after the
       previous one (engine specification, "Trigger enable"; interface
       specification, "Where requests meet").
     - Top-level case ``top_rearm_h16`` (re-arm with a pending ``COMMIT``
       of a one-pixel ``OFFSET_WIDE`` change during depth row 8 of 16,
       narrow view lost): frame 0 whole with the old set, frames 1 and 2
       one ``FRAME_PERIOD`` apart with sequence 2 and the new set. It fails
       on release 2.0 with 27 failures (triggers 50,391 clocks apart, frame
       0 with 8 rows and no trailer, frame 1 with 17 rows). The sequencer
       bench re-arms during depth rows of frame 8 and fails on the release
       2.0 timer (frame period 40,314). Both pass in the ``make release`` of commit
       c1c9ab7.
   * - H2
     - The ring fill could not be split at a saved state, because Verilator
       refuses ``--savable`` with ``--timing``, and at 71 us/s the case
       needs about 6 hours in one process.
     - high
     - The rate bench runs its clocks, drift, sensors, SDRAM model (a flat
       64 MB array) and USB host in a C++ main loop, without ``--timing``,
       and saves its state. ``rate_ring_h480`` runs as five chained
       processes of at most 18 frame periods each.
     - ``rate_ring_h480`` on the RTL and bench of commit c1c9ab7, run as
       five chained processes: the state saved at trigger 18 and restored,
       trigger 28 of 72 reached with no bench error when this table was
       written. The bench is no faster than the timing bench, so the case
       needs about 9 hours and has not passed (README known issue 11). The
       three other rate cases pass on the new bench in the release.
   * - H3
     - A guard band by buffers in front of block RAM inputs misses the
       failing paths, which are flip-flop to flip-flop links, and its cost
       was not sized.
     - medium
     - The band was sized from the hold reports of all four seeds of run 21
       (clock and reset plan, "Hold guard band"). Of the 168 links short of
       0.05 ns on some seed only one is short on two seeds, so a list from
       earlier placements covers almost none of the next placement's, and
       the smallest structural class costs 16,398 LUTs at 0.05 ns. No band
       of 0.02 ns or more fits in 1,000 TRELLIS_COMB, so the band is zero.
       The hold check enforces the plan's band and reports the paths short
       at 0.35, 0.40 and 0.50 ns.
     - ``scripts/hold_band.py`` on the four seeds of run 21 and
       ``tests/sta`` (the band check fails run 21's seed 3 at 0.05 ns);
       ``make sta`` on the routed seeds 1 and 2 of run 23 at band 0: hold
       passes, 37 and 49 paths below 0.35 ns, 765 and 718 below 0.40 ns,
       3,892 and 3,330 below 0.50 ns (``runs/sta/README.md``).

Review at the pins of commit dbc1e8b
------------------------------------

Testing the top level at its pins against the interface and engine
specifications found four faults in the RTL of dbc1e8b, and two release
checks weaker than the requirements. Each fault has a top-level case or a
unit bench that fails on dbc1e8b and passes with the mend (verification
plan, "Top-level cases").

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R35
     - Frame 2 is computed with the depth output off and counted; then,
       with ``usb_clk`` stopped, ``reset_n`` is pulsed twice. The frame
       writer stepped its numbering epoch at both core resets, the IN FIFO
       at one, so the epochs never agreed again and ``DROPPED_FRAMES``
       stopped counting. An unknown start of either counter did the same
       in simulation.
     - high
     - The epoch is counted once, in the IN FIFO, as a 3-bit gray count,
       and crossed bit by bit into the sdram domain, where the frame writer
       stamps frames with it, so both sides read one counter.
     - ``top_board_reset_h8``: 6 failures on dbc1e8b with the power-up wait
       mended (``DROPPED_FRAMES`` 0 after the resets, ``STICKY`` bit 7
       clear), pass with the four mends.
   * - R36
     - ``reset_n`` pulsed 60 us into the SDRAM power-up wait: PRECHARGE ALL
       came about 60 us after ``sdram_clk`` started, because the controller
       took the wait as done once it had begun, and an unknown start of
       that flag skipped the wait.
     - high
     - The wait counts as done only at its end; the flag is cleared by a
       board reset or a loss of PLL0 lock (its own reset synchronizer), so
       only the host's soft reset of the sdram domain after a finished wait
       skips it.
     - ``top_powerup_reset_h8`` (fails on dbc1e8b: PRECHARGE ALL 79 ns
       after the second release of ``reset_n``) and the four-state bench
       ``tests/unit/sdram/tb_powerup.sv`` (unknown start and a board reset
       inside the wait; 300 errors on dbc1e8b), both pass with the mend.
       A loss of PLL0 lock during the wait is not run.
   * - R37
     - A wide line of 641 pixels counted as a complete row at its 640th
       pixel, so the view ended one row late (``U_v = 10`` for row 9) and
       depth row 5 kept the wide pair.
     - medium
     - The capture counts a row at its line end, and only with exactly 640
       pixels.
     - ``top_long_line_h12``: on dbc1e8b depth row 5 differs in 322 words
       (word 3 ``0xd0001`` for ``0x10001``), pass with the mend.
   * - R38
     - ``CONTROL`` bit 1 set during depth row 3 of a frame triggered with
       the output off: rows 4 to 7 and a trailer of that frame arrived as
       if delivered, and the frame was not counted as lost.
     - medium
     - The row packer takes the output enable at the trigger and holds it
       for the frame (interface specification, "Lost frames").
     - ``top_output_enable_h8``: 4 failures on dbc1e8b, pass with the mend.
   * - R39
     - The skew between global clock branches had been lowered from 0.500
       to 0.300 ns on another vendor's figure after the hold check failed
       at 0.500 ns.
     - high
     - The skew is 0.500 ns again (clock and reset plan, "Skew between
       global clock branches"). Hold buffers are chosen after placement
       from a routed run of the same seed and the seed is routed again
       with them (clock and reset plan, "Hold buffers after placement").
     - See the README's status table: ``make sta`` at 0.500 ns on the
       release's runs with and without the buffers.
   * - R40
     - The four-state run ended at about 56 us, before the SDRAM's first
       command and the bridge's release, so no frame, register access or
       I2C transfer ran.
     - medium
     - ``tests/top/tb_xcheck.sv`` runs from the board reset through the
       SDRAM initialization, the bridge's first OUT and IN transfers, an
       I2C write and a trigger until the first row record has come through
       the ring, with the power-up wait and the bridge reset delay
       shortened by parameter (verification plan, "Four-state run").
     - Seen to fail with a forced unknown and on a controller without the
       bank address reset; the release's ``make xcheck`` (README status
       table).
