// ============================================================================
// tb_finder.cpp
// Unit testbench of a finder pair against the model
// ============================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfinder_bench.h"
#include "reference.hpp"
#include "sf_model.hpp"
#include "verilated.h"

namespace {

// ----------------------------------------------------------------------------
// Options and tallies
// ----------------------------------------------------------------------------
struct Options {
  std::string tables = "tables";
  uint32_t seed = 1;
  int candidates = 400;
  bool plant_mismatch = false;
  bool plant_early_start = false;
  bool plant_same_phase = false;
  bool plant_stale_heights = false;
};

struct Tally {
  int passed = 0;
  int failed = 0;
  int reported = 0;
  void check(bool ok, const std::string& what) {
    if (ok) {
      ++passed;
      return;
    }
    ++failed;
    if (reported++ < 40)
      std::printf("FAIL %s\n", what.c_str());
  }
};

struct Coverage {
  int worst_case = 0;
  int three_fits = 0;
  int peak_ties = 0;
  int select_ties = 0;
  int worst_ties = 0;
  int empty = 0;
  int nearly_empty = 0;
  int back_to_back = 0;
  int failed_fits = 0;
  int saturated = 0;
  int same_phase = 0;
  int paired_worst_4 = 0;
  int paired_worst_8 = 0;
  int window_overflow = 0;
  int road_overflow = 0;
  int out_of_domain = 0;
  int last_slot = 0;
};

// ----------------------------------------------------------------------------
// Wide signals
// ----------------------------------------------------------------------------
template <typename Wide>
void put_bits(Wide& wide, int low, int width, uint64_t value) {
  for (int bit = 0; bit < width; ++bit) {
    int index = low + bit;
    uint32_t mask = 1u << (index % 32);
    if ((value >> bit) & 1)
      wide[index / 32] |= mask;
    else
      wide[index / 32] &= ~mask;
  }
}

uint64_t entry_bits(const sf::RingEntry& entry) {
  return (uint64_t(entry.chamber & 3) << 33) | (uint64_t(entry.layer & 7) << 30) |
         (uint64_t(entry.y & 0x7FFFF) << 11) | (uint64_t(entry.slot & 63) << 5) |
         uint64_t(entry.fine & 31);
}

// ----------------------------------------------------------------------------
// Table set of one phase
// ----------------------------------------------------------------------------
struct TableSet {
  std::array<uint16_t, 2048> rt{};
  std::array<int16_t, 8> zq{};
  std::array<uint32_t, 256> inv{};
  std::array<uint32_t, 9> chi2{};
  sf::StationTables view() const {
    sf::StationTables tables;
    tables.rt = rt.data();
    tables.zq = zq.data();
    tables.inv = inv.data();
    tables.chi2 = chi2.data();
    return tables;
  }
  finder_reference::Tables reference() const {
    finder_reference::Tables tables;
    for (int i = 0; i < 2048; ++i) tables.rt[i] = rt[i];
    for (int i = 0; i < 8; ++i) tables.zq[i] = zq[i];
    for (int i = 0; i < 256; ++i) tables.inv[i] = inv[i];
    for (int i = 0; i < 9; ++i) tables.chi2[i] = chi2[i];
    return tables;
  }
};

std::array<uint32_t, 256> inverse_for(const std::array<int16_t, 8>& zq) {
  std::array<uint32_t, 256> table{};
  for (int mask = 0; mask < 256; ++mask) {
    int64_t n = 0, sz = 0, szz = 0;
    for (int layer = 0; layer < 8; ++layer)
      if (mask >> layer & 1) {
        int64_t z = sf::asr(zq[layer], 2);
        ++n;
        sz += z;
        szz += z * z;
      }
    int64_t det = n * szz - sz * sz;
    table[mask] = n < 3 || det <= 0 ? 0 : uint32_t(std::min<int64_t>((int64_t(1) << 28) / det, 0x3FFFF));
  }
  return table;
}

// ----------------------------------------------------------------------------
// Candidates and their windows
// ----------------------------------------------------------------------------
enum class Kind {
  kRandom, kWorst, kPeakTie, kSelectTie, kEmpty, kSparse, kSteep, kEdge, kLastSlot
};

struct Candidate {
  int64_t start = 0;  // crossing S
  int thread = 0;
  int64_t partner_gap = 0;  // crossings after a worst-case partner on the other thread
  int64_t window = 0;  // N, absolute
  Kind kind = Kind::kRandom;
  sf::StationSeed seed;
  int phase = 0;
  bool back_to_back = false;
  sf::Segment expected;
  sf::FinderTrace trace;
  finder_reference::Result reference;
};

struct Phase {
  TableSet tables;
  int max_remove = 2;
  int64_t first = 0;  // first start crossing
  int64_t last = 0;
};

class Generator {
 public:
  Generator(uint32_t seed, std::map<int64_t, std::vector<sf::RingEntry>>& slots)
      : rng_(seed), slots_(slots) {}

