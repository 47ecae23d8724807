.. ============================================================================
.. interface.rst
.. Link formats, internal buses, registers and tables
.. ============================================================================

=====================================
Boulia-SF Segment Finder: Interfaces
=====================================

1. Conventions
==============

A crossing is one period of the 40 MHz bunch-crossing clock (25 ns). The core
clock runs at 80 MHz, so a crossing holds two core cycles, phase 0 and phase 1.
All crossing numbers are 12 bits wide and wrap modulo 4096. Fields are listed
most significant bit first, and every serial line sends the most significant
bit first. Signed fields are two's complement.

Lengths use the following units throughout.

=========== ============================== =====================================
Name        Unit                           Used for
=========== ============================== =====================================
``u64``     1/64 mm (15.625 um)            tube position y, intercepts, residuals
``u32``     1/32 mm                        drift radius r
``q4``      1/4 mm                         layer height z in the intercept
``mm``      1 mm                           layer height z in the fit
``fine``    1/32 crossing (0.78125 ns)     leading-edge and drift time
``S2.14``   2^-14                          slope m, signed 16 bits
``U2.14``   2^-14                          sqrt(1 + m^2), unsigned 16 bits
=========== ============================== =====================================

Every right shift of a signed quantity written ``>>>`` is arithmetic, which
rounds towards minus infinity. No other rounding is used anywhere.

2. Hit link
===========

2.1 Hit word
------------

The front end sends one 32-bit hit word for every hit.

======= ========= ===========================================================
Bits    Field     Meaning
======= ========= ===========================================================
31:23   tube      tube number within the chamber, 0 to 511
22:11   le_bx     leading-edge crossing, front-end crossing count
10:6    le_fine   leading-edge time within the crossing, in ``fine``
5:0     width     pulse width in units of 4 ``fine``, saturated at 63
======= ========= ===========================================================

2.2 Frame
---------

Each link is one LVDS pair at 320 Mb/s, eight bits per crossing. A frame is
34 bits: a 2-bit sync header followed by a 32-bit payload.

======== ================ =======================================================
Header   Frame            Payload
======== ================ =======================================================
``01``   hit              the hit word
``10``   control          ``[31:28]`` type, ``[27:16]`` front-end crossing count
                          at the first header bit, ``[15:0]`` CRC-16
``00``   invalid          counted as a header error
``11``   invalid          counted as a header error
======== ================ =======================================================

Control types are 0 (idle) and 1 (training). Other types are treated as idle
and are not counted.

The payload, and never the header, is scrambled with the self-synchronous
scrambler 1 + x^39 + x^58. The scrambler state runs continuously over the
payload bits of every frame in transmission order: each transmitted payload
bit is the data bit XOR the transmitted payload bits 39 and 58 places earlier.

The CRC-16 of a control frame uses the polynomial 0x1021 with an initial value
of 0xFFFF, no reflection and no final XOR. It is taken over the unscrambled
payloads of the hit frames sent since the previous control frame, each payload
most significant bit first. With no hit frame in between it is 0xFFFF. A CRC
mismatch is counted per link and the hits are still used.

A frame takes 106.25 ns (4.25 crossings), so the link carries at most 9.41
million frames a second. At the link limit of 8 million hits a second the line
is 85% busy with hit frames.

2.3 Lock
--------

The receiver searches the 34 bit positions for the frame boundary. It locks
after 64 consecutive frames with a valid header. It loses lock when 16 of the
headers in one block of 64 frames are invalid, the blocks following each
other from the lock. The frames received while a training window moves the
delay, and the first frame after its return, are left out of the blocks.
While unlocked it delivers no hits. A frame that ends while a training window
moves the delay is never delivered as a hit, nor is a frame that ends while
the delay is reloaded or the frame pointer slips, or in the two frames after.
Lock,
header errors, CRC errors and bit slips are counted per link.

2.4 Training window
-------------------

Once per orbit the front end sends only training frames for a register-set
number of crossings (``TRAIN_LEN``, recommended 48) starting a register-set
number of crossings after the orbit marker (``TRAIN_START``). It discards hits
whose leading edge falls inside the window. The receiver moves its input delay
and makes bit slips only while training frames are received. With
``TRAIN_LEN = 0`` the window is disabled and the phase is trained only at lock.

3. Sector link
==============

3.1 Sector word
---------------

The fast trigger sends one 32-bit sector word per crossing.

======= ========= ===========================================================
Bits    Field     Meaning
======= ========= ===========================================================
31:30   type      0 idle, 1 candidate, 2 resynchronization, 3 reserved
29:22   tag       sender crossing number, low 8 bits
21:14   region    candidate region, 0 to 255
13:8    curv      signed charge over pT code, -32 to 31
7:0     crc       CRC-8 over bits 31:8
======= ========= ===========================================================

The CRC-8 uses the polynomial 0x07 with an initial value of 0x00, no
reflection and no final XOR, over bits 31:8 most significant bit first.

