// ============================================================================
// board.cpp
// The whole chain scheduled by crossing and core cycle
// ============================================================================
#include <algorithm>
#include <map>
#include <set>
#include <stdexcept>

#include "sf_model.hpp"

namespace sf {

namespace {

constexpr int64_t kNever = -1000000;
constexpr int kReplayShift = 1000;  // replay crossing minus recorded crossing

uint64_t bits(uint64_t value, int high, int low) { return (value >> low) & ((uint64_t(1) << (high - low + 1)) - 1); }

// ---------------------------------------------------------------------------
// Capture stream decoding
// ---------------------------------------------------------------------------
struct Decoded {
  int z0 = 0, z1 = 0, last = 0;
  int rs_offset = 0;
  bool rs_seen = false;
  int rs_since = 127;
  std::array<int, kThreads> occupancy{};
  int status = 0;
  uint64_t count = 0;

  // cycles count from phase 0 of crossing z0, which is cycle 2 * z0
  struct Hit {
    int64_t cycle;
    int link, tube, rel, le_fine, width;
  };
  struct Seed {
    int64_t cycle;
    int kind, tag, region, curv;
  };
  struct Output {
    int64_t cycle;
    OutputFrame frame;
  };
  std::vector<Hit> hits;
  std::vector<Seed> seeds;
  std::vector<Output> outputs;
  uint64_t markers = 0;

  int64_t final_crossing = 0;  // crossing of the last timed word or marker

  int64_t z1_cycle_crossing() const { return z0 + ((z1 - z0) & 4095); }
  // the header holds 12 bits, so the last crossing is the first one with
  // that count at or after the last word, less the seed delay because the
  // seeds of the last crossing are written that much later
  int64_t last_crossing() const {
    int64_t from = std::max(final_crossing - kCaptureC, z1_cycle_crossing() - 1);
    return from + ((last - from) & 4095);
  }
};

bool decode_words(const std::vector<uint64_t>& words, Decoded* out, std::string* error) {
  auto fail = [&](const std::string& text) {
    if (error) *error = text;
    return false;
  };
  if (words.size() < kHeaderWords) return fail("fewer than 8 header words");
  for (int k = 0; k < kHeaderWords; ++k)
    if (bits(words[k], 35, 32) != kCodeHeader || static_cast<int>(bits(words[k], 31, 28)) != k)
      return fail("header word " + std::to_string(k) + " malformed");
  Decoded& d = *out;
  d.z0 = static_cast<int>(bits(words[0], 27, 16));
  d.z1 = static_cast<int>(bits(words[0], 11, 0));
  d.rs_offset = static_cast<int>(bits(words[1], 27, 16));
  d.rs_seen = bits(words[1], 15, 15) != 0;
  d.rs_since = static_cast<int>(bits(words[1], 14, 8));
  for (int t = 0; t < kThreads; ++t) d.occupancy[t] = static_cast<int>(bits(words[2], 5 * t + 4, 5 * t));
  d.last = static_cast<int>(bits(words[3], 11, 0));
  d.status = static_cast<int>(bits(words[3], 16, 12));
  d.count = bits(words[4], 20, 0);
  if (d.count != words.size() - kHeaderWords) return fail("header word count differs from the stream");

  int64_t cycle = 2 * int64_t(d.z0);
  bool marked = false;
  for (std::size_t i = kHeaderWords; i < words.size(); ++i) {
    uint64_t w = words[i];
    int code = static_cast<int>(bits(w, 35, 32));
    std::string where = " at word " + std::to_string(i);
    if (code == kCodeHeader) return fail("header word inside the stream" + where);
    if (code == kCodeMarker) {
      if (bits(w, 31, 13) != 0) return fail("marker bits 31:13 not zero" + where);
      int64_t target = static_cast<int64_t>(bits(w, 12, 0));
      int64_t next = cycle - (cycle % 8192) + target;
      while (next < cycle) next += 8192;
      cycle = next;
      marked = true;
      ++d.markers;
      continue;
    }
    if (code == kCodeOutput) {
      if (bits(w, 31, 30) != 0) return fail("output word out of station order" + where);
      if (i + 2 >= words.size()) return fail("output cut short" + where);
      if (bits(words[i + 1], 35, 30) != ((uint64_t(kCodeOutput) << 2) | 1) ||
          bits(words[i + 2], 35, 30) != ((uint64_t(kCodeOutput) << 2) | 2) || bits(words[i + 2], 29, 22) != 0)
        return fail("output words 2 and 3 malformed" + where);
    }
    int delta = static_cast<int>(code == kCodeOutput ? bits(w, 26, 22) : bits(w, 4, 0));
    if (marked && delta != 0) return fail("word after a marker with delta " + std::to_string(delta) + where);
    marked = false;
    cycle += delta;

    if (code < kLinks) {
      Decoded::Hit hit;
      hit.cycle = cycle;
      hit.link = code;
      hit.tube = static_cast<int>(bits(w, 31, 23));
      hit.rel = static_cast<int>(sign_extend(bits(w, 22, 16), 7));
      hit.le_fine = static_cast<int>(bits(w, 15, 11));
      hit.width = static_cast<int>(bits(w, 10, 5));
      d.hits.push_back(hit);
    } else if (code == kCodeSeed) {
      Decoded::Seed seed;
      seed.cycle = cycle;
      seed.kind = static_cast<int>(bits(w, 31, 30));
      seed.tag = static_cast<int>(bits(w, 29, 22));
      seed.region = static_cast<int>(bits(w, 21, 14));
      seed.curv = static_cast<int>(sign_extend(bits(w, 13, 8), 6));
      if (seed.kind == 3 || bits(w, 7, 5) != 0) return fail("seed word malformed" + where);
      d.seeds.push_back(seed);
    } else if (code == kCodeOutput) {
      Decoded::Output output;
      output.cycle = cycle;
      output.frame.valid = true;
      output.frame.processed = bits(w, 29, 29) != 0;
      if (bits(w, 28, 27) != 0) return fail("output word bits 28:27 not zero" + where);
      output.frame.tag = static_cast<uint8_t>(bits(words[i + 1], 29, 22));
      for (int s = 0; s < kStations; ++s)
        output.frame.segment[s] = Segment::unpack(static_cast<uint32_t>(bits(words[i + s], 21, 0)));
      d.outputs.push_back(output);
      i += 2;
    } else {
      return fail("code " + std::to_string(code) + " unused" + where);
    }
  }
  d.final_crossing = cycle / 2;
  return true;
}

}  // namespace

uint64_t Snapshot::capture_words() const { return words.size() > kHeaderWords ? words.size() - kHeaderWords : 0; }

uint64_t Snapshot::markers() const {
  uint64_t count = 0;
  for (std::size_t i = kHeaderWords; i < words.size(); ++i)
    if (bits(words[i], 35, 32) == kCodeMarker) ++count;
  return count;
}

bool Snapshot::decode(std::string* error) {
  Decoded d;
  if (!decode_words(words, &d, error)) return false;
  z0 = d.z0;
  z1 = d.z1;
  last = d.last;
  first_crossing = base;
  last_crossing = base + (d.last_crossing() - d.z0);
  occupancy = d.occupancy;
  rs_offset = d.rs_offset;
  rs_seen = d.rs_seen;
  rs_since = d.rs_since;
  status = d.status;
  // window start N = A - K >= Z1 + 10 needs the register K, taken at its reset value
  first_compared = base + (d.z1_cycle_crossing() - d.z0) + kCompareMargin + Registers().window_offset;
  outputs.clear();
  for (const Decoded::Output& output : d.outputs)
    outputs.push_back({base + (output.cycle / 2 + kFramerF - d.z0), output.frame});
  return true;
}

// ---------------------------------------------------------------------------
// Board state
// ---------------------------------------------------------------------------
struct Board::Impl {
  Registers reg;
  Tables tables;
  Counters counters;

