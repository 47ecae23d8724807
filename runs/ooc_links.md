# Out-of-Context Timing of the Link Receivers, Calibration and Station Store

## 1. Method

The units were synthesized with `yosys` (`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11 on the LFE5U-85F, speed grade 8, CABGA554, at 107 MHz for the 80 MHz core clock, seeds 1, 2 and 3 side by side.

The station store ran with `flow/ooc/ooc.sh` (`--out-of-context`). The hit receiver cannot run out of context, because nextpnr places DELAYF and IDDRX2F only behind a pin-constrained PIO and routes the edge clock only on the dedicated network. It ran in the wrapper `tb/unit/links/ooc_link.sv` (`make -C tb/unit/links ooc`), which holds one receiver and its calibration behind the board's clock structure: EHXPLLL on the crossing clock pin W2, ECLKSYNCB to the bank 7 edge clock, and CLKDIVF for the core clock. The serial input is on its board pin C4 as LVDS. Every wrapper port is constrained, so no allow-unconstrained option is used. The reference is constrained at 53.5 MHz, which scales the derived core clock to 107 MHz and the edge clock to 214 MHz. The settings come from a shift register on one pin and the outputs are folded into one pin, so synthesis keeps the logic behind every setting. The fold adds about 30 LUTs to the wrapper figures.

The first runs, before the changes below, were made with the tools called directly on seed 1, and the receiver run then brought the edge clock in on a general pin.

## 2. Sector receiver

The unit test timed out because the receiver never reached alignment. Traced cycle by cycle, the pin change at the first bit of every word reached the DELAYF output one bit late. A falling edge at the pins at 5,956,250 ps appeared at the delay output at 5,960,975 ps, 4,725 ps later instead of the 1,600 ps of tap 64. The same DELAYF model given the same bit pattern alone delayed every edge by 1,600 ps. The testbench sender waited `#(start - $time)` at each word boundary, which is a zero delay for back-to-back words, and in Verilator the model's `always @(A)` then missed the change until the next bit. The first bit of each word took the value of the previous word's last bit whenever they differed, so most words failed their CRC and the search never saw four good words in a row. The sender now skips a zero wait.

With the sender fixed the receiver aligned, but it did not follow the contract. It measured the word phase in quarters against a two-bit select instead of `SECTOR_DELAY` in eighths (specification, section 12.3), its expected tag started at 0 instead of the low bits of A (interface specification, section 3.3), and its word reached the crossing FIFO 17 to 26 bit times after the word's first bit, too late for phase 0 of crossing X + 3 at most phases. The testbench sampled `word_valid` in phase 1, where it is never set, so it could not have measured a latency.

The receiver was rebuilt as follows:

- The word is cut straight from the deserializer outputs and nine older bits per lane. The search tries the lane skews, then the write parity, then the lead index, smallest first, so the FIFO write follows the first bit at the pins by 13 to 16 bit times when the lanes are level.
- Slot 0 of the four-entry LUT RAM FIFO toggles a marker, sampled through two flops on each core clock edge. A toggle places the write within a quarter crossing, and with the lead index this gives the first bit within one eighth of its centre estimate (`SECTOR_PHASE`).
- X is taken from the `SECTOR_DELAY` point as the specification states. The alarm is set when the estimate lies within 2 eighths of the point, which covers first bits up to 3 eighths away, and when the word cannot be written by the start of crossing X + 3.
- The word is read from the FIFO through phase 0 of crossing X + 3, from a slot register set at the end of X + 2.
- The expected tag, slips and CRC errors follow interface specification section 3.3.

The testbench sweeps the first bit across the crossing in 40 steps of 625 ps, at each step over three resets with different divider start phases, at `SECTOR_DELAY` 0 and 4. It checks every presented word against its pin crossing, one latency per phase or an alarm, the alarm within 2 eighths, the measured phase, and the counters against a model of section 3.3 with three corrupted words and a tag jump. The measured outcome is listed below, by offset of the first bit from the crossing start.

| SECTOR_DELAY | First bit, eighths | Measured phase | Latency from the pin crossing | Alarm |
|---|---|---|---|---|
| 0 | 0 to 2 | 1 | 3 | all |
| 0 | 2 to 6 | 3, 5 | 3 | none |
| 0 | 6 to 8 | 7 | 3 | all |
| 4 | 0 to 2 | 1 | 2 | 29 of 30 |
| 4 | 2 to 6 | 3, 5 | 2 or 3 | all |
| 4 | 6 to 8 | 7 | 3 | none |

The receiver was then cut in area with every port, register, counter, alarm and latency kept. Each step was measured with `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only` on the wrapper `ooc_sector` and its pins (section 9), without the carry trim, as the 940 slots of the previous run. The wrapper alone (PLL, divider, crossing counter, settings register and the fold of the outputs) packs at about 65 slots, measured with the receiver replaced by registers. ABC maps logically equal sources differently by up to about 20 slots in this unit, so the last steps lie within that spread.

Only the scanned lane's delay moves during link-up, and every other lane rests with its tap at its goal. The taps are now held as a ring with the scanned lane in front. The ring turns when the scan passes to the next lane and when a search after a failed verify starts again at lane 0, so one goal register, one comparator and one up-down step serve the four lanes, and the tap multiplexers by `scan_lane` are gone. The four DELAYF direction inputs share one flop, which a DELAYF samples only on its own move pulse.

The CRC is computed once, on the cut word in `sl_clk`, and the result is written into the FIFO as a 33rd bit beside the word. The bit holds the CRC error, so a slot that was never written reads as a zero word with a good CRC, which is what the CRC of that word gives. The link-up state takes the CRC and proof results from flops loaded at the write, in the cycle in which it used to take them from the registered word, so the core side no longer holds a CRC.

The short sums and compares of the mover, the scan, the phase measurement, the read slot and the tags ripple through LUTs (`ripple_sum`, `ripple_below`). Only the two 32-bit counters keep carry chains. The scan limit is always 124 to 127, so it needs no sum. The middle of the eye, `edge_low + ((tap - edge_low) mod 128) / 2`, is half the sum of the two edges, moved by 64 when the tap lies below `edge_low`, which is the same value modulo 128 with one sum instead of two.

The steps and their packed figures are listed below.

| Step | TRELLIS_COMB, wrapper | CCU2C | LUT4 | DPR16X4 |
|---|---|---|---|---|
| Previous RTL | 940 | 116 | 554 | 8 |
| CRC once, result stored with the word | 923 | 116 | 531 | 9 |
| One goal and mover, taps in a ring | 754 | 83 | 464 | 9 |
| Mover and scan sums in LUTs | 722 | 47 | 544 | 9 |
| Phase, slot, tag and step sums in LUTs, one tag increment | 697 | 33 | 563 | 9 |
| Middle of the eye from one sum | 679 | 33 | 545 | 9 |
| Scan limit without a sum | 654 | 33 | 520 | 9 |
| CRC error computed directly, lane indices from a table | 645 | 33 | 511 | 9 |

The last step shortens the `sl_clk` path, which the single CRC had made the slowest (below). The lane index of each lane, `lead_index + lane_skew - 1`, is read from a 32-entry constant table, so the cut selects come from the registers through two LUT levels, and the FIFO takes the CRC error from the compare itself. With the carry trim of the board flow the wrapper packs at 639 slots, against 874 before the cut. The receiver alone takes about 580 slots, a third less than the 875 it took before. Removing one block at a time from the version at 698 slots put about 110 slots in the word cut (140 with its lane indices), 100 in the two counters and the tag compare, 25 in the CRC and 26 in the phase measurement. A four-slot LUT RAM of 32 bits alone packs at 49 slots. The cut is a 7-way selection of each of the 32 bits and stays near 4 LUTs a bit in every form tried (shift, case, explicit log shifter).

Every step was compared cycle by cycle with the previous RTL in a copy of `tb_sector_rx` that drives both receivers from the same lanes and compares every output in each core cycle, the word while `word_valid` is set, and the four DELAYF taps on each `sl_clk` edge. Over 891,067 core cycles, 6,964 presented words and 244,000 move cycles there was no difference, and the unit test passed its 28 checks. The unit test never fails a verify, so the comparison was repeated with random single-bit errors on the lanes (4 in 1,000 bit times). That gave 166 failed verifies, each followed by a search that turns the ring from lane 3 to lane 0, and again no difference. The comparison failed on two bad versions. A CRC bit stored as the good flag differed in 22 cycles before the first write of each slot, and a ring that did not turn at a new search differed in 378,934 cycles. A lane index computed as `lead + skew - 4` failed 3 of the 28 unit checks. The lockstep bench needs a copy of the previous RTL and is not part of the repository.

The reduced receiver was placed and routed with `make -C tb/unit/links ooc_sector` as in section 9. The single CRC first made the `sl_clk` path from `lead_index` through the lane index, the cut and the CRC into the FIFO write data the slowest, at 106.55, 106.12 and 103.39 MHz for `sl_clk` on seeds 1 to 3, which failed the target on every seed. Taking the CRC error from the compare alone gave 105.93, 110.20 and 108.67 MHz. With the lane indices from the table as well, every seed met both clocks. The figures are listed below, against those of section 9 before the cut.

| RTL | Seed | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Fmax sl_clk (MHz) | Fmax core_clk (MHz) | sl_clk to core_clk rise, fall (ns) |
|---|---|---|---|---|---|---|---|
| Previous | 1 | 940 | 328 | 8 | 118.57 | 114.97 | 1.33, 1.11 |
| Previous | 2 | 940 | 328 | 8 | 118.15 | 122.77 | 0.94, 0.94 |
| Previous | 3 | 940 | 328 | 8 | 111.97 | 114.40 | 1.13, 0.97 |
| Reduced | 1 | 645 | 264 | 9 | 111.01 | 165.59 | 1.41, 0.78 |
| Reduced | 2 | 645 | 264 | 9 | 109.09 | 161.81 | 1.22, 1.04 |
| Reduced | 3 | 645 | 264 | 9 | 111.94 | 167.70 | 1.45, 1.18 |

The `sl_clk` critical path now runs from `lead_index` or a deserializer output through the cut and the CRC into the FIFO write data (8.9 to 9.2 ns), so `sl_clk` has less margin than before. The `core_clk` critical path runs from the marker samplers into the phase alarm, or from `read_slot` through the FIFO read into the expected tag (6.0 to 6.2 ns), because the core side no longer computes a CRC. Every core path from a LUT RAM read is therefore at most 6.2 ns including its read address, against the 11.5 ns window, where the previous figure after the RAM output alone was 6.8 to 7.3 ns. The LUT RAM write-to-output time is still not in the timing model.

`make -C tb/unit/links` passes its 70 checks, the top-level cases nominal, sector_crc_error, resync_in_flight, sector_phase_sweep, latency_41, configure_state and four_state pass, and `scripts/lint.sh` reports no warning. The mutation table holds no row in this file. The full board was not synthesized or placed with the new receiver, and no post-synthesis simulation of it was run.

## 3. Station store

The store's critical path ran from the input register through the accept rule, the link choice, the 64-way slot-count multiplexer and the overflow compare into the slot counts, about 20.7 ns. The write decision is now split over two stages. The accept rule is evaluated on the way into the input register. Stage 1 holds the link queues and the link choice, makes the late test of every link's front hit in parallel and decodes the slot indices to one-hot. Stage 2 looks up the slot count through an AND-OR tree, tests for overflow and writes. Every rule still uses the crossing of the input cycle, so the decisions are those of the model.

The extra stage makes the last write of a slot, in the last cycle of crossing s + CLOSE - 1, reach the banks in the cycle in which the first half of slot s is read. That entry, when it is one of entries 0 to 3, is patched into the broadcast output from a register, and the count of the first half includes it. With `CLOSE <= 54` no early hit of slot s + 64 reaches the index before the read. The counters take their events one cycle later, which keeps their carry chains off the write path.

The four banks now map to DP16KD with no attribute. A bank alone, 128 x 36 with one synchronous write and one registered read, maps to PDPW16KD in this yosys, and the banks of the new store map the same way. Why the old store's banks went to distributed RAM was not traced further.

The unit test compares every broadcast and counter with the model's station store at CLOSE 8, 32 and 54 over 20,000 crossings each. It compares 19,998 slots where the old store gave 20,000, because the broadcasts start later after reset. The first broadcast now carries the slot that closes in crossing 1, and the slots before it lie before the reset and hold no hits.

The store was then cut to 1,252 TRELLIS_COMB, packed out of context, with every rule, counter and broadcast cycle kept. The board holds three stores. The changes are listed below.

- A slot's count is a valid flag in a flop and the index of its last entry in LUT RAM, read at the written slot and at the closing slot. The 256 count flops, the three 64-way one-hot decodes and the AND-OR trees are gone. The flags stay in flops because a core reset must empty every slot at once. A version with the flags in LUT RAM as well passed the previous unit test and failed the new reset check.
- A link's queue is a ring of two places, loaded straight from the input. The front needs no bypass of the input register, and the chosen hit is one AND-OR over the eight places.
- The late test of a waiting hit is made once, on the chosen hit. The crossings waited are registered in stage 1 and compared with the close delay of that cycle in stage 2.
- The bank read register is declared inside each bank, so yosys merges it into the block RAM, and the banks carry `no_rw_check`. Without them yosys kept the old data of a read that meets a write of its address, with 147 LUT4 and 140 flops of bypass. The only such meeting is the patched write above, whose read is replaced anyway.
- The late counter adds one registered 3-bit sum of the input and write events.

The unit test gained two runs at CLOSE 32 and 54 in which every link may present a hit in every cycle, so the queues fill and overflow, with a core reset at crossing 9001 after which the model starts again. They pass on the previous RTL and on the new one. On a copy of the new RTL without the reset of the valid flags they fail, with slots broadcast after the reset that the model holds empty.

```
  slot close crossing 9004: 2 entries, model 0
  counters rtl/model: stored 14998/14999 late 3271/3271 early 773/773 overflow 4526/4525
FAIL: CLOSE 32, dense, reset at crossing 9001: 19994 slots, 27041 entries as the model
```

The steps were measured with `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only`, and are listed below.

| Step | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| Previous store | 2,155 | 1,432 | 0 | 4 |
| Counts as valid flags and LUT RAM index | 1,464 | 918 | 8 | 4 |
| Queues as rings, AND-OR choice | 1,388 | 922 | 8 | 4 |
| Valid flags read through one-hot selects (dropped) | 1,419 | 986 | 8 | 4 |
| Patched write through a second bank port (dropped) | 1,300 | 780 | 8 | 4 |
| Bank read register in the bank, `no_rw_check` | 1,235 | 780 | 8 | 4 |
| Crossings waited registered in stage 1 | 1,252 | 774 | 8 | 4 |

The second port was dropped because yosys merged the two write ports of each bank into one and rebuilt the write-through in logic, which left the design no smaller than the last step. The out-of-context runs at 107 MHz (`flow/ooc/ooc.sh`, seeds 1, 2 and 3) are listed below. With the whole late test in stage 2, seed 1 missed the target on the path from the stage 2 input register through the two carry chains of the test into the patch select. Registering the crossings waited moved one chain into stage 1. The critical path now runs from the slot index through the LUT RAM count and the overflow test into the bank write address (2.22 ns logic, 5.91 to 6.29 ns routing).

| Version | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| Previous store | 2,163 | 108.74 | 111.12 | 110.96 |
| Late test in stage 2 | 1,235 | 106.66 | 117.80 | 119.39 |
| Crossings waited registered in stage 1 | 1,252 | 117.51 | 120.89 | 122.97 |

Removing one block at a time from the 1,464 version put about 300 TRELLIS_COMB in the valid flags, 245 in the six 32-bit counters and 148 in the patch multiplexer.

The sector receiver was not changed in this step.

## 4. Hit receiver and calibration

The six 32-bit counters alone took 96 CCU2C. Removing one block at a time in synthesis, after the first of the changes below, gave about 270 LUT4 and 90 CCU2C for the in-lock eye tracking, 190 LUT4 for the frame cut with its 6-bit index, 90 LUT4 for the CRC and 80 LUT4 and 17 CCU2C for the counter block. The following changes keep every function and the 16-cycle delay to the store input:

- The frame index is two bits, because a slip arrives at least two cycles after a frame and a frame always ends 1 to 4 bits from the end of its group. The four windows are cut in two shift steps.
- The CRC-16 runs a nibble a cycle over the 8 cycles before the next frame can arrive.
- The window budgets, the probe reach and the wrap goal are registered, because they depend only on `TRAIN_LEN`, the eye width and the wrap destination.
- One adder moves the tap for a return or a probe, and one moves the centre for a verdict, in place of an adder for each case. The tap move is computed from `goal` over two registered steps.
- The counters share one LUT RAM and one incrementer behind a read port, and the tube-map drops of calibration are counted there. Lock losses and training frames of the register map are now counted as well.

## 5. Link-up, capture crossing and lane alignment

The top-level testbench found three faults in these receivers. Each is fixed at its cause and has a unit test, and each new test was run once against the previous RTL, where it failed.

Hit-link start-up depended on phase and cable delay. The sweep below found two causes in the link-up state machine. The run counter saturates at 127, and the lock test `good_run + 1 >= 64` is 7 bits wide, so after an up-scan of more than 127 clean frames the sum wrapped to 0 and the receiver stayed in CENTRE for good. The eye scan also spanned up to 127 taps (3,175 ps), more than one bit, and the errors made on purpose by the walk back to the middle recrossed an edge and were taken as a failed lock, which restarted the hunt. The scan now runs down from the hunted tap, walks back to it, and runs up to at most 124 taps above the low end, so the middle never lies a bit away. Errors are ignored during the two walks and for two frames after each, and the scan steps 3 taps a frame, which the delay mover finishes inside a frame. A hunt with more than 40 slips (more than there are frame positions) moves the tap by half a bit, where the old limit of 255 cost about 2,100 crossings at a tap on an edge with jitter. Two further faults showed up in the drift test once lock came earlier. A training frame cut one bit off while a probe had the tap out could be delivered as a hit, so hits are now delivered only when no probe or return is in progress. The delay line also kept its tap through a core reset, so reset now holds LOADN low.

The word was presented to the seed manager in phase 0 of crossing X + 3 while the seed manager and the registers number it as A = bx_count - 4, so every word was numbered X - 1. The read slot is now `marker_crossing + CAPTURE_C`, the word is read in phase 0 of X + 4, and the in-time limit is the start of X + 4. The next write to the slot comes in phase 1 of X + 5 at the earliest. The sector testbench now drives `sf_seed` and `sf_config` from the receiver and checks the numbering end to end.

A lane byte of all zeros or all ones reads the same one bit off and still passes the CRC. The search, the scan steps and the 16-word check now count a good word only when every lane byte holds both a 0 and a 1. Any one-bit error of such a lane is a burst of at most 8 bits, which the CRC-8 always detects. The per-lane scan has the same 124-tap bound as the hit link and also walks back to the default tap between its two halves. The testbench sender now takes its words from the model (`sf::idle_word`).

The hit-link sweep (`tb_hit_lock.sv`) makes 250 link-ups: phases from 0 to 6,125 ps in steps of 125 ps, over two bits, at cable delays of 0, 11, 19, 27 and 32 bits, two of them with ±300 ps jitter. Each link-up must lock within 1,200 crossings of reset release, then deliver 60 hits intact 12 cycles after the frame end (16 at the store input, with calibration), with no header error and one lock. Traced over 50 link-ups without jitter, the hunt took 120 to 270 crossings, the two scans with the walk back up to 260, and the walk to the middle with the 64-frame lock run of the interface specification up to 340. A hunt that moves the tap adds about 250. In the top-level case the fixed receiver holds lock through the window at 4000, where the testbench's rule moves the sampling edge of every link by one bit and the receiver keeps its own. The probes then show the frames of seven links extracted one cycle away from the testbench's cycle 0 on alternate frames (34 bits move the frame end two bits a frame). All twelve links lose lock after the window at 5000, when two steps have moved the eye 88 taps, and again after 7000.

The results before and after are listed below.

| Test | Check | Previous RTL | Fixed RTL |
|---|---|---|---|
| tb_hit_lock | locked within 1,200 crossings | 29 of 250 never locked, slowest 3,899 | all, 515 to 1,090 (median 742) |
| tb_hit_lock | no header error, hits intact, one lock | fail | pass |
| tb_sector_rx | word of X presented in phase 0 of X + 4 | fail (X + 3) | pass, SECTOR_DELAY 0 and 4 |
| tb_sector_rx | RS_OFFSET = X + RS_DELAY at the end of X + 4 | X - 1 + RS_DELAY, one crossing early | pass |
| tb_sector_rx | start in phase 0 of S = X + L - 35, window X - K | one crossing early, window one low | pass |
| tb_sector_rx | all-zero idle words, no wrong alignment | 12 of 12 aligned, all with wrong words | 0 of 12 aligned, no word presented |
| tb_sector_rx | interface idle words, 240 phase trials | 89 alarms at SECTOR_DELAY 4 | 60 alarms, all in the guard band |

With the all-zero idle words the receiver now stays unaligned, and the seed manager answers every crossing as for an unaligned link, unprocessed.

## 6. Phase steps in training windows

The top-level case `training_drift` lost lock on all twelve hit links 110 to 330 crossings after the training window at crossing 4000, on nine after the window at 6000 and on the other three after the window at 7000. They relocked about 500 crossings later, and the frames in between had empty segments. The case steps the phase of every link by 0.35 bit (1,094 ps, 44 taps) inside each 48-crossing window, between its 6th and 42nd crossing, at full load and without jitter. Its testbench places each hit by the rule that a bit is taken by the first sampling edge at or after its eye centre, refreshed at the end of every window. The unit test `tb_hit_rx` drifts 58 ps per window, spread over the whole orbit with 300 ps of jitter, and its checker follows the receiver's own tap, so it saw none of this.

The new testbench `tb_hit_train.sv` drives four links at the conditions of the case, with cable delays of 0, 9, 18 and 31 bits so that the frame end falls on every bit of a group. Four more links step 0.02 bit (2.5 taps) every 300 crossings, 1.36 bits in all. Both groups are checked for words, lock and the cycle of every hit by the testbench's rule. On the previous RTL the first group fails all four checks and the second the rule check.

Traced cycle by cycle, three causes showed up.

- The link-up scan ran down to tap 0 without an error when the eye centre lay below 62 taps, and took tap 0 as the lower edge. For an eye centred at tap 25 the receiver locked at tap 47, 22 taps towards the upper edge, which the first step of the case then carried out of the eye.
- A probe whose tap had left the eye read every training frame one bit off. Such a frame shows a hit or idle header about half the time, and the verdict took it as good, so a probe past the edge could pass.
- The tracking moves the centre by 8 taps a window, and only after a probe has come within 11 taps of an edge. A 48-crossing window leaves 56 cycles for tap moves, which limits the probe to 11 taps, and the delay line moves one tap in two core cycles, 25 ps a crossing. The case moves the phase by 30.4 ps a crossing and ends the move 6 crossings before the hits resume.

The first two are fixed. An eye cut off at an end of the delay range is now centred half a bit (62 taps) from its one edge, and while a probe has the tap away only a training frame with a good CRC counts as good. The lock tap for the eye centred at 25 is now 32 on three of the four links (the scan finds the edge one or two steps late).

The third is a limit of training through one sampler in the window, not a fault of the state machine, and no change to the receiver makes the case pass. A step of 44 taps inside one window is faster than any setting of the delay line can follow, and it ends too late in the window for a measurement before the hits resume. The testbench's rule cannot be met near a bit boundary either. When the eye centre crosses tap 0 the rule moves the sampling edge at once, while the receiver's centre trails the eye by up to 51 taps and moves to the next bit (reload, walk and pointer slip) only once a probe near the end of the range fails. In the 0.02-bit group the hits of the links whose frame end sits at a group boundary therefore arrive one cycle before the rule for about ten windows around each bit boundary, with no word error and no lock loss.

In the top-level case the fixed receiver holds lock through the window at 4000, where the testbench's rule moves the sampling edge of every link by one bit and the receiver keeps its own. The probes then show the frames of seven links extracted one cycle away from the testbench's cycle 0 on alternate frames (34 bits move the frame end two bits a frame). All twelve links lose lock after the window at 5000, when two steps have moved the eye 88 taps, and again after 7000.

The results before and after are listed below.

| Test | Check | Previous RTL | Fixed RTL |
|---|---|---|---|
| tb_hit_train, 0.35 bit a window | lock held | 28 losses | 32 losses |
| tb_hit_train, 0.35 bit a window | no word error | 11,533 errors | 10,739 errors |
| tb_hit_train, 0.02 bit a window | lock held, no word error | pass | pass |
| tb_hit_train, 0.02 bit a window | hits in the cycle of the rule | 968 of 14,354 off | 1,173 of 14,350 off |
| tb_hit_train | lock tap, eye centre at tap 25 | 47, 55, 47, 47 | 32, 47, 32, 32 |
| tb_hit_lock | slowest lock of 250, bound 1,200 crossings | 1,090 | 1,102 |
| tb_hit_rx | 13 checks | pass | pass |
| training_drift (top level) | lock losses, by window | 12 at 4000, 9 at 6000, 3 at 7000 | 12 at 5000, 12 at 7000 |
| training_drift (top level) | mismatched frames of 5,061 | 58 | 62 |
| nominal (top level) | frames as the model | pass | pass |

## 7. Results

The figures below are the last ones nextpnr reported in each run. The receiver rows are the whole wrapper.

| Unit | Run | Seeds | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Fmax core_clk (MHz) |
|---|---|---|---|---|---|---|---|
| sf_store | banks as one array of structs | 1 | 15,372 | 19,046 | 0 | 0 | 34.77 |
| sf_store | one memory per bank | 1 | 4,254 | 1,126 | 288 | 0 | 48.33 |
| sf_store | two-stage write | 1, 2, 3 | 2,041 | 1,429 | 0 | 4 | 81.61, 80.87, 82.85 |
| sf_store | accept rule at the input | 1, 2, 3 | 2,051 | 1,437 | 0 | 4 | 97.35, 100.19, 102.73 |
| sf_store | late test in stage 1, counter events registered | 1, 2, 3 | 2,163 | 1,432 | 0 | 4 | 108.74, 111.12, 110.96 |
| sf_hit_rx + sf_calib | general-pin edge clock | 1 | 1,608 | 819 | 0 | 1 | 102.87 placed, routing failed |
| sf_hit_rx + sf_calib | edge-clock wrapper, first reductions | 1, 2, 3 | 1,359 | 675 | 8 | 1 | 94.25, 95.75, 91.63 |
| sf_hit_rx + sf_calib | shared tap adder | 1, 2, 3 | 1,251 | 703 | 8 | 1 | 94.45, 91.79, 95.35 |
| sf_hit_rx + sf_calib | tap moves registered | 1, 2, 3 | 1,291 | 733 | 8 | 1 | 128.11, 127.36, 130.99 |
| sf_hit_rx + sf_calib | bounded eye scan (section 5) | 1, 2, 3 | 1,353 | 741 | 8 | 1 | 130.68, 125.28, 125.87 |
| sf_hit_rx + sf_calib | one-edge centring, probe verdict (section 6) | 1, 2, 3 | 1,400 | 740 | 8 | 1 | 123.78, 125.13, 123.06 |

The edge clock was promoted to bank 7 ECLK0 and routed on the dedicated network at its derived 214 MHz. The synthesis figures per unit, before and after, are given below.

| Unit | LUT4 before | CCU2C before | LUT4 after | CCU2C after | DPR16X4 after |
|---|---|---|---|---|---|
| sf_hit_rx | 770 | 226 | 696 | 134 | 8 |
| sf_calib | 69 | 31 | 68 | 15 | 0 |

A CCU2C takes two LUT positions, so one link's receiver and calibration went from about 1,350 to about 1,080 LUT positions, 20% less, or about 3,300 for the twelve links. This is still above the requirement's estimate of 775 per link.

## 8. Not met and not run

The link figure per link stays above the estimate. The frame cut (about 95 LUT4), the serial CRC (about 90) and the counter block (about 80 and 17 CCU2C) are the next candidates, and the eye tracking holds about 300 LUT4 positions.

With the capture crossing at X + 4 (section 5) a word must be in the FIFO by the start of crossing X + 4, which gives 13 + L + SECTOR_DELAY + r <= 31. With r at most 5 outside the guard band this holds for every setting, so the alarm is now raised only inside the guard band.

The sector receiver was again not run through place and route, so its changes (the capture slot, the proof test on every lane byte and the scan bound) have no timing figure. The lock bound of 1,200 crossings holds for the phases, cable delays and jitter of the sweep, but the hunt time is random and is not bounded by construction. Its measured phase has a resolution of a quarter crossing, because the marker is sampled on both core clock edges, so the guard band in effect spans 2 to 3 eighths. The store was not run with its inputs driven from calibration, and its accept rule now starts from the calibration's offset adder in the same cycle.

The case `training_drift` still fails, with 62 mismatched frames, and so does the rule check of `tb_hit_train` in both groups. Passing it needs a change outside the receiver. The case should drift at a rate the tracking can follow (below 8 taps, 200 ps, a window), and its hit timing should follow the receiver's slips, read from `BIT_SLIPS` or stated as a rule with the receiver's hysteresis, instead of the first edge after the eye centre. The tracking rate and the slip rule are not stated in the interface specification. The receiver does not use `TRAIN_START`, so `TRAINING_OUTSIDE` is not counted, and counter 6 of the receiver holds lock events instead. The probe verdict fix has no check of its own beyond the trace.

## 9. Sector receiver

The sector receiver ran in the wrapper `tb/unit/links/ooc_sector.sv` (`make -C tb/unit/links ooc_sector`), with the same tools, device and seeds as in section 1. The forwarded clock enters on its board pin N21 (`PCLKT2_0`) as LVDS and drives ECLKSYNCB and CLKDIVF in the receiver, and the four lanes are on their board pins C23, B26, E24 and E23. The core clock comes from the left PLL on W2 through an edge clock and CLKDIVF, as in the link wrapper. Both references are scaled by 107 / 80, to 53.5 MHz and 214 MHz, so nextpnr derives 107 MHz for `core_clk` and `sl_clk` and 214 MHz for the sector edge clock. The crossing count and phase are made by a counter in the wrapper, `SECTOR_DELAY` and the sector reset come from a shift register on one pin, and the sector reset leaves a core flop as on the board. The word and its CRC result are registered before the outputs are folded into one pin, so the FIFO read ends in a flop. The target fails when no seed meets 107 MHz on both clocks, when a sector-to-core delay exceeds 11.5 ns, or when a report line is missing.

The edge clock was promoted to bank 2 ECLK0 and routed on the dedicated network, and every DELAYF and IDDRX2F was placed in the IOLOGIC of its lane. Every seed met both clocks. The figures below are the last ones nextpnr reported in each run, for the whole wrapper.

| Seed | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | IOLOGIC | Fmax sl_clk (MHz) | Fmax core_clk (MHz) |
|---|---|---|---|---|---|---|
| 1 | 940 | 328 | 8 | 4 | 118.57 | 114.97 |
| 2 | 940 | 328 | 8 | 4 | 118.15 | 122.77 |
| 3 | 940 | 328 | 8 | 4 | 111.97 | 114.40 |

Synthesis gave 554 LUT4, 116 CCU2C, 328 flops and 8 DPR16X4 for the wrapper. The `sl_clk` critical path runs from the assembled word or a scan goal through the CRC and proof test into the link-up state (8.43 to 8.93 ns). The `core_clk` critical path runs from `read_slot` through the FIFO read, the CRC of the word and the tag compare into the enable of `count_slips` or `count_crc_errors` (8.15 to 8.74 ns).

nextpnr reports the worst path of each pair of domains. The routed sector-to-core delays are listed below against the 11.5 ns window of the crossing list (specification, section 12.2).

| Seed | sl_clk to core_clk rise | Path | sl_clk to core_clk fall | Path |
|---|---|---|---|---|
| 1 | 1.33 ns | `lead_index` to `lead_core` | 1.11 ns | `write_gray` to `fall_1` |
| 2 | 0.94 ns | `write_gray` to `rise_1` | 0.94 ns | `write_gray` to `fall_1` |
| 3 | 1.13 ns | `lead_index` to its resample flop | 0.97 ns | `write_gray` to `fall_1` |

The core-to-sector path is the sector reset into the reset synchronizer, 1.15 ns on every seed, and has no window.

The FIFO data do not appear in the cross-domain report. nextpnr models a LUT RAM read as a path from its read address and has no arc from the write clock to the data output, so the write in `sl_clk` and the read in `core_clk` are timed as two separate paths in their own domains. The part of the core critical path after the LUT RAM output is 7.21, 6.82 and 7.32 ns on seeds 1 to 3, against the 11.5 ns window. That leaves about 4.2 ns for the LUT RAM write-to-output time, which is not in the nextpnr timing model and was not checked. The figure is the RAM-out part of the worst core path, not a search over every RAM output, so another RAM output can be up to the spread of the read address delays (about 0.3 ns) worse.

The check was run once on each bad input. A forwarded clock constrained at 400 MHz on seed 1 gave `sl_clk` FAIL at 200 MHz and the target exited with an error. A window of 0.5 ns on seed 2 stopped at the 0.94 ns crossing. A forwarded clock on a pin that does not exist stopped at the missing frequency line.

## 10. Area of the hit receiver and calibration

The previous receiver and calibration packed at 1,468 TRELLIS_COMB in the link wrapper with yosys 0.69 and nextpnr 0.11, against the estimate of 750 per link and a cut to 850. Each step below was measured with `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only` on the wrapper `ooc_link` and its pins. The wrapper alone (PLL, divider, settings register and the fold of the outputs) packs at 34 slots, measured with both units replaced by registers, so one link is the wrapper figure less 34. ABC maps logically equal sources differently by up to about 25 slots, so smaller differences were not counted as gains.

The previous netlist held 47 carry chains, nearly all of them compares and sums of 2 to 10 bits. nextpnr adds about five slots to such a chain at its ends, so the chains cost about 240 slots beyond their own carry cells, and a compare with a constant took a whole chain. The following changes keep every port, counter, register and latency:

- Short sums and compares ripple through LUTs (`ripple_sum`, `ripple_below`), and a compare with a constant folds to a few LUTs. Three chains remain, the 32-bit counter increment and the t0 subtraction and slot sum of calibration. The two sums in series at the end of the up-scan went back to carry chains, because rippled they made the slowest path.
- The eight counters moved from LUT RAM into one block RAM. An addition is a read and then a write of the incremented value, one every two cycles, which still covers the three events a frame can make. The read register is held at zero while clearing, so the clearing writes need no multiplexer. `count_value` now follows `count_select` after two cycles instead of one, well inside the 16 cycles the register port waits. A read in a write cycle is never used, so the collision of the two ports is left undefined (`no_rw_check`).
- The window budgets (walk budget, probe reach, shift limit, wrap permission and the base of the wrap span) come from a 128 x 30 table in block RAM indexed by `TRAIN_LEN`. Its output is registered once more, because the block RAM clock-to-output of 4.1 ns made the slowest path (90 MHz).
- One action goal serves a return, a wrap and a probe, computed over three registered stages. A wrap walks from the default tap towards its clamped destination by at most the walk budget, which is the return rule with goal at the default tap, so the wrap bounds, their compares and the separate wrap goal went.
- The wrap span is registered from the half width and the probe reach, so the probe offset became a flag. It differs from the previous span only when `TRAIN_LEN` is written during a probe.
- The moved centre is registered. Its inputs are still for at least two frames before a return or verdict uses it.

Every step was compared cycle by cycle with the previous RTL, in lockstep on every DELAYF control, hit, lock, tap and alarm output, with counters compared whenever they had been still for 12 cycles. The stimuli were those of `tb_hit_rx` (also at `TRAIN_LEN` 30, 100 and 127, and with the drift reversed and 500 ps of jitter), `tb_hit_lock` and `tb_hit_train`. Over 250 link-ups, about 600 probes, 117 returns from a failed probe and 13 wraps there was no difference. The same comparison with `STAY_WINDOWS` set to 3 gave 25,472 differing cycles while `tb_hit_rx` still passed. The rewrites that keep every register were also proven equal with the yosys `equiv` passes. The lockstep bench and the proofs need a copy of the previous RTL and are not part of the repository. The new unit test `tb_hit_budget.sv` checks the table against the window rules for every `TRAIN_LEN` and 71 half widths. It failed on a table with a walk budget of (W - 2) / 2.

The steps and their packed figures are listed below.

| Step | TRELLIS_COMB, wrapper | One link |
|---|---|---|
| Previous RTL | 1,468 | 1,434 |
| Frame counter, mover and scan limit in LUTs | 1,425 | 1,391 |
| Wrap, return, probe and centre sums in LUTs | 1,348 | 1,314 |
| Scan sums and small counters in LUTs | 1,241 | 1,207 |
| Window budgets in LUTs | 1,169 | 1,135 |
| Counters in block RAM | 1,109 | 1,075 |
| Window budgets from a block RAM table, registered twice | 1,053 | 1,019 |
| One action goal for return, wrap and probe | 1,022 | 988 |
| Wrap span from the table, probe flag | 1,008 | 974 |
| Up-scan sums in carry chains, goal over three stages, centre registered | 1,030 | 996 |
| Constants named in every compare | 1,036 | 1,002 |

The placed figures are listed below, seeds 1, 2 and 3 side by side, at 107 MHz with `make -C tb/unit/links ooc`.

| RTL | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Fmax core_clk (MHz) |
|---|---|---|---|---|---|
| Previous | 1,468 | 759 | 8 | 1 | 117.48, 116.90, 117.10 |
| Reduced | 1,036 | 779 | 0 | 3 | 115.92, 116.56, 119.32 |

The same previous RTL placed at 1,400 slots in section 7, with the tools of that run. The critical path now runs from `goal` or `tap` through the mover's idle test and the link-up state into `goal` or `target` (8.38 to 8.63 ns). Synthesis per unit gave the figures below.

| Unit | LUT4 before | CCU2C before | LUT4 after | CCU2C after | Block RAM after |
|---|---|---|---|---|---|
| sf_hit_rx | 790 | 169 | 858 | 24 | 2 |
| sf_calib | 68 | 15 | 68 | 15 | 1 |

One link now takes 1,002 slots, 30% less than 1,434, and the twelve links about 12,000 instead of 17,200. The cut to 850 is not met. Split by the registers that the logic feeds, the lock and tracking state machine with the delay mover holds about 630 slots, most of them in the many-source multiplexers of `goal` and `target` and in the small counters of the link-up and training steps. The frame cut holds about 90, the descrambler 30, the CRC 50, the counter block 85 and calibration about 100. About 30 slots of calibration emulate the old-data read of the tube map when a host write meets a hit on the same tube. Removing that emulation would leave the hit of such a cycle undefined in hardware, which the contract does not allow, so it stays.

The hit receivers now use two block RAMs each, 24 for the board, in addition to the 12 of the tube maps. The block RAM and LUT tables of the specification (section 11) and the README still give the previous figures. `make -C tb/unit/links` passes 64 checks (59 before, and the 5 of `tb_hit_budget`), the top-level cases nominal, full_load, link_errors, reset_mid_traffic and clock_loss pass, `make -C model/tests` passes 867 checks and `scripts/lint.sh` reports no warning. `make -C tb/unit/links drift` fails as before (README known issues) with the same figures in both runs, 10,796 word errors and 32 lock losses at 0.35 bit a window and 1,127 of 14,350 hits off the sampling rule at 0.02 bit a window. The other top-level cases, the full-board synthesis and the mutation run were not run. The mutation table has no row in these files.

## 11. Reset groups and area of the hit receiver

nextpnr gives the eight flip-flops of a logic tile one clock and one LSR net. yosys maps a register whose next value is a multiplexer to a constant onto the synchronous reset of its flops, with the select as the LSR net, so each such register forms a reset group beside the receiver reset and needs tiles of its own. In the link wrapper the receiver held 18 groups of fewer than 24 flip-flops, 77 flip-flops in all: `crc_running` with `crc_busy` (17), six groups of `events` with `slip_later` and `load_request` (9), `wrap_span` (9), `tap` with `move_phase` (8), two groups of `probe_reach` (7), `scan_limit`, `spent` and `wrap_clamped` (7 each), `action` with `disturbed` (3), and `delay_move`, `hit_valid` and `slip_earlier` (1 each). Calibration held none. The wrapper's own reset synchronizer is a nineteenth group of 3.

The clears were removed in three ways, with every port, counter and latency kept:

- The one-cycle pulses (`events`, `slip_later`, `slip_earlier`, `load_request`, `delay_move`, `move_phase`, `hit_valid`) are assigned as expressions of named frame events (`lock_lost`, `wrap_taken` and others). `probe_reach`, `wrap_span` and `spent` take their constant through masks (`choose`). Synthesis keeps both forms in the LUTs, so these flops share the receiver reset. The CRC restart and the tap reload now sit under the load enable of their registers, where a constant maps to LUTs, because the ECP5 flop has no reset that acts only when enabled.
- Clears that no behaviour needs were dropped. `action` and `disturbed` were cleared whenever the state was not LOCKED. Both are set only in LOCKED, every action runs inside a disturbance, and a lock loss needs a frame without one, so both are idle when the state leaves LOCKED.
- Registers that held derived values were removed. The scan limit, `edge_low + 124` held at the last tap, lies between 124 and 127 and is now two OR gates on `edge_low`. The clamped wrap destination is stored at the verdict, in place of the destination and a second register. The hit word is held straight from `decoded_payload`, which stays in place for 8 cycles, so `hit_pending_word` (32 flops) went. `hunt_failures` (at most 40), `block_frames` (0 to 63) and `block_errors` (at most 15, so the loss test is an equality) are narrower.

Most of the area was in `goal` and `target`. Counted by the registers that each LUT feeds, the logic that fed `goal` took about 150 slots and that of `target` about 100, mostly in priority chains over eight and five sources. The actions of a training window run in LOCKED alone and start only with no action running, so no two loads of either register meet in one cycle. Each is now loaded from one AND-OR of its sources under one enable. The hunt, down-scan and up-scan steps share one source clamped at the scan limit, because only the up-scan can reach it, and the two cut-off cases of the scan centre are held in the delay range by the sign or carry of their sums instead of two compares. The first CRC nibble goes through the same step as the other seven, because frames come at least 8 cycles apart and `crc_nibble` is back at 0 when the next frame arrives.

Each step was measured with `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only` on the wrapper `ooc_link`, and with yosys alone on `sf_hit_rx` as LUT4 plus two per CCU2C, once with the board settings and once with `-dff`. ABC maps equal sources differently by up to about 25 slots, and the first step alone moved the wrapper figure by that much depending on how a clear was written, so all three columns are given. Reset groups were counted by clock and LSR net in the wrapper netlist. The steps are listed below.

| Step | TRELLIS_COMB, wrapper | sf_hit_rx alone | sf_hit_rx alone, `-dff` | TRELLIS_FF, wrapper | Receiver groups under 24 flip-flops |
|---|---|---|---|---|---|
| Previous RTL | 1,036 | 906 | 915 | 779 | 18 (77 flip-flops) |
| Clears in LUTs or dropped, derived registers removed | 1,035 | 897 | 886 | 733 | 0 |
| One clamped scan step, centre cases from the sums | 1,024 | 887 | 883 | 733 | 0 |
| Goal and target each from one AND-OR | 928 | 781 | 779 | 733 | 0 |

The reduced receiver was placed and routed with `make -C tb/unit/links ooc` as in section 10, seeds 1, 2 and 3 side by side at 107 MHz. `flow/ooc/ooc.sh` was not used for the figures, because its `--out-of-context` mode cannot place DELAYF and IDDRX2F (section 1). Run once on the wrapper, it stopped with exit status 2 before place and route, because its synthesis reads the primitive stubs as empty modules, so the clocks are undriven and the logic is removed. The previous RTL was run again the same way from a clean export of the branch and gave the figures of section 10 exactly. One link is the wrapper figure less the 34 slots and 81 flops of the wrapper. The figures before and after are listed below.

| RTL | TRELLIS_COMB, wrapper | One link | LUT4, wrapper | CCU2C, wrapper | TRELLIS_FF, wrapper | Receiver groups under 24 flip-flops | Fmax core_clk, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|
| Previous | 1,036 | 1,002 | 936 | 39 | 779 | 18 (77 flip-flops) | 115.92, 116.56, 119.32 |
| Reduced | 928 | 894 | 828 | 39 | 733 | 0 | 132.47, 130.92, 127.78 |

One link with calibration now takes 894 slots and 652 flops, 11% fewer slots and 46 fewer flops, and the twelve links about 10,700 slots instead of 12,000. `sf_hit_rx` alone went from 858 to 733 LUT4 and from 571 to 519 flops, with 24 CCU2C in both. Calibration was not changed. The cut to 850 slots of section 10 is still not met.

The critical path was before from `goal` or `tap` through the mover's idle test and the link-up state into `goal` or `target` (8.38 to 8.63 ns). On seeds 1 and 2 it now runs from the tube map read through the old-data select and the t0 subtraction of calibration, and on seed 3 from `tap` into `goal`:

```
Info: Max frequency for clock '$glbnet$core_clk': 132.47 MHz (PASS at 107.02 MHz)
Info:   clk-to-q  4.10  4.10 Source calibration.tubemap.0.0.DOA2
Info:      setup  0.00  7.55 Source calibration.corrected_14_TRELLIS_FF_Q_16.DI
Info: Max frequency for clock '$glbnet$core_clk': 127.78 MHz (PASS at 107.02 MHz)
Info:   clk-to-q  0.40  0.40 Source receiver.tap_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.83 Source receiver.goal_TRELLIS_FF_Q_6.DI
```

The final RTL was compared cycle by cycle with the previous RTL, bound into every receiver of `tb_hit_rx`, `tb_hit_lock` and `tb_hit_train`, and of six variants of `tb_hit_rx` (`TRAIN_LEN` 30, 100 and 127, seed 11, a drift of 12,000 ps, and the drift reversed with 500 ps of jitter). `hit_valid`, `hit_word`, `locked`, `delay_tap`, `range_alarm`, `count_value` and the DELAYF controls were compared on every core cycle. Over 1,812,792 core cycles, with 97,828 hits, 312 eye scans, 47 lock losses, 823 window actions, 734 probes turned back, 93 centre moves at a verdict, 34 on a return and 15 wraps, there was no difference. The comparison failed on a copy of the last step whose target did not follow the probe verdict, with 22,169, 25,011 and 261,344 differing cycles in three of the six variants, while the other three showed none. The versions after the first step, after the change of the scan centre and after the change of goal and target were compared on the three unit testbenches alone, also with no difference. The lockstep bench needs a copy of the previous RTL and is not part of the repository.

`make -C tb/unit/links` passes its 70 checks before and after. `make -C tb/unit/links drift` fails 5 of its 8 checks before and after, with the same figures (10,796 word errors, 10,998 cycle errors and 32 lock losses at 0.35 bit a window, 1,127 of 14,350 hits off the sampling rule at 0.02 bit a window), as listed in `tests/known_failures.txt`. The top-level cases nominal, link_errors, full_load, reset_mid_traffic and clock_loss pass, and so do the 13 cases of `TOP_CASES`. `scripts/lint.sh` reports no warning. The row M7 of the mutation table moved from line 110 to line 117 (`mutate.py prune`), and `mutate.py run M7` still catches it. The full-board synthesis and place and route, a post-synthesis simulation, an equivalence proof with the previous RTL and the rest of the mutation run were not run, so the slots, flops and reset groups of the links in the board netlist were not measured again.

## 12. Sector receiver with a stopped forwarded clock

With `sector_clk` held low the core side went on presenting the four LUT RAM slots, which kept their last words, so a candidate written before the stop came back as a processed frame in every fourth crossing and `CLOCK_STATUS` bit 3 stayed set. The top-level case `sector_clock_stop` (two stops of 400 crossings, one 3 crossings after a candidate, one after idle words only) showed 806 frames differing from the model, 804 of them against the specification, and `CLOCK_STATUS` read 0xFF in both stops.

Each slot now holds bit 2 of a three-bit write count beside the word, and the read place runs modulo 8. A slot of the previous lap is not presented, the crossing is answered as one of an unaligned link, and the link is taken as lost, as it is when the write count stays silent for three core cycles. The lost link clears `running` and holds the `sl_clk` logic in reset from the core side until the clock returns. The case then passes, with 5,360 frames compared and none differing, and the link aligns again 807 and 809 crossings after the clock returns.

The wrapper was synthesized as in section 2 (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --pack-only`) and placed and routed on seed 1 only. The figures are listed below.

| RTL | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | Fmax sl_clk (MHz) | Fmax core_clk (MHz) | sl_clk to core_clk rise, fall (ns) |
|---|---|---|---|---|---|---|
| Before, seed 1 of section 2 | 645 | 264 | 9 | 111.01 | 165.59 | 1.41, 0.78 |
| Lap bit and silence watchdog, seed 1 | 664 | 279 | 9 | 111.16 | 128.02 | 1.12, 0.97 |

The `core_clk` critical path now runs from `read_place` through the FIFO read, the lap compare and the tag select into the ripple increment of `expected_tag` (7.81 ns), where it was 6.0 to 6.2 ns. That leaves about 3.7 ns of the 11.5 ns window for the untimed LUT RAM write-to-output time. The receiver's own expected tag and counters are unused on the board, where the seed manager keeps its own, so this path is not the board's. The seed manager's paths from the FIFO read were not timed, seeds 2 and 3 were not run, and the full board was not synthesized or placed with the new receiver.

`make -C tb/unit/links` passes its 75 checks, 5 of them new clock-stop checks of `tb_sector_rx`, three of which fail on the previous RTL. The 14 cases of `TOP_CASES` pass, the model tests pass (877), and `scripts/lint.sh` reports no warning.

## 13. Sector receiver with a slipped word cut

A stop of `sector_clk` shorter than a crossing slipped the word cut while the write count ran on, so no slot was stale and the silence counter never fired. The link stayed aligned and the receiver presented garbage. The new `short_stop_test` of `tb_sector_rx` holds the clock low for 2 to 7 bit times at 1, 9 and 17 ns into a word, at word phases of 3, 4 and 5 bits (54 stops). On the previous RTL it failed 9 of its 12 checks and `crc_run_test` one of its two, with 72,000 words presented as good that were not sent for their crossing. More than half of them were sent words presented in the wrong crossing with good CRCs, after 4- and 5-bit stops that had moved the write by two quarters of a crossing, which no CRC check can see.

The core side now takes the link as lost on two more conditions, handled as a stopped clock is. The third presented word in a row with a CRC error drops the link. One disturbance of up to 9 bit times touches at most two consecutive words, and every further crossing of the run gives a slipped word another chance to pass the CRC-8 (1 in 256 for random content, up to 1 in 16 measured for slipped idle words), so three is the smallest run that a single event cannot reach. A FIFO write placed two quarters from the phase measured at the start also drops the link, at once and before the slipped word is read. A move of one quarter is left to the CRC run, because a phase on a quarter boundary can read either quarter. The receiver's unconnected `aligned` output was removed, and both tag increments now come before the select.

The unit and top-level results are listed below.

| Check | Previous RTL | New RTL |
|---|---|---|
| `tb_sector_rx` checks | 38 passed, 10 failed | 48 passed |
| Short stops dropped | 10 of 54, on silence or a stale slot | 48 of 54 |
| Dropped on the CRC run, 6 or 7 crossings after the stop | none | 24 |
| Dropped before a slipped word is read, 3 or 4 crossings after the stop | none | 24 |
| 2-bit stops that only move edges, one CRC error, link kept | 6 | 6 |
| Words presented as good that were not sent for their crossing | 72,000 | 0 |
| Three CRC errors in a row dropped, all three counted as CRC errors | no | yes |
| Two CRC errors in a row and one alone keep the link | yes | yes |
| `sector_clock_stop`, third stop of two bit times | 3003 failures, never aligned again | pass, 7160 frames, SECTOR_CRC 3, aligned 900 crossings after it |

With the phase rule disabled in a scratch copy, one stop (5 bits, 9 ns into the word) was dropped only 12 crossings later and presented two slipped words as good. With both rules none was presented, but a slip of one quarter still reaches the CRC run, and a slipped word that passes the CRC before the third error is answered as a good word. At 1 in 16 that happens in about one such slip in six, and at 1 in 256 in about one in 85.

The wrapper was run as in section 9 (`make -C tb/unit/links ooc_sector`, seeds 1 to 3 side by side) on the previous and the new RTL. nextpnr reports only the worst path of a domain, so the longest paths from `read_place` and from the LUT RAM outputs were summed from the routed net delays with 0.40 ns clock-to-out and 0.18 ns a LUT, in a script run after routing that reproduces the reported critical path of seed 3 (7.37 ns) and is not part of the repository. The figures are listed below.

| RTL | Seed | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Fmax sl_clk (MHz) | Fmax core_clk (MHz) | sl_clk to core_clk rise, fall (ns) | From read_place, from RAM out (ns) |
|---|---|---|---|---|---|---|---|---|
| Previous | 1 | 693 | 279 | 9 | 109.65 | 126.97 | 1.43, 1.02 | 7.72, 6.27 |
| Previous | 2 | 693 | 279 | 9 | 112.04 | 141.00 | 1.43, 1.16 | 6.98, 5.50 |
| Previous | 3 | 693 | 279 | 9 | 104.79 (fail) | 150.26 | 1.23, 1.00 | 6.66, 5.06 |
| New | 1 | 680 | 283 | 9 | 110.19 | 155.67 | 1.64, 1.14 | 4.79, 3.19 |
| New | 2 | 680 | 283 | 9 | 108.41 | 155.35 | 1.63, 0.92 | 4.75, 3.12 |
| New | 3 | 680 | 283 | 9 | 117.92 | 135.70 | 1.21, 1.17 | 4.96, 3.36 |

The FIFO read now ends in the tag select and the enable of `count_slips`, and the `core_clk` critical path runs from the marker samplers into the phase alarm (6.42 to 7.37 ns) on every seed. At most 3.36 ns follow a LUT RAM output, which leaves about 8.1 ns of the 11.5 ns window for the write-to-output time, against 5.2 ns before. That time is still not in the timing model. The previous RTL failed `sl_clk` on seed 3, and the new one meets both clocks on all three seeds, which is placement spread of an unchanged `sl_clk` side.

`make -C tb/unit/links` passes 90 checks, the model tests pass (893), the 17 cases of `TOP_CASES` pass and `scripts/lint.sh` reports no warning. The seed manager recomputes the CRC of the word from the FIFO read on the board, and that path was not timed. The full board was not synthesized or placed with the new receiver. The realignment after a drop takes 1,620 to 1,760 crossings in the unit bench and 900 in the top-level case, and no figure for it is specified.

## 14. Eye tracking from the measured edge, slip timing and link counters

The hit receiver takes one sample per bit, so once locked it learns about the eye only when a probe meets an edge. A 48-crossing window leaves 56 core cycles, 28 taps of delay moves, and a probe reaches 11 taps out and back. With the sampling point at the centre the edges lie 62 taps away (no jitter), so a probe fails only once the drift has moved the centre about 51 taps. The previous receiver then moved its centre 8 taps a window, which at 8 taps of drift a window held that lag, and its probes returned to alternate sides after 4 windows, so the lag could pass the half width. A wrap needed the centre within 8 taps of a tracking limit 16 taps inside the range. No design with this sampler can place an edge in every window from the eye centre. A second sampling phase was not available: each link has one PIO with one DELAYF and one IDDRX2F on its frozen pin, and the complement pin of the LVDS pair has no input path.

Three designs were built and run in turn.

- Measured re-centring (commits cff503f and aeb9e54). A failed probe keeps the tap of its first error, the centre is set half the eye width from it, the return of the probe goes on towards that centre by what the window leaves (walk budget less half the cycles spent, less 2 taps) and later windows walk the rest. A centre outside the delay range is taken one bit away in the next window. The side with errors is probed for 7 windows. The drift rate of specification 9.4 was followed without a lock loss or word error, but the slip came only once a probe failed with the centre out of range, up to 51 taps of drift late, so link 6 of `training_drift_steps` and links 3 and 4 of `training_drift_slow` never slipped.
- Predicted centre. The centre was moved between failures at the drift rate, stepped by a digital differential analyser, and the probe returned to the moved centre with its reach cut by half the distance. With the rate taken from the link-up centre (4.25 taps a window in `tb_hit_rx` against 2.3) a predicted wrap landed about 81 taps from the alias centre, with word errors and a lock loss. With the rate from the last two failures and the wrap 12 taps past the range end, the link unit tests and `training_drift_steps` passed, but `sf_hit_rx` took 1,020 LUT4 against 779 for the first design, so only its slip timing was kept.
- Slip timing (commit d7d29bb, kept). The sampling point moves as in the first design, and only the slip is predicted. The drift between the last two failed probes over the windows between them (at least 3, the first failure after lock only setting the reference) is stepped on, and when it carries the centre 6 taps past an end of the range before the next failure is due, the next window wraps. The edge is now taken 6 taps short of the failing tap, because the error is seen up to a frame and three cycles after its bit and the centres measured in `training_drift_steps` lay 8 to 14 taps towards the probed side.

`COUNTER_CLEAR` now reaches the receivers. A clear drops the waiting events and writes zeros through the counter block RAM as a reset does, and events of the clearing cycles are added after it. `BIT_SLIPS` counts the wrap slips alone, not the pointer steps of the frame search before lock.

The new case `training_drift_steps` (seed 116) opens a 48-crossing window every 600 crossings, 31 + CLOSE crossings after the last filled bunch of a 119-crossing gap, and moves every link's bit stream 125 ps later in five 25 ps steps before each of 26 windows, 3.25 ns in all. `link_errors` now reads `BIT_SLIPS` after link-up and after the relock of link 5, and every hit-link counter after a clear once traffic has ended. The testbench lines of the new case before and after are shown below.

```
before  link 11 lost lock in crossing 11201
before  link 7 lost lock in crossing 11336
before  host: read LOCK_LOSS: ... OK 00000000 00000001 00000000 00000000, data differs ... FAIL
before  slips: BIT_SLIPS in the windows, link 0 to 11: 1 1 1 1 1 1 0 1 1 0 1 1
before  frames compared 15861, mismatched 25, missing 0
after   slips: BIT_SLIPS in the windows, link 0 to 11: 1 1 1 1 1 1 1 1 1 1 1 1
after   frames compared 15861, mismatched 0, missing 0
after   case training_drift_steps: pass (0 failures, 14.6 s)
```

The results before and after are listed below.

| Test | Check | Previous RTL | Final RTL |
|---|---|---|---|
| training_drift_steps | lock losses, slips, frames differing of 15,861 | links 1, 7, 10 and 11, links 6 and 9 no slip, 25 | none, one slip per link, 0 |
| training_drift_slow | lock losses | 10 on 9 links | none |
| training_drift_slow | links without a slip, frames differing of 71,741 | links 3 and 4, 426 | none, 51 |
| training_drift (0.35 bit a window) | frames differing of 5,061 | 62 | 62 |
| tb_hit_train, 0.35 bit a window | word errors, lock losses | 10,796, 32 | 10,826, 32 |
| tb_hit_train, 0.02 bit a window | hits off the sampling rule of 14,350 | 1,127 | 662 |
| link_errors | BIT_SLIPS without training, counters after a clear | 5 checks fail | pass |
| nominal | BIT_SLIPS read 0 | 3 to 34 a link | 0 |
| make -C tb/unit/links | checks | 70 pass | 68 pass |

The 51 frames of `training_drift_slow` come from links 4 and 9 alone. Their eye centres lie 0.5 and 0.66 taps (13 and 16 ps) after a sampling edge at link-up, where the hunt at tap 64 takes the eye one bit later than the testbench's rule, which takes the first sampling edge at or after the centre. The two rules disagree only for centres within 1.5 taps after a sampling edge. With those two links expected one bit later in a scratch copy of the testbench, the case passed with no frame differing and every counter as the model. This is a fault of link-up, not of the tracking, and was not mended. `training_drift` steps 44 taps inside a window that can move 28, and `tb_hit_train`'s slow group asks for the slip in the window in which the centre crosses the range end, while the receiver slips 6 taps or more past it. Both ask for more than specification 9.4 and stay known misses.

`tb_hit_rx` passed its lock-loss check only when no 64-frame block boundary split its 20 bad headers, and its CRC count depended on whether a bad header fell between hits. Its bad headers now start after a block boundary, back to back behind a good control frame, and its bad CRC goes behind a good control frame. The previous RTL passes the revised test with 13 of 13 checks. `tb_hit_budget` lost its shift limit and wrap span checks with the registers they checked.

The area was measured as in section 11, and the placed figures come from `make -C tb/unit/links ooc`, seeds 1, 2 and 3 at 107 MHz. The previous RTL was packed again from an export of commit 383c662 and gave the figures of section 11, and its Fmax is that of section 11.

| RTL | sf_hit_rx LUT4, CCU2C, flops | sf_hit_rx `-dff` LUT4 | TRELLIS_COMB, wrapper | One link | TRELLIS_FF, wrapper | Fmax core_clk, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| Previous | 733, 24, 519 | 731 | 928 | 894 | 733 | 132.47, 130.92, 127.78 |
| Measured re-centring (aeb9e54) | 779, 24, 549 | 780 | 988 | 954 | 763 | 134.97, 132.68, 133.17 |
| Slip timing, final | 894, 24, 595 | 892 | 1,075 | 1,041 | 809 | 120.85, 122.99, 117.29 |

One link now takes 1,041 slots, 16% more than 894, and the twelve links about 12,500 slots instead of 10,700. The critical path on every seed runs from the counter block RAM output through the incrementer into its write data, as on seed 1 before, and is now 8.13 to 8.53 ns:

```
Info: Max frequency for clock '$glbnet$core_clk': 117.29 MHz (PASS at 107.02 MHz)
Info:   clk-to-q  4.10  4.10 Source receiver.counter_memory.0.0.DOA0
Info:      setup  0.13  8.53 Source receiver.counter_memory.0.0.DIB8
```

The top-level cases of `TOP_CASES` (now with `training_drift_steps`) pass, `training_drift`, `training_drift_slow` and `counter_readback` fail as described (the last with its known `LATE` and `WINDOW_OVERFLOW` counts of station 2), `make -C tb/unit/links drift` fails 5 of 8 checks, `scripts/lint.sh` reports no warning and `mutate.py run M7` catches its row at line 119. The first detection of a drift whose side is not yet known is followed by construction only to 5 taps a window (specification 9.4). `training_drift_slow` drives 8 taps a window to both sides without a loss, but no case forces the worst phase of the alternation. The whole board was synthesized and packed (`flow/synth.sh`, `flow/pack.sh`) at 74,695 TRELLIS_COMB (89.3%) and 55,671 TRELLIS_FF, and `check_fit` passes. The board of commit 5c9a608 packed at 72,783 (87.0%) in `pnr_05`, so the links add about 1,900 slots. The board was not placed and routed, no post-synthesis simulation was run, the rest of the mutation run was not run, and no lockstep comparison was made, because the tracking changed on purpose.

## 15. Link-up eye rule and area of the hit receiver

The hunt at tap 64 gives every sampling edge the bit that was at the pins 1,600 ps before it, which is the first edge at least 37.5 ps (1.5 taps) after the bit centre. The testbench expected the first edge at or after the centre, so the two disagreed for centres up to 1.5 taps before an edge. Links 4 and 9 of seed 115 lie 0.5 and 0.66 taps inside that band, which gave the 51 frames of `training_drift_slow`. Link 9 of seed 104 lies in it as well, which gave the `LATE` and `WINDOW_OVERFLOW` counts of station 2 in `counter_readback`. The specification (section 9.4) and the interface specification (section 8) now state the rule, and the testbench derives each link's edge from it.

The receiver's own choice was not yet a rule of the pins. Every 41 header errors the hunt moved between tap 64 and tap 2, so a line that was still at link-up made it alternate, and the eye taken depended on where the delay stood when the frames began. At tap 2 a centre past tap 64.5 was taken one bit early and the delay was trained to tap 0, up to 60 taps from the centre. A lock loss hunted at the tap it held. Header errors at tap 64 now count only after a valid header has been seen there and with the delay at rest, and a lock loss or a failed lock check walks back to tap 64 before hunting again. `tb_hit_lock` checks every jitter-free link-up against the rule and runs 48 link-ups with the line still for 120 or 300 crossings, at 12 phases and both parities of the cable delay. A one-bit error moves a hit to another core cycle only when its frame ends next to a group boundary, which is why both parities are run. The previous RTL failed 9 of the 48:

```
previous  - still for 120 crossings, cable 0, phase  260 ps: lock after 697 crossings, tap 0, hits 60, errors 0, off the link-up rule 33
new       - still for 120 crossings, cable 0, phase  260 ps: lock after 710 crossings, tap 105, hits 60, errors 0, off the link-up rule 0
```

A scratch receiver that hunts at tap 61, and so takes the earlier edge for centres up to 1.5 taps before an edge, failed `training_drift_slow` with 24 frames differing and the `LATE` counts of stations 1 and 2 off the model. The results of the rule are listed below.

| Test | Check | Previous | Rule in testbench and RTL |
|---|---|---|---|
| training_drift_slow | frames differing of 71,741, lock losses | 51, none | 0, none |
| training_drift_slow | BIT_SLIPS, link 0 to 11 | one each | 1 1 1 1 1 2 1 1 1 2 1 1 |
| counter_readback | LATE and WINDOW_OVERFLOW of station 2 | 26 and 10 against 25 and 11 | as the model |
| training_drift | frames differing of 5,061 | 62 | 60 |
| tb_hit_train, 0.35 bit a window | word errors, lock losses | 10,826, 32 | 8,256, 40 |
| tb_hit_train, 0.02 bit a window | hits off the sampling rule of 14,350 | 662 | 662 |
| tb_hit_lock | still-line link-ups off the rule of 48 | 9 | 0 |
| tb_hit_lock | slowest lock of 250, bound 1,200 crossings | 1,102 | 1,179 |

With the testbench rule alone, `counter_readback` also passes on the previous RTL. The slowest lock of `tb_hit_lock` comes from a jittered link-up whose hunt had to leave tap 64. Both versions make 16 such moves in the sweep and fail no lock check, and the trials differ only in the jitter and scrambler history that the earlier trials leave. The margin to the 1,200 crossings of the testbench is thin on both.

The receiver was then cut with every output kept. Each change is exact by construction:

- The lag of a failed probe comes from one subtractor, with both operands inverted for a high probe, and it and the shift budget left are held in 8 bits with their signs.
- The wrap distance comes from one adder on the measured tap, inverted for a low probe.
- A centre beyond the range is measured within 69 taps of its end, so its alias lies at tap 3 to 124. It is taken modulo 128 on 7 bits as the measured tap plus or minus 3, without a clamp.
- The walk direction compares the wrap destination with tap 64, or goal with target, instead of two multiplexed operands.
- The good-frame count of the hunt needs no saturation, because a walk in the hunt lasts at most 17 frames.
- One comparator gives `passes_target` in both directions, with its operands inverted going down.

A further step let one adder serve both `rate_phase` steps, selected by `decoded_strobe`. It saved 17 LUT4, but the path from `decoded_strobe` through that adder into `wrap_destination` and `wrap_up` became the critical path on all three seeds (117.14 MHz on seed 2), so it was dropped.

The final RTL was compared cycle by cycle with the RTL of the rule, bound into every receiver of `tb_hit_rx`, `tb_hit_lock`, `tb_hit_train`, `tb_hit_budget` and six variants of `tb_hit_rx` as in section 11. Over 2,060,292 core cycles in 17 receivers, with 99,334 hits, 97,023 delay moves, 73 probe verdicts, 22 wraps (8 of them timed), 51 lock losses, 54 new hunts and 27 hunt moves to the other tap, no output or DELAYF control differed. A copy with the alias taken as plus or minus 4 differed in 44,631 cycles of `tb_hit_rx`, which itself passed its 13 checks. The lockstep bench needs a copy of the previous RTL and is not part of the repository. With the receiver probes (`TB_PROBES=1 TB_DIAG_HITS=1`) the cases nominal, link_errors, training_drift_steps and reset_mid_traffic gave the same figures before and after the cut, for example in training_drift_steps:

```
  diagnostic: presented +0 cycles from cycle0 + 16: 16274 hits
  diagnostic: presented +1 cycles from cycle0 + 16: 1388 hits
  receiver probes: 57025 frames matched, extraction 37500 to 50000 ps after the predicted cycle0, 6 links moved
```

The area was measured as in section 11 and the placed figures come from `make -C tb/unit/links ooc`, seeds 1, 2 and 3 at 107 MHz.

| RTL | sf_hit_rx LUT4, CCU2C, flops | sf_hit_rx `-dff` LUT4 | TRELLIS_COMB, wrapper | One link | Fmax core_clk, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| Previous | 894, 24, 595 | 892 | 1,075 | 1,041 | 120.85, 122.99, 117.29 |
| Link-up rule | 893, 24, 596 | 892 | 1,104 | 1,070 | 123.09, 133.28, 122.50 |
| Cut, shared `rate_phase` adder | 846, 24, 596 | 849 | 1,047 | 1,013 | 126.23, 117.14, 124.67 |
| Cut, final | 863, 24, 596 | 866 | 1,070 | 1,036 | 122.58, 120.64, 121.23 |

The link-up rule left `sf_hit_rx` alone at the same size but added 29 slots to the wrapper. Counted by the registers that each LUT feeds, the receiver took 881 LUT4 in the wrapper before, 911 with the rule and 874 after the cut. One link now takes 1,036 slots against 1,041 before and 894 in section 11, so most of the growth of section 14 remains in the slip timing and the measured re-centring. The critical path on every seed runs from the counter block RAM output through the incrementer into its write data, 8.16 to 8.29 ns, as before.

`make -C tb/unit/links` passes its 92 checks and `make -C tb/unit/links drift` fails 5 of its 8 as listed above. The 22 cases of `TOP_CASES`, `training_drift_slow` and `counter_readback` pass, `training_drift` fails with 60 frames differing, and `scripts/lint.sh` reports no warning. The whole board was not synthesized or placed again, no post-synthesis simulation was run, and of the mutation table only `mutate.py run M7` was run, which catches its row at line 119. Random data on a line before its frames begin can still move the hunt to tap 2, as can a disturbance during the hunt, and the specification states both.

## 16. Slip on a measured centre, touched frames and counter clears

Three faults of the hit receiver were mended in turn.

The timed slip of section 14 was wrong for any drift other than a steady one above about 0.8 tap a window. Its window count saturated at 63, so a drift of 0.5 tap (12.5 ps) a window, well inside specification 9.4, was read as 51 taps over 63 windows. Once started, the timer was stopped only by another failed probe, so a drift that slowed, stopped or reversed still wrapped the delay with the centre well inside the range. The wrap reloaded tap 64 and walked to tap 119 or 8, and the frames between the windows of that walk were read one bit off. The slip timing was removed. A measured centre now sets the sampling point no closer to a range end than the half width less the probe reach and 6 taps (45 taps for a 124-tap eye and an 11-tap reach), so a probe from there fails once the centre lies about 6 taps past the end, and every slip follows a centre measured outside the range. A first version also held a centre measured beyond the range at that limit, so the return of the failing probe no longer moved towards the range end. `training_drift_steps` then lost lock on link 1, which never slipped (9 frames differing), and `training_drift_slow` lost lock with 43 frames differing. Such a centre now sets the range end again, as before.

A hit was delivered whenever the receiver was locked with no action running. The frame in flight when a wrap reloads the delay and slips the pointer gets a repeated bit and loses its first header bit, so a training frame can carry a hit header, and after a short wrap walk it was decoded and delivered. Every delay load, delay move and pointer slip now marks the frame ending in that cycle and the next two, and a marked frame is never delivered.

A counter clear walked zeros through the counter block RAM for 9 cycles and held the events of those cycles one bit per counter, so a second event of one counter was lost. A reset or clear now marks all eight counters zeroed. A zeroed counter reads as zero through the reset of the read register, and its next addition writes one.

The new unit bench `tb_hit_slow` runs one receiver with 300 ps of jitter and checks lock, every hit word and cycle, hits that were not sent, header errors and slips. Its nine runs are listed below with the RTL before (main) and after.

| Run | Before | After |
|---|---|---|
| 0.5 tap a window, 400 windows, start 0 ps | 22,202 word errors, 17 header errors | pass, 2 slips |
| 0.5 tap a window, start 800 ps | lock lost, 2,570 word errors | pass, 1 slip |
| 0.5 tap a window, start 1,600 ps | lock lost, 8,127 word errors | pass, 2 slips |
| 0.5 tap a window, start 2,400 ps | lock lost, 18,711 word errors, 1 hit not sent | pass, 2 slips |
| 0.5 tap a window, reversed after window 200 | pass | pass |
| 4 taps a window, stopped after window 27 | lock lost, 10,661 word errors | pass, 1 slip |
| 4 taps a window, stopped after window 28 | lock lost, 10,647 word errors | pass, 1 slip |
| 4 taps a window, reversed after window 27 | lock lost, 10,687 word errors | pass, 4 slips |
| 16 clears in windows, drops 8 cycles apart | 16 of 16 clears lose a count | pass |

The first fault alone explains every failure of the drift runs, including the hit that was not sent. A copy of the final RTL without the delivery mask passed all nine runs and 72 more, at 4 taps a window either way and 0.5 tap a window with 24 seeds each, so no run isolates the second fault. A false hit needs a short wrap walk and a touched frame that reads as a hit header, and none of these runs met both.

The bench reports where the bit centre lay against the delay range outside the window actions. From a link-up centre at tap 3, the first slip after lock came with the centre 37 to 47 taps past the range end, because the link-up centre is not held. Later slips came with the centre 3 to 13 taps short of the end. That eye was cut off by the range end at link-up and taken as 62 taps half-wide, so its measured centres lay 12 to 19 taps towards the drift. The sampling point stayed within 50 taps of the centre in every passing run. The figures of specification 9.4 and interface section 8 follow these runs.

A further sweep at 5 taps (125 ps) a window, drifting through the whole orbit with 300 ps of jitter over 60 windows, failed from three of seven start phases on both RTLs, as listed below. At 1,500 ps a slip was measured at tap -3 with the centre at 16.5, so the wrap walk left the sampling point about 50 taps from the centre between windows, at the edge of the jittered eye. The sweep is run by `make -C tb/unit/links drift` and is listed as a known miss.

| Start phase (ps) | 0 | 500 | 1,000 | 1,500 | 2,000 | 2,500 | 3,000 |
|---|---|---|---|---|---|---|---|
| Before | pass | pass | lock lost, 5,791 word errors | pass | lock lost, 1,455 word errors | pass | 16 word errors |
| After | pass | pass | lock lost, 5,559 word errors | lock lost, 3,792 word errors | pass | pass | 16 word errors |

The other results are listed below.

| Test | Check | Before | After |
|---|---|---|---|
| training_drift_steps | slips, frames differing of 15,861 | one per link, 0 | one per link, 0 |
| training_drift_slow | slips, frames differing of 71,741 | 1 1 1 1 1 2 1 1 1 2 1 1, 0 | 1 1 1 1 1 1 1 1 1 2 1 1, 0 |
| training_drift (0.35 bit a window) | frames differing of 5,061 | 60 | 62 |
| tb_hit_train, 0.35 bit a window | word errors, lock losses | 8,256, 40 | 8,225, 40 |
| tb_hit_train, 0.02 bit a window | hits off the sampling rule of 14,350 | 662 | 687 |
| make -C tb/unit/links | checks | 92 pass | 155 pass |
| make -C tb/unit/links drift | checks failing | 5 of 8 | 16 of 57 |

The figures before of the top-level cases are those of sections 14 and 15. The slow group of `tb_hit_train` has 25 more hits off its rule, because the slip now waits for a probe that measures the centre past the range end. The area was measured as in section 11 and the placed figures come from `make -C tb/unit/links ooc`, seeds 1, 2 and 3 at 107 MHz. The previous figures are those of section 15, and the synthesis of main was repeated with the same result.

| RTL | sf_hit_rx LUT4, CCU2C, flops | sf_hit_rx `-dff` LUT4 | TRELLIS_COMB, wrapper | One link | TRELLIS_FF, wrapper | Fmax core_clk, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| Previous | 863, 24, 596 | 866 | 1,070 | 1,036 | 810 | 122.58, 120.64, 121.23 |
| Mended | 823, 24, 580 | 801 | 1,001 | 967 | 794 | 133.40, 135.14, 134.93 |

One link now takes 967 slots, and the twelve about 11,600. The critical path runs from the tube map read of calibration on seeds 1 and 2 and from the counter block RAM through the incrementer on seed 3:

```
Info: Max frequency for clock '$glbnet$core_clk': 133.40 MHz (PASS at 107.02 MHz)
Info:   clk-to-q  4.10  4.10 Source calibration.tubemap.0.0.DOA1
Info:      setup  0.00  7.50 Source calibration.corrected_14_TRELLIS_FF_Q_16.DI
Info: Max frequency for clock '$glbnet$core_clk': 134.93 MHz (PASS at 107.02 MHz)
Info:   clk-to-q  4.10  4.10 Source receiver.counter_memory.0.0.DOA0
Info:      setup  0.13  7.41 Source receiver.counter_memory.0.0.DIB13
```

The top-level cases `training_drift_steps`, `training_drift_slow`, `link_errors`, `nominal`, `counter_readback`, `full_load`, `reset_mid_traffic` and `clock_loss` pass, `training_drift` and `make -C tb/unit/links drift` fail as listed above, and `scripts/lint.sh` reports no warning. The row M7 of the mutation table moved to line 117 (`mutate.py prune`), and `mutate.py run M7` still catches it. The whole board was not synthesized or placed again, so the board figures of section 11.2 of the specification keep the packed total of the last board run, and no post-synthesis simulation or lockstep comparison was made, because the tracking changed on purpose.

## 17. Drift runs beyond the unit benches

The receiver of section 16 was run in scratch copies of `tb_hit_slow` with a steady drift at more phases, seeds and rates than the committed runs, with and without the bench's 300 ps of jitter, and with training windows whose first training frames carry a bad CRC. No RTL was changed after these runs.

| Run | Result |
|---|---|
| 4 taps (100 ps) a window, steady, no jitter, 4 phases x 6 seeds | 24 of 24 lose lock after the first slip (RTL of 0133077: 15 of 24) |
| 4 taps a window, steady, 300 ps of jitter | 35 of 48 lose lock |
| 8 taps a window after 40 windows that fix the failing side | 14 of 14 lose lock, 7 of 8 without jitter |
| 0.5 tap a window, phase 1500 ps, 10 seeds | 2 lose lock after a slip made with the centre about 23 taps inside the range |
| Window with its first 3 training frames bad, full hit load | one hit after the window dropped (payload f5bf3d1a) |
| `tb_hit_slow +RATE=100 +PHASE=800 +SEED=1 +WINDOWS=150 +SLIPS=0` | 5 checks fail: lock lost, 8,843 word errors |

After a slip the sampling point is set to the alias of the measured centre, 3 to 8 taps from the range end, and is not held away from it, so the probe towards that end is cut off at tap 127 or 0 and fails only once the eye edge has passed the sampling point. The half width of 62 taps that link-up assumes for an eye cut off by the range end is about 12 taps more than the eye has with 300 ps of jitter, which moves the measured centre towards the drift. The committed 4-tap runs stop or reverse at window 27, just after the first slip, and so did not show the first fault. The counter clear of section 16 gave the right count in 434 checks of a separate bench, including events in the clear cycle, consecutive events after it and random clears and resets. These faults stay open and are listed in the README.


## 18. Window budget, held slips and link-up, and the drift sweep

The training-window budget of 2 x `TRAIN_LEN` - 40 core cycles had no derivation. A scratch copy of `tb_hit_slow` recorded, for every window, the cycle at which the action ended and the cycle at which the first good frame after the window was decoded, counted from the decode of the first training frame. With that budget the action ended at cycle 57, and the first frame after the window was decoded no earlier than cycle 93, so 36 cycles of every window went unused. They covered the three frames that every single-tap move marked as touched and the three flush frames after an action, neither of which a move inside the eye needs: it leaves every bit in place. Moves no longer mark frames (loads and pointer slips still do), the flush is gone, and the budget is 2 x `TRAIN_LEN` - 16 cycles, which raises the probe reach from 11 to 17 taps and the walk from 26 to 38. A budget of 2 x `TRAIN_LEN` - 10 made the frame that ends the disturbance the first frame after the window, so `tb_hit_rx` missed its 3 header errors sent just after a window. With the final budget the scratch bench saw, over 148 windows each at 12.5, 100 and 200 ps a window:

```
rate 12.5: windows 148, max action end 81, min next decode 93, min slack 12
rate 100: windows 148, max action end 81, min next decode 93, min slack 12
rate 200: windows 148, max action end 81, min next decode 85, min slack 8
```

The window at 200 ps with its next decode at cycle 85 started one frame late, after a training frame that read as an idle frame. An action now starts only on a training frame that follows a good hit or idle frame, and only such a frame re-arms the window. A first version accepted any control frame with a good CRC, and a training frame read after a slip with wrong type bits and a right CRC (type 7) re-armed the window, so a second action ran past its end and took the hits after it for probe failures (`tb_hit_slow +RATE=12.5 +PHASE=0` lost lock).

A fault of the earlier RTL was found in a trace. The upper hold compared with `10'(~hold_low)`, which widens `hold_low` to 10 bits before inverting it, so no centre near tap 127 was ever held: a slip destination showed `alias 112 held 112 hold_low 27`. The complement is now taken on 7 bits (`hold_high`).

The slip destination is held as far from the range end as a measured centre, and the link-up centre is held the probe reach and 3 taps (20) from a range end, but no closer than 20 taps to the edge the scan found. The link-up scan checks headers alone and stops up to about 15 taps inside a jittered edge, while a probe checks whole training frames, so the half width of an eye cut off at link-up is now taken as 50 taps, that of an eye with 300 ps of jitter, instead of 62. The hold from the range end is computed with a half width of 56. The first probe after lock goes to the side of an edge that the scan found. Combinational, the link-up hold put the tap through the scan adders and two compares into `goal` and brought the core clock down to 84.40, 80.65 and 79.62 MHz, so it was moved behind three registered stages.

Several variants were swept on the way and dropped. The first two rows ran before the hold fix, on 273 runs at 300 ps of jitter (7 rates, 13 phases, 3 seeds), where the same RTL without them failed 40. The others ran after it on 750 runs for each jitter (10 rates, 25 phases, 3 seeds), or 825 with 11 rates, where the final RTL fails 0 and 19 of 750.

| Variant | Runs failing | Why dropped |
|---|---|---|
| Link-up centre held by `hold_low` (39 taps), not limited by the found edge | 42 of 273 | put the sampling point 5 taps from the found edge for a centre at tap 0 |
| Cut-off eye entered 25 taps from its edge, half width 56 | 81 of 273 | worse at 100 ps a window and above |
| Half width 50 for every eye, hold from the half width | 0 and 27 of 825 | worse at 200 ps a window |
| Half width 50 for cut-off eyes only, hold from the half width | 0 and 13 of 750 | link 6 of `training_drift_steps` made no slip |
| Hold from a half width of 62 | 14 and 79 of 750 | worse at 200 ps a window, also without jitter |
| Cut-off eye probed on its found side for 3 windows | 0 and 21 of 750 | no better than alternating |

The bench's check that the sampling point stays inside the jittered eye was seen to fail on a bad input: `+RATE=1100 +WINDOWS=60 +JITTER=0 +SLIPS=0` gave an offset of 82.78 of 62.5 taps, and `+MARGIN=10` failed that check alone at 42.22 of 50.5 taps. The sweep is `tb/unit/links/drift_sweep.py` on `tb_hit_slow`: rates of 12.5, 50, 100, 125, 150 and 200 ps a window both ways, start phases 0 to 3,000 ps in 125 ps steps, seeds 1 to 3, without jitter and with 300 ps of uniform jitter on each edge, 75 runs per rate, direction and jitter, each of at least 60 windows and 1.5 bits of drift. A run passes with no lock loss, every hit received at the fixed delay without a word error, no header error and the sampling point inside the jittered eye at every locked cycle outside the window actions. The RTL before these changes (52df507) was built against the same bench. Failures of 150 runs per rate, both directions together:

| Rate (ps a window) | Before, no jitter | After, no jitter | Before, 300 ps | After, 300 ps |
|---|---|---|---|---|
| 12.5 | 0 | 0 | 17 | 0 |
| 50 | 0 | 0 | 14 | 0 |
| 100 | 10 | 0 | 40 | 0 |
| 125 | 26 | 0 | 101 | 0 |
| 150 | 47 | 0 | 125 | 0 |
| 200 | 85 | 0 | 150 | 19 |

```
rate  -200.0  jitter  300   67 passed    8 failed  failing phases 750 875 1375 1875 2375 2625 3000
rate   200.0  jitter  300   64 passed   11 failed  failing phases 250 500 750 1125 1750 2125 2250 2625 3000
900 passed, 0 failed
881 passed, 19 failed
```

All 19 failures start from a link-up with the eye next to a range end, where the first probe failure has to come while the sides still alternate, and at 8 taps a window the probe then has about one tap to spare. In the passing runs the sampling point came at most 39.7, 46.2, 48.4, 49.0 and 50.4 taps from the centre at 12.5, 100, 125, 150 and 200 ps a window with 300 ps of jitter (eye half width 50.5), and at most 61.1 of 62.5 taps at 200 ps without jitter, so the margin above 100 ps a window is thin. In a further 156 runs at 12.5, 125 and 200 ps a window both ways (13 start phases, seed 1, with and without jitter), the bit centre lay at most 26, 39 and 49 taps past an end of the delay range before a slip, which interface section 8 now uses.

The other results are listed below.

| Test | Check | Before | After |
|---|---|---|---|
| training_drift_steps | slips, frames differing of 15,861 | one per link, 0 | one per link, 0 |
| training_drift_slow | slips, frames differing of 71,741 | 1 1 1 1 1 1 1 1 1 2 1 1, 0 | 1 1 1 1 1 1 1 1 1 2 1 1, 0 |
| training_drift (0.35 bit a window) | frames differing of 5,061 | 62 | 63 |
| tb_hit_train, 0.35 bit a window | word errors, lock losses | 8,225, 40 | 8,427, 38 |
| tb_hit_train, 0.02 bit a window | hits off the sampling rule of 14,350 | 687 | 672 |
| tb_hit_slow at 125 ps a window, seven phases (`hit_slip`) | runs failing | 3 of 7 | 0 of 7 |
| make -C tb/unit/links | checks | 155 pass | 252 pass, with the seven 125 ps runs moved in from `links_drift`, four runs at 150 and 200 ps a window added and the eye check of `tb_hit_slow` |

The area and Fmax come from `make -C tb/unit/links ooc`, seeds 1, 2 and 3 at 107 MHz. The previous figures are those of section 16.

| RTL | TRELLIS_COMB, wrapper | One link | TRELLIS_FF, wrapper | Fmax core_clk, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| Previous | 1,001 | 967 | 794 | 133.40, 135.14, 134.93 |
| Final | 1,148 | 1,114 | 826 | 120.93, 117.54, 118.20 |

The critical path on every seed runs from the counter block RAM through the incrementer into its write data, as in section 15:

```
Info: Max frequency for clock '$glbnet$core_clk': 117.54 MHz (PASS at 107.02 MHz)
Info:   clk-to-q  4.10  4.10 Source receiver.counter_memory.0.0.DOA0
Info:      setup  0.13  8.51 Source receiver.counter_memory.0.0.DIB11
```

The whole board was synthesized and packed by `make test` at 75,532 TRELLIS_COMB (90.3%) and 56,211 TRELLIS_FF, about 1,750 and 630 more than at f7a87d7, and `check_fit` passes. The board was not placed or routed. The top-level cases were run with jitter-free links only, no top-level case drifts at 200 ps a window with jitter, and no lockstep comparison was made, because the tracking changed on purpose. The sweep is not part of CI, and its runs above were made by hand.

## 19. Review of the window budget and its fixes

An independent review of the receiver of section 18, with scratch benches that inject single line errors and run other window lengths, found the faults below. Each is mended, and the runs after the fix are listed. The drift sweep of section 18 gives the same 0 and 19 failures of 900 after the fixes, with the same failing phases, so the figures of section 18 stand.

| Finding | Evidence | Fix |
|---|---|---|
| `spent` saturated at 127 cycles, so from `TRAIN_LEN` 72 on the return walk ran past the window and took the hits after it for probe failures | `+TRAINLEN=84 +PHASE=1600 +RATE=50 +WINDOWS=150`: 10 hits missing | 8 bits, saturating at 255 |
| The first frame after a window can be decoded 2 x `TRAIN_LEN` - 8 cycles after the action starts (for `TRAIN_LEN` = 4 mod 17), not 2 x `TRAIN_LEN` - 3, and its payload is descrambled with bits sampled 27 cycles earlier, so at `TRAIN_LEN` 32 to 38 a probe's return through an edge corrupted a hit | `+TRAINLEN=32 +PHASE=0 +RATE=50 +JITTER=0`: `word 913a4d8f, expected 613a4d8f` | the budget table takes the first decode for each `TRAIN_LEN` from whole frames, gives the action 12 cycles less, and holds the reach to (first - 50) / 2 |
| The first control frame after every window was never CRC-checked, so a hit corrupted there went uncounted | `+BADTRAIN=1 +RATE=12.5`: 96 of 99 bad training frames counted | the frame that ends the disturbance arms the check |
| An error in the crossing count of a training frame shows 39 or 58 bits later, so a probe first saw it on its return and placed the edge on the wrong side of its turn | `+TRAINLEN=38 +PHASE=1500 +SEED=2 +JITTER=300`: a slip with the centre at tap 22.7, lock lost | a first error on the return is placed at the tap where the probe turned |
| One line error in a training frame makes a frame two later read as a good idle frame, which re-armed the window for a second action | single bit flipped in frame 99 at `TRAIN_LEN` 48, 56 and 64: lock lost each time | a window is opened again only 2 x `TRAIN_LEN` cycles after its action started |
| The frame that ends the disturbance could be the first frame after the window for `TRAIN_LEN` = 4 mod 17 | 402 of about 7,100 windows at `TRAIN_LEN` 38 | covered by the budget per `TRAIN_LEN` |
| The link-up hold used the probe reach of the half width before link-up | held 35 instead of 45 taps at `TRAIN_LEN` 100 | the hold uses the window's reach |

The window-length sweep after these fixes then lost lock at `TRAIN_LEN` 100 and 127 (5 of 168 runs at 100 ps a window with 300 ps of jitter). The longer window gave a probe reach of 42 taps, which put the hold only 8 taps from the range end, so after a slip the probe towards that end reached 8 taps. The reach is now held to 17 taps, which keeps the hold at 33.

Runs after the fixes, with the bench of section 18 (`+TRAINLEN`, `+BADTRAIN`) and the review's bench with line errors:

| Runs | Result |
|---|---|
| `TRAIN_LEN` 44, 48, 55, 64, 72, 84, 100, 127 at 12.5, 50 and 100 ps a window both ways, 7 phases, 0 and 300 ps of jitter (672 runs) | all pass |
| `TRAIN_LEN` 32, 36, 38, 40 at 0 and 12.5 ps a window both ways, 4 phases, 300 ps of jitter (48 runs) | all pass, no word error |
| `TRAIN_LEN` 32 to 40 at 50 ps a window (32 runs) | 28 lose lock, because no slip is made below 44 |
| `+BADTRAIN=1,2,3` at 12.5 ps a window and at 100 ps both ways, 7 phases, 0 and 300 ps of jitter | all pass, every bad frame counted |
| `+BADTRAIN=1,2,3` at 150 ps a window and at 200 ps both ways | 30 or 31 of 42 runs fail, because every fourth window makes no action |
| Single line error in frame 99 at `TRAIN_LEN` 48, 56 and 64 | pass |

The 22 cases of `TOP_CASES`, `training_drift_slow` and `counter_readback` pass after the fixes, `training_drift_steps` makes one slip per link with all 15,861 frames as the model, and `training_drift` still has 63 of 5,061 frames differing. `tb_hit_train` fails the same 5 checks, with 8,267 word errors and 39 lock losses in its 0.35-bit group and 672 of 14,350 hits off its sampling rule in the slow group. The area and Fmax come from `make -C tb/unit/links ooc`, seeds 1, 2 and 3 at 107 MHz.

| RTL | TRELLIS_COMB, wrapper | One link | TRELLIS_FF, wrapper | Fmax core_clk, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| Section 18 | 1,148 | 1,114 | 826 | 120.93, 117.54, 118.20 |
| After the fixes | 1,160 | 1,126 | 840 | 134.93, 131.61, 133.56 |

The critical path runs from the counter block RAM through the incrementer on seeds 1 and 2 and from the tube map read of calibration on seed 3, as in section 16:

```
Info: Max frequency for clock '$glbnet$core_clk': 131.61 MHz (PASS at 107.02 MHz)
Info:   clk-to-q  4.10  4.10 Source receiver.counter_memory.0.0.DOA0
Info:      setup  0.13  7.60 Source receiver.counter_memory.0.0.DIB11
```

`make test` synthesized and packed the whole board at 75,866 TRELLIS_COMB (90.7%) and 56,379 TRELLIS_FF, and `check_fit` passes. The Fmax of section 18 came from a placement in which the link-up hold was combinational until just before it, and its figures differ from these by the seed variation of a unit of this size. The board was not placed or routed.

## 20. Probe side after a failure, and drifts that reverse

The sweep of section 18 drifts steadily. The same bench with the drift reversed after window 10, 20, 30 or 40 (`--reverse`, 100 and 200 ps a window both ways, 13 start phases, seed 1, with and without jitter, 416 runs) failed 51 runs on the receiver of section 19: 12 of 104 at 200 ps a window without jitter and 39 of 208 with 300 ps of jitter. A trace of the steady failures at 200 ps showed the other limit: after a slip the side that had failed was probed for only 3 windows (`WRAP_STAY`), and the alternation that followed reached the trailing edge 3 taps short. A failed probe kept its side for 7 windows (`STAY_WINDOWS`), which after a reversal leaves the new trailing edge unprobed for as long. Both stays were swept together:

| `STAY_WINDOWS`, `WRAP_STAY` | Steady, 100 to 200 ps both ways, 0 and 300 ps of jitter, failures of 900 | Reversing, failures of 416 |
|---|---|---|
| 7, 3 (section 19) | 19 | 51 |
| 7, 7 | 7 of 300 (150 and 200 ps with jitter only) | 88 |
| 5, 5 | 19 | 47 |
| 5, 3 | 19 | 31 |
| 4, 3 | 20 | 29 |
| 3, 3 | 20 | 23 |
| 2, 3 | 50 | 42 |
| 2, 2 | 33 | 30 |
| 1, 1 | 33 | 20 |

Three windows for both gives the fewest failures together, so `STAY_WINDOWS` is 3 and a slip keeps the side for the same 3 windows. A shorter probe dwell (6 and 8 cycles, reach 18) gave 27 and 22 failures of the 300 steady runs at 150 and 200 ps with jitter against 19, and a longer one (12 cycles) 17, so the dwell stays at 10.

| Runs | Section 19 | Final |
|---|---|---|
| Steady sweep of section 18, no jitter | 0 of 900 | 0 of 900 |
| Steady sweep of section 18, 300 ps of jitter | 19 of 900, all at 200 ps | 20 of 900, all at 200 ps (12 and 8 of 75 per direction) |
| Reversing at 100 ps a window, no jitter and 300 ps | 0 and 3 of 104 | 0 and 1 of 104 |
| Reversing at 200 ps a window, no jitter and 300 ps | 12 and 36 of 104 | 2 and 20 of 104 |
| `TRAIN_LEN` 44 to 127, 672 runs of section 19 | all pass | all pass |
| `+BADTRAIN=1,2,3`, 84 runs each | 31, 30, 30 fail, all at 150 and 200 ps | 32, 31, 31 fail, all at 150 and 200 ps |

In passing runs the sampling point came at most 49.26 of 50.5 taps from the centre at 150 ps a window with 300 ps of jitter and 50.42 at 200 ps, and at most 61.06 of 62.5 taps at 200 ps without jitter. The bit centre lay at most 49 taps past an end of the delay range before a slip, as in section 18.

The top-level cases and unit benches of `make test` pass as in section 19, with one slip per link in `training_drift_steps`, 63 of 5,061 frames differing in `training_drift` and 689 of 14,350 hits off the sampling rule in the slow group of `tb_hit_train`. `make -C tb/unit/links ooc` on seeds 1, 2 and 3 gave 134.59, 134.81 and 133.40 MHz, the wrapper 1,162 TRELLIS_COMB and 840 TRELLIS_FF (one link 1,128 slots), and the board packed at 75,774 TRELLIS_COMB (90.6%) and 56,379 TRELLIS_FF.

## 21. Link-up hold without TRAIN_LEN, and the narrow link-up eye

The link-up hold of section 18 was the window reach of the `TRAIN_LEN` in force at link-up plus 3 taps. Links lock at power-up, when `TRAIN_LEN` is 0 and the reach is 0, so the hold was 3 taps, and a length written after lock did not move the centre. The top-level case `training_drift_late` locks every link at `TRAIN_LEN = 0` with the bit centres on the `link_eclk` edges, writes 48 after a drain, and then moves every link 125 ps later before each of 36 windows. Its down-scans stop at tap 58 and the eyes reach past tap 127, so every link centred at tap 120, 7 taps from the range end, and the edge that the drift brings in from beyond the end was never probed. All twelve links lost lock after the 13th or 14th window:

```
host: read LOCK_LOSS ... 00000001 00000001 00000001 00000001 ...
host: read HEADER_ERRORS ... 00000010 00000010 ... 0000001a 00000019
4 of 22,460 frames differ (empty segments in the period after the loss)
```

The hold is now the longest probe reach and 3 taps (20), whatever `TRAIN_LEN` holds. From `TRAIN_LEN` 47 up the reach is 17 and nothing changes. The case then passes with link 0 locked at tap 107, one slip per link, `LOCK_LOSS`, `HEADER_ERRORS` and `CRC_ERRORS` 0 and every frame as the model. `tb_hit_slow` got `+LATELEN`, which holds `TRAIN_LEN` at 0 until lock, and the sweep runs it (`drift_sweep.py --late`):

| Runs | Hold from `TRAIN_LEN` | Hold of 20 taps |
|---|---|---|
| `TRAIN_LEN` after lock, 100 to 200 ps both ways, 25 phases, seeds 1 to 3, no jitter | 9 of 450 fail (3 at 100 ps) | 0 of 450 |
| The same with 300 ps of jitter | 47 of 450 | 20 of 450, the runs that fail with `TRAIN_LEN` set before lock |
| Steady sweep of section 18, 1,800 runs | 20 fail | 20 fail, the same runs |
| Reversing runs of section 20, 416 | 23 fail | 23 fail |
| `TRAIN_LEN` 44, 50 to 200 ps both ways, 13 phases, seed 1, 0 and 300 ps, set before and after lock | 26 and 34 of 208 | 27 and 27 of 208 |
| `TRAIN_LEN` 46, the same | 31 and 39 of 208 | 30 and 30 of 208 |

At 44 to 46 crossings the reach is 15 taps and the walk 34. Every run up to 100 ps a window passes there (`TRAIN_LEN` 44, 45 and 46), 150 ps a window fails in 0 to 2 of 26 runs per direction, all with jitter, and 200 ps a window in 11 to 15, 1 to 4 of them without jitter. The rates of specification 9.4 are those of the recommended 48 crossings. The figures of the right-hand column were taken again on the final receiver below and did not change.

The new jitter draws of `tb_hit_lock` then gave one link-up of 1,445 crossings against the bench's bound of 1,200 (cable 11 bits, 6,000 ps, with jitter). A trace showed the hunt at tap 64 passing 16 headers on the inner side of a jittered bit edge, the scans finding an eye from tap 64 to tap 73, the centre failing in its 64 frames, and the hunt at tap 64 gathering its 41 header errors only after 663 crossings. The same path exists in the earlier receiver, whose draws did not meet it. Two edges less than a quarter bit (32 taps) apart cannot bound an eye with 300 ps of jitter, so such an up-scan now sends the hunt half a bit away to the other hunt tap at once. In the 250 link-ups the rule fired once, on that trial, which locked in 1,100 crossings, and no centre failed. The slowest lock is 1,187 crossings (1,179 before the hold changed), which leaves the bench's bound a thin margin still.

`tb_hit_slow` read the CRC error counter only with `+BADTRAIN`. Every run without counter clears now requires the count to equal the bad training frames sent. Counting on `crc_match` instead of its inverse fails a 20-window run with 220 of 0, and the sweep above passes the check in every run that passes its other checks.

`make -C tb/unit/links ooc` on seeds 1, 2 and 3 gave 129.57, 133.53 and 132.89 MHz against 107.02 MHz, with the wrapper at 1,146 TRELLIS_COMB and 837 TRELLIS_FF (section 20: 1,162 and 840), so one link takes 1,112 slots. `make test` of 9d826bb synthesized and packed the whole board at 75,646 TRELLIS_COMB (90.4%) and 56,096 TRELLIS_FF, with 159 crossing transfers and no problem, all checks passing and the two known misses failing as listed. The board was not placed or routed.

## 22. Sector receiver settle, restart and registered idle flag

The sector receiver now follows each delay move with three unjudged words, steps its scans 6 taps, restarts the search from reloaded default taps and registers its idle flag (commit 2517ce0, `runs/sector_realign.md`). The wrapper was run as in section 13 (`make -C tb/unit/links ooc_sector`, seeds 1 to 3 side by side). Before the idle flag was registered, seed 2 reached 97.70 MHz on `sl_clk`, on a path of 12 LUTs from the tap compare through the state logic into the goal. The figures of the kept RTL are listed below.

| Seed | TRELLIS_COMB | TRELLIS_FF | Fmax sl_clk (MHz) | Fmax core_clk (MHz) | sl_clk to core_clk rise, fall (ns) |
|---|---|---|---|---|---|
| 1 | 726 | 287 | 118.58 | 149.12 | 1.43, 0.93 |
| 2 | 726 | 287 | 115.00 | 168.80 | 1.62, 0.91 |
| 3 | 726 | 287 | 118.57 | 147.95 | 1.38, 1.13 |

Every seed meets 107 MHz on both clocks, against 110.19, 108.41 and 117.92 MHz on `sl_clk` before (section 13). The 23 cases of `TOP_CASES` pass, and `sector_clock_stop` aligns again 771 and 772 crossings after the clock returns (900 before). The whole board was synthesized in the CI trial of f0e56f2 (75,690 LUT slots) and was not placed or routed.

## 23. Sector receiver with five search taps

The sector receiver now searches at the taps 64, 89, 39, 114 and 14 with a budget of 320 judged words each, and moves all four lanes together to the next tap when a search, a first scan word or the check fails (specification 12.4, `runs/sector_realign.md`). The wrapper was run as in section 13 (`make -C tb/unit/links ooc_sector`, seeds 1 to 3 side by side) on four versions of the RTL.

| RTL | Seed 1 sl_clk (MHz) | Seed 2 sl_clk (MHz) | Seed 3 sl_clk (MHz) | Worst path |
|---|---|---|---|---|
| search taps added | 118.41 | 104.00 | 113.24 | `lead_index` through the cut select table, the CRC and the error into the FIFO |
| lane index registered from the next hypothesis | 108.05 | 118.68 | 103.37 | deserializer or `lead_index` through the cut and a chain of 8 LUTs of the CRC |
| CRC syndrome as parities of fixed masks | 125.38 | 130.29 | 121.24 | deserializer through the cut and the syndrome into the FIFO, 7.7 to 8.3 ns |
| confirmation of 124 words, second word before a scan edge, check of 128 words (kept) | 119.12 | 126.49 | 125.23 | deserializer through the cut and the syndrome into the FIFO |

The bit-serial CRC function had been mapped into a chain of up to 8 LUTs behind the cut select. Written as one parity per syndrome bit over a fixed mask it maps into balanced trees. The figures of the kept RTL are listed below.

| Seed | TRELLIS_COMB | TRELLIS_FF | Fmax sl_clk (MHz) | Fmax core_clk (MHz) | sl_clk to core_clk rise, fall (ns) |
|---|---|---|---|---|---|
| 1 | 861 | 323 | 119.12 | 153.68 | 1.18, 1.18 |
| 2 | 861 | 323 | 126.49 | 162.87 | 1.16, 1.10 |
| 3 | 861 | 323 | 125.23 | 173.04 | 1.40, 0.79 |

Every seed meets 107 MHz on both clocks, against 118.58, 115.00 and 118.57 MHz on `sl_clk` in section 22. The receiver takes 135 more TRELLIS_COMB cells than there, most of them for the parity trees, which share fewer terms than the serial form. The seed manager's own CRC of the sector word was not changed.
