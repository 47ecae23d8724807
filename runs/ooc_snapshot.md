# ============================================================================
# ooc_snapshot.md
# Out-of-context timing of the snapshot unit
# ============================================================================

## 1. Run

The unit `sf_snapshot` was synthesized with `synth_ecp5 -nowidelut` and placed
and routed out of context with nextpnr-ecp5 0.11 (`--85k --package CABGA554
--speed 8 --out-of-context`) on seeds 1, 2 and 3, side by side. The targets are
a third above the clocks: 106.4 MHz for `core_clk` (1.33 x 80 MHz), 159.6 MHz
for `sram_clk` (1.33 x 120 MHz) and 166.3 MHz for `eth_clk` (1.33 x 125 MHz).

`flow/ooc/ooc.sh` does not fit this unit, for three reasons. It sets one
frequency for every clock, it reads no declarations of the ECP5 I/O
flip-flops that the pin registers now instantiate, and in out-of-context mode
the registers that carry `syn_useioff` have no PIO to go to, so nextpnr stops
with "Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC". The
run used a local script with the commands below. The stub file declares
`OFS1P3IX`, `OFS1P3JX`, `IFS1P3IX` and `BB` with their ports and no body.

```
read_slang --empty-blackboxes <stubs> rtl/sf_pkg.sv rtl/core/sf_sync_bit.sv \
  rtl/snapshot/*.sv --top sf_snapshot
synth_ecp5 -nowidelut -top sf_snapshot
select -count a:syn_useioff          # 247 objects
setattr -unset syn_useioff
write_json sf_snapshot.json

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json sf_snapshot.json --pre-pack clocks.py --seed N
```

The pre-pack script gives each clock its own target.

```
ctx.addClock("core_clk", 106.4)
ctx.addClock("sram_clk", 159.6)
ctx.addClock("eth_clk", 166.3)
ctx.addClock("sram_pin_clk", 159.6)
```

## 2. Results

The figures below are nextpnr's final maximum frequencies after routing. The
first rows are the unit as it was, the last rows the present unit.

| Run | Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| before | `core_clk` | 106.4 MHz | 37.87 MHz | 38.77 MHz | 38.28 MHz |
| before | `sram_clk` | 159.6 MHz | 57.63 MHz | 56.54 MHz | 63.41 MHz |
| before | `eth_clk` | 166.3 MHz | 115.01 MHz | 108.97 MHz | 121.17 MHz |
| after | `core_clk` | 106.4 MHz | 112.44 MHz | 107.00 MHz | 113.71 MHz |
| after | `sram_clk` | 159.6 MHz | 173.97 MHz | 183.65 MHz | 174.89 MHz |
| after | `eth_clk` | 166.3 MHz | 214.82 MHz | 189.00 MHz | 224.67 MHz |

Seed 1 of the first rows was rerun on the unit as it was. Seeds 2 and 3 are
those of the earlier record of the same unit, made before a change of the
arbiter's ready conditions. Every clock now meets its target on all three
seeds, `core_clk` with the least margin. Its worst path on seed 2 runs from
the item selection of the capture encoder through the take of the next group
into the level of the group queue, 9.35 ns with 6.77 ns of routing.

```
Info: Max frequency for clock 'core_clk': 107.00 MHz (PASS at 106.41 MHz)
Info:   clk-to-q  0.40  0.40 Source capture.rest_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.35 Source capture.group_queue.level_TRELLIS_FF_Q_4.DI
```

The run history is given below, the lowest and highest `core_clk` of seeds
1 to 3 after each step. `sram_clk` and `eth_clk` met their targets from the
second step on, except `sram_clk` at 159.52 MHz on seed 1 of the last but one
step, which the split Gray decode fixed.

| Step | `core_clk` (MHz) |
|---|---|
| Capture events and queue flags registered, encoder rebuilt | 52.6 to 55.6 |
| Replay decoder in three stages | 73.7 to 77.5 |
| Single room flag, refill from the count (seeds 1 and 2) | 89.6 to 93.5 |
| Exact registered queue flags, group head register | 91.7 to 94.8 |
| Registered release time and late flag | 100.1 to 107.9 |
| Lowest items in gates, words prepared for each count | 100.8 to 105.1 |
| Head registers of the injection queues | 90.2 to 94.0 |
| Head register of the replay FIFO | 100.0 to 101.4 |
| Late checks at the push only | 107.9 to 114.2 |
| Counts and end of replay a cycle later | 105.6 to 113.0 |
| Registered prefill, data pins without reset (seeds 1 and 2) | 111.5 to 116.1 |
| Gray decode in two registered halves | 107.0 to 113.7 |

