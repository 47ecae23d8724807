# Segment Finder: Out-of-Context Timing and Size

## 1. Setup

One finder (`sf_finder`, one station and one thread) was synthesized and placed and routed on its own, with the r-t and fit inverse tables of station 0 loaded by parameter. The command was

```
flow/ooc/ooc.sh -o build/finder/ooc/final -s "1 2 3" \
  -G RT_FILE=\"$PWD/tables/rt_0.hex\" -G INV_FILE=\"$PWD/tables/inv_0.hex\" \
  sf_finder rtl/sf_pkg.sv rtl/finder/sf_ring.sv rtl/finder/sf_finder_stage1.sv \
  rtl/finder/sf_finder_stage2.sv rtl/finder/sf_finder.sv
```

which runs `read_slang` and `synth_ecp5 -nowidelut` in yosys 0.69 and then nextpnr-ecp5 0.11 with `--85k --package CABGA554 --speed 8 --out-of-context --freq 107`, three seeds side by side, and again with `-p static`. The target is the 80 MHz core clock plus a third, 107 MHz. Ports are not placed in this mode, so only register-to-register paths inside the finder are timed. Intermediate sizes were taken from `nextpnr-ecp5 --pack-only` on the same netlist, which gives the same TRELLIS_COMB count as the placed design.

## 2. Result

The final RTL meets 107 MHz on all three seeds with the default placer and on two of three with the static placer. The figures of each placer are listed below.

| Placer | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| default (heuristic) | 111.32 MHz | 108.32 MHz | 108.45 MHz |
| static | 107.53 MHz | 111.27 MHz | 105.24 MHz |

The utilization, identical for every seed, is given below against the previous RTL.

| Resource | Previous | Final | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT4 slots) | 7,874 | 6,655 | 83,640 |
| LUT4 in synthesis | 5,120 | 3,569 | |
| CCU2C in synthesis | 916 | 1,128 | |
| TRELLIS_DPR16X4 | 28 | 28 | |
| TRELLIS_FF | 2,922 | 2,955 | 83,640 |
| DP16KD | 6 | 6 | 208 |
| MULT18X18D | 11 | 11 | 156 |

Report lines of seed 1:

```
Info:         TRELLIS_COMB:    6655/  83640     7%
Info:           MULT18X18D:      11/    156     7%
Info: Max frequency for clock 'clk': 111.32 MHz (PASS at 107.00 MHz)
```

The finder is 15% smaller, but twelve finders still take 79,860 of the 83,640 slots of the device, far from the requirement's estimate of 2,300 LUTs a finder. Section 7 gives the reason.

## 3. Size

The units of the finder are compared below, as LUT4 and CCU2C counts of yosys with each module synthesized as the top.

| Module | Previous LUT4 / CCU2C | Final LUT4 / CCU2C |
|---|---|---|
| `sf_ring` | 589 / 49 | 445 / 49 |
| `sf_finder_stage1` | 1,135 / 226 | 1,009 / 241 |
| `sf_finder_stage2` | 3,421 / 638 | 2,220 / 835 |

Every CCU2C takes two slots. nextpnr also adds one CCU2C at the start of every carry chain, because a constant carry input is routed from fabric, and one at the end, because the unused carry output is still a net. These two extra cells on each of the 148 chains are about 590 of the 6,655 slots. Short comparisons and counters were therefore moved off carry chains where that was cheaper.

The savings of the main changes are listed below. Each was measured with the packed slot count, either by undoing the change on the final RTL or between the two runs of section 6 that differ by it.

| Change | Slots |
|---|---|
| sums, numerators and residuals built from two-input carry chains instead of one carry-save adder per expression (undone on the final RTL) | -424 |
| peak counts compared in lookup tables (run 13) | -252 |
| stage 1 road base `2048 - b0` loaded with the seed, saturation by sign extension, histogram cleared by synchronous reset, ring pair lanes by address parity instead of by rotation (run 11) | -248 |
| four histogram counters per carry chain, separated by guard bits (run 13) | -124 |
| selection and multiplier unit changes of runs 7 to 10, `e - pf` a cycle earlier | -171 |
| total | -1,219 |

yosys merges a chain of additions into one `$macc` cell, which it maps to full adders in LUT4s and one final carry chain, about 1.7 times the slots of separate carry chains. The RTL forms each sum on operands shifted left by one bit and drops the zero bit of the result, which hides the previous sum from the merge. The comment at `chain_add` in `sf_finder_stage2.sv` states this.

The largest remaining blocks of stage 2, measured by removing each in a trial synthesis of run 7, are the all-pairs largest-residual search (about 430 slots), the residual operands of the squares on the eight multiplier lanes and the chi-square tree (about 580), the five sum trees (about 450 as carry chains), the peak tree and the selection.

## 4. Schedule

The schedule below is the one of the final RTL, in core cycles from the start (age 0). Stage 2 of one candidate overlaps stage 1 of the next, which starts 32 cycles later. Units A, B and H are the three multipliers of stage 1, units 0 to 7 those of stage 2.

