Pin and bank plan
=================

The engine uses 157 of the 259 I/O pins that the LFE5U-85F bonds in the
CABGA554 package. The pinout is frozen. It is generated from the package data
of the Trellis database (``ECP5/LFE5U-85F/iodb.json``) by
``scripts/pinplan.py``, which writes ``constraints/alphard.lpf`` and the
marked tables of this note. ``scripts/pinplan.py --check`` fails when either
file differs from what the script would write or when a rule below is broken.

Banks
-----

The three sensors sit on the left edge at 1.8 V. The USB bridge takes the top
edge and the SDRAM the bottom edge and the lower right edge, all at 3.3 V. The
oscillator pin is in bank 3 with the SDRAM, and the board reset and the LEDs
are in bank 0 with the bridge control pins.

.. BEGIN GENERATED BANKS (scripts/pinplan.py, do not edit)

====  ======  ======  ====  ======  =====  =====  ==================
Bank  Edge    Bonded  Used  Config  Spare  VCCIO  Contents
====  ======  ======  ====  ======  =====  =====  ==================
0     top     32      15    0       17     3.3 V  board, USB
1     top     40      33    0       7      3.3 V  USB
2     right   32      0     0       32     free   none
3     right   48      39    0       9      3.3 V  board, SDRAM
4     bottom  14      14    0       0      3.3 V  SDRAM
6     left    48      34    0       14     1.8 V  sensor 1, sensor 2
7     left    32      17    0       15     1.8 V  sensor 0
8     bottom  13      5     8       0      3.3 V  SDRAM
all           259     157   8       94
====  ======  ======  ====  ======  =====  =====  ==================

.. END GENERATED BANKS

* Banks 6 and 7 must be powered at 1.8 V, banks 0, 1, 3, 4 and 8 at 3.3 V.
* Bank 2 carries no signal, so the design puts no limit on its VCCIO.
* Bank 8 also powers the configuration port, so the configuration flash must
  be a 3.3 V part.

Bottom edge
-----------

The package bonds only 27 pins on the bottom edge, 14 in bank 4 and 13 in
bank 8, so the 57 SDRAM pins cannot all sit there. We keep the SDRAM on the
bottom wherever the package allows and continue around the bottom-right
corner into bank 3.

* Eight bank 8 pins belong to the SPI configuration ports and stay with them.
  These are the pins whose function names an SPI role (SN, CSSPIN, MOSI,
  MISO, MOSI2, MISO2) or a quad SPI data line (IO0 to IO3).
* That leaves 19 bottom pins. Bank 4 takes ``sdram_a[12:0]`` and
  ``sdram_clk``, and bank 8 takes the five command outputs.
* The other 38 SDRAM pins go to bank 3, beginning at the bottom-right corner
  with ``sdram_ba[1:0]``, followed by the four byte lanes, each as eight DQ
  bits and then its DQM.

Only outputs are placed in bank 8, because the configuration logic may drive
some of its pins before the design wakes up. The SDRAM clock is in bank 4 and
stays idle until the design drives it, so the SDRAM registers no command
while the FPGA configures. Note that bank 8 is at the bottom-left corner
(PIO columns 4 to 18) and bank 4 at the bottom-right (columns 107 to 121).
The command traces are therefore longer than the address traces, and the
SDRAM interface budget must carry that difference.

Clock pins
----------

.. BEGIN GENERATED CLOCKS (scripts/pinplan.py, do not edit)

================  ===  ====  =============  =========
Clock             Pin  Bank  Pin function   Frequency
================  ===  ====  =============  =========
``clk_osc``       W25  3     LRC_GPLL0T_IN  25 MHz
``usb_clk``       A24  1     URC_GPLL1T_IN  100 MHz
``sensor0_pclk``  N6   7     PCLKT7_0       25.2 MHz
``sensor1_pclk``  H2   6     PCLKT6_0       25.2 MHz
``sensor2_pclk``  H3   6     PCLKT6_1       25.2 MHz
================  ===  ====  =============  =========

.. END GENERATED CLOCKS

Each upper-corner PLL has two dedicated inputs (GPLL0 on the side edge, GPLL1
on the top edge) and each lower-corner PLL has one. The choices follow from
the USB data bus, which needs bank 1 because no other top bank has 32 general
pins.

* ``usb_clk`` uses the top input of the upper-right PLL (A24), at the end of
  bank 1 next to ``usb_data``, so that a second PLL can align the bridge
  clock.
