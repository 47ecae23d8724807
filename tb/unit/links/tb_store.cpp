// ============================================================================
// tb_store.cpp
// Station store against the reference model
// ============================================================================
#include <cstdio>
#include <map>
#include <random>
#include <vector>

#include "Vsf_store.h"
#include "sf_model.hpp"
#include "verilated.h"

namespace {

int passed = 0;
int failed = 0;

void check(const char* name, bool ok) {
  std::printf("%s: %s\n", ok ? "PASS" : "FAIL", name);
  (ok ? passed : failed)++;
}

uint64_t pack_hit(const sf::DecodedHit& hit) { return hit.pack(); }

// ----------------------------------------------------------------------------
// One run at a CLOSE value
// ----------------------------------------------------------------------------
struct Result {
  uint64_t slots = 0, entries = 0, mismatches = 0, missing_starts = 0;
  bool counters_ok = false;
  uint64_t overflow = 0, late = 0, early = 0, late_at_write = 0, queue_overflow = 0;
};

// spacing is the least number of cycles between two hits of a link, and
// reset_cycle a cycle at which a core reset of 3 cycles starts (-1 none)
Result run(int close, int crossings, unsigned seed, double rate, int spacing = 8,
           int64_t reset_cycle = -1) {
  VerilatedContext context;
  Vsf_store store(&context);
  sf::StationStore model(close);
  std::mt19937 random(seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);

  std::map<int64_t, std::vector<uint64_t>> expected;  // by close crossing
  std::vector<uint64_t> seen;
  int64_t seen_slot = -1;
  Result result;
  std::array<int64_t, 4> last_hit{-100, -100, -100, -100};
  int burst_slot = -1;

  store.close_delay = close;
  store.counter_clear = 0;
  store.reset = 1;
  store.clk = 0;
  store.eval();
  for (int i = 0; i < 4; ++i) {
    store.clk = 1;
    store.eval();
    store.clk = 0;
    store.eval();
  }
  store.reset = 0;

  auto compare_slot = [&]() {
    if (seen_slot < 0) return;
    ++result.slots;
    auto found = expected.find(seen_slot);
    std::vector<uint64_t> want;
    if (found != expected.end()) want = found->second;
    if (want != seen) {
      if (result.mismatches < 5)
        std::printf("  slot close crossing %lld: %zu entries, model %zu\n",
                    static_cast<long long>(seen_slot), seen.size(), want.size());
      ++result.mismatches;
    }
    result.entries += seen.size();
    expected.erase(seen_slot);
  };

  const int64_t quiet_from = 2LL * crossings - 8;
  for (int64_t cycle = 0; cycle < 2LL * crossings; ++cycle) {
    int64_t bx = cycle / 2;
    int phase = static_cast<int>(cycle % 2);
    store.bx_count = bx % 4096;
    store.bx_phase = phase;

    // reset in mid-traffic, the model starts again and the slot in flight
    // is not compared
    bool in_reset = reset_cycle >= 0 && cycle >= reset_cycle && cycle < reset_cycle + 3;
    store.reset = in_reset;
    if (in_reset && cycle == reset_cycle) {
      model = sf::StationStore(close);
      expected.clear();
      seen.clear();
      seen_slot = -1;
    }

    // model: close at the start of the crossing, then the cycle
    if (phase == 0) {
      std::vector<uint64_t> hits;
      for (const sf::DecodedHit& hit : model.close_slot(static_cast<int>(bx % 4096)))
        hits.push_back(sf::RingEntry::from_hit(hit).pack());
      expected[bx] = hits;
    }

    // stimulus: hits at most one per link every 8 cycles, with bursts
    // into one slot to reach its depth
    std::array<sf::DecodedHit, 4> hits{};
    std::array<const sf::DecodedHit*, 4> presented{};
    if (unit(random) < 0.01) burst_slot = static_cast<int>((bx + 6) % 4096);
    if (unit(random) < 0.02) burst_slot = -1;
    uint8_t valid = 0;
    for (int k = 0; k < 4; ++k) {
      if (cycle - last_hit[k] < spacing || unit(random) > rate || cycle >= quiet_from || in_reset)
        continue;
      last_hit[k] = cycle;
      sf::DecodedHit& hit = hits[k];
      hit.chamber = k;
      hit.layer = static_cast<int>(random() % 8);
      hit.y = random() & 0x7FFFF;
      int back = static_cast<int>(random() % (close + 16)) - 10;
      hit.slot = burst_slot >= 0 ? burst_slot : static_cast<int>(((bx - back) % 4096 + 4096) % 4096);
      hit.fine = static_cast<int>(random() % 32);
      presented[k] = &hits[k];
      valid |= 1 << k;
      store.hit[k] = pack_hit(hit);
    }
    store.hit_valid = valid;
    model.cycle(static_cast<int>(bx % 4096), presented);

    store.clk = 1;
    store.eval();

    // bus as seen on this edge, driven in the cycle that just ended
    store.clk = 0;
    store.eval();
    if (store.bcast_slot_start) {
      compare_slot();
      seen.clear();
      // slot s closes in crossing s + CLOSE and leaves in the next one,
      // whose first cycle follows this edge
      seen_slot = bx;
      if (((bx - close) % 4096 + 4096) % 4096 != store.bcast_slot) ++result.missing_starts;
    }
    if (store.bcast_slot_start || seen_slot >= 0) {
      for (int b = 0; b < 4; ++b)
        if (store.bcast_valid & (1 << b)) seen.push_back(store.bcast_entry[b]);
    }
  }

  result.overflow = model.overflow;
  result.late = model.late;
  result.early = model.early;
  result.late_at_write = model.late_at_write;
  result.queue_overflow = model.queue_overflow;
  result.counters_ok = store.count_overflow == model.overflow && store.count_late == model.late &&
                       store.count_early == model.early &&
                       store.count_late_at_write == model.late_at_write &&
                       store.count_queue_overflow == model.queue_overflow &&
                       store.count_stored == model.stored;
  if (!result.counters_ok)
    std::printf("  counters rtl/model: stored %u/%llu late %u/%llu early %u/%llu overflow %u/%llu\n",
                store.count_stored, static_cast<unsigned long long>(model.stored), store.count_late,
                static_cast<unsigned long long>(model.late), store.count_early,
                static_cast<unsigned long long>(model.early), store.count_overflow,
                static_cast<unsigned long long>(model.overflow));
  return result;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);

