Floorplan
=========

The LFE5U-85F has 126 by 95 tiles. Its 208 EBRs and 156 MULT18 sit in
horizontal rows across the whole width, so a unit that needs many EBRs is
spread over several rows whatever its logic placement. The pins fix the
edges: the sensors enter on the left (banks 6 and 7), the bridge on the top
(banks 0 and 1), and the SDRAM leaves on the bottom and lower right (banks 3,
4 and 8), with PLL0 at the lower-right corner and the bridge PLL at the
upper-right corner.

Placement of the released image
-------------------------------

The flow places with the static placer of nextpnr and no region, because
that placer does not honour regions (below). The arrangement it chooses
follows the data flow. The figures are the middle 80% of each unit's
placed cells in tile columns and rows, counted from the top left.

The picture and the table below are seed 1 of run 7 (commit 3deebc5), the
release run, which meets every clock.

==============================  ==========  ===========  ==========
Unit                            Cells       Columns      Rows
==============================  ==========  ===========  ==========
``costs.u_wide``                23,178      10 to 71     27 to 65
``costs.u_narrow``              23,071      8 to 82      61 to 91
``aggregate.vertical_paths``    13,687      87 to 120    11 to 72
``g_rectifier`` (three)         12,465      17 to 62     5 to 65
``aggregate.horizontal_path``   9,712       79 to 115    6 to 63
``select`` (winner)             6,862       95 to 123    38 to 89
``registers``                   3,419       24 to 81     4 to 67
``ring.ring``                   2,206       85 to 122    78 to 92
``g_capture`` (three)           1,722       3 to 38      14 to 78
``ring.to_usb``                 1,209       69 to 90     2 to 64
``pack``                        1,184       91 to 104    72 to 84
``frame_sequencer``             950         34 to 89     14 to 81
``bridge``                      871         67 to 87     2 to 12
==============================  ==========  ===========  ==========

The two pair units of the cost volume fill the left two thirds, the wide
unit above the narrow one, with the rectifiers above them and the sensor
captures between them and the sensor pins. The SGM takes the upper right
and the winner sits below it, so the 512-bit cost vector crosses once from
left to right. The frame ring lies along the bottom edge by the SDRAM pins,
and the IN FIFO's write side climbs to the bridge at the top. The register
file and the sequencer sit in the middle columns and reach every unit,
which is why their strobes were the first paths to fail in runs 1 to 4 and
now leave registers.

``runs/pnr/placement.png`` draws the placement, one colour per top-level
unit, and ``runs/pnr/placement_legend.txt`` names the colours.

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