* ``clk_osc`` therefore uses the input of the lower-right PLL (W25). That
  PLL is the PLL0 of the engine specification (Clocks and rates) and makes
  the 75 MHz core and 125 MHz SDRAM clocks at the SDRAM corner.
* Every sensor PCLK uses the true pin of a primary clock input pair
  (PCLKT7_0, PCLKT6_0, PCLKT6_1). The complementary pins stay spare.

nextpnr places an EHXPLLL next to the dedicated pin that drives its CLKI. The
placement check below confirms the core PLL at ``EHXPLL_LR`` and the bridge
PLL at ``EHXPLL_UR``. The constraint file carries FREQUENCY only for the five
input clocks, because nextpnr derives the PLL outputs from the EHXPLLL
parameters.

Placement rules
---------------

The generator applies these rules and ``--check`` verifies them on the
committed constraint file.

* Every port of ``alphard_top`` has exactly one pin and one IO_TYPE
  (LVCMOS18 for the sensors, LVCMOS33 for the rest), and no pin is used twice.
* Every bank carries one VCCIO.
* The sensors use banks 6 and 7 with each sensor inside one bank, the bridge
  uses banks 0 and 1, and the SDRAM uses banks 3, 4 and 8.
* Bank 8 pins kept for configuration are never used, and the other bank 8
  pins take outputs only.
* Every bottom pin that is not kept for configuration carries an SDRAM signal.
* Sensor clocks use PCLKT pins. ``clk_osc`` uses a dedicated PLL input, and
  ``usb_clk`` a dedicated PLL input or a PCLKT pin in a top bank, on a
  different PLL from ``clk_osc``.
* The bits of every bus sit in one bank, in order along the edge.

Within a group the generator takes general pins before pins with a special
function, and the pins nearest the group's clock or corner first.

The dedicated configuration and JTAG pins are not PIOs and do not appear in
the package data, so the plan cannot select them.

The 70-hypothesis image changes only the core. It uses the same pins,
I/O standards and clocks, so it needs no extra pin and leaves the spare
list unchanged. ``constraints/alphard.lpf`` is the same in release 2.0
as in release 1.1 (``git diff 48ff2c3 d64e132 -- constraints/alphard.lpf``
is empty), so no ``LOCATE``, ``IOBUF`` or ``FREQUENCY`` line differs, and
the pin check passes in the release's ``make test``.

Checks run
----------

``python3 scripts/pinplan.py --check --place build/pins`` synthesizes a dummy
``alphard_top`` with the same ports and two EHXPLLL (yosys ``synth_ecp5``).
It then places and routes the dummy with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7`` using the committed
constraint file and writes ``--textcfg``. The run passes only when every port
lands on its pin, both PLLs sit at the expected corners and the nextpnr log
holds no warning.

* The dummy drives ``sdram_clk`` and the five bank 8 command outputs from
  ODDRX1F cells. This shows that these bottom pins have the output register
  cells that the Interface specification (Ports) asks for.
* nextpnr 0.11.1 silently drops an LPF line for a port that the design does
  not have, so the script checks the port names itself.
* The tests in ``tests/pins`` run both commands and show that the check fails
  on a broken plan.

Not covered here are board-level signal integrity, simultaneous switching
within a bank and the I/O timing of each interface, which belong to the
interface budgets.

Pin tables
----------

.. BEGIN GENERATED PINS (scripts/pinplan.py, do not edit)

Board
~~~~~

===========  ===  ====  ========  =============
Port         Pin  Bank  I/O type  Pin function
===========  ===  ====  ========  =============
``clk_osc``  W25  3     LVCMOS33  LRC_GPLL0T_IN
``reset_n``  B4   0     LVCMOS33  general
``led[0]``   A4   0     LVCMOS33  general
``led[1]``   D5   0     LVCMOS33  general
``led[2]``   C5   0     LVCMOS33  general
``led[3]``   E6   0     LVCMOS33  general
===========  ===  ====  ========  =============

Sensor 0 (reference)
~~~~~~~~~~~~~~~~~~~~