An idle word carries ``region = ~tag`` and ``curv = -22`` (``101010``). A
lane byte of all zeros or all ones reads the same one bit off, so the word
could be aligned wrongly and still pass the CRC. The receiver therefore counts
a word towards alignment only when every lane byte holds both a 0 and a 1,
which the idle word gives for all but a few tags. The receiver ignores the
region and curvature of an idle word.

3.2 Lanes
---------

The word is sent on four LVDS lanes at 320 Mb/s with a 160 MHz forwarded clock
(both edges used). Lane k carries bits ``[31-8k : 24-8k]`` of the word, most
significant bit first, eight bits per crossing. Each lane may lead or lag
lane 0 by at most one bit at the pins. Word and lane alignment are found by
CRC delineation on idle words.

3.3 Receiver rules
------------------

============================ ===============================================
Word received                Result at crossing A + L
============================ ===============================================
idle, CRC good               idle frame
candidate, CRC good          candidate frame (processed, or unprocessed)
resynchronization, CRC good  idle frame; offset loaded (section 6.3)
reserved type, CRC good      unprocessed frame, counted
CRC error                    unprocessed frame with the expected tag, counted
none, or link not aligned    unprocessed frame with the expected tag, counted
                             in ``SECTOR_UNLOCKED``
============================ ===============================================

The receiver writes each word into its crossing FIFO 13 to 17 bit times
after the word's first bit on lane 0 reaches the pins, and reads it in phase
0 of crossing A + 4. An aligned link is lost on any of the following, which
cover a forwarded clock that stops or loses edges:

- the word of crossing A is not in the FIFO when it is read,
- no word is written for three core cycles,
- a word is written at a phase (``SECTOR_PHASE``) 4 eighths from the phase
  measured when the link started,
- the words of three consecutive crossings have a CRC error.

From the crossing after the loss, and in the crossing of a word not in the
FIFO, the link counts as not aligned. ``CLOCK_STATUS`` bit 3 then reads 0
until the receiver has aligned again on idle words, as after a reset of the
sector domain, and words are answered at latency L again. On a clean stream
of idle words this takes at most 2,010 crossings from the loss, from the end
of a reset of the sector domain or from the return of the forwarded clock
when the point 1.6 ns before each forwarded-clock edge, where the first
search tap samples, lies outside the spread of every lane's bit edges,
jitter included. At any other clock phase it takes at most 10,380 crossings,
provided that the bit edges of each lane, jitter and the input register's
setup and hold window included, spread over less than 625 ps at the pins
(specification 12.4).
The third of three words with a CRC error is still answered and counted as a
CRC error.

The expected tag of crossing A is the tag of the last word with a good CRC
plus the number of crossings since it, modulo 256. Before the first good word
it is the low 8 bits of A. The expected tag is state of the core domain, so a
reset of the core domain starts it again from the low 8 bits of A. A good word whose tag differs from the expected tag
is counted as a slip.

4. Segment output
=================

4.1 Frame
---------

One 84-bit frame is sent per crossing.

======== ========= ============================================================
Bits     Field     Meaning
======== ========= ============================================================
83       valid     1 for a candidate frame, 0 for an idle frame
82       processed 1 when a thread processed the candidate
81:74    tag       candidate frame: the sector word's tag (or expected tag);
                   idle frame: the expected tag of the crossing it answers
73:52    seg0      inner station segment
51:30    seg1      middle station segment
29:8     seg2      outer station segment
7:0      crc       CRC-8, polynomial 0x07, initial 0x00, over bits 83:8
======== ========= ============================================================

Each segment is 22 bits. A segment with a hit count below 3 is empty and has
position and angle zero. Unprocessed and idle frames carry three empty
segments with hit count zero.

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
21:12   position  signed, 1/16 mm, relative to the road centre b0, saturated
11:5    angle     signed, 1/512 slope units, relative to the seed slope m,
                  saturated
4:1     hits      number of hits in the fit, 0 to 8
0       pass      1 when the fit chi-square passed its cut
======= ========= ============================================================

4.2 Lanes
---------

Seven lanes at 480 Mb/s carry 12 bits each per crossing. Lane k carries frame
bits ``[83-12k : 72-12k]`` most significant bit first. The forwarded clock lane
sends ``111111000000`` with every frame, its first bit aligned with the first
bit of the frame. Frames are sent whole. A crossing without a frame, in a reset
of the output domain or after a new ``OUTPUT_DELAY`` (specification 12.3 and
13.1), sends zeros on every lane, the clock lane included.

5. Latency
==========

A word whose first bit reaches the sector-lane pins at or after the
``SECTOR_DELAY`` point of crossing X and before that point of crossing X + 1
is answered by a frame whose first bit leaves the segment-lane pins in
crossing X + L.
``L`` is the latency register, 41 to 60 crossings, default 60. Inside the board
the word is numbered by its capture crossing A = X, the local count of the
pin crossing, and reaches the seed manager in crossing A + 4.

