// ============================================================================
// seed_test.cpp
// Seed manager against the reference model
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vsf_seed.h"
#include "sf_model.hpp"
#include "verilated.h"

namespace {

// ----------------------------------------------------------------------------
// Results
// ----------------------------------------------------------------------------
int passed = 0;
int failed = 0;
int reported = 0;

void check(bool good, const std::string& what) {
  if (good) {
    ++passed;
    return;
  }
  ++failed;
  if (reported++ < 20) std::printf("FAIL %s\n", what.c_str());
}

uint64_t bits(const VlWide<5>& wide, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    value |= static_cast<uint64_t>((wide[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

int64_t signed_bits(uint64_t value, int width) {
  return static_cast<int64_t>(sf::sign_extend(static_cast<int64_t>(value), width));
}

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
struct Scenario {
  std::string name;
  int latency;
  int window_offset;
  int crossings;
  double candidate_rate;
  double resync_rate;
  double error_rate;
  unsigned seed;
  bool table_write;
  int latency_change;  // new latency from the middle of the run, 0 for none
};

struct Candidate {
  sf::SectorEvent event;
  int64_t capture = 0;
  int latency = 0;
  bool flagged = false;
  int thread = -1;
};

void clock_cycle(Vsf_seed* dut) {
  dut->clk = 1;
  dut->eval();
  dut->clk = 0;
  dut->eval();
}

void run(const Scenario& scenario, const sf::Tables& loaded) {
  std::printf("scenario %s: L = %d, K = %d, %d crossings\n", scenario.name.c_str(),
              scenario.latency, scenario.window_offset, scenario.crossings);
  int failed_before = failed;

  auto context = std::make_unique<VerilatedContext>();
  auto dut = std::make_unique<Vsf_seed>(context.get());
  sf::Tables tables = loaded;
  std::mt19937 random(scenario.seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);

  const int window_offset = scenario.window_offset;
  int latency = scenario.latency;

  // reference state, crossings numbered by the local count
  sf::SectorReceiver receiver;
  sf::ThreadAllocator allocator;
  std::map<int64_t, Candidate> candidates;          // by capture crossing
  std::multimap<int64_t, int64_t> starts;           // start crossing, capture
  std::multimap<int64_t, int64_t> outputs;          // pin crossing, capture
  std::map<int64_t, int> idle_tags;                 // capture crossing, tag
  std::map<int64_t, bool> flag_at;                  // capture flag by crossing
  std::map<int64_t, int> latency_at;
  bool rs_seen = false;
  int64_t rs_load = -1000000;
  int64_t run_start = 0;
  uint64_t expect_candidates = 0, expect_unprocessed = 0, expect_busy = 0, expect_resyncs = 0;
  uint64_t expect_unlocked = 0, expect_loss = 0, starts_checked = 0;

  dut->latency = latency;
  dut->window_offset = window_offset;
  dut->running = 1;
  dut->configure = 0;
  dut->sector_aligned = 1;
  dut->sector_present = 0;
  dut->sector_word = 0;
  dut->table_write = 0;
  dut->table_select = 0;
  dut->table_address = 0;
  dut->table_data = 0;
  dut->clk = 0;
  dut->reset = 1;
  dut->bx_count = 0;
  dut->bx_phase = 0;
  dut->eval();
  for (int i = 0; i < 8; ++i) clock_cycle(dut.get());

  // table writes, refused outside the configure state
  if (scenario.table_write) {
    dut->reset = 0;
    uint64_t road = sf::RoadEntry{-1000, 37, -2000, -55}.pack();
    dut->table_write = 1;
    dut->table_select = 1;
    dut->table_address = 17;
    dut->table_data = road;
    clock_cycle(dut.get());
    dut->table_write = 0;
    dut->eval();
    check(dut->table_error == 1, "road write outside configure refused");
    dut->configure = 1;
    dut->table_write = 1;
    clock_cycle(dut.get());
    dut->table_write = 0;
    dut->eval();
    check(dut->table_error == 0, "road write in configure accepted");
    tables.road[1][17] = road;
    dut->table_write = 1;
    dut->table_select = 3;
    dut->table_address = 0x3F0;
    dut->table_data = 0x5A5A;
    clock_cycle(dut.get());
    dut->table_write = 0;
    dut->configure = 0;
    tables.root[0x3F0] = 0x5A5A;
    dut->reset = 1;
    for (int i = 0; i < 4; ++i) clock_cycle(dut.get());
  }
  dut->reset = 0;

  bool running = true;
  int run_left = 0;
  bool aligned = true;
  int aligned_left = 1000;
  std::map<int64_t, std::pair<bool, uint32_t>> words;  // by capture crossing

  auto frame_of = [&](int64_t y, bool* valid, bool* processed, int* tag, int* thread) {
    *valid = false;
    *processed = false;
    *tag = 0;
    *thread = 0;
    auto range = outputs.equal_range(y);
    int64_t chosen = -1;
    for (auto item = range.first; item != range.second; ++item) chosen = std::max(chosen, item->second);
    if (chosen >= 0) {
      const Candidate& candidate = candidates.at(chosen);
      *valid = true;
      *processed = candidate.thread >= 0;
      *tag = candidate.event.tag;
      *thread = *processed ? candidate.thread : 0;
      return;
    }
    auto found = idle_tags.find(y - latency);
    if (found != idle_tags.end()) *tag = found->second;
  };

  for (int64_t c = 0; c < scenario.crossings; ++c) {
    if (scenario.latency_change && c == scenario.crossings / 2) latency = scenario.latency_change;

    // run state of crossing c and its capture flag
    if (run_left-- <= 0) {
      bool was = running;
      running = uniform(random) > 0.15;
      if (running && !was) run_start = c;
      run_left = 20 + static_cast<int>(uniform(random) * 200);
    }

    // a latency change happens only in the configure state
    int64_t middle = scenario.crossings / 2;
    if (scenario.latency_change && c > middle - 100 && c < middle + 100) {
      running = false;
      run_left = 0;
    }
    flag_at[c] = !running || c - run_start < window_offset + 8;
    latency_at[c] = latency;
    if (aligned_left-- <= 0) {
      aligned = !aligned || uniform(random) > 0.3;
      aligned_left = aligned ? 200 + static_cast<int>(uniform(random) * 2000)
                             : 1 + static_cast<int>(uniform(random) * 20);
    }

    // the word of pin crossing c, presented in c + 3
    bool present = uniform(random) > scenario.error_rate;
    int tag = receiver.expected_tag(c);
    if (uniform(random) < scenario.error_rate) tag = (tag + 1 + static_cast<int>(uniform(random) * 20)) & 0xFF;
    double pick = uniform(random);
    int type = 0;
    if (pick < scenario.candidate_rate)
      type = 1;
    else if (pick < scenario.candidate_rate + scenario.resync_rate)
      type = 2;
    else if (pick < scenario.candidate_rate + scenario.resync_rate + scenario.error_rate)
      type = 3;
    int region = scenario.table_write && uniform(random) < 0.3 ? 17 : static_cast<int>(uniform(random) * 256);
    int curv = static_cast<int>(uniform(random) * 64) - 32;
    uint32_t word = sf::sector_word(type, tag, region, curv);
    if (uniform(random) < scenario.error_rate) word ^= 1u << static_cast<int>(uniform(random) * 32);
    if (!present) word = static_cast<uint32_t>(random());
    words[c] = {present, word};

    // reference, arrival of capture crossing a = c - 3
    int64_t a = c - sf::kCaptureC;
    bool load_now = false;
    bool aligned_now = aligned;
    if (a >= 0) {
      auto [a_present, a_word] = words[a];
      sf::SectorEvent event;
      if (!aligned_now) {
        event.kind = sf::SectorEvent::kCrcError;
        event.tag = receiver.expected_tag(a);
        ++expect_unlocked;
      } else if (!a_present) {
        // aligned without a word, as in replay: idle with the expected tag
        event.kind = sf::SectorEvent::kIdle;
        event.tag = receiver.expected_tag(a);
      } else {
        event = receiver.receive(a, true, a_word);
      }
      words.erase(a);
      switch (event.kind) {
        case sf::SectorEvent::kResync:
          load_now = true;
          ++expect_resyncs;
          idle_tags[a] = event.tag;
          break;
        case sf::SectorEvent::kCandidate:
        case sf::SectorEvent::kReserved:
        case sf::SectorEvent::kCrcError: {
          Candidate candidate;
          candidate.event = event;
          candidate.capture = a;
          candidate.latency = latency_at[a];
          candidate.flagged = flag_at[a] || event.kind != sf::SectorEvent::kCandidate;
          if (event.kind == sf::SectorEvent::kCandidate) ++expect_candidates;
          candidates[a] = candidate;
          if (!candidate.flagged) starts.emplace(a + candidate.latency - sf::kStartOffset, a);
          if (outputs.count(a + candidate.latency)) ++expect_loss;
          outputs.emplace(a + candidate.latency, a);
          break;
        }
        default:
          idle_tags[a] = event.tag;
          break;
      }
    }

    // reference, start crossing c
    int expect_start = -1;
    int64_t start_capture = -1;
    auto range = starts.equal_range(c);
    for (auto item = range.first; item != range.second; ++item) {
      Candidate& candidate = candidates.at(item->second);
      if (!rs_seen || rs_load >= candidate.capture - window_offset || load_now) {
        candidate.flagged = true;
        continue;
      }
      candidate.thread = allocator.allocate(c);
      if (candidate.thread < 0) {
        ++expect_busy;
        continue;
      }
      expect_start = candidate.thread;
      start_capture = candidate.capture;
    }
    starts.erase(range.first, range.second);
    if (load_now) {
      rs_seen = true;
      rs_load = c;
    }

    // phase 0
    dut->bx_count = static_cast<uint32_t>(c & 0xFFF);
    dut->bx_phase = 0;
    dut->running = running;
    dut->latency = latency;
    dut->sector_aligned = aligned_now;
    dut->eval();

    std::string at = scenario.name + " crossing " + std::to_string(c);
    int expect_mask = expect_start >= 0 ? 1 << expect_start : 0;
    check(dut->start == static_cast<uint32_t>(expect_mask),
          at + ": start " + std::to_string(dut->start) + " expected " + std::to_string(expect_mask));
    if (expect_start >= 0) {
      ++starts_checked;
      const Candidate& candidate = candidates.at(start_capture);
      sf::Seed seed = sf::compute_seed(tables, candidate.event.region, candidate.event.curv,
                                       sf::wrap12(candidate.capture), window_offset);
      check(static_cast<int>(dut->seed_window) == seed.window, at + ": window");
      for (int s = 0; s < sf::kStations; ++s) {
        int lsb = 52 * s;
        int root = static_cast<int>(bits(dut->seed, lsb, 16));
        int m = static_cast<int>(signed_bits(bits(dut->seed, lsb + 16, 16), 16));
        int b0 = static_cast<int>(signed_bits(bits(dut->seed, lsb + 32, 20), 20));
        check(b0 == seed.station[s].b0 && m == seed.station[s].m && root == seed.station[s].root,
              at + ": seed of station " + std::to_string(s));
      }
    }

    // frame of pin crossing c + 3
    bool valid, processed;
    int tag_out, thread;
    frame_of(c + sf::kFramerF, &valid, &processed, &tag_out, &thread);
    check(dut->frame_valid == valid && dut->frame_processed == processed &&
              static_cast<int>(dut->frame_tag) == tag_out &&
              (!processed || static_cast<int>(dut->frame_thread) == thread),
          at + ": frame " + std::to_string(dut->frame_valid) + std::to_string(dut->frame_processed) +
              " tag " + std::to_string(dut->frame_tag) + "/" + std::to_string(tag_out) + " thread " +
              std::to_string(dut->frame_thread) + "/" + std::to_string(thread) + " expected valid " +
              std::to_string(valid) + " processed " + std::to_string(processed));
    clock_cycle(dut.get());

    // phase 1
    dut->bx_phase = 1;
    dut->sector_present = static_cast<uint8_t>(random() & 1);
    dut->sector_word = static_cast<uint32_t>(random());
    dut->eval();
    check(dut->start == 0 && dut->resync == 0, at + ": no start or resync in phase 1");
    clock_cycle(dut.get());

    // the word of the next crossing's arrival, driven for its phase 0
    int64_t next_a = c + 1 - sf::kCaptureC;
    if (next_a >= 0 && words.count(next_a)) {
      dut->sector_present = words[next_a].first;
      dut->sector_word = words[next_a].second;
    } else {
      dut->sector_present = 0;
      dut->sector_word = 0;
    }

    // frames sent, with the unprocessed ones counted as the RTL does
    int64_t y = c + sf::kFramerF;
    auto sent = outputs.equal_range(y);
    int64_t chosen = -1;
    for (auto item = sent.first; item != sent.second; ++item) chosen = std::max(chosen, item->second);
    if (chosen >= 0 && candidates.at(chosen).thread < 0) ++expect_unprocessed;
    outputs.erase(sent.first, sent.second);
  }

  // one more frame was counted in the last crossing
  int64_t y = scenario.crossings + sf::kFramerF;
  auto sent = outputs.equal_range(y);
  int64_t chosen = -1;
  for (auto item = sent.first; item != sent.second; ++item) chosen = std::max(chosen, item->second);
  if (chosen >= 0 && candidates.at(chosen).thread < 0) ++expect_unprocessed;

  check(dut->count_candidates == expect_candidates, scenario.name + ": candidate count");
  check(dut->count_crc == receiver.crc_errors, scenario.name + ": CRC error count");
  check(dut->count_reserved == receiver.reserved, scenario.name + ": reserved count");
  check(dut->count_slips == receiver.slips, scenario.name + ": slip count");
  check(dut->count_resyncs == expect_resyncs, scenario.name + ": resync count");
  check(dut->count_unlocked == expect_unlocked, scenario.name + ": unlocked count");
  check(dut->count_latency_loss == expect_loss,
        scenario.name + ": latency loss " + std::to_string(dut->count_latency_loss) + "/" +
            std::to_string(expect_loss));
  check(dut->count_unprocessed == expect_unprocessed,
        scenario.name + ": unprocessed count " + std::to_string(dut->count_unprocessed) + "/" +
            std::to_string(expect_unprocessed));
  check(dut->count_busy == expect_busy,
        scenario.name + ": busy count " + std::to_string(dut->count_busy) + "/" + std::to_string(expect_busy));
  std::printf("  candidates %llu, starts %llu, busy %llu, unprocessed %llu, latency loss %llu, %s\n",
              static_cast<unsigned long long>(expect_candidates), static_cast<unsigned long long>(starts_checked),
              static_cast<unsigned long long>(expect_busy), static_cast<unsigned long long>(expect_unprocessed),
              static_cast<unsigned long long>(expect_loss), failed == failed_before ? "ok" : "FAILED");
  dut->final();
}

}  // namespace

int main(int argc, char** argv) {
  sf::Tables tables = sf::load_tables(argc > 1 ? argv[1] : "tables");

  std::vector<Scenario> scenarios = {
      {"default", 60, 40, 20000, 0.25, 0.004, 0.01, 1, false, 0},
      {"shortest", 41, 63, 20000, 0.30, 0.004, 0.01, 2, false, 0},
      {"middle", 47, 20, 20000, 0.15, 0.010, 0.02, 3, false, 0},
      {"burst", 60, 40, 8000, 0.90, 0.002, 0.00, 4, false, 0},
      {"tables", 60, 40, 4000, 0.25, 0.004, 0.01, 5, true, 0},
      {"latency", 60, 40, 4000, 0.50, 0.004, 0.01, 6, false, 44},
  };
  for (const Scenario& scenario : scenarios) run(scenario, tables);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