===================  ===  ====  ========  ============
Port                 Pin  Bank  I/O type  Pin function
===================  ===  ====  ========  ============
``sensor0_pclk``     N6   7     LVCMOS18  PCLKT7_0
``sensor0_data[0]``  J4   7     LVCMOS18  general
``sensor0_data[1]``  M4   7     LVCMOS18  general
``sensor0_data[2]``  J6   7     LVCMOS18  general
``sensor0_data[3]``  K6   7     LVCMOS18  general
``sensor0_data[4]``  H4   7     LVCMOS18  general
``sensor0_data[5]``  L5   7     LVCMOS18  general
``sensor0_data[6]``  F5   7     LVCMOS18  general
``sensor0_data[7]``  F4   7     LVCMOS18  general
``sensor0_data[8]``  H6   7     LVCMOS18  general
``sensor0_data[9]``  F2   7     LVCMOS18  general
``sensor0_fv``       F1   7     LVCMOS18  general
``sensor0_lv``       E4   7     LVCMOS18  general
``sensor0_trigger``  F3   7     LVCMOS18  general
``sensor0_reset_n``  D2   7     LVCMOS18  general
``sensor0_scl``      E1   7     LVCMOS18  general
``sensor0_sda``      E3   7     LVCMOS18  general
===================  ===  ====  ========  ============

Sensor 1 (narrow)
~~~~~~~~~~~~~~~~~

===================  ===  ====  ========  ============
Port                 Pin  Bank  I/O type  Pin function
===================  ===  ====  ========  ============
``sensor1_pclk``     H2   6     LVCMOS18  PCLKT6_0
``sensor1_data[0]``  J1   6     LVCMOS18  general
``sensor1_data[1]``  L3   6     LVCMOS18  general
``sensor1_data[2]``  L2   6     LVCMOS18  general
``sensor1_data[3]``  M1   6     LVCMOS18  general
``sensor1_data[4]``  K1   6     LVCMOS18  general
``sensor1_data[5]``  L1   6     LVCMOS18  general
``sensor1_data[6]``  N1   6     LVCMOS18  general
``sensor1_data[7]``  N3   6     LVCMOS18  general
``sensor1_data[8]``  M3   6     LVCMOS18  general
``sensor1_data[9]``  P4   6     LVCMOS18  general
``sensor1_fv``       P5   6     LVCMOS18  general
``sensor1_lv``       P6   6     LVCMOS18  general
``sensor1_trigger``  N4   6     LVCMOS18  general
``sensor1_reset_n``  R4   6     LVCMOS18  general
``sensor1_scl``      T5   6     LVCMOS18  general
``sensor1_sda``      R6   6     LVCMOS18  general
===================  ===  ====  ========  ============

Sensor 2 (wide)
~~~~~~~~~~~~~~~

===================  ===  ====  ========  ============
Port                 Pin  Bank  I/O type  Pin function
===================  ===  ====  ========  ============
``sensor2_pclk``     H3   6     LVCMOS18  PCLKT6_1
``sensor2_data[0]``  T4   6     LVCMOS18  general
``sensor2_data[1]``  V4   6     LVCMOS18  general
``sensor2_data[2]``  U5   6     LVCMOS18  general
``sensor2_data[3]``  U6   6     LVCMOS18  general
``sensor2_data[4]``  U4   6     LVCMOS18  general
``sensor2_data[5]``  W4   6     LVCMOS18  general
``sensor2_data[6]``  V6   6     LVCMOS18  general
``sensor2_data[7]``  W5   6     LVCMOS18  general
``sensor2_data[8]``  W6   6     LVCMOS18  general
``sensor2_data[9]``  T3   6     LVCMOS18  general
``sensor2_fv``       U3   6     LVCMOS18  general
``sensor2_lv``       R3   6     LVCMOS18  general
``sensor2_trigger``  P3   6     LVCMOS18  general
``sensor2_reset_n``  P2   6     LVCMOS18  general
``sensor2_scl``      P1   6     LVCMOS18  general
``sensor2_sda``      T2   6     LVCMOS18  general
===================  ===  ====  ========  ============

SDRAM
~~~~~