| Cycle | Stage | Step | Multipliers |
|---|---|---|---|
| 0 | 1 | seed loaded, ring index of crossing N, `m * zq` operands of layers 0 to 2 | |
| 1 to 3 | 1 | `m * zq` of layers 0 to 2, 3 to 5, 6 and 7 | A, B, H (H only in 1, 2) |
| 3 to 10 | 1 | `zf^2` of layers 0 to 7 | H |
| 2 + i | 1 | pair i visible: r-t address, `y + 2048 - b0` | |
| 3 + i | 1 | r-t data into the `r * root` operands, entry valid against the read count, `m * zq` of its layer | |
| 4 + i | 1 | `r * root`, offset less `mz` | A, B |
| 5 + i | 1 | both sides, road test, saturated position, road hits kept, bins of the kept sides | |
| 6 + i | 1 | road hits, road buffer write, histogram increment | |
| 21, 25 | 1 | pair 19 visible, last histogram increment | |
| 26 to 28 | 2 | peak search, 32 bins to 8 to 2 to 1, peak and peak +- 1 registered | |
| 28 + r | 2 | road buffer row r (r = 0 to 7), distances of the three side cases | |
| 29 + r | 2 | row r against the peak, residual `e` and distance, side pick | |
| 30 + r | 2 | layer table update, `zf * e` of the picked sides | 6, 7 |
| b | 2 | sums n, Sz, Szz, Se, Sze by adder trees, sum-product operands, fit inverse read | |
| b + 1 | 2 | `Sz * Se`, `Szz * Se`, `Sz * Sze`, `n * Sze` (7 partial products) | 0 to 6 |
| b + 2 | 2 | `qn`, `pn`, their operands with the inverse | |
| b + 3 | 2 | `qn * inv`, `pn * inv` (4 partial products) | 0 to 3 |
| b + 4 | 2 | `qf`, `pf`, operands `qf` and `zf[l]` | |
| b + 5 | 2 | `qf * zf[l]` for 8 layers, `e - pf`, position and angle of the fit | 0 to 7 |
| b + 6 | 2 | residuals and their magnitudes, square operands | |
| b + 7 | 2 | squares, largest residual removed (fits 0 and 1) | 0 to 7 |
| b + 8 | 2 | chi-square by adder tree | |
| b + 9 | 2 | pass test | |
| 63 | 2 | result register, valid from cycle 64 | |

Fit k starts in cycle b = 38 + 8k, so the fits take 38 to 47, 46 to 55 and 54 to 63, and the pass test of fit 2 is formed in cycle 63 with the result. Units 0 to 7 are busy from cycle 30 to 61 of a candidate, which leaves units 6 and 7 free for the selection of the next one in its cycles 30 to 37.

## 5. Critical path

With the default placer each seed ends on a different path within 0.3 ns of the others. Seed 2 (108.3 MHz) ends in the sum trees into the multiplier operands (9.23 ns), seed 3 in the side choice of the selection into the pick registers (9.22 ns, 17 logic levels, two thirds routing) and seed 1 in the window size of the ring (8.98 ns). Seed 3 of the static placer (105.2 MHz) ends in a histogram counter chain (9.50 ns), from the road test through the side count of a bin into a chain of four counters. The side choice reads the peak and three registered side distances, compares the two sides and selects, which is the same path that limited the previous RTL. The residual magnitudes ended seed 2 at 101 MHz in run 11 until `e - pf` was registered a cycle earlier (run 12), and lookup-table comparisons in the layer update put a 9.6 ns path there in run 13, so those comparisons stay on carry chains.

## 6. History

The first complete RTL ran at 74 MHz. Runs 1 to 6 each changed one thing and later runs group changes of one kind. The figures are the three seeds of the default placer, or seed 1 alone where only one seed was run.

| Run | Change | Slots | Seeds 1/2/3, MHz | Limiting path |
|---|---|---|---|---|
| 1 | first RTL | | 74.3 / 73.9 / 75.4 | layer update of the selection, 13.5 ns |
| 2 | layer update decided per layer from a one-hot layer | | 79.9 / 82.5 / 79.5 | side choice into the multiplier operands, 12.5 ns |
| 3 | register arrays packed, road buffer read registered | | 84.4 / 79.0 / 85.0 | side choice, 11.8 ns |
| 4 | side offsets prepared before the peak is known, `zf * e` of both sides | | 100.2 / 102.4 / 98.6 | peak search, 3 tree levels, 10.0 ns |
| 5 | road-hit count merged into the histogram stage, peak search in 3 cycles | | 112.6 / 111.0 / 113.1 | sums into operands, removal, 8.9 to 9.0 ns |
| 6 | removal no longer gates the distance registers | 7,874 | 107.2 / 108.2 / 108.7 | side choice, 9.2 to 9.3 ns |
| 7 | carry-chain sums, peak found two count bits a cycle, selection without prepared cases | 6,824 | 66.6 | peak priority encoder and peak +- 1, 15.0 ns |
| 8 | peak tree of run 6 restored | 7,122 | 98.7 | side choice into the operands of units 6 and 7, 10.1 ns |
| 9 | side distances prepared in the row read | 7,132 | 103.7 | same path, 9.65 ns |
| 10 | units 6 and 7 fed from the pick registers | 7,207 | 109.4 | residual magnitudes into the square operands, 9.1 ns |
| 11 | stage 1 and ring reductions of section 3 | 6,959 | 110.6 / 101.0 / 107.5 | residual magnitudes, 9.9 ns |
| 12 | `e - pf` registered a cycle earlier | 6,982 | 107.9 / 108.5 / 104.2 | side choice, 9.6 ns |
| 13 | lookup-table comparisons in the peak and the layer update, histogram counters per chain | 6,587 | 104.2 / 109.2 / 109.4 | layer update comparison, 9.6 ns |
| 14 | layer update comparisons back on carry chains | 6,655 | 111.3 / 108.3 / 108.5 | sums, side choice, window size, 9.0 to 9.2 ns |

The bit-serial peak search of run 7 kept a 32-bit mask of bins with the largest count so far and narrowed it two count bits a cycle. It needed about 200 slots fewer than the comparison tree, but the lowest remaining bin then had to be encoded and offset by one in the same cycle as the last two bits, and it was removed. Run 12 with the static placer reached 110.0 / 111.3 / 109.6 MHz.