The head registers of the injection queues first lost speed, because the
block RAM output of the replay FIFO (4.26 ns clock to output) then fed the
prepared deltas of the word buffer, which the FIFO head register removed.

The resources after placement of seed 1 are listed below against the
estimate of 2,500 LUTs and 8 block RAMs for the unit. The unit stays at about
four times the estimate. The largest parts are the replay decoder with its 14
injection queues (about 3,000 LUT4 with carries), the capture encoder and its
14 source queues (about 1,800) and the SRAM controller (about 650). The
shifting word buffer of the encoder, the 21-bit replay counters of the
controller and the twelve late compares of the injection queues were
removed as waste. The added pipeline registers account for the rise in
flip-flops.

| Resource | Before | After |
|---|---|---|
| LUT4, logic | 6,829 | 6,244 |
| LUT4, carry | 2,238 | 1,680 |
| LUT4, distributed RAM | 1,404 | 1,404 |
| LUT4, total with RAM write ports | 11,173 | 10,030 |
| TRELLIS_FF | 3,142 | 5,742 |
| DP16KD | 6 | 6 |

## 3. Causes and fixes

The `core_clk` path started at the stop crossing of the capture control,
passed the stop comparison, the capture windows, the group push and the
source queue full flags and ended in the 8-word shifting buffer of the
encoder. The events of a model cycle are now registered after the windows,
the queue flags are registers, and the lost words are summed a cycle later.
The encoder was rebuilt. A group is registered, its lowest items are found
in a prefetch register, two word items leave in every cycle, chosen a cycle
ahead, and the last item of one group may share a cycle with the first of
the next. A single held word pairs the items into memory words, and the
FIFO write is registered. This replaces the shifting buffer.

The replay decoder was the next path, with the running cycle, the offset
state and the queue entry built in one cycle. It now has three stages, the
running cycle, the offset in force and the entry with its push. A single
registered room flag holds it, the word buffer is refilled from its count
alone, and the delta of the first word and of the first pair are kept
ready. The replay FIFO's block RAM output and the head of each injection
queue are registered, so the compare that releases an entry starts from
registers. Because the entries of one queue rise strictly in time, lateness
is checked when an entry is pushed, and the twelve compares of the queue
heads against the present cycle were removed. The end of the replay and the
comparison counts follow one cycle late. The replay starts four crossings
after the prefill instead of two, which covers the three stages and the head
registers. The interface specification (Snapshot memory, Replay and
comparison) allows any fixed offset here, and every injection keeps its
recorded cycle relative to the start.

The `sram_clk` path ran from the synchronized pointer of the replay FIFO
through the Gray decode and the level subtraction into the arbiter and the
pins. Every FIFO flag and level is now a register. Synthesis builds the Gray
decode as one XOR chain of eleven levels, so it is split into two registered
halves. The arbiter decides from registered flags and its decision is
registered once before the pin registers, which moves the read data to
`READ_LATENCY` = 6. The replay count is a down count loaded once the four
header reads are out. The worst capture wait stays at 3 cycles, as the SRAM
timing budget derives.

The `eth_clk` path ran from the link flag through the write of the host
request FIFO into its full flag. The pointer after a write is now kept
ready, so the write only selects between two precomputed results.

## 4. Capture and replay latency

Capture words and their cycles are unchanged, because every new stage of the
encoder delays all events alike and the words carry cycle differences and
markers of the event cycle. The testbench compares the memory words with the
model's capture words, bit for bit. On the replay side the start moves as
described above, and the injected hits and seeds are checked in their cycles
relative to the offset load, as before.

## 5. Pin registers

Synthesis merged the 72 equal output-enable registers into one and each
group of four byte-write registers into one. The pin registers are now
instantiated per pin as ECP5 I/O flip-flops, and synthesis keeps 247 of them
(20 address, 8 byte write, 3 control, 72 data out, 72 release and 72 data
in). A pin-constrained run with the board's pin constraints placed a harness
that has the SRAM pins as real ports, drives each data pin through a `BB`
with T from the release register, and takes its clocks and resets from
Ethernet pins. nextpnr created 103 IOLOGIC cells, one per SRAM pin, and the
routed netlist shows every one of the 247 registers inside them.

| IOLOGIC contents | Count |
|---|---|
| input, output and tristate registers (`sram_dq`) | 72 |
| output register (address, byte write, control) | 31 |

