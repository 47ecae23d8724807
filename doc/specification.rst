.. ============================================================================
.. specification.rst
.. Segment-finder board design specification
.. ============================================================================

==========================================
Boulia-SF Segment Finder: Specification
==========================================

1. Design
=========

The board receives at most one muon candidate per bunch crossing from the fast
trigger, predicts a road in each of three drift-tube stations, collects the
calibrated hits of that road and returns one straight segment per station to
the sector logic a fixed number of crossings ``L`` later. The device is an
LFE5U-85F, speed grade 8, in the CABGA554 package.

Everything is scheduled from the free-running crossing count ``bx_count``,
never from the arrival of data. The formats named here are defined in the
interface specification. Figures that come from outside the board are marked
as assumed where they are used.

2. Geometry
===========

Each station has 8 layers of tubes in two multilayers of 4 and four chambers
side by side, one per hit link. A chamber layer holds 48 tubes of 14.6 mm
radius on a 30 mm pitch, so a station layer is 192 tubes, 5760 mm wide.
Adjacent layers are 26 mm apart and the inner layers of the two multilayers
are 170 mm apart, which places the layers at z = -163, -137, -111, -85, 85,
111, 137 and 163 mm about the station's reference plane. The maximum drift
time is 750 ns (30 crossings).

3. Seed manager
===============

For a candidate with region ``r`` and curvature code ``c`` captured in
crossing A the seed of station s is computed from the road table.

::

    b0[s]   = sat20(pos0[r][s] + dpos[r][s] * c)
    m[s]    = sat16(slope0[r][s] + ((dslope[r][s] * c) >>> 4))
    root[s] = ROOT[m[s][15:6]]
    window  = A - K

``sat20`` and ``sat16`` clamp to the signed range of that many bits.

The seed manager takes 2 crossings. The road entry is read in phase 0 of
crossing A + 4, the six products ``dpos * c`` and ``dslope * c`` take one
multiplier each in the next cycle, and the sums and saturation follow. The
root table has two read ports, so the lookups of stations 0 and 1 take one
cycle and that of station 2 the next, which ends in the first cycle of
crossing A + 6. The finder needs ``root`` only from cycle 4 of its thread
(section 6.6), so the seed is complete in time even at L = 41, when
S = A + 6. The seed then waits in the seed delay line until its start
crossing.

4. Thread schedule
==================

4.1 Start crossing
------------------

Four threads each own one finder per station. A sector word whose first bit
reaches the sector-lane pins at or after the ``SECTOR_DELAY`` point of crossing
X and before that point of crossing X + 1 is numbered by that crossing in the
local count, its capture crossing A = X. It reaches the seed manager four
crossings later, in crossing A + 4, and is answered at the pins in crossing
A + L (interface section 5). Its thread starts in crossing

::

    S = A + L - 35

which is L less the finder latency P = 32 and the output path F = 3. At S the
allocator takes the lowest-numbered idle thread. A thread is busy for T = 16
crossings, from S to S + 15, whatever its data. When no thread is idle, or
the candidate is flagged (section 8), the candidate takes no thread and its
frame is sent unprocessed. The finder result is ready P = 32 crossings after
S, in crossing A + L - 3, and the frame leaves the pins three crossings later,
in crossing A + L.

The finders of the odd threads (1 and 3) run one core cycle behind, from
phase 1 of S, so that each shares a fit engine with the finder of the even
thread below it (section 6.5) and its result is ready in phase 1 of S + 32.

The finder has two stages, each at most 32 core cycles long. Stage 1 reads
the window and fills the histogram, stage 2 selects hits and fits. A thread
that starts at S runs stage 1 in crossings S to S + 15 and stage 2 in S + 16
to S + 31, so two candidates can be in one finder. The worst-case schedule of
section 6.6 takes 30 cycles in stage 1 and 29 in stage 2, which gives
P = 2 x 16 = 32 crossings and T = 16 crossings.

4.2 Latency budget
------------------

The budget below is for L = 60 and runs from the pin crossing A of the sector
word to the pin crossing of its frame.

======================================= ========== ============ ===================
Step                                    Crossings  Core cycles  From, to
======================================= ========== ============ ===================
Sector capture, crossing and CRC (C)    4          8            A to A + 4
Road prediction and seed computation    2          4            A + 4 to A + 6
Seed delay line (wait for hits)         19         38           A + 6 to S
Finder stage 1                          16         32           S to S + 16
Finder stage 2                          16         32           S + 16 to S + 32
Framing and CRC                         1          2            S + 32
Crossing into ``out_sclk``              1          2            S + 33
Gearbox and serializer                  1          2            S + 34
Total                                   60         120          A to A + 60
======================================= ========== ============ ===================

The seed delay line holds a seed for ``L - 41`` crossings after the seed
manager, so ``L = 41`` is the smallest latency at which the schedule closes.
The capture takes 4 crossings, not 3, because a word whose first bit falls
early in its crossing is complete in the core domain only in the fourth
crossing for some settings of ``SECTOR_DELAY``, and the installation must
have a setting that never alarms at any reset.

4.3 Window, trigger latency and slot close
------------------------------------------

Slots are numbered by corrected time, so the hits of bunch crossing B lie in
slots B to B + 30 for the maximum drift of 30 crossings. The window of a
candidate is the 32 slots N to N + 31 with ``N = A - K``, and the drift time
``td`` of section 6.1 equals the true drift time when N = B. Slot N + 31 is
one crossing of margin for t0 error. Because A is the pin crossing of the
sector word, the window offset is the fast-trigger latency. ``K = 40``
therefore assumes that the sector word of bunch crossing B reaches the pins
in crossing B + 40 (1 us, assumed). A different trigger latency is met by setting ``K``.

The last slot of the window, N + 31 = A - K + 31, closes at the start of
crossing A - K + 31 + CLOSE and is broadcast to the rings in the next
crossing, because the store's block RAM needs one crossing between the last
write of a slot and its read. The thread reads the window as it stands at
the start of crossing S = A + L - 35, so the schedule needs
A - K + 32 + CLOSE <= A + L - 36, which is

::

    CLOSE <= K + L - 68

The defaults (L = 60, K = 40, CLOSE = 32) meet it exactly. With the smallest
latency L = 41 the rule is ``CLOSE <= K - 27``. Written with the
fast-trigger latency ``Ltrig = K`` it is ``CLOSE <= Ltrig + L - 68``, so a longer trigger latency leaves the hits more
time and a shorter one less. The register bridge enforces this rule and the
two storage rules of section 5.

CLOSE is the time a hit has from its slot crossing to the store. A hit whose
corrected time lies in slot s is stored when it is presented before crossing
s + CLOSE, so in the worst case its whole path from the corrected time takes
at most 31 crossings. The path and the figures assumed for it are given
below.

================================================= ============ ==============
Part of the hit path                              Crossings    Source
================================================= ============ ==============
t0, bunch crossing to leading edge at zero drift  1            assumed
Front end, leading edge to hit word ready         5            assumed
Queue wait in the front end                       6.63         remainder
Frame, first to last bit                          4.25         interface 2.2
Cable, including the spread of 4 crossings        5            assumed
Sampling, deserializer and receiver to store      8.50 to 9.12 interface 8
Total                                             31
================================================= ============ ==============

The queue budget of 6.63 crossings is left by the longest receiver time and
is compared with the queue simulation in section 9.

4.4 Unprocessed fraction
------------------------

With candidates in one crossing in twelve on average, each holding a thread
for T = 16 crossings, the offered load is a = 16 / 12 = 1.333 threads. For
random candidates the Erlang loss with four threads is

::

    B(4, a) = (a^4 / 4!) / (1 + a + a^2/2! + a^3/3! + a^4/4!)
            = 0.1317 / (1 + 1.3333 + 0.8889 + 0.3951 + 0.1317)
            = 0.1317 / 3.7490 = 3.5 %

This is the unprocessed fraction caused by busy threads (``BUSY``). The model
measures the figure for its own candidate sequence, in which at most one
candidate falls in a crossing.

5. Station store and hit ring
=============================

Each station store holds 64 slots of 8 hits in four block RAMs. Entry e of
slot s is in bank ``e mod 4`` at address ``2 * s + e / 4``, so the four
entries broadcast in one core cycle come from four different banks. The
accept, late, early and overflow rules and the close crossing are in the
interface specification, section 6.3. The rules below complete them.

- The accept rule is applied when the hit is presented (interface section 8).
  Late and early hits are counted and dropped there and never enter the
  queue.