The selection of run 7 chose the side of each road hit directly from the stored positions and loaded the picked residual into the operands of units 6 and 7, so that two units replaced the four that multiplied both sides. The side choice then ran into the operand multiplexers. Runs 9 and 10 prepare the distances of the three cases in the row read, as run 4 did, and take the picked residual and layer height into units 6 and 7 through their own select, outside the operand registers.

## 7. Not met and not checked

The finder does not reach a size at which twelve of them fit on the device with the rest of the board. The cause is the schedule. The result is due in cycle 64, the histogram is final in cycle 26 after a window read of 20 cycles, and the layer table is complete at the end of cycle 37 at two road hits a cycle. Three dependent fits then have the 26 cycles from 38 to 63, and each fit is a chain of eight single-cycle steps (sums, sum products, numerators, inverse products, `qf` and `pf`, `qf * zf`, residuals, largest residual), so the fit loop is 8 cycles with no spare cycle. Forming the eight residuals on fewer lanes adds a cycle to every fit for every further group of layers, so stage 2 keeps eight residual lanes, eight squares a cycle, the five sum trees and the all-pairs search. Two changes outside the finder would help most: the rotation of the broadcast lanes onto the ring banks is the same in the four finders of a station and could be done once in the station store (about 300 slots a finder), and a design maximum of one removal would free 8 cycles for a four-lane fit.

Hold time is not reported by nextpnr for this design, and paths from and to the ports, including the broadcast bus and the seed inputs, are not timed out of context. The finder inside the full device, next to eleven others, has not been placed. The saving of merging several comparisons into one carry chain was not tried for the largest-residual search, whose path clears the removed layer in the same cycle.

## 8. Shared ring writer and stage 1 reductions

The append side of the ring was the same in the four finders of a station: the append pointer, the rotation of the four broadcast lanes onto the four banks (a 4:1 multiplexer of 37 bits for each bank), the bank rows and the crossing-index write. It is now `sf_ring_writer`, one per station next to the store in `boulia_sf_top.sv`, which rotates by one lane and then by two and drives the bank writes and index writes of its four finders. Each finder keeps its own four bank block RAMs, its own index and its own read side. The writer registers the bank writes to keep the rotation and the fan-out to sixteen block RAMs in separate cycles. The second half of a slot broadcast in the last cycle of S - 1 is then written in cycle 0 of S, while the read reaches entry 4 of a slot in cycle 2 at the earliest, and the index write keeps its cycle. The finder testbench runs the finder behind the writer and gained a third configuration at CLOSE 33 in which every hit of a window lies in its last slot. With the bank writes delayed by one more cycle it fails 90 of 2,414 checks, and the other two configurations pass with a delay of three cycles, so they could not see this.

Stage 1 was reduced without changing its arithmetic. The road hits kept in a pair are decided in stage D with the bins, so the registered one-hot bins already carry the cap and each bin adds the count of four registered bits. Eight histogram counters share a carry chain without guard bits, because no count exceeds 2 * ROAD_CAP = 32. The sides are added on 13 bits and a carry, since `|r * root >> 13| < 4096`, with the road test and the saturation taken from whether the offset's high part is -2, -1, 0 or +1. The selection of `m * zq` by layer and of `zf` by age uses one register per layer that its reset clears unless the layer matches, so an OR replaces each 8:1 multiplexer. The age counter became one flag per age, and the multipliers take `m` or `root` held on one side and the heights, the radius or `zf` on the other as an OR of registers of which at most one is nonzero. A simulation check compares the narrow sides with the full-width sum in every cycle, because the testbench cannot see the saturated positions of sides beyond the road. With the -2 case left out the check stops the finder testbench, whose result comparisons alone still pass.

Combining the road base and `m * zq` per layer before the read was not used. Layers 6 and 7 leave the multipliers in cycle 3 and pair 0 needs them in cycle 4, so the eight offsets would need three more 22-bit adders in cycles 1 to 3 and a 22-bit instead of an 18-bit selection. A per-layer table in LUT RAM was rejected for the same reason, since it takes one layer a cycle.

The first two runs with these changes failed. Both ended on some seeds in the side choice of stage 2, as run 14 nearly did, and on others in the ring, from the index read through the window size and the cap compare into the read count or the window drop (9.44 and 9.74 ns). The end index is now registered in cycle 1, the size and the read count are formed in cycle 2 and the window drop in cycle 3. The entry validity moved from stage A to stage B, which reads the count in cycle 3. Run 19 rewrote the stage 1 constructs that Icarus cannot compile (a variable index followed by a part select) and then ended in stage 1, from the offset through the road tests of both lanes and the cap into the reset of the one-hot bins (9.2 to 9.6 ns). A side in the road already makes its entry a road hit, so a bin now needs only the room left after the other lane, and the bins are formed by shifting that bit. The runs are listed below, with the default placer.

| Run | Change | Slots | Seeds 1/2/3, MHz | Limiting path |
|---|---|---|---|---|
| 15 | writer, histogram, sides, per-layer registers | 5,999 | 102.95 / 105.88 / 114.44 | side choice (stage 2), window drop (ring) |
| 16 | one flag per age, cap compared in lookup tables | 5,948 | 98.44 / 104.46 / 102.67 | side choice (stage 2), read count (ring) |
| 17 | window size over three cycles, validity in stage B | 5,940 | 102.83 / 108.01 / 108.64 | side choice (stage 2), 9.73 ns |
| 18 | multiplier operands | 5,878 | 109.66 / 112.55 / 108.12 | side choice and fit operands (stage 2), 8.9 to 9.3 ns |
| 19 | constructs Icarus compiles | 5,880 | 106.09 / 104.20 / 109.13 | bin reset (stage 1), 9.2 to 9.6 ns |
| 20 | bins from the room left | 5,921 | 108.57 / 111.09 / 110.08 | side choice (stage 2), bin reset (stage 1), 9.0 to 9.2 ns |
| 21 | bins by shifting the kept bit | 5,907 | 111.51 / 110.74 / 116.46 | side choice (stage 2), bins (stage 1), 8.6 to 9.0 ns |

