.. ============================================================================
.. pins.rst
.. Pin and bank plan of the LFE5U-85F CABGA554
.. ============================================================================

======================================
Boulia-SF Segment Finder: Pin Plan
======================================

1. Design
=========

The top level ``boulia_sf_top`` uses 198 of the 259 bonded user I/O of the
LFE5U-85F in the CABGA554 package. The hit links and replay links sit on the
left edge (banks 7 and 6), the sector link and segment output on the upper
right edge (bank 2), the PHY on the top edge (banks 0 and 1), and the SRAM
bus wraps around the lower corners (banks 4, 3, 6, 2 and 8). Every bank runs
at VCCIO 2.5 V. Differential ports use ``LVDS`` and every other port uses
``LVCMOS25``.

The constraints are in ``constraints/boulia_sf.lpf``. Every fact below was
read from the Trellis database of the device (``iodb.json`` for the package
pins, bank numbers and pin functions, ``tilegrid.json`` and the per-tile
``bits.db`` files for the I/O types and I/O logic of each PIO).
``scripts/check_pins.py`` checks the constraints against the same database.

2. Device facts
===============

The package bonds the following user I/O per bank. Banks 2, 3, 6 and 7 are
built from PIO groups of four (A, B, C, D), forming one A/B pair and one C/D
pair per group. Banks 0, 1, 4 and 8 have A/B pairs only (bank 8 has one
single pin more, WRITEN). There is no bank 5.

====== ========================= ======== =========== ===========
Bank   Edge                      Bonded   A/B pairs   C/D pairs
====== ========================= ======== =========== ===========
0      top, left half            32       16          0
1      top, right half           40       20          0
2      right, upper              32       8           8
3      right, lower              48       12          12
4      bottom, right corner      14       7           0
6      left, lower               48       12          12
7      left, upper               32       8           8
8      bottom, left corner       13       6           0
====== ========================= ======== =========== ===========

The facts that the plan rests on were checked in the database as listed
below.

=================== ===============================================================
Fact                Database evidence
=================== ===============================================================
LVDS outputs        ``OUTPUT_LVDS`` is an option of ``PIOA.BASE_TYPE`` only in the
                    left and right PIC tiles (``PICL0``, ``PICL1``, ``PICR0``,
                    ``PICR1`` and their DQS variants). ``PIOC`` offers only the
                    emulated ``OUTPUT_LVDS25E``. True LVDS outputs therefore exist
                    only on the A/B pairs of banks 2, 3, 6 and 7, 20 pairs per
                    side and 40 in all.
LVDS inputs         ``INPUT_LVDS`` exists for ``PIOA`` and ``PIOC`` of the left and
                    right tiles only. The top tiles (``PIOT``, ``PICT``) offer only
                    ``OUTPUT_LVDS25E`` and the bottom tiles (``PICB``,
                    ``EFB*_PICB*``, ``SPICB0``) only LVCMOS types. LVDS inputs are
                    therefore allowed on A/B and C/D pairs of banks 2, 3, 6 and 7.
LLC PLL input       ``LLC_GPLL0T_IN`` and ``LLC_GPLL0C_IN`` are W2 and W3, PIO C/D
                    of row 92 in bank 6. The pair accepts ``INPUT_LVDS``, so
                    ``bc_clk`` is placed there.
``PCLKT2_0``        N21 (complement N22), PIO C/D of row 44 in bank 2.
``PCLKT0_0``        A12 (complement A13), column 65 in bank 0.
Top PCLK pins       ``PCLKT0_1`` (E11), ``PCLKT1_0`` (D13) and ``PCLKT1_1`` (E13)
                    are free. ``rgmii_rxc`` takes ``PCLKT1_0``.
Top PCLK to PLL     In the routing graph of nextpnr-ecp5 0.11, built from the same
                    database, the pad of ``PCLKT0_0`` drives ``JREFCLK0_6`` and
                    ``JREFCLK1_6`` of the upper left PLL (X1/Y4) and that of
                    ``PCLKT1_0`` the same inputs of the upper right PLL
                    (X125/Y4). No other PLL has a dedicated route from either
                    pin, so ``eth_osc`` is the reference of the upper left PLL
                    and ``rgmii_rxc`` that of the upper right one.