  // links: frames wait for their core cycle, hits for their presentation
  std::array<LinkReceiver, kLinks> receiver{};
  struct Received {
    int64_t cycle0;
    uint64_t frame;
  };
  std::array<std::deque<Received>, kLinks> received{};
  struct Pending {
    int64_t cycle;
    bool relative;  // replayed capture word: le_bx from rel at presentation
    uint32_t word;
    int rel;
  };
  std::array<std::deque<Pending>, kLinks> pending{};

  // stores and rings, one ring stands for the four finder copies
  std::vector<StationStore> store;
  std::array<HitRing, kStations> ring{};

  // sector side
  SectorReceiver sector_receiver;
  std::map<int64_t, uint32_t> words;  // by pin crossing A
  std::set<int64_t> lost_words;
  std::set<int64_t> aligned_again;
  bool replaying = false;
  std::map<int64_t, SectorEvent> injected;
  int rs_offset = 0;
  bool rs_seen = false;
  int64_t rs_load = kNever;
  bool rs_pending = false;
  int64_t rs_apply = kNever;
  int rs_next = 0;

  // candidates by capture crossing, and by their schedule crossings
  struct Candidate {
    SectorEvent event;
    bool flagged = false;
    bool processed = false;
    int thread = -1;
    int latency = 60;
    Seed seed;
    std::array<Segment, kStations> segment{};
  };
  std::map<int64_t, Candidate> candidates;
  std::multimap<int64_t, int64_t> starts, outputs;
  std::map<int64_t, int> idle_tags;
  ThreadAllocator threads;

  // accepted RUN writes
  std::vector<std::pair<int64_t, bool>> run_writes;

  // time and domains
  int64_t next_crossing = 0;
  int64_t first_crossing = 0;
  int64_t base = 0;  // crossing in which bx_count was 0
  struct Outage {
    int64_t from, to;
    bool clock;
  };
  std::vector<Outage> outages;
  std::vector<std::pair<int64_t, OutputFrame>> framed;  // built, not yet at the pins
  std::vector<std::pair<int64_t, OutputFrame>> ready;   // at the pins, not yet returned

