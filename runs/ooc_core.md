# Out-of-Context Timing of the Seed Manager and Output Framer

## 1. Method

Each unit was synthesized and placed on its own with `flow/ooc/ooc.sh`, nextpnr-ecp5 0.11 in out-of-context mode on the LFE5U-85F, speed grade 8, CABGA554, seeds 1 and 2. The target is a third above the unit's clocks: 107 MHz for the 80 MHz core clock and 160 MHz for the 120 MHz output clock. The framer has both clocks, so it was run at 160 MHz and each clock's figure is read from its own line of the log.

The commands were the following.

```
flow/ooc/ooc.sh -o build/core/ooc_seed -f 107 -s "1 2" -j 2 \
  -G 'TABLE_DIRECTORY="<checkout>/tables"' sf_seed rtl/sf_pkg.sv rtl/core/sf_seed.sv
flow/ooc/ooc.sh -o build/core/ooc_framer -f 160 -s "1 2" -j 2 sf_framer \
  <ODDRX2F stand-in> rtl/sf_pkg.sv rtl/core/sf_sync_bit.sv rtl/core/sf_framer.sv
```

The serializers of the framer sit in I/O cells, which an out-of-context run cannot place. For this run only, ODDRX2F was replaced by a stand-in that registers its four data inputs on SCLK, so the gearbox logic is kept and timed up to the I/O register.

## 2. Results

The figures below are nextpnr's final maximum frequencies after routing.

| Unit | Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| sf_seed | core_clk | 107 | 137.02 | 137.12 |
| sf_framer | core_clk | 160 | 221.58 | 208.42 |
| sf_framer | out_sclk | 160 | 252.46 | 261.10 |

The resources of seed 1 are given below.

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| sf_seed | 3,083 | 1,401 | 120 | 9 | 6 |
| sf_framer | 585 | 274 | 21 | 0 | 0 |

The seed manager uses six block RAMs for the road tables, one root table per station and the six multipliers of the seed. The start line, frame line and idle-tag line are distributed RAM. Its critical path now runs from the crossing count through the warm-up compare into the synchronous reset of a thread counter.

## 3. Seed Pipeline

At L = 41 the start crossing is S = A + 6, two crossings after the word reaches the seed manager in A + 4, and the finder takes the whole seed, root included, in the first cycle of S. The first version of the arrival pipeline read the road table and multiplied in the same cycle, which missed the target.

```
Info:   clk-to-q  4.10  4.10 Source g_road[0].road_table.0.1.DOA3
Info:    routing  1.55  5.65 Net g_road[0].road_table.0.1_DOA3[1] (35,22) -> (27,11)
Info:      logic  3.07  9.87 Source dpos_product[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P16
Info: 7.34 ns logic, 3.38 ns routing
```

The road entry is now registered before the multipliers, and the roots of a seed that starts two crossings after arrival are taken straight from the root tables in phase 0 of S instead of from the seed register. That path, from the root block RAMs to the seed registers of the twelve finders, leaves the unit and is timed only in the whole design. The table below records the runs, failed ones included.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Note |
|---|---|---|---|
| Seed computed before S | 152.77 | 145.65 | cannot start a thread two crossings after arrival |
| Seed at arrival, root tables in LUT RAM | 85.78 | 78.55 | root read register not recognized |
| Root read register per station | 93.59 | 92.34 | road read and product in one cycle |
| Read enables removed | 93.20 | 92.66 | same path |
| Road entry registered, roots bypassed at S | 137.02 | 137.12 | present version |

## 4. Framer CRC

The first framer run failed its core clock.

```
ERROR: Max frequency for clock 'core_clk': 99.95 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock 'core_clk': 101.25 MHz (FAIL at 160.00 MHz)
```

The critical path ran through fourteen LUTs of the frame CRC. It had been written as 76 serial steps of the CRC register, and synthesis kept much of that chain. The CRC starts from zero and is linear, so each of its eight bits is the parity of a fixed subset of the 76 body bits. The subsets are now computed by a constant function at elaboration, and each CRC bit is one XOR reduction, which maps to a balanced tree of three LUT levels. The unit testbench checks every frame against the model's CRC before and after the change.

| Run | core_clk seed 1 (MHz) | core_clk seed 2 (MHz) |
|---|---|---|
| Serial CRC | 101.25 | 99.95 |
| Parallel CRC | 221.58 | 208.42 |

## 5. Clock Plan Trial

