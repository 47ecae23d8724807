.. ============================================================================
.. rgmii_timing.rst
.. Timing budget of the RGMII interface to the PHY
.. ============================================================================

===============================================
Boulia-SF Segment Finder: RGMII Timing Budget
===============================================

1. Interface
============

The PHY is connected by RGMII at 1000 Mb/s. Each direction has a 125 MHz
clock (period 8 ns) and four data lines and a control line that change on
both clock edges, the low nibble with the rising edge and the high nibble
with the falling edge. All twelve pins are LVCMOS25 in bank 1, the transmit
pins with ``SLEWRATE=FAST``.

On the transmit side ``rgmii_txd`` and ``rgmii_tx_ctl`` leave ``ODDRX1F``
cells clocked by ``eth_clk``. ``rgmii_tx_ctl`` carries the transmit enable on
both edges, since the board never signals a transmit error. ``rgmii_txc``
leaves an ``ODDRX1F`` cell clocked by ``eth_clk90`` with the constant inputs
1 and 0. The Ethernet PLL runs its VCO at 500 MHz and places ``eth_clk90``
7 VCO eighths, 1.75 ns or 78.75 degrees, after ``eth_clk``, and both come
from the VCO through equal dividers. The board therefore sends the clock
inside the data eye, and the PHY must add no transmit delay.

On the receive side ``rgmii_rxc`` enters on ``PCLKT1_0`` and is the reference
of the receive PLL, the upper right PLL, which the pin reaches by a
dedicated route. The PLL takes its feedback from CLKOP through the primary
clock network, so ``rx_clk`` (CLKOP, 125 MHz) at the registers follows
``rgmii_rxc`` at the pin. CLKOS runs at 250 MHz, 2.0 ns after CLKOP, and
clocks an input register on each of ``rgmii_rxd`` and ``rgmii_rx_ctl``
without an input delay. Its rising edges sample the low nibble and, 4.0 ns
later, the high nibble, so the PLL's duty cycle does not enter the
sampling. The two samples are paired in the 250 MHz domain and handed to
``rx_clk`` (section 5.3).

The PHY is not managed over MDIO, so its straps fix its mode. They must
select RGMII, 1000 Mb/s and no delay of the receive clock. Section 5.2 shows
that the setting with the receive clock delayed in the PHY closes for no
sampling phase.

2. Assumed figures
==================

No figure below has been measured on the board. The RGMII figures are those
of the Reduced Gigabit Media Independent Interface specification, version 2.0,
section on timing specifics. The ECP5 figures are taken as assumed values
for speed grade 8 of the kind given in the external switching characteristics
and the sysCLOCK PLL timing of the ECP5 and ECP5-5G Family Data Sheet, and
must be confirmed against those tables. The input register figures are those
of a PIO input register whose primary clock comes from a PLL with its
feedback through the primary network. The PLL's phase error, its jitter and
the skew between the feedback tap and the registers are added to them
separately. The skew and trace figures of the board are those of the SRAM
timing budget.

========================================================== ======= ======= ========
Figure                                                     Min     Max     Source
========================================================== ======= ======= ========
PHY output setup, receive clock delayed (TsetupT)          1.2 ns  -       assumed
PHY output hold, receive clock delayed (TholdT)            1.2 ns  -       assumed
PHY output skew, receive clock not delayed (TskewT)        -0.5 ns 0.5 ns  assumed
PHY clock duty cycle at 1000 Mb/s (Duty_G)                 45 %    55 %    assumed
PHY input setup, clock delayed by the sender (TsetupR)     1.0 ns  -       assumed
PHY input hold, clock delayed by the sender (TholdR)       1.0 ns  -       assumed
ECP5 input register setup, PLL clock (tSU_GPLL)            -       0.7 ns  assumed
ECP5 input register hold, PLL clock (tH_GPLL)              -       0.3 ns  assumed
ECP5 PLL output phase against its reference, static        -0.1 ns 0.1 ns  assumed
ECP5 PLL output jitter, peak                               -0.1 ns 0.1 ns  assumed
ECP5 skew of two primary clock taps, feedback and register -0.1 ns 0.1 ns  assumed
ECP5 PLL output duty cycle                                 45 %    55 %    assumed
ECP5 PLL VCO frequency                                     400 MHz 800 MHz assumed
ECP5 skew of two output paths on one die                   -0.6 ns 0.6 ns  assumed
Board trace difference, clock against its data             -0.1 ns 0.1 ns  assumed
========================================================== ======= ======= ========

The three PLL and clock tree rows together give the sampling instants an
uncertainty u of 0.3 ns either way.

3. Routed figures
=================

The receive path was placed and routed on its board pins with the Ethernet
PLL beside it (``make -C tb/unit/eth ooc``, nextpnr-ecp5 0.11, seeds 1 to
3, ``runs/ooc_eth.md`` section 6). nextpnr gives the primary clock network,
the I/O logic and the pad buffers no delay, so only the routes below are
measured, and the pad buffers of the clock and of the data are taken as
equal.

================================================== =============== ==============================
Route                                              Delay           Path
================================================== =============== ==============================
``rgmii_rxc`` pin to the receive PLL's CLKI        0.25 ns         dedicated, ``PCLKT1_0`` to
                                                                   ``REFCLK`` of ``EHXPLL_UR``