- An accepted hit waits in its link's queue until written, lower link first.
  A link delivers at most one hit every 8.5 core cycles, so a queue never
  holds more than one hit and a hit waits at most 3 cycles.
- The broadcast of slot s takes the slot as written by the end of crossing
  s + CLOSE - 1. An accepted hit of slot s still waiting in its queue then is
  counted as late and dropped.
- A write into a slot that already holds 8 hits is counted as a slot overflow
  and dropped.
- Slot s is used again for slot s + 64, whose early hits can arrive from
  crossing s + 56. The broadcast in crossing s + CLOSE + 1 must come first,
  so ``CLOSE <= 54``.

Every finder keeps its own copy of the station's hit ring, 2048 entries in
four banks by address modulo 4, and an index of the ring address at which
each of the last 64 crossings starts. A window read therefore covers the ring
entries from the start of crossing N to the start of crossing N + 32. The
index entry of crossing N is overwritten when crossing N + 64 is broadcast,
in crossing N + 65 + CLOSE, which must come after S. This gives
``K + L - CLOSE <= 99``. A broadcast slot holds at most 8 entries, so the
ring holds at least 256 crossings and is never the limit.

One ring writer per station keeps the append pointer, rotates the four
broadcast lanes onto the banks and writes the banks and the index of all four
finders. It registers the bank writes, so the last four entries of a slot
broadcast in crossing S - 1 are written in cycle 0 of S. A window read
reaches entry 4 of a slot in cycle 2 at the earliest.

6. Segment finder
=================

6.1 Window read (stage 1)
-------------------------

The thread reads the ring entries of the window in ring order, two per cycle,
at most 40 of them. Further entries are counted and not read. For each entry:

::

    td   = ((slot - N) mod 64) * 32 + fine              10 bits, fine
    r    = RT[{chamber, td[9:1]}]                        u32
    mz   = (m * zq[layer]) >>> 10                        u64
    rs   = (r * root) >>> 13                             u64
    dp   = y - mz + rs - b0                              u64, "+" side
    dm   = y - mz - rs - b0                              u64, "-" side

A side is in the road when ``-2048 <= d <= 2047``. Its bin is
``(d + 2048) >>> 7``, one of 32 bins of 2 mm. An entry with at least one side in
the road is a road hit. The first 16 road hits are kept in the road buffer in
read order and each of their in-road sides adds one to its bin. Further road
hits are counted and dropped.

6.2 Peak and selection (stage 2)
--------------------------------

The peak is the bin with the largest count, the lowest index on a tie. When
its count is below 3 the segment is empty. The peak centre is
``cp = peak * 128 - 2048 + 64``.

Each side of each road hit with ``|d - cp| <= 128`` is a candidate for its
layer. Each layer keeps the candidate with the smallest ``|d - cp|``; on a tie
the one met first is kept, road hits being taken in buffer order and the "-"
side before the "+" side. When fewer than 3 layers hold a hit the segment is
empty. Otherwise each selected layer l has a residual ``e[l] = d - cp``.

6.3 Fit and removal
-------------------

The fit uses the layer height in millimetres, ``zf[l] = zq[l] >>> 2``. Over
the set ``M`` of selected layers:

::

    n   = |M|
    Sz  = sum zf[l]           Szz = sum zf[l]^2
    Se  = sum e[l]            Sze = sum zf[l] * e[l]
    qn  = n * Sze - Sz * Se
    pn  = Szz * Se - Sz * Sze
    inv = INV[M]                               min(floor(2^28 / D), 2^18 - 1)
    qf  = (qn * inv) >>> 20                    slope, u64 per mm, 8 fraction bits
    pf  = (pn * inv) >>> 28                    u64
    res[l] = e[l] - pf - ((qf * zf[l]) >>> 8)  for l in M
    chi2   = sum res[l]^2

The fit passes when ``chi2 <= CHI2[n]``. When it fails, ``n > 3`` and fewer
than ``MAX_REMOVE`` hits were removed, the layer with the largest ``|res[l]|``
(lowest layer on a tie) is removed from M and the fit repeats. Otherwise the
fit ends and its result is output with ``pass = 0``.

6.4 Result
----------

::

    position = sat10((cp + pf) >>> 2)          1/16 mm
    angle    = sat7(qf >>> 5)                  1/512 slope units
    hits     = n
    pass     = 1 when the last fit passed

An empty segment has every field zero except ``hits``, which holds the number
of selected layers (0 to 2), and is zero when the peak was below 3.

6.5 Operand widths and multipliers
----------------------------------

Every product of sections 6.1 and 6.3 is exact. The widths below hold for
every table content allowed by the interface formats, except ``qf``, whose
bound needs the fit inverse table to follow its definition (interface
section 7.2) with distinct layer heights in a station. For three or more
distinct integer heights the determinant is ``D = sum over pairs of
(zf[i] - zf[j])^2 >= 6``, and by the Cauchy-Schwarz inequality
``|qn| <= 128 * n * sqrt(D)``, so ``|qf| <= 2^15 * n / sqrt(D)``, at most
40,132 (n = 3, D = 6). A square is needed exactly only below 2^24, because
every cut is a 24-bit number, so a residual of magnitude 4096 or more gives a
saturated square and a failed fit, as the exact value would. The RTL squares
10-bit magnitudes, which is exact for every residual within +-1023 (section
6.6).

============== ====================== ============== ================== =======
Product        Operands               Stage          Multipliers        Cycles
============== ====================== ============== ================== =======
``m * zq``     16s x 12s              1              3                  1 to 3
``r * root``   9u x 16u               1              2                  4 on
``zf * e``     10s x 9s               2, selection   2, picked side     30 to 37
``Sz * Se``    13s x 12s              2, fit         1 lane             b + 1
``Szz * Se``   22u x 12s              2, fit         2 lanes            b + 1
``Sz * Sze``   13s x 21s              2, fit         2 lanes            b + 1
``n * Sze``    4u x 21s               2, fit         2 lanes            b + 1
``qn * inv``   24s x 18u              2, fit         2 lanes            b + 3
``pn * inv``   34s x 18u              2, fit         2 lanes            b + 3
``qf * zf``    17s x 10s              2, fit         8 lanes            b + 5
``res^2``      10u x 10u, magnitude   2, fit         8 lanes            b + 7
============== ====================== ============== ================== =======

Stage 1 uses 3 multipliers, which compute ``mz`` for the 8 layers in cycles
1 to 3 and then ``r * root`` two a cycle. The selection has 2 of its own, one
per road buffer bank. ``Sze`` comes from their ``zf * e`` products of the
picked sides, formed during selection and kept with each layer's choice.
``Sz`` and ``Szz`` depend only on the set of layers and are read from a
table of the thread pair (section 6.6).

The fit uses 8 multiplier lanes, each fed through an input multiplexer, which
is the number needed for the 8 residuals and squares of one fit step. A fit
uses the lanes only in its cycles b + 1, b + 3, b + 5 and b + 7, so the two
finders of a thread pair (threads 0 and 1, and threads 2 and 3, of one
station) share one fit engine, with the odd thread one cycle behind
(section 6.6). A pair therefore takes 2 x 5 + 8 = 18 MULT18 and the twelve
finders 108. The height fill of section 6.6 takes one more, which squares
the heights.

6.6 Worst-case schedule
-----------------------

The worst case is a window of 40 entries read two per cycle, 16 road hits and
three fits with two removals. Cycles are core cycles counted from the
finder's start, phase 0 of the start crossing S for an even thread and phase 1
for an odd one. Every step is one register-to-register transfer with at
most one multiplier and one adder level. The speed grade 8 timing data give
2.5 ns from a MULT18 input to its output register and 0.53 ns from that
register to the output, and 4.1 ns from the clock of a block RAM to its data
without the output register.

The finder is one pipeline whose steps are counted in core cycles from its
start. Stage 1 (window read and histogram) and stage 2 (peak, selection and
fits) overlap by a few cycles inside the 64, but no step is used by one
candidate for more than 32 cycles, so a new candidate can start every 16
crossings. Units A, B and H are the multipliers of stage 1,
P and Q those of the selection, and units 0 to 7 those of the fit engine,
which the finder shares with the other finder of its pair. The schedule of
the worst case is listed below.

========== ===== ======= ============================================================
Cycle      Stage Units   Step
========== ===== ======= ============================================================
0          1             seed loaded, ring index of crossing N
1 to 3     1     A, B, H ``m * zq`` of layers 0 to 2, 3 to 5, 6 and 7
2 + i      1             pair i read (i = 0 to 19), r-t address, ``y + 2048 - b0``
3 + i      1             r-t data into the ``r * root`` operands
4 + i      1     A, B    ``r * root``, offset less ``mz``
5 + i      1             both sides, road test, bin, saturated position
6 + i      1             road hits, road buffer, histogram (last increment in 25)
26 to 28   2             peak search 32 to 8 to 2 to 1, peak registered
28 + r     2             road buffer row r (r = 0 to 7), distances of the three cases,
                         bins against the peak (row 0 against the last tree level)