The three PLLs, both edge-clock paths and both dividers of `sf_clocks` were placed and routed on the device in a trial top level that puts one counter on each clock. The trial used the pins of the board's constraint file for bc_clk, eth_osc and the output lanes, and let the remaining pins be placed freely, so it is a check of the clock network and not a sign-off run. nextpnr placed the left PLL at the lower-left corner next to the bc_clk input, the right PLL at the lower-right corner fed from the left PLL's 40 MHz output on the primary network, and the Ethernet PLL at the upper-right corner. It derived the frequencies below from the PLL parameters.

```
Info:     Derived frequency constraint of 40.0 MHz for net clocks.left_ref40
Info:     Derived frequency constraint of 160.0 MHz for net link_eclk
Info:     Derived frequency constraint of 80.0 MHz for net core_clk
Info:     Derived frequency constraint of 120.0 MHz for net sram_clk
Info:     Derived frequency constraint of 240.0 MHz for net out_eclk
Info:     Derived frequency constraint of 120.0 MHz for net out_sclk
Info:     Derived frequency constraint of 120.0 MHz for net out_ref
Info:     Derived frequency constraint of 125.0 MHz for net eth_clk
Info:     Derived frequency constraint of 125.0 MHz for net eth_clk90
Info: Promoted 'link_eclk' to bank 7 ECLK0.
Info: Promoted 'link_eclk' to bank 6 ECLK0.
Info: Promoted 'out_eclk' to bank 2 ECLK0.
```

## 6. Not Checked

The transfers between core_clk, out_sclk and the 120 MHz reference at 270 degrees (crossing marker samplers and the four-slot frame store) are asynchronous to nextpnr and are not timed here. Their windows are set by the design. In the unit simulation a slot is read 23 to 30 ns after it is written and at least 70 ns before it is written again, and each cycle of marker delay moves the read 8.3 ns later. The routed delays of these paths belong to the crossing check of the whole device. The serializer timing into the I/O cells was not checked out of context.

## 7. Area of the Seed Manager and Register Port

Both units were cut in area with every register, counter, latency and start kept. Each step was measured with `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only` out of context, and the final versions were timed with `flow/ooc/ooc.sh` at 107 MHz on seeds 1, 2 and 3.

Most of the seed manager's logic sat in the start line, 32 seeds of 168 bits in LUT RAM (84 DPR16X4), read through a 32-way and a bypass multiplexer. A candidate now waits in a launch line of 26 bits (window, region and curvature) in one block RAM and enters the seed pipeline in phase 0 of S - 2, straight from the arrival when S = R + 2 (L = 41). The road is read at the launch, the sums are registered in phase 1 of S - 1 and the roots are read in the same cycle, so the seed registers hold the seed through S. The start line, its bypass and the root bypass are gone. The line is written in phase 0 and read in phase 1, so a write and a read never meet. The road and root tables carry `no_rw_check`, which removed the bypass yosys built to keep old data when a host write meets a read. A host write comes only in the configure state, when no read is used.

The road table is now read at S - 2 instead of R + 0. A table is written only in the configure state, and a started candidate was captured while running, more than L crossings before the configure state can begin, so no started seed can see a table change. The unit test checks the seed of every start against the model in its six scenarios (260,944 checks, L = 41, 47 and 60).

The steps are listed below.

| Step | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| Previous seed manager | 3,127 | 1,407 | 120 | 9 |
| Tables with `no_rw_check` | 2,770 | 1,261 | 120 | 9 |
| Launch line in LUT RAM, seed computed from S - 2 | 1,965 | 1,069 | 50 | 9 |
| Launch line in block RAM | 1,861 | 1,043 | 36 | 10 |

The register port read every counter, link counter and constant table through binary multiplexer trees of about one LUT4 per source bit. The selects are now registered one-hot with the decode, and each pick is an AND-OR of its sources. The read of `LATE` returned the store's late count plus its late writes, which that count already holds, so any late write was counted twice against the model. It now returns the late count alone, and the three 32-bit adders of the sum are gone. No test read `LATE` with a late write in the window, so the fault had no failing check.

| Step | TRELLIS_COMB | TRELLIS_FF | CCU2C |
|---|---|---|---|
| Previous register port | 3,393 | 842 | 277 |
| `LATE` without the second count, one-hot AND-OR picks | 3,139 | 927 | 225 |
| Table selects including the address page | 3,033 | 927 | 225 |

The out-of-context timing of the final versions is given below.

| Unit | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| sf_seed, previous | 3,083 | 137.02 | 137.12 | not run |
| sf_seed | 1,861 | 133.23 | 140.13 | 125.96 |
| sf_register_port, previous | 3,393 | 182.85 | 181.00 | 185.01 |
| sf_register_port | 3,033 | 193.95 | 182.68 | 186.92 |

