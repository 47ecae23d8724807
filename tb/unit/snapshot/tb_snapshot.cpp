// ============================================================================
// tb_snapshot.cpp
// Snapshot unit testbench against the model's capture stream
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "../../../model/tools/generator.hpp"
#include "Vsf_snapshot.h"
#include "sf_model.hpp"
#include "verilated.h"

namespace {

constexpr uint64_t kMask36 = (uint64_t(1) << 36) - 1;
constexpr int kHitTapDelay = 1;
constexpr int kInjectLead = 4;

int passed = 0, failed = 0;

void check(const std::string& name, bool ok, const std::string& detail = "") {
  if (ok) {
    ++passed;
    std::printf("PASS %s\n", name.c_str());
  } else {
    ++failed;
    std::printf("FAIL %s %s\n", name.c_str(), detail.c_str());
  }
}

uint64_t bits(uint64_t value, int high, int low) { return (value >> low) & ((uint64_t(1) << (high - low + 1)) - 1); }

uint8_t crc8(uint32_t data24) {
  uint8_t crc = 0;
  for (int i = 23; i >= 0; --i) {
    bool feedback = ((crc >> 7) & 1) ^ ((data24 >> i) & 1);
    crc = uint8_t(crc << 1) ^ (feedback ? 0x07 : 0x00);
  }
  return crc;
}

uint32_t sector_word(int type, int tag, int region, int curv, bool bad_crc = false) {
  uint32_t body = (uint32_t(type & 3) << 22) | (uint32_t(tag & 0xFF) << 14) | (uint32_t(region & 0xFF) << 6) |
                  uint32_t(curv & 0x3F);
  return (body << 8) | uint32_t(crc8(body) ^ (bad_crc ? 0x5A : 0));
}

// ============================================================================
// Capture stream decoding, by the interface text
// ============================================================================
struct Event {
  int64_t cycle;  // from phase 0 of Z0
  int code;
  uint64_t word[3];
};

bool decode(const std::vector<uint64_t>& words, std::vector<Event>* events, std::string* error) {
  if (words.size() < 8) return *error = "short", false;
  int z0 = int(bits(words[0], 27, 16));
  int64_t cycle = 0;
  for (size_t i = 8; i < words.size(); ++i) {
    uint64_t w = words[i];
    int code = int(bits(w, 35, 32));
    if (code == 14) {
      int64_t target = int64_t(bits(w, 12, 0));
      int64_t absolute = (2 * z0 + cycle) & 8191;
      cycle += (target - absolute) & 8191;
      continue;
    }
    if (code == 15) return *error = "header in stream", false;
    Event e{};
    e.code = code;
    e.word[0] = w;
    if (code == 13) {
      if (i + 2 >= words.size()) return *error = "output cut", false;
      e.word[1] = words[i + 1];
      e.word[2] = words[i + 2];
      cycle += int64_t(bits(w, 26, 22));
      i += 2;
    } else {
      cycle += int64_t(bits(w, 4, 0));
    }
    e.cycle = cycle;
    events->push_back(e);
  }
  return true;
}

// ============================================================================
// Pipelined SRAM, two cycles from command to data
// ============================================================================
struct Sram {
  std::vector<uint64_t> low, high;  // devices 0 and 1
  struct Command {
    bool valid = false, write = false;
    uint32_t address = 0;
    uint8_t bytes_n = 0xFF;
  };
  Command history[3];
  bool driving = false, drive_next = false;
  uint64_t drive_low = 0, drive_high = 0, next_low = 0, next_high = 0;
  int contention = 0, bad_write = 0;
  std::vector<uint16_t> writes;  // per memory word

  Sram() : low(1 << 20, 0), high(1 << 20, 0), writes(1 << 20, 0) {}

  static uint64_t merge(uint64_t old, uint64_t value, int bytes_n) {
    for (int b = 0; b < 4; ++b)
      if (!((bytes_n >> b) & 1)) {
        uint64_t m = uint64_t(0x1FF) << (9 * b);
        old = (old & ~m) | (value & m);
      }
    return old;
  }

  // before the rising edge: pins as the FPGA drives them in the ending cycle
  void edge(Vsf_snapshot* top) {
    bool fpga_driving = top->sram_dq_release[0] != 0xFFFFFFFFu || top->sram_dq_release[1] != 0xFFFFFFFFu ||
                        (top->sram_dq_release[2] & 0xFF) != 0xFF;
    if (driving && fpga_driving) ++contention;
    uint64_t dq_low = (uint64_t(top->sram_dq_out[1] & 0xF) << 32) | top->sram_dq_out[0];
    uint64_t dq_high = (uint64_t(top->sram_dq_out[2] & 0xFF) << 28) | (top->sram_dq_out[1] >> 4);
    for (int k = 2; k > 0; --k) history[k] = history[k - 1];
    history[0].valid = !top->sram_ce_n && !top->sram_adv && !top->sram_reset;
    history[0].write = !top->sram_we_n;
    history[0].address = top->sram_addr;
    history[0].bytes_n = top->sram_bw_n;

    // write data two edges after its command
    const Command& late = history[2];
    if (late.valid && late.write) {
      if (!fpga_driving) ++bad_write;
      if (writes[late.address] != 0xFFFF) ++writes[late.address];
      low[late.address] = merge(low[late.address], dq_low, late.bytes_n & 0xF);
      high[late.address] = merge(high[late.address], dq_high, (late.bytes_n >> 4) & 0xF);
    }

    // the FPGA samples what was driven in the ending cycle
    set_input(top, driving ? drive_low : 0x123456789ull, driving ? drive_high : 0x987654321ull);
    driving = late.valid && !late.write;
    if (driving) {
      drive_low = low[late.address];
      drive_high = high[late.address];
    }
  }

  static void set_input(Vsf_snapshot* top, uint64_t dev0, uint64_t dev1) {
    top->sram_dq_in[0] = uint32_t(dev0);
    top->sram_dq_in[1] = uint32_t(dev0 >> 32) | uint32_t(dev1 << 4);
    top->sram_dq_in[2] = uint32_t(dev1 >> 28) & 0xFF;
  }

  uint64_t word(uint32_t index) const {
    uint32_t address = (index >> 1) & 0xFFFFF;
    return (index & 1) ? high[address] : low[address];
  }
};

// ============================================================================
// Bench: three clocks, taps by core cycle, SRAM on its clock
// ============================================================================
struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vsf_snapshot> top;
  Sram sram;
  uint64_t now = 0;
  uint64_t next_core = 6250, next_sram = 4167, next_eth = 4000;
  int64_t core_cycle = -1;  // cycle after the last core rising edge
  int64_t sram_cycles = 0, eth_cycles = 0;

  std::function<void(int64_t)> on_core;  // inputs of the cycle that starts
  std::function<void()> on_eth;
  std::function<void()> after_core;      // outputs after a core edge