  int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }

  sf::StationSeed seed(const sf::Tables& base, int slope_range) {
    sf::StationSeed seed;
    seed.b0 = uniform(40000, 480000);
    seed.m = uniform(-slope_range, slope_range);
    seed.root = base.root[(uint32_t(seed.m) >> 6) & 0x3FF];
    return seed;
  }

  // one entry whose chosen side lands at distance d from the road centre
  bool place(const Candidate& candidate, const TableSet& tables, int layer, int64_t d,
             int side, int td, int chamber) {
    int64_t radius = tables.rt[chamber * 512 + (td & 1023) / 2];
    int64_t shift = sf::asr(radius * candidate.seed.root, 13);
    int64_t height = sf::asr(int64_t(candidate.seed.m) * tables.zq[layer], 10);
    int64_t y = d + height + candidate.seed.b0 + (side == 0 ? shift : -shift);
    if (y < 0 || y >= (1 << 19))
      return false;
    int64_t slot = candidate.window + td / 32;
    std::vector<sf::RingEntry>& entries = slots_[slot];
    if (entries.size() >= 8)
      return false;
    sf::RingEntry entry;
    entry.chamber = chamber;
    entry.layer = layer;
    entry.y = uint32_t(y);
    entry.slot = int(slot & 63);
    entry.fine = td % 32;
    entries.insert(entries.begin() + uniform(0, int(entries.size())), entry);
    return true;
  }

  void noise(const Candidate& candidate, const TableSet& tables, int count, int spread,
             int first_td = 0) {
    for (int i = 0; i < count; ++i)
      place(candidate, tables, uniform(0, 7), uniform(-spread, spread), uniform(0, 1),
            uniform(first_td, 1023), uniform(0, 3));
  }

  void track(const Candidate& candidate, const TableSet& tables, int64_t intercept,
             int64_t slope_q8, int layers, int jitter, int max_td) {
    std::vector<int> order = {0, 1, 2, 3, 4, 5, 6, 7};
    std::shuffle(order.begin(), order.end(), rng_);
    for (int k = 0; k < layers; ++k) {
      int layer = order[k];
      int64_t d = intercept + sf::asr(slope_q8 * sf::asr(tables.zq[layer], 2), 8) +
                  uniform(-jitter, jitter);
      place(candidate, tables, layer, d, uniform(0, 1), uniform(0, max_td), uniform(0, 3));
    }
  }

  std::mt19937& rng() { return rng_; }

 private:
  std::mt19937 rng_;
  std::map<int64_t, std::vector<sf::RingEntry>>& slots_;
};

