Floorplan
=========

The LFE5U-85F has 126 by 95 tiles. Its 208 EBRs and 156 MULT18 sit in
horizontal rows across the whole width, so a unit that needs many EBRs is
spread over several rows whatever its logic placement. The pins fix the
edges: the sensors enter on the left (banks 6 and 7), the bridge on the top
(banks 0 and 1), and the SDRAM leaves on the bottom and lower right (banks 3,
4 and 8), with PLL0 at the lower-right corner and the bridge PLL at the
upper-right corner.

Current placement
-----------------

No placement constraint is applied yet. The static placer of nextpnr chose
the arrangement shown in ``runs/pnr/placement_first.png`` (run 1, seed 2):

* The cost volume (32,700 LUTs, 40 EBR, 44 MULT18) fills the left half,
  next to the sensor pins and the rectifiers.
* The three rectifiers (16 EBR and 14 MULT18 each) sit at the top left.
* The SGM (18,800 LUTs, 64 EBR) fills the upper right, using the EBR rows of
  that half.
* The winner and the row packer sit at the lower right, near the SDRAM ring
  and the SDRAM pins.

This order follows the data flow from left to right, which is what we want.
The failing core paths of run 1 were control strobes and register-file
enables that cross the whole device, not the datapath between neighbouring
units.

Planned constraints
-------------------

* Keep the cost volume, its line buffers and its 40 EBRs in the left half
  and the SGM with its 64 EBRs in the right half, so that the 512-bit cost
  vector crosses the middle once.
* Give the register file a register copy of its active outputs in each half,
  so that no static register path crosses the device.
* Keep the SDRAM ring and the row FIFO in the lower right, beside PLL0 and
  the bank-3 and bank-4 pins.

nextpnr-ecp5 takes region constraints only through its Python interface
(``--pre-place``); the flow does not use them yet.