  Bench() : context(new VerilatedContext), top(new Vsf_snapshot(context.get())) {
    top->latency = 60;
    top->window_offset = 40;
    top->rs_delay = 0;
    top->capture_base = 0;
    top->capture_crossings = 1000;
    top->running = 1;
    top->core_reset = 1;
    top->sram_reset = 1;
    top->eth_reset = 1;
    top->eval();
  }

  // one half period of whichever clock toggles next
  void step() {
    uint64_t t = std::min(next_core, std::min(next_sram, next_eth));
    now = t;
    if (t == next_sram) {
      bool rising = !top->sram_clk;
      if (rising) sram.edge(top.get());
      top->sram_clk = rising;
      top->sram_pin_clk = rising;
      next_sram += (sram_cycles++ % 3 == 0) ? 4166 : 4167;
    }
    if (t == next_core) {
      top->core_clk = !top->core_clk;
      next_core += 6250;
    }
    if (t == next_eth) {
      top->eth_clk = !top->eth_clk;
      next_eth += 4000;
    }
    top->eval();
    if (t == next_core - 6250 && top->core_clk) {
      ++core_cycle;
      if (after_core) after_core();
      if (on_core) on_core(core_cycle);
      top->eval();
    }
    if (t == next_eth - 4000 && top->eth_clk) {
      ++eth_cycles;
      if (on_eth) on_eth();
      top->eval();
    }
  }

  void run_core_cycles(int64_t n) {
    int64_t end = core_cycle + n;
    while (core_cycle < end) step();
  }
};

// ============================================================================
// Taps from the model's stream
// ============================================================================
struct Taps {
  struct Hit {
    int link;
    uint32_t word;
    int crossing, offset;
  };
  std::multimap<int64_t, Hit> hits;          // by core cycle of the tap
  std::map<int64_t, std::pair<uint32_t, int>> seeds;  // word, expected tag
  std::map<int64_t, std::array<uint32_t, 3>> frames;  // 84 bits, low first

  static std::array<uint32_t, 3> frame_bits(bool valid, bool processed, int tag, uint32_t s0, uint32_t s1,
                                            uint32_t s2) {
    // bits 83:8 of the frame, CRC byte left zero
    unsigned __int128 value = (unsigned __int128)(valid ? 1 : 0) << 83;
    value |= (unsigned __int128)(processed ? 1 : 0) << 82;
    value |= (unsigned __int128)(tag & 0xFF) << 74;
    value |= (unsigned __int128)(s0 & 0x3FFFFF) << 52;
    value |= (unsigned __int128)(s1 & 0x3FFFFF) << 30;
    value |= (unsigned __int128)(s2 & 0x3FFFFF) << 8;
    return {uint32_t(value), uint32_t(value >> 32), uint32_t(value >> 64) & 0xFFFFF};
  }

  void apply(Vsf_snapshot* top, int64_t cycle) const {
    top->tap_hit_valid = 0;
    auto range = hits.equal_range(cycle);
    for (auto h = range.first; h != range.second; ++h) {
      top->tap_hit_valid |= 1u << h->second.link;
      top->tap_hit_word[h->second.link] = h->second.word;
      top->tap_hit_crossing[h->second.link] = h->second.crossing;
      top->tap_hit_offset[h->second.link] = h->second.offset;
    }
    auto seed = seeds.find(cycle);
    top->tap_seed_valid = seed != seeds.end();
    if (seed != seeds.end()) {
      top->tap_seed_word = seed->second.first;
      top->tap_seed_expected_tag = seed->second.second;
    }
    auto frame = frames.find(cycle);
    top->tap_frame_valid = frame != frames.end();
    if (frame != frames.end())
      for (int k = 0; k < 3; ++k) top->tap_frame[k] = frame->second[k];
  }
};

void set_bx(Vsf_snapshot* top, int64_t cycle) {
  top->bx_count = uint32_t((cycle >> 1) & 4095);
  top->bx_phase = uint32_t(cycle & 1);
}


