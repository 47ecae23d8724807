# synth_03, pnr_02 and pnr_03: the board cut to fit the device

## Cause and fix

`synth_02` packed the whole board at 121,013 of 83,640 LUT slots (145%), so
no placement could be legal. Every unit was cut in area with its function,
ports, formats, rates and latencies kept and its unit and top-level tests
passing, each change recorded in the unit's out-of-context record. The
largest structural changes are in the finder: the write side of the hit
ring is built once per station (`sf_ring_writer`), and the two finders of a
thread pair share one fit engine (`sf_fit_engine`), the odd thread running
one core cycle behind so that the two never use the engine in the same
cycle. Two flow steps in `scripts/trim_carry.py` also remove carry cells
that nextpnr adds to the chains of a yosys netlist. A carry output that
nothing reads is left unconnected, and a chain whose last half is unused
moves its halves up by one and generates its constant carry input in the
first half, so neither needs an extra CCU2C.

The units' sizes before and after are listed below, as packed LUT slots of
their out-of-context runs.

| Unit | Count | Before | After | Record |
|---|---:|---:|---:|---|
| Finder pair (two finders, one fit engine) | 6 | 13,328 | 9,010 | `ooc_finder` sections 8 and 9, and below |
| Ring writer | 3 | | 209 | `ooc_finder` section 8 |
| Hit receiver with calibration | 12 | 1,434 | 1,002 | `ooc_links` section 10 |
| Station store | 3 | 2,155 | 1,223 | `ooc_links` section 3, `ooc_core` section 7 |
| Seed manager | 1 | 3,127 | 1,861 | `ooc_core` section 7 |
| Register port | 1 | 3,393 | 1,739 | `ooc_core` section 7 |
| Configuration | 1 | 635 | 540 | `ooc_core` section 8 |
| Sector receiver (in its wrapper) | 1 | 940 | 645 | `ooc_links` section 2 |
| Ethernet control | 1 | 3,869 | 2,399 | `ooc_eth` section 5 |
| Snapshot and SRAM control | 1 | 10,601 | 5,567 | `ooc_snapshot` sections 8 to 11 |

The merged finder pair of commit ae3b453 (shared ring writer and shared fit
engine together) was run with `flow/ooc/ooc.sh -s "1 2 3"` and top
`sf_finder_pair`. It packs at 9,010 LUT slots, 6,013 flip-flops, 11 DP16KD
and 18 MULT18, and reaches 103.33, 103.69 and 102.40 MHz against the 107 MHz
target, 29% above the 80 MHz clock. Seeds 1 and 3 end in the peak search
into the selection's row compare, seed 2 in stage 1's side bins.

## Whole board

The board was synthesized and packed (`flow/synth.sh`, `flow/pack.sh`) after
each group of changes. The figures below come from nextpnr's pack log.

| Commit | Change | LUT slots | Share | FF | DP16KD | MULT18 |
|---|---|---:|---:|---:|---:|---:|
| ed6246d | `synth_02` state (CI trial) | 121,920 | 145.8% | 59,689 | 116 | 139 |
| de9c1ee | carry trim, store, seed, hit receivers, Ethernet | 107,447 | 128.5% | 57,768 | 147 | 139 |
| 858be03 | shared ring writer, stage 1 | 99,225 | 118.6% | 62,813 | 147 | 139 |
| ae3b453 | snapshot, shared fit engine | 83,489 | 99.8% | 61,154 | 171 | 115 |
| a5153db | register port, sector receiver, configuration, snapshot output register | 81,474 | 97.4% | 60,205 | 172 | 115 |

## pnr_02: a first placement at 99.8%

`flow/pnr.sh 1` was started on the netlist of ae3b453. The static placer
brought the overlap of logic cells down to 14% and stayed there, then began
the strict legalisation of all 88,458 cells and had not finished
it after 56 minutes, when the run was stopped. No placement, routing or clock figure
exists from it. With two slots in a thousand free the legaliser finds almost
no site, so the board was cut further before the next run.

As a measure of what the placer and router do at high fill, the twelve
finders of the previous RTL alone (four to a station on shared inputs, no
I/O placed, 74,251 LUT slots or 88%) were placed and routed out of context
with `--placer static` on seed 1. Placement took about 20 minutes and
routing 21 minutes (272,014 arcs), and the routed design met 81.5 MHz
against its 80 MHz target, although the placer's estimate was 58.9 MHz. The
worst path ran from a selection register through an operand multiplexer
into a multiplier 59 columns away and back, 8.45 ns of its 12.27 ns in
routing, because twelve finders then took 132 of the 156 multipliers.

## pnr_03: the board at 88.2%

`flow/pnr.sh` was started on the netlist of bd42033 with seeds 1 to 4 side
by side, which is `make pnr-seeds` with the static placer. On every seed the
analytic phase brought the overlap of logic cells to 10%, as it did for the
twelve finders alone, and the strict legalisation of 82,095 cells then
began and did not finish. Seeds 3 and 4 were stopped after 30 minutes in
it, seeds 1 and 2 after 73. Runs with the heap placer were made beside them
to find the cause.

| Run | Settings | Result |
|---|---|---|
| heap | defaults, 39.7 million attempts per cell | no first iteration after 37 minutes, stopped |
| heap | `--placer-heap-cell-placement-timeout 100000` | no legal site for `engine.magnitude_LUT4_Z_9` of station 0, pair 0, after 10,001 attempts |
| heap | the same with `--placer-heap-no-ctrl-set` | the same cell |
| heap | the same with `--placer-heap-beta 0.8` and `0.99` | the same cell |
| heap | the same on the netlist before `trim_carry.py` | a stage 2 LUT of the same pair |
| sa | defaults | initial placement stuck at 113,500 of 131,947 cells, stopped after 12 minutes |
| heap, twelve finders alone | `--placer-heap-cell-placement-timeout 100000`, the netlist that the static placer legalised | no legal site for a stage 2 LUT after 10,001 attempts |

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'g_station[0].g_pair[0].finders.engine.magnitude_LUT4_Z_9' of type 'TRELLIS_COMB' after 10001 attempts
```

No run reached a legal placement, so no clock, hold or crossing figure, no
placement picture and no bitstream exist. The heap runs with 10,001 attempts
do not locate the cause: the twelve finders alone, which the static placer
legalised in a few minutes, fail them too, so at 88% the heap legaliser
needs more attempts than that whatever the design. The failing cells are
ordinary LUTs, and the same pair places and routes out of context. The carry
trim was applied to the twelve finders as well, which legalised. What separates the board from
the twelve finders is that the static placer's strict legalisation
finished quickly for the finders and did not finish in 73 minutes for the
board. The board differs from the finders in two ways that the runs did
not separate. It fills 184 of the 208 block RAMs and 116 multipliers, whose
logic crowds the block RAM and multiplier rows. It also has 57,466
flip-flops (69%) in 2,278 control sets with 1,213 reset nets, where the
twelve finders had 34,068 (40%) in 854 sets with 386 reset nets. Two
flip-flops of a slice share their clock, reset and enable, so many small
reset groups leave slices whose second flip-flop no other register can use.
Several of the area changes replaced multiplexers by registers cleared
through their own reset, which added such groups.

The next attempt first separates the two causes with one placement of the
board with its reset groups merged into logic (yosys maps them to LUTs when
told to) and one with the finder block RAMs and multipliers alone. The
planned changes are fewer reset groups in the finders, a further cut of the
finder logic next to its multipliers and block RAMs, and a pre-place script
that gives each station's finders a region of the die, followed by the four
seeds side by side again.