6. Internal buses
=================

All internal buses below are in the core clock domain.

6.1 Crossing timing
-------------------

=============== ====== ========================================================
Signal          Width  Meaning
=============== ====== ========================================================
``bx_count``    12     free-running crossing count, +1 every crossing
``bx_phase``    1      0 in the first core cycle of a crossing, 1 in the second
=============== ====== ========================================================

The count starts at zero when the core domain leaves reset and is never
loaded by any command.

6.2 Decoded hit (calibration to station store)
----------------------------------------------

Calibration maps each hit with the link's tube-map and t0 table (section 7.2).
The corrected time is ``tc = {le_bx, le_fine} - t0`` modulo 2^17. Its crossing
part, shifted to the local numbering, is the hit's slot:
``slot = tc[16:5] + LINK_OFFSET[link] + RS_OFFSET`` modulo 4096. A hit takes
``LINK_OFFSET`` and ``RS_OFFSET`` as they stand in the cycle it is presented
to the store.

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
40:39   chamber   link number within the station, 0 to 3
38:36   layer     layer, 0 to 7
35:17   y         tube position, unsigned 19 bits, ``u64``
16:5    slot      slot crossing, local numbering
4:0     fine      corrected time within the slot, ``fine``
======= ========= ============================================================

A hit whose tube is marked absent in the tube map is dropped and counted.

6.3 Station store and ring entry
--------------------------------

A station store accepts at most one hit per core cycle. Hits of the four links
that reach the store input in the same cycle are written in link order, the
others waiting in a two-deep queue per link. For a hit that enters the store in
crossing ``a`` (local count) with slot ``s``, let ``d = (a - s)`` as a signed
12-bit number. The hit is stored if ``-8 <= d < CLOSE``, counted as late if
``d >= CLOSE`` and counted as early otherwise. A slot holds at most 8 hits in
arrival order. Further hits are counted and dropped.

Slot ``s`` closes at the start of crossing ``s + CLOSE``. In the next crossing,
``s + CLOSE + 1``, its hits are broadcast in slot order, four per core cycle, to the four finders of
the station, each of which appends them to its hit ring. A ring entry is 36
bits.

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
35      unused    zero
34:33   chamber   link number within the station
32:30   layer     layer
29:11   y         tube position, ``u64``
10:5    slot      slot crossing, low 6 bits
4:0     fine      corrected time, ``fine``
======= ========= ============================================================

6.4 Seed (seed manager to finder)
---------------------------------

=============== ====== ========================================================
Field           Width  Meaning
=============== ====== ========================================================
``window``      12     first crossing of the drift window, N = A - K
``b0[s]``       20     road centre, signed, ``u64``, per station s
``m[s]``        16     seed slope, ``S2.14``, per station
``root[s]``     16     sqrt(1 + m^2), ``U2.14``, per station
=============== ====== ========================================================

6.5 Finder result
-----------------

Each finder gives one 22-bit segment (section 4.1) per candidate, valid from
cycle 64 after its start until its next result.

7. Registers and tables
=======================

7.1 Processing registers
------------------------

The processing registers are listed below. They are written only in the
configure state. Their reset values are the defaults for an installation
without a host, so the board runs with them straight from reset.

================= ====== ========= ============================================
Register          Width  Reset     Meaning
================= ====== ========= ============================================
``LATENCY``       6      60        L, crossings, 41 to 60
``WINDOW_OFS``    6      40        K, capture crossing minus window start
``CLOSE``         6      32        slot close delay, crossings
``MAX_REMOVE``    2      2         removals per fit, 0 to 2
``RS_DELAY``      12     0         offset loaded on resynchronization
``LINK_OFFSET``   12     0         per link, 12 registers
``TRAIN_START``   12     0         training window start after orbit marker
``TRAIN_LEN``     7      0         training window length, 0 disables
``RUN``           1      1         1 running, 0 configure
================= ====== ========= ============================================

The latency schedule needs ``CLOSE <= K + L - 68``, so that the last slot of a
window is closed and broadcast before its thread starts (specification,
section on the schedule). The register bridge refuses a set of values that
breaks it.

7.2 Tables
----------

Every table has a default content, generated by ``scripts/gen_tables.py`` into
``tables/`` and loaded into the block RAMs at configuration. The host can
overwrite them in the configure state.

================= ========= ========== ============================================
Table             Entries   Width      Content
================= ========= ========== ============================================
tube map          12 x 512  32         ``[31]`` present, ``[30:28]`` layer,
                                       ``[27:9]`` y (``u64``), ``[8:0]`` t0
                                       (``fine``), in ``tubemap_<link>.hex``
r-t               3 x 2048  9          address ``{chamber, td[9:1]}``, radius
                                       ``u32``, in ``rt_<station>.hex``
