# Reference Model Interface

The model is the static library `build/model/libsfmodel.a` with the single header `model/include/sf_model.hpp`, namespace `sf`. It is built with `make -C model`. Every function below is bit exact against the interface and design specifications, and every unit can be called on its own.

## 1. Functions

The entry points are listed below in chain order, one line each.

| Unit | Entry point | Does |
|---|---|---|
| Registers | `registers_valid(registers, &reason)` | ranges and the schedule rules of interface section 11.3 |
| Tables | `load_tables(directory)` | reads every `tables/*.hex` file |
| Bits | `sign_extend`, `saturate`, `asr`, `wrap12` | two's complement helpers, `asr` is `>>>` |
| CRC | `crc8(data, n)`, `crc8_update(crc, data, n)` | polynomial 0x07, initial 0, MSB first |
| CRC | `crc16(words)`, `crc16_update(crc, word)` | polynomial 0x1021, initial 0xFFFF, MSB first |
| Hit word | `HitWord::pack`, `HitWord::unpack` | 32-bit hit word fields |
| Scrambler | `Scrambler::scramble(payload)`, `Scrambler::descramble(line)` | 1 + x^39 + x^58 over 32 payload bits |
| Link receiver | `LinkReceiver::frame(frame34)` | header check, lock, descrambling, CRC-16 check |
| Calibration | `calibrate(tubemap_entry, hit_word, chamber, offset, &hit)` | tube map, t0, slot, false when absent |
| Decoded hit | `DecodedHit::pack`, `DecodedHit::unpack` | 41-bit bus of interface 6.2 |
| Store rule | `accept_rule(a, s, close)` | store, late or early |
| Store | `StationStore::cycle(bx, presented)` | accept rule, 2-deep link queues, one write per cycle |
| Store | `StationStore::close_slot(bx)` | closes slot bx - CLOSE, hits in slot order |
| Ring entry | `RingEntry::pack`, `RingEntry::unpack`, `RingEntry::from_hit` | 36-bit ring entry |
| Ring | `HitRing::append(slot, hits)`, `HitRing::window(N)` | ring with slot index, entries of slots N to N + 31 |
| Road | `RoadEntry::pack`, `RoadEntry::unpack` | 60-bit road table entry |
| Seed | `compute_seed(tables, region, curv, A, K)` | b0, m and root per station, window N |
| Finder | `find_segment(window, N, seed, station_tables(t, s), max_remove, &trace)` | stage 1 and 2 of one finder |
| Threads | `ThreadAllocator::allocate(S)`, `remaining`, `preload` | lowest idle thread, T = 16 |
| Sector | `SectorWord::unpack`, `sector_word(type, tag, region, curv)`, `sector_lane` | sector word and its lanes |
| Sector | `SectorReceiver::receive(A, present, word)` | CRC, type, expected tag and slip, no word answered as an unaligned link |
| Segment | `Segment::pack`, `Segment::unpack` | 22-bit segment |
| Output | `OutputFrame::bits`, `OutputFrame::unpack(bits, &crc_ok)`, `OutputFrame::lane(k)` | 84-bit frame with CRC-8 |
| Output | `frame_crc(bits)` | CRC-8 over frame bits 83:8 |
| Front end | `FrontEnd::push`, `next_bit`, `next_frame`, `configure`, `set_training` | hit queue, framing, scrambling, training |
| Board | `Board::link_frame`, `sector`, `sector_lost`, `sector_aligned`, `run_until` | the whole chain, frames by pin crossing |
| Board | `Board::host_run`, `configure_state`, `host_write` | run states, refusals |
| Board | `Board::core_reset(x, crossings)` | core domain held in reset from crossing x, `bx_count` 0 after it |
| Board | `Board::clock_loss(x, crossings)` | crossing clock lost from crossing x, core in reset, no frames sent |
| Board | `Board::sram_reset(x)` | SRAM domain reset reaching the core in crossing x, capture aborted |
| Snapshot | `Board::capture_start`, `capture_stop` | header and capture words of interface section 12 |
| Snapshot | `Snapshot::decode` | header fields and recorded frames read back from the words |
| Snapshot | `Board::replay(snapshot, registers, tables, &mismatches, preload, &compared)` | decodes the words, replays them on a fresh board and compares |

## 2. Tools

The tools below are built next to the library.