void populate(Generator& gen, Candidate& c, const TableSet& tables) {
  switch (c.kind) {
    case Kind::kRandom: {
      int noise = gen.uniform(0, 40);
      gen.noise(c, tables, noise, gen.uniform(500, 6000));
      if (gen.uniform(0, 4) != 0)
        gen.track(c, tables, gen.uniform(-1800, 1800), gen.uniform(-700, 700),
                  gen.uniform(2, 8), gen.uniform(0, 40), 959);
      break;
    }
    case Kind::kSteep:
      gen.track(c, tables, gen.uniform(-1900, 1900), gen.uniform(-4000, 4000), 8, 4, 959);
      gen.noise(c, tables, gen.uniform(0, 10), 3000);
      break;
    case Kind::kWorst: {
      // early slots: six good layers, two outliers, then in-road noise
      int64_t intercept = gen.uniform(-600, 600);
      int64_t slope = gen.uniform(-300, 300);
      std::vector<int> layers = {0, 1, 2, 3, 4, 5, 6, 7};
      std::shuffle(layers.begin(), layers.end(), gen.rng());
      for (int k = 0; k < 8; ++k) {
        int layer = layers[k];
        int64_t d = intercept + sf::asr(slope * sf::asr(tables.zq[layer], 2), 8);
        if (k == 0) d += 90;
        if (k == 1) d -= 70;
        d += gen.uniform(-3, 3);
        gen.place(c, tables, layer, d, gen.uniform(0, 1), gen.uniform(0, 95), gen.uniform(0, 3));
      }
      for (int i = 0; i < 24; ++i) {
        int64_t d = intercept + (gen.uniform(0, 1) ? 1 : -1) * gen.uniform(700, 1900);
        if (d < -2000 || d > 2000) d = -d / 2;
        gen.place(c, tables, gen.uniform(0, 7), d, gen.uniform(0, 1), gen.uniform(96, 700),
                  gen.uniform(0, 3));
      }
      gen.noise(c, tables, 30, 9000, 700);
      break;
    }
    case Kind::kPeakTie: {
      // two clusters of equal weight, the lower bin must win
      int low = gen.uniform(2, 12), high = gen.uniform(low + 3, 29);
      int hits = gen.uniform(2, 4);
      for (int cluster = 0; cluster < 2; ++cluster) {
        int bin = cluster == 0 ? low : high;
        int64_t centre = int64_t(bin) * 128 - 1984;
        for (int k = 0; k < hits; ++k)
          gen.place(c, tables, (k + 3 * cluster) % 8, centre + gen.uniform(-40, 40), 0,
                    gen.uniform(0, 1), gen.uniform(0, 3));
      }
      break;
    }
    case Kind::kSelectTie: {
      // equal distances on one layer and on both sides of one entry
      int bin = gen.uniform(4, 27);
      int64_t centre = int64_t(bin) * 128 - 1984;
      for (int layer = 0; layer < 5; ++layer)
        gen.place(c, tables, layer, centre + gen.uniform(-20, 20), 0, gen.uniform(0, 1),
                  gen.uniform(0, 3));
      int offset = gen.uniform(10, 100);
      int layer = gen.uniform(0, 7);
      gen.place(c, tables, layer, centre + offset, 0, gen.uniform(2, 200), gen.uniform(0, 3));
      gen.place(c, tables, layer, centre - offset, 0, gen.uniform(2, 200), gen.uniform(0, 3));
      gen.place(c, tables, (layer + 1) % 8, centre + 2, 0, 0, gen.uniform(0, 3));
      break;
    }
    case Kind::kEmpty:
      if (gen.uniform(0, 1))
        gen.noise(c, tables, gen.uniform(0, 3), 20000);
      break;
    case Kind::kEdge: {
      // one multilayer near a road edge, extrapolated beyond the position range
      bool high = gen.uniform(0, 1);
      int64_t centre = high ? 1984 - gen.uniform(0, 60) : -1984 + gen.uniform(0, 60);
      int first = gen.uniform(0, 1) * 4;
      int64_t middle = sf::asr(tables.zq[first + 1] + tables.zq[first + 2], 3);
      int64_t slope_q8 = gen.uniform(700, 1000) * ((middle > 0) == high ? -1 : 1);
      for (int layer = first; layer < first + 4; ++layer) {
        int64_t d = centre + sf::asr(slope_q8 * (sf::asr(tables.zq[layer], 2) - middle), 8);
        gen.place(c, tables, layer, d + gen.uniform(-2, 2), 0, gen.uniform(0, 1), gen.uniform(0, 3));
      }
      break;
    }
    case Kind::kLastSlot: {
      // every hit in the last slot of the window, broadcast just before the read
      int64_t intercept = gen.uniform(-1800, 1800);
      int64_t slope_q8 = gen.uniform(-700, 700);
      int layers = gen.uniform(1, 8);
      for (int layer = 0; layer < layers; ++layer) {
        int64_t d = intercept + sf::asr(slope_q8 * sf::asr(tables.zq[layer], 2), 8) +
                    gen.uniform(-20, 20);
        gen.place(c, tables, layer, d, gen.uniform(0, 1), gen.uniform(992, 1023),
                  gen.uniform(0, 3));
      }
      break;
    }
    case Kind::kSparse: {
      int64_t centre = gen.uniform(-1800, 1800);
      int count = gen.uniform(1, 4);
      int layer = gen.uniform(0, 7);
      for (int k = 0; k < count; ++k)
        gen.place(c, tables, (layer + k / 2) % 8, centre + gen.uniform(-30, 30), 0,
                  gen.uniform(0, 900), gen.uniform(0, 3));
      break;
    }
  }
}