layer height      3 x 8     12         ``zq``, signed, ``q4``, in ``z.hex``
fit inverse       3 x 256   18         ``min(floor(2^28 / D(mask)), 2^18 - 1)``,
                                       0 when fewer than 3 layers, in
                                       ``inv_<station>.hex``
chi-square cut    3 x 9     24         cut by hit count, ``u64^2``, in ``chi2.hex``
road              3 x 256   60         ``pos0`` 20, ``dpos`` 12, ``slope0`` 16,
                                       ``dslope`` 12 per region, in
                                       ``road_<station>.hex``
root              1024      16         sqrt(1 + m^2) by ``m[15:6]``, in
                                       ``root.hex``
================= ========= ========== ============================================

Each ``.hex`` file holds one entry per line in hexadecimal, address order,
readable by ``$readmemh``.

8. Receiver timing
==================

The receivers have fixed pipeline delays once locked, so the model can place
every hit and word in the right core cycle.

A hit link's frame is complete in the core cycle in which the input
deserializer delivers the 4-bit group holding the frame's last bit. Call that
cycle 0. The decoded hit is presented to the station store in cycle
``R_HIT = 16``. Its arrival crossing ``a`` for the accept rule is the crossing
of that cycle. The store writes at most one hit a cycle, lower link first, and
a hit waits in its link's two-deep queue until written. Arrival order in the
slot is write order.

Cycle 0 cannot be seen at the pins. Counted from the start of the frame's last
bit at the pin, the store takes the hit at the ``core_clk`` edge that ends
cycle ``R_HIT`` after

::

    t = t_s + t_g + 17 x 12.5 ns

``t_s`` runs from the start of the bit to the ``link_eclk`` edge that
samples it. Link-up gives each bit to the first edge at least 1.6 ns after
its start (specification, section 9.4), and the trained delay places the
bit centre at that edge, so at link-up ``t_s`` lies from 1.6 ns up to
4.725 ns. A bit that starts exactly 1.6 ns before an edge, within the jitter
of its edges, can be taken by either edge. A hunt that random data or a
disturbance has moved to tap 2 (specification, section 9.4) can give a bit
to an edge as early as 0.05 ns after its start. Once locked, the bit centre
drifts against the edges and the delay follows it, and in the drift runs of
the receiver the centre lay up to 49 taps (1.2 ns) past an end of the delay
range before a slip (specification, section 9.4). ``t_s`` then lies from
about 0.34 ns up to 5.95 ns. ``t_g`` runs from that edge to the next ``core_clk`` edge and is
3.125, 6.25, 9.375 or 12.5 ns, depending on where the frame falls in the
4-bit groups. ``t`` therefore lies between 217.2 and 229.7 ns (17.38 to
18.38 core cycles) at link-up from tap 64, from 215.7 ns after a hunt at tap
2, and between 216.0 and 231.0 ns (17.28 to 18.48 core cycles) while
tracking. With the bit edges 1.56 ns after a
``link_eclk`` edge the bit centre falls on an edge, and link-up takes the
next edge (eye centre near tap 125, ``t_s`` = 4.69 ns), so over the four group
positions ``t`` averages 225.0 ns (18.0 core cycles). These figures are
those of the simulation models, which have no input buffer delay.

The sector word captured from the crossing X at the pins is presented to the
seed manager in phase 0 of crossing X + 4. Its capture crossing is A = X.

9. Top-level ports
==================

The top-level module ``boulia_sf_top`` has the ports below. Each LVDS pair is
one port, placed on its true pin with ``IO_TYPE=LVDS``. Every other port is
LVCMOS25.

================== ======= ====== ===========================================
Port               Width   Dir    Use
================== ======= ====== ===========================================
``bc_clk``         1       in     40 MHz crossing clock, LVDS
``hit_in``         12      in     hit links, LVDS
``replay_out``     12      out    replay links, LVDS
``sector_clk``     1       in     sector forwarded clock, 160 MHz, LVDS
``sector_in``      4       in     sector lanes, LVDS
``seg_out``        7       out    segment lanes, LVDS
``seg_clk``        1       out    segment frame clock, LVDS
``sram_clk``       2       out    SRAM clocks, one per device
``sram_addr``      20      out    shared address
``sram_dq``        72      inout  data, device 0 on bits 35:0
``sram_bw_n``      8       out    byte writes, four per device
``sram_ce_n``      1       out    chip enable
``sram_we_n``      1       out    write enable
``sram_adv``       1       out    advance and load
``sram_oe_n``      1       out    output enable
``eth_osc``        1       in     125 MHz local oscillator
``rgmii_txc``      1       out    RGMII transmit clock
``rgmii_txd``      4       out    RGMII transmit data
``rgmii_tx_ctl``   1       out    RGMII transmit control
``rgmii_rxc``      1       in     RGMII receive clock
``rgmii_rxd``      4       in     RGMII receive data
``rgmii_rx_ctl``   1       in     RGMII receive control
``mdc``            1       out    PHY management clock
``mdio``           1       inout  PHY management data
``phy_reset_n``    1       out    PHY reset, low 10 ms after Ethernet lock
================== ======= ====== ===========================================