29 + r     2             row r: ``e``, distance, side pick
30 + r     2     P, Q    layer table update, ``zf * e`` of the picked sides
b - 1      2             height table read with the layer mask of the coming fit
b          2             sums by adder trees and the height table into registers, ``n``
                         (b = 38 + 8k, k = 0 to 2)
b + 1      2     0 to 6  ``Sz * Se``, ``Szz * Se``, ``Sz * Sze``, ``n * Sze``, fit inverse read
b + 2      2             ``qn``, ``pn``, their operands with the inverse
b + 3      2     0 to 3  ``qn * inv``, ``pn * inv``, top bit of the inverse applied
b + 4      2             ``qf``, ``pf``
b + 5      2     0 to 7  ``qf * zf`` for 8 layers, residuals, position and angle
b + 6      2             magnitudes, larger residual of each layer pair
b + 7      2     0 to 7  squares, largest of the four pairs removed (fits 0 and 1)
b + 8      2             chi-square by adder tree, cut of the layer count
b + 9      2             pass test (fit 2 in cycle 63 with the result)
63         2             result register, valid from cycle 64
========== ===== ======= ============================================================

The three fits start in cycles 38, 46 and 54 and each takes exactly 8
cycles, so the schedule has no spare cycle. The last slot of the window is
broadcast in crossing S - 1 at the latest, so every entry of the window is in
the ring before the read reaches it. An odd thread reads the index entry of crossing N in
phase 1 of S and that of crossing N + 32 in phase 0 of S + 1. The second is
written in crossing S at the latest and the first overwritten in S + 1 at the
earliest, so the rules of sections 4.3 and 5 hold for it unchanged.

The fit engine holds the multiplier lanes 0 to 7 with their operand and
product registers, the fit inverse table, the numerators, ``qf`` and ``pf``,
the residuals and their magnitudes, the largest-residual search, the
chi-square and the pass test. Each of its registers is written in one step of
a fit and read in the next. The odd thread's finder starts one cycle after the
even thread's, so for any two start crossings the fit steps of one finder fall
on even cycles and those of the other on odd cycles, and the two never write
an engine register in the same cycle. Values that live longer stay in each
finder: the layer table, the sums and ``n`` (b to b + 1, ``n`` to b + 8), the
fit mask (b to b + 7), the peak centre and the position, angle and pass of
each fit. For the same reason the top bit of the fit inverse multiplies the
numerators in b + 3, taken from the operand registers. The odd thread's
result is registered in cycle 64 counted from phase 0 of S and is valid from
phase 1 of S + 32, when the framer takes it (section 7).

The height sums ``Sz`` and ``Szz`` depend only on the layer mask and the
station's heights, which change only in the configure state. Each pair
therefore holds a table in two block RAMs, one for each half of the mask
(layers 0 to 3 and 4 to 7), whose 16 entries hold the sums of ``zf`` and
``zf^2`` over one subset of the half. It is read in b - 1 with the mask that
the layer table holds in b, which is the valid bits with the picks of that
cycle for fit 0 and without the removed layer for fits 1 and 2, and the two
halves are added in b into the sum registers. The two finders of a pair
never read in one cycle, because their cycles b - 1 have opposite parity.

One height fill for the board writes the tables of the three stations. It
visits the subsets of each half in Gray-code order, so that every step adds
or removes one layer, and takes 96 cycles. It starts again on every
constants write and after a core reset. A thread starts at the earliest
K + L - 27 >= 41 crossings after the running state begins (section 8.1 and
interface section 11.3), and its first read comes 37 cycles later, so no
table is read before it is filled.

The entry of a single layer holds that layer's height ``zf``. Each pair copies
these eight entries, one cycle after the table write, into a lookup-table RAM
in each bank of both finders' selections, where the row's layer reads the
height that multiplies the picked residual. The last of them is written about
100 cycles after the fill starts, and the selection first reads them 29
cycles after a start, at least 111 cycles after the running state begins.

The residual is kept to 11 bits and its magnitude to 10 bits, which is exact
while every residual lies within +-1023. The fit inverse of interface 7.2
bounds it to about +-650 and the finder testbench checks the bound on every
fit. The schedule is the one of the RTL, whose out-of-context figures are in
the run record ``ooc_finder``.

7. Output
=========

The framer builds one frame per crossing from the candidate delay line and
the three finders of the candidate's thread in phase 1 of crossing A + L - 3,
computes the CRC in the same cycle and writes the frame into the output
crossing FIFO. The output domain
reads it ``OUTPUT_DELAY`` cycles of ``out_sclk`` after its crossing marker in
crossing A + L - 2, and the gearbox and serializers send it in crossing
A + L - 1 so that its first bit leaves the pins in crossing A + L, at a
point inside the crossing that ``OUTPUT_DELAY`` and ``OUTPUT_EDGE`` fix for the
installation (6.25 to 22.92 ns after the crossing edge in simulation,
interface section 11.4). The delay line holds, for every capture crossing, whether
a word arrived, its tag, whether it was processed and its thread.

8. Flags and run states
=======================

8.1 Flags
---------

A candidate is sent unprocessed when any of the following holds:

- no thread is idle at its start crossing;
- its sector word failed the CRC or had the reserved type, or the sector link
  was not aligned in its capture crossing;
- the offset ``RS_OFFSET`` changed in any crossing from its window start
  A - K to its start crossing S, or no resynchronization command was received
  since the core domain left reset;
- the board was in the configure state, or draining towards it, in its capture
  crossing A;
- the running state began less than K + 8 crossings before A, so that its
  window could hold hits calibrated while tables were being written.

8.2 Run states
--------------

The board has three run states. It is running after reset. When the host sets
``RUN`` to 0 the board drains for L crossings and then enters the configure
state, refusing table and processing-register writes until then. Setting
``RUN`` to 1 in the configure state takes effect from the next crossing. While
draining every ``RUN`` write is refused. Hit links, stores, the seed manager
and the framer work in every state, so every candidate is answered at its
latency.

Every word answered by a valid frame uses the value of ``LATENCY`` of its
capture crossing, and idle frames follow a new value at once. A ``LATENCY``
write can therefore bring two valid frames into one output crossing or leave
a crossing without one. The valid frame of the later capture crossing is then
sent and the other is counted in ``LATENCY_LOSS``, a valid frame is sent
rather than an idle one, and a crossing without a valid frame sends an idle
frame, whose tag is free for L crossings after the write. This happens only
within L crossings of a write in the configure state, when every candidate is
unprocessed.

8.3 Resynchronization
---------------------

A resynchronization word captured in crossing A reaches the seed manager in
crossing A + 4 and loads ``RS_OFFSET = A + RS_DELAY`` at the end of that
crossing, which is the crossing of the change for the flags of section 8.1.
It changes neither
``bx_count`` nor the schedule of a candidate in flight. A candidate whose
window spans the change is flagged as in section 8.1.

8.4 Loss of the crossing clock
------------------------------

When the left PLL loses lock, the core, SRAM and output domains are held in
reset, because the right PLL takes its reference from the left one. The
register file and the Ethernet domain keep working. The tables sit in block
RAM of the core domain, so table writes and every other request into the held
domains return the in-reset status. No frames are sent while
the clock is lost, and the frame on the lanes when it stops is cut short.

After lock the domains leave reset, the core domain loads its register copies
from the register file, ``bx_count`` restarts at zero and the links search for
frame lock and train their delay. Candidates are answered at latency L from
the first captured word on, because the schedule counts from A and
``SECTOR_DELAY`` fixes the capture delay of 4 crossings. They are flagged
unprocessed until the first resynchronization word, which loads ``RS_OFFSET`` so that the hit
stamps again agree with the local count. No candidate is lost and none moves.

9. Hit links
============

9.1 Rate
--------

A frame is 34 bits at 320 Mb/s, 106.25 ns or 4.25 crossings, so a link
carries at most 9.41 million frames a second. At the link limit of 8 million
hits a second the line is 8 / 9.41 = 85% busy with hit frames. The 38-bit
frame of the first plan took 118.75 ns and was 95% busy. The CRC-16 travels in
control frames, which are sent only when no hit is waiting, so it costs no
hit rate. Any frame carrying a 32-bit word at 320 Mb/s keeps the line at least
256 / 320 = 80% busy at the limit.