  // capture
  // kTail waits for the seed words of the last four crossings
  enum class CaptureState { kIdle, kArmed, kActive, kTail } capture = CaptureState::kIdle;
  int64_t z0 = 0, z1 = 0, capture_last = 0, abort_at = kNever, tail_end = 0;
  int capture_status = 0;
  bool header_at_z1 = false;
  std::set<int64_t> sram_resets;
  int64_t last_timed = 0;
  std::array<uint64_t, kHeaderWords> header{};
  std::vector<uint64_t> stream;
  struct Item {
    int64_t cycle;
    int order;  // link, 12 seed, 13 output
    std::array<uint64_t, 3> word;
  };
  std::vector<Item> items;
  std::vector<Item> seed_items;
  std::array<std::vector<DecodedHit>, kStations> broadcast_hits{};
  std::array<int, kStations> broadcast_slot{};
  std::array<bool, kStations> broadcast_pending{};
  Snapshot finished;

  Impl(const Registers& registers, const Tables& table_set) : reg(registers), tables(table_set) {
    for (int s = 0; s < kStations; ++s) store.emplace_back(reg.close);
  }

  int bx(int64_t c) const { return wrap12(c - base); }
  const Outage* outage(int64_t c) const;
  bool configure_or_draining(int64_t x) const;
  int64_t run_start(int64_t x) const;
  void crossing(int64_t c);
  void reset_core();
  void sector_stage(int64_t c);
  void apply_event(int64_t c, const SectorEvent& event, bool configure);
  void start_stage(int64_t c);
  void link_cycle(int64_t cycle);
  void store_cycle(int64_t cycle);
  void framer(int64_t c);
  OutputFrame pin_frame(int64_t y);