The SRAM uses 106 pins, the PHY 16, and the 38 LVDS pairs 76, 198 in all.

``rgmii_rxd`` and ``rgmii_rx_ctl`` are sampled without an input delay by
input registers on a 250 MHz clock of the receive PLL, whose reference is
``rgmii_rxc``, 2.25 ns and 6.25 ns after each rising edge of ``rgmii_rxc`` at
the pins. ``rgmii_txc`` is ``eth_clk90``, 1.75 ns after the data, so the PHY
must add no transmit delay. MDIO is not used (``mdc`` is held low and
``mdio`` is never driven), so the PHY's straps must select RGMII at
1000 Mb/s and no delay of its receive clock. At another rate the receive PLL
does not lock and no frame is received. The RGMII timing budget gives the
margins of both directions and shows that a PHY delaying its receive clock
cannot be sampled.

10. Training window
===================

The rules below fix where the front ends place the training window of
section 2.4 and what the board does with it. The window is set up in the front
ends, and ``TRAIN_START`` and ``TRAIN_LEN`` hold the same values in the board.

- The orbit is 3564 crossings. The board's orbit marker is the crossing in
  which a resynchronization word is captured and every 3564th crossing after
  it. The sector logic is assumed to send the resynchronization word in orbit
  crossing 0.
- The window opens no earlier than ``31 + CLOSE`` crossings after the last
  filled bunch of the orbit, so that every slot of the last bunch's drift
  windows has closed before a queued hit is held back.
- The window closes before the first filled bunch of the next orbit, so
  ``31 + CLOSE + TRAIN_LEN`` must not exceed the abort gap. With the assumed
  gap of 119 empty crossings, ``CLOSE = 32`` and ``TRAIN_LEN = 48`` this is
  111 crossings, which leaves 8.
- ``TRAIN_LEN = 0`` disables the window. This is the reset value, because the
  position depends on the filling scheme. The recommended length is 48.

The receiver moves its input delay and makes bit slips only while it receives
training frames, whether or not they fall inside the expected window. It
counts training frames per link, and separately those received outside the
expected window (section 11.6). The replay outputs send training frames in the
expected window of every orbit while replay to the links is enabled.

11. Register map
================

11.1 Address spaces
-------------------

Registers and tables share one space of 24-bit word addresses with 32-bit
data. Unused bits read as zero and are ignored on writes. The snapshot memory
is a separate space of 2^21 words of 36 bits. The control protocol carries
both (section 13).

The column "Writable" uses the run states of the specification: ``any``,
``configure`` (refused while running or draining), ``idle`` (refused while a
capture or replay is active) and ``none`` (read-only). A refused write leaves
the register unchanged and returns the status code given in the
specification.

11.2 Control and status
-----------------------

The control and status registers are listed below.

======== ===================== ===== ========== ========= ===================================
Address  Register              Width Reset      Writable  Meaning
======== ===================== ===== ========== ========= ===================================
0x000000 ``BOARD_ID``          32    0x42534631 none      identifies the image
0x000001 ``RUN_STATE``         2     2          none      0 configure, 1 draining, 2 running
0x000002 ``RESET_CTRL``        4     0          any       1 holds a domain in reset: bit 0
                                                          core, 1 SRAM, 2 output, 3 sector
0x000003 ``CLOCK_STATUS``      8     0          none      bit 0 left PLL lock, 1 right PLL
                                                          lock, 2 Ethernet PLL lock, 3 sector
                                                          link aligned and its clock running,
                                                          4 to 7 core, SRAM,
                                                          output and sector domains ready
0x000004 ``ALARM``             8     0          any       sticky, a 1 written clears a bit:
                                                          bit 0 sector phase guard, 1 output
                                                          phase guard, 2 left CLKDIVF or core
                                                          crossing phase, 3 right CLKDIVF, 4
                                                          reserved and always 0, 5 left PLL
                                                          lock lost, 6 capture overflow, 7
                                                          replay underrun
0x000005 ``COUNTER_CLEAR``     1     0          any       a 1 clears every counter of 11.6
======== ===================== ===== ========== ========= ===================================

11.3 Processing registers
-------------------------

The registers of section 7.1 have the addresses below. ``RUN`` is the one
processing register written outside the configure state. A 0 is accepted
while running and starts the drain, a 1 is accepted in the configure state,
and every ``RUN`` write is refused while draining.