The units, each synthesized as the top and packed, are compared below. The finder rows are the placed finder of run 14 and run 21.

| Unit | Before | After |
|---|---|---|
| `sf_ring` per finder | 657 | 284 |
| `sf_finder_stage1` per finder | 1,688 | 1,250 |
| ring and stage 1 per finder | 2,345 | 1,534 |
| `sf_ring_writer` per station | | 209 |
| `sf_finder` placed, TRELLIS_COMB | 6,655 | 5,907 |
| `sf_finder` TRELLIS_FF | 2,955 | 3,329 |
| `sf_finder` TRELLIS_RAMW, DP16KD, MULT18X18D | 28, 6, 11 | 28, 6, 11 |

Twelve finders and three writers take 71,511 slots against 79,860 before. A finder has 374 more flip-flops, most of them the registers cleared by their reset, which the slot count does not include. The steps are listed below, each measured with the packed slot count of its unit after the previous step.

| Step | Unit | Slots |
|---|---|---|
| append side moved to the writer | ring | -359 |
| bank 0 alone takes the next row, end index address by one inverted bit | ring | -15 |
| window size over three cycles | ring | +1 |
| eight counters per chain, no guard bits | stage 1 | -66 |
| road hits kept in stage D, one-hot bins carry the cap | stage 1 | -155 |
| sides on 13 bits and a carry | stage 1 | -34 |
| `m * zq` selected by registers cleared by reset | stage 1 | -49 |
| `zf` selected the same way | stage 1 | -47 |
| one flag per age | stage 1 | -37 |
| entry validity in stage B | stage 1 | -2 |
| multiplier operands as an OR, `m` and `root` held | stage 1 | -63 |
| constructs Icarus compiles, bins by shifting the kept bit | stage 1 | +15 |

The writer was placed with the loads of four finders' rings, once behind the real store (`ooc_ring_station`) and once behind block RAM lanes (`-G STORE=0`), three seeds each.

```
flow/ooc/ooc.sh -o build/finder/ooc/writer -s "1 2 3" -G STORE=0 ooc_ring_station \
  rtl/sf_pkg.sv rtl/links/sf_store.sv rtl/finder/sf_ring_writer.sv \
  rtl/finder/sf_ring.sv tb/unit/finder/ooc_ring_station.sv
```

| Wrapper | Seed 1 | Seed 2 | Seed 3 | Limiting path |
|---|---|---|---|---|
| store, writer, four rings | 104.48 MHz | 110.27 MHz | 108.38 MHz | store queue and pick logic, 9.1 to 9.6 ns |
| block RAM lanes, writer, four rings | 128.87 MHz | 116.84 MHz | 115.87 MHz | ring read address, 7.8 to 8.6 ns |

Report lines of run 21, seed 1, and of the writer wrapper, seed 1:

```
Info:         TRELLIS_COMB:    5907/  83640     7%
Info:           MULT18X18D:      11/    156     7%
Info: Max frequency for clock 'clk': 111.51 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 128.87 MHz (PASS at 107.00 MHz)
```

Run 21 ends in stage 2 on seeds 1 and 2 and in stage 1 at 8.59 ns on seed 3, and the writer wrappers end in the store or a ring, so the writer has at least the slack of the reported paths. The static placer was started for run 21 and stopped after 25 minutes, with seed 1 still at 16.7% block RAM overlap in its legalisation, so it has no figure. The paths from the writer to four finders placed beside their stage 2 in the full device are not timed.

## 9. Finder pair with a shared fit engine

The fit of section 4 uses the eight multiplier lanes only in its cycles b + 1, b + 3, b + 5 and b + 7, and every register of the fit datapath except a few is read one cycle after it is written. The finders of the odd threads (1 and 3) therefore start one core cycle late, in phase 1 of S, and the two finders of a pair (threads 0 and 1, and 2 and 3, of one station) share one fit engine, `sf_fit_engine`, in `sf_finder_pair`. For any two start crossings the fit steps of one finder then fall on even cycles and those of the other on odd cycles. The engine holds the lanes 0 to 7 with their operand and product registers, the fit inverse table, the numerators, `qf` and `pf`, the residuals and magnitudes, the largest-residual search, the chi-square and the pass test. The layer table, the sums, `n`, the fit mask, the peak and the results stay in each finder. Two values lived two cycles and were moved. The inverse is read in b + 1 instead of b, and its top bit multiplies the numerators in b + 3, taken from the operand registers. The sums are registered in each finder in b and reach the multipliers in b + 1 as the OR of both finders' sum registers and the engine's operand registers, each of which holds zero when not in use. The selection keeps two multipliers of its own for `zf * e`, so a pair takes 18 MULT18 instead of 22. The framer takes the frame body in phase 1 of the output crossing and writes it with its CRC in the same cycle, and the snapshot's frame tap is that body, so every frame keeps its bits and its crossing.

The pair was run as in section 1 with top `sf_finder_pair` and the files `sf_fit_engine.sv` and `sf_finder_pair.sv` added. The same two finders without sharing, two instances of the previous RTL in one wrapper, were run the same way for comparison. Intermediate sizes of stage 2 are the two stage 2 units and the engine in one wrapper, packed with `--pack-only`.

The runs are listed below in order. The frequencies are the three seeds of the default placer.

