# Model Figures

## 1. Cause and change

The model was written when a candidate was numbered by the crossing in which its sector word reached the seed manager, three crossings after the pins. It now numbers it by the pin crossing, A = X, as the specification does (section 4.1). The thread starts in S = A + L - 35 and reads its window with the ring as it stands at the start of S, a closed slot is broadcast one crossing after it closes, the frame leaves in A + L, and the register rules are CLOSE <= K + L - 68 and K + L - CLOSE <= 99. The sector word reaches the seed manager in A + 4. The default tables spread t0 over 0 to 63 fine instead of 0 to 511, which had made most hits late before the queue was reached. Capture now writes the 36-bit words of the interface specification (section 12) and replay decodes only those words. The comparison starts at window start Z1 + 10, because a hit can be presented 8 crossings before its slot and wait 3 cycles in a store queue.

The track generator assumes the delays of the hit-path budget (specification sections 4.3 and 9). A sector word reaches the pins 40 crossings after its bunch crossing (K = 40). A hit is ready in the front end 5 crossings after its leading edge and waits in a first-in first-out queue for a 34-bit frame. Cables add 8 + (11 link mod 33) bits, that is 1 to 5 crossings, a spread of 4. The deserializer group adds half a crossing and the receiver 16 core cycles.

## 2. Figures

The figures below come from 200,000 crossings per track run with default registers (L = 60, K = 40, CLOSE = 32, MAX_REMOVE = 2). Light load is a track one crossing in 48 with 1 MHz of noise per link. Full load is a track one crossing in 12 with noise bringing every link to 8 MHz. A segment counts when it has at least 3 hits and lies within 1 mm and 5 mrad of the track at the station plane. The efficiency is over processed candidates whose track crosses the station.

| Load | Station | Efficiency | Passing cut | Position RMS | Angle RMS |
|---|---|---|---|---|---|
| light | inner | 73.13 % | 99.43 % | 91 um | 1.30 mrad |
| light | middle | 80.45 % | 99.69 % | 70 um | 1.25 mrad |
| light | outer | 82.96 % | 99.77 % | 76 um | 1.26 mrad |
| full | inner | 16.08 % | 99.23 % | 109 um | 1.40 mrad |
| full | middle | 19.60 % | 98.77 % | 107 um | 1.35 mrad |
| full | outer | 17.62 % | 98.25 % | 114 um | 1.40 mrad |

The load and snapshot figures are listed below. Random candidates come one crossing in twelve, against an Erlang loss B(4, 16/12) of 3.51 %. The capture rate counts every word of a 131,072-crossing snapshot after its header, markers included.

| Figure | Value |
|---|---|
| Unprocessed, random candidates, no hits | 2.41 % of 83,159 |
| Unprocessed, random candidates, every link at 8 M hits/s | 2.18 % of 16,434 |
| Late hits, tracks 1 in 480 without noise | 20.44 % |
| Late hits, tracks at light load (2.22 M hits/s per link) | 25.48 % |
| Late hits, tracks at full load (7.91 M hits/s per link) | 79.46 % |
| Late hits, random candidates at 8 M hits/s per link | 48.51 % |
| Capture rate at full load | 62.8 million words/s (205,785 words, 1 marker) |
| Replay mismatches, full load | 0 of 10,716 compared |
| Replay mismatches, full load, dense candidates at the start | 0 of 11,313 compared |
| Same, occupancy preload and delay-line seeds disabled | 123 of 11,313 compared |

The efficiency before and after the change is given below.

| Load | Inner | Middle | Outer | Late hits |
|---|---|---|---|---|
| light, A = X + 3, t0 0 to 511 | 35.66 % | 41.76 % | 41.36 % | 60.78 % |
| light, A = X, t0 0 to 63 | 73.13 % | 80.45 % | 82.96 % | 25.48 % |
| full, A = X + 3, t0 0 to 511 | 6.59 % | 6.68 % | 4.90 % | 89.86 % |
| full, A = X, t0 0 to 63 | 16.08 % | 19.60 % | 17.62 % | 79.46 % |

## 3. Remaining loss

Efficiency is still poor, and late hits are the cause. At full load the stores dropped 377,516 late hits and kept 97,560. Window and road overflow, slot overflow and early hits were all zero, the fit passed its cut for 98 % to 100 % of counted segments, and nearly every segment found was within the match window (16.49 % found against 16.08 % matched, inner station). At 8 M hits/s of random hits 48.5 % are late, fewer than the 64.7 % of hits that wait longer than the queue budget in the queue figures of specification section 9.3, which take the worst receiver time of section 4.3 for every hit. Tracks alone are late too, 20.4 % at 0.12 M hits/s per link, because one chamber feeds one link. A track leaves about 8 hits in one chamber within its 30-crossing drift time, and they need 34 crossings of frames. The rules of the specification were not changed.

The capture rate is below the 109.3 million words/s of specification section 10.1 because only hits that pass the accept rule are captured. With every hit accepted the stream would hold the 96 million hits/s of that table. No early hit occurs in the generated data, so the margin of 10 crossings is covered by the unit tests and not by these runs.

## 4. Run

The command was `make -C model figures`, which checks the tables with `scripts/gen_tables.py --check` and writes the tables above to `build/model/figures.md`. It took 24 s. The figures were made at commit 37eab21, with a clean tree for the model, the generator and the tables. They equal those of the previous run, made before the one-crossing broadcast delay and the four-crossing capture.