  bool capturing_seeds(int64_t c) const { return capture == CaptureState::kActive && c >= z0 && c <= capture_last; }
  bool capturing_hits(int64_t c) const { return capture == CaptureState::kActive && c >= z1 && c <= capture_last; }
  void capture_flush();
  void capture_last_crossing(int64_t c, int status_bit);
  void capture_finish();
  void capture_cut();
};

// ---------------------------------------------------------------------------
// Run states
// ---------------------------------------------------------------------------
bool Board::Impl::configure_or_draining(int64_t x) const {
  bool run = true;
  for (const auto& write : run_writes) {
    if (write.first >= x) break;
    run = write.second;
  }
  return !run;
}

// first crossing of the running state in force in crossing x
int64_t Board::Impl::run_start(int64_t x) const {
  int64_t start = 0;
  for (const auto& write : run_writes) {
    if (write.first >= x) break;
    if (write.second) start = write.first + 1;
  }
  return start;
}

bool Board::configure_state(int64_t x) const {
  bool run = true;
  int64_t written = 0;
  for (const auto& write : impl_->run_writes) {
    if (write.first >= x) break;
    run = write.second;
    written = write.first;
  }
  if (run) return false;
  return x > written + impl_->reg.latency;
}

bool Board::host_run(int64_t x, bool run) {
  if (x < impl_->next_crossing) throw std::runtime_error("host_run: crossing already run");
  if (!impl_->run_writes.empty() && impl_->run_writes.back().first > x)
    throw std::runtime_error("host_run: crossings out of order");
  bool configure = configure_state(x);
  bool draining = impl_->configure_or_draining(x) && !configure;
  if (draining) return false;
  if (!run && !configure) {
    impl_->run_writes.emplace_back(x, false);
    if (impl_->capture != Impl::CaptureState::kIdle) impl_->abort_at = x;
  }
  if (run && configure) impl_->run_writes.emplace_back(x, true);
  return true;
}

bool Board::host_write(int64_t x, const Registers& registers) {
  if (!configure_state(x) || !registers_valid(registers)) return false;
  Registers next = registers;
  next.run = false;
  if (next.close != impl_->reg.close)
    for (int s = 0; s < kStations; ++s) impl_->store[s] = StationStore(next.close);
  impl_->reg = next;
  return true;
}

// ---------------------------------------------------------------------------
// Core reset
// ---------------------------------------------------------------------------
const Board::Impl::Outage* Board::Impl::outage(int64_t c) const {
  for (const Outage& o : outages)
    if (c >= o.from && c < o.to) return &o;
  return nullptr;
}

void Board::Impl::reset_core() {
  uint64_t resets = counters.core_resets + 1;
  counters = Counters();
  counters.core_resets = resets;
  for (auto& link : receiver) link = LinkReceiver();
  sector_receiver = SectorReceiver();
  for (auto& link : pending) link.clear();
  for (int s = 0; s < kStations; ++s) {
    store[s] = StationStore(reg.close);
    ring[s] = HitRing();
    broadcast_hits[s].clear();
    broadcast_pending[s] = false;
  }
  rs_offset = 0;
  rs_seen = false;
  rs_load = kNever;
  rs_pending = false;
  candidates.clear();
  starts.clear();
  outputs.clear();
  idle_tags.clear();
  threads = ThreadAllocator();
}

// ---------------------------------------------------------------------------
// Sector word, seed and flags
// ---------------------------------------------------------------------------
void Board::Impl::sector_stage(int64_t c) {
  SectorEvent event;
  bool configure = false;
  if (replaying) {
    auto found = injected.find(c);
    event.kind = SectorEvent::kIdle;
    if (found != injected.end()) {
      event = found->second;
      injected.erase(found);
    }
  } else {
    auto word = words.find(c);
    bool given = word != words.end();
    bool lost = lost_words.erase(c) > 0;
    if (aligned_again.erase(c) > 0) sector_receiver.align();
    // the expected tag is core-domain state and counts from bx_count
    if (lost || given)
      event = sector_receiver.receive(c - base, !lost, given ? word->second : 0);
    else
      event = sector_receiver.idle(c - base);
    if (given) words.erase(word);
    configure = configure_or_draining(c) || c - run_start(c) < reg.window_offset + 8;
    counters.sector_crc = sector_receiver.crc_errors;
    counters.sector_reserved = sector_receiver.reserved;
    counters.slips = sector_receiver.slips;
    counters.sector_unlocked = sector_receiver.unaligned;
  }

  if (capturing_seeds(c) && event.kind != SectorEvent::kIdle && event.kind != SectorEvent::kNone) {
    int kind = event.kind == SectorEvent::kCandidate ? 0 : (event.kind == SectorEvent::kResync ? 1 : 2);
    uint64_t word = (uint64_t(kCodeSeed) << 32) | (uint64_t(kind) << 30) | (uint64_t(event.tag & 0xFF) << 22);
    if (kind == 0) word |= (uint64_t(event.region & 0xFF) << 14) | (uint64_t(event.curv & 0x3F) << 8);
    seed_items.push_back({2 * (c + kCaptureC), 12, {word, 0, 0}});
  }
  apply_event(c, event, configure);
}

void Board::Impl::apply_event(int64_t c, const SectorEvent& event, bool configure) {
  switch (event.kind) {
    case SectorEvent::kResync:
      // the word reaches the seed manager in A + 3, where the load happens
      rs_pending = true;
      rs_apply = c + kCaptureC;
      rs_next = wrap12(bx(c) + reg.rs_delay);
      ++counters.resyncs;
      idle_tags[c] = event.tag;
      break;
    case SectorEvent::kCandidate:
    case SectorEvent::kReserved:
    case SectorEvent::kCrcError:
    case SectorEvent::kUnaligned: {
      Candidate candidate;
      candidate.event = event;
      candidate.flagged = configure || event.kind != SectorEvent::kCandidate;
      candidate.latency = reg.latency;
      candidate.seed = compute_seed(tables, event.region, event.curv, bx(c), reg.window_offset);
      candidates[c] = candidate;
      if (!candidate.flagged) starts.emplace(c + candidate.latency - kStartOffset, c);
      outputs.emplace(c + candidate.latency, c);
      if (event.kind == SectorEvent::kCandidate) ++counters.candidates;
      break;
    }
    default:
      idle_tags[c] = event.tag;
      break;
  }
  if (event.kind != SectorEvent::kIdle && event.kind != SectorEvent::kNone) counters.capture_words += 1;
}

// ---------------------------------------------------------------------------
// Thread start and finders
// ---------------------------------------------------------------------------
// the thread reads its window with the ring as it stands at the start of S
void Board::Impl::start_stage(int64_t c) {
  auto range = starts.equal_range(c);
  for (auto item = range.first; item != range.second; ++item) {
    int64_t a = item->second;
    Candidate& candidate = candidates.at(a);

    // offset change from N to S, or no command since reset
    int64_t window_start = a - reg.window_offset;
    bool load_now = rs_pending && rs_apply == c;
    if (!rs_seen || rs_load >= window_start || load_now) {
      candidate.flagged = true;
      ++counters.flagged;
      continue;
    }

    candidate.thread = threads.allocate(c);
    if (candidate.thread < 0) {
      ++counters.busy;
      continue;
    }
    candidate.processed = true;
    int last_slot = wrap12(candidate.seed.window + kWindowLen - 1);
    for (int s = 0; s < kStations; ++s) {
      FinderTrace trace;
      std::vector<RingEntry> window = ring[s].read(ring[s].start_address(candidate.seed.window), last_slot);
      candidate.segment[s] = find_segment(window, candidate.seed.window, candidate.seed.station[s],
                                          station_tables(tables, s), reg.max_remove, &trace);
      counters.window_overflow[s] += trace.window_overflow;
      counters.road_overflow[s] += trace.road_overflow;
    }
  }
  starts.erase(range.first, range.second);
}

// ---------------------------------------------------------------------------
// Link receivers, one core cycle
// ---------------------------------------------------------------------------
void Board::Impl::link_cycle(int64_t cycle) {
  for (int link = 0; link < kLinks; ++link) {
    auto& queue = received[link];
    while (!queue.empty() && queue.front().cycle0 <= cycle) {
      Received item = queue.front();
      queue.pop_front();
      LinkReceiver& rx = receiver[link];
      LinkReceiver::Result result = rx.frame(item.frame);
      counters.header_errors[link] = rx.header_errors;
      counters.crc_errors[link] = rx.crc_errors;
      counters.type_errors[link] = rx.type_errors;
      counters.locks[link] = rx.locks;
      counters.lock_losses[link] = rx.lock_losses;
      counters.hits[link] = rx.hits;
      if (result.hit) pending[link].push_back({item.cycle0 + kHitDelay, false, result.word, 0});
    }
  }
}

// ---------------------------------------------------------------------------
// Calibration and station stores, one core cycle
// ---------------------------------------------------------------------------
void Board::Impl::store_cycle(int64_t cycle) {
  int64_t c = cycle / 2;
  int local = bx(c);
  for (int s = 0; s < kStations; ++s) {
    std::array<DecodedHit, kLinksPerStation> hits{};
    std::array<const DecodedHit*, kLinksPerStation> presented{};
    for (int k = 0; k < kLinksPerStation; ++k) {
      int link = s * kLinksPerStation + k;
      auto& queue = pending[link];
      if (queue.empty() || queue.front().cycle != cycle) continue;
      Pending item = queue.front();
      queue.pop_front();
      if (!queue.empty() && queue.front().cycle == cycle)
        throw std::runtime_error("link " + std::to_string(link) + ": two hits in one core cycle");

      HitWord word = HitWord::unpack(item.word);
      if (item.relative) word.le_bx = wrap12(local - item.rel - reg.link_offset[link] - rs_offset);
      uint32_t hit_word = word.pack();
      int offset = reg.link_offset[link] + rs_offset;
      if (!calibrate(tables.tubemap[link][word.tube], hit_word, k, offset, &hits[k])) {
        ++counters.absent_tubes[link];
        continue;
      }
      presented[k] = &hits[k];

      // capture word of an accepted hit, rel = a - (le_bx + offset)
      if (capturing_hits(c) && accept_rule(local, hits[k].slot, reg.close) == Accept::kStore) {
        int64_t rel = sign_extend(static_cast<uint64_t>(wrap12(local - (word.le_bx + offset))), 12);
        if (rel < -64 || rel > 63) throw std::runtime_error("capture: rel outside 7 bits");
        uint64_t capture_word = (uint64_t(link) << 32) | (uint64_t(word.tube) << 23) |
                                (uint64_t(rel & 0x7F) << 16) | (uint64_t(word.le_fine) << 11) |
                                (uint64_t(word.width) << 5);
        items.push_back({cycle, link, {capture_word, 0, 0}});
      }
    }
    StationStore& station = store[s];
    uint64_t accepted = station.accepted;
    station.cycle(local, presented);
    counters.capture_words += station.accepted - accepted;
    counters.late[s] = station.late;
    counters.early[s] = station.early;
    counters.slot_overflow[s] = station.overflow;
    counters.stored[s] = station.stored;
    counters.accepted[s] = station.accepted;
    counters.queue_overflow[s] = station.queue_overflow;
    counters.late_at_write[s] = station.late_at_write;
  }
}

// ---------------------------------------------------------------------------
// Output framer, crossing c builds the frame of pin crossing c + 3
// ---------------------------------------------------------------------------
void Board::Impl::framer(int64_t c) {
  int64_t y = c + kFramerF;
  OutputFrame frame;

  // the later capture crossing wins when two frames meet
  auto range = outputs.equal_range(y);
  int64_t chosen = kNever;
  for (auto item = range.first; item != range.second; ++item) chosen = std::max(chosen, item->second);
  for (auto item = range.first; item != range.second; ++item) {
    if (item->second != chosen) {
      ++counters.latency_loss;
      candidates.erase(item->second);
    }
  }
  outputs.erase(range.first, range.second);

  if (chosen != kNever) {
    const Candidate& candidate = candidates.at(chosen);
    frame.valid = true;
    frame.processed = candidate.processed;
    frame.tag = static_cast<uint8_t>(candidate.event.tag);
    if (candidate.processed) frame.segment = candidate.segment;
    if (!candidate.processed) ++counters.unprocessed;
    counters.capture_words += 3;
    if (capturing_hits(c)) {
      std::array<uint64_t, 3> words{};
      for (int s = 0; s < kStations; ++s)
        words[s] = (uint64_t(kCodeOutput) << 32) | (uint64_t(s) << 30) | frame.segment[s].pack();
      words[0] |= uint64_t(frame.processed) << 29;
      words[1] |= uint64_t(frame.tag) << 22;
      items.push_back({2 * c + 1, 13, words});
    }
    candidates.erase(chosen);
  } else {
    int64_t a = y - reg.latency;
    auto tag = idle_tags.find(a);
    if (tag != idle_tags.end()) frame.tag = static_cast<uint8_t>(tag->second);
  }
  idle_tags.erase(idle_tags.begin(), idle_tags.lower_bound(y - 2 * 64));
  framed.emplace_back(y, frame);
}

// ---------------------------------------------------------------------------
// Capture stream
// ---------------------------------------------------------------------------
// timed words in cycle order, hits by link, seed, output; a marker first
// when more than 31 cycles passed since the previous timed word
void Board::Impl::capture_flush() {
  std::stable_sort(items.begin(), items.end(),
                   [](const Item& a, const Item& b) { return a.cycle != b.cycle ? a.cycle < b.cycle : a.order < b.order; });
  for (Item& item : items) {
    int64_t delta = item.cycle - last_timed;
    if (delta > 31) {
      int64_t c = item.cycle / 2;
      stream.push_back((uint64_t(kCodeMarker) << 32) | (uint64_t(bx(c)) << 1) | uint64_t(item.cycle & 1));
      delta = 0;
    }
    last_timed = item.cycle;
    if (item.order == 13) {
      item.word[0] |= uint64_t(delta) << 22;
      for (uint64_t word : item.word) stream.push_back(word);
    } else {
      stream.push_back(item.word[0] | uint64_t(delta));
    }
  }
  items.clear();

  // capture stops short of the header in the circular memory
  if (capture != CaptureState::kIdle && stream.size() + kHeaderWords > 2 * (uint64_t(1) << 20))
    throw std::runtime_error("capture: memory full");
}

// Hit and output capture end with crossing c. The seed manager sees the
// seeds of the last four crossings in the four crossings after it.
void Board::Impl::capture_last_crossing(int64_t c, int status_bit) {
  capture_last = std::min(capture_last, c);
  capture_status |= status_bit;
  tail_end = capture_last + kCaptureC;
  capture = CaptureState::kTail;
}

void Board::Impl::capture_finish() {
  capture_flush();
  header[3] |= (uint64_t(capture_status & 31) << 12) | uint64_t(bx(capture_last));
  header[4] |= stream.size() & 0x1FFFFF;
  finished = Snapshot();
  finished.words.assign(header.begin(), header.end());
  finished.words.insert(finished.words.end(), stream.begin(), stream.end());
  finished.base = z0;
  finished.decode();
  stream.clear();
  capture = CaptureState::kIdle;
}

// A core or SRAM reset before words 3 and 4 are written: the header stays
// as written at Z1 (zero words when Z1 has not come), seeds not yet seen
// are dropped, and the board's memory holds the start of the stream.
void Board::Impl::capture_cut() {
  finished = Snapshot();
  if (capture != CaptureState::kArmed) {
    if (header_at_z1)
      finished.words.assign(header.begin(), header.end());
    else
      finished.words.assign(kHeaderWords, 0);
    finished.words.insert(finished.words.end(), stream.begin(), stream.end());
    finished.base = z0;
  }
  items.clear();
  seed_items.clear();
  stream.clear();
  capture = CaptureState::kIdle;
}

// ---------------------------------------------------------------------------
// One crossing
// ---------------------------------------------------------------------------
OutputFrame Board::Impl::pin_frame(int64_t y) {
  for (auto item = framed.begin(); item != framed.end(); ++item)
    if (item->first == y) {
      OutputFrame frame = item->second;
      framed.erase(item);
      return frame;
    }
  return OutputFrame();  // no frame from the core: idle with tag 0
}

void Board::Impl::crossing(int64_t c) {
  const Outage* held = outage(c);
  // a capture armed for a later Z0 was started after the reset
  bool cut = capture != CaptureState::kIdle && !(capture == CaptureState::kArmed && z0 > c);
  if (held && c == held->from) {
    if (cut) capture_cut();
    reset_core();
  }
  if (held) {
    // the expected tag is held in reset with the core domain, the word is lost
    auto word = words.find(c);
    if (word != words.end()) words.erase(word);
    for (auto& link : received)
      while (!link.empty() && link.front().cycle0 <= 2 * c + 1) link.pop_front();
    if (c + 1 == held->to) base = c + 1;
    return;
  }

  if (cut && capture != CaptureState::kIdle && sram_resets.count(c)) capture_cut();

  // capture start and header words 0 to 2
  if (capture == CaptureState::kArmed && c == z0) {
    capture = CaptureState::kActive;
    header_at_z1 = false;
    last_timed = 2 * c;
    stream.clear();
    items.clear();
    seed_items.clear();
    capture_status = 0;
    for (int k = 0; k < kHeaderWords; ++k) header[k] = (uint64_t(kCodeHeader) << 32) | (uint64_t(k) << 28);
    int since = rs_seen && c - rs_load < 127 ? static_cast<int>(c - rs_load) : 127;
    header[0] |= (uint64_t(bx(z0)) << 16) | uint64_t(bx(z1));
    header[1] |= (uint64_t(rs_offset) << 16) |
                (uint64_t(rs_seen) << 15) | (uint64_t(since) << 8);
  }
  if (capture == CaptureState::kActive && c == z1) {
    std::array<int, kThreads> occupancy = threads.remaining(c);
    uint64_t packed = 0;
    for (int t = 0; t < kThreads; ++t) packed |= uint64_t(occupancy[t] & 31) << (5 * t);
    header[2] |= packed;
    header_at_z1 = true;
  }
  if (capture == CaptureState::kActive && c == abort_at) capture_last_crossing(c - 1, 4);

  sector_stage(c);
  start_stage(c);

  // slot close and broadcast
  int local = bx(c);
  // a slot closed in crossing c is broadcast to the rings in c + 1
  for (int s = 0; s < kStations; ++s) {
    if (broadcast_pending[s]) ring[s].append(broadcast_slot[s], broadcast_hits[s]);
    broadcast_hits[s] = store[s].close_slot(local);
    broadcast_slot[s] = wrap12(local - reg.close);
    broadcast_pending[s] = true;
  }

  for (int64_t cycle = 2 * c; cycle <= 2 * c + 1; ++cycle) {
    link_cycle(cycle);
    store_cycle(cycle);
  }

  // offset load at the end of the crossing
  if (rs_pending && c == rs_apply) {
    rs_offset = rs_next;
    rs_pending = false;
    rs_seen = true;
    rs_load = c;
  }

  framer(c);
  if (capture == CaptureState::kActive || capture == CaptureState::kTail) {
    // seed words are written when the seed manager sees them, in A + 3
    for (auto item = seed_items.begin(); item != seed_items.end();) {
      if (item->cycle <= 2 * c + 1) {
        items.push_back(*item);
        item = seed_items.erase(item);
      } else {
        ++item;
      }
    }
    capture_flush();
    if (capture == CaptureState::kActive && c == capture_last)
      capture_last_crossing(c, c == z1 + reg.capture_crossings - 1 ? 1 : 0);
    if (capture == CaptureState::kTail && c == tail_end) capture_finish();
  }
}

// ---------------------------------------------------------------------------
// Public interface
// ---------------------------------------------------------------------------
Board::Board(const Registers& registers, const Tables& tables) : impl_(new Impl(registers, tables)) {}

Board::~Board() { delete impl_; }

void Board::link_frame(int link, int64_t cycle0, uint64_t frame34) {
  if (link < 0 || link >= kLinks) throw std::runtime_error("link_frame: no such link");
  if (cycle0 < 2 * impl_->next_crossing)
    throw std::runtime_error("link_frame: cycle " + std::to_string(cycle0) + " already run");
  auto& queue = impl_->received[link];
  if (!queue.empty() && queue.back().cycle0 >= cycle0) throw std::runtime_error("link_frame: frames out of order");
  queue.push_back({cycle0, frame34});
}

void Board::sector(int64_t x, uint32_t word) {
  if (x < impl_->next_crossing) throw std::runtime_error("sector: crossing already run");
  impl_->words[x] = word;
}

void Board::sector_lost(int64_t x) {
  if (x < impl_->next_crossing) throw std::runtime_error("sector_lost: crossing already run");
  impl_->lost_words.insert(x);
}

void Board::sector_aligned(int64_t x) {
  if (x < impl_->next_crossing) throw std::runtime_error("sector_aligned: crossing already run");
  impl_->aligned_again.insert(x);
}

std::vector<std::pair<int64_t, OutputFrame>> Board::run_until(int64_t x) {
  Impl& impl = *impl_;
  while (impl.next_crossing <= x) {
    int64_t c = impl.next_crossing++;
    if (c == impl.first_crossing)
      for (int64_t y = c; y < c + kFramerF; ++y) impl.framed.emplace_back(y, OutputFrame());
    impl.crossing(c);
    const Impl::Outage* held = impl.outage(c);
    OutputFrame frame = impl.pin_frame(c);
    if (!held || !held->clock) impl.ready.emplace_back(c, frame);
  }
  std::vector<std::pair<int64_t, OutputFrame>> result;
  result.swap(impl.ready);
  return result;
}

const Counters& Board::counters() const { return impl_->counters; }

Registers& Board::registers() { return impl_->reg; }

void Board::core_reset(int64_t x, int crossings) {
  if (x < impl_->next_crossing) throw std::runtime_error("core_reset: crossing already run");
  if (crossings < 1) throw std::runtime_error("core_reset: at least one crossing");
  impl_->outages.push_back({x, x + crossings, false});
}

void Board::sram_reset(int64_t x) {
  if (x < impl_->next_crossing) throw std::runtime_error("sram_reset: crossing already run");
  impl_->sram_resets.insert(x);
}

void Board::clock_loss(int64_t x, int crossings) {
  if (x < impl_->next_crossing) throw std::runtime_error("clock_loss: crossing already run");
  if (crossings < 1) throw std::runtime_error("clock_loss: at least one crossing");
  impl_->outages.push_back({x, x + crossings, true});
}

// ---------------------------------------------------------------------------
// Snapshot capture and replay
// ---------------------------------------------------------------------------
bool Board::capture_start(int64_t x) {
  Impl& impl = *impl_;
  if (x < impl.next_crossing) throw std::runtime_error("capture_start: crossing already run");
  if (impl.capture != Impl::CaptureState::kIdle) return false;
  if (impl.configure_or_draining(x) || x - impl.run_start(x) < kCaptureStartGuard) return false;
  impl.capture = Impl::CaptureState::kArmed;
  impl.z0 = x;
  impl.z1 = x + impl.reg.latency - kStartOffset;
  impl.capture_last = impl.z1 + impl.reg.capture_crossings - 1;
  impl.abort_at = kNever;
  return true;
}

Snapshot Board::capture_stop(int64_t x) {
  Impl& impl = *impl_;
  if (impl.capture == Impl::CaptureState::kArmed && x < impl.z0) {
    impl.capture = Impl::CaptureState::kIdle;
    impl.finished = Snapshot();
  } else if (impl.capture == Impl::CaptureState::kActive && x < impl.next_crossing) {
    impl.capture_last_crossing(impl.next_crossing - 1, 0);
  } else if (impl.capture != Impl::CaptureState::kIdle && impl.capture != Impl::CaptureState::kTail) {
    impl.capture_last = std::min(impl.capture_last, x);
  }

  // frames of the crossings run here are returned by the next run_until
  int64_t until = x + kCaptureC;
  if (impl.capture == Impl::CaptureState::kTail) until = std::max(until, impl.tail_end);
  std::vector<std::pair<int64_t, OutputFrame>> frames = run_until(until);
  impl.ready.insert(impl.ready.begin(), frames.begin(), frames.end());
  return impl.finished;
}

std::vector<std::pair<int64_t, OutputFrame>> Board::replay(const Snapshot& snapshot, const Registers& registers,
                                                          const Tables& tables, int* mismatches, bool preload,
                                                          int* compared_count) {
  Decoded record;
  std::string error;
  if (!decode_words(snapshot.words, &record, &error)) throw std::runtime_error("replay: " + error);

  // recorded crossing r runs as replay crossing r + shift
  const int64_t shift = kReplayShift;
  int64_t z0 = record.z0, z1 = record.z1_cycle_crossing(), last = record.last_crossing();
  Board board(registers, tables);
  Impl& impl = *board.impl_;
  impl.replaying = true;
  impl.next_crossing = impl.first_crossing = z0 + shift;
  impl.rs_offset = wrap12(record.rs_offset + shift);
  impl.rs_seen = record.rs_seen;
  impl.rs_load = record.rs_seen && record.rs_since < 127 ? z0 + shift - record.rs_since : kNever;
  if (preload) impl.threads.preload(record.occupancy, z1 + shift);

  for (const Decoded::Seed& seed : record.seeds) {
    int64_t a = seed.cycle / 2 - kCaptureC;
    if (!preload && a < z1) continue;
    SectorEvent event;
    event.kind = seed.kind == 0 ? SectorEvent::kCandidate
                                : (seed.kind == 1 ? SectorEvent::kResync : SectorEvent::kCrcError);
    event.tag = seed.tag;
    event.region = seed.region;
    event.curv = seed.curv;
    impl.injected[a + shift] = event;
  }
  for (const Decoded::Hit& hit : record.hits) {
    HitWord word;
    word.tube = hit.tube;
    word.le_fine = hit.le_fine;
    word.width = hit.width;
    impl.pending[hit.link].push_back({hit.cycle + 2 * shift, true, word.pack(), hit.rel});
  }

  std::map<int64_t, OutputFrame> replayed;
  for (auto& frame : board.run_until(last + shift)) replayed[frame.first - shift] = frame.second;

  // candidates whose window and output lie wholly inside the snapshot
  std::map<int64_t, OutputFrame> recorded;
  for (const Decoded::Output& output : record.outputs) recorded[output.cycle / 2 + kFramerF] = output.frame;
  std::vector<std::pair<int64_t, OutputFrame>> result;
  int count = 0, differ = 0;
  for (const Decoded::Seed& seed : record.seeds) {
    int64_t a = seed.cycle / 2 - kCaptureC;
    if (seed.kind == 1 || a - registers.window_offset < z1 + kCompareMargin || a + registers.latency > last) continue;
    int64_t y = a + registers.latency;
    ++count;
    auto live = recorded.find(y);
    auto again = replayed.find(y);
    if (live == recorded.end() || again == replayed.end() || !(live->second == again->second)) ++differ;
    if (again != replayed.end()) result.emplace_back(snapshot.base + (y - z0), again->second);
  }
  if (mismatches) *mismatches = differ;
  if (compared_count) *compared_count = count;
  return result;
}

}  // namespace sf