Bottom edge         Row 95 bonds 27 pins: bank 8 in columns 4 to 18 (13 pins,
                    each with a sysCONFIG function) and bank 4 in columns 107 to
                    121 (14 pins).
I/O registers       Every bonded PIO has ``IOLOGIC<x>.MODE`` with ``IREG_OREG``
                    except WRITEN (AD3), whose tile ``SPICB0`` holds PIO settings
                    only. ecppack stops with ``no word named
                    'IOLOGICA.DELAY.DEL_VALUE'`` when I/O logic is placed there.
Gearing             ``IDDRXN`` and ``ODDRXN`` (x2 gearing) exist for I/O logic A
                    and C of the left and right tiles. Top and bottom tiles offer
                    ``IDDRX1_ODDRX1`` only.
Termination         ``DIFFRESISTOR`` 100 exists for ``PIOA`` and ``PIOC`` of the
                    left and right tiles.
=================== ===============================================================

Two tool behaviours matter for the constraints. nextpnr accepts an LVDS output
on a C pin and writes ``PIOC.BASE_TYPE OUTPUT_LVDS``, and ecppack then stops
with ``cannot set OUTPUT_LVDS``. nextpnr ignores ``DRIVE`` on any pin that is
not at 3.3 V, with the warning ``Trellis limitation: DRIVE can only be set on
3V3 IO pins``. The checker therefore rejects both.

3. Bank plan
============

The use of each bank is shown below. A differential pair counts two pins.

====== ====== ====== ====== ======= =========================================================
Bank   Bonded Used   Free   VCCIO   Function
====== ====== ====== ====== ======= =========================================================
0      32     4      28     2.5 V   ``eth_osc`` on ``PCLKT0_0``, MDC, MDIO, PHY reset
1      40     12     28     2.5 V   RGMII, ``rgmii_rxc`` on ``PCLKT1_0``
2      32     32     0      2.5 V   8 output pairs (A/B): ``seg_out``, ``seg_clk``.
                                    5 input pairs (C/D): ``sector_in``, ``sector_clk`` on
                                    ``PCLKT2_0``. 6 SRAM address bits
3      48     48     0      2.5 V   SRAM device 0, SRAM control, 3 address bits
4      14     14     0      2.5 V   SRAM byte 7, ``sram_clk[1]``, 3 address bits
6      48     48     0      2.5 V   4 output pairs (A/B) and 4 input pairs (C/D) of the
                                    links 8 to 11, ``bc_clk`` on the LLC PLL input (C/D),
                                    SRAM bytes 4 to 6
7      32     32     0      2.5 V   8 output pairs (A/B) and 8 input pairs (C/D) of the
                                    links 0 to 7
8      13     8      5      2.5 V   8 SRAM address bits on dual-purpose pins,
                                    configuration flash
All    259    198    61
====== ====== ====== ====== ======= =========================================================

The differential ports take 38 pairs, 76 pins. The 20 output pairs
(``replay_out`` 12, ``seg_out`` 7, ``seg_clk`` 1) are all on A/B pairs and use
20 of the 40 true LVDS output pairs. The 18 input pairs (``hit_in`` 12,
``sector_in`` 4, ``sector_clk``, ``bc_clk``) are all on C/D pairs. The SRAM
takes 106 single-ended pins and the PHY 16, so 76 + 106 + 16 = 198 pins are
used and 61 are free: 28 in bank 0, 28 in bank 1 and 5 in bank 8.

Hit link ``k`` and replay link ``k`` share one PIO group, the input on C/D
and the output on A/B, so a replay cable mirrors its hit cable pin for pin.
Links 0 to 7 are in bank 7 (rows 11 to 44) and links 8 to 11 in the upper
half of bank 6 (rows 47 to 56).

4. Clock pins
=============

Each clock input is placed on a dedicated clock pin as listed below.

