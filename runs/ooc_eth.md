# Out-of-context timing of sf_eth

## 1. Run

`sf_eth` was placed and routed alone with the unit flow at 167 MHz, which is
the 125 MHz of `eth_clk` with a third of margin, on seeds 1 to 6 (nextpnr-ecp5
0.11, yosys 0.69):

    flow/ooc/ooc.sh -o build/eth/ooc -f 167 -s "1 2 3" -j 3 -G IO_PRIMITIVES=0 \
      sf_eth rtl/eth/ecp5_eth_stubs.sv rtl/core/sf_reset_sync.sv rtl/eth/sf_eth_pkg.sv \
      rtl/eth/sf_eth_rx.sv rtl/eth/sf_eth_receive.sv rtl/eth/sf_eth_bridge.sv \
      rtl/eth/sf_eth_bridge_core.sv rtl/eth/sf_eth_registers.sv rtl/eth/sf_eth_control.sv \
      rtl/eth/sf_eth_transmit.sv rtl/eth/sf_eth_rgmii_tx.sv rtl/eth/sf_eth.sv

The same command was run a second time with `-s "4 5 6"`. Out of context the
RGMII pins have no I/O tiles, and nextpnr refuses an `ODDRX1F` whose output
is not a top-level pad. `IO_PRIMITIVES = 0` therefore replaces the six
`IDDRX1F` and `ODDRX1F` cells by fabric flops on the same clocks. The
negative-edge receive flop of that stand-in gives a half-cycle path that the
real `IDDRX1F` does not have, so the `rgmii_rxc` figure is pessimistic. The
script reports only the last clock of each log, so the tables below were read
from the logs for every clock. The unit testbench (`make -C tb/unit/eth`)
passed 26 of 26 tests on the same sources.

## 2. Result

The unit meets 167 MHz on every clock and on all six seeds. The first table
gives the previous state, the second the present one.

| Seed | eth_clk | rgmii_rxc | core_clk |
|---|---|---|---|
| 1 | 101.54 MHz | 163.72 MHz | 233.48 MHz |
| 2 | 99.13 MHz | 157.53 MHz | 204.00 MHz |
| 3 | 98.31 MHz | 161.86 MHz | 244.32 MHz |

| Seed | eth_clk | rgmii_rxc | core_clk |
|---|---|---|---|
| 1 | 167.73 MHz | 212.36 MHz | 266.45 MHz |
| 2 | 175.38 MHz | 215.80 MHz | 230.04 MHz |
| 3 | 172.27 MHz | 208.42 MHz | 261.51 MHz |
| 4 | 180.05 MHz | 205.21 MHz | 310.27 MHz |
| 5 | 172.62 MHz | 211.55 MHz | 307.98 MHz |
| 6 | 172.35 MHz | 193.39 MHz | 296.74 MHz |

`eth_clk90` drives one flop and reaches 1154.73 MHz on every seed. The
utilization is compared below.

| Resource | Before | After |
|---|---|---|
| LUT4 after synthesis | 2,692 | 2,465 |
| CCU2C after synthesis | 607 | 529 |
| TRELLIS_COMB after placement | 4,538 | 3,863 |
| TRELLIS_FF | 3,722 | 3,531 |
| TRELLIS_RAMW | 49 | 0 |
| DP16KD | 5 | 5 |

The longest transfer from `eth_clk` into `core_clk` is 7.36 ns (seed 1),
from the held request of the register bridge, against the 11.5 ns window of
specification section 12.2. The crossing check itself was not run here.

## 3. Causes and fixes

The request decode classified the waiting request against a number chosen
from the execute and store stages, compared the 16-bit distance, and enabled
about a hundred execute registers with the result in one cycle. Decode now
compares against one reference number, which is loaded when a new request is
taken and is therefore equal to the youngest new request in flight or to the
last stored one. The classification, the opcode and length checks are
registered one cycle before the take, and the execute registers load the
waiting request in every idle cycle, so the take enables only the state. The
four-deep reply queue in LUT RAM is gone. The reply is held in the execute
registers until the transmitter takes it, and the transmitter loads its
54-byte header register directly from them, which removed its own copies of
the addresses and reply fields.

The register file decoded the 24-bit word address, muxed some 40 words and
checked the schedule rules in the cycle of the access start. The decode now
takes two registered steps into a one-hot select, the read data is an
AND-OR of that select in three registered groups, and the schedule sums and
compares take one cycle each. The access waits three cycles for them. Its
copies of the access fields were removed, as the control holds them through
the access.