======== ===================== ===== ========== ========= ===================================
Address  Register              Width Reset      Writable  Meaning
======== ===================== ===== ========== ========= ===================================
0x000010 ``LATENCY``           6     60         configure section 7.1
0x000011 ``WINDOW_OFS``        6     40         configure section 7.1
0x000012 ``CLOSE``             6     32         configure section 7.1
0x000013 ``MAX_REMOVE``        2     2          configure section 7.1
0x000014 ``RS_DELAY``          12    0          configure section 7.1
0x000015 ``TRAIN_START``       12    0          configure section 7.1 and section 10
0x000016 ``TRAIN_LEN``         7     0          configure section 7.1 and section 10
0x000017 ``RUN``               1     1          see text  section 7.1
0x000020 ``LINK_OFFSET``       12    0          configure link l at 0x000020 + l, l = 0 to 11
======== ===================== ===== ========== ========= ===================================

A write of ``LATENCY``, ``WINDOW_OFS`` or ``CLOSE`` is refused with the
bad-value status when the new set breaks any of the following, where L, K and
C are the values after the write:

- ``41 <= L <= 60``
- ``C <= K + L - 68`` (the window schedule)
- ``K + L - C <= 99`` (the ring index holds the window start)
- ``C <= 54`` (a store slot is broadcast before the early hits of its next use)

The reset values give 32 <= 32, 68 <= 99 and 32 <= 54. ``MAX_REMOVE = 3`` is
refused in the same way.

11.4 Installation and snapshot registers
----------------------------------------

The installation registers set the two fixed-latency crossings of the
specification. The snapshot registers control capture and replay.

======== ===================== ===== ========== ========= =================================
Address  Register              Width Reset      Writable  Meaning
======== ===================== ===== ========== ========= =================================
0x000030 ``SECTOR_DELAY``      3     4          configure sector word boundary threshold,
                                                          eighths of a crossing
0x000031 ``SECTOR_PHASE``      3     0          none      measured word boundary, eighths
                                                          of a crossing
0x000032 ``OUTPUT_DELAY``      2     1          configure output read start, ``out_sclk``
                                                          cycles after the crossing marker,
                                                          0 to 2, the first bit 6.25, 14.58
                                                          or 22.92 ns after the crossing
                                                          edge in simulation. 3 is not
                                                          allowed
0x000033 ``OUTPUT_PHASE``      2     0          none      measured output write phase,
                                                          ``out_sclk`` cycles
0x000034 ``OUTPUT_EDGE``       1     0          configure edge of ``out_sclk`` that samples
                                                          the crossing marker, 0 rising
0x000038 ``CAPTURE_BASE``      21    0          idle      memory address of the header
                                                          word, a multiple of 8
0x000039 ``CAPTURE_CROSSINGS`` 20    131072     idle      crossings of hit and output
                                                          capture, 1 to 2^20 - 1. 0 is not
                                                          allowed
0x00003A ``SNAPSHOT_CTRL``     3     0          any       1 start capture, 2 stop capture,
                                                          3 start replay, 4 stop replay,
                                                          reads 0
0x00003B ``REPLAY_LINKS``      1     0          idle      1 sends replayed hits on the
                                                          replay output pairs
0x00003C ``SNAPSHOT_STATUS``   8     0          none      bit 0 capture active, 1 replay
                                                          active, 2 header written, 3
                                                          capture complete, 4 capture
                                                          overflow, 5 capture aborted, 6
                                                          replay underrun, 7 replay aborted
0x00003D ``CAPTURE_WORDS``     21    0          none      words written after the header
======== ===================== ===== ========== ========= =================================

A write of ``SECTOR_DELAY`` moves the crossing numbering when the sector link
next aligns after a reset of the sector domain, or after a reset of the core
domain. ``OUTPUT_DELAY = 3`` and ``CAPTURE_CROSSINGS = 0`` are not refused.
A ``SNAPSHOT_CTRL`` write of 0 does nothing, 5 to 7 are refused with the
bad-value status, and a stop with nothing running returns OK.

A start of capture is refused with the busy status while a capture or replay
is active, and with the refused-running status outside the running state and
in the first 128 crossings after it began, so that no captured candidate has a
window reaching back into the configure state. A
start of replay is refused with the busy status while a capture or replay is
active.

11.5 Tables
-----------

