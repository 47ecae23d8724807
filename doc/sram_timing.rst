.. ============================================================================
.. sram_timing.rst
.. Timing budget of the snapshot SRAM interface
.. ============================================================================

==============================================
Boulia-SF Segment Finder: SRAM Timing Budget
==============================================

1. Interface
============

The two 1M x 36 pipelined synchronous SRAMs share address and control and run
at ``sram_clk``, 120 MHz (period T = 8.33 ns). Every address, control and data
pin has its register in the PIO: the output registers of ``sram_addr``,
``sram_bw_n``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n`` and ``sram_dq``, the
release register of each ``sram_dq`` pin and the input register of each
``sram_dq`` pin, 247 in all. Each is an ECP5 I/O flip-flop primitive
(``OFS1P3IX``, ``OFS1P3JX`` or ``IFS1P3IX``) instantiated for its pin, which
nextpnr places in the IOLOGIC of the pin. Inferred registers are not used,
because synthesis merges registers with equal inputs and the 72 output
enables and the byte writes of one device would then share one register. A
data pin is released while its release register is high. That register must
reach the T input of the pin buffer with no gate between, so the top level
connects each data pin through a ``BB`` primitive with T taken from
``sram_dq_release``. The command registers take the SRAM domain reset. The
data registers take none, so a write already issued when that reset comes
still drives its data, and the release registers, set by configuration,
follow the write pipeline and release the bus within four cycles.
``sram_adv`` is held low and has no register.

A command leaves the pin registers at edge E0 and is taken by the SRAMs at
their next clock edge. Write data leaves two edges later, at E2, and read
data is taken by the input registers at E4.

The SRAM domain clock and the clock of the SRAM pins are two outputs of the
right PLL, so they share one VCO and their phase offset ``phi`` is fixed. The
offset is set in the PLL in eighths of a VCO cycle (0.26 ns). The two clocks
are listed below.

================= ======= ============ ========== ==============================
Clock             PLL     Divider      Phase      Path
================= ======= ============ ========== ==============================
``sram_clk``      CLKOS2  VCO / 4      0          primary clock to the pin
                                                  registers
``sram_pin_clk``  CLKOS3  VCO / 4      phi =      general routing to the pad
                                       -3.385 ns  buffers of ``sram_clk[1:0]``
================= ======= ============ ========== ==============================

The SRAM clocks leave through a PIO output without a register. Their path is
general routing, whose delay follows the distance from the PLL, so the right
PLL is fixed at the lower right corner (``EHXPLL_LR``), beside both clock pins
(T26 in bank 3 for device 0, AB26 in bank 4 for device 1). An output register
(``ODDRX1F``) on the clock pins was not taken, because its clock-to-pad range
is that of D below and leaves no read window (section 4).

2. Assumed figures
==================

No figure below has been measured on the board. The ECP5 figures are taken as
assumed values for speed grade 8 of the kind given in the external switching
characteristics of the ECP5 and ECP5-5G Family Data Sheet, and must be
confirmed against that table and against the routed delays. The SRAM figures
are those of a typical 1M x 36 pipelined SRAM of the 200 MHz grade.

==================================================== ======= ======= ========
Figure                                               Min     Max     Source
==================================================== ======= ======= ========
ECP5 output register, clock to pad (D)               2.0 ns  5.4 ns  assumed
ECP5 clock path, PLL output to pad (C)               3.0 ns  5.0 ns  assumed
ECP5 skew of D against C on one die                  -0.6 ns 0.6 ns  assumed
ECP5 input register setup at the pad                 -       1.0 ns  assumed
ECP5 input register hold at the pad                  -       1.0 ns  assumed
SRAM clock to output (tCO)                           -       3.0 ns  assumed
SRAM output hold (tOH)                               1.3 ns  -       assumed
SRAM clock to low impedance (tCLZ)                   1.3 ns  -       assumed
SRAM clock to high impedance (tCHZ)                  -       3.0 ns  assumed
SRAM setup (tS), address, control and data           -       1.4 ns  assumed
SRAM hold (tH)                                       -       0.4 ns  assumed
Board trace, any SRAM pin including bank 8           0.3 ns  1.0 ns  assumed
Board trace difference, clock against its pins       -0.1 ns 0.1 ns  assumed
==================================================== ======= ======= ========

The bank 8 pins carry eight address bits. Their traces run round the lower
corner and are the longest, so the 1.0 ns maximum is taken for them and
for every other pin alike. No jitter figure is assumed. The two clocks share
one VCO, so jitter between them does not reach the commands, but the period
jitter of the right PLL comes off the read margins.

The board is not routed, and nextpnr has no delay model of the clock tree,
the I/O logic or the pad buffers, so no figure above can be replaced by a
routed delay. In a trial placement with the right PLL at its fixed site
(``runs/sram_clock.md``), nextpnr routed the pin clock to T26 in 0.91 ns and
to AB26 in 0.78 ns of general routing, which is part of C. From the upper
right corner the same routes took 4.66 and 4.80 ns.

3. Commands and write data
==========================

The data path D and the clock path C of one die track each other. D - C is
2.0 - 3.0 = -1.0 ns at the fast corner and 5.4 - 5.0 = 0.4 ns at the slow
corner, and the skew of 0.6 ns widens this to -1.6 to 1.0 ns. The SRAM edge
that takes a command launched at E0 comes at E1 + phi + C. Setup and hold
then require

