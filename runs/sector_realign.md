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

## Search taps and lane jitter

The sender of `tb/unit/links/tb_sector_rx.sv` now also moves every lane edge
by a uniform draw of up to +-J ps (`+JITTER`, one draw for all lanes or one
per lane) and lags lanes by fractions of a bit (`+LAG_PS`), and the
top-level sender moves every lane edge by a draw of +-J ps
(`sector_jitter`, 1,562 ps and +-50 ps, and `sector_jitter_edge`, 1,600 ps
and +-10 ps). The forwarded clock keeps exact edges, and the simulation
models sample at an instant, so the spread of a lane's edges is the jitter
alone. At J = 0 both senders drive the pins exactly as before.

### Receiver with one search tap (2517ce0)

With jitter the edges reach the point sampled by tap 64 at random, the
search at tap 64 never sees four good words in a row, and the link never
aligns, so every crossing is answered unprocessed.

| Run | Result |
|---|---|
| 44 new checks of `tb_sector_rx` | 33 fail, none aligned within 12,000 crossings |
| Sweep, one draw, 0 to 3,100 ps in 25 ps, +-50 ps, 27 lags, 3 seeds | 243 of 10,125 trials never aligned (every trial at 1,575, 1,600 and 1,625 ps), 8 at 1,550 ps gave wrong words after the first good one |
| `sector_jitter`, `sector_jitter_edge` | never aligned, every candidate unprocessed (4,905 and 1,905 frame failures) |
| `sector_jitter` with J of 0 to 37, 38, 39, 40 ps and 42 to 50 ps | 771, 662, 485, 4,501 crossings and never |

### Five search taps (d01e5f9)

The search moved to the taps 64, 89, 39, 114 and 14 in turn, with 320
judged words at each (specification 12.4). All 44 checks then passed in 880
to 2,491 crossings, and the top-level cases aligned in 1,211 crossings with
every candidate processed at latency L. The sweep failed 4 of its 24,842
jitter trials, all at 1,550 ps. There tap 64 lies at the edge of the jitter,
and the search passed. In a lane's scan the other lanes, still at tap 64,
failed a word now and then, which ended the down scan at tap 58 and the up
scan at its first word at tap 70, so the lane was centred at tap 64 on its
edge. The 16-word check passed, and 933 of the next 20,000 words (4.7%) had
a CRC error without three in a row, so the link stayed up.

### Confirmation, second scan word and longer check (631cb13)

A search pass is now followed by 124 more good words at the search tap, a
scan takes a failed word as an edge only when the next word at that tap also
fails, and the check runs 128 words. The bound of interface 3.3 was derived
again (`scripts/sector_realign_bound.py`, specification 12.4): 10,377
crossings at any clock phase when every lane's edges spread over less than
625 ps, and 2,007 when tap 64 is clear. The interface gives 10,380 and
2,010. The benches now check 200 crossings after the first word instead of
40.

| Run | Trials | Failed | Crossings |
|---|---|---|---|
| `tb_sector_rx`, 123 checks | 123 checks | 0 | jitter checks 1,125 to 2,722 |
| Sweep, power-up and sector reset, tag 0 | 40,770 | 0 | most 1,885 |
| Sweep, CRC loss and clock return, tag 0 | 8,154 | 0 | most 1,862 |
| Sweep, power-up and sector reset, 18 tags | 50,544 | 0 | most 1,850 |
| Sweep, +-50 ps, one draw, 0 to 3,100 ps in 25 ps and 1,500 to 1,700 ps in 5 ps, seeds 1 to 3 | 12,717 | 0 | most 1,867 |
| Sweep, +-50 ps, a draw per lane, seeds 4 to 6 | 10,125 | 0 | most 1,867 |
| Sweep, +-50 ps, lanes lagged -625, 625 and -1,250 ps, seeds 7 and 8 | 2,000 | 0 | most 2,744, 1,677 where tap 64 is clear |

The sweep took 9.6 minutes on 12 jobs. The 44 jitter checks cover the phases
1,540 to 1,660 ps, 1,600 ps with 2 to 10 ps of jitter, and five cases whose
lanes block taps 64, 89 and 39, or all four of 64, 89, 39 and 114, which a
rule with three search taps fails. They were seen to fail on copies of the
receiver of d01e5f9 with two or three search taps, slow scans, a lane set to
its scan edge, a budget of 40 words and a FIFO read one crossing early.

A probe on a copy of the bench with `CHECKED_AFTER` at 2,000 crossings,
kept outside the repository and run with `sector_sweep.py --jitter 50`,
found no wrong word in 33,866 trials: 12,096 at 1,530 to 1,580 ps and 1,620
to 1,680 ps in 1 ps steps with one draw (seeds 11 to 14), 16,794 at 0 to
3,100 ps in 10 ps steps with a draw per lane (seeds 21 and 22), and 4,976
with the lanes lagged -625, 625 and -1,250 ps (seeds 23 and 24), in at
most 2,751 crossings.

### Not run

The simulation models have no setup and hold window, the jitter is uniform
and white, and the forwarded clock has none. No run checks the word error
rate over more than 2,000 crossings after alignment. The confirmation and the
second scan word make a lane left near its edge unlikely, but do not rule it
out at a search tap that an edge reaches only rarely (specification 12.4).
The longest realignment seen was 2,751 crossings, far inside the
10,380-crossing bound, which assumes that every covered tap fails as late as
it can.