// ----------------------------------------------------------------------------
// Device
// ----------------------------------------------------------------------------
class Bench {
 public:
  explicit Bench(VerilatedContext* context) : dut_(new Vfinder_bench(context)) {
    dut_->clk = 0;
    dut_->rst = 1;
    dut_->start = 0;
    dut_->configure = 0;
    dut_->rt_write = 0;
    dut_->inv_write = 0;
    dut_->constants_write = 0;
    dut_->bcast_valid = 0;
    dut_->bcast_slot_start = 0;
    for (int i = 0; i < 4; ++i) tick();
    dut_->rst = 0;
  }
  ~Bench() { dut_->final(); }

  void tick() {
    dut_->clk = 0;
    dut_->eval();
    dut_->clk = 1;
    dut_->eval();
    ++cycle_;
  }

  // a constants write restarts the height fill, unless a stale table is planted
  void constants(const TableSet& tables, int max_remove, bool restart = true) {
    for (int layer = 0; layer < 8; ++layer)
      put_bits(dut_->zq, 12 * layer, 12, uint64_t(tables.zq[layer]) & 0xFFF);
    for (int n = 0; n < 9; ++n) put_bits(dut_->chi2_cut, 24 * n, 24, tables.chi2[n]);
    dut_->max_remove = max_remove;
    dut_->constants_write = restart;
    tick();
    dut_->constants_write = 0;
  }

  Vfinder_bench* operator->() { return dut_.get(); }
  int64_t cycle() const { return cycle_; }

  uint32_t result(int thread) const {
    return uint32_t(dut_->result >> (22 * thread)) & 0x3FFFFF;
  }
  bool result_valid(int thread) const { return (dut_->result_valid >> thread) & 1; }
  int window_drop(int thread) const { return (dut_->window_drop >> (8 * thread)) & 0xFF; }
  int road_drop(int thread) const { return (dut_->road_drop >> (6 * thread)) & 0x3F; }

 private:
  std::unique_ptr<Vfinder_bench> dut_;
  int64_t cycle_ = 0;
};

std::string describe(const sf::Segment& s) {
  char text[96];
  std::snprintf(text, sizeof text, "pos %d ang %d hits %d pass %d", s.position, s.angle, s.hits,
                int(s.pass));
  return text;
}