Every IOLOGIC has CE tied high and the SRAM clock. The 31 command pins have
LSR on the SRAM domain reset, and the 72 data pins have no LSR, with the
tristate register set at configuration. The timing figures of that harness
mean nothing, because its clocks come from Ethernet pins.

The first version of the data pins took the domain reset as well. The
testbench then saw one write whose command had left the pins before an SRAM
reset lose its data phase, when a later change moved the replay start by one
cycle. The write pipeline and the data pin registers now have no reset, so
an issued write finishes.

## 6. Testbench

The unit testbench has 41 checks and passes all of them. A synthetic capture
at the specification's full load, 12 x 0.2 hits, 1/12 seeds and 3/12 output
words a crossing, runs for 131,072 crossings of hit capture. It decodes the
memory back to every generated event in its cycle and checks that the
capture FIFO never overflows. The run gave 357,626 words, 2.728 words a
crossing, with no drop. Each new check was seen to fail once on a broken
copy of the unit: with the capture access served in one cycle of four the
full-rate checks failed with 158,978 drops, and with the SRAM reset hidden
from the core domain the check that the SRAM reset aborts the capture
failed.

## 7. Not run

The whole board was not placed with this unit. The top level still holds the
SRAM stub, and needs the `BB` per data pin, the I/O flip-flop declarations
in its synthesis stubs and their models in its simulation sources before the
unit joins it. No hold figure is given for the out-of-context run, whose
ports have no placement.

## 8. Area reduction

The unit packed at 10,601 TRELLIS_COMB out of context (the quick measure of
section 1 with `--pack-only`) against a budget of 5,000. Most of it was
queue logic in LUT RAM: 14 injection queues of the replay decoder with
their head registers and time compares, and 14 source queues of the
capture encoder, each with its own pointers, levels and flags.

The replay decoder now writes time wheels in block RAM instead of queues.
One block RAM per link holds its hit words by recorded cycle modulo 512,
and a group wheel of four block RAMs holds, for each recorded cycle, which
links, seed and output it has, the seed word and the recorded output,
tagged with the upper bits of the cycle. Every slot is read once, seven
cycles before its hits leave, so no entry carries a time and nothing is
compared against the running cycle. A cycle closes at most one group in
the group wheel per decode cycle. When both items of a decode cycle open a
recorded cycle, the first is a single hit and goes to a narrow wheel of
its own. Both wheels are cleared in the 512 cycles before a replay starts,
so that no group of an earlier replay is taken for one of the present
replay. The hits reach their wheels through four lanes (link l through
lane l mod 4), and the two items of a decode cycle never share a lane. A
window of three FIFO entries replaces the six-word buffer, the comparison
expectation is a 64-place line moved once a crossing instead of a bitmap
with indexed set and clear, and the offset in force is kept as a distance
below the start crossing, with its reach from a two-bit count of cycles.
The replay now starts eight crossings after the prefill instead of four.

The capture encoder keeps one block RAM row per group, 456 bits with every
payload, in 13 block RAMs and 512 groups. A group is taken or lost whole
and no longer shares a cycle with the next. The dual-clock FIFOs take
full and empty straight from the Gray pointers. Synthesis had added read
and write bypass logic to every same-clock block RAM. A read in the cycle
of a write to the same slot is never used (an unread row, or a replay
underrun), so the memories carry `no_rw_check`, which removed 661 slots
and 1,245 flip-flops. The steps are listed below, each measured packed.

| Step | TRELLIS_COMB | DP16KD |
|---|---|---|
| Unit as it was | 10,601 | 6 |
| Injection queues replaced by time wheels | 7,694 | 22 |
| Source queues replaced by group rows | 6,901 | 35 |
| Expectation line | 6,735 | 35 |
| Full and empty from Gray pointers, host FIFOs in block RAM | 6,508 | 39 |
| Single-hit wheel and wheel clearing | 6,578 | 40 |
| Header fields as constants, header address without adder | 6,559 | 40 |
| Row register, flags precomputed, host FIFOs back in LUT RAM, offset reach by distance | 6,688 | 36 |
| No bypass on same-clock block RAMs | 6,027 | 36 |
| Single replay down count, row queue module | 5,986 | 36 |
| Registered wheel outputs, rest flag, capture word stage | 6,009 | 36 |

The host FIFOs went back to LUT RAM because their block RAM output, 4.26 ns
from the clock, fed the arbiter and failed `sram_clk` at 86 to 93 MHz. The
last row holds the timing fixes of the run below. The resources before and
after are given below.

