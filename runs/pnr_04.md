# pnr_04: the board placed in two passes and routed

## Cause of the unfinished legalisation

`pnr_03` left the board at 88.2% of the LUT slots without a legal placement:
the static placer's strict legalisation ran for hours on every seed. The
runs below took the netlist of bd42033 (the one of `synth_03`), changed one
thing each, and ran `nextpnr-ecp5 --placer static` with seed 1 unless noted.
Where a variant ties a net off, its netlist is wrong and serves only to
locate the cause. Reset nets are counted with "no reset" as one.

| Variant | LUT slots | Reset nets | Strict legalisation |
|---|---:|---:|---|
| netlist as synthesized, seed 5 | 73,756 | 1,213 | not finished after 3 h |
| reset groups under 9 flip-flops moved into LUTs by yosys (`dffunmap -srst-only`) | +473 | 852 | not finished after 60 min |
| the same for groups under 17 | +3,046 | 535 | not finished after 2 h 30 min |
| without one finder pair | 66,233 (79.2%) | | not finished after 48 min |
| without the snapshot unit | 68,898 (82.4%) | | not finished after 48 min |
| without the twelve finders | 28,695 (34.3%) | | finished, placement done in about 5 min |
| every LSR tied to 0 | 73,756 | 0 | finished within minutes |
| every CE tied to 1 | 73,756 | 1,213 | not finished after 22 min |
| every LSR and CE tied off | 73,756 | 0 | finished within minutes |
| LSR tied to 0 in groups under 64 flip-flops | 73,756 | 31 | finished within minutes |
| LSR tied to 0 in groups under 24 flip-flops | 73,756 | 198 | finished within minutes |

The fill is not the cause: the board with 9% fewer LUT slots does not
legalise either. The reset nets are. nextpnr gives all eight flip-flops of
an ECP5 logic tile one clock and one LSR net, and the board's 57,466
flip-flops fall into 1,225 groups of clock and reset that need at least
7,891 of the 10,455 tiles. 1,016 of the groups have fewer than 24
flip-flops, most of them per-lane registers of the finders that are cleared
through their own reset instead of a multiplexer (`b_slope_height`,
`row_height`, `d_bin`, `best_product`, the fit engine's `cut`), and many are
fed by flip-flops, so they are not packed beside a LUT and are legalised
last, when no tile of their own group or without flip-flops is near. The
legaliser then searches without end. Moving these resets into LUTs costs a
LUT for nearly every flip-flop (+11,662 LUTs for the groups under 33).

## Fix: two passes

`flow/pnr.sh` now places the board in two passes.

1. `scripts/mask_resets.py` ties the LSR of every group under 24
   flip-flops to 0 (9,999 flip-flops in 1,016 groups), and the static
   placer places that copy. It legalises within minutes and its annealing
   refinement takes about 16 minutes.
2. `flow/legalise_resets.py`, run inside nextpnr, packs the real netlist
   and binds every cell where the first pass put it. A flip-flop packed
   beside its LUT stays in its tile unless the tile holds a larger group of
   another reset. Every other flip-flop is placed again: first into a tile
   of its own group within 8 tiles, then group by group in lots of up to
   eight neighbouring flip-flops with at most four enables, each lot into
   the free tile nearest its centre. A flip-flop that leaves its LUT takes D
   on M instead of DI. Every bel is then checked with nextpnr's own rules,
   and the router runs.
3. A third nextpnr run loads the routed netlist and writes the bitstream
   configuration.

The first versions of the second pass failed, each on a cause that the
next version fixed.

| Version | Failure | Fix |
|---|---|---|
| slice pairs of four flip-flops | no site for a receiver flip-flop even in empty slice pairs | nextpnr shares clock and LSR over the whole tile |
| nearest tile for each flip-flop | no free tile left for the last groups | lots of eight neighbouring flip-flops per tile |
| lots | route of a carry output not found | the CCU2C that nextpnr adds to chain ends are numbered differently in the two netlists and are now matched by chain |
| lots, chains matched | route of `start[2]` to a flip-flop's DI not found | LUT and flip-flop pairs differ between the two packings, so a pair is kept only where the LUT beside the flip-flop drives its DI |

`scripts/test_placement_flow.sh` runs both passes on a design of sixteen
lanes of 18 flip-flops with their own resets, checks that every tile holds
one reset net, and shows the checks failing on a tile with two reset nets,
on a placement that has lost the site of a LUT and on a missing placement.

## Runs

`flow/pnr.sh` of commit 8a079d2 was run with seeds 1 to 4 side by side on
the netlist of bd42033 (`make pnr-seeds`). Every seed now reaches a legal
placement of the real netlist.

| Seed | First-pass annealing | Tiles with two reset groups | Flip-flops placed again | Moved to another tile | Median and largest move (tiles) |
|---:|---:|---:|---:|---:|---|
| 1 | 1,029 s | 1,001 | 31,933 | 25,131 | 3, 82 |
| 2 | 871 s | 994 | 31,939 | 24,986 | 3, 116 |
| 3 | 829 s | 988 | 31,960 | 24,880 | 3, 82 |
| 4 | 1,017 s | 1,012 | 31,951 | 24,832 | 2, 104 |

Routing did not converge. After 58 minutes the router (router1) had
196,330 to 248,071 of the 327,494 arcs still to route on the four seeds,
and the count was falling by about 800 arcs a minute. router2 on seed 1
kept 94,065 wires overused after four iterations (25 minutes). The
masked netlist routed at its own first-pass placement, with no flip-flop
moved, ran at the same pace (283,024 of 323,732 arcs left after 7
minutes, against 279,466 to 289,200 for the legalised netlists), so the
congestion comes with the placement at this fill, not from the moves. The
runs were stopped, so no clock, hold or crossing figure, no routed picture
and no bitstream exist. The first pass's timing estimate of `core_clk` was
32.6 to 37.9 MHz against 80 MHz; for the twelve finders alone
(`synth_03`) the estimate was 58.9 MHz and the routed figure 81.5 MHz.

```
Info: Routing 327494 arcs.
Info:     355000 |    83717     270966 |  383   617 |    196330|      19.81    3449.22|
Info:     iter=4 wires=1655690 overused=94065 overuse=100101 archfail=NA
```

The picture `pnr_04_seed1_place.png` is the first-pass placement of seed 1
(`scripts/placement_png.py`), one pixel block per tile coloured by its last
placed cell's top-level unit. The finders (yellow) take the upper two
thirds of the die, the hit receivers (teal) the left edge, the snapshot
unit (cyan) the lower right and the Ethernet unit (magenta) the upper
right, near their pins.

An attempt to keep more flip-flops on their first-pass bel, so as to move
fewer, ran out of free tiles on every seed (a tile kept for a few
flip-flops of one group is lost to the others) and was not committed.

## Next

router2's heat map of seed 1 (`--router2-heatmap`, first iteration, the
run then stopped) spreads its 138,592 overused wires over the whole die,
4,000 to 9,000 per block of 16 by 16 tiles, with the densest block at x 64
to 79, y 32 to 47 (11,600) and the hottest tiles along row 46 from x 72 to
87, and on every class of wire. So the
congestion is general at this fill rather than at one unit.

The legaliser needs no moves and the placer a less crowded placement once
the per-lane registers clear through a LUT input that is free, or share
one reset per finder, so that the groups under 24 flip-flops disappear
from the RTL. As the congestion is spread over the die, the routing also
needs fewer LUT slots in use, so the finder logic is the next to cut.