9.2 Front-end queue
-------------------

Hits reach the front-end queue at random. The link sends frames back to back
on a fixed grid, idle and control frames filling the gaps, so a hit first
waits for the frame in progress and then for the hits ahead of it. The
figures below come from ``scripts/link_queue.py`` (standard library only),
run as ``python3 scripts/link_queue.py``, 2,000,000 hits per case with seed 1.
The row "M/D/1" is the same queue with service starting at once. It agrees
with the closed form of the M/D/1 queue within its statistical error, which
the script checks, and the framed queue waits half a frame longer on average.

============ ========= ============ ======= ======= ======= ======= =======
Frame        Busy      Queue        Mean    > 5     > 10    > 15    > 20
============ ========= ============ ======= ======= ======= ======= =======
34 bits      85%       framed       14.10   72.7%   50.3%   34.7%   23.9%
34 bits      85%       M/D/1        11.97   61.8%   42.8%   29.5%   20.3%
38 bits      95%       framed       46.77   91.2%   82.1%   73.7%   66.2%
38 bits      95%       M/D/1        44.41   86.6%   78.0%   70.0%   62.9%
============ ========= ============ ======= ======= ======= ======= =======

Waits are in crossings, from the hit being ready to the first bit of its
frame. The fractions waiting longer than 30 crossings are 11.2% and 9.5% for
the 34-bit frame and 53.3% and 50.7% for the 38-bit frame. The statistical
error is below 0.2% for the 34-bit frame and below 1% for the 38-bit one.

9.3 Late hits at full load
--------------------------

With the assumed figures of section 4.3 a hit has 6.63 crossings for the
queue. The t0 of every tube is assumed to lie in 0 to 63 fine, at most 2
crossings and 1 on average as in that budget, and the default tables follow
this. The same script, run as ``python3 scripts/link_queue.py --frames 34
--thresholds 6.63``, gives 64.7% of hits waiting longer at 8 million hits a
second per link. With ``--rate 3e6`` and ``--rate 1.5e6`` it gives 7.9% and
2.6%. At the link limit
most hits are therefore late, whatever the framing, because the framed queue
alone waits 14.1 crossings on average. This remains open. The late fraction
at full load is a model figure, measured with the model's front end, and the
figures above show how it depends on the assumed front-end and cable delays.
Each crossing taken from ``R_HIT`` or the front end adds one crossing to the
queue budget.

9.4 Training window
-------------------

The training window of the interface specification (section 10) opens no
earlier than 31 + CLOSE = 63 crossings after the last filled bunch. Every slot
of the last bunch's windows has then closed, so a hit held back in the queue
by training frames was late already. Its recommended length is 48 crossings
(interface section 2.4), so it closes 63 + 48 = 111 crossings after the last
filled bunch. The LHC abort gap is assumed to hold 119 empty crossings, which
leaves 8 crossings for the hits queued before the window to drain before the
next filled bunch. The front end discards hits whose leading edge falls in
the window, so no backlog builds up during it.

At link-up the receiver hunts the frame boundary with its delay at tap 64
(1,600 ps), so every sampling edge takes the bit that was at the pins 1,600
ps before it. The delay is then scanned down and up from tap 64 in steps of
3 taps to the first header error on each side and set to the middle of the
eye, or half a bit from its one edge when the eye reaches past an end of the
delay range, and then held away from a range end as described below. The scan stays inside the eye that the hunt found, so it never
changes the edge that takes a bit. Counted from the bit centre at the pins,
a bit is therefore taken by the first sampling edge that comes at least
37.5 ps (1.5 taps) after the centre, and the centre of that eye lies
between tap 1.5 and tap 126.5 of the delay. A lock loss, or a header error in the 64 frames
before lock, returns the delay to tap 64 and starts the hunt again, so the
same rule holds after a relock. Two edges that the scan finds less than a
quarter bit (32 taps) apart are the jitter of one bit edge at the hunt tap,
so the hunt then starts again half a bit away, at tap 2 from tap 64 and at
tap 64 from tap 2.

The choice rests on the one sample at tap 64, not on the scan steps, so its
resolution is that of the bit edges themselves. A centre that lies 37.5 ps
before a sampling edge, within the jitter of the bit edges, can be taken by
either edge. Tap 64 then sits on a bit edge, and after 41 header errors the
hunt moves the delay half a bit to tap 2, where the edge 37.5 ps after the
centre takes the bit. The hunt returns to tap 64 after 41 header errors at
tap 2. Header errors at tap 64 count only after a valid header has been
seen there, so a line that is still at link-up holds the hunt at tap 64
until the frames begin. Random data before the frames, or a disturbance,
that brings the header errors of the hunt at tap 64 past 40 also moves it
to tap 2, where every edge takes the bit that was at the pins 50 ps before
it.

The action of a window starts when the window's first training frame is
decoded. Every frame that starts inside the window is a training frame, so
the first frame after the window starts at least 34 x ceil((8 x
``TRAIN_LEN`` - 33) / 34) bits after the first training frame, and it is
decoded that many bits less a core cycle after the action starts (92 cycles
for 48 crossings). The frame that ends a disturbance is decoded up to 9
cycles after the action, so an action is given 12 cycles less (80 for 48
crossings) and the first frame after the window counts in the lock blocks.
The delay line moves one 25 ps tap every two core cycles, so a window makes
one action: a probe 17 taps out and back, or a walk of at most 38 taps. The
payload of the first frame after the window is descrambled with bits sampled
up to 27 cycles before its decode, and a probe is back inside the eye 24
cycles after twice its reach, so the reach is held to half of the cycles to
that decode less 50, which limits it only below 44 crossings. The reach is
held to 17 taps for longer windows, so that a probe from the hold described
below keeps its reach towards the range end. A slip walks from tap 64,
which can lie in an eye edge, so slips are made only from ``TRAIN_LEN`` = 44
on, and a shorter window does not follow a drift past one bit. A single tap
move leaves every bit in place while the sampling point is inside the eye,
so a move marks no frame.

An action starts only on a training frame that follows a good hit or idle
frame, so a window whose first training frames fail their CRC makes no
action, and at 150 ps per window or more such windows can lose the lock
(``runs/ooc_links.md`` section 19). A training frame read as an idle frame,
with its type bits wrong and its CRC right, still lets the action start one
frame late, and the budget leaves about 3 cycles for that. A single line
error can make such a frame two frames later through the scrambler, so a
window is opened again only 2 x ``TRAIN_LEN`` cycles after its action
started. The first frame after an action restarts the CRC check, so the
CRC-16 of the hits after the window is checked.

The receiver has one sampler per bit, so it sees an eye edge only when a probe
reaches it. With the sampling point at the eye centre the edges lie half the
eye width away (62 taps without jitter, 50 with 300 ps of uniform jitter), so
a probe fails only once the drift has moved the centre 33 to 45 taps from the
sampling point. A failed probe places the edge 6 taps short of the tap at
which it saw its first error, and the sampling point is set half the eye width
from that edge, partly on the return of the probe and by walks in the
following windows. An error in the crossing count, which the frame check
does not cover, shows only when the scrambler carries it into a checked
bit up to 58 bits later, so a first error seen on the return of a probe is
placed at the tap where the probe turned. The half width is the one the
link-up scan measured, or 50 taps for an eye that the scan found cut off by
a range end. The side that
failed is probed in the next 3 windows, and the sides alternate when no probe
has failed for longer. A longer stay on one side follows a steady drift
slightly better but meets a drift that reverses too late. The first probe after lock goes to the side of an edge
that the scan found.

Away from the range ends, a drift of 8 taps (200 ps) per training window
leaves the sampling point at most 45 + 8 = 53 taps from the centre of a
jitter-free eye once a probe has failed on the side the drift approaches.
While the sides alternate, a probe fails on the approaching side only if the
edge has come within 17 taps, so 8 taps per window leave it about one tap, and
with 300 ps of jitter the first failure after lock can come too late. The
drift runs of ``make -C tb/unit/links sweep`` give the rates that are
followed (``runs/ooc_links.md`` sections 18 to 21), for a 48-crossing window
whether ``TRAIN_LEN`` was written before or after lock. Without jitter every
steady rate up to 200 ps per window is followed from every start phase. With
300 ps of uniform jitter every steady rate up to 150 ps per window is
followed, and at 200 ps per window 8 and 12 of 75 runs per direction lose
lock or come within a tap of the eye edge, all from link-up. A drift that
reverses after 10 to 40 windows is followed at 100 ps per window except in 1
of 104 runs with jitter, and at 200 ps per window 2 of 104 runs fail without
jitter and 20 of 104 with it. A window of 44 to 46 crossings has a reach of 15
taps and follows every steady rate up to 100 ps per window. One window per orbit is 89 us, and temperature drift of
the front ends is far slower.

