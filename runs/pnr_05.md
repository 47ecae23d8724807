# pnr_05: reset groups out of the RTL, router2 and a routing hot spot

## Fill and router

`pnr_04` left the board at 88.2% placed but not routed. Before the RTL was
changed, the board of bd42033 was routed with parts removed from its
netlist, to find out whether the fill alone keeps it from routing. The
variants without one finder pair (79.2%) and without two (70.3%) were
placed with `flow/pnr.sh` of 8a079d2 on seed 1, and the placements were
routed with router1 and router2 (`--threads 3` or `4`). "Masked" is the
first-pass netlist at its own placement, in which no flip-flop has moved,
so it shows the routing without the moves of the second pass. Overuse is
router2's count of overused wires.

| Netlist | Fill | Flip-flops moved | Router | Result |
|---|---:|---:|---|---|
| board, legalised | 88.2% | 25,131 | router1 | 196,330 of 327,494 arcs left after 58 min (`pnr_04`) |
| board, legalised | 88.2% | 25,131 | router2 | overuse 138,592, 106,644, 94,530, 94,065 in iterations 1 to 4, 10 min each |
| board, masked | 88.2% | 0 | router1 | 250,077 of 323,732 arcs left after 17 min, 198,333 after 61 min |
| board, masked | 88.2% | 0 | router2 | overuse 120,833 to a least of 54,503 in iteration 5, then rising |
| without one pair, legalised | 79.2% | 22,696 | router1 | 124,743 of 294,055 arcs left after 35 min |
| without one pair, legalised | 79.2% | 22,696 | router2 | overuse 111,086 to a least of 45,547 in iteration 6, then rising to 57,122 |
| without two pairs, legalised | 70.3% | 20,264 | router1 | 113,883 of 261,937 arcs left after 39 min |
| without two pairs, masked | 70.3% | 0 | router1 | 163,534 of 259,689 arcs left after 9 min |
| without two pairs, masked | 70.3% | 0 | router2 | overuse 83,766 to a least of 7,076 in iteration 14, then rising to 8,281 |

router2 brings the overuse down much faster than router1 takes arcs off
its queue, so `flow/pnr.sh` now routes with router2 and three threads. But
no variant routed: even at 70.3% (58,762 slots) with no flip-flop moved, router2
stops falling at about 7,000 overused wires and then climbs as its history
costs push nets into other regions. The fill is therefore not the only
cause.

```
Info:     iter=14 wires=1257063 overused=7076 overuse=7122 archfail=NA
Info:     iter=18 wires=1271068 overused=8281 overuse=8337 archfail=NA
```

## The hot spot

router2's heat map of the 70% variant (`--router2-heatmap`) puts the
residual overuse in one region, x 78 to 100 and y 26 to 45, with up to 28
overused wires in a tile, mostly on the H02, V02 and H06 wires. The region
holds finder logic only (3,875 of its 4,199 cells) and the multiplier row
at y 34, in which the placer put 42 multipliers, against 31 in the row at
y 10 and 7 in the row at y 58. Every multiplier takes its 36 operand bits
and gives up to 36 product bits through the switch boxes beside it, so a
full multiplier row with the finder logic packed round it takes more wires
than the tiles there have. The density of logic cells is even over the die
(about 300 of 512 slots in every block of 8 by 8 tiles), so the placer's
density target does not see the problem.

## RTL changes

Two changes reduce the flip-flops, the reset groups and the LUT slots of
the board. They are recorded with their unit tests and out-of-context runs
in `ooc_links` section 11 and `ooc_finder` section 12.

| Change | Effect per unit |
|---|---|
| hit receiver: own clears folded into LUTs, registers narrowed, `goal` and `target` loaded from one AND-OR | 1,002 to 894 slots per link, 18 small reset groups to 0 |
| finder pair: per-lane registers off their own reset nets, layer heights from a LUT RAM written by the height fill | 7,644 to 7,730 slots, 5,532 to 5,195 flip-flops, 116 small reset groups to 4 |

The board of commit 5c9a608 (`flow/synth.sh`, `flow/pack.sh`) is compared
below with that of bd42033. Small groups are the clock and reset groups of
fewer than 24 flip-flops (`scripts/mask_resets.py` counts them).

| Figure | bd42033 | 5c9a608 |
|---|---:|---:|
| TRELLIS_COMB (LUT slots) | 73,756 (88.2%) | 72,783 (87.0%) |
| TRELLIS_FF | 57,466 | 54,759 |
| DP16KD | 184 | 184 |
| MULT18X18D | 116 | 116 |
| small reset groups | 1,016 (9,999 flip-flops) | 124 (747 flip-flops) |

## Runs of 5c9a608

The first runs used `flow/pnr.sh` as in `pnr_04`, masking the groups under
24 flip-flops, on seeds 1 and 2, each once as committed and once with
`PNR_FLOORPLAN=bands`. None of the four finished the static placer's strict
legalisation in 37 minutes. The RTL changes turned many small groups into
groups of 24 to 63 flip-flops (276 groups with 8,534 flip-flops, against 168
with 4,730 before), which the first pass did not mask. `flow/pnr.sh` now
takes the mask size from `PNR_MASK_BELOW`, and the runs below mask the groups
under 64 (399 groups, 9,230 flip-flops).