::

    phi >= (D - C)max + tS - T + trace difference = 1.0 + 1.4 - 8.33 + 0.1 = -5.83 ns
    phi <= (D - C)min - tH - trace difference     = -1.6 - 0.4 - 0.1        = -2.10 ns

Write data follows the same path two cycles later and has the same window.
At phi = -3.385 ns the margins are as follows.

============================= ========== ==========
Path                          Setup      Hold
============================= ========== ==========
Address and control           2.45 ns    1.29 ns
Write data                    2.45 ns    1.29 ns
============================= ========== ==========

4. Read data
============

Read data of the SRAM edge E3 + phi + C is taken by the input registers at
E4. The clock crosses the board to the SRAM and the data crosses it back, so
two traces lie on the path. The data is valid at the FPGA pins from
E3 + phi + Cmax + trace max + tCO + trace max and holds until
E4 + phi + Cmin + trace min + tOH + trace min. The read window is

::

    phi <= T - Cmax - 2 x trace max - tCO - tSU   = 8.33 - 5.0 - 2.0 - 3.0 - 1.0 = -2.67 ns
    phi >= tHD - Cmin - 2 x trace min - tOH       = 1.0 - 3.0 - 0.6 - 1.3        = -3.90 ns

It is 1.23 ns wide and lies inside the command window, so it sets the phase.
Its middle is -3.28 ns, and the nearest PLL step is 13 eighths of a VCO cycle
ahead of ``sram_clk``, phi = -3.385 ns.

::

    setup margin = T - (phi + Cmax + 2 x trace max + tCO + tSU)
                 = 8.33 - (-3.385 + 5.0 + 2.0 + 3.0 + 1.0) = 0.72 ns
    hold margin  = phi + Cmin + 2 x trace min + tOH - tHD
                 = -3.385 + 3.0 + 0.6 + 1.3 - 1.0          = 0.51 ns

These are the smallest margins of the interface, and both rest on the
absolute delay of C. Clock pins driven by an output register would take the
range of D, 2.0 to 5.4 ns, for C. The window would then need
phi <= -3.07 ns for setup and phi >= -2.90 ns for hold, which no phase meets.

5. Bus turnaround
=================

The SRAMs drive the data of a read from their edge E3 + phi + C until tCHZ
after their next edge. That data reaches the FPGA pins until
E4 + phi + Cmax + trace max + tCHZ + trace max = E4 + 6.6 ns. Write data of a
command that follows the read with one idle cycle would leave the pins at
E4 + Dmin = E4 + 2.0 ns and overlap by up to 4.6 ns. The controller therefore
leaves two idle cycles after a read before a write, and the write data then
leaves at E5 + 2.0 ns = E4 + 10.3 ns, 3.7 ns after the read data has ended.

A read may follow a write at once. The pin registers release the bus by
E3 + Dmax = E3 + 5.4 ns, which reaches the SRAM pins by E3 + 6.4 ns. The SRAMs
drive the read data from E4 + phi + Cmin + trace min + tCLZ = E4 + 1.2 ns
(E3 + 9.5 ns), 3.1 ns later.

6. Controller pipeline
======================

The controller decides one access per cycle and registers the decision
before it reaches the pins. The stages are listed below, in ``sram_clk``
cycles from the decision in cycle D.

========= =====================================================================
Cycle     Step
========= =====================================================================
D         arbiter decides from registered ready flags, FIFO heads and
          addresses are sampled, the capture FIFO is popped
D + 1     issue register selects address and byte writes, the host FIFO is
          popped
D + 2     command at the pins (E0), capture word from the block RAM output
          register joins the write data
D + 4     write data at the pins (E2)
D + 5     read data taken by the input registers (E4)
D + 6     read data in the controller, ``READ_LATENCY`` = 6
========= =====================================================================

The host FIFO is popped a cycle after its grant, which keeps the pop off the
arbiter's path, so one host access follows another after a gap of at least
one cycle. That still allows 60 million host accesses a second against the
27.8 million that the Ethernet can request.

Every ready flag is a register or a gate of registers. The capture FIFO's
empty flag and the replay and host FIFO levels are registered, and each
trails the true value by up to one cycle in the safe direction. Replay and
host reads are issued only while the registered level plus the reads in
flight leaves four spare entries, which covers the words that the registers
do not yet count.

Capture comes first, replay second and the host third, and a write waits
two cycles after a read for the bus turn of section 5. A capture write
that finds a replay or host read decided in the cycle before therefore
waits two cycles and is decided in the third, so the worst capture wait is
3 cycles (25 ns), as before the pipeline. The header writes at Z1 and at
the end of a capture, four cycles each, also go ahead of capture. The
registered empty flag adds one cycle between a word entering the capture
FIFO and its ready flag, which is latency and not a wait of the arbiter.

7. Summary
==========

The margins of the interface at 120 MHz are listed below for the built
phase, phi = -3.385 ns from the right PLL's CLKOS3 through general routing to
the clock pins. Every figure rests on the assumed values of section 2.

========================= ==========
Path                      Margin
========================= ==========
Command setup             2.45 ns
Command hold              1.29 ns
Write data setup          2.45 ns
Write data hold           1.29 ns
Read data setup           0.72 ns
Read data hold            0.51 ns
Turnaround, read to write 3.7 ns
Turnaround, write to read 3.1 ns
========================= ==========