A drift past one bit is absorbed by a bit slip in a window, so no word is
lost and the store cycle of later hits moves by one core cycle. The window
reloads the delay, slips the frame pointer one bit and walks towards the same
eye position one bit away. A slip is made only for a centre that a failed
probe measured outside the delay range, and the return of that probe heads
for the range end. A drift that slows, stops or reverses therefore never
causes a slip. For the failure to come in time, a measured centre sets the
sampling point no closer to an end of the range than a half width of 56 taps
less the probe reach and 6 taps (33 taps). A probe from there fails once the
centre of an eye lies 0 to 12 taps past the end, for 300 ps of jitter down to
none. The slip destination is held the same distance from the range end, so
that both probes keep their reach after the slip. The link-up centre is held
20 taps from a range end, the longest probe reach and 3 taps, whatever
``TRAIN_LEN`` holds at link-up, but no closer than 20 taps to the edge the
scan found.

A frame that ends while the delay is reloaded or the frame pointer slips, and
the two frames after it, are never delivered as hits, because a frame cut one
bit off can carry a hit header. No frame that ends during an action is
delivered, and a window holds no hits, so no hit is lost.

10. Snapshot and test memory
============================

10.1 Capture
------------

Capture writes one 36-bit word (interface section 12) for every hit presented
to a station store that passed the accept rule, for every sector word other
than a good idle word, and three words for every candidate frame. The rates
at full load are given below. Every hit link is at its limit and a candidate
comes in one crossing in twelve.

================================== ==================== ==================
Source                             Words per second     Arithmetic
================================== ==================== ==================
Hits                               96.0 million         12 x 8 million
Seeds                              3.33 million         40 million / 12
Outputs                            10.0 million         3 x 3.33 million
Markers                            0                    see below
Total                              109.3 million        2.733 per crossing
================================== ==================== ==================

A marker is written only after 32 core cycles without another word, so at
full load there are none, and at any load they add at most 2.5 million words
a second (80 million / 32). The 72-bit bus at 120 MHz moves 240 million
36-bit words a second, or 168 million at the 70% efficiency of the
requirement. Capture at full load takes 65% of that figure and 46% of the raw
rate.

10.2 Memory arbiter
-------------------

The SRAM controller issues one access per ``sram_clk`` cycle, with capture
first, replay second and the host third. Capture writes whenever its FIFO
holds a full memory word. A write after a read needs two idle cycles to turn
the data bus round, because one cycle would let the SRAM's read data overlap
the board's write data by up to 4.6 ns with the assumed figures of the SRAM
timing budget. The worst capture wait is therefore one lower-priority read
already issued plus the turn, 3 cycles or 25 ns.
The host reads at most 1 Gb/s / 36 = 27.8 million words a second, so capture
and host reads together need at most 137.1 million. Capture and replay at
full load would need 2 x 109.3 = 218.7 million, more than 168 million, so
each start is refused with the busy status while the other is active.

The capture encoder takes the words of one core cycle as a group into a
queue of 508 groups, and passes at most two words a cycle (160 million a
second) to the capture FIFO of 2048 words. The bus drains the FIFO faster
than that, so the queue is where a burst waits. The worst sustained input is
every link sending back-to-back hit frames (12 x 9.41 = 112.9 million) with a
candidate in every crossing (40 million seeds and 120 million output words),
272.9 million words a second, a group of 3.41 words in every cycle. The queue
then gains 80 - 160 / 3.41 = 33.1 million groups a second and is full after
614 crossings. A longer run loses whole groups, which counts the lost words,
sets the overflow bit of the snapshot and excludes it from comparison. At the
full load of 10.1 the queue does not fill.

10.3 Depth
----------

The memory holds 2 x 2^20 = 2,097,152 words, or 2,097,144 after the header.
At 2.733 words per crossing this is 767,000 crossings (19.2 ms). The
required 131,072 crossings need 358,300 words, 17% of the memory.

Capture ends by the memory limit once the words of every group taken into
the queue reach 2,097,144 - 256, whether they are written yet or not. The
256 words cover the groups still on their way into the queue and the seed
words of the last four crossings, so no word is written past the end of the
snapshot.

10.4 Header, replay and comparison
----------------------------------

Seed capture starts in crossing Z0 and hit and output capture in crossing
Z1 = Z0 + L - 35, the length of the seed delay line. The seeds captured from
Z0 to Z1 are those that wait in the delay line at Z1, so replay injects them
too and they take their threads at the same crossings. The header records
the thread occupancy that the first of these seeds meets at Z1, which holds
every thread started by a seed that arrived before Z0. It also records the
offset ``RS_OFFSET``, whether a resynchronization word was received since
reset, and the crossings since the last offset change, so that replay sets
the flags of section 8.1 of the first candidates exactly as they were set
live.

Replay loads these values shifted to its start crossing, then injects seeds
and hits in their recorded core cycles. Because every captured crossing is
relative, ``RS_OFFSET`` moves with the replay start and each hit keeps its
slot relative to the windows. Only candidates whose window starts at or after
Z1 + 10 and whose output falls at or before the last crossing of capture are
compared, because only their hits and their output lie wholly inside the
snapshot. A hit of slot s can be presented from crossing s - 8 and can wait
3 cycles in its store queue, so the 10 crossings keep every hit of a compared
window, and the order in which its slot was written, inside the capture.
A capture start is refused in the first 128 crossings of the running state,
so no captured candidate carries the flag of the last line of section 8.1.

11. Units and resources
=======================

11.1 Block RAM
--------------

The block RAM count is derived from the contract's table and store sizes and
from the units' own buffers. An EBR holds 18 kbit, as 2048 x 9, 1024 x 18 or
512 x 36. The counts below are those of the synthesized board.

========================== ===== ======= =========================================
Unit                       Count EBR     Use
========================== ===== ======= =========================================
Link receivers             13    24      link counters and training window
                                         budgets, 2 per hit link
Tube calibration           12    12      tube map 512 x 32 per link
Station hit stores         3     12      64 x 8 entries in 4 banks, 4 per store
Seed manager               1     10      road 256 x 60 in 2 per station, root
                                         1024 x 16 in 1 per station, launch line
Segment finders            12    78      ring 2048 x 36 in 4 and r-t 2048 x 9 in
                                         1 per finder, fit inverse 256 x 18 in 1
                                         and height sums in 2 per pair
Register port, constants   1     1       copy of the height and cut tables
Output framer              1     0       delay lines in LUT RAM
Snapshot and SRAM control  1     36      capture FIFO in 4, capture groups,
                                         replay wheels and queues
Ethernet and register bus  1     11      packet buffers and field tables
Total                            184     of 208 (88%)
========================== ===== ======= =========================================

11.2 Multipliers and logic
--------------------------

The finders take 108 MULT18 (section 6.5), the height fill 1, the seed
manager 6 and the register port 1, 116 of the 156 in the device (74%). The
requirement estimates 50,600 LUT4. The units' out-of-context runs measure the
LUT slots below, one slot being a LUT4 or half of a carry cell, and the whole
board packs at 75,948 of 83,640 slots (90.8%).

========================== ===== ======== ========== ======== ====== =======
Unit                       Count LUT4     LUT slots  Total    EBR    MULT18
                                 estimate measured
========================== ===== ======== ========== ======== ====== =======
Hit receiver, calibration  12    9,300    1,112      13,344   36     0
Sector receiver            1     (above)  861        861      0      0
Station hit stores         3     4,500    1,223      3,669    12     0
Seed manager               1     2,500    1,861      1,861    10     6
Segment finders, pairs     6     27,600   7,770      46,620   78     109
Output framer              1     1,200    585        585      0      0
Snapshot and SRAM control  1     2,500    5,567      5,567    36     0
Ethernet and register bus  1     3,000    4,672      4,672    12     1
Total                            50,600              77,179   184    116
Device                           83,640   83,640              208    156
========================== ===== ======== ========== ======== ====== =======

A finder pair packs at 7,730 slots and 68 LUT RAM write cells, and the row
adds a sixth of the height fill (237). The Ethernet row
holds the Ethernet unit (2,399), the register port (1,739) and the
configuration unit (534). The unit figures are packed out of context and
include some logic that the board shares or trims, so their total is above
the board's. The output framer and snapshot rows were measured before
their last changes, which add a few dozen LUT4 to each. The finders are
three fifths of the total. A pair's two finders
share one fit engine (section 6.6) and one table of height sums (section
6.6), and the write side of the ring is built once per station.