================ ========= ====== ======================= =========== ==========================
Port             Pin       Bank   Function                Frequency   Use
================ ========= ====== ======================= =========== ==========================
``bc_clk``       W2/W3     6      ``LLC_GPLL0T_IN``       40 MHz      reference of the left PLL
``sector_clk``   N21/N22   2      ``PCLKT2_0``            160 MHz     sector-lane edge clock
``eth_osc``      A12       0      ``PCLKT0_0``            125 MHz     Ethernet PLL reference
``rgmii_rxc``    D13       1      ``PCLKT1_0``            125 MHz     receive PLL reference
================ ========= ====== ======================= =========== ==========================

The complement pins of the two single-ended clocks (A13 and D14) are the B
pins of their groups. D14 carries ``rgmii_rx_ctl``, and A13 is left free.

5. Pin tables
=============

The pins of each port bit are listed below. For a differential port the
true pin is given first and its complement after the slash. The PIO name
gives the edge (``PL`` left, ``PR`` right, ``PT`` top, ``PB`` bottom), the row
or column in the database grid, and the PIO letter. The function column holds
the database function of the true pin.

5.1 Crossing clock and links
----------------------------

The crossing clock, the hit links and the replay links are placed as follows.

================== ===== ==== ======= ======== =============
Port               Pin   Bank PIO     I/O type Function
================== ===== ==== ======= ======== =============
``bc_clk``         W2/W3 6    PL92C/D LVDS     LLC_GPLL0T_IN
``hit_in[0]``      C4/C3 7    PL11C/D LVDS     -
``hit_in[1]``      B1/B3 7    PL14C/D LVDS     -
``hit_in[2]``      E3/D1 7    PL17C/D LVDS     -
``hit_in[3]``      E4/F3 7    PL20C/D LVDS     -
``hit_in[4]``      H5/H6 7    PL35C/D LVDS     VREF1_7
``hit_in[5]``      H4/L5 7    PL38C/D LVDS     -
``hit_in[6]``      M6/M4 7    PL41C/D LVDS     GR_PCLK7_0
``hit_in[7]``      N6/N5 7    PL44C/D LVDS     PCLKT7_0
``hit_in[8]``      H2/H1 6    PL47C/D LVDS     PCLKT6_0
``hit_in[9]``      K3/L3 6    PL50C/D LVDS     GR_PCLK6_1
``hit_in[10]``     K1/L1 6    PL53C/D LVDS     -
``hit_in[11]``     N3/M3 6    PL56C/D LVDS     -
``replay_out[0]``  C2/C1 7    PL11A/B LVDS     ULC_GPLL0T_IN
``replay_out[1]``  D4/D3 7    PL14A/B LVDS     -
``replay_out[2]``  D2/E1 7    PL17A/B LVDS     -
``replay_out[3]``  F2/F1 7    PL20A/B LVDS     -
``replay_out[4]``  F5/F4 7    PL35A/B LVDS     -
``replay_out[5]``  J6/K6 7    PL38A/B LVDS     -
``replay_out[6]``  K5/J4 7    PL41A/B LVDS     GR_PCLK7_1
``replay_out[7]``  K4/L4 7    PL44A/B LVDS     PCLKT7_1
``replay_out[8]``  H3/J3 6    PL47A/B LVDS     PCLKT6_1
``replay_out[9]``  K2/J1 6    PL50A/B LVDS     GR_PCLK6_0
``replay_out[10]`` L2/M1 6    PL53A/B LVDS     -
``replay_out[11]`` N1/N2 6    PL56A/B LVDS     -
================== ===== ==== ======= ======== =============

5.2 Sector link and segment output
----------------------------------

The sector link and the segment output are placed as follows.