| Run | Change | Stage 2 pair and engine | Finder pair | Seeds 1/2/3, MHz | Limiting path |
|---|---|---|---|---|---|
| 15 | two finders of section 2, no sharing | 8,808 | 13,331 | 109.2 / 111.2 / 108.2 | side choice, histogram counter, 9.0 to 9.3 ns |
| 16 | engine shared, sums selected into the operand registers | 6,541 | | | |
| 17 | peak tree shared as well | 6,300 | 10,811 | 98.1 / 98.2 / 95.6 | stage 1 histogram counters, 10.2 to 10.5 ns, and the odd start register into the ring |
| 18 | each pick compared with its own layer's entry only, `peak +- 1` in the engine | 6,119 | | | |
| 19 | peak trees back in the finders, run 18 kept | | 10,908 | 107.6 / 100.9 / 102.7 | layer update of run 18, 9.9 ns, sums into the operands, 9.7 ns |
| 20 | run 18 undone, sums registered in the finder and selected at the multiplier inputs, odd start delayed inside the pair | 6,592 | 11,147 | 94.3 / 97.3 / 99.9 | odd start register into the ring window size, 10.6 ns |
| 21 | odd start, window and seed delayed in the top level | | 11,274 | 105.9 / 104.8 / 111.2 | side choice, ring window size, 9.4 to 9.6 ns |
| 22 | fit steps counted in the engine | | 11,223 | 101.7 / 104.9 / 107.3 | step select into the multipliers, 9.8 ns |
| 23 | step 1 operands as the OR of registers that hold zero when idle | 6,588 | 11,142 | 103.7 / 101.7 / 101.6 | side choice, ring window size, 9.6 to 9.8 ns |
| 24 | step counters written as two vectors for Icarus, same logic | 6,574 | 11,149 | 107.7 / 103.6 / 107.0 | histogram counter, 9.65 ns, side choice, ring window size |
| 25 | the same with the counters renamed | | 11,120 | 100.9 / 107.8 / 102.4 | side choice, 9.9 ns, ring window size |
| 26 | bins compared with the peak as each road buffer row is read | 6,481 | 10,988 | 108.1 / 101.2 / 110.9 | ring window size, 9.9 ns, row 0 against the last peak level, 9.25 ns |

The static placer gave 100.0 / 98.4 / 103.8 MHz on run 17, 104.0 / 107.1 / 97.4 MHz on run 21, 104.3 / 104.0 / 98.5 MHz on run 24 and 107.9 / 103.0 / 106.2 MHz on run 26.

The shared peak tree of run 17 saved 241 slots, but it drew the histogram registers of both finders to one place, and the counter chains of stage 1, which met 107 MHz in run 15, then failed at 10.2 ns. Run 18 compared each pick with the entry of its own layer through a multiplexer instead of with all eight entries, which saved 150 slots and added 0.7 ns to the layer update. Both were undone. In run 20 the odd finder's start register drove the whole finder, a path that the single finder of section 2 never had out of context because its start is a port. The delay registers moved to the top level in run 21, next to the seed manager, so that both finders of a pair take their start from a port, as one finder did in section 2. In runs 22 and 23 the finder select and then every select were taken off the multiplier inputs. Runs 23 to 25 are the same logic, and their nine seeds spread from 100.9 to 107.8 MHz on the side choice of the selection, a path of the previous RTL. Run 26 compares the bin of each side with the peak, and with the peak plus and minus one, when the row is read, one cycle before the side choice. Row 0 is read in age 28 and is compared with the output of the last level of the peak tree. This took the three equality comparisons off the side choice and saved 57 slots in each stage 2.

The resources of run 26, the final RTL, are compared below with the two unshared finders of run 15.

| Resource | Two finders, run 15 | Finder pair, run 26 |
|---|---|---|
| TRELLIS_COMB (LUT4 slots) | 13,331 | 10,988 |
| of which stage 2 and engine, packed alone | 8,808 | 6,481 |
| TRELLIS_FF | 5,910 | 5,265 |
| DP16KD | 12 | 11 |
| MULT18X18D | 22 | 18 |

Packed alone, one stage 2 takes 2,048 slots and the engine 2,383. Report lines of run 26, seed 1:

```
Info:         TRELLIS_COMB:   10988/  83640    13%
Info:           MULT18X18D:      18/    156    11%
Info: Max frequency for clock 'clk': 108.12 MHz (PASS at 107.00 MHz)
```

Run 26 meets 107 MHz on seeds 1 and 3 of the default placer, by 1.0% and 3.6%, and on seed 1 of the static placer. No path of the engine limits any of its six seeds. Seed 2 of the default placer ends in the window size of the ring (9.88 ns), and the static seeds in the road buffer write of stage 1 (9.71 ns) and in the new comparison of row 0 (9.27 to 9.41 ns). The ring and stage 1 met 107 MHz in run 15 and lose 0.3 to 0.6 ns in the larger pair. The margin is small, and runs 23 to 25 show that a rename alone moves a seed by 5%.

Six pairs take about 65,900 slots instead of 80,000 for twelve finders, so the board is still about 12,000 slots above the device. The area target is not met: two stage 2 units with their engine take 6,481 slots against 5,800. The savings left are the all-pairs search (about 500 slots, section 3), the chi-square cut multiplexer (about 110) and the two height sum trees of each finder (about 260), which could be one tree in the engine if the engine had its own squared heights. Each of them adds logic to the removal or sum paths, which have little slack in the pair.

Not checked: the pair inside the full device, hold time, the paths from the seed manager's registers to the finders, and the interaction with a ring or stage 1 other than the one of section 2. The framer now forms the body from the finder results and adds the CRC in one cycle, a path from the finders to the output store that is timed only in the full device, because out of context both ends are ports. The overflow counters of the register port see an odd thread's result one core cycle later than before, so a counter clear in exactly that cycle now keeps its counts. The counters are read over the register bridge, which does not resolve single core cycles.