| Resource | Before | After |
|---|---|---|
| LUT4, logic | 6,257 | 4,217 |
| CCU2C | 840 | 632 |
| TRELLIS_DPR16X4 | 351 | 25 |
| TRELLIS_COMB, packed | 10,601 | 6,009 |
| TRELLIS_FF | 5,742 | 7,998 |
| DP16KD | 6 | 36 |

The timing of the present unit, by the method of section 1, is given below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `core_clk` | 106.4 MHz | 111.82 MHz | 110.94 MHz | 110.02 MHz |
| `sram_clk` | 159.6 MHz | 158.40 MHz | 173.76 MHz | 176.99 MHz |
| `eth_clk` | 166.3 MHz | 196.81 MHz | 193.57 MHz | 210.61 MHz |

```
ERROR: Max frequency for clock 'sram_clk': 158.40 MHz (FAIL at 159.62 MHz)
Info:   clk-to-q  4.26  4.26 Source capture_fifo.memory.0.1.DOB6
Info:    routing  2.05  6.31 Net capture_read_data[24] (28,46) -> (28,17)
```

Three paths were closed on the way. The tag compare of the wheels took the
block RAM output directly and is now one register later. The take of the
next capture group waited for a test of all 17 items and reached the row
RAM's read address, so the empty rest is a register found a cycle ahead.
The capture word gets a second register and joins the write pipeline in
its second stage.

At the full load of specification 10.1 the replay decoder needs about 0.81
of its cycles, against about 0.72 before, by a count of random hits at
that rate. The testbench has three new checks: the full-rate capture of
section 6 replayed without underrun, every one of its 314,534 hits injected
in its cycle, and a replay of 130 words after one of 400 words that
injects only its own hits. With the decoder held to one item a cycle both
full-rate checks failed (189 hits injected before the underrun), and with
the wheel clearing removed the three hit checks failed (354 hits against
109 in the shorter replay). All 44 checks pass.

The unit misses its budget by 1,009 slots. What remains is spread out: the
two 17-way selections of capture words (about 660 LUT4), the replay hit
path with its lanes, link offsets and item crossings (about 985 slots),
the comparison (about 370), the header and write data path of the
controller (about 330) and the four dual-clock FIFOs. The unit uses 36
DP16KD against the estimate of 8. `sram_clk` misses on seed 1, where the
capture FIFO's block RAM output reaches its register across the die, and
that path depends on placement alone: with one signal of the replay
decoder renamed, the same logic missed on all three seeds (152.70, 158.48
and 154.49 MHz). The full-rate replay checks link and cycle of each hit
but not the hit word, and no top-level case exercises capture or replay.

## 9. Block RAM output registers

The `sram_clk` path of section 8 starts at the clock of the capture FIFO's
block RAMs. Without the output register a DP16KD gives its data 4.26 ns
after the clock, which left 2.01 ns of the 6.27 ns period for the route to
the register in the controller, and the route took 2.05 ns on seed 1.
Synthesis never sets the output register of an inferred block RAM,
because its mapping ties `REGMODE` to `NOREG`. The speed 8 timing database
gives 0.70 ns from the clock to the output with `OUTREG`.

The capture FIFO now instantiates its four DP16KD (1024 x 18 each) through
`sf_snapshot_ram`, with the output register on the read port. The read
address is the read pointer itself, so a popped word leaves the output
register two cycles after its pop. The controller had two registers of 72
bits between the FIFO and the same point of its write pipeline, and now
takes the word from the block RAM's output register in their place. The
write data reach the pins in the same cycle as before, so `READ_LATENCY`,
the arbiter and the capture rate are unchanged. The simulation model of
DP16KD covers only the 1024 x 18 organization and stops the simulation on
any other setting.

Every path that starts at a block RAM output was traced through the
routed arrival times of nextpnr's detailed timing report to its
registers. The table below gives the latest arrival of each memory as a
fraction of its period, the worst of seeds 1 to 3. Before the change only
the capture FIFO came within 10% of its target. After it the capture word
reaches the write data register at 3.31 ns or less, including the select
of the write pipeline, and no block RAM path ends above 0.68 of its
period.

| Block RAM | Clock | Before | After |
|---|---|---|---|
| Capture FIFO, read side | `sram_clk` | 1.01 (6.31 ns) | 0.53 (3.31 ns) |
| Capture group rows | `core_clk` | 0.69 (6.47 ns) | 0.68 (6.38 ns) |
| Hit wheels | `core_clk` | read through logic | 0.65 (6.09 ns) |
| Group wheel | `core_clk` | 0.66 (6.20 ns) | 0.63 (5.96 ns) |
| Replay FIFO, read side | `core_clk` | 0.62 (5.79 ns) | 0.62 (5.86 ns) |
| Single-hit wheel | `core_clk` | 0.62 (5.83 ns) | 0.62 (5.82 ns) |

