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
data is taken by the input registers at E4. The SRAM clocks ``sram_clk[1:0]``
are driven from a PLL output of the same frequency whose phase offset is
``phi`` relative to ``sram_clk``, through a PIO output without a register.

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
for every other pin alike.

3. Commands and write data
==========================

With the data path D and the clock path C of one die tracking each other, the
difference D - C lies within 0.5 ns +/- 0.6 ns. The SRAM edge that takes a
command launched at E0 comes at E1 + phi + C. Setup and hold then require

::

    phi >= (D - C)max + tS - T + trace difference = 1.1 + 1.4 - 8.33 + 0.1 = -5.73 ns
    phi <= (D - C)min - tH - trace difference     = -0.1 - 0.4 - 0.1        = -0.60 ns

The window is 5.13 ns wide. The budget takes phi = -3.125 ns (225 degrees),
which is 12 steps of the 480 MHz VCO eighth and leaves the margins below.
Write data follows the same path two cycles later and has the same margins.

============================= ========== ==========
Path                          Setup      Hold
============================= ========== ==========
Address and control           2.61 ns    2.53 ns
Write data                    2.61 ns    2.53 ns
============================= ========== ==========

4. Read data
============

Read data of the SRAM edge E3 + phi + C is taken by the input registers at
E4. It is valid from E3 + phi + Cmax + tCO + trace max and holds until
E4 + phi + Cmin + tOH + trace min.

::

    setup margin = T - (phi + Cmax + tCO + trace max + tSU)
                 = 8.33 - (-3.125 + 5.0 + 3.0 + 1.0 + 1.0) = 1.46 ns
    hold margin  = phi + Cmin + tOH + trace min - tHD
                 = -3.125 + 3.0 + 1.3 + 0.3 - 1.0          = 0.48 ns

The hold margin depends on the absolute clock path delay Cmin and is the
smallest figure of the interface. A larger phi gains hold and loses setup
of the commands, one for one.

5. Bus turnaround
=================

The SRAMs drive the data of a read from their edge E3 + phi + C until tCHZ
after their next edge, so by E4 + phi + Cmax + tCHZ + trace max = E4 + 5.9 ns.
Write data of a command that follows the read with one idle cycle would leave
the pins at E4 + Dmin = E4 + 2.0 ns and overlap by up to 3.9 ns. The
controller therefore leaves two idle cycles after a read before a write, and
the write data then leaves at E5 + 2.0 ns = E4 + 10.3 ns, 4.4 ns after the
SRAMs have released the bus. A read may follow a write at once. The pin
registers release the bus by E3 + Dmax = E3 + 5.4 ns, and the SRAMs drive the
read data from E4 + phi + Cmin + tCLZ = E4 + 1.2 ns, 4.1 ns later.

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

The margins of the interface at 120 MHz are listed below. Every figure rests
on the assumed values of section 2.

========================= ==========
Path                      Margin
========================= ==========
Command setup             2.61 ns
Command hold              2.53 ns
Write data setup          2.61 ns
Write data hold           2.53 ns
Read data setup           1.46 ns
Read data hold            0.48 ns
Turnaround, read to write 4.4 ns
Turnaround, write to read 4.1 ns
========================= ==========