## 10. Smaller fit engine

At the start of this work the pair packed to 9,010 slots and met 103.33 / 103.69 / 102.40 MHz on seeds 1 to 3. The engine alone packed to 2,228 slots. Its three largest blocks, measured by removing each in a trial synthesis of the engine alone, were the all-pairs largest-residual search (441 slots, 28 comparators of 11 bits), the magnitudes of the residuals (208) and the 9:1 multiplexer of the chi-square cut (189).

The search is now split over steps 6 and 7. The residuals are formed in step 5 from the products `qf * zf` ahead of their registers, so that step 6 has time for the magnitudes and for one comparison in each layer pair (0 and 1, 2 and 3, 4 and 5, 6 and 7), of which the lower layer wins a tie. Step 6 registers one bit per pair for the larger layer and one for a pair with a fitted layer, and step 7 compares the four pair winners with each other, the lowest pair winning a tie. The search takes 10 comparators instead of 28. The squares take their operands straight from the magnitude registers, which hold zero outside step 6, through the OR at the multiplier inputs, so the operand registers lost their step 6 source. The cut of the fit's layer count is loaded in step 8 into one of nine registers, which are otherwise cleared, and an OR replaces the multiplexer. The position and angle saturate on their sign bits instead of two comparisons each. The magnitudes are kept to 10 bits, because every residual lies within +-1023, the bound under which the 11-bit residual was already exact.

A SAT proof in yosys showed the split search equal to the all-pairs search as combinational logic, for every magnitude and layer mask. With the pair comparison made strict, the same proof fails. The proof was run by hand and is not one of the checks of the repository. The finder testbench passes with 18 removal ties on seed 1 and 22 to 26 on seeds 2 to 4.

The savings of each step are listed below, packed with the engine alone.

| Step | Engine slots |
|---|---|
| engine at the start | 2,228 |
| search over steps 6 and 7, squares from the magnitude registers | -432 |
| cut from nine cleared registers | -97 |
| saturation from the sign bits | -48 |
| 10-bit magnitudes, pair registers loaded in step 6 only | -24 |
| engine now | 1,627 |

The pair runs are listed below, with the default placer.

| Run | Change | Slots | Seeds 1/2/3, MHz | Limiting path |
|---|---|---|---|---|
| | pair at the start | 9,010 | 103.33 / 103.69 / 102.40 | side choice (stage 2), bins (stage 1), 9.64 to 9.77 ns |
| 27 | split search, squares, cut registers | 8,502 | 112.59 / 98.20 / 100.12 | bins (stage 1), 10.18 ns |
| 28 | saturation from the sign bits | 8,453 | 102.76 / 103.42 / 105.80 | residual in step 5, 9.73 ns, bins |
| 29 | 10-bit magnitudes | 8,398 | 105.00 / 108.65 / 94.03 | side choice, 10.64 ns with a 2.9 ns route across the device |
| 30 | pair registers loaded in step 6 only | 8,405 | 105.83 / 110.29 / 103.47 | residual in step 5, 9.66 ns, bins, side choice |
| 31 | products registered again, residual and its negative side by side in step 6 | 8,405 | 111.00 / 99.80 / 107.34 | bins (stage 1), 10.02 ns, side choice |
| 32 | run 31 with the pair winners registered in step 6 | 8,428 | | |

Seeds 4 to 6 were run to show the spread. They gave 103.50 / 101.25 / 107.70 MHz on the pair at the start, 107.54 / 100.04 / 103.44 MHz on run 29, 104.01 / 104.32 / 105.31 MHz on run 30 and 104.07 / 113.30 / 108.93 MHz on run 31. Run 29 differs from run 30 only in the load enable of eight flip-flops, and its seed 3 ends in stage 2 of a finder, so the placement alone moves a seed by 10%.

Run 30 is the final RTL. Its six seeds lie between 103.47 and 110.29 MHz, and seeds 3 to 6 end in the new step 5 path at 9.50 to 9.66 ns, from a register through the OR at a multiplier input, the multiplier and the 11-bit residual subtraction. Run 31 took this path away by registering the products as before and forming the residual and its negative side by side in step 6. Its seeds are higher on average, but seed 2 ends in stage 1 at 99.80 MHz, and seeds 4 and 5 end in the removal path of step 7, from the pair registers through the comparison of the pair winners into the clear of the layer table (9.61 and 8.83 ns). Run 32 moved the selection of the pair winners into step 6 to shorten that path and cost 23 slots, so it was not placed.

The resources of run 30 are compared below with the pair at the start.

| Resource | Start | Run 30 |
|---|---|---|
| TRELLIS_COMB (LUT4 slots) | 9,010 | 8,405 |
| of which the engine, packed alone | 2,228 | 1,627 |
| TRELLIS_FF | 6,013 | 6,169 |
| DP16KD | 11 | 11 |
| MULT18X18D | 18 | 18 |

Report lines of run 30, seed 1:

```
Info:         TRELLIS_COMB:    8405/  83640    10%
Info:           MULT18X18D:      18/    156    11%
ERROR: Max frequency for clock 'clk': 105.83 MHz (FAIL at 107.00 MHz)
```

The pair is 605 slots smaller, and six pairs save about 3,600 slots. Run 30 meets 107 MHz on seed 2, and the pair at the start on none of seeds 1 to 3. The step 5 path starts at the operand registers or at the finders' sum registers, which hold zero in every step 5, so the second kind is false but still timed. The cut registers add 216 flip-flops with nine reset nets. Not checked: hold time, the static placer and the engine inside the full device.

## 11. Height sums from a table