  for (int close : {32, 8, 54}) {
    Result result = run(close, 20000, 11u + close, 0.12);
    char name[160];
    std::snprintf(name, sizeof name, "CLOSE %d: %llu slots, %llu entries broadcast as the model", close,
                  static_cast<unsigned long long>(result.slots),
                  static_cast<unsigned long long>(result.entries));
    check(name, result.mismatches == 0 && result.slots >= 19990 && result.entries > 1000);
    std::snprintf(name, sizeof name, "CLOSE %d: every slot start in its crossing", close);
    check(name, result.missing_starts == 0);
    std::snprintf(name, sizeof name,
                  "CLOSE %d: counters as the model (late %llu, early %llu, overflow %llu, late at write %llu)",
                  close, static_cast<unsigned long long>(result.late),
                  static_cast<unsigned long long>(result.early),
                  static_cast<unsigned long long>(result.overflow),
                  static_cast<unsigned long long>(result.late_at_write));
    check(name, result.counters_ok && result.late > 0 && result.early > 0 && result.overflow > 0);
  }

  // every link up to one hit a cycle, so the queues fill and overflow, with
  // a reset in mid-traffic that must empty every slot
  for (int close : {32, 54}) {
    Result result = run(close, 20000, 101u + close, 0.3, 1, 2 * 9001 + 1);
    char name[200];
    std::snprintf(name, sizeof name,
                  "CLOSE %d, dense, reset at crossing 9001: %llu slots, %llu entries as the model", close,
                  static_cast<unsigned long long>(result.slots),
                  static_cast<unsigned long long>(result.entries));
    check(name, result.mismatches == 0 && result.slots >= 19980 && result.entries > 1000);
    std::snprintf(name, sizeof name, "CLOSE %d, dense: every slot start in its crossing", close);
    check(name, result.missing_starts == 0);
    std::snprintf(name, sizeof name,
                  "CLOSE %d, dense: counters as the model after the reset (queue overflow %llu, "
                  "overflow %llu, late at write %llu)",
                  close, static_cast<unsigned long long>(result.queue_overflow),
                  static_cast<unsigned long long>(result.overflow),
                  static_cast<unsigned long long>(result.late_at_write));
    check(name, result.counters_ok && result.queue_overflow > 0 && result.overflow > 0 &&
                    result.late_at_write > 0);
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