| Tool | Use |
|---|---|
| `build/model/sf_figures` | track generator and the figure tables of `make -C model figures`, written to `build/model/figures.md` and quoted in `runs/model_figures.md` |
| `build/model/sf_scenario --out FILE --seed N` | stimulus and expected frames of one seeded scenario |

The scenario tool uses the trigger latency K = 40 (a sector word reaches the pins 40 crossings after its bunch crossing), hits ready 5 crossings after their leading edge and cables of 1 to 5 crossings. The scenario file has one record per line. `F link cycle0 frame` is a hit-link frame in hexadecimal (34 bits, header in bits 33:32, scrambled payload), `S x word` a sector word at pin crossing x, and `O y high low` the expected frame of pin crossing y as bits 83:64 and 63:0. Lines starting with `#` are comments. Frame k of a link has its first bit at line bit 34k, bit b lies in crossing b / 8, and `cycle0` is (34k + 33 + cable) / 4 + 1 with a cable delay of 8 + (11 link mod 33) bits.

## 3. Timing of the board model

Core cycle 2X is phase 0 of pin crossing X, and `bx_count` equals X modulo 4096 until the first core reset. A hit frame given with `cycle0` reaches its link receiver in cycle `cycle0` and its hit is presented to the station store in cycle `cycle0 + 16`. A sector word given for pin crossing X is numbered A = X in the local count. It starts its thread in S = A + L - 35, which reads the window from the ring address of slot N = A - K to the end of slot N + 31, with the ring as it stands at the start of S. The framer builds its frame in crossing A + L - 3 and the frame leaves the pins in crossing A + L. A crossing given to `sector_lost` is answered as a word with a CRC error of an unaligned link and counted in `sector_unlocked`, and a crossing given neither a word nor a loss is taken as a good idle word. Three CRC errors in consecutive crossings drop the sector link. The third is counted in `sector_crc`, and every later crossing is answered as one of an unaligned link and counted in `sector_unlocked` until the crossing given to `sector_aligned`. `run_until` returns one frame for every pin crossing from 0, except the crossings of a clock loss. A frame answering a crossing before the board started or before the release of a core reset is idle with every field zero apart from its CRC.

A core reset or clock loss scheduled from crossing x takes effect at the start of x. Frames built before x are still sent. From x on the core clears its stores, rings, threads, delay line, `RS_OFFSET`, link lock and counters (`core_resets` excepted), aborts capture without header words 3 and 4 and drops the link frames and sector words of the reset crossings. `bx_count` is 0 in the first crossing after the reset, whose words are answered at latency L, unprocessed until the first resynchronization word. The expected tag restarts from `bx_count` after the reset, as interface 3.3 gives.

## 4. Rules where the documents leave a choice

The model implements the rules below. The RTL copies them.