`Sz` and `Szz` depend only on the layer mask and on the station's heights, which change only in the configure state, yet each finder formed them with two trees of seven adders over a layer table that stored the height and its square for every layer. Stage 1 squared the eight heights for every candidate to fill that table. Each pair now holds the sums of every subset of layers 0 to 3 and of layers 4 to 7 in two block RAMs (`sf_height_table`), read in b - 1 with the mask that the layer table holds in b and added in b into the same sum registers as before, so the engine sees the sums in the same cycle. For fit 0 that mask is the valid bits with the picks of age 37, because a pick always sets its layer's valid bit, and for fits 1 and 2 it is the valid bits without the removed layer. One `sf_height_fill` for the board writes the tables of the three stations in Gray-code order, one layer added or removed a step, with one multiplier for the squares. It takes 96 cycles after a constants write or a core reset, and a thread starts at the earliest 41 crossings after the running state begins.

Smaller changes were made on the way. The height that multiplies a picked residual is the OR of per-layer registers cleared unless their layer was read, instead of an 8:1 multiplexer of ten bits for each bank. Comparisons with constants (the peak against 3, the layer count against 3 and 4, the road count against the cap of 16) and `64 - fine` are formed bit by bit, because yosys maps each of them to a carry chain with its two end cells. The result keeps the position, angle and pass of the fit that ends the removals as the fits go, instead of three sets and a 3:1 multiplexer. The table read in b - 1 takes its mask from the largest-residual search of the engine, as the clear of the layer table does.

The pair was run as in section 9 with `sf_height_table.sv` added, and the fill on its own. The steps are listed below, each packed with `--pack-only` after `trim_carry.py`.

| Step | Pair, TRELLIS_COMB | Change |
|---|---|---|
| previous RTL | 9,010 | |
| height table, stage 1 squares removed, picked height by cleared registers | 8,327 | -683 |
| `64 - fine` bit by bit, result kept as the fits go | 8,279 | -48 |
| comparisons with constants bit by bit | 8,239 | -40 |

The units, each synthesized and packed alone, are compared below.

| Unit | Before | After |
|---|---|---|
| `sf_finder_stage2` | 1,944 | 1,610 |
| `sf_finder_stage1` | 1,208 | 1,136 |
| `sf_height_table` per pair | | 42 and 2 DP16KD |
| `sf_height_fill` per board | | 245 and 1 MULT18X18D |

The pair before and after, three seeds of the default placer each, is compared below. The fill adds 245 slots for the board, 41 for each pair, so a pair saves 730 slots and a finder 365.

| Resource | Previous RTL | Height table |
|---|---|---|
| TRELLIS_COMB | 9,010 | 8,239 |
| TRELLIS_FF | 6,013 | 5,376 |
| DP16KD | 11 | 13 |
| MULT18X18D | 18 | 18 |
| seeds 1 / 2 / 3 | 103.33 / 103.69 / 102.40 MHz | 109.90 / 109.99 / 111.54 MHz |

Report lines of seed 1, and of the fill alone:

```
Info:         TRELLIS_COMB:    8239/  83640     9%
Info:           MULT18X18D:      18/    156    11%
Info: Max frequency for clock 'clk': 109.90 MHz (PASS at 107.00 MHz)
seed 1: 119.96 MHz (PASS at 107 MHz)
```

Every seed ends in the engine, from the residual magnitudes through the largest-residual search into the clear of the layer table (8.97 to 9.10 ns). One run with the previous form of the result and the same table failed at 104.5, 97.4 and 94.6 MHz on the comparison of row 0 with the last level of the peak tree (9.6 to 10.6 ns), the path of section 9, and the result kept as the fits go was restored. That path was not changed and remains the nearest. Packing the residual and product sums into one tree, and the side neighbours of the peak bin formed bit by bit, each made the unit larger and were not kept.

The finder testbench writes new heights in every phase and gained a planted fault that leaves the table unfilled after the write, which fails 10 of 593 checks. The top-level configure state case now writes the inner station's heights, all moved by 1 mm so that the fit inverse table stays exact, and fails 3 frames when the fill is not restarted. Not checked: the path from the fill to the six pairs, which is registered at both ends and timed only in the full device, and hold time.

## 12. Reset groups

nextpnr gives all eight flip-flops of a logic tile one clock and one LSR net. yosys maps a register written as `q <= c ? x : '0` to a flip-flop with a synchronous reset, and it takes such resets from the zero inputs of the multiplexers of a shift such as `1 << index` as well. Every register cleared by a condition of its own, and every one-hot register decoded by a shift, therefore formed a reset group that needs tiles of its own. Most of them were the per-lane copies that are cleared so that a later stage selects with an OR. The groups were counted by the clock and LSR net of every TRELLIS_FF of the pair's netlist after `trim_carry.py`, and the pair had 116 groups of fewer than 24 flip-flops, which held 1,394 flip-flops.

Each register was rewritten without changing a value at the finder's ports. The registers of one pair are listed below, before and after.

| Register | Before, FF in groups under 24 | After |
|---|---|---|
| stage 1 `b_slope_height` | 576 in 32 | registers of layers q and q + 4 cleared unless the low layer bits are q, 576 in 16 groups of 36, selected by two 4-input ORs and the high layer bit |
| stage 2 `row_height` | 320 in 32 | removed, the height is read from a lookup-table RAM of eight heights in each bank |
| stage 1 `d_bin` | 256 in 16 | cleared by one reset a lane (no room left), 256 in 4 groups of 64, bins decoded by comparisons |
| engine `magnitude_q` | 80 in 8 | fit mask folded into the magnitude, one reset outside step 6 |
| stage 2 `pick_here` | 32 in 8 | decoded by AND gates, no reset |
| stage 2 `result` | 44 in 4 | hit count masked by AND gates, 36 in 2 groups of 18 left |
| `since_start`, ring `read_pair` and `issued_pair` | 28 in 4 | the issued pair cleared with the read pair, 28 in 2 groups of 14 |
| ring `window_drop`, `read_count` | 28 in 4 | drop masked, `read_size` uncapped with a flag for 64 or more, no reset |
| stage 2 `captured_road_drop`, `selection_count` | 22 in 4 | one register of the road total, drop formed and masked in age 38, no reset |
| stage 2 `road_row`, stage 1 `lane_operand_b` | 8 in 4 | row from the ticks, sign of `m` masked, no reset |