The register port stays 11% below its previous size, short of a quarter. About 2,500 source bits reach its read multiplexers (28 counters, 9 clear bases, 12 link counters and 936 bits of constant tables), and an AND-OR costs about two thirds of a LUT4 per source bit. The six finder overflow counters with their four-way sums take about 560 TRELLIS_COMB. A larger cut needs the sources to present one value at a time through a select, as the link counters do, which changes the ports of the seed manager, the stores and the snapshot unit. The launch path from the sector word through the CRC into the road table address is timed here only from the unit's input port. In the whole design it starts at the LUT RAM read of the sector FIFO.

The configuration unit was cut afterwards (section 8). Section 3 of the specification still describes the seed computed from A + 4 to A + 6, which is now the order inside the seed manager only for L = 41. The register port's `LATE` correction has no check of its own, and no post-synthesis simulation of the three units was run.

The register port was cut a second time, to 1,739 TRELLIS_COMB. Three groups of sources held most of its read logic: the 936 bits of the layer height and chi-square tables, the nine clear bases of the store counters with their subtraction, and the six finder overflow counters with their four-way sums of drops. Every register, counter and read value is kept.

The constants unit now keeps a copy of both tables in one block RAM (64 words of 24 bits, heights at 0 to 23, cuts at 32 to 58). The copy is loaded from the same files and written with the same enable as the table registers, so it always holds their contents. The port reads it by the write address in the first of the two wait cycles, and a table read takes as long as before. The stores now clear their own counters with `COUNTER_CLEAR`. An event in the clear cycle is counted, as it was when the base was taken in that cycle, so the bases and the subtraction are gone. A finder result is held per thread and its drops are added one thread per station and cycle. A thread starts at most once in 32 cycles (the finder reports an earlier start as an error), so a held result is always added before the next one of its thread. A counter read leaves its last wait cycle only when no result is held, so it returns what the four-way sum would have given in that cycle. Held results clear within four cycles, and the bridge sets no limit on the core side of a read. The new case `counter_readback` and the nominal case read every counter and both tables after traffic, and every reply, with its crossing, is the same with the previous port and with this one.

Summing the drops as a balanced tree before the counters gave no gain (2,000 TRELLIS_COMB). A shift-and-add in place of the multiplier of the chi-square index cost 31 TRELLIS_COMB and was dropped, so the port keeps its one MULT18X18D. The steps were measured as before.

| Step | TRELLIS_COMB | TRELLIS_FF | CCU2C |
|---|---|---|---|
| Previous register port, present flow | 2,960 | 927 | 225 |
| Tables read from the block RAM copy, store counters cleared in the stores | 2,002 | 532 | 209 |
| Finder drops held and added one thread a cycle | 1,739 | 712 | 128 |

The previous port packs at 2,960 here against 3,033 in the table above from the same source. The difference comes from the flow and was not traced. The other units changed as below, each packed out of context with its outputs as ports.

| Unit | TRELLIS_COMB before | TRELLIS_COMB after | DP16KD before | DP16KD after |
|---|---|---|---|---|
| sf_register_port | 2,960 | 1,739 | 0 | 0 |
| sf_constants | 70 | 83 | 0 | 1 |
| sf_store | 1,226 | 1,223 | 0 | 0 |

The board therefore saves about 1,200 LUT slots for one block RAM. Both versions were timed at 107 MHz with `flow/ooc/ooc.sh`.

```
before: seed 1: 184.84 MHz (PASS at 107 MHz)  seed 2: 200.04 MHz  seed 3: 180.15 MHz
after:  seed 1: 191.06 MHz (PASS at 107 MHz)  seed 2: 200.96 MHz  seed 3: 193.72 MHz
```

| Unit | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| sf_register_port, previous | 2,960 | 184.84 | 200.04 | 180.15 |
| sf_register_port | 1,739 | 191.06 | 200.96 | 193.72 |

`counter_readback` fails on two words that the previous port reads the same way. `LATE` of station 2 reads one above the model and `WINDOW_OVERFLOW` of station 2 one below it, so one hit that the model keeps in a full window reaches the RTL store late. `BIT_SLIPS` has no model and is read unchecked. It reads 3 to 34 per link in the nominal case, which sends no training frame, and `COUNTER_CLEAR` does not clear it. The drop hold relies on the finder's start spacing, which is checked only by that error message in simulation. No post-synthesis simulation was run.

## 8. Area of the Configuration Unit