// ============================================================================
// Synthetic capture at the full load of the specification
// ============================================================================
// Every link sends a hit every 8 + G core cycles (G geometric, mean 2), so
// 0.2 hits per crossing, and a candidate and a valid frame each come in one
// crossing in twelve: 12 x 0.2 + 1/12 + 3/12 = 2.733 words per crossing.
void full_rate_run(int crossings) {
  struct Expected {
    int64_t cycle;  // from phase 0 of Z0
    int code;
    uint64_t bits;   // word without delta, or segments 0 and 1
    uint64_t extra;  // segment 2, processed and tag of an output
  };
  const int64_t z0 = 400;
  const int z1_offset = 60 - sf::kStartOffset;
  const int64_t last = z0 + z1_offset + crossings - 1;
  std::mt19937_64 random(77);
  std::geometric_distribution<int> extra(1.0 / 3.0);

  // taps by core cycle, expected events by model cycle
  std::multimap<int64_t, Taps::Hit> hits;
  std::map<int64_t, uint32_t> seeds;
  std::map<int64_t, std::array<uint32_t, 3>> frames;
  std::vector<Expected> expected;
  int64_t first = 2 * (z0 - 100), end = 2 * (last + 100);
  std::vector<int64_t> next_hit(12);
  for (int l = 0; l < 12; ++l) next_hit[l] = first + int64_t(random() % 10);
  for (int64_t m = first; m < end; ++m) {
    // seeds meet the tap CAPTURE_C crossings after their capture crossing
    bool seed_window = m >= 2 * (z0 + sf::kCaptureC) && m < 2 * (last + 1 + sf::kCaptureC);
    bool hit_window = m >= 2 * (z0 + z1_offset) && m < 2 * (last + 1);
    for (int l = 0; l < 12; ++l) {
      if (m != next_hit[l]) continue;
      next_hit[l] = m + 8 + extra(random);
      int crossing = int((m >> 1) & 4095);
      int rel = int(random() % 79) - 24;
      int offset = int(random() % 4096);
      uint32_t tube = uint32_t(random() % 512), fine = uint32_t(random() % 32), width = uint32_t(random() % 64);
      uint32_t le_bx = uint32_t((crossing - rel - offset) & 4095);
      uint32_t word = (tube << 23) | (le_bx << 11) | (fine << 6) | width;
      hits.insert({m + kHitTapDelay, {l, word, crossing, offset}});
      if (hit_window)
        expected.push_back({m - 2 * z0, l,
                            (uint64_t(tube) << 23) | (uint64_t(rel & 127) << 16) | (uint64_t(fine) << 11) |
                                (uint64_t(width) << 5),
                            0});
    }
    if ((m & 1) == 0) {
      bool candidate = random() % 12 == 0;
      int tag = int(random() & 0xFF), region = int(random() & 0xFF), curv = int(random() & 0x3F);
      seeds[m] = candidate ? sector_word(1, tag, region, curv) : sector_word(0, tag, 0, 0);
      if (candidate && seed_window)
        expected.push_back({m - 2 * z0, 12,
                            (uint64_t(tag) << 22) | (uint64_t(region) << 14) | (uint64_t(curv) << 8), 0});
    } else if (random() % 12 == 0) {
      bool processed = random() & 1;
      int tag = int(random() & 0xFF);
      uint32_t s0 = uint32_t(random() & 0x3FFFFF), s1 = uint32_t(random() & 0x3FFFFF),
               s2 = uint32_t(random() & 0x3FFFFF);
      frames[m] = Taps::frame_bits(true, processed, tag, s0, s1, s2);
      if (hit_window)
        expected.push_back({m - 2 * z0, 13, (uint64_t(s0) << 22) | s1,
                            uint64_t(s2) | (uint64_t(processed) << 22) | (uint64_t(tag) << 23)});
    }
  }

  Bench bench;
  Vsf_snapshot* top = bench.top.get();
  top->capture_crossings = crossings;
  for (int l = 0; l < 12; ++l) top->link_offset[l] = 0;
  int control_status = -1;
  int64_t start_cycle = 2 * (z0 - 1);
  bench.on_core = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->core_reset = cycle < 16;
    top->control_write = cycle == start_cycle;
    top->control_value = 1;
    top->tap_hit_valid = 0;
    auto range = hits.equal_range(cycle);
    for (auto h = range.first; h != range.second; ++h) {
      top->tap_hit_valid |= 1u << h->second.link;
      top->tap_hit_word[h->second.link] = h->second.word;
      top->tap_hit_crossing[h->second.link] = h->second.crossing;
      top->tap_hit_offset[h->second.link] = h->second.offset;
    }
    auto seed = seeds.find(cycle);
    top->tap_seed_valid = seed != seeds.end();
    if (seed != seeds.end()) top->tap_seed_word = seed->second;
    auto frame = frames.find(cycle);
    top->tap_frame_valid = frame != frames.end();
    if (frame != frames.end())
      for (int k = 0; k < 3; ++k) top->tap_frame[k] = frame->second[k];
  };
  bench.after_core = [&]() {
    if (bench.core_cycle == start_cycle + 1) control_status = top->control_status;
  };
  bench.on_eth = [&]() {
    top->eth_reset = bench.eth_cycles < 20;
    top->sram_reset = bench.eth_cycles < 10;
  };
  bench.run_core_cycles(end + 50);
  int64_t guard = 0;
  while ((top->snapshot_status & 1) && guard++ < 20000) bench.run_core_cycles(1);

  // memory stream back to events
  uint32_t count = top->capture_words;
  std::vector<uint64_t> words;
  for (uint32_t i = 0; i < count + 8; ++i) words.push_back(bench.sram.word(i));
  std::vector<Event> events;
  std::string error;
  bool decoded = decode(words, &events, &error);
  size_t matched = 0;
  std::string first_difference;
  for (size_t i = 0; i < events.size() && i < expected.size(); ++i) {
    const Event& e = events[i];
    const Expected& x = expected[i];
    bool same;
    if (e.code == 13)
      same = x.code == 13 && e.cycle == x.cycle &&
             ((bits(e.word[0], 21, 0) << 22) | bits(e.word[1], 21, 0)) == x.bits &&
             (bits(e.word[2], 21, 0) | (bits(e.word[0], 29, 29) << 22) | (bits(e.word[1], 29, 22) << 23)) == x.extra &&
             bits(e.word[2], 29, 22) == 0;
    else
      same = e.code == x.code && e.cycle == x.cycle && (e.word[0] & ~uint64_t(31)) == ((uint64_t(x.code) << 32) | x.bits);
    if (!same) {
      char text[160];
      std::snprintf(text, sizeof text, "event %zu: code %d cycle %lld, expected code %d cycle %lld", i, e.code,
                    (long long)e.cycle, x.code, (long long)x.cycle);
      first_difference = text;
      break;
    }
    ++matched;
  }
  int markers = 0;
  for (size_t i = 8; i < words.size(); ++i) markers += bits(words[i], 35, 32) == 14;
  double rate = double(count - markers) / double(crossings);
  std::printf("full rate: %zu events over %d crossings, %u words, %.3f words per crossing, %d markers\n",
              expected.size(), crossings, count, rate, markers);
  check("full-rate capture start accepted", control_status == 0, std::to_string(control_status));
  check("full-rate capture complete without abort", (top->snapshot_status & 0x39) == 0x08,
        "status " + std::to_string(top->snapshot_status));
  check("full-rate capture at 2.7 words per crossing or more", rate >= 2.7, std::to_string(rate));
  check("no capture FIFO overflow at full rate", !((top->snapshot_status >> 4) & 1) && top->count_capture_drops == 0,
        "drops " + std::to_string(top->count_capture_drops));
  check("full-rate memory stream decodes to every event in its cycle",
        decoded && events.size() == expected.size() && matched == expected.size(),
        std::to_string(matched) + " of " + std::to_string(expected.size()) + " matched, " +
            std::to_string(events.size()) + " decoded " + error + first_difference);
  check("full-rate run without bus contention", bench.sram.contention == 0 && bench.sram.bad_write == 0);

  // the same capture replayed, every hit in its cycle from the offset load
  std::vector<std::pair<int64_t, int>> injected;
  int64_t offset_cycle = -1;
  int64_t replay_cycle = bench.core_cycle + 10;
  int replay_status = -1;
  bench.on_core = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->control_write = cycle == replay_cycle;
    top->control_value = 3;
    top->tap_hit_valid = 0;
    top->tap_seed_valid = 0;
    top->tap_frame_valid = 0;
  };
  bench.after_core = [&]() {
    int64_t cycle = bench.core_cycle;
    if (cycle == replay_cycle + 1) replay_status = top->control_status;
    for (int l = 0; l < 12; ++l)
      if ((top->replay_hit_valid >> l) & 1) injected.push_back({cycle, l});
    if (top->replay_offset_load) offset_cycle = cycle;
  };
  bench.run_core_cycles(40);
  guard = 0;
  while ((top->snapshot_status & 2) && guard++ < 2 * int64_t(crossings) + 20000) bench.run_core_cycles(1);
  std::vector<std::pair<int64_t, int>> want;
  for (const Event& e : events)
    if (e.code < 12) want.push_back({2 * (offset_cycle / 2) + e.cycle - kInjectLead, e.code});
  std::sort(want.begin(), want.end());
  std::sort(injected.begin(), injected.end());
  check("full-rate replay without underrun or abort",
        replay_status == 0 && !(top->snapshot_status & 2) && ((top->snapshot_status >> 6) & 3) == 0,
        "status " + std::to_string(top->snapshot_status));
  check("full-rate replay injects every hit in its cycle", offset_cycle >= 0 && injected == want,
        std::to_string(injected.size()) + " injected, " + std::to_string(want.size()) + " expected");

  // Two short replays of the start of the stream, 400 words and then 130,
  // both to the same last crossing. The slots of the first that the
  // second does not write must not inject again.
  auto short_replay = [&](uint32_t keep, std::vector<Event>* kept_events) {
    size_t cut = 8;
    while (cut - 8 < keep) cut += bits(words[cut], 35, 32) == 13 ? 3 : 1;
    std::vector<uint64_t> kept(words.begin(), words.begin() + long(cut));
    kept[4] = (kept[4] & ~uint64_t(0x1FFFFF)) | uint64_t(cut - 8);
    bench.sram.low[2] = kept[4];
    kept_events->clear();
    bool kept_decoded = decode(kept, kept_events, &error);
    injected.clear();
    offset_cycle = -1;
    replay_cycle = bench.core_cycle + 10;
    bench.run_core_cycles(40);
    guard = 0;
    while ((top->snapshot_status & 2) && guard++ < 2 * int64_t(crossings) + 20000) bench.run_core_cycles(1);
    return kept_decoded;
  };
  std::vector<Event> first_events, second_events;
  bool short_decoded = short_replay(400, &first_events);
  short_decoded = short_replay(130, &second_events) && short_decoded;
  want.clear();
  for (const Event& e : second_events)
    if (e.code < 12) want.push_back({2 * (offset_cycle / 2) + e.cycle - kInjectLead, e.code});
  std::sort(want.begin(), want.end());
  std::sort(injected.begin(), injected.end());
  check("a shorter replay injects only its own hits", short_decoded && offset_cycle >= 0 && injected == want,
        std::to_string(injected.size()) + " injected, " + std::to_string(want.size()) + " expected");
}