The tables of section 7.2 are at the addresses below. Each entry is one word,
except a road entry, which is two (bits 31:0 at the even address, bits 59:32
at the odd one). Tables are written only in the configure state. The layer
height and chi-square tables, which sit in registers and in a block-RAM
copy written with them, can also be read in the configure state. The other tables sit in block RAM whose ports serve the
data path (the finder's r-t table gives two reads a cycle), so they have no
read path. A read of them returns the running status while running, as every
table access does (specification 13.3), and the bad-address status in the
configure state. The host checks
a table load by the outputs of a snapshot replay or by reading back its own
copy.

============= ========================================= =====================
Table         Address of entry                          Entries
============= ========================================= =====================
tube map      0x010000 + 0x200 * link + tube            12 x 512
r-t           0x020000 + 0x800 * station + address      3 x 2048
layer height  0x030000 + 0x8 * station + layer          3 x 8
fit inverse   0x031000 + 0x100 * station + mask         3 x 256
chi-square    0x032000 + 0x10 * station + hits          3 x 9
road          0x033000 + 0x200 * station + 2 * region   3 x 256, two words
root          0x034000 + index                          1024
============= ========================================= =====================

A write to an r-t entry writes the copies of all four threads.

11.6 Counters
-------------

Every counter is 32 bits wide, read-only, counts modulo 2^32 and is cleared by
``COUNTER_CLEAR`` and by a reset of the domain that counts it. Per-link
counters are at the base address plus the link number, per-station counters
at the base plus the station number.

======== ======================= ======= ==================================================
Base     Counter                 Copies  Counts
======== ======================= ======= ==================================================
0x000100 ``LOCK_LOSS``           12      losses of frame lock
0x000110 ``HEADER_ERRORS``       12      invalid headers while locked, except
                                         in frames of a training action and
                                         the first frame after it
0x000120 ``CRC_ERRORS``          12      control frames with a CRC-16 mismatch
0x000130 ``BIT_SLIPS``           12      bit slips made in training
0x000140 ``ABSENT_TUBES``        12      hits dropped by the tube map
0x000150 ``TRAINING_FRAMES``     12      training frames received
0x000160 ``TRAINING_OUTSIDE``    12      training frames outside the expected window
0x000170 ``LATE``                3       hits with ``d >= CLOSE``
0x000174 ``EARLY``               3       hits with ``d < -8``
0x000178 ``SLOT_OVERFLOW``       3       hits beyond 8 in a slot
0x00017C ``WINDOW_OVERFLOW``     3       ring entries beyond 40 in a window, all threads
0x000180 ``ROAD_OVERFLOW``       3       road hits beyond 16, all threads
0x000184 ``CANDIDATES``          1       candidate words with a good CRC
0x000185 ``UNPROCESSED``         1       candidate frames sent with ``processed = 0``
0x000186 ``BUSY``                1       candidates that found no idle thread
0x000187 ``SECTOR_CRC``          1       sector words with a CRC error
0x000188 ``SLIPS``               1       good sector words with an unexpected tag
0x000189 ``RESERVED_TYPES``      1       good sector words of the reserved type
0x00018A ``RESYNCS``             1       resynchronization words
0x00018B ``SECTOR_UNLOCKED``     1       crossings answered while the sector link
                                         was not aligned
0x00018C ``OUTPUT_DROPS``        1       frames not sent because the output
                                         domain was in reset
0x00018D ``LATENCY_LOSS``        1       valid frames displaced by a ``LATENCY``
                                         change
0x00018E ``CAPTURE_DROPS``       1       capture words lost to a full capture FIFO
0x00018F ``COMPARED``            1       valid frames compared in replay
                                         (section 12.4)
0x000190 ``MISMATCHES``          1       compared frames that differ
0x000191 ``REFUSED``             1       register-space requests refused
======== ======================= ======= ==================================================

``UNPROCESSED`` counts every unprocessed candidate frame, including those of
sector words with a CRC error or the reserved type and those answered while the
sector link was not aligned. The latter are counted in ``SECTOR_UNLOCKED`` and
not in ``SECTOR_CRC``. ``BUSY`` is the part of it caused by four busy
threads. A flagged candidate is not counted in ``BUSY``.

``REFUSED`` counts every register-space request answered ``RUNNING``,
``DRAINING``, ``BAD_ADDRESS``, ``BAD_VALUE``, ``READ_ONLY`` or ``BUSY``,
whether the Ethernet register file or the core domain answers it.
``IN_RESET``, snapshot memory requests and the protocol's own codes are not
counted.

12. Snapshot memory
===================

12.1 Layout
-----------

The snapshot memory is the two 1M x 36 SRAMs on one address bus. Memory word
``w`` of the 72-bit bus holds capture word ``2w`` on device 0 (``sram_dq``
bits 35:0) and capture word ``2w + 1`` on device 1. A snapshot starts at
``CAPTURE_BASE`` with eight header words and continues with capture words in
time order, wrapping from the last address to address 0. Capture stops when
``CAPTURE_CROSSINGS`` crossings of hit capture have passed, when the next word
would reach the header, on a stop command, or when it is aborted (section
12.4).

12.2 Capture words
------------------

Every capture word holds a 4-bit code in bits 35:32. Codes 0 to 11 are hit
words of that link, 12 a seed word, 13 an output word, 14 a marker and 15 a
header word.

The timed words (hits, seeds and the first word of an output) carry ``delta``,
the number of core cycles from the previous timed word or marker. Words of one
core cycle are written in the order hits by link number, seed, output. When
more than 31 cycles separate a timed word from the previous one, a marker
holding its own cycle is written first and the word carries ``delta = 0``.
The first timed word of a capture counts ``delta`` from phase 0 of Z0.

A hit word records a hit presented to a station store (interface section 8)
that passed the accept rule of section 6.3, including hits then dropped by a
full slot. Its cycle is the presentation cycle.

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
35:32   link      hit link, 0 to 11
31:23   tube      hit word tube
22:16   rel       signed, arrival crossing ``a`` minus the leading-edge crossing
                  in local numbering, ``le_bx + LINK_OFFSET + RS_OFFSET``
15:11   le_fine   hit word leading-edge fine time
10:5    width     hit word width
4:0     delta     core cycles since the previous timed word
======= ========= ============================================================

A stored hit has ``-8 <= d < CLOSE <= 54`` and its tube map t0 is below 16
crossings, so ``rel`` lies in -24 to 54 and fits its 7 bits.

A seed word records a sector word as presented to the seed manager in phase 0
of crossing A + 4, for every word other than a good idle word, when seed
capture was active in its capture crossing A.

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
35:32   code      12
31:30   kind      0 candidate, 1 resynchronization, 2 answered unprocessed
                  (CRC error, reserved type or link not aligned), 3 unused
29:22   tag       the word's tag, or the expected tag for kind 2
21:14   region    candidate region
13:8    curv      curvature code
7:5     zero
4:0     delta     core cycles since the previous timed word
======= ========= ============================================================

Every candidate frame (``valid = 1``) gives three output words in station
order, in the core cycle in which the framer passes it to the output domain.

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
35:32   code      13
31:30   station   0, 1 or 2
29:22   extra     ``{processed, 00, delta}`` in station 0, the tag in station
                  1, zero in station 2
21:0    segment   the station's segment of section 4.1
======= ========= ============================================================

A marker word holds code 14, bits 31:13 zero, ``bx_count`` in bits 12:1 and
``bx_phase`` in bit 0 of the cycle of the word that follows it.

12.3 Header
-----------

The header is eight words with code 15 and the word index in bits 31:28.
Seed capture starts in crossing Z0, and hit and output capture in crossing
``Z1 = Z0 + L - 35``, the seed delay. All three end with the last crossing,
so the seed words of the last four crossings are written in the four
crossings after it. The eight words are written at Z1, with words 3 and 4
holding only their code and index. Words 3 and 4 are written again once
those seed words and every queued capture word are in memory, and capture
stays active (``SNAPSHOT_STATUS`` bit 0) until then.

A reset of the core or SRAM domain while capture is active, its seed tail
included, ends it without that second write. Words 3 and 4 then keep the
contents written at Z1, a reset before Z1 writes no header, and the capture
words still queued in the core domain are lost. A core reset also clears
``SNAPSHOT_STATUS``, while an SRAM reset sets bit 5 and keeps bit 2.

====== ========= ===============================================================
Word   Bits      Content
====== ========= ===============================================================
0      27:16     Z0, free-running crossing
0      11:0      Z1
1      27:16     ``RS_OFFSET`` at Z0
1      15        1 when a resynchronization word was captured since the core
                 domain left reset, at Z0
1      14:8      crossings from the last ``RS_OFFSET`` change to Z0, 127 when
                 127 or more or none
2      19:0      remaining occupancy of threads 3 to 0 at Z1, 5 bits each,
                 thread 0 in bits 4:0, crossings 0 to 16
3      11:0      last crossing of hit capture
3      16:12     ``SNAPSHOT_STATUS`` bits 3 to 7 at the stop
4      20:0      capture words written after the header
5 to 7           zero
====== ========= ===============================================================

12.4 Replay and comparison
--------------------------

Replay reads the header, loads ``RS_OFFSET``, the resynchronization state and
the thread occupancy shifted to the replay start, and then injects every
recorded seed at the seed manager input and every recorded hit at its link
receiver output, each in its recorded core cycle plus a fixed offset. The live
sector words and hits are ignored while replay is active. At the SRAM pins a
replay reads the four memory words of the header and then the memory words
holding the capture words that header word 4 counts, each once and in address
order, and no other word. Host memory reads can come between them, and a
replay that stops early reads only a first part. Every recorded
candidate with window start ``A - K >= Z1 + 10`` and output crossing
``A + L`` at or before the last crossing of capture is compared with its
replayed frame. The 10 crossings cover hits presented up to 8 crossings
before their slot and the 3 cycles they can wait in a store queue, so every
hit of a compared window was captured and written in the same order.
``COMPARED`` counts every valid frame of the compared span, candidates and the
unprocessed answers to CRC-error, reserved-type and unaligned-link words, and
``MISMATCHES`` those that differ. A snapshot whose header word 3 carries the
overflow bit is replayed but not compared. Words injected by replay are
counted by the sector counters as received words are, and a seed word of
kind 2 is injected as a word of the reserved type. Capture is aborted by a
reset of the core or SRAM domain and by a write of ``RUN = 0``, whose last
crossing is the one before the write takes effect. A write that takes effect
in either phase of the last counted crossing also aborts the capture, which
is then not complete. A new capture starts with
no stop or abort pending.

.. include:: interface_control.rst