================ ======= ==== ======= ======== =============
Port             Pin     Bank PIO     I/O type Function
================ ======= ==== ======= ======== =============
``sector_clk``   N21/N22 2    PR44C/D LVDS     PCLKT2_0
``sector_in[0]`` C23/C24 2    PR11C/D LVDS     -
``sector_in[1]`` B26/B24 2    PR14C/D LVDS     -
``sector_in[2]`` E24/D26 2    PR17C/D LVDS     -
``sector_in[3]`` E23/F24 2    PR20C/D LVDS     -
``seg_out[0]``   C25/C26 2    PR11A/B LVDS     URC_GPLL0T_IN
``seg_out[1]``   D23/D24 2    PR14A/B LVDS     -
``seg_out[2]``   D25/E26 2    PR17A/B LVDS     -
``seg_out[3]``   F25/F26 2    PR20A/B LVDS     -
``seg_out[4]``   F22/F23 2    PR35A/B LVDS     -
``seg_out[5]``   J21/K21 2    PR38A/B LVDS     -
``seg_out[6]``   K22/J23 2    PR41A/B LVDS     GR_PCLK2_1
``seg_clk``      K23/L23 2    PR44A/B LVDS     PCLKT2_1
================ ======= ==== ======= ======== =============

5.3 SRAM
--------

The SRAM bus is placed as follows, in the order of the banks in section 6.