// ============================================================================
// Abort in the last counted crossing
// ============================================================================
// L = 41 and CAPTURE_CROSSINGS = 3 give Z0 0x00B, Z1 0x011 and a last
// counted crossing 0x013. RUN = 0 in either phase of 0x013 ends the capture
// aborted with last crossing 0x012 and the same words.
struct AbortResult {
  int status = -1;
  uint64_t word3 = 0;
  std::vector<uint64_t> words;
};

AbortResult abort_run(int phase) {
  Bench bench;
  Vsf_snapshot* top = bench.top.get();
  top->latency = 41;
  top->capture_crossings = 3;
  for (int l = 0; l < 12; ++l) top->link_offset[l] = 0;
  const int64_t start_cycle = 2 * (4096 + 0x00A);
  const int64_t abort_cycle = 2 * (4096 + 0x013) + phase;
  bench.on_core = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->core_reset = cycle < 16;
    top->control_write = cycle == start_cycle;
    top->control_value = 1;
    top->run_stop = cycle == abort_cycle;
    top->tap_frame_valid = 0;
    top->tap_hit_valid = (cycle % 3 == 0) ? 1 : 0;
    top->tap_hit_word[0] = uint32_t(cycle * 2654435761u) & ~(uint32_t(4095) << 11);
    top->tap_hit_crossing[0] = uint32_t((cycle >> 1) & 4095);
    top->tap_hit_offset[0] = uint32_t((cycle >> 1) & 4095);
    top->tap_seed_valid = (cycle % 2 == 0);
    top->tap_seed_word = sector_word(1, int(cycle / 2), 5, 6);
  };
  bench.on_eth = [&]() {
    top->eth_reset = bench.eth_cycles < 20;
    top->sram_reset = bench.eth_cycles < 10;
  };
  bench.run_core_cycles(abort_cycle + 20);
  int64_t guard = 0;
  while ((top->snapshot_status & 1) && guard++ < 20000) bench.run_core_cycles(1);

  AbortResult result;
  result.status = top->snapshot_status;
  result.word3 = bench.sram.word(3);
  for (uint32_t i = 8; i < 8 + top->capture_words; ++i) result.words.push_back(bench.sram.word(i));
  return result;
}

void abort_phase_runs() {
  AbortResult early = abort_run(0), late = abort_run(1);
  for (int phase = 0; phase < 2; ++phase) {
    const AbortResult& r = phase ? late : early;
    std::string name = "RUN = 0 in phase " + std::to_string(phase) + " of the last counted crossing";
    char detail[96];
    std::snprintf(detail, sizeof detail, "SNAPSHOT_STATUS %02x, header word 3 %09llx", r.status,
                  (unsigned long long)r.word3);
    check(name + " aborts, SNAPSHOT_STATUS 0x24", r.status == 0x24, detail);
    check(name + " gives last crossing 0x012 and status 4 in header word 3",
          bits(r.word3, 35, 28) == 0xF3 && bits(r.word3, 11, 0) == 0x012 && bits(r.word3, 16, 12) == 4, detail);
  }
  check("RUN = 0 in either phase of the last counted crossing records the same words",
        !early.words.empty() && early.words == late.words,
        std::to_string(early.words.size()) + " and " + std::to_string(late.words.size()) + " words");
}