11.3 Clock resources
--------------------

The clock resources used are listed below against the device, as the packing
of the whole board places them.

======================= ====== ====== =============================================
Resource                Used   Device Use
======================= ====== ====== =============================================
PLL                     4      4      left (LLC), right (LRC), Ethernet (ULC),
                                      receive (URC)
Edge clock              4      8      banks 6 and 7 ``link_eclk``, bank 2
                                      ``out_eclk`` and ``sector_eclk``
CLKDIVF                 3      4      left ``core_clk``, right ``out_sclk``,
                                      sector ``sl_clk``
Primary clock           10     16     ``core_clk``, ``left_sequence_clk``,
                                      ``sram_clk``, ``out_sclk``, ``out_ref``,
                                      ``sl_clk``, ``eth_clk``, ``eth_clk90``,
                                      ``rx_clk``, ``capture_clk``
======================= ====== ====== =============================================

Bank 2 uses both its edge clocks and the right side both its CLKDIVF, so no
further edge clock can be added on the right. The two references
``left_ref40`` and ``left_ref80`` clock no register and are not promoted to
the primary network.

12. Clocks and crossings
========================

12.1 Clocks
-----------

The clocks are listed below with the domain names that the crossing list and
the checks use. The left PLL has its reference on the LLC dedicated input and
runs its VCO at 480 MHz, and the right PLL takes ``left_ref40`` as its
reference. The right PLL is fixed at the lower right corner (``EHXPLL_LR``)
near the ``sram_clk`` pins, because ``sram_pin_clk`` reaches them through
general routing (SRAM timing budget). The Ethernet PLL is fixed at the upper
left corner and the receive PLL at the upper right, the only PLLs that
``PCLKT0_0`` and ``PCLKT1_0`` reach by a dedicated route. The receive PLL
takes its feedback from ``rx_clk`` on the primary network (RGMII timing
budget). A PLL phase is given against the PLL's CLKOP. A clock without
registers clocks no register-to-register path, so nextpnr reports no
frequency for it. It feeds only a PLL, an edge clock, the edge-clock input of
the I/O registers, the RGMII clock output, whose data is constant, or a
sampler that reads it as data.

===================== ================= ========= ============================================ =========
Clock                 Domain            Frequency Source                                       Registers
===================== ================= ========= ============================================ =========
``bc_clk``            bc_ref            40 MHz    crossing clock pair, LLC PLL input           no
``left_op``           left_op           160 MHz   left PLL CLKOP, VCO 480 MHz / 3              no
``link_eclk``         link_eclk         160 MHz   ``left_op`` through ECLKSYNCB, edge clocks   no
                                                  of banks 6 and 7
``core_clk``          core              80 MHz    ``link_eclk`` / 2, left CLKDIVF              yes
``left_ref80``        left_ref80        80 MHz    left PLL CLKOS, VCO / 6 at 270 degrees       no
``left_sequence_clk`` left_sequence     120 MHz   left PLL CLKOS2, VCO / 4                     yes
``left_ref40``        left_ref40        40 MHz    left PLL CLKOS3, VCO / 12 at 90 degrees      no
``right_op``          right_op          240 MHz   right PLL CLKOP, VCO 480 MHz / 2             no
``out_eclk``          out_eclk          240 MHz   ``right_op`` through ECLKSYNCB, edge clock   no
                                                  of bank 2
``out_sclk``          out               120 MHz   ``out_eclk`` / 2, right CLKDIVF              yes
``out_ref``           out_ref           120 MHz   right PLL CLKOS, VCO / 4 at 270 degrees      yes
``sram_clk``          sram              120 MHz   right PLL CLKOS2, VCO / 4                    yes
``sram_pin_clk``      sram_pin          120 MHz   right PLL CLKOS3, VCO / 4, 3.385 ns ahead    no
                                                  of ``sram_clk``, to the ``sram_clk`` pins
``sector_clk``        sector_pin        160 MHz   sector forwarded clock on ``PCLKT2_0``       no
``sector_eclk``       sector_eclk       160 MHz   ``sector_clk`` through ECLKSYNCB, edge clock no
                                                  of bank 2
``sl_clk``            sector            80 MHz    ``sector_eclk`` / 2, sector CLKDIVF          yes
``eth_osc``           eth_osc           125 MHz   oscillator on ``PCLKT0_0``                   no
``eth_clk``           eth               125 MHz   Ethernet PLL CLKOP                           yes
``eth_clk90``         eth90             125 MHz   Ethernet PLL CLKOS, 1.75 ns (78.75 degrees)  no
``rgmii_rxc``         rgmii_pin         125 MHz   PHY receive clock on ``PCLKT1_0``, receive   no
                                                  PLL reference
``feedback_pll``      rgmii_feedback    125 MHz   receive PLL CLKOP, VCO 500 MHz / 4           no
``capture_pll``       rgmii_capture_pll 250 MHz   receive PLL CLKOS, VCO / 2, 2.0 ns           no
``rx_clk``            rgmii             125 MHz   ``feedback_pll`` through a DCCA, PLL         yes
                                                  feedback and receive MAC
``capture_clk``       rgmii_capture     250 MHz   ``capture_pll`` through a DCCA, receive pin  yes
                                                  registers and byte pairing
===================== ================= ========= ============================================ =========

nextpnr relates two clocks only through a common driver, which PLL and
CLKDIVF outputs lack, so it checks no transfer between any two rows of this
table. Every such transfer is a crossing listed in 12.2. In CI a script
derives the transfers from the synthesized netlist and fails on one that the
list lacks and on a row that matches no transfer. After every place and route
another script checks each routed delay that nextpnr reports between two
domains against the smallest window of its pair.

Every unit port in the core domain is clocked by ``core_clk`` and carries
``bx_phase``, and no unit boundary passes ``link_eclk`` with an enable. The
output gearbox takes ``out_sclk`` and its crossing phase (0 to 2), and the
sector receiver ``sl_clk`` and its word phase.

The left and right CLKDIVF are started and aligned by a sequencer on a clock
that keeps running while the edge clock is stopped, ``left_sequence_clk`` on
the left and ``out_ref`` on the right. The sequencer holds the edge clock stopped while
the divider leaves reset, starts it, and then reads the divider's phase
through two flops. ``core_clk`` samples ``left_ref80`` and reads 1 when the
divider is on the crossing's even edges, and ``out_sclk`` samples ``out_ref``
and reads 1 when the right divider is on its aligned edge. Each miss gives one
ALIGNWD pulse, which moves the divided clock by one edge-clock cycle, up to
four pulses. The sequencer then releases the domain reset, and checks the
sample in every cycle for as long as the PLL lock holds. A miss after the
fourth pulse or while running sets ALARM bit 2 on the left and bit 3 on the
right. The core domain also compares
``left_ref40``, sampled by ``core_clk``, with its own crossing phase in every
cycle, and a mismatch sets ALARM bit 2 too.

The sector CLKDIVF divides the sector logic's forwarded clock, which has no
phase relation to ``bc_clk``, so no clock of this board can check it. It is
reset with the sector domain and never aligned with ALIGNWD. The receiver
finds the word and lane alignment in the ``sl_clk`` words by CRC delineation,
which absorbs the divider's phase, and the sector crossing measures the word
phase against the crossing (12.3). A slip of the divider after alignment
shifts each lane by two bits, which shows as sector words with a CRC error
(``SECTOR_CRC``), and three of them in a row drop the link, which then aligns
again (interface 3.3). ALARM bit 4 is
therefore reserved and reads 0.

12.2 Crossings
--------------

The window of a crossing is the period of the destination clock less a setup
margin of 1 ns, which covers register setup and the skew between two primary
clock trees. A multi-bit Gray-coded pointer also must not change twice within
its window, so its window is the shorter of the two periods less 1 ns. Data
held with a toggle changes in the same source cycle as the toggle and is
taken at least two destination edges later, so it has the window of the
toggle. A multi-bit value that is neither Gray-coded nor held is static while
it is read, or its bits are independent flags. The receive byte pair comes
from the same VCO as ``rx_clk`` and is loaded 6.0 ns before the ``rx_clk``
edge that takes it, so its window is 6.0 ns less 1 ns. The crossings are listed
below, in the order of ``flow/crossings.tsv``, which adds the names of the
receiving registers.