================= ==== ==== ====== ======== =============
Port              Pin  Bank PIO    I/O type Function
================= ==== ==== ====== ======== =============
``sram_addr[0]``  V24  3    PR92A  LVCMOS25 -
``sram_addr[1]``  W26  3    PR92B  LVCMOS25 -
``sram_addr[2]``  W25  3    PR92C  LVCMOS25 LRC_GPLL0T_IN
``sram_ce_n``     W24  3    PR92D  LVCMOS25 LRC_GPLL0C_IN
``sram_we_n``     V26  3    PR89A  LVCMOS25 -
``sram_adv``      U25  3    PR89B  LVCMOS25 -
``sram_oe_n``     U26  3    PR89C  LVCMOS25 -
``sram_clk[0]``   T26  3    PR89D  LVCMOS25 -
``sram_dq[0]``    P25  3    PR86A  LVCMOS25 -
``sram_dq[1]``    P26  3    PR86B  LVCMOS25 -
``sram_dq[2]``    T25  3    PR86C  LVCMOS25 -
``sram_dq[3]``    R26  3    PR86D  LVCMOS25 -
``sram_dq[4]``    T24  3    PR83A  LVCMOS25 -
``sram_dq[5]``    U24  3    PR83B  LVCMOS25 -
``sram_dq[6]``    R24  3    PR83C  LVCMOS25 -
``sram_dq[7]``    P24  3    PR83D  LVCMOS25 -
``sram_dq[8]``    W23  3    PR80A  LVCMOS25 -
``sram_bw_n[0]``  V21  3    PR80B  LVCMOS25 -
``sram_dq[9]``    W22  3    PR80C  LVCMOS25 -
``sram_dq[10]``   W21  3    PR80D  LVCMOS25 -
``sram_dq[11]``   V23  3    PR77A  LVCMOS25 -
``sram_dq[12]``   U22  3    PR77B  LVCMOS25 -
``sram_dq[13]``   U21  3    PR77C  LVCMOS25 -
``sram_dq[14]``   U23  3    PR77D  LVCMOS25 -
``sram_dq[15]``   R23  3    PR74A  LVCMOS25 -
``sram_dq[16]``   T22  3    PR74B  LVCMOS25 -
``sram_dq[17]``   R21  3    PR74C  LVCMOS25 -
``sram_bw_n[1]``  T23  3    PR74D  LVCMOS25 -
``sram_dq[18]``   P23  3    PR71A  LVCMOS25 -
``sram_dq[19]``   P22  3    PR71B  LVCMOS25 -
``sram_dq[20]``   P21  3    PR71C  LVCMOS25 -
``sram_dq[21]``   N23  3    PR71D  LVCMOS25 -
``sram_dq[22]``   N26  3    PR56A  LVCMOS25 -
``sram_dq[23]``   N25  3    PR56B  LVCMOS25 VREF1_3
``sram_dq[24]``   N24  3    PR56C  LVCMOS25 -
``sram_dq[25]``   M24  3    PR56D  LVCMOS25 -
``sram_dq[26]``   L25  3    PR53A  LVCMOS25 -
``sram_bw_n[2]``  M26  3    PR53B  LVCMOS25 -
``sram_dq[27]``   K26  3    PR53C  LVCMOS25 -
``sram_dq[28]``   L26  3    PR53D  LVCMOS25 -
``sram_dq[29]``   K25  3    PR50A  LVCMOS25 GR_PCLK3_0
``sram_dq[30]``   J26  3    PR50B  LVCMOS25 -
``sram_dq[31]``   K24  3    PR50C  LVCMOS25 GR_PCLK3_1
``sram_dq[32]``   L24  3    PR50D  LVCMOS25 -
``sram_dq[33]``   H24  3    PR47A  LVCMOS25 PCLKT3_1
``sram_dq[34]``   J24  3    PR47B  LVCMOS25 PCLKC3_1
``sram_dq[35]``   H25  3    PR47C  LVCMOS25 PCLKT3_0
``sram_bw_n[3]``  H26  3    PR47D  LVCMOS25 PCLKC3_0
``sram_clk[1]``   AB26 4    PB121A LVCMOS25 -
``sram_addr[3]``  AA26 4    PB121B LVCMOS25 -
``sram_addr[4]``  AD26 4    PB119A LVCMOS25 -
``sram_addr[5]``  AC26 4    PB119B LVCMOS25 -
``sram_dq[63]``   AF25 4    PB116A LVCMOS25 -
``sram_dq[64]``   AE26 4    PB116B LVCMOS25 -
``sram_dq[65]``   AE25 4    PB114A LVCMOS25 -
``sram_dq[66]``   AD25 4    PB114B LVCMOS25 -
``sram_dq[67]``   AB25 4    PB112A LVCMOS25 -
``sram_dq[68]``   AA25 4    PB112B LVCMOS25 -
``sram_dq[69]``   AB24 4    PB110A LVCMOS25 -
``sram_dq[70]``   AA24 4    PB110B LVCMOS25 -
``sram_dq[71]``   AA22 4    PB107A LVCMOS25 -
``sram_bw_n[7]``  AA23 4    PB107B LVCMOS25 -
``sram_dq[36]``   V3   6    PL92A  LVCMOS25 -
``sram_dq[37]``   W1   6    PL92B  LVCMOS25 -
``sram_dq[38]``   V1   6    PL89A  LVCMOS25 -
``sram_dq[39]``   U2   6    PL89B  LVCMOS25 -
``sram_dq[40]``   U1   6    PL89C  LVCMOS25 -
``sram_dq[41]``   T1   6    PL89D  LVCMOS25 -
``sram_dq[42]``   P2   6    PL86A  LVCMOS25 -
``sram_dq[43]``   P1   6    PL86B  LVCMOS25 -
``sram_dq[44]``   T2   6    PL86C  LVCMOS25 -
``sram_bw_n[4]``  R1   6    PL86D  LVCMOS25 -
``sram_dq[45]``   T3   6    PL83A  LVCMOS25 -
``sram_dq[46]``   U3   6    PL83B  LVCMOS25 -
``sram_dq[47]``   R3   6    PL83C  LVCMOS25 -
``sram_dq[48]``   P3   6    PL83D  LVCMOS25 -
``sram_dq[49]``   W4   6    PL80A  LVCMOS25 -
``sram_dq[50]``   V6   6    PL80B  LVCMOS25 -
``sram_dq[51]``   W5   6    PL80C  LVCMOS25 -
``sram_dq[52]``   W6   6    PL80D  LVCMOS25 -
``sram_dq[53]``   V4   6    PL77A  LVCMOS25 -
``sram_bw_n[5]``  U5   6    PL77B  LVCMOS25 -
``sram_dq[54]``   U6   6    PL77C  LVCMOS25 -
``sram_dq[55]``   U4   6    PL77D  LVCMOS25 -
``sram_dq[56]``   R4   6    PL74A  LVCMOS25 -
``sram_dq[57]``   T5   6    PL74B  LVCMOS25 -
``sram_dq[58]``   R6   6    PL74C  LVCMOS25 -
``sram_dq[59]``   T4   6    PL74D  LVCMOS25 -
``sram_dq[60]``   P4   6    PL71A  LVCMOS25 -
``sram_dq[61]``   P5   6    PL71B  LVCMOS25 -
``sram_dq[62]``   P6   6    PL71C  LVCMOS25 -
``sram_bw_n[6]``  N4   6    PL71D  LVCMOS25 -
``sram_addr[6]``  M21  2    PR41C  LVCMOS25 GR_PCLK2_0
``sram_addr[7]``  M23  2    PR41D  LVCMOS25 -
``sram_addr[8]``  H23  2    PR38C  LVCMOS25 -
``sram_addr[9]``  L22  2    PR38D  LVCMOS25 -
``sram_addr[10]`` H22  2    PR35C  LVCMOS25 VREF1_2
``sram_addr[11]`` H21  2    PR35D  LVCMOS25 -
``sram_addr[12]`` AA1  8    PB4A   LVCMOS25 D7/IO7
``sram_addr[13]`` AB1  8    PB4B   LVCMOS25 D6/IO6
``sram_addr[14]`` AC1  8    PB6A   LVCMOS25 D5/MISO2/IO5
``sram_addr[15]`` AD1  8    PB6B   LVCMOS25 D4/MOSI2/IO4
``sram_addr[16]`` AE1  8    PB9A   LVCMOS25 D3/IO3
``sram_addr[17]`` AB2  8    PB13A  LVCMOS25 SN/CSN
``sram_addr[18]`` AC2  8    PB13B  LVCMOS25 CS1N
``sram_addr[19]`` AB3  8    PB15B  LVCMOS25 DOUT/CSON
================= ==== ==== ====== ======== =============