With the output register alone, `sram_clk` reached 168.69, 177.27 and
183.79 MHz, and its worst path became a loop through the host request
FIFO. The arbiter's decision popped the FIFO, the pop chose the next read
address of its LUT RAM, and the word read became the write flag that the
next decision uses. Once the area changes of section 10 had moved the
placement, it gave 166.31 MHz (6.01 ns) on one seed and 163.80 MHz on
another. Two changes open this loop. The
show-ahead FIFOs read the word after the head while they hold words and
the head itself while empty, so a pop only enables the head register and
never reaches the memory address. The head register shows the same word
in every cycle as before. The host FIFO is popped one cycle after its
grant, and its old head, still shown in that cycle, is not granted again.
A host access can therefore follow another host access only after one
cycle, which gives 60 million host accesses a second against the 27.8
million of the Ethernet link. The arbiter also builds each grant from its
own ready flags, and its access code only goes to the issue register.

## 10. Further area reduction

The twelve hit wheels of the replay decoder read their block RAMs into
arrays of registers indexed by link. Synthesis took those arrays for
memories with twelve write ports, found no output register for the read
ports of the wheels, and built each wheel's read from about 34 slots and
44 flip-flops around the block RAM. The read and held words are now plain
registers of each wheel, which removed 407 slots and 524 flip-flops. The
underrun margins of the group and single wheels (a - b - 1) are written as
a + ~b, one carry chain each, and the second word of the encoder never
selects a marker, which is always the lowest item. The steps are listed
below, each measured packed.

| Step | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|
| Unit as it was | 6,009 | 7,998 | 36 |
| Capture FIFO output register | 5,997 | 7,854 | 36 |
| Underrun margins in one chain | 5,990 | 7,854 | 36 |
| Hit wheel registers out of arrays | 5,583 | 7,330 | 36 |
| No marker in the second word | 5,576 | 7,330 | 36 |
| Show-ahead head with enable | 5,583 | 7,330 | 36 |
| Grants from own ready flags | 5,568 | 7,330 | 36 |
| Host FIFO popped after its grant | 5,567 | 7,331 | 36 |

The unit still misses its budget of 5,000 by 567 slots. By the
destination of each LUT's output, the largest parts left are the two
17-way word selections of the encoder (about 620 slots), the hit lanes of
the replay decoder (about 285), the relative arrival crossings of the 12
hit taps (about 250) and the entry window (about 150). A narrow sum of
the lost words before the 32-bit drop count was tried and removed,
because it added 14 slots.

## 11. Timing after the changes

The run of section 1 on the present unit gave the figures below, against
158.40, 173.76 and 176.99 MHz for `sram_clk` on the unit of section 8.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `core_clk` | 106.4 MHz | 118.43 MHz | 114.10 MHz | 120.15 MHz |
| `sram_clk` | 159.6 MHz | 205.59 MHz | 197.39 MHz | 176.34 MHz |
| `eth_clk` | 166.3 MHz | 215.47 MHz | 215.89 MHz | 199.04 MHz |

The intermediate runs show how much the figures move with placement. With
the host FIFO popped in the grant cycle, one seed gave 145.24 MHz for
`sram_clk` and 158.08 MHz for `eth_clk` on long routes, and another seed
of the next step 156.23 MHz. The worst `sram_clk` path now runs from the
replay stop flag through the replay grant into the replay count, 5.67 ns
on seed 3.

```
Info: Max frequency for clock 'sram_clk': 176.34 MHz (PASS at 159.62 MHz)
Info:   clk-to-q  0.40  0.40 Source controller.replay_stopping_TRELLIS_FF_Q.Q
```

The unit testbench passes its 44 checks. With the output register left
out of `sf_snapshot_ram`, so that the word arrives a cycle early, 12 of
them failed, among them the comparison of the memory words with the
model's capture words (4,776 words differ). With the head register of a
show-ahead FIFO enabled by the pop alone, so that an empty FIFO keeps a
stale head, 14 failed, among them every replay check (no hit injected of
3,657). With the old head of the host FIFO granted again in the cycle
after its grant, 7 host checks failed. The
whole board was not placed, and no hold figure is given.
