Verification plan
=================

The Python model in ``model/`` is the reference. It implements the engine
specification bit for bit and alone carries the accuracy claims. Every RTL
unit is checked against it on vectors that the model writes, and the
top-level testbench compares every output record of short frames with it.

Vector sets
-----------

``python3 -m alphard.vectors --case tests/cases/NAME.json --out DIR`` runs one
case through the model and writes one vector set. Every file is text with one
record per line, so that ``$readmemh`` can load it. Packed vectors put
hypothesis 0 in the least significant field.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``regs.hex``
     - one per register
     - ``AAAA VVVVVVVV``, byte address and value of every staged register,
       reach tables included
   * - ``raw0.hex`` .. ``raw2.hex``
     - ``H * 640``
     - raw 8-bit pixel of views 0 to 2 in raster order, two hex digits
   * - ``usable.hex``
     - 3
     - ``U_v`` of views 0 to 2, three hex digits
   * - ``rect_rows.hex``
     - ``H``
     - bit ``v`` set when rectified row ``j`` of view ``v`` is usable
   * - ``rect0.hex`` .. ``rect2.hex``
     - ``H * 640``
     - rectified pixel, bit 8 valid, bits 7:0 value
   * - ``reach_error.hex``
     - ``H``
     - bit ``v`` set when a pixel of rectified row ``j`` of view ``v`` left
       the promised reach
   * - ``depth_rows.hex``
     - ``H``
     - bit 0 reference usable, bit 1 narrow pair usable, bit 2 wide pair
       usable, for depth row ``y``
   * - ``cost.hex``
     - ``H * 640``
     - ``C(x, y, h)`` packed, 8 bits per hypothesis
   * - ``pair.hex``, ``avail.hex``
     - ``H * 640``
     - ``pair(x, y, h)`` and ``avail(x, y, h)`` packed, 1 bit per hypothesis
   * - ``refwin.hex``
     - ``H * 640``
     - bit 8 set when the reference window is usable (validity check 1),
       bits 7:0 the rectified reference pixel
   * - ``sum.hex``
     - ``H * 640``
     - ``S(x, y, h)`` packed, 12 bits per hypothesis (11 used)
   * - ``depth.hex``
     - ``H * 640``
     - depth word, four hex digits
   * - ``records.hex``
     - every word of the frame's records
     - row records and trailer in order, eight hex digits; word 5 of a row
       header is written as 0 and left out of comparisons

Cases
-----

A case in ``tests/cases/`` is a JSON file naming the rig, the scene, the
frame height, the sensor events (skew, a view dropped at a row, a torn line)
and any register overrides. The model renders the raw frames from it, so no
image data is committed.

Planted faults
--------------

``tests/mutants.tsv`` lists faults that ``scripts/mutants.py`` drew from the
RTL and the pin constraints, each with the check that must catch it. CI
copies the tree, plants each fault and fails unless its check fails. Rows are
never removed; a fault that follows a moved line is found again by its text.

M3 is listed as equivalent. It lets the capture unit write the first pixel
of a line beyond the frame height, but the sequencer withdraws the view's
write permission once it has completed ``H`` rows, so no such pixel is ever
written; the sequencer bench's extra-line frame confirms this. M5 was drawn
in its place.