================  ====  ====  ========  ============
Port              Pin   Bank  I/O type  Pin function
================  ====  ====  ========  ============
``sdram_clk``     AA26  4     LVCMOS33  general
``sdram_cke``     AA1   8     LVCMOS33  D7/IO7
``sdram_cs_n``    AB3   8     LVCMOS33  DOUT/CSON
``sdram_ras_n``   AB1   8     LVCMOS33  D6/IO6
``sdram_cas_n``   AC2   8     LVCMOS33  CS1N
``sdram_we_n``    AD3   8     LVCMOS33  WRITEN
``sdram_ba[0]``   V24   3     LVCMOS33  general
``sdram_ba[1]``   W26   3     LVCMOS33  general
``sdram_a[0]``    AA22  4     LVCMOS33  general
``sdram_a[1]``    AA23  4     LVCMOS33  general
``sdram_a[2]``    AB24  4     LVCMOS33  general
``sdram_a[3]``    AA24  4     LVCMOS33  general
``sdram_a[4]``    AB25  4     LVCMOS33  general
``sdram_a[5]``    AA25  4     LVCMOS33  general
``sdram_a[6]``    AE25  4     LVCMOS33  general
``sdram_a[7]``    AD25  4     LVCMOS33  general
``sdram_a[8]``    AF25  4     LVCMOS33  general
``sdram_a[9]``    AE26  4     LVCMOS33  general
``sdram_a[10]``   AD26  4     LVCMOS33  general
``sdram_a[11]``   AC26  4     LVCMOS33  general
``sdram_a[12]``   AB26  4     LVCMOS33  general
``sdram_dqm[0]``  T24   3     LVCMOS33  general
``sdram_dqm[1]``  U22   3     LVCMOS33  general
``sdram_dqm[2]``  P21   3     LVCMOS33  general
``sdram_dqm[3]``  J26   3     LVCMOS33  general
``sdram_dq[0]``   V26   3     LVCMOS33  general
``sdram_dq[1]``   U25   3     LVCMOS33  general
``sdram_dq[2]``   U26   3     LVCMOS33  general
``sdram_dq[3]``   T26   3     LVCMOS33  general
``sdram_dq[4]``   P25   3     LVCMOS33  general
``sdram_dq[5]``   P26   3     LVCMOS33  general
``sdram_dq[6]``   T25   3     LVCMOS33  general
``sdram_dq[7]``   R26   3     LVCMOS33  general
``sdram_dq[8]``   U24   3     LVCMOS33  general
``sdram_dq[9]``   R24   3     LVCMOS33  general
``sdram_dq[10]``  P24   3     LVCMOS33  general
``sdram_dq[11]``  W23   3     LVCMOS33  general
``sdram_dq[12]``  V21   3     LVCMOS33  general
``sdram_dq[13]``  W22   3     LVCMOS33  general
``sdram_dq[14]``  W21   3     LVCMOS33  general
``sdram_dq[15]``  V23   3     LVCMOS33  general
``sdram_dq[16]``  U21   3     LVCMOS33  general
``sdram_dq[17]``  U23   3     LVCMOS33  general
``sdram_dq[18]``  R23   3     LVCMOS33  general
``sdram_dq[19]``  T22   3     LVCMOS33  general
``sdram_dq[20]``  R21   3     LVCMOS33  general
``sdram_dq[21]``  T23   3     LVCMOS33  general
``sdram_dq[22]``  P23   3     LVCMOS33  general
``sdram_dq[23]``  P22   3     LVCMOS33  general
``sdram_dq[24]``  N23   3     LVCMOS33  general
``sdram_dq[25]``  N26   3     LVCMOS33  general
``sdram_dq[26]``  N24   3     LVCMOS33  general
``sdram_dq[27]``  M24   3     LVCMOS33  general
``sdram_dq[28]``  L25   3     LVCMOS33  general
``sdram_dq[29]``  M26   3     LVCMOS33  general
``sdram_dq[30]``  K26   3     LVCMOS33  general
``sdram_dq[31]``  L26   3     LVCMOS33  general
================  ====  ====  ========  ============

USB bridge
~~~~~~~~~~