============= ============= ======================================== ======================== =======
From          To            Signals                                  Structure                Window
============= ============= ======================================== ======================== =======
core          sram          capture FIFO write pointer, replay FIFO  Gray, 2 flops            7.33 ns
                            read pointer
core          sram          capture start, header request and replay toggle, 2 flops          7.33 ns
                            command toggles
core          sram          capture base, header words, final-header held with its toggle     7.33 ns
                            flag, replay run flag
core          sram          capture or replay active, core domain up 2 flops                  7.33 ns
core          left_sequence left CLKDIVF aligned                     2 flops                  7.33 ns
sram          core          capture FIFO read pointer, replay FIFO   Gray, 2 flops            7.33 ns
                            write pointer
sram          core          header and replay acknowledge toggles    toggle, 2 flops          11.5 ns
sram          core          SRAM domain up                           2 flops                  11.5 ns
left_sequence core          end of the left start sequence           reset release            none
core          out           output frame store, 4 x 84               LUT RAM, read a crossing 7.33 ns
                                                                     later
core          out           crossing marker on both out_sclk edges   2 samplers, 2 flops      7.33 ns
core          out           core domain in reset                     2 flops                  7.33 ns
core          out           OUTPUT_DELAY                             2 flops, two equal       7.33 ns
                                                                       samples
core          out_ref       crossing marker on both out_ref edges    2 samplers, 2 flops      7.33 ns
out_ref       out           out_ref samples of the crossing marker   2 flops                  7.33 ns
out_ref       out           out_ref, right CLKDIVF check             clock sampled as data    none
out_ref       out           end of the right start sequence          reset release            none
out           out_ref       right CLKDIVF aligned                    2 flops                  7.33 ns
out           core          measured output quarter (OUTPUT_PHASE)   2 flops per bit, two     11.5 ns
                                                                     equal samples
sector        core          sector word FIFO, CRC error and write    LUT RAM, read at         11.5 ns
                            lap, 4 x 34                              SECTOR_DELAY
sector        core          sector word count                        Gray, 2 flops on each    11.5 ns
                                                                     edge
sector        core          sector link aligned                      2 flops                  11.5 ns
sector        core          sector lead index                        static while aligned     11.5 ns
core          sector        power-on reset of the sector domain,     reset release            none
                            sector link lost
eth           sector        RESET_CTRL bit 3                         reset release            none
eth           core          register bridge request toggle           toggle, 2 flops          11.5 ns
eth           core          register file refusal toggle             toggle, 2 flops          11.5 ns
eth           core          bridge address, write flag, data and     held with its toggle     11.5 ns
                            bad-value flag
eth           core          register file copy                       static while the core is 11.5 ns
                                                                     in reset
eth           core          RESET_CTRL bit 0                         reset release            none
core          eth           bridge acknowledge toggle, core port     toggle, 2 flops          7.0 ns
                            ready
core          eth           bridge status and read data              held with its toggle     7.0 ns
core          eth           CLOCK_STATUS and ALARM bits, run state   2 flops per bit          7.0 ns
eth           sram          Ethernet domain up                       2 flops                  7.0 ns
eth           sram          host response FIFO read pointer          Gray, 2 flops            7.0 ns
eth           sram          RESET_CTRL bit 1                         reset release            none
sram          eth           SRAM domain up                           2 flops                  7.0 ns
left_sequence eth           left CLKDIVF alarm                       2 flops                  7.0 ns
eth           out           RESET_CTRL bit 2                         reset release            none
out           eth           output phase alarm, output domain ready  2 flops per bit          7.0 ns
out_ref       eth           right CLKDIVF alarm                      2 flops                  7.0 ns
rgmii         eth           receive FIFO frame count                 Gray, 2 flops            7.0 ns
eth           rgmii         receive FIFO read pointer                Gray, 2 flops            7.0 ns
rgmii_capture rgmii         byte pair of the receive pins            same VCO, held 8 ns      5.0 ns
eth           rgmii         Ethernet domain reset, receive hold      reset release            none
left_ref40    core          left_ref40, crossing phase check         clock sampled as data    none
left_ref80    core          left_ref80, left CLKDIVF check           clock sampled as data    none
left_sequence left_op       STOP of the left edge clock              clock control            none
left_sequence link_eclk     RST and ALIGNWD of the left CLKDIVF      clock control            none
out_ref       right_op      STOP of the right edge clock             clock control            none
out_ref       out_eclk      RST and ALIGNWD of the right CLKDIVF     clock control            none
core          sector_eclk   RST of the sector CLKDIVF, power-on      clock control            none
                            reset
eth           sector_eclk   RST of the sector CLKDIVF, RESET_CTRL    clock control            none
                            bit 3
============= ============= ======================================== ======================== =======

A reset is asserted at once and released through three flops of the
destination clock, so it needs no window. nextpnr still times the path into
the asynchronous reset and reports it with the other paths of its pair, so
the check holds it to the smallest window of the pair. A clock control
(STOP, RST or ALIGNWD of a clock primitive) and a clock sampled as data are
not timed by nextpnr, and no check bounds them. The reference phases leave a
quarter of the reference period between the sampling edge and the nearest
reference edge: 3.1 ns for ``left_ref80``, 6.25 ns for ``left_ref40`` and
2.1 ns for ``out_ref``. That margin must cover the difference between the
reference's routed delay and the insertion delay of the sampling clock.

The data of a block RAM FIFO (capture, replay and Ethernet receive) crosses
inside the block RAM and has no routed path. The data of the two LUT RAM
FIFOs has a routed path, but nextpnr gives no delay from the write clock to
the LUT RAM output, so the check bounds only their read address.

The values in the table that cross without a Gray code or a handshake are
safe for the reasons below.

- ``OUTPUT_PHASE`` is taken only when two samples a cycle apart agree. The
  quarter changes at most once a crossing, and its two synchronizers resolve
  at most a cycle apart.
- The run state of ``RUN_STATE`` is taken in the same way.
- The bits of ``CLOCK_STATUS`` and ``ALARM`` are independent flags, each
  synchronized and used on its own.
- The register file copy is written only by an acknowledged bridge write,
  that is while the core is running, and the core loads it only in reset.
  A reset through ``RESET_CTRL`` follows the write's reply, and a reset by
  lock loss lasts at least the 1,024-cycle settling of the start sequence.
- ``OUTPUT_DELAY`` is written only in the configure state. Its two select
  bits can be seen a cycle apart, so the output side takes a value only when
  two samples a cycle apart agree.
- The sector lead index changes only before the link is aligned, at least
  16 words before the aligned flag rises. The core takes it only while its
  synchronized aligned flag is clear and holds it while the flag is set.

12.3 Fixed-latency crossings
----------------------------

The sector words and the output frames cross with a fixed latency. The
sector receiver measures where the first bit of a word falls in the crossing,
in eighths of a crossing from the crossing's start (``SECTOR_PHASE``). The
crossing X of a word is counted from the ``SECTOR_DELAY`` point: a first bit
at or after that point of crossing c and before that point of crossing c + 1
gives X = c. The installation register, not the measurement, therefore
decides X, and X is the same after every reset. When the measured phase lies
2 eighths (6.25 ns) or less from the point the sector phase alarm is set.
``SECTOR_PHASE`` reads in eighths but resolves a quarter of a crossing,
because the word count is sampled on both edges of the 80 MHz core clock,
so a reading lies within 2 eighths of the true phase.

The output side samples the core's crossing marker on both edges of
``out_sclk`` and of ``out_ref``, a quarter of an ``out_sclk`` cycle apart, and
places each marker transition in one quarter (``OUTPUT_PHASE``). It reads the
frame store ``OUTPUT_DELAY`` cycles after the marker as sampled on the edge
that ``OUTPUT_EDGE`` selects. The output phase alarm is set when a transition
is not a clean step across the four samples, when it falls in a quarter next
to the selected edge, or when a marker arrives out of step with the output's
own crossing count.
The marker cleared by a core reset is not measured. A new ``OUTPUT_DELAY``
is taken at the end of the frame on the lanes and the next marker starts the
frames again, so at most three crossings pass without a frame and no alarm
is raised.

12.4 Sector link alignment
--------------------------

The sector receiver finds the word and lane alignment with every lane's
delay at one search tap and confirms it on more words. It then scans each
lane's eye from there, sets the lane to the middle of the eye and checks
128 words (interface 3.3). A delay tap is 25 ps, so the default tap 64
samples the bit that was at the pins 1.6 ns before each forwarded-clock
edge. A bit edge within the jitter of that point makes the words fail at
random, so the search is tried at the five taps below, which lie a fifth of
a bit (625 ps) apart around the bit.