The parser compared its 12-bit byte index with some 40 constants in the
cycle of each byte. The comparisons are now registered one byte ahead, and
below byte 64 they use the low six bits. The checksum terms are registered,
the UDP length enters the pseudo-header sum doubled, and the sums are 28
bits wide. The end-of-frame checks take three registered steps, and the
length limits are subtracted while the frame is read. On `rgmii_rxc` the
free-space compare of the receive FIFO is registered, with one more entry
kept free, and the check sequence compare moved to a cycle of its own.

Each step below was run on seeds 1 to 3 and states `eth_clk`.

| Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| before | 101.54 MHz | 99.13 MHz | 98.31 MHz |
| registered decode, address decode and parser flags | 138.56 MHz | 149.61 MHz | not run |
| transmitter body flags, registered FIFO space | 162.81 MHz | 167.98 MHz | 158.55 MHz |
| two-step address decode, check sequence end state | 158.23 MHz | 163.05 MHz | 168.86 MHz |
| split schedule rules, no memory collision logic | 169.49 MHz | 165.29 MHz | 163.03 MHz |
| registered transmitter busy and checksum terms | 171.00 MHz | 167.56 MHz | 175.44 MHz |
| header loaded from the reply, running word address | 175.84 MHz | 172.18 MHz | 171.79 MHz |
| second reply RAM register, low-bit index decode, link offset OR | 167.73 MHz | 175.38 MHz | 172.27 MHz |

The run before the last one reached only 165.89 and 165.37 MHz on seeds 4 and
6, which led to the last change.

## 4. Open points

The critical path of every seed is now the read port of a block RAM into its
first fabric register, for example on seed 1:

    clk-to-q  4.10  4.10 Source control.reply_memory.0.0.DOA12
    routing  1.86  5.96 Net control.reply_ram_data[12] (44,22) -> (43,3)
    setup  0.00  5.96 Source control.reply_ram_delayed_TRELLIS_FF_Q_12.M

The `DP16KD` output register would remove the 4.1 ns, but yosys does not
infer it and the block RAMs were not instantiated by hand. The placer puts
the fabric register next to its reader, up to 19 rows from the block RAM.
The margin of seed 1 is therefore only 0.7 MHz.

The snapshot memory space (0x01) is not yet connected in `sf_eth` and
answers `BAD_ADDRESS` after the length check, so the 182-word snapshot limit
is checked only for its `BAD_LENGTH` boundary.

## 5. Area reduction

The unit packed at 3,869 LUT slots in this run (3,863 in section 2), counted
as TRELLIS_COMB of `nextpnr-ecp5 --pack-only` after `synth_ecp5 -nowidelut`
out of context, against the estimate of 3,000 for the Ethernet, register bus
and memory access. A third of it was carry logic, 532 CCU2C in 75 chains, most
of them short compares with a constant, and each chain took about two more
slots at its ends. The transmitter loaded its 54-byte header register from two
sources and shifted it, the register file read some 40 registers through one
AND-OR, and the parser, the transmitter and the register file decoded byte
positions and addresses in logic.

The transmitter now holds the header fields from the start of the frame with
an enable only, and a 16-bit word register takes one of 34 sources (fields
and constant words) through a one-hot select every second byte. The select is
a table in block RAM, read with the state, position and frame type of the
next cycle. The IPv4 checksum is summed through the same word register in
the preamble, one word a cycle with the carry added back, and the body flags
use equality compares and the reply read address. The register file reads
the registers that only an access writes from an image in block RAM, masked
by a width table, and takes its one-hot select and word classes from a table
read with the held address. The parser keeps 17-bit ones' complement sums
whose terms are zero outside their bytes, checks the length limits as signed
differences and the datagram size on the UDP length, and reads its field
flags from a table with the index of the next cycle. The receive MAC passes
the two length bytes with its write pointer and counts from -4, and the
remaining compares with a constant are plain logic (`below` in the package).
No port of `sf_eth` changed.

Each step below was measured packed, and placed on seeds 1 to 3 at 166.3 MHz
where stated (`eth_clk` in MHz).

| Change | TRELLIS_COMB | DP16KD | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| before | 3,869 | 5 | 174.03 | 170.21 | 168.78 |
| header from a word select | 3,473 | 5 | not run | not run | not run |
| register image, constant maps, one schedule margin | 3,115 | 7 | not run | not run | not run |
| parser sums, length differences, constant maps | 2,794 | 7 | not run | not run | not run |
| compares with constants in control, bridge, MAC | 2,662 | 7 | 151.03 | 147.43 | 152.39 |
| transmitter select table | 2,570 | 8 | 161.94 | 172.09 | 164.34 |
| checksum from the word register, parser flag table | 2,521 | 9 | 171.76 | 169.52 | 167.95 |
| register decode table | 2,438 | 11 | 166.67 | 166.89 | 167.90 |
| MAC length addresses, count from -4, tables as flat constants | 2,399 | 11 | 174.03 | 169.75 | 168.12 |

