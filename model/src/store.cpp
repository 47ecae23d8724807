// ============================================================================
// store.cpp
// Calibration, station store, hit ring and threads
// ============================================================================
#include "sf_model.hpp"

namespace sf {

// ---------------------------------------------------------------------------
// Registers
// ---------------------------------------------------------------------------
bool registers_valid(const Registers& r, std::string* reason) {
  auto fail = [&](const char* text) {
    if (reason) *reason = text;
    return false;
  };
  if (r.latency < 41 || r.latency > 60) return fail("LATENCY outside 41 to 60");
  if (r.window_offset < 0 || r.window_offset > 63) return fail("WINDOW_OFS outside 0 to 63");
  if (r.close < 0 || r.close > 63) return fail("CLOSE outside 0 to 63");
  if (r.max_remove < 0 || r.max_remove > 2) return fail("MAX_REMOVE outside 0 to 2");
  if (r.close > r.window_offset + r.latency - 68) return fail("CLOSE above K + L - 68");
  if (r.window_offset + r.latency - r.close > 99) return fail("K + L - CLOSE above 99");
  if (r.close > 54) return fail("CLOSE above 54");
  if (r.rs_delay < 0 || r.rs_delay > 4095) return fail("RS_DELAY outside 12 bits");
  for (int offset : r.link_offset)
    if (offset < 0 || offset > 4095) return fail("LINK_OFFSET outside 12 bits");
  if (r.train_len < 0 || r.train_len > 127) return fail("TRAIN_LEN outside 0 to 127");
  if (r.capture_crossings < 1 || r.capture_crossings > 1048575) return fail("CAPTURE_CROSSINGS outside 20 bits");
  return true;
}

// ---------------------------------------------------------------------------
// Calibration
// ---------------------------------------------------------------------------
bool calibrate(uint32_t tubemap_entry, uint32_t hit_word, int chamber, int offset, DecodedHit* hit) {
  if (!(tubemap_entry >> 31)) return false;
  HitWord word = HitWord::unpack(hit_word);
  int t0 = tubemap_entry & 0x1FF;
  int tc = (((word.le_bx << 5) | word.le_fine) - t0) & 0x1FFFF;
  hit->chamber = chamber & 3;
  hit->layer = (tubemap_entry >> 28) & 7;
  hit->y = (tubemap_entry >> 9) & 0x7FFFF;
  hit->slot = wrap12((tc >> 5) + offset);
  hit->fine = tc & 0x1F;
  return true;
}

// ---------------------------------------------------------------------------
// Station store
// ---------------------------------------------------------------------------
Accept accept_rule(int arrival_crossing, int slot, int close) {
  int64_t d = sign_extend(static_cast<uint64_t>(wrap12(arrival_crossing - slot)), 12);
  if (d < -kEarlyLimit) return Accept::kEarly;
  if (d >= close) return Accept::kLate;
  return Accept::kStore;
}

std::vector<DecodedHit> StationStore::close_slot(int bx) {
  int slot = wrap12(bx - close_);
  Slot& entry = slots_[slot % kStoreSlots];
  std::vector<DecodedHit> hits;
  if (entry.slot == slot) hits.swap(entry.hits);
  entry.slot = -1;
  entry.hits.clear();
  return hits;
}

void StationStore::cycle(int bx, const std::array<const DecodedHit*, kLinksPerStation>& presented) {
  // accept rule at presentation
  for (int k = 0; k < kLinksPerStation; ++k) {
    if (!presented[k]) continue;
    Accept verdict = accept_rule(bx, presented[k]->slot, close_);
    if (verdict == Accept::kLate) {
      ++late;
    } else if (verdict == Accept::kEarly) {
      ++early;
    } else if (static_cast<int>(queue_[k].size()) >= kQueueDepth) {
      ++queue_overflow;
    } else {
      ++accepted;
      queue_[k].push_back(*presented[k]);
    }
  }

  // one write, lower link first
  for (int k = 0; k < kLinksPerStation; ++k) {
    if (queue_[k].empty()) continue;
    DecodedHit hit = queue_[k].front();
    queue_[k].pop_front();
    int64_t d = sign_extend(static_cast<uint64_t>(wrap12(bx - hit.slot)), 12);
    Slot& entry = slots_[hit.slot % kStoreSlots];
    if (d >= close_) {
      ++late;
      ++late_at_write;
    } else if (entry.slot == hit.slot && static_cast<int>(entry.hits.size()) >= kSlotDepth) {
      ++overflow;
    } else {
      if (entry.slot != hit.slot) {
        entry.slot = hit.slot;
        entry.hits.clear();
      }
      entry.hits.push_back(hit);
      ++stored;
    }
    break;
  }
}

int StationStore::queued(int chamber) const { return static_cast<int>(queue_[chamber].size()); }

// ---------------------------------------------------------------------------
// Hit ring
// ---------------------------------------------------------------------------
void HitRing::append(int slot, const std::vector<DecodedHit>& hits) {
  int index = slot % kStoreSlots;
  start_[index] = write_;
  count_[index] = static_cast<int>(hits.size());
  slot_of_[index] = slot + 1;  // 0 marks an index entry never written
  for (const DecodedHit& hit : hits) {
    entries_[write_] = RingEntry::from_hit(hit).pack();
    write_ = (write_ + 1) % kRingEntries;
  }
}

std::vector<RingEntry> HitRing::window(int first_slot) const {
  std::vector<RingEntry> result;
  for (int k = 0; k < kWindowLen; ++k) {
    int slot = wrap12(first_slot + k);
    int index = slot % kStoreSlots;
    if (slot_of_[index] != slot + 1) continue;
    for (int i = 0; i < count_[index]; ++i)
      result.push_back(RingEntry::unpack(entries_[(start_[index] + i) % kRingEntries]));
  }
  return result;
}

int HitRing::start_address(int slot) const {
  int index = slot % kStoreSlots;
  return slot_of_[index] == slot + 1 ? start_[index] : -1;
}

std::vector<RingEntry> HitRing::read(int address, int last_slot) const {
  std::vector<RingEntry> result;
  int index = last_slot % kStoreSlots;
  if (address < 0 || slot_of_[index] != last_slot + 1) return result;
  int end = (start_[index] + count_[index]) % kRingEntries;
  for (int a = address; a != end; a = (a + 1) % kRingEntries) result.push_back(RingEntry::unpack(entries_[a]));
  return result;
}

// ---------------------------------------------------------------------------
// Thread allocation
// ---------------------------------------------------------------------------
int ThreadAllocator::allocate(int64_t start) {
  for (int t = 0; t < kThreads; ++t) {
    if (busy_until_[t] < start) {
      busy_until_[t] = start + kThreadT - 1;
      return t;
    }
  }
  return -1;
}

std::array<int, kThreads> ThreadAllocator::remaining(int64_t crossing) const {
  std::array<int, kThreads> result{};
  for (int t = 0; t < kThreads; ++t) {
    int64_t left = busy_until_[t] - crossing + 1;
    result[t] = left > 0 ? static_cast<int>(left) : 0;
  }
  return result;
}

void ThreadAllocator::preload(const std::array<int, kThreads>& remaining, int64_t crossing) {
  for (int t = 0; t < kThreads; ++t) busy_until_[t] = crossing + remaining[t] - 1;
}

// ---------------------------------------------------------------------------
// Sector receiver
// ---------------------------------------------------------------------------
int SectorReceiver::expected_tag(int64_t bx) const {
  if (!seen_) return static_cast<int>(((bx % 256) + 256) % 256);
  return static_cast<int>(((last_tag_ + (bx - last_bx_)) % 256 + 256) % 256);
}

SectorEvent SectorReceiver::idle(int64_t bx) {
  if (lost_) return receive(bx, false, 0);
  crc_run_ = 0;
  SectorEvent event;
  event.kind = SectorEvent::kIdle;
  event.tag = expected_tag(bx);
  return event;
}

void SectorReceiver::align() {
  lost_ = false;
  crc_run_ = 0;
}

SectorEvent SectorReceiver::receive(int64_t bx, bool present, uint32_t word) {
  SectorEvent event;
  int expected = expected_tag(bx);
  event.tag = expected;
  if (!present || lost_) {
    ++unaligned;
    event.kind = SectorEvent::kUnaligned;
    return event;
  }

  SectorWord sector = SectorWord::unpack(word);
  if (!sector.crc_ok()) {
    ++crc_errors;
    if (++crc_run_ == kSectorLossRun) lost_ = true;
    event.kind = SectorEvent::kCrcError;
    return event;
  }

  crc_run_ = 0;

  if (sector.tag != expected) {
    ++slips;
    event.slip = true;
  }
  seen_ = true;
  last_tag_ = sector.tag;
  last_bx_ = bx;
  switch (sector.type) {
    case kSectorIdle:
      event.kind = SectorEvent::kIdle;
      break;
    case kSectorCandidate:
      event.kind = SectorEvent::kCandidate;
      event.tag = sector.tag;
      event.region = sector.region;
      event.curv = sector.curv;
      break;
    case kSectorResync:
      event.kind = SectorEvent::kResync;
      break;
    default:
      ++reserved;
      event.kind = SectorEvent::kReserved;
      event.tag = sector.tag;
      break;
  }
  return event;
}

}  // namespace sf
