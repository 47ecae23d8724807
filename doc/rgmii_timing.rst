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
one VCO cycle, 2.0 ns or 90 degrees, after ``eth_clk``, and both come from
the VCO through equal dividers. The board therefore sends the clock inside
the data eye, and the PHY must add no transmit delay.

On the receive side ``rgmii_rxd`` and ``rgmii_rx_ctl`` go without an input
delay to ``IDDRX1F`` cells clocked by ``rgmii_rxc``. The clock enters on
``PCLKT1_0`` and reaches the cells through the primary clock network, with no
PLL. ``Q0`` holds the sample of the rising edge and ``Q1`` that of the falling
edge. The PHY is not managed over MDIO, so its straps fix whether it delays
its receive clock. Both settings are worked out in section 4.

2. Assumed figures
==================

No figure below has been measured on the board. The RGMII figures are those
of the Reduced Gigabit Media Independent Interface specification, version 2.0,
section on timing specifics. The ECP5 figures are taken as assumed values
for speed grade 8 of the kind given in the external switching characteristics
of the ECP5 and ECP5-5G Family Data Sheet, for general I/O on a primary clock
without PLL and for the PLL, and must be confirmed against those tables and
against the routed delays. The skew and trace figures are those of the SRAM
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
ECP5 input register setup, primary clock, no input delay   -       0.0 ns  assumed
ECP5 input register hold, primary clock, no input delay    -       2.7 ns  assumed
ECP5 PLL output duty cycle                                 45 %    55 %    assumed
ECP5 skew of two output paths on one die                   -0.6 ns 0.6 ns  assumed
Board trace difference, clock against its data             -0.1 ns 0.1 ns  assumed
========================================================== ======= ======= ========

3. Transmit
===========

The data of each half cycle leaves at an ``eth_clk`` edge and holds until the
opposite edge, a half period H later. With the PLL duty cycle H lies between
3.6 and 4.4 ns. The ``rgmii_txc`` edge of the same polarity follows the data
edge by 2.0 ns, because the duty cycles of ``eth_clk`` and ``eth_clk90`` are
equal. At the PHY pins, with the output skew and the trace difference,

::

    setup = 2.0 - 0.6 - 0.1          = 1.3 ns, margin against TsetupR  0.3 ns
    hold  = Hmin - 2.0 - 0.6 - 0.1   = 0.9 ns, margin against TholdR  -0.1 ns

The hold margin is negative by 0.1 ns at the extreme of the duty cycle and
of the skew together. An earlier ``eth_clk90`` gains hold and loses setup,
one for one, so one FPHASE step less (1.75 ns) would leave 0.05 ns of setup
and 0.15 ns of hold.

4. Receive
==========

The clock reaches the input registers through the primary network and the
data does not, so the registers sample late against the clock edge at the
pins. With the assumed figures a bit must be stable from 0.0 ns before to
2.7 ns after its clock edge at the board pins, a window of 2.7 ns.

With the receive clock delayed in the PHY, the data is stable for at least
1.2 ns on either side of the edge at the PHY pins, and 1.1 ns at the board
pins.

::

    setup margin = 1.2 - 0.1 - 0.0          =  1.1 ns
    hold margin  = 1.2 - 0.1 - 2.7          = -1.6 ns

Without the delay, the data changes within 0.5 ns of the edge that it belongs
to and changes again a half period later, at least 3.6 ns after the edge.

::

    setup margin = 0.0 - 0.5 - 0.1 - 0.0    = -0.6 ns
    hold margin  = 3.6 - 0.5 - 0.1 - 2.7    =  0.3 ns

The data eye at the board pins is 2.2 ns wide in the first case and 2.4 ns
in the second, against the 2.7 ns window of the input registers, so with
these figures the receive side closes in neither setting of the PHY. The
result rests on the assumed input register figures, which decide where the
registers sample inside the window and must be confirmed before the PHY's
straps are fixed.

5. Summary
==========

The margins of the interface at 1000 Mb/s are listed below. Every figure
rests on the assumed values of section 2.

=========================================== ==========
Path                                        Margin
=========================================== ==========
Transmit setup                              0.3 ns
Transmit hold                               -0.1 ns
Receive setup, clock delayed in the PHY     1.1 ns
Receive hold, clock delayed in the PHY      -1.6 ns
Receive setup, clock not delayed            -0.6 ns
Receive hold, clock not delayed             0.3 ns
=========================================== ==========