The heights are zf = zq >> 2. The fill's table entry of a single layer holds that layer's height, so each pair copies those eight entries one cycle after the table write into the RAMs of its four banks, 12 TRELLIS_DPR16X4 for the pair. The last of them is written about 100 cycles after the fill starts, and the selection first reads them in age 29 of a thread, at least 111 cycles after the running state begins (specification section 6.6). The comparison of a row hit index with the road count became a comparison with the road total, which is exact because no row hit index exceeds 15, the cap less one. The window size reaches stage 1 uncapped for the same reason, because no entry index reaches the cap of 40. In `sf_height_fill` one register per layer now holds that layer's height in all three stations, cleared unless the layer is selected, and AND gates pick the station. Its 24 groups of 10 became 8 of 30, and the fill alone packs at 237 slots instead of 245.

The pair before and after is compared below, each packed with `--pack-only` after `trim_carry.py` and placed on three seeds of the default placer.

| Resource | Before, 5099f08 | After |
|---|---|---|
| TRELLIS_COMB (LUT slots) | 7,644 | 7,730 |
| LUT4 in synthesis | 4,502 | 4,476 |
| CCU2C in synthesis | 1,232 | 1,244 |
| TRELLIS_FF | 5,532 | 5,195 |
| TRELLIS_RAMW | 56 | 68 |
| reset groups under 24 FF (FF) | 116 (1,394) | 4 (64) |
| DP16KD, MULT18X18D | 13, 18 | 13, 18 |
| seeds 1 / 2 / 3 | 104.09 / 106.02 / 106.87 MHz | 107.65 / 106.52 / 112.99 MHz |

Report lines of seed 1:

```
Info:         TRELLIS_COMB:    7730/  83640     9%
Info:         TRELLIS_RAMW:      68/  10455     0%
Info: Max frequency for clock 'clk': 107.65 MHz (PASS at 107.00 MHz)
```

The pair is 86 slots larger, and six pairs about 516, with 72 more RAM write cells, which the slot count does not include. The growth is the bin decode. Its reset held a bin bit, so the bins k and k + 16 shared one lookup table, while one reset a lane needs one table a bin. With the previous bin registers and every other change the pair packs at 7,612 slots and keeps 16 groups of 16. The other changes together save 32 slots. The layer-height RAM is smaller than the cleared registers and their ORs, and the `b_slope_height` form saves about 19 slots a finder.

The runs are listed below in order, with the default placer.

| Run | Change | Slots | Seeds 1/2/3, MHz | Limiting path |
|---|---|---|---|---|
| 33 | the rewrite, bins cleared by one reset a side | 7,728 | 106.91 / 106.83 / 101.17 | row 0 against the last peak level, bin reset (9.36 ns), step 5 (9.88 ns) |
| 34 | bins cleared by one reset a lane | 7,707 | 100.77 / 108.19 / 102.60 | row 0 against the last peak level, 9.24 to 9.92 ns |
| 35 | last peak level compared on a carry chain | 7,731 | 102.18 / 106.77 / 112.69 | largest residual into the layer table clear, 9.37 and 9.79 ns |
| 36 | valid bit above the size in the pair comparisons | 7,732 | 109.95 / 107.81 / 111.36 | largest residual into the height table address, step 5, row 0 |
| 37 | run 36 indexed as Icarus compiles it | 7,730 | 107.65 / 106.52 / 112.99 | step 5 (9.29 and 9.39 ns), largest residual (8.85 ns) |

The bin reset of run 33 came after the road test and the room in a lookup table of its own, with a 1.4 ns route to 32 flip-flops. One reset a lane takes the room straight from its lookup table. The last peak level was compared in four levels of lookup tables, and its carry chain costs 6 slots a finder. In the four-pair search of the engine the valid bit now stands above the 10-bit size of each pair, so that a winner is one lookup table of its valid bit and three comparisons. A check of every valid pattern with the sizes 0, 1, 2 and 1023 and of 200,000 random cases found no difference from the previous form. The check was run by hand and is not one of the checks of the repository. Runs 36 and 37 differ only in how variables are indexed, and their seeds differ by up to 2.1%.

Seeds 1 and 2 of run 37 end in step 5 of the engine, from a finder's sum register or an operand register through the multiplier into the residual, the path of section 10. The remaining groups are the position, angle and pass of the result (18 a finder), whose mask would take 17 lookup tables, and the schedule counters of the ring (14 a finder), which are cleared by the start as well as by the core reset.

The checks were `make -C tb/unit/finder` (2,633 passed, and 2,633 on seeds 2 to 4), `make -C tb/unit/finder plant` (every planted fault fails the testbench), `make -C tb/unit/finder lint`, `scripts/lint.sh` and `tb/top/run.sh` with the 13 cases of `TOP_CASES`, all passed. Not run: the board synthesis and placement, so the board's group count and slot count are estimates from the pair, the static placer, hold time, and the path from the fill to the pairs' layer-height RAMs in the full device. The fill's other small groups (its step counter, station select and table write, 4 groups of 14 flip-flops) were not changed.