The configuration unit was cut with every register, reset value, status, run state and the resynchronization load kept. Each step was measured with `synth_ecp5 -nowidelut`, the carry trim and `nextpnr-ecp5 --pack-only` out of context, with `USE_COPY = 1` as on the board. Without the trim the unit packed at 635 slots before and 540 after.

The schedule rule `68 <= K + L - CLOSE <= 99` is now one test of the top three bits of `K + L - CLOSE - 68` in eight bits, and the bounds on `LATENCY` and `CLOSE` and the address classes (known, processing) are lookups in constant 64-bit tables over the value, so no compare builds a carry chain. The read is an OR of every register gated by its own address decode, which mapped to 26 fewer slots than the multiplexer on the address. Each register is written under its own decode. The drain counts its crossings up to `LATENCY` instead of down from `LATENCY - 1`, which gives the same crossing for every value, 0 included, because `LATENCY` cannot change while draining. `CAPTURE_C` is a multiple of 4, so `bx_count - CAPTURE_C + RS_DELAY` is taken as the upper ten bits less one with the carry of the low two, in one carry chain. An elaboration check stops the build if `CAPTURE_C` is changed to a value that is not a multiple of 4.

The steps are listed below.

| Step | TRELLIS_COMB, `USE_COPY = 1` | TRELLIS_COMB, `USE_COPY = 0` |
|---|---|---|
| Previous unit | 619 | 413 |
| Schedule rule as one sum and two tables | 583 | |
| Address classes as tables | 573 | |
| Drain counted up | 570 | |
| Read as gated OR | 544 | 350 |
| Write enable per register | 544 | 334 |
| Resynchronization sum in one chain | 534 | 331 |

The target of 450 is not met. The register-file copy costs one LUT per register bit (203 slots for 201 bits), because the flop has one data input that must take the copy in reset and the host data otherwise, and its set and reset input loads only a constant. The read picks 12 bits out of 203 register bits and takes 154 slots, about three quarters of a LUT per source bit, against a bound near two thirds for LUT4 selection with one select per pair. Removed one at a time from the version at 544 slots, the write check took 44, the resynchronization offset with its replay load 47 and the write decodes 14. A copy and a read near their bounds leave less than 100 slots for the check, the offset, the decodes and the run state, which take about 180.

The new unit was compared with the previous one in a lockstep testbench that drives both with the same inputs, for `USE_COPY` 0 and 1 side by side, and compares every output in every cycle. Over 400,000 cycles with random requests in 40% of them (two thirds writes, addresses weighted to the register blocks, half of the data in range), random resets, random register-file copies (half of them valid register sets), jumps of `bx_count`, resynchronization words and replay loads, it saw 60,175 accepted accesses, 24,003 draining and 150,165 configure cycles, and no difference. A version whose drain starts at 2 differed from the first drain on. The unit test `config_test` runs with `USE_COPY = 0` only, so the copy load is covered by this comparison and the top-level cases. The lockstep bench needs a copy of the previous RTL and is not part of the repository.

Both versions were timed with `flow/ooc/ooc.sh -f 107 -s "1 2 3" -G USE_COPY=1`, the previous one from a copy of its RTL. The previous unit had not been timed out of context and misses the target on every seed. Its critical path ran from `latency` or `window_offset` through the 32-bit sums of the schedule rule and the write refusal into the reset of the run state (9.8 to 10.5 ns). The new path runs from `latency` through the schedule rule into the write enables of the link offsets (7.8 to 8.2 ns). The figures are listed below.

| Unit | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| sf_config, previous | 619 | 100.24 | 95.48 | 101.65 |
| sf_config | 534 | 121.52 | 127.36 | 128.82 |

The unit test (92 checks), the other core tests, the top-level cases nominal, sector_crc_error, resync_in_flight, sector_phase_sweep, latency_41, configure_state and four_state, and `scripts/lint.sh` pass. The full board was not synthesized or placed with the new unit, and the mutation table holds no row in this file.


## 9. Framer after the Phase-1 Body

The framer now forms the frame body, the thread select of the segments and
the CRC in phase 1 of the output crossing and writes them to the frame store
in the same cycle. It was run again as in section 1, with the same
ODDRX2F stand-in, on seeds 1, 2 and 3 at 160 MHz. It packs at 758
TRELLIS_COMB.

| Clock | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| core_clk | 507.10 | 504.03 | 516.80 |
| out_sclk | 236.57 | 234.25 | 251.83 |

The core_clk figure covers only paths that start and end inside the framer.
The phase-1 path begins at the segment ports, which out of context have no
launching register, so the path from the twelve finder result registers
through the select and the CRC into the frame store is timed only in the
whole device, which has not been placed.
