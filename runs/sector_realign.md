# sector_realign: realignment of the sector receiver over clock phase and lane lag

## Method

When the runs of commit 6c6f844 below were made, interface section 3.3
bounded the realignment of the sector link at 1,860 crossings from a loss, from the end of a sector reset or from the return of
the forwarded clock, on a clean stream of idle words. The sender of
`tb/unit/links/tb_sector_rx.sv` now places each forwarded-clock edge a set
time after its bit edge (the clock phase) and sends each of lanes 1 to 3 one
bit before lane 0, level with it or one bit after it, the 27 lags of
interface section 3.2. A trial counts the crossings to the first word
presented at latency L, that is `word_valid` in phase 0 with the word sent
for its crossing and a good CRC, and then checks the next 40 crossings.

The trial starts are listed below.

| Kind | Start | Crossings counted from |
|---|---|---|
| power-up | core and sector reset together for 200 ns at the trial phase | release of `sector_reset` |
| sector reset | aligned at 1,500 ps, clock moved, `sector_reset` held 20 crossings | release of `sector_reset` |
| CRC loss | aligned at 1,500 ps (or at the phase itself outside 1,000 to 2,000 ps), clock moved, three words corrupted | fall of `running` |
| clock return | as CRC loss, then the clock held low for 200 crossings | first clock edge allowed again |

The idle word's tag decides which words prove an alignment, so every trial
fixes the tag of the word at the release, loss or return (tag 0 unless
stated). Without this the same power-up trial at 1,578 ps with lanes 1 and 2
behind aligned in one run and never in another. The simulation models have
exact edges and no jitter, and DELAYF steps 25 ps from tap 64.

The runs were made with Verilator 5.046 on the receiver of commit 6c6f844.

```
make -C tb/unit/links sector
build/links/sector/tb_sector_rx
make -C tb/unit/links sector_sweep SECTOR_JOBS=4
```

## Results

In the unit bench the 48 earlier checks print the same lines as before.
Of the 30 new checks, the 16 at clock phases of 1,578, 1,584, 1,590 and
1,596 ps fail and the 14 others pass. The lags below are written as three
signs for lanes 1 to 3, so ++0 has lanes 1 and 2 one bit behind lane 0.

```
sector reset at clock phase 1572 ps: 000 924 +00 924 0+0 924 00+ 924 ++0 912 +0+ 924 0++ 924 +++ 912
sector reset at clock phase 1578 ps: 000 1720 +00 none 0+0 none 00+ none ++0 none +0+ none 0++ none +++ none
sector reset at clock phase 1602 ps: 000 986 +00 1227 0+0 1231 00+ 1231 ++0 1227 +0+ 1227 0++ 1231 +++ 1227
power-up at clock phase 1578 ps: ++0 none
CRC loss at clock phase 1578 ps: 000 2254 ++0 none +++ none
clock return at clock phase 1578 ps: 000 2261 ++0 none +++ none
```

A "none" is no word within 2,500 crossings. The power-up at 1,578 ps with
lanes 1 and 2 behind gives no word in 40,000 crossings either. The sweep
ran 99,468 trials in 1,005 s with 4 jobs and failed 5,344 of them, all at
clock phases of 1,575 to 1,599 ps. The results of each part are given below.

| Part | Phases | Tags | Trials | Failed | Most crossings outside 1,575 to 1,599 ps |
|---|---|---|---|---|---|
| power-up, sector reset | 0 to 3,120 ps in 5 ps, 1,500 to 1,662 ps in 1 ps | 0 | 40,770 | 1,250 | 1,831 (power-up), 1,806 (reset) |
| CRC loss, clock return | 0 to 3,100 ps in 25 ps, 1,500 to 1,662 ps in 6 ps | 0 | 8,154 | 270 | 1,806 (loss), 1,805 (return) |
| power-up, sector reset | 0 to 3,000 ps in 125 ps, 1,500 to 1,662 ps in 6 ps | 0 to 255 in 15 | 50,544 | 3,824 | 1,818 (power-up), 1,760 (reset) |

Within 1,575 to 1,599 ps the outcome does not change with the phase. At tag
0, the 19 lags with a lane behind lane 0 never realign. The other eight
realign late after a loss or a return, at 2,253 to 2,342 crossings. After a
power-up or a reset six of them are late, at 2,288 to 2,316 crossings, and
00- and 000 are in time at 1,719 and 1,720. Over the 18 tags at 1,578 to
1,596 ps no more than 4 of the 27 lags are in time at any tag and phase.

## Cause

At these phases the default tap 64 samples 1 to 25 ps before a bit edge. A
trace of the power-up at 1,578 ps shows the first step of the scan down, to
tap 62, crossing the edge. The scan up returns to tap 64 and the first word
judged there has a CRC error, although the search had found good words at
that tap, so the lane is centred at tap 63, 3 ps after the edge and one bit
off. The scans of the other lanes then
fail at once, the verify fails, and the search starts again from those taps.
With level lanes each pass leaves one more lane off its default tap, so
four verifies fail and the fifth pass aligns with every lane at tap 32. With a lane behind lane 0, the lane one bit
off puts that lane two bits away, outside the search's lane skews, and the
link never aligns.

## Margin elsewhere

Outside the window the realignment is slowest near a clock phase of 3,050 to
3,120 ps with lags --+. A probe of phases 0, 3,050, 3,100 and 3,120 ps over
tags 0 to 255 in steps of 5 (11,232 trials) gave at most 1,835 crossings
for a power-up and 1,806 for a sector reset, 25 crossings inside the bound.

## Repaired receiver

The receiver of commit 2517ce0 follows every delay move with three words
that are not judged, starts the up scan one 6-tap step above the default
tap, restarts the search when the first word of a down scan fails at the
default tap, and reloads every default tap on a return to the search. Its
bound was derived again from the RTL, in crossings, as listed below.

| Part | Crossings |
|---|---|
| Loss to the release of the sector-domain reset | 4 |
| Word and lane search, 270 hypotheses (word-level model, unchanged) | 282 |
| Lane 0, first word 1, down 10 steps of 10, walk back 66 taps in 70, up 9 steps of 10 and 3 taps in 7, centre 62 taps in 63 | 331 |
| Lanes 1 to 3, as lane 0 with 3 settle words before the first | 1,002 |
| Check, 3 settle words and 16 words | 19 |
| Idle words without proof, 5 in 256 | 35 |
| Aligned flag to `CLOCK_STATUS` | 3 |
| Total | 1,676 |

Interface 3.3 now gives 1,680 crossings, and the unit bench and the sweep
judge against it. The CI entry and the sweep were run on the repaired
receiver (commands as above, the sweep with `SECTOR_JOBS=12`).

| Run | Trials | Failed | Crossings |
|---|---|---|---|
| `tb_sector_rx`, 78 checks | 78 checks | 0 | 891 to 1,123 in the new trials |
| Sweep, power-up and sector reset, tag 0 | 40,770 | 0 | 870 to 1,639 |
| Sweep, CRC loss and clock return, tag 0 | 8,154 | 0 | 844 to 1,619 |
| Sweep, power-up and sector reset, 18 tags | 50,544 | 0 | most 1,607 |

The sweep took 5.6 minutes. Between clock phases of 1,575 and 1,599 ps every
trial now realigns in 844 to 912 crossings. The slowest trials lie near a
clock phase of 3,100 ps, where every scan runs from tap 4 to tap 127.

## Not run

The sweep was not run with jitter, with more than one bit of lag, or with
the clock moved while the link runs beyond the reference moves above. The
search figure of 282 crossings still rests on a word-level model that is not
in the repository.
