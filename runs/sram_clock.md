# sram_clock: the SRAM pin clock on the right PLL

## Cause and fix

The SRAM clock pins were driven by `sram_clk` itself, so the SRAMs saw their
clock at phi = 0. With the assumed figures of the SRAM timing budget that
fails read setup by 1.67 ns and command hold by 0.60 ns. All four outputs of
the left PLL are used, and the right PLL had CLKOS2 and CLKOS3 spare. These
two now give `sram_clk` and the pin clock `sram_pin_clk`, both at VCO / 4 of
one VCO, so their phase offset is fixed. The left PLL's CLKOS2 stays at
120 MHz and times only the left start sequence, which must not wait for the
right PLL. The SRAM domain reset now waits for both locks.

The budget was recomputed at the same time. Its read path had counted one
board trace, but the clock crosses the board to the SRAM and the data comes
back, so two traces lie on it. With both, the read window is phi = -3.90 to
-2.67 ns. The phase of 13 VCO eighths ahead of `sram_clk`, -3.385 ns, is the
step nearest its middle. The command window was taken from the corner pairs
of D and C plus the on-die skew, -1.6 to 1.0 ns for D - C, in place of a
centre of 0.5 ns that the table did not give.

## Trial of the clock path

A trial top level held `sf_clocks`, three command pins and two data pins of
the SRAM with their I/O registers on `sram_clk`, both SRAM clock pins, and
one output lane on each side. It used the board's pins for every port and
was placed and routed with nextpnr-ecp5 0.11 on the LFE5U-85F. A post-route
script printed `ctx.getNetinfoRouteDelay` for each user of the pin clock.
nextpnr gives the primary clock network, the I/O logic and the pad buffers
no delay, so only the general routing of the pin clock is measured.

The pin clock has no clock load, so it is not promoted to a global and is
routed through general routing from the PLL's CIB. Its delay follows the PLL
site, which nextpnr chose freely until the right PLL was fixed with a `BEL`
attribute.

| Right PLL site | Seed | Route to T26 (device 0) | Route to AB26 (device 1) |
|---|---|---:|---:|
| `X124/Y94/EHXPLL_LR` | 1 | 0.91 ns | 0.78 ns |
| `X124/Y94/EHXPLL_LR` | 2 | 0.91 ns | 0.78 ns |
| `X125/Y4/EHXPLL_UR` | 1 | 4.66 ns | 4.80 ns |

```
DELAY sram_clk[0]$TRELLIS_IO_OUT sram_clk[0]$tr_io I 0.911
DELAY sram_clk[0]$TRELLIS_IO_OUT sram_clk[1]$tr_io I 0.775
```

With the PLL fixed at the lower right corner the Ethernet PLL moved to the
upper right, the right PLL still drove the bank 2 edge clock, and ecppack
packed the trial. A variant with an `ODDRX1F` on each clock pin also routed
and packed (`IOLOGICD.MODE IDDRX1_ODDRX1` in `PICR2` of T26 and
`IOLOGICA.MODE IDDRX1_ODDRX1` in `PICB0` of AB26). It was not taken, because
the assumed clock-to-pad range of an output register, 2.0 to 5.4 ns, leaves
no read window: setup needs phi <= -3.07 ns and hold phi >= -2.90 ns.

## Margins

The margins at the built phase, from the assumed figures only, are listed
below against those that section 7 of the budget gave before.

| Path | Budget before (phi = -3.125 ns, not built) | Built before (phi = 0) | Built now (phi = -3.385 ns) |
|---|---:|---:|---:|
| Command setup | 2.61 ns | 5.73 ns | 2.45 ns |
| Command hold | 2.53 ns | -0.60 ns | 1.29 ns |
| Read data setup | 1.46 ns | -1.67 ns | 0.72 ns |
| Read data hold | 0.48 ns | 3.60 ns | 0.51 ns |
| Turnaround, read to write | 4.4 ns | 1.3 ns | 3.7 ns |
| Turnaround, write to read | 4.1 ns | 7.2 ns | 3.1 ns |

The "built before" column repeats the figures of the old budget's own
formulas at phi = 0, one trace on the read path.

## Checks

The unit testbench of the framer and clocks measures the pin clock
4,948 ps behind `sram_clk` in the PLL model (19 VCO eighths), and fails at
5,209 ps when CLKOS3_FPHASE is set one step later.

## Not checked

The board is not routed, so no figure of the budget is a routed delay of the
board, and the trial measures only the general routing part of C. No jitter
figure is assumed, and the period jitter of the cascaded right PLL comes off
the read margins of 0.72 and 0.51 ns. The pack log of the whole board names
the SRAM domain clock `sram_clock`, the pin clock
`sram_clk[0]$TRELLIS_IO_OUT` and the new start sequence clock
`clocks.left_sequence_clk`. `flow/clocks.tsv` and `flow/crossings.tsv` do
not yet hold these names, nor the crossings between `left_sequence_clk` and
`core_clk` that used to run on `sram_clk`, so the timing and crossing checks
of a routed board would fail on them until both tables are brought in line.