| Run | Seed | Flip-flops moved, median and largest move | router2 overuse by iteration |
|---|---:|---|---|
| masked under 64 | 1 | 21,381, 2 and 75 tiles | 128,062, 93,960, 78,237, 72,926, 73,205, 76,456, 81,893 |
| masked under 64 | 2 | 22,100, 2 and 73 tiles | 127,839, 94,959, 80,821, 77,164 |
| station bands | 1, 2 | | legalisation not finished in 30 minutes, stopped |
| local drivers, control nets split too | 1 | 24,194, 2 and 104 tiles | 134,253, 102,196, 89,039, stopped |
| local drivers | 1 | 21,511, 2 and 94 tiles | 128,454, 95,661, 80,451, 76,695, 78,053 |
| local drivers | 2 | 21,772, 2 and 87 tiles | 126,945, 93,729, 79,182, 74,827, 76,829 |
| multiplier rows | 1 | 21,702, 2 and 64 tiles | 124,123, 89,123, 73,438, 68,224, 68,037 |
| multiplier rows | 2 | 21,205, 2 and 101 tiles | 124,651, 90,180, 75,038, 70,064, 70,896 |

The first-pass annealing took 1,013 and 1,042 s on the two seeds masked
under 64. Every run used three router threads, and the runs shared the
machine with each other and for 15 minutes with a CI trial, so an
iteration took 5 to 10 minutes.

The station bands of `flow/floorplan.py` confine 62% of the logic cells to
overlapping thirds of the die, and the strict legaliser, which searches at
random around each cell's analytic position, found sites for them too
slowly. The option stays in the flow, off by default.

"Local drivers" is the netlist after `scripts/local_drivers.py` with a
fanout of 64. It gives every constant input of a block RAM or multiplier a
LUT of its own block (7,044 inputs on 600 LUTs), instead of the packer's one
ground net from a single LUT to every block of the die, and splits the nets
of more than 64 sinks that a LUT or flip-flop drives with copies of their
drivers, each copy serving the sinks of one unit. Its first form also split
the nets into LSR and clock-enable pins (193 nets, 489 copies), which turned
`core_reset` into about 100 reset nets and left 505 reset groups under 64
flip-flops to mask, so more flip-flops moved and the overuse was higher. The
script now leaves those nets whole and splits 72 nets with 89 copies, the
engines' operand selects (up to 600 sinks) among them, and the netlist grows
by about 700 slots.

"Multiplier rows" (`PNR_FLOORPLAN=multipliers`) puts the 36 multipliers of
each station's finders into the multiplier row next to that station's links
(y 10, 34 and 58) and leaves every other cell free, so that the logic round
each row belongs to one station and no row holds more than 36 finder
multipliers.

No run routed. On every run router2's overuse falls for four iterations,
to about 70,000 of some 1.57 million wires in use, and then stops or
climbs, as it did in the variants of the first table. The multiplier rows
give the lowest figures, 68,224 and 70,064 in iteration 4 against 72,926
and 77,164 without them, about 7% less, but level off too (68,037 and
70,896 in iteration 5). Every run was stopped after the iterations listed. The local drivers changed nothing that the iterations show, so
`scripts/local_drivers.py` stays outside the flow.

The first two lines are seed 1 masked under 64, the third seed 1 with the
multiplier rows.

```
Info:     iter=4 wires=1578100 overused=72926 overuse=76624 archfail=NA
Info:     iter=7 wires=1634919 overused=81893 overuse=85858 archfail=NA
Info:     iter=4 wires=1563792 overused=68224 overuse=71701 archfail=NA
```

The picture `pnr_05_seed1_place.png` is the first-pass placement of seed 1
masked under 64 (`scripts/placement_png.py`), as no run reached a routed
netlist. The finders (blue) fill most of the die, the hit receivers (light
violet) the left edge, the snapshot unit (cyan) the bottom and the Ethernet
unit (magenta) the top right.

## Not run

No run routed, so there is no clock, hold or crossing-delay figure of the
full device, no routed picture and no bitstream, and `check_timing.py` and
`check_crossings.py` were not run on a real report. Seeds 3 and 4 were not
run with the present flow. The variants of the first table were run on the
netlist of bd42033 and not again on 5c9a608.

## Next

The overuse of every run stops falling after four to six iterations, also
at 70% fill, so the next runs attack the local demand for wires rather than
the fill alone.

| Step | Reason |
|---|---|
| copies of the fit engines' operand selects in the RTL, each driving one lane | nets of up to 600 sinks in the densest logic |
| finder multiplier operands without duplicated sign bits (962 of the 4,176 multiplier inputs carry a copy of a sign bit) | fewer wires into the multiplier rows |
| groups of 24 to 63 flip-flops folded into the finder's shared resets | no masking and fewer flip-flops moved by the second pass |
| finder logic cut towards the requirement's estimate | the fill |