5.4 Ethernet PHY
----------------

The oscillator and the PHY signals are placed as follows.

================ === ==== ===== ======== ==========
Port             Pin Bank PIO   I/O type Function
================ === ==== ===== ======== ==========
``eth_osc``      A12 0    PT65A LVCMOS25 PCLKT0_0
``rgmii_rxc``    D13 1    PT71A LVCMOS25 PCLKT1_0
``rgmii_rx_ctl`` D14 1    PT71B LVCMOS25 PCLKC1_0
``rgmii_rxd[0]`` C13 1    PT74A LVCMOS25 GR_PCLK1_0
``rgmii_rxd[1]`` C14 1    PT74B LVCMOS25 GR_PCLK1_1
``rgmii_rxd[2]`` B13 1    PT76A LVCMOS25 -
``rgmii_rxd[3]`` B14 1    PT76B LVCMOS25 -
``rgmii_txc``    A14 1    PT78A LVCMOS25 -
``rgmii_tx_ctl`` A15 1    PT78B LVCMOS25 -
``rgmii_txd[0]`` D16 1    PT80A LVCMOS25 -
``rgmii_txd[1]`` E16 1    PT80B LVCMOS25 -
``rgmii_txd[2]`` B16 1    PT83A LVCMOS25 -
``rgmii_txd[3]`` C16 1    PT83B LVCMOS25 -
``mdc``          A10 0    PT58A LVCMOS25 -
``mdio``         A11 0    PT58B LVCMOS25 -
``phy_reset_n``  C10 0    PT56A LVCMOS25 -
================ === ==== ===== ======== ==========

6. SRAM pins
============

6.1 Pin count
-------------

The two 1M x 36 SRAMs share address and control and have one clock each.
Byte ``k`` is ``sram_dq[9k+8:9k]`` with its write line ``sram_bw_n[k]``.
Device 0 holds bytes 0 to 3 (``sram_dq[35:0]``) and device 1 bytes 4 to 7.

========================================================== ======
Signals                                                    Pins
========================================================== ======
``sram_dq``                                                72
``sram_addr``                                              20
``sram_bw_n``                                              8
``sram_clk``                                               2
``sram_ce_n``, ``sram_we_n``, ``sram_adv``, ``sram_oe_n``  4
Total                                                      106
========================================================== ======

6.2 Why the bottom edge is not enough
-------------------------------------

The bottom edge of the package bonds only 27 pins. Bank 4 gives 14 of them.
The other 13 are the sysCONFIG pins of bank 8, of which five must stay with
the configuration flash (section 7). The bottom edge therefore holds at most
14 + 8 = 22 SRAM pins, and the other 84 come from the lower ends of the two
side edges and from the spare pins of bank 2.