// ----------------------------------------------------------------------------
// One configuration: a CLOSE value and a sequence of table phases
// ----------------------------------------------------------------------------
void run_configuration(const Options& options, const sf::Tables& base, int close,
                       uint32_t seed, bool last_slot, Tally& tally, Coverage& coverage) {
  std::map<int64_t, std::vector<sf::RingEntry>> slots;
  Generator gen(seed, slots);
  const int offset = 65;  // S - N with K = 40, L = 60

  // phases: project tables of the three stations, altered heights, tight cuts
  std::vector<Phase> phases;
  for (int station = 0; station < 3; ++station) {
    Phase phase;
    std::copy(base.rt[station].begin(), base.rt[station].end(), phase.tables.rt.begin());
    phase.tables.zq = base.zq[station];
    phase.tables.inv = base.inv[station];
    phase.tables.chi2 = base.chi2[station];
    phase.max_remove = 2;
    phases.push_back(phase);
  }
  {
    Phase phase = phases[0];
    for (int layer = 0; layer < 8; ++layer)
      phase.tables.zq[layer] = int16_t(phase.tables.zq[layer] + gen.uniform(-40, 40));
    phase.tables.inv = inverse_for(phase.tables.zq);
    for (uint32_t& cut : phase.tables.chi2) cut /= 4;
    phase.max_remove = 1;
    phases.push_back(phase);
  }
  {
    Phase phase = phases[1];
    for (uint32_t& cut : phase.tables.chi2) cut /= 8;
    phase.max_remove = 0;
    phases.push_back(phase);
  }

  // Candidate schedule on the two threads of the pair. A crossing starts at
  // most one thread, and a thread at most every 16 crossings. Starts that
  // differ by a multiple of 4 crossings put the fits of both threads on the
  // same cycles of the crossing, which the odd thread's delay separates.
  std::vector<Candidate> candidates;
  int64_t crossing = 120;
  int per_phase = options.candidates / int(phases.size());
  for (size_t p = 0; p < phases.size(); ++p) {
    phases[p].first = crossing;
    int64_t last[2] = {crossing - 34, crossing - 34};
    Kind previous = Kind::kWorst;

    // worst-case partners 4 and 8 crossings apart
    if (phases[p].max_remove == 2)
      for (int64_t gap : {4, 8, 4, 8, 4, 8}) {
        for (int thread = 0; thread < 2; ++thread) {
          Candidate c;
          c.phase = int(p);
          c.kind = Kind::kWorst;
          c.thread = thread;
          c.partner_gap = gap;
          c.start = crossing + thread * gap;
          c.window = c.start - offset;
          c.seed = gen.seed(base, 12000);
          candidates.push_back(c);
          last[thread] = c.start;
        }
        crossing += gap + 34;
      }

    for (int k = 0; k < per_phase; ++k) {
      Candidate c;
      c.phase = int(p);
      int pick = gen.uniform(0, 99);
      c.kind = pick < 55   ? Kind::kRandom
               : pick < 65 ? Kind::kWorst
               : pick < 72 ? Kind::kPeakTie
               : pick < 80 ? Kind::kSelectTie
               : pick < 86 ? Kind::kEmpty
               : pick < 91 ? Kind::kSparse
               : pick < 95 ? Kind::kEdge
                           : Kind::kSteep;
      if (last_slot) c.kind = pick < 50 ? Kind::kLastSlot : Kind::kRandom;
      // isolated windows for the crafted cases, overlapping otherwise
      bool isolated = c.kind != Kind::kRandom && c.kind != Kind::kSteep;
      static const int gaps[] = {1, 2, 3, 4, 4, 5, 8, 8, 12, 12, 16, 16, 20};
      int64_t latest = std::max(last[0], last[1]);
      int64_t gap = isolated || previous != Kind::kRandom ? 34 : gaps[gen.uniform(0, 12)];
      int64_t start = latest + gap;
      int thread = gen.uniform(0, 1);
      if (last[thread] + 16 > start) thread ^= 1;
      if (last[thread] + 16 > start) {
        thread = last[0] <= last[1] ? 0 : 1;
        start = std::max(last[thread] + 16, latest + 1);
      }
      c.thread = thread;
      c.back_to_back = start == last[thread] + 16;
      c.start = start;
      c.window = start - offset;
      c.seed = gen.seed(base, c.kind == Kind::kSteep ? 30000 : 12000);
      candidates.push_back(c);
      last[thread] = start;
      previous = c.kind;
    }
    phases[p].last = std::max(last[0], last[1]);
    crossing = phases[p].last + 80;
  }

  // windows, then the expected results on the final slot contents
  for (Candidate& c : candidates) populate(gen, c, phases[c.phase].tables);
  for (Candidate& c : candidates) {
    std::vector<sf::RingEntry> window;
    std::vector<finder_reference::Entry> mine;
    for (int64_t slot = c.window; slot < c.window + 32; ++slot) {
      auto it = slots.find(slot);
      if (it == slots.end()) continue;
      for (const sf::RingEntry& entry : it->second) {
        window.push_back(entry);
        mine.push_back({entry.chamber, entry.layer, int(entry.y), entry.slot, entry.fine});
      }
    }
    const Phase& phase = phases[c.phase];
    c.expected = sf::find_segment(window, int(c.window & 0xFFF), c.seed, phase.tables.view(),
                                  phase.max_remove, &c.trace);
    c.reference = finder_reference::find(mine, int(c.window & 63), c.seed.b0, c.seed.m,
                                         c.seed.root, phase.tables.reference(), phase.max_remove);
    if (options.plant_mismatch && &c == &candidates[candidates.size() / 2])
      c.expected.angle ^= 1;
  }

  // fits of both threads on the same cycles of a crossing
  for (const Candidate& odd : candidates) {
    if (odd.thread != 1) continue;
    for (const Candidate& even : candidates) {
      int64_t apart = odd.start - even.start;
      if (even.thread == 0 && apart > -16 && apart < 16 && apart % 4 == 0) {
        ++coverage.same_phase;
        if (odd.partner_gap == apart && odd.trace.fits.size() == 3 &&
            even.trace.fits.size() == 3) {
          coverage.paired_worst_4 += apart == 4;
          coverage.paired_worst_8 += apart == 8;
        }
      }
    }
  }

  // simulation
  VerilatedContext context;
  Bench bench(&context);
  bench.constants(phases[0].tables, phases[0].max_remove);
  std::map<int64_t, const Candidate*> by_start;
  for (const Candidate& c : candidates) by_start[c.start] = &c;
  if (options.plant_early_start) {
    static Candidate early;
    early = candidates[1];
    early.thread = candidates[0].thread;
    early.start = candidates[0].start + 15;
    by_start[early.start] = &early;
  }

  int64_t end = phases.back().last + 40;
  uint32_t held[2] = {0, 0};
  bool holding[2] = {false, false};
  size_t phase_index = 0;
  std::map<int64_t, const Candidate*> due[2];  // by result cycle
  std::mt19937_64 noise(seed);

  for (int64_t x = 0; x <= end; ++x) {
    // table phase change: host writes while no candidate is in flight
    if (phase_index + 1 < phases.size() && x == phases[phase_index + 1].first - 40) {
      ++phase_index;
      const Phase& phase = phases[phase_index];
      bench->configure = 1;
      bench->start = 0;
      bench->bcast_valid = 0;
      bench->bcast_slot_start = 0;
      for (int address = 0; address < 2048; ++address) {
        bench->rt_write = 1;
        bench->rt_address = address;
        bench->rt_data = phase.tables.rt[address];
        bench->inv_write = address < 256;
        bench->inv_address = address & 0xFF;
        bench->inv_data = phase.tables.inv[address & 0xFF];
        bench.tick();
      }
      bench->rt_write = 0;
      bench->inv_write = 0;
      bench->configure = 0;
      bench.constants(phase.tables, phase.max_remove, !options.plant_stale_heights);
    }

    for (int phase_bit = 0; phase_bit < 2; ++phase_bit) {
      int64_t slot = x - close;
      const std::vector<sf::RingEntry>* entries = nullptr;
      auto it = slots.find(slot);
      if (it != slots.end()) entries = &it->second;
      int count = entries ? int(entries->size()) : 0;
      int first = 4 * phase_bit;
      int lanes = std::max(0, std::min(4, count - first));
      bench->bcast_slot_start = phase_bit == 0;
      bench->bcast_slot = uint16_t(slot & 0xFFF);
      bench->bcast_valid = uint8_t((1 << lanes) - 1);
      for (int lane = 0; lane < 4; ++lane)
        put_bits(bench->bcast_entry, 36 * lane, 36,
                 lane < lanes ? entry_bits((*entries)[first + lane]) : 0);

      // The even thread starts in phase 0 and the odd one in phase 1, as the
      // top level delays it. Each seed is valid in its start cycle only.
      const Candidate* starting = nullptr;
      auto s = by_start.find(x);
      int start_phase = options.plant_same_phase ? 0 : 1;
      if (s != by_start.end() && (s->second->thread == 0 ? 0 : start_phase) == phase_bit)
        starting = s->second;
      bench->start = starting != nullptr ? 1 << starting->thread : 0;
      bench->window = uint32_t(noise() & 0xFFFFFF);
      for (int thread = 0; thread < 2; ++thread)
        put_bits(bench->seed, 52 * thread, 52, noise());
      if (starting) {
        int thread = starting->thread;
        uint64_t seed_bits = (uint64_t(starting->seed.b0 & 0xFFFFF) << 32) |
                             (uint64_t(starting->seed.m & 0xFFFF) << 16) |
                             uint64_t(starting->seed.root & 0xFFFF);
        bench->window = (bench->window & ~(0xFFFu << (12 * thread))) |
                        (uint32_t(starting->window & 0xFFF) << (12 * thread));
        put_bits(bench->seed, 52 * thread, 52, seed_bits);
        due[thread][bench.cycle() + 63] = starting;
      }

      int64_t now = bench.cycle();
      bench.tick();

      // result in cycle 64 of its finder's start, which is cycle 65 of the
      // crossing count on the odd thread, held until the next one
      for (int thread = 0; thread < 2; ++thread) {
        auto d = due[thread].find(now);
        if (d != due[thread].end()) {
          const Candidate& c = *d->second;
          uint32_t got = bench.result(thread);
          uint32_t want = c.expected.pack();
          char name[160];
          std::snprintf(name, sizeof name, "start %lld thread %d kind %d", (long long)c.start,
                        c.thread, int(c.kind));
          bool ok = bench.result_valid(thread) && got == want &&
                    bench.window_drop(thread) == std::min(c.trace.window_overflow, 255) &&
                    bench.road_drop(thread) == c.trace.road_overflow;
          if (!ok)
            std::printf("  %s: got %s valid %d drops %d/%d, want %s drops %d/%d\n", name,
                        describe(sf::Segment::unpack(got)).c_str(), int(bench.result_valid(thread)),
                        bench.window_drop(thread), bench.road_drop(thread),
                        describe(c.expected).c_str(), c.trace.window_overflow,
                        c.trace.road_overflow);
          tally.check(ok, std::string("result of ") + name);

          const finder_reference::Result& r = c.reference;
          bool agree = r.position == c.expected.position && r.angle == c.expected.angle &&
                       r.hits == c.expected.hits && r.pass == c.expected.pass &&
                       r.window_drop == c.trace.window_overflow &&
                       r.road_drop == c.trace.road_overflow;
          tally.check(agree, std::string("model and independent reference agree on ") + name);

          held[thread] = got;
          holding[thread] = true;
          due[thread].erase(d);

          bool worst = c.trace.window_entries >= 40 && c.trace.road.size() == 16 &&
                       c.trace.fits.size() == 3;
          coverage.worst_case += worst;
          coverage.three_fits += c.trace.fits.size() == 3;
          coverage.peak_ties += c.reference.peak_ties > 0 && c.expected.hits > 0;
          coverage.select_ties += c.reference.select_ties > 0;
          coverage.worst_ties += c.reference.worst_ties > 0;
          coverage.empty += c.expected.hits == 0;
          coverage.nearly_empty += c.expected.hits > 0 && c.expected.hits < 3;
          coverage.back_to_back += c.back_to_back;
          coverage.failed_fits += c.expected.hits >= 3 && !c.expected.pass;
          coverage.saturated += std::abs(c.expected.angle) == 64 ||
                                c.expected.position == 511 || c.expected.position == -512;
          coverage.window_overflow += c.trace.window_overflow > 0;
          coverage.road_overflow += c.trace.road_overflow > 0;
          coverage.out_of_domain += c.reference.largest_residual >= 1024;
          coverage.last_slot += c.kind == Kind::kLastSlot && c.trace.window_entries > 0;
        } else {
          if (bench.result_valid(thread))
            tally.check(false, "result_valid outside its cycle at cycle " + std::to_string(now) +
                                   " thread " + std::to_string(thread));
          if (holding[thread] && bench.result(thread) != held[thread])
            tally.check(false, "result not held at cycle " + std::to_string(now) + " thread " +
                                   std::to_string(thread) + " " +
                                   std::to_string(bench.result(thread)) + " != " +
                                   std::to_string(held[thread]));
        }
      }
      if (bench->schedule_error) {
        tally.check(false, "schedule_error at cycle " + std::to_string(now));
        return;
      }
    }
  }
  tally.check(due[0].empty() && due[1].empty(), "every result arrived");
  std::printf("CLOSE %d: %zu candidates, %zu phases\n", close, candidates.size(), phases.size());
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--tables" && i + 1 < argc)
      options.tables = argv[++i];
    else if (arg == "--seed" && i + 1 < argc)
      options.seed = uint32_t(std::stoul(argv[++i]));
    else if (arg == "--candidates" && i + 1 < argc)
      options.candidates = std::stoi(argv[++i]);
    else if (arg == "--plant-mismatch")
      options.plant_mismatch = true;
    else if (arg == "--plant-early-start")
      options.plant_early_start = true;
    else if (arg == "--plant-same-phase")
      options.plant_same_phase = true;
    else if (arg == "--plant-stale-heights")
      options.plant_stale_heights = true;
    else {
      std::fprintf(stderr, "unknown option %s\n", arg.c_str());
      return 2;
    }
  }

  sf::Tables base = sf::load_tables(options.tables);
  Tally tally;
  Coverage coverage;
  run_configuration(options, base, 32, options.seed, false, tally, coverage);
  run_configuration(options, base, 33, options.seed + 1, false, tally, coverage);
  // windows whose last slot is broadcast in the crossing before the start
  run_configuration(options, base, 33, options.seed + 2, true, tally, coverage);

  std::printf("coverage: worst case %d, three fits %d, peak ties %d, selection ties %d, "
              "removal ties %d, empty %d, nearly empty %d, back to back %d, failed fits %d, "
              "saturated %d, window overflow %d, road overflow %d, same phase %d, "
              "worst-case partners 4 and 8 apart %d and %d, last slot only %d\n",
              coverage.worst_case, coverage.three_fits, coverage.peak_ties, coverage.select_ties,
              coverage.worst_ties, coverage.empty, coverage.nearly_empty, coverage.back_to_back,
              coverage.failed_fits, coverage.saturated, coverage.window_overflow,
              coverage.road_overflow, coverage.same_phase, coverage.paired_worst_4,
              coverage.paired_worst_8, coverage.last_slot);
  tally.check(coverage.worst_case > 0, "coverage: worst case");
  tally.check(coverage.peak_ties > 0, "coverage: peak tie");
  tally.check(coverage.select_ties > 0, "coverage: selection tie");
  tally.check(coverage.worst_ties > 0, "coverage: removal tie");
  tally.check(coverage.empty > 0, "coverage: empty");
  tally.check(coverage.nearly_empty > 0, "coverage: nearly empty");
  tally.check(coverage.back_to_back > 0, "coverage: back to back");
  tally.check(coverage.failed_fits > 0, "coverage: failed fit");
  tally.check(coverage.saturated > 0, "coverage: saturated field");
  tally.check(coverage.same_phase > 0, "coverage: threads in the same phase");
  tally.check(coverage.paired_worst_4 > 0, "coverage: worst-case partners 4 crossings apart");
  tally.check(coverage.paired_worst_8 > 0, "coverage: worst-case partners 8 crossings apart");
  tally.check(coverage.last_slot > 0, "coverage: window in the last slot only");
  tally.check(coverage.out_of_domain == 0, "residuals within +-1023");

  std::printf("%d passed, %d failed\n", tally.passed, tally.failed);
  return tally.failed == 0 ? 0 : 1;
}