| Unit | Rule |
|---|---|
| Links | Links 0 to 3 are the inner station, 4 to 7 the middle, 8 to 11 the outer. The chamber is the link number modulo 4. |
| Link lock | The receiver locks after 64 consecutive valid headers. The frame that completes the run is not delivered. Lock is lost when 16 invalid headers fall in one block of 64 frames, the blocks counting from lock. |
| Link counters | Header errors are counted only while locked. Hits are delivered only while locked. |
| Descrambler | It shifts the 32 payload bits of every frame, valid header or not, locked or not, and starts from zero. |
| CRC-16 | The running CRC covers the descrambled payloads of frames with header `01` and restarts at every valid control frame. It is checked at a control frame only while locked and once a control frame has been seen since lock. |
| Control type | A type other than 0 or 1 is counted in `type_errors` and the frame is an idle frame. |
| Calibration | LINK_OFFSET and RS_OFFSET are the values in force in the cycle the hit is presented to the store. |
| Store rule | Early and late hits are dropped at presentation and never queued. |
| Store write | A queued hit written in a crossing w with (w - s) >= CLOSE missed the broadcast and is late (`late_at_write`, also counted in `late`). A hit that finds its slot full is dropped at write. |
| Store queue | A third waiting hit of one link is dropped and counted in `queue_overflow`. It cannot occur with frames 8.5 cycles apart. |
| Close | Slot bx - CLOSE is closed at the start of crossing bx, before the writes of that crossing. |
| Window | The window is every ring entry from the address of slot N looked up in S to the end of slot N + 31, in ring order, as the ring stands at the start of S. The broadcast of crossing S comes after the read. |
| Window cap | `window_overflow` adds the number of entries beyond 40 once per finder start. |
| Selection | A side is a candidate when abs(d - cp) <= 128, whether or not that side is in the road. |
| Resync flag | A resynchronization word captured in crossing A loads `RS_OFFSET` at the end of crossing A + 4. A load counts as a change even when the value is unchanged. A candidate is flagged when a load falls in crossings N to S or none was received since the core domain left reset. |
| Expected tag | A counter that is bx_count[7:0] from reset, advances every crossing and is loaded with tag + 1 after every word with a good CRC. The expected tag of crossing A is the counter before A's word. |
| Slip | Compared on every good word, the first one after reset included. |
| Missing word | A crossing without a sector word behaves as an idle word carrying the expected tag. |
| Run state | RUN = 0 written in crossing x drains x + 1 to x + L, configure from x + L + 1, and aborts a capture. RUN = 1 written in x runs from x + 1. A RUN write while draining is refused. RUN = 0 in the configure state and RUN = 1 while running are accepted and change nothing. A candidate is flagged when A is less than K + 8 crossings after the start of the running state, which is crossing 0 after reset, and when the board is configuring or draining in crossing A. |
| Latency | Every candidate keeps the LATENCY of its capture crossing. When two frames meet in one crossing the later capture crossing is sent and the other counted in `latency_loss`. |
| Capture count | `capture_words` counts hits that passed the accept rule, sector words other than good idle words, and three words per candidate frame, without markers. |
| Output | A frame answering a crossing without a word carries the expected tag and is idle. A reserved type or a CRC error gives a candidate frame with processed 0. |
| Registers | `registers_valid` applies interface section 11.3 (41 <= L <= 60, CLOSE <= K + L - 68, K + L - CLOSE <= 99, CLOSE <= 54, MAX_REMOVE <= 2), the field widths and `capture_crossings` in 1 to 2^20 - 1. |
| Snapshot | `capture_start(x)` sets Z0 = x and Z1 = x + L - 35 and is refused while a capture runs, outside the running state and when x is fewer than 128 crossings after the running state began. Header word 1 holds the state at the start of Z0, word 2 the thread occupancy at the start of Z1 before any thread starts there. Replay runs the record 1000 crossings later than recorded, preloads the occupancy and the offset state, injects seed words of crossings from Z0 (from Z1 when `preload` is false, which also leaves the threads idle) and hit words from Z1, and compares candidates with N >= Z1 + 10 and A + L at or before the last crossing. `capture_stop(x)` runs the chain to x + 4 for the seeds of the last crossings. |
| Capture words | A seed word has the cycle of phase 0 of crossing A + 4 and is written when seed capture was active in A, from Z0 to the last crossing, also when A + 4 comes after the end of capture. Header words 3 and 4 are written at the end of crossing last + 4, after those seeds. A hit word has its presentation cycle and `rel` = a - (`le_bx` + `LINK_OFFSET` + `RS_OFFSET`). The three output words have phase 1 of crossing A + L - 3. Kind 2 seed words carry the tag of their frame, the expected tag for a CRC error and the word's tag for a reserved type. The first timed word counts its delta from phase 0 of Z0. |
| Capture reset | A core reset or `sram_reset` in crossing x while a capture is armed, running or waiting for the seeds of its last four crossings ends it at the start of x. Its snapshot holds the header as written at Z1 (eight zero words before Z1, none before Z0), words 3 and 4 with their code and index only, and the words of the cycles before x. The board's memory holds the start of these words, as the reset loses those still in its capture queue and FIFO. The board writes words 3 and 4 once its queue has drained, a few crossings after last + 4 at light load, and a reset between the two crossings is not modelled. |
| Capture decode | A marker sets the cycle to the first one at or after the running cycle with its 13 bits. The 12-bit last crossing of header word 3 is the first crossing with that count at or after the crossing four before the last timed word, because the seeds of the last crossing are written four crossings later. A capture whose last 4096 crossings hold no word therefore cannot be decoded. |
| Replay hits | A replayed hit word is given `le_bx` = a - `rel` - `LINK_OFFSET` - `RS_OFFSET` at presentation, with the values then in force, and is then calibrated as a received hit. Its slot relative to the windows is the recorded one. |
