# crossings_01: the crossing list and the clock table against the netlist

## Cause and fix

The crossing list of specification 12.2 and `flow/crossings.tsv` had been
written from the plan, and `flow/clocks.tsv` from the pack log, so neither
was checked against what the RTL builds. `scripts/netlist_crossings.py` now
walks the synthesized netlist from every clocked input back through the
combinational cells to the registers, LUT RAMs, block RAM ports, I/O
registers and clock nets that drive it, and names each transfer between two
domains by its receiving registers.

To learn which clocks nextpnr 0.11 reports, a small design with the
primitive instances of `rtl/core/sf_clocks.sv` (the three PLLs, the three
edge clocks and CLKDIVF, an IDDRX2F and ODDRX2F on each side, an ODDRX1F on
`eth_clk90` with constant data, a LUT RAM from `core_clk` to `out_sclk`, an
asynchronous reset from `eth_clk` into `core_clk` and the three references
sampled as data) was placed and routed with the board's pins. It was not
committed. Its report gave a frequency only for the clocks that clock a
register-to-register path:

    $glbnet$core_clk $glbnet$eth_clk $glbnet$out_ref $glbnet$out_sclk
    $glbnet$rgmii_rxc$TRELLIS_IO_IN $glbnet$sl_clk $glbnet$sram_clk

The edge clocks, `left_ref80` and `eth_clk90` had none, and the receive
clock's global net was named `$glbnet$rgmii_rxc$TRELLIS_IO_IN`, which the
old pattern of `flow/clocks.tsv` did not match. The asynchronous reset was
reported as a cross-domain path (`posedge $glbnet$eth_clk -> posedge
$glbnet$core_clk`), the STOP and ALIGNWD controls ended at `<async>`, and no
path was reported from a reference sampled as data.

## Result

On the netlist of `flow/synth.sh` at 0d395a3 the check finds 160 transfers
in 27 domain pairs, all matched by the 49 rows of `flow/crossings.tsv`, and
the clock kinds below.

| Change | Before | After |
|---|---|---|
| Domain pairs in the list | 11 | 27 |
| Rows of `flow/crossings.tsv` | 11 | 49 |
| `reg` rows of `flow/clocks.tsv` without a timed path | 5 | 0 |
| Global clock nets matched by no row | 1 | 0 |

The five were `link_eclk`, `out_eclk`, `sector_eclk`, `left_ref80` and
`eth90`. With `sync_output_phase` removed from the list the check failed
with

    unlisted crossing out -> core into g_output_phase[0].sync_output_phase.stages (sf_sync_bit) (register)

and with `left_ref80` marked `reg` with `clocks.tsv marks left_ref80 reg,
but it clocks no register path`.

## Not checked

The board does not route, so no routed delay of any crossing exists. The
routed delay of the three references sampled as data and of the clock
controls is bounded by no check, and neither is the delay from a LUT RAM's
write clock to its output. The list and the table of specification 12.2
are compared by hand only.