``rx_clk`` to the receive PLL's CLKFB              none given      primary network, tap at X125/Y5
Byte pair to the ``rx_clk`` registers, with        0.94 to 1.19 ns general routing
clock to output
``eth_osc`` pin to the Ethernet PLL's CLKI         0.25 ns         dedicated, ``PCLKT0_0`` to
                                                                   ``REFCLK`` of ``EHXPLL_UL``
================================================== =============== ==============================

Each of the two upper PLLs is therefore tied to its oscillator pin, and
both are fixed by their ``BEL`` attributes.

4. Transmit
===========

The data of each half cycle leaves at an ``eth_clk`` edge and holds until the
opposite edge, a half period H later. With the PLL duty cycle H lies between
3.6 and 4.4 ns. The ``rgmii_txc`` edge of the same polarity follows the data
edge by 1.75 ns, because the duty cycles of ``eth_clk`` and ``eth_clk90``
are equal. At the PHY pins, with the output skew and the trace difference,

::

    setup = 1.75 - 0.6 - 0.1          = 1.05 ns, margin against TsetupR  0.05 ns
    hold  = Hmin - 1.75 - 0.6 - 0.1   = 1.15 ns, margin against TholdR   0.15 ns

One FPHASE step is 0.25 ns. A step later gives a hold margin of -0.1 ns and
a step earlier a setup margin of -0.2 ns, so 1.75 ns is the only phase of
this VCO with both margins positive.

5. Receive
==========

5.1 Sampling instants
---------------------

Times are taken at the board pins from the rising edge of ``rgmii_rxc``. The
PLL places CLKOP at its feedback tap on CLKI at the PLL, which lags the pin by
the 0.25 ns route of section 3. The 250 MHz edges that sample the low and
the high nibble therefore lie at

::

    t1 = 0.25 + 2.0 = 2.25 ns        t2 = t1 + 4.0 = 6.25 ns

each within u = 0.3 ns. An input register needs its data stable from
tSU_GPLL before to tH_GPLL after its sampling instant, a window of 1.0 ns.

5.2 Eye and margins
-------------------

With the receive clock not delayed in the PHY, the data changes within 0.6 ns
of the clock edge that it belongs to, at the board pins. The falling edge F
lies between 3.6 and 4.4 ns with the PHY's duty cycle. The low nibble is
stable from 0.6 ns to F - 0.6 ns, and the high nibble from F + 0.6 ns to
7.4 ns.

::

    low nibble setup  = t1 - u - 0.7 - 0.6          = 0.65 ns
    low nibble hold   = (3.6 - 0.6) - (t1 + u + 0.3) = 0.15 ns
    high nibble setup = t2 - u - 0.7 - (4.4 + 0.6)   = 0.25 ns
    high nibble hold  = 7.4 - (t2 + u + 0.3)         = 0.55 ns

t1 must lie between 2.0 and 2.4 ns, and 2.25 ns is the only phase step with
both margins positive. The eye leaves 2.0 ns for the register window and the
uncertainty, so a phase step with both margins positive exists while
tSU_GPLL + tH_GPLL + 2u stays below 1.75 ns (1.6 ns here), with the phase
chosen again for the split of setup and hold.

With the receive clock delayed in the PHY, the data is stable for 1.1 ns on
either side of each edge at the board pins. The low nibble needs t1 between
-0.1 and 0.5 ns and the high nibble between 0.3 and 0.1 ns, which no phase
meets. The best phase, t1 = 0.2 ns, leaves -0.1 ns of setup and -0.1 ns of
hold, and the built phase samples both nibbles near their transitions. The
PHY must therefore not delay its receive clock.

5.3 Byte pairing and the rx_clk transfer
----------------------------------------

``rgmii_rx_ctl`` rises with the low nibble of the first byte of a frame. The
250 MHz domain takes that rise as the start of a byte and loads both samples
of each byte into one register, 2.0 ns after an ``rx_clk`` edge, where they
stay for 8 ns. ``rx_clk`` takes them 6.0 ns after the load, which the
crossing list bounds at 5.0 ns (specification 12.2), and the next load comes
2.0 ns after the ``rx_clk`` edge. A false carrier indication sets the pairing
wrong only until the idle gap before the next frame, and carrier extension
is a half-duplex feature that this link does not use.

5.4 Lock and loss of the receive clock
--------------------------------------

The receive PLL locks only to a 125 MHz reference, so the link must run at
1000 Mb/s. When the PHY stops ``rgmii_rxc`` or runs it at another rate, the
PLL drops its lock, which is taken as assumed. The lock holds the registers
that feed the receive state machine in reset, asserted at once and released
three ``rx_clk`` cycles after the lock returns. The state machine then sees
an idle line, so a frame in progress ends as a bad frame, and the frames
already stored and the FIFO pointers stay as they are. An unlocked VCO can
run anywhere in its range, up to 200 MHz on ``rx_clk`` and 400 MHz on the
capture clock, which the out-of-context run times at 223 to 235 MHz and 588
to 706 MHz.

6. Summary
==========

The margins of the interface at 1000 Mb/s are listed below for the built
phases, with the PHY's receive clock not delayed. The sampling figures rest
on the assumed values of section 2 and the routed reference delay of
section 3.

=========================================== ========== ===================
Path                                        Margin     Limited by
=========================================== ========== ===================
Transmit setup                              0.05 ns    ``eth_clk90`` phase
Transmit hold                               0.15 ns    PLL duty cycle
Receive setup                               0.25 ns    high nibble
Receive hold                                0.15 ns    low nibble
Byte pair to ``rx_clk``, routed             3.81 ns    against 5.0 ns
=========================================== ========== ===================