===== ===== ========== ====================================================
Order Tap   Delay      Reached from
===== ===== ========== ====================================================
1     64    1,600 ps   reset of the sector domain (LOADN value)
2     89    2,225 ps   reload to tap 64, then 25 taps up
3     39    975 ps     reload to tap 64, then 25 taps down
4     114   2,850 ps   reload to tap 64, then 50 taps up
5     14    350 ps     reload to tap 64, then 50 taps down
===== ===== ========== ====================================================

The search judges one word per crossing and steps through 270 hypotheses of
lead index, write parity and lane skews, and four good words with a proof in
a row pass. On a clean stream it passes at the true alignment within 278
judged words (282.5 crossings) for every word phase, lane lag and tag, and
never at a wrong one (``scripts/sector_search_model.py``). Each search tap
is given 320 judged words, and a pass must be followed by 124 more good
words at the search tap. A scan takes a failed word as the eye edge only
when the next word at the same tap fails too.

Every lane is moved to the next tap of the table, after tap 5 to tap 1
again, and the search starts from its first hypothesis after three settle
words, when any of the following fails:

- the search, which passes no hypothesis in its 320 words,
- the confirmation, on any word with a CRC error,
- the first word of a lane's down scan at the search tap, twice in a row,
- the check, on any word with a CRC error.

The bit edges of one lane, jitter and the register's setup and hold window
included, that spread over less than 625 ps can cover at most one search tap,
so the four lanes leave at least one tap clear of all their edges. At a clear
tap every word of the search, the confirmation and the check is sampled away
from an edge, and the attempt passes. A tap that an edge reaches only now
and then can pass the search, and there the other lanes' errors would end a
lane's scan short of its edge and leave the lane near the edge. The
confirmation turns such a tap away unless its errors are rare, the second
word makes a false edge rarer still, and the check of 128 words catches a
lane left with a word error rate of a few percent. These three steps lower
the chance of such an outcome but do not rule it out.

The bound of interface 3.3 takes the first four taps as failing at their
longest, with a search that passes at its last word, a confirmation, full
scans in which every judged tap takes two words, and a check that fails at
its last word, and the fifth as passing. Each lane's scan is the longest
over every scan end the receiver can reach. The derivation is that of
``scripts/sector_realign_bound.py``.

=============================================================== =========
Part                                                            Crossings
=============================================================== =========
Loss to the release of the sector-domain reset                  4
Tap 64 fails: zero word, search 326, confirmation, scans 1,421  2,002.5
Tap 89 fails: move 30, search 326, confirmation, scans 1,509    2,120
Tap 39 fails: move 30, search 326, confirmation, scans 1,329    1,940
Tap 114 fails: move 55, search 326, confirmation, scans 1,641   2,277
Tap 14 passes: move 55, search 282.5, confirmation, scans 1,233 1,825.5
Aligned flag to ``CLOCK_STATUS``                                3
Words without a proof, 5 in 256 crossings                       205
Total                                                           10,377
=============================================================== =========

A move is the reload, one crossing a tap and three settle words, the
confirmation is 124 words, the check 131 with its settle words, and the
scans of four lanes are four lane scans and the settle words between them.
When tap 64 is clear the first attempt passes: 4 + 283.5 + 124 + 1,421 +
131 + 3 crossings and 40 words without a proof give 2,007 crossings.

13. Resets and ports
====================

13.1 Domain resets
------------------

Each clock domain has its own reset, which is the lock of its PLL, its bit of
``RESET_CTRL`` or the configuration of the device. The effect of a reset of
one domain alone is given below.

============ ==================================================================
Domain       Effect of its reset alone
============ ==================================================================
core         ``bx_count`` restarts at 0, links lose frame lock, stores, rings,
             threads and the delay line are cleared, ``RS_OFFSET`` is 0 and no
             resynchronization has been received, register copies are loaded
             from the register file before release, capture and replay are
             aborted, ``SNAPSHOT_STATUS`` is cleared, core counters are
             cleared. Candidates in flight are lost,
             and the output domain sends idle frames with tag 0 while no frame
             arrives from the core.
SRAM         the controller and its FIFOs are idle, capture and replay are
             aborted with their status bits set, the memory contents are kept
output       the lanes finish the frame on them and then send zeros, frames
             due meanwhile are counted in ``OUTPUT_DROPS``, and on release the
             gearbox is realigned to the crossing and checked against
             ``OUTPUT_DELAY``
sector       the receiver retrains its delays on idle words and finds word
             alignment again, and every crossing meanwhile is answered as an
             unprocessed frame and counted in ``SECTOR_UNLOCKED``
Ethernet     the MAC, the control protocol state and its stored replies are
             cleared. The register file and tables keep their contents, which
             only configuration of the device initializes.
receive      the receive PLL's lock holds the receive state machine's input
             idle, so a frame in progress is dropped as a bad frame, and the
             frames already stored are kept (RGMII timing budget, section 5.4)
============ ==================================================================

A stored reply lost in an Ethernet reset means that a repeated request is
executed again.

13.2 Ports
----------

No port accepts a transfer while the logic behind it is in reset. Each source
side sees the destination's ready flag through the two flops of section 12.2.
The ports and their behaviour are listed below.

========================== ================================= ========================
Port                       Refuses when                      Result
========================== ================================= ========================
register bridge, core      core in reset or its clock lost   status 3, no write
register bridge, core      configure-state register or table status 1 or 2, no write
                           while running or draining
host memory                SRAM domain in reset              status 3
host memory write          capture or replay active          status 7
capture FIFO               SRAM domain in reset              capture aborted
replay FIFO                core in reset                     replay aborted
output frame FIFO          output domain in reset            frame dropped, counted
sector word FIFO           sector domain in reset, not       answered unprocessed,
                           aligned, or link lost (interface  counted in
                           section 3.3)                      ``SECTOR_UNLOCKED``
receive FIFO               Ethernet domain in reset          frame dropped
========================== ================================= ========================

Each FIFO slot holds bit 2 of the write count beside the word, so a slot
that still holds the word of four crossings before shows that the word of
the crossing read has not arrived. A lost link holds the ``sl_clk`` logic of
the receiver in reset from the core side until ``sl_clk`` runs, and the link
then aligns again as after a reset of the sector domain.

A request in the first source cycles after a destination's reset ends is
either refused with status 3 or accepted whole, depending on when the ready
flag arrives. Either outcome is correct, no request is half executed, and a
repeat after the flag has arrived is accepted.

13.3 Status codes
-----------------

The register bus returns one status code for every request, and the control
protocol carries it in its reply.

====== ================ ========================================================
Code   Name             Meaning
====== ================ ========================================================
0      ``OK``           request executed
1      ``RUNNING``      configure-state register or table accessed while running
2      ``DRAINING``     write refused while draining
3      ``IN_RESET``     target domain in reset or its clock lost
4      ``BAD_ADDRESS``  no register or table at the address
5      ``BAD_VALUE``    value out of range or breaking a rule of interface 11.3
6      ``READ_ONLY``    write to a read-only register
7      ``BUSY``         capture or replay start, memory write or write of an idle
                        register while capture or replay is active
====== ================ ========================================================

14. Figures kept against the device
===================================

Where a requirement figure contradicts the device or another figure, the
external figure is kept and the arithmetic is recorded here.

The requirement places the 106 SRAM pins along the bottom. The Trellis
database of the LFE5U-85F lists 259 bonded user I/O in the CABGA554 package:
80 on the left (banks 6 and 7), 80 on the right (banks 2 and 3), 72 on the top
(banks 0 and 1) and 27 on the bottom, which are the 14 pins of bank 4 and the
13 sysCONFIG pins of bank 8. The 106 pins and the SRAM are kept, and the bus
wraps round the lower corners: bank 4 14, bank 3 48, bank 6 30, bank 2 6 and
8 dual-purpose pins of bank 8, 106 in all. The pin plan records the placement.

The requirement estimates 24 block RAMs for the segment finders. The
contract's ring and r-t tables need 5 per finder, and a pair adds its fit
inverse and two height-sum tables, 78 in all. The board uses 184 of 208
against the estimated 123, because the link receivers, the snapshot unit and
the Ethernet unit keep counters, queues and tables in block RAM to save
logic (section 11.1). The requirement estimates 90 multipliers and the board
uses 116 of 156, 108 of them in the finders.

A candidate is numbered by the pin crossing of its sector word, A = X, and
not by the crossing in which the word reaches the seed manager. Numbered the
other way, the start crossing A + L - 35 would send the frame in crossing
X + L + 3, 63 crossings after the sector word at L = 60.