// ============================================================================
// Capture to the memory limit at the worst input
// ============================================================================
// Every link sends a hit every 8.5 core cycles, a candidate comes in every
// crossing and a valid frame in every crossing, 3.4 words a cycle, for the
// largest CAPTURE_CROSSINGS. The capture must end by the memory limit with
// no capture word written over the header or over an earlier word.
void limit_run() {
  Bench bench;
  Vsf_snapshot* top = bench.top.get();
  top->capture_crossings = (1 << 20) - 1;
  top->capture_base = 0x1FFF00;
  for (int l = 0; l < 12; ++l) top->link_offset[l] = 0;
  const int64_t start_cycle = 2 * 300;
  bench.on_core = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->core_reset = cycle < 16;
    top->control_write = cycle == start_cycle;
    top->control_value = 1;
    top->tap_hit_valid = 0;
    for (int l = 0; l < 12; ++l) {
      int64_t position = (cycle + 3 * l) % 17;
      if (position == 0 || position == 8) top->tap_hit_valid |= 1u << l;
      top->tap_hit_word[l] = uint32_t((cycle + l) * 2654435761u);
      top->tap_hit_crossing[l] = uint32_t((cycle >> 1) & 4095);
    }
    top->tap_seed_valid = (cycle % 2 == 0);
    top->tap_seed_word = sector_word(1, int(cycle / 2), int(cycle & 0xFF), 6);
    top->tap_frame_valid = (cycle % 2 == 1);
    top->tap_frame[0] = uint32_t(cycle);
    top->tap_frame[1] = uint32_t(cycle * 7);
    top->tap_frame[2] = 0x80000 | uint32_t(cycle & 0x3FFF);
  };
  bench.on_eth = [&]() {
    top->eth_reset = bench.eth_cycles < 20;
    top->sram_reset = bench.eth_cycles < 10;
  };
  bench.run_core_cycles(start_cycle + 40);
  std::fill(bench.sram.writes.begin(), bench.sram.writes.end(), 0);
  int64_t guard = 0;
  while ((top->snapshot_status & 1) && guard++ < 1500000) bench.run_core_cycles(1);
  bench.run_core_cycles(100);

  const uint32_t header = 0x1FFF00 >> 1, limit = (1u << 21) - 8;
  int header_writes = 0, overwritten = 0;
  for (uint32_t k = 0; k < 4; ++k) header_writes += bench.sram.writes[header + k];
  for (uint32_t a = 0; a < (1u << 20); ++a)
    if ((a - header) % (1u << 20) >= 4 && bench.sram.writes[a] > 1) ++overwritten;
  uint32_t count = top->capture_words;
  uint64_t word4 = bench.sram.word(0x1FFF00 + 4);
  std::printf("memory limit: SNAPSHOT_STATUS %02x, %u words, header word 4 %09llx, %d header writes, "
              "%d memory words written more than once, %u drops\n", int(top->snapshot_status), count,
              (unsigned long long)word4, header_writes, overwritten, unsigned(top->count_capture_drops));
  check("capture to the memory limit ends with the overflow bit and not complete",
        (top->snapshot_status & 0x19) == 0x10, std::to_string(top->snapshot_status));
  check("capture to the memory limit fills the memory to within 512 words", count <= limit && count + 512 >= limit,
        std::to_string(count));
  check("header words 0 to 7 written only at Z1 and at the stop", header_writes == 8,
        std::to_string(header_writes));
  check("no capture word written twice or over the header", overwritten == 0, std::to_string(overwritten));
  check("header word 4 holds CAPTURE_WORDS", bits(word4, 35, 28) == 0xF4 && bits(word4, 20, 0) == count);
  check("memory-limit run without bus contention", bench.sram.contention == 0 && bench.sram.bad_write == 0);
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char** argv) {
  std::string tables_dir = argc > 1 ? argv[1] : "tables";
  int capture_crossings = argc > 2 ? std::atoi(argv[2]) : 3000;
  int full_rate_crossings = argc > 3 ? std::atoi(argv[3]) : 131072;

  // --------------------------------------------------------------------------
  // Model run at full load with a snapshot
  // --------------------------------------------------------------------------
  sf::Tables tables = sf::load_tables(tables_dir);
  generator::Geometry geometry;
  geometry.load(tables_dir, tables);
  sf::Registers registers;
  registers.capture_crossings = capture_crossings;
  generator::Config config;
  config.tracks = false;
  config.noise_hz.fill(8e6);
  config.seed = 21;
  for (int link = 0; link < sf::kLinks; ++link) config.cable_bits[link] = 8 + (link * 11) % 33;
  config.capture_first = 700;
  config.capture_last = config.capture_first + registers.latency - sf::kStartOffset + capture_crossings - 1;
  config.crossings = config.capture_last + 200;
  config.dense_from = config.capture_first - 60 - config.trigger_delay;
  config.dense_to = config.capture_first + 10 - config.trigger_delay;
  generator::Summary summary = generator::run(config, registers, tables, geometry, {});
  check("model captured a snapshot", summary.captured);
  const std::vector<uint64_t>& model_words = summary.snapshot.words;
  std::vector<Event> events;
  std::string error;
  bool decoded = decode(model_words, &events, &error);
  check("model stream decodes", decoded, error);
  int model_mismatches = -1, model_compared = 0;
  sf::Board::replay(summary.snapshot, registers, tables, &model_mismatches, true, &model_compared);
  std::printf("model: %zu words, %zu events, %d compared, %d mismatches\n", model_words.size(), events.size(),
              model_compared, model_mismatches);

  const int64_t z0 = config.capture_first;
  const int z1_offset = registers.latency - sf::kStartOffset;
  const int64_t last = config.capture_last;
  std::mt19937_64 random(5);

  // taps: every recorded event, plus events outside the capture windows
  Taps taps;
  for (const Event& e : events) {
    int64_t model_cycle = 2 * z0 + e.cycle;
    uint64_t w = e.word[0];
    if (e.code < 12) {
      int offset = int(random() % 4096);
      int crossing = int((model_cycle >> 1) & 4095);
      int rel = int(sf::sign_extend(bits(w, 22, 16), 7));
      uint32_t le_bx = uint32_t((crossing - rel - offset) & 4095);
      uint32_t word = (uint32_t(bits(w, 31, 23)) << 23) | (le_bx << 11) | (uint32_t(bits(w, 15, 11)) << 6) |
                      uint32_t(bits(w, 10, 5));
      taps.hits.insert({model_cycle + kHitTapDelay, {e.code, word, crossing, offset}});
    } else if (e.code == 12) {
      int kind = int(bits(w, 31, 30)), tag = int(bits(w, 29, 22));
      uint32_t word = kind == 0 ? sector_word(1, tag, int(bits(w, 21, 14)), int(bits(w, 13, 8)))
                    : kind == 1 ? sector_word(2, tag, 0, 0)
                                : sector_word(1, int(random() & 0xFF), 3, 4, true);
      taps.seeds[model_cycle] = {word, tag};
    } else {
      taps.frames[model_cycle] = Taps::frame_bits(true, bits(w, 29, 29), int(bits(e.word[1], 29, 22)),
                                                  uint32_t(bits(w, 21, 0)), uint32_t(bits(e.word[1], 21, 0)),
                                                  uint32_t(bits(e.word[2], 21, 0)));
    }
  }
  int extra = 0;
  for (int64_t c = 2 * (z0 - 300); c < 2 * (last + 300); c += 2) {
    bool seed_window = c >= 2 * (z0 + sf::kCaptureC) && c < 2 * (last + 1 + sf::kCaptureC);
    bool hit_window = c >= 2 * (z0 + z1_offset) && c < 2 * (last + 1);
    if (!taps.seeds.count(c)) {
      if (!seed_window && random() % 3 == 0) {
        taps.seeds[c] = {sector_word(1, int(c) & 0xFF, 7, 3), 0};
        ++extra;
      } else {
        taps.seeds[c] = {sector_word(0, int(c / 2) & 0xFF, 0, 0), 0};  // good idle, never captured
      }
    }
    if (!hit_window && random() % 2 == 0) {
      int link = int(random() % 12);
      taps.hits.insert({c + kHitTapDelay + 1, {link, uint32_t(random()), int((c >> 1) & 4095), 0}});
      ++extra;
    }
    if (!hit_window && random() % 7 == 0) {
      taps.frames[c + 1] = Taps::frame_bits(true, true, 1, 2, 3, 4);
      ++extra;
    }
    if (!taps.frames.count(c + 1) && random() % 4 == 0) taps.frames[c + 1] = Taps::frame_bits(false, false, 9, 0, 0, 0);
  }
  std::printf("taps: %zu hits, %zu seeds, %zu frames, %d outside the windows\n", taps.hits.size(),
              taps.seeds.size(), taps.frames.size(), extra);

  // header sources as the model recorded them
  int header_rs = int(bits(model_words[1], 27, 16));
  bool header_seen = bits(model_words[1], 15, 15);
  int header_since = int(bits(model_words[1], 14, 8));
  uint32_t header_occupancy = uint32_t(bits(model_words[2], 19, 0));

  // --------------------------------------------------------------------------
  // RTL capture
  // --------------------------------------------------------------------------
  Bench bench;
  Vsf_snapshot* top = bench.top.get();
  top->capture_crossings = capture_crossings;
  top->tap_rs_offset = header_rs;
  for (int t = 0; t < 4; ++t) top->tap_thread_remaining[t] = (header_occupancy >> (5 * t)) & 31;
  for (int l = 0; l < 12; ++l) top->link_offset[l] = 0;

  int64_t start_cycle = 2 * (z0 - 1);
  int control_status = -1;
  int64_t control_pending = -1;
  bool drive_taps = true;
  bench.on_core = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->core_reset = cycle < 16;
    top->control_write = 0;
    top->tap_resync = header_seen && cycle == 2 * (z0 - header_since);
    if (drive_taps) taps.apply(top, cycle);
    if (cycle == start_cycle) {
      top->control_write = 1;
      top->control_value = 1;
      control_pending = cycle;
    }
  };
  bench.after_core = [&]() {
    if (control_pending >= 0 && bench.core_cycle == control_pending + 1) {
      control_status = top->control_status;
      control_pending = -1;
    }
  };
  bench.on_eth = [&]() {
    top->eth_reset = bench.eth_cycles < 20;
    top->sram_reset = bench.eth_cycles < 10;
  };

  bench.run_core_cycles(2 * last + 200);
  check("capture start accepted", control_status == 0, "status " + std::to_string(control_status));
  int64_t guard = 0;
  while ((top->snapshot_status & 1) && guard++ < 20000) bench.run_core_cycles(1);
  check("capture finished", !(top->snapshot_status & 1));
  check("capture complete bit", (top->snapshot_status >> 3) & 1);
  check("header written bit", (top->snapshot_status >> 2) & 1);
  check("no capture FIFO overflow at full load", !((top->snapshot_status >> 4) & 1) && top->count_capture_drops == 0,
        "drops " + std::to_string(top->count_capture_drops));
  check("capture words equal the model's count", top->capture_words == model_words.size() - 8,
        std::to_string(top->capture_words) + " against " + std::to_string(model_words.size() - 8));

  // memory against the model, word by word
  int differ = 0;
  std::string first_difference;
  for (size_t i = 0; i < model_words.size(); ++i) {
    uint64_t got = bench.sram.word(uint32_t(i));
    if (got != model_words[i]) {
      if (differ == 0) {
        char text[160];
        std::snprintf(text, sizeof text, "word %zu: memory %09llx, model %09llx", i, (unsigned long long)got,
                      (unsigned long long)model_words[i]);
        first_difference = text;
      }
      ++differ;
    }
  }
  check("memory words equal the model's capture words", differ == 0,
        std::to_string(differ) + " differ, first " + first_difference);
  check("no bus contention", bench.sram.contention == 0 && bench.sram.bad_write == 0,
        std::to_string(bench.sram.contention) + " contentions, " + std::to_string(bench.sram.bad_write) +
            " writes without data");
  double rate = double(model_words.size() - 8) / double(last - z0 + 1);
  std::printf("capture: %zu words over %lld crossings, %.3f words per crossing\n", model_words.size() - 8,
              (long long)(last - z0 + 1), rate);

  // --------------------------------------------------------------------------
  // Replay: injections at their cycles, comparison with fed-back frames
  // --------------------------------------------------------------------------
  for (int l = 0; l < 12; ++l) top->link_offset[l] = (l * 337) & 4095;
  top->rs_delay = 5;
  std::vector<std::pair<int64_t, int>> injected_hits;       // cycle, link
  std::vector<std::pair<int64_t, uint32_t>> injected_hit_words;
  std::vector<std::pair<int64_t, uint32_t>> injected_seeds;
  int64_t offset_load_cycle = -1, thread_load_cycle = -1;
  int offset_value = -1;
  uint32_t thread_values = 0;
  int64_t replay_command = bench.core_cycle + 10;
  bool corrupt = false;
  int64_t corrupt_cycle = -1;
  std::map<int64_t, std::array<uint32_t, 3>> feedback;  // by replay cycle
  drive_taps = false;
  bench.on_core = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->control_write = 0;
    top->tap_hit_valid = 0;
    top->tap_seed_valid = 0;
    top->tap_resync = 0;
    auto f = feedback.find(cycle);
    top->tap_frame_valid = f != feedback.end();
    if (f != feedback.end())
      for (int k = 0; k < 3; ++k) top->tap_frame[k] = f->second[k];
    if (cycle == replay_command) {
      top->control_write = 1;
      top->control_value = 3;
      control_pending = cycle;
    }
  };
  bench.after_core = [&]() {
    int64_t cycle = bench.core_cycle;  // outputs of the cycle that has begun
    if (control_pending >= 0 && cycle == control_pending + 1) {
      control_status = top->control_status;
      control_pending = -1;
    }
    for (int l = 0; l < 12; ++l)
      if ((top->replay_hit_valid >> l) & 1) {
        injected_hits.push_back({cycle, l});
        injected_hit_words.push_back({cycle, top->replay_hit_word[l]});
      }
    if (top->replay_sector_valid) injected_seeds.push_back({cycle, top->replay_sector_word});
    if (top->replay_offset_load) {
      offset_load_cycle = cycle;
      offset_value = top->replay_offset;
      // frames of the chain, as recorded, at their cycles from the start
      int64_t r0 = offset_load_cycle / 2;
      for (const Event& e : events)
        if (e.code == 13) {
          auto bits84 = Taps::frame_bits(true, bits(e.word[0], 29, 29), int(bits(e.word[1], 29, 22)),
                                         uint32_t(bits(e.word[0], 21, 0)), uint32_t(bits(e.word[1], 21, 0)),
                                         uint32_t(bits(e.word[2], 21, 0)));
          if (corrupt && corrupt_cycle < 0 && e.cycle > 2 * (z1_offset + 120)) {
            bits84[0] ^= 0x100;
            corrupt_cycle = 2 * r0 + e.cycle;
          }
          feedback[2 * r0 + e.cycle] = bits84;
        }
    }
    if (top->replay_thread_load) {
      thread_load_cycle = cycle;
      thread_values = 0;
      for (int t = 0; t < 4; ++t) thread_values |= uint32_t(top->replay_thread_remaining[t]) << (5 * t);
    }
  };

  bench.run_core_cycles(40);
  check("replay start accepted", control_status == 0, "status " + std::to_string(control_status));
  guard = 0;
  while ((top->snapshot_status & 2) && guard++ < 2 * (last - z0 + 2000)) bench.run_core_cycles(1);
  check("replay finished", !(top->snapshot_status & 2));
  check("replay without underrun or abort", ((top->snapshot_status >> 6) & 3) == 0,
        "status " + std::to_string(top->snapshot_status));

  // expected injections
  int64_t r0 = offset_load_cycle / 2;
  int shift = int((r0 - z0) & 4095);
  check("offset loaded with the start shift", offset_value == ((header_rs + shift) & 4095),
        std::to_string(offset_value));
  check("thread occupancy loaded one crossing before Z1",
        thread_load_cycle == 2 * (r0 + z1_offset - 1), std::to_string(thread_load_cycle - 2 * r0));
  uint32_t expected_threads = 0;
  for (int t = 0; t < 4; ++t) {
    uint32_t v = (header_occupancy >> (5 * t)) & 31;
    expected_threads |= (v ? v + 1 : 0) << (5 * t);
  }
  check("thread occupancy values", thread_values == expected_threads);

  std::vector<std::pair<int64_t, uint32_t>> want_hits, want_seeds;
  int rs = (header_rs + shift) & 4095;
  int64_t rs_from = -1;
  int rs_next = 0;
  for (const Event& e : events) {
    int64_t t = e.cycle;
    uint64_t w = e.word[0];
    if (rs_from >= 0 && t >= rs_from && e.code < 12) {
      rs = rs_next;
      rs_from = -1;
    }
    if (e.code < 12) {
      int arrival = int((r0 + t / 2) & 4095);
      int rel = int(sf::sign_extend(bits(w, 22, 16), 7));
      uint32_t le_bx = uint32_t((arrival - rel - int(top->link_offset[e.code]) - rs) & 4095);
      uint32_t word = (uint32_t(bits(w, 31, 23)) << 23) | (le_bx << 11) | (uint32_t(bits(w, 15, 11)) << 6) |
                      uint32_t(bits(w, 10, 5));
      want_hits.push_back({2 * r0 + t - kInjectLead, word});
    } else if (e.code == 12) {
      int kind = int(bits(w, 31, 30)), tag = int(bits(w, 29, 22));
      uint32_t word = kind == 0 ? sector_word(1, tag, int(bits(w, 21, 14)), int(bits(w, 13, 8)))
                    : kind == 1 ? sector_word(2, tag, 0, 0)
                                : sector_word(3, tag, 0, 0);
      want_seeds.push_back({2 * r0 + t, word});
      if (kind == 1) {
        rs_next = int((r0 + t / 2 - 3 + 5) & 4095);
        rs_from = t + 2;
      }
    }
  }
  auto sorted = [](std::vector<std::pair<int64_t, uint32_t>> v) {
    std::sort(v.begin(), v.end());
    return v;
  };
  bool hits_equal = sorted(want_hits) == sorted(injected_hit_words);
  check("every recorded hit injected in its cycle with its word", hits_equal,
        std::to_string(injected_hit_words.size()) + " injected, " + std::to_string(want_hits.size()) + " expected");
  check("every recorded seed injected in its cycle", sorted(want_seeds) == sorted(injected_seeds),
        std::to_string(injected_seeds.size()) + " injected, " + std::to_string(want_seeds.size()) + " expected");
  check("COMPARED equals the model's count", int(top->count_compared) == model_compared,
        std::to_string(top->count_compared) + " against " + std::to_string(model_compared));
  check("no mismatch when the frames are reproduced", top->count_mismatches == 0,
        std::to_string(top->count_mismatches));

  // the same replay with one frame changed counts one mismatch
  uint32_t first_mismatches = top->count_mismatches;
  corrupt = true;
  feedback.clear();
  offset_load_cycle = -1;
  replay_command = bench.core_cycle + 10;
  bench.run_core_cycles(40);
  guard = 0;
  while ((top->snapshot_status & 2) && guard++ < 2 * (last - z0 + 2000)) bench.run_core_cycles(1);
  check("a changed frame counts one mismatch", top->count_mismatches == first_mismatches + 1 && corrupt_cycle >= 0,
        std::to_string(top->count_mismatches - first_mismatches));

  // --------------------------------------------------------------------------
  // Host port
  // --------------------------------------------------------------------------
  struct Response {
    int status;
    uint64_t data;
  };
  std::deque<std::tuple<bool, uint32_t, uint64_t>> requests;
  std::vector<Response> responses;
  bench.on_core = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->control_write = 0;
    top->tap_frame_valid = 0;
  };
  bench.after_core = nullptr;
  bench.on_eth = [&]() {
    if (top->host_response_valid)
      responses.push_back({int(top->host_response_status), uint64_t(top->host_response_data)});
    if (top->host_request_valid && top->host_request_ready) requests.pop_front();
    top->host_request_valid = !requests.empty();
    if (!requests.empty()) {
      top->host_request_write = std::get<0>(requests.front());
      top->host_request_address = std::get<1>(requests.front());
      top->host_request_data = std::get<2>(requests.front());
    }
  };
  auto host_run = [&](int cycles) {
    int64_t end = bench.eth_cycles + cycles;
    while (bench.eth_cycles < end) bench.step();
  };
  for (uint32_t a = 0; a < 64; ++a) requests.push_back({false, a, 0});
  host_run(400);
  bool reads_ok = responses.size() == 64;
  for (size_t i = 0; i < responses.size() && i < 64; ++i)
    reads_ok = reads_ok && responses[i].status == 0 && responses[i].data == bench.sram.word(uint32_t(i));
  check("host reads return the memory words", reads_ok, std::to_string(responses.size()) + " responses");
  responses.clear();
  requests.push_back({true, 0x1FFFF1, 0xABCDE1234ull});
  requests.push_back({true, 0x1FFFF0, 0x123456789ull});
  requests.push_back({false, 0x1FFFF1, 0});
  requests.push_back({false, 0x1FFFF0, 0});
  host_run(200);
  check("host write and read back, one device each", responses.size() == 4 && responses[2].data == 0xABCDE1234ull &&
                                                          responses[3].data == 0x123456789ull &&
                                                          bench.sram.word(0x1FFFF1) == 0xABCDE1234ull);

  // --------------------------------------------------------------------------
  // Resets of one domain alone, in mid-traffic
  // --------------------------------------------------------------------------
  // capture of hits on link 0 every 8 cycles, restarted when needed
  auto traffic = [&](int64_t cycle) {
    set_bx(top, cycle);
    top->control_write = 0;
    top->tap_frame_valid = 0;
    top->tap_hit_valid = (cycle % 8 == 0) ? 1 : 0;
    top->tap_hit_word[0] = uint32_t(cycle * 2654435761u);
    top->tap_hit_crossing[0] = uint32_t((cycle >> 1) & 4095);
    top->tap_seed_valid = (cycle % 2 == 0);
    top->tap_seed_word = sector_word((cycle % 24 == 0) ? 1 : 0, int(cycle / 2), 1, 1);
  };
  int64_t command_cycle = -1;
  int command_value = 0;
  std::vector<std::pair<int64_t, int>> statuses;
  bench.on_core = [&](int64_t cycle) {
    traffic(cycle);
    if (cycle == command_cycle) {
      top->control_write = 1;
      top->control_value = command_value;
    }
  };
  bench.after_core = [&]() {
    if (top->control_done) statuses.push_back({bench.core_cycle - 1, int(top->control_status)});
  };
  auto core_command = [&](int value, int64_t delay) {
    command_value = value;
    command_cycle = bench.core_cycle + delay;
    statuses.clear();
    bench.run_core_cycles(delay + 4);
    return statuses.empty() ? -1 : statuses.back().second;
  };

  top->capture_crossings = 100000;
  top->capture_base = 0x100000;
  int s1 = core_command(1, 2);
  bench.run_core_cycles(400);
  bool capturing = (top->snapshot_status & 1) != 0;
  uint64_t before = bench.sram.word(0x100000 + 8);
  // core reset alone while capturing, host traffic meanwhile
  for (uint32_t a = 0; a < 16; ++a) requests.push_back({false, a, 0});
  responses.clear();
  std::function<void(int64_t)> with_reset = [&](int64_t cycle) {
    traffic(cycle);
    top->core_reset = 1;
  };
  bench.on_core = with_reset;
  bench.run_core_cycles(40);
  bool reads_during_core_reset = responses.size() == 16;
  for (auto& r : responses) reads_during_core_reset = reads_during_core_reset && r.status == 0;
  // release, then a start in the first cycle after the reset
  bench.on_core = [&](int64_t cycle) {
    traffic(cycle);
    top->core_reset = 0;
    if (cycle == command_cycle) {
      top->control_write = 1;
      top->control_value = command_value;
    }
  };
  command_value = 3;
  command_cycle = bench.core_cycle + 1;
  statuses.clear();
  bench.run_core_cycles(6);
  int first_after_core = statuses.empty() ? -1 : statuses.back().second;
  check("capture running before the core reset", s1 == 0 && capturing, std::to_string(s1));
  check("host reads served while the core domain is in reset", reads_during_core_reset,
        std::to_string(responses.size()));
  check("memory kept across the core reset", bench.sram.word(0x100000 + 8) == before);
  check("replay start in the first core cycle after reset refused with IN_RESET or accepted",
        first_after_core == 3 || first_after_core == 0, std::to_string(first_after_core));
  bench.run_core_cycles(200);
  if (top->snapshot_status & 2) core_command(4, 2);
  bench.run_core_cycles(200);
  int again = core_command(3, 2);
  check("a repeat after the reset is accepted", again == 0, std::to_string(again));
  bench.run_core_cycles(100);
  core_command(4, 2);
  bench.run_core_cycles(400);

  // SRAM reset alone while capturing; start capture after the guard
  bench.run_core_cycles(2 * 130);
  int s2 = core_command(1, 2);
  bench.run_core_cycles(400);
  bool capturing2 = (top->snapshot_status & 1) != 0;
  requests.clear();
  responses.clear();
  for (uint32_t a = 0; a < 8; ++a) requests.push_back({false, a, 0});
  int sram_reset_eth_cycles = 0;
  bench.on_eth = [&, inner = bench.on_eth]() {
    inner();
    top->sram_reset = sram_reset_eth_cycles > 0;
    if (sram_reset_eth_cycles > 0) --sram_reset_eth_cycles;
  };
  sram_reset_eth_cycles = 60;
  host_run(100);
  bool aborted = (top->snapshot_status >> 5) & 1;
  bool idle = !(top->snapshot_status & 1);
  bool refused_or_served = responses.size() == 8;
  for (auto& r : responses) refused_or_served = refused_or_served && (r.status == 3 || r.status == 0);
  int refused = 0;
  for (auto& r : responses) refused += r.status == 3;
  check("capture aborted by the SRAM reset", s2 == 0 && capturing2 && aborted && idle,
        std::to_string(s2) + " " + std::to_string(top->snapshot_status));
  check("host requests during the SRAM reset answered, refused ones with IN_RESET",
        refused_or_served && refused > 0, std::to_string(responses.size()) + " answered, " + std::to_string(refused) + " refused");
  // a request in the first Ethernet cycle after the SRAM reset ends
  responses.clear();
  sram_reset_eth_cycles = 5;
  host_run(5);
  requests.push_back({false, 3, 0});
  host_run(1);
  host_run(60);
  check("host read in the first cycle after the SRAM reset refused or served whole",
        responses.size() == 1 && (responses[0].status == 3 ||
                                  (responses[0].status == 0 && responses[0].data == bench.sram.word(3))),
        std::to_string(responses.size()));
  responses.clear();
  requests.push_back({false, 3, 0});
  host_run(60);
  check("a repeat after the SRAM reset is served", responses.size() == 1 && responses[0].status == 0 &&
                                                       responses[0].data == bench.sram.word(3));

  // Ethernet reset alone with reads in flight
  responses.clear();
  for (uint32_t a = 0; a < 16; ++a) requests.push_back({false, a, 0});
  host_run(3);
  bench.on_eth = [&]() {
    top->eth_reset = 1;
    requests.clear();
    top->host_request_valid = 0;
  };
  host_run(20);
  std::vector<Response> after_reset;
  bench.on_eth = [&]() {
    top->eth_reset = 0;
    if (top->host_response_valid) after_reset.push_back({int(top->host_response_status), 0});
    if (top->host_request_valid && top->host_request_ready) requests.pop_front();
    top->host_request_valid = !requests.empty();
    if (!requests.empty()) {
      top->host_request_write = 0;
      top->host_request_address = std::get<1>(requests.front());
    }
  };
  requests.push_back({false, 5, 0});
  host_run(80);
  check("host read in the first cycle after the Ethernet reset answered once", after_reset.size() == 1 &&
                                                                                  (after_reset[0].status == 0 ||
                                                                                   after_reset[0].status == 3),
        std::to_string(after_reset.size()));
  after_reset.clear();
  requests.push_back({false, 5, 0});
  host_run(80);
  check("a repeat after the Ethernet reset is served", after_reset.size() == 1 && after_reset[0].status == 0);
  check("no bus contention in the whole run", bench.sram.contention == 0 && bench.sram.bad_write == 0,
        std::to_string(bench.sram.contention));

  // --------------------------------------------------------------------------
  // Abort in the last counted crossing, memory limit and full-rate capture
  // --------------------------------------------------------------------------
  abort_phase_runs();
  limit_run();
  full_rate_run(full_rate_crossings);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