The decoded select, with its position increment, limited the run at 2,662,
and the checksum that added the select output through a 17-bit chain in one
cycle limited the next one. The utilization before and after is compared
below (seed 1).

| Resource | Before | After |
|---|---|---|
| LUT4 after synthesis | 2,461 | 1,781 |
| CCU2C after synthesis | 532 | 246 |
| TRELLIS_COMB after placement | 3,869 | 2,399 |
| TRELLIS_FF | 3,531 | 3,331 |
| TRELLIS_RAMW | 0 | 0 |
| DP16KD | 5 | 11 |

The submodules synthesized alone pack as listed below.

| Module | Before | After |
|---|---|---|
| `sf_eth_rx` | 380 | 318 |
| `sf_eth_receive` | 985 | 593 |
| `sf_eth_control` | 523 | 466 |
| `sf_eth_registers` | 771 | 321 |
| `sf_eth_transmit` | 1,074 | 583 |
| `sf_eth_bridge` | 48 | 48 |
| `sf_eth_bridge_core` | 140 | 66 |

Both states were placed and routed on seeds 1 to 6 at 166.3 MHz with the
command of section 1 (`-f 166.3`), and the figures below are read from the
logs for every clock. `core_clk` is constrained at 166.3 MHz as well, far
above its 107 MHz target.

| Seed | eth_clk before | eth_clk after | rgmii_rxc after | core_clk after |
|---|---|---|---|---|
| 1 | 174.03 MHz | 174.03 MHz | 227.17 MHz | 239.01 MHz |
| 2 | 170.21 MHz | 169.75 MHz | 219.15 MHz | 211.95 MHz |
| 3 | 168.78 MHz | 168.12 MHz | 221.53 MHz | 271.08 MHz |
| 4 | 172.47 MHz | 171.94 MHz | 216.54 MHz | 243.61 MHz |
| 5 | 163.16 MHz | 167.87 MHz | 230.89 MHz | 270.42 MHz |
| 6 | 169.89 MHz | 169.35 MHz | 213.90 MHz | 273.82 MHz |

The worst path is still a block RAM read port into its first fabric register,
for example on seed 5:

    clk-to-q  4.26  4.26 Source control.request_memory.0.1.DOB7
    routing  1.69  5.96 Net control.request_ram_data[25] (24,22) -> (23,5)
    setup  0.00  5.96 Source control.request_word_TRELLIS_FF_Q_25.M

The three tables add three such paths. The longest routed transfer from
`eth_clk` into `core_clk` is 6.38 ns (seed 2) against the 11.5 ns window, and
from `core_clk` into `eth_clk` 1.55 ns against 7.0 ns.

The unit testbench passes 26 of 26 tests on the RTL and, in a new step of
`make -C tb/unit/eth`, on the netlist that yosys elaborates. That step was
added because a table filled by a loop of function calls in an `initial`
block simulates correctly but is read as zeros by yosys, which failed 19
tests on the netlist while the RTL passed. The tables are therefore flat
constants, which Icarus also accepts. The top-level cases `nominal`,
`configure_state`, `reset_mid_traffic`, `latency_41`, `link_errors`,
`sector_crc_error`, `sector_phase_sweep` and `four_state` pass, with logs
equal to those before the change, and the known misses `training_drift` and
`training_drift_slow` give the same logs as before. A comparison of the old
and new `sf_eth`, side by side in the unit testbench, found every output equal
in every cycle. That comparison is not kept in the project, the whole board
was not synthesized again, and no hardware was run.

## 6. RGMII receive capture and transmit phase

The RGMII timing budget closed in neither PHY setting on the receive side.
The `IDDRX1F` cells were clocked straight by `rgmii_rxc` through the primary
network, and with the assumed figures of a primary clock without PLL (setup
0.0 ns, hold 2.7 ns) they need a 2.7 ns window against a data eye of 2.2 ns
(PHY delays its clock) or 2.4 ns (it does not). Transmit hold was 0.1 ns
short with `eth_clk90` 2.0 ns after the data. The pinout is frozen, so the
fix had to keep `rgmii_rxc` on D13 (`PCLKT1_0`).

Three captures were worked through the budget with the same assumed figures
(RGMII timing budget, section 2), for a PHY without receive clock delay:

| Capture | Best receive setup / hold | Result |
|---|---|---|
| Fixed input delay on the data, `IDDRX1F` on the pin clock | -0.15 / -0.15 ns, the delay's own spread not counted | not built |
| `IDDRX1F` on a 125 MHz PLL clock, feedback through the primary network | 0.0 / 0.0 ns at best, -0.15 / 0.15 or 0.1 / -0.1 ns at the 0.25 ns steps | not built |
| Input registers on a 250 MHz PLL clock, rising edges only | 0.25 / 0.15 ns | built |