The pins left for the SRAM in each bank follow from the link placement.

=========== ============================================================ ======
Bank        Arithmetic                                                   SRAM
=========== ============================================================ ======
4           14 bonded                                                    14
3           48 bonded, no link                                           48
6           48 - 4 output pairs - 4 input pairs - ``bc_clk`` pair        30
            = 48 - 8 - 8 - 2
2           32 - 8 output pairs - 5 input pairs = 32 - 16 - 10           6
8           13 - 4 flash pins - WRITEN                                   8
Total                                                                    106
=========== ============================================================ ======

The sum is exactly 106, so the plan has no spare SRAM pin on the lower half
of the die. The next free pins are on the top edge, in banks 0 and 1.

6.3 Grouping
------------

The signals are grouped so that each device keeps its byte lanes together
and the fastest-changing address bits sit next to the control pins.

======== ================================================================== ======
Bank     Signals                                                            Pins
======== ================================================================== ======
3        device 0: ``sram_dq[35:0]``, ``sram_bw_n[3:0]``, ``sram_clk[0]``.  48
         Control: ``sram_ce_n``, ``sram_we_n``, ``sram_adv``,
         ``sram_oe_n``. ``sram_addr[2:0]``
4        ``sram_clk[1]``, ``sram_addr[5:3]``, byte 7 (``sram_dq[71:63]``,   14
         ``sram_bw_n[7]``)
6        bytes 4 to 6 (``sram_dq[62:36]``, ``sram_bw_n[6:4]``)              30
2        ``sram_addr[11:6]`` on the C/D pairs of rows 35, 38 and 41         6
8        ``sram_addr[19:12]`` on dual-purpose pins                          8
======== ================================================================== ======

Device 1 is split between bank 6 on the left and bank 4 at the bottom right,
because the lower left holds only 30 pins. Its byte 7 and its clock leave
from bank 4, so the board flight times of device 1 differ by byte lane, and
the SRAM timing budget carries that difference. Every SRAM pin has an I/O
register, which the checker verifies.

7. Bank 8 and configuration
===========================

Bank 8 holds the sysCONFIG pins. The configuration flash boots the device in
single or dual SPI mode on the master SPI pins, and the remaining
dual-purpose pins carry SRAM address bits once the device has woken up.

============ ====== ============================ =====================================
Pin          PIO    Function                     Use
============ ====== ============================ =====================================
AA2          PB15A  HOLDN/DI/BUSY/CSSPIN/CEN     flash chip select
AE2          PB11B  D0/MOSI/IO0                  flash data 0
AD2          PB11A  D1/MISO/IO1                  flash data 1
AF2          PB9B   D2/IO2                       flash IO2, unused in single and dual
                                                 SPI
AD3          PB18A  WRITEN                       unused, no I/O register
AA1          PB4A   D7/IO7                       ``sram_addr[12]``
AB1          PB4B   D6/IO6                       ``sram_addr[13]``
AC1          PB6A   D5/MISO2/IO5                 ``sram_addr[14]``
AD1          PB6B   D4/MOSI2/IO4                 ``sram_addr[15]``
AE1          PB9A   D3/IO3                       ``sram_addr[16]``
AB2          PB13A  SN/CSN                       ``sram_addr[17]``
AC2          PB13B  CS1N                         ``sram_addr[18]``
AB3          PB15B  DOUT/CSON                    ``sram_addr[19]``
============ ====== ============================ =====================================

The flash clock leaves on the dedicated MCLK pin, which is not a user I/O.
WRITEN is not used for the SRAM because the database holds no I/O logic for
its tile, and a 120 MHz SRAM pin needs an output register. D3/IO3 takes its
place, which rules out quad SPI boot.

Only address bits are placed on dual-purpose pins. The SRAM never drives an
address pin, so configuration traffic on these pins cannot meet an SRAM
driver. Every user pin, including ``sram_clk``, ``sram_ce_n``, ``sram_we_n``
and ``sram_oe_n``, is high impedance until wake-up, so the SRAMs receive no
clock and no command while the configuration logic owns bank 8. No SRAM
enable, write line or clock is on a bank 8 pin.

