Floorplan
=========

The LFE5U-85F has 126 by 95 tiles. Its 208 EBRs and 156 MULT18 sit in
horizontal rows across the whole width, so a unit that needs many EBRs is
spread over several rows whatever its logic placement. The pins fix the
edges: the sensors enter on the left (banks 6 and 7), the bridge on the top
(banks 0 and 1), and the SDRAM leaves on the bottom and lower right (banks 3,
4 and 8), with PLL0 at the lower-right corner and the bridge PLL at the
upper-right corner.

Placement of the 70-hypothesis image
------------------------------------

The flow places with the static placer of nextpnr and no region, because
neither placer places the design with regions (below). The arrangement it
chooses follows the data flow. The figures are the middle 80% of each
unit's placed cells in tile columns and rows, counted from the top left,
written by ``scripts/unit_spread.py`` from the routed netlist.

The picture and the table below are seed 3 of place-and-route run 18 (the
RTL of commit 2b53f6e, 70 hypotheses), the committed seed, which meets
every clock. Release 2.0 (commit d64e132, run 21) routes the same netlist
with the same seed to a byte-identical ``routed.json`` on seeds 3 and 4, so they show
the released image. Release 1.1 (run 11, 64 hypotheses) kept the same
arrangement.

===============================  ========  ===========  ==========
Unit                             Cells     Columns      Rows
===============================  ========  ===========  ==========
``costs.u_wide``                 25,618    6 to 77      7 to 49
``costs.u_narrow``               25,576    13 to 70     60 to 90
``aggregate.vertical_paths``     16,250    82 to 118    15 to 78
``g_rectifier`` (three)          12,638    14 to 64     6 to 56
``aggregate.horizontal_path``    11,213    72 to 113    14 to 77
``select`` (winner)              7,561     84 to 122    42 to 91
``registers``                    3,270     35 to 78     3 to 54
``ring.ring``                    2,286     91 to 123    74 to 92
``g_capture`` (three)            1,537     2 to 15      17 to 83
``ring.to_usb``                  1,383     99 to 124    4 to 86
``pack``                         1,179     66 to 88     86 to 92
``frame_sequencer``              1,341     5 to 72      19 to 88
``bridge``                       1,005     77 to 110    2 to 8
===============================  ========  ===========  ==========

The two pair units of the cost volume fill the left three fifths, the wide
unit above the narrow one, with the rectifiers among the wide unit's cells
and the sensor captures between them and the sensor pins. The SGM takes the
right side and the winner sits below it, so the cost vector crosses once
from left to right. The frame ring lies along the bottom edge by the SDRAM
pins, and the IN FIFO climbs the right edge to the bridge at the top. The
register file and the sequencer spread over the middle columns and reach
every unit, which is why their strobes and compares set the core clock in
one run after another (runs 1 to 4, and 13 to 16 at 70) and now leave
registers.

``runs/pnr/placement.png`` draws the placement of seed 3 of
place-and-route run 25 (commit ba7a74b), one colour per top-level unit,
and ``runs/pnr/placement_legend.txt`` names the colours.

Fixed placements
----------------

* Every sensor, bridge and SDRAM register that can sit in the I/O logic
  beside its pad does.
* The register of ``sdram_we_n`` cannot, because the bitstream database does
  not describe the I/O logic of its tile (SPICB0 at AD3), so it is a fabric
  flip-flop fixed two rows above the pin (``X18/Y93/SLICEA.FF0``) by a
  ``BEL`` attribute in ``sdram_phy.sv``.
* The clock buffer of the bridge clock is instantiated in the top level, so
  that PLL1 is fed back from the global network (clock and reset plan).

Reset copies
------------

A synchronizer output that resets a whole unit is a high-fanout net, and
the placer put such a source far from its loads: in run 4 the sdram reset
synchronizer sat 90 columns from the frame ring. Each core unit therefore
takes its own leaf of the core reset tree, and the SDRAM side splits its
reset into copies for the row FIFO's read side, the frame ring and the IN
FIFO's write side. A free copy can still stay beside its parent, as the
ring's copy did in runs 7 and 8, so the copies of the row FIFO and the ring
are fixed by a ``BEL`` attribute (``X84/Y88`` and ``X108/Y88``), among the
loads that every seed of run 7 placed by the SDRAM pins. The clock and
reset plan lists the tree.

Regions
-------

``constraints/floorplan.py`` is a ``--pre-place`` script that puts the
logic cells of the SGM (``aggregate``) into columns 72 to 124 and rows 2 to
75 and those of the cost volume (``costs``) into columns 2 to 78 and rows 18
to 93, where the static placer put the two units without regions in runs 7
to 15; each region is about half full. ``scripts/pnr.sh`` applies it with
``PREPLACE=constraints/floorplan.py``. The first version, after run 4, held
only the SGM, in columns 50 to 112 and rows 40 to 92, where its horizontal
path had spread over 70 by 54 tiles.

Neither placer places the design with regions, so the flow places without
them:

* Static placer (run 16, seeds 1 to 4 of commit b11c996): the spreading
  does not see the regions, and its overlap stopped falling at 11.1 to 11.9%
  of the flip-flops, where the unconstrained seeds went below 10% and on.
  Each seed then sat in the strict legaliser for 39 minutes without a line
  of progress and was stopped. nextpnr's static placer tests a region only in
  that legaliser, which searches at random around each cell's unconstrained
  position with a slowly growing radius, so every cell left outside its
  region is a long search.
* Heap placer (run 5, seeds 1 and 2): the placer could not legalize the
  carry cells that nextpnr adds at the ends of the SGM's chains, first with
  those cells outside the region and then with them inside it.

Every seed that has met every clock placed without regions; the control
paths that crossed the device were registered at their cause instead
(``runs/pnr/README.md``).