A delay moves the 2.7 ns window and does not narrow it. The 125 MHz PLL clock
narrows the window to that of tSU_GPLL and tH_GPLL, but its falling edge
carries the PLL's duty cycle (45 to 55 %) on top of the PHY's, which leaves
no room. The 250 MHz clock samples both nibbles with rising edges 4.0 ns
apart, so only the PHY's duty cycle is left in the eye. The settings of the
PHY with its receive clock delayed close for no phase of any of the three.

The routed figures of the budget (section 3) come from
`make -C tb/unit/eth ooc` (wrapper `tb/unit/eth/ooc_rgmii_rx.sv` on the
board pins, Ethernet PLL beside it, seeds 1 to 3, `rgmii_rxc` constrained at
167 MHz). In the routing graph the `PCLKT1_0` pad drives the reference select
of the upper right PLL only, and `PCLKT0_0` that of the upper left PLL only,
so the receive PLL is fixed at `EHXPLL_UR` and the Ethernet PLL at
`EHXPLL_UL`. Without an explicit DCCA nextpnr took the feedback from the PLL
output through general routing (0.70 ns), before the clock network, and
with one it takes it from the primary network:

    RX clock receive_mac.io_capture.rx_pll CLKI 0.250 X125/Y4/CLKI_PLL <- ... <- X125/Y4/JREFCLK0_6 <- X71/Y0/JPADDIA_PIO
    RX clock receive_mac.io_capture.rx_pll CLKFB 0.000 X125/Y4/CLKFB_PLL <- X125/Y4/CLKFB <- X125/Y4/JCLKFB3 <- X125/Y5/JCLK0 <- X125/Y5/G_HPBX0100

| Seed | `rx_clk` | `capture_clk` | Byte pair to `rx_clk` |
|---|---|---|---|
| 1 | 231.54 MHz | 645.58 MHz | 1.19 ns |
| 2 | 234.58 MHz | 587.54 MHz | 0.94 ns |
| 3 | 223.31 MHz | 705.72 MHz | 1.19 ns |

The five input registers were packed into the `SIOLOGIC` of their pins. The
byte pair is loaded 6.0 ns before the `rx_clk` edge that takes it, and
`flow/crossings.tsv` bounds it at 5.0 ns.

The margins before and after are listed below, from the assumed figures and
the 0.25 ns routed reference delay.

| Path | Before | After |
|---|---|---|
| Transmit setup | 0.3 ns | 0.05 ns |
| Transmit hold | -0.1 ns | 0.15 ns |
| Receive setup, PHY clock not delayed | -0.6 ns | 0.25 ns |
| Receive hold, PHY clock not delayed | 0.3 ns | 0.15 ns |
| Receive setup, PHY clock delayed | 1.1 ns | -0.1 ns at the best phase, setting not used |
| Receive hold, PHY clock delayed | -1.6 ns | -0.1 ns at the best phase, setting not used |

The PHY's straps must therefore select 1000 Mb/s without receive clock delay.
At 10 or 100 Mb/s the receive PLL does not lock and nothing is received.

`make -C tb/unit/eth` passed 27 of 27 tests on the RTL and on the
elaborated netlist, among them `receive_clock_loss`, which stops
`rgmii_rxc` for 5 us in the middle of a request and finds the request lost
and a register written before it read back. Both testbenches now drive the
PHY without clock delay, the data 0.3 ns after each clock edge. The
top-level cases of the CI list, `counter_readback` and
`training_drift_slow` passed (24 of 24), and the known miss `training_drift`
was not run. The whole board synthesized and
packed with 4 of 4 PLLs and 10 of 56 DCCA, and `scripts/netlist_crossings.py`
found 164 transfers in 31 pairs with no problem. The first placement pass of
`flow/pnr.sh` (groups under 64 masked, seed 1, static placer, no routing)
finished normally on that netlist with the `BEL` attributes of both upper
PLLs in force. The second pass and the routing of the board were not run.

The sampling figures rest on assumed values that were not read from the
data sheet: tSU_GPLL 0.7 ns, tH_GPLL 0.3 ns, and 0.1 ns each for the PLL's
static phase, its jitter and the skew between the feedback tap and the
registers. The receive side keeps a positive phase step while tSU_GPLL +
tH_GPLL plus twice the sum of the other three stays below 1.75 ns (1.6 ns
here). nextpnr gives the primary network, the I/O logic and the pad buffers
no delay, so no routed figure covers them. The PLL model of the testbenches
stops its outputs with the reference, so no simulation shows a free-running
VCO while the lock is lost. The byte pairing follows the rise of
`rgmii_rx_ctl`, and a false carrier pairs wrongly until the next idle gap.