The dual-purpose pins are released by the following constraint line.

::

    SYSCONFIG CONFIG_IOVOLTAGE=2.5 MASTER_SPI_PORT=DISABLE
              SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

``CONFIG_IOVOLTAGE=2.5`` sets VCCIO8 to 2.5 V (``BANK.VCCIO 2V5`` in the bank
8 reference tile), so the flash must operate at 2.5 V. With the three ports
disabled the configuration logic gives up the master SPI, slave SPI and
slave parallel pins after wake-up. This has the following consequences:

- the flash cannot be reached through the configuration port after wake-up,
  and the device reconfigures only through PROGRAMN, JTAG or a power cycle;
- the bitstream is packed for single SPI (default) or dual SPI
  (``ecppack --spimode dual-spi``), never quad SPI;
- the eight address bits on bank 8 are inside the 120 MHz SRAM timing budget
  like every other SRAM pin.

8. I/O settings
===============

The buffer settings are listed below. ``DRIVE`` is not set anywhere, because
Trellis applies it only to 3.3 V pins, so every LVCMOS25 output has the
default drive of the I/O type.

=============================== ========== ================================
Ports                           I/O type   Settings
=============================== ========== ================================
LVDS inputs                     LVDS       ``DIFFRESISTOR=100``
LVDS outputs                    LVDS       none
SRAM, RGMII transmit            LVCMOS25   ``SLEWRATE=FAST``
``mdc``, ``phy_reset_n``        LVCMOS25   ``SLEWRATE=SLOW``
``mdio``                        LVCMOS25   ``SLEWRATE=SLOW PULLMODE=UP``
other inputs                    LVCMOS25   none
=============================== ========== ================================

The LVDS inputs use the on-die 100 ohm termination. This assumes that the
board has no external termination at the receivers, a figure to confirm
against the board schematic.

9. Check
========

The checker reads the LPF, the port list and the device database.

::

    python3 scripts/check_pins.py constraints/boulia_sf.lpf

The port list is taken from ``rtl/boulia_sf_top.sv`` when it exists, and the
LVDS ports from the port table of the interface specification. When both
exist, the two port lists must agree in names, widths and directions. The
checker exits with a non-zero status and names each fault unless all of the
following hold:

- every LPF command is parsed, and every port bit has exactly one ``LOCATE``
  and exactly one ``IOBUF`` with ``IO_TYPE`` ``LVDS`` or ``LVCMOS25``,
  matching the port list;
- every port bit has the pin and I/O type of the tables of section 5, and
  their bank, complement and function columns agree with the database;
- no pin is used twice, counting the complement pin of each pair;
- every LVDS port is on the true pin of its pair, every LVDS output on a PIO
  whose tiles offer ``OUTPUT_LVDS`` in banks 2, 3, 6 or 7, and every LVDS
  input on a PIO whose tiles offer ``INPUT_LVDS`` in those banks;
- every port is in the banks that section 3 gives its interface;
- the four clocks are on the pins of section 4 with their ``FREQUENCY``
  lines;
- only SRAM address bits are on bank 8, none on the flash pins, and the
  ``SYSCONFIG`` line releases the dual-purpose pins;
- every SRAM pin has an I/O register;
- no ``DRIVE`` is set.

It prints the bank table of section 3 from the constraints. Every fault
that the project's fault operators can plant in the constraints (a pin moved
to the next ball, an LVDS port made LVCMOS25, a clock frequency halved, 202
copies in all) makes it fail. A copy of the
constraints with ``replay_out[0]`` and ``hit_in[0]`` swapped, which puts an
LVDS output on PIO C, fails with the message ``LVDS output on C4 (bank 7,
PIO C), which has no true LVDS driver``.

10. Status
==========

The pinout is frozen. The boards are fabricated with it, so timing must close
without moving a pin, and a change of ``constraints/boulia_sf.lpf`` that moves
a pin or changes an I/O type is a board change.