================  ===  ====  ========  =============
Port              Pin  Bank  I/O type  Pin function
================  ===  ====  ========  =============
``usb_clk``       A24  1     LVCMOS33  URC_GPLL1T_IN
``usb_data[0]``   B13  1     LVCMOS33  general
``usb_data[1]``   B14  1     LVCMOS33  general
``usb_data[2]``   A14  1     LVCMOS33  general
``usb_data[3]``   A15  1     LVCMOS33  general
``usb_data[4]``   D16  1     LVCMOS33  general
``usb_data[5]``   E16  1     LVCMOS33  general
``usb_data[6]``   B16  1     LVCMOS33  general
``usb_data[7]``   C16  1     LVCMOS33  general
``usb_data[8]``   A16  1     LVCMOS33  general
``usb_data[9]``   A17  1     LVCMOS33  general
``usb_data[10]``  B17  1     LVCMOS33  general
``usb_data[11]``  C17  1     LVCMOS33  general
``usb_data[12]``  D17  1     LVCMOS33  general
``usb_data[13]``  E17  1     LVCMOS33  general
``usb_data[14]``  C18  1     LVCMOS33  general
``usb_data[15]``  D18  1     LVCMOS33  general
``usb_data[16]``  E19  1     LVCMOS33  general
``usb_data[17]``  D19  1     LVCMOS33  general
``usb_data[18]``  C19  1     LVCMOS33  general
``usb_data[19]``  B19  1     LVCMOS33  general
``usb_data[20]``  A18  1     LVCMOS33  general
``usb_data[21]``  A19  1     LVCMOS33  general
``usb_data[22]``  A21  1     LVCMOS33  general
``usb_data[23]``  A22  1     LVCMOS33  general
``usb_data[24]``  B21  1     LVCMOS33  general
``usb_data[25]``  C21  1     LVCMOS33  general
``usb_data[26]``  D21  1     LVCMOS33  general
``usb_data[27]``  E21  1     LVCMOS33  general
``usb_data[28]``  C22  1     LVCMOS33  general
``usb_data[29]``  D22  1     LVCMOS33  general
``usb_data[30]``  A23  1     LVCMOS33  general
``usb_data[31]``  B23  1     LVCMOS33  general
``usb_be[0]``     A10  0     LVCMOS33  general
``usb_be[1]``     A11  0     LVCMOS33  general
``usb_be[2]``     C10  0     LVCMOS33  general
``usb_be[3]``     B10  0     LVCMOS33  general
``usb_txe_n``     E10  0     LVCMOS33  general
``usb_rxf_n``     D10  0     LVCMOS33  general
``usb_wr_n``      D9   0     LVCMOS33  general
``usb_rd_n``      C9   0     LVCMOS33  general
``usb_oe_n``      E8   0     LVCMOS33  general
``usb_reset_n``   D8   0     LVCMOS33  general
================  ===  ====  ========  =============

.. END GENERATED PINS

Spare pins
----------

.. BEGIN GENERATED SPARE (scripts/pinplan.py, do not edit)

* Bank 0, 17 spare: A2 (ULC_GPLL1T_IN), A3 (ULC_GPLL1C_IN), D6, C6, B6, A5, A6, A8, A9, B8, C8, C11 (GR_PCLK0_1), B11 (GR_PCLK0_0), E11 (PCLKT0_1), D11 (PCLKC0_1), A12 (PCLKT0_0), A13 (PCLKC0_0)
* Bank 1, 7 spare: E13 (PCLKT1_1), E14 (PCLKC1_1), D13 (PCLKT1_0), D14 (PCLKC1_0), C13 (GR_PCLK1_0), C14 (GR_PCLK1_1), A25 (URC_GPLL1C_IN)
* Bank 2, 32 spare: C25 (URC_GPLL0T_IN), C26 (URC_GPLL0C_IN), C23, C24, D23, D24, B26, B24, D25, E26, E24, D26, F25, F26, E23, F24, F22, F23, H22 (VREF1_2), H21, J21, K21, H23, L22, K22 (GR_PCLK2_1), J23, M21 (GR_PCLK2_0), M23, K23 (PCLKT2_1), L23 (PCLKC2_1), N21 (PCLKT2_0), N22 (PCLKC2_0)
* Bank 3, 9 spare: H24 (PCLKT3_1), J24 (PCLKC3_1), H25 (PCLKT3_0), H26 (PCLKC3_0), K25 (GR_PCLK3_0), K24 (GR_PCLK3_1), L24, N25 (VREF1_3), W24 (LRC_GPLL0C_IN)
* Bank 4, 0 spare
* Bank 6, 14 spare: J3 (PCLKC6_1), H1 (PCLKC6_0), K2 (GR_PCLK6_0), K3 (GR_PCLK6_1), N2 (VREF1_6), R1, V1, U2, U1, T1, V3, W1, W2 (LLC_GPLL0T_IN), W3 (LLC_GPLL0C_IN)
* Bank 7, 15 spare: C2 (ULC_GPLL0T_IN), C1 (ULC_GPLL0C_IN), C4, C3, D4, D3, B1, B3, D1, H5 (VREF1_7), K5 (GR_PCLK7_1), M6 (GR_PCLK7_0), K4 (PCLKT7_1), L4 (PCLKC7_1), N5 (PCLKC7_0)
* Bank 8, 0 spare

Kept for configuration in bank 8: AC1 (D5/MISO2/IO5), AD1 (D4/MOSI2/IO4), AE1 (D3/IO3), AF2 (D2/IO2), AD2 (D1/MISO/IO1), AE2 (D0/MOSI/IO0), AB2 (SN/CSN), AA2 (HOLDN/DI/BUSY/CSSPIN/CEN).

.. END GENERATED SPARE
